lbuf_4k layout
==============

``lbuf_4k`` is the derivative of lbuf for lines of up to 4,096 pixels. It is
laid out by the base's flow with ten ``RM_IHPSG13_1P_512x64_c2_bm_bist``
SRAMs of 784.48 by 191.34 um, an outline of its own, the pin edges of the ECO
revision and the port budgets of the next stepping. Its RTL is the base's with
the line widths taken from ``LBUF_MAX_PIXELS`` = 4096 and the ``FRAME_CUT``
interlock of the metal fix, copied to ``build/4k/rtl`` and listed in
``design_4k.json``. The clocks and modes are the base's.

Building
--------

Each stage of the flow runs for the derivative as ``make 4k-STAGE`` in
``build/4k``, for example ``make 4k-synth``, ``make 4k-place`` or ``make
4k-cts``, and ``make 4k-layout`` takes it through the route, the final stage
and the GDS. It takes the RTL and its macros from ``design_4k.json``, reads ``flow/settings_4k.tcl`` after
the base's settings (``VARIANT_SETTINGS``), and reads the functional mode from
``constraints/func_4k.sdc``. Scan shift uses ``constraints/shift.sdc`` as it is.
The derivative's runs use 4 threads, set both in ``flow/settings_4k.tcl`` and on
the make command line, and repeat exactly at that count.

======================  =====================================================
Target                  Output
======================  =====================================================
``4k-synth``            ``build/4k/synth/lbuf.v``
``4k-place``            ``build/4k/place/lbuf.odb``, with the floorplan and
                        scan stages before it
``4k-outline``          the core that the scan-inserted netlist needs at 46%
                        starting utilization, against the settings' rows
``4k-place-figures``    capture flop distances, a global route with the
                        overflow by layer and region, the north band's share
                        of the tracks, ``congestion.png``, the timing of each
                        path class and ``units.png`` in ``build/4k/place``
``4k-cts-figures``      the same figures after the clock tree, in
                        ``build/4k/cts``
``4k-pin-table``        the pin table of the floorplan in ``build/4k``, and
                        the table under Pins below
``4k-layout``           ``build/4k/final/lbuf.odb`` and ``lbuf.gds``, with
                        the clock tree and SRAM hold checks of the tree and
                        of the final layout in ``checks.log`` of each stage
``4k-timing-classes``   the timing of each path class at placement, after the
                        tree and on the final layout
======================  =====================================================

The floorplan has pin channels of 96 um. The run record Floorplan of the
4,096-pixel derivative compares them at global route with the plan's 80 um
channels, 64 um channels and a north band filled to at most 22%, trial
arrangements that are no longer built.
The 96 um channels halve the overflow of the planned arrangement, and the
north band, which the plan feared for, carries no overflow in any of them.

``make 4k-place-figures-fault`` gives the comparison of the overflow totals a
north band report that is one track off, and passes only when the comparison
fails it.

Outline
-------

The outline follows the base's rule, twice as wide as tall at 46% starting
utilization, from the derivative's own first scan-inserted netlist:

* standard cells: 579,977 um2 in 28,449 cells,
* SRAMs: 10 x 784.48 x 191.34 um = 1,501,024 um2,
* core at 46%: (579,977 + 1,501,024) / 0.46 = 4,523,914 um2,
* height at 2 to 1: sqrt(4,523,914 / 2) = 1,504.0 um, which is 398 rows of
  3.78 um (1,504.44 um).

The die adds the base's margins and is exactly twice as wide as tall, and the
core width follows from it in whole sites of 0.48 um.

======  ============  ============  ============
Box     Width (um)    Height (um)   Area (um2)
======  ============  ============  ============
Die     3,049.2       1,524.6       4,648,810
Core    3,028.8       1,504.44      4,556,648
======  ============  ============  ============

The margins are 10.08 um at the south and north edges and 10.2 um at the west
and east edges. ``make 4k-outline`` reads a starting utilization of 45.7%, and
the detailed placement fills 48% of the core.

Regions
-------

The table gives x and y from the core's lower-left corner. Each column stacks
five SRAMs from the south edge in the base's pattern, with two SRAMs facing
each 96 um pin channel and the top one facing the north band.

================  ====================  ==================  ==========================
Region            x (um)                y (um)              Contents
================  ====================  ==================  ==========================
West strip        0 to 250              0 to 1,148.70       fill FIFO in the
                                                            south-west corner (y up to
                                                            360), register block above
                                                            it
West SRAM column  250 to 1,034.48       0 to 1,148.70       banks 0 to 4, from the
                                                            south
Spine             1,034.48 to 2,224.32  0 to 1,148.70       load unit, fill control's
                                                            bank tags, rotate-merge at
                                                            the top
East SRAM column  2,224.32 to 3,008.80  0 to 1,148.70       banks 5 to 9, from the
                                                            south
East corridor     3,008.80 to 3,028.80  0 to 1,148.70       wires that join the east
                                                            channels
North band        0 to 3,028.80         1,148.70 to         shifter, output buffer
                                        1,504.44            along the north edge
================  ====================  ==================  ==========================

===================  ===========  ===============  ===================
SRAM from the south  Orientation  Pins face        y (um)
===================  ===========  ===============  ===================
1                    MX           up, channel 1    0 to 191.34
(channel 1)                                        191.34 to 287.34
2                    R0           down, channel 1  287.34 to 478.68
3                    MX           up, channel 2    478.68 to 670.02
(channel 2)                                        670.02 to 766.02
4                    R0           down, channel 2  766.02 to 957.36
5                    MX           up, north band   957.36 to 1,148.70
===================  ===========  ===============  ===================

The field is 5 x 191.34 + 2 x 96 = 1,148.70 um tall, which leaves the north
band 355.74 um against 523.74 um in the base (387.74 um with the planned 80 um
channels). The spine is 1,189.84 um wide
against 736.24 um.

The floorplan places each capture flip-flop in the two rows beside the read
data pin that drives it, as in the base. In the placed trial arrangements
every one of the 640 lies within 19.7 um of its pin.

Placement
---------

Two settings of ``flow/settings_4k.tcl`` differ from the base's besides the
SRAM, the outline and the pins.

* The fill FIFO's cells are fenced into the south-west corner of the west
  strip, 250 by 360 um, for the global placement alone. Left free, the placer
  put the FIFO there with the derivative's netlist, but drew it into the spine
  beside fill control, some 900 um from its pins, with a trial netlist, as it
  did for the 150 MHz grade. The fence keeps every other cell out, so the flow
  removes it after the global placement and the trees, port buffers and
  repairs can reach the FIFO.
* The trees of ``test_mode``, ``scan_en`` and the core reset take a repeater
  where a load lies more than 300 um from its driver, not 600 um. Across the
  wider die a buffer at the top of a tree otherwise drives loads in several
  directions, and at 400 to 600 um trial runs missed the 0.5 ns slew target
  with 0.52 to 0.54 ns.

Read capture clock
------------------

The SRAM read is the one class that the base's clock plan cannot meet in the
derivative. The 512x64 gives its read data 6.48 ns after the clock at the slow
corner, 6.81 ns with the 5% derate, and the capture scan flip-flops need 0.32
to 0.36 ns of setup. That fits the 7.080 ns left of the 7.299 ns cycle after
uncertainty only when the capture clock arrives later than the SRAM clock.
With ideal clocks the read misses by about 0.01 ns, and with the base's tree,
which clocks the capture flip-flops at about the SRAM's arrival, by about
0.15 ns.

The clock tree stage therefore delays each bank's capture flip-flops by
``read_capture_offset`` (0.3 ns) after the bank's SRAM clock pin. It inserts
``sg13g2_buf_4`` clock buffers between the bank's capture gate and the leaves
below it until the mean late arrival of the 64 capture clock pins at the slow
corner lies within half a buffer's delay of the offset, with at most
``read_capture_limit`` (6) buffers a bank. Whole buffers leave a bank up to
about 0.06 ns from the offset, so the stage then tries each buffer of the
bank's chain at each drive strength of ``read_capture_trim_cells``
(``sg13g2_buf_2`` to ``sg13g2_buf_16``) and keeps the one change that brings
the bank closest to the offset. On the closure layout the banks lie 0.295 to
0.311 ns after their SRAM clock pins after the tree (run record Closure of the
4,096-pixel derivative). The SRAM clock pins are padded to the registers' mean
first, as in the base. The leaves keep the fanout limit of 8,
which the 65 clock pins of a bank could not share. The capture to rotate-merge
path gives up the time, and the read data holds at least 2.3 ns after the edge
at the fast corner, so the read's hold is not at risk. Shift-mode hold into the
capture flip-flops is repaired with every other hold path, since the flow
times shift paths in the functional mode.

The settings ``read_capture_offset``, ``read_capture_cell``, ``read_capture_step``,
``read_capture_limit`` and ``read_capture_trim_cells`` exist only in
``flow/settings_4k.tcl``. Without them
the stage builds the base's tree, and the released revisions are built as
before.

The clock tree check (``checks/clock_tree.tcl``) counts the offset in the
0.6 ns skew limit of ``clk_core``, prints the skew with and without it, and
fails when any bank's capture flip-flops lie more than 0.1 ns from the declared
offset after its SRAM clock pin, on the check's midway arrivals at the slow
corner. ``make 4k-check-capture-offset-fault`` takes the buffers of bank 0 out
of a copy of the final layout, and passes only when the check fails the offset
and nothing else.

Checks
------

The project's own checks run on the derivative through the same ``4k-``
prefix, on ``build/4k``. The netlist runs read the 512x64 model, the defines and
the testbench that ``design_4k.json`` names.

=================================  =============================================
Target                             Check
=================================  =============================================
``4k-check-floorplan``             floorplan and scan targets of the placement,
                                   with the SRAM and the fill pin edge taken
                                   from ``flow/settings_4k.tcl``
``4k-check-scan``                  shift through every chain of the final
                                   netlist
``4k-check-xprop``                 control outputs known after reset, final
                                   netlist
``4k-check-idle-power``            idle against full-load standard-cell power
                                   of the derivative's workload
``4k-check-reset-crossing``        reset crossings of the synthesized netlist
``check-4k-flush-hold``,           fill resets with the core clock stopped, on
``check-4k-flush-hold-netlist``    the RTL and on the final netlist
``check-4k-frame-cut``,            the ``FRAME_CUT`` interlock's bench, on the
``check-4k-frame-cut-netlist``     RTL and on the final netlist
=================================  =============================================

The damaged-copy targets of these checks run the same way, for example ``make
4k-check-scan-fault``.

Pins
----

The pins stand on the edges of the ECO revision. The north edge carries the
window bus, the load commands, ``clk_core`` and ``rst_core_n``, spread over
the whole edge with ``clk_core`` at the middle. The fill data and handshake
pins stand on the south edge below the west strip at the ECO's places, and
``clk_fill`` and ``rst_fill_n`` low on the west edge. The register port
stands in the upper half of the west edge, with ``rst_reg_n`` and ``clk_reg``
at its top. The floorplan reads the die's height and starts the port two
pitches (8.4 um) above the edge's middle, where the base ends its port at a
fixed 760 um, which on this taller die would leave ``clk_reg`` below the
middle. The scan pins stand on the south edge below the spine. Positions are the pin centres from the lower-left corner of
the die.

.. begin generated pin order (flow/pin_tables.py from build/4k/floorplan/lbuf_pins.txt)

The table below is generated by ``flow/pin_tables.py`` from the pin table of the lbuf_4k revision.

.. sha256 of the pin table rows of edges north, east, south, west and area: 22fae941ae02d0ad043d0d94dcbc0130e682c2f0314af6427d099f3320c4ce3b

+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| Edge  | Layer     | Pins | Ports                        | West or south end      | Place (um)             | Pitch (um)     | Notes                    |
+=======+===========+======+==============================+========================+========================+================+==========================+
| North | Metal4    | 576  | ``win_data[575:0]``          | ``win_data[0]``        | x 1.92 to 1,480.80     | 2.40 or 2.88,  |                          |
|       |           |      |                              |                        |                        | mean 2.572     |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| North | Metal4    | 12   | ``ld_cmd_start_px[11:0]``    | ``ld_cmd_start_px[0]`` | x 1,483.68 to 1,511.52 | 2.40, 2.40,    |                          |
|       |           |      |                              |                        |                        | 2.88 repeating |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| North | Metal4    | 3    | ``ld_cmd_run_start``,        | ``ld_cmd_run_start``   | x 1,514.40 to 1,519.68 | 2.40 or 2.88,  |                          |
|       |           |      | ``ld_cmd_valid``,            |                        |                        | mean 2.64      |                          |
|       |           |      | ``ld_cmd_ready``             |                        |                        |                |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| North | Metal4    | 2    | ``rst_core_n``, ``clk_core`` | ``rst_core_n``         | x 1,522.08 to 1,524.48 | 2.40           |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| North | Metal4    | 2    | ``win_valid``, ``win_ready`` | ``win_valid``          | x 1,527.36 to 1,529.76 | 2.40           |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| North | Metal4    | 576  | ``win_data[1151:576]``       | ``win_data[576]``      | x 1,532.16 to 3,011.04 | 2.40 or 2.88,  |                          |
|       |           |      |                              |                        |                        | mean 2.572     |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| East  |           | 0    | none                         |                        |                        |                |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| South | Metal4    | 64   | ``fill_data[63:0]``          | ``fill_data[0]``       | x 24.48 to 236.16      | 3.36           |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| South | Metal4    | 3    | ``fill_eol``,                | ``fill_eol``           | x 239.52 to 246.24     | 3.36           |                          |
|       |           |      | ``fill_valid``,              |                        |                        |                |                          |
|       |           |      | ``fill_ready``               |                        |                        |                |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| South | Metal4    | 2    | ``scan_en``, ``test_mode``   | ``scan_en``            | x 1,553.76 to 1,563.84 | 10.08          |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| South | Metal4    | 8    | ``scan_in[7:0]``             | ``scan_in[0]``         | x 1,573.92 to 1,644.48 | 10.08          |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| South | Metal4    | 8    | ``scan_out[7:0]``            | ``scan_out[0]``        | x 1,654.56 to 1,725.12 | 10.08          |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| West  | Metal3    | 2    | ``clk_fill``, ``rst_fill_n`` | ``clk_fill``           | y 29.82 to 34.02       | 4.20           |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| West  | Metal3    | 32   | ``reg_rdata[31:0]``          | ``reg_rdata[0]``       | y 770.70 to 900.90     | 4.20           |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| West  | Metal3    | 32   | ``reg_wdata[31:0]``          | ``reg_wdata[0]``       | y 905.10 to 1,035.30   | 4.20           |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| West  | Metal3    | 8    | ``reg_addr[7:0]``            | ``reg_addr[0]``        | y 1,039.50 to 1,068.90 | 4.20           |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| West  | Metal3    | 5    | ``reg_write``, ``reg_req``,  | ``reg_write``          | y 1,073.10 to 1,089.90 | 4.20           |                          |
|       |           |      | ``reg_ack``, ``rst_reg_n``,  |                        |                        |                |                          |
|       |           |      | ``clk_reg``                  |                        |                        |                |                          |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| Area  | TopMetal1 | 60   | ``VSS``, ``VDD``             | ``VSS``                | x 35.40 to 3,009.00    | 50.40          | ``VSS`` and ``VDD``      |
|       |           |      |                              |                        |                        |                | alternate                |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| Area  | TopMetal1 | 3    | ``VDD``                      | ``VDD``                | x 3,027.20             |                | 3 shapes at y 110.455,   |
|       |           |      |                              |                        |                        |                | 488.045 and 966.42       |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+
| Area  | TopMetal1 | 3    | ``VSS``                      | ``VSS``                | x 3,034.04             |                | 3 shapes at y 110.045,   |
|       |           |      |                              |                        |                        |                | 488.455 and 966.42       |
+-------+-----------+------+------------------------------+------------------------+------------------------+----------------+--------------------------+

.. end generated pin order

The table is written by ``make 4k-pin-table`` from the floorplan, and ``make
4k-pin-table-check`` compares it. No later stage moves a pin.

Constraints
-----------

``constraints/func_4k.sdc`` reads the base's functional mode and sets the north
ports again to the next stepping's budgets, counted from the mean clock arrival
at the port registers, as the ECO revision's constraints do. The fill and
register ports keep the base's budgets, and scan shift takes
``constraints/shift.sdc`` as it is.

=============  ======  =============================================
Ports          Budget  Left inside the block
=============  ======  =============================================
``ld_*``       50%     7.299 x 0.50 - 0.219 = 3.43 ns
``win_*``      55%     7.299 x 0.45 - 0.219 = 3.07 ns
``fill_*``     45%     10.0 x 0.55 - 0.3 = 5.20 ns
``reg_*``      40%     20.0 x 0.60 - 0.6 = 11.40 ns
all, shift     40%     40.0 x 0.60 - 1.2 = 22.80 ns
=============  ======  =============================================

``signoff/lbuf_4k.toml`` includes the derivative's locked limits, lists the
modes, the crossings, the scan ports inserted by the layout and the 512x64
SRAM, and passes ``signoff validate``. Sign-off's early run on the planned
placement passes its ``sdc``, ``constrained`` and ``exceptions`` checks. A
copy of the configuration whose functional mode reads the base's
``constraints/func.sdc`` fails the ``sdc`` check on every ``ld`` and ``win``
port.

The configuration runs the FRAME_CUT bench beside the derivative's testbench
for coverage and mutants, and lists the faults of the base and of the metal
fix. A fault in a line that the fix leaves alone is planted in ``rtl/``, and
its build makes the derivative's copy again. The two faults in the fix's lines
are restated on that copy in ``tests/faults/4k/``. The crossing check reads
the derivative's synthesized netlist with the Liberty of its 512x64 SRAM.

==================================  ===========================================
Fault                               Caught by
==================================  ===========================================
``flush_without_ack``               run reset_fill
``fifo_core_reset_from_fill_pin``   ``make 4k-check-reset-crossing``
``cut_without_hold``                run reset_fill
``second_cut_overwrites_report``    run reset_fill
``held_request_register_reset``     ``make 4k-check-reset-crossing``
``read_hold_core_reset``            run reset_core
``full_during_flush``               run reset_fill
``stale_strip_past_width``          run phases
``out_buffer_no_reload``            run stalls
``clear_without_read``              ``make check-4k-frame-cut``, blind_clear
==================================  ===========================================

Hand-off views
--------------

``make handoff-4k`` writes the derivative's views to ``build/4k/handoff`` by
the base's recipe and scripts, with the derivative's settings, in about a
minute once the final layout and its GDS exist. You get the same files as for
the other revisions: ``lbuf.gds``, the abstract ``lbuf.lef``, Liberty and SPEF
at the slow, typical and fast corners, the netlist ``lbuf.v``, ``lbuf.sdc``
and the pin table ``lbuf_pins.txt``. The GDS holds the kit's layout of the
512x64 SRAM, which the GDS merge takes from the kit as it does the 256x64 for
the base. ``lbuf.sdc`` is written from ``constraints/func_4k.sdc``, the
functional mode that the settings name in ``func_sdc``, and the timing models
are written under the same constraints without their driving cells. The
SPEFs are extracted at the technology LEF's via resistance, as sign-off
extracts, because the derivative's settings set ``signoff_rc``.

``make readback-4k`` reads the views back as ``make readback`` does for the
base: the GDS against the abstract, the abstract and the three timing models
against the netlist and the figures below, and the netlist with its slow
parasitics and ``lbuf.sdc`` against the slow model. The GDS read also
compares every cell of the SRAM with the kit's GDS and counts its ten
placements. ``make 4k-readback-fault`` runs each read on damaged copies, and
passes only when each read fails on its damage alone. Its netlist case gives
the spare gate ``spare_0_nand2_0`` an unknown cell, since the synthesized
instance names are not the base's, and its arc case lengthens the setup arc
of ``ld_cmd_start_px[1]``, as for the base, the load command pin with the
least setup margin on this layout too.

The figures are those of the views that ``make handoff-4k`` wrote from the
layout of commit ``2f989db`` (release 1.5), which run ``4k3`` signed off, taken
at the worst pin of each group with zero input transition and 15 fF of total
output capacitance, in ns. The read-back holds the models to them within 0.005
ns and the netlist within 0.010 ns, so they must be written again from the
views of every new layout of the derivative.

===================  ===============  ==============  ==============  ==============
Ports                Figure           Slow            Typical         Fast
===================  ===============  ==============  ==============  ==============
load command inputs  setup            0.718           0.403           0.211
load command inputs  hold             1.410           0.905           0.620
``win_ready``        setup            0.347           0.142           0.031
``win_ready``        hold             1.067           0.693           0.490
fill inputs          setup            1.525           0.933           0.595
fill inputs          hold             0.338           0.227           0.166
register inputs      setup            1.782           1.093           0.697
register inputs      hold             -0.250          -0.142          -0.082
``ld_cmd_ready``     clock-to-output  3.477 to 3.629  2.120 to 2.231  1.389 to 1.444
window outputs       clock-to-output  2.635 to 3.866  1.664 to 2.357  1.111 to 1.514
``fill_ready``       clock-to-output  1.838 to 1.926  1.113 to 1.177  0.717 to 0.749
register outputs     clock-to-output  0.826 to 1.117  0.522 to 0.682  0.351 to 0.441
===================  ===============  ==============  ==============  ==============

Release 1.3 added these views, all but the GDS, to the checksums of a release,
and ``runs/release-1.3.sha256`` was written from the views of the closure
layout. Release 1.4 keeps them: ``make release-check`` compares the 50 views
of release 1.3's five revisions with that file and all 60 views, the low-power
revision's among them, with ``runs/release-1.4.sha256``.
