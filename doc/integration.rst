Batiste-FST integration
=======================

``batiste_fst`` is delivered as one hardened sky130hd block of 5,779.90 x
1,156.00 um. The front end connects on the south edge, the detector on the
north edge, and the register bus and test pins on the west edge. This guide
gives what you need to place, route, time and test the block in the chip.
The figures come from the final layout and are written by
``make handoff-docs`` into the tables included at the end. Every table
names the run or file that it was taken from.

Operation
---------

Start the stream in this order:

1. Release the resets, and let the detector return its whole pool of
   credits with ``det_credit`` pulses. Its credit side must be reset with
   drst_n.
2. Write START_SECTOR with the sector whose first fragment will start next
   on ``fe_*``.
3. Wait until STATUS.FLUSHING reads 0 before that fragment's first word and
   before its split state, because both are discarded during a flush.
   Capture starts at the next ``fe_first`` after the flush, and that
   fragment must be (START_SECTOR, 0).

Capture is disarmed after rrst_n or drst_n and after a CTRL.FLUSH write, so
software must write START_SECTOR to resume. While words arrive, the detector
may withhold credits for at most 2,048 rclk cycles (27.3 us at 75 MHz), or
the buffer overflows.

Views
-----

``make views`` writes the views into ``build/handoff/`` from the final
layout. Each corner's timing view and parasitics are written in a session
with only that corner loaded.

=======================================  =================================================================
File                                     Contents
=======================================  =================================================================
``batiste_fst.gds``                      routed layout with the eight SRAM layouts merged in
``batiste_fst.def``                      routed layout
``batiste_fst.lef``                      abstract: signal pins with layers and positions, obstructions, supply pins on met4 and met5
``batiste_fst_<corner>.lib``             timing model, function mode, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
``batiste_fst.v``                        netlist without supplies, fill and tap cells, for timing and simulation
``batiste_fst.pg.v``                     netlist with supply connections and every cell, for LVS at the chip
``batiste_fst_<corner>.spef``            parasitics, extracted with the PDK's ``max``, ``nom`` and ``min`` rules for ss, tt and ff
``batiste_fst_<mode>_<corner>.sdc``      constraints of ``func`` and ``shift`` at each corner, written by the timer on the routed design
=======================================  =================================================================

The SDC files are self-contained. They source nothing and name no internal
pin, so every port delay is a number against the clock at its port, with
the block's mean register clock latency at that corner folded in. The
latencies are listed in each file's header. Each file was read back alone
on the routed layout and timed the ports as the source constraints do (see
the Constraint check table). Output paths read up to 0.21 ns lower, because
the source constraints align a port delay to a register clock pin and gain
a common-path credit that a number at the port cannot keep. The hand-off
files are therefore never optimistic.

The timing models hold delays without on-chip variation derate. Apply your
own late and early derates to the model, as the block applies 5% to its
cells. The read-back confirmed this on the worst clock-to-output arc, which
equals the block's own path divided by the 1.05 late derate. The models
cover function mode only. Shift mode is timed flat with the netlist, the
SPEF and the ``shift`` constraints.

The GDS was checked with ``scripts/check_gds_macros.py``. It counts the
shapes of the SRAM cell, through its whole hierarchy and per layer, and
compares them with the PDK's GDS of the macro. Both hold the same shapes on
39 layers, so the GDS contains the macro geometry and not only references.

Clocks
------

Every clock enters at one pin and drives its own tree through a test clock
mux at the tree root.

=======  ==============  ==========  ===============================================
Clock    Pin             Period      Note
=======  ==============  ==========  ===============================================
rclk     south edge      13.333 ns   asynchronous to the others, 37.5 to 75 MHz
dclk     north edge      12.698 ns   78.75 MHz
cfgclk   west edge       25.396 ns   dclk / 2, timed against dclk
tclk     west edge       50.0 ns     20 MHz, scan shift only
=======  ==============  ==========  ===============================================

cfgclk must come from the same divider as dclk, and each rising edge of
cfgclk must arrive at its pin together with a rising edge of dclk at the
dclk pin. The block's constraints assume no skew between the two pins, so
any skew that the chip's trees leave there must be taken from its own
uncertainty budget. The trees inside the block are listed in the Clock trees
table by mode and corner. Four rows miss the specification's limits at
ss_100C_1v60: the dclk tree in function mode and all three trees on tclk in
shift. Shift runs at 20 MHz, so the longer tclk insertion costs no timing
inside the block, but the chip must count it when it balances tclk against
its own test logic.

Resets
------

Each reset is asserted asynchronously and released on two flops of its own
clock. A reset must be held low for at least four cycles of the slowest
clock that it reaches.

=======  =================================  ===============================================================
Reset    Minimum length                     A reset of this domain alone
=======  =================================  ===============================================================
rrst_n   4 cycles of the slower of rclk     clears capture, both FIFOs and the buffer pointers, and the reader,
         and dclk (107 ns at 37.5 MHz)      descriptor table and joiner through dclk. Registers and credits are kept.
drst_n   the same                           clears the whole dclk domain, credits included, and the rclk side of
                                            the buffer. Capture is disarmed.
crst_n   4 cfgclk cycles (102 ns)           returns every register to its reset value. The stream goes on.
=======  =================================  ===============================================================

The resets may be released in any order, because each domain's release is
synchronized on its own clock and the crossings are cleared while both sides
are stopped. After rrst_n or drst_n, capture stays disarmed until software
writes START_SECTOR.

Power
-----

The block has one supply, vccd1, and one ground, vssd1, named as the
kit's chip-level supplies, and the SRAMs' vccd1 and vssd1 pins are on
them. The grid has met1
rails, met4 vertical straps (1.6 um wide at a 27.14 um pitch) and met5
horizontal straps (1.6 um at a 27.2 um pitch), with the met5 straps running
on over the SRAM row. The top supply layer is met5. The supply pins in the
abstract are the met4 strap ends on the north and south edges and every
met5 strap. Connect the chip grid either by dropping vias from your met5 or
a higher layer onto the met5 straps, or by abutting met4 straps at the
edge pins.

The static IR drop of the block, with the workload's activity and 5 mW
added for each SRAM, is 0.11% on vccd1 and 0.08% on vssd1, which is 3.7% and
2.7% of the 3% limit per rail (see the static IR drop record). The rest of
the limit is yours for the chip grid, since the drops of the two levels add.
These are estimates, because the SRAM power comes from the typical-only
macro model.

Routing over the block
----------------------

The block routes signals on met1 to met5 and its clock trunks on met4 and
met5, so the abstract obstructs every layer where the block has metal. Do
not plan chip routes across the block. Routes may enter the abstract only
at its pins. Inside the block the SRAMs have a halo of 15 um at the sides
and 12 um above and below, which is already part of the layout. No keep-out
is needed outside the die edge.

Scan
----

The block has 16 scan chains with ports ``scan_in[i]`` and ``scan_out[i]``.
No chain crosses a clock domain. Chains 0 to 2 hold rclk flops, chains 3 to
6 cfgclk flops and chains 7 to 15 dclk flops. Each chain runs east along the
lower half of its stretch of the block and back west along the upper half,
so both ends lie towards the west edge. Falling-edge flops lead their chain.

=======  ======  ============  ================================
Chains   Clock   Flops         Longest shift
=======  ======  ============  ================================
0 to 2   rclk    378 each      378 cycles
3 to 6   cfgclk  426 to 427    427 cycles
7 to 15  dclk    525 to 526    526 cycles
=======  ======  ============  ================================

To shift, hold ``test_mode`` and ``scan_en`` at 1 and rrst_n, drst_n and
crst_n at 1, and clock tclk at up to 20 MHz. The tester drives inputs and
strobes outputs 10 ns from each tclk edge. The shift simulation of the final
netlist (``make scan-shift``) passed every chain with no wrong bit.

SRAM views
----------

The PDK has only a typical timing model of the SRAM. The slow and fast
views are the typical model scaled by 2.50 and 0.41, the largest and
smallest speed ratio of the kit's own gates between the corners, and the
constraints add 10% early and late derate on the macro's delays. The
derivation is in the SRAM timing views document. Every figure that times
or powers an SRAM pin is therefore an estimate: timing of paths into and
out of the SRAMs at ss and ff, the SRAM column of the clock trees, hold
buffers at SRAM pins, IR drop, and every arc of the timing models that
passes an SRAM. The SRAM view figures record lists each such figure.

.. include:: integration_tables.rst
