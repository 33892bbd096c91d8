# ==========================================================================
# common.tcl : constraints shared by every mode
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

set crossing_bound 8.0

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

# --------------------------------------------------------------------------
# Crossings between pix_clk and clk
# --------------------------------------------------------------------------

# Run FIFO pointers cross in Gray code into two-flop synchronizers. The bound
# keeps the skew between pointer bits below one cycle of either clock.
set pix_to_core [register_pins u_core.u_fifo.u_wr_gray_sync.stage1* D]
set core_to_pix [register_pins u_core.u_fifo.u_rd_gray_sync.stage1* D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pix_clk] -to $pix_to_core
set_false_path -hold -from [get_clocks pix_clk] -to $pix_to_core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $core_to_pix
set_false_path -hold -from [get_clocks clk] -to $core_to_pix

# A FIFO word is read only after the synchronized write pointer shows it,
# two clk cycles or more after it was written.
set fifo_words [register_pins u_core.u_fifo.rd_data* D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pix_clk] -to $fifo_words
set_false_path -hold -from [get_clocks pix_clk] -to $fifo_words

# The settings request and acknowledge toggles are synchronized
set request [register_pins u_core.u_spi.u_request_sync.stage1* D]
set acknowledge [register_pins u_core.u_capture.u_acknowledge_sync.stage1* D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pix_clk] -to $request
set_false_path -hold -from [get_clocks pix_clk] -to $request
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $acknowledge
set_false_path -hold -from [get_clocks clk] -to $acknowledge

# The settings words are held by the core while the toggles differ, and the
# capture unit loads them only after its acknowledge synchronizer matches.
set shadows [concat \
  [register_pins u_core.u_capture.shadow_threshold* D] \
  [register_pins u_core.u_capture.shadow_polarity* D] \
  [register_pins u_core.u_capture.shadow_enable* D]]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $shadows
set_false_path -hold -from [get_clocks clk] -to $shadows

# cam_reset and the soft reset stretch assert the pixel reset synchronizers
# asynchronously, and their release is synchronized to pix_clk.
set reset_requests [concat \
  [register_pins u_core.u_spi.cam_reset* CLK] \
  [register_pins u_core.u_clocks.soft_count* CLK]]
set pixel_resets [concat \
  [register_pins u_core.u_clocks.u_pixel_reset.stage* RESET_B] \
  [register_pins u_core.u_clocks.u_fifo_write_reset.stage* RESET_B]]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_requests -to $pixel_resets
set_false_path -hold -from $reset_requests -to $pixel_resets

# --------------------------------------------------------------------------
# Crossings between tck and clk
# --------------------------------------------------------------------------

# The BIST start toggle is synchronized to clk
set bist_start [register_pins u_core.u_mbist.u_start_sync.stage1* D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to $bist_start
set_false_path -hold -from [get_clocks tck] -to $bist_start

# BIST done is synchronized to tck
set bist_done [register_pins u_core.u_tap.u_done_sync.stage1* D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $bist_done
set_false_path -hold -from [get_clocks clk] -to $bist_done

# The BIST results are stable from before done rises until the next start,
# and Capture-DR takes them only once the synchronized done is seen.
set bist_status [register_pins u_core.u_tap.dr_shift* D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $bist_status
set_false_path -hold -from [get_clocks clk] -to $bist_status
