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
  // ANDed in to assert the reset at once. Only stage2 joins it: stage1 is a
  // synchronizer's first stage and feeds nothing but stage2. A pin pulse
  // that spans one edge alone clears stage1 but not stage2, so the pin must
  // stay low across at least two rising edges of clk; the output then rises
  // on the second edge after the pin's release.
  assign reset_out_n = scan_mode ? reset_in_n : (reset_in_n && stage2);

endmodule
