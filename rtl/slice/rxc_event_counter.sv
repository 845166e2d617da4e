// ============================================================================
// rxc_event_counter.sv
// Wrapping 32-bit event counter in two halves
// ============================================================================

module rxc_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  step,
  output logic [31:0] value
);

  // The upper half takes the carry of the lower one a cycle late, and the
  // read adds a carry still in flight, so a read always sees the true sum.
  logic [15:0] lower;
  logic [15:0] upper;
  logic        carry;
  logic [16:0] lower_next;

  assign lower_next = {1'b0, lower} + 17'(step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower <= '0;
      upper <= '0;
      carry <= 1'b0;
    end else begin
      lower <= lower_next[15:0];
      carry <= lower_next[16];
      upper <= upper + 16'(carry);
    end
  end

  assign value = {upper + 16'(carry), lower};

endmodule
