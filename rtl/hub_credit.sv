// ==========================================================================
// hub_credit.sv : receive credits, ring reservations, link requests
// ==========================================================================

module hub_credit
  import hub_pkg::*;
#(
  parameter int DESCRIPTORS = 8
) (
  input  logic        clk_d2,
  input  logic        rst_d2,
  input  logic        link_active,
  input  logic        gen2,

  input  logic        take_valid,
  input  logic        take_class,
  input  logic        take_hold,
  input  logic        take_ring,
  input  logic [7:0]  take_words,
  input  logic        release_valid,
  input  logic        release_class,
  input  logic        release_ring,
  input  logic [7:0]  release_words,

  input  logic        tx_free_valid,
  input  logic        tx_free_ring,
  input  logic [7:0]  tx_free_words,

  input  logic [3:0]  header_only_count,
  input  logic [3:0]  periodic_count,
  input  logic [3:0]  async_count,

  output logic [1:0]  credit_available,

  input  logic        ack_valid,
  input  logic [10:0] ack_command,
  output logic        ack_ready,

  output logic        lcmd_req_valid,
  output logic [10:0] lcmd_req_command,
  input  logic        lcmd_req_ready
);

  localparam int HEADER_SLOTS       = 4;
  localparam int HEADER_ONLY_DEPTH  = 4;
  localparam int RING_ASYNC         = 0;
  localparam int RING_PERIODIC      = 1;

  // --------------------------------------------------------------------------
  // Release and free registers
  // --------------------------------------------------------------------------
  // A release counted one cycle late only holds resources a cycle longer,
  // which keeps the credit rule safe and cuts the counter update path.
  logic       released;
  logic       released_class;
  logic       released_ring;
  logic [7:0] released_words;
  logic       free_valid;
  logic       free_ring;
  logic [7:0] free_words;

  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      released       <= 1'b0;
      released_class <= 1'b0;
      released_ring  <= 1'b0;
      released_words <= '0;
      free_valid     <= 1'b0;
      free_ring      <= 1'b0;
      free_words     <= '0;
    end else begin
      released       <= release_valid;
      released_class <= release_class;
      released_ring  <= release_ring;
      released_words <= release_words;
      free_valid     <= tx_free_valid;
      free_ring      <= tx_free_ring;
      free_words     <= tx_free_words;
    end
  end

  // --------------------------------------------------------------------------
  // Counter changes
  // --------------------------------------------------------------------------
  // Takes and releases are summed into one change per counter a cycle before
  // they are applied. A take counted late leaves its credit outstanding a
  // cycle longer, which covers its words, so the credit rule stays safe.
  logic              taken;
  logic              taken_class;
  logic              taken_hold;
  logic signed [9:0] ring_change [2];
  logic              held_drop   [2];

  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      taken       <= 1'b0;
      taken_class <= 1'b0;
      taken_hold  <= 1'b0;
    end else begin
      taken       <= take_valid;
      taken_class <= take_class;
      taken_hold  <= take_hold;
    end
  end

  // Each element is written by a process of its own. Yosys merges an array
  // whose elements are all written together into one register named after
  // element 0, and the netlist then loses the element names.
  for (genvar r = 0; r < 2; r++) begin : g_ring
    always_ff @(posedge clk_d2) begin
      if (rst_d2) begin
        ring_change[r] <= '0;
        held_drop[r]   <= 1'b0;
      end else begin
        ring_change[r] <= (take_valid & take_hold & take_ring == r[0] ? $signed({2'd0, take_words}) : 10'sd0)
                        - (released & released_ring == r[0] ? $signed({2'd0, released_words}) : 10'sd0)
                        - (free_valid & free_ring == r[0] ? $signed({2'd0, free_words}) : 10'sd0);
        held_drop[r]   <= released & released_class == r[0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  // Held headers and reserved words survive a link drop, because the queues
  // keep their packets and a packet cut off by the drop releases its own words.
  logic [2:0] outstanding [2];
  logic [1:0] letter      [2];
  logic [2:0] held        [2];
  logic [8:0] reserved    [2];
  logic [1:0] advertised;

  // One process per element, as for the counter changes
  for (genvar c = 0; c < 2; c++) begin : g_class
    always_ff @(posedge clk_d2) begin
      if (rst_d2) begin
        outstanding[c] <= '0;
        letter[c]      <= '0;
        held[c]        <= '0;
        reserved[c]    <= '0;
      end else begin
        if (!link_active) begin
          outstanding[c] <= '0;
          letter[c]      <= '0;
        end else begin
          outstanding[c] <= outstanding[c]
                          + {2'd0, advertised[c]}
                          - {2'd0, taken & taken_class == c[0]};
          letter[c]      <= letter[c] + {1'b0, advertised[c]};
        end

        held[c] <= held[c]
                 + {2'd0, taken & taken_hold & taken_class == c[0]}
                 - {2'd0, held_drop[c]};

        reserved[c] <= 9'($signed({1'b0, reserved[c]}) + ring_change[c]);
      end
    end
  end

  assign credit_available[0] = outstanding[0] != 3'd0;
  assign credit_available[1] = outstanding[1] != 3'd0;

  // --------------------------------------------------------------------------
  // Credit rule
  // --------------------------------------------------------------------------
  // The decision is registered. Apart from an own advertisement, every event
  // leaves the resources at least as free as the counters show, so a
  // one-cycle-old decision is safe once the advertising class is masked.
  logic [3:0]  used        [2];
  logic [1:0]  slots_free;
  logic [1:0]  ring_room   [2];
  logic        header_only_room;
  logic        periodic_room;
  logic [1:0]  async_room;
  logic [1:0]  rule_met;
  logic [1:0]  advertise_ready;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      used[c]       = {1'b0, outstanding[c]} + {1'b0, held[c]};
      slots_free[c] = used[c] < 4'(HEADER_SLOTS);
      async_room[c] = 5'(async_count) + 5'(used[c]) + 5'd1 <= 5'(DESCRIPTORS);

      // Room for a maximum-size payload per outstanding credit and the new one
      for (int r = 0; r < 2; r++) begin
        ring_room[c][r] = 12'(reserved[r]) + (12'(outstanding[c]) + 12'd1) * 12'(MAX_PAYLOAD_WORDS)
                          <= 12'(RING_WORDS);
      end
    end

    // Only type 1 feeds the header-only and periodic queues
    header_only_room = 5'(header_only_count) + 5'(used[0]) + 5'd1 <= 5'(HEADER_ONLY_DEPTH);
    periodic_room    = 5'(periodic_count) + 5'(used[0]) + 5'd1 <= 5'(DESCRIPTORS);

    if (gen2) begin
      rule_met[0] = slots_free[0] & header_only_room & periodic_room & ring_room[0][RING_PERIODIC];
      rule_met[1] = slots_free[1] & async_room[1] & ring_room[1][RING_ASYNC];
    end else begin
      rule_met[0] = slots_free[0] & header_only_room & periodic_room & async_room[0]
                  & ring_room[0][RING_PERIODIC] & ring_room[0][RING_ASYNC];
      rule_met[1] = 1'b0;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      advertise_ready <= '0;
    end else begin
      advertise_ready <= rule_met & ~advertised & {2{link_active}};
    end
  end

  // --------------------------------------------------------------------------
  // Link command requests
  // --------------------------------------------------------------------------
  // Acknowledges go first, then type 1 credits, then type 2 credits
  logic       credit_offer;
  logic       credit_class;
  logic [3:0] credit_code;

  assign credit_offer = advertise_ready[0] | advertise_ready[1];
  assign credit_class = ~advertise_ready[0];
  assign credit_code  = credit_class ? LC_LCRD2 : LC_LCRD1;

  assign lcmd_req_valid   = ack_valid | credit_offer;
  assign lcmd_req_command = ack_valid ? ack_command : {credit_code, 5'd0, letter[credit_class]};
  assign ack_ready        = lcmd_req_ready;

  assign advertised[0] = lcmd_req_ready & ~ack_valid & credit_offer & ~credit_class;
  assign advertised[1] = lcmd_req_ready & ~ack_valid & credit_offer & credit_class;

endmodule
