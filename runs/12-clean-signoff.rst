Sign-off from a clean checkout, after the frame cut and flush changes
=====================================================================

``make signoff`` ran on a fresh clone of commit ``50539d5`` with an empty build
folder. It rebuilt the base from the RTL to the GDS, ran the whole sign-off of
the base and the project's own checks, built the ECO revision from the routed
base, and ran its whole sign-off and the own checks on it. It took 66 minutes
on 15 cores, beside a CI run of the same commit, and ended with status 0.

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lbuf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    check-reset-crossing: PASS, no path from the 24 flip-flops that the fill reset clears reaches a core register, clock gate or SRAM that it does not clear, 2 s
    check-scan: PASS, all 8 chains shift exactly their length, 1 s
    check-xprop: PASS, no control output is X or Z after reset, 0 s
    check-idle-power: PASS, idle at 8.4% of full load, 62 s
    check-north-ports: PASS, every north port group meets the ECO budgets at the slow corner
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lbuf_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    check-scan: PASS, all 8 chains shift exactly their length, 1 s
    check-xprop: PASS, no control output is X or Z after reset, 0 s
    check-idle-power: PASS, idle at 8.4% of full load, 48 s
    signoff: the command and the own checks ended with status 0

The record check compared each run's main figures with ``runs/signoff.csv``,
which ``full3`` and ``eco2`` wrote, and every figure lay within 2%. The base's
setup and hold slacks came out at +0.387 ns and +0.084 ns again. The bench of
this run includes the check of a second fill reset as the first flush ends,
which ``full3`` did not have, and all ten runs passed. The floorplan check
passed too (45.8% starting utilization).

The lock check was not applicable in this clone, because the clone stood
outside the project's work area, where no locked copy of the limits lies
beside it. It passed in ``full3`` and ``eco2``.
