Batiste-FST interface
=====================

You see ``batiste_fst`` through the ports and registers on this page. The
function behind them is described in the Batiste-FST specification, and
with the two documents you can write a testbench for the block.

Clocks and resets
-----------------

=========  ===  ==================================================================
Port       Dir  Description
=========  ===  ==================================================================
rclk       in   Read clock from the front end, 37.5 to 75 MHz (standard grade) or to 82.5 MHz (fast grade), asynchronous to the others.
rrst_n     in   Reset of the rclk domain, active low and asserted asynchronously.
dclk       in   Detector clock, 78.75 MHz (standard grade) or 86.625 MHz (fast grade).
drst_n     in   Reset of the dclk domain, active low and asserted asynchronously.
cfgclk     in   Register clock at dclk / 2. Its rising edges are aligned with every other rising edge of dclk.
crst_n     in   Reset of the cfgclk domain, active low and asserted asynchronously.
tclk       in   Test clock, 20 MHz, used only when ``test_mode`` is 1.
=========  ===  ==================================================================

You must hold each reset low for at least four cycles of the slowest clock
that it reaches (see the specification, section Resets). Every input below
is sampled on the rising edge of its clock, and every output changes only
after the rising edge of its clock.

Inside the block the SRAM ports, the joiner's pipeline stages and its word
queue run on gated clocks (specification, section Clock gating). The
gating changes nothing that you see at the functional ports: every output
but ``scan_out`` has the same value in every cycle as with free-running
clocks, and the timing at the pins is unchanged. A ``scan_out`` port shows
the last flop of its chain, which can hold where a free-running clock
would have loaded it, and is defined only in scan shift. With ``scan_en`` at 1 every gate is open, so every
flop shifts on tclk.

Front end (rclk)
----------------

==========  =====  ===============================================================
Port        Width  Description
==========  =====  ===============================================================
fe_valid    1      A sample word is present this cycle.
fe_data     64     Eight signed 8-bit samples. Sample 0 (the earliest) is in bits 7:0 and sample 7 in bits 63:56.
fe_first    1      Together with ``fe_valid``, marks the first word of a fragment.
fe_last     1      Together with ``fe_valid``, marks the last word of a fragment. A one-word fragment has both flags set.
fe_wedge    1      Together with ``fe_last``, shows that the sector continues after this fragment across a servo wedge. It is 0 on the last word of a sector, even where a wedge follows.
==========  =====  ===============================================================

Fragments are whole words. The front end sends the words of a fragment in
order, with any number of idle cycles between them, and never starts a
fragment before the previous one has ended.

Timing loop (rclk)
------------------

==========  =====  ===============================================================
Port        Width  Description
==========  =====  ===============================================================
ts_valid    1      A split state is present this cycle.
ts_phase    10     Sampling phase of the fragment in 1/32 sample, modulo 1024.
ts_gain     10     Front-end gain of the fragment, unsigned, with 512 as unity. Values under 256 are taken as 256.
ts_sector   16     Sector ID.
ts_frag     3      Fragment index within the sector, 0 for the first.
==========  =====  ===============================================================

A split state may arrive before, during or after the words of its
fragment. Split states may arrive in any order, provided that a fragment's
split state arrives before 16 split states of later fragments are held;
otherwise the reader waits until TIMEOUT fires.

Detector (dclk)
---------------

================  =====  ==========================================================
Port              Width  Description
================  =====  ==========================================================
det_valid         1      An output word is present this cycle. It consumes one credit.
det_data          64     Output samples, lane 0 in bits 7:0 and lane 7 in bits 63:56. Lanes at and above ``det_count`` read 0.
det_count         4      Number of valid lanes, 1 to 8, counted from lane 0 upwards.
det_frag_start    8      Bit j is set when lane j holds the first sample of a fragment.
det_sector_start  8      Bit j is set when lane j holds the first sample of a sector. The same bit of ``det_frag_start`` is then set too.
det_sector        16     Sector ID of lane 0. Lanes after a set ``det_sector_start`` bit (other than bit 0) belong to sector ``det_sector`` + 1.
det_abort         1      A fragment that ends in this word lost words to a buffer overflow.
det_credit        1      One credit is returned for each cycle in which it is 1.
================  =====  ==========================================================

The detector owns a pool of at most 31 credits. After ``drst_n`` is
released the block holds no credit, and the detector must return its whole
pool with ``det_credit`` pulses. The block counts ``det_credit`` from the
third rising dclk edge after ``drst_n`` rises (the fourth where the release
meets an edge), so return the pool after that. You must reset the detector's credit side
with ``drst_n``. ``det_valid`` is 1 only in a cycle in which the block holds
at least one credit. All ``det_*`` outputs except ``det_valid`` are
don't-care while ``det_valid`` is 0.

Register slave (cfgclk)
-----------------------

The register slave is an AXI4-Lite slave with 12-bit addresses and 32-bit
data. The ports ``axi_awprot`` and ``axi_arprot`` are not provided.

==============  ===  =====  ======================================
Port            Dir  Width  Description
==============  ===  =====  ======================================
axi_awvalid     in   1
axi_awready     out  1
axi_awaddr      in   12
axi_wvalid      in   1
axi_wready      out  1
axi_wdata       in   32
axi_wstrb       in   4      Only writes with all four strobes set take effect. Others complete with OKAY and change nothing.
axi_bvalid      out  1
axi_bready      in   1
axi_bresp       out  2      Always OKAY (0).
axi_arvalid     in   1
axi_arready     out  1
axi_araddr      in   12
axi_rvalid      out  1
axi_rready      in   1
axi_rdata       out  32
axi_rresp       out  2      Always OKAY (0).
irq             out  1      Level interrupt, high while any enabled interrupt status bit is set.
==============  ===  =====  ======================================

The slave handles one write and one read at a time. Write address and write
data may arrive in either order or together. Address bits 1:0 are ignored.
Unmapped addresses read 0 and ignore writes, and their accesses complete
with OKAY.

Test
----

===========  ===  =====  ==================================================
Port         Dir  Width  Description
===========  ===  =====  ==================================================
test_mode    in   1      0 in function and 1 in scan shift. In shift all three clock trees take ``tclk`` and every reset comes straight from its pin.
scan_en      in   1      0 in function and 1 in scan shift.
scan_in      in   16     Scan chain inputs.
scan_out     out  16     Scan chain outputs.
===========  ===  =====  ==================================================

Hold the reset pins high during shift.

Registers
---------

All registers are 32 bits wide. Bits that are not listed read 0 and ignore
writes.

=======  ============  ======  ================================================================
Offset   Name          Access  Fields
=======  ============  ======  ================================================================
0x000    ID            RO      [31:8] 0x465354 and [7:0] the number of taps per lane (``TAPS``).
0x004    CTRL          RW      [0] FLUSH. Writing 1 starts a flush and disarms capture. The bit reads 1 while a flush runs.
0x008    START_SECTOR  RW      [15:0] first sector after arming, reset 0. Any write starts a flush, sets the expected key to (START_SECTOR, 0) and arms capture when the flush ends.
0x00C    STATUS        RO      [0] FLUSHING, [1] ARMED, [2] WAITING (the reader has a fragment and no released split state), [8:4] credits held and [20:16] descriptor entries in use. While FLUSHING reads 1, EXPECTED shows the old key or (START_SECTOR, 0); after a START_SECTOR write ARMED reads 1 from the read that first shows FLUSHING at 0.
0x010    IRQ_STATUS    RW1C    [0] OVERFLOW (a word found its bank full), [1] TIMEOUT (WAITING lasted TIMEOUT cycles), [2] SPLIT_DROPPED (a split state was a duplicate, was stale or found the split FIFO full) and, from release 2.1, [3] FULL_SCALE (an output word left with a sample at a limit of its range; see Full-scale status).
0x014    IRQ_ENABLE    RW      [3:0] one enable for each IRQ_STATUS bit, reset 0 (bit 3 from release 2.1; release 2.0 and earlier read it as 0 and ignore it).
0x018    TIMEOUT       RW      [15:0] dclk cycles, reset 1024. The value 0 disables the timeout.
0x01C    EXPECTED      RO      [15:0] sector and [18:16] fragment index of the next fragment to be released. Reads (0, 0) after rrst_n or drst_n until the next flush sets (START_SECTOR, 0).
0x020    FORMAT        RW      [0] SYMMETRIC, reset 1. With 1 the output samples saturate to -127 .. 127, and with 0 to -128 .. 127 (see the specification, section Function, step 8, and Output format below).
0x400    COEF          RW      32 rows of 8 words, with COEF[u][t] at 0x400 + 32u + 4t. Bits [9:0] hold a signed coefficient with 256 as unity for taps t < TAPS, and other taps read 0. The reset value is 256 at tap LEAD (see the specification, section Function) and 0 elsewhere.
=======  ============  ======  ================================================================

Output format
-------------

FORMAT.SYMMETRIC is applied to each output word as the word is registered
onto ``det_*``, in one dclk edge for all eight lanes, so a word never mixes
the two ranges. A write to FORMAT that takes effect (all four strobes set)
reaches the stream at a word boundary, exactly one dclk cycle after its
write response:

- A word that is on ``det_data`` (``det_valid`` is 1) in the dclk cycle in
  which ``axi_bvalid`` of the write rises, or earlier, has the old range.
- Every word that is on ``det_data`` from the next dclk cycle on has the
  new range.

A read of FORMAT whose address is taken while ``axi_bvalid`` of the write is
1, or later, returns the new value, and the stream has switched by then.

A switch in mid-stream falls at a word that neither software nor the
detector can locate, and a word can hold the end of one sector and the start
of the next. To give whole sectors one range, write FORMAT while the stream
is stopped, before the START_SECTOR write that arms capture.

A ``crst_n`` reset sets SYMMETRIC to 1. Take E as the first rising cfgclk
edge at which ``crst_n`` is low. The register slave enters reset two or
three cfgclk edges later (specification, section Resets). Words on
``det_data`` in the dclk cycle that begins at the second cfgclk edge after
E, or earlier, keep the old range. The words of the next two dclk cycles
may have either range, because ``crst_n`` is asynchronous to cfgclk, and
every later word has -127 .. 127. The range switches once. ``drst_n``,
``rrst_n`` and a flush leave FORMAT as it is.

Release 1.1 reads 0 at offset 0x020, where it has no register. A value of 0
there therefore means -128 .. 127 on either release, and 1 means
-127 .. 127. Software written for release 1.1 gets -127 .. 127 from reset on
this release, and must write 0 to FORMAT to keep -128.

Full-scale status
-----------------

From release 2.1, IRQ_STATUS bit 3, FULL_SCALE, tells the detector's gain
loop that samples clip, without reading them. This section gives its rule;
the specification refers to it.

Set. An output word sets FULL_SCALE when it leaves, that is when it is on
``det_data`` with ``det_valid`` at 1, and at least one of its eight lanes
holds a limit of the word's range:

=====================================  ======================  ======================
Lane value                             Word of -127 .. 127     Word of -128 .. 127
=====================================  ======================  ======================
+127 (``0x7F``)                        sets                    sets
-127 (``0x81``)                        sets                    does not set
-128 (``0x80``)                        never sent              sets
any other value                        does not set            does not set
=====================================  ======================  ======================

The range of a word is the one that it leaves with, as Output format gives
it, so a FORMAT write during traffic neither sets the bit on a word nor
misses one: each word is judged in its own range, also the words next to
the switch. Lanes at and above ``det_count`` read 0 and never set it. A
cycle with ``det_valid`` at 0 sets nothing, whatever ``det_data`` holds, and
a word sets the bit once, however long it stays on the pins.

Timing. Take D as the rising dclk edge after which a word is on
``det_data`` with ``det_valid`` at 1. The block registers the event at edge
D + 1, and the bit is set at the first rising cfgclk edge after D + 1, which
is two or three dclk cycles after D, since cfgclk edges fall on every other
dclk edge. ``irq`` rises at that same cfgclk edge
when IRQ_ENABLE bit 3 is 1. A read of IRQ_STATUS whose address is taken at
that edge returns the value before it, and one taken at a later edge returns
bit 3 set.

Clear. Writing 1 to bit 3 of IRQ_STATUS, with all four strobes set, clears
it at the edge at which the write commits, as for the other bits. When a
word would set the bit at that same edge, the bit stays set (Concurrent
requests). Writing 0 leaves it. ``irq`` falls at the clearing edge unless
another enabled bit is set.

Enable. IRQ_ENABLE bit 3 is read and written like bits 0 to 2 and resets to
0. FULL_SCALE is set whether or not it is enabled, and setting the enable
while the bit is 1 raises ``irq`` at the edge at which the write commits.

Resets. Each reset alone:

- ``crst_n`` clears FULL_SCALE and its enable at every rising cfgclk edge at
  which the register slave is in reset, as it does the other bits. Take R as
  the first rising cfgclk edge at which the slave is out of reset; it is the
  edge after the one at which ``axi_awready`` and ``axi_arready`` rise. A word
  whose edge D + 1 is one of the two dclk edges before R sets the bit at R;
  earlier words that left while the slave was in reset set nothing. An access at R completes as the first access after any other
  ``crst_n`` reset.
- ``drst_n`` leaves FULL_SCALE and its enable as they are. The block stops
  sending words when it falls. A word whose edge D + 1 comes before
  ``drst_n`` falls sets the bit, the word on ``det_data`` when it falls may
  set it or not, and later words set nothing.
- ``rrst_n`` and a flush leave the bit, its enable and the dclk side as they
  are; words sent after them set the bit by the same rule.

Concurrent requests
-------------------

============================================================  ================================================================
Requests that meet                                            Outcome
============================================================  ================================================================
AXI read and AXI write of one register in the same cycle      The read returns the value before the write.
IRQ_STATUS write of 1 and a hardware event on the same bit    The bit stays set. For FULL_SCALE the event is a word at a limit of its range, as given in Full-scale status.
Write to COEF and a fragment release                          A fragment copies its coefficient row when the fragment setup stores its context, on the third dclk edge after the setup accepts the release from the reader. The reader can hold a release that it has taken while the context store is full, and can take it any number of cycles after the descriptor table releases it. The copy takes the taps as they are in that cycle, in no fixed order with respect to a write. Rewrite a row only while no fragment is between its release and its last output word, for example after a flush and before the next START_SECTOR write, or accept a row that mixes old and new taps. A ``crst_n`` reset acts as a write of every row to its reset value under the same rule.
Write to FORMAT while words leave                             The switch falls exactly one dclk cycle after ``axi_bvalid`` rises, as given in Output format. All lanes of a word have one range.
Write to START_SECTOR or CTRL.FLUSH while a flush runs        The flush runs to its end and then once more. The arming of the last write wins.
Flush and traffic                                             Words held when the flush is written keep leaving until the flush clears the joiner, at most 16 dclk cycles (standard grade) or 17 (fast grade) after ``axi_bvalid`` of the write rises, with rclk in the 37.5 MHz zone; after that nothing of the old stream leaves. Every record and split state held when the flush starts is discarded, and so is every word, record and split state that arrives until the flush ends.
Split state and release of the same key in one cycle          The split state is stored first and released in a later cycle.
Two split states with the same key                            The second is dropped and SPLIT_DROPPED is set, whether the first is still held or was released.
A split state of the expected key after its release           The split state is dropped and SPLIT_DROPPED is set, because a key is released only once.
Words and split state of one fragment                         They may arrive in any order. The fragment leaves once both are present.
``det_credit`` and ``det_valid`` in the same cycle            Both count, and the credits held change by the difference.
============================================================  ================================================================

The views, clocks, power and scan chains of the hardened block are
described in Batiste-FST integration.
