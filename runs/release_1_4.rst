Release 1.4: identifier ends, short resets and shift-mode views
===============================================================

Release 1.4 mends three faults of release 1.3's RTL and times the shift
mode through the partitions' views. The outline, the pin places, the macro
places and the ports of every level are those of release 1.3, so the block
drops into the same integration. All three levels were laid out again.

What changed
------------

- Identifier slots. A lane's identifier slot ended only when no
  identifier at all was live, so one whose own digit grouping had broken
  stayed open while a later identifier was, and at a packet end it was
  masked from its first digit and made the next packet start in guard. A
  slot now holds whether a separator followed its third digit, and closes
  at the byte that breaks its form (*Match tracking*, "Identifier form").
  The reference model holds the same rule, and ``split`` and
  ``core_reset``'s vectors were generated again from it.
- Short core resets. The top's core reset synchronizer has three stages,
  where it had two, so that the top is still in reset at the first edge at
  which the partitions' internal logic is. A ``rst_n`` pulse between two
  ``clk`` edges now resets every level on shared edges.
- Ports at reset assertion. ``in_ready``, ``out_valid`` and
  ``ring_out_valid`` are their registers gated with the asynchronously
  asserted synchronized reset of their domain, so none of them is high at
  an edge at which that reset is low.
- Shift-mode views. The partitions' Liberty views were written from the
  functional constraints alone, which hold ``scan_en`` at 0, so the views
  had no ``scan_en`` arcs and the top's shift mode never checked
  ``scan_en`` at the partitions' scan flops and clock gates. Each level now
  writes a view of each mode at each corner, in a session of its own, and
  the top's flow and sign-off read the shift-mode views in both modes.
- The testbench has three new runs, each written from the interface's
  rules: ``identifier_break``, ``reset_pulse`` and ``reset_assertion``
  (*Testbench*, "Runs"). Each failed on release 1.3's RTL and passes on
  release 1.4's. They run in the sign-off as follow-ons of ``split`` and
  ``short_reset``, which keeps the bench at twelve runs.

Views
-----

``scripts/compare_views.py`` compared each partition's functional and
shift-mode views of the release build at every corner. The shift-mode view
holds two more arcs, the setup and hold checks of ``scan_en`` at ``clk``,
and every other value is the same to 0.0 ps::

   compare views: only in the second: ('scan_en', 'clk', 'hold_rising')
   compare views: only in the second: ('scan_en', 'clk', 'setup_rising')
   compare views: arcs differ (645 and 647)
   compare views: largest change of a value 0.0 ps at None

In functional mode the top's case analysis holds ``scan_en`` at 0, so the
two arcs drop out and no path reaches the partitions' ``scan_en`` pins. In
shift mode a session on release 1.3's top with the shift-mode views, at FF,
read ``scan_en``'s hold at ``u_lane0``, ``u_lane3`` and ``u_mask`` with
708.2, 399.6 and 478.8 ps of slack. Against release 1.3's layouts at commit ``7caddab``, with their views
written by this release's scripts, the mask partition's views are the same to the last
digit, and the lane's hold the same arcs with its minimum period at SS
raised from 921.6 to 949.9 ps by the identifier mend.

Layout
------

Three findings of the first builds changed the top's flow before the
release run.

Chain ends. The top's port skew check failed at SS, 57.1 ps against 50 ps:
``u_band3.lane_tbl_write``, the first flop of scan chain 30 and so a port
register of ``scan_in[30]``, stands behind the band's clock gate and is
clocked late. Chains are ordered and cut by position before the tree is
built, so which flop ends a chain follows the placement, and release 1.3's
chain 30 had begun elsewhere. The tree stage now moves a
chain's end that the tree clocks more than 30 ps from the mean arrival to
the nearest flop of the same chain within 15 ps of it, by SI connections
alone (``flow/common/route/chain_ends.tcl``). It moved chain 30's first flop
to ``u_regs.guard_count[12]``, and no end of the lane or the mask partition.

Scan ports into the lanes. The top then missed setup at SS in functional
mode by 10.3 ps, and after a first margin by 6.2 ps, from ``scan_in`` ports
at the east edge across the die to a lane's ``scan_in`` pins, within the
functional mode's token budget of 100 ps. The repairs' estimate read these
paths up to 26 ps faster than the extracted wires. The top's repairs now
keep 40 ps of setup in hand (``SETUP_SLACK_MARGIN``).

Flat hold at the ingress. Flat timing missed hold at SS by 14.6 ps, from
``in_data`` to the ingress registers. Flat timing counts the ports' mean
arrival over the partitions' registers too, which are clocked earlier than
the top's, so it gives these paths less hold margin than the top's own
sign-off (+60 ps there). The tree stage's hold repair from the core input
ports now keeps 40 ps to spare, where it kept 20.

Hold buffers after the tree fell to 1,043 in the lane, 1,423 in the mask
partition and 989 at the top, against release 1.1's 2,296, 2,885 and
1,627.

The release run
---------------

Release 1.4 stands on one ``make signoff`` of commit ``cf1d5e9`` in a
fresh clone whose ``build/`` was an empty link to a folder under
``/var/cache``, with ``THREADS=8`` and the default ``SIGNOFF_RUN=--release``.
It ran from 20:06 to 21:13 on this machine (66 min, beside other work),
then ``make handoff`` (36 s), and both exited 0. Every record check
compared the run's figures with ``runs/signoff.csv`` and passed, and
``signoff/pending`` is empty::

   SIGNOFF PASS pme_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_mask: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS flathead_pme: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Flat timing met setup and hold in both modes at SS and FF::

   flat verdict: func SS: setup 31.8 ps, hold 22.1 ps, pass
   flat verdict: func FF: setup 268.1 ps, hold 7.7 ps, pass
   flat verdict: shift SS: setup 185.5 ps, hold 22.1 ps, pass
   flat verdict: shift FF: setup 611.3 ps, hold 7.7 ps, pass

.. list-table::
   :header-rows: 1

   * - Figure (lane, mask, top)
     - Release 1.3
     - Release 1.4
   * - Setup at SS
     - +52.7, +11.0, +27.1 ps
     - +31.5, +11.0, +66.7 ps
   * - Hold at FF
     - +1.4, +9.9, +7.4 ps
     - +7.0, +9.9, +7.6 ps
   * - Power at line rate
     - 31.57, 26.61, 168.20 mW
     - 31.11, 26.61, 166.26 mW
   * - Static IR drop
     - 0.35%, 0.48%, 0.54%
     - 0.35%, 0.48%, 0.61%
   * - Hold buffers after the tree
     - 1,144, 1,423, 2,317
     - 1,043, 1,423, 989
   * - Cells at synthesis
     - 19,253, 22,068, 15,097
     - 19,527, 22,068, 15,143
   * - Mutants caught (all, control)
     - 96.7/90, 100/100, 96.7/90%
     - 93.3/90, 100/100, 96.7/90%

Not checked here: the bench time on a quiet machine, the ECO stage's trial
change on release 1.4's lane, and idle power.
