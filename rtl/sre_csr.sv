// Register file behind the request/acknowledge port, in the csr_clk domain.

module sre_csr #(
  parameter int NUM_ENGINES = 6
) (
  // REGISTER PORT
  input  logic          csr_clk,
  input  logic          csr_reset,
  input  logic          csr_req,
  input  logic          csr_we,
  input  logic [7:0]    csr_addr,
  input  logic [31:0]   csr_wdata,
  output logic          csr_ack_reg,     // the top gates it with csr_reset
  output logic [31:0]   csr_rdata,
  input  logic          scan_en,

  // START AND ABORT
  output logic          start_req,
  output logic          abort_req,
  output logic [23:0]   snap_f_start,
  output logic [23:0]   snap_f_step,
  output logic [7:0]    snap_bins,
  output logic [1:0]    snap_records,
  output logic [15:0]   snap_lags,
  output logic [3:0]    snap_shift,

  // SYNCHRONIZED CORE LEVELS
  input  logic          start_ack_csr,
  input  logic          abort_ack_csr,
  input  logic          busy_csr,
  input  logic          core_reset_csr,
  input  logic          done_req_csr,

  // RESULT TRANSFER
  input  logic [23:0]   hold_freq,
  input  logic [7:0]    hold_coarse,
  input  logic [3:0]    hold_zoom1,
  input  logic [3:0]    hold_zoom2,
  input  logic [30:0]   hold_power,
  input  logic [115:0]  hold_lag_power,  // lag k at [29k+28:29k]
  output logic          done_ack
);

  // ADDRESS MAP
  localparam logic [7:0] ADDR_CONTROL      = 8'h00;
  localparam logic [7:0] ADDR_STATUS       = 8'h04;
  localparam logic [7:0] ADDR_F_START      = 8'h08;
  localparam logic [7:0] ADDR_F_STEP       = 8'h0C;
  localparam logic [7:0] ADDR_BINS         = 8'h10;
  localparam logic [7:0] ADDR_RECORDS      = 8'h14;
  localparam logic [7:0] ADDR_LAGS         = 8'h18;
  localparam logic [7:0] ADDR_SHIFT        = 8'h1C;
  localparam logic [7:0] ADDR_RESULT_FREQ  = 8'h20;
  localparam logic [7:0] ADDR_RESULT_INDEX = 8'h24;
  localparam logic [7:0] ADDR_RESULT_POWER = 8'h28;
  localparam logic [7:0] ADDR_RESULT_LAG0  = 8'h2C;
  localparam logic [7:0] ADDR_RESULT_LAG1  = 8'h30;
  localparam logic [7:0] ADDR_RESULT_LAG2  = 8'h34;
  localparam logic [7:0] ADDR_RESULT_LAG3  = 8'h38;
  localparam logic [7:0] ADDR_ENGINES      = 8'h3C;

  localparam logic [7:0] MAX_BINS = 8'd144;

  // PORT REGISTERS
  logic        req_q;
  logic        req_last;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [23:0] wdata_q;

  always_ff @(posedge csr_clk) begin
    req_last <= req_q;
    we_q <= csr_we;
    addr_q <= csr_addr;
    wdata_q <= csr_wdata[23:0];
  end

  // The request sample clears in reset. A request held through a reset then begins an access as the reset ends.
  always_ff @(posedge csr_clk) begin
    if (csr_reset)
      req_q <= 1'b0;
    else
      req_q <= csr_req;
  end

  // ACCESS PIPELINE
  logic        access_begin;
  logic        access_stage;
  logic        write_stage;
  logic [31:0] read_word;

  assign access_begin = req_q & ~req_last;

  always_ff @(posedge csr_clk) begin
    if (csr_reset) begin
      access_stage <= 1'b0;
      write_stage <= 1'b0;
      csr_ack_reg <= 1'b0;
      csr_rdata <= '0;
    end else begin
      access_stage <= access_begin;
      write_stage <= access_stage & we_q;
      csr_ack_reg <= access_stage;
      csr_rdata <= (access_stage & ~we_q) ? read_word : '0;
    end
  end

  // WRITE DECODE
  // A write takes effect at the edge that ends its acknowledge. A reset that hides the acknowledge also cancels
  // the write, so the host can repeat it after the reset without a second effect.
  logic write_control;
  logic write_status;
  logic write_f_start;
  logic write_f_step;
  logic write_bins;
  logic write_records;
  logic write_lags;
  logic write_shift;
  logic write_config;

  assign write_control = write_stage & (addr_q == ADDR_CONTROL);
  assign write_status = write_stage & (addr_q == ADDR_STATUS);
  assign write_f_start = write_stage & (addr_q == ADDR_F_START);
  assign write_f_step = write_stage & (addr_q == ADDR_F_STEP);
  assign write_bins = write_stage & (addr_q == ADDR_BINS);
  assign write_records = write_stage & (addr_q == ADDR_RECORDS);
  assign write_lags = write_stage & (addr_q == ADDR_LAGS);
  assign write_shift = write_stage & (addr_q == ADDR_SHIFT);
  assign write_config = write_f_start | write_f_step | write_bins | write_records | write_lags | write_shift;

  // CONFIGURATION BANK
  logic        config_clk;
  logic [23:0] f_start;
  logic [23:0] f_step;
  logic [7:0]  bin_count;
  logic [1:0]  records;
  logic [15:0] lags;
  logic [3:0]  shift;

  sre_clock_gate u_config_gate (
    .clk         (csr_clk),
    .enable      (write_config | csr_reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (csr_reset) begin
      f_start <= 24'h000000;
      f_step <= 24'h000800;
      bin_count <= 8'd144;
      records <= 2'd0;
      lags <= 16'h4321;
      shift <= 4'd8;
    end else begin
      if (write_f_start)
        f_start <= wdata_q[23:0];
      if (write_f_step)
        f_step <= wdata_q[23:0];
      if (write_bins)
        bin_count <= wdata_q[7:0];
      if (write_records)
        records <= wdata_q[1:0];
      if (write_lags)
        lags <= wdata_q[15:0];
      if (write_shift)
        shift <= wdata_q[3:0];
    end
  end

  // START AND ABORT
  logic start_write;
  logic abort_write;
  logic start_idle;
  logic abort_idle;
  logic bin_count_valid;
  logic start_accept;
  logic start_refuse;
  logic abort_accept;

  assign start_write = write_control & wdata_q[0];
  assign abort_write = write_control & wdata_q[1];
  assign start_idle = ~start_req & ~start_ack_csr;
  assign abort_idle = ~abort_req & ~abort_ack_csr;
  assign bin_count_valid = (bin_count != 8'd0) & (bin_count <= MAX_BINS);
  assign start_accept = start_write & ~abort_write & start_idle & abort_idle & bin_count_valid;
  assign start_refuse = start_write & ~start_accept;
  assign abort_accept = abort_write & abort_idle;

  always_ff @(posedge csr_clk) begin
    if (csr_reset) begin
      start_req <= 1'b0;
      abort_req <= 1'b0;
    end else begin
      if (start_accept)
        start_req <= 1'b1;
      else if (start_ack_csr)
        start_req <= 1'b0;
      if (abort_accept)
        abort_req <= 1'b1;
      else if (abort_ack_csr)
        abort_req <= 1'b0;
    end
  end

  // START SNAPSHOT
  // Not reset, and clocked only by an accepted start. A register-port reset must never change a word that the
  // core may still be copying.
  logic snapshot_clk;

  sre_clock_gate u_snapshot_gate (
    .clk         (csr_clk),
    .enable      (start_accept),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snap_f_start <= f_start;
    snap_f_step <= f_step;
    snap_bins <= bin_count;
    snap_records <= records;
    snap_lags <= lags;
    snap_shift <= shift;
  end

  // RESULT TRANSFER
  // The hold words are stable while done_req is high, and the copy is enabled from its synchronizer alone.
  logic         result_copy;
  logic         result_clk;
  logic [23:0]  result_freq;
  logic [7:0]   result_coarse;
  logic [3:0]   result_zoom1;
  logic [3:0]   result_zoom2;
  logic [30:0]  result_power;
  logic [115:0] result_lag_power;

  assign result_copy = done_req_csr & ~done_ack;

  always_ff @(posedge csr_clk) begin
    if (csr_reset)
      done_ack <= 1'b0;
    else
      done_ack <= done_req_csr;
  end

  sre_clock_gate u_result_gate (
    .clk         (csr_clk),
    .enable      (result_copy | csr_reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (csr_reset) begin
      result_freq <= '0;
      result_coarse <= '0;
      result_zoom1 <= '0;
      result_zoom2 <= '0;
      result_power <= '0;
      result_lag_power <= '0;
    end else begin
      result_freq <= hold_freq;
      result_coarse <= hold_coarse;
      result_zoom1 <= hold_zoom1;
      result_zoom2 <= hold_zoom2;
      result_power <= hold_power;
      result_lag_power <= hold_lag_power;
    end
  end

  // STICKY FLAGS
  // A result that arrives with a clearing write still sets DONE.
  logic done;
  logic error;

  always_ff @(posedge csr_clk) begin
    if (csr_reset) begin
      done <= 1'b0;
      error <= 1'b0;
    end else begin
      if (result_copy)
        done <= 1'b1;
      else if (write_status & wdata_q[4])
        done <= 1'b0;
      if (start_refuse)
        error <= 1'b1;
      else if (write_status & wdata_q[5])
        error <= 1'b0;
    end
  end

  // READ MULTIPLEXER
  logic [31:0] status;

  assign status = {26'd0, error, done, core_reset_csr, abort_req | abort_ack_csr, start_req | start_ack_csr, busy_csr};

  always_comb begin
    case (addr_q)
      ADDR_STATUS:       read_word = status;
      ADDR_F_START:      read_word = {8'd0, f_start};
      ADDR_F_STEP:       read_word = {8'd0, f_step};
      ADDR_BINS:         read_word = {24'd0, bin_count};
      ADDR_RECORDS:      read_word = {30'd0, records};
      ADDR_LAGS:         read_word = {16'd0, lags};
      ADDR_SHIFT:        read_word = {28'd0, shift};
      ADDR_RESULT_FREQ:  read_word = {8'd0, result_freq};
      ADDR_RESULT_INDEX: read_word = {16'd0, result_zoom2, result_zoom1, result_coarse};
      ADDR_RESULT_POWER: read_word = {1'b0, result_power};
      ADDR_RESULT_LAG0:  read_word = {3'd0, result_lag_power[28:0]};
      ADDR_RESULT_LAG1:  read_word = {3'd0, result_lag_power[57:29]};
      ADDR_RESULT_LAG2:  read_word = {3'd0, result_lag_power[86:58]};
      ADDR_RESULT_LAG3:  read_word = {3'd0, result_lag_power[115:87]};
      ADDR_ENGINES:      read_word = {28'd0, 4'(NUM_ENGINES)};
      default:           read_word = '0;
    endcase
  end

endmodule
