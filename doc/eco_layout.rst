ECO layout
==========

A late change in the scan lane is made as an ECO on the lane's routed
database. The release's RTL, flow scripts and stages stay as they are, so
``make lane-final`` still rebuilds that database, and the ECO stage starts
from it. The ECO may touch at most 3% of the lane's instances and keeps the
outline, the pins and the memories where they are. The change to the
sources that goes with it is described in *ECO stage*.

By default the ECO is metal-only: the base layers of the routed lane count
as committed, so no cell is added, removed, moved, resized or swapped, fill
and decap included. The edit may only reconnect pins of placed cells and
take the spare gates that placement left in clusters over the logic, with
their tie cells. ``ECO_METAL_ONLY=0`` gives the full mode, in which an edit
may also add cells, which are then legalised into the rows.

How the ECO is built
--------------------

``make lane-eco`` runs ``eco/lane_eco.tcl`` in the router on the lane's
final database and constraints, with the netlist edits in ``eco/edits``.
With no edit listed, the target stops before any layout work (*ECO stage*,
"With no change listed"). The script does the following:

1. It records the master, place, orientation, status and pin connections of
   every cell.
2. In the metal-only mode it replaces every command that would add, remove,
   move or resize a cell (``make_instance``, ``delete_instance``,
   ``replace_cell``, ``insert_buffer``, ``remove_buffers``,
   ``repair_design``, ``repair_timing``, ``repair_antennas``,
   ``detailed_placement``, ``filler_placement``, ``remove_fillers``,
   ``odb::dbInst_create``, ``odb::dbInst_destroy`` and the script's own
   ``place_cell``, ``add_gate`` and ``gate_data``) by one that stops the
   run with ``FLW-0980``.
3. It starts an incremental global route and sources the edits in name
   order.
4. It stops if the edit removed a cell or left an input open. In the
   metal-only mode it also stops (``FLW-0981``, ``FLW-0982``) if any cell is
   new or changed its master, place, orientation or status, which catches
   a change made by odb calls that the guards do not see.
5. In the full mode it places each new cell at the middle of the pins on
   its nets, takes out the fill and decap cells over it, 2 um to either side
   and one row above and below, locks every start cell, legalises the new
   cells, and gives the start cells their status back. A start cell that
   moved stops the run.
6. It destroys the wires of every net whose pins changed, ends the
   incremental global route, and routes in detail. In the full mode
   antennas are repaired and routed again where the check finds a
   violation. In the metal-only mode a violation stops the run
   (``FLW-0983``), since diodes would be new cells.
7. In the full mode it fills the rows again with cells named
   ``ECO_FILLER_*``. In the metal-only mode it checks every cell against
   the start once more. It then writes the database as the step before the
   flow's final report.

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

The edit is a Tcl file in ``eco/edits`` of the database's connection calls
(``odb::dbNet_create``, and ``connect`` and ``disconnect`` on a pin) and, in
the full mode only, the router's ``make_instance``. A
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
   * - ``spare_gate MASTER X Y INPUTS``
     - Takes the nearest spare of a gate type (or a spare taken before, by
       its name), connects its inputs in pin order and returns the new net
       on its output.
   * - ``reserve_pin_gates INST PIN OPERATION``
     - Takes the two spares that ``add_product`` puts on a pin's path, so
       that an edit can reserve them for every pin before it takes the rest.
   * - ``add_product INST PIN OPERATION LITERALS``
     - ORs a product of literals into the net on an input pin (``or``), or
       masks it out (``andnot``), from spare NAND2, NOR2, INV and AOI22
       gates. Each literal is a net and whether the net is the literal (1)
       or its complement (0).
   * - ``spare_buffer NET LOADS``
     - Moves the listed load pins of a net to a spare buffer's output, which
       is the metal-only way to mend a slow net.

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

A metal-only edit uses only the spare clusters that placement leaves
(*Spare cells*), and spares of several clusters may be combined. In the full
mode, add new cells only where no spare of the right kind is near. Never
delete a cell: take it out of use by moving its loads, since a removed cell
fails the frozen check.

A spare flop that takes part in the function must join a scan chain with
``join_scan_chain``. Its clock pin is on the clock tree already. A flop
whose scan input stays tied is counted as a spare by the scan check, so it
would be left out of every chain without a fault.

The ECO repairs no timing on its own, because every cell that a repair
touches counts against the 3%, and in the metal-only mode repair commands
would add or resize cells. Check ``build/pme_lane_eco/route_timing.txt``
after the stage. Where a path fails, mend it in the edit with spares and
rerouting alone: move loads to a spare buffer with ``spare_buffer``, or take
a gate on the path from a nearer cluster, as ``reserve_pin_gates`` does.

Spare cells
-----------

Every level gets spare clusters after its second global placement, from
``flow/common/spares.tcl``. A cluster is a ``TIELOx1`` and the level's list
of cells, stacked in four rows. Every gate input goes to the cluster's tie
cell (net ``spare_N_low``), and so do the ``D``, ``SI`` and ``SE`` of a
spare flop, whose ``CLK`` is on ``clk``. The gates and the tie cell are
dont_touch. The flops are left free, because the tree builder must reach
them, and they stay out of the scan chains. Clusters stand on a grid over
the core, but not on a macro or within 3 um of one. Where the level sets a
reach, more clusters are added until every um of the placement rows lies
within that distance (x plus y) of a cluster. These fill the pin channels
between macros, the strip above the mask partition and the rows between
macros that stand back to back, where a cluster is stacked in one column.
A cluster in one of the top's placement regions joins that region's group.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid (um)
     - Reach (um)
     - Cells in a cluster
   * - ``pme_lane``
     - 12
     - none
     - 2 ``NAND2x1``, 2 ``NOR2x1``, 2 ``INVx1``, ``AOI22x1``, ``OAI22x1``,
       ``XOR2x1``, ``BUFx2``, 2 ``SDFHx1``
   * - ``pme_mask``, ``flathead_pme``
     - 15
     - 15
     - 3 ``NAND2x1``, 2 ``NOR2x1``, 2 ``INVx1``, ``NAND3x1``, ``OAI21x1``,
       ``AOI22x1``, ``BUFx2``, ``SDFHx1``

The mask partition's and the top's mix follows what the lane's two edits
used. Release 1.2's metal-only edit took 31 NAND2, 22 NOR2, 11 INV and one
AOI22, and no OAI22, XOR2 or BUF, so the cluster holds three NAND2, two NOR2
and two INV and drops the OAI22 and the XOR2. Release 1.0's edit took 11
spare inverters and one spare flop, and added 100 cells, because the lane
had no three-input spare. Of those, 88 were three-input functions (33
OA21, 22 NAND3, 11 OAI21, 11 AND3 and 11 OR3). A NAND3 and an OAI21, each
with a spare inverter where the polarity needs it, give all of them, so
the cluster holds one of each. The AOI22 and the BUFx2 stay for an and-or
term and for splitting a load. One spare flop of the lane's 116 was used in
two edits, so one flop in each cluster is enough.

The cluster count follows from the distance that an edit must wire. On the
lane's placed database every placed cell has a spare of each type within
17.6 to 19.5 um, 5.7 to 6.6 um on average. The mask partition and the top
have more area beside their macros and in narrow strips than the lane, so
they take a 15 um grid with a reach of 15 um, which holds every gate type
there closer than in the lane (*Spare cells for release 1.3*).

``make spare-report`` writes, for each level, the spares by type, how many
of them are still free (output open, inputs on the tie net or the clock)
and the farthest placed cell from a free spare of each type
(``build/LEVEL/spares_STAGE.txt``). Taps, fill, decap and the spares
themselves are not counted as placed cells. It reads the placed database
unless ``SPARE_STAGE`` names another stage, such as ``6_final``, and it
fails when a level has no spare or its database is missing.

Checks and sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``make eco-edit-check``
     - The committed edit (``ECO_FIND_EDIT``) against the one that
       ``eco/find_edit.py`` writes from the lane's routed netlist and the
       patched RTL's synthesis for ``ECO_FIND_COUNT``.
   * - ``make eco-metal-test``
     - The metal-only mode on two edits that must fail: one that adds a
       buffer (``FLW-0980``) and one that moves a spare by odb
       (``FLW-0982``).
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

``eco-count-test`` needs no layout and runs in CI. Every other target of
this table needs the routed lane, which it builds first, and all but
``eco-metal-test`` also need an edit in ``eco/edits``. ``make eco-trial``
(*ECO stage*, "Trial change") runs the edit finder, the metal-only stage,
the touch count, the edit tables and the equivalence check on a trial
change, with no edit in ``eco/edits``.

``signoff/pme_lane_eco.toml`` takes the lane's locked limits and port
budget. Its synthesized netlist is the patched RTL's, since the function
changes. Its frozen table starts from the release's routed lane and holds
the base layers, ports, clock tree, pins, pin order and outline, and lists
no exception. Its goal bounds the share of cells that the sign-off command
counts as added, removed or resized at 3%, which a metal-only edit leaves at
0. Cells whose pins moved to other nets are not among those figures, so
``make lane-eco-count`` counts them as well and fails above the same share.

``signoff/flathead_pme_eco.toml`` signs off the top with the ECO lane's
views in all four places. The top's own layout is the one that ``make
signoff`` routed, and its frozen table holds the top's routed netlist. Only
the merged GDS is new.

Finding a card-point edit
-------------------------

``eco/find_edit.py`` writes the edit for a change that lets every match
slot set its card point at one more count, as release 1.2's and the trial
change do. It simulates the routed netlist and the patched RTL's synthesis
between registers, 64 patterns a word with half of them at the given count
(``--count``, the count before the step), and tries the term "count is N"
ORed into, or masked out of, each input pin in the cone of the slot's
points. It writes the first pin at which the whole netlist then matches the
patched synthesis, with the nets that carry the count's bits (the count
registers' ``QN``, or for slots 0 and 1 the nets after the restore's
select, which equal the count outside a restore). The edit reserves the two
gates on each pin's path first and then builds each slot's product of five
count literals from the next spares. It stops when a slot shows no
difference, since the patterns then miss the change, and when no single pin
takes the term. ``scripts/eco_edit_report.py`` prints the pins moved and
the spares taken by type and cluster from the netlists before and after and
the stage's log.

Earlier releases
----------------

Release 1.2's edit, ``eco/edits/twelve_digit.tcl`` at commit ``6029cc4``,
was written by the edit finder for a count of 11. It let each of the 11
match slots set its point at 12 digits, took 65 spare gates and reconnected
76 instances of release 1.1's routed lane (0.31%), and the ECO lane and the
top with it passed sign-off (*Release 1.2: twelve-digit cards as a
metal-only ECO*). Release 1.3 has the rule in the RTL, and the edit is no
longer in ``eco/``.

Release 1.0's edit made the leading-digits change in the routed lane: the
spare scan flop ``spare_41_11`` became ``open_is_digit`` on its own clock
leaf, each slot's first-address select was widened by the seventh card
digit, the packet-end flags were gated, and the carry read ``span_open``
alone. It added 100 cells, took 12 spares and reconnected 211 instances,
313 of the lane's 23,913 (1.31%). The ECO lane's run and the top's run with
it both said SIGNOFF PASS (*Scan lane ECO in the routed database*, *Sign-off
before and after the ECO*). Release 1.1 has the change in the RTL, and the
edit is no longer in ``eco/``.
