Release 4.2: five functional faults mended in one new layout
=============================================================

Release 4.1's RTL lost or corrupted data under input that the documents
allow in five ways. Each was mended at its cause, each has a test of the
project that fails on the release 4.1 RTL and passes on this one, and the
mended RTL went through one new layout run from synthesis, signed off in
both grades. The same layout carries the change that the latency crossing
check needed once it was timed as sign-off times setup.

Faults, causes and fixes
------------------------

1. A fragment of exactly 2,048 words was lost. The reader took a fragment
   as empty when its last address was one before its first, which is also
   what 2,048 words look like. A fragment has no words exactly when its
   first word was lost, which its start record's abort flag says, so the
   reader now takes emptiness from that flag for both fragments that it
   follows.
2. A fragment cut by a full bank ran on into the next fragments and the
   stream stopped. Capture pushed the abort end record only with the front
   end's last word, so the reader could read every kept word first, and it
   can only end a fragment at an address at or ahead of its read position.
   Capture now closes the fragment with an end record at the first dropped
   word, and the last word pushes an entry that only advances the key and
   carries the wedge flag. Record entries carry a two-bit kind (15 bits),
   and capture starts a fragment only while three entries are free.
3. A detector stall far inside the documented limit lost fragments and
   halted capture. Records and split states of the waiting fragments
   piled up in a 32-entry record FIFO and the 16-entry table, which dropped
   split states when full. The record FIFO now has 128 entries, the split
   FIFO 32, and a split state that finds the table full waits in the split
   FIFO. A split state that finds its FIFO full is dropped and sets
   SPLIT_DROPPED. The FIFO heads are read through a one-hot copy of the
   read pointer, and the split FIFO is written from the ``ts_*`` pins,
   which keeps the rclk flops within five scan chains of 700.
4. A ``crst_n`` alone could start a flush. The register slave took the
   reset, asserted between cfgclk edges, as data, so ``c_live`` and the
   flush toggle could take it at different edges. The slave's reset now
   asserts and releases on two cfgclk flops behind an immediate copy that
   gates only the AXI ready and valid outputs.
5. An ``rrst_n`` alone could send a torn word. The stream reset cleared
   the joiner at once while the output stage, on ``drst_n``'s reset, kept
   taking words. The stream reset and the dclk reset now assert and release
   on dclk edges, and only ``det_valid`` keeps an immediate copy. The
   overflow and lost split state events cross on three flops, so that a
   toggle cleared on rclk is not seen as an event before the dclk side is
   in reset.

Tests and what they gave on the release 4.1 RTL
-----------------------------------------------

``long``, ``cut`` and ``stall`` were written from the documents by an
engineer who did not write the RTL, and run first on the release 4.1 RTL
(``release_4.2/tests_on_4.1.txt``)::

   long  ERROR lane 0 of output word 1: sample 0xxx start 1/1 sector 0xeeaf, expected 0x3a ...
   cut   ERROR det_abort 0 on output word 2048, expected 1
         ERROR ... sample past the end of a fragment in lane 0, sector 0x7302
   stall ERROR stall of 400 rclk cycles: 22 of 80 fragments left, 3712 expected samples missing
         ERROR stall of 400 rclk cycles: IRQ_STATUS 0xd

Faults 4 and 5 do not show in a zero-delay simulation. ``make
reset-edges`` asserts and releases each reset between clock edges and
requires every reset that a flop of the dclk and cfgclk domains takes to
change within 1 ns after a rising edge of its own clock. On the release
4.1 RTL it fails on the register slave's, the control's, the output
stage's, the joiner's, the reader's, the table's and the FIFOs' dclk
resets (42 of 95 changes off an edge); on this RTL all 100 changes fall on
an edge (``release_4.2/reset_edges.txt``).

The order, table and stall runs changed where a rule changed: the
seventeenth split state behind a full table now waits, a split FIFO
overflow sets SPLIT_DROPPED, the record FIFO overflows after 128 entries,
and a 377-cycle stall runs beside the 400-cycle one. The ``crst_n``
windows of FORMAT and of the coefficient rows moved two cfgclk edges
later, as the interface now states. The three new tests run inside
existing bench lines (``partial,long``, ``table,cut``,
``backlog,stall``), since sign-off takes at most twelve runs.

Layout runs
-----------

Each run is ``make final`` from synthesis, at 8 threads; the slack figures
are the routed repair stage's (on sign-off's extraction) and, where run,
``signoff run ... --only slack`` of the fast grade.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Cause and next step
   * - 1
     - 31abd6d before the split FIFO's cut
     - stopped at global placement: 19 scan chains needed at 700 flops, 16 ports
     - the FIFO storage took the rclk domain to 4,912 flops. The split FIFO went from 64 to 32 entries and is written from the pins, and record entries lost a bit: 3,492 rclk flops, five chains.
   * - 2
     - 31abd6d
     - stopped at global placement: a chain of the rclk domain held only first stages
     - the stitcher counted every flop fed from an input pin as a synchronizer's first stage; now only reset pins count (03b0b89).
   * - 3
     - 03b0b89
     - routed; the flow's report -0.31 ns on ``crst_n`` to ``axi_arready``, where ``test_mode`` is free
     - the slave's reset chain follows the port copy, so in test mode the pin passed two bypass muxes. Each bypass takes its pin now; a test-mode reset pulse with stopped clocks also left the edge-asserted chains out of reset, so the pin clears them in test mode (df356b4).
   * - 4
     - df356b4
     - routed; repair stage -0.181 ns
     - superseded by the fill count change before it was analysed further.
   * - 5
     - 7de3eef
     - routed; repair stage -0.035 ns; fast-grade sign-off slack +0.052 ns setup, +0.113 ns hold; latency crossing 2.045 ns at ss against 14.141 ns
     - the fill counts publish on rclk's falling edge. A whole fast-grade sign-off of this layout passed 29 checks and failed faults and record: the floorplan check failed its utilization (46.92% in the core fixed at RTL freeze against 45.0 +- 0.5), so two faults' commands failed on the clean copy, and the record file held release 4.1's figures. The standard run beside it was stopped by the machine's memory limit after 20 passed checks.
   * - 6
     - 7de3eef with 7f076c5's floorplan, in a build folder of its own
     - routed; fast-grade sign-off slack -0.332 ns, from the record FIFO's read select through the head mux, the abort decode and a decrement into the reader's offset adder
     - the core is sized for 45% inside the fixed die (7f076c5), and the decrement moved into capture (5a8b2b7).
   * - 7
     - 7f076c5
     - routed; fast-grade sign-off slack +0.180 ns setup, +0.104 ns hold; floorplan check 44.95%. Record runs of both grades failed the clock check: a 281 ps clock edge at tt on six first synchronizer stages
     - the repair stage put a delay cell ahead of the first stages of the fill counts and the record pointer to win crossing time, which the falling-edge publication makes unneeded. The step is gone (05ac1de), and the runs were stopped.
   * - 8 (release layout)
     - 05ac1de
     - routed, no delay cell ahead of a synchronizer
     - the record runs below judge it.

Sign-off and own checks
-----------------------

The record runs judged layout 8 at commit 575ed6c (standard) and 2ac5989
(fast), which differ only in ``signoff/pending``'s text. Both ended
SIGNOFF PASS with 30 checks; the excerpt is
``release_4.2/signoff_main_tree.txt``. Two such runs side by side took the
machine past its memory during DRC: the fast run of layout 7 was stopped
there, and the fast record run of layout 8 ran after the standard one.

==========================================  ==========================  ==========================
Figure                                      Release 4.1                 Release 4.2
==========================================  ==========================  ==========================
setup at ss, both grades                    +0.048 ns                   +0.134 ns
hold, worst corner                          +0.109 ns                   +0.105 ns
power, standard / fast                      71.896 / 75.010 mW          77.140 / 81.058 mW
latency, both grades                        20 dclk cycles              19 dclk cycles
cells at synthesis                          46,029                      51,286
scan flops, chains                          8,109 on 16                 10,649 on 16, at most 699
utilization at the floorplan                45.46% (core 1,085.28 um)   44.95% (core 1,134.24 um)
fill count crossing at ss, fast grade       1.423 ns of 0.807           2.216 ns of 14.141
mutants                                     28 of 30, 18 of 20          27 of 30, 16 of 20
tclk insertion at ss                        4.899 ns                    5.188 ns (listed miss)
==========================================  ==========================  ==========================

The mutation test left seven survivors in each grade. Two showed gaps of
the bench, and tests were added for them after the record runs: a
fragment whose first word finds its bank full while the reader still
follows a cut fragment (survivor 109, ``b_void`` lost when the reader's
second fragment moves up), and a ``crst_n`` pulse in test mode over tclk
edges (survivor 6, the slave's bypass tied off). Each was seen to catch
its planted fault. The other five stay without a test. What each
changes, from a reading of the RTL (no proof was run, and the mutation
check's own proof did not decide them):

- 25 and 90: constants of the reader's ``clear`` branch, bit 25 of the
  read counts (bank 2 reads 32) and bit 4 of the timeout count (16). Both
  registers take their next value from the running logic in the first
  cycle after the flush ends: the read count copies the row pointer, which
  the flush clears, and the timeout count falls to zero while the reader
  is not waiting, which it cannot be until a record has crossed from rclk.
  The read count's pulse can hold capture's flush a few rclk cycles
  longer, inside the flush's documented bounds.
- 29: the reader's stage count loses its reset. After a reset met in
  mid-read, up to two stale counts reach the joiner as words outside any
  fragment; the stream is then disarmed, and the START_SECTOR flush that
  must follow clears the joiner before a fragment can open.
- 98: ``d_arm`` with ``state == IDLE`` stuck at 1 clears the arm level as
  soon as a second flush command is pending, not when the first flush
  ends. Capture samples the level once per flush, STATUS shows ARMED only
  while FLUSHING reads 0, and the second flush sets the level again, so
  only a second command that comes within about four rclk cycles after
  the first flush clears the joiner changes whether capture is armed
  between the two flushes; the second flush clears whatever it took.
- 96: the test-mode clear of the slave's reset chain stuck off. After a
  ``crst_n`` pulse in test mode with no tclk edge inside it, and test mode
  ending within two tclk edges after it, the cfgclk domain leaves reset
  two edges earlier when test mode ends, which the documents do not
  state; with more tclk edges the chain takes the pulse from the port
  copy and both agree.

Fresh clone
-----------

``make signoff`` in a fresh clone of a8d7c6b with an empty ``build/``
link rebuilt the layout equal to ``runs/release_4.2.sha256`` and ran
both sign-off runs to SIGNOFF PASS, 30 checks each, with figures equal
to the record runs' item for item; the project's checks gave the main
tree's results, the clock report failing only its three tclk rows at ss,
and make exited 2 after 5,781 s (``release_4.2/signoff_fresh_clone.txt``).
``.ci/run`` in a fresh clone of b10340e with HOME unset passed 10 of 10
steps in 819 s (``release_4.2/ci.txt``).
