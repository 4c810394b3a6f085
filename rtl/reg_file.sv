// =============================================================================
// reg_file.sv
// Configuration registers, status and event counters
// =============================================================================

module reg_file (
  input  logic              clk,
  input  logic              reset_n,

  // crossing from reg_port
  input  logic              access_request,
  input  logic              access_write,
  input  logic [15:2]       access_address,
  input  logic [31:0]       access_write_data,
  output logic              access_acknowledge,
  output logic [31:0]       access_read_data,
  output logic              access_error,

  // configuration
  output logic [15:0]       own_id,
  output logic [63:12]      window_base,
  output logic [63:12]      window_mask,
  output logic              window_enable,
  output logic [23:0]       cpl_timeout,
  output logic [15:0][19:0] stream_table,
  output logic              stream_table_written,

  // events
  input  logic              count_ecrc_error,
  input  logic [3:0]        count_ecrc_stream,
  input  logic              count_unsupported,
  input  logic              count_window_drop,
  input  logic              count_poisoned,
  input  logic              count_cpl_timeout,
  input  logic              count_cpl_unexpected,
  input  logic [1:0]        count_axi_error,
  input  logic [23:0]       ecc_corrected_events,
  input  logic [23:0]       ecc_uncorrectable_events,

  // status
  input  logic              status_fatal,
  input  logic [3:0]        status_header_drop,
  input  logic [2:0]        status_data_uncorrectable
);

  // ---------------------------------------------------------------------------
  // Register map, word index = address bits 7:2
  // ---------------------------------------------------------------------------

  localparam logic [5:0]  WORD_BLOCK_ID     = 6'd0;
  localparam logic [5:0]  WORD_OWN_ID       = 6'd1;
  localparam logic [5:0]  WORD_STATUS       = 6'd2;
  localparam logic [5:0]  WORD_WIN_BASE_LO  = 6'd4;
  localparam logic [5:0]  WORD_WIN_BASE_HI  = 6'd5;
  localparam logic [5:0]  WORD_WIN_MASK_LO  = 6'd6;
  localparam logic [5:0]  WORD_WIN_MASK_HI  = 6'd7;
  localparam logic [5:0]  WORD_WIN_CTRL     = 6'd8;
  localparam logic [5:0]  WORD_CPL_TIMEOUT  = 6'd9;
  localparam logic [5:0]  WORD_STREAM       = 6'd16;   // 16 words
  localparam logic [5:0]  WORD_ECRC_ERR     = 6'd32;   // 16 words
  localparam logic [5:0]  WORD_EVENT        = 6'd48;   // 8 words, ECC_CORR first

  localparam logic [63:0] WORD_MAPPED       = 64'h00FF_FFFF_FFFF_03F7;
  localparam logic [31:0] BLOCK_ID_VALUE    = 32'h5250_0101;
  localparam logic [23:0] CPL_TIMEOUT_RESET = 24'h00_4000;

  // three cfg_clk periods: reg_port's wait for an earlier acknowledge to
  // fall, its request register and the synchronizer
  localparam logic [4:0]  REQUEST_QUIET_CYCLES = 5'd16;

  localparam int EVENT_ECC_CORR     = 0;
  localparam int EVENT_ECC_UNCORR   = 1;
  localparam int EVENT_WIN_DROP     = 2;
  localparam int EVENT_UNSUPPORTED  = 3;
  localparam int EVENT_CPL_TIMEOUTS = 4;
  localparam int EVENT_CPL_UNEXPECT = 5;
  localparam int EVENT_AXI_ERR      = 6;
  localparam int EVENT_POISONED     = 7;

  function automatic logic [15:0] saturating_add(logic [15:0] value, logic [4:0] amount);
    logic [16:0] sum;
    sum = {1'b0, value} + {12'd0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [3:0] count_ones(logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, bits[i]};
    end
    return total;
  endfunction

  // ---------------------------------------------------------------------------
  // Access pipeline
  // ---------------------------------------------------------------------------

  logic              request_seen;
  logic              start;
  logic              replay_pending;
  logic              replay_start;
  logic              decode_valid;
  logic              decode_replay;
  logic              apply_valid;
  logic              apply_replay;

  logic              held_write;
  logic [13:0]       held_index;
  logic [31:0]       held_data;

  logic [63:0][31:0] read_word;
  logic [3:0][31:0]  group_data;
  logic              held_mapped;

  logic              apply_write;
  logic [5:0]        apply_word;
  logic              locked_word;
  logic              write_refused;
  logic              config_write;
  logic              window_lock;
  logic              request_in_reset;
  logic [4:0]        request_quiet;

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (access_request),
    .data_out (request_seen)
  );

  assign start        = reset_n & request_seen & !access_acknowledge & !decode_valid & !apply_valid;
  assign replay_start = reset_n & request_seen & access_acknowledge & replay_pending
                      & !decode_valid & !apply_valid;

  // A write acknowledged just before reset_n is wiped by the reset while
  // reg_port may not have seen the acknowledge yet. It is applied once more
  // after reset_n rises, from the held copy, while the request is still up.
  // The read data and error are left alone, so nothing changes under the
  // cfg_clk capture.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_valid   <= 1'b0;
      decode_replay  <= 1'b0;
      apply_valid    <= 1'b0;
      apply_replay   <= 1'b0;
      replay_pending <= access_acknowledge & held_write & !access_error;
    end else begin
      decode_valid   <= start | replay_start;
      decode_replay  <= replay_start;
      apply_valid    <= decode_valid;
      apply_replay   <= decode_replay;
      if (replay_start | !request_seen) begin
        replay_pending <= 1'b0;
      end
    end
  end

  // access_write, access_address and access_write_data are held by reg_port
  // while access_request is high, so they are sampled here without synchronizers
  always_ff @(posedge clk) begin
    if (start) begin
      held_write <= access_write;
      held_index <= access_address;
      held_data  <= access_write_data;
    end
  end

  // The acknowledge is not cleared by reset_n. An access that has already
  // raised it was done and must finish its four-phase cycle, or the read
  // data that it qualifies could change under the cfg_clk capture. A request
  // not yet done when reset_n falls is done after reset_n rises.
  always_ff @(posedge clk) begin
    if (!request_seen) begin
      access_acknowledge <= 1'b0;
    end else if (apply_valid & reset_n) begin
      access_acknowledge <= 1'b1;
    end
  end

  // read in two steps, 16 words then 4 groups
  always_ff @(posedge clk) begin
    if (decode_valid) begin
      for (int g = 0; g < 4; g++) begin
        group_data[g] <= read_word[{2'(g), held_index[3:0]}];
      end
      // The mask is tested by a shift, not an index, so synthesis makes
      // no ROM of it and keeps held_index's flop ahead of the lookup.
      held_mapped <= (held_index[13:6] == 8'd0) & |(WORD_MAPPED & (64'd1 << held_index[5:0]));
    end
  end

  assign apply_write = apply_valid & held_write & held_mapped;
  assign apply_word  = held_index[5:0];

  // window and stream table, held by the lock
  assign locked_word   = (apply_word == WORD_WIN_BASE_LO) | (apply_word == WORD_WIN_BASE_HI)
                       | (apply_word == WORD_WIN_MASK_LO) | (apply_word == WORD_WIN_MASK_HI)
                       | (apply_word == WORD_WIN_CTRL)    | (apply_word[5:4] == WORD_STREAM[5:4]);
  assign write_refused = window_lock & held_write & held_mapped & locked_word;
  assign config_write  = apply_write & !write_refused;

  always_ff @(posedge clk) begin
    if (apply_valid & !apply_replay & reset_n) begin
      access_read_data <= (held_mapped & !held_write) ? group_data[held_index[5:4]] : 32'd0;
      access_error     <= !held_mapped | write_refused;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  // A write whose request was up while reset_n was low never sets the lock,
  // whether it is replayed or done after the reset, because the reset has
  // cleared the window that the lock would hold. A request made just before
  // the reset may still be crossing from cfg_clk when the core leaves it, so
  // the first request seen within REQUEST_QUIET_CYCLES counts as caught too.
  // A replay goes on after its request has fallen, so the flag waits for it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_in_reset <= 1'b1;
      request_quiet    <= 5'd0;
    end else if (request_seen | decode_valid | apply_valid) begin
      request_quiet <= REQUEST_QUIET_CYCLES;
    end else if (request_quiet == REQUEST_QUIET_CYCLES) begin
      request_in_reset <= 1'b0;
    end else begin
      request_quiet <= request_quiet + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_lock <= 1'b0;
    end else if (config_write & (apply_word == WORD_WIN_CTRL) & held_data[1] & !request_in_reset) begin
      window_lock <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      own_id               <= 16'd0;
      window_base          <= '0;
      window_mask          <= '0;
      window_enable        <= 1'b0;
      cpl_timeout          <= CPL_TIMEOUT_RESET;
      stream_table         <= '0;
      stream_table_written <= 1'b0;
    end else begin
      stream_table_written <= 1'b0;
      if (config_write) begin
        case (apply_word)
          WORD_OWN_ID:      own_id              <= held_data[15:0];
          WORD_WIN_BASE_LO: window_base[31:12]  <= held_data[31:12];
          WORD_WIN_BASE_HI: window_base[63:32]  <= held_data;
          WORD_WIN_MASK_LO: window_mask[31:12]  <= held_data[31:12];
          WORD_WIN_MASK_HI: window_mask[63:32]  <= held_data;
          WORD_WIN_CTRL:    window_enable       <= held_data[0];
          WORD_CPL_TIMEOUT: cpl_timeout         <= held_data[23:0];
          default: ;
        endcase
        if (apply_word[5:4] == WORD_STREAM[5:4]) begin
          stream_table[apply_word[3:0]] <= {held_data[31], held_data[18:16], held_data[15:0]};
          stream_table_written          <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event inputs
  // ---------------------------------------------------------------------------

  logic              ecrc_event;
  logic [3:0]        ecrc_stream;
  logic              window_drop_event;
  logic              unsupported_event;
  logic              cpl_timeout_event;
  logic              cpl_unexpected_event;
  logic [1:0]        axi_error_amount;
  logic              poisoned_event;
  logic [23:0]       corrected_events;
  logic [23:0]       uncorrectable_events;
  logic [2:0][3:0]   corrected_part;
  logic [2:0][3:0]   uncorrectable_part;
  logic [4:0]        corrected_total;
  logic [4:0]        uncorrectable_total;
  logic              fatal_level;
  logic              header_drop_event;
  logic              data_uncorrectable_event;
  logic [7:0][4:0]   event_amount;

  // registered once on arrival, the sources are spread over the block
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ecrc_event               <= 1'b0;
      ecrc_stream              <= 4'd0;
      window_drop_event        <= 1'b0;
      unsupported_event        <= 1'b0;
      cpl_timeout_event        <= 1'b0;
      cpl_unexpected_event     <= 1'b0;
      axi_error_amount         <= 2'd0;
      poisoned_event           <= 1'b0;
      corrected_events         <= 24'd0;
      uncorrectable_events     <= 24'd0;
      fatal_level              <= 1'b0;
      header_drop_event        <= 1'b0;
      data_uncorrectable_event <= 1'b0;
    end else begin
      ecrc_event               <= count_ecrc_error;
      ecrc_stream              <= count_ecrc_stream;
      window_drop_event        <= count_window_drop;
      unsupported_event        <= count_unsupported;
      cpl_timeout_event        <= count_cpl_timeout;
      cpl_unexpected_event     <= count_cpl_unexpected;
      axi_error_amount         <= {1'b0, count_axi_error[0]} + {1'b0, count_axi_error[1]};
      poisoned_event           <= count_poisoned;
      corrected_events         <= ecc_corrected_events;
      uncorrectable_events     <= ecc_uncorrectable_events;
      fatal_level              <= status_fatal;
      header_drop_event        <= |status_header_drop;
      data_uncorrectable_event <= |status_data_uncorrectable;
    end
  end

  // ECC event bits counted in two stages
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      corrected_part      <= '0;
      uncorrectable_part  <= '0;
      corrected_total     <= 5'd0;
      uncorrectable_total <= 5'd0;
    end else begin
      for (int p = 0; p < 3; p++) begin
        corrected_part[p]     <= count_ones(corrected_events[8*p +: 8]);
        uncorrectable_part[p] <= count_ones(uncorrectable_events[8*p +: 8]);
      end
      corrected_total     <= {1'b0, corrected_part[0]} + {1'b0, corrected_part[1]}
                           + {1'b0, corrected_part[2]};
      uncorrectable_total <= {1'b0, uncorrectable_part[0]} + {1'b0, uncorrectable_part[1]}
                           + {1'b0, uncorrectable_part[2]};
    end
  end

  assign event_amount[EVENT_ECC_CORR]     = corrected_total;
  assign event_amount[EVENT_ECC_UNCORR]   = uncorrectable_total;
  assign event_amount[EVENT_WIN_DROP]     = {4'd0, window_drop_event};
  assign event_amount[EVENT_UNSUPPORTED]  = {4'd0, unsupported_event};
  assign event_amount[EVENT_CPL_TIMEOUTS] = {4'd0, cpl_timeout_event};
  assign event_amount[EVENT_CPL_UNEXPECT] = {4'd0, cpl_unexpected_event};
  assign event_amount[EVENT_AXI_ERR]      = {3'd0, axi_error_amount};
  assign event_amount[EVENT_POISONED]     = {4'd0, poisoned_event};

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [15:0][15:0] ecrc_count;
  logic [7:0][15:0]  event_count;

  // a clear and an increment in the same cycle leave the counter at 0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ecrc_count  <= '0;
      event_count <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (apply_write & (apply_word == WORD_ECRC_ERR + 6'(s))) begin
          ecrc_count[s] <= 16'd0;
        end else if (ecrc_event & (ecrc_stream == 4'(s))) begin
          ecrc_count[s] <= saturating_add(ecrc_count[s], 5'd1);
        end
      end
      for (int e = 0; e < 8; e++) begin
        if (apply_write & (apply_word == WORD_EVENT + 6'(e))) begin
          event_count[e] <= 16'd0;
        end else begin
          event_count[e] <= saturating_add(event_count[e], event_amount[e]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  logic header_drop_flag;
  logic data_uncorrectable_flag;

  // an event in the same cycle as its W1C clear wins, so none is lost
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_drop_flag        <= 1'b0;
      data_uncorrectable_flag <= 1'b0;
    end else begin
      if (header_drop_event) begin
        header_drop_flag <= 1'b1;
      end else if (apply_write & (apply_word == WORD_STATUS) & held_data[1]) begin
        header_drop_flag <= 1'b0;
      end
      if (data_uncorrectable_event) begin
        data_uncorrectable_flag <= 1'b1;
      end else if (apply_write & (apply_word == WORD_STATUS) & held_data[2]) begin
        data_uncorrectable_flag <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read view
  // ---------------------------------------------------------------------------

  for (genvar w = 0; w < 64; w++) begin : g_word
    if (w >= WORD_STREAM && w < WORD_STREAM + 16) begin : g_stream
      assign read_word[w] = {stream_table[w-WORD_STREAM][19], 12'd0, stream_table[w-WORD_STREAM][18:0]};
    end else if (w >= WORD_ECRC_ERR && w < WORD_ECRC_ERR + 16) begin : g_ecrc
      assign read_word[w] = {16'd0, ecrc_count[w-WORD_ECRC_ERR]};
    end else if (w >= WORD_EVENT && w < WORD_EVENT + 8) begin : g_event
      assign read_word[w] = {16'd0, event_count[w-WORD_EVENT]};
    end else if (w == WORD_BLOCK_ID) begin : g_block_id
      assign read_word[w] = BLOCK_ID_VALUE;
    end else if (w == WORD_OWN_ID) begin : g_own_id
      assign read_word[w] = {16'd0, own_id};
    end else if (w == WORD_STATUS) begin : g_status
      assign read_word[w] = {29'd0, data_uncorrectable_flag, header_drop_flag, fatal_level};
    end else if (w == WORD_WIN_BASE_LO) begin : g_base_lo
      assign read_word[w] = {window_base[31:12], 12'd0};
    end else if (w == WORD_WIN_BASE_HI) begin : g_base_hi
      assign read_word[w] = window_base[63:32];
    end else if (w == WORD_WIN_MASK_LO) begin : g_mask_lo
      assign read_word[w] = {window_mask[31:12], 12'd0};
    end else if (w == WORD_WIN_MASK_HI) begin : g_mask_hi
      assign read_word[w] = window_mask[63:32];
    end else if (w == WORD_WIN_CTRL) begin : g_control
      assign read_word[w] = {30'd0, window_lock, window_enable};
    end else if (w == WORD_CPL_TIMEOUT) begin : g_timeout
      assign read_word[w] = {8'd0, cpl_timeout};
    end else begin : g_unmapped
      assign read_word[w] = 32'd0;
    end
  end

endmodule
