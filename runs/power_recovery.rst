Power recovery
==============

Release 3.0 brings the block's power on the workload run (``+test=workload
+seed=1``, typical corner, 5 mW allowance per SRAM included) from 114.3 mW
to at most 85 mW, with every other target kept. This record gives the
analysis of release 2.1's power, the plan built on it, each trial and what
it gained, and the release figures.

Release 2.1's power
-------------------

The figures come from release 2.1's sign-off run
(``build/signoff/batiste_fst_eco2``, commit 05d2661), through
``scripts/power_report.py``, which writes the full tables to
``runs/power_2.1.rst``.

===============================================  ========  ==========
Group                                            mW        Share
===============================================  ========  ==========
SRAM allowance, 8 x 5 mW (fixed)                 40.000    35.0%
SRAM Liberty power, write ports (``clk0``)       15.061    13.2%
SRAM Liberty power, read ports (``clk1``)        17.399    15.2%
SRAM Liberty power, output nets and leakage      0.146     0.1%
clock network (trees, gates, muxes)              20.433    17.9%
sequential                                       16.136    14.1%
combinational                                    5.144     4.5%
total                                            114.319   100%
===============================================  ========  ==========

The clock network here counts every cell of a clock type, repair buffers of
that type on data paths included, so it reads 0.39 mW above the sign-off
run's own clock figure (20.041 mW), and the combinational figure reads as
much below it. Leakage is 0.142 mW of the total, spread over the groups above. The SRAM
figures are estimates, since they rest on the macro's typical Liberty model,
which gives 13.81 pJ on every edge of ``clk0`` and ``clk1``, selected or
not. Every macro's clocks run in every cycle, so each macro draws 4.06 mW of
clock energy whatever it does.

The simulation shows how little of that is used:

==========================  ================  ===================
Macro port                  Enabled cycles    Chip select source
==========================  ================  ===================
write (``clk0``, rclk)      3.6% per macro    ``write_en``, a flop of ``fst_capture``
read (``clk1``, dclk)       2.9% to 3.0%      ``d_rd_en``, a flop of ``fst_reader``
==========================  ================  ===================

Each bank serves a quarter of the traffic, and the workload's traffic fills
about an eighth of the cycles (``s1_valid`` is set in 12.9% of them), so all
four banks together are written in 14% of the rclk cycles and read in 12% of
the dclk cycles. A port clock that runs only in
its enabled cycles would draw 0.15 mW a macro, 1.2 mW in all, so gating the
macro clocks bounds the saving at 31.4 mW (82.9 mW in all).

The logic draws 41.7 mW, of which the joiner's registers are the largest
share:

==========================================  =========  ========  ==============  ===========
Register group (u_joiner)                   Flops      mW        Clocked cycles  Loads data
==========================================  =========  ========  ==============  ===========
pipeline stages 1 to 5 with the lanes       1,757      6.064     100%            12.9%
word queue (``queue_data``)                 768        2.526     100%            about 13%
other joiner registers                      630        2.467     mixed
==========================================  =========  ========  ==============  ===========

The pipeline sits behind one clock gate that stops only while the output
stage holds a word, which almost never happens on the workload, so its
registers are clocked in every cycle while ``s1_valid`` is set in 12.9% of
them. The queue shifts only when words arrive from the reader or leave
on an emitted word, in 13.7% of the cycles. Each such register
costs about 3.4 uW of its own clock pin energy and about 1.9 uW of clock
network power (the tree below the taps and gates, about 15 mW, spread over
7,980 registers).

Plan
----

=====  ===============================================  ===============  ==================================================
Step   Measure                                          Estimate         Cost
=====  ===============================================  ===============  ==================================================
1      a clock gate per SRAM port in ``fst_sram``,      -31.1 mW         16 ``sdlclkp_4`` (360 um2); the gate's
       enabled by the port's registered enable                           enable must meet its setup at the gate; the gate
                                                                         replaces a leaf buffer in the macro's branch
2      a clock gate per joiner pipeline stage,          -6 to -8 mW      5 gates (copies split by the tree stage); the
       enabled by the stage's valid flag and                             enables add one AND to ``advance``
       ``advance``
3      a clock gate for the word queue, enabled by      -2 to -3 mW      1 gate; ``emit`` is a late signal, and its path
       ``emit`` or an arrival                                            now ends at the gate
4      the flow's power recovery on positive slack      not counted      held back unless steps 1 to 3 fall short
=====  ===============================================  ===============  ==================================================

Steps 1 to 3 give an estimated 72 to 75 mW, which leaves 10 to 13 mW of
margin under the goal. Step 1 alone would leave about 83.2 mW, too close to
the goal for a figure that rests on the SRAM model. The 40 mW allowance is
not recoverable and is kept apart in every table.

Step 1 follows from the enable fractions above. The gate latches the port's
enable in the low phase before the rising edge on which the macro samples
its chip select, so the macro sees exactly the edges it saw before in the
cycles it is selected, and none in the others. The macro's read data stays
on ``dout1`` between selected edges, as its falling-edge read only drives new
data after a selected edge, so the read register behind it sees the same
words. In scan shift the test enable opens every gate, as it does for the
other gates of the block.

Steps 2 and 3 follow from the register table. Each stage's registers hold
when the stage takes no word, and every reader of a stage's data is
qualified by the stage's valid flag, so no output changes. The queue holds
its filled entries unchanged when nothing arrives and nothing is popped, and
an entry enters the fill only in a cycle with arrivals.

The tree is built with the new gates in place. Each SRAM gate stands beside
its macro's clock pin and hangs on a gate driver at its clock's fan node, as
the other gates do, and the tree stage pads it with delay cells to its
clock's mean register arrival. The joiner's stage gates and the queue gate
are split into copies by the tree stage, as the existing gates are, each
copy clocking up to 32 registers.
