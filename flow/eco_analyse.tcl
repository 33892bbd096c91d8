# ==========================================================================
# eco_analyse.tcl : hold and clock slew misses of one mode and corner
# ==========================================================================

# The repair round runs in the functional mode at the slow corner. The
# test modes and the other corners are timed here on the same extracted
# parasitics, and their misses are listed for that round to mend.
source [file join [file dirname [info script]] eco_session.tcl]

set report [open $::env(ECO_OUTPUT) w]

# --------------------------------------------------------------------------
# Hold: each endpoint's worst path, with the data pins from the endpoint
# back to the startpoint
# --------------------------------------------------------------------------

set margin $::env(ECO_ANALYSIS_MARGIN)
set hold_count 0
foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
  set start [get_full_name [get_property $path_end startpoint]]
  set pins {}
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {$name eq $start} {
      break
    }
    if {[sta::pin_direction $pin] eq "input"} {
      lappend pins $name
    }
  }
  set slack [expr {[$path_end slack] * 1e9}]
  puts $report [list hold $corner [format %.4f $slack] $start $pins]
  incr hold_count
}

# --------------------------------------------------------------------------
# Clock slew at register and macro clock pins, limited at typical only
# --------------------------------------------------------------------------

set slew_limit $::env(ECO_CLOCK_SLEW_LIMIT)
set slew_count 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$corner eq "typ" && $slew > $slew_limit} {
    puts $report [list clock_slew $corner [format %.4f $slew] [get_full_name $pin]]
    incr slew_count
  }
}

close $report
puts "eco_analyse: $mode at $corner, $hold_count hold endpoints under $margin ns,\
  $slew_count clock pins over $slew_limit ns"
