Repair after the clock tree
===========================

Fanout after setup repair
-------------------------

After one RTL change sign-off's electrical check failed on four repair buffers
with fanouts of 11 and 12 against the limit of 8, for example one buffer driving
twelve bank 2 capture flip-flops' resets. They had 8 loads after placement.
Setup repair after the tree had taken neighbouring buffers out and left their
loads on these.

A design repair after the setup repair put 155 buffers into 143 nets against
crosstalk as well, which no limit asks for. Setup went from +0.96 to -0.63 ns
before the route stage won it back with 871 buffers (37,892 cells). Setup repair
now keeps the buffers that are there: 35 buffers, setup +0.66 ns after the tree,
and sign-off's electrical check is clean.

Closest functional path
-----------------------

The closest path at sign-off is the enable of the write-path root clock gate:
``u_fill_ctrl.write_enable`` in the west strip through ``buf_1``, ``nor4_1``,
``nand4_1`` and ``or2_1`` to the gate beside the clock pin, +0.212 ns at the
slow corner, with slews of 1.0 to 1.5 ns on 46 to 200 fF. The flow's estimate
gives it +0.84 ns and its own extraction +0.71 ns. Leaving the root gates where
the placer put them gives +0.69 ns (extracted), so the move to the clock pin is
not the cause. A setup margin of 0.3 ns at the tree stage gave +0.94 ns for 124
more cells and was not kept, since the path meets its target.

Stages of the run of record
---------------------------

``make layout`` at commit ``c8eda38``, 8 threads:

=========================================  ======  ==================  ====  ===================
Stage                                      Cells   Setup WNS           TNS   Hold
=========================================  ======  ==================  ====  ===================
synthesis                                  29,503
detailed placement (ideal clocks)          35,574  +0.602 ns           0     -0.496 ns
tree built, before repair                  36,838  +0.374 ns           0     -0.615 ns
tree stage after repair                    37,164  +0.660 ns           0     +0.100 ns
global route after repair                  37,209  +0.837 ns           0     +0.100 ns
final, global-route estimate (slow, fast)  37,209  +0.837, +2.880 ns   0     +0.317, +0.100 ns
=========================================  ======  ==================  ====  ===================

The flow's setup figures hold the north ports to the ECO budgets. The whole flow
runs in about 75 s: synthesis 3 s, floorplan 1 s, scan 2 s, global placement
14 s, detailed placement 1 s, clock tree and repair 18 s, global route 6 s,
detailed route 6 s, final stage and checks 5 s, GDS 5 s.
