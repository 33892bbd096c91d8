# ==========================================================================
# eco_route.tcl : detailed routing after a timing repair round
# ==========================================================================

# Every signal wire is routed again from the guides. Reading back the
# first routing failed on the router's own off-track access to macro and
# pad pins (DRT-1010), and keeping unchanged wires beside rerouted ones
# gave about 460,000 violations in the first iteration.
read_db $::env(ECO_INPUT_DB)

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr routed
  }
}
puts "eco_route: $routed nets routed again"

set route_args [list -output_drc $::env(ECO_WORK)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Long rerouted nets can break antenna rules again
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas

filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] supply_connect.tcl]
check_placement

write_db $::env(ECO_OUTPUT_DB)
