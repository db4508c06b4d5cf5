// Reset synchronizer

module lbuf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] release_chain;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_chain <= 2'b00;
    end else begin
      release_chain <= {release_chain[0], 1'b1};
    end
  end

  // Hand the reset to the scan pin in test mode
  assign rst_sync_n = test_mode ? rst_n : release_chain[1];

endmodule
