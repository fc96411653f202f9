Project checks
==============

The sign-off command does not measure clock insertion delay, hold repair
cost, scan shift, unknown values on the control outputs or the edges on
which resets reach their flops, so the project checks these itself. Each check reads the layout or a netlist that the flow
has already written, prints its progress and its figures, and exits non-zero
on a miss. A missing tool, input file or report section counts as a
failure, never as a pass or a skip.

Run ``make final`` first and then ``make own-checks``, which runs the five
checks on the final layout and the RTL and names those that fail. The output goes to
``build/own/``. The floorplan check runs with ``make check`` on the placed
design, and CI runs it too. The tools page in ``tools/`` lists which tool runs
each step.

================  ==============================  =======================================================
Target            Script                          Reads
================  ==============================  =======================================================
``clock-report``  ``scripts/clock_report.tcl``    final DEF, SRAM views, ``func.sdc`` and ``shift.sdc``
``hold-buffers``  ``scripts/hold_buffers.tcl``    final DEF, SRAM views, ``func.sdc`` and ``shift.sdc``
``scan-shift``    ``scripts/scan_shift.py``       final netlist, ``tests/scan_shift_tb.sv``
``xcheck``        ``scripts/xcheck.py``           RTL, synthesized and final netlists, ``tests/xcheck_tb.sv``
``reset-edges``   ``scripts/xcheck.py``           RTL, ``tests/reset_edges_tb.sv``
================  ==============================  =======================================================

The two Tcl scripts run in the layout tool and take their inputs from the
environment (``DEF_FILE``, ``SRAM_DIR``, ``SDC_DIR``, ``WORK_DIR`` and
``REPORT_FILE``), so you can point them at a trial layout.

Clock insertion delay and skew
------------------------------

``clock_report.tcl`` extracts the routed design at each corner with the
kit's RC rules (``max`` for ss_100C_1v60, ``nom`` for tt_025C_1v80 and
``min`` for ff_n40C_1v95) and times it in both modes with propagated clocks.
Every clock pin is assigned to a tree by walking back through buffers,
inverters and clock gates to the clock mux at the tree root. In mode ``func`` each tree is
timed on its own clock (rclk, dclk, cfgclk), and in mode ``shift`` all three
are timed on tclk.

The latency of a pin is taken midway between its early and late arrival of
the clock's rising edge. Because the derates in ``common.sdc`` are symmetric,
this is the underated latency. The report gives these figures for each
mode, tree and corner:

==============  ================================================================
Column          Meaning
==============  ================================================================
insert_min      least latency over the register and SRAM clock pins
insert_max      greatest latency over the same pins
sram_max        greatest latency over the SRAM clock pins alone
skew            greatest minus least latency over the register clock pins
==============  ================================================================

Registers are the edge-triggered flops. Clock gates count to neither
figure, and the SRAMs count to the insertion delay only. A row fails where
insert_max exceeds 3.5 ns or skew exceeds 0.6 ns. These are the
specification's limits for every domain, mode and corner (see the
specification, section Clocks and modes), and you can change them with
``INSERTION_LIMIT`` and ``SKEW_LIMIT``. The script stops with an error where
a clock pin reaches no clock mux, a tree has no registers or a pin has no
arrival.

Hold buffers
------------

The repair step names each hold buffer ``hold`` followed by a number, and
``hold_buffers.tcl`` takes every instance so named (``HOLD_PREFIX`` changes
the prefix). The script fails with an error if it finds none. Each buffer counts to the launch and
capture clocks of the tightest hold path through it in mode ``func``,
timed at ff_n40C_1v95 with extracted parasitics. A buffer with no functional
path, which sits on scan paths only, counts to tclk. A buffer on no timed
path at all, such as one on the constant ``scan_en``, is listed as ``none``
and still counts to the total.

The standard-cell area is the LEF footprint of every instance except the
SRAMs, fill and tap cells. Antenna diodes, tie cells and clock buffers are
included. The check fails where the hold buffers take more than 8% of that
area (``HOLD_SHARE_LIMIT``).

Scan shift
----------

``scan_shift.py`` traces the chains in the final netlist. From each
``scan_in`` port it follows buffers and inverters to the next ``SCD`` pin,
then from that flop's ``Q`` to the next, until it reaches a ``scan_out``
port. It fails if a chain forks, loops, ends at another port's
``scan_out`` or leaves a scan flop off every chain. It then writes the
chain lengths, the shift latency in tclk cycles and the polarity of each
chain, together with the simulator's source list.

The testbench holds ``test_mode`` and ``scan_en`` at 1, the resets released
and the functional clocks low, and runs tclk with a 50 ns period. It shifts a separate
pseudo-random stream into each ``scan_in`` for the longest chain plus 64
cycles, and compares each ``scan_out`` with its stream delayed by exactly
the chain's latency. With rising-edge flops only, the latency equals the
chain length. The simulation starts from X, so an unstitched or broken
chain shows X or wrong bits, and a latency that is off by one cycle fails
about half of the compared bits.

The cell models are compiled with ``FUNCTIONAL`` and ``UNIT_DELAY=#1``.
This gives flops and latches 1 ns of delay and gates none, which keeps the
clock trees of the netlist from racing their own data.

Unknown outputs
---------------

``xcheck.py`` writes the source list, and the testbench runs three times,
on the RTL, on the synthesized netlist and on the final netlist. All inputs
are defined from time 0, and all three resets are held for 200 ns and then
released together. The testbench reads ID and STATUS, writes IRQ_ENABLE,
TIMEOUT and START_SECTOR, returns eight credits, sends one fragment with its
split state and a second one whose split state never matches. It runs 400
dclk cycles in all, which lets the timeout fire.

From the release on, it checks ``det_valid``, ``det_count``,
``det_frag_start``, ``det_sector_start`` and ``det_abort`` on every falling
edge of dclk, and ``irq``, ``axi_awready``, ``axi_wready``, ``axi_bvalid``,
``axi_arready``, ``axi_rvalid``, ``axi_bresp`` and ``axi_rresp`` on every
falling edge of cfgclk. The run fails on the first X or Z on any of them,
when an AXI handshake does not complete within 32 cycles, or when no check
was made.

Reset edges
-----------

``tests/reset_edges_tb.sv`` runs the RTL with free-running clocks, releases
the power-on reset and then asserts and releases each reset pin alone, and
all three together, eight rounds in all, each change between 3.1 and
9.6 ns after a dclk edge, so away from every dclk and cfgclk edge. It
watches the resets that the register slave, the control, the output
stage, the joiner, the reader, the descriptor table and the FIFOs' dclk
side take, and fails when one of them changes more than 1 ns after the
last rising edge of its own clock, or when fewer than 40 changes were
seen. A reset that changes between edges can reach two flops that read
each other on different edges. The check reads the RTL's names, so it does
not run on the netlists, and it leaves out the rclk side, which takes the
stream reset at once by design, and the immediate copies that drive
``det_valid`` and the AXI ready and valid outputs. On the release 4.1 RTL
it fails on 42 of 95 changes (``runs/release_4.2/reset_edges.txt``).

Read data hold
--------------

``make read-hold`` times the paths from each SRAM read port's clock pin
into its bank's read register at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, on the layout and extraction of a sign-off run
(``READ_HOLD_RUN``, by default ``build/signoff/batiste_fst``), with the
function mode constraints and the SRAM views. The views time the read
data's change after every rising edge of ``clk1`` with a 0 ns arc, so these
paths are the read registers' hold against that change. For each corner
``scripts/read_hold.tcl`` writes the count of read register inputs timed,
the worst hold slack, the worst setup slack of the same half-cycle paths
and the five worst hold paths to ``build/own/read_hold/<corner>.txt``. It
fails when a path is below zero or when it finds other than 256 read
register inputs. Run on release 3.0's layout with the new views, it failed
at every corner (``runs/sram_port_rest.rst``), and on release 3.1's layout
it passes.

The constraints take the grade from ``GRADE``, which the Makefile sets to
the fast grade, so the half-cycle setup figure is the fast grade's.

Latency crossing
----------------

``make latency-crossing`` times the fill count's crossing from
``u_ingress/u_capture/fill_gray`` into the first stage of
``u_ingress/u_fill_sync`` on the layout and extraction of a sign-off run
(``LATENCY_RUN``, by default ``READ_HOLD_RUN``), at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95. The crossing counts from the edge of rclk
that launches the count (the falling one) at its pin to the dclk edge at
which the first stage's setup is met.

``scripts/latency_crossing.tcl`` times it as sign-off times setup. It
gives rclk and dclk one period and waveform, so that each path's setup
check runs from rclk's edge to dclk's next rising edge, and that
interval less the slack is the crossing. A flop with a ``CLK_N`` pin
launches on the falling edge, half a period in. The clocks are propagated, the
derates of ``common.sdc`` apply (late on the rclk tree and the data path,
early on the dclk tree), and dclk takes each grade's setup uncertainty
from ``grade.sdc``. For the worst bit of each grade the check prints these
figures in ns:

===========  ==============================================================
Figure       Meaning
===========  ==============================================================
launch       rclk's late arrival at the count's flop
data         the count's clock-to-output and wire, late
capture      dclk's early arrival at the first stage
setup        the first stage's library setup time
uncertainty  the grade's dclk setup uncertainty
crossing     launch + data - capture + setup + uncertainty
===========  ==============================================================

A grade passes when two conditions hold:

- the worst bit is within seven dclk periods less the rclk cycles ahead of
  the crossing in the 37.5 MHz zone, two and a half for counts on the
  falling edge and three for counts on the rising one (22.218 ns standard
  and 14.141 ns fast with the falling edge; specification, section Speed
  grades),
- the record pointer's latest crossing into
  ``u_ingress/u_record_fifo/u_write_to_read`` is no later than the
  earliest fill count bit's plus one dclk period, so that records lead
  their words.

The earliest bit comes from a hold timing of the same paths: early derates
on the rclk tree and the data, late on the dclk tree, less the hold time
and the hold uncertainty. It is the first dclk edge that can take the
bit's new value.

Each corner writes every bit's figures and the verdict lines to
``build/own/latency_crossing/<corner>.txt``, and the target fails when a
grade misses. The script stops with an error on a missing input, on other
than 40 fill count or 8 record pointer bits, on fill count bits that launch
on both edges, on a bit without a timed path,
on a net of a path or of its clock paths without parasitics, on a figure
that is not a number, and on a path whose uncertainty is not the grade's.
The release 4.1 figures are in ``runs/latency_crossing_4.1.rst`` and the
release 4.2 figures in ``runs/release_4.2/signoff_main_tree.txt``.

``make latency-crossing-faults`` runs ``tests/latency_crossing_faults.sh``
on the same sign-off run at ss_100C_1v60, with four faults that must each
fail:

====================  ==========================================================
Fault                 Input
====================  ==========================================================
``budget_cut``        ``LATENCY_BUDGET_CUT_NS=24.0`` takes 24 ns off both budgets, past the standard grade's margin
``unparsed_cut``      ``LATENCY_BUDGET_CUT_NS=8,0``, which is not a number
``no_extraction``     a run folder without the extraction
``short_extraction``  an extraction that holds its first net only
====================  ==========================================================

Only these tests set ``LATENCY_BUDGET_CUT_NS``.

Synchronizer MTBF and stage distances
-------------------------------------

``python3 scripts/mtbf.py --jobs 4`` extracts the synchronizer flop's
layout, sweeps the data edge against the clock edge in circuit
simulation at ss and tt, fits the master latch's time constant and prints
each synchronizer's resolution time and MTBF at both grades (about 35
minutes on four cores; outside CI). The simulator's step is 0.25 ps, and
the fit takes the points from 1e-18 s out from the balance point
(``--fit-smallest``). A fit whose largest residual is over 5% of the time
constant stops the run, as does a failed simulation or a missing file. ``python3 scripts/sync_distance.py`` reads the final DEF and
prints, for every synchronizer, the largest and typical distance between
its stages and the cells on each hop, and stops on a missing file or a
stage flop that it cannot find. Release 4.1's figures and the runs that
showed each check failing are in ``runs/mtbf_4.1.rst``, and release 4.2's
in ``runs/mtbf_4.2.rst``.

Floorplan and spare cells
-------------------------

``check_floorplan.py`` reads the floorplan DEF and one placed or routed DEF.
``make check`` runs it on the placed design and ``make floorplan-final`` on
the final DEF (``build/flow/final/batiste_fst.def``). It checks the
utilization, the outline, the macro row, the pins, the routing layers, the
scan chains and the spare cells, and prints one line for each rule.

The spare cells follow the plan ``flow/spare_cells.plan``, which the spare
cell stage reads as well. You can give another plan with ``--spare-plan``.
A missing or unreadable plan, or a line that the check cannot parse, fails
the check. Each group is named ``spare_<unit>_<n>``, its cells
``spare_<unit>_<n>_<cell>_<i>`` (such as ``spare_regs_0_nand2_1_3``), its tie
cell ``spare_<unit>_<n>_tie`` and the tie cell's LO net
``spare_<unit>_<n>_tie_lo``.

=================  ==================================================================
Rule               Passes when
=================  ==================================================================
spare count        every group of the plan is there with exactly the plan's mix and
                   one ``conb_1`` tie cell, and no other component is named ``spare_*``
spare regions      the centre of every spare cell lies within the plan's radius of
                   its group's target, in x and in y
spare inputs       every input of a spare cell other than the tie cell is on its own
                   group's tie net, and that net's only driver is the group's tie cell
spare outputs      no output of a spare cell other than the tie cell is on a net
spare status       every spare cell is FIXED
=================  ==================================================================

The target of a group is computed from the DEF by the stage's rule, in
database units. A unit's cells are the CORE cells whose names start with one
of the unit's prefixes, kept to the unit's band north or south of the macro
row. They are sorted by x and cut into as many equal slices as the unit has
groups, and a slice's target is its cell nearest (Manhattan) to the slice's
median x and median y. The DEF lists cells by name and not in the order of
the layout database, so cells with the same x at a cut, and cells equally
near a median, can fall either way. Every cell that some order makes the
target is kept, and a spare cell is measured to the nearest of them. On the
spare placement of release 1.1, 2 of the 32 groups had two such targets, and
every group's targets included the one that the stage printed (to its
0.1 um rounding).

After the spares are placed, the clock tree stage and repair move and resize
the unit cells, so a routed DEF gives other targets. On release 1.1 the
targets computed from the final DEF lay up to 37.25 um from the stage's
(group ``read_0``), with 4,515 unit cells moved and 2,452 resized. Using only
the cells that existed at placement still left 34.03 um. A DEF with routed
nets is therefore allowed 50 um beyond the radius
(``ROUTED_TARGET_TOLERANCE``), and a group moved 200 um still fails.

The spare flops (``sdfrtp_1``) stand on no scan chain. The scan rules leave
out a flop named ``spare_*`` whose SCE and SCD are both driven by a
``conb_1``, and print how many they left out. A spare flop put to use loses
those ties and must then be on a chain. ``scan_shift.py`` and
``clock_report.tcl`` treat spare flops the same way. The clock report leaves
out a register named ``spare_*`` whose clock pin is on its group's tie net,
and stops with an error if such a register's clock pin is on any other net.

The spare DEF written by the stage from the release 1.1 placement
(``build/sparetest/spare.def``) passes every rule:

.. code-block:: sh

   python3 scripts/check_floorplan.py --settings flow/config.mk \
     --sram-lef build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
     --floorplan build/flow-r11/batiste_fst.floorplan.def --placed build/sparetest/spare.def

.. code-block:: text

   check_floorplan: PASS scan flops: 7915 scan flops, 64 tied-off spare flops left out, 0 plain flops
   check_floorplan: PASS spare count: 32 of 32 groups in 15 units, 768 cells (64 a21oi_1, 32 buf_8, 32 conb_1, 64 inv_2, 64 mux2_1, 128 nand2_1, 64 nand4_1, 96 nor2_1, 64 nor4_1, 64 o21ai_1, 64 sdfrtp_1, 32 xor2_1)
   check_floorplan: PASS spare regions: 32 groups, 2 with tied targets, worst distance in x or y 21.76 um (spare_read_0_sdfrtp_1_1), limit 50 um
   check_floorplan: PASS spare inputs: 2016 of 2016 inputs on their own group's tie net, driven by the group's tie cell
   check_floorplan: PASS spare outputs: 736 of 736 outputs on no net
   check_floorplan: PASS spare status: 768 of 768 spare cells FIXED
   check_floorplan: all checks passed

The release 1.1 final DEF with these spare cells and tie nets copied in
passed as well, with a worst distance of 53.82 um against its limit of 100 um.
The first layout routed with spare cells is release 2.0's (section Release
2.0 below).

``tests/faults/damage_def.py spare-output`` puts the output of the first spare
``nand2_1`` on the first net of the design between cells, and ``spare-move``
moves the first group 200 um towards the die centre. On copies of the same
DEF, the check failed with exactly one rule each:

.. code-block:: text

   check_floorplan: FAIL spare outputs: 735 of 736 outputs on no net; 1 on a net, such as ['spare_capture_0_nand2_1_0/Y on _0001_']
   check_floorplan: FAIL spare regions: 32 groups, 2 with tied targets, worst distance in x or y 209.89 um (spare_capture_0_o21ai_1_0), limit 50 um; 24 cells outside, such as ['spare_capture_0_tie 192.2 um', 'spare_capture_0_sdfrtp_1_0 200.9 um']

The fault ``spare_output_used`` in ``signoff/batiste_fst.toml`` applies the
first damage to the placed DEF and expects ``check_floorplan: FAIL spare
outputs`` from ``make -o build/flow/keys/3_5_place_dp.done check``.

Release 1.2
-----------

Release 1.2 was an ECO on the routed release 1.1 layout, and its own checks
ran on the ECO layout in ``build/eco1/flow`` against the patched RTL. The
targets for it (``eco-own-checks``, ``eco-floorplan`` and the three below)
belong to release 1.2 and run from commit 21169d8, since main's build holds
no ECO step. In that release the floorplan check's scan tracing learned to
pass through the delay cells that hold repair puts into the routed chains.
Before that change it failed on any routed DEF, release 1.1's included
(chains 3, 4, 6 to 11 and 15 open), and it only ever ran on the placed DEF,
where the chains have no delay cells.

Three more checks served the release 1.2 ECO. They are targets of commit 21169d8, from which
release 1.2 is rebuilt, and are not in the current build:

=================  ==============================  =======================================================
Target             Script                          Checks
=================  ==============================  =======================================================
``eco-equiv``      ``scripts/hold_register.py``    The ECO's routed netlist with FORMAT held at 0 equals
                                                   release 1.1's, and with FORMAT held at 1 it does not.
``eco-mutants``    ``eco/eco1/mutants``            Every hand mutant of the new logic fails the ``regs``
                                                   and ``format`` runs, and the unchanged copy passes.
``eco-lef-check``  ``cmp``                         The abstract equals release 1.1's.
=================  ==============================  =======================================================

Each was seen to fail: ``eco-equiv`` on the netlist with FORMAT held at 1,
``eco-mutants`` on each of the nine mutants, and ``eco-lef-check`` on the
release 1.2 abstract itself, whose obstructions and one pin's antenna
figures differ from release 1.1's (record ``runs/eco1.rst``). The same nine
mutants now run against the base RTL with ``make format-mutants`` (see the
verification plan, section Output format).

Release 2.0
-----------

Release 2.0 is built from the base sources, which now hold the FORMAT
change, and carries the spare cells of the specification (section Spare
cells). The checks ran on its final layout in ``build/flow`` with ``make
own-checks`` and ``make floorplan-final``:

================  ===================  ==============================================================
Check             Target               Result
================  ===================  ==============================================================
clock report      ``clock-report``     3 of 18 rows fail, all of them tclk in shift at ss_100C_1v60
                                       (insertion 4.617 ns on tree r, 4.742 ns on d, 4.660 ns on c,
                                       limit 3.5 ns). Every functional row passes.
hold buffers      ``hold-buffers``     pass, 984 buffers, 0.849% of the standard-cell area
scan shift        ``scan-shift``       pass, 16 chains, 7,916 flops, 0 wrong bits
four-state        ``xcheck``           pass, 3,636 checks, 0 X or Z
floorplan         ``floorplan-final``  pass, spare regions worst 38.41 um against 50 um + 50 um
================  ===================  ==============================================================

The spare flops are left out where the rules above say, and each check
prints how many:

.. code-block:: text

   clock_report: 64 spare registers left out, clock pins on their group's tie net
   clock_report: 3 of 18 checks failed (insertion limit 3.500 ns, skew limit 0.600 ns)
   scan_shift: 7916 flops on 16 chains, longest shift 564 cycles, 628 cycles in all
   check_floorplan: PASS scan flops: 7916 scan flops, 64 tied-off spare flops left out, 0 plain flops
   check_floorplan: PASS spare regions: 32 groups, 1 with tied targets, worst distance in x or y 38.41 um (spare_output_1_sdfrtp_1_1), limit 50 um + 50 um on a routed DEF
   check_floorplan: PASS spare outputs: 736 of 736 outputs on no net

The worst spare distance on the routed DEF, 38.41 um, is below the 50 um
radius itself, so the routed tolerance was not needed on this layout.

The planted faults were extended for the spare cells. ``spare_output_used``
is new, and ``clock_net_overload`` and ``scan_enable_low`` had to move. Both
took the first scan flop in file order, which in release 2.0 is a spare flop
with its clock, SCE and SCD on a tie net. The checks then failed for a
reason other than the planted one. Both faults now skip the flops named
``spare_*`` and go on the first flop that is clocked and chained. The six
faults passed 6 of 6 (see Planted faults).

Limits of the checks
--------------------

- The clock report and the hold attribution use the kit's RC rules, not the
  flow's own extraction, so their figures differ from the flow's reports.
- The SRAM views at ss_100C_1v60 and ff_n40C_1v95 are scaled from the
  typical one, so the SRAM clock pins' latency is only as good as that
  scaling.
- The shift test checks the shift path only. Capture and the scan inputs of
  the clock gates are not exercised.
- The four-state check covers one short sequence. An output that goes X only
  on other traffic is not found.

Planted faults
--------------

Each of the five checks, the floorplan check (``make check``) included, has
a fault in ``signoff/batiste_fst.toml`` that it must catch, and the
floorplan check has a second one for the spare cells, six faults in all.
The sign-off run plants every fault in a throw-away copy of the project and
its build. It runs the fault's command once on a clean copy, where the
command must exit 0, and once after the fault's build step, where it must
exit non-zero and print the expected line. You can run the faults alone:

.. code-block:: sh

   signoff run signoff/batiste_fst.toml --only faults --out build/faults/signoff -j 4

The build steps damage one built file of the copy with
``tests/faults/damage_def.py`` or ``tests/faults/damage_netlist.py``. Both
pick their target by cell type or by walking back from a port, never by the
name of a clock buffer, so the faults still apply after the clock trees are
rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Fault
     - Check
     - Damage
   * - ``clock_net_overload``
     - clock report
     - 400 copies of the first rising-edge scan flop of the final DEF that is
       not a spare are stacked on its place, and their clock pins alone are
       added to its clock net.
   * - ``hold_buffers_in_fill``
     - hold buffers
     - 6,000 ``fill_8`` cells of the final DEF become ``dlygate4sd3_1`` cells
       named ``hold`` and a number, connected to nothing.
   * - ``scan_enable_low``
     - scan shift
     - ``SCE`` of the first scan flop of the final netlist that is not a
       spare is tied to 0.
   * - ``reset_lost_at_bvalid``
     - four-state
     - ``RESET_B`` is tied to 1 on every flop within eight cells of
       ``axi_bvalid`` in the final netlist. These are the two stages of the
       cfgclk reset synchronizer.
   * - ``macro_off_row``
     - floorplan
     - The first SRAM of the placed DEF is raised by 10 um.
   * - ``spare_output_used``
     - floorplan
     - The output of the first spare ``nand2_1`` of the placed DEF is put on
       the first net of the design between cells.

That command, run on the release 1.0 layout in ``build/flow``, planted all
five faults of that release and gave ``PASS faults 5 of 5 items passed,
75 s``. On the release 2.0 layout the run with ``--out
build/signoff-faults20`` planted all six and passed 6 of 6 in 65 s. Each
fault's build and command logs are in the ``faults/`` folder of the run
under the fault's name, and the clean runs are the ``clean-*.log`` files
there. The lines below are those of the release 2.0 run.

.. list-table::
   :header-rows: 1
   :widths: 14 22 28 36

   * - Check
     - Fault
     - Command
     - Line printed on the fault
   * - clock report
     - ``clock_net_overload``
     - ``INSERTION_LIMIT=7.0 make clock-report``
     - ``clock_report: 6 of 18 checks failed (insertion limit 7.000 ns, skew limit 0.600 ns)``
   * - hold buffers
     - ``hold_buffers_in_fill``
     - ``make hold-buffers``
     - ``hold_buffers: fail, hold buffers take 10.042 % of the standard-cell area, over 8.00 %``
   * - scan shift
     - ``scan_enable_low``
     - ``make scan-shift``
     - ``scan_shift: 1 of 16 chains failed``
   * - four-state
     - ``reset_lost_at_bvalid``
     - ``make xcheck``
     - ``xcheck: axi_bvalid is X or Z at 222000``
   * - floorplan
     - ``macro_off_row``
     - ``make -o build/flow/keys/3_5_place_dp.done check``
     - ``check_floorplan: FAIL macro row: bottom edges at [261.12, 271.12] um``
   * - floorplan
     - ``spare_output_used``
     - ``make -o build/flow/keys/3_5_place_dp.done check``
     - ``check_floorplan: FAIL spare outputs: 735 of 736 outputs on no net; 1 on a net, such as ['spare_capture_0_nand2_1_0/Y on _0001_']``

The first five were also applied by hand on the release 1.0 layout, in
scratch copies under ``build/faults/copy``, with the same commands, and gave
the same lines but for a hold buffer share of 10.513 %. Those logs are in
``build/faults/by_hand/``. The figures on the clean and the damaged copy
are:

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Check
     - Figure
     - Clean
     - Damaged
   * - clock report
     - dclk skew at ss_100C_1v60 and ff_n40C_1v95, both modes
     - 0.540 and 0.248 ns
     - 3.189 and 1.690 ns
   * - hold buffers
     - hold buffer share of the standard-cell area
     - 1.285 %
     - 10.513 %
   * - scan shift
     - wrong bits on chain 11
     - 0 of 65
     - 65 of 65
   * - four-state
     - unknown values on the final netlist
     - 0 of 3,636 checks
     - ``irq`` and five AXI outputs X at 222 ns, first read not taken
   * - floorplan
     - checks failed
     - none
     - macro row, macro keep-outs (255 cells)

Notes on the faults
~~~~~~~~~~~~~~~~~~~

The clean layout misses the insertion limit for tclk at ss_100C_1v60
(5.963 ns in release 1.0, 4.933 ns in release 1.1, 4.742 ns in release 2.0),
which is an open item. The clock fault therefore runs the report with
``INSERTION_LIMIT=7.0`` and is caught on skew, whose 0.6 ns limit stays as
it is.

The clock report and the hold-buffer check extract the DEF, and the
extraction stops with an error on any open or short. A delay chain inserted
ahead of a clock pin, or clock wires narrowed through their non-default
rules, stop the check before it prints a figure, so they cannot serve as
faults. The two layout faults add only pins that lie on metal of their own
net, or cells with no net at all.

The placed DEF is not part of the release build. The floorplan fault's build
step and command write it from the placement database, and ``-o`` keeps make
from checking the flow stages, whose databases the copy does not hold.

The expected lines follow the checks' own messages. The clock fault also
depends on the report's 18 rows and on one tree failing at all three corners
in both modes, so a change to the rows of the report needs a new line here
and in the fault. The four-state fault is caught by the final netlist's run
only, because the RTL and the synthesized netlist are not damaged.
