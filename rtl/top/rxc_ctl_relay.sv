// ============================================================================
// rxc_ctl_relay.sv
// Register stage of the control port for one group
// ============================================================================

module rxc_ctl_relay (
  input  logic             clk,
  input  logic             rst_n,

  // From the register block
  input  logic             ctl_enable,
  input  logic [63:11]     ctl_hdr_base,
  input  logic [4:0]       ctl_hdr_bits,
  input  logic [15:0]      ctl_idle_timeout,
  input  logic [3:0]       ctl_req,
  input  logic             ctl_write,
  input  logic [3:0]       ctl_addr,
  input  logic [31:0]      ctl_wdata,
  output logic             ctl_ack,
  output logic [31:0]      ctl_rdata,

  // To the slices of the group
  output logic             slice_enable,
  output logic [63:11]     slice_hdr_base,
  output logic [4:0]       slice_hdr_bits,
  output logic [15:0]      slice_idle_timeout,
  output logic [3:0]       slice_req,
  output logic             slice_write,
  output logic [3:0]       slice_addr,
  output logic [31:0]      slice_wdata,
  input  logic [3:0]       slice_ack,
  input  logic [3:0][31:0] slice_rdata
);

  // --------------------------------------------------------------------------
  // Broadcast registers
  // --------------------------------------------------------------------------

  // The register block answers a write only after this copy has taken it
  always_ff @(posedge clk) begin
    slice_enable       <= ctl_enable;
    slice_hdr_base     <= ctl_hdr_base;
    slice_hdr_bits     <= ctl_hdr_bits;
    slice_idle_timeout <= ctl_idle_timeout;
  end

  // --------------------------------------------------------------------------
  // Access relay
  // --------------------------------------------------------------------------

  // The register block holds its request until it sees ctl_ack, two cycles
  // after the slice's own acknowledge. The relay drops the slice's request
  // at that acknowledge and then waits for the block's request to fall, so
  // that the slice never sees one access twice.
  logic       served;
  logic       start;
  logic [3:0] answered;

  assign start    = (|ctl_req) & ~(|slice_req) & ~served;
  assign answered = slice_req & slice_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_req <= '0;
      served    <= 1'b0;
      ctl_ack   <= 1'b0;
    end else begin
      if (start) begin
        slice_req <= ctl_req;
      end else if (|answered) begin
        slice_req <= '0;
      end
      if (|answered) begin
        served <= 1'b1;
      end else if (~(|ctl_req)) begin
        served <= 1'b0;
      end
      ctl_ack <= |answered;
    end
  end

  // The fields follow the block's own registers while no access runs, so
  // the request from across the block reaches no wide enable. They hold
  // from the cycle in which the slice's request is raised.
  always_ff @(posedge clk) begin
    if (~(|slice_req)) begin
      slice_write <= ctl_write;
      slice_addr  <= ctl_addr;
      slice_wdata <= ctl_wdata;
    end
  end

  // The slice's read data is valid with its acknowledge, which is the last
  // cycle of its request, so the data is taken in every cycle of the
  // request and held after it.
  logic [31:0] selected;

  always_comb begin
    selected = '0;
    for (int k = 0; k < 4; k++) begin
      selected = selected | ({32{slice_req[k]}} & slice_rdata[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (|slice_req) begin
      ctl_rdata <= selected;
    end
  end

endmodule
