// Self-checking top-level testbench of ilkn_rx
`timescale 1ns/1ps

module ilkn_rx_tb;
  import ilkn_rx_tb_pkg::*;

  // registers
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_SCRATCH = 12'h004;
  localparam logic [11:0] A_HW_THRESHOLD = 12'h008;
  localparam logic [11:0] A_FIFO_LEVEL = 12'h00C;
  localparam logic [11:0] A_OVERFLOW_DROPS = 12'h010;
  localparam logic [11:0] A_STAT_SELECT = 12'h030;
  localparam logic [11:0] A_STAT_LOW = 12'h034;
  localparam logic [11:0] A_STAT_HIGH = 12'h038;
  localparam logic [31:0] ID_VALUE = 32'h494C_5258;
  localparam int HW_THRESHOLD_RESET = 48;

  localparam int FIFO_ENTRIES = 64;
  localparam int CREDITS = 16;

  // free segments that admit a burst with no terminator waiting: BurstMax and two more
  localparam int ADMIT_ROOM = 18;
  localparam real CORE_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 4.0;
  localparam real RESET_HOLD = 40.0;

  // counter update allowance for register checks, from the close at the pins
  localparam real COUNTER_SLACK = 32.0;

  // ports
  logic         clk_rx;
  logic         clk_core;
  logic         pclk;
  logic         scan_clk;
  logic         rst_rx_n;
  logic         rst_core_n;
  logic         rst_apb_n;
  logic         rx_valid;
  logic [511:0] rx_data;
  logic [7:0]   rx_ctrl;
  logic         eg_valid;
  logic [511:0] eg_data;
  logic [3:0]   eg_seg_valid;
  logic [3:0]   eg_seg_sop;
  logic [3:0]   eg_seg_eop;
  logic [3:0]   eg_seg_err;
  logic [15:0]  eg_seg_empty;
  logic [31:0]  eg_seg_chan;
  logic         eg_credit;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         fc_high_water;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ilkn_rx dut (
    .clk_rx        (clk_rx),
    .clk_core      (clk_core),
    .pclk          (pclk),
    .scan_clk      (scan_clk),
    .rst_rx_n      (rst_rx_n),
    .rst_core_n    (rst_core_n),
    .rst_apb_n     (rst_apb_n),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_ctrl       (rx_ctrl),
    .eg_valid      (eg_valid),
    .eg_data       (eg_data),
    .eg_seg_valid  (eg_seg_valid),
    .eg_seg_sop    (eg_seg_sop),
    .eg_seg_eop    (eg_seg_eop),
    .eg_seg_err    (eg_seg_err),
    .eg_seg_empty  (eg_seg_empty),
    .eg_seg_chan   (eg_seg_chan),
    .eg_credit     (eg_credit),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .fc_high_water (fc_high_water),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string   test = "workload";
  int      seed = 1;
  real     rx_period = 0.9412;
  real     core_phase = 0.0;
  real     pclk_phase = 0.0;
  realtime watchdog_ns = 60000.0;
  realtime watchdog_start = 0.0;

  rx_model model = new;
  link_gen link = new;

  // clocks
  initial begin
    clk_rx = 0;
    clk_core = 0;
    pclk = 0;
    scan_clk = 0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", rx_period));
    void'($value$plusargs("error_limit=%d", error_limit));
    commit_trace = $test$plusargs("commit_trace");
    model.period = rx_period;
    model.room_known = 1;
    model.trace = $test$plusargs("model_trace");
    void'($urandom(seed));
    core_phase = $urandom_range(999) / 1000.0;
    pclk_phase = $urandom_range(3999) / 1000.0;
    fork
      begin : rx_clock
        realtime next_edge;
        next_edge = 0.25;
        forever begin
          #(next_edge - $realtime);
          clk_rx = 1;
          next_edge = next_edge + rx_period / 2.0;
          #(next_edge - $realtime);
          clk_rx = 0;
          next_edge = next_edge + rx_period / 2.0;
        end
      end
      begin : core_clock
        #(core_phase + 0.1);
        forever begin
          clk_core = 1;
          #(CORE_PERIOD / 2.0);
          clk_core = 0;
          #(CORE_PERIOD / 2.0);
        end
      end
      begin : apb_clock
        #(pclk_phase + 0.1);
        forever begin
          pclk = 1;
          #(PCLK_PERIOD / 2.0);
          pclk = 0;
          #(PCLK_PERIOD / 2.0);
        end
      end
    join_none
  end

  // Outputs as they stood at each clock edge. Processes that wait on these events read them, because a process
  // resumed by the edge itself may see values that the edge has already updated.
  logic        fc_seen = 0;
  logic        pready_seen = 0;
  logic        pslverr_seen = 0;
  logic [31:0] prdata_seen = 0;
  event        rx_seen;
  event        pclk_seen;

  always @(posedge clk_rx) begin
    fc_seen = fc_high_water;
    -> rx_seen;
  end

  int          apb_reset_edges = 0;

  always @(posedge pclk) begin
    apb_reset_edges = rst_apb_n === 1'b1 ? 0 : apb_reset_edges + 1;
    pready_seen = apb_pready;
    pslverr_seen = apb_pslverr;
    prdata_seen = apb_prdata;
    -> pclk_seen;
  end

  task automatic rx_cycles(int count);
    repeat (count) @(rx_seen);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(pclk_seen);
  endtask

  // Wait a random part of the current cycle, so that resets fall and rise at many phases.
  task automatic random_phase(real period);
    #((0.1 + 0.8 * ($urandom_range(1000) / 1000.0)) * period);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // link driver

  bit          link_run = 0;
  bit          link_window = 0;
  bit          link_garbage = 0;
  bit          link_blocked = 1;
  int          link_holdoff = 0;
  int          link_valid_pct = 72;
  int          gap_left = 0;
  bit          sent_valid = 0;
  logic [511:0] sent_data = '0;
  logic [7:0]  sent_ctrl = '0;
  int          group_count = 0;
  int          window_groups[$];
  int          link_reset_edges = 0;

  function automatic bit link_quiet();
    return link.queue.size() == 0 && !sent_valid && gap_left == 0;
  endfunction

  // the next group of the link, or a cycle with rx_valid low
  task automatic next_group(output bit valid);
    link_item_t item;
    valid = 0;
    if (link_blocked)
      return;
    if (link_holdoff > 0) begin
      link_holdoff--;
      return;
    end
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    if (link.queue.size() > 0 && link.queue[0].kind == 2) begin
      item = link.take();
      gap_left = int'(item.word) - 1;
      return;
    end
    if (!link_window && $urandom_range(99) >= link_valid_pct)
      return;
    if (link_run)
      link.ensure(8);
    if (link.queued_words < 8)
      return;
    for (int word = 0; word < 8; word++) begin
      item = link.take();
      sent_data[64 * word +: 64] = item.word;
      sent_ctrl[word] = item.kind == 1;
    end
    valid = 1;
    if (link_window)
      window_groups.push_back(group_count);
  endtask

  // Inputs change 100 ps after the edge, as the input delay allows, so that no clock gate in the design can see
  // them at the edge that they follow.
  initial begin : link_driver
    bit valid;
    rx_valid = 0;
    rx_data = '0;
    rx_ctrl = '0;
    forever begin
      @(posedge clk_rx);
      link_reset_edges = rst_rx_n === 1'b1 ? 0 : link_reset_edges + 1;

      // The first edge after rst_rx_n falls still takes the group driven before it. The receiver is in reset from
      // the second edge, and the model resets there.
      if (link_reset_edges <= 1)
        model.tick($realtime);
      if (sent_valid && link_reset_edges <= 1) begin
        for (int word = 0; word < 8; word++)
          model.push_word(sent_ctrl[word], sent_data[64 * word +: 64], $realtime, group_count);
        group_count++;
      end
      sent_valid = 0;
      if (link_reset_edges == 2)
        rx_reset_point();

      if (link_garbage) begin
        #0.1;
        rx_valid = 1'($urandom_range(1));
        rx_data = {16{$urandom}};
        rx_ctrl = 8'($urandom);
        continue;
      end
      next_group(valid);
      sent_valid = valid;
      #0.1;
      rx_valid = valid;
      if (valid) begin
        rx_data = sent_data;
        rx_ctrl = sent_ctrl;
      end
    end
  end

  // Stop generating, finish every packet and wait until the last group is taken.
  task automatic stop_traffic();
    link.stopping = 1;
    link.finish();
    wait_link_quiet();
    link_run = 0;
    link.stopping = 0;
  endtask

  task automatic wait_link_quiet();
    int cycles;
    cycles = 0;
    while (!link_quiet()) begin
      @(posedge clk_rx);
      cycles++;
      if (cycles > 20000) begin
        fail("link never empties its queue");
        finish_bench();
      end
    end
    @(posedge clk_rx);
  endtask

  task automatic start_traffic(int valid_pct);
    link_valid_pct = valid_pct;
    link.stopping = 0;
    link_run = 1;
  endtask

  // count channels spread from first_chan to 255, so that both halves of the context and statistics tables
  // take traffic
  function automatic void traffic_shape(int first_chan, int count, int max_open);
    link.channels.delete();
    for (int index = 0; index < count; index++)
      link.channels.push_back(8'(first_chan + index * ((256 - first_chan) / count)));
    link.max_open = max_open;
  endfunction

  task automatic check_traffic_stats(int count, string where);
    for (int index = 0; index < count && index < link.channels.size(); index++)
      check_channel_stats(link.channels[index], where);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // egress monitor and scoreboard

  typedef enum int {CREDIT_FREE, CREDIT_WITHHOLD, CREDIT_RANDOM, CREDIT_PULSES} credit_mode_e;

  credit_mode_e credit_mode = CREDIT_FREE;
  int      credit_pct = 70;
  int      credit_pulses = 0;
  int      credits = CREDITS;
  bit      core_checks = 0;
  int      core_reset_edges = 0;
  realtime core_fall = 0;
  bit      in_packet[CHANNELS];
  bit      owed_terminator[CHANNELS];
  int      last_slot = 0;
  logic [3:0] sop_slots[CHANNELS];
  logic [3:0] eop_slots[CHANNELS];
  expect_t prefix[$];
  bit      prefix_alive = 0;
  longint  beats = 0;
  longint  segments_checked = 0;
  longint  registers_checked = 0;
  realtime last_beat = 0;
  bit      scoreboard = 1;

  // packets ended and terminators shown at egress, by channel
  int      shown_packets[CHANNELS];
  int      shown_terminators[CHANNELS];

  bit      latency_enable = 1;
  int      latency_max = 0;
  int      latency_count = 0;
  bit      rate_enable = 0;
  bit      rate_waiting = 0;
  longint  rate_cycles = 0;
  longint  rate_beats = 0;

  function automatic void pair_check(seg_t seg);
    if (seg.sop && in_packet[seg.chan])
      fail($sformatf("SOP on channel %0d while its packet is open at egress", seg.chan));
    if (!seg.sop && !in_packet[seg.chan])
      fail($sformatf("segment without SOP on channel %0d, which has no open packet at egress", seg.chan));
    if (seg.eop)
      in_packet[seg.chan] = 0;
    else
      in_packet[seg.chan] = 1;
  endfunction

  function automatic void freeze_terminators();
    for (int c = 0; c < CHANNELS; c++)
      owed_terminator[c] = in_packet[c];
  endfunction

  // A commit reaches egress no sooner than one clk_rx and three clk_core cycles after the commit edge. While credits
  // are free, an idle reader shows it within one clk_rx and four clk_core cycles (4.94 ns): the pointer word moves
  // at the next clk_rx edge, waits up to a full clk_core period for the first synchronizer stage (a full one when
  // the edges coincide), and the second stage, the capture with its read and the egress registers take three more
  // edges. We hold to this rather than the 7 ns of the interface, which leaves room for a first stage that resolves
  // late, because a simulated flop never does. A busy reader shows it one clk_core cycle after the beat before.
  // Either way the reader takes one entry a cycle, and those that hold no valid slot pass unseen, one cycle each.
  // Those are the entries after the one with the last segment shown in an earlier beat, and that entry once more
  // if it was sent before its last slots were committed.
  int      commit_checked = 0;
  int      commit_exact = 0;
  int      commit_unknown = 0;
  int      commit_cycle_max = 0;
  bit      commit_trace = 0;
  realtime credit_free_since = 0;
  realtime beat_launch = -100.0;
  realtime previous_launch = -100.0;
  longint  shown_before_beat = -1;

  function automatic longint unseen_entries(longint shown, longint slot);
    if (shown < 0)
      return slot / 4;
    if (shown / 4 == slot / 4)
      return 0;
    return slot / 4 - shown / 4 - (shown % 4 == 3 ? 1 : 0);
  endfunction

  // what egress showed around a burst's first segment
  typedef struct {
    expect_t item;
    realtime appear;
    realtime previous;
    longint  shown;
    bit      free;
  } commit_seen_t;

  // In the overflow run the model rules on a burst only when egress shows it, so its commit cycle is known a few
  // clk_rx cycles after the segment, and the check waits for it. So does a close in a cycle whose burst control
  // word has a bad CRC, until that word's burst closes.
  commit_seen_t commit_later[$];

  function automatic void check_commit(expect_t item, realtime appear);
    commit_seen_t seen;
    seen.item = item;
    seen.appear = appear;
    seen.previous = previous_launch;
    seen.shown = shown_before_beat;
    seen.free = credit_mode == CREDIT_FREE && latency_enable;
    if (!model.commit_at.exists(item.seq))
      commit_later.push_back(seen);
    else
      judge_commit(seen);
  endfunction

  function automatic void settle_commit_checks();
    while (commit_later.size() > 0 && model.commit_at.exists(commit_later[0].item.seq))
      judge_commit(commit_later.pop_front());
  endfunction

  function automatic void judge_commit(commit_seen_t seen);
    expect_t item;
    longint landing;
    longint close;
    longint unseen;
    realtime commit_time;
    realtime delay;
    realtime allowed;
    item = seen.item;
    if (!model.commit_at.exists(item.seq)) begin
      commit_unknown++;
      if (item.measure)
        fail($sformatf("commit cycle of the burst of channel %0d closed at %0.3f ns is not known", item.seg.chan,
                       item.t_close));
      return;
    end
    landing = model.commit_at[item.seq];
    close = model.commit_close[item.seq];
    model.commit_at.delete(item.seq);
    model.commit_close.delete(item.seq);
    if (landing < 0) begin
      commit_unknown++;
      if (item.measure)
        fail($sformatf("commit cycle of the burst of channel %0d closed at %0.3f ns is not known", item.seg.chan,
                       item.t_close));
      return;
    end
    commit_time = item.t_close + (landing - close) * rx_period;
    delay = seen.appear - commit_time;
    commit_checked++;
    if (commit_trace)
      $display("COMMIT %0.3f chan %0d cycle %0d delay %0.3f measure %0d", item.t_close, item.seg.chan,
               landing - close, delay, item.measure);
    if (landing - close > commit_cycle_max)
      commit_cycle_max = int'(landing - close);
    if (delay < rx_period + 3.0 * CORE_PERIOD - 0.05) begin
      fail($sformatf("burst of channel %0d closed at %0.3f ns reached egress %0.3f ns after its commit in cycle %0d, too early",
                     item.seg.chan, item.t_close, delay, landing - close));
    end else if (seen.free && credit_free_since < commit_time) begin
      unseen = unseen_entries(seen.shown, item.slot);
      allowed = rx_period + 4.0 * CORE_PERIOD;
      if (seen.previous + CORE_PERIOD - commit_time > allowed)
        allowed = seen.previous + CORE_PERIOD - commit_time;
      allowed += unseen * CORE_PERIOD;
      commit_exact++;
      if (commit_trace)
        $display("COMMITX %0.3f slack %0.3f unseen %0d", item.t_close, allowed - delay, unseen);
      // edges fall on the 1 ps grid of the timescale, the commit edge is computed from the ideal period
      if (delay > allowed + 0.002)
        fail($sformatf("burst of channel %0d closed at %0.3f ns reached egress %0.3f ns after its commit in cycle %0d, too late (%0.3f ns allowed)",
                       item.seg.chan, item.t_close, delay, landing - close, allowed));
    end
  endfunction

  // Commit latency runs from the edge that takes the closing control word to the beat with the burst's first
  // segment, less 7 ns for the reader.
  function automatic void delivered(expect_t item, realtime appear);
    int latency;
    if (item.last)
      for (int group = item.group_first; group <= item.group_last; group++)
        if (model.group_pending.exists(group))
          model.group_pending[group]--;
    if (item.first)
      check_commit(item, appear);
    if (item.first && item.measure && latency_enable) begin
      latency = int'($ceil((appear - item.t_close - 7.0) / rx_period));
      if (latency < 0)
        latency = 0;
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > 8)
        fail($sformatf("commit latency %0d clk_rx cycles for a burst closed at %0.3f ns (at most 8)", latency,
                       item.t_close));
    end
  endfunction

  function automatic void take_segment(seg_t actual, realtime appear, int index);
    expect_t item;

    // after a flush by rst_rx_n: what was committed before it, then terminators of the packets left open
    if (prefix_alive) begin
      if (prefix.size() > 0 && seg_equal(prefix[0].seg, actual)) begin
        void'(prefix.pop_front());
        pair_check(actual);
        return;
      end
      prefix_alive = 0;
      prefix.delete();
      freeze_terminators();
    end
    if (owed_terminator[actual.chan] && is_terminator(actual)) begin
      owed_terminator[actual.chan] = 0;
      pair_check(actual);
      return;
    end

    if (!model.next_expected(actual, item)) begin
      fail($sformatf("unexpected segment: %s", seg_text(actual)));
    end else if (!seg_equal(item.seg, actual)) begin
      fail($sformatf("segment mismatch\n    expected %s\n    seen     %s", seg_text(item.seg), seg_text(actual)));
    end else begin
      segments_checked++;
      if (item.slot % 4 != index)
        fail($sformatf("segment in slot %0d, expected in slot %0d (FIFO slot %0d): %s", index, item.slot % 4,
                       item.slot, seg_text(actual)));
      delivered(item, appear);
      model.shown_slot = item.slot;
    end
    pair_check(actual);
  endfunction

  function automatic seg_t slot(int index);
    seg_t seg;
    seg.chan = eg_seg_chan[8 * index +: 8];
    seg.sop = eg_seg_sop[index];
    seg.eop = eg_seg_eop[index];
    seg.err = eg_seg_err[index];
    seg.empty = eg_seg_empty[4 * index +: 4];
    seg.half = 0;
    seg.data = eg_data[128 * index +: 128];
    return seg;
  endfunction

  // at least two entries of segments that must be visible to the reader by now
  function automatic bit entries_waiting();
    if (model.exp.size() < 8)
      return 0;
    return model.exp[7].t_close + 8.0 * rx_period + 7.0 <= $realtime;
  endfunction

  always @(posedge clk_core) begin : egress_monitor
    seg_t seg;
    bit waiting_now;

    settle_commit_checks();

    // Egress enters reset at the second edge after rst_core_n falls. The beat launched at the first edge is
    // sampled at the second and checked as any other, so beats are forbidden from the third edge.
    core_reset_edges = rst_core_n === 1'b1 ? 0 : core_reset_edges + 1;
    if (core_reset_edges >= 3) begin
      if (core_checks && eg_valid === 1'b1)
        fail("egress beat while rst_core_n is low");
      credits = CREDITS;
      rate_waiting = 0;
    end else begin
      if (core_checks) begin
        if (eg_valid === 1'b1) begin
          beats++;
          last_beat = $realtime;
          previous_launch = beat_launch;
          beat_launch = $realtime - CORE_PERIOD;
          shown_before_beat = model.shown_slot;
          if (credits == 0)
            fail("egress beat without credit");
          if (eg_seg_valid == 0)
            fail("egress beat with no valid segment");
        end
        for (int index = 0; index < 4; index++) begin
          if (!(eg_valid === 1'b1 && eg_seg_valid[index] === 1'b1)) begin
            seg = slot(index);
            if (eg_seg_valid[index] !== 1'b0 || seg.chan != 0 || seg.sop || seg.eop || seg.err || seg.empty != 0
                || seg.data != 0)
              fail($sformatf("slot %0d is not valid but carries %s (valid %b, eg_valid %b)", index, seg_text(seg),
                             eg_seg_valid[index], eg_valid));
          end
        end
        if (eg_valid === 1'b1 && eg_seg_valid[3] === 1'b1)
          model.pass_times.push_back($realtime - CORE_PERIOD);
        if (eg_valid === 1'b1)
          for (int index = 0; index < 4; index++)
            if (eg_seg_valid[index]) begin
              if (scoreboard)
                take_segment(slot(index), $realtime - CORE_PERIOD, index);
              last_slot = index;
              if (eg_seg_sop[index])
                sop_slots[eg_seg_chan[8 * index +: 8]] |= 4'(1 << index);
              if (eg_seg_eop[index] && !is_terminator(slot(index)))
                eop_slots[eg_seg_chan[8 * index +: 8]] |= 4'(1 << index);
              if (is_terminator(slot(index)))
                shown_terminators[eg_seg_chan[8 * index +: 8]]++;
              else if (eg_seg_eop[index])
                shown_packets[eg_seg_chan[8 * index +: 8]]++;
            end

        // An entry whose slot 3 is not valid never shows slot 3, so it is counted as read once a beat shows a
        // later entry. Without this the free room of the drain falls behind in traffic with bad CRCs.
        if (eg_valid === 1'b1 && model.shown_slot >= 0)
          while (model.passes_folded + model.pass_times.size()
                 < model.shown_slot / 4 + (eg_seg_valid[3] === 1'b1 ? 1 : 0))
            model.pass_times.push_back($realtime - CORE_PERIOD);

        // entry rate while committed entries wait and credits are free
        if (rate_enable && rate_waiting) begin
          rate_cycles++;
          if (eg_valid === 1'b1)
            rate_beats++;
        end

        credits = credits - (eg_valid === 1'b1 ? 1 : 0) + (eg_credit ? 1 : 0);
        if (credits > CREDITS)
          credits = CREDITS;
        waiting_now = entries_waiting();
        rate_waiting = waiting_now && credits > 0 && credit_mode == CREDIT_FREE;
      end

      // flush point of rst_core_n
      if (core_reset_edges == 2) begin
        model.core_flush($realtime, core_fall - 24.0);
        commit_later.delete();
        model.exp.delete();
        prefix.delete();
        prefix_alive = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          in_packet[c] = 0;
          owed_terminator[c] = 0;
        end
        credits = CREDITS;
        rate_waiting = 0;
      end
    end

    case (credit_mode)
      CREDIT_FREE:     eg_credit <= #0.1 1;
      CREDIT_WITHHOLD: eg_credit <= #0.1 0;
      CREDIT_PULSES: begin
        eg_credit <= #0.1 credit_pulses > 0;
        if (credit_pulses > 0)
          credit_pulses--;
      end
      default:         eg_credit <= #0.1 $urandom_range(99) < credit_pct;
    endcase
  end

  // Bursts are timed only while credits are free and the reader has caught up, which a drain restores.
  bit latency_wanted = 0;

  function automatic void set_credits(credit_mode_e mode);
    if (mode == CREDIT_FREE && credit_mode != CREDIT_FREE)
      credit_free_since = $realtime;
    credit_mode = mode;
    if (mode != CREDIT_FREE)
      model.measure_enable = 0;
  endfunction

  // Wait until every expected segment has left egress, then a little longer for anything extra. Bursts that may
  // have been refused show nothing, so with those egress must stay quiet for 100 ns.
  task automatic wait_drain(int limit_ns = 4000);
    realtime start;
    start = $realtime;
    while (model.exp.size() > 0
           || (model.lazy && (model.recs.size() > 0 || model.pending != null)
               && $realtime - (last_beat > start ? last_beat : start) < 100.0)) begin
      core_cycles(1);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("egress did not drain: %0d segments still expected, next %s", model.exp.size(),
                       model.exp.size() > 0 ? seg_text(model.exp[0].seg) : "(burst awaiting admission)"));
        model.exp.delete();
        break;
      end
    end
    core_cycles(40);
  endtask

  // The end of a phase: the link is quiet and egress has drained.
  task automatic checkpoint(string where);
    stop_traffic();
    wait_drain();
    if (model.lazy)
      model.settle();
    if (model.exp.size() > 0)
      fail($sformatf("%s: %0d segments never reached egress, first %s", where, model.exp.size(),
                     seg_text(model.exp[0].seg)));
    model.exp.delete();
    model.measure_enable = latency_wanted && credit_mode == CREDIT_FREE;
    if (prefix_alive) begin
      prefix_alive = 0;
      prefix.delete();
      freeze_terminators();
    end
    // A packet whose EOP burst was lost to a bad CRC stays open until its channel's next SOP.
    for (int c = 0; c < CHANNELS; c++) begin
      if (owed_terminator[c])
        fail($sformatf("%s: no terminator for the packet of channel %0d left open by the reset", where, c));
      if (in_packet[c] && !(model.state[c] == OPEN && model.started[c]))
        fail($sformatf("%s: packet of channel %0d is open at egress, but ended by the rules", where, c));
      if (!in_packet[c] && model.state[c] == OPEN && model.started[c])
        fail($sformatf("%s: packet of channel %0d is closed at egress, but still open by the rules", where, c));
      owed_terminator[c] = 0;
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // flow control flag

  int rx_reset_edges = 0;
  int core_reset_rx_edges = 0;

  // The flag register clears at the second clk_rx edge after rst_rx_n falls, so it reads 0 from the third. A
  // reset of clk_core starts at its second clk_core edge (up to 3 clk_rx edges after the fall) and reaches
  // clk_rx through a synchronizer of up to 3 edges, so the flag reads 0 from the eighth clk_rx edge.
  always @(posedge clk_rx) begin : high_water_monitor
    rx_reset_edges = rst_rx_n === 1'b1 ? 0 : rx_reset_edges + 1;
    core_reset_rx_edges = rst_core_n === 1'b1 ? 0 : core_reset_rx_edges + 1;
    if (core_checks && (rx_reset_edges >= 3 || core_reset_rx_edges >= 8) && fc_high_water !== 1'b0)
      fail($sformatf("fc_high_water is not 0 during a reset (clk_rx edge %0d after rst_rx_n, %0d after rst_core_n)",
                     rx_reset_edges, core_reset_rx_edges));
  end

  // ---------------------------------------------------------------------------------------------------------------
  // output timing

  // Outputs change only at the rising edge of their clock: what stands 0.3 of a period after the edge still
  // stands at 0.8, past the falling edge. Inputs change 100 ps after the edge, and resets are left out.
  function automatic logic [576:0] core_outputs();
    return {eg_valid, eg_data, eg_seg_valid, eg_seg_sop, eg_seg_eop, eg_seg_err, eg_seg_empty, eg_seg_chan};
  endfunction

  function automatic bit resets_high();
    return rst_rx_n === 1'b1 && rst_core_n === 1'b1 && rst_apb_n === 1'b1;
  endfunction

  always @(posedge clk_core) begin : core_edge_check
    logic [576:0] early;
    bit calm;
    #(0.3 * CORE_PERIOD);
    early = core_outputs();
    calm = core_checks && rst_core_n === 1'b1;
    #(0.5 * CORE_PERIOD);
    if (calm && rst_core_n === 1'b1 && core_outputs() !== early)
      fail("egress outputs changed away from the rising edge of clk_core");
  end

  always @(posedge clk_rx) begin : rx_edge_check
    logic early;
    bit calm;
    #(0.3 * rx_period);
    early = fc_high_water;
    calm = core_checks && resets_high();
    #(0.5 * rx_period);
    if (calm && resets_high() && fc_high_water !== early)
      fail("fc_high_water changed away from the rising edge of clk_rx");
  end

  always @(posedge pclk) begin : apb_edge_check
    logic [33:0] early;
    bit calm;
    #(0.3 * PCLK_PERIOD);
    early = {apb_pready, apb_pslverr, apb_prdata};
    calm = core_checks && resets_high();
    #(0.5 * PCLK_PERIOD);
    if (calm && resets_high() && {apb_pready, apb_pslverr, apb_prdata} !== early)
      fail("APB outputs changed away from the rising edge of pclk");
  end

  // ---------------------------------------------------------------------------------------------------------------
  // APB master

  int apb_max_waits = 0;
  int apb_end_reset_edge = 0;

  function automatic bit pclk_register(logic [11:0] address);
    case ({address[11:2], 2'b00})
      A_ID, A_SCRATCH, A_STAT_SELECT, A_STAT_HIGH: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic bit rx_register(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return (word >= A_HW_THRESHOLD && word <= 12'h024) || word == A_STAT_LOW;
  endfunction

  // One access, started right after a pclk edge. abandoned is set when rst_apb_n cuts it short. The APB side
  // enters reset at the second pclk edge after the fall, so an answer sampled at that edge was launched before
  // the reset and ends the access as usual.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output realtime t_start,
                            output realtime t_end, output bit abandoned, input int wait_limit = 24);
    int waits;
    abandoned = 0;
    t_start = $realtime;
    #0.1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(pclk_seen);
    #0.1;
    apb_penable = 1;
    waits = 0;
    forever begin
      @(pclk_seen);
      if (apb_reset_edges >= 3) begin
        abandoned = 1;
        break;
      end
      if (pready_seen === 1'b1)
        break;
      waits++;
      if (waits > (wait_limit > 200 ? wait_limit : 200)) begin
        fail($sformatf("APB access to 0x%03h never completes", address));
        break;
      end
    end
    rdata = prdata_seen;
    error = pslverr_seen;
    t_end = $realtime;
    apb_end_reset_edge = apb_reset_edges;
    registers_checked++;
    #0.1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    if (abandoned)
      return;
    if (waits > apb_max_waits)
      apb_max_waits = waits;
    if (pclk_register(address) && waits != 0)
      fail($sformatf("pclk register 0x%03h answered after %0d wait states", address, waits));
    if (rx_register(address) && {address[11:2], 2'b00} != A_STAT_LOW && waits > wait_limit)
      fail($sformatf("clk_rx register 0x%03h answered after %0d wait states", address, waits));
    if (!write && error && rdata !== 32'h0)
      fail($sformatf("read of 0x%03h ended in an error but returned 0x%08h", address, rdata));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error,
                          output realtime t_start, output realtime t_end);
    bit abandoned;
    @(pclk_seen);
    apb_access(0, address, 0, data, error, t_start, t_end, abandoned);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    realtime t_start;
    realtime t_end;
    bit abandoned;
    @(pclk_seen);
    apb_access(1, address, data, unused, error, t_start, t_end, abandoned);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    bit error;
    realtime t_start;
    realtime t_end;
    apb_read(address, data, error, t_start, t_end);
    if (error)
      fail($sformatf("%s: read of 0x%03h ended with PSLVERR", what, address));
    else if (data !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, bit expect_error, string what);
    bit error;
    apb_write(address, data, error);
    if (error !== expect_error)
      fail($sformatf("%s: write of 0x%08h to 0x%03h ended with PSLVERR %0d, expected %0d", what, data, address,
                     error, expect_error));
  endtask

  function automatic string counter_name(int id);
    case (id)
      C_OVERFLOW:    return "OVERFLOW_DROPS";
      C_PROTOCOL:    return "PROTOCOL_ERRORS";
      C_CRC:         return "CRC_ERRORS";
      C_OVERSIZE:    return "OVERSIZE_BURSTS";
      C_DISC_WORDS:  return "DISCARDED_WORDS";
      C_DISC_BURSTS: return "DISCARDED_BURSTS";
      default:       return $sformatf("statistic %0d of channel %0d", (id - C_STAT) / CHANNELS, (id - C_STAT) % CHANNELS);
    endcase
  endfunction

  task automatic check_counter(int id, string where);
    logic [31:0] data;
    bit error;
    realtime t_start;
    realtime t_end;
    apb_read(A_OVERFLOW_DROPS + 12'(4 * id), data, error, t_start, t_end);
    if (error)
      fail($sformatf("%s: read of %s ended with PSLVERR", where, counter_name(id)));
    else if (!model.counter_ok(id, longint'(data), t_start - COUNTER_SLACK, t_end))
      fail($sformatf("%s: %s reads %0d, expected %s", where, counter_name(id), data, model.counter_text(id)));
  endtask

  task automatic check_counters(string where);
    for (int id = C_OVERFLOW; id <= C_DISC_BURSTS; id++)
      check_counter(id, where);
  endtask

  task automatic read_stat(int kind, int chan, output longint value, output bit error, output realtime t_start,
                           output realtime t_end);
    logic [31:0] low;
    logic [31:0] high;
    bit select_error;
    bit high_error;
    realtime unused_start;
    realtime unused_end;
    expect_write(A_STAT_SELECT, {22'h0, 2'(kind), 8'(chan)}, 0, "STAT_SELECT");
    apb_read(A_STAT_LOW, low, error, t_start, t_end);
    apb_read(A_STAT_HIGH, high, high_error, unused_start, unused_end);
    if (high_error)
      fail("read of STAT_HIGH ended with PSLVERR");
    value = {high, low};
  endtask

  task automatic check_stat(int kind, int chan, string where);
    longint value;
    bit error;
    realtime t_start;
    realtime t_end;
    int id;
    id = C_STAT + kind * CHANNELS + chan;
    read_stat(kind, chan, value, error, t_start, t_end);
    if (error)
      fail($sformatf("%s: STAT_LOW read of %s ended with PSLVERR", where, counter_name(id)));
    else if (!model.counter_ok(id, value, t_start - COUNTER_SLACK, t_end, 64'hFFFF_FFFF_FFFF_FFFF))
      fail($sformatf("%s: %s reads %0d, expected %s", where, counter_name(id), value, model.counter_text(id)));
  endtask

  task automatic check_channel_stats(int chan, string where);
    for (int kind = STAT_PACKETS; kind <= STAT_CRC; kind++)
      check_stat(kind, chan, where);
  endtask

  // FIFO_LEVEL after a drain: only the partly filled entry at the write side can remain.
  task automatic check_drained_level(string where, output int level);
    logic [31:0] data;
    bit error;
    realtime t_start;
    realtime t_end;
    apb_read(A_FIFO_LEVEL, data, error, t_start, t_end);
    level = int'(data);
    if (error)
      fail($sformatf("%s: read of FIFO_LEVEL ended with PSLVERR", where));
    else if (data > 3)
      fail($sformatf("%s: FIFO_LEVEL reads %0d with egress drained", where, data));
    if (fc_seen !== 1'b0)
      fail($sformatf("%s: fc_high_water is %b with the FIFO drained", where, fc_seen));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // resets

  // The receiver's reset point, at the second clk_rx edge after rst_rx_n falls. What egress has not shown yet may
  // still come out ahead of the flush.
  function automatic void rx_reset_point();
    prefix = model.exp;
    prefix_alive = 1;
    commit_later.delete();
    model.reset_rx($realtime);
  endfunction

  // Take the link off and assert the chosen resets together. Garbage on the link starts after the first clk_rx
  // edge, which still takes the last group.
  task automatic assert_resets(bit rx, bit core, bit apb);
    if (rx) begin
      link.restart();
      link_garbage = 1;
      rst_rx_n = 0;
    end
    if (core) begin
      core_fall = $realtime;
      rst_core_n = 0;
      link_blocked = 1;
      if (!rx)
        link_garbage = 0;
    end
    if (apb)
      rst_apb_n = 0;
    if (rx)
      link_blocked = 1;
  endtask

  // Release the chosen resets together. The first group is taken at the 17th clk_rx edge after the rise.
  task automatic release_resets(bit rx, bit core, bit apb);
    if (rx) begin
      link_garbage = 0;
      @(posedge clk_rx);
      random_phase(rx_period);
    end
    if (apb)
      rst_apb_n = 1;
    if (core)
      rst_core_n = 1;
    if (rx)
      rst_rx_n = 1;
    if (rx || core) begin
      link_holdoff = 15;
      link_blocked = 0;
    end
  endtask

  task automatic reset_all();
    assert_resets(1, 1, 1);
    #(RESET_HOLD);
    random_phase(PCLK_PERIOD);
    release_resets(1, 1, 1);
    model.reset_rx($realtime);
    prefix.delete();
    prefix_alive = 0;
    core_checks = 1;
    pclk_cycles(2);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // directed cases from the reference model

  localparam int CASE_RECORDS = 32768;
  logic [159:0] case_records[CASE_RECORDS];

  // Play every case of a file. Each case is first run through a fresh model and compared with the file. With
  // counters_each set, egress is drained and the counters are read after every case.
  task automatic play_cases(string file, bit counters_each = 0);
    int index;
    int number;
    int cases;
    logic [159:0] entry;
    link_item_t words[$];
    seg_t expected[$];
    longint counters[int];
    bit used[CHANNELS];

    // A patched copy of the sources keeps its case files in a folder of its own.
    string folder;

    folder = "tests/cases";
    void'($value$plusargs("case_dir=%s", folder));
    file = {folder, "/", file};
    for (int r = 0; r < CASE_RECORDS; r++)
      case_records[r] = '0;
    $readmemh(file, case_records);
    index = 0;
    cases = 0;
    while (index < CASE_RECORDS && case_records[index][159:156] == 4'd5) begin
      number = int'(case_records[index][31:0]);
      index++;
      words.delete();
      expected.delete();
      counters.delete();
      for (int c = 0; c < CHANNELS; c++)
        used[c] = 0;
      while (index < CASE_RECORDS && case_records[index][159:156] != 4'd6) begin
        entry = case_records[index];
        case (entry[159:156])
          4'd1: begin
            words.push_back('{int'(entry[64]), entry[63:0]});
            if (entry[64] && entry[62])
              used[entry[39:32]] = 1;
          end
          4'd2: words.push_back('{2, 64'(entry[15:0])});
          4'd7: words.push_back('{3, 64'(0)});
          4'd3: expected.push_back(seg_t'(entry[143:0]));
          4'd4: counters[int'(entry[95:88]) < C_STAT ? int'(entry[95:88])
                         : C_STAT + (int'(entry[95:88]) - C_STAT) * CHANNELS + int'(entry[87:80])] = longint'(entry[63:0]);
          default: fail($sformatf("%s: unknown record %040h", file, entry));
        endcase
        index++;
      end
      index++;
      agree(file, number, words, expected, counters);

      // the case starts on a group boundary, after a control word, with its channels idle
      wait_link_quiet();
      for (int c = 0; c < CHANNELS; c++)
        if (used[c] && model.state[c] != IDLE)
          fail($sformatf("%s case %0d: channel %0d is busy before the case", file, number, c));
      repeat (8)
        link.idle();
      foreach (words[w])
        if (words[w].kind == 3)
          case_core_reset();
        else
          link.put(words[w].kind, words[w].word);
      if (words.size() > 0 && words[words.size() - 1].kind != 1)
        fail($sformatf("%s case %0d: does not end with a control word", file, number));
      link.crc = CRC_INIT;
      link.since_burst = 0;
      wait_link_quiet();
      if (counters_each) begin
        wait_drain();
        check_counters($sformatf("%s case %0d", file, number));
      end
      cases++;
    end
    if (cases == 0)
      fail($sformatf("no directed case read from %s", file));
    else
      $display("played %0d directed cases from %s", cases, file);
  endtask

  // rst_core_n inside a case, after its last group so far is taken and egress has drained
  task automatic case_core_reset();
    wait_link_quiet();
    wait_drain();
    random_phase(rx_period);
    assert_resets(0, 1, 0);
    #(RESET_HOLD);
    random_phase(CORE_PERIOD);
    release_resets(0, 1, 0);
  endtask

  // The bench's model against the reference model's output for one case
  task automatic agree(string file, int number, link_item_t words[$], seg_t expected[$], longint counters[int]);
    rx_model fresh;
    int group;
    int sent;
    fresh = new;
    group = 0;
    sent = 0;
    foreach (words[w]) begin
      if (words[w].kind == 3) begin
        fresh.core_flush(0, 0);
      end else if (words[w].kind == 2) begin
        repeat (int'(words[w].word))
          fresh.tick();
      end else begin
        if (sent % 8 == 0)
          fresh.tick();
        fresh.push_word(words[w].kind == 1, words[w].word, 0, group);
        sent++;
      end
    end
    if (fresh.exp.size() != expected.size())
      fail($sformatf("%s case %0d: the bench model gives %0d segments, the reference model %0d", file, number,
                     fresh.exp.size(), expected.size()));
    else
      foreach (expected[s])
        if (fresh.exp[s].seg != expected[s])
          fail($sformatf("%s case %0d segment %0d: bench model %s, reference model %s", file, number, s,
                         seg_text(fresh.exp[s].seg), seg_text(expected[s])));
    for (int id = 0; id < COUNTER_IDS; id++) begin
      longint reference;
      reference = counters.exists(id) ? counters[id] : 0;
      if (fresh.lo[id] != reference || fresh.hi[id] != reference)
        fail($sformatf("%s case %0d: %s is %s in the bench model, %0d in the reference model", file, number,
                       counter_name(id), fresh.counter_text(id), reference));
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // runs

  task automatic finish_bench();
    $display("%0d segments and %0d register reads checked, %0d beats", segments_checked, registers_checked, beats);
    $display("write backlog: largest %0d slots, %0d bursts refused behind it, %0d owed terminators drained",
             model.backlog_peak, model.backlog_refusals, model.drains);
    $display("write backlog at the end of a cycle: largest %0d slots", model.backlog_top);
    $display("drain overdue in %0d cycles, %0d bursts refused for it", model.overdue_cycles, model.overdue_refusals);
    $display("packer window: largest %0d slots waiting after a write step, over %0d in %0d steps",
             model.window_peak, model.window_slots, model.window_over);
    $display("commit cycles: %0d bursts checked, %0d of them against the cycle as well, largest %0d, %0d not known",
             commit_checked, commit_exact, commit_cycle_max, commit_unknown);
    if (commit_unknown > 0)
      fail($sformatf("commit cycle not known for %0d bursts", commit_unknown));
    if (commit_later.size() > 0)
      fail($sformatf("commit cycle of %0d bursts still awaited", commit_later.size()));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  initial begin : watchdog
    while ($realtime - watchdog_start < watchdog_ns)
      #100;
    fail($sformatf("watchdog: run %s did not finish in %0.0f ns", test, watchdog_ns));
    finish_bench();
  end

  // A run can name several tests, separated by commas. Each after the first starts with a fresh model and link.
  function automatic void split_tests(string list, ref string names[$]);
    int start;
    start = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        if (index > start)
          names.push_back(list.substr(start, index - 1));
        start = index + 1;
      end
  endfunction

  task automatic fresh_bench();
    model = new;
    model.period = rx_period;
    model.room_known = 1;
    model.trace = $test$plusargs("model_trace");
    link = new;
    link_window = 0;
    link_valid_pct = 72;
    set_credits(CREDIT_FREE);
    latency_wanted = 0;
    rate_enable = 0;
    scoreboard = 1;
  endtask

  initial begin : main
    string tests[$];
    rst_rx_n = 1;
    rst_core_n = 1;
    rst_apb_n = 1;
    eg_credit = 1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      in_packet[c] = 0;
      owed_terminator[c] = 0;
      sop_slots[c] = 0;
      eop_slots[c] = 0;
    end
    #0;
    #(1.0 + $urandom_range(9));

    split_tests(test, tests);
    if (tests.size() == 0)
      fail("no test named");
    foreach (tests[index]) begin
      watchdog_start = $realtime;
      watchdog_ns = 60000.0;
      if (index > 0) begin
        wait_link_quiet();
        fresh_bench();
      end
      if (tests.size() > 1)
        $display("%0.1f ns: test %s", $realtime, tests[index]);
      case (tests[index])
        "workload":   run_workload();
        "crc_errors": run_crc_errors();
        "protocol":   run_protocol();
        "overflow":   run_overflow();
        "two_closes": run_two_closes();
        "window_overflow": run_window_overflow();
        "second_opener": run_second_opener();
        "protocol_random": run_protocol_random();
        "flush_drop": run_flush_drop();
        "resets":     run_resets();
        "apb":        run_apb();
        "apb_reset_answer": run_apb_reset_answer();
        "apb_reset_replay": run_apb_reset_replay();
        "owed_line_rate": run_owed_line_rate();
        "owed_idle_groups": run_owed_idle_groups();
        "owed_drain_order": run_owed_drain_order();
        "owed_drain_wrap": run_owed_drain_wrap();
        "owed_bad_word": run_owed_bad_word();
        "drain_example": run_drain_example();
        "drain_stall_gaps": run_drain_stall_gaps();
        "drain_typical": run_drain_typical();
        default:      fail($sformatf("unknown test %s", tests[index]));
      endcase
    end
    finish_bench();
  end


  // ---------------------------------------------------------------------------------------------------------------
  // workload

  // DR-8: at 100% valid, bursts of 7, 9 or 32 words fill the FIFO faster than egress drains it. A window takes
  // 60% of the time the FIFO absorbs, after the BurstMax reservation and the pipeline.
  function automatic int window_length(int burst_words);
    real entries_per_ns;
    real excess;
    entries_per_ns = ((burst_words + 1) / 2) * 8.0 / (burst_words + 1) / 4.0 / rx_period;
    excess = entries_per_ns - 1.0 / CORE_PERIOD;
    if (excess <= 0.0)
      return 1000;
    return int'(0.6 * (FIFO_ENTRIES - 8) / excess / rx_period);
  endfunction

  task automatic run_workload();
    int window_words[3] = '{9, 32, 7};
    int delivered_groups;
    int length;
    real group_rate;
    real entry_rate;

    reset_all();
    latency_wanted = 1;
    model.measure_enable = 1;
    traffic_shape(64, 24, 6);
    start_traffic(72);
    rate_enable = 1;
    rx_cycles(2500);

    foreach (window_words[index]) begin
      length = window_length(window_words[index]);
      link.fixed_burst = window_words[index];
      rx_cycles(40);
      link_window = 1;
      rx_cycles(length);
      link_window = 0;
      link.fixed_burst = 0;
      $display("100%% valid window of %0d-word bursts: %0d clk_rx cycles", window_words[index], length);
      rx_cycles(600);
    end
    rx_cycles(1500);
    checkpoint("workload");
    rate_enable = 0;

    check_counters("workload");
    check_traffic_stats(24, "workload");
    check_drained_level("workload", length);

    delivered_groups = 0;
    foreach (window_groups[index])
      if (!model.group_pending.exists(window_groups[index]) || model.group_pending[window_groups[index]] == 0)
        delivered_groups++;
    if (window_groups.size() == 0 || rate_cycles == 0 || latency_count == 0)
      fail($sformatf("workload measured nothing: %0d window groups, %0d rate cycles, %0d bursts timed",
                     window_groups.size(), rate_cycles, latency_count));
    group_rate = 100.0 * delivered_groups / (window_groups.size() > 0 ? window_groups.size() : 1);
    entry_rate = 100.0 * rate_beats / (rate_cycles > 0 ? rate_cycles : 1);
    $display("%0d window groups, %0d delivered; %0d beats in %0d cycles with entries waiting; %0d bursts timed",
             window_groups.size(), delivered_groups, rate_beats, rate_cycles, latency_count);
    $display("FIGURE rx_group_rate_pct %0.2f", group_rate);
    $display("FIGURE egress_entry_rate_pct %0.2f", entry_rate);
    $display("FIGURE commit_latency_max_cycles %0d", latency_max);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // CRC errors

  // M-6: a burst control word with a bad CRC, at each word position in turn, writes nothing and leaves no slot
  // behind.
  task automatic bad_opener_repeats(int count);
    int level;
    wait_link_quiet();
    for (int repeat_index = 0; repeat_index < count; repeat_index++) begin
      while (link.queued_words % 8 != repeat_index % 8)
        link.idle();
      link.burst(1, 1, 8, 8, 0, 24'hFFFFFF);
      link.idle();
      link.pad();
      wait_link_quiet();
      rx_cycles(40);
      check_drained_level($sformatf("bad opening word %0d", repeat_index), level);
    end
    check_counters("bad opening words");
  endtask

  task automatic run_crc_errors();
    int case_channels[13] = '{1, 2, 4, 5, 6, 7, 8, 10, 11, 12, 20, 21, 30};
    reset_all();
    latency_wanted = 1;
    model.measure_enable = 1;
    play_cases("crc_errors.hex");
    check_counters("CRC cases");
    foreach (case_channels[index])
      check_channel_stats(case_channels[index], "CRC cases");
    bad_opener_repeats(100);

    traffic_shape(64, 16, 4);
    link.crc_flip_pct = 3;
    link.data_flip_pct = 3;
    link.chan_flip_pct = 3;
    link.type_flip_pct = 3;
    link.err_eop_pct = 10;
    link.odd_code_pct = 5;
    start_traffic(72);
    rx_cycles(6000);
    check_counters("CRC traffic");
    checkpoint("CRC traffic");
    if (link.errors_injected == 0)
      fail("no CRC error was injected");
    $display("%0d errors injected in %0d bursts", link.errors_injected, link.bursts_sent);
    check_counters("CRC traffic");
    check_traffic_stats(16, "CRC traffic");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // protocol errors

  // Rule-1 terminators at the full group rate: every group opens a 7-word SOP burst on one of eight channels whose
  // packets have segments written, so each group writes a terminator and four segments. Each train ends with the
  // link quiet. Once more than 12 slots wait, the write backlog refuses bursts (rule 6), and the model rules on each
  // one from the link. Commit cycles are checked in the trains as well.
  task automatic terminator_trains(string where);
    int refusals;
    int drained;
    wait_link_quiet();
    wait_drain();
    refusals = model.backlog_refusals;
    drained = model.drains;
    for (int index = 0; index < 8; index++)
      link.burst(8'(160 + index), 1, 2, 0);
    link.idle();
    link.pad();
    wait_link_quiet();
    wait_drain();
    for (int length = 3; length <= 12; length++) begin
      $display("%0.1f ns: %s, %0d groups", $realtime, where, length);
      link_window = 1;
      for (int index = 0; index < length; index++)
        link.burst(8'(160 + index % 8), 1, 7, 0);
      link.idle();
      link.pad();
      wait_link_quiet();
      link_window = 0;
      wait_drain();
    end

    // The same trains closed by a 40-word burst on an idle channel instead of the link going quiet. The train's
    // last burst closes while its commit targets are still queued, and the next target comes only at the long
    // burst's close, so a lost target delays that burst's commit by about five groups.
    for (int length = 5; length <= 12; length++) begin
      $display("%0.1f ns: %s, %0d groups and a long burst", $realtime, where, length);
      link_window = 1;
      for (int index = 0; index < length; index++)
        link.burst(8'(160 + index % 8), 1, 7, 0);
      link.burst(8'(170), 1, 40, 8);
      link.idle();
      link.pad();
      wait_link_quiet();
      link_window = 0;
      wait_drain();
    end

    // Trains whose refused bursts owe terminators, then a burst on channel 170 whose groups are one cycle apart.
    // Each empty cycle lets the FIFO write an entry without new slots, so the backlog falls past the drain limit
    // of 8 between two groups of the burst, and the owed terminators land among its segments.
    for (int length = 10; length <= 12; length++) begin
      $display("%0.1f ns: %s, %0d groups and a burst with gaps", $realtime, where, length);
      link_window = 1;
      for (int index = 0; index < length; index++)
        link.burst(8'(160 + index % 8), 1, 7, 0);
      link.burst(8'(170), 1, 7, 0);
      for (int step = 0; step < 3; step++) begin
        link.gap(1);
        link.raw_words(8);
      end
      link.pending_code = eop_code(8);
      link.idle();
      link.pad();
      wait_link_quiet();
      link_window = 0;
      wait_drain();
    end

    for (int index = 0; index < 8; index++)
      link.burst(8'(160 + index), 0, 1, 8);
    link.idle();
    link.pad();
    wait_link_quiet();
    wait_drain();
    model.settle();
    if (model.exp.size() > 0)
      fail($sformatf("%s: %0d segments never reached egress, first %s", where, model.exp.size(),
                     seg_text(model.exp[0].seg)));
    model.exp.delete();
    $display("%s: %0d bursts refused behind the write backlog, %0d owed terminators drained, largest backlog %0d slots",
             where, model.backlog_refusals - refusals, model.drains - drained, model.backlog_peak);
    check_counters(where);
    check_channel_stats(160, where);
  endtask

  // An owed terminator at the drain limit. From an aligned FIFO, channels 160 to 167 open packets of four segments,
  // and a train of seven SOP bursts on them refuses the sixth (channel 165) behind the write backlog. Channel 170
  // then opens a 7-word burst, followed by one empty cycle, two groups of its data and one more empty cycle. The
  // backlog stands at 9 for two cycles, where the terminator of 165 is held, and at 8 in the third, where it is
  // drained, eleven segments into the burst of 170. A drain limit of 9 would place it after the seventh.
  task automatic drain_limit_edge(string where);
    int held;
    int drained;
    align_fifo(where);
    for (int chan = 160; chan < 168; chan++)
      link.burst(8'(chan), 1, 7, 0);
    link.idle();
    link.pad();
    wait_link_quiet();
    wait_drain();
    held = model.drains_held.exists(9) ? model.drains_held[9] : 0;
    drained = model.drains_at.exists(8) ? model.drains_at[8] : 0;

    link_window = 1;
    for (int index = 0; index < 7; index++)
      link.burst(8'(160 + index % 8), 1, 7, 0);
    link.burst(170, 1, 7, 0);
    link.gap(1);
    link.raw_words(16);
    link.gap(1);
    link.pending_code = eop_code(8);
    link.idle();
    link.pad();
    wait_link_quiet();
    link_window = 0;
    wait_drain();
    if (!model.drains_held.exists(9) || model.drains_held[9] == held)
      fail($sformatf("%s: no owed terminator held at a backlog of 9", where));
    if (!model.drains_at.exists(8) || model.drains_at[8] == drained)
      fail($sformatf("%s: no owed terminator drained at a backlog of 8", where));

    for (int chan = 160; chan < 168; chan++)
      link.burst(8'(chan), 0, 1, 8);
    link.idle();
    link.pad();
    wait_link_quiet();
    wait_drain();
    model.settle();
    if (model.exp.size() > 0)
      fail($sformatf("%s: %0d segments never reached egress, first %s", where, model.exp.size(),
                     seg_text(model.exp[0].seg)));
    model.exp.delete();
    check_counters(where);
    check_channel_stats(165, where);
    check_channel_stats(170, where);
  endtask

  // An owed terminator behind a burst with a bad control word. As in the drain limit case, the backlog refuses the
  // SOP burst of 165, which owes its terminator. The next group opens an SOP burst on 165 whose control word has a
  // bad CRC, so it takes slots but not the terminator. The drain passes over 165 for the two cycles after that
  // burst and writes the terminator in the quiet groups that follow, ahead of a later burst on 170.
  task automatic run_owed_bad_word();
    string where;
    where = "owed terminator behind a bad word";
    reset_all();
    align_fifo(where);
    for (int chan = 160; chan < 168; chan++)
      link.burst(8'(chan), 1, 7, 0);
    link.idle();
    link.pad();
    wait_link_quiet();
    wait_drain();

    link_window = 1;
    for (int index = 0; index < 7; index++)
      link.burst(8'(160 + index), 1, 7, 0);
    link.burst(165, 1, 7, 8, 0, 24'h000001);
    link.idle();
    link.pad();
    link.gap(24);
    link.burst(170, 1, 7, 8);
    link.idle();
    link.pad();
    wait_link_quiet();
    link_window = 0;
    wait_drain();

    for (int chan = 160; chan < 168; chan++)
      link.burst(8'(chan), 0, 1, 8);
    link.idle();
    link.pad();
    wait_link_quiet();
    wait_drain();
    model.settle();
    if (model.exp.size() > 0)
      fail($sformatf("%s: %0d segments never reached egress, first %s", where, model.exp.size(),
                     seg_text(model.exp[0].seg)));
    model.exp.delete();
    check_counters(where);
    check_channel_stats(165, where);
    check_channel_stats(170, where);
  endtask

  task automatic run_protocol();
    int case_channels[9] = '{3, 5, 7, 41, 42, 43, 44, 46, 50};
    int level;
    reset_all();
    latency_wanted = 1;
    model.measure_enable = 1;
    play_cases("protocol.hex");
    check_counters("protocol cases");
    foreach (case_channels[index])
      check_channel_stats(case_channels[index], "protocol cases");

    traffic_shape(64, 16, 4);
    link.no_sop_pct = 4;
    link.resop_pct = 3;
    link.oversize_pct = 4;
    link.empty_pct = 4;
    link.stray_pct = 4;
    link.err_eop_pct = 10;
    link.odd_code_pct = 10;
    credit_pct = 90;
    set_credits(CREDIT_RANDOM);
    start_traffic(60);
    rx_cycles(6000);
    check_counters("protocol traffic");
    set_credits(CREDIT_FREE);
    checkpoint("protocol traffic");
    check_counters("protocol traffic");
    check_traffic_stats(8, "protocol traffic");
    check_drained_level("protocol traffic", level);
    terminator_trains("terminator trains");
    drain_limit_edge("drain limit");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // two closes in one group

  // P-8: at 100% valid, every other group closes two bursts: a burst control word that closes the last burst
  // and opens a short one, and an idle control word with EOP that closes it.
  task automatic two_closes_every_other_group(int groups, int channel_count, string where);
    logic [7:0] first;
    logic [7:0] second;
    int base;
    base = 200;
    wait_link_quiet();
    link.fill();
    link.pad();
    link_window = 1;
    for (int index = 0; index < groups / 2; index++) begin
      first = channel_count == 2 ? 8'(base + $urandom_range(1)) : 8'($urandom);
      second = channel_count == 2 ? 8'(base + $urandom_range(1)) : 8'($urandom);
      link.burst(first, 1, 4, 8);
      link.idle();
      link.idle();
      link.idle();
      link.burst(second, 1, 7, 8);
      while (link.queued_words > 400)
        rx_cycles(10);
    end
    link.idle();
    link.pad();
    wait_link_quiet();
    link_window = 0;
    wait_drain();
    check_counters(where);
    if (channel_count == 2) begin
      check_channel_stats(base, where);
      check_channel_stats(base + 1, where);
    end else begin
      for (int index = 0; index < 8; index++)
        check_channel_stats(32 * index + $urandom_range(31), where);
    end
  endtask

  task automatic run_two_closes();
    int case_channels[8] = '{2, 3, 4, 5, 6, 7, 9, 131};
    reset_all();
    latency_wanted = 1;
    model.measure_enable = 1;
    play_cases("two_closes.hex");
    check_counters("two-close cases");
    foreach (case_channels[index])
      check_channel_stats(case_channels[index], "two-close cases");

    // short bursts close in the group of the next burst control word
    traffic_shape(64, 4, 4);
    link.short_pct = 70;
    link.packet_max = 60;
    link.err_eop_pct = 15;
    start_traffic(90);
    rx_cycles(4000);
    checkpoint("two-close traffic");
    check_counters("two-close traffic");
    check_traffic_stats(4, "two-close traffic");

    two_closes_every_other_group(5000, 2, "two closes every other group, 2 channels");
    two_closes_every_other_group(5000, 256, "two closes every other group, 256 channels");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // packer window

  // The case is played at the full group rate, as written. Gaps of rx_valid low would let the FIFO write catch up
  // and hide the backlog that it builds.
  task automatic run_window_overflow();
    int case_channels[5] = '{24, 120, 126, 240, 254};
    reset_all();
    latency_wanted = 1;
    model.measure_enable = 1;
    link_window = 1;
    play_cases("window_overflow.hex");
    link_window = 0;
    checkpoint("window overflow case");
    check_counters("window overflow case");
    foreach (case_channels[index])
      check_channel_stats(case_channels[index], "window overflow case");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // later burst control words in a group

  // The counters are read after every case, so a count that is off in one case and made up in another still shows.
  task automatic run_second_opener();
    int case_channels[17] = '{5, 20, 30, 100, 101, 102, 103, 136, 139, 150, 152, 156, 158, 160, 161, 162, 163};
    reset_all();
    latency_wanted = 1;
    model.measure_enable = 1;
    play_cases("second_opener.hex", 1);
    checkpoint("second opener cases");
    check_counters("second opener cases");
    foreach (case_channels[index])
      check_channel_stats(case_channels[index], "second opener cases");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // random protocol errors

  // Random protocol errors at the full group rate: burst control words closer than BurstShort, some of them in
  // the group of the one before, mid-packet SOPs, SOPs missing, empty bursts closed with EOP, bad CRCs and bursts
  // over BurstMax, among normal bursts on a few channels.
  logic [7:0] storm_channels[4] = '{8'd24, 8'd77, 8'd120, 8'd240};
  bit         storm_open[CHANNELS];
  int         storm_words = 0;
  bit         storm_group_burst = 0;
  int         storm_counts[string];
  int         storm_dense = 0;

  function automatic void storm_tally(string what);
    storm_counts[what] = storm_counts.exists(what) ? storm_counts[what] + 1 : 1;
  endfunction

  function automatic void storm_word(bit ctrl, logic [63:0] word, logic [23:0] crc_flip = 0);
    if (ctrl)
      link.control(word, 0, crc_flip);
    else
      link.data(word);
    if (ctrl && word[62])
      storm_group_burst = 1;
    storm_words++;
    if (storm_words % 8 == 0)
      storm_group_burst = 0;
  endfunction

  function automatic void storm_idle();
    storm_word(1, idle_word(link.pending_code));
    link.pending_code = 0;
  endfunction

  function automatic void storm_burst();
    logic [7:0] chan;
    bit hot;
    bit sop;
    bit later;
    int length;
    int next;
    int roll;
    bit empty_close;
    logic [3:0] code;
    logic [23:0] crc_flip;

    // A later burst control word of a group opens nothing and poisons every channel, so most are kept out by
    // filling the group to its end.
    later = storm_group_burst && $urandom_range(99) < 25;
    if (storm_group_burst && !later) begin
      if ($urandom_range(1))
        while (storm_group_burst)
          storm_idle();
      else
        while (storm_group_burst)
          storm_word(0, {$urandom, $urandom});
    end

    // channel 120 takes most bursts of a dense stretch, and nearly all of them are mid-packet SOPs at pressure
    hot = storm_dense > 0 && $urandom_range(99) < (storm_dense == 2 ? 80 : 60);
    chan = storm_channels[hot ? 2 : $urandom_range(3)];
    if (!storm_open[chan]) begin
      sop = $urandom_range(99) < 90;
      if (!sop && !later)
        storm_tally("SOP missing");
    end else begin
      sop = $urandom_range(99) < (storm_dense == 0 ? 20 : hot && storm_dense == 2 ? 90 : 60);
      if (sop && !later)
        storm_tally("mid-packet SOP");
    end
    if (later)
      storm_tally("later burst control word in a group");
    crc_flip = 0;
    if ($urandom_range(99) < 4) begin
      crc_flip = 24'(1) << $urandom_range(23);
      storm_tally("bad CRC");
    end

    // A dense burst runs to a random word of the next group (or the one after), so that every group opens one.
    roll = $urandom_range(99);
    empty_close = 0;
    if (roll < (storm_dense == 2 && !hot ? 60 : 12)) begin
      length = 0;
      empty_close = storm_dense > 0;
    end else if (storm_dense > 0 && roll < 95) begin
      next = $urandom_range(7);
      if (storm_dense == 2)
        next = $urandom_range(99) < 40 ? 0 : $urandom_range(99) < 35 ? 6 : next;
      length = 7 - storm_words % 8 + next + ($urandom_range(99) < (storm_dense == 2 ? 5 : 20) ? 8 : 0);
    end else if (roll < 50) begin
      length = $urandom_range(7, 1);
    end else if (roll < 94) begin
      length = $urandom_range(BURST_MAX_WORDS, 8);
    end else begin
      length = $urandom_range(45, BURST_MAX_WORDS + 1);
    end
    if (length < 8)
      storm_tally("short burst");
    if (length > BURST_MAX_WORDS)
      storm_tally("burst over BurstMax");

    code = 4'b0000;
    roll = $urandom_range(99);
    if (roll < (length == 0 ? (storm_dense == 2 ? 90 : 50) : 30))
      code = eop_code($urandom_range(8, 1));
    else if (roll < 35)
      code = 4'b0001;
    if (length == 0 && is_eop(code) && !later)
      storm_tally("empty burst with EOP");

    // the EOP format of a later word closes the burst before it, and the format after it closes nothing
    storm_word(1, burst_word(chan, sop, link.pending_code), crc_flip);
    for (int index = 0; index < length; index++)
      storm_word(0, {$urandom, $urandom});
    link.pending_code = code;
    if (!later) begin
      if (sop)
        storm_open[chan] = 1;
      if (is_eop(code))
        storm_open[chan] = 0;
    end
    if (empty_close) begin
      storm_idle();
      repeat ($urandom_range(7))
        storm_word(0, {$urandom, $urandom});
    end else if ($urandom_range(99) < (storm_dense ? 10 : 25)) begin
      storm_idle();
    end
  endfunction

  // The pattern of the packer's window fault with its positions drawn at random: SOPs on the open packet of channel
  // 120 in consecutive groups, a packet of another channel with a mid-packet SOP, and an empty burst of that channel
  // closed with EOP late in a group.
  function automatic void storm_pattern();
    logic [7:0] other;
    int position;
    while (storm_words % 8 != 0)
      storm_idle();
    other = storm_channels[$urandom_range(1) ? 3 : $urandom_range(1)];
    repeat ($urandom_range(8, 4)) begin
      position = $urandom_range(3);
      for (int word = 0; word < position; word++)
        if (word == position - 1 && $urandom_range(99) < 20)
          storm_idle();
        else
          storm_word(0, {$urandom, $urandom});
      storm_word(1, burst_word(8'd120, 1, link.pending_code));
      link.pending_code = 0;
      while (storm_words % 8 != 0)
        storm_word(0, {$urandom, $urandom});
    end
    repeat ($urandom_range(2, 1)) begin
      storm_word(1, burst_word(other, 1, link.pending_code));
      link.pending_code = 0;
      repeat (7)
        storm_word(0, {$urandom, $urandom});
    end
    storm_tally("mid-packet SOP");
    position = $urandom_range(6, 3);
    repeat (position)
      storm_word(0, {$urandom, $urandom});
    storm_word(1, burst_word(other, 0, 4'b0000));
    link.pending_code = eop_code($urandom_range(8, 1));
    storm_idle();
    storm_tally("empty burst with EOP");
    storm_open[120] = 1;
    storm_open[other] = 0;
  endfunction

  // One stretch of traffic at the full group rate, then the link goes quiet and the FIFO catches up. A dense
  // stretch has mostly short bursts and mid-packet SOPs, which build the write backlog, and one at pressure adds
  // empty bursts closed with EOP on the other channels.
  task automatic storm(int groups);
    wait_link_quiet();
    storm_dense = $urandom_range(2);
    storm_words = 0;
    storm_group_burst = 0;
    link_window = 1;
    while (storm_words < 8 * groups)
      if (storm_dense == 2 && $urandom_range(99) < 20)
        storm_pattern();
      else
        storm_burst();
    storm_idle();
    while (storm_words % 8 != 0)
      storm_idle();
    wait_link_quiet();
    link_window = 0;
    rx_cycles($urandom_range(40, 1));
  endtask

  // One round per seed from +seed on (+seeds=N rounds, 3 by default), each from a reset. The traffic follows the
  // round's seed, not only the clock phases.
  task automatic run_protocol_random();
    int rounds;
    int stretches;
    int groups;
    int refusals;
    string where;
    rounds = 3;
    void'($value$plusargs("seeds=%d", rounds));
    stretches = 40;
    void'($value$plusargs("stretches=%d", stretches));
    // Slots written not valid keep the reader busy in ways that the latency estimate does not follow, so commits
    // are judged by their cycle alone.
    latency_wanted = 0;
    model.measure_enable = 0;
    for (int round = 0; round < rounds; round++) begin
      where = $sformatf("random protocol errors, seed %0d", seed + round);
      $display("%s", where);
      void'($urandom(seed + round));
      reset_all();
      storm_counts.delete();
      for (int c = 0; c < CHANNELS; c++)
        storm_open[c] = 0;
      groups = 0;
      refusals = model.backlog_refusals;
      for (int index = 0; index < stretches; index++) begin
        storm($urandom_range(120, 20));
        groups += storm_words / 8;
      end

      // every packet ends, so the channels are idle at the checkpoint
      wait_link_quiet();
      foreach (storm_channels[index])
        link.burst(storm_channels[index], 1, 1, 8);
      link.idle();
      link.pad();
      checkpoint(where);
      check_counters(where);
      foreach (storm_channels[index])
        check_channel_stats(storm_channels[index], where);
      foreach (storm_counts[what])
        $display("%0d x %s", storm_counts[what], what);
      $display("%0d groups at the full rate in %0d stretches", groups, stretches);
      if (model.backlog_refusals == refusals)
        fail($sformatf("%s: no burst was refused behind the write backlog", where));
      if (!storm_counts.exists("later burst control word in a group"))
        fail($sformatf("%s: no group held a later burst control word", where));
    end
    if (commit_exact == 0 || commit_cycle_max > 8)
      fail($sformatf("random protocol errors: %0d commit cycles checked, largest %0d (at most 8)", commit_exact,
                     commit_cycle_max));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // flush with an overflow drop in flight

  // A train of six SOP bursts on channels with packets started refuses its last burst behind the write backlog,
  // and that group is sampled at edge P. rst_core_n falls so that the flush reaches the clk_rx logic at edge
  // P + lag: the reset synchronizer takes clk_core up at its second edge after the fall, the request sets at that
  // edge, and the request synchronizer raises the flush after two clk_rx edges, so the logic is flushed from the
  // third clk_rx edge after the request. A simulated flop never resolves late, so the drop counts exactly when the
  // lag is at least FLUSH_DROP_LAG. A late first stage would count it from a lag one smaller.
  localparam int FLUSH_TRAIN = 6;
  localparam int FLUSH_DROP_LAG = 5;

  function automatic realtime next_core_edge(realtime after);
    realtime first;
    first = core_phase + 0.1;
    return first + CORE_PERIOD * $ceil((after - first) / CORE_PERIOD + 1.0e-6);
  endfunction

  task automatic flush_after_refusal(int lag);
    string where;
    realtime start_edge;
    realtime flushed;
    realtime request;
    realtime fall;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    bit error;
    realtime t_start;
    realtime t_end;
    int refusals;
    where = $sformatf("overflow drop %0d clk_rx cycles before the flush", lag);
    wait_link_quiet();
    wait_drain();
    for (int chan = 160; chan < 160 + FLUSH_TRAIN; chan++)
      link.burst(8'(chan), 1, 7, 0);
    link.idle();
    link.pad();
    wait_link_quiet();
    wait_drain();
    apb_read(A_OVERFLOW_DROPS, drops_before, error, t_start, t_end);
    refusals = model.backlog_refusals;

    // an edge from which the train's last group and the request land with a margin to the clk_rx edges
    forever begin
      @(posedge clk_rx);
      start_edge = $realtime;
      flushed = start_edge + (FLUSH_TRAIN + 1 + lag) * rx_period;
      request = next_core_edge(flushed - 3.0 * rx_period + 0.05);
      if (request < flushed - 2.0 * rx_period - 0.05)
        break;
    end
    #0.2;
    link_window = 1;
    for (int index = 0; index < FLUSH_TRAIN; index++)
      link.burst(8'(160 + index), 1, 7, 0);
    link.idle();
    link.pad();
    fall = request - 1.5 * CORE_PERIOD;
    #(fall - $realtime);
    core_fall = $realtime;
    rst_core_n = 0;
    wait_link_quiet();
    link_window = 0;
    link_blocked = 1;
    #(RESET_HOLD);
    random_phase(CORE_PERIOD);
    release_resets(0, 1, 0);
    rx_cycles(40);
    wait_drain();
    apb_read(A_OVERFLOW_DROPS, drops_after, error, t_start, t_end);
    if (model.backlog_refusals - refusals != 1)
      fail($sformatf("%s: %0d bursts of the train refused behind the write backlog, expected 1", where,
                     model.backlog_refusals - refusals));
    if (error || drops_after - drops_before != 32'(lag >= FLUSH_DROP_LAG))
      fail($sformatf("%s: OVERFLOW_DROPS counted %0d, expected %0d", where, drops_after - drops_before,
                     lag >= FLUSH_DROP_LAG));
    else
      $display("%s: OVERFLOW_DROPS counted %0d", where, drops_after - drops_before);
  endtask

  task automatic run_flush_drop();
    reset_all();
    latency_wanted = 0;
    model.measure_enable = 0;
    // From a lag of 2 the request reaches clk_core before the train's last group reaches the pins.
    for (int lag = 3; lag <= 8; lag++)
      flush_after_refusal(lag);
    check_counters("flush with an overflow drop in flight");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // overflow

  // one burst of the link, closed at once by an idle control word
  task automatic send_burst(int chan, bit sop, int words, int eop_bytes);
    link.burst(8'(chan), sop, words, eop_bytes);
    link.idle();
    link.pad();
  endtask

  // Bring the write side to an entry boundary with one-segment packets, so that fills are exact.
  task automatic align_fifo(string where);
    int level;
    set_credits(CREDIT_FREE);
    model.may_refuse_next = 0;
    model.phase_next = 0;
    wait_link_quiet();
    wait_drain();
    model.settle();
    check_drained_level(where, level);
    if (level > 0 && level < 4) begin
      repeat (4 - level)
        send_burst(60, 1, 1, 8);
      wait_link_quiet();
      wait_drain();
      model.settle();
      check_drained_level(where, level);
      if (level != 0)
        fail($sformatf("%s: FIFO_LEVEL reads %0d after alignment", where, level));
    end
  endtask

  task automatic expect_level(int expected, string where);
    expect_read(A_FIFO_LEVEL, 32'(expected), where);
  endtask

  task automatic expect_flag(bit expected, string where);
    if (fc_seen !== expected)
      fail($sformatf("%s: fc_high_water is %b, expected %b", where, fc_seen, expected));
  endtask

  // Write HW_THRESHOLD and check the flag 4 clk_rx cycles after the write completes.
  task automatic threshold_step(int threshold, bit expected, string where);
    expect_write(A_HW_THRESHOLD, 32'(threshold), 0, where);
    rx_cycles(5);
    expect_flag(expected, $sformatf("%s, threshold %0d", where, threshold));
  endtask

  // With credits withheld from an aligned, drained FIFO, egress reads 16 entries and stops. A 32-word burst is
  // 16 segments (4 entries), so after k bursts the occupancy is 4k - 16 entries. The 20th burst finds 16 free
  // segments, fewer than ADMIT_ROOM, so 19 are admitted. Channel 150 opens a packet that is refused in its second
  // burst, whose terminator then takes one of the free segments, and channel 210 one refused at its SOP.
  task automatic exact_fill(int phase, string where);
    longint beats_before;
    int entries;
    int admitted;
    admitted = 1 + (4 * FIFO_ENTRIES + 4 * CREDITS - ADMIT_ROOM) / 16;
    beats_before = beats;
    set_credits(CREDIT_WITHHOLD);
    model.may_refuse_next = 1;
    model.phase_next = phase;
    for (int index = 1; index <= 26; index++) begin
      case (index)
        6:  send_burst(150, 1, 32, 0);
        21: send_burst(150, 0, 32, 0);
        22: send_burst(210, 1, 32, 0);
        23: send_burst(150, 0, 32, 0);
        24: send_burst(210, 0, 32, 8);
        25: send_burst(150, 0, 32, 3);
        default: send_burst(1 + 37 * (index % 7), 1, 32, 8);
      endcase
      wait_link_quiet();
      rx_cycles(24);
      entries = index <= 4 ? 0 : 4 * (index < admitted ? index : admitted) - 16;
      expect_flag(entries >= 48, $sformatf("%s, after burst %0d", where, index));
      if (index == 10) begin
        expect_level(4 * entries, $sformatf("%s, after burst 10", where));
        threshold_step(entries, 1, where);
        threshold_step(entries + 1, 0, where);
        threshold_step(48, 0, where);
      end
    end
    rx_cycles(40);
    expect_level(16 * admitted - 4 * CREDITS + 1, where);
    expect_flag(1, where);
    threshold_step(4 * admitted - 16, 1, where);
    threshold_step(4 * admitted - 14, 0, where);
    threshold_step(0, 1, where);
    threshold_step(48, 1, where);
    if (beats - beats_before != CREDITS)
      fail($sformatf("%s: %0d beats with credits withheld, expected %0d", where, beats - beats_before, CREDITS));
    model.may_refuse_next = 0;
    model.phase_next = 0;

    set_credits(CREDIT_FREE);
    wait_drain();
    model.settle();
    if (!model.admitted_in_phase.exists(phase) || model.admitted_in_phase[phase] != admitted)
      fail($sformatf("%s: %0d bursts admitted, expected %0d", where,
                     model.admitted_in_phase.exists(phase) ? model.admitted_in_phase[phase] : 0, admitted));
    if (!model.refused_in_phase.exists(phase) || model.refused_in_phase[phase] != 23 - admitted)
      fail($sformatf("%s: %0d bursts refused, expected %0d", where,
                     model.refused_in_phase.exists(phase) ? model.refused_in_phase[phase] : 0, 23 - admitted));
    check_counters(where);
  endtask

  // DR-2: the FIFO is filled to 48 free segments, then 7-word bursts arrive every cycle, then a 32-word and a
  // 42-word burst. The number of 7-word bursts moves the 32-word burst across the admission boundary.
  task automatic boundary_fill(int offset, string where);
    logic [31:0] level;
    bit error;
    realtime t_start;
    realtime t_end;
    int sevens;
    int room;
    int admitted;
    int expected;
    int phase;
    phase = 10 + offset;
    sevens = 6 + offset;
    set_credits(CREDIT_WITHHOLD);
    link_window = 1;
    for (int index = 0; index < 17; index++)
      link.burst(8'(1 + 37 * (index % 7)), 1, 32, 8);
    link.idle();
    link.pad();
    wait_link_quiet();
    rx_cycles(40);
    expect_level(208, $sformatf("%s, before the boundary", where));

    model.may_refuse_next = 1;
    model.phase_next = phase;
    for (int index = 0; index < sevens; index++)
      link.burst(8'(10 + 64 * (index % 4)), 1, 7, 8);
    link.burst(14, 1, 32, 8);
    link.burst(142, 1, 42, 8);
    link.idle();
    link.pad();
    wait_link_quiet();
    link_window = 0;
    model.may_refuse_next = 0;
    model.phase_next = 0;
    rx_cycles(40);

    // the writer never passes the reader by more than the FIFO
    apb_read(A_FIFO_LEVEL, level, error, t_start, t_end);
    if (error || level > 4 * FIFO_ENTRIES || level < 208)
      fail($sformatf("%s: FIFO_LEVEL reads %0d after the boundary (PSLVERR %0d)", where, level, error));
    expect_flag(1, where);

    set_credits(CREDIT_FREE);
    wait_drain();
    model.settle();

    // admission by the rule as written, with 48 free segments
    room = 48;
    expected = 0;
    for (int index = 0; index < sevens + 2; index++) begin
      if (room >= ADMIT_ROOM) begin
        expected++;
        room -= index < sevens ? 4 : 16;
      end else begin
        room = -1000;
      end
    end
    admitted = model.admitted_in_phase.exists(phase) ? model.admitted_in_phase[phase] : 0;
    if (admitted != expected)
      fail($sformatf("%s: %0d of %0d bursts admitted at the boundary, expected %0d", where, admitted, sevens + 2,
                     expected));
    $display("%s: %0d of %0d bursts admitted at the boundary (%0d by the rule alone)", where, admitted, sevens + 2,
             expected);
  endtask

  task automatic read_level(output int level);
    logic [31:0] data;
    bit error;
    realtime t_start;
    realtime t_end;
    apb_read(A_FIFO_LEVEL, data, error, t_start, t_end);
    if (error)
      fail("read of FIFO_LEVEL ended with PSLVERR");
    level = int'(data);
  endtask

  // Bring FIFO_LEVEL to target with credits withheld.
  task automatic fill_level(int target, string where);
    int level;
    set_credits(CREDIT_WITHHOLD);
    link_window = 1;
    level = 0;
    while (level < target - 25) begin
      repeat (4)
        send_burst(1, 1, 9, 8);
      wait_link_quiet();
      rx_cycles(30);
      read_level(level);
    end
    while (level < target - 5) begin
      send_burst(1, 1, 9, 8);
      wait_link_quiet();
      rx_cycles(30);
      read_level(level);
    end
    while (level < target) begin
      send_burst(1, 1, 1, 8);
      wait_link_quiet();
      rx_cycles(30);
      read_level(level);
    end
    if (level != target)
      fail($sformatf("%s: FIFO_LEVEL reached %0d, not %0d", where, level, target));
  endtask

  function automatic int phase_count(int phase, bit admitted);
    if (admitted)
      return model.admitted_in_phase.exists(phase) ? model.admitted_in_phase[phase] : 0;
    return model.refused_in_phase.exists(phase) ? model.refused_in_phase[phase] : 0;
  endfunction

  // M-2: with 18 + k segments free, channel 9 (a packet with segments written) sends either a new SOP burst,
  // whose rule-1 terminator takes one of them (admitted only for k >= 1), or a 40-word burst of the same packet
  // (admitted for k >= 0, cut at 16 segments and ended by a terminator).
  task automatic reserve_boundary(int k, bit continued, string where);
    int target;
    int phase;
    bit expected;
    phase = 40 + 2 * (k + 1) + continued;
    target = 4 * FIFO_ENTRIES - ADMIT_ROOM - k;
    align_fifo(where);
    send_burst(9, 1, 8, 0);
    wait_link_quiet();
    wait_drain();
    fill_level(target, where);

    model.may_refuse_next = 1;
    model.phase_next = phase;
    if (continued)
      send_burst(9, 0, 40, 8);
    else
      send_burst(9, 1, 32, 8);
    wait_link_quiet();
    model.may_refuse_next = 0;
    model.phase_next = 0;
    link_window = 0;
    rx_cycles(40);
    set_credits(CREDIT_FREE);
    wait_drain();
    model.settle();
    // Rule 6 keeps two segments beyond BurstMax, one of them for the terminator that rule 1 writes ahead of an SOP
    // burst, so both cases are admitted from 18 free segments.
    expected = k >= 0;
    if (phase_count(phase, 1) != expected || phase_count(phase, 0) != !expected)
      fail($sformatf("%s: %0d admitted and %0d refused with %0d segments free, expected %0d admitted", where,
                     phase_count(phase, 1), phase_count(phase, 0), ADMIT_ROOM + k, expected));
    check_counters(where);
  endtask

  // M-4 and M-5: terminators written into the last free segments, then owed until one credit frees an entry. Each
  // packet gets exactly one terminator, and a later SOP on its channel counts a protocol error. Channels 118 to 121
  // open packets that are refused at SOP while the credit comes back 1 to 4 cycles after the burst control word.
  task automatic owed_terminators(string where);
    set_credits(CREDIT_FREE);
    align_fifo(where);
    for (int chan = 100; chan < 118; chan++)
      send_burst(chan, 1, 8, 0);
    wait_link_quiet();
    wait_drain();

    set_credits(CREDIT_WITHHOLD);
    model.may_refuse_next = 1;
    model.phase_next = 50;
    link_window = 1;
    for (int index = 0; index < 22; index++)
      send_burst(1 + 37 * (index % 7), 1, 32, 8);
    send_burst(2, 1, 8, 8);
    for (int chan = 100; chan < 118; chan++)
      send_burst(chan, 0, 8, 0);
    wait_link_quiet();
    rx_cycles(40);

    set_credits(CREDIT_PULSES);
    credit_pulses = 1;
    rx_cycles(40);
    for (int chan = 118; chan < 122; chan++) begin
      send_burst(chan, 1, 8, 0);
      while (link.queue.size() > 0)
        @(posedge clk_rx);
      repeat (chan - 118)
        @(posedge clk_rx);
      credit_pulses = 1;
      rx_cycles(30);
    end
    model.may_refuse_next = 0;
    model.phase_next = 0;
    link_window = 0;

    set_credits(CREDIT_FREE);
    wait_drain();
    model.settle();
    for (int chan = 100; chan < 122; chan++)
      send_burst(chan, 1, 8, 8);
    send_burst(2, 1, 8, 8);
    wait_link_quiet();
    wait_drain();
    check_counters(where);
    check_channel_stats(100, where);
    check_channel_stats(2, where);
  endtask


  // A train of 7-word SOP bursts on channels 160 to 169, whose packets have segments, then a second SOP burst on
  // 169, a burst control word with a bad CRC on channel 20 and an SOP on channel 21. Every group of the train opens
  // a packet burst, so the drain writes only once the link has gone quiet, and no burst is refused for it. With 72
  // segments free the write backlog refuses 165, and its terminator is written three cycles after the group of 21,
  // once no more than 8 slots wait, 11 admitted in all. With 71 free the write side starts one slot further on, and the
  // backlog refuses 164 and the first burst on 169. The second burst on 169 takes that owed terminator, and 164's
  // is written two cycles after the group of 21, 10 in all. With 67 free and 5 words after the bad word the rulings
  // are those of 71, 10 in all.
  task automatic owed_take_at_limit(int free_before, int bad_words, string where);
    int phase;
    int admitted;
    admitted = free_before == 72 ? 11 : 10;
    phase = free_before;
    align_fifo(where);
    for (int chan = 160; chan < 170; chan++)
      send_burst(chan, 1, 8, 0);
    wait_link_quiet();
    wait_drain();
    model.settle();

    fill_level(4 * FIFO_ENTRIES - free_before, where);
    model.may_refuse_next = 1;
    model.phase_next = phase;
    for (int chan = 160; chan < 170; chan++)
      link.burst(8'(chan), 1, 7, 8);
    link.burst(169, 1, 7, 8);
    link.burst(20, 1, bad_words, 8, 0, 24'h000001);
    link.burst(21, 1, 7, 8);
    link.idle();
    link.pad();
    wait_link_quiet();
    link_window = 0;
    model.may_refuse_next = 0;
    model.phase_next = 0;
    rx_cycles(40);
    set_credits(CREDIT_FREE);
    wait_drain();
    model.settle();
    if (phase_count(phase, 1) != admitted || phase_count(phase, 0) != 12 - admitted)
      fail($sformatf("%s: %0d admitted and %0d refused, expected %0d admitted", where, phase_count(phase, 1),
                     phase_count(phase, 0), admitted));
    check_counters(where);
    check_channel_stats(21, where);
  endtask

  task automatic run_overflow();
    reset_all();
    model.lazy = 1;
    model.measure_enable = 0;
    link_valid_pct = 100;

    exact_fill(1, "first fill");
    check_channel_stats(150, "first fill");
    check_channel_stats(210, "first fill");
    check_channel_stats(149, "first fill");

    for (int offset = 0; offset < 4; offset++) begin
      align_fifo($sformatf("boundary %0d", offset));
      boundary_fill(offset, $sformatf("boundary %0d", offset));
    end
    check_counters("boundary");

    // many refusals, with packets cut in the middle
    align_fifo("many drops");
    set_credits(CREDIT_WITHHOLD);
    model.may_refuse_next = 1;
    model.phase_next = 30;
    link_window = 1;
    link.burst(30, 1, 32, 0);
    link.burst(231, 1, 16, 0);
    for (int index = 0; index < 80; index++)
      link.burst(8'(1 + 37 * (index % 7)), 1, 16 + index % 17, 1 + index % 8);
    link.burst(30, 0, 32, 0);
    link.burst(231, 0, 32, 5);
    link.burst(30, 0, 9, 2);
    link.idle();
    link.pad();
    wait_link_quiet();
    link_window = 0;
    model.may_refuse_next = 0;
    model.phase_next = 0;
    rx_cycles(40);
    set_credits(CREDIT_FREE);
    wait_drain();
    model.settle();
    check_counters("many drops");
    if (!model.refused_in_phase.exists(30) || model.refused_in_phase[30] < 10)
      fail("many drops: fewer than 10 bursts refused");

    // no space may leak: the same fill again
    align_fifo("second fill");
    exact_fill(2, "second fill");

    for (int k = -1; k <= 1; k++) begin
      reserve_boundary(k, 0, $sformatf("new SOP with %0d free segments", ADMIT_ROOM + k));
      reserve_boundary(k, 1, $sformatf("40-word burst with %0d free segments", ADMIT_ROOM + k));
    end
    owed_terminators("owed terminators");
    owed_take_at_limit(72, 7, "owed terminator taken, 72 free");
    owed_take_at_limit(71, 7, "owed terminator taken, 71 free");
    owed_take_at_limit(67, 5, "owed terminator taken, 67 free, 8 slots waiting");
    align_fifo("end");
    check_counters("end");
    if (commit_exact == 0 || commit_later.size() > 0)
      fail($sformatf("overflow: %0d commit cycles checked with credits free, %0d still waiting", commit_exact,
                     commit_later.size()));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // resets

  task automatic wait_close();
    realtime previous;
    int cycles;
    previous = model.last_close;
    cycles = 0;
    while (model.last_close == previous && cycles < 2000) begin
      @(posedge clk_rx);
      cycles++;
    end
  endtask

  // The first APB access allowed after rst_apb_n rises: its setup phase in the 3rd pclk cycle.
  task automatic first_apb_read(logic [11:0] address, logic [31:0] expected, string where);
    logic [31:0] data;
    bit error;
    realtime t_start;
    realtime t_end;
    bit abandoned;
    @(pclk_seen);
    @(pclk_seen);
    apb_access(0, address, 0, data, error, t_start, t_end, abandoned);
    if (error || data !== expected)
      fail($sformatf("%s: first read of 0x%03h gives 0x%08h (PSLVERR %0d), expected 0x%08h", where, address, data,
                     error, expected));
  endtask

  // STAT_LOW read as soon as clk_rx is out of reset (DR-9)
  task automatic early_stat_read(realtime rise, int chan, string where);
    while ($realtime < rise + 16.0 * rx_period)
      @(pclk_seen);
    check_stat(STAT_BYTES, chan, where);
  endtask

  task automatic reset_rx_case(int step);
    string where;
    realtime rise;
    where = $sformatf("rst_rx_n %0d clk_rx cycles after a close", step);
    $display("%0.1f ns: %s", $realtime, where);
    set_credits(step % 3 == 0 ? CREDIT_RANDOM : CREDIT_FREE);
    if (step % 4 == 0)
      expect_write(A_HW_THRESHOLD, 32'(20 + step), 0, where);
    start_traffic(72);
    rx_cycles(40 + $urandom_range(40));
    wait_close();
    repeat (step)
      @(posedge clk_rx);
    random_phase(rx_period);
    assert_resets(1, 0, 0);
    if (step % 2 == 1)
      link.forget_packets();
    #(RESET_HOLD);
    release_resets(1, 0, 0);
    rise = $realtime;
    early_stat_read(rise, 64, where);
    rx_cycles(60);
    set_credits(CREDIT_FREE);
    if (step % 4 == 3) begin
      checkpoint(where);
      check_counters(where);
      expect_read(A_HW_THRESHOLD, 48, where);
    end
  endtask

  task automatic reset_core_case(int step);
    string where;
    longint beats_before;
    where = $sformatf("rst_core_n %0d clk_rx cycles after a close", step);
    $display("%0.1f ns: %s", $realtime, where);
    set_credits(step % 3 == 0 ? CREDIT_RANDOM : (step % 5 == 1 ? CREDIT_WITHHOLD : CREDIT_FREE));
    start_traffic(step % 5 == 1 ? 40 : 72);
    rx_cycles(40 + $urandom_range(40));
    link.stopping = 1;
    link.pause();
    wait_link_quiet();
    link_run = 0;
    link.stopping = 0;
    repeat (step)
      @(posedge clk_rx);
    random_phase(rx_period);
    assert_resets(0, 1, 0);
    if (step % 2 == 1)
      link.forget_packets();
    #(RESET_HOLD);
    random_phase(CORE_PERIOD);
    release_resets(0, 1, 0);

    // egress holds 16 credits again: more than 16 entries arrive with credits withheld
    if (step % 5 == 1) begin
      set_credits(CREDIT_WITHHOLD);
      beats_before = beats;
      start_traffic(30);
      for (int cycles = 0; cycles < 400 && model.exp.size() < 100; cycles += 10)
        rx_cycles(10);
      rx_cycles(60);
      if (beats - beats_before != CREDITS)
        fail($sformatf("%s: %0d beats with credits withheld after the reset, expected %0d", where,
                       beats - beats_before, CREDITS));
    end else begin
      start_traffic(72);
      rx_cycles(60);
    end
    set_credits(CREDIT_FREE);
    if (step % 4 == 2) begin
      checkpoint(where);
      check_counters(where);
      check_channel_stats(64, where);
    end
  endtask

  task automatic reset_together_case(int step);
    string where;
    realtime rise;
    where = $sformatf("all resets %0d clk_rx cycles after a close", step);
    $display("%0.1f ns: %s", $realtime, where);
    expect_write(A_SCRATCH, 32'hC0DE_0000 + step, 0, where);
    start_traffic(72);
    rx_cycles(40 + $urandom_range(40));
    wait_close();
    repeat (3 * step)
      @(posedge clk_rx);
    random_phase(rx_period);
    assert_resets(1, 1, 1);
    #(RESET_HOLD);
    release_resets(1, 1, 1);
    rise = $realtime;
    first_apb_read(A_SCRATCH, 0, where);
    early_stat_read(rise, 65, where);
    rx_cycles(60);
    checkpoint(where);
    check_counters(where);
    expect_read(A_HW_THRESHOLD, 48, where);
  endtask

  // An access that ends at the first or second pclk edge after rst_apb_n falls was answered before the reset, so
  // it must end as usual with the threshold written before it.
  task automatic reset_apb_case(int step);
    string where;
    logic [31:0] data;
    bit error;
    bit abandoned;
    realtime t_start;
    realtime t_end;
    where = $sformatf("rst_apb_n %0d pclk cycles into an access", step);
    expect_write(A_SCRATCH, 32'hA5A5_0000 + step, 0, where);
    expect_write(A_STAT_SELECT, 32'h0000_0140 + step, 0, where);
    expect_write(A_HW_THRESHOLD, 32'(40 + step), 0, where);
    start_traffic(72);
    @(pclk_seen);
    fork
      apb_access(0, A_HW_THRESHOLD, 0, data, error, t_start, t_end, abandoned);
      begin
        pclk_cycles(step);
        random_phase(PCLK_PERIOD);
        rst_apb_n = 0;
      end
    join
    if (abandoned)
      $display("%0.1f ns: %s, abandoned", t_start, where);
    else
      $display("%0.1f ns: %s, ended at pclk edge %0d after the fall", t_start, where, apb_end_reset_edge);
    if (!abandoned && (error || data !== 32'(40 + step)))
      fail($sformatf("%s: HW_THRESHOLD read ended at pclk edge %0d after the fall with 0x%08h (PSLVERR %0d), expected %0d",
                     where, apb_end_reset_edge, data, error, 40 + step));
    #(RESET_HOLD);
    random_phase(PCLK_PERIOD);
    rst_apb_n = 1;
    first_apb_read(A_SCRATCH, 0, where);
    expect_read(A_STAT_SELECT, 0, where);
    expect_read(A_STAT_HIGH, 0, where);
    check_counter(C_CRC, where);
    check_counter(C_PROTOCOL, where);
    expect_read(A_ID, ID_VALUE, where);
    expect_read(A_HW_THRESHOLD, 40 + step, where);
    expect_write(A_HW_THRESHOLD, 48, 0, where);
  endtask

  // An access to a clk_rx register in flight when rst_rx_n falls is never carried out after the reset. It ends
  // normally only if clk_rx carried it out before the fall and the answer comes within 5 pclk cycles. With delay
  // below 0 the reset falls before the setup phase is sampled, so clk_rx cannot have carried it out.
  task automatic apb_across_rx_reset(bit write, int delay);
    string where;
    logic [31:0] data;
    bit error;
    realtime t_start;
    realtime t_end;
    realtime fall;
    bit abandoned;
    if (write)
      where = "HW_THRESHOLD write across rst_rx_n";
    else
      where = "CRC_ERRORS read across rst_rx_n";
    fall = 0;
    @(pclk_seen);
    fork
      apb_access(write, write ? A_HW_THRESHOLD : 12'h018, 32'd33, data, error, t_start, t_end, abandoned);
      begin
        if (delay < 0) begin
          #(0.5 * PCLK_PERIOD);
        end else begin
          pclk_cycles(1 + delay);
          random_phase(PCLK_PERIOD);
        end
        fall = $realtime;
        assert_resets(1, 0, 0);
      end
    join
    if ((delay < 0 || t_end > fall + 5.0 * PCLK_PERIOD) && !error)
      fail($sformatf("%s: access from %0.1f ns to %0.1f ns ended without PSLVERR, reset fell at %0.1f ns", where,
                     t_start, t_end, fall));
    #(RESET_HOLD);
    release_resets(1, 0, 0);
    rx_cycles(20);
    expect_read(A_HW_THRESHOLD, 48, where);
    rx_cycles(200);
    expect_read(A_HW_THRESHOLD, 48, $sformatf("%s, later", where));
  endtask

  task automatic apb_during_rx_reset();
    string where;
    logic [31:0] data;
    bit error;
    realtime t_start;
    realtime t_end;
    where = "access during rst_rx_n";
    assert_resets(1, 0, 0);
    pclk_cycles(3);
    apb_read(12'h018, data, error, t_start, t_end);
    if (!error)
      fail($sformatf("%s: CRC_ERRORS read ended without PSLVERR", where));
    expect_write(A_HW_THRESHOLD, 5, 1, where);
    apb_read(A_FIFO_LEVEL, data, error, t_start, t_end);
    if (!error)
      fail($sformatf("%s: FIFO_LEVEL read ended without PSLVERR", where));
    expect_write(A_SCRATCH, 32'h1234_5678, 0, where);
    expect_read(A_SCRATCH, 32'h1234_5678, where);
    #(RESET_HOLD);
    release_resets(1, 0, 0);
    rx_cycles(20);
    expect_read(A_HW_THRESHOLD, 48, where);
  endtask

  // P-7: a burst is open when the FIFO is flushed. After the flush its channel is idle, so the next burst without
  // SOP is a protocol error, and nothing of the channel reaches egress. After rst_core_n alone the CRC span of
  // the link runs on across the flush.
  task automatic flush_open_burst(bit rx, int step);
    string where;
    if (rx)
      where = $sformatf("rst_rx_n %0d clk_rx cycles after an opening word", step);
    else
      where = $sformatf("rst_core_n %0d clk_rx cycles after an opening word", step);
    $display("%0.1f ns: %s", $realtime, where);
    wait_link_quiet();
    link.fill();
    link.pad();
    link.burst(4, 1, 7, 0);
    wait_link_quiet();
    repeat (step)
      @(posedge clk_rx);
    random_phase(rx_period);
    assert_resets(rx, !rx, 0);
    #(RESET_HOLD);
    random_phase(CORE_PERIOD);
    release_resets(rx, !rx, 0);
    link.burst(4, 0, 7, 8);
    link.idle();
    link.pad();
    wait_link_quiet();
    wait_drain();
    check_counter(C_PROTOCOL, where);
    check_counter(C_CRC, where);
  endtask

  // rst_rx_n alone, after which egress must have ended every open packet
  task automatic reset_rx_closes_all(string where);
    random_phase(rx_period);
    assert_resets(1, 0, 0);
    #(RESET_HOLD);
    release_resets(1, 0, 0);
    rx_cycles(80);
    checkpoint(where);
    for (int c = 0; c < CHANNELS; c++)
      if (in_packet[c])
        fail($sformatf("%s: packet of channel %0d still open at egress after the reset", where, c));
  endtask

  // After rst_rx_n egress ends exactly the packets that it had started. Round r opens three channels of each
  // group of four, all but channel 4g + (g + r) % 4, so every channel is once the closed one of a busy group.
  task automatic reset_open_map(int round);
    string where;
    where = $sformatf("rst_rx_n with open packets, round %0d", round);
    $display("%0.1f ns: %s", $realtime, where);
    set_credits(CREDIT_FREE);
    wait_link_quiet();
    wait_drain();
    for (int c = 0; c < CHANNELS; c++)
      if (c % 4 != (c / 4 + round) % 4)
        link.burst(8'(c), 1, 1 + c % 3, 0);
    link.idle();
    link.pad();
    wait_link_quiet();
    wait_drain();
    for (int c = 0; c < CHANNELS; c++)
      if (in_packet[c] != (c % 4 != (c / 4 + round) % 4))
        fail($sformatf("%s: packet of channel %0d is %0s at egress before the reset", where, c,
                       in_packet[c] ? "open" : "closed"));
    reset_rx_closes_all(where);
  endtask

  // The open-packet map of egress, slot by slot. A marker packet on channel 0 shows where the stream stands, and
  // padding packets then place the one-segment SOP burst of channel c in slot (c + round) % 4. Groups of four
  // channels close again with one-segment EOP bursts, in the same slots, every other group and in alternate pairs
  // of rounds. After rst_rx_n egress must end exactly the packets left open.
  task automatic reset_slot_map(int round);
    string where;
    int padding;
    bit closes;
    where = $sformatf("rst_rx_n with open packets by slot, round %0d", round);
    $display("%0.1f ns: %s", $realtime, where);
    set_credits(CREDIT_FREE);
    wait_link_quiet();
    wait_drain();
    send_burst(0, 1, 1, 8);
    wait_link_quiet();
    wait_drain();
    padding = (round - last_slot - 1 + 8) % 4;
    for (int index = 0; index < padding; index++)
      link.burst(0, 1, 1, 8);
    for (int c = 0; c < CHANNELS; c++)
      link.burst(8'(c), 1, 1 + c % 2, 0);
    for (int c = 0; c < CHANNELS; c++)
      if (((c / 4) + (round / 4)) % 2 == 0)
        link.burst(8'(c), 0, 1 + c % 2, 1 + c % 8);
    link.idle();
    link.pad();
    wait_link_quiet();
    wait_drain();
    for (int c = 0; c < CHANNELS; c++) begin
      closes = ((c / 4) + (round / 4)) % 2 == 0;
      if (in_packet[c] == closes)
        fail($sformatf("%s: packet of channel %0d is %0s at egress before the reset", where, c,
                       in_packet[c] ? "open" : "closed"));
    end
    reset_rx_closes_all(where);
  endtask

  // A reset falls while fc_high_water is set: 24 entries against 16 credits withheld leave 8 entries, above a
  // threshold of 2. The flag monitor checks the edge at which it reads 0.
  task automatic high_water_reset(bit rx, int step);
    string where;
    int edge_count;
    where = $sformatf("%0s with fc_high_water set, %0d", rx ? "rst_rx_n" : "rst_core_n", step);
    $display("%0.1f ns: %s", $realtime, where);
    set_credits(CREDIT_FREE);
    wait_link_quiet();
    wait_drain();
    expect_write(A_HW_THRESHOLD, 2, 0, where);
    set_credits(CREDIT_WITHHOLD);
    for (int index = 0; index < 6; index++)
      send_burst(1 + 37 * index, 1, 32, 8);
    wait_link_quiet();
    rx_cycles(24 + step);
    random_phase(rx_period);
    if (fc_high_water !== 1'b1)
      fail($sformatf("%s: fc_high_water is %b before the reset, expected 1", where, fc_high_water));
    assert_resets(rx, !rx, 0);
    edge_count = 0;
    do begin
      @(rx_seen);
      edge_count++;
    end while (fc_seen !== 1'b0 && edge_count < 20);
    $display("%s: fc_high_water reads 0 from clk_rx edge %0d after the fall", where, edge_count);
    #(RESET_HOLD);
    random_phase(CORE_PERIOD);
    release_resets(rx, !rx, 0);
    rx_cycles(20);
    set_credits(CREDIT_FREE);
    if (!rx)
      expect_write(A_HW_THRESHOLD, 48, 0, where);
    checkpoint(where);
    expect_read(A_HW_THRESHOLD, 48, where);
  endtask

  task automatic run_resets();
    watchdog_ns = 120000.0;
    // random start: clocks run with no reset, and nothing is checked until the first reset
    #(20.0);
    reset_all();
    latency_wanted = 1;
    model.measure_enable = 1;
    traffic_shape(64, 16, 4);
    start_traffic(72);
    rx_cycles(300);
    checkpoint("first reset");
    check_counters("first reset");

    for (int step = 0; step < 16; step++)
      reset_rx_case(step);
    checkpoint("rst_rx_n cases");
    check_counters("rst_rx_n cases");

    for (int step = 0; step < 16; step++)
      reset_core_case(step);
    checkpoint("rst_core_n cases");
    check_counters("rst_core_n cases");

    for (int step = 0; step < 4; step++)
      reset_together_case(step);
    for (int step = 0; step < 5; step++)
      reset_apb_case(step);
    checkpoint("rst_apb_n cases");

    apb_across_rx_reset(1, -1);
    apb_across_rx_reset(0, -1);
    apb_across_rx_reset(1, 0);
    apb_across_rx_reset(0, 1);
    apb_across_rx_reset(1, 2);
    apb_during_rx_reset();

    for (int step = 0; step < 4; step++)
      high_water_reset(step % 2 == 0, step);

    checkpoint("flush of an open burst");
    for (int step = 0; step < 6; step++)
      flush_open_burst(0, step);
    for (int step = 0; step < 6; step++)
      flush_open_burst(1, step);

    for (int round = 0; round < 4; round++)
      reset_open_map(round);
    for (int c = 0; c < CHANNELS; c++) begin
      sop_slots[c] = 0;
      eop_slots[c] = 0;
    end
    for (int round = 0; round < 8; round++)
      reset_slot_map(round);
    for (int c = 1; c < CHANNELS; c++)
      if (sop_slots[c] != 4'hF || eop_slots[c] != 4'hF)
        fail($sformatf("slot map: channel %0d had SOP in slots %b and EOP in slots %b, not in all four", c,
                       sop_slots[c], eop_slots[c]));

    start_traffic(72);
    rx_cycles(200);
    checkpoint("end");
    check_counters("end");
    check_channel_stats(64, "end");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // APB

  // STAT_LOW reads back to back while channels 7 and 9 close 15-word bursts every other clk_rx cycle at 100% valid,
  // so the read takes the free cycle between two closes of its half.
  task automatic stat_race_two_channels();
    logic [31:0] data;
    bit error;
    realtime t_start;
    realtime t_end;
    int id;
    link.channels.delete();
    link.channels.push_back(8'd7);
    link.channels.push_back(8'd9);
    link.max_open = 2;
    link.short_pct = 0;
    link.fixed_burst = 15;
    for (int window = 0; window < 6; window++) begin
      id = C_STAT + (window % 2 == 0 ? STAT_BYTES : STAT_PACKETS) * CHANNELS + (window < 4 ? 7 : 9);
      expect_write(A_STAT_SELECT, {22'h0, 2'((id - C_STAT) / CHANNELS), 8'((id - C_STAT) % CHANNELS)}, 0,
                   "two-channel race");
      start_traffic(60);
      rx_cycles(20);
      link_window = 1;
      for (int index = 0; index < 6; index++) begin
        rx_cycles($urandom_range(3));
        apb_read(A_STAT_LOW, data, error, t_start, t_end);
        if (error)
          fail("two-channel race: STAT_LOW read ended with PSLVERR");
        else if (!model.counter_ok(id, longint'(data), t_start - COUNTER_SLACK, t_end))
          fail($sformatf("two-channel race: STAT_LOW of %s reads %0d, no value that the counter held during the read",
                         counter_name(id), data));
      end
      link_window = 0;
      checkpoint("two-channel race");
    end
    link.fixed_burst = 0;
    check_channel_stats(7, "two-channel race");
    check_channel_stats(9, "two-channel race");
  endtask

  task automatic run_apb();
    logic [11:0] unmapped[8] = '{12'h028, 12'h02C, 12'h03C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] read_only[9] = '{A_ID, A_FIFO_LEVEL, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024,
                                  A_STAT_LOW};
    logic [31:0] data;
    bit error;
    realtime t_start;
    realtime t_end;
    longint value;
    int id;

    reset_all();
    latency_wanted = 1;
    model.measure_enable = 1;

    // reset values
    expect_read(A_ID, ID_VALUE, "reset value");
    expect_read(A_SCRATCH, 0, "reset value");
    expect_read(A_HW_THRESHOLD, 48, "reset value");
    expect_read(A_FIFO_LEVEL, 0, "reset value");
    check_counters("reset value");
    expect_read(A_STAT_SELECT, 0, "reset value");
    expect_read(A_STAT_LOW, 0, "reset value");
    expect_read(A_STAT_HIGH, 0, "reset value");
    expect_flag(0, "reset value");

    // read and write
    foreach (read_only[index]) begin
      expect_write(read_only[index], 32'hFFFF_FFFF, 1, "read-only register");
    end
    expect_write(A_STAT_HIGH, 32'hFFFF_FFFF, 1, "read-only register");
    expect_read(A_ID, ID_VALUE, "after writes to read-only registers");
    expect_read(A_HW_THRESHOLD, 48, "after writes to read-only registers");
    check_counters("after writes to read-only registers");
    expect_read(A_STAT_HIGH, 0, "after writes to read-only registers");
    foreach (unmapped[index]) begin
      expect_write(unmapped[index], 32'hFFFF_FFFF, 1, "unmapped address");
      apb_read(unmapped[index], data, error, t_start, t_end);
      if (!error)
        fail($sformatf("read of unmapped address 0x%03h ended without PSLVERR", unmapped[index]));
    end
    expect_read(A_SCRATCH, 0, "after writes to unmapped addresses");
    expect_read(A_STAT_SELECT, 0, "after writes to unmapped addresses");

    expect_write(A_SCRATCH, 32'hFFFF_FFFF, 0, "SCRATCH");
    expect_read(A_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    expect_write(A_SCRATCH, 32'hA5A5_5A5A, 0, "SCRATCH");
    expect_read(A_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
    expect_write(A_SCRATCH + 12'h3, 32'h1234_5678, 0, "SCRATCH, low address bits set");
    expect_read(A_SCRATCH + 12'h1, 32'h1234_5678, "SCRATCH, low address bits set");
    expect_read(A_ID + 12'h2, ID_VALUE, "ID, low address bits set");

    // threshold and flag
    expect_write(A_HW_THRESHOLD, 32'hFFFF_FF8A, 0, "HW_THRESHOLD");
    expect_read(A_HW_THRESHOLD, 32'h0A, "HW_THRESHOLD, bits above 6");
    threshold_step(0, 1, "empty FIFO");
    threshold_step(1, 0, "empty FIFO");
    threshold_step(64, 0, "empty FIFO");
    threshold_step(48, 0, "empty FIFO");

    expect_write(A_STAT_SELECT, 32'h0000_03FF, 0, "STAT_SELECT");
    expect_read(A_STAT_SELECT, 32'h0000_03FF, "STAT_SELECT");
    apb_read(A_STAT_LOW, data, error, t_start, t_end);
    if (!error)
      fail("STAT_LOW read with counter select 3 ended without PSLVERR");
    expect_write(A_STAT_SELECT, 32'hFFFF_FE01, 0, "STAT_SELECT");
    expect_read(A_STAT_SELECT, 32'h0000_0201, "STAT_SELECT, unused bits");

    // statistics of every kind against the model
    traffic_shape(1, 6, 4);
    link.crc_flip_pct = 2;
    start_traffic(72);
    rx_cycles(1500);
    checkpoint("statistics");
    check_channel_stats(0, "statistics");
    check_traffic_stats(6, "statistics");
    check_counters("statistics");

    // STAT_LOW reads against updates of the same channel: before or after, never a mix
    link.crc_flip_pct = 0;
    traffic_shape(7, 1, 1);
    link.short_pct = 100;
    start_traffic(60);
    for (int index = 0; index < 24; index++) begin
      id = C_STAT + (index % 2 == 0 ? STAT_PACKETS : STAT_BYTES) * CHANNELS + 7;
      if (index < 2)
        expect_write(A_STAT_SELECT, {22'h0, 2'(index % 2), 8'd7}, 0, "race");
      else if (index % 2 == 0)
        expect_write(A_STAT_SELECT, {22'h0, 2'(STAT_PACKETS), 8'd7}, 0, "race");
      else
        expect_write(A_STAT_SELECT, {22'h0, 2'(STAT_BYTES), 8'd7}, 0, "race");
      rx_cycles($urandom_range(12));
      apb_read(A_STAT_LOW, data, error, t_start, t_end);
      value = longint'(data);
      if (error)
        fail("race: STAT_LOW read ended with PSLVERR");
      else if (!model.counter_ok(id, value, t_start - COUNTER_SLACK, t_end))
        fail($sformatf("race: STAT_LOW of %s reads %0d, no value that the counter held during the read",
                       counter_name(id), value));
      expect_read(A_STAT_HIGH, 0, "race");
    end
    checkpoint("race");
    check_channel_stats(7, "race");
    stat_race_two_channels();
    $display("APB: at most %0d wait states", apb_max_waits);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // register crossing across rst_apb_n

  // The first access after rst_apb_n may wait for the answer of the access that the reset abandoned, so it is
  // allowed 2 us of wait states.
  localparam int ABANDONED_WAITS = 500;
  localparam logic [11:0] A_DISCARDED_BURSTS = 12'h024;

  // one access with its setup phase in the 3rd pclk cycle after rst_apb_n rises
  task automatic access_after_apb_reset(bit write, logic [11:0] address, logic [31:0] value, string where);
    logic [31:0] data;
    bit error;
    realtime t_start;
    realtime t_end;
    bit abandoned;
    @(pclk_seen);
    @(pclk_seen);
    apb_access(write, address, value, data, error, t_start, t_end, abandoned, ABANDONED_WAITS);
    $display("%s: first access after rst_apb_n took %0.1f ns", where, t_end - t_start);
    if (abandoned)
      fail($sformatf("%s: first access after rst_apb_n was cut short by a reset", where));
    else if (error)
      fail($sformatf("%s: %0s of 0x%03h ended with PSLVERR", where, write ? "write" : "read", address));
    else if (!write && data !== value)
      fail($sformatf("%s: first read of 0x%03h gives 0x%08h, expected 0x%08h", where, address, data, value));
  endtask

  // Channel 5 holds 720 bytes, and a STAT_LOW read of it waits while bursts of channels 1 to 4 close in every
  // clk_rx cycle. rst_apb_n abandons that read, and the first access after the reset must get its own answer or
  // carry out its own write. The number of clk_rx accesses before the read sets the request toggle that the reset
  // puts back to 0, so both counts are run.
  task automatic abandoned_stat_read(bit odd, bit write);
    string where;
    logic [31:0] data;
    bit error;
    realtime t_start;
    realtime t_end;
    bit abandoned;
    int window_words;
    where = $sformatf("%0s after an abandoned STAT_LOW read, %0s count of accesses", write ? "HW_THRESHOLD write"
                      : "DISCARDED_BURSTS read", odd ? "odd" : "even");
    $display("%0.1f ns: %s", $realtime, where);
    reset_all();
    model.lazy = 1;
    model.measure_enable = 0;
    set_credits(CREDIT_FREE);
    for (int index = 0; index < 6; index++)
      link.burst(5, 1, 15, 8);
    link.idle();
    link.pad();
    wait_link_quiet();
    wait_drain();
    model.settle();

    // one or two clk_rx accesses since the reset
    expect_write(A_STAT_SELECT, {22'h0, 2'(STAT_BYTES), 8'd5}, 0, where);
    expect_read(A_STAT_LOW, 720, where);
    if (!odd)
      expect_read(A_HW_THRESHOLD, HW_THRESHOLD_RESET, where);

    // 240 groups, each closing a burst of channels 1 to 4
    model.may_refuse_next = 1;
    link_window = 1;
    for (int index = 0; index < 240; index++)
      link.burst(8'(1 + index % 4), 1, 7, 8);
    link.idle();
    link.pad();
    window_words = link.queued_words;
    while (link.queued_words == window_words)
      @(posedge clk_rx);
    rx_cycles(20);

    @(pclk_seen);
    fork
      apb_access(0, A_STAT_LOW, 0, data, error, t_start, t_end, abandoned);
      begin
        #16.0;
        rst_apb_n = 0;
        #(RESET_HOLD);
        rst_apb_n = 1;
      end
    join
    if (!abandoned)
      fail($sformatf("%s: STAT_LOW read ended at %0.1f ns with 0x%08h before rst_apb_n", where, t_end, data));
    if (write)
      access_after_apb_reset(1, A_HW_THRESHOLD, 12, where);
    else
      access_after_apb_reset(0, A_DISCARDED_BURSTS, 0, where);

    wait_link_quiet();
    link_window = 0;
    model.may_refuse_next = 0;
    rx_cycles(100);
    expect_read(A_HW_THRESHOLD, write ? 12 : HW_THRESHOLD_RESET, $sformatf("%s, later", where));
    expect_read(A_DISCARDED_BURSTS, 0, $sformatf("%s, later", where));
    expect_read(A_STAT_SELECT, 0, $sformatf("%s, later", where));
    expect_read(A_STAT_HIGH, 0, $sformatf("%s, later", where));
    set_credits(CREDIT_FREE);
    wait_drain();
    model.settle();
    checkpoint(where);
    check_counters(where);
    check_stat(STAT_BYTES, 5, where);
    expect_write(A_HW_THRESHOLD, HW_THRESHOLD_RESET, 0, where);
  endtask

  task automatic run_apb_reset_answer();
    for (int variant = 0; variant < 4; variant++)
      abandoned_stat_read(variant % 2, variant / 2);
  endtask

  // HW_THRESHOLD is written as the first clk_rx access, then rst_rx_n alone puts it back to its reset value, then
  // rst_apb_n alone falls with the bus idle. No access may come between the two resets, because it would bring the
  // request toggle back to 0 before rst_apb_n does.
  task automatic run_apb_reset_replay();
    string where;
    where = "HW_THRESHOLD after rst_rx_n and then rst_apb_n";
    reset_all();
    expect_write(A_HW_THRESHOLD, 25, 0, where);
    rx_cycles(10);
    random_phase(rx_period);
    assert_resets(1, 0, 0);
    #(RESET_HOLD);
    release_resets(1, 0, 0);
    rx_cycles(20);
    random_phase(PCLK_PERIOD);
    rst_apb_n = 0;
    #(RESET_HOLD);
    random_phase(PCLK_PERIOD);
    rst_apb_n = 1;
    access_after_apb_reset(0, A_HW_THRESHOLD, HW_THRESHOLD_RESET, where);
    rx_cycles(100);
    expect_read(A_HW_THRESHOLD, HW_THRESHOLD_RESET, $sformatf("%s, later", where));
    expect_write(A_HW_THRESHOLD, 30, 0, where);
    expect_read(A_HW_THRESHOLD, 30, $sformatf("%s, written again", where));
    expect_write(A_HW_THRESHOLD, HW_THRESHOLD_RESET, 0, where);
    checkpoint(where);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // owed terminators with room back

  // One more channel owing a terminator than the free FIFO can take beside an admitted burst, so that rule 6 as
  // it stood admitted nothing even into an empty FIFO.
  localparam int OWING_MOST = 4 * FIFO_ENTRIES - ADMIT_ROOM + 1;
  localparam int FILL_FIRST = 240;
  localparam int FILLER_FIRST = 248;
  localparam int STREAM_FIRST = 250;

  // Groups of refused-packet bursts between the continuations and the stream, so that every group holds a burst
  // control word while egress empties the FIFO.
  localparam int FILLER_GROUPS = 3 * FIFO_ENTRIES + 120;

  // The filler groups open no packet burst, so the drain writes every owed terminator under them. One still owed
  // when the stream starts is written only once the drain is overdue, 128 cycles later, and every burst opened
  // until it writes is refused, which the start-up allowance covers.
  localparam int START_CYCLES = 160;

  // The stream must be admitted but for 30% of its bursts. The start-up can refuse up to 160 groups, and 7-word
  // bursts at 100% valid bring 6% more entries than egress sends, so at depth 32 the FIFO also refuses some near
  // the end of the stream.
  localparam int STREAM_SHARE_PCT = 70;

  // These runs check egress with a monitor of their own and not with the scoreboard, whose model times the drain
  // cycle by cycle. It checks the pairing of SOP and EOP per channel, one terminator for each owing packet and none
  // for any other, and the data of every admitted burst of the watched channels in order, a refused burst being
  // skipped whole.
  bit          watch = 0;
  bit          watch_owed[CHANNELS];
  bit          watch_open[CHANNELS];
  int          watch_terminators[CHANNELS];
  realtime     watch_terminator_at[CHANNELS];
  int          watch_terminator_order[$];
  int          watch_admitted[CHANNELS];
  int          watch_skipped[CHANNELS];
  int          watch_leading[CHANNELS];
  int          watch_length[CHANNELS];
  int          watch_left[CHANNELS];
  logic [63:0] watch_words[CHANNELS][$];
  longint      watch_beats = 0;
  bit          room_armed = 0;
  realtime     room_at = 0;
  realtime     busy_from = 0;
  realtime     busy_until = 0;
  longint      busy_cycles = 0;
  longint      busy_beats = 0;
  int          owing[$];

  function automatic void watch_start();
    for (int c = 0; c < CHANNELS; c++) begin
      watch_owed[c] = 0;
      watch_open[c] = 0;
      watch_terminators[c] = 0;
      watch_terminator_at[c] = 0;
      watch_admitted[c] = 0;
      watch_skipped[c] = 0;
      watch_leading[c] = 0;
      watch_length[c] = 0;
      watch_left[c] = 0;
      watch_words[c].delete();
    end
    watch_terminator_order.delete();
    busy_cycles = 0;
    busy_beats = 0;
    busy_from = 0;
    busy_until = 0;
    watch = 1;
  endfunction

  // a one-burst packet whose data egress must show in order, unless the burst is refused
  function automatic void watched_burst(int chan, int words);
    link.burst(8'(chan), 1, words, 8);
    for (int back = words; back > 0; back--)
      watch_words[chan].push_back(link.queue[link.queue.size() - back].word);
    watch_length[chan] = words;
  endfunction

  function automatic void watch_segment(seg_t actual, realtime appear);
    int c;
    seg_t expected;
    c = actual.chan;
    if (is_terminator(actual)) begin
      watch_terminators[c]++;
      watch_terminator_at[c] = appear;
      watch_terminator_order.push_back(c);
      if (!watch_owed[c])
        fail($sformatf("terminator of channel %0d, which owes none", c));
      else if (watch_terminators[c] > 1)
        fail($sformatf("terminator %0d of channel %0d, which owes one", watch_terminators[c], c));
      if (!watch_open[c])
        fail($sformatf("terminator of channel %0d, which has no open packet at egress", c));
      watch_open[c] = 0;
      return;
    end
    if (actual.sop && watch_open[c])
      fail($sformatf("SOP on channel %0d while its packet is open at egress: %s", c, seg_text(actual)));
    if (!actual.sop && !watch_open[c])
      fail($sformatf("segment without SOP on channel %0d, which has no open packet at egress: %s", c,
                     seg_text(actual)));
    watch_open[c] = !actual.eop;
    if (watch_length[c] == 0)
      return;

    if (actual.sop) begin
      while (watch_words[c].size() >= 2
             && (watch_words[c][0] != actual.data[63:0] || watch_words[c][1] != actual.data[127:64])) begin
        repeat (watch_length[c])
          void'(watch_words[c].pop_front());
        watch_skipped[c]++;
      end
      if (watch_words[c].size() < 2) begin
        fail($sformatf("SOP segment of channel %0d matches no burst sent after the last one shown: %s", c,
                       seg_text(actual)));
        watch_words[c].delete();
        watch_left[c] = 0;
        return;
      end
      watch_left[c] = watch_length[c];
      if (watch_admitted[c] == 0)
        watch_leading[c] = watch_skipped[c];
      watch_admitted[c]++;
    end
    if (watch_left[c] == 0) begin
      fail($sformatf("segment of channel %0d beyond the burst it belongs to: %s", c, seg_text(actual)));
      return;
    end
    expected = '0;
    expected.chan = 8'(c);
    expected.sop = watch_left[c] == watch_length[c];
    expected.data[63:0] = watch_words[c].pop_front();
    watch_left[c]--;
    if (watch_left[c] > 0) begin
      expected.data[127:64] = watch_words[c].pop_front();
      watch_left[c]--;
    end else begin
      expected.half = 1;
    end
    if (watch_left[c] == 0) begin
      expected.eop = 1;
      expected.empty = expected.half ? 8 : 0;
    end
    if (!seg_equal(expected, actual))
      fail($sformatf("segment mismatch on channel %0d\n    expected %s\n    seen     %s", c, seg_text(expected),
                     seg_text(actual)));
  endfunction

  always @(posedge clk_core) begin : owed_monitor
    realtime launch;
    launch = $realtime - CORE_PERIOD;
    if (watch && rst_core_n === 1'b1) begin
      if (launch >= busy_from && launch < busy_until) begin
        busy_cycles++;
        if (eg_valid === 1'b1)
          busy_beats++;
      end
      if (eg_valid === 1'b1) begin
        watch_beats++;
        if (room_armed) begin
          room_at = launch;
          room_armed = 0;
        end
        for (int index = 0; index < 4; index++)
          if (eg_seg_valid[index] === 1'b1)
            watch_segment(slot(index), launch);
      end
    end
  end

  task automatic watch_counter(logic [11:0] address, longint expected, string name, string where);
    logic [31:0] data;
    bit error;
    realtime t_start;
    realtime t_end;
    apb_read(address, data, error, t_start, t_end);
    if (error)
      fail($sformatf("%s: read of %s ended with PSLVERR", where, name));
    else if (data != 32'(expected))
      fail($sformatf("%s: %s reads %0d, expected %0d", where, name, data, expected));
  endtask

  // Packets opened with one segment each on the owing channels, then, with credits withheld, 32-word bursts on
  // channels 240 to 247 until the FIFO refuses, refused SOP bursts that leave channels 248 and 249 discarding, and
  // one continuation of each owing packet, refused so that each owes its terminator. The caller queues what
  // follows before the link has taken this, so that no group goes without a burst control word.
  task automatic owed_setup(string where, int continuation_words = 7);
    int waited;
    bit all_open;
    reset_all();
    model.lazy = 1;
    model.measure_enable = 0;
    scoreboard = 0;
    watch_start();
    set_credits(CREDIT_FREE);
    foreach (owing[index]) begin
      watch_owed[owing[index]] = 1;
      link.burst(8'(owing[index]), 1, 2, 0);
    end
    link.idle();
    link.pad();
    wait_link_quiet();
    waited = 0;
    do begin
      rx_cycles(10);
      waited += 10;
      all_open = 1;
      foreach (owing[index])
        all_open &= watch_open[owing[index]];
    end while (!all_open && waited < 2000);
    if (!all_open)
      fail($sformatf("%s: not every owing packet has its first segment at egress", where));

    set_credits(CREDIT_WITHHOLD);
    link_window = 1;
    for (int index = 0; index < 4 + (4 * FIFO_ENTRIES + 4 * CREDITS - ADMIT_ROOM) / 16; index++)
      link.burst(8'(FILL_FIRST + index % 8), 1, 32, 8);
    link.burst(FILLER_FIRST, 1, 7, 0);
    link.burst(FILLER_FIRST + 1, 1, 7, 0);
    foreach (owing[index])
      link.burst(8'(owing[index]), 0, continuation_words, 0);
  endtask

  // credits back once the link has taken every continuation, and room from the first beat after that
  task automatic owed_room(int words_after);
    while (link.queued_words > words_after)
      @(posedge clk_rx);
    room_armed = 1;
    set_credits(CREDIT_FREE);
  endtask

  function automatic void filler_groups(int count);
    for (int index = 0; index < count; index++)
      link.burst(8'(FILLER_FIRST + index % 2), 0, 7, 0);
  endfunction

  // Every owing packet gets its terminator at egress by limit. Terminators that came later, or not at all, are
  // counted, and the first of each is named.
  function automatic void terminators_by(realtime limit, string when, string where);
    int missing;
    int late;
    int first_missing;
    int first_late;
    realtime latest;
    missing = 0;
    late = 0;
    first_missing = -1;
    first_late = -1;
    latest = 0;
    foreach (owing[index]) begin
      if (watch_terminators[owing[index]] == 0) begin
        missing++;
        if (first_missing < 0)
          first_missing = owing[index];
      end else begin
        if (watch_terminator_at[owing[index]] > latest)
          latest = watch_terminator_at[owing[index]];
        if (watch_terminator_at[owing[index]] > limit) begin
          late++;
          if (first_late < 0)
            first_late = owing[index];
        end
      end
    end
    $display("%s: last owed terminator at egress %0.1f ns after room came back, %0.1f ns allowed", where,
             latest - room_at, limit - room_at);
    if (missing > 0)
      fail($sformatf("%s: %0d of %0d owed terminators never reached egress, channel %0d the first", where, missing,
                     owing.size(), first_missing));
    if (late > 0)
      fail($sformatf("%s: %0d of %0d owed terminators reached egress later than %s (%0.1f ns after room came back), channel %0d the first",
                     where, late, owing.size(), when, limit - room_at, first_late));
  endfunction

  // The FIFO empties while the filler groups run, and OVERFLOW_DROPS is read before the stream. Each filler burst is
  // dropped by rule 4, so its group opens no packet burst and the drain can write in every group. Besides the partly filled entry at the write side, FIFO_LEVEL then holds the terminators of the last 16
  // cycles, 8 for the commit and 8 for egress and the read pointer's way back to clk_rx.
  localparam int FILLER_LEVEL = 3 + 16;

  task automatic filler_checks(int stream_words, output logic [31:0] drops, input string where);
    bit error;
    realtime t_start;
    realtime t_end;
    logic [31:0] level;
    rx_cycles(FIFO_ENTRIES + 40);
    read_level(level);
    if (level > FILLER_LEVEL)
      fail($sformatf("%s: FIFO_LEVEL reads %0d with credits free under the filler groups, at most %0d allowed", where,
                     level, FILLER_LEVEL));
    apb_read(A_OVERFLOW_DROPS, drops, error, t_start, t_end);
    if (error)
      fail($sformatf("%s: read of OVERFLOW_DROPS ended with PSLVERR", where));
    if (link.queued_words <= stream_words)
      fail($sformatf("%s: the filler groups ended before the checks under them", where));
  endtask

  // The stream at 100% valid: bursts admitted, each refused one counted in OVERFLOW_DROPS, and egress busy after
  // the start-up allowance, which it is at line rate because the groups bring more than egress can send.
  task automatic stream_checks(int stream_words, int groups, int bursts, int chan_first, int chan_count,
                               int floor, logic [31:0] drops_before, string where);
    realtime start;
    realtime lag;
    int admitted;
    logic [31:0] drops_after;
    bit error;
    realtime t_start;
    realtime t_end;
    while (link.queued_words > stream_words)
      @(posedge clk_rx);
    start = $realtime;
    lag = 8.0 * rx_period + 7.0;
    busy_from = start + START_CYCLES * rx_period + lag;
    busy_until = start + groups * rx_period + lag;
    #(busy_until - $realtime + 1.0);
    wait_link_quiet();
    link_window = 0;
    rx_cycles(100);

    admitted = 0;
    for (int c = chan_first; c < chan_first + chan_count; c++)
      admitted += watch_admitted[c];
    apb_read(A_OVERFLOW_DROPS, drops_after, error, t_start, t_end);
    $display("%s: %0d of %0d bursts admitted, %0d counted in OVERFLOW_DROPS, egress busy in %0d of %0d clk_core cycles after %0d clk_rx cycles of start-up",
             where, admitted, bursts, drops_after - drops_before, busy_beats, busy_cycles, START_CYCLES);
    if (admitted < floor)
      fail($sformatf("%s: %0d of %0d bursts admitted, expected at least %0d", where, admitted, bursts, floor));
    if (error)
      fail($sformatf("%s: read of OVERFLOW_DROPS ended with PSLVERR", where));
    else if (drops_after - drops_before != 32'(bursts - admitted))
      fail($sformatf("%s: OVERFLOW_DROPS counted %0d, but %0d of %0d bursts did not reach egress", where,
                     drops_after - drops_before, bursts - admitted, bursts));
    if (busy_cycles == 0 || busy_beats * 10 < busy_cycles * 9)
      fail($sformatf("%s: egress busy in %0d of %0d clk_core cycles after the start-up, expected 90%%", where,
                     busy_beats, busy_cycles));
  endtask

  // the end of a run: egress drained, every packet closed, and the counters that the drain cannot move
  task automatic owed_end(int discarded_bursts, int protocol_errors, string where);
    int waited;
    bit done;
    logic [31:0] level;
    wait_link_quiet();
    link_window = 0;
    waited = 0;
    do begin
      rx_cycles(20);
      waited += 20;
      done = 1;
      foreach (owing[index])
        done &= watch_terminators[owing[index]] > 0;
    end while (!done && waited < 4000);
    rx_cycles(100);
    for (int c = 0; c < CHANNELS; c++)
      if (watch_open[c])
        fail($sformatf("%s: packet of channel %0d still open at egress", where, c));
    foreach (owing[index])
      if (watch_terminators[owing[index]] != 1)
        fail($sformatf("%s: %0d terminators for the packet of channel %0d, expected 1", where,
                       watch_terminators[owing[index]], owing[index]));
    read_level(level);
    if (level > 3)
      fail($sformatf("%s: FIFO_LEVEL reads %0d with egress drained", where, level));
    watch_counter(12'h014, protocol_errors, "PROTOCOL_ERRORS", where);
    watch_counter(12'h018, 0, "CRC_ERRORS", where);
    watch_counter(12'h01C, 0, "OVERSIZE_BURSTS", where);
    watch_counter(12'h020, 0, "DISCARDED_WORDS", where);
    watch_counter(A_DISCARDED_BURSTS, discarded_bursts, "DISCARDED_BURSTS", where);
    watch = 0;
  endtask

  // Case of line rate: once the FIFO has emptied under the filler groups, 600 groups each open a 7-word SOP burst
  // on channels 250 to 255 in turn. Terminators are allowed two cycles each, the documented drain rate, from the
  // first beat after credits return, and the 100 cycles and the FIFO's entries ahead of them for the write, the
  // commit and the reader.
  task automatic run_owed_line_rate();
    string where;
    int stream_words;
    int filler_words;
    logic [31:0] drops;
    where = "owed terminators, line rate";
    owing.delete();
    for (int c = 0; c < OWING_MOST; c++)
      owing.push_back(c);
    owed_setup(where);
    filler_words = link.queued_words;
    filler_groups(FILLER_GROUPS);
    stream_words = link.queued_words;
    for (int index = 0; index < 600; index++)
      watched_burst(STREAM_FIRST + index % 6, 7);
    link.idle();
    link.pad();
    stream_words = link.queued_words - stream_words;
    filler_words = stream_words + 8 * FILLER_GROUPS;

    owed_room(filler_words);
    filler_checks(stream_words, drops, where);
    stream_checks(stream_words, 600, 600, STREAM_FIRST, 6, 600 * STREAM_SHARE_PCT / 100, drops, where);
    owed_end(FILLER_GROUPS, 0, where);
    terminators_by(room_at + (2 * owing.size() + 100) * rx_period + FIFO_ENTRIES * CORE_PERIOD,
                   $sformatf("%0d clk_rx cycles and %0d entries", 2 * owing.size() + 100, FIFO_ENTRIES), where);
  endtask

  // Case of the groups that open no burst: channel 0 owes, and back-to-back one-burst packets of 15 words on it
  // leave every other group without a burst control word, 400 of them.
  task automatic run_owed_idle_groups();
    string where;
    int stream_words;
    int filler_words;
    logic [31:0] drops;
    where = "owed terminators, groups that open no burst";
    owing.delete();
    for (int c = 0; c < OWING_MOST; c++)
      owing.push_back(c);
    owed_setup(where);
    filler_groups(FILLER_GROUPS);
    stream_words = link.queued_words;
    for (int index = 0; index < 400; index++)
      watched_burst(0, 15);
    link.idle();
    link.pad();
    stream_words = link.queued_words - stream_words;
    filler_words = stream_words + 8 * FILLER_GROUPS;

    owed_room(filler_words);
    filler_checks(stream_words, drops, where);
    stream_checks(stream_words, 800, 400, 0, 1, 400 * STREAM_SHARE_PCT / 100, drops, where);

    // The first SOP on channel 0 finds it discarding (rule 1).
    owed_end(FILLER_GROUPS, 1, where);
    terminators_by(room_at + (2 * owing.size() + 100) * rx_period + FIFO_ENTRIES * CORE_PERIOD,
                   $sformatf("%0d clk_rx cycles and %0d entries", 2 * owing.size() + 100, FIFO_ENTRIES), where);
  endtask

  // Case of the drain's order: channels 7 and 90 owe, and channel 7's packet goes on in 16-word bursts, each
  // dropped by rule 4, for about 280 ns. Channel 90's terminator is allowed 20 clk_rx cycles from room, 4 for the
  // read pointer to reach clk_rx, 8 for its commit, the 7 ns of the reader and the FIFO's entries ahead of it.
  localparam int CHAIN_BURSTS = 140;

  task automatic run_owed_drain_order();
    string where;
    int chain_words;
    where = "owed terminators, drain order";
    owing.delete();
    owing.push_back(7);
    owing.push_back(90);
    owed_setup(where);
    chain_words = link.queued_words;
    for (int index = 0; index < CHAIN_BURSTS; index++)
      link.burst(7, 0, 16, index == CHAIN_BURSTS - 1 ? 8 : 0);
    link.idle();
    link.pad();
    chain_words = link.queued_words - chain_words;
    owed_room(chain_words);
    owed_end(CHAIN_BURSTS, 0, where);
    if (watch_terminators[90] > 0)
      $display("%s: terminator of channel 90 at egress %0.1f ns after room came back, that of channel 7 %0.1f ns",
               where, watch_terminator_at[90] - room_at, watch_terminator_at[7] - room_at);
    owing.delete();
    owing.push_back(90);
    terminators_by(room_at + 32 * rx_period + 7.0 + FIFO_ENTRIES * CORE_PERIOD,
                   $sformatf("32 clk_rx cycles, 7 ns and %0d entries", FIFO_ENTRIES), where);
  endtask

  // Case of the drain's walk across channel 128: eight channels owe, channel 130 first. Their continuations are
  // refused one a group, and each opens a packet burst, so the drain waits on 130 until the train has passed and
  // the first six owed bits are seen. It then writes 130, goes on to 140 and 201 and round from the lowest, so the terminators
  // reach egress in channel order from 130 round to 100. From a channel of 128 to 188, a pick that drops bit 7 of
  // its channel would take 61 next, and from one below 61 it would pass over 61.
  task automatic run_owed_drain_wrap();
    string where;
    int first;
    int last_key;
    int key;
    int chans[8] = '{130, 140, 201, 3, 61, 100, 40, 41};
    where = "owed terminators, walk across channel 128";
    owing.delete();
    foreach (chans[index])
      owing.push_back(chans[index]);
    owed_setup(where);
    link.idle();
    link.pad();
    owed_room(0);
    owed_end(0, 0, where);
    $write("%s: terminators at egress in the order", where);
    foreach (watch_terminator_order[index])
      $write(" %0d", watch_terminator_order[index]);
    $display("");
    if (watch_terminator_order.size() != owing.size())
      return;
    first = watch_terminator_order[0];
    if (first != owing[0])
      fail($sformatf("%s: first terminator at egress is that of channel %0d, expected %0d", where, first, owing[0]));
    last_key = 0;
    foreach (watch_terminator_order[index]) begin
      key = (watch_terminator_order[index] - first + CHANNELS) % CHANNELS;
      if (index > 0 && key <= last_key)
        fail($sformatf("%s: terminator of channel %0d at egress after that of channel %0d, out of the drain's walk",
                       where, watch_terminator_order[index], watch_terminator_order[index - 1]));
      last_key = key;
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // owed terminators: where the drain writes, and what it refuses

  // Rule 6's example: channels 160 to 167 hold started packets, then a train of ten SOP bursts on them in turn, an
  // SOP burst on channel 170 and a group of idle control words that ends it. The write backlog refuses the sixth
  // burst (165), which owes its terminator. Every group up to that of 170 opens a packet burst, so the drain waits
  // and refuses nothing, and 170 is admitted. The terminator of 165 goes in a later group that opens no burst.
  task automatic run_drain_example();
    string where;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    bit error;
    realtime t_start;
    realtime t_end;
    int refusals;
    int overdue_refusals;
    longint group;
    where = "drain, rule 6 example";
    reset_all();
    model.lazy = 1;
    align_fifo(where);
    for (int chan = 160; chan < 168; chan++)
      link.burst(8'(chan), 1, 2, 0);
    link.idle();
    link.pad();
    wait_link_quiet();
    wait_drain();
    model.settle();
    apb_read(A_OVERFLOW_DROPS, drops_before, error, t_start, t_end);
    refusals = model.backlog_refusals;
    overdue_refusals = model.overdue_refusals;
    shown_packets[170] = 0;
    shown_terminators[165] = 0;

    link_window = 1;
    for (int index = 0; index < 10; index++)
      link.burst(8'(160 + index % 8), 1, 7, 0);
    link.burst(170, 1, 7, 8);
    link.idle();
    link.pad();
    repeat (32)
      link.idle();
    wait_link_quiet();
    link_window = 0;
    wait_drain();
    model.settle();
    rx_cycles(40);

    apb_read(A_OVERFLOW_DROPS, drops_after, error, t_start, t_end);
    if (error || drops_after - drops_before != 1)
      fail($sformatf("%s: OVERFLOW_DROPS counted %0d (PSLVERR %0d), expected 1", where, drops_after - drops_before,
                     error));
    if (model.backlog_refusals - refusals != 1)
      fail($sformatf("%s: %0d bursts refused behind the write backlog, expected 1", where,
                     model.backlog_refusals - refusals));
    if (model.overdue_refusals != overdue_refusals)
      fail($sformatf("%s: %0d bursts refused for the drain", where, model.overdue_refusals - overdue_refusals));
    if (shown_packets[170] != 1)
      fail($sformatf("%s: %0d packets of channel 170 at egress, expected 1", where, shown_packets[170]));
    if (shown_terminators[165] != 1)
      fail($sformatf("%s: %0d terminators of channel 165 at egress, expected 1", where, shown_terminators[165]));
    if (!model.drained_at.exists(165) || !model.opened_at.exists(170)) begin
      fail($sformatf("%s: the drain wrote no terminator for channel 165", where));
    end else begin
      group = model.drained_at[165] - model.opened_at[170] + 11;
      $display("%s: terminator of channel 165 written in link cycle %0d of the example, %0d after the group of 170",
               where, group, model.drained_at[165] - model.opened_at[170]);
      if (model.drained_opening[165] || group <= 11)
        fail($sformatf("%s: terminator of channel 165 written in a group that opens a burst (cycle %0d)", where,
                       group));
    end
    check_counters(where);
    check_channel_stats(170, where);
  endtask

  // An egress stall with every other group empty: the OWING_MOST channels owe, and from the moment credits return
  // the link sends 200 one-burst packets of 7 words on channel 252, each group of one followed by a group of idle
  // control words. The drain writes in the idle groups and refuses nothing, so the packets are refused only until
  // 18 segments are free. That takes egress 5 entries from the first beat, and the read pointer 4 clk_rx cycles to
  // reach the rulings, 2 more for the ruling of the group's burst and 2 to spare.
  localparam int GAPS_PACKETS = 200;
  localparam int GAPS_CHAN = 252;

  task automatic run_drain_stall_gaps();
    string where;
    int stream_words;
    realtime start;
    realtime room_by;
    int admitted;
    int refused;
    int late;
    int allowed;
    logic [31:0] drops;
    bit error;
    realtime t_start;
    realtime t_end;
    where = "drain, egress stall with every other group empty";
    owing.delete();
    for (int c = 0; c < OWING_MOST; c++)
      owing.push_back(c);
    owed_setup(where, 1);
    stream_words = link.queued_words;
    for (int index = 0; index < GAPS_PACKETS; index++) begin
      watched_burst(GAPS_CHAN, 7);
      link.idle();
      link.pad();
    end
    link.idle();
    link.pad();
    stream_words = link.queued_words - stream_words;
    owed_room(stream_words);
    start = $realtime;
    owed_end(0, 0, where);

    admitted = watch_admitted[GAPS_CHAN];
    refused = GAPS_PACKETS - admitted;
    late = admitted > 0 ? refused - watch_leading[GAPS_CHAN] : refused;
    room_by = room_at + 5 * CORE_PERIOD + 8 * rx_period;
    allowed = 1 + int'($floor((room_by - start) / (2 * rx_period)));
    apb_read(A_OVERFLOW_DROPS, drops, error, t_start, t_end);
    $display("%s: %0d of %0d packets of channel %0d admitted, the first %0d refused, %0d allowed; OVERFLOW_DROPS %0d for %0d owing channels",
             where, admitted, GAPS_PACKETS, GAPS_CHAN, refused - late, allowed, drops, owing.size());
    if (late > 0)
      fail($sformatf("%s: %0d packets of channel %0d refused after one was admitted", where, late, GAPS_CHAN));
    if (refused - late > allowed)
      fail($sformatf("%s: the first %0d packets of channel %0d refused, at most %0d opened before 18 segments were free",
                     where, refused - late, GAPS_CHAN, allowed));
    if (error || drops != 32'(DRAIN_SETUP_REFUSALS + owing.size() + refused))
      fail($sformatf("%s: OVERFLOW_DROPS counted %0d, expected %0d", where, drops,
                     DRAIN_SETUP_REFUSALS + owing.size() + refused));
    terminators_by(room_at + (2 * owing.size() + 100) * rx_period + FIFO_ENTRIES * CORE_PERIOD,
                   $sformatf("%0d clk_rx cycles and %0d entries", 2 * owing.size() + 100, FIFO_ENTRIES), where);
  endtask

  // The setup of the owed runs refuses three 32-word bursts for room and the SOP bursts of channels 248 and 249.
  localparam int DRAIN_SETUP_REFUSALS = 5;

  // A typical link after a stall: 48 channels owe a terminator after an egress stall, credits return, and once
  // egress has freed room, traffic of legal packets with 72% of groups valid runs for 3000 cycles on 24 other
  // channels. The drain writes in the groups that open no packet burst and is never overdue, so every refusal is
  // for room or behind the write backlog. Every ruling and segment is checked against the scoreboard.
  localparam int TYPICAL_FIRST = 2;
  localparam int TYPICAL_OWING = 48;
  localparam int TYPICAL_PHASE = 90;

  task automatic run_drain_typical();
    string where;
    int refusals;
    int overdue_refusals;
    int overdue_cycles;
    int drained;
    int room_refused;
    where = "drain, typical link after a stall";
    reset_all();
    model.lazy = 1;
    model.measure_enable = 0;
    align_fifo(where);
    for (int chan = TYPICAL_FIRST; chan < TYPICAL_FIRST + TYPICAL_OWING; chan++)
      send_burst(chan, 1, 2, 0);
    wait_link_quiet();
    wait_drain();
    model.settle();
    for (int chan = TYPICAL_FIRST; chan < TYPICAL_FIRST + TYPICAL_OWING; chan++)
      shown_terminators[chan] = 0;

    // the stall, which refuses a continuation of every started packet
    set_credits(CREDIT_WITHHOLD);
    model.may_refuse_next = 1;
    model.phase_next = TYPICAL_PHASE;
    link_window = 1;
    for (int index = 0; index < 4 + (4 * FIFO_ENTRIES + 4 * CREDITS - ADMIT_ROOM) / 16; index++)
      link.burst(8'(250 + index % 6), 1, 32, 8);
    for (int chan = TYPICAL_FIRST; chan < TYPICAL_FIRST + TYPICAL_OWING; chan++)
      link.burst(8'(chan), 0, 7, 0);
    link.idle();
    link.pad();
    wait_link_quiet();
    link_window = 0;
    rx_cycles(20);
    model.may_refuse_next = 0;
    model.phase_next = 0;

    // credits back, and the traffic once egress has freed room
    set_credits(CREDIT_FREE);
    rx_cycles(30);
    refusals = model.backlog_refusals;
    overdue_refusals = model.overdue_refusals;
    overdue_cycles = model.overdue_cycles;
    drained = model.drains;
    traffic_shape(64, 24, 6);
    start_traffic(72);
    rx_cycles(3000);
    checkpoint(where);
    check_counters(where);

    room_refused = phase_count(TYPICAL_PHASE, 0);
    $display("%s: %0d bursts refused for room in the stall, %0d behind the write backlog and %0d for the drain under traffic; %0d terminators drained, drain overdue in %0d cycles",
             where, room_refused, model.backlog_refusals - refusals, model.overdue_refusals - overdue_refusals,
             model.drains - drained, model.overdue_cycles - overdue_cycles);
    if (model.overdue_refusals != overdue_refusals || model.overdue_cycles != overdue_cycles)
      fail($sformatf("%s: drain overdue in %0d cycles, %0d bursts refused for it", where,
                     model.overdue_cycles - overdue_cycles, model.overdue_refusals - overdue_refusals));
    if (room_refused < TYPICAL_OWING)
      fail($sformatf("%s: the stall refused %0d bursts, fewer than the %0d continuations", where, room_refused,
                     TYPICAL_OWING));
    for (int chan = TYPICAL_FIRST; chan < TYPICAL_FIRST + TYPICAL_OWING; chan++)
      if (shown_terminators[chan] != 1)
        fail($sformatf("%s: %0d terminators of channel %0d at egress, expected 1", where, shown_terminators[chan],
                       chan));
  endtask

endmodule
