// Resets from an unknown start: no control output may stay unknown
`timescale 1ps/100fs

// module under test, named by the check script
`ifndef DUT_MODULE
`define DUT_MODULE ilkn_rx
`endif

module reset_xcheck_tb;

  localparam realtime RX_PERIOD = 941.2;
  localparam realtime CORE_PERIOD = 1000.0;
  localparam realtime APB_PERIOD = 4000.0;
  localparam int SETTLE_CYCLES = 20;

  logic clk_rx = 1'b0;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_rx_n;
  logic rst_core_n;
  logic rst_apb_n;

  wire         eg_valid;
  wire [511:0] eg_data;
  wire [3:0]   eg_seg_valid;
  wire [3:0]   eg_seg_sop;
  wire [3:0]   eg_seg_eop;
  wire [3:0]   eg_seg_err;
  wire [15:0]  eg_seg_empty;
  wire [31:0]  eg_seg_chan;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         fc_high_water;
  wire [15:0]  scan_out;

  always #(RX_PERIOD / 2) clk_rx = ~clk_rx;
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  // functional mode, every input at 0
  `DUT_MODULE dut (
    .clk_rx        (clk_rx),
    .clk_core      (clk_core),
    .pclk          (pclk),
    .scan_clk      (1'b0),
    .rst_rx_n      (rst_rx_n),
    .rst_core_n    (rst_core_n),
    .rst_apb_n     (rst_apb_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .rx_valid      (1'b0),
    .rx_data       ('0),
    .rx_ctrl       ('0),
    .eg_valid      (eg_valid),
    .eg_data       (eg_data),
    .eg_seg_valid  (eg_seg_valid),
    .eg_seg_sop    (eg_seg_sop),
    .eg_seg_eop    (eg_seg_eop),
    .eg_seg_err    (eg_seg_err),
    .eg_seg_empty  (eg_seg_empty),
    .eg_seg_chan   (eg_seg_chan),
    .eg_credit     (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .fc_high_water (fc_high_water)
  );

  int unknown_controls = 0;

  function automatic int unknown_bits(logic [511:0] value, int width);
    int count = 0;
    for (int i = 0; i < width; i++) begin
      count += $isunknown(value[i]);
    end
    return count;
  endfunction

  task automatic control(string name, logic [3:0] value, int width);
    int unknown = unknown_bits(512'(value), width);
    $display("control %s %0d of %0d bits unknown", name, unknown, width);
    if (unknown > 0) begin
      unknown_controls++;
      $error("%s is unknown after reset", name);
    end
  endtask

  task automatic data(string name, logic [511:0] value, int width);
    $display("data %s %0d of %0d bits unknown", name, unknown_bits(value, width), width);
  endtask

  function automatic bit near_edge(realtime now);
    realtime halves[3] = '{RX_PERIOD / 2, CORE_PERIOD / 2, APB_PERIOD / 2};
    foreach (halves[i]) begin
      realtime phase = now - halves[i] * $floor(now / halves[i]);
      if (phase < 50.0 || halves[i] - phase < 50.0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // reset lengths in ps, 40 ns unless a plusarg says otherwise
  realtime rx_length = 40000.0;
  realtime core_length = 40000.0;
  realtime apb_length = 40000.0;

  initial begin
    realtime release_time;

    void'($value$plusargs("rst_rx_ps=%f", rx_length));
    void'($value$plusargs("rst_core_ps=%f", core_length));
    void'($value$plusargs("rst_apb_ps=%f", apb_length));
    $display("resets held rst_rx_n %0.1f ns, rst_core_n %0.1f ns, rst_apb_n %0.1f ns",
             rx_length / 1000.0, core_length / 1000.0, apb_length / 1000.0);

    // The resets start unknown and fall once every process waits, so that
    // the asynchronous resets see the edge.
    #0;
    rst_rx_n = 1'b0;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;

    fork
      #(rx_length) rst_rx_n = 1'b1;
      #(core_length) rst_core_n = 1'b1;
      #(apb_length) rst_apb_n = 1'b1;
    join
    release_time = $realtime;

    // Checked after the 20th pclk cycle, at the first moment that lies at
    // least 50 ps from an edge of every clock.
    #(SETTLE_CYCLES * APB_PERIOD);
    while (near_edge($realtime)) begin
      #10;
    end
    $display("checked %0.1f ns after the last release", ($realtime - release_time) / 1000.0);

    control("eg_valid", 4'(eg_valid), 1);
    control("eg_seg_valid", eg_seg_valid, 4);
    control("eg_seg_sop", eg_seg_sop, 4);
    control("eg_seg_eop", eg_seg_eop, 4);
    control("eg_seg_err", eg_seg_err, 4);
    control("apb_pready", 4'(apb_pready), 1);
    control("apb_pslverr", 4'(apb_pslverr), 1);
    control("fc_high_water", 4'(fc_high_water), 1);

    data("eg_data", eg_data, 512);
    data("eg_seg_empty", 512'(eg_seg_empty), 16);
    data("eg_seg_chan", 512'(eg_seg_chan), 32);
    data("apb_prdata", 512'(apb_prdata), 32);
    data("scan_out", 512'(scan_out), 16);

    $display("reset xcheck: %0d control outputs unknown", unknown_controls);
    $finish;
  end

endmodule
