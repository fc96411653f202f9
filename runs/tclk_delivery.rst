Test clock delivery
===================

Release 1.1
-----------

Thirteen layouts of the release RTL were built, twelve of them routed and measured, to bring
tclk's insertion delay in shift at ss_100C_1v60 under 3.5 ns. Each run is a
full ``make final VARIANT=NAME FLOW_SETTINGS='...'`` from synthesis with the
settings below (``build/flow-NAME``), followed by ``make clock-report``,
``make hold-buffers`` and ``signoff run ... -D layout=build/flow-NAME/final
--only timing`` (``build/own-NAME``, ``build/signoff-NAME``). The table with
every figure is ``runs/tclk_attempts.rst``, written by
``scripts/attempt_table.py``, and the pictures are in ``runs/tclk_attempts/``.
The line-driver figures and the budget that these runs test are in the
specification, section Clocks and modes.

==========  ==========================================================  ============  ============
Run         Plan and settings                                           tclk at ss    dclk at ss
==========  ==========================================================  ============  ============
(1.0)       muxes at the roots, clkbuf_16 line (release 1.0)            5.963         3.496
tapmux      a: mux at every tap, clkbuf_16 spine per band               6.213         3.674 (fail)
tapmux2     a: as tapmux, spine of clkinv_16 pairs                      7.771         3.558 (fail)
tapmux3     a: as tapmux2, spine cells kept dont_touch                  4.701         3.636 (fail)
tapinv      c: single clkinv_16 spine, an inverter ahead of each mux    4.658         3.661 (fail)
                on an inverted segment
tapinv2     c: spine taps shared by the muxes within 250 um, gate       4.799         3.578 (fail)
                groups of 8 on their own mux
tapinv3     c: as tapinv2, taps split above 300 registers               4.861         3.571 (fail)
rootinv     b: muxes at the roots, line of clkinv_4 and clkinv_16       5.678         3.497
                pairs
rootinv2    b: line of single clkinv_16 stages                          5.485         3.524 (fail)
rootinv3    b: as rootinv2, fan drivers as clkinv_4 and clkinv_16       5.462         3.500 (fail)
                pairs
rootinv4    b: as rootinv2, taps split above 300 registers              5.544         3.408
tline3      b: as rootinv4, rclk mux fed at the line's end, cfgclk      4.933         3.419
                mux from its own buffer
flow        b: as tline3, a repeater halfway along every fan line       **4.865**     3.355
                over 2.4 mm (release 1.1)
tappar      d: as tapinv3, spine and fan stages of two cells in         3.80 (tree    stopped at
                parallel                                                stage only)   global route
==========  ==========================================================  ============  ============

tclk is the largest of the three trees' figures, and dclk fails above
3.5 ns. The tclk row fails in every run, and every run meets the limit at
tt_025C_1v80 and ff_n40C_1v95.

The muxes at the taps (a and c) take the functional root and fan out of
tclk's path, but tclk must then cross 5.6 mm from the west pin on a spine
that carries the muxes' pins and stubs. The clkbuf_16 spine took about
1.0 ns a stage (tapmux). In tapmux2 the tree builder cloned the second
inverter of every pair once for each mux, which put 0.9 pF on each segment
(7.771 ns), so the line cells are kept dont_touch since then. With single
inverters (tapinv) the spine reached the east end in about 2.9 ns, and the tap mux
(0.40 to 0.62 ns, since its inputs come off long lines) and the tree below
it followed. The best of these runs reached 4.66 ns, and every one put a
mux on every functional branch, which took dclk to 3.57 to 3.67 ns and, in
most, cfgclk over 3.5 ns too. None of them is kept.

With the muxes at the roots (b), tclk crosses 2.9 mm and climbs 1.1 mm to
the dclk mux, then takes the whole dclk tree. Single clkinv_16 stages took 0.48 ns
off the clkbuf_16 line of release 1.0 (rootinv2). The latest dclk branch had been
the joiner's tap of 593 registers (rootinv2). With every tap of more than
300 registers split along the row, dclk gained 90 ps of margin (rootinv4),
and its latest register now hangs on a tap of 182 registers (tline3). The last change
(tline3) stopped feeding the rclk mux through a loop up and down the
central channel, which had made the rclk tree the latest in the tree
stage's estimate and padded the dclk mux by about 0.75 ns to match it, and took
the cfgclk mux's long wire off the line's first stage. Its sign-off run
failed on one slew, 1.557 ns at the far rclk tap against 1.5 ns, where a
clkbuf_16 at the fan node drove 3.2 mm alone (the layout tool's timer read
1.15 ns there, so the routed repair did not see it). The release layout
(``flow``) adds a repeater halfway along every fan line over 2.4 mm, which
took that slew to 0.42 ns and dclk to 3.355 ns.

The path to the latest tclk register of the release layout, without
derate::

  tclk (in)                               0.120
  tclk_root/X      clkbuf_16              0.540
  tclk_trunk_1/Y   clkinv_16              0.457
  tclk_trunk_2/Y   clkinv_16              0.364
  u_clock_mux_d/u_mux/X   mux2_4          0.392
  clk_d_root/X     clkbuf_16              0.610
  clk_d_drive3/X   clkbuf_16              0.782
  clk_d_tap3/X     clkbuf_16              0.467
  local tree, three levels                1.132
  u_table/expected_sector[6]/CLK          4.865

Hold in shift was met at all three corners in every run, and the hold
buffers stayed under 8% of the cell area (the table). The muxes at the taps
cost more hold buffers: 2.04% of the cell area in tapmux and 5.42% in
tapmux2, where tclk reached the taps of one tree up to 4 ns apart, against
0.96% in the release layout.

The last run (tappar) doubled every spine and fan stage with a second cell
on the same input and output nets, as the plan review asked. The tree
stage's estimate put the latest tclk mux at 3.80 ns, against 4.06 ns for
tapinv3 with single drivers, and the layout tool's repair then refused the
first net with two drivers at global routing (``tools/logs/parallel_drivers.txt``).
Routing added 0.55 to 0.66 ns to the tree stage's estimate in the runs with
single-inverter spines (tapmux3, tapinv, tapinv2, tapinv3),
so this plan would end near 4.4 ns even if the tools took it.

Not done: an equivalence run on a layout with muxes at the taps, since none
was kept.

Release 1.0
-----------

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
