// =============================================================================
// ecrc_gen.sv
// ECRC generation for the transmit stream
// =============================================================================

module ecrc_gen #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                reset_n,

  // TLP beats, the ECRC lane included in beat_dwen of the last beat
  input  logic                beat_valid,
  input  logic [255:0]        beat_data,
  input  logic                beat_sop,
  input  logic                beat_eop,
  input  logic [7:0]          beat_dwen,
  input  logic [TAG_BITS-1:0] beat_tag,

  // one CRC per TLP, four edges after its last beat
  output logic                crc_valid,
  output logic [31:0]         crc,
  output logic [TAG_BITS-1:0] crc_tag
);

  // ---------------------------------------------------------------------------
  // CRC-32 matrices
  // ---------------------------------------------------------------------------

  // Every beat is folded as 8 dwords, the last one with zeros in place of
  // its ECRC lane and the lanes above it. The inverse of the zero steps is
  // applied to the final register, which keeps the data term free of the
  // dword count.
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  function automatic logic [31:0] shift_zero(logic [31:0] state);
    return (state >> 1) ^ (state[0] ? POLYNOMIAL : 32'd0);
  endfunction

  function automatic logic [31:0] unshift_zero(logic [31:0] state);
    logic [30:0] previous;
    previous = state[30:0] ^ (state[31] ? POLYNOMIAL[30:0] : 31'd0);
    return {previous, state[31]};
  endfunction

  function automatic logic [32*256-1:0] data_rows();
    logic [32*256-1:0] rows;
    logic [31:0]       column;
    rows   = '0;
    column = POLYNOMIAL;
    for (int bit_index = 255; bit_index >= 0; bit_index--) begin
      for (int row = 0; row < 32; row++) begin
        rows[row*256 + bit_index] = column[row];
      end
      column = shift_zero(column);
    end
    return rows;
  endfunction

  // rows of M^(32*dwords), or of its inverse
  function automatic logic [32*32-1:0] power_rows(int dwords, bit inverse);
    logic [32*32-1:0] rows;
    logic [31:0]      column;
    rows = '0;
    for (int source = 0; source < 32; source++) begin
      column = 32'd1 << source;
      for (int step = 0; step < 32 * dwords; step++) begin
        column = inverse ? unshift_zero(column) : shift_zero(column);
      end
      for (int row = 0; row < 32; row++) begin
        rows[row*32 + source] = column[row];
      end
    end
    return rows;
  endfunction

  function automatic logic [31:0] power_initial();
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int step = 0; step < 256; step++) begin
      state = shift_zero(state);
    end
    return state;
  endfunction

  localparam logic [32*256-1:0] DATA_ROWS    = data_rows();
  localparam logic [32*32-1:0]  BEAT_ROWS    = power_rows(8, 1'b0);
  localparam logic [31:0]       INITIAL_TERM = power_initial();

  // undo the zero fill of an ECRC lane p
  localparam logic [32*32-1:0]  UNFILL_ROWS_0 = power_rows(8, 1'b1);
  localparam logic [32*32-1:0]  UNFILL_ROWS_1 = power_rows(7, 1'b1);
  localparam logic [32*32-1:0]  UNFILL_ROWS_2 = power_rows(6, 1'b1);
  localparam logic [32*32-1:0]  UNFILL_ROWS_3 = power_rows(5, 1'b1);
  localparam logic [32*32-1:0]  UNFILL_ROWS_4 = power_rows(4, 1'b1);
  localparam logic [32*32-1:0]  UNFILL_ROWS_5 = power_rows(3, 1'b1);
  localparam logic [32*32-1:0]  UNFILL_ROWS_6 = power_rows(2, 1'b1);
  localparam logic [32*32-1:0]  UNFILL_ROWS_7 = power_rows(1, 1'b1);

  function automatic logic [31:0] multiply(logic [32*32-1:0] rows, logic [31:0] vector);
    logic [31:0] product;
    for (int row = 0; row < 32; row++) begin
      product[row] = ^(rows[row*32 +: 32] & vector);
    end
    return product;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: dword mask
  // ---------------------------------------------------------------------------

  logic [7:0]   crc_dwords;
  logic [255:0] masked_data;

  assign crc_dwords = beat_eop ? {1'b0, beat_dwen[7:1]} : 8'hFF;

  always_comb begin
    for (int dword = 0; dword < 8; dword++) begin
      masked_data[dword*32 +: 32] = beat_data[dword*32 +: 32] & {32{crc_dwords[dword]}};
    end
    // variant bits: Type bit 0 and EP
    masked_data[0]  = masked_data[0] | beat_sop;
    masked_data[22] = masked_data[22] | beat_sop;
  end

  logic                stage1_valid;
  logic                stage1_sop;
  logic                stage1_eop;
  logic [255:0]        stage1_data;
  logic [7:0]          stage1_position;
  logic [TAG_BITS-1:0] stage1_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_sop      <= beat_sop;
    stage1_eop      <= beat_eop;
    stage1_data     <= masked_data;
    stage1_position <= beat_dwen & ~{1'b0, beat_dwen[7:1]};
    stage1_tag      <= beat_tag;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: data term
  // ---------------------------------------------------------------------------

  logic                stage2_valid;
  logic                stage2_sop;
  logic                stage2_eop;
  logic [31:0]         stage2_term;
  logic [7:0]          stage2_position;
  logic [TAG_BITS-1:0] stage2_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_sop      <= stage1_sop;
    stage2_eop      <= stage1_eop;
    stage2_position <= stage1_position;
    stage2_tag      <= stage1_tag;
    for (int row = 0; row < 32; row++) begin
      stage2_term[row] <= ^(stage1_data & DATA_ROWS[row*256 +: 256]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: state fold
  // ---------------------------------------------------------------------------

  logic [31:0]         state;
  logic                stage3_valid;
  logic [7:0]          stage3_position;
  logic [TAG_BITS-1:0] stage3_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid && stage2_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      state <= (stage2_sop ? INITIAL_TERM : multiply(BEAT_ROWS, state)) ^ stage2_term;
    end
    stage3_position <= stage2_position;
    stage3_tag      <= stage2_tag;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: zero fill undone
  // ---------------------------------------------------------------------------

  logic [31:0] unfilled;

  always_comb begin
    unfilled = '0;
    if (stage3_position[0]) unfilled = unfilled | multiply(UNFILL_ROWS_0, state);
    if (stage3_position[1]) unfilled = unfilled | multiply(UNFILL_ROWS_1, state);
    if (stage3_position[2]) unfilled = unfilled | multiply(UNFILL_ROWS_2, state);
    if (stage3_position[3]) unfilled = unfilled | multiply(UNFILL_ROWS_3, state);
    if (stage3_position[4]) unfilled = unfilled | multiply(UNFILL_ROWS_4, state);
    if (stage3_position[5]) unfilled = unfilled | multiply(UNFILL_ROWS_5, state);
    if (stage3_position[6]) unfilled = unfilled | multiply(UNFILL_ROWS_6, state);
    if (stage3_position[7]) unfilled = unfilled | multiply(UNFILL_ROWS_7, state);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      crc_valid <= 1'b0;
    end else begin
      crc_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    crc     <= ~unfilled;
    crc_tag <= stage3_tag;
  end

endmodule
