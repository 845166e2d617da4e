// ============================================================================
// rxc_page_queue.sv
// Eight prefetched free pages in flip-flops
// ============================================================================

module rxc_page_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  input  logic         page_valid,
  output logic         page_ready,
  input  logic [51:0]  page_addr,
  output logic [3:0]   page_count,
  output logic [3:0]   pages_held,

  input  logic         pop,
  output logic [51:0]  head_page,
  output logic [51:0]  second_page,
  output logic         page_write
);

  // ==========================================================================
  // Port
  // ==========================================================================

  // A page is registered before it enters the queue. It counts as held from
  // its handshake on, so page_ready and page_count agree at every edge; the
  // handshake only selects between counts prepared from flip-flops.
  logic        take;
  logic        take_q;
  logic [51:0] addr_q;
  logic [3:0]  held;
  logic [3:0]  held_base;
  logic [3:0]  held_next;
  logic        ready_next;
  logic        ready_port;
  logic        ready_q;
  logic [3:0]  count_port;

  assign take       = page_valid && ready_q;
  assign held_base  = held - 4'(pop);
  assign held_next  = take ? held_base + 4'd1 : held_base;
  assign ready_next = take ? (held_base < 4'd7) : (held_base < 4'd8);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_port <= 1'b0;
      ready_q    <= 1'b0;
      count_port <= '0;
      held       <= '0;
    end else begin
      ready_port <= ready_next;
      ready_q    <= ready_next;
      count_port <= held_next;
      held       <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= page_addr;
  end

  assign page_ready = ready_port;
  assign page_count = count_port;
  assign pages_held = held;

  // ==========================================================================
  // Queue
  // ==========================================================================

  logic [51:0] entry [8];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [3:0]  count;
  logic [3:0]  count_next;

  assign count_next = count + 4'(take_q) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q    <= 1'b0;
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      take_q <= take;
      if (take_q) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count  <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_q) begin
      entry[write_ptr] <= addr_q;
    end
  end

  assign head_page   = entry[read_ptr];
  assign second_page = entry[read_ptr + 3'd1];

  assign page_write = take_q;

endmodule
