# ==========================================================================
# board.tcl : margins, board and JTAG port of every mode
# ==========================================================================

# Registers keep their RTL names through synthesis, scan and repair. A
# pattern that finds no register stops the read, so that a renamed register
# cannot silently drop an exception.
proc register_pins {pattern pin} {
  set pins [get_pins -quiet $pattern/$pin]
  if {[llength $pins] == 0} {
    error "register_pins: no register matches $pattern/$pin"
  }
  return $pins
}

# Select pins of the boundary-scan output multiplexers
proc boundary_selects {} {
  set pins [get_pins -quiet u_bsr_*.u_mux.u_cell/S]
  if {[llength $pins] == 0} {
    error "boundary_selects: no boundary multiplexer matches u_bsr_*.u_mux.u_cell/S"
  }
  return $pins
}

# --------------------------------------------------------------------------
# Margins
# --------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Every cell and macro in use has slow and fast views, so no instance takes
# the 10% derate for a typical view alone.

# --------------------------------------------------------------------------
# Board
# --------------------------------------------------------------------------

# Liberty capacitance is in pF. The tri-state pads are characterized to
# 10 pF at their pin, 0.25 pF of which is their own, so spi_miso and tdo
# see 9.5 pF of board.
set_load             10.0 [all_outputs]
set_load             9.5  [get_ports {spi_miso tdo}]
set_input_transition 1.0  [all_inputs]

# --------------------------------------------------------------------------
# JTAG port
# --------------------------------------------------------------------------

set tck_budget [expr {0.45 * [get_property [get_clocks tck] period]}]

set_input_delay -clock tck -max $tck_budget [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0         [get_ports {tms tdi}]

# TDO leaves on the falling edge and the tester strobes it at the next one
set_output_delay -clock tck -clock_fall -max $tck_budget [get_ports tdo]
set_output_delay -clock tck -clock_fall -min 0.0         [get_ports tdo]
