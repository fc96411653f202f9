Fast speed grade
================

Release 4.0 adds a fast speed grade, dclk 86.625 MHz (11.544 ns), rclk up
to 82.5 MHz (12.121 ns) and cfgclk at dclk / 2 (23.088 ns), signed off on
the same layout as the standard grade. Each setup uncertainty is 3% of its
period and every other bar is the standard grade's
(``signoff/batiste_fst_fast.limits.toml``). This record gives the release
3.1 layout timed against the fast grade, the path classes that set the
RTL changes, the layout runs and the latency crossing that the design
review found.

Release 3.1 against the fast grade
----------------------------------

``signoff run signoff/batiste_fst_fast.toml --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
on the release 3.1 layout (run ``fast-3.1``) fails setup at ss in function
mode and passes every other item::

   fail setup/func/ss_100C_1v60: -0.91985 ns (at least 0), u_reader/jc_frag[0]$_DFFE_PP_/Q to
        u_joiner/u_setup/diff_phase[7]$_DFFE_PP_/D; 751 of 17322 endpoints miss, by 141.6 ns in all

Hold stays at +0.112 ns (ff), recovery at +3.556 ns (ss) and shift mode has
19 ns of setup; the whole table per check, mode and corner is
``runs/fast_grade/slack_3.1.rst``. ``scripts/path_classes.tcl`` lists each
failing endpoint with the cells on its worst path, their delay against
the wire's, and whether the path has points on both sides of the macro row,
and ``scripts/path_classes.py`` sorts them into classes
(``runs/fast_grade/classes_3.1.rst``):

========================================  ============================  ====  ======  =====  ==========
Start                                     End                           Ends  Worst   Depth  Cross row
========================================  ============================  ====  ======  =====  ==========
u_reader/jc_frag                          u_setup/diff_phase            3     -0.920  12     3
u_joiner/s1_b_samples, s1_past_a/b        u_lane/product                136   -0.709  22-28  0
u_joiner/arrival_lane, queue_held         s1_a/b/c_samples              59    -0.705  23-25  0
u_setup/read_pointer                      a_row, b_row, c_row           43    -0.684  19-22  0
u_table/expected_sector                   release_sector/phase/gain     29    -0.632  18-19  12
u_joiner/b_shift, a_center                queue_data/last/held/abort    375   -0.504  41-44  2
u_ingress/u_record_fifo/read_ptr          u_table/release_*             9     -0.571  22-26  9
u_lane/rounded, product                   u_lane/scaled, rounded        36    -0.467  21-30  0
u_table/stage_sector (clock gate enable)  u_table/u_gate                8     -0.333  16     8
========================================  ============================  ====  ======  =====  ==========

Every class is logic depth: cells take 97 to 100% of each worst path's
delay, and the paths that cross the macro row miss by no more than those
that do not. The port paths and the half-cycle SRAM read pass with a margin
at the fast grade (worst: det_credit +1.123 ns, the front-end inputs
+1.327 ns, the SRAM read data +1.109 ns, the detector outputs +3.190 ns).

The release 3.1 record named the stream reset's recovery into the joiner as
the worst setup path at +0.199 ns. That path is the first of the report's
asynchronous group at +4.675 ns; the worst setup path is
``u_reader/jc_frag[0]`` to ``u_joiner/u_setup/diff_phase[7]`` at
+0.199 ns, as the generated worst-path table says. Both paths are in
``runs/fast_grade/release_3.1_worst_setup.txt``, and the record text is
corrected.

Cause and changes
-----------------

The release 3.1 netlist was synthesized against the standard grade's
12.698 ns, and synthesis builds adders and multiplexer trees only as fast
as the clock asks: the worst path above is a ripple of six full adders
(0.92 ns each at ss). Synthesized against 11.544 ns, the release 3.1 RTL
placed with a dclk setup slack of -0.137 ns at ss (ideal clocks, placement
wires, run ``fast0``), on two endpoints of one class, ``queue_held`` to
``s1_a_samples``. The constraints and the flow therefore take the grade
from ``GRADE`` (``constraints/grade.sdc``), and the layout is built and
repaired against the fast grade. Three RTL changes take the worst classes
at their cause without a new stage (commit c40bebc):

==========================================  =============================================================
Class                                       Change
==========================================  =============================================================
reader to fragment setup, phase difference  The subtraction from the held reference runs beside the
(``jc_frag`` to ``diff_phase``, -0.920)     decode of ``jc_frag``, which only picks the result.
context store to context rows               Each store entry keeps its coefficient row, looked up as the
(``read_pointer`` to ``a_row``, -0.684)     context is stored, so a context leaves through a 4:1
                                            multiplexer instead of the 32-row table.
queue flags to stage 1 samples              The windows shift first and put the fill sample in place
(``queue_held`` to ``s1_*_samples``,        afterwards, so the late end flags pass two multiplexers
-0.705, and the worst class at placement)   instead of the six-level shifter (window A; in B and C the
                                            flags still choose the words and base).
==========================================  =============================================================

No stage could be added: at the fast grade the 37.5 MHz zone takes the
latency to 19.9 dclk cycles before rounding, against the bound of 20.
The descriptor table and the reader stay south of the macro row, and no
register is added where their paths cross it: those paths missed by logic
depth at the standard build, and after the fast build they pass with the
rest (section Release layout gives their slack).

Layout runs
-----------

Each run is the full flow from synthesis in the frozen outline at 8 threads
(about 5 minutes), judged by sign-off's timing checks with their own
``--out`` and by ``make clock-report``. Insertion figures are the largest
register or SRAM pin arrival at ss.

====  =========================================================================================  ==============  =================  =================
Run   Change                                                                                     Setup fast, ss  dclk, cfgclk (ns)  Verdict
====  =========================================================================================  ==============  =================  =================
a     new RTL, fast-grade synthesis and repair                                                   +0.141          3.853, 3.561       trees fail
b     routed repair frees resized cells' neighbours and takes back delay cells of late branches  not timed       3.723, 3.555       trees fail
c     ``CLOCK_GATE_FANOUT=6``                                                                    not timed       3.41 (tree stage)  stopped
d     ``CLOCK_FAN_REACH=1200``                                                                   not timed       3.62 (routed)      no gain
e     ``CTS_BUF_DISTANCE=400``                                                                   not timed       3.29 (routed)      kept
f     ``CTS_MAX_SKEW=0.5``                                                                       not timed       3.27 (tree stage)  stopped
g     crossings bounded to 1.0 ns, no hold on first synchronizer inputs in the layout            -0.488          not measured       bound too tight
h     bound 1.6 ns, first-stage D hold dropped in shift                                          +0.181          3.323, 3.041       crossing 0.937 ns
j, l  first synchronizer stages one clkbuf_2 later, up to seven on one cell                      +0.179          3.393, 3.041       clock edge 156 ps
k     a clkdlybuf4s15_1 on leaves where it fits                                                  not timed       3.578              dclk fails
m     one clkbuf_2 for at most three first stages                                                +0.179          3.384, 3.043       release
====  =========================================================================================  ==============  =================  =================

Run a met timing in both grades at once, but two functional trees missed
the insertion limit. On the tree stage's estimate the latest dclk branch
was a tap whose 96 registers (the reader's word registers and the
joiner's queue flags) spread over 355 x 420 um, and the tree builder gave
it six levels of buffers 250 um apart. At 400 um (run e) the same tap took
three levels, and the latest dclk branch came from 3.27 to 2.92 ns at the
tree stage and from 3.60 to 3.29 ns routed. Run b's repairs were kept: in
run a a clkbuf_16 that the routed repair had sized up could not be placed
among locked neighbours and was moved 39 um, which took its branch
0.29 ns later.

The latency crossing
--------------------

The design review of the change (``doc/design_review.rst``, row G1) found
that the fast grade meets the latency bound only with zero delay: in the
37.5 MHz zone the three rclk cycles of the path take 80.0 ns, and
seven dclk cycles of 11.544 ns leave 0.807 ns for the fill count's
crossing into its synchronizer, latencies of both trees, clock-to-output
and setup included. On the release 3.1 layout that crossing takes
2.236 ns at ss and 1.037 ns at tt, with a 1.2 ns hold cell on each bit, so
that some phases of rclk against dclk give 21 cycles. Neither timing nor
the zero-delay testbench shows it. ``make latency-crossing`` now measures
it on sign-off's extraction and fails above the grade's limit
(``runs/fast_grade/latency_crossing_3.1.txt``).

The hold cells came from the layout constraints, where tclk runs on every
tree and scan_en is free, so the first synchronizer stage's D input looked
like a tclk path between two trees. In function that path is a crossing
without a hold check, and in shift the scan flop stores its scan input.
Run g took the hold check off those inputs in the layout constraints
only, and sign-off's shift mode then failed their hold by 0.015 ns at ff:
sign-off times the D input's hold in shift although the flop does not
store it. Shift mode now drops that check on the first stages, with the
reason in ``constraints/shift.sdc``. A 1.0 ns bound on the crossing's data
path (run g) could not be met, since clock-to-output and setup alone take
about 1.4 ns at ss; 1.6 ns is met. In run h the crossing came to 0.937 ns
at ss on the worst bit, where the count's rclk tap is padded and the
synchronizer's dclk leaf is early. The routed repair now puts one delay
cell ahead of the first stages on each leaf, the longest that keeps them
inside the insertion limit; a clkdlybuf4s15_1 (run k) took a leaf to
3.578 ns, so every leaf takes a clkbuf_2. One clkbuf_2 on seven first
stages gave their clock pins a 156 ps edge at tt, over sign-off's 150 ps
(the record runs of run l failed the clocks check on it), so each drives
three at most (run m, the release).

Release layout
--------------

The release layout is commit cf042c5's (``runs/release_4.0.sha256``). Both
configurations judged it with ``--record``:

==============================================  =======================  ============================================
Figure                                          Standard grade           Fast grade
==============================================  =======================  ============================================
Verdict                                         SIGNOFF PASS, 30 checks  SIGNOFF OPEN, 29 checks, bench open (listed)
Setup at ss, func, worst of all paths (ns)      +0.048                   +0.048
Setup at ss, func, dclk paths (ns)              +1.298                   +0.179
Setup at ss, func, rclk and cfgclk paths (ns)   +1.800, +5.547           +0.624, +3.683
Hold, worst of both modes and all corners (ns)  +0.109                   +0.109
Power on the workload run (mW)                  71.839                   73.648
Coverage, lines and branches                    99.8%, 98.5%             99.7%, 98.3%
Mutants                                         28 of 30, 18 of 20       28 of 30, 18 of 20
Latency, testbench (dclk cycles)                19                       20
==============================================  =======================  ============================================

The worst setup path of both grades is the fill count's crossing under its
1.6 ns bound, which does not depend on the grade. The own checks on the
same layout (``make clock-report``, ``hold-buffers``, ``latency-crossing``,
``read-hold``, ``scan-shift``, ``xcheck``, ``floorplan-final``):

- insertion at ss with SRAM pins: rclk 2.608, dclk 3.384, cfgclk 3.043 ns,
  skew 0.291, 0.496, 0.413 ns; tclk on the dclk tree 4.899 ns (the listed
  miss; release 3.1: 4.945 ns),
- hold buffers 0.852% of the cell area (1,129),
- the fill count's crossing at ss 0.317 to 0.766 ns against the fast
  grade's 0.807 ns (tt 0.314, ff 0.168 ns at most), the record pointer
  leading by 11.36 ns,
- read data hold +0.494, +0.261, +0.140 ns at ss, tt and ff, half-cycle
  setup at ss in the fast grade +1.259 ns,
- 8,109 flops on 16 chains with 0 wrong bits, 3,636 four-state checks with
  0 unknown, the floorplan and spare rules.

The latency crossing passes with 0.041 ns in hand at ss on its worst bit,
which is thin: a layout that takes the rclk tap of the counts later or the
dclk leaf of that bit earlier can fail it, and the check then says so.

At the fast grade the paths that cross the macro row keep +0.359 ns at ss
(``u_reader/jw_last`` to ``u_joiner/jq_space``) against +0.179 ns for the
joiner's own paths, so the table and reader stay where they are and no
register is added at the crossing (``runs/fast_grade/classes_4.0.rst`` has
the port paths and the SRAM read). Before and after against release 3.1 are
``runs/fast_grade_compare_standard.rst`` and
``runs/fast_grade_compare_fast.rst``, the release 3.1 layout judged in the
fast grade with release 4.0's constraints; the five worst paths of each
are ``runs/fast_grade/worst_paths.rst``.
