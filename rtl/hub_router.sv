// ==========================================================================
// hub_router.sv : downstream routing of port 0's queue heads
// ==========================================================================

module hub_router
  import hub_bus_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [2:0]  head_valid,
  input  logic [11:0] head_dest,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  port_active,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        mailbox_full,
  input  logic [7:0]  hold,

  output hub_grant_t  grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  hub_beat_t   east_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        discard
);

  localparam int QUIET_CYCLES = 8;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic [2:0]  head_valid_q;
  logic [11:0] head_dest_q;
  logic [7:0]  active_q;
  logic        mailbox_full_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q   <= 3'b000;
      head_dest_q    <= 12'd0;
      active_q       <= 8'd0;
      mailbox_full_q <= 1'b0;
    end else begin
      head_valid_q   <= head_valid;
      head_dest_q    <= head_dest;
      active_q       <= {port_active[7:1], 1'b0};
      mailbox_full_q <= mailbox_full;
    end
  end

  // --------------------------------------------------------------------------
  // Queue and destination
  // --------------------------------------------------------------------------
  logic [1:0] queue;
  logic [3:0] dest;
  logic [7:0] dest_mask;
  logic       dest_drop;
  logic       dest_limit;
  logic       mailbox_taken;

  // The decision for the next grant is formed while the current packet's
  // last beats pass, before the registered full flag can show a delivery
  // to the mailbox. The flag itself and a last beat for the hub on the
  // east bus count as full too.
  assign mailbox_taken = mailbox_full_q || mailbox_full
                      || (east_in.mask[0] && east_in.last && !east_in.cancel);

  always_comb begin
    if (head_valid_q[0]) begin
      queue = QUEUE_HEADER;
      dest  = head_dest_q[3:0];
    end else if (head_valid_q[1]) begin
      queue = QUEUE_PERIODIC;
      dest  = head_dest_q[7:4];
    end else begin
      queue = QUEUE_ASYNC;
      dest  = head_dest_q[11:8];
    end

    dest_mask  = 8'd0;
    dest_limit = 1'b0;
    if (dest == DEST_HUB) begin
      dest_mask  = 8'h01;
      dest_limit = 1'b1;
      dest_drop  = mailbox_taken;
    end else if (dest == DEST_ITP) begin
      dest_mask = active_q;
      dest_drop = (active_q == 8'd0);
    end else if (dest[3] == 1'b0) begin
      dest_mask[dest[2:0]] = active_q[dest[2:0]];
      dest_drop            = !active_q[dest[2:0]];
    end else begin
      dest_drop = 1'b1;
    end
  end

  hub_grant_t decision;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision <= GRANT_IDLE;
    end else begin
      decision.valid <= (head_valid_q != 3'b000);
      decision.queue_id <= queue;
      decision.drop  <= dest_drop;
      decision.limit <= dest_limit;
      decision.mask  <= dest_drop ? 8'd0 : dest_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------
  logic       in_flight;
  logic [3:0] quiet;
  logic       issue;

  // No grant while a destination holds, as header beats pass a hold
  assign issue = decision.valid && !in_flight && quiet == 4'(QUIET_CYCLES) && (hold & decision.mask) == 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      quiet     <= 4'd0;
      grant     <= GRANT_IDLE;
      discard   <= 1'b0;
    end else begin
      grant       <= decision;
      grant.valid <= issue;
      discard     <= east_in.last && east_in.cancel && east_in.valid == 2'b00;

      if (issue) begin
        quiet <= 4'd0;
      end else if (quiet != 4'(QUIET_CYCLES)) begin
        quiet <= quiet + 4'd1;
      end

      if (issue) begin
        in_flight <= 1'b1;
      end else if (east_in.last) begin
        in_flight <= 1'b0;
      end
    end
  end

endmodule
