# ==========================================================================
# extest.sdc : board interconnect test through the boundary-scan register
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name tck -period 50.0 [get_ports tck]

# --------------------------------------------------------------------------
# Shared constraints
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] board.tcl]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# The board drives clk and pix_clk as test values during the interconnect
# test. Each pin's boundary cell observes it through a tap on the pad's
# net, ahead of the clock tree, and every other load of that net is held at
# 0: the tree's registers are then constant, not unclocked, and the observe
# path is timed like that of any other input pin. Before the tree is built
# the other loads are the registers' clock pins themselves.
proc clock_tree_loads {pin} {
  set pad_net [get_nets -of_objects [get_pins u_pad_$pin/p2c]]
  set capture [register_pins u_bsr_$pin.serial_out* D]
  set observe {}
  foreach cell [get_fanin -to $capture -only_cells -flat -trace_arcs all] {
    lappend observe [get_full_name $cell]
  }
  set loads {}
  set taps 0
  foreach load [get_pins -of_objects $pad_net -filter "direction == input"] {
    if {[get_full_name [get_cells -of_objects $load]] in $observe} {
      incr taps
    } else {
      lappend loads $load
    }
  }
  if {$taps == 0 || [llength $loads] == 0} {
    error "clock_tree_loads: $pin has $taps observe taps and [llength $loads] other loads on its pad net"
  }
  return $loads
}

# Core clock tree held at 0 behind its observe tap
set_case_analysis 0 [clock_tree_loads clk]

# Pixel clock tree held at 0 behind its observe tap
set_case_analysis 0 [clock_tree_loads pix_clk]

# The divided clock comes from a register on clk, which the timer does not
# hold constant by itself. Its buffer is held with it.
set_case_analysis 0 [get_pins u_core.u_clocks.u_res_clk_buffer.u_cell/X]

# Compliance-enable pins at the values that the board keeps for the test
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]

# BIST done comes from a clk register, which keeps its value while clk is
# static, so the TAP's done synchronizer takes a constant here
set_case_analysis 0 [register_pins u_core.u_mbist.done* Q]

# EXTEST is loaded, so the extest_select register holds every output
# multiplexer on its boundary cell
set_case_analysis 1 [boundary_selects]

# --------------------------------------------------------------------------
# Boundary pins
# --------------------------------------------------------------------------

# The update stage launches on the falling edge, and a 30 mA pad takes
# about 4 ns into 10 pF, so the tester strobes the outputs at the next
# falling edge, as it does tdo.
set boundary_outputs [get_ports {res_data[*] res_valid res_clk irq spi_miso}]

set_output_delay -clock tck -clock_fall -max $tck_budget $boundary_outputs
set_output_delay -clock tck -clock_fall -min 0.0         $boundary_outputs

# The driving devices update their boundary cells on the falling edge in
# Update-DR, so the inputs are timed from the falling edge to the rising
# edge of Capture-DR, with the 45% budget that the tester gives tms and tdi
set boundary_inputs [get_ports {pix_data[*] pix_lval pix_fval pix_clk clk scan_en res_ready spi_sclk spi_cs_n spi_mosi}]

set_input_delay -clock tck -clock_fall -max $tck_budget $boundary_inputs
set_input_delay -clock tck -clock_fall -min 0.0         $boundary_inputs
