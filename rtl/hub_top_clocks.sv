// ==========================================================================
// hub_top_clocks.sv : top clock root, reset synchronisers, divider sync
// ==========================================================================

module hub_top_clocks (
  input  logic clk_core,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic div_sync,
  input  logic scan_mode,
  output logic hclk_root,
  output logic core_rst_n,
  output logic ahb_rst_n,
  output logic ahb_core_rst_n,
  output logic div_sync_q
);

  // --------------------------------------------------------------------------
  // HCLK root
  // --------------------------------------------------------------------------
  hub_clock_mux u_hclk_mux (
    .clk_functional (hclk),
    .clk_test       (clk_core),
    .select_test    (scan_mode),
    .clk_out        (hclk_root)
  );

  // --------------------------------------------------------------------------
  // Reset synchronisers
  // --------------------------------------------------------------------------
  hub_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  // AHB-Lite releases HRESETn on an HCLK edge, so the slave takes it as a
  // synchronous reset; a synchroniser here would drop the first transfer.
  assign ahb_rst_n = hresetn;

  // The CLK_CORE half of the register handshake resets with the slave
  hub_reset_sync u_ahb_core_reset (
    .clk       (clk_core),
    .rst_in_n  (hresetn),
    .rst_out_n (ahb_core_rst_n)
  );

  // --------------------------------------------------------------------------
  // Divider sync register
  // --------------------------------------------------------------------------
  // No reset, because the pulse must reach the partitions while rst_n is low
  always_ff @(posedge clk_core) begin
    div_sync_q <= div_sync;
  end

endmodule
