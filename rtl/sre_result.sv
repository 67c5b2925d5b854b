// Result port: four-beat message on the result bus and the holding registers for the register port.

module sre_result (
  input  logic         clk,
  input  logic         hold_clk,        // gated, runs only when a result is held
  input  logic         reset,

  // RESULT
  input  logic         message_start,
  input  logic [23:0]  frequency,
  input  logic [7:0]   coarse_index,
  input  logic [3:0]   zoom1_index,
  input  logic [3:0]   zoom2_index,
  input  logic [30:0]  power,
  input  logic [115:0] lag_power,       // lag k in bits 29k+28:29k

  // RESULT BUS
  input  logic         res_ready,
  output logic         valid,           // res_valid before the reset gate
  output logic         res_last,
  output logic [63:0]  res_data,

  // HOLDING REGISTERS
  output logic [23:0]  hold_freq,
  output logic [7:0]   hold_coarse,
  output logic [3:0]   hold_zoom1,
  output logic [3:0]   hold_zoom2,
  output logic [30:0]  hold_power,
  output logic [115:0] hold_lag_power
);

  // BEATS
  logic [63:0] beat_word [4];

  assign beat_word[0] = {2'd0, 22'd0, zoom2_index, zoom1_index, coarse_index, frequency};
  assign beat_word[1] = {2'd1, 31'd0, power};
  assign beat_word[2] = {2'd2, 1'b0, lag_power[57:29], 3'd0, lag_power[28:0]};
  assign beat_word[3] = {2'd3, 1'b0, lag_power[115:87], 3'd0, lag_power[86:58]};

  // MESSAGE
  // The sources stay unchanged until the last beat is taken, because no search starts before then.
  logic [1:0] beat;
  logic [1:0] next_beat;
  logic       transfer;

  assign transfer = valid & res_ready;
  assign next_beat = beat + 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      beat <= 2'd0;
      res_last <= 1'b0;
      res_data <= 64'd0;
    end else if (message_start) begin
      valid <= 1'b1;
      beat <= 2'd0;
      res_last <= 1'b0;
      res_data <= beat_word[0];
    end else if (transfer) begin
      if (res_last) begin
        valid <= 1'b0;
      end else begin
        beat <= next_beat;
        res_last <= (next_beat == 2'd3);
        res_data <= beat_word[next_beat];
      end
    end
  end

  // HOLDING REGISTERS
  // Not reset, and loaded only while the done handshake is idle, so the register port copies a whole result.
  always_ff @(posedge hold_clk) begin
    hold_freq <= frequency;
    hold_coarse <= coarse_index;
    hold_zoom1 <= zoom1_index;
    hold_zoom2 <= zoom2_index;
    hold_power <= power;
    hold_lag_power <= lag_power;
  end

endmodule
