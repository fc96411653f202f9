Branch padding and the gate feed
================================

Runs ``build/flow-reserve`` (no padding), ``build/flow-pad`` (padding),
``build/flow-cand`` and ``build/flow-nofeed`` (later netlist, with 4,705
dclk and 1,707 cfgclk registers).

After the fan-out trees the spread at the slow corner came from a few late
branches, each the tree below one tap or one clock gate. The post-tree hook now
measures every branch and puts delay cells (clkdlybuf4s50, s25, s15 or
clkbuf_2, chosen by their delay into one pin) at the input of every branch
that arrives more than 0.3 ns before the latest, never aiming past 3.0 ns.
That left the older step that moves clock gates onto earlier nets. In
flow-cand it had hung 15 record FIFO gates on the single driver line to the
far west tap, whose load rose to 0.75 pF with a 1.1 ns slew, so those
branches came last at 3.25 ns. The gates already have drivers of their own at
the fan node, so the step was removed, and the tree builder's buffer distance
was set to 250 um in the same run.

=======================  ============  ==========  ===========  ===========
Slow corner spread (ns)  flow-reserve  flow-pad    flow-cand    flow-nofeed
=======================  ============  ==========  ===========  ===========
rclk                     0.912         0.417       0.802        0.509
dclk                     0.714         0.462       0.630        0.462
cfgclk                   0.658         0.363       0.440        0.467
latest register, ns      3.177         3.156       3.426        3.052
delay cells on branches  0             49          24           63
=======================  ============  ==========  ===========  ===========

::

  cts_repair: rclk latest branch at 3.058 ns, 22 of 30 branches padded
  cts_repair: rclk   slow    890 registers, insertion 2.543 to 3.052 ns, mean 2.735, spread 0.509

Figures are after the tree with placement estimates. Routed, flow-nofeed read
rclk 2.536 to 3.084 ns (0.547), dclk 2.623 to 3.050 ns (0.427) and cfgclk
2.695 to 3.223 ns (0.528) at the slow corner, on the flow's own extraction.
