// Reference model, link generator and shared types of the ilkn_rx testbench
package ilkn_rx_tb_pkg;

  localparam logic [23:0] CRC_POLY = 24'h328B63;
  localparam logic [23:0] CRC_INIT = 24'hFFFFFF;
  localparam int BURST_MAX_WORDS = 32;
  localparam int CHANNELS = 256;

  // counter ids, in register order, then the per-channel statistics
  localparam int C_OVERFLOW = 0;
  localparam int C_PROTOCOL = 1;
  localparam int C_CRC = 2;
  localparam int C_OVERSIZE = 3;
  localparam int C_DISC_WORDS = 4;
  localparam int C_DISC_BURSTS = 5;
  localparam int C_STAT = 8;
  localparam int COUNTER_IDS = C_STAT + 3 * CHANNELS;

  localparam int STAT_PACKETS = 0;
  localparam int STAT_BYTES = 1;
  localparam int STAT_CRC = 2;

  typedef enum int {IDLE, OPEN, DISCARDING} chan_state_e;

  // what rules 1 to 5 decide at a burst's opening word
  typedef enum int {V_ADMIT, V_DROP, V_DISCARD, V_FLUSHED} verdict_e;

  // error reporting
  int unsigned error_count = 0;
  int unsigned error_limit = 40;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR %0.3f ns: %s", $realtime, text);
    else if (error_count == error_limit + 1)
      $display("ERROR: further errors not printed");
  endfunction

  // CRC24
  function automatic logic [23:0] crc24_update(logic [23:0] crc, logic [63:0] word);
    logic feedback;
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      feedback = crc[23] ^ word[bit_index];
      crc = {crc[22:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  function automatic logic [23:0] control_crc(logic [23:0] running, logic [63:0] word);
    return ~crc24_update(running, {word[63:24], 24'h0});
  endfunction

  // control word fields
  function automatic bit is_eop(logic [3:0] code);
    return code[3] || code == 4'b0001;
  endfunction

  function automatic int valid_bytes(logic [3:0] code);
    if (code[3])
      return code[2:0] == 0 ? 8 : int'(code[2:0]);
    return 8;
  endfunction

  function automatic logic [3:0] eop_code(int bytes);
    return {1'b1, 3'(bytes)};
  endfunction

  function automatic logic [63:0] burst_word(logic [7:0] chan, bit sop, logic [3:0] code);
    return {1'b1, 1'b1, sop, code, 1'b0, 16'h0, chan, 8'h0, 24'h0};
  endfunction

  function automatic logic [63:0] idle_word(logic [3:0] code);
    return {1'b1, 1'b0, 1'b0, code, 1'b0, 16'h0, 8'h0, 8'h0, 24'h0};
  endfunction

  // segments
  typedef struct packed {
    logic [7:0]   chan;
    logic         sop;
    logic         eop;
    logic         err;
    logic [3:0]   empty;
    logic         half;
    logic [127:0] data;
  } seg_t;

  function automatic seg_t terminator(logic [7:0] chan);
    seg_t seg;
    seg = '0;
    seg.chan = chan;
    seg.eop = 1;
    seg.err = 1;
    seg.empty = 15;
    return seg;
  endfunction

  function automatic bit is_terminator(seg_t seg);
    return !seg.sop && seg.eop && seg.err && seg.empty == 15 && seg.data == 0;
  endfunction

  // The upper word of a one-word segment is not specified, so it is left out.
  function automatic bit seg_equal(seg_t expected, seg_t actual);
    if (expected.chan != actual.chan || expected.sop != actual.sop || expected.eop != actual.eop)
      return 0;
    if (expected.err != actual.err || expected.empty != actual.empty)
      return 0;
    if (expected.data[63:0] != actual.data[63:0])
      return 0;
    return expected.half || expected.data[127:64] == actual.data[127:64];
  endfunction

  function automatic string seg_text(seg_t seg);
    return $sformatf("chan %0d sop %0d eop %0d err %0d empty %0d data %032h", seg.chan, seg.sop, seg.eop,
                     seg.err, seg.empty, seg.data);
  endfunction

  typedef struct {
    seg_t    seg;
    realtime t_close;
    bit      first;
    bit      last;
    bit      measure;
    longint  slot;
    int      group_first;
    int      group_last;
    longint  seq;
  } expect_t;

  typedef struct {
    realtime t;
    longint  lo;
    longint  hi;
  } history_t;

  typedef struct {
    realtime t;
    int      id;
    longint  delta;
  } increment_t;

  typedef struct {
    longint  seq;
    longint  cycle;
  } commit_wait_t;

  class burst_rec;
    bit          poison;
    bit          broken;
    bit          shadow;
    bit          ahead_slot;
    bit          other_end;
    logic [7:0]  chan;
    bit          sop;
    logic [3:0]  code;
    bit          crc_bad;
    logic [63:0] words[$];
    longint      word_cycles[$];
    longint      extra_cycle;
    int          extra;
    bit          hit_poison;
    verdict_e    verdict;
    realtime     t_open;
    realtime     t_close;
    bit          measure;
    bit          may_refuse;
    int          phase;
    int          group_first;
    int          group_last;
    longint      open_cycle;
    longint      close_cycle;
    bit          backlog_refused;
    bit          yielded;
    bit          either;
    bit          terminator_seen;
  endclass

  // The block as the link sees it. Admission for want of room is the only choice that the model cannot time from
  // the link alone: with lazy set, bursts wait in recs and the egress matcher decides it from what egress shows.
  // Everything else, the write backlog of rule 6 included, follows from the link cycle by cycle.
  class rx_model;
    logic [23:0] crc;
    int          mode;
    burst_rec    cur;
    burst_rec    cur_broken;

    chan_state_e state[CHANNELS];
    bit          started[CHANNELS];
    bit          errored[CHANNELS];
    bit          poisoned[CHANNELS];
    bit          sop_pending[CHANNELS];

    bit          lazy;
    burst_rec    recs[$];
    burst_rec    pending;
    expect_t     exp[$];

    longint      lo[COUNTER_IDS];
    longint      hi[COUNTER_IDS];
    history_t    hist[int][$];
    increment_t  recent[$];
    realtime     now;
    realtime     last_close;

    // burst options, taken when a burst opens
    bit          measure_enable;
    bit          may_refuse_next;
    int          phase_next;
    real         backlog;
    realtime     backlog_time;

    // Slot ledger of the FIFO write side, by link cycle (the clk_rx edge that samples a group). The FIFO writes
    // the oldest entry's slots at most one entry a cycle, from the fourth edge after the slots' cycle, so the step
    // of cycle n writes what cycles up to n - 2 set aside (write_delay). A step is taken once every slot of its
    // cycle is known.
    int          backlog_limit;
    int          drain_limit;
    int          write_delay;
    int          fifo_slots;
    int          reserve;
    real         period;
    bit          room_known;
    longint      last_open_cycle;
    int          last_open_chan;
    chan_state_e last_state;
    bit          last_started;
    bit          last_owed;
    bit          trace;
    longint      cycle;
    longint      extra_cycle;
    longint      cycle_done;
    longint      folded;
    longint      written;
    int          slots_at[longint];
    longint      written_at[longint];
    realtime     cycle_time[longint];
    bit          open_at[longint];
    logic [7:0]  open_chan_at[longint];
    bit          open_sop_at[longint];
    bit          reserve_at[longint];
    int          stay_at[longint];
    bit          owed[CHANNELS];
    longint      next_seq;
    int          backlog_peak;
    int          backlog_top;
    int          window_slots;
    int          window_peak;
    longint      window_over;
    int          backlog_refusals;
    int          drains;
    int          drains_held[int];
    int          drains_at[int];

    // FIFO slot of the last segment that egress showed, from the last flush
    longint      shown_slot;

    // drain walk: its channel, whether it waited there, the cycles it has waited with room, the next cycle to step,
    // the cycles it was overdue and the bursts refused for it, and the cycles whose opened burst gives way to it or
    // takes slots
    int          wait_limit;
    int          drain_pick;
    bit          drain_waited;
    int          drain_wait;
    longint      drain_next;
    int          overdue_cycles;
    int          overdue_refusals;
    bit          yield_at[longint];
    bit          take_at[longint];

    // last terminator drained and last burst opened, by channel, with the link cycle
    longint      drained_at[int];
    bit          drained_opening[int];
    longint      opened_at[int];

    // owed bits as the drain sees them: each change lands at a later edge
    bit          owed_base[CHANNELS];
    longint      owed_edges[CHANNELS][$];
    bit          owed_values[CHANNELS][$];
    bit          owed_chans[int];

    // entries passed by the reader, by the clk_core edge that launched the beat
    realtime     pass_times[$];
    int          passes_folded;

    // commit cycle of each burst, by the sequence number of its first segment
    commit_wait_t commit_wait[$];
    longint      commit_at[longint];
    longint      commit_close[longint];

    int          group_pending[int];
    int          admitted_in_phase[int];
    int          refused_in_phase[int];
    int          refused_phase;

    function new();
      backlog_limit = 12;
      drain_limit = 8;
      wait_limit = 128;
      overdue_cycles = 0;
      overdue_refusals = 0;
      write_delay = 2;
      fifo_slots = 256;
      reserve = 18;
      period = 0.9412;
      room_known = 0;
      cycle = 0;
      extra_cycle = -1;
      next_seq = 0;
      backlog_peak = 0;
      backlog_top = 0;
      window_slots = 16;
      window_peak = 0;
      window_over = 0;
      backlog_refusals = 0;
      drains = 0;
      reset_rx(0);
      lazy = 0;
      measure_enable = 0;
      may_refuse_next = 0;
      phase_next = 0;
      refused_phase = -1;
      last_close = 0;
    endfunction

    // resets
    function void reset_rx(realtime t);
      now = t;
      crc = CRC_INIT;
      mode = 0;
      cur = null;
      cur_broken = null;
      flush_channels();
      recs.delete();
      pending = null;
      exp.delete();
      recent.delete();
      for (int id = 0; id < COUNTER_IDS; id++) begin
        if (hist.exists(id) || lo[id] != 0 || hi[id] != 0) begin
          lo[id] = 0;
          hi[id] = 0;
          hist[id].delete();
          hist[id].push_back('{t, 0, 0});
        end
      end
      backlog = 0;
      backlog_time = t;
    endfunction

    function void reset_ledger();
      slots_at.delete();
      written_at.delete();
      open_at.delete();
      open_chan_at.delete();
      open_sop_at.delete();
      reserve_at.delete();
      stay_at.delete();
      commit_wait.delete();
      pass_times.delete();
      passes_folded = 0;
      shown_slot = -1;
      folded = 0;
      written = 0;
      cycle_done = cycle + 1;
      drain_pick = 0;
      drain_waited = 0;
      drain_wait = 0;
      drain_next = cycle + 1;
      yield_at.delete();
      take_at.delete();
      last_open_cycle = -10;
      foreach (owed_chans[c]) begin
        owed_edges[c].delete();
        owed_values[c].delete();
        owed_base[c] = 0;
      end
      owed_chans.delete();
    endfunction

    function void flush_channels();
      for (int c = 0; c < CHANNELS; c++) begin
        state[c] = IDLE;
        started[c] = 0;
        errored[c] = 0;
        poisoned[c] = 0;
        sop_pending[c] = 0;
        owed[c] = 0;
      end
      reset_ledger();
    endfunction

    // A flush by rst_core_n at time t. Closes that reached the pins after since may or may not have been counted.
    // Expected segments are left to the egress monitor, which clears them at the same edge.
    function void core_flush(realtime t, realtime since);
      now = t;
      flush_channels();
      recs.delete();
      // The open burst ends, so the rest of its words are discarded and its close ends nothing.
      mode = 0;
      cur = null;
      cur_broken = null;
      pending = null;
      foreach (recent[index]) begin
        if (recent[index].t > since) begin
          lo[recent[index].id] -= recent[index].delta;
          hist[recent[index].id].push_back('{t, lo[recent[index].id], hi[recent[index].id]});
        end
      end
      recent.delete();
    endfunction

    // link cycles
    function void tick(realtime t = 0);
      cycle++;
      cycle_time[cycle] = t;
      if (cycle_time.exists(cycle - 400))
        cycle_time.delete(cycle - 400);
      if (mode != 1 && cur_broken == null && recs.size() == 0 && pending == null)
        advance_to(cycle);
      settle_commits();
    endfunction

    // owed terminators: the logical bit for rulings, and the register that the drain reads
    function void owed_change(int c, longint change_edge, bit value);
      owed_chans[c] = 1;
      owed_edges[c].push_back(change_edge);
      owed_values[c].push_back(value);
    endfunction

    function bit owed_seen(int c, longint change_edge);
      bit value;
      value = owed_base[c];
      foreach (owed_edges[c][index])
        if (owed_edges[c][index] <= change_edge)
          value = owed_values[c][index];
      return value;
    endfunction

    function void owe(int c, longint at);
      if (trace)
        $display("MODEL owe chan=%0d cycle=%0d", c, at);
      owed[c] = 1;
      owed_change(c, at + 4, 1);
    endfunction

    function void take(int c, longint at);
      if (trace)
        $display("MODEL take chan=%0d cycle=%0d", c, at);
      owed[c] = 0;
      owed_change(c, at + 4, 0);
    endfunction

    function void add_slots(longint at, int count);
      if (count == 0)
        return;
      if (slots_at.exists(at))
        slots_at[at] += count;
      else
        slots_at[at] = count;
    endfunction

    function longint through(longint at);
      longint total;
      total = folded;
      foreach (slots_at[key])
        if (key <= at)
          total += slots_at[key];
      return total;
    endfunction

    function int waiting(longint at);
      int slots;
      slots = int'(through(at) - written);
      if (slots > backlog_peak)
        backlog_peak = slots;
      return slots;
    endfunction

    // Entries that the clk_rx side counts as read in cycle at: beats launched before the edge at - 1 (two
    // synchronizer flops and a register).
    function int read_entries(longint at);
      int count;
      count = passes_folded;
      if (!cycle_time.exists(at - 1))
        return count + pass_times.size();
      foreach (pass_times[index])
        if (pass_times[index] < cycle_time[at - 1])
          count++;
      return count;
    endfunction

    // Whether the burst opened in cycle at starts or continues a packet, for either verdict of the burst before
    function bit opens_packet(longint at);
      int c;
      c = open_chan_at[at];
      if (open_sop_at[at] || state[c] == OPEN)
        return 1;
      return last_open_cycle == at - 1 && last_open_chan == c && last_state == OPEN;
    endfunction

    // Owed terminator of cycle at. The drain walks the channels that it saw owing at the edge before, one a cycle, and
    // stays on a channel where it waited. It passes over its channel if the owed bit is gone by the next edge, if
    // the group opens a packet burst of it, or if a burst of it that took slots opened in one of the two cycles
    // before. It writes with at most drain_limit slots waiting and a slot free beyond the reservation of a burst
    // that stays open, in a group that opens no packet burst, or in any once it is overdue. Otherwise it waits.
    // Once it is overdue, and while it does not pass over its channel and has room, a burst of another channel gives
    // way, whether the drain writes or not.
    function void drain_step(longint at);
      int pick;
      bit waited;
      bit opening;
      bit own;
      bit packet_open;
      bit overdue;
      bit room_ok;
      bit backlog_ok;
      int slots;
      longint free;
      if (at < drain_next)
        return;
      drain_next = at + 1;
      waited = drain_waited;
      drain_waited = 0;
      overdue = drain_wait >= wait_limit;
      if (waited) begin
        pick = drain_pick;
      end else begin
        pick = -1;
        foreach (owed_chans[c])
          if (owed_seen(c, at)) begin
            if (pick < 0 || (pick <= drain_pick && c > drain_pick))
              pick = c;
          end
        if (pick < 0) begin
          drain_wait = 0;
          return;
        end
        drain_pick = pick;
      end

      // room counts for the wait limit whether or not the drain passes over its channel
      free = fifo_slots + 4 * read_entries(at) - through(at) - (reserve_at.exists(at) ? reserve : 0);
      room_ok = !room_known || free > 0;
      if (room_ok && !overdue)
        drain_wait++;
      if (overdue)
        overdue_cycles++;

      // passed over
      if (!owed_seen(pick, at + 1))
        return;
      opening = open_at.exists(at);
      own = opening && open_chan_at[at] == pick;
      packet_open = opening && opens_packet(at);
      if (own && packet_open)
        return;
      for (longint earlier = at - 2; earlier < at; earlier++)
        if (take_at.exists(earlier) && open_chan_at.exists(earlier) && open_chan_at[earlier] == pick)
          return;

      if (opening && !own && room_ok && overdue)
        yield_at[at] = 1;
      slots = waiting(at);
      backlog_ok = slots <= drain_limit;
      if (!(room_ok && backlog_ok && (!packet_open || overdue))) begin
        drain_waited = 1;
        if (!backlog_ok)
          drains_held[slots] = drains_held.exists(slots) ? drains_held[slots] + 1 : 1;
        if (trace)
          $display("MODEL drain of chan=%0d waits at cycle=%0d, %0d slots waiting, free %0d%s%s", pick, at, slots, free,
                   yield_at.exists(at) ? ", burst gives way" : "", overdue ? ", overdue" : "");
        return;
      end
      if (trace)
        $display("MODEL drain chan=%0d cycle=%0d%s%s", pick, at, yield_at.exists(at) ? ", burst gives way" : "",
                 overdue ? ", overdue" : "");
      drains_at[slots] = drains_at.exists(slots) ? drains_at[slots] + 1 : 1;
      drained_at[pick] = at;
      drained_opening[pick] = opening;
      push_terminator(terminator(8'(pick)), at);
      owed[pick] = 0;
      owed_change(pick, at + 2, 0);
      add_slots(at, 1);
      drain_wait = 0;
      drains++;
    endfunction

    // The cycles up to an opening word and that cycle's drain, which goes ahead of the opened burst's own slots
    function void opening(longint at);
      advance_to(at);
      drain_step(at);
    endfunction

    // The packer holds the slots that wait after a write step in its window of three entries and the entry being
    // written, so more than window_slots of them overwrite one that was not written yet.
    function void write_step(longint at);
      longint ready;
      longint entry_end;
      int left;
      ready = through(at - write_delay);
      entry_end = (written / 4 + 1) * 4;
      if (ready > written)
        written = ready < entry_end ? ready : entry_end;
      written_at[at] = written;
      left = int'(through(at) - written);
      if (left > window_peak)
        window_peak = left;
      if (left > window_slots) begin
        if (window_over == 0)
          fail($sformatf("%0d slots wait after the write step of link cycle %0d, more than the packer's window holds",
                         left, at));
        window_over++;
      end
      if (written_at.exists(at - 64))
        written_at.delete(at - 64);
      foreach (slots_at[key])
        if (key <= at - write_delay - 8) begin
          folded += slots_at[key];
          slots_at.delete(key);
        end
    endfunction

    // Cycles before at, once every slot set aside in them is known. backlog_top is the largest backlog at the end
    // of a cycle, with every slot of that cycle, whether or not a burst was tested against it.
    function void advance_to(longint at);
      while (cycle_done < at) begin
        if (through(cycle_done) - written > backlog_top)
          backlog_top = int'(through(cycle_done) - written);
        drain_step(cycle_done);
        write_step(cycle_done);
        cycle_done++;
        settle_commits(1);
      end
      foreach (owed_chans[c]) begin
        while (owed_edges[c].size() > 0 && owed_edges[c][0] < cycle_done - 4) begin
          owed_base[c] = owed_values[c].pop_front();
          void'(owed_edges[c].pop_front());
        end
        if (owed_edges[c].size() == 0 && !owed_base[c])
          owed_chans.delete(c);
      end
      foreach (open_at[key])
        if (key < cycle_done - 8) begin
          open_at.delete(key);
          open_chan_at.delete(key);
          open_sop_at.delete(key);
        end
      foreach (reserve_at[key])
        if (key < cycle_done - 8)
          reserve_at.delete(key);
      foreach (yield_at[key])
        if (key < cycle_done - 8)
          yield_at.delete(key);
      foreach (take_at[key])
        if (key < cycle_done - 8)
          take_at.delete(key);
      foreach (stay_at[key])
        if (key < cycle_done - 16)
          stay_at.delete(key);
      while (pass_times.size() > 0 && cycle_time.exists(cycle_done - 8) && pass_times[0] < cycle_time[cycle_done - 8]) begin
        void'(pass_times.pop_front());
        passes_folded++;
      end
    endfunction

    // Commit of the bursts that close in cycle at: the commit pointer moves to the end of the cycle's slots (less
    // those of a burst that it opens and leaves open) at the edge after the one that writes the last of them, and
    // no earlier than at + 4.
    function longint commit_cycle(longint at, longint target);
      longint step;
      longint done;
      longint ready;
      longint entry_end;
      for (step = at - 8; step < cycle_done; step++)
        if (written_at.exists(step) && written_at[step] >= target)
          return step + 3 > at + 4 ? step + 3 : at + 4;
      done = written;
      for (step = cycle_done; step < cycle_done + 200; step++) begin
        ready = through(step - write_delay);
        if (step - write_delay >= at && ready > target)
          ready = target;
        entry_end = (done / 4 + 1) * 4;
        if (ready > done)
          done = ready < entry_end ? ready : entry_end;
        if (done >= target)
          return step + 3 > at + 4 ? step + 3 : at + 4;
      end
      return -1;
    endfunction

    // One step of the egress matcher can move the ledger many cycles, beyond those that through() still tells
    // apart, so each ledger step settles the closes behind it. With done_only set, a close in the cycle being
    // stepped waits for the link tick, which knows whether that cycle is complete.
    function void settle_commits(bit done_only = 0);
      longint at;
      longint target;
      while (commit_wait.size() > 0) begin
        at = commit_wait[0].cycle;
        if (at >= cycle || !(cycle_done > at || (!done_only && cycle_done == at && open_at.exists(at) && drain_next > at)))
          return;
        // A burst control word with a bad CRC sets its terminator slot aside only at its own close.
        if (cur_broken != null && cur_broken.open_cycle == at)
          return;
        target = through(at) - (stay_at.exists(at) ? stay_at[at] : 0);
        commit_at[commit_wait[0].seq] = at < cycle_done - 8 ? -1 : commit_cycle(at, target);
        commit_close[commit_wait[0].seq] = at;
        void'(commit_wait.pop_front());
      end
    endfunction

    // counters
    function void count(int id, longint delta, bit certain = 1);
      if (certain)
        lo[id] += delta;
      hi[id] += delta;
      if (!hist.exists(id))
        hist[id].push_back('{0, 0, 0});
      hist[id].push_back('{now, lo[id], hi[id]});
      while (hist[id].size() > 2 && hist[id][1].t < now - 400.0)
        void'(hist[id].pop_front());
      if (certain)
        recent.push_back('{now, id, delta});
      while (recent.size() > 0 && recent[0].t < now - 200.0)
        void'(recent.pop_front());
    endfunction

    // Whether value is what the counter held at some time in [t0, t1]. mask keeps the register's width.
    function bit counter_ok(int id, longint value, realtime t0, realtime t1, longint mask = 64'hFFFF_FFFF);
      int first;
      if (!hist.exists(id) || hist[id].size() == 0)
        return value == 0;
      first = 0;
      foreach (hist[id][index])
        if (hist[id][index].t <= t0)
          first = index;
      for (int index = first; index < hist[id].size(); index++) begin
        if (index > first && hist[id][index].t > t1)
          break;
        if ((value & mask) >= (hist[id][index].lo & mask) && (value & mask) <= (hist[id][index].hi & mask))
          return 1;
      end
      return 0;
    endfunction

    function string counter_text(int id);
      return lo[id] == hi[id] ? $sformatf("%0d", lo[id]) : $sformatf("%0d to %0d", lo[id], hi[id]);
    endfunction

    // front end: CRC, burst framing and the word counters
    function void push_word(bit ctrl, logic [63:0] word, realtime t, int group);
      bit good;
      bit opener;
      bit extra;
      burst_rec marker;
      now = t;
      if (!ctrl) begin
        crc = crc24_update(crc, word);
        if (mode == 1) begin
          cur.group_last = group;
          cur.word_cycles.push_back(cycle);
          if (cur.words.size() < BURST_MAX_WORDS) begin
            cur.words.push_back(word);
          end else begin
            if (cur.extra == 0)
              cur.extra_cycle = cycle;
            cur.extra++;
          end
        end else begin
          if (cur_broken != null)
            cur_broken.word_cycles.push_back(cycle);
          count(C_DISC_WORDS, 1);
        end
        return;
      end

      // the first burst control word of a group opens, whatever its CRC
      opener = word[62] && !open_at.exists(cycle);
      extra = word[62] && !opener;
      if (opener) begin
        open_at[cycle] = 1;
        open_chan_at[cycle] = word[39:32];
        open_sop_at[cycle] = word[61];
      end
      good = control_crc(crc, word) == word[23:0];
      if (trace)
        $display("MODEL control cycle=%0d %s chan=%0d sop=%0d code=%b crc_good=%0d opener=%0d", cycle,
                 word[62] ? "burst" : "idle", word[39:32], word[61], word[60:57], good, opener);
      crc = CRC_INIT;
      if (mode == 1) begin
        cur.code = word[60:57];
        cur.crc_bad = !good;
        cur.t_close = t;
        cur.close_cycle = cycle;
        submit(cur);
      end
      if (cur_broken != null) begin
        cur_broken.close_cycle = cycle;
        cur_broken.code = word[60:57];
        submit(cur_broken);
        cur_broken = null;
      end
      cur = null;
      if (!good) begin
        count(C_CRC, 1);
        marker = new;
        marker.poison = 1;
        submit(marker);
        mode = 2;
        // A burst control word with a bad CRC still takes slots, written not valid.
        if (opener) begin
          cur_broken = new;
          cur_broken.broken = 1;
          cur_broken.chan = word[39:32];
          cur_broken.sop = word[61];
          cur_broken.t_open = t;
          cur_broken.open_cycle = cycle;
        end
      end else if (opener) begin
        mode = 1;
        cur = new;
        cur.chan = word[39:32];
        cur.sop = word[61];
        cur.t_open = t;
        cur.open_cycle = cycle;
        cur.may_refuse = may_refuse_next;
        cur.phase = phase_next;
        cur.group_first = group;
        cur.group_last = group;
        if (!lazy)
          cur.verdict = open_step(cur);
      end else begin
        mode = 0;
      end

      // A later burst control word of the group closes like an idle control word and opens nothing. Its group
      // counts one protocol error, and every channel takes the poison mark after the opener's own effects.
      if (extra) begin
        if (extra_cycle != cycle) begin
          extra_cycle = cycle;
          count(C_PROTOCOL, 1);
        end
        marker = new;
        marker.poison = 1;
        submit(marker);
      end
    endfunction

    function void submit(burst_rec rec);
      int segments;
      if (!rec.poison && !rec.broken) begin
        last_close = rec.t_close;
        segments = (rec.words.size() + 1) / 2;
        backlog -= (rec.t_close - backlog_time);
        if (backlog < 0)
          backlog = 0;
        backlog_time = rec.t_close;
        rec.measure = measure_enable && backlog <= 1.0;
        backlog += segments / 4.0;
        if (segments > 0)
          for (int group = rec.group_first; group <= rec.group_last; group++)
            group_pending[group] = group_pending.exists(group) ? group_pending[group] + 1 : 1;
      end
      if (lazy)
        recs.push_back(rec);
      else if (rec.poison)
        apply_poison();
      else if (rec.broken)
        broken_step(rec);
      else
        close_step(rec, !rec.backlog_refused && !rec.yielded);
    endfunction

    // back end: the packet rules
    function void apply_poison();
      for (int c = 0; c < CHANNELS; c++)
        poisoned[c] = 1;
    endfunction

    // Each item takes the next slot of its cycle, so its place in the FIFO is the count of slots through that cycle
    // so far, from the last flush.
    function void push_segment(seg_t seg, burst_rec rec, bit first, bit last, longint at);
      expect_t item;
      item.seg = seg;
      item.t_close = rec.t_close > 0 ? rec.t_close : rec.t_open;
      item.first = first;
      item.last = last;
      item.measure = rec.measure;
      item.slot = through(at);
      item.group_first = last ? rec.group_first : 0;
      item.group_last = last ? rec.group_last : -1;
      item.seq = next_seq++;
      exp.push_back(item);
      if (first)
        commit_wait.push_back('{item.seq, rec.close_cycle});
    endfunction

    function void push_terminator(seg_t seg, longint at);
      expect_t item;
      item.seg = seg;
      item.t_close = now;
      item.first = 0;
      item.last = 0;
      item.measure = 0;
      item.slot = through(at);
      item.group_first = 0;
      item.group_last = -1;
      item.seq = next_seq++;
      exp.push_back(item);
    endfunction

    // Cycle that sets a segment aside: the one that brings the burst's next word, or its closing control word
    function longint segment_cycle(burst_rec rec, int index);
      if (2 * index + 2 < rec.word_cycles.size())
        return rec.word_cycles[2 * index + 2];
      return rec.close_cycle;
    endfunction

    // A dropped burst closed by a bad CRC may or may not count on its channel, and its words beyond BurstMax may
    // or may not count as discarded.
    function void drop_crc(burst_rec rec);
      if (rec.crc_bad)
        count(C_STAT + STAT_CRC * CHANNELS + rec.chan, 1, 0);
      if (rec.extra > 0) begin
        count(C_OVERSIZE, 1, 0);
        count(C_DISC_WORDS, rec.extra, 0);
      end
    endfunction

    // Rule 6 behind the write backlog: a burst that needs a terminator ahead of it is refused while more than
    // backlog_limit slots set aside before its opening word wait to be written.
    function bit backlog_refuses(burst_rec rec);
      return waiting(rec.open_cycle) > backlog_limit;
    endfunction

    // A burst opened by a word with a bad CRC: it changes nothing, but it takes the slots that it would have taken,
    // for the words of its own cycle and the two after (until the verdict is known), its rule-1 terminator, and the
    // terminator of rules 11 and 12 at its close. Right after a burst of the same channel it also takes the slots
    // that it would take if that burst had failed, as a burst with a good CRC does.
    function void broken_step(burst_rec rec);
      int c;
      bit needs;
      bit taken;
      bit eop;
      bit empty_end;
      bit cut;
      bit other;
      bit other_needs;
      bit other_taken;
      bit other_empty_end;
      c = rec.chan;
      eop = is_eop(rec.code);
      opening(rec.open_cycle);
      rec.yielded = yield_at.exists(rec.open_cycle);
      needs = (rec.sop && state[c] != IDLE && started[c]) || owed[c];
      taken = (rec.sop || state[c] == OPEN) && !rec.yielded && !(needs && backlog_refuses(rec));
      empty_end = eop && !rec.sop && rec.word_cycles.size() == 0;
      cut = eop && rec.word_cycles.size() > BURST_MAX_WORDS;
      other = last_open_cycle == rec.open_cycle - 1 && last_open_chan == c;
      other_needs = other && ((rec.sop && last_state != IDLE && last_started) || last_owed);
      other_taken = other && (rec.sop || last_state == OPEN) && !rec.yielded && !(other_needs && backlog_refuses(rec));
      other_empty_end = other_taken && empty_end && last_started && rec.close_cycle == rec.open_cycle;

      // the other case for a burst opened in the next cycle on this channel: this burst genuine
      last_open_cycle = rec.open_cycle;
      last_open_chan = c;
      if (taken) begin
        last_state = eop ? IDLE : OPEN;
        last_started = !eop && (rec.word_cycles.size() > 0 || (!rec.sop && started[c]));
        last_owed = 0;
      end else if (rec.sop || state[c] == OPEN) begin
        last_state = eop ? IDLE : DISCARDING;
        last_started = 0;
        last_owed = owed[c] || (rec.sop ? needs : started[c]);
      end else begin
        last_state = (state[c] == DISCARDING && eop) ? IDLE : state[c];
        last_started = started[c];
        last_owed = owed[c];
      end

      if (taken || other_taken)
        take_at[rec.open_cycle] = 1;
      if ((taken && needs) || (other_taken && other_needs)) begin
        add_slots(rec.open_cycle, 1);
        backlog += 0.25;
      end
      if (taken)
        void_segments(rec, rec.open_cycle + 2);
      else if (other_taken)
        void_segments(rec, rec.open_cycle + 1);
      if ((taken && (cut || (empty_end && started[c]))) || other_empty_end) begin
        advance_to(rec.close_cycle);
        add_slots(rec.close_cycle, 1);
        backlog += 0.25;
      end
    endfunction

    // Slots not valid for a burst that the writer took at its opening but that writes nothing: its segments set
    // aside up to cycle last, and the one held there.
    function void void_segments(burst_rec rec, longint last);
      int words;
      int segments;
      longint at;
      for (longint d = rec.open_cycle + 1; d < rec.close_cycle; d++)
        reserve_at[d] = 1;
      words = rec.word_cycles.size() < BURST_MAX_WORDS ? rec.word_cycles.size() : BURST_MAX_WORDS;
      segments = (words + 1) / 2;
      for (int index = 0; index < segments; index++) begin
        at = segment_cycle(rec, index);
        if (at > last && rec.word_cycles[2 * index] > last)
          break;
        advance_to(at);
        add_slots(at, 1);
        backlog += 0.25;
        if (at == rec.open_cycle && rec.close_cycle > rec.open_cycle)
          stay_at[at] = stay_at.exists(at) ? stay_at[at] + 1 : 1;
        if (at > last)
          break;
      end
    endfunction

    // The writer gives out slots before the CRC verdict of the burst opened in the cycle before is known, for
    // both cases, so a burst on the same channel also takes the slots that it would take if that burst had not
    // opened. Those that the actual case does not use are written not valid.
    function verdict_e open_step(burst_rec rec);
      int c;
      bit other;
      chan_state_e other_state;
      bit other_started;
      bit other_owed;
      bit other_needs;
      bit other_admitted;
      bit admitted;
      bit ahead;
      verdict_e verdict;
      c = rec.chan;
      opening(rec.open_cycle);
      rec.yielded = yield_at.exists(rec.open_cycle);
      opened_at[c] = rec.open_cycle;
      other = last_open_cycle == rec.open_cycle - 1 && last_open_chan == c;
      other_state = last_state;
      other_started = last_started;
      other_owed = last_owed;
      last_open_cycle = rec.open_cycle;
      last_open_chan = c;
      last_state = state[c];
      last_started = started[c];
      last_owed = owed[c];
      ahead = rec.sop ? (state[c] != IDLE && started[c]) || owed[c] : owed[c];
      verdict = open_rules(rec);
      if (verdict == V_ADMIT && rec.yielded)
        overdue_refusals++;
      admitted = verdict == V_ADMIT && !rec.backlog_refused && !rec.yielded;
      ahead = ahead && admitted;
      if (other) begin
        other_needs = (rec.sop && other_state != IDLE && other_started) || other_owed;
        other_admitted = (rec.sop || other_state == OPEN) && !rec.yielded
                         && !(other_needs && waiting(rec.open_cycle) > backlog_limit);
        if (other_admitted)
          take_at[rec.open_cycle] = 1;
        if (other_admitted && other_needs && !ahead)
          add_slots(rec.open_cycle, 1);
        if (other_admitted && !admitted)
          rec.shadow = 1;
        rec.other_end = other_admitted && !rec.sop && other_started;
        ahead = ahead || (other_admitted && other_needs);
      end
      rec.ahead_slot = ahead;
      return verdict;
    endfunction

    // Rules 1 to 5, at the burst's opening word, and the refusal behind the write backlog
    function verdict_e open_rules(burst_rec rec);
      int c;
      c = rec.chan;
      now = rec.t_open;
      advance_to(rec.open_cycle);
      if (trace)
        $display("MODEL open t=%0.3f cycle=%0d chan=%0d sop=%0d state=%0d started=%0d owed=%0d waiting=%0d", rec.t_open,
                 rec.open_cycle, c, rec.sop, state[c], started[c], owed[c], waiting(rec.open_cycle));
      if (rec.sop) begin
        bit needs;
        needs = (state[c] != IDLE && started[c]) || owed[c];
        if (state[c] != IDLE)
          count(C_PROTOCOL, 1);
        if (needs) begin
          if (rec.yielded) begin
            if (!owed[c])
              owe(c, rec.open_cycle);
          end else if (backlog_refuses(rec)) begin
            rec.backlog_refused = 1;
            backlog_refusals++;
            if (!owed[c])
              owe(c, rec.open_cycle);
          end else if (rec.may_refuse) begin
            // refused for want of room, the terminator is owed and written later in the same place
            rec.either = 1;
          end else begin
            push_segment(terminator(rec.chan), rec, 0, 0, rec.open_cycle);
            add_slots(rec.open_cycle, 1);
            if (owed[c])
              take(c, rec.open_cycle);
          end
        end
        state[c] = OPEN;
        started[c] = 0;
        errored[c] = 0;
        poisoned[c] = 0;
        sop_pending[c] = 1;
        return V_ADMIT;
      end
      if (state[c] == IDLE) begin
        count(C_PROTOCOL, 1);
        return V_DROP;
      end
      if (state[c] == DISCARDING) begin
        count(C_DISC_BURSTS, 1);
        return V_DISCARD;
      end
      if (poisoned[c]) begin
        rec.hit_poison = 1;
        poisoned[c] = 0;
      end
      // a continuation on a channel that owes a terminator writes it first, or is refused behind the backlog
      if (owed[c] && !rec.yielded) begin
        if (backlog_refuses(rec)) begin
          rec.backlog_refused = 1;
          backlog_refusals++;
        end else if (rec.may_refuse) begin
          rec.either = 1;
        end else begin
          push_segment(terminator(rec.chan), rec, 0, 0, rec.open_cycle);
          add_slots(rec.open_cycle, 1);
          take(c, rec.open_cycle);
        end
      end
      return V_ADMIT;
    endfunction

    // The burst's close: a dropped burst ends the discarding at EOP, an admitted one writes its segments.
    function void close_step(burst_rec rec, bit admit);
      bit empty_end;
      now = rec.t_close;
      admit = admit && !rec.yielded;
      // The opening group takes one terminator slot when either case needs one, so an empty burst closed with EOP
      // in that group also takes the terminator of rule 12 of the other case, written not valid.
      empty_end = rec.close_cycle == rec.open_cycle && rec.words.size() == 0 && is_eop(rec.code);
      if (rec.other_end && empty_end && !rec.ahead_slot && !(rec.verdict == V_ADMIT && admit && started[rec.chan]))
        add_slots(rec.open_cycle, 1);
      if (rec.shadow && (rec.verdict != V_ADMIT || !admit))
        void_segments(rec, rec.open_cycle + 1);
      case (rec.verdict)
        V_ADMIT:
          finish_step(rec, admit);
        V_DISCARD: begin
          if (is_eop(rec.code))
            state[rec.chan] = IDLE;
          drop_crc(rec);
        end
        V_DROP:
          drop_crc(rec);
        default:
          ;
      endcase
    endfunction

    // Rule 6 onwards, for an admitted or refused burst
    function void finish_step(burst_rec rec, bit admit);
      int c;
      int words;
      int segments;
      bit eop;
      bit oversize;
      bit burst_error;
      bit segment_eop;
      longint at;
      seg_t seg;

      c = rec.chan;
      now = rec.t_close;
      eop = is_eop(rec.code);
      oversize = rec.extra > 0;
      if (admit)
        take_at[rec.open_cycle] = 1;
      if (rec.phase != 0) begin
        if (admit)
          admitted_in_phase[rec.phase] = admitted_in_phase.exists(rec.phase) ? admitted_in_phase[rec.phase] + 1 : 1;
        else
          refused_in_phase[rec.phase] = refused_in_phase.exists(rec.phase) ? refused_in_phase[rec.phase] + 1 : 1;
      end

      if (!admit) begin
        count(C_OVERFLOW, 1);
        // the packet's terminator is owed, and the drain writes it (M-4: never a second one)
        if ((started[c] || (rec.either && !rec.terminator_seen)) && !owed[c])
          owe(c, rec.open_cycle);
        started[c] = 0;
        sop_pending[c] = 0;
        state[c] = eop ? IDLE : DISCARDING;
        drop_crc(rec);
        return;
      end

      if (oversize) begin
        count(C_OVERSIZE, 1);
        count(C_DISC_WORDS, rec.extra);
      end
      burst_error = rec.crc_bad || oversize || rec.hit_poison;
      if (burst_error || (eop && rec.code == 4'b0001))
        errored[c] = 1;
      if (rec.crc_bad)
        count(C_STAT + STAT_CRC * CHANNELS + c, 1);
      for (longint d = rec.open_cycle + 1; d < rec.close_cycle; d++)
        reserve_at[d] = 1;

      words = rec.words.size();
      if (words == 0) begin
        if (eop) begin
          if (started[c]) begin
            advance_to(rec.close_cycle);
            push_segment(terminator(rec.chan), rec, 0, 0, rec.close_cycle);
            add_slots(rec.close_cycle, 1);
            count(C_PROTOCOL, 1);
          end
          sop_pending[c] = 0;
          state[c] = IDLE;
        end
        return;
      end

      segments = (words + 1) / 2;
      segment_eop = eop && !oversize;
      for (int index = 0; index < segments; index++) begin
        bit last;
        last = index == segments - 1;
        seg = '0;
        seg.chan = rec.chan;
        seg.sop = sop_pending[c] && index == 0;
        seg.data[63:0] = rec.words[2 * index];
        if (2 * index + 1 < words)
          seg.data[127:64] = rec.words[2 * index + 1];
        else
          seg.half = 1;
        if (last) begin
          seg.empty = seg.half ? 8 : 0;
          if (segment_eop)
            seg.empty = seg.empty + 4'(8 - valid_bytes(rec.code));
          seg.eop = segment_eop;
          seg.err = burst_error || (segment_eop && errored[c]);
        end
        count(C_STAT + STAT_BYTES * CHANNELS + c, 16 - seg.empty);
        at = segment_cycle(rec, index);
        advance_to(at);
        push_segment(seg, rec, index == 0, last, at);
        add_slots(at, 1);
        if (at == rec.open_cycle && rec.close_cycle > rec.open_cycle)
          stay_at[at] = stay_at.exists(at) ? stay_at[at] + 1 : 1;
      end
      started[c] = 1;
      sop_pending[c] = 0;
      if (segment_eop)
        count(C_STAT + STAT_PACKETS * CHANNELS + c, 1);
      if (eop) begin
        if (oversize) begin
          advance_to(rec.close_cycle);
          push_segment(terminator(rec.chan), rec, 0, 0, rec.close_cycle);
          add_slots(rec.close_cycle, 1);
        end
        state[c] = IDLE;
      end
    endfunction

    // Whether the actual segment is the first one that rec would write if admitted
    function bit first_matches(burst_rec rec, seg_t actual);
      if (rec.words.size() == 0)
        return 0;
      if (actual.chan != rec.chan || actual.sop != sop_pending[rec.chan] || actual.data[63:0] != rec.words[0])
        return 0;
      return rec.words.size() < 2 || actual.data[127:64] == rec.words[1];
    endfunction

    // The next expected segment, given the actual one for admission choices. Returns 0 when nothing can match.
    function bit next_expected(seg_t actual, output expect_t item);
      bit admit;
      burst_rec rec;
      forever begin
        if (exp.size() > 0) begin
          item = exp.pop_front();
          return 1;
        end
        if (pending != null && pending.either && !pending.terminator_seen) begin
          // An admitted burst writes the terminator ahead of itself, and a refused one owes it, which the drain
          // writes in the same place when the link is quiet, so the segment after it decides.
          if (is_terminator(actual) && actual.chan == pending.chan) begin
            pending.terminator_seen = 1;
            if (owed[pending.chan])
              take(pending.chan, pending.open_cycle);
            push_segment(terminator(pending.chan), pending, 0, 0, pending.open_cycle);
            add_slots(pending.open_cycle, 1);
            continue;
          end
        end
        if (pending != null) begin
          admit = !pending.backlog_refused && !pending.yielded && (!pending.may_refuse || first_matches(pending, actual));
          if (admit && pending.phase != 0 && pending.phase == refused_phase)
            fail($sformatf("burst of channel %0d admitted after a refusal with no read in between", pending.chan));
          // a refusal behind the write backlog or in favour of the drain says nothing of room
          if (!admit && !pending.backlog_refused && !pending.yielded)
            refused_phase = pending.phase;
          close_step(pending, admit);
          pending = null;
          continue;
        end
        if (recs.size() == 0) begin
          if (mode != 1 && cur_broken == null && cycle_done < cycle) begin
            advance_to(cycle);
            continue;
          end
          // A terminator drained while the link was quiet can reach egress after the next burst has opened, once
          // bursts held for a ruling on room are settled, so the cycles before that burst are stepped now.
          if (mode == 1 && cur != null && cur_broken == null && cycle_done < cur.open_cycle) begin
            advance_to(cur.open_cycle);
            continue;
          end
          return 0;
        end
        rec = recs.pop_front();
        if (rec.poison) begin
          apply_poison();
        end else if (rec.broken) begin
          broken_step(rec);
        end else begin
          rec.verdict = open_step(rec);
          if (rec.verdict == V_ADMIT)
            pending = rec;
          else
            close_step(rec, 0);
        end
      end
    endfunction

    // Settle every burst that egress has not shown: a burst that may be refused is taken as refused.
    function void settle();
      burst_rec rec;
      if (pending != null) begin
        close_step(pending, !pending.may_refuse && !pending.backlog_refused);
        pending = null;
      end
      while (recs.size() > 0) begin
        rec = recs.pop_front();
        if (rec.poison) begin
          apply_poison();
        end else if (rec.broken) begin
          broken_step(rec);
        end else begin
          rec.verdict = open_step(rec);
          close_step(rec, !rec.may_refuse && !rec.backlog_refused);
        end
      end
      if (mode != 1 && cur_broken == null)
        advance_to(cycle);
    endfunction
  endclass

  // The link: a word queue filled with legal Interlaken traffic, with errors injected on request.
  // Queue entries with kind 2 are cycles with rx_valid low.
  typedef struct {
    int          kind;
    logic [63:0] word;
  } link_item_t;

  class link_gen;
    link_item_t  queue[$];
    int          queued_words;
    logic [23:0] crc;
    logic [3:0]  pending_code;
    int          since_burst;

    // packets in progress
    int          left[CHANNELS];
    int          last_bytes[CHANNELS];
    bit          active[CHANNELS];
    int          open_count;

    // traffic shape
    logic [7:0]  channels[$];
    int          max_open;
    int          fixed_burst;
    int          packet_min;
    int          packet_max;
    int          short_pct;
    bit          stopping;

    // error injection, in percent of control words or bursts
    int          crc_flip_pct;
    int          data_flip_pct;
    int          chan_flip_pct;
    int          type_flip_pct;
    int          no_sop_pct;
    int          resop_pct;
    int          oversize_pct;
    int          empty_pct;
    int          stray_pct;
    int          err_eop_pct;
    int          odd_code_pct;

    int          bursts_sent;
    int          errors_injected;

    function new();
      restart();
      for (int c = 0; c < CHANNELS; c++) begin
        left[c] = 0;
        active[c] = 0;
        last_bytes[c] = 8;
      end
      open_count = 0;
      max_open = 4;
      fixed_burst = 0;
      packet_min = 1;
      packet_max = 190;
      short_pct = 30;
      stopping = 0;
      crc_flip_pct = 0;
      data_flip_pct = 0;
      chan_flip_pct = 0;
      type_flip_pct = 0;
      no_sop_pct = 0;
      resop_pct = 0;
      oversize_pct = 0;
      empty_pct = 0;
      stray_pct = 0;
      err_eop_pct = 0;
      odd_code_pct = 0;
      bursts_sent = 0;
      errors_injected = 0;
    endfunction

    // A fresh link after a reset of the receiver: the queue and the CRC start again.
    function void restart();
      queue.delete();
      queued_words = 0;
      crc = CRC_INIT;
      pending_code = 0;
      since_burst = 8;
    endfunction

    function void forget_packets();
      for (int c = 0; c < CHANNELS; c++) begin
        left[c] = 0;
        active[c] = 0;
      end
      open_count = 0;
    endfunction

    function void put(int kind, logic [63:0] word);
      queue.push_back('{kind, word});
      if (kind != 2)
        queued_words++;
    endfunction

    function link_item_t take();
      link_item_t item;
      item = queue.pop_front();
      if (item.kind != 2)
        queued_words--;
      return item;
    endfunction

    // data words of the open burst, with no control word
    function void raw_words(int count);
      repeat (count) begin
        data({$urandom, $urandom});
        since_burst++;
      end
    endfunction

    function void gap(int cycles);
      put(2, 64'(cycles));
    endfunction

    function void data(logic [63:0] word, logic [63:0] flip = 0);
      crc = crc24_update(crc, word);
      put(0, word ^ flip);
    endfunction

    function void control(logic [63:0] word, logic [63:0] flip = 0, logic [23:0] crc_flip = 0);
      word[23:0] = control_crc(crc, word);
      crc = CRC_INIT;
      put(1, word ^ flip ^ {40'h0, crc_flip});
    endfunction

    // one control word with the injected errors that the shape asks for
    function void control_with_errors(logic [63:0] word);
      logic [63:0] flip;
      logic [23:0] crc_flip;
      flip = 0;
      crc_flip = 0;
      if ($urandom_range(99) < crc_flip_pct) begin
        crc_flip = 24'(1) << $urandom_range(23);
      end else if (word[62] && $urandom_range(99) < chan_flip_pct) begin
        flip[32 + $urandom_range(7)] = 1;
      end else if (word[62] && $urandom_range(99) < type_flip_pct) begin
        flip[62] = 1;
      end
      if (flip != 0 || crc_flip != 0)
        errors_injected++;
      control(word, flip, crc_flip);
    endfunction

    function void idle(bit with_errors = 0);
      logic [63:0] word;
      word = idle_word(pending_code);
      pending_code = 0;
      if (with_errors)
        control_with_errors(word);
      else
        control(word);
      since_burst++;
    endfunction

    function void fill();
      while (since_burst < 8)
        idle();
    endfunction

    function void pad();
      while (queued_words % 8 != 0)
        idle();
    endfunction

    // a burst of length data words on chan; eop_bytes 0 means no EOP at its close
    function void burst(logic [7:0] chan, bit sop, int length, int eop_bytes, bit with_errors = 0,
                        logic [23:0] crc_flip = 0);
      logic [63:0] word;
      int flip_at;
      fill();
      word = burst_word(chan, sop, pending_code);
      if (with_errors)
        control_with_errors(word);
      else
        control(word, 0, crc_flip);
      since_burst = 1;
      flip_at = -1;
      if (with_errors && length > 0 && $urandom_range(99) < data_flip_pct) begin
        flip_at = $urandom_range(length - 1);
        errors_injected++;
      end
      for (int index = 0; index < length; index++) begin
        word = {$urandom, $urandom};
        if (index == length - 1 && eop_bytes > 0 && eop_bytes < 8)
          word = word & ~((64'h1 << (64 - 8 * eop_bytes)) - 1);
        data(word, index == flip_at ? 64'h1 << $urandom_range(63) : 64'h0);
        since_burst++;
      end
      pending_code = eop_bytes > 0 ? eop_code(eop_bytes) : 4'b0000;
      // EOP with error (0001), or a code from 0010 to 0111 that means no EOP
      if (err_eop_pct > 0 && eop_bytes > 0 && $urandom_range(99) < err_eop_pct)
        pending_code = 4'b0001;
      else if (odd_code_pct > 0 && eop_bytes == 0 && $urandom_range(99) < odd_code_pct)
        pending_code = 4'($urandom_range(7, 2));
      bursts_sent++;
    endfunction

    function int pick_packet_words();
      int roll;
      roll = $urandom_range(99);
      if (roll < short_pct)
        return $urandom_range(7, 1);
      if (roll < short_pct + 30)
        return $urandom_range(40, 8);
      return $urandom_range(packet_max, packet_min > 41 ? packet_min : 41);
    endfunction

    // the next burst of the traffic shape
    function void next_burst();
      logic [7:0] chan;
      int length;
      int bytes;
      bit sop;
      bit with_errors;
      int tries;

      with_errors = crc_flip_pct + data_flip_pct + chan_flip_pct + type_flip_pct > 0;

      // stray data words between bursts
      if ($urandom_range(99) < stray_pct) begin
        idle(with_errors);
        repeat ($urandom_range(3, 1)) begin
          data({$urandom, $urandom});
          since_burst++;
        end
        idle();
        return;
      end

      // choose a channel: continue a packet, or open one
      tries = 0;
      do begin
        chan = channels[$urandom_range(channels.size() - 1)];
        tries++;
      end while (!active[chan] && open_count >= max_open && tries < 64);
      if (!active[chan] && open_count >= max_open) begin
        for (int c = 0; c < CHANNELS; c++)
          if (active[c])
            chan = 8'(c);
      end

      sop = 0;
      if (!active[chan]) begin
        active[chan] = 1;
        open_count++;
        left[chan] = pick_packet_words();
        if (fixed_burst > 0)
          left[chan] = fixed_burst * $urandom_range(4, 1);
        last_bytes[chan] = $urandom_range(8, 1);
        sop = $urandom_range(99) >= no_sop_pct;
      end else if ($urandom_range(99) < resop_pct) begin
        sop = 1;
      end

      length = left[chan] > BURST_MAX_WORDS ? BURST_MAX_WORDS : left[chan];
      if (fixed_burst > 0)
        length = fixed_burst;
      else if (left[chan] > BURST_MAX_WORDS && $urandom_range(99) < 25)
        length = 8 * $urandom_range(3, 1);
      if ($urandom_range(99) < oversize_pct)
        length = $urandom_range(45, 33);
      if ($urandom_range(99) < empty_pct)
        length = 0;
      left[chan] -= length > left[chan] ? left[chan] : length;

      bytes = 0;
      if (left[chan] == 0) begin
        bytes = last_bytes[chan];
        active[chan] = 0;
        open_count--;
      end
      burst(chan, sop, length, bytes, with_errors);
    endfunction

    // Finish every open packet, then end with an idle control word on a group boundary.
    function void finish();
      int length;
      for (int c = 0; c < CHANNELS; c++) begin
        while (active[c]) begin
          length = left[c] > BURST_MAX_WORDS ? BURST_MAX_WORDS : left[c];
          left[c] -= length;
          if (left[c] == 0) begin
            active[c] = 0;
            open_count--;
          end
          burst(8'(c), 0, length, left[c] == 0 ? last_bytes[c] : 0);
        end
      end
      idle();
      pad();
    endfunction

    // Close the open burst and pad, leaving packets open.
    function void pause();
      idle();
      pad();
    endfunction

    function void ensure(int words);
      while (!stopping && queued_words < words)
        next_burst();
    endfunction
  endclass

endpackage
