# ==========================================================================
# read_view_corner.tcl : one corner's Liberty and SPEF views in OpenSTA
# ==========================================================================

source [file join [file dirname [info script]] views_common.tcl]

set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)

read_kit_libraries $corner

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

set problems [quiet_read {
  read_verilog $views/$top.v
  link_design $top
}]
if {[llength $problems]} {
  verdict "liberty $corner ${top}_$corner.lib" 0 "not read, the netlist does not link: [lindex $problems 0]"
  verdict "spef $corner ${top}_$corner.spef" 0 "not read, the netlist does not link: [lindex $problems 0]"
  exit 1
}

set ports {}
foreach port [get_ports *] {
  lappend ports [get_full_name $port]
}

# --------------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------------

set view "liberty $corner ${top}_$corner.lib"
set problems [quiet_read {read_liberty $views/${top}_$corner.lib}]
set model [get_lib_cells -quiet ${top}_$corner/$top]
if {[llength $problems]} {
  verdict $view 0 [lindex $problems 0]
} elseif {[llength $model] == 0} {
  verdict $view 0 "no cell $top in library ${top}_$corner"
} else {
  set missing {}
  foreach port $ports {
    if {[llength [get_lib_pins -quiet ${top}_$corner/$top/$port]] == 0} {
      lappend missing $port
    }
  }
  set arcs [llength [join [get_timing_edges -of_objects $model]]]
  if {[llength $missing]} {
    verdict $view 0 "[llength $missing] netlist ports without a pin, [lindex $missing 0] first"
  } elseif {$arcs == 0} {
    verdict $view 0 "cell $top has no timing arcs"
  } else {
    verdict $view 1 "cell $top with a pin for each of the netlist's [llength $ports] ports, $arcs timing arcs"
  }
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

set view "spef $corner ${top}_$corner.spef"
set problems [quiet_read {read_spef $views/${top}_$corner.spef}]
if {[llength $problems]} {
  verdict $view 0 [lindex $problems 0]
  exit 1
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

# A driver may stay unannotated only without a net, on a net with no load,
# or on a bond-pad net, which joins a port to its pad cell by abutment. None
# of these has a wire. A driver without a load is listed, because it is
# dead logic that the design still carries.
set unannotated 0
set partial     0
set floating    0
set loadless    {}
set pad_nets    0
set unexpected  {}
set section     ""
foreach line [split $report "\n"] {
  if {[regexp {^Found ([0-9]+) unannotated drivers} $line match unannotated]} {
    set section unannotated
    continue
  }
  if {[regexp {^Found ([0-9]+) partially unannotated drivers} $line match partial]} {
    set section partial
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section ne "unannotated"} {
    continue
  }

  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || $net eq "NULL"} {
    incr floating
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0} {
    lappend loadless $name
    continue
  }
  set pad_net 1
  foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {
    if {![string match sg13g2_IOPad* [get_property $cell ref_name]]} {
      set pad_net 0
    }
  }
  if {$pad_net} {
    incr pad_nets
  } else {
    lappend unexpected $name
  }
}

# read_spef does not compare *DESIGN with the linked design, so it is
# compared here
set spef_design      "none"
set capacitance_unit "unknown"
set spef [open $views/${top}_$corner.spef r]
while {[gets $spef line] >= 0 && ![regexp {^\*C_UNIT (.*)$} $line match capacitance_unit]} {
  regexp {^\*DESIGN "(.*)"$} $line match spef_design
}
close $spef

if {$spef_design ne $top} {
  verdict $view 0 "design $spef_design, not $top"
} elseif {[llength $unexpected]} {
  verdict $view 0 "[llength $unexpected] drivers unannotated on nets with wires, [lindex $unexpected 0] first"
} elseif {$floating + [llength $loadless] + $pad_nets != $unannotated} {
  verdict $view 0 "$unannotated drivers unannotated, [expr {$floating + [llength $loadless] + $pad_nets}] of them understood"
} elseif {$partial > 0} {
  verdict $view 0 "$partial drivers partially unannotated"
} else {
  foreach name $loadless {
    puts "Driver without a load: $name"
  }
  set first [expr {[llength $loadless] ? ", [lindex $loadless 0] first" : ""}]
  verdict $view 1 "capacitance unit $capacitance_unit, unannotated only $floating drivers without a net, [llength $loadless] without a load$first, and $pad_nets on bond-pad nets"
}

exit $::failed
