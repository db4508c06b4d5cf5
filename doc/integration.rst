lbuf integration
================

lbuf is a hard block of 2,595.6 by 1,297.8 um for IHP SG13G2. It holds ten
SRAMs and 39,950 standard cells, among them 416 spare cells and their 156 ties
in 26 islands. It routes its signals on Metal1 to Metal5 and takes its supply
on TopMetal1. ``make handoff`` writes the views of the base revision to
``build/handoff`` from the routed layout of ``make layout``, in about 13 s. The
tables of boundary figures come from the views of commit ``2f989db`` (release
1.5), which ``make readback`` and its kin hold them to. The other figures
below come from the views of commit ``de45e05`` (release 1.2), unless a
sign-off check or another commit is named, and were not measured again on the
layouts of release 1.5.

The ECO revision, the metal fix revision and the 150 MHz grade have views of
their own. ``make handoff-eco`` writes the same files for the ECO revision to
``build/handoff/eco``, and the lbuf ECO revision notes, section Hand-off views,
list the differences. ``make handoff-mfix`` and ``make grade-handoff`` write
those of the metal fix revision and the grade, which the sections below
describe. The 4,096-pixel derivative ``lbuf_4k`` is a larger block with its
own pin order, and ``make handoff-4k`` writes its views (last section). The
figures in this document are the base's unless a section says otherwise.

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

Each row below is a run of one bus or a group of related ports, in order along
its edge from the west or south end.

.. begin generated pin order (flow/pin_tables.py from build/handoff/lbuf_pins.txt)

The table below is generated by ``flow/pin_tables.py`` from the pin table of the base revision.

.. sha256 of the pin table rows of edges north, east, south, west and area: f4d73948cd903e7db5527a256a9fb19a7f1b56d701ba6c739328be0ac75fc5ff

+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| Edge  | Layer     | Pins | Ports                        | West or south end      | Place (um)             | Pitch (um)     | Notes                    |
+=======+===========+======+==============================+========================+========================+================+==========================+
| North | Metal4    | 576  | ``win_data[575:0]``          | ``win_data[0]``        | x 5.76 to 1,262.88     | 1.92 or 2.40,  |                          |
|       |           |      |                              |                        |                        | mean 2.186     |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| North | Metal4    | 11   | ``ld_cmd_start_px[10:0]``    | ``ld_cmd_start_px[0]`` | x 1,264.80 to 1,286.88 | 1.92 or 2.40,  |                          |
|       |           |      |                              |                        |                        | mean 2.208     |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| North | Metal4    | 3    | ``ld_cmd_run_start``,        | ``ld_cmd_run_start``   | x 1,289.28 to 1,293.60 | 1.92 or 2.40,  |                          |
|       |           |      | ``ld_cmd_valid``,            |                        |                        | mean 2.16      |                          |
|       |           |      | ``ld_cmd_ready``             |                        |                        |                |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| North | Metal4    | 2    | ``rst_core_n``, ``clk_core`` | ``rst_core_n``         | x 1,295.52 to 1,297.92 | 2.40           |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| North | Metal4    | 2    | ``win_valid``, ``win_ready`` | ``win_valid``          | x 1,299.84 to 1,302.24 | 2.40           |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| North | Metal4    | 576  | ``win_data[1151:576]``       | ``win_data[576]``      | x 1,304.16 to 2,561.28 | 1.92 or 2.40,  |                          |
|       |           |      |                              |                        |                        | mean 2.186     |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| East  |           | 0    | none                         |                        |                        |                |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| South | Metal4    | 2    | ``scan_en``, ``test_mode``   | ``scan_en``            | x 1,327.20 to 1,337.28 | 10.08          |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| South | Metal4    | 8    | ``scan_in[7:0]``             | ``scan_in[0]``         | x 1,347.36 to 1,417.92 | 10.08          |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| South | Metal4    | 8    | ``scan_out[7:0]``            | ``scan_out[0]``        | x 1,428.00 to 1,498.56 | 10.08          |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| West  | Metal3    | 5    | ``clk_fill``,                | ``clk_fill``           | y 29.82 to 46.62       | 4.20           |                          |
|       |           |      | ``rst_fill_n``,              |                        |                        |                |                          |
|       |           |      | ``fill_ready``,              |                        |                        |                |                          |
|       |           |      | ``fill_valid``, ``fill_eol`` |                        |                        |                |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| West  | Metal3    | 64   | ``fill_data[63:0]``          | ``fill_data[0]``       | y 50.82 to 315.42      | 4.20           |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| West  | Metal3    | 32   | ``reg_rdata[31:0]``          | ``reg_rdata[0]``       | y 441.00 to 571.20     | 4.20           |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| West  | Metal3    | 32   | ``reg_wdata[31:0]``          | ``reg_wdata[0]``       | y 575.40 to 705.60     | 4.20           |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| West  | Metal3    | 8    | ``reg_addr[7:0]``            | ``reg_addr[0]``        | y 709.80 to 739.20     | 4.20           |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| West  | Metal3    | 5    | ``reg_write``, ``reg_req``,  | ``reg_write``          | y 743.40 to 760.20     | 4.20           |                          |
|       |           |      | ``reg_ack``, ``rst_reg_n``,  |                        |                        |                |                          |
|       |           |      | ``clk_reg``                  |                        |                        |                |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| Area  | TopMetal1 | 51   | ``VSS``, ``VDD``             | ``VSS``                | x 35.40 to 2,555.40    | 50.40          | ``VSS`` and ``VDD``      |
|       |           |      |                              |                        |                        |                | alternate                |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| Area  | TopMetal1 | 3    | ``VDD``                      | ``VDD``                | x 2,575.76             |                | 3 shapes at y 74.34,     |
|       |           |      |                              |                        |                        |                | 327.60 and 645.12        |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| Area  | TopMetal1 | 3    | ``VSS``                      | ``VSS``                | x 2,582.60             |                | 3 shapes at y 74.34,     |
|       |           |      |                              |                        |                        |                | 327.60 and 645.12        |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+

.. end generated pin order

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
its own clock. Each clock may also run slower than its period below, in any
ratio to the others.

The block's clock tree adds the insertion delay below to each clock, as the
minimum and maximum clock tree paths of the models of commit ``de45e05`` give
it for the rising edge at zero input transition. Balance your tree so that the
block's clock pins lead the registers that talk to the block by about this
delay, or the hold figures of the inputs below add to your paths. Time the
block with propagated clocks, because with ideal clocks the timer takes the
insertion back out of the clock-to-output arcs.

============  ===========  ==============  ==============  ==============
Clock         Period (ns)  Slow (ns)       Typical (ns)    Fast (ns)
============  ===========  ==============  ==============  ==============
``clk_core``  7.299        1.769 to 1.998  1.118 to 1.229  0.745 to 0.816
``clk_fill``  10.0         0.661 to 0.696  0.417 to 0.442  0.284 to 0.299
``clk_reg``   20.0         0.241 to 0.248  0.156 to 0.160  0.110 to 0.113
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

The flow places the first cell of every signal port beside its pin. In the
routed base, no cell on a signal port's net lies more than 100 um from the
pin (32.2 um at most, at ``win_data[550]``). The reports
``build/place/reports/port_nets.rpt`` and
``build/final/reports/port_nets.rpt`` give the distance of every port. The
pin capacitances of the models therefore hold no long internal wires. At the
slow corner they are 2.7 to 10.1 fF on the inputs other than ``scan_in``
(up to 17.9 fF), and 1.1 to 4.6 fF on the outputs.

The models of commit ``2f989db`` (release 1.5) give the boundary as below, against the
clock edge at the block's clock pin, at zero input transition and a 15 fF
load. Setup and hold are the worst of each group's pins, and clock-to-output
spans the earliest to the latest arc. The clock-to-output figures are the
model's tables read at 15 fF of total load, the pin's own capacitance
included. A timer adds the capacitance of each output pin in the model, at
most 4.6 fF, to your load, so with 15 fF of your own it reports each span up
to 0.01 ns later at the slow corner (3.034 ns for ``ld_cmd_ready`` and
3.615 ns for the window outputs, from ``make readback``).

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
     - | 0.727
       | 1.390
     - | 0.439
       | 0.867
     - | 0.262
       | 0.588
   * - ``win_ready``
     - | setup
       | hold
     - | 0.183
       | 1.276
     - | 0.080
       | 0.807
     - | 0.028
       | 0.545
   * - ``fill_valid``, ``fill_data``, ``fill_eol``
     - | setup
       | hold
     - | 1.284
       | 0.349
     - | 0.783
       | 0.226
     - | 0.495
       | 0.163
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - | setup
       | hold
     - | 2.437
       | -0.218
     - | 1.474
       | -0.124
     - | 0.925
       | -0.079
   * - ``ld_cmd_ready``
     - clock-to-output
     - 2.933 to 3.027
     - 1.793 to 1.859
     - 1.180 to 1.213
   * - ``win_valid``, ``win_data``
     - clock-to-output
     - 2.392 to 3.608
     - 1.506 to 2.192
     - 1.003 to 1.391
   * - ``fill_ready``
     - clock-to-output
     - 1.548 to 1.591
     - 0.956 to 0.983
     - 0.626 to 0.640
   * - ``reg_ack``, ``reg_rdata``
     - clock-to-output
     - 0.756 to 0.888
     - 0.477 to 0.554
     - 0.323 to 0.367

Not in the views
----------------

* The models carry no clock uncertainty. The setup and hold arcs of the
  inputs contain the 5% derates on cell and net delays of ``lbuf.sdc``, but
  the clock-to-output arcs and the clock tree paths do not, so apply your own
  derate to those. ``make readback`` found this: the flat netlist matches the
  input arcs within 0.005 ns only with the derates, and the output arcs only
  without them.
* The models hold no leakage or internal power. Use the 58.12 mW above for
  planning.
* Exceptions given with ``-to`` are left out of the models, so the
  ``scan_out`` arcs stand in them although ``lbuf.sdc`` makes those paths
  false in functional mode.
* Scan shift is not modelled. In shift, every clock port carries the 40 ns
  shift clock.
* Resistance in the SPEF files is nominal at every corner.
* The GDS holds no metal fill.

Views read back
---------------

``make readback`` reads each view of the base revision into a fresh session
and compares it with the other views and with the figures of this document,
and ``make readback-eco`` does the same for the ECO revision. The abstract,
the models and the netlist are read by the router's timer, which also wrote
them, and the GDS by KLayout. Both take about 10 s. They passed in the release run of release
1.0.1, on views equal to those of the layout of commit ``b260ee0``.
Each read fails on a damaged copy of its view, as ``make readback-fault``
shows for a moved and a renamed GDS label, a pin dropped from the abstract, a
setup arc moved by 0.05 ns, an unknown cell in the netlist and a renamed net
in the parasitics.

====================  ========================================================
Target                What is read and compared
====================  ========================================================
``readback-gds``      The GDS in KLayout. It has exactly one top cell,
                      ``lbuf``, whose box (0, 0) to (2,595.6, 1,297.8) um equals
                      the abstract's size and origin. Its 1,336 pin labels name
                      the abstract's 1,336 pins once each and lie on their own
                      pin's shapes, and its 1,391 pin shapes equal the
                      abstract's.
``readback-model``    The abstract and each corner's timing model in the
                      router's timer, as a macro in a generated wrapper. The
                      1,334 signal pins agree in name and direction between the
                      abstract, the model and the netlist's ports, and by name
                      with the GDS labels, and the supply pins with the model's
                      ``VDD`` and ``VSS``. Every figure of the boundary table
                      above is compared at its corner, within 0.005 ns.
``readback-netlist``  The netlist linked against the kit's cells and the SRAM's
                      model, with none of its 39,960 instances unresolved and
                      no warning but the one for the 26 spare antenna diodes,
                      whose inputs are on no net. It is then read with the slow
                      SPEF, in which every driver on a net is annotated, and
                      ``lbuf.sdc`` without its driving cells. The port figures,
                      timed with propagated clocks and zero input transition,
                      agree with the slow model: 4,996 figures of 1,310 ports
                      within 0.005 ns, or 0.010 ns where the model asks more
                      setup or hold than the netlist (the largest difference
                      is 0.0075 ns at the setup of ``reg_addr[0]``), and the
                      group figures of the table within 0.010 ns.
====================  ========================================================

Not read back: the typical and fast SPEF files, the pin table (which ``make
pin-tables-check`` compares with the tables of this document), the antenna
data and blockages of the abstract, the clock tree path arcs, the minimum
pulse width and period, the input pin capacitances, the reset and scan arcs,
the GDS below its top cell, and the netlist against the GDS, which sign-off's
LVS compares on the routed layout.

The 150 MHz grade
-----------------

The grade is the base revision with ``clk_core`` at 6.666 ns (150 MHz). It
fits the base's slot, so you can take either without changing the chip's
floorplan or routing. ``make grade-handoff`` writes its views, with the base's
file names, to ``build/g150/handoff``, and the checksums of release 1.1 list
them. The fill and register clocks, the shift clock, the port shares and the
pin order are the base's. The crossings are bounded at 6.5 ns.

``make dropin-check`` compares the grade's abstract with the base's. They
agree in size, in the names, directions and uses of all 1,336 pins, in the
layers and coordinates of all 1,391 pin rectangles, and in the six blockage
rectangles. Only the antenna figures of 1,265 pins differ, because they follow
each layout's own wires. The grade's pin table equals the base's byte for
byte, and ``make pin-tables-grade-check`` holds it to the pin tables above.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Ports
     - Clock
     - Budget outside the block
   * - ``ld_cmd_valid``, ``ld_cmd_start_px``, ``ld_cmd_run_start``,
       ``ld_cmd_ready``
     - ``clk_core``
     - 40% (2.667 ns)
   * - ``win_ready``, ``win_valid``, ``win_data``
     - ``clk_core``
     - 45% (3.000 ns)
   * - ``fill_valid``, ``fill_data``, ``fill_eol``, ``fill_ready``
     - ``clk_fill``
     - 45% (4.500 ns)
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     - 40% (8.000 ns)

The grade's models give the boundary below, read as for the base: against the
clock edge at the block's clock pin, at zero input transition and 15 fF of
total load. With 15 fF of your own load, a timer reports the latest
``ld_cmd_ready`` at 3.253 ns and the latest window output at 3.120 ns at the
slow corner.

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
     - | 1.402
       | 1.042
     - | 0.847
       | 0.666
     - | 0.525
       | 0.459
   * - ``win_ready``
     - | setup
       | hold
     - | 0.708
       | 0.941
     - | 0.393
       | 0.615
     - | 0.198
       | 0.420
   * - ``fill_valid``, ``fill_data``, ``fill_eol``
     - | setup
       | hold
     - | 1.900
       | 0.289
     - | 1.166
       | 0.186
     - | 0.725
       | 0.137
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - | setup
       | hold
     - | 1.934
       | -0.149
     - | 1.187
       | -0.079
     - | 0.748
       | -0.044
   * - ``ld_cmd_ready``
     - clock-to-output
     - 3.099 to 3.246
     - 1.870 to 1.976
     - 1.211 to 1.264
   * - ``win_valid``, ``win_data``
     - clock-to-output
     - 2.129 to 3.114
     - 1.349 to 1.917
     - 0.898 to 1.229
   * - ``fill_ready``
     - clock-to-output
     - 1.349 to 1.367
     - 0.841 to 0.849
     - 0.557 to 0.564
   * - ``reg_ack``, ``reg_rdata``
     - clock-to-output
     - 0.894 to 1.505
     - 0.564 to 0.895
     - 0.380 to 0.558

Against the base, the grade differs as follows:

* ``clk_core`` is 6.666 ns in ``lbuf.sdc`` and in the models, and every
  ``clk_core`` budget above is a share of it.
* At the slow corner the load command inputs need 0.68 ns and ``win_ready``
  0.53 ns more setup. The window outputs are up to 0.49 ns earlier, and the
  latest ``ld_cmd_ready`` is 0.22 ns later.
* ``fill_ready`` is up to 0.22 ns earlier, and the fill inputs need 0.62 ns
  more setup and 0.06 ns less hold at the slow corner. The register inputs
  need 0.50 ns less setup, and the register outputs are up to 0.62 ns later.
  All stay inside the fill budget.
* ``reg_ack`` and ``reg_rdata`` are up to 0.33 ns later and the register
  inputs need 0.66 ns more setup, inside the register budget.
* The netlist, the parasitics and the GDS are the grade's own layout, with
  the same SRAM places, power grid and scan chains as the base.

``make grade-readback`` reads the grade's views as ``make readback`` reads the
base's, against the figures above, and ``make grade-readback-fault`` fails each
read on a damaged copy.

The metal fix revision
----------------------

The metal fix revision is the base with the read-before-clear interlock of
``FRAME_CUT`` (lbuf interface, Registers). It was made from spare cells of the
routed base by rewiring alone, so it keeps the base's cells in their places and
every mask below the wiring. Only the wires and vias of Metal1 to Metal3
change, and Metal4 and above keep every shape. The ECO revision and the
150 MHz grade do not carry the fix.

``make handoff-mfix`` writes its views, with the base's file names, to
``build/handoff/mfix``. Its abstract equals the base's in size, pins, layers,
rectangles and antenna figures (``make dropin-check-mfix``), and its pin table
equals the base's byte for byte. The timing models give the base's boundary
figures of the tables above, and ``make readback-mfix`` reads the views
against them.

For the host's driver, the fix changes one rule. A write of 1 to
``FRAME_CUT[0]`` clears the bit only after a read has returned it set, and is
otherwise ignored, so the load side stays held with ``ld_cmd_ready`` low until
the host reads ``FRAME_CUT`` and then clears it. A driver that reads
``FRAME_CUT`` before each clear, as the register port's reset rules already ask
when a clear is repeated, works with every revision. A driver that clears
without reading works only with the base, the ECO revision and the grade.

The metal fix revision is signed off from release 1.2.1 on, with the base's
testbench except one check. The base's check "FRAME_CUT clear in the cycle of
a report" clears without reading and expects that clear to remove a report
that it follows, which is the base's rule and the one that the fix removes.
The fix's testbench is a copy with that check restated by the fix's collision
rules (lbuf interface, Collisions and ordering), and the locked testbench run
on the fix's RTL fails that check and no other.

The 4,096-pixel derivative
--------------------------

``lbuf_4k`` is lbuf for lines of up to 4,096 pixels. Its RTL is the base's
with every line width taken from ``LBUF_MAX_PIXELS`` = 4096, and it carries
the ``FRAME_CUT`` interlock of the metal fix revision. The clocks, resets,
crossings, modes and port protocols are the base's. It is a new layout with
ten ``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAMs and a die of 3,049.2 by
1,524.6 um (4,648,810 um2, against 3,368,570 um2), so it does not fit the
base's slot. The lbuf_4k layout notes describe its floorplan and flow.

The derivative is signed off by ``4k2``, a whole run of its configuration in
both modes on the closure layout, which ended in SIGNOFF PASS with lock,
goals and faults passing (run record Closure of the 4,096-pixel derivative).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base
     - ``lbuf_4k``
   * - SRAMs
     - ten ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ten ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - Die
     - 2,595.6 by 1,297.8 um
     - 3,049.2 by 1,524.6 um
   * - Line width
     - 8 to 2,048 pixels
     - 8 to 4,096 pixels
   * - ``ld_cmd_start_px``
     - 11 bits, 0 to width-1
     - 12 bits, 0 to width-1
   * - ``LINE_WIDTH`` reset
     - 2048
     - 4096
   * - ``LINE_WIDTH`` read
     - bits [11:0]
     - bits [12:0]
   * - ``LINE_WIDTH`` write ignored
     - any of bits [31:12] set, or 0 or above 2048 with bits [2:0] cleared
     - any of bits [31:13] set, or 0 or above 4096 with bits [2:0] cleared
   * - ``FRAME_CUT[0]`` clear
     - any write of 1
     - a write of 1 after a read has returned the report
   * - Line time, one run
     - 258 cycles for 2,048 pixels
     - 514 cycles for 4,096 pixels
   * - Fill data and handshake pins
     - west edge
     - south edge

Every other port keeps its width, so the derivative has one signal pin more
than the base, and every other register is the base's. Because the interlock
is carried, the driver rule of the metal fix revision applies: read
``FRAME_CUT`` before each clear, or the load side stays held with
``ld_cmd_ready`` low.

Pin order
~~~~~~~~~

The pins stand on the edges of the ECO revision. The table gives the order
along each edge from the west or south end. The pin places are generated from
the floorplan by ``make 4k-pin-table`` into the lbuf_4k layout notes, section
Pins, and the pin table of the hand-off views lists every pin shape. Take the
coordinates from there.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Edge
     - Layer
     - Ports in order
   * - North
     - Metal4
     - ``win_data[0]`` to ``win_data[575]``, ``ld_cmd_start_px[0]`` to
       ``ld_cmd_start_px[11]``, ``ld_cmd_run_start``, ``ld_cmd_valid``,
       ``ld_cmd_ready``, ``rst_core_n``, ``clk_core``, ``win_valid``,
       ``win_ready``, ``win_data[576]`` to ``win_data[1151]``, spread over the
       whole edge with ``clk_core`` at the middle
   * - East
     -
     - none
   * - South
     - Metal4
     - ``fill_data[0]`` to ``fill_data[63]``, ``fill_eol``, ``fill_valid``,
       ``fill_ready`` below the west strip, then ``scan_en``, ``test_mode``,
       ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
       below the spine
   * - West
     - Metal3
     - ``clk_fill``, ``rst_fill_n`` at the south end, then the register port,
       ``reg_rdata[0]`` to ``reg_rdata[31]``, ``reg_wdata[0]`` to
       ``reg_wdata[31]``, ``reg_addr[0]`` to ``reg_addr[7]``, ``reg_write``,
       ``reg_req``, ``reg_ack``, ``rst_reg_n``, ``clk_reg``, the whole register
       port in the upper half of the edge
   * - Area
     - TopMetal1
     - 60 straps, ``VSS`` and ``VDD`` alternating from a ``VSS`` strap at the
       west end, and three short straps of each net near the east edge, 33 pin
       shapes on each rail

Port budgets and clocks
~~~~~~~~~~~~~~~~~~~~~~~

The derivative's functional mode (``constraints/func_4k.sdc``) reads the
base's and sets the load command and window ports again to the next stepping's
budgets, which are those of the ECO revision. The fill, register and scan
ports keep the base's budgets. A larger share outside the block leaves less
time inside it, and the minimum delays are 0 in both, so a layout that meets
the derivative's budgets meets the base's as well. Sign-off's slack, ``sdc``
and ``constrained`` checks passed in both modes in ``4k2``.

.. list-table::
   :header-rows: 1
   :widths: 50 14 18 18

   * - Ports
     - Clock
     - Base
     - ``lbuf_4k``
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

The 512x64 SRAM gives its read data too late for the base's clock plan, so the
block clocks each bank's capture flip-flops 0.3 ns after the bank's SRAM clock
pin (lbuf_4k layout notes, section Read capture clock). The capture flip-flops
sit between the SRAMs and the rotate-merge register and lie on no port's path
in functional mode, so the offset does not change how the ports are timed. They
do hold the latest ``clk_core`` clock pins. On the layout of commit ``2f989db``
the clock tree check read 2.552 ns of insertion at a capture flip-flop at the
slow corner, and 0.533 ns of skew with the offset. Balance your tree on the
block's port registers, not on its latest clock pin.

Power and IR drop
~~~~~~~~~~~~~~~~~

Sign-off's ``power`` check averages the
whole workload run at the typical corner with the SRAMs included, against
57.863 mW for the base (``full6``). The idle check (``make 4k-check-idle-power``) compares
the standard cells alone in the workload's idle and full-load windows, so its
full-load figure is not the sign-off total. Idle must stay at most 15% of
full load. The ``ir`` check took each rail's static drop at sign-off's total
power with ideal supplies at its 33 TopMetal1 pin shapes, and the
specification allows 3% on each rail.

==========================================  =====================  ======
Figure                                      Value                  Run
==========================================  =====================  ======
Power, whole workload run, SRAMs included   73.70 mW               ``4k3``
Standard cells, full-load window            60.938 mW              (1)
Standard cells, idle window                 5.163 mW, 8.5% of      (1)
                                            full load
Static IR drop, ``VDD``                     0.067% (0.802 mV)      ``4k3``
Static IR drop, ``VSS``                     0.072% (0.869 mV)      ``4k3``
==========================================  =====================  ======

(1) ``make 4k-check-idle-power`` on the layout of commit ``2f989db``, at the
slow corner (1.08 V, 125 C), with the activity of the testbench's workload
run.

Hand-off views
~~~~~~~~~~~~~~

``make handoff-4k`` writes the derivative's views to ``build/4k/handoff``:
the GDS, the abstract, the timing models and parasitics at the three corners
above, the flat netlist, the functional constraints and the pin table. ``make
readback-4k`` reads each back. The models' boundary figures at the three
corners are in the lbuf_4k layout notes, section Hand-off views.

The low-power revision
----------------------

``lbuf_lp`` is the base with less power on the same workload, for a respin of
today's chip in the base's slot. Its RTL, testbench, clocks, modes, port
budgets, die, pins, SRAM places, power grid, spare cells and the clocks and
lengths of its scan chains are the base's, so the pin order, port budgets and crossings of the sections above
hold unchanged. Synthesis infers 57 clock gates on the load enables of the
load unit, fill control, the fill FIFO's read pointer and the register block's
cut count, and the tree, repeaters and sizing are laid out for power (lbuf
specification, Low-power revision).

``make handoff-lp`` writes its views, with the base's file names, to
``build/lp/handoff``. Its abstract equals the base's in size, in the names,
directions and uses of all 1,336 pins, and in the layers and coordinates of
all 1,391 pin rectangles (``make dropin-check-lp``), and its pin table gives
the base's tables above (``make lp-pin-table-check``). You can therefore
replace the base by the revision without changing the chip's floorplan or
routing.

The revision is signed off by ``lp1``, a whole run of its configuration in
both modes, which ended in SIGNOFF PASS with lock, goals, faults and record
passing (run record Closure of the low-power revision).

Clocks and scan
~~~~~~~~~~~~~~~

The inferred gates stand below the clock port or below the write root gate,
never in front of a root gate, so ``CG_ENABLE`` and the idle behaviour are
the base's. Their test enable is ``scan_en``: scan shift clocks every
flip-flop, and with ``scan_en`` at 0 the netlist equals the RTL. Drive
``scan_en`` low in functional and capture operation, as for the base. The
eight chains keep the base's clocks and lengths (897 flip-flops on each of
chains 0 to 5, 544 on chain 6 and 63 on chain 7). Their order of flip-flops
follows the revision's placement, so take the chain order from the revision's
netlist.

The tree's leaves drive up to seven sinks, against six in the base, and the
gated banks add one level below their gate. On the final layout the clock tree
check read 2.298 ns of ``clk_core`` insertion and 0.334 ns of skew at the slow
corner, against 2.136 ns and 0.179 ns in the base (layouts of commit
``2f989db``). Balance your tree on the
block's port registers, as for the base.

Power and IR drop
~~~~~~~~~~~~~~~~~

==========================================  =====================  ======
Figure                                      Value                  Run
==========================================  =====================  ======
Power, whole workload run, SRAMs included   55.623 mW              ``lp2``
Power of the base, same workload            57.863 mW              (1)
Standard cells, full-load window            56.267 mW              (2)
Standard cells, idle window                 3.609 mW, 6.4% of      (2)
                                            full load
Static IR drop, ``VDD``                     0.067% (0.809 mV)      ``lp2``
Static IR drop, ``VSS``                     0.055% (0.663 mV)      ``lp2``
==========================================  =====================  ======

(1) sign-off's power check of the base in ``full6``. (2) ``make
lp-check-idle-power`` on the final layout at the slow corner (1.08 V, 125 C),
against 58.621 and 4.763 mW for the base.

Hand-off views
~~~~~~~~~~~~~~

The timing models differ from the base's, because the revision's paths behind
the ports are laid out anew. At the base's budgets every port meets its time
in ``lp1``. A chip top that was timed with the base's models must be timed
again with the revision's. The boundary at zero input transition and 15 fF of
total load, read as for the base:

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
     - | 1.224
       | 1.302
     - | 0.729
       | 0.821
     - | 0.436
       | 0.552
   * - ``win_ready``
     - | setup
       | hold
     - | 0.722
       | 1.242
     - | 0.395
       | 0.780
     - | 0.216
       | 0.518
   * - ``fill_valid``, ``fill_data``, ``fill_eol``
     - | setup
       | hold
     - | 1.252
       | 0.311
     - | 0.761
       | 0.209
     - | 0.482
       | 0.155
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - | setup
       | hold
     - | 2.015
       | -0.079
     - | 1.187
       | -0.037
     - | 0.731
       | -0.019
   * - ``ld_cmd_ready``
     - clock-to-output
     - 3.242 to 3.357
     - 1.957 to 2.042
     - 1.260 to 1.301
   * - ``win_valid``, ``win_data``
     - clock-to-output
     - 2.394 to 3.776
     - 1.501 to 2.281
     - 0.990 to 1.441
   * - ``fill_ready``
     - clock-to-output
     - 1.469 to 1.518
     - 0.905 to 0.939
     - 0.594 to 0.612
   * - ``reg_ack``, ``reg_rdata``
     - clock-to-output
     - 0.938 to 1.151
     - 0.586 to 0.708
     - 0.392 to 0.463

``make readback-lp`` reads the views against these figures, and compares
every port of the slow model with the netlist timed with its parasitics. The
model is written with every other input at the largest transition of its
tables, 2.5068 ns, so at inputs whose slews merge into shared gates it can
ask a few picoseconds more setup than the netlist timed at zero transition;
on the layout of commit ``2f989db`` every port lies within the 0.010 ns
that the read-back allows a model on the safe side.
