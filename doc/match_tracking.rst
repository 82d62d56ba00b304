Match tracking
==============

Each lane context keeps ``MATCH_SLOTS`` pending-match slots, a guard flag
and the addresses of the last five digits it has seen in the current packet.
The DFA's selected word gives the byte's ``type`` (card part and identifier
part, see the interface page); the slot logic reads the byte itself for its
digit value. This page gives the exact order of work for one byte. The
reference model and the RTL follow it step by step.

Slot contents
-------------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Description
   * - ``active``
     - 1
     - The slot holds an open candidate.
   * - ``kind``
     - 1
     - Card or identifier.
   * - ``first``
     - 15
     - Byte address at which the candidate's spans start: its first digit
       in this packet, or for a card its seventh digit once it has one.
   * - ``count``
     - 5
     - Digits so far.
   * - ``luhn_a``, ``luhn_b``
     - 4 + 4
     - Luhn sums modulo 10: ``luhn_a`` if the last digit is the check
       digit, ``luhn_b`` if it is doubled.
   * - ``grouped``
     - 1
     - An identifier took a separator after its third digit and must take
       one after its fifth.
   * - ``form_unknown``
     - 1
     - A restored identifier cannot tell whether a separator followed its
       third digit.
   * - ``prov_valid``, ``prov_end``, ``prov_mask``
     - 1 + 15 + 1
     - Provisional accepting point: the last byte to mask, and whether that
       range lies in this packet.
   * - ``conf_valid``, ``conf_end``, ``conf_mask``
     - 1 + 15 + 1
     - Confirmed accepting point.

For a digit ``d``, with ``dbl(d)`` = ``2d`` for ``d < 5`` and ``2d - 9``
otherwise, the sums step as ``luhn_a' = (luhn_b + d) mod 10`` and
``luhn_b' = (luhn_a + dbl(d)) mod 10``, both from 0 before the first digit.
A reading of ``n`` digits passes Luhn when ``luhn_a`` is 0 after digit
``n``.

Closing a slot
--------------

A slot that closes sends a span of its kind from ``first`` to ``conf_end``
if ``conf_valid`` and ``conf_mask`` are set, and is then free. A slot that
closes without a confirmed point sends nothing.

One byte
--------

For byte ``b`` at buffer address ``p``, whose selected word has card part
``tc`` and identifier part ``ti``, the context does the following, in this
order:

1. Points: in every active slot with ``prov_valid``, if ``b`` is a digit the
   provisional point is dropped; otherwise it becomes the confirmed point
   and ``prov_valid`` clears.
2. Kind ends: every active card slot closes if ``tc`` is 0. Every active
   identifier slot closes if ``ti`` is 0 or if ``b`` breaks its own form
   (see `Identifier form`_), so a slot whose reading has failed closes even
   while another identifier is live. A surviving identifier slot then
   updates its form.
3. Guard end: if the context is in guard and both ``tc`` and ``ti`` are 0,
   it sends a guard span from the guard's first address to ``p - 1`` and
   leaves guard. A guard carried into the packet that ends at its first
   byte covers nothing and sends no span.
4. If ``b`` is a digit:

   a. The digit history shifts in ``p``.
   b. Every active slot counts the digit and steps its Luhn sums. A card
      slot whose ``count`` reaches 7 on this digit takes ``p`` as its
      ``first``, so its spans, confirmed or open at the packet end, start at
      its seventh digit and its first six digits stay in clear.
   c. A card slot with ``count`` from 12 to 19 and ``luhn_a`` of 0 sets a
      provisional point. An identifier slot with ``count`` 9 sets one if
      ``ti`` is 3. The point's end is the fifth-latest digit address (the
      digit before the last four); ``prov_mask`` is clear if that digit
      lies before the packet.
   d. A card slot whose ``count`` reaches 20, or an identifier slot whose
      ``count`` reaches 10, closes.
   e. Opens: if ``tc`` is 2 a card slot opens, then if ``ti`` is 2 an
      identifier slot opens, each with ``first`` = ``p``, ``count`` 1 and
      sums ``luhn_a = d``, ``luhn_b = dbl(d)``, in the lowest free slot.
      If no slot is free and the context is not in guard, it enters guard
      with first address ``p`` and pulses ``guard_event``.

Slots freed in steps 2 and 4d can be used again by step 4e of the same
byte.

Identifier form
---------------

An identifier takes a separator after its third and its fifth digit, or at
neither place. The slot reads its form from ``count``, which is the number
of digits before ``b``, and from its two form bits.

.. list-table::
   :header-rows: 1

   * - Byte ``b``
     - ``count``
     - The slot closes when
     - Otherwise the form becomes
   * - not a digit
     - 3
     - ``grouped`` is set
     - ``grouped`` set, ``form_unknown`` clear
   * - not a digit
     - 5
     - ``grouped`` and ``form_unknown`` are both clear
     - both clear
   * - not a digit
     - any other
     - always
     - none
   * - digit
     - 5
     - ``grouped`` is set
     - unchanged, except as below
   * - digit
     - any other
     - never
     - unchanged, except as below

A slot that opens has both bits clear, and a restored slot has
``form_unknown`` set. While ``form_unknown`` is set, the slot cannot judge
a separator or a digit after its fifth digit, and ``ti`` alone ends it
there. This is exact, because another identifier can open beside a
restored one only after a byte that is not a digit, and the restored slot
either closes at that byte or learns its form from it. The one exception
is an identifier that opens at the packet's first byte. It shows that the
earlier packet ended with a separator after the carried digits, so when
``b`` is a digit and ``ti`` is 2, a slot with ``form_unknown`` set clears
it and sets ``grouped`` if its ``count`` is 3.

Packet start
------------

The context starts from the flow's saved state: DFA state and attach, and
the carry field. With carry clear, no slot is active and guard is clear.
With carry set and count 31, the context starts in guard with first address
equal to the packet's first byte. With carry set and a count below 31, it
opens a card slot if the saved state's associated entry has ``card_live``
and the count is at most 19, and an identifier slot if it has
``ident_live`` and the count is at most 9, each with ``first`` at the
packet's first byte and the saved count and sums. The restored identifier
slot has ``form_unknown`` set. A restored card slot
with a count of 7 or more therefore keeps the packet's first byte as
``first``, and one with a count of 6 or less moves ``first`` when its
seventh digit arrives. The digit history starts empty, so a point whose
fifth-latest digit lies in the earlier packet has ``prov_mask`` clear.

Packet end
----------

After the packet's last byte (address ``e``):

1. Every active slot is marked open (``span_open``) and closes. Each
   sends a span of kind 3 from ``first`` to ``e``, except a card slot with
   a ``count`` of 6 or less, which sends none because it holds only
   leading digits. An identifier whose own form broke has closed at that
   byte, so it is not open here and its first digit does not take part in
   step 3.
2. A context in guard sends a guard span from the guard's first address to
   ``e``.
3. The saved state gets the DFA state and attach. Carry is set when any
   slot is marked open, with or without a span, or the context is in
   guard. With carry clear, the count and sums are 0. If the context is in
   guard, or the open slots differ in ``first`` or in ``count``, the count
   is 31 and the sums 0. Otherwise the count and sums are those of the open
   slots, which began at the same digit.
4. The packet-done record follows, then ``save_valid``.

Step 3 compares both fields. The counts tell whether the slots began at
one digit, which the ``first`` addresses alone cannot, because a restored
slot and a candidate that opens at the packet's first byte share that
address. ``first`` is compared as well. When a card's seventh digit lies in
the packet after its first byte, its slot holds another ``first`` than an
identifier slot that began with it, so the pair is carried as guard and
the next packet is over-masked until the state is quiet. This is the guard
case of "Packet ends" in *Flathead-PME interface*.

Spans of one byte and of the packet end may be sent in any order, and a
context waits while its spans cannot be queued.
