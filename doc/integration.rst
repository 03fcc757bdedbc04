Integration
===========

``ilkn_rx`` is the receive protocol layer of one 16-lane Interlaken port in
ASAP7, and it goes into the chip as a flat hard block. The line card has four
ports, so the chip holds four instances, each with its own PCS on its west
side and its own packet buffer on its east side. This note gives what the
chip team needs to place, feed, connect and time the block. The ports and
registers are defined in the interface specification, which is binding, and
the reasons behind the floorplan, clocks and resets are in the
specification, sections "Floorplan", "Outline", "Clocks and modes" and
"Resets".

A chip takes release 1.4 (section "Releases"). It is a new layout of the
repaired RTL from the same floorplan and grid scripts, so its outline, pins,
pin order, supply pins and M7 band are those of releases 1.0, 1.1 and 1.3,
and a top that has placed any of them keeps its floorplan and swaps the
views. Pin positions, the outline and the grid below are fixed at the
floorplan and power-grid stages and are the same for every release. The
other figures come from release 1.4's routed block (record "Release 1.4"),
in the R0 orientation, with the origin at the lower left corner of the die.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 192.375 x 128.25 um (24,672 um2), 1.5:1
   * - Core
     - (2.7, 2.16) to (189.648, 126.63) um, 186.948 x 124.47 um
   * - Routing layers of the block
     - M1 to M7
   * - Supply pins
     - VDD and VSS, M7 straps
   * - Reserved band for the top
     - M7, x = 116.928 to 181.056 um, full height

The west half holds the decoder, the CRC engine and the packer and has no
macro. The nine FIFO register files stand against the south edge of the
east half and the eight context and statistics register files against its
north edge. The clock pins and the three clock muxes sit on the south edge
just west of the middle.

Place each instance so that its pins land on the top's routing tracks. With
the kit's standard track offsets, an R0 instance needs the lower left corner
of its die on a multiple of 1.728 um in x and of 2.16 um in y, the common
multiples of the sites (0.054 um), the rows (0.27 um) and the pitches of
the M4, M5 and M7 tracks.

The four instances are placed in R0 or mirrored north to south (MX), so
that every PCS stays on the west and every packet buffer on the east. An MX
instance has its APB, flow-control and test pins on the south edge and its
clock pins on the north edge, and its M7 band keeps its x range. Its lower
left corner goes on the same x grid and at y = 0.27 + 2.16 k um, which puts
the mirrored M4 pins back on the M4 tracks and the die's 475 rows on the
top's rows. The west and east pins are all on M4 for this reason. No mirror
line maps the M4 and the M6 track sets onto themselves at once, so with M6
pins an MX instance always has one of the two layers off track. An earlier
layout that alternated M4 and M6 had 550 M6 pins off the tracks in MX, and
the router found no access to 424 of them.

``make handoff`` places the abstract in a trivial top, in R0 at (17.28,
17.28) um and in MX at (17.28, 17.55) um, checks that every pin stands on
a track of the top and routes every pin to the top's edge. Both
placements pass with the router (``ROUTER`` in ``tools/tools.mk``).
OpenROAD's router routes the R0 placement clean but leaves 68 end-of-line violations in MX, two at each of
the 34 test pins, against the obstructions that the abstract writes for
the pins' own wires. A top routed by OpenROAD with an MX instance must
check those pins. An instance mirrored east to west would turn the PCS side
to the east and is not supported.

Pins
----

Pins stand one to a track at an even spread along their edge, in bus order.
The west and east edges use M4 and the north and south edges M5. M4 pins
are 84 x 24 nm and M5 pins 24 x 84 nm, each touching the die edge. Within
0.1 um of the edge the block routes no wire on the two layers beside the
edge's pin layer (M4 and M6 on the north and south edges, M3 and M5 on the
west and east), so the top's wires can reach the pins from outside. ``make handoff`` writes the order
that each neighbour must follow, one line a pin with its position and
layer, from the routed DEF:

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Edge
     - File
   * - PCS
     - west
     - ``build/views/ilkn_rx_pins_west.txt``
   * - packet buffer
     - east
     - ``build/views/ilkn_rx_pins_east.txt``

The tables below summarize them. A range ``name[a:b]`` lists the bits in the
order in which they stand, bit ``a`` first, and the positions are the
centres of the first and the last pin of the run.

West edge, PCS side (x = 0, 522 pins, positions are y from south to north).
The pitch is about 0.23 um, and each word's control bit stands just south
of its 64 data bits.

==================== ===== ========= ========= ======
Pins, in order       Count From (um) To (um)   Layers
==================== ===== ========= ========= ======
``rx_valid``             1     2.796     2.796 M4
``rx_ctrl[0]``           1     3.036     3.036 M4
``rx_data[0:63]``       64     3.228    18.156 M4
``rx_ctrl[1]``           1    18.396    18.396 M4
``rx_data[64:127]``     64    18.636    33.516 M4
``rx_ctrl[2]``           1    33.756    33.756 M4
``rx_data[128:191]``    64    33.996    48.924 M4
``rx_ctrl[3]``           1    49.116    49.116 M4
``rx_data[192:255]``    64    49.356    64.284 M4
``rst_rx_n``             1    64.524    64.524 M4
``rx_ctrl[4]``           1    64.764    64.764 M4
``rx_data[256:319]``    64    65.004    79.884 M4
``rx_ctrl[5]``           1    80.124    80.124 M4
``rx_data[320:383]``    64    80.364    95.244 M4
``rx_ctrl[6]``           1    95.484    95.484 M4
``rx_data[384:447]``    64    95.724   110.652 M4
``rx_ctrl[7]``           1   110.892   110.892 M4
``rx_data[448:511]``    64   111.132   126.012 M4
==================== ===== ========= ========= ======

East edge, packet-buffer side (x = 192.375 um, 579 pins, positions are y
from south to north). The pins fill the edge from the south up to the row of
context and statistics macros, segment by segment, at a pitch of about
0.15 um. North of y = 92 um, beside that row, the east edge carries no pin.

======================== ===== ========= ========= ======
Pins, in order           Count From (um) To (um)   Layers
======================== ===== ========= ========= ======
``eg_data[0:127]``         128     2.748    22.284 M4
``eg_seg_valid[0]``          1    22.476    22.476 M4
``eg_seg_sop[0]``            1    22.620    22.620 M4
``eg_seg_eop[0]``            1    22.764    22.764 M4
``eg_seg_err[0]``            1    22.908    22.908 M4
``eg_seg_empty[0:3]``        4    23.100    23.532 M4
``eg_seg_chan[0:7]``         8    23.676    24.780 M4
``eg_data[128:255]``       128    24.924    44.508 M4
``eg_seg_valid[1]``          1    44.652    44.652 M4
``eg_seg_sop[1]``            1    44.796    44.796 M4
``eg_seg_eop[1]``            1    44.940    44.940 M4
``eg_seg_err[1]``            1    45.132    45.132 M4
``eg_seg_empty[4:7]``        4    45.276    45.708 M4
``eg_seg_chan[8:15]``        8    45.900    46.956 M4
``eg_valid``                 1    47.100    47.100 M4
``eg_credit``                1    47.292    47.292 M4
``rst_core_n``               1    47.436    47.436 M4
``eg_data[256:383]``       128    47.580    67.164 M4
``eg_seg_valid[2]``          1    67.308    67.308 M4
``eg_seg_sop[2]``            1    67.452    67.452 M4
``eg_seg_eop[2]``            1    67.596    67.596 M4
``eg_seg_err[2]``            1    67.788    67.788 M4
``eg_seg_empty[8:11]``       4    67.932    68.364 M4
``eg_seg_chan[16:23]``       8    68.556    69.612 M4
``eg_data[384:511]``       128    69.756    89.340 M4
``eg_seg_valid[3]``          1    89.484    89.484 M4
``eg_seg_sop[3]``            1    89.628    89.628 M4
``eg_seg_eop[3]``            1    89.820    89.820 M4
``eg_seg_err[3]``            1    89.964    89.964 M4
``eg_seg_empty[12:15]``      4    90.108    90.588 M4
``eg_seg_chan[24:31]``       8    90.732    91.788 M4
======================== ===== ========= ========= ======

North edge, APB, flow control and test (y = 128.25 um, 117 pins, positions
are x from west to east). The APB pins and ``fc_high_water`` stand at a
pitch of about 0.24 um just west of the middle, and the test pins are spread
over the rest of the western half.

==================================================== ===== ========= ========= ======
Pins, in order                                       Count From (um) To (um)   Layers
==================================================== ===== ========= ========= ======
``test_mode``                                            1     5.724     5.724 M5
``scan_en``                                              1     7.740     7.740 M5
``scan_in[0:15]`` and ``scan_out[0:15]`` interleaved    32     9.756    72.396 M5
``apb_psel``                                             1    75.564    75.564 M5
``apb_penable``                                          1    75.804    75.804 M5
``apb_pwrite``                                           1    75.996    75.996 M5
``apb_paddr[0:11]``                                     12    76.236    78.876 M5
``apb_pwdata[0:31]``                                    32    79.116    86.508 M5
``apb_prdata[0:31]``                                    32    86.748    94.092 M5
``apb_pready``                                           1    94.332    94.332 M5
``apb_pslverr``                                          1    94.572    94.572 M5
``rst_apb_n``                                            1    94.812    94.812 M5
``fc_high_water``                                        1    95.052    95.052 M5
==================================================== ===== ========= ========= ======

South edge, clocks (y = 0, 4 pins, positions are x from west to east). The
clock pins stand 0.96 um apart, and the three clock muxes are fixed in the
rows just above them.

============== ===== ========= ========= ======
Pins, in order Count From (um) To (um)   Layers
============== ===== ========= ========= ======
``clk_rx``         1    92.844    92.844 M5
``clk_core``       1    93.804    93.804 M5
``pclk``           1    94.764    94.764 M5
``scan_clk``       1    95.724    95.724 M5
============== ===== ========= ========= ======

Supply pins and grid
--------------------

The block's supply pins are its M7 straps, and it has no other. They are
0.544 um wide, run north to south from y = 2.151 to 126.639 um, and stand on
both sides of the reserved band, never inside it. West of the band the two
nets alternate 5.4 um apart, so each net has a pitch of 10.8 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps west of the band, x of the centre (um)
     - Straps east of the band, x of the centre (um)
   * - VDD
     - M7
     - 10 straps, 9.1 to 106.3 at a pitch of 10.8
     - 181.9
   * - VSS
     - M7
     - 11 straps, 3.7 to 111.7 at a pitch of 10.8
     - 187.3

Below the pins the grid has M1 rails with M2 followers, M5 straps 0.216 um
wide and M6 straps 0.544 um wide, both at a pitch of 5.4 um over the whole
core and the macros, and the M5 straps pick up the macros' M4 supply bars.
The cells and macros under the band have no M7 strap above them and are fed
sideways on M6 from up to 32 um away. The top must connect every M7 strap of
every instance to its own grid, with V7 vias from its M8 straps at every
crossing over the block, because the cells under the band depend on the
straps on both sides of it.

The static IR-drop limit of 3% per rail (21 mV) covers the whole path from
the chip's supply to every cell. Sign-off measured release 1.4's own part
at 2.77% (19.4 mV) from its M7 pins with the pins held at the supply, at
the workload's power, which leaves the top 1.6 mV at the M7 pins of each
instance.

Reserved M7 band
----------------

The top's buses between the SerDes and the packet buffer cross the block in
one vertical M7 band over the east half. It runs the full height of the
die, from x = 116.928 to 181.056 um, which is 64.128 um and 1,002 of the
3,006 vertical M7 tracks over the die, one third of them. In the block's
database the band is an M7 obstruction, so neither the block's router nor
its power grid puts metal there, and ``make m7-reservation`` finds all 1,002
tracks free on the routed DEF. The abstract is written with the
obstruction taken out, so the top's tools see the band as free M7 and the
block's straps and wires on both sides of it.

The top may use M7 only inside the band, with no via down to M6, and M8 and
above everywhere. The abstract blocks the block's own shapes rather than
whole layers, so the top sets routing blockages on M1 to M6 over the whole
outline and on M7 outside the band.

What the top provides
---------------------

* VDD and VSS on every M7 strap of each instance, as above.
* The four clocks, each from its own source, with no phase relation between
  them. Every crossing between the functional clocks lies inside the block.
* The drivers and loads of the ports. The block's constraints assume a
  ``BUFx2_ASAP7_75t_R`` on every input and 4 fF on every output, and its
  Liberty views leave the driving cell out.
* ``test_mode`` and ``scan_en`` held at 0 in functional use, and the rules
  of the test modes below.
* The three resets, in the order and for the length given below.

Clocks
~~~~~~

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

The block's own trees, measured at SS over every sink from the clock pin,
have these insertion delays and skews (limits 350 ps and 80 ps):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion, SS / TT / FF (ps)
     - Mean arrival, SS (ps)
     - Skew, SS (ps)
   * - ``clk_rx``
     - 7,772
     - 303.1 / 230.4 / 192.3
     - 260.9
     - 32.0
   * - ``clk_core``
     - 907
     - 246.3 / 188.8 / 158.5
     - 216.2
     - 17.0
   * - ``pclk``
     - 132
     - 210.3 / 160.1 / 133.3
     - 188.6
     - 6.7
   * - ``scan_clk`` (shift and capture)
     - 8,811
     - 307.5 / 230.1 / 189.3
     - 263.3
     - 32.5

The top's latency budget for each clock is the clock period less the port
budgets below, counted from the clock pin of the block. The top balances
its own launching and capturing flops on each interface against the mean
arrival of the block's tree, which the Liberty views carry in their arcs.

Port budgets
~~~~~~~~~~~~

The budgets of the functional mode count from the clock edge as it reaches
the block's registers, taken at the mean arrival of the tree, so the
block's insertion delay lies outside them. An input delay is the time that
the top may take after that edge before the signal settles at the pin, and
an output delay is the time that the top needs before the next edge. Every
minimum is 0, so the top holds each input until the clock edge at the
block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode and clock
     - Direction
     - Top's share, max / min (ps)
     - Block's share (ps)
   * - ``rx_valid``, ``rx_data[511:0]``, ``rx_ctrl[7:0]``
     - func, ``clk_rx``
     - in
     - 375 / 0
     - 566.2
   * - ``fc_high_water``
     - func, ``clk_rx``
     - out
     - 470 / 0
     - 471.2
   * - ``eg_valid``, ``eg_data[511:0]``, ``eg_seg_*``
     - func, ``clk_core``
     - out
     - 450 / 0
     - 550
   * - ``eg_credit``
     - func, ``clk_core``
     - in
     - 450 / 0
     - 550
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - func, ``pclk``
     - in
     - 2,000 / 0
     - 2,000
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - func, ``pclk``
     - out
     - 2,000 / 0
     - 2,000
   * - every data port, the resets and ``scan_in``/``scan_out`` included
     - shift and capture, ``scan_clk``
     - in and out
     - 2,500 / 0
     - 7,500

``fc_high_water`` is a register on ``clk_rx``. It goes to the port's
transmit side, which takes it on ``clk_rx`` or through a synchronizer of its
own. In functional use ``scan_in`` is don't care and ``scan_out`` toggles
with the last flop of each chain, so the top leaves ``scan_out`` unobserved
outside the test modes.

Resets
~~~~~~

``rst_rx_n``, ``rst_core_n`` and ``rst_apb_n`` are active low, one to each
domain. Each goes through a reset synchronizer in its own domain, so the top
may assert and release it at any time with no timing relation to the clock.
The domain's clock must run while the reset is low, and the logic enters
reset at the second rising edge of that clock after the fall.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - Ready after the rise
   * - ``rst_rx_n``
     - ``clk_rx``
     - 40 ns
     - groups are taken from the 17th ``clk_rx`` cycle after the later of
       ``rst_rx_n`` and ``rst_core_n`` rises
   * - ``rst_core_n``
     - ``clk_core`` (shared with the packet buffer)
     - 40 ns
     - as above, and egress holds 16 credits
   * - ``rst_apb_n``
     - ``pclk``
     - 40 ns
     - the first APB access can start in the 3rd ``pclk`` cycle

At power-up the top asserts all three together and releases them in any
order once every clock runs. Any one may later be asserted on its own.
Inside the block the wire from each reset pin to its synchronizer is
bounded to 941.2 ps for ``rst_rx_n`` and to 1,000 ps for the other two.

Test mode and scan
~~~~~~~~~~~~~~~~~~

``test_mode`` is a static strap. At 1 it switches a ``clock_mux`` in front
of each of the three trees (``u_clk_rx_mux``, ``u_clk_core_mux`` and
``u_pclk_mux``, beside the clock pins) to ``scan_clk``, and the reset
synchronizers pass the reset pins straight through, so the three domains
become one clock and the resets are timed against ``scan_clk``. The muxes
are plain NAND gates with no glitch protection, so the top changes
``test_mode`` only while the clocks at the muxes are stopped, and resets
all three domains before functional use.

The block has 16 scan chains of SDFH flops, each within one clock domain
(13 on ``clk_rx`` of 595 or 596 flops, 2 on ``clk_core`` of 444 and 1 on
``pclk`` of 131), and the chains invert, because SDFH has only an inverted
output.
The order of every chain is in ``build/layout/scan_chains.txt``.

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Hand-off constraints
   * - func
     - 0
     - 0
     - ``clk_rx``, ``clk_core``, ``pclk``
     - ``build/views/ilkn_rx_func.sdc``
   * - shift
     - 1
     - 1
     - ``scan_clk``
     - ``build/views/ilkn_rx_shift.sdc``
   * - capture
     - 1
     - timed input on ``scan_clk``, 2,500 ps
     - ``scan_clk``
     - ``build/views/ilkn_rx_capture.sdc``

The hand-off SDC files are written by the timer on the routed block, with
the port budgets resolved against its trees. They name pins inside the
block (the registers' clock pins as ``-reference_pin``, the exceptions and
the register files' derates), so they serve the flat timing of the top with
the block's netlist and SPEF. With the Liberty model the top needs no SDC
of the block, because the arcs carry the block's internal timing, and the
top's own SDC defines the four clocks at its sources.

Hand-off files
--------------

``make handoff`` builds every file below from the routed block. It reads
every file back as the top would (the Liberty corners with the abstract in a trivial
top, the netlist with the SPEF and the SDC of each mode, the GDS against the
abstract, the netlist against the DEF, the M7 band and supply pins of
the abstract, and the abstract placed in R0 and in MX with its pins routed
to the edge of a trivial top), and prints where each file is.

.. list-table::
   :header-rows: 1

   * - File
     - Path
     - Make target
   * - routed database and DEF
     - ``build/layout/8_route.odb``, ``build/layout/final.def``
     - ``make detail-route``
   * - GDS
     - ``build/layout/final.gds``
     - ``make gds``
   * - abstract (LEF)
     - ``build/views/ilkn_rx.lef``
     - ``make views``
   * - Liberty, SS, TT and FF
     - ``build/views/ilkn_rx_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``make views``
   * - netlist
     - ``build/views/ilkn_rx.v``
     - ``make views``
   * - SPEF, one file a corner
     - ``build/views/ilkn_rx_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``make views``
   * - SDC of the func, shift and capture modes
     - ``build/views/ilkn_rx_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - ``make views``
   * - pin order, west and east
     - ``build/views/ilkn_rx_pins_west.txt``, ``_east.txt``
     - ``make pin-order``
   * - hold-buffer area
     - ``build/views/hold_buffer_area.rpt``
     - ``make hold-buffer-area``

Each Liberty corner is written in a session that reads only that corner's
cell libraries, because with several corners loaded a timing model took the
slow corner's clock-to-output into the fast view. In release 1.4's views
the 1,256 clock-to-output rise tables of the output pins run from 315 to
474 ps at FF, 427 to 633 ps at TT and 632 to 932 ps at SS (largest value of
each table), so each view carries its own corner's delays. The Liberty views model
the functional mode only, and the test modes are timed at the top from the
netlist, the SPEF and the SDC of the mode. The GDS holds the register files
as empty cells, since the kit ships no layout for them. The netlist holds
the fill and tap cells, which a top's timer links as cells without arcs.

Releases
--------

Release 1.0 carries a fault found after its sign-off: the segment packer's
window of three FIFO entries can overflow on link input with protocol
errors, and egress then sends wrong segments and stops draining. Release
1.1, a functional ECO of release 1.0's routed block, mends it: a burst that
needs a terminator ahead of it is refused while more than 12 slots wait to
be written, and a group with a burst control word after its first one
counts 1 in ``PROTOCOL_ERRORS`` and marks every open packet errored.

Releases 1.1 and 1.2 (``ilkn_rx_fifo32``) carry two faults that release 1.3
mends, and a chip must not use them:

* A reset of ``pclk`` alone could make the next access to a ``clk_rx``
  register take the answer of the access that the reset abandoned, or
  carry out an old ``HW_THRESHOLD`` write again. In release 1.3 the first
  access to a ``clk_rx`` register after ``rst_apb_n`` waits for the
  abandoned access's answer instead (interface specification, section
  "Registers").
* Owed terminators could shut admission with the FIFO empty (from 111
  owing channels at depth 32 and 239 at depth 64), and a busy channel could
  hold back the others' terminators. In release 1.3 owed terminators take
  no room in rule 6, and a drain writes them within a bounded time
  (interface specification, section "Packets and channels", rule 6).

That the packer's window cannot overflow, that every admitted burst commits
by edge ``n + 8`` and that the writer never allocates past the read pointer
plus the depth are proved on release 1.3's RTL at both depths (run record
"Window and commit bounds"). Its scan chains hold 8,757 flops in 16
chains. Its views are written from its own layout, so every arc differs a
little from release 1.1's.

Release 1.3 of both blocks carries a fault that release 1.4 mends. On a link
that leaves the write port room, a burst that the FIFO had room for could be
refused for an owed terminator, also while the write backlog held the drain.
In release 1.4 the drain writes in groups that open no packet burst
(interface specification, section "Packets and channels", rule 6), so a link
that leaves such groups loses no burst to it. On a link that keeps the write
port busy the drain waits 128 cycles, and each terminator then costs every
burst opened on another channel from the end of that wait until the drain
writes (three on a full-rate link of 7-word packets).

The same three bounds are proved on release 1.4's RTL at both depths (run
record "Window and commit bounds", section "Release 1.4"). Its scan chains
hold 8,757 flops in 16 chains, as in release 1.3. Its views are written
from its own layout, so every arc differs a little from release 1.3's.

The 32-entry block ilkn_rx_fifo32
---------------------------------

``ilkn_rx_fifo32`` is a second hard block with ``ilkn_rx``'s function and
a commit FIFO of 32 entries (specification, section
"Derivative ilkn_rx_fifo32"). A line card can place it beside ``ilkn_rx``
or in place of one, and one library can hold both, since every view of
the derivative carries the cell name ``ilkn_rx_fifo32``. ``make -f
fifo32/fifo32.mk handoff`` builds its views under ``build/fifo32/``, with
the same names and read-back as the hand-off files above and
``ilkn_rx_fifo32`` in place of ``ilkn_rx``.

What differs for the top:

.. list-table::
   :header-rows: 1

   * - Item
     - ``ilkn_rx``
     - ``ilkn_rx_fifo32``
   * - die
     - 192.375 x 128.25 um (24,672 um2)
     - 185.895 x 123.93 um (23,038 um2)
   * - core
     - (2.7, 2.16) to (189.648, 126.63) um
     - (2.7, 2.16) to (183.168, 122.31) um
   * - reserved M7 band
     - x = 116.928 to 181.056 um, 1,002 tracks
     - x = 112.96 to 174.976 um, 969 tracks
   * - M6 supply straps
     - 0.544 um at a pitch of 5.4 um
     - 0.544 um at a pitch of 2.7 um
   * - west pins (PCS)
     - 522, y = 2.796 to 126.012 um, 0.24 um pitch
     - 522, y = 2.796 to 121.692 um, 0.192 um pitch
   * - east pins (packet buffer)
     - 579, y = 2.748 to 91.788 um
     - 579, y = 2.748 to 87.468 um
   * - FIFO depth, burst absorption at 100% valid
     - 64 entries, about 700 ns
     - 32 entries, about 200 ns
   * - ``fc_high_water`` ahead of the first refusal
     - about 180 ns
     - about 110 ns
   * - ``ID``, ``HW_THRESHOLD`` after reset and range
     - 0x494C_5258, 48, 0 to 64
     - 0x494C_3332, 20, 0 to 32

The flow-control loop behind ``fc_high_water`` must act within about
110 ns, and the flag is expected in 100%-valid windows longer than about
90 ns. Pins keep their edge positions in y only from the south end of each
run, so a top that places the derivative where ``ilkn_rx`` stood routes
both neighbours' buses again and moves its M7 buses to the derivative's
band.

The Liberty arcs that a top times against move little. Taking the first
entry of each rise table (the smallest input slew and load), the egress
clock-to-output arcs of the derivative run from 331.7 to 500.6 ps at SS and
188.5 to 273.5 ps at FF (``ilkn_rx``: 300.1 to 525.5 and 179.8 to 305.4).
The window of the PCS inputs, the largest setup plus the largest hold
constraint of one input port, is at most 120.2 ps at SS (104.8), and the
clock tree paths of the clock pins are 164.1 to 271.8 ps at SS (165.9 to
271.5). These come from the views of both blocks' release 1.4 layouts,
which ``make handoff`` wrote and read back (record "Release 1.4").

What does not differ: every port name and width, the side, layer and order
of every pin, the pin shapes and the clearance beside the west and east
pins, the supply pins on M7 straps, the rule of the M7 band (one third of
the tracks over the die, full height, over the east half), the clocks,
their constraints and port budgets, the resets and their order, and the
test modes. The grid for R0 placement (1.728 um in x, 2.16 um in y) and
for MX placement (y = 0.27 + 2.16 k um) is the same, since both dies are
0.81 um over a multiple of 2.16 um tall. ``make -f fifo32/fifo32.mk
handoff`` places the derivative's abstract in R0 and in MX in a trivial top
and routes every pin to the top's edge.

What was not checked
--------------------

* The register files ``fakeregfile_64x64``, ``fakeregfile_32x46`` (in
  ``ilkn_rx_fifo32``) and ``fakeregfile_128x64`` come
  with a typical Liberty only, which every corner reads, and with no GDS.
  Internal setup and hold slack on paths into and out of them, the hold
  repair at their inputs and the early clocking of their clock pins rest on
  that view and are estimates. No port's worst path passes a register file,
  so the port arcs of the Liberty views do not rest on it.
* Power and IR drop count each register file at 1.5 mW, so the IR-drop
  figure above is an estimate.
* The hand-off SDC files were not read with the Liberty model, since they
  name pins inside the block, and the slack of a top through the Liberty
  model was not judged.
* No top was built beyond the trivial top of ``make handoff``, which
  places one instance in R0 or in MX and routes its pins to the top's
  edge. The top's grid over the block and hold across the boundary in
  flat timing (which may read 4 to 6 ps worse than the block alone) are
  untried.
* The pin-order files were not compared with the neighbours' own pin files.
