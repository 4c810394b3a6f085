// =============================================================================
// ecrc_check.sv
// ECRC check of the receive stream
// =============================================================================

module ecrc_check (
  input  logic         clk,
  input  logic         reset_n,

  // beats as taken from the receive port
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [7:0]   beat_dwen,

  // one result per TLP, three edges after its last beat
  output logic         result_valid,
  output logic         result_pass
);

  // ---------------------------------------------------------------------------
  // CRC-32 matrices
  // ---------------------------------------------------------------------------

  // The reflected CRC register takes beat bit 0 first. Every beat is folded
  // as 8 dwords. The last beat keeps only the dwords ahead of its ECRC dword
  // and fills the rest with zeros, so the register ends M^(32m) times the true
  // CRC, with m the count of zero-filled dwords. The expected value is
  // multiplied by the same power instead, which keeps the 256-bit data term
  // independent of the dword count.
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  function automatic logic [31:0] shift_zero(logic [31:0] state);
    return (state >> 1) ^ (state[0] ? POLYNOMIAL : 32'd0);
  endfunction

  // row i of the data term, bit j for beat bit j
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

  // rows of M^(32*dwords), 32 x 32
  function automatic logic [32*32-1:0] power_rows(int dwords);
    logic [32*32-1:0] rows;
    logic [31:0]      column;
    rows = '0;
    for (int source = 0; source < 32; source++) begin
      column = 32'd1 << source;
      for (int step = 0; step < 32 * dwords; step++) begin
        column = shift_zero(column);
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

  localparam logic [32*256-1:0] DATA_ROWS   = data_rows();
  localparam logic [32*32-1:0]  BEAT_ROWS   = power_rows(8);
  localparam logic [31:0]       INITIAL_TERM = power_initial();

  // expected value of an ECRC in dword p, multiplied by M^(32(8-p))
  localparam logic [32*32-1:0]  EXPECTED_ROWS_0 = power_rows(8);
  localparam logic [32*32-1:0]  EXPECTED_ROWS_1 = power_rows(7);
  localparam logic [32*32-1:0]  EXPECTED_ROWS_2 = power_rows(6);
  localparam logic [32*32-1:0]  EXPECTED_ROWS_3 = power_rows(5);
  localparam logic [32*32-1:0]  EXPECTED_ROWS_4 = power_rows(4);
  localparam logic [32*32-1:0]  EXPECTED_ROWS_5 = power_rows(3);
  localparam logic [32*32-1:0]  EXPECTED_ROWS_6 = power_rows(2);
  localparam logic [32*32-1:0]  EXPECTED_ROWS_7 = power_rows(1);

  function automatic logic [31:0] multiply(logic [32*32-1:0] rows, logic [31:0] vector);
    logic [31:0] product;
    for (int row = 0; row < 32; row++) begin
      product[row] = ^(rows[row*32 +: 32] & vector);
    end
    return product;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: dword mask and ECRC dword
  // ---------------------------------------------------------------------------

  logic [7:0]   crc_dwords;
  logic [7:0]   ecrc_position;
  logic [31:0]  ecrc_dword;
  logic [255:0] masked_data;
  logic         td_hold;
  logic         td_current;

  // the ECRC is the last valid dword of the last beat
  assign crc_dwords    = beat_eop ? {1'b0, beat_dwen[7:1]} : 8'hFF;
  assign ecrc_position = beat_dwen & ~{1'b0, beat_dwen[7:1]};
  assign td_current    = beat_sop ? beat_data[23] : td_hold;

  always_comb begin
    ecrc_dword = '0;
    for (int dword = 0; dword < 8; dword++) begin
      masked_data[dword*32 +: 32] = beat_data[dword*32 +: 32] & {32{crc_dwords[dword]}};
      ecrc_dword = ecrc_dword | (beat_data[dword*32 +: 32] & {32{ecrc_position[dword]}});
    end
    // variant bits: Type bit 0 and EP
    masked_data[0]  = masked_data[0] | beat_sop;
    masked_data[22] = masked_data[22] | beat_sop;
  end

  logic         stage1_valid;
  logic         stage1_sop;
  logic         stage1_eop;
  logic         stage1_td;
  logic [255:0] stage1_data;
  logic [31:0]  stage1_expected;
  logic [7:0]   stage1_position;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      td_hold      <= 1'b0;
    end else begin
      stage1_valid <= beat_valid;
      if (beat_valid) begin
        td_hold <= td_current;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage1_sop      <= beat_sop;
    stage1_eop      <= beat_eop;
    stage1_td       <= td_current;
    stage1_data     <= masked_data;
    stage1_expected <= ~ecrc_dword;
    stage1_position <= ecrc_position;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: data term and expected term
  // ---------------------------------------------------------------------------

  logic [31:0] data_term;
  logic [31:0] expected_term;

  always_comb begin
    for (int row = 0; row < 32; row++) begin
      data_term[row] = ^(stage1_data & DATA_ROWS[row*256 +: 256]);
    end
  end

  always_comb begin
    expected_term = '0;
    if (stage1_position[0]) expected_term = expected_term | multiply(EXPECTED_ROWS_0, stage1_expected);
    if (stage1_position[1]) expected_term = expected_term | multiply(EXPECTED_ROWS_1, stage1_expected);
    if (stage1_position[2]) expected_term = expected_term | multiply(EXPECTED_ROWS_2, stage1_expected);
    if (stage1_position[3]) expected_term = expected_term | multiply(EXPECTED_ROWS_3, stage1_expected);
    if (stage1_position[4]) expected_term = expected_term | multiply(EXPECTED_ROWS_4, stage1_expected);
    if (stage1_position[5]) expected_term = expected_term | multiply(EXPECTED_ROWS_5, stage1_expected);
    if (stage1_position[6]) expected_term = expected_term | multiply(EXPECTED_ROWS_6, stage1_expected);
    if (stage1_position[7]) expected_term = expected_term | multiply(EXPECTED_ROWS_7, stage1_expected);
  end

  logic        stage2_valid;
  logic        stage2_sop;
  logic        stage2_eop;
  logic        stage2_td;
  logic [31:0] stage2_term;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_sop  <= stage1_sop;
    stage2_eop  <= stage1_eop;
    stage2_td   <= stage1_td;
    stage2_term <= data_term ^ (stage1_eop ? expected_term : 32'd0);
  end

  // ---------------------------------------------------------------------------
  // Stage 3: state fold and compare
  // ---------------------------------------------------------------------------

  logic [31:0] state;
  logic [31:0] state_next;

  assign state_next = (stage2_sop ? INITIAL_TERM : multiply(BEAT_ROWS, state)) ^ stage2_term;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage2_valid && stage2_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      state <= state_next;
    end
    result_pass <= state_next == 32'd0 && stage2_td;
  end

endmodule
