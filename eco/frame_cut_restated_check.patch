Restated check "FRAME_CUT clear in the cycle of a report" of the testbench for the metal fix revision's
read-before-clear interlock; make applies it to a copy of tb/lbuf_tb.sv
--- a/tb/lbuf_tb.sv
+++ b/tb/lbuf_tb.sv
@@ -2270,10 +2270,15 @@
   // 8-pixel strip. For each round the bench picks the register edge that raises the access
   // and the core edge that accepts the last line, so that the report falls a set time after
   // the edge at which the block takes the request. Reads locate the core edge that serves the
-  // access: a read served after the report sees it. A clear served at that same edge must
-  // lose to the report, so every clear placed no earlier than a read that missed the report
-  // leaves FRAME_CUT[0] set, and every clear placed no later than a read that saw it clears it.
-  // This relies on a read and a write being served at the same edge after the request crosses.
+  // access: a read served after the report sees it.
+  // Metal fix revision: a clear acts only while a read has marked the pending report, and the
+  // next report removes the mark. Each round ends with a read of the report and a clear that
+  // must act, so that in the next clear round the clear of that marked report meets the next
+  // report. A clear served at the report's edge must lose to it, a clear served before it has
+  // nothing left to clear, and a clear served after it has no read of the new report and is
+  // ignored. Every clear round therefore leaves FRAME_CUT[0] set, where the base revision
+  // clears a report that its clear came after. This relies on a read and a write being served
+  // at the same edge after the request crosses.
   task automatic check_cut_clear_race();
     realtime raised;
     realtime taken;
@@ -2293,13 +2298,18 @@
     int start;
     int reports;
     int same_cycle;
+    int unread;
     int tries;
+    bit marked;
     check_begin("FRAME_CUT clear in the cycle of a report");
+    marked = 0;
     configure(8, 0, 3);
     for (int round = 0; round < 2 * RACE_POINTS && !stop_requested; round++) begin
       write = round % 2 == 1;
       target = core_period / 4.0 * (round / 2) - 2.0 * core_period;
       rows = 4 + round % 3;
+      if (write && !marked)
+        fail($sformatf("clear round %0d starts without a report that a read marked and a clear removed", round));
 
       // a frame without end, cut after its last row, delivered up to its last line
       start = stream_position();
@@ -2375,8 +2385,14 @@
                      write ? (race_set[round] ? "stays set" : "cleared") : (race_set[round] ? "seen" : "not seen")));
       model_cut_flag = after[0];
       model_cut_count = rows;
-      if (after[0])
+      marked = 0;
+      if (after[0]) begin
+        // the read above marked the report, so this clear must act, and the mark stays until
+        // the next report
         clear_frame_cut("FRAME_CUT cleared after the race");
+        reg_read_value(FRAME_CUT, after);
+        marked = after[0] == 1'b0;
+      end
     end
 
     // locate the serving edge from the reads
@@ -2396,23 +2412,30 @@
                      seen_last, missed_first));
     end
 
-    // judge the clears against the reads
+    // judge the clears against the reads by the metal fix revision's collision rules
     same_cycle = 0;
+    unread = 0;
     for (int round = 0; round < 2 * RACE_POINTS; round++) begin
       if (!race_write[round])
         continue;
-      if (race_time[round] <= seen_last && race_set[round])
-        fail($sformatf("clear with the report %0.3f ns after the request left FRAME_CUT[0] set, though the report came first",
-                       race_time[round]));
+      if (race_time[round] <= seen_last) begin
+        unread++;
+        if (!race_set[round])
+          fail($sformatf("clear with the report %0.3f ns after the request cleared FRAME_CUT[0], though no read had marked the report",
+                         race_time[round]));
+      end
       if (race_time[round] >= missed_first && !race_set[round])
         fail($sformatf("clear with the report %0.3f ns after the request cleared a report in its own or a later cycle",
                        race_time[round]));
       if (race_time[round] >= missed_first && race_time[round] < seen_last + core_period) begin
         same_cycle++;
-        note($sformatf("clear and report in the same core cycle at %0.3f ns: FRAME_CUT[0] %s", race_time[round],
-                       race_set[round] ? "stays set" : "cleared"));
+        note($sformatf("clear of a marked report and the next report in the same core cycle at %0.3f ns: FRAME_CUT[0] %s",
+                       race_time[round], race_set[round] ? "stays set" : "cleared"));
       end
     end
+    note($sformatf("%0d clears came after the report with no read of it", unread));
+    if (unread == 0)
+      fail("no clear came after the report that it raced");
     if (same_cycle == 0)
       fail("no clear fell in the core cycle of a report");
     check_end();
