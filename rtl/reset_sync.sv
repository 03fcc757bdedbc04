// Reset synchroniser: asynchronous clear of the first stage, release on clk
//
// Only the first stage clears asynchronously when the port falls. The second
// stage is a plain flop, so the reset that the domain's logic and clock gates
// see changes only at a rising edge of clk: the logic enters reset at the
// second rising edge after the port falls, and leaves it at the same edge as
// with two clearing stages.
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

  // Scan drives the reset from the port.
  // The bypass is built from kit cells so that synthesis cannot fold it into
  // the logic behind it. A folded version once came out as an OA222 with the
  // consensus term of the select, whose port input stayed live in functional
  // mode and carried the raw reset to the clock gates' enables.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_bypass_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AOI22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_async),
    .B1 (test_mode_n),
    .B2 (released),
    .Y  (rst)
  );

endmodule
