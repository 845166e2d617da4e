// ============================================================================
// rxc_cpl_merge.sv
// Round-robin merge of eight completion streams
// ============================================================================

module rxc_cpl_merge (
  input  logic              clk,
  input  logic              rst_n,

  // Slices
  input  logic [7:0]        slice_cpl_valid,
  output logic [7:0]        slice_cpl_ready,
  input  logic [7:0][127:0] slice_cpl_data,

  // Completion link
  output logic              cpl_valid,
  input  logic              cpl_ready,
  output logic [127:0]      cpl_data
);

  localparam int SLICES = 8;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  // Each slice's completion is registered beside the merge first, so the
  // long wires from the slices end in a register and the arbiter works on
  // local state only. Bits 80 to 78 are left out and filled in later.
  logic [SLICES-1:0]        held_valid;
  logic [SLICES-1:0][124:0] held_data;
  logic [SLICES-1:0]        grant;
  logic [SLICES-1:0]        load;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      slice_cpl_ready[k] = rst_n & (~held_valid[k] | grant[k]);
      load[k]            = slice_cpl_valid[k] & slice_cpl_ready[k];
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : gen_held

    always_ff @(posedge clk) begin
      if (load[k]) begin
        held_data[k] <= {slice_cpl_data[k][127:81], slice_cpl_data[k][77:0]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[k] <= 1'b0;
      end else begin
        held_valid[k] <= load[k] | (held_valid[k] & ~grant[k]);
      end
    end

  end

  // --------------------------------------------------------------------------
  // Arbiter
  // --------------------------------------------------------------------------

  // One-hot pointer and grant, so the grant is a flat sum of products and
  // the data multiplexer an AND-OR
  logic [SLICES-1:0] pointer;
  logic [SLICES-1:0] first;
  logic              skid_valid;
  logic [127:0]      selected;

  function automatic logic none_ahead(logic [SLICES-1:0] request, int start, int k);
    logic none;
    none = 1'b1;
    for (int step = 0; step < SLICES - 1; step++) begin
      if (step < ((k - start + SLICES) % SLICES)) begin
        none = none & ~request[(start + step) % SLICES];
      end
    end
    return none;
  endfunction

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      first[k] = 1'b0;
      for (int start = 0; start < SLICES; start++) begin
        first[k] = first[k] | (pointer[start] & none_ahead(held_valid, start, k));
      end
      first[k] = first[k] & held_valid[k];
    end
  end

  assign grant = first & {SLICES{~skid_valid & rst_n}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 8'd1;
    end else if (|grant) begin
      pointer <= {grant[SLICES-2:0], grant[SLICES-1]};
    end
  end

  always_comb begin
    selected = '0;
    for (int k = 0; k < SLICES; k++) begin
      selected = selected | ({128{first[k]}} & {held_data[k][124:78], 3'(k), held_data[k][77:0]});
    end
  end

  // --------------------------------------------------------------------------
  // Output register and second entry
  // --------------------------------------------------------------------------

  logic         out_valid;
  logic [127:0] out_data;
  logic [127:0] skid_data;
  logic         out_free;

  assign out_free = ~out_valid | cpl_ready;

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : selected;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= selected;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | (|grant);
      end
      skid_valid <= ~out_free & (skid_valid | (|grant));
    end
  end

  assign cpl_valid = out_valid & rst_n;
  assign cpl_data  = out_data;

endmodule
