Sign-off before and after the ECO
=================================

The leading-digits ECO (``doc/eco.rst``) changed the lane alone. The
"before" runs are those of the clean-checkout ``make signoff`` of commit
``739c4ab`` (:doc:`clean_signoff`). The "after" runs are the ECO lane's and
the top's with the ECO lane in all four places, made stage by stage with
``--record`` in the build of commit ``c46b3bc`` and later: ``make
lane-eco-signoff`` and ``make top-eco-signoff``, then ``make
eco-flat-timing``. That build's frozen lane, mask partition and top equal
the clean checkout's byte for byte in DEF and GDS (the top's GDS differs
only in its time stamps, which ``strmcmp`` confirms), so before and after
stand on the same frozen layouts. The mask partition is not changed by the
ECO, and its run before is its run after.

Verdicts after the ECO::

   SIGNOFF PASS pme_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS flathead_pme_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Scan lane
---------

.. image:: pme_lane_eco_route.png
   :width: 300
   :alt: Routed ECO lane: the frozen layout with the edit's new cells and rerouted nets


The lane's ECO configuration (``signoff/pme_lane_eco.toml``) includes the
same locked limits and budget as the frozen lane's, runs the bench on the
patched RTL and its regenerated vectors, proves the routed netlist against
the patched RTL's synthesis, and holds the frozen layout in its ``[frozen]``
table: ports, clock tree, placement of every start cell, pins, pin order
and outline, with the one spare flop that became ``open_is_digit`` listed
under ``except``. Its goal on the share of added, removed and resized cells
reads 0.42%. The project's own count, which also counts every instance with
a pin on a changed net, reads 313 of 23,913 logic instances, 1.31%
(``make lane-eco-count``, limit 3%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane before (clean checkout, 739c4ab)
     - Lane after the ECO
   * - Verdict
     - PASS
     - PASS
   * - Setup WNS, func SS / FF (ps)
     - +66.0 / +165.1
     - +65.6 / +165.0
   * - Hold WNS, func SS / FF (ps)
     - +16.4 / +2.4
     - +16.2 / +2.5
   * - Setup WNS, shift SS / FF (ps)
     - +8597.0 / +8933.6
     - +8596.3 / +8933.4
   * - Hold WNS, shift SS / FF (ps)
     - +16.4 / +2.4
     - +16.2 / +2.5
   * - IR drop VDD / VSS
     - 0.35% / 0.35%
     - 0.35% / 0.35%
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - Port skew (ps)
     - 8.2
     - 8.3
   * - Cells placed (fill and taps apart)
     - 23,909
     - 24,009
   * - Cells at synthesis, sign-off's count (the top: all levels)
     - 20,190
     - 20,029
   * - Mutants caught, all / control (%)
     - 90.0 / 80.0
     - 86.7 / 85.0
   * - Instances touched by the ECO
     - -
     - 313 of 23,913 (1.31%)

Made with ``scripts/signoff_table.py``. The synthesis count after the ECO
is that of the patched RTL's synthesis, which only the equivalence proof
reads; the layout itself was not synthesized again. The mutant draw moved
with the RTL: mutant 27, a Luhn adder bit of match slot 8, now survives,
since under the new rule the dense tables' card in that slot is masked
inside a guard span. The control mutants rose from 16 to 17 of 20 with the
bench's reset sweep, which landed after ``739c4ab``.

Top with the ECO lane
---------------------

The top's own layout is the frozen one. Its GDS is merged again with the
ECO lane's (``make top-eco-gds``), and its sign-off configuration
(``signoff/flathead_pme_eco.toml``) times it with the ECO lane's views in
all four places and holds the top's ports, netlist and clock tree against
its frozen routed netlist.

The run took about 105 minutes, 100 of them in DRC. Its frozen check found no
change to the top's ports, netlist or clock tree, and its levels check read
both partitions' runs as passing on the GDS that the top merges::

   PASS  frozen       3 of 3 items passed, 87 s
   PASS  slack        42 of 42 items passed, 205 s
   PASS  clocks       16 of 16 items passed, 876 s
   PASS  ir           2 of 2 items passed, 1542 s
   PASS  lvs          7 of 7 items passed, 2315 s
   PASS  drc          3 of 3 items passed, 5997 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS flathead_pme_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Top before (clean checkout, 739c4ab)
     - Top with the ECO lane
   * - Verdict
     - PASS
     - PASS
   * - Setup WNS, func SS / FF (ps)
     - +110.4 / +287.1
     - +110.4 / +287.1
   * - Hold WNS, func SS / FF (ps)
     - +19.3 / +7.8
     - +19.3 / +7.8
   * - Setup WNS, shift SS / FF (ps)
     - +242.7 / +615.2
     - +242.7 / +615.2
   * - Hold WNS, shift SS / FF (ps)
     - +19.3 / +5.4
     - +19.3 / +5.4
   * - IR drop VDD / VSS
     - 0.84% / 0.83%
     - 0.84% / 0.83%
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - Port skew (ps)
     - 32.7
     - 32.7
   * - Cells placed (fill and taps apart)
     - 26,319
     - 26,319
   * - Cells at synthesis, sign-off's count (the top: all levels)
     - 115,236
     - 114,592
   * - Mutants caught, all / control (%)
     - 96.7 / 100.0
     - 96.7 / 100.0

The top's own paths did not move: none of its worst paths runs through an
arc of the lane that the ECO changed, and the ports of ``clk`` lie within
18.9 ps of their mean arrival at SS in both runs. Only the synthesis count
over all levels moved, with the patched lane's synthesis.

Flat timing
-----------

``make flat-timing`` before the ECO and ``make eco-flat-timing`` after it
link the routed netlists of all levels and read each instance's
parasitics from the sign-off runs, the ECO lane's in all four places:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS before
     - Setup WNS after
     - Hold WNS before
     - Hold WNS after
   * - func, SS
     - +85.6 ps
     - +85.0 ps
     - +19.4 ps
     - +19.4 ps
   * - func, FF
     - +283.1 ps
     - +283.1 ps
     - +8.2 ps
     - +7.6 ps
   * - shift, SS
     - +242.5 ps
     - +242.5 ps
     - +19.4 ps
     - +19.4 ps
   * - shift, FF
     - +615.2 ps
     - +615.2 ps
     - +7.6 ps
     - +7.6 ps

The worst hold inside each lane fell from +9.2 to +7.6 ps at FF, on the
path from ``u_track.slot_ring[1][69]`` to ``u_track.slot_ring[3][155]`` in
every lane, which the ECO's slot logic now feeds; it stays above the 5 ps
that flat timing asks of a partition. Across a partition edge the worst
hold is +24.6 ps (top to lane 0) and the worst setup +177.8 ps after the
ECO. Reports: ``build/flathead_pme/flat`` and ``build/flathead_pme_eco/flat``.

Hand-off
--------

``make handoff`` then wrote every level's views into ``build/handoff`` in
44 s: 11 files for the ECO lane and for the mask partition, 9 for the top,
each level from its passing run of the same layout. The target's own check
stops on a failed run or a layout that changed after its run. Given a copy
of the mask partition's report with another GDS checksum, it stopped with
``handoff: pme_mask: build/pme_mask/final.gds changed after the sign-off
run``, and with a failed verdict, ``handoff: pme_mask: the sign-off run did
not pass``, each with exit 1.

Release runs
------------

``signoff run --release`` ran on the frozen configurations in the clean
checkout's build, brought to commit ``3f0fb72``, whose frozen layouts are
the ones signed off above. With no ``--record``, the record check compared
each run's figures with ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Record check
   * - ``signoff/pme_lane.toml``
     - SIGNOFF PASS, 29 passed
     - 27 of 27 figures within the bar
   * - ``signoff/pme_mask.toml``
     - SIGNOFF PASS, 29 passed
     - 27 of 27 figures within the bar
   * - ``signoff/flathead_pme.toml``
     - SIGNOFF PASS, 30 passed
     - 28 of 28 figures within the bar

These runs also read the bench with the reset sweep and the span-dense
phase. The lane's caught 27 of 30 mutants and 17 of 20 in control logic,
and its bench took 34.6 s.

The ECO configurations then ran with ``--release`` in the build of the
ECO's runs, at commit ``86d19e1``, with their record checks against the
figures that the ECO's runs wrote:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Record check
   * - ``signoff/pme_lane_eco.toml``
     - SIGNOFF PASS, 30 passed
     - 28 of 28 figures within the bar
   * - ``signoff/flathead_pme_eco.toml``
     - SIGNOFF PASS, 31 passed
     - 28 of 28 figures within the bar

One ``make signoff`` from a clean checkout of ``2a80943``, with
``--release``, later gave the runs before and after the ECO in one go, with
the same verdicts and the same figures but for the ECO lane's mutant score,
which the bench's slot 8 phase raised to 27 of 30 (:doc:`release_signoff`).
