lbuf results
============

All six revisions carry the register port's repair of commit ``3e371f7`` and
were laid out again from commit ``2f989db``: ``make signoff SIGNOFF_OPTIONS=--record``
from a checkout with the locked limits beside it built the six layouts, ran
each revision's whole sign-off, the project's own checks and the views, and
read the views back. ``full6`` gave SIGNOFF PASS for the base, ``eco5`` for
the ECO revision built from that base, ``grade3`` for the 150 MHz grade,
``mfix4`` for the metal fix revision, ``4k3`` for the 4,096-pixel derivative
and ``lp2`` for the low-power revision. The release run of 1.5 from a fresh
clone of ``91b34d1`` gave SIGNOFF PASS for all six with the release bars and
the same figures (run record `Release 1.5 sign-off
<../runs/33-release-1.5.rst>`_). Their record is the run record
`Register port at a core reset, and the six layouts of release 1.5
<../runs/32-register-port-repair.rst>`_; the other run records in the run table
(`Runs <../runs/README.rst>`_) give the causes and fixes that led there and the
figures of the earlier releases. The block is flat, so there is no hierarchy
to time across.

Base revision
-------------

Measured on the base revision. ``full6`` is the sign-off run
``signoff run signoff/lbuf.toml --record`` of the layout that ``make layout``
builds from commit ``2f989db`` and every later commit, made by ``make signoff``
from a checkout with the locked limits beside it; it ended in SIGNOFF PASS
with 30 checks passed, in 2,045 s at a peak of 14.77 GiB. Own checks ran on the
same layout and name their make target.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Core clock, slow corner with 5% OCV
     - 137 MHz (7.299 ns), 3% uncertainty
     - +0.747 ns worst setup slack (fill control's ``filling_bank`` into its
       bank tags); +3.764 ns worst recovery (core reset into the bank capture
       registers)
     - ``full6``, slack
   * - Fill and register clocks
     - 100 MHz, 50 MHz
     - met (every setup item passes)
     - ``full6``, slack
   * - Hold, every corner
     - 50 ps uncertainty
     - +0.082 ns worst (fast corner, ``fill_eol`` into the FIFO)
     - ``full6``, slack
   * - Scan shift
     - 25 MHz on every clock port
     - met, +3.014 ns worst setup
     - ``full6``, slack
   * - Port budgets, base
     - ld 40%, win 45%, fill 45%, reg 40%
     - met
     - ``full6``, slack and sdc
   * - North ports at ECO budgets (base built to them)
     - ld 50%, win 55%
     - +0.749 ns worst (ld inputs)
     - ``make check-north-ports``, ``2f989db``
   * - Clock skew per domain
     - 0.6 ns
     - 0.179 ns core, 0.045 ns fill, 0.005 ns register
     - ``make layout`` (``checks/clock_tree.tcl``), ``2f989db``
   * - Core insertion delay
     - 3.0 ns
     - 2.136 ns
     - ``make layout`` (``checks/clock_tree.tcl``), ``2f989db``
   * - Idle power over full-load power, standard cells, slow corner
     - 15%
     - 8.1% (4.763 of 58.621 mW)
     - ``make check-idle-power``, ``2f989db``
   * - Static IR drop per rail
     - 3%
     - 0.065% (0.774 mV) worst rail
     - ``full6``, ir
   * - Outline
     - twice as wide as tall at 46%
     - 2,595.6 by 1,297.8 um die (3,368,570 um2, goal at most 3,368,600), 45.9%
       starting utilization
     - ``full6``, goals; ``make check-floorplan``, ``2f989db``
   * - Pins
     - loads and window bus north, fill and registers west
     - on their sides; every signal port's first cell within 100 um of its pin
     - ``make check-floorplan`` and ``final/reports/port_nets.rpt``,
       ``2f989db``
   * - Layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1
     - as specified
     - ``full6``, routing; ``make check-floorplan``
   * - Line time, 2,048 pixels in one run
     - at most 258 cycles
     - 258
     - ``full6``, bench (workload)
   * - DRC and LVS
     - no marker
     - 0 markers, LVS clean
     - ``full6``, drc and lvs
   * - Coverage
     - 90% of lines and branches
     - 100% of lines (547 of 547), 99.6% of branches (283 of 284)
     - ``full6``, coverage
   * - Mutants caught
     - 85% of 30, 70% of 20 in control
     - 90% (27 of 30), 95% (19 of 20)
     - ``full6``, mutants
   * - Command to first strip
     - at most 8 cycles
     - 7
     - ``full6``, bench (workload)
   * - Spare cells
     - about 1% of the placed cells, every cell near an island
     - 416 in 26 islands (1.05% of 39,616 placed cells), every cell within
       286.5 um of an island
     - ``make place`` (``place/reports/spares.rpt``), ``2f989db``
   * - Cells
     - about 32,000 planned, 64,000 ceiling
     - 42,145 placed and routed, 30,001 synthesized
     - ``full6``, size

ECO revision
------------

The ECO revision is built by ``make eco`` from the routed base (lbuf ECO
revision). ``eco5`` is the whole run of ``signoff run signoff/lbuf_eco.toml
--record`` on the layout that ``make eco`` builds from commit ``2f989db``, made
by ``make signoff``; it ended in SIGNOFF PASS with 31 checks passed, in 1,934 s
at a peak of 13.46 GiB.

.. list-table::
   :header-rows: 1

   * - ECO target
     - Specification
     - Measured
     - Run
   * - Fill bus
     - 67 pins on the west third of the south edge, clock pin stays west
     - x 24.8 to 246.6 um on the south edge; ``clk_fill``, ``rst_fill_n`` west
     - ``make eco``, ``2f989db``
   * - Load commands
     - 50% in and out
     - +0.749 ns worst setup (inputs, slow)
     - ``make eco`` port report, ``2f989db``
   * - Window bus
     - 55% in and out
     - +0.904 ns worst setup (inputs, slow)
     - ``make eco`` port report, ``2f989db``
   * - Port budgets in sign-off's sdc check
     - ld 50%, win 55%
     - held
     - ``eco5``, sdc
   * - Timing, every mode and corner
     - the base's, with the ECO budgets
     - +0.747 ns worst setup (fill control's ``filling_bank`` into its bank
       tags), +3.764 ns recovery, +0.082 ns hold (fast corner, ``fill_eol``
       into the FIFO); 0.058% and 0.065% IR drop; 57.93 mW
     - ``eco5``, slack, ir and power
   * - Clock tree
     - frozen
     - unchanged
     - ``eco5``, frozen
   * - Cells added, resized or moved
     - at most 3%
     - 0.16% (67 moved of 42,155, none on a clock net); 0.159% in sign-off's
       count
     - ``make eco``, ``2f989db``; ``eco5``, frozen and goals
   * - Equivalence to the RTL
     - proved
     - netlist identical to the base's; equiv and rtl pass
     - ``eco5``, equiv and rtl
   * - Idle power over full load, slow corner
     - 15%
     - 8.2% (4.816 of 58.678 mW), scan and four-state checks pass
     - ``make eco-checks``, ``2f989db``

The ECO's north budgets are limits of the project's own, in
``signoff/lbuf_eco.limits.toml``, which ``signoff/lbuf_eco.toml`` includes before
the specification's limits, so that its entries for ``ld_*`` and ``win_*`` bind
first in the sign-off's sdc check. A probe configuration that reads the base
budgets fails that check, and ``constraints/eco_func.sdc`` passes it (run record
ECO budgets in sign-off).

150 MHz grade
-------------

The grade is the base revision with the core clock at 6.666 ns, built from the
same RTL on the same floorplan by ``make grade-layout`` in ``build/g150`` and signed
off by ``signoff/lbuf_150.toml`` with its locked limits (specification, Speed grade
at 150 MHz). Its abstract equals the base's in size, pins, layers and rectangles,
so the chip top can take either. ``grade3`` is the whole sign-off run of
``signoff/lbuf_150.toml --record`` of the layout that ``make grade-layout`` builds
from commit ``2f989db``, made by ``make signoff``; it ended in SIGNOFF PASS with
30 checks passed and all nine faults caught, in 1,845 s at a peak of 13.15 GiB.
The own checks named below passed on the same layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Core clock, slow corner with 5% OCV
     - 150 MHz (6.666 ns), 0.2 ns uncertainty
     - +0.557 ns worst setup slack (SRAM read into bank 0's capture flops);
       +2.202 ns worst recovery
     - ``grade3``, slack
   * - Fill, register and shift clocks
     - 100 MHz, 50 MHz, 25 MHz
     - met
     - ``grade3``, slack
   * - Hold, every corner
     - 50 ps uncertainty
     - +0.072 ns worst, in both modes (fast corner,
       ``u_load_unit.line_border[1]`` into a scan input of fill control)
     - ``grade3``, slack
   * - Port budgets
     - ld 40%, win 45%, fill 45%, reg 40% of their own clock
     - met
     - ``grade3``, slack and sdc
   * - Crossings
     - at most 6.5 ns
     - met
     - ``grade3``, exceptions
   * - Clock skew per domain
     - 0.6 ns
     - 0.415 ns core, 0.042 ns fill, 0.007 ns register
     - ``make grade-layout`` (``checks/clock_tree.tcl``), ``2f989db``
   * - Core insertion delay
     - 3.0 ns
     - 2.080 ns
     - ``make grade-layout`` (``checks/clock_tree.tcl``), ``2f989db``
   * - Idle power over full-load power, standard cells, at 150 MHz, slow corner
     - 15%
     - 8.3% (5.168 of 62.371 mW)
     - ``make grade-check-idle-power``, ``2f989db``
   * - Static IR drop per rail
     - 3%
     - 0.176% (2.12 mV) worst rail
     - ``grade3``, ir
   * - Outline
     - the base's slot
     - 2,595.6 by 1,297.8 um (3,368,570 um2, goal 3,368,500 to 3,368,600)
     - ``grade3``, goals
   * - Pins, layers, SRAM places, grid, scan chains
     - the base's
     - abstract equal to the base's; pin table equal to the base's
     - ``make dropin-check``, ``make pin-tables-grade-check``, ``2f989db``
   * - Line time, 2,048 pixels in one run
     - at most 258 cycles
     - 258
     - ``grade3``, bench (workload at 6.666 ns) and goals
   * - Command to first strip
     - at most 8 cycles
     - 7
     - ``grade3``, bench and goals
   * - DRC and LVS
     - no marker
     - 0 markers, LVS clean
     - ``grade3``, drc and lvs
   * - Scan, X after reset, reset crossings
     - own checks
     - pass
     - ``make grade-check-scan``, ``grade-check-xprop``,
       ``grade-check-reset-crossing``, ``2f989db``
   * - Cells
     - 64,000 at most, size ratio 1.0
     - 41,962 placed and routed, 29,866 synthesized
     - ``grade3``, size

The release 1.1 figures of the grade are in the run record `Release 1.1
sign-off <../runs/19-release-1.1.rst>`_.

Metal fix revision
------------------

The metal fix revision is the routed base with the read-before-clear interlock
of ``FRAME_CUT`` (specification, Spare cells and the metal fix; interface,
Registers), made by ``make mfix`` from eleven spares of island 14 by rewiring
alone. ``mfix4`` is the whole run of ``signoff/lbuf_mfix.toml --record`` on the
layout that ``make mfix`` builds with the scripts of commit ``b431dea`` from
the base of ``full6`` (commit ``2f989db``). It ended in SIGNOFF PASS with 31 checks passed and faults 10 of 10, in
1,938 s at a peak of 13.57 GiB. The own checks named below passed on the same layout.

The fix runs a copy of the locked testbench, ``build/mfix/tb/lbuf_tb.sv``, which
make patches with ``eco/frame_cut_restated_check.patch``. The patch restates one
check, "FRAME_CUT clear in the cycle of a report", by the fix's collision
rules. That check sends its clears without a read and expects a clear that
follows a report to remove it, which is the base's rule and the one that the
fix's interface removes by design, so the fix could never pass it (its
earlier runs ``mfix1`` and ``mfix2`` ended open on that run alone).
``make check-tb-patch`` confirms that the patch changes no line outside that
check's task, and ``make check-restated-runs`` shows the copy failing that check
alone on the base's RTL and the locked testbench failing that check alone on
the fix's RTL.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Cells
     - none added, removed, resized or moved
     - the base's cells in their places, fill too
     - ``mfix4``, frozen (``base_layers``)
   * - Masks
     - metal and via only; Metal4 and up held where the routing allows
     - Metal1 to Metal3, Via1 and Via2 change; Metal4, Metal5, Via3, Via4,
       TopVia1 and TopMetal1 unchanged
     - ``mfix4``, frozen
   * - Pins, outline, ports, clock tree
     - kept, the fix's flop the one exception
     - kept; the flop ``spare_14_sdfrbpq_0`` joins a core clock leaf
     - ``mfix4``, frozen
   * - Function
     - the fixed RTL
     - equivalent to the resynthesized fixed RTL; rtl passes
     - ``mfix4``, equiv and rtl
   * - Timing, every mode and corner
     - the base's limits
     - +0.747 ns worst setup, +3.764 ns recovery, +0.082 ns hold, the base's
       figures; every path through the fix meets them
     - ``mfix4``, slack
   * - Antenna and the router's rules on the spliced nets
     - none broken
     - the first pass breaks the antenna rule on ``u_regs.held_write``, and
       the second, with that branch from its driver, is clean
     - ``make mfix``, ``b431dea``; ``mfix4``, antenna and routing
   * - Clock skew, insertion, idle power
     - the base's limits
     - 0.182 ns core skew, 2.139 ns insertion; idle 8.1% (4.775 of 58.633 mW)
       at the slow corner
     - ``make mfix`` (``checks/clock_tree.tcl``), ``make mfix-checks``,
       ``b431dea``
   * - Scan
     - every chain shifts; the fix's flop in a chain
     - chain 0 898 flops with the flag; every chain shifts its length (the
       fix's own chain report)
     - ``make mfix-checks``, ``b431dea``
   * - Floorplan, X after reset, reset crossings
     - own checks
     - pass, with the eleven used spares counted as logic
     - ``make mfix-checks``, ``b431dea``
   * - The interlock
     - the erratum with different and equal counts, a blind clear, a read
       racing a report, a read cut short by a register reset
     - every check passes on the fix's final netlist
     - ``make check-frame-cut-netlist``, ``b431dea``
   * - Testbench
     - the base's, with the one check that the interlock reverses restated
     - every run passes on the fix's RTL and on its synthesized and final
       netlists; the patch changes only that check's task
     - ``mfix4``, bench and gatesim; ``make check-tb-patch``, ``b431dea``
   * - The restated check
     - fails where a clear removes an unread report
     - the copy on the base's RTL fails that check alone; the locked
       testbench on the fix's RTL fails that check alone
     - ``make check-restated-runs``, ``b431dea``
   * - Coverage
     - the base's
     - 100% of lines (552 of 552), 99.65% of branches (285 of 286), by the
       testbench alone
     - ``mfix4``, coverage
   * - Mutants caught
     - the base's
     - 27 of 30 and 20 of 20, by the testbench alone
     - ``mfix4``, mutants
   * - DRC and LVS
     - no marker
     - 0 markers, LVS clean
     - ``mfix4``, drc and lvs
   * - Faults of the design
     - each caught
     - 10 of 10: the design's nine and a clear without the interlock
     - ``mfix4``, faults

The fix's wires run about 390 um from the register port to island 14, on
Metal2 and Metal3 (``runs/mfix_island.png``), because a net with Metal4
wires covers a pin of island 9's first NAND, and the fix needs both of its
NANDs. The earlier layouts took island 9, 24.6 to 72 um away.

4,096-pixel derivative
----------------------

``lbuf_4k`` takes lines of up to 4,096 pixels in ten 512x64 SRAMs, with the
next stepping's budgets, the ECO revision's pin edges and the metal fix's
``FRAME_CUT`` interlock (specification, Derivative for 4,096-pixel lines; the
lbuf_4k layout notes). Every line width of ``rtl/`` comes from the define
``LBUF_MAX_PIXELS``, which ``design_4k.json`` sets to 4096. Without it the base's
synthesized netlist is byte for byte that of release 1.2.1, and the base, the
ECO revision, the grade and the fix catch every fault with the restated
patches (9, 9, 9 and 10 of them, ``signoff run ... --only faults`` on commits
``b859893`` and, for the fix, ``68b4288``), and their 40 views rebuild equal to
release 1.2's (``make release-check`` from an empty build folder on commit
``f177258``).

.. image:: ../runs/4k_layout.png
   :alt: Routed layout of lbuf_4k by unit

The derivative is signed off by ``4k3``: ``signoff run signoff/lbuf_4k.toml
--record`` on the layout that ``make 4k-layout`` builds from commit ``2f989db``,
made by ``make signoff`` from a checkout with the locked limits beside it. It
ran every check in both modes and ended in SIGNOFF PASS with 30 checks passed,
lock, goals and faults among them, in 2,571 s at a peak of 14.06 GiB. The
record check wrote the run's figures into ``runs/signoff.csv``. The run record
is `Register port at a core reset, and the six layouts of release 1.5
<../runs/32-register-port-repair.rst>`_. The closure of the derivative's
earlier layout, ``4k2`` on commit ``7b6b1cb``, is the run record `Closure of
the 4,096-pixel derivative <../runs/27-4k-closure.rst>`_, the first full pass,
``4k1`` on commit ``fbaa6c2``, is the run record `First layout of the
4,096-pixel derivative <../runs/26-4k-first-layout.rst>`_, and the floorplan's
comparison of four arrangements is the run record `Floorplan of the 4,096-pixel
derivative <../runs/25-4k-floorplan.rst>`_.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Core clock, slow corner with 5% OCV
     - 137 MHz (7.299 ns), 3% uncertainty
     - +0.182 ns worst setup (SRAM read into ``g_bank[6]`` capture flops)
     - ``4k3``, slack
   * - SRAM read through the stages
     - met after the tree and at sign-off
     - -0.010 ns placed (ideal clocks), +0.167 ns after the tree, +0.184 ns
       final (flow), +0.182 ns sign-off
     - ``make 4k-timing-classes`` on ``2f989db``, ``4k3``
   * - Hold, every corner
     - 50 ps uncertainty
     - +0.080 ns worst (fast corner, ``fill_data[20]``)
     - ``4k3``, slack
   * - Scan shift
     - 25 MHz on every clock port
     - +2.621 ns worst setup, +0.080 ns hold
     - ``4k3``, slack
   * - Port budgets
     - ld 50%, win 55%, fill 45%, reg 40%
     - met
     - ``4k3``, slack and sdc
   * - Clock skew per domain, offset included
     - 0.6 ns
     - 0.533 ns core with the 0.3 ns read offset (0.241 ns without it),
       capture flops 0.284 to 0.334 ns after their SRAM clock pin by bank,
       0.032 ns fill, 0.007 ns register
     - ``make 4k-final`` (``checks/clock_tree.tcl``), ``2f989db``
   * - Core insertion delay
     - 3.0 ns
     - 2.552 ns
     - ``make 4k-final``, ``2f989db``
   * - Power, workload run at the typical corner
     - none set
     - 73.70 mW, SRAMs included
     - ``4k3``, power
   * - Idle power over full load, standard cells, slow corner
     - 15%
     - 8.5% (5.163 of 60.938 mW)
     - ``make 4k-check-idle-power``, ``2f989db``
   * - Static IR drop per rail
     - 3%
     - 0.072% on ``VSS`` (0.869 mV), 0.067% on ``VDD``
     - ``4k3``, ir
   * - Outline
     - twice as wide as tall at 46%, from its own scan-inserted netlist;
       locked goal 4,648,700 to 4,648,900 um2
     - 3,049.2 by 1,524.6 um die (4,648,810 um2), 45.7% starting utilization
     - ``4k3``, goals; ``make 4k-check-floorplan``, ``2f989db``
   * - Pins
     - ECO revision's edges, register port high on the west edge
     - on their edges; ``clk_reg`` at y 1,091.2 um, above the west edge's
       middle at 763.6 um
     - ``make 4k-check-floorplan``, ``2f989db``
   * - Flow timing against sign-off
     - within 2% of the period (0.146 ns)
     - within 0.008 ns on every worst slack
     - ``make 4k-timing-correlation``, ``4k3``
   * - Line time, 4,096 pixels in one run
     - at most 514 cycles
     - 514
     - ``4k3``, bench and goals
   * - Command to first strip
     - at most 8 cycles
     - 7
     - ``4k3``, bench and goals
   * - DRC and LVS
     - no marker
     - 0 markers, LVS clean (the SRAM a black box)
     - ``4k3``, drc and lvs
   * - Coverage
     - no lower than the base's
     - 100% of lines (552 of 552), 99.65% of branches (285 of 286)
     - ``4k3``, coverage
   * - Mutants caught
     - no lower than the base's
     - 28 of 30, 20 of 20 in control
     - ``4k3``, mutants
   * - Faults
     - each caught
     - 10 of 10 (the base's nine and the fix's own)
     - ``4k3``, faults
   * - Cells
     - about 32,000 planned, 64,000 ceiling with size ratio 1.0
     - 29,898 synthesized, 42,104 placed and routed
     - ``4k3``, size
   * - Own checks on the final layout
     - pass
     - floorplan and pins, clock tree with the offset, SRAM hold, scan, X after
       reset, idle power, reset crossings, flush hold and the interlock's bench
       on the final netlist, and the views' read-back pass
     - ``make 4k-check-*``, ``check-4k-*``, ``readback-4k`` on ``2f989db``

No item is pending.

Low-power revision
------------------

``lbuf_lp`` is the base's RTL in the base's slot with 57 clock gates that
synthesis infers, leaves of seven sinks, a slew target of 1.0 ns at placement
and power recovery after the tree (specification, Low-power revision). It is
signed off by ``lp2``: ``signoff run signoff/lbuf_lp.toml --record`` on the
layout that ``make lp-layout`` builds from commit ``2f989db``, made by ``make
signoff`` from a checkout with the locked limits beside it. It ran every check
in both modes and ended in SIGNOFF PASS with 30 checks passed, lock, goals and
faults among them, in 1,920 s at a peak of 12.66 GiB. The record check wrote
the run's figures into ``runs/signoff.csv``. The run record is `Register port
at a core reset, and the six layouts of release 1.5
<../runs/32-register-port-repair.rst>`_, which gives why three sets of
registers keep their multiplexers. The closure of the revision's first layouts
is the run record `Closure of the low-power revision
<../runs/30-lp-closure.rst>`_, and the base's power by class, unit and register
group is the run record `Power of the base by class, unit and register group
<../runs/29-base-power.rst>`_.

.. image:: ../runs/lp_layout.png
   :alt: Routed layout of lbuf_lp by unit

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Power, workload run at the typical corner, SRAMs included
     - at most 56.0 mW (locked goal)
     - 55.623 mW, against 57.863 mW for the base
     - ``lp2``, power and goals
   * - Core clock, slow corner with 5% OCV
     - 137 MHz (7.299 ns), 3% uncertainty, at least +0.1 ns in every mode
     - +0.516 ns worst setup (``u_load_unit.m_control[7]`` into the output
       buffer), +3.326 ns recovery, +3.317 ns in shift
     - ``lp2``, slack
   * - Hold, every corner
     - 50 ps uncertainty
     - +0.085 ns in both modes (fast corner, ``fill_data[15]``)
     - ``lp2``, slack
   * - Port budgets
     - ld 40%, win 45%, fill 45%, reg 40%
     - met
     - ``lp2``, slack and sdc
   * - Clock skew per domain
     - 0.6 ns
     - 0.334 ns core, 0.033 ns fill, 0.008 ns register
     - ``make lp-final`` (``checks/clock_tree.tcl``), ``2f989db``
   * - Core insertion delay
     - 3.0 ns
     - 2.298 ns
     - ``make lp-final``, ``2f989db``
   * - Gated nets
     - at most 8 pins; clock slew at most 150 ps at the typical corner at
       every register clock pin
     - 1,176 nets, at most 7 pins; 58.0 ps at the clock pins, and 156.7 ps
       on the worst tree net, a net of two pins below the bank root gate
     - ``make lp-gated-nets``, ``2f989db``; ``lp2``, clocks
   * - Idle power over full load, standard cells, slow corner
     - 15%
     - 6.4% (3.609 of 56.267 mW), against 8.1% (4.763 of 58.621 mW) for the
       base
     - ``make lp-check-idle-power``, ``2f989db``
   * - Static IR drop per rail
     - 3%
     - 0.067% on ``VDD`` (0.809 mV), 0.055% on ``VSS``
     - ``lp2``, ir
   * - Outline and abstract
     - the base's die, locked goal 3,368,500 to 3,368,600 um2; the base's LEF
     - 2,595.6 by 1,297.8 um (3,368,570 um2); abstract equal to the base's
     - ``lp2``, goals; ``make dropin-check-lp``
   * - Flow timing against sign-off
     - within 2% of the period (0.146 ns)
     - within 0.073 ns on every worst slack
     - ``make lp-timing-correlation``, ``lp2``
   * - Line time, 2,048 pixels in one run
     - at most 258 cycles
     - 258
     - ``lp2``, bench and goals
   * - Command to first strip
     - at most 8 cycles
     - 7
     - ``lp2``, bench and goals
   * - DRC and LVS
     - no marker
     - 0 markers, LVS clean (the SRAM a black box)
     - ``lp2``, drc and lvs
   * - Coverage
     - the base's
     - 100% of lines (547 of 547), 99.65% of branches (283 of 284)
     - ``lp2``, coverage
   * - Mutants caught
     - the base's
     - 27 of 30, 19 of 20 in control
     - ``lp2``, mutants
   * - Faults
     - each caught
     - 9 of 9
     - ``lp2``, faults
   * - Cells
     - about 32,000 planned, 64,000 ceiling with size ratio 1.0
     - 28,997 synthesized, 26,336 placed and routed without buffers and ties
     - ``lp2``, size
   * - Own checks on the final layout
     - pass
     - floorplan and pins, clock tree, SRAM hold, scan through all eight
       chains, X after reset, idle power, reset crossings, flush hold, the
       flow's timing against sign-off's, the drop-in comparison, the pin
       table and the read-back of every view pass
     - ``make lp-check-*``, ``lp-final``, ``readback-lp``, ``dropin-check-lp``,
       ``lp-pin-table-check`` on ``2f989db``

No item of sign-off is pending.

RTL changes after the freeze
----------------------------

RTL freeze was declared at commit ``fec5ef9``. Every later RTL change needs a
reason from a report, a review or a failing test, written in its commit. The
changes so far answer the design review's findings DR-16 to DR-22 and R3: the
fill reset's synchronized flush, ``FRAME_CUT`` with its report at a cut frame's
last line, the restart of a frame without end at a new width, the register
port's resets kept in their own domains, the short fill reset, and the zero
strip of a run start past the width (lbuf design review). Commit ``3e371f7``
makes the register port serve an access only once the core has left reset
(DR-20): an access requested during a core reset was served and acknowledged in
it, so a write was lost and a read returned the reset value, which the
testbench's run reset_core shows on the earlier RTL. The grade needed no RTL
change: no path class failed at its placement or after its tree (findings G1 to
G4). The metal fix's RTL is a patch in ``eco/`` that make applies to a copy of
``rtl/``, so ``rtl/`` stays the base's (findings M1 to M5).

Known limits
------------

Known limits that remain, each with its reason:

- The metal fix revision runs the base's testbench with one check restated,
  "FRAME_CUT clear in the cycle of a report", because its interlock ignores
  the clears without a read that the base's check sends. The locked testbench
  fails on the fix at that check alone (``make check-restated-runs``).
- Four mutants survive the mutant check (27 of 30 and 19 of 20 are caught). No
  port can show three of them, and the fourth only in ``test_mode``
  (specification, Known limits and weaknesses).
- In ``lbuf_4k`` two mutants survive (28 of 30 and 20 of 20 are caught in
  ``4k3``): the read enable of bank 1 always on (``u_load_unit.a_enable[1]``
  stuck at 1) and the flush acknowledge synchronizer's second stage without
  reset. They are two of the base's four, and no port shows them with
  ``test_mode`` low, for the reasons in the specification, Known limits and
  weaknesses. No test that shows either was written.
- The SRAM's fast-corner view is at -55 C, because the kit has none at -40 C.
  The fast corner's hold figures rest on it.
- ``lbuf_lp`` meets its power goal by 0.377 mW (55.623 mW in ``lp2``). Its
  first layout with the register port's repair gave 56.261 mW, so a layout
  of the same netlist can move by some 0.3 to 0.7 mW; the goal was judged on
  sign-off's power check of each routed layout, not on an estimate.
- The base's sign-off run ``full6`` peaked at 14.77 GiB, close to the 15 GiB
  that ``make signoff`` waits for before it starts a run.
- Zero-delay simulation cannot show two reset races: a register reset that
  clears the held request while the core side takes it (the netlist check
  ``make check-reset-crossing`` holds this), and a core reset inside the setup
  window of the edge that serves a read.
- At the grade's clock the race of finding DR-22 cannot occur in the
  testbench, so its fault is caught there only by the flush hold bench, which
  stops the core clock, beyond the stated clocks.
- The timing models' input arcs carry the 5% derates and their output arcs do
  not (integration notes, Not in the views). With each port's first cell at
  its pin, the models ask up to 7.5 ps more setup at ``reg_addr`` than the
  netlist with its parasitics, and the read-back allows a model to be up to
  0.010 ns on that safe side.
- In the base, the ECO revision and the grade, a ``FRAME_CUT`` clear repeated
  after a register reset can remove the next report, so the interface tells
  the host to read the register first. The metal fix revision closes this,
  and ignores a clear without a read.
- A flush without its acknowledge is caught at ``fill_ready`` only. The data
  loss of the model's trace needs a shorter request than the design makes.
- In the unit picture many cells stay grey, because synthesis leaves the
  logic flat and their nets reach named cells of two units.
- No stage repairs shift-mode hold at the scan inputs.
- Every revision is laid out with the flow's timing at sign-off's RC corners
  (``signoff_rc`` in the flow settings) since release 1.5. Stage stamps hash
  files, not the ``SIGNOFF_RC`` variable, so a layout must not be built with
  that variable.
- With ``signoff_rc`` on, the flow's extraction reads about 2% more capacitance
  than sign-off's. On the base of release 1.2 it read the worst setup slack
  0.111 ns under sign-off's, and single endpoints up to 0.209 ns under. The
  output ports' budgets count from another reference register than
  sign-off's, which moves their slack by up to 0.17 ns
  (run record `Flow timing against sign-off's
  <../runs/24-timing-correlation.rst>`_).

Own checks
----------

These targets run the project's own checks, whose results the tables above
name. A ``-fault`` target runs its check on a damaged input, where the check
must fail.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make check-floorplan``
     - floorplan, pin and scan targets of the placed design
   * - ``make check-scan``, ``check-xprop``, ``check-idle-power``,
       ``check-north-ports``
     - the project's own checks of the final layout, each with a ``-fault``
       target
   * - ``make check-reset-crossing``
     - paths from the flip-flops that each reset clears into registers of the
       other clocks that it does not clear, in the synthesized netlist, with a
       ``-fault`` target
   * - ``make check-frame-cut``, ``check-frame-cut-base``,
       ``check-frame-cut-netlist``
     - the interlock's bench on the fix's RTL, on the base's RTL (which must
       fail exactly the interlock's checks), and on a netlist of the fix
   * - ``make check-tb-patch``, ``check-restated-runs``
     - the scope of the fix's testbench patch (only the task of the restated
       check), and the copy on the base's RTL and the locked testbench on the
       fix's RTL, each of which must fail that check alone; their ``-fault``
       targets show both checks failing on a bad input
   * - ``make 4k-check-NAME``, ``check-4k-frame-cut-netlist``,
       ``check-4k-flush-hold-netlist``
     - the own checks on the derivative's final layout (``NAME`` is
       ``floorplan``, ``scan``, ``xprop``, ``idle-power`` or
       ``reset-crossing``, each with its ``-fault`` target), and the
       interlock's and flush benches on its final netlist; ``make
       4k-check-capture-offset-fault`` shows the clock tree check failing a
       bank without its read offset
   * - ``make dropin-check``, ``make dropin-check-mfix``
     - the grade's and the metal fix's abstract against the base's: size, pin
       names, layers and rectangles; ``make dropin-check-fault`` moves one pin
       in a copy
   * - ``make pin-tables-grade-check``
     - the grade's pin table against the integration notes' tables of the base
   * - ``make timing-correlation``
     - times a final layout in both modes as the final stage does with
       ``signoff_rc`` on, or off with ``CORRELATION_SIGNOFF_RC=0``, and
       compares every endpoint with sign-off's reports of the same layout
       (``CORRELATION_LAYOUT``, ``CORRELATION_SIGNOFF``); it fails when a worst
       setup or hold slack differs from sign-off's by more than 2% of the core
       period, and ``make timing-correlation-fault`` shows it failing at
       nominal capacitance and without a mode's reports
   * - ``make check-flush-hold``
     - the bench beside the testbench that stops the core clock at fill resets,
       at the configuration's core period
   * - ``make 4k-bench``, ``check-4k-bench-patch``
     - the 4,096-pixel derivative's testbench (the metal fix's with a patch in
       ``eco/`` that takes every width from ``LBUF_MAX_PIXELS``), and the check
       that the patch changes only the declarations, functions and tasks that
       it lists; ``check-4k-bench-patch-fault`` shows that check failing on a
       patch that does more
   * - ``make check-4k-bench``, ``check-4k-frame-cut``, ``check-4k-flush-hold``
     - every run of the derivative's testbench, the interlock's bench and the
       flush hold bench on the derivative's RTL with ``LBUF_MAX_PIXELS`` at
       4096, for the RTL and runs that ``design_4k.json`` lists
