// ==========================================================================
// hub_tx_queue.sv : small first-in first-out queue
// ==========================================================================

module hub_tx_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     clear,
  input  logic                     scan_mode,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int INDEX = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [INDEX-1:0] write_index;
  logic [INDEX-1:0] read_index;

  // One clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    hub_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_index == INDEX'(i)),
      .test_enable (scan_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_data;
    end

    assign entries[i] = stored;
  end

  // The user never pushes when full nor pops when empty
  always_ff @(posedge clk) begin
    if (clear) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + (INDEX+1)'(push) - (INDEX+1)'(pop);
    end
  end

  assign head = entries[read_index];

endmodule
