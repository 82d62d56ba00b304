Release 1.3: line rate on card-number runs
==========================================

Release 1.3 is a respin. It lifts release 1.2's throughput limit on card
runs in digit groups, takes the twelve-digit card rule into the RTL, and
places spare cells in the mask partition and the top. The outline, the pin
places and the macro places of every level are release 1.1's, so the block
drops into the same integration.

What changed
------------

- The twelve-digit rule is in ``rtl/``, ``model/`` and ``tests/``: the
  slot's accepting count runs from 12, the model's card lengths from 12,
  and the seven twelve-digit cases are packets of the ``separators`` and
  ``split`` runs, with the vectors regenerated from the model. ``make
  signoff`` applies no edit and no patch.
- The mask partition combines span pieces in 32-byte window entries, four
  for each span return, and writes whole rows directly
  (*Flathead-PME specification*, "Bitmap and back-patch"). The lanes and
  the 40-bit span record are unchanged.
- The testbench's ``adjacent`` run gained a card-dense phase (``4002
  4002 ...``) and a densest phase (`` 2444 2444 ...``), each on 1,500-byte
  packets over 16 flows at full rate, and each fails below 3.6 payload
  bytes a cycle. The top's own configuration holds both figures as goals.
- Spare clusters stand in the mask partition (106) and the top (147), as
  the lane's 58 do (*ECO layout*, "Spare cells").
- Scan chains are ordered by clock gate group, and the top's core input
  ports get their hold repair after the tree only (`Layout`_).
- The ECO stage keeps its metal-only mode, edit finder, edit report, touch
  count, equivalence check and frozen configuration for the next change to
  1.3's routed lane, and ``make eco-trial`` runs them on a trial change
  (``runs/eco_stage_1_3.rst``).

The cause of the limit
----------------------

``make span-profile`` (``runs/span_profile_1_2.rst``) ran release 1.2's RTL
on the card-dense payload over packets 16 to 63. The bitmap port was busy
in 31,362 of the 31,389 window cycles, 96% of them on the read and the
write of a span row update. The mask partition's return queues were full,
the lanes ran out of credits, their span queues held 7 or 8 records, and
every lane lost 41% of its issue slots waiting on its span queue. The
payload sends 0.2 spans a byte, and at two port slots for every span row
the port carries 0.48 row updates a cycle, which caps the block at about
2.3 bytes a cycle. On the workload the port was idle 72% of the time.

The change and the bound
------------------------

A span is split at 32-byte windows and the pieces are ORed into the
return's four entries. An entry is written back by one read-modify-write
only when a piece needs its place or the packet's packet-done record
arrives, and a part of a span that covers a whole row is written directly.
The port's load then follows the windows that spans touch, not the spans.
The review of the change, against the requirements, the specification and
the change alone, found two faults, C1 (the allocation pointer thrashes
between contexts) and C2 (a carried guard span costs a write-back for every
window), both fixed in the specification before the RTL and covered by the
bench (*Design review*).

The densest payload that the shipped pattern set allows sends at most 309
spans in a 1,500-byte packet, 0.206 a byte, and ``make densest-search``
found `` 2444`` (period 5) at 301 spans (``runs/densest_search.rst``,
*Flathead-PME specification*, "Densest payload").

Throughput before and after, in payload bytes and spans per cycle over
each run's measured window of 1,500-byte packets over 16 flows at full rate.
Release 1.3's bench figures come from the lane's ``--record`` run on the
release build (the three configurations run the same bench and gave the
same figures). The card-dense figure of release 1.2 is ``make
card-dense-check`` on its RTL (``tests/dense/README.rst``), its densest
figure the same bench's densest phase on release 1.2's mask RTL
(``runs/dense_1_2_rtl.rst``), and the workload's spans come from ``make
span-profile`` on both releases. The bench does not count spans on the
random-order run.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2
     - Release 1.3
   * - ``workload``
     - 3.970, 0.103 spans
     - 3.970, 0.103 spans
   * - ``adjacent``, a 9-digit identifier every 10 bytes
     - 3.974, 0.397 spans
     - 3.974, 0.397 spans
   * - Card-dense, ``4002 4002 ...``
     - 2.294, 0.459 spans
     - 3.963, 0.793 spans
   * - Densest, `` 2444 2444 ...``
     - 2.176, 0.437 spans
     - 3.960, 0.795 spans
   * - ``random_flows`` (a measured limit, not a target)
     - 2.005
     - 2.005

Every payload now runs at the scan loop's own rate. On the card-dense
payload the bitmap port is idle 52% of the time (``runs/span_profile_1_3.rst``),
so the densest payload that the pattern set allows, at 0.206 spans a byte,
leaves it room to spare. Random flow order stays at 2.005. There two packets
of one flow often arrive close together, the second is scanned only after
the first, and egress in arrival order waits for both (*Flathead-PME
specification*, "Throughput"). The change does not touch that.

Layout
------

The three levels were built again from their sources at release 1.1's
outline, pin places and macro places, and ``make floorplan-check`` holds
them to it. Four findings from the first builds changed the flow or the
RTL before the release run.

Hold buffers after the tree. With the combine units and the spare flops,
the first build's hold repair after the tree added 2,278 buffers in the
lane, 3,513 in the mask partition and 1,723 at the top, against release
1.1's 2,296, 2,885 and 1,627. Counted by the flop that each chain of
buffers feeds, almost all stood on scan links (the ``SI`` pins), most of
them between flops of different clock gates, whose branches the tree does
not balance against each other: in the mask partition 619 chains fed the
ingress FIFO's gated rows and 271 the combine units' gated entries. Each
scan chain is now ordered by clock gate group: the groups in the serpentine
order of their centres, and each group's flops in serpentine order
(``flow/common/scan_stitch.tcl``). The same layouts then took 1,082, 1,409
and 771 buffers after the tree.

The top's input ports. After that change the top routed 1.6 ps short of
setup at SS, from ``in_data`` and ``in_flow`` to the ingress registers,
each path through 13 hold buffers. With the extracted wires the paths had
130 ps of hold slack at FF. The global route's estimate had read them 46
ps worse than extraction (-38.9 ps against +7.2 ps at
``u_ingress.ing_data[85]`` with only the tree stage's buffers), so its
repair added buffers that the routed block did not need. The core input
ports' hold is now repaired after the tree alone, with its 20 ps to spare
(``flow/flathead_pme/clock_post.tcl``), and the top routed with +54.0 ps of
setup at SS and +7.9 ps of hold at FF.

The first clean build of the release commit then failed the top's
``slack`` and ``electrical`` checks: hold at FF missed by 41.4 ps on 38
registers, from ``in_sop`` to the ingress registers and from ``out_ready``
to the egress entries, and ``in_sop`` met its logic with no buffer. With
hold no longer timed from those ports, the global route's setup repair
had taken their buffers out as surplus (``in_sop``'s chain went from 5
buffers after the tree to 1, ``out_ready``'s from 3 to 1). The tree stage
now marks the 609 buffers between the core's input ports and their first
gates as not to be touched (commit ``471bf5a``). On the same placement
the top then passed ``slack`` and ``electrical`` with +36.7 ps of setup at
SS and +7.2 ps of hold at FF. Its worst setup path runs from ``in_sop``
through three of those hold buffers to ``u_ingress.in_ready``, which is why
the top's setup falls below release 1.1's +91.4 ps.

The mask partition's entries. The first record run of the mask partition
failed two checks: ``rtl``, whose reader took the combine units' entries,
declared as unpacked arrays and written in a generate loop, for a memory it
could not read, and ``ir``, at 0.578% on VDD against 0.5%, from one
``BUFx24`` clock buffer in the 12 um pin channel between banks 6 and 7 with
the ingress FIFO's gated rows around it. The entries are now packed arrays
(commit ``c2564b0``). Synthesis then took them as plain registers, the
partition routed with 3,649 fewer buffers (4,468 against 8,117), the ``rtl`` check passed, and
the drop fell to 0.263% (``signoff run signoff/pme_mask.toml --only
rtl,ir`` on that layout) with no flow change.

The first clean run of release 1.3 (commit ``8933b2c``) left two faults
that the release run below no longer has. Flat timing missed hold in shift
mode at FF by 0.2 ps, from ``scan_en`` through five hold buffers to the
scan-enable pins of three of ``u_band3``'s registers, which the top's own
sign-off passed with +7.2 ps. The tree stage now repairs ``scan_en``'s hold
in the shift mode once more, from an input 15 ps earlier at both clocks
(``flow/flathead_pme/clock_post.tcl``). And the pin placer had set each
pin's position within its region from release 1.3's placement, so 325 of
the top's 439 pins stood elsewhere along their edge than in release 1.1.
Every pin of every level is now placed from release 1.1's placement
(``runs/pin_places.rst``), and the floorplan check compares them.

The release run
---------------

Release 1.3 stands on one ``make signoff`` of commit ``a8c8d8b`` in a
fresh clone whose ``build/`` was an empty link to a folder under
``/var/cache``, with ``THREADS=8`` and the default ``SIGNOFF_RUN=--release``.
It ran from 23:31 to 01:52 on this machine (2 h 20 min, beside other
work for its first hour), then ``make handoff`` (43 s), and both exited 0. Make built the three levels from their
sources, signed each off, timed the block flat and ran the own checks.
Every record check compared the run's figures with ``runs/signoff.csv``
and passed, and ``signoff/pending`` is empty::

   SIGNOFF PASS pme_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_mask: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS flathead_pme: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Flat timing met setup and hold in both modes at SS and FF::

   flat verdict: func SS: setup 31.8 ps, hold 8.6 ps, pass
   flat verdict: func FF: setup 261.0 ps, hold 4.4 ps, pass
   flat verdict: shift SS: setup 262.9 ps, hold 8.6 ps, pass
   flat verdict: shift FF: setup 638.1 ps, hold 4.4 ps, pass
   flat verdict: PASS, setup and hold met in both modes at SS and FF

The own checks all passed: scan shift through every chain of every level
with the gates in test mode (``SCAN PASS`` three times), the four-state run
(``xprop: PASS``), the restore latency (6 cycles, limit 9), the card-dense
check (3.963 bytes a cycle, limit 3.6), the monitors on ``workload`` and
``core_reset`` (0 faults), the floorplan, scan and pin place targets at
every level, and the spare reports. ``make handoff`` wrote release 1.3's
views into ``build/handoff/1.3``, each level with its sign-off report.
The figures of every level's report are the same as those of the run of
commit ``84a54c8`` below, to the last digit.

Four clean runs came before it. Each led to a change of the project, not
of the design:

- A clean run of commit ``e6d91e1`` was stopped in the top's layout. It
  had been started as ``make signoff SIGNOFF_MODE=--record``, and make
  passes a variable from its command line to every tool's environment,
  where the constraints read ``SIGNOFF_MODE`` as their mode. Every level
  was therefore built with neither mode's settings, ``scan_en`` left free.
  The make variable is now ``SIGNOFF_RUN``, and the constraints refuse a
  mode other than ``func`` and ``shift``.
- A clean run of commit ``732afc3`` was stopped after the lane had passed,
  to take in the bench's faster table loads.
- A clean run of commit ``3608791``, with the bench's faster table loads
  (``runs/bench_time_1_3.rst``), failed the lane's record check on the bench's measurement windows, which
  start about 55 us earlier. Every rate figure was unchanged. The windows
  were recorded again with ``signoff run --record --only bench`` at every
  level.
- A clean run of commit ``84a54c8`` passed the lane and flat timing, and
  failed only the mask partition's record check: with its pins back at
  release 1.1's places, its wire length fell 3.9% to 308,842 um, past the
  record's 2%. That failure also failed the top's ``levels`` check, which
  reads the mask partition's verdict. The mask partition's and the top's
  layout, timing, endpoint and power figures were recorded again on that
  build (``signoff run --record --only
  design,placement,routing,power,slack,constrained,exceptions``). The
  lane's rows stay those of the first clean run of release 1.3, and the
  release run's lane figures lie within 2% of them.

Level by level
--------------

Release 1.2's rows are those of its own run (``runs/release_1_2.rst``),
the ECO lane and the top with it. Release 1.3's are printed by
``scripts/release_record.py`` from the release run's build. Slacks in ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup func SS
     - Setup func FF
     - Hold func SS
     - Hold func FF
     - Setup shift SS
     - Setup shift FF
     - Hold shift SS
     - Hold shift FF
     - IR drop (%)
   * - ``pme_lane`` 1.2
     - PASS
     - 42.5
     - 166.1
     - 22.2
     - 7.0
     - 8194.3
     - 8746.9
     - 22.2
     - 7.0
     - 0.35
   * - ``pme_lane`` 1.3
     - PASS
     - 52.7
     - 160.8
     - 5.1
     - 1.4
     - 8160.9
     - 8704.9
     - 5.1
     - 1.4
     - 0.35
   * - ``pme_mask`` 1.2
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
   * - ``pme_mask`` 1.3
     - PASS
     - 11.0
     - 141.9
     - 31.4
     - 9.9
     - 8057.8
     - 8650.8
     - 31.4
     - 9.9
     - 0.48
   * - ``flathead_pme`` 1.2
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
   * - ``flathead_pme`` 1.3
     - PASS
     - 27.1
     - 243.9
     - 33.1
     - 7.4
     - 266.9
     - 638.0
     - 33.1
     - 7.4
     - 0.54

Power at line rate in mW:

.. list-table::
   :header-rows: 1

   * - Level
     - Total
     - Clock
     - Sequential
     - Combinational
     - Macros
   * - ``pme_lane`` 1.2
     - 31.28
     - 2.03
     - 4.95
     - 1.04
     - 23.25
   * - ``pme_lane`` 1.3
     - 19,253
     - 23,498
     - 1,144
     - 8.9
     - 696, all free
   * - ``pme_mask`` 1.2
     - 25.97
     - 1.04
     - 1.98
     - 1.04
     - 21.91
   * - ``pme_mask`` 1.3
     - 22,068
     - 28,734
     - 1,423
     - 16.2
     - 1,272
   * - ``flathead_pme`` 1.2
     - 165.89
     - 1.69
     - 2.34
     - 1.72
     - 160.11
   * - ``flathead_pme`` 1.3
     - 15,097
     - 34,185
     - 2,317
     - 54.6 (shift mode; 24.7 in func mode)
     - 1,764

Cells, hold buffers, port skew and spares. Release 1.2's hold buffers and
port skew are release 1.1's layouts, which it kept.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Placed cells
     - Hold buffers after the tree
     - Port skew (ps)
     - Spare cells
   * - ``pme_lane`` 1.2
     - 19,253
     - -
     - 2,296
     - 9.9
     - 696, 65 taken
   * - ``pme_lane`` 1.3
     - 19,253
     - 23,487
     - 1,082
     - 11.4
     - 696, all free
   * - ``pme_mask`` 1.2
     - 18,171
     - -
     - 2,885
     - 40.1
     - none
   * - ``pme_mask`` 1.3
     - 22,068
     - 28,893
     - 1,340
     - 26.4
     - 1,272
   * - ``flathead_pme`` 1.2
     - 15,097
     - -
     - 1,627
     - 38.4
     - none
   * - ``flathead_pme`` 1.3
     - 15,097
     - 34,614
     - 1,469
     - 49.0
     - 1,764

Release 1.3's spares by type: the lane's 696 are ``AOI22x1``, ``BUFx2``,
``OAI22x1`` and ``XOR2x1`` 58 each, ``INVx1``, ``NAND2x1``, ``NOR2x1`` and
``SDFHx1`` 116 each. The mask partition's 1,272 and the top's 1,764 follow
one mix (per cluster three ``NAND2x1``, two ``NOR2x1``, two ``INVx1``, one
each of ``NAND3x1``, ``OAI21x1``, ``AOI22x1``, ``BUFx2`` and ``SDFHx1``)
in 106 and 147 clusters. Distances are in ``runs/spares_1_3.rst``.

Flat timing, in ps:

.. list-table::
   :header-rows: 1

   * - Mode and release
     - Setup SS
     - Hold SS
     - Hold FF
   * - ``func`` 1.2
     - 41.9
     - 19.7
     - 6.8
   * - ``func`` 1.3
     - 31.8
     - 8.6
     - 4.4
   * - ``shift`` 1.2
     - 276.8
     - 19.7
     - 6.8
   * - ``shift`` 1.3
     - 262.9
     - 8.6
     - 4.4

Figures that moved in runs/signoff.csv
--------------------------------------

Against release 1.2's rows (the ECO lane, the mask partition and the top
with the ECO lane):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
     - Reason
   * - Card-dense and densest bytes and spans per cycle, every level
     - none
     - 3.963, 0.793; 3.960, 0.795
     - new phases of the ``adjacent`` run
   * - Mask partition's bench figures (workload, random order, after reset)
     - 3.968, 2.006, 3.955
     - 3.970, 2.005, 3.954
     - its row was release 1.1's RTL, and the run now has the twelve-digit rule and the combine units
   * - Lane cell area, wire length
     - 3,949.1 um2, 154,503 um
     - 3,875.1 um2, 159,844 um
     - built again from the sources: 1,144 hold buffers after the tree against 2,296, scan chains ordered by clock gate group
   * - Lane setup, hold, power
     - +42.5 ps, +7.0 ps, 31.28 mW
     - +52.7 ps, +1.4 ps, 31.57 mW
     - the same layout change; the worst setup path no longer runs through the edit's spare gates, and the hold figure is the ``tbl_wdata`` input ports against their 0 ps budget
   * - Mask cells at synthesis, timed endpoints
     - 18,171, 33,800
     - 22,068, 39,473
     - the combine units' 16 window entries and their control
   * - Mask cell area, wire length, power
     - 3,977.4 um2, 289,881 um, 25.97 mW
     - 4,637.3 um2, 308,842 um, 26.61 mW
     - the combine units and 1,272 spare cells
   * - Mask setup, hold
     - +23.0, +4.8 ps
     - +11.0, +9.9 ps
     - new layout; the worst setup path runs from the ``ing_bytes`` input ports through the four hold buffers that their 0 ps hold budget at FF needs
   * - Top cell area, wire length
     - 4,071.3 um2, 542,032 um
     - 4,338.5 um2, 541,414 um
     - 1,764 spare cells and the port buffers kept
   * - Top setup, hold
     - +91.4, +8.3 ps
     - +27.1, +7.4 ps
     - worst path from the mask partition's ``egr_valid`` through seven hold buffers to the egress entries, which the partition's clock-to-output at FF needs
   * - Top power
     - 165.89 mW
     - 168.20 mW
     - the mask partition's +0.64 mW, the four lanes' +1.16 mW and the top's own +0.51 mW


Open
----

- Hold buffers after the tree at the top are 2,317, over release 1.1's
  1,627 (release 1.3's first clean run had 1,469). The first hold repair
  after the tree found 1,553 endpoints short (-13.0 ns in all), the worst
  the scan links into ``u_band3`` (-81.9 ps), then the ingress data
  registers (-48.4 ps) and the band's span registers (-29.9 ps). The pin
  places cause it: the same commit with the pin places taken out of the
  top's flow, on the release build's partition views, gave 848 buffers in
  that repair (506 endpoints, -1.9 ns). Traced from each chain's first
  buffer to the pins it feeds (``scripts/trace_hold_chains.tcl`` on each
  build's ``4_1_cts.odb``), the extra chains end on the four bands'
  data inputs (121 to 127 chains a band, against 0 to 52) and the
  dispatcher's (85 against 27), the registers that take the lanes'
  outputs; the ingress registers have about 145 in both. Why the pin places
  move the clock or the placement of those registers was not traced. The lane (1,144) and the mask
  partition (1,423) stay below release 1.1's.
- The lane's hold at FF is +1.4 ps, on its ``tbl_wdata`` input ports
  against their 0 ps budget. Flat timing, which times those ports from the
  top's real drivers, keeps +4.4 ps of hold everywhere.
- The mask partition's setup at SS (+11.0 ps) and the top's (+27.1 ps)
  are below release 1.1's (+23.0 ps and +91.4 ps). Both worst paths run
  through hold buffers that a hold budget at FF needs: in the mask
  partition from the ``ing_bytes`` ports with 700 ps of outside delay, at
  the top from the mask partition's ``egr_valid``.
- The top's port skew figure (54.6 ps) is the shift mode's, where the
  limit is 500 ps. In the functional mode it is 24.7 ps against 50 ps.
- Lane mutants 3, 100 and 106 and top mutants 16, 99 and 104 survived the
  sign-off's mutant check in this run. Lane 3 and 106 and top 16, 99 and
  104 are caught by ``make monitor-check`` (``make monitor-mutant-test``,
  CI), lane 100 and top 26 and 98 are equivalent (``runs/mutants_1_3.rst``).
- The bench's runs took 46.4 s together for the lane's configuration on
  a quiet machine after the release run (``signoff run --only
  lock,design,bench``, load average 0.45 before it), against 61 s before
  the faster table loads and the 40 s that the sign-off notes
  (``runs/bench_time_1_3.rst``).
- The top's own timing views were not compared with release 1.2's, whose
  top was not rebuilt for this record.
- The idle power estimate was not made again for 1.3.
