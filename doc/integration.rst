Batiste-FST integration
=======================

``batiste_fst`` is delivered as one hardened sky130hd block of 5,779.90 x
1,156.00 um. The front end connects on the south edge, the detector on the
north edge, and the register bus and test pins on the west edge. This guide
gives what you need to place, route, time and test the block in the chip.
The figures come from the final layout, and ``make handoff-docs`` writes
them into the tables included at the end. Every table names the run or
file that it was taken from.

Release 4.2
-----------

Release 4.2 mends five faults of the RTL that lost or corrupted data, in a
new layout with release 4.1's outline, pins, supplies and views. What
changes for integration:

- Resets. Inside the block, the dclk and cfgclk domains now take ``drst_n``,
  ``rrst_n`` and ``crst_n`` on the second or third rising edge of their
  clock. ``det_valid`` still drops when ``drst_n`` falls, and the AXI ready
  and valid outputs when ``crst_n`` falls. The AXI ports accept from the
  fifth rising cfgclk edge after ``crst_n`` rises (the third before), and
  FORMAT and the coefficient rows take their reset values two cfgclk edges
  later than before (Batiste-FST interface, sections Output format and
  Full-scale status).
- Latency. Each bank's fill count is published on rclk's falling edge, so
  the latency is at most 19 dclk cycles in both grades (20 before), 16 in
  the fastest zone.
- Stalls and order. The record FIFO holds 128 entries and the split FIFO
  32, and a split state that finds the descriptor table full waits in the
  split FIFO. The detector may withhold credits for at most 2,048 rclk
  cycles and only until 49 fragments whose split states came first are
  waiting (section Operation below).
- A fragment of exactly 2,048 words, and a fragment cut by a full bank,
  leave with their kept words; the cut one carries ``det_abort`` on its
  last word.
- Power. The block draws 77.140 mW at the standard grade and 81.058 mW at
  the fast grade on the workload run, the 5 mW allowance for each SRAM
  included (release 4.1: 71.896 and 75.010 mW). Budget the supply on
  these figures.
- Clocks. Stop dclk only after four rising edges in a reset (section
  Operation below).
- The synchronizers' MTBF on the release layout at ss is 2.6e9 years at
  the standard grade and 4.0e6 years at the fast grade, with every bit
  taken to change on every edge of its source clock (specification,
  section Speed grades).

Use the release 4.2 netlist, timing views, LEF and GDS. Every signal pin
stands where release 4.1 has it, on the same layers. The supply pins are
the same strap ends on the north and south edges; inside the die the
straps follow the taller core.

Release 4.1
-----------

Release 4.1 keeps release 4.0's layout, netlist, constraints and views
byte for byte and signs off the fast grade as well: the testbench now runs
each grade's own clocks, so the fast configuration's runs apply rclk at
12.121 ns beside dclk at 11.544 ns. Nothing changes for integration
except the figures below.

The block draws 71.896 mW at the standard grade and 75.010 mW at the fast
grade on the workload run, each with its grade's fastest rclk zone (75 and
82.5 MHz), the 5 mW allowance for each SRAM included. The fast grade's
figure replaces release 4.0's 73.648 mW, which was measured with rclk at
75 MHz, and the 74.130 mW estimate. Budget the fast grade's supply on
75.010 mW.

The latency of both grades is 20 dclk cycles at worst, in the 37.5 MHz
zone, as the interface states. A phase sweep in the testbench now reaches
that worst case (17 cycles in the fastest zone).

The synchronizers' MTBF on the release layout at ss is 3.6e11 years at
the standard grade and 5.4e8 years at the fast grade, with every bit taken
to change on every edge of its source clock (specification, section Speed
grades).

A fragment copies its coefficient row on the third dclk edge after the
fragment setup accepts it, which the context store can hold back while it
is full (interface, section Concurrent requests). The rule for software is
unchanged: rewrite rows after a flush and before the next START_SECTOR
write.

Release 4.0
-----------

Release 4.0 is one layout sold in two speed grades. The standard grade is
release 3.1's: dclk 78.75 MHz, rclk up to 75 MHz, cfgclk dclk / 2. The fast
grade runs dclk at 86.625 MHz (11.544 ns), rclk up to 82.5 MHz (12.121 ns)
and cfgclk at 23.088 ns, edge-aligned with dclk. Nothing changes at the
pins or in the register map, and the port budgets stay in ns in both
grades, so a neighbour that meets release 3.1's budgets meets both.

Time the block with the constraints of the grade that you run it at. The
hand-off folder holds the fast grade's constraints and timing views beside
the abstract, netlists and layout (``build/handoff``), and the standard
grade's constraints and timing views in ``build/handoff/standard``. The
source constraints take the grade from ``GRADE`` (``standard`` or
``fast``) in ``constraints/grade.sdc``; the sign-off configurations are
``signoff/batiste_fst.toml`` and ``signoff/batiste_fst_fast.toml``.

Both grades meet setup and hold in both modes at every corner on the
release layout, with the clock-gating checks. The views' worst setup slack
at ss is +0.048 ns in both grades, as at sign-off, on the fill
count's crossing, whose 1.6 ns bound does not depend on the grade; the
dclk paths keep +1.298 ns at the standard grade and +0.179 at the fast
one. The block draws 71.839 mW at the standard grade and 73.648 mW at the
fast grade on the workload run, with rclk at 75 MHz in both, the 5 mW
allowance for each SRAM included; with the rclk domain scaled to 82.5 MHz
the fast grade comes to 74.130 mW (specification, section Speed
grades).

At the fast grade, TIMEOUT's reset value of 1,024 dclk cycles lasts
11.8 us; write a larger value if you want release 3.1's 13 us. A write to
COEF while fragments are between their release and their last output word
can reach them (interface, section Concurrent requests): rewrite rows
after a flush and before the next START_SECTOR write. The rules for
stopping rclk and dclk and for parking a channel are release 3.1's and
hold in both grades.

Use the release 4.0 netlist, timing views, LEF and GDS. The abstract has
release 3.1's outline, pins and obstructions; only the antenna figures of
334 pins differ (``make lef-compare``), so a chip floorplan that holds the
release 3.1 abstract needs no change, but the chip's antenna check must
read the new figures.

Release 3.1
-----------

Release 3.1 is an all-layer revision of release 3.0 that brings every SRAM
port to rest after use and times the read data's hold against the macro's
output change. Nothing changes at the pins, in the register map or in the
timing that the pins see.

Each SRAM port's clock gate now stays open for one more edge after every
selected cycle, so a port clock stops only after a deselected edge and the
macro rests with no word line on (specification, section Clock gating). A
stream reset opens every port gate, and scan shift opens them with the
chip selects held off, so the macros keep their contents through shift.
The SRAM timing views carry a 0 ns rising-edge arc from each read clock to
its read data, and the layout's hold repair puts delay cells on the read
data nets where that arc needs them. The trailing edges cost
1.07 mW of SRAM clock power on the workload run, and the block draws
72.4 mW in all (release 3.0: 69.569 mW).

The port rule needs the port's next edge, so the clocks may stop only as
follows:

- rclk: only in its low phase, and only after the two rising edges that
  follow the edge that registers the last valid word on ``fe_*`` (the write
  edge and the trailing edge). A word's fill count is published on the
  falling edge before the rclk edge that takes its address, and the word is
  written on the falling edge after it. If rclk stopped in its high phase
  after that edge, the word would never be written and the reader could
  read the row's old contents.
- dclk: only while ``drst_n`` or ``rrst_n`` is asserted, and after at least
  four rising edges of dclk in the reset (one before release 4.2, whose
  dclk side takes the reset on its second or third edge).
- To park a channel, assert its stream resets, give rclk at least one
  rising edge and dclk at least four, and stop them. A held reset opens all 16 port
  gates, so a channel kept in reset with its clocks running draws the SRAM
  clock power of ungated ports, about 4.1 mW a macro by the macro's typical
  Liberty figures (release 2.1's figure, when every port clock ran).

In test, change ``scan_en`` only while tclk is low, switch ``test_mode``
only with rclk, dclk and tclk stopped low, and assert the stream resets
when ``test_mode`` falls, so that the function starts with every port at
rest.

Use the release 3.1 netlist, timing views, LEF and GDS. The abstract has
release 3.0's outline, pins and obstructions; only the antenna figures of
335 pins differ, since they follow the block's own routing (``make
lef-compare``). A chip floorplan that holds the release 3.0 abstract needs
no change, but the chip's antenna check must read the new figures. The
views' worst setup slack at ss is +0.201 ns (sign-off: +0.199 ns). The table
at the end of this guide compares the release 3.1 layout with release
3.0's.

Release 3.0
-----------

Release 3.0 is an all-layer revision of release 2.1 that cuts the block's
power on the workload run from 114.3 mW to 69.6 mW, the 5 mW allowance for
each SRAM included. Inside, every SRAM port, the joiner's five pipeline
stages and its word queue are clocked through clock gates that open only
when the port is selected or a word moves (specification, section Clock
gating). The FULL_SCALE bit of release 2.1 is now built from the RTL like
the rest of the block, and its registers are on the scan chains, so a test
program no longer masks the captures of ``irq`` and ``axi_rdata[3]``.
Nothing changes at the pins, in the register map or in the timing that the
pins see: the interface is release 2.1's.

Use the release 3.0 netlist, timing views, LEF and GDS. The abstract has
release 2.1's outline, pins (every one of the 361 at the same place, on the
same layer, with the same shape) and obstructions; only the antenna figures
of 306 pins differ, since they follow the block's own routing (``make
lef-compare``). A chip floorplan that holds the release 2.1 abstract needs
no change, but the chip's antenna check must read the new figures. The
views' worst setup slack at ss is +0.480 ns (sign-off:
+0.481 ns). The table at the end of this guide compares the release 3.0
layout with release 2.1's.

Release 2.1
-----------

Release 2.1 adds one status bit, made in metal only on the release 2.0
layout. IRQ_STATUS bit 3, FULL_SCALE (RW1C), is set when an output word
leaves with ``det_valid`` at 1 and any lane holds a limit of the range that
FORMAT selects: +127, and -127 with SYMMETRIC at 1 or -128 with SYMMETRIC
at 0. IRQ_ENABLE bit 3 (reset 0) passes it to ``irq``. The bit is set at
the first cfgclk edge after dclk edge D + 1 of the word, and the cycles, a
set meeting a write-1-to-clear, a FORMAT write during traffic and each reset
alone are in the Batiste-FST interface, section Full-scale status. Nothing
else in the register map changes; software that leaves IRQ_ENABLE bit 3 at
0 sees release 2.0's ``irq``.

Masks. Every cell keeps its master and place, and every layer below mcon is
unchanged, so only mcon, met1, via, met2, via2 and met3 change; via3, met4,
via4 and met5 are those of release 2.0 (the sign-off run's frozen check and
the project's mask comparison, ``runs/eco2.rst``). The port nets are
untouched, and the LEF is byte-identical to release 2.0's: a chip
floorplan that holds the release 2.0 abstract needs no change. Use the
release 2.1 netlist, timing views and GDS. The views' worst setup slack at
ss is +0.440 ns (sign-off: +0.442 ns), hold at ff +0.110 ns; the table at
the end gives the other figures against release 2.0. The mask comparison
found mcon, met1, via, met2, via2 and met3 changed (+129, +3,684, +2,298,
+9,456, +2,704 and +4,959 shapes) and every other layer's mask unchanged.

Spares. The change uses 127 of the 768 spare cells, in 17 of the 32 groups;
five spare flops became registers (``u_output/word_wide``,
``u_output/full_last``, ``u_output/d_full``, ``u_regs/irq_status[3]`` and
``u_regs/irq_enable[3]``). They are clocked from leaves of their domain's
tree and stay off the scan chains. ``irq`` and ``axi_rdata[3]`` remain on
their chains, and their capture after a shift depends on the unscanned
bits, so a test program masks both captures. Left for a later change, by
kind: 59 ``sdfrtp_1``, 99 ``nand2_1``, 76 ``nor2_1``, 47 ``nand4_1``, 52
``nor4_1``, 61 ``a21oi_1``, 56 ``o21ai_1``, 60 ``mux2_1``, 32 ``xor2_1``, 49
``inv_2`` and 18 ``buf_8``; ``eco/eco2/mapping.tsv`` names every used cell.
Spare groups near the output registers and the register slave are mostly
used, and ``eco/eco2/avoid.txt`` lists cells that the router could not reach
with the rest of the layout held.

Release 2.0
-----------

Release 2.0 is an all-layer revision. The register FORMAT of release 1.2
(offset 0x020, bit SYMMETRIC, reset 1; Batiste-FST interface, sections
Registers and Output format) is now part of the block's own RTL, so the
register map and the function are those of release 1.2. Software written
for release 1.2 runs unchanged. The layout was built again from the RTL,
so every view changes: use the release 2.0 views for timing, LVS and
routing. The pins keep their names, layers, sides and order, and the die
is the same 5,779.90 x 1,156.00 um.

The block now carries 32 groups of spare cells for a later fix in metal
only. Each group holds two ``sdfrtp_1`` flops, four ``nand2_1``, three
``nor2_1``, two each of ``nand4_1``, ``nor4_1``, ``a21oi_1``, ``o21ai_1``,
``mux2_1`` and ``inv_2``, one ``xor2_1`` and one ``buf_8``, and a tie cell
(``conb_1``) whose LO output holds every input of the group. No output is
connected. The groups stand on the logic of the register slave, the output
stage, the joiner and its lanes, the fragment setup, the descriptor table,
the reader, the buffer's read side and capture. The cells are named
``spare_<unit>_<n>_<cell>_<i>``, and the table Spare groups at the end of
this guide gives each group's place. The specification's section Spare
cells gives the mix, the count and how a spare flop is clocked and reset
when it is put to use. A spare flop in use stays off the scan chains and is
listed as unscanned.

The abstract now obstructs every layer that the block uses over the whole
die, with each pin shape cut out and grown by its layer's spacing (record
``runs/abstract_style.rst``). It holds 1,434 obstruction rectangles in
place of the routed metal, about 0.29 MB in place of 22.5 MB. A metal-only
change that reroutes internal nets leaves the LEF identical. The pins'
antenna figures are part of the LEF, so such a change must leave the port
nets (every net that reaches a pin) as they are for the LEF to stay
identical.

The timing figures that moved are in the table Release 2.0 against release
1.2 at the end of this guide.

Release 1.2 made the FORMAT change by an ECO on the routed release 1.1
layout (record ``runs/eco1.rst``) and is rebuilt from commit 21169d8.

Operation
---------

Start the stream in this order:

1. Release the resets, and let the detector return its pool of credits
   (see Batiste-FST interface, section Detector).
2. Write START_SECTOR with the sector whose first fragment will start next
   on ``fe_*``.
3. Wait until STATUS.FLUSHING reads 0 before that fragment's first word and
   before its split state, because both are discarded during a flush.
   Keep rclk running until then, since a flush ends only while rclk runs.
   Capture starts at the next ``fe_first`` after the flush, and that
   fragment must be (START_SECTOR, 0).

Capture is disarmed after rrst_n or drst_n and after a CTRL.FLUSH write.
Software must then write START_SECTOR to resume. While words arrive, the
detector may withhold credits for at most 2,048 rclk cycles (27.3 us at
75 MHz), or the buffer overflows, and only until 49 fragments whose split
states came first are waiting (about 420 rclk cycles of 8-word sectors in
the fastest zone; specification, section Buffer and fill pointers). In
the fastest zone the samples that negative shifts add must stay under 5%
of the input over any stretch longer than the buffer holds (at a shift of
-16, fragments of 40 words or more), in both grades; otherwise the buffer
fills.

Views
-----

``make views`` writes the views into ``build/handoff/`` from the final
layout. The parasitics of each corner are extracted from the final DEF with
the extractor, rules and via resistances of the sign-off run, and the timing
view of each corner is written in a session with only that corner loaded.

=======================================  =================================================================
File                                     Contents
=======================================  =================================================================
``batiste_fst.gds``                      routed layout with the eight SRAM layouts merged in
``batiste_fst.def``                      routed layout
``batiste_fst.lef``                      abstract with signal pins (layers and positions), the supply pins on met4 and an obstruction over the die on every used layer
``batiste_fst_<corner>.lib``             timing model of function mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
``batiste_fst.v``                        netlist without supplies, fill and tap cells, for timing and simulation
``batiste_fst.pg.v``                     netlist with supply connections and every cell, for LVS at the chip
``batiste_fst_<corner>.spef``            parasitics of the sign-off extraction, with the PDK's ``max``, ``nom`` and ``min`` rules for ss, tt and ff
``batiste_fst_<mode>_<corner>.sdc``      constraints of ``func`` and ``shift`` at each corner, written by the timer on the routed design
=======================================  =================================================================

The SDC files are self-contained. They source nothing and name no internal
pin, so every port delay is a number against the clock at its port. The
block's mean register clock latency at that corner is folded into it, and
each file lists these latencies in its header. Each file was read back
alone on the routed layout and timed the ports as the source constraints do
(see the section Constraint check below). Output paths read lower, by at
most the spread of early and late latency at the reference pin (0.14 ns at
most in this release, in shift at ff_n40C_1v95), because the source
constraints align a port delay to a register clock pin and gain a
common-path credit that a number at the port cannot keep. The hand-off
files are therefore never optimistic.

The session that writes the views times the block on the same parasitics
as the sign-off run, so at ss_100C_1v60 its worst setup slack is the
sign-off figure to within 2 ps (table Views timing below). The rest of the
difference comes from the clock ports. Sign-off drives every input through
the constraints' ``buf_2`` driving cell, while the views session leaves the
driving cells out, so that your own clock driver takes their place in the
model. At tt_025C_1v80 and ff_n40C_1v95 the worst path starts at the falling
edge of an SRAM clock and earns no common-path credit for the clock port,
so there the views read 7 to 12 ps less than sign-off. With the driving
cells put back, both timers read the sign-off slack to within 1.2 ps at
every corner. Quote the sign-off figures for the block itself, and use the
views for the chip, where your own drivers set the clock transition.

The views of release 1.0 extracted the layout with the layout tool's own
extractor and read +0.207 ns at ss_100C_1v60 against the sign-off run's
+0.406 ns. The comparison below was made on the release 1.0 layout
(commit f8e74f4). With the same rules file, that extractor gave 5.9% more net
capacitance over the whole block, and the difference grew along every path
from the first routed clock net onwards (``clk_d_root``, 0.376 pF against
0.358 pF). Both sessions read the same rules file, derates, uncertainty
and propagated clocks. Setting the kit's via resistances in the layout
tool's extraction moved its slack by 0.1 ps, and timing the sign-off
parasitics with the views constraints gave +0.406 ns in sign-off's timer
and +0.405 ns in the layout tool's. The worst sign-off path shows where the
two extractions part. It runs on dclk from
``u_joiner/u_setup/read_pointer[1]$_DFFE_PN0P_`` to
``u_joiner/a_row[30]$_DFFE_PP_``:

============================  ==================  ==================  ============
Time (ns)                     Views session,      Views session,      Sign-off run
                              layout tool's SPEF  sign-off SPEF
============================  ==================  ==================  ============
Launch clock at CLK           3.078               3.025               3.110
Data arrival                  14.108              13.874              13.959
Capture clock at CLK          15.571              15.532              15.606
Common-path credit            0.087               0.083               0.095
Slack                         +0.211              +0.405              +0.406
============================  ==================  ==================  ============

With the same constraints and timer, the layout tool's extraction makes
the launch clock 0.05 ns later, the data path from the launching register
0.18 ns slower and the capture clock only 0.04 ns later. The sign-off run
adds the 0.05 ns of the dclk port's driving cell to both clocks.

The figures in this section come from these runs. The path table and the
extractor comparison are from the release 1.0 layout, and the table Views
timing at the end of this guide is regenerated for each release layout:

===========================================  =========================================  =================================================================================
Figure                                       Run folder                                 Command
===========================================  =========================================  =================================================================================
Sign-off slack                               ``build/signoff/batiste_fst``              ``signoff run signoff/batiste_fst.toml --record --out build/signoff/batiste_fst``
Views slack and hand-off files               ``build/handoff``, ``build/handoff-work``  ``make views readback``
Views slack on the layout tool's extraction  ``build/handoff-work`` of release 1.0      ``make views``, before the change of extractor
Path to a_row[30], views session columns     ``build/views``                            the views session's commands, on each SPEF
Tables at the end of this guide              ``doc/integration_tables.rst``             ``make handoff-docs HANDOFF_SIGNOFF=<sign-off run folder>``
===========================================  =========================================  =================================================================================

The timing models hold delays without on-chip variation derate. Apply your
own late and early derates to the model, as the block applies 5% to its
cells. The read-back confirmed this on the worst clock-to-output arc, which
equals the block's own path divided by the 1.05 late derate. The models
cover function mode only. You time shift mode flat with the netlist, the
SPEF and the ``shift`` constraints.

The GDS was checked with ``scripts/check_gds_macros.py``. The script counts
the shapes of the SRAM cell per layer through its whole hierarchy and
compares them with the PDK's GDS of the macro. Both hold the same shapes on
39 layers, so the GDS contains the macro geometry and not only references.
The same script compares the pins of the abstract with the DEF and the GDS.
Every pin shape of the abstract is a pin shape of the DEF and of the GDS
(pin datatype), with no shape left over in either, and every pin has a
label in the GDS that lies on one of its shapes.

Clocks
------

Every functional clock enters at one pin and drives its own tree through a
test clock mux at the tree root. In shift, tclk drives all three trees
through these muxes.

=======  ==========  ==========
Clock    Pin         Mode
=======  ==========  ==========
rclk     south edge  function
dclk     north edge  function
cfgclk   west edge   function
tclk     west edge   scan shift
=======  ==========  ==========

The frequencies are given in Batiste-FST interface, section Clocks and
resets, and the periods and uncertainties in the specification, section
Clocks and modes.

cfgclk must come from the same divider as dclk, and each rising edge of
cfgclk must arrive at its pin together with a rising edge of dclk at the
dclk pin. The block's constraints assume no skew between the two pins, so
you must take any skew that the chip's trees leave there from the chip's
own uncertainty budget.

The section Clock trees below lists the trees inside the block by mode and
corner. Three rows miss the specification's limits, all of them at
ss_100C_1v60: the three trees on tclk in shift. The shift clock is slow enough that the longer tclk
insertion costs no timing inside the block, but you must count it when you
balance tclk against the chip's own test logic.

Resets
------

The reset pins are asserted asynchronously. The rclk domain takes a stream
reset at once, and the dclk and cfgclk domains take each reset on the
second or third rising edge of their clock. Each release is synchronized on
its own clock, so you may release the resets in any order. Hold each reset
low for the minimum length given in Batiste-FST interface, section Clocks
and resets.

=======  ===============================================================================
Reset    Effect of a reset of this domain alone
=======  ===============================================================================
rrst_n   Clears capture, both FIFOs and the buffer pointers, and through dclk the reader,
         the descriptor table and the joiner. Registers and credits are kept.
drst_n   Clears the whole dclk domain, credits included, and the rclk side of the buffer.
         Capture is disarmed.
crst_n   Returns every register to its reset value. The stream goes on.
=======  ===============================================================================

Power
-----

The block has one supply (vccd1) and one ground (vssd1), named after the
kit's chip-level supplies. The SRAMs' vccd1 and vssd1 pins are connected to
them. The grid is built from these layers:

=====  ==========  ==========  ==========
Layer  Shapes      Width (um)  Pitch (um)
=====  ==========  ==========  ==========
met1   rails
met4   vertical    1.6         27.14
met5   horizontal  1.6         27.2
=====  ==========  ==========  ==========

The met5 straps run on over the SRAM row, and met5 is the top supply layer.
The supply pins are the met4 straps over their length, with a short end
at the north and south edges, exactly as the DEF and the GDS carry them. The met5 straps
are not pins, and the abstract obstructs met5 over the core. You connect the
chip grid at the north and south edges, by abutting your met4 straps to the
pin ends or by running them from a supply ring outside the die edge onto
the ends. The static IR drop below was analysed with the block fed at these
ends.

With the workload's activity and 5 mW added for each SRAM, the static IR
drop of the block is 0.06% on vccd1 and 0.05% on vssd1 in release 3.1.
This is 2.0% and 1.7% of the 3% limit per rail (see the run record Static
IR drop). The rest
of the limit is yours for the chip grid, since the drops of the two levels
add. These figures are estimates, because the SRAM power comes from the
typical-only macro model.

Routing over the block
----------------------

The block routes signals on met1 to met5 and its clock trunks on met4 and
met5, so the abstract obstructs every layer that the block uses, over the
whole die, except the pins. Do
not plan chip routes across the block. Routes may enter the abstract only
at its pins. Inside the block the SRAMs have a halo of 15 um at the sides
and 12 um above and below, which is already part of the layout. No
keep-out is needed outside the die edge.

Scan
----

The block has 16 scan chains with the ports ``scan_in[i]`` and
``scan_out[i]``. No chain crosses a clock domain. Each chain runs east
through its flops south of the macro row and back west through those north
of it, so both of its ends lie towards the west edge and the chain crosses
the macro row once. Falling-edge flops lead their chain. Every clock gate
is open while ``scan_en`` is 1, so every flop and every SRAM port shifts on
tclk, and the SRAM chip selects are held off, so the macros keep their
contents through shift.

=======  ======  ============  ================================
Chains   Clock   Flops         Longest shift
=======  ======  ============  ================================
0 to 4   rclk    698 or 699    699 cycles
5 to 7   cfgclk  570 or 571    571 cycles
8 to 15  dclk    680 or 681    681 cycles
=======  ======  ============  ================================

To shift, hold ``test_mode``, ``scan_en``, rrst_n, drst_n and crst_n at 1,
and clock tclk at no more than its rated frequency. The tester drives the
inputs and strobes the outputs 10 ns from each tclk edge. The shift
simulation of the release 4.2 netlist (``make scan-shift``) passed every chain
with no wrong bit, and every register of the design (10,649 flops) is on a
chain. The 64
spare flops are on no chain.

SRAM views
----------

The PDK has only a typical timing model of the SRAM. The slow and fast
views are that model scaled by the largest and smallest speed ratio of the
kit's own gates between the corners, and the constraints add an early and
late derate of their own on the macro's delays (see SRAM timing views,
sections Derivation and Scaling). Every view also times the read data's
change after each rising edge of its read clock with a 0 ns arc (section
Read data change there). Every figure that times or powers an SRAM
pin is therefore an estimate. This covers the timing of paths into and out
of the SRAMs at ss and ff, the SRAM column of the clock trees, hold buffers
at SRAM pins, the IR drop, and every arc of the timing models that passes
an SRAM. The run record SRAM view figures lists each such figure.

.. include:: integration_tables.rst

Spare groups
------------

.. include:: spare_groups.rst

Release 2.0 against release 1.2
-------------------------------

The release 1.2 column is its sign-off run and own checks on the ECO layout,
the release 2.0 column the same on the release 2.0 layout.

.. include:: ../runs/all_layer_revision_compare.rst

Release 2.1 against release 2.0
-------------------------------

The release 2.0 column is its sign-off run and own checks, the release 2.1
column its sign-off run with ``--record`` and the own checks on the
release 2.1 layout (record ``runs/eco2.rst``).

.. include:: ../runs/eco2_compare.rst

Release 3.0 against release 2.1
-------------------------------

The release 2.1 column is its sign-off run with ``--record`` and the own
checks on the release 2.1 layout, the release 3.0 column the same on the
release 3.0 layout (record ``runs/power_recovery.rst``).

.. include:: ../runs/power_recovery_compare.rst

Release 3.1 against release 3.0
-------------------------------

The release 3.0 column is its record run and own checks, the release 3.1
column the same on the release 3.1 layout (record
``runs/sram_port_rest.rst``).

.. include:: ../runs/sram_port_rest_compare.rst
