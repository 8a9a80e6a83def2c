// ==========================================================================
// hub_desc_queue.sv : descriptor queue with visible head
// ==========================================================================

module hub_desc_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 100
) (
  input  logic             clk_d2,
  input  logic             rst_d2,
  input  logic             scan_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [3:0]       count
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     write_enable;
  logic                     read_enable;

  assign head_valid   = count != 4'd0;
  assign read_enable  = pop & head_valid;
  assign write_enable = push & (count != 4'(DEPTH) | read_enable);

  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end

      if (read_enable) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end

      if (write_enable & ~read_enable) begin
        count <= count + 4'd1;
      end else if (read_enable & ~write_enable) begin
        count <= count - 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // Each entry is written through its own clock gate in place of a hold
  // multiplexer on every flop. Entries have no reset, because an entry is
  // read only after it is written.
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    hub_clock_gate u_gate (
      .clk         (clk_d2),
      .enable      (write_enable & write_pointer == POINTER_WIDTH'(i)),
      .test_enable (scan_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  assign head_data = entry[read_pointer];

endmodule
