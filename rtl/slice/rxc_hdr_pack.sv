// ============================================================================
// rxc_hdr_pack.sv
// Header staging in 32 slots of 128 bytes
// ============================================================================

module rxc_hdr_pack (
  input  logic         clk,
  input  logic         rst_n,

  // Header word from stage A
  input  logic         a_hdr_write,
  input  logic [1:0]   a_hdr_word,
  input  logic         a_hdr_macro,
  input  logic [4:0]   a_stage_slot,
  input  logic [255:0] a_data,

  // Header of a segment to read out, in egress order
  input  logic         request_valid,
  input  logic [4:0]   request_slot,
  input  logic [7:0]   request_len,

  // Lines ready for the egress
  output logic [2:0]   line_count,
  input  logic         line_pop,
  output logic [511:0] line_data
);

  // Four line buffers cover the five cycles from a line's first read to the
  // egress taking it, at the 3 lines in 5 beats of alternating headers.
  localparam int REQUESTS = 16;
  localparam int LINES    = 4;

  // ==========================================================================
  // Read requests
  // ==========================================================================

  logic [12:0] request [REQUESTS];
  logic [4:0]  request_write_ptr;
  logic [4:0]  request_read_ptr;
  logic        request_any;
  logic        cur_valid;
  logic        cur_load;
  logic [4:0]  cur_slot;
  logic        cur_line;
  logic        need_upper;
  logic        line_last;
  logic        upper_first;
  logic        upper_second;
  logic        last_first;

  assign request_any = (request_read_ptr != request_write_ptr);
  // The length tests of the header being read are registered with it.
  assign need_upper = cur_line ? upper_second : upper_first;
  assign line_last  = cur_line || last_first;

  always_ff @(posedge clk) begin
    if (request_valid) begin
      request[request_write_ptr[3:0]] <= {request_slot, request_len};
    end
  end

  // ==========================================================================
  // Word reads into the line buffers
  // ==========================================================================

  // Header words alternate between the macros over the whole header stream,
  // so writes and reads both alternate and can share the two macros fully.
  // Word w of slot s is at address s * 2 + w / 2 of macro (w mod 2) xor
  // swap, where swap is the macro of the slot's first word.
  logic         swap [32];
  logic         cur_swap;
  logic [12:0]  next_request;
  logic         got [2];
  logic         want_half [2];
  logic         read_half [2];
  logic         want [2];
  logic         read [2];
  logic         write_port [2];
  logic         line_issued;
  logic [1:0]   assemble_ptr;
  logic [1:0]   ready_ptr;
  logic [2:0]   lines_held;
  logic         landed_q;
  logic         read_q [2];
  logic [1:0]   read_ptr_q [2];
  logic         read_swap_q [2];
  logic [255:0] buffer_word [LINES][2];
  logic         buffer_room;

  // The header being read sits in registers, swap bit included, so the
  // macro inputs do not wait for the request queue and the swap table.
  assign next_request = request[request_read_ptr[3:0]];
  assign cur_load     = request_any && (!cur_valid || (line_issued && line_last));

  always_ff @(posedge clk) begin
    if (cur_load) begin
      cur_slot     <= next_request[12:8];
      cur_swap     <= swap[next_request[12:8]];
      upper_first  <= (next_request[7:0] > 8'd32);
      upper_second <= (next_request[7:0] > 8'd96);
      last_first   <= (next_request[7:0] <= 8'd64);
    end
  end

  assign want_half[0] = cur_valid && buffer_room && !got[0];
  assign want_half[1] = cur_valid && buffer_room && need_upper && !got[1];
  assign want[0]      = cur_swap ? want_half[1] : want_half[0];
  assign want[1]      = cur_swap ? want_half[0] : want_half[1];
  assign read_half[0] = cur_swap ? read[1] : read[0];
  assign read_half[1] = cur_swap ? read[0] : read[1];

  assign line_issued = cur_valid && buffer_room &&
                       (got[0] || read_half[0]) && (got[1] || read_half[1] || !need_upper);

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  logic         buffer_valid;
  logic         buffer_aged;
  logic         buffer_macro;
  logic [5:0]   buffer_addr;
  logic [255:0] buffer_data;
  logic         new_macro;
  logic [5:0]   new_addr;
  logic         write_from_buffer;
  logic         write_new;
  logic         load_buffer;

  assign new_macro = a_hdr_macro;

  always_ff @(posedge clk) begin
    if (a_hdr_write && (a_hdr_word == 2'd0)) begin
      swap[a_stage_slot] <= a_hdr_macro;
    end
  end
  assign new_addr  = {a_stage_slot, a_hdr_word[1]};

  // Each cycle writes the word whose macro the read does not want. The
  // buffered word may be passed over once, so it waits at most two cycles,
  // well before a read of its line can be requested.
  always_comb begin
    write_from_buffer = 1'b0;
    write_new         = 1'b0;
    load_buffer       = 1'b0;
    if (buffer_valid && a_hdr_write) begin
      if (buffer_macro == new_macro) begin
        write_from_buffer = 1'b1;
        load_buffer       = 1'b1;
      end else if (!buffer_aged && want[buffer_macro] && !want[new_macro]) begin
        write_new = 1'b1;
      end else if (want[0] || want[1]) begin
        write_from_buffer = 1'b1;
        load_buffer       = 1'b1;
      end else begin
        write_from_buffer = 1'b1;
        write_new         = 1'b1;
      end
    end else if (buffer_valid) begin
      write_from_buffer = buffer_aged || !want[buffer_macro];
    end else if (a_hdr_write) begin
      load_buffer = want[new_macro];
      write_new   = !want[new_macro];
    end
    for (int m = 0; m < 2; m++) begin
      write_port[m] = (write_from_buffer && (buffer_macro == 1'(m))) ||
                      (write_new && (new_macro == 1'(m)));
      read[m]       = want[m] && !write_port[m];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_aged  <= 1'b0;
    end else begin
      buffer_valid <= load_buffer || (buffer_valid && !write_from_buffer);
      buffer_aged  <= !load_buffer && buffer_valid && !write_from_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (load_buffer) begin
      buffer_macro <= new_macro;
      buffer_addr  <= new_addr;
      buffer_data  <= a_data;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [255:0] macro_read [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic         buffer_here;
    logic [5:0]   addr;
    logic [255:0] wr_data;

    // A macro that holds the buffered word's bank is written from the buffer
    // whenever it is written, so the data select comes from flip-flops.
    assign buffer_here = buffer_valid && (buffer_macro == 1'(bank));
    assign addr        = read[bank] ? {cur_slot, cur_line} :
                         (buffer_here ? buffer_addr : new_addr);
    assign wr_data     = buffer_here ? buffer_data : a_data;

    rxc_ram_64x256 u_stage (
      .clk     (clk),
      .enable  (read[bank] || write_port[bank]),
      .write   (write_port[bank]),
      .addr    (addr),
      .wr_data (wr_data),
      .rd_data (macro_read[bank])
    );
  end

  // ==========================================================================
  // Line state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_write_ptr <= '0;
      request_read_ptr  <= '0;
      cur_valid         <= 1'b0;
      cur_line          <= 1'b0;
      got[0]            <= 1'b0;
      got[1]            <= 1'b0;
      assemble_ptr      <= '0;
      ready_ptr         <= '0;
      lines_held        <= '0;
      buffer_room       <= 1'b1;
      landed_q          <= 1'b0;
      read_q[0]         <= 1'b0;
      read_q[1]         <= 1'b0;
      line_count        <= '0;
    end else begin
      request_write_ptr <= request_write_ptr + 5'(request_valid);
      request_read_ptr  <= request_read_ptr + 5'(cur_load);
      if (cur_load) begin
        cur_valid <= 1'b1;
      end else if (line_issued && line_last) begin
        cur_valid <= 1'b0;
      end
      if (line_issued) begin
        got[0]       <= 1'b0;
        got[1]       <= 1'b0;
        assemble_ptr <= assemble_ptr + 2'd1;
        cur_line     <= !line_last;

      end else begin
        got[0] <= got[0] || read_half[0];
        got[1] <= got[1] || read_half[1];
      end
      if (line_pop) begin
        ready_ptr <= ready_ptr + 2'd1;
      end
      lines_held  <= lines_held + 3'(line_issued) - 3'(line_pop);
      buffer_room <= ((lines_held + 3'(line_issued) - 3'(line_pop)) != 3'(LINES));
      landed_q   <= line_issued;
      read_q[0]  <= read[0];
      read_q[1]  <= read[1];
      line_count <= line_count + 3'(landed_q) - 3'(line_pop);
    end
  end

  // Each half of the line buffers has its own copy of the pointer and the
  // swap bit, which select its macro and its entry.
  logic         half_load [2];
  logic [255:0] half_data [2];

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign half_load[half] = read_swap_q[half] ? read_q[half ^ 1] : read_q[half];
    assign half_data[half] = read_swap_q[half] ? macro_read[half ^ 1] : macro_read[half];
  end

  always_ff @(posedge clk) begin
    read_ptr_q[0]  <= assemble_ptr;
    read_ptr_q[1]  <= assemble_ptr;
    read_swap_q[0] <= cur_swap;
    read_swap_q[1] <= cur_swap;
    for (int h = 0; h < 2; h++) begin
      if (half_load[h]) begin
        buffer_word[read_ptr_q[h]][h] <= half_data[h];
      end
    end
  end

  assign line_data = {buffer_word[ready_ptr][1], buffer_word[ready_ptr][0]};

endmodule
