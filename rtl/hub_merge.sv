// ==========================================================================
// hub_merge.sv : upstream merge of ports 1 to 7 and the mailbox
// ==========================================================================

module hub_merge
  import hub_bus_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic [23:0]     head_valid,
  input  logic [7:1]      head_stale,
  input  logic [127:16]   head_weight,
  input  logic            port0_active,
  input  logic            port0_hold,

  output logic [7:1]      grant_valid,
  output logic [1:0]      grant_queue,
  output logic            grant_drop,

  input  logic            mailbox_pending,
  output logic            mailbox_start,
  output logic            mailbox_drop,
  input  hub_beat_t       mailbox_beat,
  input  logic            mailbox_emit,

  input  hub_beat_t       west_in,
  output hub_beat_t       merge_out,
  output logic            discard
);

  localparam int QUIET_CYCLES = 9;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  // Source index 0 is the mailbox, which round robin serves after port 7
  logic [7:0]  header_waiting;
  logic [7:0]  periodic_waiting;
  logic [7:0]  async_waiting;
  logic [15:0] weight [8];
  logic        waiting_stale;
  logic        port0_active_q;

  // The weights come straight from the slices' crossing registers, because
  // only settled heads are ever granted.
  assign weight[0] = 16'd0;
  for (genvar k = 1; k < 8; k++) begin : g_weight
    assign weight[k] = head_weight[16*k +: 16];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_waiting   <= 8'd0;
      periodic_waiting <= 8'd0;
      async_waiting    <= 8'd0;
      waiting_stale    <= 1'b0;
      port0_active_q   <= 1'b0;
    end else begin
      header_waiting[0]   <= mailbox_pending;
      periodic_waiting[0] <= 1'b0;
      async_waiting[0]    <= 1'b0;
      for (int k = 1; k < 8; k++) begin
        header_waiting[k]   <= head_valid[3*k];
        periodic_waiting[k] <= head_valid[3*k+1];
        async_waiting[k]    <= head_valid[3*k+2];
      end
      waiting_stale  <= head_stale != 7'd0;
      port0_active_q <= port0_active;
    end
  end

  // --------------------------------------------------------------------------
  // Weight sum
  // --------------------------------------------------------------------------
  logic [16:0] sum_pair [4];
  logic [17:0] sum_half [2];
  logic [15:0] weight_sum;
  logic [18:0] sum_total;

  assign sum_total = 19'(sum_half[0]) + 19'(sum_half[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        sum_pair[i] <= 17'd0;
      end
      sum_half[0] <= 18'd0;
      sum_half[1] <= 18'd0;
      weight_sum  <= 16'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        sum_pair[i] <= 17'(weight[2*i]) + 17'(weight[2*i+1]);
      end
      sum_half[0] <= 18'(sum_pair[0]) + 18'(sum_pair[1]);
      sum_half[1] <= 18'(sum_pair[2]) + 18'(sum_pair[3]);
      weight_sum  <= (sum_total > 19'h0FFFF) ? 16'hFFFF : sum_total[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  logic [15:0] service [8];
  logic [7:0]  header_request;
  logic [7:0]  periodic_request;
  logic [7:0]  async_request;
  logic [7:0]  async_below;
  logic        request_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_request   <= 8'd0;
      periodic_request <= 8'd0;
      async_request    <= 8'd0;
      async_below      <= 8'd0;
      request_stale    <= 1'b0;
    end else begin
      header_request   <= header_waiting;
      periodic_request <= periodic_waiting;
      async_request    <= async_waiting;
      request_stale    <= waiting_stale;
      for (int k = 0; k < 8; k++) begin
        async_below[k] <= async_waiting[k] && (service[k] < weight[k]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin picks
  // --------------------------------------------------------------------------
  function automatic logic [3:0] pick_after(input logic [7:0] request, input logic [2:0] last);
    logic [3:0] choice;
    choice = 4'd0;
    for (int i = 8; i >= 1; i--) begin
      if (request[3'(32'(last) + i)]) begin
        choice = {1'b1, 3'(32'(last) + i)};
      end
    end
    return choice;
  endfunction

  logic [2:0] last_header;
  logic [2:0] last_periodic;
  logic [2:0] last_async;
  logic [3:0] header_pick;
  logic [3:0] periodic_pick;
  logic [3:0] async_pick;
  logic       async_clear;
  logic       pick_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pick   <= 4'd0;
      periodic_pick <= 4'd0;
      async_pick    <= 4'd0;
      async_clear   <= 1'b0;
      pick_stale    <= 1'b0;
    end else begin
      pick_stale    <= request_stale;
      header_pick   <= pick_after(header_request, last_header);
      periodic_pick <= pick_after(periodic_request, last_periodic);
      if (async_below != 8'd0) begin
        async_pick  <= pick_after(async_below, last_async);
        async_clear <= 1'b0;
      end else begin
        async_pick  <= pick_after(async_request, last_async);
        async_clear <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------
  logic       decision_valid;
  logic [2:0] decision_source;
  logic [1:0] decision_queue;
  logic       decision_clear;
  logic       decision_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid  <= 1'b0;
      decision_source <= 3'd0;
      decision_queue  <= QUEUE_HEADER;
      decision_clear  <= 1'b0;
      decision_stale  <= 1'b0;
    end else begin
      decision_valid <= header_pick[3] || periodic_pick[3] || async_pick[3];
      decision_stale <= pick_stale;
      decision_clear <= 1'b0;
      if (header_pick[3]) begin
        decision_source <= header_pick[2:0];
        decision_queue  <= QUEUE_HEADER;
      end else if (periodic_pick[3]) begin
        decision_source <= periodic_pick[2:0];
        decision_queue  <= QUEUE_PERIODIC;
      end else begin
        decision_source <= async_pick[2:0];
        decision_queue  <= QUEUE_ASYNC;
        decision_clear  <= async_clear;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------
  // A decision is used only once it has been made from heads seen after the
  // previous grant, which takes QUIET_CYCLES through the slice and this
  // pipeline. It is also set aside while it rests on heads that a slice hid
  // during a header readout, because a short packet can end before the next
  // head of its port reaches the decision. No grant is issued while port 0
  // holds, because the header beats of a granted packet do not wait for the
  // hold.
  logic        in_flight;
  logic [3:0]  quiet;
  logic        issue;
  logic        from_mailbox;
  logic [15:0] packet_weight;
  hub_beat_t   merge_in;

  assign issue = decision_valid && !decision_stale && !in_flight && quiet == 4'(QUIET_CYCLES) && !port0_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight     <= 1'b0;
      quiet         <= 4'd0;
      from_mailbox  <= 1'b0;
      packet_weight <= 16'd0;
      grant_valid   <= 7'd0;
      grant_queue   <= QUEUE_HEADER;
      grant_drop    <= 1'b0;
      mailbox_start <= 1'b0;
      mailbox_drop  <= 1'b0;
      discard       <= 1'b0;
      last_header   <= 3'd0;
      last_periodic <= 3'd0;
      last_async    <= 3'd0;
      for (int k = 0; k < 8; k++) begin
        service[k] <= 16'd0;
      end
    end else begin
      grant_valid   <= 7'd0;
      mailbox_start <= 1'b0;
      discard       <= 1'b0;

      if (issue) begin
        quiet <= 4'd0;
      end else if (quiet != 4'(QUIET_CYCLES)) begin
        quiet <= quiet + 4'd1;
      end

      if (issue) begin
        in_flight     <= port0_active_q || decision_source != 3'd0;
        from_mailbox  <= (decision_source == 3'd0);
        packet_weight <= weight_sum;
        grant_queue   <= decision_queue;
        grant_drop    <= !port0_active_q;
        discard       <= !port0_active_q;
        if (decision_source == 3'd0) begin
          mailbox_start <= 1'b1;
          mailbox_drop  <= !port0_active_q;
        end else begin
          grant_valid[decision_source] <= 1'b1;
        end

        case (decision_queue)
          QUEUE_HEADER:   last_header   <= decision_source;
          QUEUE_PERIODIC: last_periodic <= decision_source;
          default: begin
            last_async <= decision_source;
            for (int k = 0; k < 8; k++) begin
              if (3'(k) == decision_source) begin
                service[k] <= decision_clear ? 16'd1 : service[k] + 16'd1;
              end else if (decision_clear) begin
                service[k] <= 16'd0;
              end
            end
          end
        endcase
      end else if (in_flight && merge_in.last) begin
        in_flight <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Merged stream and weight field
  // --------------------------------------------------------------------------
  assign merge_in = from_mailbox ? (mailbox_emit ? mailbox_beat : BEAT_IDLE) : west_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_out <= BEAT_IDLE;
    end else begin
      merge_out      <= merge_in;
      merge_out.mask <= 8'h01;
      if (merge_in.first && merge_in.data[4:0] == hub_pkg::TYPE_DP) begin
        merge_out.data[20:5] <= packet_weight;
      end
    end
  end

endmodule
