`timescale 1ns/1ps

module periph_clock_tb;

  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic test_mode = 1'b0;
  logic core_rst_n;
  logic cfg_rst_n;
  logic cfg_clk;
  logic cfg_phase;

  qru_clock dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_aresetn (axi_aresetn),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_phase   (cfg_phase)
  );

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("FAIL %0t %s", $time, message);
  endtask

  // EDGE MONITORS
  int cfg_edges = 0;
  int clk_edges = 0;

  always @(posedge clk) clk_edges++;

  always @(posedge cfg_clk) begin
    cfg_edges++;
    if (!test_mode && (clk !== 1'b1 || cfg_phase !== 1'b1)) begin
      fail("cfg_clk edge outside a cycle with cfg_phase high");
    end
  end

  always @(posedge cfg_rst_n) begin
    if (!test_mode) begin
      #1;
      if (cfg_phase !== 1'b1) fail("configuration reset released with cfg_phase low");
    end
  end

  // RESET DELAYS
  real core_port_time;
  real cfg_port_time;

  task automatic move_port(bit core, bit level);
    repeat ($urandom_range(0, 3)) @(posedge clk);
    #(PERIOD * ($urandom_range(0, 99) / 100.0));
    if (core) begin
      rst_n = level;
      core_port_time = $realtime;
    end else begin
      axi_aresetn = level;
      cfg_port_time = $realtime;
    end
  endtask

  task automatic expect_delay(real start, real low, real high, string name);
    real delay = ($realtime - start) / PERIOD;
    if (delay < low || delay > high) begin
      fail($sformatf("%s after %0.2f cycles", name, delay));
    end
  endtask

  always @(core_rst_n) begin
    if (!test_mode && $realtime > 0) begin
      expect_delay(core_port_time, 2.0, 3.0, core_rst_n ? "core reset end" : "core reset start");
    end
  end

  always @(cfg_rst_n) begin
    if (!test_mode && $realtime > 0) begin
      expect_delay(cfg_port_time, 2.0, cfg_rst_n ? 4.0 : 3.0,
                   cfg_rst_n ? "configuration reset end" : "configuration reset start");
    end
  end

  task automatic expect_cfg_clk(bit running, int cycles, string name);
    int start = cfg_edges;
    repeat (cycles) @(posedge clk);
    if (running && cfg_edges - start != cycles / 2) begin
      fail($sformatf("%s: %0d cfg_clk edges in %0d cycles", name, cfg_edges - start, cycles));
    end
    if (!running && (cfg_edges != start || cfg_clk !== 1'b0)) begin
      fail($sformatf("%s: cfg_clk did not stop low", name));
    end
  endtask

  task automatic expect_clk_copy(int cycles);
    int start_cfg = cfg_edges;
    int start_clk = clk_edges;
    repeat (cycles) @(posedge clk);
    #1;
    if (cfg_edges - start_cfg != cycles || clk_edges - start_clk != cycles) begin
      fail($sformatf("%0d cfg_clk edges in %0d cycles of test mode", cfg_edges - start_cfg, cycles));
    end
  endtask

  // SEQUENCE
  initial begin
    core_port_time = 0.0;
    cfg_port_time = 0.0;
    repeat (6) @(posedge clk);
    expect_cfg_clk(1'b0, 20, "both resets at start");
    if (core_rst_n !== 1'b0 || cfg_rst_n !== 1'b0) fail("internal resets not asserted");

    for (int round = 0; round < 12; round++) begin
      bit core_first = round[0];

      // one port released, the other domain held
      move_port(core_first, 1'b1);
      repeat (6) @(posedge clk);
      expect_cfg_clk(1'b1, 20, "one domain in reset");
      if (core_first && cfg_rst_n !== 1'b0) fail("configuration reset ended early");
      if (!core_first && core_rst_n !== 1'b0) fail("core reset ended early");
      move_port(!core_first, 1'b1);
      repeat (6) @(posedge clk);
      if (core_rst_n !== 1'b1 || cfg_rst_n !== 1'b1) fail("internal resets not released");
      expect_cfg_clk(1'b1, 20, "both domains running");

      // a reset of one domain alone
      move_port(round[1], 1'b0);
      repeat (6) @(posedge clk);
      expect_cfg_clk(1'b1, 20, "reset of one domain alone");
      move_port(round[1], 1'b1);
      repeat (6) @(posedge clk);

      // both resets
      move_port(1'b1, 1'b0);
      move_port(1'b0, 1'b0);
      repeat (6) @(posedge clk);
      expect_cfg_clk(1'b0, 20, "both resets");
      if (cfg_phase !== 1'b0) fail("cfg_phase not cleared");
    end

    // shift mode
    test_mode = 1'b1;
    #1;
    if (core_rst_n !== rst_n || cfg_rst_n !== axi_aresetn) fail("test mode bypass");
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    #1;
    if (core_rst_n !== 1'b1 || cfg_rst_n !== 1'b1) fail("test mode bypass release");
    expect_clk_copy(10);

    if (errors == 0) $display("PASS periph_clock");
    else $fatal(1, "periph_clock: %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "periph_clock: watchdog");
  end

endmodule
