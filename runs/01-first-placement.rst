First placement of the full RTL
===============================

The first pass of the full-size RTL through synthesis, scan insertion and
placement decided the outline and showed whether the RTL needed new pipeline
stages. The run used ``make place`` on the RTL as it stood before commit
``fec5ef9``, which adds two later changes (the fill control's tag writes and the
top level), with the floorplan scripts before the pin-channel blockages of
commit ``c8eda38`` (see the record of the pin-channel overflow).

Outline
-------

The scan-inserted netlist held about 568,700 um2 of standard cells beside
931,800 um2 of SRAM. At 46% starting utilization, twice as wide as tall, that
gives a core of 2,575.2 by 1,277.6 um (338 rows of 3.78 um) and a die of
2,595.6 by 1,297.8 um. The floorplan check on the stitched DEF read a starting
utilization of 45.6%.

Timing and congestion
---------------------

Placed timing at the slow corner, with scan flip-flops, clock gates, 5% derates,
3% uncertainty and ideal clocks, met the period with margin, with the north
ports held to the ECO budgets (50% and 55%).

========================================  ==============
Path                                      Slack
========================================  ==============
worst setup, north ports at ECO budgets   +1.06 ns
north inputs at base budgets              +1.79 ns
north outputs at base budgets             +2.24 ns
SRAM read to capture flops                +1.33 ns
into the SRAM pins                        +1.48 ns
capture flops to rotate-merge register    +2.15 ns
reset recovery                            +0.77 ns
hold into the SRAM pins (ideal clocks)    -0.59 ns
========================================  ==============

The target of this stage was a worst setup slack no worse than -0.365 ns (5% of
the period), so no RTL path needed another stage. The closest path ran from
``ld_cmd_start_px`` through 19 gate levels into the load unit's read enables.
The global-route estimate had 1.5% of the die over capacity, worst (111%) in the
middle of the north band.

Fixes made during the run
-------------------------

The SRAM constant pins first had one tie net spanning the die. Each pin now has a
tie cell, and up to eight neighbouring pins share one (about 520 cells). The
capture flip-flops drifted away from their SRAMs, past the 64 fF limit of the
read data pins, so the floorplan pins each one in the two rows beside the pin that
drives it. The placer's own buffering built chains of dozens of buffers on the
reset and scan-enable nets, so it was turned off and those trees come from the
design repair. Fencing the fill logic into the west strip, as the plan draws it,
raised the congestion estimate to 6.9% of the die over capacity, so the fill
logic is left free.

Cell counts
-----------

=====================================  =======
Stage                                  Cells
=====================================  =======
synthesis                              29,325
synthesis, without buffers and ties    26,808
detailed placement                     35,447
=====================================  =======

The count is above the plan's 32,000 mostly because of about 5,000 buffers for
the library's fanout limit of 8 and 1,330 port buffers. The window shifter
(9,462 cells alone) and rotate-merge (6,947) are also about 1.8 times the
plan's estimates, since synthesis maps every multiplexer into and-or-invert
cells. Their area is close to the plan's share.
