-- ilkn_rx packet rules and commit FIFO, one link word per step

const
  CHANNELS: 2;
  SLOTS: 4;
  MAX_SEGMENTS: 1;
  FAULTS: 1;

  -- Each switch set to false brings back one reading of the rules that the
  -- model has shown to be wrong. run.sh checks that every one of them fails.
  RESERVE_TERMINATORS: true;
  CONTEXT_BEFORE_SLOTS: true;
  VOID_DROPPED_SLOTS: true;
  BAD_WORD_ANY_TYPE: true;
  END_OLD_PACKET_ON_SOP: true;
  SOP_CLEARS_POISON: true;
  SOP_ON_FIRST_WRITTEN: true;
  TERMINATOR_ENDS_PACKET: true;
  REFUSED_EOP_ENDS_PACKET: true;

type
  channel_t: scalarset(CHANNELS);
  slot_t: 0..SLOTS-1;
  level_t: 0..2*SLOTS;
  segment_count_t: 0..MAX_SEGMENTS+1;
  reservation_t: 0..MAX_SEGMENTS+2;
  tag_t: 0..1;
  packet_state_t: enum {Idle, Open, Discard};
  eop_t: enum {NoEop, Eop, EopError};
  slot_state_t: enum {Held, Done, Lost};

  slot_record: record
    state: slot_state_t;
    valid: boolean;
    terminator: boolean;
    ahead: boolean;
    channel: channel_t;
    sop: boolean;
    eop: boolean;
    err: boolean;
    tag: tag_t;
    link_channel: channel_t;
    dirty: boolean;
  end;

  context_record: record
    state: packet_state_t;
    started: boolean;
    errored: boolean;
  end;

  burst_record: record
    channel: channel_t;
    tag: tag_t;
    genuine: boolean;
    admitted: boolean;
    refused: boolean;
    sop: boolean;
    segments: segment_count_t;
    cut: boolean;
    last: slot_t;
    reserve: reservation_t;
    error_here: boolean;
  end;

  word_record: record
    good: boolean;
    opens: boolean;
    channel: channel_t;
    sop: boolean;
    eop: eop_t;
    room: boolean;
    closes: boolean;
    closed: burst_record;
    close_excused: boolean;
    open_excused: boolean;
    dirty_closed: boolean;
    took_owed: boolean;
    owe_after: boolean;
    clear_poison: boolean;
    opened_context: context_record;
  end;

  link_burst_record: record
    channel: channel_t;
    good: boolean;
    segments: segment_count_t;
  end;

var
  -- block: FIFO, uncommitted slots oldest first, then a count of the
  -- committed slots that egress has not read
  slots: array [slot_t] of slot_record;
  allocated: level_t;
  unread: level_t;

  -- block: packet state
  context: array [channel_t] of context_record;
  poison: array [channel_t] of boolean;
  owed: array [channel_t] of boolean;
  burst_open: boolean;
  burst: burst_record;
  pending_active: boolean;
  pending: word_record;

  -- packet buffer behind egress
  buffer_open: array [channel_t] of boolean;

  -- what the link sent
  link_burst_open: boolean;
  link_burst: link_burst_record;
  link_open: array [channel_t] of boolean;
  link_dirty: array [channel_t] of boolean;
  excuse: array [channel_t] of boolean;
  faults_left: 0..FAULTS;

-- FIFO space

function used_slots(): level_t;
begin
  return allocated + unread;
end;

function free_slots(): level_t;
var
  reserved: level_t;
begin
  reserved := 0;
  if burst_open then
    if burst.admitted then
      reserved := burst.reserve;
    end;
  end;
  if used_slots() + reserved >= SLOTS then
    return 0;
  end;
  return SLOTS - used_slots() - reserved;
end;

function owed_count(): level_t;
var
  count: level_t;
begin
  count := 0;
  for c: channel_t do
    if owed[c] then
      count := count + 1;
    end;
  end;
  return count;
end;

function reserve_size(): reservation_t;
begin
  if RESERVE_TERMINATORS then
    return MAX_SEGMENTS + 2;
  end;
  return MAX_SEGMENTS;
end;

function room_for_burst(): boolean;
begin
  return free_slots() >= reserve_size() + owed_count();
end;

procedure take_slot(var index: slot_t);
begin
  assert used_slots() < SLOTS "write over an unread slot";
  index := allocated;
  allocated := allocated + 1;
end;

procedure use_reserve();
begin
  if burst.reserve > 0 then
    burst.reserve := burst.reserve - 1;
  end;
end;

procedure put_terminator(c: channel_t; tag: tag_t; state: slot_state_t; ahead: boolean);
var
  index: slot_t;
begin
  take_slot(index);
  slots[index].state := state;
  slots[index].valid := true;
  slots[index].terminator := true;
  slots[index].ahead := ahead;
  slots[index].channel := c;
  slots[index].sop := false;
  slots[index].eop := true;
  slots[index].err := true;
  slots[index].tag := tag;
end;

-- Committed slots reach egress in this order, so the packet buffer checks
-- them here and only their number is kept.
procedure deliver(s: slot_record);
begin
  if !s.valid then
    return;
  end;
  alias c: s.channel do
    if s.terminator then
      if !buffer_open[c] then
        error "terminator on a channel with no open packet";
      end;
      buffer_open[c] := false;
    else
      assert s.link_channel = c "segment delivered on the wrong channel";
      if s.sop then
        if buffer_open[c] then
          error "SOP on a channel whose packet is open";
        end;
        buffer_open[c] := true;
      elsif !buffer_open[c] then
        error "segment without SOP";
      end;
      if s.eop then
        assert s.err = s.dirty "packet error mark wrong";
        buffer_open[c] := false;
      end;
    end;
  end;
end;

procedure advance_commit();
var
  moving: boolean;
begin
  moving := true;
  while moving do
    moving := false;
    if allocated > 0 then
      if slots[0].state = Done then
        deliver(slots[0]);
        for i: slot_t do
          if i < SLOTS - 1 then
            slots[i] := slots[i + 1];
          end;
        end;
        undefine slots[SLOTS - 1];
        allocated := allocated - 1;
        unread := unread + 1;
        if burst_open then
          if !isundefined(burst.last) then
            if burst.last = 0 then
              undefine burst.last;
            else
              burst.last := burst.last - 1;
            end;
          end;
        end;
        if pending_active then
          if pending.closes then
            if !isundefined(pending.closed.last) then
              if pending.closed.last = 0 then
                undefine pending.closed.last;
              else
                pending.closed.last := pending.closed.last - 1;
              end;
            end;
          end;
        end;
        moving := true;
      end;
    end;
  end;
end;

-- slots of a burst whose opening word was dropped after they were taken
procedure void_tag(tag: tag_t);
begin
  for i: slot_t do
    if !isundefined(slots[i].state) then
      if slots[i].state = Held & slots[i].tag = tag & !slots[i].terminator then
        if VOID_DROPPED_SLOTS then
          slots[i].state := Done;
        else
          slots[i].state := Lost;
        end;
        slots[i].valid := false;
        link_dirty[slots[i].link_channel] := true;
      end;
    end;
  end;
end;

-- packet rules

function closed_context(before: context_record; b: burst_record; eop: eop_t; good: boolean): context_record;
var
  after: context_record;
begin
  after := before;
  if !b.admitted then
    if eop != NoEop & after.state = Discard then
      if !b.refused | REFUSED_EOP_ENDS_PACKET then
        after.state := Idle;
      end;
    end;
    return after;
  end;
  if b.segments > 0 then
    after.started := true;
  end;
  if b.error_here | !good | eop = EopError then
    after.errored := true;
  end;
  if eop != NoEop then
    after.state := Idle;
    after.started := false;
    after.errored := false;
  end;
  return after;
end;

function close_needs_terminator(before: context_record; b: burst_record; eop: eop_t): boolean;
begin
  if !b.admitted | eop = NoEop then
    return false;
  end;
  if b.cut then
    return true;
  end;
  return b.segments = 0 & before.started;
end;

-- The word closes the open burst and, as a burst control word, opens one.
-- Terminator slots are taken here, in link order, ahead of every data
-- segment of the burst that the word opens.
procedure context_step();
var
  after: context_record;
  needs_terminator: boolean;
begin
  -- close
  if pending.closes then
    alias b: pending.closed do
      if b.genuine then
        if close_needs_terminator(context[b.channel], b, pending.eop) then
          if b.segments = 0 then
            assert pending.close_excused "rule 12 on a well-formed link";
          end;
          put_terminator(b.channel, b.tag, Held, false);
        end;
      end;
    end;
  end;

  if !pending.opens then
    return;
  end;

  -- open
  alias c: pending.channel do
    if CONTEXT_BEFORE_SLOTS then
      pending.room := room_for_burst();
    end;
    after := context[c];
    if pending.closes then
      if pending.closed.genuine & pending.closed.channel = c then
        after := closed_context(after, pending.closed, pending.eop, true);
      end;
    end;
    needs_terminator := false;
    pending.clear_poison := false;

    if pending.sop then
      if after.state != Idle then
        assert pending.open_excused "rule 1 on a well-formed link";
        if END_OLD_PACKET_ON_SOP then
          needs_terminator := after.started;
          after.state := Idle;
          after.started := false;
          after.errored := false;
        end;
      end;
      if after.state = Idle then
        after.state := Open;
        after.started := false;
        after.errored := false;
        pending.clear_poison := SOP_CLEARS_POISON;
      end;
    else
      switch after.state
      case Idle:
        assert pending.open_excused "rule 3 on a well-formed link";
      case Discard:
      case Open:
        if poison[c] then
          burst.error_here := true;
          pending.clear_poison := true;
        end;
      end;
    end;

    if after.state != Open then
      burst.admitted := false;
    elsif !pending.room then
      -- rule 6
      burst.admitted := false;
      burst.refused := true;
      pending.owe_after := after.started | needs_terminator;
      if TERMINATOR_ENDS_PACKET then
        after.started := false;
      end;
      after.state := Discard;
    else
      if CONTEXT_BEFORE_SLOTS then
        burst.admitted := true;
        burst.reserve := reserve_size();
        if SOP_ON_FIRST_WRITTEN then
          -- an SOP burst that wrote nothing leaves SOP to the next one
          burst.sop := !after.started;
        end;
      end;
      if needs_terminator | owed[c] then
        pending.took_owed := owed[c];
        owed[c] := false;
        put_terminator(c, burst.tag, Held, true);
        use_reserve();
      end;
    end;

    if !burst.admitted then
      void_tag(burst.tag);
    end;
    pending.opened_context := after;
  end;
end;

-- CRC verdict of the pending word
procedure verdict_step();
var
  poison_all: boolean;
begin
  assert pending_active "verdict without a word";

  -- finish the closed burst
  if pending.closes then
    alias b: pending.closed do
      if b.genuine then
        if b.admitted & b.segments > 0 then
          alias last: slots[b.last] do
            if b.error_here | !pending.good then
              last.err := true;
            end;
            if pending.eop != NoEop & !b.cut then
              last.eop := true;
              if context[b.channel].errored | pending.eop = EopError then
                last.err := true;
              end;
              last.dirty := pending.dirty_closed;
            end;
          end;
        end;
        for i: slot_t do
          if !isundefined(slots[i].state) then
            if slots[i].state = Held & slots[i].tag = b.tag then
              slots[i].state := Done;
            end;
          end;
        end;
        context[b.channel] := closed_context(context[b.channel], b, pending.eop, pending.good);
      end;
    end;
  end;

  -- terminator taken ahead of the opened burst
  if pending.opens then
    for i: slot_t do
      if !isundefined(slots[i].state) then
        if slots[i].state = Held & slots[i].tag = burst.tag & slots[i].ahead then
          slots[i].state := Done;
          slots[i].valid := pending.good;
        end;
      end;
    end;
  end;

  if pending.good then
    if pending.opens then
      alias c: pending.channel do
        burst.genuine := true;
        if pending.clear_poison then
          poison[c] := false;
        end;
        context[c] := pending.opened_context;
        if pending.owe_after then
          owed[c] := true;
        end;
      end;
    end;
  else
    -- rules 7 to 9
    poison_all := pending.opens | BAD_WORD_ANY_TYPE;
    if poison_all then
      for c: channel_t do
        poison[c] := true;
      end;
    end;
    if pending.opens then
      if pending.took_owed then
        owed[pending.channel] := true;
      end;
      void_tag(burst.tag);
      burst.genuine := false;
      burst.admitted := false;
    end;
  end;

  advance_commit();
  undefine pending;
  pending_active := false;
end;

-- a control word enters; the burst it opens takes the other tag
procedure enter_word(good: boolean; opens: boolean; eop: eop_t);
var
  next_tag: tag_t;
begin
  pending_active := true;
  pending.good := good;
  pending.opens := opens;
  pending.eop := eop;
  pending.took_owed := false;
  pending.owe_after := false;
  pending.clear_poison := false;
  pending.closes := burst_open;
  next_tag := 0;
  if burst_open then
    pending.closed := burst;
    next_tag := 1 - burst.tag;
  end;
  undefine burst;
  burst_open := false;
  if opens then
    burst_open := true;
    burst.tag := next_tag;
    burst.genuine := false;
    burst.admitted := false;
    burst.refused := false;
    burst.segments := 0;
    burst.cut := false;
    burst.reserve := 0;
    burst.error_here := false;
  end;
end;

procedure open_channel(c: channel_t; sop: boolean);
begin
  pending.channel := c;
  pending.sop := sop;
  burst.channel := c;
  burst.sop := sop;
  if !CONTEXT_BEFORE_SLOTS then
    -- admission by room alone, before the context read
    pending.room := room_for_burst();
    burst.admitted := pending.room;
    if pending.room then
      burst.reserve := reserve_size();
    end;
  end;
end;

-- link side

procedure link_close(eop: eop_t; good: boolean);
begin
  pending.close_excused := true;
  pending.dirty_closed := false;
  if link_burst_open then
    alias c: link_burst.channel do
      if !good | eop = EopError | link_burst.segments > MAX_SEGMENTS then
        link_dirty[c] := true;
      end;
      pending.close_excused := excuse[c] | link_burst.segments = 0;
      pending.dirty_closed := link_dirty[c];
      if eop != NoEop then
        link_open[c] := false;
        if good & link_burst.good then
          excuse[c] := false;
        end;
      end;
    end;
  end;
  undefine link_burst;
  link_burst_open := false;
end;

procedure link_open_burst(c: channel_t; sop: boolean; good: boolean);
begin
  if sop = link_open[c] then
    excuse[c] := true;
  end;
  if sop then
    link_open[c] := true;
    link_dirty[c] := false;
  end;
  link_burst_open := true;
  link_burst.channel := c;
  link_burst.good := good;
  link_burst.segments := 0;
end;

procedure link_bad_word();
begin
  for c: channel_t do
    excuse[c] := true;
    if link_open[c] then
      link_dirty[c] := true;
    end;
  end;
end;

startstate "reset"
begin
  undefine slots;
  allocated := 0;
  unread := 0;
  for c: channel_t do
    context[c].state := Idle;
    context[c].started := false;
    context[c].errored := false;
    poison[c] := false;
    owed[c] := false;
    buffer_open[c] := false;
    link_open[c] := false;
    link_dirty[c] := false;
    excuse[c] := false;
  end;
  burst_open := false;
  undefine burst;
  pending_active := false;
  undefine pending;
  link_burst_open := false;
  undefine link_burst;
  faults_left := FAULTS;
end;

-- link words

ruleset c: channel_t; sop: boolean; eop: eop_t do
  rule "burst control word"
    !pending_active
  ==>
  begin
    enter_word(true, true, eop);
    open_channel(c, sop);
    link_close(eop, true);
    pending.open_excused := excuse[c] | sop = link_open[c];
    link_open_burst(c, sop, true);
    if CONTEXT_BEFORE_SLOTS then
      context_step();
    end;
  end;
end;

ruleset eop: eop_t do
  rule "idle control word"
    !pending_active
  ==>
  begin
    enter_word(true, false, eop);
    link_close(eop, true);
    if CONTEXT_BEFORE_SLOTS then
      context_step();
    end;
  end;
end;

-- The block trusts only the EOP field of a word with a bad CRC. The word
-- that was sent may have been of either type, on any channel.
ruleset seen_burst: boolean; seen_eop: eop_t; sent_burst: boolean; sent_channel: channel_t;
        sent_sop: boolean; sent_eop: eop_t do
  rule "control word with a bad CRC"
    !pending_active & seen_eop != EopError & sent_eop != EopError & (sent_burst | !sent_sop)
    & faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    enter_word(false, seen_burst, seen_eop);
    if seen_burst then
      open_channel(sent_channel, sent_sop);
    end;
    link_close(sent_eop, false);
    if sent_burst then
      link_open_burst(sent_channel, sent_sop, false);
    end;
    link_bad_word();
    pending.open_excused := true;
    if CONTEXT_BEFORE_SLOTS then
      context_step();
    end;
  end;
end;

rule "data segment"
  link_burst_open
==>
var
  index: slot_t;
  kept: boolean;
begin
  alias c: link_burst.channel do
    if link_burst.segments <= MAX_SEGMENTS then
      link_burst.segments := link_burst.segments + 1;
    end;
    kept := false;
    if burst_open then
      if burst.admitted then
        if burst.segments < MAX_SEGMENTS then
          take_slot(index);
          slots[index].state := Held;
          slots[index].valid := true;
          slots[index].terminator := false;
          slots[index].ahead := false;
          slots[index].channel := burst.channel;
          slots[index].sop := burst.sop & burst.segments = 0;
          slots[index].eop := false;
          slots[index].err := false;
          slots[index].tag := burst.tag;
          slots[index].link_channel := c;
          slots[index].dirty := false;
          burst.segments := burst.segments + 1;
          burst.last := index;
          use_reserve();
          kept := true;
        else
          -- rule 11
          burst.cut := true;
          burst.error_here := true;
        end;
      end;
    end;
    if !kept then
      link_dirty[c] := true;
    end;
  end;
end;

-- block steps

rule "CRC verdict"
  pending_active & CONTEXT_BEFORE_SLOTS
==>
begin
  verdict_step();
end;

rule "context read and CRC verdict"
  pending_active & !CONTEXT_BEFORE_SLOTS
==>
begin
  context_step();
  verdict_step();
end;

ruleset c: channel_t do
  rule "owed terminator"
    owed[c] & free_slots() >= 1
  ==>
  begin
    put_terminator(c, 0, Done, false);
    owed[c] := false;
    advance_commit();
  end;
end;

-- egress and the packet buffer behind it
rule "egress"
  unread > 0
==>
begin
  unread := unread - 1;
end;

-- A reset of either side flushes the FIFO and every channel waits for SOP.
-- After a clk_rx reset egress ends its open packets with terminators, and a
-- clk_core reset also resets the packet buffer, so both leave it with no
-- open packet. The link carries on where it was.
rule "FIFO flush"
  faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  undefine slots;
  allocated := 0;
  unread := 0;
  for c: channel_t do
    context[c].state := Idle;
    context[c].started := false;
    context[c].errored := false;
    poison[c] := false;
    owed[c] := false;
    buffer_open[c] := false;
    excuse[c] := true;
    if link_open[c] then
      link_dirty[c] := true;
    end;
  end;
  undefine burst;
  burst_open := false;
  undefine pending;
  pending_active := false;
end;

-- A slot that no burst will finish stops the commit pointer for good.
invariant "every uncommitted slot has an owner"
  forall i: slot_t do
    isundefined(slots[i].state) | slots[i].state != Lost
  end;

liveness "FIFO drains"
  used_slots() = 0 & !pending_active;

liveness "owed terminators are written"
  forall c: channel_t do !owed[c] end;

liveness "no packet left open at egress"
  forall c: channel_t do !buffer_open[c] end;

liveness "no channel left discarding"
  forall c: channel_t do context[c].state != Discard end;
