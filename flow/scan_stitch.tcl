# Stitch the scan flip-flops into chains ordered by placement

proc ::scan_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Clock root of a pin, as {port inverted muxed}. Gates and buffers are
# followed, and a clock mux is followed on its scan-mode input (A1).
proc ::scan_clock_root {iterm} {
  set inverted 0
  set muxed 0
  set seen 0
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "scan_stitch: clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    if {[incr seen] > 100} {
      error "scan_stitch: clock of [[$iterm getInst] getName] loops"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $inverted $muxed]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *slgcp* $master] || [string match *lgcp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match *mux2* $master]} {
      set iterm [$inst findITerm A1]
      set muxed 1
    } else {
      set inputs {}
      foreach candidate [$inst getITerms] {
        set mterm [$candidate getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        error "scan_stitch: cannot follow the clock of net [$net getName] through [$inst getName] ($master)"
      }
      if {[string match *inv* $master]} {
        set inverted [expr {!$inverted}]
      }
      set iterm [lindex $inputs 0]
    }
  }
}

# Position along a Hilbert curve of order 2^10 over the core
proc ::scan_hilbert {x y} {
  set n 1024
  set d 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $d
}

# Driving pin of a net behind buffers and inverters, or NULL for a port
proc ::scan_driver {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return NULL
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getInst] getMaster]
    if {![string match *buf* [$master getName]] && ![string match *inv* [$master getName]]} {
      return $driver
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return NULL
}

proc ::scan_net_driven_by {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set chain_count [scan_env SCAN_CHAINS 8]
set scan_in_port [scan_env SCAN_IN_PORT scan_in]
set scan_out_port [scan_env SCAN_OUT_PORT scan_out]
set domain_order [scan_env SCAN_CLOCKS "tap_tck apb_pclk core_clk"]
set not_last_patterns [scan_env SCAN_NOT_LAST {*.stage1 *.stage1\[* *.stage1$* *.stage1_reg*}]
set lockup_name [scan_env SCAN_LOCKUP_CELL sg13g2_dllrq_1]
set buffer_name [scan_env SCAN_OUT_BUFFER sg13g2_buf_2]
set legalize [scan_env SCAN_LEGALIZE 1]

set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster $lockup_name]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster $buffer_name]
foreach {master name} [list $lockup_master $lockup_name $tie_master sg13g2_tiehi $buffer_master $buffer_name] {
  if {$master eq "NULL"} {
    error "scan_stitch: no master $name"
  }
}

# Scan cells with their domain and place
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_width [expr {max(1, [$core dx])}]
set core_height [expr {max(1, [$core dy])}]
set scale [expr {max($core_width, $core_height) / 1023.0}]

set scan_insts {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is already stitched"
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  dict set domain_of [$inst getName] [lindex $root 0]
  lappend scan_insts $inst $root
}

set cells {}
set first_stages 0
foreach {inst root} $scan_insts {
  lassign $root domain inverted muxed
  set name [$inst getName]
  set box [$inst getBBox]
  set x [expr {int((([$box xMin] + [$box xMax]) / 2 - $core_x) / $scale)}]
  set y [expr {int((([$box yMin] + [$box yMax]) / 2 - $core_y) / $scale)}]
  set x [expr {min(1023, max(0, $x))}]
  set y [expr {min(1023, max(0, $y))}]
  set first [expr {$inverted || $muxed}]

  # First stages of synchronizers, by name or by a D from a tie cell or another domain
  set not_last 0
  foreach pattern $not_last_patterns {
    if {[string match $pattern $name]} {
      set not_last 1
    }
  }
  set source [scan_driver [$inst findITerm D]]
  if {$source ne "NULL"} {
    set source_inst [$source getInst]
    set source_name [$source_inst getName]
    if {[string match *tie* [[$source_inst getMaster] getName]]} {
      set not_last 1
    } elseif {[dict exists $domain_of $source_name] && [dict get $domain_of $source_name] ne $domain} {
      set not_last 1
    }
  }
  if {$not_last} {
    incr first_stages
  }

  lappend cells [list [scan_hilbert $x $y] $inst $domain $first $not_last]
  dict incr domain_sizes $domain
}
if {[llength $cells] == 0} {
  error "scan_stitch: no scan cells"
}
foreach domain [lsort [dict keys $domain_sizes]] {
  if {$domain ni $domain_order} {
    lappend domain_order $domain
  }
}

# One sequence, domain by domain, cut into chains of equal length
set sequence {}
foreach domain $domain_order {
  set members [lsort -integer -index 0 [lsearch -all -inline -exact -index 2 $cells $domain]]
  set leading [lsearch -all -inline -exact -index 3 $members 1]
  set rest [lsearch -all -inline -exact -index 3 $members 0]
  lappend sequence {*}$leading {*}$rest
}
set total [llength $sequence]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set chains {}
set first_index 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  lappend chains [lrange $sequence $first_index [expr {$first_index + $length - 1}]]
  incr first_index $length
}

# No chain or segment may end on a synchronizer's first stage, because that
# stage would then feed a latch or a port besides its second stage.
set ordered {}
foreach chain_cells $chains {
  set count [llength $chain_cells]
  for {set position 0} {$position < $count} {incr position} {
    set domain [lindex $chain_cells $position 2]
    set is_end [expr {$position == $count - 1 || [lindex $chain_cells [expr {$position + 1}] 2] ne $domain}]
    if {!$is_end || ![lindex $chain_cells $position 4]} {
      continue
    }
    set swap -1
    for {set earlier [expr {$position - 1}]} {$earlier >= 0} {incr earlier -1} {
      if {[lindex $chain_cells $earlier 2] ne $domain || [lindex $chain_cells $earlier 3]} {
        break
      }
      if {![lindex $chain_cells $earlier 4]} {
        set swap $earlier
        break
      }
    }
    if {$swap < 0} {
      error "scan_stitch: segment of $domain ends on [[lindex $chain_cells $position 1] getName] and has no other cell to end on"
    }
    set moved [lindex $chain_cells $swap]
    set chain_cells [lreplace $chain_cells $swap $swap]
    set chain_cells [linsert $chain_cells $position $moved]
  }
  lappend ordered $chain_cells
}

# Wire the chains
set lockups 0
set chain 0
foreach chain_cells $ordered {
  set in_bterm [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_bterm [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    error "scan_stitch: no port $scan_in_port\[$chain\] or $scan_out_port\[$chain\]"
  }
  set previous_net [$in_bterm getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $in_bterm connect $previous_net
  }

  # Scan-in buffer at the pin, so the port drives one cell
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buf_$chain"]
  set in_buffered [odb::dbNet_create $block "scan_in_buf_${chain}_x"]
  [$in_buffer findITerm A] connect $previous_net
  [$in_buffer findITerm X] connect $in_buffered
  set pin_box [$in_bterm getBBox]
  set core_box [$block getCoreArea]
  set pin_x [expr {max([$pin_box xMin], [$core_box xMin])}]
  set pin_y [expr {max([$pin_box yMin], [$core_box yMin])}]
  $in_buffer setLocation $pin_x $pin_y
  $in_buffer setPlacementStatus PLACED
  # Timing repair would otherwise take the buffer out again
  $in_buffer setDoNotTouch 1
  set previous_net $in_buffered

  set previous_inst NULL
  set previous_domain ""
  set position 0
  set latch_index 0
  foreach cell $chain_cells {
    lassign $cell key inst domain

    # Lockup latch between domains, open while the launching clock is low
    if {$previous_inst ne "NULL" && $domain ne $previous_domain} {
      set latch_name "scan_lockup_${chain}_${latch_index}"
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      set tie [odb::dbInst_create $block $tie_master "${latch_name}_tie"]
      set one_net [odb::dbNet_create $block "${latch_name}_one"]
      set latch_net [odb::dbNet_create $block "${latch_name}_q"]
      [$tie findITerm L_HI] connect $one_net
      [$latch findITerm RESET_B] connect $one_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      foreach placed [list $latch $tie] {
        $placed setLocation {*}[$previous_inst getLocation]
        $placed setPlacementStatus PLACED
      }
      set previous_net $latch_net
      incr latch_index
      incr lockups
    }

    [$inst findITerm SCD] connect $previous_net
    set previous_net [scan_net_driven_by $block [$inst findITerm Q] "scan_q_${chain}_${position}"]
    set previous_inst $inst
    set previous_domain $domain
    incr position
  }

  # Scan-out buffer, old tie-off removed
  set out_net [$out_bterm getNet]
  if {$out_net ne "NULL"} {
    $out_bterm disconnect
    foreach iterm [$out_net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      set old [$iterm getInst]
      set inputs {}
      foreach old_iterm [$old getITerms] {
        if {[[$old_iterm getMTerm] getIoType] eq "INPUT" && [$old_iterm getNet] ne "NULL"} {
          lappend inputs [$old_iterm getNet]
        }
      }
      if {[llength [$out_net getITerms]] == 1 && [llength [$out_net getBTerms]] == 0} {
        odb::dbInst_destroy $old
        odb::dbNet_destroy $out_net
        foreach input_net $inputs {
          if {[llength [$input_net getBTerms]] > 0} {
            continue
          }
          set loads 0
          set tie NULL
          foreach other [$input_net getITerms] {
            if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
              set tie [$other getInst]
            } else {
              incr loads
            }
          }
          if {$loads == 0 && $tie ne "NULL" && [string match *tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $input_net
          }
        }
      }
    }
  }
  set out_name "$scan_out_port\[$chain\]"
  if {[$block findNet $out_name] ne "NULL"} {
    set out_name "scan_out_net_$chain"
  }
  set out_net [odb::dbNet_create $block $out_name]
  $out_bterm connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buf_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[$previous_inst getLocation]
  $buffer setPlacementStatus PLACED

  puts "scan_stitch: chain $chain has [llength $chain_cells] flip-flops and $latch_index lockup latches"
  incr chain
}

puts "scan_stitch: $total flip-flops in $chain_count chains, $lockups lockup latches, $first_stages possible synchronizer first stages kept off chain and segment ends"
foreach domain $domain_order {
  if {[dict exists $domain_sizes $domain]} {
    puts "scan_stitch: [dict get $domain_sizes $domain] flip-flops on $domain"
  }
}

# Legalize the new cells
if {$legalize} {
  detailed_placement
}
