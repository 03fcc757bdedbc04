ECO layout
==========

Release 1.1 changes two rules of the interface specification: rule 6
(Admission) refuses a burst that needs a terminator ahead of it while more
than 12 slots of the write backlog wait (16 before), and a group with a
later burst control word counts a protocol error and poisons every channel
(section "Bursts"). We take release 1.0's routed database to release 1.1 by
a functional ECO and leave the rest of the layout as it is. The patch of the
routed netlist comes from ``scripts/eco_patch.py`` (``make eco-patch``),
and ``make eco-layout`` applies a
patch of the routed netlist (``ECO_PATCH_TCL``, by default the one that
``make eco-patch`` writes) in one router session, ``flow/eco.tcl``:

#. reads the routed database and release 1.0's global routes, and notes every
   cell, pin shape and net,
#. sources the patch and swaps each new register to its scan twin, with SE on
   the scan_en net of the scan flops on the same clock net,
#. places each new cell at the mean of its nets' centres and legalizes the new
   cells with every other cell locked,
#. stitches each new flop into the chain of the nearest chain flop A on its
   clock net, between A and A's successor B, and writes the new chain file,
#. repairs setup and hold in the three modes at the slow and fast corners with
   the other cells locked and dont_touch, so that only buffers reach their
   nets,
#. takes the wires off every net whose pins changed, routes those nets
   globally and in detail, and puts release 1.0's fill back wherever no new
   cell stands.

The stage also writes ``removed_cells.txt``, the release 1.0 cells that the
ECO took out (fill included), one name a line as the netlist gives it. The
frozen check of the sign-off takes them as its exceptions.

The router draws each port's stub to the outer edge of its pin, where
release 1.0 ends it at the pin's centre. ``scripts/pin_stubs.py`` puts the
1,220 stubs of release 1.0 back into the DEF (section "Pin stubs").
``flow/eco_finish.tcl`` then reads the DEF back and fails if any start cell
moved, changed size or vanished without being listed, if a pin shape
changed, or if the chain file and the layout disagree (a scan flop in no
chain or in two, a listed name that is no scan flop, a wrong chain length).
It then writes the timing report. The GDS comes from
``scripts/merge_gds.py`` as in the main flow, and ``make eco-own-checks``
runs the project's own checks on the result.

The run
-------

The patch is that of the release 1.1 RTL change for the routed netlist.
Its report ends with the proof passed::

   simulation check       20725 sinks compared on fresh patterns
   equivalence proof      PASS, 20725 sinks, ABC: Networks are equivalent.
   result                 PASS (0 problems)

It moves 284 sinks (256 of them the ``poison`` bits of the channel context),
adds 1,364 cells, among them the three new registers
``u_decoder.e2_extra_open``, ``u_context.e3_extra_open`` and
``u_context.e4_extra_open``, and removes 901 cells. The command was
``make eco-layout eco-own-checks`` with ``ECO_PATCH_TCL`` set to that patch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 1,530: 1,361 of the patch's 1,364 and 169 of the repairs (147
       ``rebuffer*``, 18 ``load_slew*`` and 4 ``hold*``)
   * - Cells of the patch that repair took out again
     - 3 (``eco_5``, ``eco_63``, ``eco_94``, an inverter and two buffers)
   * - Cells removed
     - 901 by the patch, and 4,505 fill cells under new cells
   * - Cells resized or moved
     - 0 of release 1.0 (the 582 resizes of the repairs fell on new cells)
   * - Fill cells added
     - 2,242, named ``ECO_FILLER_*``
   * - Nets routed again
     - 2,419 with changed pins (1,530 new, 889 of release 1.0); the DEF
       wiring differed on 2,500 of the 59,800 nets that both layouts have,
       because the router also moved or patched wires of neighbours, and on
       1,281 once release 1.0's pin stubs were back. The sign-off's frozen
       check counts 3,626 nets rerouted, by its own measure
   * - Router markers
     - 9, all present in release 1.0 (see below)
   * - Standard-cell area
     - 8,331.5 um2 (57,743 placed cells)

The new flops went into two of the clk_rx chains. Each one's clock net is
the leaf that the patch chose, and its SE net is the scan_en leaf that most
of the scan flops on that clock net use.

.. list-table::
   :header-rows: 1

   * - New flop
     - Chain
     - After (A), distance
     - Before (B)
   * - ``u_context.e3_extra_open``
     - 9 (now 596 flops)
     - ``u_context.e3_ctrl[3]``, 1.13 um
     - ``u_context.e4_open_close_pos[2]``
   * - ``u_context.e4_extra_open``
     - 8 (now 597 flops)
     - ``u_context.e4_carry_over[1]``, 1.03 um
     - ``u_context.e4_carry_over[2]``
   * - ``u_decoder.e2_extra_open``
     - 8
     - ``u_decoder.e2_open_close_eop[2]``, 0.54 um
     - ``u_packer.g_e2_bank[3].bank_data[62]``

Timing on the router's extraction, worst slack per clock group in ps, from
the finish stage of release 1.0 and of the ECO. Slew, capacitance and fanout
have no violator in either.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Release 1.0
     - ECO
   * - func, SS
     - setup: clk_rx, clk_core, pclk, path delay
     - 8.7, 133.3, 1,117.8, 223.6
     - 8.8, 133.3, 1,117.8, 223.6
   * - func, SS
     - hold: clk_rx, clk_core, pclk
     - 47.8, 50.3, 53.6
     - 44.9, 50.3, 53.7
   * - func, FF
     - setup: clk_rx, clk_core, pclk, path delay
     - 348.4, 340.2, 1,516.0, 599.0
     - 348.4, 340.2, 1,516.0, 599.0
   * - func, FF
     - hold: clk_rx, clk_core, pclk
     - 15.7, 16.1, 18.8
     - 15.7, 16.1, 18.8
   * - shift, SS
     - setup, hold
     - 5,918.6, 47.8
     - 5,922.0, 44.9
   * - shift, FF
     - setup, hold
     - 6,565.1, 15.7
     - 6,555.2, 15.7
   * - capture, SS
     - setup, hold
     - 5,608.4, 47.8
     - 5,606.1, 44.9
   * - capture, FF
     - setup, hold
     - 6,447.6, 15.7
     - 6,446.5, 15.7

Setup and hold TNS are 0 in both. The worst setup path through a new cell
runs at SS from ``u_context.hist_age[0]`` to ``u_packer.hold_data[15]``,
1.1 ps above the worst of clk_rx, and passes a buffer of the setup repair::

   534.8 ^ rebuffer319/Y (BUFx6f_ASAP7_75t_SL)
   ...
   1135.7 ^ u_rx_pipeline.u_packer.hold_data[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   9.9   slack (MET)

The worst hold path through a new cell at FF, 19.4 ps, is a scan link of
release 1.0 that ends at the SI pin of ``u_context.ctx_valid[136]`` and now
passes ``rebuffer110``. Paths from and to the
three new registers have more room:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack (ps)
   * - setup at SS into a new register (``e2_extra_open/D``)
     - 296.8
   * - setup at SS from a new register (to ``poison[128]``)
     - 171.1
   * - hold at FF into a new register (``e4_extra_open/D``)
     - 24.6
   * - hold at FF from a new register, the new chain link
       (``e3_extra_open`` to ``e4_open_close_pos[2]/SI``)
     - 21.7

Run time of each step (4 threads, 8 for detailed routing). A first pass of
the same patch, made while the scripts were being tried, wrote the same DEF
byte for byte.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - start state, timing on release 1.0's global routes, marker check
     - 75 s
   * - patch, scan swap, placement of the new cells and chain stitching
     - 7 s
   * - repair (design, setup, hold)
     - 109 s
   * - global route of the changed nets
     - 20 s
   * - detailed route
     - 26 s
   * - fill, DEF and database
     - about 5 s
   * - finish stage (DEF read back, checks, extraction, timing)
     - 61 s
   * - netlist and GDS
     - 33 s
   * - own checks
     - 116 s

Routing
-------

The main flow routes in detail in OpenROAD from a DEF and guides. On a
first try with a hand-written test patch (one gate on one register input),
OpenROAD's router got the ECO's DEF with the untouched wires and guides for
the five changed nets. Its first pass still went over the whole die, and it
stopped after 17 minutes with DRT-1231, a pin without access point on a net
that the patch had not touched. The ECO stage therefore routes in detail in
the router of the other stages, which goes on from the wires that are left.

That router's own check finds 27 markers in release 1.0's routed database,
which OpenROAD's router and sign-off do not report: 18 of minimum area on
M4, and 9 of metal spacing where the blockages of three pairs of abutting
128x64 register files meet (at x = 119.55, 142.87 and 166.26 um, each on M1,
M2 and M3, from y = 92.88 to 126.48 um). The ECO's route fixed the 18 and
kept the 9, and no other marker is left. The 9 stand, because they lie
between macro blockages that the ECO does not touch and only this router's
check sees them. The stage fails on any marker that the start database does
not have.

Checks
------

``make eco-own-checks`` passed on the ECO layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - pass, clk_rx with 7,772 sinks (7,769 in release 1.0), insertion and
       skew as in release 1.0
   * - hold-buffer area
     - 5.50 % (at most 10 %)
   * - threshold share
     - SLVT 6.42 % of cells (at most 28 %)
   * - M7 reservation
     - 1,002 of 1,002 tracks free in the channels
   * - scan shift
     - pass over the 16 chains of the new chain file, 8,757 scan flops
   * - reset check
     - pass on the ECO netlist and on the patched RTL

We also ran ``scripts/eco_patch.py`` from the ECO netlist (``final.v``) to
the synthesis netlist of release 1.1, so that the repairs are covered too.
With the registers as shared cut points, it found nothing to change, and its
proof passed on every sink (register inputs, macro inputs, clock-gate
enables and output ports but for the scan outputs, which it leaves out)::

   changed sinks          0 and 0 of new registers
   simulation check       20725 sinks compared on fresh patterns
   equivalence proof      PASS, 20725 sinks, ABC: Networks are equivalent.

The chain check of the finish stage was seen to fail once. Given the ECO's
chain file with ``u_context.e4_extra_open`` taken out and chain 8's length
lowered to match, it stopped before extraction::

   scan chains: 8757 scan flops, 8756 listed
   Error: eco_finish.tcl, 129 the chain file does not match the layout:
     {u_rx_pipeline.u_context.e4_extra_open$_DFF_P_ in no chain} (1 in all)

The other checks of the stage were seen to fail in the first run: a start
cell that hold repair moved, a start file with one flop shifted by one site,
and the marker comparison with the two reports swapped.

The sign-off of the ECO layout, with the frozen check, the equivalence
with the patched RTL and every other check, is in the record "Release 1.1
sign-off run".

Pin stubs
---------

The first hand-off of the ECO layout failed its mirrored trial: the abstract
placed in MX in a trivial top left two M5 spacing faults next to
``apb_pwdata[16]`` and ``apb_pwdata[20]`` on the north edge, where release
1.0 routed clean. The pins were unchanged, but every port's stub in the ECO's
DEF ran to the pin's outer edge (an M5 stub ends at y = 128.238 um against
128.208 um in release 1.0, and an M4 stub of the west edge at x = 0.012 um
against 0.060 um). The abstract writes the pins' own wires as obstructions,
so the north edge's M5 obstruction grew from 128.208 to 128.238 um and the
top's wire to the pin had no room beside it. None of the 1,222 port nets had
changed pins, so ``scripts/pin_stubs.py`` takes back release 1.0's stub
wherever the same wire starts from the same point and only one end moved
along it (1,220 stubs), and fails if it finds none. After it, every port
net's wiring equals release 1.0's, the nets whose wiring differs fall from
2,501 to 1,281, and both trial placements route clean in ``make
eco-handoff``.

Picture
-------

The picture shows the ECO's cells on the routed block, from the final DEF
(``scripts/eco_picture.py``): added cells in red, removed ones in blue,
other cells grey and the register files blue-grey, north up. The patch sits
in the channel context, left of the upper register files, where the poison
logic of the 256 channels is, with a few cells of the decoder and the
writer to its right.

.. image:: eco_cells.png
   :width: 640

Earlier run
-----------

A first run used an early, unproved patch of the trial RTL change. It reused
a wrong net, the output of an egress AND tree that random patterns could not
tell from another near-constant net, and its layout missed setup by
793.6 ps at SS. It showed only that the layout steps work. At that point the
stage stopped on any new flop.
