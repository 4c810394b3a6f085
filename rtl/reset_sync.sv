// =============================================================================
// reset_sync.sv
// Reset synchronizer, asserted and released on clk
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end

  // The raw pin reaches no register but stage1, so the domain's reset is
  // asserted and released on the second edge. The ports are forced idle by
  // the pin at once, outside this module. The pin must stay low across at
  // least two rising edges of clk.
  assign reset_out_n = scan_mode ? reset_in_n : stage2;

endmodule
