// ==========================================================================
// hub_tb.sv : self-checking top-level testbench of the hub
// ==========================================================================
`timescale 1ns/1ps

`define HUB_TB_PCS(k) \
  .pcs``k``_rx_data  (pcs_rx_data[k]),  \
  .pcs``k``_rx_valid (pcs_rx_valid[k]), \
  .pcs``k``_rx_start (pcs_rx_start[k]), \
  .pcs``k``_rx_type  (pcs_rx_type[k]),  \
  .pcs``k``_tx_data  (pcs_tx_data[k]),  \
  .pcs``k``_tx_valid (pcs_tx_valid[k]), \
  .pcs``k``_tx_start (pcs_tx_start[k]), \
  .pcs``k``_tx_type  (pcs_tx_type[k]),  \
  .pcs``k``_tx_ready (pcs_tx_ready[k]), \
  .pcs``k``_link_up  (pcs_link_up[k]),  \
  .pcs``k``_gen2     (pcs_gen2[k]),     \
  .pcs``k``_recovery (pcs_recovery[k]),

module hub_tb;

  import hub_tb_pkg::*;

  // ------------------------------------------------------------------------
  // Clocks, resets and divider phase
  // ------------------------------------------------------------------------

  real         period_ns;
  string       test_name;
  int          seed;
  logic        clk_core;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;
  logic        div_sync;
  int          edges_to_d4;
  logic        d4_next;
  bit          d4_edge_last;
  longint      core_cycle;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk_core = 0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // HCLK is offset so that its edges never meet CLK_CORE edges
  initial begin
    hclk = 0;
    #1.3;
    forever #2.5 hclk = ~hclk;
  end

  // CLK_D4 rises four CLK_CORE edges after a div_sync sampled at edge E,
  // then every four, when the CLK_CORE domain is still in reset at E+1,
  // that is up to the second edge that samples rst_n high. A later pulse
  // changes nothing, and one that falls off a CLK_D4 edge counts as
  // disagreeing. The partners step on the falling edge before each rising
  // CLK_D4 edge.
  int          high_edges;
  bit          pulse_sampled;
  bit          pulse_agrees;
  int          pulses_taken;
  int          pulses_ignored;
  int          pulses_disagreeing;

  initial begin
    edges_to_d4        = 1;
    d4_next            = 0;
    d4_edge_last       = 0;
    core_cycle         = 0;
    high_edges         = 0;
    pulse_sampled      = 0;
    pulse_agrees       = 0;
    pulses_taken       = 0;
    pulses_ignored     = 0;
    pulses_disagreeing = 0;
  end

  always @(posedge clk_core) begin
    bit taken;
    core_cycle++;
    d4_edge_last = edges_to_d4 == 1;
    high_edges   = rst_n ? high_edges + 1 : 0;
    taken        = pulse_sampled && high_edges <= 2;
    if (taken)
      pulses_taken++;
    else if (pulse_sampled) begin
      pulses_ignored++;
      if (!pulse_agrees)
        pulses_disagreeing++;
    end
    pulse_sampled = div_sync;
    pulse_agrees  = d4_edge_last;
    if (taken)
      edges_to_d4 = 3;
    else if (edges_to_d4 == 1)
      edges_to_d4 = 4;
    else
      edges_to_d4 = edges_to_d4 - 1;
    d4_next = edges_to_d4 == 1;
  end

  // ------------------------------------------------------------------------
  // Design and models
  // ------------------------------------------------------------------------

  logic [63:0] pcs_rx_data  [8];
  logic        pcs_rx_valid [8];
  logic        pcs_rx_start [8];
  logic        pcs_rx_type  [8];
  logic [63:0] pcs_tx_data  [8];
  logic        pcs_tx_valid [8];
  logic        pcs_tx_start [8];
  logic        pcs_tx_type  [8];
  logic        pcs_tx_ready [8];
  logic        pcs_link_up  [8];
  logic        pcs_gen2     [8];
  logic        pcs_recovery [8];

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic [7:0]  scan_out;

  hub dut (
    .clk_core      (clk_core),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .div_sync      (div_sync),
    `HUB_TB_PCS(0)
    `HUB_TB_PCS(1)
    `HUB_TB_PCS(2)
    `HUB_TB_PCS(3)
    `HUB_TB_PCS(4)
    `HUB_TB_PCS(5)
    `HUB_TB_PCS(6)
    `HUB_TB_PCS(7)
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  for (genvar k = 0; k < 8; k++) begin : g_link
    hub_link_partner u_partner (
      .clk_core     (clk_core),
      .d4_next      (d4_next),
      .port_number  (4'(k)),
      .pcs_rx_data  (pcs_rx_data[k]),
      .pcs_rx_valid (pcs_rx_valid[k]),
      .pcs_rx_start (pcs_rx_start[k]),
      .pcs_rx_type  (pcs_rx_type[k]),
      .pcs_tx_data  (pcs_tx_data[k]),
      .pcs_tx_valid (pcs_tx_valid[k]),
      .pcs_tx_start (pcs_tx_start[k]),
      .pcs_tx_type  (pcs_tx_type[k]),
      .pcs_tx_ready (pcs_tx_ready[k]),
      .pcs_link_up  (pcs_link_up[k]),
      .pcs_gen2     (pcs_gen2[k]),
      .pcs_recovery (pcs_recovery[k])
    );
  end

  hub_ahb_master u_ahb (
    .hclk          (hclk),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // ------------------------------------------------------------------------
  // PCS transmit phase monitor
  // ------------------------------------------------------------------------

  // Every change of a transmit block must follow a CLK_D4 rising edge of
  // the specified phase, and no two such edges may be closer than four
  // CLK_CORE cycles
  bit          phase_watch;
  logic [65:0] tx_sample     [8];
  longint      tx_last_edge  [8];
  int          phase_edges;

  initial begin
    phase_watch = 0;
    phase_edges = 0;
    for (int k = 0; k < 8; k++) begin
      tx_sample[k]    = '0;
      tx_last_edge[k] = 0;
    end
  end

  always @(negedge clk_core)
    for (int k = 0; k < 8; k++) begin
      logic [65:0] sample;
      sample = {pcs_tx_valid[k], pcs_tx_start[k], pcs_tx_data[k]};
      if (phase_watch && sample != tx_sample[k]) begin
        phase_edges++;
        if (!d4_edge_last)
          fail($sformatf("port %0d: pcs_tx changed at CLK_CORE cycle %0d, off the CLK_D4 phase", k, core_cycle));
        if (tx_last_edge[k] != 0 && core_cycle - tx_last_edge[k] < 4)
          fail($sformatf("port %0d: pcs_tx changed %0d CLK_CORE cycles after its previous change", k,
                         core_cycle - tx_last_edge[k]));
        tx_last_edge[k] = core_cycle;
      end
      tx_sample[k] = sample;
    end

  // ------------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------------

  link_control link [8];
  hub_board    scoreboard;
  int          depth;
  logic [7:0]  in_reset;
  bit          mailbox_full;
  logic [31:0] ctrl_value;
  logic [7:0]  below_floor;

  initial begin
    rst_n        = 0;
    hresetn      = 0;
    div_sync     = 0;
    depth        = 0;
    in_reset     = '0;
    mailbox_full = 0;
    ctrl_value   = '0;
    below_floor  = '0;
    for (int k = 0; k < 8; k++)
      link[k] = control(k);
    scoreboard = board();
  end

  // ------------------------------------------------------------------------
  // Ring overrun watch
  // ------------------------------------------------------------------------

  // A reset clears the rings of the ports it covers. The watch runs in
  // every test, once in four CLK_D4 cycles, on the partners' time base.
  longint d4_ticks = 0;

  always @(negedge clk_core) begin
    if (!rst_n)
      ctrl_value = '0;
    for (int k = 0; k < 8; k++)
      if (!rst_n || in_reset[k])
        rings().clear(k);
    if (d4_next) begin
      d4_ticks++;
      if (pcs_armed && d4_ticks % 4 == 0)
        rings().check(2 * d4_ticks);
    end
  end

  // ------------------------------------------------------------------------
  // Test sequences
  // ------------------------------------------------------------------------

  // The sequences live in a class so that the simulator builds each task
  // once instead of copying it into every call.
  class hub_sequencer;

    // ----------------------------------------------------------------------
    // Common tasks
    // ----------------------------------------------------------------------

    task cycles(input int count);
      repeat (count) @(negedge clk_core);
    endtask

    task reg_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                    input logic [2:0] size, output logic [31:0] read_data, output bit error);
      ahb_request request;
      request = new(write, address, value, size);
      ahb_requests.push_back(request);
      while (!request.done)
        @(posedge hclk);
      read_data = request.read_data;
      error     = request.error;
    endtask

    task reg_read(input logic [11:0] address, output logic [31:0] value);
      bit error;
      reg_access(0, address, '0, 3'd2, value, error);
      if (error)
        fail($sformatf("AHB read of %h answered ERROR", address));
    endtask

    task reg_write(input logic [11:0] address, input logic [31:0] value);
      logic [31:0] unused;
      bit          error;
      reg_access(1, address, value, 3'd2, unused, error);
      if (error)
        fail($sformatf("AHB write of %h to %h answered ERROR", value, address));
    endtask

    task reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                    input string what);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & mask) != (expected & mask))
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
    endtask

    task port_errors_expect(input int port, input int header, input int payload, input int framing,
                            input int retries, input string what);
      reg_expect(REG_PORT_ERRORS + 12'(4 * port), {8'(retries), 8'(framing), 8'(payload), 8'(header)},
                 32'hFFFFFFFF, $sformatf("%s: port %0d error counters", what, port));
    endtask

    task payload_errors_read(input int port, output int count);
      logic [31:0] value;
      reg_read(REG_PORT_ERRORS + 12'(4 * port), value);
      count = int'(value[15:8]);
    endtask

    task discards_expect(input string what);
      reg_expect(REG_DISCARDS, {16'(scoreboard.expected_merge_discards), 16'(scoreboard.expected_router_discards)},
                 32'hFFFFFFFF, what);
    endtask

    // CTRL bit 9 turns the early free report off. It is set while any PCS
    // takes fewer blocks than the pacing floor, and the floor is kept for
    // FLOOR_AFTER_OFF CLK_D2 cycles after it is set, as the early report
    // requires.
    task ctrl_write(input logic [31:0] value);
      ctrl_value = value & ~32'h0000_0200;
      reg_write(REG_CTRL, ctrl_value | (below_floor != 0 ? 32'h0000_0200 : 32'h0));
    endtask

    // Patterns 2, 3 and 4 fall below the floor, 1 and 5 keep it
    task pace(input int port, input int pattern);
      logic [7:0] was_below;
      was_below = below_floor;
      below_floor[port] = pattern >= 2 && pattern <= 4;
      if (below_floor != 0 && was_below == 0) begin
        ctrl_write(ctrl_value);
        cycles(2 * FLOOR_AFTER_OFF);
      end
      link[port].ready_pattern = pattern;
      if (below_floor == 0 && was_below != 0)
        ctrl_write(ctrl_value);
    endtask

    // hresetn low for three HCLK cycles, then a read of CTRL whose address
    // phase is in the first cycle after the release, and one of ID
    task hresetn_then_read(input logic [31:0] ctrl_before, input logic [31:0] ctrl_after, input string what);
      logic [31:0] value;
      bit          error;
      @(posedge hclk);
      #1;
      hresetn = 0;
      repeat (3)
        @(posedge hclk);
      #1;
      hresetn = 1;
      reg_access(0, REG_CTRL, '0, 3'd2, value, error);
      if (error || (value != ctrl_before && value != ctrl_after))
        fail($sformatf("%s: read of CTRL in the first cycle after hresetn gave %0s with %h", what,
                       error ? "ERROR" : "OKAY", value));
      reg_expect(REG_ID, HUB_ID, 32'hFFFFFFFF, $sformatf("%s: ID", what));
    endtask

    task set_port_reset(input logic [7:0] ports);
      in_reset = ports;
      reg_write(REG_PORT_RESET, {24'h0, ports});
    endtask

    function bit port_live(input int port);
      return link[port].link_up && !in_reset[port];
    endfunction

    // Random packet and its fate
    function hub_packet make(input int source, input int kind, input int length, input int destination,
                             input int transfer);
      hub_packet   packet;
      logic [19:0] route;
      int          nibble;

      packet              = new;
      packet.source       = source;
      packet.dw0[4:0]     = 5'(kind);
      packet.dw1[3:0]     = 4'($urandom_range(1, 3));
      packet.dw1[4]       = 1'($urandom_range(0, 1));
      packet.dw1[6:5]     = 2'(transfer);
      packet.dw1[15:7]    = 9'($urandom);
      if (kind == TYPE_DP)
        packet.dw1[31:16] = 16'(length);
      else
        packet.dw1[31:16] = 16'($urandom);

      if (kind == TYPE_ITP) begin
        packet.dw0[31:5] = 27'($urandom);
        packet.dw1       = $urandom;
      end
      else if (source == 0) begin
        route = 20'($urandom);
        route[4 * depth +: 4] = 4'(destination);
        packet.dw0[24:5]  = route;
        packet.dw0[31:25] = 7'(16 + destination);
      end
      else begin
        if (kind == TYPE_DP)
          packet.dw0[20:5] = 16'(link[source].weight_field);
        packet.dw0[31:25] = 7'(32 + source);
      end

      if (kind == TYPE_DP)
        for (int i = 0; i < (length + 3) / 4; i++) begin
          logic [31:0] quad;
          quad = $urandom;
          if (i == (length + 3) / 4 - 1 && length % 4 != 0)
            for (int b = length % 4; b < 4; b++)
              quad[8 * b +: 8] = 8'h00;
          packet.data.push_back(quad);
        end

      // Expected fate
      packet.fate    = FATE_DELIVER;
      packet.targets = '0;
      if (kind == TYPE_LMP)
        packet.fate = FATE_DROP;
      else if (source != 0) begin
        if (port_live(0))
          packet.targets[0] = 1;
        else
          packet.fate = FATE_DISCARD;
      end
      else if (kind == TYPE_ITP) begin
        for (int port = 1; port < 8; port++)
          if (port_live(port))
            packet.targets[port] = 1;
        if (packet.targets == 0)
          packet.fate = FATE_DISCARD;
      end
      else begin
        nibble = destination;
        if (nibble == 0) begin
          if (mailbox_full || length > 64)
            packet.fate = FATE_DISCARD;
          else begin
            packet.fate       = FATE_MAILBOX;
            packet.targets[8] = 1;
            mailbox_full      = 1;
          end
        end
        else if (nibble >= 8 || !port_live(nibble))
          packet.fate = FATE_DISCARD;
        else
          packet.targets[nibble] = 1;
      end
      return packet;
    endfunction

    task send(input hub_packet packet);
      scoreboard.add(packet);
      if (packet.inject == INJECT_CRC32 || packet.inject == INJECT_ABORT || packet.inject == INJECT_NO_PAYLOAD
          || packet.inject == INJECT_REPLICA) begin
        packet.fate = FATE_DROP;
        scoreboard.expected_payload_errors[packet.source]++;
      end
      link[packet.source].send_queue.push_back(packet);
    endtask

    task send_new(input int source, input int kind, input int length, input int destination,
                  input int transfer);
      send(make(source, kind, length, destination, transfer));
    endtask

    function bit partners_idle();
      for (int k = 0; k < 8; k++)
        if (link[k].link_up && link[k].up && !link[k].idle())
          return 0;
      return 1;
    endfunction

    // An empty port has returned every credit that its rings allow
    function bit credits_home(input int port);
      if (!link[port].link_up || !link[port].up || in_reset[port])
        return 1;
      if (link[port].credits_held[0] != CREDITS_OUTSTANDING)
        return 0;
      return !link[port].gen2 || link[port].credits_held[1] == CREDITS_OUTSTANDING;
    endfunction

    task credits_expect(input string what);
      int waited;
      waited = 0;
      while (waited < 4000) begin
        bit home;
        home = 1;
        for (int k = 0; k < 8; k++)
          home &= credits_home(k);
        if (home)
          break;
        cycles(20);
        waited += 20;
      end
      if (waited > 0)
        $display("%s: credits returned %0d cycles after the last packet", what, waited);
      for (int k = 0; k < 8; k++)
        if (!credits_home(k))
          fail($sformatf("%s: idle port %0d has advertised %0d type 1 and %0d type 2 credits, expected %0d each",
                         what, k, link[k].credits_held[0], link[k].credits_held[1], CREDITS_OUTSTANDING));
    endtask

    // Wait for every packet due
    task drain(input int limit, input string what);
      int waited;
      waited = 0;
      while ((scoreboard.pending() != 0 || !partners_idle()) && waited < limit) begin
        cycles(200);
        waited += 200;
      end
      if (waited >= limit) begin
        fail($sformatf("%s: traffic did not drain within %0d cycles", what, limit));
        scoreboard.report_pending();
      end
      cycles(100);
      credits_expect(what);
    endtask

    task wait_idle(input int limit, input string what);
      int waited;
      waited = 0;
      while (!partners_idle() && waited < limit) begin
        cycles(20);
        waited += 20;
      end
      if (!partners_idle())
        fail($sformatf("%s: link partners still hold packets after %0d cycles", what, limit));
    endtask

    function bit links_started();
      for (int k = 0; k < 8; k++)
        if (link[k].link_up && !(link[k].up && link[k].credits_held[0] > 0))
          return 0;
      return 1;
    endfunction

    task wait_links(input string what);
      int waited;
      waited = 0;
      while (!links_started() && waited < 4000) begin
        cycles(20);
        waited += 20;
      end
      if (!links_started())
        for (int k = 0; k < 8; k++)
          if (link[k].link_up && !(link[k].up && link[k].credits_held[0] > 0))
            fail($sformatf("%s: port %0d link did not start (up %0d, credits %0d)", what, k, link[k].up,
                           link[k].credits_held[0]));
    endtask

    function int mean_gap(input longint slots[$], input int skip);
      longint total;
      int     count;
      total = 0;
      count = 0;
      for (int i = skip + 1; i < slots.size(); i++) begin
        total += slots[i] - slots[i - 1];
        count++;
      end
      if (count == 0)
        return 0;
      return int'((total + count / 2) / count);
    endfunction

    // Random mixed traffic
    task mixed_traffic(input int count, input logic [7:0] ports);
      for (int i = 0; i < count; i++) begin
        int source;
        int destination;
        int choice;
        int length;
        source = $urandom_range(0, 7);
        if (!ports[source])
          continue;
        destination = 0;
        if (source == 0) begin
          destination = $urandom_range(1, 7);
          if (!ports[destination])
            continue;
        end
        choice = $urandom_range(0, 9);
        length = $urandom_range(0, 3) == 0 ? 1024 : $urandom_range(1, 600);
        if (choice < 2)
          send_new(source, TYPE_TP, 0, destination, XFER_BULK);
        else if (choice < 4)
          send_new(source, TYPE_DP, length, destination, XFER_INTERRUPT);
        else
          send_new(source, TYPE_DP, length, destination, XFER_BULK);
      end
    endtask

    // Losses allowed on a reset
    function void may_lose(input logic [7:0] ports);
      foreach (scoreboard.packets[tag]) begin
        hub_packet packet;
        packet = scoreboard.packets[tag];
        if ((packet.fate == FATE_DELIVER || packet.fate == FATE_MAILBOX) && packet.arrived != packet.targets)
          if (ports[packet.source[2:0]] || (packet.targets[7:0] & ports) != 0)
            packet.fate = FATE_MAYBE;
      end
    endfunction

    // A partner that holds port 0 back longer than a timeout causes a
    // recovery request. Port 0's partner leaves it unanswered, so its link
    // runs on as before.
    function void hold_port0_recovery();
      link[0].recovery_allowed = 1;
      link[0].answer_recovery  = 0;
    endfunction

    // Port 0's partner stops returning credits and the hub spends those it
    // holds. A maximum-size packet from port 1 then fills port 0's transmit
    // FIFO, so the merge stalls in it and reads no other slice.
    task block_port0();
      hold_port0_recovery();
      link[0].withhold = 1;
      for (int i = 0; i < 4; i++) begin
        send_new(1, TYPE_DP, 8, 0, XFER_BULK);
        if (link[0].gen2)
          send_new(1, TYPE_TP, 0, 0, XFER_BULK);
      end
      drain(20000, "blocking port 0");
      send_new(1, TYPE_DP, 1024, 0, XFER_BULK);
      wait_idle(10000, "blocking port 0");
      cycles(300);
    endtask

    // Port 0's PCS takes no block, so a periodic packet fills port 0's
    // transmit FIFO and the merge stops granting. The async state of the
    // merge is left as it was.
    task stall_port0(input int port);
      hold_port0_recovery();
      pace(0, 4);
      send_new(port, TYPE_DP, 128, 0, XFER_INTERRUPT);
      wait_idle(4000, "stalling port 0");
      cycles(200);
    endtask

    // While another port still has packets waiting, round robin never
    // serves one port twice in a row. The first arrivals may have been
    // granted before every source had queued, so they are skipped.
    function void round_robin_check(input int first, input int skip, input string what);
      int sources[$];
      for (int i = first; i < scoreboard.arrivals.size(); i++)
        if (scoreboard.arrivals[i] / 256 == 0 && scoreboard.arrivals[i] % 256 != MAILBOX)
          sources.push_back(scoreboard.arrivals[i] % 256);
      for (int i = skip + 1; i < sources.size(); i++)
        if (sources[i] == sources[i - 1]) begin
          bit others_waiting;
          others_waiting = 0;
          for (int j = i + 1; j < sources.size(); j++)
            if (sources[j] != sources[i])
              others_waiting = 1;
          if (others_waiting)
            fail($sformatf("%s: port %0d served twice in a row at upstream packet %0d with others waiting", what,
                           sources[i], i));
        end
    endfunction

    // ----------------------------------------------------------------------
    // Power on
    // ----------------------------------------------------------------------

    task power_on();
      rst_n    = 0;
      hresetn  = 0;
      div_sync = 0;
      cycles(7);
      div_sync = 1;
      cycles(1);
      div_sync = 0;
      cycles(24);
      pcs_armed = 1;
      #0.2;
      hresetn = 1;
      cycles(9);
      rst_n = 1;
      phase_watch = 1;
      wait_links("power on");
    endtask

    // ----------------------------------------------------------------------
    // test=workload : sustained maximum-size traffic both ways
    // ----------------------------------------------------------------------

    task test_workload();
      for (int round = 0; round < 6; round++)
        for (int k = 1; k < 8; k++)
          send_new(k, TYPE_DP, 1024, 0, XFER_BULK);
      for (int round = 0; round < 3; round++)
        for (int k = 1; k < 8; k++)
          send_new(0, TYPE_DP, 1024, k, XFER_BULK);
      drain(120000, "workload");

      // Equal shares while backlogged
      for (int k = 1; k < 8; k++) begin
        int served;
        int seen;
        served = 0;
        seen   = 0;
        foreach (scoreboard.arrivals[i])
          if (scoreboard.arrivals[i] / 256 == 0 && seen < 35) begin
            seen++;
            if (scoreboard.arrivals[i] % 256 == k)
              served++;
          end
        if (served < 4 || served > 6)
          fail($sformatf("workload: port %0d got %0d of the first 35 upstream packets, expected about 5", k, served));
      end
      round_robin_check(0, 7, "workload");

      $display("FIGURE up_dp1024_cycles %0d", mean_gap(link[0].received_dp1024_slots, 1));
      $display("FIGURE down_dp1024_cycles %0d", mean_gap(link[0].sent_dp1024_slots, 2));
      $display("workload: %0d packets up at port 0, %0d sent down by port 0",
               link[0].received_dp1024_slots.size(), link[0].sent_dp1024_slots.size());
      if (link[0].received_dp1024_slots.size() != 42 || link[0].sent_dp1024_slots.size() != 21)
        fail("workload: throughput samples missing");
    endtask

    // ----------------------------------------------------------------------
    // test=short : short packets back to back, acknowledge latency
    // ----------------------------------------------------------------------

    // Port 4's partner sends short packets while the hub sends it a
    // 1,024-byte payload, and the top frees their words at once. The LGOODs
    // wait behind the payload, and the LCRDs that the freed words allow must
    // follow them.
    task backlog_behind_long_packet(input bit both_classes, input string what);
      int headers_before;
      int behind_before;
      int waited;

      link[4].max_lgood_run = 0;
      behind_before  = link[4].lcrd_behind_lgoods;
      headers_before = link[4].headers_received;
      send_new(0, TYPE_DP, 1024, 4, XFER_BULK);
      waited = 0;
      while (link[4].headers_received == headers_before && waited < 10000) begin
        cycles(2);
        waited += 2;
      end

      send_new(4, TYPE_DP, 8, 0, XFER_BULK);
      if (both_classes) begin
        send_new(4, TYPE_TP, 0, 0, XFER_BULK);
        send_new(4, TYPE_DP, 8, 0, XFER_INTERRUPT);
      end
      send_new(4, TYPE_DP, 8, 0, XFER_BULK);
      drain(20000, what);

      $display("%s: %0d LGOODs in one run of link commands after the long packet, %0d LCRDs behind LGOODs", what,
               link[4].max_lgood_run, link[4].lcrd_behind_lgoods - behind_before);
      if (link[4].max_lgood_run < (both_classes ? 4 : 2))
        fail($sformatf("%s: port 4 received at most %0d LGOODs in one run of link commands after the long packet",
                       what, link[4].max_lgood_run));
      if (link[4].lcrd_behind_lgoods == behind_before)
        fail($sformatf("%s: no LCRD was waiting behind the LGOODs", what));
    endtask

    task test_short();
      int checks;
      int up_before;
      int down_before;
      for (int k = 0; k < 8; k++)
        link[k].consume_delay = 1;

      for (int i = 0; i < 48; i++)
        send_new(2, i % 3 == 2 ? TYPE_TP : TYPE_DP, 8, 0, XFER_BULK);
      for (int i = 0; i < 24; i++)
        send_new(6, i % 2 ? TYPE_TP : TYPE_DP, 4, 0, XFER_INTERRUPT);
      for (int i = 0; i < 32; i++)
        send_new(0, i % 2 ? TYPE_TP : TYPE_DP, 16, 5, i % 4 < 2 ? XFER_BULK : XFER_INTERRUPT);
      drain(60000, "short");

      $display("FIGURE short_dp8_cycles %0d", mean_gap(link[2].sent_header_slots, 4));
      checks = 0;
      for (int k = 0; k < 8; k++) begin
        checks += link[k].lgood_checks;
        $display("short: port %0d LGOOD checks %0d worst %0d credits held at most %0d/%0d", k,
                 link[k].lgood_checks, link[k].lgood_worst, link[k].max_credits_held[0],
                 link[k].max_credits_held[1]);
      end
      if (checks < 40)
        fail($sformatf("short: only %0d acknowledge latencies measured with the transmitter idle", checks));

      // 8-byte data packets alone, each direction in turn
      up_before   = link[3].sent_header_slots.size();
      for (int i = 0; i < 32; i++)
        send_new(3, TYPE_DP, 8, 0, XFER_BULK);
      drain(60000, "short upstream");
      down_before = link[0].sent_header_slots.size();
      for (int i = 0; i < 32; i++)
        send_new(0, TYPE_DP, 8, 1, XFER_BULK);
      drain(60000, "short downstream");
      $display("short: 8-byte data packets every %0d CLK_D2 cycles upstream, %0d downstream",
               mean_gap(link[3].sent_header_slots, up_before + 4),
               mean_gap(link[0].sent_header_slots, down_before + 4));

      backlog_behind_long_packet(0, "credit after LGOOD");
      backlog_behind_long_packet(1, "LGOOD backlog");

      // Retry slots with acknowledges held
      for (int k = 0; k < 8; k++) begin
        link[k].ack_delay        = 400;
        link[k].consume_delay    = 450;
        link[k].max_acks_pending = 0;
      end
      for (int k = 1; k < 8; k++)
        for (int i = 0; i < 4; i++) begin
          send_new(0, TYPE_TP, 0, k, XFER_BULK);
          send_new(0, TYPE_DP, 16, k, XFER_BULK);
        end
      for (int k = 1; k < 8; k++)
        for (int i = 0; i < 2; i++) begin
          send_new(k, TYPE_TP, 0, 0, XFER_BULK);
          send_new(k, TYPE_DP, 16, 0, XFER_BULK);
        end
      drain(60000, "acknowledges held back");
      // Port 0 serves header-only packets first, so a TP waiting for a type 1
      // credit may hold back data packets that have type 2 credits.
      for (int k = 0; k < 8; k++) begin
        $display("short: port %0d took %0d headers ahead of their acknowledges", k, link[k].max_acks_pending);
        if ((k > 0 && link[k].max_acks_pending != 8) || link[k].max_acks_pending < 5)
          fail($sformatf("short: port %0d sent %0d headers ahead of their acknowledges, expected 8", k,
                         link[k].max_acks_pending));
        link[k].ack_delay     = 0;
        link[k].consume_delay = 1;
      end
    endtask

    // ----------------------------------------------------------------------
    // test=errors : injected link errors and their counters
    // ----------------------------------------------------------------------

    // The partner returns credits ahead of its LGOODs, so the hub holds
    // credits while the four retry slots of a class are full
    task retry_slot_gate(input int port);
      link[port].ack_delay          = 100;
      link[port].consume_delay      = 1;
      link[port].max_unacknowledged = '{0, 0};
      for (int i = 0; i < 5; i++) begin
        send_new(0, TYPE_TP, 0, port, XFER_BULK);
        send_new(0, TYPE_DP, 16, port, XFER_BULK);
      end
      drain(20000, "retry slot gate");
      link[port].ack_delay     = 0;
      link[port].consume_delay = 2;
      if (link[port].max_unacknowledged[0] != 4 || link[port].max_unacknowledged[1] != 4)
        fail($sformatf("retry slot gate: port %0d held %0d and %0d headers awaiting LGOOD, expected 4 of each class",
                       port, link[port].max_unacknowledged[0], link[port].max_unacknowledged[1]));
    endtask

    // Port 5's header-only queue is full behind a stalled port 0, so its
    // TPs arrive with no credit. Sent while the hub sends port 5 a 1,024-byte
    // payload, they and two data packets leave more acknowledges and credits
    // waiting than the link command queue holds.
    task command_backlog();
      hub_packet packet;
      int        headers_before;
      int        waited;

      stall_port0(1);
      for (int i = 0; i < 4; i++)
        send_new(5, TYPE_TP, 0, 0, XFER_BULK);
      wait_idle(4000, "header-only queue filled");
      link[5].max_lgood_run = 0;
      headers_before = link[5].headers_received;
      send_new(0, TYPE_DP, 1024, 5, XFER_BULK);
      waited = 0;
      while (link[5].headers_received == headers_before && waited < 10000) begin
        cycles(2);
        waited += 2;
      end
      send_new(5, TYPE_DP, 8, 0, XFER_BULK);
      send_new(5, TYPE_DP, 8, 0, XFER_BULK);
      for (int i = 0; i < 8; i++) begin
        packet = make(5, TYPE_TP, 0, 0, XFER_BULK);
        packet.inject = INJECT_NO_CREDIT;
        packet.fate   = FATE_DROP;
        send(packet);
      end
      waited = 0;
      while (!link[5].idle() && waited < 10000) begin
        cycles(20);
        waited += 20;
      end
      pace(0, 0);
      drain(20000, "link command backlog");
      $display("errors: port 5 received %0d LGOODs in one run of link commands", link[5].max_lgood_run);
      if (link[5].max_lgood_run < 10)
        fail($sformatf("link command backlog: port 5 received at most %0d LGOODs in one run, expected 10",
                       link[5].max_lgood_run));
      port_errors_expect(5, 8, 0, 0, 0, "link command backlog");
      reg_write(REG_STAT_CLEAR, 32'h0000_0020);
    endtask

    // The hub spends the four type 1 credits it holds, then receives a link
    // command that must not give it another
    task credit_refused(input int port, input logic [63:0] block, input string what);
      int headers_before;
      int waited;

      link[port].withhold = 1;
      headers_before = link[port].headers_received;
      for (int i = 0; i < 6; i++)
        send_new(0, TYPE_TP, 0, port, XFER_BULK);
      waited = 0;
      while (link[port].headers_received - headers_before < 4 && waited < 4000) begin
        cycles(10);
        waited += 10;
      end
      cycles(200);
      if (link[port].headers_received - headers_before != 4)
        fail($sformatf("%s: port %0d sent %0d headers on the four credits it held", what, port,
                       link[port].headers_received - headers_before));

      link[port].raw_commands.push_back(block);
      cycles(300);
      if (link[port].headers_received - headers_before != 4)
        fail($sformatf("%s: port %0d sent a header after the refused credit", what, port));
      link[port].withhold = 0;
      drain(20000, what);
    endtask

    // LBAD behind an LCSTART with one bad symbol, in each of its four places,
    // is taken and answered with LRTY. With two bad symbols the quad is no
    // ordered set, so the LBAD behind it must not start a retry.
    task command_start_symbols(input int port);
      logic [63:0] block;
      int          lrty_before;

      lrty_before = link[port].lrty_seen;
      link[port].lrty_allowed = 4;
      for (int bad = 0; bad < 8; bad++) begin
        block = command_block(COMMAND_LBAD, 0, 0, 0);
        block[8 * (bad % 4) +: 8] = 8'h55;
        if (bad >= 4)
          block[8 * ((bad + 1) % 4) +: 8] = 8'h55;
        link[port].raw_commands.push_back(block);
        while (link[port].raw_commands.size() > 0)
          cycles(4);
        cycles(200);
      end

      if (link[port].lrty_seen - lrty_before != 4)
        fail($sformatf("LCSTART symbols: port %0d answered %0d of 8 LBADs with LRTY, expected 4", port,
                       link[port].lrty_seen - lrty_before));
      link[port].lrty_allowed = 0;
      port_errors_expect(port, 0, 0, 4, 4, "LBAD behind LCSTART with one or two bad symbols");
      reg_write(REG_STAT_CLEAR, 32'(1 << port));
    endtask

    // Every ordered set, whole and with one bad symbol, as payload data in
    // both directions. The receiver looks for ordered sets only where one
    // may start, so these quads must arrive as sent.
    task symbols_as_data();
      logic [31:0] sets [6];
      logic [31:0] near;
      hub_packet   packet;

      sets = '{HPSTART, DPHSTART, LCSTART, DPPSTART, DPPEND, DPPABORT};
      for (int k = 1; k < 8; k++)
        for (int down = 0; down < 2; down++) begin
          packet = make(down ? 0 : k, TYPE_DP, 48, down ? k : 0, XFER_BULK);
          packet.data.delete();
          foreach (sets[i]) begin
            near = sets[i];
            near[8 * ((i + k) % 4) +: 8] = 8'h00;
            packet.data.push_back(sets[i]);
            packet.data.push_back(near);
          end
          send(packet);
        end
      drain(20000, "ordered sets as payload data");
    endtask

    // STAT_CLEAR while port 2 counts a framing error in every CLK_D2 cycle.
    // Each command has a bad start byte and a bad copy, so it counts two.
    task clear_during_errors();
      int          left_before;
      int          left_after;
      logic [31:0] value;

      for (int i = 0; i < 150; i++)
        link[2].raw_commands.push_back(command_block(COMMAND_LRTY, 0, 1, 1));
      while (link[2].raw_commands.size() > 100)
        cycles(4);
      left_before = link[2].raw_commands.size();
      reg_write(REG_STAT_CLEAR, 32'h0000_0004);
      left_after = link[2].raw_commands.size();
      while (link[2].raw_commands.size() > 0)
        cycles(4);
      cycles(100);

      reg_read(REG_PORT_ERRORS + 12'd8, value);
      $display("clear during errors: %0d framing errors after the clear, %0d to %0d expected", value[23:16],
               2 * left_after, 2 * left_before);
      if (value[23:16] + 4 < 2 * left_after || value[23:16] > 2 * left_before + 8 || value[23:16] == 8'hFF)
        fail($sformatf("clear during errors: port 2 counted %0d framing errors after STAT_CLEAR, expected %0d to %0d",
                       value[23:16], 2 * left_after, 2 * left_before));
      if ({value[31:24], value[15:0]} != 0)
        fail($sformatf("clear during errors: port 2 error counters %h", value));
    endtask

    // ----------------------------------------------------------------------
    // Lost link commands, timeouts and recovery
    // ----------------------------------------------------------------------

    // Waits for the port's next recovery request and gives the partner slot
    // in which it was seen, or -1 when none came
    task await_recovery(input int port, input int requests_before, input int limit, output longint slot);
      int waited;
      waited = 0;
      while (link[port].recovery_requests == requests_before && waited < limit) begin
        cycles(4);
        waited += 4;
      end
      slot = link[port].recovery_requests == requests_before ? -1 : link[port].recovery_slot;
    endtask

    // Partner slot of the first header received since the given count
    function longint header_slot(input int port, input int count);
      if (link[port].header_start_slots.size() > count)
        return link[port].header_start_slots[count];
      return -1;
    endfunction

    function longint since(input longint first, input longint last);
      return first < 0 || last < 0 ? -1 : last - first;
    endfunction

    function void timeout_expect(input int port, input longint elapsed, input int timeout, input int late,
                                 input string what);
      $display("recovery: %s on port %0d, pcs_recovery %0d CLK_D2 cycles after the header", what, port, elapsed);
      if (elapsed < 0)
        fail($sformatf("%s: port %0d raised no pcs_recovery", what, port));
      else if (elapsed < timeout - RECOVERY_EARLY || elapsed > timeout + late)
        fail($sformatf("%s: port %0d raised pcs_recovery %0d CLK_D2 cycles after the header, expected %0d",
                       what, port, elapsed, timeout));
    endfunction

    // Packets on their way to the port may be lost with its link
    function void link_lost(input int port);
      logic [7:0] ports;
      ports = 8'(1 << port);
      foreach (scoreboard.packets[tag]) begin
        hub_packet packet;
        packet = scoreboard.packets[tag];
        if (packet.fate == FATE_DELIVER && packet.arrived != packet.targets
            && (packet.targets[7:0] & ports) != 0)
          packet.fate = FATE_MAYBE;
      end
    endfunction

    // The LGOOD of one header leaves with both copies spoiled, so the class's
    // acknowledge timer expires. The partner answers with a link drop, after
    // which the header is not sent again and both directions run.
    task lost_lgood(input int port, input int kind, input int transfer, input string what);
      hub_packet packet;
      int        requests;
      int        headers;
      longint    request_slot;

      drain(20000, $sformatf("%s: before", what));
      requests = link[port].recovery_requests;
      headers  = link[port].header_start_slots.size();
      link[port].recovery_allowed = 1;
      link[port].spoil_lgoods     = 1;
      packet = make(0, kind, kind == TYPE_DP ? 64 : 0, port, transfer);
      send(packet);
      await_recovery(port, requests, 2 * ACK_TIMEOUT + 2000, request_slot);
      timeout_expect(port, since(header_slot(port, headers), request_slot), ACK_TIMEOUT, RECOVERY_LATE, what);
      link[port].recovery_allowed = 0;
      if (link[port].spoil_lgoods != 0)
        fail($sformatf("%s: port %0d sent no LGOOD to spoil", what, port));
      if (!packet.arrived[port])
        fail($sformatf("%s: port %0d never received the header whose LGOOD was lost", what, port));
      wait_links($sformatf("%s: after recovery", what));

      // Both directions after the recovery
      for (int i = 0; i < 3; i++) begin
        send_new(0, TYPE_DP, 40 * i + 8, port, transfer);
        send_new(port, kind, kind == TYPE_DP ? 100 : 0, 0, transfer);
      end
      drain(20000, $sformatf("%s: after recovery", what));
    endtask

    // The partner holds back its credits, so the hub spends those it holds
    // and its next header waits. The credit timer then expires.
    task credit_timeout(input int port, input int kind, input int transfer, input string what);
      int     requests;
      int     headers;
      int     sent;
      longint request_slot;

      drain(20000, $sformatf("%s: before", what));
      requests = link[port].recovery_requests;
      headers  = link[port].header_start_slots.size();
      link[port].recovery_allowed = 1;
      link[port].withhold         = 1;
      for (int i = 0; i < 6; i++)
        send_new(0, kind, kind == TYPE_DP ? 32 : 0, port, transfer);
      await_recovery(port, requests, 2 * CREDIT_TIMEOUT + 2000, request_slot);
      sent = link[port].header_start_slots.size() - headers;
      link[port].withhold         = 0;
      link[port].recovery_allowed = 0;
      timeout_expect(port, since(header_slot(port, headers + sent - 1), request_slot), CREDIT_TIMEOUT,
                     RECOVERY_READY, what);
      if (sent != 4)
        fail($sformatf("%s: port %0d sent %0d headers on the four credits it held", what, port, sent));

      // The headers that waited for a credit went with the link
      link_lost(port);
      wait_links($sformatf("%s: after recovery", what));
      for (int i = 0; i < 3; i++) begin
        send_new(0, kind, kind == TYPE_DP ? 48 : 0, port, transfer);
        send_new(port, TYPE_DP, 64, 0, transfer);
      end
      drain(20000, $sformatf("%s: after recovery", what));
    endtask

    // A 1,024-byte packet from port 0 is cut at the destination, after its
    // header has arrived, by a link drop of the given CLK_D4 cycles
    task link_drop_in_payload(input int port, input int ticks);
      hub_packet packet;
      int        headers;
      int        waited;

      headers = link[port].headers_received;
      packet  = make(0, TYPE_DP, 1024, port, XFER_BULK);
      send(packet);
      packet.fate = FATE_MAYBE;
      waited = 0;
      while (link[port].headers_received == headers && waited < 10000) begin
        cycles(2);
        waited += 2;
      end
      cycles(120);
      link[port].link_up = 0;
      cycles(4 * ticks);
      link[port].link_up = 1;
      wait_links("after a link drop in a payload");
      for (int i = 0; i < 3; i++) begin
        send_new(0, TYPE_DP, 512, port, XFER_BULK);
        send_new(0, TYPE_DP, 512, port % 7 + 1, XFER_BULK);
        send_new(port, TYPE_DP, 256, 0, XFER_BULK);
      end
      drain(30000, "after a link drop in a payload");
    endtask

    task test_recovery();
      hub_packet packet;
      hub_packet waiting[$];
      int        requests;
      int        headers;
      longint    request_slot;
      int        waited;

      reg_write(REG_STAT_CLEAR, 32'h0000_01FF);
      scoreboard.expected_router_discards = 0;
      scoreboard.expected_merge_discards  = 0;
      scoreboard.expected_payload_errors  = '{default: 0};

      // Acknowledge timeouts of both classes
      lost_lgood(3, TYPE_TP, XFER_BULK, "lost LGOOD of a TP");
      lost_lgood(5, TYPE_DP, XFER_BULK, "lost LGOOD of an async data packet");
      port_errors_expect(3, 0, 0, 0, 0, "lost LGOOD of a TP");
      port_errors_expect(5, 0, 0, 0, 0, "lost LGOOD of an async data packet");

      // Credit timeouts of both classes
      credit_timeout(2, TYPE_TP, XFER_BULK, "credit timeout of type 1");
      credit_timeout(7, TYPE_DP, XFER_BULK, "credit timeout of type 2");

      // A lost LGOOD followed by the next one, which retires both headers,
      // so no timer expires and the class runs on
      drain(20000, "lost LGOOD covered by the next");
      link[3].spoil_lgoods = 1;
      send_new(0, TYPE_TP, 0, 3, XFER_BULK);
      send_new(0, TYPE_TP, 0, 3, XFER_BULK);
      cycles(2 * 2 * ACK_TIMEOUT);
      for (int i = 0; i < 6; i++)
        send_new(0, TYPE_TP, 0, 3, XFER_BULK);
      drain(20000, "lost LGOOD covered by the next");

      // Link down for 20 CLK_D4 cycles within a payload to the port: the
      // rest of the packet is dropped, and the port and port 0 run on
      drain(20000, "short link drop in a payload");
      link_drop_in_payload(2, 20);

      // Acknowledges held past the timeout: the four headers in the retry
      // slots are dropped with the link and never sent again
      drain(20000, "acknowledges held");
      requests = link[6].recovery_requests;
      headers  = link[6].header_start_slots.size();
      link[6].recovery_allowed = 1;
      link[6].ack_delay        = ACK_TIMEOUT;
      for (int i = 0; i < 2; i++) begin
        send_new(0, TYPE_TP, 0, 6, XFER_BULK);
        send_new(0, TYPE_DP, 24, 6, XFER_BULK);
      end
      await_recovery(6, requests, 2 * ACK_TIMEOUT + 2000, request_slot);
      timeout_expect(6, since(header_slot(6, headers), request_slot), ACK_TIMEOUT, RECOVERY_LATE,
                     "acknowledges held");
      link[6].ack_delay        = 0;
      link[6].recovery_allowed = 0;
      wait_links("acknowledges held: after recovery");
      drain(20000, "acknowledges held: after recovery");
      if (link[6].header_start_slots.size() - headers != 4)
        fail($sformatf("acknowledges held: port 6 received %0d headers, expected the four sent once",
                       link[6].header_start_slots.size() - headers));

      // A lost LCRD leaves every later letter out of order, and the class
      // stops until its credit timer expires
      requests = link[4].recovery_requests;
      link[4].recovery_allowed = 1;
      link[4].spoil_credits    = 1;
      link[4].consume_delay    = 1;
      for (int i = 0; i < 10; i++)
        send_new(0, TYPE_TP, 0, 4, XFER_BULK);
      await_recovery(4, requests, 2 * CREDIT_TIMEOUT + 4000, request_slot);
      link[4].recovery_allowed = 0;
      link[4].consume_delay    = 2;
      if (request_slot < 0)
        fail("lost LCRD: port 4 raised no pcs_recovery");
      link_lost(4);
      wait_links("lost LCRD: after recovery");
      for (int i = 0; i < 3; i++)
        send_new(0, TYPE_TP, 0, 4, XFER_BULK);
      drain(20000, "lost LCRD: after recovery");
      reg_write(REG_STAT_CLEAR, 32'h0000_0010);

      // Packets that port 6 had sent wait behind a blocked port 0 while port 6
      // goes through recovery, and are all forwarded afterwards
      block_port0();
      for (int i = 0; i < 2; i++) begin
        packet = make(6, TYPE_DP, 512, 0, XFER_BULK);
        send(packet);
        waiting.push_back(packet);
        packet = make(6, TYPE_DP, 256, 0, XFER_INTERRUPT);
        send(packet);
        waiting.push_back(packet);
      end
      wait_idle(4000, "packets waiting through recovery");
      requests = link[6].recovery_requests;
      link[6].recovery_allowed = 1;
      link[6].spoil_lgoods     = 1;
      send_new(0, TYPE_TP, 0, 6, XFER_BULK);
      await_recovery(6, requests, 2 * ACK_TIMEOUT + 2000, request_slot);
      link[6].recovery_allowed = 0;
      wait_links("packets waiting through recovery");
      link[0].withhold = 0;
      drain(30000, "packets waiting through recovery");
      foreach (waiting[i])
        if (!waiting[i].arrived[0])
          fail($sformatf("packets waiting through recovery: packet %h from port 6 was not forwarded",
                         waiting[i].tag));

      // A payload cut by a link drop after its header had its LGOOD is
      // dropped and counted, and its ring words are freed for the packets
      // that follow
      drain(20000, "payload cut by a link drop");
      reg_write(REG_STAT_CLEAR, 32'h0000_0040);
      packet = make(6, TYPE_DP, 1024, 0, XFER_BULK);
      send(packet);
      waited = 0;
      while (!(packet.accepted && packet.quad_slots.size() >= 100) && waited < 10000) begin
        cycles(2);
        waited += 2;
      end
      link[6].link_up = 0;
      packet.fate     = FATE_DROP;
      cycles(200);
      link[6].link_up = 1;
      wait_links("payload cut by a link drop");
      for (int i = 0; i < 3; i++)
        send_new(6, TYPE_DP, 1024, 0, i % 2 ? XFER_BULK : XFER_INTERRUPT);
      drain(30000, "after a payload cut by a link drop");
      port_errors_expect(6, 0, 1, 0, 0, "payload cut by a link drop");

      // A request that the partner never answers stays up while the link
      // runs, and falls with a port reset
      requests = link[1].recovery_requests;
      link[1].recovery_allowed = 1;
      link[1].answer_recovery  = 0;
      link[1].spoil_lgoods     = 1;
      send_new(0, TYPE_DP, 16, 1, XFER_BULK);
      await_recovery(1, requests, 2 * ACK_TIMEOUT + 2000, request_slot);
      cycles(2000);
      if (pcs_recovery[1] !== 1'b1)
        fail("unanswered recovery: port 1 lowered pcs_recovery with its link up");
      set_port_reset(8'h02);
      cycles(100);
      if (pcs_recovery[1] !== 1'b0)
        fail("unanswered recovery: port 1 kept pcs_recovery high in reset");
      set_port_reset(8'h00);
      link[1].recovery_allowed = 0;
      link[1].answer_recovery  = 1;
      wait_links("after the unanswered recovery");
      for (int i = 0; i < 3; i++) begin
        send_new(0, TYPE_DP, 64, 1, XFER_BULK);
        send_new(1, TYPE_DP, 64, 0, XFER_BULK);
      end
      drain(20000, "after the unanswered recovery");
    endtask

    task test_errors();
      hub_packet packet;

      for (int k = 0; k < 8; k++)
        port_errors_expect(k, 0, 0, 0, 0, "errors start");

      // Header without a credit
      block_port0();
      for (int k = 1; k < 8; k++)
        for (int i = 0; i < 2; i++)
          send_new(k, TYPE_DP, 1024, 0, XFER_INTERRUPT);
      wait_idle(20000, "periodic rings filled");
      cycles(300);
      for (int k = 1; k < 8; k++)
        if (link[k].credits_held[0] != 0)
          fail($sformatf("no credit: port %0d still holds %0d type 1 credits with its periodic ring full", k,
                         link[k].credits_held[0]));
        else
          for (int i = 0; i < (k == 1 ? 260 : 1); i++) begin
            packet = make(k, TYPE_TP, 0, 0, XFER_BULK);
            packet.inject = INJECT_NO_CREDIT;
            packet.fate   = FATE_DROP;
            send(packet);
          end

      // Counters driven past 255 meanwhile. An LRTY that no retry awaits is
      // ignored, so port 2's partner sends it with a bad start byte and a bad
      // copy as two framing errors. Each LBAD to port 4 asks for an LRTY.
      for (int i = 0; i < 130; i++)
        link[2].raw_commands.push_back(command_block(COMMAND_LRTY, 0, 1, 1));
      link[4].lrty_allowed = 260;
      for (int i = 0; i < 260; i++)
        link[4].raw_commands.push_back(command_block(COMMAND_LBAD, 0, 0, 0));
      for (int i = 0; i < 260; i++) begin
        packet = make(7, TYPE_DP, 16, 0, XFER_BULK);
        packet.inject = INJECT_NO_PAYLOAD;
        send(packet);
      end
      wait_idle(40000, "headers without credit");
      cycles(300);
      port_errors_expect(1, 255, 0, 0, 0, "header errors saturated");
      port_errors_expect(2, 1, 0, 255, 0, "framing errors saturated");
      port_errors_expect(4, 1, 0, 0, 255, "retries saturated");
      port_errors_expect(7, 1, 255, 0, 0, "payload errors saturated");
      for (int k = 3; k < 7; k++)
        if (k != 4)
          port_errors_expect(k, 1, 0, 0, 0, "header with no credit outstanding");
      if (link[4].lrty_seen == 0)
        fail("retries saturated: port 4 never answered LBAD with LRTY");
      link[4].lrty_allowed = 0;
      link[4].lrty_seen    = 0;
      link[0].withhold = 0;
      drain(40000, "periodic rings released");
      reg_write(REG_STAT_CLEAR, 32'h0000_00FF);
      scoreboard.expected_payload_errors = '{default: 0};

      // Bad CRC-16 on a header packet
      packet = make(3, TYPE_TP, 0, 0, XFER_BULK);
      packet.inject = INJECT_CRC16;
      send(packet);
      drain(20000, "bad CRC-16 on a TP");
      if (link[3].lbad_seen != 1 || link[3].lrty_sent != 1)
        fail($sformatf("bad CRC-16: port 3 saw %0d LBAD and sent %0d LRTY, expected 1 and 1", link[3].lbad_seen,
                       link[3].lrty_sent));
      port_errors_expect(3, 1, scoreboard.expected_payload_errors[3], 0, 0, "bad CRC-16 on a TP");

      // Bad CRC-16 on a data packet
      packet = make(3, TYPE_DP, 64, 0, XFER_BULK);
      packet.inject = INJECT_CRC16;
      send(packet);
      cycles(400);
      send_new(3, TYPE_TP, 0, 0, XFER_BULK);
      drain(20000, "bad CRC-16 on a DP");
      if (packet.fate != FATE_DROP)
        fail("bad CRC-16 on a DP: the data packet header was never retried");
      port_errors_expect(3, 2, scoreboard.expected_payload_errors[3], 0, 0, "bad CRC-16 on a DP");

      // Bad CRC-16 ahead of headers of both classes
      packet = make(1, TYPE_TP, 0, 0, XFER_BULK);
      packet.inject = INJECT_CRC16;
      send(packet);
      send_new(1, TYPE_DP, 0, 0, XFER_INTERRUPT);
      send_new(1, TYPE_DP, 0, 0, XFER_BULK);
      send_new(1, TYPE_TP, 0, 0, XFER_BULK);
      drain(20000, "credits kept on LBAD");
      if (link[1].lbad_seen != 1 || scoreboard.expected_payload_errors[1] < 1)
        fail($sformatf("credits kept on LBAD: port 1 saw %0d LBAD and resent %0d data packet headers",
                       link[1].lbad_seen, scoreboard.expected_payload_errors[1]));
      port_errors_expect(1, 1, scoreboard.expected_payload_errors[1], 0, 0, "credits kept on LBAD");

      // Length replica that disagrees with DW1: the payload is framed by the
      // replica and the ring reserved by DW1, so the packet is dropped
      packet = make(2, TYPE_DP, 32, 0, XFER_BULK);
      packet.dw1[31:16] = 16'd64;
      packet.inject     = INJECT_REPLICA;
      send(packet);
      send_new(2, TYPE_DP, 64, 0, XFER_BULK);
      send_new(2, TYPE_DP, 200, 0, XFER_BULK);
      drain(20000, "length replica");
      port_errors_expect(2, 0, scoreboard.expected_payload_errors[2], 0, 0, "length replica that disagrees with DW1");

      // Length over 1,024 bytes in DW1 and replica: dropped at its end
      packet = make(2, TYPE_DP, 64, 0, XFER_BULK);
      packet.dw1[31:16] = 16'd2000;
      send(packet);
      packet.fate = FATE_DROP;
      scoreboard.expected_payload_errors[2]++;
      send_new(2, TYPE_DP, 64, 0, XFER_BULK);
      drain(20000, "length over 1,024 bytes");
      port_errors_expect(2, 0, scoreboard.expected_payload_errors[2], 0, 0, "length over 1,024 bytes");

      // Length over 1,024 bytes and an aborted payload: the DPPABORT ends it,
      // so the packets right behind it are framed
      packet = make(2, TYPE_DP, 64, 0, XFER_BULK);
      packet.dw1[31:16] = 16'd2000;
      packet.inject     = INJECT_ABORT;
      send(packet);
      send_new(2, TYPE_DP, 64, 0, XFER_BULK);
      send_new(2, TYPE_TP, 0, 0, XFER_BULK);
      send_new(2, TYPE_DP, 8, 0, XFER_INTERRUPT);
      drain(20000, "aborted payload over 1,024 bytes");
      port_errors_expect(2, 0, scoreboard.expected_payload_errors[2], 0, 0, "aborted payload over 1,024 bytes");

      // Header with the wrong sequence number
      packet = make(7, TYPE_TP, 0, 0, XFER_BULK);
      packet.inject = INJECT_SEQUENCE;
      send(packet);
      send_new(7, TYPE_DP, 32, 0, XFER_BULK);
      drain(20000, "wrong sequence number");
      if (link[7].lbad_seen != 1)
        fail($sformatf("wrong sequence number: port 7 saw %0d LBAD, expected 1", link[7].lbad_seen));
      port_errors_expect(7, 1, scoreboard.expected_payload_errors[7], 0, 0, "wrong sequence number");

      // Bad CRC-32 and abort
      packet = make(4, TYPE_DP, 200, 0, XFER_BULK);
      packet.inject = INJECT_CRC32;
      send(packet);
      send_new(4, TYPE_DP, 200, 0, XFER_BULK);
      packet = make(4, TYPE_DP, 96, 0, XFER_INTERRUPT);
      packet.inject = INJECT_ABORT;
      send(packet);
      send_new(4, TYPE_DP, 96, 0, XFER_INTERRUPT);
      packet = make(0, TYPE_DP, 300, 7, XFER_BULK);
      packet.inject = INJECT_CRC32;
      send(packet);
      send_new(0, TYPE_DP, 300, 7, XFER_BULK);
      drain(20000, "bad CRC-32");
      port_errors_expect(4, 0, scoreboard.expected_payload_errors[4], 0, 0, "bad CRC-32 and abort");
      port_errors_expect(0, 0, scoreboard.expected_payload_errors[0], 0, 0, "bad CRC-32 on port 0");

      // One bad framing symbol
      packet = make(5, TYPE_TP, 0, 0, XFER_BULK);
      packet.inject = INJECT_FRAMING;
      send(packet);
      packet = make(5, TYPE_DP, 128, 0, XFER_BULK);
      packet.inject = INJECT_FRAMING;
      send(packet);
      packet = make(5, TYPE_DP, 128, 0, XFER_BULK);
      packet.inject = INJECT_PAYLOAD_FRAMING;
      send(packet);
      drain(20000, "bad framing symbol");
      port_errors_expect(5, 0, 0, 3, 0, "one bad framing symbol");

      symbols_as_data();

      // One bad link command copy
      link[6].bad_copy_next_command = 1;
      send_new(0, TYPE_TP, 0, 6, XFER_BULK);
      drain(20000, "bad link command copy");
      if (link[6].bad_copy_next_command)
        fail("bad link command copy: port 6 sent no link command");
      for (int i = 0; i < 6; i++) begin
        send_new(0, TYPE_DP, 64, 6, XFER_BULK);
        send_new(6, TYPE_DP, 64, 0, XFER_BULK);
      end
      drain(20000, "after a bad link command copy");
      port_errors_expect(6, 0, 0, 1, 0, "one bad link command copy");

      // LBAD to the hub
      link[2].lbad_next_header = 1;
      for (int i = 0; i < 3; i++)
        send_new(0, TYPE_TP, 0, 2, XFER_BULK);
      drain(20000, "retry");
      if (link[2].lbad_sent != 1 || link[2].lrty_seen != 1 || link[2].retried_headers_received < 1)
        fail($sformatf("retry: port 2 sent %0d LBAD, saw %0d LRTY and %0d retried headers", link[2].lbad_sent,
                       link[2].lrty_seen, link[2].retried_headers_received));
      port_errors_expect(2, 0, scoreboard.expected_payload_errors[2], 0, 1, "LBAD sent to port 2");

      // Counter clear
      reg_write(REG_STAT_CLEAR, 32'h0000_00FF);
      for (int k = 0; k < 8; k++)
        port_errors_expect(k, 0, 0, 0, 0, "after STAT_CLEAR");
      discards_expect("errors: no discards");

      command_start_symbols(3);
      command_backlog();
      retry_slot_gate(6);
      credit_refused(5, command_block(COMMAND_LCRD1, (link[5].next_credit_letter[0] + 1) % 4, 0, 0),
                     "credit letter out of order");
      clear_during_errors();

      // An out-of-order credit letter is ignored and counts a framing error
      for (int k = 0; k < 8; k++)
        if (k != 2)
          port_errors_expect(k, 0, 0, (k == 5) ? 1 : 0, 0, "after the last error cases");

      test_recovery();
    endtask

    // ----------------------------------------------------------------------
    // test=resets : each reset alone in mid-traffic
    // ----------------------------------------------------------------------

    // Register access timed in HCLK cycles from the edge that samples its
    // address phase to the edge that ends it
    task timed_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                      output logic [31:0] read_data, output bit error, output int length);
      ahb_request request;
      request = new(write, address, value, 3'd2);
      ahb_requests.push_back(request);
      while (!(ahb_hsel && ahb_htrans == 2'b10))
        @(posedge hclk);
      length = 0;
      while (!request.done) begin
        @(posedge hclk);
        length++;
      end
      read_data = request.read_data;
      error     = request.error;
    endtask

    // Access that must be served in full
    task served_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                       input logic [31:0] expected, input int shortest, input string what);
      logic [31:0] read_data;
      bit          error;
      int          length;
      timed_access(write, address, value, read_data, error, length);
      if (error)
        fail($sformatf("%s: ERROR", what));
      else if (!write && read_data != expected)
        fail($sformatf("%s: OKAY with %h, expected %h", what, read_data, expected));
      if (length < shortest)
        fail($sformatf("%s: ended %0d HCLK cycles after its address phase, an undisturbed access takes %0d", what,
                       length, shortest));
    endtask

    // rst_n falls phase ns after HCLK edge A + offset, where edge A samples
    // the address phase of a read of ID (access 0), a read of CTRL (1) or a
    // write of CTRL (2), and stays low for length HCLK cycles. CTRL holds
    // ctrl before the pulse and a new value after it.
    task rst_n_pulse(input int access, input int offset, input real phase, input int length,
                     input int read_length, input int write_length, inout logic [31:0] ctrl,
                     inout int errors, inout int okays);
      string       names[3];
      string       what;
      ahb_request  request;
      logic [31:0] expected;
      int          edges;

      names    = '{"read of ID", "read of CTRL", "write of CTRL"};
      what     = $sformatf("rst_n low for %0d HCLK cycles from %.2f ns after edge A+%0d of a %s", length, phase,
                           offset, names[access]);
      expected = access == 0 ? HUB_ID : ctrl;

      // Pulse across the access
      request = new(access == 2, access == 0 ? REG_ID : REG_CTRL, ctrl ^ 32'h0000_0300, 3'd2);
      ahb_requests.push_back(request);
      while (!(ahb_hsel && ahb_htrans == 2'b10))
        @(posedge hclk);
      repeat (offset)
        @(posedge hclk);
      #(phase);
      rst_n = 0;
      may_lose(8'hFF);
      repeat (length)
        @(posedge hclk);
      #(phase);
      rst_n = 1;
      in_reset = '0;

      // Cut access
      edges = 0;
      while (!request.done || edges < 8) begin
        @(posedge hclk);
        edges++;
      end
      if (request.error)
        errors++;
      else begin
        okays++;
        if (access != 2 && request.read_data != expected)
          fail($sformatf("%s: OKAY with %h, expected %h or ERROR", what, request.read_data, expected));
      end

      // Accesses from eight HCLK cycles after the rise
      served_access(0, REG_CTRL, '0, 32'h0, read_length, {what, ": read of CTRL after it"});
      ctrl = {ctrl[31:3], 3'(ctrl[2:0] % 7 + 1)};
      served_access(1, REG_CTRL, ctrl, '0, write_length, {what, ": write of CTRL after it"});
      served_access(0, REG_CTRL, '0, ctrl, read_length, {what, ": read of CTRL after the write"});
      served_access(0, REG_ID, '0, HUB_ID, read_length, {what, ": read of ID after it"});
    endtask

    // Two-cycle pulses at two of four phases for each access and offset,
    // and one pulse of each longer length at each offset. Offsets run past
    // the end of an undisturbed access, and the phases put the fall at
    // several points of the CLK_CORE cycle.
    task rst_n_sweep();
      real         phases[4];
      int          lengths[5];
      int          read_length;
      int          id_length;
      int          write_length;
      logic [31:0] ctrl;
      logic [31:0] value;
      bit          error;
      int          errors;
      int          okays;

      phases  = '{0.45, 1.0, 2.6, 3.95};
      lengths = '{3, 4, 6, 12, 20};
      errors  = 0;
      okays   = 0;

      // Undisturbed lengths
      ctrl = 32'h0000_0101;
      timed_access(1, REG_CTRL, ctrl, value, error, write_length);
      if (error)
        fail("rst_n sweep: write of CTRL answered ERROR");
      timed_access(0, REG_CTRL, '0, value, error, read_length);
      if (error || value != ctrl)
        fail($sformatf("rst_n sweep: read of CTRL gave %0s with %h, expected OKAY with %h", error ? "ERROR" : "OKAY",
                       value, ctrl));
      timed_access(0, REG_ID, '0, value, error, id_length);
      if (error || value != HUB_ID)
        fail($sformatf("rst_n sweep: read of ID gave %0s with %h, expected OKAY with %h", error ? "ERROR" : "OKAY",
                       value, HUB_ID));
      read_length = id_length < read_length ? id_length : read_length;

      // Two-cycle pulses
      for (int offset = 0; offset <= 8; offset++)
        for (int access = 0; access < 3; access++)
          for (int slot = 0; slot < 2; slot++)
            rst_n_pulse(access, offset, phases[(access + 2 * slot + offset) % 4], 2, read_length, write_length, ctrl,
                        errors, okays);

      // Longer pulses
      for (int i = 0; i < 5; i++)
        for (int offset = 0; offset <= 8; offset++)
          rst_n_pulse((offset + i) % 3, offset, phases[(offset + i) % 4], lengths[i], read_length, write_length, ctrl,
                      errors, okays);

      $display("resets: %0d rst_n pulses across an access, %0d ended ERROR and %0d OKAY %s", errors + okays, errors,
               okays, $sformatf("(undisturbed read %0d, write %0d HCLK cycles)", read_length, write_length));
    endtask

    task test_resets();
      ahb_request  request;
      hub_packet   response;
      hub_packet   packet;
      int          headers;
      int          waited;
      logic [31:0] value;
      bit          error;
      int          offered;

      ctrl_write(32'h0000_0100);

      // hresetn alone
      mixed_traffic(60, 8'hFF);
      cycles(600);
      @(posedge hclk);
      #1;
      hresetn = 0;
      cycles(200);
      @(posedge hclk);
      #1;
      hresetn = 1;
      reg_access(0, REG_ID, '0, 3'd2, value, error);
      if (error || value != HUB_ID)
        fail($sformatf("read of ID in the first HCLK cycle after hresetn rose: %0s with %h, expected OKAY with %h",
                       error ? "ERROR" : "OKAY", value, HUB_ID));
      $display("resets: first access after hresetn %0s", error ? "ERROR" : "OKAY");
      reg_expect(REG_ID, HUB_ID, 32'hFFFFFFFF, "after hresetn");
      reg_expect(REG_CTRL, 32'h0000_0100, 32'hFFFFFFFF, "CTRL kept through hresetn");

      // hresetn while a write of CTRL waits for CLK_CORE. The write may or
      // may not land, and the accesses after the release must be answered
      // in order, with no answer left over from the cut one.
      request = new(1, REG_CTRL, 32'h0000_0102, 3'd2);
      ahb_requests.push_back(request);
      while (!(ahb_hsel && ahb_htrans == 2'b10))
        @(posedge hclk);
      @(posedge hclk);
      hresetn_then_read(32'h0000_0100, 32'h0000_0102, "hresetn cutting a write of CTRL");
      ctrl_write(32'h0000_0100);
      reg_expect(REG_CTRL, 32'h0000_0100, 32'hFFFFFFFF, "CTRL written after hresetn");
      drain(60000, "hresetn in mid-traffic");

      // hresetn after a write of MB_TX_SEND has sent a response, once after
      // an even and once after an odd number of transfers. The response
      // leaves once, so no access is repeated after the reset.
      for (int parity = 0; parity < 2; parity++) begin
        response        = new;
        response.source = MAILBOX;
        response.dw0    = {7'd9, 20'h0, 5'(TYPE_TP)};
        response.dw1    = {16'h0, 9'h0, 2'd0, 1'b1, 4'(parity)};
        response.targets = 9'h001;
        scoreboard.add(response);
        reg_write(REG_MB_TX_DW0, response.dw0);
        reg_write(REG_MB_TX_DW0 + 12'd4, response.dw1);
        reg_write(REG_MB_TX_DW0 + 12'd8, response.dw2);
        if (u_ahb.transfers % 2 == parity)
          reg_read(REG_ID, value);
        reg_write(REG_MB_TX_SEND, 32'h1);
        cycles(1500);
        hresetn_then_read(ctrl_value, ctrl_value, $sformatf("hresetn after a response was sent, parity %0d", parity));
        cycles(1500);
        drain(20000, "hresetn after a response was sent");
      end

      // Downstream port reset
      mixed_traffic(60, 8'hFF);
      cycles(700);
      may_lose(8'h10);
      for (int k = 0; k < 8; k++)
        foreach (link[k].send_queue[i])
          if (link[k].send_queue[i].targets[4] || k == 4)
            link[k].send_queue[i].fate = FATE_MAYBE;
      set_port_reset(8'h10);
      cycles(60);
      offered = 0;
      for (int i = 0; i < 100; i++) begin
        cycles(1);
        if (pcs_tx_valid[4])
          offered++;
      end
      if (offered != 0)
        fail($sformatf("port reset: port 4 offered %0d transmit blocks while in reset", offered));
      if (link[4].up)
        fail("port reset: the port 4 link partner still sees its link running");
      set_port_reset(8'h00);
      wait_links("after the port 4 reset");
      drain(60000, "port 4 reset");
      for (int i = 0; i < 4; i++) begin
        send_new(4, TYPE_DP, 256, 0, XFER_BULK);
        send_new(0, TYPE_DP, 256, 4, XFER_BULK);
        send_new(0, TYPE_TP, 0, 4, XFER_BULK);
      end
      drain(60000, "after the port 4 reset");

      // Port reset set and cleared within one payload to the port: the
      // rest of the packet is dropped, and the port and port 0 run on
      packet = make(0, TYPE_DP, 1024, 3, XFER_BULK);
      send(packet);
      packet.fate = FATE_MAYBE;
      headers = link[3].headers_received;
      waited  = 0;
      while (link[3].headers_received == headers && waited < 10000) begin
        cycles(2);
        waited += 2;
      end
      cycles(120);
      may_lose(8'h08);
      set_port_reset(8'h08);
      set_port_reset(8'h00);
      wait_links("after a port reset within a payload");
      for (int i = 0; i < 3; i++) begin
        send_new(0, TYPE_DP, 512, 3, XFER_BULK);
        send_new(0, TYPE_DP, 512, 2, XFER_BULK);
        send_new(3, TYPE_DP, 256, 0, XFER_BULK);
      end
      drain(60000, "after a port reset within a payload");

      // Upstream port reset
      mixed_traffic(40, 8'hFF);
      cycles(500);
      may_lose(8'hFF);
      set_port_reset(8'h01);
      cycles(100);
      set_port_reset(8'h00);
      wait_links("after the port 0 reset");
      drain(60000, "port 0 reset");
      mixed_traffic(30, 8'hFF);
      drain(60000, "after the port 0 reset");

      // rst_n alone, falling while a read of ID waits for CLK_CORE
      mixed_traffic(60, 8'hFF);
      cycles(600);
      request = new(0, REG_ID, '0, 3'd2);
      ahb_requests.push_back(request);
      while (!(ahb_hsel && ahb_htrans == 2'b10))
        @(posedge hclk);
      @(posedge hclk);
      @(posedge hclk);
      #0.5;
      rst_n = 0;
      may_lose(8'hFF);
      for (int k = 0; k < 8; k++)
        foreach (link[k].send_queue[i])
          link[k].send_queue[i].fate = FATE_MAYBE;
      while (!request.done)
        @(posedge hclk);
      if (!request.error && request.read_data != HUB_ID)
        fail($sformatf("read of ID cut by rst_n: OKAY with %h, expected %h or ERROR", request.read_data, HUB_ID));
      $display("resets: read of ID cut by rst_n %0s", request.error ? "ERROR" : "OKAY");
      cycles(30);
      reg_access(0, REG_ID, '0, 3'd2, value, error);
      if (!error)
        fail($sformatf("AHB read while rst_n is low answered OKAY with %h", value));
      cycles(30);
      @(posedge hclk);
      #1;
      rst_n = 1;
      in_reset = '0;
      reg_access(0, REG_ID, '0, 3'd2, value, error);
      if (!error && value != HUB_ID)
        fail($sformatf("read of ID in the first HCLK cycle after rst_n rose: OKAY with %h, expected %h or ERROR",
                       value, HUB_ID));
      $display("resets: first access after rst_n %0s", error ? "ERROR" : "OKAY");
      reg_expect(REG_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL cleared by rst_n");
      reg_expect(REG_PORT_RESET, 32'h0, 32'hFFFFFFFF, "PORT_RESET cleared by rst_n");
      wait_links("after rst_n");
      drain(60000, "rst_n");

      // rst_n pulses across register accesses, with no traffic
      rst_n_sweep();
      ctrl_write(32'h0);
      wait_links("after the rst_n sweep");
      mixed_traffic(60, 8'hFF);
      drain(60000, "after rst_n");
    endtask

    // ----------------------------------------------------------------------
    // test=routing : route string, ITP copies, TP priority, link drop
    // ----------------------------------------------------------------------

    // Payload lengths around quad, word and ring boundaries on every port
    task length_sweep(input int count);
      int lengths [10];
      lengths = '{0, 509, 512, 5, 1021, 1, 4, 508, 513, 1020};
      for (int i = 0; i < count; i++)
        for (int k = 1; k < 8; k++) begin
          send_new(k, TYPE_DP, lengths[i], 0, i % 2 ? XFER_INTERRUPT : XFER_BULK);
          send_new(0, TYPE_DP, lengths[(i + k) % count], k, i % 2 ? XFER_BULK : XFER_ISOCH);
        end
      drain(60000, "payload lengths");
    endtask

    task test_routing();
      int        headers_before [8];
      hub_packet periodic_packet;
      hub_packet tp_packet;
      hub_packet long_packet;
      int        count_before;
      int        periodic_at;
      int        tp_at;
      int        waited;

      // Depths 0 and 2, then 1, 3 and 4 with fewer packets
      for (int d = 0; d < 5; d++) begin
        ctrl_write(d);
        depth = d;
        for (int k = 1; k < 8; k++) begin
          send_new(0, TYPE_TP, 0, k, XFER_BULK);
          send_new(0, TYPE_DP, 8 * k, k, XFER_ISOCH);
          if (d % 2 == 0 && d < 3)
            send_new(0, TYPE_DP, 20 * k, k, XFER_BULK);
        end
        drain(30000, $sformatf("routing at depth %0d", d));
      end
      ctrl_write(0);
      depth = 0;

      // Upstream TPs, ITPs and LMPs
      for (int k = 1; k < 8; k++) begin
        send_new(k, TYPE_TP, 0, 0, XFER_BULK);
        send_new(k, TYPE_ITP, 0, 0, XFER_BULK);
        send_new(k, TYPE_LMP, 0, 0, XFER_BULK);
      end
      send_new(0, TYPE_LMP, 0, 3, XFER_BULK);
      drain(30000, "upstream header-only packets");

      // ITP copies
      link[2].link_up = 0;
      link[6].link_up = 0;
      set_port_reset(8'h10);
      cycles(200);
      reg_expect(REG_STATUS, 32'h0000_00AB, 32'h0000_00FF, "STATUS link up with ports 2 and 6 down, port 4 in reset");
      for (int i = 0; i < 3; i++)
        send_new(0, TYPE_ITP, 0, 0, XFER_BULK);
      drain(30000, "ITPs with ports down");
      link[2].link_up = 1;
      link[6].link_up = 1;
      set_port_reset(8'h00);
      wait_links("ports back up");
      reg_expect(REG_STATUS, 32'h0000_FFFF, 32'h0000_FFFF, "STATUS with all ports up");
      for (int i = 0; i < 2; i++)
        send_new(0, TYPE_ITP, 0, 0, XFER_BULK);
      drain(30000, "ITPs with every port up");

      // TP ahead of periodic data
      pace(0, 2);
      long_packet = make(1, TYPE_DP, 1024, 0, XFER_BULK);
      send(long_packet);
      count_before = link[0].headers_received;
      waited = 0;
      while (link[0].headers_received == count_before && waited < 20000) begin
        cycles(10);
        waited += 10;
      end
      periodic_packet = make(3, TYPE_DP, 64, 0, XFER_INTERRUPT);
      tp_packet       = make(3, TYPE_TP, 0, 0, XFER_BULK);
      send(periodic_packet);
      send(tp_packet);
      count_before = scoreboard.delivered;
      periodic_at = -1;
      tp_at       = -1;
      waited      = 0;
      while ((periodic_at < 0 || tp_at < 0) && waited < 40000) begin
        cycles(2);
        waited += 2;
        if (periodic_at < 0 && periodic_packet.arrived[0])
          periodic_at = waited;
        if (tp_at < 0 && tp_packet.arrived[0])
          tp_at = waited;
      end
      if (tp_at < 0 || periodic_at < 0 || tp_at > periodic_at)
        fail($sformatf("TP behind a periodic data packet: TP at %0d, data packet at %0d", tp_at, periodic_at));
      pace(0, 0);
      drain(30000, "TP priority");

      // Link drop in mid-packet
      long_packet = make(0, TYPE_DP, 1024, 2, XFER_BULK);
      send(long_packet);
      for (int i = 0; i < 3; i++) begin
        send_new(0, TYPE_DP, 512, 1, XFER_BULK);
        send_new(0, TYPE_DP, 256, 3, XFER_BULK);
      end
      count_before = link[2].headers_received;
      waited = 0;
      while (link[2].headers_received == count_before && waited < 20000) begin
        cycles(4);
        waited += 4;
      end
      cycles(100);
      link[2].link_up = 0;
      long_packet.fate = FATE_MAYBE;
      drain(30000, "link drop in mid-packet");
      link[2].link_up = 1;
      wait_links("port 2 back up");
      for (int i = 0; i < 3; i++)
        send_new(0, TYPE_DP, 300, 2, XFER_BULK);
      drain(30000, "after the link drop");

      length_sweep(10);

      // Every downstream link restarted
      for (int k = 1; k < 8; k++)
        link[k].link_up = 0;
      cycles(200);
      for (int k = 1; k < 8; k++)
        link[k].link_up = 1;
      wait_links("every downstream link back up");
      mixed_traffic(40, 8'hFF);
      drain(60000, "after every downstream link restarted");

      // Odd links dropped in mid-packet
      for (int k = 1; k < 8; k++) begin
        pace(k, k % 2 == 1 ? 2 : 0);
        headers_before[k]     = link[k].headers_received;
        long_packet = make(0, TYPE_DP, 1024, k, XFER_BULK);
        send(long_packet);
        if (k % 2 == 1)
          long_packet.fate = FATE_MAYBE;
      end
      waited = 0;
      while (waited < 20000 && (link[1].link_up || link[3].link_up || link[5].link_up || link[7].link_up)) begin
        cycles(10);
        waited += 10;
        for (int k = 1; k < 8; k += 2)
          if (link[k].headers_received > headers_before[k])
            link[k].link_up = 0;
      end
      for (int k = 1; k < 8; k += 2)
        link[k].link_up = 0;
      for (int i = 0; i < 3; i++)
        for (int k = 2; k < 8; k += 2)
          send_new(0, TYPE_DP, 256, k, XFER_BULK);
      drain(60000, "odd links dropped in mid-packet");
      for (int k = 1; k < 8; k++) begin
        link[k].link_up = 1;
        pace(k, 0);
      end
      wait_links("odd links back up");
      mixed_traffic(30, 8'hFF);
      drain(60000, "after the odd links returned");
    endtask

    // ----------------------------------------------------------------------
    // test=weights : weight sums and a blocked merge
    // ----------------------------------------------------------------------

    // Async rounds from reset. Each phase queues its packets behind a
    // stalled port 0, so the order follows from the weighted sum alone. The
    // first three make the merge clear its counts after each of ports 1, 3,
    // 4, 5, 6 and 7 with port 2 next in turn. The fourth clears the counts
    // of ports 1 and 2, and the last is the example of ports of weights 8
    // and 4, served 1, 2, 1, 2, 1, 2, 1, 2, 1, 1, 1, 1 and then 2.
    task async_rounds();
      int weights [5][8];
      int counts  [5][8];
      int filler  [5];
      int kept    [8];
      int service [8];
      int last;
      int expected[$];
      int served[$];
      int first;

      weights = '{'{0, 1, 1, 1, 1, 2, 2, 2}, '{0, 1, 1, 1, 1, 2, 2, 2}, '{0, 1, 1, 1, 1, 2, 2, 2},
                  '{0, 1, 1, 1, 1, 1, 1, 1}, '{0, 8, 4, 8, 8, 8, 8, 8}};
      counts  = '{'{0, 1, 3, 3, 1, 0, 3, 2}, '{0, 2, 3, 3, 2, 1, 0, 1}, '{0, 2, 3, 0, 3, 3, 0, 0},
                  '{0, 0, 0, 2, 0, 0, 0, 0}, '{0, 8, 5, 0, 0, 0, 0, 0}};
      filler  = '{5, 6, 3, 4, 3};
      service = '{default: 0};
      last    = 0;
      for (int k = 1; k < 8; k++)
        kept[k] = link[k].weight_field;

      for (int phase = 0; phase < 5; phase++) begin
        int left [8];
        int total;

        // Expected order from the weighted sum
        left  = counts[phase];
        total = 0;
        foreach (left[k])
          total += left[k];
        expected.delete();
        for (int n = 0; n < total; n++) begin
          bit below;
          int pick;
          below = 0;
          for (int k = 1; k < 8; k++)
            if (left[k] > 0 && service[k] < weights[phase][k])
              below = 1;
          if (!below)
            service = '{default: 0};
          pick = 0;
          for (int i = 7; i >= 0; i--) begin
            int k;
            k = (last + 1 + i) % 8;
            if (k != 0 && left[k] > 0 && service[k] < weights[phase][k])
              pick = k;
          end
          service[pick]++;
          last = pick;
          left[pick]--;
          expected.push_back(pick);
        end

        // Queued behind a stalled port 0, then released
        for (int k = 1; k < 8; k++)
          link[k].weight_field = weights[phase][k];
        stall_port0(filler[phase]);
        first = scoreboard.arrivals.size();
        for (int k = 1; k < 8; k++)
          for (int i = 0; i < counts[phase][k]; i++)
            send_new(k, TYPE_DP, 8, 0, XFER_BULK);
        wait_idle(8000, "async rounds");
        cycles(100);
        pace(0, 0);
        drain(20000, "async rounds");

        served.delete();
        for (int i = first; i < scoreboard.arrivals.size(); i++)
          if (scoreboard.arrivals[i] / 256 == 0 && scoreboard.arrivals[i] % 256 != filler[phase])
            served.push_back(scoreboard.arrivals[i] % 256);
        if (served != expected)
          fail($sformatf("async rounds: phase %0d served ports %p, expected %p", phase, served, expected));
      end

      for (int k = 1; k < 8; k++)
        link[k].weight_field = kept[k];
    endtask

    // Zero-length periodic packets behind a stalled merge: the credit rule
    // counts the headers still awaiting their payload end, so the hub takes
    // exactly DESCRIPTORS of them and never overruns the queue
    task descriptor_open_payload(input int port);
      int sent_before;
      int taken;

      stall_port0(1);
      sent_before = link[port].headers_sent;
      for (int i = 0; i < DESCRIPTORS + 4; i++)
        send_new(port, TYPE_DP, 0, 0, XFER_INTERRUPT);
      cycles(1000);
      taken = link[port].headers_sent - sent_before;
      $display("weights: port %0d took %0d zero-length periodic packets behind the stalled merge", port, taken);
      if (taken != DESCRIPTORS || link[port].credits_held[0] != 0)
        fail($sformatf("zero-length packets: port %0d took %0d and holds %0d type 1 credits, expected %0d and 0",
                       port, taken, link[port].credits_held[0], DESCRIPTORS));
      pace(0, 0);
      drain(30000, "zero-length packets behind a stalled merge");
    endtask

    task test_weights();
      int waited;
      int first_arrival;

      async_rounds();

      // Weight sum saturated
      link[3].weight_field = 16'h9000;
      link[4].weight_field = 16'h9000;
      stall_port0(1);
      for (int i = 0; i < 2; i++) begin
        send_new(3, TYPE_DP, 8, 0, XFER_BULK);
        send_new(4, TYPE_DP, 8, 0, XFER_BULK);
      end
      wait_idle(8000, "weight sum saturated");
      cycles(100);
      pace(0, 0);
      drain(20000, "weight sum saturated");
      if (scoreboard.saturated_weights == 0)
        fail("weights: no upstream data packet carried the saturated sum 0xFFFF");
      link[3].weight_field = 0;
      link[4].weight_field = 0;

      // Seven weighted sources
      block_port0();
      for (int round = 0; round < 3; round++)
        for (int k = 1; k < 8; k++)
          send_new(k, TYPE_DP, 64, 0, XFER_BULK);
      // Port 1's ring holds the blocking packet, so its partner keeps the
      // packets that get no credit until the merge moves again
      waited = 0;
      while (waited < 20000) begin
        bit others_idle;
        others_idle = 1;
        for (int k = 2; k < 8; k++)
          others_idle &= link[k].idle();
        if (others_idle)
          break;
        cycles(20);
        waited += 20;
      end
      cycles(200);
      scoreboard.exact_weights = 1;
      scoreboard.exact_skip    = 5;
      link[0].withhold = 0;
      drain(30000, "seven weighted sources");
      scoreboard.exact_weights = 0;
      $display("weights: %0d forwarded weights checked against the waiting ports", scoreboard.exact_weight_checks);

      // Periodic round robin
      block_port0();
      first_arrival = scoreboard.arrivals.size();
      for (int round = 0; round < 3; round++)
        for (int k = 1; k < 8; k++)
          send_new(k, TYPE_DP, 64, 0, XFER_INTERRUPT);
      wait_idle(20000, "periodic sources queued");
      cycles(200);
      link[0].withhold = 0;
      drain(30000, "periodic round robin");
      round_robin_check(first_arrival + 1, 4, "periodic round robin");
      if (scoreboard.exact_weight_checks < 14)
        fail("weights: too few forwarded weights checked exactly");

      // Blocked merge, four maximum-size packets
      block_port0();
      for (int i = 0; i < 4; i++)
        send_new(5, TYPE_DP, 1024, 0, XFER_BULK);
      cycles(3000);
      $display("weights: port 5 holds %0d type 2 credits with the merge blocked, at most %0d", link[5].credits_held[1],
               link[5].max_credits_held[1]);
      link[0].withhold = 0;
      drain(30000, "blocked merge");

      // Rings part full
      block_port0();
      for (int k = 1; k < 8; k++) begin
        send_new(k, TYPE_DP, 512, 0, k % 2 ? XFER_INTERRUPT : XFER_BULK);
        for (int i = 0; i < 3; i++)
          send_new(k, TYPE_DP, 1024, 0, k % 2 ? XFER_INTERRUPT : XFER_BULK);
      end
      cycles(3000);
      link[0].withhold = 0;
      drain(60000, "rings part full");

      descriptor_open_payload(3);
    endtask

    // ----------------------------------------------------------------------
    // test=gen1 : Gen 1 device through sequence wrap, rings nearly full, gaps
    // ----------------------------------------------------------------------

    task test_gen1();
      hub_packet packet;
      int        sizes [4];
      sizes = '{1024, 512, 64, 3};

      reg_expect(REG_STATUS, 32'h0000_22FF, 32'h0000_FFFF, "STATUS with Gen 2 links on ports 1 and 5 only");
      for (int i = 0; i < 24; i++) begin
        case (i % 4)
          0: send_new(3, TYPE_DP, sizes[i % 4], 0, XFER_BULK);
          1: send_new(3, TYPE_DP, sizes[(i / 4) % 4], 0, XFER_INTERRUPT);
          2: send_new(3, TYPE_TP, 0, 0, XFER_BULK);
          default: send_new(3, TYPE_DP, 100, 0, XFER_ISOCH);
        endcase
        case (i % 3)
          0: send_new(0, TYPE_DP, sizes[(i / 3) % 4], 3, XFER_BULK);
          1: send_new(0, TYPE_DP, 200, 3, XFER_INTERRUPT);
          default: send_new(0, TYPE_TP, 0, 3, XFER_BULK);
        endcase
      end
      drain(60000, "Gen 1 device");
      if (link[3].headers_sent < 20 || link[3].headers_received < 20)
        fail($sformatf("gen1: only %0d headers sent and %0d received on port 3", link[3].headers_sent,
                       link[3].headers_received));
      length_sweep(5);

      // Retried data packet header at Gen 1: HPSTART and no DPPSTART
      packet = make(3, TYPE_DP, 1024, 0, XFER_BULK);
      packet.inject = INJECT_CRC16;
      send(packet);
      send_new(3, TYPE_TP, 0, 0, XFER_BULK);
      drain(20000, "Gen 1 retried data packet header");
      if (link[3].lbad_seen != 1 || scoreboard.expected_payload_errors[3] != 1)
        fail($sformatf("gen1 retry: port 3 saw %0d LBAD and resent %0d data packet headers, expected 1 and 1",
                       link[3].lbad_seen, scoreboard.expected_payload_errors[3]));
      port_errors_expect(3, 1, 1, 0, 0, "Gen 1 retried data packet header");

      // Timeouts of the one class
      lost_lgood(3, TYPE_DP, XFER_BULK, "lost LGOOD at Gen 1");
      credit_timeout(6, TYPE_TP, XFER_BULK, "credit timeout at Gen 1");

      // A link command with one bad copy is refused at Gen 1
      credit_refused(6, command_block(COMMAND_LCRD1, link[6].next_credit_letter[0], 1, 0), "Gen 1 bad copy");
      port_errors_expect(6, 0, 0, 0, 0, "Gen 1 bad copy");

      // Rings nearly full
      block_port0();
      send_new(3, TYPE_DP, 1024, 0, XFER_BULK);
      send_new(3, TYPE_DP, 1000, 0, XFER_BULK);
      send_new(3, TYPE_DP, 512, 0, XFER_INTERRUPT);
      send_new(3, TYPE_DP, 1024, 0, XFER_ISOCH);
      send_new(3, TYPE_DP, 900, 0, XFER_BULK);
      send_new(3, TYPE_DP, 1024, 0, XFER_INTERRUPT);
      send_new(7, TYPE_DP, 1024, 0, XFER_BULK);
      cycles(4000);
      $display("gen1: port 3 credits held at most %0d with the merge blocked", link[3].max_credits_held[0]);
      link[0].withhold = 0;
      drain(60000, "Gen 1 rings nearly full");

      // Link drops at the edges of a payload
      link_drop_after_first_quad(0, XFER_BULK);
      link_drop_after_first_quad(3, XFER_INTERRUPT);
      link_drop_after_payload_end(0, XFER_BULK, 6);
      link_drop_after_payload_end(3, XFER_BULK, 6);

      // Receive gaps inside packets, and a PCS at the line rate
      receive_gaps(8'hDD, GAPS_PAYLOAD, 20, 10, 0, 2, "Gen 1 gaps inside payload data");
      receive_gaps(8'hDD, GAPS_ANYWHERE, 10, 5, 0, 1, "Gen 1 gaps inside headers and link commands");
      receive_gaps(8'h09, GAPS_NONE, 0, 0, 1, 2, "Gen 1 PCS at one block in four cycles");
    endtask

    // ----------------------------------------------------------------------
    // test=rings : ring wrap, discarded payloads, port reset, link drops at payload edges
    // ----------------------------------------------------------------------

    // A slice reset near the end of a packet's arrival may come before or
    // after its grant. Once the header has left, the payload must end in
    // DPPABORT.
    task early_reset(input int source, input int destination, input int delay);
      hub_packet packet;
      int        headers_before;
      int        aborts_before;
      int        sent_before;
      int        waited;

      headers_before = link[destination].headers_received;
      aborts_before  = link[destination].aborts_received;
      sent_before    = link[source].headers_sent;
      packet = make(source, TYPE_DP, 1024, destination, XFER_BULK);
      send(packet);
      packet.fate = FATE_NO_GOOD;
      waited = 0;
      while (link[source].headers_sent == sent_before && waited < 10000) begin
        cycles(2);
        waited += 2;
      end
      cycles(delay);
      set_port_reset(8'(1 << source));
      cycles(50);
      set_port_reset(8'h00);
      wait_links("after a reset near the grant");
      waited = 0;
      while (link[destination].aborts_received == aborts_before && waited < 1500) begin
        cycles(20);
        waited += 20;
      end
      if (link[destination].headers_received != headers_before
          && link[destination].aborts_received != aborts_before + 1)
        fail($sformatf("port %0d reset %0d cycles into a packet: port %0d ended its payload with %0d DPPABORT",
                       source, delay, destination, link[destination].aborts_received - aborts_before));
      if (link[destination].headers_received == headers_before
          && link[destination].aborts_received != aborts_before)
        fail($sformatf("port %0d reset %0d cycles into a packet: port %0d saw DPPABORT without a header",
                       source, delay, destination));
      $display("rings: port %0d reset %0d cycles into a packet, header %0s at port %0d", source, delay,
               link[destination].headers_received != headers_before ? "sent" : "not sent", destination);
    endtask

    // Port 0 reset swept in single cycles across the header beats of a
    // zero-length data packet for the given port. A cut after DW0 and DW1
    // sends DW2 as zero, and the payload must end with DPPABORT.
    task header_cut_sweep(input int destination);
      hub_packet packet;
      int        sent_before;
      int        aborts_before;
      int        delivered;

      aborts_before = link[destination].aborts_received;
      delivered     = 0;
      for (int delay = 14; delay < 28; delay++) begin
        packet = make(0, TYPE_DP, 0, destination, XFER_BULK);
        send(packet);
        packet.fate = FATE_MAYBE;
        sent_before = link[0].headers_sent;
        while (link[0].headers_sent == sent_before)
          cycles(1);
        cycles(delay);
        set_port_reset(8'h01);
        cycles(20);
        set_port_reset(8'h00);
        wait_links("after a port 0 reset across a header");
        cycles(100);
        if (packet.arrived[destination])
          delivered++;
      end
      $display("rings: port 0 reset across a header, %0d of 14 packets delivered, %0d aborted", delivered,
               link[destination].aborts_received - aborts_before);
      if (link[destination].aborts_received == aborts_before)
        fail($sformatf("port 0 reset across a header: port %0d never received the cut packet", destination));
    endtask

    // The partner's link goes down after a block whose last quad is DPPSTART,
    // so the payload ends before its first quad reaches the top. The packets
    // that the port takes after the link returns must keep their payloads.
    task link_drop_after_payload_start(input int port);
      int attempts;

      send_new(port, TYPE_DP, 64, 0, XFER_BULK);
      drain(20000, "before the link drop after DPPSTART");

      // A TP ahead of every other packet moves DPPSTART by one quad
      link[port].drop_at = DROP_START_HIGH;
      attempts = 0;
      while (link[port].link_up && attempts < 8) begin
        if (attempts % 2)
          send_new(port, TYPE_TP, 0, 0, XFER_BULK);
        send_new(port, TYPE_DP, 64 + 4 * attempts, 0, XFER_BULK);
        wait_idle(4000, "packets ahead of the link drop");
        cycles(100);
        attempts++;
      end
      link[port].drop_at = DROP_NONE;
      if (link[port].link_up)
        fail($sformatf("link drop after DPPSTART: no DPPSTART of port %0d ended a block", port));

      cycles(200);
      link[port].link_up = 1;
      wait_links("after the link drop after DPPSTART");
      for (int i = 0; i < 4; i++)
        send_new(port, TYPE_DP, 48 + 40 * i, 0, XFER_BULK);
      drain(20000, "after the link drop after DPPSTART");
    endtask

    // The partner's link goes down after a block of DPPSTART and the first
    // payload quad, and comes back 20 to 50 CLK_D4 cycles later. The cut
    // payload is dropped and counted, and the packets of the same ring that
    // follow keep their own payloads.
    task link_drop_after_first_quad(input int port, input int transfer);
      hub_packet cut;
      int        destination;
      int        attempts;
      int        errors_before;
      int        errors_after;
      int        failures_before;
      string     what;

      what            = $sformatf("link drop after the first payload quad on port %0d", port);
      destination     = port == 0 ? 6 : 0;
      failures_before = failures;
      send_new(port, TYPE_DP, 64, destination, transfer);
      drain(20000, $sformatf("%s: before", what));
      payload_errors_read(port, errors_before);

      // A TP ahead of every other packet moves DPPSTART by one quad
      link[port].drop_packet = null;
      link[port].drop_ticks  = $urandom_range(20, 50);
      link[port].drop_at     = DROP_START_LOW;
      attempts = 0;
      while (link[port].drop_packet == null && attempts < 8) begin
        if (attempts % 2)
          send_new(port, TYPE_TP, 0, destination, XFER_BULK);
        send_new(port, TYPE_DP, 64 + 4 * attempts, destination, transfer);
        wait_idle(4000, what);
        cycles(100);
        attempts++;
      end
      link[port].drop_at = DROP_NONE;
      cut = link[port].drop_packet;
      if (cut == null)
        fail($sformatf("%s: no DPPSTART fell in the low quad of a block", what));
      else
        scoreboard.set_fate(cut.tag, FATE_DROP);

      wait_links(what);
      for (int i = 0; i < 4; i++)
        send_new(port, TYPE_DP, 48 + 40 * i, destination, transfer);
      drain(20000, $sformatf("after the %s", what));
      payload_errors_read(port, errors_after);
      $display("%s: %0d-byte payload cut, link down for %0d CLK_D4 cycles", what, cut == null ? 0 : cut.length(),
               link[port].drop_ticks);
      if (cut != null && errors_after != errors_before + 1)
        fail($sformatf("%s: payload_errors went from %0d to %0d, expected one more for the cut payload", what,
                       errors_before, errors_after));
      if (failures != failures_before)
        restart_port(port, what);
    endtask

    // A queue and ring that a failed check left out of step stay so until
    // a port reset, which the sections that follow need
    task restart_port(input int port, input string what);
      may_lose(8'(1 << port));
      set_port_reset(8'(1 << port));
      cycles(50);
      set_port_reset(8'h00);
      wait_links($sformatf("%s: after the port reset", what));
    endtask

    // The partner's link goes down right after the block that carries a
    // payload's DPPEND and comes back 20 to 50 CLK_D4 cycles later. The
    // payload is kept and its packet delivered, or it is dropped and
    // counted, and the next packet of the same ring keeps its own payload.
    // Lengths and a TP ahead put DPPEND in either quad of its block.
    // A trial whose checks fail may leave the queue and ring out of step, so
    // the port is reset before the next one, which also clears its counters.
    task link_drop_after_payload_end(input int port, input int transfer, input int trials);
      hub_packet ended[$];
      int        destination;
      int        errors_before;
      int        errors_after;
      int        lost;
      int        dropped;
      int        high_ends;
      int        failed_trials;
      int        failed_high;
      string     what;

      what        = $sformatf("link drop after DPPEND on port %0d", port);
      destination = port == 0 ? 5 : 0;
      drain(20000, $sformatf("%s: before", what));
      payload_errors_read(port, errors_before);
      dropped       = 0;
      high_ends     = 0;
      failed_trials = 0;
      failed_high   = 0;
      for (int trial = 0; trial < trials; trial++) begin
        hub_packet packet;
        hub_packet next;
        int        waited;
        int        failures_before;

        link[port].drop_packet = null;
        link[port].drop_ticks  = 20 + (13 * trial) % 31;
        link[port].drop_at     = DROP_END;
        if (trial % 4 >= 2)
          send_new(port, TYPE_TP, 0, destination, XFER_BULK);
        packet = make(port, TYPE_DP, 16 + 4 * trial, destination, transfer);
        send(packet);
        waited = 0;
        while (link[port].drop_packet == null && waited < 4000) begin
          cycles(4);
          waited += 4;
        end
        link[port].drop_at = DROP_NONE;
        if (link[port].drop_packet != packet) begin
          fail($sformatf("%s: trial %0d, the link did not drop after the packet's DPPEND", what, trial));
          continue;
        end
        scoreboard.set_fate(packet.tag, FATE_MAYBE);
        ended.push_back(packet);
        dropped++;
        high_ends += int'(link[port].drop_high);

        // The next packet of the ring comes out behind the one that met the drop
        wait_links(what);
        failures_before = failures;
        next = make(port, TYPE_DP, 40 + 8 * trial, destination, transfer);
        send(next);
        waited = 0;
        while (!next.arrived[destination] && waited < 8000) begin
          cycles(20);
          waited += 20;
        end
        if (!next.arrived[destination])
          fail($sformatf("%s: trial %0d, the next packet %h never arrived", what, trial, next.tag));
        if (failures != failures_before) begin
          failed_trials++;
          failed_high += int'(link[port].drop_high);
          ended.delete();
          restart_port(port, $sformatf("%s: trial %0d", what, trial));
          payload_errors_read(port, errors_before);
        end
      end

      drain(20000, what);
      lost = 0;
      foreach (ended[i])
        if (!ended[i].arrived[destination])
          lost++;
      payload_errors_read(port, errors_after);
      $display("%s: %0d trials, DPPEND in the high quad in %0d, %0d payloads dropped, %0d trials failed", what,
               trials, high_ends, lost, failed_trials);
      if (failed_trials > 0)
        fail($sformatf("%s: checks failed in %0d of %0d trials, %0d of them with DPPEND in the high quad, expected none",
                       what, failed_trials, trials, failed_high));
      if (errors_after - errors_before != lost)
        fail($sformatf("%s: %0d of %0d packets lost, but payload_errors went from %0d to %0d", what, lost,
                       ended.size(), errors_before, errors_after));
      if (high_ends == 0 || high_ends == dropped)
        fail($sformatf("%s: DPPEND fell in the high quad in %0d of %0d trials, expected both quads", what,
                       high_ends, dropped));
    endtask

    task test_rings();
      hub_packet packet;
      hub_packet old_packet;
      int        waited;
      int        count_before;
      int        aborts_before;

      // Ring wrap
      for (int i = 0; i < 5; i++) begin
        packet = make(4, TYPE_DP, 1024, 0, XFER_BULK);
        if (i == 3)
          packet.inject = INJECT_CRC32;
        send(packet);
        packet = make(4, TYPE_DP, 1000 - 8 * i, 0, XFER_ISOCH);
        if (i == 2)
          packet.inject = INJECT_ABORT;
        send(packet);
        packet = make(0, TYPE_DP, 1024, 1 + i % 2, XFER_BULK);
        if (i == 4)
          packet.inject = INJECT_CRC32;
        send(packet);
      end
      drain(80000, "ring wrap");

      // Port reset with a packet held
      block_port0();
      send_new(1, TYPE_DP, 1024, 0, XFER_BULK);
      cycles(1500);
      old_packet = make(6, TYPE_DP, 256, 0, XFER_BULK);
      send(old_packet);
      waited = 0;
      while (!link[6].idle() && waited < 10000) begin
        cycles(10);
        waited += 10;
      end
      cycles(300);
      old_packet.fate = FATE_NO_GOOD;
      set_port_reset(8'h40);
      cycles(100);
      set_port_reset(8'h00);
      wait_links("after the port 6 reset");
      send_new(6, TYPE_DP, 256, 0, XFER_BULK);
      send_new(6, TYPE_DP, 1024, 0, XFER_BULK);
      cycles(1500);
      link[0].withhold = 0;
      drain(40000, "port reset with a packet held");

      // Discarded payloads
      for (int k = 0; k < 8; k++) begin
        packet = make(k, TYPE_DP, 700, k == 0 ? 3 : 0, XFER_BULK);
        packet.inject = INJECT_CRC32;
        send(packet);
        send_new(k, TYPE_DP, 1024, k == 0 ? 3 : 0, XFER_BULK);
        packet = make(k, TYPE_DP, 300, k == 0 ? 6 : 0, XFER_INTERRUPT);
        packet.inject = INJECT_CRC32;
        send(packet);
        send_new(k, TYPE_DP, 1024, k == 0 ? 6 : 0, XFER_INTERRUPT);
      end
      drain(80000, "discarded payloads on every port");

      // Port 0 reset in mid-payload
      for (int k = 1; k < 8; k++) begin
        count_before  = link[k].headers_received;
        aborts_before = link[k].aborts_received;
        packet = make(0, TYPE_DP, 1024, k, XFER_BULK);
        send(packet);
        packet.fate = FATE_NO_GOOD;
        waited = 0;
        while (link[k].headers_received == count_before && waited < 10000) begin
          cycles(10);
          waited += 10;
        end
        cycles(40);
        set_port_reset(8'h01);
        cycles(50);
        set_port_reset(8'h00);
        wait_links("after a port 0 reset");
        waited = 0;
        while (link[k].aborts_received == aborts_before && !packet.arrived[k] && waited < 8000) begin
          cycles(20);
          waited += 20;
        end
        if (link[k].aborts_received != aborts_before + 1)
          fail($sformatf("port 0 reset: port %0d ended the interrupted payload with %0d DPPABORT", k,
                         link[k].aborts_received - aborts_before));
      end

      // Downstream resets in mid-payload
      for (int k = 1; k < 8; k++) begin
        count_before  = link[0].headers_received;
        aborts_before = link[0].aborts_received;
        packet = make(k, TYPE_DP, 1024, 0, XFER_BULK);
        send(packet);
        packet.fate = FATE_NO_GOOD;
        waited = 0;
        while (link[0].headers_received == count_before && waited < 10000) begin
          cycles(10);
          waited += 10;
        end
        cycles(40);
        set_port_reset(8'(1 << k));
        cycles(50);
        set_port_reset(8'h00);
        wait_links("after a downstream port reset");
        waited = 0;
        while (link[0].aborts_received == aborts_before && !packet.arrived[0] && waited < 8000) begin
          cycles(20);
          waited += 20;
        end
        if (link[0].aborts_received != aborts_before + 1)
          fail($sformatf("port %0d reset: port 0 ended the interrupted payload with %0d DPPABORT", k,
                         link[0].aborts_received - aborts_before));
      end

      // Resets swept across the grant
      for (int k = 1; k < 8; k++) begin
        early_reset(0, k, 520 + 4 * k);
        early_reset(k, 0, 520 + 4 * k);
      end
      for (int k = 1; k < 8; k++)
        header_cut_sweep(k);
      mixed_traffic(30, 8'hFF);
      drain(60000, "after the resets in mid-payload");

      link_drop_after_payload_start(3);

      // Link drops at the edges of a payload
      link_drop_after_payload_end(0, XFER_BULK, 8);
      link_drop_after_payload_end(3, XFER_INTERRUPT, 8);
      link_drop_after_first_quad(0, XFER_INTERRUPT);
      link_drop_after_first_quad(3, XFER_BULK);
    endtask

    // ----------------------------------------------------------------------
    // test=phase : div_sync during and after the chip reset, rst_n alone
    // ----------------------------------------------------------------------

    // One div_sync pulse, sampled the given number of CLK_CORE edges after a
    // CLK_D4 edge (0 agrees with the running phase)
    task pulse_div_sync(input int offset);
      while (!d4_next)
        cycles(1);
      cycles(offset);
      div_sync = 1;
      cycles(1);
      div_sync = 0;
    endtask

    // Traffic both ways with maximum-size payloads on the crossings
    task phase_traffic();
      mixed_traffic(30, 8'hFF);
      for (int k = 1; k < 8; k++) begin
        send_new(k, TYPE_DP, 1024, 0, XFER_BULK);
        send_new(0, TYPE_DP, 1024, k, k % 2 ? XFER_BULK : XFER_ISOCH);
      end
      cycles(600);
    endtask

    task phase_error_expect(input bit set, input string what);
      reg_expect(REG_STATUS, set ? 32'h00FF_0000 : 32'h0, 32'h00FF_0000, what);
    endtask

    // Chip reset in mid-traffic. With a pulse, rst_n is released so that
    // the pulse is sampled the given number of edges after a CLK_D4 edge and
    // the given number of edges before the first edge R that samples rst_n
    // high (negative: after R).
    task chip_reset(input bit with_pulse, input int offset, input int before_release, input string what);
      int taken_before;
      int disagreeing_before;

      phase_traffic();
      rst_n = 0;
      may_lose(8'hFF);
      for (int k = 0; k < 8; k++)
        foreach (link[k].send_queue[i])
          link[k].send_queue[i].fate = FATE_MAYBE;
      cycles(40);
      taken_before       = pulses_taken;
      disagreeing_before = pulses_disagreeing;

      while (!d4_next)
        cycles(1);
      if (!with_pulse)
        rst_n = 1;
      else if (before_release > 0) begin
        cycles(offset);
        div_sync = 1;
        cycles(1);
        div_sync = 0;
        cycles(before_release - 1);
        rst_n = 1;
      end
      else begin
        cycles(offset + before_release);
        rst_n = 1;
        cycles(-before_release);
        div_sync = 1;
        cycles(1);
        div_sync = 0;
      end
      in_reset = '0;
      wait_links(what);
      $display("phase: %s, %0d pulse taken, %0d ignored that disagreed", what, pulses_taken - taken_before,
               pulses_disagreeing - disagreeing_before);
      drain(40000, what);
      phase_error_expect(pulses_disagreeing != disagreeing_before, what);
    endtask

    task test_phase();
      int edges_before;

      mixed_traffic(40, 8'hFF);
      drain(40000, "before the late div_sync");
      phase_error_expect(0, "no phase error after power on");

      // Late pulses in mid-traffic change no clock edge, and every packet
      // arrives intact. Only a disagreeing one sets the phase error bits.
      for (int offset = 0; offset < 4; offset++) begin
        edges_before = phase_edges;
        phase_traffic();
        $display("phase: late div_sync sampled %0d edges after a CLK_D4 edge, at CLK_CORE cycle %0d", offset,
                 core_cycle + offset + 1);
        pulse_div_sync(offset);
        cycles(400);
        phase_error_expect(offset != 0, $sformatf("phase error after a late div_sync %0d edges off", offset));
        drain(40000, $sformatf("traffic across a late div_sync %0d edges off", offset));
        if (phase_edges - edges_before < 200)
          fail("phase: too few transmit block changes watched across a late div_sync");
      end
      if (pulses_taken != 1 || pulses_ignored != 4)
        fail($sformatf("phase: %0d pulses taken and %0d ignored, expected 1 and 4", pulses_taken, pulses_ignored));

      // rst_n alone in mid-traffic keeps the phase and clears the bits
      edges_before = phase_edges;
      chip_reset(0, 0, 0, "rst_n alone");
      if (phase_edges - edges_before < 100)
        fail("phase: too few transmit block changes watched after rst_n");

      // A chip reset takes a new phase, up to the edge R, and ignores a
      // pulse at R+1
      chip_reset(1, 2, 8, "a new phase 8 edges before the end of rst_n");
      chip_reset(1, 3, 20, "a new phase 20 edges before the end of rst_n");
      chip_reset(1, 1, 0, "a new phase at the first edge that samples rst_n high");
      chip_reset(1, 1, -1, "a pulse one edge after the first edge that samples rst_n high");
      if (pulses_taken != 4)
        fail($sformatf("phase: %0d pulses taken in all, expected 4", pulses_taken));
    endtask

    // ----------------------------------------------------------------------
    // test=pacing : line-rate transmit pacing, receive gaps
    // ----------------------------------------------------------------------

    // The partners' PCS leaves a CLK_D4 cycle without pcs_rx_valid, or sends
    // a SKP ordered-set block pair, between two 128-bit blocks. Neither
    // carries a quad, so every packet arrives whole and no port counts an
    // error. A port sends at most two packets, so that the ring watch never
    // counts more than a ring holds when payloads are lost.
    task receive_gaps(input logic [7:0] ports, input int scope, input int empty_percent, input int skp_percent,
                      input bit quarter_rate, input int rounds, input string what);
      hub_packet   sent[$];
      int          sources[$];
      int          empty_cycles;
      int          skp_pairs;
      int          lost;
      int          waited;
      logic [31:0] value;
      string       counters;

      drain(20000, $sformatf("%s: before", what));
      reg_write(REG_STAT_CLEAR, 32'h0000_00FF);
      empty_cycles = 0;
      skp_pairs    = 0;
      for (int k = 0; k < 8; k++)
        if (ports[k]) begin
          sources.push_back(k);
          empty_cycles -= link[k].empty_cycles;
          skp_pairs    -= link[k].skp_pairs;
          link[k].gap_scope     = scope;
          link[k].empty_percent = empty_percent;
          link[k].skp_percent   = skp_percent;
          link[k].quarter_rate  = quarter_rate;
        end

      for (int round = 0; round < rounds; round++)
        foreach (sources[i]) begin
          hub_packet packet;
          packet = make(sources[i], TYPE_DP, $urandom_range(16, 1016), sources[i] == 0 ? 1 + (3 * round + i) % 7 : 0,
                        (round + i) % 3 == 1 ? XFER_INTERRUPT : XFER_BULK);
          send(packet);
          sent.push_back(packet);
        end
      waited = 0;
      while ((scoreboard.pending() != 0 || !partners_idle()) && waited < 20000) begin
        cycles(200);
        waited += 200;
      end

      lost     = 0;
      counters = "";
      foreach (sent[i])
        if (sent[i].arrived != sent[i].targets)
          lost++;
      foreach (sources[i]) begin
        empty_cycles += link[sources[i]].empty_cycles;
        skp_pairs    += link[sources[i]].skp_pairs;
        link[sources[i]].gap_scope     = GAPS_NONE;
        link[sources[i]].empty_percent = 0;
        link[sources[i]].skp_percent   = 0;
        link[sources[i]].quarter_rate  = 0;
        reg_read(REG_PORT_ERRORS + 12'(4 * sources[i]), value);
        if (value != 0)
          counters = {counters, $sformatf(", port %0d %h", sources[i], value)};
      end
      $display("%s: %0d packets, %0d lost, %0d empty cycles and %0d SKP pairs", what, sent.size(), lost,
               empty_cycles, skp_pairs);
      if (lost > 0) begin
        fail($sformatf("%s: %0d of %0d packets never arrived, expected every one whole", what, lost, sent.size()));
        may_lose(ports);
      end
      if (counters != "")
        fail($sformatf("%s: error counters read%0s, expected 0", what, counters.substr(1, counters.len() - 1)));
      if (empty_percent > 0 && empty_cycles == 0 || skp_percent > 0 && skp_pairs == 0)
        fail($sformatf("%s: the PCS models left %0d empty cycles and %0d SKP pairs", what, empty_cycles,
                       skp_pairs));
      drain(20000, what);
    endtask

    task test_pacing();
      // At and above the pacing floor, with the early free report on,
      // so maximum-size payloads are credited early into paced rings
      pace(0, 1);
      pace(3, 5);
      pace(5, 5);
      for (int k = 1; k < 8; k++) begin
        send_new(k, TYPE_DP, 1024, 0, XFER_BULK);
        send_new(k, TYPE_DP, 701, 0, XFER_INTERRUPT);
        send_new(k, TYPE_TP, 0, 0, XFER_BULK);
        send_new(k, TYPE_DP, 1024, 0, XFER_BULK);
      end
      for (int i = 0; i < 5; i++) begin
        send_new(0, TYPE_DP, 1024, 3, XFER_BULK);
        send_new(0, TYPE_DP, 1024, 5, XFER_BULK);
        send_new(0, TYPE_DP, 517, 5, XFER_BULK);
        send_new(0, TYPE_DP, 64, 5, XFER_ISOCH);
        send_new(0, TYPE_DP, 256, 1 + i, XFER_BULK);
      end
      drain(120000, "line-rate pacing");

      // Payloads of 61 to 64 words, around the smallest reported early
      for (int words = 61; words < 65; words++)
        for (int i = 0; i < 3; i++) begin
          send_new(0, TYPE_DP, 8 * words - i, 3, XFER_BULK);
          send_new(0, TYPE_DP, 8 * words - i, 5, XFER_BULK);
        end
      drain(120000, "payloads around the early report point");

      // Stop and go below the floor, with the report off. The report is
      // turned off while port 5's payloads are read.
      for (int i = 0; i < 4; i++) begin
        send_new(0, TYPE_DP, 1024, 5, XFER_BULK);
        send_new(0, TYPE_DP, 300, 5, XFER_INTERRUPT);
        send_new(5, TYPE_DP, 1024, 0, XFER_BULK);
      end
      cycles(400);
      pace(5, 3);
      drain(120000, "stop-and-go pacing");
      reg_expect(REG_CTRL, 32'h0000_0200, 32'h0000_0200, "early free report off while port 5 stops");
      pace(0, 0);
      pace(3, 0);
      pace(5, 0);
      reg_expect(REG_CTRL, 32'h0, 32'h0000_0200, "early free report on again");

      // Receive gaps inside packets
      receive_gaps(8'hFF, GAPS_PAYLOAD, 20, 0, 0, 1, "empty cycles inside payload data");
      receive_gaps(8'hFF, GAPS_PAYLOAD, 0, 10, 0, 1, "SKP pairs inside payload data");
      receive_gaps(8'hFF, GAPS_ANYWHERE, 10, 5, 0, 2, "gaps inside headers and link commands");
    endtask

    // ----------------------------------------------------------------------
    // test=mailbox : packets to the hub and responses from it
    // ----------------------------------------------------------------------

    task mailbox_check(input hub_packet packet, input string what);
      logic [31:0] value;
      int          waited;
      waited = 0;
      while (!ahb_irq && waited < 4000) begin
        cycles(10);
        waited += 10;
      end
      if (!ahb_irq)
        fail($sformatf("%s: ahb_irq never rose", what));
      reg_expect(REG_MB_STATUS, {16'(packet.length()), 15'h0, 1'b1}, 32'hFFFF_0001, what);
      reg_expect(REG_STATUS, 32'h0100_0000, 32'h0100_0000, $sformatf("%s: STATUS mailbox full", what));
      reg_expect(REG_MB_RX_DW0, packet.dw0, 32'hFFFFFFFF, $sformatf("%s: DW0", what));
      reg_expect(REG_MB_RX_DW0 + 12'd4, packet.dw1, 32'hFFFFFFFF, $sformatf("%s: DW1", what));
      reg_expect(REG_MB_RX_DW0 + 12'd8, packet.dw2, 32'hFFFFFFFF, $sformatf("%s: DW2", what));
      foreach (packet.data[i])
        reg_expect(REG_MB_RX_DATA + 12'(4 * i), packet.data[i], 32'hFFFFFFFF, $sformatf("%s: data %0d", what, i));
      packet.arrived[8] = 1;
    endtask

    task mailbox_pop();
      reg_write(REG_MB_POP, 32'h1);
      mailbox_full = 0;
      cycles(20);
      if (ahb_irq)
        fail("mailbox: ahb_irq still high after MB_POP");
      reg_expect(REG_MB_STATUS, 32'h0, 32'h0000_0001, "mailbox empty after MB_POP");
    endtask

    // Halfword accesses act on the whole word, and transfers queued together
    // run back to back, each address phase in the data phase before it
    task register_access_forms();
      ahb_request  requests[$];
      bit          writes    [8];
      logic [11:0] addresses [8];
      logic [31:0] values    [8];
      logic [31:0] expected  [8];
      logic [31:0] value;
      bit          error;
      int          pipelined_before;

      reg_access(1, REG_CTRL, 32'h0000_0103, 3'd1, value, error);
      if (error)
        fail("halfword write of CTRL answered ERROR");
      reg_expect(REG_CTRL, 32'h0000_0103, 32'hFFFFFFFF, "CTRL after a halfword write");
      reg_access(0, REG_ID + 12'd2, '0, 3'd1, value, error);
      if (error || value != HUB_ID)
        fail($sformatf("halfword read at %h gave %h, expected the whole ID word %h", REG_ID + 12'd2, value, HUB_ID));
      ctrl_write(32'h0000_0100);

      pipelined_before = ahb_pipelined;
      writes    = '{1, 1, 0, 0, 1, 0, 0, 0};
      addresses = '{REG_MB_TX_DW0, REG_MB_TX_DW0 + 12'd4, REG_MB_TX_DW0, REG_ID, REG_MB_TX_DW0 + 12'd8,
                    REG_MB_TX_DW0 + 12'd4, REG_MB_TX_DW0 + 12'd8, REG_CTRL};
      values    = '{32'h1111_0001, 32'h2222_0002, 0, 0, 32'h3333_0003, 0, 0, 0};
      expected  = '{0, 0, 32'h1111_0001, HUB_ID, 0, 32'h2222_0002, 32'h3333_0003, 32'h0000_0100};
      foreach (writes[i]) begin
        ahb_request request;
        request = new(writes[i], addresses[i], values[i], i == 4 ? 3'd0 : 3'd2);
        requests.push_back(request);
      end
      foreach (requests[i])
        ahb_requests.push_back(requests[i]);
      while (!requests[$].done)
        @(posedge hclk);
      foreach (requests[i])
        if (requests[i].error || (!requests[i].write && requests[i].read_data != expected[i]))
          fail($sformatf("pipelined transfer %0d at %h: error %0d, read %h, expected %h", i, requests[i].address,
                         requests[i].error, requests[i].read_data, expected[i]));
      if (ahb_pipelined - pipelined_before != requests.size() - 1)
        fail($sformatf("only %0d of %0d transfers started in the data phase before them",
                       ahb_pipelined - pipelined_before, requests.size() - 1));
    endtask

    // Mailbox contents of one packet
    task mailbox_holds(input hub_packet packet, input string what);
      reg_expect(REG_MB_STATUS, {16'(packet.length()), 15'h0, 1'b1}, 32'hFFFF_0001, what);
      reg_expect(REG_MB_RX_DW0, packet.dw0, 32'hFFFFFFFF, $sformatf("%s: DW0", what));
      reg_expect(REG_MB_RX_DW0 + 12'd4, packet.dw1, 32'hFFFFFFFF, $sformatf("%s: DW1", what));
      reg_expect(REG_MB_RX_DW0 + 12'd8, packet.dw2, 32'hFFFFFFFF, $sformatf("%s: DW2", what));
      foreach (packet.data[i])
        reg_expect(REG_MB_RX_DATA + 12'(4 * i), packet.data[i], 32'hFFFFFFFF, $sformatf("%s: data %0d", what, i));
    endtask

    // MB_POP swept across a delivery into the empty mailbox, then across the
    // arrival of a packet at the full one. The new packet must end up held
    // intact, or gone with the mailbox empty, and it may be discarded only
    // when it met a full mailbox.
    task mailbox_pop_sweep();
      hub_packet   packet;
      logic [31:0] status;
      logic [31:0] discards;
      int          sent_before;
      int          arrival;
      int          delay;
      int          held;
      string       what;

      // Time from the header leaving port 0's partner to the interrupt
      packet = make(0, TYPE_DP, 16, 0, XFER_CONTROL);
      sent_before = link[0].headers_sent;
      send(packet);
      while (link[0].headers_sent == sent_before)
        cycles(1);
      arrival = 0;
      while (!ahb_irq && arrival < 4000) begin
        cycles(1);
        arrival++;
      end
      packet.arrived[8] = 1;
      held = 0;

      for (int trial = 0; trial < 11; trial++) begin
        bit full_before;
        full_before = trial >= 6;
        delay       = full_before ? arrival - 60 + 13 * (trial - 6) : arrival - 24 + 3 * trial;
        if (full_before && !mailbox_full) begin
          packet = make(0, TYPE_DP, 8, 0, XFER_CONTROL);
          send(packet);
          while (!ahb_irq)
            cycles(10);
          packet.arrived[8] = 1;
        end
        if (!full_before && mailbox_full)
          mailbox_pop();
        reg_read(REG_DISCARDS, discards);

        packet = make(0, TYPE_DP, 16, 0, XFER_CONTROL);
        packet.fate       = FATE_MAILBOX;
        packet.targets[8] = 1;
        sent_before = link[0].headers_sent;
        send(packet);
        while (link[0].headers_sent == sent_before)
          cycles(1);
        cycles(delay);
        reg_write(REG_MB_POP, 32'h1);
        cycles(arrival + 100 - delay);

        reg_read(REG_MB_STATUS, status);
        what = $sformatf("MB_POP %0d cycles after a packet to the %0s mailbox", delay, full_before ? "full" : "empty");
        $display("mailbox: %s, packet %0s", what, status[0] ? "held" : "gone");
        reg_expect(REG_DISCARDS, discards + (full_before && !status[0] ? 1 : 0), 32'hFFFFFFFF, what);
        if (status[0]) begin
          mailbox_holds(packet, what);
          mailbox_full = 1;
          held++;
        end
        else begin
          mailbox_full = 0;
          if (full_before) begin
            packet.fate = FATE_DISCARD;
            scoreboard.expected_router_discards++;
          end
        end
        packet.arrived[8] = 1;
      end
      $display("mailbox: MB_POP swept across eleven arrivals, %0d left the new packet held", held);
      if (held == 0 || held == 11)
        fail("mailbox: the MB_POP sweep never crossed the arrival");
      if (mailbox_full)
        mailbox_pop();
    endtask

    // A data packet and a TP for the hub, back to back on port 0's link,
    // with the mailbox empty. The router decides on the TP during the data
    // packet's last beats, and must still find the mailbox full.
    task mailbox_overwrite(input int length);
      hub_packet   packet;
      hub_packet   tp;
      logic [31:0] discards;
      longint      spacing;
      int          headers_before;
      string       what;

      what = $sformatf("TP behind a %0d-byte data packet to the empty mailbox", length);
      if (mailbox_full)
        mailbox_pop();
      reg_read(REG_DISCARDS, discards);
      headers_before = link[0].sent_header_slots.size();
      packet = make(0, TYPE_DP, length, 0, XFER_BULK);
      tp     = make(0, TYPE_TP, 0, 0, XFER_BULK);
      send(packet);
      send(tp);
      wait_idle(4000, what);
      cycles(400);

      spacing = -1;
      if (link[0].sent_header_slots.size() >= headers_before + 2)
        spacing = link[0].sent_header_slots[headers_before + 1] - link[0].sent_header_slots[headers_before];
      if (spacing != 9 + packet.data.size())
        fail($sformatf("%s: the TP started %0d quads after the data packet, expected %0d", what, spacing,
                       9 + packet.data.size()));
      mailbox_holds(packet, what);
      reg_expect(REG_DISCARDS, discards + 1, 32'h0000_FFFF, $sformatf("%s: DISCARDS", what));
      packet.arrived[8] = 1;
      mailbox_pop();
    endtask

    task test_mailbox();
      hub_packet   packet;
      hub_packet   response;
      logic [31:0] value;
      bit          error;
      int          waited;

      // Map
      reg_expect(REG_ID, HUB_ID, 32'hFFFFFFFF, "ID");
      reg_access(0, REG_ID, '0, 3'd0, value, error);
      if (error || value != HUB_ID)
        fail($sformatf("byte read of ID gave %h", value));
      reg_write(12'h3F0, 32'h1234_5678);
      reg_expect(12'h3F0, 32'h0, 32'hFFFFFFFF, "unmapped address");
      reg_expect(12'h054, 32'h0, 32'hFFFFFFFF, "unmapped address after MB_RX_DW2");
      reg_expect(12'h0D0, 32'h0, 32'hFFFFFFFF, "unmapped address after MB_TX_SEND");
      ctrl_write(32'h0000_0100);
      register_access_forms();

      // Delivery, then full
      packet = make(0, TYPE_DP, 48, 0, XFER_CONTROL);
      send(packet);
      mailbox_check(packet, "mailbox delivery");
      send_new(0, TYPE_DP, 32, 0, XFER_CONTROL);
      send_new(0, TYPE_DP, 64, 2, XFER_BULK);
      send_new(0, TYPE_DP, 64, 5, XFER_BULK);
      drain(30000, "mailbox full");
      discards_expect("discard while the mailbox is full");
      mailbox_pop();

      mailbox_pop_sweep();
      discards_expect("after the MB_POP sweep");

      // Payload size limit
      send_new(0, TYPE_DP, 100, 0, XFER_CONTROL);
      packet = make(0, TYPE_DP, 64, 0, XFER_CONTROL);
      send(packet);
      mailbox_check(packet, "64-byte mailbox delivery");
      discards_expect("discard of a payload over 64 bytes");
      mailbox_pop();

      // Interrupt disabled
      ctrl_write(32'h0);
      packet = make(0, TYPE_DP, 4, 0, XFER_CONTROL);
      send(packet);
      waited = 0;
      do begin
        cycles(200);
        waited += 200;
        reg_read(REG_MB_STATUS, value);
      end while (!value[0] && waited < 20000);
      if (ahb_irq)
        fail("mailbox: ahb_irq high with the interrupt disabled");
      packet.arrived[8] = 1;
      mailbox_pop();

      // Responses
      for (int r = 0; r < 2; r++) begin
        response        = new;
        response.source = MAILBOX;
        response.dw0    = r == 0 ? {7'd5, 20'h0, 5'(TYPE_DP)} : {7'd6, 20'h0, 5'(TYPE_TP)};
        response.dw1    = r == 0 ? {16'd36, 9'h0, 2'(XFER_CONTROL), 1'b1, 4'd0} : {16'h0, 9'h0, 2'd0, 1'b1, 4'd0};
        if (r == 0)
          for (int i = 0; i < 9; i++)
            response.data.push_back($urandom);
        response.targets = 9'h001;
        scoreboard.add(response);
        for (int k = 1; k < 8; k++)
          send_new(k, TYPE_DP, 512, 0, XFER_BULK);
        reg_write(REG_MB_TX_DW0, response.dw0);
        reg_write(REG_MB_TX_DW0 + 12'd4, response.dw1);
        reg_write(REG_MB_TX_DW0 + 12'd8, response.dw2);
        foreach (response.data[i])
          reg_write(REG_MB_TX_DATA + 12'(4 * i), response.data[i]);
        reg_write(REG_MB_TX_SEND, 32'h1);
        waited = 0;
        do begin
          reg_read(REG_MB_TX_SEND, value);
          waited++;
        end while (value[0] && waited < 2000);
        if (value[0])
          fail("mailbox: MB_TX_SEND never cleared");
        drain(40000, "mailbox response");
      end

      // Discard counter clear
      reg_write(REG_STAT_CLEAR, 32'h0000_0100);
      scoreboard.expected_router_discards = 0;
      scoreboard.expected_merge_discards  = 0;
      discards_expect("DISCARDS after STAT_CLEAR");

      // TP addressed to the hub. DW1 bits 31:16 are no length in a TP.
      ctrl_write(32'h0000_0100);
      packet = make(0, TYPE_TP, 0, 0, XFER_BULK);
      packet.dw1[31:16] = 16'hFFFF;
      send(packet);
      mailbox_check(packet, "TP to the hub");
      mailbox_pop();
      discards_expect("no discard of a TP to the hub");

      // TP right behind a data packet, both for the empty mailbox
      for (int length = 8; length <= 32; length += 8)
        mailbox_overwrite(length);
      discards_expect("after the TPs behind data packets");
    endtask

    // ----------------------------------------------------------------------
    // test=discards : each discard with traffic queued behind it
    // ----------------------------------------------------------------------

    task traffic_behind(input logic [7:0] ports);
      for (int k = 1; k < 8; k++)
        if (ports[k]) begin
          send_new(0, TYPE_DP, 128, k, XFER_BULK);
          send_new(0, TYPE_TP, 0, k, XFER_BULK);
        end
    endtask

    task test_discards();
      int waited;

      // Destination in reset
      set_port_reset(8'h20);
      cycles(100);
      send_new(0, TYPE_DP, 512, 5, XFER_BULK);
      send_new(0, TYPE_TP, 0, 5, XFER_BULK);
      traffic_behind(8'hDE);
      drain(30000, "destination in reset");
      discards_expect("discards for a port in reset");
      set_port_reset(8'h00);
      wait_links("port 5 out of reset");
      traffic_behind(8'hFE);
      drain(30000, "after port 5 reset");

      // Destination with its link down
      link[6].link_up = 0;
      cycles(200);
      send_new(0, TYPE_DP, 1024, 6, XFER_BULK);
      send_new(0, TYPE_DP, 64, 6, XFER_INTERRUPT);
      traffic_behind(8'hBE);
      drain(30000, "destination link down");
      discards_expect("discards for a port with its link down");
      link[6].link_up = 1;
      wait_links("port 6 link up");

      // Invalid routes
      send_new(0, TYPE_DP, 256, 8, XFER_BULK);
      send_new(0, TYPE_TP, 0, 15, XFER_BULK);
      traffic_behind(8'hFE);
      drain(30000, "invalid route");
      discards_expect("discards for invalid routes");

      // Mailbox full, and a payload over 64 bytes
      send_new(0, TYPE_DP, 16, 0, XFER_CONTROL);
      send_new(0, TYPE_DP, 16, 0, XFER_CONTROL);
      traffic_behind(8'hFE);
      send_new(0, TYPE_DP, 65, 0, XFER_CONTROL);
      traffic_behind(8'hFE);
      drain(30000, "mailbox full");
      discards_expect("discards at the mailbox");
      reg_write(REG_MB_POP, 32'h1);
      mailbox_full = 0;
      foreach (scoreboard.packets[tag])
        if (scoreboard.packets[tag].fate == FATE_MAILBOX)
          scoreboard.packets[tag].arrived[8] = 1;

      // Port 0 link down: the merge discards
      link[0].link_up = 0;
      cycles(200);
      for (int k = 1; k < 8; k++) begin
        send_new(k, TYPE_DP, 200, 0, XFER_BULK);
        send_new(k, k % 2 ? TYPE_TP : TYPE_DP, 40, 0, XFER_INTERRUPT);
      end
      waited = 0;
      while (!partners_idle() && waited < 30000) begin
        cycles(50);
        waited += 50;
      end
      cycles(2000);
      discards_expect("merge discards with port 0 link down");
      link[0].link_up = 1;
      wait_links("port 0 link up");
      for (int k = 1; k < 8; k++)
        send_new(k, TYPE_DP, 300, 0, XFER_BULK);
      traffic_behind(8'hFE);
      drain(30000, "after port 0 link up");
      discards_expect("no discards after port 0 link up");
    endtask

    // ----------------------------------------------------------------------
    // Test setup before reset
    // ----------------------------------------------------------------------

    task configure();
      case (test_name)
        "weights": begin
          link[2].weight_field = 16;
          link[5].weight_field = 24;
          link[7].gen2         = 0;
          link[5].credit_limit = 2;
        end
        "gen1":
          for (int k = 0; k < 8; k++)
            link[k].gen2 = k == 1 || k == 5;
        "routing":
          for (int k = 0; k < 8; k++)
            link[k].ordered_set_gaps = 1;
        default: ;
      endcase
    endtask

    task run();
      configure();
      power_on();
      $display("test %s: links up at %0t", test_name, $time);

      case (test_name)
        "workload": test_workload();
        "short":    test_short();
        "errors":   test_errors();
        "resets":   test_resets();
        "routing":  test_routing();
        "weights":  test_weights();
        "gen1":     test_gen1();
        "rings":    test_rings();
        "phase":    test_phase();
        "pacing":   test_pacing();
        "mailbox":  test_mailbox();
        "discards": test_discards();
        default:    fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  initial begin
    hub_sequencer sequencer;
    #0.05;
    sequencer = new;
    sequencer.run();
    scoreboard.report_pending();
    rings().report();
    for (int k = 0; k < 8; k++)
      $display("test %s: port %0d held at most %0d type 1 and %0d type 2 credits", test_name, k,
               link[k].max_credits_held[0], link[k].max_credits_held[1]);
    $display("test %s: %0d packets delivered, %0d checks failed, %0t", test_name, scoreboard.delivered, failures,
             $time);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog at three times the longest run
  initial begin
    #200_000;
    fail("watchdog: the test did not finish within 200 us");
    scoreboard.report_pending();
    $display("BENCH FAIL");
    $finish;
  end

endmodule
