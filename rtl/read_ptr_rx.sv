// Gray read pointer into clk_rx
module read_ptr_rx #(
  parameter int PTR_W = 7
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [PTR_W-1:0] read_ptr_gray,
  output logic [PTR_W-1:0] read_ptr
);

  logic [PTR_W-1:0] gray_sync;
  logic [PTR_W-1:0] binary;

  for (genvar i = 0; i < PTR_W; i++) begin : g_sync
    sync_cell #(
      .STAGES(2)
    ) u_sync (
      .clk(clk),
      .d  (read_ptr_gray[i]),
      .q  (gray_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < PTR_W; i++) begin
      binary[i] = ^(gray_sync >> i);
    end
  end

  // The extra register keeps the XOR chain out of the free-space logic, and
  // gives flush_rx one more cycle to arrive after a clk_core reset has
  // moved the Gray pointer back to zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
    end else begin
      read_ptr <= binary;
    end
  end

endmodule
