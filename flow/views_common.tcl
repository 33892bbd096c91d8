# ==========================================================================
# views_common.tcl : chip name, kit libraries and readers for views
# ==========================================================================

# Chip name of every view file, library and cell
set top [expr {[info exists ::env(VIEWS_TOP)] ? $::env(VIEWS_TOP) : "doorway_pa"}]

# The database must hold the chip that the views are named after, because
# the writers take the cell name from the database and the file name from
# VIEWS_TOP
proc read_views_db {} {
  read_db $::env(VIEWS_DB)
  set block_name [[ord::get_db_block] getName]
  if {$block_name ne $::top} {
    puts "ERROR: $::env(VIEWS_DB) holds $block_name, not $::top"
    exit 1
  }
}

# Kit libraries of one corner, the pads' and SRAMs' of the same conditions
proc read_kit_libraries {corner} {
  set conditions [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
    typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
  lassign [dict get $conditions $corner] cell_lib io_lib sram_corner

  set libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $libs/sg13g2_stdcell/lib/$cell_lib.lib
  read_liberty $libs/sg13g2_io/lib/$io_lib.lib
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $libs/sg13g2_sram/lib/${macro}_$sram_corner.lib
  }
}

# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------

set failed 0

# One VIEWS PASS or VIEWS FAIL line for each view
proc verdict {view passed text} {
  puts "VIEWS [expr {$passed ? "PASS" : "FAIL"}] $view: $text"
  if {!$passed} {
    set ::failed 1
  }
}

# Runs a read and returns its warnings and errors. A read that warns
# counts as failed, so that a name or value that the reader skips shows.
proc quiet_read {command} {
  if {[namespace exists ::utl]} {
    utl::redirectStringBegin
  } else {
    sta::redirect_string_begin
  }
  set error [catch {uplevel 1 $command} message]
  if {[namespace exists ::utl]} {
    set output [utl::redirectStringEnd]
  } else {
    set output [sta::redirect_string_end]
  }
  puts -nonewline $output

  set problems [regexp -all -line -inline {^(?:\[WARNING|\[ERROR|Warning|Error).*$} $output]
  if {$error} {
    lappend problems $message
  }
  return $problems
}
