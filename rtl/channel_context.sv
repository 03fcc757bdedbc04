// Per-channel packet state and the packet rules
// The context of a channel is read at E2 when a burst opens on it and written when
// the burst closes. The last eight bursts stay in a history, and the newest genuine
// burst of the same channel there overrides the macro, which covers every close whose
// write is still in flight. Slots are placed at E3, before the CRC verdict of the
// burst before is known, so a new record holds both cases and is resolved a cycle
// later, with the verdict of its own control word at E4.
//
// Context word, bits 63:4 not written
//   bits 1:0  state     0 idle, 1 open, 2 discarding
//   bit  2    started   a segment of the packet was written
//   bit  3    errored   the packet carries an error to its EOP segment
module channel_context #(
  parameter int FIFO_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         test_en,

  // E1 context read
  input  logic         e1_valid,
  input  logic         open_now,
  input  logic [7:0]   open_chan_now,

  // E2 decode
  input  logic         e2_valid,
  input  logic [7:0]   e2_ctrl,
  input  logic         e2_carry_open,
  input  logic [3:0]   e2_carry_keep,
  input  logic [3:0]   e2_carry_over,
  input  logic         e2_carry_cut,
  input  logic         e2_carry_close,
  input  logic [2:0]   e2_carry_close_pos,
  input  logic [3:0]   e2_carry_close_eop,
  input  logic         e2_open,
  input  logic [2:0]   e2_open_pos,
  input  logic [7:0]   e2_open_chan,
  input  logic         e2_open_sop,
  input  logic [2:0]   e2_open_words,
  input  logic         e2_open_close,
  input  logic [2:0]   e2_open_close_pos,
  input  logic [3:0]   e2_open_close_eop,
  input  logic [3:0]   e2_outside_words,
  input  logic         e2_extra_open,

  // E2 stage room ahead of the group and write backlog ahead of the opened burst
  input  logic [$clog2(FIFO_DEPTH)+3:0] room_base,
  input  logic [2:0]                    carry_emit,
  input  logic [4:0]                    backlog,

  // E2 stage slot status, to the packer and the writer
  output logic         carry_admitted,
  output logic         carry_alloc,
  output logic         close_terminator_now,
  output logic         open_terminator_now,
  output logic         open_take_now,
  output logic         open_stays_now,
  output logic         drain_now,
  output logic         drain_ready,
  output logic [7:0]   drain_chan_now,

  // E4 verdicts
  input  logic [7:0]   crc_ok,

  // E4 item values, to the packer
  output logic         carry_valid,
  output logic         carry_sop,
  output logic         carry_eop,
  output logic         carry_error,
  output logic [3:0]   carry_bytes,
  output logic         open_valid,
  output logic         open_sop,
  output logic         open_eop,
  output logic         open_error,
  output logic [3:0]   open_bytes,
  output logic         close_terminator_valid,
  output logic         open_terminator_valid,

  // E5 counter increments and burst closes
  output logic         inc_overflow_drop,
  output logic [1:0]   inc_protocol_error,
  output logic [3:0]   inc_crc_error,
  output logic         inc_oversize,
  output logic [3:0]   inc_discarded_words,
  output logic         inc_discarded_burst,
  output logic [1:0]      close_valid,
  output logic [1:0][7:0] close_chan,
  output logic [1:0]      close_packet,
  output logic [1:0][8:0] close_bytes,
  output logic [1:0]      close_crc_error
);

  localparam int HISTORY  = 8;
  localparam int BYPASS   = 6;
  localparam int ROOM_W   = $clog2(FIFO_DEPTH) + 4;
  localparam int RESERVE  = 18;

  // A terminator ahead of a burst is the one item that can push a group past four
  // slots on average, and the stager writes one entry a cycle. A burst that needs one
  // is refused while the stager is more than 12 slots behind, which leaves room in the
  // window of three entries for what the group adds after the test and for the close
  // terminators of rules 11 and 12, which are never tested. That keeps the window from
  // overflowing and every commit by E8.
  localparam int BACKLOG_LIMIT = 12;
  localparam int DRAIN_BACKLOG = 8;
  localparam int WAIT_LIMIT    = 128;

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] OPEN    = 2'd1;
  localparam logic [1:0] DISCARD = 2'd2;

  function automatic logic is_eop(input logic [3:0] format);
    return format[3] | (format == 4'b0001);
  endfunction

  function automatic logic [3:0] last_bytes(input logic [3:0] format);
    return (format[3] && format[2:0] != 3'd0) ? {1'b0, format[2:0]} : 4'd8;
  endfunction

  // State and started after a close, as {state, started}
  function automatic logic [2:0] closed_state(input logic [1:0] state, input logic started,
                                              input logic admitted, input logic words, input logic eop);
    logic [1:0] next_state;
    logic       next_started;
    next_state   = state;
    next_started = started;
    if (!admitted) begin
      if (eop && state == DISCARD) begin
        next_state = IDLE;
      end
    end else begin
      if (words) begin
        next_started = 1'b1;
      end
      if (eop) begin
        next_state   = IDLE;
        next_started = 1'b0;
      end
    end
    return {next_state, next_started};
  endfunction

  // Burst history, newest first. Fields with two cases are indexed by the genuineness
  // of the burst before, [1] genuine and [0] not.

  logic [HISTORY-1:0]           hist_valid;
  logic [HISTORY-1:0][1:0]      hist_age;
  logic [HISTORY-1:0][7:0]      hist_chan;
  logic [HISTORY-1:0][2:0]      hist_pos;
  logic [HISTORY-1:0]           hist_sop;
  logic [HISTORY-1:0]           hist_take;
  logic [HISTORY-1:0][1:0]      hist_admitted;
  logic [HISTORY-1:0][1:0]      hist_refused;
  logic [HISTORY-1:0][1:0]      hist_owe;
  logic [HISTORY-1:0][1:0]      hist_took;
  logic [HISTORY-1:0][1:0]      hist_ahead;
  logic [HISTORY-1:0][1:0]      hist_empty_end;
  logic [HISTORY-1:0][1:0]      hist_rule1;
  logic [HISTORY-1:0][1:0]      hist_rule3;
  logic [HISTORY-1:0][1:0]      hist_rule4;
  logic [HISTORY-1:0][1:0][1:0] hist_state;
  logic [HISTORY-1:0][1:0]      hist_started;
  logic [HISTORY-1:0]           hist_genuine;
  logic [HISTORY-1:0]           hist_closed;
  logic [HISTORY-1:0]           hist_eop;
  logic [HISTORY-1:0]           hist_words;
  logic [HISTORY-1:0][5:0]      hist_kept;
  logic [HISTORY-1:0]           hist_cut;
  logic [HISTORY-1:0]           hist_error;
  logic [HISTORY-1:0]           hist_after_errored;
  logic [HISTORY-1:0]           hist_errored;

  // Per-channel flops

  logic [255:0] ctx_valid;
  logic [255:0] poison;
  logic [255:0] owed;

  // Stage flags

  logic       e3_valid;
  logic       e3_opened;
  logic       e4_valid;
  logic       e4_opened;

  // Context macros, read at E2

  logic [1:0][3:0] macro_rdata;
  logic [1:0]      write_en;
  logic [1:0][6:0] write_addr;
  logic [1:0][3:0] write_data;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic [63:0] rdata;

    sram_1r1w #(.DEPTH(128), .WIDTH(64)) u_context (
      .wclk  (clk),
      .wen   (write_en[m]),
      .waddr (write_addr[m]),
      .wdata ({60'h0, write_data[m]}),
      .wmask (64'hF),
      .rclk  (clk),
      .ren   (e1_valid & open_now & (open_chan_now[7] == 1'(m))),
      .raddr (open_chan_now[6:0]),
      .rdata (rdata)
    );

    assign macro_rdata[m] = rdata[3:0];
  end

  // A valid bit set at the read edge belongs to a close still in the history, which
  // overrides the read, so the bit can be taken now instead of at the read.
  logic [3:0] read_context;

  always_comb begin
    read_context = ctx_valid[e2_open_chan] ? macro_rdata[e2_open_chan[7]] : 4'h0;
  end

  // Live verdict of the burst opened by the group now at E4

  logic [HISTORY-1:0] live_genuine;
  logic [HISTORY-1:0] genuine_view;
  logic               resolve_key;

  always_comb begin
    // only the two newest entries can still wait for their verdict
    for (int i = 0; i < HISTORY; i++) begin
      live_genuine[i]  = crc_ok[hist_pos[i]];
      genuine_view[i]  = (i < 2 && hist_age[i] == 2'd1) ? live_genuine[i] : hist_genuine[i];
    end
    resolve_key = (hist_valid[1] && hist_age[1] == 2'd1) ? live_genuine[1] : 1'b1;
  end

  // Resolved view of every entry (only an entry of age 0 still has two cases)

  logic [HISTORY-1:0]      view_admitted;
  logic [HISTORY-1:0]      view_refused;
  logic [HISTORY-1:0]      view_owe;
  logic [HISTORY-1:0]      view_took;
  logic [HISTORY-1:0]      view_ahead;
  logic [HISTORY-1:0]      view_empty_end;
  logic [HISTORY-1:0]      view_rule1;
  logic [HISTORY-1:0]      view_rule3;
  logic [HISTORY-1:0]      view_rule4;
  logic [HISTORY-1:0][1:0] view_state;
  logic [HISTORY-1:0]      view_started;
  logic                    key;

  always_comb begin
    for (int i = 0; i < HISTORY; i++) begin
      key = (i == 0) ? resolve_key : 1'b1;
      view_admitted[i]  = hist_admitted[i][key];
      view_refused[i]   = hist_refused[i][key];
      view_owe[i]       = hist_owe[i][key];
      view_took[i]      = hist_took[i][key];
      view_ahead[i]     = hist_ahead[i][key];
      view_empty_end[i] = hist_empty_end[i][key];
      view_rule1[i]     = hist_rule1[i][key];
      view_rule3[i]     = hist_rule3[i][key];
      view_rule4[i]     = hist_rule4[i][key];
      view_state[i]     = hist_state[i][key];
      view_started[i]   = hist_started[i][key];
    end
  end

  // Context step, carried burst

  logic       carry_open;
  logic       opening;
  logic signed [ROOM_W:0] group_items;
  logic signed [ROOM_W:0] spare;
  logic       case_room;
  logic       drain_refuses;
  logic       carry_closing;
  logic       carry_words;
  logic       carry_cut;
  logic       carry_close_eop;
  logic       close_terminator;
  logic [5:0] carry_kept;

  always_comb begin
    carry_open    = hist_valid[0] & !hist_closed[0];
    carry_closing = e2_valid & carry_open & e2_carry_close;
    carry_words   = hist_words[0] | (e2_valid & (e2_carry_keep != 4'd0 || e2_carry_over != 4'd0));
    carry_cut     = hist_cut[0] | (e2_valid & e2_carry_cut);
    carry_kept    = hist_kept[0] + (e2_valid ? 6'(e2_carry_keep) : 6'd0);
    carry_close_eop  = is_eop(e2_carry_close_eop);
    close_terminator = carry_closing & view_admitted[0] & carry_close_eop
                     & (carry_cut | (!carry_words & view_started[0]));

    opening     = e2_valid & e2_open;
    group_items = $signed((ROOM_W+1)'(carry_emit)) + $signed((ROOM_W+1)'(close_terminator));

    carry_admitted = carry_open & hist_take[0];
    carry_alloc    = carry_admitted
                   & !(hist_age[0] != 2'd0 && !hist_admitted[0][1])
                   & !(hist_age[0] == 2'd2 && !hist_genuine[0]);
  end

  // Context step, opened burst, for either verdict of the newest burst

  logic [HISTORY-1:0] chan_match;
  logic [HISTORY-1:0][2:0] entry_context;
  logic [1:0]         case_found;
  logic [1:0][1:0]    case_state;
  logic [1:0]         case_started;
  logic [1:0]         case_owed;
  logic [1:0]         case_needs;
  logic [1:0]         case_admitted;
  logic [1:0]         case_refused;
  logic [1:0]         case_owe;
  logic [1:0]         case_took;
  logic [1:0]         case_ahead;
  logic [1:0]         case_empty_end;
  logic [1:0]         case_rule1;
  logic [1:0]         case_rule3;
  logic [1:0]         case_rule4;
  logic [1:0][1:0]    case_after_state;
  logic [1:0]         case_after_started;
  logic               entry_genuine;
  logic               backlog_ok;

  always_comb begin
    backlog_ok = (5'(backlog) + 5'(close_terminator)) <= 5'(BACKLOG_LIMIT);

    for (int i = 0; i < HISTORY; i++) begin
      chan_match[i] = hist_valid[i] & (hist_chan[i] == e2_open_chan);
      if (i == 0 && carry_closing) begin
        entry_context[i] = closed_state(view_state[0], view_started[0], view_admitted[0], carry_words, carry_close_eop);
      end else if (hist_closed[i]) begin
        entry_context[i] = closed_state(view_state[i], view_started[i], view_admitted[i], hist_words[i], hist_eop[i]);
      end else begin
        entry_context[i] = {view_state[i], view_started[i]};
      end
    end

    for (int c = 0; c < 2; c++) begin
      // bypass from the newest genuine burst of the channel
      case_found[c]   = 1'b0;
      case_state[c]   = read_context[1:0];
      case_started[c] = read_context[2];
      for (int i = 0; i < BYPASS; i++) begin
        entry_genuine = (hist_age[i] == 2'd0) ? 1'(c) : genuine_view[i];
        if (!case_found[c] && chan_match[i] && entry_genuine) begin
          case_found[c]   = 1'b1;
          case_state[c]   = entry_context[i][2:1];
          case_started[c] = entry_context[i][0];
        end
      end

      // terminators owed, with the verdicts still in flight (at most the two newest)
      case_owed[c] = owed[e2_open_chan];
      for (int i = 1; i >= 0; i--) begin
        entry_genuine = (hist_age[i] == 2'd0) ? 1'(c) : live_genuine[i];
        if (hist_valid[i] && hist_age[i] != 2'd2 && entry_genuine) begin
          if (hist_chan[i] == e2_open_chan) begin
            case_owed[c] = (case_owed[c] | view_owe[i]) & !view_took[i];
          end
        end
      end

      // rules 1 to 6
      case_rule1[c]       = e2_open_sop & (case_state[c] != IDLE);
      case_rule3[c]       = !e2_open_sop & (case_state[c] == IDLE);
      case_rule4[c]       = !e2_open_sop & (case_state[c] == DISCARD);
      case_needs[c]       = case_rule1[c] & case_started[c];
      case_after_state[c]   = e2_open_sop ? OPEN : case_state[c];
      case_after_started[c] = e2_open_sop ? 1'b0 : case_started[c];
      case_admitted[c]    = 1'b0;
      case_refused[c]     = 1'b0;
      case_owe[c]         = 1'b0;
      case_took[c]        = 1'b0;
      case_ahead[c]       = 1'b0;
      if (case_after_state[c] == OPEN) begin
        if (!case_room || drain_refuses || ((case_needs[c] || case_owed[c]) && !backlog_ok)) begin
          case_refused[c]       = 1'b1;
          case_owe[c]           = !case_owed[c] & (case_after_started[c] | case_needs[c]);
          case_after_state[c]   = DISCARD;
          case_after_started[c] = 1'b0;
        end else begin
          case_admitted[c] = 1'b1;
          case_ahead[c]    = case_needs[c] | case_owed[c];
          case_took[c]     = case_owed[c];
        end
      end

      // rule 12 when the burst also closes in this group
      case_empty_end[c] = case_admitted[c] & e2_open_close & (e2_open_words == 3'd0)
                        & is_eop(e2_open_close_eop) & case_after_started[c];
    end

    close_terminator_now = close_terminator;
    open_terminator_now  = opening & (case_ahead[0] | case_ahead[1] | case_empty_end[0] | case_empty_end[1]);
    open_take_now        = opening & (case_admitted[0] | case_admitted[1]);
    open_stays_now       = open_take_now & !e2_open_close;
  end

  // Owed terminator drain
  // The pick walks the owing channels, one a cycle, upwards from the last pick and
  // round, and stays on a channel that is waiting. It is registered a cycle ahead,
  // because a search over 256 channels does not fit in the context step, and its owed
  // bit is checked again when it is used. A channel is skipped in a group that opens a
  // packet burst of it, and while an admitted burst of it waits for its verdict, since
  // such a burst may take the terminator. The terminator goes after the carried burst's
  // items, with at most 8 slots waiting and a slot free beyond the 18 kept for an
  // admitted burst that stays open, in a group that opens no burst that starts or
  // continues a packet (a burst that rules 3 and 4 drop opens none). It never shares a
  // group with an admitted opened burst. No burst is refused for the drain while the
  // link leaves it such groups: a refused burst loses its packet, and one whose packet
  // has started leaves a terminator owed in its place.
  // After WAIT_LIMIT cycles with a terminator owed and a slot free but none written,
  // the drain is overdue, and every burst of a channel other than the pick's is refused
  // until the drain writes, whether the backlog holds it or not. That bounds the wait
  // on a link that keeps the write port busy at 136 cycles a channel. A refusal after
  // the limit can leave a terminator owed in turn, so a shorter limit lets one refusal
  // for room spread further on a link of long packets.

  // Lowest set bit, as {found, index}, in a tree of pairs
  function automatic logic [8:0] lowest_set(input logic [255:0] bits);
    logic [255:0]      found;
    logic [255:0][7:0] index;
    for (int c = 0; c < 256; c++) begin
      found[c] = bits[c];
      index[c] = 8'(c);
    end
    for (int width = 128; width >= 1; width = width / 2) begin
      for (int n = 0; n < width; n++) begin
        index[n] = found[2*n] ? index[2*n] : index[2*n+1];
        found[n] = found[2*n] | found[2*n+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  logic [255:0]      pick_after;
  logic [8:0]        after_search;
  logic [8:0]        lowest_search;
  logic              pick_valid;
  logic [7:0]        pick_chan;
  logic              pick_busy;
  logic              pick_opened;
  logic              pick_owing;
  logic [1:0]        opens_packet;
  logic              packet_open;
  logic              pick_ready;
  logic              pick_hold;
  logic [$clog2(WAIT_LIMIT):0] pick_wait;
  logic              pick_overdue;
  logic signed [ROOM_W:0] drain_room;
  logic              drain_room_ok;
  logic              drain_backlog;

  always_comb begin
    for (int c = 0; c < 256; c++) begin
      pick_after[c] = 8'(c) > pick_chan;
    end
    after_search  = lowest_set(owed & pick_after);
    lowest_search = lowest_set(owed);
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      pick_valid <= 1'b0;
      pick_chan  <= 8'd0;
      pick_wait  <= '0;
    end else begin
      pick_valid <= lowest_search[8];
      if (!pick_hold && lowest_search[8]) begin
        pick_chan <= after_search[8] ? after_search[7:0] : lowest_search[7:0];
      end
      if (!pick_valid || drain_now) begin
        pick_wait <= '0;
      end else if (drain_room_ok && !pick_overdue) begin
        pick_wait <= pick_wait + 1'b1;
      end
    end
  end

  always_comb begin
    pick_overdue = pick_wait == ($clog2(WAIT_LIMIT)+1)'(WAIT_LIMIT);

    // A burst of the pick's channel that rules 3 and 4 drop in both cases cannot take the
    // terminator, so it does not hold the pick. The refusals need not know this, because
    // such a burst is not admitted anyway.
    pick_opened = opening & (e2_open_chan == pick_chan);
    pick_busy   = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (hist_valid[i] && hist_age[i] != 2'd2 && hist_take[i] && hist_chan[i] == pick_chan) begin
        pick_busy = 1'b1;
      end
    end
    for (int c = 0; c < 2; c++) begin
      opens_packet[c] = e2_open_sop | (case_state[c] == OPEN);
    end
    drain_room = $signed({1'b0, room_base}) - group_items
               - ((carry_open & !carry_closing & hist_take[0]) ? (ROOM_W+1)'(RESERVE) : (ROOM_W+1)'(0));
    pick_owing    = pick_valid & owed[pick_chan] & !pick_busy;
    packet_open   = opening & (opens_packet[0] | opens_packet[1]);
    pick_ready    = pick_owing & !(pick_opened & packet_open);
    drain_room_ok = drain_room > (ROOM_W+1)'(0);
    drain_backlog = (5'(backlog) + 5'(close_terminator)) <= 5'(DRAIN_BACKLOG);
    drain_now     = pick_ready & drain_room_ok & drain_backlog & (!packet_open | pick_overdue);
    pick_hold     = pick_ready & !drain_now;
    drain_chan_now = pick_chan;
    drain_ready    = pick_valid;

    // rule 6, room beyond the reservation after the items ahead
    spare     = $signed({1'b0, room_base}) - (ROOM_W+1)'(RESERVE);
    case_room = spare >= group_items;
    drain_refuses = opening & pick_owing & !pick_opened & drain_room_ok & pick_overdue;
  end

  // Stage pipeline of the decode fields that the verdict needs

  logic       e3_clk;
  logic       e4_clk;
  logic [7:0] e3_ctrl;
  logic       e3_carry_open;
  logic       e3_carry_close;
  logic [2:0] e3_carry_close_pos;
  logic [3:0] e3_carry_close_eop;
  logic [3:0] e3_carry_keep;
  logic [3:0] e3_carry_over;
  logic       e3_carry_cut;
  logic [2:0] e3_open_pos;
  logic [2:0] e3_open_words;
  logic       e3_open_close;
  logic [2:0] e3_open_close_pos;
  logic [3:0] e3_open_close_eop;
  logic [3:0] e3_outside_words;
  logic       e3_extra_open;
  logic       e3_read_errored;
  logic [7:0] e4_ctrl;
  logic       e4_carry_open;
  logic       e4_carry_close;
  logic [2:0] e4_carry_close_pos;
  logic [3:0] e4_carry_close_eop;
  logic [3:0] e4_carry_keep;
  logic [3:0] e4_carry_over;
  logic       e4_carry_cut;
  logic [2:0] e4_open_pos;
  logic [2:0] e4_open_words;
  logic       e4_open_close;
  logic [2:0] e4_open_close_pos;
  logic [3:0] e4_open_close_eop;
  logic [3:0] e4_outside_words;
  logic       e4_extra_open;
  logic       e4_read_errored;

  clock_gate u_e3_gate (
    .clk       (clk),
    .enable    (e2_valid),
    .test_en   (test_en),
    .gated_clk (e3_clk)
  );

  clock_gate u_e4_gate (
    .clk       (clk),
    .enable    (e3_valid),
    .test_en   (test_en),
    .gated_clk (e4_clk)
  );

  always_ff @(posedge e3_clk) begin
    e3_ctrl            <= e2_ctrl;
    e3_carry_open      <= e2_carry_open;
    e3_carry_close     <= e2_carry_close;
    e3_carry_close_pos <= e2_carry_close_pos;
    e3_carry_close_eop <= e2_carry_close_eop;
    e3_carry_keep      <= e2_carry_keep;
    e3_carry_over      <= e2_carry_over;
    e3_carry_cut       <= e2_carry_cut;
    e3_open_pos        <= e2_open_pos;
    e3_open_words      <= e2_open_words;
    e3_open_close      <= e2_open_close;
    e3_open_close_pos  <= e2_open_close_pos;
    e3_open_close_eop  <= e2_open_close_eop;
    e3_outside_words   <= e2_outside_words;
    e3_extra_open      <= e2_extra_open;
    e3_read_errored    <= read_context[3];
  end

  always_ff @(posedge e4_clk) begin
    e4_ctrl            <= e3_ctrl;
    e4_carry_open      <= e3_carry_open;
    e4_carry_close     <= e3_carry_close;
    e4_carry_close_pos <= e3_carry_close_pos;
    e4_carry_close_eop <= e3_carry_close_eop;
    e4_carry_keep      <= e3_carry_keep;
    e4_carry_over      <= e3_carry_over;
    e4_carry_cut       <= e3_carry_cut;
    e4_open_pos        <= e3_open_pos;
    e4_open_words      <= e3_open_words;
    e4_open_close      <= e3_open_close;
    e4_open_close_pos  <= e3_open_close_pos;
    e4_open_close_eop  <= e3_open_close_eop;
    e4_outside_words   <= e3_outside_words;
    e4_extra_open      <= e3_extra_open;
    e4_read_errored    <= e3_read_errored;
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      e3_valid  <= 1'b0;
      e3_opened <= 1'b0;
      e4_valid  <= 1'b0;
      e4_opened <= 1'b0;
    end else begin
      e3_valid  <= e2_valid;
      e3_opened <= opening;
      e4_valid  <= e3_valid;
      e4_opened <= e3_opened;
    end
  end

  // Verdict of the group at E4

  logic [2:0] open_index;
  logic [2:0] carry_index;
  logic [7:0] bad;
  logic [7:0] before_open;
  logic       bad_before_open;
  logic       bad_after_open;
  logic       carry_good;
  logic       open_good;
  logic       open_close_good;
  logic       verdict_carry;
  logic       verdict_carry_close;
  logic       verdict_carry_eop;
  logic       verdict_open;
  logic       open_genuine;
  logic [7:0] open_chan;
  logic       open_poisoned;
  logic       open_error_here;
  logic       open_clear_poison;
  logic       open_after_errored;
  logic       open_eop_now;
  logic       carry_closed_errored;
  logic       open_closed_errored;
  logic [2:0] carry_closed;
  logic [2:0] open_closed;
  logic       errored_found;
  logic       errored_source;

  always_comb begin
    open_index  = 3'(e3_opened);
    carry_index = open_index + 3'(e4_opened);

    bad = e4_ctrl & ~crc_ok;
    for (int w = 0; w < 8; w++) begin
      before_open[w] = 3'(w) < e4_open_pos;
    end
    bad_before_open = |(bad & before_open);
    bad_after_open  = |(bad & ~before_open & ~(8'h1 << e4_open_pos));

    carry_good      = crc_ok[e4_carry_close_pos];
    open_good       = crc_ok[e4_open_pos];
    open_close_good = crc_ok[e4_open_close_pos];

    // carried burst
    verdict_carry       = e4_valid & e4_carry_open;
    verdict_carry_close = verdict_carry & e4_carry_close;
    verdict_carry_eop   = is_eop(e4_carry_close_eop) & !hist_cut[carry_index];

    carry_valid = hist_genuine[carry_index] & hist_admitted[carry_index][1];
    carry_sop   = !hist_started[carry_index][1];
    carry_eop   = verdict_carry_eop;
    carry_error = hist_error[carry_index] | !carry_good
                | (verdict_carry_eop & (hist_after_errored[carry_index] | e4_carry_close_eop == 4'b0001));
    carry_bytes = last_bytes(e4_carry_close_eop);
    close_terminator_valid = hist_genuine[carry_index];

    carry_closed = closed_state(hist_state[carry_index][1], hist_started[carry_index][1],
                                hist_admitted[carry_index][1], hist_words[carry_index],
                                is_eop(e4_carry_close_eop));
    if (hist_admitted[carry_index][1]) begin
      carry_closed_errored = !is_eop(e4_carry_close_eop)
                           & (hist_after_errored[carry_index] | hist_error[carry_index] | hist_cut[carry_index]
                              | !carry_good | e4_carry_close_eop == 4'b0001);
    end else begin
      carry_closed_errored = hist_after_errored[carry_index];
    end

    // opened burst
    verdict_open = e4_valid & e4_opened;
    open_genuine = verdict_open & open_good;
    open_chan    = hist_chan[open_index];
    open_poisoned     = poison[open_chan] | bad_before_open;
    // rule 5 acts before admission, so a refused burst also takes the mark
    open_error_here   = !hist_sop[open_index] & (hist_state[open_index][1] == OPEN | hist_refused[open_index][1])
                      & open_poisoned;
    open_clear_poison = hist_sop[open_index] | open_error_here;

    // packet error carried in from the newest genuine burst of the channel before this one
    errored_found  = 1'b0;
    errored_source = e4_read_errored;
    for (int i = 1; i < HISTORY; i++) begin
      if (!errored_found && 3'(i) > open_index && hist_valid[i] && hist_genuine[i] && hist_chan[i] == open_chan) begin
        errored_found  = 1'b1;
        errored_source = (3'(i) == carry_index && verdict_carry_close) ? carry_closed_errored : hist_errored[i];
      end
    end
    open_after_errored = !hist_sop[open_index] & errored_source;

    open_eop_now = is_eop(e4_open_close_eop);
    open_valid   = open_genuine & hist_admitted[open_index][1];
    open_sop     = !hist_started[open_index][1];
    open_eop     = open_eop_now;
    open_error   = open_error_here | !open_close_good | (open_eop_now & (open_after_errored | e4_open_close_eop == 4'b0001));
    open_bytes   = last_bytes(e4_open_close_eop);
    open_terminator_valid = open_genuine & (hist_ahead[open_index][1] | hist_empty_end[open_index][1]);

    open_closed = closed_state(hist_state[open_index][1], hist_started[open_index][1],
                               hist_admitted[open_index][1], e4_open_words != 3'd0, open_eop_now);
    if (hist_admitted[open_index][1]) begin
      open_closed_errored = !open_eop_now & (open_after_errored | open_error_here | !open_close_good
                                             | e4_open_close_eop == 4'b0001);
    end else begin
      open_closed_errored = open_after_errored;
    end
  end

  // History update

  logic [HISTORY-1:0] next_genuine;
  logic [HISTORY-1:0] next_closed;
  logic [HISTORY-1:0] next_eop;
  logic [HISTORY-1:0] next_words;
  logic [HISTORY-1:0][5:0] next_kept;
  logic [HISTORY-1:0] next_cut;
  logic [HISTORY-1:0] next_error;
  logic [HISTORY-1:0] next_after_errored;
  logic [HISTORY-1:0] next_errored;
  logic [HISTORY-1:0][1:0] next_age;

  always_comb begin
    for (int i = 0; i < HISTORY; i++) begin
      next_genuine[i]       = genuine_view[i];
      next_closed[i]        = hist_closed[i];
      next_eop[i]           = hist_eop[i];
      next_words[i]         = hist_words[i];
      next_kept[i]          = hist_kept[i];
      next_cut[i]           = hist_cut[i];
      next_error[i]         = hist_error[i];
      next_after_errored[i] = hist_after_errored[i];
      next_errored[i]       = hist_errored[i];
      next_age[i]           = (hist_age[i] == 2'd2) ? 2'd2 : hist_age[i] + 2'd1;
    end

    // the carried burst of the group at E2
    if (carry_open && e2_valid) begin
      next_words[0] = carry_words;
      next_kept[0]  = carry_kept;
      next_cut[0]   = carry_cut;
      if (carry_closing) begin
        next_closed[0] = 1'b1;
        next_eop[0]    = carry_close_eop;
      end
    end

    // verdicts of the group at E4
    if (verdict_open) begin
      next_error[open_index]         = open_error_here;
      next_after_errored[open_index] = open_after_errored;
      if (e4_open_close) begin
        next_errored[open_index] = open_closed_errored;
      end
    end
    if (verdict_carry_close) begin
      next_errored[carry_index] = carry_closed_errored;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      hist_valid <= '0;
      hist_closed <= '0;
    end else if (opening) begin
      hist_valid  <= {hist_valid[HISTORY-2:0], 1'b1};
      hist_closed <= {next_closed[HISTORY-2:0], e2_open_close};
    end else begin
      hist_closed <= next_closed;
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      for (int i = 1; i < HISTORY; i++) begin
        hist_age[i]           <= next_age[i-1];
        hist_chan[i]          <= hist_chan[i-1];
        hist_pos[i]           <= hist_pos[i-1];
        hist_sop[i]           <= hist_sop[i-1];
        hist_take[i]          <= hist_take[i-1];
        hist_genuine[i]       <= next_genuine[i-1];
        hist_eop[i]           <= next_eop[i-1];
        hist_words[i]         <= next_words[i-1];
        hist_kept[i]          <= next_kept[i-1];
        hist_cut[i]           <= next_cut[i-1];
        hist_error[i]         <= next_error[i-1];
        hist_after_errored[i] <= next_after_errored[i-1];
        hist_errored[i]       <= next_errored[i-1];
        hist_admitted[i]      <= {2{view_admitted[i-1]}};
        hist_refused[i]       <= {2{view_refused[i-1]}};
        hist_owe[i]           <= {2{view_owe[i-1]}};
        hist_took[i]          <= {2{view_took[i-1]}};
        hist_ahead[i]         <= {2{view_ahead[i-1]}};
        hist_empty_end[i]     <= {2{view_empty_end[i-1]}};
        hist_rule1[i]         <= {2{view_rule1[i-1]}};
        hist_rule3[i]         <= {2{view_rule3[i-1]}};
        hist_rule4[i]         <= {2{view_rule4[i-1]}};
        hist_state[i]         <= {2{view_state[i-1]}};
        hist_started[i]       <= {2{view_started[i-1]}};
      end
      hist_age[0]           <= 2'd0;
      hist_chan[0]          <= e2_open_chan;
      hist_pos[0]           <= e2_open_pos;
      hist_sop[0]           <= e2_open_sop;
      hist_take[0]          <= open_take_now;
      hist_genuine[0]       <= 1'b0;
      hist_eop[0]           <= is_eop(e2_open_close_eop);
      hist_words[0]         <= e2_open_words != 3'd0;
      hist_kept[0]          <= 6'(e2_open_words);
      hist_cut[0]           <= 1'b0;
      hist_error[0]         <= 1'b0;
      hist_after_errored[0] <= 1'b0;
      hist_errored[0]       <= 1'b0;
      hist_admitted[0]      <= case_admitted;
      hist_refused[0]       <= case_refused;
      hist_owe[0]           <= case_owe;
      hist_took[0]          <= case_took;
      hist_ahead[0]         <= case_ahead;
      hist_empty_end[0]     <= case_empty_end;
      hist_rule1[0]         <= case_rule1;
      hist_rule3[0]         <= case_rule3;
      hist_rule4[0]         <= case_rule4;
      hist_state[0]         <= case_after_state;
      hist_started[0]       <= case_after_started;
    end else begin
      for (int i = 0; i < HISTORY; i++) begin
        hist_age[i]           <= next_age[i];
        hist_genuine[i]       <= next_genuine[i];
        hist_eop[i]           <= next_eop[i];
        hist_words[i]         <= next_words[i];
        hist_kept[i]          <= next_kept[i];
        hist_cut[i]           <= next_cut[i];
        hist_error[i]         <= next_error[i];
        hist_after_errored[i] <= next_after_errored[i];
        hist_errored[i]       <= next_errored[i];
        hist_admitted[i]      <= {2{view_admitted[i]}};
        hist_refused[i]       <= {2{view_refused[i]}};
        hist_owe[i]           <= {2{view_owe[i]}};
        hist_took[i]          <= {2{view_took[i]}};
        hist_ahead[i]         <= {2{view_ahead[i]}};
        hist_empty_end[i]     <= {2{view_empty_end[i]}};
        hist_rule1[i]         <= {2{view_rule1[i]}};
        hist_rule3[i]         <= {2{view_rule3[i]}};
        hist_rule4[i]         <= {2{view_rule4[i]}};
        hist_state[i]         <= {2{view_state[i]}};
        hist_started[i]       <= {2{view_started[i]}};
      end
    end
  end

  // Poison and owed terminators

  logic [255:0] poison_next;
  logic [255:0] owed_next;

  always_comb begin
    poison_next = poison;
    if (verdict_open && open_good) begin
      if (bad_before_open) begin
        poison_next = '1;
      end
      if (open_clear_poison) begin
        poison_next[open_chan] = 1'b0;
      end
      if (bad_after_open) begin
        poison_next = '1;
      end
    end else if (e4_valid && bad != 8'h0) begin
      poison_next = '1;
    end
    // A later burst control word may have begun a packet that is now lost, so every
    // open packet takes the mark, as after a bad CRC.
    if (e4_valid && e4_extra_open) begin
      poison_next = '1;
    end

    owed_next = owed;
    if (drain_now) begin
      owed_next[pick_chan] = 1'b0;
    end
    if (open_genuine && hist_owe[open_index][1]) begin
      owed_next[open_chan] = 1'b1;
    end
    if (open_genuine && hist_took[open_index][1]) begin
      owed_next[open_chan] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      poison <= '0;
      owed   <= '0;
    end else begin
      poison <= poison_next;
      owed   <= owed_next;
    end
  end

  // Context writes, one per macro and cycle. The second close of a group may wait a
  // cycle in the queue.

  logic [1:0]      request;
  logic [1:0][7:0] request_chan;
  logic [1:0][3:0] request_data;
  logic            queue_valid;
  logic [7:0]      queue_chan;
  logic [3:0]      queue_data;
  logic [1:0]      write_next;
  logic [1:0][7:0] write_chan_next;
  logic [1:0][3:0] write_data_next;
  logic            queue_next;
  logic [7:0]      queue_chan_next;
  logic [3:0]      queue_data_next;
  logic [1:0]      taken;
  logic            carry_genuine;

  always_comb begin
    carry_genuine   = hist_genuine[carry_index];
    request[0]      = verdict_carry_close & carry_genuine;
    request_chan[0] = hist_chan[carry_index];
    request_data[0] = {carry_closed_errored, carry_closed[0], carry_closed[2:1]};
    request[1]      = open_genuine & e4_open_close;
    request_chan[1] = open_chan;
    request_data[1] = {open_closed_errored, open_closed[0], open_closed[2:1]};

    // a later close of the same channel supersedes an earlier one
    if (request[1] && request[0] && request_chan[0] == request_chan[1]) begin
      request[0] = 1'b0;
    end
    queue_next      = queue_valid;
    queue_chan_next = queue_chan;
    queue_data_next = queue_data;
    if (queue_valid && ((request[0] && request_chan[0] == queue_chan) || (request[1] && request_chan[1] == queue_chan))) begin
      queue_next = 1'b0;
    end

    write_next      = 2'b00;
    write_chan_next = '0;
    write_data_next = '0;
    taken           = 2'b00;
    if (queue_next) begin
      write_next[queue_chan[7]]      = 1'b1;
      write_chan_next[queue_chan[7]] = queue_chan;
      write_data_next[queue_chan[7]] = queue_data;
      queue_next = 1'b0;
    end
    for (int r = 0; r < 2; r++) begin
      if (request[r] && !write_next[request_chan[r][7]]) begin
        write_next[request_chan[r][7]]      = 1'b1;
        write_chan_next[request_chan[r][7]] = request_chan[r];
        write_data_next[request_chan[r][7]] = request_data[r];
        taken[r] = 1'b1;
      end
    end
    for (int r = 0; r < 2; r++) begin
      if (request[r] && !taken[r]) begin
        queue_next      = 1'b1;
        queue_chan_next = request_chan[r];
        queue_data_next = request_data[r];
      end
    end
  end

  logic [1:0][7:0] write_chan;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      write_en    <= 2'b00;
      queue_valid <= 1'b0;
    end else begin
      write_en    <= write_next;
      queue_valid <= queue_next;
    end
  end

  always_ff @(posedge clk) begin
    write_chan <= write_chan_next;
    write_data <= write_data_next;
    queue_chan <= queue_chan_next;
    queue_data <= queue_data_next;
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_addr[m] = write_chan[m][6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      ctx_valid <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (write_en[m]) begin
          ctx_valid[write_chan[m]] <= 1'b1;
        end
      end
    end
  end

  // The checks wait for the first reset. A start state can hold any value, so they
  // are armed by a pattern that only the reset writes. Nothing else reads it.
  logic [7:0] checks_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 8'hA5;
    end
  end

  // One queue entry is enough, because closes exceed groups by at most one over any window
  always_ff @(posedge clk) begin
    if (checks_armed == 8'hA5 && !rst) begin
      assert (!(request[0] && !taken[0] && request[1] && !taken[1]))
        else $error("channel_context: two closes left for the one-entry queue");
    end
  end

  // Counters and closes

  logic [3:0] crc_count;
  logic [3:0] discarded;
  logic [1:0] protocol;
  logic       carry_rule12;
  logic       open_rule12;
  logic       open_rule1_3;

  always_comb begin
    crc_count = 4'd0;
    for (int w = 0; w < 8; w++) begin
      crc_count = crc_count + 4'(bad[w]);
    end

    discarded = e4_outside_words;
    if (verdict_carry) begin
      // words past BurstMax count only for a burst that is written
      if (!hist_genuine[carry_index]) begin
        discarded = discarded + e4_carry_keep + e4_carry_over;
      end else if (hist_admitted[carry_index][1]) begin
        discarded = discarded + e4_carry_over;
      end
    end
    if (verdict_open && !open_good) begin
      discarded = discarded + 4'(e4_open_words);
    end

    carry_rule12 = verdict_carry_close & carry_genuine & hist_admitted[carry_index][1]
                 & is_eop(e4_carry_close_eop) & !hist_words[carry_index] & hist_started[carry_index][1];
    open_rule12  = open_genuine & hist_empty_end[open_index][1];
    open_rule1_3  = open_genuine & (hist_rule1[open_index][1] | hist_rule3[open_index][1]);
    protocol     = 2'(carry_rule12) + 2'(open_rule12) + 2'(open_rule1_3) + 2'(e4_valid & e4_extra_open);
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      inc_overflow_drop   <= 1'b0;
      inc_protocol_error  <= 2'd0;
      inc_crc_error       <= 4'd0;
      inc_oversize        <= 1'b0;
      inc_discarded_words <= 4'd0;
      inc_discarded_burst <= 1'b0;
      close_valid         <= 2'b00;
    end else begin
      inc_overflow_drop   <= open_genuine & hist_refused[open_index][1];
      inc_protocol_error  <= protocol;
      inc_crc_error       <= e4_valid ? crc_count : 4'd0;
      inc_oversize        <= verdict_carry & e4_carry_cut & hist_genuine[carry_index] & hist_admitted[carry_index][1];
      inc_discarded_words <= e4_valid ? discarded : 4'd0;
      inc_discarded_burst <= open_genuine & hist_rule4[open_index][1];
      close_valid[0]      <= verdict_carry_close & carry_genuine & hist_admitted[carry_index][1];
      close_valid[1]      <= open_genuine & e4_open_close & hist_admitted[open_index][1];
    end
  end

  always_ff @(posedge clk) begin
    close_chan[0]      <= hist_chan[carry_index];
    close_packet[0]    <= verdict_carry_eop & hist_words[carry_index];
    close_bytes[0]     <= {hist_kept[carry_index], 3'b000}
                        - ((verdict_carry_eop & hist_words[carry_index]) ? 9'd8 - 9'(last_bytes(e4_carry_close_eop))
                                                                         : 9'd0);
    close_crc_error[0] <= !carry_good;
    close_chan[1]      <= open_chan;
    close_packet[1]    <= open_eop_now & (e4_open_words != 3'd0);
    close_bytes[1]     <= {3'b000, e4_open_words, 3'b000}
                        - ((open_eop_now && e4_open_words != 3'd0) ? 9'd8 - 9'(last_bytes(e4_open_close_eop))
                                                                   : 9'd0);
    close_crc_error[1] <= !open_close_good;
  end

endmodule
