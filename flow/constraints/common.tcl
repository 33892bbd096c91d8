# ==========================================================================
# common.tcl : constraints of the functional and scan modes
# ==========================================================================

source [file join [file dirname [info script]] board.tcl]

set crossing_bound 8.0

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

# --------------------------------------------------------------------------
# Boundary-scan register
# --------------------------------------------------------------------------

# The output multiplexers select the boundary cells only under EXTEST. Their
# select is the TAP's extest_select register, which stays 0 outside board
# test, so the results bus, res_clk and the other outputs are timed through
# the functional input here. extest.sdc holds the select at 1.
set_case_analysis 0 [boundary_selects]

# The register is held unselected here, so it neither captures nor shifts.
# SAMPLE/PRELOAD takes a snapshot of live pins on a tck edge unrelated to
# the functional clocks, and a bit that changes near that edge may read
# either value, so no bound makes the capture exact. The camera and
# res_ready pins also spend 4.0 and 7.5 ns of their budgets against other
# clocks, more than the 8 ns crossing bound leaves. The capture, shift and
# update stages are timed against tck in extest.sdc.
set_case_analysis 0 [register_pins u_core.u_tap.boundary_selected* Q]
