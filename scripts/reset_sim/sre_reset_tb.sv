// Four-state reset testbench: both resets from an unknown state, then idle, with every output watched for X and Z.

`timescale 1ns / 1ps

module sre_reset_tb;

  localparam real CLK_PERIOD_NS = 0.8888;
  localparam real CSR_PERIOD_NS = 4.0;
  localparam int RESET_CSR_CYCLES = 16;   // both pins held low this long
  localparam int IDLE_CSR_CYCLES = 300;   // watched after release, about 1,350 core cycles

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         csr_clk = 1'b0;
  logic         csr_rst_n = 1'b1;
  logic         s_valid = 1'b0;
  logic         s_first = 1'b0;
  logic [255:0] s_data = '0;
  logic         s_ready;
  logic         res_valid;
  logic         res_last;
  logic [63:0]  res_data;
  logic         res_ready = 1'b0;
  logic         csr_req = 1'b0;
  logic         csr_we = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  sre dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .csr_clk   (csr_clk),
    .csr_rst_n (csr_rst_n),
    .s_valid   (s_valid),
    .s_first   (s_first),
    .s_data    (s_data),
    .s_ready   (s_ready),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_data  (res_data),
    .res_ready (res_ready),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  // The register-port clock starts 0.3 ns late, so no edge of one clock
  // meets an edge of the other early in the run.
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #0.3;
    forever #(CSR_PERIOD_NS / 2) csr_clk = ~csr_clk;
  end

  // EDGES SINCE EACH RESET PIN FELL
  // A reset takes effect at the second rising edge after its pin falls. The
  // gated outputs must be known from then on, and the registered outputs from
  // the next edge, when their registers take the reset value.
  int core_edges = 0;
  int csr_edges = 0;
  bit core_reset_seen = 1'b0;
  bit csr_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_reset_seen && core_edges < 3)
      core_edges <= core_edges + 1;
  end

  always @(posedge csr_clk) begin
    if (csr_reset_seen && csr_edges < 3)
      csr_edges <= csr_edges + 1;
  end

  // OUTPUT CHECK
  int samples = 0;
  int unknown_samples = 0;

  task automatic check_known(string name, logic [63:0] value, bit armed);
    if (armed) begin
      samples++;
      if ($isunknown(value)) begin
        unknown_samples++;
        if (unknown_samples <= 20)
          $display("%0.3f ns  %s is %0h", $realtime, name, value);
      end
    end
  endtask

  always @(negedge clk or negedge csr_clk) begin
    check_known("s_ready", 64'(s_ready), core_edges >= 2);
    check_known("res_valid", 64'(res_valid), core_edges >= 2);
    check_known("res_last", 64'(res_last), core_edges >= 3);
    check_known("res_data", res_data, core_edges >= 3);
    check_known("csr_ack", 64'(csr_ack), csr_edges >= 2);
    check_known("csr_rdata", 64'(csr_rdata), csr_edges >= 3);
    check_known("scan_out", 64'(scan_out), core_edges >= 3 && csr_edges >= 3);
  end

  // SEQUENCE
  // The pins fall and rise between clock edges and at different times, as
  // asynchronous resets do.
  initial begin
    repeat (4) @(posedge csr_clk);
    #1.1;
    $display("before reset: s_ready %b res_valid %b res_last %b csr_ack %b, res_data %0s, csr_rdata %0s",
             s_ready, res_valid, res_last, csr_ack, $isunknown(res_data) ? "unknown" : "known",
             $isunknown(csr_rdata) ? "unknown" : "known");
    rst_n = 1'b0;
    core_reset_seen = 1'b1;
    #1.7;
    csr_rst_n = 1'b0;
    csr_reset_seen = 1'b1;

    repeat (RESET_CSR_CYCLES) @(posedge csr_clk);
    #0.9;
    csr_rst_n = 1'b1;
    #2.3;
    rst_n = 1'b1;

    repeat (IDLE_CSR_CYCLES) @(posedge csr_clk);
    #1.0;
    if (samples == 0)
      $display("RESET SIM FAIL: no output was checked");
    else if (unknown_samples == 0)
      $display("RESET SIM PASS: %0d output samples known after reset", samples);
    else
      $display("RESET SIM FAIL: %0d of %0d output samples unknown after reset", unknown_samples, samples);
    $finish;
  end

endmodule
