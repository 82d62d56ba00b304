Densest payload search
======================

The span combine units of release 1.3 are sized against the densest load
that a payload can put on the span path. ``make densest-search THREADS=4``
was run on commit ``3f1a6df`` and took 44 s. It searches short periodic
payloads with the reference model and the shipped tables and gives, for
each payload byte, the span records (A), the 32-byte window pieces of those
spans (B), the write-backs of one context's four-entry window store (C) and
the bitmap rows of release 1.2's read-modify-writes (D).

How the search works
--------------------

A payload is one period repeated over a packet that starts on a 128-byte
boundary. The flow sends the same packet five times, and the figures count
every packet but the first, so a carried candidate or a carried guard is
included. The first packet of a flow is reported as well.

The period is first written as a shape over three symbols: a digit, a
separator and any other byte. A hyphen and a space are treated alike by the
masking rules, and two non-digits in a row end every candidate just as one
does, so shapes with them only add bytes and are left out. Every primitive
shape up to period 16 (8,800 shapes) is scored on oracle tables, which are
the shipped set with card first digits widened to 0 to 6, on a payload
whose every digit is 0. Every group start then opens both kinds and every
card reading passes Luhn, so the oracle's span count is an upper bound for
any digit values on that shape. The digit values of the 48 best shapes by
each score are then searched on the shipped tables by coordinate ascent
from four starts, on 320-byte packets. A shape stops once it reaches its
oracle figure. No shape
outside the 48 had an oracle span count above the best found. The eight
best of each score are verified on 1,500-byte packets in every rotation,
with the spans cross-checked between ``Block`` and a byte-by-byte run of
``Context``.

Results
-------

.. code-block:: text

   DENSEST search shapes=8800 period_max=16 search_length=320 digit_searched=96 evaluations=13703 unresolved=0 seconds=44
   DENSEST A payload=' 2444' period=5 spans_per_byte=0.2007 pieces_per_byte=0.2680 writebacks_per_byte=0.0627 rows_per_byte=0.2167 ...
   DENSEST C payload=' 2444' period=5 spans_per_byte=0.2007 pieces_per_byte=0.2680 writebacks_per_byte=0.0627 rows_per_byte=0.2167 ...
   DENSEST bound spans_per_byte=0.2060 writebacks_per_byte=0.0627 packet=1500 windows=47

.. list-table::
   :header-rows: 1

   * - Payload, 1,500-byte packets
     - (A) spans
     - (B) pieces
     - (C) write-backs
     - (D) rows
     - (C), four contexts sharing a store
   * - Workload (``workload.p0``, 64 packets)
     - 0.0258
     - 0.0295
     - 0.0218
     - 0.0266
     - 0.0221
   * - Span-dense identifiers (``adjacent.p1``, 64 packets)
     - 0.1000
     - 0.1127
     - 0.0313
     - 0.1027
     - 0.0313
   * - ``4002 `` card-dense, packets 2 to 5 of a flow
     - 0.2000
     - 0.2673
     - 0.0627
     - 0.2167
     - 0.0787
   * - `` 2444`` densest found, packets 2 to 5 of a flow
     - 0.2007
     - 0.2680
     - 0.0627
     - 0.2167
     - 0.0778
   * - Bound from the pattern set
     - 0.2060
     -
     - 0.0627
     -
     -

All figures are per payload byte. The densest payload for both (A) and (C)
is `` 2444`` (period 5), which gives 301 spans, 402 pieces, 94 write-backs
and 325 rows in a 1,500-byte packet after the first of its flow. The first
packet of the flow gives 300 spans and 47 write-backs, because it starts
without a carried guard. Two other shapes tie on (A): `` 490000000``
(period 10, a card and an identifier at every nine-digit group) and
`` 414444444 4444`` (period 15). Many shapes reach the (C) bound of 94
write-backs, and the tie is broken by spans. With hyphens in place of the
spaces the winner gives the same figures. The longest distance from a slot
span's first byte to the byte at which it left the context was 16 bytes.

The four-context column feeds one store of four entries with the pieces of
four contexts that take one byte each in turn, each starting a quarter
packet after the one before. It is an estimate of the lane's sharing, not a
figure of the design.

Seen failing
------------

With the ``DENSEST A`` line removed from the log, and with a verified
figure raised above the bound, the log check fails::

   densest check: FAIL, missing 'DENSEST A'
   densest check: FAIL, a verified figure exceeds the bound: DENSEST C payload=' 2444' ... max_packet_spans_per_byte=0.2107 ...

A log cut after 300 bytes and a search given ``--period 0`` both fail::

   densest check: FAIL, missing 'DENSEST C', 'DENSEST bound', 'DENSEST reference workload', ...
   densest: FAIL, nothing to search with period 0 and length 320

``make densest-search THREADS=0`` stops with the script's error and make's
``Error 1``.

Not checked
-----------

Periods above 16 and payloads that are not periodic were not searched. The
digit search is a local search, not an exhaustive one. For (A) this does
not matter, because the best shape reached its oracle figure and no other
shape's oracle figure is higher. For (C) the winner reaches the bound. The oracle bounds a shape on
the assumption that a digit that opens both kinds never gives fewer spans
than one that opens fewer, which holds for the model's slots but was not
proven for the carried state. The (C) figure models one context alone.
