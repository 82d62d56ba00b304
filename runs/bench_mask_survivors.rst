Mask partition bench survivors
==============================

The mask partition is tested by the top-level testbench, through the top.
In the release run its mutant check caught 29 of 30 mutants over all logic
and 18 of 20 in control logic (:doc:`release_signoff`). The three survivors
were applied by hand to a copy of the RTL outside the repository, each run
against all twelve bench runs, and answered as below. The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Outcome
   * - 6 (all)
     - ``rtl/mask/pme_mask_descriptor.sv:71``, bit 5 of ``desc_flow`` loaded
       as 1
     - caught by a new flow-table check in ``random_flows``
   * - 91 (control)
     - ``rtl/mask/pme_mask_buffer.sv:59``, ``egress_turn`` taken as 0 in
       ``egress_grant``
     - known miss: the order it changes is free in the specification
   * - 94 (control)
     - ``rtl/mask/pme_mask_fifo.sv:52``, ``push`` taken as 1 in the write
       enable of one storage entry of lane 2's span return queue
     - caught by a new queue-fill phase in ``adjacent``

Descriptor flow bit 5
---------------------

The descriptor carries the packet's flow to dispatch, which restores the
flow's state before the scan and writes it back after it. With bit 5 forced
to 1, a packet of flow ``f`` with bit 5 clear is scanned from the state of
flow ``f + 32`` and saved there. No bench run uses two flows that differ in
bit 5 alone, so every flow keeps a state of its own, carried candidates
still reach their next packet and egress is unchanged. Egress takes the
flow from the tag table, not from the descriptor, so ``out_flow`` is right
as well. All twelve runs passed with the change applied by hand.

What the interface does define is where the state is kept: ``FLOW_LO`` and
``FLOW_HI`` read a flow's entry at any time (*Flathead-PME interface*,
"Control and load mode"), and a cleared flow holds 0 (same document, "Flow
state"). After its final checks the
``random_flows`` run now reads the entries of its sixteen flows and of the
176 unused flows one index bit away from them, which must all read 0
(*Testbench*, "Neighbouring flows"). Ten of the sixteen flows hold a state
at that point. With the change applied by hand the run fails::

   ERROR [168914.300 ns] random_flows: FLOW_LO of unused flow 37 reads 30406728, expected 00000000 under mask ffffffff
   ERROR [176594.300 ns] random_flows: FLOW_LO of unused flow 299 reads 0000c000, expected 00000000 under mask ffffffff

The sign-off's mutant run gives the same lines for mutant 6. The check's own
guard was seen to fail once on vectors in which no flow ends with a state
(``+test=random_flows +case=buffer_empty``)::

   ERROR [179474.300 ns] random_flows: no flow of the run holds a saved state, so the neighbour check shows nothing

Feed and egress turns at a bank
-------------------------------

When the feed read and the egress read meet on one bank, ``egress_turn``
decides which of them goes, and it toggles on every meeting. With the
change, egress never wins a meeting, while the feed still yields on every
second one, so on that cycle neither read is granted and the bank idles.
The specification leaves the order free, provided that no requester waits
without bound and no ingress beat is lost (*Flathead-PME specification*,
"Buffer and tags"). Neither rule is broken: ingress writes are not part of
the turn, the feed still goes at the latest on the second meeting, and
egress waits at most two cycles for each feed read of its bank. The feed
reads at most a quarter of the cycles (one beat in 64 cycles for each of the
sixteen contexts), so those waits stay short.

A copy of the RTL with counters on the bank arbitration, kept out of the
repository, gave these figures. Throughput is the bench's own figures, from
the same runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Meetings, design
     - Meetings, change
     - Cycles with both refused, change
     - Longest egress wait (cycles), design / change
   * - ``workload``
     - 164
     - 319
     - 159
     - 2 / 5
   * - ``random_flows``
     - 93
     - 181
     - 90
     - 2 / 4
   * - ``split``
     - 32
     - 101
     - 50
     - 1 / 10
   * - ``core_reset``
     - 201
     - 362
     - 180
     - 2 / 5

.. list-table::
   :header-rows: 1

   * - Bench figure
     - Design
     - Change
   * - ``payload_bytes_per_cycle``
     - 3.968
     - 3.968
   * - ``random_flow_bytes_per_cycle``
     - 2.005
     - 2.006
   * - ``span_dense_bytes_per_cycle``
     - 3.974
     - 3.974
   * - ``after_reset_bytes_per_cycle`` (``core_reset``, ``short_reset``)
     - 3.954, 3.951
     - 3.954, 3.951

Every egress stream matched exactly. No figure that the specification sets
moves, and the ports do not show which read a bank served first. Mutant 91
therefore stays a known miss of the bench. A bench check on the egress wait
would test an order that the specification leaves free.

Span return queue written without a push
----------------------------------------

Each lane's span records wait in an eight-entry queue in the mask
partition, one entry for each of the lane's eight credits. The mutant
writes entry 6 of lane 2's queue whenever the write pointer is on it,
without a push, with the span input register, which holds the last record
taken from the lane. The entry under the write pointer is free unless the
queue is full. In a full queue it is the oldest record, which is then
replaced by a copy of the newest: one record is lost and another is applied
twice. A probe of the queue fill levels, in a copy of the RTL kept out of
the repository, showed that no run of the bench held a queue full for more
than one cycle, so the mutant could not change egress. A queue reached
eight entries only once, in lane 0 at the start of ``split``, and was read
in the same cycle.

The ``adjacent`` run now has a third phase on the ``dense`` tables (*Testbench*,
"Queue-fill phase"). Runs of 20 digits open a card at every digit and enter
guard, so the lanes return spans faster than the bitmap port takes them,
and grouped identifiers between the runs end each guard. Runs of the bench
with the hand-applied change gave:

.. list-table::
   :header-rows: 1

   * - Bench
     - Change
     - Result
   * - Before the phase
     - write without a push in every entry of lane 2
     - all twelve runs pass
   * - One round of 16 packets
     - every entry of lane 2
     - ``adjacent`` fails at egress
   * - One round of 16 packets
     - one entry at a time, every lane
     - 13 of 32 fail
   * - Three rounds of 16 packets
     - one entry at a time, every lane
     - 32 of 32 fail

The sign-off's mutant 94 is a single entry (entry 6 of lane 2, read in the
mutated netlist), and it survived the mutant run with one round. The phase
now has three rounds, in which the probe saw each lane's queue full, with no
record taken, in 195 to 308 cycles, with its oldest record in every one of
the eight entries. Mutant 94 then hangs the run: ingress takes every beat,
and egress stops at beat 814 of the phase's 1,776::

   ERROR [368000.000 ns] adjacent: watchdog: no beat and no ring frame for 100 us

Other entries fail at egress, for example entry 0 of lane 2::

   ERROR [264098.500 ns] egress: first mismatch at beat 402 of the stream: packet 10 (flow 1315), beat 32, payload bytes 512 to 527

A model test holds the phase's vectors to the dense tables' direct rules
and checks that the leading digits of all 1,440 identifiers are masked. It
failed once on the vectors with one masked digit of an identifier put back.

Runs
----

Every ``signoff`` run was given ``-j 4``. The make targets start theirs
without it, so they were run under ``taskset -c 0-3``, on four cores.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - ``rtl_simulation_s``
   * - ``signoff run signoff/pme_mask.toml -j 4 --only lock,design,bench --out build/mask-bench``
     - PARTIAL, lock, design and bench pass (bench 15 of 15 items)
     - 33.8 s
   * - ``signoff run signoff/pme_mask.toml -j 4 --only lock,design,bench,coverage,mutants --out build/mask-mut``
     - PARTIAL, all five checks pass
     - 27.5 s
   * - ``signoff run signoff/flathead_pme.toml -j 4 --only lock,design,bench --out build/top-bench``
     - PARTIAL, lock, design and bench pass (bench 16 of 16 items)
     - 27.8 s
   * - ``signoff run signoff/pme_lane.toml -j 4 --only lock,design,bench --out build/lane-bench``
     - PARTIAL, lock, design and bench pass (bench 15 of 15 items)
     - 33.2 s
   * - ``make model-test``
     - 31 passed, 0 failed
     -
   * - ``make function`` (lane, mask partition, top)
     - PARTIAL at each level, bench 15, 15 and 16 items pass
     - 24.7, 25.9 and 34.6 s
   * - ``make eco-model-test``
     - the three patches apply, 33 passed, 0 failed
     -
   * - ``make eco-function``
     - PARTIAL, bench 15 of 15 items pass on the patched lane
     - 20.4 s

``eco/model.patch`` still applies, but its hunk on the number of vector
files generated had to follow the two new files: it now changes 39 to 42,
where it changed 37 to 40. The other hunks of the three patches apply
unchanged, at new offsets.

.. list-table::
   :header-rows: 1

   * - Mask partition figure
     - Before
     - ``build/mask-mut``
   * - Mutants caught, all logic
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
   * - Mutants caught, control logic
     - 18 of 20 (90%)
     - 19 of 20 (95%)
   * - Coverage of lines, branches
     - 99.5%, 98.7%
     - 99.5%, 98.7%

The mutants before are the release run's, the coverage before is that of
the partition's sign-off at RTL freeze (:doc:`pme_mask_signoff`). The
mutant draw depends on the RTL alone, so both mutant runs drew the same 50
mutants. The one survivor is mutant 91. The first mutant run of the new
phase stopped with ``passed once and then did not``, because a vector file
was damaged by hand for the model test's failure while the run read it.
That run was discarded and the runs above were made on the committed files.

Bench time
----------

The bench figures are unchanged (3.968, 2.005, 3.974 and 0.397, 3.954 and
3.951). The simulated time of the twelve runs grows from 1,831 to 2,017 us:
``adjacent`` from 146 to 271 us, of which 116 us load the dense tables, and
``random_flows`` from 167 to 228 us for its 176 flow-table reads. The
sign-off figure ``rtl_simulation_s`` moved between 27 and 35 s in the runs
above, with other work on the machine. To compare, the mask partition's
bench was run four times in a row on a quiet machine, alternating between
a separate checkout of the commit before these changes and the current one
(``signoff run signoff/pme_mask.toml -j 4 --only design,bench``, the lock
check left out because the separate checkout has no lock folder beside
it):

.. list-table::
   :header-rows: 1

   * - Run
     - ``rtl_simulation_s``
   * - ``build/time-before-1``
     - 21.9 s
   * - ``build/time-after-1``
     - 26.7 s
   * - ``build/time-before-2``
     - 23.5 s
   * - ``build/time-after-2``
     - 27.1 s

The two additions cost about 4 s, and the bench stays under its 40 s
budget. On a heavily loaded machine the bench had taken up to 40.8 s
before them (:doc:`bench_reset_sweep`), so such a machine will now pass the
bench check with its note on time.

Not run
-------

The netlist runs of the bench (``gatesim``), the top's and the lane's
coverage and mutant checks, and the whole sign-off runs were not repeated.
