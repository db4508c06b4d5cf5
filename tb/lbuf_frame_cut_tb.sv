// FRAME_CUT read-before-clear bench

`timescale 1ns/1ps

module lbuf_frame_cut_tb;

  localparam real FILL_PERIOD = 10.0;
  localparam real REG_PERIOD = 20.0;
  localparam real WATCHDOG_NS = 1000000.0;
  localparam int HANDSHAKE_LIMIT = 200;
  localparam int READY_LIMIT = 200;
  localparam int LINE_LIMIT = 400;
  localparam int POLL_LIMIT = 100;
  localparam int HOLD_CYCLES = 300;
  localparam int RELEASE_CYCLES = 100;
  localparam int FRAME_C_ROWS = 5;
  localparam int RACE_FIRST = -4;
  localparam int RACE_ROUNDS = 10;
  localparam int RESET_ROUNDS = 32;
  localparam bit [7:0] LINE_WIDTH = 8'h00;
  localparam bit [7:0] FRAME_ROWS = 8'h04;
  localparam bit [7:0] FILL_STATUS = 8'h10;
  localparam bit [7:0] FRAME_CUT = 8'h18;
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
  logic ld_cmd_valid = 1'b0;
  logic [$clog2(MAX_PIXELS)-1:0] ld_cmd_start_px = '0;
  logic ld_cmd_run_start = 1'b0;
  logic fill_valid = 1'b0;
  logic [63:0] fill_data = 64'd0;
  logic fill_eol = 1'b0;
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
    .ld_cmd_valid     (ld_cmd_valid),
    .ld_cmd_ready     (ld_cmd_ready),
    .ld_cmd_start_px  (ld_cmd_start_px),
    .ld_cmd_run_start (ld_cmd_run_start),
    .win_valid        (win_valid),
    .win_ready        (1'b1),
    .win_data         (win_data),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .fill_eol         (fill_eol),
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
  realtime core_rise_time = 0.0;
  string case_list = "all";

  // load side
  int commands_offered = 0;
  int commands_taken = 0;
  realtime command_open_time = 0.0;
  realtime command_take_time = 0.0;
  bit ready_level = 1'b0;
  int strips = 0;

  // fill side
  int words_queued = 0;
  int words_sent = 0;

  // register port
  realtime raise_time = 0.0;

  // results
  int checks_run = 0;
  int checks_failed = 0;
  string failed_names = "";
  string case_name = "";
  int case_errors = 0;
  string case_first_error = "";

  // clocks
  // Start the fill clock 1.3 ns late to keep its edges off those of the register clock.
  initial begin
    #1.3;
    forever #(FILL_PERIOD / 2) clk_fill = !clk_fill;
  end

  always #(REG_PERIOD / 2) clk_reg = !clk_reg;

  // Split the core period into whole picoseconds, so that edges stay on the period
  task automatic run_core_clock();
    real high;
    high = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high) clk_core = 1'b1;
      core_rise_time = $realtime;
      #(high) clk_core = 1'b0;
    end
  endtask

  // Offer the queued commands at falling edges, one single-strip line each
  // ld_cmd_ready is sampled at the falling edge before the rising edge that uses it.
  task automatic command_port();
    forever begin
      @(negedge clk_core);
      ready_level = ld_cmd_ready === 1'b1;
      ld_cmd_valid = commands_taken < commands_offered && $realtime >= command_open_time;
      ld_cmd_run_start = 1'b1;
      ld_cmd_start_px = '0;
      if (ld_cmd_valid && ready_level) begin
        @(posedge clk_core);
        commands_taken++;
        command_take_time = $realtime;
      end
    end
  endtask

  // Count the strips, which the lanes always take
  always @(negedge clk_core)
    if (win_valid === 1'b1)
      strips++;

  // Send each queued word as a whole 8-pixel row
  task automatic fill_port();
    forever begin
      @(negedge clk_fill);
      fill_valid = words_sent < words_queued && rst_fill_n;
      fill_data = {8{8'(words_sent)}};
      fill_eol = 1'b1;
      if (fill_valid && fill_ready === 1'b1) begin
        @(posedge clk_fill);
        words_sent++;
      end
    end
  endtask

  // bench verdicts
  // Wait after $finish, since a simulator may run the rest of the time step.
  task automatic finish_bench(string verdict);
    $display("%s", verdict);
    $finish;
    forever #(REG_PERIOD);
  endtask

  task automatic abort(string reason);
    $display("frame cut bench: %s", reason);
    finish_bench({"BENCH FAIL: ", reason});
  endtask

  task automatic watchdog();
    #(WATCHDOG_NS);
    abort($sformatf("watchdog expired at %0.0f ns in %s", $realtime, case_name));
  endtask

  function automatic void note(string text);
    $display("frame cut bench: %s: %s", case_name, text);
  endfunction

  function automatic void error(string reason);
    $display("frame cut bench: %s: error: %s", case_name, reason);
    if (case_errors == 0)
      case_first_error = reason;
    case_errors++;
  endfunction

  function automatic void begin_check(string name);
    case_name = name;
    case_errors = 0;
    case_first_error = "";
    $display("frame cut bench: %s: start at %0.0f ns", name, $realtime);
  endfunction

  function automatic void end_check(string summary);
    checks_run++;
    if (case_errors == 0) begin
      $display("PASS %s: %s", case_name, summary);
    end else begin
      $display("FAIL %s: %s (%0d errors)", case_name, case_first_error, case_errors);
      checks_failed++;
      failed_names = {failed_names, failed_names == "" ? "" : " ", case_name};
    end
  endfunction

  function automatic bit selected(string name);
    string item;
    int start;
    if (case_list == "all")
      return 1'b1;
    start = 0;
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list[i] == ",") begin
        item = case_list.substr(start, i - 1);
        if (item == name)
          return 1'b1;
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  // One four-phase register access, driven and sampled at falling edges
  task automatic register_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                                 output bit [31:0] value);
    int waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    raise_time = $realtime;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < HANDSHAKE_LIMIT);
    if (reg_ack !== 1'b1)
      abort($sformatf("no reg_ack for the access to 0x%02h", address));
    value = reg_rdata;
    reg_req = 1'b0;
    await_ack_low(address);
  endtask

  task automatic await_ack_low(bit [7:0] address);
    int waited;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < HANDSHAKE_LIMIT) begin
      @(negedge clk_reg);
      waited++;
    end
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

  task automatic expect_frame_cut(bit [31:0] expected, string what);
    bit [31:0] value;
    register_read(FRAME_CUT, value);
    if (value !== expected)
      error($sformatf("FRAME_CUT read %08h %s, expected %08h", value, what, expected));
    else
      note($sformatf("FRAME_CUT %08h %s", value, what));
  endtask

  // Reset all three domains and set 8-pixel lines in frames without end
  task automatic reset_block();
    int waited;
    @(negedge clk_reg);
    rst_core_n = 1'b0;
    rst_fill_n = 1'b0;
    rst_reg_n = 1'b0;
    command_open_time = 0.0;
    commands_offered = commands_taken;
    words_queued = words_sent;
    #(4 * REG_PERIOD);
    commands_offered = 0;
    commands_taken = 0;
    words_queued = words_sent;
    strips = 0;
    rst_core_n = 1'b1;
    rst_fill_n = 1'b1;
    rst_reg_n = 1'b1;
    waited = 0;
    while (fill_ready !== 1'b1) begin
      @(negedge clk_fill);
      if (++waited > READY_LIMIT)
        abort("fill_ready did not rise after reset");
    end
    register_write(LINE_WIDTH, 32'd8);
    register_write(FRAME_ROWS, 32'd0);
  endtask

  // Send rows and wait until the core side has written them
  task automatic send_rows(int rows);
    bit [31:0] status;
    int polls;
    int waited;
    words_queued += rows;
    waited = 0;
    while (words_sent < words_queued) begin
      @(negedge clk_fill);
      if (++waited > READY_LIMIT * rows)
        abort($sformatf("%0d of %0d words sent", words_sent, words_queued));
    end
    polls = 0;
    do begin
      repeat (4) @(posedge clk_reg);
      register_read(FILL_STATUS, status);
      if (++polls > POLL_LIMIT)
        abort($sformatf("the FIFO did not empty, FILL_STATUS %08h", status));
    end while (status[11:8] != 4'd0);
    repeat (10) @(posedge clk_core);
  endtask

  // End the running frame with a fill reset
  task automatic cut_frame();
    int waited;
    @(negedge clk_fill);
    rst_fill_n = 1'b0;
    repeat (4) @(negedge clk_fill);
    rst_fill_n = 1'b1;
    waited = 0;
    while (fill_ready !== 1'b1) begin
      @(negedge clk_fill);
      if (++waited > READY_LIMIT)
        abort("fill_ready did not rise after a fill reset");
    end
  endtask

  // Run lines and wait until each is taken and its strip delivered
  task automatic run_lines(int count, string what, output bit taken);
    int target;
    int waited;
    target = commands_offered + count;
    commands_offered = target;
    waited = 0;
    while (commands_taken < target && waited < LINE_LIMIT * count) begin
      @(posedge clk_core);
      waited++;
    end
    taken = commands_taken >= target;
    if (!taken) begin
      error($sformatf("%s: %0d of %0d lines taken in %0d core cycles", what, count - (target - commands_taken), count,
                      waited));
      return;
    end
    wait_strips();
  endtask

  task automatic wait_strips();
    int waited;
    waited = 0;
    while (strips < commands_taken && waited < LINE_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    if (strips != commands_taken)
      error($sformatf("%0d strips for %0d commands", strips, commands_taken));
    repeat (10) @(posedge clk_core);
  endtask

  // Offer the next line and check that it is held for the given core cycles
  task automatic expect_held(int cycles, string what);
    int taken;
    if (commands_offered == commands_taken)
      commands_offered++;
    taken = commands_taken;
    repeat (cycles) @(posedge clk_core);
    if (commands_taken != taken)
      error($sformatf("%s was taken, though FRAME_CUT[0] was to hold it", what));
    else
      note($sformatf("%s held for %0d core cycles with its command offered", what, cycles));
  endtask

  // Check that the offered line is taken after the last request was raised
  task automatic expect_released(string what);
    realtime after;
    int waited;
    after = raise_time;
    waited = 0;
    while (commands_taken < commands_offered && waited < RELEASE_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (commands_taken < commands_offered)
      error($sformatf("%s not taken within %0d core cycles of the clear", what, RELEASE_CYCLES));
    else if (command_take_time < after)
      error($sformatf("%s taken at %0.1f ns, before the clear was raised at %0.1f ns", what, command_take_time, after));
    else
      note($sformatf("%s taken %0.1f ns after the clear was raised", what, command_take_time - after));
  endtask

  task automatic clear_frame_cut(bit [31:0] data);
    register_write(FRAME_CUT, data);
  endtask

  // Write a clear and pulse the register reset as reg_ack rises, before the host samples it.
  // The core side has applied the write by then, but the host sees no acknowledge.
  task automatic clear_without_ack(output bit acked);
    int waited;
    acked = 1'b0;
    @(negedge clk_reg);
    reg_write = 1'b1;
    reg_addr = FRAME_CUT;
    reg_wdata = 32'd1;
    reg_req = 1'b1;
    raise_time = $realtime;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < HANDSHAKE_LIMIT * 40) begin
      #0.5;
      waited++;
    end
    if (reg_ack !== 1'b1)
      abort("no reg_ack for the clear to cut short");
    rst_reg_n = 1'b0;
    @(negedge clk_reg);
    acked = reg_ack === 1'b1;
    reg_req = 1'b0;
    #3.0;
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);
    await_ack_low(FRAME_CUT);
  endtask

  // Pick a future falling register edge whose following rising edge lies 0.6 to 1.2 ns before a
  // core edge. Races placed from it then keep one phase between the two clocks, so the
  // register side takes a request at the same core edge in every round.
  task automatic pick_raise(int ahead, output int edges, output realtime raise, output realtime first_core);
    realtime sample;
    realtime now;
    real phase;
    @(negedge clk_reg);
    now = $realtime;
    edges = ahead;
    do begin
      raise = now + REG_PERIOD * edges;
      sample = raise + REG_PERIOD / 2;
      first_core = core_rise_time + core_period * ($floor((sample - core_rise_time) / core_period) + 1.0);
      phase = first_core - sample;
      edges++;
    end while ((phase < 0.6 || phase > 1.2) && edges < ahead + 60);
    edges--;
    if (phase < 0.6 || phase > 1.2)
      abort("no register edge with the chosen phase to the core clock");
  endtask

  // Cut a frame of the given rows and run all of its lines
  task automatic cut_and_run(int rows, string what, output bit taken);
    send_rows(rows);
    cut_frame();
    run_lines(rows, what, taken);
  endtask

  // Erratum: clear of frame A cut short after the core applied it, then B reported, then the
  // host repeats the clear without a read. B's report must survive.
  task automatic check_erratum(string name, int rows_a, int rows_b);
    bit taken;
    bit acked;
    begin_check(name);
    reset_block();
    cut_and_run(rows_a, "lines of frame A", taken);
    if (!taken) begin
      end_check("");
      return;
    end
    expect_frame_cut({16'(rows_a), 16'd1}, "after the last line of frame A");

    // cut frame B while frame A holds the load side
    send_rows(rows_b);
    cut_frame();
    expect_held(100, "line 0 of frame B");

    // clear A with the acknowledge cut short by a register reset
    clear_without_ack(acked);
    if (acked)
      error("the host saw reg_ack for the clear that the register reset was to cut short");
    note("clear of frame A sent, its acknowledge cut short by a register reset");
    expect_released("line 0 of frame B");
    run_lines(rows_b - 1, "lines of frame B", taken);
    if (!taken) begin
      end_check("");
      return;
    end

    // repeat the clear without a read
    clear_frame_cut(32'd1);
    note("clear repeated after frame B was reported");
    send_rows(FRAME_C_ROWS);
    expect_held(HOLD_CYCLES, "line 0 of the frame after B, after the repeated clear");
    expect_frame_cut({16'(rows_b), 16'd1}, "after the repeated clear");

    // read, then clear
    clear_frame_cut(32'd1);
    expect_released("line 0 of the frame after B");
    expect_frame_cut({16'(rows_b), 16'd0}, "after the read and the clear");
    wait_strips();
    end_check($sformatf("frame B's report (%0d rows) survived the repeated clear until read and cleared", rows_b));
  endtask

  // A clear without a read since the report is ignored, whatever the other bits
  task automatic check_blind_clear();
    bit taken;
    begin_check("blind_clear");
    reset_block();
    cut_and_run(4, "lines of the cut frame", taken);
    if (!taken) begin
      end_check("");
      return;
    end
    clear_frame_cut(32'd1);
    clear_frame_cut(32'hffff_ffff);
    note("two clears without a read, of 00000001 and ffffffff");
    send_rows(FRAME_C_ROWS);
    expect_held(HOLD_CYCLES, "line 0 of the next frame, after the clears without a read");
    expect_frame_cut({16'd4, 16'd1}, "after the clears without a read");
    clear_frame_cut(32'hffff_fffe);
    expect_held(100, "line 0 of the next frame, after a write of ffffffe");
    expect_frame_cut({16'd4, 16'd1}, "after a write with bit 0 clear");
    clear_frame_cut(32'hffff_ffff);
    expect_released("line 0 of the next frame");
    expect_frame_cut({16'd4, 16'd0}, "after the read and a clear of ffffffff");
    wait_strips();
    end_check("clears without a read left the report set, a read and a clear released the load side");
  endtask

  // Race a read of FRAME_CUT against the report of a one- or two-row cut frame. Each round
  // places the last line's acceptance one core cycle later against the core edge that first
  // samples the request, so one round puts the report in the cycle that serves the read. A
  // clear after a read that returned bit 0 clear must be ignored, one after a read that
  // returned it set must act.
  task automatic check_read_report_race();
    bit taken;
    bit seen [RACE_ROUNDS];
    bit [31:0] value;
    bit [31:0] after;
    bit [31:0] previous;
    int edges;
    int rows;
    int boundary;
    realtime raise;
    realtime first_core;
    realtime accept;
    begin_check("read_report_race");
    reset_block();
    previous = 32'd0;
    for (int round = 0; round < RACE_ROUNDS; round++) begin
      rows = 1 + round % 2;

      // cut a frame and hold its last line
      send_rows(rows);
      cut_frame();
      if (rows > 1) begin
        run_lines(rows - 1, "lines before the last", taken);
        if (!taken)
          break;
      end
      command_open_time = 1.0e12;
      commands_offered++;
      for (int waited = 0; !ready_level; waited++) begin
        @(posedge clk_core);
        if (waited > READY_LIMIT) begin
          error("ld_cmd_ready stayed low for the last line of the frame to cut");
          break;
        end
      end
      if (!ready_level)
        break;

      // place the last line's acceptance against the read
      pick_raise(3, edges, raise, first_core);
      accept = first_core + core_period * (RACE_FIRST + round);
      command_open_time = accept - core_period;
      repeat (edges - 1) @(negedge clk_reg);
      register_read(FRAME_CUT, value);
      if (commands_taken != commands_offered || command_take_time < accept - 0.01 || command_take_time > accept + 0.01)
        error($sformatf("round %0d: last line taken at %0.3f ns, placed at %0.3f ns", round, command_take_time, accept));
      command_open_time = 0.0;
      wait_strips();
      if (value !== previous && value !== {16'(rows), 16'd1})
        error($sformatf("round %0d: FRAME_CUT read %08h in the race, expected %08h or %08h", round, value, previous,
                        {16'(rows), 16'd1}));
      seen[round] = value[0];

      // clear, then judge by a read
      clear_frame_cut(32'd1);
      register_read(FRAME_CUT, after);
      note($sformatf("round %0d: last line %0d core cycles after the first sample: read %08h, after the clear %08h",
                     round, RACE_FIRST + round, value, after));
      if (after[31:16] != 16'(rows))
        error($sformatf("round %0d: FRAME_CUT read %08h after the clear, expected a count of %0d", round, after, rows));
      if (value[0] && after[0])
        error($sformatf("round %0d: clear after a read that returned bit 0 set was ignored", round));
      if (!value[0] && !after[0])
        error($sformatf("round %0d: clear after a read that returned bit 0 clear acted", round));

      // clear what is left after the read
      if (after[0]) begin
        clear_frame_cut(32'd1);
        register_read(FRAME_CUT, after);
        if (after[0])
          error($sformatf("round %0d: FRAME_CUT read %08h after a read and a clear", round, after));
      end
      previous = {16'(rows), 16'd0};
    end

    // find the round whose report came in the cycle that served the read
    boundary = -1;
    for (int round = 0; round < RACE_ROUNDS; round++) begin
      if (!seen[round] && boundary < 0)
        boundary = round;
      if (seen[round] && boundary >= 0)
        error($sformatf("reads do not split at one offset: round %0d saw the report after round %0d missed it", round,
                        boundary));
    end
    if (boundary <= 0)
      error("the sweep did not cross the report: no read saw it, or every read did");
    else
      note($sformatf("reads saw the report up to offset %0d; at offset %0d the report and the read share a core cycle",
                     RACE_FIRST + boundary - 1, RACE_FIRST + boundary));
    end_check($sformatf("%0d rounds, the read in the report's cycle returned bit 0 clear and its clear was ignored",
                        RACE_ROUNDS));
  endtask

  // Sweep a register reset over a read of a fresh report, then clear. The clear acts when the
  // core side answered the read, whether or not reg_ack reached the host.
  task automatic check_read_cut_by_register_reset();
    bit taken;
    bit acked;
    bit acted;
    bit [31:0] value;
    bit [31:0] after;
    string handshake;
    string outcome;
    int edges;
    int ignored;
    int acked_rounds;
    int cut_short;
    real delay;
    real width;
    real first_acted;
    real last_ignored;
    realtime raise;
    realtime first_core;
    realtime pulse;
    begin_check("read_cut_by_register_reset");
    reset_block();
    ignored = 0;
    acked_rounds = 0;
    cut_short = 0;
    first_acted = 1.0e9;
    last_ignored = -1.0e9;
    for (int round = 0; round < RESET_ROUNDS; round++) begin
      delay = 1.7 + 3.3 * round;
      width = 3.0 + 8.0 * (round % 3);

      // a fresh report, not read
      cut_and_run(1, "the line of the cut frame", taken);
      if (!taken)
        break;

      // raise the read and place the pulse after it
      pick_raise(1, edges, raise, first_core);
      pulse = raise + delay;
      repeat (edges - 1) @(negedge clk_reg);
      fork
        begin
          #(pulse - $realtime);
          rst_reg_n = 1'b0;
          #(width);
          rst_reg_n = 1'b1;
        end
      join_none
      @(negedge clk_reg);
      reg_write = 1'b0;
      reg_addr = FRAME_CUT;
      reg_wdata = 32'd0;
      reg_req = 1'b1;
      acked = 1'b0;
      value = 32'd0;
      for (int waited = 0; reg_req === 1'b1; waited++) begin
        @(negedge clk_reg);
        if ($realtime > pulse) begin
          reg_req = 1'b0;
        end else if (reg_ack === 1'b1) begin
          acked = 1'b1;
          value = reg_rdata;
          reg_req = 1'b0;
        end else if (waited > HANDSHAKE_LIMIT) begin
          abort("no reg_ack for a read of FRAME_CUT");
        end
      end
      if ($realtime < pulse + width)
        #(pulse + width - $realtime);
      repeat (4) @(negedge clk_reg);
      await_ack_low(FRAME_CUT);
      if (acked && value !== 32'h0001_0001)
        error($sformatf("round %0d: FRAME_CUT read %08h, expected 00010001", round, value));

      // clear, then judge by a read
      clear_frame_cut(32'd1);
      register_read(FRAME_CUT, after);
      acted = !after[0];
      handshake = acked ? "acknowledged" : "no acknowledge";
      outcome = acted ? "acted" : "ignored";
      note($sformatf("round %0d: register reset %0.1f ns after the read was raised (%0.1f ns wide): %s, clear %s", round,
                     delay, width, handshake, outcome));
      if (acked && !acted)
        error($sformatf("round %0d: clear ignored after an acknowledged read", round));
      if (delay < REG_PERIOD / 2 - 0.1 && acted)
        error($sformatf("round %0d: clear acted after a read cut by a register reset %0.1f ns in, before its first sample",
                        round, delay));
      if (acted) begin
        if (delay < first_acted)
          first_acted = delay;
        if (!acked)
          cut_short++;
      end else begin
        ignored++;
        if (delay > last_ignored)
          last_ignored = delay;
      end
      if (acked)
        acked_rounds++;

      // clear what is left after the read
      if (after[0]) begin
        clear_frame_cut(32'd1);
        register_read(FRAME_CUT, after);
        if (after[0])
          error($sformatf("round %0d: FRAME_CUT read %08h after a read and a clear", round, after));
      end
    end
    if (last_ignored > first_acted)
      error($sformatf("a clear acted after a reset %0.1f ns into the read, and one was ignored after a reset %0.1f ns in",
                      first_acted, last_ignored));
    if (ignored == 0 || acked_rounds == 0 || cut_short == 0)
      error($sformatf("the sweep did not cross the read: %0d clears ignored, %0d reads acknowledged, %0d answered without an acknowledge",
                      ignored, acked_rounds, cut_short));
    end_check($sformatf("%0d rounds: %0d reads not taken, %0d answered without an acknowledge, %0d acknowledged",
                        RESET_ROUNDS, ignored, cut_short, acked_rounds));
  endtask

  // A driver that reads FRAME_CUT before each clear, over two cuts in a row
  task automatic check_read_before_clear();
    bit taken;
    begin_check("read_before_clear");
    reset_block();
    expect_frame_cut(32'd0, "after reset");

    // frame A, reported at its last line
    send_rows(3);
    cut_frame();
    run_lines(2, "lines 0 and 1 of frame A", taken);
    if (!taken) begin
      end_check("");
      return;
    end
    expect_frame_cut(32'd0, "before the last line of frame A");
    run_lines(1, "the last line of frame A", taken);
    if (!taken) begin
      end_check("");
      return;
    end

    // frame B, cut while frame A holds the load side
    send_rows(2);
    cut_frame();
    expect_held(200, "line 0 of frame B");
    expect_frame_cut({16'd3, 16'd1}, "with frame B cut behind frame A");
    clear_frame_cut(32'd1);
    expect_released("line 0 of frame B");
    expect_frame_cut({16'd3, 16'd0}, "after frame A's clear");
    run_lines(1, "the last line of frame B", taken);
    if (!taken) begin
      end_check("");
      return;
    end

    // frame C waits for frame B's read and clear
    send_rows(FRAME_C_ROWS);
    expect_held(200, "line 0 of frame C");
    expect_frame_cut({16'd2, 16'd1}, "after the last line of frame B");
    clear_frame_cut(32'hffff_ffff);
    expect_released("line 0 of frame C");
    expect_frame_cut({16'd2, 16'd0}, "after frame B's clear");
    wait_strips();
    end_check("each report held the next frame until it was read and cleared");
  endtask

  // A core reset clears a report that was read, and the next frame needs no clear
  task automatic check_core_reset();
    bit taken;
    int waited;
    begin_check("core_reset");
    reset_block();
    cut_and_run(2, "lines of the cut frame", taken);
    if (!taken) begin
      end_check("");
      return;
    end
    expect_frame_cut({16'd2, 16'd1}, "after the last line");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    commands_offered = commands_taken;
    words_queued = words_sent;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    strips = 0;
    commands_offered = 0;
    commands_taken = 0;
    waited = 0;
    while (fill_ready !== 1'b1) begin
      @(negedge clk_fill);
      if (++waited > READY_LIMIT)
        abort("fill_ready did not rise after the core reset");
    end
    register_write(LINE_WIDTH, 32'd8);
    expect_frame_cut(32'd0, "after a core reset");
    send_rows(FRAME_C_ROWS);
    run_lines(1, "line 0 of the frame after the core reset", taken);
    end_check("the core reset cleared FRAME_CUT and the next frame started without a clear");
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("case=%s", case_list));
    $display("frame cut bench: clk_core period %0.3f ns, checks %s", core_period, case_list);
    fork
      run_core_clock();
      command_port();
      fill_port();
      watchdog();
    join_none

    if (selected("erratum_different_counts"))
      check_erratum("erratum_different_counts", 5, 4);
    if (selected("erratum_equal_counts"))
      check_erratum("erratum_equal_counts", 5, 5);
    if (selected("blind_clear"))
      check_blind_clear();
    if (selected("read_report_race"))
      check_read_report_race();
    if (selected("read_cut_by_register_reset"))
      check_read_cut_by_register_reset();
    if (selected("read_before_clear"))
      check_read_before_clear();
    if (selected("core_reset"))
      check_core_reset();

    $display("frame cut bench: %0d checks, %0d failed, %0.0f ns", checks_run, checks_failed, $realtime);
    if (checks_run == 0)
      finish_bench($sformatf("BENCH FAIL: no check is named by +case=%s", case_list));
    else if (checks_failed != 0)
      finish_bench($sformatf("BENCH FAIL: %0d of %0d checks failed: %s", checks_failed, checks_run, failed_names));
    else
      finish_bench("BENCH PASS");
  end

endmodule
