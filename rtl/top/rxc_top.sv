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
  input  logic [24:0]   scan_in,
  output logic [24:0]   scan_out
);

endmodule
