// ============================================================================
// rxc_slice_regs.sv
// Slice counters and the register access port
// ============================================================================

module rxc_slice_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // Register access
  input  logic        ctl_req,
  input  logic        ctl_write,
  input  logic [3:0]  ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic [31:0] ctl_rdata,

  // Events
  input  logic [3:0]  page_count,
  input  logic        segment_taken,
  input  logic        segment_dropped,
  input  logic        out_of_sequence,
  input  logic [1:0]  write_errors,
  input  logic        completion_sent,

  // Flow init
  output logic        init_request,
  output logic [7:0]  init_flow,
  input  logic        init_done,
  input  logic        init_refused
);

  localparam logic [3:0] REG_SEGMENTS     = 4'd0;
  localparam logic [3:0] REG_DROPPED      = 4'd1;
  localparam logic [3:0] REG_SEQUENCE     = 4'd2;
  localparam logic [3:0] REG_WRITE_ERRORS = 4'd3;
  localparam logic [3:0] REG_COMPLETIONS  = 4'd4;
  localparam logic [3:0] REG_PAGES        = 4'd5;
  localparam logic [3:0] REG_FLOW_INIT    = 4'd6;

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [31:0] segments;
  logic [31:0] dropped;
  logic [31:0] sequence_errors;
  logic [31:0] write_error_count;
  logic [31:0] completions;

  rxc_event_counter u_segments (
    .clk   (clk),
    .rst_n (rst_n),
    .step  ({1'b0, segment_taken}),
    .value (segments)
  );

  rxc_event_counter u_dropped (
    .clk   (clk),
    .rst_n (rst_n),
    .step  ({1'b0, segment_dropped}),
    .value (dropped)
  );

  rxc_event_counter u_sequence (
    .clk   (clk),
    .rst_n (rst_n),
    .step  ({1'b0, out_of_sequence}),
    .value (sequence_errors)
  );

  rxc_event_counter u_write_errors (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (write_errors),
    .value (write_error_count)
  );

  rxc_event_counter u_completions (
    .clk   (clk),
    .rst_n (rst_n),
    .step  ({1'b0, completion_sent}),
    .value (completions)
  );

  // ==========================================================================
  // Access
  // ==========================================================================

  // The port is registered before it is decoded. The request is still high
  // in the cycle after the acknowledge as seen through that register, so
  // no access starts for two cycles after an acknowledge. A write of
  // FLOW_INIT is answered once it has taken effect, or with bit 0 of the
  // read data set when it was refused.
  logic        req_q;
  logic        write_q;
  logic [3:0]  addr_q;
  logic [7:0]  wdata_q;
  logic        busy;
  logic        ack_q;
  logic        ack_port;
  logic        ack_hold;
  logic        ack_next;
  logic        start;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= ctl_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= ctl_write;
    addr_q  <= ctl_addr;
    wdata_q <= ctl_wdata[7:0];
  end

  always_comb begin
    case (addr_q)
      REG_SEGMENTS:     read_value = segments;
      REG_DROPPED:      read_value = dropped;
      REG_SEQUENCE:     read_value = sequence_errors;
      REG_WRITE_ERRORS: read_value = write_error_count;
      REG_COMPLETIONS:  read_value = completions;
      REG_PAGES:        read_value = {28'd0, page_count};
      default:          read_value = '0;
    endcase
  end

  assign start    = req_q && !busy && !ack_q && !ack_hold;
  assign ack_next = (start && !(write_q && (addr_q == REG_FLOW_INIT))) ||
                    (busy && (init_done || init_refused));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      ack_hold     <= 1'b0;
      init_request <= 1'b0;
      ctl_rdata    <= '0;
    end else begin
      ack_hold     <= ack_q;
      init_request <= 1'b0;
      if (start) begin
        if (write_q && (addr_q == REG_FLOW_INIT)) begin
          busy         <= 1'b1;
          init_request <= 1'b1;
        end else begin
          ctl_rdata <= write_q ? 32'd0 : read_value;
        end
      end
      if (busy && (init_done || init_refused)) begin
        busy      <= 1'b0;
        ctl_rdata <= {31'd0, init_refused};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ack_q    <= 1'b0;
      ack_port <= 1'b0;
    end else begin
      ack_q    <= ack_next;
      ack_port <= ack_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      init_flow <= wdata_q;
    end
  end

  assign ctl_ack = ack_port;

  logic unused_wdata;

  assign unused_wdata = &{1'b0, ctl_wdata[31:8]};

endmodule
