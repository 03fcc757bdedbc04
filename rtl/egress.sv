// Egress to the packet buffer. Each entry from the read side becomes one beat
// with its committed, valid slots, under 16 credits. We keep the open packets
// of all 256 channels in a map, and after a flush that rst did not cause we
// close each one with a terminator segment before any new entry goes out.
// The terminators go four channels (one group of four) per beat.
module egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         test_en,

  // entry from the read side, slots of a read that is not taken are zero
  input  logic [3:0]   entry_slots,
  input  logic [575:0] entry_data,
  output logic         entry_ready,

  // packet buffer
  input  logic         eg_credit,
  output logic         eg_valid,
  output logic [511:0] eg_data,
  output logic [3:0]   eg_seg_valid,
  output logic [3:0]   eg_seg_sop,
  output logic [3:0]   eg_seg_eop,
  output logic [3:0]   eg_seg_err,
  output logic [15:0]  eg_seg_empty,
  output logic [31:0]  eg_seg_chan
);

  logic [4:0]   credits;
  logic [4:0]   credits_returned;
  logic         closing;
  logic [255:0] open_map;
  logic [255:0] map_next;
  logic         map_clk;

  logic [63:0]  group_busy;
  logic [7:0]   block_busy;
  logic [7:0]   block_first;
  logic [63:0]  group_first;
  logic [5:0]   term_group;
  logic [3:0]   term_bits;
  logic         sweep;

  logic [3:0]   send;
  logic [3:0]   term;
  logic [3:0]   slot_valid;
  logic         beat;

  // Entry handshake
  // Only registers decide readiness, so the read side can issue the next
  // read without waiting for the macro data.
  assign entry_ready = !rst && !flush && !closing && credits != 5'd0;

  // Next open group for terminators
  always_comb begin
    for (int g = 0; g < 64; g++) begin
      group_busy[g] = |open_map[4*g +: 4];
    end
    for (int b = 0; b < 8; b++) begin
      block_busy[b] = |group_busy[8*b +: 8];
    end
    block_first = block_busy & (~block_busy + 8'd1);
    for (int b = 0; b < 8; b++) begin
      group_first[8*b +: 8] = block_first[b]
                            ? group_busy[8*b +: 8] & (~group_busy[8*b +: 8] + 8'd1)
                            : 8'd0;
    end
    term_group = '0;
    term_bits = '0;
    for (int g = 0; g < 64; g++) begin
      if (group_first[g]) begin
        term_group = term_group | 6'(g);
        term_bits = term_bits | open_map[4*g +: 4];
      end
    end
  end

  assign sweep = closing && !rst && !flush && credits != 5'd0 && |block_busy;

  // Beat contents
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      send[s] = entry_ready && entry_slots[s] && entry_data[144*s+128];
      term[s] = sweep && term_bits[s];
    end
  end

  assign slot_valid = send | term;
  assign beat = |slot_valid;

  // Output registers, one clock gate per slot
  // A slot is also clocked in the cycle after it was valid and during rst,
  // so that a slot that is not valid holds zero in every field.
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic         slot_clk;
    logic         valid_q;
    logic [127:0] data_q;
    logic         sop_q;
    logic         eop_q;
    logic         err_q;
    logic [7:0]   chan_q;
    logic [3:0]   empty_q;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (rst || slot_valid[s] || eg_seg_valid[s]),
      .test_en  (test_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      valid_q <= slot_valid[s];
      data_q <= send[s] ? entry_data[144*s +: 128] : 128'd0;
      sop_q <= send[s] && entry_data[144*s+137];
      eop_q <= (send[s] && entry_data[144*s+138]) || term[s];
      err_q <= (send[s] && entry_data[144*s+139]) || term[s];
      if (send[s]) begin
        chan_q <= entry_data[144*s+129 +: 8];
        empty_q <= entry_data[144*s+140 +: 4];
      end else if (term[s]) begin
        chan_q <= {term_group, 2'(s)};
        empty_q <= 4'd15;
      end else begin
        chan_q <= 8'd0;
        empty_q <= 4'd0;
      end
    end

    assign eg_seg_valid[s] = valid_q;
    assign eg_data[128*s +: 128] = data_q;
    assign eg_seg_sop[s] = sop_q;
    assign eg_seg_eop[s] = eop_q;
    assign eg_seg_err[s] = err_q;
    assign eg_seg_chan[8*s +: 8] = chan_q;
    assign eg_seg_empty[4*s +: 4] = empty_q;
  end

  always_ff @(posedge clk) begin
    eg_valid <= beat;
  end

  // Credits
  // The count already excludes the beat on the outputs, so a return sampled
  // now, from the same cycle as that beat, is added before the cap of 16
  // and the next beat is taken off after it.
  assign credits_returned = (eg_credit && credits != 5'd16) ? credits + 5'd1 : credits;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 5'd16;
    end else begin
      credits <= credits_returned - {4'd0, beat};
    end
  end

  // Terminator phase, from the flush until the map is empty
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      closing <= 1'b1;
    end else if (!(|block_busy)) begin
      closing <= 1'b0;
    end
  end

  // Open-packet map
  // It follows the beats one cycle late from the output registers, which is
  // early enough because a flush lasts many cycles. Terminator groups are
  // cleared at their own beat so that the next group can follow at once.
  always_comb begin
    map_next = open_map;
    for (int s = 0; s < 4; s++) begin
      if (eg_seg_valid[s] && (eg_seg_sop[s] || eg_seg_eop[s])) begin
        map_next[eg_seg_chan[8*s +: 8]] = !eg_seg_eop[s];
      end
    end
    for (int g = 0; g < 64; g++) begin
      if (sweep && group_first[g]) begin
        map_next[4*g +: 4] = 4'd0;
      end
    end
    if (rst) begin
      map_next = '0;
    end
  end

  clock_gate u_map_gate (
    .clk      (clk),
    .enable   (rst || eg_valid || sweep),
    .test_en  (test_en),
    .gated_clk(map_clk)
  );

  always_ff @(posedge map_clk) begin
    open_map <= map_next;
  end

endmodule
