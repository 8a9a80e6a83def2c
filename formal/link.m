-- ==========================================================================
-- link.m : link messages between two partners
-- ==========================================================================

-- ==========================================================================
-- Sizes
-- ==========================================================================

-- Two slots and two credits per class stand for the design's four, which is
-- enough for a credit to pass an acknowledge and for a retry to collide with
-- new headers.
const
  GEN2           : 1;
  HEADERS        : 2;
  SEQ_MODULUS    : 4;
  CLASSES        : 2;
  SLOTS          : 2;
  RING_UNITS     : 2;
  RETRY_DEPTH    : 4;
  HEADER_LANE    : 4;
  COMMAND_LANE   : 6;
  CORRUPTIONS    : 1;

  -- 1 lets an LCRD leave ahead of a waiting LGOOD or LBAD
  CREDIT_BYPASS  : 0;

-- ==========================================================================
-- Types
-- ==========================================================================

type
  Side       : scalarset(2);
  Seq        : 0..SEQ_MODULUS - 1;
  Class      : 1..CLASSES;
  Letter     : 0..3;
  Count      : 0..SLOTS;
  RetryCount : 0..RETRY_DEPTH;
  RetryIndex : 0..RETRY_DEPTH - 1;
  Kind       : enum { TP, DP_PERIODIC, DP_ASYNC };
  Ring       : enum { PERIODIC, ASYNC };
  Opcode     : enum { HEADER, LRTY, LGOOD, LBAD, LCRD };

  Message : record
    opcode  : Opcode;
    seq     : Seq;
    kind    : Kind;
    retried : boolean;
    bad_crc : boolean;
    class   : Class;
    letter  : Letter;
  end;

  HeaderLane : record
    count   : 0..HEADER_LANE;
    entries : array [0..HEADER_LANE - 1] of Message;
  end;

  CommandLane : record
    count   : 0..COMMAND_LANE;
    entries : array [0..COMMAND_LANE - 1] of Message;
  end;

  RetrySlot : record
    kind      : Kind;
    delivered : boolean;
  end;

  Port : record
    -- transmitter
    sent          : 0..HEADERS;
    next_seq      : Seq;
    retry         : array [RetryIndex] of RetrySlot;
    retry_count   : RetryCount;
    credits       : array [Class] of Count;
    letter_in     : array [Class] of Letter;
    lrty_pending  : boolean;
    resending     : boolean;
    resend_index  : RetryCount;

    -- receiver
    seq_expected  : Seq;
    ignoring      : boolean;
    outstanding   : array [Class] of Count;
    held          : array [Kind] of Count;
    letter_out    : array [Class] of Letter;
    ack_queue     : CommandLane;

    -- wires towards the partner
    header_lane   : HeaderLane;
    command_lane  : CommandLane;
  end;

var
  port             : array [Side] of Port;
  corruptions_left : 0..CORRUPTIONS;

-- ==========================================================================
-- Functions
-- ==========================================================================

function class_of(kind : Kind) : Class;
begin
  if GEN2 = 1 & kind = DP_ASYNC then
    return 2;
  end;
  return 1;
end;

-- The periodic data packet is left out, since a TP and an async data packet
-- already exercise both classes and both kinds of receive slot.
function kind_used(kind : Kind) : boolean;
begin
  return kind != DP_PERIODIC;
end;

function class_used(class : Class) : boolean;
begin
  return GEN2 = 1 | class = 1;
end;

function is_data(kind : Kind) : boolean;
begin
  return kind != TP;
end;

function ring_of(kind : Kind) : Ring;
begin
  if kind = DP_ASYNC then
    return ASYNC;
  end;
  return PERIODIC;
end;

function feeds_ring(class : Class; ring : Ring) : boolean;
begin
  if GEN2 = 0 then
    return true;
  end;
  return (class = 1 & ring = PERIODIC) | (class = 2 & ring = ASYNC);
end;

function next_seq_of(seq : Seq) : Seq;
begin
  return (seq + 1) % SEQ_MODULUS;
end;

function head_seq(var p : Port) : Seq;
begin
  return (p.next_seq + SEQ_MODULUS - p.retry_count) % SEQ_MODULUS;
end;

function slots_used(var p : Port; class : Class) : Count;
var total : 0..3 * SLOTS;
begin
  total := 0;
  for k : Kind do
    if class_of(k) = class then
      total := total + p.held[k];
    end;
  end;
  if total > SLOTS then
    error "receive header slot overwritten";
  end;
  return total;
end;

function ring_used(var p : Port; ring : Ring) : Count;
var total : 0..3 * SLOTS;
begin
  total := 0;
  for k : Kind do
    if is_data(k) & ring_of(k) = ring then
      total := total + p.held[k];
    end;
  end;
  if total > RING_UNITS then
    error "ring overrun";
  end;
  return total;
end;

function retry_used(var p : Port; class : Class) : RetryCount;
var total : RetryCount;
begin
  total := 0;
  for i : RetryIndex do
    if i < p.retry_count then
      if class_of(p.retry[i].kind) = class then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function credit_allowed(var p : Port; class : Class) : boolean;
begin
  if slots_used(p, class) + p.outstanding[class] >= SLOTS then
    return false;
  end;
  for r : Ring do
    if feeds_ring(class, r) & ring_used(p, r) + p.outstanding[class] + 1 > RING_UNITS then
      return false;
    end;
  end;
  return true;
end;

-- ==========================================================================
-- Lanes
-- ==========================================================================

procedure push_header(var lane : HeaderLane; message : Message);
begin
  if lane.count = HEADER_LANE then
    error "header lane bound reached";
  end;
  lane.entries[lane.count] := message;
  lane.count := lane.count + 1;
end;

procedure pop_header(var lane : HeaderLane);
begin
  for i : 0..HEADER_LANE - 2 do
    if i + 1 < lane.count then
      lane.entries[i] := lane.entries[i + 1];
    end;
  end;
  lane.count := lane.count - 1;
  undefine lane.entries[lane.count];
end;

procedure push_command(var lane : CommandLane; message : Message);
begin
  if lane.count = COMMAND_LANE then
    error "command lane bound reached";
  end;
  lane.entries[lane.count] := message;
  lane.count := lane.count + 1;
end;

procedure pop_command(var lane : CommandLane);
begin
  for i : 0..COMMAND_LANE - 2 do
    if i + 1 < lane.count then
      lane.entries[i] := lane.entries[i + 1];
    end;
  end;
  lane.count := lane.count - 1;
  undefine lane.entries[lane.count];
end;

procedure send_ack(var p : Port; opcode : Opcode; seq : Seq);
var message : Message;
begin
  undefine message;
  message.opcode := opcode;
  if opcode = LGOOD then
    message.seq := seq;
  end;
  if CREDIT_BYPASS = 1 then
    push_command(p.ack_queue, message);
  else
    push_command(p.command_lane, message);
  end;
end;

-- Every credit that the rule allows is advertised at once.
procedure advertise_credits(var p : Port);
var message : Message;
begin
  for c : Class do
    while class_used(c) &
          credit_allowed(p, c) &
          (CREDIT_BYPASS = 1 | p.ack_queue.count = 0) &
          p.command_lane.count < COMMAND_LANE do
      undefine message;
      message.opcode := LCRD;
      message.class := c;
      message.letter := p.letter_out[c];
      push_command(p.command_lane, message);
      p.outstanding[c] := p.outstanding[c] + 1;
      p.letter_out[c] := (p.letter_out[c] + 1) % 4;
    end;
  end;
end;

procedure advertise_all();
begin
  for s : Side do
    advertise_credits(port[s]);
  end;
end;

-- ==========================================================================
-- Reset and link up
-- ==========================================================================

startstate "link up"
begin
  undefine port;
  for s : Side do
    alias p : port[s] do
      p.sent := 0;
      p.next_seq := 0;
      p.retry_count := 0;
      p.lrty_pending := false;
      p.resending := false;
      p.seq_expected := 0;
      p.ignoring := false;
      p.ack_queue.count := 0;
      p.header_lane.count := 0;
      p.command_lane.count := 0;
      for c : Class do
        p.credits[c] := 0;
        p.letter_in[c] := 0;
        p.outstanding[c] := 0;
        p.letter_out[c] := 0;
      end;
      for k : Kind do
        p.held[k] := 0;
      end;
    end;
  end;
  corruptions_left := CORRUPTIONS;
  advertise_all();
end;

-- ==========================================================================
-- Transmitter
-- ==========================================================================

ruleset s : Side; k : Kind do
  rule "send new header"
    kind_used(k) &
    port[s].sent < HEADERS &
    !port[s].lrty_pending & !port[s].resending &
    port[s].credits[class_of(k)] > 0 &
    port[s].header_lane.count < HEADER_LANE
  ==>
  var message : Message;
  begin
    alias p : port[s] do
      if retry_used(p, class_of(k)) = SLOTS | p.retry_count = RETRY_DEPTH then
        error "retry slot overwritten";
      end;

      p.credits[class_of(k)] := p.credits[class_of(k)] - 1;
      p.retry[p.retry_count].kind := k;
      p.retry[p.retry_count].delivered := false;
      p.retry_count := p.retry_count + 1;

      undefine message;
      message.opcode := HEADER;
      message.seq := p.next_seq;
      message.kind := k;
      message.retried := false;
      message.bad_crc := false;
      push_header(p.header_lane, message);
      p.next_seq := next_seq_of(p.next_seq);
      p.sent := p.sent + 1;
    end;

    advertise_all();
  end;
end;

ruleset s : Side do
  rule "send LRTY"
    port[s].lrty_pending & port[s].header_lane.count < HEADER_LANE
  ==>
  var message : Message;
  begin
    alias p : port[s] do
      undefine message;
      message.opcode := LRTY;
      push_header(p.header_lane, message);
      p.lrty_pending := false;
      p.resending := true;
      p.resend_index := 0;
      if p.retry_count = 0 then
        p.resending := false;
        undefine p.resend_index;
      end;
    end;

    advertise_all();
  end;

  rule "resend held header"
    port[s].resending & port[s].header_lane.count < HEADER_LANE
  ==>
  var message : Message;
  begin
    alias p : port[s] do
      undefine message;
      message.opcode := HEADER;
      message.seq := (head_seq(p) + p.resend_index) % SEQ_MODULUS;
      message.kind := p.retry[p.resend_index].kind;
      message.retried := true;
      message.bad_crc := false;
      push_header(p.header_lane, message);
      p.resend_index := p.resend_index + 1;
      if p.resend_index = p.retry_count then
        p.resending := false;
        undefine p.resend_index;
      end;
    end;

    advertise_all();
  end;
end;

-- ==========================================================================
-- Receiver, credit return and the top
-- ==========================================================================

-- Acknowledges wait here only when credits may bypass them.
ruleset s : Side do
  rule "send queued acknowledge"
    port[s].ack_queue.count > 0 & port[s].command_lane.count < COMMAND_LANE
  ==>
  begin
    alias p : port[s] do
      push_command(p.command_lane, p.ack_queue.entries[0]);
      pop_command(p.ack_queue);
    end;

    advertise_all();
  end;
end;

ruleset s : Side; k : Kind do
  rule "top takes packet"
    port[s].held[k] > 0
  ==>
  begin
    port[s].held[k] := port[s].held[k] - 1;

    advertise_all();
  end;
end;

ruleset s : Side; r : Side do
  rule "receive header packet"
    s != r &
    port[s].header_lane.count > 0 &
    port[r].command_lane.count < COMMAND_LANE &
    port[r].ack_queue.count < COMMAND_LANE
  ==>
  var index : 0..SEQ_MODULUS - 1;
  var class : Class;
  begin
    alias message : port[s].header_lane.entries[0];
          sender : port[s];
          p : port[r] do

      if message.opcode = LRTY then
        if !p.ignoring then
          error "LRTY while not waiting for a retry";
        end;
        p.ignoring := false;

      elsif p.ignoring then

      elsif message.bad_crc then
        send_ack(p, LBAD, 0);
        p.ignoring := true;

      elsif message.seq != p.seq_expected then
        send_ack(p, LBAD, 0);
        p.ignoring := true;

      else
        class := class_of(message.kind);
        if p.outstanding[class] = 0 then
          error "header arrived with no credit outstanding";
        end;
        p.outstanding[class] := p.outstanding[class] - 1;
        p.seq_expected := next_seq_of(p.seq_expected);
        send_ack(p, LGOOD, message.seq);

        -- delivery check against the sender's retry slots
        index := (message.seq + SEQ_MODULUS - head_seq(sender)) % SEQ_MODULUS;
        if index >= sender.retry_count then
          error "accepted header has no retry slot";
        end;
        if sender.retry[index].delivered then
          error "header delivered twice";
        end;
        for i : RetryIndex do
          if i < index & !sender.retry[i].delivered then
            error "header delivered out of order";
          end;
        end;
        if sender.retry[index].kind != message.kind then
          error "header delivered corrupted";
        end;
        sender.retry[index].delivered := true;

        -- a retried data packet header arrives without its payload
        if !(is_data(message.kind) & message.retried) then
          p.held[message.kind] := p.held[message.kind] + 1;
          if slots_used(p, class) > SLOTS then
            error "receive header slot overwritten";
          end;
          if is_data(message.kind) & ring_used(p, ring_of(message.kind)) > RING_UNITS then
            error "ring overrun";
          end;
        end;
      end;
    end;

    pop_header(port[s].header_lane);

    advertise_all();
  end;

  rule "receive link command"
    s != r & port[s].command_lane.count > 0
  ==>
  begin
    alias message : port[s].command_lane.entries[0];
          p : port[r] do

      switch message.opcode
      case LGOOD:
        if p.retry_count = 0 then
          error "LGOOD with no header held";
        end;
        if message.seq != head_seq(p) then
          error "LGOOD out of order";
        end;
        if !p.retry[0].delivered then
          error "retry slot freed before delivery";
        end;
        for i : RetryIndex do
          if i + 1 < p.retry_count then
            p.retry[i] := p.retry[i + 1];
          end;
        end;
        p.retry_count := p.retry_count - 1;
        undefine p.retry[p.retry_count];
        if p.resending & p.resend_index > 0 then
          p.resend_index := p.resend_index - 1;
        end;
        if p.resending & p.resend_index = p.retry_count then
          p.resending := false;
          undefine p.resend_index;
        end;

      case LBAD:
        if p.retry_count = 0 then
          error "LBAD with no header held";
        end;
        p.lrty_pending := true;
        p.resending := false;
        undefine p.resend_index;

      case LCRD:
        if message.letter != p.letter_in[message.class] then
          error "credit letter out of order";
        end;
        if p.credits[message.class] = SLOTS then
          error "more credits than receive slots";
        end;
        p.credits[message.class] := p.credits[message.class] + 1;
        p.letter_in[message.class] := (p.letter_in[message.class] + 1) % 4;

      else
        error "unexpected link command";
      end;
    end;

    pop_command(port[s].command_lane);

    advertise_all();
  end;
end;

-- ==========================================================================
-- Channel fault
-- ==========================================================================

ruleset s : Side; i : 0..HEADER_LANE - 1 do
  rule "corrupt header in flight"
    corruptions_left > 0 &
    i < port[s].header_lane.count &
    port[s].header_lane.entries[i].opcode = HEADER &
    !port[s].header_lane.entries[i].bad_crc
  ==>
  begin
    alias message : port[s].header_lane.entries[i] do
      message.bad_crc := true;
      undefine message.seq;
      undefine message.kind;
      undefine message.retried;
    end;
    corruptions_left := corruptions_left - 1;

    advertise_all();
  end;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "credits within bounds"
  forall s : Side do
    forall c : Class do
      port[s].outstanding[c] + slots_used(port[s], c) <= SLOTS
    end
  end;

invariant "retry slots within bounds"
  forall s : Side do
    forall c : Class do
      retry_used(port[s], c) <= SLOTS
    end
  end;

liveness "quiescent with all credits returned"
  forall s : Side do
    port[s].sent = HEADERS & port[s].retry_count = 0 &
    !port[s].lrty_pending & !port[s].resending & !port[s].ignoring &
    port[s].header_lane.count = 0 & port[s].command_lane.count = 0 &
    port[s].ack_queue.count = 0 &
    (forall k : Kind do port[s].held[k] = 0 end) &
    (forall c : Class do
       !class_used(c) |
       (port[s].outstanding[c] = SLOTS & port[s].credits[c] = SLOTS)
     end)
  end;
