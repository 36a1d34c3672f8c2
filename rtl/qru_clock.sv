// Reset synchronisers and the divide-by-two configuration clock.
module qru_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic test_mode,
  output logic core_rst_n,
  output logic cfg_rst_n,
  output logic cfg_clk,
  output logic cfg_phase
);

  // RESET SYNCHRONISERS
  logic core_sync;
  logic cfg_sync;
  logic core_rst_q;
  logic cfg_rst_q;

  qru_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync)
  );

  qru_sync u_cfg_sync (
    .clk (clk),
    .d   (axi_aresetn),
    .q   (cfg_sync)
  );

  // The configuration reset is released only at an edge that starts a
  // cycle with cfg_phase high, a full core cycle away from a cfg_clk edge.
  always_ff @(posedge clk) begin
    core_rst_q <= core_sync;
    cfg_rst_q  <= cfg_sync & (cfg_rst_q | ~cfg_phase);
  end

  assign core_rst_n = test_mode ? rst_n : core_rst_q;
  assign cfg_rst_n  = test_mode ? axi_aresetn : cfg_rst_q;

  // DIVIDER
  // Both synchronised resets are themselves synchronous, so the toggle is
  // cleared through its data input rather than by a reset made of logic.
  always_ff @(posedge clk) begin
    cfg_phase <= (core_sync | cfg_sync) & ~cfg_phase;
  end

  qru_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_phase),
    .test_enable (test_mode),
    .gated_clk   (cfg_clk)
  );

endmodule
