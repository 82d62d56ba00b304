Band stages held under their lanes
==================================

With the band stages placed freely, lane 3's stage settled halfway between
the pocket and the lane, and its hops were near 340 um (longest 408 um,
from lane 3's table read-back stage to the register block). To bring them
under 300 um, each lane's band stage and reset register were put in an
inclusive region of the band under that lane.

The hops did not shorten: the dispatcher's save queue for lane 3 stayed on
the west side of the pocket, next to the rest of the dispatcher, so the hop
from the stage under lane 3 to it grew to 601 um. The regions also crowded
the band.

.. list-table::
   :header-rows: 1

   * - Placement
     - Longest functional hop
     - Overflow (gcell edges)
     - Routed setup WNS SS
     - Routed TNS
   * - free
     - 407.9 um, +177.5 ps
     - 154
     - +4.6 ps
     - 0
   * - stages under their lanes
     - 601.1 um, +271.0 ps
     - 861
     - -9.8 ps
     - -21.8 ps

A second try, with regions from each lane to the pocket's edge and the ring
node at the west end of the band, stopped in detailed placement, because
the regions of lanes 0 and 1 overlapped. The regions were removed. A hop
under 300 um needs the save queues and the table port split by lane inside
the pocket as well; that is open.
