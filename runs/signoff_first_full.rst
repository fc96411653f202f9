First full sign-off
===================

Run ``build/signoff-full`` (``signoff run signoff/batiste_fst.toml -j 8``,
32 minutes) on the layout of the main flow at commit 8040d3b, the first
layout from the five-tap RTL with the 32-entry record FIFO. 24 checks passed,
among them drc, lvs, routing, antenna, grid, ir, power, placement, macros,
gatesim, equiv, rtl, sdc, constrained and goals. These failed:

::

  FAIL  structure    4 of 6 items passed
        fail constant_output: 4 constant outputs not listed: axi_bresp[0], axi_bresp[1], axi_rresp[0], axi_rresp[1]
        fail unread_input: 20 unread inputs not listed: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1], axi_wdata[16] and 15 more
  OPEN  crossings    8 of 10 items passed
        fail unlisted/func: u_control.state[1] (dclk) to u_ingress.u_capture.u_control_sync.stage[0][1] (rclk)
  FAIL  electrical   9 of 19 items passed
        fail slew/func/ss_100C_1v60: 35 pins over; worst u_ingress/u_buffer/u_bank1_hi/u_macro/addr1[6] 4.357 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 3 pins over; worst u_reader/_1507_/X 477.8 fF (at most 326.9)
  FAIL  slack        40 of 42 items passed
        fail setup/func/ss_100C_1v60: -1.1384 ns, u_ingress/u_fill_sync/stage[2][29]$_DFF_PN0_/Q to u_reader/next_row[2][7]$_DFF_PN0_/D; 36 of 17178 endpoints miss
        fail hold/shift/ff_n40C_1v95: -0.029383 ns, fe_data[11] to u_ingress/u_capture/write_data[11]$_DFF_P_/D; 26 of 17172 endpoints miss
  FAIL  clocks       14 of 16 items passed
        fail port_skew/func/ss_100C_1v60/rclk: 0.94091 ns (at most 0.5), u_ingress/u_capture/split_data[29]$_DFF_P_/CLK at 3.944, mean 3.003

Causes and fixes:

- The slave's response codes are constant and its byte address bits and
  upper write data are unread, as the interface states. They are now listed
  under ``[[allow]]`` with their reasons.
- The flush request was a decode of the control state, which a crossing
  must never be. It is now a flop of its own (commit d951060).
- The setup path runs from the fill-count synchronizer through the Gray
  decode and the reader's issue chain. The issue chain now takes the banks'
  readiness through masks (commit d951060). A trial layout of that reader
  met dclk with +0.41 ns.
- The shift-mode hold misses are input ports timed against tclk, which the
  flow never repaired because its SDC keeps tclk apart from the functional
  clocks. The slew misses are on the SRAM address pins of one bank. Both go
  to the layout's repair and ECO stage.
- The rclk port registers spread over 0.94 ns at the slow corner, so the
  capture registers need a compact branch of their own.

=======================  ===========
Figure                   This run
=======================  ===========
setup slack (ns)         -1.138
hold slack (ns)          -0.029
IR drop                  0.11%
power (mW)               112.7
cells (logic)            40,226
utilization              46.6%
latency (dclk cycles)    19
samples per cycle        8.000
=======================  ===========
