# ==========================================================================
# boundary_place.tcl : boundary-scan cells held beside their pads
# ==========================================================================

set block [ord::get_db_block]

proc boundary_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# --------------------------------------------------------------------------
# Cells by pad
# --------------------------------------------------------------------------

array set cells_of {}
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^u_bsr_([^.]+)\.} [$inst getName] match pin] ||
      [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set pad [$block findInst u_pad_$pin]
  if {$pad eq "NULL"} {
    regsub {_enable$} $pin {} pin
    set pad [$block findInst u_pad_$pin]
  }
  if {$pad eq "NULL"} {
    error "boundary_place: no pad for [$inst getName]"
  }
  lappend cells_of($pin) $inst
  incr count
}
if {$count == 0} {
  error "boundary_place: no boundary cell u_bsr_* in the netlist"
}

# --------------------------------------------------------------------------
# Gates of each cell
# --------------------------------------------------------------------------

# Synthesis merges a cell's capture and shift multiplexer into gates with
# generated names. Left free, they follow the TAP's enable nets and the
# serial output towards the TAP: in r37 the clk cell's a22oi_1 gates sat
# 700 um from their register and missed the extest budget. Every gate
# that feeds nothing but one cell's registers is held beside the pad with
# them.
proc boundary_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

proc boundary_gates {members} {
  set registers {}
  set names {}
  foreach inst $members {
    if {[[$inst getMaster] isSequential]} {
      lappend registers $inst
      lappend names [$inst getName]
    }
  }
  set gates {}
  set pending $registers
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set gate [boundary_driver $iterm]
      if {$gate eq "NULL" || [$gate getName] in $names ||
          [[$gate getMaster] getType] ne "CORE" || [[$gate getMaster] isSequential] ||
          [string match sg13g2_tie* [[$gate getMaster] getName]]} {
        continue
      }
      set own 1
      foreach output [$gate getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && [[$load getInst] getName] ni $names} {
            set own 0
          }
        }
      }
      if {$own} {
        lappend names [$gate getName]
        lappend gates $gate
        lappend pending $gate
      }
    }
  }
  return $gates
}

foreach pin [array names cells_of] {
  set gates [boundary_gates $cells_of($pin)]
  lappend cells_of($pin) {*}$gates
  incr count [llength $gates]
}

# Multiplexers first, update stages next, their gates last
proc boundary_rank {inst} {
  set name [$inst getName]
  if {[string match *.u_mux.* $name]} {
    return 0
  }
  if {[string match *update_q* $name]} {
    return 1
  }
  if {[string match u_bsr_* $name]} {
    return 2
  }
  return 3
}

# --------------------------------------------------------------------------
# Occupied sites
# --------------------------------------------------------------------------

# Row segments already leave out the macros and their halos. Other held
# cells and placement blockages are taken out of the free sites here.
set ::boundary_rows [$block getRows]
set ::boundary_row_height [[[lindex $::boundary_rows 0] getSite] getHeight]
set ::boundary_first_y [lindex [lsort -integer [lmap row $::boundary_rows { [$row getBBox] yMin }]] 0]
array set ::boundary_rows_at {}
array set ::boundary_taken {}
foreach row $::boundary_rows {
  lappend ::boundary_rows_at([[$row getBBox] yMin]) $row
}

proc boundary_take {box} {
  set y [expr {$::boundary_first_y + (([$box yMin] - $::boundary_first_y) / $::boundary_row_height) * $::boundary_row_height}]
  for {} {$y < [$box yMax]} {incr y $::boundary_row_height} {
    if {![info exists ::boundary_rows_at($y)]} {
      continue
    }
    foreach row $::boundary_rows_at($y) {
      set row_box [$row getBBox]
      if {[$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]} {
        lappend ::boundary_taken($row) [list [$box xMin] [$box xMax]]
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    boundary_take [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  boundary_take [$blockage getBBox]
}

# Free stretches of one row, site-aligned, as {x0 x1} pairs
proc boundary_gaps {row} {
  set box    [$row getBBox]
  set origin [lindex [$row getOrigin] 0]
  set site   [$row getSpacing]
  set used   {}
  if {[info exists ::boundary_taken($row)]} {
    set used [lsort -integer -index 0 $::boundary_taken($row)]
  }
  set gaps {}
  set x [$box xMin]
  foreach span $used {
    lassign $span left right
    if {$left > $x} {
      lappend gaps [list $x $left]
    }
    set x [expr {max($x, $origin + (($right - $origin + $site - 1) / $site) * $site)}]
  }
  if {[$box xMax] > $x} {
    lappend gaps [list $x [$box xMax]]
  }
  return $gaps
}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# Each pin's cells go into the free row sites nearest the core-side pins of
# its pad and are held there (FIRM), so that the placer, the scan stitcher
# and the tree builder see them where they stay. The multiplexer takes the
# site nearest the pad, then the update stage, the capture stage and the
# gates that feed them alone. Tie cells follow by connectivity.
set reach [expr {300 * [$block getDbUnitsPerMicron]}]

foreach pin [lsort [array names cells_of]] {
  set pad [$block findInst u_pad_$pin]
  set points {}
  foreach iterm [$pad getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL" ||
        [[$iterm getMTerm] getName] eq "pad" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend points [boundary_center [$iterm getBBox]]
  }
  if {[llength $points] == 0} {
    error "boundary_place: u_pad_$pin has no core-side pin"
  }
  set target_x 0
  set target_y 0
  foreach point $points {
    incr target_x [lindex $point 0]
    incr target_y [lindex $point 1]
  }
  set target_x [expr {$target_x / [llength $points]}]
  set target_y [expr {$target_y / [llength $points]}]

  set ordered [lsort -command {apply {{a b} {
    set rank [expr {[boundary_rank $a] - [boundary_rank $b]}]
    if {$rank != 0} {
      return $rank
    }
    string compare [$b getName] [$a getName]
  }}} $cells_of($pin)]

  foreach inst $ordered {
    set width [[$inst getMaster] getWidth]

    # Each cell keeps its own width free beside it, because the placement
    # repair may upsize a held cell. In r40 an upsized register at the end
    # of a row stood 0.48 um beyond it and failed detailed placement.
    set room [expr {2 * $width}]
    set best {}
    foreach row $::boundary_rows {
      set box [$row getBBox]
      set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($row_y - $target_y) > $reach || [$box xMax] < $target_x - $reach || [$box xMin] > $target_x + $reach} {
        continue
      }
      set origin [lindex [$row getOrigin] 0]
      set site   [$row getSpacing]
      foreach gap [boundary_gaps $row] {
        lassign $gap left right
        if {$right - $left < $room} {
          continue
        }
        set x [expr {min(max($target_x - $width / 2, $left), $right - $room)}]
        set x [expr {$origin + (($x - $origin) / $site) * $site}]
        if {$x < $left} {
          incr x $site
        }
        if {$x + $room > $right} {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $target_x) + abs($row_y - $target_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $x]
        }
      }
    }
    if {$best eq ""} {
      error "boundary_place: no free site for [$inst getName] near u_pad_$pin"
    }
    lassign $best cost row x
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend ::boundary_taken($row) [list $x [expr {$x + $room}]]
  }
  set box [[lindex $ordered 0] getBBox]
  puts [format "boundary_place: %-16s %d cells, multiplexer or first cell %.1f um from the pad" \
    u_pad_$pin [llength $ordered] \
    [expr {double(abs(([$box xMin] + [$box xMax]) / 2 - $target_x) + abs(([$box yMin] + [$box yMax]) / 2 - $target_y)) / [$block getDbUnitsPerMicron]}]]
}
puts "boundary_place: $count boundary cells and gates held beside their pads"
