// Fill reset with the core clock stopped

`timescale 1ns/1ps

module lbuf_flush_tb;

  localparam real FILL_PERIOD = 10.0;
  localparam real REG_PERIOD = 20.0;
  localparam real WATCHDOG_NS = 200000.0;
  localparam int ROW_START_WORDS = 8;
  localparam int POP_CYCLES = 40;
  localparam int STOP_FILL_CYCLES = 3;
  localparam int HOLD_FILL_CYCLES = 12;
  localparam int SETTLE_CORE_CYCLES = 20;
  localparam int READY_LIMIT = 200;
  localparam int HANDSHAKE_LIMIT = 200;
  localparam bit [7:0] LINE_WIDTH = 8'h00;
  localparam bit [7:0] FILL_STATUS = 8'h10;
  localparam bit [7:0] OVERFLOW = 8'h14;
  // Longest line: the define that sizes the RTL, else the base's 2,048
`ifdef LBUF_MAX_PIXELS
  localparam int MAX_PIXELS = `LBUF_MAX_PIXELS;
`else
  localparam int MAX_PIXELS = 2048;
`endif

  logic clk_core = 1'b0;
  logic clk_fill = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fill_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic fill_valid = 1'b0;
  logic [63:0] fill_data = 64'd0;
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
    .ld_cmd_start_px  ('0),
    .ld_cmd_run_start (1'b0),
    .win_valid        (win_valid),
    .win_ready        (1'b1),
    .win_data         (win_data),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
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

  real core_period = 7.299;
  bit core_stopped = 1'b0;
  bit watching = 1'b0;
  int ready_opens = 0;
  realtime ready_open_time;
  int words_sent = 0;
  int words_since_reset = 0;
  int errors = 0;
  string first_error = "";

  // clocks
  // Start the fill clock 1.3 ns late to keep its edges off those of the register clock.
  initial begin
    #1.3;
    forever #(FILL_PERIOD / 2) clk_fill = !clk_fill;
  end

  always #(REG_PERIOD / 2) clk_reg = !clk_reg;

  // Run the core clock, held low while stopped
  task automatic run_core_clock();
    real high;
    high = $floor(core_period * 500.0) / 1000.0;
    forever begin
      wait (!core_stopped);
      #(core_period - high) clk_core = 1'b1;
      #(high) clk_core = 1'b0;
    end
  endtask

  // Record fill_ready opening while the core clock is stopped
  always @(fill_ready or watching) begin
    if (watching && fill_ready !== 1'b0) begin
      if (ready_opens == 0)
        ready_open_time = $realtime;
      ready_opens++;
    end
  end

  // results
  task automatic finish_bench(string verdict);
    $display("%s", verdict);
    $finish;
  endtask

  task automatic abort(string reason);
    $display("flush bench: %s", reason);
    finish_bench({"BENCH FAIL: ", reason});
  endtask

  task automatic report_error(string reason);
    $display("flush bench: error: %s", reason);
    if (errors == 0)
      first_error = reason;
    errors++;
  endtask

  task automatic watchdog();
    #(WATCHDOG_NS);
    abort($sformatf("watchdog expired at %0.0f ns", $realtime));
  endtask

  // One four-phase register access, driven and sampled at falling edges
  task automatic register_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                                 output bit [31:0] value);
    int waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < HANDSHAKE_LIMIT);
    if (reg_ack !== 1'b1)
      abort($sformatf("no reg_ack for the access to 0x%02h", address));
    value = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < HANDSHAKE_LIMIT);
    if (reg_ack !== 1'b0)
      abort($sformatf("reg_ack stayed high after the access to 0x%02h", address));
  endtask

  task automatic register_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(input bit [7:0] address, output bit [31:0] value);
    register_access(1'b0, address, 32'd0, value);
  endtask

  // Send words of row 0 without fill_eol, driven at falling edges
  // fill_ready is sampled at the falling edge before the rising edge that uses it.
  task automatic send_words(int count);
    int taken;
    int waited;
    bit ready;
    taken = 0;
    waited = 0;
    @(negedge clk_fill);
    while (taken < count) begin
      fill_valid = 1'b1;
      fill_data = 64'(words_sent);
      ready = fill_ready === 1'b1;
      @(negedge clk_fill);
      if (ready) begin
        taken++;
        words_sent++;
        words_since_reset++;
        waited = 0;
      end else if (++waited > READY_LIMIT) begin
        abort($sformatf("fill_ready low for %0d fill cycles with %0d of %0d words sent", READY_LIMIT, taken, count));
      end
    end
    fill_valid = 1'b0;
  endtask

  // One fill reset pulse with the core clock stopped
  task automatic run_round(int round, real width, real offset);
    bit [31:0] value;
    int waited;
    string where;
    where = $sformatf("%0.1f ns fill reset %0.1f ns after a fill edge", width, offset);
    $display("flush bench: round %0d: %s", round, where);

    // Fill to read pointer 8 and let the core side empty the FIFO
    register_write(OVERFLOW, 32'h7);
    send_words(ROW_START_WORDS - words_since_reset);
    repeat (POP_CYCLES) @(posedge clk_core);
    register_read(FILL_STATUS, value);
    if (value[11:8] != 0)
      abort($sformatf("round %0d: FIFO level %0d, not 0, before the fill reset", round, value[11:8]));
    register_read(OVERFLOW, value);
    if (value != 0)
      abort($sformatf("round %0d: OVERFLOW read 0x%08h before the fill reset", round, value));
    $display("flush bench: round %0d: %0d words popped since the last reset, FIFO empty", round, words_since_reset);

    // Stop the core clock
    @(posedge clk_core);
    core_stopped = 1'b1;
    @(negedge clk_core);
    repeat (STOP_FILL_CYCLES) @(posedge clk_fill);

    // Pulse the fill reset with the next word offered
    @(posedge clk_fill);
    #(offset);
    rst_fill_n = 1'b0;
    fill_valid = 1'b1;
    fill_data = 64'(words_sent);
    #0.1;
    if (fill_ready !== 1'b0)
      report_error($sformatf("round %0d: fill_ready %b during the %s", round, fill_ready, where));
    ready_opens = 0;
    watching = 1'b1;
    #(width - 0.1);
    rst_fill_n = 1'b1;
    repeat (HOLD_FILL_CYCLES) @(posedge clk_fill);
    @(negedge clk_fill);
    if (ready_opens != 0)
      report_error($sformatf("round %0d: fill_ready rose at %0.1f ns with the core clock stopped, after the %s", round,
                             ready_open_time, where));
    else
      $display("flush bench: round %0d: fill_ready low through the reset and %0d fill cycles after it", round,
               HOLD_FILL_CYCLES);

    // Restart the core clock and let the waiting word in
    watching = 1'b0;
    core_stopped = 1'b0;
    waited = 0;
    while (fill_ready !== 1'b1) begin
      @(negedge clk_fill);
      if (++waited > READY_LIMIT)
        abort($sformatf("round %0d: fill_ready still low %0d fill cycles after the core clock restarted", round,
                        READY_LIMIT));
    end
    @(negedge clk_fill);
    fill_valid = 1'b0;
    words_sent++;
    words_since_reset = 1;
    $display("flush bench: round %0d: fill_ready rose %0d fill cycles after the core clock restarted", round, waited);

    // Read OVERFLOW and clear it
    repeat (SETTLE_CORE_CYCLES) @(posedge clk_core);
    register_read(OVERFLOW, value);
    if (value != 0) begin
      report_error($sformatf("round %0d: OVERFLOW read 0x%08h after the %s", round, value, where));
      register_write(OVERFLOW, 32'h7);
    end else begin
      $display("flush bench: round %0d: OVERFLOW 0x%08h", round, value);
    end
  endtask

  initial begin
    real widths [2];
    real offsets [4];
    bit [31:0] value;
    int waited;
    int round;

    void'($value$plusargs("period_ns=%f", core_period));
    $display("flush bench: clk_core period %0.3f ns", core_period);
    fork
      run_core_clock();
      watchdog();
    join_none

    // Reset all three domains
    #5.0;
    rst_core_n = 1'b0;
    rst_fill_n = 1'b0;
    rst_reg_n = 1'b0;
    #(4 * REG_PERIOD);
    rst_core_n = 1'b1;
    rst_fill_n = 1'b1;
    rst_reg_n = 1'b1;
    waited = 0;
    while (fill_ready !== 1'b1) begin
      @(negedge clk_fill);
      if (++waited > READY_LIMIT)
        abort("fill_ready did not rise after reset");
    end
    $display("flush bench: resets released, fill_ready high after %0d fill cycles", waited);
    register_read(LINE_WIDTH, value);
    if (value != 32'(MAX_PIXELS))
      abort($sformatf("LINE_WIDTH read %0d after reset, not %0d", value, MAX_PIXELS));

    // Short pulses, then pulses of three fill periods
    widths = '{2.5, 30.0};
    offsets = '{1.0, 4.0, 7.3, 9.0};
    round = 0;
    foreach (widths[w]) begin
      foreach (offsets[o]) begin
        round++;
        run_round(round, widths[w], offsets[o]);
      end
    end

    if (errors != 0)
      finish_bench($sformatf("BENCH FAIL: %s (%0d errors in %0d rounds)", first_error, errors, round));
    $display("flush bench: %0d fill resets with the core clock stopped, OVERFLOW clear after each", round);
    finish_bench("BENCH PASS");
  end

endmodule
