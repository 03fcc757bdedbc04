// Shift of all scan chains at once, stimulus and observed bits in files
`timescale 1ns/1ps

// module under test, named by the check script
`ifndef DUT_MODULE
`define DUT_MODULE ilkn_rx
`endif

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;
  localparam real PERIOD = 10.0;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];

  // shift mode: functional clocks idle, resets released
  `DUT_MODULE dut (
    .clk_rx        (1'b0),
    .clk_core      (1'b0),
    .pclk          (1'b0),
    .scan_clk      (scan_clk),
    .rst_rx_n      (1'b1),
    .rst_core_n    (1'b1),
    .rst_apb_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rx_valid      (1'b0),
    .rx_data       ('0),
    .rx_ctrl       ('0),
    .eg_valid      (),
    .eg_data       (),
    .eg_seg_valid  (),
    .eg_seg_sop    (),
    .eg_seg_eop    (),
    .eg_seg_err    (),
    .eg_seg_empty  (),
    .eg_seg_chan   (),
    .eg_credit     (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .fc_high_water ()
  );

  initial begin
    string stimulus_file;
    string observed_file;
    int    cycles;
    int    observed;

    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("observed=%s", observed_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "needs +stimulus=FILE +observed=FILE +cycles=N");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "%0d cycles, at most %0d", cycles, MAX_CYCLES);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    observed = $fopen(observed_file, "w");

    // Inputs change on the falling edge, and scan_out is taken just before
    // the rising edge, so row k holds what k rising edges have shifted.
    #(PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(PERIOD / 2);
      $fdisplay(observed, "%b", scan_out);
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
    end

    $fclose(observed);
    $display("scan shift: %0d cycles done", cycles);
    $finish;
  end

endmodule
