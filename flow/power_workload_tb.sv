// Workload activity dump of a netlist

`timescale 1ns/1ps

module power_workload_tb;

  lbuf_tb bench ();

  // Dump the nets of the netlist from time zero to the end of the workload
  initial begin
    string file;
    if (!$value$plusargs("activity_file=%s", file))
      $display("activity harness: no +activity_file, nothing is dumped");
    else begin
      $dumpfile(file);
      $dumpvars(1, bench.dut);
      $display("activity harness: dumping the workload to %s", file);
    end
  end

  final $display("activity harness: workload ends at %0.1f ns", $realtime);

endmodule
