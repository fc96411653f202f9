Cover-style abstract
====================

Until release 1.2 the abstract carried every routed shape of the block in
its obstruction section, so any change of routing changed the LEF, and the
release 1.2 ECO did. From release 2.0 the abstract obstructs every
layer that the block uses over the whole die, except the pin shapes and a
spacing halo around each of them. A change that reroutes only internal nets
then leaves the LEF byte-identical. The port nets' antenna figures stay in
the pins, so a change that reroutes a port net still changes the LEF.

Writer options
--------------

OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` writes one
rectangle over the die for each layer in use: nwell, pwell, li1 and met1 to
met5. The pins and their antenna figures are exactly those of the plain
abstract, on both layouts. The rectangle also covers every pin shape (all
2,030), so a router would find no access to any pin. OpenROAD 26Q2, run on
the release 1.2 DEF, does the same, with the bounding box of the block's
shapes (0 0 5757.36 1156) instead of the die. ``-edge_detail 5`` keeps the
routed shapes within 5 um of the die edge (332 rectangles on the release 1.2
layout) and closes the rest. Those shapes follow the routing near the pins,
so this option was not used. With ``-bloat_occupied_layers`` it changes
nothing.

``flow/write_views.tcl`` therefore writes the cover abstract and then cuts
each pin shape out of the obstruction of its layer, grown by the widest
spacing of that layer's table (0.28 um on met2, 0.40 um on met3 and met4),
so that a wire on a pin keeps its spacing to the obstruction. The script
stops if the writer's obstruction is anything other than one die rectangle
per layer. The cut depends on the die and the pins alone.

Sizes
-----

The abstracts were written by ``flow/write_views.tcl`` at ss_100C_1v60 as
the ``views`` target runs it (the layout tool's command in
``tools/tools.mk``), with ``RESULTS_DIR`` set to each layout's results and
``HANDOFF_DIR`` to a scratch folder. The plain figures are those of the
hand-off abstracts of both releases, which the plain writer reproduces
exactly. Shapes were counted with
``awk '/^  OBS/{o=1} o && /RECT|POLYGON/' batiste_fst.lef | wc -l`` and
bytes with ``wc -c``, title line included.

==================  ============  ===========  ============  ===========
Layout              plain shapes  plain bytes  cover shapes  cover bytes
==================  ============  ===========  ============  ===========
release 1.1 layout  507,824       22,455,506   1,434         289,691
release 1.2 layout  507,962       22,462,332   1,434         289,845
==================  ============  ===========  ============  ===========

The 1,434 rectangles are one on each of nwell, pwell, li1, met1 and met5,
218 on met2, 289 on met3 and 922 on met4. The read-back of the release 1.2
views loads the new abstract and passes, with 1,434 obstruction shapes.

Release 1.1 against release 1.2
-------------------------------

``diff`` of the two plain abstracts gives 3,731 changed lines in 1,400
places. The two cover abstracts differ in one place, 9 lines, all of them
antenna figures of ``scan_out[13]``, the one port net that the ECO rerouted:

.. code-block:: text

   <     ANTENNAPARTIALMETALAREA 200.137050 LAYER met3 ;
   <     ANTENNAPARTIALMETALSIDEAREA 1067.584000 LAYER met3 ;
   <     ANTENNADIFFAREA 1.075200 LAYER met3 ;
   >     ANTENNAPARTIALMETALAREA 200.377950 LAYER met3 ;
   >     ANTENNAPARTIALMETALAREA 10.200600 LAYER met4 ;
   >     ANTENNAPARTIALMETALSIDEAREA 1069.328000 LAYER met3 ;
   >     ANTENNAPARTIALMETALSIDEAREA 55.344000 LAYER met4 ;
   >     ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
   >     ANTENNADIFFAREA 1.075200 LAYER met4 ;

Pin access
----------

A scratch script read the release 1.2 cover abstract into KLayout regions
and compared, for each layer, the obstruction with the pin shapes. No
obstruction overlaps a pin shape or comes within its layer's halo, the
obstruction rectangles do not overlap each other, and their union is
exactly the die minus the grown pin shapes. Every pin shape touches the die
edge, so every pin can be reached from outside the block.

=======  ==========  =================  =====================
Layer    pin shapes  obstruction rects  pin shapes overlapped
=======  ==========  =================  =====================
met2     215         218                0
met3     144         289                0
met4     1,671       922                0
=======  ==========  =================  =====================

The same script on the writer's uncut cover abstract finds all 2,030 pin
shapes overlapped. The supply pins are unchanged, 836 shapes of vccd1 and
835 of vssd1, all on met4, and met5 carries no pin, as before.

Pin check against the GDS and DEF
---------------------------------

``scripts/check_gds_macros.py`` reads the pins and stops at the obstruction
section, so it needed no change. On the release 1.2 GDS and DEF with the
cover abstract it passes:

.. code-block:: text

   pins: 361 in the abstract with 2030 shapes, DEF 2030 shapes, GDS 2030 pin shapes and 361 labels
   supply pin vccd1: 836 on met4
   supply pin vssd1: 835 on met4
   pins labelled in the GDS: 361 of 361
   verdict: pass

With one rectangle of ``axi_araddr[0]`` moved up by 0.1 um in a copy of the
abstract it fails, as it should:

.. code-block:: text

   pin fault: 1 pin shapes of the abstract are not in the DEF, such as axi_araddr[0] met3 (0, 27490, 800, 27790)
   pin fault: 1 pin shapes of the DEF are not in the abstract, such as axi_araddr[0] met3 (0, 27390, 800, 27690)
   pin fault: 1 pin shapes of the abstract are not in the GDS, such as met3 (0, 27490, 800, 27790)
   pin fault: 1 pin shapes of the GDS are not in the abstract, such as met3 (0, 27390, 800, 27690)
   verdict: fail, 4 pin faults

Not checked
-----------

No chip-level route was tried into the cover abstract, so pin access rests
on the geometry above and the spacing table, not on a router's own rules
(end-of-line and via enclosure rules are not applied to the halo). The
whole ``views`` target was not run, only the ss_100C_1v60 session that
writes the abstract, on both layouts. The obstruction on nwell and pwell is
kept as the writer gives it.
