Final layout
============

Main flow ``build/flow`` (``make final``, then ``make picture``), with the
flow constraints' shift port delays, the routed design repair stage, a gate
span of 200 um and 0.25 ns branch padding. Its final DEF is identical to that
of ``build/flow-s25`` (same SHA-256), so the own clock check of that run holds
for it. Sign-off: ``signoff run signoff/batiste_fst.toml --only
slack,electrical,clocks --out build/signoff-slack``, report kept as
``build/flow/signoff_final_report.json``.

::

  PASS  electrical   19 of 19 items passed, 179 s
  PASS  slack        42 of 42 items passed, 179 s
  figures: period_ns=12.698 setup_slack_ns=0.53865 hold_slack_ns=0.11023

==========================================  ==========================
Item                                        Result
==========================================  ==========================
setup, func ss_100C_1v60                    +0.539 ns
hold, worst (shift ff_n40C_1v95)            +0.110 ns (ts_gain[8])
slew and capacitance, every corner          0 pins over
port skew ss, rclk / dclk / cfgclk          0.304 / 0.337 / 0.162 ns
clock pin slew, tt                          123 ps
clocks items                                16 of 16
global route overflow                       0
router violations after the ECO             0
antenna nets after the ECO                  0 (one SRAM pin repeater)
hold buffers in the ECO                     141
==========================================  ==========================

Own clock check (slow corner, the only corner with misses):

========  ==============  =====  ======
Clock     Insertion (ns)  Skew   Result
========  ==============  =====  ======
rclk      up to 2.615     0.544  pass
dclk      up to 3.306     0.660  fail
cfgclk    up to 3.167     0.456  pass
tclk      up to 5.789     0.660  fail
========  ==============  =====  ======

dclk is 0.06 ns over its skew limit and tclk over its insertion limit, for
the reasons in the gate span record. Antenna, routing, DRC, LVS and the other
sign-off checks were not run on this layout.
