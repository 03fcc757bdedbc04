Second whole sign-off run
=========================

The second layout took the fixes of ``signoff_1.rst``: port buffers after
scan stitching, the register-file views without the kit's placeholder
internal power, the structure allowance for the two low APB address bits,
and the flush echo synchronizers named by their registers.  It was built
from the files of commit 29e9bda (RTL of 27bacf4, 45,510 cells after
synthesis) in 29 minutes at 4 threads through global route and 8 threads in
detailed route, which ended at zero violations.

The first whole run on it read a GDS streamed from the first layout,
because the GDS was made by hand with make told to take the new DEF as old.
DRC and LVS both failed on that mismatch (1,497,276 wires and 535,726 cells
of the database missing from the GDS) and on nothing else.  The GDS was
streamed again from the new DEF and the whole run repeated (19 minutes).
That run ended SIGNOFF OPEN, with 27 checks passed, DRC and LVS among them,
and the crossing check open on the row below.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Second layout
   * - placed cells
     - 55,289
     - 56,544
   * - cell area (um2)
     - 8,070.2
     - 8,232.6
   * - setup slack at SS, func (ps)
     - +23.6
     - +8.9
   * - hold slack, worst (ps)
     - +4.7
     - +4.8
   * - power (mW)
     - 145.6
     - 50.5
   * - macro power (mW)
     - 123.8
     - 28.1
   * - IR drop (% of the supply)
     - 8.28
     - 2.55
   * - router violations
     - 0
     - 0
   * - electrical, port buffers
     - 33 ports without
     - pass

Remaining fault
---------------

``crossings:reset/rst_rx_n``: ``rst_rx_n`` reaches the ENA pin of 555 clock
gates.  The gates take the synchronized reset in their enable so that the
registers behind them clear, and the last flop of each reset synchronizer
has an asynchronous reset, so the check follows the raw reset through it to
the latch in each gate.  It stands in ``signoff/pending`` with the planned
fix, one more plain flop after each reset synchronizer.

Own checks on the routed layout
-------------------------------

``make own-checks`` passed every check on this layout:

.. code-block:: text

   func     clk_rx    ss   7769  insertion 309.6  skew 39.5
   func     clk_core  ss    907  insertion 272.7  skew 47.5
   shift    scan_clk  ss   8808  insertion 296.3  skew 62.7
   hold_buffer_area: 4803 hold buffers, 423.0 um2 of 8232.6 um2 standard-cell area, 5.14 % (at most 10.0 %)
   vt_share: SLVT 4.78 % of cells (at most 28.00 %)
   m7_reservation: 1333 of 2970 tracks free over the die, 44.88 % (at least 33.33 %)
   scan shift: PASS (16 chains: 130, 594 to 595, 443 to 444 flops)
   reset xcheck (netlist): PASS
   reset xcheck (RTL): PASS
