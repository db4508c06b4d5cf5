First layout of the 4,096-pixel derivative
==========================================

The derivative ``lbuf_4k`` was taken once through the whole flow, from
synthesis to the GDS, with the 96 um pin channels that the run record Floorplan
of the 4,096-pixel derivative recommends and the read capture clock described
in the lbuf_4k layout notes, section Read capture clock. Every stage ran on 4
threads with ``make 4k-layout`` and ``make 4k-gds``, and sign-off ran on the
result in both modes.

Cause
-----

With ideal clocks the SRAM read missed by 0.010 ns on all 640 capture
flip-flops, and after the base's clock tree by about 0.15 ns, since the tree
clocks the capture flip-flops at about the arrival of their SRAM clock pin and
the 5% derates act on the parts of the two clock paths that differ. The
512x64 gives its read data 6.48 ns after the clock at the slow corner, and the
capture scan flip-flops need 0.32 to 0.36 ns of setup, so the 7.080 ns left of
the cycle after uncertainty hold the read only when the capture clock comes
later than the SRAM clock.

Fix
---

The clock tree stage now clocks each bank's capture flip-flops 0.3 ns after
its SRAM clock pin, on ``sg13g2_buf_4`` clock buffers between the bank's
capture gate and the leaves below it, after the SRAM clock pins have been
padded to the registers' mean. The settings that switch it on exist only in
``flow/settings_4k.tcl``. The capture to rotate-merge path gives up the time
(+1.454 ns on the final layout, against +2.15 ns placed in the base). The read
data holds at least 2.3 ns after the edge at the fast corner, and shift-mode
hold into the capture flip-flops is repaired with the other hold paths (worst
+0.159 ns at their scan inputs on the final layout, fast corner).

The stage placed 2 buffers in banks 0, 1 and 4 and 3 in the others, 27 in all::

    cts: g_bank\[4\].u_bank capture flops +0.021 to +0.241 ns after the SRAM clock pin with 2 buffers, 0.300 ns declared
    cts: g_bank\[7\].u_bank capture flops +0.001 to +0.346 ns after the SRAM clock pin with 3 buffers, 0.300 ns declared
    cts: 27 clock buffers below the capture gates

Bank 4 stops at +0.241 ns, because a third buffer would have passed the
offset by more than half a buffer's delay, and it holds the worst read slack
after the tree and on the final layout.

With the setting off the stage builds exactly the base's tree. The stage of the
last commit and the changed one were run on a copy of the released base's
placement with the same settings at 4 threads, and their DEFs and netlists
are equal byte for byte (sha256 ``f662fc8e...3833`` of the DEF). The clock tree
check of the last commit and the changed one gave the same lines on the
released base's final layout, and the floorplan check the same verdicts on its
placement.

Results
-------

Read class, slow corner, worst slack in ns (``make 4k-timing-classes``; ideal
clocks at placement, extracted wires at sign-off's RC corners on the final
layout):

============================  ==============  =========
Stage                         SRAM read       Failing
============================  ==============  =========
placement                     -0.010          640
after the tree                +0.140          0
final layout                  +0.158          0
============================  ==============  =========

The flow's figures at each stage:

==================  ========  ==============  =========  ==============  ==========================
Stage               Cells     Setup (ns)      TNS (ns)   Hold (ns)       Route
==================  ========  ==============  =========  ==============  ==========================
placement           40,217    -0.010 (ideal)  -4.41      -0.495 (ideal)
clock tree          42,506    +0.140          0          +0.100
global route                  +0.213                     +0.100          0 tracks over on every
                                                                         track, 335 over the
                                                                         reserves (router's table:
                                                                         295)
detailed route                                                           0 violations after 6
                                                                         iterations (671 after the
                                                                         first), 0 antenna
final layout        43,233    +0.158          0          +0.078
==================  ========  ==============  =========  ==============  ==========================

The final layout reads +0.158 ns of setup and +0.260 ns of hold at the slow
corner, and +2.115 and +0.078 ns at the fast corner. The upper pin channel
of the west column (y 681 to 777 um), at its east end at x 1,035 um, takes 102%
of its 308 tracks at global route, the fullest of the twelve places measured.

The clock tree check on the final layout (``make 4k-final``):

::

    PASS  clk_core insertion: 2.612 ns at g_bank[2].u_bank.capture[40]$_DFF_PP0_/CLK, limit 3.0
    PASS  clk_core skew: 0.522 ns, limit 0.6
    PASS  clk_core read capture offset: capture flops 0.263 to 0.375 ns after their SRAM clock pin by bank, declared 0.300 +- 0.1
    clock_tree: clk_core skew 0.522 ns with the read capture offset, 0.222 ns without it

The offset takes 0.3 ns of the 0.6 ns skew limit, so ``clk_core`` keeps
0.078 ns of it on the final layout. ``make 4k-check-capture-offset-fault``
took bank 0's two buffers out of a copy of the final layout, and the check
failed the offset (0.131 ns in bank 0) and nothing else.

Sign-off
--------

``signoff run signoff/lbuf_4k.toml --record --out build/signoff/lbuf_4k`` ran
both modes on the final layout and passed every check that applies, so
``tb/pending`` takes no row of the sign-off command::

    PASS  slack        36 of 36 items passed, 406 s
    PASS  lvs          10 of 10 items passed, 1822 s
    PASS  drc          3 of 3 items passed, 5910 s
    SIGNOFF PASS lbuf_4k: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The run wrote the derivative's 19 figures into ``runs/signoff.csv`` for the
first time, so nothing was compared with them. Three checks did not apply in
this run and were judged elsewhere. The lock check found no locked folder
beside the checkout that the run was made from; the same limits pass the lock
check in the project's checkout. The configuration listed no faults when the
run started; its ten faults were added afterwards and judged with the function
checks (``signoff run signoff/lbuf_4k.toml --only
lock,design,bench,coverage,mutants,faults``: faults 10 of 10, lines 552 of 552,
branches 285 of 286, mutants 28 of 30 and 20 of 20 in control). A whole run of
the committed configuration on this layout has not been made, so the
derivative is not yet signed off. LVS and DRC take the 512x64 as
a black box, and DRC did not check density.

============================================  ======================  =======================
Sign-off, slack in ns                         Slow corner             Fast corner
============================================  ======================  =======================
SRAM read, setup (640 endpoints)              +0.154                  +4.531
SRAM read, hold                               +5.715                  +2.063
capture to any register, setup                +1.483 (rotate-merge)
shift mode, hold at the capture scan inputs                           +0.158
functional mode, worst setup and hold         +0.154, +0.253          +2.124, +0.076
shift mode, worst setup and hold              +1.380, +0.253          +4.994, +0.076
============================================  ======================  =======================

The read is the worst setup path of the layout at sign-off, at
``g_bank[4].u_bank.capture[5]``, in the bank that took two buffers. Two mutants
survived sign-off's bench, without failing the check: the flush acknowledge
synchronizer's second stage without reset, and ``u_load_unit.a_enable[1]``
stuck at 1.

Own checks
----------

=================================  ========  ==============================================
Check                              Result    Figure
=================================  ========  ==============================================
clock tree, final layout           PASS      skew 0.522 ns with the offset, insertion
                                             2.612 ns
SRAM hold, final layout            PASS      worst 0.193 ns (``A_ADDR``, fast corner)
``4k-check-floorplan``             FAIL      ``clk_reg`` at y 761.5 um, 2.1 um below the
                                             die's middle at 763.6 um
``4k-check-scan``                  PASS      8 chains shift exactly their length
``4k-check-xprop``                 PASS      no control output X after reset
``4k-check-idle-power``            PASS      idle 6.307 mW against 71.636 mW, 8.8%
``4k-check-reset-crossing``        PASS      32 allowed paths into the fill FIFO
``check-4k-flush-hold``            PASS      RTL, 8 fill resets
``check-4k-flush-hold-netlist``    PASS      final netlist, 8 fill resets
``check-4k-frame-cut``             PASS      RTL, 7 checks
``check-4k-frame-cut-netlist``     PASS      final netlist, 7 checks
=================================  ========  ==============================================

The damaged-copy runs ``4k-check-scan-fault``, ``4k-check-xprop-fault``,
``4k-check-reset-crossing-fault`` and ``4k-check-floorplan-fault`` each saw
their check fail on the damage, as they must, on the derivative's netlists
and placement. ``4k-check-idle-power-fault``, with the load clock gates held
open, read an idle share of 48.0% and failed it, as it must.

The floorplan check wants ``clk_reg`` above the die's middle. The derivative
keeps the base's west pin places, which end at 760 um, on a die 227 um taller
than the base's, so the register port's clock pin now lies just below the
middle. The pins were not moved in this run, and the miss stands in
``tb/pending`` under ``4k-check-floorplan`` with its figure.

Timing correlation
------------------

``make 4k-timing-correlation CORRELATION_LAYOUT=build/4k/final
CORRELATION_SIGNOFF=build/signoff/lbuf_4k`` timed the final layout as the final
stage does and compared it with sign-off. The ``4k-`` prefix makes the flow
read the derivative's settings, SRAM and functional constraints. Every worst
slack lies within 0.069 ns of sign-off's, against the limit of 0.146 ns:

=====  ======  =====  =====  ========  ==========  =======
Mode   Corner  Check  Flow   Sign-off  Difference  Verdict
=====  ======  =====  =====  ========  ==========  =======
func   slow    setup  0.158  0.154     +0.004      PASS
func   slow    hold   0.260  0.253     +0.006      PASS
func   fast    setup  2.115  2.124     -0.009      PASS
func   fast    hold   0.078  0.076     +0.002      PASS
shift  slow    setup  1.312  1.380     -0.069      PASS
shift  slow    hold   0.260  0.253     +0.006      PASS
shift  fast    setup  4.973  4.994     -0.022      PASS
shift  fast    hold   0.078  0.076     +0.002      PASS
=====  ======  =====  =====  ========  ==========  =======

Both timers name the same worst endpoint in every row.

Load unit placement
-------------------

The unit picture of the final layout shows the load unit's cells in a band
from the east end of fill control, beside bank 2, up to the south-west corner
of the rotate-merge. The band is the load unit's pipeline laid out stage by
stage between the two units that it works with. At its south end, around
y 640 um, lies the logic that picks each bank's state out of fill control's
registers for the look-ahead, with the released banks that go back
(``release_banks``, y 585 um). The read address and enables (``a_word``,
``a_enable``) follow at y 677 to 772 um, the row selects (``row_bank``,
``row_zero``) at y 880 to 892 um beside the rotate-merge, and the strip
controls (``s_control`` to ``m_control``) go on north along the rotate-merge's
west side towards the output buffer. The command pins reach the band through
input buffers and repeaters above the rotate-merge, which the picture counts
as the load unit's. The 16 ``frame_lines`` flip-flops, which only the register
port reads, lie apart in the west strip beside the registers.

Each end of the band is made of the cells that are wired to the unit beside
it, as the table shows. Both of those units have far wider connections
elsewhere than to the load unit. Fill control writes all ten SRAMs, and the
rotate-merge takes the 640 read data bits of both columns and gives 576 bits
to the window shifter, while the spine's load unit cells have 106 nets to the
one and 56 to the other. The nets inside the load unit are short, and the
unit lies along the line between its two ends as a chain of stages rather than
as a block.

The table counts the nets of the 1,864 load unit cells that lie in the spine
below the SRAM columns' top (y 1,160 um), by the unit at their other end, with
the mean position of the load unit's cells on those nets and the nets' routed
length. The setup slack is that of the worst path between the load unit's
registers and that unit, in either direction, at the slow corner.

==========================  =====  ======  ======  =========  ================
Other end                   Nets   x (um)  y (um)  Wire (mm)  Worst setup (ns)
==========================  =====  ======  ======  =========  ================
fill control                106    1,196   641     9.67       +3.180
bank capture gates          11     1,397   705     0.74       +3.042
SRAM address and enables    33     1,389   746     9.70       +1.953
output buffer               26     1,383   768     2.14       +0.897
``ld_cmd`` ports            4      1,398   811     0.15       +0.500
rotate-merge                56     1,406   881     2.95       +0.951
registers                   11     1,160   631     4.55       +1.754
load unit only              1,713                  61.36      +1.269
==========================  =====  ======  ======  =========  ================

The band costs no path its target. Every path between the load unit's
registers and its neighbours keeps at least +0.500 ns of setup at the slow
corner, against +0.158 ns for the layout's worst path, the SRAM read. Their
worst hold, +0.078 ns at the fast corner, is also the layout's worst, but it
is a scan hop from ``u_load_unit.taken_phase[1]`` to
``u_rotate_merge.merged[5]`` (``make 4k-timing-classes``). The tightest setup
path, ``ld_cmd_start_px[2]`` to ``u_load_unit.a_enable[7]``, is the one that
crosses from the north pins down to the band. In the final stage's path report
of ``make 4k-timing-classes``, its input buffer and four inverters bring it to
y 866 um, 0.443 ns after the pin.

The band costs little wire. The nets of all 2,052 load unit cells take
104.9 mm of the die's 4,101.8 mm of routed wire (2.6%). A net inside the load
unit is 37.3 um long on average, against 51.5 um inside fill control and
94.1 um over the die. The longest are the nets towards the SRAM address and
enable pins (294 um on average) and towards the registers in the west strip
(414 um).

Every figure in this section is from run ``4k1``, the first layout, read from
copies of its final DEF and database with the two scripts that ``make
4k-load-unit-figures`` runs. ``flow/load_unit_pull.py`` labels each cell with its unit as the unit picture
does, and follows a net through the cells that the picture leaves grey to the
registers, SRAM pins or ports beyond them. It sums each net's routed length
from the DEF, and its total for the die equals the 4,101,848 um in the run's
route log. ``flow/load_unit_timing.tcl`` times
the final database as ``make 4k-timing-classes`` does and gives the worst
slacks between the load unit's registers and each neighbour. The first script
failed on the placed DEF, which has no wires, and the second on a build folder
without the final database.

What was not checked
--------------------

* The read capture offset was built once, at 0.3 ns. No other offset, capture
  flip-flop placement or SRAM clock padding was tried, since the read was met.
* The flow's figures come from one run at 4 threads. The fault run of the
  capture offset check damaged bank 0 only.
* ``4k-place-figures``, ``4k-cts-figures``, the north port check, the clock
  tree and SRAM hold fault targets and ``4k-pin-table-check`` were not run on
  this layout.
* The load unit's placement was measured on the final layout only. No
  placement with the load unit held together, and no other place of fill
  control or the rotate-merge, was tried, so what the band costs or saves
  against a compact load unit is not known.
* The load unit's paths were timed with the flow's functional constraints
  only, for setup at the slow corner and hold at the fast corner.
