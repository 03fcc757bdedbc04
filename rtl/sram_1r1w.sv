// Two-port register file, one fakeregfile macro per instance
module sram_1r1w #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 64
) (
  input  logic                     wclk,
  input  logic                     wen,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic [WIDTH-1:0]         wmask,
  input  logic                     rclk,
  input  logic                     ren,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  if (DEPTH == 64 && WIDTH == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .wclk      (wclk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask),
      .rclk      (rclk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata)
    );
  end else if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .wclk      (wclk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask),
      .rclk      (rclk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata)
    );
  end else if (DEPTH == 32 && WIDTH == 46) begin : g_32x46
    fakeregfile_32x46 u_macro (
      .wclk      (wclk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask),
      .rclk      (rclk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata)
    );
  end else begin : g_no_macro
    // The kit has no macro of this size. The missing module stops elaboration
    // here, so a wrong parameter cannot slip through as a memory without storage.
    sram_1r1w_size_not_in_kit u_macro ();
  end

endmodule
