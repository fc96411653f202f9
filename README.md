# Batiste-FST

Batiste-FST is the split-sector fragment stitcher of a disk-drive controller
SoC, hardened as one sky130hd block, `batiste_fst`. Servo wedges break each
sector into fragments. The block buffers the fragments on the front end's read
clock, releases them in sector order with their split states, shifts each one
by its phase difference to the sector's first fragment, interpolates the
fraction with a five-tap filter, corrects the gain through a reciprocal table
and sends one continuous 64-bit stream to the detector, eight samples a
detector cycle at 78.75 MHz, or at 86.625 MHz in the fast speed grade. Eight 512 x 32 SRAMs hold 16,384 samples, and an
output word can hold the end of one fragment, a whole short fragment and the
start of the next. The register FORMAT selects the detector's symmetric range
(-127 .. 127, the reset state) or -128 .. 127, and IRQ_STATUS bit 3,
FULL_SCALE, flags a word that reaches a limit of its range.

![Routed layout of release 4.2](runs/release_4.2/layout_small.png)

The layout is 5,779.90 x 1,156.00 um, the outline fixed at RTL freeze, with
the macro row across the middle, the front end's pins on the south edge, the
detector's on the north edge and the register bus and test pins on the west
edge. Every signal pin stands where the abstracts of releases 2.1 to 4.1
have it.

## Release 4.2

Release 4.2 mends five faults of the RTL that lost or corrupted data under
input that the documents allow, in one new layout with the frozen die,
every pin and the locked limits, signed off in both grades:

- A fragment of exactly 2,048 words was taken as empty. Emptiness now comes
  from the start record's abort flag.
- A fragment cut by a full bank ran on into the next fragments. Capture now
  closes it with an end record at the first dropped word, and its last
  word only advances the expected key.
- A detector stall of 400 rclk cycles with 8-word sectors lost fragments
  and halted capture. The record FIFO holds 128 entries and the split FIFO
  32, and a split state that finds the descriptor table full waits.
- A `crst_n` could start a flush, and an `rrst_n` could send a torn word.
  The dclk and cfgclk domains now take every reset on a clock edge, with
  immediate copies only at `det_valid` and the AXI ready and valid
  outputs.

The latency crossing check now times the fill count's crossing as sign-off
times setup, with the derates and dclk's setup uncertainty, and on release
4.1's layout it showed the fast grade 0.616 ns over its budget at ss
([runs/latency_crossing_4.1.rst](runs/latency_crossing_4.1.rst)). The fill
counts are now published on rclk's falling edge, so two and a half rclk
cycles precede the crossing: the worst latency is 19 dclk cycles in both
grades (20 before) and the crossing keeps 11.925 ns of its budget at
ss in the fast grade.

The core is now sized for 45% utilization inside the die fixed at RTL
freeze (417 rows where 399 were), since the stall's storage raised the
cell area at the floorplan from 490,987 to 580,584 um2; the signal pins
and the die are unchanged. The documents state the new rules: the stall is
bounded by 49 waiting fragments as well as by 2,048 rclk cycles, split
states wait behind a full table, the words that leave after a flush, when
each port accepts after a reset, and the throughput rule for negative
shifts (specification; interface; integration notes, section Release 4.2).

Each fault has a test that fails on the release 4.1 RTL and passes on
this one: `long`, `cut` and `stall` in the bench runs `partial,long`,
`table,cut` and `backlog,stall`, and `make reset-edges` for the two reset
faults, which a zero-delay simulation cannot show. The record of the
faults, the tests, their failures on release 4.1 and the layout runs is
[runs/release_4.2.rst](runs/release_4.2.rst).

Release 4.2 is commit 935b151. Its fresh-clone `make signoff` ran at
a8d7c6b and its CI at b10340e; the commits between change documents,
records, the MTBF and stage-distance scripts and two CI checks, none of
which `make signoff` reads. Release 4.1 is rebuilt from commit
51ffd66 (section Earlier releases).

### Targets and results, release 4.2

"Standard run" and "fast run" are the sign-off runs `signoff run
signoff/batiste_fst.toml --record` and `signoff run
signoff/batiste_fst_fast.toml --record` of the main tree on the release
layout (folders `build/signoff/batiste_fst` and
`build/signoff/batiste_fst_fast`). Both ended **SIGNOFF PASS**, 30 checks passed (frozen, rebuilt, levels and record not applicable; the record runs wrote `runs/signoff.csv`). The `make` targets are the
project's own checks on the same layout, run in the main tree after the
record runs. The tests of two mutation survivors came after the record
runs (commits fd1704f and 13cc639), so "function runs" are `signoff run
... --only design,bench,coverage,mutants,gatesim --record` of each grade
at commit a8d7c6b, which renewed the same four figures. Excerpts are in
[runs/release_4.2/](runs/release_4.2/signoff_main_tree.txt).

| Target | Limit | Standard grade | Fast grade | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks | standard and fast runs |
| Setup at ss, 5% OCV, func, worst path | slack >= 0 | +0.134 ns (release 4.1: +0.048) | +0.134 ns (release 4.1: +0.048) | runs (slack) |
| Hold at ss, tt and ff, both modes | slack >= 0 | +0.105 ns (release 4.1: +0.109) | +0.105 ns (release 4.1: +0.109) | runs (slack) |
| Power on the workload run, 5 mW a macro included | at most 85 mW | 77.140 mW (release 4.1: 71.896) | 81.058 mW with rclk at 82.5 MHz (release 4.1: 75.010) | runs (power, goals) |
| Latency | 20 dclk cycles | 19 at 37.5 MHz, 16 at 75 MHz (phase sweep) | 19 at 37.5 MHz, 16 at 82.5 MHz (phase sweep) | runs (bench, workload) |
| Throughput | 8 samples a dclk cycle | 8.000 | 8.000 | runs (bench) |
| Testbench on RTL and both netlists, each grade's clocks | every run passes | 12 of 12, gate-level 24 of 24 | 12 of 12, gate-level 24 of 24 | runs (bench, gatesim) |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 (record run: 27 and 16) | 28 of 30, 17 of 20 (record run: 27 and 16) | function runs (mutants) |
| Coverage | 90% | 99.8% of lines, 99.8% of branches (record run: 98.6%) | 99.8% of lines, 99.8% of branches (record run: 98.6%) | function runs (coverage) |
| Equivalence, crossings, DRC, LVS, antennas | pass | equiv 6 of 6, rtl 7 of 7, crossings 11 of 11, 0 DRC markers, LVS match, 0 nets over | the same | runs |
| Static IR drop | 3% | 0.070% on vccd1 | the same layout | runs (ir) |
| Cells, standard-cell area | 74,000 cells | 51,286 cells (release 4.1: 46,029), 734,815 um2 | the same layout | runs (size) |
| Layout equal to the release sums | the release sums | netlist and final DEF OK | the same | `make release-check` |
| Latency crossing, fill count into its synchronizer, with the derates and dclk's setup uncertainty | 22.218 ns standard, 14.141 ns fast | 2.251 ns at ss, 1.330 at tt, 0.974 at ff | 2.216 ns at ss (+11.925 ns), 1.295 at tt, 0.939 at ff | `make latency-crossing` |
| Record pointer ahead of the fill counts | lead >= 0 | +11.202 ns or more (ss) | +10.083 ns or more (ss) | `make latency-crossing` |
| Read data hold (estimate, 0 ns arc) | slack >= 0 | +0.516 (ss), +0.242 (tt), +0.131 ns (ff); half-cycle read setup at ss +1.495 ns at the fast grade | the same | `make read-hold` |
| Insertion per functional tree at ss, SRAM pins counted | 3.5 ns | rclk 3.250, dclk 3.151, cfgclk 3.241 ns | the same | `make clock-report` |
| Skew per functional tree at ss | 0.6 ns | rclk 0.404, dclk 0.432, cfgclk 0.400 ns | the same | `make clock-report` |
| Insertion, tclk in shift | 3.5 ns | **5.188 ns at ss** on the dclk tree (open; release 4.1: 4.899); 2.861 at tt, 1.929 at ff | the same | `make clock-report` |
| Hold buffers | under 8% of cell area | 1.055% | the same | `make hold-buffers` |
| Scan shift | every register on a chain | 10,649 flops on 16 chains of at most 699, 0 wrong bits | the same | `make scan-shift` |
| Control outputs after reset | never unknown | 3,636 checks, 0 X or Z | the same | `make xcheck` |
| Resets of the dclk and cfgclk domains | on a clock edge | 100 changes, 0 between edges (release 4.1 RTL: 42 of 95 between edges) | the same | `make reset-edges` |
| Floorplan and spare cells | the plan | pass, 44.95% at the floorplan, 768 spares FIXED and tied | the same | `make floorplan-final` |
| Detector stall with 8-word sectors, fastest zone | the specification's 49 waiting fragments | 418 to 423 rclk cycles pass over 25 seeds (the bench's stall run: 400 and 377) | the same | testbench, scratch runs |
| Synchronizer MTBF | - | block 2.6e9 years at ss, 7.5e48 at tt ([runs/mtbf_4.2.rst](runs/mtbf_4.2.rst)) | block 4.0e6 years at ss, 2.0e42 at tt | `scripts/mtbf.py` |

### Fresh clone and CI

`make signoff` from a fresh clone of a8d7c6b with an empty `build/` link
ran to its end (11:45 to 13:22 UTC, 5,781 s): layout from synthesis to
GDS 6 minutes, views and pictures 5, standard-grade sign-off 40 minutes,
fast-grade sign-off 40, own checks 1, read hold 2, latency crossing 1.5,
floorplan and release sums under 1. Both sign-off runs ended **SIGNOFF
PASS**, 30 checks each, every check with the main tree's verdict and the
same figures (power 77.140 and 81.058 mW, setup +0.134 ns, hold +0.105 ns,
latency 19, 51,286 cells; record 19 of 19 within bounds; lock not
applicable in a clone). The own checks gave the main tree's results: the
clock report fails only its three tclk rows at ss (the listed miss), and
hold buffers, scan shift, four-state, reset edges, read hold, latency
crossing and floorplan pass; the netlist and final DEF matched
`runs/release_4.2.sha256`. make exited 2, on the clock report's tclk rows
alone ([runs/release_4.2/signoff_fresh_clone.txt](runs/release_4.2/signoff_fresh_clone.txt)).
One line of that log, among the synthesis messages, reports
`scripts/antenna_nets.tcl` unable to open its report; the antenna stage
itself ran the script five minutes later and passed, and the line's
source was not traced.

CI: `.ci/run` in a fresh clone of commit b10340e with HOME unset passed 10
of 10 steps in 819 s, while the fresh clone's `make signoff` shared the
machine ([runs/release_4.2/ci.txt](runs/release_4.2/ci.txt)).

### Closed and open, release 4.2

Closed: the five faults, each with a test that fails on the release 4.1
RTL; the latency crossing check timed as sign-off times setup, which the
fast grade now meets with 11.925 ns in hand; the core sized for 45%
inside the fixed die; the documents' false statements and gaps on
throughput, flushes, resets, ports after a reset, split state order, cut
fragments and status during a flush.

Open in release 4.2:

- tclk insertion at ss, 5.188 ns against 3.5 ns on the dclk tree, the
  listed miss in [signoff/pending](signoff/pending), not reopened.
- The stall that the documents allow, 2,048 rclk cycles, holds only up to
  49 waiting fragments whose split states came first (about 420 rclk
  cycles of 8-word sectors in the fastest zone). With the shortest
  fragments that the format rule allows a whole stall brings about 500
  fragments, whose records and split states would take about 34,500 flops
  beside the block's 10,649, and the 16 fixed scan ports hold 11,200 at
  700 a chain, so no mend fits the frozen pins. The specification states
  both bounds.
- Five mutation survivors of the record runs (numbers 25, 29, 90, 96 and
  98) have no test. From a reading of the RTL, not a proof, none changes
  an output that the documents fix: two clear constants that the next
  cycle overwrites, a lost reset whose stale counts the next flush
  clears, an arm level that the next flush sets again, and a test-mode
  reset timing the documents leave open ([runs/release_4.2.rst](runs/release_4.2.rst)).
- The protocol model leaves out the cut record, the three-entry room rule
  and the wait behind a full table (doc/protocol_model.rst).
- The phase sweep fails above 20 cycles and below the formula, so one
  more cycle than the formula in either zone would pass; `make
  latency-crossing` covers the crossing's timing.
- The MTBF fell to 4.0e6 years at the fast grade at ss (release 4.1:
  5.4e8), set by the flush acknowledge's synchronizer, whose two stages
  stand 1,221 um apart; seven synchronizers have stages over 50 um apart.
  The placement regions that would hold them together are not made. The
  MTBF still takes every bit as changing on every source edge, and the fast
  grade's resolution times from the standard run less the period
  difference ([runs/mtbf_4.2.rst](runs/mtbf_4.2.rst)).
- The power rise of 5.2 and 6.0 mW was not split by unit, and the context
  store's entries are not clock gated; the held word line, the 0 ns read
  data arc, a stop of rclk in its high phase, capture mode and metal
  density remain as in release 3.1.

## Earlier releases

Each release is rebuilt from its own commit with an empty `build/` link:
`git checkout COMMIT` and then `make signoff`. A release rebuilt so is
judged against the sign-off limits of its own commit, but its sign-off
run's lock check compares them with the locked limits of the newest
release, so that check fails there. From release 3.0 on, main's build
applies no patch of `eco/eco2`; release 2.1 is rebuilt from commit 05d2661,
whose `make signoff` builds release 2.0, checks it against its sums,
applies the metal-only change and judges it.

| Release | Commit | `make signoff` there builds |
|---|---|---|
| 4.1 | 51ffd66 | release 4.0's layout from the RTL, with both grades' sign-off runs (both PASS), own checks and the comparison with `runs/release_4.0.sha256` |
| 4.0 | d859f7f | release 4.0 from the RTL, with both grades' sign-off runs (standard PASS, fast OPEN on its bench item), own checks and the comparison with `runs/release_4.0.sha256` |
| 3.1 | a059c41 | release 3.1 from the RTL, with its sign-off run, own checks and the comparison with `runs/release_3.1.sha256` |
| 3.0 | 28fe559 | release 3.0 from the RTL, with its sign-off run, own checks and the comparison with `runs/release_3.0.sha256` |
| 2.1 | 05d2661 | release 2.0, checks it against `runs/release_2.0.sha256`, applies `eco/eco2` in metal only and signs off the 2.1 layout with `signoff/batiste_fst_eco2.toml` |
| 2.0 | d9829e7 | release 2.0 from the RTL, with its sign-off run, own checks and the comparison with `runs/release_2.0.sha256` |
| 1.2 | 21169d8 | release 1.1, checks its netlist and DEF against `eco/eco1/release.sha256`, applies the ECO and signs off the ECO layout with `signoff/batiste_fst_eco1.toml` |
| 1.1 | 82eab8d | release 1.1 from the RTL of release 1.0, with its sign-off run and own checks |
| 1.0 | f8e74f4 | release 1.0 |

### Release 4.1

The make targets that this section names are those of commit 51ffd66,
from which release 4.1 is rebuilt.

Release 4.1 signs off both speed grades on release 4.0's layout. The RTL,
the constraints, the netlist and the final layout are release 4.0's, byte
for byte (`make release-check` against
[runs/release_4.0.sha256](runs/release_4.0.sha256)). What changed is the
testbench:

- Every run applies its configuration's own clocks. The fastest rclk zone
  follows dclk's period (13.333 ns at the standard grade's 12.698 ns,
  12.121 ns at the fast grade's 11.544 ns), and the slow zone stays at
  26.667 ns, so each configuration runs the product's ratio of 1.05 and
  the fast configuration's bench check applies 12.121 ns. `make
  grade-bench`, which forced that zone from outside, is retired.
- The workload run sweeps rclk's phase against dclk in both zones and
  reports the worst latency that it saw: 20 dclk cycles at 37.5 MHz and
  17 in the fastest zone in both grades, as the specification's formula
  gives (review row G3).
- The backlog, flushes and resets runs rewrite coefficient rows during
  traffic, reset `crst_n` in mid-traffic with random rows and flush with
  random rows, each checked against the interface's copy rule (review
  rows G4 to G6).
- Sign-off measures power on the workload run up to the sweep, so the
  fast grade's power is now measured with rclk at 82.5 MHz.

The synchronizers' MTBF is now given from the release layout for both
grades (specification, section Speed grades), with the distance between
the stages of each synchronizer: the MTBF script's fit had stopped on a
time step too coarse for its deepest points, not on the layout
([runs/mtbf_4.1.rst](runs/mtbf_4.1.rst)).

The record of the testbench change, with the faults that each new check
caught once, is [runs/testbench_4.1.rst](runs/testbench_4.1.rst).

Release 4.1 is commit 51ffd66. Release 4.0 is rebuilt from commit
d859f7f (section Earlier releases).

#### Targets and results, release 4.1

"Standard run" and "fast run" are the sign-off runs `signoff run
signoff/batiste_fst.toml --record` and `signoff run
signoff/batiste_fst_fast.toml --record` of the main tree on the release
layout (folders `build/signoff/batiste_fst` and
`build/signoff/batiste_fst_fast`). Both ended **SIGNOFF PASS**, 30 checks
passed (frozen, rebuilt, levels and record not applicable). The `make`
targets are the project's own checks on the same layout, run in the main
tree after the record runs. Excerpts are in
[runs/testbench_4.1/](runs/testbench_4.1/signoff_main_tree.txt).

| Target | Limit | Standard grade | Fast grade | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks (release 4.0: OPEN on the bench's rclk period) | standard and fast runs |
| Setup at ss, 5% OCV, func, worst path | slack >= 0 | +0.048 ns | +0.048 ns | standard and fast runs (slack) |
| Setup at ss, dclk paths | slack >= 0 | +1.298 ns | +0.179 ns | same runs, `timing/func/ss_100C_1v60/setup.rpt` |
| Hold at ss, tt and ff, both modes | slack >= 0 | +0.109 ns (ff) | +0.109 ns (ff) | same runs |
| Power on the workload run, 5 mW a macro included | at most 85 mW | 71.896 mW (release 4.0: 71.839) | 75.010 mW with rclk at 82.5 MHz (release 4.0: 73.648 with rclk at 75 MHz, 74.130 estimated) | runs (power, goals) |
| Latency | 20 dclk cycles | 20 at 37.5 MHz, 17 at 75 MHz (phase sweep) | 20 at 37.5 MHz, 17 at 82.5 MHz (phase sweep) | runs (bench, workload) |
| Throughput | 8 samples a dclk cycle | 8.000 | 8.000 | runs (bench) |
| Testbench on RTL and both netlists, each grade's clocks | every run passes | 12 of 12 at 12.698 / 13.333 ns, gate-level 24 of 24 | 12 of 12 at 11.544 / 12.121 ns, gate-level 24 of 24 | runs (bench, gatesim) |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | runs (mutants) |
| Coverage | 90% | 99.8% of lines, 98.5% of branches | 99.8% of lines, 98.5% of branches | runs (coverage) |
| Layout equal to release 4.0 | the release sums | netlist and final DEF OK | the same | `make release-check` |
| Latency crossing, fill count into its synchronizer, with the 5% derates and dclk's setup uncertainty | 8.885 ns standard, 0.807 ns fast | 1.458 ns at ss on the worst bit, 0.864 at tt, 0.661 at ff | **1.423 ns at ss (0.616 ns over), 0.829 at tt (0.022 over)**, 0.626 at ff; 0.766 ns at ss before derates and uncertainty were read | `make latency-crossing`, [runs/latency_crossing_4.1.rst](runs/latency_crossing_4.1.rst) |
| Read data hold (estimate, 0 ns arc) | slack >= 0 | +0.494 (ss), +0.261 (tt), +0.140 ns (ff); half-cycle read setup at ss +1.259 ns at the fast grade | the same | `make read-hold` |
| Insertion per functional tree at ss, SRAM pins counted | 3.5 ns | rclk 2.608, dclk 3.384, cfgclk 3.043 ns | the same | `make clock-report` |
| Skew per functional tree at ss | 0.6 ns | rclk 0.291, dclk 0.496, cfgclk 0.413 ns | the same | `make clock-report` |
| Insertion, tclk in shift | 3.5 ns | **4.899 ns at ss** on the dclk tree (open); 2.667 at tt, 1.762 at ff | the same | `make clock-report` |
| Hold buffers | under 8% of cell area | 0.852% | the same | `make hold-buffers` |
| Scan shift | every register on a chain | 8,109 flops on 16 chains, 0 wrong bits | the same | `make scan-shift` |
| Control outputs after reset | never unknown | 3,636 checks, 0 X or Z | the same | `make xcheck` |
| Floorplan and spare cells | the plan | pass, 768 spares FIXED and tied | the same | `make floorplan-final` |
| DRC, LVS, antennas | clean | 0 markers, LVS match, 0 nets over | the same | runs |
| Synchronizer MTBF | - | block 3.6e11 years at ss, 7.4e51 at tt | block 5.4e8 years at ss, 2.0e45 at tt | `scripts/mtbf.py` |

#### Fresh clone, release 4.1

The first timed `make signoff` from a fresh clone of 51ffd66 with an
empty `build/` link (21:42 to 23:22 UTC, 5,978 s) rebuilt the layout in
7 minutes (synthesis to GDS) and its views and pictures in 6 more. Its
standard-grade sign-off run ended **SIGNOFF PASS**, 30 checks passed (the
record check 19 of 19 within the main tree's figures; lock not applicable,
since a clone has no lock folder beside it), in 40 minutes. Its fast-grade
sign-off run passed 29 checks and failed one, faults, whose six copies of
the project stopped on "No space left on device": the machine's disk had
filled with the build folders of earlier releases, so the run was not a
verdict on the design. Its own checks then gave the main tree's results
(clock report failing only its three tclk rows at ss, hold buffers
0.852%, scan shift and four-state pass, read hold and latency crossing
pass, floorplan pass, release sums OK), and make exited 2
([runs/testbench_4.1/signoff_fresh_clone_first.txt](runs/testbench_4.1/signoff_fresh_clone_first.txt)).
After the old folders were removed, a second fresh clone of 51ffd66 ran
`make signoff` to its end (23:29 to 01:25 UTC, 6,918 s): layout from
synthesis to GDS 5 minutes, views and pictures 6, standard-grade sign-off
46 minutes, fast-grade sign-off 51, own checks 1, read hold 2, latency
crossing 2, floorplan and release sums 1. Both sign-off runs ended
**SIGNOFF PASS**, 30 checks each, every check with the main tree's verdict
and figures (power 71.896 and 75.010 mW, setup +0.048 ns, hold +0.109 ns,
latency 20; record 19 of 19 within bounds; lock not applicable in a
clone). The own checks gave the main tree's results, the clock report
failing only its three tclk rows at ss, and the netlist and final DEF
matched the release sums. make exited 2, on the clock report's listed
tclk miss alone
([runs/testbench_4.1/signoff_fresh_clone.txt](runs/testbench_4.1/signoff_fresh_clone.txt)).

CI: `.ci/run` in a fresh clone of commit 51ffd66 with HOME unset passed 10
of 10 steps in 923 s, while the fresh clone's `make signoff` shared the
machine ([runs/testbench_4.1/ci.txt](runs/testbench_4.1/ci.txt)).

#### Closed and open, release 4.1

Closed: the lock holds the two limits files, both unchanged, and the
testbench is the project's; every run applies its configuration's clocks,
so both configurations end SIGNOFF PASS on release 4.0's layout (the fast
configuration's pending row is gone); the fast grade's power measured with
rclk at 82.5 MHz; the phase sweep (G3), the row checks during traffic, in
`crst_n` resets and in flushes (G4 to G6), each seen to fail on planted
faults; the synchronizers' MTBF and stage distances from the release
layout; the netlist and final layout unchanged (`make release-check`).

Open in release 4.1:

- tclk insertion at ss, 4.899 ns against 3.5 ns on the dclk tree, the
  listed miss in [signoff/pending](signoff/pending), not reopened.
- Timed as sign-off times setup, with the 5% derates and dclk's setup
  uncertainty, the fill count's crossing misses the fast grade's 0.807 ns
  by 0.616 ns at ss and 0.022 ns at tt on its worst bit (`make
  latency-crossing`). The wire between the count and its first stage takes
  1 ps. The two clock tree changes that the record weighs give about
  0.52 ns within the present insertion and skew limits, so the clock trees
  alone do not close ss
  ([runs/latency_crossing_4.1.rst](runs/latency_crossing_4.1.rst)). The
  latency of both grades equals its bound of 20 cycles at 37.5 MHz in the
  zero-delay testbench. The phase sweep catches a late crossing for
  certain only above 1.77 ns, and fails only above 20 cycles, so one more
  cycle in the fastest zone alone would pass.
- The row checks accept any fixed mix for a fragment whose first sample
  left before a write, and see the FORMAT range around a `crst_n` reset
  only where the seed puts a -128 sample (runs/testbench_4.1.rst).
- The MTBF takes every synchronized bit as changing on every source edge,
  and the fast grade's resolution times from the standard run less the
  period difference. Five synchronizers have stages more than 50 um apart
  (up to 234 um on the fill counts), which the next layout release must
  hold together with a placement region each
  ([runs/mtbf_4.1.rst](runs/mtbf_4.1.rst)).
- The context store's entries are not clock gated (about 0.2 mW by
  estimate), and the held word line, the 0 ns read data arc, a stop of
  rclk in its high phase, capture mode and metal density remain as in
  release 3.1.

### Release 4.0

The make targets that this section names are those of commit d859f7f,
from which release 4.0 is rebuilt.

Release 4.0 is one layout sold in two speed grades. The standard grade is
release 3.1's (dclk 78.75 MHz, rclk up to 75 MHz). The fast grade runs dclk
at 86.625 MHz (11.544 ns), rclk up to 82.5 MHz (12.121 ns) and cfgclk at
dclk / 2, for a front end whose fastest zone is 82.5 MHz. Both grades are
signed off on the same final layout, and nothing changes at the pins or in
the register map.

- The constraints take the grade from `GRADE` (`constraints/grade.sdc`),
  and `signoff/batiste_fst.toml` and `signoff/batiste_fst_fast.toml`
  include their grade's limits and one shared settings file
  (`signoff/batiste_fst_shared.toml`). The layout is synthesized, placed
  and repaired against the fast grade.
- Timed against the fast grade, the release 3.1 layout missed setup at ss
  by 0.920 ns on 751 endpoints. Most of that came from a netlist built for
  the standard clock. Three RTL changes shorten the worst path classes at
  their cause, with no stage added: the fragment setup's phase difference,
  its context store (each entry now keeps its coefficient row), and the
  joiner's windows (the fill after the shift).
- The local clock trees take a buffer every 400 um at most, and the
  functional trees end earlier than in release 3.1 (dclk 3.384 against
  3.437 ns at ss).
- The fill count's crossing into its synchronizer now fits the 0.807 ns that
  the 37.5 MHz zone leaves of the latency bound at the fast grade, and `make
  latency-crossing` measures it (design review row G1).
- `make grade-bench` runs the locked testbench at the fast grade's own clock
  ratio, which no sign-off run applies.

The record of the starting point, the path classes, the RTL changes, the
layout runs and the latency crossing is
[runs/fast_grade.rst](runs/fast_grade.rst); the specification's section
Speed grades gives the clocks, budgets, bounds, MTBF and SRAM margins of
both grades, and the integration notes' section Release 4.0 says which
constraints to use for each.

Release 4.0 is commit d859f7f. Its synthesized netlist and final DEF have
the sums in [runs/release_4.0.sha256](runs/release_4.0.sha256), which `make
release-check` compares with a rebuild. Release 3.1 is rebuilt from commit
a059c41 (section Earlier releases).

#### Targets and results, release 4.0

"Standard run" and "fast run" are the sign-off runs `signoff run
signoff/batiste_fst.toml --record` and `signoff run
signoff/batiste_fst_fast.toml --record` of the main tree on the release
layout (folders `build/signoff/batiste_fst` and
`build/signoff/batiste_fst_fast`). The standard run ended **SIGNOFF PASS**
(30 checks passed; frozen, rebuilt, levels and record not applicable).
The fast run ended **SIGNOFF OPEN**: 29 checks passed, and the bench check is open on its one listed item, the check of rclk's period, which the locked testbench cannot apply (frozen, rebuilt, levels and record not applicable). The `make` targets are the project's
own checks on the same layout. Excerpts are in
[runs/fast_grade/](runs/fast_grade/signoff_main_tree.txt).

| Target | Limit | Standard grade | Fast grade | Run |
|---|---|---|---|---|
| Setup at ss, 5% OCV, func, worst path | slack >= 0 | +0.048 ns | +0.048 ns | standard and fast runs (slack) |
| Setup at ss, dclk paths | slack >= 0 | +1.298 ns (release 3.1: +0.199) | +0.179 ns (release 3.1 layout: -0.920) | same runs, `timing/func/ss_100C_1v60/setup.rpt` |
| Setup in shift at ss | slack >= 0 | +19.480 ns | +19.480 ns | same runs |
| Hold at ss, tt and ff, both modes | slack >= 0 | +0.109 ns (ff) | +0.109 ns (ff) | same runs |
| Latency crossing, fill count into its synchronizer, 37.5 MHz zone | 8.885 ns standard, 0.807 ns fast | 0.766 ns at ss (worst bit) | 0.766 ns at ss, 0.314 at tt, 0.168 at ff (release 3.1: 2.236 ns at ss) | `make latency-crossing` |
| Read data hold (estimate, 0 ns arc) | slack >= 0 | +0.494 (ss), +0.261 (tt), +0.140 ns (ff) | the same | `make read-hold` |
| Half-cycle SRAM read setup at ss | slack >= 0 | covered by setup above | +1.259 ns | `make read-hold` |
| Clock-gating checks, port budgets, slew and capacitance | as written | met | met | runs (slack, constrained, sdc, electrical) |
| DRC, LVS, antennas | clean | 0 markers, LVS match, 0 nets over | 0 markers, LVS match, 0 nets over | runs |
| Equivalence with the synthesized netlist and the RTL | proved | equiv 6 of 6, rtl 7 of 7 | equiv 6 of 6, rtl 7 of 7 | runs |
| Hold buffers | under 8% of cell area | 0.852% (1,129) | the same layout | `make hold-buffers` |
| Skew per functional tree at ss | 0.6 ns | rclk 0.291, dclk 0.496, cfgclk 0.413 ns | the same | `make clock-report` |
| Insertion per functional tree at ss, SRAM pins counted | 3.5 ns | rclk 2.608, dclk 3.384, cfgclk 3.043 ns (release 3.1: 2.680, 3.437, 3.393) | the same | `make clock-report` |
| Insertion, tclk in shift | 3.5 ns | **4.899 ns at ss** on the dclk tree (open; release 3.1: 4.945); 2.667 at tt, 1.762 at ff | the same | `make clock-report` |
| Power on the workload run, 5 mW a macro included | at most 85 mW | 71.839 mW (release 3.1: 72.395) | 73.648 mW with rclk at 75 MHz (release 3.1 layout: 74.234); 74.130 mW with the rclk domain scaled to 82.5 MHz | runs (power, goals) |
| Static IR drop | 3% | 0.063% on vccd1 | 0.063% on vccd1 | runs (ir) |
| Throughput | 8 samples a dclk cycle | 8.000 | 8.000 | runs (bench) |
| Latency | 20 dclk cycles | 19 (testbench) | 20 (testbench, rclk at 13.333 ns); 20 at 37.5 and 16 at 82.5 MHz in `make grade-bench` | runs (bench), `make grade-bench` |
| Testbench on RTL and both netlists | every run passes | 12 of 12, gate-level 24 of 24 | 12 of 12, gate-level 24 of 24; the clock check open on rclk's period (listed) | runs (bench, gatesim) |
| The fast grade's own clock ratio, 1.05 | every run passes | - | 12 of 12 at 11.544 / 12.121 ns | `make grade-bench` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | runs (mutants) |
| Coverage | 90% | 99.8% of lines, 98.5% of branches | 99.7% of lines, 98.3% of branches | runs (coverage) |
| Clock gating rules | as in release 3.1 | 9 runs, 8 of 8 mutants caught | RTL-level, grade-independent | `make gating-check gating-mutants` (CI) |
| Scan shift | every register on a chain | 8,109 flops on 16 chains, 0 wrong bits | the same | `make scan-shift` |
| Control outputs after reset | never unknown | 3,636 checks, 0 X or Z | the same | `make xcheck` |
| Floorplan and spare cells | the plan | pass, 768 spares tied | the same | `make floorplan-final` |
| Pins and abstract | as release 3.1 | outline, 361 pins and obstructions equal; antenna figures of 334 pins differ | the same | `make lef-compare` |
| Views agree with sign-off | setup at ss | +0.048 ns in the views, +0.048 ns at sign-off | +0.048 ns in the views, +0.048 ns at sign-off | `make views` |
| Placed setup at ss (ideal clocks) | about 5% of the fast period | - | -0.234 ns (2.0% of 11.544 ns) | `make place` |

#### Fresh clone, release 4.0

`make signoff` from a fresh clone of d859f7f with an empty `build/` link
(started 17:55 UTC) rebuilt the synthesized netlist and final DEF equal to
[runs/release_4.0.sha256](runs/release_4.0.sha256) (both OK), and its
standard-grade sign-off run ended **SIGNOFF PASS**, 30 checks passed (the
record check comparing its figures with the main tree's run within their
bounds; lock not applicable, since the clone has no lock folder beside it),
with the main tree's figures (power 71.839 mW, setup +0.048 ns, hold
+0.109 ns). Its fast-grade sign-off run ended **SIGNOFF OPEN**,
29 checks passed (record within its bounds) and the bench check open on
its listed rclk item, with the main tree's figures (power 73.648 mW). Its
own checks then gave the main tree's results: hold buffers 0.852%, 8,109
flops on 16 chains, the four-state check, and the clock report failing
only its three tclk rows at ss. The read data hold, latency crossing,
floorplan and release-sum checks of the clone were still running when this
release landed; the clone's netlist and DEF were compared with the sums by
hand (both OK).

CI: `.ci/run` in a fresh clone of commit a4346aa with HOME unset passed 10
of 10 steps in 770 s, while the main tree's fast record run shared the
machine.

#### Closed and open, release 4.0

Closed: the fast grade's limits copied beside the standard grade's (only
that file differed from the lock), two configurations that share one
settings file; the release 3.1 layout timed against the fast grade and its
failing paths sorted into classes (and the release 3.1 record's wrong worst
path corrected); the specification's section Speed grades; constraints that
take the grade from one file; three RTL changes, each for a path class,
with no stage added (placed setup at ss -0.234 ns, 2.0% of the fast
period); a review by one reviewer with no part in the change (rows G1 to
G13, two serious, both answered); the layout in the frozen outline with the
32 spare groups and release 3.1's pins; both grades' timing met in both
modes at every corner with the clock-gating checks; the tree targets; the
latency crossing that the review found, now inside the fast grade's limit
and checked; views of both grades, release sums, the integration notes and
the before-and-after tables ([runs/fast_grade_compare_standard.rst](runs/fast_grade_compare_standard.rst),
[runs/fast_grade_compare_fast.rst](runs/fast_grade_compare_fast.rst)).

Open in release 4.0:

- tclk insertion at ss, 4.899 ns against 3.5 ns on the dclk tree (release
  3.1: 4.945 ns), the listed miss in [signoff/pending](signoff/pending), not
  reopened.
- The fast configuration's verdict is SIGNOFF OPEN, not PASS: its bench
  check is open on rclk's period, listed in signoff/pending, because the
  locked testbench runs rclk only at 13.333 and 26.667 ns. The fast grade's
  own ratio of 1.05 (dclk 11.544, rclk 12.121 ns) is run only by `make
  grade-bench`, outside sign-off; sign-off's fast runs see 1.155, and the
  standard runs see 1.05 on the same RTL.
- The fill count's crossing keeps 0.041 ns of the fast grade's 0.807 ns at
  ss on its worst bit. `make latency-crossing` fails a layout that takes
  more.
- The synchronizers' MTBF is given from the release 3.1 netlist; the
  script's run on the release 4.0 layout stopped on its own fit check.
- No project run sweeps the phase of rclk against dclk for the latency, or
  writes a coefficient row or resets `crst_n` during traffic with rows other
  than the default (review rows G3 to G6).
- The context store's entries are not clock gated (about 0.2 mW by
  estimate), and the held word line, the 0 ns read data arc, a stop of
  rclk in its high phase, capture mode and metal density remain as in
  release 3.1.

### Release 3.1

The make targets that this section names are those of commit a059c41,
from which release 3.1 is rebuilt.

Release 3.1 is an all-layer revision of release 3.0 that brings every SRAM
port to rest after use and times the read data's hold against the macro's
output change, with every target of release 3.0 kept. Nothing changes at
the pins or in the register map.

- Each SRAM port's clock gate passes one more, deselected edge after every
  selected cycle, so a port clock stops only at rest and the macro never
  holds a word line on while its clock stands (design review row P2). A
  stream reset opens the gates, and scan shift opens them with the chip
  selects held off, so the macros keep their contents through shift. The
  trailing edges cost 1.07 mW on the workload run.
- The SRAM views give each read port's data a 0 ns rising-edge arc, so that
  sign-off's hold check covers the read registers against the macro's
  output change at every corner (row P3). The layout's hold repair delays
  the read data where the arc needs it: 60 hold cells on 50 of the 256 read
  register inputs.
- The integration notes, section Release 3.1, give the rules for stopping
  rclk and dclk, for parking a channel in reset and for switching the test
  controls.
- The layout keeps release 3.0's outline, floorplan, 32 spare groups and
  pins. The routed repair now sizes up the local tree of any clock branch
  that arrives after its pad limit, and a new stage puts a repeater ahead
  of the macro pins of every net that the open tool's antenna check lists.

The record with the hold check of release 3.0's layout, the choice of fix,
the layout runs and the placement region trials is
[runs/sram_port_rest.rst](runs/sram_port_rest.rst), the power tables are
[runs/power_3.1.rst](runs/power_3.1.rst) and
[runs/power_compare_3.1.rst](runs/power_compare_3.1.rst), and the
comparison with release 3.0 is
[runs/sram_port_rest_compare.rst](runs/sram_port_rest_compare.rst).

Release 3.1 is commit a059c41, and the commits after it change only
documents, records and the records' generator, and add the placement region
script of the trials.
Its synthesized netlist and final DEF have the sums in
[runs/release_3.1.sha256](runs/release_3.1.sha256), which `make
release-check` compares with a rebuild.

#### Targets and results, release 3.1

"3.1 run" is the sign-off run `signoff run signoff/batiste_fst.toml
--record` of the main tree on the release layout (folder
`build/signoff/batiste_fst`, **SIGNOFF PASS**, 30 checks passed, with
frozen, rebuilt, levels and record not applicable). The `make` targets are
the project's own checks on the same layout. Excerpts are in
[runs/sram_port_rest/](runs/sram_port_rest/signoff_main_tree.txt).

| Target | Limit | Result | Run |
|---|---|---|---|
| Power on the workload run, typical corner, 5 mW a macro included | at most 85 mW | **72.395 mW** (release 3.0: 69.569 mW) | 3.1 run (power, goals) |
| Setup at ss_100C_1v60, 5% OCV, func and shift | slack >= 0 | +0.199 ns (func), +19.322 ns (shift) | 3.1 run |
| Hold at ss, tt and ff, both modes, SRAM pins included | slack >= 0 | +0.112 ns worst (ff) | 3.1 run |
| Read data hold, read ports to read registers (estimate, 0 ns arc) | slack >= 0 | +0.541 (ss), +0.275 (tt), +0.141 ns (ff); release 3.0's layout: -0.249, -0.171, -0.134 ns | `make read-hold` on the 3.1 run |
| Clock-gating checks | slack >= 0 | met | 3.1 run (slack) |
| Port budgets | as written | met | 3.1 run (constrained, sdc) |
| Slew and capacitance | the library's limits | met at every corner | 3.1 run (electrical) |
| DRC, LVS, antennas | clean | 0 markers, LVS match, 0 nets over | 3.1 run |
| Equivalence with the synthesized netlist and the RTL | proved | equiv 6 of 6, rtl 7 of 7; 830 of 24,506 compare points rest on 20,000 random cycles | 3.1 run (equiv, rtl) |
| Hold buffers | under 8% of cell area | 0.824% (1,000 buffers) | `make hold-buffers` |
| Clock skew per domain, func | 0.6 ns | rclk 0.297, dclk 0.487, cfgclk 0.397 ns at ss | `make clock-report` |
| Insertion delay, func, SRAM pins counted | 3.5 ns | rclk 2.680, dclk 3.437, cfgclk 3.393 ns at ss | `make clock-report` |
| Insertion delay, tclk in shift | 3.5 ns | **4.945 ns at ss** on the dclk tree (open; release 3.0: 4.838); 2.664 at tt, 1.745 at ff | `make clock-report` |
| Static IR drop | 3% per rail | 0.063% on vccd1, 0.05% on vssd1 (estimate) | 3.1 run (ir) |
| Throughput | 8 samples per dclk cycle | 8.000 (workload, short) | 3.1 run (bench) |
| Latency | 20 dclk cycles | 19 | 3.1 run (bench) |
| Bench on RTL and both netlists | every run passes | 12 of 12 on the RTL; gate-level runs 24 of 24 | 3.1 run (bench, gatesim) |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 3.1 run |
| Coverage | 90% | 99.8% of lines, 98.5% of branches | 3.1 run |
| SRAM ports at rest, clock gating | a port clock stops only after a deselected edge; every gate opens in its cycles | 26 gates on nine runs (resets of either pin in selected cycles, flush, scan shift, rclk stopped, dclk stopped in reset); 8 of 8 mutants caught | `make gating-check`, `make gating-mutants` |
| Scan shift | every register on a chain | 7,929 flops on 16 chains, 0 wrong bits | `make scan-shift` |
| Control outputs after reset | never unknown | 3,636 checks, 0 X or Z | `make xcheck` |
| Floorplan and spare cells | the plan | pass, 768 spares tied and open | `make floorplan-final` |
| Pins and abstract | as release 3.0 | outline, 361 pins and obstructions equal; antenna figures of 335 pins differ | `make lef-compare` |
| Utilization of the final layout | (none) | 47.44% (release 3.0: 47.32%) | 3.1 run |
| Views agree with sign-off | setup slack at ss | +0.201 ns in the views session, +0.199 ns at sign-off | `make views` |

#### Fresh clone, release 3.1

`make signoff` from a fresh clone of a059c41 with an empty `build/` link
took 68 minutes 52 seconds (4,132 s, layout stages at 8 threads, while the
main tree's record run and CI shared the machine). It rebuilt the
synthesized netlist and the final DEF equal to
[runs/release_3.1.sha256](runs/release_3.1.sha256) (`make release-check`:
both OK), and its sign-off run ended **SIGNOFF PASS**, 30 checks passed,
the record check comparing 18 figures with the main tree's run within its
bounds, and the lock check not applicable, since the clone has no lock
folder beside it. Its own checks gave the main tree's results: the clock
report failed only its three tclk rows at ss, hold buffers 0.824%, all 16
chains, the four-state check, the read data hold at three corners and the
floorplan check passed, so the make exited with status 2 on the listed
miss. Excerpt:
[runs/sram_port_rest/signoff_fresh_clone.txt](runs/sram_port_rest/signoff_fresh_clone.txt).

CI: `.ci/run` in a fresh clone of commit 7b769b5 with HOME unset passed 10
of 10 steps in 587 s.

#### Closed and open, release 3.1

Closed: the port rule (RTL, specification, checker, runs and mutants, review
rows Q1 to Q15 with their fixes); the read data arc in every view and the
hold check of release 3.0's layout, seen to fail; the fix by delay on the
read data nets; the layout in the frozen outline with release 3.0's pins
and abstract; the sign-off run and the own checks above; views, release
sums and integration notes. The placement region for the descriptor table
was tried twice more and not kept (both trials overflowed the global route).

Open in release 3.1:

- tclk insertion at ss, 4.945 ns against 3.5 ns (release 3.0: 4.838 ns),
  the listed miss in [signoff/pending](signoff/pending), not reopened. The
  dclk tree's latest register, a bank 2 read register, arrives 91 ps later
  than in release 3.0.
- The held word line and the port's rest state rest on no circuit
  simulation, and none is kept; the design no longer relies on one. The
  read data's change after a rising edge is timed with a 0 ns arc, an
  estimate that no measurement of the macro supports or refutes.
- The descriptor table and part of the reader still sit south of the macro
  row.
- A stop of rclk in its high phase, capture mode, resets during scan shift
  and the switching of `test_mode` are covered by integration rules, not by
  a run; metal density and the SRAMs' insides are not checked.

### Release 3.0

The make targets that this section names are those of commit 28fe559,
from which release 3.0 is rebuilt.

Release 3.0 is an all-layer revision that brings the block's power on the
testbench's workload run from 114.3 mW (release 2.1) to 69.6 mW, against
a goal of 85 mW, and carries release 2.1's FULL_SCALE bit in the base
sources. Nothing changes at the pins or in the register map.

- Every SRAM port is clocked through a clock gate of its own, enabled by the
  port's registered enable, so a macro's clock runs only in the cycles in
  which it is written or read (3.4% and 2.9% of them on the workload). The
  macros' Liberty power, 32.6 mW in release 2.1, is now 1.2 mW (estimates
  from the macro's typical model).
- The joiner's five pipeline stages and its word queue have clock gates of
  their own, opened when a word moves (12.7% and 13.7% of the cycles).
- The FULL_SCALE change, made in metal only in release 2.1, is now in the
  model, the testbench and the RTL, and its registers are ordinary scanned
  flops, so the capture masking of release 2.1 falls away.
- The layout keeps the outline, floorplan, 32 spare groups and pins of
  release 2.0. The tree stage places each SRAM gate beside its macro's
  clock pin and pads it to its registers, the scan chains cross the macro
  row once, and the routed repair stage repeats its repair on the extracted
  wires until no limit is broken.

The plan, the trials and what each measure gained are in
[runs/power_recovery.rst](runs/power_recovery.rst), the generated power
tables in [runs/power_3.0.rst](runs/power_3.0.rst) and
[runs/power_compare_3.0.rst](runs/power_compare_3.0.rst), and the specification's
section Clock gating says where the clocks are gated.

Release 3.0 is commit 28fe559, and the commits after it change only
documents. Its synthesized netlist and final DEF have the sums in
[runs/release_3.0.sha256](runs/release_3.0.sha256), which `make
release-check` compares with a rebuild.

#### Targets and results, release 3.0

"3.0 run" is the sign-off run `signoff run signoff/batiste_fst.toml
--record` of the main tree on the release layout (folder
`build/signoff/batiste_fst`, **SIGNOFF PASS**, 30 checks passed, with
frozen, rebuilt, levels and record not applicable). The `make` targets are
the project's own checks on the same layout. Excerpts are in
[runs/power_recovery/](runs/power_recovery/signoff_main_tree.txt).

| Target | Limit | Result | Run |
|---|---|---|---|
| Power on the workload run, typical corner, 5 mW a macro included | at most 85 mW | **69.569 mW** (release 2.1: 114.319 mW) | 3.0 run (power, goals) |
| Setup at ss_100C_1v60, 5% OCV, func and shift | slack >= 0 | +0.481 ns (func), +19.672 ns (shift) | 3.0 run |
| Hold at ss, tt and ff, both modes, SRAM pins included | slack >= 0 | +0.114 ns worst (ff) | 3.0 run |
| Clock-gating checks | slack >= 0 | met | 3.0 run (slack) |
| Port budgets | as written | met | 3.0 run (constrained, sdc) |
| Slew and capacitance | the library's limits | met at every corner | 3.0 run (electrical) |
| DRC, LVS, antennas | clean | 0 markers, LVS match, 0 nets over | 3.0 run |
| Equivalence with the synthesized netlist and the RTL | proved | equiv 6 of 6, rtl 7 of 7; 809 of 24,482 compare points rest on 20,000 random cycles | 3.0 run (equiv, rtl) |
| Hold buffers | under 8% of cell area | 0.953% (1,082 buffers) | `make hold-buffers` |
| Clock skew per domain, func | 0.6 ns | rclk 0.392, dclk 0.411, cfgclk 0.398 ns at ss | `make clock-report` |
| Insertion delay, func, SRAM pins counted | 3.5 ns | rclk 2.679, dclk 3.346, cfgclk 3.090 ns at ss | `make clock-report` |
| Insertion delay, tclk in shift | 3.5 ns | **4.838 ns at ss** on the dclk tree (open; release 2.1: 4.797); 2.625 at tt, 1.730 at ff | `make clock-report` |
| SRAM port gates | macro pins with their registers | dclk pins inside the registers' range; two far rclk write ports 0.20 and 0.25 ns after the latest rclk register | `make clock-report` (gate table) |
| Static IR drop | 3% per rail | 0.062% on vccd1, 0.046% on vssd1 (estimate) | 3.0 run (ir) |
| Throughput | 8 samples per dclk cycle | 8.000 (workload, short) | 3.0 run (bench) |
| Latency | 20 dclk cycles | 19 | 3.0 run (bench) |
| Bench on RTL and both netlists | every run passes | 12 of 12 on the RTL; gate-level runs 24 of 24, `fullscale` included | 3.0 run (bench, gatesim) |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 3.0 run |
| Coverage | 90% | 99.8% of lines, 98.5% of branches | 3.0 run |
| Clock gating | every gate opens exactly in its enabled cycles | 26 gates on three runs; 3 of 3 mutants caught | `make gating-check`, `make gating-mutants` |
| Scan shift | every register on a chain | 7,921 flops on 16 chains, 0 wrong bits | `make scan-shift` |
| Control outputs after reset | never unknown | 3,636 checks, 0 X or Z | `make xcheck` |
| Floorplan and spare cells | the plan | pass, 768 spares tied and open | `make floorplan-final` |
| Pins and abstract | as release 2.1 | outline, 361 pins and obstructions equal; antenna figures of 306 pins differ | `make lef-compare` |
| Utilization of the final layout | (none) | 47.32% (release 2.1: 47.02%) | 3.0 run |
| Views agree with sign-off | setup slack at ss | +0.480 ns in the views session, +0.481 ns at sign-off | `make views` |

#### Fresh clone, release 3.0

`make signoff` from a fresh clone of 28fe559 with an empty `build/` link
took 45 minutes 15 seconds (2,715 s, layout stages at 8 threads). It
rebuilt the synthesized netlist and the final DEF equal to
[runs/release_3.0.sha256](runs/release_3.0.sha256) (`make release-check`:
both OK), and its sign-off run ended **SIGNOFF PASS**, 30 checks passed,
the record check comparing 18 figures with the row of the main tree's run
within its bounds, and the lock check not applicable, since the clone has
no lock folder beside it. Its own checks gave the main tree's results: the
clock report failed only its three tclk rows at ss, hold buffers 0.953%, all
16 chains and the four-state check passed, and the floorplan check passed,
so the make exited with status 2 on the listed miss. Excerpt:
[runs/power_recovery/signoff_fresh_clone.txt](runs/power_recovery/signoff_fresh_clone.txt).

CI: `.ci/run` in a fresh clone of commit 9f5fec8 with HOME unset passed 10
of 10 steps in 478 s (commit 34399c8: 10 of 10 in 623 s).

#### Closed and open, release 3.0

Closed: the power goal (69.569 mW against 85 mW); the FULL_SCALE change in
the model, testbench and RTL, with the locked testbench equal to the
repository's; every register on a scan chain; the analysis and plan, its
review (rows P1 to P5) and the gating checker that row P1 asked for; the
layout in the frozen outline with release 2.1's pins and abstract; the
sign-off run and the own checks above; views, release sums and integration
notes.

Open in release 3.0:

- tclk insertion at ss, 4.838 ns against 3.5 ns (release 2.1: 4.797 ns),
  the listed miss in [signoff/pending](signoff/pending), not reopened. The
  dclk tree's latest register arrives 58 ps later than in release 2.1.
- The macro's word line stays on while a gated port's clock is stopped
  after a selected edge (review row P2), checked only by a one-cell circuit
  simulation; the read data's hold after back-to-back reads of one bank
  (row P3) is not covered by any check.
- The descriptor table and part of the reader sit south of the macro row,
  so more nets cross it than in release 2.1; the routed repair's extra
  rounds carry them. A placement region that held them north overflowed
  the global route and was not kept.
- The gates' test enable is not exercised by any bench run, capture mode is
  not timed, and metal density and the SRAMs' insides are not checked.

### Release 2.1

The make targets that this section names are those of commit 05d2661,
from which release 2.1 is rebuilt.

Release 2.1 adds IRQ_STATUS bit 3, FULL_SCALE: every output word that
leaves with a lane at +127 or at the low limit of its range (-127 with
SYMMETRIC at 1, -128 with SYMMETRIC at 0) sets it, and IRQ_ENABLE bit 3
passes it to `irq` (interface, section Full-scale status). It is made in
metal only on the routed release 2.0 database, from the spare cells: every
cell of release 2.0 keeps its master and place, every layer below mcon is
unchanged, via3 to met5 are unchanged, and the LEF is byte-identical to
release 2.0's. The patches of the model, testbench and RTL, their tests and
the layout stage are in [eco/eco2](eco/eco2/README.rst); the run record
with the mapping, the trial routes and layouts, the mask table and the
comparison with release 2.0 is [runs/eco2.rst](runs/eco2.rst).

![Release 2.1 layout with the spare groups marked: green gave cells to the change, red did not](runs/eco2/spare_groups.png)

Release 2.1 is commit 05d2661: it holds the gate list, the assignment, the
layout scripts and the sign-off configuration that built and judged the
layout below. The commits after it add the clock report's table of leaves
with new sinks (df802df) and documents. `make signoff` was run once from a
fresh clone of 05d2661 with an empty `build/` link (section Fresh clone
below); its rebuilt release 2.0 netlist and DEF matched the release sums,
and its release 2.1 DEF and netlist equal the sums in
[runs/release_2.1.sha256](runs/release_2.1.sha256).

#### Targets and results, release 2.1

"2.1 run" is the sign-off run `signoff run signoff/batiste_fst_eco2.toml
--record` of the main tree (folder `build/signoff/batiste_fst_eco2`,
**SIGNOFF PASS**, 31 checks); the fresh clone's run of the same
configuration gave the same figures. The `make` targets are the project's
own checks on the same layout, in the main tree (identical DEF and netlist)
and in the fresh clone.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, func and shift | slack >= 0 | +0.442 ns (func), +19.687 ns (shift) | 2.1 run |
| Hold at ss, tt and ff, both modes | slack >= 0 | +0.111 ns worst (ff) | 2.1 run |
| Port budgets | as written | met; port-register skew 0.218 ns at most | 2.1 run |
| Metal-only change | cells added, removed, resized, moved 0; rerouted nets at most 235, set from the change's nets before the first whole run | 0, 0, 0, 0; 235 nets rerouted | 2.1 run (goals, frozen) |
| Frozen layers | ports, pins, outline, placement, base layers, clock tree; via3 to met5 unchanged | 12 of 12; the five new clock sinks listed | 2.1 run (frozen) |
| Masks below mcon | unchanged | empty XOR on every base layer; mcon, met1, via, met2, via2, met3 changed | `make eco2-masks` |
| LEF | byte-identical to release 2.0's | identical; 361 of 361 pins in LEF, DEF and GDS | `make eco2-lef-check` |
| Antennas on the new nets | the rule | 0 nets over | 2.1 run (antenna) |
| Slew and capacitance | the library's limits | met at every corner | 2.1 run (electrical) |
| Hold buffers | under 8% of cell area | 0.849% (984 buffers), unchanged | `make eco2-hold-buffers` |
| Clock skew per domain, func | 0.6 ns | rclk 0.410, dclk 0.436, cfgclk 0.418 ns at ss | `make eco2-clock-report` |
| Insertion delay, func | 3.5 ns | rclk 2.973, dclk 3.288, cfgclk 3.208 ns at ss | `make eco2-clock-report` |
| Insertion delay, tclk in shift | 3.5 ns | **4.797 ns at ss** on the dclk tree (open; release 2.0: 4.742); 2.580 at tt, 1.680 at ff | `make eco2-clock-report` |
| New clock sinks | on existing leaves | 5 flops on 4 leaves, within 2 ps of their leaves' other sinks at every corner and mode | `make eco2-clock-report` (after df802df) |
| Clock-pin slew at tt | 150 ps | 144 ps | 2.1 run |
| Utilization of the final layout | (none) | 47.02%, unchanged | 2.1 run |
| Static IR drop | 3% per rail | 0.109% on vccd1 (estimate) | 2.1 run |
| Power | (recorded) | 114.3 mW | 2.1 run |
| Throughput | 8 samples per dclk cycle | 8.000 (workload, short) | 2.1 run (testbench) |
| Latency | 20 dclk cycles | 19 | 2.1 run |
| FULL_SCALE tests | every case of the rule | `fullscale` run: every case reached, seed 6; 23 of 23 hand mutants caught | 2.1 run (bench); `make fullscale-mutants` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 2.1 run |
| Coverage | 90% | 99.8% of lines, 98.5% of branches | 2.1 run |
| Equivalence of the layout with the patched RTL | proved | 6 of 6; 812 of 24,466 compare points rest on 20,000 random cycles (release 2.0: 834) | 2.1 run (equiv, rtl) |
| Equivalence with release 2.0 | EQUIVALENT held, difference only at irq and axi_rdata[3] free | held: EQUIVALENT; free: **INCONCLUSIVE** (the tool found no partner for the five new registers) | `make eco2-equiv` |
| Scan shift | every chain | 16 chains at release 2.0's lengths, 7,916 flops, 0 wrong bits; 5 used spare flops listed unscanned | `make eco2-scan-shift` |
| Control outputs after reset | never unknown | 3,636 checks, 0 X or Z; IRQ_STATUS 0 and irq 0 after reset | `make eco2-xcheck` |
| Spare cells | used ones by instance, the rest tied and open | 127 used in 17 groups; 641 left (59 sdfrtp_1, 18 buf_8 and 564 gates) | `make eco2-floorplan` |
| Views agree with sign-off | setup slack at ss | +0.440 ns in the views session, +0.442 ns at sign-off | `make eco2-views`, 2.1 run |

#### Fresh clone, release 2.1

`make signoff` from a fresh clone of 05d2661 with an empty `build/` link
took 100 minutes 29 seconds (layout stages at 8 threads; the sign-off
command's DRC alone took 48 minutes). It rebuilt release 2.0, whose
netlist and DEF matched `runs/release_2.0.sha256` (both OK), applied the
change (route clean, the DEF and netlist of `runs/release_2.1.sha256`),
and its sign-off run passed 30 checks with lock, rebuilt and levels not
applicable, but ended **SIGNOFF FAIL** on one check, record: the figures
file `runs/signoff.csv` had no row for `batiste_fst_eco2` yet. The row is
written by a run with `--record`: the main tree then ran `signoff run
signoff/batiste_fst_eco2.toml --record` on the same layout (identical DEF
and netlist, 49 minutes), which ended **SIGNOFF PASS**, 31 checks passed,
lock included, with rebuilt, levels and record not applicable (the record
check only writes the row in such a run), and `runs/signoff.csv` holds its
row. A later run compares its figures with that row. The own checks then gave
the results above: the clock report failed its three tclk rows at ss, and
`make eco2-equiv` failed on its free half (INCONCLUSIVE), so the make ended
with status 2. CI (`.ci/run` in a fresh clone of df802df, HOME unset)
passed 10 of 10 steps in 695 s.

#### Closed and open, release 2.1

Closed: the FULL_SCALE bit and its enable in the sources, tests and
mutants; the change in metal only, with no cell added, removed, resized or
moved and via3 to met5 unchanged; the electrical, antenna, timing and
equivalence checks of the sign-off run on the 2.1 layout; the LEF unchanged;
the mask comparison, clock report with the new leaves, hold buffers, scan
shift, four-state and floorplan checks; views from the 2.1 layout; and the
fresh-clone run.

Open in release 2.1:

- tclk insertion at ss, 4.797 ns against 3.5 ns, as in release 2.0 (not
  reopened; `signoff/pending`). The change added 55 ps on the dclk tree.
- The free half of `make eco2-equiv` ends INCONCLUSIVE, so the check fails:
  the held half proves that nothing but the new registers changed, and the
  sign-off run proves the layout equal to the patched RTL, but the expected
  difference at `irq` and `axi_rdata[3]` alone is not shown by it.
- `irq` and `axi_rdata[3]` capture from unscanned bits after a shift, and
  a test program must mask both (design review row F3). Capture mode is
  not checked, as before.
- The gate-level `fullscale` run, metal density and the SRAMs' insides are
  not checked; the changes to the gate list after the design review were
  not reviewed again (record [runs/eco2.rst](runs/eco2.rst), Unchecked).


### Release 2.0

Release 2.0 is an all-layer revision of release 1.2. The FORMAT change,
which release 1.2 made by an ECO, is now in the model, the testbench and
the RTL (commits 15a152a, 52e824c and e201f76, the last with its reason:
the FORMAT change of release 1.2, design review rows E1 to E12), and the
block was laid out again from the RTL with the flow, clock plan, repair
stages and closure of release 1.1. Two things were designed in for the
metal-only fix that will follow:

- 32 groups of spare cells, 768 cells in all: two resettable scan flops,
  twenty gates of nine kinds and a `buf_8` in each group, every input on
  the group's own tie cell and every output open (specification, section
  Spare cells). The groups stand on the logic of every unit, in proportion
  to its cells, as the picture below marks them. The floorplan check in CI
  holds the plan.
- An abstract in cover style: every layer that the block uses is
  obstructed over the die, with each pin cut out, so a change that
  reroutes only internal nets leaves the LEF identical (record
  [runs/abstract_style.rst](runs/abstract_style.rst)).

Release 2.0 is commit d9829e7, and the commits after it change only
documents. `make signoff` was run once from a fresh clone of
that commit with an empty `build/` link. It took 35 minutes 29 seconds at 8
threads. It rebuilt a synthesized netlist and a final DEF identical to the
release sums (`make release-check`: both OK), and its sign-off run ended
with **SIGNOFF PASS**, 30 checks passed, the six planted faults of the
project's own checks caught and the recorded figures within 2% (the lock
check was not applicable, since the clone has no lock folder beside it).
Its own checks then gave the same clock report as the main tree, failing
only the three tclk rows at ss, 0.849% of hold buffers, 16 chains with no
wrong bit, a clean four-state check and a clean floorplan check of the
final layout, spare cells included, so the make exited with status 2. CI
(`.ci/run` in a fresh clone of the same commit, HOME unset) passed 8 of 8
steps in 411 s.

The block is **not signed off** as a whole: tclk's insertion delay in
shift at ss is 4.742 ns against 3.5 ns (release 1.2: 4.866 ns), the one
listed miss, which stays in [signoff/pending](signoff/pending).
`signoff run --release` was therefore not run. The run record is
[runs/all_layer_revision.rst](runs/all_layer_revision.rst), with the
before-and-after table against release 1.2.

![Release 2.0 layout with the 32 spare groups marked in red](runs/all_layer_revision/spare_groups.png)

The synthesized netlist and the final DEF of release 2.0 are the base of
the next metal-only change. Their SHA-256 sums are in
[runs/release_2.0.sha256](runs/release_2.0.sha256), and `make
release-check`, which `make signoff` runs, compares a rebuild with them
(`sha256sum --check`). A rebuild that differs in any byte is not the
released base.

#### Release 2.0 targets and results

Every figure is from the release 2.0 layout in `build/flow/final`. "Release
2.0 run" is the sign-off run of the main tree (`signoff run
signoff/batiste_fst.toml --record`, folder `build/signoff/batiste_fst`),
and the `make` targets are the project's own checks on the same layout.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, func and shift | slack >= 0 | +0.464 ns (func) | release 2.0 run |
| Hold at ss, tt and ff, both modes, SRAM pins included | slack >= 0 | +0.111 ns worst (ff) | release 2.0 run |
| Port budgets (fe_, ts_ 6.0 ns; det_ 5.7 ns; det_credit 6.3 ns; axi_ 10.2 ns) | as written | met; port-register skew 0.215 ns at most | release 2.0 run |
| Hold buffers | under 8% of cell area | 0.849% (984 buffers, 4,990 um2) | `make hold-buffers` |
| Clock skew per domain, func | 0.6 ns | rclk 0.408, dclk 0.434, cfgclk 0.418 ns at ss | `make clock-report` |
| Clock skew, tclk in shift | 0.6 ns | 0.434 ns at most per tree | `make clock-report` |
| Insertion delay, func | 3.5 ns | rclk 2.971, dclk 3.280, cfgclk 3.203 ns at ss | `make clock-report` |
| Insertion delay, tclk in shift | 3.5 ns | **4.742 ns at ss** on the dclk tree (open); 2.547 at tt, 1.662 at ff | `make clock-report` |
| Clock-pin slew at tt | 150 ps | 144 ps | release 2.0 run |
| Utilization at the floorplan | 45% | 45.30% in the frozen outline | `make check` |
| Utilization of the final layout | (none) | 47.02%, of which the spare cells 0.10 points | release 2.0 run |
| Die area | 6,681,600 um2 at most | 6,681,564 um2 | release 2.0 run (goal) |
| Static IR drop | 3% per rail | 0.109% on vccd1, 0.081% on vssd1 (estimate) | release 2.0 run |
| Throughput | 8 samples per dclk cycle | 8.000 over backlogs, short fragments included, under the format rule | release 2.0 run (testbench `workload`, `short`) |
| Latency | 20 dclk cycles | 19 (seed 1), both zones, all offsets | release 2.0 run |
| Size | about 37,000 cells | 44,589 cells at synthesis, 44,152 without buffers and ties; 768 spare cells added by the layout, not counted | release 2.0 run |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20; 9 of 9 hand mutants of the FORMAT logic caught | release 2.0 run; `make format-mutants` |
| Coverage | 90% | 99.8% of lines, 98.5% of branches | release 2.0 run |
| Scan shift | every chain | 16 chains, 7,916 flops, 0 wrong bits; 64 spare flops on no chain | `make scan-shift` |
| Control outputs after reset | never unknown | 3,636 checks, 0 X or Z | `make xcheck` |
| Spare cells | the specification's plan | 32 of 32 groups, 768 cells, every input tied, no output connected, all fixed, worst 38.41 um from the target on the final DEF | `make floorplan-final` |
| Compare points on random cycles | (recorded) | 834 of 24,451 (release 1.2: 811) | release 2.0 run (rtl) |
| Views agree with sign-off | setup slack at ss | +0.462 ns in the views session, +0.464 ns at sign-off | `make views`, release 2.0 run |
| Abstract | pins only, cover obstructions | 361 pins, 1,434 obstruction rectangles, 0.29 MB (release 1.2: 507,962 shapes, 22.5 MB) | `make views` |
| Rebuild equals the release | SHA-256 of netlist and DEF | identical: both sums OK in the fresh-clone run | `make release-check` |

Timing and IR figures on SRAM paths rest on derated views of a typical-only
macro model and are estimates (the SRAM views, and the record SRAM view
figures). The throughput holds for streams that keep the specification's
format rule: sectors of at least eight words and at most eight fragments,
wedges at least eight words apart.

#### Release 2.0 closed and open

Closed in release 2.0: the FORMAT change in the base sources with no other
RTL change; main's build without the eco1 patches and CI without the two
steps for the patched copy; the spare cells, their plan in the
specification and the floorplan check that holds it (seen to fail on a
connected spare output and on a moved group); the cover abstract; the
layout, sign-off and own checks above; the views from the new layout; and
the release sums.

Open in release 2.0:

- tclk insertion at the slow corner, 4.742 ns against 3.5 ns (release 1.2:
  4.866 ns, not reopened). Every tclk register is reached through a
  functional tree behind its root mux, and the dclk tree takes about 3.3 ns
  from its mux input, which leaves too little for the 4.0 mm from the west
  test pin. The budget, the runs and the design review's rows C1 to C10
  are in the specification (Clocks and modes), the record Test clock
  delivery and the design review.
- No metal-only change has yet been made on the spare cells, so the way
  the specification gives to clock and reset a spare flop is untried, and
  no chip-level route into the cover abstract was tried.
- Unchecked, as before: metal density, capture mode and the inside of the
  SRAMs.

### Release 1.2

Release 1.2 changed the function by an ECO on the routed release 1.1
layout: the register FORMAT at offset 0x020 (bit SYMMETRIC, reset 1), with
the lanes' samples saturating to -127 .. 127 by default. The patches, their
tests and the ECO's steps are in [eco/eco1](eco/eco1/README.rst), and the
run record is [runs/eco1.rst](runs/eco1.rst). The ECO added 378 cells (269
of them the patch), removed 186, resized and moved none, and rerouted 2,184
nets.

Release 1.2 **missed the rerouted-nets bound that was set before its run**:
the goal `nets_rerouted` of `signoff/batiste_fst_eco1.toml` was set at
1,000 from the patch's own nets, the first whole run measured 2,184, and
the bound was then raised to 2,880 (5% of the block's nets), against which
the later runs passed. In later ECOs a bound set before the run stays, and
a miss is listed as a miss with its cause. The cause here was the router,
which moved the wires of neighbouring nets while it routed the 737 nets
whose pins the patch changed.

`make signoff` from a fresh clone of 21169d8 took 57 minutes 37 seconds at
8 threads. It rebuilt release 1.1's netlist and DEF, which matched their
sums, applied the ECO, and its sign-off run ended with SIGNOFF PASS, 31
checks. The own checks failed on the three tclk rows at ss (4.866 ns on
the dclk tree) and on the comparison of the abstract with release 1.1's,
which differed in `scan_out[13]`'s antenna figures and in the routed metal
that the old abstract carried. CI there passed 10 of 10 steps in 710 s.

![Release 1.2 layout with the ECO's added cells in red and removed cells in blue](runs/eco1/eco_cells.png)

### Release 1.1

Release 1.1 changes the clock distribution and the hand-off views, with the
RTL of release 1.0 (commit f8e74f4). The tclk line is made of clkinv_16
stages and feeds the rclk mux at its end, taps with more than 300 registers
are split, and fan lines over 2.4 mm get a repeater halfway. tclk's insertion
delay in scan shift at ss_100C_1v60 fell from 5.963 to 4.865 ns, and dclk's
from 3.496 to 3.355 ns. The hand-off views are now timed on sign-off's
extraction, and the LEF declares only the supply pins that the layout has.

The sign-off command's run on the release layout (`signoff run
signoff/batiste_fst.toml --record`, record
[runs/release_signoff.rst](runs/release_signoff.rst)) ends with **SIGNOFF
PASS**, 30 checks passed, the planted faults of the project's own checks
included. The block is **not signed off** as a whole, because tclk's
insertion delay in shift at the slow corner is 4.865 ns against 3.5 ns
(`make clock-report`). Thirteen layouts of four plans were built to close it
(record [runs/tclk_delivery.rst](runs/tclk_delivery.rst)), and the
specification's section Clocks and modes derives the floor of each plan
with the test pins on the west edge. The item stands in [signoff/pending](signoff/pending),
so `signoff run --release` was not run.

Release 1.1 is commit 82eab8d, and the commits after it change only
documents. `make signoff` was run once from a fresh clone of that commit
with an empty `build/` link. It took 38 minutes 51 seconds at 8 threads,
rebuilt a netlist and a final DEF identical to the ones behind this README,
ended its sign-off run with SIGNOFF PASS (30 checks, the recorded figures
compared within 2%), and stopped with exit status 2 because the own clock
report fails on the three tclk rows at ss, as listed. Its own checks gave
the same clock report, 0.961% of hold buffers, 16 chains and a clean
four-state check. The lock check was not applicable there, since the clone
has no lock folder beside it.

### Release 1.0

Release 1.0 is commit f8e74f4. Its figures are in the record
[runs/release_signoff.rst](runs/release_signoff.rst).

## What the sign-off run leaves out

The sign-off run passes with notes that narrow what it proves. The release
3.1 run printed these, as the release 2.0, 2.1 and 3.0 runs did, with 830
of 24,506 compare points on random cycles (release 3.0: 809 of 24,482):

- Its two equivalence checks, of the layout against the synthesized netlist
  and against the RTL, compare only with `scan_en` and `test_mode` at 0, and
  leave out the 16 scan outputs (`scan_out[0]` to `scan_out[15]`). The scan
  chains are checked only by shifting through them (`make scan-shift`).
- The check against the RTL is not a full proof. The run printed "834 of
  24451 compare points rest on 20000 random cycles" (release 1.2: 811,
  release 1.1: 814, release 1.0: 929). These are register next states,
  most of them in the joiner, and the random part found 0 differences in 64
  runs of 20,000 cycles. Against the synthesized netlist every register was
  proved.
- DRC and LVS treat the eight SRAMs as black boxes, so nothing inside
  `sky130_sram_2kbyte_1rw1r_32x512_8` is checked.
- Metal density is not checked.
- Power comes from a simulation without cell delays, so glitch power is
  left out, and the SRAMs' power is what their typical Liberty model and
  the 5 mW allowance state, so the power figure is an estimate.

The spare cells needed no entry in the sign-off configuration. The run
passed them in every check: their outputs are open, so no net has a
second driver or no load, and their inputs sit on tie nets, so the timer
sees constants and the equivalence checks see no new output.

The project's own equivalence step (`make ci`, step `equiv`) does not close
these points. It compares the placed netlist with the RTL at the outputs
and at the pins of the eight SRAMs, with `scan_en` at 0, `test_mode` free
and the scan outputs removed. It does not pair registers, and it checks the
placed netlist rather than the routed one. The register points that rest
on random cycles therefore remain unproven one by one.

## Using the repository

You need the installed tools of the design machine: the sign-off command
`signoff`, which is the project's sign-off, the synthesis, layout, simulation
and equivalence tools listed with their versions in [tools/](tools/README.rst),
OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A PDK in `$PDK_ROOT`,
Verilator, KLayout and Python 3 (and ngspice and Magic for `scripts/mtbf.py`).

| Command | What it does |
|---|---|
| `make ci` | the test command (10 steps, 819 s in a fresh clone of commit b10340e with HOME unset): model self-test, sign-off of lock, design, bench, coverage and mutants in the standard configuration and of lock, design and bench in the fast one, the FULL_SCALE hand mutants, the clock gating checks and their mutants, the flow to placement with its checks, equivalence of the placed netlist, early sign-off of both configurations and the floorplan check with the spare cells |
| `make final` | synthesis, floorplan, placement with the spare cells, clock trees, routing, the routed repair stage, the antenna stage, fill and GDS into `build/flow/final/`, all against the fast grade (`GRADE=fast`; about 5 minutes at 8 threads) |
| `make views` | the hand-off views into `build/handoff/` (fast grade) and `build/handoff/standard/` (the standard grade's constraints and timing views), and their read-back |
| `make signoff` | the layout from a clean checkout to GDS, views and pictures, `signoff run signoff/batiste_fst.toml` and `signoff run signoff/batiste_fst_fast.toml`, the own checks, the read data hold check, the latency crossing check, the floorplan check and the comparison with the release sums |
| `make own-checks` | clock insertion and skew with the SRAM port gates, hold-buffer share, scan shift and four-state checks on the final layout, and the reset edge check on the RTL (`make reset-edges`) |
| `make floorplan-final` | the floorplan check, spare cells included, on the final DEF |
| `make release-check` | the rebuilt netlist and final DEF against [runs/release_4.2.sha256](runs/release_4.2.sha256) |
| `make latency-crossing` | the fill count's crossing into its synchronizer against each grade's latency limit at three corners, on a sign-off run's extraction, with the derates and each grade's uncertainty (`make latency-crossing-faults` runs it on four faults) |
| `make read-hold` | the read registers' hold and half-cycle setup from the SRAM read ports at three corners, on a sign-off run's extraction |
| `make gating-check`, `make gating-mutants` | the clock gating checker with the SRAM port rule on nine bench runs, and its eight mutants |
| `make lef-compare` | the abstract against release 3.1's (outline, pins, obstructions) |
| `make release-compare` | the tables of release 4.0 against release 3.1 in both grades, power by group, unit and clock domain included |
| `make release-compare-4.1` | the power tables of release 4.1 against release 4.0's record runs in both grades, and the fast grade's power by clock domain |
| `make handoff-docs` | the generated tables of the integration notes and the analysis records |
| `make spare-table`, `make spare-picture` | the table of spare groups in the integration notes and the picture with the groups marked |
| `make fullscale-mutants`, `make format-mutants` | the 23 hand mutants of the FULL_SCALE logic in `tests/mutants/fullscale` (in CI) and the nine of the FORMAT logic in `eco/eco1/mutants` (outside CI) against the base RTL |
| `make model` | the protocol model of the fragment order and flush (outside CI) |

Make `build/` a link to a folder on a large disk before the first run. A stage
is redone only when the content of its inputs changes.

Hand-off views in `build/handoff/`: `batiste_fst.gds` (SRAM layouts merged),
`batiste_fst.def`, `batiste_fst.lef` (cover style), `batiste_fst_<corner>.lib` and
`batiste_fst_<corner>.spef` for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
`batiste_fst.v` (no supplies), `batiste_fst.pg.v` (vccd1 and vssd1), and
`batiste_fst_<mode>_<corner>.sdc` for func and shift, all of the fast grade; the
standard grade's `.lib` and `.sdc` files are in `build/handoff/standard/`.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, number formats, output words and throughput, order rules, resets, latency, clocking, floorplan and spare cells |
| [doc/interface.rst](doc/interface.rst) | ports, registers and concurrent requests |
| [doc/integration.rst](doc/integration.rst) | integration notes: views, pins, clocks, resets, power, routing over the block, scan, spare groups |
| [doc/microarchitecture.rst](doc/microarchitecture.rst) | contracts between the units |
| [doc/verification.rst](doc/verification.rst) | testbench runs, the clock gating checks, surviving mutants, known weaknesses |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan and their fixes |
| [doc/protocol_model.rst](doc/protocol_model.rst) | the model check of the ordering protocol |
| [doc/sram_views.rst](doc/sram_views.rst) | the derated SRAM views |
| [doc/own_checks.rst](doc/own_checks.rst) | the project's own sign-off checks |
| [runs/runs.rst](runs/runs.rst) | the table of runs and their records |
| [runs/latency_crossing_4.1.rst](runs/latency_crossing_4.1.rst) | release 4.1: the latency crossing timed with sign-off's derates and uncertainty, before and after, where the time goes |
| [runs/fast_grade.rst](runs/fast_grade.rst) | release 4.0: the release 3.1 layout against the fast grade, the path classes, the RTL changes, the layout runs, the latency crossing, the release figures |
| [runs/fast_grade_compare_standard.rst](runs/fast_grade_compare_standard.rst), [runs/fast_grade_compare_fast.rst](runs/fast_grade_compare_fast.rst) | release 4.0 against release 3.1 in each grade |
| [runs/power_4.0.rst](runs/power_4.0.rst), [runs/power_4.0_fast.rst](runs/power_4.0_fast.rst), [runs/power_compare_4.0.rst](runs/power_compare_4.0.rst), [runs/power_compare_4.0_fast.rst](runs/power_compare_4.0_fast.rst), [runs/power_domains_4.0_fast.rst](runs/power_domains_4.0_fast.rst) | release 4.0: generated power tables of both grades, the comparison with release 3.1, and the fast grade's power by clock domain |
| [runs/sram_port_rest.rst](runs/sram_port_rest.rst) | release 3.1: the read data hold before and after, the choice of fix, the layout runs, the placement region trials |
| [runs/power_3.1.rst](runs/power_3.1.rst), [runs/power_compare_3.1.rst](runs/power_compare_3.1.rst) | release 3.1: generated power tables, and the comparison with release 3.0 |
| [runs/sram_port_rest_compare.rst](runs/sram_port_rest_compare.rst) | release 3.1 against release 3.0: timing, clocks, hold buffers, IR drop, wire, DRC, antennas, area |
| [runs/power_recovery.rst](runs/power_recovery.rst) | release 3.0: power analysis of release 2.1, the plan, the trials, results and before and after |
| [runs/power_3.0.rst](runs/power_3.0.rst), [runs/power_compare_3.0.rst](runs/power_compare_3.0.rst), [runs/power_2.1.rst](runs/power_2.1.rst) | release 3.0: generated power tables by group, unit, macro port and register group |
| [runs/power_recovery_compare.rst](runs/power_recovery_compare.rst) | release 3.0 against release 2.1: timing, clocks, hold buffers, IR drop, wire, DRC, antennas, area |
| [eco/eco2/README.rst](eco/eco2/README.rst) | release 2.1: the patches, their tests, the mutants and the metal-only layout stage |
| [runs/eco2.rst](runs/eco2.rst) | release 2.1: mapping, trial routes and layouts, sign-off, own checks, before and after, worst paths |
| [runs/all_layer_revision.rst](runs/all_layer_revision.rst) | release 2.0: the run record, spare plan against placement, before and after |
| [runs/abstract_style.rst](runs/abstract_style.rst) | release 2.0: the cover-style abstract |
| [eco/eco1/README.rst](eco/eco1/README.rst) | release 1.2: the patches, their tests and how the ECO was built |
| [runs/eco1.rst](runs/eco1.rst) | release 1.2: the ECO's run record |
