lbuf line buffer
================

lbuf keeps the last ten rows of a line-scan image and gives the vision DSP one
strip of eight overlapping 9x9 windows in each core cycle. It is one flat
block in IHP SG13G2 that runs at 137 MHz, with ten single-port SRAMs of 256
words by 64 bits and 38,718 standard cells after routing (29,961 from
synthesis). Row y of the image is written into SRAM y mod 10 (its bank), one
row per bank, so the row being filled never shares a bank with the nine
complete rows that are being read.

In normal operation the sensor front end sends each row as 64-bit words of
eight pixels on the fill port, on the front end's 100 MHz clock. The words
cross into the core clock through an eight-entry FIFO and are written into the
filling bank. The DSP's load pipe sends one command for each strip, and the
block answers every command with a 1,152-bit strip on the window bus: 9 rows
by 16 columns of 8-bit pixels, of which lane i takes columns i to i+8. A line
of 2,048 pixels sent as one run is 256 strips and takes 258 core cycles. The
register port, on a 50 MHz clock, sets the line width, the frame height and
the border rules, and it reads the fill status and the overflow flags. Ports,
protocols, registers and resets are specified in the lbuf interface document.

The overlap of the windows and the regulation of the fill follow the input
module and its regulator in *Flexible ASIC Design using the Block Data Flow
Paradigm (BDFP)*, section 7.2.

Units
-----

=======================  =====================================================
Module                   Function
=======================  =====================================================
``lbuf_fill_fifo``       Asynchronous FIFO of 8 entries of 65 bits (data and
                         end-of-line), with Gray pointers through
                         ``lbuf_sync`` and a flush handshake for the fill
                         reset.
``lbuf_fill_ctrl``       Core side of the fill. Pops at most one word a cycle,
                         keeps the row counter, the filling bank, the word
                         address and the bank tags, pads short rows and writes
                         the filling bank.
``lbuf_bank`` (10)       One SRAM with its address and enable multiplexer
                         (write side for the filling bank, read side
                         otherwise) and 64 capture flip-flops on its read
                         data.
``lbuf_load_unit``       Accepts commands, tracks runs and output lines,
                         issues the word address and read enables, releases
                         rows and drives the pipeline valid bits and
                         clock-gate enables.
``lbuf_rotate_merge``    Selects one bank of ten for each of the nine window
                         rows, in row order, with edge rows repeated or
                         zeroed. Registered.
``lbuf_window_shifter``  Keeps the two earlier words of each row and forms the
                         16-column strip at any pixel phase, with pixels past
                         the line ends replicated or zeroed.
``lbuf_out_buffer``      ``OUT_DEPTH`` entries of 1,152 bits with valid/ready.
                         The head entry drives ``win_data``.
``lbuf_regs``            Register port protocol in the ``clk_reg`` domain and
                         the handshake into the core domain, where the
                         configuration and status registers are kept.
``lbuf_sram``            Wrapper of ``RM_IHPSG13_1P_256x64_c2_bm_bist``.
``lbuf_clock_gate``      Wrapper of ``sg13g2_slgcp_1``.
``lbuf_sync``            Two-flop synchronizer.
``lbuf_reset_sync``      Reset synchronizer.
=======================  =====================================================

Function
--------

Rows and frames
~~~~~~~~~~~~~~~

Row y counts the rows written since the core reset, across frames, and it is
written into bank y mod 10 at word addresses 0 to W-1, where W is the row's
width divided by 8 (1 to 256 words). Pixel 8w+k of a row is byte k of word w.

The fill side latches ``LINE_WIDTH``, ``FRAME_ROWS`` and ``BORDER`` when it
starts row 0 of a frame, and at every row start while the latched
``FRAME_ROWS`` is 0. The first row after a core reset is row 0 of a frame.
Each bank keeps a tag for the row it holds: the width in words, the two
``BORDER`` bits, first row of frame, last row of frame, and cut (the row was
made last by a fill reset). The load unit reads width, border and frame edges
only from these tags, not from the live registers, and copies them into the
line's context when the line opens. Each read slot then carries its row
selects and strip controls down the pipeline, so the rotate-merge and the
shifter never read a tag. A register write therefore does not change a row
that has been started, and a tag that the fill replaces after a release does
not change a strip still in flight.

With ``FRAME_ROWS`` = R > 0 a frame has rows 0 to R-1, row R-1 is tagged last,
and the next row starts a new frame. With R = 0 the frame has no end, and
every row start is a latch point. If ``LINE_WIDTH`` then differs from the
latched width, the previous row is tagged last, and the new row starts row 0
of a new frame with the new values. Every frame therefore has one width, and
no window mixes rows of two widths. ``BORDER`` alone applies from the row at
which it is latched, without a new frame. When ``FRAME_ROWS`` changes from 0
to R > 0 at a row start without a new width, the running frame keeps its row
count and ends with row R-1, or with the row just started if its count is
already R-1 or more, so a front end that streams from reset stays aligned
when the height is written during its first frame. Otherwise a row of a frame
without end is tagged last only by a fill reset (see Resets).

Regulator and bank ownership
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank is FREE, FILLING or COMPLETE. The fill takes a FREE bank to FILLING
with the first word of a row, and the row is COMPLETE at the edge at which its
word W-1, from the front end or from padding, enters the write register, one
edge before the SRAM write. The first read of a row comes at least three edges
later (the ``ld_cmd_ready`` register, the acceptance and the read), so the
early flag is safe. The load unit returns the bank to FREE when it releases
the row.

The fill may start row y only when row y-10 has been released. Until then the
core side stops popping the FIFO, the FIFO fills and ``fill_ready`` falls, so
the front end is held off (``OVERFLOW[2]`` records this).

A row is released at the rising edge after the capture of the last read of
the last line that needs it. Row r of a frame whose last row is L is needed by
lines max(0, r-4) to min(L, r+4), so it is released after line min(r+4, L) has
captured its last read. A read that a stall holds is repeated until it is
captured (see Stalls). The fill pops the new row's first word at the edge after
the release at the earliest and writes it into the SRAM one edge later, so no
write reaches a bank between a read of it and the capture of that read. The
SRAM wrapper also holds ``A_REN`` low during writes, so a fill write leaves
``A_DOUT`` unchanged. The exact cycle at which ``FILL_STATUS`` and
``fill_ready`` show a release is not specified.

The regulator models show this rule and a release at the issue of the line's
final read slot both safe, because that slot never reads the SRAM (see
Regulator model results). A release at the acceptance of the line's last
command is unsafe, because a run start's reads follow its command by up to
three edges (finding DR-1 of the design review). A release at the line's last
real SRAM read is unsafe when a stall delays its capture and the SRAM passes a
write through to ``A_DOUT``, or when the stalled read is repeated (DR-13).

When the fill starts row y, row y-10 has been released, so line y-6 has
captured its last reads. The line being read is then line y-5 or a later one,
whose window rows y-9 to y-1 lie in the nine other banks. The fill therefore
runs at most five rows ahead of the centre row of the line being read, and
with one-row frames up to nine frames ahead. The regulator releases no row
that the load side could still use, and it does not start a row in a bank that
is being read.

The fill delivers one word per fill cycle, so a 2,048-pixel row takes 256 x 10
ns = 2.56 us, about 351 core cycles, against 258 core cycles to read a line.
In a sustained stream the fill sets the line rate and the load side waits
between lines with ``ld_cmd_ready`` low. The full load rate holds while rows
are stored ahead, as in a burst after the camera has been idle.

Short and long rows
~~~~~~~~~~~~~~~~~~~

A normal row carries ``fill_eol`` on word W-1. A short row carries it on word
k < W-1. The core side then writes words k+1 to W-1 as eight copies of the
last pixel of word k (its byte 7), one word per core cycle, and the row is
complete with word W-1. ``OVERFLOW[1]`` is set, and the words
behind the end-of-line wait in the FIFO during the padding.

A long row has no ``fill_eol`` on word W-1. It is complete at word W-1, and
the words after it, up to and including the word with ``fill_eol``, are
dropped. ``OVERFLOW[0]`` is set, and the word after that end-of-line starts
the next row.

Lines
~~~~~

Output line n of a frame (n = 0 to L, where L is the frame's last row) uses
window rows k = 0 to 8 from frame row clamp(n+k-4, 0, L), so rows 0 and L are
repeated at the top and bottom of the image. With bit 0 of the centre row's
``BORDER`` tag clear, window rows whose unclamped row lies outside 0 to L are
zero pixels instead. The line takes its width and border bits from the tag of
its centre row (row n). Line n may start when frame row min(n+4, L) is
complete. L is unknown until a row tagged last is complete, and until then
line n waits for row n+4. After line L the next line is line 0 of the next
frame.

Commands, runs and line end
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command is one strip. A command with ``ld_cmd_run_start`` set begins a run
at ``ld_cmd_start_px``, which is expected to lie in 0 to width-1. The later
commands of the run have start_px = previous + 8, and their
``ld_cmd_start_px`` is ignored. A line may hold several runs, each beginning
with a run start. The strip for which start_px + 7 >= width - 1 ends the line,
and the next command begins the next line. A first command of a line with
``ld_cmd_run_start`` clear is taken as a run start with the
``ld_cmd_start_px`` it carries. A run start at or past the width lies outside
the command range. It ends the line, and its strip is zero in every byte,
whatever the border setting. The load unit marks it by the distance of its
newest word from the line end, and gives it no replication and left and right
edges that fill all 16 columns.

For example, at width 2,048 a run from pixel 0 has strips at 0, 8, ..., 2040
and ends at 2040 (2040 + 7 = 2047). A run from pixel 4 ends at 2044, and lanes
4 to 7 of that strip are centred on pixels 2048 to 2051, past the line end.
Both runs are 256 strips.

Words of a strip
~~~~~~~~~~~~~~~~

Strip column c (0 to 15) is pixel x = start_px - 4 + c. A strip needs words B,
B+1 and B+2 of each window row, with B = floor((start_px - 4) / 8) (B = -1 for
start_px < 4). Column 0 lies at byte (start_px + 4) mod 8 of that 24-byte
window. A run start reads all three words, at three consecutive edges, and
each later strip of the run reads one new word (B+2) while the shifter keeps
the two earlier words of each row. Words outside 0 to W-1 are not read from
the SRAM, and their pixels are replaced by the border rule below.

Edge pixels
~~~~~~~~~~~

Pixels x < 0 take pixel 0, and pixels x >= width take pixel width-1, when bit
1 of the line's ``BORDER`` tag is set. With the bit clear they are zero. The
shifter's 24-byte window is {merged word (newest), history word 1, history
word 0 (oldest)}, with byte 0 = byte 0 of the oldest word. Column c takes
window byte clamp(c, left, right-1) + offset, or zero when c < left or c >=
right and replication is off, where:

* offset = (start_px + 4) mod 8,
* left = max(0, 4 - start_px), the columns before pixel 0,
* right = the first column at or past the width (width - start_px + 4), or 16
  if there is none.

Strip packing
~~~~~~~~~~~~~

Byte b = row x 16 + column of ``win_data`` (bits 8b+7 to 8b) holds the pixel
of window row ``row`` (0 is the top) and strip column ``column`` (0 is pixel
start_px - 4). Lane i takes columns i to i+8 of all nine rows, so its window
is centred on pixel start_px + i.

Load pipeline
-------------

Edge 0 is the rising edge of ``clk_core`` at which a command is accepted.

====  ========================================  ==================================
Edge  Stage                                     Place
====  ========================================  ==================================
0     Command register                          load unit, upper spine
1     SRAMs sample the word address             load unit, through each bank's
                                                multiplexer
2     Capture flip-flops load ``A_DOUT``        pin channels
3     Rotate-merge register                     top of the spine
4     Shifter output enters the output buffer,  north band, buffer along the north
      ``win_valid`` high after this edge        edge
5     The lanes can accept the strip            north edge
====  ========================================  ==================================

A later strip of a run needs one new word, so it is accepted at edge 5. A run
start reads its words at edges 1, 2 and 3, and its strip follows the third
read by four edges, so it is accepted at edge 7. The DSP allows at most 8
edges from command to first strip without backpressure, which leaves one spare
stage.

``ld_cmd_ready`` is a register. It is low after a run start is accepted until
the run start's three reads have been issued, while the rows of the next line
are not complete, and during a stall of the window bus (see Stalls). The
run-start hold counts issued reads, not cycles. Without a stall it covers the
two cycles after the command, so after a run start at edge 0 the next command
is accepted at edge 3 at the earliest, and its strip at edge 8, right behind
the first. A hold counted in cycles would end during a stall that freezes the
run start's reads, and the next command would overwrite the command register
before those reads (finding DR-12 of the design review). A run of N strips
takes N + 2 cycles, and a 2,048-pixel line in one run takes 256 + 2 = 258
cycles. Each further run start in a line adds two cycles.

Stalls
------

``win_ready`` reaches only the output buffer's entry count, its registered
stall, ``ld_cmd_ready`` and the clock-gate enables of the buffer entries. The
data selects of the entries come from flip-flops, so no wide enable comes
straight from a port. The registered stall freezes all pipeline stages at once,
command register included. ``ld_cmd_ready`` is low while a second strip waits
in the output buffer behind the one on ``win_data``, and in the cycle after (a
stall of the window bus). Since it is a register, a command can be accepted at
an edge at which ``win_ready`` is low, and its strip then waits in the buffer.
A strip that is in flight when ``win_ready`` falls still reaches the buffer,
because the stall takes effect only after its register stage. The buffer must
hold those strips, so ``OUT_DEPTH`` is one more than the register stages
between ``win_ready`` and the pipeline enables: 2 with one stage, 3 with two.

The SRAMs sample at each edge the address issued one edge earlier, before the
registered stall is known. When a stall starts, the read-address stage
therefore steps back one slot and reads it again, and when the stall ends, the
pipeline stays frozen for one more cycle while that read is sampled. A read
that a stall holds is repeated until it is captured, and each stall costs one
cycle more than its length.

``win_ready`` therefore reaches the ``GATE`` pins of the two entries' clock
gates, the entry count and ``ld_cmd_ready``. The head entry chooses between
the second entry and the shifter by ``valid[1]``, a flip-flop, and its 1,152
flip-flops see ``win_ready`` only through their gated clock, which the clock
tree builder balances with the rest of ``clk_core``. The gate enables are
timed like any other path from ``win_ready``. At the ECO's 55% input budget
(3.07 ns left of the period) ``make check-north-ports`` reads +0.55 ns on the
head's gate and +0.69 ns on the second entry's on the routed base of commit
``b260ee0``.

With one entry, a strip pushed in the cycle in which ``win_ready`` falls would
have nowhere to go. Pushing only into an entry known to be empty a cycle ahead
would halve the rate (about 514 cycles for a 2,048-pixel line), so one entry
is not offered. With ``win_ready`` held high, no stall occurs and the rates
above hold. Under any stall pattern every strip is delivered exactly once and
in command order.

Output buffer depth
~~~~~~~~~~~~~~~~~~~

``OUT_DEPTH`` is a parameter of ``lbuf`` and is 2, with one register stage
from ``win_ready`` to the pipeline enables. The depth whose cell count comes
nearest the planned 32,000 was to be kept. Those 32,000 include the repair,
hold, clock and port buffers of the layout, so the comparison uses the routed
count. ``make layout`` at commit ``c8eda38`` gives the figures below. A third
entry would add 1,152 flip-flops and their selection, about 2,300 cells, and
move the count further from 32,000, so 2 is kept.

=============  ======  ==========  ============  ===========  ======
``OUT_DEPTH``  Stages  Cells,      Cells,        Flip-flops   Chosen
                       synthesis   routed
=============  ======  ==========  ============  ===========  ======
2              1       29,503      37,209        5,939        yes
3              2       31,800      39,500        7,091        no
=============  ======  ==========  ============  ===========  ======

The figures for three entries are estimates.

The RTL of commit ``e4705f5`` synthesizes to 29,961 cells, 27,317 of them
neither buffers nor ties, with 5,989 flip-flops. The table below sets its
units against the plan's estimates. ``make synth-units`` synthesizes the block
with each unit's hierarchy kept, so that every unit sees the block's timing,
and its unit figures add up to 29,821 cells. Each figure gives cells, with the
flip-flops among them in parentheses. The plan counted no buffers, while
synthesis adds about 2,600 to the units.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Unit
     - Plan estimate
     - Synthesis
   * - Fill FIFO, fill control, bank tags
     - 1,740 (790)
     - 2,455 (863): FIFO 1,090 (568), fill control with the tags 1,365 (295)
   * - Ten bank slices
     - 1,110 (760)
     - 891 (640), 89 or 90 (64) each
   * - Load unit and registers
     - 1,950 (450)
     - 2,587 (445): load unit 2,025 (299), registers 562 (146)
   * - Rotate-merge
     - 4,170 (670)
     - 7,012 (576)
   * - Window shifter
     - 5,750 (1,150)
     - 11,669 (1,152)
   * - Output buffer
     - 4,600 (2,300)
     - 4,980 (2,307)
   * - Top level, synchronizers, clock gates
     -
     - 227 (6)
   * - Total
     - 19,320 (6,120)
     - 29,821 (5,989)

Synthesized alone, with 20% of each port's clock period outside the unit, the
window shifter takes 9,568 cells and the load unit 1,776, because the block's
critical path runs from the load unit's strip controls through the shifter
into the output buffer, and in the block those two units get less time.

The window shifter and the rotate-merge exceed their estimates because
synthesis maps each multiplexer into and-or-invert cells and inverters. These
take less area than the multiplexer cells that the plan assumed, but about
three cells stand for each multiplexer (a four-input multiplexer becomes two
``a22oi`` cells and a ``nand2``, 29 um2 against 38 um2). The count therefore
grows more than the area. The whole block's standard-cell area after scan
insertion, 579,980 um2 at commit ``b260ee0``, stays below the plan's
595,000 um2 (see Floorplan).

Clocking and clock gating
-------------------------

============  =========  ========  ===========================================
Clock         Frequency  Period    Domain
============  =========  ========  ===========================================
``clk_core``  137 MHz    7.299 ns  banks, load unit, datapath, configuration
                                   and status registers, FIFO read side
``clk_fill``  100 MHz    10.0 ns   FIFO write side
``clk_reg``   50 MHz     20.0 ns   register port protocol
============  =========  ========  ===========================================

The three clocks are asynchronous to each other. Each crossing goes through
``lbuf_sync`` (FIFO pointers, register handshake, status) and is bounded by
``set_max_delay -ignore_clock_latency`` of at most 7.0 ns, under one core
period, with ``set_false_path -hold``.

Three root clock gates divide the ``clk_core`` tree. Each is an
``lbuf_clock_gate`` around ``sg13g2_slgcp_1`` (GATE = enable, SCE =
``test_mode``), so an enable change cannot cut a clock pulse short. Bit is the
bit of ``CG_ENABLE`` that forces the gate open.

==============  ===  ================================  ==============================
Gate            Bit  Clocks                            Enabled while
==============  ===  ================================  ==============================
``gate_write``  0    FIFO read side, fill control,     the FIFO holds a word or a row
                     write data register, bank tags    is being padded
``gate_bank``   1    the ten SRAM ``A_CLK`` pins and   the fill writes a word or a
                     the bank capture flip-flops       read is in the pipeline
``gate_load``   2    rotate-merge, shifter, output     a strip is in the pipeline or
                     buffer                            the output buffer
==============  ===  ================================  ==============================

Leaf gates, also ``lbuf_clock_gate``, sit on the rotate-merge register, the
shifter history, each output-buffer entry, each bank's capture flip-flops and
each fill-FIFO entry (on ``clk_fill``). Configuration, status, the load unit's
control and the synchronizers stay on the free-running branch of ``clk_core``.
An SRAM that is not accessed has ``A_MEN`` low. ``test_mode`` forces all gates
open, and a ``CG_ENABLE`` bit of 0 forces its root gate open without any
effect on data.

The low-power revision adds the clock gates that synthesis infers on load
enables of eight bits or more, but for three sets whose enables are high in
most cycles, each below the root gate of its branch, with its test enable on
``scan_en`` (section Low-power revision). The base, the ECO
revision, the metal fix revision, the grade and the derivative have none.

Clock tree
~~~~~~~~~~

The flow moves the three root gates beside the ``clk_core`` pin before the
tree is built. There they sit behind 7 (write), 3 (load) and 2 (bank) tree
cells, and the cells in front of the write gate balance its shorter branch.
Every leaf of every clock drives at most six sinks. The north band and the
west strip hold about 80% of the sinks, so one leaf size serves the whole tree
at a cost of about 50 buffers. The tree builder does not pad the SRAM clock
pins, which sit in the bank root gate's branch one level above the capture
gates and otherwise arrive up to 0.35 ns early. The flow therefore pads each
SRAM clock pin with 0 to 2 ``sg13g2_buf_4`` cells until it meets the
registers' mean arrival.

``make layout`` at commit ``b260ee0`` measures the tree on the routed layout
with extracted wires at the slow corner (run record Reset domains, frame cuts
and the load margin):

============  =========  ===============  ========  ==========
Domain        Insertion  Insertion limit  Skew      Skew limit
============  =========  ===============  ========  ==========
``clk_core``  2.014 ns   3.0 ns           0.200 ns  0.6 ns
``clk_fill``  0.828 ns                    0.198 ns  0.6 ns
``clk_reg``   0.376 ns                    0.007 ns  0.6 ns
============  =========  ===============  ========  ==========

The SRAM clock pins arrive at 1.736 to 1.844 ns against a register mean of
1.819 ns, with two pad buffers on each of banks 0 to 4. The earlier RTL of
commit ``c8eda38`` gave 1.880 ns of insertion and 0.204 ns of skew, and that
of commit ``767f71c`` 2.172 ns and 0.265 ns. The insertion changes with each
netlist because the tree builder clusters it anew, and the port budgets, which
count from the mean arrival, move with it.

Idle power
~~~~~~~~~~

Idle standard-cell power (no fills and no loads, clocks running) must be at
most 15% of sustained full load, because the camera housing is sealed and the
camera idles between triggered bursts. Leaf gates alone would leave the large
clock trees under them switching, so the root gates stop whole branches. At
idle only the tree above the root gates, the free-running flip-flops and the
FIFO write side switch.

``make check-idle-power`` times the routed netlist at the slow corner (1.08 V,
125 C), where the targets are set, with extracted wires at that corner's
capacitance, on the activity of the workload run's idle and full-load windows.
On the base's layout of commit ``2f989db`` the standard cells take 4.763 mW at
idle against 58.621 mW at full load, a ratio of 8.1%. With the load root gate
and the four gates below it held open, ``make check-idle-power-fault`` reads
46.9% of full load, which that check requires to fail. The share with only the root gates forced open,
as ``CG_ENABLE`` = 0 does, has not been measured by a committed check.

Resets
------

``rst_core_n``, ``rst_fill_n`` and ``rst_reg_n`` are active low, asserted
asynchronously and released through ``lbuf_reset_sync`` in their own domain.
In ``test_mode`` each synchronizer output follows its raw reset pin, so scan
controls the resets. A core reset empties all banks and returns the counters
and the configuration to their reset values. A fill reset drops the partly
filled row and ends the frame at the last complete row, and it leaves the
complete rows and the load side untouched. A register reset resets only the
register port protocol. No port accepts a transfer while the logic behind it
is in reset. After a reset of the fill or core domain the front end restarts
at the first row of a frame. The full rules, port by port, are in the lbuf
interface document, section Resets.

Fill control keeps its row counters and bank states through a fill reset, so
the fill reset must not reach the core domain as an asynchronous reset: the
FIFO outputs that fill control samples would then change between its clock
edges. The FIFO's core side is reset by ``rst_core_n`` alone. The fill side
resets its write pointer and sets a flush request, which ``lbuf_sync`` carries
to the core side. The write pointer passes through one flop more than the
request, so the request arrives no later than the pointer change. While fill
control sees the request it pops nothing, drops the partly filled row and ends
the frame, and the read pointer is cleared at every edge. A registered
acknowledge returns through ``lbuf_sync``, the fill side then drops the
request, and ``fill_ready`` can rise. The FIFO entries have no reset, so the
word at the read pointer never changes at a reset. The full flag and the
hold-off flag stay low while the request is set, because the fill side still
sees the read pointer from before the reset until the acknowledge.

The register port keeps each reset in its own domain too. The held request
(address, direction, data) has no reset, and the core side's request
synchronizer, ``done`` and ``read_hold`` have none either, so a register reset
reaches the core only as the synchronized fall of the request. The core side
serves an access only while the core's synchronized reset is released, so an
access requested while the core is in reset waits, with ``reg_ack`` low, until
the core has left reset, and is then served. ``done`` rises with the access
that it answers and stays high until the request falls, so a core reset that
comes after an access was served never cuts its acknowledge short. The
register side's ``done`` synchronizer resets to 1, so after a register reset
the port takes a new request only once the core side has dropped ``done`` for
the interrupted one. An access is therefore applied once and whole, out of
the core reset, or not at all.

``make check-reset-crossing`` reads the synthesized netlist and, for each of
the three resets, fails on any path from a flip-flop that the reset clears to
a flip-flop, clock gate or SRAM of another clock that it does not clear,
other than into the first stage of a synchronizer. The FIFO entries and their
clock gates are exempt for the core reset, which also clears the write
pointer, so an entry written while that reset asserts is never read.

A fill reset that makes a complete row the last row of its frame tags that
row cut as well. The load unit counts the lines of each frame and copies the
cut tag of each line's centre row into the line's context. When it opens the
last line of a cut frame, whose centre row is the cut row, it sets
``FRAME_CUT[0]`` and stores the frame's line count, and after that line it
keeps ``ld_cmd_ready`` low until ``FRAME_CUT[0]`` is cleared. The host can so
tell the DSP how many lines the cut frame had before line 0 of the next frame
is sent. Without this the DSP would take the next frame's lines as the rest of
the cut frame. Because the report travels with the cut row, a second cut
frame behind the first is reported and held only after the first clear, and
neither cut is lost.

Floorplan
---------

Size
~~~~

The outline is twice as wide as tall, at 46% starting utilization. The plan
estimated about 595,000 um2 of standard cells with scan flip-flops, which gave
a core of about 2,576 by 1,288 um. The outline was then derived again from
the first scan-inserted netlist (run record First placement of the full RTL):

* standard cells: about 568,700 um2,
* SRAMs: 10 x 784.48 x 118.78 um = 931,805 um2,
* core at 46%: (568,700 + 931,805) / 0.46 = about 3,262,000 um2,
* height at 2 to 1: sqrt(3,262,000 / 2) = about 1,277 um, which is 338 rows
  of 3.78 um (1,277.64 um).

The die adds a margin of about 10 um on each side and is exactly twice as wide
as tall, and the core width follows from it in whole sites of 0.48 um.

======  ============  ============  ============
Box     Width (um)    Height (um)   Area (um2)
======  ============  ============  ============
Die     2,595.6       1,297.8       3,368,570
Core    2,575.2       1,277.64      3,290,179
======  ============  ============  ============

The margins are 10.08 um at the south and north edges and 10.2 um at the west
and east edges. ``make check-floorplan`` reads a starting utilization of 45.9%
on the scan-stitched design of commit ``b260ee0``. Placement adds port buffers
and fanout trees, and the routed layout reads 49.0% at sign-off (``full4``).
The standard cells cover about 25% of the area beside the SRAMs at the start
and 29% after routing, so the pin channels and the north band, not cell
density, limit the placement.

Regions
~~~~~~~

The table gives x and y from the core's lower-left corner, which lies 10.2 um
east and 10.08 um north of the die's. ``make check-floorplan`` reads the layout
database, which places the die's corner at (0.36, 1.26) um, and finds the SRAM
columns there at x 260.6 and 1,781.3 um. The contents are those of the routed
layout of ``make layout``.

================  ==================  ==============  ============================
Region            x (um)              y (um)          Contents
================  ==================  ==============  ============================
West strip        0 to 250            0 to 753.9      FIFO in the south-west
                                                      corner (y up to about 360),
                                                      write data register and row
                                                      counters beside it, register
                                                      block above it (y about 430
                                                      to 550)
West SRAM column  250 to 1,034.48     0 to 753.9      banks 0 to 4, from the south
Spine             1,034.48 to         0 to 753.9      fill control's bank tags and
                  1,770.72                            write selects at its west
                                                      side, load unit in the upper
                                                      half (y about 430 to 700),
                                                      rotate-merge at the top
East SRAM column  1,770.72 to         0 to 753.9      banks 5 to 9, from the south
                  2,555.2
East corridor     2,555.2 to 2,575.2  0 to 753.9      wires that join the east
                                                      channels
North band        0 to 2,575.2        753.9 to        pin channel of the top SRAMs,
                                      1,277.64        rotate-merge continued,
                                                      shifter in the middle,
                                                      output buffer along the
                                                      north edge
================  ==================  ==============  ============================

The widths add up as 250 + 784.48 + 736.24 + 784.48 + 20 = 2,575.2 um. The
regions are not fenced. Fencing the fill logic into the west strip raised the
congestion estimate from 1.5% to 6.9% of the die over capacity, so it is
placed freely. The write data register sits beside the FIFO, so the write data
bus leaves the west strip once and runs through the channels to both columns.
The fill control's bank-tag logic sits in the spine, where the soft blockages
of the pin channels put it (see SRAM columns). The load unit sits in the upper
spine, between the north pins and the SRAM address multiplexers, rather than
in the north band as planned.

SRAM columns
~~~~~~~~~~~~

Each column stacks five SRAMs of 784.48 by 118.78 um from the south edge of
the core. The SRAM has its signal pins on one long edge and its supply pins on
Metal4, and it blocks Metal1 to Metal4. The orientations alternate so that
pairs of SRAMs share a pin channel of 80 um:

===================  ===========  ===============  ================
SRAM from the south  Orientation  Pins face        y (um)
===================  ===========  ===============  ================
1                    MX           up, channel 1    0 to 118.78
(channel 1)                                        118.78 to 198.78
2                    R0           down, channel 1  198.78 to 317.56
3                    MX           up, channel 2    317.56 to 436.34
(channel 2)                                        436.34 to 516.34
4                    R0           down, channel 2  516.34 to 635.12
5                    MX           up, north band   635.12 to 753.90
===================  ===========  ===============  ================

The field is 5 x 118.78 + 2 x 80 = 753.9 um tall, which sets the north band at
y 753.9 and leaves it 1,277.64 - 753.9 = 523.74 um. Each channel opens onto the
spine and the west strip. A channel carries about 2 x 64 read data nets, 64
write data nets and about 20 address and enable nets, about 212 in all. The
router counts 380 horizontal tracks across a channel, 256 of them outside the
pin-access reserves of Metal2 and Metal3.

The floorplan prepares the channels in four ways:

* A halo of 4 um keeps rows off the SRAM edges. The platform's default of 40 um
  on each side would fill an 80 um channel and push the capture flip-flops out
  of reach.
* Each of the 640 capture flip-flops is placed in the first two rows beside
  the read data pin that drives it, because ``A_DOUT`` allows only 64 fF. The
  worst ``A_DOUT`` load that sign-off reports is 7.0 fF, at the typical corner
  (``full4``).
* Each constant SRAM pin gets a tie cell, and up to eight pins within 24 um
  share one, about 520 tie cells in all. One tie net across the die would take
  a track in every channel.
* A soft placement blockage covers the middle of each channel and leaves the
  halo and three rows beside each SRAM open for the capture flip-flops, tie
  cells and address multiplexers. It stops the global placer but takes the
  buffers of later repairs. Without it the placer put 1,297 cells of the fill
  side's bank-tag logic into the west column's second channel, and the first
  global route overflowed there by 1,292 tracks (run record Pin channel
  overflow, DR-14).

In the routed layout the channels' mouths on the spine carry 84% to 109% of the
256 tracks outside the reserves, which is 61% to 73% of the 380 tracks. The
south edge of the columns is SRAM body, so the south edge is open only below
the west strip and the spine.

Pins
~~~~

=====  ==============================  =====  ================================
Edge   Pins                            Count  Place
=====  ==============================  =====  ================================
North  ``clk_core``, ``rst_core_n``,   1,170  ``clk_core`` at the middle, with
       ``ld_cmd_*``, ``win_valid``,           the load command pins beside it,
       ``win_ready``,                         the window bus over the whole
       ``win_data[1151:0]``                   edge
West   ``clk_fill``, ``rst_fill_n``,   69     low, beside the FIFO write side
       ``fill_*``
West   ``clk_reg``, ``rst_reg_n``,     77     high, beside the register block
       ``reg_*``
South  ``scan_en``, ``test_mode``,     18     below the spine
       ``scan_in[7:0]``,
       ``scan_out[7:0]``
=====  ==============================  =====  ================================

The north edge carries 1,170 pins on Metal4 at a pitch of 2.186 um, which the
tracks round to 1.92 to 2.40 um, more than four routing tracks of the vertical
layers (0.48 um). The west pins stand on Metal3 at a pitch of 4.2 um, and the
south pins on Metal4 at 10.08 um. The 1,152 output buffer head flip-flops at
16.8 um each need about 19,400 um of row, about eight rows (30 um) along the
north edge (an estimate).

Power grid
----------

The core grid has Metal1 rails along the cell rows and vertical TopMetal1
straps, 4 um wide at a pitch of 100.8 um for each net, which are the block's
supply pins. The rails join TopMetal1 through stacked vias. Metal5 straps run
across each SRAM and join its Metal4 supply pins (``VDD``, ``VDDARRAY`` and
``VSS``) to TopMetal1, with ``VDDARRAY`` on ``VDD``. No Metal5 strap crosses
the standard-cell area, because it would block the stacked vias from the rails
beneath it to TopMetal1. Signals route on Metal2 to Metal5. TopMetal2 belongs
to the chip, which feeds the block through its TopMetal1 straps.

The static IR drop must stay within 3% of the supply on each rail. Sign-off
(``full4``, check ``ir``) computed it for the workload's 58.12 mW at the
typical corner, with ideal supplies at every TopMetal1 pin of the block:

====  ===========  ========
Net   Static drop  Drop
====  ===========  ========
VDD   0.056%       0.667 mV
VSS   0.053%       0.641 mV
====  ===========  ========

The drop of the chip's own grid down to the TopMetal1 straps adds to these
figures.

Budgets
-------

Targets
~~~~~~~

The targets below are the specification's sign-off limits, at the slow corner
(1.08 V, 125 C) with 5% OCV derates, and for hold also at the fast corner
(1.32 V, -40 C).

========================  ====================================================
Target                    Value
========================  ====================================================
Clocks                    ``clk_core`` 7.299 ns, ``clk_fill`` 10.0 ns and
                          ``clk_reg`` 20.0 ns, with 40 ns on every clock port
                          in scan shift
Uncertainty               setup 3% of each period (0.219, 0.3, 0.6 and 1.2
                          ns), hold 0.05 ns
Port budgets, base (ECO)  ``ld_*`` 40% (50%), ``win_*`` 45% (55%), ``fill_*``
                          45%, ``reg_*`` 40%, every port in shift 40% of 40
                          ns, with a ``sg13g2_buf_4`` driver and 15 fF load
Clock tree                insertion of ``clk_core`` at most 3.0 ns, skew at
                          most 0.6 ns in each domain, SRAM clock pins included
Crossings                 at most 7.0 ns
Idle power                at most 15% of sustained full load, standard cells
Static IR drop            at most 3% per rail
Line time                 at most 258 cycles for a 2,048-pixel line in one run
First strip               at most 8 cycles from command, without backpressure
Cells                     about 32,000 planned, 64,000 at most
========================  ====================================================

Port paths
~~~~~~~~~~

A port budget is the part of the period left inside the block: period x (1 -
pct) - setup uncertainty, counted from the mean clock arrival at the port
registers.

=============  ==============================  ==============================
Ports          Base                            ECO
=============  ==============================  ==============================
``win_*``      7.299 x 0.55 - 0.219 = 3.80 ns  7.299 x 0.45 - 0.219 = 3.07 ns
``ld_*``       7.299 x 0.60 - 0.219 = 4.16 ns  7.299 x 0.50 - 0.219 = 3.43 ns
``fill_*``     10.0 x 0.55 - 0.3 = 5.20 ns     same
``reg_*``      20.0 x 0.60 - 0.6 = 11.40 ns    same
all, in shift  40.0 x 0.60 - 1.2 = 22.80 ns    same
=============  ==============================  ==============================

``win_data`` comes straight from the output buffer's head flip-flops through
only its port buffer, and ``win_valid``, ``ld_cmd_ready`` and ``fill_ready``
come from flip-flops. The registers on port paths are kept close to their mean
clock arrival, because the sign-off holds them to it.

Internal paths
~~~~~~~~~~~~~~

===============  ==============================================================
Path             Budget
===============  ==============================================================
SRAM read        The slow Liberty gives ``A_DOUT`` up to 5.46 ns after the clock,
                 5.73 ns with the derate. 7.299 - 0.219 - 5.73 = 1.35 ns is left
                 for wire, skew and the capture flip-flop's setup.
Read address     From the command register to the ten SRAM address pins in one
                 cycle, less an SRAM setup of up to 0.97 ns (``A_MEN``,
                 ``A_WEN``). 7.299 - 0.219 - 0.97 = 6.11 ns covers
                 clock-to-output, skew, the bank multiplexer and up to about
                 2.5 mm of wire (about 1,290 um across and 1,170 um down from the
                 middle of the north band, an estimate).
Bank selection   7.08 ns from the capture flip-flops to the rotate-merge
                 register, for a ten-way selection and about 2 mm of wire.
Shifter          7.08 ns from the rotate-merge register through the shifter to
                 the output buffer, with the wire from the spine to the north
                 edge.
SRAM input hold  The slow Liberty gives up to 1.38 ns (``A_ADDR`` at its slowest
                 clock slew) and about 1.0 ns at the planned slews. The fast
                 view (1.32 V, -55 C) gives under 0.48 ns at the planned slews.
                 The delay cells for the write data go on the shared trunk
                 before it splits to the ten banks, and those for address and
                 enables after each bank's multiplexer. About 350 cells were
                 planned, and the flow of commit ``b260ee0`` puts 84 on the
                 trunk and 103 at the SRAM pins.
===============  ==============================================================

At sign-off the routed base keeps +1.243 ns on the SRAM read, into the
capture flip-flop of bit 49 of bank 4, and +4.548 ns on the read address, from
``a_word[5]`` of the load unit to ``A_ADDR[5]`` of bank 2. Both figures are
the endpoint slacks of the sign-off timing report of the layout of ``full4``.
The read address also carries the fill's write address through the bank
multiplexer, and that side keeps +2.046 ns.

The routed design meets all of these paths at sign-off (``full5``). The worst
setup slack is +0.485 ns at the slow corner, from the load unit's strip
controls (``m_control[9]``) through the shifter into the output buffer, and
the worst hold slack is +0.087 ns at the fast corner, from ``fill_data[2]``
into a FIFO entry. The release of the core reset keeps +2.795 ns of recovery
slack into the capture flip-flops of bank 8, through the reset's planned tree.
In ``full4``, before the spare cells and the trees, the worst setup and
recovery slacks were +0.223 ns on the same strip controls and +0.066 ns into
the capture flip-flops of bank 6, and in ``full1``, on the earlier RTL, the
worst setup and hold slacks were +0.212 ns, on the enable of the write-path
root clock gate, and +0.065 ns, on an SRAM data input (run records SRAM input
hold and Repair after the clock tree).

ECO provisions
--------------

A later revision tightens the load command budget to 50% and the window bus to
55%, and moves the 67 fill data and handshake pins to the west third of the
south edge, with ``clk_fill`` and ``rst_fill_n`` left on the west edge. The
ECO is a script on the routed base and must stay equivalent to the unchanged
RTL. It keeps the clock tree, the macros and the outline, changes at most 3%
of the cells (about 960), and any new flip-flop joins an existing clock leaf
and scan chain. The base prepares for it in three ways:

* The ECO tightens 1,153 window bus outputs by 7.299 x 0.10 = 0.73 ns, more
  than 960 cells can mend, so the base is placed and optimized with the ECO
  budgets (3.07 ns and 3.43 ns) as internal targets on all north port paths,
  and it is signed off at the base budgets.
* Every clock leaf drives at most six sinks, so that a new flip-flop can join
  one within the fanout limit of 8.
* The FIFO write side sits in the south-west corner of the west strip, within
  reach of the west edge pins and of the ECO's fill pins below the strip
  (x 0 to 250, inside the west third of 865 um). The 67 pins there have a
  pitch of about 3.7 um.

``make check-north-ports`` times the routed base of commit ``b260ee0`` with
extracted wires at the slow corner against the ECO budgets:

===============  ==============  ===========================
Ports            ECO budget      Worst slack
===============  ==============  ===========================
``ld`` inputs    3.43 ns         +0.338 ns
``ld`` outputs   3.43 ns         +1.849 ns
``win`` inputs   3.07 ns         +0.553 ns
``win`` outputs  3.07 ns         +1.460 ns
===============  ==============  ===========================

The load inputs have the least margin. Their worst path runs through logic
alone from ``ld_cmd_start_px[2]`` to the read enable register ``a_enable[0]``
of the read-address stage. At commit ``767f71c`` they kept only +0.096 ns,
because hold repair had put delay cells on the paths from
``ld_cmd_start_px[5]`` to ``a_word`` while it timed the ports against a
reference register chosen before any wire was estimated. The flow now reads
the constraints again after the estimate, and hold repair keeps 0.2 ns of
setup slack on the paths it delays. The hold delay cells are therefore off the
load path (run record Reset domains, frame cuts and the load margin). The
earlier RTL of commit ``c8eda38`` read +0.900 ns there.

Speed grade at 150 MHz
----------------------

The grade is the base revision with the core clock at 150 MHz. It drops into
the base's slot: the same RTL, outline, SRAM places, power grid, eight scan
chains and pin positions, layers and sizes, and the same cycle behavior. Only
the core clock and the layout that follows from it differ. The ECO revision
stays at 137 MHz.

=====================  =======================================================
Item                   Grade
=====================  =======================================================
``clk_core``           6.666 ns, setup uncertainty 0.2 ns (3%)
``clk_fill``,          10.0 ns and 20.0 ns, as in the base
``clk_reg``
Scan shift             40 ns on every clock port, as in the base
Port budgets           the base's shares of each port's own clock: ``ld_*``
                       40%, ``win_*`` 45%, ``fill_*`` 45%, ``reg_*`` 40%, every
                       port 40% in shift
Crossings              at most 6.5 ns
Kept from the base     skew 0.6 ns per domain, ``clk_core`` insertion 3.0 ns,
                       idle power 15% of full load, static IR drop 3%, outline
                       2,595.6 by 1,297.8 um, at most 64,000 cells
Line time              258 cycles for a 2,048-pixel line in one run, 1,720 ns
                       (1,883 ns in the base)
First strip            at most 8 cycles from command, 53.3 ns (58.4 ns in the
                       base)
=====================  =======================================================

The port budgets left inside the block are 6.666 x 0.55 - 0.2 = 3.47 ns for
the window bus and 6.666 x 0.60 - 0.2 = 3.80 ns for the load commands. The
fill and register ports keep the base's budgets. An SRAM read leaves 6.666 -
0.2 - 5.73 = 0.74 ns for wire, skew and the capture flip-flop's setup, and the
read address 6.666 - 0.2 - 0.97 = 5.50 ns.

Each grade's clocks are described once, in ``constraints/clocks.tcl`` for the
base and ``constraints/clocks_150.tcl`` for the grade, and every constraint is
derived from them. ``make grade-TARGET`` runs any target of the build for the
grade in ``build/g150``, for example ``make grade-layout`` or ``make
grade-handoff``, and ``signoff/lbuf_150.toml`` signs it off. The grade is built
to its own port budgets. The ECO budgets, which the base uses as internal
targets on its north ports, do not apply to it.

Every register-to-register path loses 0.614 ns against the base. The plan
named the paths that would fail first, and each was read at placement and
after the tree before any change (run record 150 MHz grade, first read).

=====================  ===========  ============  ============  ==============
Path                   Base,        Estimate at   Grade, after  Direction of
                       sign-off     150 MHz       the tree      a fix
=====================  ===========  ============  ============  ==============
Strip controls into    +0.223 ns    -0.39 ns      +0.686 ns     decode a stage
the output buffer                                               earlier
Core reset release     +0.066 ns    -0.55 ns      +0.654 ns     no reset on
(recovery)                                                      capture flops
Root gate enables      +0.742 ns    about         +0.771 ns     enable
                                    -0.40 ns                    registered
                                                                beside its gate
SRAM read              +1.243 ns    +0.74 ns      +0.561 ns     none possible
                                    left
Read address           +4.548 ns    5.50 ns left  +3.755 ns     none needed
=====================  ===========  ============  ============  ==============

No class failed, so the RTL is unchanged and one netlist source serves the
base, the ECO revision and the grade. Synthesis at 6.666 ns builds the strip
control path with fewer stages, and the grade is placed without the ECO's
north targets. The command path keeps its single stage. One more stage before
the reads would make a 2,048-pixel line 259 cycles, because the ready hold
after a run start counts its issued reads, and the line time allows 258.

Scan
----

All flip-flops are scan flip-flops. The flow stitches 8 chains from
``scan_in[7:0]`` to ``scan_out[7:0]``, orders each chain by location, and does
not mix clock domains in a chain, so no chain needs a lockup latch. Six chains
of 897 flip-flops serve the core domain, one of 544 the fill domain and one of
63 the register domain, 5,989 in all. In shift, ``test_mode`` opens all
clock gates and hands the resets to their pins, and all clock ports carry the
40 ns shift clock. The SRAMs are not scanned, and their capture flip-flops
are.

Spare cells and the metal fix
-----------------------------

Every layout carries islands of spare cells, so that a later functional fix
can be made in the metal and via layers alone. The flow adds them in the
detailed placement stage, after global placement and the scan stitch and
before the clock tree, and detailed placement then legalizes them with the
rest of the logic. The grade runs the same scripts, and the ECO revision starts
from the routed base, so all layouts carry the same islands.

======================  ==========  ======
Cell                    Per island  In all
======================  ==========  ======
``sg13g2_nand2_1``      2           52
``sg13g2_nor2_1``       2           52
``sg13g2_xor2_1``       1           26
``sg13g2_xnor2_1``      1           26
``sg13g2_inv_1``        3           78
``sg13g2_a21oi_1``      1           26
``sg13g2_o21ai_1``      1           26
``sg13g2_mux2_1``       1           26
``sg13g2_buf_1``        1           26
``sg13g2_sdfrbpq_1``    2           52
``sg13g2_antennanp``    1           26
Total                   16          416
======================  ==========  ======

The 416 spares are 1.07% of the 38,984 placed cells of the base, and with
their 156 tie cells they take 7,642 um2, 0.2% of the core. The flow finds the
regions from the SRAM instances and the core: the west strip, the spine, the
north band and the pin channels between two SRAMs. It cuts each region into
equal tiles of at most 440 um and puts an island at the centre of every tile
that holds standard cells, which gives 2 islands in the west strip, 4 in the
spine, 12 in the north band and 8 in the pin channels. The 20 um corridor east
of the SRAMs is too narrow for an island. Every standard cell lies within
300 um of an island's centre. The placement stage measures the largest
distance and writes it to ``place/reports/spares.rpt``, 285.6 um on the base
from a repair buffer in the east corridor.

Every spare and its tie cells and tie nets are named with the prefix
``spare_`` and the island's number, such as ``spare_9_nand2_0``,
``spare_9_tie_lo_0`` and ``spare_9_low_0``. Every input is tied through a tie
cell of its own island, and a tie cell drives at most eight pins. The scan
flops have ``D``, ``SCD``, ``SCE`` and ``CLK`` tied low and ``RESET_B`` tied
high, so each island keeps a tie-high cell for a fix. Outputs are left open,
and so is the pin of the antenna diode, which a fix joins to a net that breaks
an antenna rule, since a metal-only change cannot add a diode. The gates, the
diodes, the tie cells and the tie nets are ``dont_touch``, so that no repair
sizes, buffers or removes them. The flops are not, because a ``dont_touch``
flop stops the clock tree builder. Their tied clock and scan enable keep them
out of the tree and the chains.

``make check-floorplan`` and ``make check-scan`` count the spares apart from
the logic, check each island against the mix, and fail on any spare that is
not tied with its outputs open. Their fault targets put a spare flop's clock
on a functional clock net and leave a spare gate's input open, and the checks
must fail on that spare. The equivalence proof of the placed netlist in CI
counts the 52 spare flops among the netlist's registers and compares nothing
through them, since nothing reads them, and it lets off the 26 diodes as
cells that only load a net.

The layout of the base with the spares also takes up three findings of the
review of release 1.1. ``test_mode`` and ``scan_en`` are static nets that span
the die, and the port buffering passes over ``test_mode`` under its case
analysis, so both get a buffer tree that the flow builds from their sinks'
places after global placement: groups of at most eight pins within 300 um,
repeaters past 600 um, and cells grown until every tree pin is below 0.5 ns of
slew. A cell that misses it as the largest size hands its farther pins to a
new buffer, which goes halfway towards a single far pin. The core reset gets a tree of the same kind. The placement repair had
strung its 5,345 reset pins into a chain of about 60 buffers, whose length set
the recovery margin at the far banks. Each port's first cell is fixed on the
nearest free site within 100 um of its pin, unless a path through it would
then keep less than 0.5 ns of slack, and no signal port net of the base is
longer than 100 um. The placement repair works to a slew of 0.75 ns against
the long north band wires. The repair at global route stays as a guard, and its
report, ``route/reports/repair_design.rpt``, lists what it inserted and why.
It inserted nothing on the base and the grade. After the detailed route, the
stage's last step times the extracted wires at sign-off's RC corners and gives
each buffer or inverter over its slew or load limit the next larger cell, then
routes the nets of the cells that changed or moved again
(``flow/route_eco.tcl``). On the base of release 1.5 it sized one slew buffer
that drove 304 fF against its 300 fF limit.

The fix
~~~~~~~

The metal fix revision adds the read-before-clear interlock of ``FRAME_CUT``
to the base (lbuf interface, Registers). Its RTL is the base's with the patch
in ``eco/`` applied to a copy by ``make mfix-rtl``. A flag is set when a read
of ``FRAME_CUT`` returns bit 0 set and cleared when a new report sets bit 0, a
report winning over a read in the same cycle, and a clear acts only while the
flag is set. The interlock is one core-domain flop with the core reset and a
few gates. It uses no bit of the written data but bit 0, and it keeps one flag
per report, so the counts of two reports do not matter.

``make mfix-cone`` reads the synthesized netlists of the base and of the fix
and counts the data cones of the changed and the new register, the pending
bit and the flag. Synthesis builds them from 17 gates, 6 of them buffers and
inverters, and two flops. The fix reuses the base's nets of the pending bit's
next state, so the spares need to make only the gates below, which one island
holds. The edit takes the nearest island whose cells for the fix lie under no
net with wires above Metal3, since such a net would have to be routed again
to free a pin. On the base of release 1.5 the nearest, island 9 in the west
strip, stands 38.7 um from the cells that the fix joins, but a net with
Metal4 wires covers one of its pins, so the fix takes island 14, about 320 um
above it at the west end of the north band and 388.6 um from those cells.

==================  ======================  ===================================
Spare               Function                Inputs
==================  ======================  ===================================
``mux2``            request out of the      request synchronizer, core reset
                    core reset              tree (``A0`` stays tied low)
``nor2``            not done, not write     ``done``, ``held_write``
``nand2``           not (request, select)   the multiplexer above,
                                            ``held_select[6]``
``nand2``           not read                the NOR above, ``cut_pending``
``inv``             not flag                flag
``o21ai``           flag or read            the two NANDs, not flag
``inv``             neither flag nor read   the OAI above
``nor2``            flag's next state       the inverter above, the report
``inv``             clear                   the base's clear NAND
``a21oi``           gated clear, inverted   clear, flag (``B1`` stays tied low)
``sdfrbpq``         flag                    next state, core clock leaf, core
                                            reset tree, scan
==================  ======================  ===================================

``make mfix`` edits the netlist of the routed base, routes the changed nets
and splices their wires into the base's DEF, without adding, removing,
resizing or moving a cell, and without the antenna repair. The flop joins a
leaf of the core clock tree and nets of the core reset and scan enable trees,
each with room for one more pin, the clock leaf within the tree's leaf size of
six, and chain 0 ahead of ``u_regs.frame_rows[5]``, so that chain grows to
898 flops. The stage picks the flop that the flag goes
ahead of so that the scan input net it breaks is short and has no wire above
Metal3. The stage writes its own chain report from the fix's
netlist, and the list of the spares that it used for the own checks. Every
net that it does not route is held as special wires in a scratch session from
the DEF, so that the router neither moves nor rips it up. The changed nets
are routed on Metal2 and Metal3. New nets, nets that lose a pin and nets with
no wire above Metal3 are routed whole, and a net with wires above Metal3 that
only gains pins keeps its wires and gets a branch from its pin nearest to the
new ones. The stage stops if a net that it would route whole has wires above
Metal3. The masks of Metal1 to Metal3, Via1 and Via2 change. Metal4,
Metal5, Via3, Via4, TopVia1 and TopMetal1 keep every shape, and sign-off's
frozen check holds them, as it holds the cells, the fill, the pins, the
outline, the ports and the clock tree with the fix's flop as its one
exception. The ECO revision and the grade keep the base's function and do not
carry the fix.

Derivative for 4,096-pixel lines
--------------------------------

``lbuf_4k`` takes lines of 8 to 4,096 pixels for a 4,096-pixel sensor in the
next stepping's top level. It is a new layout with ten
``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAMs, one image row of up to 512 words in
each. The units, the pipeline, the registers, the modes and the clocks are the
base's, and it carries the ``FRAME_CUT`` interlock of the metal fix revision.
Its port budgets and pin edges are those of the next stepping, which the ECO
revision already meets.

Every line width of the RTL comes from one define, ``LBUF_MAX_PIXELS``, which
``rtl/lbuf_widths.svh`` sets to 2,048 unless the design file gives it. It
derives the pixel, word and SRAM address widths and names the SRAM of that
line length. ``design_4k.json`` sets it to 4096 for the RTL and for the
testbench, because sign-off elaborates the top's default parameters and its
testbench cannot override them. ``make 4k-rtl`` copies ``rtl/`` to
``build/4k/rtl`` with the metal fix's patch. Without the define, ``rtl/``
synthesizes to the netlist of release 1.2.1 byte for byte.

The derivative's RTL is frozen. ``rtl/`` is frozen since commit ``fec5ef9``,
and every change after it gives its reason in its commit, the last being the
one define of ``c751c94``. The derivative's RTL is that text with
``LBUF_MAX_PIXELS`` set to 4096 and the metal fix's patch applied. A later
change needs a reason from a report, a review or a failing test.

======================  ==========================  ==========================
Item                    Base                        ``lbuf_4k``
======================  ==========================  ==========================
Line width              8 to 2,048 pixels           8 to 4,096 pixels
``ld_cmd_start_px``     11 bits, 0 to width-1       12 bits, 0 to width-1
``LINE_WIDTH`` reset    2048                        4096
``LINE_WIDTH`` write    ignored with any of bits    ignored with any of bits
                        [31:12] set or above 2048   [31:13] set or above 4096
``LINE_WIDTH`` read     [11:0]                      [12:0]
Line time, one run      258 cycles for 2,048        514 cycles for 4,096
                        pixels                      pixels
First strip             at most 8 cycles            at most 8 cycles
SRAM                    256x64, 784.48 x 118.78 um  512x64, 784.48 x 191.34 um
FRAME_CUT clear         any write of 1              only after a read of the
                                                    report (metal fix)
======================  ==========================  ==========================

The port budgets are ``ld_*`` 50% and ``win_*`` 55% of the core period,
``fill_*`` 45% and ``reg_*`` 40% of their own clocks, and 40% of 40 ns for
every port in scan shift, counted from the mean clock arrival at the port
registers (``constraints/func_4k.sdc``). The limits are those of the locked
``signoff/lbuf_4k.limits.toml``.

Budgets of the 512x64 SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slow Liberty gives the 512x64 SRAM 6.48 ns from clock to read data at 0.107
ns of clock slew and 10 fF, against 5.22 ns for the 256x64, and equal address
setup and hold.

=========================  =====================================================
Path                       Budget at the slow corner, 5% derate, 3% uncertainty
=========================  =====================================================
SRAM clock to read data,   7.299 - 0.219 = 7.080 ns. 6.81 ns of access with the
capture flip-flop          derate and the scan flip-flop's setup of about
                           0.34 ns leave about -0.07 ns before any wire or
                           skew
Capture flip-flops to      +2.15 ns at placement in the base, for the ten-way
rotate-merge register      selection and about 2.5 mm of wire
Command register to the    up to about 3 mm of wire across the wider outline,
ten SRAM address pins      SRAM setup as in the base
Output buffer to           7.299 x 0.45 - 0.219 = 3.07 ns
``win_data``
``ld_cmd`` pins to the     7.299 x 0.50 - 0.219 = 3.43 ns
command register
=========================  =====================================================

No stage can be added inside the read. The clock plan therefore delays each
bank's capture flip-flops by about 0.3 ns after its SRAM clock pin, on a
branch of their own below the bank's capture gate, and the path from the
capture flip-flops to the rotate-merge register gives up that time. Whole
buffers come within about 0.06 ns of the offset, and one buffer of each
bank's chain then takes the drive strength that brings the bank closest to
it, so that every bank lies within about 0.01 ns of the offset after the tree.
The read
data holds for at least 2.3 ns after the next edge at the fast corner, and
shift-mode hold into the capture flip-flops is repaired. The offset counts in
the 0.6 ns skew limit of each domain, so the rest of the core tree must stay
within about 0.3 ns over the larger die. If the read still misses after three
different attempts, the derivative's highest closed frequency and the path
that limits it are recorded, and no other SRAM is taken without a new plan.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline follows the base's rule, twice as wide as tall at 46% starting
utilization, from the derivative's own first scan-inserted netlist: 579,977
um2 of standard cells in 28,449 cells beside 1,501,024 um2 of SRAM give a core
of (579,977 + 1,501,024) / 0.46 = 4,523,914 um2, 398 rows of 3.78 um. The die
is 3,049.2 by 1,524.6 um, 4,648,810 um2, against 3,368,570 um2 for the base.
Synthesis gives 30,066 cells, against the plan's 32,000 and the ceiling of
64,000, so ``OUT_DEPTH`` stays the base's.

Each column stacks five SRAMs in the base's pattern, two facing each pin
channel and the top one facing the north band. The pin channels are 96 um
rather than the planned 80 um: at a global route of the placement the 80 um
channels carried 825 of the 993 tracks over the reserves, and 96 um channels
halved the die's overflow, while the north band, 355.74 um tall against
523.74 um in the base, carried none (run record Floorplan of the 4,096-pixel
derivative). The spine is 1,189.84 um wide. The fill FIFO sits in the
south-west corner of the west strip above the fill pins, and the register
block in the strip's upper half beside its port. The lbuf_4k layout notes give the regions, the SRAM rows and
the pin table.

The pins stand on the ECO revision's edges: ``ld_*`` and ``win_*`` with
``clk_core`` and ``rst_core_n`` on the north edge, the fill data and handshake
pins on the south edge below the west strip (x about 0 to 250 um),
``clk_fill`` and ``rst_fill_n`` low on the west edge, the register port with
``clk_reg`` and ``rst_reg_n`` high on the west edge, and the scan pins on the
south edge below the spine. The register port starts two pitches above the
middle of the west edge, which the floorplan reads from the die, so that the
whole port stands in the edge's upper half with ``clk_reg`` at about
y 1,091 um of 1,524.6 um. The spare islands, the planned trees of
``test_mode``, ``scan_en`` and the core reset, and the port cells beside their
pins are the base's.

Low-power revision
------------------

``lbuf_lp`` is the base for a respin of today's chip that takes it in the
base's slot at the same throughput and less power, because the camera housing
is sealed. Its RTL, testbench, clocks, modes, port budgets, outline, pins, SRAM
places, power grid, spare cells and eight scan chains are the base's. Only the
implementation changes: clock gates that synthesis infers, the clock tree, the
repeaters and the sizing. ``rtl/`` is the base's text with no define, and its
abstract equals the base's, so you can take either revision without changing
the chip's floorplan or routing.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base
     - ``lbuf_lp``
   * - Sign-off power
     - 57.863 mW (``full6``)
     - at most 56.0 mW, locked as a goal
   * - Clock gates
     - 25 in the RTL
     - the RTL's 25 and 57 from synthesis
   * - Clock tree leaves
     - at most 6 sinks
     - at most 7 sinks
   * - North port targets of the flow
     - the ECO's 50% and 55% during layout
     - none, today's budgets only
   * - Slew target of the placement's repair
     - 0.75 ns
     - 1.0 ns
   * - Power recovery after the tree
     - none
     - setup slack beyond 0.4 ns goes back as smaller cells

The design file is ``design_lp.json``, the settings ``flow/settings_lp.tcl``,
the build folder ``build/lp`` and every make target of the base runs for the
revision as ``lp-TARGET``. The sign-off configuration
``signoff/lbuf_lp.toml`` includes the locked ``signoff/lbuf_lp.limits.toml``,
whose limits are the base's with ``size_ratio = 1.0``, the base's die area as
a goal and the power goal. Worst setup slack at sign-off must stay at least
+0.1 ns in every mode, recovery included, so that a later metal fix has room.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power check of the base gives 58.286 mW on the workload at the
typical corner (run record Power of the base by class, unit and register
group). The flip-flops take 22.87 mW, the SRAMs 17.69 mW, the clock tree
6.55 mW, the slew repair buffers 2.83 mW, timing repair 2.09 mW and the logic
5.30 mW. Most of the flip-flops' power is internal power at the clock pin,
which a gate removes only in the cycles in which its enable is low, so a
group's saving follows its enable's duty on the workload, not how often its
outputs change.

.. list-table::
   :header-rows: 1
   :widths: 36 12 24 12 16

   * - Register group
     - Flip-flops
     - Load enable
     - Duty
     - Power
   * - Load unit, line context and frame count
     - 60
     - a new line is taken
     - 0.17%
     - 0.314 mW
   * - Load unit, capture, sample and merge stages
     - 92
     - pipeline valid
     - 48.6%
     - 0.496 mW
   * - Load unit, read slot, stage flags and the rest
     - 106
     - every cycle
     - 100%
     - 0.577 mW
   * - Fill control, bank tags
     - 140
     - a row is opened
     - 0.17%
     - 0.429 mW
   * - Fill control, write data and address
     - 72
     - ``write``
     - 43.6%
     - 0.349 mW
   * - Register block, cut count
     - 16
     - a cut is reported
     - 0.00%
     - 0.094 mW

The figures of this table are sign-off's power of the base's flip-flops on
the workload, split by ``make power-groups``, and the run record gives every
group. The duties of enables in the registers' data paths come from a
simulation of the same workload on the RTL.

Clock gates from synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis turns every load enable that at least eight flip-flops share into
``sg13g2_slgcp_1`` gates. A gate on a smaller bank, with its latch and its own
clock net, costs more than the bank's clock pins save. So does a gate whose
enable is high in most cycles of its clock: the revision's settings keep the
multiplexers of the load unit's read slot and stage flags, which load in every
cycle of the workload, and of fill control's write data and address, which
load in 73% of the cycles of their root gate's branch
(``synth_clock_gate_except``). With gates they took 0.096, 0.069 and
0.104 mW more than the base's registers. The revision's netlist has 57 gates
for 369 bits: 31 on the free-running branch of ``clk_core`` (load unit,
register block, fill FIFO read pointer) and 26 under ``gate_write`` (fill
control), each under the root gate of its branch, so the root gates still stop
the gated banks at idle. Another 89 bits in smaller sets and 32 bits whose
enable comes across a clock crossing keep their multiplexers. The kit's gate
drives at most eight pins, so synthesis splits a wide enable over several
gates of four to eight bits.

Synthesis gates no register whose asynchronous reset or test bypass it cannot
time. With gating on, the synthesis constraints therefore time the reset ports,
``test_mode`` and ``scan_en`` on ``clk_core`` instead of bounding the reset
ports with ``set_max_delay``. Layout and sign-off keep the bound.

The inferred gates have their test enable on ``scan_en``, which the scan swap
connects, so that scan shift clocks every flip-flop. With ``scan_en`` held at
0, as sign-off's inserted-logic table holds it, the gated netlist equals the
RTL in sign-off's ``rtl`` and ``equiv`` checks and in the flow's equivalence
proof. A test enable on ``test_mode`` would break that proof, because the
RTL's enable multiplexer holds its register in test mode where an open gate
loads it. The RTL's own gates keep ``test_mode``.

The tree script finds the three root gates by instance name
(``u_gate_write``, ``u_gate_load``, ``u_gate_bank``), since the inferred gates
of the free-running branch hang on the clock port's net as well. The kit's gate
drives like a ``buf_1``: on nine clock pins and 100 um of wire its slew reaches
about 175 ps against sign-off's 150 ps at the typical corner. A gated bank of
more than five flip-flops therefore takes its clock through a tree buffer, at
most seven sinks a leaf. In the revision's layout the tree builder gave every
inferred gate one or two tree buffers itself, and the tree script's own step,
which adds leaf buffers to a bank that the builder left on its gate, found
none to add. ``make lp-gated-nets`` lists every net behind a clock gate with
its fanout, its slew at the typical corner and the gate's distance from its
registers.

Leaves of seven sinks keep one pin of Liberty's fanout limit free for a later
fix. The extra gate level costs 0.16 ns of insertion in the layouts of
release 1.5: the revision's ``clk_core`` insertion is 2.298 ns against
2.136 ns in the base.

Repeaters and sizing
~~~~~~~~~~~~~~~~~~~~

The revision goes into today's chip at today's budgets, so the flow carries
none of the ECO's tighter north port targets. The slew target of the repair
at placement is 1.0 ns instead of 0.75 ns: the base's value kept the strip
controls in time against those targets. After the tree's setup repair,
``repair_timing -recover_power`` gives setup slack beyond 0.4 ns back as
smaller cells. From the tree to the final layout the first gated layout lost
0.33 ns of setup, which the margin covers.

Each change was judged on sign-off's power check of the routed layout and by
the estimate after the tree (run record Closure of the low-power revision).
The first gated layout gave 55.903 mW; the slew target and the power recovery
brought it to 55.587 mW. With the register port's repair the new layout gave
56.261 mW, and keeping the multiplexers of the three sets of registers whose
enables are high in most cycles, with the flow at sign-off's RC corners, gives
55.623 mW (``lp2``; run record Register port at a core reset, and the six
layouts of release 1.5).

Verification
------------

A Python reference model written from this specification predicts the strips,
flags and status reads. The self-checking top-level testbench is written from
the specification independently of the RTL, compares the block with the model,
and runs on the RTL and on the netlists. Its runs are:

==========  ==================================================================
Run         Checks
==========  ==================================================================
workload    sustained fill and loads, line time and first-strip latency over
            back-to-back runs of several lengths, idle and full-load windows
            for power
stalls      random lane stalls, single-cycle and long, stalls inside a run
            start and after a line's last read, every strip once and in
            order, line time without stalls, a strip per edge out of a full
            output buffer, stalls at a frame end while the fill replaces the
            tags of released banks, run with two seeds
phases      every start phase 0 to 7 at widths 8 and 2,048, a last run
            starting near the line end, a first command without run start,
            run starts at and past the width with their zero strips, with the
            fill always waiting for a release
frames      width, height and border changes between frames while the fill
            runs ahead, programming while the front end already streams after
            reset, one-row frames, a frame without end restarted by a new
            width and keeping its count at a new height, the restart trace of the
            message model
rows        short and long rows in mid-frame and the ``OVERFLOW`` flags
reset_core  core reset in mid-traffic, accesses in the first cycle after it
            ends, a core reset swept over a read's acknowledge
reset_fill  fill reset in mid-row, the next frame from its first row, accesses
            in the first cycle after it ends, ``FRAME_CUT`` and the load hold
            after a cut frame, the FIFO pointers away from zero, a row's last
            word in the FIFO, a second reset as the first flush ends, two cuts
            in a row, a clear in the cycle of a report, a reset shorter than a
            fill period, a fill reset while the core clock is stopped, the
            cut and flush traces of the regulator models
reset_reg   register reset during an access, a request held or raised in the
            first cycle after it ends, a register reset swept over a write and
            over a clear
regs        reset values, field layouts, ignored ``LINE_WIDTH`` writes,
            undefined addresses, ``OVERFLOW`` and ``FRAME_CUT`` clears,
            ``CG_ENABLE`` under traffic
cut_count   a cut frame of 65,540 rows, whose ``FRAME_CUT`` count saturates
==========  ==================================================================

Every run also checks the reset release rule of the interface document at
each reset. In the sign-off run ``full4`` all eleven runs pass on the RTL, and
on the synthesized and the final netlists from four initial states.

=================================  ==========  =========
Figure                             Measured    Target
=================================  ==========  =========
line time, 2,048 pixels, one run   258 cycles  258
command to first strip             7 cycles    8
line coverage                      100%        90%
branch coverage                    99.6%       90%
mutants caught, all                90%         85%
mutants caught, control            95%         70%
=================================  ==========  =========

Beside the testbench, ``make check-scan`` passes data through each chain and
``make check-xprop`` checks in a short four-state simulation that no control
output is unknown after reset. ``make check-reset-crossing`` traces the
synthesized netlist from every flip-flop that each reset clears and fails on a
path into a register of another clock, clock gate or SRAM that the reset does
not clear, other than into a synchronizer. All three pass, and each has a
fault target that must fail.

The sign-off configurations of both revisions also plant the design's own
faults. Each is a patch under ``tests/faults`` that brings back a bug which a
design review finding describes, and the sign-off's ``faults`` check applies
it to a copy of the project and requires the named test to fail.

=================================  =========  ===================================
Fault                              Finding    Caught by
=================================  =========  ===================================
``flush_without_ack``              DR-18      run reset_fill, fill reset while
                                              the core clock is stopped
``fifo_core_reset_from_fill_pin``  DR-18      ``make check-reset-crossing``
``cut_without_hold``               DR-17      run reset_fill
``second_cut_overwrites_report``   DR-19      run reset_fill
``held_request_register_reset``    DR-21      ``make check-reset-crossing``
``read_hold_core_reset``           DR-20      run reset_core
``full_during_flush``              DR-22      run reset_fill; in the 150 MHz
                                              grade ``make check-flush-hold``
``stale_strip_past_width``         R3         run phases
``out_buffer_no_reload``           none       run stalls
=================================  =========  ===================================

The held request reset by the register reset is the one fault that no
simulation shows, because the race it opens needs a delay. The full flag
raised during a flush needs a core period over 6.667 ns with the 100 MHz fill
clock, because the core side clears its read pointer at its third edge after
a fill reset and the fill side samples the old one at least 20 ns plus the
pulse after the reset fell. No check of the testbench can show it in the
150 MHz grade. A bench beside the testbench, ``tb/lbuf_flush_tb.sv``, stops
``clk_core`` with the read pointer at 8, pulses the fill reset with a word
waiting in eight rounds of two widths and four phases, and reads ``OVERFLOW``
after the core clock runs again. ``make check-flush-hold`` runs it at the
configuration's core period, in CI for both periods, and the grade's
configuration names it for this fault. It also catches a flush that ends
without its acknowledge. Stopping the core clock goes beyond the stated
clocks, as in the testbench's own check of the flush. The fill reset
taken from the pin by the FIFO's core side also stops run reset_fill, but only
by its time-out, so the crossing check is the one named. ``make model`` runs the two Murphi
models of the regulator, outside CI, and each counterexample or finding they
gave became a case in ``tests/cases``, which the reference model turns into a
fill stream, a command list and the expected strips.

Regulator model results
-----------------------

Two Murphi models check the regulator, a message model and a pipeline model.
``make model`` runs both, 26 runs in all, and the reference model's self-test.
Started with an empty ``build/model``, it took 3 minutes 12 seconds and ended
with ``MODEL PASS``. The models are scaled to the smallest size at which a
release and a fill meet on one bank. They keep one bank more than there are
window rows, so the fill still runs one row ahead of the window.

========================  =============================  ===============================
Quantity                  Design                         Models
========================  =============================  ===============================
Banks, window rows        10, 9 (4 above and below)      4, 3 (1 above and below)
Row numbers               y mod 10 selects the bank      kept mod 8, renumbered so that
                                                         the next line's centre is row 0
Row width                 1 to 256 words                 1 to 3 words
Widths in one run         any                            message model 1 to 3, pipeline
                                                         model one of 1, 2 or 3, or 1
                                                         and 2 (``pipe_w12``)
``FRAME_ROWS``            any                            0, 1 or 2 at every latch point,
                                                         a change from 0 mid-frame
                                                         included
``FRAME_CUT`` row count   1 to 65,535, saturating        1 or 2, saturating
Fill FIFO                 8 words                        1 word, a count without data,
                                                         message model only
Run start                 start_px 0 to 2047             word 0 to W (W is a start at or
                                                         past the width), phase 0 to 3
                                                         or 4 to 7
Output buffer             2 entries, one stall stage     the same in the pipeline model,
                                                         ``win_ready`` free at every
                                                         edge
========================  =============================  ===============================

Four banks also hold two cut frames of one row and two rows at once. This is
the smallest case in which a second fill reset before the host's clear can
change the first frame's report, and a count that saturates at 2 still tells
the two frames apart. A FIFO of one word is enough for a fill reset to meet a
word in flight, which the core side then writes or drops, and a deeper FIFO
only adds words of the same kind. Two widths are the fewest at which a frame
without end restarts.

The message model treats the fill side and the load side as two agents that
share only the SRAM words. Over two ordered channels the fill side sends row
complete and last row messages, the latter with the cut flag and the frame's
row count, and the load side sends release. A message that a state does not
expect is an error. The fill side pads short rows and drops the tail of long
rows. While ``FRAME_ROWS`` is 0 the width can change at every row, and a new
width ends the frame at the row before, which is tagged last.

A fill reset in the message model follows the flush handshake, and each
synchronizer delay is a free number of steps. Until the core side sees the
flush request it can still read a word written before the reset, and such a
word can complete a row. When it sees the request it drops the remaining words
and the row in progress, ends the drop of a long row, and tags the last
complete row last and cut unless it is tagged last already. It acknowledges at
its next edge, and the fill side keeps its port closed until then. Fill resets
can come at any time, a second one during the flush included. Note that the
acknowledge falls at the same step as the core side's view of the request, and
the fill side sees it at once, so a second fill reset can find the first
flush's acknowledge only while the core side is still flushing. The model
relies here on the design's synchronizer delays. The new request stays up for
at least the four fill edges of the reset and acknowledge synchronizers, which
is longer than the core side needs to see it.

The pipeline model follows the core clock edge by edge through this
specification's tables. It holds the bank states and tags, the SRAM words and
``A_DOUT``, the fill's write register with padding and dropping, the command
register with its read slots, the sample, capture and merge stages, and the
output buffer, whose registered stall freezes every stage. ``ld_cmd_ready`` is
a register. It is low while a run start has more than one read left to issue,
while the next line's rows are not complete, while the output buffer is full,
and after the last line of a cut frame while ``FRAME_CUT[0]`` is set. The
model leaves out the FIFO and the flush handshake, so a word either is or is
not available at each edge, and a fill reset acts at the edge at which it
reaches the core side. ``FRAME_CUT[0]`` is set, and the row count taken from
the line number, at the edge at which a line with a cut centre row opens. Once
a report is pending, the host's clear is a free input at every edge, and a
report at the same edge wins over it. A frame without end restarts at the edge
that takes the first word of a row with a new width. Most runs keep one width,
and ``pipe_w12`` chooses 1 or 2 words at every latch point, so it covers the
restart. Widths of 1 to 3 words in one pipeline run are not checked.

Both models check:

* ownership: no read of a bank that is free or filling,
* data: each word read holds the expected row, and every window holds rows of
  one width,
* line order: a line's centre row begins a frame exactly when the line is
  line 0,
* frame cut: a cut is reported when its frame's last line opens, with that
  frame's row count, and never while the previous report is pending, the load
  side holds after that line and starts no line of the next frame until the
  host has cleared the report, and the count that the host reads belongs to
  the frame whose lines it has taken,
* deadlock: no circular wait between the two sides, and in the runs that check
  liveness, a line can finish from every state.

The message model also checks that rows complete in order, that a first-row
tag follows a last-row tag, that a last-row tag names the newest held row, and
that no word written after a fill reset joins a row or a frame that the reset
ends. The pipeline model also checks the address of every captured word,
overflow of the output buffer and of the command register, and the tags at
line start, release, fill reset and restart. A message model run fails unless
it reaches four cover statements: a word in flight at a fill reset that can
complete a row, a restart at a new width, the load side held by a cut, and a
second cut before the host's clear. A pipeline model run must reach the last
two.

Both models leave out the register port and its resets, ``OVERFLOW``,
``BORDER`` (it changes no read or release), the all-zero strip of a run start
at or past the width, the core reset, pixel values (each SRAM word carries the
row and address that wrote it), the contents of the rotate-merge and the
shifter, and ``OUT_DEPTH`` 3. Of the registers only ``FRAME_CUT`` is modelled,
and the latched values are chosen freely. The host clears each report once,
after it has read the count and the DSP has taken the cut frame's last line. A
clear repeated after a register reset is not modelled. A trial run of the
message model with such a repeat, outside ``make model``, showed that the
repeat removes the next cut frame's report if that frame's last line has
opened in between, and the next frame then starts without a hold. A host that
repeats a clear after a register reset must therefore read ``FRAME_CUT``
first.

``model.mk`` runs eight verifiers at a time (``MODEL_JOBS``), each on two
threads (``MODEL_THREADS``), the longest first, and stops a run after 280
seconds (``MODEL_LIMIT``). A fault variant runs on one thread, so that the
verifier searches breadth first and reports a shortest trace, and it passes
when the verifier stops with the error given as its result below. Fault runs
number rows from the core reset, and those whose error needs no fill reset
leave fill resets out. The state counts repeat from run to run. The times are
wall-clock seconds with the other runs beside them, so they depend on the load
of the machine. The total includes the self-test, which had 30 cases and
passed. The previous version of the models took 4 minutes 51 seconds for 19
runs one after another.

Only ``msgs``, ``pipe_w1``, ``pipe_w2`` and ``pipe_release_at_capture_w1``
check liveness. The margin runs check safety only, because liveness would
double their run time. ``pipe_w3`` checked liveness before the frame cut was
modelled. The cut raised its state count from 465,204 to 1,701,212, and a
trial with liveness on eight threads took 280 seconds, so ``pipe_w3`` and the
new ``pipe_w12`` now check safety only. Liveness is therefore checked at widths
1 and 2. A fault variant stops at its first error. Each check added with the
frame cut, the flush and the restart was also seen to fail once on a seeded
fault in a copy of the model. The faults were a row count off by one, the hold
removed, the first-row check removed so that the window check meets an
untagged restart, a doubled tag and a wrong row at the restart, and no fill
resets for the cover statements.

.. list-table::
   :header-rows: 1
   :widths: 30 34 11 17 9 6

   * - Run
     - Variant
     - Checks
     - Result
     - States
     - Time
   * - ``msgs``
     - this specification, widths 1 to 3, fill resets
     - safety, liveness
     - pass
     - 5,856,424
     - 83 s
   * - ``msgs_release_at_start``
     - release when a line starts
     - safety
     - read of a free bank
     - 253
     - 0 s
   * - ``msgs_two_banks``
     - two banks for a three-row window
     - safety
     - no circular wait
     - 841
     - 0 s
   * - ``msgs_cut_at_reset``
     - cut reported at the fill reset, one pending bit for both cuts
     - safety
     - host read the row count of another frame
     - 281,148
     - 2 s
   * - ``msgs_flush_without_ack``
     - flush request dropped when the fill reset ends, without the
       acknowledge
     - safety
     - word sent after a fill reset joined the frame before it
     - 444
     - 0 s
   * - ``msgs_restart_untagged``
     - restart at a new width leaves the row before untagged
     - safety
     - first-row tag does not follow the last-row tag
     - 689
     - 0 s
   * - ``pipe_w1``
     - this specification, release at the final read slot, 1 word
     - safety, liveness
     - pass
     - 99,137
     - 16 s
   * - ``pipe_w2``
     - the same, 2 words
     - safety, liveness
     - pass
     - 547,737
     - 128 s
   * - ``pipe_w3``
     - the same, 3 words
     - safety
     - pass
     - 1,701,212
     - 168 s
   * - ``pipe_w12``
     - the same, 1 or 2 words at every latch point
     - safety
     - pass
     - 2,232,220
     - 164 s
   * - ``pipe_release_at_last_read_w1``
     - release at the last SRAM read, 1 word
     - safety
     - pass
     - 115,939
     - 7 s
   * - ``pipe_release_at_last_read_w3``
     - the same, 3 words
     - safety
     - pass
     - 1,787,265
     - 176 s
   * - ``pipe_complete_at_pop_w1``
     - COMPLETE when the last word enters the write register, 1 word
     - safety
     - pass
     - 97,767
     - 6 s
   * - ``pipe_complete_at_pop_w3``
     - the same, 3 words
     - safety
     - pass
     - 1,695,896
     - 167 s
   * - ``pipe_replay_w1``
     - stalled reads repeated, release at the final read slot, 1 word
     - safety
     - pass
     - 99,137
     - 6 s
   * - ``pipe_replay_w3``
     - the same, 3 words
     - safety
     - pass
     - 1,701,212
     - 170 s
   * - ``pipe_release_at_capture_w1``
     - stalled reads repeated, release at the capture of the final read
       slot as the design does, 1 word
     - safety, liveness
     - pass
     - 76,378
     - 12 s
   * - ``pipe_release_at_capture_w3``
     - the same, 3 words
     - safety
     - pass
     - 1,836,386
     - 177 s
   * - ``pipe_release_at_accept``
     - release at command acceptance, 1 word
     - safety
     - read of a free bank
     - 83
     - 0 s
   * - ``pipe_write_through``
     - release at the last SRAM read, ``A_DOUT`` follows writes, 1 word
     - safety
     - captured word from the wrong row
     - 87,651
     - 5 s
   * - ``pipe_replay_release_at_last_read``
     - release at the last SRAM read, stalled reads repeated, 1 word
     - safety
     - repeated read of a free bank
     - 21,563
     - 2 s
   * - ``pipe_hold_counts_cycles``
     - run-start ready hold of two cycles, 1 word
     - safety
     - command register overwritten before its reads
     - 28,079
     - 1 s
   * - ``pipe_two_banks``
     - two banks, 1 word
     - safety
     - no circular wait
     - 326
     - 0 s
   * - ``pipe_cut_at_reset``
     - cut reported at the fill reset, one pending bit for both cuts, 1 word
     - safety
     - host read the row count of another frame
     - 2,904
     - 0 s
   * - ``pipe_cut_at_reset_hold``
     - the same without the host's count check
     - safety
     - line of the next frame started before the host cleared the cut
     - 20,567
     - 1 s
   * - ``pipe_restart_untagged``
     - restart at a new width leaves the row before untagged, 1 or 2 words
     - safety
     - window mixes widths
     - 2,110
     - 0 s

The strip that ends a line has start_px of at least width - 8, so its newest
word (B+2) lies past the row, and the final read slot of a line never reads the
SRAM. A release at that slot therefore comes after the line's last SRAM read
has been captured, and a read repeated during a stall never reaches a released
bank. The design releases later still, at the edge after the capture of the
final slot, which the models show equally safe. The counterexamples are
covered by the testbench as follows.

* Release at command acceptance (DR-1). A one-word row forms a one-row frame.
  The line's only command, a run start that reads word 0 first, is accepted at
  edge 0, the release frees the bank at that edge, and at edge 1 the
  read-address stage samples the free bank. In the full design the waiting
  fill writes the next row's first word there at edge 2. The message model
  finds the same with a release when a line starts. Cases
  ``dr1_release_race`` and ``dr1_last_run_near_end``, run phases.
* Release at the last SRAM read (DR-13). With the release moved there, line 2
  samples word 0 of rows 1 to 3 at the edge that frees row 1. A full output
  buffer stalls the capture, and the fill writes row 5 into bank 1. If
  ``A_DOUT`` follows the write, the delayed capture takes row 5. If the stalled
  read is repeated, the repeated read finds the released bank. Case
  ``stall_after_last_read``, run stalls.
* Ready hold counted in cycles (DR-12). Three lines of one run-start strip are
  accepted while the lanes are not ready. After the third run start's first
  read the output buffer is full, and the stall freezes its remaining reads.
  The two hold cycles run out during the stall, a strip leaves the buffer,
  ``ld_cmd_ready`` rises, and the next command overwrites the command register
  while the run start still has a read to issue. Case
  ``stall_inside_run_start``, run stalls.
* Two banks for a three-row window make both models fail the no circular wait
  invariant, which shows that the deadlock checks can fail.

The counterexamples of the frame cut, the flush and the restart became the
cases ``trace_cut_count``, ``trace_cut_hold`` and ``trace_flush`` (run
reset_fill) and ``trace_restart`` (run frames), each a directed check named
after its trace. The flush check cannot reproduce the model's fault itself,
because the design's flush request lasts through the two fill edges of the
reset synchronizer, longer than a core period, so the core side always sees
it. It catches a request taken straight from the pin and a flush that does
not end the drop of a long row. A flush that ends without the acknowledge is
caught at the port by a fill reset while the core clock is stopped: with no
core edge there is no acknowledge, so ``fill_ready`` must stay low until the
core clock runs again. The next frame's data still comes out right in that
case, so the data loss of the model's trace is not shown.

* Cut reported at the fill reset, the earlier frame cut (``msgs_cut_at_reset``,
  ``pipe_cut_at_reset``). A fill reset cuts row 0, one word of a frame without
  end, as frame A. Rows 1 and 2 follow, and a second fill reset cuts them as
  frame B before the host has cleared A's report. The second reset overwrites
  the count, and when line 0 opens the host reads 2 for frame A, which had one
  row. In the pipeline model the second reset reaches the core side at the edge
  that accepts line 0's run start, and the host clears at the next edge. In the
  message model each cut row is completed by a word that was still in the FIFO
  at its reset. With the report made at the last line, line 0 reports a count
  of 1, and B's report waits for B's last line.
* One clear for two cuts (``pipe_cut_at_reset_hold``). The same variant
  without the host's count check, with frames A and B of one row each. The
  host clears once after line 0. Line 1, B's only line, opens without a
  report, and line 0 of the next frame, a one-row frame C, is accepted three
  edges later without a hold. With the report made at the last line, line 1
  sets ``FRAME_CUT[0]`` again and C waits for a second clear.
* Flush without the acknowledge (``msgs_flush_without_ack``). A word is in the
  FIFO when a fill reset comes, and the fill side drops the flush request
  before the core side has seen it. The core side reads the old word, row 0's
  only word without an end of line, so it drops words up to the next end of
  line. It drops the new frame's first word as the tail of row 0, and row 0 is
  never cut. This needs a request shorter than the core side's sampling. At the
  design's clocks a request that lasts the two fill edges of the reset
  synchronizer is normally seen, and the acknowledge makes the flush
  independent of that margin.
* Restart without the last tag (``msgs_restart_untagged``,
  ``pipe_restart_untagged``). Rows 0 and 1 of a frame without end differ in
  width. Row 1 starts a new frame, but row 0 is not tagged last. The message
  model then receives a first-row tag after an untagged row. In the pipeline
  model line 0 opens with rows 0, 0 and 1 in its window, of two widths.

The models also settled these points:

* COMPLETE may be set when the last word enters the write register, one edge
  before the SRAM write, as the design does (``pipe_complete_at_pop``).
* A fill reset while line n waits for row n+4 tags row n+3 as the last row of
  its frame, so line n starts, and lines n to n+3 take row n+3 as the bottom
  edge. Only the partly filled row is lost. Case ``fill_reset_waiting_line``,
  run reset_fill.
* A row that is being padded when a fill reset reaches the core side is
  dropped, and a word already in the write register is still written. A word
  still in the FIFO can be read before the core side sees the flush request
  and complete a row. If your testbench expects every word sent before a fill
  reset to arrive, pulse ``rst_fill_n`` only after ``FILL_STATUS[11:8]`` reads
  0 and any padding has ended. After a reset with words in the FIFO, read
  ``FRAME_CUT[31:16]`` to learn how many rows the cut frame kept.
* Short and long rows pass the message model. Case ``short_long_rows``, run
  rows. Frames of one row, which give the models' shortest traces, are case
  ``one_row_frames``, run frames.
* A frame without end that changes width ends at the row before the change
  (see Rows and frames). Both models now check that every window holds rows of
  one width, the message model over widths 1 to 3 and the pipeline model in
  ``pipe_w12`` over widths 1 and 2.

Known limits and weaknesses
---------------------------

* Four mutants survived the mutant check of ``full1``. The testbench now
  catches one of them, a bypass of the FIFO's fill-side reset synchronizer,
  with the reset release rule. No port can show the other three, and random
  simulation of each against the unchanged RTL showed no difference at any
  port. The flush handshake added a fourth survivor, listed last.

  * One holds ``A_REN`` of bank 0 high during writes, as a write-through SRAM
    would. No write reaches a bank between a read of it and the capture of
    that read, because a row is released only after its last capture, so
    only ``A_DOUT`` differs.
  * One keeps the read enable of bank 1 always on. The extra reads reach
    ``win_data`` only in the strip of a run start past the width, whose
    columns are all filled with zero, or while ``win_valid`` is low.
  * One never resets the push flag of the load unit's read stage. The flag is
    loaded with 0 at the first edge after the reset, and a stale value moves
    only with invalid slots.
  * One never resets the second stage of the fill-side synchronizer of the
    flush acknowledge. The stage is still clocked, and the FIFO's fill-side
    reset lasts at least two fill edges after the pin rises, so the cleared
    first stage reaches it before the reset ends, and every fill-side flop
    leaves reset with the same value as in the unchanged RTL. Only in
    ``test_mode``, where the reset follows its pin, could a stale acknowledge
    survive. The directed check of a second fill reset as the first flush
    ends, in run reset_fill, passes on both.

  A bypass of the core reset synchronizer would also go unseen, because the
  banks are empty then and the FIFO and the register link keep their own
  synchronizers.
* A core reset is asserted asynchronously. One that falls inside the setup
  and hold window of the very core edge that serves a read can leave bits of
  ``read_hold`` between the register's old value and its reset value. The
  window is that of one flip-flop at one edge of each access.
* The register reset sweeps in run reset_reg cannot tell whether the core
  side had taken an access when the reset fell, because the number of core
  edges in the handshake is not specified. They pass on a design whose held
  request is reset, which drops a write that the core has taken but not yet
  applied. ``make check-reset-crossing`` is what holds the held request
  without reset.
* In the base, the ECO revision and the grade, a host that repeats a
  ``FRAME_CUT`` clear after a register reset cut the first one short can clear
  the report of the next cut frame, if the first clear was applied and that
  frame's last line opened in between. Read ``FRAME_CUT`` before repeating the
  clear. The metal fix revision ignores a clear unless a read has returned the
  pending report, which closes this case whatever the two counts are. Two
  weaknesses remain there. A read whose acknowledge a register reset cut short
  still arms the clear, so a host that clears after it without reading again
  can clear a report whose count it never received. A driver that clears
  without reading, which works with the other revisions, leaves the load side
  held until it reads. For the same reason the fix cannot pass the testbench's
  check "FRAME_CUT clear in the cycle of a report", whose clears come without a
  read. The fix is signed off with a copy of the testbench in which only that
  check is restated by the fix's rules, made by a patch in ``eco/`` that
  ``make check-tb-patch`` holds to that check's task. The copy fails on the
  base's RTL where a clear removes an unread report, and the locked testbench
  fails on the fix's RTL at that check alone (``make check-restated-runs``).
* In the 150 MHz grade the core side clears the FIFO's read pointer within
  20.0 ns of a fill reset, before the fill side can sample the old pointer, so
  the race of finding DR-22 cannot occur at the stated clocks and no check of
  the testbench shows its fault there. The flush hold bench catches it by
  stopping the core clock, which goes beyond the stated clocks. Its margin at
  6.666 ns is only the reset pulse's width, so a core clock a little slower
  than the grade's opens the race again, and the design's fix, a full flag
  held low during the flush, is what closes it.
* The grade's layout places the fill FIFO in the spine instead of the west
  strip, so its fill port paths are longer than the base's. They meet the fill
  budget with the figures of the integration notes.
