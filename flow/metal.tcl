# The metal-only fix on the base's routed layout: the generated edits on the spare cells, then the
# changed nets routed on Metal1 to Metal3 with every other net held as special wiring

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_START_DEF)
set block [ord::get_db_block]

proc terminals {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [terminals $net]
}

proc metal_connect {inst_name pin name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match metal_* $name]} {
      error "metal: no net $name"
    }
    set net [odb::dbNet_create $::block $name]
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::lost([[$iterm getNet] getName]) $iterm
    $iterm disconnect
  }
  $iterm connect $net
}

array set lost {}
source $::env(METAL_EDITS)
write_def $::env(METAL_CHANGED_DEF)

# How each changed net gets its wiring
# A net whose wires stay on Metal1 to Metal3 is routed again. A net that only lost pins and has
# wires above Metal3 keeps them, and only the Via1 over each lost pin is cut, so that no mask
# above Via2 changes.
set shape [odb::dbShape]
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $::shape]} {
    if {[$::shape isVia]} {
      set via [expr {[$::shape getTechVia] ne "NULL" ? [$::shape getTechVia] : [$::shape getVia]}]
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    } else {
      lappend layers [[$::shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc only_lost {before now} {
  foreach name $now {
    if {[lsearch -exact $before $name] < 0} {
      return 0
    }
  }
  return 1
}

set plan [open $::env(METAL_PLAN) w]
set routed {}
set cuts [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  set now [terminals $net]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  set layers [wire_layers $net]
  set high [lsearch -all -inline -not -regexp $layers {^Metal[123]$}]
  if {$high eq {}} {
    puts $plan "route $name"
    lappend routed $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  } elseif {[dict exists $before $name] && [only_lost [dict get $before $name] $now]} {
    foreach iterm $lost($name) {
      set box [$iterm getBBox]
      puts $plan "cut $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      dict lappend cuts $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  } else {
    error "metal: $name changed pins and has wires on $high"
  }
}

# The other tie nets of each set that gives a cell to the fix, so that the router has room around
# the cells that it wires up
set sets {}
foreach net $routed {
  if {[regexp {^spare_(\d+)_} [$net getName] -> number]} {
    lappend sets $number
  }
}
foreach number [lsort -unique $sets] {
  foreach net [$block getNets] {
    if {[string match spare_${number}_*_net [$net getName]] && [lsearch -exact $routed $net] < 0} {
      puts $plan "route [$net getName]"
      lappend routed $net
      odb::dbWire_destroy [$net getWire]
    }
  }
}
close $plan
puts "metal: [llength $routed] nets to route, [dict size $cuts] nets cut"

# Every other net as special wiring, less the cut vias
proc in_box {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

set held {}
foreach net [$block getNets] {
  if {[lsearch -exact $routed $net] >= 0 || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set boxes [expr {[dict exists $cuts [$net getName]] ? [dict get $cuts [$net getName]] : {}}]
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set cut 0
        foreach box $boxes {
          if {[[$via getBottomLayer] getName] eq "Metal1" && [in_box $x $y $box]} {
            set cut 1
          }
        }
        if {!$cut} {
          odb::dbSBox_create $special $via $x $y NONE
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

set_thread_count $::env(METAL_THREADS)
set_routing_layers -signal Metal1-Metal3
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 \
  -output_drc $::env(METAL_DRC_REPORT) -verbose 1

# Only the changed nets' wiring is taken from here
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $::env(METAL_ROUTED_DEF)
