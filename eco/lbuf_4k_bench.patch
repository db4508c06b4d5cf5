Testbench of the 4,096-pixel derivative lbuf_4k: every width, the reset value of LINE_WIDTH, the
legal range and the start_px port from LBUF_MAX_PIXELS; make applies it to a copy of the metal
fix revision's testbench, which it takes as tb/lbuf_tb.sv
--- a/tb/lbuf_tb.sv
+++ b/tb/lbuf_tb.sv
@@ -12,6 +12,11 @@
   localparam int PLAN_LIMIT = 64;
   localparam int NO_BARRIER = 32'h7fff_ffff;
   localparam int STALL_LIMIT = 20000;
+  // Longest line, from the define that sizes the RTL. The bench gives it no default of its
+  // own, so that a build that has not set it stops rather than run the base's widths.
+  localparam int MAX_PIXELS = `LBUF_MAX_PIXELS;
+  localparam int MAX_WORDS = MAX_PIXELS / 8;
+  localparam int START_BITS = $clog2(MAX_PIXELS);
 
   // register offsets
   localparam bit [7:0] LINE_WIDTH = 8'h00;
@@ -63,7 +68,7 @@
   logic rst_reg_n;
   logic ld_cmd_valid;
   logic ld_cmd_ready;
-  logic [10:0] ld_cmd_start_px;
+  logic [START_BITS-1:0] ld_cmd_start_px;
   logic ld_cmd_run_start;
   logic win_valid;
   logic win_ready;
@@ -166,7 +171,7 @@
   bit [64:0] deferred_words [$];
 
   // command port
-  bit [11:0] command_queue [$];
+  bit [START_BITS:0] command_queue [$];
   realtime command_release_time;
   int command_gap_percent;
   bit command_flush;
@@ -209,7 +214,7 @@
   int host_served;
 
   // model rows, numbered without reuse and kept in a ring of ROW_LIMIT entries
-  bit [63:0] row_data [ROW_LIMIT][256];
+  bit [63:0] row_data [ROW_LIMIT][MAX_WORDS];
   int row_y [ROW_LIMIT];
   int row_frame [ROW_LIMIT];
   int row_index [ROW_LIMIT];
@@ -416,7 +421,7 @@
     bit [31:0] width;
     width = data & 32'hffff_fff8;
     case (address)
-      LINE_WIDTH: if (width != 0 && width <= 2048) model_line_width = int'(width);
+      LINE_WIDTH: if (width != 0 && width <= MAX_PIXELS) model_line_width = int'(width);
       FRAME_ROWS: model_frame_rows = int'(data[15:0]);
       BORDER: model_border = int'(data[1:0]);
       CG_ENABLE: model_cg_enable = int'(data[2:0]);
@@ -630,10 +635,10 @@
     next_y = 0;
     next_frame_row = 0;
     current_frame = -1;
-    latched_words = 256;
+    latched_words = MAX_WORDS;
     latched_rows = 0;
     latched_border = 3;
-    model_line_width = 2048;
+    model_line_width = MAX_PIXELS;
     model_frame_rows = 0;
     model_border = 3;
     model_cg_enable = 7;
@@ -752,7 +757,7 @@
       if (cycles > line_strips + 2)
         fail($sformatf("line of %0d pixels in one run of %0d strips took %0d cycles, limit %0d",
                        line_width_px, line_strips, cycles, line_strips + 2));
-      if (line_width_px == 2048 && line_strips == 256 && cycles > line_time_figure)
+      if (line_width_px == MAX_PIXELS && line_strips == MAX_WORDS && cycles > line_time_figure)
         line_time_figure = cycles;
     end
     line_timed = 1;
@@ -906,11 +911,11 @@
 
   // command plans
   function automatic void push_command(bit run_start, int start_px);
-    command_queue.push_back({run_start, 11'(start_px)});
+    command_queue.push_back({run_start, START_BITS'(start_px)});
   endfunction
 
   function automatic int unused_start();
-    return random_range(STREAM_COMMAND, 0, 2047);
+    return random_range(STREAM_COMMAND, 0, MAX_PIXELS - 1);
   endfunction
 
   function automatic void plan_to_end(int start, bit flag, int width);
@@ -996,15 +1001,15 @@
 
   function automatic void plan_past_end(int line, int width);
     int last;
-    if (width >= 2048) begin
+    if (width >= MAX_PIXELS) begin
       plan_runs(line, width);
       return;
     end
     if (width >= 24 && random_range(STREAM_COMMAND, 0, 1) == 0) begin
       void'(plan_run(0, 1'b1, 1, width, last));
-      push_command(1'b1, random_range(STREAM_COMMAND, width, 2047));
+      push_command(1'b1, random_range(STREAM_COMMAND, width, MAX_PIXELS - 1));
     end else begin
-      push_command(random_range(STREAM_COMMAND, 0, 1) == 0, random_range(STREAM_COMMAND, width, 2047));
+      push_command(random_range(STREAM_COMMAND, 0, 1) == 0, random_range(STREAM_COMMAND, width, MAX_PIXELS - 1));
     end
   endfunction
 
@@ -1032,7 +1037,8 @@
     push_command(1'b1, width - 8 + first);
   endfunction
 
-  // plan a run start at the width, 3 or 4 past it, at 2,047, or past the width after a run
+  // plan a run start at the width, 3 or 4 past it, at the longest line's last pixel, or past the
+  // width after a run
   function automatic void plan_past_list(int line, int width);
     int last;
     int start;
@@ -1040,11 +1046,11 @@
       0: push_command(1'b1, width);
       1: push_command(1'b1, width + 3);
       2: push_command(1'b0, width + 4);
-      3: push_command(1'b1, 2047);
+      3: push_command(1'b1, MAX_PIXELS - 1);
       default: begin
         void'(plan_run(0, 1'b1, 2, width, last));
         start = width + 1 + line % 7;
-        push_command(1'b1, start > 2047 ? 2047 : start);
+        push_command(1'b1, start > MAX_PIXELS - 1 ? MAX_PIXELS - 1 : start);
       end
     endcase
   endfunction
@@ -1248,7 +1254,7 @@
       end else begin
         ld_cmd_valid = 0;
         ld_cmd_run_start = random_word(STREAM_COMMAND) % 2 == 1;
-        ld_cmd_start_px = 11'(random_word(STREAM_COMMAND));
+        ld_cmd_start_px = START_BITS'(random_word(STREAM_COMMAND));
       end
     end
   endfunction
@@ -2104,21 +2110,21 @@
         fail($sformatf("LINE_WIDTH read with a core reset %0.1f ns in was not acknowledged", delay));
       end else if (data == 32'h400) begin
         old_reads++;
-      end else if (data == 32'h800) begin
+      end else if (data == 32'(MAX_PIXELS)) begin
         reset_reads++;
       end else begin
-        fail($sformatf("LINE_WIDTH read %08h with a core reset %0.1f ns in, expected 00000400 or 00000800",
-                       data, delay));
+        fail($sformatf("LINE_WIDTH read %08h with a core reset %0.1f ns in, expected 00000400 or %08h",
+                       data, delay, MAX_PIXELS));
       end
       if (seen && pulse_assert_time > ack_rise_time && data != 32'h400)
         fail($sformatf("LINE_WIDTH read %08h, acknowledged before a core reset %0.1f ns in", data, delay));
-      if (seen && delay < reg_period - reg_drive && data != 32'h800)
+      if (seen && delay < reg_period - reg_drive && data != 32'(MAX_PIXELS))
         fail($sformatf("LINE_WIDTH read %08h with a core reset %0.1f ns in, before its first sample", data,
                        delay));
 
       // check that the port still works
       repeat (4) @(posedge clk_reg);
-      reg_expect(LINE_WIDTH, 32'h800, 32'hffff_ffff, "LINE_WIDTH after the core reset");
+      reg_expect(LINE_WIDTH, 32'(MAX_PIXELS), 32'hffff_ffff, "LINE_WIDTH after the core reset");
     end
     note($sformatf("read returned the value before the reset in %0d rounds, the reset value in %0d", old_reads,
                    reset_reads));
@@ -2797,14 +2803,14 @@
     check_end();
   endtask
 
-  // Start runs at the width, 3 and 4 past it, at 2,047, and past the width after a run, at
-  // widths 64 and 2,040, with BORDER bit 1 set and clear.
+  // Start runs at the width, 3 and 4 past it, at the last pixel of the longest line, and past
+  // the width after a run, at widths 64 and the longest less 8, with BORDER bit 1 set and clear.
   task automatic check_run_start_past_width();
     int first;
     int widths [4];
     int borders [4];
     check_begin("run start at or past the width");
-    widths = '{64, 64, 2040, 2040};
+    widths = '{64, 64, MAX_PIXELS - 8, MAX_PIXELS - 8};
     borders = '{3, 1, 2, 0};
     first = frame_count - epoch_first_frame;
     for (int f = 0; f < 4; f++) begin
@@ -2827,17 +2833,17 @@
     real idle_start;
     real idle_end;
     release_resets();
-    configure(2048, 8, 3);
+    configure(MAX_PIXELS, 8, 3);
     reg_write_value(CG_ENABLE, 7);
     expect_configuration("configuration");
     plan_of_frame[0] = PLAN_FULL;
     plan_of_frame[1] = PLAN_RUNS;
     start = stream_position();
-    queue_rows(8, 256);
-    queue_rows(3, 256);
+    queue_rows(8, MAX_WORDS);
+    queue_rows(3, MAX_WORDS);
     line_budget = 8 + 3;
-    configure_in_window(start, 2048, 3, 3);
-    note("frame 0 of eight 2,048-pixel rows, frame 1 of three rows in back-to-back runs");
+    configure_in_window(start, MAX_PIXELS, 3, 3);
+    note($sformatf("frame 0 of eight %0d-pixel rows, frame 1 of three rows in back-to-back runs", MAX_PIXELS));
 
     wait_line(0, 0);
     full_start = $realtime;
@@ -2861,7 +2867,7 @@
     final_checks();
 
     if (line_time_figure == 0)
-      fail("no 2,048-pixel line time measured");
+      fail($sformatf("no %0d-pixel line time measured", MAX_PIXELS));
     note($sformatf("line time measured on %0d lines", line_time_count));
     $display("FIGURE line_cycles %0d", line_time_figure);
     print_first_strip_figure();
@@ -3008,7 +3014,8 @@
     int first;
     int width;
     if (wide)
-      check_begin($sformatf("stall of %0d cycles at frame end, 2,048 and 1,024 pixels", length));
+      check_begin($sformatf("stall of %0d cycles at frame end, %0d and %0d pixels", length, MAX_PIXELS,
+                            MAX_PIXELS / 2));
     else
       check_begin($sformatf("stall of %0d cycles at frame end, 8 and 16 pixels", length));
     lane_mode = LANES_FRAME_END;
@@ -3021,7 +3028,7 @@
     // Fill ten banks before the first line. Then each frame is configured once the row 0
     // of the one before has latched, and its rows wait for the lines four frames back.
     for (int f = 0; f < frames; f++) begin
-      width = wide ? (f % 2 == 0 ? 2048 : 1024) : (f % 2 == 0 ? 8 : 16);
+      width = wide ? (f % 2 == 0 ? MAX_PIXELS : MAX_PIXELS / 2) : (f % 2 == 0 ? 8 : 16);
       if (f < 4) begin
         configure_at_frame_start(width, 3, (1 + f) % 4);
       end else begin
@@ -3050,20 +3057,21 @@
     int frame1;
     int frame2;
     release_resets();
-    configure(2048, 10, 3);
+    configure(MAX_PIXELS, 10, 3);
     plan_of_frame[0] = PLAN_PHASES_THEN_NEAR;
     plan_of_frame[1] = PLAN_PHASES_THEN_MIXED;
     plan_of_frame[2] = PLAN_PHASE;
     plan_of_frame[3] = PLAN_SPLIT;
     frame0 = stream_position();
-    queue_rows(10, 256);
+    queue_rows(10, MAX_WORDS);
     frame1 = stream_position();
     queue_rows(16, 1);
     frame2 = stream_position();
     queue_rows(30, 1);
     queue_rows(28, 8);
     line_budget = 10 + 16 + 30 + 24;
-    note("phases 0 to 7 at widths 2,048 and 8, then 8- and 64-pixel lines with the fill waiting");
+    note($sformatf("phases 0 to 7 at widths %0d and 8, then 8- and 64-pixel lines with the fill waiting",
+                   MAX_PIXELS));
     configure_in_window(frame0, 8, 16, 1);
     configure_in_window(frame1, 8, 30, 3);
     configure_in_window(frame2, 64, 0, 3);
@@ -3087,20 +3095,20 @@
     plan_of_frame[7] = PLAN_MIXED;
     command_gap_percent = 5;
     start = stream_position();
-    queue_rows(6, 256);
+    queue_rows(6, MAX_WORDS);
     line_budget = 6;
     release_resets();
-    note("front end streams 2,048-pixel rows from reset");
+    note($sformatf("front end streams %0d-pixel rows from reset", MAX_PIXELS));
 
     // Program while streaming. Row 2 latches the height, and the frame keeps its row
     // count, so it ends with row 5.
-    fill_barrier = start + 256 + 9;
-    wait_words(start + 256 + 9, "row 1");
+    fill_barrier = start + MAX_WORDS + 9;
+    wait_words(start + MAX_WORDS + 9, "row 1");
     reg_write_value(FRAME_ROWS, 6);
     reg_write_value(BORDER, 2);
     expect_configuration("programmed while streaming");
-    fill_barrier = start + 512 + 9;
-    wait_words(start + 512 + 9, "row 2");
+    fill_barrier = start + 2 * MAX_WORDS + 9;
+    wait_words(start + 2 * MAX_WORDS + 9, "row 2");
     configure(256, 1, 1);
     fill_barrier = NO_BARRIER;
 
@@ -3248,17 +3256,17 @@
     bit seen;
     release_resets();
     reg_expect(OVERFLOW, 0, 32'hffff_ffff, "OVERFLOW after reset");
-    configure(2048, 12, 3);
+    configure(MAX_PIXELS, 12, 3);
     plan_of_frame[0] = PLAN_FULL;
     plan_of_frame[1] = PLAN_MIXED;
     plan_of_frame[2] = PLAN_MIXED;
 
-    // frame 0 of 256-word rows, row 4 short and row 5 long
+    // frame 0 of rows of the longest line, row 4 short and row 5 long
     first = stream_position();
-    queue_rows(4, 256);
+    queue_rows(4, MAX_WORDS);
     queue_words(100, 99);
-    queue_words(260, 259);
-    queue_rows(6, 256);
+    queue_words(MAX_WORDS + 4, MAX_WORDS + 3);
+    queue_rows(6, MAX_WORDS);
 
     // frame 1 of 128-word rows
     start = stream_position();
@@ -3286,10 +3294,10 @@
     configure_in_window(first, 1024, 14, 3);
     fill_barrier = start + 9;
     line_budget = 12;
-    wait_drained("the frame of 2,048 pixels");
+    wait_drained("the frame of the longest lines");
     wait_words(start + 9, "frame 1");
     mask = overflow_bit2_possible ? 32'hffff_fffb : 32'hffff_ffff;
-    reg_expect(OVERFLOW, 3, mask, "OVERFLOW after the frame of 2,048 pixels");
+    reg_expect(OVERFLOW, 3, mask, "OVERFLOW after the frame of the longest lines");
     reg_write_value(OVERFLOW, 3);
     reg_expect(OVERFLOW, 0, 32'hffff_fffb, "OVERFLOW after clearing both row flags");
     configure(64, 8, 2);
@@ -3357,7 +3365,7 @@
     plan_of_frame[1] = PLAN_RANDOM;
 
     // offer the first line from inside the reset
-    plan_to_end(0, 1'b1, 2048);
+    plan_to_end(0, 1'b1, MAX_PIXELS);
     generator_line = 1;
 
     // hold a register write over the reset
@@ -3365,7 +3373,7 @@
     reg_raise(1, CG_ENABLE, 5);
     repeat (4) @(posedge clk_fill);
     start = stream_position();
-    queue_rows(2, 256);
+    queue_rows(2, MAX_WORDS);
     queue_rows(6, 32);
     fill_barrier = start + 9;
     repeat (40) @(posedge clk_core);
@@ -3401,11 +3409,11 @@
     repeat (20) @(posedge clk_core);
     reg_expect(FILL_STATUS, 0, 32'hffff_ffff, "FILL_STATUS in row 0 after core reset");
 
-    // Send two rows of 2,048 pixels, then a frame of 256 pixels. Row 1 latches the height
+    // Send two rows of the reset width, then a frame of 256 pixels. Row 1 latches the height
     // and ends the frame that streams from reset.
     reg_write_value(FRAME_ROWS, 2);
-    fill_barrier = start + 256 + 9;
-    wait_words(start + 256 + 9, "row 1");
+    fill_barrier = start + MAX_WORDS + 9;
+    wait_words(start + MAX_WORDS + 9, "row 1");
     configure(256, 6, 1);
     fill_barrier = NO_BARRIER;
     wait_drained("the frames after the reset");
@@ -3423,7 +3431,7 @@
     repeat (30) @(posedge clk_core);
     release_core_reset();
     start = stream_position();
-    queue_rows(2, 256);
+    queue_rows(2, MAX_WORDS);
     fill_barrier = start + 9;
     line_budget = 2;
     wait_words(start + 9, "row 0");
@@ -3670,7 +3678,7 @@
     check_end();
 
     // Reset with the FIFO pointers at 5. After a fill reset between frames, send a row of
-    // 6 words, two rows of 256 words and 255 words of a third.
+    // 6 words, two rows of the longest line and all but one word of a third.
     check_begin("fill reset with the FIFO pointers at 5");
     wait_fifo_empty();
     pulse_fill_reset(0);
@@ -3681,11 +3689,11 @@
     fill_barrier = pointer_base + 6;
     wait_words(fill_barrier, "the 48-pixel row");
     wait_fifo_empty();
-    configure(2048, 20, 3);
-    queue_rows(2, 256);
-    queue_words(255, -1);
+    configure(MAX_PIXELS, 20, 3);
+    queue_rows(2, MAX_WORDS);
+    queue_words(MAX_WORDS - 1, -1);
     fill_barrier = NO_BARRIER;
-    wait_words(pointer_base + 6 + 2 * 256 + 255, "255 words of row 2");
+    wait_words(pointer_base + 6 + 3 * MAX_WORDS - 1, "all but one word of row 2");
     wait_fifo_empty();
     wait_drained("the line of the 48-pixel frame");
     note($sformatf("FIFO pointers at %0d", (fill_accepted - pointer_base) % 16));
@@ -3696,14 +3704,14 @@
     repeat (20) @(posedge clk_core);
     reg_expect(FILL_STATUS, status, 32'hffff_ffff, "FILL_STATUS after the reset in row 2");
     reg_expect(FRAME_CUT, model_register_value(FRAME_CUT), 32'hffff_ffff,
-               "FRAME_CUT before the lines of the 2,048-pixel frame");
+               "FRAME_CUT before the lines of the frame of the longest lines");
     line_budget += 2;
-    check_frame_cut("fill reset in row 2 of 2,048 pixels");
+    check_frame_cut("fill reset in row 2 of the longest lines");
     clear_frame_cut("FRAME_CUT cleared after row 2");
     configure(128, 3, 1);
     queue_rows(3, 16);
     line_budget += 3;
-    wait_drained("the 2,048-pixel frame and the next");
+    wait_drained("the frame of the longest lines and the next");
     check_end();
 
     // Reset as row 12's words leave the FIFO, from a few cycles before the pop to a few
@@ -3978,7 +3986,7 @@
     release_resets();
 
     // read the reset values
-    reg_expect(LINE_WIDTH, 32'h800, 32'hffff_ffff, "LINE_WIDTH reset value");
+    reg_expect(LINE_WIDTH, 32'(MAX_PIXELS), 32'hffff_ffff, "LINE_WIDTH reset value");
     reg_expect(FRAME_ROWS, 0, 32'hffff_ffff, "FRAME_ROWS reset value");
     reg_expect(BORDER, 3, 32'hffff_ffff, "BORDER reset value");
     reg_expect(CG_ENABLE, 7, 32'hffff_ffff, "CG_ENABLE reset value");
@@ -4018,15 +4026,15 @@
     reg_expect(LINE_WIDTH, 8, 32'hffff_ffff, "LINE_WIDTH write 8");
     reg_write_value(LINE_WIDTH, 15);
     reg_expect(LINE_WIDTH, 8, 32'hffff_ffff, "LINE_WIDTH write 15");
-    reg_write_value(LINE_WIDTH, 32'h805);
-    reg_expect(LINE_WIDTH, 2048, 32'hffff_ffff, "LINE_WIDTH write 0x805");
+    reg_write_value(LINE_WIDTH, 32'(MAX_PIXELS + 5));
+    reg_expect(LINE_WIDTH, 32'(MAX_PIXELS), 32'hffff_ffff, "LINE_WIDTH write of the longest line plus 5");
     reg_write_value(LINE_WIDTH, 1000);
     reg_expect(LINE_WIDTH, 1000, 32'hffff_ffff, "LINE_WIDTH write 1000");
     reg_write_value(LINE_WIDTH, 0);
     reg_write_value(LINE_WIDTH, 7);
-    reg_write_value(LINE_WIDTH, 2056);
-    reg_write_value(LINE_WIDTH, 4095);
-    reg_write_value(LINE_WIDTH, 32'h1008);
+    reg_write_value(LINE_WIDTH, 32'(MAX_PIXELS + 8));
+    reg_write_value(LINE_WIDTH, 32'(2 * MAX_PIXELS - 1));
+    reg_write_value(LINE_WIDTH, 32'(2 * MAX_PIXELS + 8));
     reg_write_value(LINE_WIDTH, 32'h8000_0010);
     reg_write_value(LINE_WIDTH, 32'hffff_ffff);
     reg_expect(LINE_WIDTH, 1000, 32'hffff_ffff, "LINE_WIDTH after invalid writes");
@@ -4144,8 +4152,8 @@
     repeat (40) @(posedge clk_core);
     release_core_reset();
     reg_await_ack(seen, data, 800);
-    if (!seen || data !== 32'h800)
-      fail($sformatf("LINE_WIDTH read %08h over core reset, expected the reset value 00000800", data));
+    if (!seen || data !== 32'(MAX_PIXELS))
+      fail($sformatf("LINE_WIDTH read %08h over core reset, expected the reset value %08h", data, MAX_PIXELS));
     reg_drop(1);
     reg_expect(FRAME_CUT, 0, 32'hffff_ffff, "FRAME_CUT after core reset");
 
