// =============================================================================
// pcie_rp_txn.sv
// Root-port transaction and ordering block, top level
// =============================================================================

module pcie_rp_txn #(
  parameter int TRACKER_ENTRIES = 16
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

  import pcie_rp_pkg::*;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset_n;
  logic cfg_reset_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (cfg_reset_n)
  );

  // A pin pulse of two edges ends before the synchronized reset has cleared
  // the logic, so the ports stay idle until that reset has risen as well.
  logic core_ports_enable;
  logic cfg_ports_enable;

  assign core_ports_enable = rst_n & core_reset_n;
  assign cfg_ports_enable  = cfg_rst_n & cfg_reset_n;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Configuration from the register file
  // ---------------------------------------------------------------------------

  logic [15:0]       own_id;
  logic [63:12]      window_base;
  logic [63:12]      window_mask;
  logic              window_enable;
  logic [23:0]       cpl_timeout;
  logic [15:0][19:0] stream_table;
  logic              stream_table_written;

  // ---------------------------------------------------------------------------
  // Station and event registers
  // ---------------------------------------------------------------------------

  logic mailbox_departed_east;
  logic order_posted_return_west;
  logic read_nonposted_return_west;
  logic cdata_beat_freed_east;
  logic ohdr_completion_freed_east;
  logic tx_credit_posted_pin;
  logic tx_credit_nonposted_pin;
  logic tx_credit_posted_station;
  logic tx_credit_nonposted_station;

  logic        event_ecrc_error;
  logic [3:0]  event_ecrc_stream;
  logic        event_unsupported;
  logic        event_window_drop;
  logic        event_poisoned;
  logic        event_cpl_timeout;
  logic        event_cpl_unexpected;
  logic [1:0]  event_axi_error;
  logic [23:0] event_ecc_corrected;
  logic [23:0] event_ecc_uncorrectable;
  logic [3:0]  event_header_drop;
  logic [2:0]  event_data_uncorrectable;

  // ---------------------------------------------------------------------------
  // Unit events
  // ---------------------------------------------------------------------------

  logic cdata_beat_freed;
  logic ohdr_completion_freed;
  logic ohdr_request_freed;
  logic tx_header_drop;
  logic tx_data_uncorrectable;
  logic tx_fatal;

  logic       mailbox_posted_return;
  logic       mailbox_data_uncorrectable;
  logic [1:0] mailbox_corrected;
  logic [1:0] mailbox_uncorrectable;

  logic mmio_completion_return;
  logic mmio_cpl_timeout;
  logic mmio_cpl_unexpected;
  logic mmio_header_drop;

  // ---------------------------------------------------------------------------
  // Queue signals
  // ---------------------------------------------------------------------------

  logic                   pdata_write_valid;
  logic [DATA_BITS-1:0]   pdata_write_data;
  logic                   pdata_read_valid;
  logic [DATA_BITS-1:0]   pdata_read_data;
  logic [DATA_WORDS-1:0]  pdata_read_uncorrectable;
  logic                   pdata_read_ready;
  logic [DATA_WORDS-1:0]  pdata_corrected;
  logic [DATA_WORDS-1:0]  pdata_uncorrectable;

  logic                   cdata_write_valid;
  logic [DATA_BITS-1:0]   cdata_write_data;
  logic                   cdata_read_valid;
  logic [DATA_BITS-1:0]   cdata_read_data;
  logic [DATA_WORDS-1:0]  cdata_read_uncorrectable;
  logic                   cdata_read_ready;
  logic [DATA_WORDS-1:0]  cdata_corrected;
  logic [DATA_WORDS-1:0]  cdata_uncorrectable;

  logic                    phdr_write_valid;
  logic [HEADER_BITS-1:0]  phdr_write_data;
  logic [6:0]              phdr_free_count;
  logic                    phdr_read_valid;
  logic [HEADER_BITS-1:0]  phdr_read_data;
  logic [HEADER_WORDS-1:0] phdr_read_uncorrectable;
  logic                    phdr_read_ready;
  logic [HEADER_WORDS-1:0] phdr_corrected;
  logic [HEADER_WORDS-1:0] phdr_uncorrectable;

  logic                    nphdr_write_valid;
  logic [HEADER_BITS-1:0]  nphdr_write_data;
  logic                    nphdr_read_valid;
  logic [HEADER_BITS-1:0]  nphdr_read_data;
  logic [HEADER_WORDS-1:0] nphdr_read_uncorrectable;
  logic                    nphdr_read_ready;
  logic [HEADER_WORDS-1:0] nphdr_corrected;
  logic [HEADER_WORDS-1:0] nphdr_uncorrectable;

  logic                    cplhdr_write_valid;
  logic [HEADER_BITS-1:0]  cplhdr_write_data;
  logic                    cplhdr_read_valid;
  logic [HEADER_BITS-1:0]  cplhdr_read_data;
  logic [HEADER_WORDS-1:0] cplhdr_read_uncorrectable;
  logic                    cplhdr_read_ready;
  logic [HEADER_WORDS-1:0] cplhdr_corrected;
  logic [HEADER_WORDS-1:0] cplhdr_uncorrectable;

  logic                    ohdr_write_valid;
  logic [HEADER_BITS-1:0]  ohdr_write_data;
  logic                    ohdr_read_valid;
  logic [HEADER_BITS-1:0]  ohdr_read_data;
  logic [HEADER_WORDS-1:0] ohdr_read_uncorrectable;
  logic                    ohdr_read_ready;
  logic [HEADER_WORDS-1:0] ohdr_corrected;
  logic [HEADER_WORDS-1:0] ohdr_uncorrectable;

  // ---------------------------------------------------------------------------
  // Receive path, west
  // ---------------------------------------------------------------------------

  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_sop;
  logic         beat_eop;
  logic [7:0]   beat_dwen;
  logic         beat_ready;
  logic         first_beat_hold;

  logic [2:0]   credit_posted_returns;
  logic [1:0]   credit_nonposted_returns;
  logic [1:0]   credit_completion_returns;

  logic         mailbox_write_valid;
  logic [63:0]  mailbox_write_data;
  logic [3:0]   mailbox_write_stream;

  logic         parse_ecrc_error;
  logic [3:0]   parse_ecrc_stream;
  logic         parse_unsupported;
  logic         parse_window_drop;
  logic         parse_poisoned;
  logic         parse_posted_drop;
  logic         parse_nonposted_drop;
  logic         parse_completion_drop;

  rx_port u_rx_port (
    .clk                       (clk),
    .reset_n                   (core_reset_n),
    .port_reset_n              (core_ports_enable),
    .rx_valid                  (rx_valid),
    .rx_ready                  (rx_ready),
    .rx_data                   (rx_data),
    .rx_sop                    (rx_sop),
    .rx_eop                    (rx_eop),
    .rx_dwen                   (rx_dwen),
    .rx_credit_p               (rx_credit_p),
    .rx_credit_np              (rx_credit_np),
    .rx_credit_cpl             (rx_credit_cpl),
    .beat_valid                (beat_valid),
    .beat_data                 (beat_data),
    .beat_sop                  (beat_sop),
    .beat_eop                  (beat_eop),
    .beat_dwen                 (beat_dwen),
    .beat_ready                (beat_ready),
    .first_beat_hold           (first_beat_hold),
    .credit_posted_returns     (credit_posted_returns),
    .credit_nonposted_returns  (credit_nonposted_returns),
    .credit_completion_returns (credit_completion_returns)
  );

  rx_parse u_rx_parse (
    .clk                    (clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),
    .beat_valid             (beat_valid),
    .beat_data              (beat_data),
    .beat_sop               (beat_sop),
    .beat_eop               (beat_eop),
    .beat_dwen              (beat_dwen),
    .beat_ready             (beat_ready),
    .first_beat_hold        (first_beat_hold),
    .stream_table           (stream_table),
    .stream_table_written   (stream_table_written),
    .window_base            (window_base),
    .window_mask            (window_mask),
    .window_enable          (window_enable),
    .pdata_write_valid      (pdata_write_valid),
    .pdata_write_data       (pdata_write_data),
    .phdr_write_valid       (phdr_write_valid),
    .phdr_write_data        (phdr_write_data),
    .nphdr_write_valid      (nphdr_write_valid),
    .nphdr_write_data       (nphdr_write_data),
    .cplhdr_write_valid     (cplhdr_write_valid),
    .cplhdr_write_data      (cplhdr_write_data),
    .phdr_free_count        (phdr_free_count),
    .mailbox_write_valid    (mailbox_write_valid),
    .mailbox_write_data     (mailbox_write_data),
    .mailbox_write_stream   (mailbox_write_stream),
    .count_ecrc_error       (parse_ecrc_error),
    .count_ecrc_stream      (parse_ecrc_stream),
    .count_unsupported      (parse_unsupported),
    .count_window_drop      (parse_window_drop),
    .count_poisoned         (parse_poisoned),
    .credit_posted_drop     (parse_posted_drop),
    .credit_nonposted_drop  (parse_nonposted_drop),
    .credit_completion_drop (parse_completion_drop)
  );

  // ---------------------------------------------------------------------------
  // Queues
  // ---------------------------------------------------------------------------

  queue_ram #(.WORDS(DATA_WORDS), .DEPTH(128), .BYPASS(1)) u_pdata_q (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .write_valid         (pdata_write_valid),
    .write_data          (pdata_write_data),
    .free_count          (),
    .read_valid          (pdata_read_valid),
    .read_data           (pdata_read_data),
    .read_uncorrectable  (pdata_read_uncorrectable),
    .read_ready          (pdata_read_ready),
    .event_corrected     (pdata_corrected),
    .event_uncorrectable (pdata_uncorrectable)
  );

  queue_ram #(.WORDS(DATA_WORDS), .DEPTH(128), .BYPASS(1)) u_cdata_q (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .write_valid         (cdata_write_valid),
    .write_data          (cdata_write_data),
    .free_count          (),
    .read_valid          (cdata_read_valid),
    .read_data           (cdata_read_data),
    .read_uncorrectable  (cdata_read_uncorrectable),
    .read_ready          (cdata_read_ready),
    .event_corrected     (cdata_corrected),
    .event_uncorrectable (cdata_uncorrectable)
  );

  queue_ram #(.WORDS(HEADER_WORDS), .DEPTH(64), .BYPASS(1)) u_phdr_q (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .write_valid         (phdr_write_valid),
    .write_data          (phdr_write_data),
    .free_count          (phdr_free_count),
    .read_valid          (phdr_read_valid),
    .read_data           (phdr_read_data),
    .read_uncorrectable  (phdr_read_uncorrectable),
    .read_ready          (phdr_read_ready),
    .event_corrected     (phdr_corrected),
    .event_uncorrectable (phdr_uncorrectable)
  );

  queue_ram #(.WORDS(HEADER_WORDS), .DEPTH(64), .BYPASS(1)) u_nphdr_q (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .write_valid         (nphdr_write_valid),
    .write_data          (nphdr_write_data),
    .free_count          (),
    .read_valid          (nphdr_read_valid),
    .read_data           (nphdr_read_data),
    .read_uncorrectable  (nphdr_read_uncorrectable),
    .read_ready          (nphdr_read_ready),
    .event_corrected     (nphdr_corrected),
    .event_uncorrectable (nphdr_uncorrectable)
  );

  queue_ram #(.WORDS(HEADER_WORDS), .DEPTH(64), .BYPASS(1)) u_cplhdr_q (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .write_valid         (cplhdr_write_valid),
    .write_data          (cplhdr_write_data),
    .free_count          (),
    .read_valid          (cplhdr_read_valid),
    .read_data           (cplhdr_read_data),
    .read_uncorrectable  (cplhdr_read_uncorrectable),
    .read_ready          (cplhdr_read_ready),
    .event_corrected     (cplhdr_corrected),
    .event_uncorrectable (cplhdr_uncorrectable)
  );

  queue_ram #(.WORDS(HEADER_WORDS), .DEPTH(64), .BYPASS(1)) u_ohdr_q (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .write_valid         (ohdr_write_valid),
    .write_data          (ohdr_write_data),
    .free_count          (),
    .read_valid          (ohdr_read_valid),
    .read_data           (ohdr_read_data),
    .read_uncorrectable  (ohdr_read_uncorrectable),
    .read_ready          (ohdr_read_ready),
    .event_corrected     (ohdr_corrected),
    .event_uncorrectable (ohdr_uncorrectable)
  );

  // ---------------------------------------------------------------------------
  // Ordering and AXI manager, east
  // ---------------------------------------------------------------------------

  logic         aw_valid;
  logic         aw_ready;
  logic [63:0]  aw_address;
  logic [7:0]   aw_length;
  logic         w_valid;
  logic         w_ready;
  logic [255:0] w_data;
  logic [31:0]  w_strobe;
  logic         w_last;
  logic         b_valid;
  logic [5:0]   b_id;
  logic [1:0]   b_response;

  logic         ar_valid;
  logic         ar_ready;
  logic [63:0]  ar_address;
  logic [7:0]   ar_length;
  logic         r_valid;
  logic         r_ready;
  logic [255:0] r_data;
  logic [1:0]   r_response;
  logic         r_last;
  logic [5:0]   r_id;

  logic         read_release;
  logic         completion_release;
  logic         mailbox_release;
  logic         mailbox_departed;
  logic         order_posted_return;
  logic         order_axi_error;
  logic         order_header_drop;
  logic         order_data_uncorrectable;
  logic         order_fatal;

  logic         context_valid;
  logic         context_unsupported;
  logic [15:0]  context_requester_id;
  logic [7:0]   context_tag;
  logic [2:0]   context_tc;
  logic [2:0]   context_attr;
  logic [11:0]  context_byte_count;
  logic [6:0]   context_lower_address;
  logic [6:0]   context_length;
  logic [3:0]   context_beats;
  logic [2:0]   context_last_dword;
  logic         read_nonposted_return;
  logic         read_header_drop;
  logic         build_axi_error;

  logic         mmio_ohdr_valid;
  logic         mmio_ohdr_ready;
  logic [HEADER_BITS-1:0] mmio_ohdr_data;

  order_point #(.TRACKER_ENTRIES(TRACKER_ENTRIES)) u_order_point (
    .clk                       (clk),
    .reset_n                   (core_reset_n),
    .scan_en                   (scan_en),
    .phdr_read_valid           (phdr_read_valid),
    .phdr_read_data            (phdr_read_data),
    .phdr_read_uncorrectable   (phdr_read_uncorrectable),
    .phdr_read_ready           (phdr_read_ready),
    .pdata_read_valid          (pdata_read_valid),
    .pdata_read_data           (pdata_read_data),
    .pdata_read_uncorrectable  (pdata_read_uncorrectable),
    .pdata_read_ready          (pdata_read_ready),
    .aw_valid                  (aw_valid),
    .aw_ready                  (aw_ready),
    .aw_address                (aw_address),
    .aw_length                 (aw_length),
    .w_valid                   (w_valid),
    .w_ready                   (w_ready),
    .w_data                    (w_data),
    .w_strobe                  (w_strobe),
    .w_last                    (w_last),
    .b_valid                   (b_valid),
    .b_id                      (b_id),
    .b_response                (b_response),
    .mailbox_departed          (mailbox_departed_east),
    .read_release              (read_release),
    .completion_release        (completion_release),
    .mailbox_release           (mailbox_release),
    .credit_posted_return      (order_posted_return),
    .count_axi_error           (order_axi_error),
    .status_header_drop        (order_header_drop),
    .status_data_uncorrectable (order_data_uncorrectable),
    .status_fatal              (order_fatal)
  );

  axi_write_port u_axi_write_port (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .port_reset_n  (core_ports_enable),
    .aw_valid      (aw_valid),
    .aw_ready      (aw_ready),
    .aw_address    (aw_address),
    .aw_length     (aw_length),
    .w_valid       (w_valid),
    .w_ready       (w_ready),
    .w_data        (w_data),
    .w_strobe      (w_strobe),
    .w_last        (w_last),
    .b_valid       (b_valid),
    .b_id          (b_id),
    .b_response    (b_response),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp)
  );

  read_issue u_read_issue (
    .clk                      (clk),
    .reset_n                  (core_reset_n),
    .scan_en                  (scan_en),
    .read_release             (read_release),
    .nphdr_read_valid         (nphdr_read_valid),
    .nphdr_read_data          (nphdr_read_data),
    .nphdr_read_uncorrectable (nphdr_read_uncorrectable),
    .nphdr_read_ready         (nphdr_read_ready),
    .cdata_beat_freed         (cdata_beat_freed_east),
    .ohdr_completion_freed    (ohdr_completion_freed_east),
    .ar_valid                 (ar_valid),
    .ar_ready                 (ar_ready),
    .ar_address               (ar_address),
    .ar_length                (ar_length),
    .context_valid            (context_valid),
    .context_unsupported      (context_unsupported),
    .context_requester_id     (context_requester_id),
    .context_tag              (context_tag),
    .context_tc               (context_tc),
    .context_attr             (context_attr),
    .context_byte_count       (context_byte_count),
    .context_lower_address    (context_lower_address),
    .context_length           (context_length),
    .context_beats            (context_beats),
    .context_last_dword       (context_last_dword),
    .credit_nonposted_return  (read_nonposted_return),
    .status_header_drop       (read_header_drop)
  );

  axi_read_port u_axi_read_port (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .port_reset_n  (core_ports_enable),
    .ar_valid      (ar_valid),
    .ar_ready      (ar_ready),
    .ar_address    (ar_address),
    .ar_length     (ar_length),
    .r_valid       (r_valid),
    .r_ready       (r_ready),
    .r_data        (r_data),
    .r_response    (r_response),
    .r_last        (r_last),
    .r_id          (r_id),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast)
  );

  cpl_build u_cpl_build (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .context_valid         (context_valid),
    .context_unsupported   (context_unsupported),
    .context_requester_id  (context_requester_id),
    .context_tag           (context_tag),
    .context_tc            (context_tc),
    .context_attr          (context_attr),
    .context_byte_count    (context_byte_count),
    .context_lower_address (context_lower_address),
    .context_length        (context_length),
    .context_beats         (context_beats),
    .context_last_dword    (context_last_dword),
    .r_valid               (r_valid),
    .r_ready               (r_ready),
    .r_data                (r_data),
    .r_response            (r_response),
    .r_last                (r_last),
    .r_id                  (r_id),
    .cdata_write_valid     (cdata_write_valid),
    .cdata_write_data      (cdata_write_data),
    .mmio_ohdr_valid       (mmio_ohdr_valid),
    .mmio_ohdr_ready       (mmio_ohdr_ready),
    .mmio_ohdr_data        (mmio_ohdr_data),
    .ohdr_write_valid      (ohdr_write_valid),
    .ohdr_write_data       (ohdr_write_data),
    .count_axi_error       (build_axi_error)
  );

  // ---------------------------------------------------------------------------
  // Transmit path, west
  // ---------------------------------------------------------------------------

  tx_build u_tx_build (
    .clk                       (clk),
    .reset_n                   (core_reset_n),
    .port_reset_n              (core_ports_enable),
    .scan_en                   (scan_en),
    .own_id                    (own_id),
    .ohdr_read_valid           (ohdr_read_valid),
    .ohdr_read_data            (ohdr_read_data),
    .ohdr_read_uncorrectable   (ohdr_read_uncorrectable),
    .ohdr_read_ready           (ohdr_read_ready),
    .cdata_read_valid          (cdata_read_valid),
    .cdata_read_data           (cdata_read_data),
    .cdata_read_uncorrectable  (cdata_read_uncorrectable),
    .cdata_read_ready          (cdata_read_ready),
    .cdata_beat_freed          (cdata_beat_freed),
    .ohdr_completion_freed     (ohdr_completion_freed),
    .ohdr_request_freed        (ohdr_request_freed),
    .status_header_drop        (tx_header_drop),
    .status_data_uncorrectable (tx_data_uncorrectable),
    .status_fatal              (tx_fatal),
    .tx_valid                  (tx_valid),
    .tx_ready                  (tx_ready),
    .tx_data                   (tx_data),
    .tx_sop                    (tx_sop),
    .tx_eop                    (tx_eop),
    .tx_dwen                   (tx_dwen)
  );

  // ---------------------------------------------------------------------------
  // Mailbox port, southwest
  // ---------------------------------------------------------------------------

  mbx_port u_mbx_port (
    .clk                       (clk),
    .reset_n                   (core_reset_n),
    .port_reset_n              (core_ports_enable),
    .mailbox_write_valid       (mailbox_write_valid),
    .mailbox_write_data        (mailbox_write_data),
    .mailbox_write_stream      (mailbox_write_stream),
    .mailbox_release           (mailbox_release),
    .mailbox_departed          (mailbox_departed),
    .credit_posted_return      (mailbox_posted_return),
    .status_data_uncorrectable (mailbox_data_uncorrectable),
    .event_corrected           (mailbox_corrected),
    .event_uncorrectable       (mailbox_uncorrectable),
    .mbx_valid                 (mbx_valid),
    .mbx_ready                 (mbx_ready),
    .mbx_data                  (mbx_data)
  );

  // ---------------------------------------------------------------------------
  // MMIO subordinate, north centre
  // ---------------------------------------------------------------------------

  mmio u_mmio (
    .clk                       (clk),
    .reset_n                   (core_reset_n),
    .port_reset_n              (core_ports_enable),
    .scan_en                   (scan_en),
    .s_axi_awvalid             (s_axi_awvalid),
    .s_axi_awready             (s_axi_awready),
    .s_axi_awid                (s_axi_awid),
    .s_axi_awaddr              (s_axi_awaddr),
    .s_axi_awlen               (s_axi_awlen),
    .s_axi_awsize              (s_axi_awsize),
    .s_axi_awburst             (s_axi_awburst),
    .s_axi_wvalid              (s_axi_wvalid),
    .s_axi_wready              (s_axi_wready),
    .s_axi_wdata               (s_axi_wdata),
    .s_axi_wstrb               (s_axi_wstrb),
    .s_axi_wlast               (s_axi_wlast),
    .s_axi_bvalid              (s_axi_bvalid),
    .s_axi_bready              (s_axi_bready),
    .s_axi_bid                 (s_axi_bid),
    .s_axi_bresp               (s_axi_bresp),
    .s_axi_arvalid             (s_axi_arvalid),
    .s_axi_arready             (s_axi_arready),
    .s_axi_arid                (s_axi_arid),
    .s_axi_araddr              (s_axi_araddr),
    .s_axi_arlen               (s_axi_arlen),
    .s_axi_arsize              (s_axi_arsize),
    .s_axi_arburst             (s_axi_arburst),
    .s_axi_rvalid              (s_axi_rvalid),
    .s_axi_rready              (s_axi_rready),
    .s_axi_rid                 (s_axi_rid),
    .s_axi_rdata               (s_axi_rdata),
    .s_axi_rresp               (s_axi_rresp),
    .s_axi_rlast               (s_axi_rlast),
    .mmio_ohdr_valid           (mmio_ohdr_valid),
    .mmio_ohdr_ready           (mmio_ohdr_ready),
    .mmio_ohdr_data            (mmio_ohdr_data),
    .ohdr_request_freed        (ohdr_request_freed),
    .tx_credit_posted          (tx_credit_posted_station),
    .tx_credit_nonposted       (tx_credit_nonposted_station),
    .completion_release        (completion_release),
    .cplhdr_read_valid         (cplhdr_read_valid),
    .cplhdr_read_data          (cplhdr_read_data),
    .cplhdr_read_uncorrectable (cplhdr_read_uncorrectable),
    .cplhdr_read_ready         (cplhdr_read_ready),
    .credit_completion_return  (mmio_completion_return),
    .own_id                    (own_id),
    .cpl_timeout               (cpl_timeout),
    .count_cpl_timeout         (mmio_cpl_timeout),
    .count_cpl_unexpected      (mmio_cpl_unexpected),
    .status_header_drop        (mmio_header_drop)
  );

  // ---------------------------------------------------------------------------
  // Register port and register file, north
  // ---------------------------------------------------------------------------

  logic        access_request;
  logic        access_write;
  logic [15:2] access_address;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic [31:0] access_read_data;
  logic        access_error;

  reg_port u_reg_port (
    .cfg_clk            (cfg_clk),
    .cfg_reset_n        (cfg_reset_n),
    .port_reset_n       (cfg_ports_enable),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .reg_err            (reg_err),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error)
  );

  reg_file u_reg_file (
    .clk                       (clk),
    .reset_n                   (core_reset_n),
    .access_request            (access_request),
    .access_write              (access_write),
    .access_address            (access_address),
    .access_write_data         (access_write_data),
    .access_acknowledge        (access_acknowledge),
    .access_read_data          (access_read_data),
    .access_error              (access_error),
    .own_id                    (own_id),
    .window_base               (window_base),
    .window_mask               (window_mask),
    .window_enable             (window_enable),
    .cpl_timeout               (cpl_timeout),
    .stream_table              (stream_table),
    .stream_table_written      (stream_table_written),
    .count_ecrc_error          (event_ecrc_error),
    .count_ecrc_stream         (event_ecrc_stream),
    .count_unsupported         (event_unsupported),
    .count_window_drop         (event_window_drop),
    .count_poisoned            (event_poisoned),
    .count_cpl_timeout         (event_cpl_timeout),
    .count_cpl_unexpected      (event_cpl_unexpected),
    .count_axi_error           (event_axi_error),
    .ecc_corrected_events      (event_ecc_corrected),
    .ecc_uncorrectable_events  (event_ecc_uncorrectable),
    .status_fatal              (order_fatal | tx_fatal),
    .status_header_drop        (event_header_drop),
    .status_data_uncorrectable (event_data_uncorrectable)
  );

  // ---------------------------------------------------------------------------
  // Stations
  // ---------------------------------------------------------------------------

  // Pulses that cross the block's length get one register near its middle.
  // The mailbox release has none, because a station would put the case of
  // DR-10 one cycle over its bound.

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      mailbox_departed_east       <= 1'b0;
      order_posted_return_west    <= 1'b0;
      read_nonposted_return_west  <= 1'b0;
      cdata_beat_freed_east       <= 1'b0;
      ohdr_completion_freed_east  <= 1'b0;
      tx_credit_posted_pin        <= 1'b0;
      tx_credit_nonposted_pin     <= 1'b0;
      tx_credit_posted_station    <= 1'b0;
      tx_credit_nonposted_station <= 1'b0;
    end else begin
      mailbox_departed_east       <= mailbox_departed;
      order_posted_return_west    <= order_posted_return;
      read_nonposted_return_west  <= read_nonposted_return;
      cdata_beat_freed_east       <= cdata_beat_freed;
      ohdr_completion_freed_east  <= ohdr_completion_freed;
      tx_credit_posted_pin        <= tx_credit_p;
      tx_credit_nonposted_pin     <= tx_credit_np;
      tx_credit_posted_station    <= tx_credit_posted_pin;
      tx_credit_nonposted_station <= tx_credit_nonposted_pin;
    end
  end

  // credit returns into the receive port
  assign credit_posted_returns     = {mailbox_posted_return, order_posted_return_west, parse_posted_drop};
  assign credit_nonposted_returns  = {read_nonposted_return_west, parse_nonposted_drop};
  assign credit_completion_returns = {mmio_completion_return, parse_completion_drop};

  // Counter and status events are registered once on their way to the
  // register file, where only their count matters.

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      event_ecrc_error         <= 1'b0;
      event_ecrc_stream        <= '0;
      event_unsupported        <= 1'b0;
      event_window_drop        <= 1'b0;
      event_poisoned           <= 1'b0;
      event_cpl_timeout        <= 1'b0;
      event_cpl_unexpected     <= 1'b0;
      event_axi_error          <= '0;
      event_ecc_corrected      <= '0;
      event_ecc_uncorrectable  <= '0;
      event_header_drop        <= '0;
      event_data_uncorrectable <= '0;
    end else begin
      event_ecrc_error         <= parse_ecrc_error;
      event_ecrc_stream        <= parse_ecrc_stream;
      event_unsupported        <= parse_unsupported;
      event_window_drop        <= parse_window_drop;
      event_poisoned           <= parse_poisoned;
      event_cpl_timeout        <= mmio_cpl_timeout;
      event_cpl_unexpected     <= mmio_cpl_unexpected;
      event_axi_error          <= {build_axi_error, order_axi_error};
      event_ecc_corrected      <= {mailbox_corrected, ohdr_corrected, cplhdr_corrected, nphdr_corrected,
                                   phdr_corrected, cdata_corrected, pdata_corrected};
      event_ecc_uncorrectable  <= {mailbox_uncorrectable, ohdr_uncorrectable, cplhdr_uncorrectable, nphdr_uncorrectable,
                                   phdr_uncorrectable, cdata_uncorrectable, pdata_uncorrectable};
      event_header_drop        <= {tx_header_drop, mmio_header_drop, read_header_drop, order_header_drop};
      event_data_uncorrectable <= {mailbox_data_uncorrectable, tx_data_uncorrectable, order_data_uncorrectable};
    end
  end

endmodule
