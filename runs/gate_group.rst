Smaller gate groups
===================

Runs ``build/flow-g120`` (a gate is copied above 120 registers) and the main
flow ``build/flow`` (above 32), same netlist and settings otherwise.

The latest routed dclk branches were still the descriptor table's gates, with
39 registers each spread over up to 400 um, which the tree builder served with
three or four levels. With groups of 32 every such gate is copied once, and
the joiner's gate is split into copies of 32. Each copy then needs only one or
two levels, and the whole of dclk moved earlier, so the padding also started
lower.

================================  ==============  ==============
Routed, slow corner (ns)          flow-g120       build/flow
================================  ==============  ==============
rclk insertion                    2.440 to 2.925  2.168 to 2.624
dclk insertion                    2.877 to 3.546  2.613 to 3.234
cfgclk insertion                  2.820 to 3.325  2.577 to 3.078
spread rclk / dclk / cfgclk       0.485 / 0.669 / 0.505   0.456 / 0.621 / 0.501
gates copied                      9               31
hold buffers, tree + route        684 + 276       658 + 285
first global route overflow       5               7
================================  ==============  ==============

::

  final_clocks: dclk   slow   4721 registers, insertion 2.613 to 3.234 ns, mean 2.866, spread 0.621

These are the flow's own extraction and report. dclk's spread stayed 0.02 ns
over the limit there.
