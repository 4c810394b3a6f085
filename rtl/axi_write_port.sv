// =============================================================================
// axi_write_port.sv
// Port registers of the AXI write channels
// =============================================================================

module axi_write_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,

  // write address from order_point
  input  logic         aw_valid,
  output logic         aw_ready,
  input  logic [63:0]  aw_address,
  input  logic [7:0]   aw_length,

  // write data from order_point
  input  logic         w_valid,
  output logic         w_ready,
  input  logic [255:0] w_data,
  input  logic [31:0]  w_strobe,
  input  logic         w_last,

  // write response to the tracker
  output logic         b_valid,
  output logic [5:0]   b_id,
  output logic [1:0]   b_response,

  // AXI4 manager pins
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [5:0]   m_axi_awid,
  output logic [63:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [5:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp
);

  // ===========================================================================
  // Write address
  // ===========================================================================

  logic        address_valid;
  logic [63:0] address_main;
  logic [7:0]  length_main;
  logic        address_skid_valid;
  logic [63:0] address_skid;
  logic [7:0]  length_skid;
  logic        address_push;
  logic        address_sent;

  // Every handshake here takes the ungated valid and ready, so the raw
  // reset pin gates the pins and reaches no register.
  assign address_push = aw_valid && aw_ready;
  assign address_sent = address_valid && m_axi_awready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_valid      <= 1'b0;
      address_skid_valid <= 1'b0;
      aw_ready           <= 1'b0;
    end else begin
      if (address_sent || !address_valid) begin
        address_valid      <= address_skid_valid || address_push;
        address_skid_valid <= 1'b0;
      end else if (address_push) begin
        address_skid_valid <= 1'b1;
      end
      aw_ready <= !(address_valid && !address_sent && (address_skid_valid || address_push));
    end
  end

  always_ff @(posedge clk) begin
    if (address_sent || !address_valid) begin
      if (address_skid_valid) begin
        address_main <= address_skid;
        length_main  <= length_skid;
      end else begin
        address_main <= aw_address;
        length_main  <= aw_length;
      end
    end
    if (address_push) begin
      address_skid <= aw_address;
      length_skid  <= aw_length;
    end
  end

  assign m_axi_awvalid = address_valid && port_reset_n;
  assign m_axi_awid    = 6'd0;
  assign m_axi_awaddr  = address_main;
  // payload held at 0 while idle, so no control output is unknown after reset
  assign m_axi_awlen   = address_valid ? length_main : '0;
  assign m_axi_awsize  = 3'd5;
  assign m_axi_awburst = 2'd1;

  // ===========================================================================
  // Write data
  // ===========================================================================

  logic         data_valid;
  logic [255:0] data_main;
  logic [31:0]  strobe_main;
  logic         last_main;
  logic         data_skid_valid;
  logic [255:0] data_skid;
  logic [31:0]  strobe_skid;
  logic         last_skid;
  logic         data_push;
  logic         data_sent;

  assign data_push = w_valid && w_ready;
  assign data_sent = data_valid && m_axi_wready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid      <= 1'b0;
      data_skid_valid <= 1'b0;
      w_ready         <= 1'b0;
    end else begin
      if (data_sent || !data_valid) begin
        data_valid      <= data_skid_valid || data_push;
        data_skid_valid <= 1'b0;
      end else if (data_push) begin
        data_skid_valid <= 1'b1;
      end
      w_ready <= !(data_valid && !data_sent && (data_skid_valid || data_push));
    end
  end

  always_ff @(posedge clk) begin
    if (data_sent || !data_valid) begin
      if (data_skid_valid) begin
        data_main   <= data_skid;
        strobe_main <= strobe_skid;
        last_main   <= last_skid;
      end else begin
        data_main   <= w_data;
        strobe_main <= w_strobe;
        last_main   <= w_last;
      end
    end
    if (data_push) begin
      data_skid   <= w_data;
      strobe_skid <= w_strobe;
      last_skid   <= w_last;
    end
  end

  assign m_axi_wvalid = data_valid && port_reset_n;
  assign m_axi_wdata  = data_main;
  assign m_axi_wstrb  = strobe_main;
  assign m_axi_wlast  = data_valid & last_main;

  // ===========================================================================
  // Write response
  // ===========================================================================

  // The tracker frees one entry every cycle, so the response needs no skid
  // and m_axi_bready is a register that only reset clears.
  logic response_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_ready <= 1'b0;
      b_valid        <= 1'b0;
    end else begin
      response_ready <= 1'b1;
      b_valid        <= m_axi_bvalid && response_ready;
    end
  end

  always_ff @(posedge clk) begin
    b_id       <= m_axi_bid;
    b_response <= m_axi_bresp;
  end

  assign m_axi_bready = response_ready && port_reset_n;

endmodule
