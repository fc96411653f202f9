tclk measured in shift
======================

Runs: the committed flow (``build/flow`` before this work), ``build/flow-spine``
and ``build/flow-lim33``.

The flow constraints time function and shift together, and test_mode's input
delay counts from a tclk register. Through the select pin of each clock mux
that delay reached the tclk latency of every register, so the committed report
gave tclk 14.8 to 19.0 ns at the slow corner, and the tclk padding ahead of
the muxes was sized from those figures. The post-tree hook and the routed
report now hold test_mode at 1 while tclk is measured and at 0 for the other
clocks, as the shift and function constraints do, and the tclk padding uses
the same delay cells as the branch padding.

======================  ================  ===============  ===============
tclk, slow corner       committed flow    flow-spine       flow-lim33
======================  ================  ===============  ===============
insertion               14.810 to 19.016  4.540 to 5.991   5.399 to 5.977
spread                  4.206             1.451            0.578
======================  ================  ===============  ===============

::

  cts_repair: tclk   slow   7318 registers, insertion 5.399 to 5.977 ns, mean 5.567, spread 0.578

tclk still misses the 3.5 ns insertion limit. It enters on the west edge and
crosses 2.9 mm to the muxes at the edge centres before the functional trees
begin, and the rclk mux lies behind the central channel. Meeting the limit in
shift would need the test clock pin at an edge centre or a far shorter
functional tree.
