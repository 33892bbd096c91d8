# ==========================================================================
# report_loops.tcl : slack of the one-cycle macro loops
# ==========================================================================

# LOOP_DB is the routed database and LOOP_SPEF its slow-corner SPEF with
# sign-off's scaling (make views writes it). A placed database is given
# without LOOP_SPEF and is judged on the wire parasitics that the flow's
# repair sees from global routing on (set_rc.tcl), with ideal clocks. With
# LOOP_TREE set, a database with its clock tree is judged on the
# platform's parasitics, as the tree stage's repair sees it, with
# propagated clocks.
if {![info exists ::env(LOOP_DB)] || ![file isfile $::env(LOOP_DB)]} {
  puts "LOOPS ERROR LOOP_DB names no file"
  exit 2
}
set spef ""
if {[info exists ::env(LOOP_SPEF)] && $::env(LOOP_SPEF) ne ""} {
  set spef $::env(LOOP_SPEF)
  if {![file isfile $spef]} {
    puts "LOOPS ERROR LOOP_SPEF names no file"
    exit 2
  }
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4
read_db $::env(LOOP_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_sdc [file join [file dirname [info script]] constraints func.sdc]
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} elseif {[info exists ::env(LOOP_TREE)] && $::env(LOOP_TREE)} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  source [file join [file dirname [info script]] set_rc.tcl]
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Loops from a macro's read data back into the same macro
# --------------------------------------------------------------------------

set loops {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {u_accumulator\.(g_bank\\\[[0-9]+\\\]|u_area_bank)\.u_bank\.u_macro$|u_accumulator\.u_area_bank\.u_macro$|u_labeler\.u_eq_table\.u_macro$} $name]} {
    lappend loops $name
  }
}
if {[llength $loops] == 0} {
  puts "LOOPS ERROR no loop macro found"
  exit 2
}

proc worst_slack {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    return "no path"
  }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

foreach macro [lsort $loops] {
  set clock_pin [get_pins $macro/A_CLK]
  set line [format "LOOP %-48s" [string map {\\ {}} $macro]]
  foreach group {A_DIN A_ADDR A_MEN A_WEN} {
    set loop_slack [worst_slack $clock_pin [get_pins $macro/${group}*]]
    set any_slack  [worst_slack [all_registers -clock_pins] [get_pins $macro/${group}*]]
    append line [format "  %s loop %s any %s" $group $loop_slack $any_slack]
  }
  puts $line
}
