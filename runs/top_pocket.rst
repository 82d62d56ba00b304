Top congestion at the flow-state macros
=======================================

The first global route of the placed top overflowed on 1,734 gcell edges,
and its setup slack fell from +111.2 ps placed to -32.1 ps routed. The
overflow sat on M6 and, less, on M2 and M4, in the pocket around the
flow-state macros. The macros stood in the middle of a 55 um pocket, from
6.5 to 48.5 um, and so covered almost the whole 35 um band. Over them M6 is
the only horizontal layer left, yet every wire between the western and
eastern halves of the band (feed bus, table bus, context load and save)
crosses their width.

The mask partition now stands as high as the 8 um strip above it allows,
and the flow-state macros stand at the top of the pocket, just under the
mask. At the first die the pocket grew to 58.6 um and the macros' lower
edge rose to 14.4 um; at the derived die of 207.36 um it is 63.7 um, with
the macros from 19.6 um up. The band's lower part is then free for M2 and
M4 under the macros, which still stand across the band as the plan asks.

.. list-table::
   :header-rows: 1

   * - Pocket
     - Macros' lower edge
     - Overflow (gcell edges)
     - Routed setup WNS SS
     - Routed hold WNS FF
   * - 55.0 um
     - 6.5 um
     - 1,734
     - -32.1 ps
     - (not read)
   * - 58.6 um
     - 14.4 um
     - 154
     - +4.6 ps
     - +11.6 ps
   * - 63.7 um (derived die)
     - 19.6 um
     - 24
     - +93.2 ps
     - +1.9 ps

The congestion picture (``flathead_pme_congestion.png``) marks each gcell
over its capacity in the last run. The remaining marks lie between the pairs
of flow-state macros, at the foot of their pin channels, and at the south
corners of lanes 1 and 2 next to the pocket.

Longest hops
------------

The longest functional hops after the last global route, as wire from
driver to load along the worst path to each endpoint (scan paths left out,
since they shift at 10 ns)::

   longest functional hops: wire length, slack, start, end
     428.0 um   384.0 ps  u_band3.fetch_addr[1]$_DFF_P_/QN -> u_mask/fetch3_addr[1]
     398.6 um   415.3 ps  u_regs.tbl_wdata[28]$_SDFFE_PP0P_/QN -> u_band3.lane_tbl_wdata[28]$_DFF_P_/D
     361.6 um   403.3 ps  u_lane3/save_state[18] -> u_band3.save_state[18]$_DFF_P_/D
     354.6 um   331.1 ps  u_regs.tbl_wdata[18]$_SDFFE_PP0P_/QN -> u_band3.lane_tbl_wdata[18]$_DFF_P_/D

The table bus to lane 3 is registered once in the band, as the plan fixes,
and meets setup with 264 ps or more. Lane 3's band stage settles about
halfway between the register block in the pocket and the lane, so both of
its hops are near 350 um, over the plan's 300 um. Holding the stages near
their lanes made the far hop longer (:doc:`top_band_regions`).
