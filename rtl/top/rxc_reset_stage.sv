// ============================================================================
// rxc_reset_stage.sv
// Local copy of a synchronized reset
// ============================================================================

module rxc_reset_stage (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic stage;

  // The clear comes from a reset that is already synchronous to clk, so one
  // stage is enough. It is left out of scan with the synchronizers. There is
  // no test bypass: in test mode the reset pin reaches the clear through the
  // first synchronizer's bypass, and a bypass here would let the timer see
  // the long net to every load again.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  assign rst_n = stage;

endmodule
