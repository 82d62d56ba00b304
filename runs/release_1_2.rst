Release 1.2: twelve-digit cards as a metal-only ECO
====================================================

Release 1.2 masks card numbers of 12 digits as well (*Flathead-PME
interface*, "Masking rules"). It is release 1.1's layouts with one metal
edit in the scan lane: the lane's base layers, the mask partition and the
top are release 1.1's, and the lane's edit reconnects placed cells and
spare gates only.

What changed
------------

- The function: a card is 12 to 19 digits, where it was 13 to 19, so a
  valid 12-digit card leaves with its seventh and eighth digits masked. The
  specification, the interface's rules and examples, the match tracking
  page and the integration notes state it. The slot bound was worked again
  and stays at six open candidates against ``MATCH_SLOTS`` of 11. The
  pattern tables carry no card length, so the table images are those of
  release 1.1.
- The review of the changed rule, against the requirements, the
  specification and the rule alone, found two faults: T1 (the documents
  still said 13 digits) and T2 (card runs in groups are denser in spans
  than the bitmap port carries at 3.6 bytes a cycle, measured at 2.294
  bytes a cycle by ``make card-dense-check``). Both are rows of *Design
  review*.
- The sources of release 1.1 stay in ``rtl/``, ``tb/``, ``model/`` and
  ``tests/cases``. The ECO's two patches change the copy:
  ``01_twelve_digit_rule.patch`` sets the slot's accepting count from 12
  and the model's card lengths, and ``02_twelve_digit_cases.patch`` adds
  seven bench cases to the separators and split runs, with model tests.
  ``make eco-case-check`` runs each case alone: all seven fail on release
  1.1's RTL and pass on the patched RTL.
- The edit of the routed lane, ``eco/edits/twelve_digit.tcl``, is written
  by ``eco/find_edit.py`` and applied by the ECO stage in its new
  metal-only mode (*ECO layout*).
- The bench of ``tb/`` gained a bound on egress gaps at the out port, which
  catches the mask partition's mutant 90, and the own check ``make
  monitor-check`` binds monitors to the lanes and clock gates, which catch
  lane mutants 3 and 106 and top mutants 16, 98 and 102 (``make
  monitor-mutant-test``).

The release run
---------------

Release 1.2 stands on one ``make signoff`` of commit ``6029cc4`` in a
fresh clone whose ``build/`` was an empty link to a folder under
``/var/cache``, with the default ``SIGNOFF_MODE=--release``. It ran from
02:26:02 to 04:34:23 on this machine (2 h 8 min), then ``make handoff``
(24 s), and both exited 0. Make built release 1.1's levels from their
sources, signed each off, timed the block flat and ran the own checks, then
checked the committed edit against the rebuilt netlists, ran the metal-only
refusal test, applied the edit to the routed lane, counted the touched
instances, proved the ECO netlist against the patched RTL's synthesis,
shifted every scan chain of the ECO lane, and signed off the ECO lane and
the top with it, then timed the block flat again with the ECO lane in all
four places. Every record check compared the run's figures with
``runs/signoff.csv`` and passed, and ``signoff/pending`` is empty::

   SIGNOFF PASS pme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_mask: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS flathead_pme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pme_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS flathead_pme_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ``final.def`` of the lane, the mask partition, the top and the ECO
lane, and the ECO lane's GDS, are byte for byte those of the build in which
the ECO configurations' figures were recorded before the release commit
(``--record`` runs of ``pme_lane_eco`` and ``flathead_pme_eco``, both
SIGNOFF PASS).

``make handoff`` wrote release 1.1's views into ``build/handoff/1.1`` and
release 1.2's into ``build/handoff/1.2`` (the ECO lane, the mask partition
and the top signed off with the ECO lane), 11, 11 and 9 files each, every
one from the passing run of the same layout. It ran again at commit
``9390eda``, which adds each run's sign-off report beside the views, in 26 s
on the same build without rebuilding anything (12, 12 and 10 files). The
two releases' LEF views are equal. Their timing views hold the same arcs
(pins, related pins and timing types compared). In the lane's SS view the
values at the ports differ by 1.6 ps at most, and the minimum period rose
from 914.4 to 972.0 ps. The FF view numbers its table templates anew, so
its values were not compared one by one.

The edit
--------

Each of the 11 match slots sets its provisional point from a count of 12
(the count before the step is 11). ``eco/find_edit.py`` simulated the
routed lane's netlist against the patched RTL's synthesis and found, for
each slot, one input pin where the term "count is 11", ORed into the pin's
net, or masked out of it for slot 1, makes the whole netlist match. The
edit builds that term from five count literals (the count registers'
``QN``, or for slots 0 and 1 the nets after the restore's select) with
spare gates, and moves the pin to the result. The two gates on each pin's
path were taken first, so they are the nearest spares. The tables are
printed by ``scripts/eco_edit_report.py`` from the netlists before and
after and the stage's log.

.. list-table::
   :header-rows: 1

   * - Slot
     - Pin moved
     - Net before
     - Net after
     - Term
   * - 0
     - ``_22006_/B2``
     - ``_09204_``
     - ``eco_net_6``
     - ORed in
   * - 1
     - ``remap1984/B``
     - ``_09538_``
     - ``eco_net_11``
     - masked out
   * - 2
     - ``_22512_/C``
     - ``_09873_``
     - ``eco_net_17``
     - ORed in
   * - 3
     - ``_22758_/B``
     - ``_10125_``
     - ``eco_net_23``
     - ORed in
   * - 4
     - ``remap1903/C``
     - ``_10395_``
     - ``eco_net_29``
     - ORed in
   * - 5
     - ``_23323_/C``
     - ``_10703_``
     - ``eco_net_35``
     - ORed in
   * - 6
     - ``_23619_/A1``
     - ``_11004_``
     - ``eco_net_41``
     - ORed in
   * - 7
     - ``remap1860/A``
     - ``_11246_``
     - ``eco_net_47``
     - ORed in
   * - 8
     - ``_24139_/B``
     - ``_11536_``
     - ``eco_net_53``
     - ORed in
   * - 9
     - ``remap1862/A``
     - ``_11829_``
     - ``eco_net_59``
     - ORed in
   * - 10
     - ``_24704_/C``
     - ``_12111_``
     - ``eco_net_65``
     - ORed in

.. list-table::
   :header-rows: 1

   * - Spares taken
     - Count
     - Clusters
   * - ``AOI22x1``
     - 1
     - 42
   * - ``INVx1``
     - 11
     - 32 (x2), 35, 36 (x2), 39 (x2), 42 (x2), 45 (x2)
   * - ``NAND2x1``
     - 31
     - 24, 27, 28 (x2), 30, 31 (x2), 32 (x2), 34 (x2), 35 (x2), 36 (x2), 37 (x2), 38 (x2), 39 (x2), 40, 41 (x2), 42 (x2), 44, 45 (x2), 48 (x2)
   * - ``NOR2x1``
     - 22
     - 28 (x2), 31 (x2), 32 (x2), 35 (x2), 36 (x2), 38 (x2), 39 (x2), 41 (x2), 42 (x2), 44, 45 (x2), 48

The edit reconnected 76 instances, the 65 spares and the 11 cells whose pin
moved, 0.31% of the lane's 24,644 (``make lane-eco-count``, limit 3%). The
spares stand 1.5 to 33.4 um from the cell that they serve, 11.5 um on
average. The stage destroyed and routed again the 148 nets whose pins
changed, with no routing violation and no antenna violation left, and the
lane's wire grew from 153,076.6 to 154,503.2 um (+1,426.6 um, sign-off's
wire length). ``make eco-edit-check`` wrote the edit again from the rebuilt
netlists and found it equal to the committed one. The ECO netlist is
equivalent to the patched RTL's synthesis (``make lane-eco-equivalence``),
and the scan shift passed through all six chains of the ECO lane.

The sign-off's frozen check, with release 1.1's routed lane as its start
and no exception:

.. list-table::
   :header-rows: 1

   * - Kept
     - Result
   * - ``base_layers``, ``ports``, ``clock_tree``, ``pins``, ``pin_order``, ``outline``
     - every item passes, 0 changes each
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 153: the 148 whose pins the edit changed, and 5 that detailed routing moved (four signal nets and a clock leaf net)

The top with the ECO lane keeps its own routed netlist, ports and clock
tree (frozen check against its routed netlist), and only its GDS is merged
again with the ECO lane's.

Timing before and after the edit
--------------------------------

The tables are printed by ``scripts/release_record.py --before build
--after build --after-eco --names 1.1 1.2`` from the release run's build.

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

Paths through the edit's nets come from ``make lane-eco-paths`` on the ECO
lane's sign-off netlist and parasitics, and from flat timing with the ECO
lane. The top's own sign-off times each lane through its views, in which no
net of the edit shows, so flat timing gives the top's paths through them.

.. list-table::
   :header-rows: 1

   * - ECO lane, mode and corner
     - Setup, worst
     - Setup through the edit
     - Hold, worst
     - Hold through the edit
   * - ``func`` SS
     - 41.9
     - 41.9
     - 22.1
     - 277.8
   * - ``func`` FF
     - 159.1
     - 515.6
     - 7.0
     - 127.1
   * - ``shift`` SS
     - 8194.0
     - 9041.9
     - 22.1
     - 277.8
   * - ``shift`` FF
     - 8748.3
     - 9515.6
     - 7.0
     - 127.1

.. list-table::
   :header-rows: 1

   * - Flat, mode and corner
     - Setup, worst
     - Setup through the edit
     - Hold, worst
     - Hold through the edit
   * - ``func`` SS
     - 41.9
     - 41.9
     - 19.7
     - 277.8
   * - ``func`` FF
     - 275.2
     - 515.6
     - 6.8
     - 127.1
   * - ``shift`` SS
     - 276.8
     - 9041.9
     - 19.7
     - 277.8
   * - ``shift`` FF
     - 638.2
     - 9515.6
     - 6.8
     - 127.1

The worst setup path after the edit runs from the context phase register
through slot 1's restore select, the spare gates of its count term and its
point to the provisional end of the slot in stage 1. It leaves the lane
42.5 ps of slack at SS, against 63.8 ps before the edit, whose worst
path was elsewhere. Hold is not worse: every path through the edit's nets
has more than 127 ps of hold slack at FF.

Flat timing (ps), before the edit and after:

.. list-table::
   :header-rows: 1

   * - Mode and release
     - Setup SS
     - Hold SS
     - Hold FF
   * - ``func`` 1.1
     - 86.4
     - 19.7
     - 6.8
   * - ``func`` 1.2
     - 41.9
     - 19.7
     - 6.8
   * - ``shift`` 1.1
     - 276.8
     - 19.7
     - 6.8
   * - ``shift`` 1.2
     - 276.8
     - 19.7
     - 6.8

Power at line rate
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Total
     - Clock
     - Sequential
     - Combinational
     - Macros
   * - ``pme_lane`` 1.1
     - 31.27
     - 2.03
     - 4.95
     - 1.04
     - 23.25
   * - ``pme_lane`` 1.2
     - 31.27
     - 2.03
     - 4.95
     - 1.04
     - 23.25
   * - ``pme_mask`` 1.1
     - 25.97
     - 1.04
     - 1.98
     - 1.04
     - 21.91
   * - ``pme_mask`` 1.2
     - 25.97
     - 1.04
     - 1.98
     - 1.04
     - 21.91
   * - ``flathead_pme`` 1.1
     - 165.86
     - 1.69
     - 2.34
     - 1.72
     - 160.11
   * - ``flathead_pme`` 1.2
     - 165.86
     - 1.69
     - 2.34
     - 1.72
     - 160.11

The edit adds 65 gates on the slots' point logic, which toggle only with
the count registers: 0.01 mW in the lane and 0.03 mW for the block. The
top's power stays at 165.89 mW, under the goal of 195.4 mW.

Spares left in the lane
-----------------------

.. list-table::
   :header-rows: 1

   * - Spare
     - Placed
     - Taken by release 1.2
     - Left
   * - ``AOI22x1``
     - 58
     - 1
     - 57
   * - ``BUFx2``
     - 58
     - 0
     - 58
   * - ``INVx1``
     - 116
     - 11
     - 105
   * - ``NAND2x1``
     - 116
     - 31
     - 85
   * - ``NOR2x1``
     - 116
     - 22
     - 94
   * - ``OAI22x1``
     - 58
     - 0
     - 58
   * - ``SDFHx1``
     - 116
     - 0
     - 116
   * - ``XOR2x1``
     - 58
     - 0
     - 58
   * - All
     - 696
     - 65
     - 631

Every cluster keeps its ``OAI22x1``, ``XOR2x1``, ``BUFx2`` and both scan
flops, and all but cluster 42 keep their ``AOI22x1``. The gates came from
18 clusters, numbered 24 to 48, around the slots' logic. Of their 36
``NAND2x1`` 31 are now taken, so a further change in the slots would reach
farther for that type.

Bench and mutants
-----------------

Every bench run passed at every level, before the edit on release 1.1's
RTL and vectors and after it on the patched copy. The mutant checks, from
the release run:

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
     - Survivors
   * - ``pme_lane``, ``pme_lane_eco``
     - 29 of 30
     - 18 of 20
     - 3, 100, 106
   * - ``pme_mask``
     - 30 of 30
     - 20 of 20
     - none (90 was one in release 1.1)
   * - ``flathead_pme``, ``flathead_pme_eco``
     - 29 of 30
     - 18 of 20
     - 16, 98, 102

The bench's new bound on egress gaps (at most three idle cycles inside a
128-byte region while ``out_ready`` is high) catches the mask partition's
mutant 90, which starves egress at bank collisions with the feed. The
sign-off's bench may not reach inside the design, so the other survivors
are answered by the own check ``make monitor-check``, whose monitors are
bound to every lane's ports and every clock gate: ``make
monitor-mutant-test`` applies lane mutants 3 and 106 and top mutants 16, 98
and 102 as patches, and each fails the check with its own monitor's fault
(CI run on ``6029cc4``: 5 of 5 caught, the unmutated RTL passes). Lane
mutant 100 is equivalent and no test can catch it.

``make eco-case-check`` ran each of the seven twelve-digit cases alone: all
seven fail on release 1.1's RTL and pass on the patched RTL (same CI run).

The bench's runs took 42 to 56 s together in the release run, which the
sign-off notes against its 40 s. On the quiet machine after it (load
average 0.0), ``signoff run --only lock,design,bench`` gave 48 s for the
lane's configuration, 46 s for the mask partition's, 44 s for the top's and
40 s for the ECO lane's. The bench is over the note by up to 8 s, and the
sign-off does not enforce it.

Open
----

- Lane mutant 100 is equivalent: ``beats_left`` is not read in the wait
  state, and every exit from it loads the right count.
- The sign-off's bench may not reach inside the design, so lane mutants 3
  and 106 and top mutants 16, 98 and 102 remain its survivors. The own
  check ``make monitor-check`` catches each of them.
- Card runs in digit groups carry about 0.2 spans a byte, and the block
  then runs at 2.294 payload bytes a cycle, below the 3.6 target (row T2).
  Lifting that limit needs a span merge in the lane, which changes base
  layers.
- The bench's runs take 44 to 48 s together on a quiet machine, over the
  40 s that the sign-off notes.
- For the next respin, since they change base layers: two to three times
  release 1.0's hold buffers after the tree, most of them on scan links
  between leaf buffers; the mask partition's port skew of 40.1 of 50 ps;
  spare cells in the lane only, none in the mask partition or the top.
