// ==========================================================================
// hub_link_partner.sv : link partner model on one PCS interface
// ==========================================================================
`timescale 1ns/1ps

module hub_link_partner (
  input  logic        clk_core,
  input  logic        d4_next,
  input  logic [3:0]  port_number,
  output logic [63:0] pcs_rx_data,
  output logic        pcs_rx_valid,
  output logic        pcs_rx_start,
  output logic        pcs_rx_type,
  input  logic [63:0] pcs_tx_data,
  input  logic        pcs_tx_valid,
  input  logic        pcs_tx_start,
  input  logic        pcs_tx_type,
  output logic        pcs_tx_ready,
  output logic        pcs_link_up,
  output logic        pcs_gen2,
  input  logic        pcs_recovery
);

  import hub_link_pkg::*;

  link_engine engine;

  initial begin
    pcs_rx_data  = '0;
    pcs_rx_valid = 0;
    pcs_rx_start = 0;
    pcs_rx_type  = 0;
    pcs_tx_ready = 0;
    pcs_link_up  = 0;
    pcs_gen2     = 1;
    #0.01;
    engine = new(int'(port_number));
  end

  // Sampled on the falling edge before each CLK_D4 rising edge
  always @(negedge clk_core)
    if (d4_next && engine != null) begin
      engine.pcs_tx_data  = pcs_tx_data;
      engine.pcs_tx_valid = pcs_tx_valid;
      engine.pcs_tx_start = pcs_tx_start;
      engine.pcs_tx_type  = pcs_tx_type;
      engine.pcs_recovery = pcs_recovery;
      engine.step();
      pcs_rx_data  = engine.pcs_rx_data;
      pcs_rx_valid = engine.pcs_rx_valid;
      pcs_rx_start = engine.pcs_rx_start;
      pcs_rx_type  = engine.pcs_rx_type;
      pcs_tx_ready = engine.pcs_tx_ready;
      pcs_link_up  = engine.pcs_link_up;
      pcs_gen2     = engine.pcs_gen2;
    end

endmodule
