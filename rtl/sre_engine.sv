// Bin engine: NCO, rotation and accumulation of the four lag products at one frequency.

module sre_engine (
  input  logic         clk,             // gated, runs while samples or a frequency load arrive
  input  logic         reset,

  // LAG BUS
  input  logic [63:0]  lag_data,
  input  logic         lag_valid,
  input  logic         lag_first,
  input  logic         early_valid,     // lag_valid and lag_first one cycle ahead
  input  logic         early_first,

  // FREQUENCY
  input  logic         frequency_load,
  input  logic [23:0]  frequency_word,

  // SUMS
  output logic [111:0] accumulator_i,   // lag k in bits 28k+27:28k, offset by 2^24
  output logic [111:0] accumulator_q,
  output logic         clock_enable
);

  // NCO TABLE
  // Entry k is round(31 cos(2 pi k / 64)), with entry 0 in the top bits. The sine is the cosine 16 entries back.
  localparam logic [383:0] COSINE_TABLE = {
     6'sd31,  6'sd31,  6'sd30,  6'sd30,  6'sd29,  6'sd27,  6'sd26,  6'sd24,
     6'sd22,  6'sd20,  6'sd17,  6'sd15,  6'sd12,  6'sd9,   6'sd6,   6'sd3,
     6'sd0,  -6'sd3,  -6'sd6,  -6'sd9,  -6'sd12, -6'sd15, -6'sd17, -6'sd20,
    -6'sd22, -6'sd24, -6'sd26, -6'sd27, -6'sd29, -6'sd30, -6'sd30, -6'sd31,
    -6'sd31, -6'sd31, -6'sd30, -6'sd30, -6'sd29, -6'sd27, -6'sd26, -6'sd24,
    -6'sd22, -6'sd20, -6'sd17, -6'sd15, -6'sd12, -6'sd9,  -6'sd6,  -6'sd3,
     6'sd0,   6'sd3,   6'sd6,   6'sd9,   6'sd12,  6'sd15,  6'sd17,  6'sd20,
     6'sd22,  6'sd24,  6'sd26,  6'sd27,  6'sd29,  6'sd30,  6'sd30,  6'sd31
  };

  // BOOTH DIGITS AND ROWS
  // Digit k of a value is {negative, two, one}, taken from its bits 2k+1, 2k and 2k-1.
  function automatic logic [2:0] booth_digit(input logic [5:0] value, input int k);
    logic [2:0] bits;
    bits = {value[2 * k + 1], value[2 * k], (k == 0) ? 1'b0 : value[2 * k - 1]};
    booth_digit[2] = bits[2];
    booth_digit[1] = (bits == 3'b011) | (bits == 3'b100);
    booth_digit[0] = bits[1] ^ bits[0];
  endfunction

  // Multiplicand times one digit, sign-extended to 14 bits and shifted to digit position k.
  function automatic logic [13:0] booth_row(input logic [7:0] value, input logic [8:0] negated,
                                           input logic [2:0] digit, input int k);
    logic [13:0] plus;
    logic [13:0] minus;
    logic [13:0] row;
    plus = {{6{value[7]}}, value};
    minus = {{5{negated[8]}}, negated};
    row = ({14{digit[0] & ~digit[2]}} & plus)
        | ({14{digit[0] & digit[2]}} & minus)
        | ({14{digit[1] & ~digit[2]}} & (plus << 1))
        | ({14{digit[1] & digit[2]}} & (minus << 1));
    return row << (2 * k);
  endfunction

  // Carry-save add of three rows modulo 2^14, carry in the top half.
  function automatic logic [27:0] carry_save(input logic [13:0] x, input logic [13:0] y, input logic [13:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // BROADCAST REGISTER
  logic [63:0] broadcast;
  logic        broadcast_valid;
  logic        broadcast_first;

  always_ff @(posedge clk) begin
    broadcast <= lag_data;
  end

  // PHASE
  // The phase register holds n f mod 2^24 one cycle ahead of sample n, and the digit registers hold its
  // table entry in the same cycle as the sample.
  logic [23:0] frequency;
  logic [23:0] phase;
  logic [5:0]  cosine_index;
  logic [5:0]  sine_index;
  logic [5:0]  cosine;
  logic [5:0]  sine;
  logic [2:0]  cosine_digit [3];
  logic [2:0]  sine_digit [3];

  always_ff @(posedge clk) begin
    if (frequency_load)
      frequency <= frequency_word;
  end

  always_ff @(posedge clk) begin
    if (early_first)
      phase <= 24'd0;
    else
      phase <= phase + frequency;
  end

  assign cosine_index = phase[23:18];
  assign sine_index = cosine_index - 6'd16;
  assign cosine = COSINE_TABLE[383 - 6 * cosine_index -: 6];
  assign sine = COSINE_TABLE[383 - 6 * sine_index -: 6];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      cosine_digit[k] <= booth_digit(cosine, k);
      sine_digit[k] <= booth_digit(sine, k);
    end
  end

  // ROTATION
  // I' = I C + Q S and Q' = Q C - I S, with C and S in three Booth digits each, so every product is three
  // rows of the lag part or its negation. The six rows reach carry-save form in the first stage, and the
  // second stage adds the pair and offsets it by 2^13.
  logic [7:0]  lag_i [4];
  logic [7:0]  lag_q [4];
  logic [8:0]  negated_i [4];
  logic [8:0]  negated_q [4];
  logic [13:0] rows_i [4][6];
  logic [13:0] rows_q [4][6];
  logic [13:0] four_i [4][4];
  logic [13:0] four_q [4][4];
  logic [13:0] three_i [4][3];
  logic [13:0] three_q [4][3];
  logic [13:0] pair_i [4][2];
  logic [13:0] pair_q [4][2];
  logic [13:0] rotated_i [4];           // I' + 2^13
  logic [13:0] rotated_q [4];
  logic        pair_valid;
  logic        pair_first;
  logic        rotated_valid;
  logic        rotated_first;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lag_i[l] = broadcast[16 * l +: 8];
      lag_q[l] = broadcast[16 * l + 8 +: 8];
      negated_i[l] = 9'd0 - {lag_i[l][7], lag_i[l]};
      negated_q[l] = 9'd0 - {lag_q[l][7], lag_q[l]};
      for (int k = 0; k < 3; k++) begin
        rows_i[l][k] = booth_row(lag_i[l], negated_i[l], cosine_digit[k], k);
        rows_i[l][3 + k] = booth_row(lag_q[l], negated_q[l], sine_digit[k], k);
        rows_q[l][k] = booth_row(lag_q[l], negated_q[l], cosine_digit[k], k);
        rows_q[l][3 + k] = booth_row(lag_i[l], negated_i[l], {~sine_digit[k][2], sine_digit[k][1:0]}, k);
      end

      {four_i[l][1], four_i[l][0]} = carry_save(rows_i[l][0], rows_i[l][1], rows_i[l][2]);
      {four_i[l][3], four_i[l][2]} = carry_save(rows_i[l][3], rows_i[l][4], rows_i[l][5]);
      {four_q[l][1], four_q[l][0]} = carry_save(rows_q[l][0], rows_q[l][1], rows_q[l][2]);
      {four_q[l][3], four_q[l][2]} = carry_save(rows_q[l][3], rows_q[l][4], rows_q[l][5]);
      {three_i[l][1], three_i[l][0]} = carry_save(four_i[l][0], four_i[l][1], four_i[l][2]);
      {three_q[l][1], three_q[l][0]} = carry_save(four_q[l][0], four_q[l][1], four_q[l][2]);
      three_i[l][2] = four_i[l][3];
      three_q[l][2] = four_q[l][3];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      {pair_i[l][1], pair_i[l][0]} <= carry_save(three_i[l][0], three_i[l][1], three_i[l][2]);
      {pair_q[l][1], pair_q[l][0]} <= carry_save(three_q[l][0], three_q[l][1], three_q[l][2]);
      rotated_i[l] <= pair_valid ? ((pair_i[l][0] + pair_i[l][1]) ^ 14'h2000) : 14'd0;
      rotated_q[l] <= pair_valid ? ((pair_q[l][0] + pair_q[l][1]) ^ 14'h2000) : 14'd0;
    end
  end

  // ACCUMULATORS
  // Each loop is the register, the clear on the first sample and the adder, closed in one cycle. The
  // offset products are never negative, so the adder is a 14-bit add with a carry-select increment above
  // it. After 2,048 samples the sum carries an extra 2^24. Between samples the addend is zero and the sum
  // holds.
  logic [27:0] sum_i [4];
  logic [27:0] sum_q [4];
  logic [27:0] kept_i [4];
  logic [27:0] kept_q [4];
  logic [14:0] low_i [4];
  logic [14:0] low_q [4];
  logic [13:0] high_i [4];
  logic [13:0] high_q [4];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      kept_i[l] = rotated_first ? 28'd0 : sum_i[l];
      kept_q[l] = rotated_first ? 28'd0 : sum_q[l];
      low_i[l] = {1'b0, kept_i[l][13:0]} + {1'b0, rotated_i[l]};
      low_q[l] = {1'b0, kept_q[l][13:0]} + {1'b0, rotated_q[l]};
      high_i[l] = low_i[l][14] ? kept_i[l][27:14] + 14'd1 : kept_i[l][27:14];
      high_q[l] = low_q[l][14] ? kept_q[l][27:14] + 14'd1 : kept_q[l][27:14];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      sum_i[l] <= {high_i[l], low_i[l][13:0]};
      sum_q[l] <= {high_q[l], low_q[l][13:0]};
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      accumulator_i[28 * l +: 28] = sum_i[l];
      accumulator_q[28 * l +: 28] = sum_q[l];
    end
  end

  // STAGE FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      broadcast_valid <= 1'b0;
      broadcast_first <= 1'b0;
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      rotated_valid <= 1'b0;
      rotated_first <= 1'b0;
    end else begin
      broadcast_valid <= lag_valid;
      broadcast_first <= lag_first;
      pair_valid <= broadcast_valid;
      pair_first <= broadcast_first;
      rotated_valid <= pair_valid;
      rotated_first <= pair_first;
    end
  end

  assign clock_enable = reset | early_valid | lag_valid | frequency_load | broadcast_valid | pair_valid | rotated_valid;

endmodule
