ECO revision sign-off
=====================

``eco1`` is the whole sign-off run ``signoff run signoff/lbuf_eco.toml --record``
on commit ``f013f68``, with the ECO layout that ``make eco eco-gds`` builds from
the routed base of the flow of record. It took 22 minutes.

::

    SIGNOFF PASS lbuf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compared the ECO layout with the base's DEF:

===============================  =======
Figure                           Value
===============================  =======
cells added                      0
cells removed                    0
cells resized                    0
cells moved                      67
nets rerouted                    134
changed cells of 37,199 placed   0.18% (limit 3%)
===============================  =======

The clock tree, outline, logic and ports (as a netlist) are unchanged.

===========================  ================  ================
Figure                       base              ECO
===========================  ================  ================
setup slack (func, slow)     +0.212 ns         +0.212 ns
hold slack (fast)            +0.065 ns         +0.065 ns
clock latency, skew          1.821, 0.141 ns   1.821, 0.141 ns
static IR drop               0.053%            0.056%
power, workload (typical)    56.97 mW          57.04 mW
wire length                  3,675,041 um      3,690,500 um
DRC markers                  0                 0
===========================  ================  ================

The worst setup and hold paths are the base's and the ECO leaves them alone.
The north ports are held to 50% and 55% by ``constraints/eco_func.sdc``, which
the slack check read. In this run the sdc check judged the ports at the base's
budgets only, because of the configuration's order (see the record of the
ECO's first pass). ``make eco-checks`` on
the same layout passes the scan shift, the four-state check and the idle power
check (7.9% of full load).
