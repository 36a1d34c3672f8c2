`timescale 1ns/1ps

module qru_angle_tb;

  localparam int LINES = 1 << 16;
  localparam int LATENCY = qru_pkg::ANGLE_LATENCY;
  localparam int GAP_MIN = 8;
  localparam int GAP_MAX = 12;

  typedef struct packed {
    logic [31:0] a;
    logic [31:0] b;
    logic [15:0] c;
    logic [31:0] s;
    logic [31:0] kept;
    logic [3:0]  saturated;
  } vector_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_a = '0;
  logic [31:0] in_b = '0;
  logic        out_valid;
  logic [15:0] out_c;
  logic [31:0] out_s;
  logic [31:0] out_kept;
  logic        out_saturated;

  qru_angle dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_a          (in_a),
    .in_b          (in_b),
    .out_valid     (out_valid),
    .out_c         (out_c),
    .out_s         (out_s),
    .out_kept      (out_kept),
    .out_saturated (out_saturated)
  );

  always #5 clk = ~clk;

  vector_t vectors [LINES];
  vector_t expected [int];
  int      edge_count = 0;
  int      errors = 0;
  int      checked = 0;
  int      saturations = 0;
  logic    held = 1'b0;
  vector_t last;
  logic [15:0] held_c;
  logic [31:0] held_s;
  logic [31:0] held_kept;

  always @(posedge clk) edge_count <= edge_count + 1;

  // OUTPUT CHECK
  // A result is due exactly LATENCY edges after its pair and holds until
  // the next one.
  always @(negedge clk) begin
    if (!rst_n && out_valid !== 1'b0) begin
      errors++;
      $display("FAIL out_valid %b in reset", out_valid);
    end else if (rst_n && out_valid !== expected.exists(edge_count)) begin
      errors++;
      if (errors <= 10) $display("FAIL edge %0d out_valid %b expected %b", edge_count, out_valid,
                                 expected.exists(edge_count));
    end else if (rst_n && out_valid) begin
      last = expected[edge_count];
      held = 1'b1;
      held_c = out_c;
      held_s = out_s;
      held_kept = out_kept;
      checked++;
      if (out_saturated) saturations++;
      if (out_c !== last.c || out_s !== last.s || out_kept !== last.kept
          || 4'(out_saturated) !== last.saturated) begin
        errors++;
        if (errors <= 10) $display("FAIL edge %0d a %h b %h got %h %h %h %0d expected %h %h %h %0d",
                                   edge_count, last.a, last.b, out_c, out_s, out_kept,
                                   out_saturated, last.c, last.s, last.kept, last.saturated);
      end
      expected.delete(edge_count);
    end else if (rst_n && out_saturated !== 1'b0) begin
      errors++;
      if (errors <= 10) $display("FAIL edge %0d out_saturated without out_valid", edge_count);
    end else if (rst_n && held && (out_c !== held_c || out_s !== held_s || out_kept !== held_kept)) begin
      errors++;
      if (errors <= 10) $display("FAIL edge %0d result not held", edge_count);
    end
  end

  // STIMULUS
  // Pairs follow each other by GAP_MIN to GAP_MAX cycles, with random data
  // on the inputs between them.
  initial begin
    string path;
    string text;
    int    file;
    int    count;
    int    seed;
    int    gap;
    vector_t next;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "missing +vectors");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh(path, vectors);
    file = $fopen(path, "r");
    count = 0;
    while (count < LINES && $fgets(text, file) > 0) count++;
    $fclose(file);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat ($urandom_range(GAP_MAX)) begin
      @(negedge clk);
      in_a = $urandom;
      in_b = $urandom;
    end
    for (int line = 0; line < count; line++) begin
      @(negedge clk);
      next = vectors[line];
      in_valid = 1'b1;
      in_a = next.a;
      in_b = next.b;
      expected[edge_count + 1 + LATENCY] = next;
      gap = $urandom_range(GAP_MAX, GAP_MIN);
      repeat (gap - 1) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_a = $urandom;
        in_b = $urandom;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);

    $display("angle: %0d results, %0d saturated, %0d errors", checked, saturations, errors);
    if (errors == 0 && checked == count) begin
      $display("PASS qru_angle");
    end else begin
      $display("FAIL qru_angle");
    end
    $finish;
  end

endmodule
