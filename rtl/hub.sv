// ==========================================================================
// hub.sv : Lutetium-HUB top level
// ==========================================================================

module hub
  import hub_bus_pkg::*;
(
  input  logic        clk_core,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        div_sync,

  // Port 0 PCS
  input  logic [63:0] pcs0_rx_data,
  input  logic        pcs0_rx_valid,
  input  logic        pcs0_rx_start,
  input  logic        pcs0_rx_type,
  output logic [63:0] pcs0_tx_data,
  output logic        pcs0_tx_valid,
  output logic        pcs0_tx_start,
  output logic        pcs0_tx_type,
  input  logic        pcs0_tx_ready,
  input  logic        pcs0_link_up,
  input  logic        pcs0_gen2,
  output logic        pcs0_recovery,

  // Port 1 PCS
  input  logic [63:0] pcs1_rx_data,
  input  logic        pcs1_rx_valid,
  input  logic        pcs1_rx_start,
  input  logic        pcs1_rx_type,
  output logic [63:0] pcs1_tx_data,
  output logic        pcs1_tx_valid,
  output logic        pcs1_tx_start,
  output logic        pcs1_tx_type,
  input  logic        pcs1_tx_ready,
  input  logic        pcs1_link_up,
  input  logic        pcs1_gen2,
  output logic        pcs1_recovery,

  // Port 2 PCS
  input  logic [63:0] pcs2_rx_data,
  input  logic        pcs2_rx_valid,
  input  logic        pcs2_rx_start,
  input  logic        pcs2_rx_type,
  output logic [63:0] pcs2_tx_data,
  output logic        pcs2_tx_valid,
  output logic        pcs2_tx_start,
  output logic        pcs2_tx_type,
  input  logic        pcs2_tx_ready,
  input  logic        pcs2_link_up,
  input  logic        pcs2_gen2,
  output logic        pcs2_recovery,

  // Port 3 PCS
  input  logic [63:0] pcs3_rx_data,
  input  logic        pcs3_rx_valid,
  input  logic        pcs3_rx_start,
  input  logic        pcs3_rx_type,
  output logic [63:0] pcs3_tx_data,
  output logic        pcs3_tx_valid,
  output logic        pcs3_tx_start,
  output logic        pcs3_tx_type,
  input  logic        pcs3_tx_ready,
  input  logic        pcs3_link_up,
  input  logic        pcs3_gen2,
  output logic        pcs3_recovery,

  // Port 4 PCS
  input  logic [63:0] pcs4_rx_data,
  input  logic        pcs4_rx_valid,
  input  logic        pcs4_rx_start,
  input  logic        pcs4_rx_type,
  output logic [63:0] pcs4_tx_data,
  output logic        pcs4_tx_valid,
  output logic        pcs4_tx_start,
  output logic        pcs4_tx_type,
  input  logic        pcs4_tx_ready,
  input  logic        pcs4_link_up,
  input  logic        pcs4_gen2,
  output logic        pcs4_recovery,

  // Port 5 PCS
  input  logic [63:0] pcs5_rx_data,
  input  logic        pcs5_rx_valid,
  input  logic        pcs5_rx_start,
  input  logic        pcs5_rx_type,
  output logic [63:0] pcs5_tx_data,
  output logic        pcs5_tx_valid,
  output logic        pcs5_tx_start,
  output logic        pcs5_tx_type,
  input  logic        pcs5_tx_ready,
  input  logic        pcs5_link_up,
  input  logic        pcs5_gen2,
  output logic        pcs5_recovery,

  // Port 6 PCS
  input  logic [63:0] pcs6_rx_data,
  input  logic        pcs6_rx_valid,
  input  logic        pcs6_rx_start,
  input  logic        pcs6_rx_type,
  output logic [63:0] pcs6_tx_data,
  output logic        pcs6_tx_valid,
  output logic        pcs6_tx_start,
  output logic        pcs6_tx_type,
  input  logic        pcs6_tx_ready,
  input  logic        pcs6_link_up,
  input  logic        pcs6_gen2,
  output logic        pcs6_recovery,

  // Port 7 PCS
  input  logic [63:0] pcs7_rx_data,
  input  logic        pcs7_rx_valid,
  input  logic        pcs7_rx_start,
  input  logic        pcs7_rx_type,
  output logic [63:0] pcs7_tx_data,
  output logic        pcs7_tx_valid,
  output logic        pcs7_tx_start,
  output logic        pcs7_tx_type,
  input  logic        pcs7_tx_ready,
  input  logic        pcs7_link_up,
  input  logic        pcs7_gen2,
  output logic        pcs7_recovery,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  // Every access moves a whole word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic hclk_root;
  logic core_rst_n;
  logic ahb_rst_n;
  logic ahb_core_rst_n;
  logic div_sync_q;

  hub_top_clocks u_clocks (
    .clk_core       (clk_core),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .div_sync       (div_sync),
    .scan_mode      (scan_mode),
    .hclk_root      (hclk_root),
    .core_rst_n     (core_rst_n),
    .ahb_rst_n      (ahb_rst_n),
    .ahb_core_rst_n (ahb_core_rst_n),
    .div_sync_q     (div_sync_q)
  );

  // --------------------------------------------------------------------------
  // Partition buses
  // --------------------------------------------------------------------------
  logic        rx_pl_valid      [8];
  logic [31:0] rx_pl_data       [8];
  logic        rx_pl_ring       [8];
  logic        rx_pl_first      [8];
  logic        rx_pl_end        [8];
  logic        rx_pl_good       [8];
  logic [2:0]  rx_head_valid    [8];
  logic [15:0] rx_head_weight   [8];
  logic [11:0] rx_head_dest     [8];
  logic        rx_hd_valid      [8];
  logic [31:0] rx_hd_data       [8];
  logic        rx_hd_last       [8];
  logic        rx_hold          [8];
  logic        tx_grant         [8];
  logic [1:0]  tx_grant_queue   [8];
  logic        tx_grant_drop    [8];
  logic [1:0]  tx_fwd_valid     [8];
  logic [63:0] tx_fwd_data      [8];
  logic        tx_fwd_first     [8];
  logic        tx_fwd_last      [8];
  logic        tx_fwd_abort     [8];
  logic        tx_free_valid    [8];
  logic        tx_free_ring     [8];
  logic [7:0]  tx_free_words    [8];
  logic        clk_d2           [8];
  logic        clk_d4           [8];
  logic [3:0]  port_scan_out    [8];
  logic [1:0]  clk_phase        [8];
  logic        cfg_port_reset   [8];
  logic [2:0]  hub_depth;
  logic        early_free_off;
  logic [7:0]  port_reset;
  logic [7:0]  stat_clear;
  logic [31:0] stat_errors      [8];
  logic [7:0]  stat_link_up;
  logic [7:0]  stat_gen2;
  logic [7:0]  stat_in_reset;
  logic [7:0]  stat_phase_error;

  // --------------------------------------------------------------------------
  // Port partitions
  // --------------------------------------------------------------------------

  hub_port u_port0 (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .div_sync         (div_sync_q),
    .upstream         (1'b1),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          ({port_scan_out[0][2:0], scan_in[0]}),
    .scan_out         (port_scan_out[0]),
    .clk_d2_out       (clk_d2[0]),
    .clk_d4_out       (clk_d4[0]),
    .clk_d2           (clk_d2[0]),
    .clk_d4           (clk_d4[0]),
    .cfg_port_reset   (cfg_port_reset[0]),
    .cfg_hub_depth    (hub_depth),
    .cfg_stat_clear   (stat_clear[0]),
    .stat_errors      (stat_errors[0]),
    .stat_link_up     (stat_link_up[0]),
    .stat_gen2        (stat_gen2[0]),
    .stat_in_reset    (stat_in_reset[0]),
    .stat_phase_error (stat_phase_error[0]),
    .clk_phase        (clk_phase[0]),
    .pcs_rx_data      (pcs0_rx_data),
    .pcs_rx_valid     (pcs0_rx_valid),
    .pcs_rx_start     (pcs0_rx_start),
    .pcs_rx_type      (pcs0_rx_type),
    .pcs_tx_data      (pcs0_tx_data),
    .pcs_tx_valid     (pcs0_tx_valid),
    .pcs_tx_start     (pcs0_tx_start),
    .pcs_tx_type      (pcs0_tx_type),
    .pcs_tx_ready     (pcs0_tx_ready),
    .pcs_link_up      (pcs0_link_up),
    .pcs_gen2         (pcs0_gen2),
    .pcs_recovery     (pcs0_recovery),
    .rx_pl_valid      (rx_pl_valid[0]),
    .rx_pl_data       (rx_pl_data[0]),
    .rx_pl_ring       (rx_pl_ring[0]),
    .rx_pl_first      (rx_pl_first[0]),
    .rx_pl_end        (rx_pl_end[0]),
    .rx_pl_good       (rx_pl_good[0]),
    .rx_head_valid    (rx_head_valid[0]),
    .rx_head_weight   (rx_head_weight[0]),
    .rx_head_dest     (rx_head_dest[0]),
    .rx_hd_valid      (rx_hd_valid[0]),
    .rx_hd_data       (rx_hd_data[0]),
    .rx_hd_last       (rx_hd_last[0]),
    .rx_hold          (rx_hold[0]),
    .tx_grant         (tx_grant[0]),
    .tx_grant_queue   (tx_grant_queue[0]),
    .tx_grant_drop    (tx_grant_drop[0]),
    .tx_fwd_valid     (tx_fwd_valid[0]),
    .tx_fwd_data      (tx_fwd_data[0]),
    .tx_fwd_first     (tx_fwd_first[0]),
    .tx_fwd_last      (tx_fwd_last[0]),
    .tx_fwd_abort     (tx_fwd_abort[0]),
    .tx_free_valid    (tx_free_valid[0]),
    .tx_free_ring     (tx_free_ring[0]),
    .tx_free_words    (tx_free_words[0])
  );

  hub_port u_port1 (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .div_sync         (div_sync_q),
    .upstream         (1'b0),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          ({port_scan_out[1][2:0], scan_in[1]}),
    .scan_out         (port_scan_out[1]),
    .clk_d2_out       (clk_d2[1]),
    .clk_d4_out       (clk_d4[1]),
    .clk_d2           (clk_d2[1]),
    .clk_d4           (clk_d4[1]),
    .cfg_port_reset   (cfg_port_reset[1]),
    .cfg_hub_depth    (hub_depth),
    .cfg_stat_clear   (stat_clear[1]),
    .stat_errors      (stat_errors[1]),
    .stat_link_up     (stat_link_up[1]),
    .stat_gen2        (stat_gen2[1]),
    .stat_in_reset    (stat_in_reset[1]),
    .stat_phase_error (stat_phase_error[1]),
    .clk_phase        (clk_phase[1]),
    .pcs_rx_data      (pcs1_rx_data),
    .pcs_rx_valid     (pcs1_rx_valid),
    .pcs_rx_start     (pcs1_rx_start),
    .pcs_rx_type      (pcs1_rx_type),
    .pcs_tx_data      (pcs1_tx_data),
    .pcs_tx_valid     (pcs1_tx_valid),
    .pcs_tx_start     (pcs1_tx_start),
    .pcs_tx_type      (pcs1_tx_type),
    .pcs_tx_ready     (pcs1_tx_ready),
    .pcs_link_up      (pcs1_link_up),
    .pcs_gen2         (pcs1_gen2),
    .pcs_recovery     (pcs1_recovery),
    .rx_pl_valid      (rx_pl_valid[1]),
    .rx_pl_data       (rx_pl_data[1]),
    .rx_pl_ring       (rx_pl_ring[1]),
    .rx_pl_first      (rx_pl_first[1]),
    .rx_pl_end        (rx_pl_end[1]),
    .rx_pl_good       (rx_pl_good[1]),
    .rx_head_valid    (rx_head_valid[1]),
    .rx_head_weight   (rx_head_weight[1]),
    .rx_head_dest     (rx_head_dest[1]),
    .rx_hd_valid      (rx_hd_valid[1]),
    .rx_hd_data       (rx_hd_data[1]),
    .rx_hd_last       (rx_hd_last[1]),
    .rx_hold          (rx_hold[1]),
    .tx_grant         (tx_grant[1]),
    .tx_grant_queue   (tx_grant_queue[1]),
    .tx_grant_drop    (tx_grant_drop[1]),
    .tx_fwd_valid     (tx_fwd_valid[1]),
    .tx_fwd_data      (tx_fwd_data[1]),
    .tx_fwd_first     (tx_fwd_first[1]),
    .tx_fwd_last      (tx_fwd_last[1]),
    .tx_fwd_abort     (tx_fwd_abort[1]),
    .tx_free_valid    (tx_free_valid[1]),
    .tx_free_ring     (tx_free_ring[1]),
    .tx_free_words    (tx_free_words[1])
  );

  hub_port u_port2 (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .div_sync         (div_sync_q),
    .upstream         (1'b0),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          ({port_scan_out[2][2:0], scan_in[2]}),
    .scan_out         (port_scan_out[2]),
    .clk_d2_out       (clk_d2[2]),
    .clk_d4_out       (clk_d4[2]),
    .clk_d2           (clk_d2[2]),
    .clk_d4           (clk_d4[2]),
    .cfg_port_reset   (cfg_port_reset[2]),
    .cfg_hub_depth    (hub_depth),
    .cfg_stat_clear   (stat_clear[2]),
    .stat_errors      (stat_errors[2]),
    .stat_link_up     (stat_link_up[2]),
    .stat_gen2        (stat_gen2[2]),
    .stat_in_reset    (stat_in_reset[2]),
    .stat_phase_error (stat_phase_error[2]),
    .clk_phase        (clk_phase[2]),
    .pcs_rx_data      (pcs2_rx_data),
    .pcs_rx_valid     (pcs2_rx_valid),
    .pcs_rx_start     (pcs2_rx_start),
    .pcs_rx_type      (pcs2_rx_type),
    .pcs_tx_data      (pcs2_tx_data),
    .pcs_tx_valid     (pcs2_tx_valid),
    .pcs_tx_start     (pcs2_tx_start),
    .pcs_tx_type      (pcs2_tx_type),
    .pcs_tx_ready     (pcs2_tx_ready),
    .pcs_link_up      (pcs2_link_up),
    .pcs_gen2         (pcs2_gen2),
    .pcs_recovery     (pcs2_recovery),
    .rx_pl_valid      (rx_pl_valid[2]),
    .rx_pl_data       (rx_pl_data[2]),
    .rx_pl_ring       (rx_pl_ring[2]),
    .rx_pl_first      (rx_pl_first[2]),
    .rx_pl_end        (rx_pl_end[2]),
    .rx_pl_good       (rx_pl_good[2]),
    .rx_head_valid    (rx_head_valid[2]),
    .rx_head_weight   (rx_head_weight[2]),
    .rx_head_dest     (rx_head_dest[2]),
    .rx_hd_valid      (rx_hd_valid[2]),
    .rx_hd_data       (rx_hd_data[2]),
    .rx_hd_last       (rx_hd_last[2]),
    .rx_hold          (rx_hold[2]),
    .tx_grant         (tx_grant[2]),
    .tx_grant_queue   (tx_grant_queue[2]),
    .tx_grant_drop    (tx_grant_drop[2]),
    .tx_fwd_valid     (tx_fwd_valid[2]),
    .tx_fwd_data      (tx_fwd_data[2]),
    .tx_fwd_first     (tx_fwd_first[2]),
    .tx_fwd_last      (tx_fwd_last[2]),
    .tx_fwd_abort     (tx_fwd_abort[2]),
    .tx_free_valid    (tx_free_valid[2]),
    .tx_free_ring     (tx_free_ring[2]),
    .tx_free_words    (tx_free_words[2])
  );

  hub_port u_port3 (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .div_sync         (div_sync_q),
    .upstream         (1'b0),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          ({port_scan_out[3][2:0], scan_in[3]}),
    .scan_out         (port_scan_out[3]),
    .clk_d2_out       (clk_d2[3]),
    .clk_d4_out       (clk_d4[3]),
    .clk_d2           (clk_d2[3]),
    .clk_d4           (clk_d4[3]),
    .cfg_port_reset   (cfg_port_reset[3]),
    .cfg_hub_depth    (hub_depth),
    .cfg_stat_clear   (stat_clear[3]),
    .stat_errors      (stat_errors[3]),
    .stat_link_up     (stat_link_up[3]),
    .stat_gen2        (stat_gen2[3]),
    .stat_in_reset    (stat_in_reset[3]),
    .stat_phase_error (stat_phase_error[3]),
    .clk_phase        (clk_phase[3]),
    .pcs_rx_data      (pcs3_rx_data),
    .pcs_rx_valid     (pcs3_rx_valid),
    .pcs_rx_start     (pcs3_rx_start),
    .pcs_rx_type      (pcs3_rx_type),
    .pcs_tx_data      (pcs3_tx_data),
    .pcs_tx_valid     (pcs3_tx_valid),
    .pcs_tx_start     (pcs3_tx_start),
    .pcs_tx_type      (pcs3_tx_type),
    .pcs_tx_ready     (pcs3_tx_ready),
    .pcs_link_up      (pcs3_link_up),
    .pcs_gen2         (pcs3_gen2),
    .pcs_recovery     (pcs3_recovery),
    .rx_pl_valid      (rx_pl_valid[3]),
    .rx_pl_data       (rx_pl_data[3]),
    .rx_pl_ring       (rx_pl_ring[3]),
    .rx_pl_first      (rx_pl_first[3]),
    .rx_pl_end        (rx_pl_end[3]),
    .rx_pl_good       (rx_pl_good[3]),
    .rx_head_valid    (rx_head_valid[3]),
    .rx_head_weight   (rx_head_weight[3]),
    .rx_head_dest     (rx_head_dest[3]),
    .rx_hd_valid      (rx_hd_valid[3]),
    .rx_hd_data       (rx_hd_data[3]),
    .rx_hd_last       (rx_hd_last[3]),
    .rx_hold          (rx_hold[3]),
    .tx_grant         (tx_grant[3]),
    .tx_grant_queue   (tx_grant_queue[3]),
    .tx_grant_drop    (tx_grant_drop[3]),
    .tx_fwd_valid     (tx_fwd_valid[3]),
    .tx_fwd_data      (tx_fwd_data[3]),
    .tx_fwd_first     (tx_fwd_first[3]),
    .tx_fwd_last      (tx_fwd_last[3]),
    .tx_fwd_abort     (tx_fwd_abort[3]),
    .tx_free_valid    (tx_free_valid[3]),
    .tx_free_ring     (tx_free_ring[3]),
    .tx_free_words    (tx_free_words[3])
  );

  hub_port u_port4 (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .div_sync         (div_sync_q),
    .upstream         (1'b0),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          ({port_scan_out[4][2:0], scan_in[4]}),
    .scan_out         (port_scan_out[4]),
    .clk_d2_out       (clk_d2[4]),
    .clk_d4_out       (clk_d4[4]),
    .clk_d2           (clk_d2[4]),
    .clk_d4           (clk_d4[4]),
    .cfg_port_reset   (cfg_port_reset[4]),
    .cfg_hub_depth    (hub_depth),
    .cfg_stat_clear   (stat_clear[4]),
    .stat_errors      (stat_errors[4]),
    .stat_link_up     (stat_link_up[4]),
    .stat_gen2        (stat_gen2[4]),
    .stat_in_reset    (stat_in_reset[4]),
    .stat_phase_error (stat_phase_error[4]),
    .clk_phase        (clk_phase[4]),
    .pcs_rx_data      (pcs4_rx_data),
    .pcs_rx_valid     (pcs4_rx_valid),
    .pcs_rx_start     (pcs4_rx_start),
    .pcs_rx_type      (pcs4_rx_type),
    .pcs_tx_data      (pcs4_tx_data),
    .pcs_tx_valid     (pcs4_tx_valid),
    .pcs_tx_start     (pcs4_tx_start),
    .pcs_tx_type      (pcs4_tx_type),
    .pcs_tx_ready     (pcs4_tx_ready),
    .pcs_link_up      (pcs4_link_up),
    .pcs_gen2         (pcs4_gen2),
    .pcs_recovery     (pcs4_recovery),
    .rx_pl_valid      (rx_pl_valid[4]),
    .rx_pl_data       (rx_pl_data[4]),
    .rx_pl_ring       (rx_pl_ring[4]),
    .rx_pl_first      (rx_pl_first[4]),
    .rx_pl_end        (rx_pl_end[4]),
    .rx_pl_good       (rx_pl_good[4]),
    .rx_head_valid    (rx_head_valid[4]),
    .rx_head_weight   (rx_head_weight[4]),
    .rx_head_dest     (rx_head_dest[4]),
    .rx_hd_valid      (rx_hd_valid[4]),
    .rx_hd_data       (rx_hd_data[4]),
    .rx_hd_last       (rx_hd_last[4]),
    .rx_hold          (rx_hold[4]),
    .tx_grant         (tx_grant[4]),
    .tx_grant_queue   (tx_grant_queue[4]),
    .tx_grant_drop    (tx_grant_drop[4]),
    .tx_fwd_valid     (tx_fwd_valid[4]),
    .tx_fwd_data      (tx_fwd_data[4]),
    .tx_fwd_first     (tx_fwd_first[4]),
    .tx_fwd_last      (tx_fwd_last[4]),
    .tx_fwd_abort     (tx_fwd_abort[4]),
    .tx_free_valid    (tx_free_valid[4]),
    .tx_free_ring     (tx_free_ring[4]),
    .tx_free_words    (tx_free_words[4])
  );

  hub_port u_port5 (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .div_sync         (div_sync_q),
    .upstream         (1'b0),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          ({port_scan_out[5][2:0], scan_in[5]}),
    .scan_out         (port_scan_out[5]),
    .clk_d2_out       (clk_d2[5]),
    .clk_d4_out       (clk_d4[5]),
    .clk_d2           (clk_d2[5]),
    .clk_d4           (clk_d4[5]),
    .cfg_port_reset   (cfg_port_reset[5]),
    .cfg_hub_depth    (hub_depth),
    .cfg_stat_clear   (stat_clear[5]),
    .stat_errors      (stat_errors[5]),
    .stat_link_up     (stat_link_up[5]),
    .stat_gen2        (stat_gen2[5]),
    .stat_in_reset    (stat_in_reset[5]),
    .stat_phase_error (stat_phase_error[5]),
    .clk_phase        (clk_phase[5]),
    .pcs_rx_data      (pcs5_rx_data),
    .pcs_rx_valid     (pcs5_rx_valid),
    .pcs_rx_start     (pcs5_rx_start),
    .pcs_rx_type      (pcs5_rx_type),
    .pcs_tx_data      (pcs5_tx_data),
    .pcs_tx_valid     (pcs5_tx_valid),
    .pcs_tx_start     (pcs5_tx_start),
    .pcs_tx_type      (pcs5_tx_type),
    .pcs_tx_ready     (pcs5_tx_ready),
    .pcs_link_up      (pcs5_link_up),
    .pcs_gen2         (pcs5_gen2),
    .pcs_recovery     (pcs5_recovery),
    .rx_pl_valid      (rx_pl_valid[5]),
    .rx_pl_data       (rx_pl_data[5]),
    .rx_pl_ring       (rx_pl_ring[5]),
    .rx_pl_first      (rx_pl_first[5]),
    .rx_pl_end        (rx_pl_end[5]),
    .rx_pl_good       (rx_pl_good[5]),
    .rx_head_valid    (rx_head_valid[5]),
    .rx_head_weight   (rx_head_weight[5]),
    .rx_head_dest     (rx_head_dest[5]),
    .rx_hd_valid      (rx_hd_valid[5]),
    .rx_hd_data       (rx_hd_data[5]),
    .rx_hd_last       (rx_hd_last[5]),
    .rx_hold          (rx_hold[5]),
    .tx_grant         (tx_grant[5]),
    .tx_grant_queue   (tx_grant_queue[5]),
    .tx_grant_drop    (tx_grant_drop[5]),
    .tx_fwd_valid     (tx_fwd_valid[5]),
    .tx_fwd_data      (tx_fwd_data[5]),
    .tx_fwd_first     (tx_fwd_first[5]),
    .tx_fwd_last      (tx_fwd_last[5]),
    .tx_fwd_abort     (tx_fwd_abort[5]),
    .tx_free_valid    (tx_free_valid[5]),
    .tx_free_ring     (tx_free_ring[5]),
    .tx_free_words    (tx_free_words[5])
  );

  hub_port u_port6 (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .div_sync         (div_sync_q),
    .upstream         (1'b0),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          ({port_scan_out[6][2:0], scan_in[6]}),
    .scan_out         (port_scan_out[6]),
    .clk_d2_out       (clk_d2[6]),
    .clk_d4_out       (clk_d4[6]),
    .clk_d2           (clk_d2[6]),
    .clk_d4           (clk_d4[6]),
    .cfg_port_reset   (cfg_port_reset[6]),
    .cfg_hub_depth    (hub_depth),
    .cfg_stat_clear   (stat_clear[6]),
    .stat_errors      (stat_errors[6]),
    .stat_link_up     (stat_link_up[6]),
    .stat_gen2        (stat_gen2[6]),
    .stat_in_reset    (stat_in_reset[6]),
    .stat_phase_error (stat_phase_error[6]),
    .clk_phase        (clk_phase[6]),
    .pcs_rx_data      (pcs6_rx_data),
    .pcs_rx_valid     (pcs6_rx_valid),
    .pcs_rx_start     (pcs6_rx_start),
    .pcs_rx_type      (pcs6_rx_type),
    .pcs_tx_data      (pcs6_tx_data),
    .pcs_tx_valid     (pcs6_tx_valid),
    .pcs_tx_start     (pcs6_tx_start),
    .pcs_tx_type      (pcs6_tx_type),
    .pcs_tx_ready     (pcs6_tx_ready),
    .pcs_link_up      (pcs6_link_up),
    .pcs_gen2         (pcs6_gen2),
    .pcs_recovery     (pcs6_recovery),
    .rx_pl_valid      (rx_pl_valid[6]),
    .rx_pl_data       (rx_pl_data[6]),
    .rx_pl_ring       (rx_pl_ring[6]),
    .rx_pl_first      (rx_pl_first[6]),
    .rx_pl_end        (rx_pl_end[6]),
    .rx_pl_good       (rx_pl_good[6]),
    .rx_head_valid    (rx_head_valid[6]),
    .rx_head_weight   (rx_head_weight[6]),
    .rx_head_dest     (rx_head_dest[6]),
    .rx_hd_valid      (rx_hd_valid[6]),
    .rx_hd_data       (rx_hd_data[6]),
    .rx_hd_last       (rx_hd_last[6]),
    .rx_hold          (rx_hold[6]),
    .tx_grant         (tx_grant[6]),
    .tx_grant_queue   (tx_grant_queue[6]),
    .tx_grant_drop    (tx_grant_drop[6]),
    .tx_fwd_valid     (tx_fwd_valid[6]),
    .tx_fwd_data      (tx_fwd_data[6]),
    .tx_fwd_first     (tx_fwd_first[6]),
    .tx_fwd_last      (tx_fwd_last[6]),
    .tx_fwd_abort     (tx_fwd_abort[6]),
    .tx_free_valid    (tx_free_valid[6]),
    .tx_free_ring     (tx_free_ring[6]),
    .tx_free_words    (tx_free_words[6])
  );

  hub_port u_port7 (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .div_sync         (div_sync_q),
    .upstream         (1'b0),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          ({port_scan_out[7][2:0], scan_in[7]}),
    .scan_out         (port_scan_out[7]),
    .clk_d2_out       (clk_d2[7]),
    .clk_d4_out       (clk_d4[7]),
    .clk_d2           (clk_d2[7]),
    .clk_d4           (clk_d4[7]),
    .cfg_port_reset   (cfg_port_reset[7]),
    .cfg_hub_depth    (hub_depth),
    .cfg_stat_clear   (stat_clear[7]),
    .stat_errors      (stat_errors[7]),
    .stat_link_up     (stat_link_up[7]),
    .stat_gen2        (stat_gen2[7]),
    .stat_in_reset    (stat_in_reset[7]),
    .stat_phase_error (stat_phase_error[7]),
    .clk_phase        (clk_phase[7]),
    .pcs_rx_data      (pcs7_rx_data),
    .pcs_rx_valid     (pcs7_rx_valid),
    .pcs_rx_start     (pcs7_rx_start),
    .pcs_rx_type      (pcs7_rx_type),
    .pcs_tx_data      (pcs7_tx_data),
    .pcs_tx_valid     (pcs7_tx_valid),
    .pcs_tx_start     (pcs7_tx_start),
    .pcs_tx_type      (pcs7_tx_type),
    .pcs_tx_ready     (pcs7_tx_ready),
    .pcs_link_up      (pcs7_link_up),
    .pcs_gen2         (pcs7_gen2),
    .pcs_recovery     (pcs7_recovery),
    .rx_pl_valid      (rx_pl_valid[7]),
    .rx_pl_data       (rx_pl_data[7]),
    .rx_pl_ring       (rx_pl_ring[7]),
    .rx_pl_first      (rx_pl_first[7]),
    .rx_pl_end        (rx_pl_end[7]),
    .rx_pl_good       (rx_pl_good[7]),
    .rx_head_valid    (rx_head_valid[7]),
    .rx_head_weight   (rx_head_weight[7]),
    .rx_head_dest     (rx_head_dest[7]),
    .rx_hd_valid      (rx_hd_valid[7]),
    .rx_hd_data       (rx_hd_data[7]),
    .rx_hd_last       (rx_hd_last[7]),
    .rx_hold          (rx_hold[7]),
    .tx_grant         (tx_grant[7]),
    .tx_grant_queue   (tx_grant_queue[7]),
    .tx_grant_drop    (tx_grant_drop[7]),
    .tx_fwd_valid     (tx_fwd_valid[7]),
    .tx_fwd_data      (tx_fwd_data[7]),
    .tx_fwd_first     (tx_fwd_first[7]),
    .tx_fwd_last      (tx_fwd_last[7]),
    .tx_fwd_abort     (tx_fwd_abort[7]),
    .tx_free_valid    (tx_free_valid[7]),
    .tx_free_ring     (tx_free_ring[7]),
    .tx_free_words    (tx_free_words[7])
  );

  assign scan_out = {port_scan_out[7][3], port_scan_out[6][3], port_scan_out[5][3], port_scan_out[4][3],
                     port_scan_out[3][3], port_scan_out[2][3], port_scan_out[1][3], port_scan_out[0][3]};

  // --------------------------------------------------------------------------
  // Buffer slices
  // --------------------------------------------------------------------------
  // Stage k of each chain is the register in slice k. Beats are carried as
  // packed vectors, because one synthesis front end mis-sizes unpacked arrays
  // of structures. The far ends of the chains stay open, and so do the head
  // destinations of ports 1 to 7 and the weight and stale flag of port 0.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0][BEAT_WIDTH-1:0]  west_chain;
  logic [8:0][BEAT_WIDTH-1:0]  east_chain;
  logic [8:0]                  hold_east_chain;
  logic [8:0][7:0]             hold_west_chain;
  logic [95:0]                 head_dest;
  logic [127:0]                head_weight;
  logic [7:0]                  head_stale;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0][GRANT_WIDTH-1:0] slice_grant;
  logic [7:0]                  port_active;
  logic [7:0]                  port_fast;
  logic [23:0]                 head_valid;
  hub_beat_t                   merge_out;
  hub_grant_t                  router_grant;
  logic [7:1]                  merge_grant_valid;
  logic [1:0]                  merge_grant_queue;
  logic                        merge_grant_drop;

  assign west_chain[8]      = BEAT_IDLE;
  assign east_chain[0]      = BEAT_IDLE;
  assign hold_east_chain[0] = 1'b0;
  assign hold_west_chain[8] = 8'd0;

  for (genvar k = 0; k < 8; k++) begin : u_slice
    hub_grant_t  grant;
    hub_beat_t   sink_beat;
    logic        async_chip_enable;
    logic        async_write_enable;
    logic [7:0]  async_address;
    logic [63:0] async_write_data;
    logic [63:0] async_read_data;
    logic        periodic_chip_enable;
    logic        periodic_write_enable;
    logic [7:0]  periodic_address;
    logic [63:0] periodic_write_data;
    logic [63:0] periodic_read_data;

    if (k == 0) begin : g_upstream
      assign grant     = router_grant;
      assign sink_beat = merge_out;
    end else begin : g_downstream
      assign grant.valid    = merge_grant_valid[k];
      assign grant.queue_id = merge_grant_queue;
      assign grant.drop     = merge_grant_drop;
      assign grant.limit    = 1'b0;
      assign grant.mask     = 8'h01;
      assign sink_beat      = east_chain[k];
    end

    assign slice_grant[k] = grant;

    hub_slice #(
      .PORT (k)
    ) u_logic (
      .clk                   (clk_core),
      .rst_n                 (core_rst_n),
      .port_reset            (port_reset[k]),
      .rx_pl_valid           (rx_pl_valid[k]),
      .rx_pl_data            (rx_pl_data[k]),
      .rx_pl_ring            (rx_pl_ring[k]),
      .rx_pl_first           (rx_pl_first[k]),
      .rx_pl_end             (rx_pl_end[k]),
      .rx_pl_good            (rx_pl_good[k]),
      .rx_head_valid         (rx_head_valid[k]),
      .rx_head_weight        (rx_head_weight[k]),
      .rx_head_dest          (rx_head_dest[k]),
      .rx_hd_valid           (rx_hd_valid[k]),
      .rx_hd_data            (rx_hd_data[k]),
      .rx_hd_last            (rx_hd_last[k]),
      .rx_hold               (rx_hold[k]),
      .tx_grant              (tx_grant[k]),
      .tx_grant_queue        (tx_grant_queue[k]),
      .tx_grant_drop         (tx_grant_drop[k]),
      .tx_fwd_valid          (tx_fwd_valid[k]),
      .tx_fwd_data           (tx_fwd_data[k]),
      .tx_fwd_first          (tx_fwd_first[k]),
      .tx_fwd_last           (tx_fwd_last[k]),
      .tx_fwd_abort          (tx_fwd_abort[k]),
      .tx_free_valid         (tx_free_valid[k]),
      .tx_free_ring          (tx_free_ring[k]),
      .tx_free_words         (tx_free_words[k]),
      .clk_phase             (clk_phase[k]),
      .stat_link_up          (stat_link_up[k]),
      .stat_gen2             (stat_gen2[k]),
      .stat_in_reset         (stat_in_reset[k]),
      .cfg_port_reset        (cfg_port_reset[k]),
      .early_free_off        (early_free_off),
      .fast_ports            (port_fast),
      .port_fast             (port_fast[k]),
      .grant_in              (slice_grant[k]),
      .head_valid            (head_valid[3*k +: 3]),
      .head_stale            (head_stale[k]),
      .head_weight           (head_weight[16*k +: 16]),
      .head_dest             (head_dest[12*k +: 12]),
      .port_active           (port_active[k]),
      .west_in               (west_chain[k+1]),
      .west_out              (west_chain[k]),
      .east_in               (east_chain[k]),
      .east_out              (east_chain[k+1]),
      .sink_in               (sink_beat),
      .async_chip_enable     (async_chip_enable),
      .async_write_enable    (async_write_enable),
      .async_address         (async_address),
      .async_write_data      (async_write_data),
      .async_read_data       (async_read_data),
      .periodic_chip_enable  (periodic_chip_enable),
      .periodic_write_enable (periodic_write_enable),
      .periodic_address      (periodic_address),
      .periodic_write_data   (periodic_write_data),
      .periodic_read_data    (periodic_read_data),
      .hold_east_in          (hold_east_chain[k]),
      .hold_east_out         (hold_east_chain[k+1]),
      .hold_west_in          (hold_west_chain[k+1]),
      .hold_west_out         (hold_west_chain[k])
    );

    hub_sram_256x64 u_sram_async (
      .clk          (clk_core),
      .chip_enable  (async_chip_enable),
      .write_enable (async_write_enable),
      .address      (async_address),
      .write_data   (async_write_data),
      .read_data    (async_read_data)
    );

    hub_sram_256x64 u_sram_periodic (
      .clk          (clk_core),
      .chip_enable  (periodic_chip_enable),
      .write_enable (periodic_write_enable),
      .address      (periodic_address),
      .write_data   (periodic_write_data),
      .read_data    (periodic_read_data)
    );
  end

  // --------------------------------------------------------------------------
  // Upstream merge and downstream router
  // --------------------------------------------------------------------------
  logic       mailbox_request;
  logic       mailbox_start;
  logic       mailbox_drop;
  hub_beat_t  mailbox_beat;
  logic       mailbox_emit;
  logic       mailbox_full;
  logic       mailbox_busy;
  logic       merge_discard;
  logic       router_discard;

  hub_merge u_merge (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .head_valid      (head_valid),
    .head_stale      (head_stale[7:1]),
    .head_weight     (head_weight[127:16]),
    .port0_active    (port_active[0]),
    .port0_hold      (hold_east_chain[1]),
    .grant_valid     (merge_grant_valid),
    .grant_queue     (merge_grant_queue),
    .grant_drop      (merge_grant_drop),
    .mailbox_pending (mailbox_request),
    .mailbox_start   (mailbox_start),
    .mailbox_drop    (mailbox_drop),
    .mailbox_beat    (mailbox_beat),
    .mailbox_emit    (mailbox_emit),
    .west_in         (west_chain[1]),
    .merge_out       (merge_out),
    .discard         (merge_discard)
  );

  hub_router u_router (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .head_valid   (head_valid[2:0]),
    .head_dest    (head_dest[11:0]),
    .port_active  (port_active),
    .mailbox_full (mailbox_full),
    .hold         (hold_west_chain[1]),
    .grant        (router_grant),
    .east_in      (east_chain[1]),
    .discard      (router_discard)
  );

  // --------------------------------------------------------------------------
  // Mailbox and registers
  // --------------------------------------------------------------------------
  logic        access;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_data;
  logic        response;
  logic [31:0] response_data;
  logic [31:0] mailbox_read_data;
  logic        irq_level;
  logic [255:0] port_errors;

  hub_mailbox u_mailbox (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .beat_in      (east_chain[1]),
    .access       (access),
    .access_write (access_write),
    .access_word  (access_word),
    .access_data  (access_data),
    .read_data    (mailbox_read_data),
    .full         (mailbox_full),
    .send_busy    (mailbox_busy),
    .request      (mailbox_request),
    .start        (mailbox_start),
    .start_drop   (mailbox_drop),
    .hold         (hold_east_chain[1]),
    .beat_out     (mailbox_beat),
    .emit         (mailbox_emit)
  );

  for (genvar k = 0; k < 8; k++) begin : g_errors
    assign port_errors[32*k +: 32] = stat_errors[k];
  end

  hub_regs u_regs (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .handshake_rst_n   (ahb_core_rst_n),
    .access            (access),
    .access_write      (access_write),
    .access_word       (access_word),
    .access_data       (access_data),
    .response          (response),
    .response_data     (response_data),
    .mailbox_read_data (mailbox_read_data),
    .hub_depth         (hub_depth),
    .early_free_off    (early_free_off),
    .port_reset        (port_reset),
    .stat_clear        (stat_clear),
    .irq_level         (irq_level),
    .link_up           (stat_link_up),
    .gen2              (stat_gen2),
    .phase_error       (stat_phase_error),
    .port_errors       (port_errors),
    .mailbox_full      (mailbox_full),
    .mailbox_busy      (mailbox_busy),
    .router_discard    (router_discard),
    .merge_discard     (merge_discard)
  );

  hub_ahb_slave u_ahb (
    .hclk           (hclk_root),
    .ahb_rst_n      (ahb_rst_n),
    .ahb_sync_rst_n (hresetn),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .ahb_core_rst_n (ahb_core_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq),
    .access         (access),
    .access_write   (access_write),
    .access_word    (access_word),
    .access_data    (access_data),
    .response       (response),
    .response_data  (response_data),
    .irq_level      (irq_level)
  );

endmodule
