# ==========================================================================
# write_abstract.tcl : abstract and netlist of the final chip
# ==========================================================================

source [file join [file dirname [info script]] views_common.tcl]

set views $::env(VIEWS_DIR)

read_views_db

write_abstract_lef -bloat_occupied_layers $views/$top.lef

# Physical-only cells stay out of the netlist: fill and decap cells, pad
# fillers, corners and bond pads. Antenna diodes stay in, because they
# load their nets and the SPEF names their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$top.v
