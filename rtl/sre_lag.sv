// Lag unit: capture read, rotating lines, conjugate products and rounded polarization sums.

module sre_lag (
  input  logic         clk,             // gated, runs while a pass streams
  input  logic         reset,

  // CONTROL
  input  logic         pass_start,
  input  logic         pass_stop,
  input  logic [15:0]  lags,            // lag k in bits 4k+3:4k
  input  logic [3:0]   shift,

  // CAPTURE READ
  output logic         read_enable,
  output logic [7:0]   read_address,
  output logic         read_load,
  input  logic [127:0] read_data_x,
  input  logic [127:0] read_data_y,

  // LAG BUS
  output logic [63:0]  lag_data,        // lag k: I in bits 16k+7:16k, Q in bits 16k+15:16k+8
  output logic         lag_valid,
  output logic         lag_first,
  output logic         lag_last,
  output logic         early_valid,     // a sample reaches the bus in the next cycle
  output logic         early_first,
  output logic         clock_enable
);

  localparam logic [11:0] FIRST_SAMPLE_COUNT = 12'd3;
  localparam logic [11:0] LAST_SAMPLE_COUNT = 12'd2050;
  localparam logic [11:0] LAST_READ_COUNT = 12'd2040;

  // SEQUENCER
  // Word w is read in the cycle after count 8w, its read register loads one cycle later, and sample n enters
  // the line at count n + 3.
  logic        active;
  logic [11:0] count;
  logic        read_due;
  logic        sample_due;
  logic        sample_first;
  logic        sample_last;
  logic [2:0]  sample_select;

  assign read_due = active & (count[2:0] == 3'd0) & (count <= LAST_READ_COUNT);
  assign sample_due = active & (count >= FIRST_SAMPLE_COUNT);
  assign sample_first = active & (count == FIRST_SAMPLE_COUNT);
  assign sample_last = active & (count == LAST_SAMPLE_COUNT);
  assign sample_select = count[2:0] - 3'd3;

  always_ff @(posedge clk) begin
    if (reset | pass_stop) begin
      active <= 1'b0;
      count <= 12'd0;
      read_enable <= 1'b0;
      read_address <= 8'd0;
      read_load <= 1'b0;
    end else begin
      if (pass_start)
        active <= 1'b1;
      else if (sample_last)
        active <= 1'b0;

      if (pass_start)
        count <= 12'd0;
      else if (active)
        count <= count + 12'd1;

      read_enable <= read_due;

      if (pass_start)
        read_address <= 8'd0;
      else if (read_enable)
        read_address <= read_address + 8'd1;

      read_load <= read_enable;
    end
  end

  // ROTATING LINES
  // Entry k holds sample n - k of polarization p. The lagged samples are taken from the line as it shifts
  // and registered beside it, and those from before sample 0 are masked to zero.
  logic [15:0] incoming [2];
  logic [15:0] line [2][15];
  logic [3:0]  line_age;                // samples since the first, saturating at 15
  logic [3:0]  next_age;
  logic        line_valid;
  logic        line_first;
  logic        line_last;
  logic [3:0]  lag [4];
  logic [15:0] tap [4][2];
  logic [15:0] lagged [4][2];

  assign incoming[0] = read_data_x[16 * sample_select +: 16];
  assign incoming[1] = read_data_y[16 * sample_select +: 16];
  assign next_age = sample_first ? 4'd0 : line_age + {3'd0, line_age != 4'd15};

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lag[l] = lags[4 * l +: 4];
      for (int p = 0; p < 2; p++) begin
        if (lag[l] == 4'd0)
          tap[l][p] = incoming[p];
        else
          tap[l][p] = line[p][lag[l] - 4'd1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      line[p][0] <= incoming[p];
      for (int k = 1; k < 15; k++)
        line[p][k] <= line[p][k - 1];
      for (int l = 0; l < 4; l++)
        lagged[l][p] <= (next_age >= lag[l]) ? tap[l][p] : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | pass_stop) begin
      line_valid <= 1'b0;
      line_first <= 1'b0;
      line_last <= 1'b0;
      line_age <= 4'd0;
    end else begin
      line_valid <= sample_due;
      line_first <= sample_first;
      line_last <= sample_last;
      line_age <= next_age;
    end
  end

  // OPERANDS
  // The lagged sample is recoded in radix-4 Booth digits, and the current sample and its negation are the
  // multiplicands, so the negations are shared by the four lags.
  logic [7:0] current_i [2];
  logic [7:0] current_q [2];
  logic [8:0] negated_i [2];
  logic [8:0] negated_q [2];
  logic [7:0] lagged_i [4][2];
  logic [7:0] lagged_q [4][2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      current_i[p] = line[p][0][7:0];
      current_q[p] = line[p][0][15:8];
      negated_i[p] = 9'd0 - {current_i[p][7], current_i[p]};
      negated_q[p] = 9'd0 - {current_q[p][7], current_q[p]};
      for (int l = 0; l < 4; l++) begin
        lagged_i[l][p] = lagged[l][p][7:0];
        lagged_q[l][p] = lagged[l][p][15:8];
      end
    end
  end

  // BOOTH ROWS
  // Digit k of a value is {negative, two, one}, taken from its bits 2k+1, 2k and 2k-1.
  function automatic logic [2:0] booth_digit(input logic [7:0] value, input int k);
    logic [2:0] bits;
    bits = {value[2 * k + 1], value[2 * k], (k == 0) ? 1'b0 : value[2 * k - 1]};
    booth_digit[2] = bits[2];
    booth_digit[1] = (bits == 3'b011) | (bits == 3'b100);
    booth_digit[0] = bits[1] ^ bits[0];
  endfunction

  // Multiplicand times one digit, at digit position k. The row is 10 bits in two's complement, and its sign
  // extension is replaced by the inverted sign bit and a constant of -2^9 for each row.
  function automatic logic [17:0] booth_row(input logic [7:0] value, input logic [8:0] negated,
                                           input logic [2:0] digit, input int k);
    logic [9:0] plus;
    logic [9:0] minus;
    logic [9:0] row;
    plus = {{2{value[7]}}, value};
    minus = {negated[8], negated};
    row = ({10{digit[0] & ~digit[2]}} & plus)
        | ({10{digit[0] & digit[2]}} & minus)
        | ({10{digit[1] & ~digit[2]}} & (plus << 1))
        | ({10{digit[1] & digit[2]}} & (minus << 1));
    return 18'({~row[9], row[8:0]}) << (2 * k);
  endfunction

  // Sum of the sixteen row constants of one part, modulo 2^18.
  localparam logic [17:0] ROW_CONSTANT = 18'(-(4 * (32'h200 + 32'h800 + 32'h2000 + 32'h8000)));

  // Carry-save add of three rows modulo 2^18, carry in the top half.
  function automatic logic [35:0] carry_save(input logic [17:0] x, input logic [17:0] y, input logic [17:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // CONJUGATE PRODUCTS
  // ac + bd and bc - ad of both polarizations are 16 rows and the constant each, reduced to four rows.
  logic [2:0]  digit_i [4][2][4];
  logic [2:0]  digit_q [4][2][4];
  logic [17:0] rows_i [4][17];
  logic [17:0] rows_q [4][17];
  logic [17:0] twelve_i [4][12];
  logic [17:0] twelve_q [4][12];
  logic [17:0] eight_i [4][8];
  logic [17:0] eight_q [4][8];
  logic [17:0] six_i [4][6];
  logic [17:0] six_q [4][6];
  logic [17:0] product_i [4][4];
  logic [17:0] product_q [4][4];
  logic        product_valid;
  logic        product_first;
  logic        product_last;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 4; k++) begin
          digit_i[l][p][k] = booth_digit(lagged_i[l][p], k);
          digit_q[l][p][k] = booth_digit(lagged_q[l][p], k);
          rows_i[l][8 * p + k] = booth_row(current_i[p], negated_i[p], digit_i[l][p][k], k);
          rows_i[l][8 * p + 4 + k] = booth_row(current_q[p], negated_q[p], digit_q[l][p][k], k);
          rows_q[l][8 * p + k] = booth_row(current_q[p], negated_q[p], digit_i[l][p][k], k);
          rows_q[l][8 * p + 4 + k] = booth_row(current_i[p], negated_i[p],
                                               {~digit_q[l][p][k][2], digit_q[l][p][k][1:0]}, k);
        end
      end
      rows_i[l][16] = ROW_CONSTANT;
      rows_q[l][16] = ROW_CONSTANT;

      for (int g = 0; g < 5; g++) begin
        {twelve_i[l][2 * g + 1], twelve_i[l][2 * g]} =
          carry_save(rows_i[l][3 * g], rows_i[l][3 * g + 1], rows_i[l][3 * g + 2]);
        {twelve_q[l][2 * g + 1], twelve_q[l][2 * g]} =
          carry_save(rows_q[l][3 * g], rows_q[l][3 * g + 1], rows_q[l][3 * g + 2]);
      end
      twelve_i[l][10] = rows_i[l][15];
      twelve_i[l][11] = rows_i[l][16];
      twelve_q[l][10] = rows_q[l][15];
      twelve_q[l][11] = rows_q[l][16];

      for (int g = 0; g < 4; g++) begin
        {eight_i[l][2 * g + 1], eight_i[l][2 * g]} =
          carry_save(twelve_i[l][3 * g], twelve_i[l][3 * g + 1], twelve_i[l][3 * g + 2]);
        {eight_q[l][2 * g + 1], eight_q[l][2 * g]} =
          carry_save(twelve_q[l][3 * g], twelve_q[l][3 * g + 1], twelve_q[l][3 * g + 2]);
      end

      for (int g = 0; g < 2; g++) begin
        {six_i[l][2 * g + 1], six_i[l][2 * g]} =
          carry_save(eight_i[l][3 * g], eight_i[l][3 * g + 1], eight_i[l][3 * g + 2]);
        {six_q[l][2 * g + 1], six_q[l][2 * g]} =
          carry_save(eight_q[l][3 * g], eight_q[l][3 * g + 1], eight_q[l][3 * g + 2]);
      end
      six_i[l][4] = eight_i[l][6];
      six_i[l][5] = eight_i[l][7];
      six_q[l][4] = eight_q[l][6];
      six_q[l][5] = eight_q[l][7];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      {product_i[l][1], product_i[l][0]} <= carry_save(six_i[l][0], six_i[l][1], six_i[l][2]);
      {product_i[l][3], product_i[l][2]} <= carry_save(six_i[l][3], six_i[l][4], six_i[l][5]);
      {product_q[l][1], product_q[l][0]} <= carry_save(six_q[l][0], six_q[l][1], six_q[l][2]);
      {product_q[l][3], product_q[l][2]} <= carry_save(six_q[l][3], six_q[l][4], six_q[l][5]);
    end
  end

  // ROUNDING AND PARTIAL SUMS
  // The constant 2^(S-1) joins the four rows, which reduce to two. S = 0 adds nothing.
  logic [17:0] rounding;
  logic [35:0] merged_i [4];
  logic [35:0] merged_q [4];
  logic [35:0] remerged_i [4];
  logic [35:0] remerged_q [4];
  logic [17:0] part_i [4][2];
  logic [17:0] part_q [4][2];
  logic        part_valid;
  logic        part_first;
  logic        part_last;

  always_ff @(posedge clk) begin
    rounding <= (18'd1 << shift) >> 1;
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      merged_i[l] = carry_save(product_i[l][0], product_i[l][1], product_i[l][2]);
      merged_q[l] = carry_save(product_q[l][0], product_q[l][1], product_q[l][2]);
      remerged_i[l] = carry_save(merged_i[l][17:0], merged_i[l][35:18], product_i[l][3]);
      remerged_q[l] = carry_save(merged_q[l][17:0], merged_q[l][35:18], product_q[l][3]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      {part_i[l][1], part_i[l][0]} <= carry_save(remerged_i[l][17:0], remerged_i[l][35:18], rounding);
      {part_q[l][1], part_q[l][0]} <= carry_save(remerged_q[l][17:0], remerged_q[l][35:18], rounding);
    end
  end

  // POLARIZATION SUM
  logic signed [17:0] sum_i [4];
  logic signed [17:0] sum_q [4];
  logic               sum_valid;
  logic               sum_first;
  logic               sum_last;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      sum_i[l] <= part_i[l][0] + part_i[l][1];
      sum_q[l] <= part_q[l][0] + part_q[l][1];
    end
  end

  // SHIFT AND SATURATION
  // The bus carries zeros between passes, so the accumulators hold while no sample arrives.
  logic signed [17:0] shifted_i [4];
  logic signed [17:0] shifted_q [4];
  logic [7:0]         bus_i [4];
  logic [7:0]         bus_q [4];

  function automatic logic [7:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd127)
      return 8'h7F;
    else if (value < -18'sd128)
      return 8'h80;
    else
      return value[7:0];
  endfunction

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      shifted_i[l] = sum_i[l] >>> shift;
      shifted_q[l] = sum_q[l] >>> shift;
      bus_i[l] = saturate(shifted_i[l]);
      bus_q[l] = saturate(shifted_q[l]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (sum_valid & ~pass_stop) begin
        lag_data[16 * l +: 8] <= bus_i[l];
        lag_data[16 * l + 8 +: 8] <= bus_q[l];
      end else begin
        lag_data[16 * l +: 16] <= 16'd0;
      end
    end
  end

  // STAGE FLAGS
  always_ff @(posedge clk) begin
    if (reset | pass_stop) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      part_valid <= 1'b0;
      part_first <= 1'b0;
      part_last <= 1'b0;
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      lag_valid <= 1'b0;
      lag_first <= 1'b0;
      lag_last <= 1'b0;
    end else begin
      product_valid <= line_valid;
      product_first <= line_first;
      product_last <= line_last;
      part_valid <= product_valid;
      part_first <= product_first;
      part_last <= product_last;
      sum_valid <= part_valid;
      sum_first <= part_first;
      sum_last <= part_last;
      lag_valid <= sum_valid;
      lag_first <= sum_first;
      lag_last <= sum_last;
    end
  end

  assign early_valid = sum_valid;
  assign early_first = sum_first;
  assign clock_enable = reset | pass_start | active | line_valid | product_valid | part_valid | sum_valid | lag_valid;

endmodule
