Mask partition sign-off
=======================

A clean-checkout ``make signoff`` of commit ``739c4ab`` rebuilt the mask
partition byte for byte and signed it off again with the same figures
(:doc:`clean_signoff`)::

   SIGNOFF PASS pme_mask: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

At RTL freeze
-------------

The partition was laid out again at its frozen size (239.60 x 135.81 um,
:doc:`floorplan_sizes`), with its pins grouped by lane (:doc:`top_hops`),
on the RTL of commit ``0538c65`` and the bench with the ``buffer_empty``
run. The first whole run on it, ``signoff run signoff/pme_mask.toml --out
build/signoff-pme_mask``, failed two checks:

::

   FAIL  electrical   11 of 13 items passed, 221 s
           fail slew/func/SS: 15 pins over; worst u_buffer.egress_data[91]$_DFF_P_/SE 0.3685 ns (at most 0.32)
   FAIL  record       22 of 23 items passed, 0 s
           fail wire_length_um: 2.8162e+05, recorded as 2.7367e+05 (within 5.47e+03)

The slow net was a branch of the scan-enable tree: an INVx1 from the
timing repair drove 16 loads over 55 um. In the functional mode
``scan_en`` is held at 0, so no repair after the clock tree saw its slew,
and a margin on the global route's slew repair (tried first) left it at
0.38 ns. The post-tree hook of every level now repairs slew and capacitance
in the shift mode as well, as the top's already did, with a 25% margin.
The wire length moved with the new pins, so the next run recorded the
figures again. ``signoff run signoff/pme_mask.toml --record --out
build/signoff-pme_mask`` (15 minutes) signed the partition off::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed, 599 s
   PASS  gatesim      24 of 24 items passed, 602 s
   PASS  drc          3 of 3 items passed, 698 s
   PASS  ir           2 of 2 items passed, 703 s
   SIGNOFF PASS pme_mask: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off at RTL freeze
   * - Setup WNS, func SS, FF
     - +59.8 ps, +158.2 ps
   * - Hold WNS, FF (func, shift), SS
     - +5.9 ps, +5.9 ps, +8.2 ps (shift, ``scan_en``)
   * - Port skew, func SS
     - 23.3 ps (at most 50)
   * - Cells (buffers and ties aside), cell area
     - 19,479, 3,839.6 um2
   * - Power, IR drop VDD and VSS
     - 54.2 mW, 0.36% and 0.42% (share 0.5%)
   * - Mutants caught (control)
     - 96.7%, 29 of 30 (90%)
   * - Coverage of lines, branches
     - 99.5%, 98.7%
   * - DRC, LVS, routing
     - clean (258 rules on 68 of 336 windows), clean, 0 violations

The worst hold at FF is an input port (``fetch2_addr[7]``) against its
0 ps budget. Flat timing replaces the budget with the top's band register
(:doc:`top_flat_timing`).

Earlier runs
------------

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

Figures of the earlier runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
