Flathead-PME specification
==========================

Flathead-PME masks card numbers and national identifiers in the payload of
one 25GbE port. Packets arrive from the MAC on a 128-bit stream and wait in a
32 KB buffer while four scan lanes run a compressed DFA over their payload.
The lanes return span records, which are patched into a mask of one bit for
each buffered byte, and every packet then leaves for the traffic manager in
arrival order with the matched digits replaced by ``*``, except a card's
first six and every match's last four. A card number has 12 to 19 digits
and passes the Luhn check, and an identifier has nine digits. The block runs
at 1.0 GHz in ASAP7 and is built as three levels with 33 SRAM macros and
about 113,000 placed cells.

What you see at the ports and registers is specified in *Flathead-PME
interface*, the ports between the levels in *Integration notes*, and the work
of the pending-match slots for each byte in *Match tracking*. The faults found
in the plan and the runs that cover them are listed in *Design review*.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Own cells at RTL freeze
     - Macros
   * - ``pme_lane``
     - ``u_lane0`` to ``u_lane3``
     - 20,201
     - Two ``fakeram_256x128`` (transition copies 0 and 1), one
       ``fakeram_256x64`` (associated entries), one ``fakeram7_256x32``
       (root table)
   * - ``pme_mask``
     - ``u_mask``
     - 19,494
     - Nine ``fakeram_256x128`` (eight buffer banks, one mask bitmap)
   * - ``flathead_pme``
     - the top level
     - 15,077
     - Eight ``fakeram7_256x34`` (flow table)

Every macro is reached through a wrapper (``pme_sram_256x128``,
``pme_sram_256x64``, ``pme_sram_256x32``, ``pme_sram_256x34``), and so are
the synchronizers (``pme_sync``, ``pme_reset_sync``) and the clock gates
(``pme_clock_gate``). The partitions are hardened once and placed as
abstracts, so they take no parameter override. The lane's one sizing
parameter, ``MATCH_SLOTS``, is set to 11 in the lane's own source (see "Slot
count" below).

The cell counts are those of synthesis at RTL freeze, macros included and,
at the top, the five partition instances. The plan's first estimates were
20,000, 22,000 and 11,000. The top is larger than estimated because of the
egress skid store that the eight egress credits need, the per-lane save
queues and the band registers. The SRAM Liberty views are typical only, so
every figure that rests on them is an estimate.

Data flow
---------

#. Ingress. The top registers the MAC stream at the south edge and passes
   each beat to the mask partition, which writes the packet into the buffer
   from a 128-byte boundary. At the packet's last beat the mask partition
   gives the top a descriptor with the packet's tag, first beat, length and
   flow.
#. Dispatch. The top holds up to eight waiting descriptors. When a lane asks
   for work for a free context, the top takes the oldest waiting packet whose
   flow is not busy, reads the flow's 34-bit state and loads the context.
#. Scan. The context fetches the packet's beats over the shared feed bus and
   makes one pass of the DFA loop for each byte. Matches leave the lane as
   span records on its own span return.
#. Back-patch. The mask partition ORs every span into the bitmap. A
   packet-done record follows the packet's last span and marks the packet as
   scanned. The lane returns the flow's new state, and the top writes it back
   before the flow can be dispatched again.
#. Egress. The mask partition sends the packets in arrival order, each once
   it is scanned, with every digit whose bitmap bit is set replaced by
   ``*``. The top registers the stream at the north edge.

Scan lane
---------

The four-cycle loop
~~~~~~~~~~~~~~~~~~~

A lane interleaves four packet contexts through a loop of four cycles. Each
macro serves one context in each cycle, so the contexts never compete for a
macro, and the lane scans one byte per cycle while all four contexts are
busy. The table gives the work for context k in state S, with attach a, on
byte c.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work for context k
   * - 0
     - Form (S + c) mod 1024 for transition copy 0, a for the associated
       macro and c for the root table.
   * - 1
     - Read copy 0, the associated entry and the root word together. Form
       (D1 + c) mod 1024 from the associated entry's default field and drive
       it to copy 1.
   * - 2
     - Read copy 1.
   * - 3
     - Compare and select as "Pattern tables" in *Flathead-PME interface*
       describes, and register the next state, attach and type.

Read data is valid only in the cycle after an enabled access. Every macro
output is registered before use, except the associated entry's default field
in cycle 1.

A context issues a byte only when the byte is in its two-beat line buffer and
its spans can be queued. It requests the packet's beats in order, with at most
one request outstanding. A beat lasts a context 64 cycles, so the fetch round
trip, band registers and feed contention included, must stay below 64 cycles
for the scan never to wait. Sixteen busy contexts take at most 0.25 beats a
cycle from the feed bus.

The SRAM-to-SRAM path
~~~~~~~~~~~~~~~~~~~~~

The associated entry's default field feeds the 10-bit adder for copy 1 in
the cycle in which it is read, and bits 9:2 of the sum drive copy 1's row
address. This is the lane's only path from a macro output to a macro input.
It is estimated at about 610 ps of the 970 ps left after uncertainty at SS:
about 250 ps of derated clock-to-output, the add and the wire, and 55 ps of
derated setup. Registering the default field instead would make the loop five
cycles and cap sixteen contexts at 3.2 bytes per cycle, below the target
(see "Throughput"). The associated macro therefore stands directly beside
copy 1, with the adder between their pins, and no other logic is placed in
that path.

Transition addresses
~~~~~~~~~~~~~~~~~~~~

State S reads its labelled edges at (S + c) mod 1024. A transition row holds
words 4r to 4r+3, with word w in bits 32w+31:32w, and row r is bits 9:2 of
the address. Because every state reads the table on every byte, a state
without labelled edges, the root included, takes the transition of any state
with edges that shares its low 10 bits. The address rule in "Pattern tables"
of *Flathead-PME interface* therefore covers every state, so that a matching
label can belong only to the state that reads it. The table compiler refuses
a table set that breaks the rule.

Match tracking
~~~~~~~~~~~~~~

The selected word's type drives the context's pending-match slots in the
cycles after the select, off the loop, in the order that *Match tracking*
gives for each byte. Because a context gets a byte only every fourth cycle,
the slot logic can be pipelined over those cycles. Candidates still open at
packet end are carried in the flow's state as "Packet ends" in *Flathead-PME
interface* and "Packet start" in *Match tracking* describe.

A card's first six digits stay in clear because its slot moves ``first`` to
the address of its seventh digit, in the byte in which its ``count``
reaches 7. Every span of the slot, confirmed or open at the packet end,
then starts there. A restored card slot with a carried count of 7 or more
keeps the packet's first byte as ``first``. At a packet end a card slot
with a count of 6 or less sends no span, but it is still open, so it is
carried. The lane decides whether the open slots began at one digit by
comparing both their ``first`` addresses and their counts. When a card
slot's seventh digit lies in the packet after its first byte, the card slot
and an identifier slot that began with it therefore differ, and the next
packet starts in guard, as "Packet ends" in *Flathead-PME interface*
describes.

A card slot sets an accepting point at every digit from its 12th to its 19th
at which ``luhn_a`` is 0, and an identifier slot sets one at its ninth digit,
so no candidate sets a point before its ninth digit. The pattern tables
carry no card length. The slot applies it with one bound on ``count`` and
closes a card at its 20th digit. A card's span runs from its seventh digit
to the digit before its last four, so a 12-digit card masks its seventh and
eighth digits and a 19-digit card its seventh to 15th. Because the earliest
card point comes at the 12th digit, ``first`` has always moved to the
seventh digit before a card can match. The span would be empty only for a
card of fewer than 11 digits.

The carry and guard do not depend on the shortest card length. A card
open at a packet end is masked from its seventh digit whether or not it has
reached 12 digits, and its carried count runs from 1 to 19. When the count
is carried exactly, the restored slot counts on from it, so a 12-digit card
reaches its point at the same digit as the unsplit card. Guard ends at a
quiet state, which the tables mark without any card length.

Slot count
~~~~~~~~~~

``MATCH_SLOTS`` must cover the most candidates that the shipped pattern set
can hold open at once, because a candidate that finds no free slot sends the
context into guard, which over-masks. The bound follows from "Masking rules"
in *Flathead-PME interface* and from the closing rules of *Match tracking*.

- A candidate opens only at the first digit of a group, since it needs a
  non-digit before it.
- A slot's life does not depend on the shortest card length. A card slot
  stays open after its first accepting point, because a longer reading can
  still pass Luhn, and closes only at its 20th digit, at a byte whose type
  marks no live card (its run ends or its card syntax breaks) or at the
  packet end, where it is carried. The shortest length, 12 digits, decides
  only at which digits a point is set.
- Every group of a card except its last holds at least four digits, so two
  open card candidates began at least four digits apart. A separator after a
  shorter group ends every card candidate at once, because all of them
  contain that group. With n card slots open, the oldest has counted at
  least 1 + 4(n - 1) digits, and it is still open only up to its 19th
  digit. From 1 + 4(n - 1) <= 19 follows n <= 5, so at most five card slots
  are open, with counts such as 17, 13, 9, 5 and 1.
- An identifier slot closes at its 10th digit, at a byte after which no
  identifier is live, or at a byte that breaks its own form, even while
  another identifier is live. An identifier has a separator after its third
  and its fifth digit or at neither place, so an open identifier slot spans
  completed groups of three and then two digits. If two identifier slots
  began in earlier groups, the later one's first group would be the earlier
  one's second, which must hold three digits for one and two for the other.
  At most one identifier slot therefore began before the current group, and
  at most two are open, as in ``000 0``.
- A card slot that began before the current group needs completed groups of
  at least four digits, and an identifier slot that began before it needs
  completed groups of two or three. Slots from earlier groups are therefore
  all of one kind, and the other kind holds at most the slot that opened at
  the current group's first digit.

The most is six, reached by five card slots and the identifier slot that
opens with the fifth, at the 17th digit of ``4111 4111 4111 4111 4``. Two
identifier slots and one card slot make three, as in ``000 2``. A carried
candidate adds nothing, because a packet starts with at most one card and
one identifier slot, both begun at the same digit, and continues as an
unbroken run would.

Cards of 12 digits leave this count as it is. At the 17th digit of the run
above, the card slots with 17 and 13 digits have passed their 12th digit
and may hold a point, but each stays open to its 20th digit or the run's
end. The slots with 9, 5 and 1 digits have not reached a point. No slot
opens or closes at a digit that depends on the shortest card length, so
the worst case is still six, against ``MATCH_SLOTS`` of 11.

.. list-table::
   :header-rows: 1

   * - Source
     - Most slots open at once, shipped pattern set
   * - Derivation above
     - 6 (five card, one identifier)
   * - The model's search (``model/pme_model.py --slots``, exhaustive over
       DFA state and open slots, packet ends and restores included)
     - 6
   * - The same search on the ECO stage's patched model, with the card
       bound of 12 and the same tables (1,995 nodes in one packet, 2,091
       with packet ends)
     - 6
   * - ``MATCH_SLOTS`` in this build
     - 11

``MATCH_SLOTS`` may be set from 4 to 12. It is 11 because that brings the
lane nearest to its planned 20,000 cells at first synthesis (17,879 cells at
8 slots, 20,154 at 11, 20,943 at 12, each slot about 870 cells). A value
below 6 would let the densest card runs of the shipped set enter guard.

Table loading
~~~~~~~~~~~~~

The ring writes the tables into all four lanes at once, only in load mode,
while every context is idle. The macros have no write mask, so a lane
assembles full rows as "Table writes" in *Flathead-PME interface* describes,
and it writes every transition row to both copies.

Mask partition
--------------

Buffer and tags
~~~~~~~~~~~~~~~

The buffer is a circular store of 2,048 beats in arrival order, interleaved
over the eight banks by beat address bits 2:0, with the row in bits 10:3.
Every packet starts on a 128-byte (eight-beat) boundary, so each 128-byte
region, and each bitmap row, belongs to one packet. A 1,500-byte packet
therefore takes 1,536 bytes, and 21 such packets fit. The tag is the
packet's arrival number modulo 64, so at most 64 packets are held. The
egress path behind the buffer holds at most 8 beats more, one for each
egress credit. While 64 packets are held, or while the next beat would reach
the oldest packet's first beat, ingress waits with at most 8 beats in its
queue, and its credits hold the top back. No beat is dropped for lack of
room.

Each bank serves one access a cycle among the ingress write, the egress read
and the feed read. At 3.6 bytes per cycle, ingress and egress each need
0.225 beats a cycle and the feed at most 0.25, about 0.7 beats a cycle
spread over eight banks. The order of priority is free, provided that no
requester waits without bound and no ingress beat is lost.

Bitmap and back-patch
~~~~~~~~~~~~~~~~~~~~~

The ninth macro holds one bit for each buffer byte, with the row in byte
address bits 14:7 and the bit in bits 6:0. A region's row is cleared when its
packet's first beat in that region is written. That is before any beat of the
region can be fed to a lane, so no span reaches a row before it is cleared.

Each span return has its own queue of eight records and its own combine
unit, which takes the records from the queue's head in order. A span record
carries its packet's tag, which the unit keeps. The unit splits a span at
32-byte windows (byte address bits 14:5, stepping modulo 1,024, so a span
wraps past byte address 32,767 to address 0) and gathers the pieces in four
entries. An entry holds one window, that is the row and address bits 6:5, a
32-bit byte mask and the packet's tag. A span can cross a region boundary.

A piece whose window an entry already holds is ORed into that entry.
Otherwise the piece takes an empty entry if there is one, else the lowest-
numbered entry that holds a window of its own packet, else the entry at the
unit's allocation pointer, which then steps on. An entry that still holds a
window is written back first. A write-back is one read-modify-write of the
entry's row, which ORs the entry's mask into the window's 32 bits of the
word. The piece takes the entry in the cycle in which the write-back is
granted, and a lookup in the next cycle sees it. A context moves on through
its packet, so a window of its own packet is seldom needed again, and a
piece takes another context's live window only when no entry is empty and
none holds its own packet.

A part of a span that covers a whole row, from its byte 0 to its byte 127,
does not go through the entries. It is written as one read-modify-write of
the row with every bit set. A long span, such as a guard span over a whole
packet, therefore costs one read-modify-write a row, and only its first and
last windows go to the entries. An entry that holds a window of such a row
stays, because ORing it in later changes nothing. A unit handles one piece
or one whole row a cycle, and a piece that needs a write-back waits for its
grant.

A packet-done record is taken from the queue only after every piece of the
records ahead of it has joined or taken an entry or has been written. It
then waits until the unit holds no entry with the packet's tag, and until
then the unit writes back those entries, one at a time. The packet-done
record then passes through the read-modify-write pipeline behind every
write-back that the unit was granted before it, so it marks its packet as
scanned only after every bit of the packet's spans is in the bitmap. Because
a row belongs to one packet and one context scans each packet, all the spans
of a packet arrive on one return, and no entry can hold a packet's window
once the packet is scanned. A row is therefore never cleared for a new
packet while an entry holds bits of the old one. Reset empties every entry,
as it empties the queues, and drops a read-modify-write in flight.

The four units share the port. They request write-backs, whole-row writes
and packet-done records, and at most one request is granted a cycle, in
rotation. A write-back or whole-row write is granted only in a cycle whose
slot is free of a write, a region clear and an egress read, and its read
takes that slot. A packet-done record needs no slot. Each read-modify-write
takes two port slots, a read and, two cycles later, a write. The word being
written is forwarded to a read of the same row that follows it, so back-to-
back write-backs in one row keep each other's bits. The write of a read-
modify-write is never moved, so it goes first. The region clear goes before
the egress read, which goes before a write-back read. Ingress never sends a
region clear into a write slot.

The port's load then follows the windows and rows that the payload's spans
touch, not the spans. A context scans its packet in address order, and a
span leaves the lane within 16 bytes of its first masked byte, so a
context's spans fall in the window being scanned and the one before it (see
"Densest payload"). The four contexts of a lane share its four entries,
about one each, so a span that still falls in a context's previous window
takes that window back from the current one, which is then written back and
taken again. On the densest payload the units write back 1.47 windows for
each 32 bytes. The write-backs of a packet-done record are those entries'
last write-backs, not extra ones.

.. list-table::
   :header-rows: 1

   * - Port use at 3.6 bytes per cycle, densest payload
     - Per cycle
   * - Row clears, one for each 128 bytes in
     - 0.028 slots
   * - Egress reads, one row for each 128 bytes out
     - 0.028 slots
   * - Write-backs, 1.47 for each 32 bytes, two slots each
     - 0.331 slots
   * - Whole rows of a carried guard, 11 a 1,500-byte packet, two slots each
     - 0.053 slots
   * - Slots left
     - 0.56 slots

The write-back and whole-row counts are those that ``make span-profile``
measured on the densest payload at 3.96 bytes per cycle over packets 16 to
63, at commit ``3261066``, where the port was idle in 51% of the cycles and
no lane waited on its span queue.

Densest payload
~~~~~~~~~~~~~~~

The span path must carry the densest payload that the shipped pattern set
allows, because a card-number run is ordinary payload. Its load is counted
for each payload byte from the model's spans of each packet, as span
records (a lane's sends, guard spans and spans open at the packet end
included), as window pieces (each span split at the 32-byte windows of its
buffer address) and as the rows that the spans cover.

A lane sends a span when a slot closes with a confirmed accepting point,
when a guard ends, and at the packet end for every open slot and an open
guard. Each slot sends at most one span, and the rules below bound where
slots open.

- A candidate opens only at the first digit of a group, and at most one
  card and one identifier open there.
- A card that sends a span has a first group of at least four digits,
  because a separator after a shorter group ends it before its twelfth
  digit. Such a group and the byte after it take at least 5 bytes.
- An identifier that sends a span opens at a group of three digits that a
  group of two follows (7 bytes with their separators) or at a group of
  nine (10 bytes). A group of nine is the one group that can open both a
  card and an identifier that send spans, which is 2 spans in 10 bytes.

Groups therefore give at most one span for each 5 bytes. A packet adds at
most 9 spans to this: the slots open at its end (at most 6, see "Slot
count"), one carried card and one carried identifier restored at its first
byte, and one guard span. A guard can only be carried in, because the
shipped set never fills its 11 slots. A 1,500-byte packet therefore sends at
most 309 spans, 0.206 a byte, and the rate tends to 0.2 spans a byte as
packets grow.

A slot's span leaves the lane at most 16 bytes after its first masked byte,
because a card span starts at its seventh digit and the slot closes by its
20th digit, with at most three separators between. An identifier span
leaves within 12 bytes. Every slot span that leaves while byte ``p`` is
scanned therefore lies in the window of ``p`` or the one before it, which
the context's entries hold, so slot spans take each window of a packet at
most once: at most ``ceil(L / 32)`` write-backs for a packet of ``L``
bytes, 47 for 1,500 bytes. A guard carried into the packet runs from its
first byte and leaves only when it closes. Its whole rows are written
directly (12 for 1,500 bytes) and only its two end windows take entries.

``make densest-search`` searches every periodic payload shape up to period
16 over the digits, the separators and one other byte, and verifies the
best on 1,500-byte packets with the model. The densest payload found is
`` 2444`` (the five bytes ``0x20 0x32 0x34 0x34 0x34``, period 5), that is
``2444 2444 ...`` with the packet starting at the space. After the first
packet of its flow every packet starts in a carried guard that lasts to its
end, because a card is always live, and it sends 301 spans. The shapes
`` 490000000`` (period 10) and `` 414444444 4444`` (period 15) give the
same 301 spans.

.. list-table::
   :header-rows: 1

   * - Payload, 1,500-byte packets
     - Spans a byte
     - Pieces a byte
     - Rows a byte
   * - Workload, 64 packets of the workload case
     - 0.0258
     - 0.0295
     - 0.0266
   * - Span-dense identifiers (``123456789,`` style)
     - 0.1000
     - 0.1127
     - 0.1027
   * - Card-dense ``4002 4002 ...``
     - 0.2000
     - 0.2673
     - 0.2167
   * - Densest found, `` 2444`` (period 5)
     - 0.2007
     - 0.2680
     - 0.2167
   * - Bound
     - 0.206
     -
     -

The card-dense and densest figures are those of a flow's second and later
packets. The testbench runs both payloads on 1,500-byte packets over
sixteen flows at full rate and fails either below 3.6 payload bytes per
cycle (*Testbench*, "Dense phases").

Feed and egress
~~~~~~~~~~~~~~~

The feed unit queues each lane's requests, at most four, without
back-pressure, takes the lanes in rotation, and returns each beat on the
shared bus with the lane's valid bit and the context number. Requests of one
lane are answered in order.

Egress waits at the oldest packet until it is scanned. It then reads the
packet's beats and the bitmap row of each region, replaces every digit whose
bit is set, and sends the beats. The packet's tag and buffer space are free
after its last beat.

Drop and cut
~~~~~~~~~~~~

Beats outside a packet are dropped and packets are cut as "Malformed input"
in *Flathead-PME interface* describes. The cut at 9,216 bytes (576 beats)
keeps a packet to less than a third of the buffer, so one packet can never
outgrow it.

Top
---

Dispatcher
~~~~~~~~~~

Descriptors arrive from the mask partition into a window of eight, against
eight descriptor credits. Work requests from the lanes, one for each free
context and possibly from several lanes in one cycle, are queued. Each is
answered with the oldest waiting descriptor whose flow is not busy. A window
whose packets all belong to busy flows waits for a write-back, which always
comes, because those flows are being scanned.

Without contention a context is loaded within 9 cycles. The count runs from
the cycle in which ``work_valid`` leaves the lane's port to the cycle in which
``load_valid`` arrives at it, band registers included. Without contention
means that an eligible descriptor is waiting, no other work request is
queued, and no other access is waiting for the flow's macro. The top carries
an assertion of this rule.

Flow busy and write-back
~~~~~~~~~~~~~~~~~~~~~~~~

A flow is busy from its dispatch until its new state has been written to the
flow table. The top records which flow each lane context is scanning, so that
the saved state finds its flow. A later packet of a busy flow waits in the
window, which keeps a flow's packets in order and its state exact.

Flow table
~~~~~~~~~~

The 2,048 flow states of 34 bits are spread over the eight macros by flow bits
2:0, with the row in bits 10:3. Each macro serves one access a cycle, in the
order that "Order where requests meet" in *Flathead-PME interface* gives. A
clear writes zero to all eight macros in parallel in 256 cycles and then sets
``CLEAR_DONE``. It runs after the load-done command and after every release of
the core reset.

Ring node and crossing
~~~~~~~~~~~~~~~~~~~~~~

The ring node runs in ``ring_clk`` at the west end of the band. It passes
every word on two ``ring_clk`` cycles later and acts on frames addressed to
the block, as "Register ring" in *Flathead-PME interface* describes. A
register access crosses to the core domain by a request and acknowledge
handshake with two-flop synchronizers. The ring half holds the address, data
and write flag stable while its request is up, and the core half samples them
only after its synchronized request. The core half holds the read data stable
while its acknowledge is up.

The core half stands in the pocket beside the register file, and the table
bus leaves it with one register stage in the band, so no top-level hop is
longer than about 300 um.

Each half of the crossing is reset by its own domain's reset and by the other
domain's, synchronized into its own clock. A reset shorter than a period of
the other clock can pass a synchronizer unseen, so each half also stays in
reset until it has seen, through a synchronizer, that the other half has
been reset and is idle. Without that rule, a core reset shorter than a
``ring_clk`` period could let the core half see a stale request after its
release and run an access that the reset cancelled. A half in reset drives
its request or acknowledge low, so its peer sees it idle two cycles of the
peer's clock later, whatever the peer's own state. Both resets together
therefore release both halves, and the handshake cannot deadlock.

Register file and load mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file is in ``clk``, beside the core half of the crossing. The
registers and the rules of ``CTRL`` are given in "Registers" and "Control and
load mode" of *Flathead-PME interface*.

Load mode exists because tables can change only while no flow state depends
on them. A table write between one packet's write-back and the restore of the
flow's next packet would scan that packet on mixed tables, and a state saved
under the old tables would lead a carried candidate down a wrong path. Load
mode is therefore entered only with ``ENABLE`` clear, the buffer empty and
every flow idle, and dispatch is held throughout. The load-done command
clears the flow table, and ``ENABLE`` can be set only after the clear.
Flow-table writes are refused outside load mode because a write-back would
overwrite them.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
a synchronizer in their own clock. Functional flops use the synchronized
reset synchronously, because the kit's scan flops have no asynchronous reset.
The top registers the core reset once more in the band for each partition,
and each partition registers it again for its internal logic, so the
partitions' port registers take it one edge after the top and their internal
logic two edges after. The core reset synchronizer therefore has three
stages, two for the crossing and one to cover that lag. A pulse on ``rst_n``
of any width, however short, holds the top in reset at three rising edges at
least, and every level is in reset at the third of them. Without the third
stage, a pulse between two edges would release the top at the edge at which
the partitions' internal logic first takes the reset, and the top would act
on outputs that the partitions launched from their state before it. The ring
reset synchronizer keeps two stages, since the ring domain has no partition.
Each domain can be reset alone. What you see at the ports is given in "Reset
behaviour" of *Flathead-PME interface*, and the table gives what each reset
does inside the block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Inside the block
   * - Core reset alone
     - Every lane context returns to idle, the span queues empty and every
       sender between the levels gets its reset credits back. The mask
       partition drops every packet and treats the buffer as empty. The top
       drops its window, clears its registers and counters, and clears the
       flow table once the reset is released. The tables keep their contents,
       and bitmap rows are cleared again as their regions are written. The
       ring node keeps passing frames. Both halves of the crossing are
       reset, and each stays in reset until it has seen the other idle.
   * - Ring reset alone
     - The frame in the node is dropped and both halves of the crossing return
       to idle. The core domain, ``ENABLE`` and the traffic go on.

No port accepts a transfer while the logic behind it is in reset.
``in_ready`` stays low from the core reset until ``CLEAR_DONE``, the ring's
sender holds ``ring_in_valid`` low as the interface requires, and between the
levels the credits are restored by the same reset on both sides. The
handshake outputs ``in_ready``, ``out_valid`` and ``ring_out_valid`` are
their registers ANDed with the synchronized reset of their domain, so they
fall with its asynchronous assertion, before the next clock edge. The
register is already low when the reset is released, so the output cannot rise
then. A reset that falls just as the register rises can leave a short pulse
right after that edge, which has settled low long before the next edge at
which the port is sampled.

Scan
----

Scan uses mux-D flops. They replace the functional flops after the
floorplan, and the chains are stitched by placement after a first global
placement. Every chain holds flops of one clock, with at most about 1,200
flops a chain. Every synchronizer, the reset synchronizers included, stays
out of the chains. Every clock gate takes ``scan_en`` on its test enable
(*Clock gating*), so a chain shifts through gated and free flops alike, and
the flops behind a gate share the chains of their clock.

The top has 36 scan ports in each direction, shared out as "Top level" in
*Integration notes* lists: six chains for each partition, five for the top's
``clk`` flops and one for its ``ring_clk`` flops. A partition can therefore
hold at most about 7,200 scan flops, and the top about 6,000 in ``clk``.
First synthesis gave 6,414 flops in a lane, 6,164 in the mask partition and
about 5,000 at the top, so every chain stays near 1,070 flops.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
   * - ``func``
     - 1.0 GHz
     - 125 MHz, asynchronous to ``clk``
     - 0
   * - ``shift``
     - 100 MHz
     - 100 MHz
     - 1

The partitions use ``clk`` alone. The top builds a trunk for ``clk`` from its
south pin along the band, balanced to each partition's clock pin with the
latency from the partition's timing views. The top's port registers stay
within the port skew limit of the mean arrival. ``ring_clk`` has a small
tree at the west end.

Clock tree
~~~~~~~~~~

The ``clk`` tree of every level runs through the clock gates of *Clock
gating*. Each gate is a sink of the tree, placed by placement beside the
registers it clocks, and the tree builder balances the branch behind each
gate against the free registers, so a gated register is clocked with the
free ones and the gate's own clock input leads them by the gate and its
branch. A memory's gate stands at the memory's clock pin. In the partitions
it hangs from the input of the leaf buffer of the nearest free register, in
place of the copy of that buffer that clocked the memory in release 1.0. At
the top no free register stands within 30 um of a flow-state memory, so
those gates stay on the clock net and the tree builder balances the
memories through them.

The table gives the tree on the routed layouts, at SS with the late derate,
as read from each level's layout with its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Level
     - Gates
     - Registers behind a gate
     - Gated registers
     - Free registers
     - Memories
     - Gates' clock inputs
   * - ``pme_lane``
     - 61
     - 3,372 of 6,415
     - 243 to 259 ps
     - 238 to 278 ps
     - 270 to 278 ps
     - 126 to 197 ps
   * - ``pme_mask``
     - 42
     - 5,142 of 6,104
     - 303 to 322 ps
     - 308 to 394 ps
     - 366 to 394 ps
     - 143 to 296 ps
   * - ``flathead_pme``
     - 34
     - 3,139 of 5,022
     - 590 to 633 ps
     - 595 to 639 ps
     - 612 to 638 ps
     - 429 to 553 ps

The memories' clocks arrive up to 80 ps after the mask partition's
registers, which the paths from its buffer banks' read data absorb. The
clock arrival at each partition's pin, for the integrator, is in
*Integration notes*, "Clocks".

Every path between ``clk`` and ``ring_clk`` starts or ends at the ring
crossing. Such a path is not timed between the clocks for setup or hold, and
is held instead to a maximum delay of one ``clk`` period (1.0 ns), clock
latency excluded. Data held stable by the handshake then settles well before
the synchronized request or acknowledge that qualifies it.

.. list-table::
   :header-rows: 1

   * - Timing condition
     - Value
   * - Setup and hold corner
     - SS, 0.63 V, 100 C
   * - Further hold corner
     - FF
   * - On-chip variation
     - 5% early and late, on cells and nets
   * - SRAM macros, typical-only views
     - A further 10% derate
   * - Uncertainty, every clock and mode
     - 30 ps setup, 8 ps hold
   * - Parasitics
     - Extracted, with flat timing across both levels

Port budgets
~~~~~~~~~~~~

Top-level port budgets are taken from the mean clock arrival. Every port is
driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input and output delay
   * - ``in_*``
     - south
     - ``clk``
     - 400 ps
   * - ``out_*``
     - north
     - ``clk``
     - 450 ps
   * - ``ring_in_*``, ``ring_out_*``
     - west
     - ``ring_clk``
     - 4 ns

Every partition port is registered at the partition boundary, inside the
partition. Each partition gets 0.7 ns of outside delay on every input and
output, from the mean clock arrival. A path from a flop in one partition to
a flop in another then splits the period as the table shows, and each side
sees the other two parts, 0.7 ns, as outside delay. Uncertainty comes out of
each level's own part.

.. list-table::
   :header-rows: 1

   * - Part of a partition-to-partition path
     - Budget
   * - Sending partition, clock to port
     - 300 ps
   * - Top-level hop, port to port or to a band register
     - 400 ps
   * - Receiving partition, port to flop
     - 300 ps
   * - Clock period
     - 1,000 ps

The top-level hop of 400 ps carries a buffered wire of up to about 300 um,
which is why every lane signal that runs further is registered once in the
band. The budgets shape each partition's own closure. Flat timing across
both levels with extracted parasitics is the final check.

Floorplan
---------

The block is a strip three times as wide as it is tall, between the MAC on
the south side and the traffic manager on the north side. The partitions
stand in one row from west to east: lane 0, lane 1, the mask partition,
lane 2, lane 3. Plain channels between them are at most 12 um, and 8 um is
planned.

M7 is vertical in ASAP7, and M8 and M9 carry power, so the top cannot route
across a partition horizontally. All horizontal top-level wiring therefore
runs in a band along the south edge: the feed bus, the four span returns and
the fetch, work, load, save and table buses. Every lane has its ports on its
south edge, and the outer lanes get the longest hops, about 260 um.

Under the mask partition a pocket rises from the south edge through the band.
It holds the flow-table macros, the dispatcher, the register file, the core
half of the ring crossing and the ingress registers. The flow-table macros
are 42 um tall and stand across the band's height. They block M1 to M4 only,
so the band's wires pass over them on M6. A strip above the mask partition
holds the egress registers, and the ring node stands at the west end of the
band.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
   * - Top
     - south
     - ``clk``, ``rst_n``, ``in_*``
   * - Top
     - north
     - ``out_*``
   * - Top
     - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
   * - Top
     - east
     - ``scan_en``, ``scan_in``, ``scan_out``
   * - Lane
     - south
     - Every port
   * - Mask partition
     - north
     - ``egr_*``
   * - Mask partition
     - south, west 60 um
     - ``fetch0_*``, ``span0_*``, ``feed_valid[0]``, then the same for lane 1
   * - Mask partition
     - south, east 60 um
     - The same for lane 2, then lane 3
   * - Mask partition
     - south, middle 44 um
     - ``feed_ctx``, ``feed_data``, and ``clk`` at the centre
   * - Mask partition
     - south, between
     - Every other port

Each lane's fetch and span pins stand at the end of the mask partition's
south edge nearest that lane, and the shared feed bus at its middle, so that
no hop crosses the partition's width.

A lane's macros stand in two columns at its west and east sides, with their
pins facing the logic between them. All of a macro's pins lie on one edge, so
the west column is mirrored. Copy 0 stands above the root table on one side,
and copy 1 above the associated macro on the other, so the SRAM-to-SRAM path
runs along one side of the logic only. The mask partition's nine macros stand
in a row across its middle, in facing pairs that share a pin channel. The
ingress, feed and span logic lies below them and the egress logic above.

The outline was fixed at RTL freeze from the areas measured in each
level's floorplan, after the scan swap, the taps and the floorplan's gate
sizing. Utilization counts cells, taps and macros over the core. A lane is
sized at 54% and the mask partition at 52%, with 1.08 um from the die's
edge to the core. The row of four lanes and the mask partition, with 8 um
channels, sets the die's width, and the die is three times as wide as it is
tall.

.. list-table::
   :header-rows: 1

   * - Region
     - Size in um
     - Derivation
   * - Lane
     - 85.05 x 169.29
     - 3,862 um2 of macros and 3,620 um2 of cells and taps at 54.0%, core
       82.89 x 167.13
   * - Mask partition
     - 239.60 x 135.81
     - 12,640 um2 of macros and 3,871 um2 of cells and taps at 52.0%, core
       237.44 x 133.65
   * - Band
     - 619.92 x 35
     - The core's width, along the south edge, under the lanes
   * - Pocket
     - 239.60 x 61.29
     - Under the mask partition, from the core's south edge to 62.37 um,
       so it spans the band
   * - Top strip
     - 239.60 x 8
     - Above the mask partition
   * - Channels
     - 8 wide
     - Between neighbouring partitions, four in the row
   * - Core
     - 619.92 x 205.20
     - The die less 1.08 um at each side
   * - Die
     - 622.08 x 207.36
     - 4 x 85.05 + 239.60 + 4 x 8 um, with 5.14 um at each end, and a
       third of that in height: 0.129 mm2

Power grid and IR drop
----------------------

Each partition has M1 rails and M5 and M6 straps, with its supply pins on M6.
The top adds M7 straps over the partitions and a mesh on M8 and M9. The block
is fed at bumps on a 50 um pitch for each rail. Each bump is modelled as the
M9 strap points under a 16 um pad, which stand for the chip's bump array
above the block.

Static IR drop is held to 3% on each rail. Because the drops of the two
levels add, the limit is shared out as 0.5% inside each partition and 2.5% at
the top. The split is to be confirmed by the first IR run on the placed top,
with the macro power below and the cells' power from the workload's activity.

.. list-table::
   :header-rows: 1

   * - Macros
     - Power each
     - Count
   * - Lane macros
     - 3 mW
     - 16
   * - Mask partition macros
     - 2 mW
     - 9
   * - Flow-table macros
     - 1 mW
     - 8

Signal routing stays on M6 and below in the partitions and on M7 and below at
the top. SLVT cells are held to at most 35% of the cells at each level.

Throughput
----------

Sixteen contexts at a quarter of a byte per cycle give a peak of 4.0 bytes
per cycle, so the target of 3.6 payload bytes per cycle on 1,500-byte
packets needs 90% occupancy. One flow is scanned by one context at a time, at
0.25 bytes per cycle, egress keeps arrival order, and the buffer holds 21
packets of this size. This specification therefore reads "spread over at
least 16 flows" as traffic in which two packets of one flow are at least 16
packets apart, as in round-robin order. Two packets of one flow in a row
would hold egress behind the second until both scans are done, about 12,000
cycles, more than the buffer can absorb at 3.6 bytes per cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Peak, sixteen contexts
     - 4.0 bytes per cycle
   * - Target, round-robin order over 16 flows
     - 3.6 bytes per cycle
   * - Time a packet is held (estimate)
     - about 6,500 cycles
   * - Buffer held at the target (estimate)
     - about 16 packets, 24 KB of 32 KB
   * - Random order over 16 flows, measured by the testbench's
       ``random_flows`` run (*Testbench*, "Runs")
     - 2.005 bytes per cycle

The testbench's workload run measures the target on round-robin traffic, and
its activity gives the power. A second run with random flow order reports
its figure as a measured limit, not a target. The ``adjacent`` run measures
the target once more on the same traffic with a span every 10 bytes, on card
numbers in digit groups and on the densest payload (see "Densest payload"),
and fails below it in each.

RTL freeze
----------

The RTL was frozen at commit ``0538c65``, once the first full pass through
layout and sign-off at every level had been made and the one change that it
called for (``BUFFER_EMPTY`` held clear while a beat passes from ingress to
the mask partition, asked for by the testbench's ``buffer_empty`` run) was
in. The outline was fixed with it, as given in "Floorplan": a die of
622.08 x 207.36 um, 0.129 mm2. A change to the RTL after freeze must name
the report, review finding or failing test that asks for it.

Compliance asked after sign-off that a card's first six digits stay in
clear. Release 1.0 (commit ``2a80943``) made that change as an ECO on the
lane's routed database, and release 1.1 has it in the RTL, the model and
the testbench.

Release 1.1 accepted cards of 13 to 19 digits. Release 1.2 accepts 12 to 19,
because ISO/IEC 7812 allows numbers shorter than 13 digits and some debit
schemes issue 12-digit ones. The change is one bound of the card point in
``pme_lane_slot``, a ``count`` of 12 or more in place of 13. Release 1.2
made it as a metal-only edit of release 1.1's routed lane with its spare
cells (*ECO layout*). Release 1.3 has it in the RTL, the model and the
testbench. The pattern tables carry no card length, so the table compiler
and the table images are those of release 1.1.

Release 1.3 also lifts release 1.2's throughput limit on card runs in digit
groups, asked for by review row T2, with the combine units of "Bitmap and
back-patch", and the faults of review rows C1 and C2 were fixed in this
specification before the RTL. The lanes, the span record and the memories
are unchanged, and the outline, pin places and macro places are those of
release 1.1.

Tools
-----

This specification speaks of synthesis, the router and the simulator. The
tool that runs each step, with its version, is listed in tools/.
