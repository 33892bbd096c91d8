# ==========================================================================
# eco_route.tcl : detailed routing after a timing repair round
# ==========================================================================

# On the flow's database every signal wire is routed again from the
# guides. Reading back that routing failed on the router's own off-track
# access to macro and pad pins (DRT-1010), and keeping unchanged wires
# beside rerouted ones gave about 460,000 violations in the first
# iteration. On a database that this script routed, ECO_ROUTE_NETS names
# the nets that the round changed, and only those are routed again: a
# full route moved a path by 0.146 ns after its round (r22).
read_db $::env(ECO_INPUT_DB)

set block [ord::get_db_block]
set only {}
if {[info exists ::env(ECO_ROUTE_NETS)] && $::env(ECO_ROUTE_NETS) ne ""} {
  set input [open $::env(ECO_ROUTE_NETS) r]
  set only [dict create]
  foreach name [split [read $input] \n] {
    if {$name ne ""} {
      dict set only $name 1
    }
  }
  close $input
  if {[dict size $only] == 0} {
    error "eco_route: $::env(ECO_ROUTE_NETS) names no net"
  }
}

# A repair buffer can take an SRAM or pad pin off the net of its diode.
# Such a pin gets a diode again, and its net is routed again.
source [file join [file dirname [info script]] antenna_diodes.tcl]
foreach name [antenna_protect antenna_eco_] {
  if {$only ne ""} {
    dict set only $name 1
  }
}

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {$only ne "" && ![dict exists $only [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr routed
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
