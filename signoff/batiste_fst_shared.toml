# Batiste-FST sign-off settings shared by both speed grades
#
# signoff/batiste_fst.toml (standard grade) and signoff/batiste_fst_fast.toml (fast grade) each
# include their grade's limits and this file, so that a crossing, macro, exception or fault is
# written once. The grade itself is chosen by each configuration's modes (GRADE, read by
# constraints/grade.sdc).

# dclk and cfgclk come from one divider with aligned edges, and their paths are timed
related_clocks = [["dclk", "cfgclk"]]

# Layout folder, so that a run can judge a copy of the final layout
[vars]
layout = "build/flow/final"

[files]
synth = "build/synth/batiste_fst.v"
def = "$layout/batiste_fst.def"
gds = "$layout/batiste_fst.gds"

# Power window: the workload run up to the start of its latency sweep, whose light traffic would
# otherwise dilute the sustained workload's figure
[power]
to_ns = "sweep_start_ns"

# Tester pins in shift, a fifth of the tclk period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Buffer macro
# The slow and fast views are scaled from the typical one by scripts/make_sram_views.py.
# The LEF is the run-time copy with antenna gate areas that the layout is built with
# (python3 scripts/make_sram_views.py --flow build/sram).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "views/sram/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib", typical = "views/sram/sky130_sram_2kbyte_1rw1r_32x512_8_tt_025C_1v80.lib", fast = "views/sram/sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib" }
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the macro's Liberty asks for a 0.04 ns slew on its address and mask pins, which no cell of the kit can drive; they are held to the 1.5 ns set_max_transition of the constraints"

# Crossings in function
[[crossing]]
scheme = "synchroniser"
from = ["*u_record_fifo*write_gray", "*u_record_fifo*read_gray", "*u_split_fifo*write_gray", "*u_split_fifo*read_gray"]
reason = "Gray-coded FIFO pointers, two flops on the far clock"

[[crossing]]
scheme = "synchroniser"
from = ["*u_capture*fill_gray"]
stages = 3
reason = "Gray-coded fill counts, three flops on dclk so that records arrive ahead of their words"

[[crossing]]
scheme = "synchroniser"
from = ["*u_ingress*read_count_gray"]
reason = "Gray-coded read counts, two flops on rclk"

[[crossing]]
scheme = "synchroniser"
from = ["*u_capture*flush_ack"]
reason = "flush acknowledge level, two flops on dclk"

[[crossing]]
scheme = "synchroniser"
from = ["*u_capture*overflow_toggle", "*u_capture*split_lost_toggle"]
stages = 3
reason = "overflow and lost split state toggles, three flops on dclk so that a toggle cleared by a stream reset on rclk is not taken for an event before the dclk side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["*d_flush_req", "*d_arm"]
reason = "flush request and arm levels, two flops on rclk"

[[crossing]]
scheme = "qualified"
from = ["*u_record_fifo*g_entry*", "*u_split_fifo*g_entry*"]
reason = "FIFO entries are written on rclk and read on dclk only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["rrst_n", "drst_n", "crst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-flop synchronizer on every clock it clears"

# Crossings in shift
[[crossing]]
scheme = "static"
from = ["rrst_n", "drst_n", "crst_n"]
modes = ["shift"]
reason = "the tester holds every reset pin high during shift, and the reset wrappers bypass their synchronizers"

# Scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow; the RTL ties the scan outputs low"

# Register slave ports
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "the slave answers every access with OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no register field lies above bit 15 on the write side"

# Faults of the project checks
# The clean layout misses the insertion limit for tclk at ss_100C_1v60, an open item, so the clock
# fault runs with that limit at 7 ns and is caught on skew.
[[fault]]
name = "clock_net_overload"
build = "python3 tests/faults/damage_def.py clock-load build/flow/final/batiste_fst.def"
command = "INSERTION_LIMIT=7.0 make clock-report"
says = "clock_report: 6 of 18 checks failed"
needs = ["build/flow/final/batiste_fst.def"]

[[fault]]
name = "hold_buffers_in_fill"
build = "python3 tests/faults/damage_def.py hold-fill build/flow/final/batiste_fst.def"
command = "make hold-buffers"
says = "hold_buffers: fail, hold buffers take"
needs = ["build/flow/final/batiste_fst.def"]

[[fault]]
name = "scan_enable_low"
build = "python3 tests/faults/damage_netlist.py scan-enable-low build/flow/results/sky130hd/batiste_fst/base/6_final.v"
command = "make scan-shift"
says = "scan_shift: 1 of 16 chains failed"
needs = ["build/flow/results/sky130hd/batiste_fst/base/6_final.v"]

[[fault]]
name = "reset_lost_at_bvalid"
build = "python3 tests/faults/damage_netlist.py reset-lost build/flow/results/sky130hd/batiste_fst/base/6_final.v"
command = "make xcheck"
says = "xcheck: axi_bvalid is X or Z"
needs = ["build/synth/batiste_fst.v", "build/flow/results/sky130hd/batiste_fst/base/6_final.v"]

# The placed DEF is written from the placement database, and -o keeps make off the flow stages.
[[fault]]
name = "macro_off_row"
build = "make -o build/flow/keys/3_5_place_dp.done build/flow/batiste_fst.placed.def && python3 tests/faults/damage_def.py macro-raise build/flow/batiste_fst.placed.def"
command = "make -o build/flow/keys/3_5_place_dp.done check"
says = "check_floorplan: FAIL macro row"
needs = ["build/flow/results/sky130hd/batiste_fst/base/3_place.odb", "build/flow/results/sky130hd/batiste_fst/base/2_floorplan.odb"]

[[fault]]
name = "spare_output_used"
build = "make -o build/flow/keys/3_5_place_dp.done build/flow/batiste_fst.placed.def && python3 tests/faults/damage_def.py spare-output build/flow/batiste_fst.placed.def"
command = "make -o build/flow/keys/3_5_place_dp.done check"
says = "check_floorplan: FAIL spare outputs"
needs = ["build/flow/results/sky130hd/batiste_fst/base/3_place.odb", "build/flow/results/sky130hd/batiste_fst/base/2_floorplan.odb"]
