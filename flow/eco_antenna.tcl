# ==========================================================================
# eco_antenna.tcl : diodes for the antenna misses left after the ECO route
# ==========================================================================

# repair_antennas legalizes its diodes into the nearest free sites, and in
# the full rows in front of the SRAM pins those can lie 70 um from the gate,
# on a part of the net that joins the gate only above the layer that
# breaks the rule. Each gate still over the limit is moved, with a new
# diode beside it, into the nearest gap that holds both, and its nets are
# routed again.
read_db $::env(ECO_INPUT_DB)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report $::env(ECO_WORK)/eco_6_antenna.rpt
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# Gate pins that break a rule, from the check's own report
proc antenna_misses {report} {
  check_antennas -verbose -report_file $report
  set misses {}
  set pin ""
  set input [open $report r]
  foreach line [split [read $input] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      lappend misses $pin
    }
  }
  close $input
  return [lsort -unique $misses]
}

set misses [antenna_misses $report]
puts "eco_antenna: [llength $misses] gate pins over the limit: $misses"
if {[llength $misses] == 0} {
  write_db $::env(ECO_OUTPUT_DB)
  return
}

remove_fillers
source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental

# --------------------------------------------------------------------------
# Nearest gap for a cell and a diode
# --------------------------------------------------------------------------

# Rows within this distance of the cell, and the gap nearest its place
set search_um 80.0

proc gap_for {block inst need search} {
  lassign [$inst getLocation] x y
  set best {}
  set best_cost 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > $search || [$box xMax] < $x - $search || [$box xMin] > $x + $search} {
      continue
    }
    set site [[$row getSite] getWidth]
    set taken {}
    foreach other [$block getInsts] {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      if {[$other_box xMax] <= $x - $search - $need || [$other_box xMin] >= $x + $search + $need} {
        continue
      }
      lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
    foreach blockage [$block getBlockages] {
      set blocked [$blockage getBBox]
      if {[$blockage isSoft] || [$blocked yMax] <= [$box yMin] || [$blocked yMin] >= [$box yMax]} {
        continue
      }
      lappend taken [list [$blocked xMin] [$blocked xMax]]
    }
    set start [$box xMin]
    foreach span [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
      lassign $span low high
      # First site at or after start, nearest to x inside the gap
      set left  [expr {[$box xMin] + int(ceil(double($start - [$box xMin]) / $site)) * $site}]
      set right [expr {$low - $need}]
      if {$right >= $left} {
        set target [expr {max($left, min($right, $x))}]
        set target [expr {[$box xMin] + int(floor(double($target - [$box xMin]) / $site)) * $site}]
        if {$target < $left} {
          set target $left
        }
        set cost [expr {abs($target - $x) + abs([$box yMin] - $y)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $target [$box yMin] [$row getOrient]]
        }
      }
      set start [expr {max($start, $high)}]
    }
  }
  return $best
}

# --------------------------------------------------------------------------
# Move each gate beside a new diode
# --------------------------------------------------------------------------

set touched [dict create]
set index 0
foreach pin $misses {
  set slash [string last / $pin]
  set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  set net   [$iterm getNet]
  set cell_width [[$inst getMaster] getWidth]
  set need  [expr {$cell_width + [$diode_master getWidth]}]
  set place [gap_for $block $inst $need [expr {round($search_um * $dbu)}]]
  if {$place eq ""} {
    puts "eco_antenna: no gap within $search_um um of $pin"
    continue
  }
  lassign $place x y orient
  set from [$inst getLocation]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  set diode [odb::dbInst_create $block $diode_master "antenna_gate_$index"]
  incr index
  [$diode findITerm A] connect $net
  $diode setOrient $orient
  $diode setLocation [expr {$x + $cell_width}] $y
  $diode setPlacementStatus PLACED
  odb::dbStringProperty_create $diode antenna_pin $pin
  puts "eco_antenna: $pin moved from $from to {$x $y} beside [$diode getName]"

  foreach other [$inst getITerms] {
    if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$other getNet] getName] 1
    }
  }
}
check_placement

global_route -end_incremental
source [file join [file dirname [info script]] supply_connect.tcl]

# --------------------------------------------------------------------------
# Route the touched nets again
# --------------------------------------------------------------------------

foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_antenna: [dict size $touched] nets routed again"
detailed_route -output_drc $::env(ECO_WORK)/eco_6_antenna_drc.rpt -droute_end_iter 64 -verbose 1

set left [antenna_misses $report]
puts "eco_antenna: [llength $left] gate pins over the limit after the move: $left"

filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] supply_connect.tcl]
check_placement

write_db $::env(ECO_OUTPUT_DB)
