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

Sources
-------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco/*.patch``
     - The change to the sources, applied in name order. Release 1.2 lists
       ``01_twelve_digit_rule.patch`` (the slot's accepting count and the
       model's card lengths) and ``02_twelve_digit_cases.patch`` (the bench
       cases and model tests).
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
by the name ``test=workload``. A patch is written against the project root with ``a/``
and ``b/`` prefixes, as ``git diff`` writes it. The testbench in ``tb/`` is
kept as the bench of the release's function, so a change that needs a new
bench case patches only the copy.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-sources``
     - Copies, patches and regenerates the vectors, then writes the design
       files.
   * - ``make eco-model-test``
     - Runs the model tests on the patched copy. With no patch listed, it
       also requires the copy's vectors to equal the committed ones byte for
       byte.
   * - ``make eco-function``
     - Runs the lane's bench on the patched RTL and vectors
       (``signoff/pme_lane_eco.toml``, checks ``lock``, ``design`` and
       ``bench``).
   * - ``make eco-case-check``
     - Runs each bench case of the change alone, once on the release's RTL
       and once on the patched RTL, both with the patched vectors and
       bench. Every case must fail on the first and pass on the second.

CI runs ``eco-model-test``, ``eco-function``, ``eco-case-check`` and
``eco-count-test`` (*ECO layout*, "Checks and sign-off"). With no patch
listed, ``eco-function`` runs the lane's bench on the same sources as ``make
function``. It stays in CI because it is the only run of the ECO's
configuration and design files, and it takes about 45 s.

``eco-case-check`` runs the cases of ``ECO_CASES`` one at a time, each as
``RUN:CASE`` (``+test=RUN +case=CASE``), and prints one line for each case
and RTL. A run on the release's RTL counts as failed only when it ends with
``BENCH FAIL`` and every error is an egress mismatch, so a missing file or
a broken build does not pass for a failure. The check fails when a case's
vectors are missing and when no case is listed, so it is taken off the
``ci`` list when the change moves into the RTL. It takes about 50 s with
``THREADS=4``.

Running a change
----------------

1. Write the change to the RTL, the model and its tests as one or more
   patches, ``eco/NAME.patch``, and run ``make eco-model-test`` and ``make
   eco-function`` until both pass. List the bench cases that the change
   adds in ``ECO_CASES`` of ``eco/sources.mk`` and run ``make
   eco-case-check``.
2. Write the database edit as ``eco/edits/NAME.tcl`` (*ECO layout*, "Writing
   the edit"), and build it with ``make lane-eco``.
3. In the metal-only mode, which is the default, the frozen table of
   ``signoff/pme_lane_eco.toml`` holds the base layers and lists no
   exception. A full ECO (``ECO_METAL_ONLY=0``) holds placement instead, and
   a spare flop that its edit renames needs an exception under its old and
   new names, with its reason.
4. Run ``make eco-signoff``, which checks the committed edit against the
   netlists and the metal-only refusals, then runs the touch count,
   equivalence, the scan check, both sign-off runs and flat timing with the
   ECO lane.
5. Record the runs in ``runs/``, with the figures before and after the ECO.

``make signoff`` builds and signs off the levels, applies the edit and signs
off the ECO lane and the top with it. ``make handoff`` then writes both
releases' views, release 1.1's in ``build/handoff/1.1`` and the ECO's in
``build/handoff/1.2``.

Release 1.2
-----------

Release 1.2 masks cards of 12 digits as well (*Flathead-PME interface*,
"Masking rules"). Release 1.1's RTL, vectors and bench stay in ``rtl/``,
``tests/cases`` and ``tb/``, and the lane's base layers are release 1.1's.
The two patches change the copy: the slot sets its point from a count of
12, every card pattern of the model has lengths 12 to 19, and seven cases
are added to the separators and split runs. Their vectors are regenerated
with the rest, so 10 existing vector sets also change where random text now
holds a valid 12-digit reading. The pattern tables carry no card length, so
the table images are the same for both releases.

The edit of the routed lane is ``eco/edits/twelve_digit.tcl``, made in the
metal-only mode that *ECO layout* describes. It takes 65 spare gates and
moves one input pin in each of the 11 match slots, and the sign-off's frozen
check holds the lane's base layers.

With no change listed
---------------------

Release 1.1 listed no patch and no edit. ``eco-sources`` then leaves the
copy as the project's own sources, and ``eco-model-test`` proves that the
copy regenerates the committed vectors exactly. Every target that builds or
checks the ECO lane (``lane-eco`` and all that follow from it,
``eco-signoff`` included) stops before any layout work with::

   eco: no edit is listed in eco/edits, so there is no ECO to build

The edit script stops in the same way (``FLW-0959``) when it is run
directly with an empty ``ECO_EDIT``. An ECO without an edit would only
rebuild the signed-off lane under another name and sign it off again.

Release 1.0
-----------

Release 1.0 (commit ``2a80943``) applied the leading-digits change, which
keeps a card's first six digits in clear (*Flathead-PME interface*,
"Masking rules"), as an ECO. Three patches changed the copy of the lane's
RTL, the model and the bench, and an edit of the routed database took a
spare scan flop for the new register and gated each slot's first-address
select and packet-end flags. The edit touched 313 of the lane's 23,913
logic instances (1.31%), and the ECO lane and the top with it passed
sign-off with ``--release``. Release 1.1 takes the change into the RTL, so
the patches and the edit are no longer in ``eco/``. The runs are recorded
in *Scan lane ECO at RTL*, *Scan lane ECO in the routed database* and
*Sign-off before and after the ECO*.
