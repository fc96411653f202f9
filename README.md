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

STATUS_PLACEHOLDER

## Targets and results

RESULTS_PLACEHOLDER

## Using the repository

You need the installed tools of the design machine: the sign-off command
`signoff`, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts in `$FLOW_HOME`,
the sky130A PDK in `$PDK_ROOT`, Verilator, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off of lock, design, bench and mutants, the flow to placement with its checks, equivalence of the placed netlist, early sign-off and the floorplan check |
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
