# rivoli-lbuf

`lbuf` is the sliding-window line-buffer memory of a line-scan vision processor.
It keeps the last ten image rows in ten 256x64 SRAMs, one row per SRAM, and gives
the vision DSP's eight lanes one strip of eight overlapping 9x9 windows of 8-bit
pixels in every core cycle, for lines of up to 2,048 pixels. It is one flat block
in IHP SG13G2 at 137 MHz. The specification is [doc/plan.rst](doc/plan.rst) and
the ports and registers are in [doc/interface.rst](doc/interface.rst).

The block comes in six revisions:

- `lbuf`, the base revision.
- `lbuf_eco`, the ECO revision for the next stepping's budgets, built from the
  routed base with the fill bus on the south edge.
- `lbuf_150`, a 150 MHz speed grade of the same RTL that fits the same slot.
- `lbuf_mfix`, the metal fix, which changes the `FRAME_CUT` clear in the metal
  layers of the base's spare cells.
- `lbuf_4k`, a derivative for 4,096-pixel lines with ten 512x64 SRAMs and its
  own outline.
- `lbuf_lp`, a low-power revision of the base's RTL in the base's slot, with
  clock gates that synthesis infers and a tree, repeaters and sizing laid out
  for power.

`rtl/` is frozen since commit `fec5ef9`, and `lbuf_4k`'s RTL is that text with
`LBUF_MAX_PIXELS` set to 4096 and the metal fix's patch from `eco/` applied. A
later RTL change needs a reason from a report, a review or a failing test,
written in its commit ([lbuf results](doc/results.rst), section RTL changes
after the freeze).

![Routed layout by unit](runs/lbuf_layout.png)

The routed layout of the base from commit `2f989db` (2,595.6 by 1,297.8 um),
without its wires: the two columns of five SRAMs, the spine with the load unit
and the rotate-merge between them, the fill logic and the register port in the
west strip, and the window shifter and output buffer in the north band. The
yellow tags mark the 26 islands of spare cells. A tick on the die's edge marks
each pin in the colour of the unit that its port serves. Flip-flops take their
unit from their names. The synthesized logic and the flow's buffers are flat, so
each takes the unit of the named cells on both sides of it through its nets,
and stays grey where those belong to two units. `flow/unit_picture.py` draws it
with `make pictures`.

## Targets and results

The table gives the specification's main targets against the figures of each
revision. A sign-off figure names its run (`full6`), and an own check names its
make target and the commit that it ran on. The whole table of each revision,
the sign-off runs, the pending items and the known limits are in
[lbuf results](doc/results.rst).

| Target | Specification | `lbuf` | `lbuf_eco` | `lbuf_150` | `lbuf_mfix` | `lbuf_4k` | `lbuf_lp` |
|---|---|---|---|---|---|---|---|
| Status | SIGNOFF PASS in a whole run of the revision's configuration | signed off by `full6`, and again in the release 1.5 run | signed off by `eco5`, and again in the release 1.5 run | signed off by `grade3`, and again in the release 1.5 run | signed off by `mfix4`, and again in the release 1.5 run | signed off by `4k3`, and again in the release 1.5 run | signed off by `lp2`, and again in the release 1.5 run |
| Sign-off run and layout | | `full6`: `signoff/lbuf.toml --record` on `make layout` of `2f989db` | `eco5`: `signoff/lbuf_eco.toml --record` on `make eco` of `2f989db` | `grade3`: `signoff/lbuf_150.toml --record` on `make grade-layout` of `2f989db` | `mfix4`: `signoff/lbuf_mfix.toml --record` on `make mfix` of `b431dea` | `4k3`: `signoff/lbuf_4k.toml --record` in both modes on `make 4k-layout` of `2f989db` | `lp2`: `signoff/lbuf_lp.toml --record` in both modes on `make lp-layout` of `2f989db` |
| Worst setup slack, slow corner with 5% OCV | 137 MHz (7.299 ns), the grade 150 MHz (6.666 ns) | +0.747 ns, `full6` | +0.747 ns, `eco5` | +0.557 ns, `grade3` | +0.747 ns, `mfix4` | +0.182 ns (SRAM read), `4k3` | +0.516 ns, `lp2` |
| Worst hold slack, every corner | 50 ps uncertainty | +0.082 ns, `full6` | +0.082 ns, `eco5` | +0.072 ns, `grade3` | +0.082 ns, `mfix4` | +0.080 ns, `4k3` | +0.085 ns, `lp2` |
| Port budgets | ld 40%, win 45%, fill 45%, reg 40%, with ld 50% and win 55% in `lbuf_eco` and `lbuf_4k` | met, `full6` | met, `eco5` | met, `grade3` | met, `mfix4` | met, `4k3` | met, `lp2` |
| Core clock skew | 0.6 ns | 0.179 ns, `make layout` on `2f989db` | tree frozen, `eco5` | 0.415 ns, `make grade-layout` on `2f989db` | 0.233 ns, `make mfix` on `b431dea` | 0.533 ns with the 0.3 ns read offset, `make 4k-final` on `2f989db` | 0.334 ns, `make lp-final` on `2f989db` |
| Idle over full-load power, standard cells, slow corner | 15% | 8.1%, `make check-idle-power` on `2f989db` | 8.2%, `make eco-checks` on `2f989db` | 8.3%, `make grade-check-idle-power` on `2f989db` | 8.1%, `make mfix-checks` on `b431dea` | 8.5%, `make 4k-check-idle-power` on `2f989db` | 6.4%, `make lp-check-idle-power` on `2f989db` |
| Outline | twice as wide as tall at 46%, the base's slot for `lbuf_eco`, `lbuf_150`, `lbuf_mfix` and `lbuf_lp` | 2,595.6 by 1,297.8 um, 45.9%, `full6` | the base's, frozen, `eco5` | the base's, `grade3` | the base's, kept, `mfix4` | 3,049.2 by 1,524.6 um, 45.7%, within its locked die-area goal, `4k3` | the base's, `lp2` |
| Line time, one run of a full line | at most 258 cycles (2,048 pixels), 514 for `lbuf_4k` (4,096 pixels) | 258, `full6` | 258, `eco5` | 258, `grade3` | 258, `mfix4` | 514, `4k3` | 258, `lp2` |
| Command to first strip | at most 8 cycles | 7, `full6` | 7, `eco5` | 7, `grade3` | 7, `mfix4` | 7, `4k3` | 7, `lp2` |
| DRC and LVS | no marker | clean, `full6` | clean, `eco5` | clean, `grade3` | clean, `mfix4` | clean with the SRAM a black box, `4k3` | clean, `lp2` |
| Power, workload at the typical corner | at most 56.0 mW for `lbuf_lp` | 57.86 mW, `full6` | not a goal | not a goal | not a goal | 73.70 mW, `4k3` | 55.62 mW, `lp2` |
| Own checks on the final layout | pass | pass on `2f989db` | pass on `2f989db` | pass on `2f989db` | pass on `b431dea` | pass on `2f989db` | pass on `2f989db` |

## Build and test

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which gives their versions and the tool and
script of each make step. The IHP SG13G2 kit must be in `$PDK_ROOT`, and
OpenROAD, KLayout, Verilator and `tclsh` must be on the path. `make pictures`
also needs KLayout's Python module. A revision is signed off only by a run of
`signoff` that ends in SIGNOFF PASS. A run that ends in SIGNOFF OPEN, PARTIAL or
FAIL signs nothing off.

The test command, which `.ci/run` calls on every landing:

    make ci

It runs sign-off's lock, design, bench, mutant and coverage checks, the flow through detailed
placement, the equivalence proof of the placed netlist against the RTL and a
proof on a damaged netlist that must fail, sign-off's early run on the placed
DEF of the base and of the 150 MHz grade, the floorplan and scan target check
with its own damaged inputs, the reset crossing check with its fault target,
the flush hold bench at both core periods, and the `FRAME_CUT` interlock's
bench on the metal fix's RTL and, where it must fail, on the base's. For the
low-power revision `lbuf_lp` it runs the flow through detailed placement in
`build/lp`, sign-off's early run on that placement and the equivalence proof
of its placed netlist against the RTL.

Other targets:

| Target | What it does |
|---|---|
| `make layout` | RTL to routed database, DEF, netlist and GDS in `build/final/` |
| `make model` | the reference model's self-test and the two Murphi models of the regulator (outside CI) |
| `make synth-units` | cells and flip-flops of each unit, for the specification's unit table |
| `make eco`, `make eco-gds`, `make eco-signoff` | the ECO revision from the routed base, and its sign-off |
| `make mfix-rtl`, `mfix-synth`, `mfix-cone` | the metal fix's RTL (the patch in `eco/` applied to a copy of `rtl/`), its synthesis, and the cells of its changed cone |
| `make mfix`, `make mfix-gds`, `make mfix-checks` | the metal fix revision from the spare cells of the routed base, its GDS, and the own checks on its layout |
| `make 4k-TARGET` | a stage of the flow for the 4,096-pixel derivative in `build/4k`, with `design_4k.json`, `flow/settings_4k.tcl` and `constraints/func_4k.sdc`, such as `4k-synth`, `4k-place`, `4k-cts` or `4k-layout` |
| `make lp-TARGET` | a stage of the flow for the low-power revision in `build/lp`, with `design_lp.json` and `flow/settings_lp.tcl`, such as `lp-synth`, `lp-cts` or `lp-layout`; `make lp-gated-nets` lists every net behind a clock gate with its fanout, its slew at the typical corner and the gate's distance from its registers, and `make lp-CHECK` runs an own check on the revision's layout |
| `make 4k-outline`, `make 4k-pin-table` | the derivative's core from its scan-inserted netlist, and its pin table in the derivative's layout notes (`4k-pin-table-check` compares it) |
| `make 4k-place-figures`, `4k-cts-figures` | the derivative's floorplan figures at placement and after the tree: overflow by layer and region, the north band's tracks, a congestion map, the path classes and the unit picture; `make 4k-place-figures-fault` shows the overflow comparison failing |
| `make signoff` | rebuilds from a clean build folder, runs the whole sign-off and the project's own checks on the base, the ECO revision, the metal fix revision, the grade, the 4,096-pixel derivative and the low-power revision, writes their views and compares them with the release's checksums; `SIGNOFF_OPTIONS=--release` applies the release bars |
| `make power-groups`, `power-groups-fault` | power of a sign-off run by cell class, unit and register group in `build/power/NAME.groups.rpt`, from the folder in `POWER_SIGNOFF` with the netlist and DEF in `POWER_NETLIST` and `POWER_DEF`, and the same report failing on two damaged copies of sign-off's per-instance table |
| `make power-estimate`, `power-compare` | the same report estimated on the workload for a netlist that is not signed off (`POWER_STAGE_NETLIST`, with `POWER_STAGE_DEF` once placed, named by `POWER_NAME`), and two reports compared group by group (`POWER_BASE`, `POWER_OTHER`) |
| `make handoff`, `make handoff-eco`, `make handoff-mfix`, `make handoff-4k`, `make handoff-lp` | GDS, LEF, Liberty, SPEF, netlist, SDC and pin table of each revision; the derivative's in `build/4k/handoff`, with its SDC and models from `constraints/func_4k.sdc`, and the low-power revision's in `build/lp/handoff` |
| `make readback`, `make readback-eco`, `make readback-mfix`, `make readback-4k`, `make readback-lp` | read each revision's views back: GDS (with the SRAM against the kit's GDS), abstract and timing models, netlist with parasitics; `make readback-fault`, `make 4k-readback-fault` and `make lp-readback-fault` show each read failing on a damaged view; `make dropin-check-lp` compares the low-power revision's abstract with the base's; `make lp-model-offset` gives the slow model's setup against the netlist's under changes (written for a comparison of release 1.4's views that the layouts of release 1.5 pass) |
| `make release-sums`, `make release-check` | write release 1.5's checksums of the 60 views other than the GDS in `runs/release-1.5.sha256`, or compare the views with that file; `RELEASE_BUILDS=` compares the views in the build folder without building them |
| `make pin-tables`, `make pin-tables-check` | write, or compare, the pin order tables of the integration and ECO notes from the pin tables |
| `make pictures` | the unit picture above, the ECO's south-west corner and the metal fix's island, from the routed DEFs (needs KLayout's Python module) |
| `make 4k-load-unit-figures` | the derivative's load unit nets and worst paths to each unit beside it, on its final layout |
| `make 4k-layout-picture` | the picture of the derivative's routed layout by unit in the results |
| `make grade-TARGET` | any target of the base for the 150 MHz grade in `build/g150`, such as `grade-layout`, `grade-handoff`, `grade-readback` or `grade-check-idle-power`; `make grade-signoff` lays the grade out and signs it off |
| `make timing-classes` | setup and hold of each path class at placement, after the tree and on the final layout |

The project's own checks and their `-fault` targets are listed in
[lbuf results](doc/results.rst), section Own checks.

## Releases

Each release hands over the block's revisions with their views (GDS, LEF,
Liberty and SPEF at three corners, netlist, SDC and pin table), and
[doc/release.rst](doc/release.rst) describes what is handed over. A clone of
this repository carries no tags, so each release is named by its commit first;
the last column gives the command that sets its tag in your clone. The layouts
and views of the base and the ECO revision are the same in releases 1.0 to
1.1, from `full4` and `eco3` on commit `b260ee0`. The table of targets above and
[lbuf results](doc/results.rst) give those of the layouts laid out again with
spare cells for release 1.2.

Release 1.5 was built and judged from a fresh clone of `91b34d1` with
`make signoff SIGNOFF_OPTIONS=--release`. Its six revisions carry the register
port's repair and are laid out again; no view of release 1.4 is kept. The
record runs `full6`, `eco5`, `grade3`, `mfix4`, `4k3` and `lp2`
([runs/32-register-port-repair.rst](runs/32-register-port-repair.rst)) wrote
`runs/signoff.csv`, and `runs/release-1.5.sha256` holds the checksums of their
60 views other than the GDS. The release build gave SIGNOFF PASS for all six
with the release bars and ended with status 0; its 60 views equal those
checksums ([runs/33-release-1.5.rst](runs/33-release-1.5.rst)).

Release 1.4 was built and judged from a fresh clone of `4b9fcea` with
`make signoff SIGNOFF_OPTIONS=--release`. It signs off six revisions, the
five of release 1.3 with their layouts and 50 views unchanged and the
low-power revision `lbuf_lp`, and `make release-check` compares a build with
`runs/release-1.4.sha256` (60 views) and `runs/release-1.3.sha256`. The target
ended with status 1 on one step, the listed comparison of `lbuf_lp`'s
read-back, as did a build from `eea844d`. A first build from `2fb9d12` ended
with status 1 on two more steps, which its `make signoff` ran before the steps
that they read
([runs/31-release-1.4.rst](runs/31-release-1.4.rst)).

Release 1.3 was built and judged from a fresh clone of `db214e1` with
`make signoff SIGNOFF_OPTIONS=--release`. It signs off five revisions, the
four of release 1.2.1 with their layouts and 40 views unchanged and the
4,096-pixel derivative `lbuf_4k`, and `make release-check` compares a build
with `runs/release-1.3.sha256` (50 views) and `runs/release-1.2.sha256`.

Release 1.2.1 was built and judged from a fresh clone of `2456c43` with
`make signoff SIGNOFF_OPTIONS=--release`. It signs off all four revisions: the
base, the ECO revision, the 150 MHz grade and, from this release on, the metal
fix revision, which runs the base's testbench with the one check that its
interlock reverses restated ([lbuf results](doc/results.rst), Metal fix
revision). Its layouts and its 40 views are those of release 1.2 byte for byte,
so `make release-check` compares a build with `runs/release-1.2.sha256`.

| Release | Built and signed off from | Signed off | Release run | Tag |
|---|---|---|---|---|
| 1.5 | `91b34d1` | all six revisions SIGNOFF PASS with the release bars, lock, goals, record and faults passing in each (9 of 9; the fix and `lbuf_4k` 10 of 10); `lbuf_lp` at 55.623 mW against its goal of 56.0 mW; every own check, view, read-back, pin table check and drop-in comparison of the six and `make release-check` (60 views equal to 1.5's) passing; `make signoff` ended with status 0 | fresh clone of `91b34d1`, 64 minutes, three sign-off runs at once with peaks of 11.4 to 13.1 GiB ([runs/33-release-1.5.rst](runs/33-release-1.5.rst)) | `git tag v1.5 312523b` |
| 1.4 | `4b9fcea` | all six revisions SIGNOFF PASS with the release bars, lock, goals, record and faults passing in each (9 of 9; the fix and `lbuf_4k` 10 of 10); `lbuf_lp` at 55.587 mW against its goal of 56.0 mW; every own check, view, read-back, pin table check and drop-in comparison of the six and `make release-check` (50 views equal to 1.3's, 60 to 1.4's) passing, but for one comparison of `lbuf_lp`'s read-back, its model against its netlist (listed in the results); built the same from `eea844d`, and first from `2fb9d12`, whose `make signoff` also ran two `lbuf_lp` steps too early | fresh clone of `4b9fcea`, 66 minutes, three sign-off runs at once with peaks of 11.3 to 13.5 GiB ([runs/31-release-1.4.rst](runs/31-release-1.4.rst)) | `git tag v1.4 62ca39d` |
| 1.3 | `db214e1` | base, ECO revision, 150 MHz grade, metal fix revision and `lbuf_4k` SIGNOFF PASS with the release bars, lock, goals, record and faults passing in each (9 of 9; the fix and `lbuf_4k` 10 of 10); `lbuf_4k` 552 of 552 lines, 285 of 286 branches, mutants 28 of 30 and 20 of 20; every own check of the five layouts, the read-back of every view, the pin tables, both drop-in comparisons and `make release-check` (40 views equal to 1.2's, 50 to 1.3's) passing | fresh clone of `db214e1`, 67 minutes, three sign-off runs at once with peaks of 11.1 to 13.3 GiB ([runs/28-release-1.3.rst](runs/28-release-1.3.rst)) | `git tag v1.3 579183f` |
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
| `make signoff SIGNOFF_OPTIONS=--release` | the six layouts, the whole sign-off of each with the release bars, the own checks, the views of all six, their read-back, the pin tables, the drop-in comparisons and `make release-check`. At most three sign-off runs go side by side, each started with 15 GiB free, because one run peaks at up to 14.77 GiB (`full6`; 12.66 to 14.06 GiB for the others of that build) and the machine has 47 GiB; `SIGNOFF_PARALLEL` and `SIGNOFF_RUN_GIB` set both, and `build/signoff/logs/NAME.mem` gives each run's peak | 64 minutes (1.5 on `91b34d1`, six revisions, three runs at once), 92 minutes for the record build of `2f989db` with `--record` (six layouts, three runs at once; its metal fix run stopped and made again), 66 minutes (1.4 on `4b9fcea`, six revisions, three runs at once; 67 on `eea844d`, 88 on `2fb9d12`), 67 minutes (1.3, five revisions, three runs at once), 70 minutes (1.2.1, three runs at once), 58 minutes (1.2, four layouts), 41.5 minutes (1.1), 37 minutes (1.0.1, two revisions), 21 minutes (1.0, without faults) |
| `make handoff` | synthesis, the base layout and its views, when run alone | 161 s |
| `make handoff-eco` | the ECO revision from the routed base, and its views | 85 s after `make handoff` |
| `make grade-handoff` | synthesis, the grade's layout and its views, when run alone | 190 s |
| `make handoff-mfix` | the metal fix revision from the routed base, and its views | about 4 minutes after `make handoff`, with the fix's synthesis |
| `make handoff-4k` | the derivative's views from its layout in `build/4k` | about a minute once its layout exists |
| `make release-check` | compares the 60 views other than the GDS with `runs/release-1.5.sha256` | 16 s once the views exist (1.2.1) |

The GDS carries the time at which it was written, so sign-off's `drc` check
ties it to the layout database instead of a checksum.

The limits that remain, each with its reason, are listed in
[lbuf results](doc/results.rst), section Known limits.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, the flush hold bench and the `FRAME_CUT` interlock's bench beside it, and the list of pending items |
| `eco/` | the metal fix's RTL and testbench patches, and the testbench patch of the 4,096-pixel derivative |
| `model/` | Python reference model and the regulator's Murphi models |
| `constraints/` | clock description of each grade, and SDC by mode |
| `flow/` | one layout script per stage, and the flow's settings |
| `tools/` | tool command lines, the synthesis script and tool notes |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes, ECO revision, the derivative's layout notes, release notes and results |
| `runs/` | run records and the run table |
| `tests/cases/` | test inputs that the project writes |
