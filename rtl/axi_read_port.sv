// =============================================================================
// axi_read_port.sv
// Port registers of the AXI read channels
// =============================================================================

module axi_read_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,

  // read address from read_issue
  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [63:0]  ar_address,
  input  logic [7:0]   ar_length,

  // read data to cpl_build
  output logic         r_valid,
  input  logic         r_ready,
  output logic [255:0] r_data,
  output logic [1:0]   r_response,
  output logic         r_last,
  output logic [5:0]   r_id,

  // AXI4 manager pins
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [5:0]   m_axi_arid,
  output logic [63:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [5:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast
);

  // ===========================================================================
  // Read address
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
  assign address_push = ar_valid && ar_ready;
  assign address_sent = address_valid && m_axi_arready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_valid      <= 1'b0;
      address_skid_valid <= 1'b0;
      ar_ready           <= 1'b0;
    end else begin
      if (address_sent || !address_valid) begin
        address_valid      <= address_skid_valid || address_push;
        address_skid_valid <= 1'b0;
      end else if (address_push) begin
        address_skid_valid <= 1'b1;
      end
      ar_ready <= !(address_valid && !address_sent && (address_skid_valid || address_push));
    end
  end

  always_ff @(posedge clk) begin
    if (address_sent || !address_valid) begin
      if (address_skid_valid) begin
        address_main <= address_skid;
        length_main  <= length_skid;
      end else begin
        address_main <= ar_address;
        length_main  <= ar_length;
      end
    end
    if (address_push) begin
      address_skid <= ar_address;
      length_skid  <= ar_length;
    end
  end

  assign m_axi_arvalid = address_valid && port_reset_n;
  assign m_axi_arid    = 6'd0;
  assign m_axi_araddr  = address_main;
  // payload held at 0 while idle, so no control output is unknown after reset
  assign m_axi_arlen   = address_valid ? length_main : '0;
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'd1;

  // ===========================================================================
  // Read data
  // ===========================================================================

  typedef struct packed {
    logic [5:0]   id;
    logic         last;
    logic [1:0]   response;
    logic [255:0] data;
  } read_beat_t;

  // Two entries with the pin data written straight into them, so RREADY
  // can come from a register and still take a beat every cycle.
  read_beat_t beat_slot [2];
  read_beat_t beat_head;
  logic [1:0] beat_used;
  logic       beat_write_index;
  logic       beat_read_index;
  logic       beat_push;
  logic       beat_pop;
  logic       data_ready;

  assign beat_push = m_axi_rvalid && data_ready;
  assign beat_pop  = r_valid && r_ready;

  always_ff @(posedge clk) begin
    if (beat_push) begin
      beat_slot[beat_write_index] <= {m_axi_rid, m_axi_rlast, m_axi_rresp, m_axi_rdata};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_used        <= 2'd0;
      beat_write_index <= 1'b0;
      beat_read_index  <= 1'b0;
      data_ready       <= 1'b0;
    end else begin
      beat_used        <= beat_used + 2'(beat_push) - 2'(beat_pop);
      beat_write_index <= beat_write_index ^ beat_push;
      beat_read_index  <= beat_read_index ^ beat_pop;
      data_ready       <= (beat_used + 2'(beat_push) - 2'(beat_pop)) != 2'd2;
    end
  end

  assign m_axi_rready = data_ready && port_reset_n;

  assign beat_head  = beat_slot[beat_read_index];
  assign r_valid    = beat_used != 2'd0;
  assign r_data     = beat_head.data;
  assign r_response = beat_head.response;
  assign r_last     = beat_head.last;
  assign r_id       = beat_head.id;

endmodule
