Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later on
the same plan. Each row below gives a failing case that was shown on the
plan, its severity, the fix that the specification now carries (or the
reason for none), and the test or run that covers it. Test names refer to
the testbench runs (``+test=NAME``) and runs to the records in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The detector withholds credits at 75 MHz. After 2,048 words the writer overwrites word 0, after 4,096 the pointers are equal again and the reader emits wrong samples with no error.
     - serious
     - Read counts return to rclk as Gray codes. A word that finds its bank full is dropped with the rest of its fragment, the end record carries the abort flag, OVERFLOW raises ``irq`` and the output carries ``det_abort``. 27.3 us is the longest allowed stall, while at most 49 fragments whose split states came first wait (specification, section Buffer and fill pointers).
     - ``credits``
   * - R2
     - ``rrst_n`` alone clears a published Gray pointer while dclk samples it, so the reader sees 728 words in a 512-word bank and the split FIFO shows phantom entries.
     - serious
     - A reset of rclk or dclk stops both sides through a second synchronizer, the rclk side at once and the dclk side on its second or third edge. What the dclk side does with a pointer that is being cleared in between is cleared before it reaches a port, and events cross on one flop more than that reset takes. A flush clears each side's pointers while the other side waits, and each side resumes only when it sees the other's pointers at 0.
     - ``resets`` (each reset alone in mid-traffic, swept over the phases of a transfer)
   * - R3
     - A duplicate split state stays in the table, a retry then matches two entries and joins the retry with the old phase and gain. Stale entries fill the table.
     - serious
     - A key already held or behind the expected key is dropped with SPLIT_DROPPED, entries that fall behind are purged, and flushes, resets and START_SECTOR writes clear the table.
     - ``order``, ``vectors`` (order.hex), release-order protocol model
   * - R4
     - In shift a 0 shifted into a reset synchronizer's second stage resets the whole dclk domain.
     - serious
     - With ``test_mode`` at 1 each reset comes from its pin through a mux after the synchronizer, and the reset pins are held inactive in shift.
     - scan shift simulation through every chain (all 16 chains pass, ``make scan-shift`` on the layout of commit a4728cb); crossings check in both modes (PASS, run ``signoff_final``); ``+test=testmode``
   * - R5
     - ``drst_n`` pulses with five words outstanding and two credits returned, so the counter restarts wrong.
     - serious
     - The counter resets to zero, and the integration notes require ``drst_n`` to reset the detector's credit side, which then returns its whole pool.
     - ``resets`` (dclk reset with words outstanding), interface integration notes
   * - R6
     - ``crst_n`` asserts during traffic, and the coefficient and control flops that dclk reads change with no timed path.
     - minor
     - Flops read across cfgclk and dclk have synchronous resets.
     - ``resets`` (``crst_n`` alone during traffic)
   * - R7
     - The last word of a fragment waits for the next fragment's record, through the next wedge.
     - serious
     - An end record (last address, wedge flag, abort) is pushed with the last word, ahead of the fill count. Taps beyond the end repeat the last sample.
     - ``partial``, ``workload`` latency, ordering assertion in the testbench
   * - R8
     - A fragment's last output word needs lanes from the next fragment, with another coefficient row and reciprocal.
     - serious
     - The joiner holds two contexts and selects per lane. ``det_frag_start`` marks the start lane of each fragment in a word.
     - ``shifts``, ``vectors`` (shifts.hex)
   * - R9
     - A negative shift needs samples from the previous, current and next word, so a two-word window gives wrong lanes.
     - serious
     - A three-word window of 24 samples, enough for TAPS up to 10.
     - ``shifts``, ``vectors`` (every shift and fraction)
   * - R10
     - The latency table converted rclk steps at 75 MHz only and left out the look-ahead word.
     - serious
     - The zone range is 37.5 to 75 MHz, and the budget counts the rclk cycles of the path (two and a half, since the fill counts are published on the falling edge) and 13 dclk cycles (see the second review, case 4).
     - ``workload`` (figure ``latency_cycles``, both zones)
   * - R11
     - With steady input at 75 MHz the output cannot exceed 7.62 samples a cycle.
     - minor
     - ``samples_per_cycle`` is measured while a backlog drains, with credits every cycle.
     - ``workload`` (figure ``samples_per_cycle``)
   * - R12
     - In shift, tclk reaches muxes at the tree roots from the west edge with 1.4 to 2.9 ns of spread between trees, and cross-tree paths lose hold.
     - serious
     - tclk reaches the three muxes over its own buffered route with a matched delay ahead of the cfgclk mux, and cross-tree paths are timed and repaired for hold in shift.
     - skew and insertion script in shift mode: tclk reaches the registers in 5.36 to 5.79 ns at ss_100C_1v60 against 3.5 ns, open and listed in ``signoff/pending``; sign-off timing in shift passes (hold +0.110 ns), run ``signoff_final``
   * - R13
     - With 30 um channels the row leaves 12.6 um end gaps, and rows under 14 um get no tap.
     - minor
     - End gaps are 30 um too, and the core is 5,735 um wide.
     - floorplan check in CI (end gaps 30.01 um), sign-off placement PASS
   * - R14
     - Taps are counted by the utilization figure, so an outline sized without them starts at 46%.
     - minor
     - Core area = (cells + taps + macros) / 0.45.
     - floorplan check in CI: 44.87% at the floorplan with taps counted

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The last fragment of a read leaves 5 samples for its last output word, and the plan only fills words from the next fragment, so the samples stay inside.
     - serious
     - A word leaves with fewer than eight samples (``det_count``) when the next fragment is not ready in that cycle.
     - ``partial``
   * - S2
     - After a flush that ends in mid-sector, a late split state of the flushed sector matches the expected key and is applied to the next sector's samples, and every later fragment is one off.
     - serious
     - A START_SECTOR write flushes everything. Capture stays disarmed after a flush or a reset until START_SECTOR is written, and then starts at the next fragment start, which must be (START_SECTOR, 0). A late split state of an older sector is behind the key and is dropped.
     - ``order`` (retry after START_SECTOR), ``resets``
   * - S3
     - A sector that ends exactly at a wedge carries the wedge flag, so the next key becomes (S, F + 1) and the stream stops.
     - serious
     - ``fe_wedge`` means that the sector continues after the wedge, and the front end holds it at 0 on a sector's last word.
     - ``order``, ``vectors`` (order.hex)
   * - S4
     - A shift of 7 with TAPS = 4 reads into the third input word, so at 37.5 MHz the path takes 3 x 2.1 + 14 = 20.3 dclk cycles.
     - serious
     - The budget counts two and a half rclk cycles and at most 13 dclk cycles, with five joiner stages and no spare stage. Latency is measured at all eight alignment offsets in both zones.
     - ``workload`` (figure ``latency_cycles``)
   * - S5
     - A one-word fragment puts three fragments into one output word while the joiner holds two contexts, and a shift beyond a fragment's length is undefined.
     - serious
     - A word never holds more than two fragments: a third ends it early. ``det_frag_start`` has one flag per lane. A shift that reaches past a fragment's end leaves one sample. Throughput of eight samples a cycle is stated for fragments that yield at least eight samples.
     - ``partial``, ``vectors`` (shifts.hex)

Review of the three-context joiner
----------------------------------

The change that gives the joiner a third fragment context, a shift queue
and a reader that takes start records ahead of their releases was reviewed
by one reviewer who had no part in it, with the requirements and the
changed sections of the specification and the microarchitecture only. The
rows give the reviewer's cases and what the specification or the design
now does about each. S5 above is superseded by this change: a word holds up
to three fragments, and the format rule in the specification's Throughput
section replaces the restriction to fragments of eight samples.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A backlog drain opens with a short fragment (one word, shift 15) whose successor's words are still on their way from the buffer, so the first word leaves with one sample and the drain rate counted from the first word is below eight.
     - moderate
     - Accepted. The first word of a drain may be partial by the rule of Output words, and the specification now counts the rate from the first full word. The testbench counts from the first word, and none of its drains showed the case.
     - ``short``, ``workload`` (figures ``short_samples_per_cycle``, ``samples_per_cycle``); the exact case is not driven
   * - T2
     - Long fragments (600 and 400 words) at 75 MHz with the first split state after the second fragment's samples keep the reader waiting for more than TIMEOUT's reset value of 1,024 dclk cycles, though the buffer holds the words.
     - serious
     - Not changed. TIMEOUT is a register, and its reset value is below the 2,048 rclk cycles that fill the buffer. Software sets it to the front end's longest split-state delay (interface, register map).
     - ``order`` (TIMEOUT and recovery)
   * - T3
     - The format rule allows a 66-word sector with eight wedges, that is nine fragments, and the three-bit fragment index wraps.
     - serious
     - The specification now states that a sector holds at most eight fragments (Fragment order).
     - specification text only
   * - T4
     - With three contexts two fragments can end in one word, and one ``det_abort`` bit does not say which of them lost words.
     - moderate
     - Not changed. ``det_abort`` marks the word in which an aborted fragment ends (interface, Detector). An overflow also sets OVERFLOW and needs a flush, so the detector discards the fragments that end in that word.
     - ``credits`` (overflow with ``det_abort``)
   * - T5
     - A fragment whose first word finds its bank full has no words, and the plan does not say what the reader reads for it.
     - serious
     - Capture gives such a fragment an end record that stands for the address before its start, so it has no words to read. The case of a fragment whose first word is dropped is not driven by a directed test.
     - ``credits`` (overflow); listed as a weakness in the verification plan
   * - T6
     - "B's first words are present" is not defined, and B with a shift of 15 needs its fourth word.
     - moderate
     - The joiner joins B or C only when every word up to its last tap index is in the queue or arriving, clamped to the fragment's last word (microarchitecture, Joiner).
     - ``short`` (every shift from -16 to +15 at every lane offset)
   * - T7
     - The latency margin at 37.5 MHz is 0.7 dclk cycles and the lowest zone is not stated.
     - moderate
     - Not changed. The budget in the specification's Latency section counts the slowest zone, 37.5 MHz, which the testbench measures.
     - ``workload`` (figure ``latency_cycles``)
   * - T8
     - Wording: records per fragment, a third way for a word to end early in the microarchitecture, a loose yield bound, C's window reach, the TAPS default of the joiner module.
     - minor
     - The Throughput section now says how a one-word fragment's entry is taken. The other points change no rule and are left as written.
     - none

Review of the clock distribution
--------------------------------

The clocking plan of release 1.1, the specification's section Clocks and
modes with its line-driver figures and budget, was reviewed by one reviewer
who had no part in it, with the requirements and that section only. The
reviewer agreed with the periods and uncertainties, with chains kept inside
one domain, with the finding that the drivers and not the wires set the
lines' delay, and with the budget's sums. The rows give the findings and
what the plan or the layout now does about each.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - Id
     - Finding
     - Severity
     - Resolution
     - Run or test
   * - C1
     - The budget with the muxes at the roots covers the dclk tree only. With the tclk pin beside the dclk pin, the cfgclk mux at the west end would be 2.9 mm away and tclk would miss on the cfgclk tree, so no pin position saves this plan.
     - serious
     - Accepted. The specification no longer names a moved pin as the remedy and says that no position of the pin saves the muxes at the roots.
     - clock report of the release layout (tclk 4.642, 4.865 and 4.381 ns on the trees r, d and c); the moved pin was not built
   * - C2
     - The plan with a mux at every tap was rejected without trying cells in parallel on the spine and the fan lines, two-level local trees, or a narrower line at the same spacing.
     - serious
     - Tried in part. Taps above 300 registers are split in every run since rootinv4 and tapinv3. A run with every spine and fan stage doubled (tappar) reached 3.80 ns in the tree stage's estimate against 4.06 ns with single cells (tapinv3), and the layout tool's repair refused its nets with two drivers. A narrower line was not tried.
     - runs ``tapinv3``, ``tappar`` (record Test clock delivery)
   * - C3
     - The dclk margin is measured without derate. With the 5% derate the late arrival of the latest dclk register is about 3.59 ns.
     - moderate
     - The specification now states that insertion delay is read without derate, as the mean of the early and late arrival, which is how the limit is checked at every corner. The derated arrivals are in the timing runs, where setup and hold are met.
     - clock report (dclk 3.355 ns at ss); release sign-off run (slack)
   * - C4
     - Skew is claimed but not shown, and nothing says what balances the lines that the tree builder may not touch.
     - moderate
     - The specification now says how branches are balanced (delay cells at branch inputs, on the estimate and again on the routed extraction). The clock report gives skew per tree, mode and corner.
     - clock report (skew 0.410, 0.460 and 0.408 ns on r, d and c at ss, in both modes)
   * - C5
     - Hold in shift outside the chains, the SRAM pins on two trees included, is not covered by the plan and could take the hold-buffer budget.
     - moderate
     - Not changed in the plan. Every path of the shift mode, SRAM pins included, is timed for hold at the three corners by the sign-off run, and the hold-buffer share is checked per clock pair.
     - release sign-off run (hold in shift); ``make hold-buffers`` (share and pairs in the README)
   * - C6
     - Scan port timing in shift and the tester's assumed timing are not stated.
     - moderate
     - Not changed in the plan. The shift constraints give every port a fifth of the tclk period on each side, and the sign-off run times the scan ports against them. The integration notes give the tester timing.
     - release sign-off run (slack, shift)
   * - C7
     - The port budgets, the minimum input delays and the matching of cfgclk to dclk are not stated.
     - moderate
     - The port budgets stand in the block's constraints (``constraints/functional.sdc``) and the README, with minimum delays of 0 ns at every port, and the sign-off run checks them. The specification now says that the cfgclk root is delayed to dclk's mean arrival.
     - release sign-off run (slack, port skew)
   * - C8
     - The lines' cells are dont_touch, so nothing repairs their slew, and a single inverter driving 2.9 mm gives about 0.6 ns of slew at ss.
     - minor
     - Not changed. The sign-off run checks the slew at every pin. Run rootinv3, whose fan lines were inverter pairs kept dont_touch, failed it at a far tap (1.615 ns) and was not kept.
     - release sign-off run (electrical); run ``rootinv3``
   * - C9
     - One dclk period on each bit of a Gray-coded pointer bounds each bit's delay, not the spread between the bits.
     - minor
     - Not changed. A Gray-coded pointer tolerates any spread below one period of its source clock, which the bound keeps.
     - sign-off crossings check
   * - C10
     - The closing paragraph offered a north-edge tclk pin as the remedy, against the requirements' pin plan, and the miss may stand only after three well-founded attempts.
     - minor
     - Accepted with C1. The record Test clock delivery gives four plans built in twelve runs.
     - record Test clock delivery

Release 1.2 review (FORMAT register)
------------------------------------

The FORMAT change was reviewed before the patch was written, by one
reviewer who had no part in it and who had the requirements and the changed
sections of the specification, the interface and the microarchitecture.
The reviewer read the release 1.1 sources of the register slave, the output
stage, the joiner and the lanes to check the timing claims, and ran nothing.
Tests are runs of the release 1.2 testbench, a patch in ``eco/eco1`` for
that release and part of ``tb/`` from release 2.0, and runs are records in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The specification said that samples never depend on how they are packed, and both models and the vector files saturate to -128 .. 127. A word held in the joiner by a credit stall leaves after a FORMAT write and takes the new range, which a packing-free model cannot predict, and every vector that reaches -128 would mismatch the new reset value.
     - serious
     - The specification now says that the testbench takes each word's range from the interface rule. The model, testbench and vector changes are a patch in ``eco/eco1`` (in the base sources from release 2.0), and release 1.1 keeps its own.
     - ``format`` (writes during credit stalls, -128 in every lane), ``vectors`` and ``workload`` of the release 1.2 bench
   * - E2
     - The switch exactly one dclk cycle after the write response holds only if ``c_format`` loads on the commit edge and no dclk register stands before ``det_data``; neither was stated, and the port list of ``fst_output`` had no input for the bit.
     - moderate
     - The microarchitecture now states both, and ``fst_output`` has the input ``symmetric``.
     - ``format`` (switch word against ``axi_bvalid``); sign-off equivalence and RTL checks of the ECO layout
   * - E3
     - ``crst_n`` is asynchronous to cfgclk, so the words around the reset's first cfgclk edge can have either range, and nothing at the ports marks the switch.
     - moderate
     - The interface now gives the window: old range up to the first cfgclk edge with ``crst_n`` low, either range for two dclk cycles, then -127 .. 127, with one switch.
     - ``format`` (``crst_n`` in mid-traffic with SYMMETRIC at 0)
   * - E4
     - A flop that resets to 1 by an asynchronous set would change ``c_format`` on an untimed path and could give a word of mixed ranges.
     - moderate
     - ``c_format`` resets synchronously from ``c_rst_n``, as ``c_timeout`` does (microarchitecture). The remaining exposure at ``crst_n`` assertion is the one of every register slave flop, and the eight lanes sample it a dclk cycle later.
     - sign-off crossings and structure checks of the ECO layout
   * - E5
     - Neither software nor the detector can locate the switch word in mid-stream, and a word can span two sectors.
     - moderate
     - The interface now tells you to write FORMAT while the stream is stopped, before START_SECTOR, and keeps the mid-stream rule as the defined outcome.
     - ``format`` (FORMAT written before START_SECTOR)
   * - E6
     - The ECO adds a long net from the register slave to the detector port registers and new logic on eight of them, in a routed and filled layout, with the hold check on the aligned cfgclk and dclk edges.
     - moderate
     - The microarchitecture places the flop in the slave's region and the gates beside the bit-0 registers, and the ECO keeps every unchanged cell in place. The run record gives the slack of the new path.
     - sign-off run of the ECO layout (setup, hold, port budgets, slew); ``runs/eco1.rst``
   * - E7
     - The new flop changes a cfgclk scan chain and loads the cfgclk tree, whose tclk insertion is an open item.
     - moderate
     - The ECO stitches the flop into a cfgclk chain beside a register slave flop; the integration notes give the chain, and the clock report is run again on the ECO layout.
     - ``make scan-shift`` and ``make clock-report`` on the ECO layout
   * - E8
     - A write with partial strobes gets a write response and changes nothing, which the rule read literally did not cover.
     - minor
     - The rule now applies to a write that takes effect (all four strobes).
     - ``format`` (partial strobes)
   * - E9
     - The read outcome around a FORMAT write was covered only by the general same-cycle rule.
     - minor
     - The interface now says that a read whose address is taken while ``axi_bvalid`` is 1, or later, returns the new value.
     - ``format`` (read after the write)
   * - E10
     - The sentence on release 1.1 software at 0x020 was hard to use, and the change of default for such software was not stated.
     - minor
     - Reworded in the interface, with the change of default. The timing rule is given once, in Output format.
     - ``format`` (reset value)
   * - E11
     - Credit and pipeline stalls around a FORMAT write.
     - minor
     - None needed: a waiting word stays in the lanes' result registers and takes the range when it leaves, as documented.
     - ``format`` (writes during credit stalls)
   * - E12
     - Lanes above ``det_count``, a flush, ``drst_n``, ``rrst_n``, back-to-back writes and an unsaturated -128.
     - minor
     - None needed: blank lanes read 0, which the map leaves, the flush and the two resets leave FORMAT, and the slave commits one write at a time.
     - ``format`` and ``partial``

Release 2.1 review (FULL_SCALE)
-------------------------------

The metal-only change that adds FULL_SCALE (IRQ_STATUS bit 3) and its enable
was reviewed by one reviewer who had no part in it. The inputs were the
requirements, the interface and specification sections on full-scale
status, output format, concurrent requests, resets and spare cells, the RTL
patch, the gate list, the spare assignment and the record of the trial
routes. The reviewer worked the set and clear at each edge, each reset
alone, a FORMAT write in traffic, the crossing to cfgclk, test mode and the
new wiring through the gate list, and found these cases to agree with the
patched RTL except where a row below says otherwise.

The meanings of the tapped nets were checked in the release netlist by
evaluating each net's cone from its flops and pins on random inputs. They
hold as the gate list states them for ``net155`` (take), ``net10647``
(``det_valid`` reset after the test mux), ``net1311`` (inverted SYMMETRIC),
``net4928`` and ``u_regs/_1857_`` (full-strobe writes of IRQ_STATUS and
IRQ_ENABLE), ``net9394`` (active-high slave reset), ``net4137`` (inverted
read-address take) and the ten address copies, which all have true polarity.
The old D nets that the gate list extends were checked the same way:
``u_regs/_1916_`` is the release ``irq`` next state with reset, and
``u_regs/_1104_`` holds ``axi_rdata[3]`` without a take and is 0 for a take
at 0x010 and 0x014. The lane pins in the assignment match the ``det_data``
bits of the gate list. The clock leaves were taken as given apart from their
distance to the nearest sink (7 to 44 um). Wire loads are estimates from the
release placement and extraction, which gives 0.18 to 0.28 fF per um on
two-pin nets longer than 300 um. No simulation, equivalence run or route was
made.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``lane_LANE_ones5`` is an ``a21oi``, so it gives b0..b3 AND NOT(b4 AND b5) where b0..b5 is meant. A word with one lane at +127 (0x7F) and ``det_valid`` at 1 sets nothing in either range, while a lane at 79, 95 or 111 (0x4F, 0x5F, 0x6F) sets the bit. Evaluated over all 256 lane values in both ranges, these four values are the only mismatches. The RTL testbench and mutants cannot see the gate list, and ``make eco2-equiv`` holds the new registers, so the error would first show at sign-off on a routed layout.
     - serious
     - Replace the ``a21oi`` with a ``nand2`` of b4 and b5 and a ``nor2`` of that and ``fs_lane_LANE_ones3_n`` (checked on all values). Every lane group still has the spares, spare_lane1_0 included with its avoided ``nand2``. This adds eight nets, so the bound of 195 rerouted nets must be set again. Prove the netlist written by ``connect.tcl`` equal to the patched RTL before the next trial route.
     - sign-off equivalence of the release 2.1 layout's netlist with the patched RTL (check ``equiv``, 6 of 6, ``runs/eco2.rst``); ``fullscale`` was not run on the netlist
   * - F2
     - The new nets are driven by spares that are too weak for their lengths at ss. ``fs_lane_5_hit`` and ``fs_lane_7_hit`` leave an ``o21ai_1`` (47.6 fF limit) for ``none_4567`` in spare_lane2_0, about 490 and 300 um away, that is roughly 100 and 60 fF. The assignment drops their ``buf_8`` because their groups stand beside the output registers. ``fs_none_0123`` and ``fs_none_4567`` are ``nor4_1`` outputs (20 fF limit) over about 220 and 155 um, and ``fs_now`` (``a21oi_1``, 44.9 fF) runs to two groups about 160 and 200 um away. The far lanes also load ``sdfrtp_2`` output registers (207 fF limit) with long branches: ``det_data[18]``, ``[29]``, ``[33]`` and ``[39]`` carry 82 to 91 fF now and gain 705 to 915 um, about 230 to 265 fF in all.
     - serious
     - Put ``none_0123``, ``none_4567``, ``now``, ``hold_n``, ``event`` and the two event flops in the output groups. Keep a drive buffer for every lane whose hit net leaves its group. Either take lanes 2, 3 and 4 from groups nearer the output registers or repeat the four ``sdfrtp_2`` bits with spare ``inv_2`` pairs placed beside them. Run the electrical check on a finished trial layout before more route trials.
     - sign-off electrical, antenna and slack checks of the release 2.1 layout (``runs/eco2.rst``, table Trial layouts: five trial layouts failed them before the relays and receiving buffers were added; the released one passes)
   * - F3
     - ``u_regs/irq`` and ``u_regs/axi_rdata[3]`` stay on their scan chains, and their D logic now reads ``irq_status[3]`` and ``irq_enable[3]``, which no chain can set. During shift every new flop loads from shifting data, and ``word_wide`` loads through its scan mux whenever ``take`` is 1. A capture that follows a shift leaving ``irq_enable[3]`` and ``irq_status[3]`` at 1 gives ``irq`` a 1 where the release logic gives ``_1916_``, so the capture of both flops is unknown to any pattern set. ``word_wide`` uses SCE as a hold enable (``net155``), while the specification's Spare cells rule puts SCE on HI.
     - minor
     - Mask the captures of ``irq`` and ``axi_rdata[3]`` in any pattern set. List the five new flops as unscanned in the change's record, and allow a hold enable on SCE in the specification's Spare cells rule.
     - ``make eco2-scan-shift`` (commit 05d2661) on the release 2.1 layout: 16 chains at their release 2.0 lengths and the five flops listed unscanned (shift only); capture is not covered

After the review, the sign-off checks of trial layouts changed the gate list
further than the fixes above (record ``runs/eco2.rst``, tables Trial routes
and Trial layouts). The event logic and its flops went to spare_lane1_0, not
to the output groups, whose pins the router could not reach for them; every
lane keeps its drive buffer; four output registers (``det_data[2]``,
``[5]``, ``[18]`` and ``[29]``) reach their lanes through inverter pairs;
long nets between spares end on a ``buf_8`` or an inverter pair;
``det_valid`` is taken from its inverted-twice copy ``net6688``; the range
flop reaches the lanes through a mux and two ``buf_8``\ s; and the old
``irq`` D net ``u_regs/_1916_`` keeps its gate and flop, with bit 3 joined
at input B2 of ``u_regs/_3672_`` through ``_1915_``. These changes were not
reviewed by a second person; the sign-off equivalence check proves the
result equal to the patched RTL, and the F3 case applies to ``irq`` as
before, since its next state still reads the two unscanned bits.

In release 3.0 the FULL_SCALE registers are ordinary flops of the base RTL,
synthesized and stitched like every other register, so the F3 case no
longer applies. The masking of ``irq`` and ``axi_rdata[3]`` falls away, and
the scan shift check of the release 3.0 layout puts every register on a
chain (record ``runs/power_recovery.rst``, section Own checks).

Release 3.0 review (clock gating for power)
-------------------------------------------

One reviewer who had no part in the plan took the requirements, the
specification's section Clock gating, the microarchitecture's changed rows
and the power recovery plan (``runs/power_recovery.rst``), read the RTL as
changed, and ran the twelve bench runs and a copy of the RTL with the new
enables forced on. The cases worked without a fault were resets of each
domain at either clock phase, scan shift and capture, a flush, the
enables' setup at ss and hold at ff, read data while the macro clock is
stopped, throughput and latency, holding stage data, and the queue gate
(an ungated copy of the queue matched every held entry over all twelve
runs).

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The bench cannot tell a working gate from a dead one. With every new enable forced to 1 (``queue_enable``, all five stage enables at ``advance``, both SRAM gate enables), which is release 2.1's clocking, the workload, table, partial, backlog, resets and flush runs all pass with 8.000 samples a cycle and 19 cycles of latency. A later change that stops the gating, or a sign-off mutant drawn in these enables, would pass every run.
     - minor
     - Add a checker outside the locked bench that follows every gated clock from the specification's rules and fails on a missing or extra edge, and mutants with each enable tied to 1 that the checker must catch.
     - ``make gating-check`` and ``make gating-mutants`` (``doc/verification.rst``, section Clock gating checks)
   * - P2
     - The specification said a stopped macro port behaves as with a free-running clock and its chip select deasserted. Inside the macro the word line of a selected port stays on while its clock is held low after the selected edge, with precharge off, until its next edge. A write of another word of the same row can meet a read word line held from an earlier read.
     - serious (release 3.1)
     - Release 3.1 gives every port gate one trailing, deselected edge after each selected cycle (the enable ORed with a trailing flag that the side's reset sets), and holds the chip selects off in scan shift, so a port clock stops only at rest (specification, section Clock gating). Clock stopping is left to the integration rules of release 3.1. No circuit simulation of the held state is kept with the project, and the design no longer relies on one.
     - ``make gating-check`` (trailing edge after every selected edge, resets, flush, scan shift, rclk stopped low, dclk stopped in reset; held word line rule) and ``make gating-mutants`` (trailing term dropped on either port)
   * - P3
     - Back-to-back reads of one bank (40 of 522 reads on the workload): the macro's ``dout1`` is held only until the rising edge of the next selected read, the edge on which the read register takes the previous word. The derated SRAM views carry only the falling-edge arc, so no hold check covers it. This predates release 3.0, where it applied after every read. With the trailing edges of release 3.1 it applies after every read again.
     - serious (release 3.1)
     - Release 3.1 gives the SRAM views a 0 ns rising-edge arc on the read data at every corner, so that sign-off's hold check covers every rising edge of a read port's clock, and the layout's hold repair puts delay cells on the read data nets where the check needs them.
     - Sign-off's slack check and ``make read-hold`` on the release 3.1 layout; the same check fails on the release 3.0 layout with the new views (``runs/sram_port_rest.rst``)
   * - P4
     - The first tree-stage plan hung each SRAM gate one level above the leaf nearest to its pin. Eleven of the sixteen macro pins have no leaf near them, so their gate went on the tap net, one gate delay (0.37 ns at ss) late, which costs read setup and the macro inputs' hold margin.
     - note
     - The SRAM gates now hang on the fan node's gate drivers like the other gates, and the tree stage pads each one with delay cells to its clock's mean register arrival.
     - ``make clock-report`` on the release 3.0 layout (SRAM pins counted in insertion)
   * - P5
     - The plan's range of 74 to 77 mW does not follow from its own table, which gives 72.1 to 75.1 mW. The queue's enable is open in 13.7% of the cycles (emits 12.7%, arrivals 8.5%, both 7.5%), not in the same 13% as the stages.
     - note
     - Range corrected in the plan. The savings scale with the workload's traffic, and the goal is defined on that run.
     - Sign-off power on the release 3.0 layout

Release 3.1 review (SRAM ports at rest, read data hold)
-------------------------------------------------------

One reviewer who had no part in the change took the requirements, the
specification's sections Clock gating and SRAM timing views (Read data
change) as changed, and the RTL and view-script changes, and worked the
cases edge by edge through the RTL and the kit's macro model without
running anything. The rule that a port clock stops only after a deselected
edge held for resets of either pin in either clock phase, reset release, a
flush, scan shift and the gate's enable timing. The rows below are the
reviewer's, with what was done. They carried the ids R1 to R15 until
release 4.0, which gave them ids of their own (Q1 to Q15), since the first
review's rows are R1 to R14.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The specification listed rclk stopping among the cases where the rule holds, but with no next edge nothing ends the access. Stopped high after a write edge, the fill count is already published while the word is not yet written, so the reader can read the row's old contents. Stopped low before the trailing edge, the write row line stays on while the reader reads that row, a state that no circuit simulation covers. The integration rule the specification cited was not written. Publishing the fill count later would break the latency budget at 37.5 MHz (1.05 dclk against 0.7 left).
     - serious
     - The specification now gives clock stopping as a rule on the front end (section Stopping a clock), and the integration notes, section Release 3.1, state it: stop rclk only low, after the write edge and the trailing edge of the last word.
     - ``rclk_stop`` run (stop after the trailing edge, stopped words read); the held word line rule fires on a stop before the trailing edge (run by hand, 6 errors). A stop in the high phase is not run.
   * - Q2
     - A dclk stopped after a selected read leaves the read word line on while capture writes on, and after 512 more words into the bank it writes the held row, which is the hazard of row P2. The specification said the read port behaves as the write port.
     - serious
     - Integration rule: stop dclk only with a stream reset asserted and after at least one dclk edge in the reset. Specification corrected.
     - ``dclk_stop`` run; the held word line rule of the checker
   * - Q3
     - The specification said the clock tree makes the read data hold. The tree stage puts every macro pin 0.3 ns ahead of the mean register arrival, and the read registers arrive later still, so the tree works against the hold.
     - serious
     - The specification says what the layout does: delay cells from the hold repair on the read data nets, and why a later read clock was not taken.
     - ``make read-hold`` and sign-off's slack check on the release 3.1 layout
   * - Q4
     - Delay on 256 data nets against a later clk1 on 8 pins. Proposed a trial of the lead at 0.3, 0 and negative.
     - moderate
     - No trial was run: the read registers are among the latest dclk sinks (3.26 to 3.54 ns at ss), so a read clock after them would set a new insertion maximum over 3.5 ns and lengthen the tclk miss. The half-cycle read path keeps several ns of setup slack with the delay cells (``runs/sram_port_rest.rst``).
     - Setup slack at ss and hold buffer share in the release 3.1 records
   * - Q5
     - The testbench's macro model never changes ``dout1`` at a rising edge, so no simulation can see the read data change.
     - moderate
     - The gating runs use a bench copy of the model that drives the read data unknown at every rising edge, and a mutant that loads the read register one edge late is caught with it and missed with the testbench's model. The locked testbench is unchanged.
     - ``make gating-mutants`` (``read_register_late``)
   * - Q6
     - A held reset opens all 16 port gates, about 32 mW by the Liberty figures for a channel kept in reset with running clocks. The power record that the specification cited did not exist yet.
     - moderate
     - Stated in the integration notes with the way to park a channel (assert the resets, one edge, stop the clocks). The cost in traffic is in the release 3.1 power record. No gate closing inside reset was added, because it would need a flag that samples the asynchronous reset.
     - Power record ``runs/power_3.1.rst``
   * - Q7
     - The rule holds for a reset in either phase. A reset that lands near a clock edge is an untimed race, which the asynchronous set of the trailing flags recovers from.
     - minor
     - Kept the asynchronous set. The bench asserts each pin at three offsets.
     - ``reset_sides`` run (12 cases)
   * - Q8
     - Three sentences of the specification were inexact: the edge after release, which ports a reset clocks, and how the other side's reset follows.
     - minor
     - Reworded.
     - Text
   * - Q9
     - A flush holds the rule.
     - minor
     - None.
     - ``flush`` run
   * - Q10
     - Shift holds the rule. The ``scan_en`` transitions around a capture are untimed, and leaving test mode without a reset starts with the pattern's selects.
     - minor
     - Integration notes: change ``scan_en`` only with ``tclk`` low, and assert the stream resets when ``test_mode`` falls.
     - Not run (capture mode is not checked)
   * - Q11
     - With a reset held every port gate is open, so a glitch of the root clock muxes when ``test_mode`` switches reaches all 16 macro clocks.
     - minor
     - Integration notes: switch ``test_mode`` only with the clocks stopped low.
     - Not run
   * - Q12
     - No glitch reaches a macro clock in function, and the gates' enable timing holds.
     - minor
     - None.
     - Sign-off's gating checks at every corner
   * - Q13
     - The 0 ns figure is right and covers every rising edge, but the documents gave the wrong reason, and the typical view kept the kit's library name.
     - minor
     - Reason reworded in the specification, the views' comment and the views document. The typical view has its own library name.
     - Text
   * - Q14
     - The hold script passed with failing paths and with fewer than 256 endpoints.
     - minor
     - ``make read-hold`` fails on a negative slack or a count other than 256, and was seen to fail on the release 3.0 layout.
     - ``runs/sram_port_rest.rst``
   * - Q15
     - Rows P2 and P3 and the README were stale, the specification claimed the insertion limits hold, and some comments broke the team's style.
     - minor
     - Rows P2 and P3 rewritten, the limits sentence qualified and moved under a heading of its own, comments cut.
     - Text

Release 4.0 review (fast speed grade)
-------------------------------------

One reviewer who had no part in the change took the requirements, the
draft of the specification's section Speed grades, the changed
microarchitecture and the three RTL changes, and worked through the
latency at the 37.5 and 82.5 MHz zones, a flush and each reset in
mid-traffic, the descriptor release and the crossings at the fast grade's
clock ratio. The reviewer ran the locked testbench in both configurations,
proofs of changes 1 and 3 against the old logic, latency sweeps over the
phase of rclk against dclk, a test that rewrites a coefficient row after a
release, two row mutants and timing of the release 3.1 layout, all outside
the repository. The rows below are the reviewer's, with what was done.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At the fast grade the 37.5 MHz zone meets the latency bound only with zero delay: the worst phase comes to 19.93 dclk cycles, which leaves 7 x 11.544 - 3 x 26.667 = 0.807 ns for the fill count's crossing into its synchronizer, both trees' latencies, clock-to-output and setup included. On the release 3.1 layout the crossing takes 2.24 ns at ss (a 1.2 ns hold cell on each bit) and 1.04 ns at tt, so about 12% of the phases at ss give 21 cycles. Neither timing nor the zero-delay testbench shows it.
     - serious
     - The crossing's data path is bounded to 1.6 ns, and the hold of a synchronizer's first D input is dropped in shift (where the flop stores its scan input) and in the layout constraints, so no hold cell sits on it. The fill counts are published on rclk's falling edge, half an rclk earlier, which leaves 14.14 ns for the crossing at the fast grade. Specification, section Speed grades.
     - ``make latency-crossing`` on sign-off's extraction at every corner, in ``make signoff``; it fails on the release 3.1 layout (``runs/fast_grade/latency_crossing_3.1.txt``) and passed on the release 4.0 layout (``runs/fast_grade.rst``). Since it reads the derates and dclk's setup uncertainty, it fails the same layout at ss and tt in the fast grade (``runs/latency_crossing_4.1.rst``).
   * - G2
     - No change adds a cycle. A context still leaves the fragment setup three cycles after it is taken, one ahead of its words, and the windows stay ahead of stage 1. Old and new RTL give the same latencies in a sweep of 96 phases and 8 seeds.
     - note
     - None.
     - The locked runs in both configurations (19 and 20 cycles).
   * - G3
     - The testbench's eight alignment offsets shift the samples, not the phase of rclk against dclk, so its latency figure is not the worst case: 20 cycles at 37.5 MHz in the standard grade (reported as 19) and 17 at a ratio of 1.05 (reported as 16), both within the bound.
     - minor
     - The specification gives the worst case as 2.5 Tr / Td + 13 cycles rounded up (sections Latency and Speed grades). The workload run sweeps rclk's phase in twelve steps of a dclk period in both zones, fails above 20 cycles and below the formula's worst case, and finds 19 at 37.5 MHz and 16 in the fastest zone in both grades.
     - The workload run of both configurations (``sweep_zone_latency``); on the release 4.1 RTL a fill count crossing delayed by 2 ns failed the fast configuration's sweep while the eight offsets passed (``runs/testbench_4.1.rst``).
   * - G4
     - A write to COEF after a fragment's release still reaches that fragment, in the old and the new RTL: the row is copied when the fragment setup stores the context, and the reader can take a release any number of cycles after the table gives it. The interface promised the copy at the release.
     - serious
     - The interface now gives the real copy point and the rule for software: rewrite a row only while no fragment is between its release and its last output word, or accept a row that mixes old and new taps. The microarchitecture says the same.
     - The backlog run (release 4.1): six rounds rewrite rows during traffic and each fragment is matched against one fixed mix of old and new taps, with the old or new row exactly where the copy rule fixes it; rows rewritten after a drain and after a flush are checked exactly. A row read live from the table for every word fails it (``runs/testbench_4.1.rst``). The interface's copy point was corrected in release 4.1 to the third dclk edge after the setup accepts the release.
   * - G5
     - A ``crst_n`` reset in mid-traffic with rows other than the default is neither specified nor tested, and the change moves its outcome: contexts already in the store keep their rows.
     - minor
     - The interface states that a ``crst_n`` reset acts as a write of every row to its reset value, under G4's rule.
     - The resets run (release 4.1): three ``crst_n`` resets in mid-traffic with random rows, checked by the rule of G4 with the reset rows as the new ones, and every tap read back. A reset that restores only the lead tap fails it.
   * - G6
     - Nothing reads the store rows, which have no reset, without a qualifier after a flush or reset, and the four-state check passes. The flush and reset runs use the default rows, so they cannot see a wrong row: a mutant that reads entry 0's row survives 5 of the 12 runs, and one that keeps a stale row after a flush survives 10 (the vectors and credits runs catch both).
     - minor
     - No RTL change.
     - The vectors and credits runs, and since release 4.1 the flushes and resets runs with random rows: the entry 0 fault now fails 9 of 12 runs and the stale row 4 of 12 (backlog, flushes, resets and vectors).
   * - G7
     - The change does not move the descriptor release, which on the release 3.1 layout missed the fast grade by 0.632 ns (29 ends). A synthesis at 11.544 ns alone meets it by 0.93 ns.
     - minor
     - None needed: the fast-grade synthesis and repair meet it.
     - Sign-off of the release layout in the fast grade (``runs/fast_grade.rst``).
   * - G8
     - Change 3 shortens window A's late path only. For B and C, A's end flags still choose the words and base ahead of the shifter, so the microarchitecture's sentence was wrong for them.
     - minor
     - The sentence now says so.
     - Sign-off of the release layout in the fast grade.
   * - G9
     - Changes 1 and 3 equal the old logic for every input (the window proved for TAPS 3 to 6 and WORDS 3 and 4, the setup for TAPS 4 and 5); change 2 differs only on the row.
     - note
     - None.
     - The reviewer's proofs; sign-off's equivalence and RTL checks of the release netlists.
   * - G10
     - Change 2 adds 180 flops (4 x 50 row bits for 4 x 5 phase bits) and about 10,100 um2 of cell area at synthesis, and the store entries are not clock gated (about 0.2 mW by estimate).
     - note
     - Recorded with the release figures.
     - Sign-off's size and power figures of the release.
   * - G11
     - The argument that function depends on the clock ratio alone holds for the zero-delay RTL only, and the testbench's stimulus has parts fixed in ns.
     - minor
     - The specification limits the claim to RTL function, lists what it leaves out and names the configuration that runs each ratio. Since release 4.1 each configuration runs its own grade's clocks, so the claim is no longer needed for sign-off.
     - The runs of both configurations (``make grade-bench`` in release 4.0, retired in release 4.1).
   * - G12
     - A record stays ahead of its words when the record pointer's crossing is not later than the fill count's by more than a dclk period; the draft rested it on the one-period bound instead. On the release 3.1 layout the crossings take 2.06 and 2.25 ns at ss.
     - note
     - The specification states the condition.
     - ``make latency-crossing`` reports the record pointer's lead at every corner and fails below zero.
   * - G13
     - The interface gave only the standard grade's clocks, and the reset lengths in ns are the standard grade's (``crst_n`` needs 92.4 ns at the fast grade, inside the 102 ns given).
     - minor
     - The interface lists both grades' clocks.
     - Document change only.
