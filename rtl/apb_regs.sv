// APB slave on pclk. The pclk registers answer in the access phase with no
// wait state, because the response registers are loaded at the end of the
// setup phase. An access to a clk_rx register loads a held bundle and flips
// req_toggle. apb_rx_regs carries it out and flips ack_toggle beside its held
// answer, and the access ends in the cycle after that toggle is synchronised.
module apb_regs (
  input  logic        pclk,
  input  logic        rst,
  input  logic        test_en,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // clk_rx register crossing
  input  logic        rx_reset,
  output logic        req_toggle,
  output logic [3:0]  req_address,
  output logic        req_write,
  output logic [31:0] req_data,
  input  logic        ack_toggle,
  input  logic        ack_error,
  input  logic [31:0] ack_data,
  input  logic [31:0] ack_high
);

  localparam logic [31:0] ID_VALUE = 32'h494C_5258;

  // Word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_SCRATCH       = 10'h001;
  localparam logic [9:0] ADDR_HW_THRESHOLD  = 10'h002;
  localparam logic [9:0] ADDR_FIFO_LEVEL    = 10'h003;
  localparam logic [9:0] ADDR_COUNTER_FIRST = 10'h004;
  localparam logic [9:0] ADDR_COUNTER_LAST  = 10'h009;
  localparam logic [9:0] ADDR_STAT_SELECT   = 10'h00C;
  localparam logic [9:0] ADDR_STAT_LOW      = 10'h00D;
  localparam logic [9:0] ADDR_STAT_HIGH     = 10'h00E;

  logic [31:0] scratch;
  logic [9:0]  stat_select;
  logic [31:0] stat_high;
  logic [31:0] prdata_reg;
  logic        pready_reg;
  logic        pslverr_reg;
  logic        rx_wait;
  logic        rx_sent;
  logic        ack_seen;
  logic        rx_in_reset;

  // Synchronisers
  sync_cell u_ack_sync (
    .clk (pclk),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  sync_cell u_rx_reset_sync (
    .clk (pclk),
    .d   (rx_reset),
    .q   (rx_in_reset)
  );

  // Address decode
  logic [9:0] word;
  logic       hit_id;
  logic       hit_scratch;
  logic       hit_stat_select;
  logic       hit_stat_high;
  logic       hit_rx_read;
  logic       hit_rx_write;
  logic       stat_counter_valid;
  logic       local_ok;
  logic       rx_ok;
  logic [31:0] local_rdata;

  assign word               = apb_paddr[11:2];
  assign hit_id             = (word == ADDR_ID);
  assign hit_scratch        = (word == ADDR_SCRATCH);
  assign hit_stat_select    = (word == ADDR_STAT_SELECT);
  assign hit_stat_high      = (word == ADDR_STAT_HIGH);
  assign stat_counter_valid = (stat_select[9:8] != 2'd3);

  assign hit_rx_write = (word == ADDR_HW_THRESHOLD);
  assign hit_rx_read  = (word == ADDR_HW_THRESHOLD)
                      | (word == ADDR_FIFO_LEVEL)
                      | ((word >= ADDR_COUNTER_FIRST) && (word <= ADDR_COUNTER_LAST))
                      | ((word == ADDR_STAT_LOW) && stat_counter_valid);

  assign local_ok = apb_pwrite ? (hit_scratch | hit_stat_select)
                               : (hit_id | hit_scratch | hit_stat_select | hit_stat_high);
  assign rx_ok    = apb_pwrite ? hit_rx_write : hit_rx_read;

  always_comb begin
    local_rdata = 32'd0;
    if (hit_id) begin
      local_rdata = ID_VALUE;
    end
    if (hit_scratch) begin
      local_rdata = scratch;
    end
    if (hit_stat_select) begin
      local_rdata = {22'd0, stat_select};
    end
    if (hit_stat_high) begin
      local_rdata = stat_high;
    end
  end

  // Transfer phases
  logic setup;
  logic finish;
  logic handshake_idle;
  logic rx_start;
  logic rx_launch;
  logic rx_done;
  logic rx_abort;
  logic stat_low_done;

  assign setup          = apb_psel & ~apb_penable;
  assign finish         = apb_psel & apb_penable & pready_reg;
  assign handshake_idle = (req_toggle == ack_seen);

  // rx_start begins a clk_rx access. Its request goes out at once if the
  // crossing is idle, or later from the access phase if a request of an
  // abandoned access is still on its way back.
  assign rx_start  = setup & rx_ok & ~rx_in_reset;
  assign rx_launch = (rx_start | (rx_wait & ~rx_sent)) & handshake_idle & ~rx_in_reset & ~rst;
  assign rx_done   = rx_wait & rx_sent & handshake_idle;
  assign rx_abort  = rx_wait & rx_in_reset;

  assign stat_low_done = rx_done & ~rx_in_reset & ~ack_error
                       & ~req_write & (req_address == ADDR_STAT_LOW[3:0]);

  // Response registers
  always_ff @(posedge pclk) begin
    if (rst) begin
      pready_reg  <= 1'b0;
      pslverr_reg <= 1'b0;
      prdata_reg  <= 32'd0;
      rx_wait     <= 1'b0;
      rx_sent     <= 1'b0;
    end else begin
      if (finish) begin
        pready_reg  <= 1'b0;
        pslverr_reg <= 1'b0;
        prdata_reg  <= 32'd0;
      end else if (setup) begin
        if (rx_ok && rx_in_reset) begin
          pready_reg  <= 1'b1;
          pslverr_reg <= 1'b1;
          prdata_reg  <= 32'd0;
        end else if (rx_ok) begin
          rx_wait <= 1'b1;
        end else begin
          pready_reg  <= 1'b1;
          pslverr_reg <= ~local_ok;
          prdata_reg  <= local_ok ? local_rdata : 32'd0;
        end
      end else if (rx_abort || rx_done) begin
        // A clk_rx reset seen at any point of the access makes it an error,
        // even when the answer arrives in the same cycle.
        pready_reg  <= 1'b1;
        pslverr_reg <= rx_abort | ack_error;
        prdata_reg  <= (rx_abort | ack_error) ? 32'd0 : ack_data;
        rx_wait     <= 1'b0;
      end

      if (rx_launch) begin
        rx_sent <= 1'b1;
      end else if (rx_abort || rx_done) begin
        rx_sent <= 1'b0;
      end
    end
  end

  assign apb_pready  = pready_reg;
  assign apb_pslverr = pslverr_reg;
  assign apb_prdata  = prdata_reg;

  // Request bundle
  // req_toggle and the bundle keep their values through rst, so a request
  // that an abandoned access left out is answered once and the next access
  // waits for that answer. They are cleared only while clk_rx is in reset,
  // when apb_rx_regs copies the toggle into ack_toggle. That also sets them
  // at power-up.
  logic request_clk;

  clock_gate u_request_gate (
    .clk       (pclk),
    .enable    (rx_launch),
    .test_en   (test_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_address <= word[3:0];
    req_write   <= apb_pwrite;
    req_data    <= (word == ADDR_STAT_LOW) ? {22'd0, stat_select} : apb_pwdata;
  end

  always_ff @(posedge pclk) begin
    if (rx_in_reset) begin
      req_toggle <= 1'b0;
    end else if (rx_launch) begin
      req_toggle <= ~req_toggle;
    end
  end

  // pclk registers
  logic scratch_write;
  logic scratch_clk;
  logic stat_high_clk;

  assign scratch_write = finish & ~pslverr_reg & apb_pwrite & hit_scratch;

  clock_gate u_scratch_gate (
    .clk       (pclk),
    .enable    (rst | scratch_write),
    .test_en   (test_en),
    .gated_clk (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    scratch <= rst ? 32'd0 : apb_pwdata;
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      stat_select <= 10'd0;
    end else if (finish && !pslverr_reg && apb_pwrite && hit_stat_select) begin
      stat_select <= apb_pwdata[9:0];
    end
  end

  clock_gate u_stat_high_gate (
    .clk       (pclk),
    .enable    (rst | stat_low_done),
    .test_en   (test_en),
    .gated_clk (stat_high_clk)
  );

  always_ff @(posedge stat_high_clk) begin
    stat_high <= rst ? 32'd0 : ack_high;
  end

endmodule
