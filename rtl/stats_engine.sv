// Per-channel packet, byte and CRC error counters in six 128 x 64 macros, one pair per
// counter with channel bit 7 picking the macro of the pair. Every close is a
// read-modify-write: we read the three counters of its channel at issue, register the read
// data, add, and write the sum from the write-back register three edges after the read.
// Sums not yet in the macro reach later updates of the same channel through the write-back
// and written registers, and a counter of a channel whose valid bit is clear reads as zero.
module stats_engine (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_en,
  input  logic [1:0]      close_valid,
  input  logic [1:0][7:0] close_chan,
  input  logic [1:0]      close_packet,
  input  logic [1:0][8:0] close_bytes,
  input  logic [1:0]      close_crc_error,
  input  logic            rd_req,
  input  logic [7:0]      rd_chan,
  input  logic [1:0]      rd_counter,
  output logic            rd_ack,
  output logic [63:0]     rd_data
);

  // Counter index: 0 packets, 1 bytes, 2 CRC errors. Increments are 10 bits wide so
  // that a merged pair of closes (up to 512 bytes) fits.
  localparam int COUNTERS = 3;

  logic close_clk;
  logic queue_clk;
  logic request_clk;
  logic read_stage_clk;
  logic add_stage_clk;
  logic write_back_clk;
  logic written_clk;
  logic valid_bits_clk;
  logic read_value_clk;

  // Pipeline registers, in issue order

  logic                           read_valid;
  logic [7:0]                     read_stage_chan;
  logic [COUNTERS-1:0][9:0]       read_stage_inc;
  logic                           read_stage_from_write_back;
  logic                           read_stage_from_written;
  logic                           read_stage_channel_valid;
  logic                           read_stage_bypass;

  logic                           add_valid;
  logic [7:0]                     add_chan;
  logic [COUNTERS-1:0][9:0]       add_inc;
  logic [COUNTERS-1:0][63:0]      add_stored;
  logic                           add_bypass;

  logic                           write_back_valid;
  logic [7:0]                     write_back_chan;
  logic [COUNTERS-1:0][63:0]      write_back;

  logic [COUNTERS-1:0][63:0]      written;

  logic [255:0]                   channel_valid;

  // Close inputs

  logic [1:0]                     slot_valid;
  logic [1:0][7:0]                slot_chan;
  logic [1:0][COUNTERS-1:0][9:0]  slot_inc;
  logic [1:0]                     has_count;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      has_count[s] = close_packet[s] | close_crc_error[s] | (|close_bytes[s]);
    end
  end

  clock_gate u_close_gate (
    .clk       (clk),
    .enable    (|close_valid),
    .test_en   (test_en),
    .gated_clk (close_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 2'b00;
    end else begin
      slot_valid <= close_valid & has_count;
    end
  end

  always_ff @(posedge close_clk) begin
    for (int s = 0; s < 2; s++) begin
      slot_chan[s]   <= close_chan[s];
      slot_inc[s][0] <= {9'h0, close_packet[s]};
      slot_inc[s][1] <= {1'b0, close_bytes[s]};
      slot_inc[s][2] <= {9'h0, close_crc_error[s]};
    end
  end

  // Issue: queue entry first, then slot 0, then slot 1

  logic                           same_channel;
  logic [1:0]                     new_count;
  logic [7:0]                     first_chan;
  logic [COUNTERS-1:0][9:0]       first_inc;

  logic                           queue_valid;
  logic [7:0]                     queue_chan;
  logic [COUNTERS-1:0][9:0]       queue_inc;
  logic                           queue_next_valid;
  logic [7:0]                     queue_next_chan;
  logic [COUNTERS-1:0][9:0]       queue_next_inc;

  logic                           issue_valid;
  logic [7:0]                     issue_chan;
  logic [COUNTERS-1:0][9:0]       issue_inc;

  always_comb begin
    same_channel = slot_valid[0] & slot_valid[1] & (slot_chan[0] == slot_chan[1]);

    if (same_channel) begin
      new_count  = 2'd1;
      first_chan = slot_chan[0];
      for (int k = 0; k < COUNTERS; k++) begin
        first_inc[k] = slot_inc[0][k] + slot_inc[1][k];
      end
    end else if (slot_valid[0]) begin
      new_count  = slot_valid[1] ? 2'd2 : 2'd1;
      first_chan = slot_chan[0];
      first_inc  = slot_inc[0];
    end else begin
      new_count  = {1'b0, slot_valid[1]};
      first_chan = slot_chan[1];
      first_inc  = slot_inc[1];
    end

    if (queue_valid) begin
      issue_valid      = 1'b1;
      issue_chan       = queue_chan;
      issue_inc        = queue_inc;
      queue_next_valid = new_count != 2'd0;
      queue_next_chan  = first_chan;
      queue_next_inc   = first_inc;
    end else begin
      issue_valid      = new_count != 2'd0;
      issue_chan       = first_chan;
      issue_inc        = first_inc;
      queue_next_valid = new_count == 2'd2;
      queue_next_chan  = slot_chan[1];
      queue_next_inc   = slot_inc[1];
    end
  end

  // Closes exceed cycles by at most one over any window, so a full queue never meets
  // two new closes for different channels.
  queue_overflow: assert property (@(posedge clk) disable iff (rst)
    !(queue_valid && new_count == 2'd2));

  clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (queue_next_valid),
    .test_en   (test_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 1'b0;
    end else begin
      queue_valid <= queue_next_valid;
    end
  end

  always_ff @(posedge queue_clk) begin
    queue_chan <= queue_next_chan;
    queue_inc  <= queue_next_inc;
  end

  // Updates issued in the last three cycles sit in the read, add and write-back stages.
  // We compare channels at issue so that the bypass selects come from flops.

  logic issue_hit_read_stage;
  logic issue_hit_add;
  logic issue_hit_write_back;

  assign issue_hit_read_stage = read_valid & (read_stage_chan == issue_chan);
  assign issue_hit_add        = add_valid & (add_chan == issue_chan);
  assign issue_hit_write_back = write_back_valid & (write_back_chan == issue_chan);

  // APB read slot

  logic       read_pending;
  logic       read_go;
  logic [7:0] read_chan;
  logic [1:0] read_counter;

  // A read goes in a cycle in which no update is issued to its half, or together with an
  // update of its own channel, which reads the same address. Under a close in every cycle,
  // all to other channels of one half, a read of that half waits until the closes let up.
  assign read_go = read_pending
                 & (~(issue_valid & (issue_chan[7] == read_chan[7])) | (issue_valid & (issue_chan == read_chan)));

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (rd_req),
    .test_en   (test_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else if (rd_req) begin
      read_pending <= 1'b1;
    end else if (read_go) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge request_clk) begin
    read_chan    <= rd_chan;
    read_counter <= rd_counter;
  end

  // Macros

  logic [COUNTERS-1:0][1:0]       macro_ren;
  logic [COUNTERS-1:0][1:0][6:0]  macro_raddr;
  logic [COUNTERS-1:0][1:0][63:0] macro_rdata;
  logic [COUNTERS-1:0][1:0]       macro_wen;

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      for (int h = 0; h < 2; h++) begin
        macro_ren[k][h] = (issue_valid & (issue_chan[7] == h[0]))
                        | (read_go & (read_counter == k[1:0]) & (read_chan[7] == h[0]));
        macro_raddr[k][h] = (issue_valid & (issue_chan[7] == h[0])) ? issue_chan[6:0] : read_chan[6:0];
        macro_wen[k][h] = write_back_valid & (write_back_chan[7] == h[0]);
      end
    end
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    for (genvar h = 0; h < 2; h++) begin : g_half
      sram_1r1w #(
        .DEPTH (128),
        .WIDTH (64)
      ) u_macro (
        .wclk  (clk),
        .wen   (macro_wen[k][h]),
        .waddr (write_back_chan[6:0]),
        .wdata (write_back[k]),
        .wmask ({64{1'b1}}),
        .rclk  (clk),
        .ren   (macro_ren[k][h]),
        .raddr (macro_raddr[k][h]),
        .rdata (macro_rdata[k][h])
      );
    end
  end

  // Channel valid bits, set with the macro write

  clock_gate u_valid_bits_gate (
    .clk       (clk),
    .enable    (write_back_valid | rst),
    .test_en   (test_en),
    .gated_clk (valid_bits_clk)
  );

  always_ff @(posedge valid_bits_clk) begin
    if (rst) begin
      channel_valid <= '0;
    end else begin
      channel_valid[write_back_chan] <= 1'b1;
    end
  end

  // Read data stage

  logic [COUNTERS-1:0][63:0] stored;

  clock_gate u_read_stage_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .test_en   (test_en),
    .gated_clk (read_stage_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  // The channel valid bit is looked up at issue. Only the write at our read edge can
  // change it after that, and that update comes from the written register anyway.
  always_ff @(posedge read_stage_clk) begin
    read_stage_chan            <= issue_chan;
    read_stage_inc             <= issue_inc;
    read_stage_bypass          <= issue_hit_read_stage;
    read_stage_from_write_back <= issue_hit_add;
    read_stage_from_written    <= issue_hit_write_back;
    read_stage_channel_valid   <= channel_valid[issue_chan];
  end

  // The updates issued two and three cycles earlier are written after and at our read
  // edge, so the macro data misses them. They come from the write-back and written
  // registers, the later one first.
  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (read_stage_from_write_back) begin
        stored[k] = write_back[k];
      end else if (read_stage_from_written) begin
        stored[k] = written[k];
      end else if (read_stage_channel_valid) begin
        stored[k] = macro_rdata[k][read_stage_chan[7]];
      end else begin
        stored[k] = 64'h0;
      end
    end
  end

  // Add stage. The update issued one cycle earlier reaches the write-back register at
  // the edge that starts this stage, so its sum is taken from there.

  logic [COUNTERS-1:0][63:0] sum;

  clock_gate u_add_stage_gate (
    .clk       (clk),
    .enable    (read_valid),
    .test_en   (test_en),
    .gated_clk (add_stage_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= read_valid;
    end
  end

  always_ff @(posedge add_stage_clk) begin
    add_chan   <= read_stage_chan;
    add_inc    <= read_stage_inc;
    add_stored <= stored;
    add_bypass <= read_stage_bypass;
  end

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      sum[k] = (add_bypass ? write_back[k] : add_stored[k]) + {54'h0, add_inc[k]};
    end
  end

  // Write-back register, at the macro write pins

  clock_gate u_write_back_gate (
    .clk       (clk),
    .enable    (add_valid),
    .test_en   (test_en),
    .gated_clk (write_back_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_back_valid <= 1'b0;
    end else begin
      write_back_valid <= add_valid;
    end
  end

  always_ff @(posedge write_back_clk) begin
    write_back_chan <= add_chan;
    write_back      <= sum;
  end

  // Value written at the last edge

  clock_gate u_written_gate (
    .clk       (clk),
    .enable    (write_back_valid),
    .test_en   (test_en),
    .gated_clk (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written <= write_back;
  end

  // Read slot result. The read sees every update written before its read edge and takes
  // the three after those from the bypass registers, the last one a cycle later.

  logic        read_step1;
  logic        read_step2;
  logic        read_from_write_back;
  logic        read_from_written;
  logic        read_channel_valid;
  logic        read_late;
  logic [63:0] read_macro;
  logic [63:0] read_write_back;
  logic [63:0] read_written;
  logic [63:0] read_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_step1 <= 1'b0;
      read_step2 <= 1'b0;
      rd_ack     <= 1'b0;
    end else begin
      read_step1 <= read_go;
      read_step2 <= read_step1;
      rd_ack     <= read_step2;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_late            <= read_valid & (read_stage_chan == read_chan);
      read_from_write_back <= add_valid & (add_chan == read_chan);
      read_from_written    <= write_back_valid & (write_back_chan == read_chan);
      read_channel_valid   <= channel_valid[read_chan];
    end
  end

  always_comb begin
    case (read_counter)
      2'd0: begin
        read_macro      = macro_rdata[0][read_chan[7]];
        read_write_back = write_back[0];
        read_written    = written[0];
      end
      2'd1: begin
        read_macro      = macro_rdata[1][read_chan[7]];
        read_write_back = write_back[1];
        read_written    = written[1];
      end
      default: begin
        read_macro      = macro_rdata[2][read_chan[7]];
        read_write_back = write_back[2];
        read_written    = written[2];
      end
    endcase
  end

  clock_gate u_read_value_gate (
    .clk       (clk),
    .enable    (read_step1 | (read_step2 & read_late)),
    .test_en   (test_en),
    .gated_clk (read_value_clk)
  );

  always_ff @(posedge read_value_clk) begin
    if (read_step2) begin
      read_value <= read_write_back;
    end else if (read_from_write_back) begin
      read_value <= read_write_back;
    end else if (read_from_written) begin
      read_value <= read_written;
    end else if (read_channel_valid) begin
      read_value <= read_macro;
    end else begin
      read_value <= 64'h0;
    end
  end

  assign rd_data = read_value;

endmodule
