// ==========================================================================
// hub_link_pkg.sv : link layer of the PCS link partner model
// ==========================================================================
`timescale 1ns/1ps

package hub_link_pkg;

  import hub_tb_pkg::*;

  class link_engine;

    // ----------------------------------------------------------------------
    // State
    // ----------------------------------------------------------------------

    localparam int RX_IDLE          = 0;
    localparam int RX_COMMAND       = 1;
    localparam int RX_HEADER        = 2;
    localparam int RX_REPLICA       = 3;
    localparam int RX_DPPSTART      = 4;
    localparam int RX_MAYBE_PAYLOAD = 5;
    localparam int RX_DATA          = 6;
    localparam int RX_CRC           = 7;
    localparam int RX_END           = 8;

    link_control control;
    int          port;
    longint      tick;
    int          sequence_modulo;
    int          ready_accumulator;

    // Transmit toward the hub
    logic [31:0] unit_quads[$];
    int          unit_end_sequence[$];
    bit          unit_start_mark[$];
    bit          unit_header_start[$];
    hub_packet   unit_payload[$];
    bit          unit_payload_end[$];
    hub_packet   open_payloads[$];
    logic [10:0] command_queue[$];
    int          command_class[$];
    hub_packet   held_packets[$];
    int          held_sequence[$];
    longint      held_end_slot[$];
    bit          held_disturbed[$];
    hub_packet   resend_packets[$];
    int          resend_sequence[$];
    bit          retry_pending;
    bit          expect_lbad;
    int          transmit_sequence;
    int          credit_letter_in[2];
    bit          rx_start_toggle;

    // Receive from the hub
    int          receive_state;
    logic [31:0] header_quads[4];
    int          header_count;
    bit          header_dph;
    longint      header_start_slot;
    longint      command_slot;
    logic [31:0] payload_quads[$];
    logic [31:0] payload_check;
    int          payload_needed;
    bit          packet_keep;
    bit          packet_retried;
    bit          receive_ignore;
    int          ignored_headers;
    int          retried_expected;
    int          expected_sequence;
    int          credits_out[2];
    int          credit_letter_out[2];
    int          credits_owed[2];
    longint      credit_due_tick[$];
    int          credit_due_class[$];
    longint      ack_due_tick[$];
    logic [10:0] ack_due_command[$];
    int          ack_due_class[$];
    int          lgood_count[2];
    int          lcrd_count[2];
    longint      last_command_slot;
    int          lgood_run;
    bit          tx_start_expected;
    bit          tx_start_known;
    logic [66:0] offered_block;
    bit          offered_pending;

    // Receive gaps and drops
    hub_packet   quad_ended;
    bit          last_data_quad;
    bit          gap_taken;
    bit          skp_pending;

    // Pins, sampled and driven once per CLK_D4 cycle
    logic [63:0] pcs_rx_data;
    logic        pcs_rx_valid;
    logic        pcs_rx_start;
    logic        pcs_rx_type;
    logic [63:0] pcs_tx_data;
    logic        pcs_tx_valid;
    logic        pcs_tx_start;
    logic        pcs_tx_type;
    logic        pcs_tx_ready;
    logic        pcs_link_up;
    logic        pcs_gen2;
    logic        pcs_recovery;
    bit          recovery_level;
    int          recovery_countdown;
    int          link_down_ticks;

    function new(input int port_number);
      tick              = 0;
      sequence_modulo   = 16;
      ready_accumulator = 0;
      retry_pending     = 0;
      expect_lbad       = 0;
      transmit_sequence = 0;
      credit_letter_in  = '{0, 0};
      rx_start_toggle   = 1;
      receive_state     = RX_IDLE;
      header_count      = 0;
      header_dph        = 0;
      header_start_slot = 0;
      command_slot      = 0;
      payload_needed    = 0;
      payload_check     = '0;
      packet_keep       = 0;
      packet_retried    = 0;
      receive_ignore    = 0;
      ignored_headers   = 0;
      retried_expected  = 0;
      expected_sequence = 0;
      credits_out       = '{0, 0};
      credit_letter_out = '{0, 0};
      credits_owed      = '{0, 0};
      lgood_count       = '{0, 0};
      lcrd_count        = '{0, 0};
      last_command_slot = -10;
      lgood_run         = 0;
      tx_start_expected = 1;
      tx_start_known    = 0;
      offered_block     = '0;
      offered_pending   = 0;
      quad_ended        = null;
      last_data_quad    = 0;
      gap_taken         = 0;
      skp_pending       = 0;
      pcs_rx_data       = '0;
      pcs_rx_valid      = 0;
      pcs_rx_start      = 0;
      pcs_rx_type       = 0;
      pcs_tx_ready      = 0;
      pcs_link_up       = 0;
      pcs_gen2          = 1;
      pcs_recovery      = 0;
      recovery_level    = 0;
      recovery_countdown = 0;
      link_down_ticks   = 0;
      port              = port_number;
      control           = hub_tb_pkg::control(port_number);
    endfunction

    // ----------------------------------------------------------------------
    // Common tasks
    // ----------------------------------------------------------------------

    function int class_of(input logic [31:0] dw0, input logic [31:0] dw1);
      if (!control.gen2)
        return 0;
      if (dw0[4:0] == TYPE_DP && !dw1[5])
        return 1;
      return 0;
    endfunction

    function void push_quad(input logic [31:0] quad, input int end_sequence, input bit start_mark,
                            input bit header_start);
      unit_quads.push_back(quad);
      unit_end_sequence.push_back(end_sequence);
      unit_start_mark.push_back(start_mark);
      unit_header_start.push_back(header_start);
      unit_payload.push_back(null);
      unit_payload_end.push_back(0);
    endfunction

    // A payload quad, or with payload_end the quad that ends the payload
    function void push_payload_quad(input logic [31:0] quad, input hub_packet packet, input bit payload_end);
      push_quad(quad, -1, 0, 0);
      unit_payload[$]     = payload_end ? null : packet;
      unit_payload_end[$] = payload_end;
    endfunction

    function void queue_credit(input int credit_class);
      int group;
      if (control.withhold) begin
        credits_owed[credit_class]++;
        return;
      end
      group = control.gen2 ? credit_class + 1 : COMMAND_LCRD1;
      command_queue.push_back(command_code(group, credit_letter_out[credit_class]));
      command_class.push_back(-1);
      credit_letter_out[credit_class] = (credit_letter_out[credit_class] + 1) % 4;
      control.next_credit_letter[credit_class] = credit_letter_out[credit_class];
      credits_out[credit_class]++;
    endfunction

    function void release_owed();
      for (int c = 0; c < 2; c++)
        while (credits_owed[c] > 0 && !control.withhold) begin
          credits_owed[c]--;
          queue_credit(c);
        end
    endfunction

    function void disturb_windows(input longint slot);
      foreach (held_end_slot[i])
        if (held_end_slot[i] >= 0 && held_end_slot[i] < slot)
          held_disturbed[i] = 1;
    endfunction

    // ----------------------------------------------------------------------
    // Link start and loss
    // ----------------------------------------------------------------------

    function void go_down();
      hub_board board_handle;
      board_handle = board();
      foreach (held_packets[i])
        board_handle.set_fate(held_packets[i].tag, FATE_MAYBE);
      control.up                = 0;
      control.packets_in_flight = 0;
      control.credits_held      = '{0, 0};
      unit_quads.delete();
      unit_end_sequence.delete();
      unit_start_mark.delete();
      unit_header_start.delete();
      unit_payload.delete();
      unit_payload_end.delete();

      // A payload cut by the link loss is dropped and rewound in its ring
      foreach (open_payloads[i]) begin
        open_payloads[i].cut = 1;
        board_handle.set_fate(open_payloads[i].tag, FATE_MAYBE);
      end
      open_payloads.delete();
      command_queue.delete();
      command_class.delete();
      held_packets.delete();
      held_sequence.delete();
      held_end_slot.delete();
      held_disturbed.delete();
      resend_packets.delete();
      resend_sequence.delete();
      credit_due_tick.delete();
      credit_due_class.delete();
      ack_due_tick.delete();
      ack_due_command.delete();
      ack_due_class.delete();
      control.acks_pending   = 0;
      control.unacknowledged = '{0, 0};
      payload_quads.delete();
      retry_pending  = 0;
      expect_lbad    = 0;
      receive_state  = RX_IDLE;
      receive_ignore = 0;
      tx_start_known = 0;
      offered_pending = 0;
      last_data_quad  = 0;
      gap_taken       = 0;
      skp_pending     = 0;
    endfunction

    function void restart();
      control.up = 1;
      sequence_modulo   = control.gen2 ? 16 : 8;
      transmit_sequence = 0;
      expected_sequence = 0;
      credit_letter_in  = '{0, 0};
      credit_letter_out = '{0, 0};
      credits_out       = '{0, 0};
      control.next_credit_letter = '{0, 0};
      ignored_headers   = 0;
      retried_expected  = 0;
      lgood_count       = '{0, 0};
      lcrd_count        = '{0, 0};
      rx_start_toggle   = 1;
      tx_start_expected = 1;
      tx_start_known    = 1;
      credits_owed[0]   = 4;
      credits_owed[1]   = control.gen2 ? 4 : 0;
      release_owed();
    endfunction

    // ----------------------------------------------------------------------
    // Transmit toward the hub
    // ----------------------------------------------------------------------

    function void build_header(input hub_packet packet, input int sequence_number, input bit resend);
      logic [31:0] lcw;
      logic [31:0] start;
      logic [31:0] end_set;
      logic [31:0] check;
      logic [31:0] dpp_start;
      bit          dph;
      bit          mark;

      lcw = link_control_word(packet.dw0, packet.dw1, packet.dw2, sequence_number);
      if (packet.inject == INJECT_CRC16 && !resend) begin
        lcw[3]      = ~lcw[3];
        expect_lbad = 1;
      end
      if (packet.inject == INJECT_SEQUENCE && !resend) begin
        lcw = link_control_word(packet.dw0, packet.dw1, packet.dw2, (sequence_number + 1) % sequence_modulo);
        expect_lbad = 1;
      end

      dph   = packet.is_data() && control.gen2 && !resend;
      start = dph ? DPHSTART : HPSTART;
      if (packet.inject == INJECT_FRAMING && !resend)
        start[15:8] = 8'h55;
      mark = packet.is_data() && packet.length() == 1024 && !resend;

      push_quad(start, -1, mark, !resend);
      push_quad(packet.dw0, -1, 0, 0);
      push_quad(packet.dw1, -1, 0, 0);
      push_quad(packet.dw2, -1, 0, 0);
      if (dph && packet.inject == INJECT_REPLICA) begin
        push_quad(lcw, -1, 0, 0);
        push_quad({2{16'(4 * packet.data.size())}}, sequence_number, 0, 0);
      end
      else if (dph) begin
        push_quad(lcw, -1, 0, 0);
        push_quad({packet.dw1[31:16], packet.dw1[31:16]}, sequence_number, 0, 0);
      end
      else
        push_quad(lcw, sequence_number, 0, 0);

      if (!packet.is_data() || resend || packet.inject == INJECT_NO_PAYLOAD)
        return;

      // Payload
      dpp_start = DPPSTART;
      if (packet.inject == INJECT_PAYLOAD_FRAMING)
        dpp_start[23:16] = 8'h00;
      rings().add(packet);
      open_payloads.push_back(packet);
      push_quad(dpp_start, -1, 0, 0);
      foreach (packet.data[i])
        push_payload_quad(packet.data[i], packet, 0);
      check = crc32_quads(packet.data);
      if (packet.inject == INJECT_CRC32)
        check[17] = ~check[17];
      push_quad(check, -1, 0, 0);
      end_set = packet.inject == INJECT_ABORT ? DPPABORT : DPPEND;
      push_payload_quad(end_set, packet, 1);
    endfunction

    function void start_unit();
      logic [10:0] command;
      logic [15:0] word;
      logic [15:0] copy;
      hub_packet   packet;
      int          credit_class;
      int          held_in_class;

      // Link command quads made up by a test
      if (control.raw_commands.size() > 0) begin
        logic [63:0] raw;
        raw = control.raw_commands.pop_front();
        push_quad(raw[31:0], -1, 0, 0);
        push_quad(raw[63:32], -1, 0, 0);
        return;
      end

      // Link commands first
      if (command_queue.size() > 0) begin
        credit_class = command_class.pop_front();
        if (credit_class >= 0)
          control.unacknowledged[credit_class]--;
        command = command_queue.pop_front();
        word    = command_word(command);
        copy    = word;
        if (control.bad_copy_next_command) begin
          control.bad_copy_next_command = 0;
          copy[12] = ~copy[12];
        end

        // Both copies spoiled, so the hub loses the command
        if (command[10:7] == COMMAND_LGOOD && control.spoil_lgoods > 0
            || (command[10:7] == COMMAND_LCRD1 || command[10:7] == COMMAND_LCRD2) && control.spoil_credits > 0) begin
          if (command[10:7] == COMMAND_LGOOD)
            control.spoil_lgoods--;
          else
            control.spoil_credits--;
          word[12] = ~word[12];
          copy[12] = ~copy[12];
        end
        push_quad(LCSTART, -1, 0, 0);
        push_quad({copy, word}, -1, 0, 0);
        return;
      end

      // Retry after LBAD
      if (retry_pending) begin
        retry_pending = 0;
        control.lrty_sent++;
        push_quad(LCSTART, -1, 0, 0);
        push_quad({2{command_word(command_code(COMMAND_LRTY, 0))}}, -1, 0, 0);
        foreach (held_packets[i]) begin
          resend_packets.push_back(held_packets[i]);
          resend_sequence.push_back(held_sequence[i]);
          held_end_slot[i]  = -1;
          held_disturbed[i] = 0;
        end
        return;
      end
      if (resend_packets.size() > 0) begin
        packet = resend_packets.pop_front();
        if (packet.is_data()) begin
          board().set_fate(packet.tag, FATE_DROP);
          board().expected_payload_errors[port]++;
        end
        build_header(packet, resend_sequence.pop_front(), 1);
        return;
      end

      // New packet, head of the queue only
      if (control.send_queue.size() == 0)
        return;
      packet       = control.send_queue[0];
      credit_class = class_of(packet.dw0, packet.dw1);
      held_in_class = 0;
      foreach (held_packets[i])
        if (class_of(held_packets[i].dw0, held_packets[i].dw1) == credit_class)
          held_in_class++;
      if (packet.inject == INJECT_NO_CREDIT)
        control.credits_held[credit_class]++;
      else if (control.credits_held[credit_class] == 0 || held_in_class >= 4)
        return;
      void'(control.send_queue.pop_front());
      control.credits_held[credit_class]--;
      control.headers_sent++;
      control.packets_in_flight++;
      held_packets.push_back(packet);
      held_sequence.push_back(transmit_sequence);
      held_end_slot.push_back(-1);
      held_disturbed.push_back(0);
      build_header(packet, transmit_sequence, 0);
      transmit_sequence = (transmit_sequence + 1) % sequence_modulo;
    endfunction

    function logic [31:0] next_quad(input longint slot);
      logic [31:0] quad;
      int          end_sequence;
      hub_packet   payload;
      quad_ended     = null;
      last_data_quad = 0;
      if (unit_quads.size() == 0)
        start_unit();
      if (unit_quads.size() == 0)
        return '0;
      quad         = unit_quads.pop_front();
      end_sequence = unit_end_sequence.pop_front();
      if (unit_start_mark.pop_front())
        control.sent_dp1024_slots.push_back(slot);
      if (unit_header_start.pop_front()) begin
        control.sent_header_slots.push_back(slot);
      end
      payload = unit_payload.pop_front();
      if (payload != null)
        payload.quad_slots.push_back(slot);
      last_data_quad = payload != null;
      if (unit_payload_end.pop_front())
        quad_ended = open_payloads.pop_front();
      if (end_sequence >= 0)
        foreach (held_sequence[i])
          if (held_sequence[i] == end_sequence && held_end_slot[i] < 0) begin
            held_end_slot[i]  = slot;
            held_disturbed[i] = 0;
            break;
          end
      return quad;
    endfunction

    // ----------------------------------------------------------------------
    // Receive from the hub
    // ----------------------------------------------------------------------

    function void retire(input int sequence_number, input longint slot);
      longint latency;
      if (held_packets.size() == 0) begin
        fail($sformatf("port %0d: LGOOD_%0d with no header held", port, sequence_number));
        return;
      end
      if (held_sequence[0] != sequence_number) begin
        fail($sformatf("port %0d: LGOOD_%0d, oldest held header has %0d", port, sequence_number, held_sequence[0]));
        return;
      end
      if (held_end_slot[0] >= 0 && !held_disturbed[0]) begin
        latency = slot - held_end_slot[0];
        control.lgood_checks++;
        if (latency > control.lgood_worst)
          control.lgood_worst = int'(latency);
        if (latency > 14)
          fail($sformatf("port %0d: LGOOD_%0d started %0d CLK_D2 cycles after the header's last quad, over 14",
                         port, sequence_number, latency));
      end
      lgood_count[class_of(held_packets[0].dw0, held_packets[0].dw1)]++;
      held_packets[0].accepted = 1;
      void'(held_packets.pop_front());
      void'(held_sequence.pop_front());
      void'(held_end_slot.pop_front());
      void'(held_disturbed.pop_front());
      control.packets_in_flight--;
    endfunction

    function void receive_command(input logic [31:0] quad, input longint slot);
      logic [15:0] first;
      logic [15:0] second;
      bit          first_good;
      bit          second_good;
      logic [10:0] command;
      int          group;
      int          value;
      int          credit_class;

      first       = quad[15:0];
      second      = quad[31:16];
      first_good  = crc5_bits(first[10:0]) == first[15:11];
      second_good = crc5_bits(second[10:0]) == second[15:11];
      if (!first_good || !second_good || first != second)
        fail($sformatf("port %0d: hub sent link command quad %h with a bad copy", port, quad));
      if (!first_good && !second_good)
        return;
      command = first_good ? first[10:0] : second[10:0];
      group   = int'(command[10:7]);
      value   = int'(command[3:0]);
      if (command[6:4] != 0)
        fail($sformatf("port %0d: link command %h has bits 6:4 set", port, command));

      // LGOODs among link commands sent back to back
      if (slot != last_command_slot + 2)
        lgood_run = 0;
      last_command_slot = slot;
      if (group == COMMAND_LGOOD) begin
        lgood_run++;
        if (lgood_run > control.max_lgood_run)
          control.max_lgood_run = lgood_run;
      end
      else if ((group == COMMAND_LCRD1 || group == COMMAND_LCRD2) && lgood_run > 0)
        control.lcrd_behind_lgoods++;

      case (group)
        COMMAND_LGOOD:
          retire(value, slot);
        COMMAND_LCRD1, COMMAND_LCRD2: begin
          credit_class = group - 1;
          if (!control.gen2 && group == COMMAND_LCRD2)
            fail($sformatf("port %0d: LCRD2 on a Gen 1 link", port));
          else if (value != credit_letter_in[credit_class])
            fail($sformatf("port %0d: credit letter %0d of class %0d, expected %0d", port, value, group,
                           credit_letter_in[credit_class]));
          else begin
            credit_letter_in[credit_class] = (value + 1) % 4;
            control.credits_held[credit_class]++;

            // A credit returned for a header leaves after that header's LGOOD
            lcrd_count[credit_class]++;
            if (lcrd_count[credit_class] - lgood_count[credit_class] > CREDITS_OUTSTANDING)
              fail($sformatf("port %0d: LCRD %0d of class %0d arrived after only %0d LGOODs of the class", port,
                             lcrd_count[credit_class], group, lgood_count[credit_class]));
            if (control.credits_held[credit_class] > control.max_credits_held[credit_class])
              control.max_credits_held[credit_class] = control.credits_held[credit_class];
            if (control.credits_held[credit_class] > control.credit_limit)
              fail($sformatf("port %0d: hub advertised %0d credits of class %0d, limit %0d", port,
                             control.credits_held[credit_class], group, control.credit_limit));
          end
        end
        COMMAND_LRTY: begin
          if (!receive_ignore && control.lrty_allowed > 0)
            control.lrty_allowed--;
          else if (!receive_ignore)
            fail($sformatf("port %0d: LRTY with no LBAD sent", port));
          receive_ignore   = 0;
          retried_expected = ignored_headers;
          ignored_headers  = 0;
          control.lrty_seen++;
        end
        COMMAND_LBAD: begin
          if (!expect_lbad)
            fail($sformatf("port %0d: LBAD for a header sent intact", port));
          expect_lbad   = 0;
          retry_pending = 1;
          control.lbad_seen++;
        end
        default:
          fail($sformatf("port %0d: unknown link command %h", port, command));
      endcase
    endfunction

    function void header_done();
      logic [31:0] dw0;
      logic [31:0] dw1;
      logic [31:0] dw2;
      logic [31:0] lcw;
      int          sequence_number;
      bit          is_data;
      int          credit_class;

      dw0 = header_quads[0];
      dw1 = header_quads[1];
      dw2 = header_quads[2];
      lcw = header_quads[3];
      sequence_number = int'(lcw[19:16]);
      is_data         = dw0[4:0] == TYPE_DP;
      payload_needed  = is_data ? (int'(dw1[31:16]) + 3) / 4 : 0;
      payload_quads.delete();

      if (lcw[15:0] != crc16_header(dw0, dw1, dw2))
        fail($sformatf("port %0d: hub header %h %h %h has CRC-16 %h, expected %h", port, dw0, dw1, dw2, lcw[15:0],
                       crc16_header(dw0, dw1, dw2)));
      if (lcw[31:27] != crc5_bits(lcw[26:16]) || lcw[26:20] != 0)
        fail($sformatf("port %0d: hub link control word %h is malformed", port, lcw));

      // What follows the header
      if (header_dph) begin
        if (!is_data || !control.gen2)
          fail($sformatf("port %0d: DPHSTART on type %0h at gen2 %0d", port, dw0[4:0], control.gen2));
        receive_state = RX_REPLICA;
      end
      else if (is_data && !control.gen2)
        receive_state = RX_MAYBE_PAYLOAD;
      else
        receive_state = RX_IDLE;
      packet_retried = is_data && !header_dph && control.gen2;

      // Sequence and acknowledge
      if (receive_ignore) begin
        packet_keep = 0;
        ignored_headers++;
      end
      else if (sequence_number != expected_sequence) begin
        fail($sformatf("port %0d: hub header sequence %0d, expected %0d", port, sequence_number, expected_sequence));
        packet_keep = 0;
      end
      else if (control.lbad_next_header) begin
        control.lbad_next_header = 0;
        control.lbad_sent++;
        ack_due_tick.push_back(ack_due_tick.size() > 0 ? ack_due_tick[$] : tick);
        ack_due_command.push_back(command_code(COMMAND_LBAD, 0));
        ack_due_class.push_back(-1);
        control.acks_pending++;
        receive_ignore  = 1;
        ignored_headers = 1;
        packet_keep     = 0;
      end
      else begin
        credit_class = class_of(dw0, dw1);
        ack_due_tick.push_back(tick + control.ack_delay);
        ack_due_command.push_back(command_code(COMMAND_LGOOD, sequence_number));
        ack_due_class.push_back(credit_class);
        control.acks_pending++;
        if (control.acks_pending > control.max_acks_pending)
          control.max_acks_pending = control.acks_pending;

        // Headers awaiting their LGOOD hold the hub's retry slots of the class
        control.unacknowledged[credit_class]++;
        if (control.unacknowledged[credit_class] > control.max_unacknowledged[credit_class])
          control.max_unacknowledged[credit_class] = control.unacknowledged[credit_class];
        if (control.unacknowledged[credit_class] > 4)
          fail($sformatf("port %0d: hub sent a header of class %0d with its four retry slots held", port,
                         credit_class + 1));
        expected_sequence = (sequence_number + 1) % sequence_modulo;
        control.headers_received++;
        if (retried_expected > 0) begin
          retried_expected--;
          control.retried_headers_received++;
          if (header_dph)
            fail($sformatf("port %0d: retried header sent with DPHSTART", port));
        end
        if (credits_out[credit_class] == 0)
          fail($sformatf("port %0d: hub sent a header of class %0d with no credit outstanding", port,
                         credit_class + 1));
        else
          credits_out[credit_class]--;
        credit_due_tick.push_back(tick + control.consume_delay);
        credit_due_class.push_back(credit_class);
        packet_keep = 1;
      end

      if (packet_keep && header_dph && int'(dw1[31:16]) == 1024)
        control.received_dp1024_slots.push_back(header_start_slot);
      if (receive_state == RX_IDLE)
        finish_packet(0, 1);
    endfunction

    function void finish_packet(input bit aborted, input bit header_only);
      if (!packet_keep)
        return;
      if (header_only && header_quads[0][4:0] == TYPE_DP) begin
        if (!packet_retried && control.gen2)
          fail($sformatf("port %0d: data packet header without payload", port));
        board().retried_drop(port, header_quads[2]);
        return;
      end
      board().receive(port, header_quads[0], header_quads[1], header_quads[2], payload_quads, aborted, 0);
    endfunction

    function void receive_quad(input logic [31:0] quad, input longint slot);
      logic [31:0] check;
      if (receive_state != RX_IDLE && receive_state != RX_COMMAND)
        disturb_windows(slot);

      case (receive_state)
        RX_IDLE: begin
          if (quad == LCSTART) begin
            receive_state = RX_COMMAND;
            command_slot  = slot;
          end
          else if (quad == HPSTART || quad == DPHSTART) begin
            control.header_start_slots.push_back(slot);
            disturb_windows(slot);
            receive_state     = RX_HEADER;
            header_count      = 0;
            header_dph        = quad == DPHSTART;
            header_start_slot = slot;
          end
          else if (quad != 0)
            fail($sformatf("port %0d: hub sent quad %h between packets", port, quad));
        end
        RX_COMMAND: begin
          receive_state = RX_IDLE;
          receive_command(quad, command_slot);
        end
        RX_HEADER: begin
          header_quads[header_count] = quad;
          header_count++;
          if (header_count == 4)
            header_done();
        end
        RX_REPLICA: begin
          if (quad != {header_quads[1][31:16], header_quads[1][31:16]})
            fail($sformatf("port %0d: length replica %h for length %0d", port, quad, header_quads[1][31:16]));
          receive_state = RX_DPPSTART;
        end
        RX_DPPSTART: begin
          if (quad != DPPSTART) begin
            fail($sformatf("port %0d: quad %h where DPPSTART was due", port, quad));
            receive_state = RX_IDLE;
          end
          else
            receive_state = payload_needed > 0 ? RX_DATA : RX_CRC;
        end
        RX_MAYBE_PAYLOAD: begin
          if (quad == DPPSTART)
            receive_state = payload_needed > 0 ? RX_DATA : RX_CRC;
          else begin
            packet_retried = 1;
            receive_state  = RX_IDLE;
            finish_packet(0, 1);
            receive_quad(quad, slot);
          end
        end
        RX_DATA: begin
          payload_quads.push_back(quad);
          if (board().packets.exists(header_quads[2]))
            board().packets[header_quads[2]].quads_out++;
          if (payload_quads.size() == payload_needed)
            receive_state = RX_CRC;
        end
        RX_CRC: begin
          payload_check = quad;
          receive_state = RX_END;
        end
        RX_END: begin
          receive_state = RX_IDLE;
          check         = crc32_quads(payload_quads);
          if (quad == DPPEND && payload_check != check)
            fail($sformatf("port %0d: payload of %h has CRC-32 %h, expected %h", port, header_quads[2],
                           payload_check, check));
          if (quad == DPPEND)
            finish_packet(0, 0);
          else if (quad == DPPABORT) begin
            control.aborts_received++;
            finish_packet(1, 0);
          end
          else
            fail($sformatf("port %0d: quad %h where the payload end was due", port, quad));
        end
        default:
          receive_state = RX_IDLE;
      endcase
    endfunction

    // ----------------------------------------------------------------------
    // One CLK_D4 cycle
    // ----------------------------------------------------------------------

    function bit ready_now();
      case (control.ready_pattern)
        1: begin
          ready_accumulator += 20;
          if (ready_accumulator >= 33) begin
            ready_accumulator -= 33;
            return 1;
          end
          return 0;
        end
        2:
          return tick % 4 == 0;
        3:
          return (tick % 96) < 48;
        4:
          return 0;
        5: begin
          ready_accumulator += 18;
          if (ready_accumulator >= 33) begin
            ready_accumulator -= 33;
            return 1;
          end
          return 0;
        end
        default:
          return 1;
      endcase
    endfunction

    // Gaps fall only where the test allows them. Inside payload data, the
    // quad before the boundary and the one after it are both data quads.
    function bit gap_in_scope();
      case (control.gap_scope)
        GAPS_PAYLOAD:
          return last_data_quad && unit_payload.size() > 0 && unit_payload[0] != null;
        GAPS_ANYWHERE:
          return 1;
        default:
          return 0;
      endcase
    endfunction

    task step();
      longint      slot;
      bit          ready;
      logic [31:0] low;
      logic [31:0] high;
      hub_packet   low_end;
      hub_packet   high_end;
      bit          drop;
      logic [66:0] block;

      tick++;
      slot         = 2 * tick;
      ready        = ready_now();

      // Recovery request, answered by a link drop. The request must fall
      // once the hub has sampled the link down. Its register holds an
      // arbitrary value until the reset has acted, so the watch starts only
      // then, as the other checks on the hub's outputs do.
      if (pcs_armed) begin
        if (pcs_recovery === 1'b1 && !recovery_level) begin
          control.recovery_requests++;
          control.recovery_slot = slot;
          if (!control.recovery_allowed)
            fail($sformatf("port %0d: pcs_recovery rose with no timeout due", port));
          if (control.answer_recovery && control.link_up) begin
            control.link_up    = 0;
            recovery_countdown = control.recovery_ticks;
          end
        end
        if (pcs_recovery === 1'b1 && link_down_ticks > 3)
          fail($sformatf("port %0d: pcs_recovery still high %0d CLK_D4 cycles after pcs_link_up fell", port,
                         link_down_ticks));
        recovery_level = pcs_recovery === 1'b1;
      end
      link_down_ticks = pcs_link_up ? 0 : link_down_ticks + 1;
      if (recovery_countdown > 0) begin
        recovery_countdown--;
        if (recovery_countdown == 0)
          control.link_up = 1;
      end

      pcs_gen2     = control.gen2;
      pcs_link_up  = control.link_up;
      pcs_tx_ready = ready;

      // Link down or hub in reset
      if (!pcs_armed || !control.link_up || !pcs_tx_valid) begin
        if (control.up)
          go_down();
        pcs_rx_valid = 0;
        pcs_rx_type  = 0;
        pcs_rx_data  = '0;
        return;
      end
      if (!control.up)
        restart();

      // Hub transmitter
      block = {pcs_tx_type, pcs_tx_start, pcs_tx_valid, pcs_tx_data};
      if (offered_pending && block != offered_block)
        fail($sformatf("port %0d: hub changed a block that was not taken", port));
      offered_block   = block;
      offered_pending = !ready;
      if (ready) begin
        if (!pcs_tx_type)
          fail($sformatf("port %0d: hub offered an ordered-set block", port));
        if (tx_start_known && pcs_tx_start != tx_start_expected)
          fail($sformatf("port %0d: pcs_tx_start %0d, expected %0d", port, pcs_tx_start, tx_start_expected));
        tx_start_expected = !pcs_tx_start;
        tx_start_known    = 1;
        receive_quad(pcs_tx_data[31:0], slot);
        receive_quad(pcs_tx_data[63:32], slot + 1);
      end
      else
        disturb_windows(slot + 2);

      // Acknowledges and credits returned after use
      while (ack_due_tick.size() > 0 && ack_due_tick[0] <= tick) begin
        void'(ack_due_tick.pop_front());
        command_queue.push_back(ack_due_command.pop_front());
        command_class.push_back(ack_due_class.pop_front());
        control.acks_pending--;
      end
      while (credit_due_tick.size() > 0 && credit_due_tick[0] <= tick) begin
        void'(credit_due_tick.pop_front());
        queue_credit(credit_due_class.pop_front());
      end
      release_owed();

      // Partner transmitter
      if (control.ordered_set_gaps && unit_quads.size() == 0 && $urandom_range(0, 5) == 0) begin
        pcs_rx_valid = 1;
        pcs_rx_type  = 0;
        pcs_rx_start = rx_start_toggle;
        pcs_rx_data  = 64'hAAAA_5555_AAAA_5555;
        rx_start_toggle = !rx_start_toggle;
        return;
      end

      // Empty cycles and SKP pairs, at most one between two 128-bit blocks
      pcs_rx_start = rx_start_toggle;
      if (skp_pending) begin
        skp_pending  = 0;
        pcs_rx_valid = 1;
        pcs_rx_type  = 0;
        pcs_rx_start = 0;
        pcs_rx_data  = SKP_SECOND;
        return;
      end
      if (control.quarter_rate && tick % 4 != 0) begin
        pcs_rx_valid = 0;
        pcs_rx_type  = 0;
        pcs_rx_data  = '0;
        return;
      end
      if (rx_start_toggle && !gap_taken && gap_in_scope()) begin
        int draw;
        draw = $urandom_range(0, 99);
        if (draw < control.empty_percent) begin
          gap_taken    = 1;
          pcs_rx_valid = 0;
          pcs_rx_type  = 0;
          pcs_rx_data  = '0;
          control.empty_cycles++;
          return;
        end
        if (draw < control.empty_percent + control.skp_percent) begin
          gap_taken    = 1;
          skp_pending  = 1;
          pcs_rx_valid = 1;
          pcs_rx_type  = 0;
          pcs_rx_start = 1;
          pcs_rx_data  = SKP_FIRST;
          control.skp_pairs++;
          return;
        end
      end
      gap_taken = 0;

      low      = next_quad(slot);
      low_end  = quad_ended;
      high     = next_quad(slot + 1);
      high_end = quad_ended;

      // Link lost after a chosen block, and back as after a recovery
      case (control.drop_at)
        DROP_START_HIGH: drop = high == DPPSTART;
        DROP_START_LOW:  drop = low == DPPSTART;
        DROP_END:        drop = low_end != null || high_end != null;
        default:         drop = 0;
      endcase
      if (drop) begin
        control.drop_high   = control.drop_at == DROP_START_HIGH || control.drop_at == DROP_END && low_end == null;
        control.drop_packet = low_end != null ? low_end : high_end != null ? high_end
                            : open_payloads.size() > 0 ? open_payloads[$] : null;
        control.drop_at     = DROP_NONE;
        control.link_up     = 0;
        if (control.drop_ticks > 0)
          recovery_countdown = control.drop_ticks + 1;
      end

      pcs_rx_data  = {high, low};
      pcs_rx_valid = 1;
      pcs_rx_type  = 1;
      rx_start_toggle = !rx_start_toggle;
    endtask

  endclass

endpackage
