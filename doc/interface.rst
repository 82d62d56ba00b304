Flathead-PME interface
======================

Flathead-PME sits between the MAC of one 25GbE port and the traffic manager.
Packets enter on the south edge, leave on the north edge in arrival order, and
every card number or national identifier found in their payload leaves with
its digits replaced by ``*``, except a card's first six and last four digits
and an identifier's last four. You configure the block and
load its pattern tables over the register ring on the west edge. This page
gives everything that you can see at the ports and registers.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz in functional mode, 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a
       synchronizer in ``clk``.
   * - ``ring_clk``
     - in
     - Ring clock, 125 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asserted asynchronously, released through a
       synchronizer in ``ring_clk``.
   * - ``scan_en``
     - in
     - Scan shift enable. Hold it low in functional mode.
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - Scan chains. In the RTL ``scan_out`` is tied low; chains are stitched
       in the layout.

``rst_n`` may be low for any time, however short, and need not span a
``clk`` edge. The synchronized core reset is asserted as soon as ``rst_n``
falls and is held for three ``clk`` cycles after ``rst_n`` rises. The
synchronized ring reset is held for two ``ring_clk`` cycles after
``ring_rst_n`` rises.

``in_ready`` and ``out_valid`` fall as soon as ``rst_n`` falls, and
``ring_out_valid`` as soon as ``ring_rst_n`` falls, without waiting for a
clock edge. No transfer therefore takes place at a clock edge at which the
reset of its domain is low.

Packet streams
--------------

Both streams carry 16 bytes a beat. Byte ``i`` of a beat is
``data[8*i+7:8*i]``, and byte 0 is first on the wire.

.. list-table::
   :header-rows: 1

   * - Ingress (south)
     - Egress (north)
     - Width
     - Description
   * - ``in_valid``
     - ``out_valid``
     - 1
     - The beat is valid.
   * - ``in_ready``
     - ``out_ready``
     - 1
     - The receiver takes the beat in a cycle where valid and ready are both
       high.
   * - ``in_data``
     - ``out_data``
     - 128
     - Payload bytes.
   * - ``in_sop``
     - ``out_sop``
     - 1
     - First beat of a packet.
   * - ``in_eop``
     - ``out_eop``
     - 1
     - Last beat of a packet. A beat can carry both ``sop`` and ``eop``.
   * - ``in_bytes``
     - ``out_bytes``
     - 5
     - Valid bytes in the beat, 1 to 16, from byte 0. On ingress it is read
       only on an ``eop`` beat; every other beat counts 16 bytes. On egress
       it is 16 on every beat but the last.
   * - ``in_flow``
     - ``out_flow``
     - 11
     - Flow index. On ingress it is read on the ``sop`` beat. On egress it is
       valid on every beat of the packet.

The stream follows the usual valid and ready rules: once ``in_valid`` is
high, the MAC holds the beat until it is taken. ``in_ready`` may fall at any
time, also inside a packet.

Egress sends packets in the order in which their ``sop`` beats were taken,
each with the length and flow with which it arrived. A payload byte leaves
unchanged unless it is an ASCII digit (``0x30`` to ``0x39``) covered by a
match, in which case it leaves as ``*`` (``0x2A``).

Malformed input
~~~~~~~~~~~~~~~

- A beat taken while no packet is open and without ``sop`` is dropped and
  counted in ``BEAT_DROP``.
- A beat with ``sop`` while a packet is open is taken as a plain beat of
  the open packet and counted in ``BEAT_DROP``; its flow is ignored.
- A packet is cut at 9,216 bytes. Its first 9,216 bytes are kept and leave
  as a packet of that length, the rest up to its ``eop`` is dropped,
  without a count in ``BEAT_DROP`` other than for a beat with ``sop``, and
  the cut is counted in ``PKT_CUT``.
- ``in_bytes`` of 0 or above 16 on an ``eop`` beat counts as 16.

Masking rules
-------------

The block scans every byte of every packet, in order, continuing each flow
where its previous packet ended.

A *digit run* is a sequence of digits in which single separators (space
``0x20`` or hyphen ``0x2D``) may stand between digits. A candidate can begin
only at a digit that follows a byte that is not a digit (or that is the first
byte the flow has seen since the flow table was cleared). The shipped pattern
set has two kinds:

Card
   12 to 19 digits. The first digit is 2 to 6 (the major industry
   identifiers of the card schemes). Digit groups between separators hold
   at least four digits, except the last group. A reading of length ``n``
   is valid when the Luhn sum of its ``n`` digits is 0 modulo 10.

Identifier
   Nine digits with a first digit of 0 to 8, either as groups of three,
   two and four digits with a separator after the first and the second
   group (``123-45-6789``, ``123 45-6789``), or as one group of nine
   (``123456789``).

A reading is *accepting* when its last digit completes a valid card or
identifier. An accepting point is provisional until the next byte: it is
discarded if that byte is a digit, and confirmed otherwise. For a card, a new
provisional point replaces the latched one only if its own Luhn sum is zero,
so a failing longer reading never erases a passing shorter one.

When a candidate can no longer grow (its run ends, its kind's syntax breaks,
or it passes 19 digits for a card or 9 for an identifier), its latest
confirmed point decides. If there is one, the digits are masked up to the
digit before the reading's last four:

- for a card, from its seventh digit, so its first six and last four digits
  leave in clear (two masked digits in a 12-digit card, nine in a 19-digit
  card);
- for an identifier, from its first digit, so only its last four leave in
  clear.

Digits are counted without the separators, which are never masked, so a
card's seventh digit can stand at the end of a first group of seven digits.
Several matches may overlap, and the mask is their union. A digit that one
match masks stays masked even when it is among another card's first six. A
reading that fails Luhn is not a match and leaves unchanged.

.. list-table::
   :header-rows: 1

   * - Text
     - Leaves as
   * - ``4111 1111 1111 1111 ok``
     - ``4111 11** **** 1111 ok``
   * - ``4222222222222 ok`` (13 digits)
     - ``422222***2222 ok``
   * - ``411111111117 ok`` (12 digits)
     - ``411111**1117 ok``
   * - ``5100-0000-0008 ok`` (12 digits)
     - ``5100-00**-0008 ok``
   * - ``3782-822463-10005 ok``
     - ``3782-82****-*0005 ok``
   * - ``4000900 090009005 ok``
     - ``400090* *****9005 ok``
   * - ``4000 9000 9000 9006 ok`` (fails Luhn)
     - unchanged
   * - ``411111111116 ok`` (12 digits, fails Luhn)
     - unchanged
   * - ``41111111112 ok`` (11 digits, passes Luhn)
     - unchanged
   * - ``4000 0000 0002 123 x``
     - ``4000 00** 0002 123 x``
   * - ``123-45-6789 ok``
     - ``***-**-6789 ok``
   * - ``412345678 3456 1110 x``
     - ``*****5*** **** 1110 x``

In ``4000 0000 0002 123 x`` only the 12-digit reading passes Luhn, so the
card ends at ``0002`` and the ``123`` after it leaves in clear. In the last
row the identifier ``412345678`` is matched inside the card's first group
and masks its own first five digits. The card masks its digits 7 to 13, so
of the first group only the card's sixth digit leaves in clear.

Guard
   A scan lane tracks at most ``MATCH_SLOTS`` open candidates per packet
   (11 in this build). If a candidate opens while all are in use, the packet
   enters guard: every digit from that candidate's first digit until the
   pattern state next becomes quiet (no candidate of either kind is live)
   is masked, a card's first six included, and ``GUARD`` counts the event. Data is then over-masked,
   never leaked. The shipped pattern set never holds more than six candidates
   open (see the specification), so guard needs a table set of your own.

Packet ends
   A candidate still open at the end of a packet is masked in that packet
   through its last byte, and is carried into the flow's next packet. An
   identifier is masked from its first digit in the packet. A card is
   masked from its seventh digit, or from the packet's first byte if its
   seventh digit lies in an earlier packet. A card of six digits or fewer at
   the packet end masks nothing in that packet. Digits of a card's last four
   that lie in a packet at whose end the card is still open are masked
   there.

   If all open candidates began at the same digit, their digit count and
   Luhn sums are carried exactly, and the next packet continues them,
   masking only digits of that packet. The carried count decides which
   digit is a card's seventh, so a card split after any digit masks the same
   digits as the unsplit card, apart from the last four. If the candidates
   began at different digits, or the packet ended in guard, the next packet
   starts in guard. A card and an identifier that began at the same digit
   are also carried as guard when the card's seventh digit lies in that
   packet after its first byte. This happens only in a run of at least seven
   digits without a separator, cut after its seventh, eighth or ninth digit
   while the nine-digit identifier is still possible. The next packet is
   then masked until the state is quiet, its last four digits included.

.. list-table::
   :header-rows: 1

   * - Packets of one flow, ``|`` at each packet end
     - Leave as
     - Note
   * - ``ref 4000 90|00 9000 9005 ok``
     - ``ref 4000 90|** **** 9005 ok``
     - Six digits, then the seventh in the next packet
   * - ``ref 4000 900|0 9000 9005 ok``
     - ``ref 4000 90*|* **** 9005 ok``
     - Seven digits at the packet end
   * - ``ref 4111 911|1 1110 x``
     - ``ref 4111 91*|* 1110 x``
     - A 12-digit card, its eighth digit masked in the next packet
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

Pattern tables
--------------

The lanes run a compressed DFA with 12-bit states and defaults at most two
deep. You load three tables into all four lanes at once. State 0 is the
root, the state in which a cleared flow starts.

Transition word (32 bits), used in the transition table and the root table:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:24
     - ``label``
     - The byte for which this edge is taken. Ignored in the root table.
   * - 23:12
     - ``target``
     - Next state.
   * - 11:8
     - ``type``
     - Kind activity in the next state. 0 marks an empty word.
   * - 7:0
     - ``attach``
     - Index of the next state's associated entry. 0 for a state whose
       default is the root and in which no candidate is live.

``type`` is 0 for an empty word, and otherwise ``1 + 4*card + ident``, with
``card`` 0 (no card candidate live), 1 (live) or 2 (a card candidate opens
at this digit), and ``ident`` 0 (none live), 1 (live), 2 (one opens here) or
3 (an identifier accepts at this digit). Codes 13 to 15 are reserved; a lane
reads them as code 1. A state is *quiet* when its type is 1.

Associated entry (64 bits), one per attach value:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 11:0
     - ``default``
     - The state's default D1, used when ``has_default`` is set.
   * - 12
     - ``has_default``
     - The state's default is D1; when clear it is the root.
   * - 13
     - ``card_live``
     - A card candidate is live in this state, and either no identifier
       is live or the latest candidate to open was a card. Only the restore
       at a packet's start reads it.
   * - 14
     - ``ident_live``
     - An identifier candidate is live in this state.
   * - 63:15
     - reserved
     - Write 0.

A state's labelled edges sit in the transition table, 1,024 words, at
address ``(S + c) mod 1024`` for state ``S`` and byte ``c``. D1's default is
the root. A lane takes, for state ``S`` on byte ``c``: the word at
``(S + c) mod 1024`` if it is not empty and its label is ``c``; else, if
``S`` has a default D1, the word at ``(D1 + c) mod 1024`` under the same
test; else the root table's word for ``c``.

The address rule: if a state has labelled edges, no other state (the root
and states without labelled edges included) has the same value modulo 1024.
Then a matching label can belong only to the state that reads it. A table
set that breaks the rule scans wrongly; the table compiler refuses it.

Register ring
-------------

The ring is a 32-bit valid-only link in ``ring_clk``. Words arrive on
``ring_in_valid`` and ``ring_in_data`` and leave on ``ring_out_valid`` and
``ring_out_data`` exactly two ``ring_clk`` cycles later, changed only as
described below. A frame is two words, a header and a data word; the first
valid word after a ring reset is a header, and the valid words alternate
from then on.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Description
   * - 31:24
     - ``hops``
     - The block acts on a frame whose ``hops`` is 0 and whose ``done``
       is clear. It passes any other frame without ``done`` with ``hops``
       decreased by one.
   * - 23:20
     - ``command``
     - 0 status, 1 write, 2 read. Others act as status.
   * - 19
     - ``done``
     - Set by the block that acted on the frame.
   * - 18
     - ``error``
     - The access was not started: the core is in reset or the block is
       still busy with the previous access.
   * - 17
     - ``read_valid``
     - The returned data word holds the result of the latest read, and no
       access is pending.
   * - 16
     - reserved
     -
   * - 15:0
     - ``address``
     - Register address.

A write starts the write of the data word to the register, and returns the
frame with ``done`` set. A read starts a read of the register; its result
arrives later in the ring's read buffer. Every frame that the block acts on
returns the read buffer in its data word. To read a register, send a read and
then status frames until ``read_valid`` is set. A status frame starts no
access. After a write or read that the block starts, with ``clk`` at 1.0 GHz,
a header that arrives 8 ``ring_clk`` cycles or more after that frame's header
is always acted on, at any phase of the two clocks, and one that arrives 7
cycles after it is refused. After a ``TABLE_DATA`` read, a ``FLOW_LO`` or
``FLOW_HI`` read or a ``FLOW_HI`` write the bound is 9 cycles, and a
flow-table read also waits while the flow table is cleared (256 ``clk``
cycles) or serves restores and write-backs. These counts hold when the data
word follows its header directly, and idle cycles between the two add to
them. A frame that arrives while one is pending, or while the crossing is
still held after a core reset (about three ``ring_clk`` cycles after the core
half is released), returns with ``error`` and changes nothing; this holds for
status frames too. Frames that pass through the block are untouched apart
from ``hops``.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ``CTRL``
     - read, write
     - bit 0 ``ENABLE``, bit 1 ``LOAD_MODE``.
   * - 0x001
     - ``STATUS``
     - read
     - bit 0 ``ENABLE``, bit 1 ``LOAD_MODE``, bit 2 ``CLEAR_DONE``,
       bit 3 ``BUFFER_EMPTY``, bit 4 ``FLOWS_IDLE``.
   * - 0x002
     - ``ERROR``
     - read, write 1 to clear
     - bit 0 ``TABLE_REFUSED``, bit 1 ``FLOW_REFUSED``,
       bit 2 ``ENABLE_REFUSED``, bit 3 ``LOAD_REFUSED``,
       bit 4 ``BAD_ADDRESS``.
   * - 0x004
     - ``PKT_IN``
     - read
     - Packets taken at ingress.
   * - 0x005
     - ``PKT_OUT``
     - read
     - Packets sent at egress.
   * - 0x006
     - ``BEAT_DROP``
     - read
     - Beats dropped as malformed.
   * - 0x007
     - ``PKT_CUT``
     - read
     - Packets cut at 9,216 bytes.
   * - 0x008
     - ``GUARD``
     - read
     - Slot overflows that start a guard, all lanes. A packet that starts
       in a carried guard is not counted.
   * - 0x010
     - ``FLOW_INDEX``
     - read, write
     - bits 10:0, the flow for ``FLOW_LO`` and ``FLOW_HI``.
   * - 0x011
     - ``FLOW_LO``
     - read, write
     - Bits 31:0 of the flow's 34-bit state.
   * - 0x012
     - ``FLOW_HI``
     - read, write
     - Bits 33:32 of the flow's state, in bits 1:0.
   * - 0x020
     - ``TABLE_INDEX``
     - read, write
     - bits 9:0 word index, bits 13:12 table (0 transition, 1
       associated, 2 root), bits 17:16 lane for read-back. Table field 3,
       and a word index above a table's last word (511 in the associated
       table, 255 in the root table), are not allowed.
   * - 0x021
     - ``TABLE_DATA``
     - read, write
     - Table word at ``TABLE_INDEX``. Every access increments the word
       index by one, from 1,023 to 0, and leaves the table field as it is.

Counters are 32 bits, wrap, and clear on a core reset. Every register clears
on a core reset. A read of an unlisted address returns 0; a write to one
sets ``BAD_ADDRESS``. A write to a read-only register changes nothing and
sets no ``ERROR`` bit.

Control and load mode
~~~~~~~~~~~~~~~~~~~~~

Packets are taken only while ``ENABLE`` is set. While ``ENABLE`` is clear,
``in_ready`` is low outside a packet. Clearing ``ENABLE`` stops
ingress at the next packet boundary, and the packets in the buffer drain.

A write to ``CTRL`` acts on ``LOAD_MODE`` first and then on ``ENABLE``:

- ``LOAD_MODE`` 0 to 1 is taken only when ``ENABLE`` is clear and stays
  clear in this write, ``BUFFER_EMPTY`` and ``FLOWS_IDLE`` are set, and no
  flow-table clear runs. Otherwise ``LOAD_MODE`` stays clear and
  ``LOAD_REFUSED`` is set, of the ``ENABLE`` field only a clear is taken,
  and ``ENABLE_REFUSED`` is not set.
- ``LOAD_MODE`` 1 to 0 is the load-done command: ``CLEAR_DONE`` falls and
  the flow table is cleared, which takes 256 ``clk`` cycles, after which
  ``CLEAR_DONE`` rises.
- ``ENABLE`` 0 to 1 is taken only when ``LOAD_MODE`` is clear after this
  write and ``CLEAR_DONE`` is set. Otherwise ``ENABLE`` stays clear and
  ``ENABLE_REFUSED`` is set.
- ``ENABLE`` 1 to 0 is always taken.

``BUFFER_EMPTY`` is set when the buffer holds no packet and no beat is on its
way from ingress to the buffer. It clears by the second ``clk`` cycle after
ingress takes the first beat of a packet, and then stays clear, without a
break, until that packet's last beat has left the buffer for egress or the
packet was dropped. Beats can then still wait in the egress registers. A
``STATUS`` read therefore never sees it set while a packet is between
ingress and the buffer's last read for egress.

Dispatch is held in load mode. A write to ``TABLE_DATA``, ``FLOW_LO`` or
``FLOW_HI`` outside load mode changes nothing and sets ``TABLE_REFUSED`` or
``FLOW_REFUSED``; so does a read of ``TABLE_DATA`` outside load mode, which
returns 0. ``FLOW_LO`` and ``FLOW_HI`` read the flow table at any time.

Table writes
~~~~~~~~~~~~

A ``TABLE_DATA`` write goes to all four lanes. The memories are written a
row at a time, so write the words of a row in order and complete it: a
transition row (words ``4r`` to ``4r+3``) is written when its word 3
arrives, an associated row (words ``2a`` and ``2a+1``, the entry's bits 31:0
then 63:32) when its second word arrives, and a root word at once. Load
every row of every table after power-up, since the memories start
undefined; a core reset leaves the tables as they are.

A ``FLOW_HI`` write writes ``{FLOW_HI, FLOW_LO}`` to the flow at
``FLOW_INDEX``, so write ``FLOW_LO`` first.

Flow state
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 33:22
     - DFA state
   * - 21:14
     - attach
   * - 13
     - carry: a candidate or guard is carried into the next packet
   * - 12:8
     - digit count of the carried candidates; 31 means guard
   * - 7:4
     - Luhn sum if the last digit is the check digit
   * - 3:0
     - Luhn sum if the last digit is doubled

A cleared flow holds 0 (the root, nothing carried). With carry clear, the
digit count and both Luhn sums are 0.

Reset behaviour
---------------

Core reset alone
   Every packet in the block is dropped, and no beat of a dropped packet
   leaves afterwards, so egress starts again with a ``sop`` beat.
   ``in_ready`` is held low, ``out_valid`` is low, ``ENABLE`` and every core
   register clear, and the flow table is cleared (256 cycles) once the reset
   is released.
   ``in_ready`` stays low and an ``ENABLE`` write is refused until
   ``CLEAR_DONE`` is set. The ring keeps passing frames; a frame for this
   block returns with ``error`` while the core is in reset or its half of
   the ring crossing has not yet seen the ring half idle. The tables keep
   their contents.

Ring reset alone
   The frame in the node is dropped, ``ring_out_valid`` is low, both halves
   of the ring crossing return to idle, and the core domain, ``ENABLE`` and
   traffic go on. An access in flight may or may not have taken effect. The
   sender must
   hold ``ring_in_valid`` low while ``ring_rst_n`` is low and for the next
   two ``ring_clk`` cycles; the word in the third cycle is taken as a
   header.

Either reset holds the other domain's half of the crossing in reset until
that half has seen, through a synchronizer, that its peer is idle. A core
reset shorter than a ``ring_clk`` period therefore cannot let an access that
it cancelled run after it.

Order where requests meet
-------------------------

- A flow is scanned by one context at a time. Its next packet is loaded only
  after the previous packet's state has been written back.
- Flow-table reads for restore, write-backs and ring reads are served one a
  cycle in each macro; write-backs go first, then restores, then ring
  accesses. The order among lanes is free.
- Spans of one packet may reach the mask in any order; masking is their
  union. A packet leaves only after its scan is complete.
- If ``ENABLE`` clears while a packet is being taken, that packet is taken
  to its end and no later ``sop`` beat is taken.
