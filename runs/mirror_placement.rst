Mirrored placement and pin access from a top
============================================

The line card holds four instances of the block, placed in R0 or mirrored
north to south (MX) so that every PCS stays on the west. Until now the
mirrored placement had only been worked out on paper. ``make handoff`` now
places the abstract in a trivial top with the kit's standard tracks and
about 13 um of top area around it, in R0 with its lower left corner at
(17.28, 17.28) um and in MX at (17.28, 17.55) um
(``scripts/handoff_mirror.tcl``). It counts the block pins whose centre
line lies on a track of the top, routes every pin to a pin on the top's
edge, and fails on a pin off track, a net without wires, a line in the
router's violation report, or a router error.

M6 pins cannot be mirrored
--------------------------

On the layout of the fifth whole sign-off run, whose west and east pins
alternate M4 and M6, R0 passed and MX failed:

.. code-block:: text

   handoff_mirror: MX pins on M5: 121, on a track 121, off 0
   handoff_mirror: MX pins on M6: 550, on a track 0, off 550
   handoff_mirror: FAIL: MX: 550 pins on M6 lie off the top's tracks
   handoff_mirror: MX pins on M4: 551, on a track 551, off 0
   [ERROR DRT-0073] No access point for u_block/eg_credit (ilkn_rx). 424 pins have none ...

The M4 tracks lie at y = 0.012 + 0.048 n um and the M6 tracks at
0.016 + 0.064 m um. A mirror about the line y = c maps the M4 set onto
itself only for c = 0.012 + 0.024 k, and the M6 set only for
c = 0.016 + 0.032 j, and the two never meet (they differ by 0.004 um
modulo 0.008). So no origin puts an MX instance's M4 and M6 pins on the
standard tracks at once, whatever the die height. A second M6 track
pattern through the mirrored pins (offset 0.024 um) put all 550 on a
track in a scratch run, but the router still found no access to the same
424 pins, so the top cannot repair it with tracks of its own.

The west and east pins are now all on M4 (``flow/floorplan.cfg``), and the
floorplan check requires it. With 522 pins on the west edge and 579 on
the east, M4 has room: the pins stand about 0.23 and 0.15 um apart, every
fifth and every third M4 track. The layout was built again (sixth whole
sign-off run, ``signoff_6.rst``), and both placements pass:

.. code-block:: text

   handoff_mirror: MX pins on M5: 121, on a track 121, off 0
   handoff_mirror: MX pins on M4: 1101, on a track 1101, off 0
   handoff_mirror: MX routed, 1222 nets, 0 without wires, 0 violations
   handoff_mirror: PASS MX

Pin access with OpenROAD's router
---------------------------------

The block's own detailed routing runs in OpenROAD, so the trial was also
run with OpenROAD's router, by hand (``openroad ... scripts/handoff_mirror.tcl``
with the same settings). On the first M4-pin layout it stopped in both
orientations with ``[ERROR DRT-0073] No access point for
u_block/scan_in[10]``, an M5 pin on the north edge. The abstract showed
why: the block had routed signal wires on the outermost M4 and M6 tracks
along that edge (an M6 wire at y = 128.192 to 128.224 um over x = 43.4 to
62.2 um, an M4 wire below it), over the ends of the M5 pins. Two scratch
copies of the abstract routed clean in R0, one without the M4 and M6
shapes within 0.1 um of the north edge and one without the obstructions
that overlap a pin.

The global route stage now puts a 0.1 um obstruction band along each die
edge on the two layers beside that edge's pin layer (M4 and M6 on the
north and south edges, M3 and M5 on the west and east), and the abstract
is written without those obstructions (``flow/global_route.tcl``,
``flow/views.tcl``). The layout was redone from global routing and signed
off (``signoff_6.rst``, second run). On it:

.. list-table::
   :header-rows: 1

   * - Layout
     - Router
     - R0
     - MX
   * - fifth run (M4 and M6 pins)
     - the router
     - pass
     - 550 pins off track, no access to 424
   * - fifth run
     - OpenROAD
     - no access (``scan_in[0]``)
     - no access (``eg_data[107]``, M6)
   * - sixth run, first (M4 pins)
     - the router
     - pass
     - pass
   * - sixth run, first
     - OpenROAD
     - no access (``scan_in[10]``)
     - no access (``scan_in[10]``)
   * - sixth run, second (M4 pins, edge band)
     - the router
     - pass
     - pass
   * - sixth run, second
     - OpenROAD
     - pass
     - 68 violations

The fifth run's MX trial with OpenROAD stood at (12.96, 13.23) um, which
puts the mirrored M4 pins on the same tracks as the origin above, and
every other trial at the origins of ``make handoff``.

The 68 violations of OpenROAD's router in MX are all ``Lef58EolKeepOut``
on M5, two at each of the 34 test pins (``test_mode``, ``scan_en``,
``scan_in`` and ``scan_out``), where the top's wire meets the pin. A
scratch copy of the abstract without the 68 obstructions that overlap a
pin (the pins' own wires, which the abstract writes as obstructions)
routed with no violation, so the rule is met by the metal and broken only
against the abstract's own-wire obstructions. This stays open: a top that
OpenROAD routes with an MX instance needs those obstructions trimmed, or
its test pins checked by hand. ``make handoff`` runs the trial with
the router, which passes both placements.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - First failing line
   * - abstract of the fifth run, MX
     - placement trial
     - ``handoff_mirror: FAIL: MX: 550 pins on M6 lie off the top's tracks``
   * - routed DEF of the fifth run
     - floorplan check
     - ``check_floorplan: FAIL (550 faults)``, ``port eg_data[185] is on M6``
   * - second run's abstract in MX, OpenROAD's router
     - placement trial, violation count
     - ``handoff_mirror: FAIL: MX: 0 nets without wires and 68 routing violations``

The violation count first read 204 on that report, counting the indented
detail lines, which start with a tab, and was fixed before the layout was
committed. No clean top with a violation was made for the router,
whose report on a clean route is empty.

Not checked
-----------

The trial top has no power grid, no routing blockages over the block and
no neighbours, and it routes only the block's own pins to its edge, so it
shows that each pin can be reached on the kit's standard tracks, not that
a real top routes. Placements other than the two origins above were not
tried.
