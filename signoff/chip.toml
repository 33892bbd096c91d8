# ==========================================================================
# chip.toml : sign-off settings shared by both builds of the chip
# ==========================================================================

# --------------------------------------------------------------------------
# Layout decks
# --------------------------------------------------------------------------
# The kit's main deck, wells and density run on every sign-off. Its extra
# rules are left out, as a release run of over 10,000 cells does: on this
# die one tile of them ran single-threaded for four hours (r10, no marker).
[decks]
extra_rules = false

# --------------------------------------------------------------------------
# Power: the dense-scene frame of the workload run, without the histogram
# read-out that follows it
# --------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# --------------------------------------------------------------------------
# Corners: the kit's, with the pad library of the same conditions
# --------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/constraints/capture.sdc"]

[[mode]]
name = "extest"
sdc  = ["flow/constraints/extest.sdc"]

# --------------------------------------------------------------------------
# Output pads
# --------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_pad_res_data*/pad", "u_pad_res_valid/pad", "u_pad_res_clk/pad"]
reason = "sg13g2_IOPadOut30mA drives the specified 10 pF board load. Its Liberty max_capacitance of 2.6 pF lies below any board load, while its delay tables reach 30 pF."

[[timing.macro_pin]]
name   = ["u_pad_irq/pad"]
reason = "sg13g2_IOPadOut16mA drives the specified 10 pF board load. Its Liberty max_capacitance of 0.66 pF lies below any board load, while its delay tables reach 15 pF."

[[timing.macro_pin]]
name   = ["u_pad_spi_miso/pad", "u_pad_tdo/pad"]
reason = "sg13g2_IOPadTriOut16mA drives the specified 9.5 pF board load. Its Liberty max_capacitance of 2.2 pF lies below any board load, while its delay tables reach 10 pF at the pin, 0.25 pF of which is the pad's own."

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

# Test modes come first, since they leave out the main mode
[[crossing]]
scheme = "other"
modes  = ["shift", "capture"]
from   = ["rst_n"]
reason = "In scan modes every reset synchronizer is bypassed and the tester drives all register resets from rst_n, timed as a test input against its clock."

# SAMPLE/PRELOAD takes a snapshot of the live pins and of the core's
# outputs into the boundary-scan register on a tck edge unrelated to the
# functional clocks, an asynchronous capture by design. It has no entry,
# because no timed mode holds it: func, bist, shift and capture hold the
# TAP's boundary_selected at 0, and extest times the capture against tck
# with the core clocks static. An entry naming the pins made res_ready an
# asynchronous input in func and matched no crossing (r29).

[[crossing]]
scheme = "synchroniser"
modes  = ["func", "bist", "shift", "capture"]
from   = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "SPI pins from an outside host, sampled by clk through a two-flop synchronizer each. In extest the board drives them against tck into their boundary cells, with clk static."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_fifo.wr_*", "u_core.u_fifo.rd_*"]
reason = "Run FIFO pointers, Gray coded, into a two-flop synchronizer on the other side. The top Gray bit equals the top binary bit, and synthesis keeps one register for the two under either name."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_fifo.storage"]
reason = "Run FIFO words, loaded into the read register only once the synchronized write pointer shows them."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_capture.settings_request", "u_core.u_spi.settings_acknowledge"]
reason = "The settings request and acknowledge toggles, each synchronized on the other side."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.settings_threshold", "u_core.u_spi.settings_polarity", "u_core.u_spi.settings_enable"]
reason = "Settings words, held by the core while the toggles differ and loaded by the capture unit once its acknowledge synchronizer matches the request."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_tap.bist_start_toggle"]
reason = "BIST start toggle from the TAP, synchronized to clk."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_mbist.done"]
reason = "BIST done, synchronized to tck."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_mbist.pass", "u_core.u_mbist.fail", "u_core.u_mbist.first_fail"]
reason = "BIST results, stable from before done rises until the next start, and captured by the TAP only while the synchronized done is high."

[[crossing]]
scheme = "other"
modes  = ["func", "bist"]
from   = ["rst_n"]
to     = ["u_core.u_tap.*"]
reason = "rst_n acts as the TAP's asynchronous TRST while test_mode is 0, as IEEE 1149.1 allows, and its release is not synchronized to tck. A TAP that leaves reset out of step is returned to Test-Logic-Reset by five TCK cycles with TMS high, with which every test sequence begins."

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["rst_n", "u_core.u_spi.cam_reset", "u_core.u_clocks.soft_count"]
reason = "rst_n, cam_reset and the soft reset stretch assert the reset of each domain asynchronously and are released through that domain's two-flop reset synchronizer."

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["pix_data*"]
stage  = "layout"
reason = "Scan flops, chain stitching and lockup latches are added after synthesis, with the chains entering on pix_data. With scan_en and test_mode at 0 the netlist is the functional one, and res_data keeps its function through the scan output multiplexers."

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "One sg13g2_dllrq_1 lockup latch in each scan chain where it passes from pix_clk to clk registers."
