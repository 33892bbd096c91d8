# ==========================================================================
# scan_stitch.tcl : placement-ordered scan chains with lockup latches
# ==========================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set ::scan_chain_count 10
set ::scan_flop_master sg13g2_sdfrbp_*
set ::scan_first_stage {\.stage1(\\\[[0-9]+\\\])?\$}

if {[info exists ::env(SCAN_CHAIN_MAP)]} {
  set chain_map $::env(SCAN_CHAIN_MAP)
} else {
  set chain_map $::env(RESULTS_DIR)/scan_chains.csv
}

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan_stitch: net [$net getName] has no driver"
}

# Walks a clock net back to its pad and counts the inversions. The results
# clock mux is followed on its A1 leg, which carries clk in scan modes.
proc scan_clock_source {net} {
  set inverted 0
  while {1} {
    set inst   [[scan_driver $net] getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_IOPad*  { return [list [[[$inst findITerm pad] getNet] getName] [expr {$inverted % 2}]] }
      sg13g2_inv_*   { incr inverted
                       set net [[$inst findITerm A] getNet] }
      sg13g2_buf_*   { set net [[$inst findITerm A] getNet] }
      sg13g2_slgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_mux2_*  { set net [[$inst findITerm A1] getNet] }
      default        { error "scan_stitch: clock [$net getName] comes from $master [$inst getName]" }
    }
  }
}

proc scan_net_loads {net pin} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq $pin && [string match $::scan_flop_master [[$inst getMaster] getName]]} {
      lappend loads $inst
    }
  }
  return $loads
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units are {x y weight instances}. They are cut into strips by x, one strip
# per target count, and each strip is walked up its west half and down its
# east half, so that it starts and ends at the south. Narrower columns
# were tried and cross the macro rows more often for a longer total.
proc scan_serpentine {units targets} {
  set units [lsort -integer -index 0 $units]
  set strips {}
  set strip  {}
  set done   0
  set goal   0
  set index  0
  foreach unit $units {
    if {$index < [llength $targets] - 1 && $done >= $goal + [lindex $targets $index]} {
      set goal [expr {$goal + [lindex $targets $index]}]
      lappend strips $strip
      set strip {}
      incr index
    }
    lappend strip $unit
    incr done [lindex $unit 2]
  }
  lappend strips $strip
  if {[llength $strips] != [llength $targets]} {
    error "scan_stitch: [llength $strips] strips for [llength $targets] chains"
  }

  set segments {}
  foreach strip $strips {
    set half [expr {[llength $strip] / 2}]
    lappend segments [concat \
      [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]
  }
  return $segments
}

# Windowed 2-opt on a list of units whose first and last stay in place.
# It takes out the serpentine's zigzag across each column.
proc scan_untangle {units} {
  set window 40
  set count [llength $units]
  for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    for {set i 0} {$i < $count - 2} {incr i} {
      lassign [lindex $units $i] ax ay
      lassign [lindex $units [expr {$i + 1}]] bx by
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      set end [expr {min($count - 1, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j < $end} {incr j} {
        lassign [lindex $units $j] cx cy
        lassign [lindex $units [expr {$j + 1}]] dx dy
        set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy)
                        - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 0} {
          set units [lreplace $units [expr {$i + 1}] $j {*}[lreverse [lrange $units [expr {$i + 1}] $j]]]
          lassign [lindex $units [expr {$i + 1}]] bx by
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          set changed 1
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  return $units
}

proc scan_expand {units} {
  set flops {}
  foreach unit $units {
    lappend flops {*}[lindex $unit 3]
  }
  return $flops
}

# --------------------------------------------------------------------------
# Scan flops by clock domain
# --------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match $::scan_flop_master [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

array set domain {}
array set falling {}
array set source_of {}
foreach flop $flops {
  set clock [[$flop findITerm CLK] getNet]
  set clock_name [$clock getName]
  if {![info exists source_of($clock_name)]} {
    set source_of($clock_name) [scan_clock_source $clock]
  }
  lassign $source_of($clock_name) port inverted
  if {$port ni {pix_clk clk}} {
    error "scan_stitch: [$flop getName] is clocked from $port"
  }
  set domain([$flop getName])  $port
  set falling([$flop getName]) $inverted
}

# --------------------------------------------------------------------------
# Synchronizer pairs
# --------------------------------------------------------------------------

# A first stage is stitched right before its own second stage, so that it
# feeds that flop alone and never ends a chain or a domain's segment.
array set first_stage {}
foreach flop $flops {
  if {[regexp $::scan_first_stage [$flop getName]]} {
    set second [scan_net_loads [[$flop findITerm Q] getNet] D]
    if {[llength $second] != 1} {
      error "scan_stitch: first stage [$flop getName] feeds [llength $second] registers"
    }
    set first_stage([[lindex $second 0] getName]) $flop
  }
}

set pixel_units {}
set core_units  {}
foreach flop $flops {
  set name [$flop getName]
  if {[regexp $::scan_first_stage $name]} {
    continue
  }
  lassign [scan_center $flop] x y
  if {[info exists first_stage($name)]} {
    set unit [list $x $y 2 [list $first_stage($name) $flop]]
  } else {
    set unit [list $x $y 1 [list $flop]]
  }
  if {$domain($name) eq "pix_clk"} {
    lappend pixel_units $unit
  } else {
    lappend core_units $unit
  }
}

# --------------------------------------------------------------------------
# Chain lengths
# --------------------------------------------------------------------------

proc scan_weight {units} {
  set total 0
  foreach unit $units {
    incr total [lindex $unit 2]
  }
  return $total
}

proc scan_shares {total} {
  set shares {}
  for {set k 0} {$k < $::scan_chain_count} {incr k} {
    lappend shares [expr {($k + 1) * $total / $::scan_chain_count - $k * $total / $::scan_chain_count}]
  }
  return $shares
}

set pixel_total [scan_weight $pixel_units]
set core_total  [scan_weight $core_units]
set pixel_segments [scan_serpentine $pixel_units [scan_shares $pixel_total]]

# Core shares make up for the pixel segments, so that whole chains balance
set chain_shares [scan_shares [expr {$pixel_total + $core_total}]]
set core_shares {}
for {set k 0} {$k < $::scan_chain_count} {incr k} {
  lappend core_shares [expr {[lindex $chain_shares $k] - [scan_weight [lindex $pixel_segments $k]]}]
}
set core_segments [scan_serpentine $core_units $core_shares]

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

set db            [ord::get_db]
set latch_master  [$db findMaster sg13g2_dllrq_1]
set tie_master    [$db findMaster sg13g2_tiehi]
set row_height    [$latch_master getHeight]

set map [open $chain_map w]
puts $map "chain,position,bit,instance,cell,domain,edge,x_um,y_um"

for {set k 0} {$k < $::scan_chain_count} {incr k} {

  # Pixel segment from the scan input pad
  set scan_in_pad [$block findInst "u_pad_pix_data$k"]
  set anchor      [concat [scan_center $scan_in_pad] 0 {{}}]
  set pixel_order [lrange [scan_untangle [linsert [lindex $pixel_segments $k] 0 $anchor]] 1 end]

  # Falling-edge registers go first. After a rising-edge one, a
  # falling-edge register would take the same bit within the shift cycle.
  set pixel_fall {}
  set pixel_rise {}
  foreach flop [scan_expand $pixel_order] {
    if {$falling([$flop getName])} {
      lappend pixel_fall $flop
    } else {
      lappend pixel_rise $flop
    }
  }
  set pixel_flops [concat $pixel_fall $pixel_rise]
  set last_pixel  [lindex $pixel_flops end]
  if {$falling([$last_pixel getName])} {
    error "scan_stitch: chain $k has no rising-edge pixel register before its lockup"
  }

  # Core segment from the last pixel register to the scan output mux
  set mux        [$block findInst "u_core.u_scan_out\\\[$k\\\].u_cell"]
  set first      [concat [scan_center $last_pixel] 0 {{}}]
  set final      [concat [scan_center $mux] 0 {{}}]
  set core_order [scan_untangle [list $first {*}[lindex $core_segments $k] $final]]
  set core_flops [scan_expand [lrange $core_order 1 end-1]]

  # The lockup latch is open while pix_clk is low and holds through its
  # high phase. With both clocks pulsed together, the first clk register
  # takes the bit that the last pix_clk register held before the edge,
  # however late clk arrives, and the new bit passes half a period later.
  set pixel_clock [[$last_pixel findITerm CLK] getNet]
  set latch_x [[$last_pixel getBBox] xMin]
  set latch_y [expr {[[$last_pixel getBBox] yMin] + $row_height}]

  # A latch that synthesis already made, so that the constraints written at
  # the floorplan name it, keeps its gate and reset.
  set latch [$block findInst "u_core.u_scan_lockup_$k"]
  if {$latch eq "NULL"} {
    set latch       [odb::dbInst_create $block $latch_master "u_core.u_scan_lockup_$k"]
    set tie         [odb::dbInst_create $block $tie_master "u_core.u_scan_tie_$k"]
    set latch_reset [odb::dbNet_create $block "u_core.scan_tie_$k"]
    [$latch findITerm GATE_N]  connect $pixel_clock
    [$latch findITerm RESET_B] connect $latch_reset
    [$tie findITerm L_HI]      connect $latch_reset
    $tie setLocation [expr {$latch_x + [$latch_master getWidth]}] $latch_y
    $tie setPlacementStatus PLACED
  }
  $latch setLocation $latch_x $latch_y
  $latch setPlacementStatus PLACED

  set latch_out [[$latch findITerm Q] getNet]
  if {$latch_out eq "NULL"} {
    set latch_out [odb::dbNet_create $block "u_core.scan_lockup_$k"]
    [$latch findITerm Q] connect $latch_out
  }

  # Scan input pad, registers, latch
  set scan_in [[$scan_in_pad findITerm p2c] getNet]
  set previous $scan_in
  set cells {}
  foreach flop $pixel_flops {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
    lappend cells $flop
  }
  [$latch findITerm D] connect $previous
  lappend cells $latch
  set previous $latch_out
  foreach flop $core_flops {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
    lappend cells $flop
  }

  # Scan output mux, whose tie cell is then unused
  set mux_a1   [$mux findITerm A1]
  set tie_net  [$mux_a1 getNet]
  $mux_a1 disconnect
  $mux_a1 connect $previous
  foreach iterm [$tie_net getITerms] {
    set tie_inst [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $tie_inst
  }
  odb::dbNet_destroy $tie_net

  # Chain map
  set position 0
  set bit 0
  set wire 0
  lassign [scan_center $scan_in_pad] last_x last_y
  foreach cell $cells {
    incr position
    set name [string map {\\ {}} [$cell getName]]
    lassign [scan_center $cell] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    if {$cell eq $latch} {
      set cell_bit    {}
      set cell_domain pix_clk
      set edge        low
    } else {
      set cell_bit    [incr bit]
      set cell_domain $domain([$cell getName])
      set edge        [expr {$falling([$cell getName]) ? "fall" : "rise"}]
    }
    puts $map [format "%d,%d,%s,%s,%s,%s,%s,%.2f,%.2f" $k $position $cell_bit $name \
      [[$cell getMaster] getName] $cell_domain $edge \
      [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  }
  lassign [scan_center $mux] x y
  set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]

  puts [format "scan_stitch: chain %d  %4d registers  %3d pix_clk (%d falling)  %4d clk  %6.0f um" \
    $k [expr {[llength $cells] - 1}] [llength $pixel_flops] [llength $pixel_fall] \
    [llength $core_flops] [expr {double($wire) / $micron}]]
}

close $map
puts "scan_stitch: chain map in $chain_map"

# New latches and ties on the supplies
global_connect
