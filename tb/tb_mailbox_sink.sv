// =============================================================================
// tb_mailbox_sink.sv
// Safety island model on the mailbox port
// =============================================================================

module tb_mailbox_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbx_valid,
  output logic        mbx_ready,
  input  logic [63:0] mbx_data
);

  import pcie_tb_pkg::*;

  bit          stalled;
  logic [63:0] held_data;

  initial mbx_ready = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      stalled = 0;
    end else begin
      if (stalled && !mbx_valid) fail("mbx_valid dropped before mbx_ready");
      if (stalled && mbx_valid && mbx_data != held_data) begin
        fail($sformatf("mbx_data changed from 0x%016h to 0x%016h while waiting for mbx_ready", held_data, mbx_data));
      end
      if (mbx_valid && mbx_ready) on_message_accept(mbx_data);
      else if (mbx_valid) on_message_offer(mbx_data);
      stalled   = mbx_valid && !mbx_ready;
      held_data = mbx_data;
    end
    mbx_ready <= !mbx_hold && (int'($urandom_range(99)) < mbx_ready_percent);
  end

endmodule
