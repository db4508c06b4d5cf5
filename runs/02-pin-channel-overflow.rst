Pin channel overflow
====================

The first global route overflowed by 1,292 tracks (1.4% of the die over
capacity), all in the west column's second pin channel (y 448 to 528 um) and
its mouth onto the spine. This was the risk of the design review's finding
DR-9.

Cause
-----

The placer had put 1,297 cells of the fill side's bank-tag logic (bank width,
border, complete and last bits, and the write selects), 175 of its flip-flops and
418 buffers into that channel. 268 nets then crossed the middle of the channel
on 256 tracks.

Fix
---

Fencing the fill side's registers into the west strip made it worse: the strip
reached 205% and the estimate 8,422 tracks over. Soft placement blockages over
the middle of each channel, which keep three rows beside each SRAM for the
capture flip-flops, ties and multiplexers, moved the tag logic to the spine. The
change is in ``flow/floorplan.tcl``.

=====================  ===================  ==================  =================
Floorplan              placement estimate   global route        channel 2 middle
=====================  ===================  ==================  =================
before                 1,303 over           1,292 over          268 nets, 256 tracks
fence to west strip    8,422 over           not routed          
soft blockages         184 over             496 over reserves   159 nets, 256 tracks
=====================  ===================  ==================  =================

What remains over capacity is over the pin-access reserves only (65% of Metal2
and 50% of Metal3 held back). Every such edge keeps free tracks, and a global
route without the reserves has no overflow at all. A detailed route of a global
route 332 tracks over the reserves ended with no violation (472 markers at its
first pass, none at its fifth). The flow therefore stops before the detailed
route only when a global route on all tracks overflows or setup misses by more
than 0.1 ns, and it writes the overflow above the reserves to
``build/route/reports/overflow.rpt``. Lowering the reserves to 0.55 and 0.4
still left 132 tracks over, so they were kept.

Spaced wires on half of the clock tree's levels raised the overflow above the
reserves from 212 to 496 tracks, in the north band and at the channel mouths.
Only the root clock nets keep the spaced rule (332 tracks).

In the run of record (commit ``c8eda38``) the pin channels' mouths on the spine
carry 91% and 109% (west column) and 95% and 84% (east column) of the 256 tracks
left by the reserves, which is 61% to 73% of the 380 physical tracks. Above the
reserves 575 tracks remain over (Metal2 44, Metal3 407, Metal4 9, Metal5 115),
worst at the spine end of the west column's second channel.
