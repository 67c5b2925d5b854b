// Reset synchronizer giving an active-high synchronous reset.

module sre_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic reset_n_sync;

  // No ASAP7 scan flop has an asynchronous reset, so the pin is sampled like any other level.
  sre_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .data_in  (reset_n_in),
    .data_out (reset_n_sync)
  );

  assign reset_out = ~reset_n_sync;

endmodule
