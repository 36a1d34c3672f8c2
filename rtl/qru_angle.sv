// Angle unit giving the cosine, sine and kept entry that zero b in the pair (a, b).
module qru_angle (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,

  output logic        out_valid,
  output logic [15:0] out_c,
  output logic [31:0] out_s,
  output logic [31:0] out_kept,
  output logic        out_saturated
);

  `include "qru_angle_table.svh"

  localparam logic [15:0] ONE = 16'h4000;

  // BOOTH MULTIPLIERS
  // Every product is a radix-4 Booth tree reduced in carry-save form and
  // ended by one carry-propagate add, since the generic multiplier mapping
  // misses the stage time. Each call names how many digits the multiplier
  // needs and how many bits the multiplicand has.
  localparam int PRODUCT_WIDTH = 40;
  localparam int DIGITS = 10;
  localparam int TREE_ROWS = 2 * (DIGITS + 1);

  typedef logic [PRODUCT_WIDTH-1:0] row_t;
  typedef logic [DIGITS:0][PRODUCT_WIDTH-1:0] rows_t;
  typedef logic [TREE_ROWS-1:0][PRODUCT_WIDTH-1:0] tree_t;

  // Each row has its sign bit inverted, so that no row needs sign
  // extension, and the last row holds the constant that this leaves. The
  // +1 of a negated row goes in the free low bits of the next row.
  function automatic rows_t booth_rows(
    input logic signed [19:0] multiplier,
    input logic signed [19:0] multiplicand,
    input logic               negate,
    input int                 digits,
    input int                 width
  );
    logic [20:0]        recoded;
    logic signed [20:0] magnitude;
    logic [20:0]        selected;
    logic               sign;
    row_t               pending;
    row_t               constant;
    logic               one;
    logic               two;
    logic               minus;

    recoded = {multiplier, 1'b0};
    pending = '0;
    constant = '0;
    booth_rows = '0;
    for (int digit = 0; digit < digits; digit++) begin
      one = recoded[2 * digit + 1] ^ recoded[2 * digit];
      two = (recoded[2 * digit + 2] & ~recoded[2 * digit + 1] & ~recoded[2 * digit])
          | (~recoded[2 * digit + 2] & recoded[2 * digit + 1] & recoded[2 * digit]);
      minus = (one | two) & (recoded[2 * digit + 2] ^ negate);
      magnitude = one ? 21'(multiplicand) : (two ? 21'(multiplicand) <<< 1 : '0);
      selected = minus ? ~magnitude : magnitude;
      sign = ~selected[width];
      booth_rows[digit] = (((row_t'(selected) & ((row_t'(1) << width) - 1)) | (row_t'(sign) << width))
                           << (2 * digit)) | pending;
      pending = row_t'(minus) << (2 * digit);
      constant = constant - (row_t'(1) << (width + 2 * digit));
    end
    booth_rows[digits] = constant | pending;
  endfunction

  // Carry-save reduction of the first live rows, then the final add.
  function automatic row_t reduce(input tree_t rows, input int live);
    tree_t level;
    tree_t next;
    int    count;
    int    kept;

    level = rows;
    next = rows;
    count = live;
    while (count > 2) begin
      kept = 0;
      for (int group = 0; group < count / 3; group++) begin
        next[kept] = level[3 * group] ^ level[3 * group + 1] ^ level[3 * group + 2];
        next[kept + 1] = ((level[3 * group] & level[3 * group + 1])
                        | (level[3 * group] & level[3 * group + 2])
                        | (level[3 * group + 1] & level[3 * group + 2])) << 1;
        kept = kept + 2;
      end
      for (int index = 3 * (count / 3); index < count; index++) begin
        next[kept] = level[index];
        kept = kept + 1;
      end
      level = next;
      count = kept;
    end
    reduce = level[0] + level[1];
  endfunction

  // One product, negated when asked.
  function automatic row_t multiply(
    input logic signed [19:0] multiplier,
    input logic signed [19:0] multiplicand,
    input logic               negate,
    input int                 digits,
    input int                 width
  );
    multiply = reduce(tree_t'(booth_rows(multiplier, multiplicand, negate, digits, width)), digits + 1);
  endfunction

  // An addend less one product.
  function automatic row_t subtract_product(
    input row_t               addend,
    input logic signed [19:0] multiplier,
    input logic signed [19:0] multiplicand,
    input int                 digits,
    input int                 width
  );
    tree_t tree;

    tree = tree_t'(booth_rows(multiplier, multiplicand, 1'b1, digits, width));
    tree[digits + 1] = addend;
    subtract_product = reduce(tree, digits + 2);
  endfunction

  // Sum of two products of the same shape.
  function automatic row_t multiply_twice(
    input logic signed [19:0] multiplier_first,
    input logic signed [19:0] multiplicand_first,
    input logic               negate_first,
    input logic signed [19:0] multiplier_second,
    input logic signed [19:0] multiplicand_second,
    input logic               negate_second,
    input int                 digits,
    input int                 width
  );
    rows_t second;
    tree_t tree;

    tree = tree_t'(booth_rows(multiplier_first, multiplicand_first, negate_first, digits, width));
    second = booth_rows(multiplier_second, multiplicand_second, negate_second, digits, width);
    for (int row = 0; row <= digits; row++) begin
      tree[digits + 1 + row] = second[row];
    end
    multiply_twice = reduce(tree, 2 * (digits + 1));
  endfunction

  function automatic logic [15:0] absolute(input logic signed [15:0] value);
    absolute = value[15] ? 16'(-value) : 16'(value);
  endfunction

  // base - round(step * fraction, 12) as one subtraction
  function automatic logic [17:0] interpolate(
    input logic [17:0] base,
    input logic [9:0]  step,
    input logic [11:0] fraction
  );
    interpolate = 18'(subtract_product(row_t'({base, 12'd2047}), 20'(step), 20'(fraction), 6, 13)
                      >> 12);
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      saturate = 16'sh7fff;
    end else if (value < -20'sd32768) begin
      saturate = 16'sh8000;
    end else begin
      saturate = 16'(value);
    end
  endfunction

  // VALID PIPELINE
  logic [qru_pkg::ANGLE_LATENCY-1:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[qru_pkg::ANGLE_LATENCY-2:0], in_valid};
      out_valid <= valid[qru_pkg::ANGLE_LATENCY-1];
    end
  end

  // STAGE 0: INPUT REGISTER
  logic signed [15:0] a_real_0;
  logic signed [15:0] a_imag_0;
  logic signed [15:0] b_real_0;
  logic signed [15:0] b_imag_0;

  always_ff @(posedge clk) begin
    a_real_0 <= in_a[15:0];
    a_imag_0 <= in_a[31:16];
    b_real_0 <= in_b[15:0];
    b_imag_0 <= in_b[31:16];
  end

  // STAGE 1: COMMON LEFT SHIFT
  // The lift puts the top bit of the largest part at bit 14.
  logic [15:0] largest;
  logic [3:0]  lift;

  assign largest = absolute(a_real_0) | absolute(a_imag_0) | absolute(b_real_0) | absolute(b_imag_0);

  always_comb begin
    lift = 4'd15;
    for (int index = 0; index < 16; index++) begin
      if (largest[index]) begin
        lift = index >= 14 ? 4'd0 : 4'(14 - index);
      end
    end
  end

  logic signed [15:0] a_real_1;
  logic signed [15:0] a_imag_1;
  logic signed [15:0] b_real_1;
  logic signed [15:0] b_imag_1;
  logic [3:0]         lift_1;
  logic               b_zero_1;

  always_ff @(posedge clk) begin
    a_real_1 <= a_real_0 <<< lift;
    a_imag_1 <= a_imag_0 <<< lift;
    b_real_1 <= b_real_0 <<< lift;
    b_imag_1 <= b_imag_0 <<< lift;
    lift_1 <= lift;
    b_zero_1 <= b_real_0 == 0 && b_imag_0 == 0;
  end

  // STAGE 2: POWERS
  logic [31:0] power_a;
  logic [31:0] power_b;

  assign power_a = 32'(multiply_twice(20'(a_real_1), 20'(a_real_1), 1'b0,
                                      20'(a_imag_1), 20'(a_imag_1), 1'b0, 8, 16));
  assign power_b = 32'(multiply_twice(20'(b_real_1), 20'(b_real_1), 1'b0,
                                      20'(b_imag_1), 20'(b_imag_1), 1'b0, 8, 16));

  logic signed [15:0] a_real_2;
  logic signed [15:0] a_imag_2;
  logic signed [15:0] b_real_2;
  logic signed [15:0] b_imag_2;
  logic [3:0]         lift_2;
  logic               b_zero_2;
  logic [31:0]        power_a_2;
  logic [31:0]        power_b_2;

  always_ff @(posedge clk) begin
    a_real_2 <= a_real_1;
    a_imag_2 <= a_imag_1;
    b_real_2 <= b_real_1;
    b_imag_2 <= b_imag_1;
    lift_2 <= lift_1;
    b_zero_2 <= b_zero_1;
    power_a_2 <= power_a;
    power_b_2 <= power_b;
  end

  // STAGE 3: MANTISSAS AND TABLE
  // The total power lies between 2^28 and 2^32, so its exponent is -2, 0
  // or 2; scale holds half of it plus one. Every shift of the power of a
  // is even.
  logic [22:0] power;  // bits 32:10 of the total
  logic [19:0] mantissa;
  logic [1:0]  scale;
  logic [19:0] mantissa_a;
  logic [3:0]  shift_a;
  logic [27:0] entry;
  logic [27:0] entry_a;

  assign power = 23'((33'(power_a_2) + 33'(power_b_2)) >> 10);

  always_comb begin
    if (power[22]) begin
      scale = 2'd2;
      mantissa = {1'b0, power[22:4]};
    end else if (power[21] || power[20]) begin
      scale = 2'd1;
      mantissa = power[21:2];
    end else begin
      scale = 2'd0;
      mantissa = power[19:0];
    end
  end

  always_comb begin
    shift_a = 4'd15;
    for (int pair = 0; pair < 16; pair++) begin
      if (power_a_2[2 * pair +: 2] != 2'b00) begin
        shift_a = 4'(15 - pair);
      end
    end
    mantissa_a = 20'((power_a_2 << (2 * shift_a)) >> 12);
  end

  assign entry = angle_table_entry(mantissa[19:12]);
  assign entry_a = angle_table_entry(mantissa_a[19:12]);

  logic signed [15:0] a_real_3;
  logic signed [15:0] a_imag_3;
  logic signed [15:0] b_real_3;
  logic signed [15:0] b_imag_3;
  logic [3:0]         lift_3;
  logic               b_zero_3;
  logic               a_zero_3;
  logic [1:0]         scale_3;
  logic [3:0]         shift_a_3;
  logic [27:0]        entry_3;
  logic [27:0]        entry_a_3;
  logic [11:0]        fraction_3;
  logic [11:0]        fraction_a_3;
  logic [15:0]        top_3;
  logic [15:0]        top_a_3;

  always_ff @(posedge clk) begin
    a_real_3 <= a_real_2;
    a_imag_3 <= a_imag_2;
    b_real_3 <= b_real_2;
    b_imag_3 <= b_imag_2;
    lift_3 <= lift_2;
    b_zero_3 <= b_zero_2;
    a_zero_3 <= power_a_2 == 0;
    scale_3 <= scale;
    shift_a_3 <= shift_a;
    entry_3 <= entry;
    entry_a_3 <= entry_a;
    fraction_3 <= mantissa[11:0];
    fraction_a_3 <= mantissa_a[11:0];
    top_3 <= mantissa[19:4];
    top_a_3 <= mantissa_a[19:4];
  end

  // STAGE 4: RECIPROCAL SQUARE ROOTS
  logic [17:0] gain;
  logic [17:0] gain_a;

  assign gain = interpolate(entry_3[27:10], entry_3[9:0], fraction_3);
  assign gain_a = interpolate(entry_a_3[27:10], entry_a_3[9:0], fraction_a_3);

  logic signed [15:0] a_real_4;
  logic signed [15:0] a_imag_4;
  logic signed [15:0] b_real_4;
  logic signed [15:0] b_imag_4;
  logic [3:0]         lift_4;
  logic               b_zero_4;
  logic               a_zero_4;
  logic [1:0]         scale_4;
  logic [3:0]         shift_a_4;
  logic [17:0]        gain_4;
  logic [17:0]        gain_a_4;
  logic [15:0]        top_4;
  logic [15:0]        top_a_4;

  always_ff @(posedge clk) begin
    a_real_4 <= a_real_3;
    a_imag_4 <= a_imag_3;
    b_real_4 <= b_real_3;
    b_imag_4 <= b_imag_3;
    lift_4 <= lift_3;
    b_zero_4 <= b_zero_3;
    a_zero_4 <= a_zero_3;
    scale_4 <= scale_3;
    shift_a_4 <= shift_a_3;
    gain_4 <= gain;
    gain_a_4 <= gain_a;
    top_4 <= top_3;
    top_a_4 <= top_a_3;
  end

  // STAGE 5: PRODUCTS WITH THE GAINS
  logic signed [15:0] a_real_5;
  logic signed [15:0] a_imag_5;
  logic [3:0]         lift_5;
  logic               b_zero_5;
  logic               a_zero_5;
  logic [1:0]         scale_5;
  logic [3:0]         shift_a_5;
  logic [17:0]        gain_5;
  logic signed [34:0] y_real_product_5;
  logic signed [34:0] y_imag_product_5;
  logic [33:0]        radius_product_5;
  logic signed [34:0] phase_real_product_5;
  logic signed [34:0] phase_imag_product_5;
  logic [16:0]        magnitude_a_5;

  always_ff @(posedge clk) begin
    a_real_5 <= a_real_4;
    a_imag_5 <= a_imag_4;
    lift_5 <= lift_4;
    b_zero_5 <= b_zero_4;
    a_zero_5 <= a_zero_4;
    scale_5 <= scale_4;
    shift_a_5 <= shift_a_4;
    gain_5 <= gain_4;
    y_real_product_5 <= 35'(multiply(20'(b_real_4), 20'(gain_4), 1'b0, 8, 19));
    y_imag_product_5 <= 35'(multiply(20'(b_imag_4), 20'(gain_4), 1'b1, 8, 19));
    radius_product_5 <= 34'(multiply(20'(top_4), 20'(gain_4), 1'b0, 9, 19));
    phase_real_product_5 <= 35'(multiply(20'(a_real_4), 20'(gain_a_4), 1'b0, 8, 19));
    phase_imag_product_5 <= 35'(multiply(20'(a_imag_4), 20'(gain_a_4), 1'b0, 8, 19));
    magnitude_a_5 <= 17'(multiply(20'(top_a_4), 20'(gain_a_4), 1'b0, 9, 19) >> 16);
  end

  // STAGE 6: ROUNDED PHASORS AND RADIUS
  // Each rnd(x, n) is done as ((x >> (n - 1)) + 1) >> 1. A pair with b = 0
  // takes phase a and radius 2^18, so that the kept entry comes out as a
  // exactly; a pair with a = 0 takes phase 1.
  logic signed [19:0] y_real_shifted;
  logic signed [19:0] y_imag_shifted;
  logic [19:0]        radius_shifted;
  logic signed [19:0] phase_real_shifted;
  logic signed [19:0] phase_imag_shifted;
  logic signed [17:0] y_real;
  logic signed [17:0] y_imag;
  logic [18:0]        radius;
  logic signed [17:0] phase_real;
  logic signed [17:0] phase_imag;

  assign y_real_shifted = 20'(y_real_product_5 >>> (5'd14 + 5'(scale_5)));
  assign y_imag_shifted = 20'(y_imag_product_5 >>> (5'd14 + 5'(scale_5)));
  assign radius_shifted = 20'(radius_product_5 >> (5'd14 - 5'(scale_5)));
  assign phase_real_shifted = 20'(phase_real_product_5 >>> (5'd15 - 5'(shift_a_5)));
  assign phase_imag_shifted = 20'(phase_imag_product_5 >>> (5'd15 - 5'(shift_a_5)));
  assign y_real = 18'((y_real_shifted + 20'sd1) >>> 1);
  assign y_imag = 18'((y_imag_shifted + 20'sd1) >>> 1);

  always_comb begin
    if (b_zero_5) begin
      radius = 19'h40000;
      phase_real = 18'(a_real_5);
      phase_imag = 18'(a_imag_5);
    end else if (a_zero_5) begin
      radius = 19'((radius_shifted + 20'd1) >> 1);
      phase_real = 18'h10000;
      phase_imag = '0;
    end else begin
      radius = 19'((radius_shifted + 20'd1) >> 1);
      phase_real = 18'((phase_real_shifted + 20'sd1) >>> 1);
      phase_imag = 18'((phase_imag_shifted + 20'sd1) >>> 1);
    end
  end

  logic [3:0]         lift_6;
  logic               b_zero_6;
  logic               a_zero_6;
  logic [5:0]         cosine_shift_6;
  logic signed [17:0] y_real_6;
  logic signed [17:0] y_imag_6;
  logic [18:0]        radius_6;
  logic signed [17:0] phase_real_6;
  logic signed [17:0] phase_imag_6;
  logic [34:0]        cosine_product_6;

  always_ff @(posedge clk) begin
    lift_6 <= lift_5;
    b_zero_6 <= b_zero_5;
    a_zero_6 <= a_zero_5;
    cosine_shift_6 <= 6'd16 + 6'(scale_5) + 6'(shift_a_5);
    y_real_6 <= y_real;
    y_imag_6 <= y_imag;
    radius_6 <= radius;
    phase_real_6 <= phase_real;
    phase_imag_6 <= phase_imag;
    cosine_product_6 <= 35'(multiply(20'(magnitude_a_5), 20'(gain_5), 1'b0, 9, 19));
  end

  // STAGE 7: SINE, KEPT PRODUCTS AND COSINE
  logic [34:0]        cosine_shifted;
  logic [15:0]        cosine;

  assign cosine_shifted = cosine_product_6 >> cosine_shift_6;

  always_comb begin
    if (b_zero_6) begin
      cosine = ONE;
    end else if (a_zero_6) begin
      cosine = '0;
    end else if (cosine_shifted >= 35'd32767) begin
      cosine = ONE;
    end else begin
      cosine = 16'((cosine_shifted + 35'd1) >> 1);
    end
  end

  logic [3:0]         lift_7;
  logic [15:0]        cosine_7;
  logic signed [36:0] sine_real_sum_7;
  logic signed [36:0] sine_imag_sum_7;
  logic signed [37:0] kept_real_product_7;
  logic signed [37:0] kept_imag_product_7;

  always_ff @(posedge clk) begin
    lift_7 <= lift_6;
    cosine_7 <= cosine;
    sine_real_sum_7 <= 37'(multiply_twice(20'(phase_real_6), 20'(y_real_6), 1'b0,
                                          20'(phase_imag_6), 20'(y_imag_6), 1'b1, 9, 18));
    sine_imag_sum_7 <= 37'(multiply_twice(20'(phase_real_6), 20'(y_imag_6), 1'b0,
                                          20'(phase_imag_6), 20'(y_real_6), 1'b0, 9, 18));
    kept_real_product_7 <= 38'(multiply(20'(phase_real_6), 20'(radius_6), 1'b0, 9, 20));
    kept_imag_product_7 <= 38'(multiply(20'(phase_imag_6), 20'(radius_6), 1'b0, 9, 20));
  end

  // STAGE 8: ROUNDING AND SATURATION
  logic signed [19:0] sine_real_shifted;
  logic signed [19:0] sine_imag_shifted;
  logic signed [19:0] kept_real_shifted;
  logic signed [19:0] kept_imag_shifted;
  logic signed [19:0] kept_real_rounded;
  logic signed [19:0] kept_imag_rounded;
  logic signed [15:0] kept_real;
  logic signed [15:0] kept_imag;
  logic               kept_clamped;

  assign sine_real_shifted = 20'(sine_real_sum_7 >>> 17);
  assign sine_imag_shifted = 20'(sine_imag_sum_7 >>> 17);
  assign kept_real_shifted = 20'(kept_real_product_7 >>> (6'd17 + 6'(lift_7)));
  assign kept_imag_shifted = 20'(kept_imag_product_7 >>> (6'd17 + 6'(lift_7)));
  assign kept_real_rounded = (kept_real_shifted + 20'sd1) >>> 1;
  assign kept_imag_rounded = (kept_imag_shifted + 20'sd1) >>> 1;

  always_comb begin
    kept_real = saturate(kept_real_rounded);
    kept_imag = saturate(kept_imag_rounded);
    kept_clamped = 20'(kept_real) != kept_real_rounded || 20'(kept_imag) != kept_imag_rounded;
  end

  // OUTPUT REGISTER
  // The saturation flag is zero whenever out_valid is low.
  always_ff @(posedge clk) begin
    out_c <= cosine_7;
    out_s[15:0] <= 16'((sine_real_shifted + 20'sd1) >>> 1);
    out_s[31:16] <= 16'((sine_imag_shifted + 20'sd1) >>> 1);
    out_kept <= {kept_imag, kept_real};
    out_saturated <= valid[qru_pkg::ANGLE_LATENCY-1] & kept_clamped;
  end

endmodule
