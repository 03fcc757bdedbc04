Fifth whole sign-off run: the fixed 1.5:1 outline
=================================================

The outline was fixed at 192.375 x 128.25 um (specification, section
"Outline"), so the block was laid out again from a clean checkout of commit
e13609d and signed off twice. The first run (commit d8b103f, same layout
scripts) passed every check but the sign-off faults, whose scan and reset
faults read the routed netlist before the own checks had written it, and it
read +13.1 ps of setup at SS and +6.0 ps of hold at FF. Commit eb70a8a
writes the netlist ahead of sign-off and lets the repair on the global
routes keep 20 ps of hold and 15 ps of setup in hand, and make redid the
layout from global routing. The second run, ``make signoff
SIGNOFF_FLAGS=--record`` in the checkout at commit eec84a3, took 61 minutes
(33 of them the layout from global routing on) and ended:

.. code-block:: text

   PASS  bench        13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        69 of 69 items passed
   PASS  clocks       21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       11 of 11 items passed, 90 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ilkn_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check passed on the same layout: the floorplan check (die 1.5000,
core 1.5020, 47.94%), the clock report, hold-buffer area 5.45% (5,383
buffers, 450.0 of 8,251.6 um2), SLVT 4.67%, the M7 reservation (1,002 of
1,002 band tracks free, 44.7% of the die's M7 tracks), scan shift through
all 16 chains and the four-state reset check on the netlist and the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous outline (third run)
     - First run, fixed outline
     - This run
   * - die (um)
     - 190.08 x 129.60
     - 192.375 x 128.25
     - 192.375 x 128.25
   * - setup, func SS (ps)
     - +20.8
     - +13.1
     - +11.8
   * - hold, func FF (ps)
     - +7.6
     - +6.0
     - +9.7
   * - hold buffers (area share)
     - 4.06%
     - 4.61%
     - 5.45%
   * - placed cells, cell area (um2)
     - 55,242, 8,160.4
     - 55,745, 8,193.8
     - 56,792, 8,251.6
   * - clock skew / clock-pin slew at TT (ps)
     - 28.0 (clk_core) / 46.3
     - 27.7 / 49.8
     - 27.7 / 49.8
   * - static IR drop
     - 2.44%
     - 2.65% (18.5 mV)
     - 2.65% (18.5 mV)
   * - power
     - 50.2 mW
     - 50.4 mW
     - 50.5 mW
   * - mutants caught, all / control
     - 86.7% / 90%
     - 86.7% / 90%
     - 90% / 90%

The IR drop rose because only one pair of M7 straps now stands east of the
band, against two on the previous outline, since the band moved east with
the wider core.

Worst paths
-----------

The table is written by ``scripts/worst_paths.py`` from the run's timing
reports (``build/signoff/ilkn_rx/timing``). Setup in the test modes is the
reset pins' path at the 10 ns ``scan_clk`` period. The shift and capture
modes reach the same registers as the functional mode, and their hold
paths are the functional ones.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ps)
     - Start
     - End
   * - capture
     - FF
     - setup
     - +6597.4
     - ``rst_rx_n``
     - ``u_rx_pipeline.u_decoder.burst_words[0]$_SDFFE_PP0P_``
   * - capture
     - FF
     - hold
     - +9.7
     - ``u_rx_pipeline.u_packer.e3_segment[250]$_DFF_P_``
     - ``u_rx_pipeline.u_packer.e3_segment[123]$_DFF_P_``
   * - capture
     - SS
     - setup
     - +5890.7
     - ``rst_rx_n``
     - ``u_rx_pipeline.u_decoder.burst_words[0]$_SDFFE_PP0P_``
   * - capture
     - SS
     - hold
     - +30.1
     - ``u_rx_pipeline.u_packer.e3_drain$_SDFF_PP0_``
     - ``u_rx_pipeline.u_packer.e3_slot_rest[39]$_DFF_P_``
   * - capture
     - TT
     - setup
     - +6349.6
     - ``rst_rx_n``
     - ``u_rx_pipeline.u_decoder.burst_words[0]$_SDFFE_PP0P_``
   * - capture
     - TT
     - hold
     - +20.1
     - ``u_rx_pipeline.u_packer.e3_drain$_SDFF_PP0_``
     - ``u_rx_pipeline.u_packer.e3_slot_rest[39]$_DFF_P_``
   * - func
     - FF
     - setup
     - +311.1
     - ``eg_credit``
     - ``u_egress.credits[4]$_SDFF_PP1_``
   * - func
     - FF
     - hold
     - +9.7
     - ``u_rx_pipeline.u_packer.e3_segment[250]$_DFF_P_``
     - ``u_rx_pipeline.u_packer.e3_segment[123]$_DFF_P_``
   * - func
     - SS
     - setup
     - +11.8
     - ``u_rx_pipeline.u_crc.carried[1]$_SDFF_PP1_``
     - ``u_rx_pipeline.u_crc.out_crc_ok[1]$_SDFF_PP0_``
   * - func
     - SS
     - hold
     - +30.1
     - ``u_rx_pipeline.u_packer.e3_drain$_SDFF_PP0_``
     - ``u_rx_pipeline.u_packer.e3_slot_rest[39]$_DFF_P_``
   * - func
     - TT
     - setup
     - +238.5
     - ``eg_credit``
     - ``u_egress.credits[4]$_SDFF_PP1_``
   * - func
     - TT
     - hold
     - +20.1
     - ``u_rx_pipeline.u_packer.e3_drain$_SDFF_PP0_``
     - ``u_rx_pipeline.u_packer.e3_slot_rest[39]$_DFF_P_``
   * - shift
     - FF
     - setup
     - +6597.4
     - ``rst_rx_n``
     - ``u_rx_pipeline.u_decoder.burst_words[0]$_SDFFE_PP0P_``
   * - shift
     - FF
     - hold
     - +9.7
     - ``u_rx_pipeline.u_packer.e3_segment[250]$_DFF_P_``
     - ``u_rx_pipeline.u_packer.e3_segment[123]$_DFF_P_``
   * - shift
     - SS
     - setup
     - +5890.7
     - ``rst_rx_n``
     - ``u_rx_pipeline.u_decoder.burst_words[0]$_SDFFE_PP0P_``
   * - shift
     - SS
     - hold
     - +30.1
     - ``u_rx_pipeline.u_packer.e3_drain$_SDFF_PP0_``
     - ``u_rx_pipeline.u_packer.e3_slot_rest[39]$_DFF_P_``
   * - shift
     - TT
     - setup
     - +6349.6
     - ``rst_rx_n``
     - ``u_rx_pipeline.u_decoder.burst_words[0]$_SDFFE_PP0P_``
   * - shift
     - TT
     - hold
     - +20.1
     - ``u_rx_pipeline.u_packer.e3_drain$_SDFF_PP0_``
     - ``u_rx_pipeline.u_packer.e3_slot_rest[39]$_DFF_P_``

The worst setup path runs from ``u_rx_pipeline.u_crc.carried[1]`` through
14 stages of the CRC fold (a full adder's sum, AO32 and XNOR stages) to
``out_crc_ok[1]``: launch clock 283.1 ps, the flop's clock-to-output
114.9 ps, then 101.7, 100.2, 90.3 and 86.5 ps for its largest stages. The
worst hold path at FF is a scan hop inside the packer,
``e3_segment[250]`` to ``e3_segment[123]`` (clock-to-output 41.2 ps,
+9.7 ps), and at SS ``e3_drain`` to ``e3_slot_rest[39]`` (+30.1 ps).

Clock trees
-----------

``make clock-report`` over every sink, in ps:

.. code-block:: text

   mode     clock     corner  sinks insertion    mean    skew    slew worst_pin
   func     clk_core  ff        907     179.3   152.4    26.7         u_fifo_mem.g_macro[5].u_sram.g_64x64.u_macro/rclk
   func     clk_core  ss        907     271.1   235.1    37.6         u_fifo_mem.g_macro[5].u_sram.g_64x64.u_macro/rclk
   func     clk_core  tt        907     211.4   181.1    30.6    26.9 u_fifo_mem.g_macro[6].u_sram.g_64x64.u_macro/rclk
   func     clk_rx    ff       7769     197.4   167.9    23.6         u_stats_engine.add_stored[60]$_DFF_P_/CLK
   func     clk_rx    ss       7769     306.6   264.2    27.8         u_rx_pipeline.u_packer.window_fresh[4]$_SDFF_PP0_/CLK
   func     clk_rx    tt       7769     232.5   201.1    22.7    43.2 u_rx_pipeline.u_crc.out_crc_ok[7]$_SDFF_PP0_/CLK
   func     pclk      ff        132     140.9   128.8     3.8         u_apb_regs.scratch[10]$_DFF_P_/CLK
   func     pclk      ss        132     223.9   205.0     2.2         u_apb_regs.stat_high[29]$_DFF_P_/CLK
   func     pclk      tt        132     169.1   155.2     2.6    29.5 u_apb_regs.req_address[2]$_DFF_P_/CLK
   shift    scan_clk  ff       8808     198.2   164.8    27.6         u_fifo_mem.g_macro[5].u_sram.g_64x64.u_macro/rclk
   shift    scan_clk  ss       8808     314.3   267.6    37.6         u_fifo_mem.g_macro[5].u_sram.g_64x64.u_macro/rclk
   shift    scan_clk  tt       8808     239.7   200.7    30.6    43.2 u_rx_pipeline.u_crc.out_crc_ok[7]$_SDFF_PP0_/CLK
   capture  scan_clk  ff       8808     198.2   164.8    27.6         u_fifo_mem.g_macro[5].u_sram.g_64x64.u_macro/rclk
   capture  scan_clk  ss       8808     314.3   267.6    37.6         u_fifo_mem.g_macro[5].u_sram.g_64x64.u_macro/rclk
   capture  scan_clk  tt       8808     239.7   200.7    30.6    43.2 u_rx_pipeline.u_crc.out_crc_ok[7]$_SDFF_PP0_/CLK

Next steps for margin
---------------------

Setup at SS is held by the CRC fold and the channel-context pick, both
flat logic of 14 to 18 stages in one ``clk_rx`` cycle, and the repair's
15 ps margin on the global routes became 11.8 ps after detailed routing, so
more margin there buys little. What we would try next is useful skew on the
CRC's output registers (a later clock on ``out_crc_ok`` by insert_buffer on
their leaf nets after the tree, since the registers they feed have slack),
SLVT on the 20 or so cells of the worst paths (SLVT is at 4.7% against a
limit of 28%), and a placement region that keeps the CRC engine next to the
decoder's west band. Hold at FF is held by scan hops between neighbouring
flops, which the 20 ps margin already repairs, so more hold margin would
cost buffers without moving the worst path.

What was not run: the hand-off views and their read-back on this layout
(``runs/handoff.rst`` reads the previous outline), and the protocol models,
which do not depend on the layout.
