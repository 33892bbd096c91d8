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

# Liberty capacitance is in pF. The SPI and JTAG pins are specified into
# 9.5 pF of board load. With the pad's own 0.25 pF this stays within the
# 10 pF to which the tri-state pads are characterized.
set_load             10.0 [all_outputs]
set_load             9.5  [get_ports {spi_miso tdo}]
set_input_transition 1.0  [all_inputs]

# --------------------------------------------------------------------------
# JTAG port
# --------------------------------------------------------------------------

# Every mode times the JTAG pins for two sources of tck at 20 MHz, and the
# tighter of the two binds.
#
# A tester changes tms and tdi up to 45% of the period after the rising
# edge and strobes tdo at the falling edge after the one that launched it.
set tck_period [get_property [get_clocks tck] period]
set tck_budget [expr {0.45 * $tck_period}]

set_input_delay -clock tck -max $tck_budget [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0         [get_ports {tms tdi}]

set_output_delay -clock tck -clock_fall -max $tck_budget [get_ports tdo]
set_output_delay -clock tck -clock_fall -min 0.0         [get_ports tdo]

# In an IEEE 1149.1 board chain each device changes TDO on the falling edge
# of TCK, and the next device samples it on the rising edge half a period
# later. The board's share of those 25 ns is its wire and the TCK skew
# between neighbours, and the neighbour's clock-to-TDO and setup. A
# neighbour with the chip's own guarantees, at most 15 ns from the falling
# edge to TDO and at most 8 ns of setup, leaves the chip the same 15 ns
# and 8 ns, so that a chain of such devices closes at 20 MHz.
set chain_board_wire      2.0
set chain_neighbour_tdo   15.0
set chain_neighbour_setup 8.0
set chain_neighbour_hold  3.0

# tms and tdi come from the upstream device's falling edge: they are valid
# from 17 ns after it, 8 ns ahead of the rising edge that samples them.
# Their hold is taken against the rising edge half a period earlier.
set_input_delay -clock tck -clock_fall -max [expr {$chain_neighbour_tdo + $chain_board_wire}] \
  -add_delay [get_ports {tms tdi}]
set_input_delay -clock tck -clock_fall -min 0.0 -add_delay [get_ports {tms tdi}]

# tdo is sampled by the downstream device at the rising edge after its
# launching falling edge, so it must be valid 15 ns after that edge
set_output_delay -clock tck -max [expr {$chain_neighbour_setup + $chain_board_wire}] \
  -add_delay [get_ports tdo]
set_output_delay -clock tck -min [expr {-$chain_neighbour_hold}] -add_delay [get_ports tdo]
