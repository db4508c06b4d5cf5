Spare cells, the base laid out again, and the metal fix
=======================================================

The base was laid out again with islands of spare cells, and the review
findings R10 to R12 of release 1.1 were taken up in the same layout. The
metal fix revision was then built on the routed base from the spares of one
island. Before the base was frozen again, the fix's cone was mapped against
the mix (M3), and a trial of the whole fix on an earlier base with spares
passed sign-off's frozen, routing, antenna, equivalence, rtl, DRC and LVS
checks.

Spare cells
-----------

The flow adds 26 islands of 16 spares and six tie cells in the detailed
placement stage. On the base they are 416 of 38,984 placed cells (1.07%) and
take 7,642 um2, and every standard cell lies within 285.6 um of an island's
centre (``place/reports/spares.rpt``). The first setting, islands in rows
24 um wide, gave a clock subtree 2,431 um of wire from a pin channel to the
spine, whose hold repair at global route added 425 buffers and broke the ECO's
north budget by 0.157 ns. Rows 30 um wide keep the islands clear of the tree's
channels. The spares alone, without the changes below, left the base at
+0.006 ns of recovery and +0.045 ns of hold at sign-off's slack check.

Findings of the review of release 1.1
-------------------------------------

``test_mode`` and ``scan_en`` now get trees planned from their sinks' places
(14 and 1,001 buffers), and so does the core reset (898 buffers for 5,345
reset pins). The reset had been a chain of about 60 ``sg13g2_buf_16`` cells,
which set the recovery margin at the far banks::

    8.6901   g_bank[6].u_bank.capture[19]$_DFF_PP0_/RESET_B, after load_slew64441
    0.0664   slack (MET)

On the new base the same release reaches the bank capture registers after
about 4.2 ns through eight levels of the tree. Each port's first cell is fixed
within 100 um of its pin unless a path through it would keep less than 0.5 ns,
and no signal port net is longer than 100 um at placement or on the final
layout, against 153 and 155 before by the flow's measure. Two clock port nets
stay longer, where the tree puts its first buffer. The repair at global route
found no violation on the base or the grade and inserted nothing. Replayed on
the grade's tree database of release 1.1, it inserted the 509 buffers of that
run again, 7 of them on ``test_mode``, the only net with a violation, and 502
on 480 nets without one.

With the trees and the port cells the base read -0.066 ns of setup at
sign-off on the strip controls into the output buffer, where the flow's own
extraction gave +0.41 ns::

    6    161.5053    1.0188    0.8152    5.8451 ^ fanout63459/X (sg13g2_buf_1)
    5    102.1845    0.6467    0.8791    6.7242 ^ _30765_/X (sg13g2_and2_1)
    2     69.6474    1.0644    0.9805    8.1439 ^ _39110_/Y (sg13g2_o21ai_1)
                                          -0.0660   slack (VIOLATED)

Single-drive cells ran 1 ns slews on long north band wires, which the flow's
nominal extraction underrates against sign-off's maximum RC. Two changes were
tried side by side from the same commit, and judged by sign-off's slack check:

=====================================  ==========  ======  ======  ======
Change                                 Cells       Setup   Hold    Other
=====================================  ==========  ======  ======  ======
none                                   38,145      -0.066  +0.079
slew target 0.75 ns at placement       39,960      +0.485  +0.087
setup margin 0.5 ns after the tree     38,417      +0.720  +0.090  one
                                                                   output at
                                                                   320 fF of
                                                                   300
=====================================  ==========  ======  ======  ======

The slew target passed every item and was kept. The base of this record is
built by ``make layout`` from commit ``de45e05`` on, whose flow has not changed
since.

The tree nets first took their buffers' names, and sign-off's parasitics check
of that layout found 1,909 loaded nets without parasitics, since the names
collided in the SPEF. The nets now end in ``_net``. The layout is the same
wire for wire, and the sign-off runs below are of the renamed one.

Sign-off
--------

``full5``, ``eco4`` and ``grade2`` are the whole runs of ``signoff/lbuf.toml``,
``signoff/lbuf_eco.toml`` and ``signoff/lbuf_150.toml`` with ``--record`` on the
layouts built from ``583f5de``, started seven minutes apart on 15 cores beside
the metal fix's run. ``mfix1`` is the whole run of ``signoff/lbuf_mfix.toml``
with ``--record`` on the fix built by ``994dc9c``. DRC took up to 99 minutes
each with four runs side by side::

    SIGNOFF PASS lbuf: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS lbuf_150: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF FAIL lbuf_mfix (not signed off): 26 passed; failed: faults; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, record

The first ``eco4`` was killed by the kernel's out-of-memory killer (5.7 GB of
the sign-off process) while the four runs, CI and the hand-off views ran side
by side. Its repeat was cut off by the end of a working session in ``drc``.
``eco4b`` is the same run, started again alone beside a run of the metal fix,
on the same layout of ``583f5de``. DRC took 66 minutes with two decks side by
side::

    SIGNOFF PASS lbuf_eco: 31 passed; not applicable: rebuilt, levels, record

It gives setup +0.485 ns and recovery +2.795 ns on the base's paths, hold
+0.102 ns at the fast corner (``fill_data[2]`` into the fill FIFO), 0.060% and
0.064% of IR drop, 58.35 mW, 0.168% of cells changed, the clock tree, outline,
logic and ports frozen, and all nine faults caught. Its figures are in
``runs/signoff.csv``.

``mfix1`` missed one of its ten faults, ``held_request_register_reset``: the
stamp of the fix's synthesis hashed only ``lbuf.sv`` of the RTL copy, so after
the fault's patch of ``lbuf_regs.sv`` make kept the old netlist, and the reset
crossing check passed on it::

    fail held_request_register_reset: the command exited with 0 and did not print 'FAIL rst_reg_n: u_regs.held_'

With every file of the copy hashed (``d1dd2b1``), ``signoff run
signoff/lbuf_mfix.toml --only faults`` caught all ten. ``mfix2`` is the whole
run of ``signoff/lbuf_mfix.toml`` again, without ``--record``, on the same
layout, beside ``eco4b``::

    SIGNOFF OPEN lbuf_mfix (not signed off): 28 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels

Faults caught 10 of 10, record compared its figures with those of ``mfix1``
and passed, and frozen passed with every upper layer held. The open items are
those of ``tb/pending``: run ``test=reset_fill`` of the locked testbench clears
``FRAME_CUT`` without a read in its check of a clear in the report's cycle,
which the fix ignores.

``mprobe1`` is ``make mfix-probe`` on commit ``06e1e7d``: a probe, not a
sign-off. ``checks/mfix_probe.py`` writes a configuration in the build folder
from ``signoff/lbuf_mfix.toml`` with every run of the testbench but
``test=reset_fill``, and the command runs bench, coverage and mutants on it
with the interlock's bench beside the testbench::

    SIGNOFF PARTIAL lbuf_mfix_probe (not signed off): 3 passed

=====================  =====================  =====================
Figure                 ``full5`` (base)       ``mprobe1`` (fix)
=====================  =====================  =====================
lines                  547 of 547             552 of 552
branches               283 of 284 (99.65%)    285 of 286 (99.65%)
mutants                27 of 30               27 of 30
control mutants        19 of 20               19 of 20
=====================  =====================  =====================

The branch left out is the same in both, in the reset synchronizer. Without
the interlock's bench the probe's testbench runs catch 26 of 30 and 18 of 20,
so that bench catches one mutant of each set that the other runs miss. The
probe leaves out the run that fails, so its figures stand beside the open
items and do not close them.

==============================  ============  ============  ============
Figure                          Release 1.1   ``full5``     ``grade2``
==============================  ============  ============  ============
worst setup, slow               +0.223 ns     +0.485 ns     +0.514 ns
worst recovery, slow            +0.066 ns     +2.795 ns     +1.708 ns
worst hold, fast                +0.076 ns     +0.087 ns     +0.061 ns
                                (grade                      (shift, from
                                +0.067 ns)                  ``scan_in[6]``)
power, typical, workload        58.12 mW      58.29 mW      60.57 mW
static IR drop, worst rail      0.056%        0.064%        0.079%
cells placed and routed         38,718        39,950        39,778
core clock skew, insertion      0.200, 2.014  0.215, 2.075  0.212, 1.952
idle over full load             8.4%          8.4%          9.1%
signal port nets over 100 um    155           0             0
==============================  ============  ============  ============

The base keeps its margins above those of release 1.1 at every figure. The
grade's worst hold is 6 ps under release 1.1's, on a shift-mode path from a
scan input into the fill FIFO; no stage repairs shift-mode hold at the scan
inputs.

The metal fix
-------------

``make mfix-cone`` counted the cones of the pending bit and the new flag in
the fix's synthesized netlist: 20 gates, 10 of them buffers and inverters, and
two flops. Built on the base's nets, the fix takes a scan flop, two NAND2, two
NOR2, three inverters, an OAI21 and an AOI21 from island 9, 72 um from the
cells it joins. The edit routed 27 nets, 25 whole and 2 by a branch, with
2,309 um of wire on Metal2 and Metal3.

The first fix on the new base failed two of sign-off's checks. The chain link
that the flag broke had a scan input net of 700 um with wires on Metal4 and
Metal5, which the edit routed again whole::

    fail layer/Metal4: 1 changes: net61854 (Via3_XY gone from 175.2 577.92)
    fail layer/Metal5: 1 changes: net61854 (Via4_YX gone from 175.2 522.9)

and two branches that gave way to an old via left their Metal2 wire 40 nm
beside the old one::

    fail rules/Metal_Spacing/Metal2: 8 in .../routing/violations.txt: net66690 at 209.220 504.245 um, ...

The flag now goes ahead of a flop whose scan input net is short and stays
below Metal4, only nets with wires above Metal3 get a branch, and a branch that
gives way is moved onto the old via's lines. A trial of the changed fix then
passed frozen, routing and antenna, and ``mfix1`` is of that fix.
``runs/mfix_island.png`` shows island 9 before and after, with the new wires.

Not run
-------

The release run of 1.2, ``make signoff SIGNOFF_OPTIONS=--release`` from a
clean checkout, was not made. The metal fix cannot pass it while the locked
testbench's check of a clear without a read stays open.
