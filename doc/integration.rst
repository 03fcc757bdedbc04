Integration
===========

``ilkn_rx`` is the receive protocol layer of one 16-lane Interlaken port in
ASAP7, and it goes into the chip as a flat hard block. The line card has four
ports, so the chip holds four instances, each with its own PCS on its west
side and its own packet buffer on its east side. This document gives what the
chip level needs in order to place, feed, connect and time the block. The
ports and registers are defined in *Interface* (``doc/interface.rst``), which
is binding, and the reasons behind the floorplan, clocks and resets are in
*Specification* (``doc/specification.rst``), sections "Floorplan", "Clocks
and modes" and "Resets".

The outline, the supply pins, the reserved channels and every pin position
below are read from the global-placement DEF ``build/layout/4_global_place.def``
(SHA-256 ``cdb1427dd27f0ee0...``), which ``make global-place`` writes for the
netlist that synthesis builds from the frozen RTL of commit ``aab438b`` at
``FIFO_DEPTH`` 64 (45,017 cells before placement, macros included). Pins, supply pins and the
channel are fixed by the floorplan and power-grid stages and do not move in
the later stages, so the routed views carry the same positions for the same
netlist. The figures are for the block in R0.

Outline
-------

The floorplan solves the core from the netlist, so that cells, taps and
macros fill 48% of it with a width of 1.5 times the height, and rounds both
sides to 2.16 um. The outline therefore follows the netlist until the
netlist is frozen. The first netlist had a die of 194.40 x 129.60 um
(*Floorplan and power grid*, ``runs/floorplan.rst``, section "Outline"), and
the frozen one has the die below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 190.08 x 129.60 um, origin at the lower left corner
   * - Core
     - 185.76 x 125.28 um, from (2.16, 2.16) to (187.92, 127.44) um
   * - Core margin
     - 2.16 um on every side
   * - Utilization at the floorplan
     - 47.9% (cells, 4,875 taps and 17 macros over the core, as the
       floorplan stage of the same run reports it)
   * - Routing layers of the block
     - M1 to M7
   * - Supply pins
     - VDD and VSS, M7 straps over the core

The west half holds the decoder, the CRC engine and the packer and has no
macro. The nine FIFO register files stand against the south edge of the east
half and the eight context and statistics register files against its north
edge. The clock pins and the three clock muxes sit on the south edge just
west of the middle.

Supply pins
-----------

The block's supply pins are its M7 straps, and it has no other. They are
0.544 um wide, run north to south from y = 2.151 to 127.449 um, and stand on
both sides of the reserved channels, never inside them. West of the channels
the two nets alternate 5.4 um apart, so each net has a pitch of 10.8 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps west of the channels, x of the centre (um)
     - Straps east of the channels, x of the centre (um)
   * - VDD
     - M7
     - 10 straps, 8.560 to 105.760 at a pitch of 10.8
     - 181.360 and 185.408
   * - VSS
     - M7
     - 11 straps, 3.160 to 111.160 at a pitch of 10.8
     - 180.008 and 186.760

Below the pins the grid has M1 rails with M2 followers, M5 straps 0.216 um
wide and M6 straps 0.544 um wide, both at a pitch of 5.4 um over the whole
core and the macros, and the M5 straps pick up the macros' M4 supply bars.
The cells and macros under the channels have no M7 strap above them and are
fed sideways on M6 from up to 32 um away, which is why the M6 straps are wider
than in the kit's usual grid (*Floorplan and power grid*, section "Power grid").

Reserved M7 channels
--------------------

The top level's buses between the SerDes and the packet buffer cross the
block in vertical M7 channels, which form one band over the east half. The
band runs the full height of
the die, from x = 115.648 to 179.008 um, which is 63.36 um and 990 of the
2,970 vertical M7 tracks over the die, one third of them. In the block's
database the band is an M7 obstruction, so neither the block's router nor
its power grid puts metal there. The band starts at 0.6111 of the core width
and holds one third of the M7 tracks of the die, so on another outline it
moves with the core (``flow/floorplan.cfg``, ``m7_reserved_start`` and
``m7_reserved_share``). The abstract is written with the obstruction taken
out, so the top's tools see the band as free M7 and see the block's straps
and wires on both sides of it. ``make m7-reservation`` counts the free M7
tracks on the routed DEF and fails below one third.

What the top level provides
---------------------------

* The top feeds VDD and VSS to every M7 strap of each instance, with V7 vias
  from its M8 straps at every crossing over the block. The block has no
  supply pin on any other layer, and the cells under the channels depend on
  the straps on both sides of them.
* The top keeps M1 to M7 over the outline for the block. Its own wiring may
  use M7 only inside the reserved band, with no via down to M6, and M8 and
  above everywhere. The abstract blocks the block's own shapes rather than
  whole layers, so the top sets routing blockages on M1 to M6 over the whole
  outline and on M7 outside the band.
* The static IR-drop limit of 3% per rail (21 mV) covers the whole path from
  the chip's supply to every cell of the block, and the two levels share it.
  The block's part is measured from its M7 pins with the pins held at the
  supply. The estimate in *Floorplan and power grid*, section "Power grid",
  puts it at 17.8 mV on VDD and 15.5 mV on VSS, which leaves the top 3.2 mV
  on VDD and 5.5 mV on VSS at the M7 pins of each instance. The split is
  taken again once sign-off gives the block's own figure.
* The top brings the drivers and loads of the ports. The block's constraints
  assume a ``BUFx2_ASAP7_75t_R`` on every input and 4 fF on every output,
  and its Liberty views leave the driving cell out.
* The top holds ``test_mode`` and ``scan_en`` at 0 in functional use and
  meets the timing budgets of the next sections.

Pins
----

Pins stand one to a track at an even spread along their edge, in bus order.
The west and east edges alternate M4 and M6 pin by pin, and the north and
south edges use M5. M4 pins are 84 x 24 nm, M6 pins 70 x 32 nm and M5 pins
24 x 84 nm, each touching the die edge. The tables are the output of

.. code-block:: text

   python3 scripts/pin_order.py --def build/layout/4_global_place.def

on the DEF named above. Each row is a run of pins in order along the edge. A
range ``name[a:b]`` lists the bits in the order in which they stand, bit
``a`` first, and the positions are the centres of the first and the last pin
of the run. A layer entry ``M4/M6`` means that the two layers alternate,
starting with the first one named. ``--bits`` prints one line a pin.

West edge, PCS side (x = 0, 522 pins, positions are y from south to north).
The pitch is about 0.24 um, and each word's control bit stands just south of
its 64 data bits.

==================== ===== ========= ========= ======
Pins, in order       Count From (um) To (um)   Layers
==================== ===== ========= ========= ======
``rx_valid``             1     2.796     2.796 M4
``rx_ctrl[0]``           1     3.024     3.024 M6
``rx_data[0:63]``       64     3.276    18.256 M4/M6
``rx_ctrl[1]``           1    18.492    18.492 M4
``rx_data[64:127]``     64    18.704    33.708 M6/M4
``rx_ctrl[2]``           1    34.000    34.000 M6
``rx_data[128:191]``    64    34.188    49.232 M4/M6
``rx_ctrl[3]``           1    49.452    49.452 M4
``rx_data[192:255]``    64    49.680    64.668 M6/M4
``rst_rx_n``             1    64.912    64.912 M6
``rx_ctrl[4]``           1    65.148    65.148 M4
``rx_data[256:319]``    64    65.424    80.412 M6/M4
``rx_ctrl[5]``           1    80.656    80.656 M6
``rx_data[320:383]``    64    80.892    95.888 M4/M6
``rx_ctrl[6]``           1    96.108    96.108 M4
``rx_data[384:447]``    64    96.336   111.324 M6/M4
``rx_ctrl[7]``           1   111.568   111.568 M6
``rx_data[448:511]``    64   111.804   126.800 M4/M6
==================== ===== ========= ========= ======

East edge, packet-buffer side (x = 190.08 um, 579 pins, positions are y from
south to north). The pins fill the edge from the south up to the row of
context and statistics macros, segment by segment, at a pitch of about
0.16 um. North of y = 93 um, beside that row, the east edge carries no pin.

======================== ===== ========= ========= ======
Pins, in order           Count From (um) To (um)   Layers
======================== ===== ========= ========= ======
``eg_data[0:127]``         128     2.748    22.544 M4/M6
``eg_seg_valid[0]``          1    22.668    22.668 M4
``eg_seg_sop[0]``            1    22.800    22.800 M6
``eg_seg_eop[0]``            1    23.004    23.004 M4
``eg_seg_err[0]``            1    23.120    23.120 M6
``eg_seg_empty[0:3]``        4    23.292    23.760 M4/M6
``eg_seg_chan[0:7]``         8    23.916    25.040 M4/M6
``eg_data[128:255]``       128    25.164    44.944 M4/M6
``eg_seg_valid[1]``          1    45.084    45.084 M4
``eg_seg_sop[1]``            1    45.264    45.264 M6
``eg_seg_eop[1]``            1    45.420    45.420 M4
``eg_seg_err[1]``            1    45.584    45.584 M6
``eg_seg_empty[4:7]``        4    45.708    46.224 M4/M6
``eg_seg_chan[8:15]``        8    46.332    47.440 M4/M6
``eg_valid``                 1    47.580    47.580 M4
``eg_credit``                1    47.760    47.760 M6
``rst_core_n``               1    47.916    47.916 M4
``eg_data[256:383]``       128    48.080    67.836 M6/M4
``eg_seg_valid[2]``          1    67.984    67.984 M6
``eg_seg_sop[2]``            1    68.172    68.172 M4
``eg_seg_eop[2]``            1    68.304    68.304 M6
``eg_seg_err[2]``            1    68.460    68.460 M4
``eg_seg_empty[8:11]``       4    68.624    69.084 M6/M4
``eg_seg_chan[16:23]``       8    69.264    70.332 M6/M4
``eg_data[384:511]``       128    70.480    90.252 M6/M4
``eg_seg_valid[3]``          1    90.448    90.448 M6
``eg_seg_sop[3]``            1    90.588    90.588 M4
``eg_seg_eop[3]``            1    90.768    90.768 M6
``eg_seg_err[3]``            1    90.876    90.876 M4
``eg_seg_empty[12:15]``      4    91.024    91.500 M6/M4
``eg_seg_chan[24:31]``       8    91.664    92.748 M6/M4
======================== ===== ========= ========= ======

North edge, APB, flow control and test (y = 129.60 um, 117 pins, positions
are x from west to east). The APB pins and ``fc_high_water`` stand at a
pitch of about 0.24 um just west of the middle, and the test pins are spread
over the rest of the western half.

==================================================== ===== ========= ========= ======
Pins, in order                                       Count From (um) To (um)   Layers
==================================================== ===== ========= ========= ======
``test_mode``                                            1     5.148     5.148 M5
``scan_en``                                              1     7.164     7.164 M5
``scan_in[0:15]`` and ``scan_out[0:15]`` interleaved    32     9.180    71.292 M5
``apb_psel``                                             1    74.412    74.412 M5
``apb_penable``                                          1    74.652    74.652 M5
``apb_pwrite``                                           1    74.892    74.892 M5
``apb_paddr[0:11]``                                     12    75.132    77.724 M5
``apb_pwdata[0:31]``                                    32    77.964    85.356 M5
``apb_prdata[0:31]``                                    32    85.596    92.988 M5
``apb_pready``                                           1    93.228    93.228 M5
``apb_pslverr``                                          1    93.468    93.468 M5
``rst_apb_n``                                            1    93.660    93.660 M5
``fc_high_water``                                        1    93.900    93.900 M5
==================================================== ===== ========= ========= ======

South edge, clocks (y = 0, 4 pins, positions are x from west to east). The
clock pins stand 0.96 um apart, and the three clock muxes are fixed in the
rows just above them.

============== ===== ========= ========= ======
Pins, in order Count From (um) To (um)   Layers
============== ===== ========= ========= ======
``clk_rx``         1    91.692    91.692 M5
``clk_core``       1    92.652    92.652 M5
``pclk``           1    93.612    93.612 M5
``scan_clk``       1    94.572    94.572 M5
============== ===== ========= ========= ======

An instance mirrored north to south (MX) keeps the PCS on the west and the
packet buffer on the east, with the APB and test pins on the south edge and
the clock pins on the north edge. An instance mirrored east to west would
turn the PCS side to the east and put the channels over the west half of its
footprint.

Clocks
------

Each data port is timed by one clock, and no port crosses between clocks. The
three functional clocks have no phase relation to each other, at the top as
inside the block. Every crossing between them lies inside the block and goes
through a two-flop synchronizer, a Gray pointer or a held word behind a
handshake, each bounded in the block's constraints to one period of its
destination clock (at most 1,000 ps) with hold cut, so the top needs no
relation between them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty, setup / hold
     - Times
   * - ``clk_rx``
     - PCS
     - 941.2 ps (1.0625 GHz)
     - 30 / 10 ps
     - ``rx_valid``, ``rx_data``, ``rx_ctrl``, ``fc_high_water``
   * - ``clk_core``
     - packet buffer
     - 1,000 ps (1.0 GHz)
     - 30 / 10 ps
     - ``eg_*``, ``eg_credit``
   * - ``pclk``
     - APB
     - 4,000 ps (250 MHz)
     - 100 / 10 ps
     - ``apb_*``
   * - ``scan_clk``
     - tester
     - 10,000 ps (100 MHz)
     - 250 / 10 ps
     - every data port in the shift and capture modes

The block's trees must reach an insertion of 350 ps or less and a skew of
80 ps or less on ``clk_rx``, ``clk_core`` and ``scan_clk``. The clock-tree
trial on an earlier netlist reached 296.8, 260.3 and 279.7 ps of insertion at
SS (*Clock-tree trial after global placement*, ``runs/cts_trial.rst``,
section "Clock trees"). The Liberty views carry the insertion of the routed
block, and the top balances its launching and capturing flops against it.

Port budgets
~~~~~~~~~~~~

The budgets of the functional mode count from the clock edge as it reaches
the block's registers, taken at the mean arrival of the tree, so the block's
insertion delay lies outside them. An input delay is the time that the top
may take after that edge before the signal settles at the pin, and an
output delay is the time that the top needs before the next edge. Every
minimum is 0, so the top holds each input until the clock edge at the
block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Top's share, max / min (ps)
     - Block's share (ps)
   * - ``rx_valid``, ``rx_data[511:0]``, ``rx_ctrl[7:0]``
     - ``clk_rx``
     - in
     - 375 / 0
     - 566.2
   * - ``fc_high_water``
     - ``clk_rx``
     - out
     - 470 / 0
     - 471.2
   * - ``eg_valid``, ``eg_data[511:0]``, ``eg_seg_*``
     - ``clk_core``
     - out
     - 450 / 0
     - 550
   * - ``eg_credit``
     - ``clk_core``
     - in
     - 450 / 0
     - 550
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``pclk``
     - in
     - 2,000 / 0
     - 2,000
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - out
     - 2,000 / 0
     - 2,000
   * - every data port, the resets included
     - ``scan_clk``
     - in and out, shift and capture modes
     - 2,500 / 0
     - 7,500

``fc_high_water`` is a register on ``clk_rx``. It goes to the port's
transmit side, which takes it on ``clk_rx`` or through a synchronizer of its
own. In functional use ``scan_in`` is don't care and ``scan_out`` toggles
with the last flop of each chain, since the chains are stitched into the
netlist, so the top leaves ``scan_out`` unobserved outside the test modes.

Resets
~~~~~~

``rst_rx_n``, ``rst_core_n`` and ``rst_apb_n`` are active low, one to each
domain. Each goes through a reset synchronizer in its own domain, so the
top may assert and release it at any time with no timing relation to the
clock. The domain's clock must run while the reset is low, and the logic
enters reset at the second rising edge of that clock after the fall. Each
must be held low for at least 40 ns, and the domain is ready 16 cycles of its clock after the rising
edge (*Interface*, section "Resets"). Ingress groups are taken from the 17th
``clk_rx`` cycle after the later of ``rst_rx_n`` and ``rst_core_n`` rises,
and the first APB access can start in the 3rd ``pclk`` cycle after
``rst_apb_n`` rises. The packet buffer shares ``rst_core_n`` with the block
(*Specification*, section "Resets"). Inside the block the wire from each
reset pin to its synchronizer is bounded to 941.2 ps for ``rst_rx_n`` and
to 1,000 ps for the other two.

Test mode and the scan_clk muxes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` is a static strap. At 1 it switches a ``clock_mux`` in front of
each of the three trees (``u_clk_rx_mux``, ``u_clk_core_mux`` and
``u_pclk_mux``, beside the clock pins) to ``scan_clk``, and the reset
synchronizers pass the reset pins straight through, so the three domains
become one clock and the resets are timed against ``scan_clk``. The muxes
are plain NAND gates with no glitch protection, so the top changes
``test_mode`` only while the clocks at the muxes are stopped, and resets all
three domains before functional use. Delay on the ``scan_clk`` branches
ahead of the muxes balances the three trees against each other in the test
modes and leaves the functional insertion as it is.

The block has 16 scan chains of SDFH flops, each within one clock domain, and
the chains invert, because SDFH has only an inverted output. The order of
every chain is written to ``build/layout/scan_chains.txt`` at global
placement. On the first netlist 13 chains served ``clk_rx``, 2 ``clk_core``
and 1 ``pclk`` (*Scan and placement*, ``runs/placement.rst``, section
"Global placement and stitching").

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Block constraints
     - Hand-off constraints
   * - func
     - 0
     - 0
     - ``clk_rx``, ``clk_core``, ``pclk``
     - ``constraints/func.sdc``
     - ``build/views/ilkn_rx_func.sdc``
   * - shift
     - 1
     - 1
     - ``scan_clk``
     - ``constraints/shift.sdc``
     - ``build/views/ilkn_rx_shift.sdc``
   * - capture
     - 1
     - timed input on ``scan_clk``, 2,500 ps
     - ``scan_clk``
     - ``constraints/capture.sdc``
     - ``build/views/ilkn_rx_capture.sdc``

``constraints/common.sdc`` holds what every mode shares, which is the 5%
on-chip variation, a 10% derate each way on the register files' own arcs,
the driving cell and the output load. ``constraints/test.sdc`` holds the
``scan_clk`` definition and port budgets that shift and capture share. The
block's constraint files take their port budgets from the clock trees of the
layout in hand, so the hand-off files are written by the timer on the routed
block, with those budgets resolved, and are the ones to use at the top.

Hand-off views
--------------

The views come from the routed block (``build/layout/8_route.odb`` and
``build/layout/final.def``). ``make handoff`` builds the GDS and every view
and reports the hold-buffer area. ``make views`` builds the three
Liberty corners, each in a session of its own, and the typical session also
writes the abstract, the netlist and the constraints of each mode. A single
corner is built with its file as the target, such as
``make build/views/ilkn_rx_ss.lib``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Make target
     - Content
   * - GDS
     - ``build/layout/final.gds``
     - ``make gds``
     - The routed layout merged with the cell GDS. The register files are
       empty cells, since the kit ships no layout for them.
   * - Abstract (LEF)
     - ``build/views/ilkn_rx.lef``
     - ``make views``
     - Outline, pins, supply straps and the block's metal, written without
       the M7 obstruction so that the band reads as free.
   * - Liberty, SS
     - ``build/views/ilkn_rx_ss.lib``
     - ``make views``
     - Timing model of the functional mode at SS, library ``ilkn_rx_ss``.
   * - Liberty, TT
     - ``build/views/ilkn_rx_tt.lib``
     - ``make views``
     - Timing model of the functional mode at TT, library ``ilkn_rx_tt``.
   * - Liberty, FF
     - ``build/views/ilkn_rx_ff.lib``
     - ``make views``
     - Timing model of the functional mode at FF, library ``ilkn_rx_ff``.
   * - Netlist
     - ``build/views/ilkn_rx.v``
     - ``make views``
     - Verilog of the routed block, with the scan chains stitched.
   * - SPEF
     - ``build/views/ilkn_rx_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``make views``
     - Parasitics of the routed block, one file per corner. The kit has one
       set of extraction rules, so the three files hold the same wires.
   * - SDC
     - ``build/views/ilkn_rx_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - ``make views``
     - Constraints of each mode as the timer reads them on the routed
       block.

Each Liberty corner is written in a session that reads only that corner's
cell libraries. With several corners loaded, a timing model once took the
slow corner's clock-to-output into the fast view, which hides hold misses at
the top. The Liberty views model the functional mode only, and the test modes
are timed at the top from the netlist, the SPEF and the SDC of the mode.

Estimates
---------

The register files ``fakeregfile_64x64`` and ``fakeregfile_128x64`` come
with a typical Liberty only, and every session reads it, the SS and FF
sessions included (*Specification*, section "Memories"). Every figure that
rests on it is an estimate.

* The SS and FF Liberty views hold typical arcs wherever a path passes a
  register file, with the 10% derate of the constraints in place of a real
  corner.
* Internal setup and hold slack on paths into and out of the register
  files, the hold repair at their inputs and the early clocking of their
  clock pins rest on the typical view.
* Power and IR drop count each register file at 1.5 mW. The static drop of
  17.8 mV on VDD and 15.5 mV on VSS was estimated on the detail-placed
  design of the first netlist and outline, at the typical corner with an activity of
  0.2 on every net, and leaves out the clock muxes and clock gates, which
  drive whole clock nets before the tree is built (*Floorplan and power
  grid*, section "Power grid").

The clock-tree figures above rest on placement estimates of the wires and not
on extraction. The block is not signed off (*ilkn_rx*, ``README.rst``,
section "Status"), and the drop that counts for the split between the levels
is the one that sign-off measures on the routed design with the workload's
activity.
