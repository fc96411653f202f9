New reader and shift-mode port hold
===================================

Main flow ``build/flow`` from synthesis, on the frozen RTL with the reader's
issue logic off the fill-count path, checked with ``signoff run
signoff/batiste_fst.toml --only slack,electrical,clocks --out
build/signoff-slack`` (report kept as ``build/flow/signoff_base_report.json``).
The flow files were those of the previous main run, with one change to the
flow constraints.

Shift mode times every functional port against tclk with a 0.0 ns minimum
input delay, and the full sign-off run of the previous layout failed hold
there at ff_n40C_1v95 (-0.029 ns, fe_data[11] to
u_ingress/u_capture/write_data[11], 26 endpoints). The flow constraints keep
tclk physically exclusive with the functional clocks and gave the functional
ports no tclk delay, so hold repair never saw these paths. ``flow.sdc`` now
adds the shift mode's tester delays on fe_*, ts_*, det_credit and axi_* inputs
and on the det_*, axi_* and irq outputs against tclk with ``-add_delay``.

===========================================  ===================  ===========
Sign-off item                                full run, old RTL    this run
===========================================  ===================  ===========
setup, func ss_100C_1v60                     -1.138               +0.772
hold, shift ff_n40C_1v95                     -0.029               +0.059
slew, func ss_100C_1v60 (pins over)          35                   0
capacitance, func ss_100C_1v60 (pins over)   2                    0
port skew rclk ss (limit 0.5)                0.941                0.330
port skew rclk tt                            0.512                0.202
port skew dclk ss                            --                   0.084
port skew cfgclk ss (limit 0.762)            --                   0.185
===========================================  ===================  ===========

::

  PASS  electrical   19 of 19 items passed, 221 s
  PASS  slack        42 of 42 items passed, 221 s
  PASS  clocks       16 of 16 items passed, 372 s
  port_skew/func/ss_100C_1v60/rclk pass 0.33034 ns (at most 0.5), u_ingress/u_capture/write_en[2]$_DFF_PN0_/CLK at 2.55, mean 2.219; 0 of 263 port registers over

The worst shift hold endpoint is now axi_awaddr[10] to u_regs/aw_index[8]
(+0.059 ns). The worst slew is 0.861 ns on u_bank2_hi/addr0[0].

The slew and capacitance misses of the old layout were on one net and its
neighbour. rebuffer1395, a small buffer that setup repair put in, drove
addr1[6] of u_bank1_hi and u_bank1_lo, and antenna repair then hung antload6
and ANTENNA_151 on the same net after the last repair_design of the flow:

::

  u_ingress/u_buffer/u_bank1_hi/u_macro/addr1[6]    0.040000    4.356948   -4.316948 (VIOLATED)
  ANTENNA_151/DIODE                       1.500000    3.266301   -1.766301 (VIOLATED)
  antload6/A                              1.500000    3.229143   -1.729144 (VIOLATED)
  rebuffer1395/Y                          1.500000    3.228921   -1.728921 (VIOLATED)

The run-time SRAM Liberty and the dont_touch settings were not the cause.
Nothing in the flow repaired design rules after the antenna repair at global
route, so the ECO stage (``flow/eco.tcl``) now runs repair_design on the
routed design with sign-off's extraction. The new netlist did not show the
miss, so the ECO's effect on it could not be seen in this run.

The port skew limits were met without the port branches of the next record,
and the flow's own extraction read dclk's spread as 0.577 ns at the slow
corner. Sign-off's parasitics, antenna and routing checks were not run.
