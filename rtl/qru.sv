// Surgut-QRU slice: one QR tracker with its eight factor banks.
module qru (
  input  logic        clk,
  input  logic        rst_n,

  // ESTIMATOR PORT
  input  logic [63:0] est_data,
  input  logic        est_first,
  input  logic        est_valid,
  output logic        est_ready,

  // PRECODER PORT
  output logic [63:0] pre_data,
  output logic [11:0] pre_addr,
  output logic        pre_valid,
  input  logic        pre_ready,

  // CONTROL PORT
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  input  logic        axi_aresetn,
  output logic        cfg_irq,
  output logic        cfg_phase,

  // TEST PORT
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Scan chains are stitched by the flow, which connects these ports.
  assign scan_out = 8'd0;

  // CLOCKS AND RESETS
  logic core_rst_n;
  logic cfg_rst_n;
  logic cfg_clk;

  qru_clock u_clock (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_aresetn (axi_aresetn),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_phase   (cfg_phase)
  );

  // ESTIMATOR INPUT
  logic        op_valid;
  logic        op_load;
  logic [5:0]  op_group;
  logic        op_buffer;
  logic        op_take;
  logic        op_release;
  logic        op_release_buffer;
  logic        uv_buffer;
  logic [2:0]  uv_word;
  logic [63:0] uv_data;
  logic        load_valid;
  logic [5:0]  load_index;
  logic [63:0] load_data;
  logic        load_abort;
  logic        load_ready;
  logic [6:0]  ev_dropped_words;
  logic        ev_bad_header;

  qru_input u_input (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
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

  // REGISTER FILE
  logic        hold;
  logic        step;
  logic        busy;
  logic        output_pending;
  logic [63:0] loaded;
  logic        ev_update;
  logic        ev_load;
  logic        ev_dropped_correction;
  logic [1:0]  ev_saturations;

  qru_regfile u_regfile (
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

  // SEQUENCER
  logic [7:0]  bank_read;
  logic [7:0]  bank_write;
  logic [7:0]  bank_drive;
  logic [8:0]  read_address_even;
  logic [8:0]  read_address_odd;
  logic [8:0]  write_address;
  logic        rotator_valid;
  logic [1:0]  rotator_mode;
  logic        rotator_first;
  logic        rotator_last;
  logic        rotator_out_valid;
  logic [1:0]  rotator_saturated;
  logic        angle_valid;
  logic        angle_out_valid;
  logic        angle_saturated;
  logic        x_bus;
  logic        x_forward;
  logic        x_vector;
  logic        x_odd;
  logic        x_half;
  logic        y_bus;
  logic        y_forward;
  logic        y_vector;
  logic        y_odd;
  logic        y_half;
  logic [3:0]  forward_read_index;
  logic        angle_bypass;
  logic        angle_slot;
  logic        angle_alpha;
  logic        sub_capture;
  logic        sub_odd;
  logic        sub_half;
  logic        a_projection;
  logic [2:0]  a_index;
  logic        a_result_x;
  logic        a_result_y;
  logic        a_corrected;
  logic        b_projection;
  logic        b_kept;
  logic        b_sub;
  logic        b_result_y;
  logic [1:0]  angle_load;
  logic        kept_load;
  logic        result_y_zero;
  logic        forward_write;
  logic [3:0]  forward_write_index;
  logic        forward_from_y;
  logic        forward_add;
  logic        hold_capture;
  logic        hold_swap;
  logic        even_from_x;
  logic        even_from_y;
  logic        even_from_load;
  logic        odd_from_x;
  logic        odd_from_y;
  logic        odd_from_load;
  logic        product_capture;
  logic [1:0]  product_index;
  logic        projection_capture;
  logic [2:0]  projection_index;
  logic        correction_clamped;
  logic        load_capture;
  logic        load_hold;
  logic        push0_valid;
  logic [11:0] push0_addr;
  logic        push1_valid;
  logic [11:0] push1_addr;
  logic [6:0]  output_count;

  qru_sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .op_valid              (op_valid),
    .op_load               (op_load),
    .op_group              (op_group),
    .op_buffer             (op_buffer),
    .op_take               (op_take),
    .op_release            (op_release),
    .op_release_buffer     (op_release_buffer),
    .uv_buffer             (uv_buffer),
    .uv_word               (uv_word),
    .load_valid            (load_valid),
    .load_index            (load_index),
    .load_abort            (load_abort),
    .load_ready            (load_ready),
    .hold                  (hold),
    .step                  (step),
    .cfg_phase             (cfg_phase),
    .output_count          (output_count),
    .busy                  (busy),
    .loaded                (loaded),
    .ev_update             (ev_update),
    .ev_load               (ev_load),
    .ev_dropped_correction (ev_dropped_correction),
    .ev_saturations        (ev_saturations),
    .bank_read             (bank_read),
    .bank_write            (bank_write),
    .bank_drive            (bank_drive),
    .read_address_even     (read_address_even),
    .read_address_odd      (read_address_odd),
    .write_address         (write_address),
    .rotator_valid         (rotator_valid),
    .rotator_mode          (rotator_mode),
    .rotator_first         (rotator_first),
    .rotator_last          (rotator_last),
    .rotator_out_valid     (rotator_out_valid),
    .rotator_saturated     (rotator_saturated),
    .angle_valid           (angle_valid),
    .angle_out_valid       (angle_out_valid),
    .angle_saturated       (angle_saturated),
    .x_bus                 (x_bus),
    .x_forward             (x_forward),
    .x_vector              (x_vector),
    .x_odd                 (x_odd),
    .x_half                (x_half),
    .y_bus                 (y_bus),
    .y_forward             (y_forward),
    .y_vector              (y_vector),
    .y_odd                 (y_odd),
    .y_half                (y_half),
    .forward_read_index    (forward_read_index),
    .angle_bypass          (angle_bypass),
    .angle_slot            (angle_slot),
    .angle_alpha           (angle_alpha),
    .sub_capture           (sub_capture),
    .sub_odd               (sub_odd),
    .sub_half              (sub_half),
    .a_projection          (a_projection),
    .a_index               (a_index),
    .a_result_x            (a_result_x),
    .a_result_y            (a_result_y),
    .a_corrected           (a_corrected),
    .b_projection          (b_projection),
    .b_kept                (b_kept),
    .b_sub                 (b_sub),
    .b_result_y            (b_result_y),
    .angle_load            (angle_load),
    .kept_load             (kept_load),
    .result_y_zero         (result_y_zero),
    .forward_write         (forward_write),
    .forward_write_index   (forward_write_index),
    .forward_from_y        (forward_from_y),
    .forward_add           (forward_add),
    .hold_capture          (hold_capture),
    .hold_swap             (hold_swap),
    .even_from_x           (even_from_x),
    .even_from_y           (even_from_y),
    .even_from_load        (even_from_load),
    .odd_from_x            (odd_from_x),
    .odd_from_y            (odd_from_y),
    .odd_from_load         (odd_from_load),
    .product_capture       (product_capture),
    .product_index         (product_index),
    .projection_capture    (projection_capture),
    .projection_index      (projection_index),
    .correction_clamped    (correction_clamped),
    .load_capture          (load_capture),
    .load_hold             (load_hold),
    .push0_valid           (push0_valid),
    .push0_addr            (push0_addr),
    .push1_valid           (push1_valid),
    .push1_addr            (push1_addr)
  );

  // ROTATOR AND ANGLE UNIT
  logic [31:0] rotator_x;
  logic [31:0] rotator_y;
  logic [15:0] rotator_c;
  logic [31:0] rotator_s;
  logic [31:0] rotator_u0;
  logic [31:0] rotator_u1;
  logic [35:0] result_x;
  logic [35:0] result_y;
  logic [31:0] angle_a;
  logic [31:0] angle_b;
  logic [15:0] angle_c;
  logic [31:0] angle_s;
  logic [31:0] angle_kept;

  qru_rotator u_rotator (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (rotator_valid),
    .in_mode       (rotator_mode),
    .in_x          (rotator_x),
    .in_y          (rotator_y),
    .in_c          (rotator_c),
    .in_s          (rotator_s),
    .in_u0         (rotator_u0),
    .in_u1         (rotator_u1),
    .in_first      (rotator_first),
    .in_last       (rotator_last),
    .out_valid     (rotator_out_valid),
    .out_x         (result_x),
    .out_y         (result_y),
    .out_saturated (rotator_saturated)
  );

  qru_angle u_angle (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (angle_valid),
    .in_a          (angle_a),
    .in_b          (angle_b),
    .out_valid     (angle_out_valid),
    .out_c         (angle_c),
    .out_s         (angle_s),
    .out_kept      (angle_kept),
    .out_saturated (angle_saturated)
  );

  // CROSSBAR
  logic [7:0][63:0] bank_data;
  logic [63:0]      write_even;
  logic [63:0]      write_odd;

  qru_xbar u_xbar (
    .clk                 (clk),
    .test_mode           (test_mode),
    .bank_data           (bank_data),
    .write_even          (write_even),
    .write_odd           (write_odd),
    .x_bus               (x_bus),
    .x_forward           (x_forward),
    .x_vector            (x_vector),
    .x_odd               (x_odd),
    .x_half              (x_half),
    .y_bus               (y_bus),
    .y_forward           (y_forward),
    .y_vector            (y_vector),
    .y_odd               (y_odd),
    .y_half              (y_half),
    .forward_read_index  (forward_read_index),
    .angle_bypass        (angle_bypass),
    .angle_slot          (angle_slot),
    .angle_alpha         (angle_alpha),
    .uv_data             (uv_data),
    .rotator_x           (rotator_x),
    .rotator_y           (rotator_y),
    .rotator_c           (rotator_c),
    .rotator_s           (rotator_s),
    .rotator_u0          (rotator_u0),
    .rotator_u1          (rotator_u1),
    .sub_capture         (sub_capture),
    .sub_odd             (sub_odd),
    .sub_half            (sub_half),
    .a_projection        (a_projection),
    .a_index             (a_index),
    .a_result_x          (a_result_x),
    .a_result_y          (a_result_y),
    .a_corrected         (a_corrected),
    .b_projection        (b_projection),
    .b_kept              (b_kept),
    .b_sub               (b_sub),
    .b_result_y          (b_result_y),
    .angle_a             (angle_a),
    .angle_b             (angle_b),
    .angle_c             (angle_c),
    .angle_s             (angle_s),
    .angle_kept          (angle_kept),
    .angle_load          (angle_load),
    .kept_load           (kept_load),
    .result_x            (result_x),
    .result_y            (result_y),
    .result_y_zero       (result_y_zero),
    .forward_write       (forward_write),
    .forward_write_index (forward_write_index),
    .forward_from_y      (forward_from_y),
    .forward_add         (forward_add),
    .hold_capture        (hold_capture),
    .hold_swap           (hold_swap),
    .even_from_x         (even_from_x),
    .even_from_y         (even_from_y),
    .even_from_load      (even_from_load),
    .odd_from_x          (odd_from_x),
    .odd_from_y          (odd_from_y),
    .odd_from_load       (odd_from_load),
    .product_capture     (product_capture),
    .product_index       (product_index),
    .projection_capture  (projection_capture),
    .projection_index    (projection_index),
    .correction_clamped  (correction_clamped),
    .load_data           (load_data),
    .load_capture        (load_capture),
    .load_hold           (load_hold)
  );

  // BANKS
  // Bank k holds line k of every group. Even banks share the even address,
  // read and write buses, odd banks the odd ones.
  qru_bank u_bank_0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .read          (bank_read[0]),
    .write         (bank_write[0]),
    .drive         (bank_drive[0]),
    .read_address  (read_address_even),
    .write_address (write_address),
    .write_data    (write_even),
    .read_data     (bank_data[0])
  );

  qru_bank u_bank_1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .read          (bank_read[1]),
    .write         (bank_write[1]),
    .drive         (bank_drive[1]),
    .read_address  (read_address_odd),
    .write_address (write_address),
    .write_data    (write_odd),
    .read_data     (bank_data[1])
  );

  qru_bank u_bank_2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .read          (bank_read[2]),
    .write         (bank_write[2]),
    .drive         (bank_drive[2]),
    .read_address  (read_address_even),
    .write_address (write_address),
    .write_data    (write_even),
    .read_data     (bank_data[2])
  );

  qru_bank u_bank_3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .read          (bank_read[3]),
    .write         (bank_write[3]),
    .drive         (bank_drive[3]),
    .read_address  (read_address_odd),
    .write_address (write_address),
    .write_data    (write_odd),
    .read_data     (bank_data[3])
  );

  qru_bank u_bank_4 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .read          (bank_read[4]),
    .write         (bank_write[4]),
    .drive         (bank_drive[4]),
    .read_address  (read_address_even),
    .write_address (write_address),
    .write_data    (write_even),
    .read_data     (bank_data[4])
  );

  qru_bank u_bank_5 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .read          (bank_read[5]),
    .write         (bank_write[5]),
    .drive         (bank_drive[5]),
    .read_address  (read_address_odd),
    .write_address (write_address),
    .write_data    (write_odd),
    .read_data     (bank_data[5])
  );

  qru_bank u_bank_6 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .read          (bank_read[6]),
    .write         (bank_write[6]),
    .drive         (bank_drive[6]),
    .read_address  (read_address_even),
    .write_address (write_address),
    .write_data    (write_even),
    .read_data     (bank_data[6])
  );

  qru_bank u_bank_7 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .read          (bank_read[7]),
    .write         (bank_write[7]),
    .drive         (bank_drive[7]),
    .read_address  (read_address_odd),
    .write_address (write_address),
    .write_data    (write_odd),
    .read_data     (bank_data[7])
  );

  // OUTPUT QUEUE
  qru_output u_output (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .push0_valid    (push0_valid),
    .push0_addr     (push0_addr),
    .push0_data     (write_even),
    .push1_valid    (push1_valid),
    .push1_addr     (push1_addr),
    .push1_data     (write_odd),
    .count          (output_count),
    .output_pending (output_pending),
    .pre_data       (pre_data),
    .pre_addr       (pre_addr),
    .pre_valid      (pre_valid),
    .pre_ready      (pre_ready)
  );

endmodule
