// One bank: the SRAM with the registers that face its pins.
module qru_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        read,
  input  logic        write,
  input  logic        drive,
  input  logic [8:0]  read_address,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // PIN REGISTERS
  logic       sram_enable;
  logic       sram_write;
  logic       sram_read;
  logic [8:0] sram_address;
  logic       returned;
  logic       driving;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
      sram_read   <= 1'b0;
      returned    <= 1'b0;
      driving     <= 1'b0;
    end else begin
      sram_enable <= read | write;
      sram_write  <= write;
      sram_read   <= read & ~write;
      returned    <= sram_enable & sram_read;
      driving     <= drive;
    end
  end

  always_ff @(posedge clk) begin
    if (read | write) begin
      sram_address <= write ? write_address : read_address;
    end
  end

  // MACRO
  // The write data bus goes straight to the data pins, so the word that the
  // crossbar drives in the cycle before the write edge is the word written.
  logic [63:0] sram_data;

  qru_sram u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data (write_data),
    .read_data  (sram_data)
  );

  // PORT REGISTER
  // Nothing stands between the macro output and this register, because the
  // access time takes most of the cycle.
  logic        port_clk;
  logic [63:0] port_data;

  qru_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (returned),
    .test_enable (test_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= sram_data;
  end

  assign read_data = port_data & {64{driving}};

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(read && write));
  /* verilator lint_on SYNCASYNCNET */

endmodule
