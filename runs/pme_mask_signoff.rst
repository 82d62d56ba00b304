Mask partition sign-off
=======================

The mask partition was rebuilt from synthesis to GDS on the RTL of commit
``2af6135`` (``make mask-views``), since its earlier layout no longer
matched the RTL: a whole run on that layout failed the RTL check on 2,958
of 5,894 registers, those of the rewritten span queues and bitmap. The
rebuilt layout then went through ``signoff run signoff/pme_mask.toml
--record --out build/signoff-pme_mask`` in 15 minutes. Every layout and
timing check passed, and the run wrote the partition's figures to
``runs/signoff.csv``::

   FAIL  structure    5 of 6 items passed, 93 s
   PASS  rtl          6 of 6 items passed, 275 s
   PASS  slack        36 of 36 items passed, 289 s
   PASS  lvs          7 of 7 items passed, 355 s
   FAIL  gatesim      0 of 22 items passed, 636 s
   PASS  mutants      2 of 2 items passed, 895 s
   PASS  ir           2 of 2 items passed, 918 s
   SIGNOFF FAIL pme_mask (not signed off): 25 passed; failed: gatesim, structure

The netlist runs of the bench stopped on the same assertion in the top
level's RTL as the lane's (:doc:`pme_lane_signoff`), on the synthesized
netlist as on the routed one. The structure check found eight inputs that
are never read::

   fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": span0_data[36], span0_data[37], span1_data[36], span1_data[37], span2_data[36] and 3 more

They are the kind field of the four span records, which the bitmap patch
does not need. Either the RTL reads them or the configuration lists them
with that reason.

Since this run the bench keeps the design's assertions off until its reset
has acted, and the configuration lists the eight inputs under
``[[allow]]``. The GDS was also written again without dates
(:doc:`partition_route`), with the same layout. Two more whole runs
followed, each with ``-j 4`` beside a run of the top, in 38 and 37 minutes.
The first passed every check but one: all 22 netlist runs passed and the
figures matched the recorded ones, but the pending row for the unread
inputs still stood after the configuration had listed them::

   FAIL  structure    7 of 8 items passed, 45 s
           fail pending/unread_input: nothing fails under the pending row pme_mask:structure:unread_input: remove the row
   PASS  gatesim      22 of 22 items passed, 1750 s
   PASS  record       23 of 23 items passed, 0 s

With the row gone, the last run, ``signoff run signoff/pme_mask.toml -j 4
--out build/signoff-pme_mask``, signed the partition off::

   PASS  structure    7 of 7 items passed, 47 s
   PASS  slack        36 of 36 items passed, 667 s
   PASS  gatesim      22 of 22 items passed, 1622 s
   PASS  drc          3 of 3 items passed, 2139 s
   PASS  mutants      2 of 2 items passed, 2199 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pme_mask: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Figures
-------

Timing is from the sign-off runs' own extraction, with propagated clocks,
one corner a session; all three runs on the rebuilt layout gave the same
figures. Paths that touch the memories rest on their
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, routed
     - Sign-off
   * - Setup WNS, func SS
     - +44.0 ps
     - +44.1 ps
   * - Setup WNS, func FF
     - +148.2 ps
     - +148.3 ps
   * - Hold WNS, FF (func, shift)
     - +10.7 ps, +9.3 ps
     - +10.0 ps, +9.0 ps
   * - Hold WNS, SS
     - +31.4 ps
     - +30.1 ps
   * - Setup TNS
     - 0
     - 0
   * - Clock latency SS, skew, port skew
     - 
     - 197 ps, 41.9 ps, 34.7 ps
   * - Clock slew (typical)
     - 
     - 38.0 ps
   * - Global route, gcell edges over the reserve
     - 4
     - 
   * - Router violations, DRC markers judged
     - 0
     - 0, 0
   * - Cells placed (fill and taps apart), cell area
     - 23,612
     - 23,612, 3,877.4 um2
   * - Utilization
     - 
     - 53.3%
   * - Power, IR drop
     - 
     - 54.4 mW, 0.47% (3.3 mV)
   * - Mutants caught (control)
     - 
     - 93.3% (90.0%)

The flow's own figures come from ``build/pme_mask/route_timing.txt``.

Not judged here: antennas (the kit has no rules), DRC on all windows (the
deck ran on 68 of 336 windows), and the memories' own layout, which is a
black box taken as its LEF pins.
