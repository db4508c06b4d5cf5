// Window shifter

module lbuf_window_shifter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            shift,
  input  logic [9*64-1:0] merged,
  input  logic [2:0]      offset,
  input  logic [2:0]      left_columns,
  input  logic [4:0]      right_first,
  input  logic            replicate,
  output logic [1151:0]   strip
);

  localparam int ROWS = 9;

  logic               history_clk;
  logic [ROWS*64-1:0] history_newer;
  logic [ROWS*64-1:0] history_older;
  logic [3:0]         left_fill;
  logic [15:4]        right_fill;
  logic [3:0]         right_last;
  logic [3:0]         right_index;

  // Gate the history clock
  lbuf_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_enable),
    .gated_clk   (history_clk)
  );

  // Keep the two earlier words of each row
  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_newer <= '0;
      history_older <= '0;
    end else begin
      history_newer <= merged;
      history_older <= history_newer;
    end
  end

  // Decode the columns outside the line
  // A strip that starts inside the line has only columns 0 to 3 before it and only columns
  // 5 to 15 past it. Column 4 is replaced only in the zero strip of a run start past the width.
  for (genvar column = 0; column < 4; column++) begin : g_left
    assign left_fill[column] = left_columns > 3'(column);
  end

  for (genvar column = 4; column < 16; column++) begin : g_right
    assign right_fill[column] = right_first <= 5'(column);
  end

  // Point at the last pixel of the line, or at a zero byte without replication
  assign right_last = right_first[3:0] - 4'd1;
  assign right_index = right_last & {4{replicate}};

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [183:0] window;
    logic [151:0] coarse;
    logic [127:0] shifted;
    logic [31:0]  left_choices;
    logic [127:0] right_choices;
    logic [7:0]   left_value;
    logic [7:0]   right_value;
    logic [127:0] filled;

    // Stop the window at byte 22, the last one a column can reach
    assign window = {merged[64*row +: 56], history_newer[64*row +: 64], history_older[64*row +: 64]};

    // Shift by the byte offset, four bytes first
    assign coarse = offset[2] ? window[32 +: 152] : window[0 +: 152];
    assign shifted = coarse[8*offset[1:0] +: 128];

    // Pick the first pixel, at column left_columns (index 0 stands for column 4)
    assign left_choices = {shifted[31:8], shifted[39:32]};
    assign left_value = left_choices[8*left_columns[1:0] +: 8] & {8{replicate}};

    // Pick the last pixel of the line among columns 4 to 15
    assign right_choices = {shifted[127:32], 32'd0};
    assign right_value = right_choices[8*right_index +: 8];

    // Replace the columns outside the line
    for (genvar column = 0; column < 4; column++) begin : g_left_column
      assign filled[8*column +: 8] = left_fill[column] ? left_value : shifted[8*column +: 8];
    end

    for (genvar column = 4; column < 16; column++) begin : g_right_column
      assign filled[8*column +: 8] = right_fill[column] ? right_value : shifted[8*column +: 8];
    end

    assign strip[128*row +: 128] = filled;
  end

endmodule
