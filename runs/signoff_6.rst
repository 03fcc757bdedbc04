Sixth whole sign-off run: west and east pins on M4, and an edge band
====================================================================

The west and east pins moved from alternating M4 and M6 to M4 alone, so
that an instance mirrored north to south keeps every pin on the top's
tracks (``mirror_placement.rst``). The pins are placed at the floorplan, so
the layout was built again from nothing, in a clean clone of commit
1765351 whose pin setting was changed to that of commit ae7e0c4 (46
minutes to GDS). The checkout was then moved to commit 84c3ac8, which
changed the bench, the hand-off checks and the Makefile but no file that
the layout reads, and make rebuilt nothing. ``make handoff`` took 2
minutes and every read-back passed, the R0 and MX placements in a trivial
top included. ``make signoff SIGNOFF_FLAGS=--record`` took 25 minutes and
ended in SIGNOFF PASS with 29 checks, and every own check passed.

OpenROAD's router then found no access point from a trivial top to the
north edge's pins, because the block had wires on the outermost M4 and M6
tracks over their ends (``mirror_placement.rst``). Commit 087df1d puts a
0.1 um obstruction band along each die edge at global routing, and the
layout was redone from global routing in a copy of the first run's build
(33 minutes). ``make handoff`` passed again, and ``make signoff
SIGNOFF_FLAGS=--record`` took 27 minutes and ended:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 178 s
   PASS  coverage     3 of 3 items passed, 188 s
   PASS  slack        69 of 69 items passed, 498 s
   PASS  drc          3 of 3 items passed, 710 s
   PASS  mutants      2 of 2 items passed, 770 s
   PASS  ir           2 of 2 items passed, 1066 s
   PASS  clocks       21 of 21 items passed, 1431 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       11 of 11 items passed, 97 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ilkn_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check passed on that layout: the floorplan check (die 1.5000,
core 1.5020, 47.94%, with the new rule that the west and east pins are on
M4), the clock report, hold-buffer area 5.55% (5,710 buffers, 458.2 of
8,262.3 um2), SLVT 5.35%, the M7 reservation (1,002 of 1,002 band tracks
free, 45.0% of the die's M7 tracks), scan shift through all 16 chains and
the four-state reset check on the netlist and the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth run (M4 and M6 pins)
     - First run (M4 pins)
     - Second run (M4 pins, edge band)
   * - setup, func SS (ps)
     - +11.8
     - +27.4
     - +26.5
   * - hold, worst mode at FF (ps)
     - +9.7 (capture)
     - +9.9 (shift and capture)
     - +9.8 (shift and capture)
   * - hold buffers (area share)
     - 5.45%
     - 5.51%
     - 5.55%
   * - placed cells, cell area (um2)
     - 56,792, 8,251.6
     - 57,028, 8,260.0
     - 57,114, 8,262.3
   * - SLVT share
     - 4.67%
     - 4.95%
     - 5.35%
   * - clock-pin slew at TT (ps, limit 60)
     - 49.8
     - 57.5
     - 45.3
   * - static IR drop
     - 2.65% (18.5 mV)
     - 2.69% (18.8 mV)
     - 2.69% (18.8 mV)
   * - power
     - 50.5 mW
     - 50.5 mW
     - 50.5 mW
   * - mutants caught, all / control
     - 90% / 90%
     - 93.3% / 90%
     - 93.3% / 90%
   * - coverage, lines / branches
     - 99.3% / 98.7%
     - 99.7% / 99.1%
     - 99.7% / 99.1%

Setup gained about 15 ps with the new placement, without a change in the
logic, and we do not count on that as a design margin. The repair on the
global routes read +30.8 ps in the first run against +22.1 ps in the fifth
run's layout. The edge band cost nothing measurable. The clock-pin slew
moves by several ps between routes of the same tree (57.5 and 45.3 ps).
The mutant and coverage figures moved with the bench, not the layout.

Worst paths
-----------

The table is written by ``scripts/worst_paths.py`` from the second run's
timing reports (``build/signoff/ilkn_rx/timing``). Setup in the test modes
is the reset pins' path at the 10 ns ``scan_clk`` period.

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
     - +6456.9
     - ``scan_en``
     - ``u_rx_pipeline.u_packer.g_e2_bank[0].u_gate.u_icg``
   * - capture
     - FF
     - hold
     - +9.8
     - ``scan_in[13]``
     - ``u_rx_pipeline.u_ingress.g_bank[3].bank_data[43]$_DFF_P_``
   * - capture
     - SS
     - setup
     - +5628.2
     - ``scan_en``
     - ``u_rx_pipeline.u_packer.g_e2_bank[0].u_gate.u_icg``
   * - capture
     - SS
     - hold
     - +35.9
     - ``scan_in[8]``
     - ``u_commit_ptr_tx.ptr_wr_gray[0]$_DFFE_PP_``
   * - capture
     - TT
     - setup
     - +6160.3
     - ``scan_en``
     - ``u_rx_pipeline.u_packer.g_e2_bank[0].u_gate.u_icg``
   * - capture
     - TT
     - hold
     - +22.1
     - ``scan_in[8]``
     - ``u_commit_ptr_tx.ptr_wr_gray[0]$_DFFE_PP_``
   * - func
     - FF
     - setup
     - +339.1
     - ``eg_credit``
     - ``u_egress.credits[4]$_SDFF_PP1_``
   * - func
     - FF
     - hold
     - +15.3
     - ``u_rx_pipeline.u_packer.window_data[513]$_DFFE_PP_``
     - ``u_rx_pipeline.u_packer.window_data[21]$_DFFE_PP_``
   * - func
     - SS
     - setup
     - +26.5
     - ``u_rx_pipeline.u_context.hist_age[0]$_DFF_P_``
     - ``u_rx_pipeline.u_packer.hold_data[15]$_DFFE_PP_``
   * - func
     - SS
     - hold
     - +46.9
     - ``u_rx_pipeline.u_decoder.e2_open_chan[7]$_DFF_P_``
     - ``u_rx_pipeline.u_packer.e3_open_chan[7]$_DFF_P_``
   * - func
     - TT
     - setup
     - +273.8
     - ``u_rx_pipeline.u_context.hist_age[0]$_DFF_P_``
     - ``u_rx_pipeline.u_packer.hold_data[15]$_DFFE_PP_``
   * - func
     - TT
     - hold
     - +30.3
     - ``u_rx_pipeline.u_packer.window_data[987]$_DFFE_PP_``
     - ``u_rx_pipeline.u_packer.fifo_wr_data[371]$_DFF_P_``
   * - shift
     - FF
     - setup
     - +6571.6
     - ``rst_rx_n``
     - ``u_rx_pipeline.u_context.poison[22]$_SDFFE_PP0P_``
   * - shift
     - FF
     - hold
     - +9.8
     - ``scan_in[13]``
     - ``u_rx_pipeline.u_ingress.g_bank[3].bank_data[43]$_DFF_P_``
   * - shift
     - SS
     - setup
     - +5931.6
     - ``rst_rx_n``
     - ``u_rx_pipeline.u_context.poison[229]$_SDFFE_PP0P_``
   * - shift
     - SS
     - hold
     - +35.9
     - ``scan_in[8]``
     - ``u_commit_ptr_tx.ptr_wr_gray[0]$_DFFE_PP_``
   * - shift
     - TT
     - setup
     - +6341.3
     - ``rst_rx_n``
     - ``u_rx_pipeline.u_context.poison[229]$_SDFFE_PP0P_``
   * - shift
     - TT
     - hold
     - +22.1
     - ``scan_in[8]``
     - ``u_commit_ptr_tx.ptr_wr_gray[0]$_DFFE_PP_``


The worst setup path at SS now runs from the channel context's
``hist_age[0]`` into the packer's ``hold_data[15]`` (22 stages), and the
CRC fold that held the fifth run has more slack. The worst hold path at FF
is the scan input ``scan_in[8]`` into the commit pointer's Gray register
in the test modes.

Clock trees
-----------

``make clock-report`` over every sink of the second run, in ps (the first
run read the same within 0.1 ps):

.. code-block:: text

   mode     clock     corner  sinks insertion    mean    skew    slew worst_pin
   func     clk_core  ff        907     171.0   155.1    28.5         u_egress.g_slot[1].data_q[26]$_SDFF_PP0_/CLK
   func     clk_core  ss        907     274.3   247.6    39.4         u_egress.g_slot[1].data_q[26]$_SDFF_PP0_/CLK
   func     clk_core  tt        907     206.9   187.0    32.3    30.8 u_flush_ctrl.core_request$_DFFE_PP_/CLK
   func     clk_rx    ff       7769     192.2   166.7    23.6         u_stats_engine.read_chan[7]$_DFF_P_/CLK
   func     clk_rx    ss       7769     301.3   262.6    31.4         u_rx_pipeline.u_packer.window_side[146]$_DFFE_PP_/CLK
   func     clk_rx    tt       7769     229.0   199.8    25.2    39.5 u_stats_engine.written[56]$_DFF_P_/CLK
   func     pclk      ff        132     141.5   128.3     5.0         u_apb_regs.scratch[5]$_DFF_P_/CLK
   func     pclk      ss        132     219.5   199.7     4.6         u_apb_regs.scratch[5]$_DFF_P_/CLK
   func     pclk      tt        132     168.6   153.2     4.5    20.2 u_apb_regs.req_address[3]$_DFF_P_/CLK
   shift    scan_clk  ff       8808     189.5   162.9    38.2         u_stats_engine.read_chan[7]$_DFF_P_/CLK
   shift    scan_clk  ss       8808     305.7   265.4    46.2         u_rx_pipeline.u_packer.window_side[146]$_DFFE_PP_/CLK
   shift    scan_clk  tt       8808     229.2   198.7    40.0    39.5 u_stats_engine.written[56]$_DFF_P_/CLK
   capture  scan_clk  ff       8808     189.5   162.9    38.2         u_stats_engine.read_chan[7]$_DFF_P_/CLK
   capture  scan_clk  ss       8808     305.7   265.4    46.2         u_rx_pipeline.u_packer.window_side[146]$_DFFE_PP_/CLK
   capture  scan_clk  tt       8808     229.2   198.7    40.0    39.5 u_stats_engine.written[56]$_DFF_P_/CLK
