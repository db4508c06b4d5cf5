lbuf ECO revision
=================

The ECO revision of lbuf is the routed base layout with the fill port's data and
handshake pins moved from the west edge to the south edge, and with the north
ports timed to the tighter budgets of the next stepping. Its logic, netlist,
clock tree, SRAMs and outline are those of the base. Apart from the fill cells,
only the 67 moved pins, the 67 cells that buffer them, the antenna diode on
one of their nets and the 134 nets around those cells differ.

The ECO is a script on the routed base database, so the base's RTL, constraints
and flow stay as they are and ``make layout`` still rebuilds the base exactly.
Because the netlist does not change, the ECO is equivalent to the unchanged RTL
by construction. The netlist that ``make eco`` writes is identical to the base's
``build/final/lbuf.v`` byte for byte.

Building
--------

Run the targets below from the repository's root. ``make eco`` builds the base
first if its inputs changed, then takes ``build/final/lbuf.odb`` as its start.

==================  ============================  ====================================
Target              Script                        Output
==================  ============================  ====================================
``eco``             ``flow/eco.tcl``              ``build/eco/final/lbuf.odb``,
                                                  ``lbuf.def``, ``lbuf.v``
``eco``             ``checks/clock_tree.tcl``,    ``build/eco/final/checks.log``
                    ``checks/sram_hold.tcl``
``eco``             ``flow/eco_ports.tcl``        ``build/eco/final/ports.log``
``eco-gds``         ``flow/gds_merge.py``,        ``build/eco/final/lbuf.gds``,
                    ``flow/picture.tcl``          ``lbuf.png``
``eco-signoff``     sign-off command              ``build/signoff/lbuf_eco``
==================  ============================  ====================================

``make eco`` takes about 10 s on 8 threads and repeats exactly: a second run
wrote the same DEF. Before the script runs, the base's DEF is copied to
``build/eco/start.def``, which the sign-off configuration
``signoff/lbuf_eco.toml`` compares the ECO with. The script stops with an error
if a cell on a clock net changed or a cell of the base was removed, if either
corner misses timing, or if the router leaves a violation.

The script does the following on the base database:

#. It times the base on its extracted wires at the slow and fast corners
   against the ECO constraints (``constraints/eco_func.sdc``).
#. It removes the fill cells and opens an incremental global route on the
   base's guides.
#. It places the 67 pins on the south edge (see below).
#. It moves the cell that each of these ports drives or is driven by into the
   bottom row beside the new pin, and legalizes those cells with every other
   cell locked.
#. It clears the wires of the 67 port nets and of the moved cells' other nets,
   then routes them globally and in detail. Every other wire is kept.
#. It fills the rows again, joins the supply pins and saves the database, the
   DEF and the netlist before extraction.
#. It extracts the ECO layout and times it again at both corners.

Pins
----

The fill port's 64 data pins, ``fill_eol`` and the handshake pins sit on the
south edge below the west strip, where the fill FIFO's write side lies. The
pins are spread over 221.76 um at a pitch of 3.36 um (seven Metal4 tracks),
centred under the 250 um strip, with ``fill_data[0]`` westmost and the bus in
bit order. ``fill_eol`` follows ``fill_data[63]`` as the 65th bit of each FIFO
word, and ``fill_valid`` and ``fill_ready`` close the row on its east end,
about 14 um short of the west SRAM column. ``clk_fill`` and ``rst_fill_n`` stay
on the west edge, and no other pin moves. The scan pins stay below the spine.

Positions are the pin centres from the lower-left corner of the die, as in the
lbuf integration notes, section Placement. Every pin is on the south edge at y 0.36,
on Metal4.

=================  =========  =================================
Pin                Index      x (um)
=================  =========  =================================
``fill_data[n]``   1 to 64    24.48 + 3.36 n, n = 0 to 63
``fill_eol``       65         239.52
``fill_valid``     66         242.88
``fill_ready``     67         246.24
=================  =========  =================================

=================  =====  ======  ============================
Pin                Edge   Layer   Place (um)
=================  =====  ======  ============================
``clk_fill``       west   Metal3  y 29.82, as in the base
``rst_fill_n``     west   Metal3  y 34.02, as in the base
=================  =====  ======  ============================

The cell that each fill port reaches (its input buffer, a hold cell where hold
repair put one in front of the input buffer, or the output buffer of
``fill_ready``) is moved beside the new pin. Left where it stood, up to 550 um
of wire would hang on the pin, the router had to add four antenna diodes, and
the input pins would present 7 to 78 fF. With the cells beside the pins the
inputs present 3.4 to 9.5 fF (3.3 to 20.6 fF in the base). These figures are
at the slow corner on the layout's own extraction, from a trial run of the
script without the moves and from ``make eco``.

Budgets
-------

The north ports take the budgets of the next stepping, and the other ports keep
those of the base. Every budget is a share of the port's clock period, counted
from the mean clock arrival at the port registers, with a ``sg13g2_buf_4``
driver and a 15 fF load. ``constraints/eco_func.sdc`` reads the base's
functional constraints and then sets the north port delays again. Scan shift
has no new budget, so the ECO uses ``constraints/shift.sdc`` as it is.

The slacks below come from ``make eco`` (``flow/eco_ports.tcl``) at commit
``b260ee0``, which times each corner in a session of its own on the layout's
extraction at nominal RC.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 19 19

   * - Ports
     - Budget
     - Delay (ns)
     - Slow corner, setup and hold (ns)
     - Fast corner, setup and hold (ns)
   * - ``ld_cmd_valid``, ``ld_cmd_start_px``, ``ld_cmd_run_start``
     - 50%
     - 3.650
     - +0.338, +0.323
     - +2.179, +0.095
   * - ``ld_cmd_ready``
     - 50%
     - 3.650
     - +1.709, +1.106
     - +2.728, +0.414
   * - ``win_ready``
     - 55%
     - 4.015
     - +0.553, +0.530
     - +2.028, +0.184
   * - ``win_valid``, ``win_data``
     - 55%
     - 4.015
     - +1.354, +0.287
     - +2.378, +0.087
   * - ``fill_valid``, ``fill_data``, ``fill_eol``
     - 45%
     - 4.500
     - +2.976, +0.355
     - +4.264, +0.110
   * - ``fill_ready``
     - 45%
     - 4.500
     - +4.521, +0.394
     - +4.925, +0.125
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 40%
     - 8.000
     - +9.388, +0.408
     - +10.585, +0.139
   * - ``reg_ack``, ``reg_rdata``
     - 40%
     - 8.000
     - +10.680, +0.435
     - +11.104, +0.150

The base was built with the ECO budgets as its internal targets on every north
port path, so the north ports meet them without a change. The load inputs have
the least margin, +0.338 ns, on the path from ``ld_cmd_start_px[2]`` through
logic alone to the read enable register ``a_enable[0]``. Hold repair no longer
puts delay cells on the load path (see the lbuf specification, section ECO
provisions). The moved fill pins cost the fill inputs 0.02 ns of setup at the
slow corner (+3.000 ns in the base), and their hold at the fast corner rises
from +0.099 to +0.110 ns.

Sign-off's ``sdc`` check binds the first port entry that matches a port. The
ECO budgets are therefore kept in ``signoff/lbuf_eco.limits.toml``, a limits
file of the project's own, which ``signoff/lbuf_eco.toml`` includes before the
specification's limits. Its entries for ``ld_*`` (50%) and ``win_*`` (55%)
bind, and the ``sdc`` check holds ``constraints/eco_func.sdc`` to them. A copy
of the configuration whose functional mode reads the base's
``constraints/func.sdc`` fails the check on every north port. The ``slack``
check and ``flow/eco_ports.tcl`` time the ports at the same budgets.

Frozen items
------------

``signoff/lbuf_eco.toml`` names the base's DEF as the start of its
``[frozen]`` table and keeps the items below. Pins and placement cannot be kept
whole, since the fill pins and their buffers move.

=================  ====================================================  ===========
Item               Meaning                                               Changes
=================  ====================================================  ===========
``clock_tree``     clock buffers, clock gates, their places and sinks    0
``outline``        die and core                                          0
``logic``          function of the netlist, registers by name            0
``ports``          the block's ports                                     0
=================  ====================================================  ===========

The SRAMs and the capture flops beside their read pins are fixed in the base
and keep their places. No flip-flop is added.

Changed cells
-------------

The requirement allows at most 3% of the cells to be added, resized or moved.
The goal ``eco_changed_cells_pct`` in ``signoff/lbuf_eco.toml`` bounds that
share.

==========================  ===========  ======================================
Figure                      Value        Source
==========================  ===========  ======================================
cells added                 0            ``make eco``; sign-off run ``eco3``
cells removed               0            ``make eco``; sign-off run ``eco3``
cells resized               0            ``make eco``; sign-off run ``eco3``
cells moved                 67           sign-off run ``eco3``
antenna diodes moved        1            ``make eco``
cells on clock nets moved   0            ``make eco``
nets routed again           134          ``make eco``; sign-off run ``eco3``
placed cells                38,708       sign-off run ``eco3``
share changed               0.17%        sign-off run ``eco3``
==========================  ===========  ======================================

The figures are those of commit ``b260ee0``. ``make eco`` counts 68 moved
cells of 38,718, because it counts the antenna diode on a fill port net and
the ten SRAMs, which sign-off leaves out. Fill cells are placed again and
are not counted.

Sign-off
--------

``make eco-signoff`` runs every check of ``signoff/lbuf_eco.toml``. The whole
run ``eco3`` (``--record``, commit ``b260ee0``) ended in SIGNOFF PASS, with 30
checks passed and rebuilt, levels, faults and record not applicable. The runs
``eco1`` and ``eco2`` on earlier RTL (commits ``f013f68`` and ``767f71c``) had
passed too.

=================================  ===============  =========
Figure (run ``eco3``)              Value            Limit
=================================  ===============  =========
setup slack, func slow             +0.223 ns        0
recovery slack, func slow          +0.066 ns        0
setup slack, func typical, fast    +1.472, +2.037   0
setup slack, shift slow            +2.296 ns        0
hold slack, func fast              +0.076 ns        0
hold slack, func slow              +0.323 ns        0
clock latency (slow)               1.899 ns         3.0 ns
clock skew                         0.251 ns         0.6 ns
port skew                          0.182 ns         0.5 ns
static IR drop                     0.057%           3%
DRC markers                        0                0
=================================  ===============  =========

The worst setup, recovery and hold paths are the base's. The setup path runs
from the load unit's strip controls (``m_control[10]``) through the shifter
into the output buffer, the recovery path from the core reset synchronizer
into the capture flip-flops of bank 6, and the hold path from
``ld_cmd_start_px[0]`` into ``taken_phase[0]``. Sign-off reports the recovery
slack as its setup slack. ``make eco-checks`` on the same layout passes the
scan shift, the four-state check and the idle power check (8.5% of full
load).

Hand-off views
--------------

``make handoff-eco`` writes the views of the ECO revision to
``build/handoff/eco`` in about 14 s. They have the same files and names as the
base's views in ``build/handoff`` (see the lbuf integration notes, section
Views) and come from the same scripts, which read the ECO layout in
``build/eco/final`` instead of the base's. The target builds the ECO layout
and its GDS again first if their inputs changed. ``lbuf.sdc`` is written from
``constraints/eco_func.sdc``, and the timing models are written under
``constraints/handoff_eco.sdc``, which reads the ECO constraints without their
driving cells.

=================  ==========================================================
File               Change from the base's view
=================  ==========================================================
``lbuf.gds``       the moved pins, cells and wires, same outline and origin
``lbuf.lef``       the 67 fill pins on the south edge, every other pin and
                   the blockages unchanged
``lbuf_pins.txt``  162 rows, for the 67 moved pins and the 95 west and
                   south pins whose index changed with them
``lbuf_*.lib``     arcs and capacitances of the fill port and
                   ``rst_fill_n``, capacitance and latest tree path of
                   ``clk_fill``
``lbuf_*.spef``    about 1,600 nets, the 134 nets routed again and those
                   that couple to their wires
``lbuf.sdc``       north port delays at 50% and 55% of the core period,
                   and another reference register for the fill ports,
                   whose clock arrival is 6.3 ps later than the base's at
                   the slow corner (1.9 ps at the fast one)
``lbuf.v``         none, identical byte for byte
=================  ==========================================================

In the pin table, the south edge holds the fill pins at indices 1 to 67 in the
order of section Pins, and the scan pins follow at 68 to 85. On the west edge,
``clk_fill`` and ``rst_fill_n`` are indices 1 and 2, and the register pins
take 3 to 79.

Port budgets do not enter the timing models, so the north ports' arcs are
those of the base, and the ECO budgets reach you only through ``lbuf.sdc``.
In the views of commit ``d6a0afd``, the fill port's figures change as below
(worst pin of each group, zero input transition, 15 fF load). The setup arc of
``rst_fill_n`` rises from 0.561 to 0.565 ns at the slow corner, and its
capacitance from 6.1 to 6.7 fF. Its own wire is unchanged, but one of the
nets routed again now runs beside it. The latest ``clk_fill`` tree path grows
from 0.707 to 0.712 ns at the slow corner, and every other arc and clock tree
path stays within 0.002 ns of the base's.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Figure
     - Slow
     - Typical
     - Fast
   * - ``fill_valid``, ``fill_data``, ``fill_eol``
     - | setup (ns)
       | hold (ns)
     - | 1.465
       | 0.241
     - | 0.905
       | 0.166
     - | 0.597
       | 0.124
   * - ``fill_ready``
     - clock-to-output (ns)
     - 1.247 to 1.274
     - 0.765 to 0.780
     - 0.497 to 0.508
   * - ``fill_valid``, ``fill_data``, ``fill_eol``
     - capacitance (fF)
     - 3.5 to 18.1
     - 3.5 to 19.0
     - 3.5 to 20.1

The views were checked as the base's. The abstract is 2,595.6 by 1,297.8 um,
the size of the die, and every signal pin touches its edge. Each of the 1,391
rows of the pin table matches a pin shape of the abstract, and the 1,336 pin
labels of the GDS lie inside their pins. Each model loads and is timed at its
corner, and each of the 2,398 clock-to-output and clock tree arcs is shorter at
the fast corner than at the typical one, and shorter there than at the slow
one. The netlist links with ``lbuf.sdc`` and each SPEF with every driver
annotated.
