// Complex rotator with ten Booth multipliers for rotation, projection and correction.
module qru_rotator #(
  parameter int MULTIPLIERS = qru_pkg::MULTIPLIERS
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [1:0]  in_mode,
  input  logic [31:0] in_x,
  input  logic [31:0] in_y,
  input  logic [15:0] in_c,
  input  logic [31:0] in_s,
  input  logic [31:0] in_u0,
  input  logic [31:0] in_u1,
  input  logic        in_first,
  input  logic        in_last,

  output logic        out_valid,
  output logic [35:0] out_x,
  output logic [35:0] out_y,
  output logic [1:0]  out_saturated
);

  // Five multipliers would need a 9-cycle read-rotate-write loop.
  initial assert (MULTIPLIERS == 10);

  localparam int TREE_WIDTH = 33;
  localparam int PRODUCT_ROWS = 8;
  localparam int TREE_ROWS = 3 * PRODUCT_ROWS + 1;
  localparam int ACCUMULATOR_WIDTH = 37;  // sixteen products exactly

  typedef logic [TREE_WIDTH-1:0] row_t;
  typedef logic [PRODUCT_ROWS-1:0][TREE_WIDTH-1:0] product_t;
  typedef logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] tree_t;
  typedef logic [1:0][TREE_WIDTH-1:0] carry_save_t;
  typedef logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_t;

  // Radix-4 Booth rows of multiplier * multiplicand, negated when asked.
  // Each row has its sign bit inverted, so that no row needs sign
  // extension, and the tree adds the constant that this leaves. The +1 of
  // a negated row goes in the free low bits of the next row; that of the
  // last row is multiplier[15] ^ negate and goes in the tree's last row.
  function automatic product_t booth_rows(
    input logic signed [15:0] multiplier,
    input logic signed [16:0] multiplicand,
    input logic               negate
  );
    logic [16:0]        recoded;
    row_t               pending;
    logic signed [17:0] magnitude;
    logic [17:0]        selected;
    logic               one;
    logic               two;
    logic               minus;

    recoded = {multiplier, 1'b0};
    pending = '0;
    for (int digit = 0; digit < PRODUCT_ROWS; digit++) begin
      one = recoded[2 * digit + 1] ^ recoded[2 * digit];
      two = (recoded[2 * digit + 2] & ~recoded[2 * digit + 1] & ~recoded[2 * digit])
          | (~recoded[2 * digit + 2] & recoded[2 * digit + 1] & recoded[2 * digit]);
      minus = recoded[2 * digit + 2] ^ negate;
      magnitude = one ? 18'(multiplicand) : (two ? 18'(multiplicand) <<< 1 : '0);
      selected = minus ? ~magnitude : magnitude;
      booth_rows[digit] = (TREE_WIDTH'({~selected[17], selected[16:0]}) << (2 * digit)) | pending;
      pending = TREE_WIDTH'(minus) << (2 * digit);
    end
  endfunction

  // Rows of three products, then their sign constant, 2^17 modulo 2^33,
  // with the +1s of their last rows.
  function automatic tree_t tree(
    input product_t   cosine_rows,
    input product_t   shared_rows,
    input product_t   term_rows,
    input logic [2:0] increments
  );
    logic [1:0] count;

    count = 2'(increments[0]) + 2'(increments[1]) + 2'(increments[2]);
    tree = {(TREE_WIDTH'(1) << 17) | (TREE_WIDTH'(count) << 14), term_rows, shared_rows, cosine_rows};
  endfunction

  // Carry-save reduction of the tree rows to a sum (row 0) and a carry (row 1).
  function automatic carry_save_t compress(input tree_t rows);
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
    compress = {level[1], level[0]};
  endfunction

  // Clamps to 16 bits, or to 18 bits for a correction product.
  function automatic logic signed [17:0] limit(input logic signed [23:0] value, input logic wide);
    logic signed [23:0] low;
    logic signed [23:0] high;

    low = wide ? -24'sd131072 : -24'sd32768;
    high = wide ? 24'sd131071 : 24'sd32767;
    if (value < low) begin
      limit = 18'(low);
    end else if (value > high) begin
      limit = 18'(high);
    end else begin
      limit = 18'(value);
    end
  endfunction

  function automatic logic signed [16:0] part_sum(input logic [31:0] entry);
    part_sum = 17'($signed(entry[15:0])) + 17'($signed(entry[31:16]));
  endfunction

  function automatic logic signed [16:0] part_difference(input logic [31:0] entry);
    part_difference = 17'($signed(entry[15:0])) - 17'($signed(entry[31:16]));
  endfunction

  // INPUT REGISTER (E3)
  // The mode is decoded on its way in, because its selects fan out to
  // every multiplier operand.
  logic        valid_0;
  logic        row_0;
  logic        column_0;
  logic        project_0;
  logic        correct_0;
  logic        first_0;
  logic        last_0;
  logic [31:0] x_0;
  logic [31:0] y_0;
  logic [15:0] c_0;
  logic [31:0] s_0;
  logic [31:0] u0_0;
  logic [31:0] u1_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_0 <= in_mode == qru_pkg::MODE_ROW;
    column_0 <= in_mode == qru_pkg::MODE_COLUMN;
    project_0 <= in_mode == qru_pkg::MODE_PROJECT;
    correct_0 <= in_mode == qru_pkg::MODE_CORRECT;
    first_0 <= in_first;
    last_0 <= in_last;
    x_0 <= in_x;
    y_0 <= in_y;
    c_0 <= in_c;
    s_0 <= in_s;
    u0_0 <= in_u0;
    u1_0 <= in_u1;
  end

  // PRE-ADDERS
  // The complex products use three multipliers each: with coefficient k
  // and data d, m1 = Re(k)*(Re(d) + Im(d)), m2 = Re(d)*p2 and
  // m3 = Im(d)*p3 give the real part m1 - m3 and the imaginary part m1 - m2.
  // Re(k) - Im(k) as p2 and Re(k) + Im(k) as p3 multiply by k, and the two
  // swapped multiply by conj(k). The sums are formed before the operand
  // selection so that the selects settle while they add.
  logic signed [16:0] s_sum;
  logic signed [16:0] s_difference;
  logic signed [16:0] x_sum;
  logic signed [16:0] x_difference;
  logic signed [16:0] y_sum;
  logic signed [16:0] y_difference;
  logic signed [16:0] u0_sum;
  logic signed [16:0] u1_sum;

  assign s_sum = part_sum(s_0);
  assign s_difference = part_difference(s_0);
  assign x_sum = part_sum(x_0);
  assign x_difference = part_difference(x_0);
  assign y_sum = part_sum(y_0);
  assign y_difference = part_difference(y_0);
  assign u0_sum = part_sum(u0_0);
  assign u1_sum = part_sum(u1_0);

  // OPERAND SELECTION
  // Unit A multiplies y by s (row) or conj(s) (column) in rotation, and
  // u0 or alpha by conj(x) otherwise. Unit B multiplies x by conj(s) (row)
  // or s (column), and u1 or alpha by conj(y).
  logic               rotate_0;
  logic [15:0]        cosine;
  logic [15:0]        coefficient_real_a;
  logic [15:0]        coefficient_real_b;
  logic [31:0]        data_a;
  logic [31:0]        data_b;
  logic signed [16:0] data_sum_a;
  logic signed [16:0] data_sum_b;
  logic signed [16:0] imag_factor_a;
  logic signed [16:0] imag_factor_b;
  logic signed [16:0] real_factor_a;
  logic signed [16:0] real_factor_b;

  assign rotate_0 = row_0 | column_0;
  assign cosine = rotate_0 ? c_0 : '0;
  assign coefficient_real_a = rotate_0 ? s_0[15:0] : x_0[15:0];
  assign coefficient_real_b = rotate_0 ? s_0[15:0] : y_0[15:0];
  assign data_a = rotate_0 ? y_0 : (project_0 ? u0_0 : s_0);
  assign data_b = rotate_0 ? x_0 : (project_0 ? u1_0 : s_0);
  assign data_sum_a = rotate_0 ? y_sum : (project_0 ? u0_sum : s_sum);
  assign data_sum_b = rotate_0 ? x_sum : (project_0 ? u1_sum : s_sum);
  assign imag_factor_a = row_0 ? s_difference : (column_0 ? s_sum : x_sum);
  assign imag_factor_b = column_0 ? s_difference : (row_0 ? s_sum : y_sum);
  assign real_factor_a = row_0 ? s_sum : (column_0 ? s_difference : x_difference);
  assign real_factor_b = column_0 ? s_sum : (row_0 ? s_difference : y_difference);

  // MULTIPLIERS
  // In rotation y' takes -(m1 - m3) and -(m1 - m2) of unit B.
  product_t cosine_x_real;
  product_t cosine_x_imag;
  product_t cosine_y_real;
  product_t cosine_y_imag;
  product_t shared_a;
  product_t imag_term_a;
  product_t real_term_a;
  product_t shared_b;
  product_t imag_term_b;
  product_t real_term_b;

  assign cosine_x_real = booth_rows(cosine, 17'($signed(x_0[15:0])), 1'b0);
  assign cosine_x_imag = booth_rows(cosine, 17'($signed(x_0[31:16])), 1'b0);
  assign cosine_y_real = booth_rows(cosine, 17'($signed(y_0[15:0])), 1'b0);
  assign cosine_y_imag = booth_rows(cosine, 17'($signed(y_0[31:16])), 1'b0);
  assign shared_a = booth_rows(coefficient_real_a, data_sum_a, 1'b0);
  assign imag_term_a = booth_rows(data_a[15:0], imag_factor_a, 1'b1);
  assign real_term_a = booth_rows(data_a[31:16], real_factor_a, 1'b1);
  assign shared_b = booth_rows(coefficient_real_b, data_sum_b, rotate_0);
  assign imag_term_b = booth_rows(data_b[15:0], imag_factor_b, ~rotate_0);
  assign real_term_b = booth_rows(data_b[31:16], real_factor_b, ~rotate_0);

  // REDUCTION TREES
  logic        cosine_increment;
  logic        shared_increment_a;
  logic        shared_increment_b;
  carry_save_t tree_x_real;
  carry_save_t tree_x_imag;
  carry_save_t tree_y_real;
  carry_save_t tree_y_imag;

  assign cosine_increment = cosine[15];
  assign shared_increment_a = coefficient_real_a[15];
  assign shared_increment_b = coefficient_real_b[15] ^ rotate_0;
  assign tree_x_real = compress(tree(cosine_x_real, shared_a, real_term_a,
                                     {cosine_increment, shared_increment_a, ~data_a[31]}));
  assign tree_x_imag = compress(tree(cosine_x_imag, shared_a, imag_term_a,
                                     {cosine_increment, shared_increment_a, ~data_a[15]}));
  assign tree_y_real = compress(tree(cosine_y_real, shared_b, real_term_b,
                                     {cosine_increment, shared_increment_b, data_b[31] ^ ~rotate_0}));
  assign tree_y_imag = compress(tree(cosine_y_imag, shared_b, imag_term_b,
                                     {cosine_increment, shared_increment_b, data_b[15] ^ ~rotate_0}));

  // CARRY-SAVE REGISTER (E4)
  logic       valid_1;
  logic       project_1;
  logic       correct_1;
  logic       first_1;
  logic       last_1;
  row_t       sum_x_real_1;
  row_t       sum_x_imag_1;
  row_t       sum_y_real_1;
  row_t       sum_y_imag_1;
  row_t       carry_x_real_1;
  row_t       carry_x_imag_1;
  row_t       carry_y_real_1;
  row_t       carry_y_imag_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    project_1 <= project_0;
    correct_1 <= correct_0;
    first_1 <= first_0;
    last_1 <= last_0;
    sum_x_real_1 <= tree_x_real[0];
    sum_x_imag_1 <= tree_x_imag[0];
    sum_y_real_1 <= tree_y_real[0];
    sum_y_imag_1 <= tree_y_imag[0];
    carry_x_real_1 <= tree_x_real[1];
    carry_x_imag_1 <= tree_x_imag[1];
    carry_y_real_1 <= tree_y_real[1];
    carry_y_imag_1 <= tree_y_imag[1];
  end

  // CARRY-PROPAGATE ADDERS AND ACCUMULATOR
  logic signed [TREE_WIDTH-1:0] value_x_real;
  logic signed [TREE_WIDTH-1:0] value_x_imag;
  logic signed [TREE_WIDTH-1:0] value_y_real;
  logic signed [TREE_WIDTH-1:0] value_y_imag;
  logic                         accumulate;
  accumulator_t                 accumulator_real;
  accumulator_t                 accumulator_imag;
  accumulator_t                 accumulator_base_real;
  accumulator_t                 accumulator_base_imag;
  accumulator_t                 accumulator_next_real;
  accumulator_t                 accumulator_next_imag;

  assign value_x_real = sum_x_real_1 + carry_x_real_1;
  assign value_x_imag = sum_x_imag_1 + carry_x_imag_1;
  assign value_y_real = sum_y_real_1 + carry_y_real_1;
  assign value_y_imag = sum_y_imag_1 + carry_y_imag_1;
  assign accumulate = valid_1 & project_1;
  assign accumulator_base_real = first_1 ? '0 : accumulator_real;
  assign accumulator_base_imag = first_1 ? '0 : accumulator_imag;
  assign accumulator_next_real = accumulator_base_real + ACCUMULATOR_WIDTH'(value_x_real)
                               + ACCUMULATOR_WIDTH'(value_y_real);
  assign accumulator_next_imag = accumulator_base_imag + ACCUMULATOR_WIDTH'(value_x_imag)
                               + ACCUMULATOR_WIDTH'(value_y_imag);

  // SUM REGISTER (E5)
  logic                         valid_2;
  logic                         project_2;
  logic                         correct_2;
  logic                         last_2;
  logic signed [TREE_WIDTH-1:0] value_x_real_2;
  logic signed [TREE_WIDTH-1:0] value_x_imag_2;
  logic signed [TREE_WIDTH-1:0] value_y_real_2;
  logic signed [TREE_WIDTH-1:0] value_y_imag_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    project_2 <= project_1;
    correct_2 <= correct_1;
    last_2 <= last_1;
    value_x_real_2 <= value_x_real;
    value_x_imag_2 <= value_x_imag;
    value_y_real_2 <= value_y_real;
    value_y_imag_2 <= value_y_imag;
  end

  // The accumulator keeps its sum across other operations between the
  // words of one projection.
  always_ff @(posedge clk) begin
    if (accumulate) begin
      accumulator_real <= accumulator_next_real;
      accumulator_imag <= accumulator_next_imag;
    end
  end

  // ROUNDING AND SATURATION
  accumulator_t       result_x_real;
  accumulator_t       result_x_imag;
  accumulator_t       result_y_real;
  accumulator_t       result_y_imag;
  logic signed [23:0] rounded_x_real;
  logic signed [23:0] rounded_x_imag;
  logic signed [23:0] rounded_y_real;
  logic signed [23:0] rounded_y_imag;
  logic signed [17:0] limited_x_real;
  logic signed [17:0] limited_x_imag;
  logic signed [17:0] limited_y_real;
  logic signed [17:0] limited_y_imag;
  logic               clamped_x_real;
  logic               clamped_x_imag;
  logic               clamped_y_real;
  logic               clamped_y_imag;
  logic               clamped_x;
  logic               clamped_y;
  logic               result_valid;

  assign result_x_real = project_2 ? accumulator_real : ACCUMULATOR_WIDTH'(value_x_real_2);
  assign result_x_imag = project_2 ? accumulator_imag : ACCUMULATOR_WIDTH'(value_x_imag_2);
  assign result_y_real = project_2 ? '0 : ACCUMULATOR_WIDTH'(value_y_real_2);
  assign result_y_imag = project_2 ? '0 : ACCUMULATOR_WIDTH'(value_y_imag_2);
  assign rounded_x_real = 24'((result_x_real >>> (qru_pkg::FRACTION_BITS - 1)) + 1) >>> 1;
  assign rounded_x_imag = 24'((result_x_imag >>> (qru_pkg::FRACTION_BITS - 1)) + 1) >>> 1;
  assign rounded_y_real = 24'((result_y_real >>> (qru_pkg::FRACTION_BITS - 1)) + 1) >>> 1;
  assign rounded_y_imag = 24'((result_y_imag >>> (qru_pkg::FRACTION_BITS - 1)) + 1) >>> 1;

  // A correction product is only limited to 18 bits and is not counted.
  always_comb begin
    limited_x_real = limit(rounded_x_real, correct_2);
    limited_x_imag = limit(rounded_x_imag, correct_2);
    limited_y_real = limit(rounded_y_real, correct_2);
    limited_y_imag = limit(rounded_y_imag, correct_2);
    clamped_x_real = 24'(limited_x_real) != rounded_x_real;
    clamped_x_imag = 24'(limited_x_imag) != rounded_x_imag;
    clamped_y_real = 24'(limited_y_real) != rounded_y_real;
    clamped_y_imag = 24'(limited_y_imag) != rounded_y_imag;
  end

  assign clamped_x = ~correct_2 & (clamped_x_real | clamped_x_imag);
  assign clamped_y = ~correct_2 & (clamped_y_real | clamped_y_imag);
  assign result_valid = valid_2 && (!project_2 || last_2);

  // OUTPUT REGISTER (E6)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= result_valid;
    end
  end

  // The saturation count is zero whenever out_valid is low.
  always_ff @(posedge clk) begin
    out_x <= {limited_x_imag, limited_x_real};
    out_y <= {limited_y_imag, limited_y_real};
    out_saturated <= result_valid ? 2'(clamped_x) + 2'(clamped_y) : 2'd0;
  end

endmodule
