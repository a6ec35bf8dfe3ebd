# After global placement

source [file join [file dirname [info script]] scan_stitch.tcl]

# The lockup latches, ties and buffers of the chains come without supplies
global_connect
