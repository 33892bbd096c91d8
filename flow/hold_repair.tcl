# ==========================================================================
# hold_repair.tcl : hold repair of one mode at one corner
# ==========================================================================

# The flow's own repair loads both corners in one session, which mixes
# the latencies of the forwarded, divided and inverted clocks between
# them, and it times the functional mode alone. Test-mode inputs and the
# camera's falling-edge inputs then kept hold misses of up to 2.9 ns.
# This session loads one corner and one mode's constraints, as sign-off
# does, and repairs hold only. The route stage repairs setup again.
set corner $::env(HOLD_CORNER)
set mode   $::env(HOLD_MODE)

# Run through the flow's make run, which exports its library lists
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

read_db $::env(HOLD_DB)
read_sdc [file join [file dirname [info script]] constraints $mode.sdc]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_dont_use $::env(DONT_USE_CELLS)

# At the fast corner the late derates of data paths are raised to the
# slow corner's delay ratio (2.2 for cells, about 2 for wires). Clock
# paths keep theirs, since a hold check takes its capture clock late.
# repair_timing keeps hold cells off paths whose setup they would break,
# and so it then guards the slow corner's setup too. Without this,
# fast-corner hold repair put nine delay cells into the area bank's
# read-add-write loop and left it 3.9 ns short of setup at the slow
# corner.
if {$corner eq "fast"} {
  set_timing_derate -late -data -cell_delay $::env(HOLD_SETUP_GUARD_CELLS)
  set_timing_derate -late -data -net_delay  $::env(HOLD_SETUP_GUARD_NETS)
}

# The boundary register's control nets (boundary_selected and the capture,
# shift and update enables) are constant in every other mode, so no
# earlier repair buffered them. In r29 three of them drove 40 to 42 loads
# around the ring in extest, against the kit's fanout limit of 8.
if {$mode eq "extest"} {
  repair_design
}

puts "hold_repair: $mode at $corner, before"
report_worst_slack -min

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement

source [file join [file dirname [info script]] supply_connect.tcl]

puts "hold_repair: $mode at $corner, after"
report_worst_slack -min
report_worst_slack -max

write_db $::env(HOLD_DB)
