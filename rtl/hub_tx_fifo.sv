// ==========================================================================
// hub_tx_fifo.sv : transmit quad FIFO, two writes one read
// ==========================================================================

module hub_tx_fifo #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             scan_mode,
  input  logic [1:0]       write_count,
  input  logic [WIDTH-1:0] write_first,
  input  logic [WIDTH-1:0] write_second,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  input  logic             head_pop,
  output logic [6:0]       level
);

  // ------------------------------------------------------------------------
  // Storage
  // ------------------------------------------------------------------------
  // 64 quads in two banks by address parity, so a beat of two quads writes
  // one row of each bank.
  logic [WIDTH-1:0] even_bank [32];
  logic [WIDTH-1:0] odd_bank  [32];
  logic [6:0]       write_pointer;
  logic [6:0]       read_pointer;
  logic [4:0]       row_after;
  logic             even_write;
  logic             odd_write;
  logic [4:0]       even_row;
  logic [4:0]       odd_row;
  logic [WIDTH-1:0] even_data;
  logic [WIDTH-1:0] odd_data;

  assign level       = write_pointer - read_pointer;
  assign row_after   = write_pointer[5:1] + 5'd1;

  // ------------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------------
  always_comb begin
    if (write_pointer[0]) begin
      odd_write  = write_count != 2'd0;
      even_write = write_count == 2'd2;
      odd_row    = write_pointer[5:1];
      even_row   = row_after;
      odd_data   = write_first;
      even_data  = write_second;
    end else begin
      even_write = write_count != 2'd0;
      odd_write  = write_count == 2'd2;
      even_row   = write_pointer[5:1];
      odd_row    = write_pointer[5:1];
      even_data  = write_first;
      odd_data   = write_second;
    end
  end

  // Each row is written through its own clock gate in place of a hold
  // multiplexer on every flop.
  for (genvar r = 0; r < 32; r++) begin : g_row
    logic             even_clock;
    logic             odd_clock;
    logic [WIDTH-1:0] even_stored;
    logic [WIDTH-1:0] odd_stored;

    hub_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (even_write & even_row == 5'(r)),
      .test_enable (scan_mode),
      .gated_clk   (even_clock)
    );

    hub_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (odd_write & odd_row == 5'(r)),
      .test_enable (scan_mode),
      .gated_clk   (odd_clock)
    );

    always_ff @(posedge even_clock) begin
      even_stored <= even_data;
    end

    always_ff @(posedge odd_clock) begin
      odd_stored <= odd_data;
    end

    assign even_bank[r] = even_stored;
    assign odd_bank[r]  = odd_stored;
  end

  // ------------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------------
  // The head register is loaded from the entry at the registered read
  // pointer, so the pop decision only drives enables.
  logic load;

  assign load = (!head_valid || head_pop) && write_pointer != read_pointer;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      head_valid    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {5'd0, write_count};
      if (load) begin
        read_pointer <= read_pointer + 7'd1;
        head_valid   <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end

    if (load) begin
      head <= read_pointer[0] ? odd_bank[read_pointer[5:1]] : even_bank[read_pointer[5:1]];
    end
  end

endmodule
