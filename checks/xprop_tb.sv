// Control output X check harness

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 7.299;
  localparam real FILL_PERIOD = 10.0;
  localparam real REG_PERIOD = 20.0;
  localparam int CHECK_CYCLES = 400;
  localparam int HANDSHAKE_LIMIT = 200;
  localparam bit [7:0] CG_ENABLE = 8'h0C;
  localparam bit [7:0] FILL_STATUS = 8'h10;

  logic clk_core = 1'b0;
  logic clk_fill = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fill_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire ld_cmd_ready;
  wire win_valid;
  wire [1151:0] win_data;
  wire fill_ready;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  lbuf dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_fill         (clk_fill),
    .rst_fill_n       (rst_fill_n),
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_n),
    .ld_cmd_valid     (1'b0),
    .ld_cmd_ready     (ld_cmd_ready),
    .ld_cmd_start_px  (11'd0),
    .ld_cmd_run_start (1'b0),
    .win_valid        (win_valid),
    .win_ready        (1'b1),
    .win_data         (win_data),
    .fill_valid       (1'b0),
    .fill_ready       (fill_ready),
    .fill_data        (64'd0),
    .fill_eol         (1'b0),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(FILL_PERIOD / 2) clk_fill = !clk_fill;
  always #(REG_PERIOD / 2) clk_reg = !clk_reg;

  wire [3:0] control = {ld_cmd_ready, win_valid, fill_ready, reg_ack};
  string names [4] = '{"ld_cmd_ready", "win_valid", "fill_ready", "reg_ack"};

  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknown_cycles [4] = '{0, 0, 0, 0};
  realtime first_unknown [4];
  realtime first_known [4] = '{-1.0, -1.0, -1.0, -1.0};
  int handshake_errors = 0;

  // Record when each control output is first known, and every unknown cycle in the check window
  always @(negedge clk_core) begin
    for (int index = 0; index < 4; index++) begin
      if (!$isunknown(control[3 - index]) && first_known[index] < 0.0)
        first_known[index] = $realtime;
      if (checking && $isunknown(control[3 - index])) begin
        if (unknown_cycles[index] == 0)
          first_unknown[index] = $realtime;
        unknown_cycles[index]++;
      end
    end
    if (checking)
      checked_cycles++;
  end

  // One four-phase register access
  task automatic register_access(bit write, bit [7:0] address, bit [31:0] data);
    int waited;
    @(posedge clk_reg);
    #(REG_PERIOD / 4);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(posedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      handshake_errors++;
      $display("xprop harness: no acknowledge for the access to 0x%02h", address);
    end else if (!write) begin
      $display("xprop harness: read 0x%08h from 0x%02h", reg_rdata, address);
    end
    #(REG_PERIOD / 4);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < HANDSHAKE_LIMIT) begin
      @(posedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b0)
      handshake_errors++;
  endtask

  initial begin
    int failures;

    // Drop the resets after time zero, so that every asynchronous reset sees an edge
    #5.0;
    rst_core_n = 1'b0;
    rst_fill_n = 1'b0;
    rst_reg_n = 1'b0;
    $display("xprop harness: resets asserted at %0.1f ns", $realtime);
    #(10 * REG_PERIOD);
    rst_core_n = 1'b1;
    rst_fill_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("xprop harness: resets released at %0.1f ns", $realtime);

    // Let the reset synchronizers release, then check every core cycle
    repeat (10) @(posedge clk_reg);
    checking = 1'b1;
    $display("xprop harness: checking the control outputs from %0.1f ns", $realtime);
    repeat (CHECK_CYCLES / 4) @(posedge clk_core);
    register_access(1'b1, CG_ENABLE, 32'd7);
    register_access(1'b0, CG_ENABLE, 32'd0);
    register_access(1'b0, FILL_STATUS, 32'd0);
    while (checked_cycles < CHECK_CYCLES)
      @(posedge clk_core);
    checking = 1'b0;

    // Report each output
    failures = 0;
    for (int index = 0; index < 4; index++) begin
      if (unknown_cycles[index] == 0) begin
        $display("PASS %s: known in all %0d checked core cycles, first known at %0.1f ns",
                 names[index], checked_cycles, first_known[index]);
      end else begin
        failures++;
        $display("FAIL %s: X or Z in %0d of %0d checked core cycles, first at %0.1f ns",
                 names[index], unknown_cycles[index], checked_cycles, first_unknown[index]);
      end
    end
    if (handshake_errors == 0) begin
      $display("PASS register accesses: three handshakes completed");
    end else begin
      failures++;
      $display("FAIL register accesses: %0d handshake steps did not complete", handshake_errors);
    end
    $display("xprop harness: win_data has %0d unknown bits and reg_rdata %0d at the end, not judged",
             count_unknown_window(), count_unknown_register());
    $display("xprop harness: %0d failures", failures);
    $finish;
  end

  function automatic int count_unknown_window();
    int count = 0;
    for (int bit_index = 0; bit_index < 1152; bit_index++)
      count += $isunknown(win_data[bit_index]);
    return count;
  endfunction

  function automatic int count_unknown_register();
    int count = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      count += $isunknown(reg_rdata[bit_index]);
    return count;
  endfunction

endmodule
