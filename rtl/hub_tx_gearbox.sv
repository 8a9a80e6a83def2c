// ==========================================================================
// hub_tx_gearbox.sv : transmit quads to PCS blocks
// ==========================================================================

module hub_tx_gearbox (
  input  logic        clk_d2,
  input  logic        rst_d2,
  input  logic        clk_d4,
  input  logic        rst_d4,
  input  logic        link_active,
  input  logic        txq_valid,
  input  logic [31:0] txq_data,
  output logic        txq_ready,
  output logic [63:0] pcs_tx_data,
  output logic        pcs_tx_valid,
  output logic        pcs_tx_start,
  output logic        pcs_tx_type,
  input  logic        pcs_tx_ready,
  input  logic        recovery_request,
  output logic        pcs_recovery
);

  // ------------------------------------------------------------------------
  // Block store
  // ------------------------------------------------------------------------
  // CLK_D2 and CLK_D4 are synchronous, so each side reads the other's
  // pointer directly on a single-cycle timed path.
  logic [63:0] blocks [2];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        store_full;
  logic        store_empty;
  logic        link_seen;
  logic        running;

  assign store_full  = (write_pointer ^ read_pointer) == 2'b10;
  assign store_empty = write_pointer == read_pointer;

  // ------------------------------------------------------------------------
  // Quad pairing on CLK_D2
  // ------------------------------------------------------------------------
  logic [31:0] pending_quad;
  logic        pending_valid;
  logic        push;
  logic [63:0] push_block;

  assign running   = link_active && link_seen;
  assign txq_ready = running && !(pending_valid && store_full);

  // A lone quad is padded with an idle quad only when the engine offers
  // nothing, which it does only between packets.
  always_comb begin
    push       = 1'b0;
    push_block = {txq_data, pending_quad};
    if (running && pending_valid) begin
      if (txq_valid && txq_ready) begin
        push = 1'b1;
      end else if (!txq_valid && !store_full) begin
        push       = 1'b1;
        push_block = {32'd0, pending_quad};
      end
    end
  end

  always_ff @(posedge clk_d2) begin
    if (rst_d2 || !running) begin
      pending_valid <= 1'b0;
    end else if (txq_valid && txq_ready) begin
      pending_valid <= !pending_valid;
    end else if (push) begin
      pending_valid <= 1'b0;
    end

    if (txq_valid && txq_ready && !pending_valid) begin
      pending_quad <= txq_data;
    end

    if (push) begin
      blocks[write_pointer[0]] <= push_block;
    end

    if (rst_d2) begin
      write_pointer <= 2'd0;
    end else if (push) begin
      write_pointer <= write_pointer + 2'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Block output on CLK_D4
  // ------------------------------------------------------------------------
  // While the link is down the store is emptied by moving the read pointer.
  always_ff @(posedge clk_d4) begin
    if (rst_d4) begin
      link_seen    <= 1'b0;
      pcs_tx_valid <= 1'b0;
      pcs_tx_start <= 1'b1;
      pcs_tx_data  <= 64'd0;
      read_pointer <= 2'd0;
    end else begin
      link_seen <= link_active;
      if (!link_active) begin
        pcs_tx_valid <= 1'b0;
        pcs_tx_start <= 1'b1;
        pcs_tx_data  <= 64'd0;
        read_pointer <= write_pointer;
      end else if (!pcs_tx_valid || pcs_tx_ready) begin
        pcs_tx_valid <= 1'b1;
        pcs_tx_start <= pcs_tx_valid ? !pcs_tx_start : 1'b1;
        if (store_empty) begin
          pcs_tx_data <= 64'd0;
        end else begin
          pcs_tx_data  <= blocks[read_pointer[0]];
          read_pointer <= read_pointer + 2'd1;
        end
      end
    end
  end

  // Every offered block is a data block
  assign pcs_tx_type = pcs_tx_valid;

  always_ff @(posedge clk_d4) begin
    if (rst_d4) begin
      pcs_recovery <= 1'b0;
    end else begin
      pcs_recovery <= link_active && recovery_request;
    end
  end

endmodule
