ECO touch count
===============

An ECO in the scan lane may touch at most 3% of the lane's instances. The
sign-off command compares the ECO's layout with the lane's routed one, but it
counts only added, removed, resized and moved cells, and a cell whose pins
were moved to other nets is none of these. This check counts those too.

How it works
------------

``touched_check.py`` reads two netlists that the router wrote: the lane's
routed netlist before the ECO and the ECO's. It counts an instance as touched when
it is new, when it is gone, when its cell changed, or when any pin of it is
on another net than before. The share is taken of the frozen netlist's
logic instances. These are the standard cells with signal pins and the
four memories. Spare cells and their tie cells count, because they are
instances of the lane even while unused. Fill, decap and tap cells hold no
logic and are left out on both sides, so refilling the rows around a new
cell does not count. Counting against all 61,541 instances of the routed
database, fill included, would allow about 2.6 times as many.

The check fails above the limit, and also when a netlist is missing, holds
a statement that it cannot read, or has no logic instance.

Running
-------

From the project root, after ``make lane-eco``:

.. code-block:: sh

   make lane-eco-count        # the ECO against the lane before it
   make eco-count-test        # the hand-written netlists in tests/cases

``eco-count-test`` passes when the small edit passes and the large edit
fails. It needs no layout and runs in CI. ``lane-eco-count`` needs an edit
in ``eco/edits``, and stops at once without one.

Results
-------

On release 1.0's leading-digits edit (recorded in *Scan lane ECO in the
routed database*)::

   eco touched: counting logic instances: 23913 frozen, 24013 after the ECO (fill, decap and tap cells left out, spare and tie cells counted)
   eco touched: 101 added: \u_track.open_is_digit$_DFF_P_, eco_not_end_step_driver, ...
   eco touched: 1 removed: spare_41_11
   eco touched: 0 resized
   eco touched: 211 reconnected: \u_track.slot_ring[1][135]$_DFF_P_, ...
   eco touched: 313 of 23913 instances touched, 1.309%, limit 3%
   eco touched: PASS

The spare flop that becomes ``open_is_digit`` takes the register's name, so
it counts once as added and once as removed. The stand-in edit that came
before, two spare inverters and a new buffer in front of one gate input,
touched 6 instances (0.025%).

Seen failing
------------

The large edit of ``tests/cases`` touches 4 of 45 instances::

   eco touched: 1 added: eco_buffer
   eco touched: 3 reconnected: _13_, spare_0_0, spare_0_1
   eco touched: 4 of 45 instances touched, 8.889%, limit 3%
   eco touched: FAIL

A truncated netlist and one with a stray character each ended with
``FAIL, ... is not read`` and exit 1.
