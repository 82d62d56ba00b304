Sign-off from a clean checkout, before the ECO
===============================================

This is the sign-off of the frozen design, before the leading-digits ECO,
and the "before" half of the hand-off (:doc:`eco_signoff`). A fresh clone of
commit ``739c4ab``, with ``build/`` an empty link to a folder under
``/var/cache``, ran ``make signoff`` once, from 03:07 to 05:55 on this
machine: synthesis, layout and GDS of every level, the whole sign-off run
of ``pme_lane``, ``pme_mask`` and ``flathead_pme`` with ``--record``, flat
timing in both modes at SS and FF, and the project's own checks on the
routed netlists. No target failed. The RTL is that of RTL freeze (commit
``0538c65``), and the outline goals of the locked limits were judged at
every level.

The verdicts::

   SIGNOFF PASS pme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pme_mask: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS flathead_pme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The longest check of each run took 36 minutes in the lane (IR drop), 24 in
the mask partition and 91 at the top (DRC). The outline goals passed at
every level, with die areas of 14,398, 32,540 and 128,995 um2 against
14,400, 32,545 and 129,000.

Under ``--record`` the command writes a run's figures to
``runs/signoff.csv`` and does not compare them (``record: 21 figures were
written to runs/signoff.csv, not compared``), so the record check reads
"not applicable" in all three runs. The figures it wrote were compared with
the file's figures from the stage-by-stage runs at RTL freeze instead. The
release runs of the same layouts, made later without ``--record``
(:doc:`eco_signoff`), judged the record check against the figures of this
run and passed it at every level. The
lane's and the mask partition's did not move, since their layouts came out
identical byte for byte. Eight of the top's moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage by stage
     - Clean checkout
     - Move
   * - ``setup_slack_ns``
     - 0.1215
     - 0.1104
     - 11.1 ps, 1.1% of the period
   * - ``hold_slack_ns``
     - 0.0091
     - 0.0054
     - 3.7 ps, 0.4% of the period
   * - ``cell_area_um2``
     - 3,724.2
     - 3,611.3
     - -3.0%
   * - ``synth_cells``
     - 15,064
     - 15,004
     - -0.4%
   * - ``wire_length_um``
     - 515,200
     - 510,739
     - -0.9%
   * - ``power_mw``
     - 233.105
     - 233.036
     - 0.0%
   * - ``exceptions``
     - 9
     - 11
     - +2
   * - ``excepted_endpoints``
     - 15,381
     - 10,378
     - -32.5%

Three lie beyond the record bar of 2%: the two exception figures and the
top's cell area. All three come from one change made after the
stage-by-stage runs, the top's crossing exceptions, which now start at the
crossing registers and no longer take in ``scan_en`` in shift mode, and two
hold exceptions for ``scan_en``'s pairing with the other clock
(:doc:`top_signoff`, "Exceptions"). Synthesis reads the same constraints,
and with the new ones it gave the top a netlist of 15,017 cells against
15,077. The tree and repair of that netlist placed 26,319 cells against
27,443, 3.0% less area. The top's worst hold, +5.4 ps at FF, is now in the shift mode, from the
``scan_en`` port to a scan enable of lane 3's band stage
(``u_band3.lane_load_bytes[0]``), and the functional mode's is +7.8 ps.
Both moved with the new netlist and stay within the bar.

Every figure of the three runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Mask partition
     - Top
   * - Verdict
     - PASS
     - PASS
     - PASS
   * - Setup WNS, func SS / FF (ps)
     - +66.0 / +165.1
     - +59.8 / +158.2
     - +110.4 / +287.1
   * - Hold WNS, func SS / FF (ps)
     - +16.4 / +2.4
     - +16.6 / +5.9
     - +19.3 / +7.8
   * - Setup WNS, shift SS / FF (ps)
     - +8597.0 / +8933.6
     - +8287.8 / +8747.1
     - +242.7 / +615.2
   * - Hold WNS, shift SS / FF (ps)
     - +16.4 / +2.4
     - +8.2 / +5.9
     - +19.3 / +5.4
   * - IR drop VDD / VSS
     - 0.35% / 0.35%
     - 0.36% / 0.42%
     - 0.84% / 0.83%
   * - DRC, LVS
     - pass, pass
     - pass, pass
     - pass, pass
   * - Port skew (ps)
     - 8.2
     - 25.0
     - 32.7
   * - Cells placed (fill and taps apart)
     - 23,909
     - 23,157
     - 26,319
   * - Cells at synthesis, sign-off's count (the top: all levels)
     - 20,190
     - 19,479
     - 115,236
   * - Mutants caught, all / control (%)
     - 90.0 / 80.0
     - 96.7 / 90.0
     - 96.7 / 100.0

Made with ``scripts/signoff_table.py`` from the runs' ``report.json``.
The hold figures at FF are the sign-off limits' own: the lane's +2.4 ps is
an input port against its 0 ps budget, and flat timing shows every path
inside a lane at +9.2 ps or more (:doc:`top_flat_timing`).

Flat timing and own checks
--------------------------

Flat timing on the three runs' netlists and parasitics (``make
flat-timing``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - +85.6 ps
     - +19.4 ps
   * - func, FF
     - +283.1 ps
     - +8.2 ps
   * - shift, SS
     - +242.5 ps
     - +19.4 ps
   * - shift, FF
     - +615.2 ps
     - +7.6 ps

The own checks all passed on the routed databases: scan shift through
every chain of every level (``SCAN PASS`` at each, 6,414 flops in the lane's
six chains, 5,003 at the top), the four-state run (``XPROP PASS``), the
context-load latency (6 cycles against 9, and the check seen to fail at a
bound of 5), and the constraint, floorplan and scan checks of each placed
level (``PASS: ... meets its floorplan and scan targets``).

Not covered by this run: the bench's reset sweep and span-dense phase
(:doc:`bench_reset_sweep`), which landed after ``739c4ab``. They change the
bench alone, and ran in their own runs at every level.
