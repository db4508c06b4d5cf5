Metal fix sign-off with the restated check
==========================================

The metal fix revision ended its earlier runs, ``mfix1`` and ``mfix2``, in
SIGNOFF OPEN on four items, all from run ``test=reset_fill`` of the locked
testbench. Its check "FRAME_CUT clear in the cycle of a report" races clears
against a new report and expects a clear served after the report to remove
it. Those clears come without a read, and the fix ignores a clear unless a
read has marked the pending report, so the fix could never pass that check.

Fix
---

The fix's configuration now runs ``build/mfix/tb/lbuf_tb.sv``, which make
copies from the locked testbench and patches with
``eco/frame_cut_restated_check.patch``. The patch changes only the task of
that check, which keeps its name, its read rounds and their split edge. Each
round ends with a read of the report and a clear that must act, so in every
clear round the clear of a report that a read has marked meets the next
report. By the fix's collision rules every clear round then leaves bit 0 set:
a clear served after the report has no read of it, a clear in the report's
cycle loses to it, and a clear served before it has nothing left to clear. At
least one clear must fall in the report's core cycle, and at least one after
the report, or the check fails.

``make check-tb-patch`` confirms that the patch changes no line outside the
task and its comment, and ``make check-tb-patch-fault`` sees that check fail
on a patch that also changes ``clear_frame_cut``. ``make
check-restated-runs`` runs the copy on the base's RTL and the locked
testbench on the fix's RTL. Each fails that check and no other, and ``make
check-restated-runs-fault`` sees the script refuse the copy on the fix's RTL,
in which every check passes.

Copy on the base's RTL (commit ``a7358ae``)::

    reset_fill: reads see the report up to 5.755 ns after the request is taken and miss it from 7.341 ns
    reset_fill: ERROR clear with the report -14.025 ns after the request cleared FRAME_CUT[0], though no read had marked the report
    reset_fill: clear of a marked report and the next report in the same core cycle at 7.845 ns: FRAME_CUT[0] stays set
    reset_fill: 12 clears came after the report with no read of it
    reset_fill: CHECK FRAME_CUT clear in the cycle of a report: FAIL (12 errors)
    one-check-fails: PASS, 12 checks, 11 passed, check 'FRAME_CUT clear in the cycle of a report' FAIL

Locked testbench on the fix's RTL::

    reset_fill: ERROR clear with the report -14.314 ns after the request left FRAME_CUT[0] set, though the report came first
    reset_fill: clear and report in the same core cycle at 9.253 ns: FRAME_CUT[0] stays set
    reset_fill: CHECK FRAME_CUT clear in the cycle of a report: FAIL (11 errors)
    one-check-fails: PASS, 12 checks, 11 passed, check 'FRAME_CUT clear in the cycle of a report' FAIL

The copy passes every check on the fix's RTL, with three clears in the
report's cycle and 11 after it.

The four rows of the fix left ``tb/pending``, which is now empty. The four
faults that the fix's configuration had moved off run ``test=reset_fill``
went back to it: ``flush_without_ack``, ``cut_without_hold``,
``full_during_flush`` and the fix's restatement of
``second_cut_overwrites_report``. Each was first seen failing that run of the
copy. ``make mfix-probe``, which measured coverage and mutants without the
failing run, was removed, since the sign-off run now counts both on the
whole testbench.

Sign-off
--------

``mfix3`` is ``signoff run signoff/lbuf_mfix.toml --record`` on the layout of
``make mfix`` (unchanged since ``994dc9c``), with the testbench of
``a7358ae``::

    PASS  bench        16 of 16 items passed, 76 s
    PASS  coverage     3 of 3 items passed, 241 s
    PASS  gatesim      22 of 22 items passed, 319 s
    PASS  mutants      2 of 2 items passed, 392 s
    PASS  drc          3 of 3 items passed, 3543 s
    PASS  faults       10 of 10 items passed, 272 s
    SIGNOFF PASS lbuf_mfix: 31 passed; not applicable: rebuilt, levels, record

============================  ==================  ==================
Figure                        ``mfix2``           ``mfix3``
============================  ==================  ==================
Verdict                       OPEN, 28 passed     PASS, 31 passed
Lines covered                 not counted         552 of 552
Branches covered              not counted         285 of 286
Mutants caught                not drawn           27 of 30
Control mutants caught        not drawn           19 of 20
Worst setup, hold             +0.485, +0.087 ns   +0.485, +0.087 ns
Faults caught                 10 of 10            10 of 10
============================  ==================  ==================

Coverage and mutants are the base's figures in ``full5``, and they are
reached by the testbench alone, as the release bars count them. The three
surviving mutants of all logic and the one in control are the base's.

The run's process tree peaked at 13.55 GiB, 3,655 s into the run while DRC
ran, by ``flow/peak_memory.py``. The run took 3,831 s, 3,543 s of it in DRC,
with other runs on the machine beside it.
