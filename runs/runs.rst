Runs
====

Each row is a run that decided something. WNS and TNS are setup at
ss_100C_1v60, hold is the worst hold slack over the corners that the run
timed, and area is the standard-cell area without macros, fill and taps
unless the row says otherwise. Records with the report lines and the cause
and fix are beside this table. RTL freeze is at commit d951060: every run
from ``shift_hold_and_new_reader`` on is of the frozen RTL.

.. list-table::
   :header-rows: 1

   * - Run (record)
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - first synthesis (``taps_trial``)
     - 5361a57
     - synthesis
     - +0.07 (estimate)
     - 0
     - not timed
     - not routed
     - not run
     - 351,802 (34,409 cells)
   * - tap trial at 3, 5, 6 (``taps_trial``)
     - 5361a57
     - synthesis
     - +0.20, +0.11, +0.09
     - 0
     - not timed
     - not routed
     - not run
     - 316,942 / 387,976 / 422,044 with macros subtracted
   * - first placement
     - 3c4752f
     - detailed placement
     - +0.862 (dclk)
     - 0
     - +0.546
     - routable by estimate
     - not run
     - about 351,800
   * - first route (``first_route``)
     - 86fb782
     - GDS
     - -0.28 (flow report)
     - -3.17
     - +0.150 (after the tree)
     - 3,750 tracks
     - 0 router markers
     - 2,833,322 with macros
   * - fanned trunks (``clock_fanout`` and the clock records)
     - 2ed5578
     - GDS
     - +0.184 (sign-off slack)
     - 0
     - +0.050
     - 0
     - 0 router markers
     - 537,084
   * - first full sign-off (``signoff_first_full``)
     - 8040d3b
     - full sign-off
     - -1.138
     - -15.96
     - -0.029 (shift, ff)
     - 0
     - 0 (drc PASS)
     - 561,569
   * - frozen RTL, new reader (``shift_hold_and_new_reader``)
     - d951060
     - GDS
     - positive (flow report)
     - 0
     - positive
     - 0
     - 0 router markers
     - see record
   * - final layout (``final_layout``, ``routed_repair_stage``)
     - a4728cb
     - GDS, ECO
     - +0.539 (sign-off slack)
     - 0
     - +0.110 (shift, ff)
     - 0
     - 0 router markers
     - see ``signoff_final``
   * - branches balanced on the routed wires (``clock_branch_balance``)
     - f45f5d9
     - GDS, ECO
     - +0.324 (flow report)
     - 0
     - +0.113
     - 2 tracks (as before)
     - 0 router markers
     - see record
   * - tclk line along the south band (``tclk_delivery``, run tline)
     - f45f5d9 with the line of the record
     - GDS, ECO
     - not recorded
     - 0
     - not recorded
     - 1 track
     - 0 router markers
     - not recorded
   * - tclk line in two stages (``tclk_delivery``, run tline2)
     - f45f5d9
     - GDS, ECO
     - +0.461 (sign-off slack)
     - 0
     - +0.072 (sign-off slack)
     - 1 track
     - 0 router markers
     - see record
   * - three-context RTL, first layout (``release_signoff``)
     - 17729e1 with the gate-copy count fix
     - GDS, ECO
     - -0.047 (flow report)
     - -0.047
     - +0.046 (flow report)
     - not recorded
     - 0 router markers
     - not recorded
   * - release 1.0 (``release_signoff``)
     - release-1.0
     - full sign-off
     - +0.406 (sign-off slack)
     - 0
     - +0.061 (shift, ff)
     - see record
     - 0 (drc PASS)
     - 582,400
   * - clock plans a to d, twelve trial layouts (``tclk_delivery``, ``tclk_attempts``)
     - 485afaa to a61b1ae, settings in the record
     - routed, sign-off timing
     - +0.03 to +0.67 (sign-off slack)
     - 0
     - +0.039 to +0.110 (ff)
     - see record
     - not run
     - see record
   * - tline3 sign-off (``release_signoff``)
     - a61b1ae
     - full sign-off, failed on one slew
     - +0.301 (sign-off slack)
     - 0
     - +0.106 (ff)
     - see record
     - 0 (drc PASS)
     - 580,660
   * - release 1.1 (``release_signoff``)
     - f2e1b2d
     - full sign-off
     - +0.462 (sign-off slack)
     - 0
     - +0.106 (ff, both modes)
     - see record
     - 0 (drc PASS)
     - 579,970
   * - release 1.1, fresh clone (``release_signoff``)
     - 82eab8d
     - ``make signoff``, 2,331 s
     - +0.462 (sign-off slack)
     - 0
     - +0.106 (ff, both modes)
     - see record
     - 0 (drc PASS)
     - 579,970
   * - release 1.2 ECO, first sign-off (``eco1``)
     - 3d92b41, with its first goals
     - ECO on the routed release 1.1 database, full sign-off; failed the nets_rerouted goal and the faults' paths
     - +0.463 (sign-off slack)
     - 0
     - +0.106 (ff, both modes)
     - incremental route
     - 0 (drc PASS)
     - 581,119
   * - release 1.2, fresh clone (``eco1``)
     - 21169d8
     - ``make signoff``, 3,457 s, SIGNOFF PASS (31 checks)
     - +0.463 (sign-off slack)
     - 0
     - +0.106 (ff, both modes)
     - incremental route
     - 0 (drc PASS)
     - 581,119
   * - release 2.0, first sign-off
     - c4ce081
     - ``make final`` (3 min 29 s at 8 threads), full sign-off in ``build/signoff/batiste_fst``; SIGNOFF FAIL on the faults and the record only, faults fixed in e7e5d3d (6 of 6) and record renewed with ``--record``
     - +0.464 (sign-off slack)
     - 0
     - +0.111 (sign-off slack)
     - 0 (global route)
     - 0 (drc PASS)
     - 587,714 (hold-buffer report)
   * - release 2.0, fresh-clone CI
     - 82dd0cd
     - ``.ci/run``, HOME unset, 8 of 8 steps, 443 s
     - +0.120 (dclk, placed, ideal clocks)
     - 0
     - not timed
     - routable by estimate
     - not run
     - not recorded
   * - release 2.1 trial layout (``eco2``, eco2-partial)
     - 6d7dbe2
     - metal-only change routed, partial sign-off
     - -1.962
     - -1,306 (1,016 endpoints)
     - +0.111
     - route clean (changed nets)
     - not run
     - 587,714
   * - release 2.1 record run (``eco2``)
     - 05d2661
     - metal-only change, whole sign-off with ``--record``: SIGNOFF PASS, 31 checks
     - +0.442
     - 0
     - +0.111
     - route clean (changed nets)
     - 0 (drc PASS)
     - 587,714 (unchanged)
   * - release 2.1, fresh clone ``make signoff``
     - 05d2661
     - whole sign-off, 30 passed, record error (no row yet); 100 min 29 s
     - +0.442
     - 0
     - +0.111
     - route clean (changed nets)
     - 0 (drc PASS)
     - 587,714
   * - release 2.1, fresh-clone CI
     - df802df
     - ``.ci/run``, HOME unset, 10 of 10 steps, 695 s
     - not timed
     - 0
     - not timed
     - not routed
     - not run
     - not recorded
   * - release 3.0 trial layouts a to m (``power_recovery``), sign-off --only power, slack, clocks, electrical
     - 06299c0 to d2c449b (working tree)
     - routed, partial sign-off; power 69.0 to 70.6 mW
     - -0.655 to +0.481
     - 0 except run f
     - +0.113 to +0.116
     - route clean; run o overflowed at global route
     - not run
     - not recorded
   * - release 3.0 record run (``power_recovery``)
     - 28fe559
     - whole sign-off with ``--record``: SIGNOFF PASS, 30 checks; power 69.569 mW
     - +0.481
     - 0
     - +0.114
     - route clean
     - 0 (drc PASS)
     - 606,477
   * - release 3.0, fresh-clone CI
     - 34399c8
     - ``.ci/run``, HOME unset, 10 of 10 steps, 623 s
     - not timed
     - 0
     - not timed
     - not routed
     - not run
     - not recorded
   * - release 3.0, fresh clone ``make signoff``
     - 28fe559
     - whole sign-off: SIGNOFF PASS, 30 checks, record within its bounds; sums OK; 2,715 s
     - +0.481
     - 0
     - +0.114
     - route clean
     - 0 (drc PASS)
     - 606,477
   * - release 3.0, fresh-clone CI after the release
     - 9f5fec8
     - ``.ci/run``, HOME unset, 10 of 10 steps, 478 s
     - not timed
     - 0
     - not timed
     - not routed
     - not run
     - not recorded
   * - release 3.1, hold check of release 3.0's layout with the read data arcs (``sram_port_rest``)
     - 964e60f
     - sign-off slack only: FAIL, hold at ss -0.249, tt -0.171, ff -0.134 ns on read registers
     - +0.481
     - 0
     - -0.249
     - route clean
     - not run
     - 606,477
   * - release 3.1, north region for the table and reader (``sram_port_rest``, trial 1)
     - not kept
     - global route: overflow, 1,435 nets across the south band's edge against 1,131 tracks
     - not timed
     - not timed
     - not timed
     - 33% of the die over
     - not run
     - not recorded
   * - release 3.1, north and south regions (``sram_port_rest``, trial 2)
     - not kept
     - global route: overflow, 2,326 nets across the south band's edge, 1321% at the central channel
     - not timed
     - not timed
     - not timed
     - 37% of the die over
     - not run
     - not recorded
   * - release 3.1, run a: first full flow of the release 3.1 RTL (``sram_port_rest``)
     - 030f785
     - final; clock report: dclk 3.536 and cfgclk 3.728 ns (skew 0.734) over the limits
     - +0.069 (layout stage)
     - 0
     - +0.116 (layout stage)
     - route clean
     - 0
     - not recorded
   * - release 3.1, run b: late branches sized up (``sram_port_rest``)
     - c2260bb
     - sign-off slack and electrical: PASS; antenna FAIL (one net, 404 against 400)
     - +0.199
     - 0
     - +0.112
     - route clean
     - 0
     - not recorded
   * - release 3.1, record run of the release layout (``sram_port_rest``)
     - a059c41
     - whole sign-off: SIGNOFF PASS, 30 checks; power 72.395 mW
     - +0.199
     - 0
     - +0.112
     - route clean
     - 0 (drc PASS)
     - 613,825
   * - release 3.1, fresh clone ``make signoff``
     - a059c41
     - whole sign-off: SIGNOFF PASS, 30 checks, record within its bounds; sums OK; 4,132 s
     - +0.199
     - 0
     - +0.112
     - route clean
     - 0 (drc PASS)
     - 613,825
   * - release 3.1, fresh-clone CI
     - 7b769b5
     - ``.ci/run``, HOME unset, 10 of 10 steps, 587 s
     - not timed
     - 0
     - not timed
     - not routed
     - not run
     - not recorded
   * - release 4.0, release 3.1's layout timed against the fast grade (``fast_grade``)
     - 8705233
     - sign-off timing checks: slack FAIL, 751 endpoints, -141.6 ns
     - -0.920
     - -141.6
     - +0.112
     - route clean
     - 0
     - 613,825
   * - release 4.0, run fast0: release 3.1 RTL synthesized for the fast grade, placed (``fast_grade``)
     - d57795b
     - placement, fast grade
     - -0.137 (placed)
     - -0.232
     - +0.110 (placed)
     - not routed
     - not run
     - not recorded
   * - release 4.0, run a: new RTL, full flow (``fast_grade``)
     - c40bebc
     - sign-off slack PASS in the fast grade; dclk insertion 3.853 ns, cfgclk 3.561 ns
     - +0.141
     - 0
     - +0.120
     - route clean
     - not run
     - not recorded
   * - release 4.0, runs b to f: clock tree trials (``fast_grade``)
     - c40bebc
     - tree stage and routed branch spread; CTS_BUF_DISTANCE 400 kept (run e)
     - not timed
     - not timed
     - not timed
     - route clean
     - not run
     - not recorded
   * - release 4.0, run g: crossing bound 1.0 ns (``fast_grade``)
     - c40bebc
     - sign-off slack FAIL: bound -0.488 ns, shift hold -0.015 ns
     - -0.488
     - -20.16
     - -0.015
     - route clean
     - not run
     - not recorded
   * - release 4.0, run h: bound 1.6 ns, shift D hold dropped (``fast_grade``)
     - c40bebc
     - sign-off timing PASS in both grades; latency crossing 0.937 ns at ss, FAIL
     - +0.064
     - 0
     - +0.109
     - route clean
     - not run
     - not recorded
   * - release 4.0, runs j to l: first synchronizer stages clocked later (``fast_grade``)
     - a0703d9
     - sign-off timing PASS in both grades; crossing 0.766 ns; clock slew 156 ps at tt (run l)
     - +0.048
     - 0
     - +0.109
     - route clean
     - not run
     - not recorded
   * - release 4.0, record run, standard grade (``fast_grade``)
     - cf042c5
     - whole sign-off: SIGNOFF PASS, 30 checks; power 71.839 mW
     - +0.048
     - 0
     - +0.109
     - route clean
     - 0 (drc PASS)
     - 611,077
   * - release 4.0, release 3.1's layout in the fast grade with release 4.0's constraints (``fast_grade``)
     - a0703d9
     - sign-off timing, power and layout checks: slack FAIL (the 1.6 ns crossing bound); power 74.234 mW
     - -1.274
     - not recorded
     - +0.112
     - route clean
     - not run
     - 613,825
   * - release 4.0, record run, fast grade (``fast_grade``)
     - a4346aa
     - whole sign-off: SIGNOFF OPEN, 29 checks, bench open on rclk's period (listed); power 73.648 mW
     - +0.048
     - 0
     - +0.109
     - route clean
     - 0 (drc PASS)
     - 611,077
   * - release 4.0, fresh-clone CI
     - a4346aa
     - ``.ci/run``, HOME unset, 10 of 10 steps, 770 s
     - not timed
     - 0
     - not timed
     - not routed
     - not run
     - not recorded
   * - release 4.1, function checks with the new testbench, both configurations (``testbench_4.1``)
     - fc7b581
     - design, bench, gatesim, coverage, mutants: PASS in both; mutants 28 of 30 and 18 of 20, coverage 99.8% and 98.5% in both
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not recorded
   * - release 4.1, record run, standard grade (``testbench_4.1``)
     - 1e5ceb0
     - whole sign-off: SIGNOFF PASS, 30 checks; power 71.896 mW; latency 20
     - +0.048
     - 0
     - +0.109
     - route clean
     - 0 (drc PASS)
     - 611,077
   * - release 4.1, record run, fast grade (``testbench_4.1``)
     - 1e5ceb0
     - whole sign-off: SIGNOFF PASS, 30 checks; power 75.010 mW with rclk at 82.5 MHz; latency 20
     - +0.048
     - 0
     - +0.109
     - route clean
     - 0 (drc PASS)
     - 611,077
   * - release 4.1, fresh-clone CI
     - 51ffd66
     - ``.ci/run``, HOME unset, 10 of 10 steps, 923 s
     - not timed
     - 0
     - not timed
     - not routed
     - not run
     - not recorded
   * - release 4.1, fresh-clone ``make signoff`` (second run, after disk space was freed)
     - 51ffd66
     - layout rebuilt equal to the release sums; both sign-off runs SIGNOFF PASS, 30 checks; own checks fail only the three tclk rows; make exit 2 after 6,918 s
     - +0.048
     - 0
     - +0.109
     - route clean
     - 0 (drc PASS)
     - 611,077
   * - release 4.1, latency crossing with sign-off's derates and dclk's uncertainty (``latency_crossing_4.1``)
     - 3e6d5cf
     - ``make latency-crossing`` on the fast run's extraction: fast grade FAIL at ss (1.423 ns, 0.616 over) and tt (0.022 over), pass at ff; standard grade pass; four faults caught
     - +0.048
     - 0
     - +0.109
     - route clean
     - not run
     - not recorded
   * - release 4.2, layout runs 1 and 2 of the mended RTL (``release_4.2``)
     - 31abd6d
     - global placement: 19 scan chains needed at 700 flops, then a chain of only first stages
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not recorded
   * - release 4.2, layout run 3
     - 03b0b89
     - GDS; the flow's report -0.31 ns on ``crst_n`` to ``axi_arready`` in test mode
     - -0.31 (flow report)
     - not recorded
     - not recorded
     - route clean
     - not run
     - not recorded
   * - release 4.2, layout run 4
     - df356b4
     - GDS; superseded before analysis
     - -0.181 (repair stage)
     - not recorded
     - +0.042 (repair stage)
     - route clean
     - not run
     - not recorded
   * - release 4.2, layout run 5 and a trial sign-off of it (``release_4.2``)
     - 7de3eef
     - fast grade 29 checks passed, faults and record failed (floorplan utilization 46.92%, record file of release 4.1); the standard run stopped by the memory limit
     - +0.052 (fast sign-off)
     - 0
     - +0.113
     - route clean
     - 0 (drc PASS)
     - 739,340 (fast sign-off)
   * - release 4.2, layout run 6, core sized inside the fixed die (own build folder)
     - 7de3eef with 7f076c5's floorplan
     - GDS; fast sign-off slack -0.332 ns on the record FIFO's head into the reader's offset adder
     - -0.332 (fast sign-off)
     - -1.199
     - +0.119
     - route clean
     - not run
     - not recorded
   * - release 4.2, layout run 7 and record runs stopped at the clock check
     - 7f076c5
     - 22 (standard) and 23 (fast) checks passed, clocks failed in both: 281 ps clock edge at tt on six first synchronizer stages behind a delay cell; stopped to rebuild
     - +0.180 (fast sign-off)
     - 0
     - +0.104
     - route clean
     - not run
     - not recorded
   * - release 4.2, layout run 8, record run, standard grade (``release_4.2``)
     - 575ed6c
     - whole sign-off: SIGNOFF PASS, 30 checks; power 77.140 mW; latency 19
     - +0.134
     - 0
     - +0.105
     - route clean
     - 0 (drc PASS)
     - 734,815
   * - release 4.2, layout run 8, record run, fast grade (``release_4.2``)
     - 2ac5989
     - whole sign-off: SIGNOFF PASS, 30 checks; power 81.058 mW with rclk at 82.5 MHz; latency 19
     - +0.134
     - 0
     - +0.105
     - route clean
     - 0 (drc PASS)
     - 734,815
   * - release 4.2, function runs after two survivor tests, both grades
     - a8d7c6b
     - design, bench, coverage, mutants, gatesim: PASS in both; mutants 28 of 30 and 17 of 20, coverage 99.8% and 99.8%
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not recorded
   * - release 4.2, synchronizer MTBF and stage distances (``mtbf_4.2``)
     - 535b297
     - ``scripts/mtbf.py`` on the release layout and the standard record run: block 2.6e9 years (standard) and 4.0e6 years (fast) at ss, set by the flush acknowledge's stages 1,221 um apart
     - +0.134
     - 0
     - +0.105
     - route clean
     - not run
     - not recorded
   * - release 4.2, fresh-clone CI
     - b10340e
     - ``.ci/run``, HOME unset, 10 of 10 steps, 819 s
     - not timed
     - 0
     - not timed
     - not routed
     - not run
     - not recorded
   * - release 4.2, fresh-clone ``make signoff`` (``release_4.2/signoff_fresh_clone.txt``)
     - a8d7c6b
     - layout rebuilt equal to the release sums; both sign-off runs SIGNOFF PASS, 30 checks, figures equal to the record runs'; own checks fail only the three tclk rows; make exit 2 after 5,781 s
     - +0.134
     - 0
     - +0.105
     - route clean
     - 0 (drc PASS)
     - 734,815
