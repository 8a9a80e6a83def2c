// ==========================================================================
// hub_scan_tb.sv : scan shift of the placed top with its partitions
// ==========================================================================
`timescale 1ns/1ps

`define SCAN_PCS(k) \
  .pcs``k``_rx_data  (64'd0), \
  .pcs``k``_rx_valid (1'b0),  \
  .pcs``k``_rx_start (1'b0),  \
  .pcs``k``_rx_type  (1'b0),  \
  .pcs``k``_tx_data  (),      \
  .pcs``k``_tx_valid (),      \
  .pcs``k``_tx_start (),      \
  .pcs``k``_tx_type  (),      \
  .pcs``k``_tx_ready (1'b1),  \
  .pcs``k``_link_up  (1'b0),  \
  .pcs``k``_gen2     (1'b1),

module hub_scan_tb;

  // ------------------------------------------------------------------------
  // Shift clock
  // ------------------------------------------------------------------------
  logic clk_core = 1'b0;

  always #5 clk_core = ~clk_core;

  // ------------------------------------------------------------------------
  // Top
  // ------------------------------------------------------------------------
  // hclk is held low, as the tester does in shift, and every other input is
  // held with the resets inactive.
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  hub dut (
    .clk_core      (clk_core),
    .hclk          (1'b0),
    .rst_n         (1'b1),
    .hresetn       (1'b1),
    .div_sync      (1'b0),
    `SCAN_PCS(0)
    `SCAN_PCS(1)
    `SCAN_PCS(2)
    `SCAN_PCS(3)
    `SCAN_PCS(4)
    `SCAN_PCS(5)
    `SCAN_PCS(6)
    `SCAN_PCS(7)
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .ahb_irq       (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shifter #(.CHAINS(8)) u_shifter (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
