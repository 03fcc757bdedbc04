Scan and placement
==================

This record covers the scan swap, global placement with scan stitching, and
detailed placement of the first full netlist (48,810 cells), on the
floorplan of the floorplan record. The stages are ``flow/scan_swap.tcl``,
``flow/global_place.tcl`` and ``flow/detail_place.tcl``. The clock tree
stage runs between the last two.

Scan swap
---------

After the power grid, each DFFHQN flop is made again as the SDFH of the
same drive, with its D, CLK and QN nets and SE on ``scan_en``. 8,746 flops
were swapped. The six flops of the three reset synchronizers have an
asynchronous reset, have no scan twin and stay out of the chains. The swap
adds 0.073 um2 a flop, about 640 um2 in all, which takes the utilization from
48.4% to 51%.

Global placement and stitching
------------------------------

Placement is timing driven with ``constraints/func.sdc`` at a target
density of 0.60. The 520 flops that take the ``rx_*`` ports are held in a
6.48 um band along the west edge. As SDFH they need 190 um2, a quarter of
the band, which leaves room for the hold buffers of the ingress ports.

After the first placement each scan flop's domain is found by walking back
from its clock pin through clock gates, buffers and the clock muxes to the
functional clock ports. Every domain gets a chain, and each further chain
goes to the domain with the longest chains at that point. Within a domain
the flops are ordered along a serpentine over strips of 20 rows and cut
into chains of equal length. A chain that would end on a synchronizer's
first stage has its last other flop moved to the end. The chains invert,
because SDFH has only QN. Each ``scan_out`` port is freed of its tie cell
and driven by a buffer from the chain's last flop. Placement then runs
again from where the cells stand, and ``repair_design`` builds the
``scan_en`` tree. The order of every chain is written to
``build/layout/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Domain
     - Scan flops
     - Chains
     - Length
   * - ``clk_rx``
     - 7,729
     - 13
     - 594 to 595
   * - ``clk_core``
     - 887
     - 2
     - 443 to 444
   * - ``pclk``
     - 130
     - 1
     - 130

22 flops are synchronizer first stages, and no chain ends on one.

Results
-------

Local density is measured in 10 um bins, as cell area over the row area of
the bin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area
     - Utilization
     - Bin density, west half (mean, 90%, max)
     - Bin density, east half (max)
     - WNS / TNS, setup
   * - Global placement
     - 55,264
     - 8,086 um2
     - 52.8 %
     - 0.43, 0.60, 0.64
     - 0.75
     - -1,420 ps / -429 ns
   * - Detailed placement, after the clock tree
     - 58,129
     - 8,467 um2
     - 54.4 %
     - 0.45, 0.64, 0.72
     - 0.91
     - -1,417 ps / -393 ns

Cells leave out the 4,982 taps and the macros. Utilization counts cells,
taps and macros over the core. The placer ended at a density overflow of
0.099 in both passes. The routability check at the end of global placement
read::

  The design will route. The tightest area, (136.8, 0.0) (139.1, 2.3) um,
  asks for 118% of what detailed routing fills with ease; 1% of the die
  asks for over 100%

A global route of the detail-placed design ended with no overflow and used
20% of the tracks (M4 27%, M6 29%, M7 12%). Its tightest place is at the
pins of ``g_macro[4]`` in the last FIFO channel (120%), and 1.2% of the die
is above 100%.

Detailed placement passed ``check_placement``, the rows between the two
macro groups included. The shifter's western half stays below 0.72 in
every bin, so it keeps its wiring room. The densest bins are in the table
pin channels, 0.91 in the context pair's channel and 0.84 in the last
statistics pair's, where the staging flops sit as planned but little room
is left for hold buffers.

Setup misses by about 1.4 ns at every stage, and synthesis already
reported a miss of 2,092 ps for this netlist, with its worst path inside
``u_rx_pipeline.u_context``. The miss comes from the netlist and not from
placement.

A check that failed
-------------------

The first run of ``scripts/check_floorplan.py`` on the detail-placed DEF
failed with::

  984 SE pins are not on scan_en, such as ['u_egress.closing$_SDFFE_PP1P_']

The repair after the clock tree had put a CKINVDCx20 into the ``scan_en``
tree, and the check only walked through cells named BUF, INV and HB. It now
walks through CKINV cells too and counts the inverters on the way, so an SE
pin that sees ``scan_en`` inverted also fails. The synchronizer search in
the stitching step had the same gap and was mended alike. Both DEFs pass
now.

Not done yet
------------

Setup timing of the netlist, above. Hold is not repaired at these stages,
and the hold buffers at the macro inputs and the ingress ports still have
to fit in the channels and the west band. The context channel is the first
place to watch. The static drop of the grid has
only the estimate in the floorplan record.
