# ==========================================================================
# write_views.tcl : SPEF and timing model at one corner
# ==========================================================================

# One corner per session: with several corners loaded, a timing model
# takes the slow corner's delays into the fast view.
set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)

source [file join [file dirname [info script]] views_common.tcl]
read_kit_libraries $corner

read_db $::env(VIEWS_DB)

# The routed chip's clocks are propagated in every view
read_sdc [file join [file dirname [info script]] constraints func.sdc]
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The kit's extraction rules are nominal only. The slow corner takes their
# capacitance times 1.12 and the fast corner times 0.88, as sign-off does,
# through the SPEF's capacitance unit.
set capacitance_scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set nominal_spef $views/doorway_pa_${corner}_nominal.spef
set corner_spef  $views/doorway_pa_$corner.spef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $nominal_spef

set input  [open $nominal_spef r]
set output [open $corner_spef w]
while {[gets $input line] >= 0} {
  if {[string match {\*C_UNIT *} $line]} {
    set line "*C_UNIT $capacitance_scale PF"
  }
  puts $output $line
}
close $input
close $output
file delete $nominal_spef

read_spef $corner_spef

# --------------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min

# The model covers the functional mode. A model relates its arcs only to
# clocks on input ports, so the results port, timed on the divided clock,
# gets none. The forwarded clock on res_clk is taken out, because it
# would give that output arcs from itself, which Liberty readers reject.
delete_generated_clock [get_clocks res_clk]
write_timing_model -library_name doorway_pa_$corner $views/doorway_pa_$corner.lib
