Global route reserve on the lower layers
========================================

Runs ``build/flow-spine`` (reserve 0.45, 0.35, 0.10, 0.10, 0.10 from met1
up) and ``build/flow-reserve`` (0.25, 0.20, 0.05, 0.05, 0.05), same netlist
and placement.

The global router counted 2,746 tracks of overflow on 2,599 gcell edges, yet
every edge it named still had free tracks (GRT-9010), and usage was 18.5% of
the derated capacity. The overflow was against the share held back on met1
and met2 for pin access, which was set for a denser block. The reserve was
cut to 0.25 and 0.20 on met1 and met2 and 0.05 above. Detailed routing still
ended clean and took 26 s instead of 17 s.

============================  ============  ==============
                              flow-spine    flow-reserve
============================  ============  ==============
overflow, first global route  2,746         345
overflow, after repairs       2,629         366
router violations             0             0
hold buffers at global route  375           273
============================  ============  ==============

::

  [INFO GRT-9010] 335 gcell edges exceed the adjusted capacity by 345 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (1435.2, 910.8) (1462.8, 938.4) um: 113% of what detailed routing can fill

What remained sat just above the macro row, at the channel mouths and in the
register slave, which the next runs took on.
