lbuf release 1.0.1
==================

Release 1.0.1 hands over both revisions of ``lbuf``, the sliding-window line
buffer of the line-scan vision processor, as one RTL with two layouts:

* the base revision, with the load commands at 40% and the window bus at 45%
  of the core period, signed off with ``signoff/lbuf.toml``,
* the ECO revision, built by ``make eco`` from the routed base database with
  the fill bus moved to the south edge and the north ports at 50% and 55%,
  signed off with ``signoff/lbuf_eco.toml``.

The release is the commit that the git tag ``v1.0.1`` names. Its sign-off
from a clean checkout of commit ``e5e543e``, with the release bars of the
sign-off command, ended in SIGNOFF PASS for both revisions, with the design's
own faults planted and caught in each (run record Release 1.0.1 sign-off).
The later commits up to the tag change only documents and run records.

Release 1.0.1 has the RTL, constraints, layout and views of release 1.0 (tag
``v1.0``, signed off from commit ``dbdbb14``). It adds the checks and
documents that a hand-off needs beside them:

* Both sign-off configurations declare nine faults of this design, each a
  patch. Eight bring back the bugs of design review findings, and one stops
  the output buffer from reloading. The sign-off's ``faults`` check plants
  each in a copy of the project, and the named test catches each. In release
  1.0 that check had nothing to judge. To catch a flush that ends without its
  acknowledge, the testbench gained one check, a fill reset while the core
  clock is stopped.
* ``make readback`` and ``make readback-eco`` read every view back into a
  fresh session and compare it with the other views and the documented
  figures, as the lbuf integration notes, section Views read back, describe.
* The pin order is given per bus and edge, generated from the pin tables.
* The README's picture shows the layout by unit, and the ECO notes show the
  south-west corner before and after the ECO.

Views
-----

You build the views of both revisions from the release commit with::

    make signoff SIGNOFF_OPTIONS=--release

which rebuilds everything from an empty build folder, signs off both
revisions, runs the project's own checks on both layouts, writes the views
and reads them back. It took 37 minutes on 15 cores. ``make handoff``
and ``make handoff-eco`` write the views on their own, and build the layouts
first when they are missing (161 s and 85 s from a clean checkout).

``runs/release-1.0.1.sha256`` holds the checksums of the 20 views of both
revisions other than the GDS, and ``make release-check`` compares the views
that you built with them. They equal those of release 1.0
(``runs/release-1.0.sha256``): the build in the working checkout and those of
three fresh clones gave the same 20 files, byte for byte. The GDS carries the time at which it was
written, so it is tied to the layout database by sign-off's ``drc`` check
instead.

====================  ======================  ===========================
View                  Base                    ECO revision
====================  ======================  ===========================
GDS                   ``build/handoff``       ``build/handoff/eco``
LEF abstract          ``lbuf.lef``            ``lbuf.lef``
Liberty, 3 corners    ``lbuf_{slow,typ,       the same names
                      fast}.lib``
SPEF, 3 corners       ``lbuf_{slow,typ,       the same names
                      fast}.spef``
netlist               ``lbuf.v``              ``lbuf.v``, equal to the
                                              base's
constraints           ``lbuf.sdc``            ``lbuf.sdc``
pin table             ``lbuf_pins.txt``       ``lbuf_pins.txt``
====================  ======================  ===========================

The lbuf integration notes describe the views, the pins, the supply, the
clocks and the boundary timing of the base. The lbuf ECO revision notes,
section Hand-off views, list what differs in the ECO revision's views. The
interface document gives the ports, the registers, the resets and the
ordering rules, and the specification gives the design.

Design changes since the first sign-off
---------------------------------------

The RTL was changed after its freeze only for findings of the design review,
each named in its commit:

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
