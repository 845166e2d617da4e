// ============================================================================
// rxc_page_queue.sv
// Eight prefetched free pages in flip-flops
// ============================================================================

module rxc_page_queue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         page_valid,
  output logic         page_ready,
  input  logic [51:0]  page_addr,
  output logic [3:0]   page_count,

  input  logic         pop,
  output logic [51:0]  head_page,
  output logic [51:0]  second_page,
  output logic         page_ok
);

  logic [51:0] entry [8];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [3:0]  count;
  logic        ready_q;
  logic        take;
  logic [3:0]  count_next;
  logic        four_q;
  logic        five_q;

  assign take       = page_valid && page_ready;
  assign count_next = count + 4'(take) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      ready_q   <= 1'b0;
      four_q    <= 1'b0;
      five_q    <= 1'b0;
    end else begin
      if (take) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count   <= count_next;
      ready_q <= (count_next < 4'd8);
      four_q  <= (count_next >= 4'd4);
      five_q  <= (count_next >= 4'd5);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      entry[write_ptr] <= page_addr;
    end
  end

  assign page_ready  = ready_q;
  assign page_count  = count;
  assign head_page   = entry[read_ptr];
  assign second_page = entry[read_ptr + 3'd1];

  // A pop decided last cycle is applied this cycle and is not yet in count.
  assign page_ok = pop ? five_q : four_q;

endmodule
