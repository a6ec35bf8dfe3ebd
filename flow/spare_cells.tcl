# Spare cell sets, fixed in the rows before global placement

source [file join [file dirname [info script]] supplies.tcl]

# Cells of one set, in pieces of a row that each start with the tie cell of
# their inputs, so that every tie net stays within a few microns. One
# flip-flop is held in reset; the other has its reset pin on a tie-high cell
# and can serve as a flip-flop without a reset. The flip-flops stay free of
# dont_touch, which the tree builder refuses on a flip-flop.
set ::spare_pieces {
  {lo0 sg13g2_tielo nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1}
  {lo1 sg13g2_tielo a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1}
  {lo2 sg13g2_tielo a22oi sg13g2_a22oi_1 inv0 sg13g2_inv_1}
  {lo3 sg13g2_tielo xor2 sg13g2_xor2_1 inv1 sg13g2_inv_1}
  {lo4 sg13g2_tielo mux2 sg13g2_mux2_1 buf sg13g2_buf_1}
  {lo5 sg13g2_tielo ff0 sg13g2_dfrbpq_1}
  {lo6 sg13g2_tielo hi sg13g2_tiehi ff1 sg13g2_dfrbpq_1}
}
set spare_ties {
  lo0 {nand2/A nand2/B nor2/A nor2/B}
  lo1 {a21oi/A1 a21oi/A2 a21oi/B1 o21ai/A1 o21ai/A2 o21ai/B1}
  lo2 {a22oi/A1 a22oi/A2 a22oi/B1 a22oi/B2 inv0/A}
  lo3 {xor2/A xor2/B inv1/A}
  lo4 {mux2/A0 mux2/A1 mux2/S buf/A}
  lo5 {ff0/D ff0/CLK ff0/RESET_B}
  lo6 {ff1/D ff1/CLK}
  hi {ff1/RESET_B}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set ::reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set ::search [expr {round($::env(SPARE_SEARCH) * $dbu)}]
set core [$block getCoreArea]

# Free space of each row
# Rows are keyed by their lower edge. Hard blockages (the halos) and the
# macros are taken out; the soft blockage in the column gap is not, so the
# gap's rows get spares too.
set ::row_keys {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [$box yMin]
  lappend ::row_keys $key
  lappend ::row_spans($key) [list [$box xMin] [$box xMax]]
  set ::row_orient($key) [$row getOrient]
  set ::row_height [expr {[$box yMax] - [$box yMin]}]
  set ::site_width [[$row getSite] getWidth]
  set ::site_origin($key) [$box xMin]
}
set ::row_keys [lsort -integer -unique $::row_keys]
set obstacles {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst isFixed]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach key $::row_keys {
  set ::used($key) {}
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y0 < $key + $::row_height && $y1 > $key} {
      lappend ::used($key) [list $x0 $x1]
    }
  }
}

# Nearest free place for a piece of the given width, or an empty list
proc free_place {x y width} {
  set best {}
  set best_distance {}
  foreach key $::row_keys {
    set dy [expr {abs($key + $::row_height / 2 - $y)}]
    if {$dy > $::search} {
      continue
    }
    foreach span $::row_spans($key) {
      lassign $span span_x0 span_x1
      set edges [list $span_x0]
      foreach interval [lsort -integer -index 0 $::used($key)] {
        lassign $interval used_x0 used_x1
        if {$used_x1 <= $span_x0 || $used_x0 >= $span_x1} {
          continue
        }
        lappend edges $used_x0 $used_x1
      }
      lappend edges $span_x1
      foreach {gap_x0 gap_x1} $edges {
        set origin $::site_origin($key)
        set low [expr {$origin + (($gap_x0 - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
        set high [expr {$gap_x1 - $width}]
        if {$high < $low} {
          continue
        }
        set target [expr {$origin + (($x - $width / 2 - $origin) / $::site_width) * $::site_width}]
        set place_x [expr {min(max($target, $low), $origin + (($high - $origin) / $::site_width) * $::site_width)}]
        if {$place_x < $low} {
          continue
        }
        set dx [expr {abs($place_x + $width / 2 - $x)}]
        if {$dx > $::search} {
          continue
        }
        set distance [expr {hypot($dx, $dy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best [list $place_x $key]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# One set near a point, or none where a piece finds no place
proc place_set {number x y} {
  set block [ord::get_db_block]
  set placed {}
  foreach piece $::spare_pieces {
    set width 0
    foreach {role master_name} $piece {
      incr width [[[ord::get_db] findMaster $master_name] getWidth]
    }
    set place [free_place $x $y $width]
    if {$place eq ""} {
      foreach {key unused_piece unused_x} $placed {
        set ::used($key) [lrange $::used($key) 0 end-1]
      }
      return 0
    }
    lassign $place place_x key
    lappend ::used($key) [list $place_x [expr {$place_x + $width}]]
    lappend placed $key $piece $place_x
  }
  set instances {}
  foreach {key piece place_x} $placed {
    set cell_x $place_x
    foreach {role master_name} $piece {
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master [format "spare_%03d_%s" $number $role]]
      $inst setOrient $::row_orient($key)
      $inst setLocation $cell_x $key
      $inst setPlacementStatus FIRM
      lappend ::spare_insts $inst
      incr cell_x [$master getWidth]
    }
  }
  lappend ::set_centers([expr {$x / $::reach}],[expr {$y / $::reach}]) [list $x $y]
  return 1
}

# Sets whose point lies within a distance of a point, per axis or round it
proc sets_near {x y distance round} {
  set found 0
  set bucket_x [expr {$x / $::reach}]
  set bucket_y [expr {$y / $::reach}]
  set span [expr {$distance / $::reach + 1}]
  for {set i [expr {$bucket_x - $span}]} {$i <= $bucket_x + $span} {incr i} {
    for {set j [expr {$bucket_y - $span}]} {$j <= $bucket_y + $span} {incr j} {
      if {![info exists ::set_centers($i,$j)]} {
        continue
      }
      foreach center $::set_centers($i,$j) {
        lassign $center cx cy
        if {$round ? hypot($x - $cx, $y - $cy) <= $distance : abs($x - $cx) <= $distance && abs($y - $cy) <= $distance} {
          incr found
        }
      }
    }
  }
  return $found
}

# Sets on a square grid
set ::spare_insts {}
set number 0
set grid_points 0
for {set y [expr {[$core yMin] + $::pitch / 2}]} {$y < [$core yMax]} {incr y $::pitch} {
  for {set x [expr {[$core xMin] + $::pitch / 2}]} {$x < [$core xMax]} {incr x $::pitch} {
    if {[place_set $number $x $y]} {
      incr number
      incr grid_points
    }
  }
}

# More sets where a row site is still out of reach, or where a square of
# twice the reach holds fewer than three sets for a fix of a region
# Samples every 16 sites on every second row; the reach here is under the
# check's, so the sites between samples are covered too.
set added 0
set step [expr {16 * $::site_width}]
set region [expr {round($::env(SPARE_REGION) * $dbu)}]
foreach key [lsort -integer $::row_keys] {
  if {([lsearch -sorted -integer $::row_keys $key] % 2) != 0} {
    continue
  }
  set y [expr {$key + $::row_height / 2}]
  foreach span $::row_spans($key) {
    lassign $span span_x0 span_x1
    for {set x $span_x0} {$x < $span_x1} {incr x $step} {
      set square_x [expr {min(max($x, [$core xMin] + $region), [$core xMax] - $region)}]
      set square_y [expr {min(max($y, [$core yMin] + $region), [$core yMax] - $region)}]
      if {[sets_near $x $y $::reach 1] == 0 || [sets_near $square_x $square_y $region 0] < 3} {
        if {[place_set $number $x $y]} {
          incr number
          incr added
        }
      }
    }
  }
}

# Tie nets
# Dont_touch keeps the repair steps from splitting or buffering them.
for {set index 0} {$index < $number} {incr index} {
  set prefix [format "spare_%03d" $index]
  foreach {tie loads} $spare_ties {
    set tie_inst [$block findInst ${prefix}_$tie]
    set net [odb::dbNet_create $block ${prefix}_${tie}_net]
    set pin [expr {[string match hi* $tie] ? "L_HI" : "L_LO"}]
    [$tie_inst findITerm $pin] connect $net
    foreach load $loads {
      lassign [split $load /] role load_pin
      [[$block findInst ${prefix}_$role] findITerm $load_pin] connect $net
    }
    $net setDoNotTouch 1
  }
}
foreach inst $::spare_insts {
  if {![string match sg13g2_dfrbpq_* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
global_connect

puts "spare_cells: $grid_points sets on the grid and $added added, $number sets, [llength $::spare_insts] cells"
