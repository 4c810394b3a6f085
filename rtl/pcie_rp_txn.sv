// =============================================================================
// pcie_rp_txn.sv
// Root-port transaction and ordering block, top level
// =============================================================================

module pcie_rp_txn #(
  parameter int TRACKER_ENTRIES = 32
) (
  // clocks and resets
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  // receive stream
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [7:0]   rx_dwen,
  output logic         rx_credit_p,
  output logic         rx_credit_np,
  output logic         rx_credit_cpl,

  // transmit stream
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [255:0] tx_data,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [7:0]   tx_dwen,
  input  logic         tx_credit_p,
  input  logic         tx_credit_np,

  // AXI4 manager, write address
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [5:0]   m_axi_awid,
  output logic [63:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,

  // AXI4 manager, write data
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,

  // AXI4 manager, write response
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [5:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  // AXI4 manager, read address
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [5:0]   m_axi_arid,
  output logic [63:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,

  // AXI4 manager, read data
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [5:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // AXI4 subordinate, write address
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [3:0]   s_axi_awid,
  input  logic [63:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,

  // AXI4 subordinate, write data
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [63:0]  s_axi_wdata,
  input  logic [7:0]   s_axi_wstrb,
  input  logic         s_axi_wlast,

  // AXI4 subordinate, write response
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [3:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,

  // AXI4 subordinate, read address
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [3:0]   s_axi_arid,
  input  logic [63:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,

  // AXI4 subordinate, read data
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [3:0]   s_axi_rid,
  output logic [63:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,

  // register port, cfg_clk
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  // mailbox port
  output logic         mbx_valid,
  input  logic         mbx_ready,
  output logic [63:0]  mbx_data,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
