// Scan shift harness

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_SHIFTS = 4096;
  localparam int EXTRA_SHIFTS = 96;
  localparam int MIN_OVERLAP = 32;
  localparam real SHIFT_PERIOD = 40.0;

  // one 25 MHz shift clock drives every clock port
  logic clock;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  wire ld_cmd_ready;
  wire win_valid;
  wire [1151:0] win_data;
  wire fill_ready;
  wire reg_ack;
  wire [31:0] reg_rdata;

  lbuf dut (
    .clk_core         (clock),
    .rst_core_n       (1'b1),
    .clk_fill         (clock),
    .rst_fill_n       (1'b1),
    .clk_reg          (clock),
    .rst_reg_n        (1'b1),
    .ld_cmd_valid     (1'b0),
    .ld_cmd_ready     (ld_cmd_ready),
    .ld_cmd_start_px  (11'd0),
    .ld_cmd_run_start (1'b0),
    .win_valid        (win_valid),
    .win_ready        (1'b1),
    .win_data         (win_data),
    .fill_valid       (1'b0),
    .fill_ready       (fill_ready),
    .fill_data        (64'd0),
    .fill_eol         (1'b0),
    .reg_req          (1'b0),
    .reg_ack          (reg_ack),
    .reg_write        (1'b0),
    .reg_addr         (8'd0),
    .reg_wdata        (32'd0),
    .reg_rdata        (reg_rdata),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Q of the first and last flop of each chain, by the names of the chain report
  wire [CHAINS-1:0] first_q;
  wire [CHAINS-1:0] last_q;
  scan_chain_taps taps (
    .first_q (first_q),
    .last_q  (last_q)
  );

  int length [CHAINS];
  int shifts;
  bit pattern [CHAINS][MAX_SHIFTS];
  logic observed [CHAINS][MAX_SHIFTS + 1];
  logic observed_first [CHAINS][MAX_SHIFTS + 1];
  logic observed_last [CHAINS][MAX_SHIFTS + 1];
  int failed_chains;

  // Return the shift count after which the chain output repeats the pattern, or -1
  function automatic int apparent_length(int chain);
    for (int delay = 1; delay <= shifts - MIN_OVERLAP; delay++) begin
      bit match = 1;
      for (int count = delay; count <= shifts && match; count++)
        match = observed[chain][count] === logic'(pattern[chain][count - delay]);
      if (match)
        return delay;
    end
    return -1;
  endfunction

  // Tell whether a flop followed the input after the given shift count, in either polarity,
  // since the chain may pass inverters on the way
  function automatic bit follows(int chain, int delay, bit last);
    bit same = 1;
    bit inverse = 1;
    for (int count = delay; count <= shifts; count++) begin
      logic value = last ? observed_last[chain][count] : observed_first[chain][count];
      same &= value === logic'(pattern[chain][count - delay]);
      inverse &= value === logic'(!pattern[chain][count - delay]);
    end
    return same || inverse;
  endfunction

  initial begin
    bit [31:0] state;
    int longest;
    clock = 1'b0;
    scan_in = '0;

    // read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL scan harness: no length given for chain %0d", chain);
        $fatal(1, "missing +length%0d", chain);
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    shifts = longest + EXTRA_SHIFTS;
    if (shifts > MAX_SHIFTS)
      $fatal(1, "chains of %0d flops exceed the harness", longest);

    // draw a different pseudo-random sequence for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int count = 0; count < shifts; count++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][count] = state[31];
      end
    end

    // shift, with scan_in changed and scan_out read at the falling edge
    $display("scan harness: shifting %0d bits into each of %0d chains", shifts, CHAINS);
    for (int chain = 0; chain < CHAINS; chain++)
      observed[chain][0] = scan_out[chain];
    for (int count = 0; count < shifts; count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][count];
      #(SHIFT_PERIOD / 2) clock = 1'b1;
      #(SHIFT_PERIOD / 2) clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][count + 1] = scan_out[chain];
        observed_first[chain][count + 1] = first_q[chain];
        observed_last[chain][count + 1] = last_q[chain];
      end
      if ((count + 1) % 256 == 0)
        $display("scan harness: %0d shifts", count + 1);
    end

    // compare each chain output with its input delayed by the chain length
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first;
      int apparent;
      bit broken;
      broken = 0;
      mismatches = 0;
      first = -1;
      for (int count = length[chain]; count <= shifts; count++) begin
        if (observed[chain][count] !== logic'(pattern[chain][count - length[chain]])) begin
          mismatches++;
          if (first < 0)
            first = count;
        end
      end
      if (mismatches == 0) begin
        $display("PASS chain %0d: %0d bits out after exactly %0d shifts", chain,
                 shifts - length[chain] + 1, length[chain]);
      end else begin
        broken = 1;
        apparent = apparent_length(chain);
        $display("FAIL chain %0d: %0d of %0d bits wrong after %0d shifts, first at shift %0d (read %b, sent %b)",
                 chain, mismatches, shifts - length[chain] + 1, length[chain], first,
                 observed[chain][first], pattern[chain][first - length[chain]]);
        if (apparent > 0)
          $display("FAIL chain %0d: its output repeats the input after %0d shifts instead of %0d",
                   chain, apparent, length[chain]);
        else
          $display("FAIL chain %0d: its output repeats the input after no shift count", chain);
      end

      // check that the chain report names the flops at both ends
      if (follows(chain, 1, 0) && follows(chain, length[chain], 1)) begin
        $display("PASS chain %0d ends: the first flop takes each bit after 1 shift, the last after %0d",
                 chain, length[chain]);
      end else begin
        broken = 1;
        if (!follows(chain, 1, 0))
          $display("FAIL chain %0d ends: the first flop of the chain report does not take the bit shifted in", chain);
        if (!follows(chain, length[chain], 1))
          $display("FAIL chain %0d ends: the last flop of the chain report does not hold the bit after %0d shifts",
                   chain, length[chain]);
      end
      failed_chains += broken;
    end
    $display("scan harness: %0d of %0d chains failed", failed_chains, CHAINS);
    $finish;
  end

endmodule
