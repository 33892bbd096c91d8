# ==========================================================================
# floorplan_pre.tcl : die size from pads and netlist, wrapper cells held
# ==========================================================================

# The die is as wide as the south pads need and as deep as the
# utilization target allows:
#
#   die width   = 2 (io offset + corner) + south pads + supply pad fillers
#               = 2 (140 + 180) + 36 x 80 + 3 x 1                = 3523 um
#   core width  = die width - 2 (io offset + pad length + ring space)
#               = 3523 - 2 (140 + 180 + 27)                      = 2828 um
#   cell area   = (synthesized cells with scan flops - synthesis buffers)
#                 x (1 + tree and repair growth)
#   core height = (cell area + macro area) / utilization / core width,
#                 rounded down to whole rows
#
# Tree, repair and ECO growth is taken as 25%, as measured on the
# release 1.1 database (r21). The outline was fixed at RTL freeze at a
# die area of at most DIE_AREA_LIMIT, so the core never grows past the
# rows that fit in it. The ring space is what the core ring needs, 22 um
# of ring and 5 um to the pads, so that those rows hold the target.
#
# Once a chip is released its outline stays: CORE_ROWS gives the rows of
# the released core (380 for doorway_pa, release 1.1; 453 for
# doorway_pa_d16, release 1.2), and the core takes exactly those rows
# whatever the estimate gives. Without it the 40 boundary-scan cells of
# release 1.3 would add a row to the derivative's core (454 rows, die
# 3523.00 x 2411.64 um).

source [file join [file dirname [info script]] pad_order.tcl]

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set row_unit 3.78
set site_unit 0.48

# --------------------------------------------------------------------------
# Wrapper cells
# --------------------------------------------------------------------------

# Clock gates, clock muxes, the generated-clock buffer and the scan output
# muxes are RTL instances: buffer removal and tie repair must keep them.
foreach inst [$block getInsts] {
  if {[regexp {(^|\.)u_(cell|tie)$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# --------------------------------------------------------------------------
# Die width
# --------------------------------------------------------------------------

set io_offset   [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set io_length   $::env(IO_LENGTH)
set ring_space  27.0
set filler_gap  1.0

set south_length 0.0
set previous_supply 0
foreach name $::pad_order(south) {
  set inst [$block findInst u_pad_$name]
  if {$inst == "NULL"} {
    utl::error FLW 1 "Pad instance u_pad_$name not found."
  }
  set master [$inst getMaster]
  set supply [expr {[$master getType] == "PAD_POWER"}]
  if {$supply && $previous_supply} {
    set south_length [expr {$south_length + $filler_gap}]
  }
  set south_length [expr {$south_length + double([$master getWidth]) / $dbu}]
  set previous_supply $supply
}

set die_width  [expr {2 * ($io_offset + $io_length) + $south_length}]
set core_inset [expr {$io_offset + $io_length + $ring_space}]
set core_width [expr {floor(($die_width - 2 * $core_inset) / $site_unit) * $site_unit}]

# The core starts on the site and row grid, or the rows lose a row
set core_x [expr {ceil($core_inset / $site_unit - 1e-6) * $site_unit}]
set core_y [expr {ceil($core_inset / $row_unit - 1e-6) * $row_unit}]

# --------------------------------------------------------------------------
# Cell and macro area
# --------------------------------------------------------------------------

set cell_area   0.0
set buffer_area 0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob [$master getType] {
    BLOCK {
      set macro_area [expr {$macro_area + $area}]
    }
    CORE* {
      set cell_area [expr {$cell_area + $area}]
      set master_name [$master getName]
      if {[string match sg13g2_buf_* $master_name] && ![$inst isDoNotTouch]} {
        set buffer_area [expr {$buffer_area + $area}]
      }
    }
  }
}

if {$::env(REMOVE_ABC_BUFFERS)} {
  set cell_area [expr {$cell_area - $buffer_area}]
}

set growth      1.25
set final_cells [expr {$cell_area * $growth}]
set core_area   [expr {($final_cells + $macro_area) / $::env(TARGET_UTILIZATION)}]
set core_height [expr {floor($core_area / $core_width / $row_unit) * $row_unit}]

set estimate_height $core_height
set height_limit [expr {$::env(DIE_AREA_LIMIT) / $die_width - 2 * $core_y}]
set height_limit [expr {floor($height_limit / $row_unit + 1e-6) * $row_unit}]
if {$core_height > $height_limit} {
  puts [format "Floorplan size: core height %.2f um held to %.2f um by the die area limit" \
    $core_height $height_limit]
  set core_height $height_limit
}
if {[info exists ::env(CORE_ROWS)] && $::env(CORE_ROWS) ne ""} {
  set released_height [expr {$::env(CORE_ROWS) * $row_unit}]
  if {$released_height > $height_limit + 1e-6} {
    utl::error FLW 2 [format "CORE_ROWS %d (%.2f um) exceeds the die area limit (%.2f um)." \
      $::env(CORE_ROWS) $released_height $height_limit]
  }
  puts [format "Floorplan size: core height %.2f um from the estimate, %.2f um (%d rows) as released" \
    $estimate_height $released_height $::env(CORE_ROWS)]
  set core_height $released_height
}
set die_height  [expr {$core_height + 2 * $core_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y \
  [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

puts [format "Floorplan size: cells %.0f um2 without %.0f um2 of buffers, macros %.0f um2" \
  $cell_area $buffer_area $macro_area]
puts [format "Floorplan size: final cells %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
  $final_cells $core_width $core_height $die_width $die_height]
