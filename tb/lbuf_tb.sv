// lbuf top-level testbench

`timescale 1ns/1ps

module lbuf_tb;

  // sizes
  localparam int STRIP_BITS = 1152;
  localparam int STRIP_BYTES = 144;
  localparam int ROW_LIMIT = 1024;
  localparam int FRAME_LIMIT = 512;
  localparam int PLAN_LIMIT = 64;
  localparam int NO_BARRIER = 32'h7fff_ffff;
  localparam int STALL_LIMIT = 20000;

  // register offsets
  localparam bit [7:0] LINE_WIDTH = 8'h00;
  localparam bit [7:0] FRAME_ROWS = 8'h04;
  localparam bit [7:0] BORDER = 8'h08;
  localparam bit [7:0] CG_ENABLE = 8'h0C;
  localparam bit [7:0] FILL_STATUS = 8'h10;
  localparam bit [7:0] OVERFLOW = 8'h14;
  localparam bit [7:0] FRAME_CUT = 8'h18;
  localparam int CUT_COUNT_LIMIT = 65535;
  localparam int RACE_POINTS = 32;

  // line plans
  localparam int PLAN_FULL = 0;
  localparam int PLAN_PHASE = 1;
  localparam int PLAN_RUNS = 2;
  localparam int PLAN_RANDOM = 3;
  localparam int PLAN_NEAR_END = 4;
  localparam int PLAN_PAST_END = 5;
  localparam int PLAN_PHASES_THEN_NEAR = 6;
  localparam int PLAN_PHASES_THEN_MIXED = 7;
  localparam int PLAN_MIXED = 8;
  localparam int PLAN_FIXED = 9;
  localparam int PLAN_SPLIT = 10;
  localparam int PLAN_PAST_LIST = 11;

  // lane patterns
  localparam int LANES_READY = 0;
  localparam int LANES_RANDOM = 1;
  localparam int LANES_AFTER_COMMAND = 2;
  localparam int LANES_SEVEN = 3;
  localparam int LANES_SHORT = 4;
  localparam int LANES_HELD = 5;
  localparam int LANES_TOGGLE = 6;
  localparam int LANES_FRAME_END = 7;

  // random streams
  localparam int STREAM_TEST = 0;
  localparam int STREAM_FILL = 1;
  localparam int STREAM_COMMAND = 2;
  localparam int STREAM_LANE = 3;

  // ports
  logic clk_core;
  logic clk_fill;
  logic clk_reg;
  logic rst_core_n;
  logic rst_fill_n;
  logic rst_reg_n;
  logic ld_cmd_valid;
  logic ld_cmd_ready;
  logic [10:0] ld_cmd_start_px;
  logic ld_cmd_run_start;
  logic win_valid;
  logic win_ready;
  logic [STRIP_BITS-1:0] win_data;
  logic fill_valid;
  logic fill_ready;
  logic [63:0] fill_data;
  logic fill_eol;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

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
    .win_ready        (win_ready),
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

  // run options
  string test_name;
  int seed;
  real core_period;
  real fill_period;
  real reg_period;
  real core_drive;
  real fill_drive;
  real reg_drive;
  real watchdog_ns;

  // run state
  int errors;
  bit checking;
  bit finished;
  bit stop_requested;
  bit bench_ready = 1'b0;
  int cycle;
  int last_progress_cycle;
  bit [31:0] random_state [4];

  // outputs, sampled at the falling edge so that a zero-delay netlist reads as the RTL does
  logic sampled_ld_cmd_ready;
  logic sampled_win_valid;
  logic [STRIP_BITS-1:0] sampled_win_data;
  logic sampled_fill_ready;
  logic sampled_reg_ack;
  logic [31:0] sampled_reg_rdata;
  bit sampled_core_reset;
  bit sampled_fill_reset;
  bit sampled_reg_reset;

  // core clock held low by a directed check
  bit core_clock_stopped;

  // time of each clock's last rising edge
  realtime core_rise_time;
  realtime fill_rise_time;
  realtime reg_rise_time;

  // fill port
  bit [64:0] fill_queue [$];
  int fill_accepted;
  int fill_barrier;
  int fill_gap_percent;
  bit fill_flush;
  bit fill_taken;
  int fill_core_reset_edges;
  int fill_release_edges;
  int fill_hold_offs;
  int fill_ignored;
  bit overflow_bit2_possible;
  bit fill_model_deferred;
  bit [64:0] deferred_words [$];

  // command port
  bit [11:0] command_queue [$];
  realtime command_release_time;
  int command_gap_percent;
  bit command_flush;
  bit command_taken;
  int core_reset_edges;
  int core_release_edges;
  int ready_low_edges;
  int last_command_idle_cycle;

  // window bus
  int lane_mode;
  int lane_pattern;
  int lane_pattern_left;
  int lane_script_start;
  bit profile_by_frame;
  int lane_of_frame [PLAN_LIMIT];
  int gap_of_frame [PLAN_LIMIT];
  int last_stall_cycle;
  bit hold_pending;
  logic [STRIP_BITS-1:0] held_data;
  bit lane_level;
  int frame_end_delay;
  int frame_end_length;
  int frame_end_cycle;
  int frame_end_stalls;

  // register port
  int reg_release_edges;
  realtime ack_rise_time;
  logic previous_ack;
  logic previous_req;
  bit host_write;
  bit [7:0] host_address;
  bit [31:0] host_data;
  bit [31:0] host_expected;
  bit [31:0] host_mask;
  string host_what;
  bit [31:0] host_result;
  int host_posted;
  int host_served;

  // model rows, numbered without reuse and kept in a ring of ROW_LIMIT entries
  bit [63:0] row_data [ROW_LIMIT][256];
  int row_y [ROW_LIMIT];
  int row_frame [ROW_LIMIT];
  int row_index [ROW_LIMIT];
  int row_words [ROW_LIMIT];
  int row_border [ROW_LIMIT];
  int row_filled [ROW_LIMIT];
  bit row_complete [ROW_LIMIT];
  bit row_last [ROW_LIMIT];
  bit row_dropped [ROW_LIMIT];
  int row_count;
  int epoch_first_row;

  // model frames
  int frame_first [FRAME_LIMIT];
  int frame_rows [FRAME_LIMIT];
  int frame_last [FRAME_LIMIT];
  bit frame_cut [FRAME_LIMIT];
  bit frame_reported [FRAME_LIMIT];
  int frame_count;
  int epoch_first_frame;

  // model fill side
  int open_row;
  bit dropping;
  int next_y;
  int next_frame_row;
  int current_frame;
  int latched_words;
  int latched_rows;
  int latched_border;
  int short_rows;
  int long_rows;

  // model registers
  int model_line_width;
  int model_frame_rows;
  int model_border;
  int model_cg_enable;
  bit [1:0] model_overflow;
  bit model_cut_flag;
  int model_cut_count;
  bit cut_clear_posted;
  realtime cut_report_time;
  int cut_reports;

  // model load side
  int load_frame;
  int load_line;
  bit load_in_line;
  int load_next_px;
  int load_width;
  bit load_rows_missing;

  // line timing
  bit line_timed;
  bit line_measurable;
  int line_start_cycle;
  int line_strips;
  int line_runs;
  int line_width_px;
  int line_time_count;
  int line_time_figure;

  // expected strips
  logic [STRIP_BITS-1:0] expected_data [$];
  logic [STRIP_BYTES-1:0] expected_care [$];
  int expected_cycle [$];
  bit expected_run_start [$];
  bit expected_line_end [$];
  int expected_frame [$];
  int expected_line [$];
  int expected_px [$];
  int strips_checked;
  int strips_failed;
  int previous_strip_cycle;
  int previous_command_cycle;
  int back_to_back_pairs;
  int lines_completed;
  int first_strip_max;
  int first_strip_count;

  // command generator
  int generator_frame;
  int generator_line;
  int line_budget;
  int plan_of_frame [PLAN_LIMIT];
  int fixed_start [PLAN_LIMIT];
  bit fixed_flag [PLAN_LIMIT];

  // directed checks
  string check_name;
  int check_first_error;

  // reset pulses placed in time by a directed check
  localparam int PULSE_CORE = 0;
  localparam int PULSE_FILL = 1;
  localparam int PULSE_REG = 2;
  bit pulse_armed;
  int pulse_target;
  realtime pulse_time;
  real pulse_width;
  real pulse_open_delay;
  realtime pulse_assert_time;

  // draw from one random stream per process
  function automatic bit [31:0] random_word(int stream);
    bit [31:0] x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    bit [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random_word(stream) % span);
  endfunction

  // messages
  function automatic void note(string message);
    $display("[%10.3f us] %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("[%10.3f us] %s: ERROR %s", $realtime / 1000.0, test_name, message);
    if (errors == 25)
      $display("[%10.3f us] %s: further errors are counted only", $realtime / 1000.0, test_name);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    note($sformatf("%0d strips checked, %0d lines, %0d rows, %0d errors", strips_checked,
                   lines_completed, row_count, errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("lbuf_tb %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // open and close a directed check
  function automatic void check_begin(string name);
    check_name = name;
    check_first_error = errors;
    note($sformatf("CHECK %s: starts", name));
  endfunction

  function automatic void check_end();
    if (stop_requested)
      note($sformatf("CHECK %s: FAIL (run stopped)", check_name));
    else if (errors == check_first_error)
      note($sformatf("CHECK %s: PASS", check_name));
    else
      note($sformatf("CHECK %s: FAIL (%0d errors)", check_name, errors - check_first_error));
  endfunction

  // Check the rows that the bench model gave a frame, to show that a register write reached
  // the intended row. A write that missed it changes the model and the block alike, and the
  // strips still match.
  function automatic void check_frame_shape(int frame, int rows);
    int number;
    number = epoch_first_frame + frame;
    if (number >= frame_count || frame_rows[number] != rows || frame_last[number] != rows - 1)
      fail($sformatf("frame %0d was modelled with %0d rows and last row %0d, expected %0d rows",
                     frame, number < frame_count ? frame_rows[number] : 0,
                     number < frame_count ? frame_last[number] : -1, rows));
    else
      note($sformatf("frame %0d has %0d rows", frame, rows));
  endfunction

  // Stop the run from any process. The message is shown even past the error limit,
  // since it tells why the run stopped.
  function automatic void abort(string message);
    errors++;
    $display("[%10.3f us] %s: ERROR %s", $realtime / 1000.0, test_name, message);
    stop_requested = 1;
  endfunction

  task automatic stopper();
    forever begin
      @(posedge clk_reg);
      if (stop_requested)
        finish_run();
    end
  endtask

  // Rows live in a ring. The load side never reaches back further than ten rows behind the
  // fill, far less than the ring holds.
  function automatic int slot(int number);
    return number % ROW_LIMIT;
  endfunction

  // apply a register write to the model
  function automatic void model_register_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] width;
    width = data & 32'hffff_fff8;
    case (address)
      LINE_WIDTH: if (width != 0 && width <= 2048) model_line_width = int'(width);
      FRAME_ROWS: model_frame_rows = int'(data[15:0]);
      BORDER: model_border = int'(data[1:0]);
      CG_ENABLE: model_cg_enable = int'(data[2:0]);
      OVERFLOW: model_overflow &= ~data[1:0];
      FRAME_CUT: begin
        if (data[0])
          model_cut_flag = 0;
        cut_clear_posted = 0;
      end
      default: ;
    endcase
  endfunction

  function automatic bit [31:0] model_register_value(bit [7:0] address);
    case (address)
      LINE_WIDTH: return 32'(model_line_width);
      FRAME_ROWS: return 32'(model_frame_rows);
      BORDER: return 32'(model_border);
      CG_ENABLE: return 32'(model_cg_enable);
      FRAME_CUT: return (32'(model_cut_count) << 16) | 32'(model_cut_flag);
      default: return 32'd0;
    endcase
  endfunction

  // build rows from the words taken at the fill port
  function automatic void start_row();
    int number;

    // A new width ends a frame without end at the previous row. A new height alone is
    // latched below, and the frame keeps its row count.
    if (next_frame_row != 0 && latched_rows == 0 && model_line_width / 8 != latched_words) begin
      number = row_count - 1;
      row_last[slot(number)] = 1;
      frame_last[row_frame[slot(number)]] = row_index[slot(number)];
      next_frame_row = 0;
    end
    if (next_frame_row == 0 || latched_rows == 0) begin
      latched_words = model_line_width / 8;
      latched_rows = model_frame_rows;
      latched_border = model_border;
    end
    if (next_frame_row == 0) begin
      if (frame_count >= FRAME_LIMIT)
        $fatal(1, "lbuf_tb: frame table full");
      current_frame = frame_count;
      frame_first[current_frame] = row_count;
      frame_rows[current_frame] = 0;
      frame_last[current_frame] = -1;
      frame_cut[current_frame] = 0;
      frame_reported[current_frame] = 0;
      frame_count++;
    end
    number = row_count;
    row_count++;
    row_y[slot(number)] = next_y;
    row_frame[slot(number)] = current_frame;
    row_index[slot(number)] = next_frame_row;
    row_words[slot(number)] = latched_words;
    row_border[slot(number)] = latched_border;
    row_filled[slot(number)] = 0;
    row_complete[slot(number)] = 0;
    row_dropped[slot(number)] = 0;
    row_last[slot(number)] = latched_rows != 0 && next_frame_row >= latched_rows - 1;
    frame_rows[current_frame]++;
    open_row = number;
  endfunction

  function automatic void finish_row(int number);
    row_complete[slot(number)] = 1;
    open_row = -1;
    next_y++;
    if (row_last[slot(number)]) begin
      frame_last[row_frame[slot(number)]] = row_index[slot(number)];
      next_frame_row = 0;
    end else begin
      next_frame_row++;
    end
  endfunction

  function automatic void model_fill_word(bit [63:0] data, bit eol);
    int number;
    if (dropping) begin
      if (eol)
        dropping = 0;
      return;
    end
    if (open_row < 0)
      start_row();
    number = open_row;
    row_data[slot(number)][row_filled[slot(number)]] = data;
    row_filled[slot(number)]++;
    if (eol && row_filled[slot(number)] < row_words[slot(number)]) begin
      for (int w = row_filled[slot(number)]; w < row_words[slot(number)]; w++)
        row_data[slot(number)][w] = {8{data[63:56]}};
      short_rows++;
      model_overflow[1] = 1;
      finish_row(number);
    end else if (row_filled[slot(number)] == row_words[slot(number)]) begin
      finish_row(number);
      if (!eol) begin
        dropping = 1;
        long_rows++;
        model_overflow[0] = 1;
      end
    end
  endfunction

  // model the words taken while the outcome of a fill reset was unknown
  function automatic void resume_fill_model();
    bit [64:0] word;
    fill_model_deferred = 0;
    while (deferred_words.size() > 0) begin
      word = deferred_words.pop_front();
      model_fill_word(word[63:0], word[64]);
    end
  endfunction

  // drop an unfinished row
  function automatic void drop_row(int number);
    int frame;
    frame = row_frame[slot(number)];
    row_dropped[slot(number)] = 1;
    frame_rows[frame]--;
    if (row_complete[slot(number)]) begin
      row_complete[slot(number)] = 0;
      next_y--;
      if (row_last[slot(number)])
        frame_last[frame] = -1;
    end
    if (frame_rows[frame] == 0 && frame == frame_count - 1)
      frame_count--;
  endfunction

  // apply a fill reset, with the rows still in the FIFO given as flushed
  function automatic void model_fill_reset(int flushed_rows);
    int number;
    if (open_row >= 0) begin
      drop_row(open_row);
      open_row = -1;
    end
    number = row_count - 1;
    while (flushed_rows > 0 && number >= epoch_first_row) begin
      if (!row_dropped[slot(number)]) begin
        drop_row(number);
        flushed_rows--;
      end
      number--;
    end
    number = row_count - 1;
    while (number >= epoch_first_row && row_dropped[slot(number)])
      number--;
    if (number >= epoch_first_row && !row_last[slot(number)]) begin
      row_last[slot(number)] = 1;
      frame_last[row_frame[slot(number)]] = row_index[slot(number)];
      frame_cut[row_frame[slot(number)]] = 1;
    end
    dropping = 0;
    next_frame_row = 0;
    current_frame = -1;
  endfunction

  // apply a fill reset after which the cut frame holds the given number of rows
  function automatic void model_fill_reset_kept(int kept);
    int number;
    int flushed;
    number = row_count - 1;
    while (number >= epoch_first_row && (row_dropped[slot(number)] || number == open_row))
      number--;
    flushed = number >= epoch_first_row ? row_index[slot(number)] + 1 - kept : 0;
    if (flushed < 0 || flushed > 2) begin
      fail($sformatf("fill reset kept %0d rows of a frame whose last row taken was row %0d", kept,
                     row_index[slot(number)]));
      flushed = 0;
    end
    model_fill_reset(flushed);
  endfunction

  // tell whether a cut holds the first line of a frame
  function automatic bit cut_holds(int frame);
    return frame > epoch_first_frame && frame_cut[frame - 1] && model_cut_flag && !cut_clear_posted;
  endfunction

  // Report a cut frame as its last line opens, with the frame's row count.
  function automatic void report_cut(int frame);
    int rows;
    rows = frame_last[frame] + 1;
    model_cut_flag = 1;
    model_cut_count = rows < CUT_COUNT_LIMIT ? rows : CUT_COUNT_LIMIT;
    frame_reported[frame] = 1;
    cut_report_time = $realtime;
    cut_reports++;
    note($sformatf("frame %0d: last line opens, FRAME_CUT reports %0d rows", frame - epoch_first_frame,
                   model_cut_count));
  endfunction

  // tell whether a cut frame still waits for its last line
  function automatic bit cut_report_due();
    for (int frame = load_frame > epoch_first_frame ? load_frame : epoch_first_frame; frame < frame_count;
         frame++)
      if (frame_cut[frame] && !frame_reported[frame])
        return 1;
    return 0;
  endfunction

  // apply a core reset
  function automatic void model_core_reset();
    epoch_first_frame = frame_count;
    epoch_first_row = row_count;
    open_row = -1;
    dropping = 0;
    next_y = 0;
    next_frame_row = 0;
    current_frame = -1;
    latched_words = 256;
    latched_rows = 0;
    latched_border = 3;
    model_line_width = 2048;
    model_frame_rows = 0;
    model_border = 3;
    model_cg_enable = 7;
    model_overflow = 0;
    model_cut_flag = 0;
    model_cut_count = 0;
    cut_clear_posted = 0;
    overflow_bit2_possible = 0;
    expected_data.delete();
    expected_care.delete();
    expected_cycle.delete();
    expected_run_start.delete();
    expected_line_end.delete();
    expected_frame.delete();
    expected_line.delete();
    expected_px.delete();
    load_frame = frame_count;
    load_line = 0;
    load_in_line = 0;
    load_next_px = 0;
    load_width = 8;
    line_timed = 0;
    generator_frame = frame_count;
    generator_line = 0;
    command_queue.delete();
    command_flush = 1;
    ready_low_edges = 0;
    hold_pending = 0;
  endfunction

  // check the rows of a line are complete
  function automatic bit rows_ready(int frame, int line);
    int need;
    if (frame >= frame_count)
      return 0;
    if (frame_last[frame] >= 0) begin
      if (line > frame_last[frame])
        return 0;
      need = (line + 4 < frame_last[frame]) ? line + 4 : frame_last[frame];
    end else begin
      need = line + 4;
    end
    if (need >= frame_rows[frame])
      return 0;
    return row_complete[slot(frame_first[frame] + need)];
  endfunction

  // predict one strip
  function automatic void compute_strip(input int frame, input int line, input int start_px,
                                        output logic [STRIP_BITS-1:0] data,
                                        output logic [STRIP_BYTES-1:0] care);
    int first;
    int last_row;
    int width;
    int border;
    data = '0;
    care = '1;
    first = frame_first[frame];
    last_row = frame_last[frame];
    width = row_words[slot(first + line)] * 8;
    border = row_border[slot(first + line)];
    // a run start at or past the width gives a zero strip
    if (start_px >= width)
      return;
    for (int k = 0; k < 9; k++) begin
      int source;
      int number;
      bit zero_row;
      source = line + k - 4;
      zero_row = 0;
      if (source < 0) begin
        if (border[0])
          source = 0;
        else
          zero_row = 1;
      end
      if (last_row >= 0 && source > last_row) begin
        if (border[0])
          source = last_row;
        else
          zero_row = 1;
      end
      number = first + source;
      for (int c = 0; c < 16; c++) begin
        int x;
        int index;
        index = k * 16 + c;
        x = start_px - 4 + c;
        if (zero_row)
          continue;
        if (source >= frame_rows[frame] || !row_complete[slot(number)]) begin
          care[index] = 0;
          continue;
        end
        if (x < 0) begin
          if (!border[1])
            continue;
          x = 0;
        end else if (x >= width) begin
          if (!border[1])
            continue;
          x = width - 1;
        end
        data[8 * index +: 8] = row_data[slot(number)][x / 8][8 * (x % 8) +: 8];
      end
    end
  endfunction

  // time the line that has just ended
  function automatic void start_line_timing();
    int cycles;
    if (line_timed && line_measurable && line_runs == 1 && last_stall_cycle < line_start_cycle - 16
        && last_command_idle_cycle < line_start_cycle) begin
      cycles = cycle - line_start_cycle;
      line_time_count++;
      if (cycles > line_strips + 2)
        fail($sformatf("line of %0d pixels in one run of %0d strips took %0d cycles, limit %0d",
                       line_width_px, line_strips, cycles, line_strips + 2));
      if (line_width_px == 2048 && line_strips == 256 && cycles > line_time_figure)
        line_time_figure = cycles;
    end
    line_timed = 1;
    line_start_cycle = cycle;
    line_strips = 0;
    line_runs = 0;
    line_width_px = load_width;
    line_measurable = frame_last[load_frame] >= 0 && load_line + 1 <= frame_last[load_frame]
                      && load_line + 4 >= frame_last[load_frame];
  endfunction

  // predict the strip of a command
  function automatic void command_accepted(bit run_start, int field_px);
    int start;
    bit begins_run;
    bit ends_line;
    logic [STRIP_BITS-1:0] data;
    logic [STRIP_BYTES-1:0] care;
    last_progress_cycle = cycle;
    if (!load_in_line) begin
      while (load_frame < frame_count && frame_last[load_frame] >= 0
             && load_line > frame_last[load_frame]) begin
        load_frame++;
        load_line = 0;
      end
      load_rows_missing = !rows_ready(load_frame, load_line);
      if (load_line == 0 && cut_holds(load_frame))
        fail($sformatf("command for frame %0d line 0 accepted while FRAME_CUT[0] was set after a cut frame",
                       load_frame - epoch_first_frame));
      if (load_rows_missing) begin
        fail($sformatf("command for frame %0d line %0d accepted before its rows were complete",
                       load_frame - epoch_first_frame, load_line));
        load_width = 8;
      end else begin
        load_width = row_words[slot(frame_first[load_frame] + load_line)] * 8;
      end
      if (load_line == 0 && !load_rows_missing)
        note($sformatf("frame %0d: first line starts (width %0d, border %0d)",
                       load_frame - epoch_first_frame, load_width,
                       row_border[slot(frame_first[load_frame])]));
      if (!load_rows_missing && frame_cut[load_frame] && load_line == frame_last[load_frame])
        report_cut(load_frame);
      start_line_timing();
      start = field_px;
      begins_run = 1;
      load_in_line = 1;
    end else if (run_start) begin
      start = field_px;
      begins_run = 1;
    end else begin
      start = load_next_px;
      begins_run = 0;
    end
    if (load_rows_missing) begin
      data = '0;
      care = '0;
    end else begin
      compute_strip(load_frame, load_line, start, data, care);
    end
    ends_line = start + 7 >= load_width - 1;
    expected_data.push_back(data);
    expected_care.push_back(care);
    expected_cycle.push_back(cycle);
    expected_run_start.push_back(begins_run);
    expected_line_end.push_back(ends_line);
    expected_frame.push_back(load_frame - epoch_first_frame);
    expected_line.push_back(load_line);
    expected_px.push_back(start);
    load_next_px = start + 8;
    line_strips++;
    if (begins_run) begin
      line_runs++;
      ready_low_edges = 2;
    end
    if (ends_line) begin
      if (frame_last[load_frame] == load_line) begin
        frame_end_cycle = cycle;
        frame_end_delay = frame_end_stalls % 5;
      end
      load_in_line = 0;
      load_line++;
    end
  endfunction

  // compare a strip with a prediction
  function automatic bit strip_matches(logic [STRIP_BITS-1:0] data, logic [STRIP_BITS-1:0] expected,
                                       logic [STRIP_BYTES-1:0] care);
    for (int b = 0; b < STRIP_BYTES; b++)
      if (care[b] && data[8 * b +: 8] !== expected[8 * b +: 8])
        return 0;
    return 1;
  endfunction

  // check a strip
  function automatic void strip_accepted(logic [STRIP_BITS-1:0] data);
    logic [STRIP_BITS-1:0] expected;
    logic [STRIP_BYTES-1:0] care;
    int shown;
    int latency;
    last_progress_cycle = cycle;
    if (expected_data.size() == 0) begin
      fail("strip transferred with no command outstanding");
      return;
    end
    expected = expected_data.pop_front();
    care = expected_care.pop_front();
    shown = 0;
    for (int b = 0; b < STRIP_BYTES; b++) begin
      if (care[b] && data[8 * b +: 8] !== expected[8 * b +: 8]) begin
        if (shown == 0)
          strips_failed++;
        if (shown < 6 && strips_failed <= 4)
          fail($sformatf("frame %0d line %0d start %0d: row %0d column %0d expected %02h actual %02h",
                         expected_frame[0], expected_line[0], expected_px[0], b / 16, b % 16,
                         expected[8 * b +: 8], data[8 * b +: 8]));
        else if (shown == 0)
          errors++;
        shown++;
      end
    end
    if (expected_run_start[0] && last_stall_cycle < expected_cycle[0] - 16) begin
      latency = cycle - expected_cycle[0];
      first_strip_count++;
      if (latency > first_strip_max)
        first_strip_max = latency;
      if (latency > 8)
        fail($sformatf("frame %0d line %0d start %0d: first strip %0d cycles after its command, limit 8",
                       expected_frame[0], expected_line[0], expected_px[0], latency));
    end
    // Strips of commands taken at successive edges leave at successive edges while
    // win_ready stays high, unless the later one starts a run and waits for its reads.
    if (expected_cycle[0] == previous_command_cycle + 1 && !expected_run_start[0]
        && last_stall_cycle < previous_command_cycle - 16) begin
      back_to_back_pairs++;
      if (cycle != previous_strip_cycle + 1)
        fail($sformatf("frame %0d line %0d start %0d: strip %0d cycles after the one before, win_ready high throughout",
                       expected_frame[0], expected_line[0], expected_px[0], cycle - previous_strip_cycle));
    end
    previous_command_cycle = expected_cycle[0];
    previous_strip_cycle = cycle;
    if (expected_line_end[0])
      lines_completed++;
    strips_checked++;
    void'(expected_cycle.pop_front());
    void'(expected_run_start.pop_front());
    void'(expected_line_end.pop_front());
    void'(expected_frame.pop_front());
    void'(expected_line.pop_front());
    void'(expected_px.pop_front());
  endfunction

  // command plans
  function automatic void push_command(bit run_start, int start_px);
    command_queue.push_back({run_start, 11'(start_px)});
  endfunction

  function automatic int unused_start();
    return random_range(STREAM_COMMAND, 0, 2047);
  endfunction

  function automatic void plan_to_end(int start, bit flag, int width);
    int position;
    position = start;
    push_command(flag, start);
    while (position + 7 < width - 1) begin
      position += 8;
      push_command(1'b0, unused_start());
    end
  endfunction

  // plan one run, which may end the line
  function automatic bit plan_run(input int start, input bit flag, input int length, input int width,
                                  output int last);
    int position;
    position = start;
    push_command(flag, start);
    for (int i = 1; i < length && position + 7 < width - 1; i++) begin
      position += 8;
      push_command(1'b0, unused_start());
    end
    last = position;
    return position + 7 >= width - 1;
  endfunction

  function automatic void plan_runs(int line, int width);
    int lengths [12];
    int position;
    int last;
    int index;
    bit flag;
    lengths = '{1, 2, 3, 1, 4, 2, 5, 7, 1, 9, 3, 16};
    position = line % 2 == 0 ? 0 : line % 8;
    index = line * 5;
    flag = line % 2 == 0;

    // every third run moves to another phase
    while (!plan_run(position, flag, lengths[index % 12], width, last)) begin
      position = last + 8;
      if (index % 3 == 2)
        position += random_range(STREAM_COMMAND, 1, 7);
      if (position > width - 1)
        position = width - 1;
      flag = 1;
      index++;
    end
  endfunction

  function automatic void plan_random(int width);
    int position;
    int length;
    int last;
    bit flag;
    flag = random_range(STREAM_COMMAND, 0, 3) != 0;
    position = random_range(STREAM_COMMAND, 0, 1) == 0 ? 0 : random_range(STREAM_COMMAND, 0, width - 1);
    for (int runs = 0; runs < 3; runs++) begin
      length = random_range(STREAM_COMMAND, 1, 12);
      if (plan_run(position, flag, length, width, last))
        return;
      flag = 1;
      if (random_range(STREAM_COMMAND, 0, 1) == 0)
        position = last + 8;
      else
        position = random_range(STREAM_COMMAND, 0, width - 1);
    end
    plan_to_end(position, flag, width);
  endfunction

  function automatic void plan_near_end(int line, int width);
    int offsets [8];
    int near;
    int last;
    offsets = '{1, 8, 9, 2, 5, 12, 16, 3};
    near = random_range(STREAM_COMMAND, 0, 7) % width;
    if (plan_run(near, line % 3 != 1, 2, width, last))
      return;
    near = width - offsets[line % 8];
    if (near < 0)
      near = 0;
    plan_to_end(near, 1'b1, width);
  endfunction

  function automatic void plan_past_end(int line, int width);
    int last;
    if (width >= 2048) begin
      plan_runs(line, width);
      return;
    end
    if (width >= 24 && random_range(STREAM_COMMAND, 0, 1) == 0) begin
      void'(plan_run(0, 1'b1, 1, width, last));
      push_command(1'b1, random_range(STREAM_COMMAND, width, 2047));
    end else begin
      push_command(random_range(STREAM_COMMAND, 0, 1) == 0, random_range(STREAM_COMMAND, width, 2047));
    end
  endfunction

  function automatic void plan_mixed(int line, int width);
    case (random_range(STREAM_COMMAND, 0, 4))
      0: plan_to_end(random_range(STREAM_COMMAND, 0, 7) % width, line % 2 == 0, width);
      1: plan_random(width);
      2: plan_near_end(line, width);
      3: plan_past_end(line, width);
      default: plan_runs(line, width);
    endcase
  endfunction

  // plan a run to the line end whose last strip is a run start of its own
  function automatic void plan_split(int line, int width);
    int first;
    int position;
    first = line < 12 ? 0 : 4;
    position = first;
    push_command(1'b1, first);
    while (position + 8 < width - 8 + first) begin
      position += 8;
      push_command(1'b0, unused_start());
    end
    push_command(1'b1, width - 8 + first);
  endfunction

  // plan a run start at the width, 3 or 4 past it, at 2,047, or past the width after a run
  function automatic void plan_past_list(int line, int width);
    int last;
    int start;
    case (line % 5)
      0: push_command(1'b1, width);
      1: push_command(1'b1, width + 3);
      2: push_command(1'b0, width + 4);
      3: push_command(1'b1, 2047);
      default: begin
        void'(plan_run(0, 1'b1, 2, width, last));
        start = width + 1 + line % 7;
        push_command(1'b1, start > 2047 ? 2047 : start);
      end
    endcase
  endfunction

  function automatic void plan_line(int frame, int line, int width);
    int policy;
    policy = plan_of_frame[frame];
    case (policy)
      PLAN_FIXED:
        if (fixed_start[frame] >= width)
          push_command(fixed_flag[frame], fixed_start[frame]);
        else
          plan_to_end(fixed_start[frame], fixed_flag[frame], width);
      PLAN_SPLIT: plan_split(line, width);
      PLAN_PAST_LIST: plan_past_list(line, width);
      PLAN_PHASE: plan_to_end((line % 8) % width, line % 2 == 0, width);
      PLAN_RUNS: plan_runs(line, width);
      PLAN_RANDOM: plan_random(width);
      PLAN_NEAR_END: plan_near_end(line, width);
      PLAN_PAST_END: plan_past_end(line, width);
      PLAN_PHASES_THEN_NEAR:
        if (line < 8)
          plan_to_end((line % 8) % width, line % 2 == 0, width);
        else
          plan_near_end(line, width);
      PLAN_PHASES_THEN_MIXED:
        if (line < 8)
          plan_to_end((line % 8) % width, line % 2 == 0, width);
        else
          plan_mixed(line, width);
      PLAN_MIXED: plan_mixed(line, width);
      default: plan_to_end(0, 1'b1, width);
    endcase
  endfunction

  // plan each line once its rows are known
  function automatic bit next_line_known();
    while (generator_frame < frame_count && frame_last[generator_frame] >= 0
           && generator_line > frame_last[generator_frame]) begin
      generator_frame++;
      generator_line = 0;
    end
    return rows_ready(generator_frame, generator_line);
  endfunction

  task automatic generator();
    int relative;
    int centre;
    forever begin
      @(posedge clk_core);
      #(core_drive / 2);
      if (line_budget > 0 && command_queue.size() < 64 && next_line_known()) begin
        relative = generator_frame - epoch_first_frame;
        centre = frame_first[generator_frame] + generator_line;
        plan_line(relative < PLAN_LIMIT ? relative : PLAN_LIMIT - 1, generator_line,
                  row_words[slot(centre)] * 8);
        generator_line++;
        line_budget--;
      end
    end
  endtask

  // clocks
  task automatic clock_core();
    real high;
    high = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period - high);
      while (core_clock_stopped)
        #(core_period);
      core_rise_time = $realtime;
      clk_core = 1;
      #(high) clk_core = 0;
    end
  endtask

  task automatic clock_fill();
    #(1.3 + (seed % 5) * 0.7);
    forever begin
      #(fill_period / 2);
      fill_rise_time = $realtime;
      clk_fill = 1;
      #(fill_period / 2) clk_fill = 0;
    end
  endtask

  task automatic clock_reg();
    #(2.9 + (seed % 3) * 1.9);
    forever begin
      #(reg_period / 2);
      reg_rise_time = $realtime;
      clk_reg = 1;
      #(reg_period / 2) clk_reg = 0;
    end
  endtask

  // Fail an output that moves away from a rising edge of its clock, outside the asynchronous
  // assertion of its reset. A sample at the falling edge alone would miss such a change.
  always @(ld_cmd_ready or win_valid or win_data)
    if (checking && rst_core_n === 1'b1 && $realtime != core_rise_time)
      fail("ld_cmd_ready, win_valid or win_data changed away from a rising edge of clk_core");

  always @(fill_ready)
    if (checking && rst_fill_n === 1'b1 && rst_core_n === 1'b1 && $realtime != fill_rise_time)
      fail("fill_ready changed away from a rising edge of clk_fill");

  always @(reg_ack or reg_rdata)
    if (checking && rst_reg_n === 1'b1 && $realtime != reg_rise_time)
      fail("reg_ack or reg_rdata changed away from a rising edge of clk_reg");

  // sample each reset with the outputs, so that a reset asserted between a sample and the
  // next edge is judged from the following sample
  always @(negedge clk_core) begin
    sampled_ld_cmd_ready = ld_cmd_ready;
    sampled_win_valid = win_valid;
    sampled_win_data = win_data;
    sampled_core_reset = rst_core_n !== 1'b1;
  end

  always @(negedge clk_fill) begin
    sampled_fill_ready = fill_ready;
    sampled_fill_reset = rst_fill_n !== 1'b1;
  end

  always @(negedge clk_reg) begin
    sampled_reg_ack = reg_ack;
    sampled_reg_rdata = reg_rdata;
    sampled_reg_reset = rst_reg_n !== 1'b1;
  end

  // check the core ports at an edge
  function automatic void core_edge();
    cycle++;
    if (rst_core_n !== 1'b1) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 8)
        core_release_edges++;
    end
    command_taken = 0;
    if (!checking)
      return;

    // check the two synchronizer edges after the reset pin rises
    if (core_release_edges inside {[1:2]} && sampled_ld_cmd_ready !== 1'b0)
      fail($sformatf("ld_cmd_ready high at edge %0d after rst_core_n rose", core_release_edges));
    if (core_reset_edges >= 1) begin
      if (sampled_core_reset && sampled_ld_cmd_ready !== 1'b0)
        fail("ld_cmd_ready not low during core reset");
      if (sampled_core_reset && sampled_win_valid !== 1'b0)
        fail("win_valid not low during core reset");
      hold_pending = 0;
      ready_low_edges = 0;
      return;
    end
    if ($isunknown(sampled_ld_cmd_ready) || $isunknown(sampled_win_valid))
      fail("ld_cmd_ready or win_valid unknown");
    if (win_ready !== 1'b1)
      last_stall_cycle = cycle;
    if (ld_cmd_valid !== 1'b1)
      last_command_idle_cycle = cycle;

    // check a stalled strip holds
    if (hold_pending && (sampled_win_valid !== 1'b1 || sampled_win_data !== held_data))
      fail("win_valid or win_data changed while the strip waited for win_ready");
    hold_pending = sampled_win_valid === 1'b1 && win_ready !== 1'b1;
    held_data = sampled_win_data;

    // take a strip
    if (sampled_win_valid === 1'b1 && win_ready === 1'b1)
      strip_accepted(sampled_win_data);

    // check the two cycles after a run start
    if (ready_low_edges > 0) begin
      if (sampled_ld_cmd_ready === 1'b1)
        fail("ld_cmd_ready high within two cycles after a run start");
      ready_low_edges--;
    end

    // take a command
    if (ld_cmd_valid === 1'b1 && sampled_ld_cmd_ready === 1'b1) begin
      command_taken = 1;
      if (!command_flush && command_queue.size() > 0)
        void'(command_queue.pop_front());
      command_accepted(ld_cmd_run_start, int'(ld_cmd_start_px));
    end
  endfunction

  function automatic void drive_commands();
    if (command_flush) begin
      ld_cmd_valid = 0;
      command_flush = 0;
    end
    if (ld_cmd_valid !== 1'b1 || command_taken) begin
      if (command_queue.size() > 0 && $realtime >= command_release_time
          && random_range(STREAM_COMMAND, 0, 99) >= command_gap_percent) begin
        ld_cmd_valid = 1;
        {ld_cmd_run_start, ld_cmd_start_px} = command_queue[0];
      end else begin
        ld_cmd_valid = 0;
        ld_cmd_run_start = random_word(STREAM_COMMAND) % 2 == 1;
        ld_cmd_start_px = 11'(random_word(STREAM_COMMAND));
      end
    end
  endfunction

  function automatic void drive_lanes();
    int choice;
    int step;
    if (lane_mode == LANES_READY) begin
      win_ready = 1;
      return;
    end

    // level set by the run
    if (lane_mode == LANES_HELD) begin
      win_ready = lane_level;
      return;
    end

    if (lane_mode == LANES_TOGGLE) begin
      win_ready = !win_ready;
      return;
    end

    // low for a while, starting a few edges after the command that ends a frame
    if (lane_mode == LANES_FRAME_END) begin
      step = cycle - frame_end_cycle - frame_end_delay;
      if (frame_end_cycle >= 0 && step == 0)
        frame_end_stalls++;
      win_ready = frame_end_cycle < 0 || step < 0 || step >= frame_end_length;
      return;
    end

    // low for ten edges after an accepted command, one high, four low, then wait for the next
    if (lane_mode == LANES_AFTER_COMMAND) begin
      if (lane_script_start < 0 && command_taken)
        lane_script_start = cycle;
      step = cycle + 1 - lane_script_start;
      if (lane_script_start < 0 || step > 15) begin
        lane_script_start = -1;
        win_ready = 1;
      end else begin
        win_ready = step == 11;
      end
      return;
    end

    // three edges high, four low
    if (lane_mode == LANES_SEVEN) begin
      win_ready = (cycle + 1) % 7 < 3;
      return;
    end

    // stalls of one to eight edges
    if (lane_mode == LANES_SHORT) begin
      if (lane_pattern_left > 0) begin
        lane_pattern_left--;
        win_ready = 0;
      end else if (random_range(STREAM_LANE, 0, 3) == 0) begin
        lane_pattern_left = random_range(STREAM_LANE, 0, 7);
        win_ready = 0;
      end else begin
        win_ready = 1;
      end
      return;
    end
    if (lane_pattern_left <= 0) begin
      choice = random_range(STREAM_LANE, 0, 99);
      if (choice < 25)
        lane_pattern = 0;
      else if (choice < 50)
        lane_pattern = 1;
      else if (choice < 65)
        lane_pattern = 2;
      else if (choice < 85)
        lane_pattern = 3;
      else
        lane_pattern = 4;
      lane_pattern_left = lane_pattern == 4 ? random_range(STREAM_LANE, 20, 150)
                                            : random_range(STREAM_LANE, 10, 60);
    end
    lane_pattern_left--;
    case (lane_pattern)
      0: win_ready = 1;
      1: win_ready = random_range(STREAM_LANE, 0, 99) >= 30;
      2: win_ready = random_range(STREAM_LANE, 0, 99) >= 70;
      3: win_ready = !win_ready;
      default: win_ready = 0;
    endcase
  endfunction

  task automatic core_port();
    int relative;
    forever begin
      @(posedge clk_core);
      core_edge();

      // follow the stimulus of the frame being loaded
      if (profile_by_frame) begin
        relative = load_frame - epoch_first_frame;
        if (relative > PLAN_LIMIT - 1)
          relative = PLAN_LIMIT - 1;
        lane_mode = lane_of_frame[relative];
        command_gap_percent = gap_of_frame[relative];
        fill_gap_percent = gap_of_frame[relative];
      end
      #(core_drive);
      drive_commands();
      drive_lanes();
    end
  endtask

  // check the fill port at an edge
  function automatic void fill_edge();
    bit in_reset;
    if (rst_core_n !== 1'b1)
      fill_core_reset_edges++;
    else
      fill_core_reset_edges = 0;
    in_reset = rst_fill_n !== 1'b1 || rst_core_n !== 1'b1;
    if (in_reset)
      fill_release_edges = 0;
    else if (fill_release_edges < 8)
      fill_release_edges++;
    fill_taken = 0;
    if (!checking)
      return;

    // Count from the later of the two pins, since either one resets the FIFO.
    if (fill_release_edges inside {[1:2]} && sampled_fill_ready !== 1'b0)
      fail($sformatf("fill_ready high at edge %0d after the fill and core resets ended", fill_release_edges));
    if ((sampled_fill_reset || fill_core_reset_edges >= 3) && sampled_fill_ready !== 1'b0)
      fail("fill_ready not low during reset");
    if (!in_reset && $isunknown(sampled_fill_ready))
      fail("fill_ready unknown");
    if (fill_valid === 1'b1 && sampled_fill_ready === 1'b1) begin
      fill_taken = 1;
      last_progress_cycle = cycle;
      if (fill_flush || in_reset) begin
        fill_ignored++;
      end else begin
        void'(fill_queue.pop_front());
        fill_accepted++;
        if (fill_model_deferred)
          deferred_words.push_back({fill_eol, fill_data});
        else
          model_fill_word(fill_data, fill_eol);
      end
    end else if (fill_valid === 1'b1 && !in_reset) begin
      fill_hold_offs++;
      overflow_bit2_possible = 1;
    end
  endfunction

  function automatic void drive_fill();
    if (fill_flush) begin
      fill_valid = 0;
      fill_flush = 0;
    end
    if (fill_valid !== 1'b1 || fill_taken) begin
      if (fill_queue.size() > 0 && fill_accepted < fill_barrier
          && random_range(STREAM_FILL, 0, 99) >= fill_gap_percent) begin
        fill_valid = 1;
        {fill_eol, fill_data} = fill_queue[0];
      end else begin
        fill_valid = 0;
        fill_data = {random_word(STREAM_FILL), random_word(STREAM_FILL)};
        fill_eol = random_word(STREAM_FILL) % 2 == 1;
      end
    end
  endfunction

  task automatic fill_port();
    forever begin
      @(posedge clk_fill);
      fill_edge();
      #(fill_drive);
      drive_fill();
    end
  endtask

  // check the register port at an edge
  function automatic void register_edge();
    if (rst_reg_n !== 1'b1)
      reg_release_edges = 0;
    else if (reg_release_edges < 8)
      reg_release_edges++;
    if (checking) begin
      if (sampled_reg_reset && sampled_reg_ack !== 1'b0)
        fail("reg_ack not low during register reset");
      if (reg_release_edges inside {[1:2]} && sampled_reg_ack !== 1'b0)
        fail($sformatf("reg_ack high at edge %0d after rst_reg_n rose", reg_release_edges));
      if (!sampled_reg_reset && ($isunknown(sampled_reg_ack) || $isunknown(sampled_reg_rdata)))
        fail("reg_ack or reg_rdata unknown");
      if (sampled_reg_ack === 1'b0 && sampled_reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata %08h without an acknowledge", sampled_reg_rdata));
      if (sampled_reg_ack === 1'b1 && previous_ack === 1'b0) begin
        ack_rise_time = $realtime - reg_period;
        if (previous_req !== 1'b1)
          fail("reg_ack raised without a request");
      end
    end
    previous_ack = sampled_reg_ack;
    previous_req = reg_req;
  endfunction

  task automatic register_monitor();
    forever begin
      @(posedge clk_reg);
      register_edge();
    end
  endtask

  // Pulse one reset at the time a directed check has set, and open the fill barrier a set time
  // after the assertion when asked, so that a word can follow the pulse closely.
  task automatic reset_pulser();
    real open_at;
    forever begin
      wait (pulse_armed);
      if (pulse_time > $realtime)
        #(pulse_time - $realtime);
      pulse_assert_time = $realtime;
      case (pulse_target)
        PULSE_CORE: begin
          rst_core_n = 0;
          model_core_reset();
          line_budget = 0;
          flush_fill();
        end
        PULSE_FILL: begin
          rst_fill_n = 0;
          model_fill_reset(0);
        end
        default: rst_reg_n = 0;
      endcase
      open_at = pulse_open_delay;
      if (open_at >= 0.0 && open_at < pulse_width) begin
        #(open_at);
        fill_barrier = NO_BARRIER;
        #(pulse_width - open_at);
      end else begin
        #(pulse_width);
      end
      case (pulse_target)
        PULSE_CORE: rst_core_n = 1;
        PULSE_FILL: rst_fill_n = 1;
        default: rst_reg_n = 1;
      endcase
      if (open_at >= pulse_width) begin
        #(open_at - pulse_width);
        fill_barrier = NO_BARRIER;
      end
      pulse_armed = 0;
    end
  endtask

  task automatic arm_pulse(int target, realtime at, real width, real open_delay);
    pulse_target = target;
    pulse_time = at;
    pulse_width = width;
    pulse_open_delay = open_delay;
    pulse_armed = 1;
  endtask

  // watchdog
  task automatic watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    finish_run();
  endtask

  // register host
  task automatic reg_raise(bit write, bit [7:0] address, bit [31:0] data);
    @(posedge clk_reg);
    #(reg_drive);
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  task automatic reg_await_ack(output bit seen, output bit [31:0] data, input int limit);
    seen = 0;
    data = 0;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk_reg);
      if (sampled_reg_ack === 1'b1) begin
        seen = 1;
        data = sampled_reg_rdata;
        return;
      end
    end
  endtask

  task automatic reg_drop(bit wait_low);
    #(reg_drive);
    reg_req = 0;
    reg_write = random_word(STREAM_TEST) % 2 == 1;
    reg_addr = 8'(random_word(STREAM_TEST));
    reg_wdata = random_word(STREAM_TEST);
    if (!wait_low)
      return;
    for (int i = 0; i < 400; i++) begin
      @(posedge clk_reg);
      if (sampled_reg_ack === 1'b0)
        return;
    end
    abort("reg_ack did not fall after reg_req fell");
  endtask

  // One process performs every posted access, which keeps each call site small.
  task automatic register_host();
    bit seen;
    bit [31:0] data;
    forever begin
      @(posedge clk_reg);
      if (host_served == host_posted)
        continue;
      #(reg_drive);
      reg_req = 1;
      reg_write = host_write;
      reg_addr = host_address;
      reg_wdata = host_data;
      reg_await_ack(seen, data, 800);
      if (!seen) begin
        abort($sformatf("no acknowledge for %s of offset %02h", host_write ? "write" : "read",
                        host_address));
        host_served = host_posted;
        continue;
      end
      if (host_write) begin
        model_register_write(host_address, host_data);
        if (data !== 32'd0)
          fail($sformatf("reg_rdata %08h during a write acknowledge", data));
      end else if ((data & host_mask) !== (host_expected & host_mask)) begin
        fail($sformatf("%s: offset %02h read %08h, expected %08h (mask %08h)", host_what,
                       host_address, data, host_expected, host_mask));
      end
      host_result = data;
      reg_drop(1);
      host_served++;
    end
  endtask

  task automatic reg_post(bit write, bit [7:0] address, bit [31:0] data, bit [31:0] expected,
                          bit [31:0] mask, string what);
    host_write = write;
    host_address = address;
    host_data = data;
    host_expected = expected;
    host_mask = mask;
    host_what = what;
    if (write && address == FRAME_CUT && data[0])
      cut_clear_posted = 1;
    host_posted++;
    while (host_served != host_posted && !stop_requested)
      @(posedge clk_reg);
  endtask

  task automatic reg_write_value(bit [7:0] address, bit [31:0] data);
    reg_post(1, address, data, 0, 0, "");
  endtask

  task automatic reg_read_value(input bit [7:0] address, output bit [31:0] data);
    reg_post(0, address, 0, 0, 0, "");
    data = host_result;
  endtask

  task automatic reg_expect(bit [7:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    reg_post(0, address, 0, expected, mask, what);
  endtask

  task automatic expect_configuration(string what);
    reg_expect(LINE_WIDTH, model_register_value(LINE_WIDTH), 32'hffff_ffff, what);
    reg_expect(FRAME_ROWS, model_register_value(FRAME_ROWS), 32'hffff_ffff, what);
    reg_expect(BORDER, model_register_value(BORDER), 32'hffff_ffff, what);
    reg_expect(CG_ENABLE, model_register_value(CG_ENABLE), 32'hffff_ffff, what);
  endtask

  task automatic configure(int width, int rows, int border);
    reg_write_value(LINE_WIDTH, 32'(width));
    reg_write_value(FRAME_ROWS, 32'(rows));
    reg_write_value(BORDER, 32'(border));
  endtask

  // Wait until the load side opens the last line of the next cut frame, which reports it. A
  // report waits while an earlier one is still set.
  task automatic await_cut_report(string what);
    last_progress_cycle = cycle;
    while (!model_cut_flag && cut_report_due() && !stop_requested) begin
      @(posedge clk_core);
      check_progress($sformatf("the last line of the cut frame (%s)", what));
    end
  endtask

  // compare FRAME_CUT with the model
  task automatic check_frame_cut(string what);
    bit [31:0] data;
    await_cut_report(what);
    repeat (4) @(posedge clk_reg);
    reg_read_value(FRAME_CUT, data);
    if (data !== model_register_value(FRAME_CUT))
      fail($sformatf("%s: FRAME_CUT read %08h, expected %08h", what, data, model_register_value(FRAME_CUT)));
    else
      note($sformatf("%s: FRAME_CUT %08h", what, data));
  endtask

  task automatic clear_frame_cut(string what);
    reg_write_value(FRAME_CUT, 1);
    reg_expect(FRAME_CUT, model_register_value(FRAME_CUT), 32'hffff_ffff, what);
  endtask

  // pulse the fill reset with the rows still in the FIFO given as flushed
  task automatic pulse_fill_reset(int flushed_rows);
    @(posedge clk_fill);
    #(fill_drive / 2);
    rst_fill_n = 0;
    model_fill_reset(flushed_rows);
    repeat (4) @(posedge clk_fill);
    #(fill_drive / 2);
    rst_fill_n = 1;
  endtask

  // poll FILL_STATUS until every bank holds a complete row
  task automatic wait_banks_full(string what);
    bit [31:0] status;
    int polls;
    status = 0;
    polls = 0;
    while (status[3:0] != 10 && !stop_requested) begin
      repeat (10) @(posedge clk_reg);
      reg_read_value(FILL_STATUS, status);
      polls++;
      if (polls > 400)
        abort($sformatf("the banks did not fill before %s", what));
    end
  endtask

  // check the FILL_STATUS fields
  task automatic check_fill_status_range(string what);
    bit [31:0] data;
    reg_read_value(FILL_STATUS, data);
    if (data[3:0] > 10 || data[11:8] > 8 || data[19:16] > 9 || (data & 32'hfff0_f0f0) != 0)
      fail($sformatf("%s: FILL_STATUS %08h out of range", what, data));
  endtask

  // fill stream
  function automatic int stream_position();
    return fill_accepted + fill_queue.size();
  endfunction

  // Loops run on the queue size, which keeps the compiled bench small.
  function automatic void queue_words(int count, int eol_at);
    bit [63:0] data;
    int first;
    first = fill_queue.size();
    while (fill_queue.size() < first + count) begin
      data = {random_word(STREAM_FILL), random_word(STREAM_FILL)};
      fill_queue.push_back({fill_queue.size() - first == eol_at, data});
    end
  endfunction

  function automatic void queue_rows(int rows, int words);
    int first;
    first = fill_queue.size();
    while (fill_queue.size() < first + rows * words)
      queue_words(words, words - 1);
  endfunction

  function automatic void flush_fill();
    fill_queue.delete();
    fill_flush = 1;
  endfunction

  // waits
  function automatic string state_summary();
    string load;
    string ports;
    string fill;
    load = $sformatf("load frame %0d line %0d%s, %0d commands queued, %0d strips due",
                     load_frame - epoch_first_frame, load_line, load_in_line ? " started" : "",
                     command_queue.size(), expected_data.size());
    ports = $sformatf("ld_cmd_valid %b ld_cmd_ready %b win_valid %b fill_valid %b fill_ready %b",
                      ld_cmd_valid, sampled_ld_cmd_ready, sampled_win_valid, fill_valid, sampled_fill_ready);
    fill = $sformatf("fill word %0d of %0d, barrier %0d, %0d frames, %0d rows", fill_accepted,
                     stream_position(), fill_barrier == NO_BARRIER ? -1 : fill_barrier,
                     frame_count - epoch_first_frame, row_count - epoch_first_row);
    return {load, ", ", ports, ", ", fill};
  endfunction

  task automatic check_progress(string what);
    if (cycle - last_progress_cycle > STALL_LIMIT)
      abort($sformatf("no progress while waiting for %s: %s", what, state_summary()));
  endtask

  task automatic wait_words(int count, string what);
    last_progress_cycle = cycle;
    while (fill_accepted < count && !stop_requested) begin
      @(posedge clk_core);
      check_progress(what);
    end
  endtask

  function automatic bit line_reached(int frame, int line);
    int relative;
    relative = load_frame - epoch_first_frame;
    if (relative != frame)
      return relative > frame;
    return load_line > line || (load_line == line && load_in_line);
  endfunction

  task automatic wait_line(int frame, int line);
    last_progress_cycle = cycle;
    while (!line_reached(frame, line) && !stop_requested) begin
      @(posedge clk_core);
      check_progress($sformatf("frame %0d line %0d", frame, line));
    end
  endtask

  task automatic wait_lines_completed(int count);
    last_progress_cycle = cycle;
    while (lines_completed < count && !stop_requested) begin
      @(posedge clk_core);
      check_progress($sformatf("%0d completed lines", count));
    end
  endtask

  // wait for the last strip
  task automatic wait_drained(string what);
    int quiet;
    quiet = 0;
    last_progress_cycle = cycle;
    while (quiet < 40 && !stop_requested) begin
      @(posedge clk_core);
      if (line_budget == 0 && command_queue.size() == 0 && ld_cmd_valid !== 1'b1 && expected_data.size() == 0)
        quiet++;
      else
        quiet = 0;
      check_progress(what);
    end
  endtask

  task automatic wait_fill_idle(string what);
    last_progress_cycle = cycle;
    while ((fill_queue.size() > 0 || fill_valid === 1'b1) && !stop_requested) begin
      @(posedge clk_core);
      check_progress(what);
    end
  endtask

  // Hold the fill nine words into a frame while the next one is configured, so that the
  // write lands between two latch points whatever the FIFO holds.
  task automatic configure_in_window(int frame_start, int width, int rows, int border);
    fill_barrier = frame_start + 9;
    wait_words(frame_start + 9, "the start of a frame");
    configure(width, rows, border);
    fill_barrier = NO_BARRIER;
  endtask

  // Hold the fill before the next frame until every earlier word has left the FIFO, then
  // configure. The rows before have latched by then and the next has not, however far ahead
  // the fill runs.
  task automatic configure_at_frame_start(int width, int rows, int border);
    fill_barrier = stream_position();
    wait_words(fill_barrier, "the end of a frame");
    wait_fifo_empty();
    configure(width, rows, border);
    fill_barrier = NO_BARRIER;
  endtask

  // poll the FIFO level until every word taken at the port has been popped
  task automatic wait_fifo_empty();
    bit [31:0] status;
    int polls;
    status = 32'hffff_ffff;
    polls = 0;
    while (status[11:8] != 0 && !stop_requested) begin
      repeat (10) @(posedge clk_reg);
      reg_read_value(FILL_STATUS, status);
      polls++;
      if (polls > 400)
        abort("the FIFO did not drain");
    end
  endtask

  // release the resets
  task automatic release_resets();
    repeat (8) @(posedge clk_reg);
    checking = 1;
    repeat (2) @(posedge clk_reg);
    @(posedge clk_reg);
    #(reg_drive / 2);
    rst_reg_n = 1;
    @(posedge clk_fill);
    #(fill_drive / 2);
    rst_fill_n = 1;
    @(posedge clk_core);
    #(core_drive / 2);
    rst_core_n = 1;
    repeat (4) @(posedge clk_reg);
    note("resets released");
  endtask

  // assert the core reset alone
  task automatic assert_core_reset();
    @(posedge clk_core);
    #(core_drive / 2);
    rst_core_n = 0;
    model_core_reset();
    line_budget = 0;
    flush_fill();
    for (int f = 0; f < PLAN_LIMIT; f++)
      plan_of_frame[f] = PLAN_FULL;
  endtask

  task automatic release_core_reset();
    @(posedge clk_core);
    #(core_drive / 2);
    rst_core_n = 1;
  endtask

  task automatic print_first_strip_figure();
    if (first_strip_count == 0) begin
      fail("no first strip measured without backpressure");
      return;
    end
    note($sformatf("first strip latency measured on %0d run starts", first_strip_count));
    $display("FIGURE first_strip_cycles %0d", first_strip_max);
  endtask

  // tell whether a row has been released
  function automatic bit row_released(int number);
    int frame;
    int needed;
    frame = row_frame[slot(number)];
    if (frame < load_frame)
      return 1;
    if (frame > load_frame)
      return 0;
    needed = row_index[slot(number)] + 4;
    if (frame_last[frame] >= 0 && needed > frame_last[frame])
      needed = frame_last[frame];
    return load_line > needed;
  endfunction

  // predict FILL_STATUS at rest
  function automatic void expected_fill_status(output bit known, output bit [31:0] value);
    int held;
    known = !load_in_line && open_row < 0 && !dropping && fill_queue.size() == 0;
    held = 0;
    value = 0;

    // Leave a run whose rows have wrapped around the ring unpredicted.
    if (row_count - epoch_first_row > ROW_LIMIT) begin
      known = 0;
      return;
    end
    for (int number = epoch_first_row; number < row_count; number++) begin
      if (row_dropped[slot(number)])
        continue;
      if (!row_complete[slot(number)])
        known = 0;
      if (!row_released(number))
        held++;

      // A row whose bank still holds an unreleased row waits in the FIFO.
      for (int previous = number - 1; previous >= epoch_first_row; previous--) begin
        if (!row_dropped[slot(previous)] && row_y[slot(previous)] == row_y[slot(number)] - 10) begin
          if (!row_released(previous))
            known = 0;
          break;
        end
      end
    end
    value = 32'(held) | (32'(next_y % 10) << 16);
  endfunction

  task automatic final_checks();
    bit known;
    bit [31:0] status;
    if (command_queue.size() != 0 || expected_data.size() != 0 || line_budget != 0)
      fail($sformatf("run ended with %0d commands, %0d strips and %0d lines outstanding",
                     command_queue.size(), expected_data.size(), line_budget));

    // check status and flags at rest
    repeat (40) @(posedge clk_core);
    expected_fill_status(known, status);
    if (known)
      reg_expect(FILL_STATUS, status, 32'hffff_ffff, "FILL_STATUS at the end");
    else
      note("FILL_STATUS not predicted at the end, rows still wait for a bank or have left the row ring");
    reg_expect(OVERFLOW, 32'(model_overflow), overflow_bit2_possible ? 32'hffff_fffb : 32'hffff_ffff,
               "OVERFLOW at the end");
    note($sformatf("front end held off in %0d fill cycles, %0d words taken in reset", fill_hold_offs,
                   fill_ignored));
  endtask

  // Follow one access on the register port while a placed reset pulse may interrupt it. The
  // host drops reg_req at the first edge after a register reset asserts, as a host that sees
  // the reset would, so that an interrupted access is not served after the reset.
  task automatic access_through_pulse(input realtime raised, output bit seen, output bit [31:0] data);
    seen = 0;
    data = 0;
    for (int i = 0; i < 80 && !stop_requested; i++) begin
      @(posedge clk_reg);
      if (reg_req === 1'b1 && pulse_target == PULSE_REG && pulse_assert_time > raised) begin
        #(reg_drive);
        reg_req = 0;
      end else if (reg_req === 1'b1 && sampled_reg_ack === 1'b1) begin
        seen = 1;
        data = sampled_reg_rdata;
        #(reg_drive);
        reg_req = 0;
      end
      if (i > 4 && !pulse_armed && reg_req !== 1'b1 && sampled_reg_ack !== 1'b1)
        return;
    end
    abort("a register access across a reset pulse did not finish");
  endtask

  // Sweep a short register reset over a write of LINE_WIDTH 1,536 over 1,024, from the raise of
  // reg_req to past reg_ack, then read every register.
  task automatic check_register_reset_write();
    realtime raised;
    real delay;
    bit seen;
    bit [31:0] data;
    int applied;
    int kept;
    check_begin("register reset in each cycle of a LINE_WIDTH write");
    reg_write_value(FRAME_ROWS, 37);
    reg_write_value(BORDER, 1);
    reg_write_value(CG_ENABLE, 6);
    applied = 0;
    kept = 0;
    for (int round = 0; round < 56 && !stop_requested; round++) begin
      reg_write_value(LINE_WIDTH, 1024);
      repeat (4) @(posedge clk_reg);

      // raise the write and place the pulse after it
      delay = 2.9 * round;
      @(posedge clk_reg);
      raised = $realtime;
      arm_pulse(PULSE_REG, raised + reg_drive + delay, 3.0 + 8.0 * (round % 3), -1.0);
      #(reg_drive);
      reg_req = 1;
      reg_write = 1;
      reg_addr = LINE_WIDTH;
      reg_wdata = 1536;
      access_through_pulse(raised, seen, data);
      repeat (4) @(posedge clk_reg);

      // read back the register written and all the others
      reg_read_value(LINE_WIDTH, data);
      if (data == 32'd1536) begin
        applied++;
      end else if (data == 32'd1024) begin
        kept++;
      end else begin
        fail($sformatf("LINE_WIDTH read %08h after a register reset %0.1f ns into a write of 1,536 over 1,024",
                       data, delay));
        data = 1024;
      end
      if (seen && data != 32'd1536)
        fail($sformatf("LINE_WIDTH write acknowledged before a register reset %0.1f ns in, but not applied", delay));
      if (delay < reg_period - reg_drive && data != 32'd1024)
        fail($sformatf("LINE_WIDTH write applied though the register reset came %0.1f ns in, before its first sample",
                       delay));
      model_line_width = int'(data);
      expect_configuration($sformatf("registers after a register reset %0.1f ns into a write", delay));
      reg_expect(FILL_STATUS, 0, 32'hffff_ffff, "FILL_STATUS after an interrupted write");
      reg_expect(OVERFLOW, 32'(model_overflow), 32'hffff_ffff, "OVERFLOW after an interrupted write");
      reg_expect(FRAME_CUT, model_register_value(FRAME_CUT), 32'hffff_ffff, "FRAME_CUT after an interrupted write");
    end
    note($sformatf("write applied in %0d rounds, not applied in %0d", applied, kept));
    if (applied == 0 || kept == 0)
      fail("the register reset sweep did not cross the write");
    check_end();
  endtask

  // Sweep a short register reset over a clear of OVERFLOW[1], and let a short row set the bit
  // again 20 ns after the reset asserts, which is after the clear if it was taken. The
  // interrupted clear must not take the new event.
  task automatic check_register_reset_clear();
    realtime raised;
    real delay;
    bit seen;
    bit [31:0] data;
    int start;
    check_begin("register reset in each cycle of an OVERFLOW clear");
    configure(16, 1, 3);
    queue_words(1, 0);
    line_budget += 1;
    wait_drained("the first short row");
    reg_expect(OVERFLOW, 2, 32'hffff_ffff, "OVERFLOW after the first short row");
    for (int round = 0; round < 56 && !stop_requested; round++) begin
      repeat (4) @(posedge clk_reg);

      // hold the next short row until the pulse
      start = stream_position();
      fill_barrier = start;
      queue_words(1, 0);
      line_budget += 1;

      // raise the clear and place the pulse after it
      delay = 2.9 * round;
      @(posedge clk_reg);
      raised = $realtime;
      arm_pulse(PULSE_REG, raised + reg_drive + delay, 3.0 + 8.0 * (round % 3), 2.0 * fill_period);
      #(reg_drive);
      reg_req = 1;
      reg_write = 1;
      reg_addr = OVERFLOW;
      reg_wdata = 2;
      access_through_pulse(raised, seen, data);
      wait_drained("the short row after the register reset");
      repeat (10) @(posedge clk_core);
      reg_expect(OVERFLOW, 2, 32'hffff_ffff,
                 $sformatf("OVERFLOW after a register reset %0.1f ns into its clear and a new short row", delay));
    end
    reg_write_value(OVERFLOW, 7);
    check_end();
  endtask

  // Sweep a short core reset over a read of LINE_WIDTH 1,024, from the raise of reg_req to
  // reg_ack. The read returns the value before the reset or the reset value, and the port
  // goes on working.
  task automatic check_core_reset_read();
    realtime raised;
    real delay;
    bit seen;
    bit [31:0] data;
    int old_reads;
    int reset_reads;
    check_begin("core reset in each cycle of a LINE_WIDTH read");
    old_reads = 0;
    reset_reads = 0;
    for (int round = 0; round < 52 && !stop_requested; round++) begin
      reg_write_value(LINE_WIDTH, 1024);
      repeat (4) @(posedge clk_reg);

      // raise the read and place the pulse after it
      delay = 2.9 * round;
      @(posedge clk_reg);
      raised = $realtime;
      arm_pulse(PULSE_CORE, raised + reg_drive + delay, 2.0 + 5.0 * (round % 4), -1.0);
      #(reg_drive);
      reg_req = 1;
      reg_write = 0;
      reg_addr = LINE_WIDTH;
      reg_wdata = 0;
      access_through_pulse(raised, seen, data);
      if (!seen) begin
        fail($sformatf("LINE_WIDTH read with a core reset %0.1f ns in was not acknowledged", delay));
      end else if (data == 32'h400) begin
        old_reads++;
      end else if (data == 32'h800) begin
        reset_reads++;
      end else begin
        fail($sformatf("LINE_WIDTH read %08h with a core reset %0.1f ns in, expected 00000400 or 00000800",
                       data, delay));
      end
      if (seen && pulse_assert_time > ack_rise_time && data != 32'h400)
        fail($sformatf("LINE_WIDTH read %08h, acknowledged before a core reset %0.1f ns in", data, delay));
      if (seen && delay < reg_period - reg_drive && data != 32'h800)
        fail($sformatf("LINE_WIDTH read %08h with a core reset %0.1f ns in, before its first sample", data,
                       delay));

      // check that the port still works
      repeat (4) @(posedge clk_reg);
      reg_expect(LINE_WIDTH, 32'h800, 32'hffff_ffff, "LINE_WIDTH after the core reset");
    end
    note($sformatf("read returned the value before the reset in %0d rounds, the reset value in %0d", old_reads,
                   reset_reads));
    if (old_reads == 0 || reset_reads == 0)
      fail("the core reset sweep did not cross the read");
    check_end();
  endtask

  // Wait for the last line before the given frame, then check that the frame's line 0 is
  // offered and held for 300 cycles.
  task automatic expect_cut_hold(int frame, string what);
    int offered;
    last_progress_cycle = cycle;
    while (!(line_reached(frame, 0) || (load_frame - epoch_first_frame == frame - 1 && !load_in_line
             && load_line > frame_last[load_frame] && command_queue.size() > 0)) && !stop_requested) begin
      @(posedge clk_core);
      check_progress($sformatf("the last line before frame %0d", frame));
    end
    offered = 0;
    repeat (300) begin
      @(posedge clk_core);
      if (ld_cmd_valid === 1'b1 && sampled_ld_cmd_ready !== 1'b1)
        offered++;
    end
    if (line_reached(frame, 0))
      fail($sformatf("%s: line 0 of frame %0d started while FRAME_CUT[0] was set", what, frame));
    else if (offered < 250)
      fail($sformatf("%s: line 0 of frame %0d offered in only %0d of 300 cycles", what, frame, offered));
    else
      note($sformatf("%s: line 0 of frame %0d held for %0d cycles with a command offered", what, frame, offered));
  endtask

  // Cut frame A in row 40 and, while the load side holds after A's last line, cut frame B in
  // row 10. B's cut must wait for A's to be cleared, and then hold the load side in turn.
  task automatic check_two_cuts();
    int start;
    int frame;
    int bank;
    check_begin("two cuts in a row");
    configure(64, 100, 3);
    start = stream_position();
    queue_rows(40, 8);
    queue_words(3, -1);
    line_budget += 35;
    wait_words(start + 40 * 8 + 3, "three words of row 40 of frame A");
    wait_fifo_empty();
    frame = row_frame[slot(row_count - 1)] - epoch_first_frame;
    pulse_fill_reset(0);
    note("frame A cut in row 40");
    wait_drained("lines 0 to 34 of frame A");
    reg_expect(FRAME_CUT, model_register_value(FRAME_CUT), 32'hffff_ffff, "FRAME_CUT before the last line of frame A");

    // fill frame B while the load side holds after frame A
    start = stream_position();
    queue_rows(10, 8);
    queue_words(3, -1);
    line_budget += 5 + 9;
    check_frame_cut("first cut, reported at the last line of frame A");
    expect_cut_hold(frame + 1, "first cut");
    wait_words(start + 83, "rows 0 to 9 and three words of row 10 of frame B");
    repeat (40) @(posedge clk_core);
    bank = row_y[slot(row_count - 1)] % 10;
    reg_expect(FILL_STATUS, 32'h0000_030a | (bank << 16), 32'hffff_ffff, "FILL_STATUS with row 10 of frame B waiting");

    // cut frame B in row 10 while the first cut is still set
    pulse_fill_reset(0);
    note("frame B cut in row 10 with the cut of frame A still set");
    repeat (20) @(posedge clk_core);
    reg_expect(FRAME_CUT, 32'h0028_0001, 32'hffff_ffff, "FRAME_CUT after the second cut");
    expect_cut_hold(frame + 1, "first cut after the second fill reset");
    clear_frame_cut("FRAME_CUT cleared once");
    wait_drained("lines 0 to 8 of frame B");
    reg_expect(FRAME_CUT, 32'h0028_0000, 32'hffff_ffff, "FRAME_CUT before the last line of frame B");

    // frame C follows once the second cut is cleared
    configure(128, 3, 0);
    queue_rows(3, 16);
    line_budget += 1 + 3;
    check_frame_cut("second cut, reported at the last line of frame B");
    expect_cut_hold(frame + 2, "second cut");
    clear_frame_cut("FRAME_CUT cleared again");
    wait_line(frame + 2, 0);
    note("line 0 of frame C started after the second clear");
    wait_drained("frame C");
    check_end();
  endtask

  // Pulse the fill reset for less than a fill period with the core's read pointer at 8 and the
  // FIFO empty, while the next row's first word waits at the port. The synchronized read
  // pointer from before the reset then looks like a full FIFO to the cleared write pointer.
  // Each pulse ends 0.2 ns before a fill edge, so that the fill side leaves reset soonest, and
  // starts a chosen time after a core edge, so that the core side's flush comes late or early.
  task automatic check_short_fill_reset();
    int start;
    real widths [5];
    real phases [5];
    real width;
    realtime edge_time;
    realtime pulse_start;
    realtime core_edge;
    bit found;
    bit [31:0] data;
    check_begin("fill reset shorter than a fill period with the read pointer at 8");
    widths = '{0.5, 1.0, 3.0, 6.0, 9.0};
    phases = '{0.3, 1.8, 3.6, 5.4, 7.0};
    configure(64, 1, 3);
    pulse_fill_reset(0);
    reg_write_value(OVERFLOW, 7);
    reg_expect(OVERFLOW, 0, 32'hffff_ffff, "OVERFLOW before the short fill resets");
    start = stream_position();
    queue_rows(1, 8);
    line_budget += 1;
    wait_words(start + 8, "the first 64-pixel row");
    wait_fifo_empty();
    for (int round = 0; round < 25 && !stop_requested; round++) begin
      width = widths[round % 5];

      // offer the next row as the pulse asserts
      start = stream_position();
      fill_barrier = start;
      queue_rows(1, 8);
      line_budget += 1;

      // find a fill edge ahead whose pulse starts at the chosen time after a core edge
      @(posedge clk_fill);
      edge_time = $realtime;
      found = 0;
      for (int k = 1; k <= 40 && !found; k++) begin
        pulse_start = edge_time + k * fill_period - 0.2 - width;
        core_edge = core_rise_time + core_period * $floor((pulse_start - core_rise_time) / core_period);
        found = pulse_start - core_edge > phases[round / 5] - 0.3 && pulse_start - core_edge < phases[round / 5] + 0.3;
      end
      arm_pulse(PULSE_FILL, pulse_start, width, 0.0);
      wait_words(start + 8, "the row after the short fill reset");
      wait_fifo_empty();
      repeat (20) @(posedge clk_core);
      reg_read_value(OVERFLOW, data);
      if (data != 0) begin
        fail($sformatf("OVERFLOW read %08h after a fill reset of %0.1f ns starting %0.2f ns after a core edge",
                       data, width, pulse_start - core_edge));
        reg_write_value(OVERFLOW, 7);
      end
    end
    wait_drained("the 64-pixel rows");
    check_end();
  endtask

  // Race an access to FRAME_CUT against the report of a cut frame, whose last line is one
  // 8-pixel strip. For each round the bench picks the register edge that raises the access
  // and the core edge that accepts the last line, so that the report falls a set time after
  // the edge at which the block takes the request. Reads locate the core edge that serves the
  // access: a read served after the report sees it. A clear served at that same edge must
  // lose to the report, so every clear placed no earlier than a read that missed the report
  // leaves FRAME_CUT[0] set, and every clear placed no later than a read that saw it clears it.
  // This relies on a read and a write being served at the same edge after the request crosses.
  task automatic check_cut_clear_race();
    realtime raised;
    realtime taken;
    realtime accept;
    real target;
    real seen_last;
    real missed_first;
    real race_time [2 * RACE_POINTS];
    bit race_write [2 * RACE_POINTS];
    bit race_set [2 * RACE_POINTS];
    bit write;
    bit seen;
    bit [31:0] previous;
    bit [31:0] data;
    bit [31:0] after;
    int rows;
    int start;
    int reports;
    int same_cycle;
    int tries;
    check_begin("FRAME_CUT clear in the cycle of a report");
    configure(8, 0, 3);
    for (int round = 0; round < 2 * RACE_POINTS && !stop_requested; round++) begin
      write = round % 2 == 1;
      target = core_period / 4.0 * (round / 2) - 2.0 * core_period;
      rows = 4 + round % 3;

      // a frame without end, cut after its last row, delivered up to its last line
      start = stream_position();
      queue_rows(rows, 1);
      line_budget += rows - 1;
      wait_words(start + rows, "the rows of the frame to cut");
      wait_fifo_empty();
      pulse_fill_reset(0);
      wait_drained("the lines before the last");
      previous = model_register_value(FRAME_CUT);

      // hold the last line until the chosen edge
      command_release_time = 1.0e15;
      line_budget += 1;
      last_progress_cycle = cycle;
      while ((command_queue.size() == 0 || sampled_ld_cmd_ready !== 1'b1) && !stop_requested) begin
        @(posedge clk_core);
        check_progress("the last line of the frame to cut");
      end
      repeat (8) @(posedge clk_reg);

      // Pick a register edge for which a core edge lies within 0.6 ns after the target, one
      // edge ahead, so that the last line can be accepted up to two core cycles before the
      // request is taken.
      tries = 0;
      do begin
        @(posedge clk_reg);
        raised = $realtime + reg_period;
        taken = raised + reg_period;
        accept = core_rise_time + core_period * $ceil((taken + target - core_rise_time) / core_period);
        tries++;
      end while (accept - (taken + target) > 0.6 && tries < 40);
      command_release_time = accept - core_period;
      reports = cut_reports;
      @(posedge clk_reg);
      #(reg_drive);
      reg_req = 1;
      reg_write = write;
      reg_addr = FRAME_CUT;
      reg_wdata = 1;
      reg_await_ack(seen, data, 200);
      if (!seen)
        abort("no acknowledge for an access to FRAME_CUT");
      reg_drop(1);
      last_progress_cycle = cycle;
      while (cut_reports == reports && !stop_requested) begin
        @(posedge clk_core);
        check_progress("the report of the cut frame");
      end
      wait_drained("the last line");
      command_release_time = 0;
      if (cut_report_time < accept - 0.01 || cut_report_time > accept + 0.01)
        fail($sformatf("last line accepted at %0.3f ns, placed at %0.3f ns", cut_report_time, accept));
      race_time[round] = cut_report_time - taken;
      race_write[round] = write;

      // check the read and the register after the report
      reg_read_value(FRAME_CUT, after);
      if (after[31:16] != 16'(rows))
        fail($sformatf("FRAME_CUT read %08h after the report, expected a count of %0d", after, rows));
      if (write) begin
        race_set[round] = after[0];
      end else begin
        race_set[round] = data[0];
        if (data !== previous && data !== (32'(rows) << 16 | 32'd1))
          fail($sformatf("FRAME_CUT read %08h in the race, expected %08h or %08h", data, previous,
                         32'(rows) << 16 | 32'd1));
        if (after[0] !== 1'b1)
          fail($sformatf("FRAME_CUT read %08h after the report, bit 0 clear without a clear", after));
      end
      note($sformatf("%s with the report %0.3f ns after the request is taken: FRAME_CUT[0] %s",
                     write ? "clear" : "read", race_time[round],
                     write ? (race_set[round] ? "stays set" : "cleared") : (race_set[round] ? "seen" : "not seen")));
      model_cut_flag = after[0];
      model_cut_count = rows;
      if (after[0])
        clear_frame_cut("FRAME_CUT cleared after the race");
    end

    // locate the serving edge from the reads
    seen_last = -1.0e9;
    missed_first = 1.0e9;
    for (int round = 0; round < 2 * RACE_POINTS; round++)
      if (!race_write[round] && race_set[round] && race_time[round] > seen_last)
        seen_last = race_time[round];
    for (int round = 0; round < 2 * RACE_POINTS; round++)
      if (!race_write[round] && !race_set[round] && race_time[round] < missed_first)
        missed_first = race_time[round];
    if (seen_last < -1.0e8 || missed_first > 1.0e8 || seen_last >= missed_first) begin
      fail($sformatf("reads of FRAME_CUT do not split at one edge: last seen at %0.3f ns, first missed at %0.3f ns",
                     seen_last, missed_first));
    end else begin
      note($sformatf("reads see the report up to %0.3f ns after the request is taken and miss it from %0.3f ns",
                     seen_last, missed_first));
    end

    // judge the clears against the reads
    same_cycle = 0;
    for (int round = 0; round < 2 * RACE_POINTS; round++) begin
      if (!race_write[round])
        continue;
      if (race_time[round] <= seen_last && race_set[round])
        fail($sformatf("clear with the report %0.3f ns after the request left FRAME_CUT[0] set, though the report came first",
                       race_time[round]));
      if (race_time[round] >= missed_first && !race_set[round])
        fail($sformatf("clear with the report %0.3f ns after the request cleared a report in its own or a later cycle",
                       race_time[round]));
      if (race_time[round] >= missed_first && race_time[round] < seen_last + core_period) begin
        same_cycle++;
        note($sformatf("clear and report in the same core cycle at %0.3f ns: FRAME_CUT[0] %s", race_time[round],
                       race_set[round] ? "stays set" : "cleared"));
      end
    end
    if (same_cycle == 0)
      fail("no clear fell in the core cycle of a report");
    check_end();
  endtask

  // Send the next queued word alone and return once the given number of core edges have
  // followed its transfer at the fill port.
  task automatic send_word_then_core_edges(int edges);
    int start;
    int seen;
    realtime taken;
    start = fill_accepted;
    fill_barrier = start + 1;
    last_progress_cycle = cycle;
    while (fill_accepted == start && !stop_requested) begin
      @(posedge clk_fill);
      #(fill_drive / 2);
      check_progress("a word before a fill reset");
    end
    taken = fill_rise_time;
    seen = core_rise_time > taken ? 1 : 0;
    while (seen < edges && !stop_requested) begin
      @(posedge clk_core);
      seen++;
    end
  endtask

  // Pulse the fill reset 1 ns after the second core edge that follows the next word's
  // transfer. The word's pointer has not crossed to the core side by then, so the word is still
  // in the FIFO, and the core side can pop it before the flush request arrives. The filling
  // bank tells afterwards whether it did, and the model keeps or drops the row to match.
  task automatic reset_with_word_in_fifo(string what);
    int bank;
    int rows;
    bit [31:0] status;
    send_word_then_core_edges(2);
    #1.0;
    rst_fill_n = 0;
    bank = row_y[slot(row_count - 1)] % 10;
    rows = row_index[slot(row_count - 1)] + 1;
    repeat (4) @(posedge clk_fill);
    #(fill_drive / 2);
    rst_fill_n = 1;
    repeat (20) @(posedge clk_core);
    reg_read_value(FILL_STATUS, status);
    if (status[19:16] == bank) begin
      rows--;
      note($sformatf("%s: the word was flushed", what));
    end else if (status[19:16] == (bank + 1) % 10) begin
      note($sformatf("%s: the word was popped before the flush", what));
    end else begin
      fail($sformatf("%s: FILL_STATUS read %08h, expected filling bank %0d or %0d", what, status, bank,
                     (bank + 1) % 10));
    end
    model_fill_reset_kept(rows);
  endtask

  // Trace of the cut reported at the fill reset (message model). Rows 0 and 2 each wait in the
  // FIFO when their reset falls, and the core side pops them first, so that frame A is row 0
  // and frame B rows 1 and 2, both cut before line 0 opens. The model's fault variant reported
  // at each reset, so the second overwrote A's count with 2 before the host read it.
  task automatic check_trace_cut_count();
    int start;
    int frame;
    check_begin("model trace: cut count overwritten");
    configure(8, 0, 3);
    reg_write_value(OVERFLOW, 7);
    frame = frame_count - epoch_first_frame;

    // cut row 0, a long row of one word, with the word in the FIFO
    queue_words(1, -1);
    reset_with_word_in_fifo("row 0 of frame A");

    // send row 1, then cut row 2 with its word in the FIFO
    start = stream_position();
    queue_words(1, 0);
    fill_barrier = start + 1;
    wait_words(start + 1, "row 1");
    wait_fifo_empty();
    queue_words(1, 0);
    reset_with_word_in_fifo("row 2, the last of frame B");
    check_frame_shape(frame, 1);
    check_frame_shape(frame + 1, 2);
    reg_expect(OVERFLOW, 32'(model_overflow), 32'hffff_ffff, "OVERFLOW after the long row 0");

    // check that nothing is reported before line 0
    reg_expect(FRAME_CUT, model_register_value(FRAME_CUT), 32'hffff_ffff,
               "FRAME_CUT after both cuts, before line 0 opens");

    // Open line 0, which reports A, and offer line 1 behind it. Line 2 is offered only once
    // the clear is acknowledged, because the bench applies a clear to its model at the
    // acknowledge, and line 2's report could otherwise come in between.
    line_budget += 1 + 1;
    check_frame_cut("line 0, the last of frame A");
    expect_cut_hold(frame + 1, "cut of frame A");
    clear_frame_cut("FRAME_CUT cleared after frame A");
    reg_write_value(FRAME_ROWS, 1);
    fill_barrier = NO_BARRIER;
    queue_words(1, 0);
    line_budget += 1 + 1;
    check_frame_cut("line 2, the last of frame B");
    expect_cut_hold(frame + 2, "cut of frame B");
    clear_frame_cut("FRAME_CUT cleared after frame B");
    wait_line(frame + 2, 0);
    note("line 0 of the next frame started after the second clear");
    wait_drained("the frame after frame B");

    // clear the long row flag
    reg_write_value(OVERFLOW, 1);
    check_end();
  endtask

  // Trace of one clear for two cuts (pipeline model). Frames A and B are one popped row each,
  // and each is cut by its own reset. The model's fault variant kept one pending bit for both,
  // so one clear after line 0 let line 0 of frame C follow line 1 without a report or a hold.
  task automatic check_trace_cut_hold();
    int start;
    int frame;
    check_begin("model trace: one clear releases both holds");
    configure(8, 0, 3);
    reg_write_value(OVERFLOW, 7);
    frame = frame_count - epoch_first_frame;

    // cut row 0, a long row of one word, once it is popped
    start = stream_position();
    queue_words(1, -1);
    wait_words(start + 1, "row 0");
    wait_fifo_empty();
    pulse_fill_reset(0);

    // Cut row 1 the same way, and offer line 0 as the reset falls. In the trace the reset and
    // line 0's run start reach the core at one edge.
    queue_words(1, -1);
    wait_words(start + 2, "row 1");
    wait_fifo_empty();
    @(posedge clk_fill);
    #(fill_drive / 2);
    rst_fill_n = 0;
    model_fill_reset(0);
    line_budget += 1;
    repeat (4) @(posedge clk_fill);
    #(fill_drive / 2);
    rst_fill_n = 1;
    check_frame_shape(frame, 1);
    check_frame_shape(frame + 1, 1);

    // clear once, then open line 1 as frame C's one row arrives
    check_frame_cut("line 0, the last of frame A");
    clear_frame_cut("FRAME_CUT cleared once");
    reg_write_value(FRAME_ROWS, 1);
    queue_words(1, 0);
    line_budget += 1 + 1;
    check_frame_cut("line 1, the last of frame B");
    expect_cut_hold(frame + 2, "cut of frame B after one clear");
    clear_frame_cut("FRAME_CUT cleared again");
    wait_line(frame + 2, 0);
    note("line 0 of frame C started after the second clear");
    wait_drained("frame C");

    // clear the long row flag
    reg_write_value(OVERFLOW, 1);
    check_end();
  endtask

  // Trace of the flush that did not wait for its acknowledge (message model). Row 0 is one word
  // without an end of line, and a fill reset of 0.5 ns falls 1 ns after the first, second or
  // third core edge that follows the word's transfer. At the first two the word is still in
  // the FIFO, since its pointer has not crossed yet. The next frame's two rows are offered from
  // the reset on, so that its first word is taken as soon as fill_ready allows. Either the core
  // side pops row 0 before it sees the request, and row 0 is a long row that the reset cuts, or
  // the word is flushed. OVERFLOW[0] tells which. Either way the first word after the reset
  // must start row 0 of the next frame, in the bank after the last row kept, and must be
  // neither dropped nor taken as the tail of the long row.
  //
  // The model's fault needs a request that ends before the core side samples it. In this design
  // the request is held through the two fill edges of the reset synchronizer and then until the
  // acknowledge, so the core side always sees it. The check therefore fails on a design whose
  // request can be shorter than a core period, such as one taken straight from the pin, but
  // not on one that only leaves out the acknowledge, since the request outlasts a core period
  // at the design's clocks.
  task automatic check_trace_flush();
    int start;
    int frame;
    int popped;
    bit kept;
    bit known;
    bit [31:0] data;
    bit [31:0] status;
    check_begin("model trace: flush without acknowledge");
    configure(8, 0, 3);
    popped = 0;
    for (int round = 0; round < 3 && !stop_requested; round++) begin
      reg_write_value(OVERFLOW, 7);
      frame = frame_count - epoch_first_frame;
      start = stream_position();
      queue_words(1, -1);
      queue_rows(2, 1);

      // Pulse the reset with the word in the FIFO, and hold the model of the words taken after
      // it until the outcome is known.
      send_word_then_core_edges(round + 1);
      #1.0;
      fill_model_deferred = 1;
      rst_fill_n = 0;
      fill_barrier = NO_BARRIER;
      #0.5;
      rst_fill_n = 1;
      wait_words(start + 3, "the next frame's two rows");
      wait_fifo_empty();

      // the long row flag shows whether row 0 was popped
      reg_read_value(OVERFLOW, data);
      kept = data[0];
      if (data[2:1] != 2'b00)
        fail($sformatf("OVERFLOW read %08h after a short fill reset, expected bits 2 and 1 clear", data));
      model_fill_reset_kept(kept ? 1 : 0);
      resume_fill_model();
      model_overflow[0] = kept;
      popped += kept;
      if (kept)
        note($sformatf("reset after core edge %0d of the transfer: row 0 popped and cut", round + 1));
      else
        note($sformatf("reset after core edge %0d of the transfer: row 0 flushed", round + 1));

      // the next frame holds the two words after the reset, in the banks after row 0
      expected_fill_status(known, status);
      if (known)
        reg_expect(FILL_STATUS, status, 32'hffff_ffff, "FILL_STATUS with the next frame's two rows");
      else
        fail("FILL_STATUS not predicted after the short fill reset");

      // end the next frame with a reset, then take the lines of both frames
      pulse_fill_reset(0);
      check_frame_shape(frame + kept, 2);
      line_budget += kept + 1;
      if (kept) begin
        check_frame_cut("row 0 popped before the flush and cut");
        clear_frame_cut("FRAME_CUT cleared after row 0");
      end
      line_budget += 1;
      check_frame_cut("frame after the short fill reset");
      clear_frame_cut("FRAME_CUT cleared after the next frame");
      wait_drained("the lines after the short fill reset");
    end
    note($sformatf("row 0 popped in %0d of 3 rounds", popped));

    // clear the long row flag
    reg_write_value(OVERFLOW, 1);
    check_end();
  endtask

  // Pulse the fill reset while the core clock is stopped, with the next frame offered from the
  // reset on. Without core edges the core side cannot see the flush request or acknowledge it,
  // so fill_ready must stay low until the clock runs again. A fill side that opened its port
  // without the acknowledge would take the new frame's words into a FIFO that the core side
  // never flushed.
  task automatic check_flush_with_core_stopped();
    int start;
    int frame;
    bit opened;
    bit known;
    bit [31:0] status;
    check_begin("fill reset while the core clock is stopped");
    configure(64, 2, 3);
    start = stream_position();
    queue_rows(2, 8);
    line_budget += 2;
    wait_words(start + 16, "the frame before the stopped clock");
    wait_fifo_empty();
    wait_drained("the frame before the stopped clock");

    // stop the core clock, then reset the fill side and offer the next frame
    frame = frame_count - epoch_first_frame;
    start = stream_position();
    fill_barrier = start;
    queue_rows(2, 8);
    line_budget += 2;
    @(posedge clk_core);
    core_clock_stopped = 1;
    @(posedge clk_fill);
    #(fill_drive / 2);
    rst_fill_n = 0;
    model_fill_reset(0);
    fill_barrier = NO_BARRIER;
    repeat (4) @(posedge clk_fill);
    #(fill_drive / 2);
    rst_fill_n = 1;
    opened = 0;
    repeat (30) begin
      @(posedge clk_fill);
      opened |= sampled_fill_ready !== 1'b0;
    end
    if (opened)
      fail("fill_ready rose after a fill reset while the core clock was stopped");
    else
      note("fill_ready stayed low for 30 fill cycles with the core clock stopped");

    // run the core clock again and take the next frame
    @(posedge clk_fill);
    core_clock_stopped = 0;
    wait_words(start + 16, "the frame after the stopped clock");
    wait_fifo_empty();
    wait_drained("the frame after the stopped clock");
    check_frame_shape(frame, 2);
    reg_expect(FRAME_CUT, model_register_value(FRAME_CUT), 32'hffff_ffff,
               "FRAME_CUT after the fill reset that ended no frame");
    expected_fill_status(known, status);
    if (known)
      reg_expect(FILL_STATUS, status, 32'hffff_ffff, "FILL_STATUS after the stopped clock");
    else
      fail("FILL_STATUS not predicted after the stopped clock");
    check_end();
  endtask

  // Trace of the restart that left the row before untagged (pipeline model). Row 0 of a frame
  // without end is two words wide, and LINE_WIDTH is set to one word before row 1, which
  // starts a new frame of one row. Line 0 is offered from the start and may open only once
  // row 1 has ended frame A. Its window must then hold row 0 alone, repeated as the bottom
  // edge. The model's fault variant left row 0 untagged and took row 1 below it.
  task automatic check_trace_restart();
    int start;
    int first;
    int offered;
    check_begin("model trace: restart without last tag");
    configure_at_frame_start(16, 0, 3);
    first = frame_count - epoch_first_frame;

    // offer line 0 before its rows, and send row 0
    plan_to_end(0, 1'b1, 16);
    generator_frame = frame_count;
    generator_line = 1;
    start = stream_position();
    queue_rows(1, 2);
    fill_barrier = start + 2;
    wait_words(start + 2, "row 0 of the 16-pixel frame");
    offered = 0;
    repeat (100) begin
      @(posedge clk_core);
      if (ld_cmd_valid === 1'b1 && sampled_ld_cmd_ready !== 1'b1)
        offered++;
    end
    if (line_reached(first, 0))
      fail("line 0 opened before row 1 ended its frame");
    else if (offered < 90)
      fail($sformatf("line 0 offered in only %0d of 100 cycles before row 1", offered));
    else
      note($sformatf("line 0 held for %0d of 100 cycles with row 0 alone", offered));

    // restart at 8 pixels with a one-row frame
    reg_write_value(LINE_WIDTH, 8);
    reg_write_value(FRAME_ROWS, 1);
    queue_rows(1, 1);
    fill_barrier = NO_BARRIER;
    line_budget += 1;
    wait_drained("line 0 of each frame");
    check_frame_shape(first, 1);
    check_frame_shape(first + 1, 1);
    reg_expect(FRAME_CUT, 0, 32'hffff_ffff, "FRAME_CUT after the restart");
    check_end();
  endtask

  // Start runs at the width, 3 and 4 past it, at 2,047, and past the width after a run, at
  // widths 64 and 2,040, with BORDER bit 1 set and clear.
  task automatic check_run_start_past_width();
    int first;
    int widths [4];
    int borders [4];
    check_begin("run start at or past the width");
    widths = '{64, 64, 2040, 2040};
    borders = '{3, 1, 2, 0};
    first = frame_count - epoch_first_frame;
    for (int f = 0; f < 4; f++) begin
      plan_of_frame[first + f] = PLAN_PAST_LIST;
      configure_at_frame_start(widths[f], 10, borders[f]);
      queue_rows(10, widths[f] / 8);
      line_budget += 10;
    end
    wait_drained("the lines with run starts past the width");
    check_end();
  endtask

  // runs

  // run sustained load, back-to-back runs and idle
  task automatic run_workload();
    int start;
    real full_start;
    real full_end;
    real idle_start;
    real idle_end;
    release_resets();
    configure(2048, 8, 3);
    reg_write_value(CG_ENABLE, 7);
    expect_configuration("configuration");
    plan_of_frame[0] = PLAN_FULL;
    plan_of_frame[1] = PLAN_RUNS;
    start = stream_position();
    queue_rows(8, 256);
    queue_rows(3, 256);
    line_budget = 8 + 3;
    configure_in_window(start, 2048, 3, 3);
    note("frame 0 of eight 2,048-pixel rows, frame 1 of three rows in back-to-back runs");

    wait_line(0, 0);
    full_start = $realtime;
    note("full load starts");
    wait_lines_completed(8);
    full_end = $realtime;
    note("full load ends");

    wait_drained("the last lines");
    wait_fill_idle("the fill");
    repeat (40) @(posedge clk_core);
    idle_start = $realtime;
    note("idle window starts");
    while ($realtime < idle_start + 6000.0 && !stop_requested) begin
      @(posedge clk_core);
      if (sampled_win_valid === 1'b1)
        fail("win_valid high in the idle window");
    end
    idle_end = $realtime;
    note("idle window ends");
    final_checks();

    if (line_time_figure == 0)
      fail("no 2,048-pixel line time measured");
    note($sformatf("line time measured on %0d lines", line_time_count));
    $display("FIGURE line_cycles %0d", line_time_figure);
    print_first_strip_figure();
    $display("FIGURE full_start_ns %0d", $rtoi(full_start));
    $display("FIGURE full_end_ns %0d", $rtoi(full_end));
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start));
    $display("FIGURE idle_end_ns %0d", $rtoi(idle_end));
  endtask

  // run lane stalls
  task automatic run_stalls();
    int frame0;
    int frame1;
    int frame3;
    int timed_before;
    release_resets();
    configure(8, 16, 3);
    plan_of_frame[0] = PLAN_FULL;
    plan_of_frame[1] = PLAN_RANDOM;
    plan_of_frame[2] = PLAN_FIXED;
    plan_of_frame[3] = PLAN_FIXED;
    plan_of_frame[4] = PLAN_FULL;
    fixed_start[2] = 4;
    fixed_start[3] = 4;
    lane_of_frame[0] = LANES_AFTER_COMMAND;
    lane_of_frame[1] = LANES_RANDOM;
    lane_of_frame[2] = LANES_SEVEN;
    lane_of_frame[3] = LANES_SHORT;
    lane_of_frame[4] = LANES_READY;
    gap_of_frame[1] = 10;
    frame0 = stream_position();
    queue_rows(16, 1);
    frame1 = stream_position();
    queue_rows(16, 64);
    queue_rows(20, 1);
    frame3 = stream_position();
    queue_rows(20, 1);
    queue_rows(6, 64);

    // send sixteen 8-pixel rows before the first command
    configure_in_window(frame0, 512, 16, 3);
    fill_barrier = frame1 + 9;
    wait_words(frame0 + 16, "sixteen rows");
    repeat (60) @(posedge clk_fill);
    note("stalls right after each command, random stalls, stalls after the last read");
    profile_by_frame = 1;
    line_budget = 16 + 16 + 20 + 20 + 6;

    // configure the 8-pixel frames, then the frame timed without stalls
    wait_words(frame1 + 9, "frame 1");
    configure(8, 20, 3);
    fill_barrier = frame3 + 9;
    wait_words(frame3 + 9, "frame 3");
    configure(512, 6, 3);
    fill_barrier = NO_BARRIER;

    wait_line(4, 0);
    timed_before = line_time_count;
    note("stalls end, frame 4 runs without stalls");
    wait_drained("the last lines");
    final_checks();
    if (line_time_count - timed_before < 2)
      fail($sformatf("only %0d lines timed without stalls", line_time_count - timed_before));
    else
      note($sformatf("%0d lines timed without stalls", line_time_count - timed_before));

    check_output_buffer();
    check_frame_end_stalls(12, 0, 60);
    check_frame_end_stalls(6, 1, 1500);
    final_checks();
  endtask

  // Hold win_ready low until both output buffer entries hold strips, take one strip,
  // then run at full rate and with win_ready toggling.
  task automatic check_output_buffer();
    int start;
    int frame;
    int pairs;
    int checked;
    logic [STRIP_BITS-1:0] first;
    check_begin("output buffer at full rate");
    profile_by_frame = 0;
    command_gap_percent = 0;
    fill_gap_percent = 0;
    lane_level = 0;
    lane_mode = LANES_HELD;
    frame = frame_count - epoch_first_frame;
    start = stream_position();
    queue_rows(6, 64);
    wait_words(start + 6 * 64, "the 512-pixel frame");
    wait_fifo_empty();
    line_budget += 6;
    last_progress_cycle = cycle;
    while (sampled_win_valid !== 1'b1 && !stop_requested) begin
      @(posedge clk_core);
      check_progress("the first strip of the held frame");
    end
    repeat (20) @(posedge clk_core);
    if (expected_data.size() < 2 || sampled_ld_cmd_ready !== 1'b0)
      fail($sformatf("%0d strips outstanding and ld_cmd_ready %b with win_ready held low",
                     expected_data.size(), sampled_ld_cmd_ready));
    else
      note($sformatf("%0d strips outstanding with win_ready held low", expected_data.size()));

    // raise win_ready for one edge
    @(posedge clk_core);
    first = sampled_win_data;
    lane_level = 1;
    @(posedge clk_core);
    lane_level = 0;
    @(negedge clk_core);
    if (win_valid !== 1'b1)
      fail("win_valid low after one strip left a full output buffer");
    else if (win_data === first)
      fail("the strip taken at the single win_ready edge is offered again");
    else if (!strip_matches(win_data, expected_data[0], expected_care[0]))
      fail("the strip after a single win_ready edge is not the next one");
    else
      note("the second entry moved to the head after a single win_ready edge");

    // full rate for three lines, then win_ready toggling
    repeat (10) @(posedge clk_core);
    pairs = back_to_back_pairs;
    lane_level = 1;
    wait_line(frame, 3);
    if (back_to_back_pairs - pairs < 100)
      fail($sformatf("only %0d pairs of strips checked at full rate", back_to_back_pairs - pairs));
    else
      note($sformatf("%0d strips of successive commands left at successive edges", back_to_back_pairs - pairs));
    checked = strips_checked;
    lane_mode = LANES_TOGGLE;
    wait_drained("the 512-pixel frame");
    note($sformatf("%0d strips taken in order with win_ready toggling", strips_checked - checked));
    lane_mode = LANES_READY;
    check_end();
  endtask

  // Stall right after the command that ends each frame, while the fill waits to write
  // rows of the frames three and four ahead into the banks that the frame releases, the
  // bank of its last row included. Each frame differs from the one before in width and
  // BORDER.
  task automatic check_frame_end_stalls(int frames, bit wide, int length);
    int stalls;
    int first;
    int width;
    if (wide)
      check_begin($sformatf("stall of %0d cycles at frame end, 2,048 and 1,024 pixels", length));
    else
      check_begin($sformatf("stall of %0d cycles at frame end, 8 and 16 pixels", length));
    lane_mode = LANES_FRAME_END;
    frame_end_length = length;
    stalls = frame_end_stalls;
    first = frame_count - epoch_first_frame;
    for (int f = 0; f < frames; f++)
      plan_of_frame[first + f] = f % 3 == 1 ? PLAN_PHASE : PLAN_FULL;

    // Fill ten banks before the first line. Then each frame is configured once the row 0
    // of the one before has latched, and its rows wait for the lines four frames back.
    for (int f = 0; f < frames; f++) begin
      width = wide ? (f % 2 == 0 ? 2048 : 1024) : (f % 2 == 0 ? 8 : 16);
      if (f < 4) begin
        configure_at_frame_start(width, 3, (1 + f) % 4);
      end else begin
        wait_banks_full($sformatf("frame %0d", first + f));
        configure(width, 3, (1 + f) % 4);
      end
      queue_rows(3, width / 8);
      if (f >= 4) begin
        line_budget += 3;
        wait_drained($sformatf("frame %0d", first + f - 4));
      end
    end
    line_budget += frames < 4 ? 3 * frames : 12;
    wait_drained("the last frames");
    if (frame_end_stalls - stalls < frames)
      fail($sformatf("only %0d stalls at the end of %0d frames", frame_end_stalls - stalls, frames));
    else
      note($sformatf("%0d stalls at frame ends", frame_end_stalls - stalls));
    lane_mode = LANES_READY;
    check_end();
  endtask

  // run start phases and line ends
  task automatic run_phases();
    int frame0;
    int frame1;
    int frame2;
    release_resets();
    configure(2048, 10, 3);
    plan_of_frame[0] = PLAN_PHASES_THEN_NEAR;
    plan_of_frame[1] = PLAN_PHASES_THEN_MIXED;
    plan_of_frame[2] = PLAN_PHASE;
    plan_of_frame[3] = PLAN_SPLIT;
    frame0 = stream_position();
    queue_rows(10, 256);
    frame1 = stream_position();
    queue_rows(16, 1);
    frame2 = stream_position();
    queue_rows(30, 1);
    queue_rows(28, 8);
    line_budget = 10 + 16 + 30 + 24;
    note("phases 0 to 7 at widths 2,048 and 8, then 8- and 64-pixel lines with the fill waiting");
    configure_in_window(frame0, 8, 16, 1);
    configure_in_window(frame1, 8, 30, 3);
    configure_in_window(frame2, 64, 0, 3);
    wait_drained("the last lines");
    check_run_start_past_width();
    final_checks();
    print_first_strip_figure();
  endtask

  // run frame changes
  task automatic run_frames();
    int start;
    int first;
    plan_of_frame[0] = PLAN_FULL;
    plan_of_frame[1] = PLAN_RANDOM;
    plan_of_frame[2] = PLAN_MIXED;
    plan_of_frame[3] = PLAN_RANDOM;
    plan_of_frame[4] = PLAN_MIXED;
    plan_of_frame[5] = PLAN_RANDOM;
    plan_of_frame[6] = PLAN_MIXED;
    plan_of_frame[7] = PLAN_MIXED;
    command_gap_percent = 5;
    start = stream_position();
    queue_rows(6, 256);
    line_budget = 6;
    release_resets();
    note("front end streams 2,048-pixel rows from reset");

    // Program while streaming. Row 2 latches the height, and the frame keeps its row
    // count, so it ends with row 5.
    fill_barrier = start + 256 + 9;
    wait_words(start + 256 + 9, "row 1");
    reg_write_value(FRAME_ROWS, 6);
    reg_write_value(BORDER, 2);
    expect_configuration("programmed while streaming");
    fill_barrier = start + 512 + 9;
    wait_words(start + 512 + 9, "row 2");
    configure(256, 1, 1);
    fill_barrier = NO_BARRIER;

    // configure each frame inside its predecessor
    start = stream_position();
    queue_rows(1, 32);
    line_budget += 1;
    configure_in_window(start, 64, 2, 0);
    start = stream_position();
    queue_rows(2, 8);
    line_budget += 2;
    configure_in_window(start, 128, 5, 3);
    start = stream_position();
    queue_rows(5, 16);
    line_budget += 5;
    configure_in_window(start, 40, 9, 2);
    start = stream_position();
    queue_rows(9, 5);
    line_budget += 9;
    configure_in_window(start, 200, 10, 1);
    start = stream_position();
    queue_rows(10, 25);
    line_budget += 10;
    configure_in_window(start, 8, 11, 3);
    start = stream_position();
    queue_rows(11, 1);
    line_budget += 11;
    configure_in_window(start, 96, 0, 0);

    // end the endless frame at row 5 with a new width, and give the next frame three rows
    start = stream_position();
    queue_rows(6, 12);
    queue_rows(3, 8);
    line_budget += 6 + 3;
    note("frames of 6, 1, 2, 5, 9, 10, 11 rows queued, then one without end");
    fill_barrier = start + 5 * 12 + 9;
    wait_words(start + 5 * 12 + 9, "row 5 of the endless frame");
    reg_write_value(LINE_WIDTH, 64);
    reg_write_value(FRAME_ROWS, 3);
    fill_barrier = NO_BARRIER;

    // one-row frames, the fill up to nine frames ahead between the changes
    for (int f = 9; f < 33; f++) begin
      plan_of_frame[f] = PLAN_FIXED;
      fixed_start[f] = f < 14 ? 0 : (f == 14 ? 16 : (f < 21 ? 3 : 4));
      fixed_flag[f] = f < 21;
    end
    configure_at_frame_start(16, 1, 3);
    queue_rows(6, 2);
    line_budget += 6;
    configure_at_frame_start(16, 1, 0);
    queue_rows(6, 2);
    line_budget += 6;
    configure_at_frame_start(8, 1, 2);
    queue_rows(12, 1);
    line_budget += 12;
    note("24 one-row frames queued");
    wait_drained("the one-row frames");

    // confirm the frames ended by the height and by the width
    check_frame_shape(0, 6);
    check_frame_shape(7, 6);
    check_frame_shape(8, 3);

    // Change width and border while the latched FRAME_ROWS is 0. Each write is
    // acknowledged while the fill waits nine words into a row, so the next row sees it.
    check_begin("endless frame restart at a new width");
    first = frame_count - epoch_first_frame;
    plan_of_frame[first + 1] = PLAN_RUNS;
    plan_of_frame[first + 2] = PLAN_PHASE;
    configure_at_frame_start(256, 0, 3);
    start = stream_position();
    queue_rows(5, 32);
    queue_rows(6, 16);
    queue_rows(3, 64);
    queue_rows(1, 8);
    line_budget += 5 + 6 + 3 + 1;
    note("256-pixel rows without end, 128 from row 5 with BORDER 0 from its row 4, then 512 and 64");
    fill_barrier = start + 4 * 32 + 9;
    wait_words(fill_barrier, "row 4 of the 256-pixel frame");
    reg_write_value(LINE_WIDTH, 128);
    fill_barrier = start + 5 * 32 + 3 * 16 + 9;
    wait_words(fill_barrier, "row 3 of the 128-pixel frame");
    reg_write_value(BORDER, 0);
    fill_barrier = start + 5 * 32 + 5 * 16 + 9;
    wait_words(fill_barrier, "row 5 of the 128-pixel frame");
    reg_write_value(LINE_WIDTH, 512);
    fill_barrier = start + 5 * 32 + 6 * 16 + 2 * 64 + 9;
    wait_words(fill_barrier, "row 2 of the 512-pixel frame");
    configure(64, 1, 3);
    fill_barrier = NO_BARRIER;
    wait_drained("the frames after the endless ones");
    reg_expect(FRAME_CUT, 0, 32'hffff_ffff, "FRAME_CUT after frame restarts");
    check_end();

    // Latch a height of five in a frame without end, at its row 7 and at its row 3. The
    // frame keeps its row count, so the latching row ends it if it is past row 3, and row 4
    // ends it otherwise.
    check_begin("endless frame height latched mid-frame");
    first = frame_count - epoch_first_frame;
    plan_of_frame[first] = PLAN_RANDOM;
    plan_of_frame[first + 1] = PLAN_PHASE;
    plan_of_frame[first + 2] = PLAN_MIXED;
    configure_at_frame_start(512, 0, 0);
    start = stream_position();
    queue_rows(8, 64);
    queue_rows(5, 64);
    line_budget += 8 + 5;
    fill_barrier = start + 6 * 64 + 9;
    wait_words(fill_barrier, "row 6 of the 512-pixel frame");
    reg_write_value(FRAME_ROWS, 5);
    fill_barrier = NO_BARRIER;
    configure_at_frame_start(256, 0, 1);
    start = stream_position();
    queue_rows(5, 32);
    line_budget += 5;
    fill_barrier = start + 2 * 32 + 9;
    wait_words(fill_barrier, "row 2 of the 256-pixel frame");
    reg_write_value(FRAME_ROWS, 5);
    fill_barrier = NO_BARRIER;
    configure_at_frame_start(64, 1, 3);
    queue_rows(1, 8);
    line_budget += 1;
    wait_drained("the frames that latched a height");

    // confirm that each latch fell on the intended row
    check_frame_shape(first, 8);
    check_frame_shape(first + 1, 5);
    check_frame_shape(first + 2, 5);
    reg_expect(FRAME_CUT, 0, 32'hffff_ffff, "FRAME_CUT after the height was latched");
    check_end();
    check_trace_restart();
    final_checks();
    print_first_strip_figure();
  endtask

  // run short and long rows
  task automatic run_rows();
    int first;
    int start;
    int row10;
    int row11;
    bit [31:0] mask;
    bit [31:0] data;
    bit seen;
    release_resets();
    reg_expect(OVERFLOW, 0, 32'hffff_ffff, "OVERFLOW after reset");
    configure(2048, 12, 3);
    plan_of_frame[0] = PLAN_FULL;
    plan_of_frame[1] = PLAN_MIXED;
    plan_of_frame[2] = PLAN_MIXED;

    // frame 0 of 256-word rows, row 4 short and row 5 long
    first = stream_position();
    queue_rows(4, 256);
    queue_words(100, 99);
    queue_words(260, 259);
    queue_rows(6, 256);

    // frame 1 of 128-word rows
    start = stream_position();
    queue_rows(5, 128);
    queue_words(131, 130);
    queue_rows(2, 128);
    queue_words(21, 20);
    queue_rows(1, 128);
    row10 = stream_position();
    queue_words(168, 167);
    row11 = stream_position();
    queue_words(1, 0);
    queue_rows(1, 128);
    queue_words(61, 60);

    // frame 1 of 8-word rows
    queue_words(8, 7);
    queue_words(4, 3);
    queue_words(9, 8);
    queue_words(7, 6);
    queue_words(20, 19);
    queue_words(1, 0);
    queue_words(8, 7);
    queue_words(10, 9);
    configure_in_window(first, 1024, 14, 3);
    fill_barrier = start + 9;
    line_budget = 12;
    wait_drained("the frame of 2,048 pixels");
    wait_words(start + 9, "frame 1");
    mask = overflow_bit2_possible ? 32'hffff_fffb : 32'hffff_ffff;
    reg_expect(OVERFLOW, 3, mask, "OVERFLOW after the frame of 2,048 pixels");
    reg_write_value(OVERFLOW, 3);
    reg_expect(OVERFLOW, 0, 32'hffff_fffb, "OVERFLOW after clearing both row flags");
    configure(64, 8, 2);

    // hold the fill at row 10, after a long row (5) and a short row (8)
    fill_barrier = row10;
    line_budget = 6;
    wait_drained("line 5");
    mask = overflow_bit2_possible ? 32'hffff_fffb : 32'hffff_ffff;
    reg_expect(OVERFLOW, 3, mask, "OVERFLOW after a long and a short row");
    reg_write_value(OVERFLOW, 1);
    reg_expect(OVERFLOW, 2, mask, "OVERFLOW after clearing bit 0");
    reg_write_value(OVERFLOW, 0);
    reg_expect(OVERFLOW, 2, mask, "OVERFLOW after writing 0");
    reg_write_value(OVERFLOW, 2);
    reg_expect(OVERFLOW, 0, mask, "OVERFLOW after clearing bit 1");

    // send a long row of 40 extra words
    fill_barrier = row11;
    line_budget = 1;
    wait_drained("line 6");
    seen = 0;
    for (int i = 0; i < 40 && !seen; i++) begin
      reg_read_value(OVERFLOW, data);
      seen = data[0];
    end
    if (!seen)
      fail("OVERFLOW[0] not set after a long row");
    if (data[1])
      fail("OVERFLOW[1] set without a short row");
    reg_write_value(OVERFLOW, 1);
    reg_expect(OVERFLOW, 0, mask, "OVERFLOW after clearing the long row");

    // send the rest of both frames
    fill_barrier = NO_BARRIER;
    line_budget = 7 + 8;
    note("rest of frame 0 and frame 1 with short and long rows");
    wait_drained("the last lines");
    wait_fill_idle("the fill");
    repeat (40) @(posedge clk_core);
    mask = overflow_bit2_possible ? 32'hffff_fffb : 32'hffff_ffff;
    reg_expect(OVERFLOW, 3, mask, "OVERFLOW after both frames");
    reg_write_value(OVERFLOW, 32'hffff_ffff);
    reg_expect(OVERFLOW, 0, 32'hffff_ffff, "OVERFLOW after clearing every bit");
    note($sformatf("%0d short and %0d long rows checked", short_rows, long_rows));
    final_checks();
    print_first_strip_figure();
  endtask

  // run core resets
  task automatic run_reset_core();
    int start;
    bit seen;
    bit [31:0] data;
    real release_time;
    release_resets();
    configure(256, 0, 3);
    plan_of_frame[0] = PLAN_RANDOM;
    queue_rows(30, 32);
    line_budget = 20;
    wait_line(0, 10 + random_range(STREAM_TEST, 0, 3));
    repeat (random_range(STREAM_TEST, 0, 40)) @(posedge clk_core);
    note($sformatf("core reset with %0d strips outstanding", expected_data.size()));
    assert_core_reset();
    plan_of_frame[1] = PLAN_RANDOM;

    // offer the first line from inside the reset
    plan_to_end(0, 1'b1, 2048);
    generator_line = 1;

    // hold a register write over the reset
    repeat (3) @(posedge clk_reg);
    reg_raise(1, CG_ENABLE, 5);
    repeat (4) @(posedge clk_fill);
    start = stream_position();
    queue_rows(2, 256);
    queue_rows(6, 32);
    fill_barrier = start + 9;
    repeat (40) @(posedge clk_core);
    release_core_reset();
    release_time = $realtime;
    note("core reset released");
    line_budget = 1 + 6;

    // A write raised while the core is in reset waits until the core has left reset, then is applied.
    reg_await_ack(seen, data, 800);
    if (!seen)
      abort("register write held over the core reset was not acknowledged");
    reg_drop(1);
    if (ack_rise_time < release_time) begin
      fail($sformatf("register write raised in the core reset acknowledged %0.1f ns before its release",
                     release_time - ack_rise_time));
    end else begin
      note("write held over the core reset acknowledged after its release");
    end
    reg_read_value(CG_ENABLE, data);
    if (data !== 32'd5) begin
      fail($sformatf("CG_ENABLE read %08h after a write of 5 held over the core reset", data));
    end else begin
      note("write held over the core reset applied");
    end
    model_cg_enable = int'(data);
    expect_configuration("after core reset");
    reg_expect(OVERFLOW, 0, 32'hffff_fffb, "OVERFLOW after core reset");
    reg_expect(FRAME_CUT, 0, 32'hffff_ffff, "FRAME_CUT after core reset");

    // check that row 0 fills bank 0
    wait_words(start + 9, "row 0");
    repeat (20) @(posedge clk_core);
    reg_expect(FILL_STATUS, 0, 32'hffff_ffff, "FILL_STATUS in row 0 after core reset");

    // Send two rows of 2,048 pixels, then a frame of 256 pixels. Row 1 latches the height
    // and ends the frame that streams from reset.
    reg_write_value(FRAME_ROWS, 2);
    fill_barrier = start + 256 + 9;
    wait_words(start + 256 + 9, "row 1");
    configure(256, 6, 1);
    fill_barrier = NO_BARRIER;
    wait_drained("the frames after the reset");
    final_checks();

    // reset again in the middle of back-to-back strips
    for (int f = 2; f < 4; f++)
      plan_of_frame[f] = PLAN_FULL;
    queue_rows(12, 32);
    line_budget = 12;
    wait_line(3, 2);
    repeat (random_range(STREAM_TEST, 3, 25)) @(posedge clk_core);
    note($sformatf("core reset with %0d strips outstanding", expected_data.size()));
    assert_core_reset();
    repeat (30) @(posedge clk_core);
    release_core_reset();
    start = stream_position();
    queue_rows(2, 256);
    fill_barrier = start + 9;
    line_budget = 2;
    wait_words(start + 9, "row 0");
    reg_write_value(FRAME_ROWS, 2);
    fill_barrier = NO_BARRIER;
    wait_drained("the rows after the second reset");
    final_checks();

    // reset the core and the fill together, released in either order
    for (int order = 0; order < 2; order++) begin
      plan_of_frame[1] = PLAN_RANDOM;
      fill_barrier = stream_position();
      configure(128, 6, 3);
      queue_rows(6, 16);
      line_budget = 6;
      fill_barrier = NO_BARRIER;
      wait_line(1, 3);
      repeat (random_range(STREAM_TEST, 0, 10)) @(posedge clk_core);
      note($sformatf("core and fill reset with %0d strips outstanding", expected_data.size()));
      assert_core_reset();
      rst_fill_n = 0;
      model_fill_reset(0);
      repeat (30) @(posedge clk_core);
      if (order == 0) begin
        @(posedge clk_fill);
        #(fill_drive / 2);
        rst_fill_n = 1;
        repeat (5) @(posedge clk_fill);
        release_core_reset();
      end else begin
        release_core_reset();
        repeat (5) @(posedge clk_fill);
        @(posedge clk_fill);
        #(fill_drive / 2);
        rst_fill_n = 1;
      end
      reg_expect(FRAME_CUT, 0, 32'hffff_ffff, "FRAME_CUT after core and fill reset");
      fill_barrier = stream_position();
      configure(128, 6, 3);
      queue_rows(6, 16);
      line_budget = 6;
      fill_barrier = NO_BARRIER;
      wait_drained("the frame after both resets");
      final_checks();
    end
    check_core_reset_read();
    print_first_strip_figure();
  endtask

  // run fill resets
  task automatic run_reset_fill();
    int start;
    int target;
    int stable;
    int expected_bank;
    int frame;
    int pointer_base;
    int offered;
    int kept;
    int kept_rounds;
    int dropped_rounds;
    int delay;
    int sent;
    int hold;
    int edges;
    bit known;
    bit [31:0] status;
    release_resets();
    configure(1024, 12, 3);
    plan_of_frame[0] = PLAN_FULL;
    plan_of_frame[1] = PLAN_RANDOM;
    plan_of_frame[2] = PLAN_MIXED;
    plan_of_frame[3] = PLAN_MIXED;
    start = stream_position();
    queue_rows(12, 128);
    line_budget = 8;
    configure_in_window(start, 256, 6, 1);

    // reset in row 8, so the frame ends at row 7
    target = start + 8 * 128 + random_range(STREAM_TEST, 10, 60);
    wait_words(target, "row 8");
    @(posedge clk_fill);
    #(fill_drive / 2);
    rst_fill_n = 0;
    model_fill_reset(0);
    flush_fill();
    note($sformatf("fill reset in row 8 with %0d strips outstanding", expected_data.size()));
    start = stream_position();
    queue_rows(6, 32);
    line_budget += 6;
    repeat (6) @(posedge clk_fill);
    @(posedge clk_fill);
    #(fill_drive / 2);
    rst_fill_n = 1;
    note("fill reset released, next frame offered at once");

    // hold off an endless frame of 64 pixels after its row 10
    configure_in_window(start, 64, 0, 3);
    check_frame_cut("fill reset in row 8 of 12");
    clear_frame_cut("FRAME_CUT cleared after row 8");
    start = stream_position();
    queue_rows(20, 8);
    line_budget += 4;
    wait_words(start + 88, "row 10 of the endless frame");
    stable = 0;
    while (stable < 60 && !stop_requested) begin
      @(posedge clk_fill);
      stable = fill_accepted == start + 88 && fill_valid === 1'b1 ? stable + 1 : 0;
      check_progress("the fill to be held off");
    end
    wait_drained("line 3 of the endless frame");
    expected_bank = row_y[slot(row_count - 1)] % 10;
    reg_expect(FILL_STATUS, 32'h0000_080a | (expected_bank << 16), 32'hffff_ffff,
               "FILL_STATUS with the FIFO full");
    @(posedge clk_fill);
    #(fill_drive / 2);
    rst_fill_n = 0;
    model_fill_reset(1);
    flush_fill();
    note("fill reset with the FIFO full");

    // send 16-pixel rows 0 to 5 and one word of row 6
    reg_write_value(LINE_WIDTH, 16);
    start = stream_position();
    queue_rows(6, 2);
    queue_words(1, -1);
    @(posedge clk_fill);
    #(fill_drive / 2);
    rst_fill_n = 1;
    repeat (30) @(posedge clk_fill);
    reg_expect(FILL_STATUS, 32'h0000_080a | (expected_bank << 16), 32'hffff_ffff,
               "FILL_STATUS after the fill reset");

    // The cut frame's last line has no budget yet, so nothing is reported.
    reg_expect(FRAME_CUT, model_register_value(FRAME_CUT), 32'hffff_ffff,
               "FRAME_CUT before the last line of the frame cut with the FIFO full");
    line_budget += 6 + 2;
    check_frame_cut("fill reset with the FIFO full");
    clear_frame_cut("FRAME_CUT cleared after the FIFO was full");

    // offer line 2, which waits for row 6
    last_progress_cycle = cycle;
    while (!(generator_frame - epoch_first_frame == 3 && generator_line == 2) && !stop_requested) begin
      @(posedge clk_core);
      check_progress("lines 0 and 1 of the 16-pixel frame");
    end
    plan_to_end(0, 1'b1, 16);
    generator_line = 3;
    wait_words(start + 13, "row 6");
    wait_fifo_empty();
    if (line_reached(3, 2))
      fail("line 2 started before row 6 was complete");

    // drop row 6, so that row 5 ends the frame, and offer the next frame at once
    @(posedge clk_fill);
    #(fill_drive / 2);
    rst_fill_n = 0;
    model_fill_reset(0);
    note("fill reset while line 2 waits for row 6");
    reg_write_value(FRAME_ROWS, 3);
    queue_rows(3, 2);
    @(posedge clk_fill);
    #(fill_drive / 2);
    rst_fill_n = 1;
    line_budget += 3 + 3;
    check_frame_cut("fill reset while line 2 waits");
    clear_frame_cut("FRAME_CUT cleared after the waiting line");
    wait_drained("the last lines");

    // end endless frames by fill resets, three rows and one word each
    // Each frame moves the last complete row on by three banks, so ten frames put it in
    // every bank once.
    check_begin("fill resets in frames without end");
    reg_write_value(FRAME_ROWS, 0);
    for (int round = 0; round < 10; round++) begin
      start = stream_position();
      queue_rows(3, 2);
      queue_words(1, -1);
      line_budget += 3;
      wait_words(start + 7, "three rows and one word");
      wait_fifo_empty();
      pulse_fill_reset(0);
      check_frame_cut($sformatf("fill reset after the last complete row in bank %0d", row_y[slot(row_count - 2)] % 10));
      clear_frame_cut("FRAME_CUT cleared");
      wait_drained($sformatf("the lines of the frame ended in bank %0d", row_y[slot(row_count - 2)] % 10));
    end
    check_end();

    // Cut a frame of 20 rows in row 10. After its line 9 the next frame's first line is
    // offered, and it must wait until FRAME_CUT[0] is cleared.
    check_begin("frame cut in row 10 of 20");
    configure(64, 20, 3);
    start = stream_position();
    queue_rows(10, 8);
    queue_words(3, -1);
    line_budget += 9;
    wait_words(start + 83, "three words of row 10");
    wait_fifo_empty();
    frame = row_frame[slot(row_count - 1)] - epoch_first_frame;
    pulse_fill_reset(0);

    // hold back line 9, the last, so that the cut is not yet reported
    wait_drained("lines 0 to 8 of the cut frame");
    reg_expect(FRAME_CUT, model_register_value(FRAME_CUT), 32'hffff_ffff,
               "FRAME_CUT with line 9 of the cut frame not yet opened");
    configure(128, 4, 0);
    queue_rows(4, 16);
    line_budget += 1 + 4;
    check_frame_cut("fill reset in row 10 of 20");
    last_progress_cycle = cycle;
    while (!(line_reached(frame + 1, 0) || (load_frame - epoch_first_frame == frame && load_line == 10
             && command_queue.size() > 0)) && !stop_requested) begin
      @(posedge clk_core);
      check_progress("line 9 of the cut frame");
    end
    offered = 0;
    repeat (500) begin
      @(posedge clk_core);
      if (ld_cmd_valid === 1'b1 && sampled_ld_cmd_ready !== 1'b1)
        offered++;
    end
    if (offered < 400)
      fail($sformatf("first line of the next frame offered in only %0d of 500 cycles", offered));
    else if (!line_reached(frame + 1, 0))
      note($sformatf("first line of the next frame held for %0d cycles with a command offered", offered));
    reg_expect(FRAME_CUT, 32'h000a_0001, 32'hffff_ffff, "FRAME_CUT while the next frame waits");
    clear_frame_cut("FRAME_CUT cleared to let the next frame start");
    wait_line(frame + 1, 0);
    note("first line of the next frame started after the clear");
    wait_drained("the frame after the cut");

    // a fill reset after the last row of a frame ends no frame
    configure(64, 3, 2);
    start = stream_position();
    queue_rows(3, 8);
    line_budget += 3;
    wait_words(start + 24, "the three-row frame");
    wait_fifo_empty();
    pulse_fill_reset(0);
    check_frame_cut("fill reset between frames");
    queue_rows(3, 8);
    line_budget += 3;
    wait_drained("the frame after the fill reset between frames");
    check_end();

    // Reset with the FIFO pointers at 5. After a fill reset between frames, send a row of
    // 6 words, two rows of 256 words and 255 words of a third.
    check_begin("fill reset with the FIFO pointers at 5");
    wait_fifo_empty();
    pulse_fill_reset(0);
    pointer_base = stream_position();
    configure(48, 1, 3);
    queue_rows(1, 6);
    line_budget += 1;
    fill_barrier = pointer_base + 6;
    wait_words(fill_barrier, "the 48-pixel row");
    wait_fifo_empty();
    configure(2048, 20, 3);
    queue_rows(2, 256);
    queue_words(255, -1);
    fill_barrier = NO_BARRIER;
    wait_words(pointer_base + 6 + 2 * 256 + 255, "255 words of row 2");
    wait_fifo_empty();
    wait_drained("the line of the 48-pixel frame");
    note($sformatf("FIFO pointers at %0d", (fill_accepted - pointer_base) % 16));
    repeat (20) @(posedge clk_core);
    status = 32'h0000_0002 | (32'(row_y[slot(open_row)] % 10) << 16);
    reg_expect(FILL_STATUS, status, 32'hffff_ffff, "FILL_STATUS before the reset in row 2");
    pulse_fill_reset(0);
    repeat (20) @(posedge clk_core);
    reg_expect(FILL_STATUS, status, 32'hffff_ffff, "FILL_STATUS after the reset in row 2");
    reg_expect(FRAME_CUT, model_register_value(FRAME_CUT), 32'hffff_ffff,
               "FRAME_CUT before the lines of the 2,048-pixel frame");
    line_budget += 2;
    check_frame_cut("fill reset in row 2 of 2,048 pixels");
    clear_frame_cut("FRAME_CUT cleared after row 2");
    configure(128, 3, 1);
    queue_rows(3, 16);
    line_budget += 3;
    wait_drained("the 2,048-pixel frame and the next");
    check_end();

    // Reset as row 12's words leave the FIFO, from a few cycles before the pop to a few
    // after. Rows 0 to 11 are complete, and row 12 waits in the full FIFO for the
    // release that line 6 gives. Either outcome is allowed. The filling bank tells at once
    // which it was, and FRAME_CUT confirms it when the frame's last line opens.
    check_begin("fill reset with the row's last word in the FIFO");
    kept_rounds = 0;
    dropped_rounds = 0;
    configure(64, 0, 3);
    for (int round = 0; round < 12; round++) begin
      start = stream_position();
      queue_rows(16, 8);
      line_budget += 6;
      wait_words(start + 104, "row 12 in the FIFO");
      wait_drained("lines 0 to 5");
      stable = 0;
      while (stable < 40 && !stop_requested) begin
        @(posedge clk_fill);
        stable = fill_accepted == start + 104 ? stable + 1 : 0;
        check_progress("the fill to be held off at row 12");
      end
      frame = row_frame[slot(row_count - 1)] - epoch_first_frame;
      expected_bank = row_y[slot(row_count - 1)] % 10;
      line_budget += 1;
      wait_line(frame, 6);
      repeat (8 + round) @(posedge clk_core);
      #(core_drive / 2);
      rst_fill_n = 0;
      repeat (10) @(posedge clk_core);
      reg_read_value(FILL_STATUS, status);
      if (status[19:16] == (expected_bank + 1) % 10) begin
        kept = 13;
      end else begin
        kept = 12;
        if (status[19:16] != expected_bank)
          fail($sformatf("FILL_STATUS read %08h after a reset in row 12, expected filling bank %0d or %0d",
                         status, expected_bank, (expected_bank + 1) % 10));
      end
      if (kept == 13)
        kept_rounds++;
      else
        dropped_rounds++;
      model_fill_reset_kept(kept);
      flush_fill();
      note($sformatf("fill reset %0d cycles after line 6 started: %0d rows kept", 8 + round, kept));
      @(posedge clk_fill);
      #(fill_drive / 2);
      rst_fill_n = 1;
      line_budget += kept - 7;
      check_frame_cut("fill reset with row 12 in the FIFO");
      clear_frame_cut("FRAME_CUT cleared after the race");
      wait_drained("the lines of the cut frame");
    end
    note($sformatf("%0d resets kept row 12, %0d dropped it", kept_rounds, dropped_rounds));
    check_end();

    // Assert a second fill reset in the first cycles after fill_ready rises from the first,
    // while the first flush may still be acknowledged, with 0 to 3 words of a row between.
    // The cut from the first reset must stand, and the next frame must arrive intact.
    check_begin("second fill reset as the first flush ends");
    configure(64, 4, 2);
    for (int round = 0; round < 12; round++) begin
      delay = round % 6;
      sent = round % 4;
      hold = 1 + round / 6;

      // send two rows and three words of a four-row frame
      start = stream_position();
      queue_rows(2, 8);
      queue_words(3, -1);
      line_budget += 2;
      wait_words(start + 19, "two rows and three words");
      wait_fifo_empty();

      // cut the frame with a one-cycle reset
      @(posedge clk_fill);
      #(fill_drive / 2);
      rst_fill_n = 0;
      model_fill_reset(0);
      flush_fill();
      queue_words(sent, -1);
      @(posedge clk_fill);
      #(fill_drive / 2);
      rst_fill_n = 1;

      // wait for fill_ready, then for the chosen delay
      last_progress_cycle = cycle;
      while (sampled_fill_ready !== 1'b1 && !stop_requested) begin
        @(posedge clk_fill);
        check_progress("fill_ready after the first reset");
      end
      repeat (delay) @(posedge clk_fill);

      // reset again and drop the words sent in between
      #(fill_drive / 2);
      rst_fill_n = 0;
      model_fill_reset(0);
      flush_fill();
      repeat (hold) @(posedge clk_fill);
      #(fill_drive / 2);
      rst_fill_n = 1;

      // count the edges until fill_ready is high
      edges = 0;
      last_progress_cycle = cycle;
      while (sampled_fill_ready !== 1'b1 && !stop_requested) begin
        @(posedge clk_fill);
        edges++;
        check_progress("fill_ready after the second reset");
      end
      note($sformatf("second reset %0d cycles after fill_ready rose, %0d words between, held %0d cycles",
                     delay, fill_accepted - start - 19, hold));
      note($sformatf("fill_ready high at edge %0d after the second reset ended", edges));
      check_frame_cut($sformatf("second fill reset %0d cycles after the first", delay));
      clear_frame_cut("FRAME_CUT cleared after the second reset");
      wait_drained("the lines of the cut frame");
    end

    // send a whole frame and compare FILL_STATUS at rest
    start = stream_position();
    queue_rows(4, 8);
    line_budget += 4;
    wait_words(start + 32, "the frame after the double resets");
    wait_fifo_empty();
    wait_drained("the frame after the double resets");
    repeat (40) @(posedge clk_core);
    expected_fill_status(known, status);
    if (known)
      reg_expect(FILL_STATUS, status, 32'hffff_ffff, "FILL_STATUS after the double resets");
    else
      fail("FILL_STATUS not predicted after the double resets");
    check_end();
    check_two_cuts();
    check_short_fill_reset();
    check_cut_clear_race();
    check_trace_cut_count();
    check_trace_cut_hold();
    check_trace_flush();
    check_flush_with_core_stopped();
    final_checks();
    print_first_strip_figure();
  endtask

  // run register resets
  task automatic run_reset_reg();
    bit seen;
    bit [31:0] data;
    release_resets();
    check_register_reset_write();
    check_register_reset_clear();
    configure(128, 0, 3);
    plan_of_frame[0] = PLAN_RANDOM;
    queue_rows(60, 16);
    line_budget = 56;
    wait_line(0, 3);
    for (int round = 0; round < 3; round++) begin
      // drop a request in the reset, raise one in the first cycle after
      reg_raise(1, CG_ENABLE, 2);
      repeat (random_range(STREAM_TEST, 0, 2)) @(posedge clk_reg);
      @(posedge clk_reg);
      #(reg_drive / 2);
      rst_reg_n = 0;
      @(posedge clk_reg);
      reg_drop(0);
      repeat (3) @(posedge clk_reg);
      @(posedge clk_reg);
      #(reg_drive / 2);
      rst_reg_n = 1;
      #(reg_drive / 2);
      reg_req = 1;
      reg_write = 0;
      reg_addr = LINE_WIDTH;
      reg_wdata = 0;
      reg_await_ack(seen, data, 800);
      if (!seen)
        abort("read raised in the first cycle after register reset not acknowledged");
      if (data !== 32'd128)
        fail($sformatf("LINE_WIDTH read %08h after register reset, expected 00000080", data));
      reg_drop(1);
      reg_read_value(CG_ENABLE, data);
      if (data !== 32'd2 && data !== 32'(model_cg_enable))
        fail($sformatf("CG_ENABLE read %08h after an interrupted write of 2", data));
      model_cg_enable = int'(data);

      // hold a request over the reset
      reg_raise(1, CG_ENABLE, 3);
      repeat (random_range(STREAM_TEST, 0, 2)) @(posedge clk_reg);
      @(posedge clk_reg);
      #(reg_drive / 2);
      rst_reg_n = 0;
      repeat (4) @(posedge clk_reg);
      #(reg_drive / 2);
      rst_reg_n = 1;
      reg_await_ack(seen, data, 800);
      if (!seen)
        abort("request held over register reset not acknowledged");
      model_register_write(CG_ENABLE, 3);
      reg_drop(1);
      reg_expect(CG_ENABLE, 3, 32'hffff_ffff, "CG_ENABLE after a held write");

      // reset while the acknowledge is high
      reg_raise(0, BORDER, 0);
      reg_await_ack(seen, data, 800);
      if (!seen || data !== 32'd3)
        fail($sformatf("BORDER read %08h before register reset", data));
      #(reg_drive / 2);
      rst_reg_n = 0;
      repeat (2) @(posedge clk_reg);
      reg_drop(0);
      repeat (2) @(posedge clk_reg);
      #(reg_drive / 2);
      rst_reg_n = 1;
      #(reg_drive / 2);
      reg_req = 1;
      reg_write = 1;
      reg_addr = CG_ENABLE;
      reg_wdata = 6;
      reg_await_ack(seen, data, 800);
      if (!seen)
        abort("write raised in the first cycle after register reset not acknowledged");
      model_register_write(CG_ENABLE, 6);
      reg_drop(1);
      expect_configuration($sformatf("register reset round %0d", round));
      reg_write_value(CG_ENABLE, 7);
      repeat (random_range(STREAM_TEST, 5, 40)) @(posedge clk_reg);
    end
    note("register resets done, traffic continues");
    wait_drained("the last lines");
    final_checks();
    print_first_strip_figure();
  endtask

  // run a cut frame longer than the FRAME_CUT count can hold
  task automatic run_cut_count();
    int start;
    int rows;
    release_resets();
    configure(8, 0, 3);
    check_begin("FRAME_CUT count at saturation");
    rows = CUT_COUNT_LIMIT + 5;
    note($sformatf("frame without end of %0d rows of 8 pixels", rows));
    start = stream_position();
    queue_rows(rows, 1);
    line_budget = rows;
    for (int part = 1; part <= 8; part++) begin
      wait_words(start + rows / 8 * part, "the rows of the long frame");
      note($sformatf("%0d rows taken, %0d lines done", fill_accepted - start, lines_completed));
    end
    wait_words(start + rows, "the last rows of the long frame");
    wait_fifo_empty();
    pulse_fill_reset(0);
    check_frame_cut("fill reset after the last row of the long frame");
    reg_expect(FRAME_CUT, 32'hffff_0001, 32'hffff_ffff, "FRAME_CUT count of the long frame");
    clear_frame_cut("FRAME_CUT cleared after the long frame");
    wait_drained("the last lines of the long frame");
    check_end();
    final_checks();
  endtask

  // run register checks
  task automatic run_regs();
    int addresses [$];
    int address;
    bit known;
    bit [7:0] registers [7];
    int gate_values [11];
    bit seen;
    bit [31:0] data;
    registers = '{LINE_WIDTH, FRAME_ROWS, BORDER, CG_ENABLE, FILL_STATUS, OVERFLOW, FRAME_CUT};
    gate_values = '{0, 1, 2, 3, 4, 5, 6, 0, 5, 2, 7};
    release_resets();

    // read the reset values
    reg_expect(LINE_WIDTH, 32'h800, 32'hffff_ffff, "LINE_WIDTH reset value");
    reg_expect(FRAME_ROWS, 0, 32'hffff_ffff, "FRAME_ROWS reset value");
    reg_expect(BORDER, 3, 32'hffff_ffff, "BORDER reset value");
    reg_expect(CG_ENABLE, 7, 32'hffff_ffff, "CG_ENABLE reset value");
    reg_expect(FILL_STATUS, 0, 32'hffff_ffff, "FILL_STATUS reset value");
    reg_expect(OVERFLOW, 0, 32'hffff_ffff, "OVERFLOW reset value");
    reg_expect(FRAME_CUT, 0, 32'hffff_ffff, "FRAME_CUT reset value");

    // read offsets one bit away from a register, and a few others
    foreach (registers[r])
      for (int b = 0; b < 8; b++) begin
        address = registers[r] ^ (1 << b);
        known = 0;
        foreach (registers[s])
          if (registers[s] == address)
            known = 1;
        foreach (addresses[i])
          if (addresses[i] == address)
            known = 1;
        if (!known)
          addresses.push_back(address);
      end
    addresses.push_back(8'h1c);
    addresses.push_back(8'hff);
    note($sformatf("reading %0d undefined offsets", addresses.size()));
    foreach (addresses[i])
      reg_expect(8'(addresses[i]), 0, 32'hffff_ffff, "undefined offset");
    foreach (addresses[i])
      if (i % 3 == 0)
        reg_write_value(8'(addresses[i]), 32'hffff_ffff);
    expect_configuration("after writes to undefined offsets");
    reg_expect(FILL_STATUS, 0, 32'hffff_ffff, "FILL_STATUS after writes to undefined offsets");
    reg_expect(OVERFLOW, 0, 32'hffff_ffff, "OVERFLOW after writes to undefined offsets");
    reg_expect(FRAME_CUT, 0, 32'hffff_ffff, "FRAME_CUT after writes to undefined offsets");

    // write legal and illegal widths
    reg_write_value(LINE_WIDTH, 8);
    reg_expect(LINE_WIDTH, 8, 32'hffff_ffff, "LINE_WIDTH write 8");
    reg_write_value(LINE_WIDTH, 15);
    reg_expect(LINE_WIDTH, 8, 32'hffff_ffff, "LINE_WIDTH write 15");
    reg_write_value(LINE_WIDTH, 32'h805);
    reg_expect(LINE_WIDTH, 2048, 32'hffff_ffff, "LINE_WIDTH write 0x805");
    reg_write_value(LINE_WIDTH, 1000);
    reg_expect(LINE_WIDTH, 1000, 32'hffff_ffff, "LINE_WIDTH write 1000");
    reg_write_value(LINE_WIDTH, 0);
    reg_write_value(LINE_WIDTH, 7);
    reg_write_value(LINE_WIDTH, 2056);
    reg_write_value(LINE_WIDTH, 4095);
    reg_write_value(LINE_WIDTH, 32'h1008);
    reg_write_value(LINE_WIDTH, 32'h8000_0010);
    reg_write_value(LINE_WIDTH, 32'hffff_ffff);
    reg_expect(LINE_WIDTH, 1000, 32'hffff_ffff, "LINE_WIDTH after invalid writes");

    // check the field layouts
    reg_write_value(FRAME_ROWS, 32'hffff_ffff);
    reg_expect(FRAME_ROWS, 32'hffff, 32'hffff_ffff, "FRAME_ROWS all ones");
    reg_write_value(FRAME_ROWS, 32'h0001_a5a5);
    reg_expect(FRAME_ROWS, 32'ha5a5, 32'hffff_ffff, "FRAME_ROWS pattern");
    for (int v = 0; v < 4; v++) begin
      reg_write_value(BORDER, 32'hffff_fffc | v);
      reg_expect(BORDER, v, 32'hffff_ffff, "BORDER value");
    end
    for (int v = 0; v < 8; v++) begin
      reg_write_value(CG_ENABLE, 32'hffff_fff8 | v);
      reg_expect(CG_ENABLE, v, 32'hffff_ffff, "CG_ENABLE value");
    end
    reg_write_value(CG_ENABLE, 1);
    reg_write_value(CG_ENABLE, 2);
    reg_write_value(CG_ENABLE, 4);
    reg_expect(CG_ENABLE, 4, 32'hffff_ffff, "CG_ENABLE after three writes");
    reg_write_value(BORDER, 1);
    reg_write_value(FRAME_ROWS, 9);
    reg_write_value(BORDER, 2);
    reg_expect(BORDER, 2, 32'hffff_ffff, "BORDER after two writes");
    reg_expect(FRAME_ROWS, 9, 32'hffff_ffff, "FRAME_ROWS between BORDER writes");
    reg_write_value(FILL_STATUS, 32'hffff_ffff);
    reg_expect(FILL_STATUS, 0, 32'hffff_ffff, "FILL_STATUS after a write");
    reg_write_value(OVERFLOW, 32'hffff_ffff);
    reg_expect(OVERFLOW, 0, 32'hffff_ffff, "OVERFLOW after a write of ones");
    reg_write_value(FRAME_CUT, 32'hffff_ffff);
    reg_expect(FRAME_CUT, 0, 32'hffff_ffff, "FRAME_CUT after a write of ones");

    // follow FILL_STATUS while the regulator holds the fill off
    configure(8, 0, 3);
    reg_write_value(CG_ENABLE, 7);
    expect_configuration("8-pixel rows");
    plan_of_frame[0] = PLAN_PHASE;
    queue_rows(3, 1);
    wait_words(3, "three rows");
    repeat (30) @(posedge clk_core);
    reg_expect(FILL_STATUS, 32'h0003_0003, 32'hffff_ffff, "FILL_STATUS with three rows");
    reg_expect(OVERFLOW, 0, 32'hffff_ffff, "OVERFLOW with three rows");
    queue_rows(16, 1);
    wait_words(18, "rows 3 to 17");
    repeat (60) @(posedge clk_fill);
    if (fill_accepted != 18)
      fail($sformatf("%0d words taken with every bank full, expected 18", fill_accepted));
    reg_expect(FILL_STATUS, 32'h0000_080a, 32'hffff_ffff, "FILL_STATUS with every bank full");
    reg_expect(OVERFLOW, 4, 32'hffff_ffff, "OVERFLOW with the front end held off");
    reg_write_value(OVERFLOW, 4);
    reg_expect(OVERFLOW, 4, 32'hffff_ffff, "OVERFLOW cleared while still held off");

    // clear again and hold the request until the hold-off has ended
    reg_raise(1, OVERFLOW, 4);
    reg_await_ack(seen, data, 800);
    if (!seen)
      abort("no acknowledge for a clear of OVERFLOW");
    line_budget = 5;
    wait_drained("lines 0 to 4");
    repeat (40) @(posedge clk_reg);
    reg_drop(1);
    reg_expect(OVERFLOW, 4, 32'hffff_ffff, "OVERFLOW after a long-held clear during a hold-off");
    repeat (60) @(posedge clk_core);
    reg_expect(FILL_STATUS, 32'h0001_080a, 32'hffff_ffff, "FILL_STATUS after line 4");
    line_budget = 3;
    wait_drained("lines 5 to 7");
    repeat (60) @(posedge clk_core);
    reg_expect(FILL_STATUS, 32'h0004_050a, 32'hffff_ffff, "FILL_STATUS after line 7");
    reg_write_value(OVERFLOW, 4);
    reg_expect(OVERFLOW, 0, 32'hffff_ffff, "OVERFLOW cleared after the hold-off");
    line_budget = 7;
    wait_drained("lines 8 to 14");
    repeat (60) @(posedge clk_core);
    reg_expect(FILL_STATUS, 32'h0009_0008, 32'hffff_ffff, "FILL_STATUS after line 14");
    final_checks();

    // Cut the frame of 19 rows and check the FRAME_CUT fields. The cut shows only once the
    // load side opens line 18, the frame's last.
    check_begin("FRAME_CUT fields");
    pulse_fill_reset(0);
    repeat (20) @(posedge clk_core);
    reg_expect(FRAME_CUT, 0, 32'hffff_ffff, "FRAME_CUT after a fill reset, before the last line");
    line_budget = 4;
    check_frame_cut("FRAME_CUT at the last line of the cut frame");
    reg_write_value(FRAME_CUT, 0);
    reg_expect(FRAME_CUT, 32'h0013_0001, 32'hffff_ffff, "FRAME_CUT after a write of 0");
    reg_write_value(FRAME_CUT, 32'hfffe_0000);
    reg_expect(FRAME_CUT, 32'h0013_0001, 32'hffff_ffff, "FRAME_CUT after a write to its count");

    // a register reset keeps the flag
    @(posedge clk_reg);
    #(reg_drive / 2);
    rst_reg_n = 0;
    repeat (4) @(posedge clk_reg);
    #(reg_drive / 2);
    rst_reg_n = 1;
    reg_expect(FRAME_CUT, 32'h0013_0001, 32'hffff_ffff, "FRAME_CUT after a register reset");
    clear_frame_cut("FRAME_CUT after a clear");
    wait_drained("lines 15 to 18");

    // a fill reset with no row since the frame ended sets nothing
    pulse_fill_reset(0);
    check_frame_cut("FRAME_CUT after a fill reset that ends no frame");
    check_end();

    // reset the core while an acknowledge is high, with a read held over it
    reg_raise(0, LINE_WIDTH, 0);
    reg_await_ack(seen, data, 800);
    if (!seen || data !== 32'd8)
      fail($sformatf("LINE_WIDTH read %08h before core reset", data));
    assert_core_reset();
    reg_drop(1);
    reg_raise(0, LINE_WIDTH, 0);
    repeat (40) @(posedge clk_core);
    release_core_reset();
    reg_await_ack(seen, data, 800);
    if (!seen || data !== 32'h800)
      fail($sformatf("LINE_WIDTH read %08h over core reset, expected the reset value 00000800", data));
    reg_drop(1);
    reg_expect(FRAME_CUT, 0, 32'hffff_ffff, "FRAME_CUT after core reset");

    // force the clock gates open and release them under traffic
    note("core reset, then traffic with CG_ENABLE changes");
    repeat (10) @(posedge clk_reg);
    configure(64, 8, 3);
    plan_of_frame[0] = PLAN_FULL;
    plan_of_frame[1] = PLAN_MIXED;
    plan_of_frame[2] = PLAN_PHASE;
    queue_rows(24, 8);
    line_budget = 24;
    foreach (gate_values[step]) begin
      repeat (random_range(STREAM_TEST, 5, 30)) @(posedge clk_reg);
      reg_write_value(CG_ENABLE, 32'(gate_values[step]));
      reg_expect(CG_ENABLE, 32'(gate_values[step]), 32'hffff_ffff, "CG_ENABLE under traffic");
      check_fill_status_range("FILL_STATUS under traffic");
    end
    wait_drained("the last lines");
    final_checks();
    print_first_strip_figure();
  endtask

  // Start each process in its own initial block once the options are read. Forked from the
  // main block, they broke builds with tracing.
  initial begin
    wait (bench_ready);
    clock_core();
  end

  initial begin
    wait (bench_ready);
    clock_fill();
  end

  initial begin
    wait (bench_ready);
    clock_reg();
  end

  initial begin
    wait (bench_ready);
    core_port();
  end

  initial begin
    wait (bench_ready);
    fill_port();
  end

  initial begin
    wait (bench_ready);
    register_monitor();
  end

  initial begin
    wait (bench_ready);
    generator();
  end

  initial begin
    wait (bench_ready);
    watchdog();
  end

  initial begin
    wait (bench_ready);
    stopper();
  end

  initial begin
    wait (bench_ready);
    register_host();
  end

  initial begin
    wait (bench_ready);
    reset_pulser();
  end

  // main

  initial begin : main
    // drive inputs and resets at time zero
    clk_core = 0;
    clk_fill = 0;
    clk_reg = 0;
    rst_core_n = 0;
    rst_fill_n = 0;
    rst_reg_n = 0;
    ld_cmd_valid = 0;
    ld_cmd_start_px = 0;
    ld_cmd_run_start = 0;
    win_ready = 1;
    fill_valid = 0;
    fill_data = 0;
    fill_eol = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;

    // options
    test_name = "workload";
    seed = 1;
    core_period = 7.299;
    fill_period = 10.0;
    reg_period = 20.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    core_drive = core_period * 0.25;
    fill_drive = fill_period * 0.25;
    reg_drive = reg_period * 0.25;
    watchdog_ns = test_name == "cut_count" ? 3.0e6 : 400.0e3;

    // bench state
    errors = 0;
    checking = 0;
    finished = 0;
    stop_requested = 0;
    cycle = 0;
    last_progress_cycle = 0;
    for (int s = 0; s < 4; s++)
      random_state[s] = 32'h9e37_79b9 * (seed + 1) + 32'h7f4a_7c15 * (s + 1) + 1;
    sampled_ld_cmd_ready = 0;
    sampled_win_valid = 0;
    sampled_win_data = '0;
    sampled_fill_ready = 0;
    sampled_reg_ack = 0;
    sampled_reg_rdata = 0;
    sampled_core_reset = 1;
    sampled_fill_reset = 1;
    sampled_reg_reset = 1;
    fill_accepted = 0;
    fill_barrier = NO_BARRIER;
    fill_gap_percent = 0;
    fill_flush = 0;
    fill_taken = 0;
    fill_core_reset_edges = 0;
    fill_release_edges = 0;
    fill_hold_offs = 0;
    fill_ignored = 0;
    overflow_bit2_possible = 0;
    fill_model_deferred = 0;
    command_gap_percent = 0;
    command_flush = 0;
    command_taken = 0;
    core_reset_edges = 0;
    core_release_edges = 0;
    ready_low_edges = 0;
    last_command_idle_cycle = 0;
    lane_mode = LANES_READY;
    lane_pattern = 0;
    lane_pattern_left = 0;
    lane_script_start = -1;
    lane_level = 1;
    frame_end_delay = 0;
    frame_end_length = 60;
    frame_end_cycle = -1;
    frame_end_stalls = 0;
    previous_strip_cycle = -100;
    previous_command_cycle = -100;
    back_to_back_pairs = 0;
    check_name = "";
    check_first_error = 0;
    last_stall_cycle = 0;
    hold_pending = 0;
    held_data = '0;
    ack_rise_time = 0;
    reg_release_edges = 0;
    previous_ack = 0;
    previous_req = 0;
    host_posted = 0;
    host_served = 0;
    host_result = 0;
    row_count = 0;
    frame_count = 0;
    short_rows = 0;
    long_rows = 0;
    load_rows_missing = 0;
    line_timed = 0;
    line_measurable = 0;
    line_start_cycle = 0;
    line_strips = 0;
    line_runs = 0;
    line_width_px = 0;
    line_time_count = 0;
    line_time_figure = 0;
    strips_checked = 0;
    strips_failed = 0;
    lines_completed = 0;
    first_strip_max = 0;
    first_strip_count = 0;
    line_budget = 0;
    cut_reports = 0;
    cut_report_time = 0;
    command_release_time = 0;
    pulse_armed = 0;
    core_clock_stopped = 0;
    for (int f = 0; f < PLAN_LIMIT; f++) begin
      plan_of_frame[f] = PLAN_FULL;
      fixed_start[f] = 0;
      fixed_flag[f] = 1;
      lane_of_frame[f] = LANES_READY;
      gap_of_frame[f] = 0;
    end
    profile_by_frame = 0;
    model_core_reset();
    command_flush = 0;

    note($sformatf("seed %0d, clk_core period %0.3f ns", seed, core_period));
    bench_ready = 1;

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "phases": run_phases();
      "frames": run_frames();
      "rows": run_rows();
      "reset_core": run_reset_core();
      "reset_fill": run_reset_fill();
      "reset_reg": run_reset_reg();
      "regs": run_regs();
      "cut_count": run_cut_count();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
