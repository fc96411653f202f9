Release 1.2 ECO: FORMAT register
================================

Release 1.2 adds FORMAT.SYMMETRIC (interface, section Output format) by an
ECO on the routed release 1.1 database. The patched RTL was synthesized
with the release script, and the cones of the ten register inputs that the
new register reaches were copied into the layout: the eight bit-0
``det_data`` registers, ``axi_rdata[0]`` and FORMAT itself. Every release
cell stayed locked in place. The figures below come from the runs named in
the last table, on the ECO layout of ``make eco`` (``build/eco1/flow/final``).

.. image:: eco1/eco_cells.png
   :alt: ECO layout with the added cells in red and the removed cells in blue

The added cells (red) gather in the register slave at the west end and at
the detector's output registers in the north centre. The row of red cells
running west from the register slave holds the repair buffers of the long
read-address and FORMAT nets. Removed cells (blue) are the old next-state
logic of the same registers.

Size of the change
------------------

=============================  =======  ==================================================
Figure                         Value    Source
=============================  =======  ==================================================
Cells copied by the patch      269      268 gates and the FORMAT flop (``build/eco1/patch.log``)
Port inverter                  1        ``axi_arvalid`` enters through an inverter, so a second one gives the true signal
Repair buffers, slew and cap   102      100 nets; 149 of the 255 cells with a violation before repair were copied ones
Repair buffers, setup          5        ``axi_wready``, whose ``w_full`` net took new loads
Hold buffers                   1        none on release paths, since hold was repaired at zero margin
Cells added                    378      sign-off frozen check, goal at most 540
Cells removed                  186      sign-off frozen check, goal at most 186
Cells resized                  0        sign-off frozen check, goal 0
Cells moved                    0        sign-off frozen check, goal 0
Nets rerouted                  2,184    sign-off frozen check, goal at most 2,880
=============================  =======  ==================================================

The patch changed the pins of 737 nets (``eco1_rerouted.txt`` of the ECO's
reports). The sign-off check counts every net whose wires differ from
release 1.1, and the router also moved the wires of neighbouring nets
while it routed the new ones, which brings the count to 2,184.

Before and after
----------------

================================================  ===================  ===================
Figure                                            Release 1.1          Release 1.2 (ECO)
================================================  ===================  ===================
Setup slack, func, ss / tt / ff (ns)              +0.462 / 3.750 /     +0.463 / 3.715 /
                                                  4.626                4.614
Setup slack, shift, ss (ns)                       +19.509              +19.460
Hold slack, func, ss / tt / ff (ns)               +0.481 / 0.211 /     +0.481 / 0.211 /
                                                  0.106                0.106
Hold slack, shift, ss / tt / ff (ns)              +0.488 / 0.211 /     +0.488 / 0.211 /
                                                  0.106                0.106
Hold buffers (share of cell area)                 1,149 (0.961%)       1,150 (0.960%)
DRC markers, router violations                    0, 0                 0, 0
Antenna violations                                0                    0
Static IR drop, vccd1                             0.109%               0.109%
Insertion delay at ss, rclk / dclk / cfgclk (ns)  3.151 / 3.355 /      3.151 / 3.356 /
                                                  3.117                3.154
Insertion delay at ss, tclk r / d / c (ns)        4.642 / 4.865 /      4.643 / 4.866 /
                                                  4.381                4.417
Skew at ss, r / d / c trees (ns)                  0.410 / 0.460 /      0.410 / 0.460 /
                                                  0.408                0.409
Power (mW)                                        116.2                116.3
Cell area (um2)                                   579,974              581,119
Wire length (mm)                                  4,507                4,610
================================================  ===================  ===================

The cfgclk tree's latest pin moved by 37 ps at ss, since the FORMAT flop
joined a leaf and that leaf's wire was routed again. The new paths have
wide margins on sign-off's parasitics (``make eco-paths``):

.. code-block:: text

   FORMAT to det_data       setup ss_100C_1v60   slack   4.260 ns
   FORMAT to det_data       hold  ff_n40C_1v95   slack   1.119 ns
   FORMAT to axi_rdata      setup ss_100C_1v60   slack  18.853 ns
   write decode to FORMAT   hold  ff_n40C_1v95   slack   0.218 ns
   lanes to det_data        hold  ff_n40C_1v95   slack   0.176 ns

Proof that nothing else changed
-------------------------------

The ECO's routed netlist, with the FORMAT flop replaced by a constant 0,
was compared with release 1.1's routed netlist register by register
(``make eco-equiv``). The same comparison with the flop held at 1 must
fail, and it does, on the eight ``det_data`` bits and ``axi_rdata[0]``:

.. code-block:: text

   format0: EQUIVALENT (mode strict)
   format1: NOT-EQUIVALENT (mode strict)
     diagnosis (unchecked): points that differ, with registers paired by name
     or behaviour (9): u_output/det_data[0]$_DFFE_PN0P_:data, ...

The sign-off run proved every register of the ECO layout against the
resynthesized netlist (its ``points.txt`` is empty). Its check against the
patched RTL rests 811 of 24,451 compare points on random cycles, as release
1.1's did (814 of 24,448).

What failed on the way
----------------------

- The first ECO run fed the copied read-address logic from the port nets of
  ``axi_araddr[4]``, ``[6]``, ``[7]``, ``[9]`` and ``axi_arvalid`` where
  those ports enter through a clock buffer or an inverter, and sign-off's
  electrical check failed ``port_buffers``. The script now takes the
  buffer's output, or adds an inverter behind an inverting one.
- Hold repair at the flow's 0.05 ns margin put 41 buffers on rclk paths
  into ``u_capture`` that meet hold at sign-off (+0.106 ns worst) and that
  the change does not touch. At zero margin the ECO adds one.
- The first bound on rerouted nets (1,000, from the patch's own nets) failed
  at 2,184 in the first sign-off run, which also failed its planted faults
  because their paths named an old layout folder. The bound is now 5% of the
  block's nets, with the reason in the configuration.
- The floorplan check could not trace scan chains through hold delay cells,
  so it failed on any routed DEF, release 1.1's included. It now follows
  them, and passes on the ECO layout (16 chains, 7,916 flops).
- The LEF is not identical to release 1.1's. Its pins keep their shapes,
  order and layers, but ``scan_out[13]``'s antenna figures changed, because
  the router moved that net's wire to make room, and the obstructions,
  which are the routed metal itself (507,970 shapes), differ in 1,784 added
  and 1,646 removed shapes where the ECO routed. Holding port nets out of
  the router was not tried.

Not checked
-----------

Metal density, capture mode and the inside of the SRAMs (black boxes in DRC
and LVS), as in release 1.1. tclk's insertion delay in shift at ss stays
over its limit (4.866 ns against 3.5 ns), the open item of release 1.1.

Release run
-----------

``make signoff`` from a fresh clone of commit 21169d8 with an empty
``build/`` link took 3,457 s at 8 threads. It rebuilt the release 1.1
netlist and final DEF, which matched ``eco/eco1/release.sha256``, built an
ECO DEF identical to the one above, and ended its sign-off run with these
lines (the line of the lock check, which was not applicable in the clone, is
left out):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  bench        18 of 18 items passed, 35 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  crossings    10 of 10 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  grid         7 of 7 items passed, 180 s
   PASS  macros       7 of 7 items passed, 204 s
   PASS  coverage     3 of 3 items passed, 216 s
   PASS  antenna      1 of 1 items passed, 231 s
   PASS  mutants      2 of 2 items passed, 258 s
   PASS  gatesim      24 of 24 items passed, 268 s
   PASS  parasitics   3 of 3 items passed, 270 s
   PASS  electrical   19 of 19 items passed, 272 s
   PASS  slack        42 of 42 items passed, 274 s
   PASS  corners      12 of 12 items passed, 276 s
   PASS  placement    4 of 4 items passed, 291 s
   PASS  power        5 of 5 items passed, 348 s
   PASS  constrained  19 of 19 items passed, 420 s
   PASS  clocks       16 of 16 items passed, 421 s
   PASS  exceptions   3 of 3 items passed, 422 s
   PASS  sdc          23 of 23 items passed, 422 s
   PASS  frozen       7 of 7 items passed, 451 s
   PASS  ir           2 of 2 items passed, 557 s
   PASS  routing      6 of 6 items passed, 725 s
   PASS  rtl          7 of 7 items passed, 1195 s
   PASS  lvs          10 of 10 items passed, 1272 s
   PASS  drc          3 of 3 items passed, 2100 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       5 of 5 items passed, 67 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS batiste_fst_eco1: 31 passed; not applicable: lock, rebuilt, levels

Its own checks failed only the clock report's three tclk rows at ss and the
LEF comparison, as listed above.

Runs
----

==========================================  ===========================================  ==============================================
Figures                                     Folder                                       Command
==========================================  ===========================================  ==============================================
Patch size, repairs, routing                ``build/eco1/flow/logs``, ``build/eco1``     ``make eco``
Sign-off, release 1.2                       ``build/signoff/batiste_fst_eco1``           ``signoff run signoff/batiste_fst_eco1.toml --record``
Sign-off, release 1.1                       ``build/signoff/batiste_fst``                ``signoff run signoff/batiste_fst.toml --record``
Clock report, hold buffers, scan, xcheck    ``build/eco1/own``                           ``make eco-own-checks``
New paths                                   ``build/eco1/own/eco_paths.txt``             ``make eco-paths``
Equivalence with release 1.1                ``build/eco1/equiv``                         ``make eco-equiv``
LEF comparison                              ``build/eco1/handoff``                       ``make eco-lef-check``
==========================================  ===========================================  ==============================================
