// Rotate-merge register

module lbuf_rotate_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             advance,
  input  logic [10*64-1:0] bank_data,
  input  logic [9*4-1:0]   row_bank,
  input  logic [8:0]       row_zero,
  output logic [9*64-1:0]  merged
);

  localparam int BANKS = 10;
  localparam int ROWS = 9;

  logic [ROWS*64-1:0] selected;
  logic               merge_clk;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [BANKS-1:0] bank_hot;
    logic [63:0]      term [BANKS];

    // Decode the bank once per row, with zero rows selecting none
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign bank_hot[bank] = (row_bank[4*row +: 4] == 4'(bank)) && !row_zero[row];
      assign term[bank] = bank_data[64*bank +: 64] & {64{bank_hot[bank]}};
    end

    // Combine in a balanced OR tree
    assign selected[64*row +: 64] = ((term[0] | term[1]) | (term[2] | term[3]))
                                  | ((term[4] | term[5]) | (term[6] | term[7]))
                                  | (term[8] | term[9]);
  end

  // Gate the merge clock
  lbuf_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (merge_clk)
  );

  // Register the merged rows
  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      merged <= '0;
    end else begin
      merged <= selected;
    end
  end

endmodule
