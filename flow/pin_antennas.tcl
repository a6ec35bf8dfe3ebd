# Gate and diffusion areas of the abstract's signal pins

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Sums over the cell pins on each port's net
set failures {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set pin [$bterm getName]
  set gate_area($pin) 0.0
  set diff_area($pin) 0.0
  set pin_layer($pin) [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  foreach iterm [[$bterm getNet] getITerms] {
    set mterm [$iterm getMTerm]

    # A cell pin can list its area per layer. Take the largest entry, as the
    # antenna checker does, rather than the sum.
    set gate 0.0
    if {[$mterm hasDefaultAntennaModel]} {
      foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
        set gate [expr {max($gate, [lindex $entry 0])}]
      }
    }
    set diff 0.0
    foreach entry [$mterm getDiffArea] {
      set diff [expr {max($diff, [lindex $entry 0])}]
    }

    if {$gate == 0 && $diff == 0} {
      lappend failures "$pin: no antenna figure for [[$iterm getInst] getName]/[$mterm getName]\
        ([[$mterm getMaster] getName])"
    }
    set gate_area($pin) [expr {$gate_area($pin) + $gate}]
    set diff_area($pin) [expr {$diff_area($pin) + $diff}]
  }
}

# Abstract as written
set file [open $::env(HANDOFF_LEF_IN)]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file

# Figures the abstract already carries. The writer gives some pins their
# areas on the layer where the block's route reaches the cells. These are
# kept and must match the sums, so that no pin gets a second figure.
set pin ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1]; set lef_pins($pin) 1 }
    ANTENNAGATEAREA - ANTENNADIFFAREA {
      if {$pin ne ""} {
        set given([lindex $words 0],$pin) [lindex $words 1]
      }
    }
    END { if {[lindex $words 1] eq $pin} { set pin "" } }
  }
}

foreach pin [array names gate_area] {
  if {![info exists lef_pins($pin)]} {
    lappend failures "$pin: signal pin of the database missing from the abstract"
    continue
  }
  foreach {keyword sums} {ANTENNAGATEAREA gate_area ANTENNADIFFAREA diff_area} {
    set sum [set ${sums}($pin)]
    if {[info exists given($keyword,$pin)] && abs($given($keyword,$pin) - $sum) > 1e-4} {
      lappend failures "$pin: abstract gives $keyword $given($keyword,$pin), the cells sum to [format %.4f $sum]"
    }
  }
}
if {[llength $failures] > 0} {
  puts [join $failures "\n"]
  error "pin antennas: [llength $failures] failures"
}

# Annotated abstract
set out [open $::env(HANDOFF_OUT) w]
set pin ""
set added 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {$pin ne "" && [lindex $words 0] ni {DIRECTION USE}} {
    foreach {keyword sums} {ANTENNAGATEAREA gate_area ANTENNADIFFAREA diff_area} {
      set sum [set ${sums}($pin)]
      if {$sum > 0 && ![info exists given($keyword,$pin)]} {
        puts $out [format "    %s %.6f LAYER %s ;" $keyword $sum $pin_layer($pin)]
        set given($keyword,$pin) $sum
        incr added
      }
    }
    set pin ""
  }
  if {[lindex $words 0] eq "PIN" && [info exists gate_area([lindex $words 1])]} {
    set pin [lindex $words 1]
  }
  puts $out $line
}
close $out

# Counts
set gate_pins 0
set diff_pins 0
set area_pins 0
foreach pin [array names gate_area] {
  set gate [info exists given(ANTENNAGATEAREA,$pin)]
  set diff [info exists given(ANTENNADIFFAREA,$pin)]
  incr gate_pins $gate
  incr diff_pins $diff
  incr area_pins [expr {$gate || $diff}]
}
puts "pin antennas: $area_pins of [array size gate_area] signal pins given figures,\
  $gate_pins with gate area, $diff_pins with diffusion area, $added statements added"
