Synchronizer MTBF and stage distances on the release layout
===========================================================

Every signal that crosses between rclk and dclk passes two ``sdfrtp``
flops on its receiving clock (three for the fill counts), and each reset
is released through two flops on the clock that it clears.
``scripts/mtbf.py`` simulates the extracted ``sdfrtp_1`` in ngspice,
sweeps the data edge around the master latch's balance point and fits the
latch's resolution time against the logarithm of the distance from it.
The fit gives tau and T0, and each synchronizer's resolution time comes
from Liberty and the standard sign-off run. ``scripts/sync_distance.py``
reads the final DEF and measures how far apart the stages of every
synchronizer are placed. This record gives both for the release 4.0
layout in ``build/flow`` (its DEF matches ``runs/release_4.0.sha256``)
and the cause of the fit failure that held back the MTBF figures. The
logs named below are in ``build/mtbf41``.

Cause of the failed fit
-----------------------

The run that stopped did not read the release 4.0 files. The decks that
it left in ``build/mtbf/extracted`` have a clock edge of 244.3 ps at ss,
which is exactly the slowest synchronizer clock edge of the trial layout
timed in ``build/signoff/j-std``, and a load of 82.29 fF. In that trial a
delay cell still drove up to seven first stages, and their clock pins saw
156 ps at tt. The released files give 182.8 ps and 82.26 fF, and on them
the unchanged script passes (``run_original.log``), with its largest
residual at tt (3.16 ps, 4.1% of tau).

The trial's decks reproduce the failure (``before_jstd_ss_data_rise_1ps.log``).
The whole residual comes from one point on the miss side::

    shared fit tau 183.31 ps residual 25.97 ps limit 9.17
      -3.16e-19 missed   3576.71 dev   -25.97 fit output  -1921.50

Below about 3e-18 s from the balance point the resolution time is set by
the simulator, not by the latch. The same deck with the extracted
capacitors written in the reverse order, which is the same circuit, gives
3605.24 ps at -3.16e-19 s and moves the point at -1.0e-19 s by 78 ps,
while every point above 3e-18 s stays within 0.4 ps
(``jstd_capacitor_order_1ps.log``). Magic writes the capacitors in a new
order on every extraction, so a rerun of the same deck could pass or
fail. The deeper cause is the decks' time step of 1 ps. A denser sweep of
the trial's deck scatters by 5 to 13 ps even near 2e-17 s, whatever the
capacitor order (``jstd_dense_1ps.log``), and the released tt deck shows
steps of about 3 ps between 2e-16 and 5e-16 s
(``tt_data_rise_probe_1ps.log``). Where the data edge falls on the 1 ps
time grid shifts the latch's starting imbalance by up to about 1e-17 s of
offset, which is far more than the deepest offsets of the sweep. At
0.5 ps the same decks follow one exponential within 1.7 ps from 3e-20 to
1e-14 s
(``jstd_dense_0.5ps.log``, ``tt_data_rise_dense_0.5ps.log``). A 0.25 ps
step changes the tt resolution times by at most 0.05 ps and leaves tau at
77.28 ps (``tt_data_rise_dense_0.25ps.log``), so 0.5 ps is fine enough.
Tighter tolerances at 1 ps (reltol 1e-8) made the scatter worse
(``jstd_dense_1ps_reltol1e-8.log``).

The heavier load is on ``u_ingress/u_fill_sync/stage[0][6]``, an
``sdfrtp_4`` whose output carries 82.3 fF. Of that, 79 fF is wire, most
of it the scan connection to the SCD pin of ``u_reader/jw_last[2]`` about
320 um away, while the bit's second stage is placed 30 um away. The load
did not cause the failure. The latch's tau does not depend on it (183.48
ps at ss with 60 fF on release 3.1, 183.49 ps with 82 fF on release 4.0),
and the drives 1, 2 and 4 of ``sdfrtp`` have the same latches and differ
only in the output inverter. The shared-slope fit and its 5% check are
also sound. The fault was the decks' time resolution, which the sweep's
deepest offsets had outrun.

Fix
---

``scripts/mtbf.py`` now:

- runs its decks at a time step of 0.5 ps and sets ``minbreak=1e-21``,
  because at 0.5 ps a time point can miss a clock corner by 1e-24 s and
  ngspice then stops with a timestep too small,
- loads the deck like the heaviest stage that a drive-1 flop drives
  (52.5 fF at ss on ``u_ingress/u_fill_sync/stage[0][22]``) instead of
  the ``sdfrtp_4``'s 82.3 fF, which no ``sdfrtp_1`` drives,
- sorts the extracted capacitors and writes the netlist's digest into
  every deck, so that a rerun gives the same figures and a cached log is
  reused only with the netlist that made it,
- prints each fit's residual, its worst point and its range, and takes
  the fit's largest distance from ``--fit-largest`` (1.5e-14 s, as before),
- prints the MTBF mantissa rounded up to 10 as the next power (it printed
  ``10.0e114``).

The sweep, the fit and the check are unchanged. A fit whose largest
residual is over 5% of tau stops the run. A full run takes 37 minutes on
four cores (``run_fixed_simulation.log``). The fits before and after are
as follows.

========================  ======  ========  ========  ========================
Deck                      Step    Load      tau (ps)  Residual
========================  ======  ========  ========  ========================
trial, ss, data rise      1 ps    82.3 fF   183.31    25.97 ps, 14.2% (stops)
trial, ss, data rise      0.5 ps  82.3 fF   183.49    1.49 ps, 0.8%
4.0, ss, data rise        1 ps    82.3 fF   183.49    1.51 ps, 0.8%
4.0, ss, data rise        0.5 ps  52.5 fF   183.49    1.45 ps, 0.8%
4.0, ss, data fall        1 ps    82.3 fF   183.74    5.55 ps, 3.0%
4.0, ss, data fall        0.5 ps  52.5 fF   183.74    5.48 ps, 3.0%
4.0, ss, reset release    1 ps    82.3 fF   183.83    2.37 ps, 1.3%
4.0, ss, reset release    0.5 ps  52.5 fF   183.82    2.82 ps, 1.5%
4.0, tt, data rise        1 ps    82.4 fF   76.92     3.16 ps, 4.1%
4.0, tt, data rise        0.5 ps  52.6 fF   77.28     0.24 ps, 0.3%
4.0, tt, data fall        1 ps    82.4 fF   77.11     0.25 ps, 0.3%
4.0, tt, data fall        0.5 ps  52.6 fF   77.11     0.25 ps, 0.3%
4.0, tt, reset release    1 ps    82.4 fF   77.13     0.35 ps, 0.4%
4.0, tt, reset release    0.5 ps  52.6 fF   77.13     0.34 ps, 0.4%
========================  ======  ========  ========  ========================

The fit lines of the trial's deck after the fix
(``after_jstd_ss_data_rise_0.5ps.log``) and of the released layout
(``run_fixed.log``) read::

    ss_100C_1v60 data_rise: tau 183.49 ps (output 181.10 ps), residual 1.49 ps at -1.0e-14 s, 11 + 11 points from 1.0e-19 to 1.0e-14 s
    ss_100C_1v60 data_rise: tau 183.49 ps (output 181.12 ps), residual 1.45 ps at -1.0e-14 s, 11 + 11 points from 1.0e-19 to 1.0e-14 s

Every fit now has its worst point at the shallow end, where the latch
starts to leave its exponential region. The ss data fall fit keeps
5.48 ps there, as it did at 1 ps, because its capture and miss sides
resolve at 183.1 and 184.4 ps, and one shared tau cannot follow both to
the ends of the range. Each side alone fits within 1.9 ps.

To see the check still stop a bad fit, you can let the fit take the
points up to 1e-12 s, outside the exponential region
(``run_bad_range.log``)::

    $ python3 scripts/mtbf.py --jobs 4 --fit-largest 1e-12
    mtbf: ss_100C_1v60 data_rise: tau 183.83 ps, residual 15.80 ps at -1.0e-12 s, 15 + 15 points from 1.0e-19 to 1.0e-12 s: the residual is over 5% of tau

MTBF
----

Resolution times are the smaller of the Liberty and the sign-off figure,
and a reset synchronizer's figure is its chance to fail at one release.

At ss_100C_1v60
~~~~~~~~~~~~~~~

===========================================  ======  =============  ===================  =========  ===================
Synchronizer                                 Bits    Standard (ns)  Standard MTBF        Fast (ns)  Fast MTBF
===========================================  ======  =============  ===================  =========  ===================
``u_ingress/u_record_fifo/u_write_to_read``  6 x 2   10.63          4.5e11 years         9.48       6.9e8 years
``u_ingress/u_record_fifo/u_read_to_write``  6 x 2   11.59          8.5e13 years         10.38      9.5e10 years
``u_ingress/u_split_fifo/u_write_to_read``   4 x 2   10.91          3.0e12 years         9.75       4.6e9 years
``u_ingress/u_split_fifo/u_read_to_write``   4 x 2   11.87          5.7e14 years         10.66      6.4e11 years
``u_ingress/u_fill_sync``                    40 x 3  20.58          2.4e34 years         18.28      6.8e28 years
``u_ingress/u_capture/u_read_sync``          40 x 2  11.44          5.6e12 years         10.23      6.3e9 years
``u_ingress/u_event_sync``                   2 x 2   11.26          4.2e13 years         10.11      6.4e10 years
``u_ingress/u_capture/u_control_sync``       2 x 2   11.84          9.8e14 years         10.63      1.1e12 years
``u_reset_sync_r``                           1 x 2   11.94          1.3e-30 per release  10.73      1.1e-27 per release
``u_reset_sync_stream``                      1 x 2   11.26          5.6e-29 per release  10.11      3.3e-26 per release
``u_reset_sync_d``                           1 x 2   11.17          9.3e-29 per release  10.02      5.4e-26 per release
``u_reset_sync_c``                           1 x 2   23.88          4.3e-59 per release  21.57      1.3e-53 per release
block, 104 bits                                                     3.6e11 years                    5.4e8 years
===========================================  ======  =============  ===================  =========  ===================

At tt_025C_1v80
~~~~~~~~~~~~~~~

===========================================  ======  =============  ====================  =========  ====================
Synchronizer                                 Bits    Standard (ns)  Standard MTBF         Fast (ns)  Fast MTBF
===========================================  ======  =============  ====================  =========  ====================
``u_ingress/u_record_fifo/u_write_to_read``  6 x 2   11.68          9.0e51 years          10.53      2.4e45 years
``u_ingress/u_record_fifo/u_read_to_write``  6 x 2   12.51          4.0e56 years          11.30      5.1e49 years
``u_ingress/u_split_fifo/u_write_to_read``   4 x 2   11.77          4.4e52 years          10.62      1.2e46 years
``u_ingress/u_split_fifo/u_read_to_write``   4 x 2   12.63          2.9e57 years          11.42      3.7e50 years
``u_ingress/u_fill_sync``                    40 x 3  23.04          1.0e115 years         20.74      8.7e101 years
``u_ingress/u_capture/u_read_sync``          40 x 2  12.42          1.9e55 years          11.21      2.4e48 years
``u_ingress/u_event_sync``                   2 x 2   12.01          2.0e54 years          10.86      5.3e47 years
``u_ingress/u_capture/u_control_sync``       2 x 2   12.61          4.4e57 years          11.40      5.6e50 years
``u_reset_sync_r``                           1 x 2   12.67          4.4e-73 per release   11.46      3.3e-66 per release
``u_reset_sync_stream``                      1 x 2   12.01          2.6e-69 per release   10.85      8.9e-63 per release
``u_reset_sync_d``                           1 x 2   11.95          5.2e-69 per release   10.80      1.8e-62 per release
``u_reset_sync_c``                           1 x 2   24.67          6.2e-141 per release  22.37      6.8e-128 per release
block, 104 bits                                                     7.4e51 years                     2.0e45 years
===========================================  ======  =============  ====================  =========  ====================

The block's MTBF is close to that of release 3.1 (2.4e11 and 3.6e8 years
at ss, 2.3e51 and 6.1e44 years at tt). The worst synchronizer is now the
record FIFO's write pointer, 9.48 ns and 6.9e8 years at the fast grade at
ss, against 10.04 ns on release 3.1. Its first stages are clocked late
through ``eco_sync_delay`` cells with a slower edge, and bit 3's two
stages are placed 157 um apart. The flush acknowledge and overflow toggle
synchronizer, the worst one on release 3.1 at 9.19 ns, now has its stages
9 um apart and resolves in 10.11 ns.

Stage distances
---------------

``scripts/sync_distance.py`` takes the centres of the placed cells from
``build/flow/final/batiste_fst.def`` and follows each D input back through
buffers and inverters to the flop that drives it. Distances are Manhattan,
the typical one is the median over the bits, and the cells listed are the
buffers and inverters on the hop, over all bits (``sync_distance.log``).
It stops with an error on a missing file or on a synchronizer flop that
it cannot find (``sync_distance_missing_file.log``,
``sync_distance_missing_instance.log``).

===========================================  ===========  ================  ===========  ==========================================
Synchronizer                                 Hop          Largest um (bit)  Typical um   Cells on the hop
===========================================  ===========  ================  ===========  ==========================================
``u_ingress/u_record_fifo/u_write_to_read``  source to 1  41.5 (1)          22.3         none
\                                            1 to 2       157.2 (3)         27.8         none
``u_ingress/u_record_fifo/u_read_to_write``  source to 1  80.0 (1)          58.5         none
\                                            1 to 2       71.7 (0)          40.5         clkbuf_1
``u_ingress/u_split_fifo/u_write_to_read``   source to 1  663.0 (3)         364.0        buf_1, buf_2, buf_6 x3, inv_1, inv_2
\                                            1 to 2       61.5 (0)          35.6         none
``u_ingress/u_split_fifo/u_read_to_write``   source to 1  166.7 (2)         87.7         none
\                                            1 to 2       33.0 (2)          24.1         none
``u_ingress/u_fill_sync``                    source to 1  90.6 (10)         24.6         none
\                                            1 to 2       132.1 (3)         44.6         clkbuf_1
\                                            2 to 3       233.5 (22)        16.7         buf_1, buf_4, clkbuf_8
``u_ingress/u_capture/u_read_sync``          source to 1  257.9 (2)         60.7         buf_6
\                                            1 to 2       94.5 (34)         30.0         buf_1, clkbuf_1, clkbuf_2 x3, clkbuf_4 x2
``u_ingress/u_event_sync``                   source to 1  1627.1 (0)        1032.5       buf_2, inv_2, inv_6
\                                            1 to 2       9.2 (0)           8.9          none
``u_ingress/u_capture/u_control_sync``       source to 1  1320.0 (0)        1223.0       buf_1, clkbuf_8, inv_2, inv_4
\                                            1 to 2       6.4 (0)           6.4          none
``u_reset_sync_r``                           1 to 2       5.9               5.9          none
``u_reset_sync_stream``                      1 to 2       12.0              12.0         none
``u_reset_sync_d``                           1 to 2       25.4              25.4         none
``u_reset_sync_c``                           1 to 2       6.9               6.9          none
===========================================  ===========  ================  ===========  ==========================================

The reset synchronizers' first D inputs are tied high by a ``conb_1``, so
they have no source flop. All six first stages of the record FIFO's write
pointer and all 40 of the fill counts are clocked through
``eco_sync_delay`` cells. On the release 3.1 DEF the script gives 622.8 um
between the overflow toggle's two stages, with a ``buf_4`` between them
(``sync_distance_r31.log``), which matches the 600 um of the
specification. The long hops from the sources belong to the source clock's
timed paths, which the crossings' maximum delays bound, and are not part
of the resolution time.

Placement for the next release
------------------------------

Five synchronizers have a stage hop over 50 um: the record FIFO's write
pointer (157 um) and read pointer (72 um), the split FIFO's write pointer
(62 um), the fill counts (132 and 234 um) and the read counts (95 um).
The next layout release should hold each of them in a region before
global placement, made as ``flow/row_regions.tcl`` makes the regions
beside the macro row (``odb::dbRegion_create``, one ``odb::dbBox_create``
and ``addInst`` for each stage flop), sized to its flops at the placement
density of 0.5 and centred on its first stages' release 4.0 places. The
three pointers need one region each, about 28 um square for the 12 flops
of a record pointer and 22 um for the 8 of the split pointer. For the fill
counts and read counts a single region would be 87 and 71 um on a side,
which still lets a bit's stages stand up to 170 and 140 um apart, so
these two need a region per bit of about 14 and 11 um on a side, made in
a loop over the bits.

Measured and assumed
--------------------

Measured:

- tau, T0, the balance points and the latch-to-output delay, by ngspice
  on the ``sdfrtp_1`` extracted by magic, at each corner with the slowest
  clock edge of any synchronizer flop in the standard sign-off run (183 ps
  at ss, 116 ps at tt) and the load above,
- each stage's clock-to-output and setup from Liberty at its own clock
  edge and load from the final SPEF, and the stage-to-stage slack from the
  standard sign-off run ``build/signoff/batiste_fst``,
- the placed positions and the cells between stages from the final DEF.

Assumed:

- every synchronized bit changes on every edge of its source clock, which
  overstates the rate of every bit,
- the fast grade's resolution times are the standard sign-off's less the
  period difference for each stage after the first, because the script
  reads only the standard run (``build/signoff/batiste_fst_fast`` was not
  read),
- the ``sdfrtp_2`` and ``sdfrtp_4`` first stages resolve like the
  ``sdfrtp_1``, whose latches they share,
- every first stage sees the deck's slowest clock edge, and the ff corner
  was not run.

Files and what was left unchecked
---------------------------------

``build/mtbf41`` holds the logs named above,
``results.json`` of the fixed run, ``results_simulation.json``, the
trial's decks after the fix under ``jstd`` and the study's decks under
``scratch``. The release 3.1 ``results.json`` in
``build/mtbf/extracted`` was overwritten by the first run of the
unchanged script and then by the fixed run. Its ``run.log`` with the
release 3.1 tables is kept, and ``build/mtbf/extracted`` now also holds
the 0.5 ps decks. The specification's Synchronizers subsection still says
that no release 4.0 figure is given. The fixed script was not rerun on
the release 3.1 layout, and the trial's deck was rerun after the fix for
the ss data rise fit only.
