# One mode's constraints on the routed block, written out flat

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The port budgets are resolved against this layout's clock tree, so the
# written file names a reference register for each port and needs no other file
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc $::env(HANDOFF_OUT)
