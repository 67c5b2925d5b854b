// Symbol-rate estimator: capture, lag products, bin engines, spectrum averaging and peak search.

module sre #(
  parameter int NUM_ENGINES = 4         // 4 to 8
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         csr_clk,
  input  logic         csr_rst_n,

  // SAMPLE PORT
  input  logic         s_valid,
  input  logic         s_first,
  input  logic [255:0] s_data,
  output logic         s_ready,

  // RESULT BUS
  output logic         res_valid,
  output logic         res_last,
  output logic [63:0]  res_data,
  input  logic         res_ready,

  // REGISTER PORT
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,         // connected when the chains are stitched
  output logic [15:0]  scan_out
);

  localparam int SELECT_BITS = (NUM_ENGINES > 4) ? 3 : 2;

  // RESETS
  logic core_reset;
  logic csr_reset;

  sre_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (core_reset)
  );

  sre_reset_sync u_csr_reset_sync (
    .clk        (csr_clk),
    .reset_n_in (csr_rst_n),
    .reset_out  (csr_reset)
  );

  // REGISTER PORT
  logic         csr_ack_reg;
  logic         start_req;
  logic         abort_req;
  logic         done_ack;
  logic [23:0]  snap_f_start;
  logic [23:0]  snap_f_step;
  logic [7:0]   snap_bins;
  logic [1:0]   snap_records;
  logic [15:0]  snap_lags;
  logic [3:0]   snap_shift;
  logic         start_ack_csr;
  logic         abort_ack_csr;
  logic         busy_csr;
  logic         core_reset_csr;
  logic         done_req_csr;
  logic [23:0]  hold_freq;
  logic [7:0]   hold_coarse;
  logic [3:0]   hold_zoom1;
  logic [3:0]   hold_zoom2;
  logic [30:0]  hold_power;
  logic [115:0] hold_lag_power;

  sre_csr #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_csr (
    .csr_clk        (csr_clk),
    .csr_reset      (csr_reset),
    .csr_req        (csr_req),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack_reg    (csr_ack_reg),
    .csr_rdata      (csr_rdata),
    .scan_en        (scan_en),
    .start_req      (start_req),
    .abort_req      (abort_req),
    .snap_f_start   (snap_f_start),
    .snap_f_step    (snap_f_step),
    .snap_bins      (snap_bins),
    .snap_records   (snap_records),
    .snap_lags      (snap_lags),
    .snap_shift     (snap_shift),
    .start_ack_csr  (start_ack_csr),
    .abort_ack_csr  (abort_ack_csr),
    .busy_csr       (busy_csr),
    .core_reset_csr (core_reset_csr),
    .done_req_csr   (done_req_csr),
    .hold_freq      (hold_freq),
    .hold_coarse    (hold_coarse),
    .hold_zoom1     (hold_zoom1),
    .hold_zoom2     (hold_zoom2),
    .hold_power     (hold_power),
    .hold_lag_power (hold_lag_power),
    .done_ack       (done_ack)
  );

  assign csr_ack = csr_ack_reg & ~csr_reset;

  // CROSSINGS
  logic start_req_core;
  logic abort_req_core;
  logic done_ack_core;
  logic start_ack;
  logic abort_ack;
  logic busy;
  logic done_req;

  sre_cdc u_cdc (
    .clk            (clk),
    .start_req      (start_req),
    .abort_req      (abort_req),
    .done_ack       (done_ack),
    .start_req_core (start_req_core),
    .abort_req_core (abort_req_core),
    .done_ack_core  (done_ack_core),
    .csr_clk        (csr_clk),
    .start_ack      (start_ack),
    .abort_ack      (abort_ack),
    .busy           (busy),
    .core_reset     (core_reset),
    .done_req       (done_req),
    .start_ack_csr  (start_ack_csr),
    .abort_ack_csr  (abort_ack_csr),
    .busy_csr       (busy_csr),
    .core_reset_csr (core_reset_csr),
    .done_req_csr   (done_req_csr)
  );

  // CONTROLLER
  logic                   config_clk;
  logic                   config_clock_enable;
  logic [15:0]            lags;
  logic [3:0]             shift;
  logic                   capture_open;
  logic                   capture_close;
  logic                   capture_done;
  logic                   pass_start;
  logic                   pass_stop;
  logic                   lag_last;
  logic [NUM_ENGINES-1:0] frequency_load;
  logic [23:0]            frequency_word;
  logic                   readout_busy;
  logic [SELECT_BITS-1:0] power_select;
  logic                   power_accumulate;
  logic                   spectrum_enable;
  logic                   spectrum_write;
  logic [7:0]             spectrum_address;
  logic                   spectrum_read_load;
  logic                   bin_consider;
  logic                   bin_restart;
  logic                   bin_finish;
  logic [7:0]             bin_address;
  logic [23:0]            bin_frequency;
  logic                   peak_done;
  logic [7:0]             peak_address;
  logic [23:0]            peak_frequency;
  logic [30:0]            peak_power;
  logic [115:0]           peak_lag_power;
  logic                   message_start;
  logic                   hold_load;
  logic [7:0]             coarse_index;
  logic [3:0]             zoom1_index;
  logic                   message_busy;

  sre_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  sre_ctrl #(
    .NUM_ENGINES (NUM_ENGINES),
    .SELECT_BITS (SELECT_BITS)
  ) u_ctrl (
    .clk                 (clk),
    .config_clk          (config_clk),
    .reset               (core_reset),
    .start_req           (start_req_core),
    .abort_req           (abort_req_core),
    .done_ack            (done_ack_core),
    .start_ack           (start_ack),
    .abort_ack           (abort_ack),
    .done_req            (done_req),
    .busy                (busy),
    .config_clock_enable (config_clock_enable),
    .snap_f_start        (snap_f_start),
    .snap_f_step         (snap_f_step),
    .snap_bins           (snap_bins),
    .snap_records        (snap_records),
    .snap_lags           (snap_lags),
    .snap_shift          (snap_shift),
    .lags                (lags),
    .shift               (shift),
    .capture_open        (capture_open),
    .capture_close       (capture_close),
    .capture_done        (capture_done),
    .pass_start          (pass_start),
    .pass_stop           (pass_stop),
    .lag_last            (lag_last),
    .frequency_load      (frequency_load),
    .frequency_word      (frequency_word),
    .readout_busy        (readout_busy),
    .power_select        (power_select),
    .power_accumulate    (power_accumulate),
    .spectrum_enable     (spectrum_enable),
    .spectrum_write      (spectrum_write),
    .spectrum_address    (spectrum_address),
    .spectrum_read_load  (spectrum_read_load),
    .bin_consider        (bin_consider),
    .bin_restart         (bin_restart),
    .bin_finish          (bin_finish),
    .bin_address         (bin_address),
    .bin_frequency       (bin_frequency),
    .peak_done           (peak_done),
    .peak_address        (peak_address),
    .peak_frequency      (peak_frequency),
    .message_start       (message_start),
    .hold_load           (hold_load),
    .coarse_index        (coarse_index),
    .zoom1_index         (zoom1_index),
    .message_busy        (message_busy)
  );

  // INGRESS
  logic         capture_clk;
  logic         capture_clock_enable;
  logic         ingress_ready;
  logic         write_enable;
  logic [7:0]   write_address;
  logic [255:0] write_data;

  sre_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  sre_ingress u_ingress (
    .clk           (clk),
    .data_clk      (capture_clk),
    .reset         (core_reset),
    .capture_open  (capture_open),
    .capture_close (capture_close),
    .capture_done  (capture_done),
    .s_valid       (s_valid),
    .s_first       (s_first),
    .s_data        (s_data),
    .ready         (ingress_ready),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .clock_enable  (capture_clock_enable)
  );

  assign s_ready = ingress_ready & ~core_reset;

  // CAPTURE MEMORIES
  logic         read_enable;
  logic [7:0]   read_address;
  logic         read_load;
  logic [127:0] read_data_x;
  logic [127:0] read_data_y;

  sre_capture_ram u_capture_x (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_load     (read_load),
    .read_data     (read_data_x)
  );

  sre_capture_ram u_capture_y (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[255:128]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_load     (read_load),
    .read_data     (read_data_y)
  );

  // LAG UNIT
  logic        lag_clk;
  logic        lag_clock_enable;
  logic [63:0] lag_data;
  logic        lag_valid;
  logic        lag_first;
  logic        early_valid;
  logic        early_first;

  sre_clock_gate u_lag_gate (
    .clk         (clk),
    .enable      (lag_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lag_clk)
  );

  sre_lag u_lag (
    .clk          (lag_clk),
    .reset        (core_reset),
    .pass_start   (pass_start),
    .pass_stop    (pass_stop),
    .lags         (lags),
    .shift        (shift),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_load    (read_load),
    .read_data_x  (read_data_x),
    .read_data_y  (read_data_y),
    .lag_data     (lag_data),
    .lag_valid    (lag_valid),
    .lag_first    (lag_first),
    .lag_last     (lag_last),
    .early_valid  (early_valid),
    .early_first  (early_first),
    .clock_enable (lag_clock_enable)
  );

  // BIN ENGINES
  logic [111:0] engine_accumulator_i [NUM_ENGINES];
  logic [111:0] engine_accumulator_q [NUM_ENGINES];

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    logic engine_clk;
    logic engine_clock_enable;

    sre_clock_gate u_engine_gate (
      .clk         (clk),
      .enable      (engine_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (engine_clk)
    );

    sre_engine u_engine (
      .clk            (engine_clk),
      .reset          (core_reset),
      .lag_data       (lag_data),
      .lag_valid      (lag_valid),
      .lag_first      (lag_first),
      .early_valid    (early_valid),
      .early_first    (early_first),
      .frequency_load (frequency_load[e]),
      .frequency_word (frequency_word),
      .accumulator_i  (engine_accumulator_i[e]),
      .accumulator_q  (engine_accumulator_q[e]),
      .clock_enable   (engine_clock_enable)
    );
  end

  // POWER UNITS
  // Power unit k reads lag k of every engine.
  logic                     power_clk;
  logic                     peak_busy;
  logic [NUM_ENGINES*28-1:0] lag_accumulator_i [4];
  logic [NUM_ENGINES*28-1:0] lag_accumulator_q [4];
  logic [31:0]              stored_word [4];
  logic [28:0]              power_word [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        lag_accumulator_i[k][28 * e +: 28] = engine_accumulator_i[e][28 * k +: 28];
        lag_accumulator_q[k][28 * e +: 28] = engine_accumulator_q[e][28 * k +: 28];
      end
    end
  end

  sre_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (readout_busy | peak_busy | core_reset),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_power
    sre_power #(
      .NUM_ENGINES (NUM_ENGINES),
      .SELECT_BITS (SELECT_BITS)
    ) u_power (
      .clk           (power_clk),
      .select        (power_select),
      .accumulator_i (lag_accumulator_i[k]),
      .accumulator_q (lag_accumulator_q[k]),
      .accumulate    (power_accumulate),
      .stored_word   (stored_word[k][28:0]),
      .power_word    (power_word[k])
    );
  end

  // SPECTRUM MEMORIES
  sre_spectrum_ram u_spectrum_0 (
    .clk          (clk),
    .enable       (spectrum_enable),
    .write_enable (spectrum_write),
    .address      (spectrum_address),
    .write_data   ({3'd0, power_word[0]}),
    .read_load    (spectrum_read_load),
    .read_data    (stored_word[0])
  );

  sre_spectrum_ram u_spectrum_1 (
    .clk          (clk),
    .enable       (spectrum_enable),
    .write_enable (spectrum_write),
    .address      (spectrum_address),
    .write_data   ({3'd0, power_word[1]}),
    .read_load    (spectrum_read_load),
    .read_data    (stored_word[1])
  );

  sre_spectrum_ram u_spectrum_2 (
    .clk          (clk),
    .enable       (spectrum_enable),
    .write_enable (spectrum_write),
    .address      (spectrum_address),
    .write_data   ({3'd0, power_word[2]}),
    .read_load    (spectrum_read_load),
    .read_data    (stored_word[2])
  );

  sre_spectrum_ram u_spectrum_3 (
    .clk          (clk),
    .enable       (spectrum_enable),
    .write_enable (spectrum_write),
    .address      (spectrum_address),
    .write_data   ({3'd0, power_word[3]}),
    .read_load    (spectrum_read_load),
    .read_data    (stored_word[3])
  );

  // PEAK TRACKER
  sre_peak u_peak (
    .clk            (power_clk),
    .reset          (core_reset),
    .lag_power      ({power_word[3], power_word[2], power_word[1], power_word[0]}),
    .consider       (bin_consider),
    .restart        (bin_restart),
    .finish         (bin_finish),
    .address        (bin_address),
    .frequency      (bin_frequency),
    .done           (peak_done),
    .peak_address   (peak_address),
    .peak_frequency (peak_frequency),
    .peak_power     (peak_power),
    .peak_lag_power (peak_lag_power),
    .busy           (peak_busy)
  );

  // RESULT PORT
  logic hold_clk;
  logic result_valid;

  sre_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  sre_result u_result (
    .clk            (clk),
    .hold_clk       (hold_clk),
    .reset          (core_reset),
    .message_start  (message_start),
    .frequency      (peak_frequency),
    .coarse_index   (coarse_index),
    .zoom1_index    (zoom1_index),
    .zoom2_index    (peak_address[3:0]),
    .power          (peak_power),
    .lag_power      (peak_lag_power),
    .res_ready      (res_ready),
    .valid          (result_valid),
    .res_last       (res_last),
    .res_data       (res_data),
    .hold_freq      (hold_freq),
    .hold_coarse    (hold_coarse),
    .hold_zoom1     (hold_zoom1),
    .hold_zoom2     (hold_zoom2),
    .hold_power     (hold_power),
    .hold_lag_power (hold_lag_power)
  );

  assign message_busy = result_valid;
  assign res_valid = result_valid & ~core_reset;

  // SCAN
  assign scan_out = 16'd0;

endmodule
