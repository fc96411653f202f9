Clock trees fanned out from the edge
====================================

Run ``build/flow-spine`` against the committed flow (``build/flow``, an
earlier netlist with 763 rclk and 4,500 dclk registers).

The old trunks were binary trees of clkbuf_16 stages every 720 um, and the
tree builder added three to five levels below each tap and again below each
clock gate. At the slow corner every stage took 0.55 to 0.62 ns, so a register
saw nine to eleven cells from the port, and the joiner's gate (1,373
registers) came 1.5 ns after the free registers. The trunk is now a fan: the
mux and a root buffer at the pin drive one clkbuf_16 for each tap site, every
site sits a quarter macro pitch from a macro centre in its own band, and each
driver feeds a tap buffer there, so a register is six cells from the port.
Clock gates hang in groups of up to 12 on drivers of their own at the fan node
in place of a tap, and a gate with more than 120 registers, or with registers
spread over more than 400 um, is copied once for each stretch. The cfgclk root
drives one long wire from the west pin to its own fan node. Trunk nets get a
double width and spacing rule and route on met4 and met5.

=================================  ================  ================
Slow corner, after the tree        committed flow    flow-spine
=================================  ================  ================
rclk insertion                     4.558 to 5.295    2.265 to 3.177
dclk insertion                     4.232 to 5.756    2.333 to 3.047
cfgclk insertion                   4.308 to 5.546    2.241 to 2.899
spread rclk / dclk / cfgclk        0.74 / 1.52 / 1.24  0.91 / 0.71 / 0.66
spread at the fast corner          0.28 / 0.62 / 0.46  0.33 / 0.29 / 0.22
hold buffers, tree + global route  1,255 + 2,093     733 + 375
routed worst setup slack           -0.28             +1.05
=================================  ================  ================

::

  cts_repair: dclk   slow    4504 registers, insertion 2.333 to 3.047 ns, mean 2.677 ns, spread 0.714 ns
  finish report_clock_min_period: dclk period_min = 11.65, rclk period_min = 11.15

The routed slack is the flow's own single extraction corner. Spread was still
over the limit at the slow corner, from gated branches with three or four
levels of local tree. tclk was not judged in this run.
