// ============================================================================
// rxc_slice.sv
// Receive slice: header-data split of one parser stream
// ============================================================================

module rxc_slice #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Parser stream
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic [63:0]  in_tuser,
  input  logic         in_tlast,
  input  logic         in_tvalid,
  output logic         in_tready,

  // Host writes
  output logic         wr_valid,
  input  logic         wr_ready,
  input  logic         wr_master,
  output logic [63:6]  wr_addr,
  output logic [511:0] wr_data,
  output logic [63:0]  wr_strb,
  input  logic [1:0]   wr_ack,
  input  logic [1:0]   wr_err,

  // Completions
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data,

  // Free pages
  input  logic         page_valid,
  output logic         page_ready,
  input  logic [63:12] page_addr,
  output logic [3:0]   page_count,

  // Control from the register block
  input  logic         ctl_enable,
  input  logic [63:11] ctl_hdr_base,
  input  logic [4:0]   ctl_hdr_bits,
  input  logic [15:0]  ctl_idle_timeout,
  input  logic         ctl_req,
  input  logic         ctl_write,
  input  logic [3:0]   ctl_addr,
  input  logic [31:0]  ctl_wdata,
  output logic         ctl_ack,
  output logic [31:0]  ctl_rdata,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  // The units take the reset a cycle late through a register, which gives its
  // tree a whole cycle. The flip-flops that drive the handshake outputs clear
  // at the pin's first edge instead, so no port takes a transfer while the
  // logic behind it is in reset.
  // Each unit has its own copy of the register.
  logic rst_in_n;
  logic rst_page_n;
  logic rst_ctx_n;
  logic rst_data_n;
  logic rst_out_n;
  logic rst_cpl_n;
  logic rst_regs_n;

  always_ff @(posedge core_clk) begin
    rst_in_n   <= core_rst_n;
    rst_page_n <= core_rst_n;
    rst_ctx_n  <= core_rst_n;
    rst_data_n <= core_rst_n;
    rst_out_n  <= core_rst_n;
    rst_cpl_n  <= core_rst_n;
    rst_regs_n <= core_rst_n;
  end

  // ==========================================================================
  // Control inputs
  // ==========================================================================

  // The settings pass two registers, so the first can sit by the pins and
  // the second by the logic that reads them. The sweep enable is decoded
  // from the first, so it changes in the same cycle as idle_timeout_q. A
  // sweep that runs with a zero timeout finds every open page idle.
  logic [63:11] hdr_base_pin_q;
  logic [4:0]   hdr_bits_pin_q;
  logic [15:0]  idle_timeout_pin_q;
  logic [63:11] hdr_base_q;
  logic [4:0]   hdr_bits_q;
  logic [15:0]  idle_timeout_q;
  logic         sweep_enable_q;

  always_ff @(posedge core_clk) begin
    hdr_base_pin_q     <= ctl_hdr_base;
    hdr_bits_pin_q     <= ctl_hdr_bits;
    idle_timeout_pin_q <= ctl_idle_timeout;
    hdr_base_q         <= hdr_base_pin_q;
    hdr_bits_q         <= hdr_bits_pin_q;
    idle_timeout_q     <= idle_timeout_pin_q;
    sweep_enable_q     <= (idle_timeout_pin_q != 16'd0);
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  logic         running;
  logic         page_write;
  logic         page_pop;
  logic [2:0]   wait_valid;
  logic [23:0]  wait_flow;
  logic         taken_valid;
  logic [7:0]   taken_flow;
  logic         init_pending;
  logic         init_request;
  logic         init_clear;
  logic [7:0]   init_flow;
  logic         init_done;
  logic         init_refuse;
  logic         init_refused;
  logic         side_spare;
  logic         side_take;
  logic         out_of_sequence;
  logic         segment_taken;
  logic         segment_dropped;
  logic [1:0]   write_errors;
  logic         completion_sent;

  logic         a_valid;
  logic         a_first;
  logic         a_lead;
  logic         a_lead_valid;
  logic         a_state;
  logic         a_last;
  logic [7:0]   a_flow;
  logic [7:0]   a_hdr_len;
  logic [31:0]  a_seq;
  logic [5:0]   a_pay_start;
  logic [5:0]   a_pay_end;
  logic [5:0]   a_pay_bytes;
  logic         a_hdr_write;
  logic [1:0]   a_hdr_word;
  logic         a_hdr_macro;
  logic [4:0]   a_stage_slot;
  logic [1:0]   a_queue_reserve;
  logic [1:0]   a_side_reserve;
  logic [255:0] a_data;

  logic [1:0]   queue_return;
  logic         queue_read;
  logic [1:0]   side_return;
  logic         side_read;
  logic         stage_return;

  rxc_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk             (core_clk),
    .rst_n           (rst_in_n),
    .port_rst_n      (core_rst_n),
    .in_tdata        (in_tdata),
    .in_tkeep        (in_tkeep),
    .in_tuser        (in_tuser),
    .in_tlast        (in_tlast),
    .in_tvalid       (in_tvalid),
    .in_tready       (in_tready),
    .running         (running),
    .enable_pin      (ctl_enable),
    .page_pop        (page_pop),
    .page_write      (page_write),
    .init_request    (init_request),
    .init_pending    (init_pending),
    .init_clear      (init_clear),
    .init_refuse     (init_refuse),
    .queue_return    (queue_return),
    .queue_read      (queue_read),
    .side_return     (side_return),
    .side_read       (side_read),
    .side_take       (side_take),
    .side_spare      (side_spare),
    .stage_return    (stage_return),
    .a_valid         (a_valid),
    .a_first         (a_first),
    .a_lead          (a_lead),
    .a_lead_valid    (a_lead_valid),
    .a_state         (a_state),
    .a_last          (a_last),
    .a_flow          (a_flow),
    .a_hdr_len       (a_hdr_len),
    .a_seq           (a_seq),
    .a_pay_start     (a_pay_start),
    .a_pay_end       (a_pay_end),
    .a_pay_bytes     (a_pay_bytes),
    .a_hdr_write     (a_hdr_write),
    .a_hdr_word      (a_hdr_word),
    .a_hdr_macro     (a_hdr_macro),
    .a_stage_slot    (a_stage_slot),
    .a_queue_reserve (a_queue_reserve),
    .a_side_reserve  (a_side_reserve),
    .a_data          (a_data),
    .wait_valid      (wait_valid),
    .wait_flow       (wait_flow),
    .taken_valid     (taken_valid),
    .taken_flow      (taken_flow),
    .segment_taken   (segment_taken),
    .segment_dropped (segment_dropped)
  );

  logic [51:0]  head_page;
  logic [51:0]  second_page;
  logic [3:0]   pages_held;

  rxc_page_queue u_page_queue (
    .clk         (core_clk),
    .rst_n       (rst_page_n),
    .port_rst_n  (core_rst_n),
    .page_valid  (page_valid),
    .page_ready  (page_ready),
    .page_addr   (page_addr),
    .page_count  (page_count),
    .pages_held  (pages_held),
    .pop         (page_pop),
    .head_page   (head_page),
    .second_page (second_page),
    .page_write  (page_write)
  );

  logic         r_valid;
  logic         r_state;
  logic         r_last;
  logic [4:0]   r_rot;
  logic [5:0]   r_pay_start;
  logic [5:0]   r_pay_end;
  logic [5:0]   r_pay_bytes;
  logic [6:0]   r_index;
  logic [51:0]  r_page_cur;
  logic [51:0]  r_page_next;
  logic         r_page_fresh;
  logic         r_page_spill;
  logic [1:0]   r_queue_reserve;
  logic [1:0]   r_side_reserve;
  logic         r_close_valid;
  logic [1:0]   r_close_pos;
  logic [1:0]   r_close_page;
  logic [31:0]  r_close_record;
  logic         r_hdr_valid;
  logic [24:0]  r_hdr_event;
  logic         r_sweep_valid;
  logic [83:0]  r_sweep_record;

  rxc_flow_ctx u_flow_ctx (
    .clk             (core_clk),
    .rst_n           (rst_ctx_n),
    .a_valid         (a_valid),
    .a_first         (a_first),
    .a_lead          (a_lead),
    .a_lead_valid    (a_lead_valid),
    .a_state         (a_state),
    .a_last          (a_last),
    .a_flow          (a_flow),
    .a_hdr_len       (a_hdr_len),
    .a_seq           (a_seq),
    .a_pay_start     (a_pay_start),
    .a_pay_end       (a_pay_end),
    .a_pay_bytes     (a_pay_bytes),
    .a_stage_slot    (a_stage_slot),
    .a_queue_reserve (a_queue_reserve),
    .a_side_reserve  (a_side_reserve),
    .head_page       (head_page),
    .second_page     (second_page),
    .page_pop        (page_pop),
    .idle_timeout    (idle_timeout_q),
    .sweep_enable    (sweep_enable_q),
    .wait_valid      (wait_valid),
    .wait_flow       (wait_flow),
    .taken_valid     (taken_valid),
    .taken_flow      (taken_flow),
    .init_request    (init_request),
    .init_clear      (init_clear),
    .init_flow       (init_flow),
    .init_done       (init_done),
    .init_pending    (init_pending),
    .init_refuse     (init_refuse),
    .init_refused    (init_refused),
    .side_spare      (side_spare),
    .side_take       (side_take),
    .running         (running),
    .out_of_sequence (out_of_sequence),
    .r_valid         (r_valid),
    .r_state         (r_state),
    .r_last          (r_last),
    .r_rot           (r_rot),
    .r_pay_start     (r_pay_start),
    .r_pay_end       (r_pay_end),
    .r_pay_bytes     (r_pay_bytes),
    .r_index         (r_index),
    .r_page_cur      (r_page_cur),
    .r_page_next     (r_page_next),
    .r_page_fresh    (r_page_fresh),
    .r_page_spill    (r_page_spill),
    .r_queue_reserve (r_queue_reserve),
    .r_side_reserve  (r_side_reserve),
    .r_close_valid   (r_close_valid),
    .r_close_pos     (r_close_pos),
    .r_close_page    (r_close_page),
    .r_close_record  (r_close_record),
    .r_hdr_valid     (r_hdr_valid),
    .r_hdr_event     (r_hdr_event),
    .r_sweep_valid   (r_sweep_valid),
    .r_sweep_record  (r_sweep_record)
  );

  logic         line_valid;
  logic [255:0] line_data;
  logic [77:0]  line_meta;
  logic         close_valid;
  logic         close_first;
  logic [6:0]   close_tag;
  logic [83:0]  close_record;
  logic         hdr_valid;
  logic [6:0]   hdr_tag;
  logic [76:0]  hdr_event;
  logic         sweep_valid;
  logic [6:0]   sweep_tag;
  logic [83:0]  sweep_record;

  rxc_rotate u_rotate (
    .clk             (core_clk),
    .rst_n           (rst_data_n),
    .a_data          (a_data),
    .r_valid         (r_valid),
    .r_state         (r_state),
    .r_last          (r_last),
    .r_rot           (r_rot),
    .r_pay_start     (r_pay_start),
    .r_pay_end       (r_pay_end),
    .r_pay_bytes     (r_pay_bytes),
    .r_index         (r_index),
    .r_page_cur      (r_page_cur),
    .r_page_next     (r_page_next),
    .r_page_fresh    (r_page_fresh),
    .r_page_spill    (r_page_spill),
    .r_queue_reserve (r_queue_reserve),
    .r_side_reserve  (r_side_reserve),
    .r_close_valid   (r_close_valid),
    .r_close_pos     (r_close_pos),
    .r_close_page    (r_close_page),
    .r_close_record  (r_close_record),
    .r_hdr_valid     (r_hdr_valid),
    .r_hdr_event     (r_hdr_event),
    .r_sweep_valid   (r_sweep_valid),
    .r_sweep_record  (r_sweep_record),
    .line_valid      (line_valid),
    .line_data       (line_data),
    .line_meta       (line_meta),
    .close_valid     (close_valid),
    .close_first     (close_first),
    .close_tag       (close_tag),
    .close_record    (close_record),
    .hdr_valid       (hdr_valid),
    .hdr_tag         (hdr_tag),
    .hdr_event       (hdr_event),
    .sweep_valid     (sweep_valid),
    .sweep_tag       (sweep_tag),
    .sweep_record    (sweep_record),
    .queue_return    (queue_return),
    .side_return     (side_return)
  );

  logic         stage_request;
  logic [4:0]   stage_slot;
  logic [7:0]   stage_len;
  logic [2:0]   stage_lines;
  logic         stage_pop;
  logic [511:0] stage_data;

  rxc_hdr_pack u_hdr_pack (
    .clk           (core_clk),
    .rst_n         (rst_data_n),
    .a_hdr_write   (a_hdr_write),
    .a_hdr_word    (a_hdr_word),
    .a_hdr_macro   (a_hdr_macro),
    .a_stage_slot  (a_stage_slot),
    .a_data        (a_data),
    .request_valid (stage_request),
    .request_slot  (stage_slot),
    .request_len   (stage_len),
    .line_count    (stage_lines),
    .line_pop      (stage_pop),
    .line_data     (stage_data)
  );

  logic         took;
  logic         took_master;
  logic [7:0]   took_flow;
  logic [3:0]   took_seq;
  logic         release_space;
  logic [3:0]   pass_count;
  logic [2:0]   pass_pending;
  logic         pass_valid;
  logic [83:0]  pass_record;
  logic         room;

  rxc_egress u_egress (
    .clk           (core_clk),
    .rst_n         (rst_out_n),
    .port_rst_n    (core_rst_n),
    .line_valid    (line_valid),
    .line_data     (line_data),
    .line_meta     (line_meta),
    .close_valid   (close_valid),
    .close_first   (close_first),
    .close_tag     (close_tag),
    .close_record  (close_record),
    .hdr_valid     (hdr_valid),
    .hdr_tag       (hdr_tag),
    .hdr_event     (hdr_event),
    .sweep_valid   (sweep_valid),
    .sweep_tag     (sweep_tag),
    .sweep_record  (sweep_record),
    .stage_request (stage_request),
    .stage_slot    (stage_slot),
    .stage_len     (stage_len),
    .stage_lines   (stage_lines),
    .stage_pop     (stage_pop),
    .stage_data    (stage_data),
    .hdr_base      (hdr_base_q),
    .hdr_bits      (hdr_bits_q),
    .queue_read    (queue_read),
    .side_read     (side_read),
    .stage_return  (stage_return),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_master     (wr_master),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .took          (took),
    .took_master   (took_master),
    .took_flow     (took_flow),
    .took_seq      (took_seq),
    .release_space (release_space),
    .pass_count    (pass_count),
    .pass_valid    (pass_valid),
    .pass_pending  (pass_pending),
    .pass_record   (pass_record),
    .room          (room)
  );

  rxc_cpl_release u_cpl_release (
    .clk             (core_clk),
    .rst_n           (rst_cpl_n),
    .port_rst_n      (core_rst_n),
    .took            (took),
    .took_master     (took_master),
    .took_flow       (took_flow),
    .took_seq        (took_seq),
    .room            (room),
    .wr_ack          (wr_ack),
    .wr_err          (wr_err),
    .pass_valid      (pass_valid),
    .pass_pending    (pass_pending),
    .pass_record     (pass_record),
    .release_space   (release_space),
    .pass_count      (pass_count),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data),
    .write_errors    (write_errors),
    .completion_sent (completion_sent)
  );

  rxc_slice_regs u_regs (
    .clk             (core_clk),
    .rst_n           (rst_regs_n),
    .port_rst_n      (core_rst_n),
    .ctl_req         (ctl_req),
    .ctl_write       (ctl_write),
    .ctl_addr        (ctl_addr),
    .ctl_wdata       (ctl_wdata),
    .ctl_ack         (ctl_ack),
    .ctl_rdata       (ctl_rdata),
    .page_count      (pages_held),
    .segment_taken   (segment_taken),
    .segment_dropped (segment_dropped),
    .out_of_sequence (out_of_sequence),
    .write_errors    (write_errors),
    .completion_sent (completion_sent),
    .init_request    (init_request),
    .init_flow       (init_flow),
    .init_done       (init_done),
    .init_refused    (init_refused)
  );

  // ==========================================================================
  // Test
  // ==========================================================================

  // The flow inserts the scan chains; the ports are placeholders until then.
  logic unused_test;

  assign unused_test = &{1'b0, test_mode, scan_en, scan_in};
  assign scan_out    = '0;

endmodule
