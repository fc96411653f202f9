SRAM ports at rest and read data hold
=====================================

Release 3.1 removes review row P2 by design and brings row P3 under
sign-off's hold check, as an all-layer revision of release 3.0 (commit
28fe559). This record gives the hold check of release 3.0's layout with the
new SRAM views, the choice of fix, the layout runs, the placement region
trial and the release figures.

The change
----------

Every SRAM port gate now passes the edge after each selected cycle (the
port's enable ORed with a trailing flag, the enable of the cycle before),
and a stream reset sets the flags, so a port clock stops only after a
deselected edge. In scan shift the gates are open and the chip selects are
held off. The RTL change is commit 030f785, and the specification's section
Clock gating gives the rule, its cases and the rules for stopping the
clocks. The gating checker learned the rule (``make gating-check``, nine
runs), and ``make gating-mutants`` catches a mutant without the trailing
term on either port (``doc/verification.rst``, section Clock gating
checks).

On the workload the write ports now take an edge in 6.98% of the rclk
cycles, against 3.36% selected, and the read ports in 5.82% of the dclk
cycles, against 2.91% selected (``build/gating/fractions.txt``). A write
port takes a trailing edge after every selected cycle, because the banks
rotate on every word.

Read data hold before the fix
-----------------------------

The SRAM views gained a 0 ns ``rising_edge`` arc from each read clock to
its read data (commit b8b95ed, ``doc/sram_views.rst``, section Read data
change). Sign-off's slack check was then run on release 3.0's layout
(``signoff run signoff/batiste_fst.toml --only slack -D
layout=<release 3.0 final folder>``). It failed in both modes at every
corner, and every failing endpoint is a read register
(``runs/sram_port_rest/signoff_before_excerpt.txt``)::

   fail hold/func/ss_100C_1v60: -0.24936 ns (at least 0), u_ingress/u_buffer/u_bank2_lo/u_macro/dout1[24] to u_ingress/u_buffer/g_read[2].word[24]$_DFF_P_/D; 18 of 17167 endpoints miss
   fail hold/func/tt_025C_1v80: -0.17053 ns (at least 0), ...; 22 of 17167 endpoints miss
   fail hold/func/ff_n40C_1v95: -0.13413 ns (at least 0), ...; 27 of 17167 endpoints miss

``make read-hold`` on that run's extraction gives the same figures and the
five worst paths at each corner
(``runs/sram_port_rest/read_hold_before_<corner>.txt``); it fails, as a
check should on that input. On the worst path at ss the macro's read clock
reaches ``clk1`` at 2.807 ns, straight from its gate, while the read
register's clock reaches it at 3.261 ns through its bank's gate and a
local tree of two more buffers. The tree stage pads each SRAM gate to 0.3 ns
ahead of its clock's mean register arrival, and the read registers sit
behind gates of their own, so the read clock leads its registers by about
0.45 ns at ss.

The choice
----------

Two fixes were open: the read port's clock arriving after its read
registers, or delay on the read data nets.

- A later read clock would have to reach ``clk1`` after the latest read
  register of its bank. The read registers are among the latest dclk sinks
  (3.26 to 3.54 ns at ss on the first release 3.1 layout), so the SRAM pins
  would set a new insertion maximum over the 3.5 ns limit, lengthen the
  tclk miss by as much, and move the macros' input hold by the same amount.
- Delay on the data nets leaves the clock trees alone. It costs hold
  buffers and half-cycle setup on the read path.

The second was taken: the flow's hold repair sees the arc through the
run-time views and delays the read data where it needs to. No trial of the
first was run, because its insertion delay alone breaks a target.

========================================  ====================  ====================
Read paths, sign-off extraction           Release 3.0 layout    Release 3.1 layout
========================================  ====================  ====================
Worst hold at ss_100C_1v60                -0.249 ns (18 ends)   +0.541 ns
Worst hold at tt_025C_1v80                -0.171 ns (22 ends)   +0.275 ns
Worst hold at ff_n40C_1v95                -0.134 ns (27 ends)   +0.141 ns
Half-cycle setup at ss_100C_1v60          +1.986 ns             +1.651 ns
Hold cells on the read data               0                     60 on 50 of 256 inputs
========================================  ====================  ====================

The release 3.0 column is release 3.0's layout with the new views, the
release 3.1 column the release layout (``make read-hold`` on the record
run's extraction, ``runs/sram_port_rest/read_hold_after_<corner>.txt``).
The hold cells were counted on the final DEF by tracing each read
register's D input back to its macro pin. The read data hold is an
estimate, since it rests on the 0 ns arc.

Layout runs
-----------

Run a, the first full flow of the release 3.1 RTL, placed the design anew
with the release 3.0 settings. Its clock report failed dclk (3.536 ns) and
cfgclk (3.728 ns, skew 0.734 ns) at ss. The latest registers were a bank 2
read register and a cfgclk write data register, each below a local tree of
three or four small buffers with slow edges (0.68 ns at a clkbuf_8 driving
0.26 pF), because the placer spread those branches' registers wider than in
release 3.0. The routed repair now sizes up every buffer of a branch that
arrives after the pad limit (3.35 ns) before it pads the others (commit
c2260bb). In run b that took the dclk branch from 3.498 to 3.377 ns and the
cfgclk branch from 3.654 to 3.359 ns on the stage's extraction, and the
clock report passed every functional row (dclk 3.437, cfgclk 3.393 ns).
While run a ran, a second make in the same folder ran its stages from the
tree on at the same time, so those stages were run again alone before any
figure was taken.

Run b's sign-off failed the antenna check on one net, ``addr0[8]`` into
two macros, at 404 against 400 on met3. The layout tool's check passed it,
because it credits the driver's diffusion (required ratio 2,778) to a met3
piece that only a higher metal joins to the driver. A new stage after the
routed repair runs the open tool's check_antennas on the repaired DEF and
puts a repeater ahead of the macro pins of every net that it lists (commit
e11e0cb). On the release layout it listed that one net, put two repeaters
ahead of its macro pins, and the sign-off antenna check passed.

Placement region trial
----------------------

Release 3.0 left the descriptor table and part of the reader south of the
macro row. Its trial region (run o of release 3.0) held every north-band
unit north, 424,659 um2 of cells, and the placer then kept every other cell
out of the north band: 54,526 um2 of top-level and south cells went south,
7,211 nets had to cross the south band's edge against 1,131 tracks, and
half the die overflowed. The region was the cause, not its density.

``flow/row_regions.tcl`` (used as ``MACRO_PLACEMENT_TCL``) sizes a region
from its cells' area at the placement density with 30% slack and stands it
on the macro halo at the core's centre. Two trials ran to global route at
4 threads:

==================================================  =============  ==========  ===========================================
Trial                                               Region         Wire (mm)   Global route
==================================================  =============  ==========  ===========================================
release 3.1 layout, no region                       none           6,343       no overflow; 5.5% of the die over 100%
1: ``u_table``, ``u_reader`` north (58,626 um2)      762 x 200 um   10,880      1,435 nets across the south band's edge against 1,131 tracks; 33% of the die over
2: as 1, and the south units south (35,807 um2)      2 regions      12,031      2,326 nets across; 1,321% at the central channel; 37% over
==================================================  =============  ==========  ===========================================

In trial 1 the table and reader went north, but they pulled the record
FIFO (all 690 cells) and part of capture north after them, since the FIFO
read sides feed them, and capture's write data then had to cross the row
to the write ports. Trial 2 held the south units south as well, and the
nets between the two regions then all met at the central channel. Neither
was kept: both overflowed. Trial 1 is run with ``make
build/flow-north/keys/5_1_grt.done VARIANT=north
FLOW_SETTINGS='MACRO_PLACEMENT_TCL=/path/to/repo/flow/row_regions.tcl
NORTH_REGION_UNITS=u_table,u_reader NORTH_REGION_HEIGHT=200
SOUTH_REGION_HEIGHT=0 ROW_REGION_SLACK=1.3 NUM_CORES=4'``, and trial 2
with ``SOUTH_REGION_HEIGHT=200``. The first trial ran with an earlier copy
of the script that made the north region only, with the same sizes.

Release 3.1
-----------

The release layout is run b with the antenna stage, commit a059c41. Its
sign-off run (``signoff run signoff/batiste_fst.toml --record``, folder
``build/signoff/batiste_fst``) ended **SIGNOFF PASS**, 30 checks passed
(frozen, rebuilt, levels and record not applicable), power_mw 72.395
against the goal of 85 (``runs/sram_port_rest/signoff_main_tree.txt``).
The run before it, on the same layout, failed only the fault check
``reset_lost_at_bvalid``: one more buffer between ``axi_bvalid`` and the
register slave's reset synchronizer kept the planted fault's cone of eight
cells from reaching the first stage, so the fault did nothing. Buffers and
inverters no longer count to that depth (commit 1448e0c), and the fault
check then passed.

===========================================  =====================  =====================
Figure                                       Release 3.0            Release 3.1
===========================================  =====================  =====================
Power on the workload run (mW)               69.569                 72.395
SRAM Liberty power, write / read ports (mW)  0.510 / 0.510          1.059 / 1.027
Clock network (mW)                           14.355                 15.845
Setup at ss, func (ns)                       +0.481                 +0.199
Hold at ff (ns)                              +0.114                 +0.112
Hold buffers                                 0.953% (1,082)         0.824% (1,000)
Insertion at ss: rclk, dclk, cfgclk (ns)     2.679, 3.346, 3.090    2.680, 3.437, 3.393
tclk insertion at ss, d tree (ns)            4.838                  4.945
Cell area (um2)                              606,477                613,825
Wire (mm)                                    4,695                  5,068
===========================================  =====================  =====================

The trailing edges cost 1.07 mW in the SRAMs' Liberty power against release
3.0, about what the review foresaw. The power report puts the cost of all
port edges outside enabled cycles at 1.035 mW (``runs/power_3.1.rst``). The clock network rose by 1.49 mW, from the new placement's
trees and the local trees that the routed repair sized up. Setup at ss is
now set by the fragment setup's phase difference, from ``u_reader/jc_frag[0]``
to ``u_joiner/u_setup/diff_phase[7]`` (+0.199 ns, dclk group of
``timing/func/ss_100C_1v60/setup.rpt``). An earlier text of this record named
the stream reset's recovery into the joiner, which is the first path of that
report but sits in the asynchronous group at +4.675 ns (see
``runs/fast_grade.rst``). The
full comparison is ``runs/sram_port_rest_compare.rst`` and the five worst
setup and hold paths of each mode are ``runs/sram_port_rest/worst_paths.rst``.
The clock report's SRAM gate table of the release layout is
``runs/sram_port_rest/clock_gates.txt`` (release 3.0's is
``runs/power_recovery/clock_gates.txt``).

``make signoff`` in a fresh clone of a059c41 with an empty ``build/`` link
took 4,132 s while the record run and CI shared the machine. It rebuilt the
netlist and final DEF equal to ``runs/release_3.1.sha256``, its sign-off
run ended SIGNOFF PASS with 30 checks (record 18 of 18 within bounds, lock
not applicable in the clone), and its own checks failed only the three
tclk rows of the clock report, so the make exited with status 2
(``runs/sram_port_rest/signoff_fresh_clone.txt``). ``.ci/run`` in a fresh
clone of 7b769b5 with HOME unset passed 10 of 10 steps in 587 s.

Not checked
-----------

- No circuit simulation of the macro was run for the held word line or
  the rest state, and none is kept. The design no longer relies on one.
- The read data change is timed with a 0 ns arc, which no measurement of
  the macro supports or refutes.
- A stop of rclk in its high phase, capture mode, resets during scan shift
  and the switching of ``test_mode`` are not run; the integration notes
  give rules for them.
- Metal density and the SRAMs' insides are not checked.
