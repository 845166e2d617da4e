// ============================================================================
// rxc_page_dist.sv
// Free pages of one ring to the group's slices
// ============================================================================

module rxc_page_dist (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // Page link
  input  logic                page_valid,
  output logic                page_ready,
  input  logic [63:0]         page_addr,

  // Slices of the group
  output logic [3:0]          slice_page_valid,
  input  logic [3:0]          slice_page_ready,
  output logic [51:0]         slice_page_addr,
  input  logic [3:0][3:0]     slice_page_count
);

  localparam int SLICES = 4;

  // --------------------------------------------------------------------------
  // Target slice
  // --------------------------------------------------------------------------

  // The slices' counts come from registers beside each slice and are
  // registered here again, so each count is two cycles old. A page is
  // offered only while no other is on offer and none was taken in the two
  // cycles before, so the registered counts already show every page that a
  // slice has taken whenever a target is chosen. This gives at most one
  // page every four cycles.
  logic [SLICES-1:0]      offer_valid;
  logic [SLICES-1:0][3:0] count_q;
  logic [1:0]             taken_q;
  logic [SLICES-1:0]      open;
  logic [SLICES-1:0]      target;

  always_ff @(posedge clk) begin
    count_q <= slice_page_count;
  end

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      open[k] = count_q[k] < 4'd8;
    end
  end

  // Fewest pages, lowest index on a tie
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      target[k] = open[k];
      for (int j = 0; j < SLICES; j++) begin
        if (j < k) begin
          target[k] = target[k] & (~open[j] | (count_q[k] < count_q[j]));
        end else if (j > k) begin
          target[k] = target[k] & (~open[j] | (count_q[k] <= count_q[j]));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Offer to the slice
  // --------------------------------------------------------------------------

  logic [1:0]       entry_valid;
  logic [1:0][51:0] entry_addr;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       read_select;
  logic [1:0]       entry_load;
  logic             head_valid;
  logic             offer_taken;
  logic             move;

  assign head_valid  = entry_valid[read_pointer];
  assign offer_taken = |(offer_valid & slice_page_ready);
  assign move        = head_valid & ~(|offer_valid) & ~(|taken_q) & (|open);

  // The page on offer stays at the head of the queue until a slice takes
  // it, and the address goes to the slices straight from that entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= '0;
    end else if (move) begin
      offer_valid <= target;
    end else if (offer_taken) begin
      offer_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= '0;
    end else begin
      taken_q <= {taken_q[0], offer_taken};
    end
  end

  assign slice_page_addr = ({52{read_select[0]}} & entry_addr[0]) | ({52{read_select[1]}} & entry_addr[1]);

  assign slice_page_valid = offer_valid;

  // Bits 11 to 0 of a page address are ignored
  logic unused_page_offset;

  assign unused_page_offset = ^page_addr[11:0];

  // --------------------------------------------------------------------------
  // Input queue
  // --------------------------------------------------------------------------

  // Two entries let the registered page_ready take pages back to back. The
  // free entry at the write pointer loads the link's address on every
  // cycle, so no enable depends on the link's valid or on the offer.
  logic       ready_q;
  logic       push;
  logic [1:0] queue_count;

  assign page_ready  = ready_q & rst_n;
  assign push        = page_valid & page_ready;
  assign queue_count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};

  logic [1:0] entry_valid_next;
  logic       write_pointer_next;
  logic       read_pointer_next;

  always_comb begin
    entry_valid_next = entry_valid;
    if (push) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
    if (offer_taken) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    write_pointer_next = write_pointer ^ push;
    read_pointer_next  = read_pointer ^ offer_taken;
  end

  // The entries' clock gates and the read select take registered copies of
  // the queue state, so the flags of the handshake drive few loads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      read_select   <= 2'b01;
      entry_load    <= 2'b01;
    end else begin
      entry_valid   <= entry_valid_next;
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
      read_select   <= {read_pointer_next, ~read_pointer_next};
      entry_load[0] <= ~entry_valid_next[0] & ~write_pointer_next;
      entry_load[1] <= ~entry_valid_next[1] & write_pointer_next;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : gen_entry
    logic entry_clk;

    rxc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_addr[e] <= page_addr[63:12];
    end
  end

  // Ready only while the slices have room for every page already inside,
  // counting the one that may be taken in this cycle. The link then stops
  // when all four slices hold eight pages, and no page waits here without
  // a place. The page on offer is still in the queue, and a page taken in
  // either of the two cycles before is in no registered count yet, so all
  // of them count against the limit. A slice that opens a page shows it
  // late, which only holds the link back.
  logic [5:0] count_sum;
  logic [5:0] counted;
  logic [5:0] limit;

  // The sum is registered with the counts, so it is of the same cycle
  always_comb begin
    count_sum = '0;
    for (int k = 0; k < SLICES; k++) begin
      count_sum = count_sum + {2'd0, slice_page_count[k]};
    end
  end

  always_ff @(posedge clk) begin
    counted <= count_sum;
  end

  assign limit = 6'd31 - {4'd0, queue_count} - {5'd0, taken_q[0]} - {5'd0, taken_q[1]};

  // The link's valid arrives late, so it only chooses between the results
  // for a page taken and for none
  logic ready_if_push;
  logic ready_if_idle;

  assign ready_if_push = (queue_count + 2'd1 - {1'b0, offer_taken} < 2'd2) & (counted < limit);
  assign ready_if_idle = (queue_count - {1'b0, offer_taken} < 2'd2) & (counted <= limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= push ? ready_if_push : ready_if_idle;
    end
  end

endmodule
