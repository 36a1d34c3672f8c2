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

  localparam int LATENCY = qru_pkg::ANGLE_LATENCY;
  localparam logic [15:0] ONE = 16'h4000;

  // BOOTH MULTIPLIERS
  // Three multipliers give the eighteen products of a pair, one product
  // each in a cycle. A product is an 18-bit multiplier in radix-4 Booth
  // digits times a multiplicand of up to 20 bits, plus an addend, reduced
  // in carry-save form and ended by one carry-propagate add, since the
  // generic multiplier mapping is larger and misses the stage time.
  localparam int PRODUCT_WIDTH = 38;
  localparam int DIGITS = 9;
  localparam int TREE_ROWS = DIGITS + 2;

  typedef logic [PRODUCT_WIDTH-1:0] row_t;
  typedef logic [TREE_ROWS-1:0][PRODUCT_WIDTH-1:0] tree_t;

  // Carry-save reduction of the rows, then the final add.
  function automatic row_t reduce(input tree_t rows);
    tree_t level;
    tree_t next;
    int    count;
    int    kept;

    level = rows;
    next = rows;
    count = TREE_ROWS;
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

  // Addend plus or minus one product. The multiplicand has width bits.
  // Each Booth row has its sign bit inverted, so that no row needs sign
  // extension, and one row holds the constant that this leaves. The +1 of
  // a negated row goes in the free low bits of the next row.
  function automatic row_t multiply_add(
    input logic signed [17:0] multiplier,
    input logic signed [19:0] multiplicand,
    input logic               negate,
    input row_t               addend,
    input int                 width
  );
    logic [18:0]        recoded;
    logic signed [20:0] magnitude;
    logic [20:0]        selected;
    logic               sign;
    row_t               pending;
    row_t               constant;
    logic               one;
    logic               two;
    logic               minus;
    tree_t              rows;

    recoded = {multiplier, 1'b0};
    pending = '0;
    constant = '0;
    rows = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      one = recoded[2 * digit + 1] ^ recoded[2 * digit];
      two = (recoded[2 * digit + 2] & ~recoded[2 * digit + 1] & ~recoded[2 * digit])
          | (~recoded[2 * digit + 2] & recoded[2 * digit + 1] & recoded[2 * digit]);
      minus = (one | two) & (recoded[2 * digit + 2] ^ negate);
      magnitude = one ? 21'(multiplicand) : (two ? 21'(multiplicand) <<< 1 : '0);
      selected = minus ? ~magnitude : magnitude;
      sign = ~selected[width];
      rows[digit] = (((row_t'(selected) & ((row_t'(1) << width) - 1)) | (row_t'(sign) << width))
                     << (2 * digit)) | pending;
      pending = row_t'(minus) << (2 * digit);
      constant = constant - (row_t'(1) << (width + 2 * digit));
    end
    rows[DIGITS] = constant | pending;
    rows[DIGITS + 1] = addend;
    multiply_add = reduce(rows);
  endfunction

  function automatic logic [15:0] absolute(input logic signed [15:0] value);
    absolute = value[15] ? 16'(-value) : 16'(value);
  endfunction

  // Left shift that puts the top bit of a magnitude at bit 14.
  function automatic logic [3:0] lift_of(input logic [15:0] largest);
    lift_of = 4'd15;
    for (int index = 0; index < 16; index++) begin
      if (largest[index]) begin
        lift_of = index >= 14 ? 4'd0 : 4'(14 - index);
      end
    end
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

  // SCHEDULE
  // Bit k of cycle is set in the k-th cycle after a pair is taken.
  //
  //   cycle  multiplier 0        multiplier 1        multiplier 2
  //   1      ar^2                ai^2                br^2
  //   2      br^2 + bi^2         ar^2 + ai^2         -
  //   3      gain of a           -                   -
  //   4      gain of the pair    phase real          phase imaginary
  //   5      conj(b)/r real      radius              magnitude of a
  //   6      conj(b)/r imag      k1                  kept real
  //   7      cosine              k1 again            kept imaginary
  //   8      sine imaginary      -                   sine real
  //
  // The powers come from the inputs before the lift, so that the
  // multipliers start in the first cycle; the lift then only scales them.
  // The power of a goes through the table in cycle 2, the total power in
  // cycle 3. The sine is one complex product in three multiplications,
  // k1 = yr*(er + ei), k2 = er*(yi - yr) and k3 = ei*(yr + yi), with real
  // part k1 - k3 and imaginary part k1 + k2. Multiplier 1 repeats k1 so
  // that product_1 still holds it as the addend of cycle 8.
  logic [LATENCY:1] cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= {cycle[LATENCY-1:1], in_valid};
    end
  end

  // CHECKS
  // A pair follows the previous one by at least LATENCY cycles.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> cycle[LATENCY-1:1] == '0);
  /* verilator lint_on SYNCASYNCNET */

  // REGISTERS
  // Registers hold one value after another of the same pair:
  //   a_real, a_imag: a, lifted a, then the phase er, ei
  //   b_real, b_imag: b, lifted b, then yr and yi, then yr + yi and yi - yr
  //   norm_a: the mantissa of the power of a, then the magnitude of a
  //   radius: the mantissa of the total power, then the radius
  // The multiplier operands are chosen one cycle ahead into operand_0,
  // operand_1 and operand_2, already shifted so that every rounding after
  // a multiplier is by a fixed amount.
  logic signed [17:0] a_real;
  logic signed [17:0] a_imag;
  logic signed [18:0] b_real;
  logic signed [18:0] b_imag;
  logic [17:0]        gain_a;
  logic [17:0]        gain;
  logic [16:0]        norm_a;
  logic [18:0]        radius;
  logic [3:0]         lift_a;
  logic [3:0]         lift;
  logic [3:0]         power_lift;
  logic               a_zero;
  logic               b_zero;
  logic               scale_a;
  logic [1:0]         scale;
  logic [4:0]         cosine_shift;
  logic [27:0]        entry;
  logic signed [17:0] operand_0;
  logic signed [17:0] operand_1;
  logic signed [17:0] operand_2;
  logic [37:0]        product_0;
  logic signed [37:0] product_1;
  logic signed [37:0] product_2;
  logic signed [15:0] kept_real;
  logic               kept_real_clamped;

  // CYCLES 1 AND 2: LIFTS
  // a is lifted alone at the end of cycle 1, b by the common lift of both
  // at the end of cycle 2, through the same shifters.
  logic [15:0]        largest_a;
  logic [15:0]        largest_b;
  logic [3:0]         lift_a_next;
  logic [3:0]         lift_amount;
  logic signed [15:0] lifted_real;
  logic signed [15:0] lifted_imag;

  assign largest_a = absolute(a_real[15:0]) | absolute(a_imag[15:0]);
  assign largest_b = absolute(b_real[15:0]) | absolute(b_imag[15:0]);
  assign lift_a_next = lift_of(largest_a);
  assign lift_amount = cycle[1] ? lift_a_next : lift;
  assign lifted_real = (cycle[1] ? a_real[15:0] : b_real[15:0]) << lift_amount;
  assign lifted_imag = (cycle[1] ? a_imag[15:0] : b_imag[15:0]) << lift_amount;

  always_ff @(posedge clk) begin
    if (cycle[1]) begin
      lift_a <= lift_a_next;
      lift <= lift_of(largest_a | largest_b);
      power_lift <= lift_a_next;
      a_zero <= largest_a == 0;
      b_zero <= largest_b == 0;
    end
    if (cycle[2]) begin
      power_lift <= lift;
    end
  end

  // CYCLES 2 AND 3: POWERS
  // One normaliser serves the power of a in cycle 2 and the total power in
  // cycle 3, and one table the two gains. The lifted power of a lies
  // between 2^28 and 2^31 and the lifted total between 2^28 and 2^32, so
  // their exponents are -2, 0 or 2; scale_a and scale hold half of them
  // plus one.
  logic [32:0] power;
  logic [22:0] power_lifted;  // bits 32:10
  logic [19:0] mantissa;      // bits 31:12
  logic [1:0]  power_scale;

  assign power = 33'(product_0[31:0]) + 33'(product_1[31:0]);
  assign power_lifted = 23'((power << (2 * power_lift)) >> 10);

  always_comb begin
    if (power_lifted[22]) begin
      power_scale = 2'd2;
      mantissa = {1'b0, power_lifted[22:4]};
    end else if (power_lifted[21:20] != 2'b00) begin
      power_scale = 2'd1;
      mantissa = power_lifted[21:2];
    end else begin
      power_scale = 2'd0;
      mantissa = power_lifted[19:0];
    end
  end

  always_ff @(posedge clk) begin
    entry <= angle_table_entry(mantissa[19:12]);
  end

  always_ff @(posedge clk) begin
    if (cycle[2]) begin
      scale_a <= power_scale[0];
    end
    if (cycle[3]) begin
      scale <= power_scale;
      cosine_shift <= 5'd1 + 5'(power_scale) - 5'(scale_a) + 5'(lift_a) - 5'(lift);
    end
  end

  // OPERANDS
  // Each rnd(x, n) adds 2^(n-1) in the multiplier and takes the bits above
  // n - 1 after it. The operands are shifted left where n depends on the
  // exponents: yr and yi by 2 - scale, er and ei by 1 - scale_a and the
  // radius by scale, which keeps them within 18 bits.
  logic signed [17:0] operand_0_next;
  logic signed [17:0] operand_1_next;
  logic signed [17:0] operand_2_next;
  logic signed [17:0] phase_sum;

  assign phase_sum = a_real + a_imag;
  assign operand_0_next = ({18{in_valid}} & 18'(signed'(in_a[15:0])))
                        | ({18{cycle[1]}} & 18'(b_imag))
                        | ({18{cycle[2] | cycle[3]}} & 18'(mantissa[11:0]))
                        | ({18{cycle[4]}} & 18'(b_real <<< (2'd2 - scale)))
                        | ({18{cycle[5]}} & 18'(b_imag <<< (2'd2 - scale)))
                        | ({18{cycle[6]}} & 18'(norm_a))
                        | ({18{cycle[7]}} & a_real);
  assign operand_1_next = ({18{in_valid}} & 18'(signed'(in_a[31:16])))
                        | ({18{cycle[1] | cycle[6]}} & operand_1)
                        | ({18{cycle[3]}} & (a_real <<< !scale_a))
                        | ({18{cycle[4]}} & 18'(radius << scale))
                        | ({18{cycle[5]}} & phase_sum);
  assign operand_2_next = ({18{in_valid}} & 18'(signed'(in_b[15:0])))
                        | ({18{cycle[3]}} & (a_imag <<< !scale_a))
                        | ({18{cycle[4]}} & 18'(norm_a))
                        | ({18{cycle[5]}} & a_real)
                        | ({18{cycle[6] | cycle[7]}} & a_imag);

  always_ff @(posedge clk) begin
    operand_0 <= operand_0_next;
    operand_1 <= operand_1_next;
    operand_2 <= operand_2_next;
  end

  // ROUNDING CONSTANTS
  // A pair with a = 0 and b not 0 takes er = 2^16 from its constant.
  row_t round_phase_real;
  row_t round_cosine;
  row_t round_kept;

  assign round_phase_real = (row_t'(1) << 15) | (row_t'(a_zero && !b_zero) << 32);
  assign round_cosine = (row_t'(1) << 16) << cosine_shift;
  assign round_kept = (row_t'(1) << 17) << lift;

  // MULTIPLIER 0
  logic signed [19:0] multiplicand_0;
  logic               negate_0;
  row_t               addend_0;
  row_t               result_0;

  assign multiplicand_0 = ({20{cycle[1]}} & 20'(a_real))
                        | ({20{cycle[3] | cycle[4]}} & 20'(entry[9:0]))
                        | ({20{cycle[5] | cycle[6] | cycle[7]}} & 20'(gain))
                        | ({20{cycle[2] | cycle[8]}} & 20'(b_imag));
  assign negate_0 = cycle[3] | cycle[4] | cycle[6];
  assign addend_0 = ({PRODUCT_WIDTH{cycle[2]}} & row_t'(product_2[31:0]))
                  | ({PRODUCT_WIDTH{cycle[3] | cycle[4]}} & ((row_t'(entry[27:10]) << 12) | row_t'(12'd2047)))
                  | ({PRODUCT_WIDTH{cycle[5] | cycle[6]}} & (row_t'(1) << 16))
                  | ({PRODUCT_WIDTH{cycle[7]}} & round_cosine)
                  | ({PRODUCT_WIDTH{cycle[8]}} & row_t'(product_1));
  assign result_0 = multiply_add(operand_0, multiplicand_0, negate_0, addend_0, 19);

  // MULTIPLIER 1
  logic signed [19:0] multiplicand_1;
  row_t               addend_1;
  row_t               result_1;

  assign multiplicand_1 = ({20{cycle[1] | cycle[2]}} & 20'(operand_1))
                        | ({20{cycle[4]}} & 20'(gain_a))
                        | ({20{cycle[5]}} & 20'(gain))
                        | ({20{cycle[6] | cycle[7]}} & 20'(b_real));
  assign addend_1 = ({PRODUCT_WIDTH{cycle[2]}} & row_t'(product_0[31:0]))
                  | ({PRODUCT_WIDTH{cycle[4]}} & round_phase_real)
                  | ({PRODUCT_WIDTH{cycle[5]}} & (row_t'(1) << 14))
                  | ({PRODUCT_WIDTH{cycle[6] | cycle[7]}} & (row_t'(1) << 17));
  assign result_1 = multiply_add(operand_1, multiplicand_1, 1'b0, addend_1, 19);

  // MULTIPLIER 2
  logic signed [19:0] multiplicand_2;
  logic               negate_2;
  row_t               addend_2;
  row_t               result_2;

  assign multiplicand_2 = ({20{cycle[1] | cycle[8]}} & 20'(b_real))
                        | ({20{cycle[4] | cycle[5]}} & 20'(gain_a))
                        | ({20{cycle[6] | cycle[7]}} & 20'(radius));
  assign negate_2 = cycle[8];
  assign addend_2 = ({PRODUCT_WIDTH{cycle[4]}} & (row_t'(1) << 15))
                  | ({PRODUCT_WIDTH{cycle[6] | cycle[7]}} & round_kept)
                  | ({PRODUCT_WIDTH{cycle[8]}} & row_t'(product_1));
  assign result_2 = multiply_add(operand_2, multiplicand_2, negate_2, addend_2, 20);

  always_ff @(posedge clk) begin
    product_0 <= result_0;
    product_1 <= result_1;
    product_2 <= result_2;
  end

  // ROUNDED PRODUCTS
  // A pair with b = 0 keeps the lifted a as its phase and takes radius
  // 2^18, so that the kept entry comes out as a exactly.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      a_real <= 18'(signed'(in_a[15:0]));
      a_imag <= 18'(signed'(in_a[31:16]));
    end else if (cycle[1]) begin
      a_real <= 18'(lifted_real);
      a_imag <= 18'(lifted_imag);
    end else if (cycle[4] && !b_zero) begin
      a_real <= result_1[33:16];
      a_imag <= result_2[33:16];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      b_real <= 19'(signed'(in_b[15:0]));
      b_imag <= 19'(signed'(in_b[31:16]));
    end else if (cycle[2]) begin
      b_real <= 19'(lifted_real);
      b_imag <= 19'(lifted_imag);
    end else if (cycle[5]) begin
      b_real <= result_0[35:17];
    end else if (cycle[6]) begin
      b_imag <= result_0[35:17];
    end else if (cycle[7]) begin
      b_real <= b_real + b_imag;
      b_imag <= b_imag - b_real;
    end
  end

  always_ff @(posedge clk) begin
    if (cycle[3]) begin
      gain_a <= result_0[29:12];
    end
    if (cycle[4]) begin
      gain <= result_0[29:12];
    end
    if (cycle[2]) begin
      norm_a <= 17'(mantissa[19:4]);
    end else if (cycle[5]) begin
      norm_a <= result_2[32:16];
    end
    if (cycle[3]) begin
      radius <= 19'(mantissa[19:4]);
    end else if (cycle[5]) begin
      radius <= b_zero ? 19'h40000 : result_1[33:15];
    end
  end

  // KEPT ENTRY
  // The real part is rounded in cycle 7, the imaginary part in cycle 8.
  logic signed [19:0] kept_shifted;
  logic signed [15:0] kept_part;
  logic               kept_clamped;

  assign kept_shifted = 20'((product_2 >>> 18) >>> lift);
  assign kept_part = saturate(kept_shifted);
  assign kept_clamped = 20'(kept_part) != kept_shifted;

  always_ff @(posedge clk) begin
    if (cycle[7]) begin
      kept_real <= kept_part;
      kept_real_clamped <= kept_clamped;
    end
  end

  // COSINE
  logic [18:0] cosine_value;
  logic [15:0] cosine;

  assign cosine_value = 19'((product_0 >> 17) >> cosine_shift);

  always_comb begin
    if (b_zero) begin
      cosine = ONE;
    end else if (a_zero) begin
      cosine = '0;
    end else if (cosine_value >= 19'(ONE)) begin
      cosine = ONE;
    end else begin
      cosine = cosine_value[15:0];
    end
  end

  // RESULT REGISTERS
  // The results hold until the next pair's; the saturation flag is zero
  // whenever out_valid is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_saturated <= 1'b0;
    end else begin
      out_valid <= cycle[LATENCY];
      out_saturated <= cycle[LATENCY] & (kept_real_clamped | kept_clamped);
    end
  end

  always_ff @(posedge clk) begin
    if (cycle[LATENCY]) begin
      out_c <= cosine;
      out_s <= {result_0[33:18], result_2[33:18]};
      out_kept <= {kept_part, kept_real};
    end
  end

endmodule
