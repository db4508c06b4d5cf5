Floorplan of the 4,096-pixel derivative
=======================================

The derivative's SRAMs are 72.56 um taller than the base's, so with the base's
column pattern the north band shrinks from 523.74 to 387.74 um for the same
shifter, output buffer and 1,171 north pins. The floorplan was therefore judged
at a global route of the placement before any later stage, against three other
arrangements that keep the data flow. Each was built once with ``make
4k-place-figures``, on 4 threads, from the derivative's RTL before it was
committed (30,066 cells from synthesis), and then taken through the clock tree
with ``make 4k-cts-figures``. No route stage ran.

=============  ==================================================================
Arrangement    Floorplan
=============  ==================================================================
planned        pin channels of 80 um, north band 387.74 um
``narrow``     pin channels of 64 um, north band 419.74 um
wide           pin channels of 96 um, north band 355.74 um
``spine``      80 um channels, and global placement fills the north band to at
               most 22%, which moves part of the shifter and the output buffer
               into the spine
=============  ==================================================================

Outline and cells
-----------------

The scan-inserted netlist holds 579,977 um2 of standard cells in 28,449 cells
beside 1,501,024 um2 of SRAM, which gives 398 rows and a die of 3,049.2 by
1,524.6 um at a starting utilization of 45.7% (lbuf_4k layout, section
Outline). Synthesis gives 30,066 cells, 27,363 of them neither buffers nor
ties, with 6,010 flip-flops in eight chains. The floorplan removes the buffers
of synthesis, and placement adds the trees, port buffers and repairs.

===================================  ===========  ======  ======  =======
Stage (planned arrangement)          Synthesis    Scan    Placed  Tree
===================================  ===========  ======  ======  =======
cells, SRAMs included                30,066       28,459  39,447  41,113
===================================  ===========  ======  ======  =======

Congestion
----------

The figures come from two global routes of the placement, on every track and
with the route stage's reserves on Metal2 and Metal3. None of the four
overflows on every track. Above the reserves the router reports:

=====================  =======  ========  ======  =======
Overflow (tracks)      planned  narrow    wide    spine
=====================  =======  ========  ======  =======
whole die, placed      993      4,286     423     1,011
Metal2                 115      379       24      609
Metal3                 676      3,132     307     203
Metal4                 15       57        5       145
Metal5                 187      718       87      54
north band             0        3         0       0
pin channels           825      3,487     379     241
west strip             119      224       24      707
whole die, after tree  1,151    5,723     585     1,299
north band, tree       0        5         0       0
=====================  =======  ========  ======  =======

=================================  ===========  ===========  ===========  ===========
North band, route on every track   planned      narrow       wide         spine
=================================  ===========  ===========  ===========  ===========
horizontal tracks taken            19.6%        19.0%        21.9%        12.7%
vertical tracks taken              19.9%        19.0%        20.5%        19.1%
worst vertical cut, horizontal     42.9%        40.0%        49.0%        39.4%
wires against tracks               (804/1,876)  (805/2,014)  (852/1,740)  (739/1,876)
=================================  ===========  ===========  ===========  ===========

The worst cut lies at x 1,041 um in every arrangement, where the west column's
east edge meets the band. No gcell of the band has 90% of its tracks taken,
except 6 in the ``spine`` trial, at placement. The base, placed by the same flow
in a folder of its own, reads 873 tracks above the reserves, 1 of them in its
band, and 18.2% of the band's horizontal tracks.

The north band is not the tight region of any arrangement at placement or
after the tree. The pin channels carry 83% of the overflow in the planned
arrangement, and their overflow follows their height: 3,487, 825 and 379
tracks at 64, 80 and 96 um. The ``spine`` trial empties the band to 12.7% but
pulls output buffer flip-flops into the spine. The west strip, where the fill
FIFO is fenced alike in all four, overflows by 24 to 707 tracks, mostly
vertical, and that spread was not traced further. The planned arrangement
placed once without the fence put the FIFO in the same corner, with 1,151
tracks above the reserves (1 in the west strip) against 993.

.. image:: 4k_placed.png
   :width: 100%

.. image:: 4k_congestion_80.png
   :width: 100%

.. image:: 4k_congestion_96.png
   :width: 100%

The pictures show the planned placement by unit and the congestion maps of
the planned and the ``wide`` arrangement, drawn by ``flow/unit_picture.py``
and ``flow/congestion_map.py`` with ``make 4k-record-pictures`` at commit
``5dd5ccf``. A gcell is
coloured by the share of its tracks that wires and blockages take in its worse
direction on the route on every track.

Timing at placement
-------------------

Placed timing is read at the slow corner with ideal clocks, 5% derates and the
next stepping's port budgets (``make 4k-place-figures``). Slacks in ns, with
the failing endpoints in parentheses.

==================  ===============  ===============  ===============  ===============
Class               planned          narrow           wide             spine
==================  ===============  ===============  ===============  ===============
SRAM read           -0.008 (640)     -0.008 (640)     -0.008 (640)     -0.008 (640)
SRAM read, tree     -0.154 (320)     -0.114 (560)     -0.178 (506)     -0.124 (568)
strip controls      +0.760           +1.134           +0.760           +0.796
core reset release  +0.533           +1.771           +1.616           +1.673
read address        +3.975           +4.713           +4.397           +4.599
SRAM write side     +2.673           +2.719           +1.762           +2.474
root gate enables   +3.576           +3.764           +3.689           +3.292
port paths          +0.168           +0.299           +0.189           +0.160
crossings           +2.990           +2.473           +2.744           +3.538
other               +0.892           +0.742           +0.823           +0.841
==================  ===============  ===============  ===============  ===============

The SRAM read misses by the same 0.008 ns in all four, since every capture
flip-flop sits within 19.7 um of its read data pin and the path holds no other
cell::

     1    0.006    0.071    6.754    6.754 ^ g_bank[2].u_bank.u_sram.u_macro/A_DOUT[15] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                           -0.219    7.080   clock uncertainty
                           -0.333    6.747   library setup time
                                    -0.008   slack (VIOLATED)

After the base's clock tree the planned arrangement misses the read by 0.154 ns
on the 320 capture flip-flops whose SRAM clock pin arrives later than the
register mean, close to the -0.15 ns estimated for the derivative. The
derivative's clock plan delays each bank's capture flip-flops after its SRAM
clock pin, and that is not built yet. The tree itself passes the clock tree and
SRAM hold checks in all four: ``clk_core`` insertion 2.035 to 2.210 ns and skew
0.115 to 0.134 ns. The port paths keep +0.002 to +0.149 ns after the tree, at
the ``ld_cmd_start_px`` inputs, where the ECO revision kept +0.338 ns. In the
``narrow`` trial one path of fill control misses by 0.089 ns after the tree.

Decision
--------

Pin channels of 96 um halve the overflow above the reserves, from 993
to 423 tracks at placement and from 1,151 to 585 after the tree, where it sits,
in the channels. The north band that they leave, 355.74 um, still has no
overflow and takes 21.9% of its horizontal tracks, 49% at its worst cut. Its
slacks after the tree are lower on the port paths (+0.002 against +0.143 ns) and
the strip controls (+0.401 against +0.682 ns), differences of the size that
separate any two of these single runs, and no class fails but the SRAM read. The
planned 80 um channels read about the base's overflow at placement (993 against
873), which the base's route cleared, so they remain a workable fallback.
Narrower channels move the overflow into the channels fourfold, and bounding the
band's density scatters the output buffer for a band that did not need room.
The derivative therefore takes the 96 um channels, which ``flow/settings_4k.tcl``
sets. The trial arrangements were built with ``ARRANGEMENT`` at commit
``5dd5ccf``, and their settings and targets were removed once the closure
layout was chosen, so the figures above stand as that commit made them. They
were made while the planned
arrangement was the default in ``build/4k`` and the wide one was a trial, with
the flow's nominal timing; the derivative's flow now times at sign-off's RC
corners (run record Flow timing against sign-off's).

What was not checked
--------------------

* Each arrangement was placed once, so differences of a few tenths of a
  nanosecond or of a hundred tracks may be scatter.
* No route stage ran, so hold repair, antenna diodes and the detailed route
  on the band and the channels are not seen. The run record Pin channel
  overflow names the north band and the channel mouths as the places where
  the tree's spaced wires added overflow.
* ``make check-floorplan`` holds the base's SRAM and pin edges and was not
  run on the derivative.
* The equivalence of the derivative's netlists to its RTL was not checked.

The base's route stage counts its overflow as usage less capacity from the
congestion report. In the ``narrow`` trial 554 places of that report give less
usage than capacity and still a congestion, and that sum read 1,957 tracks
against the router's 4,286. The derivative's figures add the report's
congestion instead, and ``make 4k-place-figures`` fails when they differ from
the router's table, which ``make 4k-place-figures-fault`` shows on a report one
track off. A route stage of the base read 971 above the reserves against 992
in the router's table.
