// Fill clock-crossing FIFO
module lbuf_fill_fifo (
  input  logic        clk_fill,
  input  logic        rst_fill_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_enable,
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [63:0] fill_data,
  input  logic        fill_eol,
  output logic        read_valid,
  input  logic        read_pop,
  output logic [63:0] read_data,
  output logic        read_eol,
  output logic [3:0]  level,
  output logic        held_off,
  output logic        flushing
);

  localparam int DEPTH = 8;

  logic [3:0]  write_binary;
  logic [3:0]  write_binary_next;
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_next;
  logic [3:0]  read_gray_fill;
  logic        write;
  logic        full;
  logic        full_next;
  logic        held_off_fill;
  logic        flush_request;
  logic        flush_request_next;
  logic        flush_ack_fill;
  logic [DEPTH-1:0] entry_clk;
  logic [64:0] entry [DEPTH];

  logic [3:0]  read_binary;
  logic [3:0]  read_binary_next;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_sync;
  logic [3:0]  write_gray_core;
  logic [3:0]  write_binary_core;
  logic        flush_cleared;
  logic        flush_ack;

  // Track the write pointer
  assign write = fill_valid && fill_ready;
  assign write_binary_next = write_binary + {3'd0, write};
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);
  assign full_next = write_gray_next == {~read_gray_fill[3:2], read_gray_fill[1:0]};

  lbuf_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk  (clk_fill),
    .rst_n(rst_fill_n),
    .d    (read_gray),
    .q    (read_gray_fill)
  );

  // Hold the fill side until the core side has flushed
  // A reset of the fill side sets the request, and the port stays closed until the core side
  // has cleared its read pointer and acknowledged. The full flag stays low meanwhile, since the
  // synchronized read pointer can still be the one from before the reset.
  lbuf_sync u_flush_ack_sync (
    .clk  (clk_fill),
    .rst_n(rst_fill_n),
    .d    (flush_ack),
    .q    (flush_ack_fill)
  );

  assign flush_request_next = flush_request && !flush_ack_fill;

  always_ff @(posedge clk_fill or negedge rst_fill_n) begin
    if (!rst_fill_n) begin
      write_binary <= '0;
      write_gray <= '0;
      full <= 1'b0;
      fill_ready <= 1'b0;
      held_off_fill <= 1'b0;
      flush_request <= 1'b1;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      full <= full_next && !flush_request_next;
      fill_ready <= !full_next && !flush_request_next;
      held_off_fill <= fill_valid && full;
      flush_request <= flush_request_next;
    end
  end

  // Store each word behind its own clock gate
  // The entries have no reset, so the word at the read pointer never changes under the core.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    lbuf_clock_gate u_gate (
      .clk        (clk_fill),
      .enable     (write && write_binary[2:0] == 3'(i)),
      .test_enable(test_enable),
      .gated_clk  (entry_clk[i])
    );

    logic [64:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= {fill_eol, fill_data};
    end

    assign entry[i] = word;
  end

  // Take the flush request to the core clock
  lbuf_sync u_flush_request_sync (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (flush_request),
    .q    (flushing)
  );

  // Pass the write pointer through one flop more than the request
  // A fill reset clears the pointer and sets the request at the same moment, so the core side
  // stops popping no later than it sees the cleared pointer.
  lbuf_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_gray_core <= '0;
    end else begin
      write_gray_core <= write_gray_sync;
    end
  end

  // Pop on the core clock, and clear the read pointer while flushing
  assign read_valid = !flushing && read_gray != write_gray_core;
  assign read_binary_next = read_binary + 4'd1;
  assign {read_eol, read_data} = entry[read_binary[2:0]];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (flushing) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Acknowledge one cycle after the read pointer is clear
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      flush_cleared <= 1'b0;
      flush_ack <= 1'b0;
    end else begin
      flush_cleared <= flushing;
      flush_ack <= flushing && flush_cleared;
    end
  end

  // Report the level seen from the core side
  assign write_binary_core = write_gray_core ^ (write_gray_core >> 1) ^ (write_gray_core >> 2) ^ (write_gray_core >> 3);
  assign level = flushing ? 4'd0 : write_binary_core - read_binary;

  // Pass the hold-off level to the core clock
  lbuf_sync u_held_off_sync (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (held_off_fill),
    .q    (held_off)
  );

endmodule
