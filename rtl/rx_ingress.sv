// Ingress registers at the PCS pins (E1)
module rx_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         test_en,
  input  logic         rx_valid,
  input  logic [511:0] rx_data,
  input  logic [7:0]   rx_ctrl,
  output logic         e1_valid,
  output logic [511:0] e1_data,
  output logic [7:0]   e1_ctrl
);

  // Word banks, two words to a gate. The words only load with a valid group
  // and are ignored otherwise.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic         bank_clk;
    logic [127:0] bank_data;
    logic [1:0]   bank_ctrl;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (rx_valid),
      .test_en   (test_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_data <= rx_data[128*bank +: 128];
      bank_ctrl <= rx_ctrl[2*bank +: 2];
    end

    assign e1_data[128*bank +: 128] = bank_data;
    assign e1_ctrl[2*bank +: 2]     = bank_ctrl;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= rx_valid & ~flush;
    end
  end

endmodule
