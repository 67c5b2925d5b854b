package sre_tb_model;

  localparam int RECORD_BEATS = 256;
  localparam int RECORD_SAMPLES = 2048;
  localparam int MAX_RECORDS = 22;
  localparam int MAX_BINS = 160;

  typedef struct {
    int f_start;
    int f_step;
    int bin_count;
    int records; // log2 of R
    int lags;
    int shift;
  } search_settings_t;

  // ONE SEARCH: CONFIGURATION, RECORDS IN CAPTURE ORDER, EXPECTED MESSAGE
  class search_job;
    string name;
    search_settings_t settings;
    logic [255:0] beats[$];
    logic [63:0] expected[4];
    int phase_peak[3];
    int phase_freq[3];
  endclass

  function automatic int record_count(search_settings_t settings);
    return 3 * (1 << settings.records) - 2;
  endfunction

  function automatic int pass_count(search_settings_t settings, int engines);
    return (1 << settings.records) * ((settings.bin_count + engines - 1) / engines + 2);
  endfunction

  // NCO TABLE
  int cosine_table[64];
  int sine_table[64];
  bit table_ready = 0;

  function automatic void build_table();
    real angle;
    for (int k = 0; k < 64; k++) begin
      angle = 2.0 * 3.14159265358979323846 * k / 64.0;
      cosine_table[k] = int'(31.0 * $cos(angle));
      sine_table[k] = int'(31.0 * $sin(angle));
    end
    table_ready = 1;
  endfunction

  // LAG PRODUCTS, ONE SET PER RECORD OF THE SEARCH
  int lag_real[MAX_RECORDS][4][RECORD_SAMPLES];
  int lag_imag[MAX_RECORDS][4][RECORD_SAMPLES];

  function automatic int round_lag(int value, int shift);
    int rounded;
    rounded = value;
    if (shift > 0)
      rounded = (value + (1 << (shift - 1))) >>> shift;
    if (rounded > 127)
      rounded = 127;
    if (rounded < -128)
      rounded = -128;
    return rounded;
  endfunction

  function automatic void lag_products(input logic [255:0] beats[$], input int record, input search_settings_t settings);
    int x_i[RECORD_SAMPLES];
    int x_q[RECORD_SAMPLES];
    int y_i[RECORD_SAMPLES];
    int y_q[RECORD_SAMPLES];
    logic [255:0] beat;
    int n;
    int lag;
    int m;
    int sum_real;
    int sum_imag;

    for (int k = 0; k < RECORD_BEATS; k++) begin
      beat = beats[record * RECORD_BEATS + k];
      for (int i = 0; i < 8; i++) begin
        n = 8 * k + i;
        x_i[n] = int'($signed(beat[16 * i +: 8]));
        x_q[n] = int'($signed(beat[16 * i + 8 +: 8]));
        y_i[n] = int'($signed(beat[128 + 16 * i +: 8]));
        y_q[n] = int'($signed(beat[128 + 16 * i + 8 +: 8]));
      end
    end

    for (int l = 0; l < 4; l++) begin
      lag = (settings.lags >> (4 * l)) & 15;
      for (n = 0; n < RECORD_SAMPLES; n++) begin
        m = n - lag;
        if (m < 0) begin
          sum_real = 0;
          sum_imag = 0;
        end else begin
          sum_real = x_i[n] * x_i[m] + x_q[n] * x_q[m] + y_i[n] * y_i[m] + y_q[n] * y_q[m];
          sum_imag = x_q[n] * x_i[m] - x_i[n] * x_q[m] + y_q[n] * y_i[m] - y_i[n] * y_q[m];
        end
        lag_real[record][l][n] = round_lag(sum_real, settings.shift);
        lag_imag[record][l][n] = round_lag(sum_imag, settings.shift);
      end
    end
  endfunction

  // ONE BIN OVER ONE RECORD: FOUR LAG POWERS
  function automatic void bin_powers(input int record, input int frequency, output longint power[4]);
    int phase;
    int index;
    int rotated_real;
    int rotated_imag;
    int accumulator_real[4];
    int accumulator_imag[4];
    int rounded_real;
    int rounded_imag;

    for (int l = 0; l < 4; l++) begin
      accumulator_real[l] = 0;
      accumulator_imag[l] = 0;
    end
    phase = 0;
    for (int n = 0; n < RECORD_SAMPLES; n++) begin
      index = (phase >> 18) & 63;
      for (int l = 0; l < 4; l++) begin
        rotated_real = lag_real[record][l][n] * cosine_table[index] + lag_imag[record][l][n] * sine_table[index];
        rotated_imag = lag_imag[record][l][n] * cosine_table[index] - lag_real[record][l][n] * sine_table[index];
        accumulator_real[l] += rotated_real;
        accumulator_imag[l] += rotated_imag;
      end
      phase = (phase + frequency) & 24'hFFFFFF;
    end
    for (int l = 0; l < 4; l++) begin
      rounded_real = (accumulator_real[l] + 1024) >>> 11;
      rounded_imag = (accumulator_imag[l] + 1024) >>> 11;
      power[l] = longint'(rounded_real) * rounded_real + longint'(rounded_imag) * rounded_imag;
    end
  endfunction

  // ONE PHASE: SUMS OVER R RECORDS, PEAK WITH TIES TO THE LOWEST BIN
  function automatic void run_phase(input int first_record, input int record_total, input int bin_count,
                                    input int frequency[MAX_BINS], output int peak, output longint peak_power[5]);
    longint power[4];
    longint total[4];
    longint lag_sum;
    longint best;

    best = -1;
    peak = 0;
    for (int b = 0; b < bin_count; b++) begin
      for (int l = 0; l < 4; l++)
        total[l] = 0;
      for (int r = 0; r < record_total; r++) begin
        bin_powers(first_record + r, frequency[b], power);
        for (int l = 0; l < 4; l++)
          total[l] += power[l];
      end
      lag_sum = total[0] + total[1] + total[2] + total[3];
      if (lag_sum > best) begin
        best = lag_sum;
        peak = b;
        for (int l = 0; l < 4; l++)
          peak_power[l] = total[l];
        peak_power[4] = lag_sum;
      end
    end
  endfunction

  // WHOLE SEARCH
  function automatic void search(search_job job, int engines);
    int records;
    int frequency[MAX_BINS];
    int centre;
    int step;
    int peak[3];
    longint peak_power[5];

    if (!table_ready)
      build_table();
    records = 1 << job.settings.records;
    for (int r = 0; r < record_count(job.settings); r++)
      lag_products(job.beats, r, job.settings);

    for (int b = 0; b < job.settings.bin_count; b++)
      frequency[b] = (job.settings.f_start + b * job.settings.f_step) & 24'hFFFFFF;
    run_phase(0, records, job.settings.bin_count, frequency, peak[0], peak_power);
    job.phase_peak[0] = peak[0];
    job.phase_freq[0] = frequency[peak[0]];

    for (int zoom = 1; zoom <= 2; zoom++) begin
      centre = frequency[peak[zoom - 1]];
      step = (zoom == 1) ? (job.settings.f_step >> 3) : (job.settings.f_step >> 5);
      for (int j = 0; j < engines; j++)
        frequency[j] = (centre + (2 * j - engines + 1) * step) & 24'hFFFFFF;
      run_phase(zoom * (records - 1), records, engines, frequency, peak[zoom], peak_power);
      job.phase_peak[zoom] = peak[zoom];
      job.phase_freq[zoom] = frequency[peak[zoom]];
    end

    job.expected[0] = {2'd0, 22'd0, 4'(peak[2]), 4'(peak[1]), 8'(peak[0]), 24'(frequency[peak[2]])};
    job.expected[1] = {2'd1, 31'd0, 31'(peak_power[4])};
    job.expected[2] = {2'd2, 1'b0, 29'(peak_power[1]), 3'd0, 29'(peak_power[0])};
    job.expected[3] = {2'd3, 1'b0, 29'(peak_power[3]), 3'd0, 29'(peak_power[2])};
  endfunction

endpackage
