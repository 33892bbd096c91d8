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

sta::redirect_string_begin
check_setup -verbose
set report [string trim [sta::redirect_string_end]]

if {$report ne ""} {
  puts $report
  verdict $view 0 "check_setup: [lindex [split $report "\n"] 0]"
  exit 1
}

# Timed at the typical corner without parasitics, to show that every path
# group can be traced
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
verdict $view 1 [format "read without warnings, check_setup clean, %d clocks, worst slack %.2f ns setup and %.2f ns hold at typ without parasitics" \
  [llength [all_clocks]] $setup $hold]
exit $::failed
