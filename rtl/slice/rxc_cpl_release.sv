// ============================================================================
// rxc_cpl_release.sv
// Write response counting and completion release
// ============================================================================

module rxc_cpl_release (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // Writes taken by the host
  input  logic         took,
  input  logic         took_master,
  input  logic [7:0]   took_flow,
  input  logic [3:0]   took_seq,
  output logic         room,

  // Write responses
  input  logic [1:0]   wr_ack,
  input  logic [1:0]   wr_err,

  // Completions leaving the egress order
  input  logic         pass_valid,
  input  logic [2:0]   pass_pending,
  input  logic [83:0]  pass_record,
  output logic         release_space,
  output logic [3:0]   pass_count,

  // Completion port
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data,

  // Counter events
  output logic [1:0]   write_errors,
  output logic         completion_sent
);

  localparam int OUTSTANDING = 32;
  localparam int RELEASE     = 4;

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic [1:0] ack_q;
  logic [1:0] err_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= '0;
      err_q <= '0;
    end else begin
      ack_q <= wr_ack;
      err_q <= wr_ack & wr_err;
    end
  end

  // ==========================================================================
  // Outstanding writes of each master
  // ==========================================================================

  // Each entry keeps the flow of the write and the number of completions
  // ahead of it in the egress order, which finds the page it belongs to. The
  // entry of a response is registered before it is used; the response count
  // moves with it, so no completion is released ahead of its error flag.
  logic [1:0]  answer;
  logic [1:0]  answer_error;
  logic [6:0]  issue_count [2];
  logic [6:0]  response_count [2];
  logic [7:0]  error_flow [2];
  logic [3:0]  error_seq [2];
  logic        fits [2];

  for (genvar master = 0; master < 2; master++) begin : g_master
    logic [11:0] entry [OUTSTANDING];
    logic [4:0]  write_ptr;
    logic [4:0]  read_ptr;
    logic        push;
    logic [6:0]  issued;
    logic [6:0]  answered;
    logic [5:0]  waiting;
    logic [5:0]  waiting_next;

    assign push         = took && (took_master == 1'(master));
    assign waiting_next = waiting + 6'(push) - 6'(ack_q[master]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        issued    <= '0;
        answered  <= '0;
        waiting   <= '0;
      end else begin
        if (push) begin
          write_ptr <= write_ptr + 5'd1;
          issued    <= issued + 7'd1;
        end
        if (ack_q[master]) begin
          read_ptr <= read_ptr + 5'd1;
        end
        if (answer[master]) begin
          answered <= answered + 7'd1;
        end
        waiting <= waiting_next;
      end
    end

    assign issue_count[master]    = issued;
    assign response_count[master] = answered;

    // The room test on the next count is made on the present count, once
    // for each step, so the master select only picks a result.
    always_comb begin
      if (push && !ack_q[master]) begin
        fits[master] = (waiting <= 6'(OUTSTANDING - 8));
      end else if (!push && ack_q[master]) begin
        fits[master] = (waiting <= 6'(OUTSTANDING - 6));
      end else begin
        fits[master] = (waiting <= 6'(OUTSTANDING - 7));
      end
    end

    // The entry at the write pointer is free, so every take writes it in
    // both masters and only the push moves the pointer.
    always_ff @(posedge clk) begin
      if (took) begin
        entry[write_ptr] <= {took_seq, took_flow};
      end
      {error_seq[master], error_flow[master]} <= entry[read_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer       <= '0;
      answer_error <= '0;
    end else begin
      answer       <= ack_q;
      answer_error <= err_q;
    end
  end

  // Writes that may still reach the host: E1, E2, the output buffer, the
  // output register, the registered take and the write now in E0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= fits[0] && fits[1];
    end
  end

  // ==========================================================================
  // Release queue
  // ==========================================================================

  logic [83:0] rel_record [RELEASE];
  logic        rel_error [RELEASE];
  logic [6:0]  rel_snap [RELEASE][2];
  logic        rel_done [RELEASE][2];
  logic [2:0]  rel_pending [RELEASE];
  logic [1:0]  rel_head;
  logic [2:0]  rel_count;
  logic [3:0]  head_seq;
  logic        release_go;
  logic        cpl_valid_q;
  logic [1:0]  rel_tail;

  assign release_space = (rel_count != 3'(RELEASE));

  // Error attribution: the oldest waiting completion of the write's flow at
  // or after its pass count, else the flow's next completion. Every entry is
  // tested in place against its age, and only the four results are turned
  // to age order for the choice of the oldest.
  logic [RELEASE-1:0] mark [2];
  logic               mark_pass [2];
  logic               mark_open [2];
  logic [1:0]         age [RELEASE];

  always_comb begin
    for (int i = 0; i < RELEASE; i++) begin
      age[i] = 2'(i) - rel_head;
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic               found;
      logic [3:0]         distance;
      logic [RELEASE-1:0] hit;
      logic [RELEASE-1:0] hit_by_age;
      logic [RELEASE-1:0] first_by_age;

      distance = error_seq[m] - head_seq;
      for (int i = 0; i < RELEASE; i++) begin
        hit[i] = (3'(age[i]) < rel_count) && (4'(age[i]) >= distance) &&
                 (rel_record[i][77:70] == error_flow[m]);
      end
      for (int a = 0; a < RELEASE; a++) begin
        hit_by_age[a] = hit[2'(a) + rel_head];
      end
      found        = 1'b0;
      first_by_age = '0;
      for (int a = 0; a < RELEASE; a++) begin
        if (!found && hit_by_age[a]) begin
          found           = 1'b1;
          first_by_age[a] = 1'b1;
        end
      end
      for (int i = 0; i < RELEASE; i++) begin
        mark[m][i] = answer_error[m] && first_by_age[age[i]];
      end
      mark_pass[m] = 1'b0;
      mark_open[m] = 1'b0;
      if (answer_error[m] && !found) begin
        if (pass_valid && (pass_record[77:70] == error_flow[m])) begin
          mark_pass[m] = 1'b1;
        end else begin
          mark_open[m] = 1'b1;
        end
      end
    end
  end

  // Errors of pages whose completion has not passed yet. A completion takes
  // its flow's flag in the cycle after it passes, which is still before its
  // earliest release.
  logic [255:0] open_error;
  logic         merge_valid;
  logic [7:0]   merge_flow;
  logic [1:0]   merge_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_flow <= pass_record[77:70];
    merge_slot <= rel_tail;
  end

  // An open mark is applied a cycle late. It can never be for the flow of a
  // completion that passes in its own cycle, which takes the mark itself, so
  // the merge a cycle after a pass still sees every earlier mark.
  logic [1:0] open_mark_q;
  logic [7:0] open_flow_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_mark_q <= '0;
    end else begin
      open_mark_q <= {mark_open[1], mark_open[0]};
    end
  end

  always_ff @(posedge clk) begin
    open_flow_q[0] <= error_flow[0];
    open_flow_q[1] <= error_flow[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_error <= '0;
    end else begin
      if (merge_valid) begin
        open_error[merge_flow] <= 1'b0;
      end
      for (int m = 0; m < 2; m++) begin
        if (open_mark_q[m]) begin
          open_error[open_flow_q[m]] <= 1'b1;
        end
      end
    end
  end

  assign rel_tail   = rel_head + rel_count[1:0];
  assign release_go = (rel_count != 3'd0) && !cpl_valid_q && (rel_pending[rel_head] == 3'd0) &&
                      rel_done[rel_head][0] && rel_done[rel_head][1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_head   <= '0;
      rel_count  <= '0;
      pass_count <= '0;
      head_seq   <= '0;
    end else begin
      rel_head   <= rel_head + 2'(release_go);
      rel_count  <= rel_count + 3'(pass_valid) - 3'(release_go);
      pass_count <= pass_count + 4'(pass_valid);
      head_seq   <= head_seq + 4'(release_go);
    end
  end

  // Writes still ahead of a completion add to its snapshot as the host
  // takes them; a response count at or past the snapshot of a completion
  // with none ahead sets the sticky done bit.
  always_ff @(posedge clk) begin
    for (int i = 0; i < RELEASE; i++) begin
      for (int m = 0; m < 2; m++) begin
        if ((rel_pending[i] == 3'd0) && (7'(response_count[m] - rel_snap[i][m]) < 7'd64)) begin
          rel_done[i][m] <= 1'b1;
        end
      end
      if (took && (rel_pending[i] != 3'd0)) begin
        rel_pending[i] <= rel_pending[i] - 3'd1;
        rel_snap[i][took_master] <= rel_snap[i][took_master] + 7'd1;
      end
      if (mark[0][i] || mark[1][i]) begin
        rel_error[i] <= 1'b1;
      end
    end
    if (pass_valid) begin
      rel_record[rel_tail] <= pass_record;
      rel_error[rel_tail]  <= mark_pass[0] || mark_pass[1];
      rel_snap[rel_tail][0] <= issue_count[0] + 7'(took && !took_master);
      rel_snap[rel_tail][1] <= issue_count[1] + 7'(took && took_master);
      rel_pending[rel_tail] <= pass_pending - 3'(took);
      rel_done[rel_tail][0] <= 1'b0;
      rel_done[rel_tail][1] <= 1'b0;
    end
    if (merge_valid && open_error[merge_flow]) begin
      rel_error[merge_slot] <= 1'b1;
    end
  end

  // ==========================================================================
  // Completion output
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_sent <= 1'b0;
      write_errors    <= '0;
    end else begin
      completion_sent <= cpl_valid_q && cpl_ready;
      write_errors    <= 2'(answer_error[0]) + 2'(answer_error[1]);
    end
  end

  // The valid flip-flops clear at the reset pin's first edge; the port copy
  // drives cpl_valid alone.
  logic valid_next;
  logic valid_port;

  assign valid_next = cpl_valid_q ? !cpl_ready : release_go;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cpl_valid_q <= 1'b0;
      valid_port  <= 1'b0;
    end else begin
      cpl_valid_q <= valid_next;
      valid_port  <= valid_next;
    end
  end

  // The record follows the head until it is offered, so the load does not
  // wait for the release decision.
  always_ff @(posedge clk) begin
    if (!cpl_valid_q) begin
      cpl_data <= {43'd0, rel_error[rel_head], rel_record[rel_head]};
    end
  end

  assign cpl_valid = valid_port;

endmodule
