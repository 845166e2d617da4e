// ============================================================================
// rxc_egress.sv
// Egress queue, write assembly and host write port
// ============================================================================

module rxc_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // From the rotator
  input  logic         line_valid,
  input  logic [255:0] line_data,
  input  logic [77:0]  line_meta,
  input  logic         close_valid,
  input  logic         close_first,
  input  logic [6:0]   close_tag,
  input  logic [83:0]  close_record,
  input  logic         hdr_valid,
  input  logic [6:0]   hdr_tag,
  input  logic [76:0]  hdr_event,
  input  logic         sweep_valid,
  input  logic [6:0]   sweep_tag,
  input  logic [83:0]  sweep_record,

  // Header staging
  output logic         stage_request,
  output logic [4:0]   stage_slot,
  output logic [7:0]   stage_len,
  input  logic [2:0]   stage_lines,
  output logic         stage_pop,
  input  logic [511:0] stage_data,

  // Control
  input  logic [63:11] hdr_base,
  input  logic [4:0]   hdr_bits,

  // Credit returns
  output logic         queue_read,
  output logic         side_read,
  output logic         stage_return,

  // Host writes
  output logic         wr_valid,
  input  logic         wr_ready,
  input  logic         wr_master,
  output logic [63:6]  wr_addr,
  output logic [511:0] wr_data,
  output logic [63:0]  wr_strb,

  // Completion release
  output logic         took,
  output logic         took_master,
  output logic [7:0]   took_flow,
  output logic [3:0]   took_seq,
  input  logic         release_space,
  input  logic [3:0]   pass_count,
  output logic         pass_valid,
  output logic [2:0]   pass_pending,
  output logic [83:0]  pass_record,
  input  logic         room
);

  // Only half of the queue macros' rows are used: 32 entries cover the
  // credit loop from the ingress, and each entry's page, range and flow sit
  // in flip-flops beside it.
  localparam int QUEUE_DEPTH = 32;
  localparam int SIDE_DEPTH  = 16;
  localparam int OUT_DEPTH   = 2;

  localparam logic KIND_CLOSE  = 1'b0;
  localparam logic KIND_HEADER = 1'b1;

  // ==========================================================================
  // Queue write
  // ==========================================================================

  logic        queue_write;
  logic [6:0]  write_count;
  logic [6:0]  read_count;
  logic [4:0]  read_row;
  logic [4:0]  read_row_plus;
  logic [77:0] meta [QUEUE_DEPTH];

  assign queue_write = line_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 7'(queue_write);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_write) begin
      meta[write_count[4:0]] <= line_meta;
    end
  end

  logic [255:0] queue_read_data;
  logic         hl_go;

  for (genvar bank = 0; bank < 4; bank++) begin : g_queue
    rxc_ram_64x64 u_queue (
      .clk     (clk),
      .rd_en   (hl_go),
      .rd_addr ({1'b0, read_row}),
      .rd_data (queue_read_data[64*bank +: 64]),
      .wr_en   (queue_write),
      .wr_addr ({1'b0, write_count[4:0]}),
      .wr_data (line_data[64*bank +: 64]),
      .wr_mask ({64{1'b1}})
    );
  end

  // ==========================================================================
  // Side queue: header lines and completions in order with the half-lines
  // ==========================================================================

  // Up to three events a cycle: the beat's close and header in their order,
  // then a sweep close, which follows the beat's half-lines.
  logic [91:0] side [SIDE_DEPTH];
  logic [4:0]  side_write_ptr;
  logic [4:0]  side_read_ptr;
  logic [1:0]  lane_count;
  logic [91:0] close_entry;
  logic [91:0] hdr_entry;
  logic [91:0] sweep_entry;

  assign close_entry = {KIND_CLOSE, close_tag, close_record};
  assign hdr_entry   = {KIND_HEADER, hdr_tag, 7'd0, hdr_event};
  assign sweep_entry = {KIND_CLOSE, sweep_tag, sweep_record};

  // The first event written this cycle, for an empty queue's head
  logic [91:0] first_entry;

  assign lane_count = 2'(close_valid) + 2'(hdr_valid) + 2'(sweep_valid);

  always_comb begin
    if (close_valid && (close_first || !hdr_valid)) begin
      first_entry = close_entry;
    end else if (hdr_valid) begin
      first_entry = hdr_entry;
    end else begin
      first_entry = sweep_entry;
    end
  end

  // A one-hot copy of the write pointer selects each entry's lane directly.
  logic [SIDE_DEPTH-1:0] side_write_hot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_write_ptr <= '0;
      side_write_hot <= SIDE_DEPTH'(1);
    end else begin
      side_write_ptr <= side_write_ptr + 5'(lane_count);
      case (lane_count)
        2'd1:    side_write_hot <= {side_write_hot[SIDE_DEPTH-2:0], side_write_hot[SIDE_DEPTH-1]};
        2'd2:    side_write_hot <= {side_write_hot[SIDE_DEPTH-3:0], side_write_hot[SIDE_DEPTH-1:SIDE_DEPTH-2]};
        2'd3:    side_write_hot <= {side_write_hot[SIDE_DEPTH-4:0], side_write_hot[SIDE_DEPTH-1:SIDE_DEPTH-3]};
        default: side_write_hot <= side_write_hot;
      endcase
    end
  end

  // Each entry picks its event straight from the three valids and the
  // pointer, not through the lanes, so the wide data select stays shallow.
  logic                  close_second;
  logic                  hdr_second;
  logic [1:0]            sweep_position;
  logic [SIDE_DEPTH-1:0] take_close;
  logic [SIDE_DEPTH-1:0] take_hdr;
  logic [SIDE_DEPTH-1:0] take_sweep;

  assign close_second   = hdr_valid && !close_first;
  assign hdr_second     = close_valid && close_first;
  assign sweep_position = 2'(close_valid) + 2'(hdr_valid);

  always_comb begin
    for (int entry = 0; entry < SIDE_DEPTH; entry++) begin
      logic hot_here;
      logic hot_one_back;
      logic hot_two_back;

      hot_here     = side_write_hot[entry];
      hot_one_back = side_write_hot[(entry + SIDE_DEPTH - 1) % SIDE_DEPTH];
      hot_two_back = side_write_hot[(entry + SIDE_DEPTH - 2) % SIDE_DEPTH];
      take_close[entry] = close_valid && (close_second ? hot_one_back : hot_here);
      take_hdr[entry]   = hdr_valid && (hdr_second ? hot_one_back : hot_here);
      case (sweep_position)
        2'd0:    take_sweep[entry] = sweep_valid && hot_here;
        2'd1:    take_sweep[entry] = sweep_valid && hot_one_back;
        default: take_sweep[entry] = sweep_valid && hot_two_back;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < SIDE_DEPTH; entry++) begin
      if (take_close[entry]) begin
        side[entry] <= close_entry;
      end else if (take_hdr[entry]) begin
        side[entry] <= hdr_entry;
      end else if (take_sweep[entry]) begin
        side[entry] <= sweep_entry;
      end
    end
  end

  assign stage_request = hdr_valid;
  assign stage_slot    = hdr_event[68:64];
  assign stage_len     = hdr_event[63:56];

  // ==========================================================================
  // Stage E0: scheduling in order
  // ==========================================================================

  logic [91:0] side_head;
  logic        side_any;
  logic        side_next;
  logic        queue_any;
  logic [77:0] head_meta;
  logic        head_pair;
  logic        stall;
  logic        hold;
  logic        hdr_line;
  logic        hdr_two;
  logic        hdr_go;
  logic        hdr_done;
  logic        cpl_go;
  logic        e1_valid;
  logic        e1_write;
  logic        e2_write;
  logic        took_q;
  logic        e1_header;
  logic        e2_valid;
  logic        e2_header;
  logic        line_ready;
  logic        side_pop;

  // A staged line is claimed at E0 and taken at E2.
  assign line_ready = (stage_lines > 3'(e1_valid && e1_header) + 3'(e2_valid && e2_header));

  // The heads of both queues are kept in registers, loaded with the entry
  // after the one taken, so the scheduling starts from flip-flops.
  // Both candidates of each head are read from flip-flops, the entry at the
  // read pointer and the one after it, and the late take only picks one.
  logic [4:0]  side_read_plus;
  logic [6:0]  read_plus;
  logic [4:0]  side_written;

  assign side_written = side_write_ptr + 5'(lane_count);

  // An event written into an empty queue goes straight to the head, so it is
  // seen in the same cycle as the half-lines that follow it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_any <= 1'b0;
    end else if (side_pop) begin
      side_any <= (side_written != side_read_plus);
    end else begin
      side_any <= (side_written != side_read_ptr);
    end
  end

  // Registered flags of an empty queue, a single entry and two entries tell
  // when the half-line written now becomes the head.
  logic       queue_empty;
  logic       queue_single;
  logic       queue_double;
  logic [5:0] queue_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_empty  <= 1'b1;
      queue_single <= 1'b0;
      queue_double <= 1'b0;
      queue_fill   <= '0;
    end else begin
      queue_fill <= queue_fill + 6'(queue_write) - 6'(hl_go);
      case ({queue_write, hl_go})
        2'b10: begin
          queue_empty  <= 1'b0;
          queue_single <= queue_empty;
          queue_double <= queue_single;
        end
        2'b01: begin
          queue_empty  <= queue_single;
          queue_single <= queue_double;
          queue_double <= (queue_fill == 6'd3);
        end
        default: begin
        end
      endcase
    end
  end

  logic [91:0] side_stay;
  logic [91:0] side_advance;
  logic [77:0] meta_stay;
  logic [77:0] meta_advance;

  assign side_stay    = (side_write_ptr == side_read_ptr) ? first_entry : side[side_read_ptr[3:0]];
  assign side_advance = (side_write_ptr == side_read_plus) ? first_entry : side[side_read_plus[3:0]];
  assign meta_stay    = (queue_write && queue_empty) ? line_meta : meta[read_row];
  assign meta_advance = (queue_write && queue_single) ? line_meta : meta[read_row_plus];

  always_ff @(posedge clk) begin
    side_head <= side_pop ? side_advance : side_stay;
    head_meta <= hl_go ? meta_advance : meta_stay;
  end

  // The tag comparison is made a cycle ahead on each pair of candidates.
  logic tag_match;

  always_ff @(posedge clk) begin
    case ({side_pop, hl_go})
      2'b00:   tag_match <= (side_stay[90:84] == read_count);
      2'b01:   tag_match <= (side_stay[90:84] == read_plus);
      2'b10:   tag_match <= (side_advance[90:84] == read_count);
      default: tag_match <= (side_advance[90:84] == read_plus);
    endcase
  end

  logic unused_head_tag;

  assign unused_head_tag = &{1'b0, side_head[90:84]};
  assign side_next       = side_any && tag_match;
  assign queue_any = !queue_empty;
  assign head_pair = head_meta[69];
  assign hdr_two   = (side_head[63:56] > 8'd64);


  assign hl_go    = !stall && !side_next && queue_any && room;
  assign hdr_go   = !stall && side_next && (side_head[91] == KIND_HEADER) && room && line_ready;
  assign hdr_done = hdr_go && (hdr_line || !hdr_two);
  assign cpl_go   = side_next && (side_head[91] == KIND_CLOSE) && release_space;

  assign side_pop     = hdr_done || cpl_go;
  assign stage_return = hdr_done;
  assign pass_valid   = cpl_go;
  assign pass_record  = side_head[83:0];

  // Writes ahead of a completion that the host has not taken yet; the
  // release counts them to their masters as they are taken.
  logic [1:0] out_count;
  logic       out_valid;

  assign pass_pending = 3'(e1_write) + 3'(e2_write) + 3'(out_count) + 3'(out_valid) + 3'(took_q);

  // The credits return to the ingress a cycle after the reads. The row
  // counters repeat the low bits of the read counts for the queue macros and
  // the metadata select, so the tag compare and the increment see a light
  // load.
  logic side_pop_q;

  assign side_read = side_pop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count     <= '0;
      read_plus      <= 7'd1;
      read_row       <= '0;
      read_row_plus  <= 5'd1;
      side_read_ptr  <= '0;
      side_read_plus <= 5'd1;
      hdr_line       <= 1'b0;
      queue_read     <= 1'b0;
      side_pop_q     <= 1'b0;
    end else begin
      read_count     <= read_count + 7'(hl_go);
      read_plus      <= read_plus + 7'(hl_go);
      read_row       <= read_row + 5'(hl_go);
      read_row_plus  <= read_row_plus + 5'(hl_go);
      side_read_ptr  <= side_read_ptr + 5'(side_pop);
      side_read_plus <= side_read_plus + 5'(side_pop);
      queue_read     <= hl_go;
      side_pop_q     <= side_pop;
      if (hdr_go) begin
        hdr_line <= !hdr_done;
      end
    end
  end

  // Header line address
  logic [52:0] base_mask;
  logic [52:0] block;
  logic [57:0] hdr_addr;
  logic [6:0]  hdr_count;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 53; i++) begin
      base_mask[i] <= (i < 20) && (5'(i) < hdr_bits);
    end
  end

  assign block     = (hdr_base & ~base_mask) | ({1'b0, side_head[51:0]} & base_mask);
  assign hdr_addr  = {block, side_head[55:52], hdr_line};
  assign hdr_count = hdr_line ? 7'(side_head[63:56] - 8'd64) :
                     (hdr_two ? 7'd64 : side_head[62:56]);

  // ==========================================================================
  // Stages E1 and E2
  // ==========================================================================

  logic [77:0] e1_meta;
  logic [6:0]  e1_count;
  logic [3:0]  e1_seq;
  logic [3:0]  e2_seq;
  logic [77:0] e2_meta;
  logic [6:0]  e2_count;
  logic [255:0] e2_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_write <= 1'b0;
      e2_valid <= 1'b0;
      e2_write <= 1'b0;
    end else if (!stall) begin
      e1_valid <= hl_go || hdr_go;
      e1_write <= hdr_go || (hl_go && !head_pair);
      e2_valid <= e1_valid;
      e2_write <= e1_write;
    end
  end

  // A stall holds E1 and E2; the queue macro keeps its read word meanwhile.
  always_ff @(posedge clk) begin
    if (!hold) begin
      e1_header <= hdr_go;
      e1_meta   <= hdr_go ? {side_head[76:69], 1'b0, 11'd0, hdr_addr[57:52], hdr_addr[51:0]} :
                   head_meta;
      e1_count  <= hdr_count;
      e1_seq    <= pass_count;
      e2_seq    <= e1_seq;
      e2_header <= e1_header;
      e2_meta   <= e1_meta;
      e2_count  <= e1_count;
      e2_data   <= queue_read_data;
    end
  end

  // Write assembly
  logic         pair_valid;
  logic [255:0] pair_data;
  logic [31:0]  pair_strb;
  logic [57:0]  pair_addr;
  logic [31:0]  half_strb;
  logic [63:0]  header_strb;
  logic         push;
  logic [645:0] push_entry;

  assign stage_pop = e2_valid && e2_header && !stall;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      half_strb[i] = (5'(i) >= e2_meta[63:59]) && (5'(i) <= e2_meta[68:64]);
    end
    for (int i = 0; i < 64; i++) begin
      header_strb[i] = (7'(i) < e2_count);
    end
  end

  // The entry is selected by flip-flops alone; the stall only gates the push.
  assign push = e2_valid && e2_write && !stall;

  always_comb begin
    if (e2_header) begin
      push_entry = {e2_seq, e2_meta[77:70], e2_meta[57:0], stage_data, header_strb};
    end else if (pair_valid) begin
      push_entry = {e2_seq, e2_meta[77:70], pair_addr, e2_data, pair_data, half_strb, pair_strb};
    end else if (e2_meta[52]) begin
      push_entry = {e2_seq, e2_meta[77:70], e2_meta[51:0], e2_meta[58:53], e2_data, e2_data,
                    half_strb, 32'd0};
    end else begin
      push_entry = {e2_seq, e2_meta[77:70], e2_meta[51:0], e2_meta[58:53], e2_data, e2_data,
                    32'd0, half_strb};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (e2_valid && !e2_header && !stall) begin
      pair_valid <= !pair_valid && e2_meta[69];
    end
  end

  always_ff @(posedge clk) begin
    if (e2_valid && !e2_header && !pair_valid && !hold) begin
      pair_data <= e2_data;
      pair_strb <= half_strb;
      pair_addr <= {e2_meta[51:0], e2_meta[58:53]};
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // wr_ready reaches only the enables of the output register and its
  // two-entry buffer. E2 stalls on a full buffer as seen at the start of the
  // cycle, which leaves room for its write whatever wr_ready does.
  logic [645:0] out_entry [OUT_DEPTH];
  logic         out_write_ptr;
  logic         out_read_ptr;
  logic [7:0]   out_flow;
  logic [3:0]   out_seq;
  logic         out_load;

  logic [1:0]   out_count_next;

  assign out_load       = (!out_valid || wr_ready) && (out_count != 2'd0);
  assign out_count_next = out_count + 2'(push) - 2'(out_load);

  // The full flag is registered twice: stall for the scheduling and the
  // push, hold for the enables of the wide E1, E2 and pair registers. Each
  // copy then drives only its own fan-out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write_ptr <= 1'b0;
      out_read_ptr  <= 1'b0;
      out_count     <= '0;
      stall         <= 1'b0;
      hold          <= 1'b0;
      took_q        <= 1'b0;
    end else begin
      if (push) begin
        out_write_ptr <= !out_write_ptr;
      end
      if (out_load) begin
        out_read_ptr <= !out_read_ptr;
      end
      out_count <= out_count_next;
      stall     <= (out_count_next == 2'(OUT_DEPTH));
      hold      <= (out_count_next == 2'(OUT_DEPTH));
      took_q    <= out_valid && wr_ready;
    end
  end

  // The valid flip-flops clear at the reset pin's first edge; the port copy
  // drives wr_valid alone.
  logic valid_port;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid  <= 1'b0;
      valid_port <= 1'b0;
    end else if (!out_valid || wr_ready) begin
      out_valid  <= (out_count != 2'd0);
      valid_port <= (out_count != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      out_entry[out_write_ptr] <= push_entry;
    end
    // wr_ready is the last select before the flip-flops.
    if (wr_ready) begin
      {out_seq, out_flow, wr_addr, wr_data, wr_strb} <= out_entry[out_read_ptr];
    end else if (!out_valid) begin
      {out_seq, out_flow, wr_addr, wr_data, wr_strb} <= out_entry[out_read_ptr];
    end
  end

  assign wr_valid = valid_port;

  logic       took_master_q;
  logic [7:0] took_flow_q;
  logic [3:0] took_seq_q;

  always_ff @(posedge clk) begin
    took_master_q <= wr_master;
    took_flow_q   <= out_flow;
    took_seq_q    <= out_seq;
  end

  assign took        = took_q;
  assign took_master = took_master_q;
  assign took_flow   = took_flow_q;
  assign took_seq    = took_seq_q;

endmodule
