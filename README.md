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

![Routed layout of release 1.1](runs/layout_small.png)

The layout is 5,779.90 x 1,156.00 um, the outline fixed at RTL freeze, with
the macro row across the middle, the front end's pins on the south edge, the
detector's on the north edge and the register bus and test pins on the west
edge.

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

Every figure is from the release 1.1 layout unless the row says otherwise.
"Release run" is its sign-off run, and the `make` targets are the project's
own checks on the same layout.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, func and shift | slack >= 0 | +0.462 ns (func) | release run |
| Hold at ss, tt and ff, both modes, SRAM pins included | slack >= 0 | +0.106 ns worst (ff, both modes) | release run |
| Port budgets (fe_, ts_ 6.0 ns; det_ 5.7 ns; det_credit 6.3 ns; axi_ 10.2 ns) | as written | met; port-register skew 0.26 ns at most in func, 0.36 ns in shift (ss) | release run |
| Hold buffers | under 8% of cell area | 0.961% (1,149 buffers, 5,574 um2) | `make hold-buffers` |
| Clock skew per domain, func | 0.6 ns | rclk 0.410, dclk 0.460, cfgclk 0.408 ns at ss | `make clock-report` |
| Clock skew, tclk in shift | 0.6 ns | 0.460 ns at most per tree | `make clock-report` |
| Insertion delay, func | 3.5 ns | rclk 3.151, dclk 3.355, cfgclk 3.117 ns at ss | `make clock-report` |
| Insertion delay, tclk in shift | 3.5 ns | **4.865 ns at ss** on the dclk tree (open); 2.637 at tt, 1.736 at ff | `make clock-report` |
| Clock-pin slew at tt | 150 ps | 134 ps | release run |
| Utilization at the floorplan | 45% | 45.27% in the frozen outline (44.95% of the cells, taps and macros) | floorplan log |
| Die area | 6,681,600 um2 at most | 6,681,564 um2 | release run (goal) |
| Static IR drop | 3% per rail | 0.109% on vccd1, 0.081% on vssd1 (estimate) | release run |
| Throughput | 8 samples per dclk cycle | 8.000 over backlogs, short fragments included, under the format rule | testbench `workload`, `short` |
| Latency | 20 dclk cycles | 19 (seed 1), 20 (seed 21), both zones, all offsets | release run (seed 1), testbench `workload` (seed 21) |
| Size | about 37,000 cells | 44,025 at synthesis, 43,591 without buffers and ties (table in the specification, section Size) | release run |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | release run |
| Coverage | 90% | 99.8% of lines, 98.5% of branches | release run |
| Scan shift | every chain | 16 chains, 7,915 flops, 0 wrong bits | `make scan-shift` |
| Control outputs after reset | never unknown | 3,636 checks, 0 X or Z | `make xcheck` |

Timing and IR figures on SRAM paths rest on derated views of a typical-only
macro model and are estimates (the SRAM views, and the record SRAM view
figures). The throughput holds for streams that keep the specification's
format rule: sectors of at least eight words and at most eight fragments,
wedges at least eight words apart.

## Closed and open

Closed in this release: the views' setup slack at ss now agrees with
sign-off (+0.462 ns in both on the release layout, table Views timing in the
integration notes; the views had read +0.207 against +0.406 ns in release
1.0, because the layout tool's own extraction gives 5.9% more capacitance), the LEF declares only the supply pins that the DEF and
GDS carry, dclk's insertion margin (4 ps to 145 ps), the planned size in the
specification, and each of the project's own checks is seen to fail on a
planted fault (doc/own_checks.rst), which the release run repeats.

Open: tclk insertion at the slow corner, 4.865 ns against 3.5 ns. Every tclk
register is reached through a functional tree behind its root mux, and the
dclk tree takes 3.38 ns from its mux input, which leaves about 0.12 ns for
the 4.0 mm from the west test pin. Muxes at every tap took tclk to 4.66 ns
at best, but put dclk or cfgclk over 3.5 ns in every run, and drivers in
parallel stopped the layout tool's repair. The budget, the runs and the
design review's rows C1 to C10 are in the specification (Clocks and modes),
the record Test clock delivery and the design review.

## Using the repository

You need the installed tools of the design machine: the sign-off command
`signoff`, which is the project's sign-off, the synthesis, layout, simulation
and equivalence tools listed with their versions in [tools/](tools/README.rst),
OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A PDK in `$PDK_ROOT`,
Verilator, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command (8 steps, 449 s in a fresh clone of commit 82eab8d with HOME unset): model self-test, sign-off of lock, design, bench, coverage and mutants, the flow to placement with its checks, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make final` | synthesis, floorplan, placement, clock trees, routing, the routed repair stage, fill and GDS into `build/flow/final/` (about 3 minutes at 8 threads) |
| `make views` | the hand-off views into `build/handoff/` and their read-back |
| `make handoff-docs` | the generated tables of the integration notes and the analysis records |
| `make signoff` | everything from a clean checkout to GDS and views, then `signoff run signoff/batiste_fst.toml` and the project's own checks |
| `make own-checks` | clock insertion and skew, hold-buffer share, scan shift and four-state checks on the final layout |
| `make model` | the protocol model of the fragment order and flush (outside CI) |

Make `build/` a link to a folder on a large disk before the first run. A stage
is redone only when the content of its inputs changes.

Hand-off views in `build/handoff/`: `batiste_fst.gds` (SRAM layouts merged),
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
