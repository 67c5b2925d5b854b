// Sample port: beat registers and capture write control.

module sre_ingress (
  input  logic         clk,
  input  logic         data_clk,        // gated, runs on accepted beats
  input  logic         reset,

  // CONTROL
  input  logic         capture_open,
  input  logic         capture_close,
  output logic         capture_done,

  // SAMPLE PORT
  input  logic         s_valid,
  input  logic         s_first,
  input  logic [255:0] s_data,
  output logic         ready,           // s_ready before the reset gate

  // CAPTURE WRITE
  output logic         write_enable,
  output logic [7:0]   write_address,
  output logic [255:0] write_data,
  output logic         clock_enable
);

  logic       started;
  logic [7:0] next_word;
  logic       take;
  logic       keep;
  logic       last_word;

  // HANDSHAKE
  assign take = s_valid & ready;
  assign keep = take & (s_first | started);
  assign last_word = keep & ~s_first & (next_word == 8'd255);
  assign clock_enable = take | reset;

  // BEAT REGISTER
  always_ff @(posedge data_clk) begin
    write_data <= s_data;
  end

  // CAPTURE STATE
  // A beat with s_first always restarts at word 0, and beats before the first one are dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      started <= 1'b0;
      next_word <= 8'd0;
      write_enable <= 1'b0;
      write_address <= 8'd0;
      capture_done <= 1'b0;
    end else begin
      if (capture_open)
        ready <= 1'b1;
      else if (capture_close | last_word)
        ready <= 1'b0;

      if (capture_open | capture_close | last_word)
        started <= 1'b0;
      else if (take & s_first)
        started <= 1'b1;

      if (keep & s_first)
        next_word <= 8'd1;
      else if (keep)
        next_word <= next_word + 8'd1;

      if (keep & s_first)
        write_address <= 8'd0;
      else if (keep)
        write_address <= next_word;

      write_enable <= keep;
      capture_done <= write_enable & (write_address == 8'd255);
    end
  end

endmodule
