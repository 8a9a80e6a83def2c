// ==========================================================================
// hub_ahb_master.sv : AHB-Lite master for register tests
// ==========================================================================
`timescale 1ns/1ps

module hub_ahb_master (
  input  logic        hclk,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  input  logic        ahb_hreadyout,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp
);

  import hub_tb_pkg::*;

  localparam int WAIT_LIMIT = 400;

  ahb_request request;
  bit         ready;
  bit         error_pending;
  int         waited;
  int         transfers;

  initial begin
    ahb_hsel   = 0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = '0;
    transfers  = 0;
  end

  // Requests are picked up 1.5 ns after a rising edge, so one queued right
  // after a reset release has its address phase in the first cycle.
  // Signals are sampled 1 ns before the next edge to avoid racing the slave.
  always begin
    @(posedge hclk);
    #1.5;
    if (ahb_requests.size() > 0) begin
      request = ahb_requests.pop_front();

      // Address phase
      ahb_hsel   = 1;
      ahb_haddr  = request.address;
      ahb_htrans = 2'b10;
      ahb_hwrite = request.write;
      ahb_hsize  = request.size;
      waited     = 0;
      do begin
        #2.5;
        ready = ahb_hreadyout;
        @(posedge hclk);
        #1.5;
        waited++;
      end while (!ready && waited < WAIT_LIMIT);

      // Data phase
      ahb_hsel      = 0;
      ahb_htrans    = 2'b00;
      ahb_hwdata    = request.write_data;
      error_pending = 0;
      waited        = 0;
      do begin
        #2.5;
        ready             = ahb_hreadyout;
        request.read_data = ahb_hrdata;
        request.error     = ahb_hresp;
        if (ahb_hresp && !ready)
          error_pending = 1;
        if (!ready) begin
          @(posedge hclk);
          #1.5;
        end
        waited++;
      end while (!ready && waited < WAIT_LIMIT);

      if (waited >= WAIT_LIMIT)
        fail($sformatf("AHB %s at %h never completed", request.write ? "write" : "read", request.address));
      if (request.error && !error_pending)
        fail($sformatf("AHB ERROR at %h without its first low-ready cycle", request.address));
      transfers++;
      request.done = 1;
    end
  end

endmodule
