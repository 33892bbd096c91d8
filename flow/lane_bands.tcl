# ==========================================================================
# lane_bands.tcl : lanes moved in front of their banks
# ==========================================================================

# Each accumulator lane closes one-cycle loops through its own bank's pins.
# After global placement, every lane is mapped into the band in front of
# those pins (kept on the block by macro_place.tcl). The lane's spread in
# x and its cells' distances from the pin edge, the outer 2% aside, are
# scaled onto the band's width and height, so each cell keeps its order
# in x and its rank in distance from the pins, and legalization moves it
# little. The bands are not given to the placers as regions: the global
# placer counted every fixed cell of the die into each region's area and
# diverged (GPL-0305), and the detailed placer, which treats a region as
# a fence, could not legalize the other cells left in the bands
# (DPL-0036, 2,450 cells).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Lane cells by bank
# --------------------------------------------------------------------------

set lane_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_accumulator\.g_bank\\?\[(\d+)\\?\]\.} $name match index]} {
    dict lappend lane_cells $index $inst
  } elseif {[regexp {u_accumulator\.u_area_(lane|bank)\.} $name]} {
    dict lappend lane_cells area $inst
  }
}

if {[dict size $lane_cells] == 0} {
  utl::error FLW 30 "No accumulator lane cells found."
}

# --------------------------------------------------------------------------
# Bands
# --------------------------------------------------------------------------

dict for {key members} $lane_cells {
  set property [odb::dbStringProperty_find $block lane_band_$key]
  if {$property == "NULL"} {
    utl::error FLW 31 "Lane $key has no band on the block."
  }
  lassign [$property getValue] lx ly ux uy orient
  set band_lx [expr {round($lx * $dbu)}]
  set band_ly [expr {round($ly * $dbu)}]
  set band_ux [expr {round($ux * $dbu)}]
  set band_uy [expr {round($uy * $dbu)}]

  # An R0 bank has its pins above the band, an MX bank below it
  set pin_y [expr {$orient == "R0" ? $band_uy : $band_ly}]

  set edge  [expr {int(0.02 * [llength $members])}]
  set xs    [lsort -integer [lmap inst $members { lindex [$inst getLocation] 0 }]]
  set reach [lsort -integer [lmap inst $members { expr {abs([lindex [$inst getLocation] 1] - $pin_y)} }]]
  set x_low   [lindex $xs $edge]
  set x_high  [lindex $xs end-$edge]
  set x_scale [expr {double($band_ux - $band_lx) / max($x_high - $x_low, 1)}]
  set y_scale [expr {double($band_uy - $band_ly) / max([lindex $reach end-$edge], 1)}]

  set moved    0
  set distance 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set new_x [expr {$band_lx + round(($x - $x_low) * $x_scale)}]
    set new_x [expr {min(max($new_x, $band_lx), $band_ux - [$master getWidth])}]
    set depth [expr {round(abs($y - $pin_y) * $y_scale)}]
    if {$orient == "R0"} {
      set new_y [expr {max($band_uy - $height - $depth, $band_ly)}]
    } else {
      set new_y [expr {min($band_ly + $depth, $band_uy - $height)}]
    }
    if {$new_x != $x || $new_y != $y} {
      $inst setLocation $new_x $new_y
      incr moved
      set distance [expr {$distance + double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
    }
  }

  puts [format "Lane bands: lane %s, %d cells, %d moved into %.1f %.1f %.1f %.1f, mean move %.1f um" \
    $key [llength $members] $moved $lx $ly $ux $uy [expr {$moved ? $distance / $moved : 0.0}]]
}
