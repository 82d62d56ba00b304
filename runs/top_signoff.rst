Top clock tree, routing and sign-off
====================================

Before the ECO, from a clean checkout
-------------------------------------

``make signoff`` from a fresh clone of commit ``739c4ab`` rebuilt the top
from synthesis and signed it off again (:doc:`clean_signoff`)::

   PASS  slack        42 of 42 items passed, 185 s
   PASS  exceptions   3 of 3 items passed, 847 s
   PASS  clocks       16 of 16 items passed, 854 s
   PASS  crossings    7 of 7 items passed, 918 s
   PASS  ir           2 of 2 items passed, 1515 s
   PASS  lvs          7 of 7 items passed, 2220 s
   PASS  mutants      2 of 2 items passed, 2362 s
   PASS  drc          3 of 3 items passed, 5483 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS flathead_pme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +110.4 ps at SS and hold +5.4 ps at FF (shift mode; +7.8 ps in
the functional mode), the port registers of ``clk`` lie within 18.9 ps of
their mean arrival at SS (limit 50), and the drop is 0.84% on ``VDD`` and
0.83% on ``VSS``. The only change to the top's sources since the runs below
is in its exceptions.

Exceptions
~~~~~~~~~~

The exceptions check of the run counts 11 exceptions (ten timing
exceptions and ``scan_en``'s case analysis in the functional mode) over
10,378 of 28,953 timed endpoints. It counted 15,381 at RTL freeze: the crossing
bounds then started at the clocks, so in shift mode they also took in
``scan_en``, which both clocks launch, and covered 4,848 and 240 endpoints
where their reason allows 51 and 34. They now start at the crossing
registers. The endpoints that each one covers come from the check's own
count in each mode (``timing/MODE/SS/audit.tsv`` of the run):

.. list-table::
   :header-rows: 1

   * - Exception (constraints line)
     - Endpoints, func
     - Endpoints, shift
     - What they are
   * - ``set_max_delay`` core period, ``clk`` through ``scan_en`` to
       ``ring_clk`` (129), and its hold false path (135)
     - 0
     - 206
     - scan enables of 206 ``ring_clk`` registers, launched by
       ``clk``'s input delay on ``scan_en``, which the functional mode holds
       at 0
   * - ``set_max_delay`` ring period, ``ring_clk`` through ``scan_en`` to
       ``clk`` (131), and its hold false path (136)
     - 0
     - 4,797
     - scan enables of 4,797 of the top's ``clk`` registers, launched by
       ``ring_clk``'s input delay on ``scan_en``
   * - ``set_max_delay`` 1 ns from ``rst_n`` and ``ring_rst_n`` (142), and
       the hold false path from them (145)
     - 8
     - 8
     - the asynchronous reset pins of the four two-flop reset synchronizers
       (``stage1`` and ``sync_rst_n`` of each)
   * - ``set_max_delay`` 1 ns from the core crossing registers
       ``u_cross_core.cross_*`` to ``ring_clk`` (155), and the hold false
       path (161)
     - 34
     - 34
     - 32 bits of ``complete_data`` (read data that the acknowledge holds)
       and the first stages of the acknowledge and waiting synchronizers
   * - ``set_max_delay`` 1 ns from the ring crossing registers
       ``u_ring_node.u_cross_ring.cross_*`` to ``clk`` (158), and the hold
       false path (163)
     - 51
     - 51
     - 16 bits of ``access_address``, 32 of ``access_write_data`` and
       ``access_write`` (request data that the request holds), and the
       first stages of the request and held synchronizers

Each covers only what its reason names. The crossing paths were also
listed one by one in a timing session of the top's routed netlist at RTL
freeze, in the functional mode: every one of the 85 starts at a crossing
register and ends at a synchronizer's first stage or a held data register,
and the reset bounds reach the eight reset pins of the synchronizers and
nothing else.

At RTL freeze
-------------

The top was rebuilt from synthesis on the RTL of commit ``0538c65``, with
the partitions' layouts at freeze (:doc:`pme_lane_signoff`,
:doc:`pme_mask_signoff`), the mask partition's pins grouped by lane
(:doc:`top_hops`), the scan-enable tree repaired in shift mode in the
shared post-tree hook, and two constraint changes that the first whole run
asked for. ``signoff run signoff/flathead_pme.toml -j 8 --record --out
build/signoff-top`` then signed the top off in 88 minutes, 83 of them in
DRC::

   PASS  slack        42 of 42 items passed, 192 s
   PASS  crossings    7 of 7 items passed, 303 s
   PASS  clocks       16 of 16 items passed, 707 s
   PASS  constrained  19 of 19 items passed, 707 s
   PASS  ir           2 of 2 items passed, 1285 s
   PASS  lvs          7 of 7 items passed, 1901 s
   PASS  mutants      2 of 2 items passed, 2034 s
   PASS  drc          3 of 3 items passed, 4992 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS flathead_pme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first run's misses and their fixes:

- Shift-mode setup, -2.35 ns at SS: ``scan_en`` carries an input delay on
  both clocks, so the 1 ns crossing bounds between ``clk`` and ``ring_clk``
  caught its tree into the other clock's scan enables. False paths cleared
  the slack but left those crossings unbounded for the constraint check, so
  the constraints now bound ``scan_en``'s pairing with the other clock by
  the period.
- Crossings: the core half's waiting level,
  ``u_cross_core.cross_core_waiting``, is now listed with the synchronized
  handshake levels, in place of a name that no longer exists.
- Levels: each partition's ``[[macro]]`` entry names its own run's
  report, and both partitions' runs now pass on their current GDS.

A run on the layout with the dispatcher's load registers held in the
band's middle also failed the port skew of the top's port registers
(72.4 ps, limit 50); that region was dropped (:doc:`top_hops`).

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off at RTL freeze
   * - Setup WNS, func SS, FF
     - +121.5 ps, +288.9 ps
   * - Setup WNS, shift SS
     - +291.9 ps
   * - Hold WNS, FF, SS
     - +9.1 ps, +32.1 ps
   * - Port skew, func SS (``clk``)
     - 31.1 ps (at most 50), 0 of 323 port registers over
   * - Cells (buffers and ties aside), all levels
     - 15,057 at the top, 115,296 in all
   * - Power, IR drop VDD and VSS
     - 233.1 mW, 0.84% and 0.82% (share 2.5%), fed at 288 bump points a rail
   * - Mutants caught (control)
     - 96.7%, 29 of 30 (100%, 20 of 20)
   * - Coverage of lines, branches
     - 99.4%, 98.4%
   * - DRC, LVS, routing
     - clean (258 rules on 265 of 1,323 windows), clean, 0 violations
   * - Global route after the tree, detailed route
     - 5 gcell edges one track over the reserve, 0 violations

Flat timing on these runs' netlists and parasitics passes in both modes at
both corners (:doc:`top_flat_timing`).

Earlier runs
------------

The top was taken from the placement of :doc:`top_band_stages` through
the clock tree, routing, fill and a GDS merged with the partitions' routed
layouts (``make top-cts top-detail-route top-final``), on the partitions'
current routed views and GDS. It then went through a whole sign-off run,
``signoff run signoff/flathead_pme.toml -j 8 --record --out
build/signoff-top``, in 87 minutes, about 59 of them in DRC.

Clock tree
~~~~~~~~~~

One tree carries ``clk`` from its south pin to the top's registers and to
the five partitions' clock pins; the tree builder stands each clock pin
earlier by the insertion delay that the partition's view gives. The
flow-state memories come off the net before the tree and hang on the
register tree after it. ``ring_clk`` has a tree of its own at the west end.
The tree builder's own figures stand in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - Clock, at SS after the tree
     - Latency
     - Skew
     - Largest slew at a register
   * - ``clk``, the partitions' clock pins included
     - 286.5 to 605.6 ps
     - 319.1 ps
     - 92.8 ps
   * - ``clk``, the top's registers
     - 536.0 to 596.3 ps
     - 67 ps
     -
   * - ``ring_clk``
     - 96.1 to 97.6 ps
     - 1.5 ps
     - 26.7 ps

The registers on port paths stay within 25 ps of the mean arrival at SS and
23 ps at FF (``build/flathead_pme/clock_arrival.txt``).

Routing and layout
~~~~~~~~~~~~~~~~~~

Global routing after the tree overflowed on 5 gcell edges by one track
each, and the detailed router finished with no violation. The kit has no
antenna rules, and the router's own antenna check found nothing. Fill cells
close every row. The merged GDS holds both partitions' layouts with no
orphan cell.

The first whole run, on the layout before the last change, failed
``electrical`` on 32 scan enable pins of lane 2's band stage::

   fail slew/shift/SS: 32 pins over; worst u_band2.lane_span_credit$_SDFF_PP0_/SE 0.3502 ns (at most 0.32)

``scan_en`` is a constant in the functional mode, so no repair had looked
at its tree, and one buffer drove 31 loads. The post-tree hook now repairs
slew and capacitance in the shift mode too, with a 25% margin, since no
later repair sees that mode. That run was stopped in DRC, and the run below
is on the mended layout.

Sign-off
~~~~~~~~

::

   PASS  electrical   13 of 13 items passed, 207 s
   FAIL  slack        39 of 42 items passed, 212 s
           fail setup/shift/SS: -2.3502 ns (at least 0), scan_en to u_ring_node.u_cross_ring.complete_data[16]$_DFFE_PP_/SE; 4917 of 16750 endpoints miss, by 3617 ns in all
   PASS  clocks       16 of 16 items passed, 858 s
   FAIL  crossings    4 of 7 items passed, 892 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_cross_core.cross_core_waiting (clk) to u_ring_node.u_cross_ring.u_waiting_sync.stage1 (ring_clk).
           fail synchroniser/u_ring_node.u_cross_ring.cross_request: u_cross_core.cross_core_armed: matches no crossing that an earlier entry has not taken
   PASS  routing      6 of 6 items passed, 1036 s
   PASS  ir           2 of 2 items passed, 1597 s
   PASS  lvs          7 of 7 items passed, 2182 s
   PASS  drc          3 of 3 items passed, 5222 s
   FAIL  levels       0 of 2 items passed, 0 s
   SIGNOFF FAIL flathead_pme (not signed off): 26 passed; failed: crossings, slack, levels

Every layout check passed: placement, grid, macros, routing, IR drop, DRC
(no marker outside the classes that stock blocks break) and LVS. The three
misses lie outside the layout:

- ``slack``: every shift-mode miss is ``scan_en`` into a scan enable of the
  other clock's domain, caught by the 1 ns crossing bounds between ``clk``
  and ``ring_clk`` (:doc:`top_flat_timing`). The functional mode meets
  setup and hold at every corner.
- ``crossings``: the RTL's ``cross_core_waiting`` level reaches the ring
  half through a synchronizer that no ``[[crossing]]`` entry lists, and the
  entry for the handshake names ``cross_core_armed``, which matches no
  crossing.
- ``levels``: neither partition's own run had passed then. After the mask
  partition's run passed, the levels check run alone
  (``--only levels``) was open on both partitions, naming no run of their
  own for the GDS that the top merges.

These stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, routed
     - Sign-off
   * - Setup WNS, func SS
     - +99.7 ps
     - +103.5 ps
   * - Setup WNS, func FF
     - +280.5 ps
     - +280.2 ps
   * - Hold WNS, func FF
     - +7.8 ps
     - +7.2 ps
   * - Hold WNS, func SS
     - +27.2 ps
     - +28.1 ps
   * - Setup TNS, func
     - 0
     - 0
   * - Clock latency SS, skew, port skew
     - 552 ps, 60 ps, 25 ps
     - 505 ps, 55 ps, 38 ps
   * - Clock slew (typical)
     -
     - 53.7 ps
   * - Static IR drop (typical, at the bumps)
     - 0.81% (the flow's own analysis)
     - 0.82% VDD, 0.80% VSS
   * - Power (workload)
     -
     - 233.2 mW, 223.5 mW of it in macros and partitions
   * - Router violations, DRC markers judged
     - 0
     - 0, 0
   * - Cells placed (fill and taps apart), cell area
     - 28,194, 3,786.6 um2
     - 28,194, 3,786.6 um2
   * - Wire length
     -
     - 540,260 um, 16,954 um of it on M7

The drop is measured at the bump model of ``signoff/flathead_pme.bumps.toml``
(48 bumps a rail, two M9 straps under each pad), against the top's share of
2.5%. Timing that touches the memories rests on their typical-only views and
is an estimate. The scan shift itself was not simulated here.
