// Free link input into rx_pipeline, reset at the first edge
module window_bounds #(
  parameter int FIFO_DEPTH = 64
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        flush,
  input  logic                        rx_valid,
  input  logic [511:0]                rx_data,
  input  logic [7:0]                  rx_ctrl,
  input  logic [$clog2(FIFO_DEPTH):0] read_ptr,
  input  logic [6:0]                  hw_threshold
);

  // pointers in slots, and the slots of the FIFO
  localparam int PTR_W = $clog2(FIFO_DEPTH) + 3;
  localparam int SLOTS = 4 * FIFO_DEPTH;

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic             pipeline_rst;
  logic [PTR_W-1:0] commit_ptr;

  assign pipeline_rst = rst | !started;

  rx_pipeline #(.FIFO_DEPTH(FIFO_DEPTH)) u_pipeline (
    .clk                 (clk),
    .rst                 (pipeline_rst),
    .flush               (flush),
    .test_en             (1'b0),
    .rx_valid            (rx_valid),
    .rx_data             (rx_data),
    .rx_ctrl             (rx_ctrl),
    .fifo_wr_en          (),
    .fifo_wr_addr        (),
    .fifo_wr_data        (),
    .fifo_wr_seg_en      (),
    .commit_ptr          (commit_ptr),
    .read_ptr            (read_ptr),
    .hw_threshold        (hw_threshold),
    .fc_high_water       (),
    .fifo_level          (),
    .inc_overflow_drop   (),
    .inc_protocol_error  (),
    .inc_crc_error       (),
    .inc_oversize        (),
    .inc_discarded_words (),
    .inc_discarded_burst (),
    .close_valid         (),
    .close_chan          (),
    .close_packet        (),
    .close_bytes         (),
    .close_crc_error     ()
  );

  // Read pointer
  // The reader frees an entry only after its four slots have passed the commit
  // pointer, so the pointer never moves back and never passes commit_ptr. It is
  // zero after a cycle of reset or flush.
  logic [PTR_W-3:0] read_before;
  logic             cleared;
  logic [PTR_W-1:0] read_step;
  logic [PTR_W-1:0] read_room;

  always_ff @(posedge clk) begin
    read_before <= read_ptr;
    cleared     <= pipeline_rst | flush;
  end

  assign read_step = {read_ptr, 2'b00} - {read_before, 2'b00};
  assign read_room = commit_ptr - {read_before, 2'b00};

  always_comb begin
    if (started) begin
      assume (cleared ? read_ptr == '0 : read_step <= read_room);
    end
  end

  // Pointers and window of the writer and the packer

  logic [PTR_W-1:0]      head;
  logic [1:0]            head_bank;
  logic [2:0][3:0]       pending;
  logic [PTR_W-1:0]      alloc;
  logic [1:0]            alloc_bank;
  logic [2:0]            e3_items;
  logic [3:0]            queue_valid;
  logic [3:0][PTR_W-1:0] queue_target;
  logic [3:0][2:0]       queue_age;
  logic [PTR_W-1:0]      head_entry;
  logic [PTR_W-1:0]      fill;
  logic [PTR_W-3:0]      entries;

  assign head         = u_pipeline.u_packer.head_ptr;
  assign head_bank    = u_pipeline.u_packer.head_bank;
  assign pending      = u_pipeline.u_packer.window_pending;
  assign alloc        = u_pipeline.u_writer.alloc;
  assign alloc_bank   = u_pipeline.u_writer.alloc_bank;
  assign e3_items     = u_pipeline.u_writer.e3_items;
  assign queue_valid  = u_pipeline.u_writer.queue_valid;
  assign queue_target = u_pipeline.u_writer.queue_target;
  assign queue_age    = u_pipeline.u_writer.queue_age;
  assign head_entry   = {head[PTR_W-1:2], 2'b00};
  assign fill         = alloc - head_entry;
  assign entries      = alloc[PTR_W-1:2] - head[PTR_W-1:2];

  // Reachable corners, so that the assumptions are seen to leave room
  always_comb begin
    if (started && !rst && !flush) begin
      cover (u_pipeline.u_context.open_take_now && u_pipeline.u_writer.backlog == 5'd16);
      cover (fill + PTR_W'(e3_items) >= PTR_W'(15));
      cover (queue_valid == 4'hF);
      cover (queue_valid[0] && queue_age[0] == 3'd3);
      cover (u_pipeline.u_context.drain_now && u_pipeline.u_context.opening);
      cover (u_pipeline.u_context.drain_refuses && u_pipeline.u_context.opening && !u_pipeline.u_context.drain_now);
    end
  end

`ifdef WINDOW_INVARIANTS
  // Invariants for the induction, each proved along with the checks
  // Every slot from head_ptr up to alloc is pending in the window and no other
  // is. The slots from the head entry's first one up to alloc fit in the three
  // entries, also after the group at E3 is placed. A target that the stager has
  // not reached is no further ahead of the head entry than four slots for each
  // cycle left before it turns four cycles old.
  //
  // The placement bound needs a potential in half slots: twice the fill and the
  // items at E3, plus what an admitted burst that is still open can add beyond
  // its words. That is its held words and what groups without a tested
  // terminator can still gain through it (a rounding and a terminator of rule
  // 11 or 12), 2 halves with none or one word held and 4 with two. Other groups
  // bring no more halves than they have words, and a burst tested at a backlog
  // of 12 leaves at most 32.

  function automatic logic [1:0] bank_step(input logic [1:0] bank, input logic [PTR_W-3:0] step);
    logic [2:0] sum;
    sum = 3'(bank) + 3'(step % 3);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : 2'(sum);
  endfunction

  logic [1:0] distance;
  logic [3:0] position;
  logic [PTR_W-1:0] target_ahead;
  logic [PTR_W-1:0] target_behind;
  logic [PTR_W-1:0] target_passed;
  logic [1:0] hold;
  logic       carried;
  logic [9:0] potential;

  assign hold      = u_pipeline.u_packer.hold_fill;
  assign carried   = u_pipeline.carry_admitted;
  assign potential = 10'(2 * (fill + PTR_W'(e3_items))) + (!carried ? 10'd0 : hold == 2'd2 ? 10'd4 : 10'd2);

  always_comb begin
    if (started) begin
      assert (head_bank != 2'd3 && alloc_bank != 2'd3);
      assert (fill <= PTR_W'(12) && fill >= PTR_W'(head[1:0]));
      assert (alloc_bank == bank_step(head_bank, entries));
      assert (fill + PTR_W'(e3_items) <= PTR_W'(16));
      assert (hold != 2'd3);
      assert (potential <= 10'd32);
      for (int b = 0; b < 3; b++) begin
        distance = 2'(b) >= head_bank ? 2'(b) - head_bank : 2'(b) + 2'd3 - head_bank;
        for (int s = 0; s < 4; s++) begin
          position = {distance, 2'(s)};
          assert (pending[b][s] == (position >= 4'(head[1:0]) && PTR_W'(position) < fill));
          assert (!(2'(b) == head_bank && 2'(s) < head[1:0] && pending[b][s]));
        end
      end
      for (int i = 0; i < 4; i++) begin
        target_ahead  = queue_target[i] - head_entry;
        target_behind = alloc - queue_target[i];
        target_passed = head - queue_target[i];
        if (queue_valid[i]) begin
          assert (queue_age[i] <= 3'd3);
          assert (target_behind <= PTR_W'(16));
          assert (!target_passed[PTR_W-1] || target_ahead <= PTR_W'(4 * (3 - queue_age[i])));
        end
        if (i < 3 && queue_valid[i + 1]) begin
          assert (queue_valid[i]);
          assert (queue_age[i] > queue_age[i + 1]);
          assert (queue_target[i + 1] - queue_target[i] <= PTR_W'(16));
        end
      end
    end
  end

`ifdef ALLOC_INVARIANTS
  // Room for the allocation check
  // Rule 6 admits a burst only with 18 slots free beyond the items ahead of it,
  // a drained terminator included, so the admitted burst that is open always
  // finds the slots that it can still take: 17 less the segments it has written
  // while it takes slots, and its held segment and a close terminator after that.

  logic [PTR_W-1:0] read_slot;
  logic [PTR_W:0]   used;
  logic [4:0]   reserve;
  logic         carry_open;
  logic [5:0]   kept;
  logic [6:0]   kept_total;
  logic [5:0]   burst_kept;
  logic [3:0]   group_keep;

  assign read_slot  = cleared ? '0 : {read_before, 2'b00};
  assign used       = (PTR_W+1)'(PTR_W'(alloc - read_slot)) + (PTR_W+1)'(e3_items);
  assign carry_open = u_pipeline.u_context.hist_valid[0] & !u_pipeline.u_context.hist_closed[0];
  assign kept       = u_pipeline.u_context.hist_kept[0];
  assign group_keep = u_pipeline.e2_valid ? u_pipeline.e2_carry_keep : 4'd0;
  assign kept_total = 7'(kept) + 7'(group_keep);
  assign burst_kept = u_pipeline.u_decoder.burst_words > 6'd32 ? 6'd32 : u_pipeline.u_decoder.burst_words;

  always_comb begin
    reserve = 5'd0;
    if (carried) begin
      reserve = u_pipeline.carry_alloc ? 5'd17 - 5'((kept - 6'(hold)) >> 1) : 5'(hold != 2'd0) + 5'd1;
    end
  end

  always_comb begin
    if (started) begin
      // read pointer, commit pointer, targets and allocation in stream order
      assert (PTR_W'(alloc - commit_ptr) <= PTR_W'(alloc - read_slot));
      assert (used + (PTR_W+1)'(reserve) <= (PTR_W+1)'(SLOTS));
      for (int i = 0; i < 4; i++) begin
        if (queue_valid[i]) begin
          assert (PTR_W'(alloc - queue_target[i]) <= PTR_W'(alloc - commit_ptr));
        end
      end

      // words of the carried burst
      if (carry_open) begin
        assert (kept_total <= 7'd32);
        if (!(u_pipeline.e2_valid && u_pipeline.e2_carry_close)) begin
          assert (u_pipeline.u_decoder.burst_open && kept_total == 7'(burst_kept));
        end
      end
      if (u_pipeline.u_context.hist_valid[0] && u_pipeline.u_context.hist_admitted[0] != 2'b00) begin
        assert (u_pipeline.u_context.hist_take[0]);
      end
      if (carried && u_pipeline.carry_alloc) begin
        assert (6'(hold) <= kept && !kept[0] == !hold[0]);
      end

      // history ages and the stage flags
      for (int i = 0; i < 8; i++) begin
        if (u_pipeline.u_context.hist_valid[i]) begin
          assert (u_pipeline.u_context.hist_age[i] != 2'd3);
          assert (i == 0 || u_pipeline.u_context.hist_valid[i - 1]);
          assert (i < 2 || u_pipeline.u_context.hist_age[i] == 2'd2);
        end
      end
      if (u_pipeline.u_context.hist_valid[1]) begin
        assert (u_pipeline.u_context.hist_age[1] == 2'd2
                || (u_pipeline.u_context.hist_age[1] == 2'd1 && u_pipeline.u_context.hist_age[0] == 2'd0));
      end
      assert (u_pipeline.u_context.e3_opened == (u_pipeline.u_context.hist_valid[0] && u_pipeline.u_context.hist_age[0] == 2'd0));
      if (u_pipeline.u_context.e3_opened) begin
        assert (u_pipeline.u_context.e3_valid);
      end
      if (u_pipeline.u_context.e4_opened) begin
        assert (u_pipeline.u_context.e4_valid);
        assert (u_pipeline.u_context.hist_valid[u_pipeline.u_context.open_index]);
        assert (u_pipeline.u_context.hist_age[u_pipeline.u_context.open_index] == 2'd1);
        assert (u_pipeline.u_context.e4_open_pos == u_pipeline.u_context.hist_pos[u_pipeline.u_context.open_index]);
      end
      for (int i = 0; i < 2; i++) begin
        if (u_pipeline.u_context.hist_valid[i] && u_pipeline.u_context.hist_age[i] == 2'd1) begin
          assert (u_pipeline.u_context.e4_opened && u_pipeline.u_context.open_index == 3'(i));
        end
      end
    end
  end
`endif

`endif


endmodule
