# Batiste-FST sign-off limits, fast speed grade

# The fast grade serves a front end whose fastest zone is 82.5 MHz. dclk stays
# 5% above it and cfgclk stays dclk/2, edge-aligned. The neighbors' delays in
# ns, the test clock and every other bar are those of the standard grade.

kind = "block"
kit = "sky130hd"

# ceiling: twice the planned 37,000 cells
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# IR analysis assumes 5 mW for each SRAM; power is taken from the whole sustained workload run
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0 }
workload = "test=workload,seed=1"

# functional clocks, setup uncertainty 3% of the period
[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.364]

[[timing.clock]]
name = "dclk"
modes = ["func"]
period_ns = 11.544
uncertainty_ns = [0.05, 0.346]

[[timing.clock]]
name = "cfgclk"
modes = ["func"]
period_ns = 23.088
uncertainty_ns = [0.05, 0.693]

# scan shift
[[timing.clock]]
name = "tclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# front end and timing loop, against rclk
[[timing.port]]
name = ["fe_*", "ts_*"]
modes = ["func"]
input_ns = [0.0, 6.0]

# detector credit, against dclk
[[timing.port]]
name = "det_credit"
modes = ["func"]
input_ns = [0.0, 6.3]

# detector stream, against dclk
[[timing.port]]
name = "det_*"
modes = ["func"]
output_ns = [0.0, 5.7]

# AXI4-Lite and interrupt, against cfgclk
[[timing.port]]
name = ["axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 10.2]
output_ns = [0.0, 10.2]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# eight samples per detector cycle, sustained
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

# pass-through latency in detector cycles
[[goal]]
figure = "bench_latency_cycles"
max = 20

# outline fixed at RTL freeze: 5,779.90 x 1,156.00 um die for 45% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
max = 6681600

# power of the sustained workload at the typical corner, the 5 mW per SRAM included
[[goal]]
figure = "power_mw"
max = 85.0
