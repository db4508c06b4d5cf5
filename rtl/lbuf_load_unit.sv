// Load unit
`include "lbuf_widths.svh"

module lbuf_load_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [`LBUF_PIXEL_BITS-1:0] cmd_start_px,
  input  logic        cmd_run_start,
  input  logic [9:0]  bank_complete,
  input  logic [9:0]  bank_lap,
  input  logic [9:0]  bank_first,
  input  logic [9:0]  bank_last,
  input  logic [10*`LBUF_ADDRESS_BITS-1:0] bank_width,
  input  logic [19:0] bank_border,
  input  logic [9:0]  bank_cut,
  input  logic        cut_pending,
  output logic        cut_report,
  output logic [15:0] cut_rows,
  output logic [9:0]  release_banks,
  output logic [`LBUF_ADDRESS_BITS-1:0] read_address,
  output logic [9:0]  read_enable,
  output logic [9:0]  capture_enable,
  output logic        merge_advance,
  output logic [35:0] row_bank,
  output logic [8:0]  row_zero,
  output logic        shift,
  output logic [2:0]  offset,
  output logic [2:0]  left_columns,
  output logic [4:0]  right_first,
  output logic        replicate,
  output logic        push,
  input  logic        stall,
  input  logic        stall_next,
  output logic        bank_busy,
  output logic        load_busy
);

  // Size word positions with a sign and room past the line's last word, and the start
  // limit for 8W + 4. A size cast keeps the sign of its integer, so DISTANCE_BITS'(0) and
  // DISTANCE_BITS'(3) are signed constants.
  localparam int ADDRESS_BITS = `LBUF_ADDRESS_BITS;
  localparam int WORD_BITS = ADDRESS_BITS + 2;
  localparam int DISTANCE_BITS = ADDRESS_BITS + 3;
  localparam int LIMIT_BITS = `LBUF_PIXEL_BITS + 1;

  // Strip controls: replicate, right_first, left_columns, offset
  typedef logic [11:0] control_t;

  logic        stall_previous;
  logic        freeze;
  logic        swap;
  logic        advance;

  logic [3:0]  next_centre;
  logic        next_lap;
  logic [2:0]  next_above;
  logic [15:0] row_first;
  logic [15:0] row_last;
  logic [16*ADDRESS_BITS-1:0] row_widths;
  logic [31:0] row_borders;
  logic [15:0] row_cut;
  logic [3:0]  look_bank [5];
  logic [4:0]  look_ready;
  logic [3:0]  look_last;
  logic        look_ok;
  logic [2:0]  look_below;
  logic [2:0]  look_above;

  logic        line_ok;
  logic [3:0]  line_centre;
  logic [2:0]  line_above;
  logic [2:0]  line_below;
  logic [ADDRESS_BITS-1:0] line_width;
  logic [LIMIT_BITS-1:0] line_limit;
  logic [1:0]  line_border;
  logic        line_last;
  logic        line_cut;
  logic [9:0]  line_mask;

  logic [3:0]  centre;
  logic [2:0]  above;
  logic [2:0]  below;
  logic [ADDRESS_BITS-1:0] width;
  logic [LIMIT_BITS-1:0] limit;
  logic [1:0]  row_border;
  logic        last;
  logic        cut;
  logic        cut_hold;
  logic [15:0] frame_lines;
  logic [15:0] lines_next;
  logic [9:0]  mask;
  logic [9:0]  release_mask;

  logic        taken;
  logic        taken_run;
  logic        taken_new;
  logic [2:0]  taken_phase;
  logic        opened;
  logic [9:0]  open_mask;
  logic [ADDRESS_BITS-1:0] open_width;
  logic [3:0]  open_centre;
  logic [2:0]  open_above;
  logic [2:0]  open_below;
  logic        open_repeat;

  logic        line_open;
  logic [1:0]  reads_left;
  logic [2:0]  run_offset;
  logic [WORD_BITS-1:0] end_after;

  logic        accept;
  logic        run_start;
  logic [LIMIT_BITS-1:0] start_limit;
  logic [9:0]  start_mask;
  logic [WORD_BITS-1:0] start_word;
  logic        start_in_line;
  logic [WORD_BITS-1:0] follow_word;
  logic        follow_in_line;
  logic        follow_end;
  logic        slot_valid;
  logic        slot_push;
  logic        slot_end;
  logic [WORD_BITS-1:0] slot_word;
  logic [9:0]  slot_enable;
  logic        line_open_next;
  logic [1:0]  reads_left_next;

  logic [WORD_BITS-1:0] a_word;
  logic [9:0]  a_enable;
  logic [WORD_BITS-1:0] p_word;
  logic [9:0]  p_enable;
  logic        a_valid;
  logic        a_push;
  logic        a_end;
  control_t    a_control;
  logic [2:0]  a_offset;
  logic [9:0]  pending_release;

  logic        s_valid;
  logic        s_push;
  logic        s_end;
  logic [9:0]  s_enable;
  control_t    s_control;
  logic [3:0]  s_centre;
  logic [2:0]  s_above;
  logic [2:0]  s_below;
  logic        s_zero_outside;
  logic [35:0] s_row_bank;
  logic [8:0]  s_row_zero;

  logic        c_valid;
  logic        c_push;
  control_t    c_control;

  logic        m_valid;
  logic        m_push;
  control_t    m_control;

  // Hold the pipeline one cycle past a stall
  // A stall freezes every stage at once, but the SRAM samples the address that was issued before
  // the stall was seen. The read stage therefore steps back one slot when a stall starts, reads it
  // again, and steps forward when the stall ends, with one extra frozen cycle for the repeat.
  assign freeze = stall || stall_previous;
  assign swap = stall != stall_previous;
  assign advance = !freeze;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_previous <= 1'b0;
    end else begin
      stall_previous <= stall;
    end
  end

  // Look at the five rows from the centre of the next line
  // Each bank's lap bit tells its row from the row ten earlier, which a release still in
  // flight may leave marked complete.
  assign row_first = {6'd0, bank_first};
  assign row_last = {6'd0, bank_last};
  assign row_widths = {{6*ADDRESS_BITS{1'b0}}, bank_width};
  assign row_borders = {12'd0, bank_border};
  assign row_cut = {6'd0, bank_cut};

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      logic [4:0]  sum;
      logic        wrap;
      logic [15:0] ready;
      sum = {1'b0, next_centre} + 5'(j);
      wrap = sum >= 5'd10;
      look_bank[j] = wrap ? 4'(sum - 5'd10) : sum[3:0];
      ready = {6'd0, bank_complete & ~(bank_lap ^ {10{next_lap ^ wrap}})};
      look_ready[j] = ready[look_bank[j]];
      if (j < 4) begin
        look_last[j] = row_last[look_bank[j]];
      end
    end
  end

  assign look_ok = look_ready[0] && (look_last[0] || look_ready[1] && (look_last[1] || look_ready[2]
                   && (look_last[2] || look_ready[3] && (look_last[3] || look_ready[4]))));
  assign look_below = look_last[0] ? 3'd0 : look_last[1] ? 3'd1 : look_last[2] ? 3'd2
                    : look_last[3] ? 3'd3 : 3'd4;
  assign look_above = row_first[next_centre] ? 3'd0 : next_above;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_ok <= 1'b0;
      line_centre <= '0;
      line_above <= '0;
      line_below <= '0;
      line_width <= '0;
      line_limit <= '0;
      line_border <= '0;
      line_last <= 1'b0;
      line_cut <= 1'b0;
    end else begin
      line_ok <= look_ok;
      line_centre <= next_centre;
      line_above <= look_above;
      line_below <= look_below;
      line_width <= row_widths[ADDRESS_BITS*next_centre +: ADDRESS_BITS];
      line_limit <= {{1'b0, row_widths[ADDRESS_BITS*next_centre +: ADDRESS_BITS]} + 1'b1, 3'b100};
      line_border <= row_borders[2*next_centre +: 2];
      line_last <= look_last[0];
      line_cut <= row_cut[next_centre];
    end
  end

  // Mark the banks that hold the next line's rows
  always_comb begin
    for (int b = 0; b < 10; b++) begin
      logic [3:0] distance;
      distance = 4'(b) >= line_centre ? 4'(b) - line_centre : 4'(b) + 4'd10 - line_centre;
      line_mask[b] = {1'b0, distance} <= {2'b00, line_below}
                  || {1'b0, distance} >= 5'd10 - {2'b00, line_above};
    end
  end

  // Find the rows to release after the line's last read
  always_comb begin
    for (int b = 0; b < 10; b++) begin
      logic [3:0] distance;
      distance = centre >= 4'(b) ? centre - 4'(b) : centre + 4'd10 - 4'(b);
      release_mask[b] = last ? distance <= {1'b0, above} : distance == 4'd4 && above == 3'd4;
    end
  end

  // Use the new line's context in the cycle before it is recorded
  assign opened = taken && taken_new;
  assign open_mask = opened ? line_mask : mask;
  assign open_width = opened ? line_width : width;
  assign open_centre = opened ? line_centre : centre;
  assign open_above = opened ? line_above : above;
  assign open_below = opened ? line_below : below;
  assign open_repeat = opened ? line_border[0] : row_border[0];

  // Decode the command
  // Only the read stage, the run and line counters and ld_cmd_ready see the command at its
  // own edge, and the rest of it is recorded one cycle later. The first word of a run is
  // floor((start_px - 4) / 8), which lies in the line when 4 <= start_px < 8W + 4.
  assign accept = cmd_valid && cmd_ready;
  assign run_start = cmd_run_start || !line_open;
  assign start_limit = line_open ? limit : line_limit;
  assign start_mask = line_open ? mask : line_mask;
  assign start_word = {2'b00, cmd_start_px[`LBUF_PIXEL_BITS-1:3]} - WORD_BITS'(!cmd_start_px[2]);
  assign start_in_line = cmd_start_px[`LBUF_PIXEL_BITS-1:2] != '0 && {1'b0, cmd_start_px} < start_limit;

  // Step to the next word of the run
  // A strip ends the line when start_px + 7 >= width - 1, which for the strip whose newest
  // word follows word a is a >= W - 1 + start_px[2] of the run.
  assign follow_word = a_word + 1'b1;
  assign follow_in_line = $signed(a_word) < $signed({2'b00, open_width});
  assign follow_end = $signed(a_word) >= $signed(end_after);

  // Issue the next read slot
  always_comb begin
    slot_valid = 1'b0;
    slot_push = 1'b0;
    slot_end = 1'b0;
    slot_word = follow_word;
    slot_enable = follow_in_line ? open_mask : 10'd0;
    line_open_next = line_open;
    reads_left_next = reads_left;
    if (accept && run_start) begin
      slot_valid = 1'b1;
      slot_word = start_word;
      slot_enable = start_in_line ? start_mask : 10'd0;
      line_open_next = 1'b1;
      reads_left_next = 2'd2;
    end else if (accept) begin
      slot_valid = 1'b1;
      slot_push = 1'b1;
      slot_end = follow_end;
    end else if (reads_left != 2'd0) begin
      slot_valid = 1'b1;
      slot_push = reads_left == 2'd1;
      slot_end = reads_left == 2'd1 && follow_end;
      reads_left_next = reads_left - 2'd1;
    end else begin
      slot_enable = 10'd0;
    end
    if (slot_end) begin
      line_open_next = 1'b0;
    end
  end

  // Drive the read stage, stepping back one slot around a stall
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_word <= '0;
      a_enable <= '0;
      p_word <= '0;
      p_enable <= '0;
      a_valid <= 1'b0;
      a_push <= 1'b0;
      a_end <= 1'b0;
      line_open <= 1'b0;
      reads_left <= '0;
    end else if (swap) begin
      a_word <= p_word;
      a_enable <= p_enable;
      p_word <= a_word;
      p_enable <= a_enable;
    end else if (advance) begin
      if (slot_valid) begin
        a_word <= slot_word;
      end
      a_enable <= slot_enable;
      p_word <= a_word;
      p_enable <= a_enable;
      a_valid <= slot_valid;
      a_push <= slot_push;
      a_end <= slot_end;
      line_open <= line_open_next;
      reads_left <= reads_left_next;
    end
  end

  assign read_address = a_word[ADDRESS_BITS-1:0];
  assign read_enable = a_enable;

  // Move the look-ahead to the following line as soon as a line opens
  // The look registers still hold the opened line for one more cycle, which is when the
  // line's context is recorded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_centre <= '0;
      next_lap <= 1'b0;
      next_above <= '0;
    end else if (accept && !line_open) begin
      next_centre <= next_centre == 4'd9 ? 4'd0 : next_centre + 4'd1;
      if (next_centre == 4'd9) begin
        next_lap <= !next_lap;
      end
      next_above <= line_above == 3'd4 ? 3'd4 : line_above + 3'd1;
    end
  end

  // Count the lines of each frame, and report a cut frame as its last line opens
  assign lines_next = line_above == 3'd0 ? 16'd1 : frame_lines == 16'hFFFF ? frame_lines : frame_lines + 16'd1;
  assign cut_report = taken && taken_new && line_cut;
  assign cut_rows = lines_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_lines <= '0;
    end else if (taken && taken_new) begin
      frame_lines <= lines_next;
    end
  end

  // Accept a command only when its slot can be issued at once
  // After the last line of a frame cut by a fill reset, the next line waits until the host has
  // cleared FRAME_CUT, so that the DSP can count the cut frame's lines.
  assign cut_hold = cut && cut_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= !stall_next && !stall && (advance ? reads_left_next : reads_left) == 2'd0
                && ((advance ? line_open_next : line_open) || line_ok && !cut_hold);
    end
  end

  // Record the command one cycle after it is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      taken_run <= 1'b0;
      taken_new <= 1'b0;
      taken_phase <= '0;
    end else begin
      taken <= accept;
      taken_run <= run_start;
      taken_new <= !line_open;
      taken_phase <= cmd_start_px[2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_offset <= '0;
      end_after <= '0;
      centre <= '0;
      above <= '0;
      below <= '0;
      width <= '0;
      limit <= '0;
      row_border <= '0;
      last <= 1'b0;
      cut <= 1'b0;
      mask <= '0;
    end else if (taken) begin
      if (taken_run) begin
        run_offset <= {!taken_phase[2], taken_phase[1:0]};
        end_after <= {2'b00, open_width} + WORD_BITS'(taken_phase[2]);
      end
      if (taken_new) begin
        centre <= line_centre;
        above <= line_above;
        below <= line_below;
        width <= line_width;
        limit <= line_limit;
        row_border <= line_border;
        last <= line_last;
        cut <= line_cut;
        mask <= line_mask;
      end
    end
  end

  // Form the strip controls of the slot in the read stage
  // Every slot carries the byte offset of its run, so the shifter sees the strip's offset at
  // each shift. The strip's newest word is a, so start_px = 8a - 12 + offset and the first
  // column past the width is 8(W + 2 - a) - offset.
  assign a_offset = taken && taken_run ? {!taken_phase[2], taken_phase[1:0]} : run_offset;

  // A run start at or past the width gives a zero strip: no replication, and every column
  // before the first and from column 4 on is filled.
  always_comb begin
    logic [DISTANCE_BITS-1:0] distance;
    logic        blank;
    distance = {3'd0, width} + DISTANCE_BITS'(3) - {a_word[WORD_BITS-1], a_word};
    blank = $signed(distance) <= DISTANCE_BITS'(0) || distance == DISTANCE_BITS'(1) && run_offset[2];
    a_control[11] = row_border[1] && !blank;
    if (blank) begin
      a_control[10:6] = 5'd4;
    end else if ($signed(distance) >= DISTANCE_BITS'(3)) begin
      a_control[10:6] = 5'd16;
    end else if (distance == DISTANCE_BITS'(2)) begin
      a_control[10:6] = 5'd16 - {2'b00, run_offset};
    end else begin
      a_control[10:6] = 5'd8 - {2'b00, run_offset};
    end
    if (blank) begin
      a_control[5:3] = 3'd4;
    end else begin
      a_control[5:3] = a_word == WORD_BITS'(1) ? 3'(4'd8 - {1'b0, run_offset}) : 3'd0;
    end
    a_control[2:0] = a_offset;
  end

  // Carry each slot down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_release <= '0;
      s_valid <= 1'b0;
      s_push <= 1'b0;
      s_end <= 1'b0;
      s_enable <= '0;
      s_control <= '0;
      s_centre <= '0;
      s_above <= '0;
      s_below <= '0;
      s_zero_outside <= 1'b0;
      c_valid <= 1'b0;
      c_push <= 1'b0;
      c_control <= '0;
      row_bank <= '0;
      row_zero <= '0;
      m_valid <= 1'b0;
      m_push <= 1'b0;
      m_control <= '0;
    end else if (advance) begin
      if (a_valid && a_end) begin
        pending_release <= release_mask;
      end
      s_valid <= a_valid;
      s_push <= a_push;
      s_end <= a_end;
      s_enable <= a_enable;
      if (a_valid) begin
        s_centre <= open_centre;
        s_above <= open_above;
        s_below <= open_below;
        s_zero_outside <= !open_repeat;
      end
      if (a_push) begin
        s_control <= a_control;
      end else if (a_valid) begin
        s_control[2:0] <= a_offset;
      end
      c_valid <= s_valid;
      c_push <= s_push;
      if (s_valid) begin
        row_bank <= s_row_bank;
        row_zero <= s_row_zero;
      end
      if (s_valid) begin
        c_control <= s_control;
      end
      m_valid <= c_valid;
      m_push <= c_push;
      if (c_valid) begin
        m_control <= c_control;
      end
    end
  end

  // Expand the window rows of the slot in the sample stage
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      logic signed [4:0] row;
      logic signed [4:0] sum;
      row = 5'(k) - 5'sd4;
      s_row_zero[k] = 1'b0;
      if (row < -$signed({2'b00, s_above})) begin
        row = -$signed({2'b00, s_above});
        s_row_zero[k] = s_zero_outside;
      end
      if (row > $signed({2'b00, s_below})) begin
        row = $signed({2'b00, s_below});
        s_row_zero[k] = s_zero_outside;
      end
      sum = $signed({1'b0, s_centre}) + row;
      if (sum < 5'sd0) begin
        sum = sum + 5'sd10;
      end else if (sum >= 5'sd10) begin
        sum = sum - 5'sd10;
      end
      s_row_bank[4*k +: 4] = sum[3:0];
    end
  end

  // Release the line's rows once its last read is captured
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_banks <= '0;
    end else begin
      release_banks <= advance && s_valid && s_end ? pending_release : 10'd0;
    end
  end

  // Drive the stage enables
  assign capture_enable = advance ? s_enable : 10'd0;
  assign merge_advance = advance && c_valid;
  assign shift = advance && m_valid;
  assign push = advance && m_valid && m_push;
  assign {replicate, right_first, left_columns, offset} = m_control;

  // Ask for the root clocks only where a stage can move
  // A held stall needs no SRAM clock, since the repeated read is sampled at the edge that
  // ends the stall.
  assign bank_busy = (a_enable != 10'd0 || s_enable != 10'd0) && !(stall && stall_previous);
  assign load_busy = (c_valid || m_valid) && advance;

endmodule
