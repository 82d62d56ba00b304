Partition clock trees and routing
=================================

Both partitions were taken from their placed databases through the clock
tree, global and detailed routing, fill and the GDS merge with one method
(``make lane-views``, ``make mask-views``). Timing is repaired after the
tree in a hook of its own, once the level's constraints have been read
again against the built tree, so that the port budgets count from the
registers' mean clock arrival.

Memory clocks
-------------

The memories' clock pins are taken off the clock net before the tree is
built, so that the tree is balanced over the registers alone. Afterwards
each memory gets a copy of the leaf buffer that clocks the register nearest
to its clock pin, driven from that buffer's input. In the lane the
memories' clocks then arrive within the spread of the registers' own (101
to 136 ps at FF after the tree), and every memory input holds its 50 ps
hold requirement with margin at both corners after routing::

   hold into u_loop.u_associated.u_ram: slow 98.3 ps, fast 19.8 ps
   hold into u_loop.u_copy0.u_ram: slow 106.2 ps, fast 22.6 ps
   hold into u_loop.u_copy1.u_ram: slow 103.9 ps, fast 20.9 ps
   hold into u_loop.u_root.u_ram: slow 105.1 ps, fast 22.8 ps

In the mask partition the registers nearest to most buffer memories' clock
pins stand 20 to 87 um away, below the memory row, so those branches run
longer. Hold into the nine memories is still 20.8 ps or more at FF after
routing.

Scan paths
----------

The functional constraints hold ``scan_en`` at 0, which leaves the scan
inputs of the flops untimed. After the functional repair the hook reads the
constraints again in shift mode, with ``scan_en`` free, and repairs hold
alone. In the lane 74 endpoints failed hold there by up to 55 ps, the worst
a flop whose scan enable hangs directly on the ``scan_en`` port, and 51 hold
buffers mended them. The constraints are then read once more in functional
mode for the later stages.

The scan enable reaches every flop through a buffer tree: 387 buffers over
9 levels in the lane and 366 over 11 in the mask partition.

Mask partition congestion
-------------------------

With a quarter of the tracks reserved on every layer, the mask partition's
global route (on the netlist before the mask RTL of commit ``2af6135``)
ended 55 gcell edges a track over the reserved capacity, 41 of them on M6.
They lay in the memories' pin columns and at the mouths of the pin
channels, where the buses from the logic below turn up between the
memories. M5 and M6 reach no cell or memory pin, so their reserve was cut
to 0.15 (``flow/pme_mask/route_layers.tcl``), and 8 edges were left, each a
track over the reserved capacity and none over the tracks that exist. They
sit in the last gcell column inside the bitmap memory and two buffer
memories, where the wires enter the pins. A reserve of 0.2 on M2 to M4
still left 5 such edges, and was not kept. The current mask netlist, with
the same reserve, leaves 4 such edges (2 on M6, 1 each on M3 and M4), at
the same pin columns. The detailed route closed with no violation in every
run, so these were left as they are.

Results
-------

Slacks at placement are with ideal clocks and estimated wires. The routed
figures are those of the sign-off runs (:doc:`pme_lane_signoff`,
:doc:`pme_mask_signoff`), on extracted wires with propagated clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Cells (fill and taps apart)
     - Utilization
   * - ``pme_lane``
     - placed
     - +54.1
     - +1.8
     - 22,386
     - 55.0%
   * - ``pme_lane``
     - routed
     - +65.2
     - +6.0
     - 23,907
     - 56.1%
   * - ``pme_mask``
     - placed
     - +87.4
     - +2.1
     - 21,913
     - 52.7%
   * - ``pme_mask``
     - routed
     - +44.1
     - +9.0
     - 23,612
     - 53.3%

The trees hold 207 buffers in the lane and 153 in the mask partition, with
8.1 ps and 7.1 ps of skew by the tree builder's own count and an insertion
delay of about 210 to 220 ps at SS. Hold repair added 1,229 buffers in the
lane and 1,532 in the mask partition over the tree and global route stages.
The lane's one memory-to-memory path, from the associated entry to copy 1's
address, keeps 130.3 ps of setup slack at SS after routing.

The merged GDS carries the date of each merge, so every rebuild of the
same layout gave a new file, while a sign-off run of the top asks for each
partition's own run on the same GDS. The final stage therefore writes the
GDS again without dates (``scripts/write_gds.py``), and two rebuilds of the
lane then gave the same file.

Each level's reports are ``build/LEVEL/cts_timing.txt`` and
``build/LEVEL/route_timing.txt``. Its routed database, DEF and GDS are
``build/LEVEL/final.odb``, ``final.def`` and ``final.gds``, and its views
``build/LEVEL/abstract/``.
