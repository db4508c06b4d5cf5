Runs
====

Each row is a run that decided something. Setup and hold are the worst slacks
at the slow and fast corners, with the north ports held to the ECO budgets in
the flow's own figures and in the ECO's sign-off, and to the base budgets in
the base's sign-off. Overflow counts
global-route tracks over the Metal2 and Metal3 reserves. Area is the standard
cell area without fill. A record of each run gives its paths, cause and fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first placement
     - before ``fec5ef9``
     - detailed placement
     - +1.06 ns
     - 0
     - -0.59 ns (ideal clocks)
     - 1.5% of the die (estimate)
     - not run
     - 634,000 um2
     - `01-first-placement.rst <01-first-placement.rst>`_
   * - channel overflow
     - before ``c8eda38``
     - global route
     - not read
     - not read
     - not read
     - 1,292
     - not run
     - not read
     - `02-pin-channel-overflow.rst <02-pin-channel-overflow.rst>`_
   * - flow of record
     - ``c8eda38``
     - GDS
     - +0.837 ns (flow)
     - 0
     - +0.100 ns (flow)
     - 575 (0 on all tracks)
     - 0 (router)
     - 661,700 um2
     - `03-clock-tree.rst <03-clock-tree.rst>`_,
       `04-sram-hold.rst <04-sram-hold.rst>`_,
       `05-repair-after-tree.rst <05-repair-after-tree.rst>`_
   * - ``full1``, sign-off
     - ``c8eda38`` with ``696abb6``
     - sign-off
     - +0.212 ns
     - 0
     - +0.065 ns
     - 575
     - see the record
     - 661,700 um2
     - `06-first-signoff.rst <06-first-signoff.rst>`_
   * - ``full2``, sign-off
     - ``985feb9``
     - sign-off, PASS
     - +0.212 ns
     - 0
     - +0.065 ns
     - 575
     - 0
     - 661,700 um2
     - `07-base-signoff.rst <07-base-signoff.rst>`_
   * - ECO first pass
     - ``25de183``
     - ECO routed, sign-off subsets
     - +0.212 ns
     - 0
     - +0.065 ns
     - not rerun
     - 0 (router)
     - 661,700 um2
     - `08-eco-first-pass.rst <08-eco-first-pass.rst>`_
   * - ``eco1``, ECO sign-off
     - ``f013f68``
     - sign-off, PASS
     - +0.212 ns
     - 0
     - +0.065 ns
     - not rerun
     - 0
     - 661,700 um2
     - `09-eco-signoff.rst <09-eco-signoff.rst>`_
   * - ``make signoff``, clean checkout
     - ``d18c192``
     - base and ECO sign-off, PASS
     - +0.212 ns
     - 0
     - +0.065 ns
     - 575
     - 0
     - 661,700 um2
     - `10-clean-signoff.rst <10-clean-signoff.rst>`_
   * - ``full3``, sign-off after the frame cut and flush changes
     - ``767f71c``
     - sign-off, PASS
     - +0.387 ns
     - 0
     - +0.084 ns
     - 486
     - 0
     - 673,200 um2
     - `11-frame-cut-flush.rst <11-frame-cut-flush.rst>`_
   * - ``eco2``, ECO sign-off on the new base
     - ``767f71c``
     - sign-off, PASS
     - +0.098 ns (ld inputs at 50%)
     - 0
     - +0.084 ns
     - not rerun
     - 0
     - 673,200 um2
     - `11-frame-cut-flush.rst <11-frame-cut-flush.rst>`_
   * - ``make signoff``, clean checkout
     - ``50539d5``
     - base and ECO sign-off, PASS
     - +0.387 ns
     - 0
     - +0.084 ns
     - 486
     - 0
     - 673,200 um2
     - `12-clean-signoff.rst <12-clean-signoff.rst>`_
   * - ECO budgets in sign-off, sdc probe
     - ``767f71c``
     - sign-off sdc check
     - not read
     - not read
     - not read
     - not rerun
     - not run
     - not read
     - `13-eco-budgets-signoff.rst <13-eco-budgets-signoff.rst>`_
   * - sign-off groups on the new layout, crossings FAIL
     - ``ec4afa2``
     - logic, layout, decks, timing
     - +0.066 ns (recovery)
     - 0
     - +0.076 ns
     - 560
     - 0
     - 680,600 um2
     - `14-reset-domains.rst <14-reset-domains.rst>`_
   * - ``full4``, sign-off after the reset domain and frame cut changes
     - ``b260ee0``
     - sign-off, PASS
     - +0.066 ns (recovery), +0.223 ns (setup)
     - 0
     - +0.076 ns
     - 560
     - 0
     - 680,600 um2
     - `14-reset-domains.rst <14-reset-domains.rst>`_
   * - ``eco3``, ECO sign-off on the new base
     - ``b260ee0``
     - sign-off, PASS
     - +0.066 ns (recovery), +0.223 ns (setup)
     - 0
     - +0.076 ns
     - not rerun
     - 0
     - 680,600 um2
     - `14-reset-domains.rst <14-reset-domains.rst>`_
   * - release sign-off, clean checkout, ``--release``
     - ``dbdbb14``
     - base and ECO sign-off, PASS
     - +0.066 ns (recovery), +0.223 ns (setup)
     - 0
     - +0.076 ns
     - 560
     - 0
     - 680,600 um2
     - `15-release-signoff.rst <15-release-signoff.rst>`_
   * - release 1.0.1 sign-off, first clone, ``--release``, lock not judged
     - ``e5e543e``
     - base and ECO sign-off, PASS
     - +0.066 ns (recovery), +0.223 ns (setup)
     - 0
     - +0.076 ns
     - 560
     - 0
     - 680,600 um2
     - `16-release-1.0.1.rst <16-release-1.0.1.rst>`_
   * - release 1.0.1 sign-off, clean checkout, ``--release``
     - ``e5e543e``
     - base and ECO sign-off, PASS
     - +0.066 ns (recovery), +0.223 ns (setup)
     - 0
     - +0.076 ns
     - 560
     - 0
     - 680,600 um2
     - `16-release-1.0.1.rst <16-release-1.0.1.rst>`_
   * - 150 MHz grade, first read
     - before ``72d4af1``
     - grade: placement, tree, GDS; sign-off timing
     - +1.137 ns placed (strip controls), +0.557 ns at sign-off
     - 0
     - +0.108 ns (fast, after the tree)
     - 784
     - 0 (router)
     - 676,000 um2
     - `17-grade-first-read.rst <17-grade-first-read.rst>`_
   * - ``grade1``, grade sign-off
     - ``7d8e6ea``
     - grade sign-off, FAIL (faults: 8 of 9 caught)
     - +0.392 ns (recovery), +0.541 ns (setup)
     - 0
     - +0.067 ns
     - 784
     - 0
     - 676,042 um2
     - `18-grade-signoff.rst <18-grade-signoff.rst>`_
   * - release 1.1 sign-off, clean checkout, ``--release``
     - ``c911ed2``
     - base, ECO and grade sign-off, PASS
     - base and ECO +0.066 ns (recovery); grade +0.392 ns (recovery)
     - 0
     - +0.076 ns; grade +0.067 ns
     - 560; grade 784
     - 0
     - 680,600 um2; grade 676,042 um2
     - `19-release-1.1.rst <19-release-1.1.rst>`_
   * - ``full5``, ``eco4b``, ``grade2``, ``mfix1``, ``mfix2``: spare cells, trees, port cells, metal fix
     - ``583f5de`` (fix: ``994dc9c``)
     - sign-off of the four; base, ECO and grade PASS, fix OPEN (``mfix2``)
     - base +0.485 ns, recovery +2.795 ns; grade +0.514 ns
     - 0
     - base +0.087 ns; grade +0.061 ns (shift)
     - 971; grade 857 (0 on all tracks)
     - 0
     - 689,800 um2; grade 689,810 um2
     - `20-spares-and-metal-fix.rst <20-spares-and-metal-fix.rst>`_
   * - release 1.2 sign-off, clean checkout, ``--release``
     - ``be202c8``
     - four sign-offs; base, ECO and grade PASS, fix FAIL on its four open items
     - base and ECO +0.485 ns, recovery +2.795 ns; grade +0.514 ns
     - 0
     - base +0.087 ns; ECO +0.102 ns; grade +0.061 ns (shift)
     - 971; grade 857 (0 on all tracks)
     - 0
     - 689,800 um2; grade 689,810 um2
     - `21-release-1.2.rst <21-release-1.2.rst>`_
   * - ``mfix3``: metal fix with the restated check
     - ``a7358ae`` (layout: ``994dc9c``)
     - sign-off of the fix, PASS
     - +0.485 ns, recovery +2.795 ns
     - 0
     - +0.087 ns
     - 971 (the base's routing)
     - 0
     - 689,800 um2
     - `22-mfix-restated-check.rst <22-mfix-restated-check.rst>`_
   * - release 1.2.1 sign-off, clean checkout, ``--release``
     - ``2456c43``
     - four sign-offs, all PASS
     - base, ECO and fix +0.485 ns, recovery +2.795 ns; grade +0.514 ns
     - 0
     - base and fix +0.087 ns; ECO +0.102 ns; grade +0.061 ns (shift)
     - 971; grade 857 (0 on all tracks)
     - 0
     - 689,800 um2; grade 689,810 um2
     - `23-release-1.2.1.rst <23-release-1.2.1.rst>`_
   * - flow timing against sign-off, base of release 1.2
     - layout of release 1.2
     - timing of the final layout only, not laid out again
     - flow +0.375 ns with ``signoff_rc`` 1, +0.553 ns with 0 as released; sign-off +0.485 ns
     - 0
     - flow +0.086 ns with ``signoff_rc`` 1, +0.101 ns with 0; sign-off +0.087 ns
     - not run
     - not run
     - 689,800 um2
     - `24-timing-correlation.rst <24-timing-correlation.rst>`_
   * - ``lbuf_4k`` floorplan, four arrangements
     - the derivative's RTL before its commit
     - clock tree, global route estimated
     - -0.154 ns (SRAM read, after the tree)
     - -23.39 ns
     - +0.100 ns (flow)
     - 1,151; 585 with 96 um channels (0 on all tracks)
     - not run
     - 696,600 um2
     - `25-4k-floorplan.rst <25-4k-floorplan.rst>`_
   * - ``lbuf_4k`` first layout, read capture clock 0.3 ns after the SRAM
     - the derivative's commit with the read capture clock
     - sign-off
     - +0.154 ns (SRAM read); flow +0.158 ns
     - 0
     - +0.076 ns; flow +0.078 ns
     - 335 with 96 um channels (0 on all tracks)
     - 0
     - 715,700 um2
     - `26-4k-first-layout.rst <26-4k-first-layout.rst>`_
   * - ``4k2``, the derivative's closure layout, whole sign-off with lock and faults
     - ``7b6b1cb`` (run from ``823dfe4``)
     - derivative sign-off, PASS
     - +0.176 ns (SRAM read); flow +0.181 ns
     - 0
     - +0.087 ns; flow +0.087 ns
     - 223 with 96 um channels (0 on all tracks)
     - 0
     - 707,634 um2
     - `27-4k-closure.rst <27-4k-closure.rst>`_
   * - release 1.3 sign-off, clean checkout, ``--release``
     - ``db214e1``
     - five revisions' sign-off, PASS
     - base +0.485 ns; grade +0.514 ns; derivative +0.176 ns
     - 0
     - base +0.087 ns; ECO +0.102 ns; grade +0.061 ns; derivative +0.087 ns
     - not rerun
     - 0
     - base 689,797 um2; derivative 707,634 um2
     - `28-release-1.3.rst <28-release-1.3.rst>`_
   * - base power, sign-off power check only
     - ``f8440c4``
     - power check, PARTIAL
     - not run
     - not run
     - not run
     - not rerun
     - not run
     - 689,797 um2
     - `29-base-power.rst <29-base-power.rst>`_
   * - low-power revision, layout 1, power check only
     - ``e9fb04d``
     - power check, PARTIAL (55.903 mW)
     - flow +0.655 ns
     - 0
     - flow +0.100 ns
     - 1,025
     - not run
     - not read
     - `30-lp-closure.rst <30-lp-closure.rst>`_
   * - ``lp1``, the low-power revision's layout 2, whole sign-off with lock and faults
     - ``97d31c6`` (run from ``6853e94``)
     - low-power revision sign-off, PASS (55.587 mW)
     - +0.255 ns; flow +0.476 ns
     - 0
     - +0.042 ns (shift); flow +0.099 ns
     - 451
     - 0
     - 674,561 um2
     - `30-lp-closure.rst <30-lp-closure.rst>`_
   * - release 1.4 sign-off, clean checkout, ``--release``
     - ``2fb9d12``
     - six revisions' sign-off, PASS
     - base +0.485 ns; grade +0.514 ns; derivative +0.176 ns; low-power +0.255 ns
     - 0
     - base +0.087 ns; ECO +0.102 ns; grade +0.061 ns; derivative +0.087 ns; low-power +0.042 ns
     - not rerun
     - 0
     - base 689,797 um2; derivative 707,634 um2; low-power 674,561 um2
     - `31-release-1.4.rst <31-release-1.4.rst>`_
   * - release 1.4 sign-off, clean checkout, ``--release``, run again with the ordering fixes
     - ``eea844d``
     - six revisions' sign-off, PASS
     - base +0.485 ns; grade +0.514 ns; derivative +0.176 ns; low-power +0.255 ns
     - 0
     - base +0.087 ns; ECO +0.102 ns; grade +0.061 ns; derivative +0.087 ns; low-power +0.042 ns
     - not rerun
     - 0
     - base 689,797 um2; derivative 707,634 um2; low-power 674,561 um2
     - `31-release-1.4.rst <31-release-1.4.rst>`_
   * - release 1.4 sign-off, clean checkout, ``--release``, the release's build
     - ``4b9fcea``
     - six revisions' sign-off, PASS
     - base +0.485 ns; grade +0.514 ns; derivative +0.176 ns; low-power +0.255 ns
     - 0
     - base +0.087 ns; ECO +0.102 ns; grade +0.061 ns; derivative +0.087 ns; low-power +0.042 ns
     - not rerun
     - 0
     - base 689,797 um2; derivative 707,634 um2; low-power 674,561 um2
     - `31-release-1.4.rst <31-release-1.4.rst>`_

   * - first layouts of the register port's repair, probe checks
     - ``eabafeb`` and working copies before it
     - layouts and sign-off subsets (``--only``)
     - base +0.179 ns (nominal flow); grade -0.101 ns (nominal flow); base +0.747 ns and grade +0.557 ns with ``signoff_rc``
     - not read
     - base +0.082 ns; grade +0.072 ns
     - not read
     - not run
     - not read
     - `32-register-port-repair.rst <32-register-port-repair.rst>`_
   * - ``full6``, ``eco5``, ``grade3``, ``4k3``, ``lp2``: the six layouts of the repair, ``make signoff SIGNOFF_OPTIONS=--record``
     - ``2f989db``
     - sign-off, PASS in each
     - base +0.747 ns; ECO +0.747 ns; grade +0.557 ns; derivative +0.182 ns; low-power +0.516 ns
     - 0
     - base +0.082 ns; ECO +0.082 ns; grade +0.072 ns; derivative +0.080 ns; low-power +0.085 ns
     - base 1,061; grade 1,733; derivative 600; low-power 1,671
     - 0
     - base 707,141 um2; derivative 709,229 um2; low-power 677,081 um2
     - `32-register-port-repair.rst <32-register-port-repair.rst>`_
   * - ``mfix4``, the metal fix on the base of ``2f989db``, island 14
     - ``b431dea``
     - sign-off, PASS
     - +0.747 ns
     - 0
     - +0.082 ns
     - not rerun
     - 0
     - the base's
     - `32-register-port-repair.rst <32-register-port-repair.rst>`_
   * - release 1.5 sign-off, clean checkout, ``--release``, the release's build
     - ``91b34d1``
     - six revisions' sign-off, PASS
     - base +0.747 ns; grade +0.557 ns; derivative +0.182 ns; low-power +0.516 ns
     - 0
     - base +0.082 ns; ECO +0.082 ns; grade +0.072 ns; derivative +0.080 ns; low-power +0.085 ns
     - not rerun
     - 0
     - base 707,141 um2; derivative 709,229 um2; low-power 677,081 um2
     - `33-release-1.5.rst <33-release-1.5.rst>`_

``g150_placed.png`` is drawn by the same script from the grade's placed DEF
of commit ``7d8e6ea``.

``4k_placed.png``, ``4k_congestion_80.png`` and ``4k_congestion_96.png`` were
drawn by ``flow/unit_picture.py`` and ``flow/congestion_map.py`` (``make
4k-record-pictures`` at commit ``5dd5ccf``, a target since removed with the
trial floorplans) from the derivative's placements of the run record Floorplan
of the 4,096-pixel derivative. ``4k_layout.png`` is drawn by
``flow/unit_picture.py`` (``make 4k-layout-picture``) from the routed DEF of
the derivative's layout of commit ``2f989db``.

``lp_layout.png`` is drawn by ``flow/unit_picture.py`` (``make
lp-layout-picture``) from the routed DEF of the low-power revision's layout,
commit ``2f989db``. Its inferred clock gates count with the clock trees.

``lbuf_layout.png`` is generated by ``flow/unit_picture.py`` (``make pictures``
or ``make runs-picture``) from the routed DEF of the flow of record, that of
commit ``2f989db``, and ``mfix_island.png`` by the same script (``make
mfix-picture``) from the base's DEF of that commit and the metal fix's DEF of
commit ``b431dea``.
