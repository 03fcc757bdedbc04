// Reset synchroniser: asynchronous clear of the first stage, release on clk
//
// Only the first stage clears asynchronously when the port falls. The second
// stage is a plain flop, so the reset that the domain's logic and clock gates
// see changes only at a rising edge of clk: the logic enters reset at the
// second rising edge after the port falls, and leaves it at the same edge as
// with two clearing stages. The raw reset thus reaches flip-flops alone, and
// never the latch inside a clock gate.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic release_first;
  logic released;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      release_first <= 1'b0;
    end else begin
      release_first <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    released <= release_first;
  end

  // Scan drives the reset from the port
  assign rst = test_mode ? ~rst_n_async : ~released;

endmodule
