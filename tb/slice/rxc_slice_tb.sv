// ============================================================================
// rxc_slice_tb.sv
// Self-checking testbench of the receive slice
// ============================================================================

module rxc_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int REASON_FULL     = 0;
  localparam int REASON_SEGMENTS = 1;
  localparam int REASON_SEQUENCE = 2;
  localparam int REASON_IDLE     = 3;
  localparam int REASON_INIT     = 4;

  localparam int PAGE_TAKEN     = 1;
  localparam int PAGE_COMPLETED = 2;
  localparam int PAGE_ABANDONED = 3;

  localparam int CMD_SEGMENT   = 0;
  localparam int CMD_CLOSE     = 1;
  localparam int CMD_INIT      = 2;
  localparam int CMD_CLOSE_ALL = 3;

  localparam int REG_SEGMENTS     = 0;
  localparam int REG_DROPPED      = 1;
  localparam int REG_SEQUENCE     = 2;
  localparam int REG_WRITE_ERRORS = 3;
  localparam int REG_COMPLETIONS  = 4;
  localparam int REG_PAGES        = 5;
  localparam int REG_FLOW_INIT    = 6;

  localparam int MAX_CYCLES      = 30000;
  localparam int STALL_CYCLES    = 4000;
  localparam int CTL_TIMEOUT     = 3000;
  localparam int MAX_ERRORS      = 40;
  localparam int SHORT_SEGMENTS  = 320;
  localparam int SHORT_WINDOW    = 800;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    bit [31:0] id;
    bit [7:0]  flow;
    bit [7:0]  hdr;
    bit [15:0] len;
    bit [31:0] seq;
    bit [15:0] gap;
    bit [15:0] hold;
    bit [63:0] first_cycle;
    bit [63:0] last_cycle;
  } segment_t;

  typedef struct packed {
    bit [511:0] data;
    bit [63:0]  mask;
    bit [63:0]  last_cycle;
  } line_t;

  typedef struct packed {
    bit [51:0] page;
    bit [12:0] bytes;
    bit [4:0]  segments;
    bit [7:0]  flow;
    bit [2:0]  reason;
    bit        error;
    bit [63:0] cycle;
    bit [31:0] order;
  } completion_t;

  typedef struct packed {
    bit [51:0] page;
    bit        error;
    bit [63:0] due;
  } response_t;

  typedef struct packed {
    bit [2:0]  kind;
    bit [7:0]  flow;
    bit [2:0]  reason;
    segment_t  seg;
  } command_t;

  typedef struct packed {
    bit        write;
    bit [3:0]  addr;
    bit [31:0] wdata;
  } ctl_op_t;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [255:0] in_tdata = '0;
  logic [31:0]  in_tkeep = '0;
  logic [63:0]  in_tuser = '0;
  logic         in_tlast = 1'b0;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic         wr_valid;
  logic         wr_ready = 1'b0;
  logic         wr_master = 1'b0;
  logic [63:6]  wr_addr;
  logic [511:0] wr_data;
  logic [63:0]  wr_strb;
  logic [1:0]   wr_ack = '0;
  logic [1:0]   wr_err = '0;
  logic         cpl_valid;
  logic         cpl_ready = 1'b0;
  logic [127:0] cpl_data;
  logic         page_valid = 1'b0;
  logic         page_ready;
  logic [63:12] page_addr = '0;
  logic [3:0]   page_count;
  logic         ctl_enable = 1'b0;
  logic [63:11] ctl_hdr_base = '0;
  logic [4:0]   ctl_hdr_bits = '0;
  logic [15:0]  ctl_idle_timeout = '0;
  logic         ctl_req = 1'b0;
  logic         ctl_write = 1'b0;
  logic [3:0]   ctl_addr = '0;
  logic [31:0]  ctl_wdata = '0;
  logic         ctl_ack;
  logic [31:0]  ctl_rdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  rxc_slice dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .in_tdata         (in_tdata),
    .in_tkeep         (in_tkeep),
    .in_tuser         (in_tuser),
    .in_tlast         (in_tlast),
    .in_tvalid        (in_tvalid),
    .in_tready        (in_tready),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_master        (wr_master),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_strb          (wr_strb),
    .wr_ack           (wr_ack),
    .wr_err           (wr_err),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .page_valid       (page_valid),
    .page_ready       (page_ready),
    .page_addr        (page_addr),
    .page_count       (page_count),
    .ctl_enable       (ctl_enable),
    .ctl_hdr_base     (ctl_hdr_base),
    .ctl_hdr_bits     (ctl_hdr_bits),
    .ctl_idle_timeout (ctl_idle_timeout),
    .ctl_req          (ctl_req),
    .ctl_write        (ctl_write),
    .ctl_addr         (ctl_addr),
    .ctl_wdata        (ctl_wdata),
    .ctl_ack          (ctl_ack),
    .ctl_rdata        (ctl_rdata),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string           test_name = "workload";
  int              seed = 1;
  real             period_ns = 0.69444;
  int              reset_cycles = 58;

  bit [63:0]       rng_state = 64'h9E37_79B9_7F4A_7C15;

  bit [63:0]       hdr_base = '0;
  int              hdr_width = 20;
  bit [31:0]       ring_high = '0;
  bit [19:0]       ring_step = 20'h9_E377;
  bit [19:0]       ring_offset = '0;

  int              wr_ready_pct = 100;
  int              cpl_ready_pct = 100;
  int              page_rate_pct = 100;
  int              beat_gap_pct = 0;
  int              latency_min [2] = '{4, 10};
  int              latency_max [2] = '{20, 40};
  int              error_per_mille = 0;
  bit              err_noise = 1'b0;
  bit [51:0]       error_page = '0;
  int              error_page_write = -1;
  bit              ring_pause = 1'b0;
  bit [51:0]       slow_page = '1;
  int              slow_cycles = 0;
  int              page_credit = -1;
  bit              hold_until_pop = 1'b0;
  int              cycle_limit = MAX_CYCLES;
  int              short_segments = SHORT_SEGMENTS;
  int              short_window = SHORT_WINDOW;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  bit [63:0]       cycle = '0;
  bit [63:0]       test_start = '0;
  bit [63:0]       release_cycle = '0;
  int              error_count = 0;
  bit              checks_on = 1'b0;
  bit              rst_seen_prev = 1'b0;
  bit              enable_prev = 1'b0;
  bit              finishing = 1'b0;
  bit              verbose = 1'b0;
  int              cycles_in_use = 0;

  // stimulus
  segment_t        seg_q [$];
  segment_t        cur_seg;
  bit              cur_active = 1'b0;
  int              cur_beat = 0;
  int              gap_left = 0;
  bit [31:0]       next_seg_id = 1;
  bit [31:0]       gen_seq [256];
  bit              gen_synced [256];

  // stream measurement
  bit [63:0]       beats_taken = '0;
  bit [63:0]       segment_end_cycle = '0;
  int              taken_gaps [$];
  bit [63:0]       first_beat_cycle = '0;
  bit              any_beat = 1'b0;
  bit [63:0]       last_beat_cycle = '0;
  bit [63:0]       offer_start = '0;
  bit [63:0]       last_activity = '0;
  bit [63:0]       window_start = '0;
  bit [63:0]       window_end = '0;
  bit [63:0]       window_beats = '0;
  bit              ready_watch = 1'b0;
  int              ready_drops = 0;

  // page ring
  int              ring_index = 0;
  bit [51:0]       taken_pages [$];
  int              pop_base = 0;
  int              page_state [bit [51:0]];
  bit [51:0]       hdr_owner [bit [19:0]];
  int              taken_since_reset = 0;
  int              popped_prev = 0;
  int              min_page_count = 8;

  // host memory and expected image
  line_t           host_mem [bit [57:0]];
  line_t           exp_mem [bit [57:0]];
  int              outstanding [bit [51:0]];
  bit              page_err [bit [51:0]];
  int              page_writes [bit [51:0]];
  int              writes_total = 0;

  // write responses
  response_t       resp_q [2][$];
  int              both_acks = 0;
  int              errors_sent = 0;

  // completions
  completion_t     exp_cpl [bit [51:0]];
  completion_t     dut_cpl [bit [51:0]];
  bit              matched [bit [51:0]];
  bit [51:0]       arrival [$];
  int              dut_cpl_count = 0;
  int              close_order = 0;
  int              reason_count [5] = '{0, 0, 0, 0, 0};

  // control port
  ctl_op_t         ctl_q [$];
  bit [31:0]       ctl_results [$];
  int              ctl_posted = 0;
  int              ctl_done = 0;
  bit              ctl_busy = 1'b0;
  bit              refusal_allowed = 1'b0;
  bit [63:0]       ctl_start = '0;
  bit [63:0]       ctl_req_cycle [$];
  bit [63:0]       ctl_ack_cycle [$];

  // reference model
  segment_t        model_q [$];
  command_t        command_q [$];
  bit [51:0]       match_q [$];
  bit              model_hold = 1'b0;
  bit              flow_synced [256];
  bit [31:0]       flow_expected [256];
  bit              flow_open [256];
  bit [51:0]       flow_page [256];
  int              flow_bytes [256];
  int              flow_segs [256];
  int              flow_pages [256];
  bit [63:0]       flow_last_cycle [256];
  bit [63:0]       flow_first_cycle [256];
  int              page_flow [bit [51:0]];
  int              page_flow_index [bit [51:0]];
  bit              model_opened [bit [51:0]];
  int              model_segments = 0;
  int              segments_started = 0;
  int              model_dropped = 0;
  int              model_sequence = 0;
  int              pop_index = 0;

  // directed cases
  string           tests [$];
  int              name_start = 0;
  string           case_name = "";
  int              case_errors = 0;

  // ==========================================================================
  // Utilities
  // ==========================================================================

  function automatic void fail(string what);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("BENCH ERROR cycle %0d time %0t: %s", cycle, $time, what);
    end
  endfunction

  function automatic bit [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int pct);
    return rand_range(0, 99) < pct;
  endfunction

  function automatic bit [7:0] seg_byte(bit [31:0] id, int index);
    bit [31:0] hash;
    hash = (id * 32'h9E37_79B1) ^ (32'(index) * 32'h85EB_CA77) ^ 32'hC2B2_AE3D;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    hash = hash * 32'h297A_2D39;
    hash = hash ^ (hash >> 15);
    return hash[7:0];
  endfunction

  function automatic bit [511:0] byte_mask(bit [63:0] strobes);
    bit [511:0] mask;
    for (int i = 0; i < 64; i++) begin
      mask[i*8 +: 8] = {8{strobes[i]}};
    end
    return mask;
  endfunction

  function automatic bit [51:0] ring_page(int index);
    bit [19:0] low;
    low = 20'(index) * ring_step + ring_offset;
    return {ring_high, low};
  endfunction

  function automatic bit [63:0] header_address(bit [51:0] page, int slot, int index);
    bit [63:0] high_mask;
    bit [63:0] block;
    high_mask = ~((64'd1 << (11 + hdr_width)) - 64'd1);
    block = (64'(page) & ((64'd1 << hdr_width) - 64'd1)) << 11;
    return ((hdr_base & high_mask) | block) + 64'(slot * 128 + index);
  endfunction

  function automatic string reason_name(int reason);
    case (reason)
      REASON_FULL:     return "FULL";
      REASON_SEGMENTS: return "SEGMENTS";
      REASON_SEQUENCE: return "OUT_OF_SEQUENCE";
      REASON_IDLE:     return "IDLE";
      REASON_INIT:     return "INIT";
      default:         return "?";
    endcase
  endfunction

  function automatic string cpl_text(completion_t c);
    return $sformatf("page %h flow %0d bytes %0d segments %0d reason %s error %0d",
                     c.page, c.flow, c.bytes, c.segments, reason_name(int'(c.reason)), c.error);
  endfunction

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  // ==========================================================================
  // Reference model
  // ==========================================================================

  function automatic void expect_byte(bit [63:0] address, bit [7:0] value);
    bit [57:0] line;
    int lane;
    line_t entry;
    line = address[63:6];
    lane = int'(address[5:0]);
    entry = exp_mem.exists(line) ? exp_mem[line] : '0;
    if (entry.mask[lane]) begin
      fail($sformatf("model: byte %h expected twice", address));
    end
    entry.data[lane*8 +: 8] = value;
    entry.mask[lane] = 1'b1;
    exp_mem[line] = entry;
  endfunction

  function automatic void model_open(int flow);
    bit [51:0] page;
    if (pop_index >= taken_pages.size()) begin
      fail($sformatf("model: flow %0d needs a page but only %0d were supplied", flow, taken_pages.size()));
      page = 52'hF_FFFF_FFFF_FFFF;
    end else begin
      page = taken_pages[pop_index];
    end
    pop_index++;
    flow_open[flow] = 1'b1;
    flow_page[flow] = page;
    flow_bytes[flow] = 0;
    flow_segs[flow] = 0;
    page_flow[page] = flow;
    page_flow_index[page] = flow_pages[flow];
    model_opened[page] = 1'b1;
    flow_pages[flow]++;
  endfunction

  function automatic void model_close(int flow, int reason);
    completion_t c;
    c = '0;
    c.page = flow_page[flow];
    c.bytes = 13'(flow_bytes[flow]);
    c.segments = 5'(flow_segs[flow]);
    c.flow = 8'(flow);
    c.reason = 3'(reason);
    c.order = 32'(close_order);
    close_order++;
    flow_open[flow] = 1'b0;
    if (verbose) begin
      $display("BENCH model: close %s", cpl_text(c));
    end
    exp_cpl[c.page] = c;
    match_q.push_back(c.page);
  endfunction

  function automatic void model_segment(segment_t s);
    int flow;
    int payload;
    flow = int'(s.flow);
    model_segments++;
    flow_last_cycle[flow] = s.last_cycle;

    // header checks
    if (s.hdr > 128 || 16'(s.hdr) > s.len) begin
      model_dropped++;
      return;
    end
    payload = int'(s.len) - int'(s.hdr);

    // sequence check
    if (flow_synced[flow] && s.seq != flow_expected[flow]) begin
      if (verbose) begin
        $display("BENCH model: segment %0d of flow %0d out of sequence, %h for %h", s.id, flow, s.seq, flow_expected[flow]);
      end
      model_sequence++;
      if (flow_open[flow]) begin
        model_close(flow, REASON_SEQUENCE);
      end
    end
    if (!flow_open[flow]) begin
      model_open(flow);
    end

    // header slot
    for (int b = 0; b < int'(s.hdr); b++) begin
      expect_byte(header_address(flow_page[flow], flow_segs[flow], b), seg_byte(s.id, b));
    end
    flow_segs[flow]++;

    // payload
    for (int i = 0; i < payload; i++) begin
      if (!flow_open[flow]) begin
        model_open(flow);
      end
      expect_byte({flow_page[flow], 12'(flow_bytes[flow])}, seg_byte(s.id, int'(s.hdr) + i));
      flow_bytes[flow]++;
      if (flow_bytes[flow] == 4096) begin
        model_close(flow, REASON_FULL);
      end
    end

    // segment end
    flow_synced[flow] = 1'b1;
    flow_expected[flow] = s.seq + 32'(payload);
    if (flow_open[flow] && flow_segs[flow] == 16) begin
      model_close(flow, REASON_SEGMENTS);
    end
  endfunction

  function automatic void model_init(int flow);
    if (flow_open[flow]) begin
      model_close(flow, REASON_INIT);
    end
    flow_synced[flow] = 1'b0;
  endfunction

  function automatic void model_close_all(int reason);
    for (int f = 0; f < 256; f++) begin
      if (flow_open[f]) begin
        model_close(f, reason);
      end
    end
  endfunction

  function automatic void model_step();
    command_t command;
    if (!model_hold) begin
      while (model_q.size() > 0) begin
        command = '0;
        command.kind = 3'(CMD_SEGMENT);
        command.seg = model_q.pop_front();
        command_q.push_back(command);
      end
    end
    while (command_q.size() > 0) begin
      command = command_q.pop_front();
      case (int'(command.kind))
        CMD_SEGMENT: model_segment(command.seg);
        CMD_CLOSE: begin
          if (flow_open[command.flow]) begin
            model_close(int'(command.flow), int'(command.reason));
          end else begin
            fail($sformatf("bench: close of flow %0d, which has no open page", command.flow));
          end
        end
        CMD_INIT: model_init(int'(command.flow));
        default: model_close_all(int'(command.reason));
      endcase
    end
    while (match_q.size() > 0) begin
      try_match(match_q.pop_front());
    end
  endfunction

  // Commands from the runs are applied at the next clock edge.
  task automatic model_command(int kind, int flow = 0, int reason = 0, segment_t seg = '0);
    command_t command;
    command.kind = 3'(kind);
    command.flow = 8'(flow);
    command.reason = 3'(reason);
    command.seg = seg;
    command_q.push_back(command);
    while (command_q.size() > 0) begin
      @(negedge core_clk);
    end
  endtask

  // A close seen at the ports settles where a timed close fell among the
  // flow's segments: it is applied when the DUT sent a completion of exactly
  // the model's open page.
  function automatic bit seen_close(int flow, int reason);
    completion_t c;
    if (!flow_open[flow] || !dut_cpl.exists(flow_page[flow]) || matched.exists(flow_page[flow])) begin
      return 1'b0;
    end
    c = dut_cpl[flow_page[flow]];
    return int'(c.reason) == reason && int'(c.bytes) == flow_bytes[flow] &&
           int'(c.segments) == flow_segs[flow] && int'(c.flow) == flow;
  endfunction

  function automatic void model_reset();
    model_q.delete();
    command_q.delete();
    for (int f = 0; f < 256; f++) begin
      flow_synced[f] = 1'b0;
      flow_open[f] = 1'b0;
    end
    foreach (page_state[page]) begin
      if (page_state[page] == PAGE_TAKEN) begin
        page_state[page] = PAGE_ABANDONED;
      end
    end
    foreach (exp_cpl[page]) begin
      if (!matched.exists(page)) begin
        exp_cpl.delete(page);
      end
    end
    resp_q[0].delete();
    resp_q[1].delete();
    pop_index = taken_pages.size();
    pop_base = taken_pages.size();
    model_segments = 0;
    segments_started = 0;
    model_dropped = 0;
    model_sequence = 0;
    dut_cpl_count = 0;
    errors_sent = 0;
    taken_since_reset = 0;
    popped_prev = 0;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic bit [57:0] page_line(bit [51:0] page, int index);
    bit [63:0] address;
    if (index < 64) begin
      return {page, 6'(index)};
    end
    address = header_address(page, (index - 64) / 2, ((index - 64) % 2) * 64);
    return address[63:6];
  endfunction

  // Payload lines, then header lines; a limit of zero skips the time check.
  function automatic void check_page_image(bit [51:0] page, bit [63:0] limit, string what);
    bit [57:0] line;
    line_t want;
    line_t have;
    bit [511:0] mask;
    int reported;
    reported = 0;
    for (int i = 0; i < 96; i++) begin
      line = page_line(page, i);
      want = exp_mem.exists(line) ? exp_mem[line] : '0;
      have = host_mem.exists(line) ? host_mem[line] : '0;
      mask = byte_mask(want.mask);
      if (have.mask != want.mask) begin
        if (reported < 2) begin
          fail($sformatf("%s page %h line %h: bytes written %h, expected %h",
                         what, page, line, have.mask, want.mask));
        end
        reported++;
      end else if (((have.data ^ want.data) & mask) != '0) begin
        if (reported < 2) begin
          fail($sformatf("%s page %h line %h: data %h, expected %h",
                         what, page, line, have.data & mask, want.data & mask));
        end
        reported++;
      end else if (limit != 0 && want.mask != '0 && have.last_cycle >= limit) begin
        if (reported < 2) begin
          fail($sformatf("%s page %h line %h written at cycle %0d, after its completion at %0d",
                         what, page, line, have.last_cycle, limit));
        end
        reported++;
      end
    end
  endfunction

  function automatic void try_match(bit [51:0] page);
    completion_t want;
    completion_t have;
    if (!exp_cpl.exists(page) || !dut_cpl.exists(page) || matched.exists(page)) begin
      return;
    end
    want = exp_cpl[page];
    have = dut_cpl[page];
    matched[page] = 1'b1;
    if (have.bytes != want.bytes || have.segments != want.segments ||
        have.flow != want.flow || have.reason != want.reason) begin
      fail($sformatf("completion mismatch: seen %s, expected %s", cpl_text(have), cpl_text(want)));
    end
    check_page_image(page, have.cycle, "completed");
  endfunction

  function automatic bit page_of_address(bit [63:0] address, output bit [51:0] page, output bit header);
    bit [63:0] high_mask;
    bit [19:0] block;
    high_mask = ~((64'd1 << (11 + hdr_width)) - 64'd1);
    header = (address & high_mask) == (hdr_base & high_mask);
    if (header) begin
      block = 20'((address >> 11) & ((64'd1 << hdr_width) - 64'd1));
      if (!hdr_owner.exists(block)) begin
        return 1'b0;
      end
      page = hdr_owner[block];
      return 1'b1;
    end
    page = address[63:12];
    return page_state.exists(page);
  endfunction

  function automatic void record_write(bit [57:0] line, bit [511:0] data, bit [63:0] strobes, bit master);
    bit [51:0] page;
    bit header;
    line_t entry;
    response_t response;
    bit error;

    if ($isunknown(strobes) || $isunknown(line) || $isunknown(master)) begin
      fail($sformatf("write with unknown address or strobes: line %h strobes %h", line, strobes));
      return;
    end
    if (strobes == '0) begin
      fail($sformatf("write to line %h with no strobe set", line));
    end
    for (int i = 0; i < 64; i++) begin
      if (strobes[i] && $isunknown(data[i*8 +: 8])) begin
        fail($sformatf("write to line %h carries an unknown byte %0d", line, i));
        break;
      end
    end
    if (!page_of_address({line, 6'b0}, page, header)) begin
      fail($sformatf("write to line %h outside every page and header block handed out", line));
      return;
    end
    if (page_state[page] == PAGE_COMPLETED) begin
      fail($sformatf("write to line %h of page %h after its completion", line, page));
    end else if (page_state[page] == PAGE_ABANDONED) begin
      fail($sformatf("write to line %h of page %h, discarded at reset", line, page));
    end

    // host memory
    entry = host_mem.exists(line) ? host_mem[line] : '0;
    if ((entry.mask & strobes) != '0) begin
      fail($sformatf("bytes %h of line %h written twice", entry.mask & strobes, line));
    end
    entry.data = (entry.data & ~byte_mask(strobes)) | (data & byte_mask(strobes));
    entry.mask = entry.mask | strobes;
    entry.last_cycle = cycle;
    host_mem[line] = entry;

    // response plan
    if (!page_writes.exists(page)) begin
      page_writes[page] = 0;
    end
    error = rand_range(0, 999) < error_per_mille;
    if (page == error_page && page_writes[page] == error_page_write) begin
      error = 1'b1;
    end
    page_writes[page]++;
    writes_total++;
    outstanding[page] = outstanding.exists(page) ? outstanding[page] + 1 : 1;
    response.page = page;
    response.error = error;
    response.due = cycle + 64'(rand_range(latency_min[master], latency_max[master]) - 1);
    if (page == slow_page) begin
      response.due = response.due + 64'(slow_cycles);
    end
    resp_q[master].push_back(response);
  endfunction

  function automatic void record_completion(bit [127:0] data);
    completion_t c;
    if ($isunknown(data)) begin
      fail($sformatf("completion with unknown bits: %h", data));
      return;
    end
    c = '0;
    c.page = data[51:0];
    c.bytes = data[64:52];
    c.segments = data[69:65];
    c.flow = data[77:70];
    c.reason = data[83:81];
    c.error = data[84];
    c.cycle = cycle;
    c.order = 32'(arrival.size());
    if (data[80:78] != 3'd0) begin
      fail($sformatf("completion with slice field %0d", data[80:78]));
    end
    if (data[127:85] != '0) begin
      fail($sformatf("completion with unused bits set: %h", data));
    end
    if (c.reason > 3'd4) begin
      fail($sformatf("completion with reason code %0d", c.reason));
    end
    if (c.bytes == '0 && c.segments == '0) begin
      fail($sformatf("completion of an empty page: %s", cpl_text(c)));
    end
    if (!page_state.exists(c.page)) begin
      fail($sformatf("completion of page %h, never handed out", c.page));
      return;
    end
    if (page_state[c.page] == PAGE_COMPLETED) begin
      fail($sformatf("second completion of page %h: %s", c.page, cpl_text(c)));
      return;
    end
    if (page_state[c.page] == PAGE_ABANDONED) begin
      fail($sformatf("completion of page %h, discarded at reset", c.page));
      return;
    end

    // release after responses
    if (outstanding.exists(c.page) && outstanding[c.page] != 0) begin
      fail($sformatf("completion of page %h with %0d write responses outstanding", c.page, outstanding[c.page]));
    end
    if (c.error != (page_err.exists(c.page) && page_err[c.page])) begin
      fail($sformatf("completion of page %h has error flag %0d, responses say %0d",
                     c.page, c.error, page_err.exists(c.page) && page_err[c.page]));
    end

    if (verbose) begin
      $display("BENCH completion at cycle %0d: %s", cycle, cpl_text(c));
    end
    page_state[c.page] = PAGE_COMPLETED;
    if (page_credit >= 0) begin
      page_credit++;
    end
    dut_cpl[c.page] = c;
    arrival.push_back(c.page);
    dut_cpl_count++;
    if (c.reason <= 3'd4) begin
      reason_count[c.reason]++;
    end
    match_q.push_back(c.page);
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic int beat_count(segment_t s);
    return (int'(s.len) + 31) / 32;
  endfunction

  function automatic void drive_beat(segment_t s, int beat);
    bit [255:0] data;
    bit [31:0] keep;
    int index;
    for (int i = 0; i < 32; i++) begin
      index = beat * 32 + i;
      if (index < int'(s.len)) begin
        data[i*8 +: 8] = seg_byte(s.id, index);
        keep[i] = 1'b1;
      end else begin
        data[i*8 +: 8] = 8'(rand32());
        keep[i] = 1'b0;
      end
    end
    in_tdata <= data;
    in_tkeep <= keep;
    in_tlast <= (beat == beat_count(s) - 1);
    if (beat == 0) begin
      in_tuser <= {16'h0, s.seq, s.hdr, s.flow};
    end else begin
      in_tuser <= {rand32(), rand32()};
    end
    in_tvalid <= 1'b1;
  endfunction

  // Segment of a flow; a mode of 1 puts it out of sequence, 2 gives it a
  // random sequence number.
  task automatic send(int flow, int hdr, int payload, int mode = 0, int gap = 0, int length = -1,
                      int hold = 0);
    segment_t s;
    int len;
    len = length >= 0 ? length : hdr + payload;
    payload = len - hdr;
    s = '0;
    s.id = next_seg_id;
    next_seg_id++;
    s.flow = 8'(flow);
    s.hdr = 8'(hdr);
    s.len = 16'(len);
    s.gap = 16'(gap);
    s.hold = 16'(hold);
    if (mode == 2 || !gen_synced[flow]) begin
      s.seq = rand32();
    end else if (mode == 1) begin
      s.seq = gen_seq[flow] + 32'(rand_range(1, 100000));
    end else begin
      s.seq = gen_seq[flow];
    end
    if (len < 1) begin
      fail("bench: segment of no bytes");
    end
    if (!(hdr > 128 || hdr > len)) begin
      gen_seq[flow] = s.seq + 32'(payload);
      gen_synced[flow] = 1'b1;
    end
    seg_q.push_back(s);
  endtask

  // The next segment of every flow gets a random sequence number.
  function automatic void forget_flows();
    for (int f = 0; f < 256; f++) begin
      gen_synced[f] = 1'b0;
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until(bit [63:0] target);
    while (cycle < target) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_sent();
    while (seg_q.size() > 0 || cur_active) begin
      @(negedge core_clk);
    end
  endtask

  task automatic drain(int quiet = 200);
    wait_sent();
    while (cycle - last_activity < 64'(quiet) || resp_q[0].size() > 0 || resp_q[1].size() > 0 ||
           ctl_busy || ctl_q.size() > 0) begin
      @(negedge core_clk);
    end
  endtask

  // ==========================================================================
  // Control port access
  // ==========================================================================

  task automatic ctl_post(bit write, int addr, bit [31:0] wdata, output int ticket);
    ctl_op_t op;
    op.write = write;
    op.addr = 4'(addr);
    op.wdata = wdata;
    ticket = ctl_posted;
    ctl_posted++;
    ctl_q.push_back(op);
  endtask

  task automatic ctl_wait(int ticket, output bit [31:0] data);
    while (ctl_done <= ticket) begin
      @(negedge core_clk);
    end
    data = ctl_results[ticket];
  endtask

  task automatic ctl_read(int addr, output bit [31:0] data);
    int ticket;
    ctl_post(1'b0, addr, '0, ticket);
    ctl_wait(ticket, data);
  endtask

  task automatic ctl_write_reg(int addr, bit [31:0] wdata);
    int ticket;
    bit [31:0] data;
    ctl_post(1'b1, addr, wdata, ticket);
    ctl_wait(ticket, data);
  endtask

  task automatic expect_reg(int addr, bit [31:0] want, string name);
    bit [31:0] data;
    ctl_read(addr, data);
    if (data != want) begin
      fail($sformatf("register %s reads %0d, expected %0d", name, data, want));
    end
  endtask

  // ==========================================================================
  // Cycle by cycle: monitors, responders and drivers
  // ==========================================================================

  always @(posedge core_clk) begin
    bit beat_taken;
    bit page_taken;
    bit [1:0] ack_next;
    bit [1:0] err_next;
    response_t response;
    int popped;

    cycle = cycle + 1;
    beat_taken = 1'b0;
    page_taken = 1'b0;

    // reset
    // The reset is synchronous, so its first edge may still see registered
    // outputs high; from the second edge on the slice must be quiet.
    if (!core_rst_n) begin
      if (rst_seen_prev) begin
        if (in_tvalid === 1'b1 && in_tready === 1'b1) begin
          fail("beat taken while core_rst_n is low");
        end
        if (page_valid === 1'b1 && page_ready === 1'b1) begin
          fail("page taken while core_rst_n is low");
        end
        if (wr_valid === 1'b1) begin
          fail("wr_valid high while core_rst_n is low");
        end
        if (cpl_valid === 1'b1) begin
          fail("cpl_valid high while core_rst_n is low");
        end
        if (in_tready !== 1'b0 || page_ready !== 1'b0 || ctl_ack !== 1'b0) begin
          fail($sformatf("in reset: in_tready %b page_ready %b ctl_ack %b, expected low",
                         in_tready, page_ready, ctl_ack));
        end
        if (page_count !== 4'd0) begin
          fail($sformatf("in reset: page_count %0d, expected 0", page_count));
        end
      end
      if (checks_on) begin
        model_reset();
        cur_active = 1'b0;
        if (ctl_busy) begin
          ctl_busy = 1'b0;
          ctl_results.push_back('0);
          ctl_ack_cycle.push_back(cycle);
          ctl_done++;
        end
      end
      checks_on = 1'b0;
      cycles_in_use = 0;
      rst_seen_prev = 1'b1;
    end else begin
      if (rst_seen_prev) begin
        checks_on = 1'b1;
      end
      rst_seen_prev = 1'b0;
    end

    if (checks_on) begin

      // outputs known
      if ($isunknown({in_tready, wr_valid, cpl_valid, page_ready, page_count, ctl_ack})) begin
        fail($sformatf("unknown control output: in_tready %b wr_valid %b cpl_valid %b page_ready %b page_count %b ctl_ack %b",
                       in_tready, wr_valid, cpl_valid, page_ready, page_count, ctl_ack));
      end

      // page queue
      if (page_count > 4'd8) begin
        fail($sformatf("page_count %0d over 8", page_count));
      end
      cycles_in_use++;
      if (cycles_in_use > 1 && page_ready !== (page_count < 4'd8)) begin
        fail($sformatf("page_ready %b with page_count %0d", page_ready, page_count));
      end
      popped = taken_since_reset - int'(page_count);
      if (popped < popped_prev) begin
        fail($sformatf("page_count rose to %0d with %0d pages taken", page_count, taken_since_reset));
      end
      popped_prev = popped;
      if (int'(page_count) < min_page_count) begin
        min_page_count = int'(page_count);
      end

      // parser stream
      if (in_tvalid && in_tready === 1'b1) begin
        beat_taken = 1'b1;
        beats_taken++;
        last_activity = cycle;
        last_beat_cycle = cycle;
        if (!any_beat) begin
          first_beat_cycle = cycle;
          any_beat = 1'b1;
        end
        if (cycle >= window_start && cycle < window_end) begin
          window_beats++;
        end
        // pages left for the beat
        if (cur_beat == 0 && page_count < 4'd4) begin
          fail($sformatf("first beat of a segment taken with page_count %0d", page_count));
        end
        if (page_count == 4'd0) begin
          fail("beat taken with page_count 0");
        end
        if (!ctl_enable && !enable_prev) begin
          fail("beat taken while ctl_enable is low");
        end
        if (!cur_active) begin
          fail("bench: beat taken with no segment on the stream");
        end else begin
          if (cur_beat == 0) begin
            taken_gaps.push_back(int'(cycle - segment_end_cycle) - 1);
            cur_seg.first_cycle = cycle;
            flow_first_cycle[cur_seg.flow] = cycle;
            segments_started++;
          end
          if (cur_beat == beat_count(cur_seg) - 1) begin
            segment_end_cycle = cycle;
            cur_seg.last_cycle = cycle;
            model_q.push_back(cur_seg);
          end
        end
      end
      if (ready_watch && in_tvalid && in_tready !== 1'b1) begin
        ready_drops++;
        if (ready_drops <= 3) begin
          fail($sformatf("in_tready low with a beat offered (cycle %0d)", cycle));
        end
      end

      // page link
      if (page_valid && page_ready === 1'b1) begin
        page_taken = 1'b1;
        taken_pages.push_back(page_addr);
        if (page_state.exists(page_addr)) begin
          fail($sformatf("bench: page %h handed out twice", page_addr));
        end
        page_state[page_addr] = PAGE_TAKEN;
        hdr_owner[20'(64'(page_addr) & ((64'd1 << hdr_width) - 64'd1))] = page_addr;
        taken_since_reset++;
        ring_index++;
        if (page_credit > 0) begin
          page_credit--;
        end
      end

      // host writes
      if (wr_valid === 1'b1 && wr_ready) begin
        last_activity = cycle;
        record_write(wr_addr, wr_data, wr_strb, wr_master);
      end

      // completions
      if (cpl_valid === 1'b1 && cpl_ready) begin
        last_activity = cycle;
        record_completion(cpl_data);
      end

      // control port
      if (ctl_ack === 1'b1) begin
        if (!ctl_req) begin
          fail("ctl_ack without ctl_req");
        end else begin
          if (ctl_write && ctl_rdata !== 32'd0 &&
              !(refusal_allowed && ctl_addr == 4'(REG_FLOW_INIT) && ctl_rdata === 32'd1)) begin
            fail($sformatf("ctl_rdata %h on a write", ctl_rdata));
          end
          ctl_results.push_back(ctl_rdata);
          ctl_ack_cycle.push_back(cycle);
          ctl_done++;
          ctl_busy = 1'b0;
        end
      end
      if (ctl_busy && cycle - ctl_start > CTL_TIMEOUT) begin
        fail($sformatf("no ctl_ack within %0d cycles of a request to index %0d", CTL_TIMEOUT, ctl_addr));
        ctl_busy = 1'b0;
        ctl_results.push_back('0);
        ctl_ack_cycle.push_back(cycle);
        ctl_done++;
      end

      // reference model
      model_step();
    end

    // responses: at most one a master a cycle, in order
    ack_next = '0;
    err_next = err_noise ? 2'(rand32()) : 2'b00;
    if (checks_on) begin
      for (int m = 0; m < 2; m++) begin
        if (resp_q[m].size() > 0 && resp_q[m][0].due <= cycle) begin
          response = resp_q[m].pop_front();
          ack_next[m] = 1'b1;
          err_next[m] = response.error;
          outstanding[response.page]--;
          if (response.error) begin
            page_err[response.page] = 1'b1;
            errors_sent++;
          end
        end
      end
    end
    if (ack_next == 2'b11) begin
      both_acks++;
    end
    wr_ack <= ack_next;
    wr_err <= err_next;

    // write and completion acceptance
    wr_ready <= checks_on && chance(wr_ready_pct);
    wr_master <= 1'(rand32() >> 4);
    cpl_ready <= checks_on && chance(cpl_ready_pct);

    // page ring
    if (page_taken || !page_valid) begin
      if (!ring_pause && page_credit != 0 && checks_on && chance(page_rate_pct)) begin
        page_valid <= 1'b1;
        page_addr <= ring_page(ring_index);
      end else begin
        page_valid <= 1'b0;
      end
    end

    // parser stream
    if (beat_taken) begin
      cur_beat++;
      if (cur_beat == beat_count(cur_seg)) begin
        cur_active = 1'b0;
      end else if (cur_beat == 1 && cur_seg.hold != '0) begin
        gap_left = int'(cur_seg.hold);
      end else if (chance(beat_gap_pct)) begin
        gap_left = rand_range(1, 3);
      end
    end
    if (!cur_active && seg_q.size() > 0 && (checks_on || !core_rst_n)) begin
      cur_seg = seg_q.pop_front();
      cur_active = 1'b1;
      offer_start = cycle;
      cur_beat = 0;
      gap_left = int'(cur_seg.gap);
    end
    if (in_tvalid && !beat_taken && cur_active && checks_on) begin
      // held until taken
    end else if (cur_active && gap_left == 0 && !(hold_until_pop && cur_beat > 0 && page_count >= 4'd4)) begin
      drive_beat(cur_seg, cur_beat);
    end else begin
      in_tvalid <= 1'b0;
      in_tuser <= {rand32(), rand32()};
      if (gap_left > 0) begin
        gap_left--;
      end
    end

    // control port
    if (!ctl_busy && ctl_q.size() > 0 && checks_on) begin
      ctl_op_t op;
      op = ctl_q.pop_front();
      ctl_req <= 1'b1;
      ctl_write <= op.write;
      ctl_addr <= op.addr;
      ctl_wdata <= op.wdata;
      ctl_busy = 1'b1;
      ctl_start = cycle;
      ctl_req_cycle.push_back(cycle + 1);
    end else if (!ctl_busy) begin
      ctl_req <= 1'b0;
      ctl_wdata <= rand32();
    end

    enable_prev = ctl_enable;

    // watchdogs
    if (cycle - test_start > 64'(cycle_limit)) begin
      fail($sformatf("watchdog: test %s still going at cycle %0d", test_name, cycle));
      end_run();
    end
    if (checks_on && cur_active && cycle - last_beat_cycle > STALL_CYCLES && cycle - offer_start > STALL_CYCLES &&
        any_beat) begin
      fail($sformatf("watchdog: no beat taken for %0d cycles", STALL_CYCLES));
      end_run();
    end
    if (checks_on && cur_active && !any_beat && cycle > 64'(STALL_CYCLES)) begin
      fail("watchdog: the slice never took a beat");
      end_run();
    end
    if (error_count > MAX_ERRORS) begin
      $display("BENCH too many errors, run stopped");
      end_run();
    end
  end

  // ==========================================================================
  // Handshake assertions
  // ==========================================================================

  wire [511:0] wr_bit_mask = byte_mask(wr_strb);

  a_wr_held: assert property (@(posedge core_clk) disable iff (!checks_on || !core_rst_n)
    (wr_valid && !wr_ready) |=> wr_valid)
    else fail("wr_valid fell before wr_ready");

  a_wr_stable: assert property (@(posedge core_clk) disable iff (!checks_on || !core_rst_n)
    (wr_valid && !wr_ready) |=> (wr_addr == $past(wr_addr) && wr_strb == $past(wr_strb) &&
                                 ((wr_data ^ $past(wr_data)) & wr_bit_mask) == '0))
    else fail("wr_addr, wr_strb or strobed wr_data changed while wr_valid waited");

  a_cpl_held: assert property (@(posedge core_clk) disable iff (!checks_on || !core_rst_n)
    (cpl_valid && !cpl_ready) |=> (cpl_valid && cpl_data == $past(cpl_data)))
    else fail("cpl_valid fell or cpl_data changed before cpl_ready");

  a_ctl_ack: assert property (@(posedge core_clk) disable iff (!checks_on || !core_rst_n)
    ctl_ack |-> ctl_req)
    else fail("ctl_ack without ctl_req");

  a_in_held: assert property (@(posedge core_clk) disable iff (!checks_on || !core_rst_n)
    (in_tvalid && !in_tready) |=> (in_tvalid && in_tdata == $past(in_tdata) && in_tkeep == $past(in_tkeep) &&
                                   in_tlast == $past(in_tlast) && in_tuser == $past(in_tuser)))
    else fail("bench: in_tvalid or its beat changed before in_tready");

  a_page_held: assert property (@(posedge core_clk) disable iff (!checks_on || !core_rst_n)
    (page_valid && !page_ready) |=> (page_valid && page_addr == $past(page_addr)))
    else fail("bench: page_valid or page_addr changed before page_ready");

  // ==========================================================================
  // Run steps
  // ==========================================================================

  // Loops from here on carry a pragma that stops Verilator from unrolling
  // them: unrolled around the inlined stimulus tasks, they made the build
  // five times longer.

  // Settings that a run changes, back to their start values for the next
  // test of a joined run
  task automatic defaults();
    wr_ready_pct     = 100;
    cpl_ready_pct    = 100;
    page_rate_pct    = 100;
    beat_gap_pct     = 0;
    latency_min      = '{4, 10};
    latency_max      = '{20, 40};
    error_per_mille  = 0;
    err_noise        = 1'b0;
    error_page_write = -1;
    ring_pause       = 1'b0;
    slow_page        = '1;
    slow_cycles      = 0;
    page_credit      = -1;
    hold_until_pop   = 1'b0;
    cycle_limit      = MAX_CYCLES;
    ready_watch      = 1'b0;
    ctl_idle_timeout = 16'd0;
  endtask

  task automatic apply_reset(int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(length);
    core_rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic configure(int bits);
    bit [63:0] base;
    ctl_hdr_bits = 5'(bits);
    hdr_width = bits > 20 ? 20 : bits;
    base = {1'b1, 63'(rand32()) << 31 | 63'(rand32())};
    hdr_base = base & ~64'h7FF;
    ctl_hdr_base = hdr_base[63:11];
    ring_high = {4'h1, 28'(rand32())};
    ring_offset = 20'(rand32());
  endtask

  task automatic start(int bits = 20);
    configure(bits);
    apply_reset(reset_cycles);
    ctl_enable = 1'b1;
  endtask

  task automatic flush_idle();
    drain(100);
    if (verbose) begin
      $display("BENCH flush from cycle %0d", cycle);
    end
    ctl_idle_timeout = 16'd1;
    wait_cycles(16 * 2 + 700);
    model_command(CMD_CLOSE_ALL, 0, REASON_IDLE);
    ctl_idle_timeout = 16'd0;
  endtask

  task automatic check_counters();
    bit [31:0] data;
    expect_reg(REG_SEGMENTS, 32'(model_segments), "SEGMENTS");
    expect_reg(REG_DROPPED, 32'(model_dropped), "DROPPED");
    expect_reg(REG_SEQUENCE, 32'(model_sequence), "OUT_OF_SEQUENCE");
    expect_reg(REG_WRITE_ERRORS, 32'(errors_sent), "WRITE_ERRORS");
    expect_reg(REG_COMPLETIONS, 32'(dut_cpl_count), "COMPLETIONS");
    ctl_read(REG_PAGES, data);
    if (data[31:4] != '0 || data[3:0] !== page_count) begin
      fail($sformatf("register PAGES reads %0d with page_count %0d", data, page_count));
    end
    expect_reg(REG_FLOW_INIT, 32'd0, "FLOW_INIT");
    if (int'(page_count) != taken_since_reset - (pop_index - pop_base)) begin
      fail($sformatf("page_count %0d, expected %0d (%0d taken, %0d opened)", page_count,
                     taken_since_reset - (pop_index - pop_base), taken_since_reset, pop_index - pop_base));
    end
  endtask

  task automatic final_checks();
    int last_strict;
    int last_index [256];
    completion_t c;
    wait_cycles(2);
    if (model_hold || model_q.size() > 0) begin
      fail("bench: reference model still held at the end");
    end

    // every page against its image
    /*verilator unroll_disable*/
    foreach (page_state[page]) begin
      if (page_state[page] == PAGE_ABANDONED) begin
        continue;
      end
      if (exp_cpl.exists(page) && !dut_cpl.exists(page)) begin
        fail($sformatf("no completion for closed page: %s", cpl_text(exp_cpl[page])));
      end else if (dut_cpl.exists(page) && !exp_cpl.exists(page)) begin
        fail($sformatf("completion of a page the model holds open or never opened: %s", cpl_text(dut_cpl[page])));
      end
      if (!matched.exists(page)) begin
        check_page_image(page, 0, model_opened.exists(page) ? "open" : "unused");
      end
    end

    // close order, strict for closes that segments cause
    last_strict = -1;
    /*verilator unroll_disable*/
    for (int f = 0; f < 256; f++) begin
      last_index[f] = -1;
    end
    /*verilator unroll_disable*/
    foreach (arrival[i]) begin
      if (!matched.exists(arrival[i])) begin
        continue;
      end
      c = exp_cpl[arrival[i]];
      if (c.reason <= 3'(REASON_SEQUENCE)) begin
        if (int'(c.order) < last_strict) begin
          fail($sformatf("completion out of close order: %s", cpl_text(c)));
        end
        last_strict = int'(c.order);
      end
      if (page_flow_index[c.page] < last_index[c.flow]) begin
        fail($sformatf("completion out of page order of flow %0d: %s", c.flow, cpl_text(c)));
      end
      last_index[c.flow] = page_flow_index[c.page];
    end
    check_counters();
  endtask

  function automatic void end_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    $display("BENCH summary: test %s seed %0d cycles %0d beats %0d writes %0d completions %0d (full %0d segments %0d sequence %0d idle %0d init %0d) errors %0d",
             test_name, seed, cycle, beats_taken, writes_total, arrival.size(), reason_count[0],
             reason_count[1], reason_count[2], reason_count[3], reason_count[4], errors_sent);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endfunction

  task automatic finish_test();
    drain(200);
    final_checks();
    end_run();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // 1 sustained workload
  task automatic run_workload();
    int flows [64];
    int flow;
    int previous;
    int window;
    start();
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++) begin
      flows[i] = i * 4 + rand_range(0, 3);
    end
    previous = -1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 190; i++) begin
      do begin
        flow = flows[rand_range(0, 63)];
      end while (flow == previous);
      previous = flow;
      send(flow, rand_range(54, 128), rand_range(512, 1460), chance(1) ? 1 : 0);
    end
    while (!any_beat) begin
      @(negedge core_clk);
    end
    window = 4000;
    window_start = first_beat_cycle + 1000;
    window_end = window_start + 64'(window);
    while (cycle < window_end) begin
      @(negedge core_clk);
    end
    if (!cur_active && seg_q.size() == 0) begin
      fail("bench: the workload ran out before the end of the window");
    end
    $display("FIGURE beats_per_kcycle %0d", window_beats * 1000 / 64'(window));
    flush_idle();
  endtask

  // 2 short segments of interleaved flows
  task automatic run_short();
    int flow;
    int previous;
    int window;
    start();
    if (short_segments > SHORT_SEGMENTS) begin
      cycle_limit = MAX_CYCLES + 6 * (short_segments - SHORT_SEGMENTS);
    end
    previous = -1;
    /*verilator unroll_disable*/
    for (int i = 0; i < short_segments; i++) begin
      do begin
        flow = rand_range(0, 47) * 5;
      end while (flow == previous);
      previous = flow;
      send(flow, 66, 30);
    end
    while (!any_beat) begin
      @(negedge core_clk);
    end
    window = short_window;
    window_start = first_beat_cycle + 64;
    window_end = window_start + 64'(window);
    while (cycle < window_end) begin
      @(negedge core_clk);
    end
    if (!cur_active && seg_q.size() == 0) begin
      fail("bench: the short segments ran out before the end of the window");
    end
    $display("FIGURE short_beats_per_kcycle %0d", window_beats * 1000 / 64'(window));
    flush_idle();
  endtask

  // 3 header slots and the sixteenth segment
  task automatic run_slots();
    int lengths [8] = '{66, 0, 128, 1, 64, 65, 127, 54};
    start(9);
    /*verilator unroll_disable*/
    for (int i = 0; i < 20; i++) begin
      send(7, lengths[i % 8], 200);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 28; i++) begin
      send(7, rand_range(0, 128), 64);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      send(130, 54, 101);
    end
    drain();
    if (reason_count[REASON_SEGMENTS] < 4) begin
      fail($sformatf("slots: %0d pages closed at their sixteenth segment, expected 4", reason_count[REASON_SEGMENTS]));
    end
  endtask

  // 4 idle timeout and a segment that meets it
  task automatic run_idle();
    int timeout;
    int early [24];
    bit [51:0] page;
    bit [63:0] last;
    int closed_first;
    segment_t s;
    timeout = 24;
    /*verilator unroll_disable*/
    foreach (early[i]) begin
      early[i] = i * 10 + 3;
    end
    start();

    // no timeout while it is zero
    send(40, 54, 300);
    drain();
    wait_cycles(600);
    if (arrival.size() != 0) begin
      fail("idle: completion with IDLE_TIMEOUT at zero");
    end
    ctl_idle_timeout = 16'(timeout);

    // flows stopped mid-page
    /*verilator unroll_disable*/
    foreach (early[i]) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 2; k++) begin
        send(early[i], 60, rand_range(100, 900), 0, rand_range(0, 12));
      end
    end
    drain(20);
    wait_cycles(16 * timeout + 900);
    /*verilator unroll_disable*/
    foreach (early[i]) begin
      page = flow_page[early[i]];
      last = flow_last_cycle[early[i]];
      if (!flow_open[early[i]] || !dut_cpl.exists(page)) begin
        fail($sformatf("idle: flow %0d got no completion after its timeout", early[i]));
      end else if (dut_cpl[page].cycle < last + 64'(16 * timeout - 16)) begin
        fail($sformatf("idle: flow %0d completed %0d cycles after its last beat, before its timeout of %0d",
                       early[i], dut_cpl[page].cycle - last, 16 * timeout));
      end else if (dut_cpl[page].cycle > last + 64'(16 * timeout + 16 + 512 + 300)) begin
        fail($sformatf("idle: flow %0d completed %0d cycles after its last beat", early[i], dut_cpl[page].cycle - last));
      end
    end
    model_command(CMD_CLOSE, 40, REASON_IDLE);
    /*verilator unroll_disable*/
    foreach (early[i]) begin
      model_command(CMD_CLOSE, early[i], REASON_IDLE);
    end

    // a train of segments, repeated just as each flow times out
    /*verilator unroll_disable*/
    for (int j = 0; j < 51; j++) begin
      send(j * 5, 54, 40);
    end
    wait_sent();
    while (cycle < first_beat_of(0) + 64'(16 * timeout + 24)) begin
      @(negedge core_clk);
    end
    model_hold = 1'b1;
    /*verilator unroll_disable*/
    for (int j = 0; j < 51; j++) begin
      send(j * 5, 54, 40, 0, 2);
    end
    wait_sent();
    wait_cycles(200);
    closed_first = 0;
    while (model_q.size() > 0) begin
      s = model_q.pop_front();
      if (seen_close(int'(s.flow), REASON_IDLE)) begin
        page = flow_page[s.flow];
        if (dut_cpl[page].cycle < flow_last_cycle[s.flow] + 64'(16 * timeout - 16)) begin
          fail($sformatf("idle: flow %0d completed %0d cycles after its last beat, before its timeout of %0d",
                         s.flow, dut_cpl[page].cycle - flow_last_cycle[s.flow], 16 * timeout));
        end
        model_command(CMD_CLOSE, int'(s.flow), REASON_IDLE);
        closed_first++;
      end
      model_command(CMD_SEGMENT, 0, 0, s);
    end
    model_hold = 1'b0;
    $display("BENCH idle: %0d of 51 flows closed before their repeated segment", closed_first);
    drain(20);
    wait_cycles(16 * timeout + 900);
    model_command(CMD_CLOSE_ALL, 0, REASON_IDLE);
    case_exact_fill();
    case_paused_sweep(1'b1);
    case_paused_sweep(1'b0);
    case_sweep_window();
  endtask

  function automatic bit [63:0] first_beat_of(int flow);
    return flow_first_cycle[flow];
  endfunction

  // 5 header-only segments of 54 and 66 bytes
  task automatic run_hdr_alt();
    start();
    /*verilator unroll_disable*/
    for (int i = 0; i < 96; i++) begin
      send(21, (i % 2) ? 66 : 54, 0);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 96; i++) begin
      send(rand_range(0, 255), (i % 2) ? 66 : 54, 0);
    end
    while (!any_beat) begin
      @(negedge core_clk);
    end
    wait_cycles(32);
    ready_watch = 1'b1;
    while (seg_q.size() > 0) begin
      @(negedge core_clk);
    end
    ready_watch = 1'b0;
    if (ready_drops > 0) begin
      fail($sformatf("hdr_alt: in_tready fell in %0d cycles", ready_drops));
    end
  endtask

  // 6 page link starved during traffic
  task automatic run_starve();
    start();
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++) begin
      send(rand_range(0, 15) * 16, rand_range(54, 90), rand_range(100, 1400));
    end
    wait_cycles(300);
    ring_pause = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 24; i++) begin
      send(i * 10 + 1, 54, rand_range(20, 200), 1);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 20; i++) begin
      send(rand_range(0, 15) * 16, 54, rand_range(20, 1400), chance(30) ? 1 : 0);
    end
    wait_cycles(900);
    if (min_page_count > 4) begin
      fail($sformatf("starve: page_count never fell below %0d", min_page_count));
    end
    ring_pause = 1'b0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 30; i++) begin
      send(rand_range(0, 31) * 8, 54, rand_range(20, 600), chance(20) ? 1 : 0);
    end
    flush_idle();
  endtask

  // 7 write responses and errors
  task automatic run_responses();
    int flow_a;
    int flow_b;
    start();
    flow_a = 10;
    flow_b = 20;
    latency_min = '{1, 12};
    latency_max = '{6, 45};
    wr_ready_pct = 70;
    cpl_ready_pct = 80;
    err_noise = 1'b1;
    while (taken_pages.size() < 2) begin
      @(negedge core_clk);
    end
    error_page = taken_pages[0];
    error_page_write = 1;
    send(flow_a, 66, 400);
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      send(flow_b, 54, 120);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      send(flow_a, 66, 500);
    end
    drain();
    if (!dut_cpl.exists(error_page) || !dut_cpl[error_page].error) begin
      fail("responses: the page of flow A does not report its failed write");
    end
    if (!matched.exists(taken_pages[1]) || dut_cpl[taken_pages[1]].error) begin
      fail("responses: the page of flow B is missing or reports an error");
    end
    error_per_mille = 20;
    /*verilator unroll_disable*/
    for (int i = 0; i < 120; i++) begin
      send(rand_range(0, 31), rand_range(0, 128), rand_range(0, 1500), chance(3) ? 1 : 0);
    end
    flush_idle();
    if (both_acks == 0) begin
      fail("responses: the masters never answered in the same cycle");
    end
    $display("BENCH responses: %0d cycles with both masters answering, %0d failed responses", both_acks, errors_sent);
  endtask

  // 8 header errors, short segments and page crossings
  task automatic run_errors();
    start(31);
    send(5, 129, 100);
    send(5, 200, 40);
    send(5, 255, 0);
    send(5, 50, 0);
    send(5, 40, 0, 0, 0, 30);
    send(5, 0, 300);
    send(5, 0, 1);
    send(5, 128, 0);
    send(5, 10, 5);
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++) begin
      send(6, 0, rand_range(1, 32));
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++) begin
      send(6, rand_range(1, 20), rand_range(0, 12));
    end
    send(6, 140, 10);
    send(6, 33, 0, 0, 0, 32);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      send(9, 54, 1460);
    end
    send(9, 129, 1460, 1);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      send(9, 80, rand_range(1000, 1460));
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++) begin
      send(rand_range(100, 104), chance(20) ? rand_range(129, 255) : rand_range(0, 128), rand_range(0, 64));
    end
    drain();
    if (reason_count[REASON_FULL] == 0) begin
      fail("errors: no page closed full");
    end
    case_bypass_gap();
    case_close_release();
  endtask

  // 9 core reset in mid-traffic
  task automatic run_reset();
    int ticket;
    bit [31:0] data;
    start();
    latency_min = '{2, 20};
    latency_max = '{10, 60};
    /*verilator unroll_disable*/
    for (int i = 0; i < 60; i++) begin
      send(rand_range(0, 15), rand_range(54, 128), rand_range(40, 1460));
    end
    wait_cycles(700);

    // first reset: traffic and writes in flight
    seg_q.delete();
    forget_flows();
    send(3, 54, 700);
    /*verilator unroll_disable*/
    for (int i = 0; i < 20; i++) begin
      send(rand_range(0, 15), 60, rand_range(40, 900));
    end
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(reset_cycles);
    core_rst_n = 1'b1;
    ctl_post(1'b0, REG_SEGMENTS, '0, ticket);
    ctl_wait(ticket, data);
    if (data > 32'(segments_started)) begin
      fail($sformatf("reset: SEGMENTS reads %0d right after reset", data));
    end
    wait_sent();
    drain();
    check_counters();

    // second reset: completions held back
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++) begin
      send(rand_range(0, 15), rand_range(54, 128), rand_range(40, 1460), chance(10) ? 1 : 0);
    end
    wait_cycles(400);
    cpl_ready_pct = 0;
    wait_cycles(300);
    seg_q.delete();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(reset_cycles);
    core_rst_n = 1'b1;
    cpl_ready_pct = 100;
    forget_flows();
    /*verilator unroll_disable*/
    for (int i = 0; i < 30; i++) begin
      send(rand_range(0, 15), rand_range(54, 128), rand_range(40, 1460));
    end
    drain();
    if (model_sequence != 0) begin
      fail($sformatf("reset: %0d segments out of sequence after reset, flows must start unsynced", model_sequence));
    end
  endtask

  // 10 flow initialization against its own traffic
  task automatic run_init();
    int ticket;
    int flow;
    bit [31:0] data;
    bit [63:0] request;
    bit [63:0] acknowledge;
    bit applied;
    segment_t s;
    start();

    // registers
    expect_reg(REG_SEGMENTS, 0, "SEGMENTS");
    expect_reg(REG_FLOW_INIT, 0, "FLOW_INIT");
    /*verilator unroll_disable*/
    for (int r = 0; r < 7; r++) begin
      ctl_post(1'b0, r, '0, ticket);
    end
    ctl_wait(ticket, data);
    /*verilator unroll_disable*/
    for (int r = 0; r < 6; r++) begin
      ctl_write_reg(r, 32'hFFFF_FFFF);
    end
    expect_reg(REG_SEGMENTS, 0, "SEGMENTS after a write");
    expect_reg(REG_COMPLETIONS, 0, "COMPLETIONS after a write");

    // init of a quiet flow
    send(50, 54, 500);
    send(50, 54, 500);
    drain();
    ctl_write_reg(REG_FLOW_INIT, 32'hFFFF_FF00 | 32'd50);
    model_command(CMD_INIT, 50);
    ctl_write_reg(REG_FLOW_INIT, 32'd51);
    model_command(CMD_INIT, 51);
    send(50, 54, 300, 2);
    drain();
    if (model_sequence != 0) begin
      fail("init: the flow is not unsynced after FLOW_INIT");
    end

    // init against the flow's traffic
    /*verilator unroll_disable*/
    for (int round = 0; round < 6; round++) begin
      flow = 60 + round;
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++) begin
        send(flow, 54, rand_range(40, 400));
      end
      drain(20);
      model_hold = 1'b1;
      /*verilator unroll_disable*/
      for (int i = 0; i < 10; i++) begin
        send(flow, 54, rand_range(10, 100), 0, rand_range(0, 6));
        send(flow + 100, 54, rand_range(10, 100));
      end
      wait_cycles(round * 7 + 3);
      ctl_post(1'b1, REG_FLOW_INIT, 32'(flow), ticket);
      ctl_wait(ticket, data);
      request = ctl_req_cycle[ticket];
      acknowledge = ctl_ack_cycle[ticket];
      drain();
      applied = 1'b0;
      while (model_q.size() > 0) begin
        s = model_q.pop_front();
        if (int'(s.flow) == flow && !applied) begin
          if (s.first_cycle > acknowledge || (s.first_cycle >= request && seen_close(flow, REASON_INIT))) begin
            model_command(CMD_INIT, flow);
            applied = 1'b1;
          end
        end
        model_command(CMD_SEGMENT, 0, 0, s);
      end
      if (!applied) begin
        model_command(CMD_INIT, flow);
      end
      model_hold = 1'b0;
    end

    // enable cleared inside a segment
    send(90, 54, 1400);
    send(91, 54, 1400);
    wait_cycles(20);
    ctl_enable = 1'b0;
    wait_cycles(60);
    ctl_enable = 1'b1;
    wait_cycles(10);
    ctl_enable = 1'b0;
    wait_cycles(3);
    ctl_enable = 1'b1;
    drain();
    if (model_sequence != 0) begin
      fail($sformatf("init: %0d segments out of sequence, all were in sequence or after FLOW_INIT", model_sequence));
    end
    case_paused_init(1'b1);
    case_paused_init(1'b0);
    case_init_sweep();
  endtask

  // 11 random mixes
  task automatic run_random();
    int flows;
    int hdr;
    int payload;
    start(rand_range(10, 24));
    flows = rand_range(4, 40);
    wr_ready_pct = rand_range(60, 100);
    cpl_ready_pct = rand_range(60, 100);
    page_rate_pct = rand_range(30, 100);
    beat_gap_pct = rand_range(0, 20);
    latency_min = '{rand_range(1, 5), rand_range(1, 20)};
    latency_max = '{latency_min[0] + rand_range(0, 30), latency_min[1] + rand_range(0, 40)};
    error_per_mille = rand_range(0, 15);
    err_noise = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 260; i++) begin
      case (rand_range(0, 9))
        0:       payload = 0;
        1, 2:    payload = rand_range(1, 64);
        3, 4, 5: payload = rand_range(65, 600);
        default: payload = rand_range(600, 1500);
      endcase
      hdr = chance(4) ? rand_range(129, 255) : rand_range(0, 128);
      if (hdr + payload == 0) begin
        hdr = 1;
      end
      send(rand_range(0, flows - 1) * (256 / flows), hdr, payload, chance(4) ? 1 : 0, chance(10) ? rand_range(1, 8) : 0);
    end
    while (seg_q.size() > 130) begin
      @(negedge core_clk);
    end
    ctl_enable = 1'b0;
    wait_cycles(rand_range(1, 40));
    ctl_enable = 1'b1;
    flush_idle();
  endtask

  // ==========================================================================
  // Idle age, waiting beats and few pages
  // ==========================================================================

  localparam int AGE_LIMIT     = 65535;
  localparam int SWEEP_ROUND   = 512;
  localparam int RELEASE_SLACK = 300;

  // Four pages idle for 2^16 + 6 ticks with the sweep off, then the largest
  // IDLE_TIMEOUT, which must close them in one round. Four younger pages,
  // whose segments fall at different points of the sweep's round, must then
  // close one round after their 65,535th tick. Every other flow but those
  // stamped near the wrap opens a page a little later, which the tick's
  // wrap and a full round of the sweep under that IDLE_TIMEOUT must leave
  // open, and which must close in its own window. Pages stamped in the last
  // ticks before the tick counter wraps and the first after it stay open.
  task automatic run_idle_age();
    int        old_flows [4] = '{0, 1, 2, 3};
    int        young_flows [4] = '{9, 77, 140, 203};
    int        wrap_flows [16];
    int        spread_flows [$];
    bit        taken_flows [256];
    bit [63:0] spread_late;
    bit [63:0] old_last;
    bit [63:0] young_last;
    bit [63:0] raise;
    bit [63:0] early;
    bit [63:0] late;
    bit [51:0] page;
    cycle_limit = 16 * (AGE_LIMIT + 100) + 8000;
    start();

    // pages idle past 2^16 ticks
    /*verilator unroll_disable*/
    foreach (old_flows[i]) begin
      send(old_flows[i], 10, 90);
    end
    drain(20);
    old_last = flow_last_cycle[old_flows[3]];

    // pages that reach the limit later
    wait_cycles(16 * 12);
    /*verilator unroll_disable*/
    foreach (young_flows[i]) begin
      wait_cycles(16 * 3 + 5 * i);
      send(young_flows[i], 10, 90);
      wait_sent();
    end
    drain(20);
    young_last = flow_last_cycle[young_flows[3]];

    // pages on every other flow, due only after the sweep's first round
    // under the raised IDLE_TIMEOUT
    /*verilator unroll_disable*/
    foreach (old_flows[i]) begin
      taken_flows[old_flows[i]] = 1'b1;
    end
    /*verilator unroll_disable*/
    foreach (young_flows[i]) begin
      taken_flows[young_flows[i]] = 1'b1;
    end
    /*verilator unroll_disable*/
    foreach (wrap_flows[i]) begin
      wrap_flows[i] = 30 + i;
      taken_flows[wrap_flows[i]] = 1'b1;
    end
    wait_until(old_last + 64'(16 * 8 + SWEEP_ROUND + RELEASE_SLACK));
    /*verilator unroll_disable*/
    for (int f = 0; f < 256; f++) begin
      if (!taken_flows[f]) begin
        spread_flows.push_back(f);
        send(f, 10, 20);
      end
    end
    drain(20);
    spread_late = flow_last_cycle[spread_flows[$]] + 64'(16 * AGE_LIMIT + 16 + SWEEP_ROUND + RELEASE_SLACK);
    $display("BENCH idle_age: %0d pages on the other flows, their last beats from cycle %0d to %0d",
             spread_flows.size(), flow_last_cycle[spread_flows[0]], flow_last_cycle[spread_flows[$]]);

    // pages stamped around the wrap
    wait_until(release_cycle + 64'(16 * (AGE_LIMIT + 1)) - 64'd28);
    /*verilator unroll_disable*/
    foreach (wrap_flows[i]) begin
      send(wrap_flows[i], 10, 20, 0, 2);
    end
    drain(20);
    $display("BENCH idle_age: pages stamped from cycle %0d to %0d, the tick wrapping near cycle %0d",
             flow_last_cycle[wrap_flows[0]], flow_last_cycle[wrap_flows[15]], release_cycle + 64'(16 * (AGE_LIMIT + 1)));
    $display("BENCH idle_age: old pages' last beat at cycle %0d, young pages' from cycle %0d to %0d",
             old_last, flow_last_cycle[young_flows[0]], young_last);

    // timeout raised after 2^16 + 6 ticks
    wait_until(old_last + 64'(16 * (AGE_LIMIT + 7)));
    raise = cycle;
    ctl_idle_timeout = 16'(AGE_LIMIT);
    wait_cycles(SWEEP_ROUND + 128);
    /*verilator unroll_disable*/
    foreach (old_flows[i]) begin
      page = flow_page[old_flows[i]];
      if (!dut_cpl.exists(page)) begin
        fail($sformatf("idle_age: flow %0d idle for %0d ticks got no completion in %0d cycles after IDLE_TIMEOUT rose to %0d",
                       old_flows[i], (raise - flow_last_cycle[old_flows[i]]) / 16, SWEEP_ROUND + 128, AGE_LIMIT));
      end else if (seen_close(old_flows[i], REASON_IDLE)) begin
        model_command(CMD_CLOSE, old_flows[i], REASON_IDLE);
      end
    end

    // pages at the limit
    wait_until(young_last + 64'(16 * AGE_LIMIT + 16 + SWEEP_ROUND + RELEASE_SLACK));
    /*verilator unroll_disable*/
    foreach (young_flows[i]) begin
      page = flow_page[young_flows[i]];
      early = flow_last_cycle[young_flows[i]] + 64'(16 * AGE_LIMIT - 16);
      late = flow_last_cycle[young_flows[i]] + 64'(16 * AGE_LIMIT + 16 + SWEEP_ROUND + RELEASE_SLACK);
      if (!dut_cpl.exists(page)) begin
        fail($sformatf("idle_age: flow %0d got no completion by cycle %0d, its last beat at cycle %0d and IDLE_TIMEOUT %0d",
                       young_flows[i], cycle, flow_last_cycle[young_flows[i]], AGE_LIMIT));
      end else if (dut_cpl[page].cycle < early || dut_cpl[page].cycle > late) begin
        fail($sformatf("idle_age: flow %0d completed at cycle %0d, outside %0d to %0d",
                       young_flows[i], dut_cpl[page].cycle, early, late));
      end else begin
        $display("BENCH idle_age: flow %0d completed at cycle %0d, %0d cycles after its last beat",
                 young_flows[i], dut_cpl[page].cycle, dut_cpl[page].cycle - flow_last_cycle[young_flows[i]]);
      end
      if (seen_close(young_flows[i], REASON_IDLE)) begin
        model_command(CMD_CLOSE, young_flows[i], REASON_IDLE);
      end
    end
    /*verilator unroll_disable*/
    foreach (wrap_flows[i]) begin
      if (dut_cpl.exists(flow_page[wrap_flows[i]])) begin
        fail($sformatf("idle_age: flow %0d, its last beat at cycle %0d near the tick's wrap, closed at cycle %0d",
                       wrap_flows[i], flow_last_cycle[wrap_flows[i]], dut_cpl[flow_page[wrap_flows[i]]].cycle));
      end
    end

    // pages on the other flows, each in its own window
    wait_until(spread_late);
    /*verilator unroll_disable*/
    foreach (spread_flows[i]) begin
      page = flow_page[spread_flows[i]];
      early = flow_last_cycle[spread_flows[i]] + 64'(16 * AGE_LIMIT - 16);
      late = flow_last_cycle[spread_flows[i]] + 64'(16 * AGE_LIMIT + 16 + SWEEP_ROUND + RELEASE_SLACK);
      if (!dut_cpl.exists(page)) begin
        fail($sformatf("idle_age: flow %0d got no completion by cycle %0d, its last beat at cycle %0d and IDLE_TIMEOUT %0d",
                       spread_flows[i], cycle, flow_last_cycle[spread_flows[i]], AGE_LIMIT));
      end else if (dut_cpl[page].cycle < early || dut_cpl[page].cycle > late) begin
        fail($sformatf("idle_age: flow %0d completed at cycle %0d, outside %0d to %0d",
                       spread_flows[i], dut_cpl[page].cycle, early, late));
      end
      if (seen_close(spread_flows[i], REASON_IDLE)) begin
        model_command(CMD_CLOSE, spread_flows[i], REASON_IDLE);
      end
    end
    ctl_idle_timeout = 16'd0;
  endtask

  // A flow sends a one-beat segment every 20 cycles, so it never idles for
  // IDLE_TIMEOUT ticks. ENABLE falls 0 to 3 cycles after its sixth segment
  // is taken and stays low for 300 cycles. The page must stay open while
  // that segment waits, and close with all six once the flow is idle.
  task automatic sweep_wait_case(int flow, int delay);
    int        started;
    int        count_before;
    bit [51:0] page;
    case_begin($sformatf("sweep_wait flow %0d, ENABLE cleared %0d cycles after the take", flow, delay));
    ctl_idle_timeout = 16'd4;
    started = segments_started;
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      send(flow, 16, 16, 0, (i == 0) ? 0 : 19);
    end
    while (segments_started < started + 6) begin
      @(negedge core_clk);
    end
    wait_cycles(delay);
    ctl_enable = 1'b0;
    page = flow_page[flow];
    count_before = arrival.size();
    wait_cycles(300);
    ctl_enable = 1'b1;
    drain(20);
    wait_cycles(16 * 4 + 16 + SWEEP_ROUND);
    /*verilator unroll_disable*/
    for (int i = count_before; i < arrival.size(); i++) begin
      if (int'(dut_cpl[arrival[i]].flow) == flow && dut_cpl[arrival[i]].segments < 5'd6) begin
        fail($sformatf("sweep_wait: flow %0d's page closed while its sixth segment waited: %s",
                       flow, cpl_text(dut_cpl[arrival[i]])));
      end
    end
    expect_completion(page, REASON_IDLE, 96, 6, "sweep_wait");
    if (seen_close(flow, REASON_IDLE)) begin
      model_command(CMD_CLOSE, flow, REASON_IDLE);
    end
    ctl_idle_timeout = 16'd0;
    case_end();
  endtask

  task automatic run_sweep_wait();
    start();
    /*verilator unroll_disable*/
    for (int delay = 0; delay < 4; delay++) begin
      sweep_wait_case(42 + 16 * delay, delay);
    end
  endtask

  localparam int CREDIT_FLOW     = 99;
  localparam int CREDIT_FILLER   = 7;
  localparam int CREDIT_FILL     = 30;
  localparam int CREDIT_SEGMENTS = 15;

  // One-beat segments with wr_ready held low, so the egress runs out of
  // credits after about 35 of them. Those of a filler flow come first, and
  // the later ones of the flow under test then wait in the ingress as taken
  // beats. The flow is idle for IDLE_TIMEOUT long before the hold ends, but
  // its page must stay open while they wait and close with every segment
  // once the flow is idle.
  task automatic run_sweep_credit();
    int        started;
    int        taken;
    int        count_before;
    bit [51:0] page;
    start();
    case_begin("sweep_credit");
    wr_ready_pct = 0;
    started = segments_started;
    /*verilator unroll_disable*/
    for (int i = 0; i < CREDIT_FILL; i++) begin
      send(CREDIT_FILLER, 0, 32);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < CREDIT_SEGMENTS; i++) begin
      send(CREDIT_FLOW, 0, 32);
    end
    while (segments_started == started || cycle - last_beat_cycle < 64'd100) begin
      @(negedge core_clk);
    end
    taken = segments_started - started - CREDIT_FILL;
    if (taken < 1 || taken >= CREDIT_SEGMENTS) begin
      fail($sformatf("bench: sweep_credit: %0d of flow %0d's segments taken before the stream stopped, so none of them waits",
                     taken, CREDIT_FLOW));
    end
    count_before = arrival.size();
    ctl_idle_timeout = 16'd4;
    wait_cycles(16 * 4 + 16 + SWEEP_ROUND);
    wr_ready_pct = 100;
    drain(20);
    wait_cycles(16 * 4 + 16 + SWEEP_ROUND);
    /*verilator unroll_disable*/
    for (int i = count_before; i < arrival.size(); i++) begin
      if (int'(dut_cpl[arrival[i]].flow) == CREDIT_FLOW && dut_cpl[arrival[i]].segments < 5'(CREDIT_SEGMENTS)) begin
        fail($sformatf("sweep_credit: flow %0d's page closed while its segments waited: %s",
                       CREDIT_FLOW, cpl_text(dut_cpl[arrival[i]])));
      end
    end
    page = flow_page[CREDIT_FLOW];
    expect_completion(page, REASON_IDLE, 32 * CREDIT_SEGMENTS, CREDIT_SEGMENTS, "sweep_credit");
    if (seen_close(CREDIT_FLOW, REASON_IDLE)) begin
      model_command(CMD_CLOSE, CREDIT_FLOW, REASON_IDLE);
    end
    if (seen_close(CREDIT_FILLER, REASON_IDLE)) begin
      model_command(CMD_CLOSE, CREDIT_FILLER, REASON_IDLE);
    end
    ctl_idle_timeout = 16'd0;
    case_end();
  endtask

  // The host has four pages for the slice and gives each again only after
  // its completion, so the slice holds four while no page is open. A
  // two-beat segment of flow 18 with no header and 34 bytes arrives then,
  // its second beat three cycles after the first. The first opens a page,
  // and the second holds 2 bytes that fit in it. The segment must be
  // processed and its page closed once the flow is idle, and the short
  // segments of other flows that follow must go on.
  //
  // Then, with the four pages back in the slice, a four-beat segment of
  // flow 22 arrives, and its later beats are held back until the first
  // beat's pop has left three pages. They must still be taken.
  //
  // Last, with the ring paused, a segment of flow 26 fills four pages and
  // more. Its later beats must wait once no page is left beyond those held
  // back, and go on when the ring resumes.
  task automatic run_few_pages();
    int        flow;
    int        used [int];
    int        flows [$];
    bit [63:0] taken;
    bit [51:0] page;
    bit [63:0] lead_taken;
    int        offered;
    int        refused;
    int        waited_count;
    page_credit = 4;
    start();
    ctl_idle_timeout = 16'd2;
    while (page_count != 4'd4) begin
      @(negedge core_clk);
    end
    send(18, 0, 34, 0, 0, -1, 3);
    used[18] = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 9; i++) begin
      do begin
        flow = rand_range(0, 63) * 4;
      end while (used.exists(flow));
      used[flow] = 1;
      flows.push_back(flow);
      send(flow, rand_range(0, 24), rand_range(1, 40), 0, (i == 0) ? 40 : rand_range(0, 3));
    end
    while (segments_started == 0) begin
      @(negedge core_clk);
    end
    taken = cycle;
    while (!matched.exists(flow_page[18]) && cycle - taken < 3000) begin
      @(negedge core_clk);
      if (flow_open[18] && seen_close(18, REASON_IDLE)) begin
        model_command(CMD_CLOSE, 18, REASON_IDLE);
      end
    end
    if (!flow_open[18] && !matched.exists(flow_page[18])) begin
      fail($sformatf("few_pages: flow 18's segment, first beat taken at cycle %0d, not processed by cycle %0d (page_count %0d)",
                     taken, cycle, page_count));
      end_run();
    end else if (!matched.exists(flow_page[18])) begin
      fail($sformatf("few_pages: flow 18's page not completed by cycle %0d, its first beat taken at cycle %0d (page_count %0d)",
                     cycle, taken, page_count));
      end_run();
    end

    // the rest, one page at a time
    while ((seg_q.size() > 0 || cur_active) && cycle - last_beat_cycle < 3000) begin
      @(negedge core_clk);
      /*verilator unroll_disable*/
      foreach (flows[i]) begin
        if (flow_open[flows[i]] && seen_close(flows[i], REASON_IDLE)) begin
          model_command(CMD_CLOSE, flows[i], REASON_IDLE);
        end
      end
    end
    if (seg_q.size() > 0 || cur_active) begin
      fail($sformatf("few_pages: no beat taken since cycle %0d, %0d segments left, page_count %0d",
                     last_beat_cycle, seg_q.size() + int'(cur_active), page_count));
      end_run();
    end
    drain(20);
    wait_cycles(16 * 3 + SWEEP_ROUND + RELEASE_SLACK);
    /*verilator unroll_disable*/
    foreach (flows[i]) begin
      if (flow_open[flows[i]]) begin
        if (seen_close(flows[i], REASON_IDLE)) begin
          model_command(CMD_CLOSE, flows[i], REASON_IDLE);
        end else begin
          fail($sformatf("few_pages: flow %0d's page not closed once idle", flows[i]));
        end
      end
    end

    // later beats behind the first beat's pop
    while (page_count != 4'd4 && cycle - last_activity < 3000) begin
      @(negedge core_clk);
    end
    if (page_count != 4'd4) begin
      fail($sformatf("few_pages: the slice holds %0d pages, expected 4 before flow 22's segment", page_count));
      end_run();
      return;
    end
    hold_until_pop = 1'b1;
    send(22, 0, 100);
    while (!(cur_active && cur_seg.flow == 8'd22 && cur_beat == 1 && in_tvalid) && cycle - last_activity < 3000) begin
      @(negedge core_clk);
    end
    if (!(cur_active && cur_seg.flow == 8'd22 && cur_beat == 1)) begin
      fail($sformatf("few_pages: flow 22's first beat not taken by cycle %0d (page_count %0d)", cycle, page_count));
      end_run();
      return;
    end
    offered = int'(page_count);
    lead_taken = flow_first_cycle[22];
    if (offered != 3) begin
      fail($sformatf("few_pages: flow 22's later beats offered with page_count %0d, expected 3", offered));
    end
    while (!flow_open[22] && cycle - lead_taken < 2000) begin
      @(negedge core_clk);
    end
    if (!flow_open[22]) begin
      fail($sformatf("few_pages: flow 22's segment, first beat taken at cycle %0d, not processed by cycle %0d (page_count %0d)",
                     lead_taken, cycle, page_count));
      end_run();
      return;
    end
    while (!matched.exists(flow_page[22]) && cycle - lead_taken < 2000) begin
      @(negedge core_clk);
      if (flow_open[22] && seen_close(22, REASON_IDLE)) begin
        model_command(CMD_CLOSE, 22, REASON_IDLE);
      end
    end
    if (!matched.exists(flow_page[22])) begin
      fail($sformatf("few_pages: flow 22's page not completed by cycle %0d, its first beat taken at cycle %0d (page_count %0d)",
                     cycle, lead_taken, page_count));
      end_run();
      return;
    end
    hold_until_pop = 1'b0;

    // long segment on a paused ring
    while (page_count != 4'd4 && cycle - last_activity < 3000) begin
      @(negedge core_clk);
    end
    ring_pause = 1'b1;
    send(26, 0, 4 * 4096 + 200);
    refused = 0;
    while (refused < 200 && cycle - last_activity < 3000) begin
      @(negedge core_clk);
      refused = (in_tvalid && !in_tready) ? refused + 1 : 0;
    end
    if (refused < 200 || !cur_active || cur_seg.flow != 8'd26) begin
      fail($sformatf("few_pages: flow 26's segment did not wait on the paused ring (page_count %0d)", page_count));
    end
    waited_count = int'(page_count);
    ring_pause = 1'b0;
    while ((seg_q.size() > 0 || cur_active) && cycle - last_beat_cycle < 3000) begin
      @(negedge core_clk);
    end
    drain(20);
    wait_cycles(16 * 3 + SWEEP_ROUND + RELEASE_SLACK);
    if (flow_open[26] && seen_close(26, REASON_IDLE)) begin
      model_command(CMD_CLOSE, 26, REASON_IDLE);
    end
    if (flow_open[26]) begin
      fail("few_pages: flow 26's page not closed once idle");
    end
    $display("BENCH few_pages: flow 18 and %0d other segments in %0d cycles, flow 22's later beats offered at page_count %0d, flow 26 waited at page_count %0d, %0d completions",
             flows.size(), cycle - taken, offered, waited_count, arrival.size());
  endtask

  // ==========================================================================
  // FLOW_INIT behind a segment that ENABLE stopped
  // ==========================================================================

  localparam int STOP_FLOW     = 40;
  localparam int OTHER_FLOW    = 41;
  localparam int REFUSE_CYCLES = 400;

  // A segment of STOP_FLOW is stopped by ENABLE after its fourth beat, and
  // FLOW_INIT of each given flow is written the given number of cycles
  // later. Each must be answered within the bound with ctl_rdata 1 and close
  // no page. A write that waits instead can end only with the segment, so
  // ENABLE is then set to let it go.
  task automatic stopped_init(int first, int second, int delay);
    int        ticket;
    int        waited;
    int        taken;
    int        count_before;
    int        flows [2];
    bit [31:0] data;
    case_begin(second < 0 ? $sformatf("enable_init flow %0d behind flow %0d", first, STOP_FLOW) :
                            $sformatf("enable_init flows %0d and %0d behind flow %0d", first, second, STOP_FLOW));
    flows = '{first, second};
    count_before = arrival.size();
    send(STOP_FLOW, 40, 1400);
    while (!(cur_active && cur_beat >= 4)) begin
      @(negedge core_clk);
    end
    ctl_enable = 1'b0;
    taken = cur_beat;
    wait_cycles(delay);

    /*verilator unroll_disable*/
    for (int i = 0; i < 2; i++) begin
      if (flows[i] < 0) begin
        continue;
      end
      refusal_allowed = 1'b1;
      ctl_post(1'b1, REG_FLOW_INIT, 32'(flows[i]), ticket);
      waited = 0;
      while (ctl_done <= ticket && waited < REFUSE_CYCLES) begin
        @(negedge core_clk);
        waited++;
      end
      if (ctl_done <= ticket) begin
        fail($sformatf("enable_init: FLOW_INIT of flow %0d not acknowledged within %0d cycles behind a segment of flow %0d stopped by ENABLE",
                       flows[i], REFUSE_CYCLES, STOP_FLOW));
        ctl_enable = 1'b1;
        ctl_wait(ticket, data);
      end else begin
        $display("BENCH enable_init: FLOW_INIT of flow %0d answered %0d cycles after its request with ctl_rdata %h",
                 flows[i], ctl_ack_cycle[ticket] - ctl_req_cycle[ticket], ctl_results[ticket]);
        if (ctl_results[ticket] !== 32'd1) begin
          fail($sformatf("enable_init: FLOW_INIT of flow %0d behind a segment of flow %0d stopped by ENABLE acknowledged with ctl_rdata %h, expected 1",
                         flows[i], STOP_FLOW, ctl_results[ticket]));
        end
      end
      refusal_allowed = 1'b0;
    end

    // Checked only while ENABLE is still clear
    wait_cycles(40);
    if (!ctl_enable && cur_beat > taken + 1) begin
      fail($sformatf("enable_init: %0d beats taken after ENABLE fell", cur_beat - taken));
    end
    if (!ctl_enable && !cur_active) begin
      fail("bench: enable_init segment ended before ENABLE rose");
    end

    // The segment ends as usual, and no page closes
    ctl_enable = 1'b1;
    wait_sent();
    drain(40);
    if (arrival.size() != count_before) begin
      fail($sformatf("enable_init: %0d completions after the refused FLOW_INIT, expected none",
                     arrival.size() - count_before));
    end
    case_end();
  endtask

  // FLOW_INIT that must take effect: ctl_rdata 0 and the flow's page closed
  // with reason INIT
  task automatic applied_init(int flow, string what);
    int        ticket;
    int        bytes;
    int        segments;
    bit [31:0] data;
    bit [51:0] page;
    if (!flow_open[flow]) begin
      fail($sformatf("bench: %s flow %0d has no open page", what, flow));
    end
    page = flow_page[flow];
    bytes = flow_bytes[flow];
    segments = flow_segs[flow];
    ctl_post(1'b1, REG_FLOW_INIT, 32'(flow), ticket);
    ctl_wait(ticket, data);
    if (data !== 32'd0) begin
      fail($sformatf("%s: FLOW_INIT of flow %0d acknowledged with ctl_rdata %h, expected 0", what, flow, data));
    end
    model_command(CMD_INIT, flow);
    expect_completion(page, REASON_INIT, bytes, segments, what);
  endtask

  // FLOW_INIT of another flow and of the segment's own flow behind a
  // segment that ENABLE stopped, then of the own flow alone behind a second
  // one, written as ENABLE falls. After each segment has ended, the other
  // flow is still synced, and FLOW_INIT takes effect with ENABLE clear and
  // again with it set.
  task automatic run_enable_init();
    bit [51:0] page;
    start();
    send(STOP_FLOW, 54, 200, 2);
    send(OTHER_FLOW, 54, 300, 2);
    drain(40);
    stopped_init(OTHER_FLOW, STOP_FLOW, 40);
    stopped_init(STOP_FLOW, -1, 0);

    // The refused init left the other flow synced, so this segment is out of
    // sequence and closes its page
    page = flow_page[OTHER_FLOW];
    send(OTHER_FLOW, 54, 100, 1);
    drain(40);
    expect_completion(page, REASON_SEQUENCE, 300, 1, "enable_init: flow synced after the refused FLOW_INIT");

    ctl_enable = 1'b0;
    wait_cycles(20);
    applied_init(OTHER_FLOW, "enable_init with ENABLE clear");
    ctl_enable = 1'b1;
    applied_init(STOP_FLOW, "enable_init after the segments");
  endtask

  // ==========================================================================
  // Cases from the pipeline model
  // ==========================================================================

  task automatic case_begin(string name);
    case_name = name;
    case_errors = error_count;
    $display("BENCH case %s from cycle %0d", name, cycle);
  endtask

  task automatic case_end();
    $display("BENCH case %s: %0d errors", case_name, error_count - case_errors);
  endtask

  task automatic expect_completion(bit [51:0] page, int reason, int bytes, int segments, string what);
    int waited;
    waited = 0;
    while (!dut_cpl.exists(page) && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (!dut_cpl.exists(page)) begin
      fail($sformatf("%s: no completion of page %h", what, page));
    end else if (int'(dut_cpl[page].reason) != reason || int'(dut_cpl[page].bytes) != bytes ||
                 int'(dut_cpl[page].segments) != segments) begin
      fail($sformatf("%s: %s, expected reason %s bytes %0d segments %0d", what, cpl_text(dut_cpl[page]),
                     reason_name(reason), bytes, segments));
    end
  endtask

  task automatic wait_first_beat();
    while (!(cur_active && cur_beat >= 1)) begin
      @(negedge core_clk);
    end
  endtask

  // Two segments of one flow 0 to 4 empty cycles apart, then a third at once.
  // The first carries no payload, so no residue flush spaces the second.
  task automatic case_bypass_gap();
    bit [51:0] page;
    case_begin("model_bypass_gap");
    ctl_idle_timeout = 16'd0;
    drain(40);
    /*verilator unroll_disable*/
    for (int gap = 0; gap <= 4; gap++) begin
      taken_gaps.delete();
      send(8, 32, 0, 2);
      send(8, 16, 16, 0, gap);
      send(8, 0, 32);
      drain(40);
      if (taken_gaps.size() != 3 || taken_gaps[1] != gap || taken_gaps[2] != 0) begin
        fail($sformatf("bench: gap %0d not kept, %0d segments taken", gap, taken_gaps.size()));
      end
      page = flow_page[8];
      ctl_write_reg(REG_FLOW_INIT, 32'd8);
      model_command(CMD_INIT, 8);
      drain(40);
      expect_completion(page, REASON_INIT, 48, 3, $sformatf("model_bypass_gap %0d", gap));
    end
    case_end();
  endtask

  // An out-of-sequence close waits only for its own page's responses. Those
  // of the new page, issued after it, are held back here.
  task automatic case_close_release();
    bit [51:0] page;
    case_begin("close_release");
    ctl_idle_timeout = 16'd0;
    drain(40);
    send(12, 54, 300, 2);
    drain(40);
    page = flow_page[12];
    slow_page = taken_pages[pop_index];
    slow_cycles = 600;
    send(12, 0, 32, 1);
    wait_cycles(200);
    if (!dut_cpl.exists(page)) begin
      fail("close_release: the out-of-sequence close waited for the next page's responses");
    end
    drain(40);
    slow_cycles = 0;
    page = flow_page[12];
    ctl_write_reg(REG_FLOW_INIT, 32'd12);
    model_command(CMD_INIT, 12);
    expect_completion(page, REASON_INIT, 32, 1, "close_release init");
    case_end();
  endtask

  // Page filled exactly at a segment's end, then out of sequence, idle, init
  task automatic case_exact_fill();
    bit [51:0] page;
    case_begin("model_exact_fill");
    ctl_idle_timeout = 16'd0;
    drain(40);
    send(7, 0, 2048, 2);
    send(7, 0, 2048);
    drain(40);
    expect_completion(flow_page[7], REASON_FULL, 4096, 2, "model_exact_fill full");
    if (flow_open[7]) begin
      fail("bench: model_exact_fill left a page open");
    end

    send(7, 0, 1, 1);
    drain(40);
    page = flow_page[7];
    ctl_idle_timeout = 16'd1;
    wait_cycles(16 * 2 + 600);
    model_command(CMD_CLOSE, 7, REASON_IDLE);
    expect_completion(page, REASON_IDLE, 1, 1, "model_exact_fill idle");

    ctl_write_reg(REG_FLOW_INIT, 32'd7);
    model_command(CMD_INIT, 7);
    send(7, 0, 40, 1);
    drain(40);
    page = flow_page[7];
    wait_cycles(16 * 2 + 600);
    model_command(CMD_CLOSE, 7, REASON_IDLE);
    expect_completion(page, REASON_IDLE, 40, 1, "model_exact_fill after init");
    ctl_idle_timeout = 16'd0;
    case_end();
  endtask

  // FLOW_INIT while a segment of its flow stops between beats
  task automatic case_paused_init(bit use_enable);
    int ticket;
    int payload;
    bit [31:0] data;
    bit [51:0] page;
    case_begin(use_enable ? "model_paused_segment init, enable cleared" :
                            "model_paused_segment init, parser paused");
    ctl_idle_timeout = 16'd0;
    drain(40);
    payload = use_enable ? 608 : 64;
    send(8, 32, payload, 2, 0, -1, use_enable ? 0 : 400);
    wait_first_beat();
    if (use_enable) begin
      wait_cycles(3);
      ctl_enable = 1'b0;
    end
    wait_cycles(8);
    refusal_allowed = use_enable;
    ctl_post(1'b1, REG_FLOW_INIT, 32'd8, ticket);
    wait_cycles(200);
    if (use_enable) begin
      if (ctl_done <= ticket || ctl_results[ticket] !== 32'd1) begin
        fail("model_paused_segment: FLOW_INIT behind a segment stopped by ENABLE not refused");
      end
      ctl_enable = 1'b1;
      wait_sent();
      ctl_post(1'b1, REG_FLOW_INIT, 32'd8, ticket);
    end else if (ctl_done > ticket) begin
      fail("model_paused_segment: FLOW_INIT acknowledged while a segment of its flow is paused");
    end
    refusal_allowed = 1'b0;
    ctl_enable = 1'b1;
    ctl_wait(ticket, data);
    if (ctl_ack_cycle[ticket] <= flow_last_cycle[8]) begin
      fail("model_paused_segment: FLOW_INIT acknowledged before the last beat of its flow's segment");
    end
    page = flow_page[8];
    model_command(CMD_INIT, 8);
    send(8, 32, 32, 1);
    drain(40);
    expect_completion(page, REASON_INIT, payload, 1, "model_paused_segment init");
    ctl_write_reg(REG_FLOW_INIT, 32'd8);
    model_command(CMD_INIT, 8);
    drain(40);
    case_end();
  endtask

  // Idle sweep while a segment that crossed a page boundary is paused
  task automatic case_paused_sweep(bit use_enable);
    int payload;
    int count_before;
    bit [51:0] first_page;
    bit [51:0] second_page;
    case_begin(use_enable ? "model_paused_segment sweep, enable cleared" :
                            "model_paused_segment sweep, parser paused");
    ctl_idle_timeout = 16'd0;
    drain(40);
    send(8, 0, 4080, 2);
    drain(40);
    first_page = flow_page[8];
    count_before = arrival.size();
    payload = use_enable ? 640 : 64;
    send(8, 0, payload, 0, 0, -1, use_enable ? 0 : 600);
    wait_first_beat();
    if (use_enable) begin
      wait_cycles(3);
      ctl_enable = 1'b0;
    end
    wait_cycles(8);
    ctl_idle_timeout = 16'd1;
    wait_cycles(540);
    if (arrival.size() != count_before + 1 || !dut_cpl.exists(first_page)) begin
      fail($sformatf("model_paused_segment: %0d completions during the pause, expected the full page alone",
                     arrival.size() - count_before));
    end
    ctl_enable = 1'b1;
    wait_sent();
    drain(40);
    expect_completion(first_page, REASON_FULL, 4096, 2, "model_paused_segment full");
    second_page = flow_page[8];
    wait_cycles(16 * 2 + 600);
    model_command(CMD_CLOSE, 8, REASON_IDLE);
    expect_completion(second_page, REASON_IDLE, payload - 16, 0, "model_paused_segment idle");
    ctl_idle_timeout = 16'd0;
    case_end();
  endtask

  // A segment of an idle flow at each phase of the sweep's first visit. A
  // core reset before each phase puts the sweep at flow 0, and it stays there
  // while IDLE_TIMEOUT is zero. Each reset also draws new page numbers.
  task automatic case_sweep_window();
    segment_t s;
    case_begin("model_sweep_window");
    /*verilator unroll_disable*/
    for (int phase = -8; phase <= 3; phase++) begin
      drain(20);
      ctl_idle_timeout = 16'd0;
      start();
      send(0, 54, 200, 2);
      drain(40);
      model_hold = 1'b1;
      if (phase < 0) begin
        send(0, 54, 64);
        wait_cycles(-phase);
        ctl_idle_timeout = 16'd1;
      end else begin
        ctl_idle_timeout = 16'd1;
        wait_cycles(phase);
        send(0, 54, 64);
      end
      wait_sent();
      wait_cycles(40);
      ctl_idle_timeout = 16'd0;
      if (model_q.size() != 1) begin
        fail($sformatf("bench: model_sweep_window holds %0d segments", model_q.size()));
      end
      s = model_q.pop_front();
      if (seen_close(0, REASON_IDLE)) begin
        model_command(CMD_CLOSE, 0, REASON_IDLE);
      end
      model_command(CMD_SEGMENT, 0, 0, s);
      model_hold = 1'b0;
      send(0, 54, 64);
      drain(40);
      ctl_write_reg(REG_FLOW_INIT, 32'd0);
      model_command(CMD_INIT, 0);
    end
    drain(40);
    case_end();
  endtask

  // FLOW_INIT of an idle flow at each phase of the sweep's first visit
  task automatic case_init_sweep();
    int ticket;
    bit [31:0] data;
    case_begin("model_init_sweep");
    /*verilator unroll_disable*/
    for (int phase = -9; phase <= 2; phase++) begin
      drain(20);
      ctl_idle_timeout = 16'd0;
      start();
      send(0, 54, 200, 2);
      drain(40);
      if (phase < 0) begin
        ctl_post(1'b1, REG_FLOW_INIT, 32'd0, ticket);
        wait_cycles(-phase);
        ctl_idle_timeout = 16'd1;
      end else begin
        ctl_idle_timeout = 16'd1;
        wait_cycles(phase);
        ctl_post(1'b1, REG_FLOW_INIT, 32'd0, ticket);
      end
      ctl_wait(ticket, data);
      wait_cycles(16);
      ctl_idle_timeout = 16'd0;
      drain(40);
      if (seen_close(0, REASON_IDLE)) begin
        model_command(CMD_CLOSE, 0, REASON_IDLE);
      end
      model_command(CMD_INIT, 0);
    end
    drain(40);
    case_end();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("short_segments=%d", short_segments));
    void'($value$plusargs("window=%d", short_window));
    verbose = $test$plusargs("verbose");
    reset_cycles = int'($ceil(40.0 / period_ns));
    rng_state = rng_state ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      void'(rand32());
    end
    /*verilator unroll_disable*/
    for (int f = 0; f < 256; f++) begin
      gen_synced[f] = 1'b0;
      gen_seq[f] = '0;
      flow_synced[f] = 1'b0;
      flow_open[f] = 1'b0;
      flow_pages[f] = 0;
      flow_first_cycle[f] = '0;
    end
    $display("BENCH test %s seed %0d period %0.5f ns reset %0d cycles", test_name, seed, period_ns, reset_cycles);

    // Tests joined by '+' run one after the other, each from its own reset
    name_start = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        tests.push_back(test_name.substr(name_start, i - 1));
        name_start = i + 1;
      end
    end
    /*verilator unroll_disable*/
    foreach (tests[i]) begin
      if (i > 0) begin
        drain(200);
        final_checks();
        defaults();
        $display("BENCH test %s from cycle %0d", tests[i], cycle);
      end
      test_start = cycle;
      case (tests[i])
        "workload":     run_workload();
        "short":        run_short();
        "slots":        run_slots();
        "idle":         run_idle();
        "hdr_alt":      run_hdr_alt();
        "starve":       run_starve();
        "responses":    run_responses();
        "errors":       run_errors();
        "reset":        run_reset();
        "init":         run_init();
        "random":       run_random();
        "idle_age":     run_idle_age();
        "sweep_wait":   run_sweep_wait();
        "sweep_credit": run_sweep_credit();
        "few_pages":    run_few_pages();
        "enable_init":  run_enable_init();
        default: begin
          fail($sformatf("unknown test %s", tests[i]));
          end_run();
        end
      endcase
    end
    finish_test();
  end

endmodule
