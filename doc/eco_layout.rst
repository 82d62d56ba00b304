ECO layout
==========

The late change in the scan lane is made as an ECO on the frozen lane's
routed database. The frozen RTL, flow scripts and stages stay as they are,
so ``make lane-final`` still rebuilds the frozen database, and the ECO stage
starts from it. The ECO may touch at most 3% of the lane's instances and
keeps the outline, the pins and the memories where they are.

How the ECO is built
--------------------

``make lane-eco`` runs ``eco/lane_eco.tcl`` in the router on the frozen
lane's final database and constraints, with the netlist edit of
``eco/lane_edit.tcl``. The script does the following:

1. It records the place, status and pin connections of every cell.
2. It starts an incremental global route and sources the edit.
3. It stops if the edit removed a cell or left an input open, and places
   each new cell that the edit left unplaced at the middle of the pins on
   its nets.
4. It takes out the fill and decap cells over each new cell, 2 um to either
   side and one row above and below.
5. It locks every start cell, fill included, legalises the new cells, and
   gives the start cells their status back. A start cell that moved stops
   the run.
6. It destroys the wires of every net whose pins changed, ends the
   incremental global route, and routes in detail. Antennas are repaired
   and routed again only where the check finds a violation.
7. It fills the rows again with cells named ``ECO_FILLER_*`` and writes
   the database as the step before the flow's final report.

The stage then runs the flow's own final report and GDS merge on that
database, as the variant ``eco`` of the lane, which gives the netlist, DEF,
SPEF and GDS in the same way as the frozen lane's final stage.
``make lane-eco-views`` writes the LEF, and the Liberty and SPEF of each
corner, each corner in a session of its own, from constraints without
``set_driving_cell``. Each corner's SPEF comes from its own extraction, but
the platform has one set of extraction rules, so the three differ only by
rounding in the last digit of a few values. The hand-off files are in ``build/pme_lane_eco``.

Writing the edit
----------------

The edit is a Tcl file of the router's netlist commands: ``make_net``,
``make_instance``, ``connect_pin`` and ``disconnect_pin``. It runs inside
the ECO script, which gives it these procedures:

.. list-table::
   :header-rows: 1

   * - Procedure
     - What it does
   * - ``location_of NAME``
     - Returns the place of a cell, in um.
   * - ``take_spare MASTER X Y``
     - Returns the unused spare of that cell type nearest to the point, with
       its inputs taken off the tie net (the clock aside) and its
       ``dont_touch`` cleared. Every input must then be connected by the
       edit.
   * - ``place_cell NAME X Y``
     - Puts a new cell at a point, in um, for legalisation to start from.
   * - ``join_scan_chain NAME``
     - Puts a scan flop into the chain of its nearest chained flop, just
       ahead of it, on that flop's scan enable.

To find what the edit must change, run the ECO once with an edit that
changes nothing and then ``make lane-eco-equivalence``. The check compares
the frozen netlist with the patched RTL and lists the points that differ,
that is the registers, outputs and memory inputs whose logic the change
alters. The patched RTL's netlist in ``build/eco/pme_lane/synth.v`` shows
the new logic in front of each of them, with registers under their RTL
names.

Use the spare cells first. Placement left 58 clusters on a 12 um grid over
the logic, each with a tie cell and two ``NAND2x1``, two ``NOR2x1``, two
``INVx1``, an ``AOI22x1``, an ``OAI22x1``, an ``XOR2x1``, a ``BUFx2`` and
two ``SDFHx1``. Add new cells only where no spare of the right kind is
near. Never delete a cell: take it out of use by moving its loads, since a
removed cell fails the frozen placement check.

A spare flop that takes part in the function must join a scan chain with
``join_scan_chain``. Its clock pin is on the clock tree already. A flop
whose scan input stays tied is counted as a spare by the scan check, so it
would be left out of every chain without a fault.

The ECO repairs no timing. Check ``build/pme_lane_eco/route_timing.txt``
after the stage, and add repair commands to the edit only where a path
fails, because every cell that a repair touches counts against the 3%.

Checks and sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``make lane-eco-count``
     - The share of the frozen lane's logic instances that the ECO added,
       removed, resized or reconnected, at most 3% (``tests/eco``).
   * - ``make lane-eco-equivalence``
     - The ECO's routed netlist against the patched RTL, as
       ``build/eco/designs/pme_lane.json`` lists it.
   * - ``make lane-eco-scan-check``
     - A shift through every scan chain of the ECO's routed netlist.
   * - ``make lane-eco-signoff``
     - The whole sign-off run of ``signoff/pme_lane_eco.toml``.
   * - ``make top-eco-gds``
     - The top's GDS merged again with the ECO lane's.
   * - ``make top-eco-signoff``
     - The whole sign-off run of ``signoff/flathead_pme_eco.toml``.
   * - ``make eco-flat-timing``
     - Flat timing in both modes at both corners, with the ECO lane in all
       four places.
   * - ``make eco-signoff``
     - All of the above in order, each run even when an earlier one fails.

``signoff/pme_lane_eco.toml`` takes the frozen lane's limits and port
budget. Its synthesized netlist is the patched RTL's, since the function
changes. Its frozen table holds the frozen lane's ports, clock tree,
placement, pins and outline. Fill and decap cells are not held, so the
fill that the ECO takes out needs no exception. Its goal bounds the share
of cells that the sign-off command counts as added, removed or resized
at 3%. Cells whose pins moved to other nets are not among those figures,
so ``make lane-eco-count`` counts them as well and fails above the same
share.

``signoff/flathead_pme_eco.toml`` signs off the top with the ECO lane's
views in all four places. The top's own layout is the frozen one, and its
frozen table holds the top's routed netlist. Only the merged GDS is new.

Results
-------

``eco/lane_edit.tcl`` holds the leading-digits change: the spare scan flop
``spare_41_11`` becomes ``open_is_digit`` on its own clock leaf, each
slot's first-address select is widened by the seventh card digit, the
packet-end flags are gated, and the carry reads ``span_open`` alone. It
adds 100 cells, takes 12 spares and reconnects 211 instances, 313 of the
lane's 23,913 (1.31%). The ECO lane's run and the top's run with it both
say SIGNOFF PASS (``runs/pme_lane_eco.rst``, ``runs/eco_signoff.rst``).
Before the change, a stand-in edit that left the function unchanged proved
the stage and its checks, and its runs are kept in the same record.
