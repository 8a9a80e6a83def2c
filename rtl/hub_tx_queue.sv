// ==========================================================================
// hub_tx_queue.sv : small first-in first-out queue
// ==========================================================================

module hub_tx_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     clear,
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

  // The user never pushes when full nor pops when empty
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= push_data;
    end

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
