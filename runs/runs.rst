Runs
====

Every level has been taken through synthesis, floorplan, scan swap and
stitching, and placement with post-placement timing repair. The two
partitions have been taken on through the clock tree, routing, fill and the
GDS, and through whole sign-off runs (:doc:`partition_route`). So has the
top, with its GDS merged with the partitions' (:doc:`top_signoff`), and the
whole block has been timed flat across its levels (:doc:`top_flat_timing`).
At RTL freeze (commit ``0538c65``) every level's whole sign-off run says
SIGNOFF PASS, and so does every level of one ``make signoff`` from a clean
checkout of commit ``739c4ab`` (:doc:`clean_signoff`). The lane's ECO and
the top with the ECO lane have runs of their own (:doc:`pme_lane_eco`,
:doc:`eco_signoff`). Release 1.0 stands on one ``make signoff`` of commit
``2a80943`` from a clean checkout, with every run before and after the ECO
passing with ``--release`` (:doc:`release_signoff`). Release 1.1, with clock gating and the leading-digits rule in the RTL,
stands on one ``make signoff`` of commit ``1e5449a`` from a clean checkout,
every level passing with ``--release`` (:doc:`release_1_1`), against
release 1.0's power at line rate (:doc:`power_baseline`). Release 1.2,
which masks 12-digit cards with a metal-only edit of release 1.1's routed
lane, stands on one ``make signoff`` of commit ``6029cc4`` from a clean
checkout, every level passing with ``--release`` before the edit and the
ECO lane and the top with it after it (:doc:`release_1_2`). Release 1.3,
with the twelve-digit rule in the RTL, the mask partition's combine units
and spare cells at every level, stands on one ``make signoff`` of commit
``a8c8d8b`` from a clean checkout: every level passes with ``--release``,
and flat timing passes in both modes at SS and FF (:doc:`release_1_3`).
Every pin is placed at its place in release 1.1 (:doc:`pin_places`), and
the bench's table loads run on a faster ring clock (:doc:`bench_time_1_3`).
The card-dense payload's span path is profiled on release 1.2's RTL in
:doc:`span_profile_1_2`, and with release 1.3's combine units, together with
the densest payload, in :doc:`span_profile_1_3`. The adjacent run's card-dense and
densest phases on release 1.2's mask RTL, beside release 1.3's, are in
:doc:`dense_1_2_rtl`. The top's mutant
survivors on release 1.3's RTL, and the checks that answer them, are in
:doc:`mutants_1_3`. Lane mutant 16 of release 1.4 and the case that catches it
are in :doc:`mutants_1_4`.
Timing at placement and global route is with ideal clocks at SS (0.63 V,
100 C) and FF, with 5% OCV, 10% on the memories' typical-only views, 30 ps
setup and 8 ps hold uncertainty, and wires estimated from placement or from
the global routes. Routed timing is the sign-off runs', with propagated
clocks and extracted wires. Figures that rest on the memories' views are
estimates.

Synthesized netlists
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - RTL state
     - Cells
     - Registers
     - Cell area (um2, macros apart)
     - SLVT share
   * - ``pme_lane``
     - ``MATCH_SLOTS`` = 8, first landing
     - 16,935
     - 5,516
     - 2,583
     - under 1%
   * - ``pme_lane``
     - ``MATCH_SLOTS`` = 11
     - 20,154
     - 6,414
     - 3,022
     - 0.3%
   * - ``pme_mask``
     -
     - 22,389
     - 6,164
     - 3,045
     - 0.2%
   * - ``flathead_pme``
     - partitions as black boxes
     - 14,991
     - 5,018
     - 5,301 with the flow-state macros
     - 0.1%

Counts include the macros and, at the top, the five partition instances.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS SS (ps)
     - TNS (ps)
     - Hold WNS FF (ps)
     - Route overflow (gcell edges)
     - DRC
     - Cells, taps and fill apart (cell area)
     - Record
   * - lane, 84.94 x 158.22 um, 8 slots
     - placement
     - +85.0
     - 0
     - +1.7
     - not routed
     - not routed
     - 18,666
     - :doc:`floorplan_sizes`
   * - lane, 85.05 x 169.29 um, 11 slots
     - placement
     - +94.7
     - 0
     - +1.9
     - not routed
     - not routed
     - 22,470
     - :doc:`floorplan_sizes`
   * - mask, 239.60 x 134.46 um
     - placement
     - +55.0
     - 0
     - +2.5
     - not routed
     - not routed
     - 24,589
     - :doc:`floorplan_sizes`
   * - top, pocket 55 um
     - global route
     - +111.2 placed, -32.1 routed
     - 0 placed
     - +14.6 placed
     - 1,734
     - not routed
     - 20,736
     - :doc:`top_pocket`
   * - top, pocket 58.6 um
     - global route
     - +105.3 placed, +4.6 routed
     - 0
     - +11.6 routed
     - 154
     - not routed
     - 19,101
     - :doc:`top_pocket`
   * - top, band stages held under their lanes
     - global route
     - -9.8 routed
     - -21.8
     - +3.2 routed
     - 861
     - not routed
     - 19,304
     - :doc:`top_band_regions`
   * - top, 622.08 x 207.36 um, pocket 63.7 um
     - global route
     - +135.8 placed, +93.2 routed
     - 0
     - +1.9 routed
     - 24
     - not routed
     - 19,127
     - :doc:`top_pocket`
   * - lane, 11 slots, 36 chains, RTL of ``ab20b58``, flow of ``aadf86b``
     - GDS, sign-off open on the mutation score
     - +65.2
     - 0
     - +6.0
     - 0
     - 0
     - 23,907 (3,855.6 um2)
     - :doc:`pme_lane_signoff`
   * - mask, RTL of ``2af6135``, flow of ``aadf86b``
     - GDS, signed off
     - +44.1
     - 0
     - +9.0
     - 4, a track over the reserve
     - 0
     - 23,612 (3,877.4 um2)
     - :doc:`pme_mask_signoff`
   * - top, macros at the pocket's sides, band stages under their lanes
     - global route
     - +14.0 routed
     - 0
     - +9.3 routed
     - 17
     - not routed
     - 19,671
     - :doc:`top_band_stages`
   * - top, same placement, scan enable repaired in the shift mode
     - GDS, sign-off
     - +103.5
     - 0
     - +7.2
     - 5 after the clock tree, a track over the reserve
     - 0
     - 28,194 (3,786.6 um2)
     - :doc:`top_signoff`, :doc:`top_flat_timing`

   * - lane at RTL freeze, RTL of ``0538c65``, scan-enable slew repaired in shift mode
     - GDS, signed off
     - +66.0
     - 0
     - +2.4
     - 4, a track over the reserve
     - 0
     - 23,909 (3,855.8 um2)
     - :doc:`pme_lane_signoff`
   * - mask at RTL freeze, 239.60 x 135.81 um, pins by lane
     - GDS, signed off
     - +59.8
     - 0
     - +5.9
     - 3, a track over the reserve
     - 0
     - 23,157 (3,839.6 um2)
     - :doc:`pme_mask_signoff`, :doc:`top_hops`
   * - top at RTL freeze, mask pins by lane, ``scan_en`` crossings bounded by the period
     - GDS, signed off
     - +121.5
     - 0
     - +9.1
     - 5 after the clock tree, a track over the reserve
     - 0
     - 27,443 (3,724.2 um2)
     - :doc:`top_signoff`, :doc:`top_flat_timing`, :doc:`top_hops`
   * - lane ECO on the frozen lane, stand-in edit (spare inverter pair, a
       buffer, a spare flop in chain 0)
     - GDS, sign-off of the layout, logic and timing groups
     - +66.0
     - 0
     - +2.4
     - incremental, 8 nets
     - 0
     - 23,910 (3,855.9 um2)
     - :doc:`pme_lane_eco`
   * - lane ECO, leading-digits edit of ``afc4f85`` on the lane at RTL freeze
     - GDS; sign-off groups frozen, equiv, rtl, slack, electrical, clocks,
       routing and placement pass
     - +65.6
     - 0
     - +2.5
     - incremental route of 350 nets, none reported
     - 0
     - 24,009 (3,867.3 um2)
     - :doc:`pme_lane_eco`
   * - lane 1.1, memory gates only, one-wide gates
     - GDS
     - +57.1 (flow's report)
     - 0
     - +7.3
     - not recorded
     - 0
     - 24,854 (3,957.5 um2)
     - :doc:`release_1_1`
   * - lane 1.1, memory gates only, gates sized to four-wide after the tree
     - GDS
     - +71.2 (flow's report)
     - 0
     - +1.3
     - not recorded
     - 0
     - 24,201 (3,896.5 um2)
     - :doc:`release_1_1`
   * - mask 1.1, memory gates only
     - GDS
     - +56.2 (flow's report)
     - 0
     - -0.8 (flow's report)
     - not recorded
     - 0
     - 23,644 (3,881.8 um2)
     - :doc:`release_1_1`
   * - mask 1.1, 42 gates
     - GDS, signed off (record run)
     - +23.0
     - 0
     - +4.8
     - 6 edges, a track over the reserve
     - 0
     - 25,393 (3,977.4 um2)
     - :doc:`release_1_1`
   * - lane 1.1, 61 gates
     - GDS, signed off (record run)
     - +63.8
     - 0
     - +7.0
     - 8 edges, a track over the reserve
     - 0
     - 24,640 (3,949.1 um2)
     - :doc:`release_1_1`
   * - top 1.1, 34 gates, memory gates on the nearest leaf buffer's input
     - GDS, slack and power checks
     - -15.2
     - -15.2
     - +9.0
     - not recorded
     - 0
     - 33,257 (4,192.4 um2)
     - :doc:`release_1_1`
   * - top 1.1, memory gates left on the clock net
     - GDS, whole sign-off (record run), electrical failed on scan_en slew
     - +57.2
     - 0
     - +7.3
     - 92 edges, a track over the reserve
     - 0
     - 31,123 (4,011.0 um2)
     - :doc:`release_1_1`
   * - top 1.1, hold margin 25 ps on every path
     - GDS, dropped
     - -28.3 (flow's report)
     - -28.3
     - +20.5
     - not recorded
     - 0
     - 33,632 (4,255.3 um2)
     - :doc:`release_1_1`
   * - top 1.1, scan_en slew repaired after global route, 20 ps more hold from the core's inputs
     - GDS, sign-off of layout and timing groups (record run)
     - +91.4
     - 0
     - +8.3
     - not recorded
     - 0
     - 31,699 (4,071.3 um2)
     - :doc:`release_1_1`

The last run of each level is the current one. Its placed DEF is
``build/LEVEL/placed.def``, its report ``build/LEVEL/placed_timing.txt``,
and the top's routed timing and hops ``build/flathead_pme/route_timing.txt``.
A routed partition's reports are ``build/LEVEL/cts_timing.txt`` and
``build/LEVEL/route_timing.txt``, its layout ``build/LEVEL/final.def`` and
``final.gds``, and its sign-off report ``build/signoff-LEVEL/report.json``.
The routed partitions are pictured in ``pme_lane_route.png`` and
``pme_mask_route.png``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Level
     - Constraints
     - Floorplan and scan targets
     - RTL check of the placed netlist
   * - ``pme_lane``
     - pass
     - pass: six chains of 1,069 flops, SLVT 0.1%
     - equivalent, with ``scan_en`` held at 0
   * - ``pme_mask``
     - pass
     - pass: six chains of at most 1,028 flops
     - not run by the flow; sign-off's equivalence and RTL checks pass
   * - ``flathead_pme``
     - pass, with ``rst_n`` and ``ring_rst_n`` bounded by ``set_max_delay``
     - pass: chains 30 to 34 of at most 960 flops and 35 of 206, SLVT 4.0%,
       channels 7.97 to 8.02 um
     - not run

The partitions' rows are the placed databases of :doc:`placement_scan36`,
and the top's is its placement with the band stages under their lanes
(:doc:`top_band_stages`), checked with ``make lane-check mask-check
top-check`` and ``make lane-equivalence``.

The floorplan check was seen to fail on a broken database
(:doc:`check_floorplan_bad_input`).

Bench runs
----------

Two bench additions after RTL freeze, the reset sweep in ``core_reset`` and
the span-dense phase in ``adjacent``, are recorded with the lane's mutant run
that followed them in :doc:`bench_reset_sweep`. The ECO bench's phase on
the ``fill`` tables in ``overflow``, which puts cards in match slot 8, is
recorded with its runs in :doc:`pme_lane_eco_rtl`. The check of the cycle on
which the core leaves reset, which catches the top's last surviving mutant,
is recorded with the top's mutant run in :doc:`bench_core_release`. The mask
partition's three survivors of the release run were applied by hand and
answered by a flow-table check in ``random_flows`` and a queue-fill phase in
``adjacent``, which leave mutant 91 (the feed and egress turns at a bank) as
the one known miss, in :doc:`bench_mask_survivors`.

After these additions, at commit ``bbdde70``, the bench was run again at
every level on the release run's routed netlists, with ``signoff run
CONFIGURATION -j 3 --only lock,design,bench,gatesim,coverage,mutants``, the
four runs side by side:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench (RTL, netlists)
     - Lines, branches
     - Mutants caught, all (control)
     - Bench time
   * - ``signoff/pme_lane.toml``
     - 15 of 15, 24 of 24
     - 99.1%, 98.4%
     - 27 of 30 (17 of 20)
     - 21.4 s
   * - ``signoff/pme_mask.toml``
     - 15 of 15, 24 of 24
     - 99.5%, 98.7%
     - 30 of 30 (19 of 20)
     - 20.8 s
   * - ``signoff/flathead_pme.toml``
     - 16 of 16, 24 of 24
     - 99.4%, 98.6%
     - 30 of 30 (20 of 20)
     - 19.7 s
   * - ``signoff/pme_lane_eco.toml``
     - 15 of 15, 24 of 24
     - 99.1%, 98.5%
     - 27 of 30 (17 of 20)
     - 27.7 s

The survivors left are the lane's mutants 3, 6, 14, 99, 106 and 107, in the
frozen and the ECO lane alike (:doc:`pme_lane_signoff`), and the mask
partition's 91 (:doc:`bench_mask_survivors`). The bench time is the
sign-off command's ``rtl_simulation_s``. CI (``.ci/run``) passed on the same
commit in 18 minutes beside these runs.
