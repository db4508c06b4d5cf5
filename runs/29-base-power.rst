Power of the base by class, unit and register group
===================================================

The low-power revision ``lbuf_lp`` must bring sign-off's ``power_mw`` on the
workload from the base's figure to at most 56.0 mW. To show where the base's
power goes before anything changes, the figure of the sign-off power check of
the base at commit ``f8440c4``, run base-power, is split by cell class, by unit
and by register group. The run gave 58.286 mW over the 47,154.8 ns of the
workload at 7.299 ns, with 100% of its 143,628 pins annotated, and ended
SIGNOFF PARTIAL because only the power check ran. The split is computed by
``make power-groups POWER_SIGNOFF=build/signoff/lbuf_power``, which reads the
run's folder with ``build/final/lbuf.v`` and ``build/final/lbuf.def`` and
writes ``build/power/lbuf_power.groups.rpt``. Every figure below is read from
that report or from the estimates named with it.

Method
------

Sign-off's per-instance table gives the power of each of the 170,887 instances
of the final layout at the typical corner with its extracted parasitics, and
its rows add up to ``power_mw``. The report puts each
instance into exactly one class by the name that its stage of the flow gives it
and by its master, and it stops on an instance that fits no class or two. The
DEF must be the one that the sign-off run hashed, and its components must be
exactly the instances of the table.

A unit is the top-level name of the RTL's hierarchy. A register group holds the
flip-flops of one unit that load under the same enable, as the table in
``flow/power_groups.py`` lists them from the RTL, and every flip-flop of the
netlist must fall into exactly one group. The report traces each clock from its
port and from each gate's output through the tree, so a gate that clocks one
group alone is charged to that group with the buffers below it.

The duty of a gated group is the static probability of its gate's enable pin in
sign-off's activity. The netlist keeps no net for the enables in the registers'
data paths (``taken && taken_new``, for example), so their duty is counted in a
simulation of the same workload on the RTL, at the same period and over the
same time. On the 25 clock gates of the RTL both sources give the same duty to
within 0.01 percentage points. A duty is the share of the group's clock cycles
over the whole workload, and the gated branches ``clk_write``, ``clk_bank`` and
``clk_load`` count the cycles of ``clk_core``.

Cell classes
------------

Flip-flops and SRAMs take 69.6% of the power, and the clock tree's 1,298
buffers another 11.2%.

===================================  =======  ===========  ============  ========  ======
Class                                Cells    Internal mW  Switching mW  Total mW  Share
===================================  =======  ===========  ============  ========  ======
Flip-flops                           5,989    20.618       2.250         22.872    39.2%
SRAMs                                10       17.639       0.044         17.685    30.3%
Clock gates of the RTL               25       0.054        0.013         0.068     0.1%
Clock gates from synthesis           0        0.000        0.000         0.000     0.0%
Clock tree leaf buffers              1,065    2.268        2.103         4.371     7.5%
Clock tree upper buffers             233      0.994        1.180         2.174     3.7%
Buffers below the synthesis gates    0        0.000        0.000         0.000     0.0%
Slew repair buffers                  4,341    0.379        2.454         2.834     4.9%
Timing repair buffers and inverters  3,473    0.246        1.844         2.091     3.6%
Hold buffers and delay cells         431      0.140        0.051         0.191     0.3%
Port and other buffers               3,243    0.233        0.470         0.704     1.2%
Logic from synthesis                 19,482   1.290        4.004         5.296     9.1%
Fill, tap, spare and tie cells       132,595  0.000        0.000         0.000     0.0%
Total                                170,887                             58.286    100.0%
===================================  =======  ===========  ============  ========  ======

Units
-----

The named cells of each unit take the power below. The synthesized logic, the
tree and the repair and port cells have no unit in their names and are listed
by class.

============================================  =======  =============  ========  ========  ========  ========
Unit                                          Cells    Flip-flops mW  Gates mW  SRAMs mW  Other mW  Total mW
============================================  =======  =============  ========  ========  ========  ========
load unit                                     302      1.606          0.000     0.000     0.000     1.606
fill control                                  295      1.067          0.000     0.000     0.000     1.067
fill FIFO                                     1,096    1.483          0.018     0.000     0.000     1.501
banks                                         1,170    1.859          0.023     17.685    0.000     19.567
rotate-merge                                  577      3.229          0.003     0.000     0.000     3.232
window shifter                                1,153    5.885          0.004     0.000     0.000     5.889
output buffer                                 2,309    7.086          0.005     0.000     0.000     7.091
register block                                206      0.632          0.000     0.000     0.000     0.632
reset synchronizers                           9        0.025          0.000     0.000     0.000     0.025
root clock gates                              3        0.000          0.015     0.000     0.000     0.015
Clock tree leaf buffers, no unit              1,065    0.000          0.000     0.000     4.371     4.371
Clock tree upper buffers, no unit             233      0.000          0.000     0.000     2.174     2.174
Slew repair buffers, no unit                  4,341    0.000          0.000     0.000     2.834     2.834
Timing repair buffers and inverters, no unit  3,473    0.000          0.000     0.000     2.091     2.091
Hold buffers and delay cells, no unit         431      0.000          0.000     0.000     0.191     0.191
Port and other buffers, no unit               3,243    0.000          0.000     0.000     0.704     0.704
Logic from synthesis, no unit                 19,482   0.000          0.000     0.000     5.296     5.296
Fill, tap, spare and tie cells, no unit       131,499  0.000          0.000     0.000     0.000     0.000
============================================  =======  =============  ========  ========  ========  ========

The flat logic, repair, hold and port buffer cells take the unit of the named
cells around them, through their nets. Where the named cells that drive a cell
and the named cells that it drives belong to two units, the cell is counted for
the pair, in the direction of the data. This is an attribution by neighbours,
not by the RTL. Pairs under 0.05 mW are summed in the last row.

====================================  =====  ========
Unit or pair of units                 Cells  Total mW
====================================  =====  ========
load unit                             1,595  0.202
fill control                          1,006  0.080
fill FIFO                             262    0.203
banks                                 7      0.003
rotate-merge                          16     0.014
window shifter                        9      0.010
output buffer                         4,215  1.910
register block                        546    0.001
reset synchronizers                   18     0.000
from banks to rotate-merge            5,794  2.501
from window shifter to output buffer  5,200  2.144
from fill control to banks            1,400  1.759
from rotate-merge to output buffer    2,301  1.050
from load unit to output buffer       3,504  0.540
from rotate-merge to window shifter   210    0.412
from load unit to banks               185    0.104
from fill FIFO to fill control        595    0.103
from load unit to rotate-merge        1,705  0.051
16 other pairs of units               488    0.026
====================================  =====  ========

Register groups
---------------

===================  ============================  ==========  ==========================================================================  ======  =============  ========  ========
Unit                 Group                         Flip-flops  Load enable                                                                 Duty    Flip-flops mW  Gates mW  Total mW
===================  ============================  ==========  ==========================================================================  ======  =============  ========  ========
load unit            look-ahead                    8           ``accept && !line_open``                                                    0.17%   0.039                    0.039
load unit            line context and frame count  60          ``taken && taken_new``                                                      0.17%   0.314                    0.314
load unit            run                           13          ``taken && taken_run``                                                      2.7%    0.062                    0.062
load unit            read slot and its previous    30          ``advance || swap``                                                         100.0%  0.155                    0.155
load unit            read address                  10          ``advance && slot_valid || swap``                                           48.6%   0.063                    0.063
load unit            stage valid and push flags    23          ``advance``                                                                 100.0%  0.117                    0.117
load unit            sample stage                  23          ``advance && a_valid``                                                      48.6%   0.122                    0.122
load unit            pending release               10          ``advance && a_valid && a_end``                                             0.17%   0.055                    0.055
load unit            capture stage                 57          ``advance && s_valid``                                                      48.6%   0.304                    0.304
load unit            merge stage                   12          ``advance && c_valid``                                                      48.6%   0.070                    0.070
load unit            every cycle                   53          loads every cycle                                                           100.0%  0.305                    0.305
fill control         write strobe                  1           loads every cycle                                                           100.0%  0.010                    0.010
fill control         padding                       1           ``link_down || row_done || short_row``                                      0.28%   0.006                    0.006
fill control         write data and address        72          ``write``                                                                   43.6%   0.349                    0.349
fill control         write select                  10          every cycle of ``clk_write``                                                59.9%   0.038                    0.038
fill control         row configuration             27          ``!link_down && pop_start && latch``                                        0.03%   0.094                    0.094
fill control         row state                     24          ``link_down || pop_start || row_done || long_row || pop_drop && fifo_eol``  0.45%   0.079                    0.079
fill control         bank tags                     140         ``pop_start || cut``                                                        0.17%   0.429                    0.429
fill control         bank states                   20          ``pop_start || row_done || link_down || release_banks != 10'd0``            0.53%   0.061                    0.061
fill FIFO            entries                       520         ``write && write_binary[2:0] == i``, a gate each                            7.5%    1.225          0.144     1.368
fill FIFO            fill side                     22          loads every cycle                                                           100.0%  0.102                    0.102
fill FIFO            read pointer                  8           ``flushing || read_pop``                                                    43.7%   0.051                    0.051
fill FIFO            core side                     18          loads every cycle                                                           100.0%  0.106                    0.106
banks                capture                       640         ``capture_enable[k]``, a gate each                                          25.6%   1.859          0.548     2.407
rotate-merge         merged rows                   576         ``merge_advance``                                                           48.6%   3.229          0.701     3.930
window shifter       history                       1,152       ``shift``                                                                   48.6%   5.885          1.323     7.208
output buffer        entry 0                       1,152       ``load[0]``                                                                 43.1%   5.470          1.182     6.652
output buffer        entry 1                       1,152       ``load[1]``                                                                 0.00%   1.597          0.001     1.599
output buffer        valid and stall               3           loads every cycle                                                           100.0%  0.019                    0.019
register block       held request                  25          ``start``                                                                   0.55%   0.054                    0.054
register block       port handshake                34          ``start || request && done_sync || reg_ack && !reg_req``                    1.7%    0.073                    0.073
register block       done synchronizer             2           loads every cycle                                                           100.0%  0.004                    0.004
register block       configuration                 30          ``write_access``                                                            0.11%   0.176                    0.176
register block       read hold                     32          ``access && !held_write``                                                   0.09%   0.188                    0.188
register block       cut count                     16          ``cut_report``                                                              0.00%   0.094                    0.094
register block       core every cycle              7           loads every cycle                                                           100.0%  0.042                    0.042
reset synchronizers  release chains                6           loads every cycle                                                           100.0%  0.025                    0.025
Total                                              5,989                                                                                           22.872         3.899     26.772
===================  ============================  ==========  ==========================================================================  ======  =============  ========  ========

The six groups behind gates of the RTL hold 5,192 of the 5,989 flip-flops and
take 23.164 mW with their gates and buffers. The other 797 flip-flops hang on
``clk_core``, ``clk_fill`` or ``clk_reg`` directly or on the shared gate
``u_gate_write``. Of these, the 14 groups whose enable is high in less than 3%
of the cycles hold 440 flip-flops and take 1.726 mW, and that is where gates
inferred by synthesis save the most. The load unit's pipeline never stalls in the
workload, so ``advance`` is high in every cycle.

Entry 1 of the output buffer never loads in the workload, yet its 1,152
flip-flops take 1.597 mW. Its clock stands still, so that power comes from the
transitions at their data and scan inputs.

The tree buffers that hang directly on the clock ports are charged to no group.
On ``clk_core`` these are 111 buffers at 1.447 mW, which clock 417 flip-flops
and the three root gates. The 65 buffers below ``u_gate_write`` (0.487 mW) and
the 38 below ``u_gate_bank`` (0.517 mW) are shared by several groups and stand
only in the report's gate table.

Estimate against sign-off
-------------------------

``make power-estimate`` runs the locked testbench's workload on a netlist with
the project's simulator, writes the activity of every pin as SAIF, and has
OpenROAD report the power of each instance at the typical corner. A placed DEF
gets placement parasitics (``estimate_parasitics -placement``), and the
synthesized netlist gets none. The same report is then written from its table.

On the base, the estimate of the final layout is 1.262 mW (2.2%) under
sign-off's figure, and nearly all of the difference is in the clock tree, whose
wires the placement estimate takes shorter than extraction. The estimate after
the tree (``build/cts/lbuf.def`` and ``lbuf.v``) is within 0.03 mW of the final
layout's. The synthesized netlist has no tree, no repair and no wires, so its
estimate is useful only against another synthesized netlist.

===================================  ========  ==============  ==============  ================
Class                                Sign-off  Final layout    After the tree  Synthesis
===================================  ========  ==============  ==============  ================
Flip-flops                           22.872    22.834          22.834          20.112
SRAMs                                17.685    17.641          17.641          17.641
Clock gates of the RTL               0.068     0.068           0.068           0.965
Clock tree leaf buffers              4.371     3.669           3.669           0.000
Clock tree upper buffers             2.174     1.496           1.496           0.000
Slew repair buffers                  2.834     2.896           2.896           0.000
Timing repair buffers and inverters  2.091     2.063           2.062           0.000
Hold buffers and delay cells         0.191     0.195           0.160           0.000
Port and other buffers               0.704     0.751           0.760           0.000
Logic from synthesis                 5.296     5.411           5.411           2.899
Total                                58.286    57.024          56.997          41.617
Difference from sign-off                       -1.262 (-2.2%)  -1.289 (-2.2%)  -16.669 (-28.6%)
===================================  ========  ==============  ==============  ================

Figures in mW, all at the typical corner. The final layout's estimate leaves
0.3% of the pins without activity from the simulation, because 1,604 nets are
unknown for part of the run after reset.

Revision against the base
-------------------------

The revision's synthesized netlist and its layout after the tree, as the flow
had built them at the time of this run, were estimated the same way and
compared with the base's estimates with ``make power-compare``. The netlists'
SHA-256 begin with ``a77b72e6`` (synthesis) and ``d83659c5`` (after the tree,
with the DEF ``c20e5f0e``). Synthesis inferred 73 clock gates. Figures in mW,
by class:

===================================  ===============  ===================  ======  ====================  ========================  ======
Class                                Base, synthesis  Revision, synthesis  Change  Base, after the tree  Revision, after the tree  Change
===================================  ===============  ===================  ======  ====================  ========================  ======
Flip-flops                           20.112           18.077               -2.035  22.834                22.150                    -0.684
Clock gates of the RTL               0.965            0.901                -0.064  0.068                 0.070                     +0.002
Clock gates from synthesis           0.000            0.263                +0.263  0.000                 0.203                     +0.203
Clock tree leaf buffers              0.000            0.000                +0.000  3.669                 3.216                     -0.453
Clock tree upper buffers             0.000            0.000                +0.000  1.496                 1.547                     +0.051
Slew repair buffers                  0.000            0.000                +0.000  2.896                 2.012                     -0.884
Timing repair buffers and inverters  0.000            0.000                +0.000  2.062                 1.407                     -0.656
Hold buffers and delay cells         0.000            0.000                +0.000  0.160                 0.170                     +0.010
Port and other buffers               0.000            0.000                +0.000  0.760                 0.822                     +0.061
Logic from synthesis                 2.899            2.856                -0.043  5.411                 5.438                     +0.027
Total                                41.617           39.739               -1.878  56.997                54.676                    -2.322
===================================  ===============  ===================  ======  ====================  ========================  ======

The groups whose figure changed by 0.03 mW or more, in mW:

==============  ============================  ======  ===============  ===================  ======  ====================  ========================  ======
Unit            Group                         Duty    Base, synthesis  Revision, synthesis  Change  Base, after the tree  Revision, after the tree  Change
==============  ============================  ======  ===============  ===================  ======  ====================  ========================  ======
load unit       line context and frame count  0.17%   0.463            0.018                -0.445  0.318                 0.018                     -0.301
load unit       run                           2.7%    0.103            0.015                -0.088  0.063                 0.033                     -0.030
load unit       read slot and its previous    100.0%  0.238            0.273                +0.035  0.158                 0.227                     +0.069
load unit       stage valid and push flags    100.0%  0.182            0.205                +0.023  0.118                 0.158                     +0.039
load unit       sample stage                  48.6%   0.176            0.112                -0.064  0.124                 0.094                     -0.029
load unit       pending release               0.17%   0.075            0.004                -0.070  0.056                 0.004                     -0.052
load unit       capture stage                 48.6%   0.433            0.253                -0.180  0.309                 0.221                     -0.088
load unit       merge stage                   48.6%   0.092            0.055                -0.037  0.071                 0.054                     -0.017
fill control    write data and address        43.6%   0.473            0.439                -0.034  0.353                 0.426                     +0.072
fill control    row configuration             0.03%   0.121            0.005                -0.116  0.096                 0.009                     -0.087
fill control    row state                     0.45%   0.109            0.041                -0.068  0.080                 0.028                     -0.053
fill control    bank tags                     0.17%   0.682            0.115                -0.567  0.436                 0.096                     -0.340
banks           capture                       25.6%   1.864            1.879                +0.015  1.905                 2.072                     +0.167
rotate-merge    merged rows                   48.6%   3.124            3.125                +0.001  3.848                 4.021                     +0.173
window shifter  history                       48.6%   4.863            4.861                -0.002  7.085                 6.998                     -0.087
output buffer   entry 0                       43.1%   4.957            4.956                -0.001  6.635                 6.867                     +0.232
register block  cut count                     0.00%   0.118            0.004                -0.113  0.096                 0.004                     -0.092
==============  ============================  ======  ===============  ===================  ======  ====================  ========================  ======

The inferred gates take the 14 groups with a duty under 3% down by 1.468 mW at
synthesis and by 0.953 mW after the tree. After the tree, groups that load in
every cycle or in about half of them, and the groups behind the gates of the
RTL, rose by up to 0.232 mW each. The revision saves 0.684 mW in the
flip-flops, 0.453 mW in the leaf buffers and 1.540 mW in the slew and timing
repair cells, and its estimate is 2.322 mW under the base's. If the base's
offset of 1.289 mW between its estimate after the tree and sign-off held for the
revision, the revision would reach about 55.97 mW, which is too close to the
56.0 mW goal for an estimate to decide.

Not covered
-----------

- The revision was not signed off here, and its figures are estimates of
  netlists that the flow was still rebuilding.
- Glitch power is left out everywhere, since sign-off's run and the own
  simulations are without cell delays.
- Duties are over the whole workload, reset and idle window included. No duty
  of the full-load window alone was computed.
- The duty of the bank tags and bank states is that of any bank loading. A
  bank's own flip-flops load in only some of those cycles, and no duty of a
  single bank was counted.
- The attribution of flat cells to units by their neighbours is a heuristic,
  and 21,382 flat cells with 8.691 mW fall between two units.
- The revision's final layout was not estimated.
