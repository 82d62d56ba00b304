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
