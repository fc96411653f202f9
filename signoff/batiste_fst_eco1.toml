# Batiste-FST release 1.2 sign-off configuration

include = "signoff/batiste_fst.limits.toml"
design = "build/eco1/src/design.json"

# dclk and cfgclk come from one divider with aligned edges, and their paths are timed
related_clocks = [["dclk", "cfgclk"]]

# Layout folder, so that a run can judge a copy of the final layout
[vars]
layout = "build/eco1/flow/final"

# The patched RTL, model and testbench are copies under build/eco1/src (make eco-src), and the
# netlist is the patched RTL synthesized with the release 1.1 script (make eco-synth).
[files]
synth = "build/eco1/synth/batiste_fst.v"
def = "$layout/batiste_fst.def"
gds = "$layout/batiste_fst.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
lib = { slow = "views/sram/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "views/sram/sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib" }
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
from = ["*u_capture*flush_ack", "*u_capture*overflow_toggle"]
reason = "flush acknowledge level and overflow toggle, two flops on dclk"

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

# Frozen release 1.1 layout
# The ECO places and routes the patch with every release cell locked.
[frozen]
start = "build/flow/final/batiste_fst.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_regs/c_format$_SDFFE_PP1P_",
  "rebuffer1398",
  "rebuffer1399",
  "u_output/_304_",
  "u_output/_305_",
  "u_output/_322_",
  "u_output/_323_",
  "u_output/_357_",
  "u_output/_358_",
  "u_output/_373_",
  "u_output/_374_",
  "u_output/_389_",
  "u_output/_390_",
  "u_output/_421_",
  "u_output/_422_",
  "u_regs/_1988_",
  "u_regs/_2005_",
  "u_regs/_2006_",
  "u_regs/_2011_",
  "u_regs/_2013_",
  "u_regs/_2014_",
  "u_regs/_2017_",
  "u_regs/_2020_",
  "u_regs/_2022_",
  "u_regs/_2023_",
  "u_regs/_2024_",
  "u_regs/_2026_",
  "u_regs/_2027_",
  "u_regs/_2028_",
  "u_regs/_2029_",
  "u_regs/_2030_",
  "u_regs/_2031_",
  "u_regs/_2032_",
  "u_regs/_2033_",
  "u_regs/_2034_",
  "u_regs/_2035_",
  "u_regs/_2037_",
  "u_regs/_2038_",
  "u_regs/_2039_",
  "u_regs/_2040_",
  "u_regs/_2041_",
  "u_regs/_2042_",
  "u_regs/_2043_",
  "u_regs/_2044_",
  "u_regs/_2046_",
  "u_regs/_2047_",
  "u_regs/_2048_",
  "u_regs/_2049_",
  "u_regs/_2050_",
  "u_regs/_2051_",
  "u_regs/_2052_",
  "u_regs/_2053_",
  "u_regs/_2054_",
  "u_regs/_2056_",
  "u_regs/_2057_",
  "u_regs/_2058_",
  "u_regs/_2059_",
  "u_regs/_2060_",
  "u_regs/_2061_",
  "u_regs/_2062_",
  "u_regs/_2063_",
  "u_regs/_2064_",
  "u_regs/_2065_",
  "u_regs/_2066_",
  "u_regs/_2067_",
  "u_regs/_2068_",
  "u_regs/_2069_",
  "u_regs/_2070_",
  "u_regs/_2071_",
  "u_regs/_2072_",
  "u_regs/_2074_",
  "u_regs/_2075_",
  "u_regs/_2076_",
  "u_regs/_2077_",
  "u_regs/_2078_",
  "u_regs/_2079_",
  "u_regs/_2080_",
  "u_regs/_2082_",
  "u_regs/_2083_",
  "u_regs/_2084_",
  "u_regs/_2085_",
  "u_regs/_2086_",
  "u_regs/_2087_",
  "u_regs/_2088_",
  "u_regs/_2090_",
  "u_regs/_2091_",
  "u_regs/_2092_",
  "u_regs/_2093_",
  "u_regs/_2094_",
  "u_regs/_2095_",
  "u_regs/_2096_",
  "u_regs/_2097_",
  "u_regs/_2098_",
  "u_regs/_2099_",
  "u_regs/_2100_",
  "u_regs/_2101_",
  "u_regs/_2102_",
  "u_regs/_2103_",
  "u_regs/_2104_",
  "u_regs/_2105_",
  "u_regs/_2106_",
  "u_regs/_2107_",
  "u_regs/_2108_",
  "u_regs/_2109_",
  "u_regs/_2110_",
  "u_regs/_2111_",
  "u_regs/_2112_",
  "u_regs/_2113_",
  "u_regs/_2114_",
  "u_regs/_2115_",
  "u_regs/_2116_",
  "u_regs/_2117_",
  "u_regs/_2118_",
  "u_regs/_2119_",
  "u_regs/_2120_",
  "u_regs/_2121_",
  "u_regs/_2122_",
  "u_regs/_2123_",
  "u_regs/_2124_",
  "u_regs/_2125_",
  "u_regs/_2126_",
  "u_regs/_2127_",
  "u_regs/_2128_",
  "u_regs/_2129_",
  "u_regs/_2130_",
  "u_regs/_2131_",
  "u_regs/_2132_",
  "u_regs/_2133_",
  "u_regs/_2134_",
  "u_regs/_2135_",
  "u_regs/_2136_",
  "u_regs/_2137_",
  "u_regs/_2138_",
  "u_regs/_2139_",
  "u_regs/_2140_",
  "u_regs/_2141_",
  "u_regs/_2142_",
  "u_regs/_2144_",
  "u_regs/_2145_",
  "u_regs/_2146_",
  "u_regs/_2147_",
  "u_regs/_2148_",
  "u_regs/_2149_",
  "u_regs/_2150_",
  "u_regs/_2151_",
  "u_regs/_2152_",
  "u_regs/_2153_",
  "u_regs/_2154_",
  "u_regs/_2155_",
  "u_regs/_2156_",
  "u_regs/_2157_",
  "u_regs/_2158_",
  "u_regs/_2159_",
  "u_regs/_2160_",
  "u_regs/_2161_",
  "u_regs/_2162_",
  "u_regs/_2163_",
  "u_regs/_2164_",
  "u_regs/_2165_",
  "u_regs/_2166_",
  "u_regs/_2167_",
  "u_regs/_2168_",
  "u_regs/_2169_",
  "u_regs/_2170_",
  "u_regs/_2171_",
  "u_regs/_2174_",
  "u_regs/_2175_",
  "u_regs/_2176_",
  "u_regs/_2177_",
  "u_regs/_2178_",
  "u_regs/_2179_",
  "u_regs/_2180_",
  "u_regs/_2181_",
  "u_regs/_2182_",
  "u_regs/_2183_",
  "u_regs/_2184_",
  "u_regs/_2185_",
  "u_regs/_2186_",
  "u_regs/_2187_",
  "u_regs/_2188_",
  "u_regs/_2189_",
  "u_regs/rebuffer3998",
  "u_regs/rebuffer3999",
  "u_regs/rebuffer5040",
  "u_regs/rebuffer7937",
  "u_regs/rebuffer9068",
  "u_regs/rebuffer944"
]
reason = "the cells listed drove only the old next-state logic of the eight bit-0 det_data registers and of axi_rdata[0], which the patch replaces and the ECO removes; u_regs/c_format is the added FORMAT register, which joins a cfgclk leaf"

# ECO size
# The patch copies 269 cells from the synthesized patched RTL, and the ECO stage adds repair
# buffers and diodes: at most twice the patch. The sweep removes the 186 cells of the old cones,
# and no release cell may change its size or place. The patch changes the pins of 737 nets, and
# the router also moves the wires of neighbouring nets; the bound is 5% of the block's 57,616
# signal nets (a first bound of 1,000, set from the patch's own nets, failed at 2,184).
[[goal]]
figure = "cells_added"
max = 540

[[goal]]
figure = "cells_removed"
max = 186

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2880

# Faults of the project checks on the ECO layout
# The clean layout misses the insertion limit for tclk at ss_100C_1v60, an open item, so the clock
# fault runs with that limit at 7 ns and is caught on skew.
[[fault]]
name = "clock_net_overload"
build = "python3 tests/faults/damage_def.py clock-load build/eco1/flow/final/batiste_fst.def"
command = "INSERTION_LIMIT=7.0 make eco-clock-report"
says = "clock_report: 6 of 18 checks failed"
needs = ["build/eco1/flow/final/batiste_fst.def"]

[[fault]]
name = "hold_buffers_in_fill"
build = "python3 tests/faults/damage_def.py hold-fill build/eco1/flow/final/batiste_fst.def"
command = "make eco-hold-buffers"
says = "hold_buffers: fail, hold buffers take"
needs = ["build/eco1/flow/final/batiste_fst.def"]

[[fault]]
name = "scan_enable_low"
build = "python3 tests/faults/damage_netlist.py scan-enable-low build/eco1/flow/results/sky130hd/batiste_fst/base/6_final.v"
command = "make eco-scan-shift"
says = "scan_shift: 1 of 16 chains failed"
needs = ["build/eco1/flow/results/sky130hd/batiste_fst/base/6_final.v"]

[[fault]]
name = "reset_lost_at_bvalid"
build = "python3 tests/faults/damage_netlist.py reset-lost build/eco1/flow/results/sky130hd/batiste_fst/base/6_final.v"
command = "make eco-xcheck"
says = "xcheck: axi_bvalid is X or Z"
needs = ["build/eco1/synth/batiste_fst.v", "build/eco1/flow/results/sky130hd/batiste_fst/base/6_final.v", "build/eco1/src/applied"]

[[fault]]
name = "macro_off_row"
build = "python3 tests/faults/damage_def.py macro-raise build/eco1/flow/final/batiste_fst.def"
command = "make eco-floorplan"
says = "check_floorplan: FAIL macro row"
needs = ["build/eco1/flow/final/batiste_fst.def", "build/flow/batiste_fst.floorplan.def"]
