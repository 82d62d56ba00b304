Scan chain length
=================

Scan flops replace the functional flops after the floorplan, and the chains
are stitched by location after the first global placement: the flops of
each clock are ordered in a serpentine over 10 um bands and cut into equal
chains, one for each scan port of that clock. Synchronizers stay out of the
chains. The plan asks for chains of at most about 1,200 flops; with the
scan ports of the interface specification the chains come out longer.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops
     - Chains
     - Longest chain
     - Chains for 1,200
   * - ``pme_lane`` (11 slots)
     - 6,414
     - 4 (``scan_in[3:0]``)
     - 1,604
     - 6
   * - ``pme_mask``
     - 6,164
     - 4 (``scan_in[3:0]``)
     - 1,541
     - 6
   * - ``flathead_pme``, ``clk``
     - 4,796
     - 3 (chains 20 to 22)
     - 1,599
     - 4
   * - ``flathead_pme``, ``ring_clk``
     - 206
     - 1 (chain 23)
     - 206
     - 1

The floorplan check fails on each of these chains::

   MISS  chain 0 holds 1603 flops, the limit is 1200
   MISS  chain 20 holds 1598 flops, the limit is 1200

The whole block holds about 36,800 scan flops, so 24 chains cannot stay
under 1,200. Six chains in each partition and four core chains at the top
would give 24 + 6 + 4 + 1 = 35 chains of 1,100 flops or fewer. That needs
wider ``scan_in`` and ``scan_out`` ports in the interface specification and
in the partitions' and the top's RTL; the stitching takes any count from
the ports.

The ports were widened to six chains in each partition and six at the top
(five in ``clk``, one in ``ring_clk``), 36 in all. The next placement
(:doc:`placement_scan36`) stitched chains of at most 1,069 flops, and the
floorplan check passed at every level::

   PASS: pme_lane meets its floorplan and scan targets
   PASS: pme_mask meets its floorplan and scan targets
   PASS: flathead_pme meets its floorplan and scan targets
