First whole sign-off run
========================

The first complete layout went through ``signoff run signoff/ilkn_rx.toml
--record`` in 20 minutes. The layout came from the RTL of commit 0bb95e2
(45,510 cells after synthesis), placed and routed by the flow of that
commit, with detailed routing ending at zero violations after 30 minutes on
8 threads. The verdict was SIGNOFF FAIL with 24 checks passed and four
failed. The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Report line
   * - slack
     - pass, 69 of 69
     - setup +23.6 ps (func, SS), hold +4.7 ps (worst mode and corner)
   * - clocks, sdc, constrained, exceptions
     - pass
     -
   * - bench, coverage, mutants, gatesim
     - pass
     - lines 99.3%, branches 98.5%, mutants 86.7% and 85% in control logic
   * - equiv, rtl, lvs, drc, routing, grid, macros, placement
     - pass
     - router violations 0
   * - structure
     - fail
     - 2 unread inputs not listed: ``apb_paddr[0]``, ``apb_paddr[1]``
   * - crossings
     - fail
     - 2 flush echo synchronizers listed under the wrong register names;
       ``rst_rx_n`` reaches the ENA pin of 555 clock gates
   * - electrical
     - fail
     - 33 ports meet logic with no buffer between
   * - ir
     - fail
     - drop/VDD 8.28% (at most 3), 57.9 mV at FIFO macro 2
       (136.9, 16.1 um); drop/VSS 6.73%

Causes and fixes
----------------

The two low APB address bits are unread by design, since every register is
word aligned. They are now listed under ``[[allow]]`` with that reason. The
flush echo synchronizers take their input from the first synchronizer's
last stage, so the crossing entry now names ``sync_stage[1]`` of those
synchronizers.

The flow had no port buffers. ``flow/global_place.tcl`` now runs
``buffer_ports`` after the scan chains are stitched, and gives the two
test straps theirs by ``insert_buffer``, because they are under case
analysis.

The IR drop sits under the reserved M7 band, where the block has no M7
straps. Macro power was 123.8 mW of the 145.6 mW total, because the kit's
register-file views carry a placeholder internal power of about 5.5 mW each
and sign-off added the specification's 1.5 mW on top. The specification
counts each macro at 1.5 mW, so sign-off now reads a copy of each view
without its internal power groups (``scripts/macro_power_view.py``, timing
unchanged).

The clock gates take the domain reset in their enable, so that the gated
registers clear. The reset synchronizer's output comes from a flop with an
asynchronous reset, so the check follows ``rst_rx_n`` through that flop to
the latch inside each clock gate. Registering the synchronized reset once
more without an asynchronous reset would end the path there, at the cost of
one cycle at assertion. That RTL change was not made in this pass.
