// Commit FIFO storage, written on clk_rx and read on clk_core
module commit_fifo_mem #(
  parameter int FIFO_DEPTH = 64
) (
  input  logic                          wclk,
  input  logic                          wen,
  input  logic [$clog2(FIFO_DEPTH)-1:0] waddr,
  input  logic [575:0]                  wdata,
  input  logic [3:0]                    wseg_en,
  input  logic                          rclk,
  input  logic                          ren,
  input  logic [$clog2(FIFO_DEPTH)-1:0] raddr,
  output logic [575:0]                  rdata
);

  localparam int MACRO_WIDTH = (FIFO_DEPTH == 32) ? 46 : 64;
  localparam int MACROS = (576 + MACRO_WIDTH - 1) / MACRO_WIDTH;
  localparam int PADDED_WIDTH = MACROS * MACRO_WIDTH;

  logic [PADDED_WIDTH-1:0] wdata_padded;
  logic [PADDED_WIDTH-1:0] wmask_padded;
  logic [PADDED_WIDTH-1:0] rdata_padded;

  // Segment enables as a bit mask
  // Bits past the entry only exist at depth 32 (13 x 46 bits) and are never written.
  always_comb begin
    wdata_padded = '0;
    wmask_padded = '0;
    wdata_padded[575:0] = wdata;
    for (int i = 0; i < 576; i++) begin
      wmask_padded[i] = wseg_en[i / 144];
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_1r1w #(
      .DEPTH(FIFO_DEPTH),
      .WIDTH(MACRO_WIDTH)
    ) u_sram (
      .wclk (wclk),
      .wen  (wen),
      .waddr(waddr),
      .wdata(wdata_padded[m*MACRO_WIDTH +: MACRO_WIDTH]),
      .wmask(wmask_padded[m*MACRO_WIDTH +: MACRO_WIDTH]),
      .rclk (rclk),
      .ren  (ren),
      .raddr(raddr),
      .rdata(rdata_padded[m*MACRO_WIDTH +: MACRO_WIDTH])
    );
  end

  assign rdata = rdata_padded[575:0];

endmodule
