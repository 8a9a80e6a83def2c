// ==========================================================================
// hub_rx_payload.sv : payload CRC-32 check and quads to the top
// ==========================================================================

module hub_rx_payload
  import hub_pkg::*;
(
  input  logic        clk_d2,
  input  logic        rst_d2,
  input  logic        link_active,

  input  logic [31:0] quad,
  input  logic        payload_start,
  input  logic        payload_hunt,
  input  logic        payload_empty,
  input  logic        data_quad,
  input  logic        data_first,
  input  logic        crc_quad,
  input  logic        payload_end,
  input  logic        payload_end_good,
  input  logic        payload_forward,
  input  logic        payload_ring,

  output logic        rx_pl_valid,
  output logic [31:0] rx_pl_data,
  output logic        rx_pl_ring,
  output logic        rx_pl_first,
  output logic        rx_pl_end,
  output logic        rx_pl_good,
  output logic        payload_done,
  output logic        payload_good
);

  // --------------------------------------------------------------------------
  // Payload state and CRC-32
  // --------------------------------------------------------------------------
  logic        sending;
  logic        ring;
  logic [31:0] crc32_state;
  logic        crc32_good;
  logic        sending_start;

  assign sending_start = payload_start & payload_forward & ~payload_hunt;

  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      sending     <= 1'b0;
      ring        <= 1'b0;
      crc32_state <= '1;
      crc32_good  <= 1'b0;
    end else begin
      if (~link_active | payload_end) begin
        sending <= 1'b0;
      end else if (payload_start) begin
        sending <= sending_start;
        ring    <= payload_ring;
      end

      if (payload_start) begin
        crc32_state <= '1;
      end else if (data_quad) begin
        crc32_state <= crc32_step(crc32_state, quad);
      end

      if (crc_quad) begin
        crc32_good <= ~crc32_state == quad;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Quad stage
  // --------------------------------------------------------------------------
  // The quads trail the framing by two cycles, so that the end, decided one
  // cycle after the CRC quad, leaves one cycle after the last data quad.
  logic        stage_valid;
  logic [31:0] stage_data;
  logic        stage_first;

  always_ff @(posedge clk_d2) begin
    if (rst_d2 | ~link_active) begin
      stage_valid <= 1'b0;
      stage_data  <= '0;
      stage_first <= 1'b0;
    end else begin
      stage_valid <= sending & data_quad;
      stage_data  <= quad;
      stage_first <= (sending & data_quad & data_first) | (sending_start & payload_empty);
    end
  end

  // --------------------------------------------------------------------------
  // Outputs to the top
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      rx_pl_valid  <= 1'b0;
      rx_pl_data   <= '0;
      rx_pl_ring   <= 1'b0;
      rx_pl_first  <= 1'b0;
      rx_pl_end    <= 1'b0;
      rx_pl_good   <= 1'b0;
      payload_done <= 1'b0;
      payload_good <= 1'b0;
    end else begin
      rx_pl_valid  <= stage_valid & link_active;
      rx_pl_data   <= stage_data;
      rx_pl_ring   <= ring;
      rx_pl_first  <= stage_first & link_active;
      rx_pl_end    <= sending & (payload_end | ~link_active);
      rx_pl_good   <= sending & payload_end & payload_end_good & crc32_good & link_active;
      payload_done <= payload_end | (sending & ~link_active);
      payload_good <= sending & payload_end & payload_end_good & crc32_good & link_active;
    end
  end

endmodule
