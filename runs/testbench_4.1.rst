Release 4.1 testbench: each grade's clocks and review rows G3 to G6
===================================================================

Release 4.0 was signed off at the standard grade only. Its testbench ran
rclk at 13.333 and 26.667 ns whatever dclk's period, so the fast
configuration's runs never applied 12.121 ns, saw a dclk to rclk ratio of
1.155 in the fastest zone instead of 1.05, and left the sign-off bench
check open. The release 4.0 review also left rows G3 to G6 without a
project test. Release 4.1 changes the testbench only: the RTL, the
constraints and the layout are release 4.0's.

Clocks of each configuration
----------------------------

The testbench now derives its fastest rclk zone from dclk's period
(``rclk_fast_period``, dclk 5% faster, rounded to the picosecond). Sign-off
adds ``+period_ns`` to every run, so the twelve runs keep their names and
the power workload is still ``test=workload,seed=1``.

======================  =========  ==================  ===========
Configuration           dclk (ns)  rclk zones (ns)     cfgclk (ns)
======================  =========  ==================  ===========
standard                12.698     13.333, 26.667      25.396
fast                    11.544     12.121, 26.667      23.088
======================  =========  ==================  ===========

The first fast run with the new zone stopped in three runs (resets,
partial, flushes) with the simulator's "missed a time slot" error. The
rclk generator read the period again for its low phase, and a change from
the 26.667 ns zone during a high phase gave 12.121 - 13.333 = -1.212 ns.
At 13.333 ns the same change gave a low phase of zero, a zero-width pulse
that release 4.0's runs had carried unnoticed. The generator now keeps the
period that a cycle started with. The standard configuration's figures
did not move (throughput 8.000, eight-offset latency 19 and 16).

The sign-off bench check applies 12.121 ns in the fast configuration
(``period_ns is 12.121; the runs applied 12.12 ns``), so its pending row
was removed, and ``make grade-bench``, which forced the fast zone from a
wrapper, was retired.

Diff against release 4.0
------------------------

``git diff d859f7f -- tb/`` adds 704 lines and removes 8. The removed
lines are the six places that set the fast zone to 13.333 ns (now
``rclk_fast_period``), the workload's latency line that named 75 MHz, and
the generator's low phase. Every run, assertion, scoreboard comparison and
figure of release 4.0 stays.

Latency sweep (G3)
------------------

The workload run now sweeps rclk's phase after its eight-offset
measurement, in twelve steps of a dclk period in each zone. Each step
stretches one rclk low phase so that the edge that registers the measured
word lands at (k + 0.5) Td / 12 after a dclk edge. The run checks that the
edge landed within 2 ps, fails above 20 cycles and prints the zone's worst
beside ceil(3 Tr / Td + 13). The sweep's worst joins the latency figure.

A finer sweep of 200 steps, run outside the bench, found that the phases
with the worst latency span frac(3 Tr / Td) of a dclk period: 0.30 at
37.5 MHz and 0.15 in the fastest zone at the standard grade, 0.93 and 0.15
at the fast grade. A step of 1/12 therefore puts at least one point in
each window.

========================  ==============  ==============  ==============  ==============  =======
Zone                      Standard,       Standard,       Fast,           Fast,           Formula
                          8 offsets       sweep           8 offsets       sweep
========================  ==============  ==============  ==============  ==============  =======
37.5 MHz (26.667 ns)      19              20              20              20              20
fastest zone              16              17              16              17              17
========================  ==============  ==============  ==============  ==============  =======

The sweep starts after the ``FIGURE sweep_start_ns`` line, and sign-off's
power window ends there (``signoff/batiste_fst_shared.toml``), so the
power is measured on the same traffic as in release 4.0. The workload run
grew from 56.9 to 85.7 us simulated (standard) and the whole bench stayed
near 4.5 s of wall time.

Planted faults, in scratch copies of the RTL outside the repository
(``runs/testbench_4.1/planted_latency_sweep.txt``):

- The fill counts delayed by 2.0 ns into their synchronizer, a crossing
  longer than the 0.807 ns that the fast grade leaves. The fast
  configuration's sweep fails at two of twelve phases, while the eight
  offsets give 20 and pass::

    [62171000] ERROR latency 21 dclk cycles at rclk 26.667 ns, edge 7.215 ns after dclk, exceeds 20
    [66985000] phase sweep at rclk 26.667 ns: worst latency 21 dclk cycles, ceil(3 Tr / Td + 13) = 20

- A fourth synchronizer stage on the fill counts fails every phase of the
  37.5 MHz zone in both configurations (the eight offsets fail too).

A delay of 1.2 ns passes: its failing phases span 0.39 ns against a step
of 0.962 ns, so the sweep catches a late crossing for certain only above
1.77 ns at the fast grade, and ``make latency-crossing`` covers the rest.
A fault that adds a cycle in the fastest zone alone is printed (18 against
17) but passes, since the check is the bound of 20.

Coefficient rows (G4 to G6)
---------------------------

The rules and the check are in the verification guide, section
Coefficient rows in traffic. The backlog run rewrites rows during traffic
(G4) in six rounds, half of them with sectors held back and credits
returned during the writes, and then rewrites rows after a drain and after
a flush, checked exactly. The resets run adds ``rrst_n`` and ``drst_n``
resets in mid-traffic with random rows, three ``crst_n`` resets in
mid-traffic (G5) and flushes around an odd count of contexts. The flushes
run adds random rows and six flushes, two with sectors held back (G6).
The three runs grew by about half in simulated time; the whole bench went
from 4.7 to 4.9 s of wall time.

Planted faults, each in a scratch copy of the RTL, with every run of both
configurations (``runs/testbench_4.1/planted_rows.txt``):

============================================  ===========================  ===========  ===========
Fault                                         New checks that fail         Failing      Failing
                                                                           before       now
============================================  ===========================  ===========  ===========
Entry 0's row read for every entry (G6)       flushes, resets              7 of 12      9 of 12
Row pointer not cleared by a flush (G6)       backlog, flushes, resets     1 of 12      4 of 12
Row read live from the table every word (G4)  backlog, resets              0 of 12      2 of 12
``crst_n`` restores only the lead tap (G5)    resets                       1 of 12      2 of 12
============================================  ===========================  ===========  ===========

A ``crst_n`` that restores no row at all could not reach the new rounds:
every run that depends on the reset rows already fails at bring-up.

Not checked
-----------

- A fragment whose first sample left before a write is accepted with any
  fixed mix, although the copy rule gives it the old row.
- The range of FORMAT around a ``crst_n`` reset is checked only where the
  seed puts a -128 sample in the window (two or three per run).
- The copy point inside the block (the third dclk edge after the setup
  accepts a release, held while the context store is full) cannot be seen
  at the pins and has no test; the interface's text was corrected to it.
