# Swap every flip-flop for a scan flip-flop, keeping its name

# Must run before the power grid is built, since the swap has crashed on IHP once the grid existed.

set scan_cell_name [expr {[info exists ::env(SCAN_CELL)] ? $::env(SCAN_CELL) : "sg13g2_sdfrbp_1"}]
set scan_enable_port [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en"}]
set flop_patterns [expr {[info exists ::env(SCAN_FLOP_MASTERS)] ? $::env(SCAN_FLOP_MASTERS) : "sg13g2_dfrbp_* sg13g2_dfrbpq_*"}]

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell_name]
if {$scan_master eq "NULL"} {
  error "scan_replace: no master $scan_cell_name"
}
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

set scan_enable_bterm [$block findBTerm $scan_enable_port]
if {$scan_enable_bterm eq "NULL"} {
  error "scan_replace: no port $scan_enable_port"
}
set scan_enable_net [$scan_enable_bterm getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
  $scan_enable_bterm connect $scan_enable_net
}

# Flops to swap
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach pattern $flop_patterns {
    if {[string match $pattern $master_name]} {
      lappend flops $inst
      break
    }
  }
}

set swapped 0
set tied 0
foreach inst $flops {
  set name [$inst getName]

  # Connections, place and group of the old cell
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$scan_inst eq "NULL"} {
    error "scan_replace: could not create $name"
  }

  foreach {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan_replace: $scan_cell_name has no pin $pin for $name"
    }
    $iterm connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net

  # A flop without a reset pin net gets a tie cell of its own
  if {[[$scan_inst findITerm RESET_B] getNet] eq "NULL"} {
    set tie [odb::dbInst_create $block $tie_master "${name}_reset_tie"]
    set tie_net [odb::dbNet_create $block "${name}_reset_one"]
    [$tie findITerm L_HI] connect $tie_net
    [$scan_inst findITerm RESET_B] connect $tie_net
    incr tied
  }

  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  if {$status ne "NONE"} {
    $scan_inst setPlacementStatus $status
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  if {$dont_touch} {
    $scan_inst setDoNotTouch 1
  }
  incr swapped
}

puts "scan_replace: $swapped flip-flops now $scan_cell_name, SCE on $scan_enable_port, $tied reset pins tied high"
