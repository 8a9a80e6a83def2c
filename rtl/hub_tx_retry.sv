// ==========================================================================
// hub_tx_retry.sv : retry header store and sequence numbers
// ==========================================================================

module hub_tx_retry (
  input  logic         clk,
  input  logic         clear,
  input  logic         scan_mode,
  input  logic         gen2,
  input  logic         commit_valid,
  input  logic         commit_type2,
  input  logic [111:0] commit_header,
  output logic [3:0]   next_sequence,
  output logic [1:0]   room,
  output logic [1:0]   holding,
  output logic         retired_any,
  input  logic         acknowledge_valid,
  input  logic [3:0]   acknowledge_sequence,
  input  logic         retry_start,
  input  logic         resend_take,
  output logic         resend_valid,
  output logic [2:0]   resend_slot,
  output logic [3:0]   resend_sequence,
  input  logic [2:0]   read_slot,
  output logic [111:0] read_header
);

  // ------------------------------------------------------------------------
  // Held headers
  // ------------------------------------------------------------------------
  // Held headers carry consecutive sequence numbers from oldest_sequence,
  // and at most four of each class are held, so the low three bits of the
  // number select a unique slot at either rate. A slot keeps DW0 to DW2,
  // the CRC-16 and the class, because the rest of the link control word
  // follows from the number.
  logic [111:0] slots [8];
  logic [7:0]   slot_type2;
  logic [3:0]   oldest_sequence;
  logic [3:0]   sequence_mask;
  logic [3:0]   held;

  assign sequence_mask = gen2 ? 4'hF : 4'h7;
  assign held          = (next_sequence - oldest_sequence) & sequence_mask;

  // One clock gate per slot
  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic         slot_clock;
    logic [111:0] stored;
    logic         stored_type2;

    hub_clock_gate u_gate (
      .clk         (clk),
      .enable      (commit_valid & next_sequence[2:0] == 3'(i)),
      .test_enable (scan_mode),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored       <= commit_header;
      stored_type2 <= commit_type2;
    end

    assign slots[i]      = stored;
    assign slot_type2[i] = stored_type2;
  end

  // A slot outside the held range keeps the class of an old header, so
  // only the held slots are counted. Both counts come from registers alone
  // to keep them off the late commit strobe.
  logic [7:0] slot_held;
  logic [3:0] held_type1;
  logic [3:0] held_type2;

  always_comb begin
    held_type1 = 4'd0;
    held_type2 = 4'd0;
    for (int i = 0; i < 8; i++) begin
      slot_held[i] = {1'b0, 3'(3'(i) - oldest_sequence[2:0])} < held;
      held_type1   = held_type1 + {3'd0, slot_held[i] & ~slot_type2[i]};
      held_type2   = held_type2 + {3'd0, slot_held[i] & slot_type2[i]};
    end
  end

  assign room[0]    = held_type1 < 4'd4;
  assign room[1]    = held_type2 < 4'd4;
  assign holding[0] = held_type1 != 4'd0;
  assign holding[1] = held_type2 != 4'd0;

  assign read_header = slots[read_slot];

  // ------------------------------------------------------------------------
  // Acknowledge
  // ------------------------------------------------------------------------
  // LGOOD_n retires every held header up to and including number n, oldest
  // first. A number outside the held range is ignored.
  logic [3:0] distance;
  logic [3:0] retired;
  logic       acknowledge_hit;
  logic [3:0] oldest_next;
  logic [3:0] held_after;
  logic [3:0] next_sequence_next;

  assign distance        = (acknowledge_sequence - oldest_sequence) & sequence_mask;
  assign retired         = distance + 4'd1;
  assign acknowledge_hit = acknowledge_valid && distance < held;
  assign oldest_next     = acknowledge_hit ? (acknowledge_sequence + 4'd1) & sequence_mask : oldest_sequence;
  assign retired_any     = acknowledge_hit;
  assign held_after      = (next_sequence - oldest_next) & sequence_mask;

  // ------------------------------------------------------------------------
  // Resend progress
  // ------------------------------------------------------------------------
  // current counts the held headers, from the oldest, that need no resend.
  // The resend flag, slot and number are registered from the next state, so
  // they are exact in every cycle. Each is chosen among terms of the
  // registered state, because the commit and resend strobes come late.
  logic       step;
  logic       overtaken;
  logic [3:0] current;
  logic [3:0] current_next;
  logic [3:0] current_kept;
  logic [3:0] resend_base;
  logic [3:0] resend_next;
  logic       resend_valid_next;

  assign step      = commit_valid || resend_take;
  assign overtaken = acknowledge_hit && current <= distance;

  assign current_kept = acknowledge_hit ? current - retired : current;
  assign resend_base  = overtaken ? oldest_next : oldest_sequence + current;

  always_comb begin
    if (retry_start) begin
      current_next      = 4'd0;
      resend_next       = oldest_next;
      resend_valid_next = held_after != 4'd0 || commit_valid;
    end else if (overtaken) begin
      current_next      = {3'd0, step};
      resend_next       = (resend_base + {3'd0, step}) & sequence_mask;
      resend_valid_next = resend_take ? retired + 4'd1 < held : retired < held;
    end else begin
      current_next      = current_kept + {3'd0, step};
      resend_next       = (resend_base + {3'd0, step}) & sequence_mask;
      resend_valid_next = resend_take ? current + 4'd1 < held : current < held;
    end
  end

  assign next_sequence_next = commit_valid ? (next_sequence + 4'd1) & sequence_mask : next_sequence;

  always_ff @(posedge clk) begin
    if (clear) begin
      next_sequence   <= 4'd0;
      oldest_sequence <= 4'd0;
      current         <= 4'd0;
      resend_valid    <= 1'b0;
      resend_slot     <= 3'd0;
      resend_sequence <= 4'd0;
    end else begin
      next_sequence   <= next_sequence_next;
      oldest_sequence <= oldest_next;
      current         <= current_next;
      resend_valid    <= resend_valid_next;
      resend_slot     <= resend_next[2:0];
      resend_sequence <= resend_next;
    end
  end

endmodule
