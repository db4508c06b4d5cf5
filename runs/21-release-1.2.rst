Release 1.2 sign-off
====================

Release 1.2 was built and judged from a fresh clone of commit ``be202c8``,
placed beside the project's parent folder so that the locked limits were
compared, with an empty build folder::

    make signoff SIGNOFF_OPTIONS=--release
    make release-check

The first target rebuilt the base layout, the ECO revision and the metal fix
revision from the routed base, and the 150 MHz grade, then ran the four
sign-off configurations with the release bars, eight minutes apart, while the
own checks of the four layouts, the views of all four, their read-back, the
pin table checks and both drop-in comparisons ran beside them. Every run has
``release`` set and nothing left out::

    SIGNOFF PASS lbuf: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS lbuf_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS lbuf_150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF FAIL lbuf_mfix (not signed off): 28 passed; failed: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels
    signoff: the command, the own checks and the views ended with status 1
    release-check: PASS, 40 views equal those of release 1.2

The base, the ECO revision and the grade are signed off. The metal fix
revision is not. Its four failed checks are exactly the four rows of
``tb/pending``, which the release bars count as failures: run
``test=reset_fill`` of the locked testbench, on the RTL and on both netlists,
fails at its check of a ``FRAME_CUT`` clear in the cycle of a report, whose
clears come without a read and which the fix ignores by design::

    fail run/test=reset_fill: BENCH FAIL (11 errors), after: [   296.635 us] reset_fill: ERROR clear with the report -14.314 ns after the request left FRAME_CUT[0] set, though the report came first

and coverage and mutants refuse to count while that run fails. Its other 28
checks passed, among them lock, frozen with Metal4, Metal5, Via3, Via4, TopVia1
and TopMetal1 held, equiv, rtl, crossings, slack, DRC, LVS, faults (10 of 10)
and record. The status 1 of ``make signoff`` comes from that verdict alone:
every own check, read-back, pin table and drop-in comparison passed.

After the release run, the same clone ran the fix's configuration without
the release bars, ``signoff run signoff/lbuf_mfix.toml --out
build/signoff/lbuf_mfix_open``, alone, in 71 minutes, most of them in one DRC
deck::

    SIGNOFF OPEN lbuf_mfix (not signed off): 28 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels

so that what fails there is on the pending list and nothing else, as in
``mfix2``.

``make signoff`` took 58 minutes and 7 seconds on 15 cores: 8 minutes for the
four layouts, then the four sign-off runs of 34, 35, 29 and 26 minutes
(base, ECO, grade, fix), started eight minutes apart. ``make release-check``
then took 11 s.

=====================  ============  ============  ============  ============
Check, seconds         Base          ECO           Grade         Fix
=====================  ============  ============  ============  ============
bench                  84            117           255           197
mutants                331           533           938           276 (refused)
gatesim                334           573           666           571
lvs                    1,561         1,763         1,481         1,312
drc                    1,653         1,837         1,536         1,357
faults                 366 (9/9)     237 (9/9)     220 (9/9)     179 (10/10)
=====================  ============  ============  ============  ============

The lock, record and faults checks passed in all four. The record check
compared each run's figures with ``runs/signoff.csv`` (``full5``, ``eco4b``,
``grade2`` and ``mfix1``), and every figure was equal to its recorded value.

Main figures
------------

==============================  ============  ============  ============  ============
Figure                          Base          ECO           Grade         Fix
==============================  ============  ============  ============  ============
core period                     7.299 ns      7.299 ns      6.666 ns      7.299 ns
worst setup, slow               +0.485 ns     +0.485 ns     +0.514 ns     +0.485 ns
worst recovery, slow            +2.795 ns     +2.795 ns     +1.708 ns     +2.795 ns
worst hold, fast                +0.087 ns     +0.102 ns     +0.061 ns     +0.087 ns
                                                            (shift)
power, typical, workload        58.29 mW      58.35 mW      60.57 mW      58.30 mW
static IR drop, worst rail      0.064% (VSS)  0.064% (VSS)  0.079% (VSS)  0.064% (VSS)
line time, first strip          258, 7        258, 7        258, 7        258, 7
idle over full load             8.4%          8.5%          9.1%          8.4%
==============================  ============  ============  ============  ============

These equal the figures of ``full5``, ``eco4b``, ``grade2`` and ``mfix2`` in
the working checkout: the flow repeats exactly at its fixed thread count. The
base's margins lie above release 1.1's floor at every figure (setup +0.223 ns,
recovery +0.066 ns, hold +0.076 ns). The grade's worst hold is 6 ps under
release 1.1's +0.067 ns, on a shift-mode path from ``scan_in[6]`` into the
fill FIFO that no stage of the flow repairs for hold.

The own checks printed, in the order in which they ran (base, ECO, fix,
grade for the scan and idle power checks)::

    check-scan: PASS, all 8 chains shift exactly their length, 3 s
    check-idle-power: PASS, idle at 8.4% of full load, 182 s
    check-north-ports: PASS, every north port group meets the ECO budgets at the slow corner
    check-flush-hold: PASS, no fill reset with the core clock stopped set OVERFLOW at 7.299 ns, 0 s
    check-scan: PASS, all 8 chains shift exactly their length, 3 s
    check-idle-power: PASS, idle at 8.5% of full load, 146 s
    check-scan: PASS, all 8 chains shift exactly their length, 5 s
    check-idle-power: PASS, idle at 8.4% of full load, 289 s
    check-frame-cut-netlist: PASS, 7 checks pass on the netlist build/mfix/final/lbuf.v, 3 s
    check-scan: PASS, all 8 chains shift exactly their length, 3 s
    check-idle-power: PASS, idle at 9.1% of full load, 271 s
    check-flush-hold: PASS, no fill reset with the core clock stopped set OVERFLOW at 6.666 ns, 0 s
    readback: PASS, every read of the base revision's views in build/handoff
    readback: PASS, every read of the eco revision's views in build/handoff/eco
    readback: PASS, every read of the mfix revision's views in build/handoff/mfix
    readback: PASS, every read of the g150 revision's views in build/g150/handoff
    lef compare: PASS, the abstracts agree in size, pin names, layers and rectangles
    lef compare: PASS, the abstracts agree in size, pin names, layers and rectangles

The four-state check passed on all four layouts and the reset crossing check
on the base's, the fix's and the grade's netlists. The floorplan check, with
the spare islands, their ties and the utilization, passed on the base, the fix
(its ten used spares counted as logic, chain 1 at 898 flops) and the grade;
``make signoff`` does not run it on the ECO revision. The three pin table
checks passed, and both abstract comparisons, the grade's and the fix's
against the base's. The 40 views other than the GDS equal
``runs/release-1.2.sha256``.

Not run in this record: the Murphi models (``make model``), which run outside
CI and did not change; the ``-fault`` targets of the own checks, which ``make
signoff`` does not call; and ``make mfix-probe``, whose figures are those of
``mprobe1`` (run record Spare cells and the metal fix).

CI, ``.ci/run`` on a fresh clone of commit ``40b4743`` with an empty home
folder, passed in 516 s.
