// =============================================================================
// mmio_skid.sv
// Two-entry skid buffer with registered ready
// =============================================================================

module mmio_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready_register;

  logic             accept;
  logic             advance;

  assign accept    = in_valid & ready_register;
  assign advance   = !main_valid | out_ready;

  assign in_ready  = ready_register;
  assign out_valid = main_valid;
  // data held at 0 while empty, so no output is unknown after reset
  assign out_data  = main_valid ? main_data : '0;

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  // ready is low through reset, so nothing is taken before the first edge out of it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid     <= 1'b0;
      skid_valid     <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      if (advance) begin
        main_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
      ready_register <= advance | !(skid_valid | accept);
    end
  end

  // ---------------------------------------------------------------------------
  // Data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (advance) begin
      main_data <= skid_valid ? skid_data : in_data;
    end
    if (ready_register) begin
      skid_data <= in_data;
    end
  end

endmodule
