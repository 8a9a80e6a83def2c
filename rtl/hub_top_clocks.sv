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

  // hresetn is an HCLK input, timed like the other AHB-Lite inputs, and the
  // slave takes it as a synchronous reset.
  assign ahb_rst_n = hresetn;

  // The CLK_CORE half of the register handshake resets with the slave. Its
  // synchroniser is cleared from an HCLK register, so that the crossing
  // starts at a flop and not at the pin's 2.5 ns input delay.
  logic hresetn_q;

  always_ff @(posedge hclk_root) begin
    hresetn_q <= hresetn;
  end

  hub_reset_sync u_ahb_core_reset (
    .clk       (clk_core),
    .rst_in_n  (hresetn_q),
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
