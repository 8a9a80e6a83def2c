// ==========================================================================
// hub_tx_retry.sv : retry header store and sequence numbers
// ==========================================================================

module hub_tx_retry (
  input  logic         clk,
  input  logic         clear,
  input  logic         gen2,
  input  logic         commit_valid,
  input  logic [127:0] commit_header,
  output logic [3:0]   next_sequence,
  output logic         room,
  input  logic         acknowledge_valid,
  input  logic [3:0]   acknowledge_sequence,
  input  logic         retry_start,
  input  logic         resend_take,
  output logic         resend_valid,
  output logic [127:0] resend_header
);

  // ------------------------------------------------------------------------
  // Held headers
  // ------------------------------------------------------------------------
  // Held headers carry consecutive sequence numbers from oldest_sequence,
  // and at most eight are held, so the low three bits of the number select
  // a unique slot at either rate.
  logic [127:0] slots [8];
  logic [3:0]   oldest_sequence;
  logic [3:0]   sequence_mask;
  logic [3:0]   held;
  logic [3:0]   limit;

  assign sequence_mask = gen2 ? 4'hF : 4'h7;
  assign held          = (next_sequence - oldest_sequence) & sequence_mask;
  assign limit         = gen2 ? 4'd8 : 4'd4;
  assign room          = held < limit;

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      slots[next_sequence[2:0]] <= commit_header;
    end
  end

  // ------------------------------------------------------------------------
  // Acknowledge
  // ------------------------------------------------------------------------
  // LGOOD_n retires every held header up to and including number n, oldest
  // first. A number outside the held range is ignored.
  logic [3:0] distance;
  logic       acknowledge_hit;
  logic [3:0] retired;
  logic [3:0] oldest_next;

  assign distance        = (acknowledge_sequence - oldest_sequence) & sequence_mask;
  assign acknowledge_hit = acknowledge_valid && distance < held;
  assign retired         = acknowledge_hit ? distance + 4'd1 : 4'd0;
  assign oldest_next     = acknowledge_hit ? (acknowledge_sequence + 4'd1) & sequence_mask : oldest_sequence;

  // ------------------------------------------------------------------------
  // Resend progress
  // ------------------------------------------------------------------------
  // current counts the held headers, from the oldest, that need no resend.
  logic [3:0] current;
  logic [3:0] current_next;
  logic [2:0] resend_index;

  always_comb begin
    current_next = (current > retired) ? current - retired : 4'd0;
    if (commit_valid || resend_take) begin
      current_next = current_next + 4'd1;
    end
    if (retry_start) begin
      current_next = 4'd0;
    end
  end

  assign resend_valid = current < held;

  always_ff @(posedge clk) begin
    if (clear) begin
      next_sequence   <= 4'd0;
      oldest_sequence <= 4'd0;
      current         <= 4'd0;
      resend_index    <= 3'd0;
    end else begin
      if (commit_valid) begin
        next_sequence <= (next_sequence + 4'd1) & sequence_mask;
      end
      oldest_sequence <= oldest_next;
      current         <= current_next;
      resend_index    <= oldest_next[2:0] + current_next[2:0];
    end
  end

  assign resend_header = slots[resend_index];

endmodule
