lbuf release 1.1
================

Release 1.1 hands over ``lbuf``, the sliding-window line buffer of the
line-scan vision processor, as one RTL with three layouts:

* the base revision at 137 MHz, with the load commands at 40% and the window
  bus at 45% of the core period, signed off with ``signoff/lbuf.toml``,
* the ECO revision at 137 MHz, built by ``make eco`` from the routed base
  database with the fill bus moved to the south edge and the north ports at
  50% and 55%, signed off with ``signoff/lbuf_eco.toml``,
* the 150 MHz grade, the base with ``clk_core`` at 6.666 ns, laid out on the
  base's floorplan with the base's pins, SRAM places, power grid and scan
  chains, signed off with ``signoff/lbuf_150.toml``.

A clone of the repository carries no tags. The release is built and signed
off from commit ``c911ed2``, and its tag names the commit that records the
release run, which changes only documents and run records after it. Set it
with ``git tag v1.1 COMMIT``, where the README's release table gives COMMIT.
The sign-off of ``c911ed2`` from a clean checkout, with the release bars of the
sign-off command, is in the run record Release 1.1 sign-off.

The base's and the ECO revision's RTL, layouts and 20 views are those of
release 1.0.1 (``e5e543e``), byte for byte. Release 1.1 adds:

* The 150 MHz grade, with its own views. Its abstract equals the base's in
  size, pins, layers and rectangles (``make dropin-check``), so the chip top
  can take either. The lbuf integration notes, section The 150 MHz grade, give
  its port budgets and boundary figures and what differs from the base.
* One clock description for each grade (``constraints/clocks.tcl`` and
  ``constraints/clocks_150.tcl``), from which every constraint is derived.
* A bench beside the testbench, ``tb/lbuf_flush_tb.sv``, which stops the core
  clock at fill resets. At the grade's clock it is the test that catches the
  fault of finding DR-22.
* The grade's faults, read-back, pin table check, and its early run in CI.

Views
-----

You build the views of all three from the release commit with::

    make signoff SIGNOFF_OPTIONS=--release

which rebuilds everything from an empty build folder, signs off the three,
runs the project's own checks on each layout, writes the views and reads them
back. ``make handoff``, ``make handoff-eco`` and ``make grade-handoff`` write the
views on their own, and build the layouts first when they are missing.

``runs/release-1.1.sha256`` holds the checksums of the 30 views other than the
GDS, with paths from the build folder, and ``make release-check`` compares the
views that you built with them. The GDS carries the time at which it was
written, so it is tied to the layout database by sign-off's ``drc`` check
instead.

====================  ======================  =====================  ======================
View                  Base                    ECO revision           150 MHz grade
====================  ======================  =====================  ======================
folder                ``build/handoff``       ``build/handoff/eco``  ``build/g150/handoff``
GDS                   ``lbuf.gds``            ``lbuf.gds``           ``lbuf.gds``
LEF abstract          ``lbuf.lef``            ``lbuf.lef``           ``lbuf.lef``, equal to
                                                                     the base's but for
                                                                     antenna figures
Liberty, 3 corners    ``lbuf_{slow,typ,       the same names         the same names
                      fast}.lib``
SPEF, 3 corners       ``lbuf_{slow,typ,       the same names         the same names
                      fast}.spef``
netlist               ``lbuf.v``              ``lbuf.v``, equal to   ``lbuf.v``
                                              the base's
constraints           ``lbuf.sdc``            ``lbuf.sdc``           ``lbuf.sdc``
pin table             ``lbuf_pins.txt``       ``lbuf_pins.txt``      ``lbuf_pins.txt``, equal
                                                                     to the base's
====================  ======================  =====================  ======================

The lbuf integration notes describe the views, the pins, the supply, the
clocks and the boundary timing of the base and of the grade. The lbuf ECO
revision notes, section Hand-off views, list what differs in the ECO
revision's views. The interface document gives the ports, the registers, the
resets and the ordering rules, and the specification gives the design and,
in its section Speed grade at 150 MHz, the grade.

Design changes since the first sign-off
---------------------------------------

The RTL was changed after its freeze only for findings of the design review,
each named in its commit, and not for the grade:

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
  value (DR-20, DR-21).
* A run start at or past the width gives an all-zero strip (R3).

Limits
------

The README, section Releases, lists the limits that remain, each with its
reason. The specification, section Known limits and weaknesses, gives the
details, among them the mutants that survive the sign-off's mutant check and
why no port can show them. The block's static IR drop was measured with ideal
supplies at every TopMetal1 pin, so the drop of your grid adds to it. The
timing models' input arcs carry the sign-off's 5% derates and their output
arcs do not.
