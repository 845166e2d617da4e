// ============================================================================
// rxc_group_merge.sv
// Four slices' writes onto two AXI4 write masters
// ============================================================================

module rxc_group_merge #(
  parameter bit GROUP = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // Slices of the group
  input  logic [3:0]           slice_wr_valid,
  output logic [3:0]           slice_wr_ready,
  output logic [3:0]           slice_wr_master,
  input  logic [3:0][57:0]     slice_wr_addr,
  input  logic [3:0][511:0]    slice_wr_data,
  input  logic [3:0][63:0]     slice_wr_strb,
  output logic [3:0][1:0]      slice_wr_ack,
  output logic [3:0][1:0]      slice_wr_err,

  // Masters
  output logic [1:0]           m_awvalid,
  input  logic [1:0]           m_awready,
  output logic [1:0][63:0]     m_awaddr,
  output logic [1:0][7:0]      m_awlen,
  output logic [1:0][2:0]      m_awsize,
  output logic [1:0][1:0]      m_awburst,
  output logic [1:0][2:0]      m_awid,
  output logic [1:0]           m_wvalid,
  input  logic [1:0]           m_wready,
  output logic [1:0][511:0]    m_wdata,
  output logic [1:0][63:0]     m_wstrb,
  output logic [1:0]           m_wlast,
  input  logic [1:0]           m_bvalid,
  output logic [1:0]           m_bready,
  input  logic [1:0][2:0]      m_bid,
  input  logic [1:0][1:0]      m_bresp
);

  localparam int SLICES     = 4;
  localparam int WRITE_BITS = 2 + 58 + 64 + 512;
  localparam int GATE_BITS  = 64;
  localparam int GATES      = (WRITE_BITS + GATE_BITS - 1) / GATE_BITS;
  localparam int PART_BITS  = 32;
  localparam int PARTS      = (WRITE_BITS + PART_BITS - 1) / PART_BITS;
  localparam int AW_LOW     = 512 + 64;

  // --------------------------------------------------------------------------
  // Allocator
  // --------------------------------------------------------------------------

  // The grants are formed one cycle ahead and registered, so wr_master and
  // the selects of the 636-bit multiplexers come from flip-flops. A grant
  // goes to a slice that requests in the cycle before, on the expectation
  // that it still holds a write in the cycle of the grant.
  logic [1:0][SLICES-1:0]        grant;
  logic [1:0]                    room;
  logic [1:0]                    room_copy;
  logic [SLICES-1:0]             first_grant;
  logic [SLICES-1:0]             second_grant;
  logic                          first_master;
  logic                          passed;
  logic [SLICES-1:0]             pointer;
  logic [SLICES-1:0]             resume;

  // Outcome of the grants held in this cycle. A granted slice is counted as
  // holding its write, which keeps the slices' valid out of the pointer.
  // Only a slice whose write was taken in the cycle before can be granted
  // without one.
  logic first_room;
  logic second_room;
  logic first_withdrawn;
  logic second_taken;

  assign first_room      = first_master ? room_copy[1] : room_copy[0];
  assign second_room     = first_master ? room_copy[0] : room_copy[1];
  assign first_withdrawn = (|first_grant) & ~first_room;
  assign second_taken    = (|second_grant) & second_room;

  // The round of the next grants starts at the pointer as it stands after
  // this cycle's writes. It stays at a first grant that met a full queue,
  // so that slice keeps its turn, and else moves past the last write taken.
  // A slice that was taken while the first grant's slice was withdrawn has
  // had its turn, so the round resumes past it once that slice is served.
  localparam int STARTS = 3;

  logic                           passed_next;
  logic [SLICES-1:0]              start_taken;
  logic [STARTS-1:0][SLICES-1:0]  start;
  logic [STARTS-1:0]              start_chosen;
  logic [SLICES-1:0]              pointer_next;
  logic [SLICES-1:0]              resume_next;

  assign passed_next = first_withdrawn & (passed | second_taken);

  // Start once the first grant's write is taken, or with no grant held
  assign start_taken = ~(|first_grant) ? pointer :
                       passed          ? resume  :
                                         {first_grant[SLICES-2:0], first_grant[SLICES-1]};

  assign start[0] = first_grant;
  assign start[1] = {second_grant[SLICES-2:0], second_grant[SLICES-1]};
  assign start[2] = start_taken;

  assign start_chosen[0] = first_withdrawn;
  assign start_chosen[1] = ~first_withdrawn & second_taken;
  assign start_chosen[2] = ~first_withdrawn & ~second_taken;

  always_comb begin
    pointer_next = '0;
    for (int c = 0; c < STARTS; c++) begin
      pointer_next = pointer_next | (start[c] & {SLICES{start_chosen[c]}});
    end
  end

  assign resume_next = (first_withdrawn & second_taken) ? start[1] : resume;

  // Slices ahead of each slice in the round from the next pointer. The
  // pointer comes from registers and the room alone, so the requests meet
  // the grants only in the last few gates, through these masks.
  (* keep *) logic [SLICES-1:0][SLICES-2:0] ahead_mask;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      for (int i = 0; i < SLICES - 1; i++) begin
        ahead_mask[k][i] = 1'b0;
        for (int from = 0; from < SLICES; from++) begin
          if (((k + 1 + i - from + SLICES) % SLICES) < ((k - from + SLICES) % SLICES)) begin
            ahead_mask[k][i] = ahead_mask[k][i] | pointer_next[from];
          end
        end
      end
    end
  end

  // First and second request of the round
  logic [SLICES-1:0] ahead_any;
  logic [SLICES-1:0] ahead_two;
  logic [SLICES-1:0] first;
  logic [SLICES-1:0] second;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      logic [SLICES-2:0] ahead;

      for (int i = 0; i < SLICES - 1; i++) begin
        ahead[i] = ahead_mask[k][i] & slice_wr_valid[(k + 1 + i) % SLICES];
      end
      ahead_any[k] = |ahead;
      ahead_two[k] = (ahead[0] & ahead[1]) | (ahead[0] & ahead[2]) | (ahead[1] & ahead[2]);

      first[k]  = slice_wr_valid[k] & ~ahead_any[k];
      second[k] = slice_wr_valid[k] & ahead_any[k] & ~ahead_two[k];
    end
  end

  // A master that has room and holds no grant in this cycle keeps its room
  // in the next, whatever the host does
  logic [1:0] room_sure;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      room_sure[m] = room_copy[m] & ~(|grant[m]);
    end
  end

  // Each master has its own candidate, the first or the second requester.
  // The first goes to a master that is sure to have room, and else to the
  // master that is expected to have room when the grant arrives, and the
  // second to the other. The room of the next cycle follows the ready pins,
  // which the allocator must not read, so it is guessed from registers: a
  // master with room now and one cycle before is taken to keep it, and
  // else the room of one cycle before is taken to repeat, which holds for a
  // master that is held, always ready or ready on alternate cycles. Where
  // the guess does not tell the masters apart, the first alternates between
  // them every cycle, so a slice alone uses both. The candidate is granted
  // whatever its master's queue holds, since the queue sees a handshake
  // only one cycle after it. wr_ready gates the grant with the queue's
  // room, so a grant that meets a full queue is withdrawn and the slice
  // keeps its write.
  logic                   lead;
  logic [1:0]             room_before;
  logic [1:0]             room_kept;
  logic                   first_to_one;
  logic [SLICES-1:0]      second_granted;
  logic [1:0][SLICES-1:0] grant_next;
  logic                   any_request;
  logic                   two_requests;
  logic [1:0]             grant_any;

  assign room_kept    = room_copy & room_before;
  assign first_to_one = (room_sure[0] ^ room_sure[1])     ? room_sure[1]   :
                        (room_kept[0] ^ room_kept[1])     ? room_kept[1]   :
                        (room_before[0] ^ room_before[1]) ? room_before[1] :
                                                            lead;

  // A first grant's slice that was withdrawn while another slice's write
  // was taken is granted alone until it is served. A guess that is wrong in
  // step with the host readies then lets at most one write pass it, and it
  // is served at the latest in the cycle after the next one in which a
  // master has room. The other master can then run out of writes for one
  // cycle, also right after the host releases a group that it held full.
  assign second_granted = second & {SLICES{~passed_next}};

  // Each master's grant as one term of the requests, with its choice of
  // the first or second requester taken from registers beforehand
  (* keep *) logic [1:0] take_first;
  (* keep *) logic [1:0] take_second;

  assign take_first  = {first_to_one, ~first_to_one};
  assign take_second = {~first_to_one, first_to_one} & {2{~passed_next}};

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < SLICES; k++) begin
        grant_next[m][k] = slice_wr_valid[k] &
                           ((take_first[m] & ~ahead_any[k]) |
                            (take_second[m] & ahead_any[k] & ~ahead_two[k]));
      end
    end
  end

  // Whether each master gets a grant. The count of requests gives it with
  // less depth than the grants, for the entry load enables.
  assign any_request  = |slice_wr_valid;
  assign two_requests = ((slice_wr_valid[0] & (|slice_wr_valid[3:1])) |
                         (slice_wr_valid[1] & (|slice_wr_valid[3:2])) |
                         (slice_wr_valid[2] & slice_wr_valid[3])) & ~passed_next;
  assign grant_any[0] = first_to_one ? two_requests : any_request;
  assign grant_any[1] = first_to_one ? any_request : two_requests;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead         <= 1'b0;
      room_before  <= '0;
      first_master <= 1'b0;
      passed       <= 1'b0;
      pointer      <= 4'b0001;
      resume       <= 4'b0001;
      grant        <= '0;
      first_grant  <= '0;
      second_grant <= '0;
    end else begin
      lead         <= ~lead;
      room_before  <= room_copy;
      first_master <= first_to_one;
      passed       <= passed_next;
      pointer      <= pointer_next;
      resume       <= resume_next;
      grant        <= grant_next;
      first_grant  <= first;
      second_grant <= second_granted;
    end
  end

  // Each bank of 64 bits has its own copy of the grants, so that no
  // flip-flop drives more than 64 selects. The keep stops synthesis from
  // merging the copies back into one register.
  (* keep *) logic [1:0][GATES-1:0][SLICES-1:0] grant_copy;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      for (int g = 0; g < GATES; g++) begin
        if (!rst_n) begin
          grant_copy[m][g] <= '0;
        end else begin
          grant_copy[m][g] <= grant_next[m];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      slice_wr_ready[k] = (grant[0][k] & room[0]) | (grant[1][k] & room[1]);
    end
  end

  assign slice_wr_master = grant[1];

  // --------------------------------------------------------------------------
  // Master queues
  // --------------------------------------------------------------------------

  // One AND-OR level from the slices' write registers to each master, each
  // bank selected by its own grant copy
  logic [SLICES-1:0][WRITE_BITS-1:0] offered;
  logic [1:0][WRITE_BITS-1:0]        selected;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      offered[k] = {k[1:0], slice_wr_addr[k], slice_wr_strb[k], slice_wr_data[k]};
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int b = 0; b < WRITE_BITS; b++) begin
        selected[m][b] = 1'b0;
        for (int k = 0; k < SLICES; k++) begin
          selected[m][b] = selected[m][b] | (grant_copy[m][b / GATE_BITS][k] & offered[k][b]);
        end
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : gen_master

    // Each host ready lands in the selects of its channel's multiplexers
    // between the two entries, with one multiplexer in front: a copy for
    // every 32 bits of the port, which takes both polarities of its select,
    // and one for the queue's state. A select moves on to the next entry in
    // the cycle after a handshake. The rest of the queue reads the handshake
    // from registers: a channel still waits while its select keeps the value
    // that it takes without a handshake, which aw_hold and w_hold record.
    (* keep *) logic [PARTS-1:0] select;
    (* keep *) logic             aw_select;
    (* keep *) logic             w_select;
    logic [1:0] aw_hold;
    logic [1:0] w_hold;
    logic [1:0] aw_full;
    logic [1:0] w_full;

    // The allocator reads its own copy of the room, built from copies of
    // the full flags, so that it adds no load to the room that drives
    // wr_ready and the clock gate enables. The keep holds the copies apart.
    (* keep *) logic [1:0] aw_full_copy;
    (* keep *) logic [1:0] w_full_copy;

    logic       shown;
    logic       present;
    logic       head;
    logic       write_pointer;
    logic [1:0] entry_load;

    logic aw_wait;
    logic w_wait;
    logic aw_valid;
    logic w_valid;
    logic target;
    logic head_now;
    logic target_next;
    logic aw_stay;
    logic w_stay;
    logic aw_select_next;
    logic w_select_next;
    logic taken;
    logic present_next;
    logic write_pointer_next;

    // A channel waits when its write was offered and not taken. The next
    // write is offered on both channels once neither waits, from the entry
    // after the one last offered.
    assign aw_wait  = (aw_hold[1] & aw_select) | (aw_hold[0] & ~aw_select);
    assign w_wait   = (w_hold[1] & w_select) | (w_hold[0] & ~w_select);
    assign aw_valid = aw_wait | (~w_wait & present);
    assign w_valid  = w_wait | (~aw_wait & present);
    assign target   = head ^ shown;
    assign head_now = (aw_wait | w_wait) ? head : target;

    // Both entries are held while a write waits and the next one is present
    assign room[m]      = ~((aw_full[1] & aw_select) | (aw_full[0] & ~aw_select) |
                            (w_full[1] & w_select) | (w_full[0] & ~w_select));
    assign room_copy[m] = ~((aw_full_copy[1] & aw_select) | (aw_full_copy[0] & ~aw_select) |
                            (w_full_copy[1] & w_select) | (w_full_copy[0] & ~w_select));

    assign taken              = (|(grant[m] & slice_wr_valid)) & room[m];
    assign present_next       = (present & (aw_wait | w_wait)) | taken;
    assign write_pointer_next = write_pointer ^ taken;

    // Select for the next cycle: the entry after the one offered once the
    // channel's write is taken, the same entry while it waits
    assign target_next = rst_n & (head_now ^ (aw_valid | w_valid));
    assign aw_stay     = rst_n & (aw_valid ? head_now : target_next);
    assign w_stay      = rst_n & (w_valid ? head_now : target_next);

    // The ready pins meet this multiplexer and no other logic. The reset
    // stays on the selects' other inputs: without it global placement put
    // the port multiplexers worse, and global routing overflowed by 2,039
    // tracks against 973 with it.
    assign aw_select_next = m_awready[m] ? target_next : aw_stay;
    assign w_select_next  = m_wready[m] ? target_next : w_stay;

    always_ff @(posedge clk) begin
      aw_select <= aw_select_next;
      w_select  <= w_select_next;
      for (int p = 0; p < PARTS; p++) begin
        select[p] <= (p * PART_BITS >= AW_LOW) ? aw_select_next : w_select_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        aw_hold       <= '0;
        w_hold        <= '0;
        aw_full       <= '0;
        w_full        <= '0;
        aw_full_copy  <= '0;
        w_full_copy   <= '0;
        shown         <= 1'b0;
        present       <= 1'b0;
        head          <= 1'b0;
        write_pointer <= 1'b0;
        entry_load    <= '0;
      end else begin
        aw_hold       <= {aw_valid & aw_stay, aw_valid & ~aw_stay};
        w_hold        <= {w_valid & w_stay, w_valid & ~w_stay};
        aw_full       <= {present_next & aw_valid & aw_stay, present_next & aw_valid & ~aw_stay};
        w_full        <= {present_next & w_valid & w_stay, present_next & w_valid & ~w_stay};
        aw_full_copy  <= {present_next & aw_valid & aw_stay, present_next & aw_valid & ~aw_stay};
        w_full_copy   <= {present_next & w_valid & w_stay, present_next & w_valid & ~w_stay};
        shown         <= aw_valid | w_valid;
        present       <= present_next;
        head          <= head_now;
        write_pointer <= write_pointer_next;
        entry_load[0] <= ~write_pointer_next & grant_any[m];
        entry_load[1] <= write_pointer_next & grant_any[m];
      end
    end

    // Entries, each bank loaded through its own clock gate at the write
    // pointer while a grant is held and the queue has room
    logic [1:0][WRITE_BITS-1:0] entry;
    logic [WRITE_BITS-1:0]      out_write;

    for (genvar e = 0; e < 2; e++) begin : gen_entry
      for (genvar g = 0; g < GATES; g++) begin : gen_bank
        localparam int LOW  = g * GATE_BITS;
        localparam int HIGH = (LOW + GATE_BITS > WRITE_BITS) ? WRITE_BITS - 1 : LOW + GATE_BITS - 1;

        logic            bank_clk;
        logic [HIGH:LOW] bank;

        rxc_clock_gate u_gate (
          .clk         (clk),
          .enable      (entry_load[e] & room[m]),
          .test_enable (test_mode),
          .gclk        (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
          bank <= selected[m][HIGH:LOW];
        end

        assign entry[e][HIGH:LOW] = bank;
      end
    end

    // Port multiplexers, AW in the top 60 bits
    for (genvar p = 0; p < PARTS; p++) begin : gen_port
      localparam int LOW  = p * PART_BITS;
      localparam int HIGH = (LOW + PART_BITS > WRITE_BITS) ? WRITE_BITS - 1 : LOW + PART_BITS - 1;

      assign out_write[HIGH:LOW] = select[p] ? entry[1][HIGH:LOW] : entry[0][HIGH:LOW];
    end

    assign m_awvalid[m] = aw_valid & rst_n;
    assign m_wvalid[m]  = w_valid & rst_n;
    assign m_awid[m]    = {GROUP, out_write[WRITE_BITS-1 -: 2]};
    assign m_awaddr[m]  = {out_write[WRITE_BITS-3 -: 58], 6'b0};
    assign m_wstrb[m]   = out_write[575:512];
    assign m_wdata[m]   = out_write[511:0];
    assign m_awlen[m]   = 8'd0;
    assign m_awsize[m]  = 3'd6;
    assign m_awburst[m] = 2'd1;
    assign m_wlast[m]   = 1'b1;

  end

  // --------------------------------------------------------------------------
  // Write responses
  // --------------------------------------------------------------------------

  logic [1:0] bready_q;
  logic [1:0] response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= '0;
    end else begin
      bready_q <= '1;
    end
  end

  assign m_bready = bready_q & {2{rst_n}};
  assign response = m_bvalid & m_bready;

  // The low two bits of bid name the slice within the group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_wr_ack <= '0;
      slice_wr_err <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        for (int m = 0; m < 2; m++) begin
          slice_wr_ack[k][m] <= response[m] & (m_bid[m][1:0] == k[1:0]);
          slice_wr_err[k][m] <= response[m] & (m_bid[m][1:0] == k[1:0]) & m_bresp[m][1];
        end
      end
    end
  end

endmodule
