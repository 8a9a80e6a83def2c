// ==========================================================================
// hub_port.sv : port partition of Lutetium-HUB
// ==========================================================================

module hub_port #(
  parameter int DESCRIPTORS = 8
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        div_sync,
  input  logic        upstream,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  output logic        clk_d2_out,
  output logic        clk_d4_out,
  input  logic        clk_d2,
  input  logic        clk_d4,
  input  logic        cfg_port_reset,
  input  logic [2:0]  cfg_hub_depth,
  input  logic        cfg_stat_clear,
  output logic [31:0] stat_errors,
  output logic        stat_link_up,
  output logic        stat_gen2,
  output logic        stat_in_reset,
  output logic        stat_phase_error,
  output logic [1:0]  clk_phase,

  input  logic [63:0] pcs_rx_data,
  input  logic        pcs_rx_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        pcs_rx_start,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pcs_rx_type,
  output logic [63:0] pcs_tx_data,
  output logic        pcs_tx_valid,
  output logic        pcs_tx_start,
  output logic        pcs_tx_type,
  input  logic        pcs_tx_ready,
  input  logic        pcs_link_up,
  input  logic        pcs_gen2,
  output logic        pcs_recovery,

  output logic        rx_pl_valid,
  output logic [31:0] rx_pl_data,
  output logic        rx_pl_ring,
  output logic        rx_pl_first,
  output logic        rx_pl_end,
  output logic        rx_pl_good,
  output logic [2:0]  rx_head_valid,
  output logic [15:0] rx_head_weight,
  output logic [11:0] rx_head_dest,
  output logic        rx_hd_valid,
  output logic [31:0] rx_hd_data,
  output logic        rx_hd_last,
  output logic        rx_hold,

  input  logic        tx_grant,
  input  logic [1:0]  tx_grant_queue,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        tx_grant_drop,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  tx_fwd_valid,
  input  logic [63:0] tx_fwd_data,
  input  logic        tx_fwd_first,
  input  logic        tx_fwd_last,
  input  logic        tx_fwd_abort,
  input  logic        tx_free_valid,
  input  logic        tx_free_ring,
  input  logic [7:0]  tx_free_words
);

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic rst_core;
  logic rst_d2;
  logic rst_d4;

  hub_port_clocks u_clocks (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .cfg_port_reset   (cfg_port_reset),
    .div_sync         (div_sync),
    .scan_mode        (scan_mode),
    .clk_d2           (clk_d2),
    .clk_d4           (clk_d4),
    .clk_d2_out       (clk_d2_out),
    .clk_d4_out       (clk_d4_out),
    .clk_phase        (clk_phase),
    .stat_phase_error (stat_phase_error),
    .stat_in_reset    (stat_in_reset),
    .rst_core         (rst_core),
    .rst_d2           (rst_d2),
    .rst_d4           (rst_d4)
  );

  // --------------------------------------------------------------------------
  // Receive gearbox and framing
  // --------------------------------------------------------------------------
  logic [31:0] gearbox_quad;
  logic        gearbox_valid;
  logic        link_active;
  logic        gen2;

  hub_rx_gearbox u_rx_gearbox (
    .clk_d4       (clk_d4),
    .rst_d4       (rst_d4),
    .clk_d2       (clk_d2),
    .rst_d2       (rst_d2),
    .pcs_rx_data  (pcs_rx_data),
    .pcs_rx_valid (pcs_rx_valid),
    .pcs_rx_type  (pcs_rx_type),
    .pcs_link_up  (pcs_link_up),
    .pcs_gen2     (pcs_gen2),
    .quad         (gearbox_quad),
    .quad_valid   (gearbox_valid),
    .link_active  (link_active),
    .gen2         (gen2)
  );

  logic [31:0] quad;
  logic        header_quad;
  logic [1:0]  header_index;
  logic        header_dph;
  logic        replica_quad;
  logic        payload_start;
  logic        payload_hunt;
  logic        payload_empty;
  logic        payload_absent;
  logic        data_quad;
  logic        data_first;
  logic        crc_quad;
  logic        payload_end;
  logic        payload_end_good;
  logic        lcmd_rx_valid;
  logic [10:0] lcmd_rx_command;
  logic        ev_framing_error;

  hub_rx_framing u_rx_framing (
    .clk_d2           (clk_d2),
    .rst_d2           (rst_d2),
    .link_active      (link_active),
    .gen2             (gen2),
    .rx_quad          (gearbox_quad),
    .rx_valid         (gearbox_valid),
    .quad             (quad),
    .header_quad      (header_quad),
    .header_index     (header_index),
    .header_dph       (header_dph),
    .replica_quad     (replica_quad),
    .payload_start    (payload_start),
    .payload_hunt     (payload_hunt),
    .payload_empty    (payload_empty),
    .payload_absent   (payload_absent),
    .data_quad        (data_quad),
    .data_first       (data_first),
    .crc_quad         (crc_quad),
    .payload_end      (payload_end),
    .payload_end_good (payload_end_good),
    .lcmd_rx_valid    (lcmd_rx_valid),
    .lcmd_rx_command  (lcmd_rx_command),
    .framing_error    (ev_framing_error)
  );

  // --------------------------------------------------------------------------
  // Header check and tagging
  // --------------------------------------------------------------------------
  logic [31:0] dw0;
  logic [31:0] dw1;
  logic [31:0] dw2;
  logic        tag_capture;
  logic        packet_header_only;
  logic        packet_data;
  logic        packet_periodic;
  logic        packet_class;
  logic [3:0]  tag;
  logic        payload_forward;
  logic        payload_ring;
  logic        payload_done;
  logic        payload_good;
  logic [1:0]  credit_available;
  logic        take_valid;
  logic        take_class;
  logic        take_hold;
  logic        take_ring;
  logic [7:0]  take_words;
  logic        release_valid;
  logic        release_class;
  logic        release_ring;
  logic [7:0]  release_words;
  logic        push_header_only;
  logic        push_periodic;
  logic        push_async;
  logic        ack_valid;
  logic [10:0] ack_command;
  logic        ack_ready;
  logic        ev_header_error;
  logic        ev_payload_error;

  hub_rx_header u_rx_header (
    .clk_d2             (clk_d2),
    .rst_d2             (rst_d2),
    .link_active        (link_active),
    .gen2               (gen2),
    .quad               (quad),
    .header_quad        (header_quad),
    .header_index       (header_index),
    .header_dph         (header_dph),
    .replica_quad       (replica_quad),
    .payload_absent     (payload_absent),
    .lcmd_rx_valid      (lcmd_rx_valid),
    .lcmd_rx_code       (lcmd_rx_command[10:7]),
    .dw0                (dw0),
    .dw1                (dw1),
    .dw2                (dw2),
    .tag_capture        (tag_capture),
    .packet_header_only (packet_header_only),
    .packet_data        (packet_data),
    .packet_periodic    (packet_periodic),
    .packet_class       (packet_class),
    .payload_forward    (payload_forward),
    .payload_ring       (payload_ring),
    .payload_done       (payload_done),
    .payload_good       (payload_good),
    .credit_available   (credit_available),
    .take_valid         (take_valid),
    .take_class         (take_class),
    .take_hold          (take_hold),
    .take_ring          (take_ring),
    .take_words         (take_words),
    .release_valid      (release_valid),
    .release_class      (release_class),
    .release_ring       (release_ring),
    .release_words      (release_words),
    .push_header_only   (push_header_only),
    .push_periodic      (push_periodic),
    .push_async         (push_async),
    .ack_valid          (ack_valid),
    .ack_command        (ack_command),
    .ack_ready          (ack_ready),
    .ev_header_error    (ev_header_error),
    .ev_payload_error   (ev_payload_error)
  );

  hub_tagging u_tagging (
    .clk_d2             (clk_d2),
    .rst_d2             (rst_d2),
    .upstream           (upstream),
    .cfg_hub_depth      (cfg_hub_depth),
    .gen2               (gen2),
    .dw0                (dw0),
    .dw1                (dw1),
    .tag_capture        (tag_capture),
    .packet_header_only (packet_header_only),
    .packet_data        (packet_data),
    .packet_periodic    (packet_periodic),
    .packet_class       (packet_class),
    .tag                (tag)
  );

  // --------------------------------------------------------------------------
  // Payload
  // --------------------------------------------------------------------------
  hub_rx_payload u_rx_payload (
    .clk_d2           (clk_d2),
    .rst_d2           (rst_d2),
    .link_active      (link_active),
    .quad             (quad),
    .payload_start    (payload_start),
    .payload_hunt     (payload_hunt),
    .payload_empty    (payload_empty),
    .data_quad        (data_quad),
    .data_first       (data_first),
    .crc_quad         (crc_quad),
    .payload_end      (payload_end),
    .payload_end_good (payload_end_good),
    .payload_forward  (payload_forward),
    .payload_ring     (payload_ring),
    .rx_pl_valid      (rx_pl_valid),
    .rx_pl_data       (rx_pl_data),
    .rx_pl_ring       (rx_pl_ring),
    .rx_pl_first      (rx_pl_first),
    .rx_pl_end        (rx_pl_end),
    .rx_pl_good       (rx_pl_good),
    .payload_done     (payload_done),
    .payload_good     (payload_good)
  );

  // --------------------------------------------------------------------------
  // Descriptor queues
  // --------------------------------------------------------------------------
  logic          header_only_valid;
  logic [99:0]   header_only_entry;
  logic [3:0]    header_only_count;
  logic          pop_header_only;
  logic          periodic_valid;
  logic [99:0]   periodic_entry;
  logic [3:0]    periodic_count;
  logic          pop_periodic;
  logic          async_valid;
  logic [99:0]   async_entry;
  logic [3:0]    async_count;
  logic          pop_async;

  hub_desc_queue #(
    .DEPTH (4),
    .WIDTH (100)
  ) u_header_only_queue (
    .clk_d2     (clk_d2),
    .rst_d2     (rst_d2),
    .scan_mode  (scan_mode),
    .push       (push_header_only),
    .push_data  ({tag, dw2, dw1, dw0}),
    .pop        (pop_header_only),
    .head_valid (header_only_valid),
    .head_data  (header_only_entry),
    .count      (header_only_count)
  );

  hub_desc_queue #(
    .DEPTH (DESCRIPTORS),
    .WIDTH (100)
  ) u_periodic_queue (
    .clk_d2     (clk_d2),
    .rst_d2     (rst_d2),
    .scan_mode  (scan_mode),
    .push       (push_periodic),
    .push_data  ({tag, dw2, dw1, dw0}),
    .pop        (pop_periodic),
    .head_valid (periodic_valid),
    .head_data  (periodic_entry),
    .count      (periodic_count)
  );

  hub_desc_queue #(
    .DEPTH (DESCRIPTORS),
    .WIDTH (100)
  ) u_async_queue (
    .clk_d2     (clk_d2),
    .rst_d2     (rst_d2),
    .scan_mode  (scan_mode),
    .push       (push_async),
    .push_data  ({tag, dw2, dw1, dw0}),
    .pop        (pop_async),
    .head_valid (async_valid),
    .head_data  (async_entry),
    .count      (async_count)
  );

  hub_rx_readout u_rx_readout (
    .clk_d2            (clk_d2),
    .rst_d2            (rst_d2),
    .upstream          (upstream),
    .tx_grant          (tx_grant),
    .tx_grant_queue    (tx_grant_queue),
    .header_only_valid (header_only_valid),
    .header_only_entry (header_only_entry),
    .periodic_valid    (periodic_valid),
    .periodic_entry    (periodic_entry),
    .async_valid       (async_valid),
    .async_entry       (async_entry),
    .pop_header_only   (pop_header_only),
    .pop_periodic      (pop_periodic),
    .pop_async         (pop_async),
    .rx_head_valid     (rx_head_valid),
    .rx_head_weight    (rx_head_weight),
    .rx_head_dest      (rx_head_dest),
    .rx_hd_valid       (rx_hd_valid),
    .rx_hd_data        (rx_hd_data),
    .rx_hd_last        (rx_hd_last)
  );

  // --------------------------------------------------------------------------
  // Credits and link command requests
  // --------------------------------------------------------------------------
  logic        lcmd_req_valid;
  logic [10:0] lcmd_req_command;
  logic        lcmd_req_ready;

  hub_credit #(
    .DESCRIPTORS (DESCRIPTORS)
  ) u_credit (
    .clk_d2            (clk_d2),
    .rst_d2            (rst_d2),
    .link_active       (link_active),
    .gen2              (gen2),
    .take_valid        (take_valid),
    .take_class        (take_class),
    .take_hold         (take_hold),
    .take_ring         (take_ring),
    .take_words        (take_words),
    .release_valid     (release_valid),
    .release_class     (release_class),
    .release_ring      (release_ring),
    .release_words     (release_words),
    .tx_free_valid     (tx_free_valid),
    .tx_free_ring      (tx_free_ring),
    .tx_free_words     (tx_free_words),
    .header_only_count (header_only_count),
    .periodic_count    (periodic_count),
    .async_count       (async_count),
    .credit_available  (credit_available),
    .ack_valid         (ack_valid),
    .ack_command       (ack_command),
    .ack_ready         (ack_ready),
    .lcmd_req_valid    (lcmd_req_valid),
    .lcmd_req_command  (lcmd_req_command),
    .lcmd_req_ready    (lcmd_req_ready)
  );

  // --------------------------------------------------------------------------
  // Transmit
  // --------------------------------------------------------------------------
  logic        ev_retry;
  logic        recovery_request;
  logic        txq_valid;
  logic [31:0] txq_data;
  logic        txq_ready;

  hub_tx u_tx (
    .clk_d2           (clk_d2),
    .rst_d2           (rst_d2),
    .scan_mode        (scan_mode),
    .link_active      (link_active),
    .gen2             (gen2),
    .tx_fwd_valid     (tx_fwd_valid),
    .tx_fwd_data      (tx_fwd_data),
    .tx_fwd_first     (tx_fwd_first),
    .tx_fwd_last      (tx_fwd_last),
    .tx_fwd_abort     (tx_fwd_abort),
    .rx_hold          (rx_hold),
    .lcmd_req_valid   (lcmd_req_valid),
    .lcmd_req_command (lcmd_req_command),
    .lcmd_req_ready   (lcmd_req_ready),
    .lcmd_rx_valid    (lcmd_rx_valid),
    .lcmd_rx_command  (lcmd_rx_command),
    .ev_retry         (ev_retry),
    .recovery_request (recovery_request),
    .txq_valid        (txq_valid),
    .txq_data         (txq_data),
    .txq_ready        (txq_ready)
  );

  hub_tx_gearbox u_tx_gearbox (
    .clk_d2           (clk_d2),
    .rst_d2           (rst_d2),
    .clk_d4           (clk_d4),
    .rst_d4           (rst_d4),
    .link_active      (link_active),
    .txq_valid        (txq_valid),
    .txq_data         (txq_data),
    .txq_ready        (txq_ready),
    .pcs_tx_data      (pcs_tx_data),
    .pcs_tx_valid     (pcs_tx_valid),
    .pcs_tx_start     (pcs_tx_start),
    .pcs_tx_type      (pcs_tx_type),
    .pcs_tx_ready     (pcs_tx_ready),
    .recovery_request (recovery_request),
    .pcs_recovery     (pcs_recovery)
  );

  // --------------------------------------------------------------------------
  // Error counters and status
  // --------------------------------------------------------------------------
  hub_port_counters u_counters (
    .clk_d2           (clk_d2),
    .rst_d2           (rst_d2),
    .ev_header_error  (ev_header_error),
    .ev_payload_error (ev_payload_error),
    .ev_framing_error (ev_framing_error),
    .ev_retry         (ev_retry),
    .clk_core         (clk_core),
    .cfg_stat_clear   (cfg_stat_clear),
    .stat_errors      (stat_errors)
  );

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      stat_link_up <= 1'b0;
      stat_gen2    <= 1'b0;
    end else begin
      stat_link_up <= link_active;
      stat_gen2    <= gen2;
    end
  end

endmodule
