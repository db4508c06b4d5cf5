Release 1.3 sign-off
====================

Release 1.3 was built and judged from a fresh clone of commit ``db214e1``,
placed beside the project's parent folder so that the locked limits were
compared, with an empty build folder::

    make signoff SIGNOFF_OPTIONS=--release

The target rebuilt the base layout, the ECO revision, the metal fix revision,
the 150 MHz grade and the 4,096-pixel derivative in 12 minutes, then ran the
five sign-off configurations with the release bars while the own checks of
the five layouts, the views of all five, their read-back, the pin table
checks, both drop-in comparisons and ``make release-check`` ran beside them.
The whole target took 4,016 s and ended with status 0. Every run has
``release`` set and nothing left out::

    SIGNOFF PASS lbuf_4k: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS lbuf: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS lbuf_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS lbuf_150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS lbuf_mfix: 32 passed; not applicable: rebuilt, levels
    release-check: PASS, 40 views equal those of release 1.2
    release-check: PASS, 50 views equal those of release 1.3
    signoff: the command, the own checks and the views ended with status 0

All five revisions are signed off. Lock, goals, record and faults passed in
each. The derivative's record check compared its 21 figures with those that
``4k2`` wrote to ``runs/signoff.csv`` and passed, which ``4k2`` itself, run
with ``--record``, could not judge (run record Closure of the 4,096-pixel
derivative).

==================  =========  =======  ========  ====================  ========  ========
Run                 Faults     Record   Goals     Mutants, all and      Setup     Hold
                                                  control               (ns)      (ns)
==================  =========  =======  ========  ====================  ========  ========
``lbuf_4k``         10 of 10   21       4 of 4    28 of 30, 20 of 20    +0.176    +0.087
``lbuf``            9 of 9     21       3 of 3    27 of 30, 19 of 20    +0.485    +0.087
``lbuf_eco``        9 of 9     22       4 of 4    27 of 30, 19 of 20    +0.485    +0.102
``lbuf_150``        9 of 9     21       4 of 4    27 of 30, 19 of 20    +0.514    +0.061
``lbuf_mfix``       10 of 10   21       3 of 3    27 of 30, 20 of 20    +0.485    +0.087
==================  =========  =======  ========  ====================  ========  ========

Every revision covers 100% of its lines and 99.65% of its branches. The
timing of the four earlier revisions equals release 1.2.1's. The metal fix's
control mutants were 19 of 20 in release 1.2.1 and are 20 of 20 here. The
base's control survivor, the load unit's push flag without reset, is not
among the fix's survivors in this run, and why the count moved was not
traced. The derivative's figures equal those of ``4k2``.

Own checks
----------

Every own check passed on the five layouts: floorplan, scan, four-state,
idle power (8.4%, 8.5%, 8.4%, 9.1% and 8.4% for the base, the ECO revision,
the fix, the grade and the derivative), north ports, reset crossings, flush
hold, the interlock's bench on the fix's and the derivative's final netlists,
the restated check's two one-check runs, the read-back of all five
revisions' views, the four pin table checks and both drop-in comparisons.
The log holds no FAIL line.

The 40 views of the four earlier revisions are those of release 1.2 byte for
byte, and the derivative's 10 views equal those in ``runs/release-1.3.sha256``,
which ``make release-sums`` wrote from the closure layout built in the
project's checkout. The derivative's layout therefore rebuilds exactly from
the committed files.

Memory and time
---------------

``make signoff`` started a run only while fewer than three were going and
15 GiB were free, after ``4k2`` peaked at 14.28 GiB. The derivative went first.

==============  ========  ==========  ==========  ==============
Run             Start     Wall (s)    Peak (GiB)  Peak at (s)
==============  ========  ==========  ==========  ==============
``lbuf_4k``     07:11:29  1,649       13.28       1,494
``lbuf``        07:19:29  1,537       11.43       1,352
``lbuf_eco``    07:27:29  1,634       13.02       1,513
``lbuf_150``    07:38:59  1,285       11.05       954
``lbuf_mfix``   07:46:59  1,152       12.67       1,042
==============  ========  ==========  ==========  ==============

No run was stopped. The derivative's whole run took 1,649 s here against
4,593 s in ``4k2``, where DRC alone gave its verdict after 4,391 s against
1,364 s here; the cause of that difference was not traced.

CI, ``.ci/run`` with an empty ``HOME`` on a fresh clone of ``4a32591``, the
last commit before this sentence, passed in 560 s.

What was not checked
--------------------

* LVS and DRC take the SRAMs as black boxes, and DRC does not check density.
* Why the metal fix's control mutant count moved from release 1.2.1 was not
  traced.
* The GDS is not in the checksums, since it carries the time it was written;
  sign-off's ``drc`` check ties it to the layout database.
