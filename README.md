# rivoli-lbuf

`lbuf` is the sliding-window line-buffer memory of a line-scan vision processor.
It keeps the last ten image rows in ten 256x64 SRAMs, one row per SRAM, and gives
the vision DSP's eight lanes one strip of eight overlapping 9x9 windows of 8-bit
pixels in every core cycle, for lines of up to 2,048 pixels. It is one flat block
in IHP SG13G2 at 137 MHz, with an ECO revision for the next stepping's budgets and a
150 MHz speed grade of the same RTL that fits the same slot. The specification is
[doc/plan.rst](doc/plan.rst) and the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![Routed layout by unit](runs/lbuf_layout.png)

The routed layout of commit `b260ee0` (2,595.6 by 1,297.8 um), without its
wires: the two columns of five SRAMs, the spine with the load unit and the
rotate-merge between them, the fill logic and the register port in the west
strip, and the window shifter and output buffer in the north band. A tick on
the die's edge marks each pin in the colour of the unit that its port serves.
Flip-flops take their unit from their names. The synthesized logic and the
flow's buffers are flat, so each takes the unit of the named cells on both
sides of it through its nets, and stays grey where those belong to two units.
`flow/unit_picture.py` draws it with `make pictures`.

## Targets and results

Measured on the base revision. `full4` is the sign-off run
`signoff run signoff/lbuf.toml --record` on commit `b260ee0`, whose layout
`make layout` builds; it ended in SIGNOFF PASS. Own checks ran on the same
layout and name their make target.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 137 MHz (7.299 ns), 3% uncertainty | +0.223 ns worst setup slack; +0.066 ns worst recovery (core reset into the bank capture registers) | `full4`, slack |
| Fill and register clocks | 100 MHz, 50 MHz | met (every setup item passes) | `full4`, slack |
| Hold, every corner | 50 ps uncertainty | +0.076 ns worst (fast corner) | `full4`, slack |
| Scan shift | 25 MHz on every clock port | met | `full4`, slack |
| Port budgets, base | ld 40%, win 45%, fill 45%, reg 40% | met | `full4`, slack and sdc |
| North ports at ECO budgets (base built to them) | ld 50%, win 55% | +0.338 ns worst (ld inputs) | `make check-north-ports`, `b260ee0` |
| Clock skew per domain | 0.6 ns | 0.200 ns core, 0.198 ns fill, 0.007 ns register | `make layout` (`checks/clock_tree.tcl`), `b260ee0` |
| Core insertion delay | 3.0 ns | 2.014 ns | `make layout` (`checks/clock_tree.tcl`), `b260ee0` |
| Idle power over full-load power, standard cells | 15% | 8.4% (5.88 of 69.68 mW) | `make check-idle-power`, `b260ee0` |
| Static IR drop per rail | 3% | 0.056% on VDD, 0.053% on VSS | `full4`, ir |
| Outline | twice as wide as tall at 46% | 2,595.6 by 1,297.8 um die (3,368,570 um2, goal at most 3,368,600), 45.9% starting utilization | `full4`, goals; `make check-floorplan`, `b260ee0` |
| Pins | loads and window bus north, fill and registers west | on their sides | `make check-floorplan`, `b260ee0` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | `full4`, routing; `make check-floorplan` |
| Line time, 2,048 pixels in one run | at most 258 cycles | 258 | `full4`, bench (workload) |
| DRC and LVS | no marker | 0 markers, LVS clean | `full4`, drc and lvs |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | `full4`, coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20) | `full4`, mutants |
| Command to first strip | at most 8 cycles | 7 | `full4`, bench (workload) |
| Cells | about 32,000 planned, 64,000 ceiling | 38,718 placed and routed, 29,961 synthesized | `make layout`, `b260ee0` |

## Status

The base, the ECO revision and the 150 MHz grade are signed off on one RTL.
`full4` gave SIGNOFF PASS for the base and `eco3`, the whole run of
`signoff/lbuf_eco.toml --record` on the same commit, for the ECO revision, and
the project's own checks pass on both layouts. Their record is
[runs/14-reset-domains.rst](runs/14-reset-domains.rst). The grade's record is
[runs/18-grade-signoff.rst](runs/18-grade-signoff.rst), and the release runs
under Releases below sign off all three from clean checkouts. The other run
records in [runs/](runs/) give the causes and fixes that led there. Nothing is
pending. The block is flat, so there is no hierarchy to time across.

RTL freeze was declared at commit `fec5ef9`. Every later RTL change needs a
reason from a report, a review or a failing test, written in its commit. The
changes so far answer the design review's findings DR-16 to DR-22 and R3: the
fill reset's synchronized flush, `FRAME_CUT` with its report at a cut frame's
last line, the restart of a frame without end at a new width, the register
port's resets kept in their own domains, the short fill reset, and the zero
strip of a run start past the width
([doc/design_review.rst](doc/design_review.rst)). The grade needed no RTL
change: no path class failed at its placement or after its tree (findings G1
to G4).

The ECO revision is built by `make eco` from the routed base
([doc/eco.rst](doc/eco.rst)).

| ECO target | Specification | Measured | Run |
|---|---|---|---|
| Fill bus | 67 pins on the west third of the south edge, clock pin stays west | x 24.8 to 246.6 um on the south edge; `clk_fill`, `rst_fill_n` west | `make eco`, `b260ee0` |
| Load commands | 50% in and out | +0.338 ns worst setup (inputs, slow); sign-off's worst setup, +0.223 ns, is an internal path | `make eco` port report, `b260ee0`; `eco3`, slack |
| Window bus | 55% in and out | +0.553 ns worst setup (`win_ready`, slow) | `make eco` port report, `b260ee0` |
| Port budgets in sign-off's sdc check | ld 50%, win 55% | held; a probe at the base budgets fails | `eco3`, sdc; run record ECO budgets in sign-off |
| Clock tree | frozen | unchanged | `eco3`, frozen |
| Cells added, resized or moved | at most 3% | 0.17% (67 moved of 38,708; the flow also moves 1 antenna diode) | `eco3`, frozen and goals |
| Equivalence to the unchanged RTL | proved | netlist identical to the base's; equiv and rtl pass | `eco3`, equiv and rtl |
| Idle power over full load | 15% | 8.5% (5.95 of 69.75 mW), scan and four-state checks pass | `make eco-checks`, `b260ee0` |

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
so the chip top can take either. `grade1` is the whole sign-off run of
`signoff/lbuf_150.toml` on the content of commit `7d8e6ea`, whose layout `make
grade-layout` builds at every later commit of this round. It passed every check
but `faults`: one fault of the design cannot show at the grade's clock in the
testbench, and a bench beside it now catches it (run record
[runs/18-grade-signoff.rst](runs/18-grade-signoff.rst)). The release 1.1 run of
commit `c911ed2` then gave SIGNOFF PASS with the release bars, all nine faults
caught, and the same figures, since it built the same layout. The own checks
named below passed in that run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 150 MHz (6.666 ns), 0.2 ns uncertainty | +0.392 ns worst setup slack, a recovery check (core reset into bank 1's capture registers); +0.541 ns on the strip controls into the output buffer | `grade1`, slack |
| Fill, register and shift clocks | 100 MHz, 50 MHz, 25 MHz | met | `grade1`, slack |
| Hold, every corner | 50 ps uncertainty | +0.067 ns worst (fast corner) | `grade1`, slack |
| Port budgets | ld 40%, win 45%, fill 45%, reg 40% of their own clock | met | `grade1`, slack and sdc |
| Crossings | at most 6.5 ns | met, worst +1.953 ns in the flow's report | `grade1`, exceptions; `make grade-timing-classes`, `7d8e6ea` |
| Clock skew per domain | 0.6 ns | 0.211 ns core, 0.024 ns fill, 0.011 ns register | `make grade-layout` (`checks/clock_tree.tcl`), `c911ed2` |
| Core insertion delay | 3.0 ns | 2.233 ns | `make grade-layout` (`checks/clock_tree.tcl`), `c911ed2` |
| Idle power over full-load power, standard cells, at 150 MHz | 15% | 9.2% (6.79 of 73.97 mW) | `make grade-check-idle-power`, `c911ed2` |
| Static IR drop per rail | 3% | 0.050% on VDD, 0.086% on VSS | `grade1`, ir |
| Outline | the base's slot | 2,595.6 by 1,297.8 um (3,368,570 um2, goal 3,368,500 to 3,368,600) | `grade1`, goals |
| Pins, layers, SRAM places, grid, scan chains | the base's | abstract equal to the base's; pins on their sides | `make dropin-check`, `make grade-check-floorplan`, `c911ed2` |
| Line time, 2,048 pixels in one run | at most 258 cycles | 258 | `grade1`, bench (workload at 6.666 ns) and goals |
| Command to first strip | at most 8 cycles | 7 | `grade1`, bench and goals |
| DRC and LVS | no marker | 0 markers, LVS clean | `grade1`, drc and lvs |
| Scan, X after reset, reset crossings | own checks | pass | `make grade-check-scan`, `grade-check-xprop`, `grade-check-reset-crossing`, `c911ed2` |
| Cells | 64,000 at most, size ratio 1.0 | 38,447 placed and routed, 29,686 synthesized | `grade1`, size; `make grade-layout`, `c911ed2` |

No class of path failed at placement or after the tree, so the RTL is the
base's and the base and ECO layouts are unchanged. The margins above are at
sign-off; the flow's timing of each path class is in
[runs/17-grade-first-read.rst](runs/17-grade-first-read.rst).

## Releases

Each release hands over the block's revisions with their views (GDS, LEF,
Liberty and SPEF at three corners, netlist, SDC and pin table), and
[doc/release.rst](doc/release.rst) describes what is handed over. A clone of
this repository carries no tags, so each release is named by its commit first;
the last column gives the command that sets its tag in your clone. The layouts
and views of the base and the ECO revision are the same in all three releases,
so their figures are those of the tables above, from `full4` and `eco3` on
commit `b260ee0`.

| Release | Built and signed off from | Signed off | Release run | Tag |
|---|---|---|---|---|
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
| `make signoff SIGNOFF_OPTIONS=--release` | the three layouts, the whole sign-off of each with the release bars, the own checks, the views of all three, their read-back, the pin tables and the drop-in comparison | 41.5 minutes (1.1), 37 minutes (1.0.1, two revisions), 21 minutes (1.0, without faults) |
| `make handoff` | synthesis, the base layout and its views, when run alone | 161 s |
| `make handoff-eco` | the ECO revision from the routed base, and its views | 85 s after `make handoff` |
| `make grade-handoff` | synthesis, the grade's layout and its views, when run alone | 190 s |
| `make release-check` | compares the 30 views other than the GDS with `runs/release-1.1.sha256` | 8 s once the views exist |

The GDS carries the time at which it was written, so sign-off's `drc` check
ties it to the layout database instead of a checksum.

Known limits that remain in 1.1, each with its reason:

- The base's recovery margin of the core reset's release into bank 6's capture
  registers is +0.066 ns at the slow corner. It meets the limit and was not
  worked on, because it would need a change of the base's layout.
- 159 port nets of the base are longer than 100 um (`ld_cmd_start_px[0]`
  373 um), because the port buffers were placed for timing, away from their
  pins. Every port budget is met, and the views' pin capacitances show the
  load.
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
  not (integration notes, Not in the views).
- A `FRAME_CUT` clear repeated after a register reset can remove the next
  report, so the interface tells the host to read the register first.
- A flush without its acknowledge is caught at `fill_ready` only. The data
  loss of the model's trace needs a shorter request than the design makes.
- In the unit picture, 20,418 of 38,701 cells stay grey, because synthesis
  leaves the logic flat and their nets reach named cells of two units.
- The grade places the fill FIFO in the spine, so its `fill_ready` comes about
  1.1 ns later than the base's. It stays inside the fill budget.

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
and the flush hold bench at both core periods.

Other targets:

| Target | What it does |
|---|---|
| `make layout` | RTL to routed database, DEF, netlist and GDS in `build/final/` |
| `make model` | the reference model's self-test and the two Murphi models of the regulator (outside CI) |
| `make synth-units` | cells and flip-flops of each unit, for the specification's unit table |
| `make signoff` | rebuilds from a clean build folder, runs the whole sign-off and the project's own checks on the base, the ECO revision and the grade and writes their views; `SIGNOFF_OPTIONS=--release` applies the release bars |
| `make check-floorplan` | floorplan, pin and scan targets of the placed design |
| `make check-scan`, `check-xprop`, `check-idle-power`, `check-north-ports` | the project's own checks of the final layout, each with a `-fault` target |
| `make check-reset-crossing` | paths from the flip-flops that each reset clears into registers of the other clocks that it does not clear, in the synthesized netlist, with a `-fault` target |
| `make eco`, `make eco-gds`, `make eco-signoff` | the ECO revision from the routed base, and its sign-off |
| `make handoff`, `make handoff-eco` | GDS, LEF, Liberty, SPEF, netlist, SDC and pin table of each revision |
| `make release-sums`, `make release-check` | write, or compare the views with, the release's checksums in `runs/` |
| `make readback`, `make readback-eco` | read each revision's views back: GDS, abstract and timing models, netlist with parasitics; `make readback-fault` shows each read failing on a damaged view |
| `make pin-tables`, `make pin-tables-check` | write, or compare, the pin order tables of the integration and ECO notes from the pin tables |
| `make pictures` | the unit picture above and the ECO's south-west corner, from the routed DEFs (needs KLayout's Python module) |
| `make grade-TARGET` | any target above for the 150 MHz grade in `build/g150`, such as `grade-layout`, `grade-handoff`, `grade-readback` or `grade-check-idle-power`; `make grade-signoff` lays the grade out and signs it off |
| `make dropin-check` | the grade's abstract against the base's: size, pin names, layers and rectangles; `make dropin-check-fault` moves one pin in a copy |
| `make pin-tables-grade-check` | the grade's pin table against the integration notes' tables of the base |
| `make timing-classes` | setup and hold of each path class at placement, after the tree and on the final layout |
| `make check-flush-hold` | the bench beside the testbench that stops the core clock at fill resets, at the configuration's core period |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, and the flush hold bench beside it |
| `model/` | Python reference model and the regulator's Murphi models |
| `constraints/` | clock description of each grade, and SDC by mode |
| `flow/` | one layout script per stage, and the flow's settings |
| `tools/` | tool command lines, the synthesis script and tool notes |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes, ECO revision |
| `runs/` | run records and the run table |
| `tests/cases/` | test inputs that the project writes |
