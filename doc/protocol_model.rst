Batiste-FST protocol model
==========================

The fragment ordering and flush rules of the block are model-checked in
Murphi with rumur. They are given in the specification (sections Fragment
order, Buffer and fill pointers, Flush and arming, and Resets) and in
Batiste-FST interface (section Concurrent requests). The model
``model/murphi/release_order.m`` covers the messages between the front end,
capture, the two FIFOs, the descriptor table, the reader and the register
slave.

Running the models
------------------

Install rumur from Debian (``apt-get install rumur``) and run the two
commands below::

   model/murphi/run.sh
   model/murphi/run.sh --counterexamples

The first command builds each configuration in ``build/murphi/`` with
4 threads and compiles the verifier with ``cc -O2 -mcx16 -pthread``. It
fails on any error, failed assertion or deadlock, and on any run past
300 s. The second command sets each design choice below back to the way the
design documents read before the model, and it passes only if each run ends
with the documented error.

What the message model contains
-------------------------------

Every step of a clock domain is one atomic rule, and every synchronizer is
a rule that copies its source at some later time. Cycle counts are not
modelled, which lets the checker explore every order of the events on the
two clocks.

==================  ===========================================================
Part                Behaviour in the model
==================  ===========================================================
front end           Sends the track in order as 2 sectors of 1 or 2 fragments each (``fe_wedge`` chosen freely), with 1 or 2 words in each fragment.
timing loop         Sends the split state of any of the 4 keys at any time, in any order, plus one duplicate, while the split FIFO has room.
software            Two writes to CTRL.FLUSH or START_SECTOR, a ``crst_n`` and an ``rrst_n`` or ``drst_n`` at any time, within each configuration's budget.
capture             Arming, first-word rule, buffer of 2 words with overflow and abort, record FIFO of 4, split FIFO of 2, flush stop and resume.
descriptor table    2 entries, insert with the drop rules, purge behind the expected key, release of the lowest matching entry into a one-entry slot.
reader              Pairs a start record with the slot, reads words, takes the end record, updates the expected key, times out.
flush control       Toggle compare, request and acknowledge, ``d_wr_clear``, repeat of a flush requested while one runs.
==================  ===========================================================

Every item carries the key of its fragment and the number of the flush in
which it entered the block. Only the checks read these fields.

Checks
------

============  ================================================================
Property      Check
============  ================================================================
ownership     A start record is paired only with the split state of its own key, and each split state (original or duplicate) is paired at most once.
sequence      Each completed fragment follows the previous one in key order (the expected-key rule), unless a flush or reset came between.
words         Every word read belongs to the reader's fragment, and no word is read as a middle word if it is its fragment's last.
flush         No record, word or split state from before a flush or reset is used after it. A flush starts only after a register write.
overflow      No record is pushed into a full record FIFO.
deadlock      A state with no enabled rule is an error, except when the front end and software are done and the reader is drained or stopped by the timeout. The timeout fires only when the expected key's split state is nowhere in the block.
liveness      From every state a state is reachable in which the reader is drained or stopped.
============  ================================================================

Design choices made in the model
--------------------------------

Before the model, the design documents left the points below open, or read
in a way that the model showed to fail. The specification now carries each
choice. Each row is a constant in the model. Setting it to
0 gives the documents' reading and, except for ARM_LAST_ONLY, the
counterexample in the next section. With ARM_LAST_ONLY = 0 the model still
passes, because the EARLY_START assumption keeps the front end from
starting (S, 0) while a flush runs. Without that assumption a CTRL.FLUSH
write followed by a START_SECTOR write during its flush lets the first
flush arm capture, so a fragment can be taken and then discarded by the
second flush.

==================  ===========================================================
Constant            Choice made in the model
==================  ===========================================================
RECORD_ROOM         Capture takes a fragment only if the record FIFO has room for both its records at the first word. If not, it takes no fragment until the next flush and sets OVERFLOW.
RELEASED_BIT        The table keeps a released bit, set at a release and cleared when the expected key moves. While it is set, a split state with the expected key is dropped, and no second release is made.
FOUR_PHASE          After lowering ``d_flush_req`` the dclk side waits for ``d_flush_ack`` to fall before it raises the request again, and a flush ends only then.
TOGGLE_FOLLOWS      The dclk copy of ``c_flush_toggle`` loads the toggle while ``crst_n`` or the stream reset is asserted, so a reset never looks like a register write.
ARM_LAST_ONLY       A flush that has another flush pending (seen or not yet seen on dclk) ends disarmed. Only the last flush arms capture.
ARM_WITH_REQUEST    Capture drops its armed state when it stops for a flush and samples ``d_arm`` when it sees the request fall, instead of through a synchronizer of its own.
EARLY_START         An assumption on software. START_SECTOR (S) is written, and its flush has ended, before the first word and before the split state of (S, 0).
==================  ===========================================================

The model keeps the capture and table rules that it was built with, and
leaves out three rules that the RTL follows from release 4.2: a fragment
cut by a full bank is closed by an end record at the cut and advances the
key with a further entry at its last word, capture needs room for three
records to start a fragment, and a split state that finds the table full
waits in the split FIFO instead of being dropped. The testbench's cut,
stall and order runs test those rules.

Further choices that no constant selects:

- The reader reads a word only when no record is visible at the head of
  the record FIFO, or after it has taken its fragment's end record. A
  visible end record is taken before the next word is read.
- The dclk stream logic (table and reader) is frozen from the flush
  command to the end of the flush.
- A fragment whose every word found the buffer full still sends both
  records, so the expected key moves past it. It leaves no output sample,
  and no output word carries its ``det_abort``.
- The split FIFO never overflows. The model lets the timing loop send only
  while there is room, because dclk drains one split state a cycle and
  they arrive at most one per rclk cycle.
- The expected key resets to (0, 0), which does not matter while capture
  is disarmed.

Counterexamples
---------------

Each counterexample below is written as a testbench case, with its events
given at the ports.

1. Record FIFO overflow (RECORD_ROOM = 0). Write START_SECTOR = S and let
   the flush end. Send no split state for (S, 0). Send one-word fragments
   back to back (``fe_first``, ``fe_last`` and ``fe_wedge`` = 0 on every
   word). Each fragment pushes two records and the reader pops none, so
   the record FIFO fills after half its depth in fragments, long before
   TIMEOUT at its reset value. The specification then gave no depth for the
   record FIFO and no rule for a full one.
2. Duplicate released twice (RELEASED_BIT = 0). START_SECTOR = 0. Send the
   split state of (0, 0), the words of (0, 0) with ``fe_wedge`` = 1 on its
   last word, then a second split state of (0, 0) after the first has
   been released and before the end record of (0, 0) reaches the reader.
   The duplicate is neither held nor behind the expected key, so it is
   stored and released again, and fragment (0, 1) leaves with the phase
   and gain of (0, 0). The rule for duplicates in Batiste-FST interface,
   section Concurrent requests ("whether the first is still held or was
   released"), needs the released bit.
3. Stale flush end (FOUR_PHASE = 0). Write CTRL.FLUSH, and write it again
   while the first flush runs. Send a split state (any key) just after
   capture resumes from the first flush. dclk raises the second request
   while the first acknowledge is still high and ends the second flush at
   once, before capture has seen it, so the split state outlives the
   second flush and is stored in the table.
4. Reset seen as a write (TOGGLE_FOLLOWS = 0). Write CTRL.FLUSH once, so
   that ``c_flush_toggle`` is 1, then pulse ``crst_n`` (the toggle returns
   to 0) or ``drst_n`` (the dclk copy returns to 0). The dclk side sees a
   toggle change and flushes with no write, against the specification,
   section Resets ("The stream is not stopped"). After ``drst_n`` with
   START_SECTOR last written, that flush even rearms capture, against
   "Disarms capture" in the same section.
5. Arming race with software (EARLY_START = 0). Write START_SECTOR = S
   between sectors, as Batiste-FST integration allows (section Operation),
   and start
   (S, 0) on ``fe_*`` before the flush has ended. Capture is stopped
   during (S, 0), then arms and takes (S, 1) as its first fragment, while
   the split state of (S, 0) (sent after the flush) is released and
   paired with (S, 1)'s words.
6. Stale arm level (ARM_WITH_REQUEST = 0). START_SECTOR = 0 and let it
   end, then write CTRL.FLUSH. If the disarm has not crossed to rclk when
   capture resumes, capture takes the next ``fe_first`` while disarmed on
   dclk, and the fragment is paired with the split state of (0, 0).

Sizes, states and run times
---------------------------

Every run uses 4 threads. Each configuration is the committed model with
the constants given.

============================  ===========================  ==========  ======
Configuration                 Sizes changed                States      Time
============================  ===========================  ==========  ======
release_order                 1 word a fragment, 2 writes  32,308,038  231 s
release_order, resets         1 word, 1 write, 1 of each   27,710,786  161 s
                              reset
ARM_LAST_ONLY = 0             1 word a fragment, 2 writes  32,305,896  245 s
============================  ===========================  ==========  ======

What the model leaves out
-------------------------

- Two-word fragments are not checked in a committed run. With
  WORDS = 2 and one write, 58.75 million states were explored without an
  error, but the liveness pass took the run past 300 s. Two-word
  fragments with two writes, and resets together with two writes, are
  not checked either.
- Sector numbers do not wrap, so the signed comparison modulo 2^16 is
  not checked.
- Cycle timing is absent. The timeout may fire after any wait, and
  synchronizer delays are unbounded. The ordering of record and fill
  counts is assumed as the specification states it (the fill count is
  copied only when the record pointer is already visible).
- The joiner, the output stage, credits and the sample values are not
  modelled, and neither are the register reads.
- No cycle model of the table pipeline was written, so insert, purge,
  release compare, priority select and the expected-key update are not
  checked cycle by cycle, and neither are the same-cycle rules of the
  section Concurrent requests in Batiste-FST interface.
