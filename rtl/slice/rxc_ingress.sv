// ============================================================================
// rxc_ingress.sv
// Skid register, segment framing and credit-based acceptance
// ============================================================================

module rxc_ingress #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // Parser stream
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic [63:0]  in_tuser,
  input  logic         in_tlast,
  input  logic         in_tvalid,
  output logic         in_tready,

  // Conditions for taking a beat
  input  logic         running,
  input  logic         enable_pin,
  input  logic         page_pop,
  input  logic         page_write,
  input  logic         init_request,
  input  logic         init_pending,
  output logic         init_clear,
  output logic         init_refuse,

  // Credit returns
  input  logic [1:0]   queue_return,
  input  logic         queue_read,
  input  logic [1:0]   side_return,
  input  logic         side_read,
  input  logic         side_take,
  output logic         side_spare,
  input  logic         stage_return,

  // Beat in stage A
  output logic         a_valid,
  output logic         a_first,
  output logic         a_lead,
  output logic         a_lead_valid,
  output logic         a_state,
  output logic         a_last,
  output logic [7:0]   a_flow,
  output logic [7:0]   a_hdr_len,
  output logic [31:0]  a_seq,
  output logic [5:0]   a_pay_start,
  output logic [5:0]   a_pay_end,
  output logic [5:0]   a_pay_bytes,
  output logic         a_hdr_write,
  output logic [1:0]   a_hdr_word,
  output logic         a_hdr_macro,
  output logic [4:0]   a_stage_slot,
  output logic [1:0]   a_queue_reserve,
  output logic [1:0]   a_side_reserve,
  output logic [255:0] a_data,

  // Beats waiting for the sweep's exclusion
  output logic [2:0]   wait_valid,
  output logic [23:0]  wait_flow,
  output logic         taken_valid,
  output logic [7:0]   taken_flow,

  // Counter events
  output logic         segment_taken,
  output logic         segment_dropped
);

  localparam int QUEUE_DEPTH = 32;
  localparam int SIDE_DEPTH  = 16;
  localparam int STAGE_SLOTS = 32;

  // ==========================================================================
  // Skid register
  // ==========================================================================

  // Both entries load straight from the pins. Each beat's segment fields,
  // beat index and byte count are resolved as it is pushed, from the stream
  // order, so the framing of the skid's head starts from flip-flops.
  logic [255:0] skid_data [2];
  logic [5:0]   skid_end [2];
  logic [7:0]   skid_flow [2];
  logic [7:0]   skid_hdr_len [2];
  logic [31:0]  skid_seq [2];
  logic         skid_too_long [2];
  logic         skid_first [2];
  logic [2:0]   skid_index [2];
  logic         skid_last [2];
  logic         skid_write_ptr;
  logic         skid_read_ptr;
  logic         skid_pick;
  logic [1:0]   skid_count;
  logic         ready_q;
  logic         ready_port;
  logic         ready_next;
  logic         push;
  logic         frame_load;
  logic         move;
  logic [1:0]   skid_count_next;

  assign push            = in_tvalid && ready_q;
  assign skid_count_next = skid_count + 2'(push) - 2'(frame_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_ptr <= 1'b0;
      skid_read_ptr  <= 1'b0;
      skid_pick      <= 1'b0;
      skid_count     <= '0;
    end else begin
      if (push) begin
        skid_write_ptr <= !skid_write_ptr;
      end
      if (frame_load) begin
        skid_read_ptr <= !skid_read_ptr;
        skid_pick     <= !skid_pick;
      end
      skid_count <= skid_count_next;
    end
  end

  // The enable pin meets the ready flip-flops through a single gate, so a
  // cleared enable stops the stream at the next edge. The port copy drives
  // in_tready alone.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q    <= 1'b0;
      ready_port <= 1'b0;
    end else begin
      ready_q    <= enable_pin && ready_next;
      ready_port <= enable_pin && ready_next;
    end
  end

  assign in_tready = ready_port;

  // Segment state of the pushed beats
  logic        push_in_segment;
  logic [2:0]  push_index_q;
  logic [7:0]  push_flow_q;
  logic [7:0]  push_hdr_len_q;
  logic [31:0] push_seq_q;
  logic        push_too_long_q;

  logic        push_first;
  logic [7:0]  push_flow;
  logic [7:0]  push_hdr_len;
  logic [31:0] push_seq;
  logic        push_too_long;
  logic [2:0]  push_index;
  logic [31:0] keep_edge;
  logic [5:0]  push_end;

  assign push_first    = !push_in_segment;
  assign push_flow     = push_first ? in_tuser[7:0] : push_flow_q;
  assign push_hdr_len  = push_first ? in_tuser[15:8] : push_hdr_len_q;
  assign push_seq      = push_first ? in_tuser[47:16] : push_seq_q;
  assign push_too_long = push_first ? (in_tuser[15:8] > 8'd128) : push_too_long_q;
  assign push_index    = push_first ? 3'd0 : push_index_q;

  // The keep mask is a run of ones from bit 0, so its edge gives the count.
  always_comb begin
    keep_edge = in_tkeep & ~{1'b0, in_tkeep[31:1]};
    push_end  = '0;
    for (int i = 0; i < 32; i++) begin
      push_end = push_end | ({6{keep_edge[i]}} & 6'(i + 1));
    end
  end

  // The page room is picked by the handshake and the segment state alone,
  // from flags prepared a cycle ahead. After a beat taken in this cycle the
  // next one is taken as a segment start. The segment state is held twice,
  // so the ready path does not carry the load of the push fields.
  logic segment_start;
  logic segment_open;
  logic room_start;
  logic room_now;
  logic room_more;

  assign segment_start = push && !segment_open;
  assign ready_next    = running && (skid_count_next < 2'd2) &&
                         (segment_start ? room_start :
                          (push || !segment_open) ? room_now : room_more);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_in_segment <= 1'b0;
      segment_open    <= 1'b0;
      taken_valid     <= 1'b0;
    end else begin
      if (push) begin
        push_in_segment <= !in_tlast;
        segment_open    <= !in_tlast;
      end
      taken_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      push_index_q <= (push_index == 3'd4) ? 3'd4 : push_index + 3'd1;
      if (push_first) begin
        push_flow_q     <= push_flow;
        push_hdr_len_q  <= push_hdr_len;
        push_seq_q      <= push_seq;
        push_too_long_q <= push_too_long;
      end
    end
  end

  assign taken_flow = push_flow_q;

  // The entry at the write pointer is free whenever ready_q is high, so it
  // is written on ready_q alone. An entry written without in_tvalid is never
  // counted, and in_tvalid reaches only the pointers and counts.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      skid_data[skid_write_ptr]     <= in_tdata;
      skid_end[skid_write_ptr]      <= push_end;
      skid_flow[skid_write_ptr]     <= push_flow;
      skid_hdr_len[skid_write_ptr]  <= push_hdr_len;
      skid_seq[skid_write_ptr]      <= push_seq;
      skid_too_long[skid_write_ptr] <= push_too_long;
      skid_first[skid_write_ptr]    <= push_first;
      skid_index[skid_write_ptr]    <= push_index;
      skid_last[skid_write_ptr]     <= in_tlast;
    end
  end

  // TUSER bits 63 to 48 are zero by the stream's definition.
  logic unused_user;

  assign unused_user = &{1'b0, in_tuser[63:48]};

  // ==========================================================================
  // Segment framing of the skid's head
  // ==========================================================================

  logic        lead_done;

  logic [255:0] beat_data;
  logic        beat_last;
  logic        first;
  logic [7:0]  flow;
  logic [7:0]  hdr_len;
  logic [31:0] seq;
  logic        too_long;
  logic [2:0]  beat_index;
  logic [5:0]  pay_end;
  logic [8:0]  hdr_left;
  logic        lead;
  logic        short_drop;
  logic        state;
  logic [5:0]  pay_start;
  logic [5:0]  pay_bytes;
  logic        hdr_write;

  // The read pointer is held twice: skid_read_ptr picks the data, flow and
  // sequence, and skid_pick the fields that the framing works on.
  assign beat_data  = skid_data[skid_read_ptr];
  assign beat_last  = skid_last[skid_pick];
  assign first      = skid_first[skid_pick];
  assign flow       = skid_flow[skid_read_ptr];
  assign hdr_len    = skid_hdr_len[skid_pick];
  assign seq        = skid_seq[skid_read_ptr];
  assign too_long   = skid_too_long[skid_pick];
  assign beat_index = skid_index[skid_pick];
  assign pay_end    = skid_end[skid_pick];

  // Header bytes left at the start of this beat; beats past the fourth hold
  // no header because a longer header drops the segment.
  assign hdr_left = {1'b0, hdr_len} - {1'b0, beat_index[1:0], 5'd0};

  always_comb begin
    if (hdr_len == 8'd0) begin
      lead = first;
    end else begin
      lead = !lead_done && (beat_index[2] == 1'b0) &&
             (hdr_len[7:5] == beat_index + 3'(hdr_len[4:0] == 5'd0)) &&
             (hdr_left <= 9'(pay_end));
    end
    if (too_long) begin
      lead = 1'b0;
    end
  end

  assign short_drop = beat_last && !too_long && !lead_done && !lead;
  assign state      = !too_long && (lead || lead_done);
  assign pay_start  = lead ? hdr_left[5:0] : (lead_done ? 6'd0 : 6'd32);
  assign pay_bytes  = (state && (pay_end > pay_start)) ? pay_end - pay_start : 6'd0;
  assign hdr_write  = !too_long && (hdr_len != 8'd0) && !beat_index[2] && !lead_done &&
                      (hdr_left != 9'd0) && !hdr_left[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_done <= 1'b0;
    end else if (frame_load) begin
      lead_done <= !beat_last && (lead_done || lead);
    end
  end

  // ==========================================================================
  // Frame register
  // ==========================================================================

  // The framed beat waits here for its credits, so the framing arithmetic and
  // the credit checks fall in different cycles.
  logic         f_valid;
  logic         f_first;
  logic         f_lead;
  logic         f_state;
  logic         f_last;
  logic         f_too_long;
  logic         f_short_drop;
  logic [7:0]   f_flow;
  logic [7:0]   f_hdr_len;
  logic [31:0]  f_seq;
  logic [5:0]   f_pay_start;
  logic [5:0]   f_pay_end;
  logic [5:0]   f_pay_bytes;
  logic         f_payload;
  logic         f_hdr_write;
  logic [1:0]   f_hdr_word;
  logic [1:0]   f_queue_reserve;
  logic [1:0]   f_side_reserve;
  logic         f_needs_stage;
  logic         f_stage_take;
  logic [255:0] f_data;

  assign frame_load = (skid_count != 2'd0) && (!f_valid || move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
    end else if (frame_load) begin
      f_valid <= 1'b1;
    end else if (move) begin
      f_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_load) begin
      f_first         <= first;
      f_lead          <= lead;
      f_state         <= state;
      f_last          <= beat_last;
      f_too_long      <= too_long;
      f_short_drop    <= short_drop;
      f_flow          <= flow;
      f_hdr_len       <= hdr_len;
      f_seq           <= seq;
      f_pay_start     <= pay_start;
      f_pay_end       <= pay_end;
      f_pay_bytes     <= pay_bytes;
      f_payload       <= (pay_bytes != 6'd0);
      f_hdr_write     <= hdr_write;
      f_hdr_word      <= beat_index[1:0];
      f_queue_reserve <= 2'(pay_bytes != 6'd0) + 2'((pay_bytes != 6'd0) && beat_last);
      f_side_reserve  <= lead ? 2'd1 + 2'(hdr_len != 8'd0) : 2'(pay_bytes != 6'd0);
      f_needs_stage   <= first && !too_long && (hdr_len != 8'd0);
      f_stage_take    <= lead && (hdr_len != 8'd0);
      f_data          <= beat_data;
    end
  end

  // Beats held in the skid and frame registers
  assign wait_valid[0] = (skid_count == 2'd2) || ((skid_count == 2'd1) && !skid_read_ptr);
  assign wait_valid[1] = (skid_count == 2'd2) || ((skid_count == 2'd1) && skid_read_ptr);
  assign wait_valid[2] = f_valid;
  assign wait_flow     = {f_flow, skid_flow[1], skid_flow[0]};

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic [6:0] queue_credit;
  logic [4:0] side_credit;
  logic [5:0] stage_free;
  logic [4:0] stage_slot;
  logic       flush_block;
  logic       lane_slot;
  logic       can_move;
  logic       stage_take;
  logic       word_parity;
  logic [1:0] init_drain;
  logic       init_hold;
  logic       seg_open;

  assign stage_take = move && f_stage_take;

  // A flow init waits for the beats taken before it, and for the end of any
  // segment they started, then holds back new segments until it is done.
  assign init_hold  = init_pending && (init_drain == 2'd0);
  assign init_clear = (init_drain == 2'd0) && !seg_open;

  // A cleared enable leaves an open segment without its next beat, and the
  // register port takes nothing else while the init waits, so the init is
  // refused once no taken beat of the segment is left and none can come.
  assign init_refuse = init_pending && seg_open && !enable_pin && !ready_q &&
                       (skid_count == 2'd0) && !f_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_drain <= '0;
      seg_open   <= 1'b0;
    end else begin
      if (init_request) begin
        init_drain <= skid_count + 2'(f_valid) - 2'(move);
      end else if (move && (init_drain != 2'd0)) begin
        init_drain <= init_drain - 2'd1;
      end
      if (move) begin
        seg_open <= !f_last;
      end
    end
  end

  // The credit checks come from flags registered on the next counts, each
  // against the largest reservation of a beat, so the move is a few gates
  // from flip-flops. One credit of the side queue stays free for the sweep.
  logic [6:0] queue_credit_next;
  logic [4:0] side_credit_next;
  logic [5:0] stage_free_next;
  logic       queue_ok;
  logic       side_ok;
  logic       stage_ok;

  assign queue_credit_next = queue_credit - (move ? 7'(f_queue_reserve) : 7'd0) +
                             7'(queue_return) + 7'(queue_read);
  assign side_credit_next  = side_credit - (move ? 5'(f_side_reserve) : 5'd0) - 5'(side_take) +
                             5'(side_return) + 5'(side_read);
  assign stage_free_next   = stage_free - 6'(stage_take) + 6'(stage_return);

  assign can_move = running && lane_slot && queue_ok && side_ok &&
                    (!f_needs_stage || stage_ok) &&
                    !(flush_block && f_payload) &&
                    !(init_hold && f_first);

  assign move       = f_valid && can_move;
  // A sweep close leaves the credit a cycle after its decision, so the sweep
  // counts its own one in flight.
  assign side_spare = (side_credit >= 5'd3 + 5'(side_take));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_credit <= 7'(QUEUE_DEPTH);
      side_credit  <= 5'(SIDE_DEPTH);
      stage_free   <= 6'(STAGE_SLOTS);
      queue_ok     <= 1'b1;
      side_ok      <= 1'b1;
      stage_ok     <= 1'b1;
      stage_slot   <= '0;
      flush_block  <= 1'b0;
      word_parity  <= 1'b0;
    end else begin
      if (move && f_hdr_write) begin
        word_parity <= !word_parity;
      end
      queue_credit <= queue_credit_next;
      side_credit  <= side_credit_next;
      stage_free   <= stage_free_next;
      queue_ok     <= (queue_credit_next >= 7'd2);
      side_ok      <= (side_credit_next >= 5'd3);
      stage_ok     <= (stage_free_next != 6'd0);
      if (stage_take) begin
        stage_slot <= stage_slot + 5'd1;
      end
      flush_block <= move && f_last && f_payload;
    end
  end

  // A smaller slice takes a beat every 8 / LANES cycles.
  if (LANES == 8) begin : g_lanes_full
    assign lane_slot = 1'b1;
  end else if (LANES == 4) begin : g_lanes_half
    logic phase;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase <= 1'b0;
      end else begin
        phase <= move;
      end
    end

    assign lane_slot = !phase;
  end else begin : g_lanes_bad
    $error("rxc_ingress: LANES must be 4 or 8");
  end

  // ==========================================================================
  // Page reservation
  // ==========================================================================

  // A segment pops at most one page while its beats are between the pins and
  // the end of stage U, since its pops lie at least 128 beats apart. So one
  // page is held back for each segment taken and not yet past U, counted
  // from start_q on. A beat in U that may pop and go on with its segment
  // holds one more, since its pop reaches the queue before its segment ends.
  // free_base follows the queue's count less the held-back segments.
  logic              start_q;
  logic              a_end;
  logic              d_end;
  logic              u_end;
  logic              d_more;
  logic signed [4:0] free_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q   <= 1'b0;
      a_end     <= 1'b0;
      d_end     <= 1'b0;
      u_end     <= 1'b0;
      d_more    <= 1'b0;
      free_base <= '0;
    end else begin
      start_q   <= segment_start;
      a_end     <= move && f_last;
      d_end     <= a_end;
      u_end     <= d_end;
      d_more    <= a_valid && a_state && !a_last;
      free_base <= free_base + 5'(page_write) + 5'(u_end) - 5'(page_pop) - 5'(start_q);
    end
  end

  // Room flags for the next cycle, at least 0 to 7 pages beyond the held
  // ones. They compare free_base with constants and shift the result by the
  // next cycle's changes, so no sum lies before the flip-flops.
  logic [14:0] free_at_least;
  logic [2:0]  room_shift;
  logic [7:0]  page_room;

  for (genvar j = 0; j < 15; j++) begin : g_free
    assign free_at_least[j] = (free_base >= $signed(5'(j - 2)));
  end

  assign room_shift = 3'd2 + 3'(d_more) + 3'(page_pop) + 3'(start_q) - 3'(page_write) - 3'(u_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_room <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        page_room[k] <= free_at_least[k + int'(room_shift)];
      end
    end
  end

  // The flags count the queue and the reserved pages up to this cycle. The
  // pop applied now, the start of last cycle and a start in this cycle each
  // need one page more, and the page written now gives one. A segment start
  // needs 4 pages beyond the reserved ones, and a later beat of an open
  // segment one. The later beat does not wait for 4 pages, or a host with
  // few pages could leave a segment open for good, with its flow's page
  // kept from the sweep.
  logic [1:0] room_index;
  logic [3:0] room_one;
  logic [3:0] room_four;
  logic [3:0] room_five;

  assign room_index = 2'd1 + 2'(page_pop) + 2'(start_q) - 2'(page_write);
  assign room_one   = page_room[3:0];
  assign room_four  = page_room[6:3];
  assign room_five  = page_room[7:4];
  assign room_more  = room_one[room_index];
  assign room_now   = room_four[room_index];
  assign room_start = room_five[room_index];

  // ==========================================================================
  // Stage A register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid         <= 1'b0;
      a_lead_valid    <= 1'b0;
      a_hdr_write     <= 1'b0;
      segment_taken   <= 1'b0;
      segment_dropped <= 1'b0;
    end else begin
      a_valid         <= move && !f_too_long;
      a_lead_valid    <= move && !f_too_long && f_lead;
      a_hdr_write     <= move && f_hdr_write;
      segment_taken   <= move && f_first;
      segment_dropped <= move && ((f_first && f_too_long) || f_short_drop);
    end
  end

  always_ff @(posedge clk) begin
    a_first         <= f_first;
    a_lead          <= f_lead;
    a_state         <= f_state;
    a_last          <= f_last;
    a_flow          <= f_flow;
    a_hdr_len       <= f_hdr_len;
    a_seq           <= f_seq;
    a_pay_start     <= f_pay_start;
    a_pay_end       <= f_pay_end;
    a_pay_bytes     <= f_pay_bytes;
    a_hdr_word      <= f_hdr_word;
    a_hdr_macro     <= word_parity;
    a_stage_slot    <= stage_slot;
    a_queue_reserve <= f_queue_reserve;
    a_side_reserve  <= f_side_reserve;
    a_data          <= f_data;
  end

endmodule
