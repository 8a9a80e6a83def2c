// ==========================================================================
// hub_port_counters.sv : saturating link error counters
// ==========================================================================

module hub_port_counters (
  input  logic        clk_d2,
  input  logic        rst_d2,
  input  logic        ev_header_error,
  input  logic        ev_payload_error,
  input  logic        ev_framing_error,
  input  logic        ev_retry,
  input  logic        clk_core,
  input  logic        cfg_stat_clear,
  output logic [31:0] stat_errors
);

  // ------------------------------------------------------------------------
  // Clear request
  // ------------------------------------------------------------------------
  logic clear_toggle;
  logic clear_sample;
  logic clear_seen;
  logic clear;

  // The clear pulse lasts one CLK_CORE cycle, so it is turned into a toggle
  // that the CLK_D2 side compares, which also holds through a lengthened
  // divided-clock period. rst_d2 resets the toggle because this unit has no
  // core-domain reset of its own.
  always_ff @(posedge clk_core) begin
    if (rst_d2) begin
      clear_toggle <= 1'b0;
    end else if (cfg_stat_clear) begin
      clear_toggle <= !clear_toggle;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      clear_sample <= 1'b0;
      clear_seen   <= 1'b0;
    end else begin
      clear_sample <= clear_toggle;
      clear_seen   <= clear_sample;
    end
  end

  assign clear = clear_sample ^ clear_seen;

  // ------------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------------
  logic [3:0]       events;
  logic [3:0][7:0]  counts;

  assign events = {ev_retry, ev_framing_error, ev_payload_error, ev_header_error};

  always_ff @(posedge clk_d2) begin
    for (int i = 0; i < 4; i++) begin
      if (rst_d2 || clear) begin
        counts[i] <= 8'd0;
      end else if (events[i] && counts[i] != 8'hFF) begin
        counts[i] <= counts[i] + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Status register
  // ------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    stat_errors <= counts;
  end

endmodule
