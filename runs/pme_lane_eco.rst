Scan lane ECO in the routed database
====================================

The leading-digits change (*Leading-digits ECO*) is applied to the frozen
lane's routed database by ``eco/lane_edit.tcl``, which the ECO stage
(``make lane-eco``) sources before it legalises the new cells, reroutes the
touched nets and refills the rows. The figures below come from the edit of
commit ``afc4f85`` on the frozen lane of RTL freeze.

What the edit does
------------------

Layout repair rebuffered and swapped pins on the nets that synthesis named,
so the edit names no synthesized cell. It starts from registers and follows
nets back through buffers and inverters, and it proves each point it finds
by evaluating the cells' Liberty functions over every value of the
registers that feed it. A point that does not prove stops the stage.

``open_is_digit``
   The byte-step digit term is the input of ``open_card``'s data cell that
   equals ``event_valid && !event_end && event_is_digit`` (net ``_12046_``).
   It drives the data input of spare scan flop ``spare_41_11``, 8.9 um from
   ``open_card`` and already on clock leaf ``clknet_leaf_61_clk``. The flop
   takes the register's name ``u_track.open_is_digit$_DFF_P_`` and joins the
   chain ahead of ``u_track.track_ring[3][12]``.

Seventh-digit select, for each of the 11 slots
   The 15 mux cells that load ``first`` into stage 2 are found from the
   ``slot_ring[2]`` registers. Each is proved to pass ``open_address`` or
   the stage-1 ``first`` under one select net, and each select pin is sorted
   by its polarity. The roots are ``_08475_`` and the like, the inverse
   select in slots 0, 6 and 7 and the select in the others. A new OR5 and
   NAND3 decode the seventh card digit from the stage-1 ``active``,
   ``ident`` and ``count`` with ``open_is_digit``. An OAI21 drives the
   widened select and an OA21 its inverse, both from the nearest net that
   carries the inverse select, and the 30 select pins of the slot move to
   them.

Packet end, for each slot
   A spare inverter gives the stage-0 ``active``, so that the register takes
   only one more load. An AND3, an OR3 and a NAND3 find an active card of six
   digits or fewer, and an OA21 in front of the ``span_pending`` register
   clears it for such a card at the end step. A second OA21 in front of the
   ``span_open`` register clears it for an idle slot at the end step. Both
   read the inverse end step (net ``_09717_``, the OR of ``event_end`` and
   ``event_valid``) through one new BUFx4.

Carry
   The cells that read both ``span_pending`` and ``span_open`` of
   ``slot_ring[1]`` (12 cells, two in slot 0) take the nearest spare
   cluster's tie-low in place of ``span_pending``.

Instances touched
-----------------

``make lane-eco-count`` compares the netlists written from the frozen and
the ECO's routed databases::

   eco touched: 101 added: \u_track.open_is_digit$_DFF_P_, eco_not_end_step_driver, ...
   eco touched: 1 removed: spare_41_11
   eco touched: 0 resized
   eco touched: 211 reconnected: \u_track.slot_ring[1][135]$_DFF_P_, ...
   eco touched: 313 of 23913 instances touched, 1.309%, limit 3%

The renamed spare flop counts once as added and once as removed.

.. list-table::
   :header-rows: 1

   * - Kind
     - Instances
     - Cells
   * - Spare flop used
     - 1
     - ``spare_41_11`` (SDFHx1), renamed
   * - Spare inverters used
     - 11
     - ``spare_42_4``, ``spare_42_5``, ``spare_44_5``, ``spare_41_5``,
       ``spare_41_4``, ``spare_40_5``, ``spare_40_4``, ``spare_43_4``,
       ``spare_43_5``, ``spare_46_4``, ``spare_37_5`` (0.8 to 21.7 um from
       their registers)
   * - New cells
     - 100
     - 33 OA21x2, 22 NAND3x1, 11 each of OAI21x1, OR5x1, OR3x1 and AND3x1,
       one BUFx4
   * - First-field mux cells reconnected
     - 165
     - two pins each
   * - Span registers reconnected
     - 22
     - data input
   * - Carry cells reconnected
     - 12
     - one pin each, to tie-low
   * - Chain neighbour reconnected
     - 1
     - scan input of ``u_track.track_ring[3][12]``

Spare NAND2, NOR2, AOI22, OAI22, XOR2 and BUF cells were not used. Each
packet-end and select function needs three or more inputs, and a chain of
two-input spares would have added cells and a gate level to every slot.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make eco-sources``, ``make lane-eco-synth``
     - 9 s, 19 s
     - patched copy and its netlist, 20,040 cells
   * - ``make lane-eco``
     - 44 s
     - 0 routing violations, 0 antenna violations, 1,045 fill cells taken
       out and 1,024 put back
   * - ``make lane-eco-count``
     - 5 s
     - 313 of 23,913 instances, 1.309%, PASS
   * - ``make lane-eco-equivalence``
     - 19 s
     - proved equivalent (exit 0)
   * - ``make lane-eco-scan-check``
     - 4 s
     - five chains of 1,069 flops and one of 1,070, SCAN PASS
   * - ``signoff run signoff/pme_lane_eco.toml --only
       frozen,equiv,rtl,slack,electrical,clocks,routing,placement --out
       build/eco-lane-try``
     - 11 minutes
     - 8 groups pass, SIGNOFF PARTIAL

The router's log of ``make lane-eco``::

   [INFO FLW-0969] Renamed spare_41_11 to u_track.open_is_digit$_DFF_P_.
   [INFO FLW-0963] Joined u_track.open_is_digit$_DFF_P_ to the chain ahead of u_track.track_ring\[3\]\[12\]$_DFF_P_.
   eco: 100 new cells, 212 start cells reconnected, 339 nets touched
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.

The sign-off groups::

   PASS  placement    4 of 4 items passed, 29 s
   PASS  frozen       7 of 7 items passed, 99 s
           note: clock_tree: frozen.except allows 2 changes
           note: placement: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  routing      6 of 6 items passed, 331 s
   PASS  electrical   13 of 13 items passed, 359 s
   PASS  slack        36 of 36 items passed, 364 s
   PASS  rtl          6 of 6 items passed, 405 s
   PASS  clocks       10 of 10 items passed, 654 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen lane, whole sign-off run
     - ECO lane, sign-off groups above
   * - Setup WNS, func SS, FF
     - +66.0 ps, +165.1 ps
     - +65.6 ps, +165.0 ps
   * - Hold WNS, func FF, SS
     - +2.4 ps, +16.4 ps
     - +2.5 ps, +16.2 ps
   * - Clock skew, port skew, clock slew
     - 14.1 ps, 8.2 ps, 34.6 ps
     - 14.1 ps, 8.3 ps, 34.9 ps
   * - Placed cells, cell area
     - 23,909, 3,855.8 um2
     - 24,009, 3,867.3 um2
   * - Wire length, router violations
     - 144,430 um, 0
     - 146,432 um, 0
   * - Cells added, removed, resized, moved
     -
     - 101, 1, 0, 0 (0.42% of the placed cells by the goal's formula, whose
       group was not run)

The frozen column is the report of the lane's whole sign-off run at RTL
freeze (*Scan lane sign-off*). The flow's own report after the ECO
(``build/pme_lane_eco/route_timing.txt``) gives setup +45.0 ps at SS and
hold +3.8 ps at FF, against +46.0 ps and +3.8 ps for the frozen lane.

Two runs that failed
--------------------

The first edit read the stage-0 ``active`` twice, once in the packet-end
gate and once in a spare inverter 6.6 um away. In slot 4 that register is
the last of chain 4 and drives ``scan_out[4]``, whose output budget is
700 ps. The flow's report put that path first::

   Startpoint: u_track.slot_ring[0][334]$_DFF_P_
   Endpoint: scan_out[4] (output port clocked by clk)
        5    3.7   71.3  116.7  333.7 ^ u_track.slot_ring[0][334]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                                 36.8   slack (MET)

The path had 63.2 ps in the frozen lane. The edit now takes the register
into the spare inverter alone, and every packet-end gate reads the
inverter's output. The path came back to 45.2 ps, and the lane's setup WNS
in the flow's report to 45.0 ps.

That edit left ``spare_41_11`` under its own name. ``make
lane-eco-equivalence`` ran 13 minutes and gave no answer, ending with
exit 2 (the check's own line is in ``tools/README.rst``). Its report showed, with the synthesis stages as hints, 165 compare points
undecided: the 15 ``first`` bits of each of the 11 slots, which are the
points that ``open_is_digit`` reaches. The synthesis stages name the
register, and the spare did not carry that name. With the spare renamed in
a copy of the netlist, the same job proved equivalence in 13 s. The edit
now renames the spare through the stage's ``rename_cell``. The frozen check
then sees ``spare_41_11`` removed and ``u_track.open_is_digit$_DFF_P_``
added in the clock tree and placement, and the ECO's sign-off configuration
exempts both names with the reason.

Checks of the edit on bad inputs
--------------------------------

Copies of the edit, each with one fault, were run on the frozen database up
to the end of the edit. Each stopped with its own error:

.. list-table::
   :header-rows: 1

   * - Fault
     - Error
   * - A register name misspelt
     - ``FLW-0970`` register not in the database
   * - ``open_address`` of the next bit in the mux search
     - ``FLW-0974`` mux reads two selects
   * - The first bit's registers taken from the next slot
     - ``FLW-0975`` mux does not read the slot's select
   * - The mux expected to pass ``open_address`` inverted
     - ``FLW-0976`` bit is not a mux of ``open_address`` and ``first``
   * - The byte-step term expected with the digit inverted
     - ``FLW-0978`` no input is the byte step of a digit
   * - The end step expected as an AND
     - ``FLW-0979`` no cell gives the inverse end step
   * - ``count[2]`` in place of ``count[3]`` in the seventh-digit decode
     - ``FLW-0980`` new select is not the old one or the seventh digit
   * - ``count[2]`` in place of ``count[3]`` in the short-card decode
     - ``FLW-0981`` new ``span_pending`` is wrong
   * - The ``active`` register's output in place of its inverse
     - ``FLW-0982`` new ``span_open`` is wrong
   * - ``span_open`` read from the wrong bit in the carry search
     - ``FLW-0983`` no carry cell reads both flags
   * - A spare name that is not a start cell renamed
     - ``FLW-0968`` no start cell to rename

Not seen to fail: ``FLW-0971`` (a pin with no net), ``FLW-0972`` and
``FLW-0973`` (a cell whose Liberty function is not read or that has no
output) and ``FLW-0977`` (a slot's mux cells that disagree on the
select's polarity). No faulty copy was built that reaches them.

Not run
-------

The ECO lane's views (``make lane-eco-views``), and the sign-off groups
other than the eight above, among them gatesim, drc, lvs, antenna, ir and
crossings, were not run on this database. Neither was the top with the ECO
lane (``make top-eco-gds``, ``make eco-flat-timing``). The stage's own
antenna check found no violation. The bench, coverage and mutants of the
patched RTL are in *Scan lane ECO at RTL*.

To repeat these runs, build the frozen lane first, then run from the
project root::

    make eco-sources lane-eco lane-eco-count lane-eco-equivalence lane-eco-scan-check
    signoff run signoff/pme_lane_eco.toml --only frozen,equiv,rtl,slack,electrical,clocks,routing,placement --out build/eco-lane-try

Stand-in edit, run before the change
------------------------------------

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
~~~~~~~~~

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
~~~~~~~~~~~~~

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
~~~~~~~

No whole sign-off run was made, of the lane or the top. The bench,
coverage and mutants were not run on the ECO, since the patched RTL and
bench do not exist yet, and the gate runs used the frozen bench. The DRC deck ran on 36 of the lane's 153 windows,
and the record does not show whether one of them holds the edit. The top
was run only for lock, frozen and macros.
