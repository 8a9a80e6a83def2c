// ==========================================================================
// hub_slice.sv : one port's rings, crossing registers and bus stages
// ==========================================================================

module hub_slice
  import hub_bus_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_reset,

  input  logic        rx_pl_valid,
  input  logic [31:0] rx_pl_data,
  input  logic        rx_pl_ring,
  input  logic        rx_pl_first,
  input  logic        rx_pl_end,
  input  logic        rx_pl_good,
  input  logic [2:0]  rx_head_valid,
  input  logic [15:0] rx_head_weight,
  input  logic [11:0] rx_head_dest,
  input  logic        rx_hd_valid,
  input  logic [31:0] rx_hd_data,
  input  logic        rx_hd_last,
  input  logic        rx_hold,

  output logic        tx_grant,
  output logic [1:0]  tx_grant_queue,
  output logic        tx_grant_drop,
  output logic [1:0]  tx_fwd_valid,
  output logic [63:0] tx_fwd_data,
  output logic        tx_fwd_first,
  output logic        tx_fwd_last,
  output logic        tx_fwd_abort,
  output logic        tx_free_valid,
  output logic        tx_free_ring,
  output logic [7:0]  tx_free_words,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  clk_phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        stat_link_up,
  input  logic        stat_gen2,
  input  logic        stat_in_reset,
  output logic        cfg_port_reset,
  input  logic        early_free_off,
  input  logic [7:0]  fast_ports,
  output logic        port_fast,

  input  hub_grant_t  grant_in,
  output logic [2:0]  head_valid,
  output logic        head_stale,
  output logic [15:0] head_weight,
  output logic [11:0] head_dest,
  output logic        port_active,

  input  hub_beat_t   west_in,
  output hub_beat_t   west_out,
  input  hub_beat_t   east_in,
  output hub_beat_t   east_out,
  input  hub_beat_t   sink_in,

  output logic        async_chip_enable,
  output logic        async_write_enable,
  output logic [7:0]  async_address,
  output logic [63:0] async_write_data,
  input  logic [63:0] async_read_data,
  output logic        periodic_chip_enable,
  output logic        periodic_write_enable,
  output logic [7:0]  periodic_address,
  output logic [63:0] periodic_write_data,
  input  logic [63:0] periodic_read_data,

  input  logic        hold_east_in,
  output logic        hold_east_out,
  input  logic [7:0]  hold_west_in,
  output logic [7:0]  hold_west_out
);

  localparam bit UPSTREAM = (PORT == 0);

  // --------------------------------------------------------------------------
  // Receive crossing registers
  // --------------------------------------------------------------------------
  // These take the partition's CLK_D2 outputs on every CLK_CORE edge with
  // nothing in front of them and carry no reset.
  logic        pl_valid_q;
  logic [31:0] pl_data_q;
  logic        pl_ring_q;
  logic        pl_first_q;
  logic        pl_end_q;
  logic        pl_good_q;
  logic [2:0]  head_valid_q;
  logic [15:0] head_weight_q;
  logic [11:0] head_dest_q;
  logic        hd_valid_q;
  logic [31:0] hd_data_q;
  logic        hd_last_q;
  logic        hold_q;

  always_ff @(posedge clk) begin
    pl_valid_q    <= rx_pl_valid;
    pl_data_q     <= rx_pl_data;
    pl_ring_q     <= rx_pl_ring;
    pl_first_q    <= rx_pl_first;
    pl_end_q      <= rx_pl_end;
    pl_good_q     <= rx_pl_good;
    head_valid_q  <= rx_head_valid;
    head_weight_q <= rx_head_weight;
    head_dest_q   <= rx_head_dest;
    hd_valid_q    <= rx_hd_valid;
    hd_data_q     <= rx_hd_data;
    hd_last_q     <= rx_hd_last;
    hold_q        <= rx_hold;
  end

  // --------------------------------------------------------------------------
  // Phase, port reset and status
  // --------------------------------------------------------------------------
  logic       phase_odd;
  logic       take;
  logic       tx_load;
  logic       port_reset_q;
  logic       slice_rst_n;
  logic       link_up_q;
  logic       gen2_q;
  logic       in_reset_q;
  logic       hold_own;
  logic       header_busy;

  // The phase runs through every reset, and so does its copy here
  always_ff @(posedge clk) begin
    phase_odd <= clk_phase[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_reset_q <= 1'b0;
      slice_rst_n  <= 1'b0;
      link_up_q    <= 1'b0;
      gen2_q       <= 1'b0;
      in_reset_q   <= 1'b1;
    end else begin
      port_reset_q <= port_reset;
      slice_rst_n  <= !port_reset_q;
      link_up_q    <= stat_link_up;
      gen2_q       <= stat_gen2;
      in_reset_q   <= stat_in_reset || port_reset_q;
    end
  end

  // A CLK_D2 edge opens every cycle of even phase. The receive registers are
  // new in the cycle after it, and the transmit registers load in the cycle
  // before it so that they settle a whole CLK_CORE cycle ahead of the edge.
  assign take           = !phase_odd;
  assign tx_load        = phase_odd;
  assign cfg_port_reset = port_reset_q;
  assign hold_own       = hold_q && port_active;
  assign head_weight    = head_weight_q;
  assign head_dest      = head_dest_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 3'b000;
      head_stale  <= 1'b0;
      port_active <= 1'b0;
      port_fast   <= 1'b0;
    end else begin
      head_valid  <= (slice_rst_n && !header_busy) ? head_valid_q : 3'b000;
      head_stale  <= slice_rst_n && header_busy;
      port_active <= link_up_q && !in_reset_q;
      port_fast   <= link_up_q && gen2_q && !in_reset_q;
    end
  end

  // --------------------------------------------------------------------------
  // Rings
  // --------------------------------------------------------------------------
  logic        payload_take;
  logic        read_request;
  logic        read_ring;
  logic        read_accept;
  logic        skip;
  logic [7:0]  skip_words;
  logic        read_data_valid;
  logic [63:0] write_data;

  assign payload_take = take && slice_rst_n;

  hub_ring u_ring (
    .clk                   (clk),
    .rst_n                 (slice_rst_n),
    .payload_valid         (payload_take && pl_valid_q),
    .payload_data          (pl_data_q),
    .payload_ring          (pl_ring_q),
    .payload_first         (payload_take && pl_first_q),
    .payload_end           (payload_take && pl_end_q),
    .payload_good          (pl_good_q),
    .read_request          (read_request),
    .read_ring             (read_ring),
    .read_accept           (read_accept),
    .skip                  (skip),
    .skip_words            (skip_words),
    .read_data_valid       (read_data_valid),
    .async_chip_enable     (async_chip_enable),
    .async_write_enable    (async_write_enable),
    .async_address         (async_address),
    .periodic_chip_enable  (periodic_chip_enable),
    .periodic_write_enable (periodic_write_enable),
    .periodic_address      (periodic_address),
    .write_data            (write_data)
  );

  assign async_write_data    = write_data;
  assign periodic_write_data = write_data;

  // --------------------------------------------------------------------------
  // Packet source
  // --------------------------------------------------------------------------
  hub_grant_t grant_q;
  hub_beat_t  source_beat;
  logic       source_emit;
  logic       source_started;
  logic       source_owing;
  logic [7:0] source_hold;

  logic       early_enable;
  logic [7:0] fast_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q      <= GRANT_IDLE;
      early_enable <= 1'b0;
      fast_q       <= 8'd0;
    end else begin
      grant_q      <= grant_in;
      early_enable <= !early_free_off;
      fast_q       <= fast_ports;
    end
  end

  assign source_hold = UPSTREAM ? hold_west_in : {7'd0, hold_east_in};

  hub_source u_source (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .tx_load         (tx_load),
    .take            (take),
    .grant           (grant_q),
    .hold            (source_hold),
    .early_enable    (early_enable),
    .fast            (fast_q),
    .hd_valid        (hd_valid_q),
    .hd_data         (hd_data_q),
    .hd_last         (hd_last_q),
    .read_request    (read_request),
    .read_ring       (read_ring),
    .read_accept     (read_accept),
    .skip            (skip),
    .skip_words      (skip_words),
    .read_data_valid (read_data_valid),
    .read_data       (read_ring ? periodic_read_data : async_read_data),
    .beat            (source_beat),
    .emit            (source_emit),
    .header_busy     (header_busy),
    .started         (source_started),
    .owing           (source_owing),
    .tx_grant        (tx_grant),
    .tx_grant_queue  (tx_grant_queue),
    .tx_grant_drop   (tx_grant_drop),
    .tx_free_valid   (tx_free_valid),
    .tx_free_ring    (tx_free_ring),
    .tx_free_words   (tx_free_words)
  );

  // --------------------------------------------------------------------------
  // Packet end owed by a slice in port reset
  // --------------------------------------------------------------------------
  // These registers reset with the chip only. A packet cut by a port reset
  // still ends on the bus, with an abort if its header has left, so that the
  // merge or router never waits on a slice in reset.
  logic       owed;
  logic       owed_abort;
  logic [7:0] owed_mask;
  logic       injected;
  logic       inject;
  hub_beat_t  inject_beat;
  hub_beat_t  owed_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed       <= 1'b0;
      owed_abort <= 1'b0;
      owed_mask  <= 8'd0;
      injected   <= 1'b0;
    end else begin
      injected <= inject;

      if (!slice_rst_n && (source_owing || grant_q.valid)) begin
        owed       <= 1'b1;
        owed_abort <= owed_abort || (source_owing && source_started);
        if (source_owing) begin
          owed_mask <= source_beat.mask;
        end
      end else if (inject && !slice_rst_n) begin
        owed       <= 1'b0;
        owed_abort <= 1'b0;
      end
    end
  end

  always_comb begin
    owed_beat       = BEAT_IDLE;
    owed_beat.mask  = owed_mask;
    owed_beat.last  = 1'b1;
    owed_beat.cancel = owed_abort;
    owed_beat.valid = owed_abort ? 2'b01 : 2'b00;
  end

  assign inject      = slice_rst_n ? source_emit : (owed && !injected);
  assign inject_beat = slice_rst_n ? source_beat : owed_beat;

  // --------------------------------------------------------------------------
  // Forward bus stages
  // --------------------------------------------------------------------------
  // Only the framing fields reset; the data follows them
  always_ff @(posedge clk) begin
    west_out <= (!UPSTREAM && inject) ? inject_beat : west_in;
    east_out <= (UPSTREAM && inject) ? inject_beat : east_in;
    if (!rst_n) begin
      west_out.valid  <= 2'b00;
      west_out.first  <= 1'b0;
      west_out.last   <= 1'b0;
      west_out.cancel <= 1'b0;
      east_out.valid  <= 2'b00;
      east_out.first  <= 1'b0;
      east_out.last   <= 1'b0;
      east_out.cancel <= 1'b0;
      east_out.mask   <= 8'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Hold relays
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_east_out <= 1'b0;
      hold_west_out <= 8'd0;
    end else begin
      hold_east_out <= UPSTREAM ? hold_own : hold_east_in;
      hold_west_out <= hold_west_in;
      hold_west_out[PORT] <= !UPSTREAM && hold_own;
    end
  end

  // --------------------------------------------------------------------------
  // Packet sink
  // --------------------------------------------------------------------------
  hub_sink u_sink (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .tx_load      (tx_load),
    .beat         (sink_in),
    .selected     (sink_in.mask[PORT]),
    .tx_fwd_valid (tx_fwd_valid),
    .tx_fwd_data  (tx_fwd_data),
    .tx_fwd_first (tx_fwd_first),
    .tx_fwd_last  (tx_fwd_last),
    .tx_fwd_abort (tx_fwd_abort)
  );

endmodule
