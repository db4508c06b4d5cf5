lbuf release 1.0
================

Release 1.0 hands over both revisions of ``lbuf``, the sliding-window line
buffer of the line-scan vision processor, as one RTL with two layouts:

* the base revision, with the load commands at 40% and the window bus at 45%
  of the core period, signed off with ``signoff/lbuf.toml``,
* the ECO revision, built by ``make eco`` from the routed base database with
  the fill bus moved to the south edge and the north ports at 50% and 55%,
  signed off with ``signoff/lbuf_eco.toml``.

The release is the commit that the git tag ``v1.0`` names. Its sign-off from a
clean checkout of commit ``dbdbb14``, with the release bars of the sign-off
command, ended in SIGNOFF PASS for both revisions (run record Release
sign-off). The later commits up to the tag change documents and run records,
and add the release checksums with their two make targets, which build
nothing new.

Views
-----

You build the views of both revisions from the release commit with::

    make signoff SIGNOFF_OPTIONS=--release

which rebuilds everything from an empty build folder, signs off both
revisions, runs the project's own checks on both layouts and then writes the
views. It took 21 minutes on 15 cores. ``make handoff`` and ``make
handoff-eco`` write the views on their own once the layouts exist.

``runs/release-1.0.sha256`` holds the checksums of the 20 views of both
revisions other than the GDS, and ``make release-check`` compares the views
that you built with them. Two builds from clean checkouts gave the same 20
files, byte for byte. The GDS carries the time at which it was written, so it
is tied to the layout database by sign-off's ``drc`` check instead.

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

Changes since the first sign-off
--------------------------------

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

The specification, section Known limits and weaknesses, lists what this
release does not do or does not test, among them the mutants that survive the
sign-off's mutant check and why no port can show them. The block's static IR
drop was measured with ideal supplies at every TopMetal1 pin, so the drop of
your grid adds to it.
