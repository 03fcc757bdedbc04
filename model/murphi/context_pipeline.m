-- ilkn_rx channel-context pipeline, one clk_rx cycle per step

const
  CHANNELS: 2;
  FAULTS: 1;

  -- Each switch set to false removes one bypass or clear of the pipeline.
  -- run.sh checks that every one of them fails.
  BYPASS_LAST_WRITE: true;
  BYPASS_QUEUE: true;
  BYPASS_PREVIOUS_GROUP: true;
  PREVIOUS_GROUP_VERDICT: true;
  ERRORED_FROM_PREVIOUS_GROUP: true;
  POISON_FROM_SAME_GROUP: true;
  FLUSH_CLEARS_PIPELINE: true;

type
  channel_t: scalarset(CHANNELS);
  position_t: 0..1;
  count_t: 0..2;
  packet_state_t: enum {Idle, Open, Discard};
  source_t: enum {FromRead, FromPrevious, FromSameGroup};

  context_record: record
    state: packet_state_t;
    started: boolean;
    errored: boolean;
  end;

  -- One control word. Written and refused come from the FIFO side: the
  -- burst that the word closes wrote data, the burst that it opens found
  -- no room.
  word_record: record
    burst: boolean;
    good: boolean;
    eop: boolean;
    channel: channel_t;
    sop: boolean;
    refused: boolean;
    written: boolean;
  end;

  -- expected values from the sequential rules
  expect_record: record
    opened: context_record;
    poison: boolean;
    closed: context_record;
  end;

  burst_record: record
    channel: channel_t;
    admitted: boolean;
    genuine: boolean;
    after_open: context_record;
    poison_clear: boolean;
    poison_take: boolean;
    source: source_t;
    read_value: context_record;
  end;

  write_record: record
    channel: channel_t;
    value: context_record;
  end;

  -- a group as it moves from R to C
  group_record: record
    count: count_t;
    words: array [position_t] of word_record;
    expect: array [position_t] of expect_record;
    before_open: boolean;
    before: burst_record;
    opened: burst_record;
    r_close: array [position_t] of boolean;
    r_close_value: array [position_t] of write_record;
    r_close_tentative: array [position_t] of boolean;
  end;

var
  -- context macro and flops
  table: array [channel_t] of context_record;
  valid: array [channel_t] of boolean;
  poison: array [channel_t] of boolean;

  -- pipeline registers
  burst_open: boolean;
  burst: burst_record;
  c_active: boolean;
  c_group: group_record;
  w_count: count_t;
  w_entries: array [position_t] of write_record;
  queue_full: boolean;
  queue: write_record;
  last_write_valid: boolean;
  last_write: write_record;

  -- sequential reference
  reference: array [channel_t] of context_record;
  reference_poison: array [channel_t] of boolean;
  reference_open: boolean;
  reference_burst: burst_record;
  faults_left: 0..FAULTS;

-- rules shared by both sides

function idle_context(): context_record;
var
  value: context_record;
begin
  value.state := Idle;
  value.started := false;
  value.errored := false;
  return value;
end;

function after_close(before: context_record; admitted: boolean; written: boolean;
                     eop: boolean; good: boolean): context_record;
var
  value: context_record;
begin
  value := before;
  if !admitted then
    if eop & value.state = Discard then
      value.state := Idle;
    end;
    return value;
  end;
  if written then
    value.started := true;
  end;
  if !good then
    value.errored := true;
  end;
  if eop then
    value := idle_context();
  end;
  return value;
end;

-- state and started after rules 1 to 6; errored is settled later
procedure open_rules(before: context_record; w: word_record; var b: burst_record);
var
  value: context_record;
begin
  value := before;
  b.channel := w.channel;
  b.admitted := false;
  b.poison_clear := false;
  b.poison_take := false;
  if w.sop then
    value := idle_context();
    value.state := Open;
    b.poison_clear := true;
  elsif value.state = Open then
    b.poison_take := true;
  end;
  if value.state = Open then
    if w.refused then
      value.state := Discard;
      value.started := false;
    else
      b.admitted := true;
    end;
  end;
  b.after_open := value;
end;

function same_control(a: context_record; b: context_record): boolean;
begin
  return a.state = b.state & a.started = b.started;
end;

-- sequential reference, one word at a time

procedure reference_word(w: word_record; var e: expect_record);
var
  b: burst_record;
begin
  if reference_open then
    alias rb: reference_burst do
      reference[rb.channel] := after_close(rb.after_open, rb.admitted,
                                           w.written & rb.admitted, w.eop, w.good);
      e.closed := reference[rb.channel];
    end;
  end;
  undefine reference_burst;
  reference_open := false;

  if !w.good then
    for c: channel_t do
      reference_poison[c] := true;
    end;
    return;
  end;
  if !w.burst then
    return;
  end;

  e.opened := reference[w.channel];
  e.poison := reference_poison[w.channel];
  b.genuine := true;
  b.source := FromRead;
  open_rules(reference[w.channel], w, b);
  if b.poison_clear then
    reference_poison[w.channel] := false;
  end;
  if b.poison_take then
    if reference_poison[w.channel] then
      b.after_open.errored := true;
    end;
    reference_poison[w.channel] := false;
  end;
  reference_open := true;
  reference_burst := b;
end;

-- W stage: one macro write per edge, the older close first
procedure write_edge();
var
  pending: count_t;
begin
  pending := w_count;
  if queue_full then
    pending := pending + 1;
  end;
  assert pending <= 2 "close queue overflow";
  last_write_valid := false;
  undefine last_write;
  if queue_full then
    last_write := queue;
    queue_full := false;
    undefine queue;
    if w_count > 0 then
      queue := w_entries[0];
      queue_full := true;
    end;
  elsif w_count > 0 then
    last_write := w_entries[0];
    if w_count > 1 then
      queue := w_entries[1];
      queue_full := true;
    end;
  end;
  if pending > 0 then
    last_write_valid := true;
    table[last_write.channel] := last_write.value;
    valid[last_write.channel] := true;
  end;
  w_count := 0;
  undefine w_entries;
end;

procedure add_write(c: channel_t; value: context_record);
begin
  -- a same-channel pair in one group merges into one write
  if w_count > 0 then
    if w_entries[w_count - 1].channel = c then
      w_entries[w_count - 1].value := value;
      return;
    end;
  end;
  w_entries[w_count].channel := c;
  w_entries[w_count].value := value;
  w_count := w_count + 1;
end;

-- C stage: verdicts of the group are known, errored and poison settle,
-- close data is formed
procedure c_stage();
var
  b: burst_record;
  b_open: boolean;
  value: context_record;
  errored: boolean;
  poisoned: boolean;
  bad_before: boolean;
  same_close_valid: boolean;
  same_close: write_record;
  poison_next: array [channel_t] of boolean;
begin
  if !c_active then
    return;
  end;
  poison_next := poison;
  b_open := c_group.before_open;
  if b_open then
    b := c_group.before;
  end;
  bad_before := false;
  same_close_valid := false;

  for i: position_t do
    if i < c_group.count then
      alias w: c_group.words[i] do
        -- close
        if b_open then
          if b.genuine then
            value := after_close(b.after_open, b.admitted, w.written & b.admitted, w.eop, w.good);
            assert value = c_group.expect[i].closed "close data differs from the sequential rules";
            add_write(b.channel, value);
            same_close_valid := true;
            same_close.channel := b.channel;
            same_close.value := value;
          end;
        end;
        b_open := false;
        undefine b;

        -- poison and open
        if !w.good then
          for c: channel_t do
            poison_next[c] := true;
          end;
          bad_before := true;
          if w.burst then
            b_open := true;
            b := c_group.opened;
            b.genuine := false;
          end;
        elsif w.burst then
          b := c_group.opened;
          b_open := true;
          b.genuine := true;
          alias c: w.channel do
            errored := b.read_value.errored;
            if b.source = FromPrevious & ERRORED_FROM_PREVIOUS_GROUP then
              -- that close was formed one cycle after the read
              if queue_full then
                if queue.channel = c then
                  errored := queue.value.errored;
                end;
              end;
              if last_write_valid then
                if last_write.channel = c & !(queue_full & queue.channel = c) then
                  errored := last_write.value.errored;
                end;
              end;
            end;
            if same_close_valid then
              if same_close.channel = c then
                errored := same_close.value.errored;
              end;
            end;
            assert errored = c_group.expect[i].opened.errored "errored at open differs";

            poisoned := poison[c];
            if POISON_FROM_SAME_GROUP & bad_before then
              poisoned := true;
            end;
            assert poisoned = c_group.expect[i].poison "poison at open differs";

            if b.poison_clear then
              poison_next[c] := false;
            end;
            b.after_open.errored := errored;
            if b.poison_clear then
              b.after_open.errored := false;
            end;
            if b.poison_take then
              if poisoned then
                b.after_open.errored := true;
              end;
              poison_next[c] := false;
            end;
          end;
        end;
      end;
    end;
  end;

  poison := poison_next;

  -- the burst still open after this group is the pipeline register
  if b_open then
    assert burst_open "open burst lost";
    burst := b;
  end;
  if burst_open then
    undefine burst.read_value;
    undefine burst.source;
    undefine burst.poison_clear;
    undefine burst.poison_take;
  end;
  c_active := false;
  undefine c_group;
end;

-- R stage: the opener's read data back, control part of its context
procedure r_stage(var g: group_record; raw: context_record; raw_valid: boolean;
                  previous_active: boolean; previous: group_record);
var
  value: context_record;
  source: source_t;
  b: burst_record;
  b_open: boolean;
  tentative: boolean;
begin
  b_open := burst_open;
  if b_open then
    b := burst;
  end;
  g.before_open := b_open;
  if b_open then
    g.before := b;
  end;
  tentative := false;

  for i: position_t do
    if i < g.count then
      alias w: g.words[i] do
        g.r_close[i] := false;
        if b_open then
          if b.genuine then
            g.r_close[i] := true;
            g.r_close_tentative[i] := tentative;
            g.r_close_value[i].channel := b.channel;
            g.r_close_value[i].value := after_close(b.after_open, b.admitted,
                                                    w.written & b.admitted, w.eop, true);
          end;
        end;
        b_open := false;
        undefine b;

        if w.burst then
          alias c: w.channel do
            -- read data with the same-edge write and the queue
            value := idle_context();
            if raw_valid then
              value := raw;
            end;
            if BYPASS_LAST_WRITE & last_write_valid then
              if last_write.channel = c then
                value := last_write.value;
              end;
            end;
            if BYPASS_QUEUE & queue_full then
              if queue.channel = c then
                value := queue.value;
              end;
            end;
            b.read_value := value;
            source := FromRead;

            -- closes of the group in C, qualified by its verdicts
            if previous_active & BYPASS_PREVIOUS_GROUP then
              for j: position_t do
                if j < previous.count then
                  if previous.r_close[j] then
                    if previous.r_close_value[j].channel = c then
                      if !previous.r_close_tentative[j] | !PREVIOUS_GROUP_VERDICT
                         | previous.words[0].good then
                        value := previous.r_close_value[j].value;
                        source := FromPrevious;
                      end;
                    end;
                  end;
                end;
              end;
            end;

            -- earlier close in this group, this word's own close included
            for j: position_t do
              if j <= i then
                if g.r_close[j] then
                  if g.r_close_value[j].channel = c then
                    value := g.r_close_value[j].value;
                    source := FromSameGroup;
                  end;
                end;
              end;
            end;

            if w.good then
              assert same_control(value, g.expect[i].opened) "context read differs from the sequential rules";
            end;
            b.source := source;
            open_rules(value, w, b);
            b.genuine := true;
            b_open := true;
            tentative := true;
            g.opened := b;
          end;
        end;
      end;
    end;
  end;

  burst_open := b_open;
  undefine burst;
  if b_open then
    burst := b;
  end;
end;

-- one clk_rx cycle: the edge, C of the older group, R of the new one
procedure cycle(var g: group_record);
var
  raw: context_record;
  raw_valid: boolean;
  previous_active: boolean;
  previous: group_record;
begin
  -- reference first, a word at a time
  for i: position_t do
    if i < g.count then
      reference_word(g.words[i], g.expect[i]);
      if !g.words[i].good then
        faults_left := faults_left - 1;
      end;
    end;
  end;

  -- read at the edge returns the data from before this edge's write
  raw_valid := false;
  undefine raw;
  undefine previous;
  for i: position_t do
    if i < g.count then
      if g.words[i].burst then
        raw_valid := valid[g.words[i].channel];
        if raw_valid then
          raw := table[g.words[i].channel];
        end;
      end;
    end;
  end;
  write_edge();

  previous_active := c_active;
  if previous_active then
    previous := c_group;
  end;
  c_stage();
  if g.count > 0 then
    r_stage(g, raw, raw_valid, previous_active, previous);
    for i: position_t do
      if i < g.count then
        undefine g.words[i].sop;
        undefine g.words[i].refused;
        undefine g.expect[i].opened.state;
        undefine g.expect[i].opened.started;
        if !g.words[i].burst then
          undefine g.words[i].channel;
        end;
      end;
    end;
    c_active := true;
    c_group := g;
  end;
end;

procedure clear_group(var g: group_record);
begin
  undefine g;
  g.count := 0;
end;

startstate "reset"
begin
  undefine table;
  for c: channel_t do
    valid[c] := false;
    poison[c] := false;
    reference[c] := idle_context();
    reference_poison[c] := false;
  end;
  burst_open := false;
  undefine burst;
  c_active := false;
  undefine c_group;
  w_count := 0;
  undefine w_entries;
  queue_full := false;
  undefine queue;
  last_write_valid := false;
  undefine last_write;
  reference_open := false;
  undefine reference_burst;
  faults_left := FAULTS;
end;

-- groups

rule "group without control words"
  true
==>
var
  g: group_record;
begin
  clear_group(g);
  cycle(g);
end;

ruleset good: boolean; eop: boolean; written: boolean do
  rule "idle"
    (good | faults_left > 0) & (eop -> burst_open) & (written -> burst_open & burst.admitted)
  ==>
  var
    g: group_record;
  begin
    clear_group(g);
    g.count := 1;
    g.words[0].burst := false;
    g.words[0].good := good;
    g.words[0].eop := eop;
    g.words[0].written := written;
    cycle(g);
  end;
end;

ruleset good: boolean; eop: boolean; written: boolean; c: channel_t; sop: boolean do
  rule "burst"
    (good | faults_left > 0) & (eop -> burst_open) & (written -> burst_open & burst.admitted)
  ==>
  var
    g: group_record;
  begin
    clear_group(g);
    g.count := 1;
    g.words[0].burst := true;
    g.words[0].good := good;
    g.words[0].eop := eop;
    g.words[0].written := written;
    g.words[0].channel := c;
    g.words[0].sop := sop;
    g.words[0].refused := false;
    cycle(g);
  end;
end;

-- a burst control word that closes one burst and opens a short one that
-- an idle control word in the same group closes
ruleset good: boolean; eop: boolean; written: boolean; c: channel_t; sop: boolean;
        idle_good: boolean; idle_eop: boolean; idle_written: boolean do
  rule "burst then idle"
    ((good & idle_good) | (faults_left > 0 & (good | idle_good))) & (eop -> burst_open) & (written -> burst_open & burst.admitted)
  ==>
  var
    g: group_record;
  begin
    clear_group(g);
    g.count := 2;
    g.words[0].burst := true;
    g.words[0].good := good;
    g.words[0].eop := eop;
    g.words[0].written := written;
    g.words[0].channel := c;
    g.words[0].sop := sop;
    g.words[0].refused := false;
    g.words[1].burst := false;
    g.words[1].good := idle_good;
    g.words[1].eop := idle_eop;
    g.words[1].written := idle_written;
    cycle(g);
  end;
end;

ruleset idle_good: boolean; idle_eop: boolean; idle_written: boolean; good: boolean;
        c: channel_t; sop: boolean do
  rule "idle then burst"
    ((good & idle_good) | (faults_left > 0 & (good | idle_good))) & (idle_eop -> burst_open) & (idle_written -> burst_open & burst.admitted)
  ==>
  var
    g: group_record;
  begin
    clear_group(g);
    g.count := 2;
    g.words[0].burst := false;
    g.words[0].good := idle_good;
    g.words[0].eop := idle_eop;
    g.words[0].written := idle_written;
    g.words[1].burst := true;
    g.words[1].good := good;
    g.words[1].eop := false;
    g.words[1].written := false;
    g.words[1].channel := c;
    g.words[1].sop := sop;
    g.words[1].refused := false;
    cycle(g);
  end;
end;

-- A flush holds the valid vector and poison clear and empties the
-- pipeline; ingress groups are discarded meanwhile.
rule "flush"
  faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  for c: channel_t do
    valid[c] := false;
    poison[c] := false;
    reference[c] := idle_context();
    reference_poison[c] := false;
  end;
  undefine table;
  reference_open := false;
  undefine reference_burst;
  if FLUSH_CLEARS_PIPELINE then
    burst_open := false;
    undefine burst;
    c_active := false;
    undefine c_group;
    w_count := 0;
    undefine w_entries;
    queue_full := false;
    undefine queue;
    last_write_valid := false;
    undefine last_write;
  end;
end;

