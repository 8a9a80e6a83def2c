// ==========================================================================
// hub_ahb_slave.sv : AHB-Lite slave and register access crossing
// ==========================================================================

module hub_ahb_slave (
  input  logic        hclk,
  input  logic        ahb_rst_n,
  input  logic        ahb_sync_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        ahb_core_rst_n,

  input  logic        ahb_hsel,
  // Every access moves a whole word, and BUSY is treated as IDLE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [31:0] access_data,
  input  logic        response,
  input  logic [31:0] response_data,
  input  logic        irq_level
);

  // --------------------------------------------------------------------------
  // HCLK synchronisers
  // --------------------------------------------------------------------------
  logic ack_toggle;
  logic ack_sync;
  logic core_ready;

  // Synchroniser flops take the reset pin itself, as they assert asynchronously
  hub_sync2 u_ack_sync (
    .clk   (hclk),
    .rst_n (ahb_sync_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // Reset to ready, so that a transfer in the first cycle after hresetn
  // alone is served. A core still in reset shows two cycles later and ends
  // such a transfer with ERROR before its acknowledge can arrive.
  hub_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_core_ready_sync (
    .clk   (hclk),
    .rst_n (ahb_sync_rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  hub_sync2 u_irq_sync (
    .clk   (hclk),
    .rst_n (ahb_sync_rst_n),
    .d     (irq_level),
    .q     (ahb_irq)
  );

  // --------------------------------------------------------------------------
  // AHB-Lite transfer
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DATA,
    STATE_WAIT,
    STATE_ERROR
  } ahb_state_t;

  ahb_state_t  state;
  logic        request_toggle;
  logic        ack_delayed;
  logic        response_ok;
  logic [9:0]  held_word;
  logic        held_write;
  logic [31:0] held_data;
  logic        address_phase;

  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;

  // A transfer ends on the acknowledge of its own request, so an
  // acknowledge that arrives after a cut transfer can never end a later one.
  // The CLK_CORE side acknowledges every request that reaches it, served or
  // not, and response_ok tells the two apart. The acknowledge is taken from
  // a third register, so that response_ok and the read data, which change
  // only with the acknowledge, have stood for two HCLK cycles when taken.
  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      state          <= STATE_IDLE;
      request_toggle <= 1'b0;
      ack_delayed    <= 1'b0;
      held_word      <= 10'd0;
      held_write     <= 1'b0;
      held_data      <= 32'd0;
      ahb_hreadyout  <= 1'b1;
      ahb_hresp      <= 1'b0;
      ahb_hrdata     <= 32'd0;
    end else begin
      ack_delayed <= ack_sync;

      case (state)
        STATE_DATA: begin
          if (!core_ready) begin
            state     <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end else begin
            state          <= STATE_WAIT;
            held_data      <= ahb_hwdata;
            request_toggle <= !request_toggle;
          end
        end

        STATE_WAIT: begin
          if (ack_delayed == request_toggle) begin
            if (response_ok) begin
              state         <= STATE_IDLE;
              ahb_hrdata    <= response_data;
              ahb_hreadyout <= 1'b1;
            end else begin
              state     <= STATE_ERROR;
              ahb_hresp <= 1'b1;
            end
          end
        end

        STATE_ERROR: begin
          state         <= STATE_IDLE;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          ahb_hresp <= 1'b0;
          if (address_phase) begin
            state         <= STATE_DATA;
            held_word     <= ahb_haddr[11:2];
            held_write    <= ahb_hwrite;
            ahb_hreadyout <= 1'b0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // CLK_CORE side
  // --------------------------------------------------------------------------
  // Each request is acknowledged by setting ack_toggle to its toggle value.
  // A request served in the register file is acknowledged with response_ok
  // high once its response is ready. One that arrives while the CLK_CORE
  // domain is in reset, or whose response that reset cut, is acknowledged
  // at once with response_ok low and has no effect. An acknowledge already
  // given stands through rst_n, with its response_ok and read data, so the
  // slave never sees either change while it crosses. hresetn resets the
  // slave and this half together, so they agree on the toggle values after
  // it.
  logic request_sync;
  logic request_seen;

  hub_sync2 u_request_sync (
    .clk   (clk_core),
    .rst_n (ahb_core_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  always_ff @(posedge clk_core) begin
    if (!ahb_core_rst_n) begin
      request_seen <= request_sync;
      ack_toggle   <= request_sync;
      response_ok  <= 1'b0;
      access       <= 1'b0;
      access_write <= 1'b0;
      access_word  <= 10'd0;
      access_data  <= 32'd0;
    end else if (!core_rst_n) begin
      request_seen <= request_sync;
      access       <= 1'b0;
      access_write <= 1'b0;
      access_word  <= 10'd0;
      access_data  <= 32'd0;
      if (ack_toggle != request_sync) begin
        ack_toggle  <= request_sync;
        response_ok <= 1'b0;
      end
    end else begin
      access <= (request_sync != request_seen);

      if (request_sync != request_seen) begin
        request_seen <= request_sync;
        access_write <= held_write;
        access_word  <= held_word;
        access_data  <= held_data;
      end

      if (response) begin
        ack_toggle  <= request_seen;
        response_ok <= 1'b1;
      end
    end
  end

endmodule
