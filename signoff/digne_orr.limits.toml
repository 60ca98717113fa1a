# DIGNE-ORR limits, from the requirements

kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 8.0

# Functional mode: four asynchronous clocks
[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 12.2
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 24.4
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_pay"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Scan shift: every domain on the 25 MHz test clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Sample bus, on clk_smp
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [1.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Record link, on clk_pay
[[timing.port]]
name = "rec_ready"
modes = ["func"]
input_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "rec_*"
modes = ["func"]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# APB, on clk_apb
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Clocks, resets and test_mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Two samples taken every clk_smp cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

# One code phase per correlator per code period and Doppler bin
[[goal]]
figure = "bench_acq_phases_per_correlator_period"
min = 1.0

# Outline at RTL freeze: 45% utilization of the placeable core, 1.8:1
# (2,159 x 1,200 um core, 2.662 mm2 die), with 1.4% in hand
[[goal]]
figure = "die_area_um2"
max = 2700000
