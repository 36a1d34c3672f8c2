// Estimator port parser with correction buffers and the operation queue.
module qru_input
  import qru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] est_data,
  input  logic        est_first,
  input  logic        est_valid,
  output logic        est_ready,

  output logic        op_valid,
  output logic        op_load,
  output logic [5:0]  op_group,
  output logic        op_buffer,
  input  logic        op_take,
  input  logic        op_release,
  input  logic        op_release_buffer,

  input  logic        uv_buffer,
  input  logic [2:0]  uv_word,
  output logic [63:0] uv_data,

  output logic        load_valid,
  output logic [5:0]  load_index,
  output logic [63:0] load_data,
  output logic        load_abort,
  input  logic        load_ready,

  output logic [6:0]  ev_dropped_words,
  output logic        ev_bad_header
);

  typedef enum logic [1:0] {
    IDLE,
    CORRECTION,
    LOAD_WAIT,
    LOAD
  } parse_state_t;

  typedef struct packed {
    logic       load;
    logic [5:0] group;
    logic       buffer;
  } operation_t;

  // WORD DECODE
  logic       accept;
  logic       header;
  logic       body;
  logic [3:0] code;
  logic       load_header;
  logic       correction_header;
  logic       bad_header;

  assign accept = est_valid & est_ready;
  assign header = accept & est_first;
  assign body = accept & ~est_first;
  assign code = est_data[63:60];
  assign load_header = header && code == OP_LOAD;
  assign correction_header = header && code == OP_CORRECT;
  assign bad_header = header & ~load_header & ~correction_header;

  // PARSER
  parse_state_t state;
  parse_state_t state_next;
  logic [5:0]   body_count;
  logic [5:0]   message_group;
  logic         fill_buffer;
  logic         truncated;
  logic         correction_word;
  logic         correction_done;
  logic         load_word;
  logic         load_start;
  logic         idle_word;

  assign truncated = header && (state == CORRECTION || state == LOAD);
  assign correction_word = body && state == CORRECTION;
  assign correction_done = correction_word && body_count[2:0] == 3'd7;
  assign load_word = body && state == LOAD;
  assign load_start = op_take & op_valid & op_load;
  assign idle_word = body && state == IDLE;

  always_comb begin
    state_next = state;
    if (load_header) begin
      state_next = LOAD_WAIT;
    end else if (correction_header) begin
      state_next = CORRECTION;
    end else if (bad_header) begin
      state_next = IDLE;
    end else if (correction_done) begin
      state_next = IDLE;
    end else if (load_word && body_count == 6'd63) begin
      state_next = IDLE;
    end else if (state == LOAD_WAIT && load_start) begin
      state_next = LOAD;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      body_count  <= '0;
      fill_buffer <= 1'b0;
    end else begin
      state <= state_next;
      if (header) begin
        body_count <= '0;
      end else if (correction_word || load_word) begin
        body_count <= body_count + 6'd1;
      end
      if (correction_done) begin
        fill_buffer <= ~fill_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (correction_header) begin
      message_group <= est_data[5:0];
    end
  end

  // DROPPED WORD EVENTS
  // A truncated message counts its header and every body word so far, and
  // the word that ends it can itself be a dropped bad header.
  logic [6:0] dropped_words;

  assign dropped_words = (truncated ? 7'(body_count) + 7'd1 : 7'd0)
                       + 7'(bad_header | idle_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_dropped_words <= '0;
      ev_bad_header    <= 1'b0;
    end else begin
      ev_dropped_words <= dropped_words;
      ev_bad_header    <= bad_header;
    end
  end

  // CORRECTION BUFFERS
  logic [1:0]  buffer_busy;
  logic [1:0]  buffer_busy_next;
  logic [63:0] buffer_words [16];

  always_comb begin
    buffer_busy_next = buffer_busy;
    if (op_release) begin
      buffer_busy_next[op_release_buffer] = 1'b0;
    end
    if (correction_done) begin
      buffer_busy_next[fill_buffer] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_busy <= '0;
    end else begin
      buffer_busy <= buffer_busy_next;
    end
  end

  for (genvar slot = 0; slot < 16; slot++) begin : g_buffer_word
    logic        word_write;
    logic        word_clk;
    logic [63:0] word;

    assign word_write = correction_word && {fill_buffer, body_count[2:0]} == 4'(slot);

    qru_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_write),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= est_data;
    end

    assign buffer_words[slot] = word;
  end

  assign uv_data = buffer_words[{uv_buffer, uv_word}];

  // OPERATION QUEUE
  // Two corrections hold both buffers and a load blocks the port until it
  // starts, so three entries never overflow.
  operation_t operations [3];
  logic [1:0] operation_count;
  logic       operation_push;
  logic       operation_pop;
  logic [1:0] push_index;
  operation_t pushed;

  assign operation_push = load_header | correction_done;
  assign operation_pop = op_take & op_valid;
  assign push_index = operation_count - 2'(operation_pop);
  assign pushed = '{load: load_header,
                    group: load_header ? est_data[5:0] : message_group,
                    buffer: fill_buffer};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation_count <= '0;
    end else begin
      operation_count <= operation_count + 2'(operation_push) - 2'(operation_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (operation_pop) begin
      operations[0] <= operations[1];
      operations[1] <= operations[2];
    end
    if (operation_push) begin
      operations[push_index] <= pushed;
    end
  end

  assign op_valid = operation_count != '0;
  assign op_load = operations[0].load;
  assign op_group = operations[0].group;
  assign op_buffer = operations[0].buffer;

  // LOAD WORDS
  // The main register drives the core and the spare register catches the
  // word that was already on its way when the core stopped taking.
  logic        main_valid;
  logic        spare_valid;
  logic        main_free;
  logic        main_write;
  logic        spare_write;
  logic        main_valid_next;
  logic        spare_valid_next;
  logic        main_clk;
  logic        spare_clk;
  logic [63:0] spare_data;
  logic        abort_pending;

  assign main_free = ~main_valid | load_ready;
  assign main_write = main_free & (spare_valid | load_word);
  assign spare_write = load_word & ~(main_free & ~spare_valid);
  assign main_valid_next = main_free ? (spare_valid | load_word) : 1'b1;
  assign spare_valid_next = main_free ? (spare_valid & load_word) : (spare_valid | load_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid    <= 1'b0;
      spare_valid   <= 1'b0;
      load_index    <= '0;
      abort_pending <= 1'b0;
    end else begin
      main_valid  <= main_valid_next;
      spare_valid <= spare_valid_next;
      if (load_start) begin
        load_index <= '0;
      end else if (main_valid & load_ready) begin
        load_index <= load_index + 6'd1;
      end
      if (truncated && state == LOAD) begin
        abort_pending <= 1'b1;
      end else if (load_abort) begin
        abort_pending <= 1'b0;
      end
    end
  end

  qru_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_write),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  qru_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_write),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    load_data <= spare_valid ? spare_data : est_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= est_data;
  end

  assign load_valid = main_valid;
  assign load_abort = abort_pending & ~main_valid;

  // PORT READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_ready <= 1'b0;
    end else begin
      unique case (state_next)
        IDLE:       est_ready <= 1'b1;
        CORRECTION: est_ready <= ~buffer_busy_next[fill_buffer];
        LOAD_WAIT:  est_ready <= 1'b0;
        LOAD:       est_ready <= ~(main_valid_next & spare_valid_next);
      endcase
    end
  end

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
    !(operation_push && !operation_pop && operation_count == 2'd3));
  assert property (@(posedge clk) disable iff (!rst_n)
    !op_release || buffer_busy[op_release_buffer]);
  /* verilator lint_on SYNCASYNCNET */

endmodule
