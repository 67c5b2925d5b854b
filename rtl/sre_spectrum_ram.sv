// Spectrum memory of one lag, with its read register beside the macro.

module sre_spectrum_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic        read_load,      // one cycle after a read
  output logic [31:0] read_data
);

  logic [31:0] macro_data;

  fakeram7_256x32 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (read_load)
      read_data <= macro_data;
  end

endmodule
