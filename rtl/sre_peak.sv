// Peak tracker: lag sum of each bin and the running maximum of a phase.

module sre_peak (
  input  logic         clk,             // gated with the power units
  input  logic         reset,

  // BIN
  input  logic [115:0] lag_power,       // lag k in bits 29k+28:29k
  input  logic         consider,        // the bin takes part in the peak
  input  logic         restart,         // first bin of the phase's last record
  input  logic         finish,          // last readout slot of the phase
  input  logic [7:0]   address,
  input  logic [23:0]  frequency,

  // PEAK
  output logic         done,
  output logic [7:0]   peak_address,
  output logic [23:0]  peak_frequency,
  output logic [30:0]  peak_power,
  output logic [115:0] peak_lag_power,
  output logic         busy
);

  // LAG SUM
  logic [30:0]  bin_power;
  logic [115:0] bin_lag_power;
  logic [7:0]   bin_address;
  logic [23:0]  bin_frequency;
  logic         bin_consider;
  logic         bin_restart;
  logic         bin_finish;

  always_ff @(posedge clk) begin
    bin_power <= 31'(lag_power[28:0]) + 31'(lag_power[57:29]) + 31'(lag_power[86:58]) + 31'(lag_power[115:87]);
    bin_lag_power <= lag_power;
    bin_address <= address;
    bin_frequency <= frequency;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bin_consider <= 1'b0;
      bin_restart <= 1'b0;
      bin_finish <= 1'b0;
    end else begin
      bin_consider <= consider;
      bin_restart <= restart;
      bin_finish <= finish;
    end
  end

  // RUNNING MAXIMUM
  // Bins arrive in increasing index, so a strict comparison leaves a tie with the lowest index.
  always_ff @(posedge clk) begin
    if (bin_consider & (bin_restart | (bin_power > peak_power))) begin
      peak_power <= bin_power;
      peak_lag_power <= bin_lag_power;
      peak_address <= bin_address;
      peak_frequency <= bin_frequency;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      done <= 1'b0;
    else
      done <= bin_finish;
  end

  assign busy = bin_consider | bin_finish | done;

endmodule
