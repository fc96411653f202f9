Final run
=========

Main flow ``build/flow`` of 02:31, from the netlist with 890 rclk, 4,721 dclk
and 1,707 cfgclk registers, and its sign-off run ``build/signoff-slack``
(slack and electrical only). The outputs are ``build/flow/final/batiste_fst.def``,
``batiste_fst.gds``, ``layout.png`` and ``layout_small.png``.

Clock figures are from the routed report (``final_clocks.rpt``), which times
the flow's own extraction with both corners loaded. Sign-off's clock check was
not run.

=======  ======  ==============  ======  ======  ======  =======
Clock    Corner  Insertion (ns)  Spread  Setup   Hold    TNS
=======  ======  ==============  ======  ======  ======  =======
rclk     slow    2.041 to 2.518  0.478   2.971   0.521   0
rclk     fast    0.767 to 0.983  0.215   5.549   0.136   0
dclk     slow    2.599 to 3.226  0.627   0.187   0.508   0
dclk     fast    0.968 to 1.288  0.321   4.234   0.047   0
cfgclk   slow    2.614 to 3.155  0.541   5.039   0.578   0
cfgclk   fast    1.044 to 1.268  0.225   9.949   0.125   0
tclk     slow    4.651 to 5.520  0.869   19.361  0.508   0
tclk     fast    1.837 to 2.215  0.377   21.801  0.047   0
=======  ======  ==============  ======  ======  ======  =======

Sign-off slack passed 42 of 42 items and electrical 19 of 19. Worst setup
slack was +0.184 ns (func, ss_100C_1v60), worst hold +0.050 ns (shift,
ff_n40C_1v95), and no endpoint failed in any mode or corner.

===========================================  =========================
Global route overflow                        0 (GRT-0096 total 0)
Router violations                            0
Antenna violations after routing             0 nets, 0 pins (72 diodes)
Hold buffers                                 571 at the tree, 267 at global route, 811 in the layout, 4,340 um2 (0.81% of cell area)
Logic cells (no taps, fill or decap)         49,314, 537,084 um2
Utilization (cells and macros over core)     46.4%
===========================================  =========================

::

  [INFO GRT-0096] Final congestion report:
  Total          3938886        632951           16.07%             0 /  0 /  0
  final_clocks: dclk   slow   4721 registers, insertion 2.599 to 3.226 ns, mean 2.839, spread 0.627

dclk's spread is 0.027 ns over the 0.6 ns limit at the slow corner on this
extraction, against 0.453 ns after the tree, and tclk is over both limits. Of
the 167 branch and tclk delay cells put in after the tree, 70 are in the layout
under their own names, and of 838 hold buffers 811. What became of the others
was not traced.
