# ==========================================================================
# write_mode_sdc.tcl : one mode's constraints as read on the final chip
# ==========================================================================

# Written as the timer holds them, with every pattern resolved and the
# clocks propagated, so that the file needs neither common.tcl nor the
# flow's procedures. Any corner's libraries serve.
set mode $::env(VIEW_MODE)

source [file join [file dirname [info script]] views_common.tcl]
read_kit_libraries typ

read_views_db

read_sdc [file join [file dirname [info script]] constraints $mode.sdc]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_DIR)/${top}_$mode.sdc
