// ============================================================================
// rxc_top.sv
// Senigallia-RXC receive coalescer, eight slices and shared logic
// ============================================================================

module rxc_top (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  // Parser streams
  input  logic [255:0]  rx0_tdata,  rx1_tdata,  rx2_tdata,  rx3_tdata,
  input  logic [255:0]  rx4_tdata,  rx5_tdata,  rx6_tdata,  rx7_tdata,
  input  logic [31:0]   rx0_tkeep,  rx1_tkeep,  rx2_tkeep,  rx3_tkeep,
  input  logic [31:0]   rx4_tkeep,  rx5_tkeep,  rx6_tkeep,  rx7_tkeep,
  input  logic [63:0]   rx0_tuser,  rx1_tuser,  rx2_tuser,  rx3_tuser,
  input  logic [63:0]   rx4_tuser,  rx5_tuser,  rx6_tuser,  rx7_tuser,
  input  logic          rx0_tlast,  rx1_tlast,  rx2_tlast,  rx3_tlast,
  input  logic          rx4_tlast,  rx5_tlast,  rx6_tlast,  rx7_tlast,
  input  logic          rx0_tvalid, rx1_tvalid, rx2_tvalid, rx3_tvalid,
  input  logic          rx4_tvalid, rx5_tvalid, rx6_tvalid, rx7_tvalid,
  output logic          rx0_tready, rx1_tready, rx2_tready, rx3_tready,
  output logic          rx4_tready, rx5_tready, rx6_tready, rx7_tready,

  // Host write masters
  output logic          host0_awvalid, host1_awvalid, host2_awvalid, host3_awvalid,
  input  logic          host0_awready, host1_awready, host2_awready, host3_awready,
  output logic [63:0]   host0_awaddr,  host1_awaddr,  host2_awaddr,  host3_awaddr,
  output logic [7:0]    host0_awlen,   host1_awlen,   host2_awlen,   host3_awlen,
  output logic [2:0]    host0_awsize,  host1_awsize,  host2_awsize,  host3_awsize,
  output logic [1:0]    host0_awburst, host1_awburst, host2_awburst, host3_awburst,
  output logic [2:0]    host0_awid,    host1_awid,    host2_awid,    host3_awid,
  output logic          host0_wvalid,  host1_wvalid,  host2_wvalid,  host3_wvalid,
  input  logic          host0_wready,  host1_wready,  host2_wready,  host3_wready,
  output logic [511:0]  host0_wdata,   host1_wdata,   host2_wdata,   host3_wdata,
  output logic [63:0]   host0_wstrb,   host1_wstrb,   host2_wstrb,   host3_wstrb,
  output logic          host0_wlast,   host1_wlast,   host2_wlast,   host3_wlast,
  input  logic          host0_bvalid,  host1_bvalid,  host2_bvalid,  host3_bvalid,
  output logic          host0_bready,  host1_bready,  host2_bready,  host3_bready,
  input  logic [2:0]    host0_bid,     host1_bid,     host2_bid,     host3_bid,
  input  logic [1:0]    host0_bresp,   host1_bresp,   host2_bresp,   host3_bresp,

  // Completion link
  output logic          cpl_valid,
  input  logic          cpl_ready,
  output logic [127:0]  cpl_data,

  // Page links
  input  logic          page0_valid, page1_valid,
  output logic          page0_ready, page1_ready,
  input  logic [63:0]   page0_addr,  page1_addr,

  // Transmit pass-through
  input  logic [575:0]  tx_in,
  output logic [575:0]  tx_out,

  // Register port
  input  logic          csr_req,
  input  logic          csr_write,
  input  logic [11:0]   csr_addr,
  input  logic [31:0]   csr_wdata,
  output logic          csr_ack,
  output logic [31:0]   csr_rdata,
  output logic          csr_error,

  // Test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [30:0]   scan_in,
  output logic [30:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic       core_rst_sync_n;
  logic       reg_rst_sync_n;
  logic [7:0] slice_rst_n;
  logic [1:0] group_rst_n;
  logic       cpl_rst_n;
  logic       csr_core_rst_n;

  rxc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  rxc_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .arst_n    (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_rst_sync_n)
  );

  // The core reset is copied by one stage beside each slice, each group and
  // each shared unit. Every copy asserts with the first synchronizer and
  // releases one cycle after it, in the same cycle as the others, so no
  // reset net across the block has to settle within a cycle. Each port is
  // gated by the copy of the logic behind it. The stages are named like
  // synchronizers, so that synthesis keeps them and scan leaves them out.
  // The slices' copies stand in their links.
  rxc_reset_stage u_group0_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_sync_n),
    .rst_n  (group_rst_n[0])
  );

  rxc_reset_stage u_group1_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_sync_n),
    .rst_n  (group_rst_n[1])
  );

  rxc_reset_stage u_cpl_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_sync_n),
    .rst_n  (cpl_rst_n)
  );

  rxc_reset_stage u_csr_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_sync_n),
    .rst_n  (csr_core_rst_n)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  logic [7:0]        slice_in_tready;
  logic [7:0]        slice_wr_valid;
  logic [7:0]        slice_wr_ready;
  logic [7:0]        slice_wr_master;
  logic [7:0][57:0]  slice_wr_addr;
  logic [7:0][511:0] slice_wr_data;
  logic [7:0][63:0]  slice_wr_strb;
  logic [7:0][1:0]   slice_wr_ack;
  logic [7:0][1:0]   slice_wr_err;
  logic [7:0]        slice_cpl_valid;
  logic [7:0]        slice_cpl_ready;
  logic [7:0][127:0] slice_cpl_data;
  logic [7:0]        slice_page_valid;
  logic [7:0]        slice_page_ready;
  logic [7:0][3:0]   slice_page_count;
  logic [1:0][51:0]  group_page_addr;
  logic              ctl_enable;
  logic [63:11]      ctl_hdr_base;
  logic [4:0]        ctl_hdr_bits;
  logic [15:0]       ctl_idle_timeout;
  logic [1:0]        group_enable;
  logic [1:0][63:11] group_hdr_base;
  logic [1:0][4:0]   group_hdr_bits;
  logic [1:0][15:0]  group_idle_timeout;
  logic [7:0]        ctl_req;
  logic              ctl_write;
  logic [3:0]        ctl_addr;
  logic [31:0]       ctl_wdata;
  logic [1:0]        ctl_ack;
  logic [1:0][31:0]  ctl_rdata;
  logic [7:0]        slice_ctl_req;
  logic [1:0]        group_ctl_write;
  logic [1:0][3:0]   group_ctl_addr;
  logic [1:0][31:0]  group_ctl_wdata;
  logic [7:0]        slice_ctl_ack;
  logic [7:0][31:0]  slice_ctl_rdata;
  logic [7:0]        link_cpl_valid;
  logic [7:0]        link_cpl_ready;
  logic [7:0][124:0] link_cpl_data;
  logic [7:0][3:0]   link_page_count;
  logic [8:0][19:0]  scan_chain;

  // Chains 0 to 19 run through the slices in order
  assign scan_chain[0] = scan_in[19:0];

  rxc_slice u_slice0 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[0]),
    .in_tdata         (rx0_tdata),
    .in_tkeep         (rx0_tkeep),
    .in_tuser         (rx0_tuser),
    .in_tlast         (rx0_tlast),
    .in_tvalid        (rx0_tvalid),
    .in_tready        (slice_in_tready[0]),
    .wr_valid         (slice_wr_valid[0]),
    .wr_ready         (slice_wr_ready[0]),
    .wr_master        (slice_wr_master[0]),
    .wr_addr          (slice_wr_addr[0]),
    .wr_data          (slice_wr_data[0]),
    .wr_strb          (slice_wr_strb[0]),
    .wr_ack           (slice_wr_ack[0]),
    .wr_err           (slice_wr_err[0]),
    .cpl_valid        (slice_cpl_valid[0]),
    .cpl_ready        (slice_cpl_ready[0]),
    .cpl_data         (slice_cpl_data[0]),
    .page_valid       (slice_page_valid[0]),
    .page_ready       (slice_page_ready[0]),
    .page_addr        (group_page_addr[0]),
    .page_count       (slice_page_count[0]),
    .ctl_enable       (group_enable[0]),
    .ctl_hdr_base     (group_hdr_base[0]),
    .ctl_hdr_bits     (group_hdr_bits[0]),
    .ctl_idle_timeout (group_idle_timeout[0]),
    .ctl_req          (slice_ctl_req[0]),
    .ctl_write        (group_ctl_write[0]),
    .ctl_addr         (group_ctl_addr[0]),
    .ctl_wdata        (group_ctl_wdata[0]),
    .ctl_ack          (slice_ctl_ack[0]),
    .ctl_rdata        (slice_ctl_rdata[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[0]),
    .scan_out         (scan_chain[1])
  );

  rxc_slice u_slice1 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[1]),
    .in_tdata         (rx1_tdata),
    .in_tkeep         (rx1_tkeep),
    .in_tuser         (rx1_tuser),
    .in_tlast         (rx1_tlast),
    .in_tvalid        (rx1_tvalid),
    .in_tready        (slice_in_tready[1]),
    .wr_valid         (slice_wr_valid[1]),
    .wr_ready         (slice_wr_ready[1]),
    .wr_master        (slice_wr_master[1]),
    .wr_addr          (slice_wr_addr[1]),
    .wr_data          (slice_wr_data[1]),
    .wr_strb          (slice_wr_strb[1]),
    .wr_ack           (slice_wr_ack[1]),
    .wr_err           (slice_wr_err[1]),
    .cpl_valid        (slice_cpl_valid[1]),
    .cpl_ready        (slice_cpl_ready[1]),
    .cpl_data         (slice_cpl_data[1]),
    .page_valid       (slice_page_valid[1]),
    .page_ready       (slice_page_ready[1]),
    .page_addr        (group_page_addr[0]),
    .page_count       (slice_page_count[1]),
    .ctl_enable       (group_enable[0]),
    .ctl_hdr_base     (group_hdr_base[0]),
    .ctl_hdr_bits     (group_hdr_bits[0]),
    .ctl_idle_timeout (group_idle_timeout[0]),
    .ctl_req          (slice_ctl_req[1]),
    .ctl_write        (group_ctl_write[0]),
    .ctl_addr         (group_ctl_addr[0]),
    .ctl_wdata        (group_ctl_wdata[0]),
    .ctl_ack          (slice_ctl_ack[1]),
    .ctl_rdata        (slice_ctl_rdata[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[1]),
    .scan_out         (scan_chain[2])
  );

  rxc_slice u_slice2 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[2]),
    .in_tdata         (rx2_tdata),
    .in_tkeep         (rx2_tkeep),
    .in_tuser         (rx2_tuser),
    .in_tlast         (rx2_tlast),
    .in_tvalid        (rx2_tvalid),
    .in_tready        (slice_in_tready[2]),
    .wr_valid         (slice_wr_valid[2]),
    .wr_ready         (slice_wr_ready[2]),
    .wr_master        (slice_wr_master[2]),
    .wr_addr          (slice_wr_addr[2]),
    .wr_data          (slice_wr_data[2]),
    .wr_strb          (slice_wr_strb[2]),
    .wr_ack           (slice_wr_ack[2]),
    .wr_err           (slice_wr_err[2]),
    .cpl_valid        (slice_cpl_valid[2]),
    .cpl_ready        (slice_cpl_ready[2]),
    .cpl_data         (slice_cpl_data[2]),
    .page_valid       (slice_page_valid[2]),
    .page_ready       (slice_page_ready[2]),
    .page_addr        (group_page_addr[0]),
    .page_count       (slice_page_count[2]),
    .ctl_enable       (group_enable[0]),
    .ctl_hdr_base     (group_hdr_base[0]),
    .ctl_hdr_bits     (group_hdr_bits[0]),
    .ctl_idle_timeout (group_idle_timeout[0]),
    .ctl_req          (slice_ctl_req[2]),
    .ctl_write        (group_ctl_write[0]),
    .ctl_addr         (group_ctl_addr[0]),
    .ctl_wdata        (group_ctl_wdata[0]),
    .ctl_ack          (slice_ctl_ack[2]),
    .ctl_rdata        (slice_ctl_rdata[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[2]),
    .scan_out         (scan_chain[3])
  );

  rxc_slice u_slice3 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[3]),
    .in_tdata         (rx3_tdata),
    .in_tkeep         (rx3_tkeep),
    .in_tuser         (rx3_tuser),
    .in_tlast         (rx3_tlast),
    .in_tvalid        (rx3_tvalid),
    .in_tready        (slice_in_tready[3]),
    .wr_valid         (slice_wr_valid[3]),
    .wr_ready         (slice_wr_ready[3]),
    .wr_master        (slice_wr_master[3]),
    .wr_addr          (slice_wr_addr[3]),
    .wr_data          (slice_wr_data[3]),
    .wr_strb          (slice_wr_strb[3]),
    .wr_ack           (slice_wr_ack[3]),
    .wr_err           (slice_wr_err[3]),
    .cpl_valid        (slice_cpl_valid[3]),
    .cpl_ready        (slice_cpl_ready[3]),
    .cpl_data         (slice_cpl_data[3]),
    .page_valid       (slice_page_valid[3]),
    .page_ready       (slice_page_ready[3]),
    .page_addr        (group_page_addr[0]),
    .page_count       (slice_page_count[3]),
    .ctl_enable       (group_enable[0]),
    .ctl_hdr_base     (group_hdr_base[0]),
    .ctl_hdr_bits     (group_hdr_bits[0]),
    .ctl_idle_timeout (group_idle_timeout[0]),
    .ctl_req          (slice_ctl_req[3]),
    .ctl_write        (group_ctl_write[0]),
    .ctl_addr         (group_ctl_addr[0]),
    .ctl_wdata        (group_ctl_wdata[0]),
    .ctl_ack          (slice_ctl_ack[3]),
    .ctl_rdata        (slice_ctl_rdata[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[3]),
    .scan_out         (scan_chain[4])
  );

  rxc_slice u_slice4 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[4]),
    .in_tdata         (rx4_tdata),
    .in_tkeep         (rx4_tkeep),
    .in_tuser         (rx4_tuser),
    .in_tlast         (rx4_tlast),
    .in_tvalid        (rx4_tvalid),
    .in_tready        (slice_in_tready[4]),
    .wr_valid         (slice_wr_valid[4]),
    .wr_ready         (slice_wr_ready[4]),
    .wr_master        (slice_wr_master[4]),
    .wr_addr          (slice_wr_addr[4]),
    .wr_data          (slice_wr_data[4]),
    .wr_strb          (slice_wr_strb[4]),
    .wr_ack           (slice_wr_ack[4]),
    .wr_err           (slice_wr_err[4]),
    .cpl_valid        (slice_cpl_valid[4]),
    .cpl_ready        (slice_cpl_ready[4]),
    .cpl_data         (slice_cpl_data[4]),
    .page_valid       (slice_page_valid[4]),
    .page_ready       (slice_page_ready[4]),
    .page_addr        (group_page_addr[1]),
    .page_count       (slice_page_count[4]),
    .ctl_enable       (group_enable[1]),
    .ctl_hdr_base     (group_hdr_base[1]),
    .ctl_hdr_bits     (group_hdr_bits[1]),
    .ctl_idle_timeout (group_idle_timeout[1]),
    .ctl_req          (slice_ctl_req[4]),
    .ctl_write        (group_ctl_write[1]),
    .ctl_addr         (group_ctl_addr[1]),
    .ctl_wdata        (group_ctl_wdata[1]),
    .ctl_ack          (slice_ctl_ack[4]),
    .ctl_rdata        (slice_ctl_rdata[4]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[4]),
    .scan_out         (scan_chain[5])
  );

  rxc_slice u_slice5 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[5]),
    .in_tdata         (rx5_tdata),
    .in_tkeep         (rx5_tkeep),
    .in_tuser         (rx5_tuser),
    .in_tlast         (rx5_tlast),
    .in_tvalid        (rx5_tvalid),
    .in_tready        (slice_in_tready[5]),
    .wr_valid         (slice_wr_valid[5]),
    .wr_ready         (slice_wr_ready[5]),
    .wr_master        (slice_wr_master[5]),
    .wr_addr          (slice_wr_addr[5]),
    .wr_data          (slice_wr_data[5]),
    .wr_strb          (slice_wr_strb[5]),
    .wr_ack           (slice_wr_ack[5]),
    .wr_err           (slice_wr_err[5]),
    .cpl_valid        (slice_cpl_valid[5]),
    .cpl_ready        (slice_cpl_ready[5]),
    .cpl_data         (slice_cpl_data[5]),
    .page_valid       (slice_page_valid[5]),
    .page_ready       (slice_page_ready[5]),
    .page_addr        (group_page_addr[1]),
    .page_count       (slice_page_count[5]),
    .ctl_enable       (group_enable[1]),
    .ctl_hdr_base     (group_hdr_base[1]),
    .ctl_hdr_bits     (group_hdr_bits[1]),
    .ctl_idle_timeout (group_idle_timeout[1]),
    .ctl_req          (slice_ctl_req[5]),
    .ctl_write        (group_ctl_write[1]),
    .ctl_addr         (group_ctl_addr[1]),
    .ctl_wdata        (group_ctl_wdata[1]),
    .ctl_ack          (slice_ctl_ack[5]),
    .ctl_rdata        (slice_ctl_rdata[5]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[5]),
    .scan_out         (scan_chain[6])
  );

  rxc_slice u_slice6 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[6]),
    .in_tdata         (rx6_tdata),
    .in_tkeep         (rx6_tkeep),
    .in_tuser         (rx6_tuser),
    .in_tlast         (rx6_tlast),
    .in_tvalid        (rx6_tvalid),
    .in_tready        (slice_in_tready[6]),
    .wr_valid         (slice_wr_valid[6]),
    .wr_ready         (slice_wr_ready[6]),
    .wr_master        (slice_wr_master[6]),
    .wr_addr          (slice_wr_addr[6]),
    .wr_data          (slice_wr_data[6]),
    .wr_strb          (slice_wr_strb[6]),
    .wr_ack           (slice_wr_ack[6]),
    .wr_err           (slice_wr_err[6]),
    .cpl_valid        (slice_cpl_valid[6]),
    .cpl_ready        (slice_cpl_ready[6]),
    .cpl_data         (slice_cpl_data[6]),
    .page_valid       (slice_page_valid[6]),
    .page_ready       (slice_page_ready[6]),
    .page_addr        (group_page_addr[1]),
    .page_count       (slice_page_count[6]),
    .ctl_enable       (group_enable[1]),
    .ctl_hdr_base     (group_hdr_base[1]),
    .ctl_hdr_bits     (group_hdr_bits[1]),
    .ctl_idle_timeout (group_idle_timeout[1]),
    .ctl_req          (slice_ctl_req[6]),
    .ctl_write        (group_ctl_write[1]),
    .ctl_addr         (group_ctl_addr[1]),
    .ctl_wdata        (group_ctl_wdata[1]),
    .ctl_ack          (slice_ctl_ack[6]),
    .ctl_rdata        (slice_ctl_rdata[6]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[6]),
    .scan_out         (scan_chain[7])
  );

  rxc_slice u_slice7 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[7]),
    .in_tdata         (rx7_tdata),
    .in_tkeep         (rx7_tkeep),
    .in_tuser         (rx7_tuser),
    .in_tlast         (rx7_tlast),
    .in_tvalid        (rx7_tvalid),
    .in_tready        (slice_in_tready[7]),
    .wr_valid         (slice_wr_valid[7]),
    .wr_ready         (slice_wr_ready[7]),
    .wr_master        (slice_wr_master[7]),
    .wr_addr          (slice_wr_addr[7]),
    .wr_data          (slice_wr_data[7]),
    .wr_strb          (slice_wr_strb[7]),
    .wr_ack           (slice_wr_ack[7]),
    .wr_err           (slice_wr_err[7]),
    .cpl_valid        (slice_cpl_valid[7]),
    .cpl_ready        (slice_cpl_ready[7]),
    .cpl_data         (slice_cpl_data[7]),
    .page_valid       (slice_page_valid[7]),
    .page_ready       (slice_page_ready[7]),
    .page_addr        (group_page_addr[1]),
    .page_count       (slice_page_count[7]),
    .ctl_enable       (group_enable[1]),
    .ctl_hdr_base     (group_hdr_base[1]),
    .ctl_hdr_bits     (group_hdr_bits[1]),
    .ctl_idle_timeout (group_idle_timeout[1]),
    .ctl_req          (slice_ctl_req[7]),
    .ctl_write        (group_ctl_write[1]),
    .ctl_addr         (group_ctl_addr[1]),
    .ctl_wdata        (group_ctl_wdata[1]),
    .ctl_ack          (slice_ctl_ack[7]),
    .ctl_rdata        (slice_ctl_rdata[7]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[7]),
    .scan_out         (scan_chain[8])
  );

  assign scan_out[19:0]  = scan_chain[8];

  // The top's own chains are stitched in by the flow
  logic unused_scan_in;

  assign scan_out[30:20] = 11'd0;
  assign unused_scan_in  = ^scan_in[30:20];

  // --------------------------------------------------------------------------
  // Links beside the slices
  // --------------------------------------------------------------------------

  // Each link holds the slice's reset copy, gates its stream's ready with
  // it, and registers the completions and the page count on their way to
  // the shared units in the band.
  logic [7:0]        rx_tready;
  logic [7:0][124:0] slice_cpl_record;

  for (genvar k = 0; k < 8; k++) begin : gen_cpl_record
    assign slice_cpl_record[k] = {slice_cpl_data[k][127:81], slice_cpl_data[k][77:0]};
  end

  // The slice field is zero from every slice and is filled in by the merge
  logic unused_slice_field;

  always_comb begin
    unused_slice_field = 1'b0;
    for (int k = 0; k < 8; k++) begin
      unused_slice_field = unused_slice_field ^ (^slice_cpl_data[k][80:78]);
    end
  end

  rxc_slice_link u_link0 (
    .clk              (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .test_mode        (test_mode),
    .slice_rst_n      (slice_rst_n[0]),
    .slice_in_tready  (slice_in_tready[0]),
    .in_tready        (rx_tready[0]),
    .slice_cpl_valid  (slice_cpl_valid[0]),
    .slice_cpl_ready  (slice_cpl_ready[0]),
    .slice_cpl_data   (slice_cpl_record[0]),
    .slice_page_count (slice_page_count[0]),
    .cpl_valid        (link_cpl_valid[0]),
    .cpl_ready        (link_cpl_ready[0]),
    .cpl_data         (link_cpl_data[0]),
    .page_count       (link_page_count[0])
  );

  rxc_slice_link u_link1 (
    .clk              (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .test_mode        (test_mode),
    .slice_rst_n      (slice_rst_n[1]),
    .slice_in_tready  (slice_in_tready[1]),
    .in_tready        (rx_tready[1]),
    .slice_cpl_valid  (slice_cpl_valid[1]),
    .slice_cpl_ready  (slice_cpl_ready[1]),
    .slice_cpl_data   (slice_cpl_record[1]),
    .slice_page_count (slice_page_count[1]),
    .cpl_valid        (link_cpl_valid[1]),
    .cpl_ready        (link_cpl_ready[1]),
    .cpl_data         (link_cpl_data[1]),
    .page_count       (link_page_count[1])
  );

  rxc_slice_link u_link2 (
    .clk              (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .test_mode        (test_mode),
    .slice_rst_n      (slice_rst_n[2]),
    .slice_in_tready  (slice_in_tready[2]),
    .in_tready        (rx_tready[2]),
    .slice_cpl_valid  (slice_cpl_valid[2]),
    .slice_cpl_ready  (slice_cpl_ready[2]),
    .slice_cpl_data   (slice_cpl_record[2]),
    .slice_page_count (slice_page_count[2]),
    .cpl_valid        (link_cpl_valid[2]),
    .cpl_ready        (link_cpl_ready[2]),
    .cpl_data         (link_cpl_data[2]),
    .page_count       (link_page_count[2])
  );

  rxc_slice_link u_link3 (
    .clk              (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .test_mode        (test_mode),
    .slice_rst_n      (slice_rst_n[3]),
    .slice_in_tready  (slice_in_tready[3]),
    .in_tready        (rx_tready[3]),
    .slice_cpl_valid  (slice_cpl_valid[3]),
    .slice_cpl_ready  (slice_cpl_ready[3]),
    .slice_cpl_data   (slice_cpl_record[3]),
    .slice_page_count (slice_page_count[3]),
    .cpl_valid        (link_cpl_valid[3]),
    .cpl_ready        (link_cpl_ready[3]),
    .cpl_data         (link_cpl_data[3]),
    .page_count       (link_page_count[3])
  );

  rxc_slice_link u_link4 (
    .clk              (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .test_mode        (test_mode),
    .slice_rst_n      (slice_rst_n[4]),
    .slice_in_tready  (slice_in_tready[4]),
    .in_tready        (rx_tready[4]),
    .slice_cpl_valid  (slice_cpl_valid[4]),
    .slice_cpl_ready  (slice_cpl_ready[4]),
    .slice_cpl_data   (slice_cpl_record[4]),
    .slice_page_count (slice_page_count[4]),
    .cpl_valid        (link_cpl_valid[4]),
    .cpl_ready        (link_cpl_ready[4]),
    .cpl_data         (link_cpl_data[4]),
    .page_count       (link_page_count[4])
  );

  rxc_slice_link u_link5 (
    .clk              (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .test_mode        (test_mode),
    .slice_rst_n      (slice_rst_n[5]),
    .slice_in_tready  (slice_in_tready[5]),
    .in_tready        (rx_tready[5]),
    .slice_cpl_valid  (slice_cpl_valid[5]),
    .slice_cpl_ready  (slice_cpl_ready[5]),
    .slice_cpl_data   (slice_cpl_record[5]),
    .slice_page_count (slice_page_count[5]),
    .cpl_valid        (link_cpl_valid[5]),
    .cpl_ready        (link_cpl_ready[5]),
    .cpl_data         (link_cpl_data[5]),
    .page_count       (link_page_count[5])
  );

  rxc_slice_link u_link6 (
    .clk              (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .test_mode        (test_mode),
    .slice_rst_n      (slice_rst_n[6]),
    .slice_in_tready  (slice_in_tready[6]),
    .in_tready        (rx_tready[6]),
    .slice_cpl_valid  (slice_cpl_valid[6]),
    .slice_cpl_ready  (slice_cpl_ready[6]),
    .slice_cpl_data   (slice_cpl_record[6]),
    .slice_page_count (slice_page_count[6]),
    .cpl_valid        (link_cpl_valid[6]),
    .cpl_ready        (link_cpl_ready[6]),
    .cpl_data         (link_cpl_data[6]),
    .page_count       (link_page_count[6])
  );

  rxc_slice_link u_link7 (
    .clk              (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .test_mode        (test_mode),
    .slice_rst_n      (slice_rst_n[7]),
    .slice_in_tready  (slice_in_tready[7]),
    .in_tready        (rx_tready[7]),
    .slice_cpl_valid  (slice_cpl_valid[7]),
    .slice_cpl_ready  (slice_cpl_ready[7]),
    .slice_cpl_data   (slice_cpl_record[7]),
    .slice_page_count (slice_page_count[7]),
    .cpl_valid        (link_cpl_valid[7]),
    .cpl_ready        (link_cpl_ready[7]),
    .cpl_data         (link_cpl_data[7]),
    .page_count       (link_page_count[7])
  );

  assign rx0_tready = rx_tready[0];
  assign rx1_tready = rx_tready[1];
  assign rx2_tready = rx_tready[2];
  assign rx3_tready = rx_tready[3];
  assign rx4_tready = rx_tready[4];
  assign rx5_tready = rx_tready[5];
  assign rx6_tready = rx_tready[6];
  assign rx7_tready = rx_tready[7];

  // --------------------------------------------------------------------------
  // Host write masters
  // --------------------------------------------------------------------------

  logic [1:0]        group0_awvalid;
  logic [1:0]        group0_awready;
  logic [1:0][63:0]  group0_awaddr;
  logic [1:0][7:0]   group0_awlen;
  logic [1:0][2:0]   group0_awsize;
  logic [1:0][1:0]   group0_awburst;
  logic [1:0][2:0]   group0_awid;
  logic [1:0]        group0_wvalid;
  logic [1:0]        group0_wready;
  logic [1:0][511:0] group0_wdata;
  logic [1:0][63:0]  group0_wstrb;
  logic [1:0]        group0_wlast;
  logic [1:0]        group0_bvalid;
  logic [1:0]        group0_bready;
  logic [1:0][2:0]   group0_bid;
  logic [1:0][1:0]   group0_bresp;

  logic [1:0]        group1_awvalid;
  logic [1:0]        group1_awready;
  logic [1:0][63:0]  group1_awaddr;
  logic [1:0][7:0]   group1_awlen;
  logic [1:0][2:0]   group1_awsize;
  logic [1:0][1:0]   group1_awburst;
  logic [1:0][2:0]   group1_awid;
  logic [1:0]        group1_wvalid;
  logic [1:0]        group1_wready;
  logic [1:0][511:0] group1_wdata;
  logic [1:0][63:0]  group1_wstrb;
  logic [1:0]        group1_wlast;
  logic [1:0]        group1_bvalid;
  logic [1:0]        group1_bready;
  logic [1:0][2:0]   group1_bid;
  logic [1:0][1:0]   group1_bresp;

  rxc_group_merge #(
    .GROUP (1'b0)
  ) u_group_merge0 (
    .clk             (core_clk),
    .rst_n           (group_rst_n[0]),
    .test_mode       (test_mode),
    .slice_wr_valid  (slice_wr_valid[3:0]),
    .slice_wr_ready  (slice_wr_ready[3:0]),
    .slice_wr_master (slice_wr_master[3:0]),
    .slice_wr_addr   (slice_wr_addr[3:0]),
    .slice_wr_data   (slice_wr_data[3:0]),
    .slice_wr_strb   (slice_wr_strb[3:0]),
    .slice_wr_ack    (slice_wr_ack[3:0]),
    .slice_wr_err    (slice_wr_err[3:0]),
    .m_awvalid       (group0_awvalid),
    .m_awready       (group0_awready),
    .m_awaddr        (group0_awaddr),
    .m_awlen         (group0_awlen),
    .m_awsize        (group0_awsize),
    .m_awburst       (group0_awburst),
    .m_awid          (group0_awid),
    .m_wvalid        (group0_wvalid),
    .m_wready        (group0_wready),
    .m_wdata         (group0_wdata),
    .m_wstrb         (group0_wstrb),
    .m_wlast         (group0_wlast),
    .m_bvalid        (group0_bvalid),
    .m_bready        (group0_bready),
    .m_bid           (group0_bid),
    .m_bresp         (group0_bresp)
  );

  rxc_group_merge #(
    .GROUP (1'b1)
  ) u_group_merge1 (
    .clk             (core_clk),
    .rst_n           (group_rst_n[1]),
    .test_mode       (test_mode),
    .slice_wr_valid  (slice_wr_valid[7:4]),
    .slice_wr_ready  (slice_wr_ready[7:4]),
    .slice_wr_master (slice_wr_master[7:4]),
    .slice_wr_addr   (slice_wr_addr[7:4]),
    .slice_wr_data   (slice_wr_data[7:4]),
    .slice_wr_strb   (slice_wr_strb[7:4]),
    .slice_wr_ack    (slice_wr_ack[7:4]),
    .slice_wr_err    (slice_wr_err[7:4]),
    .m_awvalid       (group1_awvalid),
    .m_awready       (group1_awready),
    .m_awaddr        (group1_awaddr),
    .m_awlen         (group1_awlen),
    .m_awsize        (group1_awsize),
    .m_awburst       (group1_awburst),
    .m_awid          (group1_awid),
    .m_wvalid        (group1_wvalid),
    .m_wready        (group1_wready),
    .m_wdata         (group1_wdata),
    .m_wstrb         (group1_wstrb),
    .m_wlast         (group1_wlast),
    .m_bvalid        (group1_bvalid),
    .m_bready        (group1_bready),
    .m_bid           (group1_bid),
    .m_bresp         (group1_bresp)
  );

  assign host0_awvalid = group0_awvalid[0];
  assign group0_awready[0] = host0_awready;
  assign host0_awaddr = group0_awaddr[0];
  assign host0_awlen = group0_awlen[0];
  assign host0_awsize = group0_awsize[0];
  assign host0_awburst = group0_awburst[0];
  assign host0_awid = group0_awid[0];
  assign host0_wvalid = group0_wvalid[0];
  assign group0_wready[0] = host0_wready;
  assign host0_wdata = group0_wdata[0];
  assign host0_wstrb = group0_wstrb[0];
  assign host0_wlast = group0_wlast[0];
  assign group0_bvalid[0] = host0_bvalid;
  assign host0_bready = group0_bready[0];
  assign group0_bid[0] = host0_bid;
  assign group0_bresp[0] = host0_bresp;

  assign host1_awvalid = group0_awvalid[1];
  assign group0_awready[1] = host1_awready;
  assign host1_awaddr = group0_awaddr[1];
  assign host1_awlen = group0_awlen[1];
  assign host1_awsize = group0_awsize[1];
  assign host1_awburst = group0_awburst[1];
  assign host1_awid = group0_awid[1];
  assign host1_wvalid = group0_wvalid[1];
  assign group0_wready[1] = host1_wready;
  assign host1_wdata = group0_wdata[1];
  assign host1_wstrb = group0_wstrb[1];
  assign host1_wlast = group0_wlast[1];
  assign group0_bvalid[1] = host1_bvalid;
  assign host1_bready = group0_bready[1];
  assign group0_bid[1] = host1_bid;
  assign group0_bresp[1] = host1_bresp;

  assign host2_awvalid = group1_awvalid[0];
  assign group1_awready[0] = host2_awready;
  assign host2_awaddr = group1_awaddr[0];
  assign host2_awlen = group1_awlen[0];
  assign host2_awsize = group1_awsize[0];
  assign host2_awburst = group1_awburst[0];
  assign host2_awid = group1_awid[0];
  assign host2_wvalid = group1_wvalid[0];
  assign group1_wready[0] = host2_wready;
  assign host2_wdata = group1_wdata[0];
  assign host2_wstrb = group1_wstrb[0];
  assign host2_wlast = group1_wlast[0];
  assign group1_bvalid[0] = host2_bvalid;
  assign host2_bready = group1_bready[0];
  assign group1_bid[0] = host2_bid;
  assign group1_bresp[0] = host2_bresp;

  assign host3_awvalid = group1_awvalid[1];
  assign group1_awready[1] = host3_awready;
  assign host3_awaddr = group1_awaddr[1];
  assign host3_awlen = group1_awlen[1];
  assign host3_awsize = group1_awsize[1];
  assign host3_awburst = group1_awburst[1];
  assign host3_awid = group1_awid[1];
  assign host3_wvalid = group1_wvalid[1];
  assign group1_wready[1] = host3_wready;
  assign host3_wdata = group1_wdata[1];
  assign host3_wstrb = group1_wstrb[1];
  assign host3_wlast = group1_wlast[1];
  assign group1_bvalid[1] = host3_bvalid;
  assign host3_bready = group1_bready[1];
  assign group1_bid[1] = host3_bid;
  assign group1_bresp[1] = host3_bresp;

  // --------------------------------------------------------------------------
  // Completions
  // --------------------------------------------------------------------------

  rxc_cpl_merge u_cpl_merge (
    .clk             (core_clk),
    .rst_n           (cpl_rst_n),
    .test_mode       (test_mode),
    .slice_cpl_valid (link_cpl_valid),
    .slice_cpl_ready (link_cpl_ready),
    .slice_cpl_data  (link_cpl_data),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data)
  );

  // --------------------------------------------------------------------------
  // Page links
  // --------------------------------------------------------------------------

  rxc_page_dist u_page_dist0 (
    .clk              (core_clk),
    .rst_n            (group_rst_n[0]),
    .test_mode        (test_mode),
    .page_valid       (page0_valid),
    .page_ready       (page0_ready),
    .page_addr        (page0_addr),
    .slice_page_valid (slice_page_valid[3:0]),
    .slice_page_ready (slice_page_ready[3:0]),
    .slice_page_addr  (group_page_addr[0]),
    .slice_page_count (link_page_count[3:0])
  );

  rxc_page_dist u_page_dist1 (
    .clk              (core_clk),
    .rst_n            (group_rst_n[1]),
    .test_mode        (test_mode),
    .page_valid       (page1_valid),
    .page_ready       (page1_ready),
    .page_addr        (page1_addr),
    .slice_page_valid (slice_page_valid[7:4]),
    .slice_page_ready (slice_page_ready[7:4]),
    .slice_page_addr  (group_page_addr[1]),
    .slice_page_count (link_page_count[7:4])
  );

  // --------------------------------------------------------------------------
  // Register block
  // --------------------------------------------------------------------------

  rxc_csr u_csr (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_sync_n),
    .core_clk         (core_clk),
    .core_rst_n       (csr_core_rst_n),
    .reg_rst_async_n  (reg_rst_n),
    .core_rst_async_n (core_rst_n),
    .test_mode        (test_mode),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .csr_error        (csr_error),
    .ctl_enable       (ctl_enable),
    .ctl_hdr_base     (ctl_hdr_base),
    .ctl_hdr_bits     (ctl_hdr_bits),
    .ctl_idle_timeout (ctl_idle_timeout),
    .ctl_req          (ctl_req),
    .ctl_write        (ctl_write),
    .ctl_addr         (ctl_addr),
    .ctl_wdata        (ctl_wdata),
    .ctl_ack          (ctl_ack),
    .ctl_rdata        (ctl_rdata)
  );

  // --------------------------------------------------------------------------
  // Control relays
  // --------------------------------------------------------------------------

  // The register block stands at the east end, up to 640 um from slice 0,
  // so its control port reaches each group through a relay that stands
  // between the two.
  rxc_ctl_relay u_ctl_relay0 (
    .clk                (core_clk),
    .rst_n              (group_rst_n[0]),
    .ctl_enable         (ctl_enable),
    .ctl_hdr_base       (ctl_hdr_base),
    .ctl_hdr_bits       (ctl_hdr_bits),
    .ctl_idle_timeout   (ctl_idle_timeout),
    .ctl_req            (ctl_req[3:0]),
    .ctl_write          (ctl_write),
    .ctl_addr           (ctl_addr),
    .ctl_wdata          (ctl_wdata),
    .ctl_ack            (ctl_ack[0]),
    .ctl_rdata          (ctl_rdata[0]),
    .slice_enable       (group_enable[0]),
    .slice_hdr_base     (group_hdr_base[0]),
    .slice_hdr_bits     (group_hdr_bits[0]),
    .slice_idle_timeout (group_idle_timeout[0]),
    .slice_req          (slice_ctl_req[3:0]),
    .slice_write        (group_ctl_write[0]),
    .slice_addr         (group_ctl_addr[0]),
    .slice_wdata        (group_ctl_wdata[0]),
    .slice_ack          (slice_ctl_ack[3:0]),
    .slice_rdata        (slice_ctl_rdata[3:0])
  );

  rxc_ctl_relay u_ctl_relay1 (
    .clk                (core_clk),
    .rst_n              (group_rst_n[1]),
    .ctl_enable         (ctl_enable),
    .ctl_hdr_base       (ctl_hdr_base),
    .ctl_hdr_bits       (ctl_hdr_bits),
    .ctl_idle_timeout   (ctl_idle_timeout),
    .ctl_req            (ctl_req[7:4]),
    .ctl_write          (ctl_write),
    .ctl_addr           (ctl_addr),
    .ctl_wdata          (ctl_wdata),
    .ctl_ack            (ctl_ack[1]),
    .ctl_rdata          (ctl_rdata[1]),
    .slice_enable       (group_enable[1]),
    .slice_hdr_base     (group_hdr_base[1]),
    .slice_hdr_bits     (group_hdr_bits[1]),
    .slice_idle_timeout (group_idle_timeout[1]),
    .slice_req          (slice_ctl_req[7:4]),
    .slice_write        (group_ctl_write[1]),
    .slice_addr         (group_ctl_addr[1]),
    .slice_wdata        (group_ctl_wdata[1]),
    .slice_ack          (slice_ctl_ack[7:4]),
    .slice_rdata        (slice_ctl_rdata[7:4])
  );

  // --------------------------------------------------------------------------
  // Transmit pass-through
  // --------------------------------------------------------------------------

  rxc_tx_pipe u_tx_pipe (
    .clk    (core_clk),
    .tx_in  (tx_in),
    .tx_out (tx_out)
  );

endmodule
