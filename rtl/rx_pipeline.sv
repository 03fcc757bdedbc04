// Receive pipeline on clk_rx, from the PCS words to the FIFO write port
module rx_pipeline #(
  parameter int FIFO_DEPTH = 64
) (
  input  logic clk,
  input  logic rst,
  input  logic flush,
  input  logic test_en,

  input  logic         rx_valid,
  input  logic [511:0] rx_data,
  input  logic [7:0]   rx_ctrl,

  output logic                          fifo_wr_en,
  output logic [$clog2(FIFO_DEPTH)-1:0] fifo_wr_addr,
  output logic [575:0]                  fifo_wr_data,
  output logic [3:0]                    fifo_wr_seg_en,

  output logic [$clog2(FIFO_DEPTH)+2:0] commit_ptr,
  input  logic [$clog2(FIFO_DEPTH):0]   read_ptr,

  input  logic [6:0]                    hw_threshold,
  output logic                          fc_high_water,
  output logic [$clog2(FIFO_DEPTH)+2:0] fifo_level,

  output logic       inc_overflow_drop,
  output logic [1:0] inc_protocol_error,
  output logic [3:0] inc_crc_error,
  output logic       inc_oversize,
  output logic [3:0] inc_discarded_words,
  output logic       inc_discarded_burst,

  output logic [1:0]      close_valid,
  output logic [1:0][7:0] close_chan,
  output logic [1:0]      close_packet,
  output logic [1:0][8:0] close_bytes,
  output logic [1:0]      close_crc_error
);

  localparam int PTR_W = $clog2(FIFO_DEPTH) + 3;

  // E1

  logic         e1_valid;
  logic [511:0] e1_data;
  logic [7:0]   e1_ctrl;

  rx_ingress u_ingress (
    .clk      (clk),
    .rst      (rst),
    .flush    (flush),
    .test_en  (test_en),
    .rx_valid (rx_valid),
    .rx_data  (rx_data),
    .rx_ctrl  (rx_ctrl),
    .e1_valid (e1_valid),
    .e1_data  (e1_data),
    .e1_ctrl  (e1_ctrl)
  );

  // E2 decode

  logic       open_now;
  logic [7:0] open_chan_now;
  logic       e2_valid;
  logic [7:0] e2_ctrl;
  logic       e2_carry_open;
  logic       e2_carry_first;
  logic [3:0] e2_carry_keep;
  logic [3:0] e2_carry_over;
  logic       e2_carry_cut;
  logic       e2_carry_close;
  logic [2:0] e2_carry_close_pos;
  logic [3:0] e2_carry_close_eop;
  logic       e2_open;
  logic [2:0] e2_open_pos;
  logic [7:0] e2_open_chan;
  logic       e2_open_sop;
  logic [2:0] e2_open_words;
  logic       e2_open_close;
  logic [2:0] e2_open_close_pos;
  logic [3:0] e2_open_close_eop;
  logic [3:0] e2_outside_words;
  logic       e2_extra_open;

  word_decoder u_decoder (
    .clk                (clk),
    .rst                (rst),
    .flush              (flush),
    .test_en            (test_en),
    .e1_valid           (e1_valid),
    .e1_data            (e1_data),
    .e1_ctrl            (e1_ctrl),
    .open_now           (open_now),
    .open_chan_now      (open_chan_now),
    .e2_valid           (e2_valid),
    .e2_ctrl            (e2_ctrl),
    .e2_carry_open      (e2_carry_open),
    .e2_carry_first     (e2_carry_first),
    .e2_carry_keep      (e2_carry_keep),
    .e2_carry_over      (e2_carry_over),
    .e2_carry_cut       (e2_carry_cut),
    .e2_carry_close     (e2_carry_close),
    .e2_carry_close_pos (e2_carry_close_pos),
    .e2_carry_close_eop (e2_carry_close_eop),
    .e2_open            (e2_open),
    .e2_open_pos        (e2_open_pos),
    .e2_open_chan       (e2_open_chan),
    .e2_open_sop        (e2_open_sop),
    .e2_open_words      (e2_open_words),
    .e2_open_close      (e2_open_close),
    .e2_open_close_pos  (e2_open_close_pos),
    .e2_open_close_eop  (e2_open_close_eop),
    .e2_outside_words   (e2_outside_words),
    .e2_extra_open      (e2_extra_open)
  );

  // CRC verdicts at E4

  logic [7:0] crc_ok;

  crc24_engine u_crc (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .in_valid   (e1_valid),
    .in_data    (e1_data),
    .in_ctrl    (e1_ctrl),
    .out_valid  (),
    .out_crc_ok (crc_ok)
  );

  // Context step, verdicts and counters

  logic                          carry_admitted;
  logic                          carry_alloc;
  logic [2:0]                    carry_emit;
  logic [2:0]                    open_emit;
  logic                          close_terminator_now;
  logic                          open_terminator_now;
  logic                          open_take_now;
  logic                          open_stays_now;
  logic                          drain_now;
  logic                          drain_ready;
  logic [7:0]                    drain_chan_now;
  logic [PTR_W:0]                room_base;
  logic [4:0]                    backlog;
  logic [1:0]                    base_slot;
  logic [1:0]                    base_bank;
  logic [PTR_W-1:0]              staged_ptr;
  logic                          carry_valid;
  logic                          carry_sop;
  logic                          carry_eop;
  logic                          carry_error;
  logic [3:0]                    carry_bytes;
  logic                          open_valid;
  logic                          open_sop;
  logic                          open_eop;
  logic                          open_error;
  logic [3:0]                    open_bytes;
  logic                          close_terminator_valid;
  logic                          open_terminator_valid;

  channel_context #(.FIFO_DEPTH(FIFO_DEPTH)) u_context (
    .clk                    (clk),
    .rst                    (rst),
    .flush                  (flush),
    .test_en                (test_en),
    .e1_valid               (e1_valid),
    .open_now               (open_now),
    .open_chan_now          (open_chan_now),
    .e2_valid               (e2_valid),
    .e2_ctrl                (e2_ctrl),
    .e2_carry_open          (e2_carry_open),
    .e2_carry_keep          (e2_carry_keep),
    .e2_carry_over          (e2_carry_over),
    .e2_carry_cut           (e2_carry_cut),
    .e2_carry_close         (e2_carry_close),
    .e2_carry_close_pos     (e2_carry_close_pos),
    .e2_carry_close_eop     (e2_carry_close_eop),
    .e2_open                (e2_open),
    .e2_open_pos            (e2_open_pos),
    .e2_open_chan           (e2_open_chan),
    .e2_open_sop            (e2_open_sop),
    .e2_open_words          (e2_open_words),
    .e2_open_close          (e2_open_close),
    .e2_open_close_pos      (e2_open_close_pos),
    .e2_open_close_eop      (e2_open_close_eop),
    .e2_outside_words       (e2_outside_words),
    .e2_extra_open          (e2_extra_open),
    .room_base              (room_base),
    .carry_emit             (carry_emit),
    .backlog                (backlog),
    .carry_admitted         (carry_admitted),
    .carry_alloc            (carry_alloc),
    .close_terminator_now   (close_terminator_now),
    .open_terminator_now    (open_terminator_now),
    .open_take_now          (open_take_now),
    .open_stays_now         (open_stays_now),
    .drain_now              (drain_now),
    .drain_ready            (drain_ready),
    .drain_chan_now         (drain_chan_now),
    .crc_ok                 (crc_ok),
    .carry_valid            (carry_valid),
    .carry_sop              (carry_sop),
    .carry_eop              (carry_eop),
    .carry_error            (carry_error),
    .carry_bytes            (carry_bytes),
    .open_valid             (open_valid),
    .open_sop               (open_sop),
    .open_eop               (open_eop),
    .open_error             (open_error),
    .open_bytes             (open_bytes),
    .close_terminator_valid (close_terminator_valid),
    .open_terminator_valid  (open_terminator_valid),
    .inc_overflow_drop      (inc_overflow_drop),
    .inc_protocol_error     (inc_protocol_error),
    .inc_crc_error          (inc_crc_error),
    .inc_oversize           (inc_oversize),
    .inc_discarded_words    (inc_discarded_words),
    .inc_discarded_burst    (inc_discarded_burst),
    .close_valid            (close_valid),
    .close_chan             (close_chan),
    .close_packet           (close_packet),
    .close_bytes            (close_bytes),
    .close_crc_error        (close_crc_error)
  );

  // Segments to FIFO entries

  segment_packer #(.FIFO_DEPTH(FIFO_DEPTH)) u_packer (
    .clk                    (clk),
    .rst                    (rst),
    .flush                  (flush),
    .test_en                (test_en),
    .e1_valid               (e1_valid),
    .e1_data                (e1_data),
    .e2_valid               (e2_valid),
    .e2_carry_first         (e2_carry_first),
    .e2_carry_keep          (e2_carry_keep),
    .e2_carry_cut           (e2_carry_cut),
    .e2_carry_close         (e2_carry_close),
    .e2_open                (e2_open),
    .e2_open_pos            (e2_open_pos),
    .e2_open_words          (e2_open_words),
    .e2_open_close          (e2_open_close),
    .e2_open_chan           (e2_open_chan),
    .carry_admitted         (carry_admitted),
    .carry_alloc            (carry_alloc),
    .carry_emit             (carry_emit),
    .open_emit              (open_emit),
    .base_slot              (base_slot),
    .base_bank              (base_bank),
    .close_terminator_now   (close_terminator_now),
    .open_terminator_now    (open_terminator_now),
    .open_take_now          (open_take_now),
    .drain_now              (drain_now),
    .drain_ready            (drain_ready),
    .drain_chan_now         (drain_chan_now),
    .carry_valid            (carry_valid),
    .carry_sop              (carry_sop),
    .carry_eop              (carry_eop),
    .carry_error            (carry_error),
    .carry_bytes            (carry_bytes),
    .open_valid             (open_valid),
    .open_sop               (open_sop),
    .open_eop               (open_eop),
    .open_error             (open_error),
    .open_bytes             (open_bytes),
    .close_terminator_valid (close_terminator_valid),
    .open_terminator_valid  (open_terminator_valid),
    .fifo_wr_en             (fifo_wr_en),
    .fifo_wr_addr           (fifo_wr_addr),
    .fifo_wr_data           (fifo_wr_data),
    .fifo_wr_seg_en         (fifo_wr_seg_en),
    .staged_ptr             (staged_ptr)
  );

  // Pointers

  commit_fifo_wr #(.FIFO_DEPTH(FIFO_DEPTH)) u_writer (
    .clk                  (clk),
    .rst                  (rst),
    .flush                (flush),
    .e2_valid             (e2_valid),
    .e2_carry_close       (e2_carry_close),
    .carry_admitted       (carry_admitted),
    .carry_emit           (carry_emit),
    .open_emit            (open_emit),
    .close_terminator_now (close_terminator_now),
    .open_terminator_now  (open_terminator_now),
    .open_take_now        (open_take_now),
    .open_stays_now       (open_stays_now),
    .drain_now            (drain_now),
    .base_slot            (base_slot),
    .base_bank            (base_bank),
    .room_base            (room_base),
    .backlog              (backlog),
    .staged_ptr           (staged_ptr),
    .read_ptr             (read_ptr),
    .hw_threshold         (hw_threshold),
    .commit_ptr           (commit_ptr),
    .fifo_level           (fifo_level),
    .fc_high_water        (fc_high_water)
  );

endmodule
