Clock branches balanced on the routed wires
===========================================

Runs: the layout of commit a4728cb (``build/flow``, before) and the same
routed database repaired again by the routed design repair stage with the
new branch balancing step (``build/flow-cbal``, after, commit of this
record). Both are of the frozen RTL. Branch arrivals come from
``scripts/clock_branches.tcl``, at the tree stage on the flow's own
placement estimate and on the routed layouts from an extraction with the
kit's rules of each corner. The per-branch table is
``runs/clock_branch_table.rst``, written by ``scripts/branch_table.py``.

Cause
-----

The tree stage pads the early branches on estimated wires, and the layout is
judged on extracted ones. Every dclk branch arrives later on the routed
layout than the tree stage saw, by 0.12 to 0.36 ns at ss_100C_1v60 (0.24 ns
on average), and the far branches move most:

=====================  ========  ==========  =================
Distance from root     Branches  Mean move   Of which upstream
=====================  ========  ==========  =================
0 to 500 um            35        +0.207 ns   +0.155 ns
500 to 1,000 um        71        +0.244 ns   +0.175 ns
1,000 to 1,500 um      29        +0.289 ns   +0.188 ns
=====================  ========  ==========  =================

"Upstream" is the move of the branch input, that is of the root, the fan
driver and the long line to the tap or clock gate. The long lines are
priced at about half of their extracted capacitance by the estimate:

::

  net                   estimate    extracted
  clk_d_drive2_clock    0.175 pF    0.350 pF   (1,250 um line to tap 2)
  clk_d_gates0_clock    0.195 pF    0.429 pF   (line to the descriptor table gates)
  clk_d_root_clock      0.050 pF    0.090 pF

A clkbuf_16 at the slow corner takes about 0.2 ns plus 1.5 ns per pF, so the
missing 0.18 to 0.23 pF on a far line costs 0.27 to 0.35 ns, while a near
line hardly moves. The remaining 0.05 to 0.1 ns come from the local trees
below the taps and gates, whose wires route on met1 to met3 with detours.
The latest registers were those of taps 2 and 3 and of the descriptor
table's gates, all 1,000 to 1,250 um west of the root.

Fix
---

The routed design repair stage (``flow/eco.tcl``) now measures each branch
of rclk, dclk and cfgclk on the slow corner's extraction of the routed
layout, puts delay cells at the input of every branch that is earlier than
0.25 ns (``ECO_CLOCK_SPREAD``) below the latest branch of its clock,
legalizes them with all other cells locked, routes the changed nets again,
extracts again and only then repairs slew, setup and hold. No branch is
made later than the latest branch, so the insertion delay does not grow.

::

  eco: routed, dclk branches from 2.665 to 3.285 ns at the slow corner
  eco: dclk latest branch at 3.285 ns, 82 of 135 branches padded with 82 cells
  eco: balanced, dclk branches from 2.894 to 3.285 ns at the slow corner

Result
------

Own clock report (``make clock-report``), slow corner:

========  ===================  ===================
Clock     Before (a4728cb)     After (flow-cbal)
========  ===================  ===================
rclk      2.615 ns, 0.544 ns   2.618 ns, 0.432 ns
dclk      3.306 ns, 0.660 ns   3.307 ns, 0.420 ns
cfgclk    3.167 ns, 0.456 ns   3.167 ns, 0.409 ns
========  ===================  ===================

Each entry is the latest insertion and the skew. At the typical and fast
corners dclk's skew fell from 0.375 to 0.269 ns and from 0.251 to
0.195 ns. The worst setup slack in the stage's own timing stayed at
+0.324 ns, and hold at +0.113 ns.

Not done here: the clock nets were not routed first on fixed layers. The
balancing step measures the wires that sign-off judges, so the difference
between estimate and extraction no longer reaches the skew, and a
non-default rule on met3 to met5 would only shift that difference. The
mux at the root of each tree is now a mux2_4 (``CLOCK_MUX_CELL``). It drives
only its root buffer, and the change took 0.02 ns off each tree (dclk
3.285 ns in ``build/flow-tline``).
