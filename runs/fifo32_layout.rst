Derivative ilkn_rx_fifo32: floorplan and layout
===============================================

The derivative is laid out by the block's own scripts from its settings
(``flow/fifo32.cfg``) and its synthesized netlist at ``FIFO_DEPTH`` 32:
45,362 standard cells (6,657.8 um2), 8,736 registers and 21 macros
(3,575.0 um2 drawn), built by ``make -f fifo32/fifo32.mk`` on commit
ef2cde0. The floorplan stage found the 13 FIFO and 8 table macros by
master in the netlist and placed them from the settings.

Outline
-------

The first trial put the table row one grid line lower (y = 86.40 um) on a
182.655 x 121.77 um die, which the floorplan stage refused at 49.58%
utilization. The next grid line gives the outline of the specification,
section "Outline of the derivative":

.. code-block:: text

   outline: core 180.468 x 120.150 um, die 185.895 x 123.930 um, cells 6657.8 um2, macros 3575.0 um2
   macros: FIFO channels 5.96 um, table channels 5.83 um, east band 5.94 um, tables 0.15 um below the north edge
   M7 reserved from x 112.960 to 174.976 um, 969 tracks
   utilization: 47.82 % (cells 6657.8, taps 4676 at 136.4, macros 3575.0 um2, core 21683.2 um2)

FIFO rows
---------

Thirteen 32x46 macros fill the east half of the core in two rows of seven
and six, which leaves pin channels of 5.96 um (7.0 um in ``ilkn_rx``) and an
east band of 5.94 um. Three rows of five, four and four would keep the
channels at 7.0 um and leave a 24.9 um east band for egress, at the cost of
a FIFO block 51.8 um tall. Both were taken to global route with the same
netlist and scripts, four threads each:

.. list-table::
   :header-rows: 1

   * - Figure
     - Rows 7 and 6
     - Rows 5, 4 and 4
   * - setup WNS at global placement (estimate)
     - +30.7 ps
     - +41.9 ps
   * - setup WNS at global route, ``clk_rx`` at SS
     - +34.4 ps
     - +27.0 ps
   * - hold at global route, every mode and corner
     - +20.0 ps or more
     - +20.0 ps or more
   * - overflow over the router's adjusted capacity
     - 69 tracks on 47 edges
     - 109 tracks on 98 edges
   * - overflow over the physical capacity
     - 0
     - 0
   * - cell area at global route
     - 12,007 um2 with macros
     - 11,980 um2 with macros

The two rows of seven and six give more setup slack after routing and
fewer crowded edges, so they stay. The crowded edges of that layout lie
at the mouths of the FIFO channels: along the top of the FIFO rows (y = 36
to 40 um), in the first channel west of the FIFO, and in the south margin
under the third macro, each one or two tracks over the adjusted capacity
of horizontal layers and none over the physical capacity.

Route
-----

The rows of seven and six went on to detailed routing (OpenROAD's router,
eight threads, beside other runs): 28,583 markers after the first pass and
0 at the end, with 773,715 vias and 469,300 um of wire. The router's own
extraction gave +21.2 ps of setup at SS and +10.5 ps of hold at FF. The
layout took about 100 minutes from synthesis to GDS on a loaded machine.
The picture is ``runs/fifo32/layout_routed.png``.

Sign-off's layout and timing groups (``signoff run
signoff/ilkn_rx_fifo32.toml --only`` with every check but the bench's,
power, IR drop, goals, faults and record; commit 165c5ac, before the
derivative's bench had landed) passed all 20 checks in 69 minutes:

.. code-block:: text

   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  placement    4 of 4 items passed, 87 s
   PASS  crossings    12 of 12 items passed, 246 s
   PASS  grid         7 of 7 items passed, 273 s
   PASS  equiv        6 of 6 items passed, 517 s
   PASS  lvs          7 of 7 items passed, 594 s
   PASS  macros       11 of 11 items passed, 736 s
   PASS  electrical   19 of 19 items passed, 1134 s
   PASS  slack        69 of 69 items passed, 1140 s
   PASS  routing      6 of 6 items passed, 1212 s
   PASS  rtl          7 of 7 items passed, 1464 s
   PASS  drc          3 of 3 items passed, 1771 s
   PASS  clocks       21 of 21 items passed, 4158 s
   SIGNOFF PARTIAL ilkn_rx_fifo32 (not signed off): 20 passed; not applicable: antenna

Worst paths
-----------

From that run's timing reports (``scripts/worst_paths.py``), the worst
path of each check at SS and FF:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ps)
     - Start
     - End
   * - func, SS, setup
     - +30.7
     - ``u_rx_pipeline.u_context.owed[253]``
     - ``u_rx_pipeline.u_context.pick_chan[1]``
   * - func, SS, hold
     - +38.0
     - ``u_rx_pipeline.u_crc.e2_element[96]``
     - ``u_rx_pipeline.u_crc.e3_quad[96]``
   * - func, FF, hold
     - +10.3
     - ``u_rx_pipeline.u_packer.fifo_wr_data[24]``
     - ``u_rx_pipeline.u_packer.window_data[1078]``
   * - shift and capture, FF, hold
     - +4.7
     - ``scan_in[12]``
     - ``u_rx_pipeline.u_context.ctx_valid[97]``
   * - shift, SS, setup
     - +6,166.8
     - ``rst_core_n``
     - ``u_commit_ptr_tx.ptr_words[26]``

The setup path is the owed terminators' pick in the channel context, the
same logic that bounds ``ilkn_rx``. The worst hold path is a scan input
into a context flop in the test modes, 5 ps tighter than in ``ilkn_rx``
release 1.1 (+9.8 ps), and every hold path meets at every corner.

Static IR drop
--------------

The first whole run of the derivative's configuration (``signoff run
signoff/ilkn_rx_fifo32.toml --record``, commit 2c010cb) failed only its IR
check:

.. code-block:: text

   fail drop/VDD: 3.9911 % (at most 3), 27.9 mV at macro_clock_buffer_147885 (145.584, 17.55)
   fail drop/VSS: 3.0889 % (at most 3), 21.6 mV at u_fifo_mem.g_macro[4].u_sram.g_32x46.u_macro (150.082, 9.936)

Both worst points lie in the FIFO rows under the middle of the top's M7
channels. The channels carry no strap, so the nearest VDD straps stand at
x = 106.0 and 181.6 um, 75 um apart, and the FIFO's 19.5 mW is fed
sideways on M6 over up to 37 um. In ``ilkn_rx`` the same channels hold
fewer FIFO macros, at half the current density, and the drop was 2.69%.
The design review had expected this (row R6-6).

To try grids without a new layout, we took the routed database of that run,
removed its supply wires, drew the grid again with ``flow/pdn.tcl`` and a
copy of the settings, and ran sign-off's own IR script of that run (same
power map, layer resistances and M7 sources) on the result. With the
settings unchanged the script gave the sign-off figures exactly:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - as routed: M5 0.216 um at 5.4 um, M6 0.544 um at 5.4 um
     - 3.99%
     - 3.09%
   * - M6 1.088 um at 5.4 um
     - 2.40%
     - 1.84%
   * - M6 1.088 um, M5 at 2.7 um
     - 2.17%
     - 1.54%

The wider M6 straps alone bring both rails under 3% with 0.6% to spare,
and they cost fewer routing tracks than a denser M5 as well, so the
derivative's settings take M6 straps of 1.088 um, and its layout is built
again from the floorplan on. The estimate leaves the placement and
routing of the first layout in place, so the second layout's own figure
comes from sign-off.

Second layout
-------------

With the wider M6 straps the derivative was built again from the
floorplan (settings of commit 689af1c). Global placement came out as
before (+30.7 ps by its estimate), and global routing gave +27.3 ps of
setup with 100 tracks over the router's adjusted capacity on 98 edges and
none over the physical capacity, against 69 on 47 edges with the narrower
straps, since the wider straps take M6 tracks. Detailed routing ended with
no marker. Sign-off's slack, power and IR checks passed: +28.7 ps of setup
at SS, +3.0 ps of hold at FF in every mode, 55.41 mW, and a static drop of
2.51% on VDD and 2.02% on VSS (record "Release 1.2").

Its whole run (``--record``, 25 December, files of commit 5b6a092) then
failed one check, DRC, on the wider straps themselves:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1598 s
           fail rule/M6.W.2: 45 of 'Max. vertical width of M6 : 640nm' at (92.10, 29.67) in ilkn_rx_fifo32, ...

The deck allows M6 at most 0.64 um wide, and neither the router's checks
nor the IR estimate above knew that rule. We had run only the slack, power
and IR checks on the second layout, so the fault came out an hour later
than it would have with ``--only drc`` among them. Every other check of
that run passed (28 in all), and its own checks and hand-off read-back
passed too (record "Own checks and hand-off read-back on ilkn_rx_fifo32",
section "Second layout").

Straps of 0.544 um at half the pitch (2.7 um) carry the same M6 per
micron within the rule. Sign-off's own IR script on the second layout with
its grid redrawn that way gave 2.57% on VDD and 1.87% on VSS, against
2.51% and 2.02% with the wide straps, so the settings of commit 849fbe4
take them, and the layout was built a third time from the floorplan on.

.. list-table::
   :header-rows: 1

   * - Grid, on the second layout's routing
     - VDD drop
     - VSS drop
   * - M6 1.088 um at 5.4 um (as routed, sign-off)
     - 2.51%
     - 2.02%
   * - M6 0.544 um at 2.7 um (estimate)
     - 2.57%
     - 1.87%

Third layout
------------

Placement came out as in the second layout (+30.7 ps by its estimate).
The placer's routability check then warned that 13,004 pins had no access
point (``DRT-0073``) and the design would not route. The same check on
the same placement without the M6 straps, and on the second layout, found
none, while the detailed router's own pin access found an access point for
every pin. We take the warning for a false one of the placer's estimate
with dense M6 straps. Global routing gave +33.3 ps of setup and +19.8 ps
of hold by the router's estimate, with 195 tracks over the adjusted
capacity on 189 edges and none over the physical capacity (second layout:
100 on 98). The extra overflow is on M2 (120 tracks against 51).

Detailed routing ended with no marker after ten iterations (31,646,
9,900, 9,228, 878, 162, 40, 8, 7, 7 and 0 markers), with 484,104 um of
wire and 789,989 vias. Its first try had been stopped in the second
iteration, together with every other run on the machine, and was started
again from the same global route. Both tries ended the first iteration
with the same 31,646 markers. The routed layout's picture is
``runs/fifo32/layout_routed.png``.

Sign-off's timing on the third layout gives +16.8 ps of setup at SS and
+4.0 ps of hold at FF (record "Release 1.2"), against +28.7 and +3.0 ps on
the second. The worst setup path runs from the decoder's
``e2_carry_keep[3]`` to the packer's ``hold_data[108]``, and the worst hold
paths are the scan inputs into the first flop of their chains at FF in the
test modes (``scan_in[7]`` to the packer's ``window_data[1504]``), as on
the first layout. The functional hold at FF is +6.4 ps. The setup figure
lies within the 10 to 15 ps that setup moves between routes of the same
logic, and no path class is new.
