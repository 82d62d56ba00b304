Flat timing across the hierarchy
================================

``make flat-timing`` links the top's final netlist with the lane's and the
mask partition's, reads each level's extracted parasitics under its
instance path (``read_spef -path u_lane0`` and so on), reads the top's
constraints against the built trees, and times the whole block, one mode and
one corner a session. Every level's netlist and parasitics are those of its
latest sign-off run. Partition-internal paths are timed by the top's
clocks, with no boundary model in between.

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
