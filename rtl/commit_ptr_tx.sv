// clk_rx side of the commit pointer FIFO. We write the newest commit pointer
// into one of eight pointer words whenever it differs from the last one written,
// and clk_core reads the words in order through Gray write and read pointers.
// A full FIFO just waits, since the next write carries the newest pointer.
module commit_ptr_tx #(
  parameter int PTR_W = 9,
  parameter int WORDS = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [PTR_W-1:0]       commit_ptr,
  input  logic [$clog2(WORDS):0] ptr_rd_gray,
  output logic [WORDS*PTR_W-1:0] ptr_words,
  output logic [$clog2(WORDS):0] ptr_wr_gray
);

  localparam int COUNT_W = $clog2(WORDS) + 1;

  logic [COUNT_W-1:0] read_sync;
  logic [COUNT_W-1:0] read_wrapped;
  logic [COUNT_W-1:0] write_count;
  logic [COUNT_W-1:0] write_next;
  logic [PTR_W-1:0]   last_ptr;
  logic               full;
  logic               push;
  logic [4:0]         flush_age;

  // Read pointer from clk_core
  for (genvar i = 0; i < COUNT_W; i++) begin : g_read_sync
    sync_cell #(
      .STAGES(2)
    ) u_sync (
      .clk(clk),
      .d  (ptr_rd_gray[i]),
      .q  (read_sync[i])
    );
  end

  // Full at WORDS words ahead, where the two upper Gray bits differ
  assign read_wrapped = read_sync ^ (COUNT_W'(3) << (COUNT_W - 2));
  assign full = ptr_wr_gray == read_wrapped;
  assign push = !rst && !full && commit_ptr != last_ptr;

  always_comb begin
    for (int i = 0; i < COUNT_W; i++) begin
      write_count[i] = ^(ptr_wr_gray >> i);
    end
  end

  assign write_next = write_count + COUNT_W'(1);

  // Pointer words
  // They need no reset, because clk_core reads a word only once the write
  // pointer has passed it.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      // word select by compare, so every part-select is constant
      if (push && write_count[COUNT_W-2:0] == (COUNT_W-1)'(w)) begin
        ptr_words[PTR_W*w +: PTR_W] <= commit_ptr;
      end
    end
  end

  // Flush age, all ones after five cycles of rst
  always_ff @(posedge clk) begin
    flush_age <= {flush_age[3:0], rst};
  end

  // Write pointer
  // On a flush we hold the pointer and clear it at the sixth edge (5.65 ns).
  // A clk_rx reset raises flush_core at most 4.94 ns after flush_rx (3.94 ns
  // through flush_ctrl plus one clk_core period of wire). The clear leaves the
  // read side's synchronisers no sooner than 6.65 ns, which is 1.7 ns later.
  always_ff @(posedge clk) begin
    if (rst) begin
      if (&flush_age) begin
        ptr_wr_gray <= '0;
        last_ptr <= '0;
      end
    end else if (push) begin
      ptr_wr_gray <= write_next ^ (write_next >> 1);
      last_ptr <= commit_ptr;
    end
  end

endmodule
