// ==========================================================================
// hub_tagging.sv : packet class, weight and destination
// ==========================================================================

module hub_tagging
  import hub_pkg::*;
(
  input  logic        clk_d2,
  input  logic        rst_d2,
  input  logic        upstream,
  input  logic [2:0]  cfg_hub_depth,
  input  logic        gen2,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] dw0,
  input  logic [31:0] dw1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        tag_capture,
  output logic        packet_header_only,
  output logic        packet_data,
  output logic        packet_periodic,
  output logic        packet_class,
  output logic [3:0]  tag
);

  // --------------------------------------------------------------------------
  // Type and class
  // --------------------------------------------------------------------------
  logic [4:0] packet_type;

  assign packet_type        = dw0[4:0];
  assign packet_header_only = packet_type == TYPE_TP | packet_type == TYPE_ITP;
  assign packet_data        = packet_type == TYPE_DP;

  // Isochronous (1) and interrupt (3) transfers are periodic
  assign packet_periodic = dw1[5];

  // Type 2 holds asynchronous data packets, and Gen 1 has one class
  assign packet_class = gen2 & packet_data & ~packet_periodic;

  // --------------------------------------------------------------------------
  // Destination on the upstream-facing port
  // --------------------------------------------------------------------------
  logic [2:0] hub_depth;
  logic [3:0] route_nibble;
  logic       route_valid;
  logic [3:0] destination;

  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      hub_depth <= '0;
    end else begin
      hub_depth <= cfg_hub_depth;
    end
  end

  always_comb begin
    route_valid = 1'b1;
    case (hub_depth)
      3'd0:    route_nibble = dw0[8:5];
      3'd1:    route_nibble = dw0[12:9];
      3'd2:    route_nibble = dw0[16:13];
      3'd3:    route_nibble = dw0[20:17];
      3'd4:    route_nibble = dw0[24:21];
      default: begin
        route_nibble = 4'd0;
        route_valid  = 1'b0;
      end
    endcase
  end

  // The mailbox holds at most 64 bytes of payload
  logic mailbox_oversize;

  assign mailbox_oversize = packet_data & (dw1[31:16] > 16'd64) & (route_nibble == 4'd0);

  always_comb begin
    if (packet_type == TYPE_ITP) begin
      destination = 4'd15;
    end else if (!route_valid | route_nibble[3] | mailbox_oversize) begin
      destination = 4'd8;
    end else begin
      destination = route_nibble;
    end
  end

  // --------------------------------------------------------------------------
  // Tag register
  // --------------------------------------------------------------------------
  // Port 0 keeps the destination code. The other ports keep only the link
  // rate, because the weight is rebuilt from DW0 when the head is shown.
  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      tag <= '0;
    end else if (tag_capture) begin
      tag <= upstream ? destination : {3'd0, gen2};
    end
  end

endmodule
