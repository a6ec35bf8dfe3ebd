# A layout given as DEF, read into the flow's database for its final report and GDS

source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
