// ==========================================================================
// hub_tx.sv : transmit link layer, framing, credits and retry
// ==========================================================================

module hub_tx
  import hub_pkg::*;
(
  input  logic        clk_d2,
  input  logic        rst_d2,
  input  logic        scan_mode,
  input  logic        link_active,
  input  logic        gen2,
  input  logic [1:0]  tx_fwd_valid,
  input  logic [63:0] tx_fwd_data,
  input  logic        tx_fwd_first,
  input  logic        tx_fwd_last,
  input  logic        tx_fwd_abort,
  output logic        rx_hold,
  input  logic        lcmd_req_valid,
  input  logic [10:0] lcmd_req_command,
  output logic        lcmd_req_ready,
  input  logic        lcmd_rx_valid,
  input  logic [10:0] lcmd_rx_command,
  output logic        ev_retry,
  output logic        recovery_request,
  output logic        txq_valid,
  output logic [31:0] txq_data,
  input  logic        txq_ready
);

  // ------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------
  localparam logic [6:0]  HOLD_LEVEL  = 7'd24;
  localparam logic [6:0]  START_LEVEL = 7'd16;

  localparam logic [11:0] ACKNOWLEDGE_TIMEOUT = 12'd1500;
  localparam logic [11:0] CREDIT_TIMEOUT      = 12'd2500;

  localparam logic [1:0]  TAG_BODY    = 2'd0;
  localparam logic [1:0]  TAG_FIRST   = 2'd1;
  localparam logic [1:0]  TAG_LAST    = 2'd2;
  localparam logic [1:0]  TAG_ABORT   = 2'd3;

  localparam logic [15:0] LRTY_WORD   = lcmd_word({LC_LRTY, 7'd0});

  logic clear;

  assign clear = rst_d2 || !link_active;

  // ------------------------------------------------------------------------
  // Forward capture
  // ------------------------------------------------------------------------
  // The capture flops have no reset, so nothing sits between the top's
  // launch registers and these flops.
  logic [1:0]  forward_valid;
  logic [63:0] forward_data;
  logic        forward_first;
  logic        forward_last;
  logic        forward_abort;

  always_ff @(posedge clk_d2) begin
    forward_valid <= tx_fwd_valid;
    forward_data  <= tx_fwd_data;
    forward_first <= tx_fwd_first;
    forward_last  <= tx_fwd_last;
    forward_abort <= tx_fwd_abort;
  end

  // ------------------------------------------------------------------------
  // Packet gate and quad tags
  // ------------------------------------------------------------------------
  // After the link comes up, beats are taken from the next packet start.
  logic        in_packet;
  logic        beat_taken;
  logic [1:0]  end_tag;
  logic [1:0]  low_tag;
  logic [1:0]  high_tag;
  logic [1:0]  write_count;
  logic [33:0] write_first;
  logic [33:0] write_second;

  assign beat_taken = !clear && forward_valid != 2'b00 && (in_packet || forward_first);
  assign end_tag    = forward_abort ? TAG_ABORT : TAG_LAST;

  always_comb begin
    low_tag  = forward_first ? TAG_FIRST : TAG_BODY;
    high_tag = forward_last ? end_tag : TAG_BODY;
    if (forward_last && !forward_valid[1]) begin
      low_tag = end_tag;
    end

    write_count  = 2'd0;
    write_first  = {low_tag, forward_data[31:0]};
    write_second = {high_tag, forward_data[63:32]};
    if (beat_taken) begin
      write_count = {1'b0, forward_valid[0]} + {1'b0, forward_valid[1]};
    end
    if (!forward_valid[0]) begin
      write_first = write_second;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (clear) begin
      in_packet <= 1'b0;
    end else if (beat_taken) begin
      in_packet <= !forward_last;
    end
  end

  // ------------------------------------------------------------------------
  // Quad FIFO and hold
  // ------------------------------------------------------------------------
  logic        fifo_valid;
  logic [33:0] fifo_head;
  logic        fifo_pop;
  logic [6:0]  fifo_level;
  logic [1:0]  fifo_tag;
  logic [31:0] fifo_quad;
  logic        fifo_end;

  hub_tx_fifo #(
    .WIDTH (34)
  ) u_fifo (
    .clk          (clk_d2),
    .clear        (clear),
    .scan_mode    (scan_mode),
    .write_count  (write_count),
    .write_first  (write_first),
    .write_second (write_second),
    .head_valid   (fifo_valid),
    .head         (fifo_head),
    .head_pop     (fifo_pop),
    .level        (fifo_level)
  );

  assign fifo_tag  = fifo_head[33:32];
  assign fifo_quad = fifo_head[31:0];
  assign fifo_end  = fifo_tag[1];

  always_ff @(posedge clk_d2) begin
    if (clear) begin
      rx_hold <= 1'b0;
    end else begin
      rx_hold <= fifo_level > HOLD_LEVEL;
    end
  end

  // Packet ends between the FIFO input and the sorter
  logic [5:0] ends_buffered;
  logic       end_written;
  logic       end_popped;

  assign end_written = beat_taken && forward_last;
  assign end_popped  = fifo_pop && fifo_end;

  always_ff @(posedge clk_d2) begin
    if (clear) begin
      ends_buffered <= 6'd0;
    end else begin
      ends_buffered <= ends_buffered + {5'd0, end_written} - {5'd0, end_popped};
    end
  end

  // ------------------------------------------------------------------------
  // Header and payload sorter
  // ------------------------------------------------------------------------
  // Header quads go to the staged header and payload quads to a short
  // queue, so the next header can be read while the current payload drains.
  typedef enum logic [2:0] {
    SORT_WORD0,
    SORT_WORD1,
    SORT_WORD2,
    SORT_PAYLOAD,
    SORT_DROP
  } sort_state_t;

  sort_state_t sort_state;
  logic        staged_valid;
  logic [31:0] staged_word0;
  logic [31:0] staged_word1;
  logic [31:0] staged_word2;
  logic [15:0] staged_crc;
  logic        staged_data;
  logic        staged_type2;
  logic        staged_short;
  logic        staged_aborted;
  logic        staged_complete;
  logic        payload_push;
  logic        payload_pop;
  logic [33:0] payload_head;
  logic [2:0]  payload_count;
  logic        commit_new;

  always_comb begin
    fifo_pop     = 1'b0;
    payload_push = 1'b0;
    if (fifo_valid) begin
      case (sort_state)
        SORT_WORD0:   fifo_pop = !staged_valid || fifo_tag != TAG_FIRST;
        SORT_WORD1:   fifo_pop = 1'b1;
        SORT_WORD2:   fifo_pop = 1'b1;
        SORT_PAYLOAD: begin
          fifo_pop     = payload_count != 3'd4;
          payload_push = fifo_pop;
        end
        default:      fifo_pop = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk_d2) begin
    if (clear) begin
      sort_state      <= SORT_WORD0;
      staged_valid    <= 1'b0;
      staged_complete <= 1'b0;
    end else begin
      if (commit_new) begin
        staged_valid <= 1'b0;
      end

      if (fifo_pop) begin
        case (sort_state)
          SORT_WORD0: begin
            if (fifo_tag == TAG_FIRST) begin
              sort_state <= SORT_WORD1;
            end
          end
          SORT_WORD1: begin
            sort_state <= SORT_WORD2;
          end
          // A header-only packet cut by a port reset at its source ends
          // with an aborted DW2 of zero. It has no payload to abort, so it
          // is dropped here and never sent.
          SORT_WORD2: begin
            staged_valid    <= staged_data || fifo_tag != TAG_ABORT;
            staged_complete <= fifo_end;
            if (fifo_end) begin
              sort_state <= SORT_WORD0;
            end else if (staged_data) begin
              sort_state <= SORT_PAYLOAD;
            end else begin
              sort_state <= SORT_DROP;
            end
          end
          default: begin
            if (fifo_end) begin
              sort_state <= SORT_WORD0;
              if (staged_valid) begin
                staged_complete <= 1'b1;
              end
            end
          end
        endcase
      end
    end
  end

  // Staged header fields and CRC-16, one step shared by the three words
  logic [15:0] crc_seed;
  logic [15:0] crc_stepped;

  assign crc_seed    = sort_state == SORT_WORD0 ? 16'hFFFF : staged_crc;
  assign crc_stepped = crc16_step(crc_seed, fifo_quad);

  always_ff @(posedge clk_d2) begin
    if (fifo_pop) begin
      case (sort_state)
        SORT_WORD0: begin
          staged_word0 <= fifo_quad;
          staged_crc   <= crc_stepped;
          staged_data  <= fifo_quad[4:0] == TYPE_DP;
        end
        SORT_WORD1: begin
          staged_word1 <= fifo_quad;
          staged_crc   <= crc_stepped;
          staged_type2 <= gen2 && staged_data && !fifo_quad[5];
        end
        SORT_WORD2: begin
          staged_word2   <= fifo_quad;
          staged_crc     <= crc_stepped;
          staged_short   <= fifo_end;
          staged_aborted <= fifo_tag == TAG_ABORT;
        end
        default: begin
        end
      endcase
    end
  end

  hub_tx_queue #(
    .WIDTH (34),
    .DEPTH (4)
  ) u_payload (
    .clk       (clk_d2),
    .clear     (clear),
    .scan_mode (scan_mode),
    .push      (payload_push),
    .push_data (fifo_head),
    .pop       (payload_pop),
    .head      (payload_head),
    .count     (payload_count)
  );

  // ------------------------------------------------------------------------
  // Link command queue
  // ------------------------------------------------------------------------
  logic        command_pop;
  logic [15:0] command_word;
  logic [3:0]  command_count;

  assign lcmd_req_ready = !clear && command_count != 4'd8;

  hub_tx_queue #(
    .WIDTH (16),
    .DEPTH (8)
  ) u_commands (
    .clk       (clk_d2),
    .clear     (clear),
    .scan_mode (scan_mode),
    .push      (lcmd_req_valid && lcmd_req_ready),
    .push_data (lcmd_word(lcmd_req_command)),
    .pop       (command_pop),
    .head      (command_word),
    .count     (command_count)
  );

  // ------------------------------------------------------------------------
  // Received link commands
  // ------------------------------------------------------------------------
  logic        received_valid;
  logic [10:0] received_command;
  logic [3:0]  received_kind;
  logic        received_plain;
  logic        received_good;
  logic        received_bad;
  logic [1:0]  credit_arrive;
  logic [1:0]  credit_spend;
  logic [2:0]  credits [2];
  logic [1:0]  credit_letter [2];
  logic        lrty_pending;
  logic        lrty_take;

  always_ff @(posedge clk_d2) begin
    if (clear) begin
      received_valid <= 1'b0;
    end else begin
      received_valid <= lcmd_rx_valid;
    end
    received_command <= lcmd_rx_command;
  end

  assign received_kind  = received_command[10:7];
  assign received_plain = received_valid && received_command[6:4] == 3'd0;
  assign received_good  = received_plain && received_kind == LC_LGOOD;
  assign received_bad   = received_plain && received_kind == LC_LBAD;

  // Credit letters in order A to D
  assign credit_arrive[0] = received_plain && received_kind == LC_LCRD1
                            && received_command[3:0] == {2'd0, credit_letter[0]};
  assign credit_arrive[1] = received_plain && received_kind == LC_LCRD2 && gen2
                            && received_command[3:0] == {2'd0, credit_letter[1]};

  always_ff @(posedge clk_d2) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        credits[c]       <= 3'd0;
        credit_letter[c] <= 2'd0;
      end else begin
        if (credit_arrive[c]) begin
          credit_letter[c] <= credit_letter[c] + 2'd1;
        end
        if (credit_arrive[c] && !credit_spend[c] && credits[c] != 3'd4) begin
          credits[c] <= credits[c] + 3'd1;
        end else if (credit_spend[c] && !credit_arrive[c]) begin
          credits[c] <= credits[c] - 3'd1;
        end
      end
    end
  end

  // LBAD asks for LRTY and a resend of every held header
  always_ff @(posedge clk_d2) begin
    if (clear) begin
      lrty_pending <= 1'b0;
      ev_retry     <= 1'b0;
    end else begin
      ev_retry <= received_bad;
      if (received_bad) begin
        lrty_pending <= 1'b1;
      end else if (lrty_take) begin
        lrty_pending <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Retry store
  // ------------------------------------------------------------------------
  logic [3:0]   sequence_number;
  logic [1:0]   retry_room;
  logic [1:0]   retry_holding;
  logic         retry_retired;
  logic         resend_valid;
  logic [2:0]   resend_slot;
  logic [3:0]   resend_sequence;
  logic         resend_take;
  logic [2:0]   item_slot;
  logic [111:0] item_header;

  hub_tx_retry u_retry (
    .clk                  (clk_d2),
    .clear                (clear),
    .scan_mode            (scan_mode),
    .gen2                 (gen2),
    .commit_valid         (commit_new),
    .commit_type2         (staged_type2),
    .commit_header        ({~staged_crc, staged_word2, staged_word1, staged_word0}),
    .next_sequence        (sequence_number),
    .room                 (retry_room),
    .holding              (retry_holding),
    .retired_any          (retry_retired),
    .acknowledge_valid    (received_good),
    .acknowledge_sequence (received_command[3:0]),
    .retry_start          (received_bad),
    .resend_take          (resend_take),
    .resend_valid         (resend_valid),
    .resend_slot          (resend_slot),
    .resend_sequence      (resend_sequence),
    .read_slot            (item_slot),
    .read_header          (item_header)
  );

  // ------------------------------------------------------------------------
  // Next item
  // ------------------------------------------------------------------------
  // No idle quad is legal inside a payload, so a data packet header starts
  // only when its payload end is already buffered or at least START_LEVEL
  // quads are in the FIFO. The forward stream refills at up to two quads a
  // cycle against one sent, so a pause as long as the hold round trip still
  // finds quads queued. A payload that runs dry anyway is padded with zeros
  // and ended with DPPABORT.
  typedef enum logic [1:0] {
    PHASE_HEADER,
    PHASE_DATA,
    PHASE_CHECK,
    PHASE_END
  } phase_t;

  phase_t      phase;
  logic        advance;
  logic        decide;
  logic        item_active;
  logic        start_ready;
  logic        credit_ready;
  logic        new_ready;
  logic        command_take;
  logic        new_dphstart;

  assign advance = !txq_valid || txq_ready;
  assign decide  = advance && phase == PHASE_HEADER && !item_active;

  assign start_ready  = !staged_data || staged_complete || ends_buffered != 6'd0
                        || fifo_level >= START_LEVEL;
  assign credit_ready = staged_type2 ? credits[1] != 3'd0 : credits[0] != 3'd0;

  // The readiness of the staged header is registered to shorten the choice.
  // Until the header is committed its credit, retry room and end can only
  // grow. The FIFO level can drop, but only into the payload queue, so the
  // quads buffered for the header stay the same.
  always_ff @(posedge clk_d2) begin
    if (clear) begin
      new_ready <= 1'b0;
    end else begin
      new_ready <= staged_valid && !commit_new && start_ready && credit_ready
                   && retry_room[staged_type2];
    end
  end

  assign command_take = decide && command_count != 4'd0;
  assign lrty_take    = decide && command_count == 4'd0 && lrty_pending;
  assign resend_take  = decide && command_count == 4'd0 && !lrty_pending && resend_valid;
  assign commit_new   = decide && command_count == 4'd0 && !lrty_pending && !resend_valid
                        && new_ready;
  assign new_dphstart = gen2 && staged_data;

  assign credit_spend[0] = commit_new && !staged_type2;
  assign credit_spend[1] = commit_new && staged_type2;

  // ------------------------------------------------------------------------
  // Link command timeouts
  // ------------------------------------------------------------------------
  // LGOODs retire headers in sequence order across both classes, so any
  // retirement restarts both acknowledge timers. An LBAD does not, because
  // a resend of a header whose LGOOD was lost draws LBAD for good. An expiry
  // latches the recovery request until the link goes down.
  logic [11:0] acknowledge_timer [2];
  logic [11:0] credit_timer      [2];
  logic [1:0]  credit_waiting;
  logic [1:0]  expired;

  assign credit_waiting[0] = staged_valid && start_ready && !staged_type2 && retry_room[0] && credits[0] == 3'd0;
  assign credit_waiting[1] = staged_valid && start_ready && staged_type2 && retry_room[1] && credits[1] == 3'd0;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      expired[c] = acknowledge_timer[c] == ACKNOWLEDGE_TIMEOUT || credit_timer[c] == CREDIT_TIMEOUT;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (clear) begin
      recovery_request <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        acknowledge_timer[c] <= 12'd0;
        credit_timer[c]      <= 12'd0;
      end
    end else if (!recovery_request) begin
      recovery_request <= expired != 2'b00;
      for (int c = 0; c < 2; c++) begin
        if (!retry_holding[c] || retry_retired) begin
          acknowledge_timer[c] <= 12'd0;
        end else begin
          acknowledge_timer[c] <= acknowledge_timer[c] + 12'd1;
        end

        if (!credit_waiting[c] || credit_arrive[c]) begin
          credit_timer[c] <= 12'd0;
        end else begin
          credit_timer[c] <= credit_timer[c] + 12'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Quad output
  // ------------------------------------------------------------------------
  // After its start ordered set, a link command sends the head of the
  // command queue, which is popped with it, and a header reads its quads
  // from the retry slot that its commit has just written. The next item is
  // chosen in the cycle that offers the last quad of the current one, so no
  // idle quad falls between them.
  typedef enum logic [1:0] {
    ITEM_COMMAND,
    ITEM_LRTY,
    ITEM_HEADER
  } item_t;

  item_t       item_kind;
  logic [2:0]  item_step;
  logic [2:0]  item_last;
  logic [3:0]  item_sequence;
  logic        item_replica;
  logic [15:0] item_length;
  logic [31:0] item_quad;
  logic [14:0] remaining;
  logic        payload_item;
  logic        payload_ended;
  logic        payload_broken;
  logic        discard;
  logic [31:0] payload_crc;
  logic        crc_pending;
  logic [31:0] crc_folded;
  logic        payload_take;
  logic        payload_available;
  logic [1:0]  payload_tag;
  logic [14:0] staged_quads;
  logic [15:0] staged_length;

  assign item_length = item_header[63:48];

  always_comb begin
    case (item_step)
      3'd1:    item_quad = item_header[31:0];
      3'd2:    item_quad = item_header[63:32];
      3'd3:    item_quad = item_header[95:64];
      3'd4:    item_quad = link_control_word(item_header[111:96], item_sequence);
      3'd5:    item_quad = item_replica ? {item_length, item_length} : OS_DPPSTART;
      default: item_quad = OS_DPPSTART;
    endcase

    if (item_kind == ITEM_COMMAND) begin
      item_quad = {command_word, command_word};
    end else if (item_kind == ITEM_LRTY) begin
      item_quad = {LRTY_WORD, LRTY_WORD};
    end
  end

  assign command_pop = advance && phase == PHASE_HEADER && item_active && item_kind == ITEM_COMMAND;

  // Each payload quad enters the CRC-32 in the cycle after it is loaded into
  // txq_data, which keeps the payload queue read off the CRC path. The CRC
  // quad folds in a last quad that is still pending.
  assign crc_folded = crc_pending ? crc32_step(payload_crc, txq_data) : payload_crc;

  always_ff @(posedge clk_d2) begin
    if (clear) begin
      crc_pending <= 1'b0;
    end else begin
      crc_pending <= payload_take;
    end
  end

  assign staged_length     = staged_word1[31:16];
  assign staged_quads      = 15'((17'(staged_length) + 17'd3) >> 2);
  assign payload_available = payload_count != 3'd0;
  assign payload_tag       = payload_head[33:32];
  assign payload_take      = advance && phase == PHASE_DATA && !payload_ended && payload_available;
  assign payload_pop       = payload_take || (discard && payload_available);

  always_ff @(posedge clk_d2) begin
    if (clear) begin
      txq_valid      <= 1'b0;
      item_active    <= 1'b0;
      phase          <= PHASE_HEADER;
      payload_item   <= 1'b0;
      payload_ended  <= 1'b0;
      payload_broken <= 1'b0;
      discard        <= 1'b0;
    end else begin
      payload_crc <= crc_folded;

      // Discard of the rest of a broken payload
      if (discard && payload_available && payload_tag[1]) begin
        discard <= 1'b0;
      end

      if (advance) begin
        case (phase)

          // Link commands and headers
          PHASE_HEADER: begin
            if (item_active) begin
              txq_valid <= 1'b1;
              txq_data  <= item_quad;
              item_step <= item_step + 3'd1;
              if (item_step == item_last) begin
                item_active <= 1'b0;
                if (payload_item && remaining != 15'd0) begin
                  phase <= PHASE_DATA;
                end else if (payload_item) begin
                  phase <= PHASE_CHECK;
                end
              end
            end else if (command_take || lrty_take) begin
              txq_valid    <= 1'b1;
              txq_data     <= OS_LCSTART;
              item_active  <= 1'b1;
              item_kind    <= ITEM_LRTY;
              item_step    <= 3'd1;
              item_last    <= 3'd1;
              payload_item <= 1'b0;
              if (command_take) begin
                item_kind <= ITEM_COMMAND;
              end
            end else if (resend_take) begin
              txq_valid     <= 1'b1;
              txq_data      <= OS_HPSTART;
              item_active   <= 1'b1;
              item_kind     <= ITEM_HEADER;
              item_slot     <= resend_slot;
              item_sequence <= resend_sequence;
              item_step     <= 3'd1;
              item_last     <= 3'd4;
              payload_item  <= 1'b0;
            end else if (commit_new) begin
              txq_valid      <= 1'b1;
              txq_data       <= new_dphstart ? OS_DPHSTART : OS_HPSTART;
              item_active    <= 1'b1;
              item_kind      <= ITEM_HEADER;
              item_slot      <= sequence_number[2:0];
              item_sequence  <= sequence_number;
              item_replica   <= new_dphstart;
              item_step      <= 3'd1;
              if (!staged_data) begin
                item_last <= 3'd4;
              end else if (gen2) begin
                item_last <= 3'd6;
              end else begin
                item_last <= 3'd5;
              end
              payload_item   <= staged_data;
              remaining      <= staged_quads;
              payload_ended  <= staged_short;
              payload_broken <= staged_aborted || (staged_short && staged_quads != 15'd0);
              payload_crc    <= 32'hFFFF_FFFF;
            end else begin
              txq_valid <= 1'b0;
            end
          end

          // Payload quads, padded with zeros when the payload ends early
          PHASE_DATA: begin
            txq_valid <= 1'b1;
            if (payload_take) begin
              txq_data <= payload_head[31:0];
              if (payload_tag[1]) begin
                payload_ended <= 1'b1;
                if (payload_tag == TAG_ABORT || remaining != 15'd1) begin
                  payload_broken <= 1'b1;
                end
              end else if (remaining == 15'd1) begin
                payload_ended  <= 1'b1;
                payload_broken <= 1'b1;
                discard        <= 1'b1;
              end
            end else begin
              txq_data <= 32'd0;
              if (!payload_ended) begin
                payload_ended  <= 1'b1;
                payload_broken <= 1'b1;
                discard        <= 1'b1;
              end
            end
            remaining <= remaining - 15'd1;
            if (remaining == 15'd1) begin
              phase <= PHASE_CHECK;
            end
          end

          PHASE_CHECK: begin
            txq_valid <= 1'b1;
            txq_data  <= ~crc_folded;
            phase     <= PHASE_END;
          end

          default: begin
            txq_valid    <= 1'b1;
            txq_data     <= payload_broken ? OS_DPPABORT : OS_DPPEND;
            phase        <= PHASE_HEADER;
            payload_item <= 1'b0;
          end

        endcase
      end
    end
  end

endmodule
