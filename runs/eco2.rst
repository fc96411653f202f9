Release 2.1 metal-only change
=============================

Release 2.1 adds IRQ_STATUS bit 3, FULL_SCALE, and IRQ_ENABLE bit 3 as a
change of metal only on the routed release 2.0 database (``eco/eco2``,
``make eco2``). This record gives the mapping, the trial routes and trial
layouts that led to it, the sign-off run, the project's own checks, the
comparison with release 2.0 and what went unchecked.

Mapping
-------

The change is written by hand as a gate list of spare kinds
(``eco/eco2/logic.txt``), and ``scripts/eco_assign.py`` gives each gate a
spare and writes ``eco/eco2/mapping.tsv``, which lists every used spare with
its function, its nets and its distance to them. 127 spares of 17 groups are
used; 5 of them are flops, the new registers. By group (counted from the
table):

===============  =====  ==================================================================
Group            Used   Gates
===============  =====  ==================================================================
spare_output_0   14     lane 5 (ten gates), relay of det_data[18], range flop
                        ``word_wide`` and the mux that buffers SYMMETRIC for it
spare_output_1   12     lane 7, relay of det_data[29]
spare_lane2_0    12     lane 6, relay of det_data[2]
spare_lane3_0    12     lane 4, relay of det_data[5]
spare_lane4_0    10     lane 2
spare_lane6_0    10     lane 1
spare_lane7_0    10     lane 0
spare_setup_0    10     lane 3
spare_lane1_0    9      event logic and the flops ``full_last`` and ``d_full``, event
                        buf_8
spare_lane5_0    3      ends of the long hit nets of lanes 1 and 3 (inverter pair, buf_8)
spare_joiner_1   1      end of the det_valid copy (buf_8)
spare_table_1    1      mux that relays ``word_wide``
spare_table_0    1      buf_8 that drives ``word_wide`` to the lanes
spare_output_2   1      second buf_8 for lanes 0, 1 and 2
spare_joiner_0   14     status and enable next state, flops ``irq_status[3]`` and
                        ``irq_enable[3]``, read-back decode, end of the event net (buf_8)
spare_regs_2     4      relay of w_data[3], the gate that joins bit 3 into ``irq``
spare_regs_1     3      read-back data into ``axi_rdata[3]``
===============  =====  ==================================================================

Each lane (ten gates) tests the eight bits of its lane on ``det_data`` after
the output register. The event logic ORs the eight lane hits, qualifies them
with ``det_valid`` and holds the event for two dclk cycles. The slave's
logic sets and clears bit 3 and its enable, joins bit 3 into the next state
of ``irq`` at input B2 of ``u_regs/_3672_``, and reads bit 3 back at 0x010
and 0x014 into ``axi_rdata[3]``. ``connect.tcl`` connects them: 129 new
nets, 19 nets that lose pins and 87 release nets that gain loads, 235 in
all, the bound of ``nets_rerouted`` in ``signoff/batiste_fst_eco2.toml``.

The five flops are clocked from the nearest leaf of their domain (6 to 36 um
to the leaf's nearest sink) and listed under ``[frozen] except``. They are
not on a scan chain; ``irq`` and ``axi_rdata[3]`` keep theirs, so a capture
that follows a shift depends on the unscanned bits and must be masked
(design review row F3).

.. image:: eco2/spare_groups.png
   :alt: Release 2.1 layout with the spare groups marked: green gave spares to the change, red did not

Trial routes
------------

Each trial is one run of the route script (about four minutes) on the gate
list and assignment named, at 8 threads, or at 7 where two trials ran side
by side; ``make eco2`` routes at 8. Violations count only those of the
routed nets.

=====  ===========================================================  =====================
No.    Gate list, assignment and tapping                            Violations
=====  ===========================================================  =====================
1      Held nets as special wiring; global route blind to them      2,117 (no repair)
2      Held nets as blockages only                                  1,149 after 23 min
3      Special wiring, blockages while the guides are made; taps    0 (after exclusions)
       joined at an old pin (lane result registers)
4      As 3, taps on the output registers                           1,454 and 2,035
5      Tapped nets left as regular wiring, top layer met5           35, 130 new via3/met4
6      Tapped nets' wiring as their own special wiring              238 pins without access
7      Taps joined on a met2 or met3 segment of the net             73, 83, 71
8      As 7, the two farthest lanes in spare_lane5_0 and _lane6_0   33
9      F1 fix; event logic in spare_table_1                         199 (172 at the table)
10     Lanes in named groups; event in spare_lane5_0/_lane6_0 or    6, 7; 56, 40; 4, 3, 4,
       spare_lane1_0 or spare_lane0_0; avoided spares and tap       3, 0 and 0 (two more
       segments added (two runs side by side a round)               stopped on pin access)
11     Lanes in the descriptor table's groups, event logic in       955
       spare_joiner_1
12     Relays, receiving buf_8s, the irq and read-back changes      1, 1, 1, 14, 6, 2, 2,
       described below, one exclusion or change a round             2, 1, 1, 2, 0, 0 (one
                                                                    more stopped on pin
                                                                    access; one branch tap
                                                                    with several pins was
                                                                    refused by the router)
=====  ===========================================================  =====================

Trial layouts
-------------

Trial routes that came out clean were finished (``make eco2``) and judged
with ``signoff run --only`` on the checks that a layout decides:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Failed
     - Change after it
   * - partial (trial 3)
     - setup -6.311 ns, 233 pins over the slew limit, antenna on 6 nets, routing at the anchors
     - test the word on the output registers (RTL)
   * - eco2-partial (trial 10)
     - setup -1.962 ns at ss (``det_valid``, a drive 1 flop, loaded with a branch to the event), 55 pins over the slew limit and 11 over capacitance (range flop 518 fF, ``nor4`` outputs, ``w_data[3]``, ``u_regs/_3672_``, far lanes), antenna on 20 nets
     - ``det_valid`` from its copy ``net6688``; buf_8 for the range flop; NORs beside their NAND; relays of weak output registers
   * - eco2-p2
     - antenna on 11 tapped nets (branches on the gates' side of a met4 hop), ``u_regs/_3672_`` 49.95 fF (43.95 allowed), range flop 119.8 fF (115.4)
     - taps on the driver's side; bit 3 joined at B2 of ``_3672_``; mux relay for the range flop
   * - eco2-p3
     - mux relay 115.2 fF (108 allowed), lane 0 and 1 slews up to 1.55 ns
     - relay moved to spare_table_1
   * - eco2-p4
     - antenna on ``net1311`` (the scan input alone) and ``net604``; lane 0 registers ``det_data[2]`` and ``[5]`` at 413 and 373 fF (365)
     - mux on ``net1311``, met1 taps on the driver's side, relays for lane 0
   * - eco2-p5
     - antenna on lane 1's hit net (met2, 665 against 400), three lane pins of the range net at 1.51 to 1.56 ns
     - inverter pair at its end; second buf_8 for the east lanes
   * - eco2-p6
     - none of antenna, electrical, slack, equiv, frozen, parasitics, routing and clocks
     - the sign-off run below

What the trials showed, in short:

- Only a few groups near the output registers take a whole lane with every
  other wire held. The descriptor table's groups, spare_joiner_1 and
  spare_lane0_0 left hundreds of shorts; single cells there route.
- An output register of drive 2 or 1 cannot carry a branch of 480 um, and a
  drive 4 register not one of 680 um from its own pin; inverter pairs near
  the register relay four such bits.
- A branch joined on the gates' side of the old wiring, where the driver is
  reached only through met4, breaks the antenna rule at met3. The route
  script joins each branch on the driver's side when that side lies within
  700 um, and long nets from one spare to another end on a buf_8 or an
  inverter pair, whose input gate area keeps the ratio within the rule.
- Weak release gates (``u_regs/_3672_``, an ``o2bb2ai_1``; the register
  slave's flops) take no long branch: the change reads a stronger gate
  (``_1915_``, an ``o22a_1``) or relays the net beside its driver.

Sign-off
--------

``make signoff`` ran once from a fresh clone of commit 05d2661 with an
empty ``build/`` link, at 8 threads for the layout stages. It rebuilt
release 2.0 (netlist and DEF equal to ``runs/release_2.0.sha256``), applied
the change (route clean, 235 changed nets, the same DEF and netlist sums as
the main tree's, ``runs/release_2.1.sha256``), wrote the views and the
picture, and ran the sign-off command on
``signoff/batiste_fst_eco2.toml``:

- 30 checks passed, among them frozen (12 of 12), goals (8 of 8: cells
  added, removed, resized and moved 0; 235 nets rerouted against the bound
  of 235), antenna, electrical (19 of 19), slack (42 of 42; setup +0.442 ns
  at ss, hold +0.111 ns at ff), equiv (6 of 6), rtl (7 of 7), drc, lvs,
  clocks, bench (18 of 18) and faults (6 of 6, the planted faults of the
  project's checks caught on the 2.1 layout).
- lock, rebuilt and levels were not applicable (the clone has no lock
  folder beside it; no rebuilt view; no hardened macro).
- record failed with an error: ``runs/signoff.csv`` had no row for
  ``batiste_fst_eco2``, so the verdict was SIGNOFF FAIL. The row is written
  by a run with ``--record``; see the record run below.
- Notes as in release 2.0: the equivalence checks compare with ``scan_en``
  and ``test_mode`` at 0 and without the 16 scan outputs, 812 of 24,466
  compare points of the rtl check rest on 20,000 random cycles (release
  2.0: 834 of 24,451), and the SRAMs are black boxes in DRC and LVS.

The bound of ``nets_rerouted`` was derived from the connect lists each time
the gate list changed, before any whole run: 195 and 203 in earlier
sessions, 211 for commit 6d7dbe2 (its partial run measured 211), and 235
for commit a7a258c, which the whole run measured. No whole run was made on
an earlier gate list.

The figures row for ``batiste_fst_eco2`` was then written by a main-tree
run on the same layout (identical DEF and netlist sums), ``signoff run
signoff/batiste_fst_eco2.toml --record`` (folder
``build/signoff/batiste_fst_eco2``, 49 minutes): **SIGNOFF PASS
batiste_fst_eco2: 31 passed; not applicable: rebuilt, levels, record**, with
lock 1 of 1 and the same slack, power, IR and goal figures as the fresh
clone's run. ``runs/signoff.csv`` holds its 16 figures, and the record check
of a later run compares with them.

The project's own checks in the fresh clone gave the results of the next
section; the clock report failed its three tclk rows at ss and ``make
eco2-equiv`` its free half, so ``make signoff`` ended with status 2 after
100 minutes 29 seconds.

Own checks on the 2.1 layout
----------------------------

The own checks ran in the main tree on the release 2.1 layout of commit
05d2661 (its final DEF and netlist equal the fresh clone's, both listed in
``runs/release_2.1.sha256``), and again in the fresh clone's ``make
signoff`` (section Sign-off).

.. list-table::
   :header-rows: 1
   :widths: 18 72 10

   * - Check
     - Result
     - Verdict
   * - Mask comparison (``make eco2-masks``)
     - 55 layers compared by XOR in the project's KLayout script (``scripts/mask_compare.py``). Changed: mcon (+129 shapes, XOR 18.28 um2), met1 (+3,684, 1,216.6 um2), via (+2,298, 61.8 um2), met2 (+9,456, 2,986.3 um2), via2 (+2,704, 109.2 um2), met3 (+4,959, 6,917.0 um2). Every layer below mcon has an empty XOR; li1 holds 129 more shapes, the via landing pads on the newly connected spare outputs, inside the cells' own li1. via3, met4, via4, met5 and every other layer: same. Seen to fail: a copy of the 2.1 GDS with one poly shape of an ``inv_2`` moved by 0.05 um gave ``poly.drawing ... xor 3 (0.2345 um2) FAIL``.
     - pass
   * - Equivalence with 2.0 (``make eco2-equiv``)
     - New registers held at their reset value 0: EQUIVALENT (exit 0). Free: the equivalence tool ended INCONCLUSIVE (exit 2): it found no partner for the five new registers and named 2 points that rest on them without comparing them in full. The check counts this as a failure; the expected NOT-EQUIVALENT on ``irq`` and ``axi_rdata[3]`` alone was not shown.
     - held: pass; free: **fail**
   * - LEF (``make eco2-lef-check``)
     - byte-identical to release 2.0's (``cmp``); pin check of LEF, DEF and GDS: 361 of 361 pins, supply shapes 836 vccd1 and 835 vssd1
     - pass
   * - Clock report (``make eco2-clock-report``)
     - insertion and skew per tree as in the before-and-after table; the three tclk rows at ss fail as in release 2.0 (4.666, 4.797 and 4.665 ns against 3.5 ns). Leaves with new sinks in the table below.
     - tclk: **fail** (open)
   * - Hold buffers
     - 984 buffers, 0.849% of cell area, unchanged
     - pass
   * - Scan shift
     - 16 chains at the release 2.0 lengths (378 to 564 flops), 7,916 flops, 0 wrong bits; the 5 spare flops in use listed unscanned. Without the table of used spares the check fails: 5 of 7,921 scan flops on no chain.
     - pass
   * - Four-state check
     - 3,636 checks on the patched RTL, its synthesized netlist and the 2.1 netlist, 0 unknown; IRQ_STATUS reads 0 after reset and ``irq`` is 0
     - pass
   * - Floorplan and spares (``make eco2-floorplan``)
     - every floorplan rule passes; 127 spares used by instance, every input driven off the tie nets and every output on a net; 609 open outputs and 1,703 tied inputs left; left by kind: 61 a21oi_1, 18 buf_8, 49 inv_2, 60 mux2_1, 99 nand2_1, 47 nand4_1, 76 nor2_1, 52 nor4_1, 56 o21ai_1, 59 sdfrtp_1, 32 xor2_1
     - pass
   * - Views (``make eco2-views``)
     - written from the 2.1 layout; setup slack at ss in the views session +0.440 ns against +0.442 ns at sign-off; read-back pass
     - pass

The whole mask table is ``runs/eco2/mask_compare.rst``, and excerpts of the
fresh clone's sign-off and own-check logs are ``runs/eco2/signoff_fresh_clone.txt``
and ``runs/eco2/own_checks_fresh_clone.txt``.

Leaves that took new sinks, latency in ns at the new register's clock pin
and the earliest and latest of the leaf's other sinks (main tree, ``make
eco2-clock-report`` after commit df802df, which added this table):

======  ============  ==========================  =================================  =====  =====  =====  =====
Mode    Corner        Register                    Leaf                               Sinks  New    Min    Max
======  ============  ==========================  =================================  =====  =====  =====  =====
func    ss_100C_1v60  spare_output_0_sdfrtp_1_1   clknet_leaf_22_clk_d_tap3_clock    6      3.105  3.104  3.105
func    ss_100C_1v60  spare_lane1_0_sdfrtp_1_1    clknet_leaf_38_clk_d_tap5_clock    5      3.072  3.071  3.072
func    ss_100C_1v60  spare_lane1_0_sdfrtp_1_0    clknet_leaf_38_clk_d_tap5_clock    5      3.072  3.071  3.072
func    ss_100C_1v60  spare_joiner_0_sdfrtp_1_0   clknet_leaf_6_clk_c_tap1_clock     4      3.018  3.018  3.018
func    ss_100C_1v60  spare_joiner_0_sdfrtp_1_1   clknet_leaf_7_clk_c_tap1_clock     2      3.035  3.034  3.034
func    tt_025C_1v80  (same order)                                                          1.673  1.672  1.673
                                                                                            1.665  1.664  1.665
                                                                                            1.665  1.664  1.665
                                                                                            1.619  1.618  1.619
                                                                                            1.626  1.626  1.626
func    ff_n40C_1v95  (same order)                                                          1.102  1.102  1.102
                                                                                            1.101  1.100  1.101
                                                                                            1.101  1.100  1.101
                                                                                            1.062  1.062  1.062
                                                                                            1.065  1.065  1.065
shift   ss_100C_1v60  (same order)                                                          4.614  4.614  4.614
                                                                                            4.582  4.580  4.582
                                                                                            4.582  4.580  4.582
                                                                                            4.475  4.474  4.475
                                                                                            4.491  4.491  4.491
shift   tt_025C_1v80  (same order)                                                          2.505  2.504  2.505
                                                                                            2.497  2.496  2.497
                                                                                            2.497  2.496  2.497
                                                                                            2.445  2.444  2.445
                                                                                            2.453  2.452  2.452
shift   ff_n40C_1v95  (same order)                                                          1.648  1.648  1.648
                                                                                            1.647  1.646  1.647
                                                                                            1.647  1.646  1.647
                                                                                            1.612  1.611  1.612
                                                                                            1.615  1.615  1.615
======  ============  ==========================  =================================  =====  =====  =====  =====

Before and after
----------------

The release 2.0 column is its main-tree sign-off run and own checks (this
session's rebuild, whose netlist and DEF equal the release sums), the
release 2.1 column the main tree's record run and own checks on the
release 2.1 layout (the fresh clone's run gave the same figures).

.. include:: eco2_compare.rst

The tclk insertion at ss grew by 49, 55 and 5 ps on the r, d and c trees,
although only the d and c trees took new sinks and no clock cell or clock
wire changed (frozen check, clock tree). The cause was not traced; coupling
of the new met1 to met3 wiring to the clock nets that it passes is a likely
one. Wire length grew by 47 mm, the new nets and the branches of the
tapped ones.

Worst paths
-----------

Five worst setup paths at ss and hold paths at ff per mode, from the timing
reports of each sign-off run (``scripts/worst_paths.py``).

Each timing report lists 25 paths, the worst of each path group, and the
five worst of them are given. Release 2.0 is its main-tree sign-off run
(``build/signoff/batiste_fst``), release 2.1 the main tree's record run
(the fresh clone's run lists the same paths and slacks).

=======  =====  ==================  ===================================================  ===================================================  ============  ==========
Release  Mode   Check               Start                                                End                                                  Clocks        Slack (ns)
=======  =====  ==================  ===================================================  ===================================================  ============  ==========
2.0      func   setup ss_100C_1v60  u_joiner/u_setup/read_pointer[1]$_DFFE_PN0P_         u_joiner/a_row[33]$_DFFE_PP_                         dclk to dclk  +0.464    
2.0      func   setup ss_100C_1v60  u_joiner/u_setup/read_pointer[1]$_DFFE_PN0P_         u_joiner/b_row[33]$_DFFE_PP_                         dclk to dclk  +0.469    
2.0      func   setup ss_100C_1v60  u_joiner/u_setup/read_pointer[1]$_DFFE_PN0P_         u_joiner/a_row[23]$_DFFE_PP_                         dclk to dclk  +0.522    
2.0      func   setup ss_100C_1v60  u_joiner/u_setup/read_pointer[1]$_DFFE_PN0P_         u_joiner/a_row[49]$_DFFE_PP_                         dclk to dclk  +0.523    
2.0      func   setup ss_100C_1v60  u_joiner/u_setup/read_pointer[1]$_DFFE_PN0P_         u_joiner/b_row[3]$_DFFE_PP_                          dclk to dclk  +0.561    
2.0      func   hold ff_n40C_1v95   u_ingress/u_split_fifo/g_entry[0].entry[24]$_DFF_P_  u_ingress/u_split_fifo/g_entry[3].entry[29]$_DFF_P_  rclk to rclk  +0.111    
2.0      func   hold ff_n40C_1v95   u_ingress/u_split_fifo/g_entry[0].entry[0]$_DFF_P_   u_ingress/u_split_fifo/g_entry[1].entry[0]$_DFF_P_   rclk to rclk  +0.112    
2.0      func   hold ff_n40C_1v95   u_ingress/u_split_fifo/g_entry[0].entry[37]$_DFF_P_  u_ingress/u_split_fifo/g_entry[3].entry[35]$_DFF_P_  rclk to rclk  +0.114    
2.0      func   hold ff_n40C_1v95   u_ingress/u_split_fifo/g_entry[2].entry[5]$_DFF_P_   u_ingress/u_split_fifo/g_entry[3].entry[5]$_DFF_P_   rclk to rclk  +0.115    
2.0      func   hold ff_n40C_1v95   u_ingress/u_split_fifo/g_entry[0].entry[10]$_DFF_P_  u_ingress/u_split_fifo/g_entry[3].entry[10]$_DFF_P_  rclk to rclk  +0.115    
2.0      shift  setup ss_100C_1v60  u_ingress/u_buffer/u_bank0_lo/u_macro                u_ingress/u_buffer/g_read[0].word[25]$_DFF_P_        tclk to tclk  +19.692   
2.0      shift  setup ss_100C_1v60  u_ingress/u_buffer/u_bank0_hi/u_macro                u_ingress/u_buffer/g_read[0].word[37]$_DFF_P_        tclk to tclk  +19.834   
2.0      shift  setup ss_100C_1v60  u_ingress/u_buffer/u_bank0_lo/u_macro                u_ingress/u_buffer/g_read[0].word[30]$_DFF_P_        tclk to tclk  +19.839   
2.0      shift  setup ss_100C_1v60  u_ingress/u_buffer/u_bank0_hi/u_macro                u_ingress/u_buffer/g_read[0].word[50]$_DFF_P_        tclk to tclk  +19.843   
2.0      shift  setup ss_100C_1v60  u_ingress/u_buffer/u_bank0_lo/u_macro                u_ingress/u_buffer/g_read[0].word[31]$_DFF_P_        tclk to tclk  +19.888   
2.0      shift  hold ff_n40C_1v95   u_ingress/u_split_fifo/g_entry[0].entry[24]$_DFF_P_  u_ingress/u_split_fifo/g_entry[3].entry[29]$_DFF_P_  tclk to tclk  +0.111    
2.0      shift  hold ff_n40C_1v95   u_ingress/u_split_fifo/g_entry[0].entry[0]$_DFF_P_   u_ingress/u_split_fifo/g_entry[1].entry[0]$_DFF_P_   tclk to tclk  +0.112    
2.0      shift  hold ff_n40C_1v95   u_ingress/u_split_fifo/g_entry[0].entry[37]$_DFF_P_  u_ingress/u_split_fifo/g_entry[3].entry[35]$_DFF_P_  tclk to tclk  +0.114    
2.0      shift  hold ff_n40C_1v95   u_ingress/u_split_fifo/g_entry[2].entry[5]$_DFF_P_   u_ingress/u_split_fifo/g_entry[3].entry[5]$_DFF_P_   tclk to tclk  +0.115    
2.0      shift  hold ff_n40C_1v95   u_ingress/u_split_fifo/g_entry[0].entry[10]$_DFF_P_  u_ingress/u_split_fifo/g_entry[3].entry[10]$_DFF_P_  tclk to tclk  +0.115    
=======  =====  ==================  ===================================================  ===================================================  ============  ==========

=======  =====  ==================  ===================================================  ===================================================  ============  ==========
Release  Mode   Check               Start                                                End                                                  Clocks        Slack (ns)
=======  =====  ==================  ===================================================  ===================================================  ============  ==========
2.1      func   setup ss_100C_1v60  u_joiner/u_setup/read_pointer[1]$_DFFE_PN0P_         u_joiner/a_row[33]$_DFFE_PP_                         dclk to dclk  +0.442    
2.1      func   setup ss_100C_1v60  u_joiner/u_setup/read_pointer[1]$_DFFE_PN0P_         u_joiner/b_row[33]$_DFFE_PP_                         dclk to dclk  +0.446    
2.1      func   setup ss_100C_1v60  u_joiner/u_setup/read_pointer[1]$_DFFE_PN0P_         u_joiner/a_row[49]$_DFFE_PP_                         dclk to dclk  +0.497    
2.1      func   setup ss_100C_1v60  u_joiner/u_setup/read_pointer[1]$_DFFE_PN0P_         u_joiner/a_row[23]$_DFFE_PP_                         dclk to dclk  +0.501    
2.1      func   setup ss_100C_1v60  u_joiner/s1_past_a[1]$_DFF_P_                        u_joiner/g_lane[1].u_lane/product[0][16]$_DFF_P_     dclk to dclk  +0.556    
2.1      func   hold ff_n40C_1v95   u_ingress/u_split_fifo/g_entry[0].entry[24]$_DFF_P_  u_ingress/u_split_fifo/g_entry[3].entry[29]$_DFF_P_  rclk to rclk  +0.111    
2.1      func   hold ff_n40C_1v95   u_ingress/u_split_fifo/g_entry[0].entry[0]$_DFF_P_   u_ingress/u_split_fifo/g_entry[1].entry[0]$_DFF_P_   rclk to rclk  +0.112    
2.1      func   hold ff_n40C_1v95   u_ingress/u_split_fifo/g_entry[0].entry[37]$_DFF_P_  u_ingress/u_split_fifo/g_entry[3].entry[35]$_DFF_P_  rclk to rclk  +0.114    
2.1      func   hold ff_n40C_1v95   u_table/g_entry[4].gain[1]$_DFF_P_                   u_table/g_entry[3].gain[6]$_DFF_P_                   dclk to dclk  +0.115    
2.1      func   hold ff_n40C_1v95   u_ingress/u_split_fifo/g_entry[2].entry[5]$_DFF_P_   u_ingress/u_split_fifo/g_entry[3].entry[5]$_DFF_P_   rclk to rclk  +0.115    
2.1      shift  setup ss_100C_1v60  u_ingress/u_buffer/u_bank0_lo/u_macro                u_ingress/u_buffer/g_read[0].word[25]$_DFF_P_        tclk to tclk  +19.687   
2.1      shift  setup ss_100C_1v60  u_ingress/u_buffer/u_bank0_hi/u_macro                u_ingress/u_buffer/g_read[0].word[37]$_DFF_P_        tclk to tclk  +19.823   
2.1      shift  setup ss_100C_1v60  u_ingress/u_buffer/u_bank0_hi/u_macro                u_ingress/u_buffer/g_read[0].word[50]$_DFF_P_        tclk to tclk  +19.833   
2.1      shift  setup ss_100C_1v60  u_ingress/u_buffer/u_bank0_lo/u_macro                u_ingress/u_buffer/g_read[0].word[30]$_DFF_P_        tclk to tclk  +19.834   
2.1      shift  setup ss_100C_1v60  u_ingress/u_buffer/u_bank0_lo/u_macro                u_ingress/u_buffer/g_read[0].word[31]$_DFF_P_        tclk to tclk  +19.883   
2.1      shift  hold ff_n40C_1v95   u_ingress/u_split_fifo/g_entry[0].entry[24]$_DFF_P_  u_ingress/u_split_fifo/g_entry[3].entry[29]$_DFF_P_  tclk to tclk  +0.111    
2.1      shift  hold ff_n40C_1v95   u_ingress/u_split_fifo/g_entry[0].entry[0]$_DFF_P_   u_ingress/u_split_fifo/g_entry[1].entry[0]$_DFF_P_   tclk to tclk  +0.112    
2.1      shift  hold ff_n40C_1v95   u_ingress/u_split_fifo/g_entry[0].entry[37]$_DFF_P_  u_ingress/u_split_fifo/g_entry[3].entry[35]$_DFF_P_  tclk to tclk  +0.114    
2.1      shift  hold ff_n40C_1v95   u_table/g_entry[4].gain[1]$_DFF_P_                   u_table/g_entry[3].gain[6]$_DFF_P_                   tclk to tclk  +0.115    
2.1      shift  hold ff_n40C_1v95   u_ingress/u_split_fifo/g_entry[2].entry[5]$_DFF_P_   u_ingress/u_split_fifo/g_entry[3].entry[5]$_DFF_P_   tclk to tclk  +0.115    
=======  =====  ==================  ===================================================  ===================================================  ============  ==========

The worst setup path is the same joiner path in both releases and lost 22
ps. No path that the change added is among the five worst of any list.

Unchecked
---------

- Capture after shift. ``irq`` and ``axi_rdata[3]`` stay on their chains
  and their next state reads ``irq_status[3]`` and ``irq_enable[3]``, which
  no chain sets, so their captures must be masked (design review row F3).
  Capture mode is not timed or simulated, as in release 2.0.
- The ``fullscale`` testbench ran on the patched RTL, not on the 2.1
  netlist. The gate list rests on the sign-off command's equivalence of the
  layout's netlist with the patched RTL, and the relays, receiving buffers
  and the irq and read-back changes made after the design review were not
  reviewed again.
- Random-cycle compare points of the sign-off rtl check are listed in the
  sign-off section; they are not proven one by one.
- Metal density, the SRAMs' insides (black boxes in DRC and LVS) and a
  chip-level route into the cover abstract, as in release 2.0.
- The route is repeatable at 8 threads: the fresh clone's route gave the
  same result as the main tree's (both clean, 235 changed nets). Other
  thread counts give other routes, and some of them left violations
  (trials at 7 threads).
- The exclusions in ``eco/eco2/avoid.txt`` are fitted to this gate list and
  this router; another gate list starts from the trials again.
- The tclk insertion delay in shift at ss stays open, as in release 2.0
  (``signoff/pending``); the change added 55 ps on the dclk tree's latest
  pin (4.797 against 4.742 ns).
