All-layer revision (release 2.0)
================================

Release 2.0 builds the block again on every layer from RTL that now holds
the FORMAT change of release 1.2. The model, testbench and RTL patches of
``eco/eco1`` became ordinary source commits (15a152a, 52e824c, e201f76),
and main's build no longer applies them. The layout adds 32 groups of spare
cells for a later metal-only change, and the abstract is written in cover
style (record ``runs/abstract_style.rst``). The flow, the clock plan, the
repair stages and the closure settings are those of release 1.1.

Spare cells, plan against placement
-----------------------------------

The plan (``flow/spare_cells.plan``, specification section Spare cells) and
what the stage placed, as the floorplan check read them:

==============================  =====================  ==================================
Item                            Plan                   Placed (check on the DEF)
==============================  =====================  ==================================
Groups                          32 in 16 units         32 of 32
Cells                           768 (24 a group)       768, 64 of each two-a-group type,
                                                       128 nand2_1, 96 nor2_1,
                                                       32 xor2_1, 32 buf_8, 32 conb_1
Distance to the group's target  50 um in x and in y    21.76 um worst (placed DEF),
                                                       38.41 um (final DEF)
Inputs tied                     every input            2,016 of 2,016 on the group's tie net
Outputs                         none connected         736 of 736 on no net
Placement status                fixed                  768 of 768 FIXED, in the final DEF too
Moved by later stages           none                   0 (placed and final DEF, same places
                                                       and orientations for all 768)
Scan                            on no chain            64 spare flops left out, 7,916 on 16 chains
==============================  =====================  ==================================

On the final DEF the targets are computed again from the moved and resized
unit cells, so the check allows 50 um more there. The groups cover 6,126
um2, 0.10% of the core, and the 64 spare flops are the only registers that
the clock report leaves out, each with its clock pin on its group's tie
net.

.. image:: all_layer_revision/spare_groups.png
   :alt: Release 2.0 layout with the 32 spare groups marked in red

Failures on the way
-------------------

- The first placement stopped in the spare stage with ``can't read
  "row_index"``: the flow sources hooks inside a procedure, so the tables
  that the stage's procedures share are now declared global.
- The floorplan check then failed on clock domains, scan coverage and scan
  enable, because the 64 spare flops reach no clock and no chain. It now
  leaves a flop out only while it is named as a spare and its SCE and SCD
  are still on a tie cell, so a spare put to use without a chain fails.
- The first plan gave two groups to each joiner lane and none to the
  joiner's other logic, the largest unit at about 15,700 cells. The plan
  was redrawn in proportion to the units' cells (one group a lane, eleven
  for the rest of the joiner), and the layout was built again from the
  detailed placement stage. The spares are placed after detailed
  placement and lie on no timed path, so the placed timing was the same
  for both plans.
- The layout tool's cover abstract lays one rectangle over the die on each
  layer, pins included. The views script now cuts each pin out (record
  Cover-style abstract).

Sign-off
--------

At placement (``make place``, ideal clocks, ss) the worst setup slack was
+0.120 ns on dclk, a joiner lane's product register, with rclk at +2.861
and cfgclk at +4.544 ns, and the routability check was clean. Global route
ended with no overflow. After its timing repair two gcells in the register
slave's gated clock nets were at full use and one beside capture was a
track short, which incremental routing cleared, and detailed routing ended
with no violation. The layout (``make final``, 3 minutes 29 seconds at 8
threads) thus went straight through. The routed repair stage read +0.154 ns of setup and
+0.113 ns of hold on its own extraction, with no overflow at global route.
The first whole sign-off run failed only two checks. The planted clock-load
and scan-enable faults went on the first scan flop in the layout's files,
which is now a spare flop with its clock and scan pins tied, so the checks
failed for another reason than the planted one. Both faults now go on a
clocked flop on a chain (6 of 6 caught, run ``build/signoff-faults20``).
The record check failed on the wire length (4,347 mm against 4,507 mm of
release 1.1) and on two more excepted endpoints (1,028 against 1,026), so
the second run renewed the record.

The second run (``signoff run signoff/batiste_fst.toml --record``, 27
minutes, folder ``build/signoff/batiste_fst``) ended with
SIGNOFF PASS:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 834 of 24451 compare points rest on 20000 random cycles
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  faults       6 of 6 items passed
   figures: synth_cells=44589 cell_area_um2=5.8771e+05 wire_length_um=4.3471e+06 power_mw=114.21
            setup_slack_ns=0.46414 hold_slack_ns=0.1106
   SIGNOFF PASS batiste_fst: 30 passed; not applicable: frozen, rebuilt, levels, record

The rtl check rests 834 of 24,451 compare points on random cycles, against
811 in release 1.2. The spare cells needed no entry in the configuration:
their open outputs leave no net with a second driver, and their tied
inputs are constants to the timer and to both equivalence checks.

The own checks on the same layout: the clock report fails only the three
tclk rows at ss, the 64 spare flops left out with their clock pins on
their tie nets; hold buffers take 0.849% of the cell area; scan shift
passes 16 chains of 7,916 flops; the four-state check passes; and
``make floorplan-final`` passes. The views session reads +0.462 ns of
setup at ss, against +0.464 ns at sign-off.

Fresh clone
-----------

``make signoff`` from a fresh clone of commit d9829e7 with an empty
``build/`` link took 35 minutes 29 seconds at 8 threads and exited with
status 2, on the tclk rows of the clock report alone:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 57 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS batiste_fst: 30 passed; not applicable: lock, frozen, rebuilt, levels
   clock_report: 3 of 18 checks failed (insertion limit 3.500 ns, skew limit 0.600 ns)
   hold_buffers: pass, hold buffers take 0.849 % of the standard-cell area, limit 8.00 %
   scan_shift: all 16 chains pass
   xcheck: pass, no control output was X or Z after the resets
   check_floorplan: all checks passed
   build/synth/batiste_fst.v: OK
   build/flow/final/batiste_fst.def: OK

The clock and hold-buffer reports equal the main tree's, and the clone's
sign-off figures equal the recorded ones (setup +0.464 ns, hold +0.111
ns). CI (``.ci/run`` in a fresh clone of d9829e7, HOME unset) passed 8 of
8 steps in 411 s.

Before and after
----------------

.. include:: all_layer_revision_compare.rst

The hold buffers per launch and capture clock are in the record Hold
buffers (``runs/hold_buffers.rst``). Setup at ss stays where release 1.2
had it. The rclk and dclk trees came out shorter, so tclk's insertion on
the dclk tree fell from 4.866 to 4.742 ns, while the cfgclk tree grew by
49 ps and its tclk copy by 243 ps, still under the dclk tree's. Utilization
rose by 0.11 points, 0.10 of them the spare cells. The wire length fell by
263 mm, because the resynthesized netlist placed differently; the ECO of
release 1.2 had added 103 mm to release 1.1's.

The table is written by ``make release-compare`` from the sign-off runs
and own checks of both releases; the release 1.2 folders are those that
``make signoff`` leaves in a checkout of commit 21169d8.

Unchecked
---------

Metal density, capture mode and the inside of the SRAMs (black boxes in DRC
and LVS) are not checked, as in release 1.2. No metal-only change was made
on the spare cells, so connecting a spare flop to a clock leaf and a reset
net, as the specification describes, has not been tried, and no chip-level
route into the cover abstract was tried. tclk's insertion delay in shift at
ss stays over its limit.
