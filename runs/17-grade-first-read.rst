150 MHz grade, first read
=========================

The grade builds the base's RTL with the core clock at 6.666 ns. Synthesis
reads ``constraints/clocks_150.tcl`` in place of the base's clock description,
and the layout runs the base's scripts and settings in ``build/g150``: the same
outline, SRAM places, power grid, eight scan chains and pins. The flow's own
north port targets are the grade's sign-off budgets, not the ECO budgets that
the base is built to. The placement and the tree below are those of ``make
grade-layout`` and ``make grade-timing-classes`` at commit ``7d8e6ea``. The
first sign-off timing at the end read a route built before the repair of
commit ``72d4af1``, which changed nothing before the global route.

Synthesis gave 29,686 cells, 27,072 of them neither buffers nor ties, against
29,961 and 27,317 for the base at 7.299 ns. The placement fills 48% of the
core, and ``make grade-check-floorplan`` passes.

.. image:: g150_placed.png
   :width: 100%

The placed picture is drawn by ``flow/unit_picture.py`` from
``build/g150/place/lbuf.def``. The fill FIFO sits beside bank 0 in the spine
and not in the west strip as in the base, where the ECO's south pins need it.
The grade has no ECO, so nothing holds it there.

Placed timing
-------------

Placement is timed at the slow corner with the scan flip-flops swapped in, the
clock gates in place, 5% OCV derates, 0.2 ns of setup uncertainty and ideal
clocks. The tree is then built, and hold is read at the fast corner with
propagated clocks. The root clock gates' enables are judged only there, since
an ideal clock hides the insertion delay of their launch flip-flops. Slacks in
ns; no endpoint fails in any class.

====================  =========  ===============  =============  =============
Class                 Endpoints  Setup, placed    Setup, tree    Hold, fast,
                                                                 tree
====================  =========  ===============  =============  =============
core reset release    5,409      +0.905           +0.654         +0.286
strip controls to     2,303      +1.137           +0.686         +0.289
output buffer
SRAM read to capture  640        +0.712           +0.561         +1.673
read address to SRAM  17         +4.129           +3.755         +0.197
SRAM write side       733        +2.424           +1.862         +0.132
root gate enables     3          +2.785           +0.771         +0.618
port paths            1,831      +0.938           +0.644         +0.123
crossings (6.5 ns)    180        +2.022           +2.006         not timed
other                 8,387      +1.234           +0.743         +0.108
====================  =========  ===============  =============  =============

Hold at placement, before the tree and hold repair, fails on 22 SRAM write
data pins (-0.133 ns at ``A_DIN[45]`` of bank 1), which the tree stage
repairs as in the base.

The worst placed path of the strip controls::

    u_load_unit.m_control[7]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
     2    0.066    1.017    0.871    4.434 ^ _27534_/Y (sg13g2_o21ai_1)
                   0.135    0.001    4.967 ^ u_out_buffer.g_entry[0].strip[43]$_DFF_PP0_/D
                           -0.200    6.466   clock uncertainty
                           -0.362    6.104   library setup time
                                     1.137   slack (MET)

and of the core reset release::

    u_reset_core.release_chain[1]$_DFF_PN0_/Q
          (recovery check against rising-edge clock clk_core)
                                     5.347   data arrival time
                           -0.200    6.466   clock uncertainty
                           -0.214    6.252   library recovery time
                                     0.905   slack (MET)

Against the estimates
---------------------

The plan estimated the grade's slack as the base's less 0.614 ns: -0.39 ns
for the strip controls, -0.55 ns for the reset release and about -0.40 ns for
the root gate enables. Those classes pass here with +0.69, +0.65 and +0.77 ns
after the tree. Synthesis at 6.666 ns builds the strip control path with
fewer stages: the worst placed path has 22 cells and arrives at 4.967 ns,
against 30 cells and 5.936 ns in the base at placement. The grade also places
without the ECO's north targets, which in the base hold the output buffer's
port paths to 3.07 ns. The estimate of the SRAM read (0.74 ns for wire, skew
and setup) is met with +0.56 ns after the tree. No class fails, so this run
gives no report that calls for a change of the RTL, and none was made.

Sign-off timing
---------------

``signoff run signoff/lbuf_150.toml --only timing`` on the routed layout of
this flow passed ``slack`` with a worst setup of +0.557 ns, on
``m_control[10]`` into the output buffer, and a worst hold of +0.066 ns, but
failed ``electrical`` on five clock gates' ``SCE`` pins::

    fail slew/func/slow_1p08V_125C: 5 pins over; worst
      g_bank[5].u_bank.u_capture_gate.u_cell/SCE 2.65 ns (at most 2.507)

``test_mode`` runs unbuffered from its pin to the 25 clock gates. Its
placement estimate stayed under the limit, so the repair at placement left
it, and the global routes give 3.39 ns at the east capture gates. The global
route stage now repairs slew, load and fanout whenever the global routes show
a violation (commit ``72d4af1``). It found 5 and inserted 509 buffers. The
base has none there, and its routed DEF is unchanged byte for byte. The same
sign-off step then passed every timing check, with +0.392 ns of setup (now the
reset release into bank 1's capture flip-flops) and +0.067 ns of hold. The
whole sign-off of the grade is in the record 150 MHz grade sign-off.

Not checked here: the route's detailed timing per class at the fast corner
was read from the flow's extraction, not from sign-off's.
