// ============================================================================
// rxc_page_dist.sv
// Free pages of one ring to the group's slices
// ============================================================================

module rxc_page_dist (
  input  logic                clk,
  input  logic                rst_n,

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

  // A page on offer is counted with its slice until page_count shows it,
  // which is the cycle after the slice takes it.
  logic [SLICES-1:0]      offer_valid;
  logic [SLICES-1:0][3:0] effective;
  logic [SLICES-1:0]      open;
  logic [SLICES-1:0]      target;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      effective[k] = slice_page_count[k] + {3'd0, offer_valid[k]};
      open[k]      = effective[k] < 4'd8;
    end
  end

  // Fewest pages, lowest index on a tie
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      target[k] = open[k];
      for (int j = 0; j < SLICES; j++) begin
        if (j < k) begin
          target[k] = target[k] & (~open[j] | (effective[k] < effective[j]));
        end else if (j > k) begin
          target[k] = target[k] & (~open[j] | (effective[k] <= effective[j]));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Offer to the slice
  // --------------------------------------------------------------------------

  logic [1:0]        queue_valid;
  logic [1:0][51:0]  queue_addr;
  logic              offer_taken;
  logic              offer_free;
  logic              move;

  assign offer_taken = |(offer_valid & slice_page_ready);
  assign offer_free  = ~(|offer_valid) | offer_taken;
  assign move        = queue_valid[0] & offer_free & (|target);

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
    if (move) begin
      slice_page_addr <= queue_addr[0];
    end
  end

  assign slice_page_valid = offer_valid;

  // Bits 11 to 0 of a page address are ignored
  logic unused_page_offset;

  assign unused_page_offset = ^page_addr[11:0];

  // --------------------------------------------------------------------------
  // Input queue
  // --------------------------------------------------------------------------

  // Two entries let the registered page_ready take a page every cycle
  logic       ready_q;
  logic       push;
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;

  assign page_ready       = ready_q & rst_n;
  assign push             = page_valid & page_ready;
  assign queue_count      = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]};
  assign queue_count_next = queue_count + {1'b0, push} - {1'b0, move};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      case (queue_count_next)
        2'd0:    queue_valid <= 2'b00;
        2'd1:    queue_valid <= 2'b01;
        default: queue_valid <= 2'b11;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      queue_addr[0] <= queue_valid[1] ? queue_addr[1] : page_addr[63:12];
    end else if (!queue_valid[0]) begin
      queue_addr[0] <= page_addr[63:12];
    end
  end

  always_ff @(posedge clk) begin
    if (move || !queue_valid[1]) begin
      queue_addr[1] <= page_addr[63:12];
    end
  end

  // Ready only while the slices have room for every page already inside,
  // counting the one that may be taken in this cycle. The link then stops
  // when all four slices hold eight pages, and no page waits here without
  // a place.
  logic [5:0] held_pages;
  logic       room;

  always_comb begin
    held_pages = {4'd0, queue_count};
    for (int k = 0; k < SLICES; k++) begin
      held_pages = held_pages + {2'd0, effective[k]};
    end
  end

  // The link's valid arrives late, so it only selects between two limits
  assign room = push ? (held_pages < 6'd31) : (held_pages < 6'd32);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (queue_count_next < 2'd2) & room;
    end
  end

endmodule
