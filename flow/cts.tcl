# After the clock tree: early intake branch, constraints again, then repair

set block [ord::get_db_block]
set clock_port [$block findBTerm core_clk]
set clock_root [$clock_port getNet]

# Intake registers and the s_axis_tready flip-flop
set intake {}
foreach pin [get_fanout -from [get_ports {s_axis_tdata[*] s_axis_tvalid}] -endpoints_only] {
  lappend intake [get_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [get_ports s_axis_tready] -startpoints_only] {
  if {[get_property $pin is_register_clock]} {
    lappend intake [get_name [get_cells -of_objects $pin]]
  }
}
set intake [lsort -unique $intake]

# Their clock pins, each reached from the port through tree buffers alone
set clock_pins {}
foreach name $intake {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  while {$net ne $clock_root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "cts: the clock of intake register $name has no driver"
    }
    set cell [get_lib_cells -of_objects [get_cells [[$driver getInst] getName]]]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      error "cts: the clock of intake register $name passes a gate"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lappend clock_pins $clock_pin
}
if {[llength $clock_pins] < 2} {
  error "cts: found only [llength $clock_pins] intake registers"
}

# Early branch
# The budget of the feature port counts from the clock pin, and ready must
# leave within 2.98 ns of it, so the intake registers hang on a branch of
# their own straight from the port: one root buffer at the pin and leaf
# buffers of at most 8 registers each (the library's fanout limit).
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set pin_box [$clock_port getBBox]
set core [$block getCoreArea]
set root [odb::dbInst_create $block $buffer_master clk_intake_root]
$root setLocation [$core xMin] [expr {[$pin_box yMin] - [$buffer_master getHeight] / 2}]
$root setPlacementStatus PLACED
set trunk [odb::dbNet_create $block clk_intake]
$trunk setSigType CLOCK
[$root findITerm A] connect $clock_root
[$root findITerm X] connect $trunk

set old_nets {}
set ordered [lsort -command {apply {{first second} {
  expr {[lindex [[$first getInst] getLocation] 1] - [lindex [[$second getInst] getLocation] 1]}
}}} $clock_pins]
set leaf_count [expr {([llength $ordered] + 7) / 8}]
for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
  set group [lrange $ordered [expr {$leaf * 8}] [expr {$leaf * 8 + 7}]]
  set sum_x 0
  set sum_y 0
  foreach clock_pin $group {
    lassign [[$clock_pin getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create $block $buffer_master clk_intake_leaf_$leaf]
  $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_intake_$leaf]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm X] connect $net
  foreach clock_pin $group {
    lappend old_nets [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
  }
}

# Tree buffers left without loads
set old_nets [lsort -unique $old_nets]
while {[llength $old_nets] > 0} {
  set next {}
  foreach net $old_nets {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [[lindex [$net getITerms] 0] getInst]
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      lappend next $input
    }
  }
  set old_nets [lsort -unique $next]
}
global_connect
detailed_placement

# The port budgets count from the built tree (propagated clocks and the
# reference pins at the port registers), so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

estimate_parasitics -placement
report_clock_latency -clock core_clk > $::env(REPORTS_DIR)/4_intake_branch.rpt
report_checks -to [get_ports s_axis_tready] -format full_clock_expanded >> $::env(REPORTS_DIR)/4_intake_branch.rpt
repair_timing_helper
detailed_placement
check_placement -verbose
