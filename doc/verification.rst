Batiste-FST verification
========================

The testbench ``tb/batiste_fst_tb.sv`` drives ``batiste_fst`` through its
ports alone and checks every output word against a reference model of the
specification, kept in ``tb/fst_model_pkg.sv``. The Python model
``model/fst_model.py`` computes the same bits and writes the directed
vector files in ``tests/cases/`` (``model/make_vectors.py``), which the
``vectors`` run replays, so the two models are held to each other.

Each entry of ``plusargs`` in ``design.json`` is one run of the simulator.
A run prints its progress, its figures as ``FIGURE name value`` lines, and
ends with ``BENCH PASS`` or ``BENCH FAIL``. A ``+test`` value may list
several tests separated by commas, which then run one after the other in
the same run. You can add ``+trace`` to print every input and output word.

Run the model's own checks with ``python3 model/fst_model.py --self-test``.
They cover the arithmetic, the release order, the record format and the
format rule of the specification (section Throughput).

Checks on every word
--------------------

Whatever the run, the output checker tests each word that leaves with
``det_valid``:

- ``det_valid`` only while the block holds a credit, and never in reset,
- ``det_count`` between 1 and 8, with the lanes above it at 0,
- at most three fragments in a word, and a sector start only on a fragment
  start,
- each valid lane against the model's next sample, with its fragment and
  sector flags, its sector and ``det_abort``,
- no sample past the end of a fragment (an assertion).

Runs
----

========================  ====================================================================  =============================
Run                       What it checks                                                        Figures
========================  ====================================================================  =============================
workload                  Sustained traffic of random sectors, then a backlog of five sectors   ``samples_per_cycle``,
                          within the format rule, short fragments included, drained with a      ``latency_cycles``
                          credit every cycle. Latency in both zones at eight offsets and in
                          a sweep of rclk's phase, at most 20 dclk cycles and no less than
                          the formula's worst case.
shifts                    Every integer shift and fraction with random coefficients, and long
                          fragments at shifts 0, -16 and +15.
vectors                   The three files of ``tests/cases/``, sample for sample.
credits                   Random credit stalls, pools of 1 and 31 credits, an overflow with
                          OVERFLOW and ``det_abort``, and traffic after it.
order                     Duplicate, stale, late and missing split states, a full table whose
                          next split state waits and is released in turn, a split FIFO that
                          overflows behind a waiting reader (SPLIT_DROPPED), TIMEOUT and the
                          recovery by a flush.
regs                      Register map, reset values, strobes, channel order, a read and a
                          write of one register together, arming, status and interrupts.
resets,testmode           Each reset at its minimum length from a random state, in mid-traffic
                          and across a flush. Then ``rrst_n`` and ``drst_n`` in mid-traffic
                          and three ``crst_n`` resets in mid-traffic, all with random
                          coefficient rows, and flushes around an odd count of contexts.
                          Then the resets of ``test_mode`` with every clock stopped, while
                          the stream is stalled and while reads are on their way to the
                          joiner.
partial,long              The last partial word in both zones, one-word fragments between
                          others, shifts past the end of a fragment. Then fragments of
                          exactly 2,048 words and of 2,049 to 2,400, each a sector of its
                          own with its split state 5 to 200 rclk cycles after its last word,
                          from address 0 and from a later one, in both zones. Only the longer
                          ones keep 2,048 words and end with ``det_abort`` and OVERFLOW.
table,cut                 Entries that fall behind in every slot, a record FIFO filled with
                          128 one-word fragments and overflowed with four more. Then a
                          fragment of about 5,000 words whose split state comes after 2,300
                          words, and one sent while credits are withheld for 2,400 rclk
                          cycles. Each must end after its kept words with ``det_abort``, and
                          the next sector must follow whole.
flushes                   A second flush command across the first, arming by the last one.
                          Then random rows and six flushes, each after an odd count of
                          contexts, two of them with sectors held back by withheld credits.
backlog,stall             A stalled joiner with two credits, every shift, one-word fragments.
                          Then six rounds that rewrite two or three coefficient rows during
                          traffic, and rows rewritten after a drain and after a flush. Then
                          credits withheld for 400 and for 377 rclk cycles while 80 sectors of
                          eight words arrive back to back. Every fragment leaves, without
                          OVERFLOW or SPLIT_DROPPED.
short                     Short fragments at sector ends and wedges at full rate (below).       ``short_samples_per_cycle``
========================  ====================================================================  =============================

Throughput and short fragments
------------------------------

A short fragment yields fewer than eight samples: one word with a shift of
1 or more, or two words with a shift of 9 or more. The model's
``is_short`` tells which, and ``check_format`` lists the breaches of the
format rule in a plan of sectors. The rule's word count is one constant,
``FORMAT_WORDS``, in the model and in the bench (8, as the specification
gives it in section Throughput). The bench checks every plan of the
``short`` run and of the workload's backlog against the rule before it
sends it.

Within the rule a fragment of one or two words can only open a sector
ahead of a wedge or close a sector after one, since any other place would
put two wedges within two words. The ``short`` run sweeps both places, both
sizes, every lane offset (the lane at which the small fragment starts, 0 to
7) and every shift from -16 to +15 of the fragment that follows the wedge,
1,024 cases in all. Each case follows a pad sector of two fragments of
``FORMAT_WORDS`` words, whose second shift sets the lane offset. Three cases
and a closing sector make one backlog: the split states are
withheld until every word is buffered, then released with the oldest key
last, and a credit is granted every cycle. After these come 24 backlogs of
five random sectors close to the rule's limits, mostly with a short
fragment, which may also open the drain.

For each backlog the run counts output samples per dclk cycle from the
first word of the drain to the last full word. The run fails unless every
backlog gives exactly 8.000, and each failure names the first partial word
and the first idle cycle of its drain. ``short_samples_per_cycle`` is the
lowest rate over all backlogs.

Last, six sequences break the rule with up to six short fragments in a
row. For them only the samples and the end of the stream are checked,
since such a stream may leave partial words.

The workload prints the same count for its own backlog as
``samples_per_cycle`` and leaves the verdict on the rate to the ``short``
run.

Coefficient rows in traffic
---------------------------

The interface lets a fragment copy its coefficient row at any time between
its release and its first output, so a row written during traffic can reach
a fragment in flight with each tap old or new. The backlog, flushes and
resets runs check that rule in rounds. During a round the output words are
captured rather than compared, with every per-word check still on. The
round then matches each fragment, in order, against a row whose taps are
each taken from the old or the new table, with one choice for all of the
fragment's samples:

- a fragment whose last sample left before the first write takes the old
  row exactly,
- a fragment whose split state was sent after the last write, or after the
  register slave left a ``crst_n`` reset, takes the new or the reset row
  exactly,
- any other fragment may take any fixed mix of the two.

A wrong sample, flag, sector or ``det_abort``, a mix that changes between
samples of one fragment, and a missing or extra sample all fail the run. So
does a round in which one of the three kinds of fragment never occurs. On
the fixed seeds the backlog run's rounds see 12 fragments that ended
before a write, 24 released after one and 70 in flight, 28 of which took a
genuine mix. After each ``crst_n`` reset the run reads back FORMAT,
TIMEOUT, IRQ_ENABLE, START_SECTOR and every tap of the rows used.

The flushes and resets runs also write random rows before their flushes, so
that a context can only pass with the row of its own fragment. On planted
faults, a store that reads entry 0's row for every entry now fails 9 of the
12 runs (7 before), one that keeps a stale row after a flush 4 (1 before),
a row read live from the table for every word 2 (none before), and a
``crst_n`` that restores only the lead tap 2 (1 before)
(``runs/testbench_4.1.rst``).

Mutants that survived
---------------------

Two sign-off runs of the frozen RTL left the mutants below. Line numbers
are those of the RTL now in ``rtl/``. The release runs of releases 1.0 and
1.1 (``signoff run signoff/batiste_fst.toml``, 29 of 30 and 18 of 20 caught
in each) on the three-context RTL left three of them as survivors again:
the ``d_read_count`` constant (line 424), the ``wait_count`` constant (line
532) and the ``d_arm`` condition. The ``stage_count`` reset was not drawn
there. The sign-off run of release 2.0, on the sources with FORMAT, caught
29 of 30 and 18 of 20 and left the same three. The run of release 3.0's
gated RTL (``signoff run signoff/batiste_fst.toml --only coverage,mutants``)
caught 28 of 30 and 18 of 20, and its four survivors are the last four rows
below. The record run of release 3.1 caught 28 of 30 and 18 of 20 with the
same four survivors. None was drawn in a clock gate's enable; the gating
checker covers those (section Clock gating checks).

===============  ====================  ==============================================================  ===================
Module           Line                  Change                                                          Outcome
===============  ====================  ==============================================================  ===================
``fst_reader``   89, before d951060    Bit 0 of ``entry_bank[2]`` stuck at 1 as the select of           no longer present
                                       ``bank_ready[entry_bank[k]]`` (``word_ready``)
``fst_reader``   424                   ``d_read_count`` gets bit 25 set by a flush (bank 2 reads 32)     equivalent
``fst_reader``   461                   ``stage_count`` is never reset                                    equivalent
``fst_reader``   532                   ``wait_count`` starts at 16 after a flush                         equivalent
``fst_control``  113                   ``state == IDLE`` stuck at 1 where ``again`` clears ``d_arm``     equivalent
===============  ====================  ==============================================================  ===================

Each of the last four was applied by hand to a copy of the RTL, and every
run gave the same verdict as without it. The reasons follow.

``entry_bank``. Commit d951060 rewrote the reader's issue logic, and the
multiplexer no longer exists. In the old logic, with an even word address
the mutant took the readiness of the group's third word from the bank of
its fourth. Words are written in address order, so the mutant could only
hold the third word back for one cycle when the fourth was not yet written,
after which it issued as the first word of the next group. The samples did
not change, only the cycle of a read after a stall, and no test was written
for it.

``d_read_count``. The value 32 stands in bank 2's read count for the one
cycle after the flush clear, and the Gray register passes it on for one
more. The flush request falls on the same edge as the clear, and capture
stays stopped for three rclk edges after it sees the request low. Because
rclk is slower than dclk in every zone, the glitch reaches capture's
synchronizer output one rclk edge after the request at the latest, and it
has gone before capture tests its read counts for zero. While capture is
stopped it writes nothing, so the full test never sees the value.

``stage_count``. A reset of rclk or dclk clears the reader, the joiner and
the FIFOs and disarms capture. If the reset catches reads in flight, the
stale count pushes up to four words into the joiner's queue after the
release. The joiner holds no context then, so nothing leaves, and capture
takes no fragment until START_SECTOR is written, whose flush clears the
queue before the first context can arrive. The ``testmode`` rounds with
reads in flight, where the pins reset the domain with the clock stopped,
showed no difference either.

``wait_count``. The flush clears the record FIFO's read pointer on the same
edge, and the write pointer seen on dclk stays 0 because capture is still
stopped. So no record is at the head in the next cycle, the reader is not
WAITING, TIMEOUT cannot fire, and the count returns to 0 on the next edge.

``d_arm``. ``again`` is set only by a command that comes while a flush
runs, and it always starts one more flush. The mutant lowers ``d_arm``
while the state is still REQUEST or RELEASE instead of on the way out of
IDLE. STATUS.ARMED reads 0 in both cases, since the flush is still shown.
The earlier fall can only keep capture disarmed in the short time between
the two flushes, and every word, record and split state taken then is
discarded by the second flush, which also sets the arming that counts.
Capture's buffer is empty after the first flush, so nothing taken then can
raise OVERFLOW.

Known weaknesses
----------------

- The rate is counted from the first word of a drain, as the specification
  says. A drain that begins with a fragment of one or two words therefore
  measures the start of the reader and the joiner as well as their steady
  rate.
- Only 24 random backlogs test sequences at the limits of the format rule.
- The equivalence of the four mutants rests on the reasoning above, not on
  a proof. The ``d_read_count`` argument holds only while rclk is slower
  than dclk.
- ``det_*`` outputs other than ``det_valid`` are not checked while
  ``det_valid`` is 0, since the interface leaves them undefined.
- The phase sweep finds 19 dclk cycles at 37.5 MHz and 16 in the fastest
  zone in both grades, the formula's worst cases. It fails above the bound
  of 20 and below the formula, so a fault that adds one cycle in either
  zone (20 at 37.5 MHz, 17 in the fastest zone) is printed but passes.
  ``make latency-crossing`` covers the crossing's timing.
- Each configuration runs its own dclk period and fastest rclk zone
  (12.698 and 13.333 ns, 11.544 and 12.121 ns) and the 26.667 ns zone.
  Zones between them are not run.
- A fragment whose first sample left before a row write is accepted with
  any fixed mix of old and new taps, although the copy rule gives it the old
  row. The range of FORMAT seen around a ``crst_n`` reset is checked only
  where the seed puts a -128 sample in the window (four to eight of the
  format test's eight windows).
- The bench's model and the Python model are separate code. They agree on
  the three vector files, not on every stream that the random runs send.
- The two simulators evaluate several random draws in one call in
  opposite orders, so eight of the twelve runs send other traffic in
  sign-off's simulator than in the project's, the workload run among them
  (``sweep_start_ns`` 56106 against 56410 ns at the standard grade). Both
  pass.
- A reset that reaches two flops between their edges cannot show in a
  zero-delay run. ``make reset-edges`` checks that every reset of the dclk
  and cfgclk domains changes on an edge of its clock instead (Project
  checks).

Output format (FORMAT)
----------------------

FORMAT.SYMMETRIC came in with release 1.2, whose model and bench changes
were patches in ``eco/eco1/``. From release 2.0 they are part of
``model/``, ``tb/`` and ``tests/cases/``, and the bench list in
``design.json`` runs ``format`` with ``regs``. Both models saturate to
-127 .. 127 by default. The bench's model still gives each sample in the
range -128 .. 127, and the output checker maps -128 to -127 in every word
that must be symmetric.

The checker follows FORMAT from the pins. A full-strobe write changes the
range from the dclk cycle after the one in which its ``axi_bvalid`` rises.
After ``crst_n`` falls, the words up to the first cfgclk edge at most one
cfgclk cycle later may keep the old range, the range may change only once
in that window, and every later word is symmetric. On every word it checks
the following:

- all lanes that hold -128 before FORMAT show one range,
- that range is the one the rule gives for the cycle, so a change taken one
  cycle early or late fails.

A word without a -128 lane does not show its range. The ``format`` run
therefore sends words in which about a third of the samples are -128, and
others that clip at a gain factor above 1024.

==========  ====================================================================  =====================
Run         What it checks                                                        Bench list entry
==========  ====================================================================  =====================
format      Reset value, fields, address bits 1:0, every partial strobe at both   ``+test=regs,format
            settings, a read and a write in one cycle. Saturation at each         +seed=6``
            setting. FORMAT writes at random points of six streams, three with
            credit stalls, with partial-strobe writes among them. A write and a
            read in the first cycle after ``crst_n``, ``drst_n`` and ``rrst_n``
            each, then traffic. Eight ``crst_n`` pulses in mid-traffic with
            FORMAT at 0.
regs        FORMAT among the reset values and fields, unchanged after the         ``+test=regs,format
            writes to unmapped addresses, which now start at 0x024.               +seed=6``
vectors     ``random.hex`` runs its second segment with FORMAT at 0, so the two   ``+test=vectors``
            models are held to each other at both settings.
==========  ====================================================================  =====================

The ``format`` run fails unless each lane has clipped above 127 and below
-128 and landed on -128 and -127 at both settings. It also fails unless at
least one change of range was checked on the words on both sides of its
boundary, one on the first word after a gap, and one word with -128 inside
a ``crst_n`` window and right after one. The bench may hold twelve runs,
so ``format`` shares an entry with ``regs``.

Nine hand mutants of the FORMAT logic are kept in ``eco/eco1/mutants/``.
They were written for the release 1.2 RTL and apply unchanged to the RTL
in ``rtl/``. ``make format-mutants`` copies ``rtl/`` and ``tb/`` into
``build/format-mutants/`` once for each mutant and once unchanged, and runs
``+test=regs,format +seed=6`` on every copy. The unchanged copy must pass
and every mutant must fail. On the release 2.0 sources the unchanged copy
passed and all nine were caught. The ``format`` run fails on every mutant,
and ``regs`` on the three that change the reset value, the read path or the
write offset. The target prints the first error of each run:

.. code-block:: text

   format-mutants: unchanged copy passes
   format-mutants: above_count caught: [54900000] ERROR lane 4 above det_count 4 reads 0x81
   format-mutants: late_sample caught: [58950000] ERROR output word 153 in dclk cycle 4642 has the range -127 .. 127, expected -128 .. 127
   format-mutants: map_when_zero caught: [54595000] ERROR output word 1 in dclk cycle 4299 has the range -128 .. 127, expected -127 .. 127 (l
   format-mutants: one_lane caught: [54595000] ERROR output word 1 in dclk cycle 4299 has the range -128 .. 127, expected -127 .. 127 (l
   format-mutants: read_zero caught: [1619000] ERROR register 0x020 reads 0x00000000, expected 0x00000001 (mask 0xffffffff)
   format-mutants: reset_value_0 caught: [1619000] ERROR register 0x020 reads 0x00000000, expected 0x00000001 (mask 0xffffffff)
   format-mutants: strobes_ignored caught: [45579000] ERROR register 0x020 reads 0x00000000, expected 0x00000001 (mask 0xffffffff)
   format-mutants: write_offset caught: [10482000] ERROR register 0x020 reads 0x00000001, expected 0x00000000 (mask 0xffffffff)
   format-mutants: wrong_bit caught: [54595000] ERROR output word 1 in dclk cycle 4299 has the range -128 .. 127, expected -127 .. 127 (l
   format-mutants: 9 of 9 mutants caught

CI ran the hand mutants for release 1.2 but no longer runs them, so you
run ``make format-mutants`` yourself after a change to ``fst_regs``,
``fst_output`` or the FORMAT checks of the bench. It takes a few seconds.

The new checks have these limits:

- The words inside a ``crst_n`` window are checked only for a single change,
  since the interface allows either range there. The RTL takes the reset
  at the first cfgclk edge, so the change shows right after the window.
- How many changes of range land on two probed words in a row depends on
  the seed and the simulator. With seed 6 it was 7 in the simulator and 10
  in the sign-off command's Verilator build, and 2 or 3 of the eight
  ``crst_n`` windows held a word with -128.

Clock gating checks
-------------------

The testbench sees only the pins, and a clock gate that stays open gives
the same output words as one that works, so the bench runs alone cannot
tell a working gate from a dead one. A second top, ``fst_gating_bench``
(``bench/fst_gating_bench.sv``), therefore instantiates the testbench
unchanged beside the checker ``bench/fst_gating_checker.sv``, which reads
the gates' clocks and enables by hierarchical reference.

On every rising edge of a gate's source clock while ``scan_en`` is 0, the
checker samples the enable that the specification gives (section Clock
gating). The register and joiner gates must pass exactly one edge in a
cycle whose enable holds and none otherwise, and the gated clock must fall
before the next rising edge of the source clock. The SRAM ports are
observed at the macro pins, and each follows the port rule of release 3.1.

========================  =============  ==============  ==================================================
Gates                     Source clock   Observed at     Enable
========================  =============  ==============  ==================================================
SRAM write port, 8        rclk           ``clk0``        ``csb0`` asserted at this edge or the one before,
                                                         or the write side in reset or just released
SRAM read port, 8         dclk           ``clk1``        the same with ``csb1`` and the read side
read register, 4          dclk           gate output     the bank read in the cycle before (cleared in
                                                         read reset)
joiner stage 1            dclk           gate output     ``emit``
joiner stages 2 to 5      dclk           gate output     ``advance`` and the valid flag of the stage ahead
joiner word queue         dclk           gate output     ``emit`` or ``jw_count`` not 0
========================  =============  ==============  ==================================================

A port fails on any of these rules, each counted by name in the
``GATING FAIL`` line:

====================  ==================================================================================
Rule                  Fails when
====================  ==================================================================================
no_trailing_edge      a selected port edge is not followed by a port edge at the next source edge
no_reset_edge         a port has no edge while its side is in reset or at the first edge after release
stray_edge            a port edge comes with neither this cycle nor the one before selected, outside reset
selected_in_shift     a port edge is selected while ``scan_en`` is 1, or a shift cycle has no port edge
held_word_line        a selected edge on one port of a macro while its other port is held, that is, its
                      last edge was selected and no edge has followed for 1.5 periods of its clock
====================  ==================================================================================

The runs use a copy of the testbench's macro model, ``bench/fst_sram_model.v``,
that also drives ``dout0`` and ``dout1`` unknown at every rising edge of
their port clocks, as the kit's model does 1 ns later. A read register
that took the data one edge late would then load unknown samples, which
the testbench's own model hides.

``make gating-check`` runs the nine runs below and passes only when each
prints ``BENCH PASS`` and ``GATING PASS``, and a scenario run also
``SCENARIO PASS``. A scenario that does not happen (a reset that misses its
cycle, a stop that no read follows) fails its run. Each run takes under
three seconds.

=================  ============================  =================================================================
Run                Top and arguments             Scenario
=================  ============================  =================================================================
workload           bench, ``workload``, seed 1   the locked testbench's run
resets_testmode    bench, ``resets,testmode``    the locked testbench's runs, seed 7
partial            bench, ``partial``, seed 8    the locked testbench's run
fullscale_resets   bench, ``fullscale``, seed 1  counts resets of one pin that land in selected write and read cycles
reset_sides        ``fst_traffic_bench``         each pin alone asserted in a selected write and a selected read cycle, in the high phase, the low phase and 0.3 ns before the next edge (12 cases), then a new sector
flush              ``fst_traffic_bench``         a flush while words are written and read, then a new sector
scan_shift         bench, ``partial``, seed 8    300 ``tclk`` cycles of shift after traffic with the port enables forced at random: no selected port edge, no macro word changed, every port at rest afterwards
rclk_stop          bench, ``workload``, seed 1   rclk held low for 3 us after a write's trailing edge while dclk reads the stopped words
dclk_stop          ``fst_traffic_bench``         ``drst_n`` asserted after a selected read, one dclk edge, dclk held low for 3 us while rclk runs, then a new sector
=================  ============================  =================================================================

The locked testbench cannot flush while words are written and read, and it
pulses its resets in the time step of a dclk edge, so the ``reset_sides``,
``flush`` and ``dclk_stop`` runs use ``bench/fst_traffic_bench.sv``, a small
bench around the block with its own register accesses, credits and an exact
sample scoreboard (unity coefficients and gain, one phase per sector).

The fractions of every run are written to ``build/gating/fractions.txt``.
On the release 3.1 RTL the workload gave these:

======================  ==========  ==========  ==========
Group                   selected    any edge    trailing
======================  ==========  ==========  ==========
SRAM write port         0.0336      0.0698      0.0336
SRAM read port          0.0291      0.0582      0.0269
======================  ==========  ==========  ==========

A write port takes a trailing edge after every selected cycle, because the
banks rotate on every word. A read port takes one after most, because back
to back reads of one bank are rare.

``make gating-mutants`` applies each patch in ``bench/mutants/`` to a copy
of ``rtl/`` in ``build/gating/mutants/`` and runs it on one run. The
unchanged copy must pass every run that a mutant uses, and the checker must
print ``GATING FAIL`` on every mutant, except ``read_register_late``, which
counts as caught only when the testbench fails on unknown samples. A mutant
that stops the run in some other way is not counted as caught.

.. code-block:: text

   gating-mutants: joiner_queue_enable_tied caught on workload, BENCH PASS, errors by rule: stray_edge 3874
   gating-mutants: joiner_stage3_valid_dropped caught on workload, BENCH PASS, errors by rule: stray_edge 3919
   gating-mutants: read_register_late caught by the scoreboard on partial, BENCH FAIL 200 errors in test partial, run stopped
   gating-mutants: sram_scan_select_kept caught on scan_shift, BENCH PASS, errors by rule: selected_in_shift 1110
   gating-mutants: sram_trailing_edge_dropped caught on workload, BENCH PASS, errors by rule: no_trailing_edge 964, no_reset_edge 72, held_word_line 944
   gating-mutants: sram_write_enable_tied caught on workload, BENCH PASS, errors by rule: stray_edge 28904
   gating-mutants: sram_write_trail_reset_cleared caught on reset_sides, BENCH FAIL 30 errors, errors by rule: no_trailing_edge 24, no_reset_edge 1278
   gating-mutants: sram_write_trailing_edge_dropped caught on workload, BENCH PASS, errors by rule: no_trailing_edge 1044, no_reset_edge 72, held_word_line 824
   gating-mutants: 8 of 8 mutants caught

``read_register_late`` loads each bank's read register on the falling edge
of its gated clock, one dclk edge late. With the testbench's own macro
model it passes every run, which shows that the bench model is what catches
it.

The CI step ``gating`` runs both targets. The checks have these limits:

- The joiner's enables are formed from its own ``emit`` and valid flags,
  and ``advance`` from ``ow_valid`` and ``ow_ready``, so a fault in those
  signals is left to the testbench.
- The scan shift run raises ``scan_en`` in RTL, which has no scan chains:
  the port enables are forced at random, and every other flop clocks its
  functional input on ``tclk``. The shift reloads the registers behind the
  gates, so it comes after the last check of the stream, and capture cycles
  and resets during shift are not run.
- rclk is stopped once, low, after a trailing edge, and dclk once, in reset.
  A stop in rclk's high phase, which the integration rules forbid, is not
  run. The held word line rule fires only when the other port makes a
  selected edge.
- The fullscale_resets, scan_shift and rclk_stop runs depend on their seeds
  and trigger times, and a run fails if its scenario does not happen.
- The simulation has no cell delays, so a glitch or a late enable at the
  gate is not seen here. Those are covered by the timing of the gate's
  latch. The unknown read data lands in the time step of the edge, so the
  runs check how the read data is used, not its hold, which sign-off times.
