-- ==========================================================================
-- ring.m : ring words after an early free report
-- ==========================================================================

-- ==========================================================================
-- Sizes
-- ==========================================================================

-- One step is one CLK_D4 cycle, in which the destination's PCS takes at
-- most one block (one word) and port 0's receiver delivers at most one word
-- of the new payload. The report comes at step 0.
const
  PAYLOAD_WORDS : 128;
  EARLY_LEFT    : 22;
  LEAD_WORDS    : 38;
  LATENCY       : 10;
  WINDOW        : 33;
  FLOOR         : 18;

-- ==========================================================================
-- Types
-- ==========================================================================

type
  Step      : 0..LATENCY + PAYLOAD_WORDS;
  Sent      : 0..LEAD_WORDS + EARLY_LEFT;
  Phase     : 0..WINDOW - 1;
  Stalls    : 0..WINDOW - FLOOR;

var
  step     : Step;
  sent     : Sent;
  phase    : Phase;
  stalls   : Stalls;
  finished : boolean;

-- ==========================================================================
-- Functions
-- ==========================================================================

-- Unread word j of the reported payload is read before the PCS takes it,
-- so it is read once the PCS has taken the LEAD_WORDS that were read ahead
-- of it at the report and the j words before it.
function is_read(j : 0..EARLY_LEFT - 1) : boolean;
begin
  return sent >= LEAD_WORDS + j + 1;
end;

-- ==========================================================================
-- Start
-- ==========================================================================

-- The floor is kept in windows of a fixed grid, which allows 30 stalls in a
-- row across a window edge and so covers a PCS that keeps it in any 33
-- consecutive cycles. The report may fall anywhere in a window, with any
-- number of the window's stalls already used.
ruleset start_phase : Phase; used : Stalls do
  startstate "report"
    step     := 0;
    sent     := 0;
    phase    := start_phase;
    stalls   := used;
    finished := false;
  end;
end;

-- ==========================================================================
-- One CLK_D4 cycle
-- ==========================================================================

-- The new payload's word is written before the PCS takes its block in the
-- same step, which is the order that favours an overrun.
ruleset take : boolean do
  rule "cycle"
    !finished & (take | stalls < WINDOW - FLOOR)
  ==>
  var
    word   : 0..PAYLOAD_WORDS;
    unread : 0..EARLY_LEFT;
  begin
    -- Writer of the new payload, at its highest rate
    if step >= LATENCY then
      word := step - LATENCY;
      if word >= PAYLOAD_WORDS - EARLY_LEFT then
        unread := word - (PAYLOAD_WORDS - EARLY_LEFT);
        if !is_read(unread) then
          error "ring overrun: a new payload word lands on an unread word";
        end;
      end;
      if word = PAYLOAD_WORDS - 1 then
        finished := true;
      end;
    end;

    -- Destination PCS at or above its pacing floor
    if take & sent < LEAD_WORDS + EARLY_LEFT then
      sent := sent + 1;
    end;
    if !take then
      stalls := stalls + 1;
    end;
    if phase = WINDOW - 1 then
      phase  := 0;
      stalls := 0;
    else
      phase := phase + 1;
    end;

    if sent = LEAD_WORDS + EARLY_LEFT then
      finished := true;
    end;
    if !finished then
      step := step + 1;
    end;
  end;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "the PCS takes at most one block per cycle"
  sent <= step + 1;
