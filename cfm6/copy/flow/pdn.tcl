# Power grid of the six-way derivative: Metal1 rails, Metal5 straps, TopMetal1 straps as the block's supply pins

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Column gap
# The rows in the gap between the table-macro columns reach no other strap,
# so one TopMetal1 pair is set in the middle of the gap and the rest follow
# at the pitch. The grid macros in the east column stay out of the span,
# which would otherwise reach past the gap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap_x0 {}
set gap_x1 {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [string match RM_IHPSG13_1P_512x64_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    if {$gap_x0 eq "" || [$box xMax] < $gap_x0} {
      set gap_x0 [$box xMax]
    }
    if {$gap_x1 eq "" || [$box xMin] > $gap_x1} {
      set gap_x1 [$box xMin]
    }
  }
}
set strap_width 8.0
set strap_spacing 4.0
set strap_pitch 75.6
set pair_x [expr {($gap_x0 + $gap_x1) / 2.0 / $dbu - $strap_width - $strap_spacing / 2.0}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_offset [expr {round(fmod($pair_x - $core_x0, $strap_pitch) * 100) / 100.0}]

# Core grid
# Each rail reaches TopMetal1 through single-cut stacks, so the stacks take
# one vertical track on Metal2 to Metal4 instead of the strap's 8 um.
# Nothing goes on TopMetal2, which is the chip's grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2 -min_width_layers {Metal2 Metal3 Metal4}

# Metal5 straps over cells and memories
# A grid of their own, because in the core grid the rails would join them
# through vias as long as the straps, which close every vertical track. Each
# strap runs midway between two rails, clear of the stacks that rise from
# the rails. VSS follows VDD after four rows, and the pitch of eight rows
# plus the width (32 um) stays under the 38.8 um band of VDD! at each
# memory's pin edge, so a VDD strap always lies on that band.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 1.8 -spacing 13.32 -pitch 30.24 -offset 1.89 -starts_with POWER
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# Memory pins
# VDD!, VDDARRAY! and VSS! come up as Metal4 strips, joined to the straps above
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_connect -grid memories -layers {Metal4 Metal5}
