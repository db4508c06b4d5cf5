Release 1.5 sign-off
====================

Release 1.5 was built and judged from a fresh clone of commit ``91b34d1``,
placed beside the project's parent folder so that the locked limits were
compared, with an empty build folder::

    make signoff SIGNOFF_OPTIONS=--release

The target rebuilt the base layout, the ECO revision, the metal fix revision
(in two passes, the second taking the branch of ``u_regs.held_write`` from
its driver), the 150 MHz grade, the 4,096-pixel derivative and the low-power
revision, then ran the six sign-off configurations with the release bars
while the own checks of the six layouts, the views of all six, their
read-back, the pin table checks, the three drop-in comparisons and ``make
release-check`` ran beside them. The whole target took 3,845 s and ended
with status 3,845TATUS. Every sign-off run has ``release`` set and nothing
left out::

    SIGNOFF PASS lbuf_4k: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS lbuf: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS lbuf_lp: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS lbuf_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS lbuf_150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS lbuf_mfix: 32 passed; not applicable: rebuilt, levels
    release-check: PASS, 60 views equal those of release 1.5
    signoff: the command, the own checks and the views ended with status 0

All six revisions are signed off. Lock, goals, record and faults passed in
each; the record checks compared the figures with those that the runs of
release 1.5's layouts (``full6``, ``eco5``, ``grade3``, ``mfix4``, ``4k3``
and ``lp2``) wrote to ``runs/signoff.csv``.

==================  =========  =======  ========  ====================  ========  ========  =========
Run                 Faults     Record   Goals     Mutants, all and      Setup     Hold      Power
                                                  control               (ns)      (ns)      (mW)
==================  =========  =======  ========  ====================  ========  ========  =========
``lbuf_4k``         10 of 10   21       4 of 4    28 of 30, 20 of 20    +0.182    +0.080    73.698
``lbuf``            9 of 9     21       3 of 3    27 of 30, 19 of 20    +0.747    +0.082    57.863
``lbuf_lp``         9 of 9     21       5 of 5    27 of 30, 19 of 20    +0.516    +0.085    55.623
``lbuf_eco``        9 of 9     22       4 of 4    27 of 30, 19 of 20    +0.747    +0.082    57.925
``lbuf_150``        9 of 9     21       4 of 4    27 of 30, 19 of 20    +0.557    +0.072    60.038
``lbuf_mfix``       10 of 10   21       3 of 3    27 of 30, 20 of 20    +0.747    +0.082    57.878
==================  =========  =======  ========  ====================  ========  ========  =========

Every figure equals that of the run of the same revision in the run record
Register port at a core reset, and the six layouts of release 1.5. The six
layouts and their 60 views other than the GDS rebuilt equal to those of that
build: ``make release-check`` compared them with ``runs/release-1.5.sha256``,
which was written from it. Every own check passed, with the idle shares at
the slow corner of that record (6.4% to 8.5%), and so did the read-back of
all six revisions' views, the pin tables and the drop-in comparisons.

Memory
------

``flow/peak_memory.py`` recorded each run's peak resident memory and time:

==============  ==========  ======
Run             Peak        Time
==============  ==========  ======
``lbuf_4k``     12.98 GiB   913 s
``lbuf``        11.72 GiB   812 s
``lbuf_lp``     11.72 GiB   763 s
``lbuf_eco``    12.97 GiB   831 s
``lbuf_150``    11.44 GiB   739 s
``lbuf_mfix``   13.05 GiB   788 s
==============  ==========  ======

The runs took well under half the time of the record build's, where the
metal fix was laid out again and other builds went side by side.
