// Operation control, update schedule and loaded map of the core.
module qru_sequencer
  import qru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // OPERATIONS
  input  logic        op_valid,
  input  logic        op_load,
  input  logic [5:0]  op_group,
  input  logic        op_buffer,
  output logic        op_take,
  output logic        op_release,
  output logic        op_release_buffer,
  output logic        uv_buffer,
  output logic [2:0]  uv_word,
  input  logic        load_valid,
  input  logic [5:0]  load_index,
  input  logic        load_abort,
  output logic        load_ready,

  // CONTROL AND STATUS
  input  logic        hold,
  input  logic        step,
  input  logic        cfg_phase,
  input  logic [6:0]  output_count,
  output logic        busy,
  output logic [63:0] loaded,
  output logic        ev_update,
  output logic        ev_load,
  output logic        ev_dropped_correction,
  output logic [1:0]  ev_saturations,

  // BANKS
  output logic [7:0]  bank_read,
  output logic [7:0]  bank_write,
  output logic [7:0]  bank_drive,
  output logic [8:0]  read_address_even,
  output logic [8:0]  read_address_odd,
  output logic [8:0]  write_address,

  // ROTATOR AND ANGLE UNIT
  output logic        rotator_valid,
  output logic [1:0]  rotator_mode,
  output logic        rotator_first,
  output logic        rotator_last,
  input  logic        rotator_out_valid,
  input  logic [1:0]  rotator_saturated,
  output logic        angle_valid,
  input  logic        angle_out_valid,
  input  logic        angle_saturated,

  // CROSSBAR OPERANDS
  output logic        x_bus,
  output logic        x_forward,
  output logic        x_vector,
  output logic        x_odd,
  output logic        x_half,
  output logic        y_bus,
  output logic        y_forward,
  output logic        y_vector,
  output logic        y_odd,
  output logic        y_half,
  output logic [3:0]  forward_read_index,
  output logic        angle_bypass,
  output logic        angle_slot,
  output logic        angle_alpha,
  output logic        sub_capture,
  output logic        sub_odd,
  output logic        sub_half,
  output logic        a_projection,
  output logic [2:0]  a_index,
  output logic        a_result_x,
  output logic        a_result_y,
  output logic        a_corrected,
  output logic        b_projection,
  output logic        b_kept,
  output logic        b_sub,
  output logic        b_result_y,
  output logic [1:0]  angle_load,
  output logic        kept_load,

  // CROSSBAR RESULTS
  output logic        result_y_zero,
  output logic        forward_write,
  output logic [3:0]  forward_write_index,
  output logic        forward_from_y,
  output logic        forward_add,
  output logic        hold_capture,
  output logic        hold_swap,
  output logic        even_from_x,
  output logic        even_from_y,
  output logic        even_from_load,
  output logic        odd_from_x,
  output logic        odd_from_y,
  output logic        odd_from_load,
  output logic        product_capture,
  output logic [1:0]  product_index,
  output logic        projection_capture,
  output logic [2:0]  projection_index,
  input  logic        correction_clamped,
  output logic        load_capture,
  output logic        load_hold,

  // OUTPUT QUEUE
  output logic        push0_valid,
  output logic [11:0] push0_addr,
  output logic        push1_valid,
  output logic [11:0] push1_addr
);

  // Stage of each control: the read edge, the read bus, the rotator input,
  // the result and the write command one stage ahead of it.
  localparam int READ_STAGE = 0;
  localparam int DRIVE_STAGE = 2;
  localparam int FEED_STAGE = 3;
  localparam int RESULT_STAGE = FEED_STAGE + ROTATOR_LATENCY + 1;
  localparam int WRITE_STAGE = RESULT_STAGE - 1;
  localparam int STAGES = RESULT_STAGE + 1;
  localparam int UPDATE_WORDS = 52;
  localparam int LOAD_WORDS = 64;
  localparam int QUEUE_DEPTH = 64;

  // The second-sweep rotations of lines 5 and 6 wait for their angles. The
  // rotation before each is shorter than the 14 or 13 cycles from its first
  // result to the angle reaching the rotator.
  localparam logic [4:0] PAUSE_LINE_5 = 5'd2;
  localparam logic [4:0] PAUSE_LINE_6 = 5'd1;

  // SLOT DESCRIPTOR
  // One descriptor leaves the generator per rotator cycle and travels down
  // the stage registers, so every unit sees its controls at its own edge:
  // stage 0 reads, stage 2 drives the read bus, stage 3 feeds the rotator,
  // stage 6 writes and stage 7 takes the result.
  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_PROJECT,
    KIND_ROTATE,
    KIND_CORRECT
  } kind_t;

  typedef struct packed {
    kind_t      kind;
    logic       second;  // second sweep
    logic [2:0] line;    // line k of rotation k
    logic [2:0] word;
    logic       half;    // entry pair within the word
    logic       start;   // first cycle of a rotation
    logic       held;    // held angle that the rotation uses
    logic [5:0] group;
    logic       buffer;  // correction buffer of u and v
    logic       issue;   // the next rotation's angle leaves with this slot
    logic       probe;   // read the entry that the next rotation zeroes
    logic       finish;  // last slot of the update
  } slot_t;

  // GENERATOR
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_PROJECT,
    PHASE_ROTATE,
    PHASE_CORRECT,
    PHASE_PAUSE
  } phase_t;

  phase_t     phase;
  logic [4:0] count;
  logic [3:0] rotation;
  logic [2:0] position;
  logic       half;
  logic [5:0] group;
  logic       buffer;

  logic       second;
  logic [2:0] line;
  logic [1:0] first_word;
  logic [2:0] word;
  logic       last_position;
  logic       rotation_end;
  logic       generator_free;
  logic [4:0] pause;
  logic [2:0] project_line;
  slot_t      slot;

  assign second = rotation >= 4'd7;
  assign line = second ? 3'(rotation - 4'd7) : 3'(4'd6 - rotation);
  assign first_word = line[2:1];
  assign last_position = position == 3'd7 - 3'(first_word);
  assign rotation_end = phase == PHASE_ROTATE && half && last_position;
  assign generator_free = phase == PHASE_IDLE || (rotation_end && rotation == 4'd13);
  assign pause = rotation == 4'd11 ? PAUSE_LINE_5 : rotation == 4'd12 ? PAUSE_LINE_6 : 5'd0;

  // Odd lines of the second sweep take their second R word first, so that
  // the next diagonal entry leaves the rotator in the first cycle.
  always_comb begin
    word = 3'(first_word) + position;
    if (second && line[0] && position < 3'd2) begin
      word = 3'(first_word) + (position ^ 3'd1);
    end
  end

  // Lines 6 and 7 are projected fourth and fifth. That is early enough for
  // the first angle, and late enough that the last writes of the update
  // before, which go to banks 6 and 7, are done.
  always_comb begin
    unique case (count[4:2])
      3'd0:    project_line = 3'd0;
      3'd1:    project_line = 3'd1;
      3'd2:    project_line = 3'd2;
      3'd3:    project_line = 3'd7;
      3'd4:    project_line = 3'd6;
      3'd5:    project_line = 3'd5;
      3'd6:    project_line = 3'd4;
      default: project_line = 3'd3;
    endcase
  end

  always_comb begin
    slot = '0;
    slot.group = group;
    slot.buffer = buffer;
    unique case (phase)
      PHASE_PROJECT: begin
        slot.kind = KIND_PROJECT;
        slot.line = project_line;
        slot.word = {1'b1, count[1:0]};
        slot.issue = project_line == 3'd6 && count[1:0] == 2'd3;
      end
      PHASE_ROTATE: begin
        slot.kind = KIND_ROTATE;
        slot.second = second;
        slot.line = line;
        slot.word = word;
        slot.half = half;
        slot.start = position == 3'd0 && !half;
        slot.held = rotation[0];
        if (position == 3'd0) begin
          if (!second) begin
            slot.issue = line == 3'd0 ? !half : half;
          end else if (line != 3'd6) begin
            slot.issue = half == !line[0];
          end
        end
        slot.probe = second && line != 3'd6 && position == 3'd0 && !half;
        slot.finish = rotation == 4'd13 && last_position && half;
      end
      PHASE_CORRECT: begin
        slot.kind = KIND_CORRECT;
        slot.word = {1'b1, count[1:0]};
      end
      default: begin
      end
    endcase
  end

  // OPERATION START
  logic       take_update;
  logic       take_load;
  logic       take_drop;
  logic       start_allowed;
  logic       step_credit;
  logic       load_busy;
  logic       stages_busy;
  logic [7:0] reserved;
  logic [6:0] pending;
  slot_t      stage [STAGES];

  assign start_allowed = !hold || step_credit;
  assign reserved = 8'(output_count) + 8'(pending);
  assign take_update = op_valid && !op_load && loaded[op_group] && start_allowed
                    && !load_busy && generator_free
                    && reserved <= 8'(QUEUE_DEPTH - UPDATE_WORDS);
  assign take_load = op_valid && op_load && start_allowed && !load_busy
                  && phase == PHASE_IDLE && !stages_busy && reserved == 8'd0;

  // A dropped correction releases its buffer in the next cycle, which must
  // not be the cycle in which a running update releases its own.
  assign take_drop = op_valid && !op_load && !loaded[op_group] && start_allowed
                  && !load_busy
                  && !(stage[FEED_STAGE].kind == KIND_CORRECT && stage[FEED_STAGE].word == 3'd7);
  assign op_take = take_update | take_load | take_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_credit <= 1'b0;
    end else begin
      step_credit <= hold && ((step && cfg_phase) || (step_credit && !op_take));
    end
  end

  // GENERATOR STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase    <= PHASE_IDLE;
      count    <= '0;
      rotation <= '0;
      position <= '0;
      half     <= 1'b0;
    end else if (take_update) begin
      phase <= PHASE_PROJECT;
      count <= '0;
    end else begin
      unique case (phase)
        PHASE_PROJECT: begin
          count <= count + 5'd1;
          if (count == 5'd31) begin
            phase    <= PHASE_ROTATE;
            rotation <= '0;
            position <= '0;
            half     <= 1'b0;
          end
        end
        PHASE_ROTATE: begin
          half <= !half;
          if (half) begin
            position <= position + 3'd1;
          end
          if (rotation_end) begin
            rotation <= rotation + 4'd1;
            position <= '0;
            count    <= '0;
            if (rotation == 4'd13) begin
              phase <= PHASE_IDLE;
            end else if (rotation == 4'd5) begin
              phase <= PHASE_CORRECT;
            end else if (pause != 5'd0) begin
              phase <= PHASE_PAUSE;
              count <= pause - 5'd1;
            end
          end
        end
        PHASE_CORRECT: begin
          count <= count + 5'd1;
          if (count == 5'd3) begin
            phase <= PHASE_ROTATE;
          end
        end
        PHASE_PAUSE: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            phase <= PHASE_ROTATE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_update) begin
      group  <= op_group;
      buffer <= op_buffer;
    end
  end

  // STAGE REGISTERS
  slot_t             stage_data [STAGES];
  logic [STAGES-1:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], slot.kind != KIND_NONE};
    end
  end

  always_ff @(posedge clk) begin
    stage_data[0] <= slot;
    for (int index = 1; index < STAGES; index++) begin
      stage_data[index] <= stage_data[index - 1];
    end
  end

  always_comb begin
    for (int index = 0; index < STAGES; index++) begin
      stage[index] = stage_data[index];
      if (!stage_valid[index]) begin
        stage[index].kind = KIND_NONE;
      end
    end
  end

  assign stages_busy = |stage_valid;

  // STAGE 0: BANK READS
  // A rotation reads one word every two cycles: line k from bank k in the
  // first sweep (and line 7 as well in rotation 6), line k+1 from bank k+1
  // in the second. The probe reads the entry that the next rotation zeroes.
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t      read_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       read_main;
  logic [2:0] read_bank;
  logic       read_both;
  logic [8:0] read_address;
  logic [2:0] probe_bank;
  logic [8:0] probe_address;

  assign read_slot = stage[READ_STAGE];
  assign read_main = read_slot.kind == KIND_PROJECT
                  || (read_slot.kind == KIND_ROTATE && !read_slot.half);
  assign read_bank = read_slot.kind == KIND_ROTATE && read_slot.second ? read_slot.line + 3'd1
                                                                       : read_slot.line;
  assign read_both = read_slot.kind == KIND_ROTATE && !read_slot.second && read_slot.line == 3'd6;
  assign read_address = {read_slot.group, read_slot.word};
  assign probe_bank = read_slot.line + 3'd2;
  assign probe_address = {read_slot.group, 1'b0, 2'(({1'b0, read_slot.line} + 4'd1) >> 1)};

  always_comb begin
    bank_read = '0;
    if (read_main) begin
      bank_read[read_bank] = 1'b1;
    end
    if (read_main && read_both) begin
      bank_read[7] = 1'b1;
    end
    if (read_slot.probe) begin
      bank_read[probe_bank] = 1'b1;
    end
  end

  assign read_address_even = read_slot.probe && !probe_bank[0] ? probe_address : read_address;
  assign read_address_odd = read_slot.probe && probe_bank[0] ? probe_address : read_address;

  // STAGE 2: READ BUS DRIVE
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t      drive_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0] drive_bank;

  assign drive_slot = stage[DRIVE_STAGE];
  assign drive_bank = drive_slot.kind == KIND_ROTATE && drive_slot.second ? drive_slot.line + 3'd1
                                                                          : drive_slot.line;

  always_comb begin
    bank_drive = '0;
    if (drive_slot.kind == KIND_PROJECT || drive_slot.kind == KIND_ROTATE) begin
      bank_drive[drive_bank] = 1'b1;
    end
    if (drive_slot.kind == KIND_ROTATE && !drive_slot.second && drive_slot.line == 3'd6) begin
      bank_drive[7] = 1'b1;
    end
    if (drive_slot.probe) begin
      bank_drive[drive_slot.line + 3'd2] = 1'b1;
    end
  end

  // STAGE 3: ROTATOR INPUT
  // Angles leave in tag order and arrive ANGLE_LATENCY cycles later. The
  // tag says which held angle they replace and whether the kept entry
  // continues the first-sweep chain.
  typedef struct packed {
    logic valid;
    logic slot;
    logic first;
  } tag_t;

  /* verilator lint_off UNUSEDSIGNAL */
  slot_t feed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic  feed_zero;
  tag_t  tags [ANGLE_LATENCY + 1];
  tag_t  tag_issue;
  tag_t  tag_out;
  logic  issue_early;
  logic  issue_late;

  assign feed = stage[FEED_STAGE];
  assign feed_zero = !feed.second && feed.line[0] && feed.word == {1'b0, feed.line[2:1]};
  assign tag_out = tags[ANGLE_LATENCY];

  always_comb begin
    rotator_valid = feed.kind != KIND_NONE;
    rotator_mode = MODE_ROW;
    rotator_first = feed.kind == KIND_PROJECT && feed.word == 3'd4;
    rotator_last = feed.kind == KIND_PROJECT && feed.word == 3'd7;
    x_bus = 1'b0;
    x_forward = 1'b0;
    x_vector = 1'b0;
    x_odd = feed.line[0];
    x_half = feed.half;
    y_bus = 1'b0;
    y_forward = 1'b0;
    y_vector = 1'b0;
    y_odd = !feed.line[0];
    y_half = feed.half;
    unique case (feed.kind)
      KIND_PROJECT: begin
        rotator_mode = MODE_PROJECT;
        x_bus = 1'b1;
        x_half = 1'b0;
        y_bus = 1'b1;
        y_odd = feed.line[0];
        y_half = 1'b1;
      end
      KIND_ROTATE: begin
        rotator_mode = feed.word[2] ? MODE_COLUMN : MODE_ROW;
        if (feed.second) begin
          x_forward = 1'b1;
          y_bus = 1'b1;
        end else begin
          x_bus = 1'b1;
          y_bus = feed.line == 3'd6;
          y_forward = feed.line != 3'd6 && !feed_zero;
        end
      end
      KIND_CORRECT: begin
        rotator_mode = MODE_CORRECT;
        x_vector = 1'b1;
        y_vector = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign forward_read_index = {feed.word, feed.half};
  assign uv_buffer = feed.buffer;
  assign uv_word = feed.kind == KIND_CORRECT ? feed.word : {1'b0, feed.word[1:0]};
  assign angle_bypass = tag_out.valid && feed.kind == KIND_ROTATE && tag_out.slot == feed.held;
  assign angle_slot = feed.held;
  assign angle_alpha = feed.kind == KIND_CORRECT;
  assign sub_capture = feed.probe;
  assign sub_odd = feed.line[0];
  assign sub_half = !feed.line[0];

  // STAGE 7: RESULTS
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t result;
  /* verilator lint_on UNUSEDSIGNAL */
  logic  rotate_result;
  logic  zero_word;

  assign result = stage[RESULT_STAGE];
  assign rotate_result = result.kind == KIND_ROTATE;
  assign zero_word = result.second && result.line[0] && result.word == {1'b0, result.line[2:1]};

  assign result_y_zero = rotate_result && result.second && result.word == {1'b0, result.line[2:1]}
                      && (result.half == result.line[0] || result.line[0]);
  assign forward_write = rotate_result && !(result.second && result.line == 3'd6);
  assign forward_write_index = {result.word, result.half};
  assign forward_from_y = result.second;
  assign forward_add = !result.second && result.line == 3'd0 && !result.word[2];
  assign hold_capture = rotate_result && !result.half;
  assign hold_swap = result.line[0];
  assign product_capture = result.kind == KIND_CORRECT;
  assign product_index = result.word[1:0];
  assign projection_capture = result.kind == KIND_PROJECT && result.word == 3'd7
                           && result.line != 3'd6;
  assign projection_index = result.line == 3'd7 ? 3'd6 : result.line;

  // Writes: the first sweep writes line k+1 and passes line k on, the
  // second writes line k and passes line k+1 on, and its last rotation
  // writes both. An odd second-sweep rotation also writes the zeroed word
  // of line k+1, which no later rotation covers.
  logic write_x;
  logic write_y;
  logic push_y;
  logic x_even;

  assign write_x = rotate_result && result.half && result.second;
  assign write_y = rotate_result && result.half
                && (!result.second || result.line == 3'd6 || zero_word);
  assign push_y = result.second && result.line == 3'd6;
  assign x_even = !result.line[0];

  // ANGLE ISSUE
  // First-sweep angles after the first leave one cycle into the rotation
  // before theirs, with w from the held projections and the kept entry of
  // the angle before. All others leave as their first operand leaves the
  // rotator.
  assign issue_early = feed.kind == KIND_ROTATE && feed.issue && !feed.second
                    && feed.line != 3'd0;
  assign issue_late = result.issue
                   && (result.kind == KIND_PROJECT
                    || (rotate_result && (result.second || result.line == 3'd0)));
  assign angle_valid = issue_early | issue_late;

  always_comb begin
    a_projection = 1'b0;
    a_index = feed.line - 3'd1;
    a_result_x = 1'b0;
    a_result_y = 1'b0;
    a_corrected = 1'b0;
    b_projection = 1'b0;
    b_kept = 1'b0;
    b_sub = 1'b0;
    b_result_y = 1'b0;
    tag_issue = '0;
    if (issue_early) begin
      a_projection = 1'b1;
      b_kept = 1'b1;
      tag_issue = '{valid: 1'b1, slot: !feed.held, first: 1'b1};
    end else if (issue_late && result.kind == KIND_PROJECT) begin
      a_result_x = 1'b1;
      b_projection = 1'b1;
      tag_issue = '{valid: 1'b1, slot: 1'b0, first: 1'b1};
    end else if (issue_late && !result.second) begin
      a_corrected = 1'b1;
      b_result_y = 1'b1;
      tag_issue = '{valid: 1'b1, slot: !result.held, first: 1'b0};
    end else if (issue_late) begin
      a_result_y = 1'b1;
      b_sub = 1'b1;
      tag_issue = '{valid: 1'b1, slot: !result.held, first: 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index <= ANGLE_LATENCY; index++) begin
        tags[index] <= '0;
      end
    end else begin
      tags[0] <= tag_issue;
      for (int index = 1; index <= ANGLE_LATENCY; index++) begin
        tags[index] <= tags[index - 1];
      end
    end
  end

  assign angle_load = {tag_out.valid && tag_out.slot, tag_out.valid && !tag_out.slot};
  assign kept_load = tag_out.valid && tag_out.first;

  // LOADS
  // A load runs alone. Each word is written two edges after it is taken,
  // the same distance as a rotated word from its write register.
  logic       load_receiving;
  logic       load_accept;
  logic [5:0] load_group;
  logic [6:0] load_count;
  logic       load_write;
  logic [2:0] load_write_bank;
  logic [2:0] load_write_word;
  logic       load_write_last;
  logic       load_push;
  logic [2:0] load_push_bank;
  logic [2:0] load_push_word;
  logic       load_push_last;

  assign load_ready = load_receiving;
  assign load_accept = load_valid && load_receiving;
  assign load_busy = load_receiving || load_write || load_push;
  assign load_capture = load_accept;
  assign load_hold = load_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_receiving <= 1'b0;
      load_count     <= '0;
      load_write     <= 1'b0;
      load_push      <= 1'b0;
    end else begin
      if (take_load) begin
        load_receiving <= 1'b1;
        load_count     <= '0;
      end else if (load_accept) begin
        load_count <= load_count + 7'd1;
        if (load_index == 6'd63) begin
          load_receiving <= 1'b0;
        end
      end else if (load_abort) begin
        load_receiving <= 1'b0;
      end
      load_write <= load_accept;
      load_push  <= load_write;
    end
  end

  always_ff @(posedge clk) begin
    if (take_load) begin
      load_group <= op_group;
    end
    load_write_bank <= load_index[5:3];
    load_write_word <= load_index[2:0];
    load_write_last <= load_index == 6'd63;
    load_push_bank  <= load_write_bank;
    load_push_word  <= load_write_word;
    load_push_last  <= load_write_last;
  end

  // STAGE 6: BANK WRITES
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t write_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic  write_slot_x;
  logic  write_slot_y;

  assign write_slot = stage[WRITE_STAGE];
  assign write_slot_x = write_slot.kind == KIND_ROTATE && write_slot.half && write_slot.second;
  assign write_slot_y = write_slot.kind == KIND_ROTATE && write_slot.half
                     && (!write_slot.second || write_slot.line == 3'd6
                      || (write_slot.line[0] && write_slot.word == {1'b0, write_slot.line[2:1]}));

  always_comb begin
    bank_write = '0;
    if (write_slot_x) begin
      bank_write[write_slot.line] = 1'b1;
    end
    if (write_slot_y) begin
      bank_write[write_slot.line + 3'd1] = 1'b1;
    end
    if (load_write) begin
      bank_write[load_write_bank] = 1'b1;
    end
  end

  assign write_address = load_write ? {load_group, load_write_word}
                                          : {write_slot.group, write_slot.word};

  // WRITE BUSES AND OUTPUT WORDS
  always_comb begin
    even_from_x = write_x && x_even;
    odd_from_x = write_x && !x_even;
    even_from_y = write_y && !x_even;
    odd_from_y = write_y && x_even;
    even_from_load = load_push;
    odd_from_load = load_push;
    push0_valid = (write_x && x_even) || load_push;
    push1_valid = (write_x && !x_even) || (write_y && push_y);
    push0_addr = load_push ? {load_group, load_push_bank, load_push_word}
                                 : {result.group, result.line, result.word};
    push1_addr = {result.group, push_y ? 3'd7 : result.line, result.word};
  end

  // OUTPUT RESERVATION
  // Words that running operations will still push are reserved in the
  // queue before an operation starts.
  logic [6:0] pushes;
  logic [6:0] abandoned;

  assign pushes = 7'(push0_valid) + 7'(push1_valid);
  assign abandoned = load_abort && load_receiving ? 7'(LOAD_WORDS) - load_count : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + (take_update ? 7'(UPDATE_WORDS) : 7'd0)
                         + (take_load ? 7'(LOAD_WORDS) : 7'd0) - pushes - abandoned;
    end
  end

  // LOADED MAP AND RELEASES
  logic drop_release;
  logic drop_buffer;
  logic feed_release;

  assign feed_release = stage[FEED_STAGE + 1].kind == KIND_CORRECT && stage[FEED_STAGE + 1].word == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded       <= '0;
      drop_release <= 1'b0;
    end else begin
      if (take_load) begin
        loaded[op_group] <= 1'b0;
      end
      if (load_push && load_push_last) begin
        loaded[load_group] <= 1'b1;
      end
      drop_release <= take_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (take_drop) begin
      drop_buffer <= op_buffer;
    end
  end

  assign op_release = drop_release | feed_release;
  assign op_release_buffer = drop_release ? drop_buffer : stage[FEED_STAGE + 1].buffer;

  // EVENTS
  logic [2:0] saturations;

  assign saturations = (rotator_out_valid ? 3'(rotator_saturated) : 3'd0)
                     + 3'(angle_out_valid && angle_saturated)
                     + 3'(correction_clamped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_update             <= 1'b0;
      ev_load               <= 1'b0;
      ev_dropped_correction <= 1'b0;
      ev_saturations        <= '0;
    end else begin
      ev_update             <= result.kind == KIND_ROTATE && result.finish;
      ev_load               <= load_push && load_push_last;
      ev_dropped_correction <= take_drop;
      ev_saturations        <= saturations[1:0];
    end
  end

  assign busy = op_valid || phase != PHASE_IDLE || stages_busy || load_busy || drop_release;

  // CHECKS
  // The schedule is fixed, so these hold for every input. They check the
  // latencies of the two units and that the schedule never asks a bank,
  // a bus or a held angle for two things at once.
  logic [1:0] fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (feed.kind == KIND_ROTATE && feed.start && feed.held == 1'(index)) begin
          fresh[index] <= 1'b0;
        end else if (angle_load[index]) begin
          fresh[index] <= 1'b1;
        end
      end
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) angle_out_valid == tag_out.valid);
  assert property (@(posedge clk) disable iff (!rst_n)
    rotator_out_valid == (rotate_result || result.kind == KIND_CORRECT
                       || (result.kind == KIND_PROJECT && result.word == 3'd7)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(feed.kind == KIND_ROTATE && feed.start) || angle_bypass || fresh[feed.held]);
  assert property (@(posedge clk) disable iff (!rst_n)
    !(tag_out.valid && feed.kind == KIND_ROTATE && feed.held == tag_out.slot) || feed.start);
  assert property (@(posedge clk) disable iff (!rst_n) !(issue_early && issue_late));
  assert property (@(posedge clk) disable iff (!rst_n) (bank_read & bank_write) == 8'd0);
  assert property (@(posedge clk) disable iff (!rst_n)
    !(load_write && (write_slot_x || write_slot_y)));
  assert property (@(posedge clk) disable iff (!rst_n) pushes <= pending);
  assert property (@(posedge clk) disable iff (!rst_n) saturations <= 3'd3);
  /* verilator lint_on SYNCASYNCNET */

endmodule
