Hand-off views read back
========================

The chip takes ``ilkn_rx`` as a flat hard block, and the top reads it
through the views that ``make handoff`` writes: the GDS, the abstract, the
Liberty model at SS, TT and FF, the netlist, the SPEF of each corner, the
SDC of the func, shift and capture modes, and the pin order of the west
(PCS) and east (packet buffer) edges. This record reads each view back once,
as the top would use it, on the routed block of the clean2 build (the
outline of 190.08 x 129.60 um, 55,259 cells and macros). The scripts are
those of commit 10a3d0d with the read-back added. The same command is to be
run again on the new outline.

Build and command
-----------------

The layout of the clean2 build was taken as it was (``final.def``,
``8_route.odb`` and ``final.gds``), and make rebuilt the views, the pin
order and the checks in a folder of their own:

.. code-block:: text

   B=/var/cache/ilkn_rx/h_views_m3/build
   make -f Makefile -f scripts/handoff.mk BUILD=$B \
        -o $B/layout/final.def -o $B/layout/8_route.odb handoff

The ``-f scripts/handoff.mk`` stands in for the include line that the
Makefile does not have yet, and the two ``-o`` keep make from rebuilding the
layout. The run took 91 s of wall time, the three view sessions included.
The abstract, the three Liberty files, the netlist and the functional SDC
came out equal to those of the clean2 build, line for line below their
header, so ``flow/views.tcl`` was left as it is.

``make handoff`` ends with the list of views:

.. code-block:: text

   GDS                                    .../build/layout/final.gds
   abstract (LEF)                         .../build/views/ilkn_rx.lef
   Liberty, ss                            .../build/views/ilkn_rx_ss.lib
   netlist                                .../build/views/ilkn_rx.v
   SPEF, ff                               .../build/views/ilkn_rx_ff.spef
   SDC, capture mode                      .../build/views/ilkn_rx_capture.sdc
   pin order, west edge (PCS)             .../build/views/ilkn_rx_pins_west.txt
   pin order, east edge (packet buffer)   .../build/views/ilkn_rx_pins_east.txt
   hold-buffer area report                .../build/views/hold_buffer_area.rpt

Results
-------

Every read-back passed on the clean2 build.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - How the top uses it
     - Result
   * - Liberty SS, TT, FF and abstract
     - ``scripts/handoff_check.tcl``, router
     - a top that instantiates the block, one scene a corner, with the
       functional SDC
     - 1,222 pins agree in name and direction, every interface timed on
       its clock, every figure in corner order, no estimate
   * - netlist, SPEF, SDC of each mode
     - ``scripts/handoff_flat.tcl``, router, once a corner
     - flat timing of the block's netlist
     - 0 names missed in each SDC, all 32 scan ports timed late and early
       on ``scan_clk`` in shift and capture
   * - netlist
     - ``scripts/netlist_check.py``
     - against the routed DEF
     - 396,660 instances, names and masters equal
   * - SPEF
     - ``scripts/netlist_check.py``
     - against the netlist
     - 56,966 nets in each corner, none missing
   * - GDS
     - ``scripts/gds_check.py``, KLayout
     - against the abstract
     - top cell, outline and 1,224 labels agree
   * - abstract, M7 band and supplies
     - ``scripts/abstract_check.py``
     - against the DEF and the floorplan settings
     - no M7 shape in the band, 12 VDD and 13 VSS straps as pins
   * - pin order
     - ``scripts/pin_order.py --edge``
     - the neighbours' pin order
     - 522 pins west, 579 east

Liberty and abstract in a top
-----------------------------

The trivial top ``ilkn_rx_top`` is written from the abstract's pins and
links against each corner's Liberty, so a pin that one view lacks stops the
link. The three corners are read as the scenes ss, tt and ff of one session,
and the timer evaluates every arc of the instance at the driving cell and
load of the SDC. The arcs found on each interface were:

.. code-block:: text

   handoff_check: rx       522 ports, setup  521, hold  521, clock to output    1, no arc  0
   handoff_check: egress   578 ports, setup    1, hold    1, clock to output  577, no arc  0
   handoff_check: apb       81 ports, setup   45, hold   45, clock to output   34, no arc  2
   handoff_check: resets     3 ports, setup    3, hold    0, clock to output    0, no arc  0
   handoff_check: scan      32 ports, setup   16, hold    0, clock to output   16, no arc  0
   handoff_check: clock pin clk_rx   insertion SS 212.1, TT 163.4, FF 136.6 ps
   handoff_check: clock pin clk_core insertion SS 182.7, TT 140.4, FF 118.2 ps
   handoff_check: clock pin pclk     insertion SS 170.8, TT 132.1, FF 111.6 ps
   handoff_check: 0 figures out of corner order, 0 ports marked as estimates, .../liberty_arcs.tsv

``rx_*`` and ``fc_high_water`` are on ``clk_rx``, ``eg_*`` on ``clk_core``
and ``apb_*`` on ``pclk``. The resets and the scan heads have a setup arc
and no hold arc, because the SDC cuts their hold. ``apb_paddr[1:0]`` have
no arc in any corner, and the netlist has no path at them either, since
the block ignores them (*Interface*, section "Ports"). ``scan_clk``, ``test_mode`` and
``scan_en`` have no arc in the functional views, as intended. The scan
ports are timed on ``scan_clk`` by the flat read-back below.

A setup or a hold arc alone need not grow from FF to SS, because it is a
difference between data and clock delays. For example, the rising setup
arc of ``rx_data[0]`` is -70.1 ps at SS and -65.2 ps at FF. Inputs are
therefore ordered by their setup-to-hold window, or by setup plus the
clock's insertion where hold is cut, and outputs by each clock-to-output
arc. Each is larger at SS than at TT and at TT than at FF.

.. list-table:: Figures of some ports (ps, late arcs at the SDC's driver and load)
   :header-rows: 1

   * - Port
     - Figure
     - SS
     - TT
     - FF
   * - ``rx_data[0]``
     - window, rise
     - 75.4
     - 52.1
     - 43.4
   * - ``eg_data[0]``
     - clock to rise
     - 375.0
     - 265.6
     - 206.4
   * - ``eg_credit``
     - window, rise
     - 232.1
     - 161.3
     - 123.1
   * - ``apb_prdata[0]``
     - clock to rise
     - 357.0
     - 254.2
     - 198.0
   * - ``rst_rx_n``
     - setup and insertion, rise
     - 144.6
     - 99.3
     - 73.5

The closest pair over all ports was a window of the ``rx`` interface, 8.6 ps
larger at TT than at FF. The fast view holds no slow delays.

No port's worst late or early path starts or ends at a register file, at
any corner, so no Liberty arc rests on the register files' typical-only
view and none is marked as an estimate. The register files still set paths
inside the block, which the model does not carry.

Netlist, SPEF and SDC, timed flat
---------------------------------

Each corner's session links the netlist with that corner's cell libraries,
reads its SPEF and reads the three SDCs into modes of their own. Every
object lookup of the SDCs is counted, so a name that the netlist lacks is a
miss. The TT session gave:

.. code-block:: text

   handoff_flat: .../views/ilkn_rx.v linked, 396660 instances, 1222 ports
   handoff_flat: mode func, clocks clk_core clk_rx pclk, 0 names missed
   handoff_flat: mode shift, clocks scan_clk, 0 names missed
   handoff_flat: mode capture, clocks scan_clk, 0 names missed
   handoff_flat: func, 1214 of 1222 ports timed, 0 with a register file on the path
   handoff_flat: mode shift, 1214 ports with a late and an early path on scan_clk, 32 of 32 scan ports
   handoff_flat: mode capture, 1215 ports with a late and an early path on scan_clk, 32 of 32 scan ports

The SS and FF sessions gave the same lines. The eight ports without a path
in the functional mode are the four clocks, ``test_mode``, ``scan_en`` and
``apb_paddr[1:0]``. In capture mode ``scan_en`` is timed as well.

The netlist has the DEF's 396,660 instances with the same names and
masters. 341,401 of them are fillers and taps, which have no Liberty view
and link as empty boxes in a timer. The three SPEF files describe the same
56,966 nets with 85.2487 pF in all. The 1,809 nets of the netlist that they
leave out have a single pin and no wire.

GDS
---

.. code-block:: text

   gds_check: .../layout/final.gds, top cells ilkn_rx, abstract macro ilkn_rx
   gds_check: outline (0,0;190.08,129.6), extent (0,0;190.08,129.6), abstract SIZE 190.08 BY 129.6
   gds_check: 1224 abstract pins, 1224 labels, 0 pins without a label, 0 labels off their pin, 0 labels of no pin

The outline is the DIEAREA layer of the kit's layer map, and each label
must stand on a shape of its pin, on that pin's layer.

M7 band and supplies in the abstract
------------------------------------

.. code-block:: text

   abstract_check: M7 band in the DEF x 115.648 to 179.008, y 0.000 to 129.600 um; from the settings
     x 115.648 to 179.008 um (990 tracks of 0.064 um, start 0.6111 of the core, share 0.3333)
   abstract_check: .../views/ilkn_rx.lef, macro ilkn_rx: 813 M7 obstructions, 0 of them in the band;
     0 pins with a M7 shape in the band
   abstract_check: VDD: 12 M7 straps in the DEF, 12 M7 pin shapes in the abstract (10 west and 2 east of the band)
   abstract_check: VSS: 13 M7 straps in the DEF, 13 M7 pin shapes in the abstract (11 west and 2 east of the band)

The band is taken from the DEF's M7 obstruction and again from
``m7_reserved_start`` and ``m7_reserved_share`` with the core of the DEF's
rows, and the two agree. M7 is the top layer of the grid in the DEF, and
the supply pins have no shape on another layer.

Findings
--------

The functional hand-off SDC cannot be read as it is at a top that uses the
Liberty model. Its port budgets count from register clock pins inside the
block (2,362 ``-reference_pin`` options on three pins), and 19 exceptions
and register-file derates name cells and pins inside it. The timer stops
with an error at the first reference pin. The read-back takes the budgets
from the clock port, keeps one exception that also names ports for its
ports alone, and leaves the other 18 commands to the model. Budgets taken
from the clock port are looser than the block's by the clock insertion
(132 to 163 ps at TT by the model's clock-tree arcs), so a top that times
through the Liberty model must add the insertion itself or use boundary
constraints of its own. The SDCs read with no miss on the
netlist, which is where the block's constraints apply. ``flow/views.tcl``
was not changed for this, because the form of boundary constraints for the
model is a choice for the integration notes.

The netlist carries the fillers and taps, 86% of its instances. A top that
times the block flat links them as empty boxes with a warning for each
master (seven warnings).

``make model`` passes ``$(BUILD)/model`` to ``model/murphi/run.sh``, which
ignores it (*Protocol models on the frozen design*).

Seen to fail
------------

Each check was run once on a spoiled input and failed.

.. list-table::
   :header-rows: 1

   * - Input
     - Check
     - Result
   * - SS Liberty renamed as the FF view
     - Liberty in the top
     - ``FAIL: rx_valid window rise: SS 81.0, TT 59.8, FF 79.4 ps``, 3,696
       figures out of order
   * - one port marked behind a register file
     - Liberty in the top
     - ``apb_prdata[0]`` marked ``estimate, register file on the path``
   * - no port table from the flat sessions
     - Liberty in the top
     - ``FAIL: cannot read .../ports_ss.tsv from the flat read-back``
   * - one pin name changed in the functional SDC
     - netlist, SPEF and SDC
     - ``FAIL: ilkn_rx_func.sdc names 1 objects that the netlist lacks``
   * - one filler left out of the netlist
     - netlist against the DEF
     - ``FAIL: ... only in the DEF ['FILLER_0_10']``
   * - ``apb_prdata[0]`` left out of the SPEF
     - SPEF against the netlist
     - ``FAIL: ... no parasitics ['apb_prdata[0]']``
   * - abstract SIZE 190.08 BY 131.76
     - GDS
     - ``FAIL: the outline layer holds [(0,0;190.08,129.6)], the abstract gives (0,0;190.08,131.76)``
   * - pin ``rx_valid`` renamed in the abstract
     - GDS
     - ``FAIL: labels and pins disagree: no label ['rx_valid_n'] ... no pin ['rx_valid']``
   * - an M7 obstruction at x = 140 um
     - M7 band
     - ``FAIL: the abstract puts metal in the band``
   * - a DEF that does not exist
     - pin order
     - ``FAIL: cannot read ...``

Not checked
-----------

Slack at the top through the Liberty model was not judged, since the
budgets had to be taken from the clock port. Mirrored instances, antenna
data in the abstract, and the pin order against the neighbours' own pin
files were not checked. DRC and LVS of the GDS belong to sign-off. The new
outline has not been read back yet.

On the fixed outline
--------------------

``make handoff`` was run again on the layout of the fifth whole sign-off
run (fixed 1.5:1 outline, checkout at commit 220fcac, layout files of
eb70a8a), with ``-o`` on the routed DEF, database and GDS so that make took
them as built. It wrote every view, read each back and ended with the list
of files and exit 0. Every read-back passed:

.. code-block:: text

   handoff_flat: func, 1214 of 1222 ports timed, 0 with a register file on the path
   handoff_flat: mode shift, 1214 ports with a late and an early path on scan_clk, 32 of 32 scan ports
   handoff_flat: PASS                                    (each of SS, TT and FF)
   handoff_check: ss, 1222 Liberty pins, 1222 abstract signal pins, 0 missing, 0 extra, 0 of another direction
   handoff_check: clock pin clk_rx   insertion SS 220.0, TT 167.3, FF 139.8 ps
   handoff_check: 0 figures out of corner order, 0 ports marked as estimates
   handoff_check: PASS
   gds_check: outline (0,0;192.375,128.25), extent (0,0;192.375,128.25), abstract SIZE 192.375 BY 128.25
   gds_check: 1224 abstract pins, 1224 labels, 0 pins without a label, 0 labels off their pin, 0 labels of no pin
   gds_check: PASS
   netlist_check: build/views/ilkn_rx.v, 395436 instances; build/layout/final.def, 395436 components,
                  338627 of them fillers and taps, 56809 cells and macros
   netlist_check: PASS
   abstract_check: macro ilkn_rx: 887 M7 obstructions, 0 of them in the band; 0 pins with a M7 shape in the band
   abstract_check: VDD: 11 M7 straps in the DEF, 11 M7 pin shapes in the abstract (10 west and 1 east of the band)
   abstract_check: VSS: 12 M7 straps in the DEF, 12 M7 pin shapes in the abstract (11 west and 1 east of the band)
   abstract_check: PASS

The clock insertion that the Liberty views carry at the clock pins is the
tree's mean arrival at the timing model's registers, so it is lower than the
largest insertion of the clock report (306.6 ps for ``clk_rx`` at SS). The
functional SDC still names pins inside the block, so at a top that uses the
Liberty model it was read with its 2,362 reference pins taken at the clock
port and 18 commands left to the model, as before.
