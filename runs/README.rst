Runs
====

Each layout of the block has a row here, with the figures of the last
stage it reached. Timing is at SS in functional mode unless noted, in ps.
Rows up to the clock tree rest on placement estimates of the wires, and
rows that reached sign-off on extracted parasitics. Figures that involve the
register files rest on their typical-only view and are estimates. Overflow
counts tracks over the physical capacity. The router's adjusted capacity,
which holds back a share of each layer, is exceeded by a few dozen tracks
on most runs, always on edges with free tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - 7cb6f0f
     - synthesis
     - -2,092 (estimate)
     -
     -
     -
     -
     - 11,298 (48,810 cells)
     - ``synthesis.rst``
   * - first placement
     - 7cb6f0f
     - detailed placement
     - -1,417
     - -393 ns
     -
     - 0 (global route trial)
     -
     - 8,467
     - ``floorplan.rst``, ``placement.rst``
   * - clock-tree trial
     - working tree of 23:30
     - clock tree and repair
     - -334.6
     - -24.0 ns
     - +5.1 (FF)
     -
     -
     -
     - ``cts_trial.rst``
   * - first route
     - 7cb6f0f
     - detailed route
     - -1,426 (global route)
     - -396 ns
     - +6.3
     - 0
     - 0 markers (OpenROAD), 688 (router of the other stages)
     -
     - ``routing.rst``
   * - first whole sign-off
     - 0bb95e2
     - sign-off, 24 checks passed, 4 failed
     - +23.6
     - 0
     - +4.7
     - 0
     - 0
     - 8,070 (55,289 placed cells)
     - ``signoff_1.rst``

   * - second whole sign-off
     - 27bacf4 (files of 29e9bda)
     - sign-off, one check failed (crossings, reset rule)
     - +8.9
     - 0
     - +4.8
     - 0
     - 0
     - 8,233 (56,544 placed cells)
     - ``signoff_2.rst``
   * - plain reset stage
     - 6d7729a, clean checkout
     - detailed route, own checks, crossing check alone (failed)
     - +16.1 (global route)
     - 0 (global route)
     - +12.0 (global route)
     - 0 (59 tracks over the adjusted capacity)
     - 0 router violations
     - 8,497 (59,389 placed cells)
     - ``reset_crossing.rst``
   * - third whole sign-off
     - aab438b (files of e2f54ab, clean checkout)
     - sign-off, SIGNOFF PASS with 28 checks
     - +20.8
     - 0
     - +7.6 (FF)
     - 0 (39 tracks over the adjusted capacity)
     - 0
     - 8,160 (55,242 placed cells)
     - ``signoff_3.rst``
   * - fourth whole sign-off
     - aab438b (files of 4be32d8, same layout)
     - sign-off, SIGNOFF PASS with 29 checks
     - +20.8
     - 0
     - +7.6 (FF)
     - 0 (39 tracks over the adjusted capacity)
     - 0
     - 8,160 (55,242 placed cells)
     - ``signoff_4.rst``
   * - fifth whole sign-off, fixed outline, first run
     - aab438b (layout files of e13609d, clean checkout; files of d8b103f)
     - sign-off, 28 checks passed, faults failed (netlist not yet written)
     - +13.1
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 8,194 (55,745 placed cells)
     - ``signoff_5.rst``
   * - fifth whole sign-off, fixed outline
     - aab438b (layout from global route at eb70a8a; files of eec84a3)
     - sign-off, SIGNOFF PASS with 29 checks
     - +11.8
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 8,252 (56,792 placed cells)
     - ``signoff_5.rst``
   * - first release run, withdrawn
     - aab438b (layout of the fifth run; files of 220fcac)
     - sign-off with the release bars, SIGNOFF PASS with 30 checks, not
       rebuilt from that commit
     - +11.8
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 8,252 (56,792 placed cells)
     - ``release_1_0.rst``

   * - rebuild of 1765351 from a clean checkout
     - aab438b (clean checkout of 1765351)
     - sign-off, 29 checks passed, faults failed (routed database not yet
       built); own checks passed
     - +11.8
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 8,252 (56,792 placed cells)
     - ``release_1_0.rst``
   * - sixth whole sign-off, M4 pins
     - aab438b (clean clone, pins of ae7e0c4; files of 84c3ac8)
     - sign-off, SIGNOFF PASS with 29 checks
     - +27.4
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 8,260 (57,028 placed cells)
     - ``signoff_6.rst``
   * - sixth whole sign-off, edge band
     - aab438b (from global route, flow of 087df1d)
     - sign-off, SIGNOFF PASS with 29 checks
     - +26.5
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 8,262 (57,114 placed cells)
     - ``signoff_6.rst``
   * - release 1.0
     - aab438b (clean checkout of 087df1d)
     - sign-off with the release bars, SIGNOFF PASS with 30 checks
     - +26.5
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 8,262 (57,114 placed cells)
     - ``release_1_0.rst``
   * - release 1.0, rebuilt on a new machine
     - aab438b (clean checkout of 920c185, layout files of 087df1d)
     - sign-off with the release bars, SIGNOFF PASS with 30 checks
     - +26.5
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 8,262 (57,114 placed cells)
     - ``release_1_0.rst``
   * - release 1.0, again before release 1.1
     - aab438b (build of the clean clone of 920c185, checkout of 0bf1197)
     - sign-off with the release bars, SIGNOFF PASS with 30 checks
     - +26.5
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 8,262 (57,114 placed cells)
     - ``release_1_1.rst``
   * - release 1.1 ECO, first run, on an unproved patch of a withdrawn
       trial rule
     - aab438b with the trial change, on release 1.0's routed database
     - ECO layout and own checks, not signed off
     - -793.6 (router's extraction)
     - -11.1 ns
     - +15.7 (FF)
     -
     - 9, all in release 1.0
     - 8,297 (57,514 placed cells)
     - ``eco_layout.rst``
   * - release 1.1 ECO
     - aab438b with the release 1.1 patch, on release 1.0's routed database
     - ECO layout, own checks and hand-off; the record run of
       ``ilkn_rx_eco1`` passed 29 checks and failed frozen on a fill
       exception
     - +24.0
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 8,331 (57,743 placed cells)
     - ``eco_layout.rst``, ``release_1_1.rst``
   * - derivative ``ilkn_rx_fifo32``, FIFO rows of 5, 4 and 4 (trial)
     - release 1.1 with the derivative's patch, ``FIFO_DEPTH`` 32 (ef2cde0)
     - global route
     - +27.0
     - 0
     - +20.0 (FF)
     - 0 (109 tracks over the adjusted capacity)
     -
     - 8,405 (router's figure, with the macros 11,980 um2)
     - ``fifo32_layout.rst``
   * - derivative ``ilkn_rx_fifo32``, FIFO rows of 7 and 6
     - release 1.1 with the derivative's patch, ``FIFO_DEPTH`` 32 (ef2cde0)
     - global route
     - +34.4
     - 0
     - +20.0 (FF)
     - 0 (69 tracks over the adjusted capacity)
     -
     - 8,432 (router's figure, with the macros 12,007 um2)
     - ``fifo32_layout.rst``
   * - derivative ``ilkn_rx_fifo32``, routed, layout and timing groups
     - release 1.1 with the derivative's patch, ``FIFO_DEPTH`` 32 (layout
       of ef2cde0, files of 165c5ac)
     - sign-off ``--only`` the layout and timing groups, 20 passed
     - +30.7
     - 0
     - +4.7 (FF, shift and capture)
     - 0 (69 tracks over the adjusted capacity)
     - 0
     - 8,295 (57,239 placed cells)
     - ``fifo32_layout.rst``
   * - derivative ``ilkn_rx_fifo32``, first whole sign-off (record run)
     - release 1.1 with the derivative's patch (layout of ef2cde0, files of
       2c010cb)
     - sign-off, SIGNOFF FAIL: 28 passed, IR drop failed (3.99% VDD)
     - +30.7
     - 0
     - +4.7 (FF, shift and capture)
     - 0 (69 tracks over the adjusted capacity)
     - 0
     - 8,295 (57,239 placed cells)
     - ``fifo32_layout.rst``, ``release_1_2.rst``
   * - derivative ``ilkn_rx_fifo32``, second layout, M6 straps of 1.088 um
     - the same (settings of 689af1c, files of 5b6a092)
     - whole sign-off (record run), SIGNOFF FAIL: 28 passed, DRC failed
       (M6.W.2, M6 wider than 0.64 um); IR 2.51%
     - +28.7
     - 0
     - +3.0 (FF)
     - 0 (100 tracks over the adjusted capacity)
     - 0 (router); 45 M6.W.2 (sign-off)
     - 8,287 (56,922 placed cells)
     - ``fifo32_layout.rst``, ``release_1_2.rst``
   * - derivative ``ilkn_rx_fifo32``, second layout's settings, clean
       checkout
     - the same (clone of 5b6a092, empty build)
     - synthesis to global route; stopped in detailed routing
     - 
     - 
     - 
     - 
     - 
     - every stage's DEF equal to the working build's
     - ``release_1_2.rst``
   * - derivative ``ilkn_rx_fifo32``, third layout, M6 straps of 0.544 um
       at 2.7 um
     - the same (settings of 849fbe4)
     - sign-off ``--only slack,routing,placement --record``, all passed
     - +16.8
     - 0
     - +4.0 (FF, shift and capture)
     - 0 (195 tracks over the adjusted capacity)
     - 0
     - 8,250 (56,515 placed cells)
     - ``fifo32_layout.rst``, ``release_1_2.rst``
   * - derivative ``ilkn_rx_fifo32``, third layout, release run
     - the same (files of e79afa3)
     - ``--release``, SIGNOFF FAIL: 29 passed, clock slew at TT failed
       (60.9 ps on 8 pins, limit 60), record 18 of 18, IR 2.57%
     - +16.8
     - 0
     - +4.0 (FF, shift and capture)
     - 0 (195 tracks over the adjusted capacity)
     - 0
     - 8,250 (56,515 placed cells)
     - ``release_1_2.rst``
   * - releases 1.0 and 1.1 rebuilt with the generalized scripts
     - aab438b and the release 1.1 patch (files of fdfbf1c)
     - release 1.0 from the floorplan to the final DEF, and the ECO stage
     - 
     - 
     - 
     - 
     - 
     - both final DEFs equal to the released ones
     - ``release_1_2.rst``
   * - release 1.0 signed off again with the generalized scripts
     - aab438b (files of 5b6a092)
     - whole sign-off, SIGNOFF PASS, 30 checks, record 18 of 18; own checks
     - +26.5
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 8,262 (57,114 placed cells)
     - ``release_1_2.rst``
   * - ``ilkn_rx`` of release 1.0's RTL on a new machine
     - aab438b (files of 888c3c5)
     - detailed route; final DEF equal to the released one
     - +8.7 (flow's report)
     -
     -
     - 0
     - 0
     - 8,262
     - ``release_1_3.rst``
   * - ``ilkn_rx``, first drain step
     - 7f001bb
     - detailed route, own checks; own clock report failed slew at TT
       (76.8 ps), sign-off ``--only clocks`` 75.1 ps on 34 pins
     - +5.4 (flow's report)
     -
     -
     - 0
     - 0
     -
     - ``release_1_3.rst``
   * - ``ilkn_rx_fifo32``, first drain step
     - 7f001bb
     - detailed route, own clock report passed (56.7 ps)
     - +15.3 (flow's report)
     -
     -
     - 0
     - 0
     -
     - ``release_1_3.rst``
   * - ``ilkn_rx``, trial of leaves of 45 ps and 32 sinks
     - 7f001bb
     - detailed route, own clock report passed (37.0 ps)
     - +5.9 (flow's report)
     -
     -
     - 0
     - 0
     -
     - ``release_1_3.rst``
   * - ``ilkn_rx`` 1.3
     - 10b9238 (sign-off on bbc7aeb)
     - whole sign-off ``--record``, SIGNOFF FAIL: 28 passed, ``faults``
       failed on the expected message of a planted clock fault, which
       passed after its fix; own checks and hand-off pass
     - +30.3
     - 0
     - +11.3 (FF, test modes)
     - 0
     - 0
     - 8,405 (58,160 placed cells)
     - ``release_1_3.rst``
   * - ``ilkn_rx`` 1.3, second whole run
     - 10b9238 (sign-off on 58f4dba)
     - whole sign-off ``--record``, SIGNOFF PASS, 29 checks
     - +30.3
     - 0
     - +11.3 (FF, test modes)
     - 0
     - 0
     - 8,405 (58,160 placed cells)
     - ``release_1_3.rst``
   * - ``ilkn_rx_fifo32`` 1.3
     - 10b9238 (sign-off on 0fc4bfd)
     - whole sign-off ``--record``, SIGNOFF FAIL: 27 passed, ``electrical``
       (one hold buffer, 462 ps of slew at SS) and ``clocks`` (a stale
       pending row) failed
     - +12.4
     - 0
     - +12.9 (FF, test modes)
     - 0
     - 0
     - 8,473 (59,681 placed cells)
     - ``release_1_3.rst``
   * - ``ilkn_rx_fifo32`` 1.3 after the repair ECO
     - 10b9238 (sign-off on 6cac90c)
     - whole sign-off ``--record``, SIGNOFF PASS, 29 checks; own checks and
       hand-off pass
     - +12.4
     - 0
     - +12.9 (FF, test modes)
     - 0
     - 0
     - 8,474 (59,682 placed cells)
     - ``release_1_3.rst``
   * - ``ilkn_rx`` 1.4
     - 0d1c2d0 (sign-off on 5092a36)
     - whole sign-off ``--record``, SIGNOFF PASS, 29 checks; own checks and
       hand-off pass
     - +21.2
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 8,428 (59,247 placed cells)
     - ``release_1_4.rst``
   * - ``ilkn_rx_fifo32`` 1.4
     - 0d1c2d0 (sign-off on 5891f6d)
     - whole sign-off ``--record``, SIGNOFF PASS, 29 checks; own checks and
       hand-off pass
     - +23.8
     - 0
     - +13.7 (FF, shift mode)
     - 0
     - 0
     - 8,494 (60,250 placed cells)
     - ``release_1_4.rst``

``signoff.csv`` holds the figures of the last run made with ``--record``
for each configuration: release 1.4's whole runs for ``ilkn_rx`` and
``ilkn_rx_fifo32``, and the record run of release 1.1 for ``ilkn_rx_eco1``.

Runs of the bench that decided something, with no layout of their own:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Record
   * - terminator trains, protocol run
     - 4be32d8 (bench), RTL of aab438b
     - failed, then passed after rule 6 of the interface specification
       listed the write-backlog refusal
     - ``terminator_trains.rst``
   * - exact write-backlog rule, mutants 0, 22 and 23
     - eec84a3 and 15a4de1 (bench), RTL of aab438b
     - every ruling and commit edge checked, mutants 22 and 23 caught,
       0 survives
     - ``write_backlog.rst``
   * - bad-CRC slots, exact egress limit, drain at 8 against 9
     - 06266fa (bench), RTL of aab438b
     - the model was wrong on bad-CRC slots and was fixed; CRC seeds 1 to
       10 pass
     - ``write_backlog.rst``
   * - commit edges at egress
     - 01724e1 (bench), RTL of aab438b
     - a commit one cycle late fails every run; all overflow bursts
       checked
     - ``write_backlog.rst``
   * - placement in R0 and MX in a trivial top
     - ae7e0c4 and 087df1d
     - M6 pins cannot be mirrored on track; M4 pins and the edge band
       pass with the router, OpenROAD's leaves 68 violations in MX
     - ``mirror_placement.rst``
   * - equivalence proofs of mutants 30, 91 and 97
     - 70966a8
     - undecided
     - ``mutant_equivalence.rst``
   * - proofs of mutants 30, 91 and 97 with invariants
     - 046d94a, RTL of aab438b
     - 91 and 97 proved equal at ``rx_pipeline``, 30 undecided
     - ``mutant_equivalence.rst``
   * - own checks on planted faults
     - d8b103f
     - every check fails on its fault; two fixed
     - ``own_checks.rst``
   * - hand-off views read back
     - 1589658, previous outline
     - every read-back passed
     - ``handoff.rst``
   * - own checks and hand-off read-back on ``ilkn_rx_fifo32``
     - ef2cde0 with the checks generalized
     - every check and read-back passes on the derivative and fails on its
       faults (11 of 11), ``ilkn_rx`` unchanged
     - ``own_checks_fifo32.rst``
   * - protocol models
     - 2825100
     - both models pass
     - ``protocol_models.rst``
   * - packer window overflow, a known miss
     - 82a4c2a (bench), RTL of aab438b
     - fails on the frozen RTL, as it must while the fault stands
     - ``window_overflow.rst``
   * - window and commit bounds on ``rx_pipeline``
     - 312a12a, RTL of aab438b and of the release 1.1 patch
     - fails on release 1.0 (12 cycles); undecided on release 1.1 (BMC
       clean to 19 cycles)
     - ``window_proof.rst``
   * - window and commit bounds with a potential in half slots
     - a9729d1, RTL of the release 1.1 patch
     - proved on release 1.1 (k-induction, 12 cycles, about a minute),
       mutant 30 proved equal; fails on release 1.0; limit 14 undecided
     - ``window_proof.rst``
   * - drain runs of release 1.4 on release 1.3's drain
     - 5ca40d9 (bench), ``channel_context.sv`` of 3d048c9
     - ``drain_example``, ``drain_stall_gaps`` and ``drain_typical`` fail
       at both depths; they pass on 0d1c2d0
     - ``release_1_4.rst``
   * - window, commit and allocation bounds with the drain's wait count cut
     - d9a99cc, RTL of 0d1c2d0
     - proved at both depths, covers 6 of 6
     - ``window_proof.rst``
   * - ``make signoff`` from a clean checkout, both releases
     - 6cd12f7, moved to 6c9243e before the ECO stage
     - SIGNOFF PASS for 1.0 (29) and the ECO (31), own checks pass, both
       final DEFs equal to the released ones, 213 min
     - ``release_1_1.rst``
   * - ``make signoff`` from a clean checkout, release 1.4 of both blocks
     - 704ad9b (layouts built side by side first, then ``make signoff``)
     - SIGNOFF PASS for both (30 checks, ``record`` included), own checks
       and hand-off pass, final DEF and GDS of both equal to the released
       ones
     - ``release_1_4.rst``
   * - release 1.1 bench, mutants 22, 23 and 30, rule 12 in the other case
     - 64b125f, RTL of aab438b with the release 1.1 patch
     - mutants 22 and 23 caught (29 of 30), 30 survives without a stream
       that reaches it
     - ``bench_mutants_1_1.rst``
