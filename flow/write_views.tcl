# ==========================================================================
# write_views.tcl : SPEF and timing model at one corner
# ==========================================================================

# One corner per session: with several corners loaded, a timing model
# takes the slow corner's delays into the fast view.
set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)

source [file join [file dirname [info script]] views_common.tcl]
read_kit_libraries $corner

read_views_db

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
set nominal_spef $views/${top}_${corner}_nominal.spef
set corner_spef  $views/${top}_$corner.spef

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

# The model covers the functional mode. The forwarded clock on res_clk is
# taken out, because it would give that output arcs from itself, which
# Liberty readers reject.
delete_generated_clock [get_clocks res_clk]
set plain_model $views/${top}_${corner}_plain.lib
write_timing_model -library_name ${top}_$corner $plain_model

# --------------------------------------------------------------------------
# Results port arcs
# --------------------------------------------------------------------------

# The model writer relates an arc only to a clock source that is a port of
# the block, and res_clk_div starts on the divider buffer, so the results
# port gets no arcs above. A second model is written with clk as a further
# source of res_clk_div, stopped at the clk pad so that no clk register sees
# it. The results registers keep the latency traced through the divider.
set divider_buffer u_core.u_clocks.u_res_clk_buffer.u_cell
create_generated_clock -name res_clk_div -add -master_clock clk -source [get_ports clk] \
  -divide_by 2 [concat [get_pins $divider_buffer/X] [get_ports clk]]
set_sense -type clock -stop_propagation -clocks [get_clocks res_clk_div] [get_pins u_pad_clk/p2c]
set_propagated_clock [get_clocks res_clk_div]

set results_model $views/${top}_${corner}_results.lib
write_timing_model -library_name ${top}_$corner $results_model

# Index of the brace that closes the group opened at or after start
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index [string first "\{" $text $start]} {$index >= 0 && $index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {
        if {[incr depth -1] == 0} {
          return $index
        }
      }
    }
  }
  error "write_views: group at $start is not closed"
}

# Text of one pin group
proc pin_group {text pin} {
  set start [string first "pin(\"$pin\") \{" $text]
  if {$start < 0} {
    error "write_views: no pin $pin in the timing model"
  }
  return [string range $text $start [group_end $text $start]]
}

# The timing group of the given type in a pin group
proc timing_group {pin_text type} {
  foreach start [regexp -all -inline -indices {timing\(\) \{} $pin_text] {
    set group [string range $pin_text [lindex $start 0] [group_end $pin_text [lindex $start 0]]]
    if {[regexp "timing_type : $type;" $group]} {
      return $group
    }
  }
  error "write_views: no $type arc in\n$pin_text"
}

set input [open $plain_model r]
set text [read $input]
close $input
set input [open $results_model r]
set results_text [read $input]
close $input
file delete $plain_model $results_model

# Each edge of res_clk_div follows a rising edge of clk. The writer takes
# the divided clock's own edges, which puts the fall of res_clk on a
# falling_edge arc and leaves a fall without a path in the rising_edge arc.
# The rising_edge arc takes the traced fall, and the falling_edge arc is
# dropped.
set forwarded [pin_group $results_text res_clk]
set rising    [timing_group $forwarded rising_edge]
set falling   [timing_group $forwarded falling_edge]
set fall_start [string first "cell_fall(" $rising]
set fall_end   [group_end $rising [string first "fall_transition(" $rising]]
set falls      [string range $falling [string first "cell_fall(" $falling] \
                  [group_end $falling [string first "fall_transition(" $falling]]]
set rising [string replace $rising $fall_start $fall_end $falls]
set forwarded [string replace $forwarded [string first "timing() \{" $forwarded] end-1 "$rising\n    "]

set results_pins [list res_clk res_ready res_valid]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend results_pins "res_data\[$bit\]"
}
foreach pin $results_pins {
  set replacement [expr {$pin eq "res_clk" ? $forwarded : [pin_group $results_text $pin]}]
  set start [string first "pin(\"$pin\") \{" $text]
  set text [string replace $text $start [group_end $text $start] $replacement]
}

set output [open $views/${top}_$corner.lib w]
puts -nonewline $output $text
close $output
