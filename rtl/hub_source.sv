// ==========================================================================
// hub_source.sv : granted packet readout onto the forward bus
// ==========================================================================

module hub_source
  import hub_bus_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tx_load,
  input  logic        take,

  input  hub_grant_t  grant,
  input  logic [7:0]  hold,
  input  logic        early_enable,
  input  logic [7:0]  fast,

  input  logic        hd_valid,
  input  logic [31:0] hd_data,
  input  logic        hd_last,

  output logic        read_request,
  output logic        read_ring,
  input  logic        read_accept,
  output logic        skip,
  output logic [7:0]  skip_words,
  input  logic        read_data_valid,
  input  logic [63:0] read_data,

  output hub_beat_t   beat,
  output logic        emit,
  output logic        header_busy,
  output logic        started,
  output logic        owing,

  output logic        tx_grant,
  output logic [1:0]  tx_grant_queue,
  output logic        tx_grant_drop,
  output logic        tx_free_valid,
  output logic        tx_free_ring,
  output logic [7:0]  tx_free_words
);

  localparam int FIFO_DEPTH     = 2;
  localparam int TIMEOUT_CYCLES = 15;
  localparam int SETTLE_CYCLES  = 3;
  localparam int EARLY_LEFT     = 22;
  localparam int EARLY_READ     = 40;

  // Packet state
  logic        active;
  logic [1:0]  queue;
  logic        drop_granted;
  logic        limit;
  logic [7:0]  mask;
  logic        grant_pending;
  logic        grant_sent;
  logic [3:0]  timeout;
  logic [1:0]  header_count;
  logic [31:0] dw0;
  logic        dropping;
  logic        odd_quads;
  logic [7:0]  words;
  logic [7:0]  reads_left;
  logic [7:0]  payload_left;
  logic [1:0]  beats_sent;
  logic        gap;
  logic [1:0]  settle;
  logic        free_pending;
  logic        end_due;
  logic        header_end;

  // Read buffer
  logic [63:0] fifo_word [FIFO_DEPTH];
  logic        fifo_write_index;
  logic        fifo_read_index;
  logic [1:0]  fifo_count;
  logic [1:0]  in_flight;
  logic        fifo_pop;

  // Header decode
  logic [15:0] length;
  logic [7:0]  length_words;
  logic        data_queue;
  logic        over_limit;
  logic        dw1_arrives;
  logic        buffer_room;

  assign length       = hd_data[31:16];
  assign length_words = 8'((17'(length) + 17'd7) >> 3);
  assign data_queue   = (queue != QUEUE_HEADER);
  assign over_limit   = limit && data_queue && (length > MAILBOX_BYTES);
  assign dw1_arrives  = active && take && hd_valid && !hd_last && header_count == 2'd1;

  // --------------------------------------------------------------------------
  // Grant and header collection
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      queue         <= QUEUE_HEADER;
      drop_granted  <= 1'b0;
      limit         <= 1'b0;
      mask          <= 8'd0;
      grant_pending <= 1'b0;
      grant_sent    <= 1'b0;
      timeout       <= 4'd0;
      header_count  <= 2'd0;
      dropping      <= 1'b0;
      odd_quads     <= 1'b0;
      words         <= 8'd0;
    end else begin
      if (grant.valid && !active) begin
        active        <= 1'b1;
        queue         <= grant.queue_id;
        drop_granted  <= grant.drop;
        limit         <= grant.limit;
        mask          <= grant.mask;
        grant_pending <= 1'b1;
        grant_sent    <= 1'b0;
        timeout       <= 4'd0;
        header_count  <= 2'd0;
        dropping      <= 1'b0;
        words         <= 8'd0;
      end

      if (grant_pending && tx_load) begin
        grant_pending <= 1'b0;
        grant_sent    <= 1'b1;
      end

      if (grant_sent && header_count == 2'd0 && timeout != 4'(TIMEOUT_CYCLES)) begin
        timeout <= timeout + 4'd1;
      end

      if (active && take && hd_valid) begin
        header_count <= header_count + 2'd1;
        if (hd_last) begin
          header_count <= 2'd3;
        end else if (header_count != 2'd0) begin
          dropping  <= drop_granted || over_limit;
          odd_quads <= (length[2:0] != 3'd0) && (length[2:0] <= 3'd4);
          words     <= data_queue ? length_words : 8'd0;
        end
      end

      if (end_due) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && take && hd_valid && header_count == 2'd0) begin
      dw0 <= hd_data;
    end
  end

  // --------------------------------------------------------------------------
  // Ring reads
  // --------------------------------------------------------------------------
  assign read_ring    = (queue == QUEUE_PERIODIC);
  assign skip_words   = words;
  assign buffer_room  = (3'(fifo_count) + 3'(in_flight)) < 3'(FIFO_DEPTH);
  assign read_request = active && !dropping && header_count[1] && reads_left != 8'd0 && buffer_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_left <= 8'd0;
      in_flight  <= 2'd0;
      skip       <= 1'b0;
    end else begin
      skip <= 1'b0;

      if (dw1_arrives) begin
        if (drop_granted || over_limit) begin
          skip       <= data_queue && length_words != 8'd0;
          reads_left <= 8'd0;
        end else begin
          reads_left <= data_queue ? length_words : 8'd0;
        end
      end else if (read_accept) begin
        reads_left <= reads_left - 8'd1;
      end

      case ({read_accept, read_data_valid})
        2'b10:   in_flight <= in_flight + 2'd1;
        2'b01:   in_flight <= in_flight - 2'd1;
        default: in_flight <= in_flight;
      endcase
    end
  end

  // SRAM output is taken into the buffer in the cycle it is valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_index <= 1'b0;
      fifo_read_index  <= 1'b0;
      fifo_count       <= 2'd0;
    end else begin
      if (read_data_valid) begin
        fifo_write_index <= !fifo_write_index;
      end

      if (fifo_pop) begin
        fifo_read_index <= !fifo_read_index;
      end

      case ({read_data_valid, fifo_pop})
        2'b10:   fifo_count <= fifo_count + 2'd1;
        2'b01:   fifo_count <= fifo_count - 2'd1;
        default: fifo_count <= fifo_count;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_data_valid) begin
      fifo_word[fifo_write_index] <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Beat selection
  // --------------------------------------------------------------------------
  // Header beats leave in the cycle their last quad is taken, ignoring hold
  // and gap, and DW1 and DW2 need no storage. The quads of one header are two
  // cycles apart. The merge and router grant no packet while its destination
  // holds, which limits the quads that pass a hold this way to three.
  logic held;
  logic header1_now;
  logic header2_now;
  logic want_end;
  logic want_payload;
  logic emit_paced;

  assign held         = (hold & mask) != 8'd0;
  assign header1_now  = dw1_arrives && !drop_granted && !over_limit;
  assign header2_now  = active && take && hd_valid && hd_last && !dropping && beats_sent == 2'd1;
  assign want_end     = active && (dropping && header_count == 2'd3 || timeout == 4'(TIMEOUT_CYCLES));
  assign want_payload = active && !dropping && beats_sent == 2'd2 && fifo_count != 2'd0;
  assign emit_paced   = !gap && (want_end || !held && want_payload);

  assign header_end = active && take && hd_valid && hd_last;

  assign emit     = header1_now || header2_now || emit_paced;
  assign fifo_pop = emit_paced && !want_end;
  assign end_due  = header2_now && words == 8'd0 || emit_paced && (want_end || payload_left == 8'd1);
  assign started  = beats_sent != 2'd0;

  always_comb begin
    beat      = BEAT_IDLE;
    beat.mask = mask;
    if (header1_now) begin
      beat.first = 1'b1;
      beat.valid = 2'b11;
      beat.data  = {hd_data, dw0};
    end else if (header2_now) begin
      beat.last  = (words == 8'd0);
      beat.valid = 2'b01;
      beat.data  = {32'd0, hd_data};
    end else if (want_end) begin
      beat.last   = 1'b1;
      beat.cancel = dropping;
    end else begin
      beat.last  = (payload_left == 8'd1);
      beat.valid = (payload_left == 8'd1 && odd_quads) ? 2'b01 : 2'b11;
      beat.data  = fifo_word[fifo_read_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap          <= 1'b0;
      beats_sent   <= 2'd0;
      payload_left <= 8'd0;
      settle       <= 2'd0;
    end else begin
      gap <= emit;

      if (grant.valid && !active) begin
        beats_sent <= 2'd0;
      end else if (header1_now || header2_now) begin
        beats_sent <= beats_sent + 2'd1;
      end

      if (dw1_arrives) begin
        payload_left <= data_queue ? length_words : 8'd0;
      end else if (fifo_pop) begin
        payload_left <= payload_left - 8'd1;
      end

      if (header_end) begin
        settle <= 2'(SETTLE_CYCLES);
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // The port's head is hidden from the grant until the next head has settled
  // after the header's last quad, and stays visible while the payload is
  // read, so that the next decision can be made during the last beats.
  assign header_busy = active && header_count != 2'd3 || settle != 2'd0;
  assign owing       = active;

  // --------------------------------------------------------------------------
  // Early free report
  // --------------------------------------------------------------------------
  // A payload of 62 words or more, bound only for Gen 2 ports that are up,
  // reports its words at the read that leaves 22 unread. The destination's
  // pacing floor then lets the read pass them before a payload credited on
  // the report can reach them. The destinations are judged when the length
  // arrives, and the enable again at the report.
  logic early_allowed;
  logic early_done;
  logic early_now;

  assign early_now = active && early_allowed && early_enable && !early_done && !dropping
                     && reads_left == 8'(EARLY_LEFT) && words >= 8'(EARLY_LEFT + EARLY_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_allowed <= 1'b0;
      early_done    <= 1'b0;
    end else begin
      if (grant.valid && !active) begin
        early_allowed <= 1'b0;
        early_done    <= 1'b0;
      end else begin
        if (dw1_arrives) begin
          early_allowed <= early_enable && !limit && mask != 8'd0 && (mask & ~fast) == 8'd0;
        end
        if (early_now) begin
          early_done <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Grant and free registers toward the partition
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pending <= 1'b0;
    end else if (early_now || end_due && words != 8'd0 && !early_done) begin
      free_pending <= 1'b1;
    end else if (tx_load) begin
      free_pending <= 1'b0;
    end
  end

  // Reset also waits for the load cycle, so these never change at a CLK_D2 edge
  always_ff @(posedge clk) begin
    if (tx_load) begin
      if (!rst_n) begin
        tx_grant       <= 1'b0;
        tx_grant_queue <= QUEUE_HEADER;
        tx_grant_drop  <= 1'b0;
        tx_free_valid  <= 1'b0;
        tx_free_ring   <= 1'b0;
        tx_free_words  <= 8'd0;
      end else begin
        tx_grant       <= grant_pending;
        tx_grant_queue <= queue;
        tx_grant_drop  <= drop_granted;
        tx_free_valid  <= free_pending;
        tx_free_ring   <= read_ring;
        tx_free_words  <= words;
      end
    end
  end

endmodule
