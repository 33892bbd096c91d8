# ==========================================================================
# check_setup.tcl : one mode's constraints against the floorplan
# ==========================================================================

# Run through the flow's make run with CHECK_SDC naming the mode's file.
# Every warning while the file is read fails the check, so a name that
# matches nothing stops CI. Only the scan inputs of unstitched flops may
# stay unconstrained, because the chains are stitched after placement, and
# pins that the mode's case analysis leaves idle.

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set failed 0

# --------------------------------------------------------------------------
# Constraint names
# --------------------------------------------------------------------------

utl::redirectStringBegin
set read_failed [catch { read_sdc $::env(CHECK_SDC) } read_error]
set messages [utl::redirectStringEnd]
puts -nonewline $messages

if {$read_failed} {
  puts "CHECK constraints read failed: $read_error"
  incr failed
}
set warnings [regexp -all -line -inline {^\[WARNING [A-Z]+-[0-9]+\].*$} $messages]
if {[llength $warnings] > 0} {
  puts "CHECK [llength $warnings] warnings while reading $::env(CHECK_SDC)"
  incr failed
}

# --------------------------------------------------------------------------
# Endpoints, clocks and loops
# --------------------------------------------------------------------------

utl::redirectStringBegin
check_setup -verbose
set report [utl::redirectStringEnd]

# A pin held by case analysis, and a register input whose clocks are all
# held, are idle in this mode. extest.sdc holds clk and pix_clk, so their
# registers are constant there and another mode checks them.
proc idle_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return 0
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return 1
  }
  set clocks {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} {
      lappend clocks [$edge from_pin]
    }
  }
  $edges finish
  if {[llength $clocks] == 0} {
    return 0
  }
  foreach clock $clocks {
    if {[sta::pin_sim_logic_value $clock] ni {0 1}} {
      return 0
    }
  }
  return 1
}

set category ""
set open_scan 0
set idle 0
set findings {}
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line match category]} {
    continue
  }
  set item [string trim $line]
  if {$item == ""} {
    continue
  }

  # A scan input without a net waits for the chain stitching
  if {[string match "unconstrained endpoint*" $category] && [string match */SCD $item]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $item]]]
    if {$inst != "NULL" && [[$inst findITerm SCD] getNet] == "NULL"} {
      incr open_scan
      continue
    }
  }
  if {[regexp {^(unclocked|unconstrained endpoint)} $category] && [idle_pin $item]} {
    incr idle
    continue
  }
  lappend findings "$category: $item"
}

foreach finding [lrange $findings 0 19] {
  puts "CHECK $finding"
}
if {[llength $findings] > 0} {
  puts "CHECK [llength $findings] findings of check_setup"
  incr failed
}
puts "CHECK $open_scan unstitched scan inputs left unconstrained"
puts "CHECK $idle pins idle under case analysis"

if {$failed} {
  utl::error FLW 20 "Constraints [file tail $::env(CHECK_SDC)] fail the setup check."
}
puts "CHECK [file tail $::env(CHECK_SDC)] passes"
