// =============================================================================
// sram_fault_pkg.sv
// Bit-error injection into the register file models
// =============================================================================

package sram_fault_pkg;

  // armed injection
  string       target = "";
  int          word   = -1;
  logic [63:0] flip   = '0;
  int          count  = 0;
  int          hits   = 0;

  // Called by a macro model on every read. The model passes its own path, so
  // the bench can aim at one macro without naming anything inside the design.
  function automatic logic [63:0] flip_bits(string path, int address);
    logic [63:0] result;
    result = '0;
    if (count > 0 && target.len() > 0 && (word < 0 || word == address)) begin
      for (int start = 0; start + target.len() <= path.len(); start++) begin
        if (path.substr(start, start + target.len() - 1) == target) begin
          result = flip;
          count  = count - 1;
          hits   = hits + 1;
          break;
        end
      end
    end
    return result;
  endfunction

  // bench side
  function automatic void arm(string path_part, int address, logic [63:0] bits, int reads);
    target = path_part;
    word   = address;
    flip   = bits;
    count  = reads;
    hits   = 0;
  endfunction

  function automatic void disarm();
    count  = 0;
    target = "";
  endfunction

endpackage
