// Read side of the commit FIFO. We take commit pointers from clk_rx through an
// eight-entry pointer FIFO, the newest one each cycle, read entries in order and
// hand each one to egress with a mask of the slots that are committed and not
// yet passed.
// When we have caught up, a partly committed entry is sent as it stands and
// read again when the rest commits. The Gray read pointer moves once all four
// slots are passed.
module commit_fifo_rd #(
  parameter int FIFO_DEPTH = 64,
  parameter int WORDS = 8
) (
  input  logic                          clk,
  input  logic                          rst,

  // commit pointer FIFO
  input  logic [WORDS*($clog2(FIFO_DEPTH)+3)-1:0] ptr_words,
  input  logic [$clog2(WORDS):0]        ptr_wr_gray,
  output logic [$clog2(WORDS):0]        ptr_rd_gray,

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
  localparam int COUNT_W = $clog2(WORDS) + 1;

  // Latency from the clk_rx edge that moves commit_ptr:
  //   next clk_rx edge: pointer word written, ptr_wr_gray moves   0.94 ns
  //   first clk_core edge: synchroniser stage 1             up to 1.00 ns
  //   second edge: write_sync changes                             1.00 ns
  //   third edge: commit_ptr captured, entry read                 1.00 ns
  //   fourth edge: eg_* registers loaded                          1.00 ns
  // That is 4.94 ns at worst, one cycle more if stage 1 resolves late. Each
  // further entry of the same commit follows a cycle later, so the last of
  // five entries can take 8.94 ns. A commit made while earlier pointers are
  // still in the FIFO goes the same way, because we capture the newest word
  // that has arrived. The read pointer still moves one word per cycle, so
  // commits in every clk_rx cycle can fill the eight words, and the newest
  // pointer then waits about a cycle for a word to come free.

  logic [COUNT_W-1:0]   write_sync;
  logic [COUNT_W-1:0]   read_count;
  logic [COUNT_W-1:0]   read_next;
  logic [COUNT_W-2:0]   write_index;
  logic [COUNT_W-2:0]   newest;
  logic                 capture;
  logic [PTR_W-1:0]     commit_ptr;

  logic                 read_valid;
  logic [PTR_W-1:0]     pass_ptr;
  logic [PTR_W-1:0]     pass_after;
  logic [PTR_W-1:0]     pass_next;
  logic [PTR_W-3:0]     next_entry;
  logic                 same_entry;
  logic                 take;
  logic [4:0]           flush_age;

  // Commit pointer capture, one word per cycle
  for (genvar i = 0; i < COUNT_W; i++) begin : g_write_sync
    sync_cell #(
      .STAGES(2)
    ) u_sync (
      .clk(clk),
      .d  (ptr_wr_gray[i]),
      .q  (write_sync[i])
    );
  end

  assign capture = write_sync != ptr_rd_gray;

  always_comb begin
    for (int i = 0; i < COUNT_W; i++) begin
      read_count[i] = ^(ptr_rd_gray >> i);
    end
  end

  assign read_next = read_count + COUNT_W'(1);

  // Newest word, the one below the synchronised write pointer
  // Words between the read pointer and the newest hold older pointers and
  // are passed over, since commit_ptr only needs the latest value.
  always_comb begin
    for (int i = 0; i < COUNT_W - 1; i++) begin
      write_index[i] = ^(write_sync >> i);
    end
  end

  assign newest = write_index - (COUNT_W-1)'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ptr <= '0;
    end else if (capture) begin
      commit_ptr <= ptr_words[PTR_W*newest +: PTR_W];
    end
  end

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

  // Pointers back to clk_rx
  // On a flush both Gray pointers hold and clear at the sixth edge (6 ns). A
  // clk_core reset raises flush_rx at most 4.76 ns after flush_core (3.82 ns
  // through flush_ctrl plus one clk_rx period of wire). The clear leaves the
  // clk_rx synchronisers no sooner than 6.94 ns, which is 2.2 ns later.
  always_ff @(posedge clk) begin
    flush_age <= {flush_age[3:0], rst};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_ptr <= '0;
      read_valid <= 1'b0;
      if (&flush_age) begin
        ptr_rd_gray <= '0;
        read_ptr_gray <= '0;
      end
    end else begin
      pass_ptr <= pass_next;
      read_valid <= mem_ren;
      read_ptr_gray <= pass_next[PTR_W-1:2] ^ (pass_next[PTR_W-1:2] >> 1);
      if (capture) begin
        ptr_rd_gray <= read_next ^ (read_next >> 1);
      end
    end
  end

endmodule
