// Power unit of one lag: accumulator readout, rounding, I^2 + Q^2 and the record sum.

module sre_power #(
  parameter int NUM_ENGINES = 6,
  parameter int SELECT_BITS = 3
) (
  input  logic                      clk,            // gated, runs during readout

  // READOUT
  input  logic [SELECT_BITS-1:0]    select,
  input  logic [NUM_ENGINES*28-1:0] accumulator_i,  // engine e in bits 28e+27:28e
  input  logic [NUM_ENGINES*28-1:0] accumulator_q,

  // STORED SUM
  input  logic                      accumulate,     // add the stored word
  input  logic [28:0]               stored_word,
  output logic [28:0]               power_word
);

  // ROUNDING
  // |(a + 2^10) >>> 11| equals (b + 1) >> 1, where b is a >>> 10 with its bits inverted when negative. The
  // sum a stays inside +-2^24, so only bits 24:10 are read, and the engines' offset of 2^24 is removed by
  // inverting bit 24. The magnitude is at most 5,632.
  logic [14:0] selected_i;
  logic [14:0] selected_q;
  logic [13:0] folded_i;
  logic [13:0] folded_q;
  logic [12:0] magnitude_i;
  logic [12:0] magnitude_q;

  assign selected_i = accumulator_i[28 * select + 10 +: 15] ^ 15'h4000;
  assign selected_q = accumulator_q[28 * select + 10 +: 15] ^ 15'h4000;
  assign folded_i = selected_i[13:0] ^ {14{selected_i[14]}};
  assign folded_q = selected_q[13:0] ^ {14{selected_q[14]}};
  always_ff @(posedge clk) begin
    magnitude_i <= 13'((folded_i + 14'd1) >> 1);
    magnitude_q <= 13'((folded_q + 14'd1) >> 1);
  end

  // SQUARES
  // Folded square rows: row k holds bit k at 2k and bit k times the higher bits from 2k + 2 up. The 26
  // rows of both squares are all positive and sum below 2^26, so the carry-save pair never wraps.
  logic [25:0] rows [26];
  logic [25:0] eighteen [18];
  logic [25:0] twelve [12];
  logic [25:0] eight [8];
  logic [25:0] six [6];
  logic [25:0] four [4];
  logic [25:0] three [3];
  logic [25:0] pair [2];

  function automatic logic [51:0] carry_save(input logic [25:0] x, input logic [25:0] y, input logic [25:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  always_comb begin
    for (int k = 0; k < 13; k++) begin
      rows[k] = {26{magnitude_i[k]}} & ((26'(magnitude_i >> (k + 1)) << (2 * k + 2)) | (26'd1 << (2 * k)));
      rows[13 + k] = {26{magnitude_q[k]}} & ((26'(magnitude_q >> (k + 1)) << (2 * k + 2)) | (26'd1 << (2 * k)));
    end
    for (int g = 0; g < 8; g++)
      {eighteen[2 * g + 1], eighteen[2 * g]} = carry_save(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    eighteen[16] = rows[24];
    eighteen[17] = rows[25];
    for (int g = 0; g < 6; g++)
      {twelve[2 * g + 1], twelve[2 * g]} = carry_save(eighteen[3 * g], eighteen[3 * g + 1], eighteen[3 * g + 2]);
    for (int g = 0; g < 4; g++)
      {eight[2 * g + 1], eight[2 * g]} = carry_save(twelve[3 * g], twelve[3 * g + 1], twelve[3 * g + 2]);
    for (int g = 0; g < 2; g++)
      {six[2 * g + 1], six[2 * g]} = carry_save(eight[3 * g], eight[3 * g + 1], eight[3 * g + 2]);
    six[4] = eight[6];
    six[5] = eight[7];
    for (int g = 0; g < 2; g++)
      {four[2 * g + 1], four[2 * g]} = carry_save(six[3 * g], six[3 * g + 1], six[3 * g + 2]);
    {three[1], three[0]} = carry_save(four[0], four[1], four[2]);
    three[2] = four[3];
  end

  always_ff @(posedge clk) begin
    {pair[1], pair[0]} <= carry_save(three[0], three[1], three[2]);
  end

  // STORED SUM
  logic [28:0] addend;
  logic [28:0] sum;
  logic [28:0] carry;

  assign addend = accumulate ? stored_word : 29'd0;
  assign sum = {3'd0, pair[0]} ^ {3'd0, pair[1]} ^ addend;
  assign carry = (({3'd0, pair[0]} & {3'd0, pair[1]}) | ({3'd0, pair[0]} & addend) | ({3'd0, pair[1]} & addend)) << 1;

  always_ff @(posedge clk) begin
    power_word <= sum + carry;
  end

endmodule
