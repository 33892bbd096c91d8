# doorway_pa_d16: the specification's limits for the 16-direction chip, pad ring included

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 cells at 16 directions

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the workload's power

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # grid and rings on TopMetal1 and TopMetal2

[decks]
density = true                     # filled chip

[timing]
max_delay_ns = 8.0                 # crossings and asynchronous inputs, below the 8.695 ns core period

# Clocks: functional and BIST
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.695                  # 115 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["res_clk_div", "res_clk"]
modes = ["func", "bist"]
period_ns = 17.39                  # core / 2, forwarded
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pix_clk"]
modes = ["func", "bist"]
period_ns = 20.0                   # 50 MHz, data on both edges
uncertainty_ns = [0.05, 0.25]

# Clocks: scan shift and capture at the tester's 20 MHz
[[timing.clock]]
name = ["clk", "pix_clk"]
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["res_clk_div", "res_clk"]
modes = ["shift", "capture"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]
optional = true                    # the divided clock may be bypassed in test

# JTAG in every mode
[[timing.clock]]
name = ["tck"]
period_ns = 50.0                   # 20 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# Camera bus: DDR, 4.0 ns of each 10 ns half cycle
[[timing.port]]
name = ["pix_data*", "pix_lval", "pix_fval"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
both_edges = true
against = "pin"

# Results bus: against the forwarded res_clk, 7.5 ns of 17.39 ns into 10 pF
[[timing.port]]
name = ["res_data*", "res_valid"]
modes = ["func", "bist"]
output_ns = [0.0, 7.5]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["res_ready"]
modes = ["func", "bist"]
input_ns = [0.0, 7.5]
against = "pin"

# JTAG and SPI: 45% of their periods, into 9.5 pF. The tri-state pads are
# characterized up to 10 pF at their pin, 0.25 pF of it their own.
[[timing.port]]
name = ["tms", "tdi", "tdo", "spi_*"]
input_pct = [0, 45]
output_pct = [0, 45]
load_ff = 9500
against = "pin"

# Test pins and every other port: 45% of the tester's period, 10 pF
[[timing.port]]
name = "*"
input_pct = [0, 45]
output_pct = [0, 45]
load_ff = 10000
against = "pin"

# Throughput: 57.5 M runs/s, or 23 M when every run merges, at 115 MHz
[[goal]]
figure = "bench_run_cycles"
max = 2.0

[[goal]]
figure = "bench_merge_run_cycles"
max = 5.0

[[goal]]
figure = "run_rate_mps"
value = "1000 / (period_clk_ns * bench_run_cycles)"
min = 57.5

[[goal]]
figure = "merge_run_rate_mps"
value = "1000 / (period_clk_ns * bench_merge_run_cycles)"
min = 23.0

# BIST: all macros in under 50,000 cycles
[[goal]]
figure = "bench_bist_cycles"
max = 49999

# Outline: die 3523.00 um wide (south pads) and as deep as 53% utilization
# allows with 13 macros, estimated at 2400.30 um (8,456,257 um2); the bound
# holds a core of up to 1731.24 um, 2.5% more cell area than the estimate
[[goal]]
figure = "die_area_um2"
max = 8560000
