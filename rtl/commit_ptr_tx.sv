// Commit pointer handshake, clk_rx side
module commit_ptr_tx #(
  parameter int PTR_W = 9
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [PTR_W-1:0] commit_ptr,
  input  logic             ack_toggle,
  output logic [PTR_W-1:0] held_ptr,
  output logic             req_toggle
);

  logic       ack_sync;
  logic       idle;
  logic [3:0] flush_age;

  sync_cell #(
    .STAGES(2)
  ) u_ack_sync (
    .clk(clk),
    .d  (ack_toggle),
    .q  (ack_sync)
  );

  assign idle = req_toggle == ack_sync;

  // Flush age, all ones after four cycles of rst
  always_ff @(posedge clk) begin
    flush_age <= {flush_age[2:0], rst};
  end

  // Send the latest pointer
  // held_ptr only loads once the last request is acknowledged, so it is
  // stable whenever clk_core may capture it. On a flush we first hold
  // everything for four cycles, because clk_core only sees the flush through
  // a synchroniser and could otherwise capture a pointer that moved back to
  // zero. A request still out may complete meanwhile, which is harmless.
  always_ff @(posedge clk) begin
    if (rst) begin
      if (&flush_age) begin
        held_ptr <= '0;
        req_toggle <= 1'b0;
      end
    end else if (idle && commit_ptr != held_ptr) begin
      held_ptr <= commit_ptr;
      req_toggle <= !req_toggle;
    end
  end

endmodule
