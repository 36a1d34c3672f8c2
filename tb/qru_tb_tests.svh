  // CYCLE LIMITS
  function automatic int case_limit();
    int limit;
    limit = 3000 + 600 * case_ops + 8 * (est_tail - est_head);
    if (pre_mode == PRE_STRETCH) limit = limit * 8;
    else if (pre_mode != PRE_ALWAYS || est_gap_pct != 0) limit = limit * 3;
    return limit;
  endfunction

  function automatic int case_group(input int op);
    return int'(exp_word[op_base[op]][75:70]);
  endfunction

  function automatic int find_op(input logic [7:0] kind);
    for (int op = case_op0; op < case_op0 + case_ops; op++)
      if (op_kind[op] == kind) return op;
    return -1;
  endfunction

  // WORKLOAD
  bit poll_stop = 1'b0;

  // UPDATES lies between the updates whose last word left well before
  // the read and those whose header has arrived. The margin allows for an
  // output tap a few cycles ahead of the bank write.
  task automatic poll_updates();
    logic [31:0] value;
    logic [31:0] last;
    logic [1:0] resp;
    int ar_cycle;
    bit ok;
    int low;
    int high;
    last = 0;
    while (!poll_stop) begin
      for (int i = 0; i < 2048 && !poll_stop; i++) tick();
      if (poll_stop) break;
      axi_read(ADDR_UPDATES, value, resp, ar_cycle, ok);
      low = 0;
      high = 0;
      for (int op = case_op0; op < case_op0 + case_ops; op++) begin
        if (op_kind[op] == KIND_UPDATE && op_last[op] >= 0 && op_last[op] < ar_cycle - 12) low++;
        if (op_kind[op] == KIND_UPDATE && (!case_tagged || (op_accept[op] >= 0 && op_accept[op] <= ar_cycle))) high++;
      end
      if (!ok || resp != OKAY) fail("read of UPDATES during the workload failed");
      else if (int'(value) < low || int'(value) > high)
        fail($sformatf("UPDATES reads %0d during the workload, expected %0d to %0d", value, low, high));
      else if (value < last) fail($sformatf("UPDATES went back from %0d to %0d", last, value));
      last = value;
    end
  endtask

  // mean cycles per update from the last pre_ words of updates 32 and 160
  task automatic report_update_cycles();
    int count;
    int low;
    int high;
    int low_cycle;
    int high_cycle;
    real mean;
    count = 0;
    for (int op = case_op0; op < case_op0 + case_ops; op++)
      if (op_kind[op] == KIND_UPDATE) count++;
    low = 32;
    high = 160;
    if (count < 176) begin
      low = count / 6;
      high = count - count / 6;
    end
    if (high <= low || low < 1) begin
      fail($sformatf("workload has %0d updates, too few to measure", count));
      return;
    end
    count = 0;
    low_cycle = -1;
    high_cycle = -1;
    for (int op = case_op0; op < case_op0 + case_ops; op++) begin
      if (op_kind[op] == KIND_UPDATE) begin
        count++;
        if (count == low) low_cycle = op_last[op];
        if (count == high) high_cycle = op_last[op];
      end
    end
    if (low_cycle < 0 || high_cycle < 0) begin
      fail("workload updates did not complete, no figure");
      return;
    end
    mean = real'(high_cycle - low_cycle) / real'(high - low);
    $display("updates %0d to %0d: %0d cycles, %0.2f cycles per update", low, high, high_cycle - low_cycle, mean);
    $display("FIGURE update_cycles %0d", $rtoi(mean + 0.5));
  endtask

  // loads, then corrections at full rate
  task automatic test_workload();
    logic [31:0] base [8];
    watchdog_cycles = 100000;
    est_gap_pct = 0;
    pre_mode = PRE_ALWAYS;
    case_prepare(base);
    case_start("workload", 1'b1);
    poll_stop = 1'b0;
    fork
      begin
        case_wait("workload", case_limit());
        poll_stop = 1'b1;
      end
      poll_updates();
    join
    report_update_cycles();
    case_check("workload", base);
  endtask

  // ONE CASE
  // full rate, then gaps and stalls after a core reset
  task automatic test_case(input string name);
    logic [31:0] base [8];
    watchdog_cycles = 40000;
    est_gap_pct = 0;
    pre_mode = PRE_ALWAYS;
    case_prepare(base);
    case_start(name, 1'b1);
    case_wait(name, case_limit());
    case_check(name, base);

    reset_pulse(1'b1, 1'b0);
    core_flush();
    est_gap_pct = 25;
    pre_mode = PRE_RANDOM;
    case_prepare(base);
    case_start(name, 1'b1);
    case_wait(name, case_limit());
    pre_mode = PRE_ALWAYS;
    est_gap_pct = 0;
    case_check(name, base);
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    logic [31:0] base [8];
    logic [31:0] status;
    int held;
    watchdog_cycles = 40000;

    // stopped precoder until the slice stops taking words
    est_gap_pct = 0;
    pre_mode = PRE_STOPPED;
    case_prepare(base);
    case_start("small", 1'b1);
    tick(500);
    held = est_head;
    tick(200);
    if (!s_pre_valid) fail("no pre_ word offered while pre_ready was held low");
    if (est_head < est_tail && est_head != held)
      fail($sformatf("est words still taken after 500 cycles with pre_ready low (%0d, then %0d)", held, est_head));
    read_reg(ADDR_STATUS, status);
    if (!status[1]) fail($sformatf("STATUS %08h without output_pending while pre_ words wait", status));
    if (est_head < est_tail && !status[0]) fail($sformatf("STATUS %08h without busy while operations wait", status));

    // long stretches of either level
    pre_mode = PRE_STRETCH;
    est_gap_pct = 10;
    case_wait("small", case_limit());
    pre_mode = PRE_ALWAYS;
    est_gap_pct = 0;
    case_check("small", base);

    // random on both ports
    reset_pulse(1'b1, 1'b0);
    core_flush();
    pre_mode = PRE_RANDOM;
    est_gap_pct = 40;
    case_prepare(base);
    case_start("same_group", 1'b1);
    case_wait("same_group", case_limit());
    pre_mode = PRE_ALWAYS;
    est_gap_pct = 0;
    case_check("same_group", base);
  endtask

  // AXI4-LITE REGISTERS
  task automatic expect_counts(input logic [31:0] base [8], input int updates, input int loads, input int dropped_corrections,
                               input int dropped_words, input int bad_headers, input string what);
    logic [31:0] now [8];
    int want [6];
    want[COUNT_UPDATES] = updates;
    want[COUNT_LOADS] = loads;
    want[COUNT_DROPPED_CORRECTIONS] = dropped_corrections;
    want[COUNT_DROPPED_WORDS] = dropped_words;
    want[COUNT_BAD_HEADERS] = bad_headers;
    want[COUNT_SATURATIONS] = 0;
    read_counts(now);
    for (int i = 0; i < 6; i++)
      if (now[i] - base[i] != want[i])
        fail($sformatf("%s: %s grew by %0d, expected %0d", what, count_name(i), now[i] - base[i], want[i]));
  endtask

  task automatic wait_traffic(input string what);
    wait_est_drained(20000);
    while (!sb_finished() && cycle < watchdog_cycles) tick();
    tick(16);
    wait_idle(what);
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [10];
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] resp;
    bit ok;

    // reset values
    expect_read(ADDR_ID, OKAY, ID_VALUE, "ID");
    expect_reg(ADDR_CONTROL, 32'h1, 32'h0, "reset value of CONTROL");
    expect_reg(ADDR_STATUS, 32'h3, 32'h0, "reset value of STATUS");
    expect_reg(ADDR_IRQ_STATUS, 32'hF, 32'h0, "reset value of IRQ_STATUS");
    expect_reg(ADDR_IRQ_ENABLE, 32'hF, 32'h0, "reset value of IRQ_ENABLE");
    for (int i = 0; i < 8; i++) expect_read(count_addr(i), OKAY, 32'h0, {"reset value of ", count_name(i)});
    expect_read(ADDR_COMMAND, OKAY, 32'h0, "read of the write-only COMMAND");

    // unmapped addresses
    unmapped[0] = 12'h038;
    unmapped[1] = 12'h03C;
    unmapped[2] = 12'h03B;
    unmapped[3] = 12'h040;
    unmapped[4] = 12'h100;
    unmapped[5] = 12'h7FC;
    unmapped[6] = 12'h800;
    unmapped[7] = 12'hFFC;
    unmapped[8] = 12'h038 + 12'($urandom_range(0, 12'hFC7));
    unmapped[9] = 12'h038 + 12'($urandom_range(0, 12'hFC7));
    for (int i = 0; i < 10; i++) begin
      expect_read(unmapped[i], SLVERR, 32'h0, "unmapped address");
      expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped address");
    end
    expect_reg(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after writes to unmapped addresses");
    expect_reg(ADDR_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE after writes to unmapped addresses");

    // address bits 1:0 ignored
    for (int i = 1; i < 4; i++) expect_read(ADDR_ID | 12'(i), OKAY, ID_VALUE, "ID at an unaligned address");
    expect_write(ADDR_IRQ_ENABLE | 12'h2, 32'h9, 4'hF, OKAY, "IRQ_ENABLE at an unaligned address");
    expect_reg(ADDR_IRQ_ENABLE, 32'hF, 32'h9, "IRQ_ENABLE written at an unaligned address");
    expect_reg(ADDR_IRQ_ENABLE | 12'h1, 32'hF, 32'h9, "IRQ_ENABLE read at an unaligned address");

    // read-only registers ignore writes
    expect_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF, OKAY, "write to ID");
    expect_read(ADDR_ID, OKAY, ID_VALUE, "ID after a write");
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY, "write to STATUS");
    expect_reg(ADDR_STATUS, 32'h3, 32'h0, "STATUS after a write");
    for (int i = 0; i < 8; i++) begin
      expect_write(count_addr(i), 32'hFFFF_FFFF, 4'hF, OKAY, {"write to ", count_name(i)});
      expect_read(count_addr(i), OKAY, 32'h0, {count_name(i), " after a write"});
    end
    expect_write(ADDR_COMMAND, 32'h0, 4'hF, OKAY, "write of 0 to COMMAND");

    // byte enables
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    expect_write(ADDR_IRQ_ENABLE, 32'hF, 4'h0, OKAY, "IRQ_ENABLE with no byte enable");
    expect_reg(ADDR_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE after a write with no byte enable");
    expect_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hE, OKAY, "IRQ_ENABLE without byte 0");
    expect_reg(ADDR_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE after a write without byte 0");
    expect_write(ADDR_IRQ_ENABLE, 32'h0000_000F, 4'h1, OKAY, "IRQ_ENABLE byte 0");
    expect_reg(ADDR_IRQ_ENABLE, 32'hF, 32'hF, "IRQ_ENABLE after a write of byte 0");
    expect_write(ADDR_IRQ_ENABLE, 32'h0, 4'hE, OKAY, "IRQ_ENABLE upper bytes");
    expect_reg(ADDR_IRQ_ENABLE, 32'hF, 32'hF, "IRQ_ENABLE after a write of the upper bytes");
    expect_write(ADDR_IRQ_ENABLE, 32'hFFFF_FF06, 4'h1, OKAY, "IRQ_ENABLE byte 0");
    expect_reg(ADDR_IRQ_ENABLE, 32'hF, 32'h6, "IRQ_ENABLE after a second write of byte 0");
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    expect_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hE, OKAY, "CONTROL without byte 0");
    expect_reg(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after a write without byte 0");
    expect_write(ADDR_CONTROL, 32'h1, 4'h1, OKAY, "CONTROL byte 0");
    expect_reg(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL after a write of byte 0");
    expect_write(ADDR_CONTROL, 32'h0, 4'h1, OKAY, "CONTROL byte 0");
    expect_reg(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL cleared");

    // AW and W in every order
    for (int i = 0; i < 12; i++) begin
      logic [1:0] wresp;
      int w_cycle;
      value = ($urandom & 32'hFFFF_FFF0) | 32'($urandom_range(0, 15));
      axi_write(ADDR_IRQ_ENABLE, value, 4'hF, i % 3, wresp, w_cycle, ok);
      if (!ok || wresp != OKAY) fail($sformatf("write of IRQ_ENABLE in order %0d failed", i % 3));
      expect_reg(ADDR_IRQ_ENABLE, 32'hF, value & 32'hF, $sformatf("IRQ_ENABLE written in order %0d", i % 3));
    end
  endtask

  // A read and a write of one address accepted at the same edge: the
  // read returns the old value.
  task automatic test_read_with_write();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0] rresp;
    logic [1:0] wresp;
    int ar_cycle;
    int w_cycle;
    bit rok;
    bit wok;
    int together;
    together = 0;
    for (int i = 0; i < 8; i++) begin
      read_reg(ADDR_IRQ_ENABLE, old_value);
      new_value = ~old_value & 32'hF;
      fork
        axi_read(ADDR_IRQ_ENABLE, data, rresp, ar_cycle, rok);
        axi_write(ADDR_IRQ_ENABLE, new_value, 4'hF, 0, wresp, w_cycle, wok);
      join
      if (!rok || !wok || rresp != OKAY || wresp != OKAY) fail("read beside a write failed");
      else if (ar_cycle <= w_cycle && data[3:0] != old_value[3:0])
        fail($sformatf("read accepted with or before a write returns %01h, expected the old value %01h", data[3:0], old_value[3:0]));
      else if (data[3:0] != old_value[3:0] && data[3:0] != new_value[3:0])
        fail($sformatf("read beside a write returns %01h, neither %01h nor %01h", data[3:0], old_value[3:0], new_value[3:0]));
      if (ar_cycle == w_cycle) together++;
      expect_reg(ADDR_IRQ_ENABLE, 32'hF, new_value, "IRQ_ENABLE after a write beside a read");
    end
    $display("read and write accepted at one edge %0d times of 8", together);
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_interrupts();
    logic [31:0] base [8];
    read_counts(base);
    write_reg(ADDR_IRQ_STATUS, 32'hF);
    expect_reg(ADDR_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS with no event");

    // dropped
    bench_dropped_correction(6'd5);
    est_run = 1'b1;
    wait_traffic("dropped correction");
    expect_counts(base, 0, 0, 1, 0, 0, "correction of an unloaded group");
    expect_reg(ADDR_IRQ_STATUS, 32'hF, 32'h1, "IRQ_STATUS after a dropped correction");
    expect_write(ADDR_IRQ_STATUS, 32'h0, 4'hF, OKAY, "IRQ_STATUS written with zeros");
    expect_reg(ADDR_IRQ_STATUS, 32'hF, 32'h1, "IRQ_STATUS after writing zeros");
    expect_write(ADDR_IRQ_STATUS, 32'hF, 4'h0, OKAY, "IRQ_STATUS with no byte enable");
    expect_reg(ADDR_IRQ_STATUS, 32'hF, 32'h1, "IRQ_STATUS after ones with no byte enable");
    expect_write(ADDR_IRQ_STATUS, 32'hE, 4'hF, OKAY, "IRQ_STATUS other bits");
    expect_reg(ADDR_IRQ_STATUS, 32'hF, 32'h1, "IRQ_STATUS after clearing other bits");
    write_reg(ADDR_IRQ_ENABLE, 32'hE);
    tick(4);
    if (cfg_irq) fail("cfg_irq high with its cause disabled");
    write_reg(ADDR_IRQ_ENABLE, 32'h1);
    tick(4);
    if (!cfg_irq) fail("cfg_irq low with the dropped cause set and enabled");
    write_reg(ADDR_IRQ_STATUS, 32'h1);
    tick(4);
    if (cfg_irq) fail("cfg_irq high after its cause was cleared");
    expect_reg(ADDR_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after clearing dropped");
    write_reg(ADDR_IRQ_ENABLE, 32'h0);

    // malformed and done, then each enable
    read_counts(base);
    bench_stray(1);
    bench_load(6'd3);
    wait_traffic("stray word and load");
    expect_counts(base, 0, 1, 0, 1, 0, "stray word and load");
    expect_reg(ADDR_LOADED_LO, 32'hFFFF_FFFF, 32'h8, "LOADED_LO after a load of group 3");
    expect_reg(ADDR_LOADED_HI, 32'hFFFF_FFFF, 32'h0, "LOADED_HI after a load of group 3");
    check_irq("stray word and load", 4'b1010);
    est_clear();
    sb_clear();
  endtask

  // One operation starts for each step while hold is set; two dropped
  // corrections in a row show a step that acts twice.
  task automatic test_hold_step();
    logic [31:0] base [8];
    int taken;
    read_counts(base);
    write_reg(ADDR_CONTROL, 32'h1);
    expect_reg(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL with hold");
    taken = pre_taken;
    bench_dropped_correction(6'd20);
    bench_dropped_correction(6'd21);
    bench_load(6'd10);
    bench_load(6'd11);
    est_run = 1'b1;
    tick(300);
    expect_counts(base, 0, 0, 0, 0, 0, "operations while held");
    expect_reg(ADDR_STATUS, 32'h1, 32'h1, "STATUS busy while operations are held");
    if (pre_taken != taken) fail("pre_ words left while hold was set");

    write_reg(ADDR_COMMAND, 32'h1);
    tick(150);
    expect_counts(base, 0, 0, 1, 0, 0, "first step");
    write_reg(ADDR_COMMAND, 32'h0);
    tick(150);
    expect_counts(base, 0, 0, 1, 0, 0, "write of 0 to COMMAND");
    write_reg(ADDR_COMMAND, 32'h1);
    tick(150);
    expect_counts(base, 0, 0, 2, 0, 0, "second step");
    if (pre_taken != taken) fail("pre_ words left before the step that starts the load");
    write_reg(ADDR_COMMAND, 32'h1);
    tick(400);
    expect_counts(base, 0, 1, 2, 0, 0, "third step");
    if (pre_taken != taken + 64) fail($sformatf("%0d pre_ words after the step of one load, expected 64", pre_taken - taken));
    expect_reg(ADDR_STATUS, 32'h1, 32'h1, "STATUS busy with the last load held");

    write_reg(ADDR_CONTROL, 32'h0);
    wait_traffic("hold released");
    expect_counts(base, 0, 2, 2, 0, 0, "hold released");
    if (pre_taken != taken + 128) fail($sformatf("%0d pre_ words after both loads, expected 128", pre_taken - taken));
    est_clear();
    sb_clear();
  endtask

  // Words dropped in consecutive cycles, with reads during the burst. A
  // read sees the words taken at least 12 edges before it and never those
  // taken at its own edge or later.
  task automatic test_event_bursts();
    logic [31:0] base [8];
    logic [31:0] value;
    logic [31:0] last;
    logic [1:0] resp;
    int ar_cycle;
    bit ok;
    int first;
    int low;
    int high;
    int reads;
    est_gap_pct = 0;
    read_counts(base);
    first = est_tail;
    bench_stray(150);
    est_run = 1'b1;
    last = base[COUNT_DROPPED_WORDS];
    reads = 0;
    while (est_head < est_tail && reads < 40) begin
      axi_read(ADDR_DROPPED_WORDS, value, resp, ar_cycle, ok);
      reads++;
      low = 0;
      high = 0;
      for (int i = first; i < est_tail; i++) begin
        if (est_accept[i] >= 0 && est_accept[i] <= ar_cycle - 12) low++;
        if (est_accept[i] >= 0 && est_accept[i] < ar_cycle) high++;
      end
      if (!ok || resp != OKAY) fail("read of DROPPED_WORDS during a burst failed");
      else if (int'(value - base[COUNT_DROPPED_WORDS]) < low || int'(value - base[COUNT_DROPPED_WORDS]) > high)
        fail($sformatf("DROPPED_WORDS grew by %0d at edge %0d during a burst, expected %0d to %0d",
                       value - base[COUNT_DROPPED_WORDS], ar_cycle, low, high));
      else if (value < last) fail("DROPPED_WORDS went back during a burst");
      last = value;
    end
    wait_traffic("stray burst");
    expect_counts(base, 0, 0, 0, 150, 0, "150 stray words in consecutive cycles");

    // headers of unknown codes back to back, then one with a body
    read_counts(base);
    for (int code = 0; code < 16; code++)
      if (code != 1 && code != 2) bench_bad_header(4'(code), 0);
    bench_bad_header(4'h7, 9);
    bench_load(6'd12);
    bench_dropped_correction(6'd40);
    bench_dropped_correction(6'd41);
    bench_dropped_correction(6'd42);
    bench_dropped_correction(6'd43);
    wait_traffic("bad headers");
    expect_counts(base, 0, 1, 4, 24, 15, "unknown headers in consecutive cycles");
    expect_reg(ADDR_IRQ_STATUS, 32'hF, 32'hB, "IRQ_STATUS after unknown headers, a load and dropped corrections");
    write_reg(ADDR_IRQ_STATUS, 32'hF);
    est_clear();
    sb_clear();
  endtask

  task automatic test_axi();
    watchdog_cycles = 30000;
    axi_random_ready = 1'b1;
    axi_random_order = 1'b1;
    pre_mode = PRE_ALWAYS;
    test_registers();
    test_read_with_write();
    test_interrupts();
    test_hold_step();
    test_event_bursts();
    expect_reg(ADDR_LOADED_LO, 32'hFFFF_FFFF, 32'h0000_1C08, "LOADED_LO after the loads of groups 3, 10, 11 and 12");
    expect_reg(ADDR_LOADED_HI, 32'hFFFF_FFFF, 32'h0, "LOADED_HI after the register test");
    expect_reg(ADDR_STATUS, 32'h3, 32'h0, "STATUS at the end");
  endtask

  // CORE RESET
  // After a core reset the loaded map is clear and the parser drops words
  // until est_first: the rest of a cut message is counted as dropped, and
  // a correction of the cut group is dropped.
  task automatic core_after_reset(input string what, input logic [5:0] group, input int stray);
    logic [31:0] base [8];
    logic [31:0] now [8];
    core_flush();
    read_counts(base);
    if (base[COUNT_LOADED_LO] != 0 || base[COUNT_LOADED_HI] != 0)
      fail($sformatf("%s: loaded bits %08h %08h after the core reset", what, base[COUNT_LOADED_HI], base[COUNT_LOADED_LO]));
    expect_reg(ADDR_STATUS, 32'h3, 32'h0, {what, ": STATUS after the core reset"});
    expect_reg(ADDR_IRQ_ENABLE, 32'hF, 32'h6, {what, ": IRQ_ENABLE kept through the core reset"});
    bench_stray(stray);
    bench_dropped_correction(group);
    est_run = 1'b1;
    wait_traffic(what);
    read_counts(now);
    if (now[COUNT_DROPPED_WORDS] - base[COUNT_DROPPED_WORDS] != stray)
      fail($sformatf("%s: %0d words after the reset counted as dropped, expected %0d", what,
                     now[COUNT_DROPPED_WORDS] - base[COUNT_DROPPED_WORDS], stray));
    if (now[COUNT_DROPPED_CORRECTIONS] - base[COUNT_DROPPED_CORRECTIONS] != 1)
      fail($sformatf("%s: correction of group %0d not dropped after the reset", what, group));
    for (int i = COUNT_UPDATES; i <= COUNT_LOADS; i++)
      if (now[i] != base[i]) fail($sformatf("%s: %s moved after the reset", what, count_name(i)));
    if (now[COUNT_BAD_HEADERS] != base[COUNT_BAD_HEADERS]) fail($sformatf("%s: a word after the reset was taken as a header", what));
    if (now[COUNT_LOADED_LO] != 0 || now[COUNT_LOADED_HI] != 0) fail($sformatf("%s: loaded bits set after the reset", what));
    est_run = 1'b0;
    est_clear();
    sb_clear();
  endtask

  task automatic test_core_reset();
    logic [31:0] base [8];
    logic [31:0] data [3];
    logic [1:0] resp [3];
    int ar_cycle [3];
    bit ok [3];
    int index;
    int target;
    int op;
    int start;
    int taken;
    logic [5:0] group;
    int reads_in_reset;
    logic [31:0] loads;
    watchdog_cycles = 30000;
    write_reg(ADDR_IRQ_ENABLE, 32'h6);

    // during a load, at minimum length
    pre_mode = PRE_RANDOM;
    est_gap_pct = 0;
    case_start("small", 1'b1);
    index = est_find_header(0, 4'h1);
    if (index < 0) begin
      fail("case small has no load");
      return;
    end
    group = est_word[index][5:0];
    target = index + 1 + $urandom_range(4, 60);
    start = cycle;
    while (est_head < target && cycle - start < 20000) tick();
    reset_assert(1'b1, 1'b0);
    reset_release(1'b1, 1'b0, 8, 1'b0);
    taken = est_head - index - 1;
    $display("core reset after %0d body words of the load of group %0d", taken, group);
    core_after_reset("core reset during a load", group, taken < 64 ? 64 - taken : 3);

    // during an update, at minimum length
    pre_mode = PRE_ALWAYS;
    case_start("small", 1'b1);
    op = find_op(KIND_UPDATE);
    if (op < 0) begin
      fail("case small has no update");
      return;
    end
    group = 6'(case_group(op));
    target = $urandom_range(0, 40);
    start = cycle;
    while (op_next < op && cycle - start < 20000) tick();
    while (op_next == op && op_done < target && cycle - start < 20000) tick();
    $display("core reset at word %0d of update %0d of group %0d", op_done, op, group);
    reset_assert(1'b1, 1'b0);
    reset_release(1'b1, 1'b0, 8, 1'b0);
    core_after_reset("core reset during an update", group, 0);

    // after a complete case, with reads while the reset lasts
    pre_mode = PRE_RANDOM;
    case_start("small", 1'b1);
    case_wait("small", case_limit());
    pre_mode = PRE_ALWAYS;
    expect_reg(ADDR_LOADED_LO, 32'hFFFF_FFFF, case_regs[COUNT_LOADED_LO], "LOADED_LO after case small");
    expect_reg(ADDR_LOADED_HI, 32'hFFFF_FFFF, case_regs[COUNT_LOADED_HI], "LOADED_HI after case small");
    group = 6'(case_group(find_op(KIND_UPDATE)));
    read_reg(ADDR_LOADS, loads);
    reset_assert(1'b1, 1'b0);
    fork
      begin
        tick(3);
        axi_read(ADDR_STATUS, data[0], resp[0], ar_cycle[0], ok[0]);
        axi_read(ADDR_LOADED_LO, data[1], resp[1], ar_cycle[1], ok[1]);
        axi_read(ADDR_LOADED_HI, data[2], resp[2], ar_cycle[2], ok[2]);
      end
      reset_release(1'b1, 1'b0, 24, 1'b0);
    join
    reads_in_reset = 0;
    for (int i = 0; i < 3; i++) begin
      if (!ok[i] || resp[i] != OKAY) begin
        fail("read during the core reset failed");
      end else if (ar_cycle[i] >= core_fall_cycle + 4 && ar_cycle[i] <= core_rise_cycle - 2) begin
        reads_in_reset++;
        if ((data[i] & (i == 0 ? 32'h3 : 32'hFFFF_FFFF)) != 0)
          fail($sformatf("register %03h reads %08h during the core reset", i == 0 ? ADDR_STATUS : i == 1 ? ADDR_LOADED_LO : ADDR_LOADED_HI, data[i]));
      end
    end
    if (reads_in_reset == 0) fail("no register read was taken while the core reset lasted");
    expect_reg(ADDR_LOADS, 32'hFFFF_FFFF, loads, "LOADS kept through the core reset");
    core_after_reset("core reset after a complete case", group, 0);

    // inside a correction message
    pre_mode = PRE_RANDOM;
    case_start("small", 1'b1);
    index = est_find_header(0, 4'h2);
    if (index < 0) begin
      fail("case small has no correction");
      return;
    end
    group = est_word[index][5:0];
    target = index + 1 + $urandom_range(1, 7);
    start = cycle;
    while (est_head < target && cycle - start < 20000) tick();
    reset_assert(1'b1, 1'b0);
    reset_release(1'b1, 1'b0, 8, 1'b0);
    taken = est_head - index - 1;
    $display("core reset after %0d body words of the correction of group %0d", taken, group);
    core_after_reset("core reset inside a correction message", group, taken < 8 ? 8 - taken : 3);

    // with pre_ words queued; the precoder takes words from the fall on
    pre_mode = PRE_STOPPED;
    case_start("small", 1'b1);
    start = cycle;
    while (!s_pre_valid && cycle - start < 20000) tick();
    tick($urandom_range(20, 200));
    op = op_next < op_tail ? op_next : op_tail - 1;
    taken = pre_taken;
    reset_assert(1'b1, 1'b0);
    pre_mode = PRE_ALWAYS;
    reset_release(1'b1, 1'b0, 8, 1'b0);
    $display("core reset with pre_ words queued, %0d taken after the fall", pre_taken - taken);
    core_after_reset("core reset with pre_ words queued", 6'(case_group(op)), 0);

    // small_b right after a reset, est_ access in the first cycle
    pre_mode = PRE_RANDOM;
    case_prepare(base);
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    reset_assert(1'b1, 1'b0);
    core_flush();
    case_start("small_b", 1'b0);
    reset_release(1'b1, 1'b0, 8, 1'b1);
    case_wait("small_b", case_limit());
    pre_mode = PRE_ALWAYS;
    case_check("small_b", base);
  endtask

  // CONFIGURATION RESET
  task automatic expect_reset_values(input string what, input logic [31:0] loaded_lo, input logic [31:0] loaded_hi);
    expect_reg(ADDR_CONTROL, 32'h1, 32'h0, {what, ": CONTROL"});
    expect_reg(ADDR_IRQ_STATUS, 32'hF, 32'h0, {what, ": IRQ_STATUS"});
    expect_reg(ADDR_IRQ_ENABLE, 32'hF, 32'h0, {what, ": IRQ_ENABLE"});
    for (int i = COUNT_UPDATES; i <= COUNT_SATURATIONS; i++) expect_read(count_addr(i), OKAY, 32'h0, {what, ": ", count_name(i)});
    expect_reg(ADDR_LOADED_LO, 32'hFFFF_FFFF, loaded_lo, {what, ": LOADED_LO"});
    expect_reg(ADDR_LOADED_HI, 32'hFFFF_FFFF, loaded_hi, {what, ": LOADED_HI"});
    if (cfg_irq) fail({what, ": cfg_irq high after the configuration reset"});
  endtask

  logic [3:0] irq_enable_value = '0;

  task automatic random_transfer(input int choice);
    logic [31:0] data;
    logic [1:0] resp;
    int ar_cycle;
    int w_cycle;
    bit ok;
    case (choice)
      0: begin
        axi_read(ADDR_ID, data, resp, ar_cycle, ok);
        if (ok && (resp != OKAY || data != ID_VALUE)) fail($sformatf("ID reads %08h response %0d", data, resp));
      end
      1: begin
        axi_read(ADDR_IRQ_ENABLE, data, resp, ar_cycle, ok);
        if (ok && (resp != OKAY || data[3:0] != irq_enable_value))
          fail($sformatf("IRQ_ENABLE reads %01h response %0d, expected %01h", data[3:0], resp, irq_enable_value));
      end
      2: begin
        data = 32'($urandom_range(0, 15));
        axi_write(ADDR_IRQ_ENABLE, data, 4'hF, axi_order(), resp, w_cycle, ok);
        if (ok && resp != OKAY) fail($sformatf("write of IRQ_ENABLE gives response %0d", resp));
        if (ok) irq_enable_value = data[3:0];
      end
      default: begin
        axi_read(ADDR_DROPPED_WORDS, data, resp, ar_cycle, ok);
        if (ok && resp != OKAY) fail($sformatf("read of DROPPED_WORDS gives response %0d", resp));
      end
    endcase
  endtask

  task automatic test_cfg_reset();
    logic [31:0] base [8];
    string name;
    int last_rise;
    watchdog_cycles = 60000;
    pre_mode = PRE_ALWAYS;

    // idle, with registers away from their reset values
    write_reg(ADDR_CONTROL, 32'h1);
    write_reg(ADDR_IRQ_ENABLE, 32'hF);
    bench_stray(3);
    est_run = 1'b1;
    wait_est_drained(1000);
    tick(16);
    expect_reg(ADDR_DROPPED_WORDS, 32'hFFFF_FFFF, 32'h3, "three stray words");
    tick(4);
    if (!cfg_irq) fail("cfg_irq low with malformed set and enabled");
    reset_assert(1'b0, 1'b1);
    reset_release(1'b0, 1'b1, 8, 1'b0);
    first_access("idle configuration reset");
    expect_reset_values("idle configuration reset", 32'h0, 32'h0);
    est_run = 1'b0;
    est_clear();
    sb_clear();

    // in mid-traffic; one reset ends a hold
    name = "phases";
    pre_mode = PRE_RANDOM;
    est_gap_pct = 20;
    axi_random_ready = 1'b1;
    axi_random_order = 1'b1;
    irq_enable_value = '0;
    case_start(name, 1'b1);
    last_rise = cfg_rise_cycle;
    for (int i = 0; i < 4; i++) begin
      tick($urandom_range(60, 300));
      if (i == 2) begin
        write_reg(ADDR_CONTROL, 32'h1);
        tick(100);
      end
      fork
        random_transfer(i % 3);
        begin
          tick($urandom_range(1, 6));
          reset_assert(1'b0, 1'b1);
          reset_release(1'b0, 1'b1, 8, 1'b0);
        end
      join
      irq_enable_value = '0;
      first_access("configuration reset in mid-traffic");
      expect_reg(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after a configuration reset in mid-traffic");
      expect_reg(ADDR_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE after a configuration reset in mid-traffic");
      last_rise = cfg_rise_cycle;
    end
    case_wait(name, case_limit());
    pre_mode = PRE_ALWAYS;
    est_gap_pct = 0;
    wait_idle(name);
    tick(8);
    check_counts_since(name, last_rise);

    // configuration reset released while the core reset is held
    reset_assert(1'b1, 1'b0);
    tick(2);
    reset_assert(1'b0, 1'b1);
    reset_release(1'b0, 1'b1, 8, 1'b0);
    first_access("configuration reset released during the core reset");
    expect_reset_values("configuration reset released during the core reset", 32'h0, 32'h0);
    write_reg(ADDR_IRQ_ENABLE, 32'h5);
    expect_reg(ADDR_IRQ_ENABLE, 32'hF, 32'h5, "IRQ_ENABLE written during the core reset");
    expect_reg(ADDR_STATUS, 32'h3, 32'h0, "STATUS during the core reset");
    case_prepare(base);
    core_flush();
    case_start("small_b", 1'b0);
    reset_release(1'b1, 1'b0, 8, 1'b1);
    case_wait("small_b", case_limit());
    case_check("small_b", base);

    // core reset released while the configuration reset is held
    reset_assert(1'b0, 1'b1);
    tick(2);
    reset_assert(1'b1, 1'b0);
    core_flush();
    case_start(name, 1'b0);
    reset_release(1'b1, 1'b0, 8, 1'b1);
    pre_mode = PRE_RANDOM;
    tick($urandom_range(200, 400));
    reset_release(1'b0, 1'b1, 8, 1'b0);
    first_access("configuration reset released in mid-traffic");
    expect_reg(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after the configuration reset");
    case_wait(name, case_limit());
    pre_mode = PRE_ALWAYS;
    wait_idle(name);
    tick(8);
    check_counts_since(name, cfg_rise_cycle);
  endtask

  // BOTH RESETS
  // Resets of either domain or both, each at minimum length, asserted in
  // both phases of cfg_clk and in each of eight cycles of an AXI4-Lite
  // transfer, over random traffic on both ports.
  task automatic test_both_resets();
    logic [31:0] base [8];
    int kind;
    int phase;
    int delay;
    bit core;
    bit cfg;
    int stagger;
    watchdog_cycles = 40000;
    pre_mode = PRE_RANDOM;
    est_gap_pct = 20;
    axi_random_ready = 1'b1;
    axi_random_order = 1'b1;
    irq_enable_value = '0;
    case_start("small", 1'b1);
    for (int i = 0; i < 48; i++) begin
      kind = i % 3;
      phase = (i / 3) % 2;
      delay = (i / 6) % 8;
      core = kind != 1;
      cfg = kind != 0;
      stagger = kind == 2 ? $urandom_range(0, 3) : 0;

      // random activity
      repeat ($urandom_range(1, 3)) random_transfer($urandom_range(0, 3));
      tick($urandom_range(10, 120));

      // a transfer, and the reset a chosen number of cycles after it starts
      tick();
      if (s_cfg_phase == phase[0]) tick();
      fork
        random_transfer($urandom_range(0, 3));
        begin
          repeat (delay) @(posedge clk);
          if (stagger == 1) begin
            reset_assert(1'b1, 1'b0);
            reset_assert(1'b0, 1'b1);
          end else if (stagger == 2) begin
            reset_assert(1'b0, 1'b1);
            reset_assert(1'b1, 1'b0);
          end else begin
            reset_assert(core, cfg);
          end
          if (core) begin
            core_flush();
            case_start("small", 1'b0);
          end
          if (stagger == 3) begin
            reset_release(1'b1, 1'b0, 8, 1'b1);
            reset_release(1'b0, 1'b1, 8, 1'b0);
          end else begin
            reset_release(core, cfg, 8, core);
          end
        end
      join
      tick();
      if (cfg) begin
        irq_enable_value = '0;
        first_access("after a reset of both domains");
      end
    end

    // small_b checked after both resets together
    case_wait("small", case_limit());
    pre_mode = PRE_ALWAYS;
    est_gap_pct = 0;
    wait_idle("small");
    reset_assert(1'b1, 1'b1);
    core_flush();
    case_start("small_b", 1'b0);
    reset_release(1'b1, 1'b1, 8, 1'b1);
    first_access("after both resets");
    for (int i = 0; i < 8; i++) base[i] = 32'h0;
    pre_mode = PRE_RANDOM;
    case_wait("small_b", case_limit());
    pre_mode = PRE_ALWAYS;
    case_check("small_b", base);
  endtask
