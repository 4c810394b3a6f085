// =============================================================================
// secded_encode.sv
// Extended Hamming (64,57) encoder
// =============================================================================

module secded_encode (
  input  logic [56:0] data,
  output logic [63:0] code
);

  // ---------------------------------------------------------------------------
  // Code layout
  // ---------------------------------------------------------------------------

  // Bit p-1 of the code word holds Hamming position p (1 to 63). Positions
  // 1, 2, 4, 8, 16 and 32 hold the check bits, the other 57 hold the data in
  // ascending order. Bit 63 is the overall parity.
  function automatic logic [63:0] data_positions();
    logic [63:0] positions;
    positions = '0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[position - 1] = 1'b1;
      end
    end
    return positions;
  endfunction

  // data bits covered by one check bit
  function automatic logic [56:0] check_mask(logic [2:0] check);
    logic [56:0] mask;
    logic [5:0]  bits;
    int          index;
    mask  = '0;
    index = 0;
    for (int position = 1; position < 64; position++) begin
      bits = position[5:0];
      if ((position & (position - 1)) != 0) begin
        mask[index] = bits[check];
        index++;
      end
    end
    return mask;
  endfunction

  // the overall parity covers each data bit once plus once per check bit
  function automatic logic [56:0] overall_mask();
    logic [56:0] mask;
    int          index;
    mask  = '0;
    index = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[index] = ~^position[5:0];
        index++;
      end
    end
    return mask;
  endfunction

  localparam logic [63:0] DATA_POSITIONS = data_positions();
  localparam logic [56:0] OVERALL_MASK   = overall_mask();

  // ---------------------------------------------------------------------------
  // Encode
  // ---------------------------------------------------------------------------

  always_comb begin
    int index;
    code  = '0;
    index = 0;
    for (int bit_index = 0; bit_index < 63; bit_index++) begin
      if (DATA_POSITIONS[bit_index]) begin
        code[bit_index] = data[index];
        index++;
      end
    end
    for (int check = 0; check < 6; check++) begin
      code[(1 << check) - 1] = ^(data & check_mask(3'(check)));
    end
    code[63] = ^(data & OVERALL_MASK);
  end

endmodule
