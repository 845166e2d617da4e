// ============================================================================
// check_scan_shift.sv
// Scan shift testbench of a placed netlist
// ============================================================================

`timescale 1ns/1ps

module check_scan_shift_tb #(
  parameter int    CHAINS      = 20,
  parameter int    FIRST       = 0,
  parameter int    CYCLES      = 1100
);

  // Shift clock of the scan modes
  localparam realtime HALF_PERIOD = 2.5ns;

  logic              clock = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic              reset_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) clock = ~clock;

  // --------------------------------------------------------------------------
  // Level under test
  // --------------------------------------------------------------------------

`ifdef SCAN_LEVEL_TOP
  rxc_top dut (
    .core_clk   (clock),
    .core_rst_n (reset_n),
    .reg_clk    (clock),
    .reg_rst_n  (reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  rxc_slice dut (
    .core_clk   (clock),
    .core_rst_n (reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Chain table: length and inversions of each chain, one line each
  // --------------------------------------------------------------------------

  logic [31:0] table_words [2*CHAINS];
  int          length      [CHAINS];
  int          inversions  [CHAINS];

  // Sent and seen bits, indexed by chain and cycle
  logic        sent [CHAINS][CYCLES];
  logic        seen [CHAINS][CYCLES];
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] lfsr_next(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // Delay and polarity at which a chain's output repeats its input, or 0
  function automatic int measured_length(int chain, output int polarity);
    for (int delay = 1; delay <= CYCLES - 64; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1'b1;
        for (int cycle = delay - 1; cycle < CYCLES && match; cycle++) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - delay + 1] ^ flip[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          polarity = flip;
          return delay;
        end
      end
    end
    polarity = 0;
    return 0;
  endfunction

  initial begin
    int    failures;
    int    checked;
    string chain_table;

    if (!$value$plusargs("chain_table=%s", chain_table)) begin
      chain_table = "chains.hex";
    end
    $readmemh(chain_table, table_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = table_words[2*chain];
      inversions[chain] = table_words[2*chain + 1];
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end

    // Shift: new bits at the falling edge, outputs read before the next one
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > 0) begin
          seen[chain][cycle - 1] = scan_out[chain];
        end
        lfsr[chain] = lfsr_next(lfsr[chain]);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end
    @(negedge clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][CYCLES - 1] = scan_out[chain];
    end

    // Compare each checked chain from its first defined output on
    failures = 0;
    checked = 0;
    for (int chain = FIRST; chain < CHAINS; chain++) begin
      int errors;
      int first_error;
      int measured;
      int polarity;

      errors = 0;
      first_error = -1;
      if (length[chain] < 1 || length[chain] > CYCLES - 64) begin
        $display("FAIL chain %0d: length %0d is outside the %0d cycles shifted", chain, length[chain], CYCLES);
        failures++;
        continue;
      end
      for (int cycle = length[chain] - 1; cycle < CYCLES; cycle++) begin
        logic expected;
        expected = sent[chain][cycle - length[chain] + 1] ^ inversions[chain][0];
        if (seen[chain][cycle] !== expected) begin
          errors++;
          if (first_error < 0) begin
            first_error = cycle;
          end
        end
      end
      checked++;

      if (errors == 0) begin
        $display("PASS chain %0d: %0d flops, %0d inversions, pattern after %0d shifts",
                 chain, length[chain], inversions[chain], length[chain]);
      end else begin
        measured = measured_length(chain, polarity);
        if (measured > 0) begin
          $display("FAIL chain %0d: %0d flops expected, output repeats the input after %0d shifts%s",
                   chain, length[chain], measured, polarity != inversions[chain] % 2 ? " with the wrong polarity" : "");
        end else begin
          $display("FAIL chain %0d: %0d flops expected, %0d of %0d bits wrong from cycle %0d (%b seen), output follows no delay of the input",
                   chain, length[chain], errors, CYCLES - length[chain] + 1, first_error, seen[chain][first_error]);
        end
        failures++;
      end
    end

    if (failures == 0 && checked > 0) begin
      $display("SCAN PASS %0d chains", checked);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS - FIRST);
    end
    $finish;
  end

endmodule
