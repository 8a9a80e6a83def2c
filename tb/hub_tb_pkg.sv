// ==========================================================================
// hub_tb_pkg.sv : testbench codes, packets, link controls and scoreboard
// ==========================================================================
`timescale 1ns/1ps

package hub_tb_pkg;

  // ------------------------------------------------------------------------
  // Link format
  // ------------------------------------------------------------------------

  localparam logic [31:0] HPSTART  = 32'hF7FBFBFB;
  localparam logic [31:0] DPHSTART = 32'hF73C3C3C;
  localparam logic [31:0] DPPSTART = 32'hF75C5C5C;
  localparam logic [31:0] DPPEND   = 32'hF7FDFDFD;
  localparam logic [31:0] DPPABORT = 32'hF77C7C7C;
  localparam logic [31:0] LCSTART  = 32'hF7DCDCDC;

  // SKP ordered set as a 128-bit block pair: SKP symbols, SKP_END and LFSR
  localparam logic [63:0] SKP_FIRST  = 64'hCCCCCCCC_CCCCCCCC;
  localparam logic [63:0] SKP_SECOND = 64'h5A3C1E33_CCCCCCCC;

  localparam int TYPE_LMP = 5'h00;
  localparam int TYPE_TP  = 5'h04;
  localparam int TYPE_DP  = 5'h08;
  localparam int TYPE_ITP = 5'h0C;

  localparam int COMMAND_LGOOD = 0;
  localparam int COMMAND_LCRD1 = 1;
  localparam int COMMAND_LCRD2 = 2;
  localparam int COMMAND_LRTY  = 3;
  localparam int COMMAND_LBAD  = 4;

  // Transfer types in DW1 bits 6:5
  localparam int XFER_CONTROL   = 0;
  localparam int XFER_ISOCH     = 1;
  localparam int XFER_BULK      = 2;
  localparam int XFER_INTERRUPT = 3;

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_PORT_RESET  = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_DISCARDS    = 12'h010;
  localparam logic [11:0] REG_STAT_CLEAR  = 12'h014;
  localparam logic [11:0] REG_PORT_ERRORS = 12'h020;
  localparam logic [11:0] REG_MB_STATUS   = 12'h040;
  localparam logic [11:0] REG_MB_POP      = 12'h044;
  localparam logic [11:0] REG_MB_RX_DW0   = 12'h048;
  localparam logic [11:0] REG_MB_RX_DATA  = 12'h080;
  localparam logic [11:0] REG_MB_TX_DW0   = 12'h0C0;
  localparam logic [11:0] REG_MB_TX_SEND  = 12'h0CC;
  localparam logic [11:0] REG_MB_TX_DATA  = 12'h100;

  localparam logic [31:0] HUB_ID = 32'h4C550001;

  // ------------------------------------------------------------------------
  // Packet fates and injected errors
  // ------------------------------------------------------------------------

  localparam int FATE_DELIVER = 0;   // every target exactly once, intact
  localparam int FATE_DISCARD = 1;   // discarded by the router or merge, counted
  localparam int FATE_DROP    = 2;   // dropped by the link layer
  localparam int FATE_MAYBE   = 3;   // lost to a reset or link drop, or intact
  localparam int FATE_NO_GOOD = 4;   // never intact, an aborted copy allowed
  localparam int FATE_MAILBOX = 5;   // held by the mailbox

  localparam int INJECT_NONE            = 0;
  localparam int INJECT_CRC16           = 1;
  localparam int INJECT_CRC32           = 2;
  localparam int INJECT_FRAMING         = 3;
  localparam int INJECT_ABORT           = 4;
  localparam int INJECT_PAYLOAD_FRAMING = 5;
  localparam int INJECT_NO_CREDIT       = 6;
  localparam int INJECT_SEQUENCE        = 7;   // header numbered one past the expected number
  localparam int INJECT_NO_PAYLOAD      = 8;   // Gen 2 data packet header with no DPPSTART after it
  localparam int INJECT_REPLICA         = 9;   // replica and payload of another length than DW1

  localparam int MAILBOX = 8;

  // Partner link drops placed by the blocks it sends
  localparam int DROP_NONE       = 0;
  localparam int DROP_START_HIGH = 1;   // after a block whose high quad is DPPSTART
  localparam int DROP_START_LOW  = 2;   // after a block of DPPSTART and the first payload quad
  localparam int DROP_END        = 3;   // after the block that carries DPPEND or DPPABORT

  // Where the partner's PCS may leave empty cycles and SKP pairs
  localparam int GAPS_NONE     = 0;
  localparam int GAPS_PAYLOAD  = 1;     // between payload data quads only
  localparam int GAPS_ANYWHERE = 2;     // at every 128-bit block boundary

  // Credits of a class that the ring rule lets a port advertise at most, and
  // the entries of each data descriptor queue (DESCRIPTORS in hub_port)
  localparam int CREDITS_OUTSTANDING = 2;
  localparam int DESCRIPTORS         = 8;

  // Ring size in words, and the bounds that let the ports show a lower
  // limit of each ring's content: a payload quad is in its ring this many
  // CLK_D2 cycles after the partner sends it, and a destination holds at
  // most this many words read from a ring but not yet at its PCS pins
  // (transmit FIFO, hold round trip, gearbox and bus stages)
  localparam int RING_WORDS      = 256;

  // Link command timeouts in CLK_D2 cycles
  localparam int ACK_TIMEOUT    = 1500;
  localparam int CREDIT_TIMEOUT = 2500;

  // A Gen 2 PCS takes at least 18 blocks in any 33 CLK_D4 cycles while the
  // early free report is on, and for this many CLK_D2 cycles after it is
  // turned off
  localparam int FLOOR_AFTER_OFF = 300;

  // Window of a recovery request around the timeout, counted from the
  // header's first quad at the partner. A timer starts when the transmitter
  // takes a header, a few cycles before that quad, and the request is
  // registered on CLK_D4. The credit timer starts only once the next header
  // is ready, which for a data packet waits for its payload to arrive.
  localparam int RECOVERY_EARLY = 16;
  localparam int RECOVERY_LATE  = 8;
  localparam int RECOVERY_READY = 40;
  localparam int RING_WRITE_LAG  = 40;
  localparam int RING_READ_AHEAD = 48;

  // ------------------------------------------------------------------------
  // Check codes
  // ------------------------------------------------------------------------

  function automatic logic [4:0] crc5_bits(input logic [10:0] message);
    logic [4:0] register;
    logic       feedback;
    register = 5'h1F;
    for (int i = 0; i < 11; i++) begin
      feedback = message[i] ^ register[4];
      register = {register[3:0], 1'b0};
      if (feedback)
        register = register ^ 5'h05;
    end
    return ~register;
  endfunction

  function automatic logic [15:0] crc16_header(input logic [31:0] dw0,
                                               input logic [31:0] dw1,
                                               input logic [31:0] dw2);
    logic [95:0] message;
    logic [15:0] register;
    logic        feedback;
    message  = {dw2, dw1, dw0};
    register = 16'hFFFF;
    for (int i = 0; i < 96; i++) begin
      feedback = message[i] ^ register[15];
      register = {register[14:0], 1'b0};
      if (feedback)
        register = register ^ 16'h100B;
    end
    return ~register;
  endfunction

  function automatic logic [31:0] crc32_quads(input logic [31:0] quads[$]);
    logic [31:0] register;
    logic        feedback;
    register = 32'hFFFFFFFF;
    foreach (quads[q])
      for (int i = 0; i < 32; i++) begin
        feedback = quads[q][i] ^ register[31];
        register = {register[30:0], 1'b0};
        if (feedback)
          register = register ^ 32'h04C11DB7;
      end
    return ~register;
  endfunction

  function automatic logic [15:0] command_word(input logic [10:0] command);
    return {crc5_bits(command), command};
  endfunction

  function automatic logic [10:0] command_code(input int group, input int value);
    logic [10:0] code;
    code       = '0;
    code[10:7] = 4'(group);
    code[3:0]  = 4'(value);
    return code;
  endfunction

  // LCSTART and its command quad, either with one bad byte or copy
  function automatic logic [63:0] command_block(input int group, input int value, input bit bad_copy,
                                                input bit bad_start);
    logic [15:0] word;
    logic [15:0] copy;
    logic [31:0] start;
    word  = command_word(command_code(group, value));
    copy  = word;
    start = LCSTART;
    if (bad_copy)
      copy[12] = ~copy[12];
    if (bad_start)
      start[15:8] = 8'h55;
    return {copy, word, start};
  endfunction

  function automatic logic [31:0] link_control_word(input logic [31:0] dw0,
                                                    input logic [31:0] dw1,
                                                    input logic [31:0] dw2,
                                                    input int          sequence_number);
    logic [31:0] word;
    word        = '0;
    word[15:0]  = crc16_header(dw0, dw1, dw2);
    word[19:16] = 4'(sequence_number);
    word[31:27] = crc5_bits(word[26:16]);
    return word;
  endfunction

  // ------------------------------------------------------------------------
  // Packet
  // ------------------------------------------------------------------------

  class hub_packet;
    int unsigned tag;
    int          source;
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    logic [31:0] data[$];
    int          inject;
    int          fate;
    logic [8:0]  targets;
    logic [8:0]  arrived;

    // Ring occupancy
    longint      quad_slots[$];
    int          quads_written;
    int          quads_out;
    bit          accepted;
    bit          cut;

    function new();
      tag     = 0;
      source  = 0;
      dw0     = '0;
      dw1     = '0;
      dw2     = '0;
      inject  = INJECT_NONE;
      fate    = FATE_DELIVER;
      targets = '0;
      arrived = '0;
      quads_written = 0;
      quads_out     = 0;
      accepted      = 0;
      cut           = 0;
    endfunction

    function int kind();
      return int'(dw0[4:0]);
    endfunction

    function bit is_data();
      return dw0[4:0] == TYPE_DP;
    endfunction

    function bit periodic();
      return dw1[5];
    endfunction

    function int length();
      return is_data() ? int'(dw1[31:16]) : 0;
    endfunction

    function int words();
      return (data.size() + 1) / 2;
    endfunction

    function int destination();
      for (int port = 1; port < 8; port++)
        if (targets[port])
          return port;
      return 0;
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Link partner controls
  // ------------------------------------------------------------------------

  class link_control;

    // Settings
    bit          gen2;
    bit          link_up;
    int          weight_field;
    int          ready_pattern;    // 0 every block, 1 20 in 33, 2 one in 4, 3 48 of 96, 4 none, 5 18 in 33
    bit          withhold;
    int          consume_delay;
    int          ack_delay;
    int          credit_limit;
    bit          ordered_set_gaps;
    int          gap_scope;
    int          empty_percent;    // boundaries in scope followed by one cycle without pcs_rx_valid
    int          skp_percent;      // boundaries in scope followed by a SKP block pair
    bit          quarter_rate;     // one block in four cycles, as a Gen 1 PCS delivers

    // One-shot injections
    bit          lbad_next_header;
    bit          bad_copy_next_command;
    int          drop_at;
    int          drop_ticks;       // CLK_D4 cycles down, or until the test raises the link if 0
    logic [63:0] raw_commands[$];
    int          lrty_allowed;
    int          spoil_lgoods;
    int          spoil_credits;

    // Recovery: a request is a failure unless allowed, and the partner
    // answers it by taking its link down for recovery_ticks CLK_D4 cycles
    bit          recovery_allowed;
    bit          answer_recovery;
    int          recovery_ticks;

    // Stimulus
    hub_packet   send_queue[$];

    // Observations
    bit          up;
    int          credits_held[2];
    int          max_credits_held[2];
    int          headers_sent;
    int          headers_received;
    int          packets_in_flight;
    int          lbad_seen;
    int          lbad_sent;
    int          lrty_seen;
    int          lrty_sent;
    int          retried_headers_received;
    int          lgood_checks;
    int          lgood_worst;
    int          acks_pending;
    int          max_acks_pending;
    int          aborts_received;
    int          unacknowledged[2];
    int          max_unacknowledged[2];
    int          max_lgood_run;
    int          lcrd_behind_lgoods;
    int          next_credit_letter[2];
    longint      sent_dp1024_slots[$];
    longint      received_dp1024_slots[$];
    longint      sent_header_slots[$];
    int          recovery_requests;
    longint      recovery_slot;
    longint      header_start_slots[$];
    hub_packet   drop_packet;
    bit          drop_high;
    int          empty_cycles;
    int          skp_pairs;

    function new();
      gen2                     = 1;
      link_up                  = 1;
      weight_field             = 0;
      ready_pattern            = 0;
      withhold                 = 0;
      consume_delay            = 2;
      ack_delay                = 0;
      credit_limit             = 4;
      ordered_set_gaps         = 0;
      gap_scope                = GAPS_NONE;
      empty_percent            = 0;
      skp_percent              = 0;
      quarter_rate             = 0;
      lbad_next_header         = 0;
      bad_copy_next_command    = 0;
      drop_at                  = DROP_NONE;
      drop_ticks               = 0;
      drop_packet              = null;
      drop_high                = 0;
      empty_cycles             = 0;
      skp_pairs                = 0;
      lrty_allowed             = 0;
      spoil_lgoods             = 0;
      spoil_credits            = 0;
      recovery_allowed         = 0;
      answer_recovery          = 1;
      recovery_ticks           = 50;
      recovery_requests        = 0;
      recovery_slot            = -1;
      next_credit_letter       = '{0, 0};
      up                       = 0;
      credits_held             = '{0, 0};
      max_credits_held         = '{0, 0};
      headers_sent             = 0;
      headers_received         = 0;
      packets_in_flight        = 0;
      lbad_seen                = 0;
      lbad_sent                = 0;
      lrty_seen                = 0;
      lrty_sent                = 0;
      retried_headers_received = 0;
      lgood_checks             = 0;
      lgood_worst              = 0;
      acks_pending             = 0;
      max_acks_pending         = 0;
      aborts_received          = 0;
      unacknowledged           = '{0, 0};
      max_unacknowledged       = '{0, 0};
      max_lgood_run            = 0;
      lcrd_behind_lgoods       = 0;
    endfunction

    function int own_weight();
      if (weight_field != 0)
        return weight_field;
      return gen2 ? 8 : 4;
    endfunction

    function bit idle();
      return send_queue.size() == 0 && packets_in_flight == 0 && raw_commands.size() == 0;
    endfunction
  endclass

  link_control controls[9];

  // Set once the reset has acted, so no model judges the design before
  bit          pcs_armed = 0;

  function automatic link_control control(input int port);
    if (controls[port] == null)
      controls[port] = new;
    return controls[port];
  endfunction

  // ------------------------------------------------------------------------
  // AHB-Lite requests
  // ------------------------------------------------------------------------

  class ahb_request;
    bit          write;
    logic [11:0] address;
    logic [31:0] write_data;
    logic [2:0]  size;
    logic [31:0] read_data;
    bit          error;
    bit          done;

    function new(input bit write_access, input logic [11:0] target, input logic [31:0] value,
                 input logic [2:0] transfer_size);
      write      = write_access;
      address    = target;
      write_data = value;
      size       = transfer_size;
      read_data  = '0;
      error      = 0;
      done       = 0;
    endfunction
  endclass

  ahb_request ahb_requests[$];

  // Address phases that started during the data phase of another transfer
  int         ahb_pipelined = 0;

  // ------------------------------------------------------------------------
  // Failure reporting
  // ------------------------------------------------------------------------

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 40)
      $display("[%0t] CHECK FAILED: %s", $time, message);
  endfunction

  // ------------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------------

  class hub_board;
    hub_packet   packets[int unsigned];
    int unsigned next_tag;
    int unsigned last_serial[longint];
    int          delivered;
    int          expected_router_discards;
    int          expected_merge_discards;
    int          expected_payload_errors[8];
    bit          exact_weights;
    int          exact_skip;
    int          upstream_delivered;
    int          exact_weight_checks;
    int          saturated_weights;
    int          arrivals[$];

    function new();
      next_tag                 = 32'h00010000;
      delivered                = 0;
      expected_router_discards = 0;
      expected_merge_discards  = 0;
      expected_payload_errors  = '{default: 0};
      exact_weights            = 0;
      exact_skip               = 0;
      upstream_delivered       = 0;
      exact_weight_checks      = 0;
      saturated_weights        = 0;
    endfunction

    function void add(hub_packet packet);
      packet.tag = next_tag;
      packet.dw2 = next_tag;
      next_tag++;
      packets[packet.tag] = packet;
      if (packet.fate == FATE_DISCARD && packet.source == 0)
        expected_router_discards++;
      if (packet.fate == FATE_DISCARD && packet.source != 0)
        expected_merge_discards++;
    endfunction

    function int pending();
      int count;
      count = 0;
      foreach (packets[tag])
        if (packets[tag].fate == FATE_DELIVER && packets[tag].arrived != packets[tag].targets)
          count++;
      return count;
    endfunction

    function void report_pending();
      int shown;
      shown = 0;
      foreach (packets[tag])
        if (packets[tag].fate == FATE_DELIVER && packets[tag].arrived != packets[tag].targets) begin
          if (shown < 12)
            fail($sformatf("packet %h from port %0d type %0d length %0d never arrived: targets %b arrived %b",
                           tag, packets[tag].source, packets[tag].kind(), packets[tag].length(),
                           packets[tag].targets, packets[tag].arrived));
          shown++;
        end
      if (shown > 12)
        fail($sformatf("%0d packets in all never arrived", shown));
    endfunction

    function void set_fate(input int unsigned tag, input int fate);
      if (packets.exists(tag))
        if (packets[tag].fate == FATE_DELIVER || packets[tag].fate == FATE_MAYBE)
          packets[tag].fate = fate;
    endfunction

    function bit subset_weight(input int source, input int weight);
      int own;
      own = control(source).own_weight();
      for (int subset = 0; subset < 256; subset++) begin
        int sum;
        if (subset[0] || subset[source])
          continue;
        sum = own;
        for (int port = 1; port < 8; port++)
          if (subset[port])
            sum += control(port).own_weight();
        if (sum > 16'hFFFF)
          sum = 16'hFFFF;
        if (sum == weight)
          return 1;
      end
      return 0;
    endfunction

    // Ports whose data queues still hold a packet, this one included
    function int waiting_weight(input hub_packet packet);
      bit [7:0] busy;
      int       sum;
      busy = '0;
      busy[packet.source] = 1;
      foreach (packets[tag]) begin
        hub_packet other;
        other = packets[tag];
        if (other.source >= 1 && other.source <= 7 && other.is_data() && other.fate == FATE_DELIVER
            && other.arrived == '0)
          busy[other.source] = 1;
      end
      sum = 0;
      for (int port = 1; port < 8; port++)
        if (busy[port])
          sum += control(port).own_weight();
      return sum > 16'hFFFF ? 16'hFFFF : sum;
    endfunction

    function void check_weight(input hub_packet packet, input int weight);
      if (packet.source == MAILBOX)
        return;
      if (weight == 16'hFFFF)
        saturated_weights++;
      if (!subset_weight(packet.source, weight))
        fail($sformatf("port 0 weight %0d of packet %h from port %0d is no sum of active ports including its own %0d",
                       weight, packet.tag, packet.source, control(packet.source).own_weight()));
      if (exact_weights) begin
        upstream_delivered++;
        if (upstream_delivered > exact_skip) begin
          exact_weight_checks++;
          if (weight != waiting_weight(packet))
            fail($sformatf("port 0 weight %0d of packet %h from port %0d, expected %0d from the waiting ports",
                           weight, packet.tag, packet.source, waiting_weight(packet)));
        end
      end
    endfunction

    function void receive(input int port, input logic [31:0] dw0, input logic [31:0] dw1, input logic [31:0] dw2,
                          input logic [31:0] data[$], input bit aborted, input bit header_only);
      hub_packet   packet;
      logic [31:0] mask0;
      longint      key;
      int unsigned serial;

      // An aborted packet is discarded by its receiver whatever its header
      // holds, so a header damaged by the reset that aborted it is noted only.
      if (!packets.exists(dw2)) begin
        if (aborted)
          foreach (packets[tag])
            if ((packets[tag].fate == FATE_NO_GOOD || packets[tag].fate == FATE_MAYBE)
                && packets[tag].dw1 == dw1 && packets[tag].dw0[31:21] == dw0[31:21]) begin
              $display("[%0t] note: port %0d received packet %h with DPPABORT and DW2 %h", $time, port, tag, dw2);
              return;
            end
        fail($sformatf("port %0d received an unknown packet%0s: dw0 %h dw1 %h dw2 %h", port,
                       aborted ? " with DPPABORT" : "", dw0, dw1, dw2));
        return;
      end
      packet = packets[dw2];

      if (aborted) begin
        if (packet.fate != FATE_MAYBE && packet.fate != FATE_NO_GOOD)
          fail($sformatf("port %0d received packet %h from port %0d with DPPABORT", port, packet.tag, packet.source));
        return;
      end

      if (header_only)
        return;

      if (packet.fate == FATE_NO_GOOD || packet.fate == FATE_DROP || packet.fate == FATE_DISCARD) begin
        fail($sformatf("port %0d received packet %h from port %0d that had to be dropped or discarded (fate %0d)",
                       port, packet.tag, packet.source, packet.fate));
        return;
      end
      if (!packet.targets[port]) begin
        fail($sformatf("port %0d received packet %h from port %0d addressed to %b", port, packet.tag,
                       packet.source, packet.targets));
        return;
      end
      if (packet.arrived[port]) begin
        fail($sformatf("port %0d received packet %h from port %0d twice", port, packet.tag, packet.source));
        return;
      end
      packet.arrived[port] = 1;
      arrivals.push_back(256 * port + packet.source);
      delivered++;

      // Header fields
      mask0 = 32'hFFFFFFFF;
      if (port == 0 && packet.is_data())
        mask0[20:5] = '0;
      if (((dw0 ^ packet.dw0) & mask0) != 0 || dw1 != packet.dw1)
        fail($sformatf("port %0d packet %h header changed: dw0 %h dw1 %h, sent %h %h", port, packet.tag,
                       dw0, dw1, packet.dw0, packet.dw1));
      if (port == 0 && packet.is_data())
        check_weight(packet, int'(dw0[20:5]));

      // Payload
      if (data.size() != packet.data.size())
        fail($sformatf("port %0d packet %h has %0d payload quads, sent %0d", port, packet.tag, data.size(),
                       packet.data.size()));
      else
        foreach (data[i])
          if (data[i] !== packet.data[i]) begin
            fail($sformatf("port %0d packet %h payload quad %0d is %h, sent %h", port, packet.tag, i, data[i],
                           packet.data[i]));
            break;
          end

      // Order within one endpoint and queue
      key = (longint'(packet.source) << 40) | (longint'(port) << 32) | (longint'(packet.dw0[31:25]) << 16)
          | (longint'(packet.dw1[4:0]) << 8) | (longint'(packet.is_data()) << 2) | longint'(packet.periodic());
      serial = packet.tag;
      if (last_serial.exists(key) && last_serial[key] > serial)
        fail($sformatf("port %0d packet %h from port %0d arrived after the later packet %h of its endpoint",
                       port, packet.tag, packet.source, last_serial[key]));
      else
        last_serial[key] = serial;
    endfunction

    // A retried data packet header arrives without payload and is dropped
    function void retried_drop(input int port, input logic [31:0] dw2);
      if (!packets.exists(dw2)) begin
        fail($sformatf("port %0d received a retried header of an unknown packet %h", port, dw2));
        return;
      end
      if (packets[dw2].fate == FATE_DELIVER)
        packets[dw2].fate = FATE_DROP;
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Ring watch
  // ------------------------------------------------------------------------

  // Each ring holds its payloads in the order their partner sent them, and
  // the top reads them in that order. A payload counts once its header has
  // had its LGOOD, from the quads sent at least RING_WRITE_LAG cycles ago.
  // Reads are bounded from above by the quads seen at the destination plus
  // RING_READ_AHEAD words per destination, taken in ring order. The sum of
  // written less read words is then a lower limit of what the ring holds,
  // and it must never exceed RING_WORDS.
  class ring_watch;
    hub_packet payloads[16][$];
    int        most[16];
    longint    checks;

    function new();
      most   = '{default: 0};
      checks = 0;
    endfunction

    function void add(input hub_packet packet);
      if (packet.is_data() && packet.data.size() > 0)
        payloads[2 * packet.source + int'(packet.periodic())].push_back(packet);
    endfunction

    function void clear(input int port);
      payloads[2 * port].delete();
      payloads[2 * port + 1].delete();
    endfunction

    function int held(input int ring, input longint slot);
      int  ahead [8];
      bit  stopped;
      int  total;
      ahead   = '{default: RING_READ_AHEAD};
      stopped = 0;
      total   = 0;
      foreach (payloads[ring][i]) begin
        hub_packet packet;
        int        written;
        int        read;
        int        seen;
        int        destination;
        packet = payloads[ring][i];
        while (packet.quads_written < packet.quad_slots.size()
               && packet.quad_slots[packet.quads_written] <= slot - RING_WRITE_LAG)
          packet.quads_written++;
        if (packet.fate != FATE_DELIVER || !packet.accepted || packet.cut)
          continue;
        written     = packet.quads_written / 2;
        seen        = (packet.quads_out + 1) / 2;
        destination = packet.destination();
        if (packet.arrived == packet.targets)
          read = packet.words();
        else if (stopped)
          read = 0;
        else begin
          read = seen + ahead[destination];
          if (read > packet.words())
            read = packet.words();
          ahead[destination] -= read - seen;
          stopped = read < packet.words();
        end
        if (written > read)
          total += written - read;
      end
      return total;
    endfunction

    function string name(input int ring);
      if (ring % 2)
        return $sformatf("port %0d periodic ring", ring / 2);
      return $sformatf("port %0d async ring", ring / 2);
    endfunction

    function void check(input longint slot);
      checks++;
      for (int ring = 0; ring < 16; ring++) begin
        int words;

        // Payloads read out in full no longer count
        while (payloads[ring].size() > 0
               && (payloads[ring][0].fate != FATE_DELIVER && payloads[ring][0].fate != FATE_MAILBOX
                   || payloads[ring][0].arrived == payloads[ring][0].targets)
               && payloads[ring][0].quads_written == payloads[ring][0].quad_slots.size())
          void'(payloads[ring].pop_front());

        words = held(ring, slot);
        if (words > most[ring])
          most[ring] = words;
        if (words > RING_WORDS)
          fail($sformatf("ring overrun: the %s holds at least %0d words, more than %0d", name(ring), words,
                         RING_WORDS));
      end
    endfunction

    function void report();
      int fullest;
      fullest = 0;
      for (int ring = 1; ring < 16; ring++)
        if (most[ring] > most[fullest])
          fullest = ring;
      $display("ring watch: %0d checks, the fullest ring (%s) held at least %0d of %0d words", checks,
               name(fullest), most[fullest], RING_WORDS);
    endfunction
  endclass

  ring_watch rings_instance;

  function automatic ring_watch rings();
    if (rings_instance == null)
      rings_instance = new;
    return rings_instance;
  endfunction

  hub_board board_instance;

  function automatic hub_board board();
    if (board_instance == null)
      board_instance = new;
    return board_instance;
  endfunction

endpackage
