// ============================================================================
// rxc_top_tb.sv
// Self-checking testbench of the receive coalescer top
// ============================================================================

module rxc_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rxc_top_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam logic [51:0] PAGE_BASE   = 52'h9_a5c3_7e10_0000;
  localparam int          RING_SIZE   = 4096;
  localparam int          MAX_ERRORS  = 20;

  localparam int PROFILE_WORKLOAD = 0;
  localparam int PROFILE_MIXED    = 1;
  localparam int PROFILE_SHORT    = 2;

  localparam int READY_RANDOM = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_LATE   = 2;
  localparam int READY_CYCLIC = 3;

  localparam int PAGES_FREE    = 0;
  localparam int PAGES_OFF     = 1;
  localparam int PAGES_COUNTED = 2;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH      = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_CTRL         = 12'h100;
  localparam logic [11:0] ADDR_HDR_BASE_LO  = 12'h104;
  localparam logic [11:0] ADDR_HDR_BASE_HI  = 12'h108;
  localparam logic [11:0] ADDR_HDR_BITS     = 12'h10c;
  localparam logic [11:0] ADDR_IDLE_TIMEOUT = 12'h110;
  localparam logic [31:0] BLOCK_ID          = 32'h5258_4331;

  localparam int COUNTER_SEGMENTS  = 0;
  localparam int COUNTER_DROPPED   = 1;
  localparam int COUNTER_SEQUENCE  = 2;
  localparam int COUNTER_ERRORS    = 3;
  localparam int COUNTER_CPL       = 4;
  localparam int COUNTER_PAGES     = 5;
  localparam int COUNTER_FLOW_INIT = 6;

  string       test_name;
  string       tests [$];
  int          name_start;
  int          seed;
  real         core_period;
  real         reg_period;
  real         reg_phase;
  bit          settings_done;
  longint      core_cycle;
  longint      reg_cycle;
  int          errors;
  bit          run_over;
  int          cpl_with_error;
  int          cpl_reasons [5];
  logic [63:0] rng_state;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic          core_clk;
  logic          reg_clk;
  logic          core_rst_n;
  logic          reg_rst_n;

  logic [255:0]  rx_tdata   [8];
  logic [31:0]   rx_tkeep   [8];
  logic [63:0]   rx_tuser   [8];
  logic          rx_tlast   [8];
  logic          rx_tvalid  [8];
  logic          rx_tready  [8];

  logic          host_awvalid [4];
  logic          host_awready [4];
  logic [63:0]   host_awaddr  [4];
  logic [7:0]    host_awlen   [4];
  logic [2:0]    host_awsize  [4];
  logic [1:0]    host_awburst [4];
  logic [2:0]    host_awid    [4];
  logic          host_wvalid  [4];
  logic          host_wready  [4];
  logic [511:0]  host_wdata   [4];
  logic [63:0]   host_wstrb   [4];
  logic          host_wlast   [4];
  logic          host_bvalid  [4];
  logic          host_bready  [4];
  logic [2:0]    host_bid     [4];
  logic [1:0]    host_bresp   [4];

  logic          cpl_valid;
  logic          cpl_ready;
  logic [127:0]  cpl_data;

  logic          page_valid [2];
  logic          page_ready [2];
  logic [63:0]   page_addr  [2];

  logic [575:0]  tx_in;
  logic [575:0]  tx_out;

  logic          csr_req;
  logic          csr_write;
  logic [11:0]   csr_addr;
  logic [31:0]   csr_wdata;
  logic          csr_ack;
  logic [31:0]   csr_rdata;
  logic          csr_error;

  logic          test_mode;
  logic          scan_en;
  logic [30:0]   scan_in;
  logic [30:0]   scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================

  rxc_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .rx0_tdata     (rx_tdata[0]),
    .rx1_tdata     (rx_tdata[1]),
    .rx2_tdata     (rx_tdata[2]),
    .rx3_tdata     (rx_tdata[3]),
    .rx4_tdata     (rx_tdata[4]),
    .rx5_tdata     (rx_tdata[5]),
    .rx6_tdata     (rx_tdata[6]),
    .rx7_tdata     (rx_tdata[7]),
    .rx0_tkeep     (rx_tkeep[0]),
    .rx1_tkeep     (rx_tkeep[1]),
    .rx2_tkeep     (rx_tkeep[2]),
    .rx3_tkeep     (rx_tkeep[3]),
    .rx4_tkeep     (rx_tkeep[4]),
    .rx5_tkeep     (rx_tkeep[5]),
    .rx6_tkeep     (rx_tkeep[6]),
    .rx7_tkeep     (rx_tkeep[7]),
    .rx0_tuser     (rx_tuser[0]),
    .rx1_tuser     (rx_tuser[1]),
    .rx2_tuser     (rx_tuser[2]),
    .rx3_tuser     (rx_tuser[3]),
    .rx4_tuser     (rx_tuser[4]),
    .rx5_tuser     (rx_tuser[5]),
    .rx6_tuser     (rx_tuser[6]),
    .rx7_tuser     (rx_tuser[7]),
    .rx0_tlast     (rx_tlast[0]),
    .rx1_tlast     (rx_tlast[1]),
    .rx2_tlast     (rx_tlast[2]),
    .rx3_tlast     (rx_tlast[3]),
    .rx4_tlast     (rx_tlast[4]),
    .rx5_tlast     (rx_tlast[5]),
    .rx6_tlast     (rx_tlast[6]),
    .rx7_tlast     (rx_tlast[7]),
    .rx0_tvalid    (rx_tvalid[0]),
    .rx1_tvalid    (rx_tvalid[1]),
    .rx2_tvalid    (rx_tvalid[2]),
    .rx3_tvalid    (rx_tvalid[3]),
    .rx4_tvalid    (rx_tvalid[4]),
    .rx5_tvalid    (rx_tvalid[5]),
    .rx6_tvalid    (rx_tvalid[6]),
    .rx7_tvalid    (rx_tvalid[7]),
    .rx0_tready    (rx_tready[0]),
    .rx1_tready    (rx_tready[1]),
    .rx2_tready    (rx_tready[2]),
    .rx3_tready    (rx_tready[3]),
    .rx4_tready    (rx_tready[4]),
    .rx5_tready    (rx_tready[5]),
    .rx6_tready    (rx_tready[6]),
    .rx7_tready    (rx_tready[7]),
    .host0_awvalid (host_awvalid[0]),
    .host1_awvalid (host_awvalid[1]),
    .host2_awvalid (host_awvalid[2]),
    .host3_awvalid (host_awvalid[3]),
    .host0_awready (host_awready[0]),
    .host1_awready (host_awready[1]),
    .host2_awready (host_awready[2]),
    .host3_awready (host_awready[3]),
    .host0_awaddr  (host_awaddr[0]),
    .host1_awaddr  (host_awaddr[1]),
    .host2_awaddr  (host_awaddr[2]),
    .host3_awaddr  (host_awaddr[3]),
    .host0_awlen   (host_awlen[0]),
    .host1_awlen   (host_awlen[1]),
    .host2_awlen   (host_awlen[2]),
    .host3_awlen   (host_awlen[3]),
    .host0_awsize  (host_awsize[0]),
    .host1_awsize  (host_awsize[1]),
    .host2_awsize  (host_awsize[2]),
    .host3_awsize  (host_awsize[3]),
    .host0_awburst (host_awburst[0]),
    .host1_awburst (host_awburst[1]),
    .host2_awburst (host_awburst[2]),
    .host3_awburst (host_awburst[3]),
    .host0_awid    (host_awid[0]),
    .host1_awid    (host_awid[1]),
    .host2_awid    (host_awid[2]),
    .host3_awid    (host_awid[3]),
    .host0_wvalid  (host_wvalid[0]),
    .host1_wvalid  (host_wvalid[1]),
    .host2_wvalid  (host_wvalid[2]),
    .host3_wvalid  (host_wvalid[3]),
    .host0_wready  (host_wready[0]),
    .host1_wready  (host_wready[1]),
    .host2_wready  (host_wready[2]),
    .host3_wready  (host_wready[3]),
    .host0_wdata   (host_wdata[0]),
    .host1_wdata   (host_wdata[1]),
    .host2_wdata   (host_wdata[2]),
    .host3_wdata   (host_wdata[3]),
    .host0_wstrb   (host_wstrb[0]),
    .host1_wstrb   (host_wstrb[1]),
    .host2_wstrb   (host_wstrb[2]),
    .host3_wstrb   (host_wstrb[3]),
    .host0_wlast   (host_wlast[0]),
    .host1_wlast   (host_wlast[1]),
    .host2_wlast   (host_wlast[2]),
    .host3_wlast   (host_wlast[3]),
    .host0_bvalid  (host_bvalid[0]),
    .host1_bvalid  (host_bvalid[1]),
    .host2_bvalid  (host_bvalid[2]),
    .host3_bvalid  (host_bvalid[3]),
    .host0_bready  (host_bready[0]),
    .host1_bready  (host_bready[1]),
    .host2_bready  (host_bready[2]),
    .host3_bready  (host_bready[3]),
    .host0_bid     (host_bid[0]),
    .host1_bid     (host_bid[1]),
    .host2_bid     (host_bid[2]),
    .host3_bid     (host_bid[3]),
    .host0_bresp   (host_bresp[0]),
    .host1_bresp   (host_bresp[1]),
    .host2_bresp   (host_bresp[2]),
    .host3_bresp   (host_bresp[3]),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .page0_valid   (page_valid[0]),
    .page1_valid   (page_valid[1]),
    .page0_ready   (page_ready[0]),
    .page1_ready   (page_ready[1]),
    .page0_addr    (page_addr[0]),
    .page1_addr    (page_addr[1]),
    .tx_in         (tx_in),
    .tx_out        (tx_out),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .csr_error     (csr_error),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Reporting and random numbers
  // ==========================================================================

  function automatic void finish_run();
    if (run_over) begin
      return;
    end
    run_over = 1;
    $display("NOTE completions by reason: full %0d segments %0d sequence %0d idle %0d init %0d",
             cpl_reasons[0], cpl_reasons[1], cpl_reasons[2], cpl_reasons[3], cpl_reasons[4]);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic string region_name(bit header_region);
    return header_region ? "header" : "payload";
  endfunction

  function automatic string access_name(bit write);
    return write ? "write" : "read";
  endfunction

  function automatic void fail(string check, string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR %0.3f ns core cycle %0d [%s] %s", $realtime, core_cycle, check, message);
    end
    if (errors == MAX_ERRORS) begin
      finish_run();
    end
  endfunction

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic bit chance_permille(int permille);
    return int'(rand32() % 1000) < permille;
  endfunction

  // ==========================================================================
  // Traffic and host settings
  // ==========================================================================

  int  profile;
  int  stream_gap_pct;
  bit  traffic_on     [8];
  int  aw_ready_pct   [4];
  int  w_ready_pct    [4];
  int  aw_ready_mode  [4];
  int  w_ready_mode   [4];
  bit  aw_toggle_phase [4];
  bit  w_toggle_phase  [4];
  bit  aw_hold        [4];
  bit  w_hold         [4];
  int  aw_period      [4];
  int  w_period       [4];
  bit [5:0] aw_pattern [4];
  bit [5:0] w_pattern  [4];
  int  b_latency_min  [4];
  int  b_latency_max  [4];
  bit  b_pulse;
  int  fail_permille;
  int  first_fail_pct;
  int  exokay_pct;
  int  cpl_ready_pct;
  int  page_mode      [2];
  int  page_gap_max;
  int  page_credit    [2];
  bit  page_refill    [2];

  // Measurement window
  bit     window_on;
  longint window_start;
  longint window_cycles;
  longint window_beats  [8];
  longint window_writes [2];
  longint window_slice_writes [8];
  longint window_last_write   [8];
  longint window_longest_gap  [8];

  // Windows of 1,000 writes of group 0 under cyclic readies
  localparam int CYCLIC_WINDOW = 1000;

  bit     cyclic_on;
  bit     cyclic_busy    [4];
  int     cyclic_count   [4];
  int     cyclic_total;
  int     cyclic_windows;
  longint cyclic_last    [4];
  longint cyclic_longest [4];
  int     cyclic_least   [4];
  int     cyclic_most    [4];
  longint cyclic_worst;

  function automatic void cyclic_write(int slice);
    if (cyclic_busy[slice] && core_cycle - cyclic_last[slice] > cyclic_longest[slice]) begin
      cyclic_longest[slice] = core_cycle - cyclic_last[slice];
    end
    cyclic_last[slice] = core_cycle;
    cyclic_count[slice]++;
    cyclic_total++;
    if (cyclic_total < CYCLIC_WINDOW) begin
      return;
    end
    for (int k = 0; k < 4; k++) begin
      if (cyclic_busy[k]) begin
        cyclic_least[k] = (cyclic_count[k] < cyclic_least[k]) ? cyclic_count[k] : cyclic_least[k];
        cyclic_most[k]  = (cyclic_count[k] > cyclic_most[k]) ? cyclic_count[k] : cyclic_most[k];
      end
      cyclic_count[k] = 0;
    end
    cyclic_total = 0;
    cyclic_windows++;
  endfunction

  // ==========================================================================
  // Reference model of segment processing
  // ==========================================================================

  int          epoch;
  bit          flow_synced   [8][256];
  logic [31:0] flow_expected [8][256];
  Page         flow_page     [8][256];
  bit          init_pending  [8][256];
  Page         slice_pages   [8][$];
  Page         close_queue   [8][$];
  int          pages_opened  [8];
  int          expect_segments    [8];
  int          expect_dropped     [8];
  int          expect_sequence    [8];
  int          expect_errors      [8];
  int          expect_completions [8];
  int          completions_seen   [8];
  bit          idle_allowed;

  // Register model
  logic [31:0] reg_scratch;
  logic [31:0] reg_ctrl;
  logic [31:0] reg_hdr_base_lo;
  logic [31:0] reg_hdr_base_hi;
  logic [31:0] reg_hdr_bits;
  logic [31:0] reg_idle_timeout;

  // Ring of free pages
  int          ring_next;
  bit          ring_taken     [RING_SIZE];
  int          ring_epoch     [RING_SIZE];
  int          ring_group     [RING_SIZE];
  int          ring_predicted [RING_SIZE];
  Page         ring_page      [RING_SIZE];
  int          group_pages_taken [2];
  int          slice_pages_predicted [8];
  bit          prediction_valid [2];

  function automatic int header_bits();
    return (reg_hdr_bits[4:0] > 20) ? 20 : int'(reg_hdr_bits[4:0]);
  endfunction

  function automatic logic [63:0] header_base();
    return {reg_hdr_base_hi, reg_hdr_base_lo[31:11], 11'b0};
  endfunction

  function automatic Page open_page(int slice, int flow);
    Page page;
    page = new(slice, flow, pages_opened[slice], epoch);
    pages_opened[slice]++;
    flow_page[slice][flow] = page;
    slice_pages[slice].push_back(page);
    return page;
  endfunction

  function automatic void close_page(int slice, int flow, int reason);
    Page page;
    page = flow_page[slice][flow];
    page.closed    = 1;
    page.reason    = reason;
    page.idle_race = idle_allowed && reason == REASON_SEQUENCE;
    flow_page[slice][flow] = null;
    if (reason == REASON_FULL || reason == REASON_SEGMENTS || reason == REASON_SEQUENCE) begin
      close_queue[slice].push_back(page);
    end
  endfunction

  // Steps of one segment, applied when its first beat is taken
  function automatic void process_segment(Segment segment);
    int          slice;
    int          flow;
    int          payload;
    int          room;
    int          take;
    logic [31:0] next_sequence;
    Page         page;
    slice = segment.slice;
    flow  = segment.flow;
    expect_segments[slice]++;

    if (segment.header > SLOT_BYTES || segment.header > segment.length) begin
      expect_dropped[slice]++;
      return;
    end
    payload = segment.length - segment.header;

    if (flow_synced[slice][flow] && segment.sequence_number != flow_expected[slice][flow]) begin
      expect_sequence[slice]++;
      if (flow_page[slice][flow] != null) begin
        close_page(slice, flow, REASON_SEQUENCE);
      end
    end

    if (flow_page[slice][flow] == null) begin
      void'(open_page(slice, flow));
    end
    page = flow_page[slice][flow];
    page.slot_segment[page.segments] = segment.id;
    page.slot_length[page.segments]  = segment.header;
    page.segments++;

    next_sequence = segment.sequence_number;
    while (payload > 0) begin
      if (flow_page[slice][flow] == null) begin
        void'(open_page(slice, flow));
      end
      page = flow_page[slice][flow];
      if (!page.have_sequence) begin
        page.have_sequence  = 1;
        page.first_sequence = next_sequence - 32'(page.bytes);
      end
      room = PAGE_BYTES - page.bytes;
      take = (payload < room) ? payload : room;
      page.bytes    += take;
      next_sequence += 32'(take);
      payload       -= take;
      if (page.bytes == PAGE_BYTES) begin
        close_page(slice, flow, REASON_FULL);
      end
    end

    flow_synced[slice][flow]   = 1;
    flow_expected[slice][flow] = segment.sequence_number + 32'(segment.length - segment.header);
    if (flow_page[slice][flow] != null && flow_page[slice][flow].segments == SLOTS) begin
      close_page(slice, flow, REASON_SEGMENTS);
    end
  endfunction

  // Everything that the block held is discarded by a core reset
  function automatic void reset_model();
    epoch++;
    for (int s = 0; s < 8; s++) begin
      for (int f = 0; f < 256; f++) begin
        flow_synced[s][f]  = 0;
        flow_page[s][f]    = null;
        init_pending[s][f] = 0;
      end
      slice_pages[s].delete();
      close_queue[s].delete();
      pages_opened[s]          = 0;
      expect_segments[s]       = 0;
      expect_dropped[s]        = 0;
      expect_sequence[s]       = 0;
      expect_errors[s]         = 0;
      expect_completions[s]    = 0;
      slice_pages_predicted[s] = 0;
    end
    for (int g = 0; g < 2; g++) begin
      group_pages_taken[g] = 0;
      prediction_valid[g]  = 1;
    end
    reg_ctrl         = 0;
    reg_hdr_base_lo  = 0;
    reg_hdr_base_hi  = 0;
    reg_hdr_bits     = 0;
    reg_idle_timeout = 0;
    idle_allowed     = 0;
  endfunction

  function automatic int open_page_count();
    int count;
    count = 0;
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < slice_pages[s].size(); j++) begin
        if (!slice_pages[s][j].reported) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Segment generator
  // ==========================================================================

  Segment      current_segment [8];
  int          current_beat    [8];
  int          run_flow        [8];
  int          run_left        [8];
  int          segment_number  [8];
  logic [31:0] next_sequence   [8][256];
  int          flow_offset     [8];
  int          flow_limit      [8];
  longint      beats_taken     [8];
  bit          stream_hold     [8];
  bit          planned_on      [8];
  int          planned_gap_pct [8];
  bit          planned_hold    [8];
  Segment      planned         [8][$];
  int          planned_wait    [8];
  longint      planned_stalls  [8];
  int          oos_permille;
  int          drop_pct;
  int          small_pct;

  function automatic Segment next_segment(int slice);
    int          flow;
    int          header;
    int          payload;
    int          length;
    int          pick;
    logic [31:0] sequence_number;
    Segment      segment;

    if (run_left[slice] == 0) begin
      if (profile == PROFILE_WORKLOAD) begin
        run_flow[slice] = (rand_range(0, 63) * 4 + flow_offset[slice]) % 256;
        run_left[slice] = rand_range(1, 6);
      end else if (profile == PROFILE_SHORT) begin
        run_flow[slice] = (run_flow[slice] + rand_range(1, 63) * 4) % 256;
        run_left[slice] = 1;
      end else begin
        run_flow[slice] = (rand_range(0, flow_limit[slice] - 1) * 16 + flow_offset[slice]) % 256;
        run_left[slice] = rand_range(1, 20);
      end
    end
    run_left[slice]--;
    flow = run_flow[slice];

    if (profile == PROFILE_WORKLOAD) begin
      header  = rand_range(54, 128);
      payload = rand_range(512, 1460);
    end else if (profile == PROFILE_SHORT) begin
      header  = 66;
      payload = 30;
    end else begin
      pick = rand_range(0, 99);
      if (pick < 5) begin
        header = 0;
      end else if (pick < 25) begin
        header = rand_range(1, 53);
      end else if (pick < 35) begin
        header = (pick % 3 == 0) ? 64 : ((pick % 3 == 1) ? 65 : 128);
      end else begin
        header = rand_range(54, 128);
      end
      pick = rand_range(0, 99);
      if (pick < small_pct / 4) begin
        payload = 0;
      end else if (pick < small_pct) begin
        payload = rand_range(1, 200);
      end else if (pick < 95) begin
        payload = rand_range(201, 1460);
      end else begin
        payload = rand_range(1461, 3000);
      end
      if (header == 0 && payload == 0) begin
        payload = 1;
      end
    end
    length = header + payload;

    // Headers over 128 bytes or over the segment are dropped
    if (chance(drop_pct)) begin
      if (chance(50)) begin
        header = chance(40) ? 129 : rand_range(130, 255);
        length = header + rand_range(0, 300);
      end else begin
        header = rand_range(2, 128);
        length = chance(40) ? header - 1 : rand_range(1, header - 1);
      end
    end

    if (chance_permille(oos_permille)) begin
      sequence_number = rand32();
    end else begin
      sequence_number = next_sequence[slice][flow];
    end
    if (header <= SLOT_BYTES && header <= length) begin
      next_sequence[slice][flow] = sequence_number + 32'(length - header);
    end

    segment = new(slice, flow, header, length, sequence_number, segment_number[slice]);
    segment_number[slice]++;
    return segment;
  endfunction

  // ==========================================================================
  // Parser streams
  // ==========================================================================

  task automatic drive_beat(int slice);
    Segment      segment;
    int          base;
    int          count;
    logic [255:0] data;
    logic [31:0] keep;
    segment = current_segment[slice];
    base    = current_beat[slice] * 32;
    count   = (segment.length - base < 32) ? segment.length - base : 32;
    for (int i = 0; i < 32; i++) begin
      if (i < count) begin
        data[i*8 +: 8] = segment.data_byte(base + i);
      end else begin
        data[i*8 +: 8] = rand32() & 8'hff;
      end
    end
    keep = (count == 32) ? 32'hffff_ffff : ((32'h1 << count) - 32'h1);
    rx_tdata[slice] <= data;
    rx_tkeep[slice] <= keep;
    rx_tlast[slice] <= (base + 32 >= segment.length);
    if (current_beat[slice] == 0) begin
      rx_tuser[slice] <= {16'h0, segment.sequence_number, 8'(segment.header), 8'(segment.flow)};
    end else begin
      rx_tuser[slice] <= {rand32(), rand32()};
    end
    rx_tvalid[slice] <= 1'b1;
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    for (int s = 0; s < 8; s++) begin
      if (!core_rst_n) begin
        // A segment cut by the reset is abandoned, and a fresh first beat
        // stays offered through the reset
        if (current_segment[s] != null && current_beat[s] != 0) begin
          current_segment[s] = null;
        end
        if (current_segment[s] == null && traffic_on[s]) begin
          current_segment[s] = next_segment(s);
          current_beat[s]    = 0;
        end
        if (current_segment[s] != null) begin
          drive_beat(s);
        end
        continue;
      end

      if (rx_tvalid[s] && rx_tready[s] === 1'b1) begin
        if (current_beat[s] == 0) begin
          process_segment(current_segment[s]);
          current_segment[s].stalls_before = planned_stalls[s];
        end
        beats_taken[s]++;
        if (window_on) begin
          window_beats[s]++;
        end
        current_beat[s]++;
        if (current_beat[s] == current_segment[s].beats()) begin
          current_segment[s] = null;
        end
      end else if (rx_tvalid[s]) begin
        if (planned_on[s]) begin
          planned_stalls[s]++;
        end
        continue;
      end

      // Planned segments, each followed by a fixed number of idle cycles
      if (planned_on[s]) begin
        if (current_segment[s] != null && current_beat[s] > 0 &&
            (planned_hold[s] || chance(planned_gap_pct[s]))) begin
          rx_tvalid[s] <= 1'b0;
          continue;
        end
        if (current_segment[s] == null && planned_wait[s] > 0) begin
          planned_wait[s]--;
        end else if (current_segment[s] == null && planned[s].size() > 0) begin
          current_segment[s] = planned[s].pop_front();
          current_beat[s]    = 0;
          planned_wait[s]    = current_segment[s].idle_after;
        end
        if (current_segment[s] != null) begin
          drive_beat(s);
        end else begin
          rx_tvalid[s] <= 1'b0;
        end
        continue;
      end

      if (stream_hold[s] && current_segment[s] != null && current_beat[s] > 0) begin
        rx_tvalid[s] <= 1'b0;
        continue;
      end

      if (current_segment[s] == null && traffic_on[s] && !chance(stream_gap_pct)) begin
        current_segment[s] = next_segment(s);
        current_beat[s]    = 0;
      end
      if (current_segment[s] != null && !chance(stream_gap_pct)) begin
        drive_beat(s);
      end else begin
        rx_tvalid[s] <= 1'b0;
      end
    end
  end

  function automatic bit streams_idle();
    for (int s = 0; s < 8; s++) begin
      if (current_segment[s] != null || planned[s].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit traffic_running();
    for (int s = 0; s < 8; s++) begin
      if (traffic_on[s]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Host write slaves
  // ==========================================================================

  bit          aw_taken      [4];
  logic [63:0] aw_address    [4];
  logic [2:0]  aw_identifier [4];
  bit          w_taken       [4];
  logic [511:0] w_data       [4];
  logic [63:0] w_strobe      [4];
  bit          aw_waiting    [4];
  logic [63:0] aw_held_addr  [4];
  logic [15:0] aw_held_ctrl  [4];
  bit          w_waiting     [4];
  logic [511:0] w_held_data  [4];
  logic [64:0] w_held_ctrl   [4];
  HostWrite    responses     [4][8][$];
  HostWrite    response_now  [4];
  int          outstanding_writes;
  longint      master_writes [4];
  longint      slice_master_writes [8][2];
  longint      double_response_cycles [2];
  bit          out_of_reset  [4];
  int          core_awake;
  bit          toggle_bit;
  longint      aw_take_cycle [4];
  longint      w_take_cycle  [4];
  longint      aw_handshakes [4];
  longint      w_handshakes  [4];
  longint      joint_writes  [4];
  longint      split_writes  [4];
  longint      late_handshakes [4][2];
  int          aw_wait       [4];
  int          w_wait        [4];
  bit          aw_ready_late [4];
  bit          w_ready_late  [4];
  int          longest_wait  [4][2];
  bit          rate_check    [4];
  longint      rate_cycles   [4];
  longint      rate_missed   [4];
  longint      rate_first_miss [4];
  longint      split_done_cycle [4];
  longint      split_pressed [4];

  // Ready for the next cycle. A late ready rises only after valid was seen
  // without it, so it is never high before the offer.
  function automatic bit next_ready(int mode, int percent, bit hold, bit toggle_phase,
                                    logic valid, logic ready, int period, logic [5:0] pattern);
    if (hold) begin
      return 0;
    end
    case (mode)
      READY_TOGGLE: return toggle_bit ^ toggle_phase;
      READY_LATE:   return valid === 1'b1 && ready !== 1'b1;
      READY_CYCLIC: return pattern[(core_cycle + 1) % period];
      default:      return chance(percent);
    endcase
  endfunction

  function automatic int image_check(Page page, bit header_region, int start,
                                     logic [63:0] strobe, logic [511:0] data);
    int value;
    for (int i = 0; i < 64; i++) begin
      if (strobe[i]) begin
        value = page.image_byte(header_region, start + i);
        if (value < 0 || value != int'(data[i*8 +: 8])) begin
          return i;
        end
      end
    end
    return -1;
  endfunction

  // The first write to a page names the slice's page that it serves; pages
  // of one slice must be used in the order of the ring
  function automatic Page bind_page(int slice, int ring, bit header_region, int start,
                                    logic [63:0] strobe, logic [511:0] data);
    Page page;
    page = null;
    for (int j = 0; j < slice_pages[slice].size(); j++) begin
      if (slice_pages[slice][j].ring < 0 &&
          image_check(slice_pages[slice][j], header_region, start, strobe, data) < 0) begin
        page = slice_pages[slice][j];
        break;
      end
    end
    if (page == null) begin
      fail("write_image", $sformatf("slice %0d writes page %0d (%s line %0d) with data of none of its open pages",
                                    slice, ring, region_name(header_region), start / 64));
      return null;
    end
    page.ring       = ring;
    ring_page[ring] = page;
    for (int j = 0; j < slice_pages[slice].size(); j++) begin
      if (slice_pages[slice][j].ring >= 0 && slice_pages[slice][j] != page) begin
        if ((slice_pages[slice][j].index < page.index) != (slice_pages[slice][j].ring < ring)) begin
          fail("ring_order", $sformatf("slice %0d uses page %0d as its page %0d, and page %0d as its page %0d",
                                       slice, ring, page.index, slice_pages[slice][j].ring,
                                       slice_pages[slice][j].index));
        end
      end
    end
    if (ring_predicted[ring] >= 0 && ring_predicted[ring] != slice) begin
      fail("page_fewest", $sformatf("page %0d should have gone to slice %0d, slice %0d writes it",
                                    ring, ring_predicted[ring], slice));
    end
    return page;
  endfunction

  function automatic void take_write(int master);
    logic [63:0]  address;
    logic [511:0] data;
    logic [63:0]  strobe;
    int           slice;
    int           bits;
    int           ring;
    int           start;
    int           bad;
    int           position;
    bit           header_region;
    longint       page_number;
    Page          page;
    HostWrite     write;

    address = aw_address[master];
    data    = w_data[master];
    strobe  = w_strobe[master];
    slice   = int'(aw_identifier[master]);
    master_writes[master]++;
    if (window_on) begin
      window_writes[master / 2]++;
      window_slice_writes[slice]++;
      if (core_cycle - window_last_write[slice] > window_longest_gap[slice]) begin
        window_longest_gap[slice] = core_cycle - window_last_write[slice];
      end
      window_last_write[slice] = core_cycle;
    end

    write          = new();
    write.id       = slice;
    write.strobe   = strobe;
    write.due      = core_cycle + rand_range(b_latency_min[master], b_latency_max[master]);
    write.fail     = chance_permille(fail_permille);
    write.response = write.fail ? (chance(50) ? 2'd2 : 2'd3) : (chance(exokay_pct) ? 2'd1 : 2'd0);
    responses[master][slice].push_back(write);
    outstanding_writes++;

    if (slice / 4 != master / 2) begin
      fail("awid", $sformatf("master %0d carries awid %0d of the other group", master, slice));
      return;
    end
    slice_master_writes[slice][master % 2]++;
    if (cyclic_on && slice < 4) begin
      cyclic_write(slice);
    end
    if (address[5:0] != 0) begin
      fail("awaddr", $sformatf("master %0d address %h is not line aligned", master, address));
      return;
    end
    if (strobe == 0) begin
      fail("wstrb", $sformatf("master %0d writes %h with no strobe", master, address));
      return;
    end

    // Header block or page
    bits = header_bits();
    if ((address >> (11 + bits)) == (header_base() >> (11 + bits))) begin
      header_region = 1;
      ring          = int'((address >> 11) & ((64'h1 << bits) - 1));
      start         = int'(address[10:0]);
    end else begin
      header_region = 0;
      page_number   = longint'(address[63:12]) - longint'(PAGE_BASE);
      ring          = (page_number >= 0 && page_number < RING_SIZE) ? int'(page_number) : -1;
      start         = int'(address[11:0]);
    end
    if (ring < 0 || ring >= ring_next || !ring_taken[ring]) begin
      fail("write_address", $sformatf("slice %0d writes %h, outside every page handed out", slice, address));
      return;
    end
    if (ring_epoch[ring] != epoch) begin
      fail("reset_clean", $sformatf("slice %0d writes page %0d, handed out before the last core reset", slice, ring));
      return;
    end
    if (ring_group[ring] != slice / 4) begin
      fail("page_group", $sformatf("slice %0d writes page %0d of the other group's ring", slice, ring));
      return;
    end

    page = ring_page[ring];
    if (page == null) begin
      page = bind_page(slice, ring, header_region, start, strobe, data);
      if (page == null) begin
        return;
      end
    end else if (page.slice != slice) begin
      fail("page_owner", $sformatf("page %0d of slice %0d is written by slice %0d", ring, page.slice, slice));
      return;
    end
    if (page.reported) begin
      fail("write_after_cpl", $sformatf("slice %0d writes page %0d after its completion", slice, ring));
      return;
    end

    bad = image_check(page, header_region, start, strobe, data);
    if (bad >= 0) begin
      fail("write_image", $sformatf("slice %0d page %0d %s byte %0d: expected %0d, seen %h",
                                    slice, ring, region_name(header_region), start + bad,
                                    page.image_byte(header_region, start + bad), data[bad*8 +: 8]));
      return;
    end
    for (int i = 0; i < 64; i++) begin
      if (strobe[i]) begin
        if (header_region ? page.header_state[start + i] != 0 : page.payload_state[start + i] != 0) begin
          fail("write_once", $sformatf("slice %0d page %0d %s byte %0d written twice",
                                       slice, ring, region_name(header_region), start + i));
          return;
        end
      end
    end
    for (int i = 0; i < 64; i++) begin
      if (strobe[i]) begin
        if (header_region) begin
          page.header_state[start + i] = 1;
        end else begin
          page.payload_state[start + i] = 1;
        end
      end
    end

    // A slice writes a page's payload and header slots upwards, and a master
    // keeps the order of one slice's writes, since the slice matches their
    // responses in that order
    position = start;
    while (!strobe[position - start]) begin
      position++;
    end
    if (position <= page.last_position[master % 2][header_region]) begin
      fail("write_order", $sformatf("master %0d: slice %0d writes page %0d %s byte %0d after byte %0d",
                                    master, slice, ring, region_name(header_region), position,
                                    page.last_position[master % 2][header_region]));
    end
    page.last_position[master % 2][header_region] = position;

    // A failed response to the first header slot or the first payload line
    // belongs to this page, not to the page that the flow closed before it
    if ((header_region ? start < SLOT_BYTES : start == 0) && chance(first_fail_pct)) begin
      write.fail     = 1;
      write.response = chance(50) ? 2'd2 : 2'd3;
    end
    page.outstanding++;
    write.page          = page;
    write.header_region = header_region;
    write.start         = start;
  endfunction

  function automatic void take_response(HostWrite write);
    Page page;
    outstanding_writes--;
    if (write.fail) begin
      expect_errors[write.id]++;
    end
    page = write.page;
    if (page == null || page.epoch != epoch) begin
      return;
    end
    for (int i = 0; i < 64; i++) begin
      if (write.strobe[i]) begin
        if (write.header_region) begin
          page.header_state[write.start + i] = 2;
        end else begin
          page.payload_state[write.start + i] = 2;
        end
        page.answered++;
      end
    end
    page.outstanding--;
    if (write.fail) begin
      page.error = 1;
    end
  endfunction

  function automatic HostWrite pick_response(int master);
    int       candidates [$];
    int       id;
    HostWrite write;
    for (int i = 0; i < 8; i++) begin
      if (responses[master][i].size() > 0 && responses[master][i][0].due <= core_cycle) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) begin
      return null;
    end
    id    = candidates[rand_range(0, candidates.size() - 1)];
    write = responses[master][id].pop_front();
    return write;
  endfunction

  always @(posedge core_clk) begin
    bit response_taken [4];
    bit strobed_unknown;
    toggle_bit = !toggle_bit;
    for (int m = 0; m < 4; m++) begin
      response_taken[m] = 0;
      if (!core_rst_n) begin
        aw_taken[m]      = 0;
        w_taken[m]       = 0;
        aw_waiting[m]    = 0;
        w_waiting[m]     = 0;
        aw_wait[m]       = 0;
        w_wait[m]        = 0;
        aw_ready_late[m] = 0;
        w_ready_late[m]  = 0;
        aw_handshakes[m] = 0;
        w_handshakes[m]  = 0;
        out_of_reset[m]  = 0;
        for (int i = 0; i < 8; i++) begin
          responses[m][i].delete();
        end
        response_now[m]   = null;
        outstanding_writes = 0;
        host_bvalid[m]   <= 1'b0;
        host_awready[m]  <= chance(50);
        host_wready[m]   <= chance(50);
        continue;
      end

      // Handshake rules of the master
      if (aw_waiting[m] && (host_awvalid[m] !== 1'b1 ||
          host_awaddr[m] !== aw_held_addr[m] ||
          {host_awlen[m], host_awsize[m], host_awburst[m], host_awid[m]} !== aw_held_ctrl[m])) begin
        fail("handshake_aw", $sformatf("master %0d changed AW before awready", m));
      end
      if (w_waiting[m] && (host_wvalid[m] !== 1'b1 || host_wdata[m] !== w_held_data[m] ||
          {host_wstrb[m], host_wlast[m]} !== w_held_ctrl[m])) begin
        fail("handshake_w", $sformatf("master %0d changed W before wready", m));
      end
      if (host_awvalid[m] === 1'b1 &&
          $isunknown({host_awaddr[m], host_awlen[m], host_awsize[m], host_awburst[m], host_awid[m]})) begin
        fail("handshake_aw", $sformatf("master %0d offers AW with unknown bits", m));
      end
      strobed_unknown = $isunknown({host_wstrb[m], host_wlast[m]});
      for (int i = 0; i < 64; i++) begin
        if (host_wstrb[m][i] === 1'b1 && $isunknown(host_wdata[m][i*8 +: 8])) begin
          strobed_unknown = 1;
        end
      end
      if (host_wvalid[m] === 1'b1 && strobed_unknown) begin
        fail("handshake_w", $sformatf("master %0d offers W with unknown strobes or strobed bytes", m));
      end
      if (core_awake > 8 && ($isunknown(host_awvalid[m]) || $isunknown(host_wvalid[m]) ||
          host_bready[m] !== 1'b1)) begin
        fail("host_control", $sformatf("master %0d awvalid %b wvalid %b bready %b out of reset",
                                       m, host_awvalid[m], host_wvalid[m], host_bready[m]));
      end
      if (!aw_taken[m] && !w_taken[m] && host_awvalid[m] === 1'b1 && host_wvalid[m] !== 1'b1) begin
        fail("aw_w_together", $sformatf("master %0d offers AW without W", m));
      end
      if (!aw_taken[m] && !w_taken[m] && host_wvalid[m] === 1'b1 && host_awvalid[m] !== 1'b1) begin
        fail("aw_w_together", $sformatf("master %0d offers W without AW", m));
      end
      if (aw_taken[m] && host_awvalid[m] === 1'b1) begin
        fail("next_write", $sformatf("master %0d offers its next AW before the last W was taken", m));
      end
      if (w_taken[m] && host_wvalid[m] === 1'b1) begin
        fail("next_write", $sformatf("master %0d offers its next W before the last AW was taken", m));
      end

      // A write on every cycle in which both readies are high
      if (rate_check[m] && host_awready[m] && host_wready[m] && !aw_taken[m] && !w_taken[m]) begin
        rate_cycles[m]++;
        if (host_awvalid[m] !== 1'b1 || host_wvalid[m] !== 1'b1) begin
          if (rate_missed[m] == 0) begin
            rate_first_miss[m] = core_cycle;
          end
          rate_missed[m]++;
        end
      end

      // Next write offered right after a write whose channels were taken apart
      if (split_done_cycle[m] == core_cycle - 1 && host_awvalid[m] === 1'b1) begin
        split_pressed[m]++;
      end

      // Address and data channels
      aw_waiting[m] = (host_awvalid[m] === 1'b1) && !host_awready[m];
      aw_held_addr[m] = host_awaddr[m];
      aw_held_ctrl[m] = {host_awlen[m], host_awsize[m], host_awburst[m], host_awid[m]};
      w_waiting[m] = (host_wvalid[m] === 1'b1) && !host_wready[m];
      w_held_data[m] = host_wdata[m];
      w_held_ctrl[m] = {host_wstrb[m], host_wlast[m]};

      // Handshakes, and the waits before them
      if (host_awvalid[m] === 1'b1 && host_awready[m]) begin
        aw_handshakes[m]++;
        if (aw_ready_late[m]) begin
          late_handshakes[m][0]++;
          if (aw_wait[m] == 0) begin
            fail("ready_late_rule", $sformatf("master %0d: late awready was high before awvalid", m));
          end
        end
      end
      if (host_wvalid[m] === 1'b1 && host_wready[m]) begin
        w_handshakes[m]++;
        if (w_ready_late[m]) begin
          late_handshakes[m][1]++;
          if (w_wait[m] == 0) begin
            fail("ready_late_rule", $sformatf("master %0d: late wready was high before wvalid", m));
          end
        end
      end
      aw_wait[m] = aw_waiting[m] ? aw_wait[m] + 1 : 0;
      w_wait[m]  = w_waiting[m] ? w_wait[m] + 1 : 0;
      if (aw_wait[m] > longest_wait[m][0]) begin
        longest_wait[m][0] = aw_wait[m];
      end
      if (w_wait[m] > longest_wait[m][1]) begin
        longest_wait[m][1] = w_wait[m];
      end
      if (host_awvalid[m] === 1'b1 && host_awready[m] && !aw_taken[m]) begin
        if (host_awlen[m] !== 8'd0 || host_awsize[m] !== 3'd6 || host_awburst[m] !== 2'd1) begin
          fail("aw_fields", $sformatf("master %0d awlen %0d awsize %0d awburst %0d",
                                      m, host_awlen[m], host_awsize[m], host_awburst[m]));
        end
        aw_taken[m]      = 1;
        aw_address[m]    = host_awaddr[m];
        aw_identifier[m] = host_awid[m];
        aw_take_cycle[m] = core_cycle;
      end
      if (host_wvalid[m] === 1'b1 && host_wready[m] && !w_taken[m]) begin
        if (host_wlast[m] !== 1'b1) begin
          fail("wlast", $sformatf("master %0d wlast low", m));
        end
        w_taken[m]       = 1;
        w_data[m]        = host_wdata[m];
        w_strobe[m]      = host_wstrb[m];
        w_take_cycle[m]  = core_cycle;
      end
      if (aw_taken[m] && w_taken[m]) begin
        take_write(m);
        if (aw_take_cycle[m] == w_take_cycle[m]) begin
          joint_writes[m]++;
        end else begin
          split_writes[m]++;
          split_done_cycle[m] = core_cycle;
        end
        aw_taken[m] = 0;
        w_taken[m]  = 0;
      end

      // Responses
      if (host_bvalid[m] && host_bready[m] === 1'b1) begin
        take_response(response_now[m]);
        response_now[m]   = null;
        response_taken[m] = 1;
      end
      if (response_now[m] == null && (!b_pulse || core_cycle % 8 == 0)) begin
        response_now[m] = pick_response(m);
      end
      if (response_now[m] != null) begin
        host_bvalid[m] <= 1'b1;
        host_bid[m]    <= 3'(response_now[m].id);
        host_bresp[m]  <= response_now[m].response;
      end else begin
        host_bvalid[m] <= 1'b0;
        host_bid[m]    <= 3'(rand32());
        host_bresp[m]  <= 2'(rand32());
      end

      host_awready[m] <= next_ready(aw_ready_mode[m], aw_ready_pct[m], aw_hold[m], aw_toggle_phase[m],
                                    host_awvalid[m], host_awready[m], aw_period[m], aw_pattern[m]);
      host_wready[m]  <= next_ready(w_ready_mode[m], w_ready_pct[m], w_hold[m], w_toggle_phase[m],
                                    host_wvalid[m], host_wready[m], w_period[m], w_pattern[m]);
      aw_ready_late[m] = aw_ready_mode[m] == READY_LATE && !aw_hold[m];
      w_ready_late[m]  = w_ready_mode[m] == READY_LATE && !w_hold[m];
    end
    for (int g = 0; g < 2; g++) begin
      if (response_taken[2*g] && response_taken[2*g+1]) begin
        double_response_cycles[g]++;
      end
    end
  end

  // ==========================================================================
  // Completion link
  // ==========================================================================

  bit           cpl_presented;
  logic [127:0] cpl_held;

  function automatic void check_completion(logic [127:0] data);
    longint page_number;
    int     ring;
    int     slice;
    int     reason;
    Page    page;
    bit     deterministic;

    page_number = longint'(data[51:0]) - longint'(PAGE_BASE);
    slice       = int'(data[80:78]);
    reason      = int'(data[83:81]);
    if (data[127:85] != 0) begin
      fail("cpl_fields", $sformatf("completion %h has unused bits set", data));
    end
    if (page_number < 0 || page_number >= ring_next || !ring_taken[int'(page_number)]) begin
      fail("cpl_page", $sformatf("completion of page %h, which was never handed out", data[51:0]));
      return;
    end
    ring = int'(page_number);
    if (ring_epoch[ring] != epoch) begin
      fail("reset_clean", $sformatf("completion of page %0d, handed out before the last core reset", ring));
      return;
    end
    page = ring_page[ring];
    if (page == null) begin
      fail("cpl_page", $sformatf("completion of page %0d (slice %0d reason %0d), which has no write",
                                 ring, slice, reason));
      return;
    end
    if (page.slice != slice) begin
      fail("cpl_slice", $sformatf("completion of page %0d names slice %0d, written by slice %0d",
                                  ring, slice, page.slice));
    end
    if (page.reported) begin
      fail("cpl_once", $sformatf("second completion of page %0d", ring));
      return;
    end

    // Closes by the sweep and by FLOW_INIT have no fixed place in the order
    if (!page.closed) begin
      if (flow_page[page.slice][page.flow] == page &&
          ((reason == REASON_IDLE && idle_allowed) ||
           (reason == REASON_INIT && init_pending[page.slice][page.flow]))) begin
        flow_page[page.slice][page.flow] = null;
        page.closed = 1;
        page.reason = reason;
        if (reason == REASON_INIT) begin
          flow_synced[page.slice][page.flow] = 0;
        end
      end else begin
        fail("cpl_open_page", $sformatf("completion of page %0d (reason %0d) while the page is open",
                                        ring, reason));
        return;
      end
    end

    // The sweep may close an idle page just before an out-of-sequence
    // segment of its flow, which then finds no page to close
    if (page.idle_race && page.reason == REASON_SEQUENCE && reason == REASON_IDLE) begin
      page.reason = REASON_IDLE;
      for (int j = 0; j < close_queue[page.slice].size(); j++) begin
        if (close_queue[page.slice][j] == page) begin
          close_queue[page.slice].delete(j);
          break;
        end
      end
    end
    deterministic = page.reason == REASON_FULL || page.reason == REASON_SEGMENTS ||
                    page.reason == REASON_SEQUENCE;
    if (deterministic) begin
      if (close_queue[page.slice].size() == 0 || close_queue[page.slice][0] != page) begin
        fail("cpl_order", $sformatf("slice %0d completes page %0d out of the order of closing",
                                    page.slice, ring));
        for (int j = 0; j < close_queue[page.slice].size(); j++) begin
          if (close_queue[page.slice][j] == page) begin
            close_queue[page.slice].delete(j);
            break;
          end
        end
      end else begin
        void'(close_queue[page.slice].pop_front());
      end
    end

    if (reason != page.reason || int'(data[64:52]) != page.bytes || int'(data[69:65]) != page.segments ||
        int'(data[77:70]) != page.flow) begin
      fail("cpl_fields", $sformatf("page %0d: seen bytes %0d segments %0d flow %0d reason %0d, expected %0d %0d %0d %0d",
                                   ring, data[64:52], data[69:65], data[77:70], reason,
                                   page.bytes, page.segments, page.flow, page.reason));
    end
    if (page.outstanding != 0 || page.answered != page.expected_bytes()) begin
      fail("cpl_after_b", $sformatf("completion of page %0d with %0d writes unanswered and %0d of %0d bytes answered",
                                    ring, page.outstanding, page.answered, page.expected_bytes()));
    end
    if (data[84] != page.error) begin
      fail("cpl_error", $sformatf("completion of page %0d has error %0d, expected %0d", ring, data[84], page.error));
    end
    if (data[84]) begin
      cpl_with_error++;
    end
    if (reason < 5) begin
      cpl_reasons[reason]++;
    end
    page.reported = 1;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cpl_presented = 0;
      cpl_ready    <= chance(50);
    end else begin
      if (cpl_presented && cpl_valid !== 1'b1) begin
        fail("handshake_cpl", "cpl_valid fell before the completion was taken");
      end else if (cpl_presented && cpl_data !== cpl_held) begin
        fail("handshake_cpl", "cpl_data changed before the completion was taken");
      end
      if (core_awake > 4 && $isunknown(cpl_valid)) begin
        fail("cpl_control", "cpl_valid unknown out of reset");
      end
      if (cpl_valid === 1'b1 && !cpl_presented) begin
        check_completion(cpl_data);
        cpl_held      = cpl_data;
        cpl_presented = 1;
      end
      if (cpl_valid === 1'b1 && cpl_ready) begin
        if (page_refill[int'(cpl_data[80])]) begin
          page_credit[int'(cpl_data[80])]++;
        end
        expect_completions[int'(cpl_data[80:78])]++;
        completions_seen[int'(cpl_data[80:78])]++;
        cpl_presented = 0;
      end
      cpl_ready <= chance(cpl_ready_pct);
    end
  end

  // ==========================================================================
  // Page links
  // ==========================================================================

  int page_offer [2];
  int page_gap   [2];

  // Fewest pages, then lowest number, among slices whose queue is not full
  function automatic int predict_slice(int group);
    int best;
    int held;
    int best_held;
    best      = -1;
    best_held = 9;
    for (int s = 4 * group; s < 4 * group + 4; s++) begin
      held = slice_pages_predicted[s] - pages_opened[s];
      if (held < 8 && held < best_held) begin
        best      = s;
        best_held = held;
      end
    end
    return best;
  endfunction

  always @(posedge core_clk) begin
    int ring;
    int slice;
    for (int g = 0; g < 2; g++) begin
      if (!core_rst_n) begin
        page_offer[g]  = -1;
        page_gap[g]    = 0;
        page_valid[g] <= 1'b0;
        continue;
      end
      if (core_awake > 4 && $isunknown(page_ready[g])) begin
        fail("page_control", $sformatf("page%0d_ready unknown out of reset", g));
      end
      if (page_valid[g] && page_ready[g] === 1'b1) begin
        ring = page_offer[g];
        ring_taken[ring] = 1;
        group_pages_taken[g]++;
        if (page_mode[g] == PAGES_COUNTED && prediction_valid[g]) begin
          slice = predict_slice(g);
          ring_predicted[ring] = slice;
          if (slice >= 0) begin
            slice_pages_predicted[slice]++;
          end else begin
            fail("page_full", $sformatf("page%0d_ready high while every slice of the group holds 8 pages", g));
          end
        end else begin
          prediction_valid[g] = 0;
        end
        page_offer[g] = -1;
        page_gap[g]   = (page_mode[g] == PAGES_COUNTED) ? 24 : rand_range(0, page_gap_max);
      end else if (page_valid[g]) begin
        continue;
      end
      if (page_gap[g] > 0) begin
        page_gap[g]--;
      end
      if (page_gap[g] == 0 && ring_next < RING_SIZE &&
          (page_mode[g] == PAGES_FREE || (page_mode[g] == PAGES_COUNTED && page_credit[g] > 0))) begin
        ring                 = ring_next;
        ring_next++;
        ring_epoch[ring]     = epoch;
        ring_group[ring]     = g;
        ring_predicted[ring] = -1;
        ring_taken[ring]     = 0;
        ring_page[ring]      = null;
        page_offer[g]        = ring;
        if (page_mode[g] == PAGES_COUNTED) begin
          page_credit[g]--;
        end
        page_valid[g] <= 1'b1;
        page_addr[g]  <= {PAGE_BASE + 52'(ring), 12'(rand32())};
      end else begin
        page_valid[g] <= 1'b0;
        page_addr[g]  <= {rand32(), rand32()};
      end
    end
  end

  // ==========================================================================
  // Transmit pass-through and reset behaviour of the core ports
  // ==========================================================================

  logic [575:0] tx_history [2];
  int           tx_samples;
  int           tx_checked;

  always @(posedge core_clk) begin
    logic [575:0] value;
    if (tx_samples >= 2) begin
      if (tx_out !== tx_history[1]) begin
        fail("tx_two_cycles", "tx_out differs from tx_in of two cycles earlier");
      end
      tx_checked++;
    end
    tx_history[1] = tx_history[0];
    tx_history[0] = tx_in;
    if (tx_samples < 2) begin
      tx_samples++;
    end
    for (int i = 0; i < 18; i++) begin
      value[i*32 +: 32] = rand32();
    end
    tx_in   <= value;
    scan_in <= 31'(rand32());
  end

  real core_fall_time;

  // A core reset that falls in the time step of a clock edge is already seen
  // here, but the outputs are still those of the cycle before, since the
  // reset's clears act in the same step. That edge is left unjudged.
  always @(posedge core_clk) begin
    if (!core_rst_n && $realtime == core_fall_time) begin
      core_awake <= 0;
    end else if (!core_rst_n) begin
      core_awake <= 0;
      for (int s = 0; s < 8; s++) begin
        if (rx_tready[s] !== 1'b0) begin
          fail("reset_ports", $sformatf("rx%0d_tready %b during core reset", s, rx_tready[s]));
        end
      end
      for (int m = 0; m < 4; m++) begin
        if (host_awvalid[m] !== 1'b0 || host_wvalid[m] !== 1'b0 || host_bready[m] !== 1'b0) begin
          fail("reset_ports", $sformatf("host%0d awvalid %b wvalid %b bready %b during core reset",
                                        m, host_awvalid[m], host_wvalid[m], host_bready[m]));
        end
      end
      if (cpl_valid !== 1'b0 || page_ready[0] !== 1'b0 || page_ready[1] !== 1'b0) begin
        fail("reset_ports", $sformatf("cpl_valid %b page0_ready %b page1_ready %b during core reset",
                                      cpl_valid, page_ready[0], page_ready[1]));
      end
    end else begin
      if (core_awake < 1000) begin
        core_awake <= core_awake + 1;
      end
      if (core_awake > 4) begin
        for (int s = 0; s < 8; s++) begin
          if ($isunknown(rx_tready[s])) begin
            fail("rx_control", $sformatf("rx%0d_tready unknown out of reset", s));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit  csr_abort;
  int  csr_ack_cycles;
  real csr_ack_time;
  real core_reset_time;
  real core_release_time;
  real csr_edge_time;

  task automatic reg_edge();
    @(posedge reg_clk);
    csr_edge_time = $realtime;
  endtask

  // The port is checked in mid-cycle, where requests driven at the rising
  // edge and the block's answers are both settled. Nothing is checked before
  // the power-on reset, because a netlist starts from any state.
  always @(negedge reg_clk) begin
    if (reg_cycle > 0 && reg_rst_n === 1'b1 && $isunknown(csr_ack)) begin
      fail("csr_protocol", "csr_ack unknown out of reset");
    end
    if (reg_cycle > 0 && csr_ack === 1'b1) begin
      if (!csr_req) begin
        fail("csr_protocol", "csr_ack without a request");
      end
      if (!reg_rst_n) begin
        fail("csr_reset", "csr_ack during the register reset");
      end
      if ((csr_write || csr_error) && csr_rdata !== 32'h0) begin
        fail("csr_protocol", $sformatf("csr_rdata %h with the ack of a write or failed access", csr_rdata));
      end
    end
  end

  // Called at a rising edge of reg_clk; returns at the edge of the
  // acknowledge, so that the next access can follow in the next cycle
  task automatic csr_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit acked);
    int          waited;
    bit          ack_seen;
    logic        error_seen;
    logic [31:0] rdata_seen;
    if ($realtime != csr_edge_time) begin
      reg_edge();
    end
    csr_req   <= 1'b1;
    csr_write <= write;
    csr_addr  <= address;
    csr_wdata <= write ? wdata : rand32();
    acked  = 0;
    error  = 0;
    rdata  = 0;
    waited = 0;
    forever begin
      // Sampled at the falling edge, because simulators differ in whether a
      // task woken by the rising edge sees the values before or after it
      @(negedge reg_clk);
      ack_seen   = csr_ack === 1'b1;
      error_seen = csr_error;
      rdata_seen = csr_rdata;
      reg_edge();
      waited++;

      // A register reset between the two edges clears the acknowledge
      if (!reg_rst_n) begin
        ack_seen = 0;
      end
      if (ack_seen) begin
        acked = 1;
        error = error_seen;
        rdata = rdata_seen;
        csr_ack_cycles = waited;
        csr_ack_time   = $realtime;
        csr_req <= 1'b0;
        break;
      end
      if (csr_abort) begin
        csr_req <= 1'b0;
        break;
      end
      if (waited > 200) begin
        fail("csr_timeout", $sformatf("no acknowledge for %s of %h", access_name(write), address));
        finish_run();
        csr_req <= 1'b0;
        break;
      end
    end
  endtask

  task automatic csr_idle(int cycles);
    csr_req <= 1'b0;
    repeat (cycles) reg_edge();
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    bit acked;
    csr_access(0, address, 0, rdata, error, acked);
    if (acked && error) begin
      fail("csr_read", $sformatf("read of %h failed", address));
    end
    csr_idle(rand_range(0, 1));
  endtask

  task automatic csr_write_register(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    bit          acked;
    csr_access(1, address, wdata, rdata, error, acked);
    if (acked && error) begin
      fail("csr_write", $sformatf("write of %h to %h failed", wdata, address));
    end
    csr_idle(rand_range(0, 1));
  endtask

  task automatic csr_expect(input logic [11:0] address, input logic [31:0] expected, input string check);
    logic [31:0] rdata;
    csr_read(address, rdata);
    if (rdata !== expected) begin
      fail(check, $sformatf("register %h reads %h, expected %h", address, rdata, expected));
    end
  endtask

  task automatic csr_expect_error(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                  input string check);
    logic [31:0] rdata;
    bit          error;
    bit          acked;
    csr_access(write, address, wdata, rdata, error, acked);
    if (!acked || !error) begin
      fail(check, $sformatf("%s of %h did not fail", access_name(write), address));
    end
    csr_idle(rand_range(0, 1));
  endtask

  task automatic write_core_register(input logic [11:0] address, input logic [31:0] value);
    csr_write_register(address, value);
    case (address)
      ADDR_CTRL:         reg_ctrl         = value & 32'h1;
      ADDR_HDR_BASE_LO:  reg_hdr_base_lo  = value & 32'hffff_f800;
      ADDR_HDR_BASE_HI:  reg_hdr_base_hi  = value;
      ADDR_HDR_BITS:     reg_hdr_bits     = value & 32'h1f;
      ADDR_IDLE_TIMEOUT: reg_idle_timeout = value & 32'hffff;
      default:           ;
    endcase
  endtask

  function automatic logic [11:0] slice_address(int slice, int counter);
    return 12'h200 + 12'(slice * 'h40) + 12'(counter * 4);
  endfunction

  // ==========================================================================
  // Flow of a run
  // ==========================================================================

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      csr_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 50 && !run_over);
    if (status !== 32'h0) begin
      fail("status", $sformatf("STATUS reads %h after the core reset", status));
    end
  endtask

  // Each bit of HDR_BITS is set in some runs and clear in others, with both
  // groups busy. The base has no constant bits, which could hide a wrong
  // width.
  localparam int HDR_BITS_WALK [6] = '{12, 13, 14, 16, 20, 25};

  int hdr_bits_turn;

  function automatic int next_hdr_bits();
    int bits;
    bits = HDR_BITS_WALK[(seed + hdr_bits_turn) % 6];
    hdr_bits_turn++;
    return bits;
  endfunction

  task automatic configure(int bits);
    logic [63:0] base;
    base = {16'h0000, 16'(rand32()), 21'(rand32()), 11'h0};
    write_core_register(ADDR_HDR_BASE_LO, base[31:0] | 32'(rand32() & 32'h7ff));
    write_core_register(ADDR_HDR_BASE_HI, base[63:32]);
    write_core_register(ADDR_HDR_BITS, 32'(bits));
    write_core_register(ADDR_CTRL, 32'h1);
  endtask

  task automatic set_traffic(bit on);
    for (int s = 0; s < 8; s++) begin
      traffic_on[s] = on;
    end
  endtask

  task automatic wait_streams_idle(int limit);
    int waited;
    waited = 0;
    while (!streams_idle() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!streams_idle()) begin
      fail("streams_stall", "segments still waiting to be taken");
    end
  endtask

  task automatic wait_quiet(int quiet_cycles, int limit);
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < quiet_cycles && waited < limit && !run_over) begin
      @(posedge core_clk);
      waited++;
      quiet++;
      for (int m = 0; m < 4; m++) begin
        if (host_awvalid[m] === 1'b1 || host_wvalid[m] === 1'b1 || host_bvalid[m] || aw_taken[m] || w_taken[m]) begin
          quiet = 0;
        end
      end
      if (cpl_valid === 1'b1 || outstanding_writes != 0 || !streams_idle()) begin
        quiet = 0;
      end
    end
    if (quiet < quiet_cycles) begin
      fail("quiet", $sformatf("block still busy after %0d cycles", limit));
    end
  endtask

  // Every open page is closed by the idle sweep once traffic has stopped
  task automatic drain();
    int waited;
    int ready_pct;
    set_traffic(0);
    wait_streams_idle(20000);
    wait_quiet(100, 20000);
    if (open_page_count() != 0) begin
      idle_allowed = 1;

      // The link holds back completions while the sweep closes the pages,
      // so that several wait in each slice's release queue
      ready_pct     = cpl_ready_pct;
      cpl_ready_pct = 0;
      write_core_register(ADDR_IDLE_TIMEOUT, 32'h1);
      wait_core(600);
      cpl_ready_pct = ready_pct;
      waited = 0;
      while (open_page_count() != 0 && waited < 5000 && !run_over) begin
        @(posedge core_clk);
        waited++;
      end
      wait_quiet(50, 5000);
    end
  endtask

  task automatic check_counters(int slice);
    logic [31:0] value;
    csr_expect(slice_address(slice, COUNTER_SEGMENTS), 32'(expect_segments[slice]), "counter_segments");
    csr_expect(slice_address(slice, COUNTER_DROPPED), 32'(expect_dropped[slice]), "counter_dropped");
    csr_expect(slice_address(slice, COUNTER_SEQUENCE), 32'(expect_sequence[slice]), "counter_sequence");
    csr_expect(slice_address(slice, COUNTER_ERRORS), 32'(expect_errors[slice]), "counter_errors");
    csr_expect(slice_address(slice, COUNTER_CPL), 32'(expect_completions[slice]), "counter_completions");
    csr_expect(slice_address(slice, COUNTER_FLOW_INIT), 32'h0, "flow_init_reads_zero");
  endtask

  task automatic check_pages_held(int group);
    logic [31:0] held;
    int          total;
    int          opened;
    total  = 0;
    opened = 0;
    for (int s = 4 * group; s < 4 * group + 4; s++) begin
      csr_read(slice_address(s, COUNTER_PAGES), held);
      if (held > 8) begin
        fail("counter_pages", $sformatf("slice %0d PAGES reads %h", s, held));
      end
      if (prediction_valid[group] && held != 32'(slice_pages_predicted[s] - pages_opened[s])) begin
        fail("page_fewest", $sformatf("slice %0d holds %0d pages, expected %0d",
                                      s, held, slice_pages_predicted[s] - pages_opened[s]));
      end
      total  += int'(held);
      opened += pages_opened[s];
    end
    if (total != group_pages_taken[group] - opened) begin
      fail("counter_pages", $sformatf("group %0d holds %0d pages, %0d were taken and %0d opened",
                                      group, total, group_pages_taken[group], opened));
    end
  endtask

  task automatic final_checks(int counter_slices);
    int first;
    for (int m = 0; m < 4; m++) begin
      if (aw_taken[m] || w_taken[m] || aw_handshakes[m] != w_handshakes[m]) begin
        fail("channel_drain", $sformatf("master %0d: %0d AW and %0d W taken since the core reset, AW %0d W %0d of a write pending",
                                        m, aw_handshakes[m], w_handshakes[m], aw_taken[m], w_taken[m]));
      end
    end
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < slice_pages[s].size(); j++) begin
        if (!slice_pages[s][j].reported) begin
          fail("all_pages_completed", $sformatf("slice %0d flow %0d page %0d (ring %0d, %0d bytes) never completed",
                                                s, slice_pages[s][j].flow, slice_pages[s][j].index,
                                                slice_pages[s][j].ring, slice_pages[s][j].bytes));
          break;
        end
      end
    end
    for (int g = 0; g < 2; g++) begin
      check_pages_held(g);
    end
    first = rand_range(0, 7);
    for (int i = 0; i < counter_slices; i++) begin
      check_counters((first + i) % 8);
    end
  endtask

  task automatic start_window();
    window_on    = 1;
    window_start = core_cycle;
    for (int s = 0; s < 8; s++) begin
      window_beats[s]        = 0;
      window_slice_writes[s] = 0;
      window_last_write[s]   = core_cycle;
      window_longest_gap[s]  = 0;
    end
    window_writes[0] = 0;
    window_writes[1] = 0;
  endtask

  task automatic stop_window();
    window_on     = 0;
    window_cycles = core_cycle - window_start;
    for (int s = 0; s < 8; s++) begin
      if (core_cycle - window_last_write[s] > window_longest_gap[s]) begin
        window_longest_gap[s] = core_cycle - window_last_write[s];
      end
    end
  endtask

  function automatic longint per_kcycle(longint count);
    return (window_cycles == 0) ? 0 : (count * 1000 + window_cycles / 2) / window_cycles;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  real reset_length;

  task automatic assert_core_reset();
    core_fall_time = $realtime;
    core_rst_n     = 1'b0;
    reset_model();
  endtask

  task automatic assert_reg_reset();
    reg_rst_n   = 1'b0;
    reg_scratch = 0;
  endtask

  // The request is held through a core reset alone, which the register
  // block answers, and abandoned at a register reset, which it never answers
  task automatic pulse_core_reset();
    core_reset_time   = $realtime;
    core_release_time = 1.0e12;
    assert_core_reset();
    #(reset_length);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic pulse_reg_reset();
    csr_abort = 1;
    assert_reg_reset();
    #(reset_length);
    reg_rst_n = 1'b1;
  endtask

  // An offset within a cycle, so that a reset edge never meets a clock edge
  function automatic real inside_cycle(real period);
    return period * (0.1 + 0.8 * real'(rand32() % 1000) / 1000.0);
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic settings_default();
    profile        = PROFILE_MIXED;
    stream_gap_pct = 10;
    oos_permille   = 30;
    drop_pct       = 2;
    small_pct      = 30;
    b_pulse        = 0;
    fail_permille  = 0;
    first_fail_pct = 25;
    exokay_pct     = 10;
    cpl_ready_pct  = 70;
    page_gap_max   = 4;
    for (int m = 0; m < 4; m++) begin
      aw_ready_pct[m]    = 75;
      w_ready_pct[m]     = 75;
      aw_ready_mode[m]   = READY_RANDOM;
      w_ready_mode[m]    = READY_RANDOM;
      aw_toggle_phase[m] = 0;
      w_toggle_phase[m]  = 0;
      aw_hold[m]         = 0;
      w_hold[m]          = 0;
      aw_period[m]       = 1;
      w_period[m]        = 1;
      aw_pattern[m]      = 6'h1;
      w_pattern[m]       = 6'h1;
      b_latency_min[m]   = 2;
      b_latency_max[m]   = 12;
    end
    for (int g = 0; g < 2; g++) begin
      page_mode[g]   = PAGES_FREE;
      page_credit[g] = 0;
      page_refill[g] = 0;
    end
    for (int s = 0; s < 8; s++) begin
      flow_offset[s]     = rand_range(0, 15);
      flow_limit[s]      = 16;
      planned_gap_pct[s] = 0;
      planned_hold[s]    = 0;
    end
  endtask

  task automatic settings_workload();
    profile        = PROFILE_WORKLOAD;
    stream_gap_pct = 0;
    oos_permille   = 10;
    drop_pct       = 0;
    cpl_ready_pct  = 100;
    page_gap_max   = 0;
    for (int m = 0; m < 4; m++) begin
      aw_ready_pct[m]  = 100;
      w_ready_pct[m]   = 100;
      b_latency_min[m] = 2;
      b_latency_max[m] = 4;
    end
    for (int s = 0; s < 8; s++) begin
      flow_offset[s] = rand_range(0, 3);
    end
  endtask

  task automatic run_workload();
    longint beats;
    longint writes;
    settings_workload();
    set_traffic(1);
    wait_core(300);
    start_window();
    wait_core(3000);
    stop_window();
    beats  = 0;
    writes = 0;
    for (int s = 0; s < 8; s++) begin
      beats += window_beats[s];
    end
    writes = window_writes[0] + window_writes[1];
    drain();
    final_checks(2);
    $display("FIGURE group_writes_per_kcycle %0d", per_kcycle(writes) / 2);
    $display("FIGURE beats_per_kcycle %0d", per_kcycle(beats) / 8);
  endtask

  task automatic run_one_slice();
    int slice;
    int other;
    settings_workload();
    for (int m = 0; m < 4; m++) begin
      aw_ready_pct[m] = 80;
      w_ready_pct[m]  = 80;
    end
    slice = rand_range(0, 7);
    traffic_on[slice] = 1;
    wait_core(2500);
    drain();
    final_checks(1);
    check_counters(slice);
    $display("NOTE slice %0d wrote %0d lines on master %0d and %0d on master %0d", slice,
             slice_master_writes[slice][0], (slice / 4) * 2, slice_master_writes[slice][1], (slice / 4) * 2 + 1);
    if (slice_master_writes[slice][0] == 0 || slice_master_writes[slice][1] == 0) begin
      fail("both_masters", $sformatf("slice %0d alone used one master only", slice));
    end
    other = 2 * (1 - slice / 4);
    if (master_writes[other] != 0 || master_writes[other + 1] != 0) begin
      fail("one_slice_only", "the idle group's masters carried writes");
    end
  endtask

  task automatic run_group();
    int     group;
    longint rate;
    settings_workload();
    group = rand_range(0, 1);
    for (int s = 4 * group; s < 4 * group + 4; s++) begin
      traffic_on[s] = 1;
    end
    wait_core(300);
    start_window();
    wait_core(2500);
    stop_window();
    rate = per_kcycle(window_writes[group]);
    drain();
    final_checks(2);
    $display("FIGURE group_writes_per_kcycle %0d", rate);
    if (rate > 2000 || rate < 1800) begin
      fail("group_rate", $sformatf("group %0d carried %0d writes per 1,000 cycles", group, rate));
    end
  endtask

  task automatic run_bresp();
    int slice;
    settings_default();
    b_pulse        = 1;
    fail_permille  = 30;
    first_fail_pct = 40;
    oos_permille   = 60;

    // Mostly short payloads, so that pages also close at their sixteenth
    // segment and every close reason meets the failed responses
    small_pct      = 90;
    for (int m = 0; m < 4; m++) begin
      b_latency_min[m] = (m % 2 == 0) ? 1 : 25;
      b_latency_max[m] = (m % 2 == 0) ? 6 : 70;
    end
    set_traffic(1);
    wait_core(2000);

    // A page closed at its sixteenth segment and one closed full, whatever
    // the random traffic gave
    set_traffic(0);
    wait_streams_idle(20000);
    slice = rand_range(0, 7);
    planned_on[slice] = 1;
    for (int i = 0; i < SLOTS; i++) begin
      void'(plan_segment(slice, 250, rand_range(0, 20), 1, 0));
    end
    for (int i = 0; i < 3; i++) begin
      void'(plan_payload(slice, 251, 1500));
    end
    wait_streams_idle(20000);
    planned_on[slice] = 0;
    drain();
    final_checks(4);
    $display("NOTE %0d and %0d cycles with responses on both masters of group 0 and 1, %0d completions with error",
             double_response_cycles[0], double_response_cycles[1], cpl_with_error);
    if (double_response_cycles[0] == 0 || double_response_cycles[1] == 0) begin
      fail("two_b_one_cycle", "no cycle in which both masters of a group answered");
    end
    if (cpl_with_error == 0) begin
      fail("error_flag", "no completion carried an injected error");
    end
    if (cpl_reasons[REASON_FULL] == 0 || cpl_reasons[REASON_SEGMENTS] == 0 ||
        cpl_reasons[REASON_SEQUENCE] == 0 || cpl_reasons[REASON_IDLE] == 0) begin
      fail("cpl_reasons", "a close reason was never seen");
    end
  endtask

  // An acknowledge without error may not come while the core is in reset,
  // but for the first edge after the assertion, which may close an access
  // already answered
  function automatic bit ack_in_core_reset();
    return csr_ack_time > core_reset_time + reg_period && csr_ack_time < core_release_time;
  endfunction

  task automatic core_reset_accesses();
    logic [31:0] rdata;
    bit          error;
    bit          acked;
    logic [31:0] scratch;
    csr_access(1, ADDR_HDR_BITS, 32'h7, rdata, error, acked);
    if (!acked || !error || rdata !== 0) begin
      fail("csr_core_in_reset", "a core register write during the core reset was not failed");
    end
    if (core_rst_n) begin
      fail("csr_core_in_reset", "the core register access during the core reset outlasted it");
    end
    csr_idle(0);
    csr_access(0, ADDR_STATUS, 0, rdata, error, acked);
    if (!acked || error || (!core_rst_n && rdata !== 32'h1)) begin
      fail("status", $sformatf("STATUS reads %h during the core reset", rdata));
    end
    csr_idle(0);
    scratch = rand32();
    csr_access(1, ADDR_SCRATCH, scratch, rdata, error, acked);
    if (!acked || error) begin
      fail("csr_reg_in_core_reset", "SCRATCH write failed during the core reset");
    end
    reg_scratch = scratch;
    csr_idle(0);
    csr_access(0, ADDR_ID, 0, rdata, error, acked);
    if (!acked || error || rdata !== BLOCK_ID) begin
      fail("csr_reg_in_core_reset", $sformatf("ID reads %h during the core reset", rdata));
    end
    csr_idle(0);
    csr_access(0, ADDR_SCRATCH, 0, rdata, error, acked);
    if (!acked || error || rdata !== scratch) begin
      fail("csr_reg_in_core_reset", $sformatf("SCRATCH reads %h during the core reset", rdata));
    end
    csr_req <= 1'b0;
  endtask

  // One core reset in mid-traffic, the first also in mid-access
  task automatic core_reset_in_traffic(bit in_access);
    logic [31:0] rdata;
    logic [31:0] expected;
    bit          error;
    bit          acked;
    int          pending;
    set_traffic(1);
    wait_core(rand_range(600, 900));
    reg_edge();
    pending  = 0;
    expected = 0;
    fork
      begin
        if (in_access) begin
          csr_access(1, ADDR_IDLE_TIMEOUT, 32'h0000_f000, rdata, error, acked);
          if (acked && !error && ack_in_core_reset()) begin
            fail("csr_core_in_reset", "a write cut by the core reset was acknowledged without error during it");
          end
          if (acked && !error && csr_ack_time > core_release_time && core_release_time > core_reset_time) begin
            expected = 32'h0000_f000;
          end
          $display("NOTE write cut by the core reset: acked %0d error %0d at %0.3f ns", acked, error, csr_ack_time);
          csr_idle(1);
        end else begin
          wait (core_rst_n === 1'b0);
          reg_edge();
          core_reset_accesses();
        end
      end
      begin
        #(reg_period * real'(in_access ? rand_range(0, 1) : 0) + inside_cycle(reg_period));
        pending = outstanding_writes;
        pulse_core_reset();
      end
    join
    if (pending == 0) begin
      fail("reset_pending_b", "no write response was pending at the core reset");
    end

    // An access in the first register cycle after the release
    if (core_release_time > csr_edge_time) begin
      reg_edge();
      csr_access(0, ADDR_CTRL, 0, rdata, error, acked);
      if (!acked || rdata !== 0) begin
        fail("csr_after_core_reset", $sformatf("first access after the core reset: acked %0d rdata %h", acked, rdata));
      end
      csr_idle(1);
    end
    csr_expect(ADDR_SCRATCH, reg_scratch, "csr_reg_in_core_reset");
    wait_core_ready();
    csr_expect(ADDR_IDLE_TIMEOUT, expected, "reset_write_once");
    csr_expect(ADDR_HDR_BITS, 32'h0, "csr_core_in_reset");
    reg_idle_timeout = expected;
    write_core_register(ADDR_IDLE_TIMEOUT, 32'h0);
    configure(next_hdr_bits());
  endtask

  task automatic run_core_reset();
    settings_default();
    for (int m = 0; m < 4; m++) begin
      b_latency_min[m] = 20;
      b_latency_max[m] = 60;
    end
    fork
      begin
        // Beats must be on offer in the first core cycle after a release
        forever begin
          @(posedge core_rst_n);
          @(posedge core_clk);
          for (int s = 0; s < 8; s++) begin
            if (traffic_on[s] && rx_tvalid[s] !== 1'b1) begin
              fail("bench_stimulus", $sformatf("rx%0d_tvalid low after the release", s));
            end
          end
        end
      end
    join_none
    core_reset_in_traffic(0);
    core_reset_in_traffic(1);
    wait_core(1200);
    drain();
    final_checks(3);

    // Sweep rounds, one slice of each group at a time
    for (int m = 0; m < 4; m++) begin
      aw_ready_pct[m]  = 100;
      w_ready_pct[m]   = 100;
      b_latency_min[m] = 2;
      b_latency_max[m] = 6;
    end
    cpl_ready_pct = 100;
    page_gap_max  = 0;
    for (int round = 0; round < 4 && !run_over; round++) begin
      sweep_round((2 + round) % 4, 4 + (round + seed) % 4);
    end
  endtask

  // ==========================================================================
  // Idle sweep against a train of segments
  // ==========================================================================

  // Single-beat segment of 32 bytes
  function automatic Segment plan_segment(int slice, int flow, int header, bit in_sequence, int idle_after);
    Segment      segment;
    logic [31:0] sequence_number;
    sequence_number = next_sequence[slice][flow];
    if (!in_sequence) begin
      sequence_number += 32'(rand_range(1, 1 << 20));
    end
    next_sequence[slice][flow] = sequence_number + 32'(32 - header);
    segment = new(slice, flow, header, 32, sequence_number, segment_number[slice]);
    segment.idle_after = idle_after;
    segment_number[slice]++;
    planned[slice].push_back(segment);
    return segment;
  endfunction

  localparam int SWEEP_FLOWS   = 48;
  localparam int SWEEP_STEP    = 3;
  localparam int SWEEP_TIMEOUT = 8;

  // A core reset leaves every sweep at flow 0, where it waits while
  // IDLE_TIMEOUT is zero, so the sweep starts behind a train of segments that
  // is already running when the timeout is set. The train's flows lie
  // SWEEP_STEP apart, and each out-of-sequence train segment is followed by
  // SWEEP_STEP + 1 idle cycles, in which the sweep reads as many flows. It
  // gains one flow a segment, and so reads one train flow in exactly the
  // cycle before that flow's lead beat enters the context pipeline.
  task automatic sweep_round(int first, int second);
    int     slices [2];
    int     met;
    int     idle;
    Page    page;
    Segment train [2][SWEEP_FLOWS];
    slices = '{first, second};

    wait_quiet(20, 5000);
    reg_edge();
    #(inside_cycle(reg_period));
    pulse_core_reset();
    reg_edge();
    wait_core_ready();
    configure(next_hdr_bits());

    // One open page on each train and filler flow
    foreach (slices[i]) begin
      planned_on[slices[i]] = 1;
      for (int f = 0; f < SWEEP_FLOWS; f++) begin
        void'(plan_segment(slices[i], SWEEP_STEP * f, rand_range(0, 30), 1, 0));
      end
    end
    wait_streams_idle(20000);
    wait_quiet(50, 20000);
    wait_core(16 * SWEEP_TIMEOUT + 32);

    // Train. Every train segment takes a page, one every SWEEP_STEP + 2
    // cycles, and the group's page link gives one every 4 cycles at most. The
    // queue must keep 4 pages beyond those held back for segments in flight,
    // so a faster train stalls once the link's refill latency has drained it.
    idle_allowed = 1;
    foreach (slices[i]) begin
      planned_stalls[slices[i]] = 0;
      for (int f = 0; f < SWEEP_FLOWS; f++) begin
        train[i][f] = plan_segment(slices[i], SWEEP_STEP * f, rand_range(0, 30), 0, SWEEP_STEP + 1);
      end
    end
    wait_core(rand_range(0, 8));
    write_core_register(ADDR_IDLE_TIMEOUT, 32'(SWEEP_TIMEOUT));
    wait_streams_idle(20000);
    foreach (slices[i]) begin
      planned_on[slices[i]] = 0;
    end
    drain();
    final_checks(0);

    // The train's first pages close by their segments up to the meeting and
    // by the sweep after it
    foreach (slices[i]) begin
      check_counters(slices[i]);
      met  = 0;
      idle = 0;
      for (int f = 0; f < SWEEP_FLOWS; f++) begin
        page = slice_pages[slices[i]][f];
        if (page.reason == REASON_IDLE) begin
          idle++;
        end else if (idle == 0) begin
          met++;
        end
      end
      $display("NOTE slice %0d: the sweep met the train at flow %0d, %0d first pages closed idle, %0d stalled cycles",
               slices[i], (met > 0) ? train[i][met - 1].flow : -1, idle, planned_stalls[slices[i]]);
      if (met == 0 || idle == 0) begin
        fail("sweep_meets_train", $sformatf("slice %0d: the sweep never met the train", slices[i]));
      end else if (train[i][met - 1].stalls_before != 0) begin
        fail("sweep_meets_train", $sformatf("slice %0d: the train stalled before it met the sweep", slices[i]));
      end
    end
  endtask

  localparam int HOLD_TIMEOUT = 200;
  localparam int HOLD_TICKS   = 150;

  // One page on a flow of each group of sixteen flows in every slice, then
  // an IDLE_TIMEOUT of 200 ticks, while no page is idle for more than 150.
  // The sweep visits every flow several times in that window, and any idle
  // close fails, since idle closes are not allowed until the drain.
  task automatic run_idle_hold();
    longint planned_at;
    settings_default();
    cpl_ready_pct = 100;
    idle_allowed  = 0;
    write_core_register(ADDR_IDLE_TIMEOUT, 32'h0);
    planned_at    = core_cycle;

    // pages on every flow group
    for (int s = 0; s < 8; s++) begin
      planned_on[s] = 1;
      for (int group = 0; group < 16; group++) begin
        void'(plan_segment(s, 16 * group + (group + s) % 16, rand_range(0, 30), 1, 0));
      end
    end
    wait_streams_idle(20000);
    for (int s = 0; s < 8; s++) begin
      planned_on[s] = 0;
    end

    // sweep under a timeout not yet reached
    write_core_register(ADDR_IDLE_TIMEOUT, 32'(HOLD_TIMEOUT));
    if (core_cycle - planned_at > longint'(16 * HOLD_TICKS - 1100)) begin
      fail("idle_hold", $sformatf("bench: IDLE_TIMEOUT set %0d cycles after the first segment, too late for two sweep rounds",
                                  core_cycle - planned_at));
    end
    while (core_cycle - planned_at < longint'(16 * HOLD_TICKS)) begin
      @(posedge core_clk);
    end
    $display("NOTE idle_hold: %0d pages open %0d cycles after the first segment, IDLE_TIMEOUT %0d ticks",
             open_page_count(), core_cycle - planned_at, HOLD_TIMEOUT);
    if (open_page_count() != 8 * 16) begin
      fail("idle_hold", $sformatf("%0d pages open, expected %0d", open_page_count(), 8 * 16));
    end
    drain();
    final_checks(0);
  endtask

  task automatic run_reg_reset();
    logic [31:0] rdata;
    logic [31:0] value;
    bit          error;
    bit          acked;
    settings_default();
    set_traffic(1);
    for (int round = 0; round < 2; round++) begin
      wait_core(rand_range(500, 800));
      csr_write_register(ADDR_SCRATCH, 32'hcafe_0000 | 32'(round));
      reg_scratch = 32'hcafe_0000 | 32'(round);
      write_core_register(ADDR_IDLE_TIMEOUT, 32'h0000_a000);
      reg_edge();
      csr_abort = 0;
      value     = 32'h0000_e000 + 32'(round);
      fork
        begin
          csr_access(1, ADDR_IDLE_TIMEOUT, value, rdata, error, acked);
          if (acked && csr_abort) begin
            fail("csr_reset", "the access cut by the register reset was acknowledged");
          end
          // Accesses presented during the reset must wait unanswered
          if (!reg_rst_n) begin
            csr_abort = 0;
            csr_req   <= 1'b1;
            csr_write <= 1'b0;
            csr_addr  <= ADDR_ID;
            repeat (3) reg_edge();
            csr_req   <= 1'b0;
          end
        end
        begin
          #(reg_period * real'(rand_range(0, 3)) + inside_cycle(reg_period));
          pulse_reg_reset();
        end
      join

      // An access in the first register cycle after the release
      reg_edge();
      csr_abort = 0;
      csr_access(0, ADDR_IDLE_TIMEOUT, 0, rdata, error, acked);
      if (!acked || error || (rdata !== 32'h0000_a000 && rdata !== value)) begin
        fail("reset_write_once", $sformatf("after the register reset IDLE_TIMEOUT reads %h (acked %0d error %0d)",
                                           rdata, acked, error));
      end
      csr_idle(0);
      csr_expect(ADDR_SCRATCH, 32'h0, "reg_reset_scratch");
      write_core_register(ADDR_IDLE_TIMEOUT, 32'h0000_d000 + 32'(round));
      csr_expect(ADDR_IDLE_TIMEOUT, 32'h0000_d000 + 32'(round), "reset_write_once");
      wait_core(200);
      csr_expect(ADDR_IDLE_TIMEOUT, 32'h0000_d000 + 32'(round), "reset_write_once");
      csr_expect(ADDR_CTRL, 32'h1, "reg_reset_core_kept");
    end
    init_cut_by_reg_reset();
    write_core_register(ADDR_IDLE_TIMEOUT, 32'h0);
    wait_core(500);
    drain();
    final_checks(3);
  endtask

  // Whether the slice's stream is inside a segment with at least this many
  // beats still to send. The handle is tested on its own, because the
  // gate-level build evaluated the method on a null handle when both stood
  // in one condition.
  function automatic bit segment_left(int slice, int beats);
    if (current_segment[slice] == null || current_beat[slice] == 0) begin
      return 0;
    end
    return current_segment[slice].beats() - current_beat[slice] >= beats;
  endfunction

  // A FLOW_INIT that a stopped parser holds up outlives a register reset in
  // the core domain. An access to that slice fails until the segment ends,
  // while a core register is still served, and the slice answers again
  // after it.
  task automatic init_cut_by_reg_reset();
    logic [31:0] rdata;
    bit          error;
    bit          acked;
    int          slice;
    int          flow;
    int          kept;
    int          first;
    int          waited;
    slice  = rand_range(0, 7);
    waited = 0;
    while (waited < 5000 && !segment_left(slice, 3)) begin
      @(posedge core_clk);
      waited++;
    end
    stream_hold[slice] = 1;
    traffic_on[slice]  = 0;
    if (current_segment[slice] == null) begin
      fail("bench_stimulus", $sformatf("slice %0d offered no segment of three beats or more", slice));
    end

    // A flow without state, which the init leaves as it is
    flow  = -1;
    first = rand_range(0, 255);
    for (int i = 0; i < 256 && flow < 0; i++) begin
      if (!flow_synced[slice][(first + i) % 256] && flow_page[slice][(first + i) % 256] == null) begin
        flow = (first + i) % 256;
      end
    end
    init_pending[slice][flow] = 1;

    reg_edge();
    csr_abort = 0;
    fork
      begin
        csr_access(1, slice_address(slice, COUNTER_FLOW_INIT), 32'(flow), rdata, error, acked);
        if (acked) begin
          fail("init_waits_segment", $sformatf("FLOW_INIT of slice %0d acknowledged inside a stopped segment", slice));
        end
      end
      begin
        #(reg_period * 4.0 + inside_cycle(reg_period));
        pulse_reg_reset();
      end
    join

    // The slice still holds the cut init, so an access to it fails. Once the
    // segment ends the slice answers again. The odd register index would
    // turn into the counter below it with a stuck index bit.
    reg_edge();
    csr_abort = 0;
    csr_access(0, slice_address(slice, COUNTER_DROPPED), 0, rdata, error, acked);
    if (!acked || !error || rdata !== 32'h0) begin
      fail("access_after_init", $sformatf("slice %0d DROPPED read behind the cut FLOW_INIT: acked %0d error %0d rdata %h",
                                          slice, acked, error, rdata));
    end
    csr_idle(1);

    // Meanwhile a core register is written as usual, and a FLOW_INIT of a
    // flow with an open page fails and closes nothing
    csr_access(1, ADDR_CTRL, 32'h1, rdata, error, acked);
    if (!acked || error) begin
      fail("enable_after_reg_reset", $sformatf("CTRL = 1 behind the cut FLOW_INIT: acked %0d error %0d", acked, error));
    end
    csr_idle(1);
    kept = -1;
    for (int f = 0; f < 256 && kept < 0; f++) begin
      if (flow_page[slice][f] != null) begin
        kept = f;
      end
    end
    if (kept < 0) begin
      fail("bench_stimulus", $sformatf("slice %0d has no open page behind the cut FLOW_INIT", slice));
    end else begin
      csr_access(1, slice_address(slice, COUNTER_FLOW_INIT), 32'(kept), rdata, error, acked);
      if (!acked || !error) begin
        fail("busy_slice_access", $sformatf("FLOW_INIT of slice %0d while it holds the cut init: acked %0d error %0d",
                                            slice, acked, error));
      end
      csr_idle(1);
    end
    stream_hold[slice] = 0;
    waited = 0;
    while (current_segment[slice] != null && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_core(20);
    csr_access(0, slice_address(slice, COUNTER_DROPPED), 0, rdata, error, acked);
    $display("NOTE slice %0d DROPPED read after the segment that held the cut FLOW_INIT took %0d register cycles",
             slice, csr_ack_cycles);
    if (!acked || error || rdata !== 32'(expect_dropped[slice])) begin
      fail("access_after_init", $sformatf("slice %0d DROPPED reads %h (acked %0d error %0d), expected %h",
                                          slice, rdata, acked, error, expect_dropped[slice]));
    end
    csr_idle(1);
    init_pending[slice][flow] = 0;
    traffic_on[slice]         = 1;
  endtask

  task automatic run_reset_cycles();
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] previous;
    bit          error;
    bit          acked;
    int          crossing;
    settings_default();
    reg_edge();
    csr_access(1, ADDR_IDLE_TIMEOUT, 32'h0000_9000, rdata, error, acked);
    crossing = csr_ack_cycles;
    reg_idle_timeout = 32'h0000_9000;
    csr_idle(1);
    $display("NOTE a core register write takes %0d register cycles from request to acknowledge", crossing);
    if (!acked || crossing < 1) begin
      fail("reset_cycles", "the crossing could not be measured");
      return;
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int cycle = 0; cycle < crossing && !run_over; cycle++) begin
        previous    = reg_idle_timeout;
        value     = 32'h0000_8000 + 32'(pass * 256 + cycle);
        csr_abort = 0;
        fork
          begin
            csr_access(1, ADDR_IDLE_TIMEOUT, value, rdata, error, acked);
            if (acked && csr_abort) begin
              fail("csr_reset", $sformatf("write cut by the register reset at cycle %0d was acknowledged", cycle));
            end
            if (pass == 0) begin
              if (acked && !error && ack_in_core_reset()) begin
                fail("csr_core_in_reset", $sformatf("write cut by the core reset at cycle %0d acknowledged without error during it", cycle));
              end
              previous = (acked && !error && csr_ack_time > core_release_time) ? value : 32'h0;
            end
          end
          begin
            #(reg_period * real'(cycle) + inside_cycle(reg_period));
            if (pass == 0) begin
              pulse_core_reset();
            end else begin
              pulse_reg_reset();
            end
          end
        join
        wait (core_rst_n === 1'b1 && reg_rst_n === 1'b1);
        if (pass == 1 || core_release_time > csr_edge_time) begin
          reg_edge();
        end
        csr_abort = 0;
        if (pass == 0) begin
          wait_core_ready();
          csr_expect(ADDR_IDLE_TIMEOUT, previous, "reset_write_once");
        end else begin
          csr_access(0, ADDR_IDLE_TIMEOUT, 0, rdata, error, acked);
          if (!acked || error || (rdata !== previous && rdata !== value)) begin
            fail("reset_write_once", $sformatf("cycle %0d: IDLE_TIMEOUT reads %h, expected %h or %h",
                                               cycle, rdata, previous, value));
          end
          csr_idle(0);
        end
        write_core_register(ADDR_IDLE_TIMEOUT, 32'h0000_c000 + 32'(cycle));
        csr_expect(ADDR_IDLE_TIMEOUT, 32'h0000_c000 + 32'(cycle), "reset_next_access");
      end
    end
    wait_core(100);
    csr_expect(ADDR_IDLE_TIMEOUT, reg_idle_timeout, "reset_write_once");
    csr_expect(ADDR_ID, BLOCK_ID, "reset_next_access");
  endtask

  task automatic run_both_resets();
    logic [31:0] rdata;
    bit          error;
    bit          acked;
    real         skew;
    settings_default();
    set_traffic(1);
    wait_core(rand_range(700, 1100));
    csr_write_register(ADDR_SCRATCH, 32'h0bad_f00d);
    reg_scratch = 32'h0bad_f00d;
    reg_edge();
    csr_abort = 0;
    fork
      begin
        csr_access(1, ADDR_IDLE_TIMEOUT, 32'h0000_b000, rdata, error, acked);
      end
      begin
        #(inside_cycle(reg_period));
        skew = real'(rand_range(0, 2000)) / 1000.0;
        csr_abort = 1;
        assert_core_reset();
        #(skew);
        assert_reg_reset();
        #(reset_length - skew);
        if (chance(50)) begin
          core_rst_n = 1'b1;
          #(skew + 0.4);
          reg_rst_n = 1'b1;
        end else begin
          reg_rst_n = 1'b1;
          #(skew + 0.4);
          core_rst_n = 1'b1;
        end
      end
    join
    wait (core_rst_n === 1'b1 && reg_rst_n === 1'b1);
    reg_edge();
    csr_abort = 0;
    csr_access(0, ADDR_SCRATCH, 0, rdata, error, acked);
    if (!acked || error || rdata !== 32'h0) begin
      fail("both_resets", $sformatf("first access after both resets: acked %0d error %0d SCRATCH %h",
                                    acked, error, rdata));
    end
    csr_idle(1);
    wait_core_ready();
    csr_expect(ADDR_IDLE_TIMEOUT, 32'h0, "reset_write_once");
    csr_expect(ADDR_ID, BLOCK_ID, "both_resets");
    configure(next_hdr_bits());
    wait_core(2000);
    drain();
    final_checks(3);
  endtask

  // ==========================================================================
  // Resets in test mode
  // ==========================================================================

  // Release counts measured on the RTL. In test mode the synchronizers are
  // bypassed, so each release is two cycles earlier than in function mode.
  localparam int CORE_RELEASE_TEST     = 2;
  localparam int CORE_RELEASE_FUNCTION = 4;
  localparam int REG_RELEASE_TEST      = 1;
  localparam int REG_RELEASE_FUNCTION  = 3;

  // Core cycles from the release of core_rst_n to the first cycle with every
  // bready and page ready high
  task automatic core_release_cycles(output int cycles);
    bit all_high;
    core_reset_time   = $realtime;
    core_release_time = 1.0e12;
    assert_core_reset();
    #(reset_length);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n        = 1'b1;
    core_release_time = $realtime;

    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
      @(negedge core_clk);
      all_high = page_ready[0] === 1'b1 && page_ready[1] === 1'b1;
      for (int m = 0; m < 4; m++) begin
        all_high &= host_bready[m] === 1'b1;
      end
    end while (!all_high && cycles < 20);
  endtask

  // Register cycles from the release of reg_rst_n to the acknowledge of a
  // read of ID that was requested during the reset
  task automatic reg_release_cycles(output int cycles);
    bit acked;
    reg_edge();
    assert_reg_reset();
    csr_req   <= 1'b1;
    csr_write <= 1'b0;
    csr_addr  <= ADDR_ID;
    csr_wdata <= rand32();
    #(reset_length);
    @(posedge reg_clk);
    #(reg_period * 0.3);
    reg_rst_n = 1'b1;

    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
      @(negedge reg_clk);
      acked = csr_ack === 1'b1;
      if (acked && (csr_error !== 1'b0 || csr_rdata !== BLOCK_ID)) begin
        fail("test_reset", $sformatf("read of ID after the register reset: error %b data %h",
                                     csr_error, csr_rdata));
      end
    end while (!acked && cycles < 20);
    reg_edge();
    csr_req <= 1'b0;
    reg_edge();
  endtask

  task automatic expect_release(string name, int cycles, int expected);
    if (cycles != expected) begin
      fail("test_reset", $sformatf("%s released after %0d cycles, expected %0d", name, cycles, expected));
    end
  endtask

  // Scan capture first, then function mode, so the run ends as it began
  task automatic run_test_reset();
    int core_test;
    int core_function;
    int reg_test;
    int reg_function;
    set_traffic(0);
    wait_streams_idle(2000);

    test_mode = 1'b1;
    scan_en   = 1'b0;
    core_release_cycles(core_test);
    reg_release_cycles(reg_test);

    test_mode = 1'b0;
    core_release_cycles(core_function);
    reg_release_cycles(reg_function);

    $display("NOTE release in test mode: core %0d cycles, register %0d cycles", core_test, reg_test);
    $display("NOTE release in function mode: core %0d cycles, register %0d cycles", core_function, reg_function);
    expect_release("core reset in test mode",         core_test,     CORE_RELEASE_TEST);
    expect_release("register reset in test mode",     reg_test,      REG_RELEASE_TEST);
    expect_release("core reset in function mode",     core_function, CORE_RELEASE_FUNCTION);
    expect_release("register reset in function mode", reg_function,  REG_RELEASE_FUNCTION);

    wait_core_ready();
    csr_expect(ADDR_ID, BLOCK_ID, "test_reset");
    csr_expect(ADDR_IDLE_TIMEOUT, 32'h0, "reset_write_once");
    configure(next_hdr_bits());
  endtask

  task automatic run_csr();
    logic [31:0]  rdata;
    logic [31:0]  value;
    logic [11:0]  address;
    logic [11:0]  unmapped [$];
    int           slice;
    int           flow;
    int           sequence_before;
    longint       beats_before;
    settings_default();
    page_mode[0] = PAGES_OFF;
    page_mode[1] = PAGES_OFF;

    // Reset values
    csr_expect(ADDR_ID, BLOCK_ID, "csr_map");
    csr_expect(ADDR_SCRATCH, 32'h0, "csr_map");
    csr_expect(ADDR_STATUS, 32'h0, "csr_map");
    csr_expect(ADDR_CTRL, 32'h0, "csr_map");
    csr_expect(ADDR_HDR_BASE_LO, 32'h0, "csr_map");
    csr_expect(ADDR_HDR_BASE_HI, 32'h0, "csr_map");
    csr_expect(ADDR_HDR_BITS, 32'h0, "csr_map");
    csr_expect(ADDR_IDLE_TIMEOUT, 32'h0, "csr_map");
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c <= COUNTER_FLOW_INIT; c++) begin
        csr_expect(slice_address(s, c), 32'h0, "csr_map");
      end
    end

    // Writable bits
    value = rand32();
    csr_write_register(ADDR_SCRATCH, value);
    csr_expect(ADDR_SCRATCH, value, "csr_map");
    csr_write_register(ADDR_CTRL, 32'hffff_fffe);
    csr_expect(ADDR_CTRL, 32'h0, "csr_map");
    csr_write_register(ADDR_HDR_BASE_LO, 32'hffff_ffff);
    csr_expect(ADDR_HDR_BASE_LO, 32'hffff_f800, "csr_map");
    csr_write_register(ADDR_HDR_BASE_HI, 32'hffff_ffff);
    csr_expect(ADDR_HDR_BASE_HI, 32'hffff_ffff, "csr_map");
    csr_write_register(ADDR_HDR_BITS, 32'hffff_ffff);
    csr_expect(ADDR_HDR_BITS, 32'h1f, "csr_map");
    csr_write_register(ADDR_IDLE_TIMEOUT, 32'hffff_ffff);
    csr_expect(ADDR_IDLE_TIMEOUT, 32'hffff, "csr_map");
    csr_write_register(ADDR_IDLE_TIMEOUT, 32'h0);
    csr_expect(ADDR_IDLE_TIMEOUT, 32'h0, "csr_map");

    // Read-only registers refuse writes
    csr_expect_error(1, ADDR_ID, 32'h0, "csr_read_only");
    csr_expect_error(1, ADDR_STATUS, 32'h1, "csr_read_only");
    for (int c = COUNTER_SEGMENTS; c <= COUNTER_PAGES; c++) begin
      csr_expect_error(1, slice_address(rand_range(0, 7), c), 32'h5, "csr_read_only");
    end
    csr_expect(ADDR_ID, BLOCK_ID, "csr_read_only");
    csr_expect(ADDR_STATUS, 32'h0, "csr_read_only");

    // Unmapped and misaligned addresses
    unmapped = '{12'h00c, 12'h0fc, 12'h114, 12'h1fc, 12'h21c, 12'h23c, 12'h3fc, 12'h400, 12'h800, 12'hffc};
    unmapped.push_back(slice_address(rand_range(0, 7), 7 + rand_range(0, 8)));
    foreach (unmapped[i]) begin
      csr_expect_error(0, unmapped[i], 0, "csr_unmapped");
      csr_expect_error(1, unmapped[i], rand32(), "csr_unmapped");
    end
    csr_expect_error(0, ADDR_ID | 12'h1, 0, "csr_misaligned");
    csr_expect_error(0, ADDR_SCRATCH | 12'h2, 0, "csr_misaligned");
    csr_expect_error(1, ADDR_SCRATCH | 12'h3, 32'h1, "csr_misaligned");
    csr_expect_error(1, ADDR_CTRL | 12'h1, 32'h1, "csr_misaligned");
    csr_expect_error(1, slice_address(2, COUNTER_FLOW_INIT) | 12'h2, 32'h3, "csr_misaligned");
    csr_expect(ADDR_SCRATCH, value, "csr_misaligned");
    csr_expect(ADDR_CTRL, 32'h0, "csr_misaligned");

    // Traffic with drops, errors and sequence breaks, then FLOW_INIT
    fail_permille = 20;
    drop_pct      = 6;
    small_pct     = 50;
    page_mode[0]  = PAGES_FREE;
    page_mode[1]  = PAGES_FREE;
    configure(next_hdr_bits());
    set_traffic(1);
    wait_core(800);

    // Clearing ENABLE stops every stream before the acknowledge
    write_core_register(ADDR_CTRL, 32'h0);
    beats_before = 0;
    for (int s = 0; s < 8; s++) begin
      beats_before += beats_taken[s];
    end
    wait_core(100);
    for (int s = 0; s < 8; s++) begin
      beats_before -= beats_taken[s];
    end
    if (beats_before != 0) begin
      fail("ctrl_enable", $sformatf("%0d beats taken after ENABLE was cleared", -beats_before));
    end
    write_core_register(ADDR_CTRL, 32'h1);
    wait_core(600);
    set_traffic(0);
    wait_streams_idle(20000);
    wait_quiet(60, 20000);

    // FLOW_INIT of a flow with an open page
    slice = -1;
    for (int s = 0; s < 8 && slice < 0; s++) begin
      for (int f = 0; f < 256; f++) begin
        if (flow_page[s][f] != null) begin
          slice = s;
          flow  = f;
          break;
        end
      end
    end
    if (slice < 0) begin
      fail("flow_init", "no open page to initialize");
    end else begin
      init_pending[slice][flow] = 1;
      csr_write_register(slice_address(slice, COUNTER_FLOW_INIT), 32'(flow) | 32'hffff_ff00);
      if (flow_page[slice][flow] != null) begin
        flow_page[slice][flow].closed = 1;
        flow_page[slice][flow].reason = REASON_INIT;
        flow_page[slice][flow]        = null;
      end
      flow_synced[slice][flow]  = 0;
      init_pending[slice][flow] = 0;
      wait_quiet(60, 5000);
      if (flow_page[slice][flow] == null) begin
        for (int j = 0; j < slice_pages[slice].size(); j++) begin
          if (slice_pages[slice][j].flow == flow && slice_pages[slice][j].reason == REASON_INIT &&
              !slice_pages[slice][j].reported) begin
            fail("flow_init", $sformatf("no INIT completion for slice %0d flow %0d", slice, flow));
          end
        end
      end

      // The flow is unsynced: any sequence_number is taken in order
      sequence_before = expect_sequence[slice];
      next_sequence[slice][flow] = rand32();
      run_flow[slice] = flow;
      run_left[slice] = 3;
      oos_permille    = 0;
      drop_pct        = 0;
      traffic_on[slice] = 1;
      wait_core(300);
      traffic_on[slice] = 0;
      wait_streams_idle(20000);
      if (expect_sequence[slice] != sequence_before) begin
        fail("bench_stimulus", "the bench sent a sequence break after FLOW_INIT");
      end
    end
    drain();
    final_checks(0);
    for (int s = 0; s < 8; s++) begin
      check_counters(s);
    end
  endtask

  task automatic run_pages();
    int target [8];
    settings_default();
    page_mode[0]   = PAGES_OFF;
    page_mode[1]   = PAGES_OFF;
    stream_gap_pct = 5;

    // Hand-out to idle slices
    write_core_register(ADDR_CTRL, 32'h0);
    for (int g = 0; g < 2; g++) begin
      page_mode[g]   = PAGES_COUNTED;
      page_credit[g] = 32;
    end
    for (int i = 0; i < 3000 && (page_credit[0] + page_credit[1] != 0 || page_offer[0] >= 0 || page_offer[1] >= 0); i++) begin
      @(posedge core_clk);
    end
    wait_core(50);
    for (int g = 0; g < 2; g++) begin
      if (page_credit[g] != 0 || page_offer[g] >= 0) begin
        fail("page_fewest", $sformatf("group %0d took %0d pages and left one on offer", g, group_pages_taken[g]));
      end
    end
    for (int i = 0; i < 100; i++) begin
      @(posedge core_clk);
      if (page_ready[0] !== 1'b0 || page_ready[1] !== 1'b0) begin
        fail("page_full", "page ready high while every slice holds 8 pages");
        break;
      end
    end
    for (int g = 0; g < 2; g++) begin
      check_pages_held(g);
    end

    // Uneven traffic with the links closed
    for (int s = 0; s < 8; s++) begin
      target[s] = (s % 4 == 2) ? 0 : rand_range(1, 3);
    end
    write_core_register(ADDR_CTRL, 32'h1);
    for (int s = 0; s < 8; s++) begin
      traffic_on[s] = target[s] > 0;
    end
    // The streams are also idle in a gap between two segments, so the loop
    // ends only once every slice has reached its target and stopped
    for (int i = 0; i < 6000 && (traffic_running() || !streams_idle()); i++) begin
      @(posedge core_clk);
      for (int s = 0; s < 8; s++) begin
        if (pages_opened[s] >= target[s]) begin
          traffic_on[s] = 0;
        end
      end
    end
    for (int s = 0; s < 8; s++) begin
      if (traffic_on[s]) begin
        fail("streams_stall", $sformatf("slice %0d opened %0d of its %0d pages in 6,000 cycles",
                                        s, pages_opened[s], target[s]));
        traffic_on[s] = 0;
      end
    end
    wait_streams_idle(20000);
    wait_quiet(60, 20000);
    for (int g = 0; g < 2; g++) begin
      check_pages_held(g);
    end

    // Hand-out to slices that hold different numbers of pages
    for (int g = 0; g < 2; g++) begin
      page_credit[g] = 6;
    end
    for (int i = 0; i < 3000 && (page_credit[0] + page_credit[1] != 0 || page_offer[0] >= 0 || page_offer[1] >= 0); i++) begin
      @(posedge core_clk);
    end
    wait_core(50);
    for (int g = 0; g < 2; g++) begin
      check_pages_held(g);
    end

    // Free hand-out under full traffic, where the checks of binding hold
    for (int g = 0; g < 2; g++) begin
      page_mode[g] = PAGES_FREE;
    end
    set_traffic(1);
    wait_core(1500);
    drain();
    final_checks(2);
  endtask

  // ==========================================================================
  // Host ready patterns
  // ==========================================================================

  localparam int READY_MIN_WRITES = 100;
  localparam int STALL_SETTLE     = 100;

  task automatic ready_settings();
    settings_default();
    for (int m = 0; m < 4; m++) begin
      joint_writes[m]  = 0;
      split_writes[m]  = 0;
      split_pressed[m] = 0;
      rate_check[m]    = 0;
      for (int c = 0; c < 2; c++) begin
        late_handshakes[m][c] = 0;
        longest_wait[m][c]    = 0;
      end
    end

    // A run that follows another starts without the idle sweep, which the
    // last drain left on with a timeout of one tick
    if (reg_idle_timeout != 0) begin
      write_core_register(ADDR_IDLE_TIMEOUT, 32'h0);
      idle_allowed = 0;
    end
  endtask

  function automatic void report_masters(string run);
    for (int m = 0; m < 4; m++) begin
      $display("NOTE %s master %0d: %0d writes, %0d with AW and W in one cycle, %0d apart, late AW %0d late W %0d, longest wait AW %0d W %0d",
               run, m, joint_writes[m] + split_writes[m], joint_writes[m], split_writes[m], late_handshakes[m][0],
               late_handshakes[m][1], longest_wait[m][0], longest_wait[m][1]);
    end
  endfunction

  // Both readies flip every cycle. A master's AW and W are in phase in one
  // half of the run and out of phase in the other, so that its writes are
  // taken both in one cycle and in two.
  task automatic run_ready_toggle();
    ready_settings();
    for (int m = 0; m < 4; m++) begin
      aw_ready_mode[m]   = READY_TOGGLE;
      w_ready_mode[m]    = READY_TOGGLE;
      aw_toggle_phase[m] = 1'(m / 2);
    end
    set_traffic(1);
    for (int half = 0; half < 2; half++) begin
      for (int m = 0; m < 4; m++) begin
        w_toggle_phase[m] = aw_toggle_phase[m] ^ 1'((m + half) % 2);
      end
      wait_core(1000);
    end
    drain();
    final_checks(2);
    report_masters("ready_toggle");
    for (int m = 0; m < 4; m++) begin
      if (joint_writes[m] < READY_MIN_WRITES || split_writes[m] < READY_MIN_WRITES) begin
        fail("ready_toggle_cover", $sformatf("master %0d: %0d writes taken in one cycle and %0d in two",
                                            m, joint_writes[m], split_writes[m]));
      end
    end
  endtask

  // Each ready rises only in the cycle after its valid was seen. Every
  // master meets each pairing of a late channel with a late, always ready
  // or random other channel.
  task automatic run_ready_late();
    int pairing;
    ready_settings();
    set_traffic(1);
    for (int phase = 0; phase < 5; phase++) begin
      for (int m = 0; m < 4; m++) begin
        pairing = (m + phase) % 5;
        aw_ready_mode[m] = (pairing == 1 || pairing == 4) ? READY_RANDOM : READY_LATE;
        w_ready_mode[m]  = (pairing == 0 || pairing == 3) ? READY_RANDOM : READY_LATE;
        aw_ready_pct[m]  = (pairing == 1) ? 100 : 50;
        w_ready_pct[m]   = (pairing == 0) ? 100 : 50;
      end
      wait_core(450);
    end
    drain();
    final_checks(2);
    report_masters("ready_late");
    for (int m = 0; m < 4; m++) begin
      if (late_handshakes[m][0] < READY_MIN_WRITES || late_handshakes[m][1] < READY_MIN_WRITES) begin
        fail("ready_late_cover", $sformatf("master %0d: %0d AW and %0d W taken with a late ready",
                                          m, late_handshakes[m][0], late_handshakes[m][1]));
      end
    end
  endtask

  // One master's AW, W or both held back while the slices keep writing.
  // The other master of the group must go on carrying the group's writes.
  task automatic stall_master(int master, bit hold_aw, bit hold_w, int cycles);
    longint partner_before;
    partner_before  = master_writes[master ^ 1];
    aw_hold[master] = hold_aw;
    w_hold[master]  = hold_w;
    wait_core(cycles);
    if (!(hold_aw && host_awvalid[master] === 1'b1) && !(hold_w && host_wvalid[master] === 1'b1)) begin
      fail("bench_stimulus", $sformatf("master %0d had no write waiting at the end of its stall", master));
    end
    $display("NOTE master %0d stalled AW %0d W %0d for %0d cycles, master %0d carried %0d writes",
             master, hold_aw, hold_w, cycles, master ^ 1, master_writes[master ^ 1] - partner_before);
    if (master_writes[master ^ 1] - partner_before < longint'(cycles / 4)) begin
      fail("stall_partner", $sformatf("master %0d carried %0d writes in %0d cycles while master %0d stalled",
                                      master ^ 1, master_writes[master ^ 1] - partner_before, cycles, master));
    end
    aw_hold[master] = 0;
    w_hold[master]  = 0;
  endtask

  // All four masters held back. Once the slices' buffers are full no beat
  // may be taken, and the release may come one master at a time.
  task automatic stall_all(int cycles, bit staggered);
    longint beats_before [8];
    longint beats_start;
    int     last_beat;
    for (int m = 0; m < 4; m++) begin
      aw_hold[m] = 1;
      w_hold[m]  = 1;
    end
    beats_start = 0;
    for (int s = 0; s < 8; s++) begin
      beats_before[s] = beats_taken[s];
      beats_start    += beats_taken[s];
    end
    last_beat = -1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      for (int s = 0; s < 8; s++) begin
        if (beats_taken[s] != beats_before[s]) begin
          beats_before[s] = beats_taken[s];
          last_beat       = cycle;
          if (cycle >= STALL_SETTLE) begin
            fail("backpressure", $sformatf("slice %0d took a beat %0d cycles into a stall of every master",
                                           s, cycle));
          end
        end
      end
    end
    for (int s = 0; s < 8; s++) begin
      beats_start -= beats_taken[s];
    end
    $display("NOTE stall of every master for %0d cycles: %0d beats taken, the last %0d cycles in",
             cycles, -beats_start, last_beat);
    for (int s = 0; s < 8; s++) begin
      if (rx_tvalid[s] !== 1'b1) begin
        fail("bench_stimulus", $sformatf("rx%0d offered no beat at the end of the stall", s));
      end
    end
    for (int m = 0; m < 4; m++) begin
      if (host_awvalid[m] !== 1'b1 && host_wvalid[m] !== 1'b1) begin
        fail("bench_stimulus", $sformatf("master %0d had no write waiting at the end of the stall", m));
      end
    end
    for (int m = 0; m < 4; m++) begin
      aw_hold[m] = 0;
      w_hold[m]  = 0;
      if (staggered) begin
        wait_core(rand_range(10, 60));
      end
    end
  endtask

  task automatic run_ready_stall();
    int first;
    int second;
    ready_settings();
    stream_gap_pct = 0;
    drop_pct       = 0;
    cpl_ready_pct  = 100;
    page_gap_max   = 0;
    for (int m = 0; m < 4; m++) begin
      aw_ready_pct[m] = 85;
      w_ready_pct[m]  = 85;
    end
    set_traffic(1);
    wait_core(300);
    first  = rand_range(0, 3);
    second = (first + rand_range(1, 3)) % 4;
    stall_master(first, 1, 1, rand_range(300, 500));
    wait_core(150);
    stall_master(second, 0, 1, rand_range(300, 400));
    wait_core(150);
    stall_master(first ^ 2, 1, 0, rand_range(300, 400));
    wait_core(150);
    stall_all(rand_range(500, 600), 0);
    wait_core(300);
    stall_all(rand_range(500, 600), 1);
    wait_core(300);
    drain();
    final_checks(2);
    report_masters("ready_stall");
  endtask

  // ==========================================================================
  // Group merge under uneven host readiness
  // ==========================================================================

  localparam int FAIR_WAIT_LIMIT  = 16;
  localparam int RELEASE_CHECKED  = 32;
  localparam int RELEASE_ROUNDS   = 8;

  // Slices 0 to 3 write more than the group can carry, while master 0 takes
  // a write only on every other cycle and master 1 on every cycle. The bench
  // sees no slice's own wr_valid, so a slice's wait is the gap between two
  // of its writes at the masters. In each of four windows every slice must
  // get a write within the limit and a quarter of the group's writes within
  // 25%. The allocator settles into a pattern that depends on how its turns
  // meet master 0's ready, so each window starts from another alignment.
  localparam int FAIR_WINDOWS     = 4;
  localparam int FAIR_CYCLES      = 500;
  localparam int FAIR_SHARE_LEAST = 188;
  localparam int FAIR_SHARE_MOST  = 313;

  task automatic run_fair_share();
    longint total;
    longint share;
    longint earlier     [4][2];
    longint least_share [4];
    longint most_share  [4];
    longint longest     [4];
    ready_settings();
    settings_workload();
    aw_ready_mode[0]   = READY_TOGGLE;
    w_ready_mode[0]    = READY_TOGGLE;
    aw_toggle_phase[0] = 1;
    w_toggle_phase[0]  = 1;
    for (int s = 0; s < 4; s++) begin
      traffic_on[s]  = 1;
      least_share[s] = 1000;
      most_share[s]  = 0;
      longest[s]     = 0;
    end
    wait_core(300);
    for (int window = 0; window < FAIR_WINDOWS && !run_over; window++) begin
      aw_toggle_phase[0] = 1'(window);
      w_toggle_phase[0]  = 1'(window);
      wait_core(20 + rand_range(0, 3));
      for (int s = 0; s < 4; s++) begin
        earlier[s][0] = slice_master_writes[s][0];
        earlier[s][1] = slice_master_writes[s][1];
      end
      start_window();
      wait_core(FAIR_CYCLES);
      stop_window();
      total = 0;
      for (int s = 0; s < 4; s++) begin
        total += window_slice_writes[s];
      end
      for (int s = 0; s < 4; s++) begin
        share = (total == 0) ? 0 : (window_slice_writes[s] * 1000 + total / 2) / total;
        least_share[s] = (share < least_share[s]) ? share : least_share[s];
        most_share[s]  = (share > most_share[s]) ? share : most_share[s];
        longest[s]     = (window_longest_gap[s] > longest[s]) ? window_longest_gap[s] : longest[s];
        $display("NOTE fair_share window %0d slice %0d: %0d writes (%0d per 1,000 of the group, %0d on master 0 and %0d on master 1), longest wait %0d cycles",
                 window, s, window_slice_writes[s], share, slice_master_writes[s][0] - earlier[s][0],
                 slice_master_writes[s][1] - earlier[s][1], window_longest_gap[s]);
        if (window_longest_gap[s] > FAIR_WAIT_LIMIT) begin
          fail("fair_wait", $sformatf("window %0d: slice %0d waited %0d cycles between two writes, over %0d",
                                      window, s, window_longest_gap[s], FAIR_WAIT_LIMIT));
        end
        if (share < FAIR_SHARE_LEAST || share > FAIR_SHARE_MOST) begin
          fail("fair_share", $sformatf("window %0d: slice %0d got %0d of the group's %0d writes",
                                       window, s, window_slice_writes[s], total));
        end
      end

      // The masters can take 1,500 writes per 1,000 cycles, and only slices
      // that offer more keep them busy
      if (per_kcycle(total) < 1450) begin
        fail("bench_stimulus", $sformatf("window %0d: group 0 carried %0d writes per 1,000 cycles, so the slices did not wait",
                                         window, per_kcycle(total)));
      end
    end
    for (int s = 0; s < 4; s++) begin
      $display("NOTE fair_share slice %0d: %0d to %0d per 1,000 of the group's writes, longest wait %0d cycles",
               s, least_share[s], most_share[s], longest[s]);
    end
    drain();
    final_checks(1);
  endtask

  // Slices 0 to 3 busy while master 0 is held and master 1 is ready on every
  // other cycle (held), or while the two masters are ready on alternate
  // cycles (anti-phase). The group can then carry 500 or 1,000 writes per
  // 1,000 cycles, and each slice must still get a quarter of them within
  // 25% and a write within the wait limit, in every window. Each window
  // moves master 1's toggle by one cycle against the allocator's pattern.
  task automatic run_fair_uneven(bit held);
    string  name;
    longint total;
    longint share;
    longint capacity;
    longint held_before;
    longint least_share [4];
    longint most_share  [4];
    longint longest     [4];
    name     = held ? "fair_held" : "fair_anti";
    capacity = held ? 500 : 1000;
    ready_settings();
    settings_workload();
    aw_ready_mode[1] = READY_TOGGLE;
    w_ready_mode[1]  = READY_TOGGLE;
    if (held) begin
      aw_hold[0] = 1;
      w_hold[0]  = 1;
    end else begin
      aw_ready_mode[0] = READY_TOGGLE;
      w_ready_mode[0]  = READY_TOGGLE;
    end
    for (int s = 0; s < 4; s++) begin
      traffic_on[s]  = 1;
      least_share[s] = 1000;
      most_share[s]  = 0;
      longest[s]     = 0;
    end
    wait_core(300);
    for (int window = 0; window < FAIR_WINDOWS && !run_over; window++) begin
      aw_toggle_phase[1] = 1'(window);
      w_toggle_phase[1]  = 1'(window);
      aw_toggle_phase[0] = ~1'(window);
      w_toggle_phase[0]  = ~1'(window);
      wait_core(20 + rand_range(0, 3));
      held_before = master_writes[0];
      start_window();
      wait_core(FAIR_CYCLES);
      stop_window();
      total = 0;
      for (int s = 0; s < 4; s++) begin
        total += window_slice_writes[s];
      end
      for (int s = 0; s < 4; s++) begin
        share = (total == 0) ? 0 : (window_slice_writes[s] * 1000 + total / 2) / total;
        least_share[s] = (share < least_share[s]) ? share : least_share[s];
        most_share[s]  = (share > most_share[s]) ? share : most_share[s];
        longest[s]     = (window_longest_gap[s] > longest[s]) ? window_longest_gap[s] : longest[s];
        $display("NOTE %s window %0d slice %0d: %0d writes (%0d per 1,000 of the group), longest wait %0d cycles",
                 name, window, s, window_slice_writes[s], share, window_longest_gap[s]);
      end

      // The slices must offer more than the masters take
      if (per_kcycle(total) < capacity * 95 / 100) begin
        fail("bench_stimulus", $sformatf("%s window %0d: group 0 carried %0d writes per 1,000 cycles, so the slices did not wait",
                                         name, window, per_kcycle(total)));
      end
      if (held && (master_writes[0] != held_before || (host_awvalid[0] !== 1'b1 && host_wvalid[0] !== 1'b1))) begin
        fail("bench_stimulus", $sformatf("%s window %0d: master 0 was not held full", name, window));
      end
    end

    // Judged over all windows, so that a starved slice gives one error a check
    for (int s = 0; s < 4; s++) begin
      $display("NOTE %s slice %0d: %0d to %0d per 1,000 of the group's writes, longest wait %0d cycles",
               name, s, least_share[s], most_share[s], longest[s]);
      if (longest[s] > FAIR_WAIT_LIMIT) begin
        fail({name, "_wait"}, $sformatf("slice %0d waited %0d cycles between two writes, over %0d",
                                        s, longest[s], FAIR_WAIT_LIMIT));
      end
      if (least_share[s] < FAIR_SHARE_LEAST || most_share[s] > FAIR_SHARE_MOST) begin
        fail({name, "_share"}, $sformatf("slice %0d got %0d to %0d per 1,000 of the group's writes, outside %0d to %0d",
                                         s, least_share[s], most_share[s], FAIR_SHARE_LEAST, FAIR_SHARE_MOST));
      end
    end
    aw_hold[0] = 0;
    w_hold[0]  = 0;
    drain();
    final_checks(1);
  endtask

  // Slice 0 alone writes short segments, which need a write a cycle, while
  // one channel of master 0 is held low and master 1 is always ready. The
  // specification sets no rate for this case, so the rates are reported and
  // not judged.
  task automatic lone_phase(string name, bit hold_aw, bit hold_w, int cycles);
    longint earlier [2];
    aw_hold[0] = hold_aw;
    w_hold[0]  = hold_w;
    earlier[0] = slice_master_writes[0][0];
    earlier[1] = slice_master_writes[0][1];
    start_window();
    wait_core(cycles);
    stop_window();
    if ((hold_aw || hold_w) && ((host_awvalid[0] !== 1'b1 && host_wvalid[0] !== 1'b1) ||
                                slice_master_writes[0][0] - earlier[0] > 1)) begin
      fail("bench_stimulus", $sformatf("master 0 was not held full in the %s phase", name));
    end
    aw_hold[0] = 0;
    w_hold[0]  = 0;
    $display("NOTE lone_slice %s: slice 0 wrote %0d lines per 1,000 cycles, %0d on master 0 and %0d on master 1, %0d beats per 1,000 cycles",
             name, per_kcycle(window_slice_writes[0]), per_kcycle(slice_master_writes[0][0] - earlier[0]),
             per_kcycle(slice_master_writes[0][1] - earlier[1]), per_kcycle(window_beats[0]));
  endtask

  localparam int LONE_WINDOW = 1000;

  int lone_window = LONE_WINDOW;

  task automatic run_lone_slice();
    ready_settings();
    settings_workload();
    profile = PROFILE_SHORT;
    traffic_on[0] = 1;
    wait_core(300);
    lone_phase("both ready", 0, 0, lone_window);
    wait_core(100);
    lone_phase("awready0 low", 1, 0, 1000);
    wait_core(100);
    lone_phase("wready0 low", 0, 1, 1000);
    drain();
    final_checks(1);
  endtask

  // awready is high on every other cycle and wready on the cycles between,
  // so no write is taken in one cycle. The rules that a master offers AW and
  // W together and its next write only after both channels of the last were
  // taken are checked on every cycle of every test; here each master must
  // also have offered its next write right after such a split write at
  // least 100 times.
  task automatic run_ready_split();
    ready_settings();
    settings_workload();
    for (int m = 0; m < 4; m++) begin
      aw_ready_mode[m]   = READY_TOGGLE;
      w_ready_mode[m]    = READY_TOGGLE;
      aw_toggle_phase[m] = 0;
      w_toggle_phase[m]  = 1;
    end
    set_traffic(1);
    wait_core(300);
    start_window();
    wait_core(1500);
    stop_window();
    drain();
    final_checks(1);
    report_masters("ready_split");
    for (int m = 0; m < 4; m++) begin
      $display("NOTE ready_split master %0d: %0d next writes offered right after a split write, group %0d carried %0d writes per 1,000 cycles a master",
               m, split_pressed[m], m / 2, per_kcycle(window_writes[m / 2]) / 2);
      if (split_pressed[m] < READY_MIN_WRITES || joint_writes[m] != 0) begin
        fail("ready_split_cover", $sformatf("master %0d: %0d next writes right after a split write, %0d writes taken in one cycle",
                                            m, split_pressed[m], joint_writes[m]));
      end
    end
  endtask

  // Every slice writes more than the masters carry. With both readies
  // flipping every cycle in phase, a write must be taken on every cycle in
  // which they are high. After every master was held for 100 cycles and
  // released, a write must be taken on each of the first 32 cycles, in
  // each of eight rounds.
  task automatic rate_start();
    for (int m = 0; m < 4; m++) begin
      rate_check[m]  = 1;
      rate_cycles[m] = 0;
      rate_missed[m] = 0;
    end
  endtask

  task automatic rate_judge(string name, string check);
    for (int m = 0; m < 4; m++) begin
      rate_check[m] = 0;
      $display("NOTE ready_rate %s master %0d: %0d cycles with both readies high, %0d without a write",
               name, m, rate_cycles[m], rate_missed[m]);
      if (rate_cycles[m] == 0) begin
        fail("bench_stimulus", $sformatf("master %0d never had both readies high in the %s part", m, name));
      end else if (rate_missed[m] != 0) begin
        fail(check, $sformatf("master %0d offered no write on %0d of %0d cycles with both readies high, the first at cycle %0d",
                              m, rate_missed[m], rate_cycles[m], rate_first_miss[m]));
      end
    end
  endtask

  task automatic run_ready_rate();
    longint held_writes [4];
    ready_settings();
    settings_workload();
    for (int m = 0; m < 4; m++) begin
      aw_ready_mode[m]   = READY_TOGGLE;
      w_ready_mode[m]    = READY_TOGGLE;
      aw_toggle_phase[m] = 1'(m);
      w_toggle_phase[m]  = 1'(m);
    end
    set_traffic(1);
    wait_core(300);
    rate_start();
    wait_core(1000);
    rate_judge("toggle", "ready_rate");

    for (int m = 0; m < 4; m++) begin
      aw_ready_mode[m] = READY_RANDOM;
      w_ready_mode[m]  = READY_RANDOM;
    end
    wait_core(100);
    for (int round = 0; round < RELEASE_ROUNDS && !run_over; round++) begin
      for (int m = 0; m < 4; m++) begin
        aw_hold[m] = 1;
        w_hold[m]  = 1;
      end
      wait_core(2);
      for (int m = 0; m < 4; m++) begin
        held_writes[m] = master_writes[m];
      end
      wait_core(98);
      for (int m = 0; m < 4; m++) begin
        if (host_awvalid[m] !== 1'b1 || host_wvalid[m] !== 1'b1 || master_writes[m] != held_writes[m]) begin
          fail("bench_stimulus", $sformatf("master %0d was not held with a write waiting", m));
        end
      end
      if (round == 0) begin
        rate_start();
      end
      for (int m = 0; m < 4; m++) begin
        rate_check[m] = 1;
        aw_hold[m]    = 0;
        w_hold[m]     = 0;
      end
      wait_core(RELEASE_CHECKED + 1);
      for (int m = 0; m < 4; m++) begin
        rate_check[m] = 0;
      end
      wait_core(rand_range(50, 150));
    end
    rate_judge("release", "release_bubble");
    drain();
    final_checks(1);
  endtask

  // ==========================================================================
  // Group merge under cyclic host readies
  // ==========================================================================

  // Each channel of each master of group 0 is ready in a fixed set of cycles
  // of a period of 1 to 6. Every busy slice must get a share of each 1,000
  // writes of the group within 25% of an equal one, and each of its writes
  // must follow the one before within the wait limit. The bench sees no
  // slice's own request, so a busy slice's wait is the gap between two of
  // its writes at the masters. The limit is 8 cycles and four periods of the
  // slowest channel, since a write granted to a master may wait a period on
  // each of its channels and the other slices' writes go between.
  localparam int CYCLIC_WAIT_BASE  = 8;
  localparam int CYCLIC_SETTLE     = 150;
  localparam int SWEEP_PATTERNS    = 2;

  function automatic void cyclic_channel(int master, bit address, int period, logic [5:0] pattern);
    if (address) begin
      aw_ready_mode[master] = READY_CYCLIC;
      aw_period[master]     = period;
      aw_pattern[master]    = pattern;
    end else begin
      w_ready_mode[master]  = READY_CYCLIC;
      w_period[master]      = period;
      w_pattern[master]     = pattern;
    end
  endfunction

  function automatic logic [5:0] random_pattern(int period);
    logic [5:0] pattern;
    pattern = 6'(rand32()) & 6'((1 << period) - 1);
    if (pattern == 0) begin
      pattern[rand_range(0, period - 1)] = 1'b1;
    end
    return pattern;
  endfunction

  function automatic string pattern_text(int master);
    return $sformatf("master %0d AW %b/%0d W %b/%0d", master, aw_pattern[master] & 6'((1 << aw_period[master]) - 1),
                     aw_period[master], w_pattern[master] & 6'((1 << w_period[master]) - 1), w_period[master]);
  endfunction

  // Busy slices of group 0, from a random first one
  task automatic cyclic_slices(int count);
    int first;
    first = rand_range(0, 3);
    for (int k = 0; k < 4; k++) begin
      cyclic_busy[k] = 0;
      traffic_on[k]  = 0;
    end
    for (int i = 0; i < count; i++) begin
      cyclic_busy[(first + i) % 4] = 1;
      traffic_on[(first + i) % 4]  = 1;
    end
  endtask

  task automatic cyclic_judge(string name, int windows);
    int     busy;
    int     waited;
    int     limit;
    longint start;
    limit = 0;
    for (int m = 0; m < 2; m++) begin
      limit = (aw_period[m] > limit) ? aw_period[m] : limit;
      limit = (w_period[m] > limit) ? w_period[m] : limit;
    end
    limit = CYCLIC_WAIT_BASE + 4 * limit;
    busy = 0;
    for (int k = 0; k < 4; k++) begin
      busy += int'(cyclic_busy[k]);
    end
    wait_core(CYCLIC_SETTLE);
    for (int k = 0; k < 4; k++) begin
      cyclic_count[k]   = 0;
      cyclic_last[k]    = core_cycle;
      cyclic_longest[k] = 0;
      cyclic_least[k]   = CYCLIC_WINDOW;
      cyclic_most[k]    = 0;
    end
    cyclic_total   = 0;
    cyclic_windows = 0;
    start          = core_cycle;
    cyclic_on      = 1;
    waited         = 0;
    while (cyclic_windows < windows && waited < windows * 4 * CYCLIC_WINDOW && !run_over) begin
      @(posedge core_clk);
      waited++;
    end
    cyclic_on = 0;
    $display("NOTE %s: %s, %s, %0d busy slices, %0d windows in %0d cycles, wait limit %0d", name, pattern_text(0),
             pattern_text(1), busy, cyclic_windows, core_cycle - start, limit);
    if (cyclic_windows < windows) begin
      fail(name, $sformatf("group 0 carried %0d writes in %0d cycles", cyclic_windows * CYCLIC_WINDOW + cyclic_total,
                           core_cycle - start));
    end
    for (int k = 0; k < 4; k++) begin
      if (!cyclic_busy[k]) begin
        continue;
      end
      if (core_cycle - cyclic_last[k] > cyclic_longest[k]) begin
        cyclic_longest[k] = core_cycle - cyclic_last[k];
      end
      $display("NOTE %s slice %0d: %0d to %0d of each 1,000 writes, longest wait %0d cycles",
               name, k, cyclic_least[k], cyclic_most[k], cyclic_longest[k]);
      cyclic_worst = (cyclic_longest[k] > cyclic_worst) ? cyclic_longest[k] : cyclic_worst;
      if (cyclic_windows > 0 && (cyclic_least[k] * 4 * busy < 3 * CYCLIC_WINDOW ||
                                 cyclic_most[k] * 4 * busy > 5 * CYCLIC_WINDOW)) begin
        fail({name, "_share"}, $sformatf("slice %0d got %0d to %0d of each 1,000 writes of %0d busy slices",
                                         k, cyclic_least[k], cyclic_most[k], busy));
      end
      if (cyclic_longest[k] > limit) begin
        fail({name, "_wait"}, $sformatf("slice %0d waited %0d cycles between two writes, over %0d",
                                        k, cyclic_longest[k], limit));
      end
    end
  endtask

  // Four busy slices while master 0 takes AW and W together one cycle in
  // four and master 1 takes AW one cycle in four and W on every cycle. Then
  // three busy slices while master 0 takes AW on every cycle and W on every
  // other, and master 1 takes AW every third cycle, at each phase, and W on
  // the cycles between master 0's. Then random patterns, with two, three
  // and four busy slices.
  task automatic run_fair_cyclic();
    ready_settings();
    settings_workload();
    cyclic_worst = 0;
    cyclic_slices(4);
    cyclic_channel(0, 1, 4, 6'b000100);
    cyclic_channel(0, 0, 4, 6'b000100);
    cyclic_channel(1, 1, 4, 6'b000001);
    cyclic_channel(1, 0, 1, 6'b000001);
    wait_core(300);
    cyclic_judge("fair_cyclic", 1);
    cyclic_slices(3);
    cyclic_channel(0, 1, 1, 6'b000001);
    cyclic_channel(0, 0, 2, 6'b000001);
    cyclic_channel(1, 0, 2, 6'b000010);
    for (int phase = 0; phase < 3 && !run_over; phase++) begin
      cyclic_channel(1, 1, 3, 6'(1 << phase));
      cyclic_judge("fair_cyclic", 1);
    end
    for (int busy = 2; busy <= 4 && !run_over; busy++) begin
      cyclic_slices(busy);
      for (int pattern = 0; pattern < SWEEP_PATTERNS && !run_over; pattern++) begin
        for (int m = 0; m < 2; m++) begin
          aw_period[m] = rand_range(1, 6);
          w_period[m]  = rand_range(1, 6);
          cyclic_channel(m, 1, aw_period[m], random_pattern(aw_period[m]));
          cyclic_channel(m, 0, w_period[m], random_pattern(w_period[m]));
        end
        cyclic_judge("fair_sweep", 1);
      end
    end
    $display("NOTE fair_cyclic: longest wait of a busy slice over every pattern %0d cycles", cyclic_worst);
    set_traffic(0);
    drain();
    final_checks(1);
  endtask

  // ==========================================================================
  // FLOW_INIT behind a segment that ENABLE stopped
  // ==========================================================================

  // Payload bytes of a page that were written to the host
  function automatic int bytes_written(Page page);
    int count;
    count = 0;
    for (int i = 0; i < PAGE_BYTES; i++) begin
      count += int'(page.payload_state[i] != 0);
    end
    return count;
  endfunction

  // One-beat segment of a flow, in sequence, planned on a slice's stream
  function automatic Segment plan_open(int slice, int flow, int header);
    return plan_segment(slice, flow, header, 1, 0);
  endfunction

  localparam int STOP_HEADER   = 40;
  localparam int STOP_PAYLOAD  = 1400;
  localparam int STOP_GAP_PCT  = 90;
  localparam int REFUSE_CYCLES = 150;

  // A segment of 45 beats comes from a parser that offers a beat in about
  // one cycle in ten, and CTRL is written 0 after a few of them. The beats
  // already taken must still be processed and no more taken.
  task automatic stop_segment(int slice, int flow);
    Segment segment;
    Page    page;
    int     previous_bytes;
    int     taken;
    int     written;
    segment = new(slice, flow, STOP_HEADER, STOP_HEADER + STOP_PAYLOAD, next_sequence[slice][flow],
                  segment_number[slice]);
    segment_number[slice]++;
    next_sequence[slice][flow] = segment.sequence_number + 32'(STOP_PAYLOAD);
    previous_bytes = (flow_page[slice][flow] == null) ? 0 : flow_page[slice][flow].bytes;
    planned[slice].push_back(segment);
    planned_gap_pct[slice] = STOP_GAP_PCT;
    while (!(current_segment[slice] == segment && current_beat[slice] >= 4) && !run_over) begin
      @(posedge core_clk);
    end
    write_core_register(ADDR_CTRL, 32'h0);
    taken = current_beat[slice];
    if (current_segment[slice] != segment) begin
      fail("bench_stimulus", $sformatf("slice %0d: the segment ended before ENABLE fell", slice));
    end
    wait_core(300);
    if (current_beat[slice] != taken) begin
      fail("enable_init", $sformatf("slice %0d took %0d beats after CTRL was written 0", slice,
                                    current_beat[slice] - taken));
    end
    page    = flow_page[slice][flow];
    written = (page == null) ? 0 : bytes_written(page);
    $display("NOTE enable_init: slice %0d flow %0d, %0d of %0d beats taken before ENABLE fell, %0d payload bytes written",
             slice, flow, taken, segment.beats(), written);
    if (written < previous_bytes + taken * 32 - STOP_HEADER - 63) begin
      fail("enable_taken_beats", $sformatf("slice %0d: %0d beats were taken before ENABLE fell, but only %0d of %0d payload bytes were written while it was clear",
                                           slice, taken, written, previous_bytes + taken * 32 - STOP_HEADER));
    end
  endtask

  // FLOW_INIT while the slice holds a segment that ENABLE stopped. It must be
  // answered with csr_error within the bound and close no page. The port of
  // a slice that waits instead is freed by a register reset, so that the
  // checks after it still run.
  task automatic refused_init(int slice, int flow, string check);
    logic [31:0] rdata;
    bit          error;
    bit          acked;
    bit          done;
    int          waited;
    int          completions;
    Page         page;
    page        = flow_page[slice][flow];
    completions = completions_seen[slice];
    done        = 0;
    reg_edge();
    csr_abort = 0;
    fork
      begin
        csr_access(1, slice_address(slice, COUNTER_FLOW_INIT), 32'(flow), rdata, error, acked);
        done = 1;
      end
      begin
        waited = 0;
        while (!done && waited < REFUSE_CYCLES) begin
          reg_edge();
          waited++;
        end
        csr_abort = !done;
      end
    join
    if (!acked) begin
      fail(check, $sformatf("FLOW_INIT of slice %0d flow %0d behind a segment stopped by ENABLE: no acknowledge within %0d register cycles",
                            slice, flow, REFUSE_CYCLES));
      #(inside_cycle(reg_period));
      pulse_reg_reset();
      reg_edge();
      csr_abort = 0;
      return;
    end
    $display("NOTE %s: FLOW_INIT of slice %0d flow %0d answered after %0d register cycles, csr_error %0d",
             check, slice, flow, csr_ack_cycles, error);
    if (!error) begin
      fail(check, $sformatf("FLOW_INIT of slice %0d flow %0d behind a segment stopped by ENABLE acknowledged without csr_error",
                            slice, flow));
    end
    csr_idle(1);
    wait_core(100);
    if (flow_page[slice][flow] != page || page == null || completions_seen[slice] != completions) begin
      fail(check, $sformatf("slice %0d flow %0d: the refused FLOW_INIT closed a page", slice, flow));
    end
  endtask

  // CTRL = 1 lets the stopped segment end. No page of the slice may close,
  // and the segment's payload must be written.
  task automatic resume_segment(int slice, int flow, int completions, string check);
    Page page;
    write_core_register(ADDR_CTRL, 32'h1);
    wait_streams_idle(20000);
    wait_quiet(100, 20000);
    page = flow_page[slice][flow];
    if (completions_seen[slice] != completions) begin
      fail(check, $sformatf("slice %0d sent %0d completions after a refused FLOW_INIT, expected none",
                            slice, completions_seen[slice] - completions));
    end
    if (page == null || page.reported) begin
      fail(check, $sformatf("slice %0d flow %0d has no open page after its segment", slice, flow));
    end else if (bytes_written(page) < page.bytes - 63) begin
      fail("enable_resume", $sformatf("slice %0d flow %0d: %0d of %0d payload bytes written after the segment ended",
                                      slice, flow, bytes_written(page), page.bytes));
    end
  endtask

  // FLOW_INIT that must take effect: acknowledged without csr_error, and
  // the flow's page closed with reason INIT
  task automatic applied_init(int slice, int flow, string check);
    logic [31:0] rdata;
    bit          error;
    bit          acked;
    Page         page;
    page = flow_page[slice][flow];
    init_pending[slice][flow] = 1;
    csr_access(1, slice_address(slice, COUNTER_FLOW_INIT), 32'(flow), rdata, error, acked);
    if (!acked || error) begin
      fail(check, $sformatf("FLOW_INIT of slice %0d flow %0d: acked %0d error %0d", slice, flow, acked, error));
    end
    csr_idle(1);
    wait_quiet(50, 5000);
    if (page == null || !page.reported || page.reason != REASON_INIT) begin
      fail(check, $sformatf("slice %0d flow %0d: no page closed with reason INIT", slice, flow));
    end
    init_pending[slice][flow] = 0;
  endtask

  // Slice S holds a segment of flow F that ENABLE stopped. A FLOW_INIT of
  // another flow with an open page, then one of F, must be refused. CTRL = 1
  // lets the segment end, and a second segment of F is stopped the same way
  // for a FLOW_INIT of F alone. After it ends, the other flow must still be
  // synced. FLOW_INIT of F then takes effect, and so does one of the other
  // flow while ENABLE is clear with no segment open. Host ports are always
  // ready.
  task automatic run_enable_init();
    int  slice;
    int  flow;
    int  other_flow;
    int  completions;
    Page page;
    ready_settings();
    cpl_ready_pct = 100;
    for (int m = 0; m < 4; m++) begin
      aw_ready_pct[m] = 100;
      w_ready_pct[m]  = 100;
    end
    set_traffic(0);
    wait_streams_idle(20000);
    wait_quiet(50, 20000);
    slice      = rand_range(0, 7);
    flow       = rand_range(0, 63) * 4;
    other_flow = flow + 1;

    // Open page of the other flow
    planned_on[slice] = 1;
    void'(plan_open(slice, other_flow, 20));
    wait_streams_idle(20000);
    wait_quiet(50, 20000);
    if (flow_page[slice][other_flow] == null) begin
      fail("bench_stimulus", "enable_init: no open page of the other flow");
      return;
    end
    completions = completions_seen[slice];

    // Another flow, then the segment's own flow
    stop_segment(slice, flow);
    refused_init(slice, other_flow, "init_refused_other");
    refused_init(slice, flow, "init_refused_own");
    resume_segment(slice, flow, completions, "init_refused_effect");

    // The segment's own flow alone
    stop_segment(slice, flow);
    refused_init(slice, flow, "init_refused_own");
    resume_segment(slice, flow, completions, "init_refused_effect");

    // The refused init left the other flow synced, so this segment is out
    // of sequence and closes its page
    page = flow_page[slice][other_flow];
    void'(plan_segment(slice, other_flow, 20, 0, 0));
    wait_streams_idle(20000);
    wait_quiet(50, 20000);
    if (page == null || !page.reported || page.reason != REASON_SEQUENCE) begin
      fail("init_refused_effect", $sformatf("slice %0d flow %0d: no out-of-sequence close after the refused FLOW_INIT",
                                            slice, other_flow));
    end

    // Inits that take effect
    applied_init(slice, flow, "init_after_enable");
    write_core_register(ADDR_CTRL, 32'h0);
    applied_init(slice, other_flow, "init_enable_clear");
    write_core_register(ADDR_CTRL, 32'h1);

    planned_gap_pct[slice] = 0;
    planned_on[slice]      = 0;
    drain();
    final_checks(2);
    check_counters(slice);
  endtask

  // ==========================================================================
  // Few pages in a group
  // ==========================================================================

  // Segment of one flow with no header, in sequence
  function automatic Segment plan_payload(int slice, int flow, int length);
    Segment segment;
    segment = new(slice, flow, 0, length, next_sequence[slice][flow], segment_number[slice]);
    segment_number[slice]++;
    next_sequence[slice][flow] = segment.sequence_number + 32'(length);
    planned[slice].push_back(segment);
    return segment;
  endfunction

  // After a core reset the group's ring holds 16 pages and gives a page
  // again only after a completion, so each slice of the group holds four
  // and the others' free pages stay in their queues. One slice then gets a
  // two-beat segment of flow 18 with no header and 34 bytes, its second
  // beat three cycles after the first, and more short segments. Every
  // segment must be processed and each page closed once its flow is idle.
  task automatic run_few_pages();
    int     group;
    int     slice;
    int     waited;
    Segment segment;
    ready_settings();
    set_traffic(0);
    wait_streams_idle(20000);
    wait_quiet(20, 5000);
    group = rand_range(0, 1);
    slice = 4 * group + rand_range(0, 3);
    page_mode[group]   = PAGES_COUNTED;
    page_credit[group] = 16;
    page_refill[group] = 1;
    page_mode[1 - group] = PAGES_OFF;
    reg_edge();
    #(inside_cycle(reg_period));
    pulse_core_reset();
    reg_edge();
    wait_core_ready();
    configure(next_hdr_bits());
    write_core_register(ADDR_IDLE_TIMEOUT, 32'h2);
    idle_allowed = 1;
    waited = 0;
    while ((page_credit[group] != 0 || page_offer[group] >= 0) && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_core(50);
    check_pages_held(group);

    // The two-beat segment, then short segments of other flows
    planned_on[slice]   = 1;
    planned_hold[slice] = 1;
    segment = plan_payload(slice, 18, 34);
    while (!(current_segment[slice] == segment && current_beat[slice] == 1) && !run_over) begin
      @(posedge core_clk);
    end
    wait_core(3);
    planned_hold[slice] = 0;
    for (int i = 0; i < 6; i++) begin
      if (i % 2 == 0) begin
        void'(plan_payload(slice, 4 * rand_range(0, 63) + 2, rand_range(33, 64)));
      end else begin
        void'(plan_segment(slice, 4 * rand_range(0, 63) + 3, rand_range(0, 24), 1, rand_range(0, 3)));
      end
    end
    waited = 0;
    while (!streams_idle() && waited < 5000 && !run_over) begin
      @(posedge core_clk);
      waited++;
    end
    if (!streams_idle()) begin
      fail("few_pages", $sformatf("slice %0d stopped with %0d segments left, flow 18's page open %0d",
                                  slice, planned[slice].size() + int'(current_segment[slice] != null),
                                  flow_page[slice][18] != null));
      finish_run();
      return;
    end
    planned_on[slice] = 0;
    wait_quiet(50, 5000);
    waited = 0;
    while (open_page_count() != 0 && waited < 3000 && !run_over) begin
      @(posedge core_clk);
      waited++;
    end
    if (open_page_count() != 0) begin
      fail("few_pages", $sformatf("slice %0d: %0d pages still open 3,000 cycles after the last segment",
                                  slice, open_page_count()));
    end
    $display("NOTE few_pages: slice %0d took its segments with 16 pages in group %0d", slice, group);
    drain();
    final_checks(1);
    page_refill[group]   = 0;
    page_mode[group]     = PAGES_FREE;
    page_mode[1 - group] = PAGES_FREE;
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    core_clk      = 1'b0;
    reg_clk       = 1'b0;
    core_rst_n    = 1'b1;
    reg_rst_n     = 1'b1;
    core_cycle    = 0;
    reg_cycle     = 0;
    errors        = 0;
    run_over      = 0;
    settings_done = 0;
    test_name     = "workload";
    seed          = 1;
    core_period   = 0.69444;
    reg_period    = 4.0;
    reset_length  = 40.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("lone_window=%d", lone_window));

    // Tests joined by '+' run one after the other in one run
    name_start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        tests.push_back(test_name.substr(name_start, i - 1));
        name_start = i + 1;
      end
    end

    hdr_bits_turn = 0;
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    for (int i = 0; i < test_name.len(); i++) begin
      rng_state = rng_state ^ (64'(test_name[i]) << (8 * (i % 8)));
    end
    void'(rand32());
    reg_phase = 0.25 + real'(rand32() % 3500) / 1000.0 + 0.0137;

    // Bench state
    epoch                  = 0;
    ring_next              = 0;
    outstanding_writes     = 0;
    idle_allowed           = 0;
    window_on              = 0;
    window_cycles          = 0;
    cpl_presented          = 0;
    cpl_with_error         = 0;
    for (int r = 0; r < 5; r++) begin
      cpl_reasons[r] = 0;
    end
    cyclic_on              = 0;
    tx_samples             = 0;
    tx_checked             = 0;
    core_awake             = 0;
    csr_abort              = 0;
    csr_ack_time           = 0.0;
    core_reset_time        = -1.0;
    core_release_time      = -1.0;
    csr_edge_time          = -1.0;
    csr_ack_cycles         = 0;
    reg_scratch            = 0;
    for (int i = 0; i < RING_SIZE; i++) begin
      ring_taken[i]     = 0;
      ring_epoch[i]     = -1;
      ring_group[i]     = -1;
      ring_predicted[i] = -1;
      ring_page[i]      = null;
    end
    for (int s = 0; s < 8; s++) begin
      current_segment[s]      = null;
      current_beat[s]         = 0;
      run_flow[s]             = 0;
      run_left[s]             = 0;
      segment_number[s]       = 0;
      beats_taken[s]          = 0;
      stream_hold[s]          = 0;
      planned_on[s]           = 0;
      planned_gap_pct[s]      = 0;
      planned_hold[s]         = 0;
      planned_wait[s]         = 0;
      planned_stalls[s]       = 0;
      traffic_on[s]           = 0;
      completions_seen[s]     = 0;
      window_beats[s]         = 0;
      window_slice_writes[s]  = 0;
      window_last_write[s]    = 0;
      window_longest_gap[s]   = 0;
      slice_master_writes[s][0] = 0;
      slice_master_writes[s][1] = 0;
      for (int f = 0; f < 256; f++) begin
        next_sequence[s][f] = rand32();
      end
      rx_tvalid[s] = 1'b0;
      rx_tdata[s]  = '0;
      rx_tkeep[s]  = '0;
      rx_tuser[s]  = '0;
      rx_tlast[s]  = 1'b0;
    end
    toggle_bit             = 0;
    for (int m = 0; m < 4; m++) begin
      aw_taken[m]       = 0;
      w_taken[m]        = 0;
      aw_waiting[m]     = 0;
      w_waiting[m]      = 0;
      aw_wait[m]        = 0;
      w_wait[m]         = 0;
      aw_ready_late[m]  = 0;
      w_ready_late[m]   = 0;
      aw_handshakes[m]  = 0;
      w_handshakes[m]   = 0;
      joint_writes[m]   = 0;
      split_writes[m]   = 0;
      split_pressed[m]  = 0;
      split_done_cycle[m] = -1;
      rate_check[m]     = 0;
      rate_cycles[m]    = 0;
      rate_missed[m]    = 0;
      rate_first_miss[m] = 0;
      for (int c = 0; c < 2; c++) begin
        late_handshakes[m][c] = 0;
        longest_wait[m][c]    = 0;
      end
      response_now[m]   = null;
      master_writes[m]  = 0;
      host_awready[m]   = 1'b0;
      host_wready[m]    = 1'b0;
      host_bvalid[m]    = 1'b0;
      host_bid[m]       = 3'd0;
      host_bresp[m]     = 2'd0;
    end
    for (int g = 0; g < 2; g++) begin
      page_valid[g]             = 1'b0;
      page_addr[g]              = '0;
      page_offer[g]             = -1;
      page_gap[g]               = 0;
      window_writes[g]          = 0;
      double_response_cycles[g] = 0;
    end
    cpl_ready   = 1'b0;
    tx_in       = '0;
    tx_history[0] = '0;
    tx_history[1] = '0;
    csr_req     = 1'b0;
    csr_write   = 1'b0;
    csr_addr    = '0;
    csr_wdata   = '0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    reset_model();
    settings_default();
    if (tests[0] == "pages" || tests[0] == "csr") begin
      page_mode[0] = PAGES_OFF;
      page_mode[1] = PAGES_OFF;
    end
    settings_done = 1;
    $display("NOTE test %s seed %0d core period %0.5f ns register clock phase %0.4f ns",
             test_name, seed, core_period, reg_phase);

    // Power-on reset of both domains
    #0.05;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    #(reset_length + inside_cycle(reg_period));
    reg_rst_n = 1'b1;
    reg_cycle = 1;
    #(inside_cycle(core_period) + 1.3);
    core_rst_n = 1'b1;
    reg_edge();
    wait_core_ready();
    if (tests[0] != "csr" && tests[0] != "reset_cycles") begin
      configure(next_hdr_bits());
      csr_expect(ADDR_ID, BLOCK_ID, "csr_map");
    end

    foreach (tests[i]) begin
      if (run_over) begin
        break;
      end
      case (tests[i])
        "workload":     run_workload();
        "one_slice":    run_one_slice();
        "group":        run_group();
        "bresp":        run_bresp();
        "core_reset":   run_core_reset();
        "reg_reset":    run_reg_reset();
        "reset_cycles": run_reset_cycles();
        "both_resets":  run_both_resets();
        "test_reset":   run_test_reset();
        "csr":          run_csr();
        "pages":        run_pages();
        "ready_toggle": run_ready_toggle();
        "ready_late":   run_ready_late();
        "ready_stall":  run_ready_stall();
        "fair_share":   run_fair_share();
        "fair_held":    run_fair_uneven(1);
        "fair_anti":    run_fair_uneven(0);
        "lone_slice":   run_lone_slice();
        "ready_split":  run_ready_split();
        "ready_rate":   run_ready_rate();
        "enable_init":  run_enable_init();
        "fair_cyclic":  run_fair_cyclic();
        "few_pages":    run_few_pages();
        "idle_hold":    run_idle_hold();
        default:        fail("bench", $sformatf("unknown test %s", tests[i]));
      endcase
    end
    if (tx_checked == 0) begin
      fail("tx_two_cycles", "transmit bus never checked");
    end
    finish_run();
  end

  // Clocks
  initial begin
    wait (settings_done);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (settings_done);
    #(reg_phase);
    forever begin
      #(reg_period / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Watchdog
  initial begin
    wait (settings_done);
    #(80000.0 + real'(lone_window - LONE_WINDOW) * core_period);
    fail("watchdog", "run did not finish in 80 us");
    finish_run();
  end

endmodule
