`timescale 1ns/1ps

module periph_output_tb;

  localparam real PERIOD = 10.0;
  localparam int DEPTH = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        push0_valid = 1'b0;
  logic [11:0] push0_addr = '0;
  logic [63:0] push0_data = '0;
  logic        push1_valid = 1'b0;
  logic [11:0] push1_addr = '0;
  logic [63:0] push1_data = '0;
  logic [6:0]  count;
  logic        output_pending;
  logic [63:0] pre_data;
  logic [11:0] pre_addr;
  logic        pre_valid;
  logic        pre_ready = 1'b0;

  qru_output dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .push0_valid    (push0_valid),
    .push0_addr     (push0_addr),
    .push0_data     (push0_data),
    .push1_valid    (push1_valid),
    .push1_addr     (push1_addr),
    .push1_data     (push1_data),
    .count          (count),
    .output_pending (output_pending),
    .pre_data       (pre_data),
    .pre_addr       (pre_addr),
    .pre_valid      (pre_valid),
    .pre_ready      (pre_ready)
  );

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) $display("FAIL %0t %s", $time, message);
  endtask

  // SCOREBOARD
  logic [75:0] expected [$];
  int          sequence_number = 0;
  int          taken = 0;
  bit          was_held = 1'b0;
  logic [75:0] held_word;

  function automatic logic [75:0] make_word();
    logic [75:0] word = {12'(sequence_number * 7), 32'(sequence_number), ~32'(sequence_number)};
    sequence_number++;
    return word;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (was_held && (pre_valid !== 1'b1 || {pre_addr, pre_data} !== held_word)) begin
        fail("word changed while pre_ready was low");
      end
      was_held = pre_valid && !pre_ready;
      held_word = {pre_addr, pre_data};
      if (pre_valid && pre_ready) begin
        if (expected.size() == 0) begin
          fail("word with none expected");
        end else begin
          if ({pre_addr, pre_data} !== expected[0]) begin
            fail($sformatf("word 0x%019x, expected 0x%019x", {pre_addr, pre_data}, expected[0]));
          end
          void'(expected.pop_front());
        end
        taken++;
      end
    end else begin
      was_held = 1'b0;
    end
  end

  // DRIVERS
  // pushes never exceed the room that count shows, as the sequencer ensures
  task automatic drive_cycle(int push_percent, int ready_percent);
    int room = DEPTH - int'(count);
    bit first = $urandom_range(0, 99) < push_percent;
    bit both = first && $urandom_range(0, 1);
    bit port = $urandom_range(0, 1);
    push0_valid = 1'b0;
    push1_valid = 1'b0;
    if (both && room >= 2) begin
      {push0_addr, push0_data} = make_word();
      {push1_addr, push1_data} = make_word();
      expected.push_back({push0_addr, push0_data});
      expected.push_back({push1_addr, push1_data});
      push0_valid = 1'b1;
      push1_valid = 1'b1;
    end else if (first && room >= 1) begin
      if (port) begin
        {push1_addr, push1_data} = make_word();
        expected.push_back({push1_addr, push1_data});
        push1_valid = 1'b1;
      end else begin
        {push0_addr, push0_data} = make_word();
        expected.push_back({push0_addr, push0_data});
        push0_valid = 1'b1;
      end
    end
    pre_ready = $urandom_range(0, 99) < ready_percent;
    @(posedge clk);
    #1;
    if (int'(count) != expected.size()) begin
      fail($sformatf("count %0d, expected %0d", count, expected.size()));
    end
    if (output_pending !== (expected.size() != 0)) fail("output_pending");
  endtask

  task automatic run_phase(int cycles, int push_percent, int ready_percent);
    repeat (cycles) drive_cycle(push_percent, ready_percent);
  endtask

  // SEQUENCE
  initial begin
    int start;

    repeat (3) @(posedge clk);
    #1;
    if (pre_valid !== 1'b0 || count !== '0) fail("outputs in reset");
    rst_n = 1'b1;

    // fill to the limit with the port stopped, then drain at full rate
    run_phase(80, 100, 0);
    if (count !== 7'(DEPTH)) fail($sformatf("count %0d when full", count));
    if (pre_valid !== 1'b1) fail("pre_valid when full");
    start = taken;
    run_phase(DEPTH, 0, 100);
    if (taken - start != DEPTH) fail($sformatf("%0d words in %0d cycles at full rate", taken - start, DEPTH));
    run_phase(4, 0, 100);
    if (count !== '0 || pre_valid !== 1'b0) fail("not empty after the drain");

    // streaming, one word a cycle in and out
    run_phase(200, 50, 100);
    run_phase(20, 0, 100);

    // random traffic
    run_phase(2000, 60, 50);
    run_phase(2000, 90, 70);
    run_phase(2000, 30, 20);
    run_phase(400, 0, 60);
    if (expected.size() != 0) fail("words left after the drain");

    // reset with words queued
    run_phase(40, 100, 10);
    rst_n = 1'b0;
    expected.delete();
    push0_valid = 1'b0;
    push1_valid = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    if (pre_valid !== 1'b0 || count !== '0 || output_pending !== 1'b0) fail("outputs in reset");
    rst_n = 1'b1;
    run_phase(500, 50, 50);
    run_phase(200, 0, 100);
    if (expected.size() != 0) fail("words left after the reset");

    if (errors == 0) $display("PASS periph_output");
    else $fatal(1, "periph_output: %0d errors", errors);
    $finish;
  end

  initial begin
    #500us;
    $fatal(1, "periph_output: watchdog");
  end

endmodule
