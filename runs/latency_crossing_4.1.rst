Latency crossing on the release 4.1 layout, timed as sign-off
=============================================================

The latency bound leaves 0.807 ns at the fast grade for the fill count's
crossing from ``u_ingress/u_capture/fill_gray`` into the first stage of
``u_ingress/u_fill_sync`` (specification, section Speed grades). Until
now ``make latency-crossing`` put one ideal-edge clock on the rclk and
dclk pins and read neither the 5% derates of ``constraints/common.sdc``
nor dclk's setup uncertainty. It measured 0.766 ns at ss on the worst bit
and passed the fast grade with 0.041 ns in hand, which is a nominal
figure against a budget that sign-off would judge with both margins.

The check now times the crossing as sign-off times setup: propagated
clocks, the derates of ``common.sdc`` (late on the rclk tree and the data
path, early on the dclk tree) and each grade's dclk setup uncertainty from
``constraints/grade.sdc``. The record pointer's lead is timed the same way,
its latest crossing against the earliest fill count bit from a hold timing
(early derates on the rclk tree and data, late on the dclk tree). The
layout is release 4.1's, unchanged. On it the fast grade misses its
budget at ss_100C_1v60 by 0.616 ns and at tt_025C_1v80 by 0.022 ns.

Runs
----

The layout database and extraction come from a sign-off run of the
release 4.1 layout, and the check and its faults ran on that run's folder:

.. code-block:: sh

   signoff run signoff/batiste_fst_fast.toml --only slack -j 4 --out /var/cache/batiste_fst/lc/signoff_fast
   make latency-crossing LATENCY_RUN=/var/cache/batiste_fst/lc/signoff_fast OWN=/var/cache/batiste_fst/lc/own
   make latency-crossing-faults LATENCY_RUN=/var/cache/batiste_fst/lc/signoff_fast OWN=/var/cache/batiste_fst/lc/own

The sign-off run passed slack (42 of 42 items, setup +0.048 ns, hold
+0.109 ns) in 216 s, and the check took 88 s for the three corners. Both
grades are judged on this one extraction, because they share the layout
and its extraction rules. The output is in
``runs/latency_crossing_4.1/`` (``check.txt``, each bit at ss and tt in
``bits_ss_100C_1v60.txt`` and ``bits_tt_025C_1v80.txt``, and
``faults.txt``).

.. code-block:: text

   latency_crossing: ss_100C_1v60 fast     fill count 1.423 ns (u_ingress/u_fill_sync/stage[0][23]) against 0.807 ns, margin -0.616 ns; launch 2.545 + data 0.793 - capture 2.956 + setup 0.695 + uncertainty 0.346: fail
   latency_crossing: tt_025C_1v80 fast     fill count 0.829 ns (u_ingress/u_fill_sync/stage[0][23]) against 0.807 ns, margin -0.022 ns; launch 1.402 + data 0.388 - capture 1.628 + setup 0.321 + uncertainty 0.346: fail
   latency_crossing: ff_n40C_1v95 fast     fill count 0.626 ns (u_ingress/u_fill_sync/stage[0][23]) against 0.807 ns, margin +0.181 ns; launch 0.941 + data 0.244 - capture 1.085 + setup 0.180 + uncertainty 0.346: pass

Results
-------

The worst bit is ``stage[0][23]`` at every corner. Launch is rclk's late
arrival at ``fill_gray[23]``, data its clock-to-output and wire, capture
dclk's early arrival at the first stage, and the crossing is launch plus
data less capture plus setup and uncertainty (all in ns).

============  ========  ========  ======  =======  ======  =====  =======  =====  ===========
Corner        Grade     Crossing  Budget  Margin   Launch  Data   Capture  Setup  Uncertainty
============  ========  ========  ======  =======  ======  =====  =======  =====  ===========
ss_100C_1v60  standard  1.458     8.885   +7.427   2.545   0.793  2.956    0.695  0.381
ss_100C_1v60  fast      1.423     0.807   -0.616   2.545   0.793  2.956    0.695  0.346
tt_025C_1v80  standard  0.864     8.885   +8.021   1.402   0.388  1.628    0.321  0.381
tt_025C_1v80  fast      0.829     0.807   -0.022   1.402   0.388  1.628    0.321  0.346
ff_n40C_1v95  standard  0.661     8.885   +8.224   0.941   0.244  1.085    0.180  0.381
ff_n40C_1v95  fast      0.626     0.807   +0.181   0.941   0.244  1.085    0.180  0.346
============  ========  ========  ======  =======  ======  =====  =======  =====  ===========

At ss every one of the 40 bits misses the fast budget. The shortest,
``stage[0][16]``, takes 0.973 ns.

The record pointer leads at every corner. Its latest crossing is
``u_write_to_read/stage[0][1]``'s, and the earliest fill count bit is
``stage[0][16]``. That figure is negative because the dclk tree reaches
the first stage later than the new value reaches its D input, so a dclk
edge up to 0.557 ns ahead of rclk's edge at the pins can take it at ss:

============  ========  ===============  =====================  ========
Corner        Grade     Record pointer   Earliest fill count    Lead
============  ========  ===============  =====================  ========
ss_100C_1v60  standard  1.189            -0.557                 +10.952
ss_100C_1v60  fast      1.154            -0.557                 +9.833
tt_025C_1v80  standard  0.709            -0.389                 +11.600
tt_025C_1v80  fast      0.674            -0.389                 +10.481
ff_n40C_1v95  standard  0.561            -0.285                 +11.853
ff_n40C_1v95  fast      0.526            -0.285                 +10.734
============  ========  ===============  =====================  ========

Before and after
----------------

The same run checked by the previous form of the check
(``previous_check.txt``) and by the new one, fast grade, worst bit:

============  ====================  =================  ==================  ==============
Corner        Crossing before (ns)  Crossing now (ns)  Margin before (ns)  Margin now (ns)
============  ====================  =================  ==================  ==============
ss_100C_1v60  0.766                 1.423              +0.041              -0.616
tt_025C_1v80  0.314                 0.829              +0.493              -0.022
ff_n40C_1v95  0.168                 0.626              +0.639              +0.181
============  ====================  =================  ==================  ==============

At ss the 0.657 ns between the two are the margins that sign-off applies:
0.346 ns of uncertainty and 0.315 ns of derate (0.121 ns on the rclk
tree, 0.156 ns on the dclk tree and 0.038 ns on the data path). With
the derates set to 1 and no uncertainty the same bit takes 0.762 ns, and
the 4 ps to the old figure come from the port drivers of ``common.sdc``,
which the old check did not read. The record pointer's lead fell from
11.36 to 9.83 ns at ss.

Where the time goes
-------------------

At ss in the fast grade ``stage[0][23]`` needs 0.616 ns. Its parts, and
what the layout sets, are:

- Data, 0.793 ns. Almost all of it is the clock-to-output of
  ``fill_gray[23]`` (an ``sdfrtp_1``). The flop stands at (3368.35,
  218.96) um and the first stage at (3416.65, 221.68) um in the final DEF,
  51 um apart, and the wire between them takes 1 ps. Over all 40 bits the
  distance is 8 to 91 um. Placement closer together gains nothing.
- Setup, 0.695 ns, of the first stage's D input (an ``sdfrtp_1``, whose D
  passes the scan mux). The cell choice sets it, not the placement.
- Launch, 2.545 ns (2.424 ns underated), through the leaf
  ``clkbuf_leaf_10_clk_r_tap3_clock``. The counts on the ``clk_r_tap3``
  branch (bits 20, 21 and 23 to 39) are clocked at about 2.42 ns
  underated, those on ``clk_r_tap2`` (bits 0 to 19 and 22) at 2.28 ns.
  Clocking the tap3 bits as early as the others would gain about 0.15 ns.
  How much earlier the counts can be clocked is bounded by the rclk skew
  limit of 0.6 ns, of which 0.291 ns is used at ss.
- Capture, 2.956 ns (3.112 ns underated), through
  ``clkbuf_leaf_10_clk_d_tap9_clock`` and the delay cell
  ``eco_sync_delay_915195`` (a ``clkbuf_2``, 0.175 ns). The first stages
  sit between 3.07 and 3.30 ns underated. Against the 3.5 ns insertion
  limit at ss this bit's capture can be at most 0.388 ns later, worth
  0.369 ns after the early derate. A later delay cell took a leaf to
  3.578 ns in release 4.0 (``runs/fast_grade.rst``).
- Uncertainty, 0.346 ns, fixed by the grade.

The two clock changes above give about 0.52 ns within the present
limits, short of 0.616 ns. The rest must come from clocking the counts
earlier still, which the rclk skew limit bounds, from a count flop or
first stage with less clock-to-output or setup, or from a change to the
insertion limit. At tt either clock change alone closes the 0.022 ns. By the
specification's formula, a crossing of 1.423 ns gives 21 cycles for up to
(1.423 - 0.807) / 11.544 = 5.3% of the phases of rclk against dclk at ss
with sign-off's margins.

Faults
------

``make latency-crossing-faults`` ran the check at ss on the same run four
times with a fault, and each failed (``faults.txt``):

.. code-block:: text

   latency_crossing: ss_100C_1v60 standard fill count 1.458 ns (u_ingress/u_fill_sync/stage[0][23]) against 0.885 ns, margin -0.573 ns; launch 2.545 + data 0.793 - capture 2.956 + setup 0.695 + uncertainty 0.381: fail
   latency_crossing: error, LATENCY_BUDGET_CUT_NS is not a figure (8,0)
   latency_crossing: error, missing input .../no_extraction/parasitics/ss_100C_1v60.spef
   latency_crossing: error, the net of u_ingress/u_capture/fill_gray[37]$_DFFE_PN0P_/Q on the max path into u_ingress/u_fill_sync/stage[0][37]$_DFF_PN0_/D has no parasitics

The first cuts both budgets by 8.0 ns, so the standard grade fails too.
The last reads an extraction that holds one net only. Before the
parasitics check was added, an extraction cut halfway through at a net
boundary read without complaint and gave 1.344 ns at ss instead of
1.423 ns. With ``OPENROAD_EXE=true`` the target printed ``latency_crossing:
ss_100C_1v60 gave no verdict`` and failed.

Not checked
-----------

- The 37.5 MHz zone's period (26.667 ns) is the testbench's and is
  written in the script, since the constraints time only the fastest
  zone.
- The standard grade's sign-off run was not repeated, because its
  extraction is the same as the fast run's.
- The testbench's phase sweep was not rerun. Its step catches a late
  crossing for certain only above 1.77 ns (verification plan).
