// =============================================================================
// reg_port.sv
// Register port request capture and crossing on cfg_clk
// =============================================================================

module reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_reset_n,
  input  logic        port_reset_n,

  // register port pins
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] reg_addr,     // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  // crossing to reg_file
  output logic        access_request,
  output logic        access_write,
  output logic [15:2] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RELEASE
  } state_t;

  state_t state;
  logic   acknowledge_seen;
  logic   ack_register;

  // ---------------------------------------------------------------------------
  // Acknowledge synchronizer
  // ---------------------------------------------------------------------------

  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (cfg_clk),
    .data_in  (access_acknowledge),
    .data_out (acknowledge_seen)
  );

  // ---------------------------------------------------------------------------
  // Four-phase handshake
  // ---------------------------------------------------------------------------

  // A new request starts only from IDLE with the acknowledge seen low, so the
  // held address and data never change while the core side may still sample
  // them. After cfg_reset_n the request level drops at once. If the core had
  // already seen it, the access has been done in full, and the core raises and
  // then drops its acknowledge on its own. That acknowledge is not passed on,
  // and IDLE waits for it to fall before the next request is taken. If the
  // core had not seen it, nothing happens on the core side.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      state          <= IDLE;
      access_request <= 1'b0;
      ack_register   <= 1'b0;
    end else begin
      ack_register <= 1'b0;
      case (state)
        IDLE: begin
          if (reg_req & !acknowledge_seen) begin
            access_request <= 1'b1;
            state          <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge_seen) begin
            access_request <= 1'b0;
            ack_register   <= 1'b1;
            state          <= RELEASE;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Held request and response data
  // ---------------------------------------------------------------------------

  // access_* is qualified by access_request, access_read_data and
  // access_error by the acknowledge level
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      reg_rdata <= '0;
      reg_err   <= 1'b0;
    end
    if (cfg_reset_n & (state == IDLE) & reg_req & !acknowledge_seen) begin
      access_write      <= reg_write;
      access_address    <= reg_addr[15:2];
      access_write_data <= reg_wdata;
    end
    if (cfg_reset_n & (state == WAIT) & acknowledge_seen) begin
      reg_rdata <= access_read_data;
      reg_err   <= access_error;
    end
  end

  assign reg_ack = ack_register & port_reset_n;

endmodule
