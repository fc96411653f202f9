Placement density
=================

Runs ``build/flow-halo`` (density 0.60), ``build/flow-dens50`` (0.50) and
``build/flow-dens45`` (0.45), with the taller halo and the smaller reserve in
all three.

The logic sits in the middle 2 mm of a 5.7 mm row, because the front end and
detector pins are at the edge centres, so the outer bands are nearly empty and
spreading the logic costs little wire. What was left of the overflow was the
register slave at x = 1,100 to 1,700 um, whose 1,280 coefficient bits run to
the joiner.

============================  =========  ==========  ==========
                              0.60       0.50        0.45
============================  =========  ==========  ==========
overflow, first global route  163        35          114
overflow, after repairs       158        42          85
hold buffers, tree + route    752 + 444  793 + 204   624 + 233
router violations             0          0           0
============================  =========  ==========  ==========

A density of 0.50 was kept. At 0.45 the overflow came back just above the
macro row (y = 700 to 800 um) at x = 1,200 to 1,600 and 3,000 to 3,200 um,
which this run did not explain. Both lower densities left their largest single
hotspot (18 to 21 tracks) in the 30 um channel at the centre of the row, which
the rclk drivers cross to reach their taps in the north band.
