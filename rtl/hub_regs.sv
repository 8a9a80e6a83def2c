// ==========================================================================
// hub_regs.sv : configuration, status and counter registers
// ==========================================================================

module hub_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         handshake_rst_n,

  input  logic         access,
  input  logic         access_write,
  input  logic [9:0]   access_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  access_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         response,
  output logic [31:0]  response_data,
  input  logic [31:0]  mailbox_read_data,

  output logic [2:0]   hub_depth,
  output logic         early_free_off,
  output logic [7:0]   port_reset,
  output logic [7:0]   stat_clear,
  output logic         irq_level,

  input  logic [7:0]   link_up,
  input  logic [7:0]   gen2,
  input  logic [7:0]   phase_error,
  input  logic [255:0] port_errors,
  input  logic         mailbox_full,
  input  logic         mailbox_busy,
  input  logic         router_discard,
  input  logic         merge_discard
);

  // --------------------------------------------------------------------------
  // Register words
  // --------------------------------------------------------------------------
  localparam logic [31:0] ID_VALUE        = 32'h4C55_0001;

  localparam logic [9:0]  WORD_ID         = 10'h000;
  localparam logic [9:0]  WORD_CTRL       = 10'h001;
  localparam logic [9:0]  WORD_PORT_RESET = 10'h002;
  localparam logic [9:0]  WORD_STATUS     = 10'h003;
  localparam logic [9:0]  WORD_DISCARDS   = 10'h004;
  localparam logic [9:0]  WORD_STAT_CLEAR = 10'h005;
  localparam logic [9:0]  WORD_ERRORS     = 10'h008;

  logic        write;
  logic        irq_enable;
  logic [15:0] router_discards;
  logic [15:0] merge_discards;
  logic        clear_discards;

  assign write          = access && access_write;
  assign clear_discards = write && access_word == WORD_STAT_CLEAR && access_data[8];

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_depth      <= 3'd0;
      irq_enable     <= 1'b0;
      early_free_off <= 1'b0;
      port_reset     <= 8'd0;
      stat_clear     <= 8'd0;
    end else begin
      stat_clear <= 8'd0;

      if (write && access_word == WORD_CTRL) begin
        hub_depth      <= access_data[2:0];
        irq_enable     <= access_data[8];
        early_free_off <= access_data[9];
      end

      if (write && access_word == WORD_PORT_RESET) begin
        port_reset <= access_data[7:0];
      end

      if (write && access_word == WORD_STAT_CLEAR) begin
        stat_clear <= access_data[7:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Discard counters
  // --------------------------------------------------------------------------
  // A clear in the cycle of an increment leaves the counter at 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      router_discards <= 16'd0;
      merge_discards  <= 16'd0;
    end else if (clear_discards) begin
      router_discards <= 16'd0;
      merge_discards  <= 16'd0;
    end else begin
      if (router_discard && router_discards != 16'hFFFF) begin
        router_discards <= router_discards + 16'd1;
      end
      if (merge_discard && merge_discards != 16'hFFFF) begin
        merge_discards <= merge_discards + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= irq_enable && mailbox_full;
    end
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------
  logic [31:0] local_read_data;
  logic        read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_read_data <= 32'd0;
    end else if (access) begin
      if (access_word[9:3] == WORD_ERRORS[9:3]) begin
        local_read_data <= port_errors[32*access_word[2:0] +: 32];
      end else begin
        case (access_word)
          WORD_ID:         local_read_data <= ID_VALUE;
          WORD_CTRL:       local_read_data <= {22'd0, early_free_off, irq_enable, 5'd0, hub_depth};
          WORD_PORT_RESET: local_read_data <= {24'd0, port_reset};
          WORD_STATUS:     local_read_data <= {6'd0, mailbox_busy, mailbox_full, phase_error, gen2, link_up};
          WORD_DISCARDS:   local_read_data <= {merge_discards, router_discards};
          default:         local_read_data <= 32'd0;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      response  <= 1'b0;
    end else begin
      read_done <= access;
      response  <= read_done;
    end
  end

  // The read data is held for the AHB-Lite slave while its acknowledge
  // crosses to HCLK, so rst_n leaves it alone. It resets with the CLK_CORE
  // half of the register handshake.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      response_data <= 32'd0;
    end else if (read_done) begin
      response_data <= local_read_data | mailbox_read_data;
    end
  end

endmodule
