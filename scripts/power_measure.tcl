# Power of the final netlist at the typical corner, from a simulated window of activity

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach liberty $::env(POWER_LIBS) {
  read_liberty $liberty
}
read_verilog $::env(POWER_NETLIST)
link_design cfm

# The final netlist has its clock tree, so the constraints propagate the clocks
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# Activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_activity_annotation -report_unannotated > $::env(POWER_OUT)/unannotated.txt

# Totals by group, and the memories one by one
report_power -digits 6
report_power -format json -digits 9 > $::env(POWER_OUT)/power.json
report_power -instances [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -format json -digits 9 \
  > $::env(POWER_OUT)/macros.json
