// =============================================================================
// secded_decode.sv
// Extended Hamming (64,57) decoder and corrector
// =============================================================================

module secded_decode (
  input  logic [63:0] code,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // ---------------------------------------------------------------------------
  // Code layout
  // ---------------------------------------------------------------------------

  // code bits covered by one syndrome bit
  function automatic logic [62:0] syndrome_mask(logic [2:0] check);
    logic [62:0] mask;
    logic [5:0]  bits;
    for (int position = 1; position < 64; position++) begin
      bits = position[5:0];
      mask[position - 1] = bits[check];
    end
    return mask;
  endfunction

  // ---------------------------------------------------------------------------
  // Syndrome
  // ---------------------------------------------------------------------------

  logic [5:0] syndrome;
  logic       parity_error;

  always_comb begin
    for (int check = 0; check < 6; check++) begin
      syndrome[check] = ^(code[62:0] & syndrome_mask(3'(check)));
    end
  end

  assign parity_error = ^code;

  // ---------------------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------------------

  // A single error always flips the overall parity. A syndrome of 0 with a
  // parity error points at the overall parity bit itself.
  always_comb begin
    int index;
    index = 0;
    data  = '0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[index] = code[position - 1] ^ (parity_error && syndrome == position[5:0]);
        index++;
      end
    end
  end

  assign corrected     = parity_error;
  assign uncorrectable = !parity_error && syndrome != 6'd0;

endmodule
