// Data words to 128-bit segments, and segments to FIFO entries
// E3 places each burst's words on half segments and holds back the last segment of a
// burst that is still open, until we know whether it ends the burst. E4 puts the
// group's segments and terminators into a window of three entries at the slots that
// the writer allocated. E5 stages the oldest entry with pending slots at the macro
// pins, so a partly filled entry is staged again later with only its new segments.
module segment_packer #(
  parameter int FIFO_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         test_en,

  // E1 words
  input  logic         e1_valid,
  input  logic [511:0] e1_data,

  // E2 decode
  input  logic         e2_valid,
  input  logic         e2_carry_first,
  input  logic [3:0]   e2_carry_keep,
  input  logic         e2_carry_cut,
  input  logic         e2_carry_close,
  input  logic         e2_open,
  input  logic [2:0]   e2_open_pos,
  input  logic [2:0]   e2_open_words,
  input  logic         e2_open_close,
  input  logic [7:0]   e2_open_chan,

  // E2 slot status of the carried burst
  input  logic         carry_admitted,
  input  logic         carry_alloc,
  output logic [2:0]   carry_emit,
  output logic [2:0]   open_emit,

  // Slot of the group's first item, E2 stage
  input  logic [1:0]   base_slot,
  input  logic [1:0]   base_bank,

  // Terminators and slots taken, E2 stage
  input  logic         close_terminator_now,
  input  logic         open_terminator_now,
  input  logic         open_take_now,
  input  logic         drain_now,
  input  logic         drain_ready,
  input  logic [7:0]   drain_chan_now,

  // E4 verdicts for the group entering the window
  input  logic         carry_valid,
  input  logic         carry_sop,
  input  logic         carry_eop,
  input  logic         carry_error,
  input  logic [3:0]   carry_bytes,
  input  logic         open_valid,
  input  logic         open_sop,
  input  logic         open_eop,
  input  logic         open_error,
  input  logic [3:0]   open_bytes,
  input  logic         close_terminator_valid,
  input  logic         open_terminator_valid,

  // E5 FIFO write port and the staged pointer
  output logic                          fifo_wr_en,
  output logic [$clog2(FIFO_DEPTH)-1:0] fifo_wr_addr,
  output logic [575:0]                  fifo_wr_data,
  output logic [3:0]                    fifo_wr_seg_en,
  output logic [$clog2(FIFO_DEPTH)+2:0] staged_ptr
);

  localparam int PTR_W = $clog2(FIFO_DEPTH) + 3;

  // E2 word register

  logic [511:0] e2_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_e2_bank
    logic         bank_clk;
    logic [127:0] bank_data;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (e1_valid),
      .test_en   (test_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_data <= e1_data[128*bank +: 128];
    end

    assign e2_data[128*bank +: 128] = bank_data;
  end

  // Local layout of the group

  logic [127:0] hold_data;
  logic [1:0]   hold_fill;
  logic         hold_first;

  logic [1:0] head_fill;
  logic [3:0] carry_words;
  logic [3:0] carry_end;
  logic [2:0] carry_local;
  logic       carry_hold;
  logic       carry_head_first;
  logic [2:0] open_words;
  logic [2:0] open_local;
  logic       open_hold;

  always_comb begin
    // A burst that was refused at E3 leaves a held segment that never took a slot
    head_fill   = (e2_valid && carry_admitted) ? hold_fill : 2'd0;
    carry_words = (e2_valid && carry_alloc) ? e2_carry_keep : 4'd0;
    carry_end   = 4'(head_fill) + carry_words;
    carry_local = 3'((5'(carry_end) + 5'd1) >> 1);
    carry_hold  = carry_alloc & !e2_carry_close & !e2_carry_cut & (carry_end != 4'd0);
    carry_emit  = carry_local - 3'(carry_hold);
    carry_head_first = (head_fill != 2'd0) ? hold_first : e2_carry_first;

    open_words = (e2_valid && e2_open) ? e2_open_words : 3'd0;
    open_local = 3'((4'(open_words) + 4'd1) >> 1);
    open_hold  = !e2_open_close & (open_words != 3'd0);
    open_emit  = open_local - 3'(open_hold);
  end

  // Word shifter, words to half segments

  logic [9:0][63:0] half;
  logic [3:0]       open_base;

  always_comb begin
    open_base = {carry_local, 1'b0};
    for (int h = 0; h < 10; h++) begin
      half[h] = 64'h0;
      if (h < 2 && 2'(h) < head_fill) begin
        half[h] = hold_data[64*h +: 64];
      end
      for (int w = 0; w < 8; w++) begin
        if (4'(w) < carry_words && 4'(head_fill) + 4'(w) == 4'(h)) begin
          half[h] = half[h] | e2_data[64*w +: 64];
        end
        if (3'(w) > e2_open_pos && 4'(w) <= 4'(e2_open_pos) + 4'(open_words)
            && open_base + 4'(w) - 4'(e2_open_pos) - 4'd1 == 4'(h)) begin
          half[h] = half[h] | e2_data[64*w +: 64];
        end
      end
    end
  end

  // Held segment

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      hold_fill <= 2'd0;
    end else if (e2_valid) begin
      if (open_hold) begin
        hold_fill <= open_words[0] ? 2'd1 : 2'd2;
      end else if (carry_hold) begin
        hold_fill <= carry_end[0] ? 2'd1 : 2'd2;
      end else begin
        hold_fill <= 2'd0;
      end
    end
  end

  logic [2:0] hold_index;

  always_comb begin
    hold_index = open_hold ? carry_local + open_local - 3'd1 : carry_local - 3'd1;
  end

  logic [127:0] hold_next;

  always_comb begin
    hold_next = 128'h0;
    for (int s = 0; s < 5; s++) begin
      if (hold_index == 3'(s)) begin
        hold_next = {half[2*s+1], half[2*s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (e2_valid && (open_hold || carry_hold)) begin
      hold_data  <= hold_next;
      hold_first <= open_hold ? (open_local == 3'd1) : (carry_local == 3'd1) & carry_head_first;
    end
  end

  // E3 registers

  logic             e3_valid;
  logic [4:0][127:0] e3_segment;
  logic [2:0]       e3_carry_emit;
  logic [2:0]       e3_open_emit;
  logic             e3_carry_first;
  logic             e3_carry_last;
  logic             e3_carry_cut;
  logic             e3_carry_half;
  logic             e3_open_last;
  logic             e3_open_half;
  logic             e3_clk;

  // A drained terminator also needs the slot offsets of a group without words. The
  // gate opens whenever a drain is possible, which is known early in the cycle.
  clock_gate u_e3_gate (
    .clk       (clk),
    .enable    (e2_valid | drain_ready),
    .test_en   (test_en),
    .gated_clk (e3_clk)
  );

  always_ff @(posedge e3_clk) begin
    for (int s = 0; s < 5; s++) begin
      e3_segment[s] <= {half[2*s+1], half[2*s]};
    end
    e3_carry_emit  <= carry_emit;
    e3_open_emit   <= open_emit;
    e3_carry_first <= carry_head_first;
    e3_carry_last  <= e2_carry_close & !e2_carry_cut & (carry_emit != 3'd0);
    e3_carry_cut   <= e2_carry_cut & (carry_emit != 3'd0);
    e3_carry_half  <= carry_end[0];
    e3_open_last   <= e2_open_close;
    e3_open_half   <= open_words[0];
  end

  // Distance of every window slot from the group's first item

  logic [2:0][3:0]      slot_carry;
  logic [2:0][3:0]      slot_later;
  logic [2:0][3:0][3:0] slot_rest;
  logic [2:0][3:0]      e3_slot_carry;
  logic [2:0][3:0]      e3_slot_later;
  logic [2:0][3:0][3:0] e3_slot_rest;
  logic [1:0]           bank_distance;
  logic [4:0]           slot_offset;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      bank_distance = 2'(b) >= base_bank ? 2'(b) - base_bank : 2'(b) + 2'd3 - base_bank;
      for (int s = 0; s < 4; s++) begin
        slot_offset      = {1'b0, bank_distance, 2'(s)} - {3'b0, base_slot};
        slot_carry[b][s] = !slot_offset[4] && slot_offset[3:0] < 4'(carry_emit);
        slot_later[b][s] = !slot_offset[4] && slot_offset[3:0] >= 4'(carry_emit);
        slot_rest[b][s]  = slot_offset[3:0] - 4'(carry_emit);
      end
    end
  end

  always_ff @(posedge e3_clk) begin
    e3_slot_carry <= slot_carry;
    e3_slot_later <= slot_later;
    e3_slot_rest  <= slot_rest;
  end

  logic [7:0] carry_chan;
  logic [7:0] e3_open_chan;
  logic [7:0] e3_carry_chan;

  logic       e3_close_terminator;
  logic       e3_open_terminator;
  logic       e3_open_take;
  logic       e3_drain;
  logic [7:0] e3_drain_chan;

  always_ff @(posedge e3_clk) begin
    e3_open_chan        <= e2_open_chan;
    e3_carry_chan       <= carry_chan;
    e3_close_terminator <= close_terminator_now;
    e3_open_terminator  <= open_terminator_now;
    e3_open_take        <= open_take_now;
    e3_drain_chan       <= drain_chan_now;
    if (e2_valid && e2_open) begin
      carry_chan <= e2_open_chan;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      e3_valid <= 1'b0;
      e3_drain <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
      e3_drain <= drain_now;
    end
  end

  // Window of three entries

  localparam logic [2:0] KIND_CARRY            = 3'd0;
  localparam logic [2:0] KIND_OPEN             = 3'd1;
  localparam logic [2:0] KIND_CLOSE_TERMINATOR = 3'd2;
  localparam logic [2:0] KIND_OPEN_TERMINATOR  = 3'd3;
  localparam logic [2:0] KIND_DRAIN            = 3'd4;

  logic [2:0][3:0][127:0] window_data;
  logic [2:0][3:0][7:0]   window_chan;
  logic [2:0][3:0]        window_pending;
  logic [2:0][3:0]        window_fresh;
  logic [2:0][3:0][2:0]   window_kind;
  logic [2:0][3:0]        window_first;
  logic [2:0][3:0]        window_last;
  logic [2:0][3:0]        window_cut;
  logic [2:0][3:0]        window_half;
  logic [2:0][3:0][15:0]  window_side;

  // Placement of the group's items

  logic [2:0]             rest_open;
  logic [3:0]             rest_drain;
  logic [2:0][3:0]        place;
  logic [2:0][3:0][2:0]   place_source;
  logic [2:0][3:0][2:0]   place_kind;
  logic [2:0][3:0][127:0] place_data;
  logic [3:0]             rest;

  always_comb begin
    rest_open  = e3_valid ? 3'(e3_close_terminator) + 3'(e3_open_terminator) : 3'd0;
    rest_drain = 4'(rest_open) + ((e3_valid && e3_open_take) ? 4'(e3_open_emit) : 4'd0);
    for (int b = 0; b < 3; b++) begin
      for (int s = 0; s < 4; s++) begin
        rest = e3_slot_rest[b][s];
        place[b][s]        = 1'b0;
        place_kind[b][s]   = KIND_OPEN;
        place_source[b][s] = 3'(rest) - rest_open + e3_carry_emit;
        if (e3_slot_carry[b][s]) begin
          place[b][s]        = e3_valid;
          place_kind[b][s]   = KIND_CARRY;
          place_source[b][s] = 3'(rest + 4'(e3_carry_emit));
        end else if (e3_slot_later[b][s]) begin
          if (e3_close_terminator && rest == 4'd0) begin
            place[b][s]      = e3_valid;
            place_kind[b][s] = KIND_CLOSE_TERMINATOR;
          end else if (e3_open_terminator && rest == 4'(e3_close_terminator)) begin
            place[b][s]      = e3_valid;
            place_kind[b][s] = KIND_OPEN_TERMINATOR;
          end else if (e3_open_take && rest >= 4'(rest_open) && rest < rest_drain) begin
            place[b][s]      = e3_valid;
          end else if (e3_drain && rest == rest_drain) begin
            place[b][s]      = 1'b1;
            place_kind[b][s] = KIND_DRAIN;
          end
        end

        place_data[b][s] = 128'h0;
        if (place_kind[b][s] == KIND_CARRY || place_kind[b][s] == KIND_OPEN) begin
          for (int i = 0; i < 5; i++) begin
            if (place_source[b][s] == 3'(i)) begin
              place_data[b][s] = e3_segment[i];
            end
          end
        end
      end
    end
  end

  // Verdicts on the items that entered at the last edge

  logic [2:0][3:0][15:0] fixed_side;
  logic                  item_valid;
  logic                  item_sop;
  logic                  item_eop;
  logic                  item_error;
  logic [3:0]            item_empty;
  logic [3:0]            item_bytes;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      for (int s = 0; s < 4; s++) begin
        item_valid = 1'b0;
        item_sop   = 1'b0;
        item_eop   = 1'b0;
        item_error = 1'b0;
        item_bytes = 4'd8;
        case (window_kind[b][s])
          KIND_CARRY: begin
            item_valid = carry_valid;
            item_sop   = window_first[b][s] & carry_sop;
            item_eop   = window_last[b][s] & carry_eop;
            item_error = (window_last[b][s] & carry_error) | window_cut[b][s];
            item_bytes = carry_bytes;
          end
          KIND_OPEN: begin
            item_valid = open_valid;
            item_sop   = window_first[b][s] & open_sop;
            item_eop   = window_last[b][s] & open_eop;
            item_error = window_last[b][s] & open_error;
            item_bytes = open_bytes;
          end
          KIND_CLOSE_TERMINATOR: begin
            item_valid = close_terminator_valid;
            item_eop   = 1'b1;
            item_error = 1'b1;
          end
          KIND_OPEN_TERMINATOR: begin
            item_valid = open_terminator_valid;
            item_eop   = 1'b1;
            item_error = 1'b1;
          end
          default: begin
            item_valid = 1'b1;
            item_eop   = 1'b1;
            item_error = 1'b1;
          end
        endcase

        item_empty = window_half[b][s] ? 4'd8 : 4'd0;
        if (item_eop) begin
          item_empty = item_empty + 4'd8 - item_bytes;
        end
        if (window_kind[b][s] != KIND_CARRY && window_kind[b][s] != KIND_OPEN) begin
          item_empty = 4'd15;
        end

        if (window_fresh[b][s]) begin
          fixed_side[b][s] = item_valid ? {item_empty, item_error, item_eop, item_sop, window_chan[b][s], 1'b1}
                                        : 16'h0;
        end else begin
          fixed_side[b][s] = window_side[b][s];
        end
      end
    end
  end

  // Staging of the oldest entry with pending slots

  logic [PTR_W-1:0]      head_ptr;
  logic [1:0]            head_bank;
  logic [3:0]            head_pending;
  logic [3:0][127:0]     head_data;
  logic [3:0][15:0]      head_side;
  logic [3:0]            stage_mask;
  logic [2:0]            stage_count;
  logic                  stage_any;

  always_comb begin
    head_pending = 4'h0;
    head_data    = '0;
    head_side    = '0;
    for (int b = 0; b < 3; b++) begin
      if (head_bank == 2'(b)) begin
        head_pending = window_pending[b];
        head_data    = window_data[b];
        head_side    = fixed_side[b];
      end
    end
    stage_mask = 4'h0;
    for (int s = 0; s < 4; s++) begin
      stage_mask[s] = head_pending[s] && 2'(s) >= head_ptr[1:0];
    end
    stage_any   = |stage_mask;
    stage_count = 3'(stage_mask[0]) + 3'(stage_mask[1]) + 3'(stage_mask[2]) + 3'(stage_mask[3]);
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      head_ptr  <= '0;
      head_bank <= 2'd0;
    end else if (stage_any) begin
      head_ptr <= head_ptr + PTR_W'(stage_count);
      if (stage_mask[3]) begin
        head_bank <= (head_bank == 2'd2) ? 2'd0 : head_bank + 2'd1;
      end
    end
  end

  // Window update

  logic window_clk;

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (e3_valid | e3_drain),
    .test_en   (test_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int b = 0; b < 3; b++) begin
      for (int s = 0; s < 4; s++) begin
        if (place[b][s]) begin
          window_data[b][s]  <= place_data[b][s];
          window_chan[b][s]  <= (place_kind[b][s] == KIND_CARRY || place_kind[b][s] == KIND_CLOSE_TERMINATOR)
                              ? e3_carry_chan : (place_kind[b][s] == KIND_DRAIN) ? e3_drain_chan : e3_open_chan;
          window_kind[b][s]  <= place_kind[b][s];
          window_first[b][s] <= (place_kind[b][s] == KIND_CARRY) ? (place_source[b][s] == 3'd0) & e3_carry_first
                                                                     : place_source[b][s] == e3_carry_emit;
          window_last[b][s]  <= (place_kind[b][s] == KIND_CARRY)
                              ? (place_source[b][s] == e3_carry_emit - 3'd1) & e3_carry_last
                              : (place_source[b][s] == e3_carry_emit + e3_open_emit - 3'd1) & e3_open_last;
          window_cut[b][s]   <= (place_kind[b][s] == KIND_CARRY) & (place_source[b][s] == e3_carry_emit - 3'd1)
                              & e3_carry_cut;
          window_half[b][s]  <= (place_kind[b][s] == KIND_CARRY)
                              ? (place_source[b][s] == e3_carry_emit - 3'd1) & e3_carry_last & e3_carry_half
                              : (place_source[b][s] == e3_carry_emit + e3_open_emit - 3'd1) & e3_open_last & e3_open_half;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      for (int s = 0; s < 4; s++) begin
        window_side[b][s] <= fixed_side[b][s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      window_pending <= '0;
      window_fresh   <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        for (int s = 0; s < 4; s++) begin
          window_fresh[b][s] <= place[b][s];
          if (place[b][s]) begin
            window_pending[b][s] <= 1'b1;
          end else if (2'(b) == head_bank && stage_mask[s]) begin
            window_pending[b][s] <= 1'b0;
          end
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

  // A slot is only refilled after it was staged
  always_ff @(posedge clk) begin
    if (checks_armed == 8'hA5 && !rst) begin
      for (int b = 0; b < 3; b++) begin
        for (int s = 0; s < 4; s++) begin
          assert (!(place[b][s] && window_pending[b][s] && !(2'(b) == head_bank && stage_mask[s])))
            else $error("segment_packer: window slot %0d.%0d overwritten before it was staged", b, s);
        end
      end
    end
  end

  // E5 staging at the macro pins

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_any),
    .test_en   (test_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    fifo_wr_addr <= head_ptr[PTR_W-2:2];
    for (int s = 0; s < 4; s++) begin
      fifo_wr_data[144*s +: 144] <= {head_side[s], head_data[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      fifo_wr_en     <= 1'b0;
      fifo_wr_seg_en <= 4'h0;
    end else begin
      fifo_wr_en     <= stage_any;
      fifo_wr_seg_en <= stage_mask;
    end
  end

  assign staged_ptr = head_ptr;

endmodule
