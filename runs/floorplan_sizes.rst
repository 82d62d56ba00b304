Partition and die sizes
=======================

The outlines were first estimates at 0.14 um2 a placed cell. They are now
derived from the synthesized netlists, measured in the database after the
floorplan step, that is after the scan swap, the taps and the floorplan's
gate sizing. Utilization counts cells, taps and macros over the core.

Lane
----

The first lane netlist, at 8 match slots, filled a 78.03 x 158.22 um die
to 58.9%, against the 54% target. Widening it to 84.94 um brought it to
54.0%, and that run placed with 85 ps of setup slack. Once the lane took 11
slots (20,154 cells), its floorplan held 3,862 um2 of macros and 3,620 um2
of cells and taps, which at 54% needs a core of 13,853 um2. The shape then
follows from the top: four lanes, the mask partition and four 8 um channels
must make a die three times as wide as tall, with the lanes standing on the
35 um band. A lane of 85.05 x 169.29 um (core 82.89 x 167.13 um) meets both.

::

   die 85.05 x 169.29 um, core 82.89 x 167.13 um
   macros 3862.3 um2, cells and taps 3619.7 um2, utilization 54.0%

The macro columns stand flush with the core's top, so the 35 um under them
holds the port registers along the south edge. Copy 1 and the associated
macro are both flipped, so that the associated entry's default field, at
the top of its macro, lies about 7 um from copy 1's address pins. The
lane's one memory-to-memory path then placed with 188.7 ps of slack::

   u_loop.u_associated.u_ram/rd_out[0] (fakeram_256x64)   239.8  239.8 ^
   u_loop.u_copy1.u_ram/addr_in[7] (fakeram_256x128)        1.4  731.3 ^
                                                            188.7  slack (MET)

Its arrival (731 ps) is longer than the plan's 610 ps: the 10-bit add is a
ripple of full adders and drives copy 1's pin with a 143 ps slew. Timing
repair after the clock tree may shorten it.

Mask partition
--------------

At 239.60 x 134.46 um the floorplan held 12,640 um2 of macros and
3,971 um2 of cells and taps, 52.9% against the 52% target. The nine
memories stand in one row across the middle; four pairs share a 12 um pin
channel each, and the bitmap faces its own channel in the middle. Placement
met setup with 55.0 ps.

At RTL freeze the same netlist, with the pins grouped by lane, measured
3,870 um2 of cells and taps at the floorplan, 52.6% of that core. At 52%
with the width kept, the core needs 31,751 um2, or 133.72 um of height. The
nearest whole number of 0.27 um rows, 495, gives 133.65 um, so the die is
239.60 x 135.81 um, and the floorplan step measured 52.0%::

   die 239.60 x 135.81 um, core 237.44 x 133.65 um
   macros 12640.3 um2, cells and taps 3871.4 um2, utilization 52.0%

Top
---

The row is 4 x 85.05 + 239.60 + 4 x 8 um, plus 5.14 um at each end: the die
is 622.08 x 207.36 um (3.00 to 1). The mask partition stands as high as the
8 um strip above it allows, so the pocket under it was 63.72 um tall
(:doc:`top_pocket`), and 62.37 um with the mask partition at 135.81 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan (um)
     - Derived (um)
     - Utilization at floorplan
   * - ``pme_lane``
     - 78 x 158
     - 85.05 x 169.29
     - 54.0%
   * - ``pme_mask``
     - 232 x 130
     - 239.60 x 135.81
     - 52.0%
   * - ``flathead_pme``
     - 590 x 197
     - 622.08 x 207.36
     -

The sizes follow the RTL as it stood at these runs. A change of
``MATCH_SLOTS`` or of the mask's logic moves them again.
