`timescale 1ns/1ps

module periph_input_tb;

  localparam real PERIOD = 10.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] est_data = '0;
  logic        est_first = 1'b0;
  logic        est_valid = 1'b0;
  logic        est_ready;
  logic        op_valid;
  logic        op_load;
  logic [5:0]  op_group;
  logic        op_buffer;
  logic        op_take = 1'b0;
  logic        op_release = 1'b0;
  logic        op_release_buffer = 1'b0;
  logic        uv_buffer = 1'b0;
  logic [2:0]  uv_word = '0;
  logic [63:0] uv_data;
  logic        load_valid;
  logic [5:0]  load_index;
  logic [63:0] load_data;
  logic        load_abort;
  logic        load_ready = 1'b0;
  logic [6:0]  ev_dropped_words;
  logic        ev_bad_header;

  qru_input dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .est_data          (est_data),
    .est_first         (est_first),
    .est_valid         (est_valid),
    .est_ready         (est_ready),
    .op_valid          (op_valid),
    .op_load           (op_load),
    .op_group          (op_group),
    .op_buffer         (op_buffer),
    .op_take           (op_take),
    .op_release        (op_release),
    .op_release_buffer (op_release_buffer),
    .uv_buffer         (uv_buffer),
    .uv_word           (uv_word),
    .uv_data           (uv_data),
    .load_valid        (load_valid),
    .load_index        (load_index),
    .load_data         (load_data),
    .load_abort        (load_abort),
    .load_ready        (load_ready),
    .ev_dropped_words  (ev_dropped_words),
    .ev_bad_header     (ev_bad_header)
  );

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) $display("FAIL %0t %s", $time, message);
  endtask

  // MESSAGES
  // Every word carries the number of the load it belongs to, or -1.
  bit          word_first [$];
  logic [63:0] word_data [$];
  int          word_load [$];

  bit          expected_load [$];
  int          expected_group [$];
  int          expected_length [$];
  logic [63:0] expected_words [$];

  int loads_sent = 0;

  function automatic logic [63:0] header(int code, int group);
    return {4'(code), 54'($urandom) & 54'(reserved_bits), 6'(group)};
  endfunction

  longint reserved_bits = 0;

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  task automatic send(bit first, logic [63:0] data, int load_number = -1);
    word_first.push_back(first);
    word_data.push_back(data);
    word_load.push_back(load_number);
  endtask

  task automatic correction(int group, int length = 8);
    send(1'b1, header(2, group));
    for (int index = 0; index < length; index++) begin
      logic [63:0] data = random_word();
      send(1'b0, data);
      if (length == 8) expected_words.push_back(data);
    end
    if (length == 8) begin
      expected_load.push_back(1'b0);
      expected_group.push_back(group);
      expected_length.push_back(8);
    end
  endtask

  task automatic load(int group, int length = 64);
    send(1'b1, header(1, group));
    for (int index = 0; index < length; index++) begin
      logic [63:0] data = random_word();
      send(1'b0, data, loads_sent);
      expected_words.push_back(data);
    end
    loads_sent++;
    expected_load.push_back(1'b1);
    expected_group.push_back(group);
    expected_length.push_back(length);
  endtask

  task automatic bad(int code, int length);
    send(1'b1, header(code, 63));
    for (int index = 0; index < length; index++) send(1'b0, random_word());
  endtask

  task automatic loose(int length);
    for (int index = 0; index < length; index++) send(1'b0, random_word());
  endtask

  // ESTIMATOR
  int  valid_percent = 100;
  int  loads_taken = 0;
  bit  holding = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      holding = 1'b0;
    end else if (est_valid && est_ready) begin
      if (word_load[0] >= loads_taken) fail("load word taken before its load started");
      void'(word_first.pop_front());
      void'(word_data.pop_front());
      void'(word_load.pop_front());
      holding = 1'b0;
    end
    #1;
    if (!holding && word_first.size() != 0 && $urandom_range(0, 99) < valid_percent) begin
      holding = 1'b1;
    end
    est_valid = holding;
    est_first = holding ? word_first[0] : 1'b0;
    est_data = holding ? word_data[0] : random_word();
  end

  // DROPPED WORD EVENTS
  int dropped = 0;
  int bad_headers = 0;
  int largest_drop = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      dropped += int'(ev_dropped_words);
      bad_headers += int'(ev_bad_header);
      if (int'(ev_dropped_words) > largest_drop) largest_drop = int'(ev_dropped_words);
    end
  end

  // SEQUENCER
  int  take_percent = 50;
  int  ready_percent = 70;
  int  release_delay = 4;
  bit  loading = 1'b0;
  int  load_received = 0;
  int  load_length = 0;
  int  operations_taken = 0;
  int  release_countdown [2] = '{-1, -1};
  logic [63:0] buffer_words [2][8];

  task automatic check_buffer(bit buffer, string name);
    for (int word = 0; word < 8; word++) begin
      uv_buffer = buffer;
      uv_word = 3'(word);
      #0.01;
      if (uv_data !== buffer_words[buffer][word]) begin
        fail($sformatf("%s word %0d: 0x%016x, expected 0x%016x", name, word, uv_data, buffer_words[buffer][word]));
      end
    end
  endtask

  task automatic sequencer_reset();
    loading = 1'b0;
    release_countdown = '{-1, -1};
    op_take = 1'b0;
    op_release = 1'b0;
    load_ready = 1'b0;
  endtask

  always @(posedge clk) begin
    bit          take;
    bit          take_load;
    int          take_group;
    bit          take_buffer;
    bit          release_now;
    bit          release_buffer;
    bit          word_taken;
    int          word_index;
    logic [63:0] word;
    bit          abort;
    take = op_take;
    take_load = op_load;
    take_group = int'(op_group);
    take_buffer = op_buffer;
    release_now = op_release;
    release_buffer = op_release_buffer;
    word_taken = load_valid && load_ready;
    word_index = int'(load_index);
    word = load_data;
    abort = load_abort;
    if (rst_n) begin
      if (!loading && load_valid) fail("load word outside a load");
      if (loading && word_taken) begin
        if (word_index != load_received) fail($sformatf("load index %0d, expected %0d", word_index, load_received));
        if (word !== expected_words[0]) fail($sformatf("load word %0d: 0x%016x, expected 0x%016x", load_received, word, expected_words[0]));
        void'(expected_words.pop_front());
        load_received++;
        if (load_received == 64) loading = 1'b0;
      end
      if (abort) begin
        if (!loading || load_received != load_length || load_length == 64) begin
          fail($sformatf("load aborted after %0d words of %0d", load_received, load_length));
        end
        loading = 1'b0;
      end
      if (take) begin
        operations_taken++;
        if (expected_load.size() == 0) begin
          fail("operation with none expected");
        end else begin
          if (take_load !== expected_load[0] || take_group != expected_group[0]) begin
            fail($sformatf("operation load %0d group %0d, expected load %0d group %0d",
                           take_load, take_group, expected_load[0], expected_group[0]));
          end
          if (take_load) begin
            loading = 1'b1;
            load_received = 0;
            load_length = expected_length[0];
            loads_taken++;
          end else begin
            if (release_countdown[take_buffer] >= 0) fail("correction in a buffer not yet released");
            for (int index = 0; index < 8; index++) begin
              buffer_words[take_buffer][index] = expected_words.pop_front();
            end
            release_countdown[take_buffer] = $urandom_range(0, release_delay);
          end
          void'(expected_load.pop_front());
          void'(expected_group.pop_front());
          void'(expected_length.pop_front());
        end
      end
      if (release_now) begin
        check_buffer(release_buffer, "buffer at release");
        release_countdown[release_buffer] = -1;
      end
      if (take && !take_load) check_buffer(take_buffer, "correction");
    end
    #1;
    op_take = 1'b0;
    op_release = 1'b0;
    if (rst_n) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (!op_release && release_countdown[buffer] == 0) begin
          op_release = 1'b1;
          op_release_buffer = 1'(buffer);
        end else if (release_countdown[buffer] > 0) begin
          release_countdown[buffer]--;
        end
      end
      if (op_valid && !loading && $urandom_range(0, 99) < take_percent) op_take = 1'b1;
      load_ready = $urandom_range(0, 99) < ready_percent;
    end
  end

  // SCENARIOS
  task automatic finish_scenario(string name, int expect_dropped, int expect_bad);
    int start_dropped = dropped_mark;
    int start_bad = bad_mark;
    int cycles = 0;
    while ((word_first.size() != 0 || expected_load.size() != 0 || loading || op_valid || load_valid)
           && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (4) @(posedge clk);
    if (cycles >= 20000) begin
      fail($sformatf("%s: stuck with %0d words and %0d operations left, est_ready %b, op_valid %b, loading %b",
                     name, word_first.size(), expected_load.size(), est_ready, op_valid, loading));
    end
    if (dropped - start_dropped != expect_dropped || bad_headers - start_bad != expect_bad) begin
      fail($sformatf("%s: %0d dropped words and %0d bad headers, expected %0d and %0d", name,
                     dropped - start_dropped, bad_headers - start_bad, expect_dropped, expect_bad));
    end
    dropped_mark = dropped;
    bad_mark = bad_headers;
  endtask

  int dropped_mark = 0;
  int bad_mark = 0;

  task automatic core_reset();
    #1;
    rst_n = 1'b0;
    word_first.delete();
    word_data.delete();
    word_load.delete();
    expected_load.delete();
    expected_group.delete();
    expected_length.delete();
    expected_words.delete();
    sequencer_reset();
    est_valid = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    if (est_ready !== 1'b0 || op_valid !== 1'b0 || load_valid !== 1'b0) fail("outputs in reset");
    rst_n = 1'b1;
    loads_taken = loads_sent;
    dropped_mark = dropped;
    bad_mark = bad_headers;
  endtask

  task automatic random_traffic(int messages);
    int expect_dropped = 0;
    int expect_bad = 0;
    bit cut = 1'b0;
    for (int message = 0; message < messages; message++) begin
      int kind = $urandom_range(0, cut ? 8 : 9);
      cut = kind == 6 || kind == 7;
      if (kind < 4) begin
        correction($urandom_range(0, 63));
      end else if (kind < 6) begin
        load($urandom_range(0, 63));
      end else if (kind == 6) begin
        int length = $urandom_range(0, 7);
        correction($urandom_range(0, 63), length);
        expect_dropped += length + 1;
      end else if (kind == 7) begin
        int length = $urandom_range(0, 63);
        load($urandom_range(0, 63), length);
        expect_dropped += length + 1;
      end else if (kind == 8) begin
        int length = $urandom_range(0, 3);
        bad($urandom_range(0, 1) ? 0 : $urandom_range(3, 15), length);
        expect_dropped += length + 1;
        expect_bad++;
      end else begin
        int length = $urandom_range(1, 3);
        loose(length);
        expect_dropped += length;
      end
    end
    correction(0);
    finish_scenario("random traffic", expect_dropped, expect_bad);
  endtask

  // SEQUENCE
  initial begin
    realtime start;

    sequencer_reset();
    repeat (3) @(posedge clk);
    #1;
    if (est_ready !== 1'b0 || op_valid !== 1'b0 || load_valid !== 1'b0) fail("outputs in reset");
    rst_n = 1'b1;

    loose(3);
    correction(5);
    finish_scenario("words before the first header", 3, 0);

    bad(7, 2);
    correction(9);
    finish_scenario("unknown code", 3, 1);

    correction(1, 3);
    load(7);
    finish_scenario("correction cut by a load", 4, 0);

    load(8, 10);
    correction(2);
    finish_scenario("load cut by a correction", 11, 0);

    load(3, 20);
    bad(0, 1);
    load(4);
    finish_scenario("load cut by an unknown code", 23, 1);

    load(30, 0);
    correction(31);
    finish_scenario("load with no body", 1, 0);

    correction(20, 0);
    correction(21, 7);
    correction(22);
    finish_scenario("corrections cut late and early", 9, 0);

    load(40, 63);
    bad(15, 0);
    correction(41);
    finish_scenario("largest drop", 65, 1);
    if (largest_drop != 65) fail($sformatf("largest drop in a cycle %0d", largest_drop));

    reserved_bits = 64'h003F_FFFF_FFFF_FFC0;
    correction(33);
    load(34);
    finish_scenario("reserved header bits", 0, 0);
    reserved_bits = 0;

    // a load header waits behind two buffered corrections
    take_percent = 0;
    correction(10);
    correction(11);
    load(12);
    repeat (60) @(posedge clk);
    if (est_ready !== 1'b0 || word_first.size() != 64) fail("port not stopped behind a waiting load");
    take_percent = 50;
    finish_scenario("load behind two corrections", 0, 0);

    // a third correction waits for a released buffer
    release_delay = 60;
    correction(15);
    correction(16);
    correction(17);
    load(18);
    finish_scenario("three corrections, slow release", 0, 0);
    release_delay = 4;

    // full rate
    valid_percent = 100;
    take_percent = 100;
    ready_percent = 100;
    release_delay = 0;
    start = $realtime;
    load(50);
    correction(51);
    load(52);
    finish_scenario("full rate", 0, 0);
    if ($realtime - start > 150 * PERIOD) fail($sformatf("139 words at full rate took %0.0f cycles", ($realtime - start) / PERIOD - 4));

    // core reset inside a load, then words before a header are dropped
    ready_percent = 50;
    load(13, 40);
    repeat (30) @(posedge clk);
    core_reset();
    loose(5);
    correction(14);
    finish_scenario("core reset inside a load", 5, 0);

    for (int round = 0; round < 4; round++) begin
      valid_percent = $urandom_range(30, 100);
      take_percent = $urandom_range(5, 100);
      ready_percent = $urandom_range(10, 100);
      release_delay = $urandom_range(0, 30);
      random_traffic(40);
    end

    if (errors == 0) $display("PASS periph_input");
    else $fatal(1, "periph_input: %0d errors", errors);
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "periph_input: watchdog");
  end

endmodule
