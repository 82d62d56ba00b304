Flat timing across the hierarchy
================================

``make flat-timing`` links the top's final netlist with the lane's and the
mask partition's, reads each level's extracted parasitics under its
instance path (``read_spef -path u_lane0`` and so on), reads the top's
constraints against the built trees, and times the whole block, one mode and
one corner a session. Every level's netlist and parasitics are those of its
latest sign-off run. Partition-internal paths are timed by the top's
clocks, with no boundary model in between.

Before the ECO, from a clean checkout
-------------------------------------

The clean-checkout ``make signoff`` of commit ``739c4ab`` ran flat timing on
its own three sign-off runs (:doc:`clean_signoff`). Both modes meet setup
and hold at both corners: setup +85.6 ps (func) and +242.5 ps (shift) at
SS, hold +8.2 ps (func) and +7.6 ps (shift) at FF.

Each run now also gives the worst slack between every pair of levels,
starts down the side and ends across, with the top's ports as a level of
their own. Hold at FF in the functional mode, which is where the margins
are smallest (ps)::

                top  u_lane0  u_lane1  u_lane2  u_lane3   u_mask    ports
   ports        8.2    160.4    178.8     27.9     30.0    140.8        -
   top          8.7     24.7     42.7     33.3     25.6     90.0     36.5
   u_lane0     69.2      9.2        -        -        -        -    274.0
   u_lane1     45.6        -      9.2        -        -        -    243.4
   u_lane2     49.9        -        -      9.2        -        -    133.0
   u_lane3     51.6        -        -        -      9.2        -     97.8
   u_mask      65.9        -        -        -        -     10.7    179.2

Inside each lane the worst hold is +9.2 ps and inside the mask partition
+10.7 ps. Across a partition edge the worst is +24.7 ps (top to lane 0),
and out of a partition +45.6 ps. No hold inside a partition instance or
across an edge is under 5 ps, so no budget or repair margin was changed.
The lane's own sign-off reads +2.4 ps because its input budget puts the
arrival at 0 ps, where the top's band register and wire add at least 24.7
ps more. The shift mode at FF gives the same table except the ports to the
top, +7.6 ps. Setup at SS in the functional mode (ps)::

                top  u_lane0  u_lane1  u_lane2  u_lane3   u_mask    ports
   ports      100.4    182.3    209.1    423.9    462.5    205.4        -
   top        117.4    576.1    584.1    517.4    553.5    208.1    159.1
   u_lane0    519.6     85.6        -        -        -        -    228.4
   u_lane1    411.3        -     85.6        -        -        -    238.7
   u_lane2    454.5        -        -     85.6        -        -    385.7
   u_lane3    429.0        -        -        -     85.6        -    482.4
   u_mask     177.8        -        -        -        -    114.6    232.9

Hops over 300 um
~~~~~~~~~~~~~~~~

``make top-hops`` lists every functional path of the routed top whose two
ends lie more than 300 um apart (the plan's figure for one registered hop,
not a limit of the specification), and the functional run at SS times each
of them flat. On the clean-checkout top there are 152: 96 feed-bus bits
to the band stages of lanes 0 and 3, 23 context-load bits and 10 table-bus
bits to lane 3, and 23 crossing paths between the ring node at the west end
and the core half of the crossing in the pocket, which the 1 ns crossing
bound times. The farthest is 345.1 um, from the dispatcher's
``load_state[18]`` to lane 3's band register. The worst setup slack over
any of them is +177.8 ps at SS::

   hops over the plan's figure: 152, worst setup slack 177.8 ps
        177.8 ps   307.5 um  u_mask/feed_data[110] -> u_band0.lane_feed_data[110]$_DFF_P_/D
        188.7 ps   300.2 um  u_mask/feed_data[122] -> u_band0.lane_feed_data[122]$_DFF_P_/D
        189.0 ps   317.9 um  u_mask/feed_data[33] -> u_band3.lane_feed_data[33]$_DFF_P_/D
        190.4 ps   304.4 um  u_mask/feed_data[2] -> u_band0.lane_feed_data[2]$_DFF_P_/D
        194.8 ps   342.4 um  u_dispatch.load_state[12]$_DFF_P_/QN -> u_band3.lane_load_state[12]$_DFF_P_/D

Every path over a long hop keeps at least 17.8% of the period, so review
finding R12 is closed on this evidence rather than by shortening the hops.
The full list is in ``build/flathead_pme/flat/func_SS.txt``. The hop
timing stops the run when a listed pin is missing or no path runs over a
hop: given a hop list with a register that does not exist, the run ended
with exit 1 and ``flat timing: hop pin u_dispatch.no_such_register/QN not
found``. ``make flat-timing`` also fails when the hop file is missing.

At RTL freeze
-------------

The run at RTL freeze read the netlists and parasitics of the three whole
sign-off runs on the RTL of commit ``0538c65`` (:doc:`pme_lane_signoff`,
:doc:`pme_mask_signoff`, :doc:`top_signoff`). Both modes meet setup and
hold at both corners:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Worst setup across a partition edge
     - Worst hold across a partition edge
   * - func, SS
     - +85.6 ps
     - 0
     - +27.8 ps
     - +155.8 ps
     - +74.8 ps
   * - func, FF
     - +269.2 ps
     - 0
     - +9.1 ps
     - +451.7 ps
     - +29.7 ps
   * - shift, SS
     - +291.9 ps
     - 0
     - +27.8 ps
     - +7,539.5 ps
     - +74.8 ps
   * - shift, FF
     - +645.4 ps
     - 0
     - +9.1 ps
     - +8,507.6 ps
     - +29.7 ps

The worst paths across a partition edge, from ``build/flathead_pme/flat``::

   func SS setup  155.8 ps  u_mask  -> top      u_mask/u_egress.egr_valid$_DFF_P_/QN -> u_egress.fifo_entry[3][90]$_DFFE_PP_/D
   func SS hold    74.8 ps  u_lane1 -> top      u_lane1/fetch_addr[6]$_DFF_P_/QN -> u_band1.fetch_addr[6]$_DFF_P_/D
   func FF hold    29.7 ps  top     -> u_lane3  u_band3.lane_feed_data[100]$_DFF_P_/QN -> u_lane3/feed_data_q[100]$_DFF_P_/D
   shift SS setup 7539.5 ps top     -> u_lane3  scan_en -> u_lane3/u_loop.root_entry[25]$_DFF_P_/SE

The worst setup path overall lies inside lane 2 (``u_loop.event_digit`` to
``u_track.slot_ring``), and the worst hold path at FF inside the top's band
stage of lane 2. The shift mode passes now that ``scan_en``'s pairing with
the other clock is bounded by the period (:doc:`top_signoff`). At SS the
lanes' registers are clocked within 23 ps of the top's mean (523.6 to
548.0 ps against 525.7 ps), and the mask partition's 68 ps ahead of it
(457.4 ps), as in the first run.

.. list-table::
   :header-rows: 1

   * - Registers of ``clk``
     - Mean arrival, SS
     - Spread, SS
     - Mean arrival, FF
   * - Top (4,813)
     - 525.7 ps
     - 500.5 to 612.2 ps
     - 292.6 ps
   * - ``u_lane0`` to ``u_lane3`` (6,534 each)
     - 523.6 to 548.0 ps
     - 16.9 ps within a lane
     - 306.2 to 324.8 ps
   * - ``u_mask`` (6,113)
     - 457.4 ps
     - 448.2 to 500.3 ps
     - 256.1 ps

First run
---------

The first run read the netlists and parasitics of the first whole sign-off
runs (the top's before RTL freeze).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Worst setup across a partition edge
     - Worst hold across a partition edge
   * - func, SS
     - +84.5 ps
     - 0
     - +27.8 ps
     - +138.2 ps
     - +45.8 ps
   * - func, FF
     - +258.2 ps
     - 0
     - +7.3 ps
     - +471.8 ps
     - +29.9 ps
   * - shift, SS
     - -2350.3 ps
     - -37,872 ns
     - +27.8 ps
     - -1819.3 ps
     - +45.8 ps
   * - shift, FF
     - -929.1 ps
     - -8,614 ns
     - +7.3 ps
     - -633.3 ps
     - +29.9 ps

The worst functional setup path lies inside lane 3 (``u_loop.event_digit``
to ``u_track.slot_ring``), and the worst hold path at the top's ring input.
The worst paths across a partition edge, from ``build/flathead_pme/flat``::

   func SS setup  138.2 ps  u_mask  -> top      u_mask/u_egress.egr_valid$_DFF_P_/QN -> u_egress.fifo_entry[0][82]$_DFFE_PP_/D
   func SS hold    45.8 ps  u_lane1 -> top      u_lane1/save_state[31]$_DFF_P_/QN -> u_band1.save_state[31]$_DFF_P_/D
   func FF hold    29.9 ps  u_lane1 -> top      u_lane1/save_state[31]$_DFF_P_/QN -> u_band1.save_state[31]$_DFF_P_/D
   func FF hold    37.7 ps  top     -> u_lane2  scan_in[15] -> u_lane2/u_track.track_ring[1][67]$_DFF_P_/SI
   shift SS setup -1819.3 ps  top   -> u_lane0  scan_en -> u_lane0/u_loop.root_entry[25]$_DFF_P_/SE

The top's tree meets the lanes' own trees within 30 ps at SS. The mask
partition's registers are clocked 65 ps ahead of the top's on average: its
view gives an insertion delay from 164 to 245 ps at SS, the tree builder
balanced its clock pin to the larger figure, and most of its registers sit
near the smaller. No path misses by it, and the paths between the top and
the mask partition keep +138 ps of setup.

.. list-table::
   :header-rows: 1

   * - Registers of ``clk``
     - Mean arrival, SS
     - Spread, SS
     - Mean arrival, FF
   * - Top (4,812)
     - 505.4 ps
     - 488.4 to 546.1 ps
     - 291.0 ps
   * - ``u_lane0`` to ``u_lane3`` (6,534 each)
     - 476.7 to 522.5 ps
     - 17.3 ps within a lane
     - 285.7 to 312.1 ps
   * - ``u_mask`` (6,113)
     - 440.1 ps
     - 432.9 to 483.9 ps
     - 262.7 ps

Every shift-mode miss is ``scan_en`` into a scan enable in the other
clock's domain. The port carries an input delay on ``clk`` and on
``ring_clk``, and the crossing bounds of the constraints (1 ns between the
two clocks) then catch ``scan_en`` as a path from one clock to the other.
With two false paths on ``scan_en`` between the clocks, added to a copy of
the constraints, the top alone met setup in the shift mode at SS (+7.2 ns at
the worst ``SE`` pin) and hold at FF (+7.9 ps). Sign-off's constraint check
then wanted every crossing bounded, so the top's constraints bound
``scan_en``'s pairing with the other clock by the period instead.
