# Batiste-FST

Batiste-FST is the split-sector fragment stitcher of a disk-drive controller
SoC, hardened as one sky130hd block, `batiste_fst`. Servo wedges break each
sector into fragments. The block buffers the fragments on the front end's read
clock, releases them in sector order with their split states, shifts each one
by its phase difference to the sector's first fragment, interpolates the
fraction with a five-tap filter, corrects the gain through a reciprocal table
and sends one continuous 64-bit stream to the detector, eight samples a
detector cycle at 78.75 MHz. Eight 512 x 32 SRAMs hold 16,384 samples.

![Routed layout](runs/layout_small.png)

The layout is 5,780 x 1,156 um, with the macro row across the middle, the
front end's pins on the south edge, the detector's on the north edge and the
register bus and test pins on the west edge.

## Status

The block is routed to GDS from the frozen RTL (commit d951060, with the
layout scripts of commit a4728cb). The sign-off command's run on that layout
(`signoff run signoff/batiste_fst.toml`, record
[runs/signoff_final.rst](runs/signoff_final.rst)) ends with SIGNOFF PASS, 29
checks passed: timing
in both modes at every corner, DRC, LVS, routing, antennas, the power grid,
IR drop, equivalence, crossings, the testbench, gate-level simulation,
coverage and mutants. The design is **not signed off** as a whole, because
two of the project's own clock checks miss at the slow corner and the
throughput target holds only for fragments of eight output samples or more.
Those items stand in [signoff/pending](signoff/pending) with their figures
and causes. The RTL is frozen at commit d951060: a later RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, func and shift | slack >= 0 | +0.539 ns (func), +18.99 ns (shift) | signoff_final |
| Hold at ss, tt and ff, both modes, SRAM pins included | slack >= 0 | +0.110 ns worst (shift, ff_n40C_1v95) | signoff_final |
| Port budgets (fe_, ts_ 6.0 ns; det_ 5.7 ns; det_credit 6.3 ns; axi_ 10.2 ns) | as written | met; port-register skew 0.41 ns at most | signoff_final |
| Hold buffers | under 8% of cell area | 1.22% (1,215 buffers, 6,772 um2) | `make hold-buffers`, commit a4728cb |
| Clock skew per domain | 0.6 ns | rclk 0.544, cfgclk 0.456, **dclk 0.660** ns at ss (0.375 at tt) | `make clock-report`, commit a4728cb |
| Insertion delay per domain | 3.5 ns | rclk 2.62, dclk 3.31, cfgclk 3.17 ns at ss; **tclk 5.79 ns** in shift at ss (3.14 at tt) | `make clock-report`, commit a4728cb |
| Utilization at the floorplan | 45% | 44.94% | floorplan log, commit a4728cb |
| Static IR drop | 3% per rail | 0.109% on VDD, 0.081% on VSS | signoff_final (estimate: typical-only SRAM model) |
| Throughput | 8 samples per dclk cycle | 8.000 over a backlog; fragments yielding under eight samples end their word early | testbench `+test=workload` |
| Latency | 20 dclk cycles | 19 (seed 1), 20 (seed 21), worst of both zones and all offsets | testbench `+test=workload` |
| Size | about 37,000 cells | 38,195 at trial synthesis (TAPS = 5); 40,244 logic cells after layout | runs/taps_trial.rst, signoff_final |
| Scan shift | every chain | 16 chains, 0 wrong bits | `make scan-shift`, commit a4728cb |
| Control outputs after reset | never unknown | 3,636 checks, 0 X or Z (RTL and both netlists) | `make xcheck`, commit a4728cb |

Timing and IR figures on SRAM paths rest on the derated views of a
typical-only macro model ([doc/sram_views.rst](doc/sram_views.rst)) and are
estimates.

## Using the repository

You need the installed tools of the design machine: the sign-off command
`signoff`, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts in `$FLOW_HOME`,
the sky130A PDK in `$PDK_ROOT`, Verilator, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command (8 steps, 490 s in a fresh clone of commit 0b46541): model self-test, sign-off of lock, design, bench and mutants, the flow to placement with its checks, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make final` | synthesis, floorplan, placement, clock trees, routing, fill and GDS into `build/flow/final/` |
| `make views` | hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) into `build/handoff/` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run signoff/batiste_fst.toml` and the project's own checks |
| `make own-checks` | clock insertion and skew, hold-buffer share, scan shift and four-state checks on the final layout |
| `make model` | the protocol model of the fragment order and flush (outside CI) |

Make `build/` a link to a folder on a large disk before the first run. A stage
is redone only when the content of its inputs changes.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, number formats, order rules, resets, latency, clocking and floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, registers, concurrent requests and integration notes |
| [doc/microarchitecture.rst](doc/microarchitecture.rst) | contracts between the units |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan and their fixes |
| [doc/protocol_model.rst](doc/protocol_model.rst) | the model check of the ordering protocol |
| [doc/sram_views.rst](doc/sram_views.rst) | the derated SRAM views |
| [doc/own_checks.rst](doc/own_checks.rst) | the project's own sign-off checks |
| [runs/runs.rst](runs/runs.rst) | the table of runs and their records |
