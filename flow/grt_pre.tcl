# ==========================================================================
# grt_pre.tcl : global routing capacity for the bank-row gaps
# ==========================================================================

# Every route between the lane channel and the logic south of the bank
# rows runs vertically through the gaps between banks, on Metal2 and
# Metal4. With the placement's cuts (0.65 on Metal2) global routing
# overflowed in those gaps, so routing gets more of the vertical layers.
# The placer has read the placement's values by now and keeps them.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

# Repair after global routing sees the slow corner's wire capacitance
source [file join [file dirname [info script]] set_rc.tcl]

# Size-1 buffers left long nets over the slew limit once extracted (r10)
set_dont_use sg13g2_buf_1

# The reset synchronizers' nets were held through the tree and hold repair
# (cts_post.tcl). rst_n's own net is one of them and crosses the die, so
# antenna repair must be free to add a diode to it (ODB-0373 otherwise).
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match u_core.u_clocks.u_*_reset.stage* [$inst getName]]} {
    continue
  }
  set reset_pin [$inst findITerm RESET_B]
  if {$reset_pin ne "NULL" && [$reset_pin getNet] ne "NULL"} {
    [$reset_pin getNet] setDoNotTouch 0
  }
}

# Diodes at the SRAM and pad pins (antenna_diodes.tcl)
source [file join [file dirname [info script]] antenna_diodes.tcl]
antenna_protect antenna_pin_
