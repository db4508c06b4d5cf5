Register port at a core reset, and the six layouts of release 1.5
=================================================================

The register port served an access whose request reached the core side while
the core's synchronized reset was low. The write hit configuration flip-flops
held in reset and was lost, a read returned the reset value, and ``reg_ack``
rose before ``rst_core_n`` did, against the requirement that no port accepts a
transfer while the logic behind it is in reset. Commit ``3e371f7`` serves an
access only once the core has left reset (DR-20). Every revision carries the
RTL, so all six were laid out again and signed off. This record gives the
bench before and after the repair, the four causes that the new layouts
showed and their fixes, the idle power check at the slow corner, and the
sign-off runs.

The bench before and after
--------------------------

The locked testbench's run ``reset_core`` raises a ``CG_ENABLE`` write of 5
three register cycles into a core reset and holds it over the release. Its
check fails when that write is acknowledged before the release and when
``CG_ENABLE`` then reads anything but 5.
``signoff run CONFIG --only lock,design,bench`` ran on a checkout of
``0e0299a`` (the RTL before the repair) with the new testbench, and on
``3e371f7``:

==============  ==================================  =====================
Configuration   Before the repair (``0e0299a``)     ``3e371f7``
==============  ==================================  =====================
``lbuf``        bench 15 of 16, run reset_core      bench 16 of 16
``lbuf_mfix``   bench 15 of 16, run reset_core      bench 16 of 16
``lbuf_4k``     bench 15 of 16, run reset_core      bench 16 of 16
==============  ==================================  =====================

Before the repair the run logged::

    [     6.515 us] reset_core: ERROR register write raised in the core reset acknowledged 256.7 ns before its release
    [     6.695 us] reset_core: ERROR CG_ENABLE read 00000007 after a write of 5 held over the core reset

and after it::

    [     6.595 us] reset_core: write held over the core reset acknowledged after its release
    [     6.775 us] reset_core: write held over the core reset applied

The ECO revision, the grade and the low-power revision run the base's RTL and
testbench. ``make check-reset-crossing`` passes on the repaired netlist with
the same 32 allowed paths, and ``make check-reset-crossing-fault`` still fails
the synchronizer first stages with their exemption off.

The repair
----------

``access = request_sync && !done && rst_core_n``, where ``rst_core_n`` is the
core's synchronized reset, and ``done <= request_sync && (done ||
rst_core_n)``. ``done`` rises with the access that it answers and stays high
until the request falls, so a core reset that comes after an access was
served still cannot cut its acknowledge short. The metal fix's RTL patch
applies to the changed file with its hunks two lines lower, and was written
again.

What the new layouts showed
---------------------------

Each cause below stopped a layout or missed a limit on the first layouts of
the repaired RTL, which were built and judged in a scratch checkout with
``signoff run CONFIG --only ...`` on each (probe runs, not records).

1. Tree sizing (R21). The base's placement stopped at its tree check:
   ``scan_en_tree_8_3``, a ``sg13g2_buf_16`` with two loads 410 um away on
   either side, read 0.591 ns of slew against 0.5 ns. The slew came from the
   wires' resistance. The sizing split the farther load off to a new buffer on
   that load's own pin, which left the long wire, and did so again in each of
   its 16 rounds. The derivative's placement stopped at a repeater with one
   load at 0.558 ns, which was never split. A far half of one pin, and a
   buffer's one load, now take the new buffer halfway towards the pin
   (``b0f2eaa``). The base's scan enable tree then needs 3 splits and ends at
   0.479 ns.
2. The metal fix's edit (R22, ``5a3cf06`` and ``eabafeb``). It stopped three
   times on the new bases: synthesis had put the pending bit on ``A2`` of its
   next-state ``a21o``; the flag's clock leaf in the west strip took a seventh
   sink, which the clock tree check fails (leaves keep room for one more
   flop); and a net with three shapes above Metal3 covered a pin of island 9,
   which the fix could not route again. The edit now takes the bit from either
   input, a leaf that stays within the tree's leaf size, and the nearest
   island whose cells for the fix lie under no net with wires above Metal3,
   island 14. The read term of the interlock now goes through a spare
   multiplexer on the core reset tree, as the fix's RTL reads ``FRAME_CUT``
   only out of the core reset. Sign-off's ``equiv`` and ``frozen`` passed on
   the probe layout.
3. The grade's crossing (R23). With the flow's nominal timing, the grade's
   layout missed sign-off's slow corner by 0.101 ns on one crossing,
   ``u_regs.held_select[6]`` into ``u_regs.read_hold[16]`` under its 6.5 ns
   bound, through ``sg13g2_inv_1`` cells driving up to 149 fF; the flow gave
   the layout +0.325 ns. The base's worst setup at sign-off was +0.179 ns
   (fill control's write data into bank 9's ``A_DIN``) against +0.676 ns in
   the flow. With ``signoff_rc`` on for every revision (``465a334``), the
   slack check gave the grade +0.557 ns and +0.072 ns hold, and the base
   +0.747 ns and +0.082 ns.
4. The low-power revision's power (L5). Its first new layout gave 56.261 mW
   at sign-off's power check, 0.261 mW over the goal. ``make power-groups``
   on that run, against the register groups of ``lp1``:

   ====================================  ========  ========  ==========
   Group                                 Base      Gated     Duty
   ====================================  ========  ========  ==========
   Load unit, read slot and previous     0.155     0.251     100.0%
   Load unit, stage valid and push       0.117     0.186     100.0%
   Fill control, write data and address  0.349     0.453     43.6% (1)
   ====================================  ========  ========  ==========

   (1) of ``clk_core``; 73% of the cycles of its branch under the write root
   gate, which is open in 59.9%. The figures are mW; the base's are those of
   ``full5``.

   Synthesis now keeps the multiplexers of those registers
   (``synth_clock_gate_except``, ``2268a14``), which leaves 57 gates for 369
   bits. Three layouts of that netlist were judged at sign-off's power,
   slack and goal checks:

   ======================================  ==========  ========  ========
   Layout                                  Power       Setup     Hold
   ======================================  ==========  ========  ========
   gates on every enable, nominal timing   56.261 mW   +0.360    +0.008
   with the list, nominal timing           55.526 mW   +0.300    +0.080
   with the list, power margin 0.3 ns      55.494 mW   +0.315    +0.077
   with the list, ``signoff_rc`` on        55.623 mW   +0.516    +0.085
   ======================================  ==========  ========  ========

   The last is the flow as committed. The power recovery margin stayed at
   0.4 ns, since 0.3 ns gained 0.03 mW.
5. The base's electrical check (R24). The first whole sign-off run of the
   base at sign-off's RC corners, from ``eabafeb``, failed ``electrical`` on
   one pin, ``load_slew62313/X`` (``sg13g2_buf_1``), 304.1 fF against 300 fF
   at the slow corner in both modes; the flow's own final report showed the
   same pin, and the ECO and metal fix revisions carry the base's cells. The
   run was stopped, with the runs of those two revisions that had not
   started. A last step of the route stage (``flow/route_eco.tcl``,
   ``2f989db``) now times the extracted wires and sizes such a driver up:
   on that layout it took ``load_slew62313`` to ``sg13g2_buf_2``, moved it
   one row and routed four nets again with no router violation, in 9 s. The
   grade's, the derivative's and the low-power revision's routed layouts had
   no violation, so the step leaves them as they are.

6. The metal fix's far island (R22). The first whole run of the fix with
   island 14 failed ``antenna`` on ``u_regs.held_write`` (226.5 against 200
   at ``spare_14_nor2_0/B``) and ``frozen`` on its exception, which named
   the earlier flag. The branch of that net started at its nearest pin, a
   load pin, and had no diffusion on Metal2 and Metal3. The fix's final
   stage now runs the antenna check and the router's checker and stops on a
   violation, and ``make mfix`` then makes a second pass in which each
   listed branch net takes its branch from its driver (``db364e4``,
   ``2687ee1``). Taking every branch from its driver moved the antenna
   violation to ``u_regs.cut_pending`` (208.9); the island's spare antenna
   diode on that net gave 220.8; taking ``net68193``'s branch from its
   driver loaded ``rebuffer68197`` with 313.4 fF against 300 fF, which a
   third run's ``electrical`` failed. With the branch of ``net68193`` from
   its nearest pin, the splice left a Metal2 notch of 0.16 um beside the
   pin's old via, where the router's patch had been dropped; the patch now
   stretches from the old via to its own place (``b431dea``), and the
   router's checker reads the splice clean. The first pass then lists
   ``u_regs.held_write`` alone, and the second is clean. The flag's clock
   joins a leaf (``clknet_leaf_17_clk_core``), no longer a net of the tree
   above the leaves. The fix's wires still run about 390 um to island 14.

Idle power at the slow corner
-----------------------------

The own idle power check now times the routed netlist at the slow corner
(1.08 V, 125 C) with the extracted wires at the slow corner's capacitance
(``bd45ae4``), on the workload's idle and full-load windows as before. The
kit's leakage is several times larger there, but the switching power at
1.08 V is smaller, so the idle share falls. ``make check-idle-power-fault``,
with the load datapath's clock gates held open, still fails at 46.9% (32.303
of 68.930 mW) on the base's final layout.
The sign-off runs
-----------------

``make signoff SIGNOFF_OPTIONS=--record`` ran from a clone of ``2f989db``
beside the locked limits, with an empty build folder. It built the six
layouts in about 10 minutes and ran the sign-off of each, three at once,
with the own checks, the views and their read-back beside them. The whole
target took 5,492 s and ended with status 1: the metal fix's run was stopped
after its routing check failed (item 6 above), and ``make release-check``
found no ``runs/release-1.5.sha256``, which ``make release-sums`` then wrote
from the same build. The read-back failed on the figures documented for
release 1.4's views until they were written again from these views
(``97c367f``); every read then passed, that of the low-power revision's
netlist against its slow model included. The metal fix was then laid out
with the scripts of ``b431dea`` and signed off alone, from the same
checkout.

=======  =============  ==========  ========  =========  ======  ==========  =========
Run      Revision       Verdict     Checks    Setup      Hold    Time        Peak
=======  =============  ==========  ========  =========  ======  ==========  =========
full6    ``lbuf``       PASS        30        +0.747     +0.082  2,045 s     14.77 GiB
eco5     ``lbuf_eco``   PASS        31        +0.747     +0.082  1,934 s     13.46 GiB
grade3   ``lbuf_150``   PASS        30        +0.557     +0.072  1,845 s     13.15 GiB
mfix4    ``lbuf_mfix``  PASS        31        +0.747     +0.082  1,938 s     13.57 GiB
4k3      ``lbuf_4k``    PASS        30        +0.182     +0.080  2,571 s     14.06 GiB
lp2      ``lbuf_lp``    PASS        30        +0.516     +0.085  1,920 s     12.66 GiB
=======  =============  ==========  ========  =========  ======  ==========  =========

Setup and hold are sign-off's worst slacks in ns over every mode and corner.
Lock, goals, faults (9 of 9; the fix and the derivative 10 of 10) and record
passed or were renewed in each; record wrote the figures into
``runs/signoff.csv``. The low-power revision's power is 55.623 mW against its
goal of 56.0 mW, the base's 57.863 mW.

Own checks, views and read-back
-------------------------------

Every own check of the six layouts passed: floorplan and pins, clock tree and
SRAM hold at each stage, reset crossings, scan, X after reset, idle power,
the north ports at the ECO budgets, flush hold, the interlock's bench on the
fix's and the derivative's netlists, the patch scopes and restated runs, the
pin tables, the three drop-in comparisons, the timing correlation of the
derivative (within 0.008 ns) and of the low-power revision (within 0.073 ns),
and the read-back of all six revisions' views. ``make lp-readback-fault``
passes as well. The idle shares at the slow corner:

==============  ========  ==============  ==============
Revision        Share     Idle (mW)       Full load (mW)
==============  ========  ==============  ==============
``lbuf``        8.1%      4.763           58.621
``lbuf_eco``    8.2%      4.816           58.678
``lbuf_150``    8.3%      5.168           62.371
``lbuf_mfix``   8.1%      4.775           58.633
``lbuf_4k``     8.5%      5.163           60.938
``lbuf_lp``     6.4%      3.609           56.267
==============  ========  ==============  ==============

Continuous integration (``.ci/run`` with an empty ``HOME``, fresh clone of
``f435b28``) passed in 514 s; its first attempt on ``2f989db`` stopped at
``make equiv-fault``, whose damage found no gate to swap on the new
placement (``f435b28``).

Listed weaknesses
-----------------

- The metal fix's wires run about 390 um to island 14 on Metal2 and Metal3,
  since island 9, 38.7 um away, has a pin under a net with Metal4 wires.
- ``lbuf_lp`` meets its goal by 0.377 mW; layouts of the same netlist moved
  its power by up to 0.7 mW.
- The base's run peaked at 14.77 GiB, close to the 15 GiB that ``make
  signoff`` waits for.
- The integration notes' figures other than the boundary tables still come
  from the views of ``de45e05``.

The release build of 1.5 from a fresh clone of ``91b34d1`` is the run record
`Release 1.5 sign-off <33-release-1.5.rst>`_.
