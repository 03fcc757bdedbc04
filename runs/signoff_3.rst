Third whole sign-off run
========================

This layout carries the reset fix of ``reset_crossing.rst`` (RTL of commit
aab438b). It was built by ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout. The layout was made from commit aab438b, and the same
checkout was then moved to commit e2f54ab, which changes only the bench,
the documents and the Makefile. Make found every layout stage up to date
by content and went straight to the sign-off command and the own checks.
Synthesis to GDS took 41 minutes (4 threads, 8 in detailed routing), and
the sign-off command and the own checks 30 minutes.

The run ended ``SIGNOFF PASS ilkn_rx: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. The record check is not
applicable in a run that writes ``signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        69 of 69 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       21 of 21 items passed
   PASS  sdc          35 of 35 items passed
   figures: synth_cells=45000 die_area_um2=24634 core_area_um2=23272
     cell_area_um2=8160.4 wire_length_um=4.5802e+05 power_mw=50.217
     setup_slack_ns=0.020818 hold_slack_ns=0.007607

.. list-table::
   :header-rows: 1

   * - Figure
     - Second layout
     - This layout
   * - cells after synthesis
     - 45,510
     - 45,000
   * - placed cells
     - 56,544
     - 55,242
   * - standard-cell area (um2)
     - 8,232.6
     - 8,160.4
   * - utilization of the core
     - 54.7%
     - 54.4%
   * - setup slack at SS, func (ps)
     - +8.9
     - +20.8
   * - hold slack, worst (ps)
     - +4.8
     - +7.6 (func, FF)
   * - power (mW)
     - 50.5
     - 50.2
   * - IR drop (% of the supply)
     - 2.55
     - 2.44
   * - clock-pin slew at TT (ps)
     - 46.6
     - 46.3
   * - mutants caught, all / control
     - 86.7% / 85%
     - 86.7% / 85%
   * - coverage, lines / branches
     - 99.3% / 98.5%
     - 99.3% / 98.7%
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - crossing check
     - reset rule open
     - pass

Surviving mutants
-----------------

Both mutant scores pass, and these mutants survived the bench. Each waits
for a better test.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
   * - 0
     - all
     - ``channel_context.sv:1003``, ``rst | flush`` stuck at 0 as the
       condition that clears ``inc_overflow_drop``
   * - 22
     - all
     - ``channel_context.sv:361``, ``hist_owe[2]`` inverted in
       ``case_owed_delta[c] - 3'd1``
   * - 23
     - all
     - ``commit_fifo_wr.sv:160``, the condition that places a moved commit
       target in ``next_valid`` stuck at 0
   * - 30
     - all
     - ``segment_packer.sv:450``, ``2'(s) >= head_ptr[1:0]`` stuck at 1 in
       ``stage_mask``
   * - 91
     - control
     - ``channel_context.sv:680``, bit 0 of ``hist_age[i] + 2'd1`` stuck at 0
   * - 96
     - control
     - ``egress.sv:173``, bit 95 of the open-packet map update stuck at 0
   * - 97
     - control
     - ``channel_context.sv:719``, ``hist_age[10]`` stuck at 0

Own checks
----------

``make signoff`` then ran the own checks on the routed layout, and all
passed. Insertion and skew are over every flop and macro clock pin:

.. code-block:: text

   mode     clock     corner  sinks insertion    mean    skew    slew
   func     clk_core  ff        907     169.6   150.7    18.6
   func     clk_core  ss        907     263.4   237.3    28.0
   func     clk_rx    ff       7769     201.6   171.8    33.3
   func     clk_rx    ss       7769     310.6   269.5    46.3
   func     pclk      ss        132     221.9   201.5     5.4
   shift    scan_clk  ff       8808     198.7   167.8    33.3
   shift    scan_clk  ss       8808     314.5   271.8    46.3
   capture  scan_clk  ss       8808     314.5   271.8    46.3
   hold_buffer_area: 3715 hold buffers, 331.0 um2 of 8160.4 um2 standard-cell area, 4.06 % (at most 10.0 %)
   vt_share: SLVT 3.70 % of cells (at most 28.00 %)
   m7_reservation: 1307 of 2970 tracks free over the die, 44.01 % (at least 33.33 %)
   m7_reservation: 990 of 990 tracks free inside the reserved channels
   scan shift: PASS
   reset xcheck (netlist): PASS
   reset xcheck (RTL): PASS

Hand-off views
--------------

``make handoff`` then wrote the views of this layout, one corner a session:
Liberty and SPEF at SS, TT and FF, the abstract, the netlist and an SDC for
each mode. Sign-off does not judge them, since they are built and not
committed. Each corner's view keeps its own delays. The clock-to-output
arc of ``eg_valid`` at the smallest load reads 404.2 ps at SS, 288.9 ps at
TT and 226.0 ps at FF. The Murphi models lie outside sign-off and were not
run for this record.
