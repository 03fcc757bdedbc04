// Word classification and burst tracking (E2)
// We follow the bursts as the link frames them, opened by a burst control word and
// closed by the next control word of either type. A group has at most two bursts of
// interest, the one carried into it and the one opened by its first burst control
// word. A later burst control word in the same group only closes, because the
// pipeline reads one context per group, and is flagged as a protocol error.
module word_decoder (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         test_en,
  input  logic         e1_valid,
  input  logic [511:0] e1_data,
  input  logic [7:0]   e1_ctrl,

  // E1 stage, for the context read
  output logic         open_now,
  output logic [7:0]   open_chan_now,

  // E2 stage
  output logic         e2_valid,
  output logic [7:0]   e2_ctrl,
  output logic         e2_carry_open,
  output logic         e2_carry_first,
  output logic [3:0]   e2_carry_keep,
  output logic [3:0]   e2_carry_over,
  output logic         e2_carry_cut,
  output logic         e2_carry_close,
  output logic [2:0]   e2_carry_close_pos,
  output logic [3:0]   e2_carry_close_eop,
  output logic         e2_open,
  output logic [2:0]   e2_open_pos,
  output logic [7:0]   e2_open_chan,
  output logic         e2_open_sop,
  output logic [2:0]   e2_open_words,
  output logic         e2_open_close,
  output logic [2:0]   e2_open_close_pos,
  output logic [3:0]   e2_open_close_eop,
  output logic [3:0]   e2_outside_words,
  output logic         e2_extra_open
);

  localparam int BURST_MAX_WORDS = 32;

  logic       burst_open;
  logic [5:0] burst_words;

  // Word classes

  logic [7:0] ctrl;
  logic [7:0] burst_ctrl;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      ctrl[w]       = e1_valid & e1_ctrl[w];
      burst_ctrl[w] = ctrl[w] & e1_data[64*w+62];
    end
  end

  // First control word, first burst control word, and the control word after it

  logic       any_ctrl;
  logic [2:0] first_ctrl;
  logic       any_burst;
  logic [2:0] open_pos;
  logic [7:0] after_open;
  logic       extra_open;
  logic       open_close;
  logic [2:0] open_close_pos;

  always_comb begin
    any_ctrl   = |ctrl;
    first_ctrl = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (ctrl[w]) begin
        first_ctrl = 3'(w);
      end
    end

    any_burst = |burst_ctrl;
    open_pos  = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (burst_ctrl[w]) begin
        open_pos = 3'(w);
      end
    end

    after_open = 8'h0;
    for (int w = 0; w < 8; w++) begin
      after_open[w] = ctrl[w] & (3'(w) > open_pos);
    end
    open_close     = any_burst & (|after_open);
    extra_open     = |(burst_ctrl & after_open);
    open_close_pos = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (after_open[w]) begin
        open_close_pos = 3'(w);
      end
    end
  end

  // Carried burst, up to the first control word

  logic [3:0] carry_words;
  logic [3:0] carry_keep;
  logic [3:0] carry_over;
  logic       carry_cut;
  logic [5:0] room_words;

  always_comb begin
    carry_words = 4'd0;
    if (burst_open & e1_valid) begin
      carry_words = any_ctrl ? {1'b0, first_ctrl} : 4'd8;
    end

    room_words = (burst_words >= 6'(BURST_MAX_WORDS)) ? 6'd0 : 6'(BURST_MAX_WORDS) - burst_words;
    carry_keep = (6'(carry_words) > room_words) ? room_words[3:0] : carry_words;
    carry_over = carry_words - carry_keep;
    carry_cut  = (carry_over != 4'd0) & (burst_words <= 6'(BURST_MAX_WORDS));
  end

  // Opened burst, up to the next control word

  logic [2:0] open_words;

  always_comb begin
    open_words = 3'd0;
    if (any_burst) begin
      open_words = open_close ? open_close_pos - open_pos - 3'd1 : 3'd7 - open_pos;
    end
  end

  // Data words outside any burst

  logic [3:0] data_words;
  logic [3:0] outside_words;

  always_comb begin
    data_words = 4'd0;
    if (e1_valid) begin
      for (int w = 0; w < 8; w++) begin
        data_words = data_words + 4'(!e1_ctrl[w]);
      end
    end
    outside_words = data_words - carry_words - 4'(open_words);
  end

  // Burst state across groups

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      burst_open  <= 1'b0;
      burst_words <= 6'd0;
    end else if (e1_valid) begin
      if (any_burst) begin
        burst_open  <= !open_close;
        burst_words <= 6'(open_words);
      end else if (any_ctrl) begin
        burst_open  <= 1'b0;
        burst_words <= 6'd0;
      end else if (burst_open && burst_words <= 6'(BURST_MAX_WORDS)) begin
        burst_words <= (burst_words + 6'd8 > 6'(BURST_MAX_WORDS + 1)) ? 6'(BURST_MAX_WORDS + 1)
                                                                     : burst_words + 6'd8;
      end
    end
  end

  assign open_now      = any_burst;
  assign open_chan_now = e1_data[64*open_pos+32 +: 8];

  // E2 registers

  logic e2_clk;

  clock_gate u_e2_gate (
    .clk       (clk),
    .enable    (e1_valid),
    .test_en   (test_en),
    .gated_clk (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_ctrl            <= ctrl;
    e2_carry_open      <= burst_open;
    e2_carry_first     <= burst_words == 6'd0;
    e2_carry_keep      <= carry_keep;
    e2_carry_over      <= carry_over;
    e2_carry_cut       <= carry_cut;
    e2_carry_close     <= burst_open & any_ctrl;
    e2_carry_close_pos <= first_ctrl;
    e2_carry_close_eop <= e1_data[64*first_ctrl+57 +: 4];
    e2_open            <= any_burst;
    e2_open_pos        <= open_pos;
    e2_open_chan       <= e1_data[64*open_pos+32 +: 8];
    e2_open_sop        <= e1_data[64*open_pos+61];
    e2_open_words      <= open_words;
    e2_open_close      <= open_close;
    e2_open_close_pos  <= open_close_pos;
    e2_open_close_eop  <= e1_data[64*open_close_pos+57 +: 4];
    e2_outside_words   <= outside_words;
    e2_extra_open      <= extra_open;
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

endmodule
