-- ==========================================================================
-- rx_header.m : receive header unit, cycle by cycle
-- ==========================================================================

-- ==========================================================================
-- Sizes
-- ==========================================================================

-- Ring words are counted in units of a maximum-size payload (128 words), so
-- a ring of 256 words holds two units and any payload of 1 to 1,024 bytes
-- reserves one.
const
  GEN2               : 1;
  SEQ_MODULUS        : 2;
  SLOTS              : 4;
  DESCRIPTORS        : 2;
  HEADER_ONLY_DEPTH  : 2;
  RING_UNITS         : 2;
  MAX_UNITS          : 1;
  ACK_DEPTH          : 4;

  -- 0 leaves headers that await their payload out of the descriptor rule
  QUEUE_COUNTS_SLOTS : 1;

-- ==========================================================================
-- Types
-- ==========================================================================

type
  Seq        : 0..SEQ_MODULUS - 1;
  Class      : 1..2;
  Slot       : 0..SLOTS - 1;
  Units      : 0..MAX_UNITS;
  RingCount  : 0..RING_UNITS * 2;
  SlotCount  : 0..SLOTS;
  Depth      : 0..DESCRIPTORS + HEADER_ONLY_DEPTH;
  Kind       : enum { TP, DP_PERIODIC, DP_ASYNC };
  Ring       : enum { PERIODIC, ASYNC };
  Queue      : enum { HEADER_ONLY, PERIODIC_QUEUE, ASYNC_QUEUE };
  RxEvent    : enum { NO_EVENT, NEW_HEADER, RETRIED_HEADER, LRTY, PAYLOAD_END };
  RxInput    : 0..27;
  Ack        : enum { LGOOD, LBAD };
  PartnerState : enum { SENDING, LRTY_DUE, RETRYING };

  HeaderSlot : record
    kind  : Kind;
    units : Units;
  end;

  DataQueue : record
    count   : 0..DESCRIPTORS;
    entries : array [0..DESCRIPTORS - 1] of Units;
  end;

  -- header between its last quad and the table update
  Stage : record
    valid   : boolean;
    lrty    : boolean;
    good    : boolean;
    seq     : Seq;
    kind    : Kind;
    units   : Units;
    retried : boolean;
  end;

var
  -- receive header tables
  seq_expected   : Seq;
  ignoring       : boolean;
  stage          : Stage;
  slot_valid     : array [Class] of array [Slot] of boolean;
  slot           : array [Class] of array [Slot] of HeaderSlot;
  receiving      : boolean;
  receiving_class : Class;
  receiving_slot : Slot;
  outstanding    : array [Class] of SlotCount;
  reserved       : array [Ring] of RingCount;
  header_only    : 0..HEADER_ONLY_DEPTH;
  data_queue     : array [Ring] of DataQueue;

  -- requests to the transmitter, an LBAD always behind every LGOOD
  lgood_count    : 0..ACK_DEPTH;
  lbad_request   : boolean;
  credit_request : array [Class] of boolean;

  -- top side
  unread         : array [Ring] of RingCount;

  -- link partner
  partner_credits : array [Class] of SlotCount;
  partner_state   : PartnerState;
  owed            : array [Kind] of SlotCount;
  payload_due     : boolean;
  payload_good    : boolean;
  link_busy       : boolean;

-- ==========================================================================
-- Functions
-- ==========================================================================

-- Framing inputs: 0 none, 1 LRTY, 2 and 3 payload end good and bad, then
-- new and retried headers by kind, payload size and check result.
function input_event(input : RxInput) : RxEvent;
begin
  if input = 0 then
    return NO_EVENT;
  elsif input = 1 then
    return LRTY;
  elsif input < 4 then
    return PAYLOAD_END;
  elsif input < 16 then
    return NEW_HEADER;
  end;
  return RETRIED_HEADER;
end;

function input_kind(input : RxInput) : Kind;
begin
  if input < 4 then
    return TP;
  end;
  switch ((input - 4) % 12) / 4
  case 0:
    return TP;
  case 1:
    return DP_PERIODIC;
  else
    return DP_ASYNC;
  end;
end;

function input_units(input : RxInput) : Units;
begin
  if input < 4 then
    return 0;
  end;
  return ((input - 4) / 2) % 2;
end;

function input_good(input : RxInput) : boolean;
begin
  if input < 4 then
    return input != 3;
  end;
  return (input - 4) % 2 = 0;
end;

function class_of(kind : Kind) : Class;
begin
  if GEN2 = 1 & kind = DP_ASYNC then
    return 2;
  end;
  return 1;
end;

function class_used(class : Class) : boolean;
begin
  return GEN2 = 1 | class = 1;
end;

function ring_of(kind : Kind) : Ring;
begin
  if kind = DP_ASYNC then
    return ASYNC;
  end;
  return PERIODIC;
end;

function queue_of_ring(ring : Ring) : Queue;
begin
  if ring = ASYNC then
    return ASYNC_QUEUE;
  end;
  return PERIODIC_QUEUE;
end;

function feeds_ring(class : Class; ring : Ring) : boolean;
begin
  if GEN2 = 0 then
    return true;
  end;
  return (class = 1 & ring = PERIODIC) | (class = 2 & ring = ASYNC);
end;

function feeds_queue(class : Class; queue : Queue) : boolean;
begin
  if GEN2 = 0 then
    return true;
  end;
  if class = 2 then
    return queue = ASYNC_QUEUE;
  end;
  return queue != ASYNC_QUEUE;
end;

function slots_used(class : Class) : SlotCount;
var total : SlotCount;
begin
  total := 0;
  for i : Slot do
    if slot_valid[class][i] then
      total := total + 1;
    end;
  end;
  return total;
end;

-- packets in receive slots that will enter this queue
function slots_for_queue(queue : Queue) : SlotCount;
var total : SlotCount;
begin
  total := 0;
  for c : Class do
    for i : Slot do
      if slot_valid[c][i] then
        if queue_of_ring(ring_of(slot[c][i].kind)) = queue then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

function queue_count(queue : Queue) : Depth;
begin
  switch queue
  case HEADER_ONLY:
    return header_only;
  case PERIODIC_QUEUE:
    return data_queue[PERIODIC].count;
  else
    return data_queue[ASYNC].count;
  end;
end;

function queue_depth(queue : Queue) : Depth;
begin
  if queue = HEADER_ONLY then
    return HEADER_ONLY_DEPTH;
  end;
  return DESCRIPTORS;
end;

function queue_held(queue : Queue) : 0..DESCRIPTORS + HEADER_ONLY_DEPTH + SLOTS * 2;
begin
  if QUEUE_COUNTS_SLOTS = 1 then
    return queue_count(queue) + slots_for_queue(queue);
  end;
  return queue_count(queue);
end;

-- credits of every class that feeds this queue or ring
function credits_into_queue(queue : Queue) : SlotCount;
var total : 0..SLOTS * 2;
begin
  total := 0;
  for c : Class do
    if class_used(c) & feeds_queue(c, queue) then
      total := total + outstanding[c];
    end;
  end;
  return total;
end;

-- words written or reserved, counted from the packets themselves
function ring_contents(ring : Ring) : RingCount;
var total : 0..RING_UNITS * 4;
begin
  total := unread[ring];
  for c : Class do
    for i : Slot do
      if slot_valid[c][i] then
        if ring_of(slot[c][i].kind) = ring then
          total := total + slot[c][i].units;
        end;
      end;
    end;
  end;
  for i : 0..DESCRIPTORS - 1 do
    if i < data_queue[ring].count then
      total := total + data_queue[ring].entries[i];
    end;
  end;
  if total > RING_UNITS then
    error "ring overrun";
  end;
  return total;
end;

-- The credit return rule, evaluated on the current cycle's registers.
function credit_allowed(class : Class) : boolean;
begin
  if slots_used(class) + outstanding[class] >= SLOTS then
    return false;
  end;
  for q : Queue do
    if feeds_queue(class, q) &
       queue_held(q) + outstanding[class] >= queue_depth(q) then
      return false;
    end;
  end;
  for r : Ring do
    if feeds_ring(class, r) &
       reserved[r] + MAX_UNITS * (outstanding[class] + 1) > RING_UNITS then
      return false;
    end;
  end;
  return true;
end;

procedure push_ack(ack : Ack);
begin
  if lbad_request then
    error "acknowledge requested behind LBAD";
  end;
  if ack = LBAD then
    lbad_request := true;
  else
    if lgood_count = ACK_DEPTH then
      error "acknowledge request queue overflow";
    end;
    lgood_count := lgood_count + 1;
  end;
end;

procedure push_queue(queue : Queue; units : Units);
begin
  if queue = HEADER_ONLY then
    if header_only = HEADER_ONLY_DEPTH then
      error "header-only queue overrun";
    end;
    header_only := header_only + 1;
  else
    alias q : data_queue[queue = ASYNC_QUEUE ? ASYNC : PERIODIC] do
      if q.count = DESCRIPTORS then
        error "descriptor queue overrun";
      end;
      q.entries[q.count] := units;
      q.count := q.count + 1;
    end;
  end;
end;

-- ==========================================================================
-- Reset and link up
-- ==========================================================================

startstate "link up"
begin
  seq_expected := 0;
  ignoring := false;
  undefine stage;
  stage.valid := false;
  undefine slot;
  for c : Class do
    for i : Slot do
      slot_valid[c][i] := false;
    end;
    outstanding[c] := 0;
    credit_request[c] := false;
    partner_credits[c] := 0;
  end;
  receiving := false;
  undefine receiving_class;
  undefine receiving_slot;
  for r : Ring do
    reserved[r] := 0;
    unread[r] := 0;
    data_queue[r].count := 0;
    undefine data_queue[r].entries;
  end;
  header_only := 0;
  lgood_count := 0;
  lbad_request := false;
  partner_state := SENDING;
  for k : Kind do
    owed[k] := 0;
  end;
  payload_due := false;
  undefine payload_good;
  link_busy := false;
end;

-- ==========================================================================
-- One CLK_D2 cycle
-- ==========================================================================

-- Each firing is one cycle. The parameters are the cycle's inputs: a framing
-- event from the link, a grant and a free from the top, and whether the
-- transmitter can take a link command.
ruleset input : RxInput; grant : 0..3; free : 0..2; tx_idle : boolean do
  alias event : input_event(input);
        kind : input_kind(input);
        units : input_units(input);
        good : input_good(input) do
  rule "cycle"
    -- framing events, one idle cycle apart
    (kind != TP | units = 0) &
    (event != RETRIED_HEADER | GEN2 = 0 | kind = TP | units = 0) &
    (event = NO_EVENT | !link_busy) &
    (!payload_due | event = NO_EVENT | event = PAYLOAD_END) &
    (event != PAYLOAD_END | payload_due) &
    (event != NEW_HEADER |
       (partner_state = SENDING & partner_credits[class_of(kind)] > 0)) &
    (event != LRTY | partner_state = LRTY_DUE) &
    (event != RETRIED_HEADER | (partner_state = RETRYING & owed[kind] > 0)) &

    -- the top grants a queue head and frees words it has read
    (grant = 0 | queue_count(grant = 1 ? HEADER_ONLY : (grant = 2 ? PERIODIC_QUEUE : ASYNC_QUEUE)) > 0) &
    (free = 0 | unread[free = 1 ? PERIODIC : ASYNC] > 0)
  ==>
  var next_stage : Stage;
  var request : array [Class] of boolean;
  var taken : boolean;
  var class : Class;
  var found : boolean;
  var ring : Ring;
  var units_out : Units;
  begin

    -- credit return decision on this cycle's registers
    for c : Class do
      request[c] := class_used(c) & !credit_request[c] & credit_allowed(c);
    end;

    -- transmitter takes one link command
    taken := false;
    if tx_idle then
      if lgood_count > 0 then
        lgood_count := lgood_count - 1;
        taken := true;
      elsif lbad_request then
        lbad_request := false;
        partner_state := LRTY_DUE;
        taken := true;
      else
        for c : Class do
          if !taken & credit_request[c] then
            credit_request[c] := false;
            partner_credits[c] := partner_credits[c] + 1;
            taken := true;
          end;
        end;
      end;
    end;

    -- header acceptance, one cycle after the last quad
    if stage.valid then
      if stage.lrty then
        ignoring := false;

      -- ignored until LRTY, so the partner holds it for retry
      elsif ignoring then
        if !stage.retried then
          owed[stage.kind] := owed[stage.kind] + 1;
        end;

      elsif !stage.good | stage.seq != seq_expected then
        push_ack(LBAD);
        ignoring := true;
        if !stage.retried then
          owed[stage.kind] := owed[stage.kind] + 1;
        end;

      else
        class := class_of(stage.kind);
        if outstanding[class] = 0 then
          error "header accepted with no credit outstanding";
        end;
        outstanding[class] := outstanding[class] - 1;
        seq_expected := (seq_expected + 1) % SEQ_MODULUS;
        push_ack(LGOOD);
        if stage.retried then
          owed[stage.kind] := owed[stage.kind] - 1;
        end;

        if stage.kind = TP then
          push_queue(HEADER_ONLY, 0);

        -- a retried data packet header has no payload, so it is dropped
        elsif stage.retried & GEN2 = 1 then

        else
          found := false;
          for i : Slot do
            if !found & !slot_valid[class][i] then
              found := true;
              slot_valid[class][i] := true;
              slot[class][i].kind := stage.kind;
              slot[class][i].units := stage.units;
              receiving := true;
              receiving_class := class;
              receiving_slot := i;
            end;
          end;
          if !found then
            error "receive header slot overwritten";
          end;
          ring := ring_of(stage.kind);
          reserved[ring] := reserved[ring] + stage.units;
          if reserved[ring] > RING_UNITS then
            error "reserved words above 256";
          end;
        end;
      end;
    end;

    -- payload end moves the header into its descriptor queue
    if event = PAYLOAD_END & receiving then
      alias entry : slot[receiving_class][receiving_slot] do
        ring := ring_of(entry.kind);
        if good & payload_good then
          push_queue(queue_of_ring(ring), entry.units);
        else
          reserved[ring] := reserved[ring] - entry.units;
        end;
        slot_valid[receiving_class][receiving_slot] := false;
        undefine entry;
      end;
      receiving := false;
      undefine receiving_class;
      undefine receiving_slot;
    end;

    -- grant pops a queue head
    if grant = 1 then
      header_only := header_only - 1;
    elsif grant > 1 then
      ring := grant = 2 ? PERIODIC : ASYNC;
      alias q : data_queue[ring] do
        units_out := q.entries[0];
        for i : 0..DESCRIPTORS - 2 do
          if i + 1 < q.count then
            q.entries[i] := q.entries[i + 1];
          end;
        end;
        q.count := q.count - 1;
        undefine q.entries[q.count];
      end;
      unread[ring] := unread[ring] + units_out;
    end;

    -- top frees 64 words it has read
    if free > 0 then
      ring := free = 1 ? PERIODIC : ASYNC;
      unread[ring] := unread[ring] - 1;
      reserved[ring] := reserved[ring] - 1;
    end;

    -- credit requests register and count as outstanding
    for c : Class do
      if request[c] then
        credit_request[c] := true;
        outstanding[c] := outstanding[c] + 1;
      end;
    end;

    -- link partner and framing
    undefine next_stage;
    next_stage.valid := false;
    switch event
    case NEW_HEADER:
      class := class_of(kind);
      partner_credits[class] := partner_credits[class] - 1;
      next_stage.valid := true;
      next_stage.lrty := false;
      next_stage.good := good;
      next_stage.seq := good ? seq_expected : (seq_expected + 1) % SEQ_MODULUS;
      next_stage.kind := kind;
      next_stage.units := units;
      next_stage.retried := false;
      if kind != TP then
        payload_due := true;
        payload_good := true;
      end;
      link_busy := true;

    case RETRIED_HEADER:
      next_stage.valid := true;
      next_stage.lrty := false;
      next_stage.good := good;
      next_stage.seq := good ? seq_expected : (seq_expected + 1) % SEQ_MODULUS;
      next_stage.kind := kind;
      next_stage.units := units;
      next_stage.retried := true;
      if kind != TP & GEN2 = 0 then
        payload_due := true;
        payload_good := false;
      end;
      link_busy := true;

    case LRTY:
      next_stage.valid := true;
      next_stage.lrty := true;
      partner_state := RETRYING;
      link_busy := true;

    case PAYLOAD_END:
      payload_due := false;
      undefine payload_good;
      link_busy := true;

    else
      link_busy := false;
    end;
    stage := next_stage;

    if partner_state = RETRYING & forall k : Kind do owed[k] = 0 end then
      partner_state := SENDING;
    end;

    -- table checks
    for r : Ring do
      if ring_contents(r) > reserved[r] then
        error "ring words written beyond the reservation";
      end;
    end;
  end;
end;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "every outstanding credit has a receive slot"
  forall c : Class do
    slots_used(c) + outstanding[c] <= SLOTS
  end;

invariant "every outstanding credit has a descriptor"
  forall q : Queue do
    queue_count(q) + slots_for_queue(q) + credits_into_queue(q) <= queue_depth(q)
  end;

invariant "every outstanding credit has a maximum payload of ring"
  forall c : Class do
    forall r : Ring do
      !feeds_ring(c, r) |
      reserved[r] + MAX_UNITS * outstanding[c] <= RING_UNITS
    end
  end;

liveness "credits return once the top drains"
  !stage.valid & !ignoring & !receiving & !payload_due &
  partner_state = SENDING &
  lgood_count = 0 & !lbad_request &
  header_only = 0 &
  (forall r : Ring do
     data_queue[r].count = 0 & unread[r] = 0 & reserved[r] = 0
   end) &
  (forall k : Kind do owed[k] = 0 end) &
  (forall c : Class do
     !class_used(c) |
     (outstanding[c] = RING_UNITS / MAX_UNITS &
      partner_credits[c] = RING_UNITS / MAX_UNITS &
      !credit_request[c])
   end);
