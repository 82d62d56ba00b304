Scan lane ECO at RTL
====================

The leading-digits change (*Leading-digits ECO*) was worked out on the
lane's RTL as ``eco/rtl.patch``, with the model, its direct check, the
vector generator and the model tests as ``eco/model.patch``. ``make
eco-sources`` built the patched copy and its vectors, and ``signoff run
signoff/pme_lane_eco.toml`` ran the function checks on it. No layout was
run, and the change has not yet been applied to the lane's database.

Bench, coverage and mutants
---------------------------

``signoff run signoff/pme_lane_eco.toml --only lock,design,bench --out
build/eco-bench``::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 39 s

``signoff run signoff/pme_lane_eco.toml --only coverage,mutants --out
build/eco-mutants`` (14 minutes)::

   PASS  coverage     3 of 3 items passed, 91 s
   PASS  mutants      2 of 2 items passed, 814 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen lane (sign-off at RTL freeze)
     - ECO'd lane
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
   * - ``split`` and ``separators`` cases, beats in
     - 225 and 92
     - 347 and 98
   * - Payload throughput, ``workload``
     - 3.968 bytes a cycle
     - 3.968 bytes a cycle
   * - Coverage of lines, branches
     - 99.1%, 97.9%
     - 99.1%, 97.9%
   * - Mutants caught, all (control)
     - 27 of 30 (16 of 20)
     - 26 of 30 (16 of 20), bars 26 and 14
   * - ``make eco-model-test``
     - 28 of 28 pass (``make model-test``)
     - 29 of 29 pass, 30 s

The mutant draw is the same as at RTL freeze. Mutant 27, bit 4 of the Luhn
adder held at 1 in slot 8, was caught by the ``overflow`` run at freeze and
now survives. Only the dense tables put a card in slot 8, and they open a
card at every digit, so a run of twelve digits enters guard. A card that
opened at its run's eighth digit now masks from the run's fourteenth, inside
the guard span, so slot 8's Luhn sum no longer reaches egress. The test that
would catch it needs a table set in which a card takes slot 8 while fewer
than twelve candidates are open, for example identifiers that open at every
digit and die at a separator. That needs a table set of its own, and it was
added later as a phase of the ``overflow`` run (`Slot 8 Luhn case`_). The
other survivors are those of the frozen lane.

Each part of the RTL change was taken out of a copy of the patched RTL in
turn, and the bench, built by hand with Verilator on the patched vectors,
failed in every case:

.. list-table::
   :header-rows: 1

   * - RTL under test
     - Runs that fail
   * - Frozen RTL
     - ``split``, ``separators``, ``workload``, ``random_flows``
   * - Without the seventh-digit address
     - ``split``, ``separators``, ``workload``, ``random_flows``
   * - Without the packet-end suppression of a short card
     - ``split``, ``workload``, ``random_flows``
   * - Carry read from ``span_pending`` and ``span_open``, as frozen
     - ``split``, ``workload``, ``random_flows``
   * - ``span_open`` set only in active slots at the packet end
     - ``split``, ``workload``
   * - ``open_is_digit`` held at 1
     - ``split``, ``separators``
   * - Counts alone compared at the packet end
     - ``split``, ``workload``, ``random_flows``

The last row is the variant first written, which carried a card and an
identifier exactly after the card's seventh digit. It dropped the
first-address comparison, which synthesis folds into the 577 cells that
decide the carried count, so it was left out of the change and the edge is
specified as guard instead.

Slot 8 Luhn case
----------------

The ``overflow`` run now ends with a phase on the ``fill`` tables
(*Leading-digits ECO*, section "Cards in match slot 8"). Eight digits other
than 9 open identifiers in slots 0 to 7, so a card that opens at the 9 after
them takes slot 8 without guard, and its own Luhn sum alone decides its
mask. The phase holds seven such cards of 13 to 19 digits, one of which
fails Luhn. They were chosen with a copy of the model in which slot 8's two
Luhn adders could have any sum bit stuck, so that each card alone shows
mutant 27 and the seven together show all twenty such faults. That copy is
not kept. The pattern set, the vectors and a model test are in
``eco/model.patch``, and the phase itself in the new ``eco/tb.patch``.
``eco/rtl.patch`` is unchanged.

The model was checked first. Its test ``fill_set_puts_a_card_in_slot_8``
shows for every card that eight identifiers hold slots 0 to 7 when the card
opens in slot 8, that no candidate finds the slots full, and that the mask
equals the card rule applied alone. It also moves slot 8's sum two digits
before the card's end and sees the mask change for every wrong sum of a
passing card, and for exactly one of the failing card.

Mutant 27 was then put by hand into a copy of the patched RTL, with a
parameter of ``pme_lane_slot`` that only ``g_slot[8]`` sets and that holds
bit 4 of the ``luhn_a`` adder's sum at 1. That copy is not kept either. The
bench was built with Verilator
as *Testbench*, section "Running", describes, once on this copy and once on
the unmutated patched RTL, and every run of the ECO's design file was started
on both. On the unmutated RTL all twelve runs pass. On the mutant the
``overflow`` run fails in its second phase, on each of the seven cards, and
the other eleven pass, as does the dense phase::

   [117538.300 ns] GUARD 17 after the dense tables
   ERROR [233740.500 ns] egress: first mismatch at beat 1 of the stream: packet 0 (flow 5), beat 1, payload bytes 16 to 27
     expected |83***8134 ok|
     seen     |834858134 ok|
   ERROR [233804.500 ns] egress: beat 13 (packet 5 beat 1) differs: data | 2754 7736 7624 |/| 27** **** 7624 |
   SUMMARY overflow: 85 ingress beats, 85 egress beats, 3663 ring frames (9 busy, 0 with a gap), 7 mismatched beats, 7 errors
   BENCH FAIL

The fifth line is the card that fails Luhn, which the mutant masks.

Each new check was also seen to fail on bad input. A fill card followed by
a run of 9s enters guard, and the run then fails with ``GUARD went from 17
to 18 on the fill tables`` although its egress matches. Without the phase's
vectors the run fails with ``no vectors ... for the fill tables``, and
without ``tables_fill.hex`` it fails on the missing file and on egress. The
model test fails on a card that opens in slot 7, on the run of 9s, and on a
sum moved in slot 7 in place of slot 8.

``signoff run signoff/pme_lane_eco.toml --only lock,design,bench --out
build/eco-bench``::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 35 s

``signoff run signoff/pme_lane_eco.toml --only coverage,mutants --out
build/eco-mutants`` (13 minutes)::

   PASS  coverage     3 of 3 items passed, 75 s
   PASS  mutants      2 of 2 items passed, 792 s

``mutants/mutants.csv`` of that run::

   27,all,caught,"test=overflow,cases=cases","...pme_lane_slot.sv:22: bit 4 of '{1'b0, a} + {1'b0, b}' stuck at 1, in the logic of u_track.g_slot[8].u_slot.luhn_a (Yosys's $add, pin Y, bit 4 of 5)"

Before the case, the same bench check ran on the same patched RTL without
the phase (``--out build/eco-bench-base``), and the model tests ran on the
previous ``eco/model.patch``. The mutant figures before the case are those
of the ECO lane's whole sign-off run (*Sign-off before and after the ECO*),
which read the same RTL and the bench without the phase.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the case
     - With the case
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
   * - ``overflow`` run: ingress beats, simulated time
     - 67, 118 us
     - 85, 235 us
   * - ``overflow`` run's running time in the bench check
     - 2.5 s
     - 4.6 s
   * - Coverage of lines, branches
     - 99.1%, 97.9%
     - 99.1%, 97.9%
   * - Mutants caught, all (control)
     - 26 of 30 (17 of 20)
     - 27 of 30 (17 of 20), bars 26 and 14
   * - Model tests on the patched model
     - 31 of 31 pass
     - 32 of 32 pass, 30 s (``make eco-model-test``)

The survivors left are mutants 3, 6 and 14 over all logic and 99, 106 and
107 in control logic, none of them in the Luhn logic, and this case does
not answer them. The twelve runs took 35.9 s together in the bench check
with the phase, against 39.0 s in the check before it, so the budget of
40 s holds but the machine's load moves the total by more than the phase
adds. The bench was not run on netlists (``gatesim``) here, and no layout
was run. The phase reaches slot 8 alone, and no other slot's Luhn adder was
tried. The release run later read the phase in the ECO lane's whole
sign-off run: bench 15 of 15 on the RTL and 24 of 24 on the netlists, 27 of
30 mutants and 17 of 20 in control logic (:doc:`release_signoff`).

Synthesis
---------

A fresh synthesis of the patched lane (``tools/synth.tcl``, as ``make
lane-synth`` runs it, into ``build/eco/synth``) gives an estimate of the
change, not its netlist::

   cells 20040
   registers 6415

The synthesis also reports an area of 6,877.3 um2 and the 1,000 ps clock met
with 2 ps to spare.

The frozen sources give 20,201 cells and 6,414 registers the same way.

Points in the lane's netlist
----------------------------

These were read from the synthesized netlist at RTL freeze
(``build/pme_lane/synth.v``). Slot ``i`` occupies bits ``67i`` to
``67i+66`` of ``u_track.slot_ring[s]``: ``active`` is bit ``67i+66``,
``ident`` ``67i+65``, ``first`` ``67i+64`` to ``67i+50``, ``count``
``67i+49`` to ``67i+45``, ``span_pending`` ``67i+2`` and ``span_open``
``67i+1``. The register names survive into the routed database, as scan
flops (``SDFHx1``). Layout repair has buffered and reconnected some of the
combinational nets below (``rebuffer`` cells, inputs swapped between the
first-field mux cells), so the ECO finds each point from its registers.

New register
   ``u_track.open_is_digit``, D from net ``_12046_`` (byte step and digit,
   the output of ``_25846_``, which also feeds ``open_card`` and
   ``open_ident``). Spare scan flops ``spare_41_11`` and ``spare_42_10`` lie
   within 12 um of ``u_track.open_card``.

Seventh-digit select, for each slot
   The 15 cells that drive ``slot_ring[2][67i+50]`` to
   ``slot_ring[2][67i+64]`` (``AO32x1``) take the open select and its
   inverse. Both are replaced by the select ORed with the slot's
   ``open_is_digit``, active, card and ``count`` of 7 from
   ``slot_ring[1]``, and its inverse.

Packet end, for each slot
   The D nets of ``slot_ring[1][67i+2]`` (``span_pending``) and
   ``slot_ring[1][67i+1]`` (``span_open``) gain the end step with the
   stage-0 slot's active, ident and count from ``slot_ring[0]``. The end
   step is net ``_10529_`` (``_09717_`` inverted).

Carry
   The carry cells that read both flags' QN take tie-low in place of
   ``span_pending``.

.. list-table::
   :header-rows: 1

   * - Slot
     - Open select and inverse
     - ``slot_ring[1]`` QN: active, ident, count 4 to 0
     - D nets: ``span_pending``, ``span_open``
     - ``slot_ring[0]`` QN: active, ident, count 4 to 0
     - Carry cells
   * - 0
     - ``_08476_``, ``_08475_``
     - ``_01333_ _01332_ _01316_ _01315_ _01314_ _01313_ _01312_``
     - ``_09722_``, ``_09720_``
     - ``_02220_ _02219_ _02203_ _02202_ _02201_ _02200_ _02199_``
     - ``_28984_``, ``_29015_``
   * - 1
     - ``_08596_``, ``_08616_``
     - ``_01400_ _01399_ _01383_ _01382_ _01381_ _01380_ _01379_``
     - ``_10215_``, ``_10212_``
     - ``_02287_ _02286_ _02270_ _02269_ _02268_ _02267_ _02266_``
     - ``_28983_``
   * - 2
     - ``_08697_``, ``_08717_``
     - ``_01467_ _01466_ _01450_ _01449_ _01448_ _01447_ _01446_``
     - ``_10535_``, ``_10533_``
     - ``_02354_ _02353_ _02337_ _02336_ _02335_ _02334_ _02333_``
     - ``_28982_``
   * - 3
     - ``_08797_``, ``_08817_``
     - ``_01534_ _01533_ _01517_ _01516_ _01515_ _01514_ _01513_``
     - ``_10838_``, ``_10836_``
     - ``_02421_ _02420_ _02404_ _02403_ _02402_ _02401_ _02400_``
     - ``_28981_``
   * - 4
     - ``_08901_``, ``_08921_``
     - ``_01601_ _01600_ _01584_ _01583_ _01582_ _01581_ _01580_``
     - ``_11147_``, ``_11145_``
     - ``_02488_ _02487_ _02471_ _02470_ _02469_ _02468_ _02467_``
     - ``_28987_``
   * - 5
     - ``_09000_``, ``_09020_``
     - ``_01668_ _01667_ _01651_ _01650_ _01649_ _01648_ _01647_``
     - ``_11474_``, ``_11472_``
     - ``_02555_ _02554_ _02538_ _02537_ _02536_ _02535_ _02534_``
     - ``_28988_``
   * - 6
     - ``_09100_``, ``_09099_``
     - ``_01735_ _01734_ _01718_ _01717_ _01716_ _01715_ _01714_``
     - ``_11786_``, ``_11784_``
     - ``_02622_ _02621_ _02605_ _02604_ _02603_ _02602_ _02601_``
     - ``_28991_``
   * - 7
     - ``_09197_``, ``_09196_``
     - ``_01802_ _01801_ _01785_ _01784_ _01783_ _01782_ _01781_``
     - ``_12089_``, ``_12087_``
     - ``_02689_ _02688_ _02672_ _02671_ _02670_ _02669_ _02668_``
     - ``_28992_``
   * - 8
     - ``_09298_``, ``_09318_``
     - ``_01869_ _01868_ _01852_ _01851_ _01850_ _01849_ _01848_``
     - ``_12383_``, ``_12381_``
     - ``_02756_ _02755_ _02739_ _02738_ _02737_ _02736_ _02735_``
     - ``_28995_``
   * - 9
     - ``_09395_``, ``_09415_``
     - ``_01936_ _01935_ _01919_ _01918_ _01917_ _01916_ _01915_``
     - ``_12691_``, ``_12689_``
     - ``_02823_ _02822_ _02806_ _02805_ _02804_ _02803_ _02802_``
     - ``_28997_``
   * - 10
     - ``_09494_``, ``_09514_``
     - ``_02003_ _02002_ _01986_ _01985_ _01984_ _01983_ _01982_``
     - ``_12985_``, ``_12983_``
     - ``_02890_ _02889_ _02873_ _02872_ _02871_ _02870_ _02869_``
     - ``_28999_``

Every net in the table is a QN output or a cell output of the synthesized
netlist. Slot 10's first-field cells use the select and its inverse on
swapped pins for bit 64, and slot 1's ``span_pending`` is driven by an
``AO332x1`` rather than an inverter.
