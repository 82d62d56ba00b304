Placement with 11 slots and 36 scan chains
==========================================

This run rebuilt every level from the tree at commit ``ad7f7b5``: the lane at
``MATCH_SLOTS`` = 11, the table port's row assembly written with one case
arm per word, and six scan chains in each partition and the top (36 top
ports). It ran ``make lane-place mask-place lane-abstract mask-abstract
top-place top-route`` at 8 threads. The clocks are ideal, the SRAM views are
typical only, and so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (taps apart)
     - Scan flops
     - Utilization
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - SLVT
   * - ``pme_lane``
     - 22,386 (754 spares)
     - 6,530
     - 55.0%
     - +54.1
     - +1.8
     - 0.1%
   * - ``pme_mask``
     - 24,368
     - 6,164
     - 53.3%
     - +60.9
     - +1.7
     - 3.0%
   * - ``flathead_pme``
     - 19,195
     - 5,002
     - 75.4% (partitions as blocks)
     - +136.1 placed, +85.6 at global route
     - +5.0 placed, +2.2 at global route
     - 2.6%

TNS is 0 at every level. ``make lane-check mask-check top-check`` passed:
every constraint matches, every endpoint is constrained, and each level
meets its floorplan and scan targets with six chains of at most 1,069 flops
in the lane, 1,028 in the mask partition, and 960 in ``clk`` and 206 in
``ring_clk`` at the top. ``make lane-equivalence``
proved the lane's placed netlist equal to the RTL with ``scan_en`` held low.

Memory-to-memory path of the lane
---------------------------------

The associated entry's default field reaches copy 1's address pins with
135 ps to spare. The last XOR of the adder drives the macro pin with a
187 ps slew, which repair after the clock tree should upsize::

   u_loop.u_associated.u_ram/rd_out[0] (fakeram_256x64)   239.8  239.8 ^
   _20913_/Y (XOR2xp5_ASAP7_75t_R)                         109.3  783.5 ^
   u_loop.u_copy1.u_ram/addr_in[6] (fakeram_256x128)         1.2  784.8 ^
                                                           135.2  slack (MET)

Longest top-level hops
----------------------

At global route the longest hops still run from the pocket to lane 3's
band registers and from the core reset synchronizer to the lanes' reset
registers::

   520.5 um   213.7 ps  u_core_reset_sync.sync_rst_n -> u_band3.tbl_rvalid
   412.4 um   369.1 ps  u_core_reset_sync.sync_rst_n -> lane_rst_n[3]
   365.7 um   352.0 ps  u_regs.tbl_wdata[26] -> u_band3.lane_tbl_wdata[26]
   362.1 um   404.2 ps  u_lane3/save_state[21] -> u_band3.save_state[21]

They meet timing, but they are longer than the plan's 300 um (review
R12). Global route overflowed on 36 gcell edges, all in the pocket around
x = 309 um, so the top is not ready for detailed routing.
