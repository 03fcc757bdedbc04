// Flush for both sides of the commit FIFO. A reset of either domain raises a
// request flop on its own side, held until the other side has synchronised it
// and echoed it back. Each side stays in flush while its own reset, its own
// request, the echo of that request or the other side's request is high, so
// the side that only saw the other's reset leaves first, and the reset side
// leaves last while the other side holds still.
module flush_ctrl (
  input  logic clk_rx,
  input  logic clk_core,
  input  logic rst_rx,
  input  logic rst_core,
  input  logic test_mode,
  output logic flush_rx,
  output logic flush_core
);

  logic rx_request;
  logic rx_request_core;
  logic rx_ack;
  logic core_request;
  logic core_request_rx;
  logic core_ack;

  // clk_rx reset request and its echo
  always_ff @(posedge clk_rx) begin
    if (rst_rx) begin
      rx_request <= 1'b1;
    end else if (rx_ack) begin
      rx_request <= 1'b0;
    end
  end

  sync_cell u_rx_request_sync (
    .clk (clk_core),
    .d   (rx_request),
    .q   (rx_request_core)
  );

  sync_cell u_rx_ack_sync (
    .clk (clk_rx),
    .d   (rx_request_core),
    .q   (rx_ack)
  );

  // clk_core reset request and its echo
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_request <= 1'b1;
    end else if (core_ack) begin
      core_request <= 1'b0;
    end
  end

  sync_cell u_core_request_sync (
    .clk (clk_rx),
    .d   (core_request),
    .q   (core_request_rx)
  );

  sync_cell u_core_ack_sync (
    .clk (clk_core),
    .d   (core_request_rx),
    .q   (core_ack)
  );

  // Flush outputs
  // Worst-case release, counted in edges of each clock after the reset port
  // rises. A reset synchroniser or a crossing takes three destination edges
  // (capture, one more if the first stage resolves late, second stage).
  //
  //   rst_rx_n alone    rst_rx falls after rx edge 3 and rx_request clears at
  //                     rx edge 4. rx_request_core falls after core edge 7,
  //                     which is before rx edge 8, so rx_ack falls after rx
  //                     edge 10. flush_core is low after core edge 7 and
  //                     flush_rx after rx edge 10.
  //   rst_core_n alone  core_request clears at core edge 4. flush_rx is low
  //                     after rx edge 8 and flush_core after core edge 9.
  //   both              counted from the later port, rx edge 10 and core edge 9.
  //
  // Wire delays on the crossings of up to one destination period add at most
  // three edges (rx edge 13, core edge 11), inside the 16 cycles allowed.
  //
  // In test mode both resets come from the ports, and scan needs them to
  // reach the FIFO without passing the handshake.
  assign flush_rx = test_mode ? (rst_rx | rst_core)
                              : (rst_rx | rx_request | rx_ack | core_request_rx);

  assign flush_core = test_mode ? (rst_rx | rst_core)
                                : (rst_core | core_request | core_ack | rx_request_core);

endmodule
