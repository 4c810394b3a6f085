// =============================================================================
// icg_model.sv
// Four-state model of the ASAP7 clock gate cell
// =============================================================================

module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // transparent while CLK is low
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latched = ENA | SE;
    end else if (CLK !== 1'b1) begin
      enable_latched = (enable_latched === (ENA | SE)) ? enable_latched : 1'bx;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
