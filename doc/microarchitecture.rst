Batiste-FST microarchitecture
=============================

This page gives the contracts between the units inside ``batiste_fst``: the
clock and reset wiring at the top and the signals between the ingress, the
reader, the joiner and the register slave. Every signal is active high
unless its name ends in ``_n``. A vector of per-bank fields is packed with
bank 0 in the low bits.

Clocks and resets at the top
----------------------------

=================  ===========================================  =======================================
Net                Made by                                      Clears
=================  ===========================================  =======================================
clk_r              fst_clock_mux (rclk, tclk, test_mode)        rclk tree
clk_d              fst_clock_mux (dclk, tclk, test_mode)        dclk tree
clk_c              fst_clock_mux (cfgclk, tclk, test_mode)      cfgclk tree
r_rst_n            fst_reset_sync on clk_r of rrst_n & drst_n    capture, FIFO write sides, buffer write side
d_stream_rst_n     fst_reset_sync on clk_d of rrst_n & drst_n    FIFO read sides, descriptor table, reader, joiner, flush control
d_rst_n            fst_reset_sync on clk_d of drst_n             output stage, credit counter, event stretchers
c_rst_n            fst_reset_sync on clk_c of crst_n             register slave, as a synchronous reset
=================  ===========================================  =======================================

``c_rst_n`` is used as data (synchronous reset) inside ``fst_regs``, and it
gates the AXI ready and valid outputs directly so that they fall at once
when ``crst_n`` asserts. The dclk flops that ``fst_regs`` reads (status,
expected key, credits) take ``d_rst_n`` or ``d_stream_rst_n`` as a
synchronous reset.

Wrappers
--------

=================  ==================================================================================
Module             Ports
=================  ==================================================================================
fst_sync           #(WIDTH = 1, STAGES = 2) clk, rst_n, d[WIDTH], q[WIDTH]. Flops reset to 0.
fst_reset_sync     clk, rst_n_in (asynchronous), test_mode, rst_n_out. Two flops; in test mode the output is ``rst_n_in``.
fst_clock_mux      clk_func, clk_test, select, clk_out (``select`` = 1 takes ``clk_test``).
fst_clock_gate     clk, enable, test_enable, gclk. Latch-based, ``sky130_fd_sc_hd__sdlclkp``.
fst_sram           write_clk, write_en, write_row[9], write_data[32], read_clk, read_en, read_row[9], read_data[32]. Read data is valid after the falling edge of ``read_clk`` that follows the rising edge which sampled ``read_en``.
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
d_rec_valid         1      out  A fragment record is at the head of the record FIFO.
d_rec_ready         1      in   Pops it.
d_rec_end           1      out  0: start record, 1: end record.
d_rec_addr          11     out  First word address (start) or last word address (end).
d_rec_wedge         1      out  End record: ``fe_wedge`` of the last word.
d_rec_abort         1      out  End record: the fragment lost words.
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
jc_ready            1      in   The joiner takes it.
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

Register slave to dclk logic
----------------------------

==================  =========  =====================================================================
Signal              Width      Meaning
==================  =========  =====================================================================
c_flush_toggle      1          cfgclk register, toggles on each write to CTRL.FLUSH or START_SECTOR.
c_flush_arm         1          cfgclk register, 1 if the last such write was to START_SECTOR.
c_start_sector      16         START_SECTOR register.
c_timeout           16         TIMEOUT register.
c_live              1          ``c_rst_n`` as a register, so that the dclk side ignores ``c_flush_toggle`` while the slave is in reset.
c_coef              TAPS*320   Coefficient table, row u, tap t at bits (u*TAPS+t)*10 + 9 : (u*TAPS+t)*10.
d_status            n          FLUSHING, ARMED, WAITING, credits, entries in use, expected key: dclk registers.
d_event             3          OVERFLOW, TIMEOUT, SPLIT_DROPPED pulses, each stretched to two dclk cycles so that one cfgclk edge sees it.
==================  =========  =====================================================================

The dclk side detects a flush command by comparing ``c_flush_toggle`` with a
dclk copy of it. Both are timed paths, so no synchronizer is used.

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
