// Behavioural model of the fakeregfile_32x46 macro at its Liberty pins
module fakeregfile_32x46 (
  input             wclk,
  input             wen_in,
  input      [4:0]  waddr_in,
  input      [45:0] wdata_in,
  input      [45:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [4:0]  raddr_in,
  output reg [45:0] rdata_out
);

  reg [45:0] mem [0:31];
  integer word;

  // Write port
  // An unknown enable or address may have written any word that it can
  // reach, so those words take X in every bit that the mask enables.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < 32; word = word + 1) begin
        if ((waddr_in == word[4:0]) !== 1'b0) begin
          mem[word] <= (mem[word] & ~wmask_in) | ({46{1'bx}} & wmask_in);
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
      rdata_out <= {46{1'bx}};
    end
  end

endmodule
