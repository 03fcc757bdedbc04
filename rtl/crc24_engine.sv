// Checks the CRC24 of up to eight control words in each group. We reduce every word to
// a 24-bit term in E2 and combine the terms with a prefix scan (E3 and E4) that restarts
// at all ones after each control word. A control word's own field is added into its term,
// so the word is good when its remainder comes out all ones. The CRC carried over from
// earlier groups is the only loop, and it joins the remainders up to the first control word.
module crc24_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [7:0]   in_ctrl,
  output logic         out_valid,
  output logic [7:0]   out_crc_ok
);

  localparam logic [23:0] POLY = 24'h328B63;
  localparam logic [23:0] ONES = 24'hFFFFFF;

  typedef logic [23:0][63:0] word_matrix_t;
  typedef logic [8:1][23:0][23:0] advance_table_t;

  // Serial register
  function automatic logic [23:0] shift_word(input logic [23:0] state, input logic [63:0] word);
    logic [23:0] next;
    logic feedback;
    next = state;
    for (int b = 63; b >= 0; b--) begin
      feedback = next[23] ^ word[b];
      next = {next[22:0], 1'b0} ^ (feedback ? POLY : 24'h0);
    end
    return next;
  endfunction

  // Row i holds the word bits that feed register bit i, from a zero register
  function automatic word_matrix_t build_word_matrix();
    word_matrix_t matrix;
    logic [23:0] column;
    for (int j = 0; j < 64; j++) begin
      column = shift_word(24'h0, 64'h1 << j);
      for (int i = 0; i < 24; i++) begin
        matrix[i][j] = column[i];
      end
    end
    return matrix;
  endfunction

  // Entry k advances a register by k words of zeros
  function automatic advance_table_t build_advance_table();
    advance_table_t table_out;
    logic [23:0] column;
    for (int j = 0; j < 24; j++) begin
      column = 24'h1 << j;
      for (int k = 1; k <= 8; k++) begin
        column = shift_word(column, 64'h0);
        for (int i = 0; i < 24; i++) begin
          table_out[k][i][j] = column[i];
        end
      end
    end
    return table_out;
  endfunction

  localparam word_matrix_t   WORD_MATRIX = build_word_matrix();
  localparam advance_table_t ADVANCE     = build_advance_table();

  function automatic logic [23:0] word_term(input logic [63:0] word);
    logic [23:0] term;
    for (int i = 0; i < 24; i++) begin
      term[i] = ^(word & WORD_MATRIX[i]);
    end
    return term;
  endfunction

  function automatic logic [23:0] advance(input int words, input logic [23:0] state);
    logic [23:0] next;
    for (int i = 0; i < 24; i++) begin
      next[i] = ^(state & ADVANCE[words][i]);
    end
    return next;
  endfunction

  function automatic logic [7:0] positions(input int first, input int last);
    return (8'h2 << last) - (8'h1 << first);
  endfunction

  // A word right after a control word starts from all ones
  localparam logic [23:0] RESTART_TERM = shift_word(ONES, 64'h0);

  logic e2_clk;
  logic e3_clk;
  logic carry_clk;
  logic e2_valid;
  logic e3_valid;

  clock_gate u_e2_gate (
    .clk       (clk),
    .enable    (in_valid),
    .test_en   (test_en),
    .gated_clk (e2_clk)
  );

  clock_gate u_e3_gate (
    .clk       (clk),
    .enable    (e2_valid),
    .test_en   (test_en),
    .gated_clk (e3_clk)
  );

  clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (e3_valid | rst),
    .test_en   (test_en),
    .gated_clk (carry_clk)
  );

  // E2: word terms

  logic [7:0][23:0] element;
  logic [63:0]      word;
  logic [23:0]      term;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      word = in_data[64*w +: 64];
      if (in_ctrl[w]) begin
        word[23:0] = 24'h0;
      end
      term = word_term(word);
      if (in_ctrl[w]) begin
        term = term ^ in_data[64*w +: 24];
      end
      if (w > 0 && in_ctrl[w-1]) begin
        term = term ^ RESTART_TERM;
      end
      element[w] = term;
    end
  end

  logic [7:0][23:0] e2_element;
  logic [7:0]       e2_ctrl;

  always_ff @(posedge e2_clk) begin
    e2_element <= element;
    e2_ctrl    <= in_ctrl;
  end

  // E3: scan over spans of two and four words

  logic [7:0]       restart;
  logic [7:0][23:0] pair;
  logic [7:0][23:0] quad;
  int               base;

  always_comb begin
    restart = {e2_ctrl[6:0], 1'b0};

    for (int w = 0; w < 8; w++) begin
      pair[w] = e2_element[w];
      if (w % 2 == 1 && !restart[w]) begin
        pair[w] = pair[w] ^ advance(1, e2_element[w-1]);
      end
    end

    // positions 2 and 3 take the pair ending at 1, positions 6 and 7 the pair ending at 5
    for (int w = 0; w < 8; w++) begin
      base = w - w % 4;
      quad[w] = pair[w];
      if (w % 4 >= 2 && !(|(restart & positions(base + 2, w)))) begin
        quad[w] = quad[w] ^ advance(w % 4 - 1, pair[base + 1]);
      end
    end
  end

  logic [7:0][23:0] e3_quad;
  logic [7:0]       e3_ctrl;

  always_ff @(posedge e3_clk) begin
    e3_quad <= quad;
    e3_ctrl <= e2_ctrl;
  end

  // E4: second half takes the first, carried CRC, verdicts

  // The carried CRC is advanced here rather than in E3, where the group sum is not
  // complete yet. The loop stays one matrix and a mux.

  logic [7:0]       e3_restart;
  logic [7:0][23:0] remainder;
  logic [7:0]       crc_ok;
  logic [23:0]      carried;
  logic [23:0]      carried_next;

  always_comb begin
    e3_restart = {e3_ctrl[6:0], 1'b0};
    for (int w = 0; w < 8; w++) begin
      remainder[w] = e3_quad[w];
      if (w >= 4 && !(|(e3_restart & positions(4, w)))) begin
        remainder[w] = remainder[w] ^ advance(w - 3, e3_quad[3]);
      end
      if (!(|(e3_restart & positions(0, w)))) begin
        remainder[w] = remainder[w] ^ advance(w + 1, carried);
      end
      crc_ok[w] = e3_valid & e3_ctrl[w] & (&remainder[w]);
    end

    if (e3_ctrl[7]) begin
      carried_next = ONES;
    end else begin
      carried_next = remainder[7];
    end
  end

  always_ff @(posedge carry_clk) begin
    if (rst) begin
      carried <= ONES;
    end else begin
      carried <= carried_next;
    end
  end

  // Group valid and outputs

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_valid   <= 1'b0;
      e3_valid   <= 1'b0;
      out_valid  <= 1'b0;
      out_crc_ok <= 8'h0;
    end else begin
      e2_valid   <= in_valid;
      e3_valid   <= e2_valid;
      out_valid  <= e3_valid;
      out_crc_ok <= crc_ok;
    end
  end

endmodule
