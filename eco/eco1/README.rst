Release 1.2 model and testbench
===============================

This folder is the record of release 1.2. Its commands and the make
targets named here run from commit 21169d8 (``git checkout 21169d8 && make
signoff``). From release 2.0 the FORMAT change is part of the base sources
under ``rtl/``, ``model/``, ``tb/`` and ``tests/``, no patch is applied, and
the mutants in ``mutants/`` run against the base RTL with ``make
format-mutants``.

Release 1.2 adds the FORMAT register at 0x020. Its bit SYMMETRIC resets to
1 and saturates the output samples to -127 .. 127, and 0 gives the range
-128 .. 127 of release 1.1. The files of release 1.1 under ``model/``,
``tb/`` and ``tests/`` stay as they are, and the changes for release 1.2 are
kept here as patches that the build applies to a copy.

Model
-----

``saturate`` and ``interpolate`` in ``model/fst_model.py`` take the
setting, with symmetric as the default, and the event model holds FORMAT
and applies it to each fragment as the fragment is emitted. A FORMAT write
is refused while a released fragment is open or before the stream has
drained, because the cycle at which the block takes it would then decide
the samples. The self-test checks both settings at unity gain, at full
gain and on the exact levels -128 and -127.

The vector files gain the record type 0x07 FORMAT, with SYMMETRIC in bit 0.
The testbench waits for the stream to drain, as for START, and then writes
the register. ``random.hex`` runs its second segment with FORMAT at 0 and
sets it back to 1 for the third. The regenerated files differ from release
1.1 in 13 samples that were -128 and are now -127 (2 in ``order.hex``, 10 in
``random.hex``, 1 in ``shifts.hex``), and in the two FORMAT records. The four
-128 samples of the second segment of ``random.hex`` stay.

Testbench
---------

The testbench's model still saturates each sample to -128 .. 127 and keeps
the level before saturation. The output checker decides the range of every
word that leaves and maps -128 to -127 for a symmetric word. It follows
FORMAT from the pins alone:

- A full-strobe write to FORMAT changes the range from the dclk cycle after
  the one in which ``axi_bvalid`` of that write rises.
- After ``crst_n`` falls, the words up to the first cfgclk edge at most one
  cfgclk cycle later may have either range, but the range may change only
  once, and every later word is symmetric.
- A word whose -128 lanes show both ranges fails, and so does a word that
  takes a change one cycle early or late.

The ``regs`` run reads FORMAT among the reset values and the fields, and its
unmapped addresses start at 0x024. The ``credits`` run compares its
captured overflow fragment with FORMAT applied.

Runs
----

The new ``format`` run shares an entry with ``regs`` because the bench may
hold twelve runs at most. The bench list of release 1.2 in ``design.json``
must hold exactly these lines::

   "+test=workload +seed=1",
   "+test=shifts +seed=2",
   "+test=vectors",
   "+test=credits +seed=4",
   "+test=order +seed=5",
   "+test=regs,format +seed=6",
   "+test=resets,testmode +seed=7",
   "+test=partial +seed=8",
   "+test=table +seed=9",
   "+test=flushes +seed=10",
   "+test=backlog +seed=11",
   "+test=short +seed=12"

=================  ============================================================
Run                Checks
=================  ============================================================
format             Reset value, fields, address bits 1:0, every partial strobe
                   at both settings, a read and a write together. Saturation at
                   each setting with a drained stream. FORMAT writes at random
                   points of six streams, three of them with credit stalls, and
                   writes with partial strobes among them. A write and a read
                   in the first cycle after ``crst_n``, ``drst_n`` and
                   ``rrst_n`` each, then traffic. Eight ``crst_n`` pulses in
                   mid-traffic with FORMAT at 0.
regs               FORMAT in the reset values and fields, and after the writes
                   to unmapped addresses.
vectors            Both settings against the Python model (``random.hex``).
=================  ============================================================

The ``format`` run fails unless every lane has clipped above 127 and below
-128 and landed on -128 and -127 at both settings, and unless at least one
change of range was checked on both sides of its boundary and one on the
first word after a gap, and unless words with -128 were checked inside a
``crst_n`` window and right after one.

Applying the patches
--------------------

From the repository root:

.. code-block:: sh

   mkdir -p build/eco1/src
   cp -r rtl tb model tests design.json build/eco1/src/
   patch -d build/eco1/src -p1 --no-backup-if-mismatch < eco/eco1/model.patch
   patch -d build/eco1/src -p1 --no-backup-if-mismatch < eco/eco1/testbench.patch

The RTL patch of release 1.2 goes on last in the same way. In the copy,
``python3 model/fst_model.py --self-test`` and ``python3 model/make_vectors.py
--check`` must pass. Because ``build`` is a link, a relative path such as
``../../../eco/eco1/model.patch`` from inside the copy does not reach the
repository, so give ``patch`` the folder with ``-d`` as above.

Mutants
-------

Each file in ``mutants/`` changes the release 1.2 RTL in one place and
applies on top of the patched copy with ``patch -p1``. Every mutant fails
the ``format`` run (seed 6), and three fail ``regs`` as well.

=====================  ======================================================  ===============
Mutant                 Change                                                  Failed runs
=====================  ======================================================  ===============
reset_value_0          FORMAT resets to 0                                      format, regs
wrong_bit              The lane test compares with 0xC0 instead of 0x80        format
map_when_zero          The map applies with SYMMETRIC at 0                     format
late_sample            SYMMETRIC passes an extra dclk register                 format
read_zero              FORMAT reads 0                                          format, regs
write_offset           Writes are decoded at 0x024                             format, regs
one_lane               The map applies to lane 3 only                          format
above_count            Lanes at and above ``det_count`` read 0x81              format
strobes_ignored        A write with partial strobes changes FORMAT             format
=====================  ======================================================  ===============

RTL
---

``rtl.patch`` adds FORMAT to ``fst_regs`` (offset 0x020, loaded on the
write's commit edge, synchronous reset to 1) and the input ``symmetric`` to
``fst_output``, which maps 0x80 to 0x81 in every lane as it registers a word
while the bit is 1. ``design.patch`` points the bench list of the copy at
the patched files and runs ``format`` with ``regs``.

Layout
------

The change is made on the routed release 1.1 database by ``make eco``:

#. The sources are copied to ``build/eco1/src`` and the four patches are
   applied in the order model, testbench, RTL, design.
#. The patched RTL is synthesized with the release script and constraints.
#. Both netlists are linked flat as the layout flow links them, and
   ``scripts/eco_patch.py`` finds the added register and every register
   input or output whose logic reaches it. It copies the fan-in cone of each
   such input from the new netlist, with the synthesis buffers left out, and
   reuses a gate of the release netlist only where it has the same name,
   cell and inputs.
#. ``layout.tcl`` reads the release database with sign-off's parasitics,
   removes fill, creates the copied cells, moves the changed inputs to
   them, removes the cells that then drive nothing, clocks the new register
   from the nearest cfgclk leaf and stitches it into that leaf's scan chain.
   It legalizes the new cells with every release cell locked, routes the
   changed nets again, repairs slew, capacitance, setup and hold with the
   release cells untouchable, repairs antennas and fills the rows again.
#. The release rules write the final DEF, GDS, views and picture from the
   ECO's flow folder ``build/eco1/flow``.

``make signoff`` first rebuilds release 1.1 and checks its netlist and final
DEF against ``release.sha256``, the SHA-256 sums of the release 1.1 run, and
then applies the ECO and judges it with ``signoff/batiste_fst_eco1.toml``.
