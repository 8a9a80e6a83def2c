// ==========================================================================
// hub_port_scan_tb.sv : scan shift of the placed port partition
// ==========================================================================
`timescale 1ns/1ps

module hub_port_scan_tb;

  // ------------------------------------------------------------------------
  // Shift clock
  // ------------------------------------------------------------------------
  logic clk_core = 1'b0;

  always #5 clk_core = ~clk_core;

  // ------------------------------------------------------------------------
  // Partition
  // ------------------------------------------------------------------------
  // The divided clocks return to their inputs as at the top, and every
  // other input is held with the resets inactive.
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  wire        clk_d2;
  wire        clk_d4;

  hub_port dut (
    .clk_core         (clk_core),
    .rst_n            (1'b1),
    .div_sync         (1'b0),
    .upstream         (1'b0),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .clk_d2_out       (clk_d2),
    .clk_d4_out       (clk_d4),
    .clk_d2           (clk_d2),
    .clk_d4           (clk_d4),
    .cfg_port_reset   (1'b0),
    .cfg_hub_depth    (3'd0),
    .cfg_stat_clear   (1'b0),
    .stat_errors      (),
    .stat_link_up     (),
    .stat_gen2        (),
    .stat_in_reset    (),
    .stat_phase_error (),
    .clk_phase        (),
    .pcs_rx_data      (64'd0),
    .pcs_rx_valid     (1'b0),
    .pcs_rx_start     (1'b0),
    .pcs_rx_type      (1'b0),
    .pcs_tx_data      (),
    .pcs_tx_valid     (),
    .pcs_tx_start     (),
    .pcs_tx_type      (),
    .pcs_tx_ready     (1'b1),
    .pcs_link_up      (1'b0),
    .pcs_gen2         (1'b1),
    .rx_pl_valid      (),
    .rx_pl_data       (),
    .rx_pl_ring       (),
    .rx_pl_first      (),
    .rx_pl_end        (),
    .rx_pl_good       (),
    .rx_head_valid    (),
    .rx_head_weight   (),
    .rx_head_dest     (),
    .rx_hd_valid      (),
    .rx_hd_data       (),
    .rx_hd_last       (),
    .rx_hold          (),
    .tx_grant         (1'b0),
    .tx_grant_queue   (2'd0),
    .tx_grant_drop    (1'b0),
    .tx_fwd_valid     (2'd0),
    .tx_fwd_data      (64'd0),
    .tx_fwd_first     (1'b0),
    .tx_fwd_last      (1'b0),
    .tx_fwd_abort     (1'b0),
    .tx_free_valid    (1'b0),
    .tx_free_ring     (1'b0),
    .tx_free_words    (8'd0)
  );

  scan_shifter #(.CHAINS(4)) u_shifter (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
