`timescale 1ns/1ps

module qru_angle_tb;

  localparam int LINES = 1 << 16;
  localparam int LATENCY = qru_pkg::ANGLE_LATENCY;
  localparam int EDGES = 2 * LINES + 64;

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
  vector_t expected [EDGES];
  logic    expected_valid [EDGES];
  int      edge_count = 0;
  int      errors = 0;
  int      checked = 0;
  int      saturations = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // OUTPUT CHECK
  vector_t want;

  always @(negedge clk) begin
    want = expected[edge_count < EDGES ? edge_count : 0];
    if (rst_n && edge_count < EDGES) begin
      if (out_valid !== expected_valid[edge_count]) begin
        errors++;
        if (errors <= 10) $display("FAIL edge %0d out_valid %b expected %b", edge_count, out_valid,
                                   expected_valid[edge_count]);
      end else if (out_valid) begin
        checked++;
        if (out_saturated) saturations++;
        if (out_c !== want.c || out_s !== want.s
            || out_kept !== want.kept
            || 4'(out_saturated) !== want.saturated) begin
          errors++;
          if (errors <= 10) $display("FAIL edge %0d a %h b %h got %h %h %h %0d expected %h %h %h %0d",
                                     edge_count, want.a, want.b,
                                     out_c, out_s, out_kept, out_saturated, want.c,
                                     want.s, want.kept,
                                     want.saturated);
        end
      end else if (out_saturated !== 1'b0) begin
        errors++;
        if (errors <= 10) $display("FAIL edge %0d out_saturated without out_valid", edge_count);
      end
    end
    if (!rst_n && out_valid !== 1'b0) begin
      errors++;
      $display("FAIL out_valid %b in reset", out_valid);
    end
  end

  // STIMULUS
  // Random idle cycles with random data fall between the pairs.
  initial begin
    string path;
    string text;
    int    file;
    int    count;
    int    seed;
    int    sample;
    vector_t next;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "missing +vectors");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh(path, vectors);
    file = $fopen(path, "r");
    count = 0;
    while (count < LINES && $fgets(text, file) > 0) count++;
    $fclose(file);
    for (int index = 0; index < EDGES; index++) begin
      expected_valid[index] = 1'b0;
      expected[index] = '0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int line = 0; line < count;) begin
      @(negedge clk);
      sample = edge_count + 1 + LATENCY;
      if ($urandom_range(4) == 0) begin
        in_valid = 1'b0;
        in_a = $urandom;
        in_b = $urandom;
      end else begin
        next = vectors[line];
        in_valid = 1'b1;
        in_a = next.a;
        in_b = next.b;
        expected[sample] = next;
        expected_valid[sample] = 1'b1;
        line++;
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
