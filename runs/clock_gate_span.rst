Gate span and the own clock limits
==================================

Runs: the main flow before this change (``build/flow``, gate span 400 um),
``build/flow-gate24`` (``CLOCK_GATE_GROUP=24``), ``build/flow-group16``
(``CLOCK_GATE_GROUP=16``), ``build/flow-span200`` (``CLOCK_GATE_SPAN=200``),
``build/flow-s25`` (span 200 and ``CLOCK_BRANCH_SPREAD=0.25``),
``build/flow-perclock`` (span 200, with rclk alone padded to 0.25 ns by a
per-clock setting that was then taken out again) and the main flow again with
span 200. Each was checked with ``make clock-report`` (with
``VARIANT=`` for the experiments). The limits are 3.5 ns of insertion and
0.6 ns of skew per clock at every corner. Only the slow corner missed.

On the main layout with the 400 um span, the latest dclk registers were the
u_table/g_entry[4] sector registers, behind one copy of their clock gate that
drove a four-level tree (gate, clkbuf_0, clkbuf_3_*, leaf) over a wide stretch
of the row. They arrived at 3.626 ns against 2.877 ns for the earliest, the
padded joiner gates. The flow's own extraction had put the same clock at
2.800 to 3.377 ns. The latest rclk registers were u_capture's fill_count and
fill_gray under clk_r_tap6 (2.627 ns).

::

  PROBE 3.626 u_table/g_entry[4].sector[8]$_DFF_P_/CLK clkbuf_leaf_0_u_table__0012_(clkbuf_8) clkbuf_3_0__f_u_table__0012_(clkbuf_8) clkbuf_0_u_table__0012_(clkbuf_8) {u_table/g_entry\[4\].u_gate/u_gate(sdlclkp_4)} clk_d_gates0(clkbuf_16) clk_d_root(clkbuf_16) u_clock_mux_d/u_mux(mux2_1)

A gate is now copied for every 200 um of row that its registers span, so
each copy drives a shallow local tree.

===================  ==============  =====  ==============  =====
Slow corner          rclk insertion  skew   dclk insertion  skew
===================  ==============  =====  ==============  =====
span 400             2.627           0.589  3.626           0.749
gate group 24        2.623           0.602  3.544           0.696
gate group 16        2.624           0.588  3.365           0.678
span 200             2.642           0.610  3.248           0.604
span 200, pad 0.25   2.615           0.544  3.306           0.660
span 200, rclk 0.25  2.632           0.565  3.322           0.681
===================  ==============  =====  ==============  =====

::

  func   rclk    r     ss_100C_1v60       1134      8      1.407      2.642    2.374    0.610  fail
  func   dclk    d     ss_100C_1v60       4726      8      2.336      3.248    3.235    0.604  fail

The 200 um span brings dclk's insertion 0.38 ns under the limit and its skew
to within 4 ps of it. rclk's skew moved by 21 ps the other way. Tighter
padding helped rclk and hurt dclk, even when only rclk's branches were padded
more. Changes of this size between runs are within what placement noise
gives, so neither clock's skew is settled by these runs.

The main run with span 200 and 0.3 ns padding also left one track of global
route overflow on met1 (over the adjusted capacity, with free tracks), which
the runs with 0.25 ns did not:

::

  Total          4373311        646481           14.78%             1 /  0 /  1
  [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.

The flow therefore keeps span 200 with 0.25 ns padding (``build/flow-s25``),
which meets both limits for rclk and leaves dclk 0.06 ns over the skew limit.

tclk stays over the insertion limit at the slow corner (4.4 to 5.7 ns on
these layouts), and within it at the typical and fast corners. The tree hook
measured 2.0 ns from the tclk pin to the dclk registers' tree (4.677 ns to the
dclk registers against a dclk mean of 2.663 ns), and 2.85 ns to the rclk tree,
whose mux lies behind the central channel. Since every tclk register is
reached through a functional tree, which takes 2.2 to 2.8 ns on its own at
the slow corner, the best tclk insertion with the pin on the west edge is the
2.9 mm trunk (about 2.0 ns as built) plus the latest functional tree, that is
about 4.7 to 5 ns at the mean. A faster trunk was not tried, so how much of
the 2.0 ns better repeaters could save was not measured. The limit
could only be met with the test clock pin at an edge centre or with a separate
test clock tree.
