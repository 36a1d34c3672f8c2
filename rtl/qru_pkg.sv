// Constants and codes shared by the Surgut-QRU units.
package qru_pkg;

  // NUMBER FORMATS
  localparam int PART_WIDTH = 16;
  localparam int ENTRY_WIDTH = 2 * PART_WIDTH;
  localparam int WORD_WIDTH = 2 * ENTRY_WIDTH;
  localparam int FRACTION_BITS = 14;
  localparam int WIDE_PART_WIDTH = 18;
  localparam int WIDE_ENTRY_WIDTH = 2 * WIDE_PART_WIDTH;
  localparam int ANGLE_C_WIDTH = 16;

  // ROTATOR MODES
  localparam logic [1:0] MODE_ROW = 2'd0;
  localparam logic [1:0] MODE_COLUMN = 2'd1;
  localparam logic [1:0] MODE_PROJECT = 2'd2;
  localparam logic [1:0] MODE_CORRECT = 2'd3;

  // PIPELINES
  localparam int ANGLE_LATENCY = 8;
  localparam int ROTATOR_LATENCY = 3;
  localparam int MULTIPLIERS = 10;

  // ESTIMATOR OPERATION CODES
  localparam logic [3:0] OP_LOAD = 4'd1;
  localparam logic [3:0] OP_CORRECT = 4'd2;

endpackage
