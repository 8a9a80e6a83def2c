// ==========================================================================
// hub_bus_pkg.sv : forward bus beat and grant command types
// ==========================================================================

package hub_bus_pkg;

  // --------------------------------------------------------------------------
  // Forward bus beat
  // --------------------------------------------------------------------------
  // A beat with last set and no quad ends a packet that sent nothing, for
  // example a discard (cancel set) or a grant that found an empty queue.
  typedef struct packed {
    logic [7:0]  mask;
    logic        first;
    logic        last;
    logic        cancel;
    logic [1:0]  valid;
    logic [63:0] data;
  } hub_beat_t;

  localparam hub_beat_t BEAT_IDLE  = '0;
  localparam int        BEAT_WIDTH = 77;

  // --------------------------------------------------------------------------
  // Grant command from the merge or the router to a slice
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic       valid;
    logic [1:0] queue_id;
    logic       drop;
    logic       limit;
    logic [7:0] mask;
  } hub_grant_t;

  localparam hub_grant_t GRANT_IDLE  = '0;
  localparam int         GRANT_WIDTH = 13;

  // --------------------------------------------------------------------------
  // Queue codes and sizes
  // --------------------------------------------------------------------------
  localparam logic [1:0]  QUEUE_HEADER   = 2'd0;
  localparam logic [1:0]  QUEUE_PERIODIC = 2'd1;
  localparam logic [1:0]  QUEUE_ASYNC    = 2'd2;

  localparam logic [3:0]  DEST_HUB       = 4'd0;
  localparam logic [3:0]  DEST_ITP       = 4'd15;

  localparam logic [15:0] MAILBOX_BYTES  = 16'd64;

endpackage
