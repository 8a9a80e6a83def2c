// ==========================================================================
// hub_rx_header.sv : header check, acknowledge and descriptor push
// ==========================================================================

module hub_rx_header
  import hub_pkg::*;
(
  input  logic         clk_d2,
  input  logic         rst_d2,
  input  logic         link_active,
  input  logic         gen2,

  input  logic [31:0]  quad,
  input  logic         header_quad,
  input  logic [1:0]   header_index,
  input  logic         header_dph,
  input  logic         replica_quad,
  input  logic         payload_absent,
  input  logic         lcmd_rx_valid,
  input  logic [3:0]   lcmd_rx_code,

  output logic [31:0]  dw0,
  output logic [31:0]  dw1,
  output logic [31:0]  dw2,
  output logic         tag_capture,
  input  logic         packet_header_only,
  input  logic         packet_data,
  input  logic         packet_periodic,
  input  logic         packet_class,

  output logic         payload_forward,
  output logic         payload_ring,
  input  logic         payload_done,
  input  logic         payload_good,

  input  logic [1:0]   credit_available,
  output logic         take_valid,
  output logic         take_class,
  output logic         take_hold,
  output logic         take_ring,
  output logic [7:0]   take_words,
  output logic         release_valid,
  output logic         release_class,
  output logic         release_ring,
  output logic [7:0]   release_words,

  output logic         push_header_only,
  output logic         push_periodic,
  output logic         push_async,

  output logic         ack_valid,
  output logic [10:0]  ack_command,
  input  logic         ack_ready,

  output logic         ev_header_error,
  output logic         ev_payload_error
);

  // --------------------------------------------------------------------------
  // Header capture and CRC-16
  // --------------------------------------------------------------------------
  logic [15:0] crc16_state;

  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      dw0         <= '0;
      dw1         <= '0;
      dw2         <= '0;
      crc16_state <= '1;
    end else if (header_quad) begin
      case (header_index)
        2'd0: begin
          dw0         <= quad;
          crc16_state <= crc16_step(16'hFFFF, quad);
        end
        2'd1: begin
          dw1         <= quad;
          crc16_state <= crc16_step(crc16_state, quad);
        end
        2'd2: begin
          dw2         <= quad;
          crc16_state <= crc16_step(crc16_state, quad);
        end
        default: begin
          crc16_state <= crc16_state;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Link control word check
  // --------------------------------------------------------------------------
  logic        lcw_here;
  logic        crc16_good;
  logic        crc5_good;
  logic        sequence_good;
  logic        header_good;
  logic [3:0]  sequence_expected;
  logic [3:0]  sequence_following;
  logic        ignoring;

  assign lcw_here      = header_quad & header_index == 2'd3;
  assign crc16_good    = ~crc16_state == quad[15:0];
  assign crc5_good     = crc5(quad[26:16]) == quad[31:27];
  assign sequence_good = quad[19:16] == sequence_expected;
  assign header_good   = crc16_good & crc5_good & sequence_good;
  assign tag_capture   = lcw_here;

  // Sequence numbers run modulo 16 at Gen 2 and modulo 8 at Gen 1
  assign sequence_following = gen2 ? sequence_expected + 4'd1
                                   : {1'b0, sequence_expected[2:0] + 3'd1};

  logic        header_accept;
  logic        header_reject;
  logic        credit_held;
  logic        data_retried;
  logic        data_oversize;
  logic        data_held;
  logic [7:0]  length_words;

  assign header_accept = lcw_here & link_active & ~ignoring & header_good;
  assign header_reject = lcw_here & link_active & ~ignoring & ~header_good;
  assign credit_held   = credit_available[packet_class];

  // A Gen 2 data packet header framed by HPSTART is a retried one
  assign data_retried  = packet_data & gen2 & ~header_dph;
  assign data_oversize = packet_data & dw1[31:16] > 16'd1024;
  assign data_held     = packet_data & ~data_retried & ~data_oversize;
  assign length_words  = dw1[26:19] + {7'd0, |dw1[18:16]};

  // --------------------------------------------------------------------------
  // Packet in progress
  // --------------------------------------------------------------------------
  logic       data_pending;
  logic       data_class;
  logic       data_ring;
  logic [7:0] data_words;
  logic       data_mismatch;
  logic       data_complete;
  logic       data_dropped;
  logic       header_only_pending;
  logic       header_only_class;

  assign payload_forward = data_pending & ~data_mismatch;
  assign payload_ring    = data_ring;

  // The payload unit has sampled the link for the end it reports, so its
  // verdict stands even when the link falls in the next cycle.
  assign data_complete = data_pending & payload_done & payload_good & ~data_mismatch;
  assign data_dropped  = data_pending & ~data_complete
                       & (payload_done | payload_absent | ~link_active);

  assign push_header_only = header_only_pending;
  assign push_periodic    = data_complete & data_ring;
  assign push_async       = data_complete & ~data_ring;

  assign release_valid = header_only_pending | data_complete | data_dropped;
  assign release_class = header_only_pending ? header_only_class : data_class;
  assign release_ring  = data_ring;
  assign release_words = data_dropped ? data_words : 8'd0;

  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      data_pending        <= 1'b0;
      data_class          <= 1'b0;
      data_ring           <= 1'b0;
      data_words          <= '0;
      data_mismatch       <= 1'b0;
      header_only_pending <= 1'b0;
      header_only_class   <= 1'b0;
    end else begin
      header_only_pending <= header_accept & credit_held & packet_header_only;
      header_only_class   <= packet_class;

      if (header_accept & credit_held & data_held) begin
        data_pending  <= 1'b1;
        data_class    <= packet_class;
        data_ring     <= packet_periodic;
        data_words    <= length_words;
        data_mismatch <= 1'b0;
      end else if (data_complete | data_dropped) begin
        data_pending <= 1'b0;
      end

      // The framing counts the payload by an agreeing replica, while the ring
      // reservation follows DW1, so a packet whose two lengths differ is dropped.
      if (replica_quad & quad[15:0] == quad[31:16] & quad[15:0] != dw1[31:16]) begin
        data_mismatch <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit use
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      take_valid <= 1'b0;
      take_class <= 1'b0;
      take_hold  <= 1'b0;
      take_ring  <= 1'b0;
      take_words <= '0;
    end else begin
      take_valid <= header_accept & credit_held;
      take_class <= packet_class;
      take_hold  <= packet_header_only | data_held;
      take_ring  <= packet_periodic;
      take_words <= data_held ? length_words : 8'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Acknowledge and sequence
  // --------------------------------------------------------------------------
  // Accepted headers are acknowledged in order, so the pending LGOODs are
  // held as a count from the oldest unacknowledged sequence number.
  logic [3:0] ack_count;
  logic [3:0] ack_sequence;
  logic       lbad_pending;
  logic       ack_sent;
  logic       lrty_arrived;

  assign ack_valid   = ack_count != 4'd0 | lbad_pending;
  assign ack_command = ack_count != 4'd0 ? {LC_LGOOD, 3'd0, ack_sequence} : {LC_LBAD, 7'd0};
  assign ack_sent    = ack_valid & ack_ready;

  assign lrty_arrived = lcmd_rx_valid & lcmd_rx_code == LC_LRTY;

  always_ff @(posedge clk_d2) begin
    if (rst_d2 | ~link_active) begin
      sequence_expected <= '0;
      ack_count         <= '0;
      ack_sequence      <= '0;
      lbad_pending      <= 1'b0;
      ignoring          <= 1'b0;
    end else begin
      if (header_accept) begin
        sequence_expected <= sequence_following;
      end

      if (header_accept & ~(ack_sent & ack_count != 4'd0) & ack_count != 4'hF) begin
        ack_count <= ack_count + 4'd1;
      end else if (~header_accept & ack_sent & ack_count != 4'd0) begin
        ack_count <= ack_count - 4'd1;
      end

      if (ack_sent & ack_count != 4'd0) begin
        ack_sequence <= gen2 ? ack_sequence + 4'd1 : {1'b0, ack_sequence[2:0] + 3'd1};
      end

      if (header_reject) begin
        lbad_pending <= 1'b1;
      end else if (ack_sent & ack_count == 4'd0) begin
        lbad_pending <= 1'b0;
      end

      if (header_reject) begin
        ignoring <= 1'b1;
      end else if (lrty_arrived) begin
        ignoring <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Error events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      ev_header_error  <= 1'b0;
      ev_payload_error <= 1'b0;
    end else begin
      ev_header_error  <= header_reject | (header_accept & ~credit_held);
      ev_payload_error <= (header_accept & credit_held & (data_retried | data_oversize))
                        | data_dropped;
    end
  end

endmodule
