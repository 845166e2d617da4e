// ============================================================================
// rxc_rotate.sv
// Payload rotation to the write offset, with residue
// ============================================================================

module rxc_rotate (
  input  logic         clk,
  input  logic         rst_n,

  // Beat data in stage A
  input  logic [255:0] a_data,

  // Beat leaving stage U
  input  logic         r_valid,
  input  logic         r_state,
  input  logic         r_last,
  input  logic [4:0]   r_rot,
  input  logic [5:0]   r_pay_start,
  input  logic [5:0]   r_pay_end,
  input  logic [5:0]   r_pay_bytes,
  input  logic [6:0]   r_index,
  input  logic [51:0]  r_page_cur,
  input  logic [51:0]  r_page_next,
  input  logic         r_page_fresh,
  input  logic         r_page_spill,
  input  logic [1:0]   r_queue_reserve,
  input  logic [1:0]   r_side_reserve,
  input  logic         r_close_valid,
  input  logic [1:0]   r_close_pos,
  input  logic [1:0]   r_close_page,
  input  logic [31:0]  r_close_record,
  input  logic         r_hdr_valid,
  input  logic [24:0]  r_hdr_event,
  input  logic         r_sweep_valid,
  input  logic [83:0]  r_sweep_record,

  // Half-lines, side events and unused credits
  output logic         line_valid,
  output logic [255:0] line_data,
  output logic [77:0]  line_meta,
  output logic         close_valid,
  output logic         close_first,
  output logic [6:0]   close_tag,
  output logic [83:0]  close_record,
  output logic         hdr_valid,
  output logic [6:0]   hdr_tag,
  output logic [76:0]  hdr_event,
  output logic         sweep_valid,
  output logic [6:0]   sweep_tag,
  output logic [83:0]  sweep_record,
  output logic [1:0]   queue_return,
  output logic [1:0]   side_return
);

  localparam logic [1:0] POS_FIRST = 2'd0;
  localparam logic [1:0] POS_MID   = 2'd1;

  // ==========================================================================
  // Data delay to stage U
  // ==========================================================================

  logic [255:0] d_data;
  logic [255:0] u_data;

  always_ff @(posedge clk) begin
    d_data <= a_data;
    u_data <= d_data;
  end

  // ==========================================================================
  // Stage R1: word rotation and byte ranges
  // ==========================================================================

  logic [255:0] r1_data;

  always_ff @(posedge clk) begin
    r1_data <= u_data;
  end

  logic [255:0] half_rotated;
  logic [5:0]   low_start;
  logic [6:0]   low_end_sum;
  logic [5:0]   low_end;
  logic         low_any;
  logic         high_any;
  logic [4:0]   high_start;
  logic [5:0]   high_end;
  logic         has_payload;

  // Rotation by 16 bytes, then by words of four bytes
  logic [255:0] half_step;

  assign half_step = r_rot[4] ? {r1_data[127:0], r1_data[255:128]} : r1_data;

  always_comb begin
    case (r_rot[3:2])
      2'd0:    half_rotated = half_step;
      2'd1:    half_rotated = {half_step[223:0], half_step[255:224]};
      2'd2:    half_rotated = {half_step[191:0], half_step[255:192]};
      default: half_rotated = {half_step[159:0], half_step[255:160]};
    endcase
  end

  assign has_payload = r_valid && r_state && (r_pay_bytes != 6'd0);

  // Pages of the beat, chosen here from the context pipeline's candidates
  logic [51:0] page_lo;
  logic [51:0] page_new;
  logic [51:0] close_page;

  assign page_lo  = r_page_fresh ? r_page_next : r_page_cur;
  assign page_new = (r_page_fresh || r_page_spill) ? r_page_next : r_page_cur;

  always_comb begin
    case (r_close_page)
      2'd0:    close_page = r_page_cur;
      2'd1:    close_page = page_lo;
      default: close_page = page_new;
    endcase
  end
  assign low_start   = 6'(r_rot) + r_pay_start;
  assign low_end_sum = 7'(r_rot) + 7'(r_pay_end);
  assign low_end     = (low_end_sum >= 7'd32) ? 6'd32 : low_end_sum[5:0];
  assign low_any     = has_payload && (low_start < 6'd32);
  assign high_any    = has_payload && (low_end_sum > 7'd32);
  assign high_start  = low_start[5] ? low_start[4:0] : 5'd0;
  assign high_end    = 6'(low_end_sum - 7'd32);

  // ==========================================================================
  // Stage R2: byte rotation, residue merge
  // ==========================================================================

  logic [255:0] r2_data;
  logic [31:0]  r2_below_rot;
  logic         r2_valid;
  logic         r2_state;
  logic         r2_last;
  logic         r2_payload;
  logic [1:0]   r2_rot;
  logic         r2_low_any;
  logic         r2_high_any;
  logic [4:0]   r2_low_start;
  logic [5:0]   r2_low_end;
  logic [4:0]   r2_high_start;
  logic [5:0]   r2_high_end;
  logic [6:0]   r2_index;
  logic [51:0]  r2_page_lo;
  logic [51:0]  r2_page_hi;
  logic [7:0]   r2_flow;
  logic [1:0]   r2_queue_reserve;
  logic [1:0]   r2_side_reserve;
  logic         r2_close_valid;
  logic [1:0]   r2_close_pos;
  logic [83:0]  r2_close_record;
  logic         r2_hdr_valid;
  logic [76:0]  r2_hdr_event;
  logic         r2_sweep_valid;
  logic [83:0]  r2_sweep_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid       <= 1'b0;
      r2_close_valid <= 1'b0;
      r2_hdr_valid   <= 1'b0;
      r2_sweep_valid <= 1'b0;
    end else begin
      r2_valid       <= r_valid;
      r2_close_valid <= r_close_valid;
      r2_hdr_valid   <= r_hdr_valid;
      r2_sweep_valid <= r_sweep_valid;
    end
  end

  // The payload fields load only with a payload beat. A flush that waits a
  // cycle is then rotated again from the same fields, as the beat behind it
  // carries no payload.
  always_ff @(posedge clk) begin
    if (has_payload) begin
      r2_data       <= half_rotated;
      r2_rot        <= r_rot[1:0];
      r2_low_any    <= low_any;
      r2_high_any   <= high_any;
      r2_low_start  <= low_start[4:0];
      r2_low_end    <= low_end;
      r2_high_start <= high_start;
      r2_high_end   <= high_end;
      r2_index      <= r_index;
      r2_page_lo    <= page_lo;
      r2_page_hi    <= r_page_next;
      r2_flow       <= r_close_record[25:18];
      for (int i = 0; i < 32; i++) begin
        r2_below_rot[i] <= (5'(i) < r_rot);
      end
    end
  end

  always_ff @(posedge clk) begin
    r2_state         <= r_state;
    r2_last          <= r_last;
    r2_payload       <= has_payload;
    r2_queue_reserve <= r_queue_reserve;
    r2_side_reserve  <= r_side_reserve;
    r2_close_pos     <= r_close_pos;
    r2_close_record  <= {r_close_record, close_page};
    r2_hdr_event     <= {r_hdr_event, page_lo};
    r2_sweep_record  <= r_sweep_record;
  end

  // Byte rotation by 0 to 3
  logic [255:0] rotated;

  always_comb begin
    case (r2_rot)
      2'd0:    rotated = r2_data;
      2'd1:    rotated = {r2_data[247:0], r2_data[255:248]};
      2'd2:    rotated = {r2_data[239:0], r2_data[255:240]};
      default: rotated = {r2_data[231:0], r2_data[255:232]};
    endcase
  end

  // Residue of the segment's previous beat
  logic [255:0] residue_data;
  logic         residue_valid;
  logic [4:0]   residue_start;
  logic [5:0]   residue_end;

  logic         emit_line;
  logic         emit_flush;
  logic [4:0]   line_start;
  logic [5:0]   line_end;
  logic         line_pair;
  logic [255:0] merged;
  logic [51:0]  flush_page;
  logic [6:0]   flush_index;

  assign emit_line  = r2_valid && r2_payload && (residue_valid || r2_low_any);
  assign emit_flush = r2_valid && r2_payload && r2_last && r2_high_any;
  assign line_start = residue_valid ? residue_start : r2_low_start;
  assign line_end   = r2_low_any ? r2_low_end : residue_end;
  assign line_pair  = !r2_index[0] && (line_end == 6'd32) && !(r2_last && !r2_high_any);

  // Bytes below the rotation come from the residue, for a first half-line
  // only; a flush goes out as rotated.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      merged[8*i +: 8] = (emit_line && r2_below_rot[i]) ? residue_data[8*i +: 8] : rotated[8*i +: 8];
    end
  end

  // The flush lies in the half-line after the beat's first one, which
  // starts the next page after index 127.
  always_comb begin
    flush_page  = r2_page_lo;
    flush_index = r2_index;
    if (r2_low_any) begin
      flush_index = r2_index + 7'd1;
      if (r2_index == 7'd127) begin
        flush_page = r2_page_hi;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residue_valid <= 1'b0;
    end else if (r2_valid && r2_state) begin
      if (r2_last) begin
        residue_valid <= 1'b0;
      end else if (r2_payload) begin
        residue_valid <= r2_high_any;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r2_payload) begin
      residue_data  <= rotated;
      residue_start <= r2_high_start;
      residue_end   <= r2_high_end;
    end
  end

  // ==========================================================================
  // Tags and outputs
  // ==========================================================================

  // A segment's last beat may give two half-lines; the ingress keeps the next
  // cycle free of payload, so the second one waits here for exactly a cycle.
  logic         pend_valid;
  logic [77:0]  line_info;
  logic [77:0]  flush_info;

  assign line_info  = {r2_flow, line_pair, line_end[4:0] - 5'd1, line_start, r2_index, r2_page_lo};
  assign flush_info = {r2_flow, 1'b0, r2_high_end[4:0] - 5'd1, r2_high_start, flush_index, flush_page};

  // A side event's tag counts the half-lines that go before it.
  logic [6:0] line_count;
  logic [6:0] count_line;
  logic [6:0] count_all;
  logic [1:0] used_side;

  assign count_line = line_count + 7'(emit_line);
  assign count_all  = count_line + 7'(emit_flush);
  assign used_side  = 2'(r2_close_valid) + 2'(r2_hdr_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_count   <= '0;
      line_valid   <= 1'b0;
      pend_valid   <= 1'b0;
      queue_return <= '0;
      side_return  <= '0;
    end else begin
      line_count   <= count_all;
      line_valid   <= pend_valid || emit_line || emit_flush;
      pend_valid   <= !pend_valid && emit_line && emit_flush;
      queue_return <= r2_valid ? r2_queue_reserve - 2'(emit_line) - 2'(emit_flush) : 2'd0;
      side_return  <= r2_valid ? r2_side_reserve - used_side : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    line_data <= merged;
    line_meta <= emit_line ? line_info : flush_info;
    close_record <= r2_close_record;
    close_first  <= (r2_close_pos == POS_FIRST);
    hdr_tag      <= line_count;
    hdr_event    <= r2_hdr_event;
    sweep_tag    <= count_all;
    sweep_record <= r2_sweep_record;
    case (r2_close_pos)
      POS_FIRST: close_tag <= line_count;
      POS_MID:   close_tag <= count_line;
      default:   close_tag <= count_all;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      hdr_valid   <= 1'b0;
      sweep_valid <= 1'b0;
    end else begin
      close_valid <= r2_close_valid;
      hdr_valid   <= r2_hdr_valid;
      sweep_valid <= r2_sweep_valid;
    end
  end

endmodule
