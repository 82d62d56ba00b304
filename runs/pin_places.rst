Pin places of release 1.1
=========================

Release 1.3 must drop into release 1.1's integration, so every signal and
clock pin of the lane, the mask partition and the top stands exactly where
release 1.1 put it. Release 1.1 left the pin positions to the pin placer,
within the edge, layer and region that ``flow/LEVEL/pins.tcl`` gives, and the
placer sets them from the placement. With release 1.3's netlists the same
regions gave 325 of the top's 439 pins another position along their edge
(median 1.92 um, at most 46.08 um).

Place files
-----------

``flow/LEVEL/pin_places.txt`` holds each port's layer and pin box in
database units. The files were written by ``scripts/write_pin_places.tcl``
(``make pin-places``) from release 1.1 rebuilt through placement: a clone
of commit ``1e5449a`` with an empty build folder ran ``make lane-views``
and ``make mask-views`` and then ``make top-place``. The rebuild was run
twice, once at 7 threads for the partitions and 10 for the top, and once
at 8 threads for every level, and both gave the same files.

======================  =====  ==================================
Level                   Ports  Edges
======================  =====  ==================================
``pme_lane``            390    south (M5)
``pme_mask``            716    south and north (M5)
``flathead_pme``        439    every edge (M4 and M5)
======================  =====  ==================================

The flow places every port from its file in the hook ahead of the pin
placer (``PRE_IO_PLACEMENT_TCL``, ``flow/common/pin_places.tcl``), which
then finds no pin left to place::

   pin places: 390 ports placed from /work/main/flow/pme_lane/pin_places.txt
   [INFO PPL-0002] Number of I/O             0

The hook stops the flow on a port without a place, a place for a port that
does not exist, an unreadable line, or a pin that does not land exactly on
its box.

Check
-----

``scripts/check_pin_places.tcl`` is part of each level's floorplan check
(``make lane-check``, ``make floorplan-check``). It compares every port's
pin on the placed database with its file, to the database unit. On
release 1.3's placed lane and mask partition it passed::

   PIN PLACES PASS: 390 ports at their places
   PIN PLACES PASS: 716 ports at their places

It was seen to fail on three damaged copies of the lane's file (exit 2 in
each case). The clock moved by 96 nm gave::

   pin places: clk is at M5 41568 0 41592 84, not at M5 41664 0 41688 84
   PIN PLACES FAIL: 1 of 390 ports off their places

The clock's line left out gave ``port clk has no place`` and the same
verdict, and an extra unreadable line stopped the check with
``FLW-0965 ... line 395 is not read: garbage line``.

Routed levels
-------------

The check was also run on the routed databases (``6_final.odb``) of
release 1.3's release run (commit ``a8c8d8b``), since the router could in
principle move a pin. Every pin was at its place::

   PIN PLACES PASS: 390 ports at their places
   PIN PLACES PASS: 716 ports at their places
   PIN PLACES PASS: 439 ports at their places

The partitions' LEF views from that run have the same pin shapes as
release 1.2's views rebuilt at commit ``6029cc4`` (``make lane-eco-views
mask-views``), whose lane is release 1.1's routed lane with a metal-only
edit: all 390 and 716 signal pins agree in layer and rectangle.
