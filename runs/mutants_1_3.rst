Top mutant survivors of release 1.3
===================================

Release 1.3's span combine units change the mask partition's logic, so the
top's mutant check draws a new set. The command
``signoff run signoff/flathead_pme.toml --only lock,design,bench,coverage,mutants``
on RTL identical to commit ``ff822b1``'s caught 26 of 30 mutants over all
logic and 16 of 20 in control logic, which meets the bars. Its survivors
were 0, 14, 16, 26, 95, 98, 99 and 104. That run is not repeated here. The
sign-off's bench may not reach inside the design, so each survivor was
written as a patch and given to the own check ``make monitor-check``, whose
monitors are bound to the lanes' ports and to every clock gate.

Survivors
---------

Six of the eight change only a clock gate's enable. Three of those are
sites that release 1.2 already answered under other numbers, with the same
line and the same change, and their patches still apply to release 1.3's
RTL. The other two survivors are equivalent.

.. list-table::
   :header-rows: 1
   :widths: 8 36 16 40

   * - Mutant
     - Change
     - Patch
     - Outcome
   * - 0
     - ``rtl/top/pme_top_dispatch.sv:361``, ``|save_head_valid`` stuck at 1
       in ``writeback_enable``
     - ``top13_0``
     - caught: ``u_dispatch.u_writeback_gate`` passes an edge in an idle
       window
   * - 14
     - ``rtl/top/pme_top_egress.sv:69``, ``!rst_n`` inverted in entry 3's
       ``entry_enable``
     - ``top13_14``
     - caught: ``u_egress.gen_entry[3].u_clock_gate`` holds back an edge of
       a settled core reset
   * - 16
     - ``u_lane0.u_track.g_stage[2].g_slot[1].u_clock_gate`` enable stuck at 1
     - ``top_16``
     - caught, as release 1.2's top 16: an edge in an idle window
   * - 26
     - ``rtl/mask/pme_mask_descriptor.sv:75``, reset value of
       ``desc_start[5]`` inverted
     - ``equivalent/top13_26``
     - equivalent, see below
   * - 95
     - ``rtl/top/pme_top_dispatch.sv:361``, ``!rst_n`` inverted in
       ``writeback_enable``
     - ``top13_95``
     - caught: ``u_dispatch.u_writeback_gate`` holds back an edge of a
       settled core reset
   * - 98
     - ``rtl/top/pme_top_cross_ring.sv:59``, ``!acknowledge_seen`` stuck at
       1 in the release of ``cross_ring_held``
     - ``equivalent/top13_98``
     - equivalent in simulation, see below
   * - 99
     - ``rtl/top/pme_top_regs.sv:174``, ``!rst_n`` stuck at 1 in
       ``count_enable[2]`` (``BEAT_DROP``)
     - ``top_98``
     - caught, as release 1.2's top 98: an edge in an idle window
   * - 104
     - ``rtl/top/pme_top_band.sv:119``, ``!rst_n`` stuck at 0 in
       ``u_band0.held_enable``
     - ``top_102``
     - caught, as release 1.2's top 102: an edge held back in a settled reset

Mutant 99's description names the net ``u_dispatch.gen_save[0].u_save_queue.rst_n``.
That is the top's core reset, which reaches the save queues and the
register file on one net, and the change is at line 174, the ``BEAT_DROP``
counter's enable. The gate rules that catch the six are those of *Clock
gating*, "Top registers" and "Resets and test": every top enable is its
group's load condition, which an idle block never meets, and holds the
core reset so that the gate stays open while the reset lasts. No monitor
or rule was added.

Mutant 26
---------

Synthesis keeps only bits 10:3 of ``desc_start`` in the reset multiplexer,
since bits 2:0 are 0 in both branches, so bit 2 of that multiplexer is
``desc_start[5]`` and the register resets to ``11'h020``. The descriptor
gate passes the edge of every lookup result (``result_valid``), and that
edge loads ``desc_start`` with the packet's start and sets ``desc_valid``.
The top copies ``desc_start`` into ``arrival_start`` in every cycle, and its
window stores ``arrival_start`` only in a slot that ``arrival_valid``, the
registered ``desc_valid``, selects. The reset value therefore reaches
nothing before the first descriptor replaces it. *Integration notes*,
"Mask partition ``pme_mask``", defines the start only as a field of the
descriptor and gives it no reset value, so no check at the partition's
ports can ask for one either.

Mutant 98
---------

The ring half of the crossing stays held after its reset until it has seen
the core half reset and idle (*Flathead-PME specification*, "Ring node and
crossing"). Its release reads ``cross_core_waiting`` and
``cross_acknowledge`` through two synchronizers on ``ring_clk``. The core
half sets ``cross_core_waiting`` and clears ``cross_acknowledge`` at the
same ``clk`` edge of its reset, and it can raise the acknowledge again only
in its ``RUN`` state, which it enters as it drops ``cross_core_waiting``.
The two synchronizers sample both signals at the same ``ring_clk`` edges,
so in simulation the ring half never sees the core half waiting with its
acknowledge up, and the ``!acknowledge_seen`` term never decides a release.
In silicon the two synchronizers can resolve a change on different edges,
and then the term keeps the ring half held one ``ring_clk`` cycle longer,
so the design keeps it. Catching the mutant needs a simulation that
injects synchronizer delay, which the project does not have.

The probe ``tests/monitors/mutants/equivalent/pme_crossing_probe.sv``,
bound to the ring half with the monitor check's file list and the
unmutated RTL of commit ``045a910``, counted these ring edges:

.. list-table::
   :header-rows: 1

   * - Bench run
     - Held edges out of reset
     - Releases
     - Waiting and acknowledge seen together
   * - ``+test=core_reset +gap=1``
     - 19
     - 19
     - 0
   * - ``+test=ring_reset +backpressure=25 +ring_gap=1``
     - 2
     - 2
     - 0
   * - ``+test=short_reset``
     - 2
     - 2
     - 0

Every run printed ``BENCH PASS``. The probe was seen to count such edges on
a bad input: with the core half's acknowledge kept through its reset, the
``core_reset`` run failed its bench and the probe printed::

   PROBE crossing flathead_pme_tb.dut.u_ring_node.u_cross_ring.u_crossing_probe: 9866 held edges out of reset, 0 releases, 9866 edges with waiting and the acknowledge seen together

Runs
----

On commit ``045a910`` with ``THREADS=4``, ``make monitor-check`` passed in
14 s (``workload`` 5.9 s and ``core_reset`` 7.7 s, no monitor fault), and
``make monitor-mutant-test`` caught 8 of 8 patches in 65 s with the
unmutated RTL passing:

.. code-block:: text

   monitor mutants: top13_0: caught, MONITOR FAIL gate u_dispatch.u_writeback_gate: passed the clk edge of cycle 342 while the block was idle
   monitor mutants: top13_14: caught, MONITOR FAIL gate u_egress.gen_entry[3].u_clock_gate: held back the clk edge of cycle 8 in a settled core reset
   monitor mutants: top13_95: caught, MONITOR FAIL gate u_dispatch.u_writeback_gate: held back the clk edge of cycle 8 in a settled core reset
   monitor mutants: 8 of 8 mutants caught, unmutated RTL passes
   monitor mutants: PASS

All twelve runs of the sign-off's bench, each given to
``tests/monitors/monitor_check.py`` as a ``--run``, passed with no monitor
fault on the same commit. The check reported FAIL only because lanes 1 to 3
fetch nothing in ``buffer_empty``, whose one-beat packets all go to lane 0.

The mutant test run on ``tests/monitors/mutants/equivalent`` reported both
patches missed (``monitor check passed``) and exited with status 1, which
also shows that the test fails on a patch that the monitors miss.

What was not checked
--------------------

The sign-off's mutant run was not repeated, and no patch was run through
the sign-off's mutant check itself. The monitors run on RTL only. Mutant 26
and mutant 98 were judged from the RTL and the probe, and no formal
sequential equivalence check was run on either.
