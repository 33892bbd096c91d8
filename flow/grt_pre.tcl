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
