// Shift testbench for the stitched netlist: flushes every scan chain and measures its length and polarity.

`timescale 1ns / 1ps

module sre_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_BITS = 2048;       // longest pattern, so chains up to MAX_BITS - 64 can be measured
  localparam int MIN_COMPARED = 64;     // bits of a chain's output that must match its input
  localparam real PERIOD_NS = 10.0;     // tester clock, 100 MHz

  // PORTS
  logic         tester_clk = 1'b0;
  logic         rst_n = 1'b1;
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
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Both clock pins carry the tester clock in shift mode.
  sre dut (
    .clk       (tester_clk),
    .rst_n     (rst_n),
    .csr_clk   (tester_clk),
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

  always #(PERIOD_NS / 2) tester_clk = ~tester_clk;

  // EXPECTED CHAINS
  int expected_length [CHAINS];
  int expected_inverting [CHAINS];
  int total_bits;

  initial begin
    int longest;
    int length;
    int inverting;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)
          || !$value$plusargs($sformatf("inverting%0d=%%d", chain), inverting)) begin
        $display("SCAN SHIFT FAIL: no expected length or polarity for chain %0d", chain);
        $finish;
      end
      expected_length[chain] = length;
      expected_inverting[chain] = inverting;
      if (length > longest)
        longest = length;
    end
    total_bits = longest + 256;
    if (total_bits > MAX_BITS) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops are longer than the testbench measures", longest);
      $finish;
    end
  end

  // PATTERN
  // Each chain gets a walking one at its own offset and then random bits of
  // its own, so neither another chain's data nor a copy shifted by one bit
  // can pass for a chain's output.
  bit pattern [CHAINS][MAX_BITS];
  bit observed [CHAINS][MAX_BITS];

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
        if (bit_index < 2 * CHAINS)
          pattern[chain][bit_index] = (bit_index % CHAINS) == chain;
        else
          pattern[chain][bit_index] = 1'($urandom);
      end
    end
  end

  // SHIFT
  // Inputs change and outputs are sampled on the falling edge, half a period
  // away from the capturing edge. Bit t enters at rising edge t + 1, so a chain
  // of n flops shows it before rising edge t + n + 1.
  int unknown_outputs = 0;

  initial begin
    @(negedge tester_clk);
    for (int cycle = 0; cycle < total_bits; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if ($isunknown(scan_out[chain]) && cycle >= expected_length[chain])
          unknown_outputs++;
        scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge tester_clk);
    end
    measure();
    $finish;
  end

  // MEASUREMENT
  // A chain's length is the delay at which its output repeats its input,
  // directly or inverted, over every bit from then on.
  function automatic bit repeats_input(int chain, int delay, bit inverted);
    for (int cycle = delay; cycle < total_bits; cycle++) begin
      if (observed[chain][cycle] != (pattern[chain][cycle - delay] ^ inverted))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic measure();
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      int length;
      int inverting;
      string verdict;
      found = 0;
      length = -1;
      inverting = 0;
      for (int delay = 1; delay <= total_bits - MIN_COMPARED; delay++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (repeats_input(chain, delay, 1'(inverted))) begin
            found++;
            length = delay;
            inverting = inverted;
          end
        end
      end
      if (found == 1 && length == expected_length[chain] && inverting == expected_inverting[chain])
        verdict = "pass";
      else begin
        verdict = "FAIL";
        failures++;
      end
      if (found == 0)
        $display("chain %2d  pattern not seen at scan_out[%0d]  (expected %4d, %0d)  %s", chain, chain,
                 expected_length[chain], expected_inverting[chain], verdict);
      else if (found > 1)
        $display("chain %2d  pattern seen at %0d delays  (expected %4d, %0d)  %s", chain, found,
                 expected_length[chain], expected_inverting[chain], verdict);
      else
        $display("chain %2d  %4d flops, inverting %0d  (expected %4d, %0d)  %s", chain, length, inverting,
                 expected_length[chain], expected_inverting[chain], verdict);
    end
    if (unknown_outputs > 0)
      $display("%0d scan_out samples were unknown after their chain was full", unknown_outputs);
    if (failures == 0 && unknown_outputs == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d bits shifted", CHAINS, total_bits);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains wrong, %0d unknown outputs", failures, CHAINS, unknown_outputs);
  endtask

endmodule
