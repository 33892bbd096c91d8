# ==========================================================================
# report_clocks.tcl : insertion delay, skew and macro lead per clock
# ==========================================================================

# CLOCK_DB names a database with a built tree. CLOCK_SPEF, CLOCK_SDC,
# CLOCK_CORNER, MAX_SKEW_NS, CLK_MAX_SKEW_NS (clk alone), MAX_INSERTION_NS
# and MIN_MACRO_LEAD_NS are optional. Without CLOCK_CORNER the script runs
# itself once per corner, because latencies of two corners loaded together
# mix in one session.

set script_dir [file dirname [file normalize [info script]]]
set corners    {slow fast}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "CLOCK ERROR $message"
  exit 2
}

if {[setting CLOCK_DB ""] eq ""} {
  stop "CLOCK_DB is not set"
}

set database [setting CLOCK_DB ""]
set spef     [setting CLOCK_SPEF ""]
set sdc      [setting CLOCK_SDC $script_dir/constraints/func.sdc]
foreach file [list $database $sdc] {
  if {![file isfile $file]} {
    stop "no file $file"
  }
}
if {$spef ne "" && ![file isfile $spef]} {
  stop "no file $spef"
}

# --------------------------------------------------------------------------
# One session per corner
# --------------------------------------------------------------------------

if {[setting CLOCK_CORNER ""] eq ""} {
  set openroad [lindex [auto_execok openroad] 0]
  if {$openroad eq ""} {
    set openroad [info nameofexecutable]
  }
  set failed {}
  foreach corner $corners {
    set ::env(CLOCK_CORNER) $corner
    if {[catch {exec $openroad -exit -no_splash [file normalize [info script]] >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  if {[llength $failed] == 1} {
    puts "CLOCK FAIL at the $failed corner"
    exit 1
  }
  if {[llength $failed]} {
    puts "CLOCK FAIL at the [join $failed { and }] corners"
    exit 1
  }
  puts "CLOCK PASS at the [join $corners { and }] corners"
  exit 0
}

set corner [setting CLOCK_CORNER ""]
if {[lsearch -exact $corners $corner] < 0} {
  stop "CLOCK_CORNER $corner is neither slow nor fast"
}

# --------------------------------------------------------------------------
# Libraries, database and constraints
# --------------------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set corner_libraries {
  slow {stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {stdcell_fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign $corner_libraries($corner) stdcell_view io_view sram_view

set_thread_count 2
read_db $database

set libraries [list \
  $kit/sg13g2_stdcell/lib/sg13g2_$stdcell_view.lib \
  $kit/sg13g2_io/lib/sg13g2_$io_view.lib]
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && [lsearch -exact $sram_masters $master] < 0} {
    lappend sram_masters $master
    lappend libraries $kit/sg13g2_sram/lib/${master}_$sram_view.lib
  }
}
foreach library $libraries {
  if {![file isfile $library]} {
    stop "no library $library"
  }
  read_liberty $library
}

read_sdc $sdc
set_propagated_clock [all_clocks]

# The derates are margins for the timing checks. The tree itself is
# reported at its nominal delays.
unset_timing_derate

if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted parasitics"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

# The arrival queries below walk the timing graph without updating it,
# so timing is brought up to date first.
report_wns > /dev/null

puts "CLOCK $corner corner, database $database, $parasitics"

# --------------------------------------------------------------------------
# Clock arrival at a sink
# --------------------------------------------------------------------------

# Arrival of the active (rising) pin edge, counted from the clock edge
# that launches it at the clock's root. Every clock has the default
# waveform, so a falling root edge sits at half the period. For
# res_clk_div the count starts at the clk pin, through the divider.
proc sink_arrival {pin period} {
  set vertex [lindex [$pin vertices] 0]
  set path   [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  set start [$path start_path]
  set edge  [expr {[$start edge] eq "^" ? 0.0 : $period / 2.0}]
  return [expr {[$path arrival] * 1e9 - $edge}]
}

proc statistics {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high]
}

proc is_macro {inst} {
  return [expr {[[[sta::sta_to_db_inst $inst] getMaster] getType] eq "BLOCK"}]
}

# --------------------------------------------------------------------------
# Port registers
# --------------------------------------------------------------------------

proc fanout_cells {ports} {
  set pins [lmap port [get_ports $ports] { sta::get_port_pin $port }]
  return [sta::find_fanout_insts $pins 1 1 0 0 0 0]
}

proc fanin_cells {ports} {
  set pins [lmap port [get_ports $ports] { sta::get_port_pin $port }]
  return [sta::find_fanin_insts $pins 1 1 0 0 0 0]
}

set port_groups [list \
  camera    [fanout_cells {pix_data[*] pix_lval pix_fval}] \
  res_ready [fanout_cells res_ready] \
  results   [fanin_cells {res_data[*] res_valid}]]
array set port_found {camera 0 res_ready 0 results 0}

# --------------------------------------------------------------------------
# Limits
# --------------------------------------------------------------------------

set max_skew      [setting MAX_SKEW_NS ""]
set clk_max_skew  [setting CLK_MAX_SKEW_NS ""]
set max_insertion [setting MAX_INSERTION_NS ""]
set min_lead      [setting MIN_MACRO_LEAD_NS 0.0]
set failures      {}
foreach limit [list $max_skew $clk_max_skew $max_insertion $min_lead] {
  if {$limit ne "" && ![string is double -strict $limit]} {
    stop "limit $limit is not a number"
  }
}

# A leaf of the built tree drives at most a few tens of sinks. A net with
# more than this is the clock net as placement left it.
set max_leaf_sinks 32

# --------------------------------------------------------------------------
# Each clock
# --------------------------------------------------------------------------

foreach clock_name {clk pix_clk tck res_clk_div} {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] == 0} {
    stop "clock $clock_name is not defined by $sdc"
  }
  set period [get_property $clock period]

  # Sinks and the nets that feed them
  set register_arrivals {}
  set register_names    {}
  set macros            {}
  set unclocked         0
  array unset arrival_of
  array unset net_sinks
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set inst  [get_cells -of_objects $pin]
    set name  [get_full_name $inst]
    set value [sink_arrival $pin $period]
    if {$value eq ""} {
      incr unclocked
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      incr net_sinks([$net getName])
    }
    if {[is_macro $inst]} {
      if {[string match */A_CLK [get_full_name $pin]]} {
        lappend macros $name $value
      }
      continue
    }
    lappend register_arrivals $value
    lappend register_names $name
    set arrival_of($name) $value
  }

  if {[llength $register_arrivals] == 0} {
    lappend failures "$clock_name has no register sinks"
    puts "CLOCK $corner $clock_name FAIL no register sinks"
    continue
  }

  set widest_net ""
  set widest 0
  foreach {net count} [array get net_sinks] {
    if {$count > $widest} {
      set widest $count
      set widest_net $net
    }
  }
  if {$widest > $max_leaf_sinks} {
    lappend failures "$clock_name has no tree"
    puts "CLOCK $corner $clock_name FAIL no tree: net $widest_net drives $widest sinks"
    continue
  }

  # Insertion delay and skew among registers
  lassign [statistics $register_arrivals] low mean high
  set skew [expr {$high - $low}]
  set first [lsearch -exact $register_arrivals $low]
  set last  [lsearch -exact $register_arrivals $high]
  puts [format "CLOCK %s %-11s %5d registers, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns, widest leaf %d sinks" \
    $corner $clock_name [llength $register_arrivals] $low $mean $high $skew $widest]
  if {$unclocked} {
    puts [format "CLOCK %s %-11s %d sinks held by the mode's constants" $corner $clock_name $unclocked]
  }
  puts [format "CLOCK %s %-11s earliest %s" $corner $clock_name [lindex $register_names $first]]
  puts [format "CLOCK %s %-11s latest   %s" $corner $clock_name [lindex $register_names $last]]

  if {$max_skew ne "" && $skew > $max_skew} {
    lappend failures [format "%s skew %.3f ns over %s ns" $clock_name $skew $max_skew]
  }
  if {$clock_name eq "clk" && $clk_max_skew ne "" && $skew > $clk_max_skew} {
    lappend failures [format "%s skew %.3f ns over %s ns" $clock_name $skew $clk_max_skew]
  }
  if {$max_insertion ne "" && $high > $max_insertion} {
    lappend failures [format "%s insertion %.3f ns over %s ns" $clock_name $high $max_insertion]
  }

  # Macros, which must be clocked ahead of the register mean
  foreach {name value} $macros {
    set lead [expr {$mean - $value}]
    puts [format "CLOCK %s %-11s macro %-48s arrival %.3f ns, lead %+.3f ns" $corner $clock_name $name $value $lead]
    if {$lead < $min_lead} {
      lappend failures [format "%s lead %.3f ns under %s ns" $name $lead $min_lead]
    }
  }

  # Registers behind the camera and results ports
  foreach {group cells} $port_groups {
    set values {}
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[info exists arrival_of($name)]} {
        lappend values $arrival_of($name)
      }
    }
    if {[llength $values] == 0} {
      continue
    }
    set port_found($group) 1
    lassign [statistics $values] port_low port_mean port_high
    puts [format "CLOCK %s %-11s port %-9s %4d registers, arrival min %.3f mean %.3f max %.3f ns, mean %+.3f ns from the register mean" \
      $corner $clock_name $group [llength $values] $port_low $port_mean $port_high [expr {$port_mean - $mean}]]
  }
}

foreach group {camera res_ready results} {
  if {!$port_found($group)} {
    lappend failures "no $group port register found"
  }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {[llength $failures]} {
  foreach failure $failures {
    puts "CLOCK $corner FAIL $failure"
  }
  exit 1
}
puts "CLOCK $corner PASS"
exit 0
