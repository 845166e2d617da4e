// ============================================================================
// rxc_reset_sync.sv
// Reset synchronizer: asynchronous assert, synchronous release
// ============================================================================

module rxc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // In test mode the pin drives the reset directly, so scan controls it.
  assign rst_n = test_mode ? arst_n : stage[STAGES-1];

endmodule
