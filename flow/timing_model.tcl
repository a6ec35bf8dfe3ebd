# Timing model of the routed block at one corner

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Constraints without the port drivers
# write_timing_model can count an input's driving cell into every arc from it,
# the clock ports' included, so set_driving_cell is skipped while the
# constraints are read. The chip times its own drivers.
set ::clock_tree_built 1
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

write_timing_model -library_name cfm_$::env(HANDOFF_CORNER) -cell_name cfm $::env(HANDOFF_OUT)
