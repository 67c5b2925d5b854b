module sre_tb;

  import sre_tb_bench::*;

  sre_tb_if pins();

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // The design sees s_valid and res_ready through a nonblocking copy. Verilator does not converge on a
  // combinational path from one interface member to another, so a design whose s_ready or res_valid
  // followed them would stop the run before the bench could report it.
  logic s_valid_copy = 1'b0;
  logic res_ready_copy = 1'b0;

  always @(pins.s_valid)
    s_valid_copy <= pins.s_valid;

  always @(pins.res_ready)
    res_ready_copy <= pins.res_ready;

  sre dut (
    .clk(pins.clk),
    .rst_n(pins.rst_n),
    .csr_clk(pins.csr_clk),
    .csr_rst_n(pins.csr_rst_n),
    .s_valid(s_valid_copy),
    .s_first(pins.s_first),
    .s_data(pins.s_data),
    .s_ready(pins.s_ready),
    .res_valid(pins.res_valid),
    .res_last(pins.res_last),
    .res_data(pins.res_data),
    .res_ready(res_ready_copy),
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
