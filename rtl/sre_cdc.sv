// Synchronizers for the handshake and status levels between clk and csr_clk.

module sre_cdc (
  // CORE SIDE
  input  logic clk,
  input  logic start_req,
  input  logic abort_req,
  input  logic done_ack,
  output logic start_req_core,
  output logic abort_req_core,
  output logic done_ack_core,

  // REGISTER PORT SIDE
  input  logic csr_clk,
  input  logic start_ack,
  input  logic abort_ack,
  input  logic busy,
  input  logic core_reset,
  input  logic done_req,
  output logic start_ack_csr,
  output logic abort_ack_csr,
  output logic busy_csr,
  output logic core_reset_csr,
  output logic done_req_csr
);

  // INTO THE CORE
  sre_sync u_start_req (
    .clk      (clk),
    .data_in  (start_req),
    .data_out (start_req_core)
  );

  sre_sync u_abort_req (
    .clk      (clk),
    .data_in  (abort_req),
    .data_out (abort_req_core)
  );

  sre_sync u_done_ack (
    .clk      (clk),
    .data_in  (done_ack),
    .data_out (done_ack_core)
  );

  // INTO THE REGISTER PORT
  sre_sync u_start_ack (
    .clk      (csr_clk),
    .data_in  (start_ack),
    .data_out (start_ack_csr)
  );

  sre_sync u_abort_ack (
    .clk      (csr_clk),
    .data_in  (abort_ack),
    .data_out (abort_ack_csr)
  );

  sre_sync u_busy (
    .clk      (csr_clk),
    .data_in  (busy),
    .data_out (busy_csr)
  );

  sre_sync u_core_reset (
    .clk      (csr_clk),
    .data_in  (core_reset),
    .data_out (core_reset_csr)
  );

  sre_sync u_done_req (
    .clk      (csr_clk),
    .data_in  (done_req),
    .data_out (done_req_csr)
  );

endmodule
