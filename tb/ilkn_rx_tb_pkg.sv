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
    int      group_first;
    int      group_last;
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

  class burst_rec;
    bit          poison;
    logic [7:0]  chan;
    bit          sop;
    logic [3:0]  code;
    bit          crc_bad;
    logic [63:0] words[$];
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
  endclass

  // The block as the link sees it. Admission (rule 6) is the only choice that depends on timing: with lazy set,
  // bursts wait in recs and the egress matcher decides admission from what egress shows.
  class rx_model;
    logic [23:0] crc;
    int          mode;
    burst_rec    cur;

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

    int          group_pending[int];
    int          admitted_in_phase[int];
    int          refused_in_phase[int];
    int          refused_phase;

    function new();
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

    function void flush_channels();
      for (int c = 0; c < CHANNELS; c++) begin
        state[c] = IDLE;
        started[c] = 0;
        errored[c] = 0;
        poisoned[c] = 0;
        sop_pending[c] = 0;
      end
    endfunction

    // A flush by rst_core_n at time t. Closes that reached the pins after since may or may not have been counted.
    // Expected segments are left to the egress monitor, which clears them at the same edge.
    function void core_flush(realtime t, realtime since);
      now = t;
      flush_channels();
      recs.delete();
      if (mode == 1)
        cur.verdict = V_FLUSHED;
      pending = null;
      foreach (recent[index]) begin
        if (recent[index].t > since) begin
          lo[recent[index].id] -= recent[index].delta;
          hist[recent[index].id].push_back('{t, lo[recent[index].id], hi[recent[index].id]});
        end
      end
      recent.delete();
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
      burst_rec marker;
      now = t;
      if (!ctrl) begin
        crc = crc24_update(crc, word);
        if (mode == 1) begin
          cur.group_last = group;
          if (cur.words.size() < BURST_MAX_WORDS)
            cur.words.push_back(word);
          else
            cur.extra++;
        end else begin
          count(C_DISC_WORDS, 1);
        end
        return;
      end

      good = control_crc(crc, word) == word[23:0];
      crc = CRC_INIT;
      if (mode == 1) begin
        cur.code = word[60:57];
        cur.crc_bad = !good;
        cur.t_close = t;
        submit(cur);
      end
      cur = null;
      if (!good) begin
        count(C_CRC, 1);
        marker = new;
        marker.poison = 1;
        submit(marker);
        mode = 2;
      end else if (word[62]) begin
        mode = 1;
        cur = new;
        cur.chan = word[39:32];
        cur.sop = word[61];
        cur.t_open = t;
        cur.may_refuse = may_refuse_next;
        cur.phase = phase_next;
        cur.group_first = group;
        cur.group_last = group;
        if (!lazy)
          cur.verdict = open_step(cur);
      end else begin
        mode = 0;
      end
    endfunction

    function void submit(burst_rec rec);
      int segments;
      if (!rec.poison) begin
        last_close = rec.t_close;
        segments = (rec.words.size() + 1) / 2;
        backlog -= (rec.t_close - backlog_time);
        if (backlog < 0)
          backlog = 0;
        backlog_time = rec.t_close;
        rec.measure = measure_enable && !lazy && backlog <= 1.0;
        backlog += segments / 4.0;
        if (segments > 0)
          for (int group = rec.group_first; group <= rec.group_last; group++)
            group_pending[group] = group_pending.exists(group) ? group_pending[group] + 1 : 1;
      end
      if (lazy)
        recs.push_back(rec);
      else if (rec.poison)
        apply_poison();
      else
        close_step(rec, 1);
    endfunction

    // back end: the packet rules
    function void apply_poison();
      for (int c = 0; c < CHANNELS; c++)
        poisoned[c] = 1;
    endfunction

    function void push_segment(seg_t seg, burst_rec rec, bit first, bit last);
      expect_t item;
      item.seg = seg;
      item.t_close = rec.t_close > 0 ? rec.t_close : rec.t_open;
      item.first = first;
      item.last = last;
      item.measure = rec.measure;
      item.group_first = last ? rec.group_first : 0;
      item.group_last = last ? rec.group_last : -1;
      exp.push_back(item);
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

    // Rules 1 to 5, at the burst's opening word. A terminator of rule 1 can reach egress before the burst closes.
    function verdict_e open_step(burst_rec rec);
      int c;
      c = rec.chan;
      now = rec.t_open;
      if (rec.sop) begin
        if (state[c] != IDLE) begin
          count(C_PROTOCOL, 1);
          if (started[c])
            push_segment(terminator(rec.chan), rec, 0, 0);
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
      return V_ADMIT;
    endfunction

    // The burst's close: a dropped burst ends the discarding at EOP, an admitted one writes its segments.
    function void close_step(burst_rec rec, bit admit);
      now = rec.t_close;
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
      seg_t seg;

      c = rec.chan;
      now = rec.t_close;
      eop = is_eop(rec.code);
      oversize = rec.extra > 0;
      if (rec.phase != 0) begin
        if (admit)
          admitted_in_phase[rec.phase] = admitted_in_phase.exists(rec.phase) ? admitted_in_phase[rec.phase] + 1 : 1;
        else
          refused_in_phase[rec.phase] = refused_in_phase.exists(rec.phase) ? refused_in_phase[rec.phase] + 1 : 1;
      end

      if (!admit) begin
        count(C_OVERFLOW, 1);
        if (started[c]) begin
          push_segment(terminator(rec.chan), rec, 0, 0);
          started[c] = 0;
        end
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

      words = rec.words.size();
      if (words == 0) begin
        if (eop) begin
          if (started[c]) begin
            push_segment(terminator(rec.chan), rec, 0, 0);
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
        push_segment(seg, rec, index == 0, last);
      end
      started[c] = 1;
      sop_pending[c] = 0;
      if (segment_eop)
        count(C_STAT + STAT_PACKETS * CHANNELS + c, 1);
      if (eop) begin
        if (oversize)
          push_segment(terminator(rec.chan), rec, 0, 0);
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
        if (pending != null) begin
          admit = !pending.may_refuse || first_matches(pending, actual);
          if (admit && pending.phase != 0 && pending.phase == refused_phase)
            fail($sformatf("burst of channel %0d admitted after a refusal with no read in between", pending.chan));
          if (!admit)
            refused_phase = pending.phase;
          close_step(pending, admit);
          pending = null;
          continue;
        end
        if (recs.size() == 0)
          return 0;
        rec = recs.pop_front();
        if (rec.poison) begin
          apply_poison();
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
        close_step(pending, !pending.may_refuse);
        pending = null;
      end
      while (recs.size() > 0) begin
        rec = recs.pop_front();
        if (rec.poison) begin
          apply_poison();
        end else begin
          rec.verdict = open_step(rec);
          close_step(rec, !rec.may_refuse);
        end
      end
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
