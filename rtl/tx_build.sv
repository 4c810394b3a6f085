// =============================================================================
// tx_build.sv
// Transmit TLP formation, ECRC and port registers
// =============================================================================

module tx_build
  import pcie_rp_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    port_reset_n,
  input  logic                    scan_en,
  input  logic [15:0]             own_id,

  // outbound header queue
  input  logic                    ohdr_read_valid,
  input  logic [HEADER_BITS-1:0]  ohdr_read_data,
  input  logic [2:0]              ohdr_read_uncorrectable,
  output logic                    ohdr_read_ready,

  // completion data queue
  input  logic                    cdata_read_valid,
  input  logic [DATA_BITS-1:0]    cdata_read_data,
  input  logic [4:0]              cdata_read_uncorrectable,
  output logic                    cdata_read_ready,

  // space and status
  output logic                    cdata_beat_freed,
  output logic                    ohdr_completion_freed,
  output logic                    ohdr_request_freed,
  output logic                    status_header_drop,
  output logic                    status_data_uncorrectable,
  output logic                    status_fatal,

  // transmit stream pins
  output logic                    tx_valid,
  input  logic                    tx_ready,
  output logic [255:0]            tx_data,
  output logic                    tx_sop,
  output logic                    tx_eop,
  output logic [7:0]              tx_dwen
);

  // Sixteen beats hold the completion being sent and the next one, filled
  // and checked in full, plus the beats waiting for their ECRC.
  localparam int BUFFER_BEATS = 16;

  // TD is 1 in every header, so the context does not hold it and the fill
  // sets it.
  localparam logic [191:0] TEMPLATE_TD = 192'd1 << 23;

  // ===========================================================================
  // Header decode
  // ===========================================================================

  // the stream, the unused body bits and the data queue flags are not needed here
  // verilator lint_off UNUSEDSIGNAL
  header_control_t    control;
  outbound_cpl_body_t completion;
  outbound_req_body_t request;
  completion_beat_t   data_beat;
  // verilator lint_on UNUSEDSIGNAL
  logic               header_bad;
  logic               header_fatal;
  logic               stopped;

  assign control    = header_control(ohdr_read_data, ohdr_read_uncorrectable[0]);
  assign completion = header_body(ohdr_read_data);
  assign request    = header_body(ohdr_read_data);
  assign header_bad = ohdr_read_uncorrectable != 3'b000;

  // both control copies bad: the entry is not taken and the queue stops
  assign header_fatal = ohdr_read_uncorrectable[0] && ohdr_read_uncorrectable[1];

  function automatic logic [31:0] dword_of(logic [7:0] byte0, logic [7:0] byte1, logic [7:0] byte2,
                                           logic [7:0] byte3);
    return {byte3, byte2, byte1, byte0};
  endfunction

  // ---------------------------------------------------------------------------
  // Header dwords and plan of a new TLP
  // ---------------------------------------------------------------------------

  logic [191:0] new_template;
  logic [3:0]   new_dwords;
  logic         new_completion_data;
  logic         new_header_only;
  logic [3:0]   new_data_beats;
  logic [3:0]   new_last_index;
  logic         new_late;
  logic         new_early;
  logic [2:0]   new_shift;
  logic [7:0]   new_final_dwen;

  always_comb begin
    logic        four_dword;
    logic [2:0]  fmt;
    logic [4:0]  tlp_type;
    logic [9:0]  length;
    logic [6:0]  payload_end;
    logic [6:0]  data_end;
    logic [63:0] address;
    logic [31:0] header0;

    new_template        = '0;
    new_dwords          = 4'd4;
    new_completion_data = 1'b0;
    new_header_only     = 1'b0;
    new_data_beats      = control.beats;
    new_last_index      = 4'd0;
    new_late            = 1'b0;
    new_early           = 1'b0;
    new_shift           = 3'd0;
    payload_end         = '0;
    data_end            = '0;
    address             = {request.address, 2'b00};
    four_dword          = address[63:32] != 32'd0;

    if (control.kind == OH_CPLD || control.kind == OH_CPL) begin
      fmt      = (control.kind == OH_CPLD) ? 3'b010 : 3'b000;
      tlp_type = 5'b01010;
      length   = (control.kind == OH_CPLD) ? completion.length : 10'd0;
      header0  = dword_of({fmt, tlp_type}, {1'b0, completion.tc, 1'b0, completion.attr[2], 2'b00},
                          {2'b10, completion.attr[1:0], 2'b00, length[9:8]}, length[7:0]);
      new_template[31:0]  = header0;
      new_template[63:32] = dword_of(own_id[15:8], own_id[7:0],
                                     {completion.status, 1'b0, completion.byte_count[11:8]},
                                     completion.byte_count[7:0]);
      new_template[95:64] = dword_of(completion.requester_id[15:8], completion.requester_id[7:0],
                                     completion.tag, {1'b0, completion.lower_address});
      if (control.kind == OH_CPLD && control.beats != 4'd0) begin
        // payload dword i moves from data lane first_dword + i to TLP dword 3 + i,
        // and the ECRC lane is planned as one more payload dword
        new_completion_data = 1'b1;
        payload_end         = 7'd3 + completion.length[6:0];
        data_end            = 7'(completion.first_dword) + completion.length[6:0] - 7'd1;
        new_last_index      = payload_end[6:3];
        new_late            = completion.first_dword > 3'd3;
        new_early           = new_last_index == 4'd0 && new_late && data_end < 7'd8;
        new_shift           = completion.first_dword + 3'd4;
        new_dwords          = 4'(payload_end[2:0]) + 4'd1;
      end else begin
        new_header_only = 1'b1;
        new_dwords      = 4'd4;
      end
    end else begin
      fmt      = {1'b0, control.kind == OH_MWR, four_dword};
      tlp_type = 5'b00000;
      length   = {8'd0, request.length};
      header0  = dword_of({fmt, tlp_type}, 8'h00, {2'b10, 6'd0}, length[7:0]);
      new_template[31:0]  = header0;
      new_template[63:32] = dword_of(own_id[15:8], own_id[7:0],
                                     (control.kind == OH_MRD) ? {4'd0, request.tag} : 8'd0,
                                     {request.last_be, request.first_be});
      if (four_dword) begin
        new_template[95:64]   = dword_of(address[63:56], address[55:48], address[47:40], address[39:32]);
        new_template[127:96]  = dword_of(address[31:24], address[23:16], address[15:8], address[7:0]);
        new_template[191:128] = request.data;
      end else begin
        new_template[95:64]   = dword_of(address[31:24], address[23:16], address[15:8], address[7:0]);
        new_template[159:96]  = request.data;
      end
      new_header_only = 1'b1;
      new_dwords      = (four_dword ? 4'd5 : 4'd4) + ((control.kind == OH_MWR) ? 4'(request.length) : 4'd0);
    end
    new_final_dwen = 8'hFF >> (4'd8 - new_dwords);
  end

  // ===========================================================================
  // Fill: one TLP at a time into the beat buffer
  // ===========================================================================

  logic         context_valid;
  logic         context_completion_data;
  logic         context_header_only;
  logic [3:0]   context_data_left;
  logic [3:0]   context_data_index;
  logic [3:0]   context_emitted;
  logic         context_flush;
  logic [191:0] context_template;
  logic [7:0]   context_final_dwen;
  logic [3:0]   context_last_index;
  logic         context_late;
  logic         context_early;
  logic [2:0]   context_shift;
  logic         context_poisoned;
  logic [3:0]   context_start;
  logic [255:32] previous_data;

  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [4:0] commit_pointer;
  logic       space;

  assign space = 5'(write_pointer - read_pointer) < 5'(BUFFER_BEATS);

  logic             data_present;
  logic             data_poisoned;
  logic [4:0]       final_beat;
  logic             emit_data;
  logic             emit;
  logic             stall;
  logic             pop_data;
  logic             needs_flush;
  logic             finishing;
  logic             take_header;

  assign data_beat     = cdata_read_data;
  assign data_present  = context_valid && context_data_left != 4'd0 && cdata_read_valid;
  assign data_poisoned = data_beat.poisoned || cdata_read_uncorrectable != 5'd0;
  assign final_beat    = 5'(context_last_index) + 5'(context_late);

  assign emit_data = context_completion_data && data_present
                     && (context_early ? context_data_index == 4'd0
                                       : (5'(context_data_index) >= 5'(context_late)
                                          && 5'(context_data_index) <= final_beat));
  assign emit      = emit_data || (context_completion_data && context_flush)
                     || (context_valid && context_header_only);
  assign stall     = emit && !space;
  assign pop_data  = data_present && !stall;

  // the final beat still to come after the last data beat
  assign needs_flush = !context_early && 5'(context_data_index) < final_beat;

  always_comb begin
    finishing = 1'b0;
    if (context_valid && !stall) begin
      if (context_header_only || context_flush) begin
        finishing = 1'b1;
      end else if (context_data_left == 4'd0) begin
        finishing = 1'b1;
      end else if (pop_data && context_data_left == 4'd1) begin
        finishing = !(context_completion_data && needs_flush);
      end
    end
  end

  assign take_header      = ohdr_read_valid && !header_fatal && !stopped && (!context_valid || finishing);
  assign ohdr_read_ready  = take_header;
  assign cdata_read_ready = pop_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      context_valid <= 1'b0;
      context_flush <= 1'b0;
    end else begin
      if (take_header) begin
        context_valid <= 1'b1;
      end else if (finishing) begin
        context_valid <= 1'b0;
      end
      if (take_header || finishing) begin
        context_flush <= 1'b0;
      end else if (pop_data && context_data_left == 4'd1 && context_completion_data && needs_flush) begin
        context_flush <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      context_completion_data <= new_completion_data && !header_bad;
      context_header_only     <= new_header_only && !header_bad;
      context_data_left       <= (control.kind == OH_CPLD) ? new_data_beats : 4'd0;
      context_data_index      <= 4'd0;
      context_emitted         <= 4'd0;
      context_template        <= new_template & ~TEMPLATE_TD;
      context_final_dwen      <= new_final_dwen;
      context_last_index      <= new_last_index;
      context_late            <= new_late;
      context_early           <= new_early;
      context_shift           <= new_shift;
      context_poisoned        <= control.kind == OH_CPLD && completion.poisoned;
      context_start           <= emit ? write_pointer[3:0] + 4'd1 : write_pointer[3:0];
    end else begin
      if (pop_data) begin
        context_data_left  <= context_data_left - 4'd1;
        context_data_index <= context_data_index + 4'd1;
        context_poisoned   <= context_poisoned || data_poisoned;
      end
      if (emit && !stall) begin
        context_emitted <= context_emitted + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_data) begin
      previous_data <= data_beat.data[255:32];
    end
  end

  // ---------------------------------------------------------------------------
  // Beat assembly
  // ---------------------------------------------------------------------------

  logic [479:0] window;
  logic [255:0] aligned;
  logic [255:0] fill_data;
  logic [7:0]   fill_dwen;
  logic         fill_sop;
  logic         fill_eop;
  logic         fill_poisoned;

  // Lane 0 of the previous beat is never selected, so it is not held: lanes
  // 0-6 of the window are lanes 1-7 of the previous data beat, 7-14 the
  // current one.
  assign window = {data_beat.data, context_early ? data_beat.data[255:32] : previous_data};

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      aligned[32*lane +: 32] = window[32*(int'(context_shift) + lane) +: 32];
    end
  end

  always_comb begin
    fill_data = aligned;
    if (context_header_only) begin
      fill_data = {64'd0, context_template | TEMPLATE_TD};
    end else if (context_emitted == 4'd0) begin
      fill_data[95:0] = context_template[95:0] | TEMPLATE_TD[95:0];
    end
  end

  assign fill_sop      = context_emitted == 4'd0;
  assign fill_eop      = context_header_only || context_emitted == context_last_index;
  assign fill_dwen     = fill_eop ? context_final_dwen : 8'hFF;
  assign fill_poisoned = context_poisoned || (pop_data && data_poisoned);

  // ---------------------------------------------------------------------------
  // ECRC of the filled TLP
  // ---------------------------------------------------------------------------

  logic       crc_valid;
  logic [31:0] crc;
  logic [9:0]  crc_tag;

  ecrc_gen #(
    .TAG_BITS (10)
  ) u_ecrc_gen (
    .clk        (clk),
    .reset_n    (reset_n),
    .beat_valid (emit && !stall),
    .beat_data  (fill_data),
    .beat_sop   (fill_sop),
    .beat_eop   (fill_eop),
    .beat_dwen  (fill_dwen),
    .beat_tag   ({fill_poisoned, context_start, write_pointer}),
    .crc_valid  (crc_valid),
    .crc        (crc),
    .crc_tag    (crc_tag)
  );

  // ===========================================================================
  // Beat buffer
  // ===========================================================================

  logic [255:0] buffer_data [BUFFER_BEATS];
  logic [7:0]   buffer_dwen [BUFFER_BEATS];
  logic         buffer_sop  [BUFFER_BEATS];
  logic         buffer_eop  [BUFFER_BEATS];
  logic [31:0]  buffer_crc  [BUFFER_BEATS];
  logic         buffer_ep   [BUFFER_BEATS];
  logic         fill_write;

  assign fill_write = emit && !stall;

  // one clock gate per slot
  for (genvar slot = 0; slot < BUFFER_BEATS; slot++) begin : g_buffer
    logic         slot_write;
    logic         slot_clock;
    logic [255:0] slot_data;
    logic [7:0]   slot_dwen;
    logic         slot_sop;
    logic         slot_eop;

    assign slot_write = fill_write && write_pointer[3:0] == 4'(slot);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_data <= fill_data;
      slot_dwen <= fill_dwen;
      slot_sop  <= fill_sop;
      slot_eop  <= fill_eop;
    end

    assign buffer_data[slot] = slot_data;
    assign buffer_dwen[slot] = slot_dwen;
    assign buffer_sop[slot]  = slot_sop;
    assign buffer_eop[slot]  = slot_eop;
  end

  // The ECRC and EP of a slot arrive later under their own index, so they
  // stay on the free-running clock.
  always_ff @(posedge clk) begin
    if (crc_valid) begin
      buffer_crc[crc_tag[3:0]] <= crc;
      buffer_ep[crc_tag[8:5]]  <= crc_tag[9];
    end
  end

  // A TLP is sent only once its ECRC is known and all its data beats are checked
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
    end else begin
      if (emit && !stall) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (crc_valid) begin
        commit_pointer <= crc_tag[4:0] + 5'd1;
      end
    end
  end

  // ===========================================================================
  // Transmit port registers
  // ===========================================================================

  logic         output_valid;
  logic         stage_valid;
  logic         stage_load;
  logic         output_load;
  logic [3:0]   read_index;
  logic [255:0] send_data;
  logic [2:0]   ecrc_lane;
  logic [255:0] stage_data;
  logic         stage_sop;
  logic         stage_eop;
  logic [7:0]   stage_dwen;

  // A send stage between the beat buffer and the port registers gives the
  // 16-to-1 read multiplexer and the ECRC insertion a cycle of their own.
  assign read_index  = read_pointer[3:0];
  assign output_load = stage_valid && (!output_valid || tx_ready);
  assign stage_load  = read_pointer != commit_pointer && (!stage_valid || output_load);

  // the ECRC takes the last valid lane of the last beat, EP goes into beat 0
  always_comb begin
    ecrc_lane = 3'd0;
    for (int lane = 1; lane < 8; lane++) begin
      if (buffer_dwen[read_index][lane]) begin
        ecrc_lane = 3'(lane);
      end
    end
    send_data = buffer_data[read_index];
    // Lane by lane with a constant select: Yosys read the variable part-select
    // on the left-hand side as a write of zero.
    for (int lane = 0; lane < 8; lane++) begin
      if (buffer_eop[read_index] && ecrc_lane == 3'(lane)) begin
        send_data[32*lane +: 32] = buffer_crc[read_index];
      end
    end
    if (buffer_sop[read_index] && buffer_ep[read_index]) begin
      send_data[22] = 1'b1;
    end
  end

  // send stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid  <= 1'b0;
      read_pointer <= '0;
    end else begin
      if (stage_load) begin
        stage_valid  <= 1'b1;
        read_pointer <= read_pointer + 5'd1;
      end else if (output_load) begin
        stage_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_data <= send_data;
      stage_sop  <= buffer_sop[read_index];
      stage_eop  <= buffer_eop[read_index];
      stage_dwen <= buffer_dwen[read_index];
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
    end else begin
      if (output_load) begin
        output_valid <= 1'b1;
      end else if (tx_ready) begin
        output_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_sop  <= 1'b0;
      tx_eop  <= 1'b0;
      tx_dwen <= '0;
    end else if (output_load) begin
      tx_sop  <= stage_sop;
      tx_eop  <= stage_eop;
      tx_dwen <= stage_dwen;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      tx_data <= stage_data;
    end
  end

  assign tx_valid = output_valid && port_reset_n;

  // ===========================================================================
  // Freed space and status
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cdata_beat_freed          <= 1'b0;
      ohdr_completion_freed     <= 1'b0;
      ohdr_request_freed        <= 1'b0;
      status_header_drop        <= 1'b0;
      status_data_uncorrectable <= 1'b0;
      stopped                   <= 1'b0;
    end else begin
      if (ohdr_read_valid && header_fatal && (!context_valid || finishing)) begin
        stopped <= 1'b1;
      end
      cdata_beat_freed          <= pop_data;
      ohdr_completion_freed     <= take_header && (control.kind == OH_CPLD || control.kind == OH_CPL);
      ohdr_request_freed        <= take_header && (control.kind == OH_MWR || control.kind == OH_MRD);
      status_header_drop        <= take_header && header_bad;
      status_data_uncorrectable <= pop_data && cdata_read_uncorrectable != 5'd0;
    end
  end

  assign status_fatal = stopped;

endmodule
