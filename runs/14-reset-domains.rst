Reset domains, frame cuts and the load margin
=============================================

A reading of the reset and frame handling as built, and of the signed-off
design at commit ``8f291db``, gave DR-19 to DR-22 and R1 to R4 of the design
review. The RTL changes are in commits ``d314210``, ``63ce1da`` and
``e4705f5``, the flow change in ``ec4afa2``, and the tests in ``d6a0afd`` and
``1e7e717``. Both revisions were then closed again from the new RTL.

Reset crossings
---------------

``make check-reset-crossing`` now traces, for each of the three resets, the
flip-flops that it clears to registers, clock gates and SRAMs of the other
clocks that it does not clear. On the netlist of the RTL before this round::

    FAIL rst_core_n: u_regs.read_hold[*] -> u_regs.reg_rdata[*]/D: 32 paths
    FAIL rst_reg_n: u_regs.held_data[*] -> u_regs.line_words[*]/D: 9 paths
    FAIL rst_reg_n: u_regs.done -> u_regs.line_words[*]/D: 9 paths
    check-reset-crossing: FAIL, rst_fill_n 0 paths, rst_core_n 32 paths and
    rst_reg_n 360 paths, 0 of the paths into synchronizer first stages

The held request and the core side of the register handshake lost their
resets, the link reset went, and the register side's ``done`` synchronizer
now resets to busy. On the new netlist::

    check-reset-crossing: PASS, no path from the flip-flops that each reset
    clears (rst_fill_n 24, rst_core_n 5371 and rst_reg_n 38) reaches a
    register, clock gate or SRAM of another clock that the same reset does
    not clear, 32 allowed paths listed

The 32 allowed paths run from the FIFO's write pointer into the entries' clock
gates, which the core reset also empties.

Load margin at the ECO budget
-----------------------------

The worst load input at the ECO's 50% ran from ``ld_cmd_start_px[5]`` to
``a_word[7]`` through three hold delay cells, 1.56 ns at the slow corner, one
of them on the port's shared segment. At the routed stage these paths held
0.26 ns and more of hold slack at the fast corner without the cells. Hold
repair at the global routes had timed the ports against a reference register
that the constraints chose before any wire was estimated. The stage now reads
the constraints again after the estimate, and hold repair keeps 0.2 ns of
setup slack on the paths it delays.

::

    before (767f71c, ECO layout, slow corner)
      3.650  5.691 v ld_cmd_start_px[5] (in)
      0.348  6.039 v hold78577/X (sg13g2_dlygate4sd2_1)
      ...
      0.592  7.536 ^ hold78563/X (sg13g2_dlygate4sd3_1)
      ...
      0.616  8.458 ^ hold78572/X (sg13g2_dlygate4sd3_1)
             8.553   data required time
             0.096   slack (MET)

    after (e4705f5 with ec4afa2, ECO layout, slow corner)
      3.650  5.560 v input external delay
      0.148  6.020 ^ remap66703/Y (sg13g2_nor2_1)
      ...
      0.122  7.076 ^ _45950_/Y (sg13g2_nand4_1)
             8.495   data required time
             1.418   slack (MET)

The worst load input is now ``ld_cmd_start_px[2]`` to ``a_enable[0]`` at
+0.338 ns, and the load inputs' hold at the fast corner is +0.095 ns. No
budget changed.

Before and after
----------------

=================================  ================  ================
Figure                             ``767f71c``       ``e4705f5``
=================================  ================  ================
synthesized cells (flip-flops)     29,535 (5,991)    29,961 (5,989)
routed cells                       38,205            38,718
clk_core insertion, skew           2.172, 0.265 ns   2.014, 0.200 ns
setup, flow (slow)                 +0.354 ns         +0.176 ns
hold, flow (fast)                  +0.100 ns         +0.106 ns
ld inputs at the ECO budget        +0.096 ns         +0.338 ns
win inputs at the ECO budget       +0.450 ns         +0.553 ns
idle over full-load power          8.4%              8.4%
starting utilization               45.8%             45.9%
global route overflow (reserves)   486               560
=================================  ================  ================

The flow's worst setup path now runs from the core reset synchronizer into
a bank's capture register, +0.176 ns. The RTL changes add 426 synthesized
cells.

Sign-off
--------

A first run of the logic, layout, decks and timing groups on the new layout,
at commit ``ec4afa2``, failed one check::

    fail reset/rst_core_n: u_reset_link.release_chain: matches no crossing that
      an earlier entry has not taken
    fail reset/rst_reg_n: u_reset_link.release_chain: matches no crossing that
      an earlier entry has not taken

Both configurations still listed the link reset's synchronizer, which the RTL
no longer has. Commit ``2896830`` dropped it, and the crossings check then
passed. Every other check of that run passed.

``full4`` is the whole run ``signoff run signoff/lbuf.toml --record`` and
``eco3`` the whole run ``signoff run signoff/lbuf_eco.toml --record``, both on
commit ``b260ee0`` with the layouts of ``make layout`` and ``make eco
eco-gds``. They ran side by side in 30 minutes.

::

    SIGNOFF PASS lbuf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lbuf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ====================  ====================
Figure                          ``full4``             ``eco3``
==============================  ====================  ====================
setup slack (func, slow)        +0.223 ns             +0.223 ns
recovery slack (func, slow)     +0.066 ns             +0.066 ns
hold slack (fast)               +0.076 ns             +0.076 ns
clock latency, skew             1.899, 0.251 ns       1.899, 0.251 ns
static IR drop, VDD and VSS     0.056%, 0.053%        0.057%, 0.053%
power, workload (typical)       58.12 mW              58.20 mW
coverage, lines and branches    100%, 99.6%           100%, 99.6%
mutants caught, all, control    27 of 30, 19 of 20    27 of 30, 19 of 20
cells moved (frozen check)                            67 of 38,708
DRC markers                     0                     0
==============================  ====================  ====================

The worst setup path runs from the load unit's strip controls
(``m_control[10]``) through the shifter into the output buffer. The sign-off
command's setup figure, +0.066 ns, is the recovery check of the core reset's
release into ``g_bank[6]``'s capture registers, which the flow timed at
+0.176 ns without the 5% derates. The worst hold path runs from
``ld_cmd_start_px[0]`` into ``taken_phase[0]``. The ECO's north ports meet
their budgets in the sdc check, which now binds them. Its worst setup path is
the base's. The mutant check's four survivors are those of ``full3``, each
listed with its reason in the specification's known limits.

``make check-floorplan``, ``check-reset-crossing``, ``check-scan``,
``check-xprop``, ``check-idle-power`` (8.4%) and ``check-north-ports`` pass on
the base layout, and ``make eco-checks`` (idle power 8.5%) on the ECO layout.
``make model`` passes in about 3 minutes.

Not done
--------

The recovery margin of the core reset's release is thin, +0.066 ns at the
slow corner, and was not worked on. The register reset sweeps cannot see a
held request that is reset, and a repeated ``FRAME_CUT`` clear after a register
reset can remove the next report (both in the specification's known limits).
Many port buffers sit far from their pins (159 port nets longer than 100 um,
``ld_cmd_start_px[0]`` 373 um), which the boundary capacitances of the views
show. No check asks for it, and it was not changed.
