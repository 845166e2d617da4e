// ============================================================================
// rxc_csr_core.sv
// Core registers and slice register access
// ============================================================================

module rxc_csr_core (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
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
  output logic             core_failed,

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
  input  logic [1:0]       ctl_ack,
  input  logic [1:0][31:0] ctl_rdata
);

  // --------------------------------------------------------------------------
  // Request detection
  // --------------------------------------------------------------------------

  logic       req_seen;
  logic [1:0] group_busy;
  logic [2:0] slice_number;
  logic       live;
  logic       accept;
  logic       refused;
  logic       slice_done;
  logic       core_access;
  logic       core_written;
  logic       core_read_load;
  logic       slice_start;
  logic       slice_answered;

  assign group_busy[0] = |ctl_req[3:0];
  assign group_busy[1] = |ctl_req[7:4];

  // The register side's toggle is taken only while that side is out of
  // reset, so a toggle left over from before a register reset is never
  // served. A slice access left over from before a register reset does not
  // hold up the next access. One to the group that still serves it is
  // refused with an error, since the group's relay takes one access at a
  // time, and every other access is served.
  assign accept     = reg_alive & ~live & ~slice_start & ~core_access & ~core_written & (req_toggle_sync != req_seen);
  assign refused    = xfer_select[5] & group_busy[xfer_slice[2]];
  // Each group's relay answers only its own slices' requests
  assign slice_done = live & ctl_ack[slice_number[2]];

  // A core register is written one cycle after the request is taken, and
  // the broadcast stages beside the groups copy it in the next. The
  // acknowledge toggles with that copy, so a write is seen by every slice
  // before the register port can answer it. A refused slice access takes
  // the same path with no write. core_read_load is a copy of core_access for
  // the read data's clock gate.
  always_ff @(posedge clk) begin
    if (!rst_n || !reg_alive) begin
      req_seen       <= 1'b0;
      ack_toggle     <= 1'b0;
      core_access    <= 1'b0;
      core_written   <= 1'b0;
      core_read_load <= 1'b0;
      slice_start    <= 1'b0;
      slice_answered <= 1'b0;
    end else begin
      if (accept) begin
        req_seen <= req_toggle_sync;
      end
      core_access    <= accept & (~xfer_select[5] | refused);
      core_written   <= core_access;
      core_read_load <= accept & (~xfer_select[5] | refused);
      slice_start    <= accept & xfer_select[5] & ~refused;
      slice_answered <= slice_done;
      if (core_written || slice_answered) begin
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

  // The write strobes are registered apart from core_access, one for each
  // register, so that no flip-flop of the handshake drives the 75 enables.
  always_ff @(posedge clk) begin
    if (!rst_n || !reg_alive) begin
      write_core <= '0;
    end else begin
      write_core <= {5{accept & ~xfer_select[5] & xfer_write}} & xfer_select[4:0];
    end
  end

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

  logic [31:0] slice_rdata;
  logic        field_load;
  logic        data_load;

  // A slice access starts one cycle after the request is taken, in a group
  // with no access outstanding. Once started it runs to its group's ctl_ack
  // even when a reset of the register side drops it, because the slice port
  // has no way to withdraw a request. live marks the access that the
  // register side still waits for, and only its acknowledge is answered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_req <= '0;
      live    <= 1'b0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        if (ctl_ack[g]) begin
          ctl_req[4*g +: 4] <= '0;
        end
      end
      if (slice_start) begin
        ctl_req[xfer_slice] <= 1'b1;
      end
      if (!reg_alive) begin
        live <= 1'b0;
      end else if (slice_start) begin
        live <= 1'b1;
      end else if (slice_done) begin
        live <= 1'b0;
      end
    end
  end

  // Copies of slice_start load the access fields, so that the request's
  // own flip-flop drives only the few registers of the handshake. The
  // fields are shared by both groups, and a group left serving an access
  // from before a register reset took its own copy of them when it started.
  always_ff @(posedge clk) begin
    field_load <= accept & xfer_select[5] & ~refused;
    data_load  <= accept & xfer_select[5] & ~refused;
  end

  always_ff @(posedge clk) begin
    if (field_load) begin
      slice_number <= xfer_slice;
      ctl_write    <= xfer_write;
      ctl_addr     <= xfer_index;
    end
  end

  always_ff @(posedge clk) begin
    if (data_load) begin
      ctl_wdata <= xfer_wdata;
    end
  end

  // The read data of the slices comes from the relay of each group across
  // the block, so it is registered on every cycle and used one cycle after
  // the acknowledge.
  always_ff @(posedge clk) begin
    slice_rdata <= ctl_rdata[slice_number[2]];
  end

  // --------------------------------------------------------------------------
  // Read data to the register side
  // --------------------------------------------------------------------------

  // A slice access selects no core register, so core_read is zero then,
  // and the slice's data is masked for every other access. The register
  // then needs no select in front of its 32 bits.
  logic        rdata_clk;
  logic [31:0] slice_read;

  assign slice_read = slice_rdata & {32{slice_answered & ~ctl_write}};

  rxc_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (core_read_load | slice_answered),
    .test_enable (test_mode),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata  <= core_read | slice_read;
    core_failed <= (xfer_select[5] & ~slice_answered) | (slice_answered & ctl_write & slice_rdata[0]);
  end

endmodule
