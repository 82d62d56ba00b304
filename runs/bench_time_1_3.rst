Bench time of release 1.3
=========================

The sign-off repeats the bench's twelve runs for gate simulation and
mutants, and aims at 40 s for all of them. With release 1.3's RTL they
took 61 s on a quiet machine. The simulator spends about the same
processor time on every microsecond of simulated time, and each run loads
a table set over the register ring at 8 ns first::

   [1018.300 ns] loading tables_shipped: 1317 ring writes
   [85386.300 ns] tables_shipped loaded: ... 9 busy, frames 8 cycles apart

The loads made about 60% of all simulated time. At 8 ns the ring master
already sends a frame every eight ``ring_clk`` cycles, the shortest spacing
at which the block takes every write, so a tighter spacing only adds busy
frames. Leaving rows out of a table file was not taken, because the
memories start undefined and every row must be loaded (*Flathead-PME
interface*, "Table writes").

Fix
---

Every run but ``workload`` now runs ``ring_clk`` at 2 ns while it plays a
table file and while it sweeps the flow table, and at 8 ns otherwise. The
crossing is an asynchronous request and acknowledge handshake with two-flop
synchronizers (*Flathead-PME specification*, "Ring node and crossing"), so
its function does not depend on the clock ratio. The clock changes period
only on its own 8 ns grid, so the ring keeps its phase to ``clk`` and the
resets, the release probes and the ring gaps all run at 8 ns as before. The
``workload`` run keeps 8 ns throughout. It still loads the tables at the
specified clocks, gives the sign-off its ``ring_clk`` at ``period_ns``, and
gives power from activity at both specified clocks. Its log is unchanged
apart from the new settings line, down to the same throughput window
(98348.5 to 110440.5 ns). *Testbench*, "Fast ring clock", gives the details.

Trial loads of ``tables_shipped`` in the ``separators`` run, with the
simulator built by hand:

.. list-table::
   :header-rows: 1

   * - ``ring_clk`` in the load
     - Load time
     - Frames apart
   * - 8 ns
     - 84.4 us
     - 8, 9 busy
   * - 4 ns
     - 47.5 us
     - 9
   * - 2 ns
     - 29.0 us
     - 11
   * - 1 ns
     - 31.6 us
     - 12, every write busy once

Bench runs
----------

``signoff run signoff/pme_lane.toml -j 1 --only lock,design,bench``, before
on commit ``e6d91e1`` (a clean copy) and after on commit ``8a61871``. Both
ran beside a layout job and the mutant runs below, at a load average of
about 8, so the times are not those of a quiet machine. Every run passes
in both, and every rate figure is the same. Only the windows' start and end
times moved with the shorter loads.

.. list-table::
   :header-rows: 1

   * - Run
     - Before: simulated, processor
     - After: simulated, processor
   * - ``workload``
     - 113 us, 5.0 s
     - 113 us, 4.8 s
   * - ``random_flows``
     - 198 us, 8.7 s
     - 111 us, 5.3 s
   * - ``split``
     - 100 us, 3.7 s
     - 37 us, 1.8 s
   * - ``separators``
     - 88 us, 3.6 s
     - 32 us, 1.8 s
   * - ``overflow``
     - 181 us, 5.9 s
     - 72 us, 2.7 s
   * - ``adjacent``
     - 170 us, 7.7 s
     - 114 us, 6.0 s
   * - ``malformed``
     - 125 us, 5.4 s
     - 70 us, 2.3 s
   * - ``reload``
     - 268 us, 10.8 s
     - 117 us, 4.0 s
   * - ``core_reset``
     - 136 us, 6.4 s
     - 81 us, 3.3 s
   * - ``ring_reset``
     - 95 us, 3.2 s
     - 35 us, 1.2 s
   * - ``short_reset``
     - 105 us, 3.9 s
     - 50 us, 1.7 s
   * - ``buffer_empty``
     - 98 us, 4.9 s
     - 43 us, 1.4 s
   * - All twelve
     - 1,677 us, 69.2 s
     - 875 us, 36.1 s

The sign-off noted the excess before and none after::

   note: the runs took 69 s in all; over 40 s makes gatesim and mutants slow

``signoff run signoff/flathead_pme.toml -j 1 --only design,bench`` passes
its clock items on ``8a61871``, with 37.8 s in all (29.8 s on ``db44bad``).
The sign-off finds ``ring_clk`` at 8 ns in the ``workload`` run::

   clock/ring_clk: period_ns is 8.0; the runs applied 2.0, 8.0 ns

Scaled by simulated time, the 61 s of a quiet machine become about 32 s.

Coverage and mutants
--------------------

``signoff run signoff/NAME.toml -j 3 --only coverage,mutants`` for each
level, before on the clean copy of ``e6d91e1`` and after on the tree with
the fast ring clock:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
     - Survivors
   * - ``pme_lane`` before
     - 575 of 580
     - 189 of 193
     - 29 of 30
     - 18 of 20
     - 3, 100, 106
   * - ``pme_lane`` after
     - 575 of 580
     - 189 of 193
     - 29 of 30
     - 18 of 20
     - 3, 100, 106
   * - ``pme_mask`` before
     - 457 of 459
     - 170 of 172
     - 30 of 30
     - 20 of 20
     - none
   * - ``pme_mask`` after
     - 457 of 459
     - 170 of 172
     - 30 of 30
     - 20 of 20
     - none
   * - ``flathead_pme`` before
     - 1669 of 1678
     - 588 of 597
     - 29 of 30
     - 18 of 20
     - 16, 99, 104
   * - ``flathead_pme`` after
     - 1669 of 1678
     - 588 of 597
     - 29 of 30
     - 18 of 20
     - 16, 99, 104

Every figure and every survivor is the same, and the top's four and two
mutants proved equivalent are too. The mutant checks took 747, 348 and
1281 s before and 449, 240 and 961 s after.

What was not checked
--------------------

The machine was never quiet, so no time here is a quiet machine's, and the
32 s is an estimate. The after runs of coverage and mutants in the table
were not all of the final commit ``8a61871``. The lane's ran on
``db44bad``. The mask partition's and the top's ran while the follow-up
commit was being made, so their benches held versions between the two
commits, which differ from ``8a61871`` only in the ring clock's first half
and the ``workload`` run's ring frames. The lane's and the mask partition's
were then run again on ``8a61871`` (``-j 3`` and ``-j 1``) and gave the same
figures and survivors as in the table. The top's was not run again on
``8a61871``. Gate simulation was not run.

On the release
--------------

Release 1.3's clean run (commit ``a8c8d8b``, ``runs/release_1_3.rst``) ran
the final bench in every level's whole sign-off run. Coverage, mutants and
gate simulation passed at every level with the figures and survivors of
the table above (lane 3, 100 and 106, top 16, 99 and 104). After that run,
on a quiet machine (load average 0.45), ``signoff run
signoff/pme_lane.toml --only lock,design,bench`` reported::

   note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow

with ``rtl_simulation_s`` 46.4 s, against 61 s before the change. The
estimate of 32 s above did not hold: the runs are still over the 40 s
that the sign-off notes.
