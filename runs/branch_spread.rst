Tighter branch padding
======================

Experiment ``build/flow-spread`` (``FLOW_SETTINGS='CLOCK_BRANCH_SPREAD=0.2'``,
with the port branches of the record before), checked with ``make
clock-report VARIANT=spread``. The aim was to bring the own clock check's
skew within 0.6 ns.

=====================  =====================  =====================
Slow corner            spread 0.3             spread 0.2
=====================  =====================  =====================
rclk insertion         1.404 to 2.682         1.408 to 2.701
rclk skew              0.653                  0.586
dclk insertion         2.342 to 3.521         2.317 to 3.705
dclk skew              0.648                  0.820
=====================  =====================  =====================

::

  func   dclk    d     ss_100C_1v60       4726      8      2.317      3.705    3.291    0.820  fail

rclk came within the skew limit, but dclk's latest registers came 0.18 ns
later and its skew rose by 0.17 ns, which padding the early branches cannot
cause by itself. The extra delay cells change placement and routing around
the late branches, so the setting was not kept. The latest dclk branch was
not traced.
