// ============================================================================
// rxc_flow_ctx.sv
// Flow contexts, page-fill descriptors and the same-flow update
// ============================================================================

module rxc_flow_ctx (
  input  logic         clk,
  input  logic         rst_n,

  // Beat in stage A
  input  logic         a_valid,
  input  logic         a_first,
  input  logic         a_lead,
  input  logic         a_lead_valid,
  input  logic         a_state,
  input  logic         a_last,
  input  logic [7:0]   a_flow,
  input  logic [7:0]   a_hdr_len,
  input  logic [31:0]  a_seq,
  input  logic [5:0]   a_pay_start,
  input  logic [5:0]   a_pay_end,
  input  logic [5:0]   a_pay_bytes,
  input  logic [4:0]   a_stage_slot,
  input  logic [1:0]   a_queue_reserve,
  input  logic [1:0]   a_side_reserve,

  // Page queue
  input  logic [51:0]  head_page,
  input  logic [51:0]  second_page,
  output logic         page_pop,

  // Control
  input  logic [15:0]  idle_timeout,
  input  logic         sweep_enable,
  input  logic [2:0]   wait_valid,
  input  logic [23:0]  wait_flow,
  input  logic         taken_valid,
  input  logic [7:0]   taken_flow,
  input  logic         init_request,
  input  logic         init_clear,
  input  logic [7:0]   init_flow,
  output logic         init_done,
  output logic         init_pending,
  input  logic         init_refuse,
  output logic         init_refused,
  input  logic         side_spare,
  output logic         side_take,
  output logic         running,
  output logic         out_of_sequence,

  // Beat leaving stage U
  output logic         r_valid,
  output logic         r_state,
  output logic         r_last,
  output logic [4:0]   r_rot,
  output logic [5:0]   r_pay_start,
  output logic [5:0]   r_pay_end,
  output logic [5:0]   r_pay_bytes,
  output logic [6:0]   r_index,
  output logic [51:0]  r_page_cur,
  output logic [51:0]  r_page_next,
  output logic         r_page_fresh,
  output logic         r_page_spill,
  output logic [1:0]   r_queue_reserve,
  output logic [1:0]   r_side_reserve,
  output logic         r_close_valid,
  output logic [1:0]   r_close_pos,
  output logic [1:0]   r_close_page,
  output logic [31:0]  r_close_record,
  output logic         r_hdr_valid,
  output logic [24:0]  r_hdr_event,
  output logic         r_sweep_valid,
  output logic [83:0]  r_sweep_record
);

  // ==========================================================================
  // Word layouts
  // ==========================================================================

  localparam int CTX_SYNCED = 60;
  localparam int CTX_OPEN   = 61;

  localparam logic [1:0] POS_FIRST = 2'd0;
  localparam logic [1:0] POS_MID   = 2'd1;
  localparam logic [1:0] POS_LAST  = 2'd2;

  localparam logic [2:0] REASON_FULL     = 3'd0;
  localparam logic [2:0] REASON_SEGMENTS = 3'd1;
  localparam logic [2:0] REASON_SEQUENCE = 3'd2;
  localparam logic [2:0] REASON_IDLE     = 3'd3;
  localparam logic [2:0] REASON_INIT     = 3'd4;

  // ==========================================================================
  // Reset initialization and tick
  // ==========================================================================

  logic [7:0]  init_count;
  logic        init_active;
  logic [3:0]  tick_divider;
  logic [15:0] tick;
  logic        tick_wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count   <= '0;
      init_active  <= 1'b1;
      running      <= 1'b0;
      tick_divider <= '0;
      tick         <= '0;
      tick_wrap    <= 1'b0;
    end else begin
      if (init_active) begin
        init_count <= init_count + 8'd1;
        if (init_count == 8'd127) begin
          init_active <= 1'b0;
        end
      end
      running      <= !init_active;
      tick_divider <= tick_divider + 4'd1;
      if (tick_divider == 4'hf) begin
        tick <= tick + 16'd1;
      end
      tick_wrap <= (tick_divider == 4'he) && (tick == 16'hffff);
    end
  end

  // ==========================================================================
  // Stage A: read slot
  // ==========================================================================

  logic       lead_op;
  logic       sweep_on;
  logic       init_inflight;
  logic       slot_init;
  logic       slot_sweep;
  logic [7:0] sweep_flow;
  logic [7:0] read_flow;
  logic       read_enable;

  assign lead_op    = a_lead_valid;
  assign sweep_on   = sweep_enable;
  assign slot_init  = running && !lead_op && init_pending && !init_inflight && init_clear;
  assign slot_sweep = running && !lead_op && !slot_init && sweep_on;

  always_comb begin
    if (lead_op) begin
      read_flow = a_flow;
    end else if (slot_init) begin
      read_flow = init_flow;
    end else begin
      read_flow = sweep_flow;
    end
  end

  assign read_enable = lead_op || slot_init || slot_sweep;

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic        w1_valid;
  logic        w1_all;
  logic [7:0]  w1_flow;
  logic [7:0]  w1_key;
  logic [63:0] w1_ctx;
  logic [63:0] w1_pfd;
  logic [4:0]  w1_segments;
  logic [51:0] w1_page_cur;
  logic [51:0] w1_page_next;
  logic        w1_turn;
  logic [63:0] ctx_read [2];
  logic [63:0] pfd_read [2];
  logic [6:0]  write_addr;

  assign write_addr = w1_flow[6:0];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write_bank;

    assign write_bank = w1_valid && (w1_all || (w1_flow[7] == 1'(bank)));

    rxc_ram_128x64 u_ctx (
      .clk     (clk),
      .rd_en   (read_enable && (read_flow[7] == 1'(bank))),
      .rd_addr (read_flow[6:0]),
      .rd_data (ctx_read[bank]),
      .wr_en   (write_bank),
      .wr_addr (write_addr),
      .wr_data (w1_ctx),
      .wr_mask ({64{1'b1}})
    );

    rxc_ram_128x64 u_pfd (
      .clk     (clk),
      .rd_en   (read_enable && (read_flow[7] == 1'(bank))),
      .rd_addr (read_flow[6:0]),
      .rd_data (pfd_read[bank]),
      .wr_en   (write_bank),
      .wr_addr (write_addr),
      .wr_data (w1_pfd),
      .wr_mask ({64{1'b1}})
    );
  end

  // ==========================================================================
  // Stage D
  // ==========================================================================

  logic        d_valid;
  logic        d_lead;
  logic        d_state;
  logic        d_last;
  logic        d_sweep;
  logic        d_init;
  logic [7:0]  d_flow;
  logic [7:0]  d_sweep_flow;
  logic [7:0]  d_beat_flow;
  logic [7:0]  d_hdr_len;
  logic [31:0] d_seq;
  logic [31:0] d_end_seq;
  logic [5:0]  d_pay_start;
  logic [5:0]  d_pay_end;
  logic [5:0]  d_pay_bytes;
  logic [4:0]  d_stage_slot;
  logic [1:0]  d_queue_reserve;
  logic [1:0]  d_side_reserve;
  logic [31:0] seq_running;
  logic [31:0] seq_next;

  assign seq_next = (a_first ? a_seq : seq_running) + 32'(a_pay_bytes);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_sweep <= 1'b0;
      d_init  <= 1'b0;
    end else begin
      d_valid <= a_valid;
      d_sweep <= slot_sweep;
      d_init  <= slot_init;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      seq_running <= seq_next;
    end
    d_lead          <= a_lead;
    d_state         <= a_state;
    d_last          <= a_last;
    d_flow          <= read_flow;
    d_sweep_flow    <= sweep_flow;
    d_beat_flow     <= a_flow;
    d_hdr_len       <= a_hdr_len;
    d_seq           <= a_seq;
    d_end_seq       <= seq_next;
    d_pay_start     <= a_pay_start;
    d_pay_end       <= a_pay_end;
    d_pay_bytes     <= a_pay_bytes;
    d_stage_slot    <= a_stage_slot;
    d_queue_reserve <= a_queue_reserve;
    d_side_reserve  <= a_side_reserve;
  end

  // ==========================================================================
  // Stage D: bypass selection
  // ==========================================================================

  logic        u_valid;
  logic        u_lead;
  logic        u_state;
  logic        u_last;
  logic        u_sweep;
  logic        u_init;
  logic [7:0]  u_flow;
  logic [7:0]  u_op_flow;
  logic        u_op_bank;
  logic [31:0] u_end_seq;
  logic        w2_valid;
  logic        w2_all;
  logic [7:0]  w2_flow;
  logic [63:0] w2_ctx;
  logic [56:0] w2_pfd;
  logic        seg_active;
  logic [7:0]  seg_flow;

  logic        match_live;
  logic        match_w1;
  logic        match_w2;
  logic [63:0] bypass_ctx;
  logic [56:0] bypass_pfd;
  logic        exclude;
  logic        wait_hit;

  assign match_live = u_valid && u_state && u_last && (u_flow == d_flow);
  assign match_w1   = w1_valid && !w1_all && (w1_key == d_flow);
  assign match_w2   = w2_valid && !w2_all && (w2_flow == d_flow);
  assign bypass_ctx = match_w1 ? w1_ctx : w2_ctx;
  assign bypass_pfd = match_w1 ? w1_pfd[56:0] : w2_pfd;

  // A sweep or init op must not meet its flow anywhere in the pipeline, nor
  // the sweep or init op ahead of it, whose write-back its read has missed.
  assign exclude = (a_valid && (a_flow == d_flow)) ||
                   (d_valid && (d_beat_flow == d_flow)) ||
                   (u_valid && (u_flow == d_flow)) ||
                   ((u_sweep || u_init) && (u_op_flow == d_flow)) ||
                   (seg_active && (seg_flow == d_flow)) ||
                   (w1_valid && (w1_key == d_flow)) ||
                   (w2_valid && (w2_flow == d_flow));

  // The sweep also passes over a flow with beats waiting in the ingress.
  // A flow init must not, because a beat held for the init waits there.
  assign wait_hit = (wait_valid[0] && (wait_flow[7:0] == d_sweep_flow)) ||
                    (wait_valid[1] && (wait_flow[15:8] == d_sweep_flow)) ||
                    (wait_valid[2] && (wait_flow[23:16] == d_sweep_flow));

  logic        u_sel_live;
  logic        u_sel_bypass;
  logic        u_sel_read0;
  logic        u_sel_read1;
  logic        u_key_live;
  logic        u_key_bypass;
  logic        u_key_read0;
  logic        u_key_read1;
  logic        u_eq_live;
  logic        u_eq_bypass;
  logic        u_eq_read [2];
  logic [63:0] u_bypass_ctx;
  logic [56:0] u_bypass_pfd;
  logic [63:0] u_ctx_read [2];
  logic [63:0] u_pfd_read [2];
  logic        u_clear;
  logic        u_wait_clear;
  logic [7:0]  u_hdr_len;
  logic [5:0]  u_pay_start;
  logic [5:0]  u_pay_end;
  logic [5:0]  u_pay_bytes;
  logic [5:0]  u_pay_less;
  logic        u_payload;
  logic [4:0]  u_stage_slot;
  logic [1:0]  u_queue_reserve;
  logic [1:0]  u_side_reserve;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
      u_sweep <= 1'b0;
      u_init  <= 1'b0;
    end else begin
      u_valid <= d_valid;
      u_sweep <= d_sweep;
      u_init  <= d_init;
    end
  end

  always_ff @(posedge clk) begin
    u_ctx_read[0]   <= ctx_read[0];
    u_ctx_read[1]   <= ctx_read[1];
    u_pfd_read[0]   <= pfd_read[0];
    u_pfd_read[1]   <= pfd_read[1];
    u_sel_live      <= !d_lead || match_live;
    u_sel_bypass    <= d_lead && !match_live && (match_w1 || match_w2);
    u_sel_read0     <= d_lead && !match_live && !match_w1 && !match_w2 && !d_flow[7];
    u_sel_read1     <= d_lead && !match_live && !match_w1 && !match_w2 && d_flow[7];
    u_key_live      <= !d_lead || match_live;
    u_key_bypass    <= d_lead && !match_live && (match_w1 || match_w2);
    u_key_read0     <= d_lead && !match_live && !match_w1 && !match_w2 && !d_flow[7];
    u_key_read1     <= d_lead && !match_live && !match_w1 && !match_w2 && d_flow[7];
    u_eq_live       <= (d_seq == u_end_seq);
    u_eq_bypass     <= match_w1 ? (d_seq == w1_ctx[31:0]) : (d_seq == w2_ctx[31:0]);
    u_eq_read[0]    <= (d_seq == ctx_read[0][31:0]);
    u_eq_read[1]    <= (d_seq == ctx_read[1][31:0]);
    u_bypass_ctx    <= bypass_ctx;
    u_bypass_pfd    <= bypass_pfd;
    u_clear         <= !exclude;
    u_wait_clear    <= !wait_hit;
    u_lead          <= d_lead;
    u_state         <= d_state;
    u_last          <= d_last;
    u_flow          <= d_beat_flow;
    u_op_flow       <= d_flow;
    u_op_bank       <= d_flow[7];
    u_hdr_len       <= d_hdr_len;
    u_end_seq       <= d_end_seq;
    u_pay_start     <= d_pay_start;
    u_pay_end       <= d_pay_end;
    u_pay_bytes     <= d_pay_bytes;
    u_pay_less      <= d_pay_bytes - 6'd1;
    u_payload       <= (d_pay_bytes != 6'd0);
    u_stage_slot    <= d_stage_slot;
    u_queue_reserve <= d_queue_reserve;
    u_side_reserve  <= d_side_reserve;
  end

  // ==========================================================================
  // Stage U: the same-flow update
  // ==========================================================================

  // Running state of the segment in U
  logic [31:0] run_expected;
  logic [11:0] run_bytes;
  logic [15:0] run_stamp;
  logic        run_synced;
  logic        run_open;
  logic [51:0] run_page;
  logic [51:0] run_page_cur;
  logic [51:0] run_page_next;
  logic        run_turn;
  logic [4:0]  run_segments;
  logic [4:0]  run_rot;

  logic [63:0] cur_ctx;
  logic [56:0] cur_pfd;
  logic [31:0] cur_expected;
  logic [11:0] cur_bytes;
  logic [15:0] cur_stamp;
  logic        cur_synced;
  logic        cur_open;
  logic [51:0] cur_page;
  logic [4:0]  cur_segments;
  logic        seq_equal;

  // Four one-hot selects from flops, the running state among them, keep the
  // loop at two gate levels here. Later beats of a segment take the running
  // state. The selects are held twice: the u_key copy picks the fields of
  // the loop and the sequence check, the u_sel copy the wide page, stamp
  // and expected sequence.
  logic [63:0] run_ctx;
  logic [56:0] run_pfd;
  logic [13:0] key_ctx;
  logic [4:0]  key_pfd;

  // The running page is kept as both candidates and the turn that picks
  // one, so the late turn does not drive the page registers.
  assign run_page = run_turn ? run_page_next : run_page_cur;
  assign run_ctx  = {2'b00, run_open, run_synced, run_stamp, run_bytes, run_expected};
  assign run_pfd  = {run_segments, run_page};

  always_comb begin
    cur_ctx = ({64{u_sel_live}}   & run_ctx) |
              ({64{u_sel_bypass}} & u_bypass_ctx) |
              ({64{u_sel_read0}}  & u_ctx_read[0]) |
              ({64{u_sel_read1}}  & u_ctx_read[1]);
    cur_pfd = ({57{u_sel_live}}   & run_pfd) |
              ({57{u_sel_bypass}} & u_bypass_pfd) |
              ({57{u_sel_read0}}  & u_pfd_read[0][56:0]) |
              ({57{u_sel_read1}}  & u_pfd_read[1][56:0]);
    key_ctx = ({14{u_key_live}}   & {run_open, run_synced, run_bytes}) |
              ({14{u_key_bypass}} & {u_bypass_ctx[61:60], u_bypass_ctx[43:32]}) |
              ({14{u_key_read0}}  & {u_ctx_read[0][61:60], u_ctx_read[0][43:32]}) |
              ({14{u_key_read1}}  & {u_ctx_read[1][61:60], u_ctx_read[1][43:32]});
    key_pfd = ({5{u_key_live}}    & run_segments) |
              ({5{u_key_bypass}}  & u_bypass_pfd[56:52]) |
              ({5{u_key_read0}}   & u_pfd_read[0][56:52]) |
              ({5{u_key_read1}}   & u_pfd_read[1][56:52]);
  end

  assign cur_expected = cur_ctx[31:0];
  assign cur_bytes    = key_ctx[11:0];
  assign cur_stamp    = cur_ctx[59:44];
  assign cur_synced   = key_ctx[12];
  assign cur_open     = key_ctx[13];
  assign cur_page     = cur_pfd[51:0];
  assign cur_segments = key_pfd;

  assign seq_equal = (u_key_live   && u_eq_live) ||
                     (u_key_bypass && u_eq_bypass) ||
                     (u_key_read0  && u_eq_read[0]) ||
                     (u_key_read1  && u_eq_read[1]);

  logic        beat_active;
  logic        lead_active;
  logic        oos;
  logic        fresh;
  logic [11:0] base;
  logic [11:0] sum;
  logic        full;
  logic        spill;
  logic        turn;
  logic        pop;
  logic        pop_q;
  logic [51:0] next_page;
  logic [4:0]  slot;
  logic [4:0]  segments_after;
  logic [4:0]  segments_new;
  logic        open_after;
  logic        close_segments;
  logic        open_new;
  logic [4:0]  rot;

  assign beat_active = u_valid && u_state;
  assign lead_active = beat_active && u_lead;

  // The sum is formed on the open page's count and on zero side by side, so
  // the sequence check only picks between them at the end. A second carry,
  // of the count plus the bytes less one, tells a spill past the boundary
  // without testing the sum for zero.
  logic [12:0] sum_open;

  assign oos      = lead_active && cur_synced && !seq_equal;
  assign fresh    = u_lead ? (!cur_open || oos) : (!cur_open && u_payload);
  assign base     = fresh ? 12'd0 : cur_bytes;
  assign sum_open = {1'b0, cur_bytes} + 13'(u_pay_bytes);
  assign sum      = fresh ? 12'(u_pay_bytes) : sum_open[11:0];
  assign full     = cur_open && !oos && sum_open[12];
  assign spill    = !fresh && u_payload && (({1'b0, cur_bytes} + 13'(u_pay_less)) >= 13'd4096);
  assign turn     = fresh || spill;
  assign pop      = beat_active && turn;

  // The queue applies a pop one cycle late, so the head moves on here.
  assign next_page = pop_q ? second_page : head_page;

  assign slot           = fresh ? 5'd0 : cur_segments;
  assign segments_after = u_lead ? slot + 5'd1 : slot;
  assign segments_new   = full ? 5'd0 : segments_after;
  assign open_after     = full ? spill : (cur_open || fresh);
  assign close_segments = u_last && cur_open && !oos && !sum_open[12] &&
                          (u_lead ? (cur_segments == 5'd15) : (cur_segments == 5'd16));
  assign open_new       = open_after && !close_segments;
  assign rot            = u_lead ? base[4:0] - u_hdr_len[4:0] : run_rot;

  // Close records. The page select of the loop drives only the running
  // state and the write-back; the data path picks its pages from the two
  // candidates a stage later (PAGE_CUR, PAGE_LO, PAGE_NEW).
  localparam logic [1:0] PAGE_CUR = 2'd0;
  localparam logic [1:0] PAGE_LO  = 2'd1;
  localparam logic [1:0] PAGE_NEW = 2'd2;

  logic        close_valid;
  logic [1:0]  close_pos;
  logic [1:0]  close_page;
  logic [31:0] close_record;

  // The close is decided on the open flag, the sequence check and the
  // carry directly, not on fresh, which waits for the sequence check. A
  // sixteenth segment or a full page always continues an open page, so its
  // counts come from the current state.
  logic seq_close;

  assign seq_close   = oos && cur_open;
  assign close_valid = beat_active && cur_open && (oos || sum_open[12] || close_segments);

  always_comb begin
    close_pos    = POS_LAST;
    close_page   = PAGE_NEW;
    close_record = {REASON_SEGMENTS, 3'd0, u_flow, 5'd16, 1'b0, sum_open[11:0]};
    if (seq_close) begin
      close_pos    = POS_FIRST;
      close_page   = PAGE_CUR;
      close_record = {REASON_SEQUENCE, 3'd0, u_flow, cur_segments, 1'b0, cur_bytes};
    end else if (cur_open && sum_open[12]) begin
      close_pos    = POS_MID;
      close_page   = PAGE_LO;
      close_record = {REASON_FULL, 3'd0, u_flow, cur_segments + 5'(u_lead), 13'h1000};
    end
  end

  // Segment state held in U
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_active <= 1'b0;
    end else if (beat_active) begin
      seg_active <= !u_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_active) begin
      seg_flow      <= u_flow;
      run_bytes     <= sum[11:0];
      run_open      <= open_new;
      run_page_cur  <= cur_page;
      run_page_next <= next_page;
      run_turn      <= turn;
      run_segments  <= segments_new;
      run_rot       <= rot;
      run_expected  <= u_last ? u_end_seq : cur_expected;
      run_synced    <= u_last ? 1'b1 : cur_synced;
      run_stamp     <= u_last ? tick : cur_stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q <= 1'b0;
    end else begin
      pop_q <= pop;
    end
  end

  assign page_pop  = pop_q;
  assign side_take = r_sweep_valid;

  // ==========================================================================
  // Time stamp wraps
  // ==========================================================================

  // Each flow counts the tick's wraps since its time stamp, up to two, in
  // flip-flops, because the sweep may stay away from a flow for any time.
  // A wrap at the edge that writes the stamp counts. The counts have no
  // reset: a page opens only with a time stamp write, which sets its count.
  logic [255:0] wrapped_once;
  logic [255:0] wrapped_twice;
  logic         stamp_write;
  logic [7:0]   stamp_flow;
  logic [15:0]  sweep_column;
  logic [15:0]  d_column_once;
  logic [15:0]  d_column_twice;
  logic         u_wrapped_once;
  logic         u_wrapped_twice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_write <= 1'b0;
    end else begin
      stamp_write <= d_valid && d_state && d_last;
    end
  end

  always_ff @(posedge clk) begin
    stamp_flow <= d_beat_flow;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (stamp_write && (stamp_flow == 8'(i))) begin
        wrapped_once[i]  <= tick_wrap;
        wrapped_twice[i] <= 1'b0;
      end else if (tick_wrap) begin
        wrapped_once[i]  <= 1'b1;
        wrapped_twice[i] <= wrapped_once[i];
      end
    end
  end

  // The sweep's counts are read over two cycles, by the low flow bits in A
  // and the high ones in D. Each step takes the wrap at its own edge, so the
  // counts match the tick in U. A one-hot copy of the sweep counter's low
  // bits selects in A, to keep the decode and the load off the macro address.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_column <= 16'd1;
    end else if (slot_sweep) begin
      sweep_column <= {sweep_column[14:0], sweep_column[15]};
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 16; row++) begin
      d_column_once[row]  <= |(wrapped_once[row * 16 +: 16] & sweep_column) || tick_wrap;
      d_column_twice[row] <= |(wrapped_twice[row * 16 +: 16] & sweep_column) ||
                             (|(wrapped_once[row * 16 +: 16] & sweep_column) && tick_wrap);
    end
    u_wrapped_once  <= d_column_once[d_sweep_flow[7:4]] || tick_wrap;
    u_wrapped_twice <= d_column_twice[d_sweep_flow[7:4]] ||
                       (d_column_once[d_sweep_flow[7:4]] && tick_wrap);
  end

  // ==========================================================================
  // Stage U: sweep and flow init
  // ==========================================================================

  logic [63:0] op_ctx;
  logic [56:0] op_pfd;
  logic        op_open;
  logic        op_idle;
  logic        port_free;
  logic        ingress_free;
  logic        sweep_close;
  logic        init_go;
  logic        init_close;
  logic        op_write;

  // The open and idle tests are made on both banks' words, and a copy of
  // the bank bit picks the results, so the wide word select stays off the
  // sweep's decision.
  logic bank_open [2];
  logic bank_idle [2];

  // A flow whose tick has wrapped twice since its stamp, or once and passed
  // the stamp again, has been idle for 2^16 ticks or more.
  for (genvar bank = 0; bank < 2; bank++) begin : g_op_test
    logic [16:0] age;

    assign age             = {1'b0, tick} - {1'b0, u_ctx_read[bank][59:44]};
    assign bank_open[bank] = u_ctx_read[bank][CTX_OPEN];
    assign bank_idle[bank] = (age[15:0] >= idle_timeout) || u_wrapped_twice ||
                             (u_wrapped_once && !age[16]);
  end

  assign op_ctx    = u_op_flow[7] ? u_ctx_read[1] : u_ctx_read[0];
  assign op_pfd    = u_op_flow[7] ? u_pfd_read[1][56:0] : u_pfd_read[0][56:0];
  assign op_open   = u_op_bank ? bank_open[1] : bank_open[0];
  assign op_idle   = u_op_bank ? bank_idle[1] : bank_idle[0];
  assign port_free = u_clear && !(beat_active && u_last);

  // The beat taken at the D edge is checked here, the others in D.
  assign ingress_free = u_wait_clear && !(taken_valid && (taken_flow == u_op_flow));

  assign sweep_close = u_sweep && port_free && ingress_free && op_open && op_idle && sweep_on &&
                       side_spare;
  assign init_go     = u_init && port_free && (!op_open || side_spare);
  assign init_close  = init_go && op_open;
  assign op_write    = sweep_close || init_go;


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_flow    <= '0;
      init_pending  <= 1'b0;
      init_inflight <= 1'b0;
      init_done     <= 1'b0;
      init_refused  <= 1'b0;
    end else begin
      if (slot_sweep) begin
        sweep_flow <= sweep_flow + 8'd1;
      end
      if (init_request && !init_pending) begin
        init_pending <= 1'b1;
      end else if (init_go || init_refuse) begin
        init_pending <= 1'b0;
      end
      if (slot_init) begin
        init_inflight <= 1'b1;
      end else if (u_init) begin
        init_inflight <= 1'b0;
      end
      init_done    <= init_go;
      init_refused <= init_refuse;
    end
  end

  // ==========================================================================
  // Write-back W1 and W2
  // ==========================================================================

  logic        wb_valid;
  logic [63:0] wb_ctx;
  logic [4:0]  wb_segments;
  logic [51:0] wb_page;

  // The write-back source is chosen by the beat alone; the sweep's late
  // decision only gates the write.
  assign wb_valid = (beat_active && u_last) || op_write;

  always_comb begin
    if (u_valid && u_state && u_last) begin
      wb_ctx      = {2'b00, open_new, 1'b1, tick, sum[11:0], u_end_seq};
      wb_segments = segments_new;
      wb_page     = cur_page;
    end else begin
      wb_ctx      = {2'b00, 1'b0, op_ctx[CTX_SYNCED] && !u_init, op_ctx[59:44], 12'd0, op_ctx[31:0]};
      wb_segments = 5'd0;
      wb_page     = op_pfd[51:0];
    end
  end

  // W1 holds the page as both candidates and the turn, like the running
  // state, and the descriptor word is formed after the flip-flops.
  assign w1_pfd = {7'd0, w1_segments, w1_turn ? w1_page_next : w1_page_cur};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
      w1_all   <= 1'b0;
      w2_valid <= 1'b0;
      w2_all   <= 1'b0;
    end else begin
      w1_valid <= init_active || wb_valid;
      w1_all   <= init_active;
      w2_valid <= w1_valid;
      w2_all   <= w1_all;
    end
  end

  // W1's flow is held twice: w1_flow addresses the macros, and w1_key
  // feeds the bypass and sweep compares in D.
  always_ff @(posedge clk) begin
    if (init_active) begin
      w1_flow <= init_count;
      w1_key  <= init_count;
    end else if (beat_active && u_last) begin
      w1_flow <= u_flow;
      w1_key  <= u_flow;
    end else begin
      w1_flow <= u_op_flow;
      w1_key  <= u_op_flow;
    end
    w1_ctx       <= init_active ? 64'd0 : wb_ctx;
    w1_segments  <= init_active ? 5'd0 : wb_segments;
    w1_page_cur  <= init_active ? 52'd0 : wb_page;
    w1_page_next <= next_page;
    w1_turn      <= !init_active && beat_active && u_last && turn;
    w2_flow      <= w1_flow;
    w2_ctx       <= w1_ctx;
    w2_pfd       <= w1_pfd[56:0];
  end

  // ==========================================================================
  // Outputs to the data path
  // ==========================================================================

  logic [83:0] op_record;

  logic unused_flags;

  assign unused_flags = &{1'b0, cur_ctx[63:60], cur_ctx[43:32], cur_pfd[56:52], op_ctx[63:61]};

  assign op_record = {u_init ? REASON_INIT : REASON_IDLE, 3'd0, u_op_flow, op_pfd[56:52],
                      1'b0, op_ctx[43:32], op_pfd[51:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid         <= 1'b0;
      r_close_valid   <= 1'b0;
      r_hdr_valid     <= 1'b0;
      r_sweep_valid   <= 1'b0;
      out_of_sequence <= 1'b0;
    end else begin
      r_valid         <= u_valid;
      r_close_valid   <= close_valid;
      r_hdr_valid     <= lead_active && (u_hdr_len != 8'd0);
      r_sweep_valid   <= sweep_close || init_close;
      out_of_sequence <= oos;
    end
  end

  always_ff @(posedge clk) begin
    r_state         <= u_state;
    r_last          <= u_last;
    r_rot           <= rot;
    r_pay_start     <= u_pay_start;
    r_pay_end       <= u_pay_end;
    r_pay_bytes     <= u_pay_bytes;
    r_index         <= base[11:5];
    r_page_cur      <= cur_page;
    r_page_next     <= next_page;
    r_page_fresh    <= fresh;
    r_page_spill    <= spill;
    r_queue_reserve <= u_queue_reserve;
    r_side_reserve  <= u_side_reserve;
    r_close_pos     <= close_pos;
    r_close_page    <= close_page;
    r_close_record  <= close_record;
    r_hdr_event     <= {u_flow, u_stage_slot, u_hdr_len, slot[3:0]};
    r_sweep_record  <= op_record;
  end

endmodule
