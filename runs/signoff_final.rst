Final sign-off
==============

Runs ``build/signoff/batiste_fst`` of ``signoff run signoff/batiste_fst.toml
-j 8 --record`` on the final layout (commit a4728cb, RTL frozen at d951060),
each about 33 minutes. The first run passed 28 checks and failed only
``crossings``, on a pending row for the crossings that the flush request's
new flop had already fixed:

::

  FAIL  crossings    10 of 11 items passed
        fail pending/*: nothing fails under the pending row batiste_fst:crossings: remove the row
  SIGNOFF FAIL batiste_fst (not signed off): 28 passed; failed: crossings

The row was removed, and the second run on the same layout gave the verdict
below.

::

  PASS  crossings    10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        2 of 2 items passed
  SIGNOFF PASS batiste_fst: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of the run:

===============================  =====================================
Figure                           Value
===============================  =====================================
setup slack                      +0.539 ns (func, ss_100C_1v60)
hold slack                       +0.110 ns (shift, ff_n40C_1v95)
port-register skew               0.411 ns
clock-pin slew at tt             123 ps
IR drop                          0.109% on VDD, 0.081% on VSS (estimate)
power                            111.3 mW (estimate)
logic cells                      40,244
placed cells                     50,745
cell area                        553,792 um2
utilization                      46.5%
wire length                      4.20 m, 520,072 vias
router violations, opens, shorts 0, 0, 0
KLayout DRC                      0 markers over 236 rules
LVS                              10 of 10 items
mutants                          27 of 30 and 18 of 20 caught
===============================  =====================================

::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   19 of 19 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  ir           2 of 2 items passed
        ir drop/VDD pass 0.10872 % (at most 3), 1.96 mV at u_ingress/u_buffer/u_bank3_lo/u_macro

The project's own checks on the same layout (``make own-checks``) pass for
hold buffers (1.22% of cell area), scan shift (16 chains) and unknown
outputs, and fail for clock skew and insertion:

::

  func   dclk    d     ss_100C_1v60       4726      8      2.406      3.306    3.259    0.660  fail
  shift  tclk    d     ss_100C_1v60       4726      8      4.889      5.789    5.742    0.660  fail
  limits: insertion 3.500 ns, skew 0.600 ns, 4 of 18 checks failed

These misses, and the throughput of fragments shorter than one output word,
stand in ``signoff/pending``. Not checked: metal density (the run notes it
was not checked), the inside of the SRAM macros, and capture mode.
