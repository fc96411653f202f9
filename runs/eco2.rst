Release 2.1 metal-only change, trial routes
===========================================

Release 2.1 adds IRQ_STATUS bit 3, FULL_SCALE, as a change of metal only on
the routed release 2.0 database (eco/eco2). The sources, tests and scripts of
the change are in place; the layout does not yet route clean, so there is no
release 2.1 layout, no sign-off run on one and no release 2.1 commit. This
record gives what was built, the trial routes and why they failed.

Sources and tests
-----------------

The RTL patch widens IRQ_STATUS and IRQ_ENABLE to four bits and tests the
word on ``det_*`` in the cycle that it leaves. The testbench patch checks the
bit and ``irq`` at the exact cfgclk edge that the interface gives, and
``make fullscale-mutants`` catches 23 of 23 hand mutants. The sign-off command
on the release 2.1 configuration, ``--only lock,design,bench``: lock 1 of 1,
design 14 of 14, bench 18 of 18 (``build/signoff/eco2-sources``).

The change is written by hand as a gate list (``eco/eco2/logic.txt``): eight
gates a lane (two 4-input NANDs, a 4-input NOR, an AND-OR-invert, two
2-input NANDs, a 2-input NOR and an OR-AND-invert), a ``buf_8`` for each lane
whose group stands away from the output registers, six gates and three flops
at the output stage, and fifteen gates and two flops at the register slave.
``scripts/eco_assign.py`` gives each lane a whole group and each other gate
the nearest free spare, and writes ``eco/eco2/mapping.tsv`` (97 spares in 13
groups at the last trial).

Layout stage
------------

``eco/eco2/connect.tcl`` connects the spares on the release database and
writes the patched DEF with the lists of new nets (100), nets that lose pins
(15: the tie nets of the 13 groups and the old D nets of ``irq`` and
``axi_rdata[3]``) and nets that gain pins (88). ``eco/eco2/route.tcl`` reads
that DEF, holds every other net as special wiring, routes the changed nets on
met1 to met3 and stops on any violation of a routed net.
``scripts/def_splice.py`` then adds their wiring to the release DEF.

Trial routes
------------

Each trial is one run of the route script at 8 threads (about four minutes)
on the gate list and assignment named.

====  ==============================================================  ==========================
No.   How the changed nets were held and tapped                       Violations of routed nets
====  ==============================================================  ==========================
1     Held nets as special wiring; global route blind to them         2,117 (no repair round)
2     Held nets as blockages only                                     1,149 after 23 minutes
3     Special wiring, blockages while the guides are made; taps      0 (after pin-access and
      joined at an old pin of the net (lane result registers)         crowding exclusions)
4     As 3, taps on the output registers (det_data)                   1,454 and 2,035
5     Tapped nets left as regular wiring, top layer met5              35, but 130 new via3/met4
6     Tapped nets' wiring as their own special wiring                 238 pins without access
7     As 3, taps joined on a met2 or met3 segment of the net nearest  73 (seed 1), 83, 71
      to the new pins (output registers)
8     As 7, the two farthest lanes in spare_lane5_0 and spare_lane6_0 33
====  ==============================================================  ==========================

The layout of trial 3 was finished (``make eco2``) and judged with ``signoff
run --only frozen,goals,antenna,routing,parasitics,slack,electrical,clocks``
(``build/signoff/eco2-partial``):

=====================  ================================================================
Check                  Result
=====================  ================================================================
frozen                 pass, 12 of 12 (ports, pins, outline, placement, base layers, clock
                       tree with the new sinks listed, via3 to met5 unchanged)
goals                  cells added, removed, resized and moved 0; nets rerouted 195 against
                       the bound of 195 set before the run
clocks                 pass, 16 of 16
slack                  hold +0.111 ns; setup -6.311 ns at ss, from a lane result register
                       through a lane group 856 um away
electrical             233 pins over the slew limit at ss (worst 5.80 ns), 45 over the
                       capacitance limit (a lane result register's output, 300 fF)
antenna                6 nets over the met3 side-area ratio (up to 5,199 against 400)
parasitics             6 tapped nets joined to the new wiring only through a cell pin
routing                49 mcon cut shorts and 9 shorts at the anchor pins of tapped nets
=====================  ================================================================

Causes and what followed
------------------------

- The lane result registers are ``sdfxtp_1``, and only three groups stand
  within 150 um of them, so five lanes were tapped from far groups. The RTL
  was changed to test the word on the output registers instead
  (``sdfrtp_4`` and ``sdfrtp_2``), which moves the bit one dclk cycle later;
  the interface, the testbench and the mutants follow it.
- Tapping at an old pin meant cutting the held wiring open at that pin, so
  other branches routed through the gap (the shorts), and the new via did not
  always meet the old one (the partial parasitics). Trials 7 and 8 join each
  branch on a wire segment of the old net instead, in metal.
- The lanes' long hit nets and the event net broke the antenna rule. Each
  far lane and the event now leave through a ``buf_8``.
- What is left (trial 8) are shorts and spacing faults among the new nets at
  the pins of the two farthest lane groups, where eight taps and eight gates
  meet under held wiring. The descriptor table's groups gave the same kind
  of faults and are left out; ``eco/eco2/avoid.txt`` lists the spares that
  the router could not reach and the crowded ones.

Not done
--------

No release 2.1 layout routes clean, so the whole sign-off run, the own checks
on a 2.1 layout (mask comparison, equivalence with release 2.0, LEF
comparison, clock report, hold buffers, scan shift, four-state check, used
spares), the views, the picture and the fresh-clone ``make signoff`` were not
run. The design review of the change plan was not held. The mask comparison
and the equivalence target were seen to pass and fail on release 2.0 and on
planted faults only (``scripts/mask_compare.py``, ``make eco2-equiv``).
