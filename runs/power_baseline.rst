Power of release 1.0 at line rate
=================================

The limits of every level now measure power over the workload run's payload
window (``payload_bytes_per_cycle_from_ns`` to
``payload_bytes_per_cycle_to_ns``, 128,944 to 141,040 ns, all four lanes
busy at 3.968 bytes a cycle), and no longer over the whole run, most of
which is the table load over the ring. Release 1.0's power was measured
again in that window, on 1.0's own layouts and bench, as the baseline for
release 1.1.

The runs used a clone of commit ``2a80943`` with the new limits files in
``signoff/`` and a build folder that links to release 1.0's build, each with
``signoff run CONFIG --only power,lvs -j 4 --out build/signoff-LEVEL``,
partitions first. The top counts each partition at its own run's figure,
and it takes a partition's run only if that run read the partition's GDS,
so the partitions' runs include the LVS check (a run with ``--only power``
alone was passed over, and the top then counted both partitions at 0 mW).

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - Clock
     - Sequential
     - Combinational
     - Macros
   * - ``pme_lane``
     - 37.08
     - 2.92
     - 9.41
     - 1.41
     - 23.33
   * - ``pme_mask``
     - 55.18
     - 2.91
     - 7.52
     - 0.99
     - 43.75
   * - ``flathead_pme``
     - 244.37
     - 2.88
     - 5.92
     - 1.53
     - 234.04

The macro column holds the memories and, at the top, the partitions: four
lanes at 37.08 mW and the mask partition at 55.18 mW make 203.50 mW of the
top's 234.04. Each memory adds the locked figure of the limits (3 mW in a
lane, 2 mW in the mask partition, 1 mW at the top) to what the kit's view
gives, about 2.8 mW at 1 GHz, of which about 2.7 mW is the clock pin's
energy in every cycle, enabled or not.

Largest consumers by module, from each run's ``power/instances.tsv``
(``scripts/power_breakdown.py``, kit views only, without the locked figure
per memory):

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - mW
   * - ``pme_lane``
     - ``u_loop`` (the four memories, 11.3, and the loop's registers)
     - 12.35
   * - ``pme_lane``
     - ``u_track`` (match tracking, 3,518 registers)
     - 5.52
   * - ``pme_lane``
     - cells at the lane's top level (port registers and the clock tree)
     - 4.82
   * - ``pme_mask``
     - ``u_buffer`` (eight banks, 2.84 to 2.88 each)
     - 23.25
   * - ``pme_mask``
     - ``u_bitmap`` (its memory 2.88)
     - 4.78
   * - ``pme_mask``
     - ``u_tag_table``, ``u_ingress``
     - 2.08, 1.66
   * - ``flathead_pme``
     - ``u_flow_table`` (eight memories, 2.82 each)
     - 22.57
   * - ``flathead_pme``
     - ``u_dispatch`` (window, save queues, flow state), ``u_egress``
       (egress store)
     - 1.77, 1.42

The top's goal for release 1.1 is therefore at most 195.4 mW, 20% below
244.37 mW, as a ``[[goal]]`` on ``power_mw`` in
``signoff/flathead_pme.toml``.

Not measured: the ECO lane of release 1.0. Its bench runs carry the patched
vectors' folder in their names (``test=workload,cases=...``), which the
locked ``[power]`` workload name does not match, so its power check could
not run.
