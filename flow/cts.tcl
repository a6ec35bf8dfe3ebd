# After the clock tree: constraints again, then repair

# The port budgets count from the built tree (propagated clocks and the
# reference pins at the port registers), so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
