Power of batiste_fst_fast by clock domain
=========================================

Read from the run folder ``build/signoff/batiste_fst_fast``: ``report.json``,
``power/instances.tsv``, ``power/clocks.log``, ``power/mode.sdc``, ``power/macro0.lib``,
``activity/activity.tcl`` and ``layout/final.v``. The SRAM allowance is [power] macro_mw of
``signoff/batiste_fst.limits.toml``. Power is in mW.

===========================  =======  =======  =======  ======  ======
Domain                         Cells  Dynamic  Leakage   Total   Share
===========================  =======  =======  =======  ======  ======
rclk                           3,974    5.273    0.071   5.344   15.3%
dclk                          46,386   27.771    0.071  27.842   79.5%
cfgclk                         5,883    1.824    0.000   1.824    5.2%
tclk                               7    0.000    0.000   0.000    0.0%
none                         453,804    0.000    0.000   0.000    0.0%
total                        510,054   34.868    0.142  35.010  100.0%
mixed cones, included above    3,021    0.099    0.000   0.099    0.3%
===========================  =======  =======  =======  ======  ======

The total equals report.json's power_mw (75.010) less the SRAM allowance (8 x 5.000, fixed) within
0.1%. Dynamic power is internal plus switching power. Cells are standard cells, and the SRAM macros
are shared between rclk and dclk.

A register is in the domain of the clock port that its clock pin reaches through buffers, clock
gates and the test muxes, and a clock tree cell in the domain of the tree that it is in. A logic or
repair buffer cell is traced back through logic to the registers, SRAM outputs and input ports that
launch its inputs (an input port by its input delay in power/mode.sdc). Where these are on more than
one clock, the cell takes the clock with the most of them, and a tie goes to the clock listed first
of rclk, dclk, cfgclk. The cells of mixed cones have their own line. Each SRAM's clk0 energy
(Liberty energy times the pin's toggles) is rclk's and its clk1 energy is dclk's. The rest of its
power (other internal power, output switching and leakage) is split evenly between the two.

The scan clock's row holds the buffers ahead of the test muxes, which are idle in the workload.

None holds the tie cells, the fill, tap, decap and diode cells, the spare registers with a tied
clock and logic that no clocked register or port launches (reset and test inputs, tie cells).

================================================================  =======  =====  ======  ======  =====  =====  ======
Part                                                                Cells   rclk    dclk  cfgclk   tclk   none   Total
================================================================  =======  =====  ======  ======  =====  =====  ======
registers                                                           8,173  0.921   9.780   0.216  0.000  0.000  10.916
clock tree (buffers, inverters, clock gates, delay cells, muxes)    3,382  2.068  12.318   1.495  0.000  0.000  15.881
logic and repair buffers, cone of one clock                        41,738  1.066   4.474   0.095  0.000  0.000   5.635
logic and repair buffers, cone of mixed clocks                      3,021  0.037   0.044   0.018  0.000  0.000   0.099
logic and repair buffers, cone of no clock                          1,345  0.000   0.000   0.000  0.000  0.000   0.000
SRAM clock pins (clk0 on rclk, clk1 on dclk)                            8  1.179   1.153   0.000  0.000  0.000   2.332
SRAM rest, split evenly between rclk and dclk                           8  0.074   0.074   0.000  0.000  0.000   0.147
tie cells                                                              80  0.000   0.000   0.000  0.000  0.000   0.000
fill, tap, decap and diode cells                                  452,315  0.000   0.000   0.000  0.000  0.000   0.000
total                                                                      5.344  27.842   1.824  0.000  0.000  35.010
================================================================  =======  =====  ======  ======  =====  =====  ======

========================================  =============  =============
Figure                                    rclk 75.0 MHz  rclk 82.5 MHz
========================================  =============  =============
rclk dynamic                                      5.273          5.800
rclk leakage                                      0.071          0.071
rclk total                                        5.344          5.871
total, power_mw less the SRAM allowance          35.010         35.538
power_mw, with the 40.000 SRAM allowance         75.010         75.538
========================================  =============  =============

The workload runs rclk's fastest zone at 75.0 MHz (13.333 ns) in every configuration, since the
testbench fixes it (the constraints of this run give 12.121 ns). The scaled column multiplies the
rclk domain's dynamic power by 1.1, its half of the SRAM rest included. Leakage, the other domains
and the SRAM allowance are unchanged. Logic whose cone holds rclk launch points but that went to
another clock (1,184 cells) has 0.039 of dynamic power, which would add 0.004 if scaled too.
