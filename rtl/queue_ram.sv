// =============================================================================
// queue_ram.sv
// SEC-DED protected FIFO on register file macros
// =============================================================================

module queue_ram #(
  parameter int WORDS  = 3,
  parameter int DEPTH  = 64,
  parameter int BYPASS = 1
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // write side
  input  logic                         write_valid,
  input  logic [WORDS*57-1:0]          write_data,
  output logic [$clog2(DEPTH):0]       free_count,

  // read side
  output logic                         read_valid,
  output logic [WORDS*57-1:0]          read_data,
  output logic [WORDS-1:0]             read_uncorrectable,
  input  logic                         read_ready,

  // error events
  output logic [WORDS-1:0]             event_corrected,
  output logic [WORDS-1:0]             event_uncorrectable
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int PAYLOAD_BITS = WORDS * 57;

  // Four head entries cover the fetch loop: issue, macro read, capture and
  // correction take four edges from a pop to the refill of its slot.
  localparam int HEAD_ENTRIES = 4;

  // ---------------------------------------------------------------------------
  // Control state
  // ---------------------------------------------------------------------------

  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [ADDRESS_BITS:0]   stored;
  logic [2:0]              reserved;
  logic                    fetch_issued;
  logic                    fetch_captured;
  logic [1:0]              head_write_pointer;
  logic [1:0]              head_read_pointer;
  logic [2:0]              head_count;

  logic pop;
  logic bypass;
  logic fetch;
  logic arrival;

  assign pop     = read_valid && read_ready;
  assign bypass  = BYPASS != 0 && write_valid && stored == '0 && !fetch_issued && !fetch_captured
                   && reserved < 3'(HEAD_ENTRIES);
  assign fetch   = stored != '0 && reserved < 3'(HEAD_ENTRIES);
  assign arrival = bypass || fetch_captured;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_address      <= '0;
      read_address       <= '0;
      stored             <= '0;
      reserved           <= '0;
      fetch_issued       <= 1'b0;
      fetch_captured     <= 1'b0;
      head_write_pointer <= '0;
      head_read_pointer  <= '0;
      head_count         <= '0;
      free_count         <= ($clog2(DEPTH)+1)'(DEPTH);
    end else begin
      fetch_issued   <= fetch;
      fetch_captured <= fetch_issued;

      if (write_valid) begin
        write_address <= write_address + 1'b1;
      end
      if (fetch || bypass) begin
        read_address <= read_address + 1'b1;
      end

      stored     <= stored + (ADDRESS_BITS+1)'(write_valid && !bypass) - (ADDRESS_BITS+1)'(fetch);
      reserved   <= reserved + 3'(fetch || bypass) - 3'(pop);
      head_count <= head_count + 3'(arrival) - 3'(pop);
      free_count <= free_count - (ADDRESS_BITS+1)'(write_valid) + (ADDRESS_BITS+1)'(pop);

      if (arrival) begin
        head_write_pointer <= head_write_pointer + 1'b1;
      end
      if (pop) begin
        head_read_pointer <= head_read_pointer + 1'b1;
      end
    end
  end

  // Writers hold credits for every entry, so a write never finds the queue full
  always_ff @(posedge clk) begin
    if (reset_n && write_valid) begin
      assert (free_count != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  // Every entry is written to its macro address, a bypassed one too, so entry
  // k of the queue since reset always sits at address k mod DEPTH.
  logic [WORDS-1:0][63:0] write_code;
  logic [WORDS-1:0][63:0] read_code;
  logic [WORDS-1:0][63:0] capture_code;

  for (genvar word = 0; word < WORDS; word++) begin : g_bank
    secded_encode u_encode (
      .data (write_data[word*57 +: 57]),
      .code (write_code[word])
    );

    // the block label keeps every macro at g_bank[i].u_sram for both depths
    if (DEPTH == 128) begin : u_sram
      sram_1r1w_128x64 u_wrapper (
        .clk           (clk),
        .write_enable  (write_valid),
        .write_address (7'(write_address)),
        .write_data    (write_code[word]),
        .read_enable   (fetch),
        .read_address  (7'(read_address)),
        .read_data     (read_code[word])
      );
    end else begin : u_sram
      sram_1r1w_64x64 u_wrapper (
        .clk           (clk),
        .write_enable  (write_valid),
        .write_address (6'(write_address)),
        .write_data    (write_code[word]),
        .read_enable   (fetch),
        .read_address  (6'(read_address)),
        .read_data     (read_code[word])
      );
    end
  end

  // Raw read data is captured every cycle with no logic in front, so the
  // register can stand beside the read data pins.
  always_ff @(posedge clk) begin
    capture_code <= read_code;
  end

  // ---------------------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------------------

  logic [PAYLOAD_BITS-1:0] corrected_data;
  logic [WORDS-1:0]        corrected_flags;
  logic [WORDS-1:0]        uncorrectable_flags;

  for (genvar word = 0; word < WORDS; word++) begin : g_decode
    secded_decode u_decode (
      .code          (capture_code[word]),
      .data          (corrected_data[word*57 +: 57]),
      .corrected     (corrected_flags[word]),
      .uncorrectable (uncorrectable_flags[word])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_corrected     <= '0;
      event_uncorrectable <= '0;
    end else begin
      event_corrected     <= fetch_captured ? corrected_flags : '0;
      event_uncorrectable <= fetch_captured ? uncorrectable_flags : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Head stage
  // ---------------------------------------------------------------------------

  logic [PAYLOAD_BITS-1:0] head_data          [HEAD_ENTRIES];
  logic [WORDS-1:0]        head_uncorrectable [HEAD_ENTRIES];

  // one clock gate per entry, a bypassed entry never went through a macro
  for (genvar slot = 0; slot < HEAD_ENTRIES; slot++) begin : g_head
    logic                    slot_write;
    logic                    slot_clock;
    logic [PAYLOAD_BITS-1:0] slot_data;
    logic [WORDS-1:0]        slot_uncorrectable;

    assign slot_write = arrival && head_write_pointer == 2'(slot);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_data          <= bypass ? write_data : corrected_data;
      slot_uncorrectable <= bypass ? '0 : uncorrectable_flags;
    end

    assign head_data[slot]          = slot_data;
    assign head_uncorrectable[slot] = slot_uncorrectable;
  end

  assign read_valid         = head_count != '0;
  assign read_data          = head_data[head_read_pointer];
  assign read_uncorrectable = read_valid ? head_uncorrectable[head_read_pointer] : '0;

endmodule
