// ==========================================================================
// hub_pkg.sv : link format constants and check codes
// ==========================================================================

package hub_pkg;

  // --------------------------------------------------------------------------
  // Framing symbols
  // --------------------------------------------------------------------------
  localparam logic [7:0] SYM_SHP = 8'hFB;
  localparam logic [7:0] SYM_SDH = 8'h3C;
  localparam logic [7:0] SYM_SDP = 8'h5C;
  localparam logic [7:0] SYM_END = 8'hFD;
  localparam logic [7:0] SYM_EDB = 8'h7C;
  localparam logic [7:0] SYM_SLC = 8'hDC;
  localparam logic [7:0] SYM_EPF = 8'hF7;

  localparam logic [31:0] OS_HPSTART  = {SYM_EPF, SYM_SHP, SYM_SHP, SYM_SHP};
  localparam logic [31:0] OS_DPHSTART = {SYM_EPF, SYM_SDH, SYM_SDH, SYM_SDH};
  localparam logic [31:0] OS_DPPSTART = {SYM_EPF, SYM_SDP, SYM_SDP, SYM_SDP};
  localparam logic [31:0] OS_DPPEND   = {SYM_EPF, SYM_END, SYM_END, SYM_END};
  localparam logic [31:0] OS_DPPABORT = {SYM_EPF, SYM_EDB, SYM_EDB, SYM_EDB};
  localparam logic [31:0] OS_LCSTART  = {SYM_EPF, SYM_SLC, SYM_SLC, SYM_SLC};

  // --------------------------------------------------------------------------
  // Packet types and link commands
  // --------------------------------------------------------------------------
  localparam logic [4:0] TYPE_LMP = 5'h00;
  localparam logic [4:0] TYPE_TP  = 5'h04;
  localparam logic [4:0] TYPE_DP  = 5'h08;
  localparam logic [4:0] TYPE_ITP = 5'h0C;

  localparam logic [3:0] LC_LGOOD = 4'd0;
  localparam logic [3:0] LC_LCRD1 = 4'd1;
  localparam logic [3:0] LC_LCRD2 = 4'd2;
  localparam logic [3:0] LC_LRTY  = 4'd3;
  localparam logic [3:0] LC_LBAD  = 4'd4;

  localparam int MAX_PAYLOAD_WORDS = 128;
  localparam int RING_WORDS        = 256;

  // --------------------------------------------------------------------------
  // Check codes
  // --------------------------------------------------------------------------
  // Message bits enter from bit 0 upward; the field is the complement.
  function automatic logic [4:0] crc5(input logic [10:0] message);
    logic [4:0] state;
    logic       feedback;
    state = 5'h1F;
    for (int i = 0; i < 11; i++) begin
      feedback = message[i] ^ state[4];
      state = {state[3:0], 1'b0};
      if (feedback) state = state ^ 5'h05;
    end
    return ~state;
  endfunction

  function automatic logic [15:0] crc16_step(input logic [15:0] state_in, input logic [31:0] quad);
    logic [15:0] state;
    logic        feedback;
    state = state_in;
    for (int i = 0; i < 32; i++) begin
      feedback = quad[i] ^ state[15];
      state = {state[14:0], 1'b0};
      if (feedback) state = state ^ 16'h100B;
    end
    return state;
  endfunction

  function automatic logic [31:0] crc32_step(input logic [31:0] state_in, input logic [31:0] quad);
    logic [31:0] state;
    logic        feedback;
    state = state_in;
    for (int i = 0; i < 32; i++) begin
      feedback = quad[i] ^ state[31];
      state = {state[30:0], 1'b0};
      if (feedback) state = state ^ 32'h04C11DB7;
    end
    return state;
  endfunction

  function automatic logic [15:0] header_crc16(input logic [31:0] dw0, input logic [31:0] dw1, input logic [31:0] dw2);
    logic [15:0] state;
    state = 16'hFFFF;
    state = crc16_step(state, dw0);
    state = crc16_step(state, dw1);
    state = crc16_step(state, dw2);
    return ~state;
  endfunction

  // Link command word: command in bits 10:0, CRC-5 in bits 15:11
  function automatic logic [15:0] lcmd_word(input logic [10:0] command);
    return {crc5(command), command};
  endfunction

  // Link control word: sequence number in bits 19:16, CRC-5 of bits 26:16
  function automatic logic [31:0] link_control_word(input logic [15:0] crc16, input logic [3:0] sequence_number);
    logic [10:0] covered;
    covered = {7'd0, sequence_number};
    return {crc5(covered), covered, crc16};
  endfunction

  // Three or four bytes of a quad that match an ordered set
  function automatic logic [2:0] os_matches(input logic [31:0] quad, input logic [31:0] pattern);
    logic [2:0] count;
    count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (quad[8*i +: 8] == pattern[8*i +: 8]) count = count + 3'd1;
    end
    return count;
  endfunction

endpackage
