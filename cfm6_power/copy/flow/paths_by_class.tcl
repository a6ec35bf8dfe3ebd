# Worst setup and hold paths of a stage's database, by class, at the slow corner for setup and
# the fast corner for hold. PATHS_DB names the database, PATHS_PARASITICS is placement,
# global_routing or spef, PATHS_OUT the report. With spef, PATHS_SPEF_SLOW and PATHS_SPEF_FAST
# name the extracted parasitics of each corner (the same file twice for the flow's own). Before the tree the clocks are ideal; after it they are
# propagated, as the constraints set them once ::clock_tree_built is 1.

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(PATHS_DB)
set block [ord::get_db_block]
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
# The parasitics come before the constraints, since the port budgets pick their reference pin by
# the clock arrivals when the constraints are read; read the other way round, the pin was picked on
# ideal wires and the ports' hold read up to 0.07 ns away from sign-off on release 2.0's layout
if {$::env(PATHS_PARASITICS) eq "spef"} {
  read_spef -corner slow $::env(PATHS_SPEF_SLOW)
  read_spef -corner fast $::env(PATHS_SPEF_FAST)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -$::env(PATHS_PARASITICS)
}
read_sdc $::env(FLOW_SDC)

set macros [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"]
set grid_macros [get_cells u_core.u_grid.u_grid_sram*.u_macro]
set classes [list \
  "macro read (from the memories)" [list -from $macros] \
  "grid read address (to the grid macros)" [list -to [get_pins u_core.u_grid.u_grid_sram*.u_macro/A_ADDR*]] \
  "grid read data (to the grid's registers)" [list -from $grid_macros] \
  "grid's registered read data (to the ways)" [list -from [get_cells u_core.u_grid.g_port*.read_data*]] \
  "match results (ways to the selection)" [list -from [get_cells -filter "is_sequential == true" u_core.g_way*] \
    -to [get_cells -filter "is_sequential == true" u_core.u_select.*]] \
  "memory inputs (to the memories)" [list -to $macros] \
  "previous_frame to the candidate registers" [list -from [get_cells u_core.u_frame_counters.previous_frame*] \
    -to [get_cells u_core.g_way*.u_way.candidate*]] \
  "occupancy update" [list -from [get_cells -filter "is_sequential == true" u_core.u_occupancy.*] \
    -to [get_cells -filter "is_sequential == true" u_core.u_occupancy.*]] \
  "west port inputs (s_axis)" [list -from [get_ports {s_axis_tdata* s_axis_tvalid}]] \
  "west port ready (s_axis_tready)" [list -to [get_ports s_axis_tready]] \
  "ready flip-flop (its data input)" [list -to [get_pins -of_objects [get_cells u_core.u_intake.s_axis_tready*] \
    -filter "direction == input && name == D"]] \
  "east port outputs (m_axis)" [list -to [get_ports {m_axis_tdata* m_axis_tvalid}]] \
  "east port ready (m_axis_tready)" [list -from [get_ports m_axis_tready]] \
  "BIST controller to the comparators and memories" [list -from [get_cells -filter "is_sequential == true" u_bist_ctrl.*]] \
  "BIST fail registers" [list -to [get_cells *bist_fail*]] \
  "everything" {} \
]

set out [open $::env(PATHS_OUT) w]
puts $out [format "%-50s %9s %9s  %s" class setup_ns hold_ns "worst setup path"]
foreach {name selection} $classes {
  set row [list $name]
  set first ""
  foreach {delay corner} {max slow min fast} {
    set paths [find_timing_paths {*}$selection -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      lappend row "-"
      continue
    }
    set path [lindex $paths 0]
    lappend row [format %.3f [get_property $path slack]]
    if {$delay eq "max"} {
      set first "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
  puts $out [format "%-50s %9s %9s  %s" {*}$row $first]
}
puts $out ""

close $out

# The worst setup paths in full, one for each class
foreach {name selection} $classes {
  set out [open $::env(PATHS_OUT) a]
  puts $out "== $name"
  close $out
  report_checks {*}$selection -path_delay max -corner slow -format full_clock_expanded -digits 3 \
    -fields {fanout cap slew} >> $::env(PATHS_OUT)
}
puts "paths by class: $::env(PATHS_OUT)"
