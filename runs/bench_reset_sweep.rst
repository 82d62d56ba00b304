Reset sweep and span-dense phase
================================

Two bench additions followed RTL freeze, with the RTL unchanged: core resets
swept across the first beats of short packets in the ``core_reset`` run, and
a span-dense phase in the ``adjacent`` run. This record gives the runs that
decided them.

Line buffer of a context across a core reset
--------------------------------------------

At RTL freeze the lane's mutant run left one control mutant alive that no
bench run could reach (:doc:`pme_lane_signoff`)::

   note: survivor 97 (control): rtl/lane/pme_lane_context.sv:174: 'status == WAIT'
         inverted, in the logic of g_context[3].u_context.read_slot

The condition clears the whole line buffer of a context when it is loaded:
the valid bits, the pending fetch and both slot pointers. A core reset
clears the valid bits and the pending fetch but not the pointers. Without
the clear at load, a context keeps its pointers from before the reset, and
they differ when the reset finds it holding one fetched beat. Its next
packet then writes its first beat into one slot and reads the other. In
every other case the pointers are equal when a packet ends, so the mutant
changes nothing.

The bench now sweeps eight core resets across the arrival of the first
beats of sixteen one-beat packets, 37 to 44 cycles after the first is
offered, and after each reset checks one two-beat packet for every context
(*Testbench*, "Core reset"). A simulation of the same bench with a probe of
each lane's context 3, kept out of the repository, printed the line buffer
in the first cycle of each lane's reset:

.. list-table::
   :header-rows: 1

   * - Reset offset (cycles)
     - Context 3 holds one fetched beat, no byte of it issued
     - Context 3 has issued bytes of its one beat
   * - 37
     - none (every context 3 waits for its beat)
     - none
   * - 38
     - lane 0
     - none
   * - 39
     - lanes 0 and 1
     - none
   * - 40
     - lane 2
     - lanes 0 and 1
   * - 41 to 43
     - lanes 2 and 3
     - lanes 0 and 1
   * - 44
     - none
     - all four

The lane's coverage and mutant checks were then run again with
``signoff run signoff/pme_lane.toml --only coverage,mutants --out
build/lane-mutants -j 4`` (13 minutes)::

   PASS  coverage     3 of 3 items passed, 103 s
   PASS  mutants      2 of 2 items passed, 777 s

Mutant 97 is now caught by ``test=core_reset,gap=1``. Its log shows egress
mismatches after the resets at 38 to 41 cycles, in packets 12 to 14 of the
check phase, for example::

   [147791.750 ns] swept reset 3 of 8, 39 cycles after the first beat was offered, 16 of 16 beats taken before it
   ERROR [148914.500 ns] egress: beat 26 (packet 13 beat 0) differs: data |id *****1550 ***|/|id 669441550 621|

The same change made by hand to a copy of the RTL, kept out of the
repository, gave the same mismatches.

.. list-table::
   :header-rows: 1

   * - Lane figure
     - At RTL freeze
     - With the reset sweep
   * - Mutants caught, all logic
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - Mutants caught, control logic
     - 16 of 20 (80%)
     - 17 of 20 (85%)
   * - Coverage of lines, branches
     - 99.1%, 97.9%
     - 99.1%, 97.9%

The other survivors are those of :doc:`pme_lane_signoff`: mutants 3, 6 and
14 in all logic, 99, 106 and 107 in control logic. The mask partition's and
the top's mutant runs were not repeated.

Span rate of the bitmap port
----------------------------

The ``adjacent`` run's new phase offers 64 packets of 1,500 bytes over
sixteen flows, a nine-digit identifier every 10 bytes, with no idle ingress
cycles and no back-pressure (*Testbench*, "Span-dense phase"). In
``signoff run signoff/flathead_pme.toml --only lock,design,bench --out
build/top-bench`` it printed::

   span_dense_bytes_per_cycle: packets 16 to 31, 24000 bytes in 6040 cycles (131057.5 to 137097.5 ns)
   FIGURE span_dense_bytes_per_cycle 3.974
   FIGURE span_dense_spans_per_cycle 0.397
   span-dense window from 131057.5 to 137097.5 ns, last ingress beat taken at 138452.5 ns

The workload run gives 3.968 bytes per cycle on the same packet sizes and
flows, so the spans cost no throughput. At 0.397 spans per cycle the port
serves every span that the lanes return at this density, which is more than
the 0.36 needed at 3.6 bytes per cycle. The estimated capacity of 0.45 spans
per cycle is not reached by this traffic and stays unmeasured.

A first version with 48 packets failed its own check, because ingress had
taken its last beat at 132,412.5 ns, inside the window. Four rounds keep
ingress waiting on the block until after the window closes.

Checks seen to fail
-------------------

Each new check was run once on a damaged copy of the vectors (``+cases=``),
and each run ended with ``BENCH FAIL``:

.. list-table::
   :header-rows: 1

   * - Damage
     - Message
   * - One ``*`` of ``core_reset.p3.out.hex`` made a digit
     - ``egress: first mismatch at beat 20 of the stream: packet 10``, after
       every swept reset
   * - ``core_reset.p2`` removed
     - ``no vectors .../core_reset.p2.in.hex``
   * - One ``*`` of ``adjacent.p1.out.hex`` made a digit
     - ``egress: first mismatch at beat 3000 of the stream``
   * - ``adjacent.p1`` removed
     - ``no vectors .../adjacent.p1.in.hex for the span-dense phase``
   * - ``adjacent.p1`` with two packets of each flow in a row
     - ``2.070 payload bytes per cycle with a span every 10 bytes, below the
       target of 3.6``
   * - ``adjacent.p1`` without digits
     - ``no masked digits in the span-dense packets``
   * - ``adjacent.p1`` of three rounds
     - ``ingress ended inside the span-dense window``

The two new model tests failed on the same folder with ``adjacent.p1`` of
flows in pairs (``flows are not sixteen in round-robin order``) and with
``core_reset.p3`` replaced by the one-beat packets (``16 bytes, not two
beats``).

Bench time
----------

The additions lengthen the simulated time of all twelve runs from 1,791 to
1,831 us: ``adjacent`` from 119 to 146 us and ``core_reset`` from 145 to
158 us. Loading the tables takes about 116 us of every run, three quarters
of the total. On this machine, with a load average of 20 to 26, the sign-off
command's ``rtl_simulation_s`` was 36.2 s before the additions and 40.8 s
(top), 40.3 s (lane) and 38.4 s (mask partition) in the last runs after
them, against a budget of 40 s. Runs that did not change varied by up to
2 s between those runs. Over 40 s the bench check passes with a note::

   note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow

Not run
-------

The netlist runs of the bench (``gatesim``) were not repeated with the new
phases, nor were the mutant runs of the mask partition and the top.
