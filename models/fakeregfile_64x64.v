// Behavioural model of the fakeregfile_64x64 macro at its Liberty pins
module fakeregfile_64x64 (
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:63];
  integer word;

  // Write port
  // An unknown enable or address may have written any word that it can
  // reach, so those words take X in every bit that the mask enables.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < 64; word = word + 1) begin
        if ((waddr_in == word[5:0]) !== 1'b0) begin
          mem[word] <= (mem[word] & ~wmask_in) | ({64{1'bx}} & wmask_in);
        end
      end
    end
  end

  // Read port
  // The output register loads on a read and holds otherwise. The write above
  // is nonblocking, so a read of the word written on the same edge returns
  // the old data.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      rdata_out <= mem[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
