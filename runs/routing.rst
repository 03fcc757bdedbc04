Routing, fill and GDS
=====================

This record covers global routing with its timing repair, detailed routing,
fill and the GDS, on the clock tree database of the placement record. The
stages are ``flow/global_route.tcl``, ``flow/detail_route.tcl``,
``flow/finish.tcl`` and ``scripts/merge_gds.py``. Two decisions came out of
the first full netlist: detailed routing runs in OpenROAD, and hold is
repaired at global route with a margin of 12 ps.

Global route
------------

Signals route on M2 to M7 and clocks on M4 to M7. The top's M7 channels
carry an obstruction from the floorplan, so the router keeps out of them
without further settings, and the stage stops if the obstruction is missing.
The routing capacity is cut by 50% on M2, 35% on M3 and 20% above, because
the two lowest layers lose most of their tracks to rails and pin access.

After the first route the timing of all three modes is read on the global
routes, at the slow and the fast corner, with the SDC read again after
``set ::clock_tree_built 1`` so that the port budgets count from the built
trees. ``repair_design``, setup repair and hold repair then run in one
incremental session, and the guides are written for the detailed router.

.. list-table:: First full netlist, global route
   :header-rows: 1

   * - Item
     - Before repair
     - After repair
   * - Cells (without fill and taps)
     - 58,115
     - 59,500
   * - Setup WNS at SS, func
     - -1,430.9 ps
     - -1,426.2 ps
   * - Setup TNS at SS, func
     - -396.3 ns
     - -396.4 ns
   * - Hold WNS, all modes and corners
     - -7.6 ps
     - +5.2 ps
   * - Hold buffers added
     -
     - 1,383
   * - Overflow
     - 23,936 tracks (first pass)
     - none; 167 tracks over the cut capacity on 124 edges, all with free tracks
   * - Global route wire length
     - 601 mm
     -

The setup miss is one path group in the channel context: ``hist_age`` to
``owed`` runs through about 100 cells, mostly AO331 and AO32 (304
endpoints). It is an RTL matter that no repair of the layout can close, and
the repair took the target as out of reach (RSZ-9960) and changed only 31
cells.

Detailed route
--------------

The router of the other stages left 688 markers on the first full netlist,
all at the pin walls of the channel context and statistics macros
(``fakeregfile_128x64``), and 4 between the stacked FIFO macros:

.. code-block:: text

   Violations left: 364 Metal Spacing on M4, 124 Lef58SpacingEndOfLine on M4,
   88 Lef58EolKeepOut on M4, 56 Short on M4, 42 Corner Spacing on M4,
   4 Cut Spacing on V5, 4 Lef58EolKeepOut on M5, 2 Cut Spacing on V4.

The cause is in the macro's LEF. Its M4 supply bars start 48 nm from the pin
edge, while the 64x64 register file keeps 96 nm, and a wide M4 bar needs
72 nm to any other metal. To meet the M4 minimum area the router extends the
metal on a pin inward, into the gap and onto the bar, which gives the spacing
faults and the shorts to VDD and VSS. Router settings did not move them, and
a copy of the LEF with the bars 96 nm from the edge did:

.. list-table:: Router of the other stages on the first full netlist
   :header-rows: 1

   * - Trial
     - Markers
   * - As in the flow
     - 688
   * - Vias kept in the M4 pins
     - 688
   * - Wires allowed off the tracks
     - 627
   * - Nets of the 128x64 macros routed first
     - 661
   * - Global routing capacity on M2 to M5 halved 5 um in front of every pin wall
     - 644
   * - The router's repair of leftover markers after the route
     - 682
   * - LEF copy with the bars 96 nm from the pin edge
     - 4 (between the FIFO rows)

OpenROAD's detailed router reaches these pins with a planar M4 wire that ends
at the pin center, and closed with no marker. The stage therefore runs in
OpenROAD, on the DEF and the guides of the global route stage, and the next
stage reads its DEF back into the database. It also left no marker between
the FIFO rows, whose M4 obstructions stand 32 nm apart.

.. list-table:: First full netlist, detailed route
   :header-rows: 1

   * - Router
     - Markers
     - Run time
   * - Router of the other stages, 4 threads
     - 688
     - 41 s
   * - OpenROAD, 8 threads
     - 0
     - 49 min (3 h 55 min of CPU), 11 GB

OpenROAD's route has 480.3 mm of wire and 805,798 vias (M2 11%, M3 25%,
M4 24%, M5 14%, M6 17%, M7 5%). The rows were then filled with 341,116
plain fillers (no decap, which after routing can break spacing to the wires),
and the supply pins were connected again.

Sign-off of the first full netlist's route, run with ``--only``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, routing, drc, lvs
     - pass; the GDS holds every cell, wire and via of the database
   * - slack, setup
     - -1.420 ns at SS, the context path above
   * - slack, hold
     - -3.2 ps at FF in every mode, 3 scan shift endpoints
       (``window_data[246]`` QN to ``window_data[1142]`` SI)

Hold margin
-----------

Hold was repaired to +5.2 ps on the global routes and came out at -3.2 ps on
the extracted wires, so short flop-to-flop nets read about 8.5 ps better on
global routes than after extraction. The margin was raised from 5 ps to
12 ps. The cost was measured at global route on the same database:

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Hold buffers added
     - All hold buffers over standard-cell area
   * - 5 ps
     - 1,383
     - 4.00 %
   * - 10 ps
     - 1,653
     - 4.30 %
   * - 15 ps
     - 1,989
     - 4.49 %

At 10 ps and more, one endpoint (``owed[57]`` SI) stays at +5.2 ps, since its
flop sits on the failing setup paths, and the repair reports RSZ-0064.

Current netlist
---------------

The two netlists after the channel context fix closed timing. The first of
them was routed with a hold margin of 5 ps and signed off with hold at
+4.7 ps at FF. On that database a margin of 12 ps added 1,559 hold buffers
at global route in place of 1,000 and left setup where it was (+26.5 ps),
so the hold buffers' share rose from 4.68% to 5.27% of the standard-cell
area. The current netlist was then routed with 12 ps:

.. list-table:: Current netlist, hold margin 12 ps
   :header-rows: 1

   * - Item
     - Figure
   * - Cells (without fill and taps)
     - 56,544
   * - Global route overflow
     - none; 32 tracks over the cut capacity on 25 edges, all with free tracks;
       the tightest spot (107.2, 18.2) um at 107% of what detailed routing fills
   * - Setup WNS on global routes, before and after repair
     - +7.1 ps, +14.5 ps
   * - Hold WNS on global routes, before and after repair
     - -15.1 ps, +12.0 ps, with 1,646 hold buffers added
   * - Detailed route (OpenROAD, 8 threads)
     - 0 markers, 18 min 53 s of routing and 23 min for the stage
   * - Wire length and vias
     - 453.1 mm (564.4 mm on the global routes), 755,287
   * - Fillers
     - 334,269
   * - Sign-off setup WNS, SS
     - +8.9 ps (func), +5.67 ns (capture), +6.19 ns (shift)
   * - Sign-off hold WNS, FF
     - +6.0 ps (func), +4.8 ps (shift and capture)
   * - Sign-off routing, placement, drc, lvs
     - pass: no router marker, open or short, and the GDS holds every cell,
       wire and via of the database

Setup read -4.6 ps on the router's own extraction after the detailed route
and +8.9 ps at sign-off. Hold at FF read +5.9 ps on the router's extraction,
so the 12 ps margin kept about 6 ps of the global route figure this time.

Own checks
----------

.. list-table:: Routed designs
   :header-rows: 1

   * - Check
     - First full netlist
     - Current netlist
     - Target
   * - Hold buffer area
     - 3,980 buffers, 343.2 of 8,583.8 um2, 4.00 %
     - 4,803 buffers, 423.0 of 8,232.6 um2, 5.14 %
     - at most 10 %
   * - SLVT share
     - 10,143 of 59,500 cells, 17.05 %
     - 2,702 of 56,544 cells, 4.78 %
     - at most 28 %
   * - Free M7 tracks over the die
     - 1,338 of 3,038, 44.04 %
     - 1,333 of 2,970, 44.88 %
     - at least 1/3

Every M7 track inside the top's channels is free in both. Each check was
also run on copies of the first netlist's routed design made to miss: 6,000
more hold buffers (10.39 %), 12,000 RVT cells swapped for SLVT (37.22 %), and
one M7 supply wire across the channels (11.78 % free). Each of these failed,
as did each check on a missing input.

Not checked
-----------

The GDS merge leaves the two register files as empty cells, since they have
no layout, and sign-off takes them as black boxes by their LEF pins. The GDS
must be streamed again after every route: a sign-off run that read the GDS
of the previous route failed drc and lvs on cells and wires that differed,
and passed both once the GDS was streamed from the current DEF.
