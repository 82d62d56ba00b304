Scan lane sign-off
==================

A clean-checkout ``make signoff`` of commit ``739c4ab`` rebuilt the lane
byte for byte and signed it off again with the same figures
(:doc:`clean_signoff`)::

   SIGNOFF PASS pme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

At RTL freeze
-------------

The lane's layout was rebuilt from the clock tree on, once the post-tree
hook also repaired the scan-enable tree's slew in shift mode
(:doc:`pme_mask_signoff`), on the RTL of commit ``0538c65``. The bench now
holds the dense-table texts that reach match slots 5, 7 and 8, a table row
rewritten around a read, and the ``buffer_empty`` run. ``signoff run
signoff/pme_lane.toml --record --out build/signoff-pme_lane`` (15 minutes)
signed the lane off::

   PASS  electrical   13 of 13 items passed, 149 s
   PASS  slack        36 of 36 items passed, 153 s
   PASS  drc          3 of 3 items passed, 673 s
   PASS  gatesim      24 of 24 items passed, 789 s
   PASS  ir           2 of 2 items passed, 856 s
   PASS  mutants      2 of 2 items passed, 882 s
   SIGNOFF PASS pme_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off at RTL freeze
   * - Setup WNS, func SS, FF
     - +66.0 ps, +169.4 ps
   * - Hold WNS, FF, SS
     - +2.4 ps, +16.4 ps (both the input port ``tbl_wdata[29]``)
   * - Port skew, func SS
     - 2.7 ps (at most 50)
   * - Cells (buffers and ties aside), cell area
     - 20,190, 3,855.8 um2
   * - Power, IR drop VDD and VSS
     - 34.6 mW, 0.35% and 0.35% (share 0.5%)
   * - Mutants caught (control)
     - 90%, 27 of 30 (80%, 16 of 20)
   * - Coverage of lines, branches
     - 99.1%, 97.9%
   * - DRC, LVS, routing
     - clean (258 rules on 36 of 153 windows), clean, 0 violations

The worst hold is an input port against its 0 ps budget; flat timing
replaces the budget with the top's band register (:doc:`top_flat_timing`).

The three mutants left alive in all logic were each applied to the bench
by hand, and none reaches the ports. An extra fetch past the end of a
packet on context 0 (``beats_left`` bit 5 held at 1) changes no data. Bit
35 of a span record toggles only while ``span_valid`` is low, when the mask
partition ignores the record. A slot-ring write address bit held wrong
during the lane reset is cleared anyway by the ring, which rotates through
the reset's at least two cycles, and so is a pending span left set by it. Of the four control mutants left, two
more are of the same kind: a context leaves ``WAIT`` only on a load, which
sets ``beats_left`` anyway, and an inverted work request is only answered
one dispatcher turn later, since the dispatcher passes over contexts that
it has already loaded. The fourth (the context 3 read start taken outside
``WAIT``) shows only when a core reset
lands while context 3 holds a fetched beat that it has not started to read;
no bench run makes that window, and this stands as a known gap in the
bench. The reset sweep added to ``core_reset`` after freeze makes that
window and catches the mutant (:doc:`bench_reset_sweep`).

Earlier runs
------------

The routed lane (``build/pme_lane/final.def`` and ``final.gds``, made by
``make lane-views`` as :doc:`partition_route` describes) went through three
whole sign-off runs, ``signoff run signoff/pme_lane.toml --out
build/signoff-pme_lane``, on the same layout. The GDS was written again
without dates after the first (:doc:`partition_route`). Every layout,
timing and logic check passed in all three. The runs took 27 and 21
minutes alone, and 49 minutes with ``-j 4`` beside a run of the top. A
fourth run was stopped part way when the GDS step changed.

The first run failed on three checks that the layout does not decide::

   PASS  slack        36 of 36 items passed, 263 s
   PASS  lvs          7 of 7 items passed, 373 s
   PASS  routing      6 of 6 items passed, 412 s
   PASS  clocks       10 of 10 items passed, 780 s
   FAIL  gatesim      0 of 22 items passed, 1243 s
   PASS  drc          3 of 3 items passed, 1302 s
   FAIL  mutants      1 of 2 items passed, 1462 s
   PASS  ir           2 of 2 items passed, 1593 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL pme_lane (not signed off): 25 passed; failed: mutants, gatesim, record

Every netlist run of the bench, on the synthesized netlist and on the
routed one alike, stopped at the first clock edge on an assertion in the
top level's RTL, while the RTL runs passed::

   %Error: pme_top_ingress.sv:86: Assertion failed in flathead_pme_tb.dut.u_ingress: 'assert' failed.

The netlist runs start the registers random or all ones, and the core reset
synchronizer stayed released until that first edge. The record check
failed because ``runs/signoff.csv`` had no row for the lane yet.

The second run, with ``--record``, wrote the lane's figures to
``runs/signoff.csv``. By then the bench had changed, and all 22 netlist
runs passed; the run failed only on the pending row that still named them,
which was then removed. The mutation score had risen to 80% of 30 mutants,
against a bar of 85%, and stands in ``signoff/pending``::

   FAIL  gatesim      22 of 23 items passed, 987 s
           fail pending/*: nothing fails under the pending row pme_lane:gatesim: remove the row
   OPEN  mutants      1 of 2 items passed, 1102 s
   SIGNOFF FAIL pme_lane (not signed off): 25 passed; failed: gatesim; open: mutants

The third run, ``signoff run signoff/pme_lane.toml -j 4 --out
build/signoff-pme_lane``, with that row removed, ends open on the mutation
score alone, and its figures match the recorded ones::

   PASS  gatesim      22 of 22 items passed, 2340 s
   OPEN  mutants      1 of 2 items passed, 2930 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN pme_lane (not signed off): 27 passed; open: mutants

Figures of the earlier runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing is from the sign-off runs' own extraction, with propagated clocks,
one corner a session; all three runs gave the same figures. Paths that
touch the memories rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, routed
     - Sign-off
   * - Setup WNS, func SS
     - +51.8 ps
     - +65.2 ps
   * - Setup WNS, func FF
     - +156.8 ps
     - +169.5 ps
   * - Hold WNS, FF (func and shift)
     - +3.6 ps
     - +6.0 ps
   * - Hold WNS, SS
     - +16.0 ps
     - +17.2 ps
   * - Setup TNS
     - 0
     - 0
   * - Clock latency SS, skew, port skew
     - 
     - 197 ps, 14.3 ps, 8.3 ps
   * - Clock slew (typical)
     - 
     - 34.6 ps
   * - Global route overflow
     - 0
     - 
   * - Router violations, DRC markers judged
     - 0
     - 0, 0
   * - Cells placed (fill and taps apart), cell area
     - 23,907
     - 23,907, 3,855.6 um2
   * - Utilization
     - 
     - 56.1%
   * - Power, IR drop
     - 
     - 34.6 mW, 0.35% (2.5 mV)

The flow's own figures come from ``build/pme_lane/route_timing.txt``,
which reads the router's extraction. Sign-off reads 1 to 13 ps more slack,
and hold at FF comes out 2.4 ps better than the flow foretold.

Not judged here: antennas (the kit has no rules), DRC on all windows (the
deck ran on 36 of 153 windows), and the memories' own layout, which is a
black box taken as its LEF pins.
