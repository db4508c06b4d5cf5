lbuf line buffer
================

lbuf keeps the last ten rows of a line-scan image and gives the vision DSP one
strip of eight overlapping 9x9 windows in each core cycle. It is one flat
block in IHP SG13G2 that runs at 137 MHz, with about 32,000 standard cells and
ten single-port SRAMs of 256 words by 64 bits. Row y of the image is written
into SRAM y mod 10 (its bank), one row per bank, so the row being filled never
shares a bank with the nine complete rows that are being read.

In normal operation the sensor front end sends each row as 64-bit words of
eight pixels on the fill port, on the front end's 100 MHz clock. The words
cross into the core clock through an eight-entry FIFO and are written into the
filling bank. The DSP's load pipe sends one command for each strip, and the
block answers every command with a 1,152-bit strip on the window bus: 9 rows
by 16 columns of 8-bit pixels, of which lane i takes columns i to i+8. A line
of 2,048 pixels sent as one run is 256 strips and takes 258 core cycles. The
register port, on a 50 MHz clock, sets the line width, the frame height and
the border rules, and it reads the fill status and the overflow flags. Ports,
protocols, registers and resets are specified in doc/interface.rst.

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
                         ``lbuf_sync``.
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
``BORDER`` bits, first row of frame and last row of frame. The load unit,
rotate-merge and shifter take width, border and frame edges only from these
tags, not from the live registers. A register write therefore does not change
a row that has been started, and in a frame of R > 0 rows all rows have the
same width.

With ``FRAME_ROWS`` = R > 0 a frame has rows 0 to R-1, row R-1 is tagged last,
and the next row starts a new frame. With R = 0 the frame has no end and no
row is tagged last, except by a fill reset (see Resets). When the latched
value changes from 0 to R > 0 at a row start, the running frame keeps its row
count and ends with row R-1, or with the row just started if its count is
already R-1 or more. While R is 0 every row start is a latch point, so a width
written then applies from the next row. The up to eight lines whose windows
then hold rows of two widths have unspecified pixels in the window rows
narrower than the centre row, past the end of those rows. To avoid this,
change the width in framed operation (``FRAME_ROWS`` > 0), where it applies at
a frame start.

Regulator and bank ownership
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank is FREE, FILLING or COMPLETE. The fill takes a FREE bank to FILLING
with the first word of a row, and the row is COMPLETE when its word W-1 has
been written, by the front end or by padding. The load unit returns the bank
to FREE when it releases the row.

The fill may start row y only when row y-10 has been released. Until then the
core side stops popping the FIFO, the FIFO fills and ``fill_ready`` falls, so
the front end is held off (``OVERFLOW[2]`` records this).

A row is released when the read-address stage has issued the last read of the
last line that needs it. Row r of a frame whose last row is L is needed by
lines max(0, r-4) to min(L, r+4), so it is released once line min(r+4, L) has
issued its last read. Release at the acceptance of that line's last command
would be too early, because a run start's reads follow its command by up to
three edges (see Load pipeline). The fill writes the released bank at the next
cycle at the earliest. The SRAM wrapper drives ``A_REN`` as the inverse of
write, so a fill write leaves ``A_DOUT`` unchanged, and a read whose capture a
stall delays keeps its data even after the fill has started the next row in
that bank.

When the fill starts row y, row y-10 has been released, so line y-6 has issued
its last reads. The line being read is then line y-5 or a later one, whose
window rows y-9 to y-1 lie in the nine other banks. The fill therefore runs at
most five rows ahead of the centre row of the line being read, and with
one-row frames up to nine frames ahead. The regulator releases no row that the
load side could still use, and it does not start a row in a bank that is being
read.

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
complete when word W-1 is written. ``OVERFLOW[1]`` is set, and the words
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
``ld_cmd_start_px`` it carries. A run start at or past the width gives a strip
whose contents are not specified, and it ends the line.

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
0     Command register                          north band, at the ``ld_cmd`` pins
1     SRAMs sample the word address             load unit, through each bank's
                                                multiplexer
2     Capture flip-flops load ``A_DOUT``        pin channels
3     Rotate-merge register                     spine
4     Shifter output enters the output buffer,  north band, buffer along the north
      ``win_valid`` high after this edge        edge
5     The lanes can accept the strip            north edge
====  ========================================  ==================================

A later strip of a run needs one new word, so it is accepted at edge 5. A run
start reads its words at edges 1, 2 and 3, and its strip follows the third
read by four edges, so it is accepted at edge 7. The DSP allows at most 8
edges from command to first strip without backpressure, which leaves one spare
stage.

``ld_cmd_ready`` is a register. It is low for the two cycles after a run-start
command is accepted, while the rows of the next line are not complete, and
during a stall. After a run start at edge 0 the next command is accepted at
edge 3 at the earliest, and its strip at edge 8, right behind the first. A run
of N strips therefore takes N + 2 cycles, and a 2,048-pixel line in one run
takes 256 + 2 = 258 cycles. Each further run start in a line adds two cycles.

Stalls
------

``win_ready`` drives only a few pointer and count flip-flops near the pins,
and no wide enable comes straight from a port. The output buffer computes a
registered stall, which freezes all pipeline stages at once, command register
and SRAM reads included. A strip that is in flight when ``win_ready`` falls
still reaches the buffer, because the stall takes effect only after its
register stages. The buffer must hold those strips, so ``OUT_DEPTH`` is one
more than the register stages between ``win_ready`` and the pipeline enables:
2 with one stage, 3 with two.

With one entry, a strip pushed in the cycle in which ``win_ready`` falls would
have nowhere to go. Pushing only into an entry known to be empty a cycle ahead
would halve the rate (about 514 cycles for a 2,048-pixel line), so one entry
is not offered. With ``win_ready`` held high, no stall occurs and the rates
above hold. Under any stall pattern every strip is delivered exactly once and
in command order.

Output buffer depth
~~~~~~~~~~~~~~~~~~~

``OUT_DEPTH`` is a parameter of ``lbuf`` and is 2 by default, with one
register stage from ``win_ready``. The count of cells at the first synthesis
decides the final depth: the depth that comes nearest the planned 32,000 cells
is kept, and the stall distribution is built to match. A third entry costs
1,152 flip-flops and its leaf gate. In the table below, stages are the
register stages from ``win_ready`` to the pipeline enables, and cells and
flip-flops are counted in the synthesized netlist.

=============  ======  ==============  ==============  ==============
``OUT_DEPTH``  Stages  Cells           Flip-flops      Chosen
=============  ======  ==============  ==============  ==============
2              1       to be measured  to be measured  to be measured
3              2       to be measured  to be measured  to be measured
=============  ======  ==============  ==============  ==============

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

Three root clock gates sit right under the ``clk_core`` port. Each is an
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

Idle standard-cell power (no fills and no loads, clocks running) must be at
most 15% of sustained full load, because the camera housing is sealed and the
camera idles between triggered bursts. Leaf gates alone leave the large clock
trees under them switching, so the root gates stop whole branches. At idle
only the tree above the root gates, the free-running flip-flops and the FIFO
write side switch. About 500 of the 6,120 planned flip-flops (load unit
control, registers, synchronizers and FIFO pointers), about 8%, are
free-running, so the ratio is expected well under 15% (an estimate). The ratio
is measured on standard cells from the testbench's idle and full-load windows.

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
at the first row of a frame. The full rules, port by port, are in
doc/interface.rst.

Floorplan
---------

Size
~~~~

The outline is twice as wide as tall, at 46% starting utilization. The
standard-cell area is estimated from the unit counts below, with scan
flip-flops, and is replaced by the figure of the first scan-inserted
placement.

==================================  ==========  ===========
Unit                                Flip-flops  Other cells
==================================  ==========  ===========
Fill FIFO, fill control, bank tags  790         950
Ten bank slices                     760         350
Load unit and registers             450         1,500
Rotate-merge                        670         3,500
Window shifter                      1,150       4,600
Output buffer, two entries          2,300       2,300
Total before repair buffers         6,120       13,200
==================================  ==========  ===========

The 32,000 cells include about 12,700 repair, hold, clock and port buffers, of
which the SRAM input hold needs about 350 delay cells. The estimate is:

* flip-flops: 6,120 x 63.5 um2 (``sg13g2_sdfrbpq_1``, 16.80 x 3.78 um) =
  about 389,000 um2,
* other cells: 25,880 at about 8 um2 = about 207,000 um2,
* standard cells with scan: about 595,000 um2 (an estimate),
* SRAMs: 10 x 784.48 x 118.78 um = 931,800 um2.

At 46% utilization the core is (595,000 + 931,800) / 0.46 = about 3,319,000
um2, and at a ratio of 2 to 1 its height is sqrt(3,319,000 / 2) = about 1,288
um. The core is therefore about 2,576 by 1,288 um. The standard cells then
cover about 25% of the area left beside the SRAMs, so the pin channels and the
north band, not cell density, limit the placement.

Regions
~~~~~~~

================  ==================  ============  ============================
Region            x (um)              y (um)        Contents
================  ==================  ============  ============================
West strip        0 to 250            0 to 754      FIFO write side in the
                                                    south-west corner, FIFO read
                                                    side, fill control and write
                                                    data register low, register
                                                    block high
West SRAM column  250 to 1,034.5      0 to 754      banks 0 to 4, from the south
Spine             1,034.5 to 1,791.5  0 to 754      rotate-merge, read address
                                                    distribution
East SRAM column  1,791.5 to 2,576    0 to 754      banks 5 to 9, from the south
North band        0 to 2,576          754 to 1,288  pin channel of the top SRAMs,
                                                    load unit in the middle,
                                                    shifter, output buffer along
                                                    the north edge
================  ==================  ============  ============================

The widths add up as 250 + 784.48 + 757 + 784.48 = 2,576 um. Fill control and
the write data register sit beside the FIFO, so the write data bus leaves the
west strip once and runs through the channels to both columns.

SRAM columns
~~~~~~~~~~~~

Each column stacks five SRAMs of 784.48 by 118.78 um from the south edge. The
SRAM has its signal pins on one long edge and its supply pins on Metal4, and
it blocks Metal1 to Metal4. The orientations alternate so that pairs of SRAMs
share a pin channel of about 80 um:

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
y 754 and leaves it 1,288 - 754 = 534 um. Each channel opens onto the spine
and the west strip and holds its two banks' capture flip-flops, address
multiplexers and tie cells. The capture flip-flops must lie within about 350
um of wire of their SRAM pins, because ``A_DOUT`` allows only 64 fF. A channel
carries about 2 x 64 read data nets, 64 write data nets and about 20 address
and enable nets, about 212 in all, on about 361 horizontal tracks (80 um at
the 0.42 um pitch of Metal3 and Metal5, less the straps).

The floorplan script sets small explicit halos around the SRAMs, because the
platform's default of 40 um on each side would fill an 80 um channel and push
the capture flip-flops out of reach. The south edge of the columns is SRAM
body, so the south edge is open only below the west strip and the spine.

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

The north edge carries 1,170 pins in 2,576 um, a pitch of about 2.2 um, which
is more than four routing tracks of the vertical layers (0.48 um). The west
edge carries 146 pins in 1,288 um. The 1,152 output buffer head flip-flops at
16.8 um each need about 19,400 um of row, about eight rows (30 um) along the
north edge (an estimate).

Power grid
----------

The grid uses Metal5 horizontal and TopMetal1 vertical straps over the Metal1
rails of the standard-cell rows. Metal5 straps cross the Metal4 supply pins of
each SRAM (``VDD``, ``VDDARRAY`` and ``VSS``), and ``VDDARRAY`` joins ``VDD``.
Signals route on Metal1 to Metal5. TopMetal2 belongs to the chip, which feeds
the block through its TopMetal1 straps. The static IR drop must stay within 3%
of the supply on each rail. The strap pitch is set from the first IR analysis
on the workload's power.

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
                 enables after each bank's multiplexer, about 350 cells in all.
===============  ==============================================================

The figures from the SRAM views rest on the vendor's Liberty tables and are
estimates until the routed design is timed.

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
* Clock leaves in the north band and the west strip drive at most six sinks,
  so that a new flip-flop can join one within the fanout limit of 8.
* The FIFO write side sits in the south-west corner of the west strip, within
  reach of the west edge pins and of the ECO's fill pins below the strip
  (x 0 to 250, inside the west third of 859 um). The 67 pins there have a
  pitch of about 3.7 um.

Scan
----

All flip-flops are scan flip-flops. The flow stitches 8 chains from
``scan_in[7:0]`` to ``scan_out[7:0]``, orders each chain by location, and does
not mix clock domains in a chain, so no chain needs a lockup latch. With about
5,500 core, 540 fill and 80 register flip-flops (an estimate), six chains
serve the core domain (about 920 each) and one each the fill and register
domains. In shift, ``test_mode`` opens all clock gates and hands the resets to
their pins, and all clock ports carry the 40 ns shift clock. The SRAMs are not
scanned, and their capture flip-flops are.

Verification
------------

A Python reference model written from this specification predicts the strips,
flags and status reads. The self-checking top-level testbench is written from
the specification by an engineer other than the RTL's author, compares the
block with the model, and runs on the RTL and on the netlists. Its runs are:

==========  ==================================================================
Run         Checks
==========  ==================================================================
workload    sustained fill and loads, line time and first-strip latency over
            back-to-back runs of several lengths, idle and full-load windows
            for power
stalls      random lane stalls, single-cycle and long, every strip once and in
            order, line time without stalls
phases      every start phase 0 to 7 at widths 8 and 2,048, a last run
            starting near the line end, a first command without run start, a
            run start past the width, with the fill always waiting for a
            release
frames      width, height and border changes between frames while the fill
            runs ahead, programming while the front end already streams after
            reset, one-row frames
rows        short and long rows in mid-frame and the ``OVERFLOW`` flags
reset_core  core reset in mid-traffic, accesses in the first cycle after it
            ends
reset_fill  fill reset in mid-row, the next frame from its first row, accesses
            in the first cycle after it ends
reset_reg   register reset during an access, a request held or raised in the
            first cycle after it ends
regs        reset values, field layouts, ignored ``LINE_WIDTH`` writes,
            undefined addresses, ``OVERFLOW`` clears, ``CG_ENABLE`` under
            traffic
==========  ==================================================================

Beside the testbench, a scan shift simulation passes data through each chain,
and a short four-state simulation checks that no control output is unknown
after reset. The two Murphi models of the regulator are run by ``make model``,
outside CI. Each counterexample they give becomes a testbench case.

Regulator model results
-----------------------

Two Murphi models check the regulator before its RTL is written. The first
models the messages between the fill side and the load side (row started, row
complete, row released), and a message that a state does not expect is an
error. The second follows the pipeline cycle by cycle, from command accept
through the read-address stage and the capture to the release, against the
fill's pops, padding and bank writes, with only the stalls that this
specification states. Both run at the smallest size at which a release and a
fill meet on one bank, with short and long rows. They check:

* ownership: the filling bank is never read,
* data: each window row is taken from the right row,
* order: rows complete and lines start in order, and strips leave in command
  order,
* deadlock: the fill and the load side can always go on.

Results, the size of each model and what it leaves out are to be recorded when
the models run.
