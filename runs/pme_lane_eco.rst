Scan lane ECO, stand-in edit
============================

The ECO stage (``doc/eco_layout.rst``) was built and run before the RTL
change exists, with a stand-in edit that leaves the function unchanged:
spare inverters ``spare_12_4`` and ``spare_12_5`` and a new ``BUFx2``
(``eco_buffer``) in front of input A of ``_20622_``, and the spare flop
``spare_12_10``, its data input tied low, joined to scan chain 0. The runs
below show that the stage, its checks and its sign-off configuration work.
They say nothing yet about the real change.

The frozen lane's database, constraints and stamps were those of the RTL
freeze build (:doc:`pme_lane_signoff`), which ``make lane-eco`` took as
unchanged. The patched RTL and its design description do not exist yet, so
a copy of ``designs/pme_lane.json`` stood in ``build/eco/designs``, and the
frozen RTL that it lists stood in for the patched RTL. ``make
do-lane-eco-synth`` synthesized it into ``build/eco/pme_lane``, the same
netlist as the frozen one.

ECO stage
---------

``make lane-eco`` took 36 s, 6 s of it in the ECO script and the rest in
the flow's final report and the two GDS merges. A second run of the stage
gave the same DEF, GDS and netlist, byte for byte::

   eco: 1 new cells, 5 start cells reconnected, 8 nets touched
   eco: removed 13 fill cells around the new cells
   eco: new cell eco_buffer (BUFx2_ASAP7_75t_R) at (68.148, 20.250)
   eco: 0 antenna violations after routing

The detailed route of the eight touched nets ended with no violation, after
two spacing violations on M2 in its first pass (the router's log lines are
in ``tools/README.rst``). The stage's own timing report
(``build/pme_lane_eco/route_timing.txt``) gave the same slack as the
frozen lane's in both modes at both corners. The views took 28 s, and the
LEF is the same as the frozen lane's.

``make lane-eco-count`` counted 6 of 23,913 logic instances (0.025%)::

   eco touched: 1 added: eco_buffer
   eco touched: 5 reconnected: \g_context[0].u_context.bytes_left[3]$_DFFE_PP_, _20622_, spare_12_10, spare_12_4, spare_12_5
   eco touched: 6 of 23913 instances touched, 0.025%, limit 3%

``make lane-eco-scan-check`` passed on the routed netlist, with chain 0 one
flop longer and one spare flop fewer::

   scan pme_lane: chain 0: 1070 flops on clk, 4 inverters between them
   scan pme_lane: 6530 scan flops, 6415 in chains, 115 spares with SI tied
   scan pme_lane: PASS

``make do-lane-eco-equivalence`` proved the ECO's routed netlist equal to
the frozen RTL in 9 s (exit 0). The same check on the edit of
``tests/cases/eco_inverted_edit.tcl``, which inverts one gate input, failed
as it must, with exit 1 and 3,379 points that differ, the first of them
the associated memory's ``ce_in`` (``tools/README.rst`` has the lines).

Sign-off runs
-------------

``signoff run signoff/pme_lane_eco.toml --only
frozen,placement,routing,timing,goals`` first failed on the frozen check,
because the configuration listed the fill under ``except``. The frozen
check does not hold fill and decap cells, so nothing matched the entry::

   FAIL  frozen       6 of 7 items passed, 125 s
           fail listed: 1 frozen.except names that match no change: FILLER_*

Without the entry the same run passed every check it ran (10 minutes with
``-j 4``, 5.0 GB at most), and so did a run with ``--only
logic,layout,decks`` (22 minutes, 5.5 GB)::

   PASS  frozen       6 of 6 items passed, 110 s
   PASS  slack        36 of 36 items passed, 360 s
   PASS  goals        2 of 2 items passed, 0 s
           pass eco_changed_pct: 0.0041824 (at most 3)
   PASS  equiv        6 of 6 items passed, 219 s
   PASS  rtl          6 of 6 items passed, 587 s
   PASS  ir           2 of 2 items passed, 1163 s
   PASS  drc          3 of 3 items passed, 1288 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen lane (whole run)
     - Stand-in ECO (runs above)
   * - Setup WNS, func SS, FF
     - +66.0 ps, +169.4 ps
     - +66.0 ps, +169.4 ps
   * - Hold WNS, FF, SS
     - +2.4 ps, +16.4 ps
     - +2.4 ps, +16.4 ps
   * - Cells placed, cell area
     - 23,909, 3,855.8 um2
     - 23,910, 3,855.9 um2
   * - Cells added, removed, resized (sign-off's frozen check)
     -
     - 1, 0, 0; 8 nets rerouted
   * - Power, IR drop VDD and VSS
     - 34.6 mW, 0.35% and 0.35%
     - 34.6 mW, 0.35% and 0.35%
   * - DRC, LVS, routing
     - clean
     - clean (258 rules on 36 of 153 windows), clean, 0 violations

A run with ``--only lock,design,gatesim`` (18 minutes) passed all 24 gate
runs, the frozen bench's twelve on the stand-in synthesized netlist and on
the ECO's routed netlist::

   PASS  gatesim      24 of 24 items passed, 1081 s

For the top, ``signoff run signoff/flathead_pme_eco.toml --only
lock,frozen,macros`` first failed on the frozen check, whose start was the
top's final DEF. The top's layout does not change, so that start was the
final layout itself, which the command refuses::

   ERROR frozen       0 of 1 items passed, 9 s
           error run: frozen.start is the final layout itself

The start is now the frozen top's routed netlist, and the frozen check
passed on ports, netlist and clock tree, as did lock and macros with the
ECO lane's views. ``make top-eco-gds`` merged the top's GDS again with the
ECO lane's in 33 s, and the merged ``pme_lane`` cell holds the ECO lane's
307,459 instances, against 307,442 in the frozen one.

``make do-eco-flat-timing`` timed the whole block with the ECO lane in all
four places, from each level's flow parasitics for the lane (no whole
sign-off run of the ECO lane exists yet) and the sign-off runs' for the top
and the mask partition. It gave the same figures as the same run with the
frozen lane's flow files: setup +78.0 ps at SS and +268.2 ps at FF, hold
+27.8 ps and +9.1 ps, in the functional mode, and setup +291.9 ps at SS in
the shift mode.

Not run
-------

No whole sign-off run was made, of the lane or the top. The bench,
coverage and mutants were not run on the ECO, since the patched RTL and
bench do not exist yet, and the gate runs used the frozen bench. The DRC deck ran on 36 of the lane's 153 windows,
and the record does not show whether one of them holds the edit. The top
was run only for lock, frozen and macros.
