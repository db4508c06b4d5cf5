Closure of the 4,096-pixel derivative
=====================================

The first layout of ``lbuf_4k`` (run record First layout of the 4,096-pixel
derivative) left two things open. The register port's ``clk_reg`` stood
2.1 um below the middle of the west edge, so the own floorplan check failed
(finding D4), and bank 4's capture flip-flops reached only +0.241 ns of the
declared 0.3 ns read offset and held the layout's worst read slack. The
closure layout fixes both, and run ``4k2`` signs it off whole.

Cause
-----

The derivative kept the base's west pin places, a register row that ends
760 um above the die's bottom edge. On a die 226.8 um taller that puts
``clk_reg`` at y 761.5 um, below the edge's middle at 763.6 um.

The clock tree stage reaches each bank's offset with whole ``sg13g2_buf_4``
buffers of about 0.1 ns each, and stops before a buffer that would pass the
offset by more than half its delay. It therefore leaves a bank anywhere within
about 0.06 ns of the offset. On the first layout bank 4 stopped at +0.241 ns
with two buffers and the others at +0.331 to +0.346 ns.

Fix
---

The floorplan reads the die's west edge and, where the settings give
``west_register_above_middle``, starts the register row that far above the
edge's middle. The derivative sets two pitches (8.4 um), so the whole port
stands in the edge's upper half with ``rst_reg_n`` and ``clk_reg`` at its top.
The base keeps its row ending at 760 um.

After the whole buffers, the clock tree stage tries each buffer of a bank's
chain at each drive strength of ``read_capture_trim_cells`` (``sg13g2_buf_2``
to ``sg13g2_buf_16``) and keeps the one change that brings the bank closest to
the offset. The settings exist only in ``flow/settings_4k.tcl``, so the base's
tree is unchanged. The rejected trial floorplans' settings and targets were
removed at the same time (finding R17).

The stage was run first on the first layout's placement, so that bank 4 is
judged where it fell short (``cts.tcl`` of the closure commit on a copy of the
``4k1`` placement, not saved as a layout). Bank 4 reached +0.318 ns with one of
its two buffers as ``sg13g2_buf_16``::

    cts: g_bank\[4\].u_bank capture flops +0.021 to +0.318 ns after the SRAM clock pin with 2 buffers, capture_clock63745 as sg13g2_buf_16 (+0.241 ns before), 0.300 ns declared

The closure layout was then built whole with ``make 4k-layout`` at 4 threads.
With the register block higher in the west strip the placement changed, and
bank 4 took three whole buffers there. Every bank ended 0.295 to 0.311 ns after
its SRAM clock pin after the tree, and the clock tree check read 0.281 to
0.301 ns by bank (0.309 to 0.340 ns on the final layout).

=====  ==========================  ==========================
Bank   First layout, whole         Closure layout, whole
       buffers                     buffers, then one trimmed
=====  ==========================  ==========================
0      +0.333 ns, 2                +0.325, 2; +0.295 (buf_8)
1      +0.334 ns, 2                +0.332, 2; +0.301 (buf_8)
2      +0.331 ns, 3                +0.335, 3; +0.301 (buf_2)
3      +0.339 ns, 3                +0.332, 3; +0.298 (buf_8)
4      +0.241 ns, 2                +0.335, 3; +0.300 (buf_2)
5      +0.338 ns, 3                +0.340, 3; +0.305 (buf_2)
6      +0.335 ns, 3                +0.338, 3; +0.303 (buf_2)
7      +0.346 ns, 3                +0.346, 3; +0.311 (buf_2)
8      +0.343 ns, 3                +0.344, 3; +0.309 (buf_2)
9      +0.346 ns, 3                +0.335, 3; +0.300 (buf_2)
=====  ==========================  ==========================

Results
-------

The read slack of each bank at the slow corner, worst of its 64 capture
flip-flops, in ns. The flow's figures come from ``make 4k-timing-classes``
(``classes.setup.slow.banks.rpt`` of each stage), and sign-off's from
``flow/read_slack_banks.py`` on the functional mode's slow corner table of each
run.

=====  =========  ==========  =========  =========  =========  =========
Bank   Tree,      Tree,       Tree,      Final,     Sign-off,  Sign-off,
       ``4k1``    ``4k1``     closure    closure    ``4k1``    ``4k2``
                  placement,             (flow)
                  trimmed
=====  =========  ==========  =========  =========  =========  =========
0      0.239      0.207       0.205      0.239      0.255      0.232
1      0.243      0.209       0.206      0.237      0.274      0.232
2      0.193      0.177       0.162      0.191      0.223      0.184
3      0.194      0.167       0.159      0.194      0.210      0.187
4      0.140      0.206       0.170      0.181      0.154      0.176
5      0.221      0.185       0.185      0.216      0.228      0.210
6      0.213      0.181       0.187      0.230      0.247      0.223
7      0.230      0.195       0.194      0.237      0.260      0.230
8      0.224      0.199       0.188      0.230      0.257      0.221
9      0.241      0.212       0.186      0.204      0.261      0.199
=====  =========  ==========  =========  =========  =========  =========

On the first layout's placement the trim lifts bank 4 from +0.140 to
+0.206 ns after the tree, and the worst read from +0.140 to +0.167 ns (bank 3).
On the closure layout every bank lies within 0.05 ns of the others after the
tree, and the worst read rises from +0.140 to +0.159 ns. The other banks give
up about 0.03 ns each, since their offsets came down from about 0.335 ns to
0.3 ns. At sign-off bank 4 still holds the worst read, +0.176 ns against
+0.154 ns in ``4k1``, 0.008 ns below bank 2. Which bank's offset the route
moved most was not traced; the clock tree check reads 0.309 to 0.340 ns by
bank on the final layout.

The flow's figures at each stage of the closure layout:

==================  ========  ==============  ==============  ==========================
Stage               Cells     Setup (ns)      Hold (ns)       Route
==================  ========  ==============  ==============  ==========================
placement                     -0.010 (ideal)
clock tree          41,109    +0.159          +0.100
global route                                                  0 tracks over on every
                                                              track, 223 over the
                                                              reserves
detailed route                                                0 violations after 6
                                                              iterations (502 after the
                                                              first), 0 antenna
final layout        41,978    +0.181          +0.087
==================  ========  ==============  ==============  ==========================

The core skew is 0.425 ns after the tree and 0.453 ns on the final layout,
with the offset, against 0.522 ns on the first layout.

Sign-off
--------

``4k2`` is ``signoff run signoff/lbuf_4k.toml --record --out
build/signoff/lbuf_4k`` on the closure layout, from a checkout of commit
``823dfe4`` with the locked folder beside it and the die-area goal locked. It
ran every check in both modes and ended in SIGNOFF PASS with 30 checks
passed, in 4,593 s with a peak of 14.28 GiB (``flow/peak_memory.py``, at
1,767 s)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          10 of 10 items passed, 1290 s
    PASS  drc          3 of 3 items passed, 4391 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       10 of 10 items passed, 195 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lbuf_4k: 30 passed; not applicable: frozen, rebuilt, levels, record

The record check writes the figures under ``--record`` instead of comparing
them, so it is judged in the release run, which compares them. ``frozen``
and ``rebuilt`` name nothing in the derivative's configuration, and
``levels`` finds no hardened block.

============================================  ==================  ==================
Sign-off, slack in ns                         Slow corner         Fast corner
============================================  ==================  ==================
functional mode, worst setup                  +0.176 (SRAM read,  +2.146
                                              bank 4)
functional mode, worst hold                   +0.285              +0.087 (``fill_data[50]``)
shift mode, worst setup and hold              +2.431, +0.285      +5.396, +0.087
============================================  ==================  ==================

The goals hold the die at 4,648,810 um2 within its locked bounds, the line at
514 cycles and the first strip at 7 cycles. Coverage is 552 of 552 lines and
285 of 286 branches, mutants 28 of 30 and 20 of 20 in control, and the faults
10 of 10. The same two mutants as in ``4k1`` survive: the flush acknowledge
synchronizer's second stage without reset, and ``u_load_unit.a_enable[1]``
stuck at 1. Power is 73.14 mW over the workload run (73.51 mW in ``4k1``), and
the static IR drop 0.075% on ``VDD`` and 0.125% on ``VSS`` (1.5 mV at a core
clock buffer at x 1,055 um, y 933 um, beside the register block's new place),
against 3%. DRC found no marker and LVS matched, with the 512x64 SRAM a black
box in both.

The flow's timing of the final layout lies within 0.073 ns of sign-off's on
every worst slack (``make 4k-timing-correlation CORRELATION_LAYOUT=build/4k/final
CORRELATION_SIGNOFF=build/signoff/lbuf_4k``), against the limit of 0.146 ns.

Own checks
----------

Every own check passed on the closure layout, and each fault target failed its
damaged copy, as it must.

=================================  ========  ==============================================
Check                              Result    Figure
=================================  ========  ==============================================
clock tree, final layout           PASS      skew 0.453 ns with the offset (limit 0.6),
                                             insertion 2.612 ns (limit 3.0), capture offsets
                                             0.309 to 0.340 ns by bank
SRAM hold, final layout            PASS      worst 0.143 ns (``A_DIN``, fast corner)
``4k-check-floorplan``             PASS      ``clk_fill`` at y 31.1 um, ``clk_reg`` at
                                             y 1,091.2 um, die middle 763.6 um
``4k-pin-table-check``             PASS      20 rows of the lbuf_4k layout notes
``4k-check-scan``                  PASS      8 chains shift exactly their length
``4k-check-xprop``                 PASS      no control output X after reset
``4k-check-idle-power``            PASS      idle 5.960 mW against 71.322 mW, 8.4%
``4k-check-reset-crossing``        PASS      32 allowed paths into the fill FIFO
``check-4k-flush-hold-netlist``    PASS      final netlist, 8 fill resets
``check-4k-frame-cut-netlist``     PASS      final netlist, 7 checks
``readback-4k``                    PASS      GDS, three models and the netlist
timing correlation                 PASS      8 worst slacks within 0.073 ns of
                                             sign-off's (limit 0.146 ns)
=================================  ========  ==============================================

The fault targets ``4k-check-floorplan-fault``, ``4k-check-scan-fault``,
``4k-check-xprop-fault``, ``4k-check-reset-crossing-fault``,
``4k-check-idle-power-fault`` (48.0% with the load clock gates held open),
``4k-check-capture-offset-fault`` and ``4k-readback-fault`` each saw their
check fail on the damage.

What was not checked
--------------------

* The trimmed stage on the first layout's placement was not taken past the
  tree, so its sign-off read slack is not known.
* Why bank 4 again holds the worst read at sign-off, after it did not after
  the tree, was not traced.
* The record check compares no figure in ``4k2``; the release run compares
  them.
* LVS and DRC take the 512x64 SRAM as a black box, and DRC does not check
  density.
