// Workload activity dump harness

`timescale 1ns/1ps

module power_dump_tb;

  lbuf_tb bench ();

  // Dump the nets of the netlist in the full-load and idle windows of the workload
  initial begin
    string file;
    real full_start;
    real full_end;
    real idle_start;
    real idle_end;
    if (!$value$plusargs("activity_file=%s", file))
      $display("activity harness: no +activity_file, nothing is dumped");
    else if (!$value$plusargs("full_start_ns=%f", full_start) || !$value$plusargs("full_end_ns=%f", full_end)
             || !$value$plusargs("idle_start_ns=%f", idle_start) || !$value$plusargs("idle_end_ns=%f", idle_end))
      $fatal(1, "activity harness: the window times are missing");
    else begin
      $dumpfile(file);
      #(full_start);
      $display("activity harness: full-load window from %0.1f ns", $realtime);
      $dumpvars(1, bench.dut);
      #(full_end - full_start);
      $dumpoff;
      $display("activity harness: full-load window ends at %0.1f ns", $realtime);
      #(idle_start - full_end);
      $dumpon;
      $display("activity harness: idle window from %0.1f ns", $realtime);
      #(idle_end - idle_start);
      $dumpoff;
      $dumpflush;
      $display("activity harness: idle window ends at %0.1f ns", $realtime);
    end
  end

endmodule
