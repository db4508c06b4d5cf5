// Line buffer top level
`include "lbuf_widths.svh"

module lbuf #(
  parameter int OUT_DEPTH = 2
) (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_fill,
  input  logic          rst_fill_n,
  input  logic          clk_reg,
  input  logic          rst_reg_n,
  input  logic          ld_cmd_valid,
  output logic          ld_cmd_ready,
  input  logic [`LBUF_PIXEL_BITS-1:0] ld_cmd_start_px,
  input  logic          ld_cmd_run_start,
  output logic          win_valid,
  input  logic          win_ready,
  output logic [1151:0] win_data,
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [63:0]   fill_data,
  input  logic          fill_eol,
  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  logic          core_rst_n;
  logic          fifo_fill_rst_n;
  logic          reg_rst_n;
  logic          link_down;

  logic          clk_write;
  logic          clk_bank;
  logic          clk_load;
  logic          write_gate_enable;
  logic          bank_gate_enable;
  logic          load_gate_enable;

  logic [`LBUF_ADDRESS_BITS:0] line_words;
  logic [15:0]   frame_rows;
  logic [1:0]    border;
  logic [2:0]    cg_enable;

  logic          fifo_valid;
  logic          fifo_pop;
  logic [63:0]   fifo_data;
  logic          fifo_eol;
  logic [3:0]    fifo_level;
  logic          held_off;

  logic [9:0]    write_select;
  logic          write_enable;
  logic [`LBUF_ADDRESS_BITS-1:0] write_address;
  logic [63:0]   write_data;
  logic [9:0]    bank_complete;
  logic [9:0]    bank_lap;
  logic [9:0]    bank_first;
  logic [9:0]    bank_last;
  logic [10*`LBUF_ADDRESS_BITS-1:0] bank_width;
  logic [19:0]   bank_border;
  logic [9:0]    bank_cut;
  logic          cut_report;
  logic [15:0]   cut_rows;
  logic          cut_pending;
  logic [3:0]    complete_rows;
  logic [3:0]    filling_bank;
  logic          long_row;
  logic          short_row;
  logic          fill_busy;

  logic [9:0]    release_banks;
  logic [`LBUF_ADDRESS_BITS-1:0] read_address;
  logic [9:0]    read_enable;
  logic [9:0]    capture_enable;
  logic [639:0]  bank_data;
  logic          merge_advance;
  logic [35:0]   row_bank;
  logic [8:0]    row_zero;
  logic [575:0]  merged;
  logic          shift;
  logic [2:0]    offset;
  logic [2:0]    left_columns;
  logic [4:0]    right_first;
  logic          replicate;
  logic [1151:0] strip;
  logic          push;
  logic          stall;
  logic          stall_next;
  logic          spill;
  logic          bank_busy;
  logic          load_busy;

  // Synchronize the resets
  // The FIFO's fill side resets on either of its two domains, so that it keeps no pointer
  // that the core side has dropped. The fill reset reaches the core side of the FIFO only as
  // a synchronized flush request, and each side of the register port sees the other's reset
  // only through the handshake.
  lbuf_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_n)
  );

  lbuf_reset_sync u_reset_fifo_fill (
    .clk       (clk_fill),
    .rst_n     (rst_core_n && rst_fill_n),
    .test_mode (test_mode),
    .rst_sync_n(fifo_fill_rst_n)
  );

  lbuf_reset_sync u_reset_reg (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .test_mode (test_mode),
    .rst_sync_n(reg_rst_n)
  );

  // Gate the three core branches
  assign write_gate_enable = fifo_valid || fill_busy || link_down || release_banks != 10'd0
                           || !cg_enable[0];
  assign bank_gate_enable = bank_busy || write_enable || !cg_enable[1];
  assign load_gate_enable = load_busy || spill || !cg_enable[2];

  lbuf_clock_gate u_gate_write (
    .clk        (clk_core),
    .enable     (write_gate_enable),
    .test_enable(test_mode),
    .gated_clk  (clk_write)
  );

  lbuf_clock_gate u_gate_bank (
    .clk        (clk_core),
    .enable     (bank_gate_enable),
    .test_enable(test_mode),
    .gated_clk  (clk_bank)
  );

  lbuf_clock_gate u_gate_load (
    .clk        (clk_core),
    .enable     (load_gate_enable),
    .test_enable(test_mode),
    .gated_clk  (clk_load)
  );

  // Registers
  lbuf_regs u_regs (
    .clk_reg      (clk_reg),
    .rst_reg_n    (reg_rst_n),
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .line_words   (line_words),
    .frame_rows   (frame_rows),
    .border       (border),
    .cg_enable    (cg_enable),
    .complete_rows(complete_rows),
    .fifo_level   (fifo_level),
    .filling_bank (filling_bank),
    .long_row     (long_row),
    .short_row    (short_row),
    .held_off     (held_off),
    .cut_report   (cut_report),
    .cut_rows     (cut_rows),
    .cut_pending  (cut_pending)
  );

  // Fill path
  lbuf_fill_fifo u_fill_fifo (
    .clk_fill   (clk_fill),
    .rst_fill_n (fifo_fill_rst_n),
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .test_enable(test_mode),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_data  (fill_data),
    .fill_eol   (fill_eol),
    .read_valid (fifo_valid),
    .read_pop   (fifo_pop),
    .read_data  (fifo_data),
    .read_eol   (fifo_eol),
    .level      (fifo_level),
    .held_off   (held_off),
    .flushing   (link_down)
  );

  lbuf_fill_ctrl u_fill_ctrl (
    .clk          (clk_core),
    .gated_clk    (clk_write),
    .rst_n        (core_rst_n),
    .link_down    (link_down),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_eol     (fifo_eol),
    .fifo_pop     (fifo_pop),
    .line_words   (line_words),
    .frame_rows   (frame_rows),
    .border       (border),
    .release_banks(release_banks),
    .write_select (write_select),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .bank_complete(bank_complete),
    .bank_lap     (bank_lap),
    .bank_first   (bank_first),
    .bank_last    (bank_last),
    .bank_width   (bank_width),
    .bank_border  (bank_border),
    .bank_cut     (bank_cut),
    .complete_rows(complete_rows),
    .filling_bank (filling_bank),
    .long_row     (long_row),
    .short_row    (short_row),
    .busy         (fill_busy)
  );

  // Banks
  for (genvar b = 0; b < 10; b++) begin : g_bank
    lbuf_bank u_bank (
      .clk           (clk_bank),
      .rst_n         (core_rst_n),
      .test_enable   (test_mode),
      .write_select  (write_select[b]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (read_enable[b]),
      .read_address  (read_address),
      .capture_enable(capture_enable[b]),
      .read_data     (bank_data[64*b +: 64])
    );
  end

  // Load path
  lbuf_load_unit u_load_unit (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .cmd_valid     (ld_cmd_valid),
    .cmd_ready     (ld_cmd_ready),
    .cmd_start_px  (ld_cmd_start_px),
    .cmd_run_start (ld_cmd_run_start),
    .bank_complete (bank_complete),
    .bank_lap      (bank_lap),
    .bank_first    (bank_first),
    .bank_last     (bank_last),
    .bank_width    (bank_width),
    .bank_border   (bank_border),
    .bank_cut      (bank_cut),
    .cut_pending   (cut_pending),
    .cut_report    (cut_report),
    .cut_rows      (cut_rows),
    .release_banks (release_banks),
    .read_address  (read_address),
    .read_enable   (read_enable),
    .capture_enable(capture_enable),
    .merge_advance (merge_advance),
    .row_bank      (row_bank),
    .row_zero      (row_zero),
    .shift         (shift),
    .offset        (offset),
    .left_columns  (left_columns),
    .right_first   (right_first),
    .replicate     (replicate),
    .push          (push),
    .stall         (stall),
    .stall_next    (stall_next),
    .bank_busy     (bank_busy),
    .load_busy     (load_busy)
  );

  lbuf_rotate_merge u_rotate_merge (
    .clk        (clk_load),
    .rst_n      (core_rst_n),
    .test_enable(test_mode),
    .advance    (merge_advance),
    .bank_data  (bank_data),
    .row_bank   (row_bank),
    .row_zero   (row_zero),
    .merged     (merged)
  );

  lbuf_window_shifter u_window_shifter (
    .clk         (clk_load),
    .rst_n       (core_rst_n),
    .test_enable (test_mode),
    .shift       (shift),
    .merged      (merged),
    .offset      (offset),
    .left_columns(left_columns),
    .right_first (right_first),
    .replicate   (replicate),
    .strip       (strip)
  );

  lbuf_out_buffer #(
    .OUT_DEPTH(OUT_DEPTH)
  ) u_out_buffer (
    .clk        (clk_core),
    .data_clk   (clk_load),
    .rst_n      (core_rst_n),
    .test_enable(test_mode),
    .push       (push),
    .push_data  (strip),
    .win_valid  (win_valid),
    .win_ready  (win_ready),
    .win_data   (win_data),
    .stall      (stall),
    .stall_next (stall_next),
    .spill      (spill)
  );

  // Leave scan to the flow
  assign scan_out = 8'd0;

endmodule
