SRAM timing views
=================

The fragment buffer uses eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.
The PDK ships only a typical Liberty view of this macro
(``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib``), but setup is signed
off at ss_100C_1v60 and hold at ff_n40C_1v95. The views in ``views/sram/``
are therefore written by ``scripts/make_sram_views.py``: the typical view is
the kit's with one change (section Read data change), and the slow and fast
views are scaled from it. The views are generated, so you should edit the
script and run it again rather than edit the views:

.. code-block:: sh

   python3 scripts/make_sram_views.py                    # views/sram/*.lib
   python3 scripts/make_sram_views.py --flow build/sram  # also the layout's run-time copies

No view of the macro was characterized at the slow or fast corner, so
every timing figure that rests on a path into or out of a macro is an
estimate.

Derivation
----------

The macro's decoders, word-line drivers and control registers are built from
the same kinds of gates as the standard cells, so the speed of the kit's
cells across corners gives the scale. The script reads the delay and output
transition tables of these sky130_fd_sc_hd cells at tt_025C_1v80,
ss_100C_1v60 and ff_n40C_1v95:

- inv_1, inv_2, inv_4, buf_1, buf_2, buf_4
- nand2_1, nand2_2, nand3_1, nor2_1, nor2_2, nor3_1
- dfxtp_1, dfxtp_2, dfxtp_4 (clock to output)

Each arc is sampled at the points of its typical table with the first three
input slews (0.01, 0.023 and 0.053 ns) and every load. The slow and fast
tables use other index values, so they are interpolated linearly at those
points. The slews cover the macro's own slew range of up to 0.04 ns. At
slower slews the delay follows the input edge more than the cell, and
near-zero delays give meaningless ratios, so points with a typical value
under 5 ps are left out.

The ratio of the corner's value to the typical value is taken at every
point. The slow view uses the largest ratio and the fast view the smallest,
each rounded outwards to two decimals, so that the slow view is never faster
and the fast view never slower than any sampled cell.

=============  ==========  ======  =======  ======  ======
View           Tables      Points  Minimum  Median  Maximum
=============  ==========  ======  =======  ======  ======
ss_100C_1v60   delay       966     1.311    1.743   2.430
ss_100C_1v60   transition  964     1.153    1.730   2.492
ff_n40C_1v95   delay       966     0.420    0.695   0.819
ff_n40C_1v95   transition  964     0.542    0.719   0.944
=============  ==========  ======  =======  ======  ======

This gives a factor k of 2.50 for the slow view and 0.41 for the fast view.

Read data change
----------------

The kit's Liberty gives ``dout0`` and ``dout1`` only a ``falling_edge`` arc
from ``clk0`` and ``clk1``, which times the read data's arrival. Its
behavioural model also drives the read data unknown 1 ns after every rising
edge of the port's clock, selected or not, and calls that figure arbitrary.
The read registers take the data on a rising edge of the same clock, so the
data's change after that edge is a hold hazard that the kit's view does not
time (Batiste-FST specification, section Clock gating).

Each view therefore carries a second arc on each read data pin, of type
``rising_edge`` from the port's clock, with its delay tables set to 0 ns and
its transition tables copied from the falling-edge arc. The kit's model
gives 1 ns and calls it arbitrary, and no other document gives a figure. The
data cannot change before the clock reaches the pin, so 0 ns needs no figure
from the macro and can only make the hold check harder. Hold slack on the
paths from these pins is therefore a pessimistic estimate.
Scaling leaves the 0 ns tables at 0 ns. Each view's comment says how the arc
was set. Sign-off's typical view is the generated
``sky130_sram_2kbyte_1rw1r_32x512_8_tt_025C_1v80.lib``, so that the arc is
timed at all three corners.

Scaling
-------

Delay and transition tables are multiplied by k. The timing checks (setup,
hold, minimum pulse width and minimum period) are made more demanding in
both views, because a check that shrinks with the delays would help one
side of the analysis. Each check value is moved upwards by s = max(k, 1/k).
A positive value is multiplied by s, and a negative value is divided by s.
Setup and hold requirements thus grow at both corners, at the cost of some
pessimism on the side that the corner does not sign off.

The slow and fast views also get their own library names
(``sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60`` and ``..._ff_n40C_1v95``),
operating conditions, nominal voltage and temperature, and supply voltage
(1.60 V and 1.95 V). Pin capacitances, power and leakage are kept from the
typical view.

==========================================  ==============  ==============  ==============
Figure (ns)                                 TT (kit)        SS (scaled)     FF (scaled)
==========================================  ==============  ==============  ==============
clock to read data, 1.7 fF to 27.6 fF load  0.383 to 0.529  0.958 to 1.323  0.157 to 0.217
read data change after the rising edge      0               0               0
read data transition                        0.002 to 0.016  0.005 to 0.040  0.001 to 0.007
setup of inputs                             0.103           0.258           0.251
hold of inputs                              -0.056          -0.022          -0.023
minimum pulse width                         0.978           2.445           2.385
minimum period                              1.956           4.890           4.771
==========================================  ==============  ==============  ==============

The constraints give the macro's cell delays a 10% derate, early and late,
in place of the derate that every other cell gets (see Batiste-FST
integration, section Views). At the slow corner the read
data then arrives 1.45 ns after the falling edge of ``clk1``, which leaves
about 4.9 ns of the half dclk period (6.35 ns) for the wire and setup of the
read register beside the macro. The minimum pulse width of 2.4 ns is within
the 6.35 ns high and low phases of dclk, the fastest clock.

Run-time copies
---------------

With ``--flow DIR`` the script also writes files that only the layout flow
uses. They are copies of kit files, which is why they stay under ``build/``
and are never committed.

==============================================================  ==================================================
File                                                            Change from its source
==============================================================  ==================================================
``sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib``          the slow view without the address and mask slew limit
``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib``           the typical view without that limit
``sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib``          the fast view without that limit
``sky130_sram_2kbyte_1rw1r_32x512_8.lef``                       ``ANTENNAGATEAREA 0.06 ;`` on each of the 59 input pins
==============================================================  ==================================================

The macro asks for a slew of 0.04 ns on ``addr0``, ``addr1`` and ``wmask0``,
which no cell of the kit can drive, and repair stops on it at the slow
corner. The flow therefore reads the copies without that limit, and the
constraints hold every pin to a ``set_max_transition`` of 1.5 ns. The
sign-off configuration lists those pins as macro pins that follow the
constraints' limit. The macro's setup and hold tables are flat over their
range, so slower address edges are timed with the same check values. This
is part of the estimate.

The kit's LEF gives no antenna area on the macro's pins, so nets into the
macro could break the antenna rule in the GDS while the router's own check
passes. The gate area in the LEF copy lets the router see and repair them.
Sign-off reads the same LEF copy, so you must run the script with
``--flow build/sram`` before the layout and before sign-off.
