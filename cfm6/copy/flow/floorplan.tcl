# Macro block of the six-way derivative: two columns of table memories in six rows, the grid pair in
# the east column

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
if {$grid <= 0} {
  set grid 1
}
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Memories by master and instance path
set table_macros [dict create]
set grid_macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match RM_IHPSG13_1P_512x64_* $master] && [regexp {(\d+)\D*u_sram_([ab])} $name -> way set]} {
    dict set table_macros $set$way $inst
  } elseif {[string match RM_IHPSG13_1P_512x32_* $master] && [regexp {u_grid_sram([01])} $name -> index]} {
    dict set grid_macros $index $inst
  } elseif {[$inst isBlock]} {
    error "floorplan: macro $name ($master) has no place in the plan"
  }
}
set ways [expr {[dict size $table_macros] / 2}]
if {$ways != 6 || [dict size $table_macros] != 12 || [dict size $grid_macros] != 2} {
  error "floorplan: expected 12 table and 2 grid macros, found [dict size $table_macros] and [dict size $grid_macros]"
}
for {set way 0} {$way < $ways} {incr way} {
  foreach set {a b} {
    if {![dict exists $table_macros $set$way]} {
      error "floorplan: no table macro for set and way $set$way"
    }
  }
}

set table_master [[dict get $table_macros a0] getMaster]
set table_width [$table_master getWidth]
set macro_height [$table_master getHeight]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# Channel height
# Rows that stand back to back keep a seam, because the memories bring
# Metal2 and wells of their own out to those edges.
# The three channels share what the six rows and two seams leave.
set seam [expr {round($::env(MACRO_SEAM) * $dbu)}]
set channel [expr {($core_y1 - $core_y0 - 6 * $macro_height - 2 * $seam) / 3}]
set channel [expr {$channel - $channel % $grid}]
if {$channel < $::env(MIN_CHANNEL_HEIGHT) * $dbu} {
  error "floorplan: channels of [expr {$channel / double($dbu)}] um, under $::env(MIN_CHANNEL_HEIGHT) um"
}

# Columns on the site grid
set west_x [expr {$core_x0 + round(($::env(WEST_COLUMN_WIDTH) + $::env(MACRO_HALO)) * $dbu)}]
set west_x [expr {$core_x0 + (($west_x - $core_x0 + $site_width - 1) / $site_width) * $site_width}]
set east_x [expr {$west_x + $table_width + round($::env(MACRO_COLUMN_GAP) * $dbu)}]
set east_x [expr {$core_x0 + (($east_x - $core_x0 + $site_width - 1) / $site_width) * $site_width}]
set east_column [expr {($core_x1 - $east_x - $table_width - $halo) / double($dbu)}]
set grid_width [[[dict get $grid_macros 0] getMaster] getWidth]
if {$east_column * $dbu < $grid_width + 2 * $halo + 20 * $dbu} {
  error "floorplan: east column of $east_column um cannot hold the grid macros"
}

# Grid pair at the core's east edge
# It faces across a channel of its own at the height of the last channel,
# south of the output FIFO by the vector port, so the filter sits between
# it and the table block. It stays on the site grid, and so on the
# tracks, like the table macros.
set grid_x [expr {$core_x0 + (($core_x1 - $grid_width - $core_x0) / $site_width) * $site_width}]

# Rows from the top
# Set A faces down (R0) and set B faces up (MX), so each way's pair looks
# into one channel. Rows 2 and 3, and rows 4 and 5, stand back to back.
set row_y(6) $core_y0
set row_y(5) [expr {$row_y(6) + $macro_height + $channel}]
set row_y(4) [expr {$row_y(5) + $macro_height + $seam}]
set row_y(3) [expr {$row_y(4) + $macro_height + $channel}]
set row_y(2) [expr {$row_y(3) + $macro_height + $seam}]
set row_y(1) [expr {$core_y1 - $macro_height}]

set plan [list \
  1 R0 [list [dict get $table_macros a0] [dict get $table_macros a1]] \
  2 MX [list [dict get $table_macros b0] [dict get $table_macros b1]] \
  3 R0 [list [dict get $table_macros a2] [dict get $table_macros a3]] \
  4 MX [list [dict get $table_macros b2] [dict get $table_macros b3]] \
  5 R0 [list [dict get $table_macros a4] [dict get $table_macros a5] [dict get $grid_macros 0]] \
  6 MX [list [dict get $table_macros b4] [dict get $table_macros b5] [dict get $grid_macros 1]]]

foreach {row orientation insts} $plan {
  foreach inst $insts x [lrange [list $west_x $east_x $grid_x] 0 [llength $insts]-1] {
    place_macro -macro_name [$inst getName] -orientation $orientation -exact \
      -location [list [expr {$x / double($dbu)}] [expr {$row_y($row) / double($dbu)}]]
    $inst setPlacementStatus FIRM
  }
}

# Legal positions
set macros [concat [dict values $table_macros] [dict values $grid_macros]]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    error "floorplan: [$inst getName] leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Halos
# A side gets a halo only where it faces logic: not at the core edge, not
# toward the column gap and not across the seam to the next row.
set gap_reach [expr {round(($::env(MACRO_COLUMN_GAP) + 1) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set sides [dict create \
    west [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] $x0 [expr {$y1 + $halo}]] \
    east [list $x1 [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]] \
    south [list $x0 [expr {$y0 - $halo}] $x1 $y0] \
    north [list $x0 $y1 $x1 [expr {$y1 + $halo}]]]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set same_row [expr {[$other_box yMin] == $y0}]
    if {$same_row && [$other_box xMin] >= $x1 && [$other_box xMin] - $x1 <= $gap_reach} {
      dict unset sides east
    }
    if {$same_row && [$other_box xMax] <= $x0 && $x0 - [$other_box xMax] <= $gap_reach} {
      dict unset sides west
    }
    if {$y0 - [$other_box yMax] <= $seam && $y0 >= [$other_box yMax] &&
        [$other_box xMin] <= $x0 && [$other_box xMax] >= $x1} {
      dict unset sides south
    }
    if {[$other_box yMin] - $y1 <= $seam && [$other_box yMin] >= $y1 &&
        [$other_box xMin] <= $x0 && [$other_box xMax] >= $x1} {
      dict unset sides north
    }
  }
  if {$y0 == $core_y0} {
    dict unset sides south
  }
  if {$y1 == $core_y1} {
    dict unset sides north
  }
  dict for {side strip} $sides {
    lassign $strip bx0 by0 bx1 by1
    set bx0 [expr {max($bx0, $core_x0)}]
    set by0 [expr {max($by0, $core_y0)}]
    set bx1 [expr {min($bx1, $core_x1)}]
    set by1 [expr {min($by1, $core_y1)}]
    if {$bx1 > $bx0 && $by1 > $by0} {
      odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1
    }
  }
}

# Column gap beside the abutted rows
# Between channels the gap is the only way across the middle of the die, so
# the placer is kept out of it there and its tracks are left to the wires.
set gap_x0 [expr {$west_x + $table_width}]
foreach {upper lower} {2 3 4 5} {
  set blockage [odb::dbBlockage_create $block $gap_x0 $row_y($lower) $east_x [expr {$row_y($upper) + $macro_height}]]
  $blockage setSoft
}

puts [format "floorplan: channels %.2f um, seams %.2f um, west column %.2f um, column gap %.2f um, east column %.2f um, %.2f um beside the grid" \
  [expr {$channel / double($dbu)}] [expr {$seam / double($dbu)}] [expr {($west_x - $core_x0 - $halo) / double($dbu)}] \
  [expr {($east_x - $west_x - $table_width) / double($dbu)}] $east_column \
  [expr {($grid_x - $east_x - $table_width - 2 * $halo) / double($dbu)}]]
