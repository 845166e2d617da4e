// ============================================================================
// rxc_csr_reg.sv
// Register port, decode and reg_clk registers
// ============================================================================

module rxc_csr_reg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_alive,

  // Register port
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_error,

  // Crossing to the core side
  output logic        req_toggle,
  input  logic        ack_toggle_sync,
  output logic        xfer_write,
  output logic [5:0]  xfer_select,
  output logic [2:0]  xfer_slice,
  output logic [3:0]  xfer_index,
  output logic [31:0] xfer_wdata,
  input  logic [31:0] core_rdata,
  input  logic        core_failed
);

  localparam logic [31:0] BLOCK_ID = 32'h5258_4331;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic       aligned;
  logic       hit_id;
  logic       hit_scratch;
  logic       hit_status;
  logic [4:0] hit_core;
  logic       hit_slice;
  logic       read_only;
  logic       mapped;
  logic       failed;
  logic       local_hit;

  assign aligned     = csr_addr[1:0] == 2'b00;
  assign hit_id      = csr_addr[11:2] == 10'h000;
  assign hit_scratch = csr_addr[11:2] == 10'h001;
  assign hit_status  = csr_addr[11:2] == 10'h002;

  // CTRL, HDR_BASE_LO, HDR_BASE_HI, HDR_BITS, IDLE_TIMEOUT
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      hit_core[i] = csr_addr[11:2] == (10'h040 + 10'(i));
    end
  end

  // Slice registers 0x200 to 0x3FC, indices 0 to 6 of each 64-byte window
  assign hit_slice = (csr_addr[11:9] == 3'b001) && (csr_addr[5:2] <= 4'd6);

  assign read_only = hit_id | hit_status | (hit_slice & (csr_addr[5:2] != 4'd6));
  assign mapped    = hit_id | hit_scratch | hit_status | (|hit_core) | hit_slice;
  assign failed    = ~aligned | ~mapped | (csr_write & read_only);
  assign local_hit = hit_id | hit_scratch | hit_status;

  // --------------------------------------------------------------------------
  // Access control
  // --------------------------------------------------------------------------

  logic        busy;
  logic        ack_seen;
  logic        start;
  logic        answer_now;
  logic        error_now;
  logic        launch;
  logic        returned;
  logic        ack_next;
  logic [31:0] local_rdata;
  logic [31:0] scratch;

  // A request is first seen when idle and not in its own acknowledge cycle
  assign start = csr_req & ~busy & ~csr_ack;

  // A core register fails at once while the core domain is in reset
  assign answer_now = start & (failed | local_hit | ~core_alive);
  assign error_now  = failed | ~local_hit;
  assign launch     = start & ~failed & ~local_hit & core_alive;
  assign returned   = busy & core_alive & (ack_toggle_sync != ack_seen);
  assign ack_next   = rst_n & (answer_now | returned);

  always_comb begin
    local_rdata = '0;
    if (!csr_write && !failed) begin
      if (hit_id) begin
        local_rdata = BLOCK_ID;
      end else if (hit_scratch) begin
        local_rdata = scratch;
      end else if (hit_status) begin
        local_rdata = {31'd0, ~core_alive};
      end
    end
  end

  // Both ends of the handshake are held cleared during either reset. An
  // access in flight is then dropped without an acknowledge, and the request
  // that the host still holds is answered afresh.
  always_ff @(posedge clk) begin
    if (!rst_n || !core_alive) begin
      busy       <= 1'b0;
      req_toggle <= 1'b0;
      ack_seen   <= 1'b0;
    end else if (launch) begin
      busy       <= 1'b1;
      req_toggle <= ~req_toggle;
    end else if (returned) begin
      busy       <= 1'b0;
      ack_seen   <= ack_toggle_sync;
    end
  end

  // Held stable from the toggle until the core side answers
  always_ff @(posedge clk) begin
    if (launch) begin
      xfer_write  <= csr_write;
      xfer_select <= {hit_slice, hit_core};
      xfer_slice  <= csr_addr[8:6];
      xfer_index  <= csr_addr[5:2];
      xfer_wdata  <= csr_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (start && hit_scratch && csr_write && aligned) begin
      scratch <= csr_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Acknowledge
  // --------------------------------------------------------------------------

  logic ack_q;
  logic ack_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q        <= 1'b0;
      ack_returned <= 1'b0;
      csr_error    <= 1'b0;
    end else begin
      ack_q        <= ack_next;
      ack_returned <= returned;
      csr_error    <= (answer_now & error_now) | (returned & core_failed);
    end
  end

  always_ff @(posedge clk) begin
    if (returned) begin
      csr_rdata <= core_rdata;
    end else begin
      csr_rdata <= local_rdata & {32{answer_now & ~error_now}};
    end
  end

  // The copy core_alive shows a core reset one cycle late, so an answer of
  // the core side raised in that cycle is withheld. The held request is then
  // answered afresh with csr_error, as for any core register access during
  // a core reset.
  assign csr_ack = ack_q & rst_n & (core_alive | ~ack_returned);

endmodule
