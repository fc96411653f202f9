Test clock delivery
===================

Runs: ``build/flow-cbal`` (the old tclk line, for reference),
``build/flow-tline`` (attempt a, a new line along the south band) and
``build/flow-tline2`` (attempt a', the old route with fewer, longer
segments). All three are of the frozen RTL and include the branch balancing
of the routed repair stage. Arrivals along the line are from an extraction
with the kit's max rules at ss_100C_1v60. tclk insertion and skew are from
``make clock-report`` (VARIANT and OWN set to the run).

Budget
------

Every tclk register is reached through a functional tree behind its clock
mux, so tclk insertion is the line from the west pin to the mux plus that
tree. The measured stages at the slow corner:

===================================================  =============
Stage (ss_100C_1v60, extracted, run tline2)          Delay (ns)
===================================================  =============
tclk pin and root buffer                             0.54
line to the trunk roots, 2.9 mm in two stages        1.31
climb to the dclk mux through the central channel    0.48
dclk mux                                             0.29
dclk tree from the mux to its latest register        2.84
total                                                5.46
===================================================  =============

A clkbuf_16 on these lines takes about 0.2 ns plus 1.5 ns per pF of load,
and a millimetre of line is about 0.19 pF with the double-width rule, so the
buffer stages, not the wire's resistance, set the line's delay. The best
line over 2.9 mm is two or three such stages, 1.2 ns or more. The dclk tree
itself needs 2.9 ns or more at the slow corner to span 2.9 mm from the root
to the row's ends with a tap and two levels of local tree (runs
``clock_branch_balance``), so tclk would have to reach the mux within
3.5 - 0.29 - 2.84 = 0.37 ns to meet 3.5 ns. With the test pins on the west edge that is not reachable with
the muxes at the tree roots.

Attempts
--------

=========================================  =========================  ========
Run                                        tclk insertion at ss (ns)  Skew
=========================================  =========================  ========
old line (flow-cbal)                       5.79 (d tree)              0.432
a: line along the south band (tline)       6.20                       0.426
a': two 1,450 um segments (tline2)         **5.46**                   0.435
b: muxes at the taps                       not run, 4.3 by estimate   -
=========================================  =========================  ========

Attempt a moved the line into the middle of the south band, where met5 is
free between the straps, and gave the dclk mux its own two-stage climb
through the central channel. The line on met5 was no faster per stage
(0.49 ns per 950 um segment against 0.50 on the old route along the core
edge), and the two extra stages on the dclk branch put the dclk mux at
2.81 ns instead of 2.41 ns.

Attempt a' keeps the old route and halves the number of stages on the
trunk (``CLOCK_TEST_SPACING`` of 1,450 um): the trunk ends at 1.76 ns instead
of 1.96 ns, the dclk mux sees tclk at 2.21 ns, and the latest tclk register
arrives at 5.46 ns. It is the flow's setting now.

::

  T tclk_root        clkbuf_16   26   43   0.515 0.569
  T tclk_trunk_1     clkbuf_16 1458   38   1.036 1.145
  T tclk_trunk_2     clkbuf_16 2883   38   1.761 1.946
  T u_clock_mux_d/u_mux/A1             2.209 2.441

Attempt b, a mux at each tap with tclk on its own spine along the row, was
estimated from the same stage delays and not built: the spine from the west
pin to the east taps is 5.4 mm (about 2.9 ns with the root), and a mux as
tap driver and the local tree add about 1.4 ns, so the east end would still
arrive near 4.3 ns, and the gated branches, whose gates hang on drivers at
the fan node, would need muxes of their own. The analysis of a and b points
to the functional tree's depth as the bound, and no layout of the trees
with the muxes at their roots and the pin on the west edge gets under
about 4.5 ns at the slow corner.

At the typical and fast corners tclk meets the limit in every run (2.95 and
1.93 ns in tline2). Hold in shift and the hold-buffer share were checked on
tline2 (``make hold-buffers``: 1.23% of the standard-cell area, 62 buffers
on tclk to tclk paths). tclk stays open in the pending list with 5.46 ns.
