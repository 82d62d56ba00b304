Band stages under their lanes, pocket opened
============================================

With the placed top on the partitions' routed views, global routing of the
placed top overflowed on 72 gcell edges (36 on the mask partition's earlier
views), 34 of them on M4 and 29 on M6, nearly all in the pocket: at the
mouths of the flow-state macros' pin channels and in the 18.5 um under the
macros around x = 309 um. The macros stood as four pairs in the middle of
the pocket, so every wire between the western and eastern halves of the band
had M2 and M4 only below them, and the dispatcher, the window and the
register file were placed in the same strip. The band stages settled
halfway between the pocket and their lanes, and lane 3's stage gave the
longest hops: save state 360 um, table bus 355 um.

Three changes were made to the floorplan:

- The flow-state macros stand as two groups of two facing pairs, flush with
  the pocket's west and east sides. The middle 107 um of the pocket is free
  of macros, so the dispatcher and every wire that crosses the pocket keep
  M2 and M4 over its full height. Soft blockages 5 um wide keep logic off
  the groups' inner sides, where the wires that cross a group on M6 come
  down.
- Each lane's band stage, with the inverters between its flops and the
  lane, is held in a region of the band under that lane's pins. Regions keep
  every other cell out, so they cover only the span of the lane's pins, and
  the band between them stays free for repeaters.
- Each lane's save queue stands at the end of the pocket's middle on that
  lane's side, the core half of the ring crossing beside the western queues,
  the ring node at the west end of the band, and the core reset synchronizer
  in the middle of the pocket.

Regions along the band's whole length, each from one lane's channel to the
next, were tried first: the placer then kept all other cells out of the
band, pushed the inverters between the band
flops and the lanes into the pocket and the top strip, and setup fell to
-284 ps. Placing each band flop right under its lane pin after global
placement overflowed 491 edges, and soft blockages over the macros' pin
channels 112. Lowering the routing margin on M4 to M7 left 9 edges, because
the placer reads the same margin, and was dropped.

After the clock tree, the flow's own global route overflowed on 5 edges.
The router's congestion reports stand in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - Placement, same partition views
     - Overflow at placement (gcell edges)
     - Table bus
     - Save state
     - Context load
     - Reset
     - Feed bus
     - Fetch
     - Span return
   * - Macros in the middle, stages free
     - 72
     - 355 um
     - 360 um
     - 306 um
     - 293 um
     - 349 um
     - 326 um
     - 308 um
   * - Macros at the sides, stages under their lanes
     - 17
     - 307 um
     - 247 um
     - 323 um
     - 286 um
     - 357 um
     - 379 um
     - 357 um

Hops are the distance between the two ends of each endpoint's worst path,
the longest of each kind (``route_timing.txt`` of ``make top-route`` lists
them with the wire along the path). Setup slack at SS after global routing
is +14.0 ps and hold at FF +9.3 ps, against +37.0 ps and +4.3 ps before.

The band's own hops shrank, since each stage now stands at its lane. The
feed, fetch and span hops of lane 0 grew, because they are set by the mask
partition's pins: ``fetch0`` lies at x = 397 um, at the pocket's east end,
``feed_valid[0]`` at 389 um, and each lane's span pins spread over the
whole south edge (``span0_data`` from 192 to 370 um). With the pins of
lanes 0 and 1 at the west end of that edge and those of lanes 2 and 3 at the
east end, these hops would fall to about 250 um.

Open: 17 edges overflow at placement and 5 after the clock tree, each by
one track, all at the groups' pin channels and the pocket's west door; the
detailed router finished with no violation. The overflow moved by up to
ten edges between runs that differed only in the partitions' views, so it
is near the noise of the placer.
