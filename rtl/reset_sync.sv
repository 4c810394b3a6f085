// =============================================================================
// reset_sync.sv
// Reset synchronizer, asserted asynchronously, released on clk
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

  // The scan flops of the kit have no asynchronous reset, so the raw pin is
  // ANDed in to assert the reset at once. stage1 is ANDed in as well: a pin
  // pulse that spans one edge clears stage1 but not yet stage2, and the
  // output must not rise before the release has passed both flops. The pin
  // must stay low across at least one rising edge of clk.
  assign reset_out_n = scan_mode ? reset_in_n : (reset_in_n && stage1 && stage2);

endmodule
