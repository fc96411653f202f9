# Batiste-FST

Batiste-FST is the split-sector fragment stitcher of a disk-drive controller
SoC, hardened as one sky130hd block, `batiste_fst`. Servo wedges break each
sector into fragments. The block buffers the fragments on the front end's read
clock, releases them in sector order with their split states, shifts each one
by its phase difference to the sector's first fragment, interpolates the
fraction with a five-tap filter, corrects the gain through a reciprocal table
and sends one continuous 64-bit stream to the detector, eight samples a
detector cycle at 78.75 MHz. Eight 512 x 32 SRAMs hold 16,384 samples, and an
output word can hold the end of one fragment, a whole short fragment and the
start of the next.

![Routed layout of release 1.2](runs/eco1/layout_small.png)

The layout is 5,779.90 x 1,156.00 um, the outline fixed at RTL freeze, with
the macro row across the middle, the front end's pins on the south edge, the
detector's on the north edge and the register bus and test pins on the west
edge.

## Release 1.2

Release 1.2 changes the function by an ECO on the routed release 1.1
layout. The joiner's output samples now saturate to -127 .. 127 by default,
the detector's range, and the range -128 .. 127 of release 1.1 stays
selectable by the new register FORMAT at offset 0x020 (bit SYMMETRIC, reset
1). A write takes effect at a word boundary, exactly one dclk cycle after
its write response (interface, section Output format). The RTL, model and
testbench of release 1.1 stay as they are under `rtl/`, `model/` and `tb/`,
and release 1.2's changes are patches in [eco/eco1](eco/eco1/README.rst)
that the build applies to a copy. The design review of the change is rows
E1 to E12 of [doc/design_review.rst](doc/design_review.rst), and the run
record is [runs/eco1.rst](runs/eco1.rst).

`make eco` rebuilds the patched sources, synthesizes them with the release
script and copies the cones of the ten register inputs that FORMAT reaches
into the routed release database, with every release cell locked: 378 cells
added (269 of them the patch), 186 removed, none resized or moved, and
2,184 nets rerouted. `make signoff` first rebuilds release 1.1 and checks
its synthesized netlist and final DEF against the SHA-256 sums of the
release 1.1 run (`eco/eco1/release.sha256`), then applies the ECO and runs
the sign-off command on `signoff/batiste_fst_eco1.toml` and the project's
own checks on the ECO layout.

Release 1.2 is commit 21169d8, and the commits after it change only
documents. `make signoff` was run once from a fresh clone of that commit
with an empty `build/` link. It took 57 minutes 37 seconds at 8 threads. It
rebuilt release 1.1's synthesized netlist and final DEF, which matched the
release 1.1 sums (`sha256sum --check`: both OK), applied the ECO to a final
DEF identical to the one behind this README, and its sign-off run on the
ECO layout ended with **SIGNOFF PASS**, 31 checks passed, with the planted
faults of the project's own checks and the recorded figures within 2% (the
lock check was not applicable, since the clone has no lock folder beside
it). Its own checks then gave the same clock report (the three tclk rows at
ss fail, as listed below), 0.960% of hold buffers, 16 chains, a clean
four-state check, a clean floorplan check, the equivalence with release
1.1 at FORMAT 0 and its failure at 1, and all nine hand mutants caught, and
`make eco-lef-check` failed because the abstract differs from release
1.1's. The make therefore exited with status 2. CI (`.ci/run` in a fresh
clone of the same commit, HOME unset) passed 10 of 10 steps in 710 s.

The block is **not signed off** as a whole: tclk's insertion delay in shift
at ss is 4.866 ns against 3.5 ns, as in release 1.1, and the abstract is not
identical to release 1.1's (see Closed and open). The sign-off run printed
the same notes as release 1.1's: both equivalence checks compare with
`scan_en` and `test_mode` at 0 and without the scan outputs, every register
of the ECO layout was proved against the resynthesized netlist, the check
against the patched RTL rests 811 of 24,451 compare points on random cycles,
DRC and LVS treat the SRAMs as black boxes, and metal density is not
checked. `signoff run --release` was not run, since items are open.

![Release 1.2 layout with the ECO's added cells in red and removed cells in blue](runs/eco1/eco_cells.png)

## Release 1.1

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

Release 1.0 is commit f8e74f4. Its figures are in the record
[runs/release_signoff.rst](runs/release_signoff.rst).

### What the sign-off run leaves out

The sign-off run passes with notes that narrow what it proves. The release
1.1 run printed these:

- Its two equivalence checks, of the layout against the synthesized netlist
  and against the RTL, compare only with `scan_en` and `test_mode` at 0, and
  leave out the 16 scan outputs (`scan_out[0]` to `scan_out[15]`). The scan
  chains are checked only by shifting through them (`make scan-shift`).
- The check against the RTL is not a full proof. The run printed "814 of
  24448 compare points rest on 20000 random cycles" (release 1.0: 929).
  These are register next states, most of them in the joiner, and the
  random part found 0 differences in 64 runs of 20,000 cycles. The proof
  covered 7,130 of 7,944 registers' next states, and every register's clock,
  edge, reset and set. Against the synthesized netlist every register was
  proved.
- DRC and LVS treat the eight SRAMs as black boxes, so nothing inside
  `sky130_sram_2kbyte_1rw1r_32x512_8` is checked.
- Metal density is not checked.

The project's own equivalence step (`make ci`, step `equiv`) does not close
these points. It compares the placed netlist with the RTL at the outputs
and at the pins of the eight SRAMs, with `scan_en` at 0, `test_mode` free
and the scan outputs removed. It does not pair registers, and it checks the
placed netlist rather than the routed one. In the fresh-clone CI run of
commit 82eab8d it passed with exit status 0 and reported the registers as
free, not paired one to one, with the power-up state left open. The register
points that rest on random cycles therefore remain unproven one by one, in
the routed layout and in the placed netlist alike.

## Targets and results

Every figure is from the release 1.2 layout (the ECO layout in
`build/eco1/flow/final`). "Release 1.2 run" is its sign-off run (`signoff run
signoff/batiste_fst_eco1.toml --record`, folder `build/signoff/batiste_fst_eco1`),
and the `make` targets are the project's own checks on the same layout. The
release 1.1 figures are in its section above and in
[runs/release_signoff.rst](runs/release_signoff.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, func and shift | slack >= 0 | +0.463 ns (func) | release 1.2 run |
| Hold at ss, tt and ff, both modes, SRAM pins included | slack >= 0 | +0.106 ns worst (ff, both modes) | release 1.2 run |
| Port budgets (fe_, ts_ 6.0 ns; det_ 5.7 ns; det_credit 6.3 ns; axi_ 10.2 ns) | as written | met; port-register skew 0.35 ns at most (ss) | release 1.2 run |
| Hold buffers | under 8% of cell area | 0.960% (1,150 buffers, 5,578 um2) | `make eco-hold-buffers` |
| Clock skew per domain, func | 0.6 ns | rclk 0.410, dclk 0.460, cfgclk 0.409 ns at ss | `make eco-clock-report` |
| Clock skew, tclk in shift | 0.6 ns | 0.460 ns at most per tree | `make eco-clock-report` |
| Insertion delay, func | 3.5 ns | rclk 3.151, dclk 3.356, cfgclk 3.154 ns at ss | `make eco-clock-report` |
| Insertion delay, tclk in shift | 3.5 ns | **4.866 ns at ss** on the dclk tree (open); 2.638 at tt, 1.736 at ff | `make eco-clock-report` |
| Clock-pin slew at tt | 150 ps | 134 ps | release 1.2 run |
| Utilization at the floorplan | 45% | 45.27% in the frozen outline (the floorplan of release 1.1) | floorplan log |
| Die area | 6,681,600 um2 at most | 6,681,564 um2 | release 1.2 run (goal) |
| Static IR drop | 3% per rail | 0.109% on vccd1, 0.081% on vssd1 (estimate) | release 1.2 run |
| Throughput | 8 samples per dclk cycle | 8.000 over backlogs, short fragments included, under the format rule | release 1.2 run (testbench `workload`, `short`) |
| Latency | 20 dclk cycles | 19 (seed 1), both zones, all offsets | release 1.2 run |
| Size | about 37,000 cells | 44,589 at synthesis of the patched RTL, 44,152 without buffers and ties | release 1.2 run |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (patched RTL); 9 of 9 hand mutants of the new logic caught | release 1.2 run; `make eco-mutants` |
| Coverage | 90% | 99.8% of lines, 98.5% of branches (patched RTL) | release 1.2 run |
| Scan shift | every chain | 16 chains, 7,916 flops, 0 wrong bits | `make eco-scan-shift` |
| Control outputs after reset | never unknown | 3,636 checks, 0 X or Z | `make eco-xcheck` |
| ECO size | goals set from the patch | 378 cells added (at most 540), 186 removed (at most 186), 0 resized, 0 moved, 2,184 nets rerouted (at most 2,880) | release 1.2 run (frozen, goals) |
| Nothing but FORMAT changed | equal to release 1.1 with SYMMETRIC held at 0 | equivalent at 0; at 1 not equivalent on the 9 expected points | `make eco-equiv` |
| Abstract unchanged | LEF identical to release 1.1's | **not identical**: same pins and shapes, `scan_out[13]`'s antenna figures and 3,430 obstruction shapes differ (open) | `make eco-lef-check` |
| Views agree with sign-off | setup slack at ss | +0.462 ns in the views session, +0.463 ns at sign-off | `make eco-views`, release 1.2 run |

Timing and IR figures on SRAM paths rest on derated views of a typical-only
macro model and are estimates (the SRAM views, and the record SRAM view
figures). The throughput holds for streams that keep the specification's
format rule: sectors of at least eight words and at most eight fragments,
wedges at least eight words apart.

## Closed and open

Closed in release 1.2: the FORMAT register and its rule, reviewed before
the patch (rows E1 to E12); the ECO on the routed release 1.1 database with
no release cell moved or resized; sign-off of the ECO layout against the
resynthesized netlist (every register proved) and the patched RTL; the
project's own checks on the ECO layout, the FORMAT flop included in the
cfgclk tree and scan chain 5; the own equivalence run against release 1.1;
the views written again from the ECO layout; and the method of the clock
line estimates, now in the specification's section Line drivers.

Open in release 1.2:

- The LEF is not identical to release 1.1's. The pins keep their shapes,
  order and layers, but the router moved the wire of `scan_out[13]`, which
  changes that pin's antenna figures, and the obstruction section carries
  the routed metal, which the ECO's wires change (1,784 shapes added, 1,646
  removed). Holding the port nets out of the router was not tried.
- tclk insertion at the slow corner, 4.866 ns against 3.5 ns, as in release
  1.1 (4.865 ns). Every tclk register is reached through a functional tree
  behind its root mux, and the dclk tree takes 3.38 ns from its mux input,
  which leaves about 0.12 ns for the 4.0 mm from the west test pin. Muxes at
  every tap took tclk to 4.66 ns at best, but put dclk or cfgclk over 3.5 ns
  in every run, and drivers in parallel stopped the layout tool's repair.
  The budget, the runs and the design review's rows C1 to C10 are in the
  specification (Clocks and modes), the record Test clock delivery and the
  design review.

## Using the repository

You need the installed tools of the design machine: the sign-off command
`signoff`, which is the project's sign-off, the synthesis, layout, simulation
and equivalence tools listed with their versions in [tools/](tools/README.rst),
OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A PDK in `$PDK_ROOT`,
Verilator, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command (10 steps, 710 s in a fresh clone of commit 21169d8 with HOME unset): model self-test, sign-off of lock, design, bench, coverage and mutants for release 1.1 and for the patched release 1.2 sources, the hand mutants of the new logic, the flow to placement with its checks, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make final` | synthesis, floorplan, placement, clock trees, routing, the routed repair stage, fill and GDS into `build/flow/final/` (about 3 minutes at 8 threads) |
| `make views` | the hand-off views into `build/handoff/` and their read-back |
| `make handoff-docs` | the generated tables of the integration notes and the analysis records |
| `make eco` | release 1.2: the patched sources, their synthesis and the ECO on the routed release 1.1 database, into `build/eco1/flow/final/` (about 3 minutes at 8 threads) |
| `make eco-views`, `make eco-own-checks`, `make eco-equiv` | release 1.2's hand-off views, own checks and equivalence with release 1.1 |
| `make signoff` | release 1.1 from a clean checkout to GDS and views, the check of its netlist and DEF against the release sums, the ECO, then `signoff run signoff/batiste_fst_eco1.toml` and the project's own checks on the ECO layout |
| `make signoff-release` | release 1.1 alone: `signoff run signoff/batiste_fst.toml` and the own checks on its layout |
| `make own-checks` | clock insertion and skew, hold-buffer share, scan shift and four-state checks on the release 1.1 layout |
| `make model` | the protocol model of the fragment order and flush (outside CI) |

Make `build/` a link to a folder on a large disk before the first run. A stage
is redone only when the content of its inputs changes.

Hand-off views of release 1.2 in `build/eco1/handoff/`, of release 1.1 in `build/handoff/`: `batiste_fst.gds` (SRAM layouts merged),
`batiste_fst.def`, `batiste_fst.lef`, `batiste_fst_<corner>.lib` and
`batiste_fst_<corner>.spef` for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
`batiste_fst.v` (no supplies), `batiste_fst.pg.v` (vccd1 and vssd1), and
`batiste_fst_<mode>_<corner>.sdc` for func and shift.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, number formats, output words and throughput, order rules, resets, latency, clocking and floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, registers and concurrent requests |
| [doc/integration.rst](doc/integration.rst) | integration notes: views, pins, clocks, resets, power, routing over the block, scan |
| [doc/microarchitecture.rst](doc/microarchitecture.rst) | contracts between the units |
| [doc/verification.rst](doc/verification.rst) | testbench runs, surviving mutants, known weaknesses |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan and their fixes |
| [doc/protocol_model.rst](doc/protocol_model.rst) | the model check of the ordering protocol |
| [doc/sram_views.rst](doc/sram_views.rst) | the derated SRAM views |
| [doc/own_checks.rst](doc/own_checks.rst) | the project's own sign-off checks |
| [runs/runs.rst](runs/runs.rst) | the table of runs and their records |
| [eco/eco1/README.rst](eco/eco1/README.rst) | release 1.2: the patches, their tests and how the ECO is built |
| [runs/eco1.rst](runs/eco1.rst) | release 1.2: the ECO's run record |
