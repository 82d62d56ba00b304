Release 1.1: clock gating and the leading-digits rule in the RTL
================================================================

Release 1.1 takes the leading-digits change, which release 1.0 applied as an
ECO, into the RTL, the model, the vectors and the bench, and adds clock
gating for power at line rate. Outline, pins and macro places are those of
release 1.0.

What changed
------------

- Every memory wrapper clocks its macro through one clock gate, enabled by
  the macro's own chip enable (33 macros, 9 wrapper instances' kinds).
- Register groups that hold their value in most cycles are clocked through
  gates: 57 in a lane (slot bodies and guard addresses of the tracking
  ring, span queue entries and output word), 33 in the mask partition (tag
  table, ingress FIFO rows, span and fetch queues, egress and bitmap
  stages, descriptor) and 26 at the top (egress store, save queues, window,
  dispatch stages, band load fields, register file). With the memories'
  gates that is 61, 42 and 34 gates, and 3,372 of 6,415, 5,142 of 6,104
  and 3,139 of 5,022 registers behind a gate.
- The plan of every gate is in the specification (*Clock gating*), and its
  review added rows G1 to G4 to *Design review*.

The release run
---------------

Release 1.1 stands on one ``make signoff`` of commit ``1e5449a`` in a fresh
clone whose ``build/`` was an empty link to a folder under ``/var/cache``,
with the default ``SIGNOFF_MODE=--release``. It ran from 22:27:42 to
23:33:34 on this machine (1 h 6 min), then ``make handoff`` (18 s), and
both exited 0. Make synthesized, placed, routed and wrote the GDS and views
of every level, ran the whole sign-off of each with ``--release``, timed the
block flat in both modes at SS and FF, and ran the own checks on the routed
netlists. Every record check compared the run's figures with
``runs/signoff.csv`` and passed, and ``signoff/pending`` is empty::

   SIGNOFF PASS pme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_mask: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS flathead_pme: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's goals: ``power_mw`` 165.86 (at most 195.4),
``bench_payload_bytes_per_cycle`` 3.968 (at least 3.6), ``die_area_um2``
128,995 (at most 129,000). Flat timing::

   flat timing: func mode, SS corner: setup worst slack 86.4 ps, hold worst slack 19.7 ps
   flat timing: func mode, FF corner: setup worst slack 275.3 ps, hold worst slack 6.8 ps
   flat timing: shift mode, SS corner: setup worst slack 276.8 ps, hold worst slack 19.7 ps
   flat timing: shift mode, FF corner: setup worst slack 638.2 ps, hold worst slack 6.8 ps

Own checks: the scan shift passed through every chain of every level's
routed netlist with the gates in test mode (six chains of 1,069 and 1,070
flops in the lane, six of 1,017 and 1,018 in the mask partition, the top's
five of 960 and one of 206), the four-state run found no unknown control
output after reset, an uncontended context load took 6 cycles against 9,
and every level met its floorplan and scan targets. ``make handoff`` wrote
11, 11 and 9 files for the lane, the mask partition and the top.

The three levels' ``final.def`` are byte for byte those of the record
runs' build, so the record runs, the gate enables' slack in *Clock gating*
and the idle estimate describe the released layouts.

Release 1.0 against 1.1
-----------------------

The tables are printed by ``scripts/release_record.py --before
RELEASE_1_0_BUILD --before-power BASELINE_BUILD --after RELEASE_1_1_BUILD``
from the two release runs' reports, DEFs and flat timing, and from the
runs that measured 1.0's power in the line-rate window
(:doc:`power_baseline`). Release 1.0's flat timing was read with the
constraints ahead of the parasitics, so its port paths were judged against
an earlier reference than 1.1's.

Verdict, timing and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup func SS (ps)
     - Setup func FF
     - Hold func SS
     - Hold func FF
     - Setup shift SS
     - Setup shift FF
     - Hold shift SS
     - Hold shift FF
     - IR drop (%)
   * - ``pme_lane`` 1.0
     - PASS
     - 66.0
     - 165.1
     - 16.4
     - 2.4
     - 8597.0
     - 8933.6
     - 16.4
     - 2.4
     - 0.35
   * - ``pme_lane`` 1.1
     - PASS
     - 63.8
     - 167.8
     - 23.1
     - 7.0
     - 8195.8
     - 8748.7
     - 23.1
     - 7.0
     - 0.35
   * - ``pme_mask`` 1.0
     - PASS
     - 59.8
     - 158.2
     - 16.6
     - 5.9
     - 8287.8
     - 8747.1
     - 8.2
     - 5.9
     - 0.42
   * - ``pme_mask`` 1.1
     - PASS
     - 23.0
     - 142.9
     - 24.4
     - 4.8
     - 7730.0
     - 8527.4
     - 24.4
     - 4.8
     - 0.22
   * - ``flathead_pme`` 1.0
     - PASS
     - 110.4
     - 287.1
     - 19.3
     - 7.8
     - 242.7
     - 615.2
     - 19.3
     - 5.4
     - 0.84
   * - ``flathead_pme`` 1.1
     - PASS
     - 91.4
     - 272.9
     - 19.8
     - 8.3
     - 284.8
     - 638.6
     - 19.8
     - 8.3
     - 0.53

Power at line rate (mW)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Total
     - Clock
     - Sequential
     - Combinational
     - Macros
   * - ``pme_lane`` 1.0
     - 37.08
     - 2.92
     - 9.41
     - 1.41
     - 23.33
   * - ``pme_lane`` 1.1
     - 31.27
     - 2.03
     - 4.95
     - 1.04
     - 23.25
   * - ``pme_mask`` 1.0
     - 55.18
     - 2.91
     - 7.52
     - 0.99
     - 43.75
   * - ``pme_mask`` 1.1
     - 25.97
     - 1.04
     - 1.98
     - 1.04
     - 21.91
   * - ``flathead_pme`` 1.0
     - 244.37
     - 2.88
     - 5.92
     - 1.53
     - 234.04
   * - ``flathead_pme`` 1.1
     - 165.86
     - 1.69
     - 2.34
     - 1.72
     - 160.11

Cells, clock gates and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - Registers
     - Clock gates
     - Registers behind a gate
     - Tree buffers and inverters
     - Insertion delay (ps)
     - Skew (ps)
   * - ``pme_lane`` 1.0
     - 23,909
     - 6,414
     - 0
     - 0 (0.0%)
     - 211
     - 197.2
     - 14.1
   * - ``pme_lane`` 1.1
     - 24,640
     - 6,415
     - 61
     - 3,372 (52.6%)
     - 345
     - 225.2
     - 17.4
   * - ``pme_mask`` 1.0
     - 23,157
     - 6,104
     - 0
     - 0 (0.0%)
     - 156
     - 193.0
     - 34.2
   * - ``pme_mask`` 1.1
     - 25,393
     - 6,104
     - 42
     - 5,142 (84.2%)
     - 404
     - 290.9
     - 52.9
   * - ``flathead_pme`` 1.0
     - 26,319
     - 5,011
     - 0
     - 0 (0.0%)
     - 223
     - 534.0
     - 50.8
   * - ``flathead_pme`` 1.1
     - 31,699
     - 5,014
     - 34
     - 3,139 (62.6%)
     - 367
     - 580.3
     - 63.9

Flat timing (ps)
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode and release
     - Setup SS
     - Hold SS
     - Hold FF
   * - ``func`` 1.0
     - 85.6
     - 19.4
     - 8.2
   * - ``func`` 1.1
     - 86.4
     - 19.7
     - 6.8
   * - ``shift`` 1.0
     - 242.5
     - 19.4
     - 7.6
   * - ``shift`` 1.1
     - 276.8
     - 19.7
     - 6.8


Layout: causes and fixes
------------------------

One-wide memory gates. The first lane with memory gates hung each gate
where release 1.0 hung a copy of the leaf buffer. The one-wide gate drove
the macro's clock pin with 287 ps of slew at SS and clocked the root table
182 ps after the nearest flops (``route_timing.txt``)::

   286.9    0.0  347.5 ^ u_loop.u_associated.u_ram/clk (fakeram_256x64)
   ...
   168.8   350.6 latency
           181.7 skew

The post-tree hook now sizes each memory's gate to ``ICGx4`` when it hangs
it. The memories then arrive within 75 ps of the flops, and the lane's
setup slack went from +57.1 to +71.2 ps in the flow's report.

Flow-state memories at the top. Hanging the top's eight memory gates on the
input of the nearest free register's leaf buffer put two of them 34 to 52
um down the net that clocks ``u_egress.packet_sent``. Hold repair after the
tree then padded the path from ``out_ready`` with six buffers, and once
routed it missed setup::

   fail setup/func/SS: -0.015171 ns (at least 0), out_ready to u_egress.packet_sent$_SDFF_PP0_/D

No free register stands within 30 um of those memories' clock pins, so at
the top the gates now stay on the clock net (``MEMORY_GATES_ON_TREE``) and
the tree builder balances the memories through them. The top then met
setup by +57.2 ps in its record run, whose electrical check then failed on the scan enable (below).

Scan-enable slew at the top. That record run failed one check::

   fail slew/func/SS: 68 pins over; worst u_band2.save_state[33]$_DFF_P_/SE 0.3838 ns (at most 0.32)

A scan-enable net of ``u_band2``, 36 flops on one ``BUFx2``, had been left
so by the functional-mode repairs after global routing, where ``scan_en`` is
constant. A hook after global routing now repairs slew and capacitance in
the shift mode once more, on the global routes (42 buffers in 38 nets).

Flat hold at the ports. Flat timing then missed hold at FF by 8.0 ps from
``out_ready`` to the gated egress output registers, which are clocked after
the top's mean arrival. A hold margin of 25 ps on every path of the top
added 9,873 hold buffers and missed setup by 28.3 ps, so it was dropped;
the post-tree hook instead repairs hold from the core's input ports with
20 ps to spare. Flat timing still missed by 0.4 ps, on ``in_data[90]``, and
the cause was the flat script: it read the constraints before the
parasitics, so the port budgets' reference register was chosen on latencies
without wires and stood 60 ps ahead of the top's registers' mean at FF
(270.0 against 329.7 ps). With the parasitics read first, flat timing meets
hold at FF by +6.8 ps in both modes, the worst inside the mask partition.

Scan check. The own scan check traced a flop's clock to its port through
buffers and inverters only, and failed every chain of the gated lane for
mixing clocks (``chain 1: FAIL, flops of 14 clocks``). It now follows clock
gates too, since every gate passes the clock in shift, and it was seen to
fail two chains when one gate's test enable was tied low
(``tests/scan/README.rst``).

Hold buffers. The tree balances gated and free registers (lane 243 to 259
ps gated, 238 to 278 ps free, at SS with the late derate), but hold repair
after the tree added more buffers than in release 1.0: 2,296 against 931 in
the lane, 2,885 against 869 in the mask partition and 1,627 against 746 at
the top. Most of them stand on scan links between flops under different
leaf buffers. They cost area and a little switching power, and timing is
met; ordering the chains by gate group was not tried.

Power
-----

Power is the sign-off's figure over the workload run's payload window, at
TT, with the locked figure per memory added (:doc:`power_baseline` gives
the method and release 1.0's runs). 1.1's figures are those of the record
runs, whose layouts the release run rebuilt byte for byte (the three levels' ``final.def``
and the lane's ``final.gds`` have the same MD5 sums in both builds).

.. list-table::
   :header-rows: 1

   * - Level (mW)
     - Total, 1.0
     - Total, 1.1
     - Clock
     - Sequential
     - Combinational
     - Macros
   * - ``pme_lane``
     - 37.08
     - 31.27
     - 2.92 to 2.03
     - 9.41 to 4.95
     - 1.41 to 1.04
     - 23.33 to 23.25
   * - ``pme_mask``
     - 55.18
     - 25.97
     - 2.91 to 1.04
     - 7.52 to 1.98
     - 0.99 to 1.04
     - 43.75 to 21.91
   * - ``flathead_pme``
     - 244.37
     - 165.86
     - 2.88 to 1.69
     - 5.92 to 2.34
     - 1.53 to 1.72
     - 234.04 to 160.11

The top comes to 165.86 mW, 32.1% below release 1.0's 244.37 mW, against a
goal of at most 195.4 mW (20% below). The throughput of the same run is
3.968 bytes a cycle, as in 1.0. Of the 78.51 mW saved, the memories give
43.64 mW and the logic 34.87 mW:

.. list-table::
   :header-rows: 1

   * - Part of the block
     - Memories (mW)
     - Logic (mW)
   * - Four lanes
     - 0.32
     - 22.92
   * - Mask partition
     - 21.84
     - 7.37
   * - Top's own cells and flow-state memories
     - 21.48
     - 4.58

At line rate the lanes' memories are busy in nearly every cycle, so their
gates save almost nothing there; the lanes' saving is the match tracking
(``u_track`` 5.52 to 1.46 mW) and the clock tree behind the gates. The
memories' part rests on the kit's SRAM views, which charge the clock pin's
energy in every cycle that the pin is clocked. A compiled memory draws less
when disabled, so the memories' part of the saving is an upper bound.

Idle power, with tables loaded and no packets, is the project's own static
idle estimate (``make idle-power``, ``tests/idle/README.rst``), without the
locked figure per memory: 22.15, 35.33 and 155.10 mW for 1.0's lane, mask
partition and block, and 6.10, 3.08 and 32.25 mW for 1.1's.
Its table, with the layouts it read (release 1.0's from the release 1.0
build, 1.1's from the record runs' build)::

   release  level            idle     own  macros   clock    regs   other  fixed gates
   1.0      pme_lane        22.15   22.15   11.28    3.02    7.58    0.27   12.0     0
   1.0      pme_mask        35.33   35.33   25.37    3.00    6.95    0.01   18.0     0
   1.0      flathead_pme   155.10   31.18   22.55    2.96    5.50    0.17    8.0     0
   1.1      pme_lane         6.10    6.10    0.52    1.74    3.61    0.23   12.0    61
   1.1      pme_mask         3.08    3.08    1.16    0.83    1.08    0.01   18.0    42
   1.1      flathead_pme    32.25    4.76    1.03    1.66    1.90    0.18    8.0    34

For 1.0 only part of the registers could be matched to the idle
simulation's bits by name (1,594 of 6,530 in the lane), so the rest took
the timer's own activity from quiet inputs; 1.0's figure is mostly clock
pins, which are all counted.

Only one attempt was needed for the goal: the gates that the plan lists,
memories first.


Sign-off figures that moved
---------------------------

``runs/signoff.csv`` holds 1.1's figures from the record runs: the lane's
and the mask partition's whole runs with ``--record`` and the top's run of
its layout and timing groups with ``--record`` (the top's bench figures are
those of its whole record run on the previous top layout, which the later
top changes do not touch). The rows of 1.0's ECO configurations are
dropped, since 1.1 applies no ECO. Figures that moved by more than the
record's 2%:

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - 1.0
     - 1.1
     - Reason
   * - all three
     - ``power_mw``
     - 34.63, 54.19, 233.04
     - 31.27, 25.97, 165.86
     - The clock gates, and the line-rate window of the new limits: 1.0's
       figures were over the whole run.
   * - ``pme_lane``
     - ``synth_cells``
     - 20,197
     - 19,066
     - The gates drop the slot bodies' and span queue entries' hold
       multiplexers.
   * - ``pme_mask``
     - ``synth_cells``
     - 19,485
     - 18,171
     - The same, in the FIFOs, tag table and stages.
   * - all three
     - ``cell_area_um2``
     - 3,855.8, 3,839.6, 3,611.3
     - 3,949.1, 3,977.4, 4,071.3
     - More hold buffers after the tree (lane 2,296 against 931), which
       outweigh the multiplexers dropped.
   * - all three
     - ``wire_length_um``
     - 144,430, 281,904, 510,739
     - 153,077, 289,881, 542,032
     - The hold buffers and the gated branches of the trees.
   * - ``pme_lane``
     - ``hold_slack_ns``, ``setup_slack_ns``
     - +2.4, +66.0 ps
     - +7.0, +63.8 ps
     - The new tree and hold repair.
   * - ``pme_mask``
     - ``setup_slack_ns``, ``hold_slack_ns``
     - +59.8, +5.9 ps
     - +23.0, +4.8 ps
     - The worst setup path is now ``rst_n`` to a span-valid register
       through two hold buffers, a port path that the mean arrival of the
       gated registers moved.
   * - ``flathead_pme``
     - ``setup_slack_ns``, ``hold_slack_ns``
     - +110.4, +5.4 ps
     - +91.4, +8.3 ps
     - The new tree, and 20 ps more hold from the core's input ports.


Mutants left
------------

The mutant checks caught 29 of 30 and 18 of 20 in the lane, 30 of 30 and 19
of 20 in the mask partition, and 29 of 30 and 18 of 20 at the top. The
survivors:

- Lane 3 (``beats_left`` bit 5 stuck at 1), 100 (``load`` stuck at 1 in
  the wait state) and 106 (``|work_request`` inverted), in logic that the
  gating did not touch: an extra fetch past a packet's end, a load that
  sets the count anyway, and a work request answered a dispatcher turn
  later, none of which changes a port's data (:doc:`pme_lane_signoff`).
- Mask 90 (``egress_turn`` stuck at 0): egress never wins a bank collision
  with the feed, which delays egress beats but not their data; the
  specification leaves that order free.
- Top 16 (a lane slot body's gate enable stuck at 1) and 98 (a counter
  gate's reset term stuck at 1): the gates stay open, which changes only
  power, but the sign-off's proof did not settle them on the whole block.
- Top 102 (the reset term of a band's table-bus copy removed): the copy
  keeps its value through a core reset, and the lane reads that bus only
  while its valid is set, so no port of the block shows it.
