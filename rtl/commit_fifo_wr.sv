// FIFO write side, with the allocation and commit pointers
// Every item of a group (segments, terminators and the slots of bursts that are
// dropped later) gets its slot in stream order at the context step (E3), so a burst
// opened in a group sees the room left by everything ahead of it. A group that closes
// or opens a burst leaves a commit target at the end of what is closed, and the commit
// pointer jumps to it once the stager has passed it, so a burst becomes visible at once.
module commit_fifo_wr #(
  parameter int FIFO_DEPTH = 64
) (
  input  logic clk,
  input  logic rst,
  input  logic flush,

  // E2 stage, items of the group at the context step
  input  logic       e2_valid,
  input  logic       e2_carry_close,
  input  logic       carry_admitted,
  input  logic [2:0] carry_emit,
  input  logic [2:0] open_emit,
  input  logic       close_terminator_now,
  input  logic       open_terminator_now,
  input  logic       open_take_now,
  input  logic       open_stays_now,
  input  logic       drain_now,
  output logic [1:0] base_slot,
  output logic [1:0] base_bank,
  output logic [$clog2(FIFO_DEPTH)+3:0] room_base,
  output logic [4:0]                    backlog,

  // staging and the reader
  input  logic [$clog2(FIFO_DEPTH)+2:0] staged_ptr,
  input  logic [$clog2(FIFO_DEPTH):0]   read_ptr,

  // commit, level and flag
  input  logic [6:0]                    hw_threshold,
  output logic [$clog2(FIFO_DEPTH)+2:0] commit_ptr,
  output logic [$clog2(FIFO_DEPTH)+2:0] fifo_level,
  output logic                          fc_high_water
);

  localparam int PTR_W   = $clog2(FIFO_DEPTH) + 3;
  localparam int ROOM_W  = PTR_W + 1;
  localparam int SLOTS   = 4 * FIFO_DEPTH;
  localparam int TARGETS = 4;

  // Allocation, the group at E3 added at the next edge

  logic [PTR_W-1:0] alloc;
  logic [1:0]       alloc_bank;
  logic [2:0]       e3_items;
  logic [PTR_W-1:0] base;
  logic [1:0]       base_carry;
  logic [2:0]       items;

  function automatic logic [1:0] bank_add(input logic [1:0] bank, input logic [1:0] step);
    logic [2:0] sum;
    sum = 3'(bank) + 3'(step);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : 2'(sum);
  endfunction

  always_comb begin
    base       = alloc + PTR_W'(e3_items);
    base_carry = 2'((4'(alloc[1:0]) + 4'(e3_items)) >> 2);
    base_slot  = base[1:0];
    base_bank  = bank_add(alloc_bank, base_carry);

    items = 3'(drain_now);
    if (e2_valid) begin
      items = items + carry_emit + 3'(close_terminator_now) + 3'(open_terminator_now)
            + (open_take_now ? open_emit : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      alloc      <= '0;
      alloc_bank <= 2'd0;
      e3_items   <= 3'd0;
    end else begin
      alloc      <= base;
      alloc_bank <= base_bank;
      e3_items   <= items;
    end
  end

  // Room ahead of the group, and write backlog ahead of the burst it opens

  logic [PTR_W-1:0] used;
  logic [PTR_W-1:0] behind;

  always_comb begin
    used      = base - {read_ptr, 2'b00};
    room_base = ROOM_W'(SLOTS) - ROOM_W'(used);
    behind  = base + PTR_W'(carry_emit) - staged_ptr;
    backlog = (behind > PTR_W'(31)) ? 5'd31 : 5'(behind);
  end

  // Commit targets, formed at E3 from the group's first slot (alloc) and its items

  logic             e3_target_move;
  logic             e3_open_stays;
  logic [2:0]       e3_open_items;
  logic [PTR_W-1:0] e3_target;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      e3_target_move <= 1'b0;
    end else begin
      // a carried burst that stays open has its first segment behind already
      e3_target_move <= (e2_valid | drain_now) & (open_stays_now | !(carry_admitted && !(e2_valid && e2_carry_close)));
    end
  end

  always_ff @(posedge clk) begin
    e3_open_stays <= open_stays_now;
    e3_open_items <= open_emit;
  end

  always_comb begin
    e3_target = alloc + PTR_W'(e3_items) - (e3_open_stays ? PTR_W'(e3_open_items) : PTR_W'(0));
  end

  logic [TARGETS-1:0]            queue_valid;
  logic [TARGETS-1:0][PTR_W-1:0] queue_target;
  logic [TARGETS-1:0][2:0]       queue_age;
  logic [TARGETS-1:0]            next_valid;
  logic [TARGETS-1:0][PTR_W-1:0] next_target;
  logic [TARGETS-1:0][2:0]       next_age;
  logic [PTR_W-1:0]              ahead;
  logic [PTR_W-1:0]              commit_next;
  logic [2:0]                    done;
  logic                          placed;

  always_comb begin
    // targets are in stream order, so the reached ones are a prefix
    commit_next = commit_ptr;
    done        = 3'd0;
    for (int i = 0; i < TARGETS; i++) begin
      ahead = staged_ptr - queue_target[i];
      if (queue_valid[i] && !ahead[PTR_W-1] && done == 3'(i)) begin
        commit_next = queue_target[i];
        done        = 3'(i + 1);
      end
    end

    for (int i = 0; i < TARGETS; i++) begin
      next_valid[i]  = 1'b0;
      next_target[i] = queue_target[i];
      next_age[i]    = 3'd0;
      for (int j = 0; j < TARGETS; j++) begin
        if (3'(j) == 3'(i) + done) begin
          next_valid[i]  = queue_valid[j];
          next_target[i] = queue_target[j];
          next_age[i]    = queue_age[j] + 3'd1;
        end
      end
    end
    placed = 1'b0;
    for (int i = 0; i < TARGETS; i++) begin
      if (e3_target_move && !placed && !next_valid[i]) begin
        next_valid[i]  = 1'b1;
        next_target[i] = e3_target;
        next_age[i]    = 3'd0;
        placed         = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      commit_ptr  <= '0;
      queue_valid <= '0;
    end else begin
      commit_ptr  <= commit_next;
      queue_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    queue_target <= next_target;
    queue_age    <= next_age;
  end

  // Level and high-water flag

  logic [PTR_W-1:0] level;
  logic [PTR_W-1:0] level_entries;

  always_comb begin
    level         = base - {read_ptr, 2'b00};
    level_entries = (level + PTR_W'(3)) >> 2;
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      fifo_level    <= '0;
      fc_high_water <= 1'b0;
    end else begin
      fifo_level    <= level;
      fc_high_water <= level_entries >= PTR_W'(hw_threshold);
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

  // Allocation stays within what the reader has freed, the target queue never
  // overflows, and every commit lands by E8, four edges after its target is queued.
  always_ff @(posedge clk) begin
    if (checks_armed == 8'hA5 && !(rst | flush)) begin
      assert (level <= PTR_W'(SLOTS))
        else $error("commit_fifo_wr: allocation pointer passed the read pointer plus the depth");
      assert (!(e3_target_move && !placed))
        else $error("commit_fifo_wr: commit target queue overflow");
      for (int i = 0; i < TARGETS; i++) begin
        assert (!(queue_valid[i] && queue_age[i] >= 3'd4))
          else $error("commit_fifo_wr: commit later than E8");
      end
    end
  end

endmodule
