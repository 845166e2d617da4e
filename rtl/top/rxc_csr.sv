// ============================================================================
// rxc_csr.sv
// Register block and its crossing to core_clk
// ============================================================================

module rxc_csr (
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             reg_rst_async_n,
  input  logic             core_rst_async_n,
  input  logic             test_mode,

  // Register port
  input  logic             csr_req,
  input  logic             csr_write,
  input  logic [11:0]      csr_addr,
  input  logic [31:0]      csr_wdata,
  output logic             csr_ack,
  output logic [31:0]      csr_rdata,
  output logic             csr_error,

  // Registers broadcast to the slices
  output logic             ctl_enable,
  output logic [63:11]     ctl_hdr_base,
  output logic [4:0]       ctl_hdr_bits,
  output logic [15:0]      ctl_idle_timeout,

  // Slice register port
  output logic [7:0]       ctl_req,
  output logic             ctl_write,
  output logic [3:0]       ctl_addr,
  output logic [31:0]      ctl_wdata,
  input  logic [1:0]       ctl_ack,
  input  logic [1:0][31:0] ctl_rdata
);

  logic        core_alive_sync;
  logic        core_alive;
  logic        reg_alive_sync;
  logic        reg_alive;
  logic        req_toggle;
  logic        req_toggle_sync;
  logic        ack_toggle;
  logic        ack_toggle_sync;
  logic        xfer_write;
  logic [5:0]  xfer_select;
  logic [2:0]  xfer_slice;
  logic [3:0]  xfer_index;
  logic [31:0] xfer_wdata;
  logic [31:0] core_rdata;
  logic        core_failed;

  // --------------------------------------------------------------------------
  // Resets seen in the other domain
  // --------------------------------------------------------------------------

  // Each is cleared at once by the other domain's reset pin and released
  // two cycles of its own clock after that domain's logic leaves reset.
  rxc_sync u_core_alive_sync (
    .clk   (reg_clk),
    .rst_n (core_rst_async_n),
    .d     (core_rst_n),
    .q     (core_alive_sync)
  );

  rxc_sync u_reg_alive_sync (
    .clk   (core_clk),
    .rst_n (reg_rst_async_n),
    .d     (reg_rst_n),
    .q     (reg_alive_sync)
  );

  // The synchronizer's output falls whenever the other reset pin does, so
  // one register of the reading clock samples it and every consumer reads
  // that copy. All of them then see the other domain's reset in one cycle.
  always_ff @(posedge reg_clk) begin
    core_alive <= core_alive_sync;
  end

  always_ff @(posedge core_clk) begin
    reg_alive <= reg_alive_sync;
  end

  // --------------------------------------------------------------------------
  // Request and acknowledge toggles
  // --------------------------------------------------------------------------

  // The toggle synchronizers have no clear. Each flushes its cleared toggle
  // in two cycles, while the side that reads it is still held cleared.
  rxc_sync u_req_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (req_toggle),
    .q     (req_toggle_sync)
  );

  rxc_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (ack_toggle),
    .q     (ack_toggle_sync)
  );

  // --------------------------------------------------------------------------
  // Two sides
  // --------------------------------------------------------------------------

  rxc_csr_reg u_reg (
    .clk             (reg_clk),
    .rst_n           (reg_rst_n),
    .core_alive      (core_alive),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .csr_error       (csr_error),
    .req_toggle      (req_toggle),
    .ack_toggle_sync (ack_toggle_sync),
    .xfer_write      (xfer_write),
    .xfer_select     (xfer_select),
    .xfer_slice      (xfer_slice),
    .xfer_index      (xfer_index),
    .xfer_wdata      (xfer_wdata),
    .core_rdata      (core_rdata),
    .core_failed     (core_failed)
  );

  rxc_csr_core u_core (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .reg_alive        (reg_alive),
    .req_toggle_sync  (req_toggle_sync),
    .ack_toggle       (ack_toggle),
    .xfer_write       (xfer_write),
    .xfer_select      (xfer_select),
    .xfer_slice       (xfer_slice),
    .xfer_index       (xfer_index),
    .xfer_wdata       (xfer_wdata),
    .core_rdata       (core_rdata),
    .core_failed      (core_failed),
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

endmodule
