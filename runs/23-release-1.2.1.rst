Release 1.2.1 sign-off
======================

Release 1.2.1 was built and judged from a fresh clone of commit ``2456c43``,
placed beside the project's parent folder so that the locked limits were
compared, with an empty build folder::

    make signoff SIGNOFF_OPTIONS=--release
    make release-check

The first target rebuilt the base layout, the ECO revision, the metal fix
revision and the 150 MHz grade in 8.4 minutes, then ran the four sign-off
configurations with the release bars while the own checks of the four
layouts, the views of all four, their read-back, the pin table checks and both
drop-in comparisons ran beside them. Every run has ``release`` set and nothing
left out::

    SIGNOFF PASS lbuf: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS lbuf_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS lbuf_150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS lbuf_mfix: 32 passed; not applicable: rebuilt, levels
    signoff: the command, the own checks and the views ended with status 0
    release-check: PASS, 40 views equal those of release 1.2

All four revisions are signed off. Lock, record and faults passed in each: 9
of 9 faults in the base, the ECO revision and the grade, and 10 of 10 in the
metal fix, four of them caught by run ``test=reset_fill`` of the fix's
testbench. The fix runs that testbench, the locked one with the check
"FRAME_CUT clear in the cycle of a report" restated (run record Metal fix
sign-off with the restated check), and its coverage and mutants count the
testbench alone, as the release bars do:

=======================  =================  =================
Figure                   Base               Metal fix
=======================  =================  =================
Lines covered            547 of 547         552 of 552
Branches covered         283 of 284         285 of 286
Mutants caught           27 of 30           27 of 30
Control mutants caught   19 of 20           19 of 20
=======================  =================  =================

The timing figures equal those of release 1.2: setup +0.485 ns and hold
+0.087 ns in the base and the fix, hold +0.102 ns in the ECO revision, setup
+0.514 ns and hold +0.061 ns (shift) in the grade. Every own check passed:
floorplan, scan, four-state, idle power (8.4%, 8.5%, 8.4% and 9.1% for the
base, the ECO revision, the fix and the grade), north ports, reset crossings,
flush hold at both periods, the interlock's bench on the fix's final netlist,
the restated check's patch scope and its two one-check runs, the read-back of
the four revisions' views, the three pin table checks and both drop-in
comparisons. The views are byte for byte those of release 1.2, since no RTL,
constraint or layout script changed.

Memory and time
---------------

``make signoff`` now starts a sign-off run only while fewer than three are
going and 14 GiB are free, after ``mfix3`` peaked at 13.55 GiB, and records
the peak resident memory of each run's process tree in
``build/signoff/logs/NAME.mem``:

=============  ==========  ===========  ========
Run            Started     Peak (GiB)   Time (s)
=============  ==========  ===========  ========
``lbuf``       01:47:53    12.69        2,115
``lbuf_eco``   01:55:53    12.95        2,251
``lbuf_150``   02:03:53    11.26        1,897
``lbuf_mfix``  02:23:23    12.97        1,580
=============  ==========  ===========  ========

Each peak fell in DRC, late in its run. The fourth run waited for the base's
run to end, 35 minutes after it started, and no run was stopped. The whole
target took 4,213 s (70.2 minutes), 12 minutes more than release 1.2 with
four runs at once, and ``make release-check`` 16 s. Other work ran on the
machine beside the release run, so the times are upper bounds.
