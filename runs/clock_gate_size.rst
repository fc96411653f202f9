Clock gates sized up
====================

Two runs of the main flow (``build/flow``), the first with the gates as
synthesis left them and the second with every sdlclkp swapped to sdlclkp_4
ahead of the tree. The second run also dropped the met2 reserve from 0.05 to
0.

After routing, the latest dclk branches were the descriptor table's gates (39
registers each). Synthesis had mapped them to sdlclkp_1, which drove the wire
to the first buffer of its tree with a 0.79 ns slew and took 1.0 ns at the slow
corner, against 0.3 ns for the buffers around it. All 207 gates are now
sdlclkp_4, chosen by CLOCK_GATE_CELL.

================================  ==============  ==============
Routed, slow corner (ns)          sdlclkp_1       sdlclkp_4
================================  ==============  ==============
dclk insertion                    2.900 to 3.628  2.877 to 3.546
dclk spread                       0.728           0.669
cfgclk insertion                  2.847 to 3.470  2.820 to 3.325
rclk spread                       0.460           0.485
global route overflow             8, then 6       5, then 2
================================  ==============  ==============

::

  1    0.052    0.792    1.000    2.688 ^ u_table/g_entry[3].u_gate/u_gate/GCLK (sky130_fd_sc_hd__sdlclkp_1)

Both runs still read dclk over the limits after routing, because the table
branches have three or four levels behind each gate and every stage of the
local trees came out 5 to 15% slower than its estimate on met5 wire values.
