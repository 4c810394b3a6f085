// =============================================================================
// tb_reg_master.sv
// Register port master on the configuration clock
// =============================================================================

module tb_reg_master (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  import pcie_tb_pkg::*;

  bit     ack_seen;
  bit     request_open;
  int     edges_out_of_reset;
  longint accesses;
  longint edge_count;
  longint last_ack_edge;

  initial begin
    reg_req   = 0;
    reg_write = 0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // acknowledge rules
  always @(posedge cfg_clk) begin
    edge_count++;
    if (!cfg_rst_n) begin
      edges_out_of_reset = 0;
      if (reg_ack) fail("reg_ack high while cfg_rst_n is asserted");
    end else begin
      if (edges_out_of_reset < 1000) edges_out_of_reset++;
      if (reg_ack && edges_out_of_reset <= 2) fail($sformatf("reg_ack on edge %0d after cfg_rst_n was released", edges_out_of_reset));
      if (reg_ack && ack_seen) fail("reg_ack high for two cfg_clk cycles");
      if (reg_ack && !request_open) begin
        fail($sformatf("reg_ack with no request open (reg_req %0b, previous reg_ack %0d cfg_clk edges earlier, address 0x%04h)",
                       reg_req, edge_count - last_ack_edge, reg_addr));
      end
      if (reg_ack) last_ack_edge = edge_count;
    end
    ack_seen = reg_ack;
  end

  // One access. An access cut off by cfg_rst_n returns acked = 0. Inputs
  // change on the falling edge, because a nonblocking assignment from a
  // suspended task can land before other processes sample the rising edge.
  task automatic access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit err, output bit acked, input int limit = 2000);
    int waited;
    @(negedge cfg_clk);
    reg_req      = 1;
    reg_write    = write;
    reg_addr     = address;
    reg_wdata    = wdata;
    request_open = 1;
    acked   = 0;
    waited  = 0;
    rdata   = '0;
    err     = 0;
    while (!acked) begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) break;
      if (reg_ack) begin
        acked = 1;
        rdata = reg_rdata;
        err   = reg_err;
      end else if (++waited > limit) begin
        fail($sformatf("register %s at 0x%04h not acknowledged in %0d cfg_clk cycles", write ? "write" : "read", address, limit));
      end
    end
    @(negedge cfg_clk);
    reg_req      = 0;
    request_open = 0;
    accesses++;
  endtask

  // accesses queued by the test sequence
  initial begin
    forever begin
      @(posedge cfg_clk);
      if (reg_requests.size() > 0) begin
        RegAccess request;
        request = reg_requests.pop_front();
        access(request.write, request.address, request.wdata, request.rdata, request.err, request.acked);
        request.done = 1;
      end
    end
  end

endmodule
