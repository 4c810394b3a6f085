// =============================================================================
// rx_port.sv
// Receive stream port registers and credit returns
// =============================================================================

module rx_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,

  // receive stream pins
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [7:0]   rx_dwen,
  output logic         rx_credit_p,
  output logic         rx_credit_np,
  output logic         rx_credit_cpl,

  // beats to rx_parse
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic [7:0]   beat_dwen,
  input  logic         beat_ready,
  input  logic         first_beat_hold,

  // credit pulses from the units
  input  logic [2:0]   credit_posted_returns,
  input  logic [1:0]   credit_nonposted_returns,
  input  logic [1:0]   credit_completion_returns
);

  // ---------------------------------------------------------------------------
  // Port register and skid buffer
  // ---------------------------------------------------------------------------

  logic         ready_register;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_sop;
  logic         skid_eop;
  logic [7:0]   skid_dwen;

  logic take;
  logic drain;
  logic pin_in_packet;
  logic pin_in_packet_next;

  assign take  = rx_valid && ready_register;
  assign drain = beat_valid && beat_ready;

  // While rx_parse asks for it, rx_ready falls at the next TLP boundary at
  // the pins, so no first beat is taken there.
  assign pin_in_packet_next = take ? !rx_eop : pin_in_packet;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid     <= 1'b0;
      skid_valid     <= 1'b0;
      ready_register <= 1'b0;
      pin_in_packet  <= 1'b0;
    end else begin
      pin_in_packet  <= pin_in_packet_next;
      if (skid_valid) begin
        if (drain) begin
          skid_valid <= 1'b0;
        end
      end else if (take) begin
        if (beat_valid && !drain) begin
          skid_valid <= 1'b1;
        end else begin
          beat_valid <= 1'b1;
        end
      end else if (drain) begin
        beat_valid <= 1'b0;
      end
      ready_register <= !(skid_valid ? !drain : (take && beat_valid && !drain))
                        && !(first_beat_hold && !pin_in_packet_next);
    end
  end

  // a beat refused by rx_parse moves to the skid register, the next one waits on the pins
  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (drain) begin
        beat_data <= skid_data;
        beat_sop  <= skid_sop;
        beat_eop  <= skid_eop;
        beat_dwen <= skid_dwen;
      end
    end else if (take) begin
      if (beat_valid && !drain) begin
        skid_data <= rx_data;
        skid_sop  <= rx_sop;
        skid_eop  <= rx_eop;
        skid_dwen <= rx_dwen;
      end else begin
        beat_data <= rx_data;
        beat_sop  <= rx_sop;
        beat_eop  <= rx_eop;
        beat_dwen <= rx_dwen;
      end
    end
  end

  assign rx_ready = ready_register && port_reset_n;

  // ---------------------------------------------------------------------------
  // Credit returns
  // ---------------------------------------------------------------------------

  // Several units may return credits of one class in the same cycle. They are
  // counted and leave as at most one pulse a cycle per class.
  logic [5:0] posted_pending;
  logic [5:0] nonposted_pending;
  logic [5:0] completion_pending;
  logic [5:0] posted_total;
  logic [5:0] nonposted_total;
  logic [5:0] completion_total;
  logic       posted_pulse;
  logic       nonposted_pulse;
  logic       completion_pulse;

  assign posted_total     = posted_pending + 6'(credit_posted_returns[0]) + 6'(credit_posted_returns[1])
                            + 6'(credit_posted_returns[2]);
  assign nonposted_total  = nonposted_pending + 6'(credit_nonposted_returns[0]) + 6'(credit_nonposted_returns[1]);
  assign completion_total = completion_pending + 6'(credit_completion_returns[0])
                            + 6'(credit_completion_returns[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      posted_pending     <= '0;
      nonposted_pending  <= '0;
      completion_pending <= '0;
      posted_pulse       <= 1'b0;
      nonposted_pulse    <= 1'b0;
      completion_pulse   <= 1'b0;
    end else begin
      posted_pulse       <= posted_total != '0;
      nonposted_pulse    <= nonposted_total != '0;
      completion_pulse   <= completion_total != '0;
      posted_pending     <= posted_total - 6'(posted_total != '0);
      nonposted_pending  <= nonposted_total - 6'(nonposted_total != '0);
      completion_pending <= completion_total - 6'(completion_total != '0);
    end
  end

  assign rx_credit_p   = posted_pulse && port_reset_n;
  assign rx_credit_np  = nonposted_pulse && port_reset_n;
  assign rx_credit_cpl = completion_pulse && port_reset_n;

endmodule
