First routed layout
===================

Commit 86fb782, the first run of the whole flow from the TAPS = 4 netlist
(34,409 cells). The trunks were balanced binary trees of clkbuf_16 stages
every 356 um along each band, and the tree builder added three to five levels
below each tap and below each clock gate.

Detailed routing finished with 0 violations and 0 antenna faults, but global
routing had left overflow, and the clock trees missed both limits:

::

  [INFO GRT-9038] Overflow: 3750 tracks on 2358 gcell edges, 402 edges short of tracks.
  cts_repair: dclk   slow      4500 registers, insertion 4.232 to 5.756 ns, mean 4.673 ns, spread 1.524 ns
  cts_repair: rclk   slow       763 registers, insertion 4.558 to 5.295 ns, mean 4.980 ns, spread 0.737 ns
  [INFO RSZ-0032] Inserted 1255 hold buffers.
  [INFO RSZ-0032] Inserted 2093 hold buffers.
  wns max -0.28

Each trunk stage took 0.55 to 0.62 ns at the slow corner, so a register saw
nine to eleven cells from its pin, and the joiner's clock gate, with 1,373
registers over 1,100 um, came 1.5 ns after the free registers. Most of the
3,348 hold buffers came from that spread. The fix, in ``clock_fanout.rst``,
fans each clock out from one node to a driver per macro site on met4 and
met5.

============================  ==============  =================
Figure                        First route     After the fan-out
============================  ==============  =================
dclk insertion, slow (ns)     4.23 to 5.76    2.60 to 3.23
dclk spread, slow (ns)        1.52            0.63
routed setup WNS (ns)         -0.28           +0.18 (sign-off)
global-route overflow         3,750           0
hold buffers                  3,348           838
============================  ==============  =================

The second column is from ``routed_timing_met.rst``, on a later netlist.
