Release 1.0.1 sign-off
======================

Release 1.0.1 was signed off from fresh clones of commit ``e5e543e`` with::

    make signoff SIGNOFF_OPTIONS=--release
    make release-check

in build folders that started empty. The first target rebuilt the base
layout, ran the whole sign-off of ``signoff/lbuf.toml`` with the release bars,
every own check of the base, the ECO from the routed base, the whole sign-off
of ``signoff/lbuf_eco.toml`` with the release bars, the ECO's own checks, the
views of both revisions, their read-back and the check of the documents' pin
tables. The layout, the constraints and the RTL are those of release 1.0, and
the commits since add the design's faults, the read-back targets, the pictures
and the pin tables.

First clone, lock not judged
----------------------------

The first clone stood outside the project's parent folder, so the sign-off
command found no locked limits to compare, and both reports list ``lock`` as
not applicable. Everything else passed::

    SIGNOFF PASS lbuf: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS lbuf_eco: 31 passed; not applicable: lock, rebuilt, levels
    signoff: the command, the own checks and the views ended with status 0
    release-check: PASS, 20 views equal those of release 1.0.1

It took 41 minutes and 28 seconds on 15 cores: 2.5 minutes of layout, 17.5
of base sign-off (``drc`` 925 s and ``lvs`` 888 s of it, in parallel with the
other checks), 3.3 of own checks and ECO, 15.6 of ECO sign-off, and 2 of ECO
checks, views and read-back. Release 1.0's run took 21 minutes; the faults
check adds about 2 minutes to each sign-off.

Second clone, the release run
-----------------------------

The second clone stood beside the project's parent folder, as the working
checkout does, so the lock was compared too. Both runs have ``release`` set
and nothing left out::

    SIGNOFF PASS lbuf: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS lbuf_eco: 32 passed; not applicable: rebuilt, levels
    signoff: the command, the own checks and the views ended with status 0
    release-check: PASS, 20 views equal those of release 1.0.1

``make signoff`` took 36 minutes and 47 seconds on 15 cores: 2 minutes of
layout, 13.5 of base sign-off (``drc`` 709 s and ``lvs`` 688 s of it, in
parallel with the other checks), 3 of own checks and ECO, 15.4 of ECO
sign-off, and 3 of ECO checks, views and read-back. ``make release-check``
then took 5 s. The faults check took 95 s in the base and 112 s in the ECO
configuration.

The main figures repeat those of ``full4`` and ``eco3``:

==============================  ==================  ==================
Figure                          Base                ECO
==============================  ==================  ==================
worst setup (recovery), slow    +0.066 ns           +0.066 ns
worst hold, fast                +0.076 ns           +0.076 ns
power, typical, workload        58.12 mW            58.20 mW
faults caught                   9 of 9              9 of 9
lock, record                    pass                pass
==============================  ==================  ==================

Faults
------

Each configuration plants the nine faults under ``tests/faults``. Every one
was caught, in both configurations and both clones. The lines of the base
report are below, and the ECO report has the same ones:

=================================  ==========================================================
Fault                              Outcome
=================================  ==========================================================
``flush_without_ack``              run reset_fill: ``fill_ready rose after a fill reset while
                                   the core clock was stopped``
``fifo_core_reset_from_fill_pin``  ``make check-reset-crossing`` exited with 2 and printed
                                   ``FAIL rst_fill_n: u_fill_fifo.read_``
``cut_without_hold``               run reset_fill, 18 errors: ``command for frame 3 line 0
                                   accepted while FRAME_CUT[0] was set after a cut frame``
``second_cut_overwrites_report``   run reset_fill, 2 errors: ``FRAME_CUT before the last line
                                   of the frame cut with the FIFO full``
``held_request_register_reset``    ``make check-reset-crossing`` exited with 2 and printed
                                   ``FAIL rst_reg_n: u_regs.held_``
``read_hold_core_reset``           run reset_core, 28 errors: ``LINE_WIDTH read 00000000 with
                                   a core reset 5.8 ns in``
``full_during_flush``              run reset_fill, 2 errors: ``OVERFLOW read 00000004 after a
                                   fill reset of 0.5 ns``
``stale_strip_past_width``         run phases, 56 errors: ``frame 1 line 15 start 660: row 0
                                   column 0 expected 00 actual dd``
``out_buffer_no_reload``           run stalls, 269 errors: ``frame 1 line 0 start 8: row 0
                                   column 0 expected cb actual b6``
=================================  ==========================================================

Own checks and views
--------------------

================================  =========================================
Check                             Result
================================  =========================================
``check-floorplan``               pass
``check-reset-crossing``          pass, no path for any of the three resets
``check-scan``                    pass, all 8 chains shift their length
``check-xprop``                   pass
``check-idle-power``              pass, 8.4% of full load
``check-north-ports``             pass, every north group at the ECO budgets
``eco-checks``                    pass (scan, X, idle power 8.5%)
``readback``, ``readback-eco``    pass, GDS, abstract and three models,
                                  netlist with the slow parasitics
``pin-tables-check``              pass, 19 rows base, 5 rows ECO
``release-check``                 pass, 20 views equal release 1.0.1's
================================  =========================================

The record check passed in both configurations, so every recorded figure of
``full4`` and ``eco3`` was repeated within its tolerance, and the 20 views
equal those of release 1.0 byte for byte.

New checks seen failing
-----------------------

``make readback-fault`` damages one view at a time and passes only when the
read fails on that damage and on nothing else. It passed for the base views
and, with ``READBACK_REVISION=eco``, for the ECO views, in the working
checkout at commit ``89298e4``. Lines of the base run::

    FAIL labels on pins: 1 of 1336 labels off their pin's shapes (win_data[190] at (420.960, 1295.440) on Metal4)
    FAIL label names: 1 pins without a label (ld_cmd_valid), 1 labels without a pin (ld_cmd_vaild)
    FAIL pins, abstract against Liberty: 1 only in the Liberty (ld_cmd_valid)
    FAIL ld_cmd inputs setup slow: 1.293 ns at ld_cmd_start_px[2], documented 1.243 ns, tolerance 0.005 ns
    FAIL netlist linked: 2 warnings or errors, first: [WARNING STA-0198] ... instance _24909_: no module sg13g2_nand2_9 has been read.
    FAIL parasitics read: 1 warnings or errors, first: [WARNING STA-3499] ... as _00001_renamed (_00001_).
    readback-fault: PASS, every read failed on its damaged copies

The pin table check failed on a copy of the ECO pin table with
``fill_data[40]`` moved from x 158.88 to 160.32 um::

    pin_tables: FAIL, the table in doc/eco.rst differs from a damaged copy, run make pin-tables

``flow/unit_picture.py`` stops without a picture on a missing DEF or LEF, an
unknown instance or pin name, a cell without a LEF size, and two equal DEFs
in its ECO mode.

CI (``.ci/run`` with an empty ``HOME``) passed on a fresh clone of commit
``89298e4`` in 5 minutes 39 seconds.

Not done
--------

The release bars leave out the kit's extra DRC rules for a design of over
10,000 cells and do not check density, as the sign-off report notes. The
limits that remain are listed in the README, section Releases.
