// Flop synchroniser for one asynchronous bit
module sync_cell #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] sync_stage;

  always_ff @(posedge clk) begin
    sync_stage[0] <= d;
    for (int i = 1; i < STAGES; i++) begin
      sync_stage[i] <= sync_stage[i-1];
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
