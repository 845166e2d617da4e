// ============================================================================
// rxc_group_merge.sv
// Four slices' writes onto two AXI4 write masters
// ============================================================================

module rxc_group_merge #(
  parameter bit GROUP = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // Slices of the group
  input  logic [3:0]           slice_wr_valid,
  output logic [3:0]           slice_wr_ready,
  output logic [3:0]           slice_wr_master,
  input  logic [3:0][57:0]     slice_wr_addr,
  input  logic [3:0][511:0]    slice_wr_data,
  input  logic [3:0][63:0]     slice_wr_strb,
  output logic [3:0][1:0]      slice_wr_ack,
  output logic [3:0][1:0]      slice_wr_err,

  // Masters
  output logic [1:0]           m_awvalid,
  input  logic [1:0]           m_awready,
  output logic [1:0][63:0]     m_awaddr,
  output logic [1:0][7:0]      m_awlen,
  output logic [1:0][2:0]      m_awsize,
  output logic [1:0][1:0]      m_awburst,
  output logic [1:0][2:0]      m_awid,
  output logic [1:0]           m_wvalid,
  input  logic [1:0]           m_wready,
  output logic [1:0][511:0]    m_wdata,
  output logic [1:0][63:0]     m_wstrb,
  output logic [1:0]           m_wlast,
  input  logic [1:0]           m_bvalid,
  output logic [1:0]           m_bready,
  input  logic [1:0][2:0]      m_bid,
  input  logic [1:0][1:0]      m_bresp
);

  localparam int SLICES     = 4;
  localparam int WRITE_BITS = 2 + 58 + 64 + 512;
  localparam int GATE_BITS  = 64;
  localparam int GATES      = (WRITE_BITS + GATE_BITS - 1) / GATE_BITS;

  // --------------------------------------------------------------------------
  // Allocator
  // --------------------------------------------------------------------------

  // The grants are formed one cycle ahead and registered, so wr_ready,
  // wr_master and the selects of the 636-bit multiplexers come from
  // flip-flops. A grant goes to a slice that requested in the cycle before,
  // on the expectation that it still holds a write. When it does not, that
  // master stays idle for the cycle.
  logic [SLICES-1:0]      pointer;
  logic [SLICES-1:0]      first;
  logic [SLICES-1:0]      second;
  logic [1:0][SLICES-1:0] grant;
  logic [SLICES-1:0]      last;
  logic [1:0]             taken;
  logic [1:0]             skid_valid;
  logic [1:0]             out_free;

  // Requests ahead of slice k when the round starts at slice start
  function automatic logic [1:0] ahead(logic [SLICES-1:0] request, int start, int k);
    logic none;
    logic one;
    none = 1'b1;
    one  = 1'b0;
    for (int step = 0; step < SLICES - 1; step++) begin
      if (step < ((k - start + SLICES) % SLICES)) begin
        one  = (one & ~request[(start + step) % SLICES]) | (none & request[(start + step) % SLICES]);
        none = none & ~request[(start + step) % SLICES];
      end
    end
    return {one, none};
  endfunction

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      first[k]  = 1'b0;
      second[k] = 1'b0;
      for (int start = 0; start < SLICES; start++) begin
        first[k]  = first[k] | (pointer[start] & ahead(slice_wr_valid, start, k)[0]);
        second[k] = second[k] | (pointer[start] & ahead(slice_wr_valid, start, k)[1]);
      end
      first[k]  = first[k] & slice_wr_valid[k];
      second[k] = second[k] & slice_wr_valid[k];
    end
  end

  // A master is free in the next cycle unless its second entry will be
  // full. A master that holds a grant counts as taking a write, whether or
  // not the slice has one, which keeps the slices' valid out of this loop
  // and costs a cycle only when the host also stalls.
  logic [1:0] early_free;
  logic [1:0] free_next;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      taken[m]      = |(grant[m] & slice_wr_valid);
      early_free[m] = ~skid_valid[m] & ~(|grant[m]);
      free_next[m]  = out_free[m] | early_free[m];
    end
  end

  // Each master has its own candidate, the first or the second requester,
  // and the two swap every cycle, so a slice alone uses both masters. The
  // host's ready then gates one candidate each and meets no other logic on
  // its way to the flip-flops. A candidate whose master is not free waits
  // for the next cycle.
  logic                   lead;
  logic [1:0][SLICES-1:0] candidate;
  logic [1:0][SLICES-1:0] grant_next;
  logic [SLICES-1:0]      ready_q;

  assign candidate[0] = lead ? second : first;
  assign candidate[1] = lead ? first : second;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      grant_next[m] = candidate[m] & {SLICES{free_next[m]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead    <= 1'b0;
      grant   <= '0;
      ready_q <= '0;
    end else begin
      lead    <= ~lead;
      grant   <= grant_next;
      ready_q <= grant_next[0] | grant_next[1];
    end
  end

  // Each bank of 64 bits has its own copy of the grants, so that no
  // flip-flop drives more than 64 selects. The keep stops synthesis from
  // merging the copies back into one register.
  (* keep *) logic [1:0][GATES-1:0][SLICES-1:0] grant_copy;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      for (int g = 0; g < GATES; g++) begin
        if (!rst_n) begin
          grant_copy[m][g] <= '0;
        end else begin
          grant_copy[m][g] <= grant_next[m];
        end
      end
    end
  end

  assign slice_wr_ready  = ready_q;
  assign slice_wr_master = grant[1];

  // The round continues after the last slice granted. The pointer follows
  // the registered grants, one cycle behind, to keep the host's ready out
  // of it, so a slice can be granted in two cycles in a row.
  assign last = (|grant[1]) ? grant[1] : grant[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 4'b0001;
    end else if (|last) begin
      pointer <= {last[SLICES-2:0], last[SLICES-1]};
    end
  end

  // --------------------------------------------------------------------------
  // Master output stages
  // --------------------------------------------------------------------------

  logic [1:0][WRITE_BITS-1:0] selected;
  logic [1:0][WRITE_BITS-1:0] out_write;
  logic [1:0][WRITE_BITS-1:0] skid_write;
  logic [1:0]                 aw_pending;
  logic [1:0]                 w_pending;
  (* keep *) logic [1:0][GATES-1:0] skid_full;

  // One AND-OR level from the slices' write registers to each master, each
  // bank selected by its own grant copy. A grant is never made while the
  // second entry is full, so the two terms never meet.
  logic [SLICES-1:0][WRITE_BITS-1:0] offered;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      offered[k] = {k[1:0], slice_wr_addr[k], slice_wr_strb[k], slice_wr_data[k]};
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int b = 0; b < WRITE_BITS; b++) begin
        selected[m][b] = 1'b0;
        for (int k = 0; k < SLICES; k++) begin
          selected[m][b] = selected[m][b] | (grant_copy[m][b / GATE_BITS][k] & offered[k][b]);
        end
      end
      out_free[m] = (!aw_pending[m] || m_awready[m]) && (!w_pending[m] || m_wready[m]);
    end
  end

  for (genvar m = 0; m < 2; m++) begin : gen_master

    // Write on the ports, replaced once both channels are taken. The host's
    // ready arrives late in the cycle, so it enables clock gates, each over
    // 64 bits, instead of a multiplexer in front of every flip-flop.
    for (genvar g = 0; g < GATES; g++) begin : gen_bank
      localparam int LOW  = g * GATE_BITS;
      localparam int HIGH = (LOW + GATE_BITS > WRITE_BITS) ? WRITE_BITS - 1 : LOW + GATE_BITS - 1;

      logic            bank_clk;
      logic [HIGH:LOW] bank;
      logic [HIGH:LOW] out_next;

      assign out_next = selected[m][HIGH:LOW] | ({(HIGH - LOW + 1){skid_full[m][g]}} & skid_write[m][HIGH:LOW]);

      rxc_clock_gate u_gate (
        .clk         (clk),
        .enable      (out_free[m]),
        .test_enable (test_mode),
        .gclk        (bank_clk)
      );

      always_ff @(posedge bank_clk) begin
        bank <= out_next;
      end

      assign out_write[m][HIGH:LOW] = bank;
    end

    // A channel still waiting for its ready keeps the write, and otherwise
    // the next write is offered once the other channel is done too
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        aw_pending[m] <= 1'b0;
        w_pending[m]  <= 1'b0;
      end else begin
        aw_pending[m] <= (aw_pending[m] & ~m_awready[m]) | ((~w_pending[m] | m_wready[m]) & (skid_valid[m] | taken[m]));
        w_pending[m]  <= (w_pending[m] & ~m_wready[m]) | ((~aw_pending[m] | m_awready[m]) & (skid_valid[m] | taken[m]));
      end
    end

    // Second entry, filled when a write is taken while the ports still
    // hold the last one. It loads on every cycle in which it is empty, so
    // its gates depend on registered state alone.
    for (genvar g = 0; g < GATES; g++) begin : gen_skid_bank
      localparam int LOW  = g * GATE_BITS;
      localparam int HIGH = (LOW + GATE_BITS > WRITE_BITS) ? WRITE_BITS - 1 : LOW + GATE_BITS - 1;

      logic            bank_clk;
      logic [HIGH:LOW] bank;

      rxc_clock_gate u_gate (
        .clk         (clk),
        .enable      (~skid_full[m][g]),
        .test_enable (test_mode),
        .gclk        (bank_clk)
      );

      always_ff @(posedge bank_clk) begin
        bank <= selected[m][HIGH:LOW];
      end

      assign skid_write[m][HIGH:LOW] = bank;
    end

    // skid_full holds a copy of skid_valid for each bank and its gate, so
    // the allocator reads a lightly loaded flip-flop
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_valid[m] <= 1'b0;
        skid_full[m]  <= '0;
      end else begin
        skid_valid[m] <= ~out_free[m] & (skid_valid[m] | taken[m]);
        skid_full[m]  <= {GATES{~out_free[m] & (skid_valid[m] | taken[m])}};
      end
    end

    assign m_awvalid[m] = aw_pending[m] & rst_n;
    assign m_wvalid[m]  = w_pending[m] & rst_n;
    assign m_awid[m]    = {GROUP, out_write[m][WRITE_BITS-1 -: 2]};
    assign m_awaddr[m]  = {out_write[m][WRITE_BITS-3 -: 58], 6'b0};
    assign m_wstrb[m]   = out_write[m][575:512];
    assign m_wdata[m]   = out_write[m][511:0];
    assign m_awlen[m]   = 8'd0;
    assign m_awsize[m]  = 3'd6;
    assign m_awburst[m] = 2'd1;
    assign m_wlast[m]   = 1'b1;

  end

  // --------------------------------------------------------------------------
  // Write responses
  // --------------------------------------------------------------------------

  logic [1:0] bready_q;
  logic [1:0] response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= '0;
    end else begin
      bready_q <= '1;
    end
  end

  assign m_bready = bready_q & {2{rst_n}};
  assign response = m_bvalid & m_bready;

  // The low two bits of bid name the slice within the group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_wr_ack <= '0;
      slice_wr_err <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        for (int m = 0; m < 2; m++) begin
          slice_wr_ack[k][m] <= response[m] & (m_bid[m][1:0] == k[1:0]);
          slice_wr_err[k][m] <= response[m] & (m_bid[m][1:0] == k[1:0]) & m_bresp[m][1];
        end
      end
    end
  end

endmodule
