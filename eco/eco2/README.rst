Release 2.1
===========

Release 3.0 carries this change in the base sources (model, testbench and
RTL), and main's build no longer applies these patches. They stay here as
the record of release 2.1, which commit 05d2661 rebuilds.

Release 2.1 adds IRQ_STATUS bit 3, FULL_SCALE, and its enable in IRQ_ENABLE
bit 3. An output word sets the bit when one of its lanes holds a limit of the
word's own range (+127 in either range, -127 in -127 .. 127 and -128 in
-128 .. 127), and the interface, section Full-scale status, gives the cycles,
the clear and the resets. The sources under ``rtl/``, ``model/``, ``tb/`` and
``tests/`` stay as release 2.0 has them, and the build applies the patches in
this folder to a copy in the order model, testbench, RTL, design.

Model
-----

``full_scale`` in ``model/fst_model.py`` takes the eight lanes of a word and
its range and tells whether the word sets the bit. It refuses a word of
-127 .. 127 that holds -128, because the block never sends one. The event
model keeps a ``full_scale`` flag that the emitted samples set in their
fragment's range, and the stream printout reports it.

The self-test checks every row of the rule's table in both ranges: +127, -127
and -128 in each of the eight lanes, every other value from -126 to 126, the
zero lanes of a partial word, and three short streams at FORMAT 0 and 1. The
vector files are unchanged, and ``python3 model/make_vectors.py --check``
passes on the copy.

Testbench
---------

A monitor follows FULL_SCALE, its enable and ``irq`` from the pins alone. It
classifies each word on ``det_data`` in the range that the output checker
gives it and holds the result for one dclk cycle, as the block's event flop
does. The word is then charged to the first rising cfgclk edge after its edge
D + 1. At the sample point before the next cfgclk edge the monitor settles the
edge that has just passed:

- The slave was in reset at that edge when it showed no ready signal since
  ``crst_n`` fell. Such an edge clears the bit and the enable.
- A write committed at that edge when ``axi_bvalid`` rose after it. Its
  address, data and strobes are the ones taken on the AW and W channels.
- The bit is set by a word at a limit, cleared by a full-strobe write of 1,
  and stays set when both meet.

The monitor then checks ``irq`` on every cfgclk edge, and every read of
IRQ_STATUS and IRQ_ENABLE against the bits before the edge that took its
address, so the bit and ``irq`` must rise at exactly the edge of the rule. A
word that leaves less than two dclk cycles before ``drst_n`` falls makes the
bit uncertain, and the next ``irq`` with the enable set decides it. When
``drst_n`` falls exactly on a dclk edge, a word that left exactly two dclk
cycles before is treated as uncertain too, because the fall races the
synchronous clear of the event flops in simulation. The run counts the uncertain edges that ``irq``
settles each way.

The ``regs`` run reads the IRQ_ENABLE field as 4 bits (0xF after a write of
all ones) and checks bit 3 alone. Other runs leave IRQ_ENABLE bit 3 at 0 and
check only bits 2:0 of IRQ_STATUS, since their traffic may set bit 3.

The run fails unless every case in the table below was reached, and unless
each lane alone has set the bit at each of the four limits, seen on ``irq``
with the bit clear before. It prints the count of each case at the end.

Runs
----

The ``fullscale`` run shares an entry with ``regs`` and ``format`` because the
bench may hold twelve runs at most. ``design.patch`` points the copy's
``design.json`` at ``build/eco2/src`` and changes one line of the bench list::

   "+test=regs,format,fullscale +seed=6",

=========  ===================================================================
Run        Checks
=========  ===================================================================
fullscale  Reset values and the fields of bit 3. Traffic with sparse lanes at
           and near the limits at both FORMAT settings, with gaps, credit
           stalls, partial words, and clears, reads and enable changes at
           random points. Each lane alone at +127, -127 and -128 in both
           ranges, and +126, -126 and -127 in -128 .. 127, which set nothing.
           A word held on ``det_data`` with ``det_valid`` at 0 and a limit
           word waiting for a credit, which set nothing. Clears by a write of
           1, and writes of 0 and with partial strobes, which leave the bit.
           Dense limits, so that sets and clears meet at one edge. The bit
           set with the enable at 0, the enable raising ``irq`` at its commit
           edge, and SPLIT_DROPPED keeping ``irq`` through a clear of bit 3.
           FORMAT writes in traffic, and single words placed on
           ``det_data`` in the response cycle of a FORMAT write and in the
           cycle after it. ``crst_n``, ``drst_n`` and ``rrst_n`` each alone in
           mid-traffic, twice, with a write and a read in the first cycle
           after each and traffic after it. 12 falls of ``drst_n`` with the
           bit clear, from a sixth to eleven sixths of a dclk cycle after a
           lone limit word, half of them after words whose edge D is a cfgclk
           edge. 20 releases of ``crst_n``, half of them just after a cfgclk
           edge, each with one word whose credit comes from two dclk edges
           before the release to seven after it, so that edge D + 1 of the
           word sweeps across the first edges of the slave.
regs       IRQ_STATUS and IRQ_ENABLE reset values, and the 4-bit enable field.
format     Unchanged. Its last check of ``irq`` fails if bit 3 reaches it.
=========  ===================================================================

With seed 6 the run reaches every case. Among them are 5 words at each side
of a FORMAT switch, 4 words that set the bit at R after ``crst_n``, 4 whose
edge fell in the reset and 37 edges at which a set met a clear. Of the 12
words just before a fall of ``drst_n``, 3 set the bit (the fall came in the
second dclk cycle after D, and D + 2 was a cfgclk edge) and 9 did not.
The entry takes about 1.2 s in the simulator, and seeds 1 to 10 of
``fullscale`` alone also pass. The other eleven entries of the bench list pass
on the patched copy. In the sign-off command's bench, which runs in
Verilator, all 18 items pass.

Mutants
-------

Each file in ``mutants/`` models one bug of the release 2.1 RTL, and it
applies with ``patch -p1`` on top of the copy with all four patches. ``make
fullscale-mutants`` builds the copies in ``build/fullscale-mutants``, runs
the unchanged copy (which must pass) and each mutant (which must fail) with
``+test=regs,format,fullscale +seed=6``, and prints one line for each. It
stops with an error on a survivor, on a failing unchanged copy and on a patch
that does not apply. All 23 mutants are caught. The last column gives the
tests that fail when each is run alone with seed 6.

=====================  =================================================================  =======================
Mutant                 Change                                                             Failed runs
=====================  =================================================================  =======================
limit_126              The high limit is compared with 0x7E                               fullscale
minus_128_missed       A lane at 0x80 does not count                                      fullscale
minus_127_wide         A lane at 0x81 counts in -128 .. 127 as well                       fullscale
lane_7_missed          The lane test skips lane 7                                         fullscale
symmetric_inverted     The range flop stores SYMMETRIC inverted                           fullscale
range_stuck_symmetric  The range flop keeps its reset value, -127 .. 127                  fullscale
range_live             The test takes the range from FORMAT, not from the range flop      fullscale
range_loads_on_valid   The range flop loads with ``det_valid`` instead of ``take``        fullscale
valid_ignored          The event is not qualified with ``det_valid``                      fullscale
take_for_valid         The event is qualified with ``take`` instead of ``det_valid``      fullscale
event_early            The test reads the word as it is registered, one dclk cycle early  fullscale
event_late             The event is registered one dclk edge late                         fullscale
not_stretched          The event lasts one dclk cycle                                     fullscale
stretched_three        The event lasts three dclk cycles                                  fullscale
clear_any_strobe       A write with partial strobes clears bit 3                          fullscale
clear_any_register     A write of 1 in bit 3 to any register clears it                    fullscale
set_loses_to_clear     A clear wins over a set at the same edge                           fullscale
enable_ignored         ``irq`` follows bit 3 whatever its enable                          format, fullscale
status_read_3bit       IRQ_STATUS reads bit 3 as 0                                        fullscale
enable_read_3bit       IRQ_ENABLE reads bit 3 as 0                                        regs, fullscale
enable_write_3bit      A write of 0 leaves IRQ_ENABLE bit 3 set                           fullscale
enable_reset_1         IRQ_ENABLE bit 3 resets to 1                                       regs, format, fullscale
status_not_reset       ``crst_n`` does not clear bit 3                                    regs, fullscale
=====================  =================================================================  =======================

A range flop that loads at every dclk edge, not only with ``take``, is not
in the list because it cannot be told apart. ``det_valid`` is 1 only after
an edge at which ``take`` was 1, and at that edge both versions load the
same value. A survivor calls for a better test, never for a weaker mutant.

RTL
---

``rtl.patch`` widens IRQ_STATUS and IRQ_ENABLE of ``fst_regs`` to four bits
and gives the slave the input ``d_full``. ``fst_output`` tests each word as it
is registered onto ``det_*``, after the symmetric map and with the same
SYMMETRIC, and two dclk flops, ``full_last`` and ``d_full``, hold the event for
two dclk cycles, so that the cfgclk edge that follows sees it once. Both
flops, and the two new bits of the slave, reset synchronously, as the rule of
Resets in the specification asks for flops that the other domain reads.

The patched RTL is synthesized with the release script (``make eco2-synth``)
only as the reference of the sign-off equivalence check. The layout is not
built from that netlist.

Layout
------

The change is made on the routed release 2.0 database, in metal only, by
``make eco2`` (``scripts/eco2.mk``):

#. The release netlist and final DEF must equal ``runs/release_2.0.sha256``.
#. ``logic.txt`` is the change written by hand as gates of the spare kinds,
   with the relays and receiving buffers that the sign-off checks of the
   trial layouts asked for. ``scripts/eco_assign.py`` gives each lane the
   group that its table names, every other gate the nearest free spare of
   the groups that its tag allows, leaves out the spares in ``avoid.txt``,
   takes each new register's clock from the nearest leaf of its domain and
   its HI tie from a group's tie cell, and writes ``mapping.tsv`` (``make
   eco2-mapping``). The table is committed and lists each spare used, its
   function and its nets: 127 spares in 17 groups.
#. ``connect.tcl`` moves the used spares' inputs off their tie nets onto
   the nets of the table, removes the wiring of the nets that lose pins and
   writes the patched DEF and the lists of new, cut and tapped nets (129,
   19 and 87).
#. ``route.tcl`` reads that DEF and holds every other net as special
   wiring, with blockages while the global route makes its guides. Each
   tapped net is joined by a branch net on one segment of its old wiring,
   on the driver's side of any met4 hop where that side lies within 700 um,
   so that the branch meets the old wiring in metal and its met3 counts
   against the driver's drain in the antenna rule. Segments that
   ``avoid.txt`` lists are not taken. The changed nets are routed on met1
   to met3, and the stage stops on any violation of a routed net.
#. ``scripts/def_splice.py`` writes the release DEF with the new and cut
   nets' wiring and each branch added to its tapped net, and ``final.tcl``
   writes the database, DEF and netlist, checks that every changed net has
   wiring and reports the antenna ratios. The release rules stream the GDS.

The route is clean, and the layout's sign-off run and own checks are in
``runs/eco2.rst``, with the trial routes and trial layouts that led to the
gate list and the exclusions.
