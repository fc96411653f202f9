Batiste-FST interface
=====================

This page gives everything that can be seen at the ports of ``batiste_fst``
and in its registers. The function behind them is in the specification. A
testbench can be written from these two pages.

Clocks and resets
-----------------

=========  ===  ==================================================================
Port       Dir  Description
=========  ===  ==================================================================
rclk       in   Read clock from the front end, 37.5 to 75 MHz, asynchronous to the others.
rrst_n     in   Reset of the rclk domain, active low, asynchronous assert.
dclk       in   Detector clock, 78.75 MHz.
drst_n     in   Reset of the dclk domain, active low, asynchronous assert.
cfgclk     in   Register clock, dclk / 2, rising edges aligned with every other dclk rising edge.
crst_n     in   Reset of the cfgclk domain, active low, asynchronous assert.
tclk       in   Test clock, 20 MHz, used only when ``test_mode`` is 1.
=========  ===  ==================================================================

Each reset must be held low for at least four cycles of the slowest clock
that it reaches (the specification, section Resets). Every input below is sampled
on the rising edge of its clock, and every output changes only after the
rising edge of its clock.

Front end (rclk)
----------------

==========  =====  ===============================================================
Port        Width  Description
==========  =====  ===============================================================
fe_valid    1      A sample word is present this cycle.
fe_data     64     Eight signed 8-bit samples. Sample 0 (the earliest) is in bits 7:0, sample 7 in bits 63:56.
fe_first    1      With ``fe_valid``: the first word of a fragment.
fe_last     1      With ``fe_valid``: the last word of a fragment. A one-word fragment has both flags set.
fe_wedge    1      With ``fe_last``: the sector continues after this fragment, across a servo wedge. It is 0 on the last word of a sector, even where a wedge follows.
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
ts_phase    10     Sampling phase of the fragment, in 1/32 sample, modulo 1024.
ts_gain     10     Front-end gain of the fragment, unsigned, 512 is unity. Values under 256 are taken as 256.
ts_sector   16     Sector ID.
ts_frag     3      Fragment index within the sector, 0 for the first.
==========  =====  ===============================================================

A split state may arrive before, during or after its fragment's words, and
split states may arrive in any order.

Detector (dclk)
---------------

================  =====  ==========================================================
Port              Width  Description
================  =====  ==========================================================
det_valid         1      An output word is present this cycle. It consumes one credit.
det_data          64     Output samples, lane 0 in bits 7:0, lane 7 in bits 63:56. Lanes at and above ``det_count`` read 0.
det_count         4      Number of valid lanes, 1 to 8, from lane 0 upwards.
det_frag_start    8      Bit j: lane j holds the first sample of a fragment.
det_sector_start  8      Bit j: lane j holds the first sample of a sector. The same bit of ``det_frag_start`` is then set too.
det_sector        16     Sector ID of lane 0. Lanes after a set ``det_sector_start`` bit (other than bit 0) belong to sector ``det_sector`` + 1.
det_abort         1      A fragment that ends in this word lost words to a buffer overflow.
det_credit        1      One credit is returned for each cycle in which it is 1.
================  =====  ==========================================================

The detector owns a pool of at most 31 credits. After ``drst_n`` is released
the block holds no credit, and the detector must return its whole pool
with ``det_credit`` pulses. The detector's credit side must be reset with
``drst_n``. ``det_valid`` is 1 only in a cycle in which the block holds at
least one credit. All ``det_*`` outputs except ``det_valid`` are don't-care
while ``det_valid`` is 0.

Register slave (cfgclk)
-----------------------

AXI4-Lite with 12-bit addresses and 32-bit data. ``axi_awprot`` and
``axi_arprot`` are not provided.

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
irq             out  1      Level, high while any enabled interrupt status bit is set.
==============  ===  =====  ======================================

The slave handles one write and one read at a time. Write address and write
data may arrive in either order or together. Address bits 1:0 are ignored.
Unmapped addresses read 0 and ignore writes, with an OKAY response.

Test
----

===========  ===  =====  ==================================================
Port         Dir  Width  Description
===========  ===  =====  ==================================================
test_mode    in   1      0 in function. 1 in scan shift: all three clock trees take ``tclk`` and every reset comes straight from its pin.
scan_en      in   1      0 in function, 1 in scan shift.
scan_in      in   16     Scan chain inputs.
scan_out     out  16     Scan chain outputs.
===========  ===  =====  ==================================================

During shift the reset pins are held high.

Registers
---------

All registers are 32 bits wide. Bits not listed read 0 and ignore writes.

=======  ============  ======  ================================================================
Offset   Name          Access  Fields
=======  ============  ======  ================================================================
0x000    ID            RO      [31:8] 0x465354, [7:0] taps per lane (``TAPS``).
0x004    CTRL          RW      [0] FLUSH. Writing 1 starts a flush and disarms capture. Reads 1 while a flush runs.
0x008    START_SECTOR  RW      [15:0] first sector after arming, reset 0. Any write starts a flush, sets the expected key to (START_SECTOR, 0) and arms capture when the flush ends.
0x00C    STATUS        RO      [0] FLUSHING, [1] ARMED, [2] WAITING (the reader has a fragment and no released split state), [8:4] credits held, [20:16] descriptor entries in use.
0x010    IRQ_STATUS    RW1C    [0] OVERFLOW (a word found its bank full), [1] TIMEOUT (WAITING lasted TIMEOUT cycles), [2] SPLIT_DROPPED (a split state was a duplicate, stale or found the table full).
0x014    IRQ_ENABLE    RW      [2:0] one enable for each IRQ_STATUS bit, reset 0.
0x018    TIMEOUT       RW      [15:0] dclk cycles, reset 1024. 0 disables the timeout.
0x01C    EXPECTED      RO      [15:0] sector, [18:16] fragment index of the next fragment to be released.
0x400    COEF          RW      32 rows of 8 words: COEF[u][t] at 0x400 + 32u + 4t, [9:0] signed, 256 is unity, for taps t < TAPS. Other taps read 0. Reset: 256 at tap LEAD (the specification, section Function), 0 elsewhere.
=======  ============  ======  ================================================================

Concurrent requests
-------------------

============================================================  ================================================================
Requests that meet                                            Outcome
============================================================  ================================================================
AXI read and AXI write of one register in the same cycle      The read returns the value before the write.
IRQ_STATUS write of 1 and a hardware event on the same bit    The bit stays set.
Write to COEF and a fragment release                          A fragment copies its coefficient row at its release, one tap at a time in no fixed order with respect to the write. Rewrite a row only while no fragment of that phase is released, or accept a row that mixes old and new taps.
Write to START_SECTOR or CTRL.FLUSH while a flush runs        The flush runs to its end, then once more. The arming of the last write wins.
Flush and traffic                                             Every word, record and split state held when the flush starts is discarded, and so is every one that arrives until the flush ends. A word on ``det_data`` in the cycle that the flush starts still leaves.
Split state and release of the same key in one cycle          The split state is stored first and released in a later cycle.
Two split states with the same key                            The second is dropped (SPLIT_DROPPED), whether the first is still held or was released.
A split state of the expected key after its release           Dropped (SPLIT_DROPPED), since the key is released only once.
Words and split state of one fragment                         Their order is free; the fragment leaves after both are present.
``det_credit`` and ``det_valid`` in the same cycle            Both count; the held credits change by the difference.
============================================================  ================================================================

The integration notes, with the views, clocks, power and scan of the
hardened block, are in the integration guide.
