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

Resets and test
---------------

A core reset holds every register group's gate open for as long as the
reset lasts, so every reset value is loaded, and a ring reset touches no
``clk`` gate. In the ``shift`` mode ``scan_en`` opens every gate through its
test enable, so each chain shifts through gated and free registers alike.
In capture (``scan_en`` low) the gates follow their functional enables.
