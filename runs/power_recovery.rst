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

Trials
------

Every trial was laid out in full from the gated RTL (commits 504d54e and
06299c0) and judged with ``signoff run signoff/batiste_fst.toml --only
power,slack,clocks,electrical`` (folders ``build/signoff-t1`` to ``-t5``)
and ``make clock-report``. The RTL measures did their work at the first
trial, and the later trials changed only the tree stage, the scan chain
order and the routed repair. Power is the whole workload run at the
typical corner, the 40 mW allowance included.

=====  ==============================================  ========  ========  ========  ===========  ================================
Run    Change from the run before                      Power     Setup     Hold      Electrical   Clock report at ss
=====  ==============================================  ========  ========  ========  ===========  ================================
a      SRAM gates one level above the nearest leaf,    70.592    +0.356    +0.114    10 slew and  dclk 3.429 ns at an SRAM pin,
       or on the tap net where none is near                                          2 load pins  tclk 4.959 ns at an SRAM pin
                                                                                     over
b      SRAM gates on the fan node's gate drivers,      70.548    +0.274    +0.114    19 slew and  dclk 3.379 ns at an SRAM pin
       padded to the clock's mean arrival                                            3 load pins  (registers 3.102), tclk 4.913
                                                                                     over
e      SRAM gates on the lines that feed their own     not run                                    dclk 3.537 ns (fail), skew
       taps                                                                                       0.584 ns
f      e, with chains that cross the macro row once    69.044    -0.655    +0.115    43 slew and  not run
                                                                                     6 load pins
                                                                                     over
g      b, with the chains of f, the SRAM gates         not run                                    dclk branches up to 5.84 ns
       aimed 0.3 ns early and padded again on the                                                 after routing (flow report)
       routed wires
h      g, with a gate copy for each side of the        69.288    +0.149    +0.113    1 slew pin   dclk 3.324 ns, skew 0.428 ns,
       macro row                                                                     over         tclk 4.770 ns
i      h, with the routed repair's slew margin at      69.286    +0.171    +0.113    pass         as h
       20%
j      i, with every pin where the release 2.1         69.567    +0.444    +0.116    7 slew pins  dclk 3.346 ns, skew 0.425 ns,
       abstract has it                                                               over         tclk 4.838 ns
k      j, with up to three more rounds of the routed   not run                                    5 violations left after the
       repair on the extracted wires                                                              third round (flow report)
l      k, repairing on wires estimated from the        not run                                    2 violations left, which the
       global routes                                                                              repair did not touch
m      l, with the drivers of the nets still over a    69.570    +0.451    +0.116    2 slew pins  dclk 3.346 ns, tclk 4.838 ns
       limit sized up to ``buf_16`` in each round                                    over
n      m, with a slew target of 1.35 ns in the         69.569    +0.481    +0.114    pass         dclk 3.346 ns, skew 0.411 ns,
       rounds, up to six rounds, and a buffer                                                     tclk 4.838 ns
       halfway along the route of a net whose
       driver is already ``buf_16``
=====  ==============================================  ========  ========  ========  ===========  ================================

Power is in mW, slack in ns at the worst corner. Runs c and d were stopped
at the tree stage: c moved each SRAM gate to the nearby tree buffer whose
arrival fitted best and left the far rclk macros late, and d hung the
gates on the nearest tap line, which without the macros' own taps lay up
to 3.5 mm away.

The first layout reached the goal at once: 70.6 mW. The SRAMs' Liberty
power fell from 32.606 to 1.167 mW, the clock network from 20.04 to 15.04
mW and the registers from 16.14 to 9.17 mW (sign-off's groups). What the
later runs fixed was the layout around the gates.

Run a failed the electrical check on 12 pins, all of them on repair
buffers of scan links that cross the macro row. The chain order ran each
chain east through the lower half of its flops by count and back through
the upper half, so where a domain's flops lie on both sides of the row the
halves mixed the bands: 83 links crossed the row (30 on release 2.1's
layout) and detoured through the 30 um channels between macros. The
macro pins were also the latest pins of their trees, one gate delay behind
the leaves, which took tclk to 4.959 ns.

Run b moved the SRAM gates to the fan node's gate drivers, which took them
off the register taps' lines, and padded them at the tree stage. The
estimated wires price the long gate-driver lines low, so after routing the
macro pins still came 0.28 ns after the dclk registers. Run e hung each
gate on the line that feeds its own tap instead, which loaded those lines
and made a register tap late (dclk 3.537 ns).

Run f ordered each chain east through its flops south of the row and back
west through those north of it (8 links cross the row). Placement then
put some descriptor table entries' registers on both sides of the row
behind one gate, and the gate's net crossed a channel (710 fF). Run h cuts
each gate's registers by side of the row before it splits them along the
row. Run i raised the routed repair's slew margin, because sign-off read
1.674 ns on one net through a channel that the repair had left under
1.35 ns on its own extraction.

The layouts up to run i let the pin placer choose each pin's place within
its edge region, and it moved 285 of the 361 pins from where release 2.1
has them, which a chip floorplan holding the release 2.1 abstract would
have to follow. From run j on, ``flow/pins.tsv`` (written by
``scripts/pin_table.py`` from the release 2.1 DEF) gives every signal pin
its layer and shape. The new placement left seven pins over the slew limit
at sign-off, all on nets that cross the macro row and, where the channel
between two macros is full, detour round it (one net ran from y 34 um to
993 um and 685 um west). The routed repair stage placed its buffers on
wires estimated from the placement, which do not see the detour, and its
own final report listed the misses. Runs k to m added repair rounds on the
extracted wires, estimated the repaired nets from their global routes, and
sized up the driver of any net still over a limit. Sign-off still read two
pins over (1.562 ns), because it reads such nets up to 4% slower than the
stage's own extraction. Run n holds the rounds to 1.35 ns and puts a
buffer halfway along the global route of a net whose driver is already
``buf_16``: the stage split two nets in its first round and had no
violation left after its fourth, and sign-off passed the electrical check.
Run n is the release layout.

Two other attempts at the crossing nets were stopped. Runs a to i had more
of them than release 2.1, because the placer had put the descriptor table
(662 flops) and part of the reader south of the macro row, where release
2.1 has them north. A placement region that held the north band's units
north of the row (run o) sent the cells outside the region's units south
and overflowed the global route (50% of the die over capacity), so it was
not kept, and the table stays south.

Release 3.0
-----------

The release layout is run n, commit 28fe559. Its sign-off run
(``signoff run signoff/batiste_fst.toml --record``, folder
``build/signoff/batiste_fst``) ended **SIGNOFF PASS**, 30 checks passed
(frozen, rebuilt, levels and record not applicable), with power_mw 69.569
against the goal of 85.0 (goals 4 of 4). Excerpt
(``runs/power_recovery/signoff_main_tree.txt``)::

   PASS  power        5 of 5 items passed, 305 s
   PASS  drc          3 of 3 items passed, 2085 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=69.569 period_ns=12.698 setup_slack_ns=0.48138 hold_slack_ns=0.11414 ...
   SIGNOFF PASS batiste_fst: 30 passed; not applicable: frozen, rebuilt, levels, record

``make signoff`` from a fresh clone of 28fe559 with an empty ``build/``
link took 2,715 s, rebuilt the netlist and DEF equal to the release sums,
and its sign-off run ended SIGNOFF PASS with 30 checks, the record check
within its bounds and the lock check not applicable in the clone; its own
checks failed only the three tclk rows at ss
(``runs/power_recovery/signoff_fresh_clone.txt``).

Power by group, against release 2.1's sign-off run (``make
release-compare``, generated tables in ``runs/power_compare_3.0.rst`` and
``runs/power_3.0.rst``). The SRAM figures rest on the macro's typical
Liberty model and are estimates.

===============================================  ===========  ===========  ==========
Group (mW)                                       Release 2.1  Release 3.0  Difference
===============================================  ===========  ===========  ==========
SRAM allowance, 8 x 5 mW (fixed)                 40.000       40.000       0.000
SRAM Liberty power, write ports (``clk0``)       15.061       0.510        -14.551
SRAM Liberty power, read ports (``clk1``)        17.399       0.510        -16.889
SRAM Liberty power, output nets and leakage      0.146        0.146        0.000
clock network                                    20.433       14.355       -6.078
sequential                                       16.136       9.157        -6.979
combinational                                    5.144        4.891        -0.253
total                                            114.319      69.569       -44.750
===============================================  ===========  ===========  ==========

What each measure gained, from the register groups and units of the same
tables:

=====  ============================================  ===========  ==========================================
Step   Measure                                       Estimate     Gained
=====  ============================================  ===========  ==========================================
1      SRAM port gates                               -31.1 mW     -31.440 mW of SRAM Liberty power
                                                                  (estimate), less the gates' own cost in
                                                                  the clock network
2      joiner stage gates                            -6 to -8 mW  -4.92 mW in the pipeline's registers
                                                                  (``product`` -1.98, samples and rows
                                                                  -1.18, ``scaled``, ``rounded`` and
                                                                  ``result`` -0.79, the word fields the
                                                                  rest)
3      word queue gate                               -2 to -3 mW  -2.06 mW in ``queue_data``
2, 3   clock network below the new gates             (in 2, 3)    -6.08 mW in all: the tree cells at the
                                                                  top level -5.32 mW, the joiner's gates
                                                                  +0.37 mW in place of its old gate's
                                                                  1.02 mW
=====  ============================================  ===========  ==========================================

Steps 2 and 3 together took the joiner from 15.57 to 7.93 mW and the tree
cells from 19.65 to 14.34 mW, 13.0 mW in all against the plan's 8 to 11 mW.
The registers of a gated stage are now clocked in 12.9% of the cycles and
the queue in 13.7%, as the gating checker measured on the RTL. Step 4, the
flow's power recovery on positive slack, was not needed and not run. The
result leaves 15.4 mW under the goal.

The enable fractions of the macro ports on the release layout's workload
run are 3.4% (write) and 2.9% (read), and each port now draws 0.064 mW
(``runs/power_compare_3.0.rst``, Macro ports).

Before and after
----------------

Release 2.1's column is its sign-off run and own checks (commit 05d2661),
release 3.0's the same on the release layout (generated by ``make
release-compare``):

.. include:: power_recovery_compare.rst

Setup at ss is 39 ps better, and at tt and ff 0.5 and 0.3 ns worse, which
lies in the paths that the new placement moved and leaves at least 3.3 ns.
Hold buffers rose from 984 to 1,082 (0.953% of cell area). The dclk tree
arrives 58 ps later at its latest register, which moved the tclk miss from
4.797 to 4.838 ns on the dclk tree. The static IR drop fell with the power.
Cell area grew by 18,763 um2 (3.2%): the 96 gate copies of the joiner, the
16 SRAM gates and their delay cells, and repair buffers on the longer
wires. The five worst setup paths at ss and hold paths at ff of each mode,
for both releases, are in ``runs/power_recovery/worst_paths.rst``.

Own checks
----------

On the release layout (main tree, ``runs/power_recovery/own_checks_main_tree.txt``):

- ``make clock-report``: 15 of 18 rows pass. Insertion at ss is rclk 2.679,
  dclk 3.346 and cfgclk 3.090 ns, skew 0.392, 0.411 and 0.398 ns. The three
  tclk rows at ss fail (4.656, 4.838 and 4.575 ns), the listed miss. Every
  SRAM clock pin is driven by its own gate, and the table of gates
  (``runs/power_recovery/clock_gates.txt``) gives each pin's latency at the
  gate and at the macro: in func at ss the dclk pins land at 2.99 to
  3.13 ns, inside the registers' 2.94 to 3.35 ns, and six rclk pins at
  2.11 to 2.24 ns, inside the registers' 2.04 to 2.43 ns. The write ports
  of bank 0 lo and bank 3 hi, at the two ends of the row and far from the
  rclk registers, land 0.20 and 0.25 ns after the latest rclk register
  (2.63 and 2.68 ns), well inside the insertion limit.
- ``make hold-buffers``: 0.953% of the standard-cell area (limit 8%).
- ``make scan-shift``: all 7,921 scan flops on the 16 chains, every chain
  shifted with no wrong bit. Every register of the design is on a chain,
  including the FULL_SCALE registers that release 2.1 kept off them.
- ``make xcheck``: 3,636 checks after the resets, no X or Z on a control
  output.
- ``make floorplan-final``: the floorplan and the 768 spare cells pass.
- ``make gating-check``: the checker passes on the workload, resets and
  partial runs.
- ``make lef-compare``: the abstract has release 2.1's outline, pins and
  obstructions; the antenna figures of 306 pins differ.
- ``make views``: the views session reads +0.480 ns of setup at ss against
  sign-off's +0.481 ns.

Not done or not checked
-----------------------

- The clock gates' test enable is never raised by a testbench run, and
  capture mode is not timed, as before.
- The SRAM power figures are estimates from the typical Liberty model. The
  macro's own behaviour with its clock stopped after a selected edge (review
  row P2) rests on a one-cell circuit simulation, and the read data's hold
  after a back-to-back read of one bank (row P3) is not covered.
- The placement region that would have kept the descriptor table north of
  the macro row was not kept (run o), so more nets cross the row than in
  release 2.1, and the routed repair's extra rounds carry them.
- Metal density and the SRAMs' insides are not checked.
