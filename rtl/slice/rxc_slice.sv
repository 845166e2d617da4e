// ============================================================================
// rxc_slice.sv
// Receive slice: header-data split of one parser stream
// ============================================================================

module rxc_slice #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Parser stream
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic [63:0]  in_tuser,
  input  logic         in_tlast,
  input  logic         in_tvalid,
  output logic         in_tready,

  // Host writes
  output logic         wr_valid,
  input  logic         wr_ready,
  input  logic         wr_master,
  output logic [63:6]  wr_addr,
  output logic [511:0] wr_data,
  output logic [63:0]  wr_strb,
  input  logic [1:0]   wr_ack,
  input  logic [1:0]   wr_err,

  // Completions
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data,

  // Free pages
  input  logic         page_valid,
  output logic         page_ready,
  input  logic [63:12] page_addr,
  output logic [3:0]   page_count,

  // Control from the register block
  input  logic         ctl_enable,
  input  logic [63:11] ctl_hdr_base,
  input  logic [4:0]   ctl_hdr_bits,
  input  logic [15:0]  ctl_idle_timeout,
  input  logic         ctl_req,
  input  logic         ctl_write,
  input  logic [3:0]   ctl_addr,
  input  logic [31:0]  ctl_wdata,
  output logic         ctl_ack,
  output logic [31:0]  ctl_rdata,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
