Batiste-FST specification
=========================

Batiste-FST is the split-sector fragment stitcher of a disk-drive controller.
Servo wedges break a sector into fragments of sample words. The front end
writes the fragments into a buffer on its read clock (rclk). The timing loop
reports a split state for each fragment: its sampling phase and gain. On the
detector clock (dclk) the block releases the fragments in sector order,
shifts each one by its phase difference to the sector's first fragment,
interpolates the fractional part, corrects the gain and sends one continuous
stream of samples to the detector, eight samples a cycle.

The ports and registers are in ``interface.rst``. This page gives the
function, the number formats, the order rules, the resets, the latency and
throughput, the clocking, the floorplan and the internal structure.

Data flow
---------

=================  ========  ================================================================
Unit               Clock     Function
=================  ========  ================================================================
capture            rclk      Registers ``fe_*`` and ``ts_*``, assigns word addresses, writes the buffer, keeps the bank fill pointers and pushes fragment records and split states into two asynchronous FIFOs.
fragment buffer    both      Four banks of two ``sky130_sram_2kbyte_1rw1r_32x512_8``, 2,048 words of 64 bits. Port 0 writes on rclk, port 1 reads on dclk.
descriptor table   dclk      16 split states in flops. Releases the one that matches the expected key.
reader             dclk      Pairs fragment records with released split states and reads up to four words a cycle into the joiner's queue.
joiner             dclk      Alignment, ``TAPS``-tap interpolation, gain correction and saturation in eight lanes, and the packing of fragments into output words.
output             dclk      ``det_*`` register stage and the credit counter.
register slave     cfgclk    AXI4-Lite, controls, status, interrupt and the coefficient table.
=================  ========  ================================================================

Number formats
--------------

The joiner's arithmetic is defined exactly here, and the reference model in
``model/`` computes the same bits. Every width is set by worst-case
fixed-point scaling: a stage is as wide as the sum of the absolute values of
its coefficients times its largest input, so that no intermediate result
can overflow and only the final stage saturates (Azpiroz, *Sistema auxiliar
para el procesamiento digital de señales en tiempo real*, section on the
scaling of the FFT butterflies, worst-case method).

==========================  ===========================  ==================================
Quantity                    Format                       Range
==========================  ===========================  ==================================
input sample x              signed 8 bits                -128 .. 127
phase p                     unsigned 10 bits, 1/32       0 .. 1023
gain g                      unsigned 10 bits, 512 = 1    256 .. 1023 after clamping
coefficient C               signed 10 bits, 256 = 1      -512 .. 511
interpolator sum acc        signed 20 bits               abs(acc) <= TAPS * 2^16 <= 393,216
rounded sum v               signed 12 bits               abs(v) <= TAPS * 256 <= 1,536
reciprocal R                unsigned 11 bits             256 .. 1024
gain factor K               unsigned 12 bits, 1024 = 1   64 .. 4,092
product w = v * K           signed 24 bits               abs(w) <= 6,285,312
output sample y             signed 8 bits                -127 .. 127, or -128 .. 127 with FORMAT.SYMMETRIC at 0
==========================  ===========================  ==================================

The bounds hold for every ``TAPS`` from 3 to 6: the largest product of a
coefficient and a sample is 512 x 128 = 2^16, so the sum needs
log2(6 x 2^16) + 1 = 20 bits with its sign.

Function
--------

Take a sector S with fragments f = 0, 1, 2 and so on, in fragment order.
Fragment f holds N_f = 8 x (words) input samples x_f[0] .. x_f[N_f - 1] and
has the split state (p_f, g_f). Fragment 0 is the reference.

1. Phase difference: d = (p_f - p_0) mod 1024, read as a signed 10-bit
   number (-512 .. 511). The integer shift is s = d >> 5 (arithmetic, -16 to
   +15) and the fraction is u = d & 31. Fragment 0 has s = 0 and u = 0.
2. Output length: M_f = max(N_f - s, 1). A positive shift drops s samples
   at the head of the fragment, and a negative one repeats the first sample
   -s times. A shift that reaches past the end of a fragment leaves one
   output sample.
3. Taps: LEAD = TAPS / 2 - 1 (integer division), so that the taps sit at
   offsets -LEAD .. TAPS - 1 - LEAD around the sample. The block is built
   with TAPS = 5 (see the trial synthesis in ``runs/taps_trial.rst``), so
   the taps sit at -1, 0, +1, +2 and +3.
4. For output sample k (0 .. M_f - 1) and tap t (0 .. TAPS - 1) the input
   index is i = clamp(k + s + t - LEAD, 0, N_f - 1). Taps before the start
   repeat the first sample, and taps beyond the end repeat the last.
5. acc = sum over t of C[u][t] * x_f[i]. v = (acc + 128) >> 8, arithmetic.
6. Reciprocal table: with g' = max(g, 256), R(g) = floor((2^18 + floor(g'/2)) / g').
   The table holds the 1,024 values for every 10-bit gain. This follows the
   look-up approach to division of Achard, *Architectures haute performance
   pour transformations géométriques à trois dimensions*, section 3.5 and
   appendix A, without the Newton-Raphson step, since 10 bits of input fit
   one table.
7. Gain factor, once a fragment: K = (max(g_0, 256) * R(g_f) + 128) >> 8.
8. w = v * K, y = saturate((w + 512) >> 10) to -127 .. 127. With
   FORMAT.SYMMETRIC at 0, y saturates to -128 .. 127 instead.

The output stream is the concatenation of y_f[0 .. M_f - 1] over the
fragments in release order, across sectors.

The detector takes samples from -127 to +127, so the symmetric range is the
reset state. The range -128 .. 127 of release 1.1 stays selectable by
FORMAT. When a write or a reset of FORMAT reaches the stream is given in the
interface, section Output format.

Output words
------------

The joiner fills each output word from lane 0 upwards, across fragment and
sector boundaries, and marks the first sample of each fragment and of each
sector (``det_frag_start``, ``det_sector_start``). A word can hold samples of
three fragments at most. It leaves with fewer than eight samples
(``det_count``) only in these cases:

- The fragment that ends in the word is followed by a fragment whose
  release or first words are not yet in the joiner in that cycle. This
  keeps the last samples before a gap, a missing split state or an idle
  front end from waiting.
- A fourth fragment would start in the word. This happens only when the
  front end breaks the format rule under Throughput.

The samples themselves never depend on how they are packed. A testbench
compares the stream of valid lanes with the model, which takes the range of
each word from the rule in the interface, section Output format, where
FORMAT is written during traffic.

Full-scale status
-----------------

From release 2.1 the output stage reports clipping: every word that leaves
with a lane at +127 or at the low limit of its range (-127 in the symmetric
range, -128 in the other) sets IRQ_STATUS bit 3, FULL_SCALE, which IRQ_ENABLE
bit 3 passes to ``irq``. The interface, section Full-scale status, gives the
rule, its cycles, the clear, the resets and a FORMAT write during traffic.
The test reads the word on ``det_*`` in the cycle that it leaves, with a
dclk flop that holds the range each word was registered with, and two dclk
flops hold the event for one cfgclk cycle, as for the other dclk events. Release 2.1 builds this
from spare cells in metal only (section Spare cells).

Throughput
----------

With data buffered and credits available the joiner emits a full word
every dclk cycle, across every fragment and sector boundary, for every
stream that keeps this format rule:

- every sector holds at least eight words (64 samples), and
- consecutive wedges are at least eight words apart in the stream, counted
  across sector boundaries.

A negative shift adds -s samples to its fragment (Function), while dclk
carries only 5% more samples than the fastest zone delivers, in both
grades (75 MHz against 78.75 MHz, and 82.5 MHz against 86.625 MHz). In the
fastest zone the samples that negative shifts add must therefore stay
under 5% of the input over any stretch longer than the buffer holds (at a
shift of -16, fragments of 40 words or more); otherwise the buffer fills.

The rule follows from the output word, the window, the largest shift and
the rate at which fragments reach the joiner. A fragment of three words or
more yields at least 24 - 15 = 9 samples, and a first fragment has no
shift, so a fragment that yields fewer than eight samples (a short
fragment) starts at a wedge and holds one or two words. Under the rule the
next boundary after that wedge must be the end of its sector, so a short
fragment is always the last fragment of its sector, and the next fragment
is the first of the next sector, with no shift and at least six words. An
output word therefore holds at most the end of one fragment, one short
fragment and the start of the next, which are the joiner's three contexts.

The reader takes one fragment record a cycle, and each fragment has a start
and an end record (a one-word fragment's single FIFO entry is taken as
both), so fragments reach the joiner at most once every two dclk cycles. A sector of L words with k wedges yields at least 8L - 15k
samples in k + 1 fragments. Under the rule that is at least 16.7 samples a
fragment (L = 10, k = 2), so at most 0.48 fragments start in each output
word on average, below the reader's 0.5. After a word that takes three
contexts, the next sector's first fragment fills at least five more words,
in which the reader brings the following contexts.

Disk formats keep sectors of hundreds of words and wedges many sectors
apart, far inside the rule. When the front end breaks it, the samples stay
correct and only the packing changes: a word that would hold a fourth
fragment ends early, and fragments that arrive faster than the reader
takes them leave partial words.

dclk runs 5% faster than the fastest zone, so the stream can only show
eight samples a cycle over a backlog. The testbench's workload withholds
split states across several wedges, releases them, grants a credit every
cycle and counts output samples per dclk cycle from the first full word of
the drain to the last full word. The stream's last word, which ends the
backlog, is left out, since it is partial whenever the sample count is not a
multiple of eight. The first word is left out when it is partial, which can
happen when the drain opens with a short fragment whose successor's words
are still on their way from the buffer. The testbench counts from the first
word, which is stricter.

Fragment order
--------------

The expected key (sector, fragment) starts at (START_SECTOR, 0). The
fragment index has three bits, so a sector holds at most eight fragments. A split
state enters the lowest free entry of the descriptor table, unless its key
is already held or is behind the expected key. In those cases it is
dropped and SPLIT_DROPPED is set. "Behind" compares sectors
modulo 2^16 as a signed difference, then fragment indexes. An entry that
falls behind the expected key after the key has moved is discarded the same
way. Once the expected key's split state has been released, a later split
state with the same key is dropped too, until the key moves, so that no
key is released twice. A split state that finds the table full waits in
the split FIFO, which holds 32, and enters when an entry frees. One that
finds the split FIFO full is dropped and sets SPLIT_DROPPED.

In each dclk cycle the table compares every valid entry with the expected
key and releases the match, in one cycle. The reader pairs the release
with the next fragment record. When the fragment's end record is seen the
expected key becomes (S, F + 1) if the record's ``fe_wedge`` flag is set, or
(S + 1, 0) otherwise.

While the reader holds a fragment record with no released split state it
is WAITING. After TIMEOUT cycles of waiting it sets TIMEOUT and stays
stopped. Capture keeps writing until the buffer is full. Software then
flushes and writes START_SECTOR.

The record FIFO holds 128 entries. A fragment takes two, a one-word
fragment one and a fragment cut by a full bank three, and capture takes a
fragment only while three entries are free (one for a one-word fragment).
At least 63 fragments in all, the one that the reader holds included, can
therefore wait for their split states. If a fragment does not fit (the
reader has stopped while short fragments keep coming), capture drops it,
sets OVERFLOW and takes no further fragment until a flush, because a
fragment without records would pair every later fragment with the wrong
split state.

Buffer and fill pointers
------------------------

Word address a (11 bits) lives in bank a mod 4, row a / 4. Capture writes
the words of accepted fragments at consecutive addresses, wrapping at
2,048. Each bank has a 10-bit fill count (row and wrap bit), Gray coded and
published on the falling rclk edge after the edge that registers the word. The reader's 10-bit read
count of each bank returns to rclk the same way. A word that finds its bank
full is dropped, and every later word of the fragment is dropped too. Its
end record then carries the abort flag, OVERFLOW is set and the output
word that ends the fragment carries ``det_abort``. The words kept before
the cut form the fragment (Function, with N_f eight times the kept words).
A fragment whose first word already finds its bank full keeps no word. Its
start record carries the abort flag, the reader pairs it with its split
state and advances the expected key as usual, and the joiner takes it as a
one-word fragment whose samples are undefined. The output word that ends
it carries ``det_abort``, so the detector can discard them. The reader
takes a fragment's emptiness from its start record, since its addresses
cannot tell: a last address one before the first stands for no words or
for all 2,048.

Capture pushes a start record (first word address) with the first word of
a fragment and an end record (last word address, ``fe_wedge``, abort) with
the last, from the input register, one rclk before the write. A fragment
cut by a full bank gets its end record at the first word that is dropped,
and the front end's last word then pushes an entry that only advances the
expected key and carries ``fe_wedge``. The record FIFO's write pointer
crosses to dclk through two flops, and the fill counts through three. A
record is therefore visible on dclk at least one dclk cycle before any word
that follows it, in a cut fragment too. The reader relies on this: when it
reads a word of a fragment whose end record it has not seen, that word is
not the last. The testbench checks this with an assertion on the ports: no
output ever holds samples past a fragment's end.

The SRAM takes a word's address on the rclk edge after the one that
registers the word, and writes on the falling edge after that. The fill
count is published half an rclk before the address is taken, and the
reader's read samples at least four dclk periods after it (46.2 ns at the
fast grade), later than the write in every zone (at most one and a half
rclk, 40.0 ns in the 37.5 MHz zone), so a read never overtakes its write.

The longest stall that the detector may make while words arrive is the
time to fill the buffer, 2,048 rclk cycles (27.3 us at 75 MHz), and it
must end before more than 49 fragments whose split states came first are
waiting: their split states then fill the split FIFO (32), the table's
input stage and the table (16). With sectors of eight words in the
fastest zone that is a stall of about 420 rclk cycles, and of about 820
with sectors of 16 words. Fragments whose split states come after their
words are bounded by the record FIFO instead, at 63, as long as the split
states do not come in a burst of more than 49. A stall of the whole
2,048 cycles with the shortest fragments that the format rule allows
brings about 500 fragments, whose split states and records would take
about 34,500 flops beside the block's 10,649. The block's 16 scan chains
of at most 700 flops hold 11,200, and the scan ports are fixed, so the
stall is bounded by fragments as well as by cycles. TIMEOUT's reset value,
1,024 dclk cycles (13 us), fires well inside the stall.

Flush and arming
----------------

A flush empties the block and leaves the register slave as it is. It is
started by a write to CTRL.FLUSH or to START_SECTOR. The dclk side raises a
flush request, which reaches rclk through a two-flop synchronizer. Capture
stops, clears its fill counts, record and split FIFO write pointers, and
acknowledges. When the acknowledge reaches dclk, the reader, the descriptor
table, the FIFOs' read sides and the joiner are cleared, the expected key is
set to (START_SECTOR, 0), and the request falls. Capture lowers its
acknowledge when it sees the request fall, and the flush ends when dclk sees
the acknowledge low. This four-phase handshake keeps a second flush from
ending on the first one's acknowledge. Each side clears its published pointers while the
other ignores them, so no side ever samples a pointer that is being
cleared. A flush ends only while rclk runs, so keep rclk running from
the write until FLUSHING reads 0.

Words held when the flush is written keep leaving until the dclk side is
cleared. From the edge at which the write commits, the request takes one
dclk cycle, its synchronizer up to three rclk cycles, capture's stop and
acknowledge two more, the acknowledge's synchronizer up to three dclk
cycles and the clear one, 5 Tr + 5 Td in all. In the 37.5 MHz zone that is
at most 16 dclk cycles at the standard grade and 17 at the fast grade
after ``axi_bvalid`` rises; the testbench saw at most 12 and 13 over 180
phases of rclk each.

Capture takes a fragment only while it is armed, and only from its first
word. It is disarmed by a reset of rclk or dclk and by every flush, and it
samples the arm level only when it sees the flush request fall. A
START_SECTOR write thus arms it at the end of its own flush, and only the
last of several back-to-back flush commands decides the arming. A reset
never looks like a flush command: while either side of the command path is
in reset, the dclk copy of the command toggle follows the toggle. A split state is taken
whenever no flush is running, armed or not, since it may come before its
words.

Resets
------

The reset pins are asserted asynchronously. The rclk domain takes a
stream reset at once, since rclk may be stopped, and releases it on two
flops of rclk. The dclk and cfgclk domains take each reset through two
flops of their own clock, at its assertion as well as its release, so that
all their flops take it on the same edge, the second or third rising edge
after the pin changes. No flop of these domains takes a reset that changes
between edges, so flops that read each other never see the reset in
different cycles. Only ``det_valid`` and the AXI ready and valid outputs
also follow an immediate copy, so that they drop when the pin falls. In
``test_mode`` each reset comes straight from its pin, through a mux after
its synchronizer.

=======  ===================================================================  ==================================
Reset    What it clears                                                       Minimum length
=======  ===================================================================  ==================================
rrst_n   Capture, both FIFOs, the buffer pointers, and through a second        4 cycles of the slower of rclk and
         synchronizer on dclk the reader, the descriptor table and the         dclk (107 ns at 37.5 MHz)
         joiner. Disarms capture. The register slave and the credit counter
         are kept.
drst_n   The whole dclk domain, credits included, and through a second         the same
         synchronizer on rclk capture, the FIFOs and the buffer pointers.
         Disarms capture.
crst_n   The register slave: registers, coefficients, interrupt status and     4 cfgclk cycles (102 ns)
         enables return to their reset values. The stream is not stopped.
=======  ===================================================================  ==================================

A reset of rclk or dclk thus flushes both sides of the buffer. The rclk
side stops at once and the dclk side two or three dclk edges later, and
each is released on its own clock. In between, the dclk side may sample
rclk pointers that are being cleared. Nothing that it does then reaches a
port, because it is cleared before a word could pass the joiner, and the
overflow and lost split state toggles cross on three flops, one more than
the dclk side's reset takes, so that a toggle cleared on rclk is never
taken for an event. The register slave's reset follows the immediate copy
of ``crst_n`` through its two flops, so that its flops never leave reset
before the ready outputs rise.

While a domain is in reset its ports accept nothing: ``det_valid`` is 0,
``det_credit`` is ignored, ``fe_valid`` and ``ts_valid`` are ignored, and
the AXI ready signals are 0. After ``rrst_n`` alone falls, words already in
the joiner may still leave on ``det_*`` at the next three rising dclk edges;
``det_valid`` drops at once only when ``drst_n`` falls. The front-end and
detector ports accept transfers from the third rising edge of their clock
after the last reset that reaches them rises, and the AXI ports from the
fifth, one edge later where the release meets an edge. Return the credit
pool after that. The first AXI access after ``crst_n`` is released completes
normally. A ``crst_n`` that meets the flush of a START_SECTOR write may end
it disarmed with the key (0, 0); write START_SECTOR again after it.

Latency
-------

With the buffer empty, the split state present and credits available, an
output word leaves at most 20 dclk cycles after the rclk edge that
registers the input word holding its lane 0 sample. The joiner needs up to
two more input words for the taps and the shift (a shift of 7 with
TAPS = 4 or 5 reads into the third word), and each word's fill count is
published on the falling rclk edge after the edge that registers it, so
two and a half rclk cycles are in the path.

======================================================  =============
Step                                                    Cycles
======================================================  =============
input register to fill count published                  0.5 rclk
two more input words for the window                     2 rclk
fill count synchronized (three flops and phase)         4 dclk at most
read address register, SRAM read, read register         2 dclk
transport into the joiner's queue                       1 dclk
window, lane select and interpolation, gain, saturate   5 dclk
output register                                         1 dclk
======================================================  =============

The rclk cycles count as more dclk cycles the slower the zone and the
faster dclk:

============  ==================  ==================
Zone          standard grade      fast grade
============  ==================  ==================
82.5 MHz      not a zone          2.6 + 13 = 15.6
75 MHz        2.6 + 13 = 15.6     2.9 + 13 = 15.9
37.5 MHz      5.3 + 13 = 18.3     5.8 + 13 = 18.8
============  ==================  ==================

The slowest zone sets the bound, and at the fast grade it leaves one
cycle in hand for the fill count's crossing, so closure may add no dclk
stage to this path in either grade. The testbench measures the latency in both of its zones at eight
alignment offsets and in a sweep of rclk's phase against dclk (section
Speed grades gives the figures).

Clocks and modes
----------------

The table gives the standard grade. The fast grade's clocks are in section
Speed grades.

=======  ==========  ==================  ===========================================
Clock    Period      Setup uncertainty   Relation
=======  ==========  ==================  ===========================================
rclk     13.333 ns   0.400 ns            asynchronous to the others
dclk     12.698 ns   0.381 ns            main clock
cfgclk   25.396 ns   0.762 ns            dclk / 2, timed against dclk
tclk     50.0 ns     1.5 ns              scan shift only
=======  ==========  ==================  ===========================================

Hold uncertainty is 0.05 ns. In function, ``test_mode`` and ``scan_en`` are
0. In scan shift both are 1, a clock mux at the root of each tree selects
``tclk``, and every flop shifts on ``tclk`` through its own tree. Chains never
cross a clock domain. Paths between rclk and the other clocks are crossings,
each bounded to one dclk period by ``set_max_delay -ignore_clock_latency``
with its hold check removed. Paths between cfgclk and dclk are timed.

The rclk and dclk trees span the whole length of the block, each as a trunk
along its band with a tap for each macro. The cfgclk tree covers the west
end. Insertion delay must stay within 3.5 ns and skew within 0.6 ns in every
domain, in both modes and at all three corners, tclk included.

Each tree starts at its clock mux. The mux and a root buffer stand at the
clock's pin, and the root feeds one driver for each tap site and for each
small group of clock gates at a fan node in the middle of the tree's
registers. Each driver runs one line to its site, where a tap buffer feeds a
local tree of at most three levels. A site with more than 300 registers is
split into taps of its own along the row, so that no tap needs a fourth level.
Early branches get delay cells at their input, once on the tree stage's
estimate and again on the routed extraction, so that each tree's registers
arrive within about 0.25 ns of its latest branch. The cfgclk root is
delayed to dclk's mean arrival, because the paths between the two are timed
as one clock. Insertion delay is read without derate, as the mean of the
early and late arrival. With the 5% derate of the timing runs, the late
arrival is 5% longer. A fan line longer than 2.4 mm gets a repeater halfway,
so that the edge at its far end stays well inside the 1.5 ns slew limit.

tclk runs from its pin at the south end of the west edge as a line of
clkinv_16 stages, 1,450 um apart, to the middle of the south edge, where the
rclk mux takes it. The dclk mux takes it from the same point through the
central channel, and the cfgclk mux from a buffer of its own at the pin.

Clock gating
~~~~~~~~~~~~

Registers that hold in most cycles, and the SRAM ports, are clocked through
latch-based gates (``fst_clock_gate``). Each gate latches its enable while
its clock is low, and its test enable (``scan_en``) opens it in scan shift,
so every flop and every macro port sees ``tclk`` in shift as before.

=========================  ====================  ========================================  ==================
Gate                       Clock                 Enable                                    Clocks
=========================  ====================  ========================================  ==================
SRAM write port, 8         rclk                  ``write_en`` or the bank's write trail    one macro's ``clk0``
SRAM read port, 8          dclk                  ``d_rd_en`` or the bank's read trail      one macro's ``clk1``
read register, 4           dclk                  the bank's read of the cycle before       a bank's 64-bit read register
joiner stage 1             dclk                  ``emit``                                  stage 1 registers
joiner stages 2 to 5, 4    dclk                  ``advance`` and the stage's input valid    the stage's word fields and lane registers
joiner word queue          dclk                  ``emit`` or a word arriving                the queue's data words
descriptor table, FIFOs,   dclk, cfgclk, rclk    their load enables                        as before release 3.0
register slave, capture
=========================  ====================  ========================================  ==================

SRAM ports
^^^^^^^^^^

A macro port is clocked in every cycle in which its chip select is asserted
and in the cycle after it. Outside these it is clocked only while a stream
reset is asserted, at the first edge after the reset's release and at the
first edge after scan shift ends. The edge after a selected one is the port's trailing edge. It is
deselected unless the port is selected again. The gate's enable is the
port's enable ORed with a trailing flag, which is the enable of the cycle
before (``write_trail`` and ``read_trail`` in ``fst_buffer``, one for each
bank and port). A port's clock therefore stops only after a deselected edge.
The macro only ever sees the clock and select sequences that a free-running
clock would give it, and it rests with no word line on.

The rule exists because of the macro's timing. After a selected rising edge
the port's word line stays on, with precharge off, until the port's next
rising edge. If the clock stopped straight after a selected edge, a read
word line would stay on for as long as the clock stayed stopped, and a write
of another word in the same row would have to overpower the read bit lines
that it holds. No circuit simulation of that state is kept with the project,
so the design does not rely on one.

The trailing edges cost power. They add one deselected edge to each run of
selected cycles on each port. The power report counts the edges that each
port clock passes, and ``runs/power_3.1.rst`` gives the cost.

The rule holds in these cases:

- A reset of either clock domain alone, in a write or a read cycle. Either
  of ``rrst_n`` and ``drst_n`` resets both sides of the buffer at once, the
  write side through the capture reset and the read side through the
  reader's reset, and each side is released on its own clock (section
  Resets). A reset clears the enables at once, but it sets the trailing
  flags, so the edge after a selected one still reaches the port,
  deselected. While the reset is asserted all 16 ports are clocked on every
  edge of their clocks, deselected. The first edge after a side's release
  clears its flags, and its ports rest after it. A write or read that the
  macro sampled before the reset completes inside the macro. Its result is
  then lost with the rest of the buffer, since the reset flushes both
  sides.
- A flush. A flush does not touch the trailing flags. Each port takes its
  trailing edge after its last selected cycle, as in any other cycle.
- Scan shift. ``scan_en`` opens every gate and holds every chip select off,
  so that each port is clocked on every ``tclk`` edge, deselected. The macros
  keep their contents through shift, and each port has last seen a
  deselected edge when ``scan_en`` falls. In a capture cycle (``scan_en``
  low) the selects follow the shifted enable flops and can write or read a
  word. The shift edge after it is deselected, provided ``scan_en`` changes
  only while ``tclk`` is low (integration notes, section Release 3.1).
  Capture mode is not checked.

Stopping a clock
^^^^^^^^^^^^^^^^

The rule needs the port's next edge, so it cannot hold when a clock stops
straight after a selected cycle. The front end does not promise a running
rclk, and the integration notes (section Release 3.1) therefore give the
rules for stopping the block's clocks:

- rclk may stop only in its low phase, and only after the two rising edges
  that follow the edge that registers the last valid word (the write edge
  and the trailing edge). A word's fill count is published on the falling
  edge before the rclk edge that takes its address, and the word is written
  on the falling edge after it. If rclk stopped in its high phase after that
  edge, the word would never be written and the reader could read the row's
  old contents. If it stopped low before the trailing edge, the word would
  be written, but the write port would hold the row line on until rclk's
  next rising edge while the read port reads through bit lines of its own.
  No circuit simulation of that state is kept, so the design does not rely
  on it.
- dclk may stop only while ``drst_n`` or ``rrst_n`` is asserted, and after
  at least four rising edges of dclk in the reset. The dclk side takes the
  reset on the second or third of them, a later one is the read ports'
  trailing edge, and the reset holds capture, so no write can reach a row
  whose read word line is held. A read port left by a dclk that stopped
  after a selected read edge would keep its word line on while capture went
  on writing, which is the hazard that the rule exists to remove.
- To park a channel, assert its stream resets, give rclk at least one rising
  edge and dclk at least four, and stop the clocks. A held reset opens all
  16 port gates, so a channel kept in reset with running clocks draws the
  SRAM clock power of ungated ports (integration notes, section Release
  3.1).

Read data
^^^^^^^^^

The macro's read data may change after every rising edge of its read
clock, selected or not: the kit's behavioural model of the macro drives
``dout1`` unknown 1 ns after each rising edge, and calls that figure
arbitrary. A bank's read register takes the data on the rising edge after
the read, which is the port's trailing edge or its next selected one. The
data must therefore hold at the register past that same edge. The SRAM
timing views carry a rising-edge arc from each read clock to its read data
of 0 ns, so that sign-off's hold check at every corner covers the paths from
the macro to the read registers (``doc/sram_views.rst``). The kit's model
gives 1 ns and calls it arbitrary. The data cannot change before the clock
reaches the pin, so 0 ns needs no figure from the macro and is pessimistic,
and hold slack on these paths is an estimate.

In the layout the read registers' clocks arrive after their macro's read
clock pin. Each SRAM gate is padded to lead its clock's mean register
arrival by 0.3 ns on the tree stage's estimate (``CLOCK_SRAM_LEAD``), and
each read register sits behind its bank's own gate and a local tree below
it. The hold on the read data is therefore met by delay cells that the hold
repair puts on the read data nets. A later read clock would have to arrive
after the read registers, which are among the latest dclk sinks, and would
take the SRAM pins over the insertion limit.

Registers
^^^^^^^^^

A joiner stage, and the queue, hold their data in the cycles in which they
take nothing, and nothing reads a stage's data while its valid flag is
clear. Nothing changes at the pins.

Gates in the tree
^^^^^^^^^^^^^^^^^

The gates count as part of the tree. The tree stage places each SRAM gate
beside its macro's clock pin, hangs it on a gate driver at its clock's fan
node, and pads it with delay cells to 0.3 ns ahead of its clock's mean
register arrival (``CLOCK_SRAM_LEAD``), and the routed repair pads it again
to its clock's register branches. The insertion delay and skew limits above
apply with the gates in, and the SRAM clock pins count to the insertion
delay. Where the routed repair finds a branch arriving after its pad limit,
it sizes up every buffer of that branch's local tree before it pads the
others.

Line drivers
~~~~~~~~~~~~

The trunk and tclk lines are set by their drivers, not by the wire's
resistance. A millimetre of line at the trunks' double width and spacing is
about 0.18 pF and 78 ohm, so its RC delay is under 15 ps a segment, while a
clkbuf_16 takes about 0.2 ns plus 1.5 ns per pF. The kit's Liberty gives
these steady-state figures at ss_100C_1v60 (``runs/line_budget.rst``,
written by ``scripts/line_budget.py``):

====================  ===============  ===================  ============
Driver                Stage at 1.4 mm  Per mm at 1.4 mm     Over 2.9 mm
====================  ===============  ===================  ============
clkbuf_16             0.606 ns         0.433 ns             1.02 ns
clkinv_16             0.396 ns         0.283 ns             0.82 ns
clkinv_4, clkinv_16   0.537 ns         0.383 ns             0.89 ns
two clkbuf_16         0.427 ns         0.305 ns             0.66 ns
two clkinv_16         0.251 ns         0.179 ns             0.52 ns
====================  ===============  ===================  ============

Each figure is a steady-state estimate for planning, not a sign-off figure.
Every stage drives one segment of line and the next stage's input. Its
delay and output slew come from the cell's tables, read bilinearly between
the table points, and its input slew is the output slew of the stage before
it, iterated until it settles. The wire adds its distributed RC delay
(0.38 RC) and the RC into the next input. An inverting stage counts the
mean of its rising and falling arcs, since a pair of inverters passes each
edge once each way.

The layout uses single clkinv_16 stages, the fastest of the single drivers.
A line of them needs an even number of stages, and the tree builder and the
repairs must leave its cells alone (they are marked dont_touch), or they
clone each inverter for every load. With the loads that the lines carry in
the layout, the measured stages are 0.37 to 0.46 ns for 1,450 um. Two
drivers in parallel would be faster still. Every such net has two drivers,
which the sign-off command's structure check accepts only as a listed
exception, and which the layout tool's repair refuses (see Budget).

Budget
~~~~~~

The limit applies to each tree in both modes. In function each tree is
timed from its own pin, and in shift all three from the tclk pin. The table
gives the parts of the latest path of each tree in each mode at
ss_100C_1v60 in the release 4.0 layout, without derate. The
limit is 3.5 ns in every column.

=================================  ======  ======  ======  =======  =======  =======
Part of the path (ns)              dclk    rclk    cfgclk  tclk, d  tclk, r  tclk, c
=================================  ======  ======  ======  =======  =======  =======
pin, and line to the mux           0.06    0.06    0.06    1.48     1.48     0.36
delay cells ahead of the mux       0       0       0       0        0        0.98
mux                                0.31    0.31    0.31    0.39     0.37     0.29
root and fan driver                1.39    1.22    1.51    1.39     1.22     1.51
tap buffer or clock gate           0.47    0.44    0.79    0.47     0.44     0.79
local tree                         1.13    1.13    0.45    1.13     1.13     0.45
latest register                    3.36    3.15    3.12    4.87     4.64     4.38
=================================  ======  ======  ======  =======  =======  =======

The latest registers are ``u_table/expected_sector[6]`` on the dclk tree,
``u_ingress/u_capture/address[1]`` on the rclk tree and a coefficient
register of ``u_regs`` behind its clock gate on the cfgclk tree, in both
modes. The cfgclk mux sees tclk early, so it gets delay cells that bring the
cfgclk tree near the others in shift. Each figure is the mean of the
early and late arrival along the path, which is the delay without derate.

The dclk tree takes 3.38 ns from the mux input to its latest register when
the mux passes tclk, whose edge is slower there than dclk's, so with the
muxes at the roots tclk meets 3.5 ns only if it reaches the dclk mux within
about 0.12 ns of its pin. From the west edge that is at least
4.0 mm of line (2.9 mm along the south edge and 1.1 mm up the channel), or
1.1 ns even at 0.28 ns per millimetre, which sets a floor near 4.6 ns.

A mux at every tap instead puts tclk on a spine of its own along each band,
and takes the functional root and fan out of its path. The spine then has to
reach the east end, 5.6 mm from the pin (1.6 ns at 0.28 ns per millimetre
with no loads), and the tap mux (0.45 to 0.6 ns, since its inputs come off
long lines) and the tree below it (1.1 ns) follow, which puts the floor near
3.6 ns on paper. Every functional branch then carries a mux at its tap
instead of a buffer, which adds 0.15 to 0.3 ns and takes dclk over its own
limit. The record Test clock delivery gives the runs of both plans.

No position of the tclk pin saves the muxes at the roots. Beside the dclk
pin in the middle of the north edge, tclk would trail dclk by little more
than the mux, but the cfgclk mux stands at the west end, 2.9 mm away, and
its tree takes about 3.1 ns behind the mux, so tclk would miss on the cfgclk
tree instead. The plan that is left is a mux at every tap, with the tclk
spine and the functional lines driven by cells in parallel. A run of it
(record Test clock delivery, run tappar) had the latest tclk mux at 3.80 ns
in the tree stage's estimate, against 4.06 ns with single drivers (run
tapinv3), and the
layout tool's repair stopped on the first net with two drivers at global
routing. In the runs with single-inverter spines routing added 0.55 to
0.66 ns to that estimate,
so this plan would also end near 4.4 ns. tclk therefore misses the limit
at ss_100C_1v60 (5.188 ns on the dclk tree of the release 4.2 layout) and meets it at
tt_025C_1v80 and ff_n40C_1v95, and the miss is listed as open.

Speed grades
------------

The block is sold in two speed grades from one layout. The standard grade
serves front ends whose fastest zone is 75 MHz, the fast grade front ends
up to 82.5 MHz. In both, dclk runs 5% above the fastest zone so that the
buffer drains, and cfgclk is dclk divided by two with its rising edges on
dclk's.

=======  =======================  ========================  ==================
Clock    Standard grade           Fast grade                Fast setup
                                                            uncertainty
=======  =======================  ========================  ==================
rclk     13.333 ns (75 MHz)       12.121 ns (82.5 MHz)      0.364 ns
dclk     12.698 ns (78.75 MHz)    11.544 ns (86.625 MHz)    0.346 ns
cfgclk   25.396 ns                23.088 ns                 0.693 ns
tclk     50.0 ns                  50.0 ns                   1.5 ns
=======  =======================  ========================  ==================

The setup uncertainty of each functional clock is 3% of its period. Hold
uncertainty (0.05 ns), the 5% derates, the tree targets, the latency in
dclk cycles, the throughput, the test clock and the power goal are the same
in both grades. The constraints take the grade from the variable ``GRADE``
(``constraints/grade.sdc``). The layout is built and repaired against the
fast grade, and ``signoff/batiste_fst.toml`` and
``signoff/batiste_fst_fast.toml`` judge the same final layout.

Port budgets
~~~~~~~~~~~~

The port budgets stay in ns in both grades, because they stand for the
neighbours' own logic and wires, whose delays do not shrink with the
block's clock. The time left inside the block therefore falls by the whole
change of period:

==================  ======================  =================  =================
Ports               Budget                  Left, standard     Left, fast
==================  ======================  =================  =================
``fe_*``, ``ts_*``  6.0 ns after rclk       6.933 ns           5.757 ns
``det_credit``      6.3 ns after dclk       6.017 ns           4.898 ns
``det_*`` outputs   5.7 ns before dclk      6.617 ns           5.498 ns
``axi_*``, ``irq``  10.2 ns against cfgclk  14.434 ns          12.195 ns
==================  ======================  =================  =================

On the release 4.0 layout at ss the fast grade leaves the front-end inputs
+0.624 ns (into the record FIFO's entry gates), ``det_credit`` +1.364 ns,
the detector outputs +2.281 ns and the AXI inputs +3.683 ns
(``runs/fast_grade/classes_4.0.rst``).

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

Paths between rclk and the dclk side, and the reset pins' paths to their
synchronizers, are bounded to one dclk period of the grade (12.698 or
11.544 ns) by ``set_max_delay -ignore_clock_latency``. A read never
overtakes its write (section Buffer and fill pointers): the reader reads a
word at least four dclk periods after its fill count is published
(46.2 ns at the fast grade), and the SRAM has written it at most one and a
half rclk periods after (40.0 ns in the 37.5 MHz zone).

The latency bound sets a tighter limit on one crossing. In the 37.5 MHz
zone the two and a half rclk cycles of the path take 66.7 ns, and 20 dclk
cycles leave seven for them and the fill count's crossing: 22.22 ns at the
standard grade and 7 x 11.544 - 66.67 = 14.14 ns at the fast grade. The
crossing counts from the falling rclk edge at the pin to the setup of the
synchronizer's first flop at the dclk edge, so it takes in both trees'
latencies, clock-to-output, wire, setup and dclk's setup uncertainty, with
the 5% derates of the timing runs (late on the rclk tree and the data,
early on the dclk tree). A longer crossing gives 21 cycles for some phases
of rclk against dclk, which neither timing nor the zero-delay testbench
shows. Two rules keep it short:

- the fill counts' and the record pointer's data paths into their
  synchronizers are bounded to 1.6 ns at ss, setup included, so that the
  layout puts no delay cell on them,
- the hold of a synchronizer's first D input is not checked in shift,
  where the flop stores its scan input, because a delay cell that held it
  added 1.2 ns to the crossing at ss in release 3.1.

``make latency-crossing`` measures the whole crossing of every fill count
bit at each corner on sign-off's extraction and fails above the grade's
limit. It also checks that the record pointer, which crosses on one flop
fewer and half an rclk earlier, still leads the fill counts, so that a
record arrives ahead of its words.

TIMEOUT counts dclk cycles, so its reset value of 1,024 cycles lasts
11.8 us at the fast grade against 13 us at the standard one. The buffer
fills in 2,048 rclk cycles, 24.8 us at 82.5 MHz, so the reset value still
fires well inside it.

Synchronizers
~~~~~~~~~~~~~

Each signal that crosses between rclk and dclk passes two ``sdfrtp``
flops on its receiving clock, and three for the fill counts and for the
overflow and lost split state toggles. Each reset enters its clock through
two flops (section Resets). A circuit simulation of the flop's layout with
its parasitic capacitance gives the master latch a resolution time
constant of 184 ps at ss_100C_1v60 and 77 ps at tt_025C_1v80
(``scripts/mtbf.py``). The resolution time of a bit is the receiving
clock's period for each flop after the first, less the flops' delay and
setup and the wire between them, taken from sign-off's stage-to-stage
slack where that is smaller. The fast grade's resolution times are the
standard sign-off's less the period difference for each stage after the
first. Each synchronized bit is taken to change on every edge of its
source clock, which overstates the rate of every bit.

A reset synchronizer's figure is its chance to fail at one reset, summed
over the asynchronous edges that reach its first stage. A chain that the
pin clears at once sees only the release. A chain whose first stage
samples the pin sees the assertion and the release. The cfgclk chain
behind the port copy sees only the copy's assertion, because the copy
rises on a cfgclk edge. On the release 4.2 layout:

=================================================  ======  ==============  ==============  ==============  ==============
Synchronizer                                       Bits    Standard, ss    Fast, ss        Standard, tt    Fast, tt
=================================================  ======  ==============  ==============  ==============  ==============
record FIFO write pointer (to dclk)                8 x 2   1.3e12 years    2.0e9 years     3.4e52 years    9.2e45 years
record FIFO read pointer (to rclk)                 8 x 2   4.8e13 years    5.4e10 years    1.7e56 years    2.1e49 years
split FIFO write pointer (to dclk)                 6 x 2   1.2e13 years    1.8e10 years    5.1e53 years    1.4e47 years
split FIFO read pointer (to rclk)                  6 x 2   4.0e14 years    4.5e11 years    2.0e57 years    2.6e50 years
fill counts (to dclk)                              40 x 3  1.1e38 years    3.2e32 years    2.8e119 years   2.4e106 years
read counts (to rclk)                              40 x 2  6.7e11 years    7.5e8 years     1.6e54 years    2.0e47 years
overflow and lost split state toggles (to dclk)    2 x 3   1.3e33 years    3.6e27 years    6.1e112 years   5.3e99 years
flush acknowledge (to dclk)                        1 x 2   2.6e9 years     4.0e6 years     7.5e48 years    2.0e42 years
flush request, arm (to rclk)                       2 x 2   2.1e13 years    2.4e10 years    1.8e55 years    2.3e48 years
``rrst_n`` and ``drst_n`` on rclk, at once         1 x 2   1.8e-29         1.5e-26         4.2e-71         3.0e-64
``rrst_n`` on dclk, sampled                        1 x 2   1.7e-28         1.0e-25         8.8e-69         3.0e-62
``drst_n`` on dclk, sampled                        1 x 2   7.6e-30         4.5e-27         1.6e-70         5.4e-64
``drst_n`` on dclk, at once (``det_valid``)        1 x 2   8.0e-29         4.7e-26         4.4e-69         1.5e-62
``crst_n`` on cfgclk, at once (AXI outputs)        1 x 2   3.9e-59         1.2e-53         1.2e-140        1.3e-127
``crst_n`` on cfgclk, behind the port copy         1 x 2   2.0e-60         6.3e-55         6.9e-143        7.6e-130
block, 113 bits                                    -       2.6e9 years     4.0e6 years     7.5e48 years    2.0e42 years
=================================================  ======  ==============  ==============  ==============  ==============

The flush acknowledge is the worst synchronizer and sets the block's
figure. Its resolution time at the fast grade at ss is 8.22 ns, because
its two stages stand 1,221 um apart with three cells between them.

``scripts/sync_distance.py`` measures the distance between the stages of
every synchronizer on the final layout (``runs/mtbf_4.2.rst``). Seven have
stages over 50 um apart: the flush acknowledge (1,221 um), the overflow
and lost split state toggles (728 and 794 um), the flush request and arm
(531 um), the read counts (163 um), both record FIFO pointers (119 um)
and the fill counts (64 um between the first two stages). The next layout
release must hold them together with a placement region per synchronizer,
made before global placement as the regions beside the macro row are. At
the placement density of 0.5 a region is about 32 um square for a record
pointer, 19 um for the toggles, 16 um for the request and arm and 11 um
for the acknowledge. The fill and read counts need one region per bit
(about 14 and 11 um), since one region for all 40 bits would still let a
bit's stages stand 140 to 170 um apart.

SRAM clocks
~~~~~~~~~~~

The macro views set a minimum period of 4.890 ns and a minimum pulse width
of 2.445 ns on both ports at ss (1.956 and 0.978 ns at tt, 4.771 and
2.385 ns at ff). At the fast grade the write port (rclk, 12.121 ns) keeps
7.23 ns of period and 3.62 ns of each phase, and the read port (dclk,
11.544 ns) 6.65 ns and 3.33 ns, before the clock gate and tree take a
little of each phase (sign-off's pulse width check covers that). The read
data leaves the macro at most 1.455 ns after the falling edge of ``clk1``
at ss (the view's 1.323 ns with the 10% derate), and the read register
takes it half a dclk period later: 5.772 ns at the fast grade leaves
4.317 ns for the wire, the hold cells, setup and uncertainty, against
4.894 ns at the standard grade.


Testbench and clock ratio
~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench takes dclk's period from ``+period_ns`` and sets its fastest
rclk zone 5% slower, rounded to the picosecond: 13.333 ns in the standard
configuration (dclk 12.698 ns) and 12.121 ns in the fast one (dclk
11.544 ns). The slow zone is 26.667 ns in both. Every run of either
configuration therefore applies its grade's own clocks, with the product's
dclk to rclk ratio of 1.05 in the fastest zone and 2.10 or 2.31 in the
37.5 MHz zone.

The workload run measures the latency twice in each zone. It first sends
sectors at eight alignment offsets of the samples, which leave the phase of
rclk against dclk where it happens to be. It then sweeps that phase in
twelve steps of a dclk period: each step stretches one low phase of rclk
so that the edge that registers the measured word falls at the step's
offset after a dclk edge. The phases that give the worst latency span
frac(2.5 Tr / Td) of a dclk period, at least 0.25 of it (the standard
grade's 37.5 MHz zone), so a step of 1/12 reaches the worst case in every
zone. The run fails above 20 cycles, and below the worst case of
2.5 Tr / Td + 13 rounded up in either zone, prints each zone's worst beside
it, and reports the worst of all as its latency figure.

==========================  =========  ================  ============  ============
Runs                        dclk (ns)  rclk zones (ns)   37.5 MHz      fastest
==========================  =========  ================  ============  ============
standard configuration      12.698     13.333, 26.667    19, sweep 19  16, sweep 16
fast configuration          11.544     12.121, 26.667    19, sweep 19  16, sweep 16
worst case by the formula   -          -                 19            16
==========================  =========  ================  ============  ============

Both grades thus keep one cycle in hand in the 37.5 MHz zone. The sweep
complements ``make latency-crossing`` and does not replace it, since it
runs without delays. The zero-delay runs do not cover the timed paths between cfgclk and dclk, the
synchronizers' MTBF or the SRAM's timing, which the layout checks at each
grade's periods.

Power
~~~~~

Sign-off measures power on the workload run at each configuration's own
clocks, rclk at 75 MHz in the standard configuration and at 82.5 MHz in the
fast one, up to the start of the run's latency sweep. On the release 4.2
layout the standard grade draws 77.140 mW and the fast grade 81.058 mW,
the 5 mW allowance for each SRAM included, against a goal of 85 mW
(release 4.1 drew 71.896 and 75.010 mW on release 4.0's layout). Release
4.2 has 10,649 flops against 8,109 and 51,286 cells against 46,029, most
of the new ones in the record and split FIFOs. The rise of 5.2 and
6.0 mW was not split by unit or clock domain.

Floorplan
---------

The outline is a 5:1 rectangle. The front end lies on the south long edge,
the detector on the north one, and the register bus and test pins on the
west edge. The eight macros stand in one row across the core, bank 0 at the
west, write ports facing south and read ports facing north. In each bank the
low-half macro is R0 and the high-half macro is MY, so the two face each
other across a 30 um read channel that holds only dclk pins. The 30 um
channel between two banks holds only rclk write pins, and 30 um gaps
separate the end macros from the core edge. The row is
8 x 683.1 + 9 x 30 = 5,735 um wide, which sets the core width.

The core area is (cell area + tap area + 2,276,308 um2 of macros) / 0.45.
At RTL freeze (commit d951060) synthesis gave 459,493 um2 of cells with
every flop counted as its scan twin, which fixed the die below. The core
keeps the row's width and takes its height from the cell area of the
release inside that die, with its north and south margins on the row grid
and at least 10 um. Release 4.2 has 582,959 um2 of cells.

===========  ==========================  ============
Outline      Size (um)                   Area (um2)
===========  ==========================  ============
die          5,779.90 x 1,156.00 (5:1)   6,681,564
core         5,734.82 x 1,134.24         6,504,662
===========  ==========================  ============

The core holds 417 rows with 10.88 um margins north and south, and cells,
taps and macros fill 44.95% of it at the floorplan (make check).
The spare height goes to the bands north and south of the row: capture and
the write bus in the south band, the read registers, the descriptor table,
the reader, the joiner and the output in the north band, and the register
slave at the west end.

The power grid has met1 rails, met4 vertical straps and met5 horizontal
straps, with a met5 grid over the macro row. Supply pins are the strap ends
on the north and south edges, and they are the feed points of the static IR
analysis, with 5 mW for each macro. Signals route on met1 to met5.

Spare cells
-----------

From release 2.0 the block carries groups of unconnected spare cells, so
that a later fix of the function can be made by changing metal only. The
mix, the count and the places below are set by the change of release 1.2,
which added the FORMAT register and the symmetric map by an ECO that
changed every layer.

Written by hand, that change needs one register with reset, about eight
gates at the register slave (the write decode of the new index, the hold
mux of the register and the read-back term) and five gates in each of the
eight lanes of the output stage: a 4-input NOR of bits 1 to 4, a 2-input
NOR of bits 5 and 6, a 4-input NAND of those two with bit 7 and SYMMETRIC,
an inverter of bit 0 and a 2-input NAND that forms the new bit 0. That is
48 gates in two places, 40 of them at the output stage. The ECO of release
1.2 copied 269 cells instead, because it took the resynthesized cones of
every register that the change reached.

A group holds 23 cells and its tie cell:

==============================  =====  ============================================
Cell                            Count  Use
==============================  =====  ============================================
``sky130_fd_sc_hd__sdfrtp_1``   2      register with asynchronous reset, the scan flop that the design uses
``sky130_fd_sc_hd__nand2_1``    4      decode, gating
``sky130_fd_sc_hd__nor2_1``     3      decode, gating
``sky130_fd_sc_hd__nand4_1``    2      wide decode, compare
``sky130_fd_sc_hd__nor4_1``     2      wide decode, compare
``sky130_fd_sc_hd__a21oi_1``    2      and-or, next state
``sky130_fd_sc_hd__o21ai_1``    2      or-and, next state
``sky130_fd_sc_hd__mux2_1``     2      select, register hold
``sky130_fd_sc_hd__xor2_1``     1      compare, toggle
``sky130_fd_sc_hd__inv_2``      2      inversion
``sky130_fd_sc_hd__buf_8``      1      driver of a long or heavily loaded net
``sky130_fd_sc_hd__conb_1``     1      the group's tie cell
==============================  =====  ============================================

A group covers 191.4 um2. The block has 32 groups, 768 cells in all, which
is 1.7% of the 44,589 cells of the synthesized netlist and 6,126 um2, or
0.1% of the core. The three groups at the output stage hold 6 of the 8
4-input NANDs and NORs that a change like release 1.2's needs there, and
the lane and joiner groups beside it hold the rest.

The groups are shared among the units in proportion to their cells, about
one group for 1,400 cells, with at least one group at every unit that a
fix could reach. The output stage gets three groups instead of one, from
the count above.

===========================  ======================================  ======
Unit                         Cells named by                          Groups
===========================  ======================================  ======
register slave               ``u_regs``                              3
output stage                 ``u_output``                            3
joiner lanes                 ``u_joiner/g_lane[0..7].u_lane``        1 each
fragment setup               ``u_joiner/u_setup``                    1
joiner, other                ``u_joiner``                            11
descriptor table             ``u_table``                             2
reader                       ``u_reader``                            2
buffer, read side            ``u_ingress/u_buffer``, north band      1
capture and FIFOs            ``u_ingress/u_capture``, FIFOs, south   1
===========================  ======================================  ======

The places are computed from the placed design. A unit's cells are sorted
by x and cut into as many equal slices as the unit has groups. In each
slice the target is the unit's cell nearest to the slice's median x and
median y, so every target lies on the unit's logic and never in an empty
part of the core. Each cell of a group stands on a free site within 50 um
of its target in x and in y. ``flow/spare_cells.plan`` holds the mix and
the table, and ``flow/spare_cells.tcl`` places the groups after detailed
placement and before the clock trees. The cells are fixed and marked do
not touch, so the tree builder, the repairs, the detailed placer and the
filler leave them, and the scan chains, stitched at global placement, do
not include them.

Every input of a group, the flops' CLK, D, SCD, SCE and RESET_B included,
is tied to the LO output of the group's own tie cell, and every output is
left open. A spare flop therefore sits in reset with its clock low. The
group's tie net can carry 47 inputs because the tie cell's output may drive
1.92 pF at the slow corner.

A metal-only change takes the cells it needs from the nearest groups,
lifts all their inputs off the tie net and wires them in, so that no input
of a used cell stays on the tie net and none is left open. A spare flop used
as a register takes its clock from the nearest leaf net of its domain's
tree, a clock buffer output that already drives registers of that domain
within 50 um of the flop. An asynchronous register takes its reset from the
RESET_B net of a register of the same domain next to it, so that it joins
the same reset tree. A register that the rule of Resets resets
synchronously (one that the other clock domain reads, or that the register
slave holds) takes the domain's reset into its D logic instead, and its
RESET_B goes to the HI output of a group's tie cell. The flop then counts in
the project's clock report, and the leaf's extra load must be checked
there. Its SCD takes the same net as D and its SCE the HI output, so it
loads its data in both modes and stays off the scan chains, and it is listed
as unscanned in the change's record. A register with a load enable may use
the scan mux as that enable instead: D takes the flop's own output, SCD the
data and SCE the enable. The chains cannot set an unscanned register, so a
scanned register whose next state reads one captures a value that a test
pattern must mask. Joining a chain is possible in metal (cut the chain
between two flops of the same domain, SCD from the earlier flop's Q, SCE
from the scan enable's tree), but it changes the chain's length and every
test pattern, so it is not planned. The abstract stays identical where the
change leaves the port nets as they are (integration notes, section
Release 2.0).

The size figures above and the sign-off size check count the synthesized
netlist only. The spare cells are added by the layout and are not part of
either.

Internal structure
------------------

One module a file under ``rtl/``. SRAMs, clock gates, clock muxes and
synchronizers stand behind wrappers.

==========================  ====================================================
Module                      Function
==========================  ====================================================
batiste_fst                 top: wrappers for clocks and resets, the units
fst_clock_mux               test clock mux at a tree root
fst_clock_gate              clock gate with test enable
fst_reset_sync              reset synchronizer with test bypass
fst_sync                    N-flop synchronizer for one bit or a Gray bus
fst_sram                    one 512 x 32 macro
fst_capture                 capture, fill and read pointers on rclk, FIFO write sides
fst_async_fifo              Gray-pointer FIFO with flop storage
fst_buffer                  four banks, eight ``fst_sram``, read registers
fst_descriptor_table        16 entries, insert, purge and one-cycle release
fst_reader                  fragment sequencing, read addresses, transport
fst_fragment_setup          phase difference, reciprocal table, gain factor, coefficient row
fst_recip_rom               the 1,024-entry reciprocal table
fst_joiner                  queue, three contexts, windows and lane select, packing
fst_lane                    one lane: interpolation, gain, rounding, saturation
fst_output                  ``det_*`` register stage and credit counter
fst_regs                    AXI4-Lite slave, registers, coefficient table, interrupt
==========================  ====================================================

Size
----

The block is planned at 44,025 cells, the size of the synthesized netlist
of release 1.0 (commit f8e74f4) with ``TAPS`` = 5. Of these, 7,915 are
registers and 434 are buffers and tie cells. The eight SRAMs are not
counted. The first estimate of about 37,000 cells, with four taps, was
made before the RTL was written. Trial synthesis at five taps gave 38,195
cells with the SRAMs counted (``runs/taps_trial.rst``). The fixes that the
testbench found, mostly in the joiner, the table and the reader, and the
32-entry record FIFO brought the RTL frozen at commit d951060 to 40,719
cells. The third joiner context, which keeps eight samples a cycle across
short fragments, brought it to 44,025.

The table compares the last netlist with two joiner contexts (commit
a4728cb, whose sign-off recorded 40,719 cells) with the release netlist.
The only RTL changes between them are in the joiner, the fragment setup
and the reader.

==========================  ===========  ===========  ======  ===============  ===============
Unit                        Cells        Cells        Change  Registers        Registers
                            (a4728cb)    (release)            (a4728cb)        (release)
==========================  ===========  ===========  ======  ===============  ===============
u_joiner/g_lane (8 lanes)   14,818       14,697       -121    1,000            1,000
u_joiner, other             12,272       15,672       +3,400  1,537            1,882
u_regs                      3,663        3,769        +106    1,705            1,705
u_reader                    2,160        2,179        +19     540              542
u_table                     2,061        2,064        +3      756              756
top level                   1,807        1,749        -58     0                0
u_joiner/u_setup            1,082        1,078        -4      272              273
u_ingress/u_record_fifo     678          681          +3      528              528
u_ingress/u_capture         608          605          -3      300              300
u_ingress/u_split_fifo      417          412          -5      344              344
u_output                    373          351          -22     107              107
u_ingress/u_buffer          268          268          0       260              260
u_ingress, other            235          226          -9      42               42
u_control                   135          134          -1      44               44
u_ingress/u_fill_sync       120          120          0       120              120
synchronizers, clock cells  22           20           -2      12               12
total                       40,719       44,025       +3,306  7,567            7,915
==========================  ===========  ===========  ======  ===============  ===============

The joiner outside its lanes and fragment setup grew by 3,400 cells and 345
registers. The third context keeps its own shift, coefficient row, gain
factor, sector and flags (85 registers). Stage 1 registers its window of
ten samples and its coefficient row (130), and its gain factor travels with
the word to stage 3, where the lane flags pick it (36). B's window is one
sample wider (8). Two flags a lane, past A and past B, replace the split
index (30 more). The word queue shifts instead of being read through a head
pointer, and each entry has its own registered selects (56 more). The rest
of the growth is logic: the third window shifter, the decision over the
first six queue entries with window bases summed for both places where A
and B can end, and the lane select among three windows.

The reader grew by 19 cells and 2 registers to take start records ahead of
their releases, and the fragment setup gained one register for its
``jc_ready``. The lanes, the register slave and the remaining units did not
change in the RTL and moved by less than 130 cells each, because synthesis
optimizes across unit boundaries. The top-level cells are logic that
synthesis moved out of the units, most of it the descriptor table's.

The counts come from ``scripts/unit_cells.py``, which sums the standard
cells under each instance of a synthesized netlist. To repeat them, run
``make synth`` in a checkout of commit a4728cb and then
``python3 scripts/unit_cells.py a4728cb=OLD/build/synth/batiste_fst.v
release=build/synth/batiste_fst.v``, where ``OLD`` is that checkout.
