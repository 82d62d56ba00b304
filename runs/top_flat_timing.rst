Flat timing across the hierarchy
================================

``make flat-timing`` links the top's final netlist with the lane's and the
mask partition's, reads each level's extracted parasitics under its
instance path (``read_spef -path u_lane0`` and so on), reads the top's
constraints against the built trees, and times the whole block, one mode and
one corner a session. The lane's and the mask partition's netlists and
parasitics were their sign-off runs'; the top's were the flow's final
extraction. Partition-internal paths are timed by the top's clocks, with no
boundary model in between.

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
     - +27.6 ps
     - +136.4 ps
     - +55.9 ps
   * - func, FF
     - +255.6 ps
     - 0
     - +7.9 ps
     - +484.8 ps
     - +34.6 ps
   * - shift, SS
     - -2375.9 ps
     - -38,538 ns
     - +27.6 ps
     - -1830.9 ps
     - +55.9 ps
   * - shift, FF
     - -937.6 ps
     - -8,793 ns
     - +7.9 ps
     - -636.0 ps
     - +34.6 ps

The worst paths across a partition edge, from ``build/flathead_pme/flat``::

   func SS setup  136.4 ps  u_mask  -> top      u_mask/u_egress.egr_valid$_DFF_P_/QN -> u_egress.fifo_entry[2][135]$_DFFE_PP_/D
   func SS hold    55.9 ps  u_lane1 -> top      u_lane1/fetch_ctx[0]$_DFF_P_/QN -> u_band1.fetch_ctx[0]$_DFF_P_/D
   func FF hold    34.6 ps  u_lane1 -> top      u_lane1/fetch_ctx[0]$_DFF_P_/QN -> u_band1.fetch_ctx[0]$_DFF_P_/D
   func FF hold    43.1 ps  top     -> u_lane2  u_band2.lane_tbl_wdata[30]$_DFF_P_/QN -> u_lane2/tbl_wdata_q[30]$_DFF_P_/D
   shift SS setup -1830.9 ps  top   -> u_lane0  scan_en -> u_lane0/u_loop.root_entry[25]$_DFF_P_/SE

The top's tree meets the lanes' own trees within 30 ps at SS. The mask
partition's registers are clocked 65 ps ahead of the top's on average: its
view gives an insertion delay from 164 to 245 ps at SS, the tree builder
balanced its clock pin to the larger figure, and most of its registers sit
near the smaller. No path misses by it, and the paths between the top and
the mask partition keep +136 ps of setup.

.. list-table::
   :header-rows: 1

   * - Registers of ``clk``
     - Mean arrival, SS
     - Spread, SS
     - Mean arrival, FF
   * - Top (4,812)
     - 502.8 ps
     - 485.0 to 542.3 ps
     - 288.7 ps
   * - ``u_lane0`` to ``u_lane3`` (6,534 each)
     - 474.7 to 514.8 ps
     - 17.2 ps within a lane
     - 283.5 to 306.5 ps
   * - ``u_mask`` (6,113)
     - 437.5 ps
     - 430.3 to 481.2 ps
     - 259.9 ps

Every shift-mode miss is ``scan_en`` into a scan enable in the other
clock's domain. The port carries an input delay on ``clk`` and on
``ring_clk``, and the crossing bounds of the constraints (1 ns between the
two clocks) then catch ``scan_en`` as a path from one clock to the other.
With two false paths on ``scan_en`` between the clocks, added to a copy of
the constraints, the top alone met setup in the shift mode at SS (+7.2 ns at
the worst ``SE`` pin) and hold at FF (+7.9 ps). The change belongs in the top's
constraints and stands in ``signoff/pending`` until it is made.
