Base revision sign-off
======================

``full2`` is the whole sign-off run ``signoff run signoff/lbuf.toml --record``
on commit ``985feb9``. Its layout is the one that ``make layout`` builds from
the flow of commit ``c8eda38``, whose inputs the later commits do not change.
It took 27 minutes, most of them in DRC with the kit's extra rules.

::

    SIGNOFF PASS lbuf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Since ``full1`` the configuration gained the crossing entries (commit
``f6585d4``), and the testbench the reset-release, edge and fill-reset cases
(commit ``985feb9``). The run wrote its main figures into ``runs/signoff.csv``.

============================  ==============  ==============
Figure                        ``full1``       ``full2``
============================  ==============  ==============
crossings                     failed (796)    passed
setup slack (func, slow)      +0.212 ns       +0.212 ns
hold slack (func, fast)       +0.065 ns       +0.065 ns
mutants caught                27/30, 19/20    28/30, 19/20
power, workload (typical)     56.97 mW        56.97 mW
DRC markers, router markers   0, 0            0, 0
verdict                       FAIL            PASS
============================  ==============  ==============

The project's own checks on the same layout pass: ``make check-floorplan``,
``check-scan``, ``check-xprop``, ``check-idle-power`` (7.8%),
``check-north-ports`` (worst +0.900 ns at the ECO budgets), and the clock tree
and SRAM hold checks of ``make layout``. Each of them has a fault target that
was seen to fail on a damaged input.
