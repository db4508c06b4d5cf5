Closure of the low-power revision
=================================

``lbuf_lp`` must bring sign-off's ``power_mw`` on the workload from the base's
58.286 mW to at most 56.0 mW in the base's slot, with the base's RTL, budgets
and margins (specification, Low-power revision). Two layouts were built. The
second gives 55.587 mW, and run ``lp1``, a whole run of ``signoff run
signoff/lbuf_lp.toml --record`` on it from a checkout with the locked limits
beside it, ended in SIGNOFF PASS.

Synthesis without gates
-----------------------

The first synthesis with clock gating asked for gated nothing::

    Note: [SEQ-011] module lbuf: 0 clock gates for 0 bits, of which 0 keep a multiplexer; no gate for 37 bits in small sets and 32 with a late or untimed enable

Synthesis gates no register behind an asynchronous reset that it cannot time.
Every register's reset comes from a reset synchronizer whose output passes a
``test_mode`` bypass, and the functional constraints bound the reset ports by
``set_max_delay`` while ``test_mode`` and ``scan_en`` have no input delay. A
trial with the reset ports timed still gave no gate, and a trial with input
delays on every port, at relaxed clocks, gave 116 gates, which located the
cause in these inputs.
With gating on, the synthesis constraints now time the reset ports,
``test_mode`` and ``scan_en`` on ``clk_core`` instead of bounding them. Layout
and sign-off keep the bound, and the base's netlist is unchanged byte for
byte. The revision's synthesis then gave::

    Note: [SEQ-011] module lbuf: 73 clock gates for 488 bits, of which 0 keep a multiplexer; no gate for 95 bits in small sets and 32 with a late or untimed enable

The 32 bits are ``u_regs.read_hold``, whose enable uses the held request of
the register clock and so lies on the bounded crossing.

First gated synthesis
---------------------

Before any layout, ``make power-estimate`` ran the workload on both
synthesized netlists and reported their power at the typical corner without
wires or tree (``make power-compare POWER_BASE=base_synth
POWER_OTHER=lp_synth``). The base's netlist gives 41.617 mW and the gated one
39.739 mW, 1.878 mW less, of which the flip-flops give 2.035 mW and the new
gates cost 0.263 mW.

========================================  ==========  ======  ==========  ==========
Group                                     Flip-flops  Duty    Base        Gated
========================================  ==========  ======  ==========  ==========
Load unit, line context and frame count   60          0.17%   0.463 mW    0.018 mW
Load unit, capture stage                  57          48.6%   0.433 mW    0.253 mW
Load unit, pending release                10          0.17%   0.075 mW    0.004 mW
Fill control, bank tags                   140         0.17%   0.682 mW    0.115 mW
Fill control, row configuration           27          0.03%   0.121 mW    0.005 mW
Fill control, write data and address      72          43.6%   0.473 mW    0.439 mW
Register block, cut count                 16          0.00%   0.118 mW    0.004 mW
========================================  ==========  ======  ==========  ==========

The plan's estimate for the gates, by each enable's duty, was about 1.8 mW
(1.89 mW of savings less 0.08 mW for the gates), and the netlist gave 1.878 mW,
so it was laid out unchanged.

Layouts
-------

Each layout was built whole with ``make lp-layout lp-gds`` at four threads,
and its power taken by sign-off's power check of the routed layout
(``signoff run signoff/lbuf_lp.toml --only power``, runs lp-power1 and
lp-power2). ``make power-estimate`` ran afterwards on each layout after the
tree, with placement parasitics, and the table gives both. The estimate after
the tree stays 1.0 to 1.3 mW under sign-off, nearly all in the clock tree's
wires, but it moved with sign-off from layout to layout within 0.4 mW, so a
later change can be judged there before routing. These two changes were
judged on the routed layouts, not after the tree.

=============================  ===========  ===========  ===========
Figure                         Base         Layout 1     Layout 2
=============================  ===========  ===========  ===========
Flow commit                    ``583f5de``  ``e9fb04d``  ``97d31c6``
Estimate after the tree        56.997 mW    54.952 mW    54.676 mW
Sign-off power                 58.286 mW    55.903 mW    55.587 mW
Worst setup, flow, final       +0.553 ns    +0.655 ns    +0.476 ns
Cells after the tree, flow     39,874       39,349       37,261
Global route overflow          992          1,025        451
=============================  ===========  ===========  ===========

Layout 1 is the gated netlist with leaves of seven sinks and no north port
targets of the flow's own. Against the base its flip-flops took 1.44 mW less
and the clock tree leaves 0.53 mW less, but the slew repair buffers rose from
4,341 to 4,765 and 0.26 mW, and its setup slack of +0.655 ns on the final
layout was left unused.

Layout 2 adds two changes. The slew target of the repair at placement goes
from 0.75 to 1.0 ns: the base's value kept the strip controls in time against
the ECO's north port targets, which the revision does not carry. After the
tree's setup repair, ``repair_timing -recover_power 100 -setup_margin 0.4``
gives setup slack beyond 0.4 ns back as smaller cells; it removed 1,686
buffers, inserted 767 and sized 2,862 cells down. The margin covers the
0.33 ns that layout 1 lost from the tree to the final layout. The slew repair
buffers fell to 3,586 and 1.94 mW, and the timing repair cells to 2,393 and
1.40 mW. The flip-flops' power rose by 0.59 mW, as their outputs now drive
the wires that the removed buffers drove, so the net gain is 0.32 mW.

Sign-off
--------

``lp1`` ran from commit ``6853e94`` on layout 2 and ended in SIGNOFF PASS with
30 checks passed in both modes, lock, goals and faults (9 of 9) among them; the
record check wrote its 19 figures into ``runs/signoff.csv``. It took 4,813 s,
of which the DRC deck took 4,551 s, at a peak of 12.68 GiB.

::

    figures: ... synth_cells=28810 ... cell_area_um2=6.7456e+05 wire_length_um=3.6206e+06 power_mw=55.587 period_ns=7.299 setup_slack_ns=0.25488 hold_slack_ns=0.042094 ...
    SIGNOFF PASS lbuf_lp: 30 passed; not applicable: frozen, rebuilt, levels, record

=====================================  ==================  ==================
Figure                                 Base (1)            ``lp1``
=====================================  ==================  ==================
Power, workload, SRAMs included        58.286 mW           55.587 mW
Worst setup, functional, slow          +0.485 ns           +0.255 ns
Worst recovery, functional, slow       +2.795 ns           +2.341 ns
Worst setup, shift, slow               +0.962 ns           +3.320 ns
Worst hold, every corner and mode      +0.087 ns           +0.042 ns (shift)
Cells, buffers and ties aside          27,307              26,003
Cells from synthesis                   29,951              28,810
Cell area                              689,797 um2         674,561 um2
Wire length                            3.855 m             3.621 m
Clock slew, typical corner             56.8 ps             57.0 ps
Static IR drop, VDD and VSS            0.055%, 0.064%      0.084%, 0.063%
=====================================  ==================  ==================

(1) the base's sign-off in the release 1.4 run, on the layout of ``full5``
(run record Release 1.4 sign-off); its power equals run base-power's (run
record Power of the base by class, unit and register group).

The worst setup path runs from ``u_fill_ctrl.write_data[42]`` to the data pin
of bank 9's SRAM. Every mode keeps more than the +0.1 ns that the
specification asks for a later metal fix.

Power by class and group
~~~~~~~~~~~~~~~~~~~~~~~~

``make power-groups`` on ``lp1``'s folder gives the same 55.587 mW as run
lp-power2, and ``make power-compare POWER_BASE=lbuf_power
POWER_OTHER=lbuf_lp`` sets it against the base's run base-power:

====================================  ==========  ==========  ==========
Class                                 Base        ``lp1``     Change
====================================  ==========  ==========  ==========
Flip-flops                            22.872 mW   22.026 mW   -0.847 mW
SRAMs                                 17.685 mW   17.685 mW   0
Clock gates of the RTL                0.068 mW    0.071 mW    +0.003 mW
Clock gates from synthesis            0           0.207 mW    +0.207 mW
Clock tree leaf buffers               4.371 mW    3.875 mW    -0.496 mW
Clock tree upper buffers              2.174 mW    2.170 mW    -0.004 mW
Slew repair buffers                   2.834 mW    1.935 mW    -0.898 mW
Timing repair buffers and inverters   2.091 mW    1.397 mW    -0.694 mW
Hold buffers and delay cells          0.191 mW    0.382 mW    +0.191 mW
Port and other buffers                0.704 mW    0.691 mW    -0.012 mW
Logic from synthesis                  5.296 mW    5.149 mW    -0.147 mW
Total                                 58.286 mW   55.587 mW   -2.699 mW
====================================  ==========  ==========  ==========

====================  ============================  ======  =======  ========  ========  ========
Unit                  Group                         Flops   Duty     Base mW   lp1 mW    Change
====================  ============================  ======  =======  ========  ========  ========
load unit             look-ahead                    8       0.17%    0.039     0.039     -0.000
load unit             line context and frame count  60      0.17%    0.314     0.018     -0.296
load unit             run                           13      2.7%     0.062     0.033     -0.029
load unit             read slot and its previous    30      100.0%   0.155     0.234     +0.079
load unit             read address                  10      48.6%    0.063     0.053     -0.010
load unit             stage valid and push flags    23      100.0%   0.117     0.162     +0.046
load unit             sample stage                  23      48.6%    0.122     0.095     -0.026
load unit             pending release               10      0.17%    0.055     0.004     -0.051
load unit             capture stage                 57      48.6%    0.304     0.229     -0.075
load unit             merge stage                   12      48.6%    0.070     0.056     -0.014
load unit             every cycle                   53      100.0%   0.305     0.304     -0.002
fill control          write strobe                  1       100.0%   0.010     0.007     -0.004
fill control          padding                       1       0.28%    0.006     0.006     +0.000
fill control          write data and address        72      43.6%    0.349     0.437     +0.089
fill control          write select                  10      59.9%    0.038     0.038     +0.001
fill control          row configuration             27      0.03%    0.094     0.009     -0.085
fill control          row state                     24      0.45%    0.079     0.027     -0.052
fill control          bank tags                     140     0.17%    0.429     0.094     -0.335
fill control          bank states                   20      0.53%    0.061     0.062     +0.000
fill FIFO             entries                       520     7.5%     1.368     1.385     +0.017
fill FIFO             fill side                     22      100.0%   0.102     0.104     +0.001
fill FIFO             read pointer                  8       43.7%    0.051     0.042     -0.008
fill FIFO             core side                     18      100.0%   0.106     0.106     +0.000
banks                 capture                       640     25.6%    2.407     2.593     +0.186
rotate-merge          merged rows                   576     48.6%    3.930     4.006     +0.076
window shifter        history                       1152    48.6%    7.208     7.079     -0.129
output buffer         entry 0                       1152    43.1%    6.652     6.782     +0.129
output buffer         entry 1                       1152    0.00%    1.599     1.589     -0.009
output buffer         valid and stall               3       100.0%   0.019     0.018     -0.001
register block        held request                  25      0.55%    0.054     0.054     -0.000
register block        port handshake                34      1.7%     0.073     0.073     -0.000
register block        done synchronizer             2       100.0%   0.004     0.004     -0.000
register block        configuration                 30      0.11%    0.176     0.176     -0.001
register block        read hold                     32      0.09%    0.188     0.188     -0.000
register block        cut count                     16      0.00%    0.094     0.004     -0.090
register block        core every cycle              7       100.0%   0.042     0.041     -0.001
reset synchronizers   release chains                6       100.0%   0.025     0.026     +0.001
====================  ============================  ======  =======  ========  ========  ========

The rare enables give the saving. Fill control's write data and address cost
0.089 mW more gated than with their multiplexers: the enable is high in 43.6%
of the cycles under a root gate that is open in 59.9%, and nine gates with
their tree buffers take more than the clock pins save. The ungated groups that
grew did so through the wider slews and the wires that their outputs now
drive. A group's figure holds its flip-flops and the gates, with their buffers,
that clock it alone. The table is read from ``build/power/lbuf_lp.compare.rpt``.

Clock tree and gated nets
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder gave each of the 73 inferred gates one tree buffer (60
gates) or two (13 gates) below it, so no gated bank hangs on its gate, and the
tree script's leaf step found none to add. ``make lp-gated-nets`` on the final
layout lists 1,212 gated nets: at most 7 pins each and at most 107.4 ps of
slew at the typical corner, with each inferred gate at most 142.7 um from the
middle of its registers. The clock tree check on the final layout read
1.934 ns of ``clk_core`` insertion and 0.239 ns of skew at the slow corner,
against 2.075 ns and 0.215 ns for the base, and sign-off's ``clocks`` check
passed with 57.0 ps of clock slew at the typical corner.

Own checks
----------

The project's own checks ran on the final layout, rebuilt with the flow of
commit ``7977b9f`` into the same DEF, netlist and database byte for byte as
layout 2:

==============================  ======  ==============================================
Target                          Result  Figure
==============================  ======  ==============================================
``lp-final`` (clock tree)       pass    skew 0.239 ns, insertion 1.934 ns, leaves of 7
``lp-final`` (SRAM hold)        pass    worst +0.195 ns (``A_MEN``, fast corner)
``lp-check-floorplan``          pass    8 chains of 897 x 6, 544 and 63, 52 spare flops
``lp-check-scan``               pass    all 8 chains shift exactly their length
``lp-check-scan-gate-fault``    pass    one gate's test enable tied low fails its chains
``lp-check-xprop``              pass    no control output X or Z after reset
``lp-check-idle-power``         pass    idle 4.401 of 66.189 mW, 6.6% (base 8.4%)
``lp-check-reset-crossing``     pass    no reset reaches another clock's register
``lp-check-flush-hold``         pass    OVERFLOW clear after 8 fill resets
``lp-timing-correlation``       pass    every worst slack within 0.085 ns of ``lp1``
``lp-check-sram-hold-fault``    pass    the check fails the damaged write data hold
``dropin-check-lp``             pass    size, 1,336 pins and 1,391 rectangles equal
``lp-pin-table-check``          pass    the base's pin tables
``readback-lp``                 fail    GDS and models pass; model against netlist
                                        0.0114 ns at ``ld_cmd_start_px[1]``
``lp-readback-fault``           fail    7 of 8 cases; ``netlist_net`` also shows the
                                        line above
==============================  ======  ==============================================

The read-back's one miss: the slow model asks 0.0114 ns more setup at
``ld_cmd_start_px[1]`` than the netlist timed with its parasitics, over the
0.010 ns that the check allows a model on the safe side. All ``ld_cmd_start_px``
inputs differ by 0 to 11 ps.

The cause was traced with ``make lp-model-offset`` on the views of ``lp1``
(their netlist and slow model equal those of ``runs/release-1.4.sha256``). It
writes a slow model from the final layout and times the netlist beside it,
at input transitions of 0, 0.0186, 0.0966 and 0.3294 ns, as built and under
four changes. The model less the netlist, in ps, at zero transition:

=======================  ========  =====  ===========  ==========  ======  =======
Input                    Netlist   As     Other        No          First   First
                         setup     built  inputs at    derates     cell    cell
                         (ns)             2.5068 ns                buf_8   buf_16
=======================  ========  =====  ===========  ==========  ======  =======
``ld_cmd_start_px[0]``   1.4050    +7.0   +0.0         +6.7        +6.0    +1.8
``ld_cmd_start_px[1]``   1.3792    +11.4  +0.0         +10.8       +14.2   +3.5
``ld_cmd_start_px[2]``   1.4235    +7.0   +0.0         +6.7        +9.5    +2.3
``ld_cmd_start_px[3]``   1.3171    +4.2   +0.0         +4.0        +6.5    +2.3
``ld_cmd_start_px[4]``   1.1505    +7.0   +0.0         +6.6        +9.5    +0.4
``ld_cmd_start_px[5]``   1.0892    +3.3   +0.0         +3.2        +6.9    +2.2
``ld_cmd_start_px[6]``   0.9796    +0.0   +0.0         +0.0        +0.0    +0.0
``ld_cmd_start_px[7]``   0.8536    +0.5   +0.0         +0.4        +1.1    +0.4
``ld_cmd_start_px[8]``   0.7632    +3.1   +0.0         +3.0        +0.4    +0.0
``ld_cmd_start_px[9]``   0.7100    +0.0   +0.0         +0.0        +0.0    +0.0
``ld_cmd_start_px[10]``  0.6801    +0.0   +0.0         +0.0        +0.0    +0.0
=======================  ========  =====  ===========  ==========  ======  =======

- The difference is the same at every input transition (11.4 ps on bit 1 at
  all four, 10.9 ps at 0.3294 ns), so it is not the table's interpolation.
- Without derates it is 10.8 ps: the derates are not its cause. The earlier
  reading of this record, that the two views derate the long net behind the
  port's first cell differently, was wrong.
- Timed with every other input that is not a clock at 2.5068 ns, the
  largest transition of the model's tables, the netlist equals the model to
  0.05 ps at every input and transition. The model is written with the other
  inputs at that transition, and their slews merge into the gates that the
  eleven start bits share on their way to ``u_load_unit.a_enable``, while
  the read-back times the netlist with every input at zero transition.
- The size of the effect depends on the ports' first cells, but not in one
  direction: buffers of twice the drive give up to 14.2 ps, of four times
  3.5 ps. In the base, whose flow buffered these nets for the ECO's north port
  targets, the start bits differ by 0.4 ps at most, and ``reg_addr[0]``
  differs by 7.5 ps by the same cause (``make model-offset
  MODEL_OFFSET_PORTS='reg_addr[*]' MODEL_OFFSET_VARIANTS='built
  others_at_largest'``: 0.0 ps with the other inputs at 2.5068 ns).

The model is the more pessimistic view, so a chip timed with it keeps its
margin. The check stays as written and the miss stays listed: no cell was
resized to bring the figure under the allowance, because the effect is the
model's way of being written and does not fall steadily with drive.

What was not done
-----------------

- The goal is met by 0.41 mW. No third layout was built for more margin.
- Gating fill control's write data and address costs 0.089 mW. Leaving those
  72 flip-flops to their multiplexers was not tried.
- ``make readback-lp`` fails one comparison, reported above. Its cause is
  traced; no change to the layout or the check was made for it.
- The changes of layout 2 were judged on the routed layout. The estimate after
  the tree was run on both layouts only afterwards.
- The derivative's SRAM hold fault target was run again on commit
  ``57a0ae3``, on a rebuilt derivative layout whose views equal those of
  ``runs/release-1.4.sha256``, after its damage was changed to take every
  delay cell off the write data inputs. The damage took 101 hold delay cells
  off the way to 630 SRAM data inputs and routed 63 nets again with no
  violation; the check then failed ``A_DIN`` alone, at -0.294 ns (fast) and
  -0.672 ns (slow), as the target requires (``make 4k-check-sram-hold-fault``).
