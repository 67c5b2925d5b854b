interface sre_tb_if;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic csr_clk = 1'b0;
  logic csr_rst_n = 1'b0;
  logic s_valid = 1'b0;
  logic s_first = 1'b0;
  logic [255:0] s_data = '0;
  logic s_ready;
  logic res_valid;
  logic res_last;
  logic [63:0] res_data;
  logic res_ready = 1'b0;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;

  // bench phase markers
  logic core_drive_strobe = 1'b0;
  logic core_sample_strobe = 1'b0;
  logic csr_drive_strobe = 1'b0;
  logic csr_sample_strobe = 1'b0;
endinterface
