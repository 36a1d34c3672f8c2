`timescale 1ns/1ps

module periph_regfile_tb;

  localparam real PERIOD = 10.0;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] COMMAND = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] LOADED_LO = 12'h018;
  localparam logic [11:0] LOADED_HI = 12'h01C;
  localparam logic [11:0] UPDATES = 12'h020;
  localparam logic [11:0] SATURATIONS = 12'h034;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic core_rst_n;
  logic cfg_rst_n;
  logic cfg_clk;
  logic cfg_phase;

  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic        cfg_irq;

  logic        hold;
  logic        step;
  logic        busy = 1'b0;
  logic        output_pending = 1'b0;
  logic [63:0] loaded = '0;
  logic        ev_update = 1'b0;
  logic        ev_load = 1'b0;
  logic        ev_dropped_correction = 1'b0;
  logic [6:0]  ev_dropped_words = '0;
  logic        ev_bad_header = 1'b0;
  logic [1:0]  ev_saturations = '0;

  qru_clock u_clock (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_aresetn (axi_aresetn),
    .test_mode   (1'b0),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_phase   (cfg_phase)
  );

  qru_regfile dut (
    .core_clk              (clk),
    .cfg_clk               (cfg_clk),
    .core_rst_n            (core_rst_n),
    .cfg_rst_n             (cfg_rst_n),
    .cfg_phase             (cfg_phase),
    .axi_awaddr            (axi_awaddr),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_bresp             (axi_bresp),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_araddr            (axi_araddr),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .cfg_irq               (cfg_irq),
    .hold                  (hold),
    .step                  (step),
    .busy                  (busy),
    .output_pending        (output_pending),
    .loaded                (loaded),
    .ev_update             (ev_update),
    .ev_load               (ev_load),
    .ev_dropped_correction (ev_dropped_correction),
    .ev_dropped_words      (ev_dropped_words),
    .ev_bad_header         (ev_bad_header),
    .ev_saturations        (ev_saturations)
  );

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;

  task automatic check(logic [31:0] actual, logic [31:0] expected, string name);
    if (actual !== expected) begin
      errors++;
      $display("FAIL %0t %s: 0x%08x, expected 0x%08x", $time, name, actual, expected);
    end
  endtask

  // MASTER
  // The master runs on clk and moves only at the end of a cycle with
  // cfg_phase high, as the interface allows.
  task automatic cfg_edge();
    do @(posedge clk); while (cfg_phase !== 1'b1);
  endtask

  task automatic send_address(logic [11:0] address, int delay);
    repeat (delay) cfg_edge();
    #1;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    do cfg_edge(); while (!axi_awready);
    #1;
    axi_awvalid = 1'b0;
  endtask

  task automatic send_data(logic [31:0] data, logic [3:0] strobe, int delay);
    repeat (delay) cfg_edge();
    #1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    do cfg_edge(); while (!axi_wready);
    #1;
    axi_wvalid = 1'b0;
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                       int address_delay = 0, int data_delay = 0, logic [1:0] resp = OKAY);
    fork
      send_address(address, address_delay);
      send_data(data, strobe, data_delay);
    join
    #1;
    axi_bready = 1'b1;
    do cfg_edge(); while (!axi_bvalid);
    check(32'(axi_bresp), 32'(resp), $sformatf("bresp of write 0x%03x", address));
    #1;
    axi_bready = 1'b0;
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data, input logic [1:0] resp = OKAY);
    #1;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do cfg_edge(); while (!axi_arready);
    #1;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do cfg_edge(); while (!axi_rvalid);
    data = axi_rdata;
    check(32'(axi_rresp), 32'(resp), $sformatf("rresp of read 0x%03x", address));
    #1;
    axi_rready = 1'b0;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [1:0] resp = OKAY);
    logic [31:0] data;
    read(address, data, resp);
    check(data, expected, $sformatf("read 0x%03x", address));
  endtask

  // CORE EVENTS
  longint expected_counts [6];

  task automatic clear_expected();
    for (int index = 0; index < 6; index++) expected_counts[index] = 0;
  endtask

  task automatic core_event(int update, int load, int dropped, int words, int bad, int saturations);
    #1;
    ev_update = 1'(update);
    ev_load = 1'(load);
    ev_dropped_correction = 1'(dropped);
    ev_dropped_words = 7'(words);
    ev_bad_header = 1'(bad);
    ev_saturations = 2'(saturations);
    @(posedge clk);
    expected_counts[0] += update;
    expected_counts[1] += load;
    expected_counts[2] += dropped;
    expected_counts[3] += words;
    expected_counts[4] += bad;
    expected_counts[5] += saturations;
    #1;
    ev_update = 1'b0;
    ev_load = 1'b0;
    ev_dropped_correction = 1'b0;
    ev_dropped_words = '0;
    ev_bad_header = 1'b0;
    ev_saturations = '0;
  endtask

  task automatic expect_counters(string name);
    repeat (4) @(posedge clk);
    for (int index = 0; index < 6; index++) begin
      logic [31:0] data;
      read(UPDATES + 12'(4 * index), data);
      check(data, 32'(expected_counts[index]), $sformatf("%s counter %0d", name, index));
    end
  endtask

  // STEP MONITOR
  int steps_taken = 0;
  int step_cycles = 0;

  always @(posedge clk) begin
    if (step === 1'b1) step_cycles++;
    if (step === 1'b1 && cfg_phase === 1'b1) steps_taken++;
  end

  // RESET OUTPUTS
  task automatic expect_quiet(string name);
    check({26'b0, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, cfg_irq}, 32'b0, name);
    check({30'b0, hold, step}, 32'b0, {name, " hold and step"});
  endtask

  // TESTS
  task automatic test_reset();
    clear_expected();
    repeat (4) @(posedge clk);
    expect_quiet("outputs in reset");
    #3;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    repeat (2) @(posedge clk);
    expect_quiet("outputs while reset synchronises");
  endtask

  task automatic test_decoding();
    expect_read(ID, 32'h5152_0001);
    expect_read(ID + 12'd3, 32'h5152_0001);
    for (logic [11:0] address = CONTROL; address <= SATURATIONS; address += 12'd4) begin
      expect_read(address, 32'b0);
    end
    expect_read(12'h038, 32'b0, SLVERR);
    expect_read(12'h100, 32'b0, SLVERR);
    expect_read(12'hFFC, 32'b0, SLVERR);
    write(12'h038, 32'hFFFF_FFFF, 4'hF, 0, 0, SLVERR);
    write(12'hFFC, 32'hFFFF_FFFF, 4'hF, 0, 0, SLVERR);
    write(ID, 32'h0, 4'hF);
    expect_read(ID, 32'h5152_0001);
    write(STATUS, 32'hFFFF_FFFF, 4'hF);
    write(UPDATES, 32'hFFFF_FFFF, 4'hF);
    expect_read(UPDATES, 32'b0);
  endtask

  task automatic test_strobes();
    write(CONTROL, 32'hFFFF_FFFF, 4'hE);
    expect_read(CONTROL, 32'h0);
    write(CONTROL, 32'hFFFF_FFFF, 4'h1);
    expect_read(CONTROL, 32'h1);
    check(32'(hold), 32'h1, "hold output");
    write(CONTROL, 32'hFFFF_FFFE, 4'hF);
    expect_read(CONTROL + 12'd2, 32'h0);
    check(32'(hold), 32'h0, "hold output cleared");
    write(IRQ_ENABLE, 32'hFFFF_FFFF, 4'h1);
    expect_read(IRQ_ENABLE, 32'hF);
    write(IRQ_ENABLE, 32'h0, 4'hE);
    expect_read(IRQ_ENABLE, 32'hF);
    write(IRQ_ENABLE, 32'h5, 4'h1);
    expect_read(IRQ_ENABLE, 32'h5);
  endtask

  task automatic test_channel_order();
    write(CONTROL, 32'h1, 4'h1, 3, 0);
    expect_read(CONTROL, 32'h1);
    write(CONTROL, 32'h0, 4'h1, 0, 3);
    expect_read(CONTROL, 32'h0);
    write(IRQ_ENABLE, 32'hA, 4'h1, 1, 0);
    expect_read(IRQ_ENABLE, 32'hA);
    write(IRQ_ENABLE, 32'h0, 4'h1, 0, 1);
    expect_read(IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_read_during_write();
    fork
      write(CONTROL, 32'h1, 4'h1);
      expect_read(CONTROL, 32'h0);
    join
    expect_read(CONTROL, 32'h1);
    write(CONTROL, 32'h0, 4'h1);
    fork
      write(CONTROL, 32'h1, 4'h1);
      begin
        cfg_edge();
        expect_read(CONTROL, 32'h0);
      end
    join
    expect_read(CONTROL, 32'h1);
    write(CONTROL, 32'h0, 4'h1);
  endtask

  task automatic test_status();
    busy = 1'b1;
    expect_read(STATUS, 32'h1);
    output_pending = 1'b1;
    busy = 1'b0;
    expect_read(STATUS, 32'h2);
    loaded = 64'h8000_0001_F00D_0003;
    expect_read(LOADED_LO, 32'hF00D_0003);
    expect_read(LOADED_HI, 32'h8000_0001);
    output_pending = 1'b0;
    loaded = '0;
  endtask

  task automatic test_step();
    write(COMMAND, 32'h1, 4'h1);
    repeat (4) @(posedge clk);
    check(32'(steps_taken), 32'd1, "steps after one command");
    check(32'(step_cycles), 32'd2, "step length in core cycles");
    write(COMMAND, 32'h0, 4'hF);
    write(COMMAND, 32'h1, 4'h0);
    write(COMMAND, 32'hFFFF_FFFE, 4'hF);
    repeat (4) @(posedge clk);
    check(32'(steps_taken), 32'd1, "steps after commands of zero");
    write(COMMAND, 32'h1, 4'hF);
    write(COMMAND, 32'h1, 4'hF);
    repeat (4) @(posedge clk);
    check(32'(steps_taken), 32'd3, "steps after two commands");
    expect_read(COMMAND, 32'h0);
  endtask

  task automatic test_counters();
    for (int cycle = 0; cycle < 40; cycle++) begin
      core_event(1, 1, 1, 65, 1, 3);
    end
    expect_counters("back to back");
    for (int cycle = 0; cycle < 300; cycle++) begin
      core_event($urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(0, 1),
                 $urandom_range(0, 3) == 0 ? $urandom_range(0, 65) : $urandom_range(0, 2),
                 $urandom_range(0, 1), $urandom_range(0, 3));
    end
    expect_counters("random");
  endtask

  task automatic test_latency();
    for (int offset = 0; offset < 2; offset++) begin
      logic [31:0] previous;
      read(UPDATES, previous);
      repeat (offset) @(posedge clk);
      core_event(1, 0, 0, 0, 0, 0);
      repeat (2) @(posedge clk);
      #1;
      axi_araddr = UPDATES;
      axi_arvalid = 1'b1;
      do cfg_edge(); while (!axi_arready);
      #1;
      axi_arvalid = 1'b0;
      axi_rready = 1'b1;
      do cfg_edge(); while (!axi_rvalid);
      check(axi_rdata, previous + 32'd1, $sformatf("event seen four cycles later, offset %0d", offset));
      #1;
      axi_rready = 1'b0;
    end
  endtask

  task automatic settle();
    repeat (4) @(posedge clk);
  endtask

  task automatic test_interrupts();
    write(IRQ_STATUS, 32'hF, 4'h0);
    expect_read(IRQ_STATUS, 32'hF);
    write(IRQ_STATUS, 32'hF, 4'hF);
    expect_read(IRQ_STATUS, 32'h0);
    check(32'(cfg_irq), 32'h0, "cfg_irq with no cause");
    core_event(0, 0, 1, 0, 0, 0);
    settle();
    expect_read(IRQ_STATUS, 32'h1);
    check(32'(cfg_irq), 32'h0, "cfg_irq of a disabled cause");
    write(IRQ_ENABLE, 32'h1, 4'h1);
    check(32'(cfg_irq), 32'h1, "cfg_irq of dropped");
    write(IRQ_STATUS, 32'h1, 4'h0);
    expect_read(IRQ_STATUS, 32'h1);
    write(IRQ_STATUS, 32'hE, 4'h1);
    expect_read(IRQ_STATUS, 32'h1);
    write(IRQ_STATUS, 32'h1, 4'h1);
    check(32'(cfg_irq), 32'h0, "cfg_irq after the clear");
    expect_read(IRQ_STATUS, 32'h0);
    core_event(0, 0, 0, 1, 0, 0);
    settle();
    expect_read(IRQ_STATUS, 32'h2);
    write(IRQ_STATUS, 32'h2, 4'h1);
    core_event(0, 0, 0, 0, 1, 0);
    core_event(0, 0, 0, 0, 0, 1);
    settle();
    expect_read(IRQ_STATUS, 32'h6);
    write(IRQ_STATUS, 32'hF, 4'h1);
    core_event(1, 0, 0, 0, 0, 0);
    settle();
    expect_read(IRQ_STATUS, 32'h8);
    write(IRQ_STATUS, 32'hF, 4'h1);
    core_event(0, 1, 0, 0, 0, 0);
    settle();
    expect_read(IRQ_STATUS, 32'h8);
    check(32'(cfg_irq), 32'h0, "cfg_irq of a disabled done");
    write(IRQ_ENABLE, 32'h8, 4'h1);
    check(32'(cfg_irq), 32'h1, "cfg_irq of done");
  endtask

  task automatic test_event_during_clear();
    // The write takes effect at the second edge after both channels are
    // taken, together with the events of the two core cycles before it.
    write(IRQ_STATUS, 32'hF, 4'h1);
    expect_read(IRQ_STATUS, 32'h0);
    fork
      write(IRQ_STATUS, 32'h8, 4'h1);
      begin
        do cfg_edge(); while (!(axi_awvalid && axi_awready));
        core_event(0, 1, 0, 0, 0, 0);
      end
    join
    expect_read(IRQ_STATUS, 32'h8);
    write(IRQ_STATUS, 32'h8, 4'h1);
    expect_read(IRQ_STATUS, 32'h0);
  endtask

  task automatic test_core_reset();
    write(CONTROL, 32'h1, 4'h1);
    expect_counters("before core reset");
    #2;
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    expect_read(CONTROL, 32'h1);
    expect_read(IRQ_ENABLE, 32'h8);
    #3;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    expect_counters("after core reset");
  endtask

  task automatic test_cfg_reset();
    fork
      send_address(CONTROL, 0);
      send_data(32'h1, 4'h1, 0);
    join
    #2;
    axi_aresetn = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    for (int cycle = 0; cycle < 8; cycle++) begin
      expect_quiet("outputs in configuration reset");
      core_event(1, 0, 0, 0, 0, 0);
    end
    #3;
    axi_aresetn = 1'b1;
    repeat (6) @(posedge clk);
    check(32'(axi_bvalid), 32'h0, "no response after the reset");
    clear_expected();
    for (logic [11:0] address = CONTROL; address <= SATURATIONS; address += 12'd4) begin
      expect_read(address, 32'b0);
    end
    core_event(1, 1, 1, 5, 1, 2);
    expect_counters("after configuration reset");
    write(IRQ_ENABLE, 32'h3, 4'h1);
    expect_read(IRQ_ENABLE, 32'h3);
  endtask

  // SEQUENCE
  initial begin
    test_reset();
    test_decoding();
    test_strobes();
    test_channel_order();
    test_read_during_write();
    test_status();
    test_step();
    test_counters();
    test_latency();
    test_interrupts();
    test_event_during_clear();
    test_core_reset();
    test_cfg_reset();

    if (errors == 0) $display("PASS periph_regfile");
    else $fatal(1, "periph_regfile: %0d errors", errors);
    $finish;
  end

  initial begin
    #500us;
    $fatal(1, "periph_regfile: watchdog");
  end

endmodule
