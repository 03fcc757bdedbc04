Reset crossing
==============

The second whole sign-off left one check open, the crossing check's reset
rule:

.. code-block:: text

   reset/rst_rx_n: rst_rx_n reaches u_apb_rx_regs.g_counter[0].u_gate.u_icg.ENA,
   which is no flip-flop, ... and 546 more

We first read this as the check following the raw reset through the
asynchronous clear of the synchronizer's last flop into the clock gates'
enables. Commit 6689942 therefore made the second stage of ``reset_sync`` a
plain flop, so that the domain's reset changes only at a clock edge, and
the interface specification now says that the logic enters reset at the
second edge after the port falls.

That layout (files of commit 6d7729a, built from a clean checkout) routed
with zero violations, and the crossing check on it failed exactly as
before. Two facts pointed elsewhere. ``rst_core_n`` and ``rst_apb_n`` reach
clock gates through the same ``reset_sync`` and passed, reaching only their
first stage. In the netlist, synthesis had folded the test-mode bypass
``rst = test_mode ? ~rst_n : ~released`` into the logic behind it:

.. code-block:: text

   OA222x2_ASAP7_75t_R _062703_ (.A1(_012008_), .A2(_016130_),   // _016130_ = ~rst_rx_n
                                 .B1(test_mode), .B2(_008029_),
                                 .C1(_016130_), .C2(_008029_));

This is the multiplexer with its consensus term,
(~tm | ~rst_n)(tm | ~rel)(~rst_n | ~rel). With ``test_mode`` at 0 the
function no longer depends on the port, but the last factor still has it on
a live input, so a structural trace from ``rst_rx_n`` reaches everything
behind the gate. The netlist of commit 80d52a6 has the same OA222,
with ``rst_rx_n`` itself on A2 and C1. Commit aab438b builds the bypass from a kit inverter and AOI22
placed in the RTL, which synthesis keeps as they are. The plain stage stays,
because it keeps the clock gates' enables synchronous to their clock during
reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 80d52a6
     - Commit 6d7729a (plain stage)
     - Commit aab438b (kit bypass)
   * - cells after synthesis (macros included)
     - 45,527
     - 48,502
     - 45,017
   * - area after synthesis, macros included (um2)
     - 10,937.9
     - 11,264.4
     - 10,924.9
   * - crossing check, reset rule
     - fail, 555 gate enables
     - fail, 557 endpoints
     - pass (floorplan netlist)

Resynthesis of commit 80d52a6 gave 45,527 cells again, so the 3,000 extra
cells of commit 6d7729a come from the mapping around the folded bypass and
not from a difference between runs. The crossing check of commit aab438b
ran on the netlist of the floorplan stage, before scan and buffering, and
asked for the pending row to be removed. The whole sign-off of that commit
is recorded in the run table.

The layout of commit 6d7729a reached these figures before it was set aside:
global route setup +16.1 ps and hold +12.0 ps, zero router violations,
59,389 cells and 8,497.4 um2 of standard cells after routing, hold buffers
3.57% of that area and SLVT 8.43% of the cells. The own checks (scan shift
through 16 chains, the four-state reset check on the RTL and on the routed
netlist, clock report, hold-buffer area, threshold share and M7
reservation) passed on it.
