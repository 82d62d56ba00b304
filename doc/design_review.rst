Design review
=============

The plan was reviewed before any design work, against the requirements and
the plan alone. Concrete cases were worked through it step by step: area and
pins against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Only faults that could
be shown with a failing case were kept. Rows R1 to R15 are that review's
findings. Rows S1 to S5 come from a second reading of the plan, and all five
held for it. Rows G1 to G4 come from the review of the clock gating plan of
release 1.1, made against the requirements, the specification and that plan
alone. Rows T1 and T2 come from the review of release 1.2's card rule, made
against the requirements, the specification of release 1.1 and the changed
rule alone. Rows C1 and C2 come from the review of release 1.3's span
combine units, made against the requirements, the specification of release
1.2 and the change alone. Every fix is in the specification or the pages it refers to. A
later change to the architecture is reviewed the same way and adds its rows
here.

Bench runs are named by their plusarg, and the model tests stand in
``tests/test_model.py``. The status reads "Not run yet" until the cover has
run, and a cover that does not exist yet is marked open with the reason.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 23 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R1
     - A packet of a flow ends with ``5500 4111``, and the next one starts
       with a space and ``1111 1111 1111 x``. Card candidates that began at two
       different digits are open at the packet end, and the saved state
       holds one. If the candidate from ``5500`` is carried, digits 5 to 12
       of the valid card from ``4111`` can leave in clear.
     - high
     - With open candidates of different starts, or in guard, the saved digit
       count 31 carries guard. The next packet masks every digit until the
       pattern state is quiet.
     - ``+test=split``, with two open candidates at a packet end in both
       orders and a card split at every group boundary.
     - Passes: bench run ``split`` and the model's carry tests
   * - R2
     - With ``MATCH_SLOTS`` at 4 and grouped cards, four groups hold four open
       card candidates when a real card starts at the fifth group. Masking
       only to the end of the digit run stops at the first separator, so
       digits 5 to 12 of that card leave in clear.
     - high
     - Guard masks from the untracked candidate's first digit until the
       pattern state is quiet. The specification bounds the shipped set at
       six open candidates, against ``MATCH_SLOTS`` of 11.
     - ``+test=overflow``, on a table set that opens a card candidate at
       every digit. No digit of the run may leave in clear, and ``GUARD``
       must count.
     - Passes: bench run ``overflow`` (``GUARD`` counts) and the model's
       overflow test
   * - R3
     - In ``Card 4111 1111 1111 1111 exp 12/25`` the space after the 16th
       digit is a legal separator, because 19-digit cards exist. The run
       ends in a state that does not accept, the slot is dropped, and all 16
       digits leave in clear.
     - high
     - Each slot keeps its latest accepting point, which decides the match
       when the candidate can no longer grow.
     - ``+test=separators``, with a space, a hyphen, a further digit group
       and a packet end after a valid card, and a card whose 19-digit
       reading fails Luhn while its 16-digit reading passes. Also the model
       tests.
     - Passes: bench run ``separators`` and the model's separator tests
   * - R4
     - The plan registered every macro output, yet formed D1 + c in the cycle
       of the associated read. Registering it makes the loop five cycles and
       caps 16 flows at 3.2 bytes per cycle, below 3.6.
     - high
     - The associated entry's default field drives copy 1's adder in the
       same cycle. This is the lane's one SRAM-to-SRAM path, estimated at
       about 610 ps at SS with derates, and the associated macro stands
       beside copy 1.
     - The lane's placed timing report under runs/, which names the path and
       its slack at SS. ``+test=workload`` shows a rate that a five-cycle
       loop cannot reach.
     - Met: 130.3 ps of setup slack at SS on the routed lane, and the
       lane's whole sign-off run passes slack (estimates, typical-only
       SRAM views). The throughput run shows a byte a cycle per lane
   * - R5
     - With ``ENABLE`` clear, a table write lands in the 9 cycles between one
       flow's write-back and the restore of its next packet, which is then
       scanned on mixed tables. After a full reload, flow 5 resumes in a
       state of the old numbering, and a carried card's remaining digits
       follow a wrong path unmasked.
     - high
     - Load mode, entered only with ``ENABLE`` clear, the buffer empty and no
       flow busy, holds dispatch. The load-done command clears the flow
       table before ``ENABLE`` can be set, and table writes outside load mode
       are refused.
     - ``+test=reload``, with a card split across two packets of flow 5 and a
       reload between them, and a table write while traffic runs.
     - Passes: bench run ``reload``
   * - R6
     - The 256-cycle clear ends about 259 ns after the core reset is
       released, but an ``ENABLE`` write can land at about 40 ns. A packet on
       flow 2047 is then restored at about 50 ns from its state before the
       reset, and a card at its start is read as part of an old run.
     - high
     - ``in_ready`` stays low and ``ENABLE`` writes are refused until
       ``CLEAR_DONE`` is set.
     - ``+test=core_reset``, which writes ``ENABLE`` in the first ``ring_clk``
       cycle after the core reset ends and offers a packet in the first
       ``clk`` cycle, and checks that both are refused.
     - Passes: bench run ``core_reset``
   * - R7
     - One rule kept traffic running through a ring reset, another held
       packets until ``ENABLE`` was set again, though ``ENABLE`` is in the
       core domain. The ring input has no ready, so words sent during the
       ring reset were taken and lost.
     - medium
     - A ring reset leaves the core domain and ``ENABLE`` as they are. The
       sender holds ``ring_in_valid`` low during the reset and for the two
       ``ring_clk`` cycles after it, and a frame in the third cycle is taken.
     - ``+test=ring_reset``, which pulses ``ring_rst_n`` alone in
       mid-traffic, sends a frame in the first cycle allowed, and asserts
       that ``ring_in_valid`` stays low during the reset.
     - Passes: bench run ``ring_reset``
   * - R8
     - A packet ends with two open candidates, so two spans that end at its
       last byte reach one bitmap word in consecutive cycles. Without
       forwarding, the second read misses the first write and erases its
       bits. Without overlap the port sustains 0.31 spans per cycle, against
       0.36 needed.
     - medium
     - A pipelined read-modify-write at two port slots a span, with the word
       being written forwarded to a following read of the same word, for at
       least 0.45 spans per cycle.
     - ``+test=adjacent``, with adjacent spans in one word from one lane and
       from different lanes, then a span-dense phase of 1,500-byte packets
       over sixteen flows with a nine-digit identifier every 10 bytes at
       full rate, which fails below 3.6 payload bytes per cycle.
     - Passes: bench run ``adjacent``, 3.974 payload bytes and 0.397 spans
       per cycle (3.968 bytes in the workload run), so the spans cost no
       throughput. The estimated capacity of 0.45 spans per cycle is more
       than the lanes can send at this density, and is not measured
   * - R9
     - At 3.6 bytes per cycle over 16 flows, two packets of one flow in a row
       hold egress behind the second for about 12,000 cycles, in which about
       28 packets (43 KB) arrive against room for 21. A random choice among
       16 flows keeps about 12 contexts busy, about 3.0 bytes per cycle.
     - high
     - None in the hardware, since one context per flow, the 32 KB buffer and
       arrival order are all required. The specification reads "spread over
       at least 16 flows" as two packets of one flow at least 16 packets
       apart.
     - ``+test=workload`` measures the target on round-robin traffic.
       ``+test=random_flows`` reports random order as a measured limit, not a
       target.
     - Passes: 3.968 bytes a cycle in ``workload``; ``random_flows``
       measures 2.005
   * - R10
     - At about 1.5 W/mm2 over the lanes, single feed points on M9 every
       50 um read about 2.7% at the top, plus 0.2 to 0.5% inside a lane,
       against 3%.
     - medium
     - Each bump is modelled as the M9 strap points under a 16 um pad, one
       bump per rail on a 50 um pitch. The drop is shared out as 0.5% in
       each partition and 2.5% at the top.
     - The first IR run at every level, which records the drop on each rail.
     - Passes: at RTL freeze the lane drops 0.35% on both rails and the mask
       partition 0.36% (VDD) and 0.42% (VSS) against their 0.5% share, and
       the top 0.84% and 0.82% against its 2.5%, fed at 288 bump points a
       rail, in the levels' whole sign-off runs
   * - R11
     - The flow-table macros, 42 um tall, do not fit in the 20 um of pocket
       above the band.
     - low
     - They stand across the band's height, which they block on M1 to M4
       only, and the band's wires pass over them on M6.
     - The floorplan picture and the top's global-route congestion map under
       runs/.
     - Partly: the flow-state macros stand as two groups at the pocket's
       sides across the band (floorplan picture). Global route of the top
       still overflowed on 5 gcell edges after the clock tree, each by one
       track; the detailed route of the top finished with no violation
   * - R12
     - The table bus from the ring node at the west end to lane 3 is about
       550 um long.
     - low
     - The core half of the crossing stands in the pocket, and the bus is
       registered once in the band.
     - ``make top-hops`` lists every functional path of the routed top
       whose ends lie over 300 um apart, and flat timing at SS times each
       of them.
     - Passes on slack: the clean-checkout top has 152 such hops, the
       farthest 345.1 um (context load to lane 3), and every path over them
       keeps at least +177.8 ps of setup slack in flat timing at SS. The
       300 um is the plan's figure, not the specification's, and the hops
       were not shortened to it
   * - R13
     - The 8-bit label identifies a state only if no two states with labelled
       edges share a base modulo 1,024.
     - low
     - The specification states the address rule, and the table compiler
       checks it.
     - The model tests, in which the compiler rejects a table set that breaks
       the rule.
     - Passes: the model's address-rule tests
   * - R14
     - Beats before a start of packet, and a packet without an end, were
       undefined.
     - low
     - Such beats are dropped and counted, and a packet is cut at 9,216
       bytes.
     - ``+test=malformed``, with the ``BEAT_DROP`` and ``PKT_CUT`` counters.
     - Passes: bench run ``malformed``
   * - R15
     - A ring write to the state of a flow in scan would be overwritten by its
       write-back.
     - low
     - Flow-table writes are taken only in load mode.
     - ``+test=reload``, which checks ``FLOW_REFUSED`` for a write outside
       load mode.
     - Passes: bench run ``reload``
   * - S1
     - In ``4111111111111111 123;`` the valid card is followed by a separator
       and more digits. Each accepting digit overwrote the latched point, and
       the 19-digit reading fails Luhn, so the card left unmasked.
     - high
     - A card's new accepting point replaces the latched one only when its
       own Luhn sum is zero.
     - The model tests and ``+test=separators``.
     - Passes: bench run ``separators`` and the model's test
   * - S2
     - A nine-digit identifier matched inside every longer number, so
       ``4111111111111112`` followed by a space had digits 1 to 5 masked. This
       defeats the Luhn check and the later rule that keeps a card's first six
       digits visible.
     - high
     - An accepting point is provisional until the next byte. It is dropped
       if that byte is a digit and confirmed otherwise. The rule at packet
       end is unchanged.
     - The model tests and ``+test=separators``.
     - Passes: bench run ``separators`` and the model's test
   * - S3
     - A card split between packets within its first nine digits, as in
       ``4111111`` then ``111111111`` followed by a space, normally has a card
       and an identifier candidate open. The plan carried them as guard, which
       masked the card's last four digits, or every digit of a number that
       fails Luhn.
     - high
     - When every open candidate began at the same digit, their common count
       and Luhn sums are carried, and their kinds are recovered from the saved
       state's associated entry. Guard is carried only for different starts.
     - The model tests and ``+test=split``.
     - Passes: bench run ``split`` and the model's carry tests
   * - S4
     - A core reset shorter than a ``ring_clk`` period let the core half of
       the ring crossing see a stale request after its release and run an
       access that the reset had cancelled.
     - high
     - Each half of the crossing stays in reset until it has seen, through a
       synchronizer, that the other half has been reset and is idle.
     - ``+test=short_reset``, which pulses ``rst_n`` for 3 ns while a
       ``CTRL`` write that sets ``LOAD_MODE`` is pending, and checks that
       ``LOAD_MODE`` reads clear afterwards.
     - Passes: bench run ``short_reset``
   * - S5
     - The root, or a state without labelled edges, that shared the low 10
       bits of a state with edges took that state's transition.
     - medium
     - The address rule covers every state, and the table compiler checks it.
     - The model tests, in which the compiler rejects such a table set, the
       root case included.
     - Passes: the model's address-rule tests
   * - G1
     - In load mode a ``TABLE_DATA`` read-back of lane 1's root word 5 is
       issued. The plan listed the lane memories' gate enables as a scanned
       byte or a table write, so the read would not clock the macro and
       would return the last word read before load mode.
     - medium
     - Each memory's gate takes the wrapper's own chip enable, which every
       read and write drives, read-back included. The plan's table now says
       so.
     - The bench's table read-back in ``+test=reload``, which reads
       transition rows, associated entries and root words back from every
       lane after new tables are written and compares them.
     - Passes: bench run ``reload`` on the RTL
   * - G2
     - A register behind a gate, clocked 40 to 80 ps after a free register,
       takes data straight from a free register (a scan link, or the mask
       partition's input FIFO without its hold multiplexer). At FF a
       clock-to-output of about 30 ps is then short of the skew plus the
       8 ps hold uncertainty by up to 18 ps.
     - medium
     - The tree builder balances every gate's branch against the free
       registers, so gated and free registers are clocked together and the
       gate's clock input leads by the gate's own delay. Hold is repaired at
       both corners in both modes, and the chapter gives the measured skew.
     - Sign-off's hold check at SS and FF in ``func`` and ``shift``, its
       clock gating check, and the scan shift simulation of every routed
       netlist.
     - Passes: release 1.1's runs (hold at FF +7.0, +4.8 and +8.3 ps at the
       three levels, flat +6.8 ps), scan shift on every routed netlist
   * - G3
     - The plan said that a core reset holds every register gate open, with
       one exception, while 32 of the mask partition's gates have no reset
       term. An assertion written from that sentence fails.
     - low
     - The rule now names every gate without a reset term. Registers with a
       reset value all have the reset in their gate's enable.
     - ``+test=core_reset`` and ``+test=short_reset``, and the four-state
       run, in which no control output is unknown after reset.
     - Passes: bench runs ``core_reset`` and ``short_reset``, four-state run
   * - G4
     - The plan gave a tag entry's rewrite as once in some 380 cycles
       (every 64 packets is about 24,600) and two different span rates.
     - low
     - Both figures are corrected, the span rate from the lane's span queue
       pops in the workload's payload window.
     - The sign-off's power check on the workload's payload window.
     - Passes: release 1.1's power checks (31.27, 25.97 and 165.86 mW)
   * - T1
     - The packet ``ref 4111 1111 1117 x`` holds a valid 12-digit card. With
       the card defined as 13 to 19 digits in the masking rules and in the
       slot step of *Match tracking*, the slot reaches count 12 without a
       point and the packet leaves unchanged, where the rule asks for ``ref
       4111 11** 1117 x``. Split as ``ref 4111 911|1 1110 x``, the carried
       card leaves its eighth digit in clear (``ref 4111 91*|1 1110 x``).
     - high
     - The card definition, its note on masked digits and the slot step say
       12 to 19 digits. Both cases are rows of the examples in *Flathead-PME
       interface*, and "RTL freeze" names the change.
     - The seven twelve-digit cases of the ECO's bench (``make
       eco-case-check``, each alone on release 1.1's RTL and on the patched
       RTL) and the patched model's tests.
     - Passes: CI at commit ``6029cc4``, all seven cases fail on release
       1.1's RTL and pass on the patched RTL; ``make eco-model-test``;
       release 1.2's sign-off runs of the ECO lane and the top with it
   * - T2
     - 1,500-byte packets of ``4002 4002 ...`` over 16 flows open a card at
       every group, and each card sends a span: 299 spans in 1,500 bytes, by
       the model, before and after the change. At 3.6 bytes a cycle that is
       0.72 spans a cycle, against the bitmap port's 0.45, so the lanes wait
       on their span queues and the throughput target is not met on this
       payload (about 2.3 bytes a cycle by the port table, an estimate). No
       byte is wrong. The specification had taken identifiers every 10 bytes
       as the densest payload.
     - medium
     - The specification states the port's limit: the throughput target
       holds for payloads of at most 0.125 spans a byte, and a card-dense
       payload is a measured limit, as random flow order is. The hardware is
       unchanged, since a span merge in the lane changes base layers.
     - ``make card-dense-check``: the bench's ``workload`` run on six rounds
       of such packets at full rate, from vectors of the model, with the
       payload bytes and spans a cycle over packets 16 to 63. It fails on a
       mismatched beat and below 2.0 bytes a cycle.
     - Passes: ``make card-dense-check`` at commit ``c00c94b``, 2.294 payload
       bytes and 0.459 spans a cycle on release 1.1's RTL. Release 1.3 lifts
       the limit with the combine units of rows C1 and C2: 3.963 bytes a
       cycle at commit ``bf80899``, against the target of 3.6
   * - C1
     - One lane scans ``4002 4002 ...`` on all four contexts, and a piece
       that misses always takes the entry at the allocation pointer. The
       contexts change window in an order that differs from the order of
       their entries around the pointer, so each change evicts another
       context's live window, which then misses in turn. A model of the
       change gave 2.8 to 3.2 write-backs for each 32 bytes, not one, and
       about 0.66 port slots a cycle at 3.6 bytes a cycle, against the 0.225
       of the port table. No byte is wrong.
     - medium
     - A piece that misses takes an empty entry, else an entry of its own
       packet, else the pointer's entry ("Bitmap and back-patch"). The port
       table is stated for this rule.
     - The testbench's card-dense and densest phases, which fail below 3.6
       payload bytes a cycle, and ``make span-profile``, which counts the
       write-backs.
     - Passes: bench run ``test=adjacent`` at commit ``ff822b1``, 3.963 and
       3.960 payload bytes a cycle; ``make span-profile`` at commit
       ``3261066``, 1.45 and 1.47 write-backs for each 32 bytes, port idle in
       52% and 51% of the window
   * - C2
     - A flow's text is one run of ``4002 4002 ...`` cut into 1,500-byte
       packets, so every packet after the first starts in a carried guard
       that lasts to its end. The guard span covers 47 windows that were
       written back long before, so each piece waits for a write-back: at
       least 94 cycles on an idle port, while the lane's queue fills and the
       lane stops. The old design needed 12 row writes. A model of the change
       gave 3.41 to 3.44 bytes a cycle with C1 unfixed and 3.71 to 3.75 with
       C1 fixed. No byte is wrong.
     - medium
     - A part of a span that covers a whole row is written as one
       read-modify-write with every bit set, and only a span's partial first
       and last windows go to the entries ("Bitmap and back-patch").
     - The testbench's card-dense and densest phases, whose flows continue
       their runs across packet ends, so that every later packet starts in
       guard, and which check every egress byte against the model.
     - Passes: bench run ``test=adjacent`` at commit ``ff822b1``, every
       egress byte as the model gives it; ``make span-profile`` at commit
       ``3261066``, 11 whole rows a guarded packet and no lane waiting on its
       span queue
