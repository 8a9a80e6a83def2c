// ==========================================================================
// hub_port_clocks.sv : divided clocks, divider phase and domain resets
// ==========================================================================

module hub_port_clocks (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       cfg_port_reset,
  input  logic       div_sync,
  input  logic       scan_mode,
  input  logic       clk_d2,
  input  logic       clk_d4,
  output logic       clk_d2_out,
  output logic       clk_d4_out,
  output logic [1:0] clk_phase,
  output logic       stat_phase_error,
  output logic       stat_in_reset,
  output logic       rst_core,
  output logic       rst_d2,
  output logic       rst_d4
);

  // ------------------------------------------------------------------------
  // Phase counter
  // ------------------------------------------------------------------------
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       phase_load;
  logic       phase_mismatch;
  logic       phase_conflict;
  logic       skip_pending;
  logic       suppress;
  logic       enable_d2;
  logic       enable_d4;

  // A div_sync is taken only while the chip reset holds every domain, so a
  // late pulse never moves a divided-clock edge under traffic. A late pulse
  // that disagrees is only reported.
  assign phase_load = div_sync && !rst_n;

  // A load of phase 1 puts the next CLK_D4 edge three edges after the
  // sampled div_sync. The mismatch test is written so that an unknown
  // count before the first div_sync resolves to an agreeing pulse.
  always_comb begin
    phase_next     = phase + 2'd1;
    phase_mismatch = 1'b0;
    if (div_sync) begin
      if (phase != 2'd0) begin
        phase_mismatch = 1'b1;
      end
    end
    if (phase_load) begin
      phase_next = 2'd1;
    end
  end

  assign phase_conflict = phase_load && phase_mismatch;

  // A conflicting load blocks the rest of the old phase. When the old
  // count stood at 3, CLK_D4 has just risen on this same edge, so the first
  // CLK_D4 edge of the new phase is also skipped to keep four CLK_CORE
  // cycles between CLK_D4 edges.
  always_comb begin
    suppress = 1'b0;
    if (phase_conflict) begin
      suppress = 1'b1;
    end else if (skip_pending && phase_next == 2'd3) begin
      suppress = 1'b1;
    end
  end

  // Neither rst_n nor the port reset clears the divider, so the divided
  // clocks keep the PCS phase through every reset.
  always_ff @(posedge clk_core) begin
    phase <= phase_next;

    if (phase_conflict) begin
      skip_pending <= (phase == 2'd3);
    end else if (phase_next == 2'd3) begin
      skip_pending <= 1'b0;
    end

    enable_d2 <= 1'b0;
    enable_d4 <= 1'b0;
    if (!suppress) begin
      enable_d2 <= phase_next[0];
      enable_d4 <= (phase_next == 2'd3);
    end
  end

  assign clk_phase = phase;

  // ------------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------------
  hub_clock_gate u_gate_d2 (
    .clk         (clk_core),
    .enable      (enable_d2),
    .test_enable (scan_mode),
    .gated_clk   (clk_d2_out)
  );

  hub_clock_gate u_gate_d4 (
    .clk         (clk_core),
    .enable      (enable_d4),
    .test_enable (scan_mode),
    .gated_clk   (clk_d4_out)
  );

  // ------------------------------------------------------------------------
  // Phase error
  // ------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stat_phase_error <= 1'b0;
    end else if (phase_mismatch) begin
      stat_phase_error <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Domain resets
  // ------------------------------------------------------------------------
  logic core_reset;
  logic request_n;
  logic release_d2_n;
  logic release_d4_n;

  always_ff @(posedge clk_core) begin
    core_reset <= !rst_n || cfg_port_reset;
  end

  assign rst_core = core_reset;

  // In scan mode the synchronisers are bypassed from rst_n so that the
  // divided-domain resets stay controllable during shift.
  assign request_n = scan_mode ? rst_n : !core_reset;

  hub_reset_sync u_reset_d2 (
    .clk       (clk_d2),
    .rst_in_n  (request_n),
    .rst_out_n (release_d2_n)
  );

  hub_reset_sync u_reset_d4 (
    .clk       (clk_d4),
    .rst_in_n  (request_n),
    .rst_out_n (release_d4_n)
  );

  assign rst_d2 = scan_mode ? !rst_n : !release_d2_n;
  assign rst_d4 = scan_mode ? !rst_n : !release_d4_n;

  // ------------------------------------------------------------------------
  // Reset status
  // ------------------------------------------------------------------------
  // Sampled ahead of the reset tree, because the crossing to CLK_CORE has
  // one CLK_CORE cycle.
  always_ff @(posedge clk_core) begin
    stat_in_reset <= !release_d2_n;
  end

endmodule
