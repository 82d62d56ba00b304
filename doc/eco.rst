Leading-digits ECO
==================

After sign-off, each card's first six digits must stay visible as well as
its last four. This change is made as an ECO in the scan lane ``pme_lane``,
with the outline, pins and macros unchanged. The frozen release (commit
``0538c65``) keeps the rule of *Flathead-PME interface*, section "Masking
rules", in which every matched card digit but the last four is masked. This
page specifies the ECO'd block. Where it says nothing, the frozen
specification holds.

Masking rule
------------

A card (13 to 19 digits, Luhn passing) leaves with its first six and last
four digits in clear, and only the digits between them become ``*``. A
13-digit card therefore has three masked digits, and a 19-digit card nine.
Digits are counted as before, so separators never count and are never
masked. Identifiers keep their masking, every digit but the last four. A
reading that fails Luhn leaves unchanged. The mask is still the union of all
matches, so a digit that an identifier masks stays masked even when it is
one of a card's first six.

.. list-table::
   :header-rows: 1

   * - Text
     - Frozen release
     - ECO'd block
   * - ``4111 1111 1111 1111 exp 12/25``
     - ``**** **** **** 1111 exp 12/25``
     - ``4111 11** **** 1111 exp 12/25``
   * - ``4222222222222 ok`` (13 digits)
     - ``*********2222 ok``
     - ``422222***2222 ok``
   * - ``3782-822463-10005 ok``
     - ``****-******-*0005 ok``
     - ``3782-82****-*0005 ok``
   * - ``4000900 090009005 ok``
     - ``******* *****9005 ok``
     - ``400090* *****9005 ok``
   * - ``4000 9000 9000 9006 ok`` (fails Luhn)
     - unchanged
     - unchanged
   * - ``123-45-6789 ok``
     - ``***-**-6789 ok``
     - ``***-**-6789 ok``
   * - ``412345678 3456 1110 x``
     - ``********* **** 1110 x``
     - ``*****5*** **** 1110 x``

In the last row the identifier ``412345678`` is matched inside the card's
first group and masks its own first five digits. The card masks its digits 7
to 13, so only the card's sixth digit leaves in clear.

Edges
-----

Separators among the first six digits
   The seventh digit is found by counting digits, whatever separators stand
   before it. A card whose first group holds seven digits has its seventh
   digit at the end of that group, and the separator after it is not
   masked.

A candidate open at a packet end
   A card candidate still open at the end of a packet is masked from its
   seventh digit through the packet's last byte, or from the packet's first
   byte if its seventh digit lies in an earlier packet. A card candidate with
   six digits or fewer at the packet end masks nothing in that packet. An
   identifier candidate is masked from its first digit in the packet through
   the last byte, as before. Both kinds are carried into the next packet as
   *Flathead-PME interface*, section "Packet ends", describes.

A card split between packets
   Digits 1 to 6 in an earlier packet leave that packet in clear, unless
   another candidate masks them. If the seventh digit lies in a later packet,
   masking starts there. The carried digit count decides which digit is the
   seventh, so a card split after any digit masks the same digits as the
   unsplit card, up to the last four. Digits of the last four that lie in a
   packet at whose end the card is still open are masked there, as in the
   frozen release.

Guard
   Guard is unchanged. Every digit from the untracked candidate's first digit
   until the pattern state is quiet is masked, a card's first six included.
   A guard carried into a packet masks every digit of that packet until the
   state is quiet. Data is then over-masked, never leaked.

A card and an identifier open over the same digits
   Each is masked by its own rule and the mask is their union. At a packet
   end, an identifier that is still open masks its digits in that packet,
   which may include a card's first six. If the card and the identifier
   began at the same digit, they are carried exactly, as a single start,
   unless the card's seventh digit lies in that packet after its first byte.
   In that case the next packet starts in guard. This happens only in a run
   of at least seven digits without a separator, cut after its seventh,
   eighth or ninth digit, while the nine-digit identifier is still possible.
   The next packet is then masked until the state is quiet, its last four
   digits included.

.. list-table::
   :header-rows: 1

   * - Packets of one flow, ``|`` at each packet end
     - ECO'd block
     - Note
   * - ``ref 4000 90|00 9000 9005 ok``
     - ``ref 4000 90|** **** 9005 ok``
     - Six digits, then the seventh in the next packet
   * - ``ref 4000 900|0 9000 9005 ok``
     - ``ref 4000 90*|* **** 9005 ok``
     - Seven digits at the packet end
   * - ``ref 4000 9000 9000 9005| ok``
     - ``ref 4000 90** **** ****| ok``
     - Open at the packet end, the last four masked there
   * - ``ref 40|00 9000 9000 9005 ok``
     - ``ref **|00 90** **** 9005 ok``
     - The identifier open at the packet end masks ``40``
   * - ``ref 2234 4000| 9000 9000 9005 x``
     - ``ref 2234 ****| **** **** **** x``
     - Two starts, so guard is carried
   * - ``ref 411111|111|1111111 x``
     - ``ref ******|***|***1111 x``
     - Seventh digit at the second packet's first byte, carried exactly
   * - ``ref 4111111|111111111 x``
     - ``ref *******|********* x``
     - Seventh digit inside the first packet, so guard is carried

Match tracking
--------------

The ECO changes two steps of *Match tracking* and none of the slot fields.

One byte, step 4b
   A card slot whose ``count`` reaches 7 on this digit takes ``p`` as its
   ``first``. Its spans, closing or open at the packet end, then start at its
   seventh digit. A restored card slot with a carried count of 7 or more
   keeps the packet's first byte as ``first``.

Packet end, step 1
   A card slot with ``count`` of 6 or less sends no span. Step 3 still counts
   it as open, so it is carried.

At a packet end the lane compares both ``first`` and ``count`` of the open
slots to decide whether they began at one digit. In the frozen release the
two comparisons agree. After the ECO a card slot past its seventh digit
holds another ``first`` than an identifier slot that began with it, which
gives the guard case above.

Implementation
--------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Logic
   * - The seventh digit's address overwrites ``first``
     - ``pme_lane_track``, stage 1 of the slot ring, on the mux that already
       writes ``open_address`` into ``first`` for an opening slot
     - A new register ``open_is_digit`` (the stage-0 byte was a digit), and
       for each of the 11 slots a select term (active, card, ``count`` of 7)
       ORed into that mux's select
   * - A card with six digits or fewer sends no span at the packet end
     - ``pme_lane_slot``, the packet-end step of ``span_pending``
     - ``span_pending`` is cleared for a card slot with ``count`` of 6 or
       less
   * - Open slots at the packet end are marked by ``span_open`` alone
     - ``pme_lane_slot`` and the carried state in ``pme_lane_track``
     - The packet-end step sets ``span_open`` to ``active`` in every slot, and
       the carry reads ``span_open`` without ``span_pending``

The change adds one register and no bus, and the lane's ports are
unchanged. A fresh synthesis of the patched lane, which only estimates the
change, gives 20,040 cells and 6,415 registers, against 20,201 and 6,414 at
RTL freeze. Applied to the lane's routed database by hand, the change is
estimated to touch about 290 of its 23,909 logic instances (1.2%, against
the limit of 3%):

.. list-table::
   :header-rows: 1

   * - Part
     - New cells
     - Changed cells
   * - ``open_is_digit``
     - one spare scan flop
     - none
   * - ``first`` select, 11 slots
     - 44 to 55
     - 165 first-field mux cells, two inputs each
   * - Packet-end ``span_pending`` and ``span_open``, 11 slots
     - about 35
     - 22 output cells
   * - Carry of open slots, 11 slots
     - none
     - 12 cells, one input tied low

The nets and cells, as the synthesized netlist names them, are listed in
the run record *Scan lane ECO at RTL*, which also holds the figures below.

Verification
------------

On the patched lane every one of the 12 bench runs passes, with the
regenerated vectors. The runs cover 99.1% of the lane's lines and 97.9% of
its branches, and catch 27 of 30 mutants over all logic and 17 of 20 in
control logic, against bars of 26 and 14. At RTL freeze the same draw also
caught 27 of 30. A Luhn adder bit of match slot 8 was caught only by the phase on the
``fill`` tables (`Cards in match slot 8`_), since the ECO moves the dense
tables' card mask in that slot inside a guard span. Each part of the
change, taken out alone, fails the bench. The model tests pass on the
patched model, 32 of 32. The run record *Scan lane ECO at RTL* holds these
runs.

The change was then made in the lane's routed database by
``eco/lane_edit.tcl`` (``doc/eco_layout.rst``). Its routed netlist is proved
equal to the patched RTL, and the lane's whole sign-off run with the ECO
configuration passes, bench on netlists and layout checks included
(``runs/pme_lane_eco.rst``).

Building and checking
---------------------

The frozen sources stay as they are. The change is held as patches, which
make applies to a copy:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco/rtl.patch``
     - The change to ``pme_lane_slot.sv`` and ``pme_lane_track.sv``
   * - ``eco/model.patch``
     - The rule in the reference model and its direct check, the ``fill``
       pattern set, the new bench cases in the vector generator, and the
       model tests
   * - ``eco/tb.patch``
     - The ``overflow`` run's second phase, on the ``fill`` tables
   * - ``eco/sources.mk``
     - The make targets ``eco-sources`` and ``eco-model-test``
   * - ``eco/designs.py``
     - Writes the sign-off design files that name the patched copy
   * - ``signoff/pme_lane_eco.toml``
     - Sign-off of the ECO'd lane, with the frozen lane's locked limits

Run these from the project root::

    make eco-sources       # copy, patch, regenerate vectors, write design files
    make eco-model-test    # model tests on the patched model and vectors
    signoff run signoff/pme_lane_eco.toml --only lock,design,bench --out build/eco-bench

``eco-sources`` copies ``rtl/``, ``tb/``, ``model/``, ``designs/``,
``tests/cases`` and the model tests to ``build/eco/src``, applies the three
patches without fuzz and stops if a hunk does not apply. It then deletes the
copied vectors, regenerates all of them from the patched model, and writes
``build/eco/designs/`` from the copied design files. The vectors are never
committed, so a case that is added to the frozen generator picks up the new
rule. Every run reads the regenerated vectors through ``+cases``, which the
design files add to each run. The testbench is patched in one task only, the
``overflow`` run, which gains a second phase. The description of the runs in
*Testbench*, section "Runs", belongs to the frozen release and does not cover
that phase.

The new bench cases sit in three existing runs. ``split`` cuts three cards
(``4000 9000 9000 9005``, a 13-digit and a 15-digit card) after every byte
and adds the carried cases of the second table above. ``separators`` adds a
grouped 13-digit card, a first group of seven digits, an identifier inside a
card's first group and a card that fails Luhn. ``overflow`` gains the phase
described next.

Cards in match slot 8
~~~~~~~~~~~~~~~~~~~~~

On the dense tables a card opens at every digit, so a card reaches slot 8
only while eight earlier candidates are open, and a few digits later the
slots are full and guard starts. Under the ECO that card's mask begins at
its seventh digit, inside the guard span, so the dense cases no longer show
whether slot 8 computes its Luhn sum correctly. The ``overflow`` run
therefore has a second phase on tables of its own, built from the ``fill``
pattern set.

In the ``fill`` set an identifier opens at every digit, inside a run too, and
dies at a separator or at its tenth digit. A card opens at every 9, also
inside a run. Eight digits other than 9 therefore hold slots 0 to 7, and a
card that opens at a 9 after them takes slot 8 while no candidate finds the
slots full. Because an identifier opens at every digit, no state can mark
one as accepting, so no identifier is ever masked and each card's own Luhn
sum decides what is masked.

The phase holds seven such cards of 13 to 19 digits, in one run or in
groups, and one of them fails Luhn. After the dense phase the run reads
``GUARD``, clears ``ENABLE``, loads the ``fill`` tables in load mode, whose
load-done also clears the flows, and sets ``ENABLE`` again. The phase's egress
is checked exactly. The run fails if its vectors or the ``fill`` tables are
missing, or if ``GUARD`` changes during the phase. The table load adds about
116 us of simulated time to the run, about 2 s of its running time.
