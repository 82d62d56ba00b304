Lane mutant 16 of release 1.4
=============================

Release 1.4's lane closes an identifier slot at the byte that breaks its
own digit grouping (*Match tracking*, "Identifier form"). The lane's
mutant check of the sign-off then reports these survivors.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivors
     - Answered by
   * - ``pme_lane``
     - 3, 16, 100, 106
     - 3 and 106 by the monitor check, 16 by the ``ninth_digit`` run of the
       own mutant test, 100 equivalent (*Testbench*, "Mutants that no run
       reaches")
   * - ``pme_mask``
     - none
     -
   * - ``flathead_pme``
     - 16, 99, 104
     - the monitor check, as in release 1.3 (*Top mutant survivors of
       release 1.3*)

Mutant 16 is ``rtl/lane/pme_lane_slot.sv:63``, ``ident_part == 2'd3`` stuck
at 1 in ``u_track.g_slot[5].u_slot.ident_point``. Slot 5 then sets an
accepting point at an identifier's ninth digit whatever the word's
identifier part is.

Not equivalent
--------------

The tables are an input of the lane, written through its table port, so
the identifier part at a ninth digit is whatever the loaded word holds.
The project's own ``fill`` set is such a table set. An identifier opens
at every digit, inside a run too, so every digit's word has identifier
part 2 and no word has 3. On a run of digits without a 9, the identifier
that opened at digit ``k`` sits in slot ``(k - 1) mod 9``, because the
tenth digit frees the slot for the identifier that opens at that digit.
Slot 5 therefore holds an identifier at its ninth digit at the last digit
of a run of 14 or 23 digits. The mutated slot sets its point there, the
space that ends the run confirms it, and the slot closes with a span that
masks digits 6 to 10 of the run. The unmutated lane masks nothing.

This was seen in simulation of the mutated RTL against the unmutated RTL,
each a copy under ``build/``, on the packet ``x 12345678123456 y`` with the
``fill`` tables::

   ERROR [30597.500 ns] egress: first mismatch at beat 1 of the stream: packet 1 (flow 11), beat 0, payload bytes 0 to 15
     byte 7 (beat byte 7): expected 36 '6' seen 2a '*'
     ...
     byte 11 (beat byte 11): expected 32 '2' seen 2a '*'
   BENCH FAIL

The unmutated copy passed the same run. No run of the sign-off's bench shows
the difference, so the mutant survives there. Whether the ``shipped`` set can do so was not
settled, by proof or by search.

Test
----

The generated case ``ninth_digit`` (*Test cases*) holds sixteen packets of
runs of 9 to 26 digits on the ``fill`` tables, so that every slot from 0 to
8 reaches a ninth digit at a run's end. The patch
``tests/monitors/mutants/lane14_16.patch`` names it as its bench run, and
the own mutant test (``make monitor-mutant-test``, part of ``make ci``)
expects the bench's egress mismatch. The bench runs and ``designs/*.json``
are unchanged, and so is every other generated case file.

.. list-table::
   :header-rows: 1

   * - Command, on the RTL of commit ``d0ea9d7``
     - Result
     - Time
   * - ``make monitor-mutant-test THREADS=4``
     - 9 of 9 mutants caught, unmutated RTL passes, ``PASS``
     - 90 s
   * - the same test on ``lane14_16`` without its ``Run`` line
     - ``MISSED, monitor check passed``, ``FAIL`` (exit 1)
     - 43 s
   * - ``make monitor-check THREADS=4``
     - ``PASS``, no bench error or monitor fault
     - 18 s
   * - ``make model-test``
     - ``37 passed, 0 failed``, ``ninth_digit`` among the current vectors
       and held to the ``fill`` card's direct rules
     - 121 s

The mutant's line in that test::

   monitor mutants: lane14_16: caught, ERROR [36525.500 ns] egress: first mismatch at beat 4 of the stream: packet 0 (flow 5), beat 4, payload bytes 64 to 79

Its ``ninth_digit`` run had 176 mismatched egress beats. The unmutated
``ninth_digit`` run passed in 3.7 s.

What was not checked
--------------------

The sign-off's mutant check was not run again, so the survivor list above
is the one that the sign-off reported. ``ninth_digit`` reaches slots 0 to
8 only. Slots 9 and 10 take an identifier only while a card holds a lower
slot, which this case never opens. The test runs on RTL only.
