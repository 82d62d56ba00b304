Dense phases on release 1.2's RTL
=================================

Release 1.2's mask partition updates the bitmap at two port slots for every
span, so it cannot take more than 0.5 spans per cycle. The adjacent run's
card-dense and densest phases (``4002 4002 ...`` and `` 2444``, period 5)
were added with release 1.3's combine units and had never run on release
1.2's RTL. This run measures them there, beside release 1.3's RTL, with
release 1.3's testbench and vectors in both.

What was run
------------

``tests/dense/run_on_1_2.sh`` builds two scratch trees from ``git archive
HEAD`` (commit ``471bf5a``) in ``build/dense_1_2`` and runs

.. code-block:: sh

   signoff run signoff/flathead_pme.toml --only lock,design,bench -j 2 --out build/dense_1_2/NAME

in each, so the adjacent run is built and started exactly as the sign-off's
bench starts it (``+test=adjacent +gap=2 +backpressure=50 +period_ns=1``).
The script prints the four dense figures of each tree and fails when one is
missing.

In the release 1.2 tree (``tree_1_2``), ``rtl/mask/*.sv`` are replaced by
their versions at commit ``5eea4f0``, ``pme_mask_combine.sv`` is deleted and
its line is taken out of the three ``designs/*.json`` file lists. The lane
RTL is release 1.3's, which has the same twelve-digit rule as 1.2. Nothing
of the scratch trees is committed. The testbench stops nothing at a failing
phase (each failure is counted and the run goes on), so the 3.6 limit was
left as it is and every phase printed its figures.

Results
-------

Payload bytes and spans per cycle over packets 16 to 31 of each dense
phase, and the workload and random-flow runs of the same bench:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 mask RTL
     - Release 1.3 mask RTL
   * - ``span_dense_bytes_per_cycle``
     - 3.974
     - 3.974
   * - ``card_dense_bytes_per_cycle``
     - 2.346
     - 3.963
   * - ``card_dense_spans_per_cycle``
     - 0.469
     - 0.793
   * - ``densest_bytes_per_cycle``
     - 2.176
     - 3.960
   * - ``densest_spans_per_cycle``
     - 0.437
     - 0.795
   * - ``payload_bytes_per_cycle`` (workload)
     - 3.970
     - 3.970
   * - ``random_flow_bytes_per_cycle``
     - 2.005
     - 2.005

Lines of the release 1.2 tree's adjacent run
(``build/dense_1_2/mask_1_2/bench/run.test=adjacent,gap=2,backpressure=50.log``)::

   FIGURE card_dense_bytes_per_cycle 2.346
   FIGURE card_dense_spans_per_cycle 0.469
   ERROR [159081.500 ns] adjacent: 2.346 payload bytes per cycle on card-dense packets, below the target of 3.6
   FIGURE densest_bytes_per_cycle 2.176
   FIGURE densest_spans_per_cycle 0.437
   ERROR [204209.500 ns] adjacent: 2.176 payload bytes per cycle on densest packets, below the target of 3.6
   BENCH FAIL

The sign-off command gave ``SIGNOFF FAIL ... failed: bench`` on that tree,
and the adjacent run was its only failing run. Release 1.3's tree gave
``SIGNOFF PARTIAL`` with every run at ``BENCH PASS``, and its figures match
the sign-off record (3.963 and 3.960).

Both payloads hold about 0.2 spans per payload byte, so release 1.2's rate
on them is the bitmap port's span rate divided by that density. The densest
payload comes out at 2.176 bytes per cycle, below the card-dense 2.346 and
below the 2.294 that the card-dense check measured over three rounds
(:doc:`span_profile_1_2`). The span-dense, workload and random-flow figures
do not depend on the mask partition's version.

What was not run
----------------

The lock check reads ``not applicable`` in both scratch trees, because they
do not stand beside the lock folder, so lock was not checked in this run.
Only the bench ran. No netlist, gate-level run, coverage or mutant run was
made on release 1.2's mask RTL, and the densest figure was taken over one
round (packets 16 to 31) only, as the bench measures it.
