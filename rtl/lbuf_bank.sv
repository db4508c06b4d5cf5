// Line buffer bank slice
`include "lbuf_widths.svh"

module lbuf_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        write_select,
  input  logic        write_enable,
  input  logic [`LBUF_ADDRESS_BITS-1:0] write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [`LBUF_ADDRESS_BITS-1:0] read_address,
  input  logic        capture_enable,
  output logic [63:0] read_data
);

  logic        sram_enable;
  logic [`LBUF_ADDRESS_BITS-1:0] sram_address;
  logic [63:0] sram_read_data;
  logic        capture_clk;
  logic [63:0] capture;

  // Steer the port to the fill or the load side
  // The write pin follows write_select alone, since A_MEN already qualifies every access.
  assign sram_enable = write_select ? write_enable : read_enable;
  assign sram_address = write_select ? write_address : read_address;

  lbuf_sram u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_select),
    .address    (sram_address),
    .write_data (write_data),
    .read_data  (sram_read_data)
  );

  // Gate the capture clock
  lbuf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  // Capture read data beside the macro pins
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= sram_read_data;
    end
  end

  assign read_data = capture;

endmodule
