// ==========================================================================
// hub_mailbox.sv : hub controller receive and response mailbox
// ==========================================================================

module hub_mailbox
  import hub_bus_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  hub_beat_t   beat_in,

  input  logic        access,
  input  logic        access_write,
  input  logic [9:0]  access_word,
  input  logic [31:0] access_data,
  output logic [31:0] read_data,

  output logic        full,
  output logic        send_busy,

  output logic        request,
  input  logic        start,
  input  logic        start_drop,
  input  logic        hold,
  output hub_beat_t   beat_out,
  output logic        emit
);

  // --------------------------------------------------------------------------
  // Register words
  // --------------------------------------------------------------------------
  localparam logic [9:0] WORD_STATUS  = 10'h010;
  localparam logic [9:0] WORD_POP     = 10'h011;
  localparam logic [9:0] WORD_RX_DATA = 10'h020;
  localparam logic [9:0] WORD_TX_DW0  = 10'h030;
  localparam logic [9:0] WORD_TX_SEND = 10'h033;
  localparam logic [9:0] WORD_TX_DATA = 10'h040;

  logic [31:0] rx_header [3];
  logic [31:0] rx_data   [16];
  logic [31:0] tx_header [3];
  logic [31:0] tx_data   [16];
  logic [15:0] rx_length;

  // --------------------------------------------------------------------------
  // Receive from the router
  // --------------------------------------------------------------------------
  logic       receiving;
  logic [3:0] rx_index;
  logic       rx_accept;
  logic       delivered;
  logic       pop;

  assign rx_accept = beat_in.mask[0] && beat_in.valid != 2'b00 && (beat_in.first || receiving);
  assign delivered = rx_accept && beat_in.last && !beat_in.cancel;
  assign pop       = access && access_write && access_word == WORD_POP;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      rx_index  <= 4'd0;
      full      <= 1'b0;
      rx_length <= 16'd0;
    end else begin
      if (rx_accept) begin
        receiving <= !beat_in.last;
        rx_index  <= beat_in.first ? 4'd1 : rx_index + 4'd1;
      end

      // A pop in the cycle of a delivery empties the old packet first
      if (delivered) begin
        full <= 1'b1;
      end else if (pop) begin
        full <= 1'b0;
      end

      if (rx_accept && beat_in.first) begin
        rx_length <= (beat_in.data[4:0] == hub_pkg::TYPE_DP) ? beat_in.data[63:48] : 16'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        rx_header[i] <= 32'd0;
      end
      for (int i = 0; i < 16; i++) begin
        rx_data[i] <= 32'd0;
      end
    end else if (rx_accept) begin
      if (beat_in.first) begin
        rx_header[0] <= beat_in.data[31:0];
        rx_header[1] <= beat_in.data[63:32];
      end else if (rx_index == 4'd1) begin
        rx_header[2] <= beat_in.data[31:0];
      end else begin
        for (int i = 0; i < 8; i++) begin
          if (rx_index == 4'(i + 2)) begin
            rx_data[2*i]   <= beat_in.data[31:0];
            rx_data[2*i+1] <= beat_in.data[63:32];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Response registers
  // --------------------------------------------------------------------------
  logic write_access;
  logic streaming;

  assign write_access = access && access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        tx_header[i] <= 32'd0;
      end
      for (int i = 0; i < 16; i++) begin
        tx_data[i] <= 32'd0;
      end
    end else if (write_access) begin
      for (int i = 0; i < 3; i++) begin
        if (access_word == WORD_TX_DW0 + 10'(i)) begin
          tx_header[i] <= access_data;
        end
      end
      for (int i = 0; i < 16; i++) begin
        if (access_word == WORD_TX_DATA + 10'(i)) begin
          tx_data[i] <= access_data;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------
  logic [5:0] region;
  logic [3:0] index;

  assign region = access_word[9:4];
  assign index  = access_word[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else if (access) begin
      case (region)
        WORD_STATUS[9:4]: begin
          case (index)
            4'd0:    read_data <= {rx_length, 15'd0, full};
            4'd2:    read_data <= rx_header[0];
            4'd3:    read_data <= rx_header[1];
            4'd4:    read_data <= rx_header[2];
            default: read_data <= 32'd0;
          endcase
        end
        WORD_RX_DATA[9:4]: begin
          read_data <= rx_data[index];
        end
        WORD_TX_DW0[9:4]: begin
          case (index)
            4'd0:    read_data <= tx_header[0];
            4'd1:    read_data <= tx_header[1];
            4'd2:    read_data <= tx_header[2];
            4'd3:    read_data <= {31'd0, send_busy};
            default: read_data <= 32'd0;
          endcase
        end
        WORD_TX_DATA[9:4]: begin
          read_data <= tx_data[index];
        end
        default: begin
          read_data <= 32'd0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Response stream to the merge
  // --------------------------------------------------------------------------
  // The controller must not rewrite the response while it is pending. Data
  // beyond 64 bytes is never sent, whatever the header's length says.
  logic [15:0] tx_length;
  logic [6:0]  tx_bytes;
  logic [3:0]  tx_words;
  logic        tx_odd_quads;
  logic [3:0]  tx_index;
  logic        gap;
  logic        last_beat;
  logic [2:0]  data_pair;

  assign tx_length = tx_header[1][31:16];
  assign tx_bytes  = (tx_header[0][4:0] != hub_pkg::TYPE_DP) ? 7'd0
                   : (tx_length > MAILBOX_BYTES) ? 7'd64 : tx_length[6:0];
  assign tx_words  = 4'((8'(tx_bytes) + 8'd7) >> 3);
  assign tx_odd_quads = (tx_bytes[2:0] != 3'd0) && (tx_bytes[2:0] <= 3'd4);
  assign send_busy = request || streaming;
  assign last_beat = (tx_index == 4'd1) ? (tx_words == 4'd0) : (tx_index == tx_words + 4'd1);
  assign emit      = streaming && !gap && !hold;
  assign data_pair = 3'(tx_index - 4'd2);

  always_comb begin
    beat_out      = BEAT_IDLE;
    beat_out.mask = 8'h01;
    beat_out.last = last_beat;
    if (tx_index == 4'd0) begin
      beat_out.first = 1'b1;
      beat_out.last  = 1'b0;
      beat_out.valid = 2'b11;
      beat_out.data  = {tx_header[1], tx_header[0]};
    end else if (tx_index == 4'd1) begin
      beat_out.valid = 2'b01;
      beat_out.data  = {32'd0, tx_header[2]};
    end else begin
      beat_out.valid = (last_beat && tx_odd_quads) ? 2'b01 : 2'b11;
      beat_out.data = {tx_data[{data_pair, 1'b1}], tx_data[{data_pair, 1'b0}]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request   <= 1'b0;
      streaming <= 1'b0;
      tx_index  <= 4'd0;
      gap       <= 1'b0;
    end else begin
      gap <= emit;

      if (write_access && access_word == WORD_TX_SEND && access_data[0] && !send_busy) begin
        request <= 1'b1;
      end else if (start) begin
        request <= 1'b0;
      end

      if (start && !start_drop) begin
        streaming <= 1'b1;
        tx_index  <= 4'd0;
      end else if (emit) begin
        tx_index <= tx_index + 4'd1;
        if (beat_out.last) begin
          streaming <= 1'b0;
        end
      end
    end
  end

endmodule
