// Free link input into rx_pipeline, reset at the first edge
module window_bounds (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         rx_valid,
  input  logic [511:0] rx_data,
  input  logic [7:0]   rx_ctrl,
  input  logic [6:0]   read_ptr,
  input  logic [6:0]   hw_threshold
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic       pipeline_rst;
  logic [8:0] commit_ptr;

  assign pipeline_rst = rst | !started;

  rx_pipeline #(.FIFO_DEPTH(64)) u_pipeline (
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
  logic [6:0] read_before;
  logic       cleared;
  logic [8:0] read_step;
  logic [8:0] read_room;

  always_ff @(posedge clk) begin
    read_before <= read_ptr;
    cleared     <= pipeline_rst | flush;
  end

  assign read_step = {read_ptr, 2'b00} - {read_before, 2'b00};
  assign read_room = commit_ptr - {read_before, 2'b00};

  always_comb begin
    if (started) begin
      assume (cleared ? read_ptr == 7'd0 : read_step <= read_room);
    end
  end

  // Pointers and window of the writer and the packer

  logic [8:0]      head;
  logic [1:0]      head_bank;
  logic [2:0][3:0] pending;
  logic [8:0]      alloc;
  logic [1:0]      alloc_bank;
  logic [2:0]      e3_items;
  logic [3:0]      queue_valid;
  logic [3:0][8:0] queue_target;
  logic [3:0][2:0] queue_age;
  logic [8:0]      head_entry;
  logic [8:0]      fill;
  logic [6:0]      entries;

  assign head         = u_pipeline.u_packer.head_ptr;
  assign head_bank    = u_pipeline.u_packer.head_bank;
  assign pending      = u_pipeline.u_packer.window_pending;
  assign alloc        = u_pipeline.u_writer.alloc;
  assign alloc_bank   = u_pipeline.u_writer.alloc_bank;
  assign e3_items     = u_pipeline.u_writer.e3_items;
  assign queue_valid  = u_pipeline.u_writer.queue_valid;
  assign queue_target = u_pipeline.u_writer.queue_target;
  assign queue_age    = u_pipeline.u_writer.queue_age;
  assign head_entry   = {head[8:2], 2'b00};
  assign fill         = alloc - head_entry;
  assign entries      = alloc[8:2] - head[8:2];

  // Reachable corners, so that the assumptions are seen to leave room
  always_comb begin
    if (started && !rst && !flush) begin
      cover (u_pipeline.u_context.open_take_now && u_pipeline.u_writer.backlog == 5'd16);
      cover (fill + 9'(e3_items) >= 9'd15);
      cover (queue_valid == 4'hF);
      cover (queue_valid[0] && queue_age[0] == 3'd3);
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

  function automatic logic [1:0] bank_step(input logic [1:0] bank, input logic [6:0] step);
    logic [2:0] sum;
    sum = 3'(bank) + 3'(step % 3);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : 2'(sum);
  endfunction

  logic [1:0] distance;
  logic [3:0] position;
  logic [8:0] target_ahead;
  logic [8:0] target_behind;
  logic [8:0] target_passed;
  logic [1:0] hold;
  logic       carried;
  logic [9:0] potential;

  assign hold      = u_pipeline.u_packer.hold_fill;
  assign carried   = u_pipeline.carry_admitted;
  assign potential = 10'(2 * (fill + 9'(e3_items))) + (!carried ? 10'd0 : hold == 2'd2 ? 10'd4 : 10'd2);

  always_comb begin
    if (started) begin
      assert (head_bank != 2'd3 && alloc_bank != 2'd3);
      assert (fill <= 9'd12 && fill >= 9'(head[1:0]));
      assert (alloc_bank == bank_step(head_bank, entries));
      assert (fill + 9'(e3_items) <= 9'd16);
      assert (hold != 2'd3);
      assert (potential <= 10'd32);
      for (int b = 0; b < 3; b++) begin
        distance = 2'(b) >= head_bank ? 2'(b) - head_bank : 2'(b) + 2'd3 - head_bank;
        for (int s = 0; s < 4; s++) begin
          position = {distance, 2'(s)};
          assert (pending[b][s] == (position >= 4'(head[1:0]) && 9'(position) < fill));
          assert (!(2'(b) == head_bank && 2'(s) < head[1:0] && pending[b][s]));
        end
      end
      for (int i = 0; i < 4; i++) begin
        target_ahead  = queue_target[i] - head_entry;
        target_behind = alloc - queue_target[i];
        target_passed = head - queue_target[i];
        if (queue_valid[i]) begin
          assert (queue_age[i] <= 3'd3);
          assert (target_behind <= 9'd16);
          assert (!target_passed[8] || target_ahead <= 9'(4 * (3 - queue_age[i])));
        end
        if (i < 3 && queue_valid[i + 1]) begin
          assert (queue_valid[i]);
          assert (queue_age[i] > queue_age[i + 1]);
          assert (queue_target[i + 1] - queue_target[i] <= 9'd16);
        end
      end
    end
  end
`endif

endmodule
