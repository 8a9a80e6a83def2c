// ==========================================================================
// hub_sink.sv : forward bus beats into a port's transmit bus
// ==========================================================================

module hub_sink
  import hub_bus_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tx_load,

  input  hub_beat_t   beat,
  input  logic        selected,

  output logic [1:0]  tx_fwd_valid,
  output logic [63:0] tx_fwd_data,
  output logic        tx_fwd_first,
  output logic        tx_fwd_last,
  output logic        tx_fwd_abort
);

  logic      in_packet;
  logic      accept;
  logic      held;
  hub_beat_t held_beat;
  /* verilator lint_off UNUSEDSIGNAL */
  hub_beat_t next_beat;
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Beat acceptance
  // --------------------------------------------------------------------------
  // After a port reset the rest of a packet already under way is dropped,
  // because the partition must never see a packet without its first beat.
  assign accept = selected && beat.valid != 2'b00 && (beat.first || in_packet);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (accept) begin
      in_packet <= !beat.last;
    end
  end

  // --------------------------------------------------------------------------
  // One-beat buffer with bypass
  // --------------------------------------------------------------------------
  // Sources send at most one beat in two cycles and every other cycle loads
  // the transmit registers, so one held beat absorbs any phase offset.
  assign next_beat = held ? held_beat : beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (tx_load) begin
      held <= held && accept;
    end else begin
      held <= held || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && (held || !tx_load)) begin
      held_beat <= beat;
    end
  end

  // --------------------------------------------------------------------------
  // Transmit registers
  // --------------------------------------------------------------------------
  // Reset also waits for the load cycle, so these never change at a CLK_D2 edge
  always_ff @(posedge clk) begin
    if (tx_load) begin
      if (!rst_n) begin
        tx_fwd_valid <= 2'b00;
        tx_fwd_first <= 1'b0;
        tx_fwd_last  <= 1'b0;
        tx_fwd_abort <= 1'b0;
      end else if (held || accept) begin
        tx_fwd_valid <= next_beat.valid;
        tx_fwd_first <= next_beat.first;
        tx_fwd_last  <= next_beat.last;
        tx_fwd_abort <= next_beat.cancel;
      end else begin
        tx_fwd_valid <= 2'b00;
        tx_fwd_first <= 1'b0;
        tx_fwd_last  <= 1'b0;
        tx_fwd_abort <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tx_load && (held || accept)) begin
      tx_fwd_data <= next_beat.data;
    end
  end

endmodule
