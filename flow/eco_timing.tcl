# ==========================================================================
# eco_timing.tcl : one timing repair round on the routed chip
# ==========================================================================

# A round repairs one mode at one corner on extracted parasitics and
# leaves global routing guides for the nets that it changed. The flow's
# own repair sees global routing estimates, which read the lane record
# paths about 2 ns better than extraction does.
set steps  $::env(ECO_STEPS)
set prefix $::env(ECO_PREFIX)

source [file join [file dirname [info script]] eco_session.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

puts "eco_timing: $mode at $corner, before"
report_worst_slack -max
report_tns
report_worst_slack -min

# --------------------------------------------------------------------------
# Cells before repair
# --------------------------------------------------------------------------

set block [ord::get_db_block]

set master_before [dict create]
foreach inst [$block getInsts] {
  dict set master_before [$inst getName] [[$inst getMaster] getName]
}

# Pins of every signal net, so that the route can take only the nets
# that the round changes
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { $iterm getName / }]
}

proc signal_nets {block} {
  lmap net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
    set net
  }
}

set pins_before [dict create]
foreach net [signal_nets $block] {
  dict set pins_before [$net getName] [net_pins $net]
}

# --------------------------------------------------------------------------
# Plans on the unchanged database
# --------------------------------------------------------------------------

# Every insertion below is decided before the first change, while every
# net still has its extracted parasitics.
proc pin_location {pin} {
  if {[$pin is_top_level_port]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc pin_distance {first second} {
  lassign [pin_location $first] x1 y1
  lassign [pin_location $second] x2 y2
  expr {(abs($x1 - $x2) + abs($y1 - $y2)) / 1000.0}
}

proc net_driver {pin} {
  lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0
}

proc on_pad_or_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 1
  }
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  expr {[$master isPad] || [$master isBlock]}
}

# A load on a held cell (the results bus's hold delay at its pad, an RTL
# wrapper cell) stays on its net, and takes no hold delay in front of it:
# ODB refuses to disconnect it
proc movable_load {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  expr {![$inst isDoNotTouch] && ![[$inst getMaster] isPad]}
}

proc setup_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}

set analysis {}
foreach file $::env(ECO_ANALYSIS) {
  set input [open $file r]
  while {[gets $input line] >= 0} {
    lappend analysis $line
  }
  close $input
}

# Hold misses of every mode and corner. Delay goes on the first pin back
# from the endpoint whose functional setup slack at the slow corner can
# carry it, so that a test-mode path is mended where no functional path
# passes when it can be. The delay options hold the cells' least delay at
# 6 fF and a 0.1 ns input slew from the kit's Liberty, times 0.85 for the
# early derate and the wire, and their greatest delay at the slow corner
# times 1.25. Paths from scan_en, and in a chip that lists it in
# ECO_HOLD_SKIP from res_ready, are left to the delay in their own trunks
# (scan_hold below).
set hold_options {
  {sg13g2_dlygate4sd1_1}                                           0.210 0.066 0.344
  {sg13g2_dlygate4sd2_1}                                           0.277 0.095 0.450
  {sg13g2_dlygate4sd3_1}                                           0.522 0.186 0.804
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}                      0.732 0.252 1.148
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}                      1.044 0.372 1.608
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1} 1.566 0.558 2.412
}

# Clock slew at register and macro clock pins: a buffer at the pin. The
# buffer delays the capture clock of that register or macro, so the hold
# need of its data pins grows by ECO_CLOCK_HOLD. In r22 a buffer placed in
# the last round after its hold analysis cost a data pin 0.19 ns of hold
# at the fast corner.
set clock_plan {}
foreach entry $analysis {
  if {[lindex $entry 0] eq "clock_slew" && [lindex $entry 3] ni $clock_plan} {
    lappend clock_plan [lindex $entry 3]
  }
}

set late_clock [dict create]
foreach name $clock_plan {
  dict set late_clock [string range $name 0 [string last / $name]-1] 1
}

# A round that puts the delay chain into res_ready's trunk (scan_hold)
# plans its hold paths from res_ready with the chain's least delay
# already counted, so that only an endpoint that needs more than the trunk
# gives (sent_toggle in r34: 0.31 ns fast, 0.75 ns slow before the ECO,
# against 0.06 and 0.16 at the next) gets delay of its own, on its own
# path. The trunk alone then costs the results record registers' setup
# from res_ready one cell, not two: behind two cells of 0.67 ns they
# missed by 0.018 ns in r34. A chip that lists res_ready in ECO_HOLD_SKIP
# leaves every res_ready path to the trunk.
set ready_credit [dict create slow 0 fast 0]
if {"scan_hold" in $steps && "res_ready" ni $::env(ECO_HOLD_SKIP)} {
  set found 0
  foreach {masters slow_delay fast_delay setup_cost} $hold_options {
    if {$masters eq $::env(ECO_READY_CELLS)} {
      set ready_credit [dict create slow $slow_delay fast $fast_delay]
      set found 1
    }
  }
  if {!$found} {
    error "eco_timing: ECO_READY_CELLS ($::env(ECO_READY_CELLS)) is no hold option, so its delay is not known"
  }
  puts "eco_timing: res_ready hold paths credited with the trunk's least delay, $ready_credit"
}

set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_slack [dict create]
set hold_need  [dict create]
set hold_pins  [dict create]
set hold_worst [dict create]
foreach entry $analysis {
  if {[lindex $entry 0] ne "hold"} {
    continue
  }
  lassign $entry kind entry_corner slack start pins
  if {$entry_corner eq "typ" || $start in $::env(ECO_HOLD_SKIP)} {
    continue
  }
  if {[llength $pins] == 0} {
    continue
  }
  set endpoint [lindex $pins 0]
  if {$start eq "res_ready"} {
    set slack [expr {$slack + [dict get $ready_credit $entry_corner]}]
  }
  if {[dict exists $late_clock [string range $endpoint 0 [string last / $endpoint]-1]]} {
    set slack [expr {$slack - $::env(ECO_CLOCK_HOLD)}]
  }
  foreach pin $pins {
    if {![dict exists $hold_slack $pin] || [dict get $hold_slack $pin] > $slack} {
      dict set hold_slack $pin $slack
    }
  }
  if {$slack >= $hold_margin} {
    continue
  }
  set need [expr {$hold_margin - $slack}]
  set key [list $endpoint $entry_corner]
  if {![dict exists $hold_need $key] || [dict get $hold_need $key] < $need} {
    dict set hold_need $key $need
  }
  if {![dict exists $hold_worst $endpoint] || [dict get $hold_worst $endpoint] > $slack} {
    dict set hold_worst $endpoint $slack
    dict set hold_pins $endpoint $pins
  }
}

set hold_plan [dict create]
dict for {endpoint pins} $hold_pins {
  set slow_need 0
  set fast_need 0
  if {[dict exists $hold_need [list $endpoint slow]]} {
    set slow_need [dict get $hold_need [list $endpoint slow]]
  }
  if {[dict exists $hold_need [list $endpoint fast]]} {
    set fast_need [dict get $hold_need [list $endpoint fast]]
  }
  set choice -1
  set index 0
  foreach {masters slow_delay fast_delay setup_cost} $hold_options {
    if {$slow_delay >= $slow_need && $fast_delay >= $fast_need} {
      set choice $index
      break
    }
    incr index
  }
  if {$choice < 0} {
    puts "eco_timing: hold at $endpoint needs $slow_need ns slow, $fast_need ns fast, more than any option"
    set choice [expr {[llength $hold_options] / 4 - 1}]
  }
  set setup_cost [lindex $hold_options [expr {$choice * 4 + 3}]]
  set placed 0
  foreach name $pins {
    set pin [get_pins $name]
    if {[on_pad_or_macro $pin] || ![movable_load $pin]} {
      continue
    }
    if {[setup_slack $pin] >= $setup_cost + $::env(ECO_SETUP_MARGIN)} {
      if {![dict exists $hold_plan $name] || [dict get $hold_plan $name] < $choice} {
        dict set hold_plan $name $choice
      }
      set placed 1
      break
    }
  }
  if {!$placed} {
    puts "eco_timing: hold at $endpoint left, no pin on its path has setup slack for the delay"
  }
}

# Slew at macro inputs and capacitance at cell outputs. A long wire gets
# a buffer beside its driver, which then drives only the near loads.
set far_um $::env(ECO_FAR_UM)
set drive_plan [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta::find_pin [$iterm getName /]]
    if {$pin eq "NULL" || [get_property $pin is_clock] eq "1"} {
      continue
    }
    set driver [net_driver $pin]
    if {$driver eq "" || [on_pad_or_macro $driver]} {
      continue
    }
    if {[get_property $pin slew_max] > $::env(ECO_MACRO_SLEW)} {
      dict lappend drive_plan [get_full_name $driver] [get_full_name $pin]
    }
  }
}

# Macro outputs above their 64 fF limit. Read data that reaches a lane's
# first cells over a long wire gave 81 fF at the slow corner. A buffer at
# the pin takes every load.
set output_plan {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta::find_pin [$iterm getName /]]
    if {$pin eq "NULL"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [$net capacitance [sta::cmd_scene] max] * 1e12 < $::env(ECO_MACRO_OUTPUT_PF)} {
      continue
    }
    lappend output_plan [get_full_name $pin]
  }
}

# Gates without a larger size that drive long nets on paths near the
# setup limit (an a21oi_2 into 280 fF gave a 1.8 ns slew on a bank's
# write data in r17). Register outputs are left to sizing, because a
# faster output breaks hold at the near loads.
set register_outputs [lmap pin [all_registers -output_pins] {get_full_name $pin}]
foreach net [get_nets *] {
  if {[$net capacitance [sta::cmd_scene] max] * 1e12 < $::env(ECO_DRIVE_PF)} {
    continue
  }
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq "" || [on_pad_or_macro $driver] || [get_property $driver is_clock] eq "1"} {
    continue
  }
  if {[get_full_name $driver] in $register_outputs} {
    continue
  }
  # A net near its slew or capacitance limit is buffered whatever its
  # slack: an xnor2_1 into one load 200 fF away gave 2.70 ns against 2.51
  set name [get_full_name $driver]
  set heavy [expr {[get_property $driver slew_max] > $::env(ECO_GATE_SLEW) ||
                   [$net capacitance [sta::cmd_scene] max] * 1e12 > $::env(ECO_GATE_PF)}]
  if {[dict exists $drive_plan $name] || (!$heavy && [setup_slack $driver] > $::env(ECO_DRIVE_SLACK))} {
    continue
  }
  # Buffers are sized below. An inverter or a delay cell is buffered only
  # when heavy, and only if no load is close to a hold miss, since its
  # faster output takes delay from every load: a dlygate4sd3_1 of the
  # flow's hold repair drove 303.6 fF against its 300 fF limit in r42.
  set master [get_property [get_cells -of_objects $driver] ref_name]
  if {[regexp {_buf_} $master] || ([regexp {_(inv|dlygate)} $master] && !$heavy)} {
    continue
  }
  if {[regexp {_(inv|dlygate)} $master]} {
    set load_hold [lmap load [get_pins -of_objects $net -filter "direction == input"] {
      set load [get_full_name $load]
      if {![dict exists $hold_slack $load]} { continue }
      dict get $hold_slack $load
    }]
    if {[llength $load_hold] > 0 && [tcl::mathfunc::min {*}$load_hold] < $::env(ECO_SPLIT_HOLD)} {
      puts "eco_timing: capacitance at $name left, a load has [tcl::mathfunc::min {*}$load_hold] ns of hold slack"
      continue
    }
  }
  set far {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[pin_distance $driver $load] > $far_um && [movable_load $load]} {
      lappend far [get_full_name $load]
    }
  }
  if {[llength $far] > 0} {
    dict set drive_plan $name $far
  } elseif {$heavy} {
    puts "eco_timing: capacitance at $name left, no load beyond $far_um um"
  }
}

# Register outputs are held below their 300 fF limit (sg13g2_sdfrbp_1)
# with room for the longer wires that the full route of the round gives.
# The far loads move behind a buffer, which speeds the output for the near
# ones and the long wire for the far ones, so a register with a load on a
# path close to a hold miss is left. A near scan hop gets a delay cell: in
# r17 a hop that kept its output lost 0.22 ns of hold at the fast corner.
set split_scan_choice 2
foreach driver [all_registers -output_pins] {
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL} || [$net capacitance [sta::cmd_scene] max] * 1e12 < $::env(ECO_REGISTER_PF)} {
    continue
  }
  set name [get_full_name $driver]
  set far {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[pin_distance $driver $load] > $far_um && [movable_load $load]} {
      lappend far [get_full_name $load]
    }
  }
  set load_hold [lmap load [get_pins -of_objects $net -filter "direction == input"] {
    set load [get_full_name $load]
    if {![dict exists $hold_slack $load]} { continue }
    dict get $hold_slack $load
  }]
  if {[llength $far] == 0} {
    puts "eco_timing: capacitance at $name left, no load beyond $far_um um"
  } elseif {[llength $load_hold] > 0 && [tcl::mathfunc::min {*}$load_hold] < $::env(ECO_SPLIT_HOLD)} {
    puts "eco_timing: capacitance at $name left, a load has [tcl::mathfunc::min {*}$load_hold] ns of hold slack"
  } elseif {[setup_slack $driver] < $::env(ECO_DRIVE_SETUP)} {
    puts "eco_timing: capacitance at $name left, [setup_slack $driver] ns of setup slack"
  } else {
    dict set drive_plan $name $far
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set load [get_full_name $load]
      if {$load ni $far && [string match */SCD $load] && ![dict exists $hold_plan $load]} {
        dict set hold_plan $load $split_scan_choice
      }
    }
  }
}

# Small buffers on heavy nets are sized up. Placement's fanout repair left
# a buf_2 on 723 fF (2.58 ns of slew against 2.51 ns) and buf_1 cells
# on 300 to 400 fF, sized on estimated wires; a net on a path close to a
# hold miss keeps its buffer.
set size_plan [dict create]
foreach net [get_nets *] {
  if {[$net capacitance [sta::cmd_scene] max] * 1e12 < $::env(ECO_BUFFER_PF)} {
    continue
  }
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq "" || [$driver is_top_level_port] || [get_property $driver is_clock] eq "1"} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  if {![regexp {^sg13g2_buf_[124]$} [get_property $cell ref_name]]} {
    continue
  }
  set load_hold [lmap load [get_pins -of_objects $net -filter "direction == input"] {
    set load [get_full_name $load]
    if {![dict exists $hold_slack $load]} { continue }
    dict get $hold_slack $load
  }]
  if {[llength $load_hold] > 0 && [tcl::mathfunc::min {*}$load_hold] < $::env(ECO_SPLIT_HOLD)} {
    puts "eco_timing: [get_full_name $cell] kept, a load has [tcl::mathfunc::min {*}$load_hold] ns of hold slack"
    continue
  }
  dict set size_plan [get_full_name $cell] $::env(ECO_BUFFER_CELL)
}

puts "eco_timing: [dict size $hold_plan] hold pins, [dict size $drive_plan] long wires,\
  [llength $output_plan] macro outputs, [dict size $size_plan] buffers, [llength $clock_plan] clock pins"

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

remove_fillers
source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental

# A chain of cells between a net and some of its loads, placed at a point
# and held against later repair. global_connect skips held cells, so
# supplies come first.
proc insert_chain {block net loads masters prefix x y} {
  set source $net
  set index 0
  foreach master $masters {
    set cell   [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}_$index"]
    set output [odb::dbNet_create $block "${prefix}_${index}_out"]
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $output
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm VDD] connect [$block findNet VDD]
    [$cell findITerm VSS] connect [$block findNet VSS]
    $cell setDoNotTouch 1
    set source $output
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
}

set plan [open $::env(ECO_WORK)/eco_plan.txt w]

set index 0
dict for {name choice} $hold_plan {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set masters [lindex $hold_options [expr {$choice * 4}]]
  lassign [pin_location [get_pins $name]] x y
  insert_chain $block [$iterm getNet] [list $iterm] $masters ${prefix}_hold_$index $x $y
  puts $plan [list hold ${prefix}_hold_$index $name $masters]
  incr index
}

# A load that took hold delay above stays behind it
set index 0
dict for {name loads} $drive_plan {
  set driver [sta::sta_to_db_pin [get_pins $name]]
  set iterms [lmap load $loads {
    if {[dict exists $hold_plan $load]} { continue }
    sta::sta_to_db_pin [get_pins $load]
  }]
  lassign [pin_location [get_pins $name]] x y
  insert_chain $block [$driver getNet] $iterms $::env(ECO_DRIVE_CELL) ${prefix}_drive_$index $x $y
  puts $plan [list drive ${prefix}_drive_$index $name $loads]
  incr index
}

set index 0
foreach name $output_plan {
  set driver [sta::sta_to_db_pin [get_pins $name]]
  set net [$driver getNet]
  set iterms {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  lassign [pin_location [get_pins $name]] x y
  insert_chain $block $net $iterms $::env(ECO_MACRO_OUTPUT_CELL) ${prefix}_output_$index $x $y
  puts $plan [list output ${prefix}_output_$index $name]
  incr index
}

dict for {name master} $size_plan {
  [sta::sta_to_db_inst [get_cells $name]] swapMaster [[ord::get_db] findMaster $master]
  puts $plan [list size $name $master]
}

set index 0
foreach name $clock_plan {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  lassign [pin_location [get_pins $name]] x y
  insert_chain $block [$iterm getNet] [list $iterm] $::env(ECO_CLOCK_CELL) ${prefix}_clock_$index $x $y
  puts $plan [list clock ${prefix}_clock_$index $name]
  incr index
}

close $plan

# Test-mode hold at the two test inputs. Global routing's setup repair
# of the functional mode rebuffered scan_en's tree faster and took hold
# cells off res_ready, which left capture-mode hold on every SCE pin 1.23 ns
# short and shift-mode hold from res_ready 0.76 ns short at the slow corner
# (r15 before the ECO). scan_en is held at 0 in func and bist, so delay in
# its trunk costs no functional path. res_ready's chain sits behind the
# held cell at its pad, on its own paths only.
# A boundary-scan observe tap stays on the pad's net, ahead of the chain:
# behind scan_en's chain the tap missed extest setup by 2.0 ns (r29).
proc feeds_boundary_capture {inst depth} {
  if {[string match u_bsr_*.serial_out* [$inst getName]]} {
    return 1
  }
  if {$depth == 0 || [$inst findITerm CLK] ne "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [feeds_boundary_capture [$load getInst] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc insert_delay_chain {block net masters prefix} {
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [feeds_boundary_capture [$iterm getInst] 5]} { continue }
    set iterm
  }]
  set driver_box [[lindex [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set iterm
  }] 0] getBBox]
  insert_chain $block $net $loads $masters $prefix [$driver_box xMin] [$driver_box yMin]
  puts "eco_timing: [llength $masters] delay cells ahead of [llength $loads] loads of [$net getName]"
}

if {"scan_hold" in $steps} {
  set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
  insert_delay_chain $block $scan_enable $::env(ECO_SCAN_EN_CELLS) scan_en_hold
  set ready [$block findNet ready_hold_delay_out]
  if {$ready eq "NULL"} {
    error "eco_timing: no net ready_hold_delay_out"
  }
  insert_delay_chain $block $ready $::env(ECO_READY_CELLS) ready_hold
}

# Sizing and pin swaps only. New nets get no wire estimate on a routed
# database (EST-0027), and rebuffering stops on the global routes of a
# net that keeps its detailed wires (RSZ-0074).
if {"setup" in $steps} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_passes 10000 -verbose
}

if {"hold" in $steps} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# --------------------------------------------------------------------------
# Legalize new and resized cells only
# --------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $master_before $name] && [dict get $master_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}

detailed_placement
check_placement

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Guides for changed nets
# --------------------------------------------------------------------------

global_route -end_incremental
source [file join [file dirname [info script]] supply_connect.tcl]

# Nets with a new, resized or moved cell, or with pins added, removed or
# swapped. Unchanged cells were locked above, so they kept their places.
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $master_before $name] || [dict get $master_before $name] ne [[$inst getMaster] getName]} {
    dict set changed_cells $name 1
  }
}

set touched {}
foreach net [signal_nets $block] {
  set name [$net getName]
  set pins [net_pins $net]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach iterm [$net getITerms] {
    if {$changed} { break }
    set changed [dict exists $changed_cells [[$iterm getInst] getName]]
  }
  if {$changed} {
    lappend touched $name
  }
}

set output [open $::env(ECO_WORK)/eco_nets.txt w]
puts $output [join [lsort $touched] \n]
close $output
puts "eco_timing: [dict size $changed_cells] cells new or resized, [llength $touched] nets changed"

puts "eco_timing: $mode at $corner, after on estimated parasitics for changed nets"
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $::env(ECO_OUTPUT_DB)
