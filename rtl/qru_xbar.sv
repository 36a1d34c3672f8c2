// Bank buses, forwarding buffer and operand selection around the rotator.
module qru_xbar (
  input  logic             clk,
  input  logic             test_mode,

  // BANK BUSES
  input  logic [7:0][63:0] bank_data,
  output logic [63:0]      write_even,
  output logic [63:0]      write_odd,

  // ROTATOR OPERANDS
  input  logic             x_bus,
  input  logic             x_forward,
  input  logic             x_vector,
  input  logic             x_odd,
  input  logic             x_half,
  input  logic             y_bus,
  input  logic             y_forward,
  input  logic             y_vector,
  input  logic             y_odd,
  input  logic             y_half,
  input  logic [3:0]       forward_read_index,
  input  logic             angle_bypass,
  input  logic             angle_slot,
  input  logic             angle_alpha,
  input  logic [63:0]      uv_data,
  output logic [31:0]      rotator_x,
  output logic [31:0]      rotator_y,
  output logic [15:0]      rotator_c,
  output logic [31:0]      rotator_s,
  output logic [31:0]      rotator_u0,
  output logic [31:0]      rotator_u1,

  // ANGLE OPERANDS
  input  logic             sub_capture,
  input  logic             sub_odd,
  input  logic             sub_half,
  input  logic             a_projection,
  input  logic [2:0]       a_index,
  input  logic             a_result_x,
  input  logic             a_result_y,
  input  logic             a_corrected,
  input  logic             b_projection,
  input  logic             b_kept,
  input  logic             b_sub,
  input  logic             b_result_y,
  output logic [31:0]      angle_a,
  output logic [31:0]      angle_b,
  input  logic [15:0]      angle_c,
  input  logic [31:0]      angle_s,
  input  logic [31:0]      angle_kept,
  input  logic [1:0]       angle_load,
  input  logic             kept_load,

  // ROTATOR RESULTS
  input  logic [35:0]      result_x,
  input  logic [35:0]      result_y,
  input  logic             result_y_zero,
  input  logic             forward_write,
  input  logic [3:0]       forward_write_index,
  input  logic             forward_from_y,
  input  logic             forward_add,
  input  logic             hold_capture,
  input  logic             hold_swap,
  input  logic             even_from_x,
  input  logic             even_from_y,
  input  logic             even_from_load,
  input  logic             odd_from_x,
  input  logic             odd_from_y,
  input  logic             odd_from_load,
  input  logic             product_capture,
  input  logic [1:0]       product_index,
  input  logic             projection_capture,
  input  logic [2:0]       projection_index,
  output logic             correction_clamped,

  // LOAD WORDS
  input  logic [63:0]      load_data,
  input  logic             load_capture,
  input  logic             load_hold
);

  function automatic logic [31:0] half_of(logic [63:0] word, logic high);
    return high ? word[63:32] : word[31:0];
  endfunction

  // Results carry 18-bit parts that are already clamped to 16 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] entry_of(logic [35:0] wide);
    return {wide[33:18], wide[15:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [15:0] clamp(logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // READ BUSES
  // Each bank gates its port register onto the bus of its parity.
  logic [63:0] bus_even;
  logic [63:0] bus_odd;

  assign bus_even = bank_data[0] | bank_data[2] | bank_data[4] | bank_data[6];
  assign bus_odd = bank_data[1] | bank_data[3] | bank_data[5] | bank_data[7];

  // FORWARDING BUFFER
  // One entry per entry pair of a line. A rotation reads an entry before it
  // writes the same entry with its own result, so one line of storage holds
  // the line passed from each rotation to the next.
  logic [31:0] forward [16];
  logic [31:0] forward_value;

  for (genvar entry = 0; entry < 16; entry++) begin : g_forward
    logic        forward_clk;
    logic [31:0] stored;

    qru_clock_gate u_gate (
      .clk         (clk),
      .enable      (forward_write && forward_write_index == 4'(entry)),
      .test_enable (test_mode),
      .gated_clk   (forward_clk)
    );

    always_ff @(posedge forward_clk) begin
      stored <= forward_value;
    end

    assign forward[entry] = stored;
  end

  // ROTATOR OPERANDS
  logic [31:0] forward_entry;
  logic [31:0] x_bus_entry;
  logic [31:0] y_bus_entry;

  assign forward_entry = forward[forward_read_index];
  assign x_bus_entry = half_of(x_odd ? bus_odd : bus_even, x_half);
  assign y_bus_entry = half_of(y_odd ? bus_odd : bus_even, y_half);

  assign rotator_x = ({32{x_bus}} & x_bus_entry)
                   | ({32{x_forward}} & forward_entry)
                   | ({32{x_vector}} & uv_data[31:0]);
  assign rotator_y = ({32{y_bus}} & y_bus_entry)
                   | ({32{y_forward}} & forward_entry)
                   | ({32{y_vector}} & uv_data[63:32]);
  assign rotator_u0 = uv_data[31:0];
  assign rotator_u1 = uv_data[63:32];

  // ANGLES
  // Two held angles let the next rotation's angle arrive while the current
  // rotation still runs. An angle that arrives in the first cycle of its
  // rotation goes to the rotator directly.
  logic [15:0] held_c [2];
  logic [31:0] held_s [2];
  logic [31:0] kept;

  for (genvar slot = 0; slot < 2; slot++) begin : g_angle
    logic        angle_clk;
    logic [15:0] stored_c;
    logic [31:0] stored_s;

    qru_clock_gate u_gate (
      .clk         (clk),
      .enable      (angle_load[slot]),
      .test_enable (test_mode),
      .gated_clk   (angle_clk)
    );

    always_ff @(posedge angle_clk) begin
      stored_c <= angle_c;
      stored_s <= angle_s;
    end

    assign held_c[slot] = stored_c;
    assign held_s[slot] = stored_s;
  end

  logic kept_clk;

  qru_clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (kept_load),
    .test_enable (test_mode),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept <= angle_kept;
  end

  assign rotator_c = angle_bypass ? angle_c : held_c[angle_slot];
  assign rotator_s = angle_alpha ? kept : angle_bypass ? angle_s : held_s[angle_slot];

  // RESULT ENTRIES
  logic [31:0] x_entry;
  logic [31:0] y_entry;

  assign x_entry = entry_of(result_x);
  assign y_entry = result_y_zero ? 32'd0 : entry_of(result_y);

  // CORRECTION PRODUCTS
  // The eight rounded products wait here for row 0 to leave the first sweep.
  logic [71:0] products [4];

  for (genvar index = 0; index < 4; index++) begin : g_product
    logic        product_clk;
    logic [71:0] stored;

    qru_clock_gate u_gate (
      .clk         (clk),
      .enable      (product_capture && product_index == 2'(index)),
      .test_enable (test_mode),
      .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
      stored <= {result_y, result_x};
    end

    assign products[index] = stored;
  end

  // CORRECTION ADD
  logic [71:0]        product_pair;
  logic [35:0]        product;
  logic signed [18:0] sum_real;
  logic signed [18:0] sum_imag;
  logic [31:0]        corrected;

  assign product_pair = products[forward_write_index[2:1]];
  assign product = forward_write_index[0] ? product_pair[71:36] : product_pair[35:0];
  assign sum_real = 19'(signed'(result_x[17:0])) + 19'(signed'(product[17:0]));
  assign sum_imag = 19'(signed'(result_x[35:18])) + 19'(signed'(product[35:18]));
  assign corrected = {clamp(sum_imag), clamp(sum_real)};
  assign correction_clamped = forward_write & forward_add
                            & (sum_real != 19'(signed'(corrected[15:0]))
                             | sum_imag != 19'(signed'(corrected[31:16])));

  assign forward_value = forward_add ? corrected : forward_from_y ? y_entry : x_entry;

  // PROJECTIONS
  // w of every line but line 6 waits here for its angle; slot 6 holds w_7.
  logic [31:0] projections [7];

  for (genvar index = 0; index < 7; index++) begin : g_projection
    logic        projection_clk;
    logic [31:0] stored;

    qru_clock_gate u_gate (
      .clk         (clk),
      .enable      (projection_capture && projection_index == 3'(index)),
      .test_enable (test_mode),
      .gated_clk   (projection_clk)
    );

    always_ff @(posedge projection_clk) begin
      stored <= x_entry;
    end

    assign projections[index] = stored;
  end

  // SUBDIAGONAL ENTRY
  logic        sub_clk;
  logic [31:0] sub;

  qru_clock_gate u_sub_gate (
    .clk         (clk),
    .enable      (sub_capture),
    .test_enable (test_mode),
    .gated_clk   (sub_clk)
  );

  always_ff @(posedge sub_clk) begin
    sub <= half_of(sub_odd ? bus_odd : bus_even, sub_half);
  end

  // ANGLE OPERANDS
  assign angle_a = ({32{a_projection}} & projections[a_index])
                 | ({32{a_result_x}} & x_entry)
                 | ({32{a_result_y}} & y_entry)
                 | ({32{a_corrected}} & corrected);
  assign angle_b = ({32{b_projection}} & projections[6])
                 | ({32{b_kept}} & kept)
                 | ({32{b_sub}} & sub)
                 | ({32{b_result_y}} & y_entry);

  // LOAD WORDS
  logic        load_clk;
  logic [63:0] load_word;

  qru_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_capture),
    .test_enable (test_mode),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_word <= load_data;
  end

  // WRITE REGISTERS
  // A word's first entry pair waits in the hold register for the second,
  // which is still in the rotator's output register. Both then drive the
  // write bus for the cycle before the SRAM write edge.
  logic        hold_clk;
  logic [31:0] hold_even;
  logic [31:0] hold_odd;
  logic [31:0] load_high;
  logic [31:0] even_high;
  logic [31:0] odd_high;

  qru_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_capture | load_hold),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (load_hold) begin
      hold_even <= load_word[31:0];
      hold_odd  <= load_word[31:0];
      load_high <= load_word[63:32];
    end else begin
      hold_even <= hold_swap ? y_entry : x_entry;
      hold_odd  <= hold_swap ? x_entry : y_entry;
    end
  end

  assign even_high = ({32{even_from_x}} & x_entry)
                   | ({32{even_from_y}} & y_entry)
                   | ({32{even_from_load}} & load_high);
  assign odd_high = ({32{odd_from_x}} & x_entry)
                  | ({32{odd_from_y}} & y_entry)
                  | ({32{odd_from_load}} & load_high);

  assign write_even = {even_high, hold_even};
  assign write_odd = {odd_high, hold_odd};

endmodule
