Routed design repair stage
==========================

Main flow ``build/flow`` with the new stage ``5_4_eco`` (``flow/eco.tcl``,
``make eco``) between routing and fill, on the same netlist and tree as the
record on the new reader. The stage reads ``5_3_fillcell.odb``, extracts both
corners with the kit's max and min rules and sign-off's cut resistances,
repairs slew and capacitance with a 10% margin and hold with 0.05 ns, places
only the new and resized cells, clears the wires of every net whose pins
changed or moved, and routes them again. It writes ``5_route.odb``, which
fill and the final report read, so the final DEF and GDS come from it. The
whole stage took about 25 s.

The flow's own detailed route left two antenna violations on nets into SRAM
address pins (net2383 into u_bank3_hi/addr0[4], via4 ratio 10.67 against 6,
and net2416), which repair_antennas could not mend:

::

  [WARNING GRT-0243] Unable to repair antennas on 2 net(s), net2383 among them. 2 lead into blocks ...
  eco: 2 repeaters ahead of SRAM pins on 2 nets
  eco: 4 nets to route again
  [INFO ANT-0002] Found 0 net violations.

The stage now puts a buf_4 just outside the macro halo, on the side nearest
the pin, ahead of each SRAM pin that still breaks the rule, and routes again.
A first version repaired antennas with a 30% ratio margin after the ECO route,
which put jumpers on 626 nets of the routed design, so the margin was dropped.

=====================================  ==================  ============
Stage figures (both corners loaded)    before repair       after repair
=====================================  ==================  ============
worst setup slack                      +0.582              +0.581
worst hold slack                       +0.124              +0.138
slew and capacitance violators         1 (u_regs/_2625_)   0
router violations                      0                   0
antenna nets                           2                   0
=====================================  ==================  ============

::

  [INFO RSZ-0034] Found 3 slew violations.
  [INFO RSZ-0036] Found 3 capacitance violations.
  [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
  [INFO RSZ-0032] Inserted 39 hold buffers.
  eco: 51011 cells locked, 41 added
  eco: 99 nets to route again

The counts from repair_design include the 10% margin. Sign-off results of the
final layout are in the final record. The stage reads no parasitics that
sign-off wrote, since those exist only after a sign-off run. It extracts with
the same rules and cut values instead. Global route overflow after the
incremental route was not reported by the tool and was not checked apart.
