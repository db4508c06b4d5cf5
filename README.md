# rivoli-lbuf

`lbuf` is the sliding-window line-buffer memory of a line-scan vision processor.
It keeps the last ten image rows in ten 256x64 SRAMs, one row per SRAM, and gives
the vision DSP's eight lanes one strip of eight overlapping 9x9 windows of 8-bit
pixels in every core cycle, for lines of up to 2,048 pixels. It is one flat block
in IHP SG13G2 at 137 MHz, with an ECO revision for the next stepping's budgets, a
150 MHz speed grade of the same RTL that fits the same slot, and a metal fix
revision that changes the `FRAME_CUT` clear in the metal layers of the base's
spare cells. A derivative for 4,096-pixel lines, `lbuf_4k`, with ten 512x64
SRAMs and its own outline, has had its first full pass (4,096-pixel
derivative). The specification is
[doc/plan.rst](doc/plan.rst) and the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![Routed layout by unit](runs/lbuf_layout.png)

The routed layout of commit `583f5de` (2,595.6 by 1,297.8 um), without its
wires: the two columns of five SRAMs, the spine with the load unit and the
rotate-merge between them, the fill logic and the register port in the west
strip, and the window shifter and output buffer in the north band. The yellow
tags mark the 26 islands of spare cells. A tick on the die's edge marks each
pin in the colour of the unit that its port serves. Flip-flops take their unit
from their names. The synthesized logic and the flow's buffers are flat, so
each takes the unit of the named cells on both sides of it through its nets,
and stays grey where those belong to two units. `flow/unit_picture.py` draws it
with `make pictures`.

## Targets and results

Measured on the base revision. `full5` is the sign-off run
`signoff run signoff/lbuf.toml --record` of the layout that `make layout`
builds from commit `583f5de` and every later commit; it ended in SIGNOFF PASS.
Own checks ran on the same layout and name their make target.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 137 MHz (7.299 ns), 3% uncertainty | +0.485 ns worst setup slack (strip controls into the output buffer); +2.795 ns worst recovery (core reset into the bank capture registers) | `full5`, slack |
| Fill and register clocks | 100 MHz, 50 MHz | met (every setup item passes) | `full5`, slack |
| Hold, every corner | 50 ps uncertainty | +0.087 ns worst (fast corner, `fill_data[2]` into the FIFO) | `full5`, slack |
| Scan shift | 25 MHz on every clock port | met, +0.962 ns worst setup | `full5`, slack |
| Port budgets, base | ld 40%, win 45%, fill 45%, reg 40% | met | `full5`, slack and sdc |
| North ports at ECO budgets (base built to them) | ld 50%, win 55% | +0.786 ns worst (ld inputs) | `make check-north-ports`, `583f5de` |
| Clock skew per domain | 0.6 ns | 0.215 ns core, 0.032 ns fill, 0.007 ns register | `make layout` (`checks/clock_tree.tcl`), `583f5de` |
| Core insertion delay | 3.0 ns | 2.075 ns | `make layout` (`checks/clock_tree.tcl`), `583f5de` |
| Idle power over full-load power, standard cells | 15% | 8.4% (5.88 of 70.01 mW) | `make check-idle-power`, `583f5de` |
| Static IR drop per rail | 3% | 0.064% (0.765 mV) worst rail | `full5`, ir |
| Outline | twice as wide as tall at 46% | 2,595.6 by 1,297.8 um die (3,368,570 um2, goal at most 3,368,600), 45.9% starting utilization | `full5`, goals; `make check-floorplan`, `583f5de` |
| Pins | loads and window bus north, fill and registers west | on their sides; every signal port's first cell within 100 um of its pin | `make check-floorplan` and `final/reports/port_nets.rpt`, `583f5de` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | `full5`, routing; `make check-floorplan` |
| Line time, 2,048 pixels in one run | at most 258 cycles | 258 | `full5`, bench (workload) |
| DRC and LVS | no marker | 0 markers, LVS clean | `full5`, drc and lvs |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | `full5`, coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20) | `full5`, mutants |
| Command to first strip | at most 8 cycles | 7 | `full5`, bench (workload) |
| Spare cells | about 1% of the placed cells, every cell near an island | 416 in 26 islands (1.07% of 38,984 placed cells), every cell within 285.6 um of an island | `make place` (`place/reports/spares.rpt`), `583f5de` |
| Cells | about 32,000 planned, 64,000 ceiling | 39,950 placed and routed, 29,951 synthesized | `full5`, size |

## Status

The base, the ECO revision and the 150 MHz grade are signed off on one RTL,
with the spare cells in every layout: `full5` gave SIGNOFF PASS for the base,
`eco4b` for the ECO revision built from that base, and `grade2` for the grade.
`eco4b` is the whole run of `signoff/lbuf_eco.toml --record`, made alone with
the metal fix's run after the first run of the same layout, `eco4`, was cut
short by the machine's out-of-memory killer while four runs and CI went side
by side. The release run of 1.2.1 from a fresh clone of `2456c43` gave the
same figures and SIGNOFF PASS for all three and for the metal fix with the
release bars ([runs/23-release-1.2.1.rst](runs/23-release-1.2.1.rst)). The
project's own checks pass on all four layouts. Their record is
[runs/20-spares-and-metal-fix.rst](runs/20-spares-and-metal-fix.rst). The
other run records in [runs/](runs/) give the causes and fixes that led there.
The block is flat, so there is no hierarchy to time across.

The metal fix revision is signed off. `mfix3` is the whole run of
`signoff/lbuf_mfix.toml --record` on the fix that `make mfix` builds from the
base of `full5` (layout unchanged since `994dc9c`), with the testbench of
commit `a7358ae`: SIGNOFF PASS, 31 checks passed, faults 10 of 10. The fix
runs a copy of the locked testbench, `build/mfix/tb/lbuf_tb.sv`, which make
patches with `eco/frame_cut_restated_check.patch`. The patch restates one
check, "FRAME_CUT clear in the cycle of a report", by the fix's collision
rules. That check sends its clears without a read and expects a clear that
follows a report to remove it, which is the base's rule and the one that the
fix's interface removes by design, so the fix could never pass it (its
earlier runs `mfix1` and `mfix2` ended open on that run alone).
`make check-tb-patch` confirms that the patch changes no line outside that
check's task, and `make check-restated-runs` shows the copy failing that check
alone on the base's RTL and the locked testbench failing that check alone on
the fix's RTL (Metal fix revision).

RTL freeze was declared at commit `fec5ef9`. Every later RTL change needs a
reason from a report, a review or a failing test, written in its commit. The
changes so far answer the design review's findings DR-16 to DR-22 and R3: the
fill reset's synchronized flush, `FRAME_CUT` with its report at a cut frame's
last line, the restart of a frame without end at a new width, the register
port's resets kept in their own domains, the short fill reset, and the zero
strip of a run start past the width
([doc/design_review.rst](doc/design_review.rst)). The grade needed no RTL
change: no path class failed at its placement or after its tree (findings G1
to G4). The metal fix's RTL is a patch in `eco/` that make applies to a copy of
`rtl/`, so `rtl/` stays the base's (findings M1 to M5).

The ECO revision is built by `make eco` from the routed base
([doc/eco.rst](doc/eco.rst)).

| ECO target | Specification | Measured | Run |
|---|---|---|---|
| Fill bus | 67 pins on the west third of the south edge, clock pin stays west | x 24.8 to 246.6 um on the south edge; `clk_fill`, `rst_fill_n` west | `make eco`, `583f5de` |
| Load commands | 50% in and out | +0.785 ns worst setup (inputs, slow) | `make eco` port report, `583f5de` |
| Window bus | 55% in and out | +0.916 ns worst setup (inputs, slow) | `make eco` port report, `583f5de` |
| Port budgets in sign-off's sdc check | ld 50%, win 55% | held | `eco4b`, sdc |
| Timing, every mode and corner | the base's, with the ECO budgets | +0.485 ns worst setup (strip controls into the output buffer), +2.795 ns recovery, +0.102 ns hold (fast corner, `fill_data[2]` into the FIFO); 0.060% and 0.064% IR drop; 58.35 mW | `eco4b`, slack, ir and power |
| Clock tree | frozen | unchanged | `eco4b`, frozen |
| Cells added, resized or moved | at most 3% | 0.17% (67 moved of 39,960, none on a clock net); 0.168% in sign-off's count | `make eco`, `583f5de`; `eco4b`, frozen and goals |
| Equivalence to the unchanged RTL | proved | netlist identical to the base's; equiv and rtl pass | `eco4b`, equiv and rtl |
| Idle power over full load | 15% | 8.5% (5.94 of 70.07 mW), scan and four-state checks pass | `make eco-checks`, `583f5de` |

The ECO's north budgets are limits of the project's own, in
`signoff/lbuf_eco.limits.toml`, which `signoff/lbuf_eco.toml` includes before
the specification's limits, so that its entries for `ld_*` and `win_*` bind
first in the sign-off's sdc check. A probe configuration that reads the base
budgets fails that check, and `constraints/eco_func.sdc` passes it (run record
ECO budgets in sign-off).

## 150 MHz grade

The grade is the base revision with the core clock at 6.666 ns, built from the
same RTL on the same floorplan by `make grade-layout` in `build/g150` and signed
off by `signoff/lbuf_150.toml` with its locked limits (specification, Speed grade
at 150 MHz). Its abstract equals the base's in size, pins, layers and rectangles,
so the chip top can take either. `grade2` is the whole sign-off run of
`signoff/lbuf_150.toml --record` of the layout that `make grade-layout` builds
from commit `583f5de`, with the same spare islands, trees and port cells as the
base; it ended in SIGNOFF PASS with all nine faults caught. The own checks named
below passed on the same layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 150 MHz (6.666 ns), 0.2 ns uncertainty | +0.514 ns worst setup slack (strip controls into the output buffer); +1.708 ns worst recovery | `grade2`, slack |
| Fill, register and shift clocks | 100 MHz, 50 MHz, 25 MHz | met | `grade2`, slack |
| Hold, every corner | 50 ps uncertainty | +0.061 ns worst, in shift from `scan_in[6]` (fast corner); +0.099 ns in functional mode | `grade2`, slack |
| Port budgets | ld 40%, win 45%, fill 45%, reg 40% of their own clock | met | `grade2`, slack and sdc |
| Crossings | at most 6.5 ns | met | `grade2`, exceptions |
| Clock skew per domain | 0.6 ns | 0.212 ns core, 0.025 ns fill | `make grade-layout` (`checks/clock_tree.tcl`), `583f5de` |
| Core insertion delay | 3.0 ns | 1.952 ns | `make grade-layout` (`checks/clock_tree.tcl`), `583f5de` |
| Idle power over full-load power, standard cells, at 150 MHz | 15% | 9.1% (6.81 of 74.43 mW) | `make grade-check-idle-power`, `583f5de` |
| Static IR drop per rail | 3% | 0.079% (0.952 mV) worst rail | `grade2`, ir |
| Outline | the base's slot | 2,595.6 by 1,297.8 um (3,368,570 um2, goal 3,368,500 to 3,368,600) | `grade2`, goals |
| Pins, layers, SRAM places, grid, scan chains | the base's | abstract equal to the base's; pin table equal to release 1.1's | `make dropin-check`, `make pin-tables-grade-check`, `583f5de` |
| Line time, 2,048 pixels in one run | at most 258 cycles | 258 | `grade2`, bench (workload at 6.666 ns) and goals |
| Command to first strip | at most 8 cycles | 7 | `grade2`, bench and goals |
| DRC and LVS | no marker | 0 markers, LVS clean | `grade2`, drc and lvs |
| Scan, X after reset, reset crossings | own checks | pass | `make grade-check-scan`, `grade-check-xprop`, `grade-check-reset-crossing`, `583f5de` |
| Cells | 64,000 at most, size ratio 1.0 | 39,778 placed and routed, 29,676 synthesized | `grade2`, size |

The grade's hold margin is 6 ps lower than release 1.1's (+0.067 ns), on a
shift-mode path from a scan input that no stage of the flow repairs for hold.
The release 1.1 figures of the grade are in
[runs/19-release-1.1.rst](runs/19-release-1.1.rst).

## Metal fix revision

The metal fix revision is the routed base with the read-before-clear interlock
of `FRAME_CUT` (specification, Spare cells and the metal fix; interface,
Registers), made by `make mfix` from ten spares of island 9 by rewiring alone.
`mfix3` is the whole run of `signoff/lbuf_mfix.toml --record` on the layout
that `make mfix` builds from the base of `full5`, with the fix's testbench of
commit `a7358ae`; it ended in SIGNOFF PASS. `mfix1` is the earlier run of the
same layout with `--record` from commit `994dc9c`, whose frozen, timing and
layout figures `mfix3` repeats. The own checks named below passed on the same
layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | none added, removed, resized or moved | the base's cells in their places, fill too | `mfix3`, frozen (`base_layers`) |
| Masks | metal and via only; Metal4 and up held where the routing allows | Metal1 to Metal3, Via1 and Via2 change; Metal4, Metal5, Via3, Via4, TopVia1 and TopMetal1 unchanged | `mfix3`, frozen |
| Pins, outline, ports, clock tree | kept, the fix's flop the one exception | kept; the flop `spare_9_sdfrbpq_0` joins a core clock leaf | `mfix3`, frozen |
| Function | the fixed RTL | equivalent to the resynthesized fixed RTL; rtl passes | `mfix3`, equiv and rtl |
| Timing, every mode and corner | the base's limits | +0.485 ns worst setup, +2.795 ns recovery, +0.087 ns hold, the base's figures; every path through the fix meets them | `mfix3`, slack |
| Clock skew, insertion, idle power | the base's | 0.215 ns core skew, 2.075 ns insertion; idle 8.4% (5.89 of 70.02 mW) | `make mfix` (`checks/clock_tree.tcl`), `make mfix-checks`, `994dc9c` |
| Scan | every chain shifts; the fix's flop in a chain | chain 1 898 flops with the flag; every chain shifts its length (the fix's own chain report) | `make mfix-checks`, `994dc9c` |
| Floorplan, X after reset, reset crossings | own checks | pass, with the ten used spares counted as logic | `make mfix-checks`, `994dc9c` |
| The interlock | the erratum with different and equal counts, a blind clear, a read racing a report, a read cut short by a register reset | every check passes on the fix's RTL, its synthesized netlist and its final netlist; the base's RTL fails exactly the five checks of the interlock | `make check-frame-cut`, `check-frame-cut-netlist`, `check-frame-cut-base`, `994dc9c` |
| Testbench | the base's, with the one check that the interlock reverses restated | every run passes on the fix's RTL and on its synthesized and final netlists; the patch changes only that check's task | `mfix3`, bench and gatesim; `make check-tb-patch`, `a7358ae` |
| The restated check | fails where a clear removes an unread report | the copy on the base's RTL fails that check alone (12 errors, 11 checks pass); the locked testbench on the fix's RTL fails that check alone (11 errors) | `make check-restated-runs`, `a7358ae` |
| Coverage | the base's, at least 100% of lines and 99.6% of branches | 100% of lines (552 of 552), 99.65% of branches (285 of 286), by the testbench alone | `mfix3`, coverage |
| Mutants caught | the base's, at least 27 of 30 and 19 of 20 in control | 27 of 30 and 19 of 20, by the testbench alone | `mfix3`, mutants |
| DRC and LVS | no marker | 0 markers, LVS clean | `mfix3`, drc and lvs |
| Faults of the design | each caught | 10 of 10: the design's nine, four of them by run `test=reset_fill` of the fix's testbench, and a clear without the interlock | `mfix3`, faults |

## 4,096-pixel derivative

`lbuf_4k` takes lines of up to 4,096 pixels in ten 512x64 SRAMs, with the
next stepping's budgets, the ECO revision's pin edges and the metal fix's
`FRAME_CUT` interlock (specification, Derivative for 4,096-pixel lines; the
lbuf_4k layout notes). Every line width of `rtl/` comes from the define
`LBUF_MAX_PIXELS`, which `design_4k.json` sets to 4096. Without it the base's
synthesized netlist is byte for byte that of release 1.2.1, and the base, the
ECO revision, the grade and the fix catch every fault with the restated
patches (9, 9, 9 and 10 of them, `signoff run ... --only faults` on commits
`b859893` and, for the fix, `68b4288`), and their 40 views rebuild equal to
release 1.2's (`make release-check` from an empty build folder on commit
`f177258`).

![Routed layout of lbuf_4k by unit](runs/4k_layout.png)

The first full pass of the derivative, `4k1`, is the layout that `make
4k-layout` builds from commit `fbaa6c2` and its run of `signoff run
signoff/lbuf_4k.toml --record` in both modes, which ended in SIGNOFF PASS
with lock, faults and record not applicable: the run found no locked folder
beside its checkout, the configuration listed no faults yet, and its figures
were recorded for the first time. `4kf1` is the function run with the faults
(`--only lock,design,bench,coverage,mutants,faults`). The derivative is not
signed off until a whole run of the committed configuration passes, and one
own check fails (below, and `tb/pending`). The run record is
[runs/26-4k-first-layout.rst](runs/26-4k-first-layout.rst), and the floorplan's
comparison of four arrangements is
[runs/25-4k-floorplan.rst](runs/25-4k-floorplan.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 137 MHz (7.299 ns), 3% uncertainty | +0.154 ns worst setup (SRAM read into `g_bank[4]` capture flops); capture to rotate-merge +1.483 ns | `4k1`, slack |
| SRAM read through the stages | met after the tree and at sign-off | -0.010 ns placed (ideal clocks), +0.140 ns after the tree, +0.158 ns final (flow), +0.154 ns sign-off | `make 4k-timing-classes`, `4k1` |
| Hold, every corner | 50 ps uncertainty | +0.076 ns worst (fast corner); read data +2.063 ns | `4k1`, slack |
| Scan shift | 25 MHz on every clock port | +1.380 ns worst setup | `4k1`, slack |
| Port budgets | ld 50%, win 55%, fill 45%, reg 40% | met | `4k1`, slack and sdc |
| Clock skew per domain, offset included | 0.6 ns | 0.522 ns core (0.222 ns without the 0.3 ns read offset), 0.027 ns fill, 0.008 ns register | `make 4k-final` (`checks/clock_tree.tcl`), `fbaa6c2` |
| Core insertion delay | 3.0 ns | 2.612 ns | `make 4k-final`, `fbaa6c2` |
| Idle power over full load, standard cells | 15% | 8.8% (6.31 of 71.64 mW) | `make 4k-check-idle-power`, `fbaa6c2` |
| Static IR drop per rail | 3% | 0.074% (0.888 mV) | `4k1`, ir |
| Outline | twice as wide as tall at 46%, from its own scan-inserted netlist | 3,049.2 by 1,524.6 um die (4,648,810 um2), 45.7% starting utilization | `4k1`, goals; `make 4k-outline` |
| Pins | ECO revision's edges, register port high on the west edge | on their edges; `clk_reg` 2.1 um below the west edge's middle (open) | `make 4k-check-floorplan`, `fbaa6c2` |
| Flow timing against sign-off | within 2% of the period (0.146 ns) | within 0.069 ns on every worst slack | `make 4k-timing-correlation`, `fbaa6c2` |
| Line time, 4,096 pixels in one run | at most 514 cycles | 514 | `4k1`, bench (workload) |
| Command to first strip | at most 8 cycles | 7 | `4k1`, bench |
| DRC and LVS | no marker | 0 markers, LVS clean (the SRAM a black box) | `4k1`, drc and lvs |
| Coverage | no lower than the base's | 100% of lines (552 of 552), 99.65% of branches (285 of 286) | `4kf1` and `4k1`, coverage |
| Mutants caught | no lower than the base's | 28 of 30, 20 of 20 in control | `4kf1` and `4k1`, mutants |
| Faults | each caught | 10 of 10 (the base's nine and the fix's own) | `4kf1`, faults |
| Cells | about 32,000 planned, 64,000 ceiling with size ratio 1.0 | 30,056 synthesized, 43,223 placed and routed | `4k1`, size |
| Own checks on the final layout | pass | scan, X after reset, reset crossings, SRAM hold, flush hold and the interlock's bench on the final netlist pass; floorplan fails on `clk_reg` | `make 4k-check-*`, `check-4k-*`, `fbaa6c2` |

## Releases

Each release hands over the block's revisions with their views (GDS, LEF,
Liberty and SPEF at three corners, netlist, SDC and pin table), and
[doc/release.rst](doc/release.rst) describes what is handed over. A clone of
this repository carries no tags, so each release is named by its commit first;
the last column gives the command that sets its tag in your clone. The layouts
and views of the base and the ECO revision are the same in releases 1.0 to
1.1, from `full4` and `eco3` on commit `b260ee0`; the tables above give those
of the layouts laid out again with spare cells for release 1.2.

Release 1.2.1 was built and judged from a fresh clone of `2456c43` with
`make signoff SIGNOFF_OPTIONS=--release`. It signs off all four revisions: the
base, the ECO revision, the 150 MHz grade and, from this release on, the metal
fix revision, which runs the base's testbench with the one check that its
interlock reverses restated (Metal fix revision). Its layouts and its 40 views
are those of release 1.2 byte for byte, so `make release-check` compares a
build with `runs/release-1.2.sha256`.

| Release | Built and signed off from | Signed off | Release run | Tag |
|---|---|---|---|---|
| 1.2.1 | `2456c43` | base, ECO revision, 150 MHz grade and metal fix revision SIGNOFF PASS with the release bars, lock, record and faults passing in each (9 of 9; the fix 10 of 10); the fix's coverage 552 of 552 lines and 285 of 286 branches, mutants 27 of 30 and 19 of 20; every own check of the four layouts, the read-back of every view, the pin tables, both drop-in comparisons and `make release-check` (40 views, equal to 1.2's) passing | fresh clone of `2456c43`, 70 minutes, three sign-off runs at once with peaks of 11.3 to 13.0 GiB ([runs/23-release-1.2.1.rst](runs/23-release-1.2.1.rst)) | `git tag v1.2.1 5ff056c` |
| 1.2 | `be202c8` | base, ECO revision and 150 MHz grade SIGNOFF PASS with the release bars, lock, record and faults passing in each (9 of 9); metal fix revision SIGNOFF FAIL under the release bars with 28 checks passing, faults 10 of 10, and only the four items of `tb/pending` failing, so not signed off; every own check of the four layouts, the read-back of every view, the pin tables, both drop-in comparisons and `make release-check` (40 views) passing | fresh clone of `be202c8`, 58 minutes ([runs/21-release-1.2.rst](runs/21-release-1.2.rst)) | `git tag v1.2 36fab31` |
| 1.1 | `c911ed2` | base, ECO revision and 150 MHz grade SIGNOFF PASS with the release bars, lock, record and faults passing in each (9 of 9), every own check, the read-back of every view, the pin tables and the drop-in comparison passing | fresh clone of `c911ed2`, 41.5 minutes ([runs/19-release-1.1.rst](runs/19-release-1.1.rst)) | `git tag v1.1 ccfd2e3` |
| 1.0.1 | `e5e543e` | both revisions SIGNOFF PASS with the release bars, lock and record passing, the design's nine faults caught in each configuration, every own check, the read-back of every view and the pin tables passing | fresh clone of `e5e543e`, 37 minutes ([runs/16-release-1.0.1.rst](runs/16-release-1.0.1.rst)) | `git tag v1.0.1 26dfe5f` |
| 1.0 | `dbdbb14` | both revisions SIGNOFF PASS with the release bars and every own check; the faults check had no fault to plant (not applicable) | fresh clone of `dbdbb14`, 21 minutes ([runs/15-release-signoff.rst](runs/15-release-signoff.rst)) | `git tag v1.0 0127efd` |

The tag of each release names the commit that records its release run, which
changes only documents and run records after the commit it was built from.

Release 1.1 adds the 150 MHz grade beside the two revisions of 1.0.1. The
grade is the base's RTL with the core clock at 6.666 ns, laid out on the
base's floorplan in `build/g150`, and its abstract equals the base's. The RTL,
the base's and the ECO's layouts and their 20 views are those of 1.0.1; the
constraints now derive every figure from one clock description, which gives
the base the same netlist, layout and views byte for byte. A bench beside the
testbench stops the core clock at a fill reset, for a fault that the grade's
clock hides from the testbench.

To rebuild every database and view from a clean checkout of a release:

| Command | What it does | Time (15 cores) |
|---|---|---|
| `make signoff SIGNOFF_OPTIONS=--release` | the four layouts, the whole sign-off of each with the release bars, the own checks, the views of all four, their read-back, the pin tables and the drop-in comparisons. At most three sign-off runs go side by side, each started with 14 GiB free, because one run peaks at up to 13.55 GiB (`mfix3`, in DRC; 11.3 to 13.0 GiB in the release 1.2.1 run) and the machine has 47 GiB; `SIGNOFF_PARALLEL` and `SIGNOFF_RUN_GIB` set both, and `build/signoff/logs/NAME.mem` gives each run's peak | 70 minutes (1.2.1, three runs at once), 58 minutes (1.2, four layouts), 41.5 minutes (1.1), 37 minutes (1.0.1, two revisions), 21 minutes (1.0, without faults) |
| `make handoff` | synthesis, the base layout and its views, when run alone | 161 s |
| `make handoff-eco` | the ECO revision from the routed base, and its views | 85 s after `make handoff` |
| `make grade-handoff` | synthesis, the grade's layout and its views, when run alone | 190 s |
| `make handoff-mfix` | the metal fix revision from the routed base, and its views | about 4 minutes after `make handoff`, with the fix's synthesis |
| `make release-check` | compares the 40 views other than the GDS with `runs/release-1.2.sha256`, which release 1.2.1 keeps | 16 s once the views exist (1.2.1) |

The GDS carries the time at which it was written, so sign-off's `drc` check
ties it to the layout database instead of a checksum.

Known limits that remain, each with its reason:

- The metal fix revision runs the base's testbench with one check restated,
  "FRAME_CUT clear in the cycle of a report", because its interlock ignores
  the clears without a read that the base's check sends. The locked testbench
  fails on the fix at that check alone (`make check-restated-runs`).
- Four mutants survive the mutant check (27 of 30 and 19 of 20 are caught). No
  port can show three of them, and the fourth only in `test_mode`
  (specification, Known limits and weaknesses).
- The SRAM's fast-corner view is at -55 C, because the kit has none at -40 C.
  The fast corner's hold figures rest on it.
- Zero-delay simulation cannot show two reset races: a register reset that
  clears the held request while the core side takes it (the netlist check
  `make check-reset-crossing` holds this), and a core reset inside the setup
  window of the edge that serves a read.
- At the grade's clock the race of finding DR-22 cannot occur in the
  testbench, so its fault is caught there only by the flush hold bench, which
  stops the core clock, beyond the stated clocks.
- The timing models' input arcs carry the 5% derates and their output arcs do
  not (integration notes, Not in the views). With each port's first cell at
  its pin, the models ask up to 7.5 ps more setup at `reg_addr` than the
  netlist with its parasitics, and the read-back allows a model to be up to
  0.010 ns on that safe side.
- In the base, the ECO revision and the grade, a `FRAME_CUT` clear repeated
  after a register reset can remove the next report, so the interface tells
  the host to read the register first. The metal fix revision closes this,
  and ignores a clear without a read.
- A flush without its acknowledge is caught at `fill_ready` only. The data
  loss of the model's trace needs a shorter request than the design makes.
- In the unit picture, 21,333 of 39,950 cells stay grey, because synthesis
  leaves the logic flat and their nets reach named cells of two units.
- The grade places the fill FIFO in the spine, so its `fill_ready` comes about
  1.0 to 1.1 ns later than the base's. It stays inside the fill budget.
- No stage repairs shift-mode hold at the scan inputs, which set the grade's
  worst hold of +0.061 ns.
- The flow's timing at sign-off's RC corners (`signoff_rc` in the flow
  settings) is off for the released revisions, so that they keep building the
  layouts and views of release 1.2 byte for byte. Their final stage times the
  global-route estimate, which on the base read the worst shift-mode setup
  slack 1.465 ns above sign-off's, and their extraction is nominal with every
  via at a tenth of the technology LEF's resistance, as in release 1.2's
  hand-off SPEFs. A new layout, such as the lbuf_4k derivative, must set
  `signoff_rc 1` in its own settings. Stage stamps hash files, not the
  `SIGNOFF_RC` variable, so a layout must not be built with that variable.
- With `signoff_rc` on, the flow's extraction reads about 2% more capacitance
  than sign-off's. On the base of release 1.2 it reads the worst setup slack
  0.111 ns under sign-off's, and single endpoints up to 0.209 ns under. The
  output ports' budgets count from another reference register than
  sign-off's, which moves their slack by up to 0.17 ns
  ([runs/24-timing-correlation.rst](runs/24-timing-correlation.rst)).

## Build and test

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in `$PDK_ROOT` and
OpenROAD, KLayout, Verilator and `tclsh` on the path. `make pictures` also needs
KLayout's Python module.

The test command, which `.ci/run` calls on every landing:

    make ci

It runs sign-off's lock, design, bench, mutant and coverage checks, the flow through detailed
placement, the equivalence proof of the placed netlist against the RTL and a
proof on a damaged netlist that must fail, sign-off's early run on the placed
DEF of the base and of the 150 MHz grade, the floorplan and scan target check
with its own damaged inputs, the reset crossing check with its fault target,
the flush hold bench at both core periods, and the `FRAME_CUT` interlock's
bench on the metal fix's RTL and, where it must fail, on the base's.

Other targets:

| Target | What it does |
|---|---|
| `make layout` | RTL to routed database, DEF, netlist and GDS in `build/final/` |
| `make model` | the reference model's self-test and the two Murphi models of the regulator (outside CI) |
| `make synth-units` | cells and flip-flops of each unit, for the specification's unit table |
| `make signoff` | rebuilds from a clean build folder, runs the whole sign-off and the project's own checks on the base, the ECO revision, the metal fix revision and the grade and writes their views; `SIGNOFF_OPTIONS=--release` applies the release bars |
| `make check-floorplan` | floorplan, pin and scan targets of the placed design |
| `make check-scan`, `check-xprop`, `check-idle-power`, `check-north-ports` | the project's own checks of the final layout, each with a `-fault` target |
| `make check-reset-crossing` | paths from the flip-flops that each reset clears into registers of the other clocks that it does not clear, in the synthesized netlist, with a `-fault` target |
| `make eco`, `make eco-gds`, `make eco-signoff` | the ECO revision from the routed base, and its sign-off |
| `make mfix-rtl`, `mfix-synth`, `mfix-cone` | the metal fix's RTL (the patch in `eco/` applied to a copy of `rtl/`), its synthesis, and the cells of its changed cone |
| `make mfix`, `make mfix-gds`, `make mfix-checks` | the metal fix revision from the spare cells of the routed base, its GDS, and the own checks on its layout |
| `make check-frame-cut`, `check-frame-cut-base`, `check-frame-cut-netlist` | the interlock's bench on the fix's RTL, on the base's RTL (which must fail exactly the interlock's checks), and on a netlist of the fix |
| `make check-tb-patch`, `check-restated-runs` | the scope of the fix's testbench patch (only the task of the restated check), and the copy on the base's RTL and the locked testbench on the fix's RTL, each of which must fail that check alone; their `-fault` targets show both checks failing on a bad input |
| `make 4k-check-NAME`, `check-4k-frame-cut-netlist`, `check-4k-flush-hold-netlist` | the own checks on the derivative's final layout (`NAME` is `floorplan`, `scan`, `xprop`, `idle-power` or `reset-crossing`, each with its `-fault` target), and the interlock's and flush benches on its final netlist; `make 4k-check-capture-offset-fault` shows the clock tree check failing a bank without its read offset |
| `make 4k-layout-picture` | the picture of the derivative's routed layout by unit above |
| `make handoff`, `make handoff-eco`, `make handoff-mfix` | GDS, LEF, Liberty, SPEF, netlist, SDC and pin table of each revision |
| `make release-sums`, `make release-check` | write, or compare the views with, the release's checksums in `runs/` |
| `make readback`, `make readback-eco`, `make readback-mfix` | read each revision's views back: GDS, abstract and timing models, netlist with parasitics; `make readback-fault` shows each read failing on a damaged view |
| `make pin-tables`, `make pin-tables-check` | write, or compare, the pin order tables of the integration and ECO notes from the pin tables |
| `make pictures` | the unit picture above, the ECO's south-west corner and the metal fix's island, from the routed DEFs (needs KLayout's Python module) |
| `make grade-TARGET` | any target above for the 150 MHz grade in `build/g150`, such as `grade-layout`, `grade-handoff`, `grade-readback` or `grade-check-idle-power`; `make grade-signoff` lays the grade out and signs it off |
| `make dropin-check`, `make dropin-check-mfix` | the grade's and the metal fix's abstract against the base's: size, pin names, layers and rectangles; `make dropin-check-fault` moves one pin in a copy |
| `make pin-tables-grade-check` | the grade's pin table against the integration notes' tables of the base |
| `make timing-classes` | setup and hold of each path class at placement, after the tree and on the final layout |
| `make timing-correlation` | times a final layout in both modes as the final stage does with `signoff_rc` on, or off with `CORRELATION_SIGNOFF_RC=0`, and compares every endpoint with sign-off's reports of the same layout (`CORRELATION_LAYOUT`, `CORRELATION_SIGNOFF`); it fails when a worst setup or hold slack differs from sign-off's by more than 2% of the core period, and `make timing-correlation-fault` shows it failing at nominal capacitance and without a mode's reports |
| `make check-flush-hold` | the bench beside the testbench that stops the core clock at fill resets, at the configuration's core period |
| `make 4k-bench`, `check-4k-bench-patch` | the 4,096-pixel derivative's testbench (the metal fix's with a patch in `eco/` that takes every width from `LBUF_MAX_PIXELS`), and the check that the patch changes only the declarations, functions and tasks that it lists; `check-4k-bench-patch-fault` shows that check failing on a patch that does more |
| `make check-4k-bench`, `check-4k-frame-cut`, `check-4k-flush-hold` | every run of the derivative's testbench, the interlock's bench and the flush hold bench on the derivative's RTL with `LBUF_MAX_PIXELS` at 4096, for the RTL and runs that `design_4k.json` lists |
| `make 4k-TARGET` | a stage of the flow for the 4,096-pixel derivative in `build/4k`, with `design_4k.json`, `flow/settings_4k.tcl` and `constraints/func_4k.sdc`, such as `4k-synth`, `4k-place` or `4k-cts` |
| `make 4k-place-figures`, `4k-cts-figures` | the derivative's floorplan figures at placement and after the tree: overflow by layer and region, the north band's tracks, a congestion map, the path classes and the unit picture; `make 4k-place-figures-fault` shows the overflow comparison failing |
| `make 4k-outline`, `make 4k-pin-table` | the derivative's core from its scan-inserted netlist, and its pin table in the derivative's layout notes (`4k-pin-table-check` compares it) |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, the flush hold bench and the `FRAME_CUT` interlock's bench beside it, and the pending list of the metal fix |
| `eco/` | the metal fix's RTL and testbench patches, and the testbench patch of the 4,096-pixel derivative |
| `model/` | Python reference model and the regulator's Murphi models |
| `constraints/` | clock description of each grade, and SDC by mode |
| `flow/` | one layout script per stage, and the flow's settings |
| `tools/` | tool command lines, the synthesis script and tool notes |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes, ECO revision, the derivative's layout notes |
| `runs/` | run records and the run table |
| `tests/cases/` | test inputs that the project writes |
