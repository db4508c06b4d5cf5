Release 1.1 sign-off
====================

Release 1.1 was signed off from a fresh clone of commit ``c911ed2``, placed
beside the project's parent folder so that the locked limits were compared,
with an empty build folder::

    make signoff SIGNOFF_OPTIONS=--release
    make release-check

The first target rebuilt the base layout, the ECO revision from it and the
150 MHz grade, then ran the three sign-off configurations with the release
bars, eight minutes apart, while the own checks of the three layouts, the
views of all three, their read-back, the pin table checks and the drop-in
comparison ran beside them. Every run has ``release`` set, nothing left out
and nothing pending::

    SIGNOFF PASS lbuf: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS lbuf_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS lbuf_150: 31 passed; not applicable: frozen, rebuilt, levels
    signoff: the command, the own checks and the views ended with status 0
    release-check: PASS, 30 views equal those of release 1.1

``make signoff`` took 41 minutes and 28 seconds on 15 cores: about 6 minutes
for the three layouts, then the three sign-off runs of 24, 23 and 19 minutes,
started eight minutes apart. In each, ``drc`` and ``lvs`` took most of the
time. ``make release-check`` then took 8 s.

=====================  ============  ============  ============
Check, seconds         Base          ECO           Grade
=====================  ============  ============  ============
bench                  136           89            140
mutants                517           449           614
lvs                    1,179         1,219         961
drc                    1,222         1,246         989
faults (9 of 9)        202           147           152
=====================  ============  ============  ============

The lock, record and faults checks passed in all three. The grade's
``full_during_flush`` was caught by ``make grade-check-flush-hold``, which
printed ``FAIL period 6.666 ns``, and its other eight faults by the same tests
as in the base.

Main figures
------------

==============================  ============  ============  ============
Figure                          Base          ECO           Grade
==============================  ============  ============  ============
core period                     7.299 ns      7.299 ns      6.666 ns
worst setup (recovery), slow    +0.066 ns     +0.066 ns     +0.392 ns
worst hold, fast                +0.076 ns     +0.076 ns     +0.067 ns
power, typical, workload        58.12 mW      58.20 mW      60.40 mW
static IR drop, worst rail      0.056% (VDD)  0.057% (VDD)  0.086% (VSS)
line time, first strip          258, 7        258, 7        258, 7
idle over full load             8.4%          8.5%          9.2%
==============================  ============  ============  ============

The own checks printed::

    check-idle-power: PASS, idle at 8.4% of full load
    check-north-ports: PASS, every north port group meets the ECO budgets at the slow corner
    check-idle-power: PASS, idle at 8.5% of full load
    check-idle-power: PASS, idle at 9.2% of full load
    check-flush-hold: PASS, no fill reset with the core clock stopped set OVERFLOW at 7.299 ns
    check-flush-hold: PASS, no fill reset with the core clock stopped set OVERFLOW at 6.666 ns
    readback: PASS, every read of the base revision's views in build/handoff
    readback: PASS, every read of the eco revision's views in build/handoff/eco
    readback: PASS, every read of the g150 revision's views in build/g150/handoff
    lef compare: PASS, the abstracts agree in size, pin names, layers and rectangles

with the floorplan, reset crossing, scan and four-state checks passing on
each layout. The base's and the ECO revision's 20 views equal those of
release 1.0.1, and the grade's 10 are new.

Not run in this record: the Murphi models (``make model``), which run outside
CI and did not change, and the ``-fault`` targets of the own checks, which
``make signoff`` does not call. ``make grade-readback-fault`` and ``make
dropin-check-fault`` were run in the working checkout while the grade was
built, and each failed on its damaged copy as it must.

CI, ``.ci/run`` on a fresh clone of commit ``f0dca5d`` with an empty home
folder, passed in 585 s, with the grade's early run and the flush hold bench
at both core periods added to it.
