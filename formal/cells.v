// Cell and macro views for the proofs

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);
  reg enable_latched;

  always @* if (!CLK) enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule

// Pins only. The proofs replace the read data with a free value.
(* blackbox *)
module fakeregfile_128x64 (
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out
);
endmodule
