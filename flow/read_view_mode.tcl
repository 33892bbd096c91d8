# ==========================================================================
# read_view_mode.tcl : one mode's SDC view on the netlist view
# ==========================================================================

source [file join [file dirname [info script]] views_common.tcl]

set mode  $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
set view  "sdc $mode ${top}_$mode.sdc"

read_kit_libraries typ

set problems [quiet_read {
  read_verilog $views/$top.v
  link_design $top
}]
if {[llength $problems]} {
  verdict $view 0 "not read, the netlist does not link: [lindex $problems 0]"
  exit 1
}

set problems [quiet_read {read_sdc $views/${top}_$mode.sdc}]
if {[llength $problems]} {
  verdict $view 0 [lindex $problems 0]
  exit 1
}

# --------------------------------------------------------------------------
# Endpoints, clocks and loops
# --------------------------------------------------------------------------

# A pin held by case analysis, and a register input whose clocks are all
# held, are idle in the mode. extest holds clk and pix_clk, so their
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

sta::redirect_string_begin
check_setup -verbose
set report [string trim [sta::redirect_string_end]]

set category ""
set idle 0
set findings {}
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line match category]} {
    continue
  }
  set item [string trim $line]
  if {$item eq ""} {
    continue
  }
  if {[regexp {^(unclocked|unconstrained endpoint)} $category] && [idle_pin $item]} {
    incr idle
    continue
  }
  lappend findings "$category: $item"
}

if {[llength $findings]} {
  puts [join [lrange $findings 0 19] "\n"]
  verdict $view 0 "check_setup: [llength $findings] findings, first [lindex $findings 0]"
  exit 1
}

# Timed at the typical corner without parasitics, to show that every path
# group can be traced
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
verdict $view 1 [format "read without warnings, check_setup clean with %d pins idle under case analysis, %d clocks, worst slack %.2f ns setup and %.2f ns hold at typ without parasitics" \
  $idle [llength [all_clocks]] $setup $hold]
exit $::failed
