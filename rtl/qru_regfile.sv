// AXI4-Lite control registers, counters and interrupt.
module qru_regfile (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        cfg_phase,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        cfg_irq,

  output logic        hold,
  output logic        step,
  input  logic        busy,
  input  logic        output_pending,
  input  logic [63:0] loaded,

  input  logic        ev_update,
  input  logic        ev_load,
  input  logic        ev_dropped_correction,
  input  logic [6:0]  ev_dropped_words,
  input  logic        ev_bad_header,
  input  logic [1:0]  ev_saturations
);

  localparam logic [31:0] BLOCK_ID = 32'h5152_0001;
  localparam logic [1:0]  RESP_OKAY = 2'd0;
  localparam logic [1:0]  RESP_SLVERR = 2'd2;

  localparam logic [9:0] REG_ID                  = 10'h000;
  localparam logic [9:0] REG_CONTROL             = 10'h001;
  localparam logic [9:0] REG_COMMAND             = 10'h002;
  localparam logic [9:0] REG_STATUS              = 10'h003;
  localparam logic [9:0] REG_IRQ_STATUS          = 10'h004;
  localparam logic [9:0] REG_IRQ_ENABLE          = 10'h005;
  localparam logic [9:0] REG_LOADED_LO           = 10'h006;
  localparam logic [9:0] REG_LOADED_HI           = 10'h007;
  localparam logic [9:0] REG_UPDATES             = 10'h008;
  localparam logic [9:0] REG_LOADS               = 10'h009;
  localparam logic [9:0] REG_DROPPED_CORRECTIONS = 10'h00A;
  localparam logic [9:0] REG_DROPPED_WORDS       = 10'h00B;
  localparam logic [9:0] REG_BAD_HEADERS         = 10'h00C;
  localparam logic [9:0] REG_SATURATIONS         = 10'h00D;

  // CORE EVENT ACCUMULATORS
  // Each cfg_clk edge ends a core cycle with cfg_phase high. The
  // configuration side takes the held counts at that edge, so the core side
  // restarts from the events of that cycle alone.
  logic [1:0] held_updates;
  logic [1:0] held_loads;
  logic [1:0] held_dropped_corrections;
  logic [7:0] held_dropped_words;
  logic [1:0] held_bad_headers;
  logic [2:0] held_saturations;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_updates             <= '0;
      held_loads               <= '0;
      held_dropped_corrections <= '0;
      held_dropped_words       <= '0;
      held_bad_headers         <= '0;
      held_saturations         <= '0;
    end else if (cfg_phase) begin
      held_updates             <= 2'(ev_update);
      held_loads               <= 2'(ev_load);
      held_dropped_corrections <= 2'(ev_dropped_correction);
      held_dropped_words       <= 8'(ev_dropped_words);
      held_bad_headers         <= 2'(ev_bad_header);
      held_saturations         <= 3'(ev_saturations);
    end else begin
      held_updates             <= held_updates + 2'(ev_update);
      held_loads               <= held_loads + 2'(ev_load);
      held_dropped_corrections <= held_dropped_corrections + 2'(ev_dropped_correction);
      held_dropped_words       <= held_dropped_words + 8'(ev_dropped_words);
      held_bad_headers         <= held_bad_headers + 2'(ev_bad_header);
      held_saturations         <= held_saturations + 3'(ev_saturations);
    end
  end

  // WRITE CHANNELS
  logic        write_address_full;
  logic [9:0]  write_index;
  logic        write_data_full;
  logic [3:0]  write_data;
  logic        write_strobe;
  logic        write_fire;
  logic        write_address_next;
  logic        write_data_next;

  assign write_fire = write_address_full & write_data_full & ~axi_bvalid;
  assign write_address_next = (write_address_full | (axi_awvalid & axi_awready)) & ~write_fire;
  assign write_data_next = (write_data_full | (axi_wvalid & axi_wready)) & ~write_fire;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      write_address_full <= 1'b0;
      write_data_full    <= 1'b0;
      axi_awready        <= 1'b0;
      axi_wready         <= 1'b0;
      axi_bvalid         <= 1'b0;
      axi_bresp          <= RESP_OKAY;
    end else begin
      write_address_full <= write_address_next;
      write_data_full    <= write_data_next;
      axi_awready        <= ~write_address_next;
      axi_wready         <= ~write_data_next;
      if (write_fire) begin
        axi_bvalid <= 1'b1;
        axi_bresp  <= (write_index <= REG_SATURATIONS) ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (axi_awvalid & axi_awready) begin
      write_index <= axi_awaddr[11:2];
    end
    if (axi_wvalid & axi_wready) begin
      write_data   <= axi_wdata[3:0];
      write_strobe <= axi_wstrb[0];
    end
  end

  // CONTROL REGISTERS
  logic       write_low_byte;
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_status_next;
  logic [3:0] irq_enable_next;
  logic [3:0] irq_set;
  logic [3:0] irq_clear;

  assign write_low_byte = write_fire & write_strobe;

  assign irq_set[0] = held_dropped_corrections != '0;
  assign irq_set[1] = (held_dropped_words != '0) | (held_bad_headers != '0);
  assign irq_set[2] = held_saturations != '0;
  assign irq_set[3] = (held_updates != '0) | (held_loads != '0);

  assign irq_clear = (write_low_byte && write_index == REG_IRQ_STATUS) ? write_data : 4'b0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = (write_low_byte && write_index == REG_IRQ_ENABLE) ? write_data : irq_enable;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      hold       <= 1'b0;
      step       <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      cfg_irq    <= 1'b0;
    end else begin
      if (write_low_byte && write_index == REG_CONTROL) begin
        hold <= write_data[0];
      end
      step       <= write_low_byte && write_index == REG_COMMAND && write_data[0];
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      cfg_irq    <= |(irq_status_next & irq_enable_next);
    end
  end

  // COUNTERS
  logic [31:0] updates;
  logic [31:0] loads;
  logic [31:0] dropped_corrections;
  logic [31:0] dropped_words;
  logic [31:0] bad_headers;
  logic [31:0] saturations;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      updates             <= '0;
      loads               <= '0;
      dropped_corrections <= '0;
      dropped_words       <= '0;
      bad_headers         <= '0;
      saturations         <= '0;
    end else begin
      updates             <= updates + 32'(held_updates);
      loads               <= loads + 32'(held_loads);
      dropped_corrections <= dropped_corrections + 32'(held_dropped_corrections);
      dropped_words       <= dropped_words + 32'(held_dropped_words);
      bad_headers         <= bad_headers + 32'(held_bad_headers);
      saturations         <= saturations + 32'(held_saturations);
    end
  end

  // READ CHANNEL
  logic [31:0] read_value;

  always_comb begin
    unique case (axi_araddr[11:2])
      REG_ID:                  read_value = BLOCK_ID;
      REG_CONTROL:             read_value = {31'b0, hold};
      REG_STATUS:              read_value = {30'b0, output_pending, busy};
      REG_IRQ_STATUS:          read_value = {28'b0, irq_status};
      REG_IRQ_ENABLE:          read_value = {28'b0, irq_enable};
      REG_LOADED_LO:           read_value = loaded[31:0];
      REG_LOADED_HI:           read_value = loaded[63:32];
      REG_UPDATES:             read_value = updates;
      REG_LOADS:               read_value = loads;
      REG_DROPPED_CORRECTIONS: read_value = dropped_corrections;
      REG_DROPPED_WORDS:       read_value = dropped_words;
      REG_BAD_HEADERS:         read_value = bad_headers;
      REG_SATURATIONS:         read_value = saturations;
      default:                 read_value = 32'b0;
    endcase
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
      axi_rdata   <= '0;
      axi_rresp   <= RESP_OKAY;
    end else if (axi_arvalid & axi_arready) begin
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b1;
      axi_rdata   <= read_value;
      axi_rresp   <= (axi_araddr[11:2] <= REG_SATURATIONS) ? RESP_OKAY : RESP_SLVERR;
    end else if (~axi_rvalid | axi_rready) begin
      axi_arready <= 1'b1;
      axi_rvalid  <= 1'b0;
    end
  end

endmodule
