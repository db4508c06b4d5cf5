Release 1.4 sign-off
====================

Release 1.4 was built and judged three times. The release's build is the
third, from commit ``4b9fcea`` (section The release's build, on
``4b9fcea``); the second, from ``eea844d``, was the first with the two
ordering fixes (section The release run again, on ``eea844d``). The first
time was from a fresh clone of commit ``2fb9d12``, placed beside the project's parent folder so that the locked limits were
compared, with an empty build folder::

    make signoff SIGNOFF_OPTIONS=--release

The target rebuilt the base layout, the ECO revision, the metal fix revision,
the 150 MHz grade, the 4,096-pixel derivative and the low-power revision in
19 minutes, then ran the six sign-off configurations with the release bars
while the own checks of the six layouts, the views of all six, their
read-back, the pin table checks, the three drop-in comparisons and ``make
release-check`` ran beside them. The whole target took 5,276 s and ended with
status 1, because three of the low-power revision's own steps failed. Every
sign-off run has ``release`` set and nothing left out::

    SIGNOFF PASS lbuf_4k: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS lbuf: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS lbuf_lp: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS lbuf_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS lbuf_150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS lbuf_mfix: 32 passed; not applicable: rebuilt, levels
    release-check: PASS, 50 views equal those of release 1.3
    release-check: PASS, 60 views equal those of release 1.4
    signoff: the command, the own checks and the views ended with status 1

All six revisions are signed off. Lock, goals, record and faults passed in
each. The low-power revision's record check compared its 21 figures with
those that ``lp1`` wrote to ``runs/signoff.csv`` and passed, and its power
goal passed at 55.587 mW.

==================  =========  =======  ========  ====================  ========  ========  =========
Run                 Faults     Record   Goals     Mutants, all and      Setup     Hold      Power
                                                  control               (ns)      (ns)      (mW)
==================  =========  =======  ========  ====================  ========  ========  =========
``lbuf_4k``         10 of 10   21       4 of 4    28 of 30, 20 of 20    +0.176    +0.087    73.135
``lbuf``            9 of 9     21       3 of 3    27 of 30, 19 of 20    +0.485    +0.087    58.286
``lbuf_lp``         9 of 9     21       5 of 5    27 of 30, 19 of 20    +0.255    +0.042    55.587
``lbuf_eco``        9 of 9     22       4 of 4    27 of 30, 19 of 20    +0.485    +0.102    58.350
``lbuf_150``        9 of 9     21       4 of 4    27 of 30, 19 of 20    +0.514    +0.061    60.572
``lbuf_mfix``       10 of 10   21       3 of 3    27 of 30, 20 of 20    +0.485    +0.087    58.295
==================  =========  =======  ========  ====================  ========  ========  =========

The base, the ECO revision, the grade and the low-power revision cover 547 of
547 lines and 283 of 284 branches, the metal fix and the derivative 552 of 552
and 285 of 286. The five earlier revisions' figures equal those of release
1.3, and the low-power revision's those of ``lp1``.

The metal fix's control mutants
-------------------------------

The metal fix's control mutants were 19 of 20 caught in release 1.2.1 and are
20 of 20 here, as in release 1.3. Sign-off's mutant check was run alone on the
fix at ``5ff056c`` (release 1.2.1) and ``579183f`` (release 1.3), with
``--only lock,design,bench,mutants``, and its two lists of drawn mutants were
compared. Both runs draw 22 control mutants, two of which are proved to change
no output. The width define rewrote the text of two control expressions,
``width_start`` in fill control and ``width_legal`` in the register block,
whose mutants now rank inside the draw, so the last two of release 1.2.1's list
fell out of it: the survivor ``u_load_unit.a_push`` never reset, and a caught
mutant of ``u_out_buffer.valid[0]``. The register and the testbench are
unchanged, so 20 of 20 comes from another draw and not from a better test, and
the push flag without reset still survives where it is drawn (the base's
runs). The specification, section Known limits and weaknesses, gives why no
port can show it.

Own checks
----------

The own checks of the five earlier layouts passed as in release 1.3: floorplan,
scan, four-state, idle power (8.4%, 8.5%, 8.4%, 9.1% and 8.4% for the base,
the ECO revision, the fix, the grade and the derivative), north ports, reset
crossings, flush hold, the interlock's bench on the fix's and the derivative's
final netlists, the restated check's two one-check runs, the read-back of
their views, their pin table checks and both earlier drop-in comparisons.

On the low-power revision, floorplan, scan through all eight chains, X after
reset, idle power (6.6%), reset crossings, flush hold, the clock tree and SRAM
hold checks within the layout, and ``dropin-check-lp`` passed. Three steps
failed:

- ``lp-timing-correlation`` ran among the own checks while the revision's
  sign-off run was still going, and found no ``report.json`` in its folder.
  Run again in the release clone after the run had ended, it passed with
  every worst slack within 0.085 ns of sign-off's.
- ``lp-pin-table-check`` ran before ``handoff-lp`` had written the pin table.
  Run again after, it passed against the integration notes' 19 rows.
- ``readback-lp`` failed its one known comparison: the slow model asks
  0.0114 ns more setup at ``ld_cmd_start_px[1]`` than the netlist timed with
  parasitics (lbuf results, Known limits). Its GDS and model reads passed.

Commits ``bdcc061`` and ``9a35c6f``, after ``2fb9d12``, move the first two
steps after the sign-off runs and after the views in ``make signoff``. They
were not part of this run; the run below has them.

The 50 views of the five earlier revisions are those of release 1.3 byte for
byte, so the tree script's root gates found by name, the scan swap's step for
inferred gates and the synthesis constraints' branch for gating leave them
unchanged. The low-power revision's 10 views equal those in
``runs/release-1.4.sha256``, which ``make release-sums`` wrote from the layout
built in the project's checkout, so its layout rebuilds exactly from the
committed files.

Memory and time
---------------

``make signoff`` started a run only while fewer than three were going and
15 GiB were free.

==============  ========  ==========  ==========  ==============
Run             Start     Wall (s)    Peak (GiB)  Peak at (s)
==============  ========  ==========  ==========  ==============
``lbuf_4k``     12:19:13  1,835       12.70       1,313
``lbuf``        12:27:13  1,606       11.60       1,415
``lbuf_lp``     12:35:13  1,454       11.08       933
``lbuf_eco``    12:50:13  1,481       12.01       1,314
``lbuf_150``    12:58:13  1,362       11.05       959
``lbuf_mfix``   13:06:13  1,322       13.28       1,213
==============  ========  ==========  ==========  ==============

No run was stopped. The low-power revision's DRC took 1,223 s here against
4,551 s in ``lp1``, which ran beside the views of five revisions and a CI run;
the cause of the difference was not traced.

CI, ``.ci/run`` with an empty ``HOME`` on a fresh clone of ``aa68f5e``, now
with the low-power revision's flow through placement, its early sign-off run
and the equivalence proof of its placed netlist, passed in 654 s. The commits
after it change run records only.

The release run again, on ``eea844d``
-------------------------------------

``make signoff SIGNOFF_OPTIONS=--release`` was run a second time from a fresh
clone of ``eea844d``, beside the project's parent folder and with an empty
build folder, so that the two ordering fixes ran. The commits between
``2fb9d12`` and ``eea844d`` change the order of those two steps, documents
and run records only. The target took 67 minutes (4,029 s) and ended with
status 1 for one step alone, ``readback-lp`` and its known comparison::

    SIGNOFF PASS lbuf_4k: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS lbuf: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS lbuf_lp: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS lbuf_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS lbuf_150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS lbuf_mfix: 32 passed; not applicable: rebuilt, levels
    release-check: PASS, 50 views equal those of release 1.3
    release-check: PASS, 60 views equal those of release 1.4
    FAIL ports against the slow model: 4996 figures of 1310 ports, largest
      timing difference -0.0114 ns at ld_cmd_start_px[1] setup, ...
    signoff: the command, the own checks and the views ended with status 1

- Every run had ``release`` set and nothing left out. Lock, goals, record
  and faults passed in each, with the counts of the table above. Setup,
  hold and power equal those of the first run to the digits given there, and
  so do the mutant and coverage figures.
- ``lp-timing-correlation`` ran after the revision's sign-off run and passed,
  all eight worst slacks within 0.085 ns of sign-off's (0.146 ns allowed).
- ``lp-pin-table-check`` ran after ``handoff-lp`` and passed against the
  integration notes' 19 rows.
- Every other own check, view, read-back, pin table check and drop-in
  comparison of the six revisions passed.

==============  ========  ==========  ==========  ==============
Run             Start     Wall (s)    Peak (GiB)  Peak at (s)
==============  ========  ==========  ==========  ==============
``lbuf_4k``     14:17:58  1,044       13.13       929
``lbuf``        14:25:58  889         11.49       800
``lbuf_lp``     14:33:58  869         11.88       774
``lbuf_eco``    14:41:58  951         13.30       828
``lbuf_150``    14:49:58  927         11.39       804
``lbuf_mfix``   14:57:58  957         13.15       847
==============  ========  ==========  ==========  ==============

Each run took 869 to 1,044 s here against 1,322 to 1,835 s in the first
release run. Beside this run the machine built the base's and the
derivative's layouts and views once each in the project's checkout and ran a
few timing sessions of under a minute, all before its last sign-off run
started; the difference was not traced further.

The release's build, on ``4b9fcea``
-----------------------------------

Commit ``4b9fcea`` adds, after ``eea844d``, the probe ``make model-offset``
that traces the read-back's one miss, a comment in the read-back, and
documents and run records. So that the release's build is the tag's code,
``make signoff SIGNOFF_OPTIONS=--release`` was run a third time, from a fresh
clone of ``4b9fcea`` beside the project's parent folder with an empty build
folder. It took 66 minutes (3,951 s) and ended as the second build did:
SIGNOFF PASS for all six, with release set and nothing left out, lock,
goals, record and faults passing in each with the counts of the table above;
both release checks passing (50 views equal release 1.3's, 60 equal release
1.4's); the low-power revision's timing correlation (all eight worst slacks
within 0.146 ns) and pin table check passing in order; and status 1 from
``readback-lp``'s one comparison alone, 0.0114 ns at ``ld_cmd_start_px[1]``.
Setup, hold, power, cells and the mutant figures of every run equal those of
the first build.

==============  ========  ==========  ==========  ==============
Run             Start     Wall (s)    Peak (GiB)  Peak at (s)
==============  ========  ==========  ==========  ==============
``lbuf_4k``     15:28:02  1,241       12.95       1,061
``lbuf``        15:36:02  1,111       12.81       960
``lbuf_lp``     15:44:02  1,042       12.00       923
``lbuf_eco``    15:52:02  961         13.22       863
``lbuf_150``    16:00:02  868         11.33       620
``lbuf_mfix``   16:08:02  873         13.54       769
==============  ========  ==========  ==========  ==============

CI, ``.ci/run`` with an empty ``HOME`` on a fresh clone of ``311680c``, passed
in 616 s, with the low-power revision's flow through placement, its early
sign-off run and the equivalence proof of its placed netlist. The commits
after it change documents and run records only.

What was not checked
--------------------

* LVS and DRC take the SRAMs as black boxes, and DRC does not check density.
* The GDS is not in the checksums, since it carries the time it was written;
  sign-off's ``drc`` check ties it to the layout database.
* The second and third builds' one failing step, ``readback-lp``, is the
  listed miss whose cause the closure record of the low-power revision
  traces.
