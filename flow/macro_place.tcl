# ==========================================================================
# macro_place.tcl : SRAM placement along the data flow
# ==========================================================================

# Every SRAM has its pins on the bottom edge, so R0 faces the pins south
# and MX faces them north. The banks stand in rows in the north of the
# core, as many to a row as the core width holds. Rows are paired across
# a lane channel (upper row R0, lower row MX), and an unpaired last row
# faces south onto the accumulator control. The area bank comes last, so
# at seven banks it stands alone and centred in that row. The labeler's
# memories stand south-centre facing north onto the labeler, and
# hist_store stands in the south-east behind the results pads. The macros
# are fixed, so the automatic macro placer skips them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core         [$block getCoreArea]
set ::core_lx    [expr {double([$core xMin]) / $dbu}]
set ::core_ly    [expr {double([$core yMin]) / $dbu}]
set ::core_ux    [expr {double([$core xMax]) / $dbu}]
set ::core_uy    [expr {double([$core yMax]) / $dbu}]

set site_unit    0.48
set row_unit     3.78

# Keep-out around each macro, wider on the pin edge for pin access
set ::halo_pin   20.0
set ::halo_side  10.0

# South strip under the south macros for pad-side logic and routes
set south_strip  80.0

# Spacing between banks in a row, between unpaired rows and south macros.
# A full row is spread over the core with side_margin at each end. Signals
# cannot cross a bank vertically (it blocks Metal1 to Metal4), so every
# route between the lane channel and the logic south of the rows passes
# the gaps: with 60 um gaps global routing overflowed there.
set bank_gap     60.0
set side_margin  45.0
set pair_gap     10.0
set south_gap    20.0

# --------------------------------------------------------------------------
# Macros by master and instance name
# --------------------------------------------------------------------------

set banks       {}
set area_bank   {}
set eq_table    {}
set line_runs   {}
set hist_store  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set name [$inst getName]
  switch -regexp -matchvar match -- $name {
    {g_bank\\?\[(\d+)\\?\]\.u_bank\.u_macro$} { lappend banks [list [lindex $match 1] $inst] }
    {u_area_bank\.u_macro$}              { set area_bank $inst }
    {u_eq_table\.u_macro$}               { set eq_table $inst }
    {u_line_runs_a\.u_macro$}            { lappend line_runs [list 0 $inst] }
    {u_line_runs_b\.u_macro$}            { lappend line_runs [list 1 $inst] }
    {u_hist_store\.u_macro$}             { set hist_store $inst }
    default {
      utl::error FLW 3 "Macro $name has no place in the floorplan."
    }
  }
}

set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
lappend banks $area_bank
set line_runs [lmap entry [lsort -integer -index 0 $line_runs] { lindex $entry 1 }]

if {$area_bank == {} || $eq_table == {} || [llength $line_runs] != 2 || $hist_store == {}} {
  utl::error FLW 4 "The netlist lacks one of the labeler, area or histogram macros."
}

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value unit origin} {
  return [expr {$origin + floor(($value - $origin) / $unit + 1e-6) * $unit}]
}

# Fix a macro and cover it and its halo with a placement blockage
proc place_sram {inst x y orient} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [macro_size $inst] width height
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM

  set below $::halo_side
  set above $::halo_side
  if {$orient == "R0"} {
    set below $::halo_pin
  } else {
    set above $::halo_pin
  }
  set lx [expr {max($::core_lx, $x - $::halo_side)}]
  set ly [expr {max($::core_ly, $y - $below)}]
  set ux [expr {min($::core_ux, $x + $width + $::halo_side)}]
  set uy [expr {min($::core_uy, $y + $height + $above)}]
  odb::dbBlockage_create $block [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
}

proc soft_blockage {lx ly ux uy} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
  $blockage setSoft
}

# --------------------------------------------------------------------------
# Lanes
# --------------------------------------------------------------------------

# Each bank's lane (compare-select, operand registers) and its wrapper
# logic (scan bypass, BIST check) close one-cycle loops through the bank's
# pins, so they need a band in front of those pins, sized at half density.
# Paired rows share a channel that holds both rows' bands. The bands are
# not fenced. The global placer diverges on placement regions (GPL-0304),
# and lanes moved into fences after global placement, with the other
# cells moved out, repaired to a worse slack than the free placement.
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

# A row takes as many banks as the core width holds, so the bank count of
# the netlist (DIRECTIONS / 2 + 1) sets the number of rows.
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_count   [llength $banks]
set row_length   [expr {int(($::core_ux - $::core_lx + $bank_gap) / ($bank_width + $bank_gap))}]
set row_length   [expr {min($row_length, $bank_count)}]
set row_count    [expr {($bank_count + $row_length - 1) / $row_length}]
if {$row_length > 1} {
  set bank_gap [expr {($::core_ux - $::core_lx - 2 * $side_margin - $row_length * $bank_width) / ($row_length - 1)}]
  set bank_gap [expr {floor($bank_gap / $site_unit) * $site_unit}]
}
set row_width    [expr {$row_length * $bank_width + ($row_length - 1) * $bank_gap}]
set lane_density 0.5

set lane_height 0.0
dict for {key members} $lane_cells {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set lane_height [expr {max($lane_height, $area / $lane_density / $bank_width)}]
}
set lane_height    [expr {ceil($lane_height / $row_unit) * $row_unit}]
set channel_height [expr {2 * ($lane_height + $::halo_pin)}]

puts [format "Macro place: %d banks in %d rows of up to %d, gaps %.1f um, lane band %.1f um, channel %.1f um" \
  $bank_count $row_count $row_length $bank_gap $lane_height $channel_height]

# --------------------------------------------------------------------------
# Bank rows
# --------------------------------------------------------------------------

set top  $::core_uy
set row_start [snap [expr {($::core_lx + $::core_ux - $row_width) / 2}] $site_unit $::core_lx]

for {set row 0} {$row < $row_count} {incr row} {
  set paired [expr {$row % 2 == 1 || $row + 1 < $row_count}]
  set orient [expr {$row % 2 == 1 ? "MX" : "R0"}]
  set y      [snap [expr {$top - $bank_height}] $row_unit $::core_ly]

  set members [lrange $banks [expr {$row_length * $row}] [expr {$row_length * ($row + 1) - 1}]]

  # The area bank stands in the middle of its row
  set area_index [lsearch -exact $members $area_bank]
  if {$area_index >= 0} {
    set members [lreplace $members $area_index $area_index]
    set members [linsert $members [expr {[llength $members] / 2}] $area_bank]
  }

  set x [expr {$row_start + ($row_length - [llength $members]) * ($bank_width + $bank_gap) / 2}]
  set x [snap $x $site_unit $::core_lx]

  # Soft blockages keep the placer out of the gaps between banks, which
  # carry the routes between the lanes and the control south of the rows
  foreach inst $members {
    if {$inst != [lindex $members 0]} {
      soft_blockage [expr {$x - $bank_gap}] $y $x [expr {$y + $bank_height}]
    }
    place_sram $inst $x $y $orient

    set x [snap [expr {$x + $bank_width + $bank_gap}] $site_unit $::core_lx]
  }

  if {$orient == "R0" && $paired} {
    set top [expr {$y - $channel_height}]
  } else {
    set top [expr {$y - $pair_gap}]
  }
}

set bank_bottom $y

# --------------------------------------------------------------------------
# Labeler memories, south-centre
# --------------------------------------------------------------------------

set south_y [snap [expr {$::core_ly + $south_strip}] $row_unit $::core_ly]

set south_macros [list [lindex $line_runs 0] $eq_table [lindex $line_runs 1]]
set south_width  [expr {2 * $south_gap}]
foreach inst $south_macros {
  set south_width [expr {$south_width + [lindex [macro_size $inst] 0]}]
}

set x [snap [expr {($::core_lx + $::core_ux - $south_width) / 2}] $site_unit $::core_lx]
foreach inst $south_macros {
  place_sram $inst $x $south_y MX
  set x [snap [expr {$x + [lindex [macro_size $inst] 0] + $south_gap}] $site_unit $::core_lx]
}

# --------------------------------------------------------------------------
# Histogram store, south-east
# --------------------------------------------------------------------------

lassign [macro_size $hist_store] hist_width hist_height
set x [snap [expr {$::core_ux - $hist_width}] $site_unit $::core_lx]
place_sram $hist_store $x $south_y MX

if {$south_y + $hist_height + $::halo_pin > $bank_bottom - $::halo_pin} {
  utl::error FLW 5 "The core is too shallow for the bank rows and the south macros."
}
