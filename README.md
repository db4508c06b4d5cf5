# rivoli-lbuf

`lbuf` is the sliding-window line-buffer memory of a line-scan vision processor.
It keeps the last ten image rows in ten 256x64 SRAMs, one row per SRAM, and gives
the vision DSP's eight lanes one strip of eight overlapping 9x9 windows of 8-bit
pixels in every core cycle, for lines of up to 2,048 pixels. It is one flat block
in IHP SG13G2 at 137 MHz. The specification is [doc/plan.rst](doc/plan.rst) and
the ports and registers are in [doc/interface.rst](doc/interface.rst).

![Routed layout](runs/lbuf_layout.png)

The routed layout of commit `767f71c` (2,595.6 by 1,297.8 um): the two SRAM
columns, the spine with the rotate-merge between them, the fill logic in the west
strip and the shifter and output buffer in the north band.

## Targets and results

Measured on the base revision. `full3` is the sign-off run
`signoff run signoff/lbuf.toml --record` on commit `767f71c`, whose layout
`make layout` builds; it ended in SIGNOFF PASS. Own checks ran on the same
layout and name their make target.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 137 MHz (7.299 ns), 3% uncertainty | +0.387 ns worst setup slack | `full3`, slack |
| Fill and register clocks | 100 MHz, 50 MHz | met (every setup item passes) | `full3`, slack |
| Hold, every corner | 50 ps uncertainty | +0.084 ns worst (fast corner) | `full3`, slack |
| Scan shift | 25 MHz on every clock port | met | `full3`, slack |
| Port budgets, base | ld 40%, win 45%, fill 45%, reg 40% | met | `full3`, slack and sdc |
| North ports at ECO budgets (base built to them) | ld 50%, win 55% | +0.096 ns worst (ld inputs) | `make check-north-ports`, `767f71c` |
| Clock skew per domain | 0.6 ns | 0.265 ns core, 0.031 ns fill, 0.006 ns register | `make layout` (`checks/clock_tree.tcl`), `767f71c` |
| Core insertion delay | 3.0 ns | 2.172 ns | `make layout` (`checks/clock_tree.tcl`), `767f71c` |
| Idle power over full-load power, standard cells | 15% | 8.4% (5.75 of 68.81 mW) | `make check-idle-power`, `767f71c` |
| Static IR drop per rail | 3% | 0.058% on VDD, 0.074% on VSS | `full3`, ir |
| Outline | twice as wide as tall at 46% | 2,595.6 by 1,297.8 um die, 45.8% starting utilization | `make check-floorplan`, `767f71c` |
| Pins | loads and window bus north, fill and registers west | on their sides | `make check-floorplan`, `767f71c` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | `full3`, routing; `make check-floorplan` |
| Line time, 2,048 pixels in one run | at most 258 cycles | 258 | `full3`, bench (workload) |
| DRC and LVS | no marker | 0 markers, LVS clean | `full3`, drc and lvs |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | `full3`, coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20) | `full3`, mutants |
| Command to first strip | at most 8 cycles | 7 | `full3`, bench (workload) |
| Cells | about 32,000 planned, 64,000 ceiling | 38,205 placed and routed, 29,535 synthesized | `make layout`, `767f71c` |

The load inputs keep only +0.096 ns at the ECO budget, on a path through a
hold delay cell (see the specification, section ECO provisions).

## Status

The base revision is signed off: `full3` gave SIGNOFF PASS and the project's
own checks pass on the same layout. Its record is
[runs/11-frame-cut-flush.rst](runs/11-frame-cut-flush.rst), and the other run
records in [runs/](runs/) give the causes and fixes that led to it. Nothing is
pending. The block is flat, so there is no hierarchy to time across.

RTL freeze was declared at commit `fec5ef9`. After the first sign-off, the RTL
of commit `5fc052c` changed the fill FIFO's reset into a synchronized flush,
added the `FRAME_CUT` register and the restart of a frame without end at a new
width (design review DR-16 to DR-18), and both revisions were closed again
from it. Every later RTL change needs a reason from a report, a review or a
failing test, written in its commit. `make signoff` on a fresh clone of commit
`50539d5` rebuilt both revisions and gave SIGNOFF PASS for each, with every
own check passing and the recorded figures repeated
([runs/12-clean-signoff.rst](runs/12-clean-signoff.rst)).

The ECO revision is signed off too: `eco2`, the whole run of
`signoff/lbuf_eco.toml --record` on commit `767f71c`, gave SIGNOFF PASS
([runs/11-frame-cut-flush.rst](runs/11-frame-cut-flush.rst)). `make eco` builds
it from the routed base ([doc/eco.rst](doc/eco.rst)).

| ECO target | Specification | Measured | Run |
|---|---|---|---|
| Fill bus | 67 pins on the west third of the south edge, clock pin stays west | x 24.5 to 246.2 um on the south edge; `clk_fill`, `rst_fill_n` west | `make eco`, `767f71c` |
| Load commands | 50% in and out | +0.096 ns worst setup (inputs, slow); sign-off +0.098 ns | `make eco` port report, `767f71c`; `eco2`, slack |
| Window bus | 55% in and out | +0.450 ns worst setup (`win_ready`, slow) | `make eco` port report, `767f71c` |
| Clock tree | frozen | unchanged | `eco2`, frozen |
| Cells added, resized or moved | at most 3% | 0.18% (67 moved of 38,195; the flow also moves 2 antenna diodes) | `eco2`, frozen and goals |
| Equivalence to the unchanged RTL | proved | netlist identical to the base's; equiv and rtl pass | `eco2`, equiv and rtl |
| Idle power over full load | 15% | 8.4% (5.82 of 68.88 mW), scan and four-state checks pass | `make eco-checks`, `767f71c` |

The ECO's north budgets are limits of the project's own, in
`signoff/lbuf_eco.limits.toml`, which `signoff/lbuf_eco.toml` includes before
the specification's limits, so that its entries for `ld_*` and `win_*` bind
first in the sign-off's sdc check. A probe configuration that reads the base
budgets fails that check, and `constraints/eco_func.sdc` passes it (run record
ECO budgets in sign-off).

## Build and test

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in `$PDK_ROOT` and
OpenROAD, KLayout and Verilator on the path.

The test command, which `.ci/run` calls on every landing:

    make ci

It runs sign-off's lock, design, bench, mutant and coverage checks, the flow through detailed
placement, the equivalence proof of the placed netlist against the RTL and a
proof on a damaged netlist that must fail, sign-off's early run on the placed
DEF, the floorplan and scan target check with its own damaged inputs, and the
reset crossing check with its fault target.

Other targets:

| Target | What it does |
|---|---|
| `make layout` | RTL to routed database, DEF, netlist and GDS in `build/final/` |
| `make model` | the reference model's self-test and the two Murphi models of the regulator (outside CI) |
| `make signoff` | rebuilds from a clean build folder and runs the whole sign-off and the project's own checks |
| `make check-floorplan` | floorplan, pin and scan targets of the placed design |
| `make check-scan`, `check-xprop`, `check-idle-power`, `check-north-ports` | the project's own checks of the final layout, each with a `-fault` target |
| `make check-reset-crossing` | paths from fill-reset flip-flops into core registers in the synthesized netlist, with a `-fault` target |
| `make eco`, `make eco-gds`, `make eco-signoff` | the ECO revision from the routed base, and its sign-off |
| `make handoff`, `make handoff-eco` | GDS, LEF, Liberty, SPEF, netlist, SDC and pin table of each revision |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench |
| `model/` | Python reference model and the regulator's Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | one layout script per stage, and the flow's settings |
| `tools/` | tool command lines, the synthesis script and tool notes |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes, ECO revision |
| `runs/` | run records and the run table |
| `tests/cases/` | test inputs that the project writes |
