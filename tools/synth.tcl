# Synthesis at the slow corner, run as: gatesyn tools/synth.tcl DESIGN_TCL OUT_DIR THREADS

lassign $argv design_tcl out_dir threads
source $design_tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Macro views come from the platform where it has them, as in the flow, else from the PDK
proc macro_view {macro kind suffix} {
  foreach folder [list $::platform $::sram_views] {
    set path $folder/$kind/$macro$suffix
    if {[file exists $path]} {
      return $path
    }
  }
  error "no $kind view of $macro"
}

set_thread_count $threads

# Libraries, slow corner cells first since they set the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty [macro_view $macro lib _slow_1p08V_125C.lib]
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef [macro_view $macro lef .lef]
}

# Cells the platform bars, and the scan flops, which only the scan step places
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}

# Registers keep their names and polarity, so equivalence and sign-off can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$files

# Kit cells behind the clock wrappers stay as written
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_*"]

read_sdc -read_dir /opt/signoff constraints/cfm_flow.sdc

synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# Reports
report_results > $out_dir/$top.results.rpt
report_cell_usage -flat > $out_dir/$top.cells.rpt
report_checks -path_count 20 > $out_dir/$top.paths.rpt
report_estimate -path_count 4 > $out_dir/$top.estimate.rpt

set all_cells [get_cells -hierarchical *]
set registers [get_cells -hierarchical -filter "ref_name =~ sg13g2_df*"]
set latches [get_cells -hierarchical -filter "ref_name =~ sg13g2_dl*"]
set buffers [get_cells -hierarchical -filter "is_buffer == true"]
set inverters [get_cells -hierarchical -filter "is_inverter == true"]
set sram_cells [get_cells -hierarchical -filter "is_macro == true"]

set summary [open $out_dir/$top.summary.rpt w]
puts $summary "cells [llength $all_cells]"
puts $summary "flip_flops [llength $registers]"
puts $summary "latches [llength $latches]"
puts $summary "buffers [llength $buffers]"
puts $summary "inverters [llength $inverters]"
puts $summary "macros [llength $sram_cells]"
puts $summary "worst_slack_ns [format %.3f [worst_slack -max]] (ideal clocks, wires by fanout)"
close $summary
