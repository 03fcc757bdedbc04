// clk_rx side of the register crossing, with HW_THRESHOLD, FIFO_LEVEL, the
// error counters and the STAT_LOW read through the statistics read slot. A
// request is taken when the synchronised req_toggle differs from ack_toggle.
// The answer is loaded into the held ack registers at the edge that flips
// ack_toggle, and it stays there until the next request.
module apb_rx_regs #(
  parameter int FIFO_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  // Register crossing
  input  logic        req_toggle,
  input  logic [3:0]  req_address,
  input  logic        req_write,
  input  logic [31:0] req_data,
  output logic        ack_toggle,
  output logic        ack_error,
  output logic [31:0] ack_data,
  output logic [31:0] ack_high,

  // rx pipeline
  input  logic [$clog2(FIFO_DEPTH)+2:0] fifo_level,
  input  logic        inc_overflow_drop,
  input  logic [1:0]  inc_protocol_error,
  input  logic [3:0]  inc_crc_error,
  input  logic        inc_oversize,
  input  logic [3:0]  inc_discarded_words,
  input  logic        inc_discarded_burst,
  output logic [6:0]  hw_threshold,

  // Statistics read slot
  output logic        rd_req,
  output logic [7:0]  rd_chan,
  output logic [1:0]  rd_counter,
  input  logic        rd_ack,
  input  logic [63:0] rd_data
);

  localparam int LEVEL_WIDTH = $clog2(FIFO_DEPTH) + 3;

  localparam logic [3:0] ADDR_HW_THRESHOLD     = 4'h2;
  localparam logic [3:0] ADDR_FIFO_LEVEL       = 4'h3;
  localparam logic [3:0] ADDR_OVERFLOW_DROPS   = 4'h4;
  localparam logic [3:0] ADDR_PROTOCOL_ERRORS  = 4'h5;
  localparam logic [3:0] ADDR_CRC_ERRORS       = 4'h6;
  localparam logic [3:0] ADDR_OVERSIZE_BURSTS  = 4'h7;
  localparam logic [3:0] ADDR_DISCARDED_WORDS  = 4'h8;
  localparam logic [3:0] ADDR_DISCARDED_BURSTS = 4'h9;
  localparam logic [3:0] ADDR_STAT_LOW         = 4'hD;

  localparam logic [6:0] HW_THRESHOLD_RESET = 7'd48;

  // Error counters
  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][3:0]  increment;

  assign increment[0] = {3'd0, inc_overflow_drop};
  assign increment[1] = {2'd0, inc_protocol_error};
  assign increment[2] = inc_crc_error;
  assign increment[3] = {3'd0, inc_oversize};
  assign increment[4] = inc_discarded_words;
  assign increment[5] = {3'd0, inc_discarded_burst};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic counter_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (rst | (increment[c] != 4'd0)),
      .test_en   (test_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      counter[c] <= rst ? 32'd0 : counter[c] + {28'd0, increment[c]};
    end
  end

  // Request detection
  logic req_seen;
  logic request_new;
  logic stat_wait;
  logic execute;
  logic stat_start;
  logic respond;

  sync_cell u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_seen)
  );

  assign request_new = (req_seen != ack_toggle);

  // During rst a new request is answered at once with an error and is never
  // carried out, so a toggle that crossed before the reset cannot act after it.
  assign execute    = request_new & ~stat_wait & ~rst;
  assign stat_start = execute & ~req_write & (req_address == ADDR_STAT_LOW);
  assign respond    = (request_new & rst)
                    | (execute & ~stat_start)
                    | (stat_wait & rd_ack & ~rst);

  // Read data
  logic [31:0] read_value;
  logic        address_ok;

  always_comb begin
    read_value = 32'd0;
    address_ok = 1'b1;
    case (req_address)
      ADDR_HW_THRESHOLD:     read_value = {25'd0, hw_threshold};
      ADDR_FIFO_LEVEL:       read_value = {{(32-LEVEL_WIDTH){1'b0}}, fifo_level};
      ADDR_OVERFLOW_DROPS:   read_value = counter[0];
      ADDR_PROTOCOL_ERRORS:  read_value = counter[1];
      ADDR_CRC_ERRORS:       read_value = counter[2];
      ADDR_OVERSIZE_BURSTS:  read_value = counter[3];
      ADDR_DISCARDED_WORDS:  read_value = counter[4];
      ADDR_DISCARDED_BURSTS: read_value = counter[5];
      default:               address_ok = 1'b0;
    endcase
    if (req_write && req_address != ADDR_HW_THRESHOLD) begin
      address_ok = 1'b0;
    end
  end

  // Request execution
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_toggle   <= req_seen;
      stat_wait    <= 1'b0;
      rd_req       <= 1'b0;
      hw_threshold <= HW_THRESHOLD_RESET;
    end else begin
      rd_req <= stat_start;
      if (respond) begin
        ack_toggle <= ~ack_toggle;
      end
      if (stat_start) begin
        stat_wait <= 1'b1;
      end else if (rd_ack) begin
        stat_wait <= 1'b0;
      end
      if (execute && req_write && address_ok) begin
        hw_threshold <= req_data[6:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stat_start) begin
      rd_chan    <= req_data[7:0];
      rd_counter <= req_data[9:8];
    end
  end

  // Held answer
  logic ack_clk;

  clock_gate u_ack_gate (
    .clk       (clk),
    .enable    (respond),
    .test_en   (test_en),
    .gated_clk (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    if (rst || (!stat_wait && !address_ok)) begin
      ack_error <= 1'b1;
      ack_data  <= 32'd0;
    end else begin
      ack_error <= 1'b0;
      ack_data  <= stat_wait ? rd_data[31:0] : read_value;
    end
    ack_high <= rd_data[63:32];
  end

endmodule
