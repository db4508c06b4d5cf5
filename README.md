# rivoli-lbuf

`lbuf` is the sliding-window line-buffer memory of a line-scan vision processor.
It keeps the last ten image rows in ten 256x64 SRAMs, one row per SRAM, and gives
the vision DSP's eight lanes one strip of eight overlapping 9x9 windows of 8-bit
pixels in every core cycle, for lines of up to 2,048 pixels. It is one flat block
in IHP SG13G2 at 137 MHz. The specification is [doc/plan.rst](doc/plan.rst) and
the ports and registers are in [doc/interface.rst](doc/interface.rst).

![Routed layout](runs/lbuf_layout.png)

The routed layout of commit `c8eda38` (2,595.6 by 1,297.8 um): the two SRAM
columns, the spine with the rotate-merge between them, the fill logic in the west
strip and the shifter and output buffer in the north band.

## Targets and results

Measured on the base revision. `full2` is the sign-off run
`signoff run signoff/lbuf.toml --record` on commit `985feb9`, whose layout
`make layout` builds from the flow of commit `c8eda38`; it ended in SIGNOFF
PASS. Own checks ran on the same layout and name their make target.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 137 MHz (7.299 ns), 3% uncertainty | +0.212 ns worst setup slack | `full2`, slack |
| Fill and register clocks | 100 MHz, 50 MHz | met (every setup item passes) | `full2`, slack |
| Hold, every corner | 50 ps uncertainty | +0.065 ns worst (fast corner) | `full2`, slack |
| Scan shift | 25 MHz on every clock port | met | `full2`, slack |
| Port budgets, base | ld 40%, win 45%, fill 45%, reg 40% | met | `full2`, slack and sdc |
| North ports at ECO budgets (base built to them) | ld 50%, win 55% | +0.900 ns worst (ld inputs) | `make check-north-ports`, `c8eda38` |
| Clock skew per domain | 0.6 ns | 0.204 ns core, 0.048 ns fill, 0.009 ns register | `make layout` (`checks/clock_tree.tcl`), `c8eda38` |
| Core insertion delay | 3.0 ns | 1.880 ns | `make layout` (`checks/clock_tree.tcl`), `c8eda38` |
| Idle power over full-load power, standard cells | 15% | 7.8% (5.30 of 67.98 mW) | `make check-idle-power`, `c8eda38` |
| Static IR drop per rail | 3% | 0.05% on VDD and on VSS | `full2`, ir |
| Outline | twice as wide as tall at 46% | 2,595.6 by 1,297.8 um die, 45.6% starting utilization | `make check-floorplan`, `c8eda38` |
| Pins | loads and window bus north, fill and registers west | on their sides | `make check-floorplan`, `c8eda38` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | `full2`, routing; `make check-floorplan` |
| Line time, 2,048 pixels in one run | at most 258 cycles | 258 | `full2`, bench (workload) |
| DRC and LVS | no marker | 0 markers, LVS clean | `full2`, drc and lvs |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | `full2`, coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30), 95% (19 of 20) | `full2`, mutants |
| Command to first strip | at most 8 cycles | 7 | `full2`, bench (workload) |
| Cells | about 32,000 planned, 64,000 ceiling | 37,209 placed and routed, 29,503 synthesized | `make layout`, `c8eda38` |

## Status

The base revision is signed off: `full2` gave SIGNOFF PASS and the project's
own checks pass on the same layout. Its record is
[runs/07-base-signoff.rst](runs/07-base-signoff.rst), and the other run
records in [runs/](runs/) give the causes and fixes that led to it. Nothing is
pending. The block is flat, so there is no hierarchy to time across.
`make signoff` on a fresh clone of commit `d18c192` rebuilt both revisions
and gave SIGNOFF PASS for each, with every own check passing
([runs/10-clean-signoff.rst](runs/10-clean-signoff.rst)).

RTL freeze is declared at commit `fec5ef9`. Every later RTL change needs a
reason from a report, a review or a failing test, written in its commit.

The ECO revision is signed off too: `eco1`, the whole run of
`signoff/lbuf_eco.toml` on commit `f013f68`, gave SIGNOFF PASS
([runs/09-eco-signoff.rst](runs/09-eco-signoff.rst)). `make eco` builds it from
the routed base ([doc/eco.rst](doc/eco.rst)).

| ECO target | Specification | Measured | Run |
|---|---|---|---|
| Fill bus | 67 pins on the west third of the south edge, clock pin stays west | x 24.5 to 246.2 um on the south edge; `clk_fill`, `rst_fill_n` west | `make eco`, `25de183` |
| Load commands | 50% in and out | +0.901 ns worst setup (inputs, slow) | `make eco` port report, `25de183` |
| Window bus | 55% in and out | +0.916 ns worst setup (`win_ready`, slow) | `make eco` port report, `25de183` |
| Clock tree | frozen | unchanged | `eco1`, frozen |
| Cells added, resized or moved | at most 3% | 0.18% (67 moved of 37,199) | `eco1`, frozen and goals |
| Equivalence to the unchanged RTL | proved | netlist identical to the base's; equiv and rtl pass | `eco1`, equiv and rtl |
| Idle power over full load | 15% | 7.9% | `make eco-checks`, `7bc8b14` |

The sign-off command does not hold the ECO's tighter north budgets in its sdc
check, because the locked base entries for `ld_*` and `win_*` bind first. The
slack check reads `constraints/eco_func.sdc`, which sets them, and the port
report of `make eco` times every port group at its ECO budget.

## Build and test

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in `$PDK_ROOT` and
OpenROAD, KLayout and Verilator on the path.

The test command, which `.ci/run` calls on every landing:

    make ci

It runs sign-off's lock, design and bench checks, the flow through detailed
placement, the equivalence proof of the placed netlist against the RTL and a
proof on a damaged netlist that must fail, sign-off's early run on the placed
DEF, and the floorplan and scan target check with its own damaged inputs.

Other targets:

| Target | What it does |
|---|---|
| `make layout` | RTL to routed database, DEF, netlist and GDS in `build/final/` |
| `make model` | the reference model's self-test and the two Murphi models of the regulator (outside CI) |
| `make signoff` | rebuilds from a clean build folder and runs the whole sign-off and the project's own checks |
| `make check-floorplan` | floorplan, pin and scan targets of the placed design |
| `make check-scan`, `check-xprop`, `check-idle-power`, `check-north-ports` | the project's own checks of the final layout, each with a `-fault` target |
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
