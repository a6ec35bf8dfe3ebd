# Functional change on the routed design: the cells and connections of ECO_EDITS, placed in free
# space with every released cell held in place, then repair of the new nets and an incremental route

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Edit commands of the generated change
set eco_added {}
set eco_removed {}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match "eco_*" $name]} {
      error "eco: no net $name in the database"
    }
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_cell {name master} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lappend ::eco_added $inst
}

proc eco_connect {name pin net} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_remove {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name to remove"
  }
  lappend ::eco_removed $name
  odb::dbInst_destroy $inst
}

# Terminals of a net with their places, to find what the change touched
proc net_terminals {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terminals [$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[$inst getLocation]
  }
  foreach bterm [$net getBTerms] {
    lappend terminals [$bterm getName]
  }
  return [lsort $terminals]
}

remove_fillers
foreach inst [$block getInsts] {
  set released([$inst getName]) 1
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_terminals $net]
}

source $::env(FASTROUTE_TCL)
source $flow_dir/route.tcl
global_route -start_incremental

source $::env(ECO_EDITS)
puts "eco: [llength $eco_added] cells added, [llength $eco_removed] cells removed"

# Nets of the removed cells that no longer connect anything
set dangling 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dangling
  }
}
puts "eco: $dangling nets left without pins removed"

# Each new cell starts at the mean place of the cells that drive its inputs and of those its output
# drives. The edits list the inputs' cells first, so a chain of new cells grows from placed ones.
proc placed_neighbour {inst} {
  return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
}

foreach inst $eco_added {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![placed_neighbour $neighbour]} {
        continue
      }
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        lappend places [$neighbour getLocation]
      }
    }
  }
  if {[llength $places] == 0} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
  $inst setPlacementStatus PLACED
}

# Released cells are locked while the new ones are legalized, so only new cells move
proc hold_released {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists ::released([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release_held {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

set held [hold_released]
detailed_placement
release_held $held

# Fanout, slew and timing of the new logic. Released cells and nets are kept from resizing and
# buffering, which would move or rewire them, so only the new cells and their nets are repaired.
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
set untouched {}
foreach inst [$block getInsts] {
  if {[info exists ::released([$inst getName])] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend untouched $inst
  }
}
foreach inst $eco_added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set new_net([$net getName]) 1
    }
  }
}
set untouched_nets {}
foreach net [$block getNets] {
  if {![info exists new_net([$net getName])] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend untouched_nets $net
  }
}
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach inst $untouched {
  $inst setDoNotTouch 0
}
foreach net $untouched_nets {
  $net setDoNotTouch 0
}
set held [hold_released]
detailed_placement
release_held $held
puts "eco: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [net_terminals $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"
global_route -end_incremental

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_verilog $::env(RESULTS_DIR)/6_eco.v
