// Owed terminators of channel_context, with every input free

module owed_bounds #(
  parameter int FIFO_DEPTH = 64
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          flush,
  input  logic                          e1_valid,
  input  logic                          open_now,
  input  logic [7:0]                    open_chan_now,
  input  logic                          e2_valid,
  input  logic [7:0]                    e2_ctrl,
  input  logic                          e2_carry_open,
  input  logic [3:0]                    e2_carry_keep,
  input  logic [3:0]                    e2_carry_over,
  input  logic                          e2_carry_cut,
  input  logic                          e2_carry_close,
  input  logic [2:0]                    e2_carry_close_pos,
  input  logic [3:0]                    e2_carry_close_eop,
  input  logic                          e2_open,
  input  logic [2:0]                    e2_open_pos,
  input  logic [7:0]                    e2_open_chan,
  input  logic                          e2_open_sop,
  input  logic [2:0]                    e2_open_words,
  input  logic                          e2_open_close,
  input  logic [2:0]                    e2_open_close_pos,
  input  logic [3:0]                    e2_open_close_eop,
  input  logic [3:0]                    e2_outside_words,
  input  logic                          e2_extra_open,
  input  logic [$clog2(FIFO_DEPTH)+3:0] room_base,
  input  logic [2:0]                    carry_emit,
  input  logic [4:0]                    backlog,
  input  logic [7:0]                    crc_ok
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  channel_context #(.FIFO_DEPTH(FIFO_DEPTH)) u_context (
    .clk                    (clk),
    .rst                    (rst | !started),
    .flush                  (flush),
    .test_en                (1'b0),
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
    .carry_admitted         (),
    .carry_alloc            (),
    .close_terminator_now   (),
    .open_terminator_now    (),
    .open_take_now          (),
    .open_stays_now         (),
    .drain_now              (),
    .drain_ready            (),
    .drain_chan_now         (),
    .crc_ok                 (crc_ok),
    .carry_valid            (),
    .carry_sop              (),
    .carry_eop              (),
    .carry_error            (),
    .carry_bytes            (),
    .open_valid             (),
    .open_sop               (),
    .open_eop               (),
    .open_error             (),
    .open_bytes             (),
    .close_terminator_valid (),
    .open_terminator_valid  (),
    .inc_overflow_drop      (),
    .inc_protocol_error     (),
    .inc_crc_error          (),
    .inc_oversize           (),
    .inc_discarded_words    (),
    .inc_discarded_burst    (),
    .close_valid            (),
    .close_chan             (),
    .close_packet           (),
    .close_bytes            (),
    .close_crc_error        ()
  );

  // Every update of the owed flags turns exactly one flag, in the direction
  // of its change of the count. A burst in flight owes only on a clear flag
  // and takes only from a set one, in every verdict case, after the older
  // burst in flight has acted on the same channel.

  logic [1:0] in_flight;
  logic [1:0] flag;
  logic       view_key;

  always_comb begin
    if (started) begin
      // history ages and the stage flags
      for (int i = 0; i < 8; i++) begin
        if (u_context.hist_valid[i]) begin
          assert (u_context.hist_age[i] != 2'd3);
          assert (i == 0 || u_context.hist_valid[i - 1]);
          assert (i < 2 || u_context.hist_age[i] == 2'd2);
        end
      end
      if (u_context.hist_valid[1]) begin
        assert (u_context.hist_age[1] == 2'd2 || (u_context.hist_age[1] == 2'd1 && u_context.hist_age[0] == 2'd0));
      end
      assert (u_context.e3_opened == (u_context.hist_valid[0] && u_context.hist_age[0] == 2'd0));
      if (u_context.e3_opened) begin
        assert (u_context.e3_valid);
        assert (u_context.e3_open_pos == u_context.hist_pos[0]);
      end
      if (u_context.e4_opened) begin
        assert (u_context.e4_valid);
        assert (u_context.hist_valid[u_context.open_index]);
        assert (u_context.hist_age[u_context.open_index] == 2'd1);
        assert (u_context.e4_open_pos == u_context.hist_pos[u_context.open_index]);
      end
      for (int i = 0; i < 2; i++) begin
        if (u_context.hist_valid[i] && u_context.hist_age[i] == 2'd1) begin
          assert (u_context.e4_opened && u_context.open_index == 3'(i));
        end
      end

      // a burst owes only when refused and takes only when admitted
      for (int i = 0; i < 2; i++) begin
        for (int k = 0; k < 2; k++) begin
          assert (!(u_context.hist_valid[i] && u_context.hist_owe[i][k] && u_context.hist_took[i][k]));
        end
      end

      // updates of the flags at the verdict and by the drain
      if (u_context.open_genuine && u_context.hist_owe[u_context.open_index][1]) begin
        assert (!u_context.owed[u_context.open_chan]);
      end
      if (u_context.open_genuine && u_context.hist_took[u_context.open_index][1]) begin
        assert (u_context.owed[u_context.open_chan]);
      end
      if (u_context.drain_now) begin
        assert (u_context.owed[u_context.pick_chan]);
        if (u_context.open_genuine && (u_context.hist_owe[u_context.open_index][1]
                                       || u_context.hist_took[u_context.open_index][1])) begin
          assert (u_context.pick_chan != u_context.open_chan);
        end
      end

      // owed flags and the bursts in flight
      for (int i = 0; i < 2; i++) begin
        in_flight[i] = u_context.hist_valid[i] && u_context.hist_age[i] != 2'd2;
      end
      flag[1] = u_context.owed[u_context.hist_chan[1]];
      if (in_flight[1]) begin
        assert (!(u_context.hist_owe[1][1] && flag[1]));
        assert (!(u_context.hist_took[1][1] && !flag[1]));
      end
      for (int verdict = 0; verdict < 2; verdict++) begin
        view_key = (in_flight[1] && u_context.hist_age[1] == 2'd1) ? 1'(verdict) : 1'b1;
        flag[0]  = u_context.owed[u_context.hist_chan[0]];
        if (in_flight[1] && verdict == 1 && u_context.hist_chan[1] == u_context.hist_chan[0]) begin
          flag[0] = (flag[0] | u_context.hist_owe[1][1]) & !u_context.hist_took[1][1];
        end
        if (in_flight[0]) begin
          assert (!(u_context.hist_owe[0][view_key] && flag[0]));
          assert (!(u_context.hist_took[0][view_key] && !flag[0]));
        end
      end
    end
  end

endmodule
