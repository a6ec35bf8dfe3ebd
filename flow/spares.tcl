# Spare cell sets on the routed layout: the sets and their fill from the generated edits, then the
# tie nets routed on Metal1 and Metal2 with every released net held as it is

foreach lef $::env(SPARES_LEFS) {
  read_lef $lef
}
read_def $::env(SPARES_START_DEF)
set block [ord::get_db_block]
set db [ord::get_db]

proc spare_remove {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "spares: no instance $name"
  }
  odb::dbInst_destroy $inst
}

proc spare_cell {name master x y orient} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc spare_tie {name driver loads} {
  set net [odb::dbNet_create $::block $name]
  foreach pin [concat [list $driver] $loads] {
    lassign [split $pin /] inst_name pin_name
    [[$::block findInst $inst_name] findITerm $pin_name] connect $net
  }
}

source $::env(SPARES_EDITS)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_def $::env(SPARES_PLACED_DEF)

# Released nets as special wiring
# The router then takes their shapes as fixed and routes only the tie nets; regular wires marked
# fixed would still be ripped up by it.
set shape [odb::dbShape]
set held {}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    lappend held $net
  }
  $net setSpecial
}
puts "spares: [llength $held] released nets held as special wiring"

set_thread_count $::env(SPARES_THREADS)
set_routing_layers -signal Metal1-Metal2
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal2 \
  -output_drc $::env(SPARES_DRC_REPORT) -verbose 1

# Only the tie nets' wiring is taken from here
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $::env(SPARES_ROUTED_DEF)
