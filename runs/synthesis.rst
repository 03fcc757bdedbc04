Synthesis of the full RTL
=========================

The first netlists of the whole block were built at the slow corner (SS,
0.63 V, 100 C) against the functional constraints, with registers kept under
their RTL names, every register storing the RTL's value, only scan-capable
flops and the threshold mix left to synthesis. The make target is
``make synth``, and the tool settings are described in the tools README.

Cell count and FIFO depth
-------------------------

The commit FIFO depth is a parameter of the top. We built all three depths
from one RTL snapshot, and again from a later one, since the RTL was still
moving while we counted.

.. list-table::
   :header-rows: 1

   * - FIFO_DEPTH
     - Macros
     - Cells, first snapshot
     - Cells, second snapshot
   * - 32
     - 13 x 32x46 + 8 x 128x64
     - 48,966
     - 47,447
   * - 64
     - 9 x 64x64 + 8 x 128x64
     - 49,150
     - 47,515
   * - 128
     - 9 x 128x64 + 8 x 128x64
     - 49,039
     - 47,763

The depth moves the cell count by less than 0.7 %, because the FIFO lives in
the macros and only its pointers grow by a bit per doubling. The order of the
three even changed between the two snapshots, so at this point the count
cannot choose the depth: the rule (closest to 48,000) gives 32 on the first
snapshot and 128 on the second. The flow stays at 64, the depth that the
floorplan and the macro placement are built for, and the count is to be
taken again on the frozen RTL, once its clk_rx paths are mended, since a
netlist built against a missed clock shifts with every small change.

Thresholds
----------

On the current netlist (47,532 cells, 8,756 registers, 11,195 um2 with the
macros) the mix is 4.9 % LVT, 89.9 % RVT and 5.2 % SLVT. While one path
missed the clock by 2 ns, synthesis gave up on clk_rx and the netlist was
97 % RVT. SLVT is far from the 28 % limit either way, and the default leakage
price was left as it is.

Timing at SS
------------

Synthesis times against its own estimate of wires, buffers and clock tree.
Plain timing of the netlist without wires is of no use here: the four
segment write enables each drive 144 mask pins of the FIFO macros, which
synthesis leaves to the layout to buffer, and those nets alone read as 4 ns.

.. list-table::
   :header-rows: 1

   * - Clock
     - First netlist
     - Current netlist
     - Worst path, current
   * - clk_rx (941.2 ps)
     - missed by 2,099 ps
     - missed by 486 ps
     - u_context.hist_chan to u_writer.e3_items, and u_context.owed to u_context.pick_chan
   * - clk_core (1000 ps)
     - eg_seg_eop[1] port, -110 ps
     - eg_seg_eop[3] port, -108 ps
     - u_egress.g_slot[*].eop_q, which also feeds 30 to 58 internal loads
   * - pclk (4000 ps)
     - met
     - met
     -

The first netlist missed by 2 ns on one loop in the channel context: the
terminator drain cleared the owed bit of every channel named in the history
through a 256-way decode, picked the lowest owed channel with a 256-step
priority loop, and decoded the pick again into the owed vector, all in one
cycle (about 100 cells in series). A probe that cut that loop out of the
constraints showed the next misses: the CRC verdict into the FIFO writer's
target (-278 ps, 44 cells) and the opened burst into owed_count (-268 ps,
with two nets of fanout 272 and 259). These findings went to the RTL owners
path by path. The drain pick was rewritten, which brought the miss from
2,099 ps to 486 ps. The remaining paths are listed in the clock-tree trial
record.

Checks
------

The constraints were checked on the synthesized netlist with the early
sign-off run (lock, sdc, constrained, exceptions: pass, 32 exceptions,
33,547 timed endpoints). That run first failed once: the functional mode's
bounds on the scan ports were applied to a netlist whose scan outputs are
still tied off, so they matched no path. The bounds now apply only once a
scan flop drives the scan outputs.

Every crossing of the netlist was checked to carry its bound: of the 22
synchronizer first stages, all 22 are named by a crossing's set_max_delay,
and timing from each clock to every other shows only bounded paths.
