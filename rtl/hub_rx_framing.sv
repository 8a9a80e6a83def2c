// ==========================================================================
// hub_rx_framing.sv : receive framing and link command decode
// ==========================================================================

module hub_rx_framing
  import hub_pkg::*;
(
  input  logic        clk_d2,
  input  logic        rst_d2,
  input  logic        link_active,
  input  logic        gen2,
  input  logic [31:0] rx_quad,
  input  logic        rx_valid,
  output logic [31:0] quad,
  output logic        header_quad,
  output logic [1:0]  header_index,
  output logic        header_dph,
  output logic        replica_quad,
  output logic        payload_start,
  output logic        payload_hunt,
  output logic        payload_empty,
  output logic        payload_absent,
  output logic        data_quad,
  output logic        data_first,
  output logic        crc_quad,
  output logic        payload_end,
  output logic        payload_end_good,
  output logic        lcmd_rx_valid,
  output logic [10:0] lcmd_rx_command,
  output logic        framing_error
);

  // --------------------------------------------------------------------------
  // Ordered set match
  // --------------------------------------------------------------------------
  localparam int SET_HPSTART  = 0;
  localparam int SET_DPHSTART = 1;
  localparam int SET_DPPSTART = 2;
  localparam int SET_DPPEND   = 3;
  localparam int SET_DPPABORT = 4;
  localparam int SET_LCSTART  = 5;

  logic       quad_valid;
  logic [2:0] set_matches [6];
  logic [5:0] set_hit;
  logic [5:0] set_near;

  assign set_matches[SET_HPSTART]  = os_matches(rx_quad, OS_HPSTART);
  assign set_matches[SET_DPHSTART] = os_matches(rx_quad, OS_DPHSTART);
  assign set_matches[SET_DPPSTART] = os_matches(rx_quad, OS_DPPSTART);
  assign set_matches[SET_DPPEND]   = os_matches(rx_quad, OS_DPPEND);
  assign set_matches[SET_DPPABORT] = os_matches(rx_quad, OS_DPPABORT);
  assign set_matches[SET_LCSTART]  = os_matches(rx_quad, OS_LCSTART);

  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      quad       <= '0;
      quad_valid <= 1'b0;
      set_hit    <= '0;
      set_near   <= '0;
    end else begin
      quad       <= rx_quad;
      quad_valid <= rx_valid;
      for (int i = 0; i < 6; i++) begin
        set_hit[i]  <= rx_valid & set_matches[i] >= 3'd3;
        set_near[i] <= rx_valid & set_matches[i] == 3'd3;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Packet position
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    POSITION_IDLE,
    POSITION_HEADER,
    POSITION_REPLICA,
    POSITION_AFTER_HEADER,
    POSITION_DATA,
    POSITION_CRC,
    POSITION_END,
    POSITION_HUNT,
    POSITION_LINK_COMMAND
  } position_t;

  // Longest payload search: 256 data quads, the CRC quad and the end
  localparam logic [8:0] HUNT_QUADS = 9'd258;

  position_t   position;
  position_t   position_next;
  logic [1:0]  index;
  logic        dph_framed;
  logic [8:0]  quads_left;
  logic [8:0]  length_quads;
  logic        length_known;

  logic        end_due;
  logic        end_taken;
  logic        between_packets;
  logic        take_hpstart;
  logic        take_dphstart;
  logic        take_lcstart;
  logic        take_dppstart;
  logic        hunt_end;
  logic        start_near;

  assign end_due   = position == POSITION_END & quad_valid;
  assign end_taken = set_hit[SET_DPPEND] | set_hit[SET_DPPABORT];

  assign between_packets = position == POSITION_IDLE
                         | position == POSITION_AFTER_HEADER
                         | (end_due & ~end_taken);

  assign take_hpstart  = between_packets & set_hit[SET_HPSTART];
  assign take_dphstart = between_packets & set_hit[SET_DPHSTART] & gen2;
  assign take_lcstart  = between_packets & set_hit[SET_LCSTART];
  assign take_dppstart = position == POSITION_AFTER_HEADER & set_hit[SET_DPPSTART];

  assign hunt_end = position == POSITION_HUNT & quad_valid & (end_taken | quads_left == 9'd0);

  assign start_near = (take_hpstart  & set_near[SET_HPSTART])
                    | (take_dphstart & set_near[SET_DPHSTART])
                    | (take_lcstart  & set_near[SET_LCSTART])
                    | (take_dppstart & set_near[SET_DPPSTART])
                    | ((end_due | position == POSITION_HUNT)
                       & (set_near[SET_DPPEND] | set_near[SET_DPPABORT]));

  // A cycle without a quad leaves the position as it is
  always_comb begin
    position_next = position;
    case (position)
      POSITION_HEADER: begin
        if (index == 2'd3 & dph_framed) begin
          position_next = POSITION_REPLICA;
        end else if (index == 2'd3) begin
          position_next = POSITION_AFTER_HEADER;
        end
      end
      POSITION_REPLICA: begin
        position_next = POSITION_AFTER_HEADER;
      end
      POSITION_DATA: begin
        if (quads_left == 9'd1) begin
          position_next = POSITION_CRC;
        end
      end
      POSITION_CRC: begin
        position_next = POSITION_END;
      end
      POSITION_HUNT: begin
        if (hunt_end) begin
          position_next = POSITION_IDLE;
        end
      end
      default: begin
        position_next = POSITION_IDLE;
      end
    endcase

    if (!quad_valid) begin
      position_next = position;
    end else if (take_hpstart | take_dphstart) begin
      position_next = POSITION_HEADER;
    end else if (take_lcstart) begin
      position_next = POSITION_LINK_COMMAND;
    end else if (take_dppstart) begin
      if (!length_known) begin
        position_next = POSITION_HUNT;
      end else if (length_quads == 9'd0) begin
        position_next = POSITION_CRC;
      end else begin
        position_next = POSITION_DATA;
      end
    end
  end

  // Payload length from DW1, replaced by the replica when its halves agree.
  // Quads are ceil(n/4), exact for every n up to 1024.
  logic [8:0] dw1_length_quads;
  logic [8:0] replica_length_quads;
  logic       replica_agrees;

  assign dw1_length_quads     = quad[26:18] + {8'd0, |quad[17:16]};
  assign replica_length_quads = quad[10:2] + {8'd0, |quad[1:0]};
  assign replica_agrees       = quad[15:0] == quad[31:16];

  always_ff @(posedge clk_d2) begin
    if (rst_d2 | ~link_active) begin
      position     <= POSITION_IDLE;
      index        <= '0;
      dph_framed   <= 1'b0;
      quads_left   <= '0;
      length_quads <= '0;
      length_known <= 1'b0;
    end else begin
      position <= position_next;

      if (take_hpstart | take_dphstart) begin
        index      <= 2'd0;
        dph_framed <= take_dphstart;
      end else if (header_quad) begin
        index <= index + 2'd1;
      end

      if (header_quad & index == 2'd1) begin
        length_quads <= dw1_length_quads;
        length_known <= quad[31:16] <= 16'd1024;
      end else if (replica_quad & replica_agrees) begin
        length_quads <= replica_length_quads;
        length_known <= quad[15:0] <= 16'd1024;
      end

      if (take_dppstart) begin
        quads_left <= length_known ? length_quads : HUNT_QUADS;
      end else if (quad_valid & (position == POSITION_DATA | position == POSITION_HUNT)) begin
        quads_left <= quads_left - 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Quad classification
  // --------------------------------------------------------------------------
  logic first_pending;

  always_ff @(posedge clk_d2) begin
    if (rst_d2 | ~link_active) begin
      first_pending <= 1'b0;
    end else if (take_dppstart) begin
      first_pending <= 1'b1;
    end else if (quad_valid) begin
      first_pending <= 1'b0;
    end
  end

  assign header_quad      = position == POSITION_HEADER & quad_valid;
  assign header_index     = index;
  assign header_dph       = dph_framed;
  assign replica_quad     = position == POSITION_REPLICA & quad_valid;
  assign payload_start    = take_dppstart;
  assign payload_hunt     = ~length_known;
  assign payload_empty    = length_quads == 9'd0;
  assign payload_absent   = position == POSITION_AFTER_HEADER & quad_valid & ~set_hit[SET_DPPSTART];
  assign data_quad        = position == POSITION_DATA & quad_valid;
  assign data_first       = first_pending;
  assign crc_quad         = position == POSITION_CRC & quad_valid;
  assign payload_end      = end_due | hunt_end;
  assign payload_end_good = end_due & set_hit[SET_DPPEND];

  // --------------------------------------------------------------------------
  // Link command decode
  // --------------------------------------------------------------------------
  logic [15:0] copy_low;
  logic [15:0] copy_high;
  logic        copy_low_good;
  logic        copy_high_good;
  logic        command_taken;
  logic        copy_error;
  logic [10:0] command;
  logic [3:0]  command_code;
  logic        command_known;
  logic        credit_class;
  logic        credit_command;
  logic        letter_good;
  logic [1:0]  letter_expected [2];

  assign copy_low       = quad[15:0];
  assign copy_high      = quad[31:16];
  assign copy_low_good  = crc5(copy_low[10:0]) == copy_low[15:11];
  assign copy_high_good = crc5(copy_high[10:0]) == copy_high[15:11];

  always_comb begin
    if (gen2) begin
      command_taken = copy_low_good | copy_high_good;
      copy_error    = command_taken & ~(copy_low_good & copy_high_good);
      command       = copy_low_good ? copy_low[10:0] : copy_high[10:0];
    end else begin
      command_taken = copy_low_good & copy_high_good & (copy_low == copy_high);
      copy_error    = 1'b0;
      command       = copy_low[10:0];
    end
  end

  assign command_code = command[10:7];

  always_comb begin
    case (command_code)
      LC_LGOOD: command_known = command[6:4] == 3'd0;
      LC_LCRD1: command_known = command[6:2] == 5'd0;
      LC_LCRD2: command_known = command[6:2] == 5'd0 & gen2;
      LC_LRTY:  command_known = command[6:0] == 7'd0;
      LC_LBAD:  command_known = command[6:0] == 7'd0;
      default:  command_known = 1'b0;
    endcase
  end

  // Credit letters must arrive in order A to D per class
  assign credit_command = command_code == LC_LCRD1 | command_code == LC_LCRD2;
  assign credit_class   = command_code == LC_LCRD2;
  assign letter_good    = command[1:0] == letter_expected[credit_class];

  logic command_arrived;

  assign command_arrived = position == POSITION_LINK_COMMAND & quad_valid & command_taken & command_known;

  always_ff @(posedge clk_d2) begin
    if (rst_d2 | ~link_active) begin
      lcmd_rx_valid      <= 1'b0;
      lcmd_rx_command    <= '0;
      letter_expected[0] <= 2'd0;
      letter_expected[1] <= 2'd0;
    end else begin
      lcmd_rx_valid   <= command_arrived & (~credit_command | letter_good);
      lcmd_rx_command <= command;
      if (command_arrived & credit_command & letter_good) begin
        letter_expected[credit_class] <= letter_expected[credit_class] + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Framing errors
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_d2) begin
    if (rst_d2 | ~link_active) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= start_near
                     | (position == POSITION_LINK_COMMAND & quad_valid & command_taken & copy_error)
                     | (command_arrived & credit_command & ~letter_good);
    end
  end

endmodule
