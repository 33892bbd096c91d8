# ==========================================================================
# cts_post.tcl : macros clocked ahead, constraints re-read, repair
# ==========================================================================

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Macro clock lead
# --------------------------------------------------------------------------

# The tree builder gives the SRAMs a short tree of their own, about 0.55 ns
# ahead of the register tree at the fast corner, where their input hold is
# 0.84 ns. It also hangs the clock gates on that tree and balances their
# registers with the rest. A delay cell in front of every other root on
# the clk pad, and in front of every load of the macro tree that is not an
# SRAM, moves all registers back by the same amount and leaves the SRAMs
# ahead. Address and data setup at the macros is negative, so the lead
# costs those paths little.
#
# Clock gates on the macro tree stay undelayed. The tree builder balanced
# a gate's registers with the rest before the lead existed, and a delayed
# lane gate put its registers 1.2 to 1.5 ns behind the register mean at
# the slow corner (r10), which the bank write data and the chain hops
# into those registers could not absorb. The wrappers' bypass registers
# stand in for their macro in scan modes, so their gates stay with the
# macros as well.
set lead_cell [[ord::get_db] findMaster $::env(MACRO_CLOCK_LEAD_CELL)]

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc lead_delay {block cell source name iterms} {
  set delay   [odb::dbInst_create $block $cell $name]
  set delayed [odb::dbNet_create $block "${name}_out"]
  $delayed setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$delay findITerm A] connect $source
  [$delay findITerm X] connect $delayed
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}

set clock_pad [[[$block findInst u_pad_clk] findITerm p2c] getNet]

# --------------------------------------------------------------------------
# Boundary-scan observe taps
# --------------------------------------------------------------------------

# u_bsr_clk and u_bsr_pix_clk sample their clock pins as data. The tree
# builder traces a clock through their input gates and leaves each gate on
# a leaf, so the tap would add load to a leaf and skew to its registers.
# Each gate input that takes the clock goes back onto the pad's own net,
# ahead of the tree, and stays there through the fanout split below. The
# other input cells get the same, because placement buffers a wide input
# such as scan_en into a tree with hold delays for capture mode, and a tap
# deep in it missed the extest budget by 5.8 ns.
proc behind_pad {net pad_net} {
  while {$net ne $pad_net} {
    set driver [tree_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate\w*)_[0-9]+$} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc observe_taps {capture pad_net} {
  set taps {}
  set pending [list [$capture findITerm D]]
  set visited {}
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[behind_pad $net $pad_net]} {
      lappend taps $iterm
      continue
    }
    if {[$net getName] in $visited || [llength $visited] > 64} {
      continue
    }
    lappend visited [$net getName]
    set driver [tree_driver $net]
    if {$driver eq "NULL" || [$driver findITerm CLK] ne "NULL" || [[$driver getMaster] getType] ne "CORE"} {
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend pending $input
      }
    }
  }
  return $taps
}

set ::observe_taps {}
set observed_pins {
  clk pix_clk scan_en res_ready spi_sclk spi_cs_n spi_mosi pix_lval pix_fval
  pix_data0 pix_data1 pix_data2 pix_data3 pix_data4
  pix_data5 pix_data6 pix_data7 pix_data8 pix_data9
}
foreach pin $observed_pins {
  set pad_net [[[$block findInst u_pad_$pin] findITerm p2c] getNet]
  set capture NULL
  foreach inst [$block getInsts] {
    if {[string match u_bsr_$pin.serial_out* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      set capture $inst
    }
  }
  if {$capture eq "NULL"} {
    error "cts_post: no boundary capture register for $pin"
  }
  set taps [observe_taps $capture $pad_net]
  if {[llength $taps] == 0} {
    error "cts_post: no observe tap of $pin found ahead of [$capture getName]"
  }
  foreach tap $taps {
    if {[$tap getNet] ne $pad_net} {
      puts "cts_post: [[$tap getInst] getName]/[[$tap getMTerm] getName] moved from [[$tap getNet] getName] to [$pad_net getName]"
      $tap disconnect
      $tap connect $pad_net
    }
    lappend ::observe_taps $tap
  }
}

set macro_roots {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm A_CLK] getNet]
  while {$net ne $clock_pad} {
    set driver [tree_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      error "cts_post: clock of [$inst getName] does not come from the clk pad through buffers"
    }
    set net [[$driver findITerm A] getNet]
  }
  lappend macro_roots $driver
}
set macro_roots [lsort -unique $macro_roots]
puts "cts_post: macro tree roots [lmap root $macro_roots { $root getName }]"

# The results registers take clk through the results clock mux in scan
# modes. On a leaf of the macro tree the mux put them 2.8 ns after the pin
# at the slow corner, so the tester's res_ready needed more hold delay
# than its functional setup could spare. On the pad net they clock early,
# and only their chain hops into the next register need hold delay.
set scan_clock_leg [[$block findInst u_core.u_clocks.u_res_clk_mux.u_cell] findITerm A1]
$scan_clock_leg disconnect

# The mux lies 1.4 mm south of the clk pad. Fed from the pad's own net it
# put these registers 1.3 ns after the pin at the fast corner, and the
# tester's res_ready then needed four delay cells, which cost its
# functional setup 2.7 ns at the slow corner. A strong buffer at the pad
# drives the long wire instead.
set scan_leg_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_LEG_BUFFER_CELL)] clock_scan_leg]
set scan_leg_net    [odb::dbNet_create $block clock_scan_leg_out]
$scan_leg_net setSigType CLOCK
[$scan_leg_buffer findITerm A] connect $clock_pad
[$scan_leg_buffer findITerm X] connect $scan_leg_net
$scan_clock_leg connect $scan_leg_net
set pad_box [[[$block findInst u_pad_clk] findITerm p2c] getBBox]
$scan_leg_buffer setLocation [$pad_box xMin] [$pad_box yMin]
$scan_leg_buffer setPlacementStatus PLACED

# The twelve falling-edge camera registers take pix_clk through an
# inverter and a clock mux. The tree builder hangs the inverter on a leaf
# of the pix_clk tree, which put them 1.7 ns after the other camera
# registers at the slow corner, against 0.6 ns allowed at the port. The
# inverter is fed from the pix_clk pad net instead.
set pixel_pad  [[[$block findInst u_pad_pix_clk] findITerm p2c] getNet]
set fall_input [[tree_driver [[[$block findInst u_core.u_capture.u_fall_clk_mux.u_cell] findITerm A0] getNet]] findITerm A]
$fall_input disconnect
$fall_input connect $pixel_pad

# The pad passes a falling pix_clk edge about 1 ns slower than a rising
# one, so the falling-edge registers stayed 0.74 ns behind the pix_clk
# register mean at the slow corner (r10), against 0.6 ns allowed at the
# port. A delay cell in front of the rising tree's roots lifts that mean.
set pixel_lead_cell [[ord::get_db] findMaster $::env(PIXEL_CLOCK_LEAD_CELL)]
foreach iterm [$pixel_pad getITerms] {
  set root [$iterm getInst]
  if {[$iterm isOutputSignal] || $iterm eq $fall_input} {
    continue
  }
  if {![string match sg13g2_buf_* [[$root getMaster] getName]]} {
    continue
  }
  lead_delay $block $pixel_lead_cell $pixel_pad "clock_lead_[$root getName]" [list $iterm]
  puts "cts_post: [$root getName] delayed by [$pixel_lead_cell getName]"
}

# Other roots on the clk pad
foreach iterm [$clock_pad getITerms] {
  set root [$iterm getInst]
  if {[$iterm isOutputSignal] || $root in $macro_roots || $root eq $scan_leg_buffer} {
    continue
  }
  if {![string match sg13g2_buf_* [[$root getMaster] getName]]} {
    continue
  }
  lead_delay $block $lead_cell $clock_pad "clock_lead_[$root getName]" [list $iterm]
  puts "cts_post: [$root getName] delayed by [$lead_cell getName]"
}

# Clock gates and other loads of the macro tree
set nets [lmap root $macro_roots { [$root findITerm X] getNet }]
set delayed 0
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set branch [[[$iterm getInst] findITerm X] getNet]
      if {$branch ne "NULL"} {
        lappend nets $branch
      }
    } elseif {![string match RM_IHPSG13_* $master] && $master ne "sg13g2_slgcp_1"} {
      lappend others $iterm
    }
  }
  if {[llength $others]} {
    lead_delay $block $lead_cell $net "clock_lead_[$net getName]" $others
    incr delayed [llength $others]
  }
}
puts "cts_post: $delayed non-macro loads of the macro tree delayed by [$lead_cell getName]"

# --------------------------------------------------------------------------
# Leaves of the gated trees regrouped
# --------------------------------------------------------------------------

# The tree builder clusters no leaves on a net of a few dozen sinks: it
# cuts the sinks' bounding box as an H-tree and hangs up to four sinks on
# each branch point. A lane's registers lie in the channels on both sides
# of a macro stack, so branch points fall on macros and are legalized
# beside them, far from the sinks that they drive. In r44 the leaf of
# g_bank[1]'s operand registers 24, 27 and 35 sat 780 um from them and
# from its fourth register, 520 um away on the other side of the stack: a
# 445 fF net with 0.49 ns of slew at the pins, and a buffer at each pin in
# the ECO, which left those registers 0.9 ns after the clk register mean.
# A gated tree with a register farther than CTS_LEAF_FAR_UM from its leaf
# has its registers cut into as many groups as it has leaves, each cut
# at the median across the group's wider side, and each leaf moves to the
# centre of the nearest group and takes its registers. The long wires then
# run between buffers, and each leaf drives its registers over a short net.
proc clock_register {iterm} {
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
    return 0
  }
  return [expr {[[$iterm getInst] findITerm RESET_B] ne "NULL"}]
}

proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set branch [[$inst findITerm X] getNet]
        set registers 0
        set buffers 0
        foreach load [$branch getITerms] {
          if {[clock_register $load]} {
            incr registers
          } elseif {![$load isOutputSignal] && [is_buffer [$load getInst]]} {
            incr buffers
          }
        }
        if {$registers > 0 && $buffers == 0} {
          lappend leaves $inst
        } else {
          lappend nets $branch
        }
      }
    }
  }
  return $leaves
}

# A tree buffer drives a net; the tree builder's dummy loads drive none
proc is_buffer {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {[[$inst findITerm X] getNet] ne "NULL"}]
}

proc buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc leaf_count {inst} {
  set net [[$inst findITerm X] getNet]
  set children [buffer_loads $net]
  if {[llength $children] == 0} {
    return 1
  }
  set count 0
  foreach child $children {
    incr count [leaf_count $child]
  }
  return $count
}

proc centre {points} {
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Points are {x y iterm}. A gap of CTS_LEAF_GAP_UM or more between
# neighbouring registers along either side, such as a macro stack between
# two channels, takes the cut, the widest first; else the points are cut in
# proportion to the leaves. Each part keeps at most eight registers a
# leaf, and a part may be empty.
proc cut_points {points first second} {
  set n [llength $points]
  if {$n == 0} {
    return [list {} {}]
  }
  set even [expr {round(double($n) * $first / ($first + $second))}]
  set best {}
  foreach axis {0 1} {
    set sorted [lsort -integer -index $axis $points]
    for {set k 0} {$k <= $n} {incr k} {
      if {$k > 8 * $first || $n - $k > 8 * $second} {
        continue
      }
      set gap 0
      if {$k > 0 && $k < $n} {
        set gap [expr {[lindex $sorted $k $axis] - [lindex $sorted [expr {$k - 1}] $axis]}]
      }
      if {$gap < $::leaf_gap} {
        set gap 0
      }
      set score [list $gap [expr {-abs($k - $even)}]]
      if {$best eq "" || [lindex $score 0] > [lindex $best 0 0] ||
          ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] > [lindex $best 0 1])} {
        set best [list $score [lrange $sorted 0 [expr {$k - 1}]] [lrange $sorted $k end]]
      }
    }
  }
  if {$best eq ""} {
    error "cut_points: no cut of $n registers for $first and $second leaves"
  }
  return [lrange $best 1 2]
}

# Hands the points to the buffers on net, part by part down the tree
proc hand_down {net points} {
  set children [buffer_loads $net]
  if {[llength $children] == 0} {
    set ::leaf_groups($net) $points
    return
  }
  if {[llength $children] == 1} {
    hand_down [[[lindex $children 0] findITerm X] getNet] $points
    return
  }
  set half [expr {[llength $children] / 2}]
  set left  [lrange $children 0 [expr {$half - 1}]]
  set right [lrange $children $half end]
  set left_leaves 0
  foreach child $left {
    incr left_leaves [leaf_count $child]
  }
  set right_leaves 0
  foreach child $right {
    incr right_leaves [leaf_count $child]
  }
  lassign [cut_points $points $left_leaves $right_leaves] part_a part_b

  # Each part to the side whose buffers lie nearer to it
  set distance_same 0
  set distance_swap 0
  foreach {side part other} [list $left $part_a $part_b $right $part_b $part_a] {
    if {[llength $part] == 0 || [llength $other] == 0} {
      continue
    }
    lassign [centre $part] ax ay
    lassign [centre $other] bx by
    foreach child $side {
      lassign [$child getLocation] x y
      set distance_same [expr {$distance_same + abs($x - $ax) + abs($y - $ay)}]
      set distance_swap [expr {$distance_swap + abs($x - $bx) + abs($y - $by)}]
    }
  }
  if {$distance_swap < $distance_same && [llength $part_a] <= 8 * $right_leaves && [llength $part_b] <= 8 * $left_leaves} {
    lassign [list $part_b $part_a] part_a part_b
  }
  foreach {side part} [list $left $part_a $right $part_b] {
    if {[llength $side] == 1} {
      hand_down [[[lindex $side 0] findITerm X] getNet] $part
    } else {
      hand_down_set $side $part
    }
  }
}

# A set of sibling buffers is split like a net's loads
proc hand_down_set {buffers points} {
  set half [expr {[llength $buffers] / 2}]
  set left  [lrange $buffers 0 [expr {$half - 1}]]
  set right [lrange $buffers $half end]
  set left_leaves 0
  foreach child $left {
    incr left_leaves [leaf_count $child]
  }
  set right_leaves 0
  foreach child $right {
    incr right_leaves [leaf_count $child]
  }
  lassign [cut_points $points $left_leaves $right_leaves] part_a part_b
  foreach {side part} [list $left $part_a $right $part_b] {
    if {[llength $side] == 1} {
      hand_down [[[lindex $side 0] findITerm X] getNet] $part
    } else {
      hand_down_set $side $part
    }
  }
}

set leaf_far [expr {round($::env(CTS_LEAF_FAR_UM) * [$block getDbUnitsPerMicron])}]
set ::leaf_gap [expr {round($::env(CTS_LEAF_GAP_UM) * [$block getDbUnitsPerMicron])}]
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set root [[$gate findITerm GCLK] getNet]
  if {$root eq "NULL"} {
    continue
  }
  set leaves [tree_leaves $root]
  set points {}
  set farthest 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      if {[clock_register $iterm]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y $iterm]
        set distance [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$distance > $farthest} {
          set farthest $distance
        }
      }
    }
  }
  if {[llength $leaves] < 2 || $farthest <= $leaf_far} {
    continue
  }
  array unset ::leaf_groups
  hand_down $root $points

  # The tree builder's dummy loads (a buffer or inverter that drives
  # nothing) balanced the old leaves; they go
  set dummies 0
  foreach leaf $leaves {
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
      }
      set drives 0
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set drives 1
        }
      }
      if {!$drives} {
        odb::dbInst_destroy $inst
        incr dummies
      }
    }
  }

  set longest 0
  set empty {}
  foreach leaf $leaves {
    set net [[$leaf findITerm X] getNet]
    set group $::leaf_groups($net)
    if {[llength $group] == 0} {
      lappend empty $leaf
      continue
    }
    lassign [centre $group] cx cy
    foreach point $group {
      set iterm [lindex $point 2]
      if {[$iterm getNet] ne $net} {
        # A held register (a boundary cell beside its pad) stays held; its
        # clock pin moves between two leaves of the same tree
        set register [$iterm getInst]
        set held [$register isDoNotTouch]
        $register setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $register setDoNotTouch $held
      }
      set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
      if {$distance > $longest} {
        set longest $distance
      }
    }
    $leaf setLocation $cx $cy
    $leaf setPlacementStatus PLACED
  }

  # A leaf left without registers goes, with any buffer above it that then
  # drives nothing
  set removed 0
  foreach leaf $empty {
    set buffer $leaf
    while {$buffer ne "NULL"} {
      set output [[$buffer findITerm X] getNet]
      if {[llength [$output getITerms]] != 1} {
        error "cts_post: [$buffer getName] is to go but still drives [expr {[llength [$output getITerms]] - 1}] pins"
      }
      set input [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
      set buffer NULL
      if {$input ne $root && [llength [$input getITerms]] == 1} {
        set buffer [tree_driver $input]
      }
    }
  }
  set emptied [llength $empty]
  puts [format "cts_post: %s leaves regrouped, %d registers on %d of %d leaves (%d buffers and %d dummy loads removed), farthest register %.0f um from its leaf before, %.0f um from its group centre after" \
    [$gate getName] [llength $points] [expr {[llength $leaves] - $emptied}] [llength $leaves] $removed $dummies \
    [expr {double($farthest) / [$block getDbUnitsPerMicron]}] [expr {double($longest) / [$block getDbUnitsPerMicron]}]]
}

# --------------------------------------------------------------------------
# Clock fanout
# --------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, and the tree
# builder left the tck root with 16 loads. Such a net gets a level of
# buffers of its driver's type, each taking up to 8 loads in x order.
set fanout_limit 8

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set kept 0
  foreach iterm [$net getITerms] {
    if {$iterm in $::observe_taps} {
      incr kept
    } elseif {![$iterm isOutputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $loads] + $kept <= $fanout_limit} {
    continue
  }
  set driver [tree_driver $net]
  set master [$driver getMaster]
  set loads  [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  if {$groups + $kept > $fanout_limit} {
    error "cts_post: [$net getName] needs $groups branches beside $kept observe taps"
  }
  for {set group 0} {$group < $groups} {incr group} {
    set buffer [odb::dbInst_create $block $master "[$net getName]_split_$group"]
    set branch [odb::dbNet_create $block "[$net getName]_branch_$group"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set members [lrange $loads [expr {$group * $fanout_limit}] [expr {($group + 1) * $fanout_limit - 1}]]
    foreach member $members {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $branch
    }
    lassign [[[lindex [lindex $members 0] 1] getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "cts_post: [$net getName] split into $groups branches"
}

# --------------------------------------------------------------------------
# Results bus hold against the forwarded clock
# --------------------------------------------------------------------------

# The output pad rises slower than it falls, so a falling data bit can
# reach its pin ahead of the rising res_clk. At the fast corner alone that
# left res_data 0.07 ns short of hold. With both corners loaded the flow
# mixes the forwarded clock's latencies and reports 4.8 ns, so it cannot
# repair these paths: each bit gets one delay cell by hand, which is kept
# from later repair. The slow corner keeps over 5 ns of setup slack.
set bus_cell [[ord::get_db] findMaster $::env(RESULTS_BUS_DELAY_CELL)]

foreach pad [$block getInsts] {
  if {![regexp {^u_pad_res_(data[0-9]+|valid)$} [$pad getName]]} {
    continue
  }
  set pad_input [$pad findITerm c2p]
  set source    [$pad_input getNet]
  set delay     [odb::dbInst_create $block $bus_cell "bus_hold_[$pad getName]"]
  set delayed   [odb::dbNet_create $block "bus_hold_[$pad getName]_out"]
  $pad_input disconnect
  $pad_input connect $delayed
  [$delay findITerm A] connect $source
  [$delay findITerm X] connect $delayed
  set driver [tree_driver $source]
  lassign [$driver getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED

  # global_connect skips cells that are held, so supplies come first
  [$delay findITerm VDD] connect [$block findNet VDD]
  [$delay findITerm VSS] connect [$block findNet VSS]
  $delay setDoNotTouch 1
  $delayed setDoNotTouch 1
}

# --------------------------------------------------------------------------
# res_ready hold in the scan modes
# --------------------------------------------------------------------------

# In shift and capture the results registers clock from the clk pad, and
# the tester's res_ready, timed from 0 ns at its pin, reached them 0.8 ns
# inside their hold at the slow corner (r11). Repair in capture mode put
# its delay cells where functional record paths pass too, and the setup
# repair of the functional mode removed them again. One held delay cell
# right behind the pad delays res_ready's own paths only. Their setup in
# func kept 2.5 ns of slack at the slow corner (r10).
set ready_cell [[ord::get_db] findMaster $::env(READY_DELAY_CELL)]
set ready_pin  [[$block findInst u_pad_res_ready] findITerm p2c]
set ready_net  [$ready_pin getNet]
# The boundary cell's tap of res_ready stays on the pad net, ahead of the
# delay cell, which only the scan modes' hold needs
set ready_capture NULL
foreach inst [$block getInsts] {
  if {[string match u_bsr_res_ready.serial_out* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set ready_capture $inst
  }
}
set ready_taps {}
if {$ready_capture ne "NULL"} {
  set ready_taps [observe_taps $ready_capture $ready_net]
}
set ready_loads [lmap iterm [$ready_net getITerms] {
  if {[$iterm isOutputSignal] || $iterm in $ready_taps} { continue }
  set iterm
}]
set ready_delay [odb::dbInst_create $block $ready_cell ready_hold_delay]
set ready_out   [odb::dbNet_create $block ready_hold_delay_out]
foreach iterm $ready_loads {
  $iterm disconnect
  $iterm connect $ready_out
}
[$ready_delay findITerm A] connect $ready_net
[$ready_delay findITerm X] connect $ready_out
# The cell sits at the pad, and the pad's net is held as well, so that
# later repair buffers the net behind it and never the pad's stub
set ready_box [$ready_pin getBBox]
$ready_delay setLocation [$ready_box xMin] [$ready_box yMin]
$ready_delay setPlacementStatus PLACED
[$ready_delay findITerm VDD] connect [$block findNet VDD]
[$ready_delay findITerm VSS] connect [$block findNet VSS]
$ready_delay setDoNotTouch 1
$ready_net setDoNotTouch 1
puts "cts_post: res_ready delayed by [$ready_cell getName] ahead of [llength $ready_loads] loads, [llength $ready_taps] boundary taps left on the pad net"

# --------------------------------------------------------------------------
# Reset synchronizer inputs
# --------------------------------------------------------------------------

# Hold repair put three delay cells between the reset gate and the results
# reset synchronizer (r10), for removal from the soft reset stretch. rst_n
# passes the same gate, so its path into the synchronizer grew to 8.0 ns
# against the 8.0 ns bound on asynchronous inputs. With the synchronizers'
# reset nets held, repair delays the soft reset ahead of the gate.
set held_resets 0
foreach inst [$block getInsts] {
  if {![string match u_core.u_clocks.u_*_reset.stage* [$inst getName]]} {
    continue
  }
  set reset_pin [$inst findITerm RESET_B]
  if {$reset_pin eq "NULL"} {
    continue
  }
  if {[$reset_pin getNet] eq "NULL"} {
    error "cts_post: reset synchronizer [$inst getName] has no reset net"
  }

  # A stage fed straight from the rst_n pad keeps its net free. Held, it
  # left capture mode's removal from rst_n 2.3 ns short, with no room for
  # the delay cells that repair puts ahead of the synchronizer.
  set driver [[$reset_pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] isPad]} {
    continue
  }
  [$reset_pin getNet] setDoNotTouch 1
  incr held_resets
}
if {$held_resets == 0} {
  error "cts_post: no reset synchronizer found"
}
puts "cts_post: reset nets of $held_resets synchronizer stages held"

# --------------------------------------------------------------------------
# Constraints with the built tree
# --------------------------------------------------------------------------

# The scan lockup latches exist only since stitching, so their crossing
# bounds are written into the database's constraints here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The flow loads both corners at once and then mixes the forwarded clock's
# latencies between them, which showed 4.8 ns of false hold misses on
# res_data. Hold into the results port is left to sign-off, which times
# one corner at a time, and is met by the delay cells above.
set_false_path -hold -to [get_ports {res_data[*] res_valid}]

# scan_en is left free from here on, so that hold repair also covers the
# shift paths from each register into the next one's scan input
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Gated branches against the register mean
# --------------------------------------------------------------------------

# Each clock gate hangs undelayed on the macro tree. Its registers are
# then up to 0.8 ns ahead of the clk register mean at the slow corner, by
# how far the tree builder's leaf lay from the gate. One delay cell of the
# smallest class that brings them within 0.15 ns of the mean, or the one
# that comes closest, goes in front of each early gate.
proc clock_sinks {net} {
  set nets [list $net]
  set sinks {}
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set branch [[$inst findITerm X] getNet]
        if {$branch ne "NULL"} {
          lappend nets $branch
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm RESET_B] ne "NULL"} {
        lappend sinks [sta::find_pin "[$inst getName]/CLK"]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

set register_root [[[$block findInst clkbuf_regs_0_clk] findITerm X] getNet]
set register_sinks [clock_sinks $register_root]
report_wns > /dev/null
set register_mean [mean_arrival $register_sinks]
if {$register_mean eq ""} {
  error "cts_post: no clk register arrival"
}
puts [format "cts_post: clk register mean %.3f ns over %d registers" $register_mean [llength $register_sinks]]

set gate_delays {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [string match *.u_bypass_gate.* [$gate getName]]} {
    continue
  }
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  set offset [mean_arrival $sinks]
  if {$offset eq ""} {
    continue
  }
  set offset [expr {$offset - $register_mean}]
  set best_offset $offset
  set best_master ""
  if {$offset < -0.15} {
    set clock_pin [$gate findITerm CLK]
    set delay_cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $gate_delays 0]] "gate_balance_[$gate getName]"]
    set delayed    [odb::dbNet_create $block "gate_balance_[$gate getName]_out"]
    $delayed setSigType CLOCK
    set source [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $delayed
    [$delay_cell findITerm A] connect $source
    [$delay_cell findITerm X] connect $delayed
    lassign [$gate getLocation] x y
    $delay_cell setLocation $x $y
    $delay_cell setPlacementStatus PLACED
    foreach master $gate_delays {
      $delay_cell swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      report_wns > /dev/null
      set trial [expr {[mean_arrival $sinks] - $register_mean}]
      if {abs($trial) < abs($best_offset)} {
        set best_offset $trial
        set best_master $master
      }
      if {$trial > -0.15} {
        break
      }
    }
    if {$best_master eq ""} {
      $clock_pin disconnect
      $clock_pin connect $source
      odb::dbInst_destroy $delay_cell
      odb::dbNet_destroy $delayed
    } else {
      $delay_cell swapMaster [[ord::get_db] findMaster $best_master]
    }
  }
  puts [format "cts_post: %s %d registers %+.3f ns from the mean, %s" [$gate getName] \
    [llength $sinks] $best_offset [expr {$best_master eq "" ? "undelayed" : "behind $best_master"}]]
}
estimate_parasitics -placement

report_clock_skew
report_clock_min_period
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_1_cts_tree.sdc

# --------------------------------------------------------------------------
# Setup and hold repair at both corners
# --------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] supply_connect.tcl]
