// ============================================================================
// rxc_tx_pipe.sv
// Two register stages on the transmit bus
// ============================================================================

module rxc_tx_pipe #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] tx_in,
  output logic [WIDTH-1:0] tx_out
);

  logic [WIDTH-1:0] stage_a;
  logic [WIDTH-1:0] stage_b;

  // The stages have no reset and stay two separate groups, so the floorplan
  // can place each near its own pins.
  always_ff @(posedge clk) begin
    stage_a <= tx_in;
  end

  always_ff @(posedge clk) begin
    stage_b <= stage_a;
  end

  assign tx_out = stage_b;

endmodule
