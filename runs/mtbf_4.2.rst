Synchronizer MTBF and stage distances on the release 4.2 layout
================================================================

Release 4.2 crosses between rclk and dclk on nine synchronizers and takes
its reset pins in through six reset chains (microarchitecture, section
Clocks and resets at the top). The flush acknowledge has its own two-stage
``u_ingress/u_ack_sync``, the overflow and lost split state toggles cross
on three stages in ``u_ingress/u_event_sync``, and the FIFO pointers are
8 bits wide in the 128-entry record FIFO and 6 bits in the 32-entry split
FIFO. The fill counts change on rclk's falling edge and still cross on
three stages. ``scripts/mtbf.py`` and ``scripts/sync_distance.py`` were
brought up to these instances and run on the release 4.2 layout. The logs
named below are in ``build/mtbf42``.

Inputs and commands
-------------------

The netlist, extraction and DEF are the ones that the flow wrote for the
layout without delay cells ahead of the synchronizers. The DEF matches
``runs/release_4.2.sha256`` of commit 575ed6c. Sign-off timing comes from
the recorded standard run in ``build/signoff/batiste_fst``, which ended
``SIGNOFF PASS batiste_fst: 30 passed`` on the same layout. Its two
timing tables were copied to ``/var/cache/batiste_fst/mtbf42/signoff_std``
before the run, so that a later sign-off could not change them under it
(sums in ``inputs.sha256``).

=============================================================  ================
File                                                           sha256, first 16
=============================================================  ================
``build/flow/results/sky130hd/batiste_fst/base/6_final.v``     a33c9431a253b1e4
``build/flow/results/sky130hd/batiste_fst/base/6_final.spef``  bed4b42f14cfaf5b
``build/flow/final/batiste_fst.def``                           88e3ed7fd9719828
``timing/func/ss_100C_1v60/sta.tsv``                           7169ae0d09f57901
``timing/func/tt_025C_1v80/sta.tsv``                           d5fa372ccedcf186
=============================================================  ================

::

    python3 scripts/mtbf.py --jobs 4 --signoff /var/cache/batiste_fst/mtbf42/signoff_std --output build/mtbf42
    python3 scripts/sync_distance.py

A full run at 0.25 ps takes about 35 minutes on four cores. The final run
reused the decks of the stopped one (``run.log``, ``extracted/results.json``). The standard run named for this work,
``/var/cache/batiste_fst/so_t1_std``, was not read. Its log stops after
the mutants stage with no SIGNOFF line and no process left running, and it
timed the layout that ``build/flow`` held before the rebuild.

Changes to the scripts
----------------------

The crossing table now lists release 4.2's instances, with the source
clock, the receiving clock and the stage count of each, and
``sync_distance.py`` reads the same table. ``u_ack_sync`` is one bit wide,
so its flops are named ``stage[0]`` and ``stage[1]`` without a bit index.
The stage pattern of both scripts now takes such a name as bit 0, without
which neither script would find the synchronizer.

A reset synchronizer's figure is its chance to fail at one reset, summed
over the asynchronous edges that reach its first stage:

=========================  ========  ======================================  ================================================
Chain                      Clock     First stage                             Edges counted (fit)
=========================  ========  ======================================  ================================================
``u_reset_sync_r``         rclk      cleared at once by ``rrst_n & drst_n``  release (reset release)
``u_reset_sync_front``     dclk      samples ``rrst_n`` on D                 assertion (data fall) and release (data rise)
``u_reset_sync_d``         dclk      samples ``drst_n`` on D                 assertion (data fall) and release (data rise)
``u_reset_sync_d_port``    dclk      cleared at once by ``drst_n``           release (reset release)
``u_reset_sync_c_port``    cfgclk    cleared at once by ``crst_n``           release (reset release)
``u_reset_sync_c``         cfgclk    samples ``c_port_rst_n`` on D           assertion (data fall)
=========================  ========  ======================================  ================================================

A sampled pin reaches the flop on D, so its edges take the data fits.
``c_port_rst_n`` falls at once
with ``crst_n`` but rises on a cfgclk edge, on a path that sign-off times,
so ``u_reset_sync_c`` counts only the assertion. With the reset release
fit for both edges instead, the two sampled chains would come out 8.7
times higher at ss and 21 times higher at tt.

The fill counts launch from ``sdfrtn`` flops, whose clock pin is
``CLK_N``, so ``sync_distance.py`` reported no source flop for them. It
now takes a falling-edge flop as a source, and names a port as the
driver of the two chains that sample a pin. ``mtbf.py`` takes its output
folder from ``--output`` (``build/mtbf`` by default).

Cause and fix of the stopped fits
---------------------------------

The first run, at the script's 0.5 ps step, stopped on the 5% check
(``study/run_0.5ps.log``)::

    mtbf: ss_100C_1v60 data_fall: tau 184.57 ps, residual 43.44 ps at -3.2e-19 s, 11 + 11 points from 1.0e-19 to 1.0e-14 s: the residual is over 5% of tau

The decks now see a 137 ps clock edge at ss, against 183 ps on release
4.0, where delay cells drove the clocks of some first stages. A sweep of that deck at quarter decades
(``study/ss_data_fall_dense_0.5ps.log``) puts the misses at -3.2e-19 and
-1.8e-19 s about 50 ps late and the capture at +1.8e-18 s 8 ps early,
while their neighbours stay on one exponential. At 0.25 ps the same deck
keeps within 3 ps of one exponential from 3e-20 to 1e-17 s on both sides
(``study/ss_data_fall_dense_0.25ps.log``). The step decides it, as
``runs/mtbf_4.1.rst`` found at 1 ps.

At 0.25 ps the run passed ss and stopped on the tt reset release deck
(``study/run_0.25ps.log``)::

    mtbf: tt_025C_1v80 reset_release: tau 78.00 ps, residual 25.23 ps at +3.2e-19 s, 10 + 10 points from 3.2e-19 to 1.0e-14 s: the residual is over 5% of tau

At eighth decades (``study/tt_reset_release_dense_0.25ps.log``) the
capture at +3.2e-19 s is 33 ps late and the miss at -1.8e-19 s 38 ps
early, while every other point lies within 1 ps of 22.2 ps a step. With
reltol 1e-8 and vntol 1e-12 instead of 1e-6 and 1e-9, every point of that
deck lies on the line and its balance point is found to 3.3e-22 s instead
of 1.6e-21 s (``study/tt_reset_release_dense_0.25ps_tight.log``), so these
two points come from the solver's tolerance, about 1 uV on the latch
nodes. The tighter tolerances do not serve as a fix, because they scatter
the ss data fall deck by up to 13 ps a step below 2e-19 s, and its fit
then stops at 10.93 ps at -1e-19 s
(``study/ss_data_fall_dense_0.25ps_tight.log``). At 0.5 ps they scatter it
by up to 14 ps even near 1e-17 s
(``study/ss_data_fall_dense_0.5ps_tight.log``). The dense sweeps were made
with the script's own decks and balance search, driven from
``/var/cache/batiste_fst/mtbf42/probe.py``.

``scripts/mtbf.py`` now runs its decks at 0.25 ps and fits the points
from 1e-18 s out (``--fit-smallest``, 9 + 9 points). The sweep still runs
down to 1e-19 s, and every point must still fall on its side of the
balance point. With the old range, ``--fit-smallest 1e-20``, the run
stops on the same tt point (``run_fit_from_1e-20.log``), and a missing
netlist or timing table stops it as before (``run_missing_netlist.log``,
``run_missing_signoff.log``).

===================================  =======  =========  ========  ==============================
Deck                                 Step     Fit from   tau (ps)  Largest residual
===================================  =======  =========  ========  ==============================
ss, data rise                        0.5 ps   1e-19 s    183.48    1.49 ps
ss, data fall                        0.5 ps   1e-19 s    184.57    43.44 ps at -3.2e-19 s, stops
ss, data rise                        0.25 ps  1e-19 s    183.48    1.43 ps
ss, data fall                        0.25 ps  1e-19 s    183.71    5.48 ps
ss, reset release                    0.25 ps  1e-19 s    183.76    4.76 ps
tt, data rise                        0.25 ps  1e-19 s    77.28     0.25 ps
tt, data fall                        0.25 ps  1e-19 s    77.12     0.25 ps
tt, reset release                    0.25 ps  3.2e-19 s  78.00     25.23 ps at +3.2e-19 s, stops
ss, data fall, reltol 1e-8           0.25 ps  1e-19 s    183.95    10.93 ps at -1e-19 s, stops
ss, data rise                        0.25 ps  1e-18 s    183.54    1.18 ps
ss, data fall                        0.25 ps  1e-18 s    183.72    5.03 ps
ss, reset release                    0.25 ps  1e-18 s    183.64    4.14 ps
tt, data rise                        0.25 ps  1e-18 s    77.29     0.20 ps
tt, data fall                        0.25 ps  1e-18 s    77.11     0.20 ps
tt, reset release                    0.25 ps  1e-18 s    77.22     0.61 ps
===================================  =======  =========  ========  ==============================

The largest residual of the final fits is 5.03 ps (2.7% of tau), at the
shallow end of the ss data fall fit, as on release 4.0. The final fit
lines read::

    ss_100C_1v60 data_fall: tau 183.72 ps (output 180.02 ps), residual 5.03 ps at -1.0e-14 s, 9 + 9 points from 1.0e-18 to 1.0e-14 s
    tt_025C_1v80 reset_release: tau 77.22 ps, residual 0.61 ps at +1.0e-17 s, 9 + 9 points from 1.0e-18 to 1.0e-14 s

The decks take the slowest synchronizer clock edge of the sign-off run
(137 ps at ss, 86 ps at tt) and the heaviest load that a drive-1 stage
drives (57.1 fF at ss on ``u_ingress/u_capture/u_read_sync/stage[0][5]``).

MTBF
----

Resolution times are the smaller of the Liberty and the sign-off figure.
The block's MTBF counts the 113 bits of the data synchronizers.

At ss_100C_1v60
~~~~~~~~~~~~~~~

===========================================  ======  =============  =================  =========  =================
Synchronizer                                 Bits    Standard (ns)  Standard           Fast (ns)  Fast
===========================================  ======  =============  =================  =========  =================
``u_ingress/u_record_fifo/u_write_to_read``  8 x 2   10.90          1.3e12 years       9.74       2.0e9 years
``u_ingress/u_record_fifo/u_read_to_write``  8 x 2   11.56          4.8e13 years       10.35      5.4e10 years
``u_ingress/u_split_fifo/u_write_to_read``   6 x 2   11.25          1.2e13 years       10.09      1.8e10 years
``u_ingress/u_split_fifo/u_read_to_write``   6 x 2   11.90          4.0e14 years       10.68      4.5e11 years
``u_ingress/u_fill_sync``                    40 x 3  22.16          1.1e38 years       19.85      3.2e32 years
``u_ingress/u_capture/u_read_sync``          40 x 2  11.07          6.7e11 years       9.86       7.5e8 years
``u_ingress/u_event_sync``                   2 x 3   19.51          1.3e33 years       17.21      3.6e27 years
``u_ingress/u_ack_sync``                     1 x 2   9.37           2.6e9 years        8.22       4.0e6 years
``u_ingress/u_capture/u_control_sync``       2 x 2   11.15          2.1e13 years       9.94       2.4e10 years
``u_reset_sync_r``                           1 x 2   11.43          1.8e-29 per reset  10.22      1.5e-26 per reset
``u_reset_sync_front``                       1 x 2   10.76          1.7e-28 per reset  9.60       1.0e-25 per reset
``u_reset_sync_d``                           1 x 2   11.33          7.6e-30 per reset  10.18      4.5e-27 per reset
``u_reset_sync_d_port``                      1 x 2   11.17          8.0e-29 per reset  10.02      4.7e-26 per reset
``u_reset_sync_c_port``                      1 x 2   23.86          3.9e-59 per reset  21.55      1.2e-53 per reset
``u_reset_sync_c``                           1 x 2   23.94          2.0e-60 per reset  21.63      6.3e-55 per reset
block, 113 bits                                                     2.6e9 years                   4.0e6 years
===========================================  ======  =============  =================  =========  =================

At tt_025C_1v80
~~~~~~~~~~~~~~~

===========================================  ======  =============  ==================  =========  ==================
Synchronizer                                 Bits    Standard (ns)  Standard            Fast (ns)  Fast
===========================================  ======  =============  ==================  =========  ==================
``u_ingress/u_record_fifo/u_write_to_read``  8 x 2   11.82          3.4e52 years        10.67      9.2e45 years
``u_ingress/u_record_fifo/u_read_to_write``  8 x 2   12.48          1.7e56 years        11.27      2.1e49 years
``u_ingress/u_split_fifo/u_write_to_read``   6 x 2   12.01          5.1e53 years        10.85      1.4e47 years
``u_ingress/u_split_fifo/u_read_to_write``   6 x 2   12.65          2.0e57 years        11.44      2.6e50 years
``u_ingress/u_fill_sync``                    40 x 3  23.85          2.8e119 years       21.54      2.4e106 years
``u_ingress/u_capture/u_read_sync``          40 x 2  12.24          1.6e54 years        11.03      2.0e47 years
``u_ingress/u_event_sync``                   2 x 3   22.43          6.1e112 years       20.12      5.3e99 years
``u_ingress/u_ack_sync``                     1 x 2   11.01          7.5e48 years        9.86       2.0e42 years
``u_ingress/u_capture/u_control_sync``       2 x 2   12.20          1.8e55 years        10.98      2.3e48 years
``u_reset_sync_r``                           1 x 2   12.33          4.2e-71 per reset   11.12      3.0e-64 per reset
``u_reset_sync_front``                       1 x 2   11.74          8.8e-69 per reset   10.59      3.0e-62 per reset
``u_reset_sync_d``                           1 x 2   12.05          1.6e-70 per reset   10.89      5.4e-64 per reset
``u_reset_sync_d_port``                      1 x 2   11.98          4.4e-69 per reset   10.82      1.5e-62 per reset
``u_reset_sync_c_port``                      1 x 2   24.65          1.2e-140 per reset  22.34      1.3e-127 per reset
``u_reset_sync_c``                           1 x 2   24.70          6.9e-143 per reset  22.39      7.6e-130 per reset
block, 113 bits                                                     7.5e48 years                   2.0e42 years
===========================================  ======  =============  ==================  =========  ==================

Against release 4.0
~~~~~~~~~~~~~~~~~~~

The block's MTBF fell from 5.4e8 to 4.0e6 years at the fast grade at ss,
and from 2.0e45 to 2.0e42 years at tt. Almost all of it is the flush
acknowledge's new synchronizer. Its first stage sits beside
``u_ingress/u_capture/flush_ack``, and its second 1,221 um away behind a
``buf_6``, an ``inv_2`` and an ``inv_4``, which cost it 1.49 ns of the
9.71 ns that Liberty would give at the fast grade at ss. On release 4.0
the acknowledge shared the overflow toggle's two stages, 9 um apart. The
sign-off figure is also 0.80 ns below Liberty's for the flush request and
arm (531 um) and 0.21 ns for the read counts (163 um). The record FIFO's
write pointer and the fill counts gained, because their first stages are
no longer clocked late through delay cells.

================================================  ==================  ==================
Synchronizer, fast grade at ss                    Release 4.0         Release 4.2
================================================  ==================  ==================
record FIFO write pointer                         9.48 ns, 6.9e8      9.74 ns, 2.0e9
record FIFO read pointer                          10.38 ns, 9.5e10    10.35 ns, 5.4e10
split FIFO write pointer                          9.75 ns, 4.6e9      10.09 ns, 1.8e10
split FIFO read pointer                           10.66 ns, 6.4e11    10.68 ns, 4.5e11
fill counts                                       18.28 ns, 6.8e28    19.85 ns, 3.2e32
read counts                                       10.23 ns, 6.3e9     9.86 ns, 7.5e8
overflow (and flush acknowledge on 4.0)           10.11 ns, 6.4e10    17.21 ns, 3.6e27
flush acknowledge                                 -                   8.22 ns, 4.0e6
flush request, arm                                10.63 ns, 1.1e12    9.94 ns, 2.4e10
block (years)                                     5.4e8               4.0e6
================================================  ==================  ==================

Stage distances
---------------

``scripts/sync_distance.py`` measured the final DEF as before
(``sync_distance.log``). A missing DEF still stops it
(``sync_distance_missing_file.log``).

===========================================  ===========  ================  ===========  =============================
Synchronizer                                 Hop          Largest um (bit)  Typical um   Cells on the hop
===========================================  ===========  ================  ===========  =============================
``u_ingress/u_record_fifo/u_write_to_read``  source to 1  42.7 (3)          19.3         none
\                                            1 to 2       118.9 (0)         77.5         none
``u_ingress/u_record_fifo/u_read_to_write``  source to 1  59.4 (2)          42.1         none
\                                            1 to 2       118.8 (0)         42.8         none
``u_ingress/u_split_fifo/u_write_to_read``   source to 1  66.3 (4)          35.9         none
\                                            1 to 2       35.2 (3)          12.4         none
``u_ingress/u_split_fifo/u_read_to_write``   source to 1  99.2 (5)          24.6         none
\                                            1 to 2       31.5 (0)          16.0         none
``u_ingress/u_fill_sync``                    source to 1  51.4 (0)          21.2         none
\                                            1 to 2       63.8 (7)          34.0         none
\                                            2 to 3       46.1 (12)         22.0         none
``u_ingress/u_capture/u_read_sync``          source to 1  207.0 (2)         59.3         none
\                                            1 to 2       162.7 (1)         33.9         buf_2
``u_ingress/u_event_sync``                   source to 1  44.3 (0)          41.7         none
\                                            1 to 2       727.7 (0)         401.5        buf_2
\                                            2 to 3       794.1 (1)         736.6        buf_4, inv_1, inv_2
``u_ingress/u_ack_sync``                     source to 1  40.6              40.6         none
\                                            1 to 2       1220.5            1220.5       buf_6, inv_2, inv_4
``u_ingress/u_capture/u_control_sync``       source to 1  1701.6 (1)        1380.6       buf_6, inv_2, inv_4, inv_6 x2
\                                            1 to 2       531.4 (0)         276.4        buf_4
``u_reset_sync_r``                           1 to 2       6.4               6.4          none
``u_reset_sync_front``                       1 to 2       6.4               6.4          clkbuf_2
``u_reset_sync_d``                           1 to 2       6.9               6.9          none
``u_reset_sync_d_port``                      1 to 2       5.4               5.4          none
``u_reset_sync_c_port``                      1 to 2       6.4               6.4          none
``u_reset_sync_c``                           1 to 2       7.3               7.3          none
===========================================  ===========  ================  ===========  =============================

Eight hops in seven synchronizers are over 50 um: the flush acknowledge
(1,221 um), the overflow and lost split state toggles (728 and 794 um),
the flush request and arm (531 um), the read counts (163 um), both record
FIFO pointers (119 um each) and the fill counts between their first two
stages (64 um). No first stage is clocked through a delay cell. The
reset chains have no source flop. Three take a tie cell on D, two a port
and ``u_reset_sync_c`` the port copy's bypass mux.

Release 4.2 has no placement regions for the synchronizers, which
``runs/mtbf_4.1.rst`` asked of the next layout release. Of release 4.0's
long hops, only the split FIFO's write pointer and the fill counts' last
hop are now under 50 um. Three of
the new long hops are in the small synchronizers, where one stage sits by
the logic on one clock's side and the next by the logic on the other.

Assumed and not run
-------------------

These assumptions of the script are unchanged:

- every synchronized bit changes on every edge of its source clock. The
  fill counts now change on rclk's falling edge, still once an rclk cycle
  at most, so their rate is taken as before,
- the fast grade's resolution times are the standard sign-off's less the
  period difference for each stage after the first
  (``build/signoff/batiste_fst_fast`` was not read),
- the ``sdfrtp_2`` first stages of ``u_ack_sync`` and
  ``u_reset_sync_d_port`` resolve like the ``sdfrtp_1``,
- every first stage sees the deck's slowest clock edge, and the ff corner
  was not run.

Not run: a full run at 0.5 ps with the fit from 1e-18 s, a full run at the
tighter tolerances, and any step below 0.25 ps. The extracted flop was not
compared with the kit's netlist (``--no-parasitics``) on this layout.

``build/mtbf42`` holds ``run.log``, ``extracted/results.json`` and the
decks of the final run, ``sync_distance.log``, the logs of the failure
checks and ``inputs.sha256``. ``study`` holds the two stopped runs, the
dense sweeps and the 0.5 ps decks at ss.
