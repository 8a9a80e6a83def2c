// ==========================================================================
// hub_xcheck_tb.sv : unknown outputs of the hub after reset
// ==========================================================================
`timescale 1ns/1ps

`define XCHECK_PCS(k) \
  .pcs``k``_rx_data  (64'd0),               \
  .pcs``k``_rx_valid (1'b0),                \
  .pcs``k``_rx_start (1'b0),                \
  .pcs``k``_rx_type  (1'b0),                \
  .pcs``k``_tx_data  (pcs_tx_data[k]),      \
  .pcs``k``_tx_valid (pcs_tx_valid[k]),     \
  .pcs``k``_tx_start (pcs_tx_start[k]),     \
  .pcs``k``_tx_type  (pcs_tx_type[k]),      \
  .pcs``k``_tx_ready (1'b1),                \
  .pcs``k``_link_up  (LINK_UP[k]),          \
  .pcs``k``_gen2     (GEN2[k]),

`define XCHECK_PARTITION(k) \
  control($sformatf("u_port%0d.rx_pl_valid", k), dut.u_port``k``.rx_pl_valid);                      \
  control($sformatf("u_port%0d.rx_pl_first", k), dut.u_port``k``.rx_pl_first);                      \
  control($sformatf("u_port%0d.rx_pl_end", k), dut.u_port``k``.rx_pl_end);                          \
  control($sformatf("u_port%0d.rx_head_valid", k), dut.u_port``k``.rx_head_valid);                  \
  control($sformatf("u_port%0d.rx_hd_valid", k), dut.u_port``k``.rx_hd_valid);                      \
  control($sformatf("u_port%0d.rx_hold", k), dut.u_port``k``.rx_hold);                              \
  control($sformatf("u_port%0d.stat_errors", k), dut.u_port``k``.stat_errors);                      \
  control($sformatf("u_port%0d.stat_link_up", k), dut.u_port``k``.stat_link_up);                    \
  control($sformatf("u_port%0d.stat_gen2", k), dut.u_port``k``.stat_gen2);                          \
  control($sformatf("u_port%0d.stat_in_reset", k), dut.u_port``k``.stat_in_reset);                  \
  control($sformatf("u_port%0d.stat_phase_error", k), dut.u_port``k``.stat_phase_error);            \
  control($sformatf("u_port%0d.clk_phase", k), dut.u_port``k``.clk_phase);                          \
  control($sformatf("u_port%0d.clk_d2_out", k), dut.u_port``k``.clk_d2_out);                        \
  control($sformatf("u_port%0d.clk_d4_out", k), dut.u_port``k``.clk_d4_out);                        \
  control($sformatf("u_port%0d.scan_out", k), dut.u_port``k``.scan_out);                            \
  qualified($sformatf("u_port%0d.rx_pl_data", k), dut.u_port``k``.rx_pl_data,                       \
            dut.u_port``k``.rx_pl_valid);                                                           \
  qualified($sformatf("u_port%0d.rx_pl_ring", k), dut.u_port``k``.rx_pl_ring,                       \
            dut.u_port``k``.rx_pl_valid | dut.u_port``k``.rx_pl_first | dut.u_port``k``.rx_pl_end); \
  qualified($sformatf("u_port%0d.rx_pl_good", k), dut.u_port``k``.rx_pl_good,                       \
            dut.u_port``k``.rx_pl_end);                                                             \
  qualified($sformatf("u_port%0d.rx_head_weight", k), dut.u_port``k``.rx_head_weight,               \
            |dut.u_port``k``.rx_head_valid);                                                        \
  qualified($sformatf("u_port%0d.rx_head_dest", k), dut.u_port``k``.rx_head_dest,                   \
            |dut.u_port``k``.rx_head_valid);                                                        \
  qualified($sformatf("u_port%0d.rx_hd_data", k), dut.u_port``k``.rx_hd_data,                       \
            dut.u_port``k``.rx_hd_valid);                                                           \
  qualified($sformatf("u_port%0d.rx_hd_last", k), dut.u_port``k``.rx_hd_last,                       \
            dut.u_port``k``.rx_hd_valid);

module hub_xcheck_tb;

  // Links up on ports 0, 3 and 6, at Gen 1 on port 3
  localparam logic [7:0] LINK_UP = 8'b0100_1001;
  localparam logic [7:0] GEN2    = 8'b1111_0111;

  localparam int SYNC_CYCLES  = 64;
  localparam int CHECK_CYCLES = 400;

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic hclk     = 1'b0;

  always #0.5 clk_core = ~clk_core;
  always #2.5 hclk     = ~hclk;

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------
  logic        rst_n;
  logic        hresetn;
  logic        div_sync;

  logic [63:0] pcs_tx_data  [8];
  logic        pcs_tx_valid [8];
  logic        pcs_tx_start [8];
  logic        pcs_tx_type  [8];

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic [7:0]  scan_out;

  hub dut (
    .clk_core      (clk_core),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .div_sync      (div_sync),
    `XCHECK_PCS(0)
    `XCHECK_PCS(1)
    `XCHECK_PCS(2)
    `XCHECK_PCS(3)
    `XCHECK_PCS(4)
    `XCHECK_PCS(5)
    `XCHECK_PCS(6)
    `XCHECK_PCS(7)
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  int    unknown_count = 0;
  string reported [$];

  // Each signal is reported once, at its first unknown sample
  function automatic void report(string name, logic [63:0] value);
    foreach (reported[i]) begin
      if (reported[i] == name) begin
        return;
      end
    end
    reported.push_back(name);
    unknown_count++;
    $display("XCHECK unknown %s = %h at %0t ps", name, value, $time);
  endfunction

  function automatic void control(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      report(name, value);
    end
  endfunction

  function automatic void qualified(string name, logic [63:0] value, logic valid);
    if (valid === 1'b1 && $isunknown(value)) begin
      report(name, value);
    end
  endfunction

  task automatic check_outputs();
    for (int k = 0; k < 8; k++) begin
      control($sformatf("pcs%0d_tx_valid", k), pcs_tx_valid[k]);
      control($sformatf("pcs%0d_tx_start", k), pcs_tx_start[k]);
      control($sformatf("pcs%0d_tx_type", k), pcs_tx_type[k]);
      qualified($sformatf("pcs%0d_tx_data", k), pcs_tx_data[k], pcs_tx_valid[k]);
    end
    control("ahb_hreadyout", ahb_hreadyout);
    control("ahb_hresp", ahb_hresp);
    control("ahb_irq", ahb_irq);
    control("scan_out", scan_out);

    `XCHECK_PARTITION(0)
    `XCHECK_PARTITION(1)
    `XCHECK_PARTITION(2)
    `XCHECK_PARTITION(3)
    `XCHECK_PARTITION(4)
    `XCHECK_PARTITION(5)
    `XCHECK_PARTITION(6)
    `XCHECK_PARTITION(7)
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  int transmitting;

  initial begin
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    div_sync   = 1'b0;
    ahb_hsel   = 1'b0;
    ahb_haddr  = 12'd0;
    ahb_htrans = 2'd0;

    // One div_sync pulse during reset
    repeat (8) @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    repeat (24) @(negedge clk_core);

    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    repeat (8) @(negedge clk_core);
    rst_n = 1'b1;

    repeat (SYNC_CYCLES) @(negedge clk_core);

    transmitting = 0;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      check_outputs();
      for (int k = 0; k < 8; k++) begin
        if (pcs_tx_valid[k] === 1'b1) begin
          transmitting |= 1 << k;
        end
      end
    end

    // One register read for the read data
    @(posedge hclk);
    #0.2;
    ahb_hsel   = 1'b1;
    ahb_haddr  = 12'h00C;
    ahb_htrans = 2'd2;
    @(posedge hclk);
    #0.2;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'd0;
    for (int cycle = 0; cycle < 64 && ahb_hreadyout !== 1'b1; cycle++) begin
      control("ahb_hreadyout", ahb_hreadyout);
      control("ahb_hresp", ahb_hresp);
      @(posedge hclk);
      #0.2;
    end
    if (ahb_hreadyout !== 1'b1) begin
      $display("XCHECK read of STATUS did not complete");
      unknown_count++;
    end else begin
      control("ahb_hrdata", ahb_hrdata);
      control("ahb_hresp", ahb_hresp);
      $display("XCHECK STATUS = %h", ahb_hrdata);
    end

    // The links that are up must be sending idle blocks
    if (transmitting[7:0] != LINK_UP) begin
      $display("XCHECK transmitting ports %b, links up %b", transmitting[7:0], LINK_UP);
      unknown_count++;
    end

    if (unknown_count != 0) begin
      $display("XCHECK FAIL: %0d unknown or missing", unknown_count);
      $fatal(1);
    end
    $display("XCHECK PASS: every control output known for %0d CLK_CORE cycles", CHECK_CYCLES);
    $finish;
  end

endmodule
