# ==========================================================================
# func.sdc : functional mode constraints
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk     -period 8.695 [get_ports clk]
create_clock -name pix_clk -period 20.0  [get_ports pix_clk]
create_clock -name tck     -period 50.0  [get_ports tck]

# The divided clock starts at the buffer after the divider register
set divider_buffer u_core.u_clocks.u_res_clk_buffer.u_cell
create_generated_clock -name res_clk_div -source [get_ports clk] -divide_by 2 \
  [get_pins $divider_buffer/X]

# Forwarded to the receiver, which times the results bus against this pin
create_generated_clock -name res_clk -master_clock res_clk_div \
  -source [get_pins $divider_buffer/X] -divide_by 1 [get_ports res_clk]

# --------------------------------------------------------------------------
# Shared constraints
# --------------------------------------------------------------------------

# The flow reads a copy of this file from its results folder, and then the
# shared file is found beside the original.
set constraints [file dirname [info script]]
if {![file exists $constraints/common.tcl]} {
  set constraints [file dirname $::env(SDC_FILE)]
}
source $constraints/common.tcl

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan configuration off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The results clock mux passes clk only in scan modes. Its clk leg is cut,
# because the clock network is traced through case analysis and would
# otherwise give the results registers two clocks.
set_disable_timing -from A1 -to X [get_cells u_core.u_clocks.u_res_clk_mux.u_cell]

# The SRAM bypass registers are clocked only in scan modes and keep their
# reset value here. Held at it, the chain hops out of them count as constant
# instead of unclocked.
set_case_analysis 0 [register_pins *.bypass_q* Q]

# The 256x64 wrappers pass the register out to their lanes, and synthesis
# names it after that port
set_case_analysis 0 [register_pins u_core.u_accumulator.*.bypass_data* Q]

# --------------------------------------------------------------------------
# Reset and SPI port
# --------------------------------------------------------------------------

set async_inputs  [get_ports {rst_n spi_sclk spi_cs_n spi_mosi}]
set async_outputs [get_ports {spi_miso irq}]

# Delays of zero against clk mark these ports as clocked. The bounds below
# are what holds them.
set_input_delay  -clock clk 0.0 $async_inputs
set_output_delay -clock clk 0.0 $async_outputs

# rst_n is released through a synchronizer in each domain, and the SPI pins
# are sampled through synchronizers with their timing given in core cycles.
# Each only has to reach its first stages within the crossing bound.
set_max_delay $crossing_bound -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# spi_miso and irq are read by hosts that run apart from clk. Their delay
# from the launching register through the pad is bounded instead.
set_max_delay $crossing_bound -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs

# --------------------------------------------------------------------------
# Camera port
# --------------------------------------------------------------------------

set camera_inputs [get_ports {pix_data[*] pix_lval pix_fval}]

set_input_delay -clock pix_clk -max 4.0 $camera_inputs
set_input_delay -clock pix_clk -min 0.0 $camera_inputs
set_input_delay -clock pix_clk -clock_fall -max 4.0 -add_delay $camera_inputs
set_input_delay -clock pix_clk -clock_fall -min 0.0 -add_delay $camera_inputs

# --------------------------------------------------------------------------
# Results port
# --------------------------------------------------------------------------

set results_outputs [get_ports {res_data[*] res_valid}]

set_output_delay -clock res_clk -max 7.5 $results_outputs
set_output_delay -clock res_clk -min 0.0 $results_outputs

set_input_delay -clock res_clk -max 7.5 [get_ports res_ready]
set_input_delay -clock res_clk -min 0.0 [get_ports res_ready]

# The forwarded clock has no data check of its own. It takes the budget of
# every other port, so that it counts as a constrained output.
set res_clk_budget [expr {0.45 * [get_property [get_clocks res_clk_div] period]}]
set_output_delay -clock res_clk_div -max $res_clk_budget [get_ports res_clk]
set_output_delay -clock res_clk_div -min 0.0             [get_ports res_clk]

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# The results registers run on res_clk_div here and on clk in scan modes,
# where shift.sdc and capture.sdc time their chain hops. A hop into one
# starts at a clk register or a lockup latch, and the timer checks it
# although scan_en at 0 selects the functional input. These hops keep the
# crossing bound without clock latency and lose their hold check. Timed
# as clk to res_clk_div, hold repair at the fast corner strung eight delay
# cells on a shared net and broke setup at the slow one by 2.8 ns.
set result_scan_inputs [get_pins -of_objects [all_registers -clock res_clk_div] -filter "name == SCD"]
set_max_delay $crossing_bound -ignore_clock_latency -to $result_scan_inputs
set_false_path -hold -to $result_scan_inputs

# Each chain passes from pix_clk to clk registers through one lockup latch,
# opened by the low phase of pix_clk. There are none before the chains are
# stitched.
set lockups [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1" *]
if {[llength $lockups]} {
  # With scan_en at 0 the hop out of a lockup latch carries nothing, and it
  # keeps the crossing bound between the two functional clocks.
  set_max_delay $crossing_bound -ignore_clock_latency -from $lockups -to [get_clocks clk]
  set_false_path -hold -from $lockups -to [get_clocks clk]
}
