lbuf interface
==============

lbuf has three clocks and four interfaces. Load commands and the window bus
run on ``clk_core`` (137 MHz), the fill port on ``clk_fill`` (100 MHz) and the
register port on ``clk_reg`` (50 MHz). Each clock may also run slower, in any
ratio to the others. The three clocks are asynchronous to each other. Every
input is sampled at the rising edge of its clock, and every output changes
only after a rising edge of its clock. A valid/ready transfer takes place at a
rising edge at which valid and ready are both high, and at no other time. Apart from ``OVERFLOW[2]``, the block never depends on what a
sender does with valid in a cycle without a transfer.

Ports
-----

====================  ===  =====  ============  ===============================
Port                  Dir  Width  Clock         Meaning
====================  ===  =====  ============  ===============================
``clk_core``          in   1                    core clock, 7.299 ns
``rst_core_n``        in   1      asynchronous  core reset, active low
``clk_fill``          in   1                    fill clock, 10.0 ns
``rst_fill_n``        in   1      asynchronous  fill reset, active low
``clk_reg``           in   1                    register clock, 20.0 ns
``rst_reg_n``         in   1      asynchronous  register reset, active low
``ld_cmd_valid``      in   1      ``clk_core``  a command is offered
``ld_cmd_ready``      out  1      ``clk_core``  the block takes a command, from
                                                a flip-flop
``ld_cmd_start_px``   in   11     ``clk_core``  first pixel of a run, 0 to
                                                width-1
``ld_cmd_run_start``  in   1      ``clk_core``  the command begins a run
``win_valid``         out  1      ``clk_core``  a strip is offered, from a
                                                flip-flop
``win_ready``         in   1      ``clk_core``  the lanes take the strip
``win_data``          out  1152   ``clk_core``  the strip, straight from the
                                                head flip-flops of the output
                                                buffer
``fill_valid``        in   1      ``clk_fill``  a word is offered
``fill_ready``        out  1      ``clk_fill``  the FIFO takes a word, from a
                                                flip-flop
``fill_data``         in   64     ``clk_fill``  eight pixels, pixel 8w+k of the
                                                row in byte k of word w
``fill_eol``          in   1      ``clk_fill``  last word of a row
``reg_req``           in   1      ``clk_reg``   access request
``reg_ack``           out  1      ``clk_reg``   access acknowledge, from a
                                                flip-flop
``reg_write``         in   1      ``clk_reg``   1 for a write, 0 for a read
``reg_addr``          in   8      ``clk_reg``   byte offset of the register
``reg_wdata``         in   32     ``clk_reg``   write data
``reg_rdata``         out  32     ``clk_reg``   read data, from flip-flops
``scan_en``           in   1                    0 in functional mode, 1 in
                                                scan shift
``test_mode``         in   1                    0 in functional mode, 1 in
                                                scan shift
``scan_in``           in   8                    chain inputs, used in shift
                                                only and unread in the RTL
``scan_out``          out  8                    chain outputs, tied low in the
                                                RTL and driven by the chains
                                                after scan insertion
====================  ===  =====  ============  ===============================

In ``test_mode`` every clock gate is open and every reset synchronizer output
follows its raw reset pin. ``scan_en`` and ``test_mode`` must be 0 in
functional operation.

Load commands
-------------

A command is accepted at a rising edge of ``clk_core`` at which
``ld_cmd_valid`` and ``ld_cmd_ready`` are both high, and ``ld_cmd_start_px``
and ``ld_cmd_run_start`` are sampled at that edge. Every accepted command
gives exactly one strip. A command with ``ld_cmd_run_start`` set begins a run
at ``ld_cmd_start_px``. The later commands of the run stand for start_px =
previous + 8, and their ``ld_cmd_start_px`` is ignored. The strip with
start_px + 7 >= width - 1 ends the line (width from the tag of the line's
centre row), and the next command begins the next line. The first command of a
line is always taken as a run start, with its ``ld_cmd_start_px``, even when
``ld_cmd_run_start`` is clear.

``ld_cmd_ready`` comes from a flip-flop and is low:

* during a core reset, and after it until the rows of line 0 are complete,
* after a run start is accepted, until its three reads have been issued,
* while a row that the next line needs is not complete (row min(n+4, L) of its
  frame for line n, where L is the frame's last row, or row n+4 while L is not
  yet known),
* after the last line of a frame that a fill reset cut short, while
  ``FRAME_CUT[0]`` is set (see Resets),
* while a second strip waits in the output buffer behind the one on
  ``win_data``, and in the cycle after (a stall of the window bus). A command
  can be accepted at an edge at which ``win_ready`` is low.

The hold after a run start counts issued reads, not cycles. Without a stall it
covers the two cycles after the command, so after acceptance at edge t the
next command can be accepted at edge t+3 at the earliest. A stall that freezes
the run start's reads lengthens the hold.

The delay from the completion of a row to the rise of ``ld_cmd_ready`` is a
few cycles and is not specified. With ``win_ready`` high in every cycle from
the command on, and no earlier strip held in the output buffer by a stall:

* a run start accepted at edge t has ``win_valid`` high after edge t+6, and
  its strip is transferred at edge t+7 (the limit is t+8),
* a later command of a run accepted at edge t has its strip transferred at
  edge t+5,
* a run of N strips, with a command offered in every cycle and its rows
  complete, takes N+2 cycles, so a 2,048-pixel line sent as one run takes 258
  cycles from the acceptance of its first command to the acceptance of the
  next line's first command.

Window bus
----------

A strip is transferred at a rising edge of ``clk_core`` at which ``win_valid``
and ``win_ready`` are both high. Once ``win_valid`` is high, it and
``win_data`` stay unchanged until the transfer, except in a core reset.
``win_data`` is not specified while ``win_valid`` is low. Strips leave in
command order, and every strip is delivered exactly once under any pattern of
``win_ready``.

Byte b = row x 16 + column of ``win_data`` (bits 8b+7 to 8b) holds the pixel
of window row ``row`` (0 to 8, 0 is the top) and strip column ``column`` (0 to
15). Window row ``row`` occupies bits 128 x row + 127 to 128 x row. Column c
is pixel start_px - 4 + c, and lane i takes columns i to i+8 of every row, so
its window is centred on pixel start_px + i. Which frame row each window row
holds, and the pixels past the line ends, follow the lbuf specification
(sections Lines and Edge pixels).

Fill port
---------

A word is transferred at a rising edge of ``clk_fill`` at which ``fill_valid``
and ``fill_ready`` are both high, and ``fill_data`` and ``fill_eol`` are
sampled at that edge. ``fill_ready`` comes from a flip-flop and is low while
the FIFO is full or while either the fill or the core side is in reset. The
block takes at most one word per fill cycle.

A row of width pixels is W = width / 8 words, sent from word 0, with
``fill_eol`` set on its last word. The row's width is the ``LINE_WIDTH`` value
latched when the row starts (see Collisions and ordering). While the block
waits for a bank to be released, or pads a short row, it stops popping the
FIFO, which then fills and holds the front end off. A word offered while
``fill_ready`` is low because the FIFO is full sets ``OVERFLOW[2]``. After a
core reset or a fill reset the front end must send the first row of a frame.

Register port
-------------

The register port uses a four-phase request and acknowledge:

1. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four unchanged while ``reg_req`` is high.
2. The block passes the request into the core domain, performs the access
   there, and then raises ``reg_ack``. For a read, ``reg_rdata`` holds the value
   while ``reg_ack`` is high. At all other times, and for a write, ``reg_rdata``
   is 0.
3. After it sees ``reg_ack`` high, the host drops ``reg_req``.
4. The block then drops ``reg_ack``. The host may raise the next request once
   it has seen ``reg_ack`` low.

::

   reg_req    ____/------------------------\____________/-----
   reg_ack    ____________________/------------------\________
   reg_rdata  0                   | read data        | 0
                  (1)             (2)      (3)       (4)

Each step takes a few register clocks, and the count is not specified. A
testbench waits on the handshake and never counts cycles. The host must not
drop ``reg_req`` before ``reg_ack`` rises. An access is complete in the core
domain before ``reg_ack`` rises. Every address is decoded in full: offsets
other than the seven below read 0, ignore writes and are acknowledged normally.

Registers
---------

The registers are kept in the core domain and are reset by ``rst_core_n``
only. Bits not listed read 0 and ignore writes.

======  ===============  ======  =====  ========================================
Offset  Name             Access  Reset  Fields
======  ===============  ======  =====  ========================================
0x00    ``LINE_WIDTH``   RW      2048   [11:0] pixels per line. Bits [2:0] read
                                        0. A write whose value, with bits [2:0]
                                        cleared, is 0 or above 2048 is ignored
                                        and leaves the register unchanged.
0x04    ``FRAME_ROWS``   RW      0      [15:0] rows per frame, 0 for a frame
                                        without end.
0x08    ``BORDER``       RW      3      [0] repeat edge rows at the top and
                                        bottom (clear: rows outside the frame
                                        are zero pixels). [1] replicate pixel 0
                                        and pixel width-1 past the line ends
                                        (clear: zero pixels).
0x0C    ``CG_ENABLE``    RW      7      [0] write-path root gate, [1] bank root
                                        gate, [2] load-datapath root gate. 1
                                        lets the gate switch, 0 forces it open.
0x10    ``FILL_STATUS``  RO      0      [3:0] complete rows held (banks complete
                                        and not released, 0 to 10). [11:8] FIFO
                                        level seen from the core side (0 to 8).
                                        [19:16] filling bank (bank of the row
                                        the fill writes or will write next, 0
                                        to 9).
0x14    ``OVERFLOW``     RW1C    0      [0] long row seen. [1] short row seen.
                                        [2] front end held off by a full FIFO
                                        (``fill_valid`` high while
                                        ``fill_ready`` is low because the FIFO
                                        is full). A write of 1 clears a bit.
0x18    ``FRAME_CUT``    RW1C    0      [0] the load side has reached the last
                                        line of a frame that a fill reset ended
                                        before its last row. A write of 1
                                        clears it, in the metal fix revision
                                        only after a read (see below).
                                        [31:16] read-only, complete rows of
                                        that frame (1 to 65,535, saturating).
                                        The count stays after the clear until
                                        the next report.
======  ===============  ======  =====  ========================================

The value of a ``LINE_WIDTH`` write is the whole of ``reg_wdata``, so a write
with any of bits [31:12] set is above 2048 and is ignored. A write of 0x805
stores 2048 (0x800). ``LINE_WIDTH``, ``FRAME_ROWS`` and ``BORDER`` reach the
rows only through the fill side's latch, and a read returns the register, not
the value that the rows in the banks use. ``CG_ENABLE``, ``OVERFLOW`` and
``FRAME_CUT`` act at once. A write to ``FILL_STATUS`` or to
``FRAME_CUT[31:16]`` is ignored, and a write of 0 to an ``OVERFLOW`` or
``FRAME_CUT`` bit has no effect.

The derivative ``lbuf_4k`` takes lines of up to 4,096 pixels. Its
``ld_cmd_start_px`` is 12 bits wide, ``LINE_WIDTH`` resets to 4096 and reads
in bits [12:0], and a write with any of bits [31:13] set or above 4096 is
ignored (a write of 0x1005 stores 4096). It clears ``FRAME_CUT`` by the metal
fix revision's rule. Every other port and register is the base's.

The metal fix revision adds a read-before-clear interlock to ``FRAME_CUT``. A
read that the core side answers with bit 0 set marks the report as read, and
the next report removes the mark. A write of 1 to bit 0 clears the bit only
while the report is marked as read. Otherwise the write is ignored, and the
bit, the count and the hold of ``ld_cmd_ready`` stay until you read
``FRAME_CUT`` and then clear it. The other bits of the written value and the
counts of the reports do not matter. A driver that reads ``FRAME_CUT`` before
it clears the bit works with every revision. The base, the ECO revision and
the 150 MHz grade clear the bit on any write of 1 to it.

The metal fix revision is signed off with the base's testbench, in which one
check is restated for this rule. The base's check "FRAME_CUT clear in the
cycle of a report" races clears, sent without a read, against a new report
and expects a clear served after the report to remove it, which the fix
ignores by design. The fix's copy reads and clears each report before the next
clear races the following report, and every such clear must leave bit 0 set.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain, so the block leaves reset a few cycles of that clock after the
pin rises. No port accepts a transfer while the logic behind it is in reset. A
sender may raise its valid or request in the first cycle after a reset ends,
and the transfer then waits for ready or is served normally.

In functional operation (``test_mode`` 0), after a reset pin rises, each port
that the reset controls stays as it is in reset for at least the next two
rising edges of its own clock, which are the two edges of the reset
synchronizer:

=================  ==========================================================
Port               Low at the first two rising edges of its clock after
=================  ==========================================================
``ld_cmd_ready``   ``rst_core_n`` rises
``fill_ready``     the later of ``rst_fill_n`` and ``rst_core_n`` rises,
                   because either reset empties the FIFO
``reg_ack``        ``rst_reg_n`` rises
=================  ==========================================================

The first transfer after a reset can therefore take place at the third edge
at the earliest.

Core reset (``rst_core_n``) empties every bank, returns the row and line
counters and the registers to their reset values, empties the output buffer
and flushes the FIFO from both sides.

====================  ==============================  ==============================
Port                  During the reset                After it
====================  ==============================  ==============================
``ld_cmd_ready``      low                             low until the rows of line 0
                                                      of the first frame are
                                                      complete
``win_valid``         low                             low until the first strip
``fill_ready``        low                             high once both FIFO sides are
                                                      out of reset and the FIFO has
                                                      room
``reg_ack``           low for an access requested     an access that waited is
                      in the reset, which waits; an   served and acknowledged
                      access served before the
                      reset is acknowledged as usual
                      (see below)
``reg_rdata``         0 while ``reg_ack`` is low      as in normal operation
====================  ==============================  ==============================

The first word after a core reset starts row 0 of a frame in bank 0.

An access requested while the core is in reset waits, with ``reg_ack`` low,
until the core has left reset, and is then served normally: a write is
applied, and a read returns the register's value after the reset. An access
that the core side served before the reset is acknowledged as before, since
the handshake's core side and its read data hold have no reset, so a core
reset never cuts a served access short. An access is served at one core edge,
and a write is applied whole. A core reset that falls within the setup and
hold window of the core edge that serves a read can leave bits of the read
data between the value before the reset and the reset value.

Fill reset (``rst_fill_n``) flushes the FIFO from both sides and drops the
partly filled row, a row still being padded included. The last complete row
becomes the last row of its frame if it is not tagged last already, and the
next word starts row 0 of a new frame in the dropped row's bank (or in the
next bank if no row was partly filled). Complete rows, the load side and the
other registers are untouched.

The fill side passes its reset to the core side as a request through a
synchronizer. The core side stops popping the FIFO when the request arrives,
empties the FIFO from its side and acknowledges, and ``fill_ready`` stays low
until the acknowledge has reached the fill side. Words that were in the FIFO
when ``rst_fill_n`` fell can still be popped until the request arrives, within
three core cycles, and they are written like any other word. A row that they
complete is kept as a complete row and becomes the last row of its frame.

A frame is cut short when the reset makes a complete row the last row of its
frame, that is, when the row was not tagged last already. The row is then
tagged as cut, in frames without end too. The lines of the cut frame are
delivered as usual, with its last complete row as the bottom edge. When the
load side opens the last of them, it sets ``FRAME_CUT[0]`` and stores the
number of lines of the cut frame, which is its number of complete rows, in
``FRAME_CUT[31:16]``. After that line ``ld_cmd_ready`` stays low while
``FRAME_CUT[0]`` is set. The host reads the row count, so that the DSP can
align its line count, and clears the bit, and line 0 of the next frame can
then start. A fill reset that ends no frame (no complete row since the last
frame end) tags nothing.

Each cut is reported and held in turn. When a second fill reset cuts the next
frame before the host has cleared the first report, the second frame's lines
wait behind the first hold, and its own report and hold come with its last
line, after the first clear.

A fill reset of any length, even one shorter than a fill clock period, sets no
``OVERFLOW`` bit by itself. The FIFO's full flag stays low while the flush is
requested, since the fill side can still see the core side's read pointer from
before the reset.

====================  ==============================  ==============================
Port                  During the reset                After it
====================  ==============================  ==============================
``fill_ready``        low                             high once both FIFO sides are
                                                      out of reset and the core
                                                      side has acknowledged the
                                                      flush
``ld_cmd_ready``      unchanged                       a line that waited for the
                                                      dropped row can start, since
                                                      the last complete row now
                                                      ends its frame. Low after the
                                                      last line of a cut frame
                                                      while ``FRAME_CUT[0]`` is set
``win_valid``,        unchanged                       unchanged
``win_data``
``reg_ack``,          unchanged                       unchanged
``reg_rdata``
====================  ==============================  ==============================

Register reset (``rst_reg_n``) resets only the register port protocol. The
registers keep their values.

====================  ==============================  ==============================
Port                  During the reset                After it
====================  ==============================  ==============================
``reg_ack``           low, and a request in flight    a request held or raised
                      gets no acknowledge             after the reset ends is
                                                      served once the core side
                                                      has finished the
                                                      interrupted access
``reg_rdata``         0                               as in normal operation
all other ports       unchanged                       unchanged
====================  ==============================  ==============================

The held request (address, direction and data) has no reset, and the core
side sees a register reset only as the synchronized fall of the request. An
access that the core side had already taken is applied whole and once, and
one that it had not taken is not applied. After a write interrupted by a
register reset the register therefore holds its old value or the new one, and
a write-1-to-clear bit is cleared at most once. The host may repeat the
access. A repeated clear also clears an event that came after the first one,
so read ``OVERFLOW`` or ``FRAME_CUT`` before you repeat a clear of it. In the
metal fix revision a repeated ``FRAME_CUT`` clear cannot remove a later report
that has not been read. A read whose acknowledge a register reset cut short
still marks the report as read if the core side had answered it.

Collisions and ordering
-----------------------

The cases below are those in which two requests can meet on one address or
resource. Each gives the outcome, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Write to ``LINE_WIDTH``, ``FRAME_ROWS`` or ``BORDER`` while a fill is in
       progress
     - The value takes effect at the next latch point: the start of row 0 of
       the next frame, or the next row start while the latched ``FRAME_ROWS``
       is 0. Rows already started keep their tags. A latch in the same core
       cycle as the write takes the old value. A write acknowledged before the
       first word of a row is transferred at the fill port is seen by that
       row's latch, and a write acknowledged later may be seen by it or by the
       next latch point. A testbench therefore waits for ``reg_ack`` before it
       sends the first word of the frame that must use the new value.
   * - ``FRAME_ROWS`` latched as R > 0 while a frame without end runs
     - The frame keeps its row count and ends with row R-1, or with the row
       just started if its count is R-1 or more. A front end that streams
       from reset therefore stays aligned when the height is written during
       its first frame.
   * - ``LINE_WIDTH`` changed while the latched ``FRAME_ROWS`` is 0
     - At the next row start the frame without end ends with the previous
       row, which is tagged last, and the new row is row 0 of a new frame with
       the new width (and the ``FRAME_ROWS`` and ``BORDER`` values of that
       row start). Every frame therefore has one width. ``FRAME_CUT`` is not
       set.
   * - ``BORDER`` changed while the latched ``FRAME_ROWS`` is 0
     - The new value applies from the next row, without a new frame. Each
       line takes its border bits from its centre row.
   * - ``CG_ENABLE`` write during traffic
     - Acts at once and has no effect on data.
   * - ``FRAME_CUT[0]`` clear in the same core cycle as the report of a new
       cut
     - The bit stays set, and ``FRAME_CUT[31:16]`` holds the new count.
   * - ``FRAME_CUT[0]`` clear with no read of the report since it was made
       (metal fix revision)
     - The clear is ignored. The bit, the count and the hold stay.
   * - Read of ``FRAME_CUT`` in the same core cycle as the report of a new cut
       (metal fix revision)
     - The read returns the value from before the report and does not mark
       the new report as read, so a clear that follows it is ignored.
   * - ``OVERFLOW`` clear in the same core cycle as a new event on that bit
     - The bit stays set. A full FIFO is seen in the core domain a few cycles
       after it happens, so an event just before a clear can set the bit again
       after it.
   * - Read of ``FILL_STATUS`` or ``OVERFLOW`` while the state changes
     - The value is a snapshot of one core cycle, and all fields come from
       that cycle.
   * - Command while a row of the next line is not complete
     - ``ld_cmd_ready`` is low. The command waits and is not lost.
   * - Command during a window bus stall
     - ``ld_cmd_ready`` is low. The command waits and is not lost.
   * - Fill of a bank that is being released
     - The bank is released at the rising edge after the capture of the last
       read of the last line that needs its row. A read that a stall holds is
       repeated until it is captured. The fill pops the new row's first word
       at the next edge at the earliest and writes it one edge later, so every
       read of the old row is captured first. ``A_REN`` of the SRAM is held
       low during writes, so a write leaves ``A_DOUT`` unchanged. The exact
       cycle at which ``FILL_STATUS`` and ``fill_ready`` show the release is
       not specified.
   * - Fill reset while the FIFO holds words
     - Words can still be popped and written until the reset request reaches
       the core side, within three core cycles of the fall of ``rst_fill_n``.
       The rest are flushed. A row that the popped words complete is kept and
       ends its frame.
   * - Fill reset while a line is being read
     - The load side is untouched, and the line is delivered from the rows it
       holds. A line that waits for a row that was dropped uses the last
       complete row as the frame's last row.
   * - Core reset during a register access
     - An access requested while the core is in reset waits, with
       ``reg_ack`` low, until the core has left reset, and is then served
       (see Resets). An access served before the reset is acknowledged as
       before. A core reset within the setup and hold window of the edge that
       serves a read can leave bits of the read data between the value
       before the reset and the reset value.
   * - Register reset during a register access
     - No acknowledge. A write was applied whole or not at all, and exactly
       once if at all. The host may repeat the access.
   * - ``fill_eol`` on word W-1
     - Normal row.
   * - ``fill_eol`` on word k < W-1
     - Short row. Words k+1 to W-1 are written as eight copies of byte 7 of
       word k, one word per core cycle, then the row is complete.
       ``OVERFLOW[1]`` is set.
   * - No ``fill_eol`` on word W-1
     - Long row. The row is complete at word W-1. Later words up to and
       including the word with ``fill_eol`` are dropped, ``OVERFLOW[0]`` is
       set, and the word after that end-of-line starts the next row.
   * - Fill reset while a row is padded or a long row is dropped
     - A row being padded is dropped like any partly filled row. A long row
       is already complete and stays, and the drop ends.
   * - ``LINE_WIDTH`` write of 0, or above 2048, after bits [2:0] are cleared
     - Ignored. The register is unchanged and the access is acknowledged.
   * - Run start at or past the width
     - The command lies outside the range of ``ld_cmd_start_px`` (0 to
       width-1). It is accepted, its strip ends the line, and every byte of
       the strip is zero, whatever the ``BORDER`` setting. The next line is
       not affected.
   * - First command of a line with ``ld_cmd_run_start`` clear
     - Taken as a run start with its ``ld_cmd_start_px``.
   * - Row completes in the same cycle as a command is offered for its line
     - ``ld_cmd_ready`` is a register and rises later. The order is free.
   * - Core reset and fill reset together, or released in either order
     - The core reset takes effect in full. The order of release is free, and
       the front end starts with row 0 of a frame.
   * - Write to an undefined offset or to ``FILL_STATUS``
     - Ignored and acknowledged.
