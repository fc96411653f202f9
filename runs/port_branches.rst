Port register branches
======================

Main flow ``build/flow`` from the tree on, with the ECO stage, checked with
``signoff run signoff/batiste_fst.toml --only slack,electrical,clocks --out
build/signoff-slack`` (report kept as
``build/flow/signoff_eco_ports_report.json``) and ``make clock-report``.

The tree hook was given a step that took the registers on port paths (found
with get_fanout from the fe_*, ts_*, det_credit and axi_* inputs and get_fanin
from the det_*, axi_* and irq outputs) off their local trees. Free registers
went in groups of up to 16, in order along the row, onto a clkbuf_8 on their
tap net, which was then padded up to the clock's mean arrival. Gated port
registers kept their gate and were padded only where early. Of the 263 rclk
port registers, 231 are behind clock gates.

::

  cts_repair: rclk port registers on 4 buffers, 231 gated, 3 delay cells, mean 2.193 ns
  cts_repair: dclk port registers on 9 buffers, 0 gated, 9 delay cells, mean 2.837 ns
  cts_repair: cfgclk port registers on 6 buffers, 0 gated, 5 delay cells, mean 2.642 ns

=====================================  ====================  ===================
Sign-off (ss unless named)             no port branches      port branches
=====================================  ====================  ===================
port skew rclk (limit 0.5)             0.330                 0.230
port skew dclk (limit 0.5)             0.084                 0.227
port skew cfgclk (limit 0.762)         0.185                 0.209
clock pin slew, tt (limit 150 ps)      122.8                 231.1, 101 pins
setup, func                            +0.772                +0.284
hold, worst                            +0.059                +0.132
clocks items                           16 of 16              14 of 16
=====================================  ====================  ===================

::

  fail slew/func/tt_025C_1v80: 231.09 ps (at most 150), u_output/det_sector[2]$_DFFE_PN0P_/CLK; 101 of 7567 pins over

The groups were cut by order along the row only, so one clkbuf_8 drove
sixteen clock pins spread far apart, and the dclk output registers got slow
clock edges. Since the layout without the step already met every port skew
limit, the step was taken out again. A version that clusters by distance and
checks the slew of each new branch was not tried.

Own clock check on this layout (slow corner): rclk skew 0.653 ns, dclk
insertion up to 3.521 ns and skew 0.648 ns, both over their limits.
