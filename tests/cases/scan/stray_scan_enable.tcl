# ==========================================================================
# stray_scan_enable.tcl : one scan register's SCE off scan_en
# ==========================================================================

source [file join [file dirname [info script]] chain_order.tcl]

read_db $::env(STITCHED_DB)
set chains [read_chain_map $::env(CHAIN_MAP)]

# The last register of chain 0 takes its scan enable from its own output
set last [scan_cell [lindex [dict get $chains 0] end]]
reconnect $last SCE [output_net $last]

puts "[$last getName] now takes SCE from its own Q"
write_db $::env(BROKEN_DB)
