ECO layout
==========

A late change in the scan lane is made as an ECO on the lane's routed
database. The release's RTL, flow scripts and stages stay as they are, so
``make lane-final`` still rebuilds that database, and the ECO stage starts
from it. The ECO may touch at most 3% of the lane's instances and keeps the
outline, the pins and the memories where they are. The change to the
sources that goes with it is described in *ECO stage*.

How the ECO is built
--------------------

``make lane-eco`` runs ``eco/lane_eco.tcl`` in the router on the lane's
final database and constraints, with the netlist edits in ``eco/edits``.
With no edit listed, the target stops before any layout work (*ECO stage*,
"With no change listed"). The script does the following:

1. It records the place, status and pin connections of every cell.
2. It starts an incremental global route and sources the edits in name
   order.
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
SPEF and GDS in the same way as the lane's own final stage.
``make lane-eco-views`` writes the LEF, and the Liberty and SPEF of each
corner, each corner in a session of its own, from constraints without
``set_driving_cell``. Each corner's SPEF comes from its own extraction, but
the platform has one set of extraction rules, so the three differ only by
rounding in the last digit of a few values. The ECO lane's views are in
``build/pme_lane_eco``.

Writing the edit
----------------

The edit is a Tcl file in ``eco/edits`` of the router's netlist commands:
``make_net``, ``make_instance``, ``connect_pin`` and ``disconnect_pin``. A
trial edit can also be named on the command line, such as ``make
do-lane-eco ECO_VARIANT=trial ECO_EDIT=FILE``, and is then built beside the
ECO under its own variant. The edit runs inside the ECO script, which gives
it these procedures:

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
   * - ``rename_cell OLD NEW``
     - Renames a cell, such as a spare flop that takes its register's name,
       and keeps it among the start cells.
   * - ``place_cell NAME X Y``
     - Puts a new cell at a point, in um, for legalisation to start from.
   * - ``join_scan_chain NAME``
     - Puts a scan flop into the chain of its nearest chained flop, just
       ahead of it, on that flop's scan enable.
   * - ``register_cell NAME``, ``qn_of NAME``
     - Returns a register by its synthesized name, or the net on its
       ``QN``, and stops if it is missing.
   * - ``slot_register STAGE SLOT BIT``
     - Returns a register of the slot ring, with ``BIT`` counted in
       ``slot_t`` from ``span_ident`` (0) to ``active`` (66): bits 0 to 63
       are the slot's gated body, 64 to 66 its flags.
   * - ``pin_net INST PIN``, ``driver_of NET``
     - Returns the net on a pin, or the pin that drives a net.
   * - ``trace_back NET``
     - Follows a net back through buffers and inverters, and returns each
       net on the way with its polarity.
   * - ``net_is NET LEAVES EXPRESSION DEPTH``
     - Proves from the cells' Liberty functions that a net computes an
       expression of named leaf nets, for every value of the leaves.
   * - ``add_gate NAME MASTER PINS``
     - Adds a gate that drives a new net from the named pins.
   * - ``gate_data FLOP NAME MASTER PINS``
     - Puts a new gate between a register's data input and its old net
       (``@data`` in ``PINS``).
   * - ``nearest_tie INST``
     - Returns the tie-low net of the spare cluster nearest to a cell.

Layout repair rebuffers and swaps pins on the nets that synthesis named,
so reach every point of the edit from a register and prove it with
``net_is`` before you change it.

To find what the edit must change, run the ECO once with an edit that
changes nothing, such as a file that holds only its title, and then ``make
lane-eco-equivalence``. The check compares the lane's routed netlist with
the patched RTL and lists the points that differ, that is the registers,
outputs and memory inputs whose logic the change alters. The patched RTL's
netlist in ``build/eco/pme_lane/synth.v`` shows the new logic in front of
each of them, with registers under their RTL names.

Use the spare cells first. Placement leaves clusters on a 12 um grid over
the logic, each with a tie cell and two ``NAND2x1``, two ``NOR2x1``, two
``INVx1``, an ``AOI22x1``, an ``OAI22x1``, an ``XOR2x1``, a ``BUFx2`` and
two ``SDFHx1`` (58 clusters in release 1.0's lane). Add new cells only
where no spare of the right kind is near. Never delete a cell: take it out
of use by moving its loads, since a removed cell fails the frozen placement
check.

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
     - The share of the lane's logic instances that the ECO added, removed,
       resized or reconnected, at most 3% (``tests/eco``).
   * - ``make eco-count-test``
     - The count on two small hand-written netlists: the small edit must
       pass and the large edit must fail. It needs no layout and runs in CI.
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

``signoff/pme_lane_eco.toml`` takes the lane's locked limits and port
budget. Its synthesized netlist is the patched RTL's, since the function
changes. Its frozen table holds the routed lane's ports, clock tree,
placement, pins and outline. Fill and decap cells are not held, so the
fill that the ECO takes out needs no exception. A spare flop that the edit
renames, as release 1.0's edit did, needs an exception under its old and
new names, with its reason. Its goal bounds the share
of cells that the sign-off command counts as added, removed or resized
at 3%. Cells whose pins moved to other nets are not among those figures,
so ``make lane-eco-count`` counts them as well and fails above the same
share.

``signoff/flathead_pme_eco.toml`` signs off the top with the ECO lane's
views in all four places. The top's own layout is the one that ``make
signoff`` routed, and its frozen table holds the top's routed netlist. Only
the merged GDS is new.

Release 1.0
-----------

Release 1.0's edit made the leading-digits change in the routed lane: the
spare scan flop ``spare_41_11`` became ``open_is_digit`` on its own clock
leaf, each slot's first-address select was widened by the seventh card
digit, the packet-end flags were gated, and the carry read ``span_open``
alone. It added 100 cells, took 12 spares and reconnected 211 instances,
313 of the lane's 23,913 (1.31%). The ECO lane's run and the top's run with
it both said SIGNOFF PASS (*Scan lane ECO in the routed database*, *Sign-off
before and after the ECO*). Release 1.1 has the change in the RTL, and the
edit is no longer in ``eco/``.
