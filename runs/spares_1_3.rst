Spare cells for release 1.3
===========================

The mask partition and the top now carry spare clusters as the lane does
(*ECO layout*, "Spare cells"). The clusters are added by the flow after the
second global placement, so they do not depend on the netlist, and the
outline, the pins and the macros stay those of release 1.1.

Runs
----

Every run was made in one build folder with ``THREADS=4``, from the RTL of
commit ``5eea4f0``:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Command
   * - Before, lane and mask partition
     - ``5eea4f0``
     - ``make top-place``, through the partitions' final layouts and views
   * - Before, top, and the mask partition with 94 clusters
     - ``84aca60`` with the gap fill sampling the rows every 2 um, the mask
       partition's settings of ``a357f3d`` and the top's of ``5eea4f0``
     - ``make top-place``
   * - After
     - ``ec53d26``
     - ``make top-place``, then ``make spare-report`` and ``make
       floorplan-check``

The top's two runs therefore differ in the top's own spares and in the
mask partition's views, which were written again after its clusters rose
from 94 to 106. The lane's placed DEF is byte for byte the same before and
after the move of its script to ``flow/common``.

Spares by level
---------------

From ``make spare-report`` on the placed databases of the run after. A
distance is the largest, over every placed cell (taps, fill and spares
apart), of the distance x plus y to the nearest free spare of the type,
centre to centre. Every spare was free.

.. list-table::
   :header-rows: 1

   * - Type
     - Lane spares
     - Lane max (um)
     - Mask spares
     - Mask max (um)
     - Top spares
     - Top max (um)
   * - ``NAND2x1``
     - 116
     - 18.0
     - 318
     - 15.2
     - 441
     - 14.8
   * - ``NOR2x1``
     - 116
     - 18.1
     - 212
     - 15.4
     - 294
     - 14.9
   * - ``INVx1``
     - 116
     - 18.5
     - 212
     - 15.2
     - 294
     - 14.7
   * - ``NAND3x1``
     - 0
     - none
     - 106
     - 16.0
     - 147
     - 15.7
   * - ``OAI21x1``
     - 0
     - none
     - 106
     - 16.6
     - 147
     - 16.5
   * - ``AOI22x1``
     - 58
     - 17.6
     - 106
     - 15.9
     - 147
     - 15.8
   * - ``OAI22x1``
     - 58
     - 18.3
     - 0
     - none
     - 0
     - none
   * - ``XOR2x1``
     - 58
     - 19.5
     - 0
     - none
     - 0
     - none
   * - ``BUFx2``
     - 58
     - 17.7
     - 106
     - 16.2
     - 147
     - 15.6
   * - ``SDFHx1``
     - 116
     - 18.7
     - 106
     - 28.1
     - 147
     - 16.1
   * - Clusters, spares
     - 58, 696
     - 
     - 106, 1,272
     - 
     - 147, 1,764
     - 

The mean distance is 5.7 to 6.6 um in the lane, 6.5 to 7.4 um in the mask
partition and 6.1 to 6.9 um at the top. The mask partition's flop figure is
the exception. Its 12 clusters in the 1.08 um rows between macros that
stand back to back keep their gates there, but a ``SDFHx1`` (1.35 um) does
not fit, and legalisation moved those flops out of the strips. The
farthest cell, ``rebuffer1879`` at (182.5, 76.0), stands in the strip
between ``g_bank[5]`` and ``g_bank[6]``.

A first gap fill sampled every 2 um inside the macros' halo, which the flow
does not pass to the placement hooks (the run stopped on the missing
``MACRO_ROWS_HALO_X``). Sampling the rows themselves every 2 um then gave
94 clusters, and the mask partition's gates were up to 30.1 um from a
cluster, at the same strips, which the 2 um samples missed. Sampling every
um and stacking those clusters in one column gave the figures above.

Timing at placement
-------------------

From ``build/LEVEL/placed_timing.txt`` (ideal clocks, wires estimated from
placement). No level has a failing endpoint before or after.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold SS
     - Setup FF
     - Hold FF
     - Utilization
   * - ``pme_lane``, before and after
     - 61.0
     - 18.5
     - 160.7
     - 2.0
     - 54.6%
   * - ``pme_mask`` before
     - 88.5
     - 19.4
     - 174.7
     - 2.4
     - 51.6%
   * - ``pme_mask`` with 94 clusters
     - 95.0
     - 19.4
     - 180.7
     - 2.4
     - 52.0%
   * - ``pme_mask`` after (106 clusters)
     - 77.6
     - 18.5
     - 171.8
     - 2.0
     - 52.1%
   * - ``flathead_pme`` before
     - 50.9
     - 31.5
     - 298.0
     - 12.3
     - 75.7%
   * - ``flathead_pme`` after
     - 62.5
     - 30.0
     - 293.7
     - 12.0
     - 75.9%

The mask partition's worst setup path moved from ``egr_valid`` (88.5 ps)
to ``span2_credit`` (77.6 ps), both port registers to their output ports.
The run with 94 clusters was 6.5 ps better than the one without, so the
11 ps between the two runs with spares is within what placement varies by,
not a cost of the clusters. The mask partition's SLVT share moved from
0.9% to 4.7% with 94 clusters and to 1.6% with 106, as timing repair
chose other cells, against a limit of 35%.

``make floorplan-check`` passed on all three placed levels: utilization
54.6% and 52.1% against 54% and 52% (within 6 points), the top 3.00 times
as wide as tall, the four channels 7.97 to 8.02 um, no cell on a macro or
its halo, every pin on its side, every scan flop in a chain (the spare
flops are left out). The placed DEFs' die area, pins and macro places are
the same before and after for the mask partition and the top.

The report failing
------------------

``make top-spares`` on the top placed without spares failed (exit 2)::

   design flathead_pme: 0 clusters, 0 spare cells, 0 free, 19730 placed cells around them
   no spare cells in flathead_pme
   FAIL: spare report of flathead_pme

``make mask-spares SPARE_STAGE=3_missing`` failed (exit 2)::

   spares: no database .../pme_mask/base/3_missing.odb
   FAIL: spare report

Not run
-------

The mask partition and the top were taken through placement only. Their
clock trees, routing and sign-off with the spares were not run, so the
tree builder's handling of the 106 and 147 spare flops on ``clk``, the
top's skew bound and routed timing are unchecked. No ECO was tried on the
new clusters, and the ECO stage's commands are written for the lane alone.
