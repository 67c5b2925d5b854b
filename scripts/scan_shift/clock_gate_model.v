// Model of an ASAP7 ICG cell, written out once for each cell name in place of CELL_NAME.

module CELL_NAME (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // Enable latch, open while CLK is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

