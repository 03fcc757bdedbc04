// Interlaken receive protocol layer, top level
module ilkn_rx #(
  parameter int FIFO_DEPTH = 64
) (
  // clocks and resets
  input  logic         clk_rx,
  input  logic         clk_core,
  input  logic         pclk,
  input  logic         scan_clk,
  input  logic         rst_rx_n,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // ingress from the PCS
  input  logic         rx_valid,
  input  logic [511:0] rx_data,
  input  logic [7:0]   rx_ctrl,

  // egress to the packet buffer
  output logic         eg_valid,
  output logic [511:0] eg_data,
  output logic [3:0]   eg_seg_valid,
  output logic [3:0]   eg_seg_sop,
  output logic [3:0]   eg_seg_eop,
  output logic [3:0]   eg_seg_err,
  output logic [15:0]  eg_seg_empty,
  output logic [31:0]  eg_seg_chan,
  input  logic         eg_credit,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // flow control
  output logic         fc_high_water
);

  localparam int ADDRESS_W = $clog2(FIFO_DEPTH);
  localparam int SEGMENT_W = ADDRESS_W + 3;
  localparam int ENTRY_W = ADDRESS_W + 1;

  logic rx_clock;
  logic core_clock;
  logic apb_clock;
  logic rx_reset;
  logic core_reset;
  logic apb_reset;
  logic flush_rx;
  logic flush_core;

  // test clock selection
  clock_mux u_clk_rx_mux (
    .clk_func (clk_rx),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (rx_clock)
  );

  clock_mux u_clk_core_mux (
    .clk_func (clk_core),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clock)
  );

  clock_mux u_pclk_mux (
    .clk_func (pclk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (apb_clock)
  );

  // domain resets
  reset_sync u_rx_reset_sync (
    .clk         (rx_clock),
    .rst_n_async (rst_rx_n),
    .test_mode   (test_mode),
    .rst         (rx_reset)
  );

  reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .rst_n_async (rst_core_n),
    .test_mode   (test_mode),
    .rst         (core_reset)
  );

  reset_sync u_apb_reset_sync (
    .clk         (apb_clock),
    .rst_n_async (rst_apb_n),
    .test_mode   (test_mode),
    .rst         (apb_reset)
  );

  flush_ctrl u_flush_ctrl (
    .clk_rx     (rx_clock),
    .clk_core   (core_clock),
    .rst_rx     (rx_reset),
    .rst_core   (core_reset),
    .test_mode  (test_mode),
    .flush_rx   (flush_rx),
    .flush_core (flush_core)
  );

  // receive pipeline
  logic                 fifo_wr_en;
  logic [ADDRESS_W-1:0] fifo_wr_addr;
  logic [575:0]         fifo_wr_data;
  logic [3:0]           fifo_wr_seg_en;
  logic [SEGMENT_W-1:0] commit_ptr;
  logic [ENTRY_W-1:0]   read_ptr;
  logic [6:0]           hw_threshold;
  logic [SEGMENT_W-1:0] fifo_level;
  logic                 inc_overflow_drop;
  logic [1:0]           inc_protocol_error;
  logic [3:0]           inc_crc_error;
  logic                 inc_oversize;
  logic [3:0]           inc_discarded_words;
  logic                 inc_discarded_burst;
  logic [1:0]           close_valid;
  logic [1:0][7:0]      close_chan;
  logic [1:0]           close_packet;
  logic [1:0][8:0]      close_bytes;
  logic [1:0]           close_crc_error;

  rx_pipeline #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_rx_pipeline (
    .clk                 (rx_clock),
    .rst                 (rx_reset),
    .flush               (flush_rx),
    .test_en             (scan_en),
    .rx_valid            (rx_valid),
    .rx_data             (rx_data),
    .rx_ctrl             (rx_ctrl),
    .fifo_wr_en          (fifo_wr_en),
    .fifo_wr_addr        (fifo_wr_addr),
    .fifo_wr_data        (fifo_wr_data),
    .fifo_wr_seg_en      (fifo_wr_seg_en),
    .commit_ptr          (commit_ptr),
    .read_ptr            (read_ptr),
    .hw_threshold        (hw_threshold),
    .fc_high_water       (fc_high_water),
    .fifo_level          (fifo_level),
    .inc_overflow_drop   (inc_overflow_drop),
    .inc_protocol_error  (inc_protocol_error),
    .inc_crc_error       (inc_crc_error),
    .inc_oversize        (inc_oversize),
    .inc_discarded_words (inc_discarded_words),
    .inc_discarded_burst (inc_discarded_burst),
    .close_valid         (close_valid),
    .close_chan          (close_chan),
    .close_packet        (close_packet),
    .close_bytes         (close_bytes),
    .close_crc_error     (close_crc_error)
  );

  // per-channel statistics
  logic        stat_rd_req;
  logic [7:0]  stat_rd_chan;
  logic [1:0]  stat_rd_counter;
  logic        stat_rd_ack;
  logic [63:0] stat_rd_data;

  stats_engine u_stats_engine (
    .clk             (rx_clock),
    .rst             (rx_reset),
    .test_en         (scan_en),
    .close_valid     (close_valid),
    .close_chan      (close_chan),
    .close_packet    (close_packet),
    .close_bytes     (close_bytes),
    .close_crc_error (close_crc_error),
    .rd_req          (stat_rd_req),
    .rd_chan         (stat_rd_chan),
    .rd_counter      (stat_rd_counter),
    .rd_ack          (stat_rd_ack),
    .rd_data         (stat_rd_data)
  );

  // commit FIFO
  logic                 mem_ren;
  logic [ADDRESS_W-1:0] mem_raddr;
  logic [575:0]         mem_rdata;
  logic [8*SEGMENT_W-1:0] commit_ptr_words;
  logic [3:0]           commit_wr_gray;
  logic [3:0]           commit_rd_gray;
  logic [ENTRY_W-1:0]   read_ptr_gray;
  logic [3:0]           entry_slots;
  logic                 entry_ready;

  commit_fifo_mem #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_fifo_mem (
    .wclk    (rx_clock),
    .wen     (fifo_wr_en),
    .waddr   (fifo_wr_addr),
    .wdata   (fifo_wr_data),
    .wseg_en (fifo_wr_seg_en),
    .rclk    (core_clock),
    .ren     (mem_ren),
    .raddr   (mem_raddr),
    .rdata   (mem_rdata)
  );

  commit_ptr_tx #(
    .PTR_W (SEGMENT_W)
  ) u_commit_ptr_tx (
    .clk        (rx_clock),
    .rst        (flush_rx),
    .commit_ptr (commit_ptr),
    .ptr_rd_gray (commit_rd_gray),
    .ptr_words   (commit_ptr_words),
    .ptr_wr_gray (commit_wr_gray)
  );

  read_ptr_rx #(
    .PTR_W (ENTRY_W)
  ) u_read_ptr_rx (
    .clk           (rx_clock),
    .rst           (flush_rx),
    .read_ptr_gray (read_ptr_gray),
    .read_ptr      (read_ptr)
  );

  commit_fifo_rd #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_fifo_rd (
    .clk           (core_clock),
    .rst           (flush_core),
    .ptr_words     (commit_ptr_words),
    .ptr_wr_gray   (commit_wr_gray),
    .ptr_rd_gray   (commit_rd_gray),
    .read_ptr_gray (read_ptr_gray),
    .mem_ren       (mem_ren),
    .mem_raddr     (mem_raddr),
    .entry_slots   (entry_slots),
    .entry_ready   (entry_ready)
  );

  // egress
  egress u_egress (
    .clk          (core_clock),
    .rst          (core_reset),
    .flush        (flush_core),
    .test_en      (scan_en),
    .entry_slots  (entry_slots),
    .entry_data   (mem_rdata),
    .entry_ready  (entry_ready),
    .eg_credit    (eg_credit),
    .eg_valid     (eg_valid),
    .eg_data      (eg_data),
    .eg_seg_valid (eg_seg_valid),
    .eg_seg_sop   (eg_seg_sop),
    .eg_seg_eop   (eg_seg_eop),
    .eg_seg_err   (eg_seg_err),
    .eg_seg_empty (eg_seg_empty),
    .eg_seg_chan  (eg_seg_chan)
  );

  // APB
  logic        apb_req_toggle;
  logic [3:0]  apb_req_address;
  logic        apb_req_write;
  logic [31:0] apb_req_data;
  logic        apb_ack_toggle;
  logic        apb_ack_error;
  logic [31:0] apb_ack_data;
  logic [31:0] apb_ack_high;

  apb_regs u_apb_regs (
    .pclk        (apb_clock),
    .rst         (apb_reset),
    .test_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .rx_reset    (rx_reset),
    .req_toggle  (apb_req_toggle),
    .req_address (apb_req_address),
    .req_write   (apb_req_write),
    .req_data    (apb_req_data),
    .ack_toggle  (apb_ack_toggle),
    .ack_error   (apb_ack_error),
    .ack_data    (apb_ack_data),
    .ack_high    (apb_ack_high)
  );

  apb_rx_regs #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_apb_rx_regs (
    .clk                 (rx_clock),
    .rst                 (rx_reset),
    .test_en             (scan_en),
    .req_toggle          (apb_req_toggle),
    .req_address         (apb_req_address),
    .req_write           (apb_req_write),
    .req_data            (apb_req_data),
    .ack_toggle          (apb_ack_toggle),
    .ack_error           (apb_ack_error),
    .ack_data            (apb_ack_data),
    .ack_high            (apb_ack_high),
    .fifo_level          (fifo_level),
    .inc_overflow_drop   (inc_overflow_drop),
    .inc_protocol_error  (inc_protocol_error),
    .inc_crc_error       (inc_crc_error),
    .inc_oversize        (inc_oversize),
    .inc_discarded_words (inc_discarded_words),
    .inc_discarded_burst (inc_discarded_burst),
    .hw_threshold        (hw_threshold),
    .rd_req              (stat_rd_req),
    .rd_chan             (stat_rd_chan),
    .rd_counter          (stat_rd_counter),
    .rd_ack              (stat_rd_ack),
    .rd_data             (stat_rd_data)
  );

  // The chains are stitched after placement and drive these ports then.
  assign scan_out = '0;

endmodule
