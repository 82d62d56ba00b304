ECO stage
=========

A change that is asked for after sign-off can be made as an ECO in the scan
lane ``pme_lane``, with the outline, pins and macros unchanged. The RTL,
flow scripts and stages of the release stay as they are, so ``make
lane-final`` still rebuilds the signed-off lane, and the ECO starts from
its routed database. The change itself has two parts:

- patches in ``eco/`` on a copy of the RTL, model, tests and testbench, from
  which the changed function is built and verified;
- an edit of the lane's routed database with its spare cells, described in
  *ECO layout*, which may touch at most 3% of the lane's logic instances.

The ECO has its own sign-off configurations, with the release's locked
limits and a frozen table that holds the lane's routed layout.

Release 1.3 lists no patch and no edit: the twelve-digit rule that release
1.2 made as an ECO is in the RTL, the model and the vectors. ``make
signoff`` therefore builds and signs off the three levels alone, and ``make
handoff`` writes their views into ``build/handoff/1.3``. The stage stays
ready for the next change to 1.3's routed lane, and a trial change keeps
it exercised (see "Trial change" below).

Sources
-------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco/*.patch``
     - The change to the sources, applied in name order. Release 1.3
       lists none.
   * - ``eco/sources.mk``
     - The make targets ``eco-sources``, ``eco-model-test``,
       ``eco-function`` and ``eco-case-check``
   * - ``eco/designs.py``
     - Writes the sign-off design files that name the patched copy
   * - ``signoff/pme_lane_eco.toml``
     - Sign-off of the ECO lane, with the lane's locked limits and port
       budget
   * - ``signoff/flathead_pme_eco.toml``
     - Sign-off of the top with the ECO lane in all four places

``make eco-sources`` copies ``rtl/``, ``tb/``, ``model/``, ``designs/``,
``tests/cases`` and the model tests to ``build/eco/src``. It applies every
patch without fuzz and stops if a hunk does not apply. It then deletes the
copied vectors, regenerates all of them from the patched model, and writes
``build/eco/designs/`` from the copied design files. The copied bench's
default vector folder is set to the regenerated vectors, so every run of the
ECO keeps its plusargs and its name: the power check finds the workload run
by the name ``test=workload``. A patch is written against the project root
with ``a/`` and ``b/`` prefixes, as ``git diff`` writes it. The testbench in
``tb/`` is kept as the bench of the release's function, so a change that
needs a new bench case patches only the copy.

``ECO_DIR`` (``build/eco`` by default) and ``ECO_PATCHES`` (the patches in
``eco/``) can be set on the command line, so that a trial change builds in
its own folder from patches kept elsewhere.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-sources``
     - Copies, patches and regenerates the vectors, then writes the design
       files.
   * - ``make eco-model-test``
     - Runs the model tests on the patched copy. With no patch listed, it
       also requires the copy's RTL and model to equal the project's and its
       vectors to equal the committed ones byte for byte.
   * - ``make eco-function``
     - Runs the lane's bench on the patched RTL and vectors
       (``signoff/pme_lane_eco.toml``, checks ``lock``, ``design`` and
       ``bench``).
   * - ``make eco-case-check``
     - Runs each bench case of the change alone, once on the release's RTL
       and once on the patched RTL, both with the patched vectors and
       bench. Every case must fail on the first and pass on the second.

CI runs ``eco-model-test``, ``eco-function``, ``eco-count-test`` and
``eco-trial-sources``. With no patch listed, ``eco-function`` runs the
lane's bench on the same sources as ``make function``. It stays in CI
because it is the only run of the ECO's configuration and design files, and
it takes about 45 s.

``eco-case-check`` runs the cases of ``ECO_CASES`` one at a time, each as
``RUN:CASE`` (``+test=RUN +case=CASE``), and prints one line for each case
and RTL. A run on the release's RTL counts as failed only when it ends with
``BENCH FAIL`` and every error is an egress mismatch, so a missing file or
a broken build does not pass for a failure. The check fails when a case's
vectors are missing and when no case is listed. Release 1.3 lists none, so
the check is not in CI. A change that adds bench cases lists them in
``ECO_CASES`` and puts the check back on the ``ci`` list until the change
moves into the RTL. It takes about 50 s with ``THREADS=4`` for seven cases.

Running a change
----------------

1. Write the change to the RTL, the model and its tests as one or more
   patches, ``eco/NAME.patch``, and run ``make eco-model-test`` and ``make
   eco-function`` until both pass. List the bench cases that the change
   adds in ``ECO_CASES`` of ``eco/sources.mk`` and run ``make
   eco-case-check``.
2. Write the database edit as ``eco/edits/NAME.tcl`` (*ECO layout*, "Writing
   the edit"), and build it with ``make lane-eco``. Where the change adds a
   card point at one more count, ``make eco-edit ECO_FIND_COUNT=N`` writes
   the edit for you.
3. In the metal-only mode, which is the default, the frozen table of
   ``signoff/pme_lane_eco.toml`` holds the base layers and lists no
   exception. A full ECO (``ECO_METAL_ONLY=0``) holds placement instead, and
   a spare flop that its edit renames needs an exception under its old and
   new names, with its reason.
4. Run ``make eco-signoff``, which checks the committed edit against the
   netlists and the metal-only refusals, then runs the touch count,
   equivalence, the scan check, both sign-off runs and flat timing with the
   ECO lane. An edit that was not written by the edit finder takes
   ``eco-edit-check`` off its list.
5. Add ``eco-signoff`` to ``make signoff`` and the ECO lane's and the top's
   views to ``make handoff``, as release 1.2 had them, and record the runs
   in ``runs/`` with the figures before and after the ECO.

Trial change
------------

``tests/eco/trial_eleven_digit.patch`` changes one line of the slot's RTL
so that a card's point can fall at 11 digits (the count before the step
is 10). The change is of the same kind as release 1.2's and can be made in
every match slot from spare gates. The patch stays out of ``eco/``, so
``make signoff`` never picks it up, and it changes the RTL alone, since the
trial is never released. Two targets use it:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Needs
   * - ``make eco-trial-sources``
     - Runs ``eco-sources`` with the trial patch into ``build/eco_trial``
       and requires the copy's RTL to differ from ``rtl/`` in
       ``rtl/lane/pme_lane_slot.sv`` alone. It fails when the patch no
       longer applies to the release's RTL.
     - nothing; runs in CI
   * - ``make eco-trial``
     - Synthesizes the patched RTL, writes the edit with the edit finder,
       applies it metal-only to the routed lane (variant ``trial``), prints
       the ECO lane's worst slacks, counts the touched instances, prints
       the edit's tables and proves the ECO netlist equivalent to the
       patched RTL. It then applies the same edit followed by
       ``tests/cases/eco_inverted_edit.tcl``, which inverts one gate input
       in front of ``open_is_digit``, as the variant ``trial_wrong``, and
       requires the check to prove that netlist different from the
       patched RTL. An inconclusive answer fails the target.
     - ``make lane-final``, which the target runs first

The wrong edit is not a near miss of the right one. With only one count
literal of one slot inverted, the check ended without an answer (exit 2),
so a near miss must be caught by the bench on the patched vectors, which
``make eco-function`` runs for a real change. The trial prints the ECO
lane's timing but does not judge it.

Run the trial with the threads of your machine, for example ``make eco-trial
THREADS=4 ECO_THREADS=4``. Its edits, reports and logs are in
``build/eco_trial``, and its layouts in ``build/pme_lane_trial`` and
``build/pme_lane_trial_wrong``. The run on release 1.3's routed lane is in
*ECO stage on release 1.3*.

With no change listed
---------------------

With no patch and no edit listed, ``eco-sources`` leaves the copy as the
project's own sources, and ``eco-model-test`` proves that the copy holds
the project's RTL and model and regenerates the committed vectors exactly.
Every target that builds or checks the ECO lane (``lane-eco`` and all that
follow from it, ``eco-signoff`` included) stops before any layout work
with::

   eco: no edit is listed in eco/edits, so there is no ECO to build

The edit script stops in the same way (``FLW-0959``) when it is run
directly with an empty ``ECO_EDIT``. An ECO without an edit would only
rebuild the signed-off lane under another name and sign it off again.

Earlier releases
----------------

Release 1.2 (commit ``6029cc4``) masked cards of 12 digits as well, with
two patches in ``eco/`` (the slot's point from a count of 12, the model's
card lengths 12 to 19 and seven bench cases) and the metal-only edit
``eco/edits/twelve_digit.tcl`` of release 1.1's routed lane, which took 65
spare gates and moved one input pin in each of the 11 match slots. Its runs
are in *Release 1.2: twelve-digit cards as a metal-only ECO*. Release 1.3
takes the rule into the RTL, so the patches and the edit are no longer in
the tree. To rebuild release 1.2, clone the repository at ``6029cc4`` and
run ``make signoff`` and then ``make handoff`` from an empty build folder:
that builds release 1.1's levels, applies the edit, signs off the ECO lane
and the top with it, and writes the views of both releases into
``build/handoff/1.1`` and ``build/handoff/1.2``.

Release 1.0 (commit ``2a80943``) applied the leading-digits change, which
keeps a card's first six digits in clear (*Flathead-PME interface*,
"Masking rules"), as an ECO. Three patches changed the copy of the lane's
RTL, the model and the bench, and an edit of the routed database took a
spare scan flop for the new register and gated each slot's first-address
select and packet-end flags. The edit touched 313 of the lane's 23,913
logic instances (1.31%). Release 1.1 took the change into the RTL. The
runs are recorded in *Scan lane ECO at RTL*, *Scan lane ECO in the routed
database* and *Sign-off before and after the ECO*.
