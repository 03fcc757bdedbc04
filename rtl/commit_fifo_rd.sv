// Read side of the commit FIFO. We take the commit pointer from clk_rx through
// the toggle handshake, read entries in order and hand each one to egress with
// a mask of the slots that are committed and not yet passed. When we have
// caught up, a partly committed entry is sent as it stands and read again when
// the rest commits. The Gray read pointer moves once all four slots are passed.
module commit_fifo_rd #(
  parameter int FIFO_DEPTH = 64
) (
  input  logic                          clk,
  input  logic                          rst,

  // commit pointer handshake
  input  logic [$clog2(FIFO_DEPTH)+2:0] held_ptr,
  input  logic                          req_toggle,
  output logic                          ack_toggle,

  // read pointer, entries with wrap bit
  output logic [$clog2(FIFO_DEPTH):0]   read_ptr_gray,

  // memory read port
  output logic                          mem_ren,
  output logic [$clog2(FIFO_DEPTH)-1:0] mem_raddr,

  // entry to egress, data straight from the memory
  output logic [3:0]                    entry_slots,
  input  logic                          entry_ready
);

  localparam int ADDR_W = $clog2(FIFO_DEPTH);
  localparam int PTR_W = ADDR_W + 3;

  // Latency from the clk_rx edge that moves commit_ptr, handshake idle:
  //   next clk_rx edge: held_ptr loads, req_toggle flips         0.94 ns
  //   first clk_core edge: synchroniser stage 1             up to 1.00 ns
  //   second edge: req_sync changes                               1.00 ns
  //   third edge: commit_ptr captured, ack flips, entry read      1.00 ns
  //   fourth edge: eg_* registers loaded                          1.00 ns
  // That is 4.94 ns at worst (5 clk_core cycles), one cycle more if stage 1
  // resolves late. Each further entry of the same commit follows a cycle
  // later, so the last of five entries can take 8.94 ns. A commit that finds
  // a request still out waits for its acknowledge, up to 6 clk_rx cycles
  // (5.65 ns) after the previous load.

  logic                 req_sync;
  logic                 req_seen;
  logic                 capture;
  logic [PTR_W-1:0]     commit_ptr;

  logic                 read_valid;
  logic [PTR_W-1:0]     pass_ptr;
  logic [PTR_W-1:0]     pass_after;
  logic [PTR_W-1:0]     pass_next;
  logic [PTR_W-3:0]     next_entry;
  logic                 same_entry;
  logic                 take;
  logic [3:0]           flush_age;

  // Commit pointer capture
  sync_cell #(
    .STAGES(2)
  ) u_req_sync (
    .clk(clk),
    .d  (req_toggle),
    .q  (req_sync)
  );

  assign capture = req_sync != req_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_seen <= 1'b0;
      commit_ptr <= '0;
    end else if (capture) begin
      req_seen <= req_sync;
      commit_ptr <= held_ptr;
    end
  end

  assign ack_toggle = req_seen;

  // Slots of the entry in the read data
  // The read data of read_valid came from entry pass_ptr, issued at the
  // edge that last moved commit_ptr or later, so every slot below
  // commit_ptr was written before that read.
  assign same_entry = commit_ptr[PTR_W-1:2] == pass_ptr[PTR_W-1:2];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      entry_slots[s] = read_valid
                     && 2'(s) >= pass_ptr[1:0]
                     && (!same_entry || 2'(s) < commit_ptr[1:0]);
    end
  end

  assign next_entry = pass_ptr[PTR_W-1:2] + 1'b1;
  assign pass_after = same_entry ? commit_ptr : {next_entry, 2'b00};

  // Next read
  // A read that egress cannot take is dropped and issued again once it can.
  // A capture starts a read at once, before the new pointer is compared.
  assign take = read_valid && entry_ready;
  assign pass_next = take ? pass_after : pass_ptr;
  assign mem_ren = !rst && entry_ready && (capture || commit_ptr != pass_next);
  assign mem_raddr = pass_next[PTR_W-2:2];

  // Read pointer
  // On a flush the Gray pointer holds for four cycles before it clears, so
  // that clk_rx is in its own flush before it sees the pointer move back.
  always_ff @(posedge clk) begin
    flush_age <= {flush_age[2:0], rst};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_ptr <= '0;
      read_valid <= 1'b0;
      if (&flush_age) begin
        read_ptr_gray <= '0;
      end
    end else begin
      pass_ptr <= pass_next;
      read_valid <= mem_ren;
      read_ptr_gray <= pass_next[PTR_W-1:2] ^ (pass_next[PTR_W-1:2] >> 1);
    end
  end

endmodule
