// ============================================================================
// rxc_cpl_merge.sv
// Round-robin merge of eight completion streams
// ============================================================================

module rxc_cpl_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // Slices
  input  logic [7:0]        slice_cpl_valid,
  output logic [7:0]        slice_cpl_ready,
  input  logic [7:0][124:0] slice_cpl_data,

  // Completion link
  output logic              cpl_valid,
  input  logic              cpl_ready,
  output logic [127:0]      cpl_data
);

  localparam int SLICES = 8;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  // Each slice's completion arrives from the stage beside its slice and is
  // registered here again, so the arbiter works on local state only. The
  // register loads whenever it is empty and its ready is that state alone,
  // which takes at most one completion every two cycles from a slice. The
  // slice field (bits 80 to 78) does not travel and is filled in later.
  // held_ready and held_empty are copies of ~held_valid for the slice's
  // ready and the register's clock gate, so the arbiter's inputs and the
  // ready carry light loads.
  logic [SLICES-1:0]        held_valid;
  logic [SLICES-1:0]        held_ready;
  logic [SLICES-1:0]        held_empty;
  logic [SLICES-1:0][124:0] held_data;
  logic [SLICES-1:0]        grant;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      slice_cpl_ready[k] = rst_n & held_ready[k];
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : gen_held

    logic held_clk;

    rxc_clock_gate u_gate (
      .clk         (clk),
      .enable      (held_empty[k]),
      .test_enable (test_mode),
      .gclk        (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_data[k] <= slice_cpl_data[k];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[k] <= 1'b0;
        held_ready[k] <= 1'b1;
        held_empty[k] <= 1'b1;
      end else if (held_valid[k]) begin
        held_valid[k] <= ~grant[k];
        held_ready[k] <= grant[k];
        held_empty[k] <= grant[k];
      end else begin
        held_valid[k] <= slice_cpl_valid[k];
        held_ready[k] <= ~slice_cpl_valid[k];
        held_empty[k] <= ~slice_cpl_valid[k];
      end
    end

  end

  // --------------------------------------------------------------------------
  // Arbiter
  // --------------------------------------------------------------------------

  // One-hot pointer and grant, so the grant is a flat sum of products. The
  // grant is registered and selects the completion in the next cycle. The
  // granted register still holds it then, because it is empty only from
  // that cycle on and loads again at its end.
  logic [SLICES-1:0] pointer;
  logic [SLICES-1:0] first;
  logic [SLICES-1:0] chosen;
  logic              room;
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

  assign grant = first & {SLICES{room}};

  // chosen drives the 128-bit multiplexer, and its copy last drives the
  // pointer and the queue, so the arbiter's loop stays lightly loaded.
  logic [SLICES-1:0] last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen <= '0;
      last   <= '0;
    end else begin
      chosen <= grant;
      last   <= grant;
    end
  end

  // The round continues after the slice chosen, one cycle behind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 8'd1;
    end else if (|last) begin
      pointer <= {last[SLICES-2:0], last[SLICES-1]};
    end
  end

  always_comb begin
    selected = '0;
    for (int k = 0; k < SLICES; k++) begin
      selected = selected | ({128{chosen[k]}} & {held_data[k][124:78], 3'(k), held_data[k][77:0]});
    end
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  // Two entries with registered pointers. The entry at the write pointer
  // loads through its clock gate whenever it is free, and the link's ready
  // only moves the read pointer, so it reaches no wide enable. A grant is
  // made only when the entries and the completion chosen in the last cycle
  // leave a place, without counting on a completion leaving, which allows
  // two completions in three cycles.
  logic [1:0]        entry_valid;
  logic [1:0][127:0] entry_data;
  logic              write_pointer;
  logic              read_pointer;
  logic              push;
  logic              pop;

  assign push = |last;
  assign pop  = cpl_valid & cpl_ready;
  assign room = ~(entry_valid[0] & entry_valid[1]) & ~((entry_valid[0] | entry_valid[1]) & push);

  for (genvar e = 0; e < 2; e++) begin : gen_entry

    logic entry_clk;

    rxc_clock_gate u_gate (
      .clk         (clk),
      .enable      (!entry_valid[e] && write_pointer == e[0]),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data[e] <= selected;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else if (push && write_pointer == e[0]) begin
        entry_valid[e] <= 1'b1;
      end else if (pop && read_pointer == e[0]) begin
        entry_valid[e] <= 1'b0;
      end
    end

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
    end
  end

  assign cpl_valid = entry_valid[read_pointer] & rst_n;
  assign cpl_data  = entry_data[read_pointer];

endmodule
