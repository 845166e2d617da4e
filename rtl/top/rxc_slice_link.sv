// ============================================================================
// rxc_slice_link.sv
// Registers of the band beside one slice
// ============================================================================

module rxc_slice_link (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          test_mode,

  // Slice side
  output logic          slice_rst_n,
  input  logic          slice_in_tready,
  output logic          in_tready,
  input  logic          slice_cpl_valid,
  output logic          slice_cpl_ready,
  input  logic [124:0]  slice_cpl_data,
  input  logic [3:0]    slice_page_count,

  // Band side
  output logic          cpl_valid,
  input  logic          cpl_ready,
  output logic [124:0]  cpl_data,
  output logic [3:0]    page_count
);

  // --------------------------------------------------------------------------
  // Reset copy
  // --------------------------------------------------------------------------

  rxc_reset_stage u_reset_sync (
    .clk    (clk),
    .arst_n (core_rst_n),
    .rst_n  (slice_rst_n)
  );

  assign in_tready = slice_in_tready & slice_rst_n;

  // --------------------------------------------------------------------------
  // Completion stage
  // --------------------------------------------------------------------------

  // One entry with a registered ready on both sides, so neither long wire
  // to the completion merge meets logic at this end. It takes a completion
  // only while empty, at most one every two cycles, which the merge's own
  // input register limits to anyway.
  logic stage_valid;
  logic stage_empty;
  logic stage_clk;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      stage_valid <= 1'b0;
      stage_empty <= 1'b1;
    end else if (stage_valid) begin
      stage_valid <= ~cpl_ready;
      stage_empty <= cpl_ready;
    end else begin
      stage_valid <= slice_cpl_valid;
      stage_empty <= ~slice_cpl_valid;
    end
  end

  rxc_clock_gate u_gate (
    .clk         (clk),
    .enable      (stage_empty),
    .test_enable (test_mode),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    cpl_data <= slice_cpl_data;
  end

  assign slice_cpl_ready = stage_empty & slice_rst_n;
  assign cpl_valid       = stage_valid;

  // --------------------------------------------------------------------------
  // Page count
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    page_count <= slice_page_count;
  end

endmodule
