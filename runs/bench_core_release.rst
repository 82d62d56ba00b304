Core release check
==================

The top's mutant check had left one mutant alive over all logic, with every
control mutant caught::

   note: survivor 31 (all): rtl/common/pme_reset_sync.sv:12: u_core_reset_sync.stage1 is never reset

With ``stage1`` never reset, it still holds 1 from before the reset, so the
synchronized core reset is released on the first ``clk`` edge after ``rst_n``
rises instead of the second. Nothing in the bench depended on that cycle,
and the RTL was not changed.

What the ports show
-------------------

The interface specification fixes no cycle on which a port changes after
``rst_n`` rises. ``in_ready`` stays low until an ``ENABLE`` write, and every
status bit reaches you through the register ring, whose sampling cycle is
not given. It does fix two intervals that a ``STATUS`` read can see, and the
``core_reset`` run now measures both against the same read:

- ``CLEAR_DONE`` sets 258 cycles after the first ``clk`` edge that follows
  the rise of ``rst_n``: two cycles held by the synchronizer ("Clocks and
  resets") and 256 cycles of flow-table clearing ("Reset behaviour").
- ``BUFFER_EMPTY`` clears in the first or second cycle after ingress takes a
  beat ("Control and load mode").

One search finds the shortest lead of the release over the read at which
the read sees ``CLEAR_DONE`` (nine core resets). The other finds the latest
take after the read's start at which it still sees ``BUFFER_EMPTY`` clear
(eight one-beat packets). The read's own latency cancels in their sum, which
must be 256 or 257 (*Testbench*, "Core release"). The check adds 9 us of
simulated time to ``core_reset`` (158 to 167 us), and the twelve runs now
take 1,840 us.

Mutant applied by hand
----------------------

The reset of ``stage1`` was removed in a copy of
``rtl/common/pme_reset_sync.sv`` outside the repository, which changes all
four synchronizers of the top. The bench built with that copy was run on
all twelve runs. Only ``core_reset`` failed, with the new check's message::

   release check: CLEAR_DONE reads set with the first clk edge after rst_n rising 229 cycles before the read, clear at 228
   release check: BUFFER_EMPTY reads clear for a beat taken 26 cycles after the read started, set at 27
   release check: 229 + 26 = 255 cycles, 256 or 257 expected; ...
   ERROR [165273.500 ns] core_reset: core reset released early: STATUS reads see CLEAR_DONE from 229 cycles after rst_n rises and BUFFER_EMPTY clear up to a take 26 cycles after the read starts, 255 cycles in all, below the 256 of two held cycles, 256 clearing cycles and BUFFER_EMPTY by the second cycle
   BENCH FAIL

The unmutated design gives 230 + 26 = 256 and passes. The searches' own
brackets were seen to fail on copies of the bench, kept out of the
repository, with the first release at 240 cycles
(``CLEAR_DONE read set with rst_n released only 240 cycles before the
read``) and the last beat offered 10 cycles after the read's edge
(``BUFFER_EMPTY read clear with a beat taken 11 cycles after the read
started``). The check that the two closest beat probes were taken one
cycle apart was not seen to fail.

Runs
----

``signoff run signoff/flathead_pme.toml -j 4 --only
lock,design,bench,coverage,mutants --out build/top-mut`` (10 minutes)::

   PASS  bench        16 of 16 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 90 s
   PASS  mutants      2 of 2 items passed, 576 s

Its ``mutants.csv`` gives mutant 31 as caught by ``test=core_reset,gap=1``,
whose log ends with the same error as the hand-applied copy.

.. list-table::
   :header-rows: 1

   * - Top figure
     - Release run (:doc:`release_signoff`)
     - With the release check
   * - Mutants caught, all logic
     - 29 of 30
     - 30 of 30 (2 others proved equivalent)
   * - Mutants caught, control logic
     - 20 of 20
     - 20 of 20 (1 other proved equivalent)
   * - Coverage of lines, branches
     - 99.4%, 98.4%
     - 99.4% (1,608 of 1,617), 98.4% (562 of 571)

The bench check's ``rtl_simulation_s`` in each run, with the load of the
machine changing between them:

.. list-table::
   :header-rows: 1

   * - Run
     - Output folder
     - Result
     - ``rtl_simulation_s``
   * - top, before the check
     - ``build/top-bench-base``
     - 16 of 16
     - 21.7 s
   * - top
     - ``build/top-bench``
     - 16 of 16
     - 21.5 s (32.0 s in a first run at a load of 11)
   * - top, in the mutant run
     - ``build/top-mut``
     - 16 of 16
     - 27.3 s
   * - lane
     - ``build/lane-bench``
     - 15 of 15
     - 22.2 s
   * - mask partition
     - ``build/mask-bench``
     - 15 of 15
     - 22.7 s

The ``core_reset`` run itself took 1.61 s against 1.48 s before. ``make
model-test function eco-model-test eco-function`` passed, confined to four
cores with ``taskset -c 0-3`` because these targets call the sign-off
command without a core count. The model tests passed 30 of 30 and on the
patched copy 32 of 32. ``eco-sources`` applied the three ECO patches
without offset or fuzz, so their context was not regenerated, and the ECO
lane's bench passed 15 of 15 with the same sum of 256 in its ``core_reset``
run.

Not run
-------

The netlist runs of the top's bench were made once on the release run's
routed top, with ``signoff run signoff/flathead_pme.toml -j 4 --only
lock,design,bench,gatesim``: 24 of 24 passed, in 262 s. The lane's and the
mask partition's netlist runs, the mutant checks of the lane, the mask
partition and the ECO lane, and whole sign-off runs were not repeated. The check leaves the specification's freedom in ``BUFFER_EMPTY``
open: a core that held its reset for one cycle and cleared ``BUFFER_EMPTY``
in the first cycle after a take would also give 256.
