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

Mask partition registers
------------------------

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

Resets and test
---------------

A core reset holds every register group's gate open for as long as the
reset lasts, so every reset value is loaded, and a ring reset touches no
``clk`` gate. In the ``shift`` mode ``scan_en`` opens every gate through its
test enable, so each chain shifts through gated and free registers alike.
In capture (``scan_en`` low) the gates follow their functional enables.
