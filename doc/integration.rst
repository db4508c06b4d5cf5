lbuf integration
================

lbuf is a hard block of 2,595.6 by 1,297.8 um for IHP SG13G2. It holds ten
SRAMs and about 38,700 standard cells, routes its signals on Metal1 to Metal5
and takes its supply on TopMetal1. ``make handoff`` writes the views of the
base revision to ``build/handoff`` from the routed layout of ``make layout``,
in about 13 s. The figures below come from the views of commit ``d6a0afd``,
unless a sign-off check is named.

Both revisions have views. ``make handoff-eco`` writes the same files for the
ECO revision to ``build/handoff/eco``, and the lbuf ECO revision notes, section
Hand-off views, list the differences. The figures in this document are the
base's.

Views
-----

==================  =========================================================
File                Content
==================  =========================================================
``lbuf.gds``        layout with the kit's cell and SRAM layouts, top cell
                    ``lbuf``
``lbuf.lef``        abstract with the outline, the pins and their antenna
                    data, and blockages on Metal1 to TopMetal1 over the die
``lbuf_slow.lib``   timing model, slow corner
``lbuf_typ.lib``    timing model, typical corner
``lbuf_fast.lib``   timing model, fast corner
``lbuf.v``          flat netlist with the scan chains, without fill cells
``lbuf_slow.spef``  parasitics, max RC
``lbuf_typ.spef``   parasitics, nominal RC
``lbuf_fast.spef``  parasitics, min RC
``lbuf.sdc``        functional constraints
``lbuf_pins.txt``   pin order
==================  =========================================================

=======  ==================================  ==========================  =======
Corner   Standard cells                      SRAM                        RC
=======  ==================================  ==========================  =======
slow     ``sg13g2_stdcell_slow_1p08V_125C``  ``slow_1p08V_125C``         x 1.12
typ      ``sg13g2_stdcell_typ_1p20V_25C``    ``typ_1p20V_25C``           x 1.00
fast     ``sg13g2_stdcell_fast_1p32V_m40C``  ``fast_1p32V_m55C``         x 0.88
=======  ==================================  ==========================  =======

The kit has no SRAM view at -40 C, so the fast corner uses the one at -55 C.

The parasitics are extracted once from the routed layout with the kit's rules
file, which holds a nominal model only. As at sign-off, max and min RC are the
nominal capacitance times 1.12 and 0.88. The slow and fast files therefore
differ from the typical one only in their capacitance unit (``*C_UNIT 1.12
PF`` and ``*C_UNIT 0.88 PF``), and resistance is nominal in all three.

Each timing model is written in a session of its own, with only its corner
loaded, from the routed layout and that corner's parasitics. With several
corners loaded, every model would get the slow corner's clock-to-output and
hide hold misses at the chip. The models are written from the functional
constraints without their driving cells, because a driving cell on a clock
port would be counted into every arc. They time functional mode, with
``scan_en`` and ``test_mode`` held at 0, and contain the setup and hold checks
of the inputs, the clock-to-output arcs, the minimum and maximum clock tree
paths of each clock, and the pin capacitances and limits.

``lbuf.sdc`` holds the functional constraints as sign-off reads them. Each
port delay refers to the clock pin of the register nearest the mean clock
arrival of its domain (``-reference_pin``), so the file needs no helper
procedures. It keeps the drivers and loads of the port budgets, the 5% derates
and the exceptions of the crossings. You need it only for flat timing, in
which you read ``lbuf.v`` with your netlist and each corner's SPEF with
``read_spef -path`` and the block's instance name.

Placement
---------

The origin is the lower-left corner of the die in the GDS, the abstract and
the pin order alike. The layout database keeps the die at (0.36, 1.26) um, so
the hand-off GDS is that layout moved by (-0.36, -1.26) um. Place the block in
orientation R0. Every signal pin is a rectangle 0.2 um wide and 0.72 um deep
that touches its edge, and the pins lie on a grid of 0.48 um in x and 0.42 um
in y from the origin. With the origin on those pitches, the pins land on your
tracks.

=====  ======  =====  ===========================================  =======================
Edge   Layer   Pins   Ports                                        Place (um)
=====  ======  =====  ===========================================  =======================
North  Metal4  1,170  ``win_data``, ``win_valid``, ``win_ready``,  x 5.76 to 2,561.28,
                      ``ld_cmd_*``, ``clk_core``, ``rst_core_n``   pitch 1.92 to 2.40
West   Metal3  69     ``clk_fill``, ``rst_fill_n``, ``fill_*``     y 29.82 to 315.42,
                                                                   pitch 4.2
West   Metal3  77     ``reg_*``, ``rst_reg_n``, ``clk_reg``        y 441.00 to 760.20,
                                                                   pitch 4.2
South  Metal4  18     ``scan_en``, ``test_mode``, ``scan_in``,     x 1,327.20 to 1,498.56,
                      ``scan_out``                                 pitch 10.08
East           0
=====  ======  =====  ===========================================  =======================

``clk_core`` stands at x 1,297.92, in the middle of the north edge, with
``rst_core_n`` and the load command pins beside it. ``lbuf_pins.txt`` has a row
for each pin shape with its name, edge, index along the edge from the west or
south end (counted from 1), layer, and the x and y of its centre in um. The
supply straps have the edge ``area`` and are numbered from the west.

Supply
------

``VDD`` and ``VSS`` are pins on TopMetal1, as straps 4 um wide that run from
south to north over the whole core (y 9.5 to 1,288.4 um). ``VSS`` straps are
centred at x 35.4 + n x 100.8 um and ``VDD`` straps at x 85.8 + n x 100.8 um,
26 and 25 of them. Three short straps of each net stand over the east edge of
the eastern SRAM column. Inside the block, the Metal1 rails join TopMetal1
through stacked vias, and Metal5 straps join the SRAM supply pins, with
``VDDARRAY`` on ``VDD``.

The block uses no TopMetal2. Your grid runs there and joins the TopMetal1
straps through TopVia2, in OpenROAD as a macro grid with ``add_pdn_connect``
alone. The abstract blocks TopMetal1 over the whole die, so no chip wire may
cross the block on TopMetal1.

The sign-off check ``ir`` (``signoff run signoff/lbuf.toml --only ir``)
measured the block's own static drop with ideal supplies at every TopMetal1
pin shape, at 58.12 mW (typical corner, workload activity). The figures below
come from the whole sign-off run ``full4`` on commit ``b260ee0``. This drop
adds to the drop of your grid down to the straps. The specification allows the
block at most 3% on each rail.

====  ===========  =====
Rail  Static drop  mV
====  ===========  =====
VDD   0.056%       0.667
VSS   0.053%       0.641
====  ===========  =====

Clocks and crossings
--------------------

The three clocks are asynchronous to each other. Every signal port belongs to
one of them, and the views relate each input and output to that clock only.
All crossings between the clocks are inside the block, each through a two-flop
synchronizer or as a word held stable while a synchronized flag is high, so
you may treat the three interfaces as asynchronous. Drive each interface from
its own clock.

The block's clock tree adds the insertion delay below to each clock, as the
minimum and maximum clock tree paths of the models of commit ``d6a0afd`` give
it for the rising edge at zero input transition. Balance your tree so that the
block's clock pins lead the registers that talk to the block by about this
delay, or the hold figures of the inputs below add to your paths. Time the
block with propagated clocks, because with ideal clocks the timer takes the
insertion back out of the clock-to-output arcs.

============  ===========  ==============  ==============  ==============
Clock         Period (ns)  Slow (ns)       Typical (ns)    Fast (ns)
============  ===========  ==============  ==============  ==============
``clk_core``  7.299        1.712 to 1.927  1.060 to 1.225  0.708 to 0.823
``clk_fill``  10.0         0.507 to 0.707  0.314 to 0.447  0.208 to 0.301
``clk_reg``   20.0         0.222 to 0.230  0.143 to 0.148  0.101 to 0.104
============  ===========  ==============  ==============  ==============

Resets
------

``rst_core_n``, ``rst_fill_n`` and ``rst_reg_n`` are active low. You may
assert them at any time and in any order, and release them in any order. Each
is released through a synchronizer in its own domain, so the block leaves
reset a few cycles of that clock after the pin rises, and no port accepts a
transfer while the logic behind it is in reset. A core reset also flushes the
fill FIFO, and a fill reset ends the frame at the last complete row. The rules
port by port are in the lbuf interface document, section Resets.

In the models, the reset pins carry setup arcs to the clocks they are released
in, which stand for the 7.0 ns bound on reset paths in ``lbuf.sdc``, and no
hold arcs. ``scan_en`` and ``test_mode`` must be 0 in functional operation.

Port budgets
------------

The specification gives the part of each period that the chip may use outside
the block, counted from the mean clock arrival at the block's port registers,
with a ``sg13g2_buf_4`` driver and a 15 fF load. The block was built to the
budgets of the later ECO revision and is signed off at the base ones.

.. list-table::
   :header-rows: 1
   :widths: 50 14 18 18

   * - Ports
     - Clock
     - Base
     - ECO
   * - ``ld_cmd_valid``, ``ld_cmd_start_px``, ``ld_cmd_run_start``,
       ``ld_cmd_ready``
     - ``clk_core``
     - 40% (2.920 ns)
     - 50% (3.650 ns)
   * - ``win_ready``, ``win_valid``, ``win_data``
     - ``clk_core``
     - 45% (3.285 ns)
     - 55% (4.015 ns)
   * - ``fill_valid``, ``fill_data``, ``fill_eol``, ``fill_ready``
     - ``clk_fill``
     - 45% (4.500 ns)
     - 45% (4.500 ns)
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     - 40% (8.000 ns)
     - 40% (8.000 ns)
   * - ``scan_in``, ``scan_out`` in shift
     - shift clock
     - 40% of 40 ns
     - 40% of 40 ns

The models of commit ``d6a0afd`` give the boundary as below, against the
clock edge at the block's clock pin, at zero input transition and a 15 fF
load. Setup and hold are the worst of each group's pins, and clock-to-output
spans the earliest to the latest arc. Note that a timer adds the capacitance
of each output pin in the model, up to about 75 fF, to your load. With a
15 fF load it therefore reports each clock-to-output span up to 0.09 ns later
at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Figure (ns)
     - Slow
     - Typical
     - Fast
   * - ``ld_cmd_valid``, ``ld_cmd_start_px``, ``ld_cmd_run_start``
     - | setup
       | hold
     - | 1.243
       | 1.432
     - | 0.729
       | 0.894
     - | 0.423
       | 0.604
   * - ``win_ready``
     - | setup
       | hold
     - | 0.652
       | 1.162
     - | 0.361
       | 0.729
     - | 0.200
       | 0.489
   * - ``fill_valid``, ``fill_data``, ``fill_eol``
     - | setup
       | hold
     - | 1.439
       | 0.294
     - | 0.889
       | 0.194
     - | 0.586
       | 0.140
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - | setup
       | hold
     - | 1.775
       | -0.220
     - | 1.057
       | -0.127
     - | 0.661
       | -0.083
   * - ``ld_cmd_ready``
     - clock-to-output
     - 3.192 to 3.344
     - 1.913 to 2.019
     - 1.237 to 1.287
   * - ``win_valid``, ``win_data``
     - clock-to-output
     - 2.270 to 3.396
     - 1.424 to 2.058
     - 0.944 to 1.301
   * - ``fill_ready``
     - clock-to-output
     - 1.188 to 1.207
     - 0.732 to 0.741
     - 0.476 to 0.484
   * - ``reg_ack``, ``reg_rdata``
     - clock-to-output
     - 0.772 to 0.915
     - 0.483 to 0.565
     - 0.322 to 0.370

Not in the views
----------------

* The models carry no derates and no clock uncertainty. The block was signed
  off with 5% derates on cell and net delays.
* The models hold no leakage or internal power. Use the 58.12 mW above for
  planning.
* Exceptions given with ``-to`` are left out of the models, so the
  ``scan_out`` arcs stand in them although ``lbuf.sdc`` makes those paths
  false in functional mode.
* Scan shift is not modelled. In shift, every clock port carries the 40 ns
  shift clock.
* Resistance in the SPEF files is nominal at every corner.
* The GDS holds no metal fill.
