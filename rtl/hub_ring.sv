// ==========================================================================
// hub_ring.sv : ring pointers and SRAM ports of one slice
// ==========================================================================

module hub_ring (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        payload_valid,
  input  logic [31:0] payload_data,
  input  logic        payload_ring,
  input  logic        payload_first,
  input  logic        payload_end,
  input  logic        payload_good,

  input  logic        read_request,
  input  logic        read_ring,
  output logic        read_accept,
  input  logic        skip,
  input  logic [7:0]  skip_words,
  output logic        read_data_valid,

  output logic        async_chip_enable,
  output logic        async_write_enable,
  output logic [7:0]  async_address,
  output logic        periodic_chip_enable,
  output logic        periodic_write_enable,
  output logic [7:0]  periodic_address,
  output logic [63:0] write_data
);

  logic [7:0]  write_pointer [2];
  logic [7:0]  start_pointer [2];
  logic [7:0]  read_pointer  [2];
  logic [31:0] low_quad;
  logic        low_pending;
  logic        payload_open;
  logic        write_ring;
  logic        write_pending;
  logic [7:0]  write_address;
  logic        complete;
  logic        flush;
  logic        read_in_sram;

  // --------------------------------------------------------------------------
  // Word packing
  // --------------------------------------------------------------------------
  // The two rings share the packer and the write data register, which drives
  // both SRAMs, because one payload arrives at a time. A word is completed at
  // most once in four cycles, and a quad never shares a cycle with its end.
  assign complete = payload_valid && low_pending && !payload_first;
  assign flush    = payload_end && payload_good && low_pending;

  always_ff @(posedge clk) begin
    if (payload_valid && !complete) begin
      low_quad <= payload_data;
    end

    if (complete) begin
      write_data <= {payload_data, low_quad};
    end else if (flush) begin
      write_data <= {32'd0, low_quad};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_pending   <= 1'b0;
      payload_open  <= 1'b0;
      write_ring    <= 1'b0;
      write_pending <= 1'b0;
      write_address <= 8'd0;
      for (int r = 0; r < 2; r++) begin
        write_pointer[r] <= 8'd0;
        start_pointer[r] <= 8'd0;
      end
    end else begin
      write_pending <= complete || flush;

      if (payload_first) begin
        start_pointer[payload_ring] <= write_pointer[payload_ring];
        write_ring                  <= payload_ring;
        payload_open                <= 1'b1;
      end

      if (payload_valid) begin
        low_pending <= !complete;
      end else if (payload_first) begin
        low_pending <= 1'b0;
      end

      if (complete || flush) begin
        write_address             <= write_pointer[write_ring];
        write_pointer[write_ring] <= write_pointer[write_ring] + 8'd1;
      end

      // A payload that ends without an open start, or in the cycle of its
      // own start marker, wrote nothing. Its ring's pointer already stands
      // at its start, and the registers of the previous payload must not be
      // taken for its own.
      if (payload_end) begin
        low_pending  <= 1'b0;
        payload_open <= 1'b0;
        if (!payload_good && payload_open && !payload_first) begin
          write_pointer[write_ring] <= start_pointer[write_ring];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // SRAM ports, write first
  // --------------------------------------------------------------------------
  logic       write_async;
  logic       write_periodic;
  logic       read_async;
  logic       read_periodic;
  logic [7:0] read_step;

  assign read_accept    = read_request && !(write_pending && write_ring == read_ring);
  assign write_async    = write_pending && !write_ring;
  assign write_periodic = write_pending && write_ring;
  assign read_async     = read_accept && !read_ring;
  assign read_periodic  = read_accept && read_ring;

  // The step is chosen from registers alone, since a skip never meets a read,
  // and the late read accept only enables the pointer.
  assign read_step      = skip ? skip_words : 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      async_chip_enable     <= 1'b0;
      async_write_enable    <= 1'b0;
      async_address         <= 8'd0;
      periodic_chip_enable  <= 1'b0;
      periodic_write_enable <= 1'b0;
      periodic_address      <= 8'd0;
      for (int r = 0; r < 2; r++) begin
        read_pointer[r] <= 8'd0;
      end
    end else begin
      async_chip_enable     <= write_async || read_async;
      async_write_enable    <= write_async;
      periodic_chip_enable  <= write_periodic || read_periodic;
      periodic_write_enable <= write_periodic;

      if (write_async) begin
        async_address <= write_address;
      end else if (read_async) begin
        async_address <= read_pointer[0];
      end

      if (write_periodic) begin
        periodic_address <= write_address;
      end else if (read_periodic) begin
        periodic_address <= read_pointer[1];
      end

      if (read_accept || skip) begin
        read_pointer[read_ring] <= read_pointer[read_ring] + read_step;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data timing
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_in_sram    <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_in_sram    <= read_accept;
      read_data_valid <= read_in_sram;
    end
  end

endmodule
