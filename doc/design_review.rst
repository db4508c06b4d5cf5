lbuf design review
==================

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it. Each finding below was worked through with a
concrete case, and the plan carries every fix. The tests and runs that cover
the findings have not run yet, so every finding is open.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 26 20 8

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
     - A row is released when the read-address stage has issued the last read
       of the last line that needs it.
     - Murphi pipeline model (``make model``), run phases
     - open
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
     - open
   * - DR-3
     - A 256-word row with end-of-line on word 99, counted complete there,
       lets line 10 read bank 4 while words 100 to 255 are padded. A long
       row's end-of-line word is dropped, so the row never completes and the
       fill and load sides wait on each other.
     - high
     - A row is complete when its last word is written, by the front end or
       by padding. Words past it are dropped up to the end-of-line.
     - Murphi models with short and long rows, run rows
     - open
   * - DR-4
     - Row 37 is filled to word 249 when ``rst_fill_n`` pulses. Restarting that
       row stores sensor row 38 as row 37, and every later frame is one row
       off until a core reset.
     - high
     - A fill reset ends the frame at the last complete row, and the next
       word starts row 0 of a new frame. The front end restarts at a frame
       start after a fill or core reset.
     - run reset_fill
     - open
   * - DR-5
     - With a command accepted in every cycle, run B's first strip after a
       three-strip run A arrives 9 edges after its command, and each further
       run adds two.
     - medium
     - ``ld_cmd_ready`` is a register, low for the two cycles after a run start
       is accepted.
     - run workload, first-strip latency over back-to-back runs (at most 8)
     - open
   * - DR-6
     - With ``OUT_DEPTH`` 1 and ``win_ready`` low at edge 10 while the registered
       stall still reads 0, strip 1 has nowhere to go. Pushing only into an
       entry known to be empty halves the rate (about 514 cycles a line).
     - medium
     - ``OUT_DEPTH`` is one more than the register stages from ``win_ready`` to
       the pipeline enables (2 or 3). One entry is not offered.
     - run stalls
     - open
   * - DR-7
     - A run from pixel 4, with the line end read as window extent, ends the
       line at strip 2036, so the DSP's strip at 2044 falls into the next line
       without a run start.
     - medium
     - The strip with start_px + 7 >= width - 1 ends the line, and a first
       command of a line without run start is taken as one.
     - run phases
     - open
   * - DR-8
     - The ECO tightens 1,153 outputs from 3.80 to 3.07 ns. Left between the
       two in the base, they cost at least one cell each to mend, over the 960
       allowed, and a new flip-flop cannot join a clock leaf that already
       drives eight.
     - medium
     - The base takes the ECO budgets as internal targets on north port
       paths, ``win_data`` comes straight from flip-flops by the pins, and
       clock leaves in the north band and west strip drive at most six sinks.
     - base timing report on the north ports at the ECO budgets in runs/, ECO
       sign-off
     - open
   * - DR-9
     - With the FIFO in the west strip and fill control in the spine, the
       word goes east and the write data comes back west through channel 1,
       about 293 nets on 361 horizontal tracks before pin escapes.
     - medium
     - Fill control and the write data register sit in the west strip beside
       the FIFO, so the write data crosses once.
     - congestion report of the first full pass's global route, channel
       overflow in runs/
     - open
   * - DR-10
     - Columns of 784 um hold 784.48 um SRAMs, so the east column leaves the
       core. The platform's default halo of 40 um fills an 80 um channel and
       pushes the capture flip-flops past the 64 fF reach of the read data
       pins.
     - low
     - A core of about 2,576 by 1,288 um, columns of 784.48 um, and small
       explicit halos.
     - CI floorplan check (legal macros, keep-outs), distance of the placed
       capture flip-flops to their SRAM pins in runs/
     - open
   * - DR-11
     - The slow Liberty gives SRAM setup up to 0.97 ns (``A_MEN``, ``A_WEN``)
       and hold up to 1.38 ns (``A_ADDR``), against 0.85 and 1 ns planned.
       Delay cells at every pin would cost about 1,500 cells.
     - low
     - Budgets from the Liberty at the planned slews, and the write data hold
       delay on the shared trunk (about 350 cells in all).
     - hold report of the first full pass at the slow and fast corners on the
       SRAM pins, in runs/
     - open

A later change of the architecture is reviewed in the same way, and its
findings are added to the table with the next free numbers.
