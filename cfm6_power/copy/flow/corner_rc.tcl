# Wire parasitics of the estimates, at each corner
# Sign-off extracts the slow corner with 12% more capacitance than nominal
# and the fast one with 12% less, with the resistance nominal. The
# platform's figures are nominal at every corner, which put the flow's
# slow-corner setup up to 0.4 ns above sign-off's on long wires, so each
# corner gets them with sign-off's capacitance scale.
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_lines [split [read $platform_rc] \n]
close $platform_rc

set parasitic_commands 0
foreach line $platform_lines {
  if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
    continue
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set command $line
    set position [lsearch -exact $command -capacitance]
    if {$position >= 0} {
      lset command [expr {$position + 1}] [expr {[lindex $command [expr {$position + 1}]] * $scale}]
    }
    {*}$command -corner $corner
  }
  incr parasitic_commands
}
if {$parasitic_commands == 0} {
  error "corner_rc: no wire parasitics found in the platform's settings"
}

# Cut resistance of the technology LEF
# The platform's figures give each cut a tenth of it (2 ohms on Via1 to Via4
# against 20), and they reach the database too, which the final report's
# extraction reads. Wires then had about a fifth of sign-off's resistance,
# and on release 2.0's layout the flow read hold up to 0.1 ns above sign-off
# where a capture clock crosses the tree's long trunk nets. The estimates at
# both corners and the database take the LEF's figures.
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_ohms {
  set cut_layer [$tech findLayer $layer]
  if {$cut_layer eq "NULL" || $cut_layer eq ""} {
    error "corner_rc: no cut layer $layer in the technology"
  }
  $cut_layer setResistance $ohms
  if {$layer ne "Cont"} {
    foreach corner {slow fast} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] -corner $corner
    }
  }
}
foreach via [$tech getVias] {
  set cut [[[$via getBottomLayer] getUpperLayer] getName]
  if {[dict exists $cut_ohms $cut]} {
    $via setResistance [dict get $cut_ohms $cut]
  }
}
