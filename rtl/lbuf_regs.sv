// Register port and configuration registers
`include "lbuf_widths.svh"

module lbuf_regs (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic [`LBUF_ADDRESS_BITS:0] line_words,
  output logic [15:0] frame_rows,
  output logic [1:0]  border,
  output logic [2:0]  cg_enable,
  input  logic [3:0]  complete_rows,
  input  logic [3:0]  fifo_level,
  input  logic [3:0]  filling_bank,
  input  logic        long_row,
  input  logic        short_row,
  input  logic        held_off,
  input  logic        cut_report,
  input  logic [15:0] cut_rows,
  output logic        cut_pending
);

  localparam logic [7:0] ADDR_LINE_WIDTH = 8'h00;
  localparam logic [7:0] ADDR_FRAME_ROWS = 8'h04;
  localparam logic [7:0] ADDR_BORDER = 8'h08;
  localparam logic [7:0] ADDR_CG_ENABLE = 8'h0C;
  localparam logic [7:0] ADDR_FILL_STATUS = 8'h10;
  localparam logic [7:0] ADDR_OVERFLOW = 8'h14;
  localparam logic [7:0] ADDR_FRAME_CUT = 8'h18;
  localparam logic [`LBUF_ADDRESS_BITS:0] LINE_WORDS = (`LBUF_ADDRESS_BITS + 1)'(`LBUF_LINE_WORDS);

  logic        request;
  logic        held_write;
  logic [6:0]  held_select;
  logic [15:0] held_data;
  logic        held_width_legal;
  logic [6:0]  select;
  logic        done;
  logic        done_sync;
  logic        request_sync;
  logic        start;
  logic        access;
  logic        write_access;
  logic [31:0] read_value;
  logic [31:0] read_hold;
  logic [2:0]  overflow;
  logic [2:0]  overflow_clear;
  logic        cut_clear;
  logic [15:0] cut_count;
  logic [`LBUF_ADDRESS_BITS:0] width_value;
  logic        width_legal;
  logic [`LBUF_ADDRESS_BITS:0] held_width;

  // Decode the request on the register clock
  assign select[0] = reg_addr == ADDR_LINE_WIDTH;
  assign select[1] = reg_addr == ADDR_FRAME_ROWS;
  assign select[2] = reg_addr == ADDR_BORDER;
  assign select[3] = reg_addr == ADDR_CG_ENABLE;
  assign select[4] = reg_addr == ADDR_FILL_STATUS;
  assign select[5] = reg_addr == ADDR_OVERFLOW;
  assign select[6] = reg_addr == ADDR_FRAME_CUT;
  assign width_value = reg_wdata[`LBUF_PIXEL_BITS:3];
  assign width_legal = reg_wdata[31:`LBUF_PIXEL_BITS+1] == '0 && width_value != '0 && width_value <= LINE_WORDS;

  // Run the four-phase protocol on the register clock
  // The held request has no reset, so that a register reset never changes it while the core
  // side may sample it. The done synchronizer resets to busy, and the port takes no request
  // after a register reset until the core side has dropped done for the previous one.
  lbuf_sync #(.RESET_VALUE(1'b1)) u_done_sync (
    .clk  (clk_reg),
    .rst_n(rst_reg_n),
    .d    (done),
    .q    (done_sync)
  );

  assign start = !request && !reg_ack && !done_sync && reg_req;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end
      if (request && done_sync) begin
        request <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= held_write ? 32'd0 : read_hold;
      end
      if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
        reg_rdata <= '0;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (start) begin
      held_write <= reg_write;
      held_select <= select;
      held_data <= reg_wdata[15:0];
      held_width_legal <= width_legal;
    end
  end

  // Answer the request on the core clock
  // The core side's handshake and read data have no reset. A register reset reaches the core
  // only as the synchronized fall of the request. An access waits until the core has left
  // reset, and a core reset never cuts a served handshake short, so an access is applied once
  // and whole out of reset, and an acknowledge carries the value read.
  lbuf_sync u_request_sync (
    .clk  (clk_core),
    .rst_n(1'b1),
    .d    (request),
    .q    (request_sync)
  );

  assign access = request_sync && !done && rst_core_n;
  assign write_access = access && held_write;

  // Done rises with the access that it answers and stays high until the request falls
  always_ff @(posedge clk_core) begin
    done <= request_sync && (done || rst_core_n);
  end

  // Write the configuration
  assign held_width = held_data[`LBUF_PIXEL_BITS:3];
  assign overflow_clear = write_access && held_select[5] ? held_data[2:0] : 3'b000;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      line_words <= LINE_WORDS;
      frame_rows <= 16'd0;
      border <= 2'b11;
      cg_enable <= 3'b111;
    end else if (write_access) begin
      if (held_select[0] && held_width_legal) begin
        line_words <= held_width;
      end
      if (held_select[1]) begin
        frame_rows <= held_data;
      end
      if (held_select[2]) begin
        border <= held_data[1:0];
      end
      if (held_select[3]) begin
        cg_enable <= held_data[2:0];
      end
    end
  end

  // Collect overflow events, a new event winning over its clear
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overflow <= 3'b000;
    end else begin
      overflow <= (overflow & ~overflow_clear) | {held_off, short_row, long_row};
    end
  end

  // Record frame cuts as the load side reaches them, a new report winning over its clear
  assign cut_clear = write_access && held_select[6] && held_data[0];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cut_pending <= 1'b0;
      cut_count <= '0;
    end else begin
      cut_pending <= cut_pending && !cut_clear || cut_report;
      if (cut_report) begin
        cut_count <= cut_rows;
      end
    end
  end

  // Hold read data for the register clock
  always_comb begin
    read_value = 32'd0;
    if (held_select[0]) begin
      read_value[`LBUF_PIXEL_BITS:0] = {line_words, 3'b000};
    end
    if (held_select[1]) begin
      read_value[15:0] = frame_rows;
    end
    if (held_select[2]) begin
      read_value[1:0] = border;
    end
    if (held_select[3]) begin
      read_value[2:0] = cg_enable;
    end
    if (held_select[4]) begin
      read_value = {12'd0, filling_bank, 4'd0, fifo_level, 4'd0, complete_rows};
    end
    if (held_select[5]) begin
      read_value[2:0] = overflow;
    end
    if (held_select[6]) begin
      read_value = {cut_count, 15'd0, cut_pending};
    end
  end

  always_ff @(posedge clk_core) begin
    if (access && !held_write) begin
      read_hold <= read_value;
    end
  end

endmodule
