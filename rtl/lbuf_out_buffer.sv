// Output buffer
module lbuf_out_buffer #(
  parameter int OUT_DEPTH = 2
) (
  input  logic          clk,
  input  logic          data_clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          push,
  input  logic [1151:0] push_data,
  output logic          win_valid,
  input  logic          win_ready,
  output logic [1151:0] win_data,
  output logic          stall,
  output logic          stall_next,
  output logic          spill
);

  localparam int STAGES = OUT_DEPTH - 1;

  logic [OUT_DEPTH-1:0] valid;
  logic [OUT_DEPTH-1:0] valid_next;
  logic [OUT_DEPTH-1:0] load;
  logic [OUT_DEPTH-1:0] entry_clk;
  logic [1151:0]        entry [OUT_DEPTH];
  logic [STAGES-1:0]    stall_stage;
  logic                 pop;

  // Count entries as a thermometer code
  assign pop = valid[0] && win_ready;

  always_comb begin
    valid_next = valid;
    if (pop) begin
      valid_next = valid >> 1;
    end
    if (push) begin
      valid_next = {valid_next[OUT_DEPTH-2:0], 1'b1};
    end
  end

  // Load an entry from the next one on a pop, or from the shifter where a push lands
  // An entry with a valid successor can only take that successor, so the data select comes
  // from flops and only the clock-gate enables see win_ready.
  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_entry
    logic successor;
    logic predecessor;
    logic landing;

    if (i < OUT_DEPTH - 1) begin : g_successor
      assign successor = valid[i+1];
    end else begin : g_last
      assign successor = 1'b0;
    end

    if (i > 0) begin : g_predecessor
      assign predecessor = valid[i-1];
    end else begin : g_head
      assign predecessor = 1'b1;
    end

    assign landing = pop ? valid[i] : !valid[i] && predecessor;
    assign load[i] = successor ? pop : push && landing;

    lbuf_clock_gate u_gate (
      .clk        (data_clk),
      .enable     (load[i]),
      .test_enable(test_enable),
      .gated_clk  (entry_clk[i])
    );

    logic [1151:0] strip;

    if (i < OUT_DEPTH - 1) begin : g_inner
      always_ff @(posedge entry_clk[i] or negedge rst_n) begin
        if (!rst_n) begin
          strip <= '0;
        end else begin
          strip <= successor ? entry[i+1] : push_data;
        end
      end
    end else begin : g_tail
      always_ff @(posedge entry_clk[i] or negedge rst_n) begin
        if (!rst_n) begin
          strip <= '0;
        end else begin
          strip <= push_data;
        end
      end
    end

    assign entry[i] = strip;
  end

  // Stall while two entries are held, registered once per spare entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stall
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stall_stage[s] <= 1'b0;
      end else if (s == 0) begin
        stall_stage[s] <= valid_next[1];
      end else begin
        stall_stage[s] <= stall_stage[s == 0 ? 0 : s - 1];
      end
    end
  end

  if (STAGES == 1) begin : g_stall_one
    assign stall_next = valid_next[1];
  end else begin : g_stall_more
    assign stall_next = stall_stage[STAGES-2];
  end

  assign stall = stall_stage[STAGES-1];
  assign win_valid = valid[0];
  assign win_data = entry[0];
  assign spill = valid[OUT_DEPTH-1:1] != '0;

endmodule
