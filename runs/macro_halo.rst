Taller macro halo
=================

Runs ``build/flow-pad`` (halo 15 um beside and 5 um above and below each
macro) and ``build/flow-halo`` (15 and 12 um), same netlist and settings.

Most of the remaining overflow was horizontal, in the first 20 to 100 um above
the macro row (y = 717 to 780 um), where the SRAM read pins meet the rows of
the north band and the channel mouths. Cells packed against the macro edge
left no room there. A taller halo takes those rows away, so the pins are
reached over free tracks.

============================  ==========  ==========
                              flow-pad    flow-halo
============================  ==========  ==========
overflow, first global route  328         163
overflow, after repairs       318         158
router violations             0           0
============================  ==========  ==========

::

  [INFO GRT-9010] 162 gcell edges exceed the adjusted capacity by 163 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (1421.4, 814.2) (1449.0, 841.8) um: 115% of what detailed routing can fill

The same run showed a fault in the branch padding of that time: one rclk
branch arrived at 4.34 ns, and padding pulled every other branch after it
(rclk 3.73 to 4.34 ns). The pad limit of 3.0 ns came from this run.
