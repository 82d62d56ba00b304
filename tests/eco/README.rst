ECO touch count
===============

An ECO in the scan lane may touch at most 3% of the lane's instances. The
sign-off command compares the ECO's layout with the lane's routed one, but it
counts only added, removed, resized and moved cells, and a cell whose pins
were moved to other nets is none of these. This check counts those too.

How it works
------------

``touched_check.py`` reads two netlists that the router wrote: the lane's
routed netlist before the ECO and the ECO's. It counts an instance as touched when
it is new, when it is gone, when its cell changed, or when any pin of it is
on another net than before. The share is taken of the frozen netlist's
logic instances. These are the standard cells with signal pins and the
four memories. Spare cells and their tie cells count, because they are
instances of the lane even while unused. Fill, decap and tap cells hold no
logic and are left out on both sides, so refilling the rows around a new
cell does not count. Counting against all 61,541 instances of the routed
database, fill included, would allow about 2.6 times as many.

The check fails above the limit, and also when a netlist is missing, holds
a statement that it cannot read, or has no logic instance.

Running
-------

From the project root, after ``make lane-eco``:

.. code-block:: sh

   make lane-eco-count        # the ECO against the lane before it
   make eco-count-test        # the hand-written netlists in tests/cases

``eco-count-test`` passes when the small edit passes and the large edit
fails. It needs no layout and runs in CI. ``lane-eco-count`` needs an edit
in ``eco/edits`` or named in ``ECO_EDIT``, and stops at once without one.
``make eco-trial`` runs it on the trial change (below).

Results
-------

On release 1.0's leading-digits edit (recorded in *Scan lane ECO in the
routed database*)::

   eco touched: counting logic instances: 23913 frozen, 24013 after the ECO (fill, decap and tap cells left out, spare and tie cells counted)
   eco touched: 101 added: \u_track.open_is_digit$_DFF_P_, eco_not_end_step_driver, ...
   eco touched: 1 removed: spare_41_11
   eco touched: 0 resized
   eco touched: 211 reconnected: \u_track.slot_ring[1][135]$_DFF_P_, ...
   eco touched: 313 of 23913 instances touched, 1.309%, limit 3%
   eco touched: PASS

On the trial change's edit of release 1.3's routed lane (*ECO stage on
release 1.3*)::

   eco touched: counting logic instances: 24935 frozen, 24935 after the ECO (fill, decap and tap cells left out, spare and tie cells counted)
   eco touched: 84 of 24935 instances touched, 0.337%, limit 3%
   eco touched: PASS

The spare flop that becomes ``open_is_digit`` takes the register's name, so
it counts once as added and once as removed. The stand-in edit that came
before, two spare inverters and a new buffer in front of one gate input,
touched 6 instances (0.025%).

Seen failing
------------

The large edit of ``tests/cases`` touches 4 of 45 instances::

   eco touched: 1 added: eco_buffer
   eco touched: 3 reconnected: _13_, spare_0_0, spare_0_1
   eco touched: 4 of 45 instances touched, 8.889%, limit 3%
   eco touched: FAIL

A truncated netlist and one with a stray character each ended with
``FAIL, ... is not read`` and exit 1.

Trial change
============

``trial_eleven_digit.patch`` lets every card point fall at 11 digits, one
line of ``rtl/lane/pme_lane_slot.sv``. It exercises the ECO stage when no
change is listed in ``eco/``, and ``make signoff`` never applies it
(*ECO stage*, "Trial change").

``make eco-trial-sources`` runs ``eco-sources`` with the patch into
``build/eco_trial`` and passes only when the copy's RTL differs from
``rtl/`` in ``lane/pme_lane_slot.sv`` and nowhere else. It needs no layout,
takes about 4 s and runs in CI, so a change of the slot's RTL that breaks
the patch is seen at once. ``make eco-trial`` then builds the whole trial
on the routed lane.

Seen failing
------------

With release 1.2's rule patch (``eco/01_twelve_digit_rule.patch`` of commit
``6029cc4``) as ``ECO_TRIAL_PATCH``, which release 1.3's sources already
hold, every hunk was refused and the target stopped::

   eco-sources: /work/hfold/build/old_rule.patch does not apply

With the trial patch and one more hunk that changes the title line of
``rtl/lane/pme_lane.sv``::

   eco-trial-sources: the patched copy differs from rtl/ in 2 files: lane/pme_lane.sv
   lane/pme_lane_slot.sv
   eco-trial-sources: FAIL, the trial patch must change rtl/lane/pme_lane_slot.sv alone

Both runs exited 2 (``ECO_TRIAL_DIR`` set to a folder of its own).

``make eco-model-test`` requires a copy made with no patch to hold the
project's RTL and model. Run on the copy of that two-file patch with the
copy step held back (``make -o eco-sources eco-model-test
ECO_DIR=build/eco_trial_bad ECO_PATCHES=``), it listed both files and
ended with ``eco-model-test: FAIL, the copy differs from the project``
and exit 2.

Bench cases of a change
=======================

A bench case that a change adds must fail on the release's RTL and pass on
the patched RTL, or it does not test the change. The sign-off bench plays
the cases inside its existing runs, where a failure on the release's RTL
would show only that the run fails as a whole. ``case_check.py`` runs each
case alone instead.

How it works
------------

``make eco-case-check`` first runs ``eco-sources``, then hands
``case_check.py`` the cases of ``ECO_CASES`` in ``eco/sources.mk``, each as
``RUN:CASE``. For every case the script writes a file list and starts the
simulator twice with ``+test=RUN +case=CASE +cases=build/eco/src/tests/cases``:

- on the release's RTL (``designs/flathead_pme.json``), where the run must
  end with ``BENCH FAIL`` with egress mismatches as its only errors;
- on the patched RTL (``build/eco/designs/flathead_pme.json``), where the
  run must end with ``BENCH PASS``.

Both sides use the patched copy's testbench and memory models. A run
without a ``SUMMARY`` line, without ingress beats or with an error of
another kind is counted as neither. The check fails when a case's vectors
are missing, when no case is given, or when any run does not end as
required. Each run's log is kept in ``build/eco/cases/fail/CASE`` or
``build/eco/cases/pass/CASE``.

Results
-------

Release 1.3 lists no change, so ``ECO_CASES`` is empty and the check is
off the ``ci`` list. Release 1.2's seven 12-digit cases on release 1.1's
RTL and on the patched RTL, 14 runs in about 50 s with ``THREADS=4``::

   eco cases: twelve_alone (+test=separators) on rtl: BENCH FAIL, ingress beats 4, mismatched egress beats 2 of 4, errors 2; FAIL required, as required
   ...
   eco cases: twelve_ident (+test=separators) on build/eco/src/rtl: BENCH PASS, ingress beats 4, mismatched egress beats 0 of 4, errors 0; PASS required, as required
   eco cases: 14 of 14 runs as required, logs in build/eco/cases
   eco cases: PASS

Seen failing
------------

With the model's hunks of the change applied and its RTL hunk left out,
the patched RTL is release 1.1's, and all seven runs on it failed::

   eco cases: twelve_alone (+test=separators) on build/eco/src/rtl: BENCH FAIL, ingress beats 4, mismatched egress beats 2 of 4, errors 2; PASS required, NOT as required
   ...
   eco cases: 7 of 14 runs as required, logs in build/eco/cases
   eco cases: FAIL

With the rule's patch alone, and so without the cases, the check stopped
before any run with ``FAIL, missing in build/eco/src/tests/cases:
twelve_alone.p0.in.hex, ...`` and exit 1.
