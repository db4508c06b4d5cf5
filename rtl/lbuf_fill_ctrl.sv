// Fill control and bank states
`include "lbuf_widths.svh"

module lbuf_fill_ctrl (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        link_down,
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  input  logic        fifo_eol,
  output logic        fifo_pop,
  input  logic [`LBUF_ADDRESS_BITS:0] line_words,
  input  logic [15:0] frame_rows,
  input  logic [1:0]  border,
  input  logic [9:0]  release_banks,
  output logic [9:0]  write_select,
  output logic        write_enable,
  output logic [`LBUF_ADDRESS_BITS-1:0] write_address,
  output logic [63:0] write_data,
  output logic [9:0]  bank_complete,
  output logic [9:0]  bank_lap,
  output logic [9:0]  bank_first,
  output logic [9:0]  bank_last,
  output logic [10*`LBUF_ADDRESS_BITS-1:0] bank_width,
  output logic [19:0] bank_border,
  output logic [9:0]  bank_cut,
  output logic [3:0]  complete_rows,
  output logic [3:0]  filling_bank,
  output logic        long_row,
  output logic        short_row,
  output logic        busy
);

  localparam int ADDRESS_BITS = `LBUF_ADDRESS_BITS;

  logic        padding;
  logic        lap;
  logic        row_active;
  logic        dropping;
  logic [ADDRESS_BITS-1:0] width;
  logic [1:0]  row_border;
  logic [15:0] rows;
  logic        endless;
  logic        frame_first;
  logic [15:0] frame_count;
  logic [9:0]  filling;
  logic [3:0]  next_bank;
  logic [3:0]  previous_bank;

  logic        bank_free;
  logic        restart;
  logic        frame_start;
  logic        latch;
  logic [15:0] row_number;
  logic [ADDRESS_BITS-1:0] width_start;
  logic [1:0]  border_start;
  logic        last_row;
  logic        pad;
  logic        pop_drop;
  logic        pop_fill;
  logic        pop_start;
  logic        write;
  logic [ADDRESS_BITS-1:0] address;
  logic        word_last;
  logic        row_done;
  logic [9:0]  filling_onehot;
  logic [15:0] occupied;
  logic [15:0] previous_complete;
  logic [15:0] previous_last;
  logic        cut;

  // Choose this cycle's action
  assign occupied = {6'd0, bank_complete | filling};
  assign bank_free = !occupied[filling_bank];
  assign pad = !link_down && padding;
  assign pop_drop = !link_down && !padding && fifo_valid && dropping;
  assign pop_fill = !link_down && !padding && fifo_valid && !dropping && row_active;
  assign pop_start = !link_down && !padding && fifo_valid && !dropping && !row_active && bank_free;
  assign fifo_pop = pop_drop || pop_fill || pop_start;
  assign write = pad || pop_fill || pop_start;

  // Latch the configuration at a frame start, or at every row of an endless frame
  // A new width found at a row of an endless frame ends that frame with the previous row, so
  // that no window holds rows of two widths.
  assign restart = endless && !frame_first && ADDRESS_BITS'(line_words - 1'b1) != width;
  assign frame_start = frame_first || restart;
  assign latch = frame_first || endless;
  assign row_number = frame_start ? 16'd1 : frame_count;
  assign width_start = latch ? ADDRESS_BITS'(line_words - 1'b1) : width;
  assign border_start = latch ? border : row_border;
  assign last_row = latch ? frame_rows != 16'd0 && row_number >= frame_rows : frame_count >= rows;

  // Find the word address and the row end
  assign address = pop_start ? '0 : write_address + 1'b1;
  assign word_last = pop_start ? width_start == '0 : address == width;
  assign row_done = write && word_last;
  assign long_row = (pop_fill || pop_start) && word_last && !fifo_eol;
  assign short_row = (pop_fill || pop_start) && !word_last && fifo_eol;

  assign next_bank = filling_bank == 4'd9 ? 4'd0 : filling_bank + 4'd1;
  assign previous_bank = filling_bank == 4'd0 ? 4'd9 : filling_bank - 4'd1;
  assign filling_onehot = 10'(1) << filling_bank;

  // Keep the padding and write strobe on the free-running clock for the gate enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      padding <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= write;
      if (link_down || row_done) begin
        padding <= 1'b0;
      end else if (short_row) begin
        padding <= 1'b1;
      end
    end
  end

  assign busy = padding || write_enable;

  // Load the write port
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= '0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_select <= write ? filling_onehot : 10'd0;
      if (write) begin
        write_address <= address;
        write_data <= pad ? {8{write_data[63:56]}} : fifo_data;
      end
    end
  end

  // Step through the rows
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      filling_bank <= '0;
      lap <= 1'b0;
      row_active <= 1'b0;
      dropping <= 1'b0;
      width <= '1;
      row_border <= 2'b11;
      rows <= '0;
      endless <= 1'b1;
      frame_first <= 1'b1;
      frame_count <= 16'd1;
    end else if (link_down) begin
      row_active <= 1'b0;
      dropping <= 1'b0;
      frame_first <= 1'b1;
      frame_count <= 16'd1;
    end else begin
      if (pop_start) begin
        row_active <= !word_last;
        if (latch) begin
          width <= width_start;
          row_border <= border_start;
          rows <= frame_rows;
          endless <= frame_rows == 16'd0;
        end
        frame_first <= last_row;
        if (last_row) begin
          frame_count <= 16'd1;
        end else if (row_number != 16'hFFFF) begin
          frame_count <= row_number + 16'd1;
        end
      end else if (row_done) begin
        row_active <= 1'b0;
      end
      if (row_done) begin
        filling_bank <= next_bank;
        if (filling_bank == 4'd9) begin
          lap <= !lap;
        end
      end
      if (long_row) begin
        dropping <= 1'b1;
      end else if (pop_drop && fifo_eol) begin
        dropping <= 1'b0;
      end
    end
  end

  // Cut the frame at a fill reset that finds its last complete row untagged
  assign previous_complete = {6'd0, bank_complete};
  assign previous_last = {6'd0, bank_last};
  assign cut = link_down && previous_complete[previous_bank] && !previous_last[previous_bank];

  // Update the bank states and tags
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_complete <= '0;
      filling <= '0;
      bank_lap <= '0;
      bank_first <= '0;
      bank_last <= '0;
      bank_width <= '0;
      bank_border <= '0;
      bank_cut <= '0;
    end else begin
      for (int b = 0; b < 10; b++) begin
        if (release_banks[b]) begin
          bank_complete[b] <= 1'b0;
        end
        if (cut && previous_bank == 4'(b)) begin
          bank_last[b] <= 1'b1;
          bank_cut[b] <= 1'b1;
        end
        if (pop_start && restart && previous_bank == 4'(b)) begin
          bank_last[b] <= 1'b1;
        end
        if (filling_bank == 4'(b)) begin
          if (link_down) begin
            filling[b] <= 1'b0;
          end
          if (pop_start) begin
            filling[b] <= 1'b1;
            bank_lap[b] <= lap;
            bank_first[b] <= frame_start;
            bank_last[b] <= last_row;
            bank_cut[b] <= 1'b0;
            bank_width[ADDRESS_BITS*b +: ADDRESS_BITS] <= width_start;
            bank_border[2*b +: 2] <= border_start;
          end
          if (row_done) begin
            filling[b] <= 1'b0;
            bank_complete[b] <= 1'b1;
          end
        end
      end
    end
  end

  // Count the complete rows
  always_comb begin
    complete_rows = 4'd0;
    for (int b = 0; b < 10; b++) begin
      complete_rows = complete_rows + {3'd0, bank_complete[b]};
    end
  end

endmodule
