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

![Routed layout of release 1.0](runs/layout_small.png)

The layout is 5,779.90 x 1,156.00 um, the outline fixed at RTL freeze, with
the macro row across the middle, the front end's pins on the south edge, the
detector's on the north edge and the register bus and test pins on the west
edge.

## Release 1.0

Release 1.0 is commit f8e74f4, and the commits after it change only
documents. The sign-off command's run on its layout (`signoff run
signoff/batiste_fst.toml --record`, record
[runs/release_signoff.rst](runs/release_signoff.rst)) ends with **SIGNOFF
PASS**, 29 checks passed. The block is **not signed off** as a whole, because
one of the project's own clock checks misses: tclk's insertion delay in scan
shift at the slow corner is 5.963 ns against 3.5 ns (tree r, `make
clock-report`). It stands in [signoff/pending](signoff/pending) with its
cause, and `signoff run --release` was therefore not run.

`make signoff` was run once from a fresh clone of commit f8e74f4 with an
empty `build/` link. It took 35 minutes 28 seconds at 8 threads, rebuilt a
netlist and a final DEF identical to the ones behind this README, ended its
sign-off run with SIGNOFF PASS (29 checks, the recorded figures compared
within 2%), and stopped with exit status 2 because the own clock report fails
on tclk, as listed. The lock check was not applicable there, since the clone
has no lock folder beside it.

### What the sign-off run leaves out

The sign-off run passes with notes that narrow what it proves. Both runs
above printed the same notes and figures:

- Its two equivalence checks, of the layout against the synthesized netlist
  and against the RTL, compare only with `scan_en` and `test_mode` at 0, and
  leave out the 16 scan outputs (`scan_out[0]` to `scan_out[15]`). The scan
  chains are checked only by shifting through them (`make scan-shift`).
- The check against the RTL is not a full proof. The run printed "929 of
  24448 compare points rest on 20000 random cycles". These are register
  next states, 918 of them in the joiner (776 in the lanes, 92 in the word
  queue), 7 in the register slave's read data and 4 in the flush control's
  status entries. The random part found 0 differences in 64 runs of 20,000
  cycles.
- DRC and LVS treat the eight SRAMs as black boxes, so nothing inside
  `sky130_sram_2kbyte_1rw1r_32x512_8` is checked.
- Metal density is not checked.

The project's own equivalence step (`make ci`, step `equiv`) does not close
the 929 points. It compares the placed netlist with the RTL at the outputs
and at the pins of the eight SRAMs, with `scan_en` at 0, `test_mode` free
and the scan outputs removed. It does not pair registers, and it checks the
placed netlist rather than the routed one. In the fresh-clone CI run of
commit 66e8f5c, which has the RTL of release 1.0, it passed with exit status
0 and reported the registers as free, not paired one to one. The 929
register points therefore remain unproven one by one, in the routed layout
and in the placed netlist alike.

## Targets and results

Every figure is from the layout of commit f8e74f4 unless the row says
otherwise. "Release run" is the sign-off run above, and the `make` targets
are the project's own checks on the same layout.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, func and shift | slack >= 0 | +0.406 ns (func) | release run |
| Hold at ss, tt and ff, both modes, SRAM pins included | slack >= 0 | +0.061 ns worst | release run |
| Port budgets (fe_, ts_ 6.0 ns; det_ 5.7 ns; det_credit 6.3 ns; axi_ 10.2 ns) | as written | met; port-register skew 0.28 ns at most (ss) | release run |
| Hold buffers | under 8% of cell area | 1.285% (1,428 buffers, 7,481 um2) | `make hold-buffers` |
| Clock skew per domain, func | 0.6 ns | rclk 0.409, dclk 0.540, cfgclk 0.391 ns at ss | `make clock-report` |
| Clock skew, tclk in shift | 0.6 ns | 0.540 ns at most per tree | `make clock-report` |
| Insertion delay, func | 3.5 ns | rclk 3.207, dclk 3.496, cfgclk 3.347 ns at ss | `make clock-report` |
| Insertion delay, tclk in shift | 3.5 ns | **5.963 ns at ss** on tree r (open); 3.221 at tt, 2.101 at ff | `make clock-report` |
| Clock-pin slew at tt | 150 ps | 131 ps | release run |
| Utilization at the floorplan | 45% | 45.27% in the frozen outline (44.94% at freeze) | floorplan log |
| Die area | 6,681,600 um2 at most | 6,681,564 um2 | release run (goal) |
| Static IR drop | 3% per rail | 0.109% on vccd1, 0.081% on vssd1 (estimate) | release run |
| Throughput | 8 samples per dclk cycle | 8.000 over backlogs, short fragments included, under the format rule | testbench `workload`, `short` |
| Latency | 20 dclk cycles | 19 (seed 1), 20 (seed 21), both zones, all offsets | release run (seed 1), testbench `workload` (seed 21) |
| Size | about 37,000 cells | 44,025 at synthesis, 43,591 without buffers and ties | release run |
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

Closed in this release: dclk skew (0.660 to 0.540 ns, by balancing the clock
branches on the routed extraction, record Clock branches balanced on the
routed wires), eight samples a cycle across short fragments (a third joiner
context, record and review row T1 to T8 in the design review), the surviving
mutants (each listed in the verification plan with its reasoning), the
hand-off views with their read-back and the integration notes.

Open: tclk insertion at the slow corner. Every tclk register is reached
through a functional tree behind its root mux, the dclk tree takes about
2.8 ns at that corner, and the 2.9 mm line from the west test pin takes
1.3 ns or more, so no layout with the muxes at the roots meets 3.5 ns. The
best figure was 5.46 ns (record Test clock delivery). The dclk insertion
delay meets its limit by 4 ps only.

## Using the repository

You need the installed tools of the design machine: the sign-off command
`signoff`, which is the project's sign-off, the synthesis, layout, simulation
and equivalence tools listed with their versions in [tools/](tools/README.rst),
OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A PDK in `$PDK_ROOT`,
Verilator, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command (8 steps, 482 s in a fresh clone of commit 66e8f5c with HOME unset): model self-test, sign-off of lock, design, bench, coverage and mutants, the flow to placement with its checks, equivalence of the placed netlist, early sign-off and the floorplan check |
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
