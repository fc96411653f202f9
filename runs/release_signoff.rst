Release sign-off
================

Release 1.1
-----------

Layout of release 1.1, built with ``make final`` in ``build/flow`` at 8
threads from the RTL of release 1.0 and the frozen outline. Sign-off:
``signoff run signoff/batiste_fst.toml --record --out
build/signoff/batiste_fst`` (34 minutes 11 seconds), whose figures are in
``runs/signoff.csv``. The project's own checks: ``make own-checks`` on the
same layout.

The first run of this release, on the layout of trial run tline3, failed on
one pin::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 1 pins over; worst clk_r_tap10/A 1.557 ns (at most 1.5)
  SIGNOFF FAIL batiste_fst (not signed off): 29 passed; failed: electrical

A clkbuf_16 at the rclk fan node drove the 3.2 mm line to the far east tap
alone. The layout tool's timer read 1.15 ns of slew at its end, so the
routed repair did not see it. Every fan line over 2.4 mm now gets a repeater
halfway (``CLOCK_FAN_REACH``), which took that slew to 0.42 ns. The second
run, on the release layout::

  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 814 of 24448 compare points rest on 20000 random cycles
  PASS  lvs          10 of 10 items passed
  PASS  faults       5 of 5 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS batiste_fst: 30 passed; not applicable: frozen, rebuilt, levels, record

================================  ==============================================
Figure                            Value
================================  ==============================================
setup slack                       +0.462 ns (func, ss_100C_1v60)
hold slack                        +0.106 ns (func and shift, ff_n40C_1v95)
hold slack in shift at ss, tt     +0.488 ns, +0.211 ns
port-register skew at ss          0.256 ns (dclk), 0.225 ns (rclk), 0.355 ns (tclk)
clock-pin slew at tt              133.79 ps
IR drop                           0.109% (vccd1), 0.081% (vssd1)
power                             116.2 mW (workload, tt)
mutants                           29 of 30, 18 of 20
coverage                          99.8% of lines, 98.5% of branches
================================  ==============================================

Own checks on the same layout: the clock report fails on the three tclk rows
at ss_100C_1v60 only (4.642, 4.865 and 4.381 ns on the trees r, d and c),
the hold buffers take 0.961% of the cell area, all 16 chains shift with 0
wrong bits, and the four-state check passes on the RTL and both netlists.

Clean-clone run
~~~~~~~~~~~~~~~

``make signoff`` from a fresh clone of commit 82eab8d with an empty
``build/`` link took 2,331 s (38 minutes 51 seconds) at 8 threads. It
rebuilt a synthesized netlist and a final DEF identical byte for byte to
the ones above, and its sign-off run ended::

  PASS  record       18 of 18 items passed
  SIGNOFF PASS batiste_fst: 30 passed; not applicable: lock, frozen, rebuilt, levels

The lock check was not applicable in the clone, since no lock folder lies
beside it. ``make signoff`` then exited with status 2, because its own
checks fail the clock report on the three tclk rows, which is the open
item. The clone's clock report equals the one above line for line, and its
hold buffers (0.961%), scan shift (16 chains) and four-state check pass.

CI (``.ci/run``) in another fresh clone of commit 82eab8d, with HOME unset:
8 steps passed, 0 failed, 449 s.

Release 1.0
-----------

Layout of release 1.0 (tag ``release-1.0``), built with ``make final`` in
``build/flow`` in 3 minutes 8 seconds at 8 threads, from the three-context
RTL and the frozen outline. Sign-off: ``signoff run
signoff/batiste_fst.toml --record --out build/signoff/batiste_fst``,
about 30 minutes, whose figures are in ``runs/signoff.csv``. The project's own
checks: ``make own-checks`` on the same layout.

::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   19 of 19 items passed
  PASS  rtl          7 of 7 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
        note: density was not checked
  PASS  goals        3 of 3 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS batiste_fst: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================  ==============================================
Figure                            Value
================================  ==============================================
setup slack                       +0.406 ns (func, ss_100C_1v60)
hold slack                        +0.061 ns (shift, ff_n40C_1v95, ts_sector[4])
hold slack in func                +0.107 ns (ff_n40C_1v95)
port-register skew at ss          0.283 ns (rclk), 0.196 ns (dclk)
clock-pin slew at tt              131 ps
IR drop (estimate)                0.109% on vccd1, 0.081% on vssd1
power (estimate)                  116.1 mW
cells at synthesis                44,025
cell area                         582,400 um2
wire length                       4.51 m
routing                           0 violations, 0 opens, 0 shorts
DRC                               236 KLayout rules, 0 markers
mutants                           29 of 30 and 18 of 20 caught
coverage                          99.8% of lines, 98.5% of branches
================================  ==============================================

The routed repair stage balanced the branches before its hold repair:

::

  eco: routed, dclk branches from 2.742 to 3.468 ns at the slow corner
  eco: dclk latest branch at 3.468 ns, 26 of 139 branches padded with 26 cells
  eco: balanced, dclk branches from 2.966 to 3.466 ns at the slow corner
  [INFO RSZ-0032] Inserted 127 hold buffers.

Own checks:

========  ==============================  ===============  ======
Clock     Insertion at ss, tt, ff (ns)    Skew at ss (ns)  Result
========  ==============================  ===============  ======
rclk      3.207, 1.738, 1.140             0.409            pass
dclk      3.496, 1.896, 1.252             0.540            pass
cfgclk    3.347, 1.755, 1.130             0.391            pass
tclk      6.021, 3.221, 2.101 (shift)     0.540 per tree   fail at ss
========  ==============================  ===============  ======

Hold buffers take 1.29% of the standard-cell area (1,428 buffers, most of
them on dclk to dclk paths, record Hold buffers), scan shift passes on all
16 chains and 7,915 flops, and the four-state check finds no unknown
control output in 3,636 checks.

Two runs before this one on the same RTL failed and decided the flow's
last settings. The first, with the outline sized afresh from the larger cell
area (5,766.10 x 1,153.28 um), had one gate copy of the bank 0 read registers
spread over 2 mm, whose tree arrived at 4.5 ns, and the repair stage padded
every dclk branch up to it (dclk 4.57 ns). The gate copies are now cut at the
span limit, the repair stage pads no branch past 3.35 ns, the fan node sits
midway between the outermost busy taps, and the outline is held at its frozen
size. The dclk insertion limit is met by 4 ps, which leaves no margin.

Not checked here: metal density (the sign-off command notes that it was not
checked), and capture mode timing.

Clean-clone run
---------------

``make signoff`` from a fresh clone of ``release-1.0`` with an empty
``build/`` link took 2,128 s (35 minutes 28 seconds) at 8 threads. Its
synthesized netlist and final DEF are byte for byte those of the run above,
and its clock report is the same. Its sign-off run gave the same figures:

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS batiste_fst: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  own-checks: failed: clock-report
  signoff: failures above

The lock check was not applicable in the clone, since no lock folder lies
beside it, and the run ended with exit status 2 on the own clock report's
tclk rows.
