`timescale 1ns/1ps

module qru_rotator_tb;

  localparam int LINES = 1 << 17;
  localparam int LATENCY = qru_pkg::ROTATOR_LATENCY;
  localparam int EDGES = 2 * LINES + 64;

  typedef struct packed {
    logic [3:0]  mode;
    logic [3:0]  first;
    logic [3:0]  last;
    logic [31:0] x;
    logic [31:0] y;
    logic [15:0] c;
    logic [31:0] s;
    logic [31:0] u0;
    logic [31:0] u1;
    logic [3:0]  valid;
    logic [35:0] out_x;
    logic [35:0] out_y;
    logic [3:0]  saturated;
  } vector_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [1:0]  in_mode = '0;
  logic [31:0] in_x = '0;
  logic [31:0] in_y = '0;
  logic [15:0] in_c = '0;
  logic [31:0] in_s = '0;
  logic [31:0] in_u0 = '0;
  logic [31:0] in_u1 = '0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic        out_valid;
  logic [35:0] out_x;
  logic [35:0] out_y;
  logic [1:0]  out_saturated;

  qru_rotator dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_mode       (in_mode),
    .in_x          (in_x),
    .in_y          (in_y),
    .in_c          (in_c),
    .in_s          (in_s),
    .in_u0         (in_u0),
    .in_u1         (in_u1),
    .in_first      (in_first),
    .in_last       (in_last),
    .out_valid     (out_valid),
    .out_x         (out_x),
    .out_y         (out_y),
    .out_saturated (out_saturated)
  );

  always #5 clk = ~clk;

  vector_t vectors [LINES];
  vector_t expected [EDGES];
  logic    expected_valid [EDGES];
  int      edge_count = 0;
  int      errors = 0;
  int      checked = 0;
  int      operations [4] = '{0, 0, 0, 0};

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
        if (out_x !== want.out_x || out_y !== want.out_y
            || 4'(out_saturated) !== want.saturated) begin
          errors++;
          if (errors <= 10) $display("FAIL edge %0d mode %0d got %h %h %0d expected %h %h %0d",
                                     edge_count, want.mode, out_x, out_y, out_saturated,
                                     want.out_x, want.out_y,
                                     want.saturated);
        end
      end else if (out_saturated !== 2'd0) begin
        errors++;
        if (errors <= 10) $display("FAIL edge %0d out_saturated %0d without out_valid", edge_count,
                                   out_saturated);
      end
    end
    if (!rst_n && out_valid !== 1'b0) begin
      errors++;
      $display("FAIL out_valid %b in reset", out_valid);
    end
  end

  // STIMULUS
  // Random idle cycles with random data fall between and inside operations.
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
        in_mode = 2'($urandom);
        in_x = $urandom;
        in_y = $urandom;
        in_c = 16'($urandom);
        in_s = $urandom;
        in_u0 = $urandom;
        in_u1 = $urandom;
        in_first = 1'($urandom);
        in_last = 1'($urandom);
      end else begin
        next = vectors[line];
        in_valid = 1'b1;
        in_mode = next.mode[1:0];
        in_x = next.x;
        in_y = next.y;
        in_c = next.c;
        in_s = next.s;
        in_u0 = next.u0;
        in_u1 = next.u1;
        in_first = next.first[0];
        in_last = next.last[0];
        expected[sample] = next;
        expected_valid[sample] = next.valid[0];
        if (next.valid[0]) operations[next.mode[1:0]]++;
        line++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);

    $display("rotator: %0d results (row %0d, column %0d, project %0d, correct %0d), %0d errors",
             checked, operations[0], operations[1], operations[2], operations[3], errors);
    if (errors == 0 && checked == count - 3 * operations[2]) begin
      $display("PASS qru_rotator");
    end else begin
      $display("FAIL qru_rotator");
    end
    $finish;
  end

endmodule
