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
