Batiste-FST microarchitecture
=============================

This page gives the contracts between the units inside ``batiste_fst``: the
clock and reset wiring at the top and the signals between the ingress, the
reader, the joiner and the register slave. Every signal is active high
unless its name ends in ``_n``. A vector of per-bank fields is packed with
bank 0 in the low bits.

Clocks and resets at the top
----------------------------

=================  ==============================================================  =======================================
Net                Made by                                                         Clears
=================  ==============================================================  =======================================
clk_r              fst_clock_mux (rclk, tclk, test_mode)                           rclk tree
clk_d              fst_clock_mux (dclk, tclk, test_mode)                           dclk tree
clk_c              fst_clock_mux (cfgclk, tclk, test_mode)                         cfgclk tree
r_rst_n            fst_reset_sync on clk_r of rrst_n & drst_n, asserted at once    capture, FIFO write sides, buffer write side
d_front_rst_n      fst_reset_sync on clk_d of rrst_n, asserted on an edge           (through d_stream_rst_n)
d_rst_n            fst_reset_sync on clk_d of drst_n, asserted on an edge           output stage, credit counter, event stretchers
d_stream_rst_n     d_front_rst_n & d_rst_n                                         FIFO read sides, descriptor table, reader, joiner, flush control
d_port_rst_n       fst_reset_sync on clk_d of drst_n, asserted at once             ``det_valid`` at the port only
c_port_rst_n       fst_reset_sync on clk_c of crst_n, asserted at once             AXI ready and valid at the ports only
c_rst_n            fst_reset_sync on clk_c of c_port_rst_n, asserted on an edge    register slave, as a synchronous reset
=================  ==============================================================  =======================================

Every flop of the dclk and cfgclk domains takes ``d_rst_n``,
``d_stream_rst_n`` or ``c_rst_n``, which change only on an edge of their
clock, whether as a clear or as a synchronous reset. ``d_port_rst_n`` and
``c_port_rst_n`` reach only output ports, except that FULL_SCALE's event
flop in ``fst_output`` takes ``det_valid`` as the port shows it.
``fst_regs`` takes AXI handshakes with ``c_rst_n`` alone, and ``c_rst_n``
follows ``c_port_rst_n``, so the slave's flops never leave reset before its
ready outputs rise.

Wrappers
--------

=================  ==================================================================================
Module             Ports
=================  ==================================================================================
fst_sync           #(WIDTH = 1, STAGES = 2) clk, rst_n, d[WIDTH], q[WIDTH]. Flops reset to 0.
fst_reset_sync     #(ASYNC_ASSERT = 1) clk, rst_n_in, rst_n_pin, test_mode, rst_n_out. Two flops. With ASYNC_ASSERT at 1, ``rst_n_in`` clears them at once; at 0 they sample it, so the output asserts on an edge too, and ``rst_n_pin`` clears them only while ``test_mode`` is 1. In test mode the output is ``rst_n_pin``.
fst_clock_mux      clk_func, clk_test, select, clk_out (``select`` = 1 takes ``clk_test``).
fst_clock_gate     clk, enable, test_enable, gclk. Latch-based, ``sky130_fd_sc_hd__sdlclkp``.
fst_sram           write_clk, write_en, write_trail, write_row[9], write_data[32], read_clk, read_en, read_trail, read_row[9], read_data[32], test_enable. Each port's clock passes a clock gate enabled by the port's enable or its trailing flag, so the port sees one deselected edge after each selected one. ``test_enable`` opens both gates and holds both chip selects off. Read data is valid after the falling edge of ``read_clk`` that follows the rising edge which sampled ``read_en``, and can change after any later rising edge of the port's clock.
=================  ==================================================================================

Ingress to dclk logic
---------------------

``fst_ingress`` holds ``fst_capture``, the two ``fst_async_fifo`` and
``fst_buffer``. Its dclk-side ports:

==================  =====  ===  =============================================================
Signal              Width  Dir  Meaning
==================  =====  ===  =============================================================
d_flush_req         1      in   Flush request level. Synchronized into rclk inside.
d_flush_ack         1      out  Capture has stopped and cleared its side. Synchronized to dclk.
d_wr_clear          1      out  Every write-side pointer, as seen on dclk, reads 0 (fill counts, both FIFO write pointers).
d_arm               1      in   Arm level. Synchronized into rclk inside.
d_overflow          1      out  One-cycle pulse for each overflow event.
d_split_lost        1      out  One-cycle pulse for each split state that found the split FIFO full.
d_rec_valid         1      out  A fragment record is at the head of the record FIFO.
d_rec_ready         1      in   Pops it.
d_rec_end           1      out  0: start record, 1: end record.
d_rec_close         1      out  End record: it gives the fragment's last word address. 0 for the entry that only advances the key after a cut fragment.
d_rec_advance       1      out  End record: it advances the expected key. 0 for the end record of a cut fragment, which comes at the cut.
d_rec_addr          11     out  First word address (start) or last word address (end).
d_rec_wedge         1      out  Advancing end record: ``fe_wedge`` of the last word.
d_rec_abort         1      out  Start record: the first word was lost, so the fragment has no words. End record: the fragment lost words.
d_split_valid       1      out  A split state is at the head of its FIFO.
d_split_ready       1      in   Pops it.
d_split_phase       10     out
d_split_gain        10     out
d_split_sector      16     out
d_split_frag        3      out
d_fill              40     out  Per bank: rows written, 10 bits (row and wrap), binary, after a three-flop synchronizer.
d_read_count        40     in   Per bank: rows freed by the reader, 10 bits binary, from a dclk register.
d_rd_en             4      in   Per bank read enable, from a dclk register.
d_rd_row            36     in   Per bank row, from a dclk register.
d_rd_data           256    out  Per bank 64-bit word, in a register beside the macros.
==================  =====  ===  =============================================================

``fst_buffer`` keeps a write trail and a read trail flag for each bank, on
rclk and dclk. Each flag is the bank's enable of the cycle before, and its
side's reset sets it. The flags keep each port gate open for one edge after
a selected one (specification, section Clock gating). The write side's
reset is the capture reset ``r_rst_n``.

If ``d_rd_en[b]`` is 1 in cycle c, the macros sample it at the edge that
ends cycle c, and ``d_rd_data[b]`` holds the word throughout cycle c + 2 and
until the next read of bank b.

Flush handshake: the dclk side raises ``d_flush_req`` and waits until both
``d_flush_ack`` and ``d_wr_clear`` are 1. It then clears its own side
(read counts, FIFO read pointers, table, reader, joiner) in one cycle and
lowers ``d_flush_req``. Capture resumes only after it sees the request low
and every read-side pointer, as seen on rclk, at 0. ``fst_ingress`` clears
its own FIFO read pointers in the dclk cycle in which ``d_flush_req``,
``d_flush_ack`` and ``d_wr_clear`` are all 1.

Reader to joiner
----------------

A context is pushed for each fragment, in fragment order, before any of
its words. Words follow in order, up to four a cycle.

==================  =====  ===  =============================================================
Signal              Width  Dir  Meaning
==================  =====  ===  =============================================================
jc_valid            1      out  A released fragment's split state.
jc_ready            1      in   The joiner takes it. From a register in the fragment setup, set while it has a free slot without counting the take of that cycle.
jc_phase            10     out
jc_gain             10     out
jc_sector           16     out
jc_frag             3      out
jw_count            3      out  Words pushed this cycle, 0 to 4, in address order in entries 0 upwards.
jw_data             256    out  Entry e in bits 64e+63 : 64e.
jw_first            4      out  Entry e is the first word of its fragment.
jw_last             4      out  Entry e is the last word of its fragment.
jw_abort            4      out  With ``jw_last``: the fragment lost words.
jq_space            5      in   Free entries in the joiner's queue, from a register. The reader never pushes more than this allows, counting its reads in flight.
==================  =====  ===  =============================================================

Records and releases
~~~~~~~~~~~~~~~~~~~~

The reader takes one record a cycle from the record FIFO and follows at
most two fragments. A start record is taken as soon as a fragment slot is
free, whether or not its split state has been released. The release is
taken with it if it is present, or in a later cycle, and it loads ``jc_*``
when ``jc_*`` is empty or the joiner takes the context held there. An end
record that advances is taken only when its fragment's release has been
taken, at the latest in the same cycle, because its advance moves the
expected key past the fragment. The end record of a cut fragment does not
advance and is taken at once. The reader is WAITING while it holds a start record, taken or
at the head of the FIFO, whose release has not come.

Only the newest fragment can be without its release or have its context in
``jc_*``, and none of its words is read until the context has left
``jc_*``. A word reaches the joiner four cycles after its read, and a
context leaves the fragment setup three cycles after it is taken, so every
context is ahead of its words. An end record that reaches the head behind
other records may have waited there while words past its end were written,
so the fragment that it closes reads no word until the record is taken.

In a backlog the first start record is taken while its release is
withheld. The drain then runs as below, and the second fragment's words
are read in the cycle after the first fragment's last word, which a drain
that opens with a one-word fragment needs for a full word every cycle.

=====  ============================================  ==========================
Cycle  Records and releases taken                    Words read
=====  ============================================  ==========================
0      release and end record of fragment 0
1      start record and release of fragment 1
2      end record of fragment 1                      fragment 0
3      start record and release of fragment 2        fragment 1, up to four
=====  ============================================  ==========================

Register slave to dclk logic
----------------------------

==================  =========  =====================================================================
Signal              Width      Meaning
==================  =========  =====================================================================
c_flush_toggle      1          cfgclk register, toggles on each write to CTRL.FLUSH or START_SECTOR.
c_flush_arm         1          cfgclk register, 1 if the last such write was to START_SECTOR.
c_start_sector      16         START_SECTOR register.
c_timeout           16         TIMEOUT register.
c_format            1          FORMAT.SYMMETRIC register. It loads on the commit edge, with ``b_pending``, and resets synchronously to 1 from ``c_rst_n``, as ``c_timeout`` does.
c_live              1          ``c_rst_n`` as a register, so that the dclk side ignores ``c_flush_toggle`` while the slave is in reset.
c_coef              TAPS*320   Coefficient table, row u, tap t at bits (u*TAPS+t)*10 + 9 : (u*TAPS+t)*10.
d_status            n          FLUSHING, ARMED, WAITING, credits, entries in use, expected key: dclk registers.
d_event             3          OVERFLOW, TIMEOUT, SPLIT_DROPPED pulses, each stretched to two dclk cycles so that one cfgclk edge sees it.
==================  =========  =====================================================================

The dclk side detects a flush command by comparing ``c_flush_toggle`` with a
dclk copy of it. Both are timed paths, so no synchronizer is used.

Joiner
------

The joiner holds three fragment contexts: A, the fragment being emitted, B,
the next one, and C, the one after B. Each context holds the shift, the
coefficient row, the gain factor, the sector and the first-fragment flag. A
also holds its centre, the input index of the word's lane 0 sample counted
from the first queue entry. The decision before stage 1 looks at the first
six queue entries, counting the words that arrive in the same cycle, and
splits the word into A's tail, B and C's head:

=========  ==========================  =======================================
Context    Window origin               Lanes
=========  ==========================  =======================================
A          entry 0                     0 to k1 - 1, k1 = A's remaining samples
B          entry after A's last word   k1 to k1 + k2 - 1, k2 = B's samples
C          entry after B's last word   k1 + k2 to 7, C does not end before
=========  ==========================  =======================================

B joins when A ends in the word with lanes to spare and B's first words
are present. C joins when B also ends in the word with lanes to spare and
C's first words are present. A fragment's first words are present when
every word up to the one that holds its last tap for this word is in the
queue or arriving, or when its last word is. The word ends early otherwise, and also when C
ends before lane 7, since a fourth fragment is never started. A word retires
up to three contexts, and the contexts behind them move up.

Each window's base carries the lanes ahead of its fragment, so lane j reads
samples j to j + TAPS - 1 of whichever window it takes. A window shifts its
words down by its base first, and only then puts the fragment's last sample
in place of samples that lie past the fragment's end or past the window.
For window A the base comes from the context registers, early in the
cycle, while the last-word flags come from the queue and the decision,
late, so the flags pass a word select and a 2:1 multiplexer instead of the
six levels of the shifter. For windows B and C, A's end flags still choose
their words and base ahead of the shifter, so only the fill itself moves
behind it. Stage 1 registers
the three windows and two flags a lane (past A, past B), and the lane select
before the tap products is two levels of 2:1 muxes with no decode. The flags
follow the word to stage 3, where they pick the gain factor.

Word queue
~~~~~~~~~~

The queue holds 12 words in flops, and entry 0 is always the oldest word.
In each cycle the queue shifts down by the words that the decision frees
and takes the arriving words behind the ones that remain. The decision and
the windows read entries 0 to 5 directly. An entry at or above the fill
count reads the arriving word that will land in it, so a word is used in
the cycle it arrives. Each entry has its own registered selects (held, and
a one-hot choice of the arriving word), decoded from the next fill count.

No pointer arithmetic lies between the queue and stage 1. The number of
words popped selects the next contents of the queue at the end of the
cycle instead. A circular queue with a head pointer put a 12-to-1 read mux
ahead of the three window shifters, and that path missed dclk at
placement.

The last-word flags of the first entries are the latest inputs of the
decision. B's and C's window bases are therefore summed from the context
registers for both places where A (entry 0 or 1) and B (entry 1 or 2) can
end, and the flags only choose among the sums.

Window reach
~~~~~~~~~~~~

Under the format rule, B is short whenever C joins. A is then a fragment
that has already emitted a word, whose centre lies between -8 and
LEAD + 7 = 8. A ends in entry 0 and B starts in entry 1. A short B has one
or two words, so C starts in entry 2 or 3. C's last tap sits at index
c_shift + (8 - k1 - k2 - 1) + TAPS - 1 - LEAD, at most 15 + 5 + 3 = 23, in
C's third word. C's window therefore reaches entry 5 at the most, inside
the six entries that the decision already reads. A short A followed by a
short B starts B in entry 2 and C in entry 4, which only a stream that
breaks the rule can produce. C then waits for the next word, so the
look-ahead and the queue depth (12 entries) stay as they are.

The reader's four words a cycle cover the queue. A word consumes at most
five entries in one cycle (entry 3 plus two of C's words), and on average a
rule-abiding stream takes 8L / (8L - 15k) input words per output word,
1.6 at the least favourable sector (L = 10, k = 2).

Context supply
~~~~~~~~~~~~~~

The fragment setup works out each context in two dclk stages after it
takes the release: the phase difference and the reciprocal of the gain
(stage 1), then the gain factor (stage 2). Fragment 0 is its own
reference, so its phase difference is zero, and the subtraction from the
held reference runs beside the decode of ``jc_frag``, which only picks the
result. As a context enters the four-entry store, its coefficient row is
looked up from the fraction of its phase and stored with it (40 bits at
TAPS = 4, 50 at TAPS = 5), so that a context leaves the store through a
4:1 multiplexer and not through the 32-row table. The row is thus copied
two cycles after the reader takes the release, and the interface gives the
rule for COEF writes from that point.

The fragment setup presents one context a cycle from its four-entry store,
and the joiner takes it into the first free slot. A word that retires two
contexts (the end of A and a short B) leaves B and C to be filled over the
next two cycles. Under the rule, the C of such a word is the first fragment
of the next sector. It has no shift and at least six words, so it gives at
least 48 samples, of which the word took at most six. Its next five words
are full, and the next word that needs B and C comes at least six cycles
later. The store therefore needs no extra output queue.

Latency
~~~~~~~

The joiner keeps its five stages: window and decision register (stage 1),
lane select and tap products (stage 2), sum (stage 3), gain (stage 4) and
the output register. The third context adds no stage, and neither do the
changes of release 4.0. The word path from the input register to the
output register is two and a half rclk cycles and 13 dclk cycles
(specification, section Latency), which gives, rounded up to whole dclk
cycles at the worst phase of rclk against dclk:

==========  ==============  ==============
Zone        Standard grade  Fast grade
==========  ==============  ==============
37.5 MHz    19 (18.3)       19 (18.8)
75 MHz      16 (15.6)       16 (15.9)
82.5 MHz    -               16 (15.6)
==========  ==============  ==============

At the fast grade the 37.5 MHz zone leaves 14.14 ns of the bound of 20
cycles for the fill count's crossing into its synchronizer (section Speed
grades of the specification).

Each stage has a clock gate of its own. Stage 1 is clocked on ``emit``, and
stages 2 to 5 when ``advance`` is set and the stage ahead holds a valid word.
The lanes take the clocks of stages 2 to 5 (``product_clk``, ``sum_clk``,
``gain_clk``, ``result_clk``). The queue's data words are clocked on
``emit`` or on an arriving word, because a pop needs ``emit`` and an entry
joins the fill only when a word arrives. The valid flags, the queue's
last-word and abort flags and the selects stay on the free clock.

Joiner to output
----------------

==================  =====  ===  =============================================================
Signal              Width  Dir  Meaning
==================  =====  ===  =============================================================
ow_valid            1      out  The joiner offers an output word.
ow_ready            1      in   The output stage takes it (it holds a credit).
ow_data             64     out
ow_count            4      out
ow_frag_start       8      out
ow_sector_start     8      out
ow_sector           16     out
ow_abort            1      out
==================  =====  ===  =============================================================

The joiner's pipeline stalls as a whole while ``ow_valid`` is 1 and
``ow_ready`` is 0, through clock gates on its stage registers.

The lanes saturate to -128 .. 127. The output stage applies FORMAT as it
takes a word: with ``c_format`` at 1, each lane that holds -128 (0x80) is
registered as -127 (0x81), which equals saturation to -127 .. 127. The
choice is made at the one register that all eight lanes of a word pass on
one dclk edge, so a word never mixes the two ranges, and a word held in
the joiner by a stall takes the value that is current when it leaves.
``c_format`` is a cfgclk register read on dclk, a timed path like
``c_timeout``. No register may stand between ``c_format`` and ``det_data``,
since the interface promises the switch exactly one dclk cycle after the
write response. In the layout the flop sits in the register slave's region
on a cfgclk chain, the detect gates sit beside the bit-0 ``det_data``
registers, and the port registers keep their places.

Module ports
------------

The port lists below are the contract for the top-level wiring. Clock gates
take ``scan_en`` as their test enable.

.. code-block:: systemverilog

   module fst_ingress (
     input  logic         rclk, r_rst_n,
     input  logic         dclk, d_rst_n,          // d_rst_n is d_stream_rst_n at the top
     input  logic         scan_en,
     input  logic         fe_valid, fe_first, fe_last, fe_wedge,
     input  logic [63:0]  fe_data,
     input  logic         ts_valid,
     input  logic [9:0]   ts_phase, ts_gain,
     input  logic [15:0]  ts_sector,
     input  logic [2:0]   ts_frag,
     input  logic         d_flush_req, d_arm,
     output logic         d_flush_ack, d_wr_clear, d_overflow,
     output logic         d_rec_valid, d_rec_end, d_rec_wedge, d_rec_abort,
     input  logic         d_rec_ready,
     output logic [10:0]  d_rec_addr,
     output logic         d_split_valid,
     input  logic         d_split_ready,
     output logic [9:0]   d_split_phase, d_split_gain,
     output logic [15:0]  d_split_sector,
     output logic [2:0]   d_split_frag,
     output logic [39:0]  d_fill,
     input  logic [39:0]  d_read_count,
     input  logic [3:0]   d_rd_en,
     input  logic [35:0]  d_rd_row,
     output logic [255:0] d_rd_data);

   module fst_joiner #(parameter int TAPS = 4) (
     input  logic                  clk, rst_n, flush, scan_en,
     input  logic                  jc_valid,
     output logic                  jc_ready,
     input  logic [9:0]            jc_phase, jc_gain,
     input  logic [15:0]           jc_sector,
     input  logic [2:0]            jc_frag,
     input  logic [2:0]            jw_count,
     input  logic [255:0]          jw_data,
     input  logic [3:0]            jw_first, jw_last, jw_abort,
     output logic [4:0]            jq_space,
     input  logic [32*TAPS*10-1:0] coef,
     output logic                  ow_valid,
     input  logic                  ow_ready,
     output logic [63:0]           ow_data,
     output logic [3:0]            ow_count,
     output logic [7:0]            ow_frag_start, ow_sector_start,
     output logic [15:0]           ow_sector,
     output logic                  ow_abort);

   module fst_output (
     input  logic        clk, rst_n,              // d_rst_n
     input  logic        ow_valid,
     output logic        ow_ready,
     input  logic [63:0] ow_data,
     input  logic [3:0]  ow_count,
     input  logic [7:0]  ow_frag_start, ow_sector_start,
     input  logic [15:0] ow_sector,
     input  logic        ow_abort,
     input  logic        det_credit,
     input  logic        symmetric,               // c_format
     output logic        det_valid,
     output logic [63:0] det_data,
     output logic [3:0]  det_count,
     output logic [7:0]  det_frag_start, det_sector_start,
     output logic [15:0] det_sector,
     output logic        det_abort,
     output logic [4:0]  credits);

``flush`` is a one-cycle pulse on the joiner's clock that clears the queue,
the contexts and the pipeline. ``fst_output`` is cleared by ``drst_n``
only, so a flush does not touch the credit count.
