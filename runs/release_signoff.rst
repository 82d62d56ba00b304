Release 1.0: sign-off from a clean checkout, before and after the ECO
=====================================================================

This is the run that release 1.0 stands on. A fresh clone of commit
``2a80943``, with ``build/`` an empty link to a folder under
``/var/cache``, ran ``make signoff`` once with its default
``SIGNOFF_MODE=--release``, from 13:06:52 to 15:49:48 on this machine (2 h
43 min), and then ``make handoff`` (30 s). In that one run make

- synthesized, placed, routed and wrote the GDS and views of every level
  from the frozen sources, and ran the whole sign-off of ``pme_lane``,
  ``pme_mask`` and ``flathead_pme`` with ``--release``;
- timed the three levels flat in both modes at SS and FF, and ran the
  project's own checks on the routed netlists;
- patched a copy of the sources with the leading-digits ECO, ran its model
  tests, edited the lane's routed database by script, counted the instances
  touched, proved the routed netlist equal to the patched RTL, checked its
  scan chains, ran the whole sign-off of ``pme_lane_eco`` and of
  ``flathead_pme_eco`` with ``--release``, and timed the block flat again
  with the ECO lane in all four places.

No target failed; ``make signoff`` and ``make handoff`` both exited 0. With
``--release`` and no ``--record``, every run's record check compared its
figures with ``runs/signoff.csv`` and passed, and no run read a pending row
(``signoff/pending`` is empty).

Verdicts::

   SIGNOFF PASS pme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_mask: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS flathead_pme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pme_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS flathead_pme_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Configuration
     - Report written
     - Longest check
     - Record check
     - Goals
   * - ``signoff/pme_lane.toml``
     - 13:21:49
     - IR drop, 773 s
     - 27 of 27 figures within the bar
     - die 14,398 um2 (at most 14,400)
   * - ``signoff/pme_mask.toml``
     - 13:31:32
     - DRC, 450 s
     - 27 of 27
     - die 32,540 um2 (at most 32,545)
   * - ``signoff/flathead_pme.toml``
     - 14:22:21
     - DRC, 2,924 s
     - 28 of 28
     - die 128,995 um2 (at most 129,000), 3.968 bytes a cycle (at least 3.6)
   * - ``signoff/pme_lane_eco.toml``
     - 14:56:41
     - mutants, 1,951 s
     - 28 of 28
     - die 14,398 um2, cells added, removed or resized 0.42% (at most 3%)
   * - ``signoff/flathead_pme_eco.toml``
     - 15:48:41
     - DRC, 3,083 s
     - 28 of 28
     - as the top's

The not-applicable checks are the same in every run: the kit has no antenna
rules, no configuration lists a rebuilt view or a fault, the partitions
hold no hardened block, and only the ECO configurations freeze anything.
The top's ``levels`` check read both partitions' runs as passing on the GDS
that it merges, before and after the ECO.

Before and after, level by level
--------------------------------

The tables below are made with ``scripts/signoff_table.py`` from the five
runs' ``report.json``. The mask partition is not changed by the ECO, so its
one run stands before and after.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane before
     - Lane after the ECO
     - Mask partition
   * - Verdict
     - PASS
     - PASS
     - PASS
   * - Setup WNS, func SS / FF (ps)
     - +66.0 / +165.1
     - +65.6 / +165.0
     - +59.8 / +158.2
   * - Hold WNS, func SS / FF (ps)
     - +16.4 / +2.4
     - +16.2 / +2.5
     - +16.6 / +5.9
   * - Setup WNS, shift SS / FF (ps)
     - +8597.0 / +8933.6
     - +8596.3 / +8933.4
     - +8287.8 / +8747.1
   * - Hold WNS, shift SS / FF (ps)
     - +16.4 / +2.4
     - +16.2 / +2.5
     - +8.2 / +5.9
   * - IR drop VDD / VSS
     - 0.35% / 0.35%
     - 0.35% / 0.35%
     - 0.36% / 0.42%
   * - DRC, LVS
     - pass, pass
     - pass, pass
     - pass, pass
   * - Port skew (ps)
     - 8.2
     - 8.3
     - 25.0
   * - Cells placed (fill and taps apart)
     - 23,909
     - 24,009
     - 23,157
   * - Cells at synthesis, sign-off's count
     - 20,190
     - 20,029
     - 19,479
   * - Mutants caught, all / control (%)
     - 90.0 / 85.0
     - 90.0 / 85.0
     - 96.7 / 90.0
   * - Instances touched by the ECO
     - -
     - 313 of 23,913 (1.31%)
     - -

.. list-table::
   :header-rows: 1

   * - Figure
     - Top before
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
   * - Cells at synthesis, sign-off's count (all levels)
     - 115,236
     - 114,592
   * - Mutants caught, all / control (%)
     - 96.7 / 100.0
     - 96.7 / 100.0

The top's port skew figure is the shift mode's, against its limit of
500 ps. In the functional mode at SS the top's 322 port registers on
``clk`` lie within 18.9 ps of their mean clock arrival, against 50 ps. The lane's
synthesis count after the ECO is that of the patched RTL's synthesis, which
only the equivalence proof reads; the layout was edited, not synthesized
again. The instances touched are the project's own count (``make
lane-eco-count``: 101 added, 1 removed, 0 resized, 211 reconnected, 313 of
23,913 logic instances, 1.309% against 3%); the sign-off's goal counts
only cells added, removed or resized, 0.42%.

Every figure in these tables matches the earlier runs of the same
configurations (:doc:`clean_signoff`, :doc:`eco_signoff`) to the printed
digit, but for two mutant scores that later bench additions raised: the
lane's control mutants before the ECO, 17 of 20 here against 16 of 20 at
``739c4ab`` (the reset sweep, :doc:`bench_reset_sweep`), and the ECO lane's
mutants over all logic, 27 of 30 here against 26 of 30 (the slot 8 phase).

The ECO lane's run read the bench with the ``overflow`` run's phase on the
``fill`` tables, which puts cards in match slot 8 (*Scan lane ECO at RTL*,
section "Slot 8 Luhn case"): the bench passed 15 of 15 items on the RTL,
and the bench on the synthesized and routed netlists passed 24 of 24. The
mutant check caught 27 of 30 and 17 of 20 in control logic, with coverage
of 99.1% of lines and 97.9% of branches. The survivors are those of the
frozen lane, mutants 3, 6 and 14 over all logic and 99, 106 and 107 in
control logic, whose effects are described in :doc:`pme_lane_signoff`. The
mask partition's survivors are mutants 6 (a descriptor flow bit), 91 and 94
(control), and the top's is mutant 31, which takes the reset from the first
stage of the core reset synchronizer, so that the core leaves reset one
edge early; its survival shows that no bench run tells the cycle on which
the core leaves reset.
These four stand as known misses of the bench; they were not applied by
hand, and the bars hold without them.

Flat timing
-----------

``make flat-timing`` before the ECO and ``make eco-flat-timing`` after it,
in the same run:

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

TNS is 0 in every mode and corner. At FF in the functional mode the worst
hold inside a lane is +9.2 ps before and +7.6 ps after the ECO, inside the
mask partition +10.7 ps, and across a partition edge +24.7 ps before and
+24.6 ps after (top to lane 0). The worst setup across an edge at SS is
+177.8 ps (mask partition to top) in both.

Own checks
----------

On the routed netlists of the frozen levels: scan shift through every
chain (``SCAN PASS`` at each level, the lane's six chains of 1,069 flops),
the four-state run (``XPROP PASS``), the context-load latency (6 cycles
against 9 on all 48 uncontended requests, and the check's tightened bound
of 5 cycles failed 48 times as it must), and the constraint, floorplan and
scan checks of each placed level. For the ECO: the instance count above,
its own test (a small edit passes, a large one fails at 8.9%), the
equivalence of the routed ECO netlist with the patched RTL, and the ECO
lane's scan shift.

Hand-off
--------

``make handoff`` then wrote the views into ``build/handoff``: 11 files for
the ECO lane and 11 for the mask partition (GDS, LEF, Liberty at SS and FF,
netlist, SPEF at SS and FF, SDC for ``func`` and ``shift``, port budget as
SDC and as the sign-off's budget table), 9 for the top (the same but for
the budgets), each with a ``MANIFEST``; 465 MB in all. Each level's views
come from the layout that its sign-off run above passed, which the target
checks before it copies. ``doc/integration.rst`` says how to use them.

Not covered by this run
-----------------------

DRC is judged on the deck's sampled windows (36 of the top's 153), the
SRAMs are black boxes taken as their LEF pins, and every figure that rests
on their typical-only views is an estimate. The kit has no antenna rules
and no LVS deck, so LVS traced metal and vias to the cells' pins and
extracted no device. Continuous integration ran ``.ci/run`` on a fresh
clone of the same commit with an empty home folder, beside this run, from
14:31:48 to 14:46:04, and passed.
