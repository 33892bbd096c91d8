# ==========================================================================
# read_view_lef.tcl : abstract view on the kit's technology LEF
# ==========================================================================

source [file join [file dirname [info script]] views_common.tcl]

set view "lef $top.lef"

read_lef $::env(TECH_LEF)

set problems [quiet_read {read_lef $::env(VIEWS_DIR)/$top.lef}]
set macro [[ord::get_db] findMaster $top]
if {[llength $problems]} {
  verdict $view 0 [lindex $problems 0]
  exit 1
}
if {$macro eq "NULL"} {
  verdict $view 0 "no macro $top"
  exit 1
}

set signals 0
set supplies 0
set unshaped {}
foreach pin [$macro getMTerms] {
  if {[$pin getSigType] in {POWER GROUND}} {
    incr supplies
  } else {
    incr signals
  }
  if {[llength [$pin getMPins]] == 0} {
    lappend unshaped [$pin getName]
  }
}

set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set size [format "%.1f x %.1f um" [expr {[$macro getWidth] / double($microns)}] [expr {[$macro getHeight] / double($microns)}]]
if {[llength $unshaped]} {
  verdict $view 0 "[llength $unshaped] pins without a shape, [lindex $unshaped 0] first"
} elseif {$signals == 0} {
  verdict $view 0 "macro $top has no signal pins"
} else {
  verdict $view 1 "macro $top of class [$macro getType], $size, $signals signal and $supplies supply pins"
}
exit $::failed
