// ==========================================================================
// hub_rx_gearbox.sv : receive blocks to quads, link status
// ==========================================================================

module hub_rx_gearbox (
  input  logic        clk_d4,
  input  logic        rst_d4,
  input  logic        clk_d2,
  input  logic        rst_d2,
  input  logic [63:0] pcs_rx_data,
  input  logic        pcs_rx_valid,
  input  logic        pcs_rx_type,
  input  logic        pcs_link_up,
  input  logic        pcs_gen2,
  output logic [31:0] quad,
  output logic        quad_valid,
  output logic        link_active,
  output logic        gen2
);

  // --------------------------------------------------------------------------
  // PCS input registers
  // --------------------------------------------------------------------------
  logic [63:0] block_data;
  logic        block_valid;
  logic        link_up_d4;
  logic        gen2_d4;
  logic        block_toggle;

  always_ff @(posedge clk_d4) begin
    if (rst_d4) begin
      block_data   <= '0;
      block_valid  <= 1'b0;
      link_up_d4   <= 1'b0;
      gen2_d4      <= 1'b0;
      block_toggle <= 1'b0;
    end else begin
      block_data   <= pcs_rx_data;
      block_valid  <= pcs_rx_valid & pcs_rx_type;
      link_up_d4   <= pcs_link_up;
      gen2_d4      <= pcs_gen2;
      block_toggle <= ~block_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Half select
  // --------------------------------------------------------------------------
  // The CLK_D2 copy of the toggle lags by one CLK_D2 cycle, so the two differ
  // exactly in the first CLK_D2 cycle of each CLK_D4 period.
  logic toggle_seen;
  logic first_half;

  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= block_toggle;
    end
  end

  assign first_half = block_toggle ^ toggle_seen;

  // Invalid and ordered-set blocks carry no quad
  assign quad       = first_half ? block_data[31:0] : block_data[63:32];
  assign quad_valid = block_valid;

  // --------------------------------------------------------------------------
  // Link status
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      link_active <= 1'b0;
      gen2        <= 1'b0;
    end else begin
      link_active <= link_up_d4;
      gen2        <= gen2_d4;
    end
  end

endmodule
