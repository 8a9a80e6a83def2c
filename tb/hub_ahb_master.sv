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

  ahb_request address_phase;
  ahb_request data_phase;
  bit         ready;
  bit         error_pending;
  int         waited;
  int         transfers;

  initial begin
    ahb_hsel      = 0;
    ahb_haddr     = '0;
    ahb_htrans    = 2'b00;
    ahb_hwrite    = 0;
    ahb_hsize     = 3'd2;
    ahb_hwdata    = '0;
    address_phase = null;
    data_phase    = null;
    error_pending = 0;
    waited        = 0;
    transfers     = 0;
  end

  // Requests are picked up 1.5 ns after a rising edge, so one queued right
  // after a reset release has its address phase in the first cycle. A
  // queued request starts its address phase during the data phase of the
  // one before it. Signals are sampled 1 ns before the next edge to avoid
  // racing the slave.
  always begin
    @(posedge hclk);
    #1.5;

    // Address phase
    if (address_phase == null && ahb_requests.size() > 0) begin
      address_phase = ahb_requests.pop_front();
      if (data_phase != null)
        ahb_pipelined++;
    end
    if (address_phase != null) begin
      ahb_hsel   = 1;
      ahb_haddr  = address_phase.address;
      ahb_htrans = 2'b10;
      ahb_hwrite = address_phase.write;
      ahb_hsize  = address_phase.size;
    end
    else begin
      ahb_hsel   = 0;
      ahb_htrans = 2'b00;
    end

    // Data phase
    if (data_phase != null)
      ahb_hwdata = data_phase.write_data;

    #2.5;
    ready = ahb_hreadyout;
    if (data_phase != null) begin
      data_phase.read_data = ahb_hrdata;
      data_phase.error     = ahb_hresp;
      if (ahb_hresp && !ready)
        error_pending = 1;
      waited++;
      if (ready || waited >= WAIT_LIMIT) begin
        if (!ready)
          fail($sformatf("AHB %s at %h never completed", data_phase.write ? "write" : "read", data_phase.address));
        if (data_phase.error && !error_pending)
          fail($sformatf("AHB ERROR at %h without its first low-ready cycle", data_phase.address));
        transfers++;
        data_phase.done = 1;
        data_phase      = null;
        ready           = 1;
        waited          = 0;
      end
    end
    else if (address_phase != null) begin
      waited++;
      if (waited >= WAIT_LIMIT) begin
        fail($sformatf("AHB %s at %h never left its address phase", address_phase.write ? "write" : "read",
                       address_phase.address));
        address_phase.done = 1;
        address_phase      = null;
      end
    end

    if (ready && address_phase != null) begin
      data_phase    = address_phase;
      address_phase = null;
      error_pending = 0;
      waited        = 0;
    end
  end

endmodule
