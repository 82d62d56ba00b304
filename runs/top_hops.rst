Mask partition pins by lane
===========================

The top's global-route report listed its hops by wire length only, and the
25 longest were feed-bus wires. Listed by the distance between their two
ends as well (``scripts/global_route.tcl``), the farthest hops of the routed
top at RTL freeze were lane 0's fetch and span returns:

::

   381.2 um  u_band0.fetch_addr  -> u_mask/fetch0_addr
   374.0 um  u_band0.fetch_ctx   -> u_mask/fetch0_ctx
   362.5 um  u_band0.span_data   -> u_mask/span0_data
   357.7 um  u_mask/feed_ctx     -> u_band0.lane_feed_ctx

The mask partition's pin placer had spread its south pins over the whole
edge, so ``fetch0`` stood at the pocket's east end, 300 um from lane 0.
Each lane's fetch and span pins and its ``feed_valid`` bit now stand in a
30 um share of the mask partition's south edge nearest that lane, lanes 0
and 1 from the west end and lanes 2 and 3 from the east end. The shared
feed bus stands in the middle 44 um, and the other south ports between the
lane shares. With the lane pins moved but the rest free, the placer put the
feed bus at the edge's west end and its hop to lane 3 grew to 339 um, which
is why the feed bus was then held in the middle. The dispatcher's
context-load registers, whose bus also serves all four lanes, had settled
west of the middle (a 345 um hop to lane 3), and were held for one run in a
region 30 um wide in the middle of the band. In the same run the mask
partition was sized at 52.0% (:doc:`floorplan_sizes`), 1.35 um taller,
which lowers the pocket to 62.37 um.

The figures come from the flow's own reports after detailed routing
(``route_timing.txt`` of each level, ``route_final.txt`` of the top),
with the RTL of commit ``0538c65``:

.. list-table::
   :header-rows: 1

   * - Run
     - Farthest hop
     - Top setup SS
     - Top hold FF
     - Mask setup SS
     - Mask hold FF
     - Top overflow after the tree
     - Top cells (buffers)
   * - Pins spread, mask 134.46 um tall
     - 381.2 um (fetch, lane 0)
     - +66.3 ps
     - +7.7 ps
     - +44.0 ps
     - +10.7 ps
     - 5 edges
     - 27,585 (12,466)
   * - Pins by lane, feed bus and load registers in the middle, mask 135.81 um
     - 330.2 um (feed, lane 3)
     - +86.8 ps
     - +8.8 ps
     - +47.2 ps
     - +5.7 ps
     - 15 edges
     - 27,370 (12,306)

The region cost more than it gave. Once every level's post-tree hook also
repaired the scan-enable tree in shift mode (:doc:`pme_mask_signoff`), the
top's first whole sign-off run on that layout found the ingress port
registers clocked 72.4 ps after the mean of the port registers (limit 50),
39 of 322 of them over. The region stood beside them, in the middle of
the band. Without it, the flow's own report of the tree puts every port
register but three of lane 0's band stage within 15 ps of the others, and
the farthest hop is no longer than with it:

.. list-table::
   :header-rows: 1

   * - Run
     - Farthest hop
     - Top setup SS
     - Top hold FF
     - Port registers, farthest from the mean (flow)
     - Top overflow after the tree
   * - Load registers held in the band's middle
     - 330.2 um (feed, lane 3)
     - +87.7 ps
     - +8.6 ps
     - 53.1 ps
     - 12 edges
   * - Load registers free (current)
     - 329.9 um (context load, lane 3)
     - +111.3 ps
     - +9.3 ps
     - 43.8 ps
     - 5 edges

The farthest hops are now the context-load bus and the feed bus to the
outer lanes' band stages (329.9 um and 326.2 um to lane 3, 316.7 um to
lane 0). They stay over the plan's 300 um, with 376 ps of setup slack on
the farthest. The lane's own pin order, which these runs did not change,
sets where those band stages stand. The detailed router finished every run
with no violation. The mask partition's worst hold at FF in the flow's
report is an input port against its 0 ps budget, which flat timing replaces
with the real band register.
