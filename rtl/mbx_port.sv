// =============================================================================
// mbx_port.sv
// Mailbox queue, release and south port registers
// =============================================================================

module mbx_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_reset_n,

  // messages from rx_parse
  input  logic        mailbox_write_valid,
  input  logic [63:0] mailbox_write_data,
  input  logic [3:0]  mailbox_write_stream,

  // ordering
  input  logic        mailbox_release,
  output logic        mailbox_departed,
  output logic        credit_posted_return,

  // errors
  output logic        status_data_uncorrectable,
  output logic [1:0]  event_corrected,
  output logic [1:0]  event_uncorrectable,

  // mailbox port pins
  output logic        mbx_valid,
  input  logic        mbx_ready,
  output logic [63:0] mbx_data
);

  // ---------------------------------------------------------------------------
  // Message counters
  // ---------------------------------------------------------------------------

  // Message k since reset sits at addresses 2k and 2k+1. Word 0 is written
  // as the message arrives; word 1 (7 message bits and the stream) waits in
  // a small FIFO for a cycle with no arrival.
  logic [6:0]  write_count;
  logic [6:0]  second_count;
  logic [6:0]  stage_count;
  logic [10:0] second_words [16];

  logic        second_pending;
  logic        write_second;
  logic        bypass;
  logic        fetch;
  logic        fetch_busy;
  logic [6:0]  fetchable;

  logic        stage_full;
  logic        stage_discard;
  logic        output_valid;
  logic [6:0]  release_pending;
  logic [2:0]  fetch_stage;

  assign second_pending = write_count != second_count;
  assign write_second   = second_pending && !mailbox_write_valid;
  assign fetch_busy     = fetch_stage != 3'd0;
  assign fetchable      = second_count - stage_count;

  // an arrival goes straight into the staging registers when nothing is older
  assign bypass = mailbox_write_valid && !stage_full && !fetch_busy && stage_count == write_count;
  assign fetch  = !stage_full && !fetch_busy && !bypass && fetchable != 7'd0 && !fetchable[6];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_count  <= '0;
      second_count <= '0;
      stage_count  <= '0;
      fetch_stage  <= '0;
    end else begin
      if (mailbox_write_valid) begin
        write_count <= write_count + 7'd1;
      end
      if (write_second) begin
        second_count <= second_count + 7'd1;
      end
      if (bypass || fetch) begin
        stage_count <= stage_count + 7'd1;
      end
      fetch_stage <= {fetch_stage[1:0], fetch};
    end
  end

  always_ff @(posedge clk) begin
    if (mailbox_write_valid) begin
      second_words[write_count[3:0]] <= {mailbox_write_stream, mailbox_write_data[63:57]};
    end
  end

  // credits keep at most 14 messages in the block
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (7'(write_count - second_count) < 7'd16);
    end
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  logic [56:0] write_payload;
  logic [63:0] write_code;
  logic [6:0]  write_address;
  logic [6:0]  read_address;
  logic [63:0] read_code;
  logic [63:0] capture_code;
  logic [5:0]  fetch_message;

  assign write_payload = mailbox_write_valid ? mailbox_write_data[56:0]
                                             : {46'd0, second_words[second_count[3:0]]};
  assign write_address = mailbox_write_valid ? {write_count[5:0], 1'b0} : {second_count[5:0], 1'b1};

  secded_encode u_encode (
    .data (write_payload),
    .code (write_code)
  );

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_message <= stage_count[5:0];
    end
  end

  assign read_address = fetch ? {stage_count[5:0], 1'b0} : {fetch_message, 1'b1};

  sram_1r1w_128x64 u_mbx_q (
    .clk           (clk),
    .write_enable  (mailbox_write_valid || write_second),
    .write_address (write_address),
    .write_data    (write_code),
    .read_enable   (fetch || fetch_stage[0]),
    .read_address  (read_address),
    .read_data     (read_code)
  );

  // raw read data captured beside the pins, no logic in front
  always_ff @(posedge clk) begin
    capture_code <= read_code;
  end

  // ---------------------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------------------

  logic [56:0] decoded;
  logic        decoded_corrected;
  logic        decoded_uncorrectable;
  logic [56:0] first_word;
  logic        first_uncorrectable;
  logic        fetched;

  secded_decode u_decode (
    .code          (capture_code),
    .data          (decoded),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (fetch_stage[1]) begin
      first_word          <= decoded;
      first_uncorrectable <= decoded_uncorrectable;
    end
  end

  assign fetched = fetch_stage[2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_corrected           <= '0;
      event_uncorrectable       <= '0;
      status_data_uncorrectable <= 1'b0;
    end else begin
      event_corrected           <= {fetch_stage[2] && decoded_corrected, fetch_stage[1] && decoded_corrected};
      event_uncorrectable       <= {fetch_stage[2] && decoded_uncorrectable, fetch_stage[1] && decoded_uncorrectable};
      status_data_uncorrectable <= fetched && (first_uncorrectable || decoded_uncorrectable);
    end
  end

  // ---------------------------------------------------------------------------
  // Staging registers and release
  // ---------------------------------------------------------------------------

  // A release belongs to the oldest message still held. A message with an
  // uncorrectable word stays staged until its release and then leaves
  // without mbx_valid, so releases and messages stay paired.
  //
  // The release comes straight from order_point's fence, late in the cycle.
  // Each register it reaches takes it through the last gates only, so the
  // pending count selects between two sums made from flops.
  logic       accept;
  logic       release_ready;
  logic       apply_release;
  logic [6:0] pending_with_release;
  logic [6:0] pending_without_release;

  assign accept        = output_valid && mbx_ready;
  assign release_ready = stage_full && !output_valid;
  assign apply_release = release_ready && (release_pending != 7'd0 || mailbox_release);

  assign pending_with_release    = release_pending + 7'(!release_ready);
  assign pending_without_release = release_pending - 7'(release_ready && release_pending != 7'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_full       <= 1'b0;
      stage_discard    <= 1'b0;
      output_valid     <= 1'b0;
      release_pending  <= '0;
      mailbox_departed <= 1'b0;
    end else begin
      if (bypass || fetched) begin
        stage_full    <= 1'b1;
        stage_discard <= fetched && (first_uncorrectable || decoded_uncorrectable);
      end else if (accept || (apply_release && stage_discard)) begin
        stage_full <= 1'b0;
      end
      if (apply_release && !stage_discard) begin
        output_valid <= 1'b1;
      end else if (accept) begin
        output_valid <= 1'b0;
      end
      release_pending  <= mailbox_release ? pending_with_release : pending_without_release;
      mailbox_departed <= accept || (apply_release && stage_discard);
    end
  end

  always_ff @(posedge clk) begin
    if (bypass) begin
      mbx_data <= mailbox_write_data;
    end else if (fetched) begin
      mbx_data <= {decoded[6:0], first_word};
    end
  end

  assign credit_posted_return = mailbox_departed;
  assign mbx_valid            = output_valid && port_reset_n;

endmodule
