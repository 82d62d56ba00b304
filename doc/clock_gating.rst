Clock gating
============

Release 1.1 stops the clock of each SRAM macro in every cycle without an
access, and the clock of each register group that holds its value in most
cycles of line-rate traffic. Every gate is one ``pme_clock_gate``, which
holds the kit's integrated clock gate ``ICGx1_ASAP7_75t_R``. The gate
latches its enable while ``clk`` is low and passes the next rising edge only
when the latched enable, or ``scan_en`` on its test enable, is 1. In the
``shift`` mode every gate is therefore open, and every register and macro is
clocked.

The rules below hold for every gate in this chapter:

- The enable is a function of registers of the same ``clk``, and of no
  port, so it settles within the cycle before the edge that it passes. The
  gate's own setup at SS is 55 to 60 ps (RVT), against 55 ps at a macro's
  enable pin.
- A register behind a gate takes a new value only at an edge that the gate
  passes, and it is reset only through a gate whose enable includes the
  reset. Every register whose reset value matters has its reset in the
  enable.
- A gate stands beside the registers or the macro that it clocks, and its
  clock input is a sink of the register tree. A macro's gate takes the place
  of the leaf buffer that clocked the macro in release 1.0.
- The enable's hold at the gate is the latch's: the latch closes at the
  rising edge, and the kit's hold requirement at ``ENA`` is negative at FF,
  so the shortest path from a register meets it.

Memories
--------

Each memory wrapper gates its macro's clock with the macro's own chip
enable. The macro is then clocked exactly in the cycles in which it is read
or written. Read data is defined only in the cycle after an enabled access,
so a stopped clock changes nothing that the design reads: the read port
holds its last word where release 1.0 left it undefined.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Enable, known in the cycle of the access
     - Why no read misses a new value
   * - ``u_loop.u_copy0.u_clock_gate`` (lane)
     - transition copy 0
     - a byte in loop stage 0, or a table write or read-back over the ring
     - the copy is read only in the cycle after an access that its enable starts
   * - ``u_loop.u_copy1.u_clock_gate`` (lane)
     - transition copy 1
     - a byte in loop stage 1, or a table write or read-back over the ring
     - the same
   * - ``u_loop.u_associated.u_clock_gate`` (lane)
     - associated entries
     - a byte in loop stage 0, or a table write or read-back over the ring
     - the same
   * - ``u_loop.u_root.u_clock_gate`` (lane)
     - root table
     - a byte in loop stage 0, or a table write or read-back over the ring
     - the same
   * - ``u_buffer.*.u_clock_gate`` (mask partition, eight)
     - one buffer bank each
     - the bank's granted access: the ingress write, the feed read or the egress read
     - the bank's read data is taken only in the cycle after its grant
   * - ``u_bitmap.u_clock_gate`` (mask partition)
     - the mask bitmap
     - a region clear, a span's read or write, or the egress read
     - the bitmap's read data is taken only in the cycle after its read
   * - ``u_flow_table.*.u_clock_gate`` (top, eight)
     - one flow-state macro each
     - the clear, a restore read, a write-back or a ring access to that macro
     - the restore and ring reads take data only in the cycle after the read

A table load over the ring writes every lane's memories through the same
enable as the scan, and the flow table's clear after the load enables each
macro in every cycle of its 256-cycle sweep, so no write is lost to a
stopped clock.

The lane's one path between macros, from the associated entry's read data
to the address of copy 1, starts and ends at gated macros. Both gates hang
at the level of the leaf buffers, so the path sees the same clock skew as
in release 1.0.

Scan lane registers
-------------------

The tracking ring of ``u_track`` moves every context's slots and guard
fields to the next stage in every cycle, so no ring register holds its
value from one cycle to the next. What a ring register may skip is the load
of a value that nothing reads. A slot that is neither ``active`` nor
``span_pending`` is free, and the rest of its fields (its body, 64 bits)
are stale from its last candidate. Each stage's register for slot ``i``
therefore loads the body only when slot ``i`` is live in the stage before,
or when a restore or an open can fill it. The flags ``active``,
``span_pending`` and ``span_open`` are clocked in every cycle. A free
register keeps the stale body of another context, which is never read. In
the workload run's payload window a slot is live in about 10% of its stage
cycles (slots 5 to 10 never), so the body gates are closed in about 87% of
the cycles. The guard addresses are gated the same way by ``guard`` and
``guard_span_pending``. The span queue's entries and its output word hold
between pushes and pops, at about one record every 40 cycles.

The digit history, its count, ``done_pending``, the guard flags and the
carried state stay on the free clock. The history is live from a packet's
first digits to its end, so a gate on it would stay open.

In the table, ``s`` is the ring stage (0 to 3) and ``s-1`` the stage before
it, taken modulo 4. A "core reset" term is the lane's registered reset,
low. The enables are known at the start of the cycle before the edge that
they pass, from registers only. The timing budget is the same for every
gate: the clock period of 1,000 ps less 80 ps of early gate clock, 60 ps of
gate setup and 30 ps of uncertainty leaves 830 ps at SS for a path of
clock-to-Q and at most three gate levels. For hold at FF the enable is
launched by registers of the free tree, whose clock arrives with the gate's
own input, so the margin is the clock-to-Q and the gate levels against the
negative hold requirement at ``ENA``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Enable, known in the cycle before the edge
     - Why no register misses a new value
     - Setup at SS, hold at FF
   * - ``u_track.g_stage[s].g_slot[i].u_clock_gate`` (44)
     - the body of slot ``i`` in stage ``s``, 64 bits each (2,816 in all)
     - slot ``i`` of stage ``s-1`` active or with ``span_pending``, or a
       core reset. In stage 1, slots 0 and 1 also on a packet's first byte
       (``event_valid`` and ``event_first``), and in stage 2 every slot
       also on an open (``open_card`` or ``open_ident``)
     - A body is read only while its slot is live, and in stage 1 after a
       packet end for the slots with ``span_open``, which were active in
       stage 0. A slot becomes live only from a live slot, a restore at the
       first byte or an open, and each of these opens the gate. An open
       writes every field that a new candidate reads before a point or a
       span sets the rest.
     - an OR of up to five register outputs, two levels. Hold as above
   * - ``u_track.g_stage[s].u_guard_clock_gate`` (4)
     - ``guard_first``, ``guard_span_first`` and ``guard_span_last`` of
       stage ``s``, 45 bits each (180 in all)
     - ``guard`` or ``guard_span_pending`` in stage ``s-1``, or a core
       reset. In stage 1 also on a packet's first byte, and in stage 2 also
       on an open
     - ``guard_first`` is read only in guard, and the span addresses only
       while ``guard_span_pending`` is set. Guard starts only by a restore
       at the first byte or by a guard entry at an open, and both open the
       gate.
     - as above
   * - ``u_span_fifo.g_entry[k].u_clock_gate`` (8)
     - queue entry ``k``, context and record, 42 bits each (336 in all)
     - ``push`` and ``write_pointer`` equal to ``k``
     - The enable is the entry's write condition of release 1.0, whose hold
       multiplexer goes. The entries have no reset, and the gate stays
       closed in reset, as the entry held in release 1.0.
     - a 3-bit compare and an AND after two registers. Hold as above
   * - ``u_span_fifo.u_output_clock_gate``
     - ``span_data``, 40 bits
     - ``pop`` (``waiting`` and ``credit_left``), or a core reset
     - The enable is the word's load condition of release 1.0.
       ``span_valid`` stays on the free clock.
     - one AND and one OR after three registers. Hold as above

The gates hold 3,372 of the lane's 6,415 registers in synthesis, 2,996 of
them in ``u_track``.

Mask partition registers
------------------------

In the mask partition 33 gates clock 5,142 of the partition's 6,104 register
bits. The largest groups are the tag table, the input FIFO of ingress and the
span return queues. At line rate a FIFO entry is written about once in 32
cycles and a tag entry once in some 24,600 (every 64 packets), so these groups hold in almost every
cycle. The smaller groups are words and stages that load only with a beat, a
span or a packet. From the workload's rates (0.25 beats a cycle in and out,
one span in about 40 payload bytes), about 4,900 of these bits are stopped in
an average cycle.

Every enable below is a register, or one or two gates on registers, so it is
known from the start of the cycle whose closing edge it passes. The setup
budget at SS is the 1,000 ps period less 30 ps of uncertainty, the gate's
60 ps setup and up to 80 ps by which the gate's clock leads its registers'
clock, which leaves about 830 ps for the enable path. At FF every enable is
launched by a register whose clock arrives no earlier than the gate's, and
the gate's hold requirement at ``ENA`` is negative, so the launching
register's clock-to-output alone meets hold. Only the descriptor registers
have a reset, and their enable includes it. Where the enable is exactly a
register's load condition, the register loads without a hold multiplexer.
Where the gate serves several entries (a queue, a tag group), each entry
keeps its own write select.

.. list-table::
   :header-rows: 1
   :widths: 20 18 20 26 16

   * - Gate
     - Clocks
     - Enable, known
     - Why no register behind it misses a new value
     - Setup at SS, hold at FF
   * - ``u_ingress.u_fifo.g_row_gates.g_row[*].u_clock_gate`` (eight)
     - one input FIFO entry each, 145 bits (1,160)
     - a push (``ing_valid_q``) while the write pointer selects the entry, from the start of the push cycle
     - an entry changes only at its own push, and the head reads it only after that push has landed
     - a register and an AND2, about 110 ps; hold from the register
   * - ``u_bitmap.u_span.g_queue[*].u_queue.g_queue_gate.u_clock_gate`` (four)
     - one span return queue each, eight entries of 32 bits, 256 bits (1,024)
     - a push on that return (``span_valid_q``), from the start of the push cycle
     - an entry loads only at a push, which the enable contains
     - a register, about 80 ps; hold from the register
   * - ``u_feed.g_queue[*].u_queue.g_queue_gate.u_clock_gate`` (four)
     - one fetch request queue each, four entries of 13 bits, 52 bits (208)
     - a push on that lane's fetch port (``fetch_valid_q``), from the start of the push cycle
     - the same
     - a register, about 80 ps; hold from the register
   * - ``u_tag_table.g_group[*].u_clock_gate`` (eight)
     - tag entries 8g to 8g+7, 200 bits each (1,600)
     - ``close_valid`` with ``close_tag[5:3]`` equal to g, from the start of the close cycle
     - an entry loads only at its packet's close, which the enable contains, and lookups read it from the next cycle on
     - registers and a four-input AND, about 120 ps; hold from the registers
   * - ``u_ingress.u_stage_gate``
     - the write and close stage (``write_address``, ``write_data``, ``close_tag``, ``close_bytes``, ``close_flow``), 170 bits
     - the input FIFO is not empty (its count is not zero), from the start of the cycle
     - the stage is read only with ``write_valid`` or ``close_valid``, which follow a stored beat, and a beat is stored only from a FIFO that is not empty
     - four count registers and a NOR4, about 110 ps; hold from the registers
   * - ``u_buffer.u_feed_gate``
     - ``feed_data``, 128 bits
     - ``feed_read``, the cycle after a feed grant
     - the register loads only at this enable
     - a register, about 80 ps; hold from the register
   * - ``u_buffer.u_egress_gate``
     - ``egress_data``, 128 bits
     - any bit of ``egress_select``, the cycle after an egress grant
     - egress takes the word only in the cycle after this edge (``mask_valid``), so the word held at other edges is never used, where release 1.0 loaded zero
     - eight registers and a two-level OR, about 120 ps; hold from the registers
   * - ``u_egress.u_row_gate``
     - ``mask_row``, 128 bits
     - ``bitmap_pending``, the cycle after a bitmap grant
     - the register loads only at this enable
     - a register, about 80 ps; hold from the register
   * - ``u_egress.u_port_gate``
     - the ``egr_data`` port register, 128 bits
     - ``mask_valid``
     - the register loads only at this enable
     - a register, about 80 ps; hold from the register
   * - ``u_egress.u_mask_gate``
     - the mask stage (``mask_sop``, ``mask_eop``, ``mask_bytes``, ``mask_flow``, ``mask_bits``), 34 bits
     - ``read_valid``, the cycle after an egress read
     - the stage loads only at this enable
     - a register, about 80 ps; hold from the register
   * - ``u_descriptor.u_clock_gate``
     - the descriptor port registers (``desc_tag``, ``desc_start``, ``desc_bytes``, ``desc_flow``), 42 bits
     - a lookup result for the descriptors (``result_descriptor``) or the partition reset, both registers
     - the registers load only at a result or in reset, and the enable contains both
     - two registers and an OR2, about 100 ps; hold from the registers
   * - ``u_bitmap.u_write_gate``
     - the write stage's ``write_mask``, ``write_old`` and ``write_row``, 264 bits
     - ``read_row_valid``, the cycle after a span read
     - the stage is read only while ``write_row_valid``, which this enable sets
     - a register, about 80 ps; hold from the register
   * - ``u_bitmap.u_forward_gate``
     - ``forward_data``, 128 bits
     - ``write_row_valid``
     - the word is used only while ``write_forward``, which is set only at an edge that this enable passes
     - a register, about 80 ps; hold from the register

The input FIFO has a gate for each entry because it is written in a quarter
of the cycles. A span return queue has one gate, since at the workload's rate
of about 0.026 records a cycle on a return (a lane's span queue pops in
2.6% of the workload's payload cycles) a gate for each entry would stop
fewer flop clocks than its own clock pin costs. A fetch request queue has one
gate because its 13-bit entries are too small to pay for a gate each.

The input port registers (350 bits) load in every cycle, and an enable for
them would come from a port, so they stay on the free clock. So do the queue
pointers and counts, whose load conditions are too deep for an enable, the
scanned flags, the egress read stage (21 bits, loaded at a buffer grant) and
the control registers of egress and descriptors.

Top registers
-------------

The top gates 3,139 of the 5,022 registers that synthesis gives it, behind
26 gates. The largest group is the egress store. Each of its seven entries
is written once every seven beats, and at line rate a beat leaves about
every fourth cycle. The output register behind the store loads only while
the store holds a beat. Every other group changes a few times for each
packet, one packet every 380 cycles or so, or only for a register access
over the ring. In the payload window of the bench's workload run the
entries' gates were open in 3.6% of the cycles, the output register's in
24.9%, and every other gate in 0.5% or less, so about 3,050 register clock
pins are stopped in an average cycle.

Every register behind these gates keeps its own load condition, and every
enable covers each edge at which that condition can load a new value, so
each register holds exactly the values of release 1.0. Three one-bit
registers are added to the dispatcher for this. ``restore_changed``,
``read_changed`` and ``load_changed`` mark the edges at which the restore
fields, the read stage and the load stage took new values, and they enable
the stages that copy those fields. Every enable also holds its gate open in
the core reset, as "Resets and test" requires.

At SS an enable must settle 830 ps after the launching edge, because the
gate's clock runs up to 80 ps ahead of its registers, the gate needs 60 ps
of setup and the uncertainty is 30 ps. The estimates below count the
budgets in "Port budgets" of *Flathead-PME specification* and about 25 ps a
logic level. At FF the latch closes at the gate's clock, which arrives ahead
of the registers behind it, and the kit's hold requirement at ``ENA`` is
negative. An enable from a
register on the top's tree therefore holds by its clock-to-output delay. The
one enable from another partition, ``egr_valid``, runs beside the beat data
that the store takes from the same partition, and that data already meets
hold at the store's registers, which are clocked 40 to 80 ps after the gate.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks (bits)
     - Enable, and when it is known
     - Why no register misses a new value
     - Setup at SS, hold at FF
   * - ``u_egress.gen_entry[0..6].u_clock_gate`` (seven)
     - one entry of the egress store each, beat data and sideband (146 each,
       1,022 in all)
     - ``egr_valid`` and the entry's bit of ``write_slot``, in the cycle of
       the push
     - an entry takes a beat only on a push into its own slot
     - ``egr_valid`` leaves the mask partition's boundary register within
       the 700 ps of the port budget, then one AND-OR level, about 730 ps. Hold as the store's data
   * - ``u_dispatch.gen_save[0..3].u_save_queue.u_clock_gate`` (four)
     - one lane's save queue, four entries of context and state (144 each,
       576 in all)
     - ``push``, the lane's ``save_valid`` band register, in the cycle of the
       save
     - an entry is written only on a push
     - one top-level hop from the band, about 450 ps. Hold by clock-to-output
   * - ``u_dispatch.u_window.u_clock_gate``
     - the window's tag, start, length and flow of eight entries, and their
       age bits (400)
     - ``insert_valid``, the dispatcher's ``arrival_valid`` register, in the
       cycle of the insert
     - entries and age bits change only when a descriptor is inserted
     - one level, about 100 ps. Hold by clock-to-output
   * - ``u_band0.u_clock_gate`` to ``u_band3.u_clock_gate`` (four)
     - the lane's context-load fields without the state, and the table bus's
       write flag, select, address and data (78 each, 312 in all)
     - ``tbl_valid`` from the register file or ``load_changed`` from the
       dispatcher, in the cycle after the sources change
     - the band copies the table bus, which changes only with ``tbl_valid``
       or in reset, and the load fields, which change only at the edges that
       ``load_changed`` follows
     - one top-level hop from the pocket, about 480 ps. Hold by clock-to-output
   * - ``u_dispatch.u_dispatch_gate``
     - the flow of each of the 16 contexts, and the restore request's fields
       (222)
     - a ready request, an eligible window entry and no hold, which contains
       ``fire``, in the cycle of the dispatch
     - these registers load only on ``fire``
     - five levels from the request and window registers, about 250 ps. Hold by clock-to-output
   * - ``u_regs.u_access_gate``
     - the register file's sequencer, ``CTRL``, ``ERROR``, and the flow and
       table access registers (184)
     - ``access_valid``, an access in progress, or ``access_done`` or
       ``tbl_valid`` still set, in the cycle of the access
     - without these the sequencer is idle, and its only assignments clear
       ``access_done`` and ``tbl_valid``, which are already clear
     - two levels, about 150 ps, partly from registers behind this gate
       (80 ps later), so about 230 ps. Hold by clock-to-output
   * - ``u_regs.u_packet_in_gate``, ``u_packet_out_gate``,
       ``u_beat_drop_gate``, ``u_packet_cut_gate``, ``u_guard_gate`` (five)
     - one event counter each (32 each, 160 in all)
     - the counter's registered event, or any registered guard event, in the
       cycle before the count
     - a counter adds zero without its event
     - one level, about 100 ps. Hold by clock-to-output
   * - ``u_egress.u_output_gate``
     - the output register's data and sideband, without ``out_valid`` (146)
     - a beat in the store, from ``fifo_count``, in the cycle before the load
     - the output register loads only from a store that holds a beat, and
       the enable leaves out ``out_ready`` because it is a port
     - two levels, about 120 ps. Hold by clock-to-output
   * - ``u_dispatch.u_pipe_gate``
     - the read stage and the load fields without the state (68)
     - ``restore_changed`` or ``read_changed``, in the cycle after the stage
       before changed
     - each stage copies a stage that changes only at an edge that these
       registers mark
     - one level, about 80 ps. Hold by clock-to-output
   * - ``u_dispatch.u_writeback_gate``
     - the write-back context, flow and state (49)
     - a save at the head of any queue, in the cycle of the write-back load
     - these registers load only with ``lane_grant_valid``, which is the same
       condition
     - three levels from the queue counts, about 150 ps. Hold by clock-to-output

Some registers stay on the free clock. The band's strobes change in most
cycles, and the band stages that copy the lanes' and the mask partition's
outputs (feed data, spans, saves, fetches, work requests and table read data)
follow another partition's fields without their valid. The ingress beat
registers follow ``in_data``, and the descriptor arrival fields copy the mask
partition's descriptor port in every cycle, so their enables would come from
ports. ``load_state`` and the band's copy of it follow the flow table's read
data, which also changes after writes and clears. Slot pointers, counts and
single strobes are below 16 bits each, and the core half of the ring
crossing is left as it is.

Enable timing on the routed layouts
-----------------------------------

The budgets in the tables above are estimates made before layout. On the
routed layouts of release 1.1, with extracted parasitics, 5% OCV and the
30 ps setup and 8 ps hold uncertainty, every gate's enable meets its setup
at SS and its hold at FF with room to spare:

.. list-table::
   :header-rows: 1

   * - Level
     - Gates
     - Worst enable setup slack at SS
     - Worst enable hold slack at FF
   * - ``pme_lane``
     - 61
     - +282.9 ps (``u_track.g_stage[3].g_slot[6]``)
     - +102.4 ps (``u_track.g_stage[0].u_guard_clock_gate``)
   * - ``pme_mask``
     - 42
     - +110.2 ps (``u_buffer.u_egress_gate``)
     - +97.1 ps (``u_feed.g_queue[1]``)
   * - ``flathead_pme``
     - 34
     - +120.5 ps (``u_egress.gen_entry[5]``)
     - +98.7 ps (``u_regs.u_packet_in_gate``)

The sign-off's timing checks time the same pins as clock gating checks.

Resets and test
---------------

Every gate whose registers have a reset value holds the core reset in its
enable, so the gate stays open for as long as the reset lasts and every
reset value is loaded. The gates of registers without a reset value (the
lane's span queue entries and 32 of the mask partition's 33 gates) follow
only their functional enables, which stay low in reset, so a core reset
leaves those registers as release 1.0 did. A ring reset touches no ``clk``
gate. In the ``shift`` mode ``scan_en`` opens every gate through its test
enable, so each chain shifts through gated and free registers alike.
In capture (``scan_en`` low) the gates follow their functional enables.
