// =============================================================================
// rx_parse.sv
// Receive TLP decode, realignment and queue writes
// =============================================================================

module rx_parse
  import pcie_rp_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // beats from rx_port
  input  logic                    beat_valid,
  input  logic [255:0]            beat_data,
  input  logic                    beat_sop,
  input  logic                    beat_eop,
  input  logic [7:0]              beat_dwen,
  output logic                    beat_ready,
  output logic                    first_beat_hold,

  // configuration
  input  logic [15:0][19:0]       stream_table,
  input  logic                    stream_table_written,
  input  logic [63:12]            window_base,
  input  logic [63:12]            window_mask,
  input  logic                    window_enable,

  // posted data queue
  output logic                    pdata_write_valid,
  output logic [DATA_BITS-1:0]    pdata_write_data,

  // header queues
  output logic                    phdr_write_valid,
  output logic [HEADER_BITS-1:0]  phdr_write_data,
  output logic                    nphdr_write_valid,
  output logic [HEADER_BITS-1:0]  nphdr_write_data,
  output logic                    cplhdr_write_valid,
  output logic [HEADER_BITS-1:0]  cplhdr_write_data,
  input  logic [6:0]              phdr_free_count,

  // mailbox
  output logic                    mailbox_write_valid,
  output logic [63:0]             mailbox_write_data,
  output logic [3:0]              mailbox_write_stream,

  // counters
  output logic                    count_ecrc_error,
  output logic [3:0]              count_ecrc_stream,
  output logic                    count_unsupported,
  output logic                    count_window_drop,
  output logic                    count_poisoned,

  // credits of dropped TLPs
  output logic                    credit_posted_drop,
  output logic                    credit_nonposted_drop,
  output logic                    credit_completion_drop
);

  // ---------------------------------------------------------------------------
  // TLP actions after a good ECRC
  // ---------------------------------------------------------------------------

  localparam logic [2:0] ACTION_WRITE       = 3'd0;
  localparam logic [2:0] ACTION_MAILBOX     = 3'd1;
  localparam logic [2:0] ACTION_READ        = 3'd2;
  localparam logic [2:0] ACTION_UR          = 3'd3;
  localparam logic [2:0] ACTION_COMPLETION  = 3'd4;
  localparam logic [2:0] ACTION_UNSUPPORTED = 3'd5;
  localparam logic [2:0] ACTION_WINDOW_DROP = 3'd6;
  localparam logic [2:0] ACTION_DROP        = 3'd7;

  // ===========================================================================
  // Front: beats taken from rx_port
  // ===========================================================================

  logic synced;
  logic in_packet;
  logic flush_hold;
  logic marker_due;
  logic marker_wait;
  logic marker_room;
  logic inject;
  logic fire;
  logic take;

  // A table marker goes in between TLPs, in a cycle in which no beat is
  // taken, and the table copy changes with it. With room in the posted
  // header queue it goes in at the next TLP boundary here. Without room,
  // rx_port holds rx_ready low at the next TLP boundary at the pins, and the
  // TLPs whose first beat the pins took before that are taken and looked up
  // in the old table ahead of the marker. The marker then waits with no TLP
  // between the pins and this unit, so a table write acknowledged while it
  // waits changes no TLP already accepted, and every TLP accepted after the
  // hold is looked up in the table as it stands when the marker goes in.
  assign marker_wait     = marker_due && !in_packet && marker_room;
  assign inject          = marker_wait && !flush_hold;
  assign beat_ready      = !flush_hold && !marker_wait;
  assign first_beat_hold = marker_due && !marker_room;
  assign fire        = beat_valid && beat_ready;
  assign take        = fire && (synced || beat_sop);

  // ---------------------------------------------------------------------------
  // Emission plan of a posted write
  // ---------------------------------------------------------------------------

  // Payload dword i of a write with a header of h dwords and start lane a
  // goes to lane (a + i) mod 8 of output beat (a + i) / 8. Output beat j is
  // written with input beat j + e, where e is 1 when a < h (a late write).
  // The final beat J may be due after the last input beat. A late write
  // then writes it as a tail in the next cycle, from the held last beat,
  // while the next TLP is taken. Any other write holds the stream for one
  // flush cycle. A write that fits in input beat 0 with a < h is written
  // early, from beat 0 alone.
  logic [2:0] front_fmt;
  logic [4:0] front_type;
  logic [9:0] front_length;
  logic       front_poisoned;
  logic       front_four_dword;
  logic [2:0] front_lane;
  logic [3:0] front_header_dwords;
  logic       front_length_ok;
  logic       front_may_write;
  logic [6:0] front_end_dword;
  logic [6:0] front_payload_end;
  logic [3:0] front_last_index;
  logic       front_late;
  logic       front_early;
  logic [2:0] front_shift;

  assign front_fmt           = beat_data[7:5];
  assign front_type          = beat_data[4:0];
  assign front_length        = {beat_data[17:16], beat_data[31:24]};
  assign front_poisoned      = beat_data[22];
  assign front_four_dword    = front_fmt[0];
  assign front_lane          = front_four_dword ? beat_data[8*15+4 -: 3] : beat_data[8*11+4 -: 3];
  assign front_header_dwords = front_four_dword ? 4'd4 : 4'd3;
  assign front_length_ok     = front_length != 10'd0 && front_length <= 10'd64;
  assign front_may_write     = front_fmt[2:1] == 2'b01 && front_type == 5'd0 && !front_poisoned && front_length_ok;

  // last payload dword counted from the output lane and from the TLP start
  assign front_end_dword   = 7'(front_lane) + front_length[6:0] - 7'd1;
  assign front_payload_end = 7'(front_header_dwords) + front_length[6:0] - 7'd1;
  assign front_last_index  = front_end_dword[6:3];
  assign front_late        = 4'(front_lane) < front_header_dwords;
  assign front_early       = front_last_index == 4'd0 && front_late && front_payload_end < 7'd8;
  assign front_shift       = 3'(front_late ? front_header_dwords - 4'(front_lane) - 4'd1
                                             : front_header_dwords + 4'd7 - 4'(front_lane));

  // per-TLP plan, held from the first beat
  logic       plan_may_write;
  logic [3:0] plan_last_index;
  logic       plan_late;
  logic       plan_early;
  logic [2:0] plan_shift;
  logic [2:0] plan_first_lane;
  logic [2:0] plan_last_lane;
  logic [3:0] plan_first_be;
  logic [3:0] plan_last_be;
  logic [3:0] plan_beat;
  logic [3:0] plan_emitted;

  // plan seen by the beat being taken
  logic       now_may_write;
  logic [3:0] now_last_index;
  logic       now_late;
  logic       now_early;
  logic [3:0] now_beat;
  logic [3:0] now_emitted;
  logic [4:0] now_final_beat;
  logic       now_emit;
  logic       now_short;
  logic       now_flush;
  logic       now_tail;

  assign now_may_write  = beat_sop ? front_may_write : plan_may_write;
  assign now_last_index = beat_sop ? front_last_index : plan_last_index;
  assign now_late       = beat_sop ? front_late : plan_late;
  assign now_early      = beat_sop && front_early;
  assign now_beat       = beat_sop ? 4'd0 : plan_beat;
  assign now_emitted    = beat_sop ? 4'd0 : plan_emitted;
  assign now_final_beat = 5'(now_last_index) + 5'(now_late);

  // an early write is complete after beat 0
  logic now_was_early;

  assign now_was_early = !beat_sop && plan_early;
  assign now_emit      = now_may_write && (now_early || (!now_was_early && 5'(now_beat) >= 5'(now_late)
                                                        && 5'(now_beat) <= now_final_beat));
  assign now_short     = now_may_write && beat_eop && !now_early && !now_was_early
                         && 5'(now_beat) < now_final_beat;
  assign now_flush     = now_short && !now_late;
  assign now_tail      = now_short && now_late;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      synced     <= 1'b0;
      in_packet  <= 1'b0;
      flush_hold <= 1'b0;
      marker_due <= 1'b0;
    end else begin
      if (fire && beat_sop) begin
        synced <= 1'b1;
      end
      if (take) begin
        in_packet <= !beat_eop;
      end
      flush_hold <= take && now_flush;
      marker_due <= (marker_due && !inject) || stream_table_written;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      if (beat_sop) begin
        plan_may_write  <= front_may_write;
        plan_last_index <= front_last_index;
        plan_late       <= front_late;
        plan_early      <= front_early;
        plan_shift      <= front_shift;
        plan_first_lane <= front_lane;
        plan_last_lane  <= front_end_dword[2:0];
        plan_first_be   <= beat_data[59:56];
        plan_last_be    <= beat_data[63:60];
      end
      // the count saturates, so a TLP longer than its Length never emits again
      plan_beat    <= now_beat + 4'(now_beat != 4'hF);
      plan_emitted <= now_emitted + 4'(now_emit);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1 registers
  // ---------------------------------------------------------------------------

  logic         stage1_valid;
  logic         stage1_flush;
  logic         stage1_marker;
  logic [255:0] stage1_data;
  logic         stage1_sop;
  logic         stage1_eop;
  logic         stage1_emit;
  logic         stage1_short;
  logic         stage1_tail;
  logic         stage1_early;
  logic [3:0]   stage1_index;
  logic         stage1_long_header;
  logic [7:0]   stage1_dwen;
  logic [2:0]   stage1_format;
  logic [4:0]   stage1_type;
  logic [9:0]   stage1_length;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid  <= 1'b0;
      stage1_flush  <= 1'b0;
      stage1_marker <= 1'b0;
    end else begin
      stage1_valid  <= take;
      stage1_flush  <= flush_hold;
      stage1_marker <= inject;
    end
  end

  logic stage1_clock;

  clock_gate u_stage1_clock_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clock (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_data <= beat_data;
  end

  // stage1_long_header copies format bit 0 (four-dword header) for the
  // address and payload selects. Format, Type and Length are copied again
  // for the decode and the size check, so that the first-stage data drives
  // little beyond the realignment and the body. The copies are clocked by
  // clk, so synthesis keeps them apart from the gated stage1_data.
  always_ff @(posedge clk) begin
    if (take) begin
      stage1_sop         <= beat_sop;
      stage1_eop         <= beat_eop;
      stage1_emit        <= now_emit;
      stage1_short       <= now_short;
      stage1_tail        <= now_tail;
      stage1_early       <= now_early;
      stage1_long_header <= beat_data[5];
      stage1_dwen        <= beat_dwen;
      stage1_index       <= now_emitted;
      if (beat_sop) begin
        stage1_format <= beat_data[7:5];
        stage1_type   <= beat_data[4:0];
        stage1_length <= {beat_data[17:16], beat_data[31:24]};
      end
    end else if (flush_hold) begin
      stage1_index <= stage1_index + 4'(stage1_emit);
    end
  end

  // The table copy changes with the marker, so every TLP looked up before
  // the marker used the old entries and every TLP after it the new ones.
  logic [15:0][19:0] table_copy;
  logic              table_load;
  logic              table_clock;

  assign table_load = !reset_n || inject;

  clock_gate u_table_clock_gate (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (scan_en),
    .gated_clock (table_clock)
  );

  always_ff @(posedge table_clock) begin
    table_copy <= stream_table;
  end

  // ===========================================================================
  // ECRC
  // ===========================================================================

  logic result_valid;
  logic result_pass;

  ecrc_check u_ecrc_check (
    .clk          (clk),
    .reset_n      (reset_n),
    .beat_valid   (take),
    .beat_data    (beat_data),
    .beat_sop     (beat_sop),
    .beat_eop     (beat_eop),
    .beat_dwen    (beat_dwen),
    .result_valid (result_valid),
    .result_pass  (result_pass)
  );

  // ===========================================================================
  // Stage 2: header decode
  // ===========================================================================

  function automatic logic [7:0] header_byte(logic [255:0] beat, int index);
    return beat[8*index +: 8];
  endfunction

  function automatic logic [31:0] beat_dword(logic [255:0] beat, logic [2:0] index);
    return beat[32*index +: 32];
  endfunction

  logic [2:0]  fmt;
  logic [4:0]  tlp_type;
  logic [2:0]  traffic_class;
  logic [2:0]  attributes;
  logic        poisoned;
  logic [9:0]  length;
  logic [15:0] first_id;
  logic [7:0]  tag;
  logic [3:0]  first_be;
  logic [3:0]  last_be;
  logic [63:2] address;
  logic        is_write;
  logic        is_read;
  logic        is_message;
  logic        is_completion;
  logic        is_posted;
  logic        is_unsupported_request;
  logic        length_ok;
  logic        window_hit;
  logic        window_shape_ok;
  logic        completion_ok;
  logic [2:0]  payload_dword;
  logic [3:0]  stream;
  logic [63:0] two_dwords;

  assign fmt           = stage1_format;
  assign tlp_type      = stage1_type;
  assign traffic_class = stage1_data[14:12];
  assign attributes    = {stage1_data[10], stage1_data[21:20]};
  assign poisoned      = stage1_data[22];
  assign length        = stage1_length;
  assign first_id      = {header_byte(stage1_data, 4), header_byte(stage1_data, 5)};
  assign tag           = header_byte(stage1_data, 6);
  assign first_be      = stage1_data[59:56];
  assign last_be       = stage1_data[63:60];

  // big-endian by byte, bits 1:0 dropped
  always_comb begin
    if (stage1_long_header) begin
      address = {header_byte(stage1_data, 8),  header_byte(stage1_data, 9),
                 header_byte(stage1_data, 10), header_byte(stage1_data, 11),
                 header_byte(stage1_data, 12), header_byte(stage1_data, 13),
                 header_byte(stage1_data, 14), stage1_data[8*15+7 -: 6]};
    end else begin
      address = {32'd0,
                 header_byte(stage1_data, 8),  header_byte(stage1_data, 9),
                 header_byte(stage1_data, 10), stage1_data[8*11+7 -: 6]};
    end
  end

  // is_completion and is_posted give the receive credit class
  assign is_write      = fmt[2:1] == 2'b01 && tlp_type == 5'b00000;
  assign is_read       = fmt[2:1] == 2'b00 && tlp_type == 5'b00000;
  assign is_message    = fmt[2] == 1'b0 && fmt[0] == 1'b1 && tlp_type[4:3] == 2'b10;
  assign is_completion = tlp_type[4:1] == 4'b0101;
  assign is_posted     = is_write || is_message;
  assign length_ok     = length != 10'd0 && length <= 10'd64;

  // MRdLk, IO, Cfg and AtomicOp
  assign is_unsupported_request = (fmt[2:1] == 2'b00 && tlp_type == 5'b00001)
                                  || (fmt[2] == 1'b0 && fmt[0] == 1'b0
                                      && (tlp_type == 5'b00010 || tlp_type[4:1] == 4'b0010))
                                  || (fmt[2:1] == 2'b01 && tlp_type[4:2] == 3'b011 && tlp_type[1:0] != 2'b11);

  assign window_hit      = window_enable && ((address[63:12] ^ window_base) & window_mask) == '0;
  assign window_shape_ok = length == 10'd2 && first_be == 4'hF && last_be == 4'hF && !address[2];

  // Cpl or CplD, with at most two dwords of payload here
  assign completion_ok = fmt[2] == 1'b0 && fmt[0] == 1'b0 && tlp_type == 5'b01010
                         && (!fmt[1] || (length != 10'd0 && length <= 10'd2));

  // last dword of the TLP by its header: header, payload and ECRC dword
  logic [10:0] payload_dwords;
  logic [11:0] expected_end;

  assign payload_dwords = fmt[1] ? {length == 10'd0, length} : 11'd0;
  assign expected_end   = {1'b0, payload_dwords + (fmt[0] ? 11'd4 : 11'd3)};

  // first payload dword of the beat
  assign payload_dword = stage1_long_header ? 3'd4 : 3'd3;
  assign two_dwords    = {beat_dword(stage1_data, payload_dword + 3'd1), beat_dword(stage1_data, payload_dword)};

  // stream lookup, the lowest valid entry wins
  logic [15:0] stream_match;

  for (genvar entry = 0; entry < 16; entry++) begin : g_stream
    assign stream_match[entry] = table_copy[entry][19] && table_copy[entry][18:16] == traffic_class
                                 && table_copy[entry][15:0] == first_id;
  end

  always_comb begin
    stream = 4'd0;
    for (int entry = 15; entry >= 0; entry--) begin
      if (stream_match[entry]) begin
        stream = 4'(entry);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Action and body of the TLP
  // ---------------------------------------------------------------------------

  logic [2:0]           action;
  logic                 writing;
  logic [BODY_BITS-1:0] body;

  // A dropped TLP with EP = 1 takes ACTION_DROP, so that it is counted in
  // POISONED alone. Messages and TLPs outside the table are dropped.
  always_comb begin
    if (is_write && window_hit) begin
      action = poisoned ? ACTION_DROP : !length_ok ? ACTION_UNSUPPORTED
             : window_shape_ok ? ACTION_MAILBOX : ACTION_WINDOW_DROP;
    end else if (is_write) begin
      action = poisoned ? ACTION_DROP : (length_ok ? ACTION_WRITE : ACTION_UNSUPPORTED);
    end else if (is_read) begin
      action = ACTION_READ;
    end else if (completion_ok) begin
      action = ACTION_COMPLETION;
    end else if (is_unsupported_request) begin
      action = ACTION_UR;
    end else begin
      action = poisoned ? ACTION_DROP : ACTION_UNSUPPORTED;
    end
  end

  assign writing = is_write && !window_hit && !poisoned && length_ok;

  always_comb begin
    nonposted_body_t  request;
    completion_body_t completion;
    posted_body_t     write;

    request              = '0;
    request.address      = address[63:2];
    request.length       = length;
    request.first_be     = first_be;
    request.last_be      = last_be;
    request.requester_id = first_id;
    request.tag          = tag;
    request.tc           = traffic_class;
    request.attr         = attributes;

    completion               = '0;
    completion.completer_id  = first_id;
    completion.requester_id  = {header_byte(stage1_data, 8), header_byte(stage1_data, 9)};
    completion.tag           = header_byte(stage1_data, 10);
    completion.status        = stage1_data[55:53];
    completion.poisoned      = poisoned;
    completion.byte_count    = {stage1_data[51:48], header_byte(stage1_data, 7)};
    completion.lower_address = stage1_data[94:88];
    completion.length        = length;
    completion.tc            = traffic_class;
    completion.has_data      = fmt[1];
    completion.data          = two_dwords;

    write         = '0;
    write.address = address[63:5];

    if (is_completion) begin
      body = completion;
    end else if (is_write && window_hit) begin
      body = BODY_BITS'(two_dwords);
    end else if (is_write) begin
      body = write;
    end else begin
      body = request;
    end
  end

  // ---------------------------------------------------------------------------
  // TLP context from the first beat
  // ---------------------------------------------------------------------------

  logic                 hold_writing;
  logic [2:0]           hold_action;
  logic                 hold_poisoned;
  logic                 hold_posted;
  logic                 hold_completion;
  logic [3:0]           hold_stream;
  logic [11:0]          hold_expected_end;
  logic [BODY_BITS-1:0] hold_body;
  logic                 hold_load;
  logic                 hold_clock;

  assign hold_load = stage1_valid && stage1_sop;

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_writing      <= writing;
      hold_action       <= action;
      hold_poisoned     <= poisoned;
      hold_posted       <= is_posted;
      hold_completion   <= is_completion;
      hold_stream       <= stream;
      hold_expected_end <= expected_end;
    end
  end

  clock_gate u_hold_clock_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_body <= body;
  end

  // ===========================================================================
  // Stage 2: payload realignment
  // ===========================================================================

  logic [255:32] previous_data;
  logic [479:0] window;
  logic [255:0] aligned;
  logic         write_now;
  logic         last_output;
  logic [7:0]   output_dwords;
  logic         previous_clock;

  clock_gate u_previous_clock_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clock (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    previous_data <= stage1_data[255:32];
  end

  // The shift is held less one, so lane 0 of the previous beat is never
  // selected and is not held: lanes 0-6 of the window are lanes 1-7 of the
  // previous beat, 7-14 the current one.
  assign window = {stage1_data, stage1_early ? stage1_data[255:32] : previous_data};

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      aligned[32*lane +: 32] = window[32*(int'(plan_shift) + lane) +: 32];
    end
  end

  assign write_now   = (stage1_valid && stage1_emit && (stage1_sop ? writing : hold_writing))
                       || (stage1_flush && hold_writing);
  assign last_output = stage1_flush || stage1_index == plan_last_index;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      output_dwords[lane] = (stage1_index != 4'd0 || 3'(lane) >= plan_first_lane)
                            && (!last_output || 3'(lane) <= plan_last_lane);
    end
  end

  posted_beat_t output_beat;

  always_comb begin
    output_beat             = '0;
    output_beat.first       = stage1_index == 4'd0;
    output_beat.last        = last_output;
    output_beat.first_be    = plan_first_be;
    output_beat.last_be     = plan_last_be;
    output_beat.dword_valid = output_dwords;
    output_beat.data        = aligned;
  end

  // ---------------------------------------------------------------------------
  // Tail of a late write
  // ---------------------------------------------------------------------------

  // The tail's valid dwords lie in lanes 1-7 of the last beat, which
  // previous_data holds in the next cycle, and a late shift is at most 3.
  // Its plan is kept here, because the next TLP's first beat reloads plan_*.
  logic       tail_due;
  logic [3:0] tail_index;
  logic [1:0] tail_shift;
  logic [2:0] tail_first_lane;
  logic [2:0] tail_last_lane;
  logic [3:0] tail_first_be;
  logic [3:0] tail_last_be;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_due <= 1'b0;
    end else begin
      tail_due <= stage1_valid && stage1_tail && (stage1_sop ? writing : hold_writing);
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid && stage1_tail) begin
      tail_index      <= stage1_index + 4'(stage1_emit);
      tail_shift      <= plan_shift[1:0];
      tail_first_lane <= plan_first_lane;
      tail_last_lane  <= plan_last_lane;
      tail_first_be   <= plan_first_be;
      tail_last_be    <= plan_last_be;
    end
  end

  logic [351:0] tail_window;
  logic [255:0] tail_data;
  logic [7:0]   tail_dwords;
  posted_beat_t tail_beat;

  assign tail_window = {128'd0, previous_data};

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      tail_dwords[lane]        = (tail_index != 4'd0 || 3'(lane) >= tail_first_lane)
                                 && 3'(lane) <= tail_last_lane;
      tail_data[32*lane +: 32] = tail_window[32*(int'(tail_shift) + lane) +: 32];
    end
  end

  always_comb begin
    tail_beat             = '0;
    tail_beat.first       = tail_index == 4'd0;
    tail_beat.last        = 1'b1;
    tail_beat.first_be    = tail_first_be;
    tail_beat.last_be     = tail_last_be;
    tail_beat.dword_valid = tail_dwords;
    tail_beat.data        = tail_data;
  end

  // ---------------------------------------------------------------------------
  // Data queue writes
  // ---------------------------------------------------------------------------

  // A tail and the next TLP's first output beat can be due together. The
  // tail is written, and the output beat waits in the spare register, as do
  // the beats after it until a cycle without an output beat. A late write
  // emits nothing with its first beat, so the spare is empty whenever a
  // tail is due.
  logic         spare_valid;
  logic         spare_load;
  logic         spare_clock;
  posted_beat_t spare_beat;

  assign spare_load = spare_valid || tail_due;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pdata_write_valid <= 1'b0;
      spare_valid       <= 1'b0;
    end else begin
      pdata_write_valid <= spare_load || write_now;
      spare_valid       <= spare_load && write_now;
    end
  end

  clock_gate u_spare_clock_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clock (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_beat <= output_beat;
  end

  always_ff @(posedge clk) begin
    pdata_write_data <= spare_valid ? spare_beat : (tail_due ? tail_beat : output_beat);
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(spare_valid && tail_due));
    end
  end

  // ===========================================================================
  // Stage 3: result context, lined up with the ECRC result
  // ===========================================================================

  logic        stage2_last;
  logic        stage2_marker;
  logic [3:0]  stage2_beats;
  logic [11:0] stage2_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_last   <= 1'b0;
      stage2_marker <= 1'b0;
    end else begin
      stage2_last   <= stage1_valid && stage1_eop;
      stage2_marker <= stage1_marker;
    end
  end

  // size on the stream, as the index of the last valid dword of the last
  // beat: the beat number saturates, and bit 11 marks a last beat without
  // a valid dword
  logic [7:0] stream_beats;
  logic [7:0] stage1_number;
  logic [2:0] stage1_last_dword;

  assign stage1_number = stage1_sop ? 8'd0 : stream_beats;

  always_comb begin
    stage1_last_dword = 3'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (stage1_dwen[lane]) begin
        stage1_last_dword = 3'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stream_beats <= stage1_number + 8'(stage1_number != 8'hFF);
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid && stage1_eop) begin
      stage2_beats <= stage1_index + 4'(stage1_emit) + 4'(stage1_short);
      stage2_end   <= {stage1_dwen == 8'd0, stage1_number, stage1_last_dword};
    end
  end

  logic                 result_tlp;
  logic                 result_marker;
  logic                 result_writing;
  logic [2:0]           result_action;
  logic                 result_poisoned;
  logic                 result_posted;
  logic                 result_completion;
  logic [3:0]           result_stream;
  logic [3:0]           result_beats;
  logic [BODY_BITS-1:0] result_body;
  logic                 result_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_tlp    <= 1'b0;
      result_marker <= 1'b0;
    end else begin
      result_tlp    <= stage2_last;
      result_marker <= stage2_marker;
    end
  end

  // A TLP whose size on the stream does not match its header is dropped
  logic size_ok;

  assign size_ok = stage2_end == hold_expected_end;

  always_ff @(posedge clk) begin
    if (stage2_last) begin
      result_writing    <= hold_writing;
      result_action     <= size_ok ? hold_action : (hold_poisoned ? ACTION_DROP : ACTION_UNSUPPORTED);
      result_poisoned   <= hold_poisoned;
      result_posted     <= hold_posted;
      result_completion <= hold_completion;
      result_stream     <= hold_stream;
      result_beats      <= stage2_beats;
    end
  end

  clock_gate u_result_clock_gate (
    .clk         (clk),
    .enable      (stage2_last),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_body <= hold_body;
  end

  // the context and the ECRC result travel separate pipelines of equal depth
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (result_valid == result_tlp);
    end
  end

  // ===========================================================================
  // Queue writes
  // ===========================================================================

  logic good;
  logic failed;
  logic drain_entry;

  // a write whose beats are in the data queue but that is not issued
  assign good        = result_tlp && result_pass;
  assign failed      = result_tlp && !result_pass;
  assign drain_entry = result_tlp && result_writing && (!result_pass || result_action != ACTION_WRITE);

  header_control_t posted_control;

  always_comb begin
    posted_control        = '0;
    posted_control.stream = result_stream;
    if (result_marker) begin
      posted_control.kind   = PH_TABLE;
      posted_control.stream = 4'd0;
    end else if (drain_entry) begin
      posted_control.kind  = PH_DRAIN;
      posted_control.beats = result_beats;
    end else begin
      case (result_action)
        ACTION_WRITE:      posted_control.kind = PH_WRITE;
        ACTION_MAILBOX:    posted_control.kind = PH_MBX;
        ACTION_COMPLETION: posted_control.kind = PH_CPL;
        default:           posted_control.kind = PH_READ;
      endcase
      if (result_action == ACTION_WRITE) begin
        posted_control.beats = result_beats;
      end
    end
  end

  assign phdr_write_valid = result_marker || drain_entry
                            || (good && (result_action == ACTION_WRITE || result_action == ACTION_MAILBOX
                                         || result_action == ACTION_READ || result_action == ACTION_UR
                                         || result_action == ACTION_COMPLETION));
  assign phdr_write_data  = pack_header(posted_control, result_body);

  header_control_t nonposted_control;
  header_control_t completion_control;

  always_comb begin
    nonposted_control         = '0;
    nonposted_control.kind    = (result_action == ACTION_READ) ? NP_MRD : NP_UR;
    nonposted_control.stream  = result_stream;
    completion_control        = '0;
    completion_control.stream = result_stream;
  end

  assign nphdr_write_valid  = good && (result_action == ACTION_READ || result_action == ACTION_UR);
  assign nphdr_write_data   = pack_header(nonposted_control, result_body);

  assign cplhdr_write_valid = good && result_action == ACTION_COMPLETION;
  assign cplhdr_write_data  = pack_header(completion_control, result_body);

  assign mailbox_write_valid  = good && result_action == ACTION_MAILBOX;
  assign mailbox_write_data   = result_body[63:0];
  assign mailbox_write_stream = result_stream;

  // ---------------------------------------------------------------------------
  // Counters and credits of dropped TLPs
  // ---------------------------------------------------------------------------

  // A drained write returns its credit from order_point. Each dropped TLP
  // is counted once: ACTION_UNSUPPORTED and ACTION_WINDOW_DROP carry EP = 0.
  logic dropped;

  assign dropped = result_tlp && !result_writing
                   && (!result_pass || result_action == ACTION_UNSUPPORTED
                       || result_action == ACTION_WINDOW_DROP || result_action == ACTION_DROP);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_ecrc_error       <= 1'b0;
      count_unsupported      <= 1'b0;
      count_window_drop      <= 1'b0;
      count_poisoned         <= 1'b0;
      credit_posted_drop     <= 1'b0;
      credit_nonposted_drop  <= 1'b0;
      credit_completion_drop <= 1'b0;
      count_ecrc_stream      <= '0;
    end else begin
      count_ecrc_error       <= failed;
      count_unsupported      <= good && (result_action == ACTION_UNSUPPORTED || result_action == ACTION_UR);
      count_window_drop      <= good && result_action == ACTION_WINDOW_DROP;
      count_poisoned         <= good && result_poisoned;
      credit_posted_drop     <= dropped && result_posted;
      credit_nonposted_drop  <= dropped && !result_posted && !result_completion;
      credit_completion_drop <= dropped && result_completion;
      count_ecrc_stream      <= result_stream;
    end
  end

  // ===========================================================================
  // Table markers in the posted header queue
  // ===========================================================================

  // The receive credits bound the received TLPs in the queue to 62 of its
  // 64 entries, so no more than two table markers may be in it or on their
  // way to it. The entries taken by order_point follow from the queue's
  // free count and the entries written here, and a marker has been taken
  // once that count passes its place.
  localparam int HEADER_ENTRIES  = 64;
  localparam int RECEIVE_CREDITS = 14 + 32 + 16;
  localparam int TABLE_MARKERS   = HEADER_ENTRIES - RECEIVE_CREDITS;

  logic [6:0] header_written;
  logic [6:0] header_taken;
  logic [1:0] marker_count;
  logic [1:0] marker_placed;
  logic [6:0] marker_end [TABLE_MARKERS];
  logic       marker_write_index;
  logic       marker_read_index;
  logic       marker_taken;

  assign header_taken = header_written + phdr_free_count - 7'(HEADER_ENTRIES);
  assign marker_taken = marker_placed != 2'd0 && header_taken == marker_end[marker_read_index];
  assign marker_room  = marker_count < 2'(TABLE_MARKERS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_written     <= '0;
      marker_count       <= '0;
      marker_placed      <= '0;
      marker_write_index <= 1'b0;
      marker_read_index  <= 1'b0;
    end else begin
      header_written     <= header_written + 7'(phdr_write_valid);
      marker_count       <= marker_count + 2'(inject) - 2'(marker_taken);
      marker_placed      <= marker_placed + 2'(result_marker) - 2'(marker_taken);
      marker_write_index <= marker_write_index ^ result_marker;
      marker_read_index  <= marker_read_index ^ marker_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (result_marker) begin
      marker_end[marker_write_index] <= header_written + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (marker_count <= 2'(TABLE_MARKERS) && marker_placed <= marker_count);
    end
  end

endmodule
