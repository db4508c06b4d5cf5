Sign-off from a clean checkout
==============================

``make signoff`` ran on a fresh clone of commit ``d18c192`` with an empty build
folder. It rebuilt the base from the RTL to the GDS, ran the whole sign-off of
the base and the project's own checks, built the ECO revision from the routed
base, ran its whole sign-off and the own checks on it. It took 48 minutes on 15
cores and ended with status 0.

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lbuf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check-scan: PASS, all 8 chains shift exactly their length, 1 s
    check-xprop: PASS, no control output is X or Z after reset, 0 s
    check-idle-power: PASS, idle at 7.8% of full load, 35 s
    check-north-ports: PASS, every north port group meets the ECO budgets at the slow corner
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lbuf_eco: 31 passed; not applicable: rebuilt, levels, faults
    check-scan: PASS, all 8 chains shift exactly their length, 1 s
    check-xprop: PASS, no control output is X or Z after reset, 0 s
    check-idle-power: PASS, idle at 7.9% of full load, 45 s
    signoff: the command and the own checks ended with status 0

The record check compared each run's main figures with ``runs/signoff.csv``,
which the runs ``full2`` and ``eco1`` wrote, and every figure lay within 2%, so
the build repeats from committed files.
