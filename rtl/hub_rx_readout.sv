// ==========================================================================
// hub_rx_readout.sv : queue heads and granted header quads
// ==========================================================================

module hub_rx_readout (
  input  logic         clk_d2,
  input  logic         rst_d2,
  input  logic         upstream,

  input  logic         tx_grant,
  input  logic [1:0]   tx_grant_queue,

  input  logic         header_only_valid,
  input  logic [99:0]  header_only_entry,
  input  logic         periodic_valid,
  input  logic [99:0]  periodic_entry,
  input  logic         async_valid,
  input  logic [99:0]  async_entry,
  output logic         pop_header_only,
  output logic         pop_periodic,
  output logic         pop_async,

  output logic [2:0]   rx_head_valid,
  output logic [15:0]  rx_head_weight,
  output logic [11:0]  rx_head_dest,
  output logic         rx_hd_valid,
  output logic [31:0]  rx_hd_data,
  output logic         rx_hd_last
);

  localparam logic [1:0] QUEUE_HEADER_ONLY = 2'd0;
  localparam logic [1:0] QUEUE_PERIODIC    = 2'd1;
  localparam logic [1:0] QUEUE_ASYNC       = 2'd2;

  // --------------------------------------------------------------------------
  // Grant input register
  // --------------------------------------------------------------------------
  logic       grant;
  logic [1:0] grant_queue;

  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      grant       <= 1'b0;
      grant_queue <= '0;
    end else begin
      grant       <= tx_grant;
      grant_queue <= tx_grant_queue;
    end
  end

  // --------------------------------------------------------------------------
  // Readout sequence
  // --------------------------------------------------------------------------
  // The head stays in its queue while its three quads are read and is popped
  // with the last one, so a push can never overwrite it mid-readout.
  logic [2:0] head_present;
  logic       grant_taken;
  logic       reading;
  logic [1:0] reading_queue;
  logic [1:0] reading_index;
  logic [1:0] select_queue;
  logic [1:0] select_index;
  logic       reading_last;

  assign head_present = {async_valid, periodic_valid, header_only_valid};

  always_comb begin
    case (grant_queue)
      QUEUE_HEADER_ONLY: grant_taken = grant & ~reading & head_present[0];
      QUEUE_PERIODIC:    grant_taken = grant & ~reading & head_present[1];
      QUEUE_ASYNC:       grant_taken = grant & ~reading & head_present[2];
      default:           grant_taken = 1'b0;
    endcase
  end

  assign select_queue = reading ? reading_queue : grant_queue;
  assign select_index = reading ? reading_index : 2'd0;
  assign reading_last = reading & reading_index == 2'd2;

  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      reading       <= 1'b0;
      reading_queue <= '0;
      reading_index <= '0;
    end else if (grant_taken) begin
      reading       <= 1'b1;
      reading_queue <= grant_queue;
      reading_index <= 2'd1;
    end else if (reading_last) begin
      reading <= 1'b0;
    end else if (reading) begin
      reading_index <= reading_index + 2'd1;
    end
  end

  assign pop_header_only = reading_last & reading_queue == QUEUE_HEADER_ONLY;
  assign pop_periodic    = reading_last & reading_queue == QUEUE_PERIODIC;
  assign pop_async       = reading_last & reading_queue == QUEUE_ASYNC;

  // --------------------------------------------------------------------------
  // Header quads
  // --------------------------------------------------------------------------
  logic [95:0] select_header;
  logic [31:0] select_quad;

  always_comb begin
    case (select_queue)
      QUEUE_HEADER_ONLY: select_header = header_only_entry[95:0];
      QUEUE_PERIODIC:    select_header = periodic_entry[95:0];
      default:           select_header = async_entry[95:0];
    endcase

    case (select_index)
      2'd0:    select_quad = select_header[31:0];
      2'd1:    select_quad = select_header[63:32];
      default: select_quad = select_header[95:64];
    endcase
  end

  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      rx_hd_valid <= 1'b0;
      rx_hd_data  <= '0;
      rx_hd_last  <= 1'b0;
    end else begin
      rx_hd_valid <= grant_taken | reading;
      rx_hd_data  <= select_quad;
      rx_hd_last  <= reading_last;
    end
  end

  // --------------------------------------------------------------------------
  // Queue heads
  // --------------------------------------------------------------------------
  // A head being read is hidden until the queue shows its successor
  logic [2:0]  head_busy;
  logic [2:0]  head_shown;
  logic [3:0]  header_only_tag;
  logic [3:0]  periodic_tag;
  logic [3:0]  async_tag;
  logic [15:0] periodic_weight;
  logic [15:0] async_weight;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      head_busy[i] = (grant_taken & grant_queue == 2'(i)) | (reading & reading_queue == 2'(i));
    end
  end

  assign head_shown      = head_present & ~head_busy;
  assign header_only_tag = header_only_entry[99:96];
  assign periodic_tag    = periodic_entry[99:96];
  assign async_tag       = async_entry[99:96];

  // Weight field of DW0, else 8 at Gen 2 and 4 at Gen 1 (tag bit 0)
  assign periodic_weight = periodic_entry[20:5] != 16'd0 ? periodic_entry[20:5]
                         : periodic_tag[0] ? 16'd8 : 16'd4;
  assign async_weight    = async_entry[20:5] != 16'd0 ? async_entry[20:5]
                         : async_tag[0] ? 16'd8 : 16'd4;

  always_ff @(posedge clk_d2) begin
    if (rst_d2) begin
      rx_head_valid  <= '0;
      rx_head_weight <= '0;
      rx_head_dest   <= '0;
    end else begin
      rx_head_valid <= head_shown;

      if (upstream) begin
        rx_head_weight <= 16'd0;
      end else if (head_shown[2]) begin
        rx_head_weight <= async_weight;
      end else if (head_shown[1]) begin
        rx_head_weight <= periodic_weight;
      end else begin
        rx_head_weight <= 16'd0;
      end

      if (upstream) begin
        rx_head_dest[3:0]  <= head_shown[0] ? header_only_tag : 4'd0;
        rx_head_dest[7:4]  <= head_shown[1] ? periodic_tag : 4'd0;
        rx_head_dest[11:8] <= head_shown[2] ? async_tag : 4'd0;
      end else begin
        rx_head_dest <= 12'd0;
      end
    end
  end

endmodule
