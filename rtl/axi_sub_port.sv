// =============================================================================
// axi_sub_port.sv
// AXI4 subordinate port registers and skid buffers
// =============================================================================

module axi_sub_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_reset_n,

  // pins, write address
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [3:0]  s_axi_awid,
  input  logic [63:0] s_axi_awaddr,
  input  logic [7:0]  s_axi_awlen,
  input  logic [2:0]  s_axi_awsize,
  input  logic [1:0]  s_axi_awburst,

  // pins, write data
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [63:0] s_axi_wdata,
  input  logic [7:0]  s_axi_wstrb,
  input  logic        s_axi_wlast,

  // pins, write response
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [3:0]  s_axi_bid,
  output logic [1:0]  s_axi_bresp,

  // pins, read address
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [3:0]  s_axi_arid,
  input  logic [63:0] s_axi_araddr,
  input  logic [7:0]  s_axi_arlen,
  input  logic [2:0]  s_axi_arsize,
  input  logic [1:0]  s_axi_arburst,

  // pins, read data
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [3:0]  s_axi_rid,
  output logic [63:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rlast,

  // core, write address
  output logic        aw_valid,
  input  logic        aw_ready,
  output logic [3:0]  aw_id,
  output logic [63:0] aw_address,
  output logic [7:0]  aw_length,
  output logic [2:0]  aw_size,
  output logic [1:0]  aw_burst,

  // core, write data
  output logic        w_valid,
  input  logic        w_ready,
  output logic [63:0] w_data,
  output logic [7:0]  w_strobe,
  output logic        w_last,

  // core, write response
  input  logic        b_valid,
  output logic        b_ready,
  input  logic [3:0]  b_id,
  input  logic [1:0]  b_response,

  // core, read address
  output logic        ar_valid,
  input  logic        ar_ready,
  output logic [3:0]  ar_id,
  output logic [63:0] ar_address,
  output logic [7:0]  ar_length,
  output logic [2:0]  ar_size,
  output logic [1:0]  ar_burst,

  // core, read data
  input  logic        r_valid,
  output logic        r_ready,
  input  logic [3:0]  r_id,
  input  logic [63:0] r_data,
  input  logic [1:0]  r_response,
  input  logic        r_last
);

  logic aw_in_ready;
  logic w_in_ready;
  logic ar_in_ready;
  logic b_out_valid;
  logic r_out_valid;

  // ---------------------------------------------------------------------------
  // Pin gating by the raw reset
  // ---------------------------------------------------------------------------

  assign s_axi_awready = aw_in_ready & port_reset_n;
  assign s_axi_wready  = w_in_ready  & port_reset_n;
  assign s_axi_arready = ar_in_ready & port_reset_n;
  assign s_axi_bvalid  = b_out_valid & port_reset_n;
  assign s_axi_rvalid  = r_out_valid & port_reset_n;

  // ---------------------------------------------------------------------------
  // Request channels
  // ---------------------------------------------------------------------------

  mmio_skid #(
    .WIDTH (81)
  ) u_aw (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (s_axi_awvalid),
    .in_ready  (aw_in_ready),
    .in_data   ({s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst}),
    .out_valid (aw_valid),
    .out_ready (aw_ready),
    .out_data  ({aw_id, aw_address, aw_length, aw_size, aw_burst})
  );

  mmio_skid #(
    .WIDTH (73)
  ) u_w (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (s_axi_wvalid),
    .in_ready  (w_in_ready),
    .in_data   ({s_axi_wdata, s_axi_wstrb, s_axi_wlast}),
    .out_valid (w_valid),
    .out_ready (w_ready),
    .out_data  ({w_data, w_strobe, w_last})
  );

  mmio_skid #(
    .WIDTH (81)
  ) u_ar (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (s_axi_arvalid),
    .in_ready  (ar_in_ready),
    .in_data   ({s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst}),
    .out_valid (ar_valid),
    .out_ready (ar_ready),
    .out_data  ({ar_id, ar_address, ar_length, ar_size, ar_burst})
  );

  // ---------------------------------------------------------------------------
  // Response channels
  // ---------------------------------------------------------------------------

  mmio_skid #(
    .WIDTH (6)
  ) u_b (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (b_valid),
    .in_ready  (b_ready),
    .in_data   ({b_id, b_response}),
    .out_valid (b_out_valid),
    .out_ready (s_axi_bready),
    .out_data  ({s_axi_bid, s_axi_bresp})
  );

  mmio_skid #(
    .WIDTH (71)
  ) u_r (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (r_valid),
    .in_ready  (r_ready),
    .in_data   ({r_id, r_data, r_response, r_last}),
    .out_valid (r_out_valid),
    .out_ready (s_axi_rready),
    .out_data  ({s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast})
  );

endmodule
