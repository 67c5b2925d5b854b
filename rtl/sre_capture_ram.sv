// Capture memory of one polarization, with its read register beside the macro.

module sre_capture_ram (
  input  logic         clk,

  // WRITE PORT
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  // READ PORT
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         read_load,      // one cycle after read_enable
  output logic [127:0] read_data
);

  logic         macro_enable;
  logic [7:0]   macro_address;
  logic [127:0] macro_data;

  // The sequencer never reads while a capture writes.
  assign macro_enable = write_enable | read_enable;
  assign macro_address = write_enable ? write_address : read_address;

  fakeram_256x128 u_macro (
    .rd_out  (macro_data),
    .addr_in (macro_address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (read_load)
      read_data <= macro_data;
  end

endmodule
