# ==========================================================================
# pdn.tcl : core ring, core grid and SRAM grid
# ==========================================================================

# --------------------------------------------------------------------------
# Global connections
# --------------------------------------------------------------------------

# Standard cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Pads
add_global_connection -net VDD   -inst_pattern {u_pad_.*} -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -inst_pattern {u_pad_.*} -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -inst_pattern {u_pad_.*} -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -inst_pattern {u_pad_.*} -pin_pattern {^iovss$} -ground

# SRAM periphery and array share the core supply
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground

global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# The ring sits in the 27 um between the pads and the core, 5 um clear of
# the pads, and takes the six VDD and six VSS pads directly. Its lines are
# 5 um apart, since TopMetal2 lines wider than 5 um need that space over a
# run of more than 50 um (TM2.bR).
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths {8.0 8.0} -spacings {5.0 5.0} -core_offsets {1.0 1.0} \
  -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins \
  -extend_to_core_ring

add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 \
  -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -spacing 4.0 \
  -pitch 75.6 -offset 13.6 -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# --------------------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------------------

# Each SRAM has its supplies on upright Metal4 pins: VDD! over the
# periphery band (38.8 um at the pin edge), VDDARRAY! over the array and
# VSS! over the full height. Metal5 straps at a 20 um pitch cross every
# band of both orientations and reach the TopMetal1 straps above.
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lappend sram_masters [$master getName]
    }
  }
}

define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 \
  -pitch 20.0 -offset 5.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
