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
     - a byte in loop stage 0, or a table write to the copies
     - the copy is read only in the cycle after an access that its enable starts
   * - ``u_loop.u_copy1.u_clock_gate`` (lane)
     - transition copy 1
     - a byte in loop stage 1, or a table write to the copies
     - the same
   * - ``u_loop.u_associated.u_clock_gate`` (lane)
     - associated entries
     - a byte in loop stage 0, or a table write to the associated entries
     - the same
   * - ``u_loop.u_root.u_clock_gate`` (lane)
     - root table
     - a byte in loop stage 0, or a table write to the root table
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

Top registers
-------------

Resets and test
---------------

A core reset holds every register group's gate open for as long as the
reset lasts, so every reset value is loaded, and a ring reset touches no
``clk`` gate. The lane's span queue entries are the one exception: they
have no reset value, and their gates stay closed in reset, so a core reset
leaves them as release 1.0 did. In the ``shift`` mode ``scan_en`` opens every gate through its
test enable, so each chain shifts through gated and free registers alike.
In capture (``scan_en`` low) the gates follow their functional enables.
