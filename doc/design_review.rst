lbuf design review
==================

The plan was reviewed against the requirements before design work. Each
finding below was worked through with a concrete case, and the specification
carries every fix. DR-12 to DR-14 were found during the build, by the
regulator models and by the first global route. DR-15 to DR-18 came from a
second reading of the plan against the requirements after the first
sign-off. DR-19 to DR-22 came from a reading of the reset and frame handling
as built for DR-15 to DR-18, and R1 to R4 from a reading of the signed-off
design at commit ``8f291db``. R5 to R8 came from a reading of release 1.0, R9
from a reading of release 1.0.1, G1 to G5 from a reading of the plan of the
150 MHz grade against its limits, before the grade was built, R10 to R12 from
a reading of release 1.1, M1 to M5 from a reading of the plan of the spare
cells and the metal fix, R13 to R15 from a reading of release 1.2, D1 to
D4 from a reading of the plan of the 4,096-pixel derivative, R16 to R18
from a reading of release 1.2.1 and the derivative's first full pass, R19 and
R20 from a reading of release 1.3, L1 to L4 from a reading of the plan of
the low-power revision against its limits, before the revision was built, and
R21 to R24 and L5 from the layouts of all six revisions with the register
port's repair (DR-20), for release 1.5. The status names the test or run that closed a
finding and its result, or the reason the finding stays open. The testbench
runs are those of the sign-off run ``full1`` for DR-1 to DR-14, of ``full3``
for DR-15 to DR-18, of ``full4`` for DR-19 to R4, of the release 1.1 run for
R5 to R9 and G1 to G5, and of ``full5`` and ``mfix3`` for the rest, and all
pass in each. The metal fix runs its own copy of the testbench (R13).

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 18 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - With 8-pixel lines each line is one run-start strip that reads at
       edges 1 to 3. Released when that command is accepted, row 6 lets the
       fill write row 16 word 0 into bank 6 at edge 2 while line 10 still
       reads row 6 there, so window row 0 is wrong on every line.
     - high
     - A row is released only after the last read of the last line that
       needs it. As built, the release comes at the edge after that read's
       capture.
     - Murphi pipeline model (``make model``), run phases
     - Closed. The pipeline model passes with the release at the final read
       slot and at its capture, and fails as expected with the release at
       command acceptance (``pipe_release_at_accept``). Run phases, which
       covers the cases ``dr1_release_race`` and ``dr1_last_run_near_end``,
       passes.
   * - DR-2
     - The fill runs up to five rows ahead (nine one-row frames), so a width
       or height written "at the next frame start" gives lines 95 to 99 of a
       100-row frame the new width, or fills rows 0 to 4 of the next frame
       with the old one. With ``FRAME_ROWS`` 0 after a core reset no frame
       start ever comes.
     - high
     - The fill side latches the configuration at row 0 of a frame, and at
       every row start while ``FRAME_ROWS`` is 0. Each bank tags its row, and
       the load side reads only the tags. ``CG_ENABLE`` and ``OVERFLOW`` act at
       once.
     - run frames
     - Closed. Run frames, which covers the case ``one_row_frames``, passes.
       The message model passes with the width changing at every row.
   * - DR-3
     - A 256-word row with end-of-line on word 99, counted complete there,
       lets line 10 read bank 4 while words 100 to 255 are padded. A long
       row's end-of-line word is dropped, so the row never completes and the
       fill and load sides wait on each other.
     - high
     - A row is complete when its last word is written, by the front end or
       by padding. Words past it are dropped up to the end-of-line.
     - Murphi models with short and long rows, run rows
     - Closed. The message model passes with short and long rows. Run rows,
       which covers the case ``short_long_rows``, passes.
   * - DR-4
     - Row 37 is filled to word 249 when ``rst_fill_n`` pulses. Restarting that
       row stores sensor row 38 as row 37, and every later frame is one row
       off until a core reset.
     - high
     - A fill reset ends the frame at the last complete row, and the next
       word starts row 0 of a new frame. The front end restarts at a frame
       start after a fill or core reset.
     - run reset_fill
     - Closed. Run reset_fill, which covers the case
       ``fill_reset_waiting_line``, passes. The message model passes with
       fill resets at any time.
   * - DR-5
     - With a command accepted in every cycle, run B's first strip after a
       three-strip run A arrives 9 edges after its command, and each further
       run adds two.
     - medium
     - ``ld_cmd_ready`` is a register, low after a run start is accepted until
       its three reads are issued (two cycles without a stall, see DR-12).
     - run workload, first-strip latency over back-to-back runs (at most 8)
     - Closed. Run workload passes and measures 7 cycles to the first strip
       and 258 cycles for a 2,048-pixel line.
   * - DR-6
     - With ``OUT_DEPTH`` 1 and ``win_ready`` low at edge 10 while the registered
       stall still reads 0, strip 1 has nowhere to go. Pushing only into an
       entry known to be empty halves the rate (about 514 cycles a line).
     - medium
     - ``OUT_DEPTH`` is one more than the register stages from ``win_ready`` to
       the pipeline enables (2 or 3). One entry is not offered.
     - run stalls
     - Closed. ``OUT_DEPTH`` is 2 with one register stage. Run stalls passes
       with both seeds.
   * - DR-7
     - A run from pixel 4, with the line end read as window extent, ends the
       line at strip 2036, so the DSP's strip at 2044 falls into the next line
       without a run start.
     - medium
     - The strip with start_px + 7 >= width - 1 ends the line, and a first
       command of a line without run start is taken as one.
     - run phases
     - Closed. Run phases passes.
   * - DR-8
     - The ECO tightens 1,153 outputs from 3.80 to 3.07 ns. Left between the
       two in the base, they cost at least one cell each to mend, over the 960
       allowed, and a new flip-flop cannot join a clock leaf that already
       drives eight.
     - medium
     - The base takes the ECO budgets as internal targets on north port
       paths, ``win_data`` comes straight from flip-flops by the pins, and
       clock leaves in the north band and west strip drive at most six sinks.
     - base timing report on the north ports at the ECO budgets, ECO
       sign-off
     - ``make check-north-ports`` gives worst slacks at
       the ECO budgets of +0.900 ns (``ld`` inputs), +2.346 ns (``ld``
       outputs), +0.916 ns (``win`` inputs) and +1.603 ns (``win`` outputs).
       Every clock leaf drives at most six sinks (run record Clock tree). The
       ECO revision needed no cell added or resized for these budgets and was
       signed off (run ``eco1``, SIGNOFF PASS). Closed.
   * - DR-9
     - With the FIFO in the west strip and fill control in the spine, the
       word goes east and the write data comes back west through channel 1,
       about 293 nets on 361 horizontal tracks before pin escapes.
     - medium
     - Fill control and the write data register sit in the west strip beside
       the FIFO, so the write data crosses once.
     - congestion report of the first full pass's global route, channel
       overflow in the run records
     - Closed. The write data register sits beside the FIFO. The first global
       route still overflowed in a pin channel, for another cause (DR-14).
       The global route of the run of record has no overflow counted on all
       tracks, and the detailed route has no violation.
   * - DR-10
     - Columns of 784 um hold 784.48 um SRAMs, so the east column leaves the
       core. The platform's default halo of 40 um fills an 80 um channel and
       pushes the capture flip-flops past the 64 fF reach of the read data
       pins.
     - low
     - A core of about 2,576 by 1,288 um, columns of 784.48 um, and small
       explicit halos.
     - CI floorplan check (legal macros, keep-outs), distance of the placed
       capture flip-flops to their SRAM pins in the run records
     - Closed. The core is 2,575.2 by 1,277.64 um with a halo of 4 um, and
       ``make check-floorplan`` passes (macros inside the core, columns,
       orientations, no cell within 4 um of an SRAM). Each capture flip-flop
       is placed in the two rows beside its read data pin, and the worst
       ``A_DOUT`` load at sign-off is 6.8 fF.
   * - DR-11
     - The slow Liberty gives SRAM setup up to 0.97 ns (``A_MEN``, ``A_WEN``)
       and hold up to 1.38 ns (``A_ADDR``), against 0.85 and 1 ns planned.
       Delay cells at every pin would cost about 1,500 cells.
     - low
     - Budgets from the Liberty at the planned slews, and the write data hold
       delay on the shared trunk (about 350 cells in all).
     - hold report of the first full pass at the slow and fast corners on the
       SRAM pins, in the run records
     - Closed. The routed layout has 86 delay cells on the write data trunk
       and 81 at the SRAM address and enable pins. The worst SRAM input hold
       is +0.111 ns at the fast corner in the flow's check and +0.065 ns at
       sign-off (run record SRAM input hold).
   * - DR-12
     - A stall that freezes the read-address stage inside a run start lets a
       ready hold of two cycles run out while the run start still has reads
       to issue. The next command then overwrites the command register
       (Murphi counterexample ``pipe_hold_counts_cycles``).
     - high
     - ``ld_cmd_ready`` stays low after a run start until its three reads
       have been issued, counted in reads, not cycles.
     - Murphi pipeline model, case ``stall_inside_run_start`` in run stalls
     - Closed. The pipeline model passes with the hold counted in reads. Run
       stalls passes with both seeds.
   * - DR-13
     - Released at the line's last real SRAM read, a row's bank can be
       written while a stall holds the capture of that read. With a
       write-through SRAM the capture then takes the new row (Murphi
       counterexample ``pipe_write_through``). With the stalled read
       repeated, the repeat reads a free bank
       (``pipe_replay_release_at_last_read``).
     - high
     - A row is released at the edge after the capture of the last read of
       the last line that needs it, and ``A_REN`` is held low during writes.
     - Murphi pipeline model, case ``stall_after_last_read`` in run stalls
     - Closed. The pipeline model passes with the release at the capture and
       stalled reads repeated. Run stalls passes with both seeds.
   * - DR-14
     - The placer put 1,297 cells of the fill side's bank-tag logic into the
       west column's second pin channel, and the first global route overflowed
       there by 1,292 tracks. Fencing the fill logic into the west strip
       raised the estimate to 8,422 tracks over.
     - medium
     - Soft placement blockages over the middle of each pin channel, which
       keep three rows beside each SRAM open for the capture flip-flops, tie
       cells and multiplexers. The tag logic moves to the spine.
     - run record Pin channel overflow, global and detailed route of the run
       of record
     - Closed. The global route of the run of record has no overflow counted
       on all tracks, and 575 tracks over the pin-access reserves only. The detailed
       route and sign-off's routing check report no violation.
   * - DR-15
     - The plan said that the rotate-merge and the shifter take width, border
       and edge rows from the bank tags. At the end of a frame of width 8, a
       stall after line L's last read lets the fill release rows L-4 to L,
       start row L+10 in bank L mod 10 and replace its tag while line L's
       strips are still ahead of the merge and shifter.
     - medium
     - None in the design, which copies the tags into the line's context when
       the line opens and carries row selects and strip controls with each
       read slot. The plan now says so.
     - run stalls, checks of stalls at a frame end
     - Closed. The checks pass in ``full3``. A damaged load unit that reads
       ``BORDER`` from the live tag fails them.
   * - DR-16
     - In a frame without end, ``LINE_WIDTH`` written from 2,048 to 1,024 at
       row 100 leaves words 128 to 255 of rows 100 to 102 holding rows 90 to
       92, and line 98, which takes its width from row 98, puts those old
       pixels into its right half. The plan called them unspecified.
     - high
     - A width change found at a row start of a frame without end tags the
       previous row last and starts a new frame, so no window holds rows of
       two widths. A change of ``FRAME_ROWS`` keeps the specified row count,
       so that a front end streaming from reset stays aligned.
     - run frames, checks ``endless frame restart at a new width`` and
       ``endless frame height latched mid-frame``
     - Closed. Both checks pass in ``full3``, and the first fails on the
       earlier RTL.
   * - DR-17
     - A fill reset while row 40 of a 100-row frame is filled ends the frame
       at row 39. The DSP counts 100 lines a frame, takes line 0 of the next
       frame as line 40, and stays misaligned, because no port or register
       tells it that the frame was cut.
     - high
     - ``FRAME_CUT`` (0x18) records the cut and the cut frame's row count,
       and after the cut frame's last line ``ld_cmd_ready`` stays low until
       the host clears the bit.
     - run reset_fill, check ``frame cut in row 10 of 20``, run regs, check
       ``FRAME_CUT fields``
     - Closed. Both checks pass in ``full3`` and fail on the earlier RTL.
   * - DR-18
     - The fill reset cleared both sides of the FIFO asynchronously, so the
       FIFO outputs that fill control samples could change between its clock
       edges. Fill control keeps its row and bank counters through a fill
       reset, and a reset that lands near an edge can leave them
       inconsistent. In zero-delay simulation this never shows.
     - high
     - The fill reset reaches the core side only as a flush request through a
       synchronizer, ahead of the write pointer, which takes one flop more.
       The core side clears its read pointer and acknowledges, and
       ``fill_ready`` waits for the acknowledge. The FIFO entries have no
       reset.
     - ``make check-reset-crossing``, run reset_fill, checks ``fill reset with
       the FIFO pointers at 5`` and ``fill reset with the row's last word in
       the FIFO``
     - Closed. The crossing check fails on the netlist of the earlier RTL
       (3,079 paths) and passes on the new one. The two checks pass in
       ``full3``.
   * - DR-19
     - ``FRAME_ROWS`` 100. A fill reset in row 40 of frame A sets
       ``FRAME_CUT`` to 40. While the load side holds after line 39, the fill
       writes rows 0 to 9 of frame B, and a second fill reset in row 10
       overwrites the count with 10 and leaves the one pending bit set. The
       host's single clear releases both holds, and after B's line 9 no hold
       comes, so the DSP takes frame C's line 0 as B's line 10.
     - high
     - The cut travels with the cut row's tag. The load unit counts the lines
       of each frame, and when it opens a cut frame's last line it sets
       ``FRAME_CUT[0]`` and stores that frame's count. Each cut is so reported
       and held in turn, after the clear of the one before.
     - run reset_fill, checks ``two cuts in a row`` and ``FRAME_CUT clear in
       the cycle of a report``; run cut_count, check ``FRAME_CUT count at
       saturation``; the regulator models' cut variants
     - Closed. The checks pass in ``full4``. The first two fail on the earlier
       RTL. The old cut in both Murphi models gives a counterexample.
   * - DR-20
     - The host reads ``LINE_WIDTH``. The core loads ``read_hold`` and raises
       ``done``. ``rst_core_n`` falls after ``done`` reaches the register side
       and before the edge that raises ``reg_ack``, so ``read_hold`` clears and
       ``reg_ack`` returns 0, a value the register never held, or 32 flops
       sample a changing input.
     - high
     - The core side's request synchronizer, ``done`` and ``read_hold`` have
       no reset, and ``done`` stays high until the request falls, so a core
       reset never cuts a served handshake short, and an acknowledge carries
       the value read at the edge that served it. An access requested while
       the core is in reset waits, with ``reg_ack`` low, and is served once
       the core's synchronized reset is released.
     - ``make check-reset-crossing`` for ``rst_core_n``; run reset_core,
       checks ``core reset in each cycle of a LINE_WIDTH read`` and the
       ``CG_ENABLE`` write held over a core reset
     - Closed. The crossing check finds 32 paths from ``read_hold`` into
       ``reg_rdata`` on the netlist of the earlier RTL and none on the new
       one. The read check fails on the earlier RTL (reads of 0) and passes
       in ``full4``. The check of the ``CG_ENABLE`` write held over a core
       reset fails on the RTL before ``3e371f7`` (acknowledged 256.7 ns
       before the release, ``CG_ENABLE`` read 7) and passes in ``full6`` and
       the other five revisions' runs of release 1.5.
   * - DR-21
     - ``rst_reg_n`` cleared the held request and, through the link reset, the
       core side's request synchronizer, which raced to the configuration
       flops in the one core cycle of the access. A ``LINE_WIDTH`` write of
       1,536 could store 1,024 or 0 or leave a flop metastable, and a request
       that survived the reset was performed again, which a write-1-to-clear
       register does not forgive.
     - high
     - The held request has no reset, and the link reset is gone. The core
       side sees a register reset only as the synchronized fall of the
       request, and the register side's ``done`` synchronizer resets to busy,
       so the port waits for the interrupted access to end. An access is
       applied once and whole, or not at all.
     - ``make check-reset-crossing`` for ``rst_reg_n``; run reset_reg, checks
       ``register reset in each cycle of a LINE_WIDTH write`` and ``register
       reset in each cycle of an OVERFLOW clear``
     - Closed by the crossing check, which finds 360 paths on the netlist of
       the earlier RTL and none on the new one. The two simulation checks
       pass in ``full4`` and also pass on the earlier RTL, since zero-delay
       simulation has no race. They also pass on a design whose held request
       is reset (see the plan's known limits).
   * - DR-22
     - With the core read pointer at 8 and the FIFO empty, a fill reset pulse
       shorter than one fill period lets a fill edge compare the cleared write
       pointer with the stale synchronized read pointer, so ``full`` rises for
       a cycle and a waiting ``fill_valid`` sets ``OVERFLOW[2]``.
     - low
     - The full flag, and with it the hold-off flag, stays low while the flush
       is requested.
     - run reset_fill, check ``fill reset shorter than a fill period with the
       read pointer at 8``
     - Closed. The check fails on the earlier RTL (``OVERFLOW`` read 4) and
       passes in ``full4``.
   * - R1
     - The ECO configuration listed its ``ld_*`` and ``win_*`` budgets after
       the included specification's limits, so the base entries bound first
       in the sdc check and constraints at the base budgets passed it.
     - medium
     - The ECO budgets stand in ``signoff/lbuf_eco.limits.toml``, included
       first. The earlier statement that the command could not hold them is
       withdrawn.
     - run record ECO budgets in sign-off
     - Closed. A probe at the base budgets fails the sdc check, and
       ``constraints/eco_func.sdc`` passes it. The lock check passes.
   * - R2
     - The load inputs kept +0.096 ns at the ECO's 50% budget, from
       ``ld_cmd_start_px[5]`` to the read-address register, through hold delay
       cells (1.56 ns at the slow corner) on the setup path, one of them on
       the port's shared segment.
     - medium
     - The global route stage reads its constraints again after the wires are
       estimated, so hold is timed against the register nearest the mean
       clock arrival with wires, and hold repair keeps 0.2 ns of setup slack
       on the paths it delays. No budget changed.
     - ``make eco`` port report; run record Reset domains and frame cuts
     - Closed. The path holds no delay cell and reads +1.418 ns, and the
       worst load input +0.338 ns, with hold at +0.095 ns at the fast corner.
   * - R3
     - Requirement 4 replicates pixels past the row ends, but the strip of a
       run start at or past the width was unspecified and came from stale
       capture data.
     - medium
     - Such a command lies outside the command range. It is accepted, ends
       the line, and its strip is zero in every byte, whatever the border
       setting.
     - run phases, check ``run start at or past the width``
     - Closed. The check fails on the earlier RTL and passes in ``full4``.
   * - R4
     - The Murphi models predated the flush handshake, the frame cut and the
       width restart.
     - medium
     - Both models have them, at the smallest sizes at which they meet, with
       fault variants for the old cut, a flush without acknowledge and an
       untagged restart.
     - ``make model``
     - Closed. Every run passes or gives its expected counterexample, in
       about 3 minutes. Each counterexample has a directed check in the
       testbench.

   * - G1
     - At 150 MHz every core path loses 0.614 ns, so ``m_control[10]``
       through the shifter into the output buffer goes from +0.223 ns to
       about -0.39 ns, and a spare cycle on the command path does not reach
       it. A stage across the strip costs about 1,152 flip-flops.
     - high
     - Strip controls decoded a stage earlier and registered beside the
       shifter, if the grade's placed timing shows the class failing.
     - grade's placed timing per class (run record 150 MHz grade, first
       read); locked testbench
     - Closed without a change. The class keeps +1.137 ns placed, +0.686 ns
       after the tree and +0.541 ns at the grade's sign-off, because synthesis
       at 6.666 ns puts 22 cells on the placed worst path instead of 30.
   * - G2
     - The core reset's release into the capture flip-flops drops from
       +0.066 ns to about -0.55 ns of recovery slack at 150 MHz.
     - high
     - No reset on the capture flip-flops, or release through a local
       flip-flop per column, if recovery fails at the grade.
     - recovery slack at the grade's sign-off; ``make grade-check-xprop``;
       run reset_core, whose first command is offered from inside the
       reset
     - Closed without a change. Recovery keeps +0.905 ns placed, +0.654 ns
       after the tree and +0.392 ns at the grade's sign-off, and the X check
       and the run pass.
   * - G3
     - The root clock gates' enables fall from +0.212 ns (``full1``) to
       about -0.40 ns, and the placement estimate (+0.84 ns) hides it, since
       the launch flip-flops see about 1.9 ns of insertion.
     - high
     - Judge the enables only with propagated clocks after the tree; an
       enable computed a cycle ahead and registered beside its gate if they
       fail.
     - root gate enable class after the tree (run record 150 MHz grade,
       first read); ``make grade-check-idle-power``
     - Closed without a change. The enables keep +0.771 ns after the tree
       and +1.024 ns at the grade's sign-off, and idle power is 9.2% of full
       load at 150 MHz.
   * - G4
     - The ready hold after a run start counts issued reads (DR-12), so one
       more stage before the reads makes a 2,048-pixel line 259 cycles and
       puts the first strip at exactly 8.
     - high
     - No stage on the command path. The flow's internal targets come from
       the grade's period and its own budgets, not from the base's ECO
       targets.
     - workload run's line and first-strip figures at the grade
     - Closed. The grade's sign-off reads 258 cycles a line and 7 to the
       first strip, and ``constraints/clocks_150.tcl`` alone sets its
       periods.
   * - G5
     - ``cells = 64000`` with the standing size ratio of 1.5 allowed 96,000
       synthesized cells, and a die smaller than the slot passed.
     - medium
     - ``size_ratio = 1.0`` and a die area of at least 3,368,500 um2 in the
       grade's limits, and the project's comparison of the grade's abstract
       with the base's.
     - the grade's goals and size check in its sign-off; ``make
       dropin-check`` and ``make dropin-check-fault``
     - Closed. Size and goals pass (27,062 of 64,000 cells, die 3,368,570
       um2), the abstracts agree, and a moved ``win_data[0]`` fails the
       comparison.
   * - R5
     - Both sign-off reports of release 1.0 ended with faults not applicable,
       so none of the fixes of DR-17 to DR-22, R3 or the output buffer's
       reload was shown caught.
     - medium
     - Nine fault patches, declared in every configuration, each caught by a
       named test; a better test where none caught one.
     - the faults check of a ``--release`` run
     - Closed. Nine of nine are caught in each configuration of release
       1.0.1 and of release 1.1. The fill reset with the core clock stopped
       was added to catch a flush without its acknowledge.
   * - R6
     - No view of release 1.0 was read back by a tool to compare pins, size
       and arcs.
     - medium
     - One read-back target per view kind for each revision, failing once on
       a damaged view.
     - ``make readback``, ``readback-eco``, ``grade-readback`` and their
       ``-fault`` targets
     - Closed. Every read passes on the released views and fails on its
       damaged copies.
   * - R7
     - The layout picture showed the routed wires over the SRAM columns and
       the units.
     - low
     - A picture without wires, with units colored, SRAMs labeled and pin
       sides marked, and the ECO's south-west corner before and after.
     - ``make pictures``
     - Closed.
   * - R8
     - The pin orders were one row per edge, 1,170 north pins in one row.
     - low
     - Generated rows per bus or group with bit order, layer, end
       coordinates and pitch, for both revisions.
     - ``make pin-tables-check`` and ``pin-tables-grade-check``
     - Closed. The documents match the pin tables of all three layouts.
   * - R9
     - The release table named ``v1.0`` and ``v1.0.1``, but a clone holds no
       tag, so ``git checkout v1.0.1`` fails for an integrator.
     - low
     - The README names each release by its commit first and gives the
       command that sets its tag.
     - README, Releases
     - Closed.
   * - R10
     - At the grade, ``test_mode`` ran unbuffered to 25 clock gates and
       failed slew on five ``SCE`` pins, and the repair at global route that
       mended it inserted 509 buffers, most on nets with no violation.
     - medium
     - A buffer tree for ``test_mode`` and ``scan_en`` planned from their
       sinks' places at placement in every layout, the repair at global
       route kept as a guard that reports what it inserts and why.
     - ``place/global.log`` and ``route/reports/repair_design.rpt`` of each
       layout, sign-off's electrical check
     - Closed. The trees hold 14 and 1,001 buffers, every tree pin below
       0.5 ns at placement. The guard found no violation and inserted
       nothing on the base and the grade.
   * - R11
     - The base kept +0.066 ns of recovery from the core reset's release into
       the capture registers of bank 6, at the end of a chain of about 60
       buffers that the placement repair had strung.
     - medium
     - A planned buffer tree on the core reset, built like those of the
       static nets.
     - sign-off's slack check of the base and the grade
     - Closed. The release of the core reset reaches the bank capture
       registers through eight levels of the tree, with +2.795 ns of recovery
       slack in ``full5`` and +1.708 ns in ``grade2``.
   * - R12
     - 159 port nets of the base ran more than 100 um from their pin to the
       first cell, so the abstract's pin loads followed internal wires.
     - low
     - Each port's first cell fixed within 100 um of its pin where a path
       through it keeps at least 0.5 ns, and the count of long port nets
       reported at placement and on the final layout.
     - ``place/reports/port_nets.rpt`` and ``final/reports/port_nets.rpt``
     - Closed. No signal port net of the base is longer than 100 um at
       placement or on the final layout (153 and 155 before, by the flow's
       measure). Two clock port nets stay longer, where the clock tree puts
       its first buffer.
   * - M1
     - The register port holds only ``reg_wdata[15:0]`` of a request, so a
       clear that compares ``[31:16]`` with the count needs 16 more register
       flops, and reading the live write data from the core side would undo
       DR-21.
     - high
     - A read-before-clear interlock of one core-domain flop, which uses no
       written bit but bit 0.
     - the fix's directed bench (``make check-frame-cut``), its ``equiv``,
       ``rtl`` and ``crossings`` checks
     - Closed. The bench passes on the fix's RTL and netlists, and ``equiv``,
       ``rtl`` and ``crossings`` pass in ``mfix1``.
   * - M2
     - A clear that depends on the written value stops a driver that clears
       with all ones today, and the load side then waits for ever.
     - high
     - The interlock leaves the written value out. The change that remains, a
       clear without a read is ignored, is written in the register table, the
       collision rules and the integration notes, and tested with a blind
       clear.
     - check ``blind_clear`` of the fix's bench, the locked testbench on the
       fix
     - Closed for the value: a clear of all ones acts after a read. A driver
       that clears without reading stalls the load side on the fix, and the
       testbench's check of a clear in the report's cycle does so, which the
       fix's copy restates (R13).
   * - M3
     - The spare mix was not checked against any fix before the base with
       spares would be frozen.
     - high
     - A generic mix with an antenna diode, sized by rule, and the fix's cone
       mapped and compared with the islands in reach before the base was laid
       out again.
     - ``make mfix-cone``, the fix built from spares only (sign-off's frozen
       check, ``base_layers``)
     - Closed. The fix takes nine gates and a flop from one island, of
       fifteen gates and two flops, and a second island holds the same.
   * - M4
     - Spare flops fail the floorplan check, which fails on a scan flop
       outside a chain, and the scan check, whose chain lengths must add up
       to the netlist's scan flops, and a flop joined in metal leaves the
       base's chain report one short.
     - high
     - One prefix for spares, counted apart and checked tied and open, and a
       chain report of the fix's own.
     - ``make check-floorplan``, ``check-scan``, their ``-fault`` targets and
       ``make mfix-checks``
     - Closed. Both checks pass on every layout and fail on a spare left
       untied, and on the fix with a used spare left off its list.
   * - M5
     - A repeated clear of 0x0001_0001 meets a later frame that read the same
       count, so a compared clear would pass a test with different counts and
       keep the erratum.
     - medium
     - The interlock keeps state per report, so the counts do not matter,
       and the tests use equal and different counts.
     - checks ``erratum_equal_counts`` and ``erratum_different_counts``
     - Closed. Both fail on the base's RTL and pass on the fix's RTL and
       synthesized netlist.
   * - R13
     - The plan kept the locked testbench unchanged on the fix, whose check
       "FRAME_CUT clear in the cycle of a report" expects a clear without a
       read to remove a report that came before it. That is the base's rule,
       which the fix removes, so the fix could never pass the release bars.
     - high
     - The fix runs a copy of the testbench made by a patch in ``eco/`` that
       restates only that check by the fix's collision rules and keeps its
       race: each clear round clears a report that a read has marked while
       the next report comes, and at least one clear must fall in the
       report's core cycle.
     - ``make check-tb-patch``, ``make check-restated-runs``, ``mfix3``
     - Closed. The patch changes that task alone. The copy fails that check
       alone on the base's RTL (12 errors) and the locked testbench fails it
       alone on the fix's RTL (11 errors). ``mfix3`` gives SIGNOFF PASS with
       coverage and mutants at the base's figures.
   * - R15
     - Four sign-off runs, CI and the hand-off views side by side outgrew
       memory, and the kernel stopped ``eco4``.
     - low
     - ``make signoff`` records each run's peak memory and starts a run only
       while fewer than three go and 14 GiB are free, after one run peaked at
       13.55 GiB.
     - the release 1.2.1 run and its memory reports
     - Closed. The four runs peaked at 11.26 to 12.97 GiB, the fourth
       started when the first ended, and none was stopped.
   * - R14
     - The flow's timing did not track sign-off's: after the new trees the
       flow gave +0.41 ns on the strip controls where sign-off gave
       -0.066 ns, a gap of 6.5% of the period.
     - medium
     - The flow times at sign-off's RC corners behind the setting
       ``signoff_rc``: capacitance at 1.12 and 0.88, the technology LEF's
       via resistance in extraction, and a final stage that times the
       extracted wires. Every revision turns it on since release 1.5; until
       then the released revisions kept it off so that their layouts stayed
       as released.
     - ``make timing-correlation`` on the base as released and on the
       derivative
     - Closed. On the base's released layout the flow's worst setup and hold
       slacks lie within 0.146 ns (2% of the period) of sign-off's in both
       modes at both corners, where shift setup was 1.465 ns off (run record
       Flow timing against sign-off's). On the derivative's first layout they
       lie within 0.069 ns (run record First layout of the 4,096-pixel
       derivative).
   * - D1
     - The 512x64 read misses before any fallback: 7.080 ns after
       uncertainty against 6.81 ns of access with derate and about 0.34 ns
       of capture setup, and a fanout limit of 8 forbids the capture flops
       on their SRAM's leaf.
     - high
     - Each bank's capture flops on a branch of their own below the bank's
       capture gate, about 0.3 ns after the SRAM clock pin, counted in the
       0.6 ns skew limit, with shift-mode hold into them repaired.
     - the read's slack after the tree and at sign-off, the own clock tree
       check with the offset
     - Closed. Without the offset the read missed by 0.154 ns after the
       base's tree. With it the read keeps +0.140 ns after the tree and
       +0.154 ns at sign-off, the capture offsets lie at 0.263 to 0.375 ns,
       and the core skew is 0.522 ns with the offset in (run record First
       layout of the 4,096-pixel derivative).
   * - D2
     - A width parameter cannot reach sign-off, which elaborates the top's
       defaults, and widening the RTL moves the context lines of the fix's
       and the faults' patches.
     - high
     - Every width from the define ``LBUF_MAX_PIXELS``, which
       ``design_4k.json`` sets for the RTL and the testbench; the fix's and
       eight fault patches restated against the new text.
     - the base's netlist against release 1.2.1's, every fault caught in
       every configuration
     - Closed for the base's netlist, which is identical byte for byte to
       release 1.2.1's (sha256 35c8acf2) and proved equivalent. Each restated
       patch applies without fuzz and its patched RTL synthesizes to the
       netlist of the earlier patch on the earlier RTL.
   * - D3
     - The draft limits of the derivative let 96,000 cells pass and had no
       outline, and locking them fails the lock check of every released
       configuration until the project copies them.
     - medium
     - ``size_ratio = 1.0`` in the locked limits, the die area as a goal at
       the derivative's RTL freeze, and the lock copied before the release
       1.2.1 run.
     - ``signoff validate`` of the limits, the lock check of the release
       1.2.1 run
     - Closed. The lock check passed in all four configurations of the
       release 1.2.1 run with the derivative's limits copied. The die area
       joins the goals at the derivative's RTL freeze.
   * - D4
     - The plan put the fill clock and reset on the south edge with the fill
       bus, against the next stepping's pin list, and its west third of the
       south edge lies under bank 0.
     - medium
     - The fill clock and reset low on the west edge as in the ECO revision,
       and the fill data and handshake pins below the west strip, x about 0
       to 250 um.
     - the derivative's pin table against the ECO revision's edges, the own
       floorplan check on the derivative
     - Closed. The fill pins passed the own floorplan check on the first
       layout (``clk_fill`` at y 31.1 um, the fill bus at x 24.5 to
       246.2 um), where ``clk_reg`` stood 2.1 um below the west edge's middle.
       The floorplan now starts the register port two pitches above the
       middle of the die's queried west edge, and on the closure layout
       ``clk_reg`` stands at y 1,091.2 um against a middle of 763.6 um. ``make
       4k-check-floorplan`` passes and its fault target fails its damaged
       copy, and the pin table in the lbuf_4k layout notes is generated again
       and passes ``make 4k-pin-table-check`` (run record Closure of the
       4,096-pixel derivative).
   * - R16
     - The README had grown to 36.7 kB, with two pictures, five tables of
       targets, a release table and a long list of limits, and an integrator
       could not find a revision's status in it.
     - medium
     - The README keeps the design, one picture, one table of the
       specification's targets with a column per revision that gives its
       status and the run behind each figure, the build and test commands and
       the releases. The per-revision tables and the known limits move to the
       results document, which the README points to.
     - the release 1.3 README
     - Closed. The README is 17 kB with one picture and one table, and lbuf
       results holds each revision's table, the pending items and every known
       limit.
   * - R17
     - ``ARRANGEMENT`` in the derivative's settings and make include still
       built the three rejected trial floorplans, a comparison kept as a
       deliverable after the choice was made.
     - low
     - Remove the rejected arrangements' settings and targets once the
       closure layout is final, and keep their figures in the floorplan
       record with the commit that built them.
     - the settings and make include of release 1.3
     - Closed. ``flow/settings_4k.tcl`` and ``flow/lbuf_4k.mk`` no longer
       name an arrangement, and the record Floorplan of the 4,096-pixel
       derivative names ``5dd5ccf`` as the commit that made its figures.
   * - R18
     - ``4k1`` ran without the locked folder beside its checkout and before the
       faults were listed, so lock, faults and record stood not applicable,
       and the die area was not yet a goal. The derivative's committed
       configuration had not run whole.
     - high
     - One whole run of ``signoff/lbuf_4k.toml --record`` beside the lock
       with the die-area goal, then the derivative in the release run with
       the other four.
     - ``4k2`` and the release 1.3 run
     - Closed. ``4k2`` passed 30 checks in both modes with lock, goals (the
       die at 4,648,810 um2) and faults (10 of 10), in 4,593 s and at
       14.28 GiB, and wrote the record. The release 1.3 run from a fresh clone
       of ``db214e1`` passed the derivative with 31 checks, its record among
       them, beside the four earlier revisions (run records Closure of the
       4,096-pixel derivative and Release 1.3 sign-off).
   * - L1
     - ``u_regs.line_words`` has 9 flip-flops behind one write enable. On the
       kit's only clock gate, ``sg13g2_slgcp_1`` of drive 1, nine clock pins and
       about 100 um of wire give about 175 ps of slew against sign-off's 150 ps
       at the typical corner, and a fanout of 9 against Liberty's 8. The tree
       builder may leave a net of ten registers or fewer without a tree.
     - high
     - A gated bank of more than five flip-flops takes its clock through a tree
       buffer, at most seven sinks a leaf, and the repair after the tree covers
       every net that a gate drives.
     - sign-off's ``clocks`` and ``electrical`` checks on the revision, and the
       tree's report of every gated net (``make lp-gated-nets``)
     - Closed. Synthesis splits each enable over gates of four to eight bits,
       and the tree builder gave every one of the 73 inferred gates one or two
       tree buffers, so the tree script's own leaf step found no bank left on
       its gate. On the final layout the 1,212 gated nets drive at most 7 pins,
       with at most 107.4 ps of slew at the typical corner, and ``lp1`` passed
       ``clocks`` and ``electrical`` (run record Closure of the low-power
       revision).
   * - L2
     - With ``scan_en`` at 0, ``test_mode`` at 1 and ``u_load_unit.taken`` at 0,
       the RTL holds ``frame_lines`` while a gate with its test enable on
       ``test_mode`` loads ``lines_next``, because synthesis removed the enable
       multiplexer. Sign-off holds only ``scan_en`` at 0, so ``rtl``, ``equiv``
       and the flow's proof would fail. A test enable tied to 0 stalls scan
       shift at every gated flip-flop.
     - medium
     - The inferred gates' test enable is ``scan_en``; the RTL's own gates keep
       ``test_mode``.
     - the equivalence proof and sign-off's ``rtl`` and ``equiv`` checks on the
       gated netlist, and the own scan shift through every chain
     - Closed. The scan swap joins the test enable of all 73 inferred gates to
       ``scan_en``. ``make lp-equiv`` proves the placed netlist equal to the
       RTL, ``lp1`` passed ``rtl`` and ``equiv``, and ``make lp-check-scan``
       shifts all eight chains. ``make lp-check-scan-gate-fault`` ties one
       inferred gate's test enable low, and the scan check then fails that
       gate's chains, as it must.
   * - L3
     - The plan counted how rarely the load unit's outputs change, but a gate
       saves only in the cycles in which its enable is low. Gating and leaves of
       seven sinks together reach about 56.0 mW, the goal itself, where the plan
       claimed 55.5 mW.
     - medium
     - The savings by register group with each enable's duty, the slew and
       timing repair buffers and sizing on paths with slack as the third
       source, and each change judged on the workload's activity before
       detailed routing.
     - the power record by register group before and after, and sign-off's
       ``power_mw`` goal
     - Closed. The base's power is split by class, unit and register group
       from sign-off's per-instance table (run record Power of the base by
       class, unit and register group). The first gated layout gave 55.903 mW
       at sign-off, and the slew target of 1.0 ns with power recovery beyond
       0.4 ns of setup slack brought it to 55.587 mW, which ``lp1`` passed as
       its goal.
   * - L4
     - ``flow/cts.tcl`` took every ``sg13g2_slgcp_1`` on the core clock port's
       net as a root gate and stopped unless it found exactly three. About a
       dozen inferred gates land on that net, and relaxing the count would move
       all of them beside the north clock pin.
     - medium
     - The tree script finds the three root gates by instance name.
     - the base's tree and layout unchanged byte for byte, and the revision's
       tree report placing each inferred gate beside its bank
     - Closed. The root gates are named in ``root_gate_names``. The base
       rebuilt from synthesis gives the same netlist, tree and final DEF byte
       for byte, and release 1.4's views of the five earlier revisions equal
       release 1.3's. The 38 inferred gates on the port's net stand where
       placement put them, at most 142.7 um from the middle of their
       registers.
   * - R19
     - The floorplan took the west edge's middle as half of the die's height,
       which reads as if it held only while the die's lower edge is at 0.
     - low
     - Take the middle from both die edges.
     - the base's and the derivative's floorplan DEFs before and after
     - Closed. The pin rows count from the die's lower edge, which lies at
       1.26 um, so the half height was already the middle. The floorplan now
       writes the middle from both edges, and the base's and the derivative's
       floorplan DEFs are unchanged byte for byte.
   * - R20
     - The release 1.3 record left untraced why the metal fix's control
       mutants went from 19 of 20 to 20 of 20.
     - low
     - Read the cause from the two runs' mutant lists.
     - sign-off's mutant check of the metal fix at ``5ff056c`` and ``579183f``
     - Closed. Both runs draw 22 control mutants. The width define rewrote two
       control expressions (``width_start`` in fill control, ``width_legal``
       in the register block), whose mutants now rank inside the draw, so the
       last two of release 1.2.1's list fell out of it, among them the
       survivor ``u_load_unit.a_push`` never reset. The register and the
       testbench are unchanged, so 20 of 20 comes from another draw, not from
       a better test (run record Release 1.4 sign-off).

   * - R21
     - The tree sizing split a buffer that missed the slew target as the
       largest cell by handing its farther half to a new buffer on that half's
       place. With one pin in that half, the new buffer stood on the pin and
       left the long wire as it was: the base's ``scan_en_tree_8_3``, a
       ``sg13g2_buf_16`` with two loads 410 um away, read 0.591 ns against the
       0.5 ns target after 16 rounds, and a derivative repeater with one load
       read 0.558 ns and was never split.
     - high
     - A far half of one pin, and a buffer's one load, take the new buffer
       halfway towards the pin.
     - the tree check at global placement of every revision
     - Closed. Every revision's placement passes its tree check; the base's
       scan enable tree ends at 0.479 ns after 3 splits.
   * - R22
     - The metal fix's edit assumed the base's structure: the pending bit on
       ``A1`` of its next-state ``a21o``, a clock leaf with room under
       Liberty's limit of 8, and the nearest island's pins free of upper
       metal. On the new base the bit was on ``A2``, the leaf took a seventh
       sink in the west strip against the clock tree check's 6, and a net with
       Metal4 wires covered a pin in island 9. The read term also lacked the
       core reset that the register port's repair put into the fix's RTL.
       From island 14 a branch from a load pin broke the antenna rule, and
       the splice beside a pin's old via left a Metal2 notch.
     - high
     - The edit takes the bit from either input, a clock leaf that stays
       within the tree's leaf size, and the nearest island whose cells for
       the fix lie under no net with wires above Metal3, and builds the read
       through a spare multiplexer on the core reset tree. The final stage
       checks antennas and the router's rules, and a second pass takes each
       listed branch from its driver; the splice stretches the router's
       notch patch.
     - sign-off's ``equiv``, ``frozen``, ``antenna`` and ``routing`` checks
       and the own clock tree and spare checks of the fix
     - Closed. The fix takes 11 spares of island 14, its second pass is
       clean, and ``mfix4`` passes ``equiv``, ``frozen``, ``antenna`` and
       ``routing``.
   * - R23
     - With the flow's nominal timing, the grade's new layout missed sign-off's
       slow corner by 0.101 ns on the crossing from
       ``u_regs.held_select[6]`` into ``u_regs.read_hold[16]`` under its
       6.5 ns bound, through ``sg13g2_inv_1`` cells driving up to 149 fF, which
       the flow's repairs never saw; the base's worst setup fell to +0.179 ns.
     - high
     - Every revision is laid out with ``signoff_rc`` on (R14).
     - sign-off's ``slack`` check of every revision
     - Closed. The grade gives +0.557 ns and the base +0.747 ns in sign-off's
       slack check of the new layouts.
   * - R24
     - The base laid out at sign-off's RC corners failed sign-off's electrical
       check on one pin: ``load_slew62313``, a ``sg13g2_buf_1``, drove
       304.1 fF of routed wire against its 300 fF limit. The repairs judge
       loads on the global routes' estimate, and no stage repaired after the
       detailed route.
     - high
     - A last step of the route stage times the extracted wires and gives a
       buffer or inverter over its slew or load limit the next larger cell,
       routes the nets that changed again and stops unless the result is
       clean (``flow/route_eco.tcl``).
     - sign-off's ``electrical`` check of every revision
     - Closed. The step sized that buffer to ``sg13g2_buf_2`` with no router
       violation, and ``full6`` passes ``electrical``.
   * - L5
     - The low-power revision's layout with the register port's repair gave
       56.261 mW against its goal of 56.0 mW. Three sets of inferred gates
       cost power: the load unit's read slot and stage flags load in every
       cycle of the workload, and fill control's write data and address in 73%
       of their branch's cycles, and with gates they took 0.096, 0.069 and
       0.104 mW more than the base's registers.
     - high
     - Synthesis infers no gate for those registers
       (``synth_clock_gate_except``), which leaves 57 inferred gates.
     - sign-off's ``power_mw`` goal
     - Closed. ``lp2`` meets the goal with 55.623 mW.

A later change of the architecture is reviewed in the same way, and its
findings are added to the table with the next free numbers.
