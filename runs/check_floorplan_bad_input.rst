Floorplan check on a broken database
====================================

The floorplan and scan check was run on a copy of the lane's placed
database in which copy 1 was turned to MY, which puts its pins against the
core's east edge, ``span_valid`` was moved to the north edge, and one
cell's VDD pin was disconnected. It reported each fault and ended with
exit 1::

   MISS  macro u_loop.u_copy1.u_ram lies outside the core
   MISS  macro u_loop.u_copy1.u_ram (MY) has its pins on the right, facing the core's edge
   MISS  5 cells stand on a macro or its halo
         span_valid is on the 'top' edge, the target is bottom
   MISS  1 signal pins off their side
         _20540_/VDD has no supply
   MISS  1 supply pins unconnected
   FAIL: 9 misses in pme_lane

The turned macro also moved outside the core and onto five cells, which
the check reports as well. The four other misses of that run are the chain
lengths that the real database shows too (:doc:`scan_chains`).

The constraint check was run on the same lane with a copy of its
constraints that names a register and a port that do not exist and gives
output delays to ``span_data`` alone. It found five problems: the missing
pin, the false path that therefore did nothing, the missing port, and 93
outputs without a delay, which are also 93 unconstrained endpoints. It
ended with exit 1.

SLVT share and partition channels
---------------------------------

Two targets were added to the floorplan check later: the SLVT share of each
level's standard cells (at most 35%) and the channels between neighbouring
partitions of the top's row (at most 12 um). Both were seen to fail on a
damaged copy of a placed database. A copy of the placed top with ``u_lane3``
moved 10 um east gave::

   MISS  channel 18.02 um between u_lane2 and u_lane3, the limit is 12 um
   FAIL: 5 misses in flathead_pme

and a copy of the placed lane with every RVT cell swapped for its SLVT twin
gave::

   MISS  SLVT share 96.4% of 22327 cells, the limit is 35%
   FAIL: 1 misses in pme_lane

On the real databases the lane has 0.1% SLVT cells, the top 4.0%, and the
four channels measure 7.97 to 8.02 um.
