// Core bench: estimator stream in, every output word checked against the model.
`timescale 1ns/1ps
module core_update_tb;

  localparam int STREAM_MAX = 1 << 16;
  localparam int WORDS_MAX = 1 << 16;
  localparam int OPERATIONS_MAX = 1 << 12;

  // CLOCK AND PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] est_data;
  logic        est_first;
  logic        est_valid;
  logic        est_ready;
  logic [63:0] pre_data;
  logic [11:0] pre_addr;
  logic        pre_valid;
  logic        pre_ready;
  logic        axi_awready;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_aresetn = 1'b0;
  logic [11:0] axi_awaddr = 12'd0;
  logic        axi_awvalid = 1'b0;
  logic [31:0] axi_wdata = 32'd0;
  logic        axi_wvalid = 1'b0;
  logic        axi_bready = 1'b0;
  logic        cfg_irq;
  logic        cfg_phase;
  logic [7:0]  scan_out;

  always #4.348 clk = ~clk;

  qru u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .est_data    (est_data),
    .est_first   (est_first),
    .est_valid   (est_valid),
    .est_ready   (est_ready),
    .pre_data    (pre_data),
    .pre_addr    (pre_addr),
    .pre_valid   (pre_valid),
    .pre_ready   (pre_ready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (4'hF),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (12'd0),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_aresetn (axi_aresetn),
    .cfg_irq     (cfg_irq),
    .cfg_phase   (cfg_phase),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // CASE FILES
  string       folder;
  int          ready_percent;
  int          stream_count;
  int          operation_count;
  int          expected [string];
  logic [64:0] stream [STREAM_MAX];
  logic [75:0] words [WORDS_MAX];
  logic [7:0]  counts [OPERATIONS_MAX];

  initial begin
    int    file;
    string name;
    int    value;
    if (!$value$plusargs("folder=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    $readmemh({folder, "/stream.hex"}, stream);
    $readmemh({folder, "/words.hex"}, words);
    $readmemh({folder, "/counts.hex"}, counts);
    file = $fopen({folder, "/counters.txt"}, "r");
    while ($fscanf(file, "%s %d", name, value) == 2) begin
      expected[name] = value;
    end
    $fclose(file);
    stream_count = expected["STREAM"];
    operation_count = expected["OPERATIONS"];
  end

  // RESET
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    axi_aresetn <= 1'b1;
  end

  // ESTIMATOR STREAM
  int index = 0;

  always @(posedge clk) begin
    if (est_valid && est_ready) begin
      index <= index + 1;
    end
  end

  assign est_valid = rst_n && index < stream_count;
  assign est_first = stream[index][64];
  assign est_data = stream[index][63:0];

  // OUTPUT WORDS
  int   operation = 0;
  int   base = 0;
  int   seen = 0;
  int   errors = 0;
  int   received = 0;
  logic used [WORDS_MAX];

  always @(posedge clk) begin
    pre_ready <= $urandom_range(99) < ready_percent;
  end

  always @(posedge clk) begin
    if (pre_valid && pre_ready) begin
      int found;
      int count;
      found = -1;
      count = int'(counts[operation]);
      received <= received + 1;
      if (operation >= operation_count) begin
        $display("ERROR cycle %0d: word %03x beyond the last operation", cycle, pre_addr);
        errors <= errors + 1;
      end else if (count == 64) begin
        if (words[base + seen][75:64] == pre_addr) begin
          found = base + seen;
        end
      end else begin
        for (int slot = base; slot < base + count; slot++) begin
          if (words[slot][75:64] == pre_addr && !used[slot]) begin
            found = slot;
          end
        end
      end
      if (operation < operation_count && found < 0) begin
        $display("ERROR cycle %0d: operation %0d, unexpected address %03x", cycle, operation,
                 pre_addr);
        errors <= errors + 1;
      end else if (operation < operation_count) begin
        used[found] = 1'b1;
        if (words[found][63:0] != pre_data) begin
          $display("ERROR cycle %0d: operation %0d, address %03x: %016x, model %016x", cycle,
                   operation, pre_addr, pre_data, words[found][63:0]);
          errors <= errors + 1;
        end
        if (seen + 1 == count) begin
          operation <= operation + 1;
          base <= base + count;
          seen <= 0;
        end else begin
          seen <= seen + 1;
        end
      end
    end
  end

  // EVENTS
  int updates = 0;
  int loads = 0;
  int dropped = 0;
  int saturations = 0;
  int first_update = 0;
  int last_update = 0;
  int mark_update = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_dut.ev_update) begin
        updates <= updates + 1;
        if (updates == 4) begin
          first_update <= cycle;
        end
        last_update <= cycle;
        mark_update <= updates;
      end
      loads <= loads + int'(u_dut.ev_load);
      dropped <= dropped + int'(u_dut.ev_dropped_correction);
      saturations <= saturations + int'(u_dut.ev_saturations);
    end
  end

  // HOLD AND STEP
  // With +hold the run starts held, and each step must start exactly one
  // operation takes_before the hold is released.
  int takes = 0;

  always @(posedge clk) begin
    takes <= takes + int'(u_dut.op_take);
  end

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge u_dut.cfg_clk);
    axi_awaddr <= address;
    axi_wdata <= data;
    axi_awvalid <= 1'b1;
    axi_wvalid <= 1'b1;
    axi_bready <= 1'b1;
    do @(posedge u_dut.cfg_clk); while (!(axi_awready && axi_wready));
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    do @(posedge u_dut.cfg_clk); while (!axi_bvalid);
    axi_bready <= 1'b0;
  endtask

  initial begin
    int hold_steps;
    int takes_before;
    if ($value$plusargs("hold=%d", hold_steps)) begin
      wait (axi_aresetn);
      register_write(12'h004, 32'd1);
      repeat (600) @(posedge clk);
      for (int step = 0; step < hold_steps; step++) begin
        takes_before = takes;
        register_write(12'h008, 32'd1);
        repeat (600) @(posedge clk);
        if (takes != takes_before + 1) begin
          $display("ERROR cycle %0d: step %0d started %0d operations", cycle, step, takes - takes_before);
          errors++;
        end
      end
      register_write(12'h004, 32'd0);
    end
  end

  // END OF RUN
  initial begin
    int limit;
    limit = 400 * 1000;
    wait (rst_n);
    while (cycle < limit && !(operation == operation_count && index == stream_count
                              && !u_dut.busy && !pre_valid)) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (cycle >= limit) begin
      $display("ERROR timeout: operation %0d of %0d, stream word %0d of %0d", operation,
               operation_count, index, stream_count);
      errors++;
    end
    if (updates != expected["UPDATES"] || loads != expected["LOADS"]
        || dropped != expected["DROPPED_CORRECTIONS"] || saturations != expected["SATURATIONS"]) begin
      $display("ERROR events: updates %0d/%0d loads %0d/%0d dropped %0d/%0d saturations %0d/%0d",
               updates, expected["UPDATES"], loads, expected["LOADS"], dropped,
               expected["DROPPED_CORRECTIONS"], saturations, expected["SATURATIONS"]);
      errors++;
    end
    $display("words %0d operations %0d updates %0d loads %0d dropped %0d saturations %0d", received,
             operation, updates, loads, dropped, saturations);
    if (mark_update > 4) begin
      $display("FIGURE update_cycles %0.2f", real'(last_update - first_update)
                                             / real'(mark_update - 4));
    end
    if (errors == 0) begin
      $display("PASS core_update");
    end else begin
      $display("FAIL core_update: %0d errors", errors);
    end
    $finish;
  end

endmodule
