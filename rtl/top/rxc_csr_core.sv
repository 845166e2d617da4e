// ============================================================================
// rxc_csr_core.sv
// Core registers and slice register access
// ============================================================================

module rxc_csr_core (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_alive,

  // Crossing from the register port
  input  logic             req_toggle_sync,
  output logic             ack_toggle,
  input  logic             xfer_write,
  input  logic [5:0]       xfer_select,
  input  logic [2:0]       xfer_slice,
  input  logic [3:0]       xfer_index,
  input  logic [31:0]      xfer_wdata,
  output logic [31:0]      core_rdata,

  // Registers broadcast to the slices
  output logic             ctl_enable,
  output logic [63:11]     ctl_hdr_base,
  output logic [4:0]       ctl_hdr_bits,
  output logic [15:0]      ctl_idle_timeout,

  // Slice register port
  output logic [7:0]       ctl_req,
  output logic             ctl_write,
  output logic [3:0]       ctl_addr,
  output logic [31:0]      ctl_wdata,
  input  logic [7:0]       ctl_ack,
  input  logic [7:0][31:0] ctl_rdata
);

  // --------------------------------------------------------------------------
  // Request detection
  // --------------------------------------------------------------------------

  logic req_seen;
  logic slice_busy;
  logic live;
  logic accept;
  logic core_access;
  logic slice_done;

  // The register side's toggle is taken only while that side is out of
  // reset, so a toggle left over from before a register reset is never
  // served.
  assign accept      = reg_alive & ~slice_busy & (req_toggle_sync != req_seen);
  assign core_access = accept & ~xfer_select[5];
  assign slice_done  = slice_busy & (|(ctl_req & ctl_ack));

  always_ff @(posedge clk) begin
    if (!rst_n || !reg_alive) begin
      req_seen   <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      if (accept) begin
        req_seen <= req_toggle_sync;
      end
      if (core_access || (slice_done && live)) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core registers
  // --------------------------------------------------------------------------

  logic [31:11] hdr_base_lo;
  logic [31:0]  hdr_base_hi;
  logic [4:0]   hdr_bits;
  logic [15:0]  idle_timeout;
  logic [4:0]   write_core;

  assign write_core = {5{core_access & xfer_write}} & xfer_select[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_enable   <= 1'b0;
      hdr_base_lo  <= '0;
      hdr_base_hi  <= '0;
      hdr_bits     <= '0;
      idle_timeout <= '0;
    end else begin
      if (write_core[0]) begin
        ctl_enable <= xfer_wdata[0];
      end
      if (write_core[1]) begin
        hdr_base_lo <= xfer_wdata[31:11];
      end
      if (write_core[2]) begin
        hdr_base_hi <= xfer_wdata;
      end
      if (write_core[3]) begin
        hdr_bits <= xfer_wdata[4:0];
      end
      if (write_core[4]) begin
        idle_timeout <= xfer_wdata[15:0];
      end
    end
  end

  assign ctl_hdr_base     = {hdr_base_hi, hdr_base_lo};
  assign ctl_hdr_bits     = hdr_bits;
  assign ctl_idle_timeout = idle_timeout;

  logic [31:0] core_read;

  // The select is one-hot, so an AND-OR serves as the read multiplexer
  always_comb begin
    core_read = ({32{xfer_select[0]}} & {31'd0, ctl_enable})
              | ({32{xfer_select[1]}} & {hdr_base_lo, 11'd0})
              | ({32{xfer_select[2]}} & hdr_base_hi)
              | ({32{xfer_select[3]}} & {27'd0, hdr_bits})
              | ({32{xfer_select[4]}} & {16'd0, idle_timeout});
    if (xfer_write) begin
      core_read = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Slice access
  // --------------------------------------------------------------------------

  logic [2:0] slice_number;

  // A slice access runs to its ctl_ack even when a reset of the register
  // side drops it, because the slice port has no way to withdraw a request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_req    <= '0;
      slice_busy <= 1'b0;
      live       <= 1'b0;
    end else begin
      if (accept && xfer_select[5]) begin
        ctl_req    <= 8'd1 << xfer_slice;
        slice_busy <= 1'b1;
      end else if (slice_done) begin
        ctl_req    <= '0;
        slice_busy <= 1'b0;
      end
      if (!reg_alive) begin
        live <= 1'b0;
      end else if (accept) begin
        live <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && xfer_select[5]) begin
      slice_number <= xfer_slice;
      ctl_write    <= xfer_write;
      ctl_addr     <= xfer_index;
      ctl_wdata    <= xfer_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Read data to the register side
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_access) begin
      core_rdata <= core_read;
    end else if (slice_done && live) begin
      core_rdata <= ctl_write ? 32'd0 : ctl_rdata[slice_number];
    end
  end

endmodule
