# Pins by edge, next to the logic that serves them

set block [ord::get_db_block]

proc ports_of {args} {
  set names {}
  foreach pattern $args {
    if {$pattern eq "-"} {
      lappend names -
      continue
    }
    set found {}
    foreach port [get_ports $pattern] {
      lappend found [get_name $port]
    }
    set found [lsort -dictionary $found]
    if {$found eq ""} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# A "-" in the list leaves a slot empty, which keeps the clocks apart from data
proc place_edge {edge layer names start pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}]
  set position $start
  foreach name $names {
    if {$name ne "-"} {
      switch $edge {
        west {set location [list 0 $position]}
        east {set location [list $die_width $position]}
        south {set location [list $position 0]}
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

# West: feature input with the core clock and reset at mid-height
set data [ports_of s_axis_tdata\[*\]]
set west [concat [lrange $data 0 31] [ports_of s_axis_tvalid s_axis_tready - - core_clk - - core_rst_n] \
  [lrange $data 32 end]]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]
set pitch 3.36
place_edge west Metal3 $west [expr {$die_height / 2 - $pitch * [lsearch $west core_clk]}] $pitch

# East: vector output at mid-height
set data [ports_of m_axis_tdata\[*\]]
set east [concat [lrange $data 0 31] [ports_of m_axis_tvalid m_axis_tready] [lrange $data 32 end]]
place_edge east Metal3 $east [expr {$die_height / 2 - $pitch * 33}] $pitch

# South: TAP, APB and scan under the west column, where their logic sits
set south [ports_of por_n - tap_tck - tap_tms tap_tdi tap_tdo - - \
  apb_pclk - apb_presetn apb_psel apb_penable apb_pwrite apb_paddr\[*\] apb_pwdata\[*\] \
  apb_prdata\[*\] apb_pready apb_pslverr - scan_en scan_mode scan_in\[*\] scan_out\[*\]]
place_edge south Metal2 $south 30.0 3.84

# Every port has its place
foreach port [get_ports *] {
  set bterm [$block findBTerm [get_name $port]]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [get_name $port] has no place"
  }
}
