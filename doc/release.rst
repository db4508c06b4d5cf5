lbuf release 1.5
================

Release 1.5 hands over ``lbuf``, the sliding-window line buffer of the
line-scan vision processor, as six layouts:

* the base revision at 137 MHz, with the load commands at 40% and the window
  bus at 45% of the core period, signed off with ``signoff/lbuf.toml``,
* the ECO revision at 137 MHz, built by ``make eco`` from the routed base
  database with the fill bus moved to the south edge and the north ports at
  50% and 55%, signed off with ``signoff/lbuf_eco.toml``,
* the 150 MHz grade, the base with ``clk_core`` at 6.666 ns, laid out on the
  base's floorplan with the base's pins, SRAM places, power grid and scan
  chains, signed off with ``signoff/lbuf_150.toml``,
* the metal fix revision, the routed base with the read-before-clear interlock
  of ``FRAME_CUT`` built from its spare cells by rewiring alone, signed off
  with ``signoff/lbuf_mfix.toml``,
* the 4,096-pixel derivative ``lbuf_4k``, a layout of its own with ten 512x64
  SRAMs on a 3,049.2 by 1,524.6 um die, the ECO revision's pin edges and port
  budgets and the metal fix's interlock, signed off with
  ``signoff/lbuf_4k.toml``,
* the low-power revision ``lbuf_lp``, the base's RTL in the base's slot with
  clock gates that synthesis infers and a tree, repeaters and sizing laid out
  for power, signed off with ``signoff/lbuf_lp.toml``.

A clone of the repository carries no tags. The README's release table names
the commit that the release is built and signed off from, and the commit that
its tag names, which records the release run and changes only documents and
run records after it. Set the tag with ``git tag v1.5 COMMIT``. The run
record Release 1.5 sign-off gives the sign-off of that commit from a clean
checkout, with the release bars of the sign-off command, for all six.

Release 1.5 lays all six revisions out again, since their RTL changed: the
register port serves an access only once the core has left reset (DR-20). An
access requested while the core is in reset waits with ``reg_ack`` low and is
then served, where release 1.4 served it in the reset, lost a write and
returned the reset value for a read (lbuf interface, Resets). No port, pin,
register or budget changes. Every view changes with the new layouts, so
release 1.5 keeps none of release 1.4's checksums. The layout flow changed
with it (lbuf design review, R21 to R24 and L5):

* Every revision is laid out at sign-off's RC corners (``signoff_rc``), as
  the derivative was.
* The tree sizing splits a long wire halfway instead of on its far pin.
* A last step of the route stage repairs slew and load violations on the
  extracted wires; on the base it sized one slew buffer up.
* The metal fix's edit builds the interlock's read out of the core reset, and
  takes a clock leaf that keeps the tree's leaf size and an island whose
  cells lie clear of the upper metals: island 14, with 11 spares.
* The low-power revision keeps the multiplexers of three sets of registers
  whose enables are high in most cycles, which leaves 57 inferred clock gates.
* The own idle power check times the slow corner (1.08 V, 125 C).

Release 1.4 changes no layout and no view of the five revisions of release
1.3. It adds the low-power revision (specification, Low-power revision; lbuf
integration notes, The low-power revision). Its workload power at sign-off is
55.587 mW against the base's 58.286 mW and the goal of 56.0 mW, its abstract
and pin table equal the base's, and its timing models are its own. The layout
flow gained the revision's settings: the tree script finds the root clock
gates by name, the scan swap joins the test enable of inferred gates to
``scan_en``, and the synthesis constraints time the reset and test inputs when
gating is on. None of these changes the five earlier layouts, whose 50 views
rebuild equal to release 1.3's.

Release 1.3 changes no layout and no view of the four revisions of release
1.2.1. It adds the derivative (specification, Derivative for 4,096-pixel
lines; lbuf_4k layout notes). Every line width of the RTL now comes from one
define, ``LBUF_MAX_PIXELS``, which is 2,048 unless the design file gives it,
and without it the base's synthesized netlist is that of release 1.2.1 byte
for byte. The derivative sets it to 4096 and carries the metal fix's patch.
Its register port stands in the upper half of the west edge, and each bank's
capture flip-flops are clocked 0.3 ns after the bank's SRAM clock pin.

Release 1.2.1 changes no layout and no view of release 1.2. It signs off the
metal fix revision, whose testbench is the base's with one check restated. The
base's check "FRAME_CUT clear in the cycle of a report" sends its clears
without a read and expects a clear that follows a report to remove it, which
the fix's interlock ignores by design. The fix's copy of the testbench, made
by a patch in ``eco/``, restates that check alone by the fix's collision rules
(lbuf interface, Collisions and ordering). The base, the ECO revision and the
grade run the testbench unchanged.

Release 1.2 laid the base out again, and with it the ECO revision and the
grade. Their RTL is that of release 1.1, and their pins and pin tables are
release 1.1's, byte for byte. It added:

* Islands of spare cells in every layout, 416 spares in 26 islands, so that a
  functional fix can be made in the metal layers alone (specification, Spare
  cells and the metal fix).
* Planned buffer trees for ``test_mode``, ``scan_en`` and the core reset, and
  each port's first cell beside its pin. The core reset's recovery margin and
  the boundary figures of the views change with them (lbuf integration notes,
  Port budgets).
* The metal fix revision, its own views and read-back, and a bench of its
  interlock, ``tb/lbuf_frame_cut_tb.sv``. The fix changes the interface: a
  clear of ``FRAME_CUT`` without a read of the pending report is ignored (lbuf
  interface, Registers). The ECO revision and the grade do not carry it.

Views
-----

You build the views of all six from the release commit with::

    make signoff SIGNOFF_OPTIONS=--release

which rebuilds everything from an empty build folder, signs off the six,
runs the project's own checks on each layout, writes the views and reads them
back. ``make handoff``, ``make handoff-eco``, ``make handoff-mfix``, ``make
grade-handoff``, ``make handoff-4k`` and ``make handoff-lp`` write the views on
their own, and build the layouts first when they are missing.

``runs/release-1.5.sha256`` holds the checksums of the 60 views other than the
GDS, with paths from the build folder, and ``make release-check`` compares the
views that you built with them. The GDS carries the time at which it was
written, so it is tied to the layout database by sign-off's ``drc`` check
instead.

.. list-table::
   :header-rows: 1
   :widths: 12 15 15 15 15 14 14

   * - View
     - Base
     - ECO revision
     - Metal fix revision
     - 150 MHz grade
     - ``lbuf_4k``
     - ``lbuf_lp``
   * - folder
     - ``build/handoff``
     - ``build/handoff/eco``
     - ``build/handoff/mfix``
     - ``build/g150/handoff``
     - ``build/4k/handoff``
     - ``build/lp/handoff``
   * - GDS
     - ``lbuf.gds``
     - ``lbuf.gds``
     - ``lbuf.gds``
     - ``lbuf.gds``
     - ``lbuf.gds``
     - ``lbuf.gds``
   * - LEF abstract
     - ``lbuf.lef``
     - ``lbuf.lef``
     - ``lbuf.lef``, the base's pins and shapes, with the supply pins written
       first
     - ``lbuf.lef``, equal to the base's but for antenna figures
     - ``lbuf.lef``, its own outline
     - ``lbuf.lef``, equal to the base's but for antenna figures
   * - Liberty, 3 corners
     - ``lbuf_{slow,typ,fast}.lib``
     - the same names
     - the same names
     - the same names
     - the same names
     - the same names
   * - SPEF, 3 corners
     - ``lbuf_{slow,typ,fast}.spef``
     - the same names
     - the same names
     - the same names
     - the same names
     - the same names
   * - netlist
     - ``lbuf.v``
     - ``lbuf.v``, equal to the base's
     - ``lbuf.v``
     - ``lbuf.v``
     - ``lbuf.v``
     - ``lbuf.v``
   * - constraints
     - ``lbuf.sdc``
     - ``lbuf.sdc``
     - ``lbuf.sdc``
     - ``lbuf.sdc``
     - ``lbuf.sdc``, from ``constraints/func_4k.sdc``
     - ``lbuf.sdc``
   * - pin table
     - ``lbuf_pins.txt``
     - ``lbuf_pins.txt``
     - ``lbuf_pins.txt``, equal to the base's
     - ``lbuf_pins.txt``, equal to the base's
     - ``lbuf_pins.txt``
     - ``lbuf_pins.txt``, equal to the base's

The lbuf integration notes describe the views, the pins, the supply, the
clocks and the boundary timing of the base, the grade and the metal fix
revision, and the derivative and the low-power revision in sections of their
own. The lbuf ECO
revision notes, section Hand-off views, list what differs in the ECO
revision's views. The interface document gives the ports, the registers, the
resets and the ordering rules, and the specification gives the design and,
in its sections Speed grade at 150 MHz and Spare cells and the metal fix, the
grade and the fix.

Design changes since the first sign-off
---------------------------------------

The RTL was changed after its freeze only for findings of the design review,
each named in its commit, and not for the grade or the spare cells:

* The fill reset reaches the core side only as a synchronized flush request
  (DR-18), and the FIFO's full flag stays low while the flush is requested
  (DR-22).
* ``FRAME_CUT`` (0x18) reports a frame that a fill reset cut short, with the
  cut frame's row count, when the load side opens that frame's last line, and
  ``ld_cmd_ready`` holds after that line until the host clears the report.
  Each cut is reported and held in turn (DR-17, DR-19).
* A new width in a frame without end starts a new frame (DR-16).
* The register port keeps each reset in its own domain, so an access is
  applied once and whole, or not at all, and an acknowledge carries a whole
  value (DR-20, DR-21). An access requested while the core is in reset waits,
  with ``reg_ack`` low, until the core has left reset, and is then served
  (DR-20).
* A run start at or past the width gives an all-zero strip (R3).
* The metal fix revision alone adds the ``FRAME_CUT`` interlock, as a patch in
  ``eco/`` that make applies to a copy of the RTL (M1 to M5).
* Every line width comes from the define ``LBUF_MAX_PIXELS``, so that the
  derivative is the same RTL with the define set to 4096 and the metal fix's
  patch applied. Without the define the base synthesizes as before.

Limits
------

The metal fix revision is signed off with one check of the base's testbench
restated, as in release 1.2.1, because its interlock ignores the clears without
a read that the base's check sends. The locked testbench fails on the fix at
that check alone. The derivative carries the same interlock and runs its own
copy of the testbench, made by a patch in ``eco/`` for its widths and that
check. Release 1.5 was built from a fresh clone of ``91b34d1`` with the release
bars, and its 60 views equal ``runs/release-1.5.sha256``, which the build of
the record runs wrote (run record Release 1.5 sign-off). The metal fix's wires
run about 390 um to its island on Metal2 and Metal3. The limits that remain are
listed, each with its reason, in lbuf results, section Known limits. The
specification, section Known limits and weaknesses, gives the details, among
them the mutants that survive the sign-off's mutant check and why no port can
show them. The block's static IR drop was measured with ideal supplies at every
TopMetal1 pin, so the drop of your grid adds to it. The timing models' input
arcs carry the sign-off's 5% derates and their output arcs do not.
