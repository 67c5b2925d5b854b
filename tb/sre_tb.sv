module sre_tb;

  import sre_tb_bench::*;

  sre_tb_if pins();

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  sre dut (
    .clk(pins.clk),
    .rst_n(pins.rst_n),
    .csr_clk(pins.csr_clk),
    .csr_rst_n(pins.csr_rst_n),
    .s_valid(pins.s_valid),
    .s_first(pins.s_first),
    .s_data(pins.s_data),
    .s_ready(pins.s_ready),
    .res_valid(pins.res_valid),
    .res_last(pins.res_last),
    .res_data(pins.res_data),
    .res_ready(pins.res_ready),
    .csr_req(pins.csr_req),
    .csr_we(pins.csr_we),
    .csr_addr(pins.csr_addr),
    .csr_wdata(pins.csr_wdata),
    .csr_ack(pins.csr_ack),
    .csr_rdata(pins.csr_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  real period_ns = 0.8888;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      pins.clk = ~pins.clk;
    end
  end

  // The odd offset keeps the register-port edges from locking to one phase of clk.
  initial begin
    #1.37;
    forever begin
      #2.0;
      pins.csr_clk = ~pins.csr_clk;
    end
  end

  // TEST
  bench environment;

  initial begin
    environment = new(pins);
    environment.run();
  end

endmodule
