Integration notes
=================

Flathead-PME is built as three levels. The top ``flathead_pme`` holds the
I/O registers, the dispatcher, the flow table and the ring node, and places
four copies of the hardened scan lane ``pme_lane`` (``u_lane0`` to
``u_lane3``) and one hardened mask partition ``pme_mask`` (``u_mask``).
A hardened block takes no parameter override, so every size is set in the
block's own source.

Every partition port is registered at the partition boundary, inside the
partition, on both inputs and outputs. The top adds one register stage in
the band on each lane signal that runs further than about 300 um. Because
these stages add latency, the streams between levels use credits instead of
a ready signal: a sender keeps a credit count, spends one per transfer, and
gets one back for each ``*_credit`` pulse. After reset every sender starts
with the credits listed below. All signals are in ``clk``, and ``rst_n`` at
a partition is synchronous, active low, registered by the top.

Common ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock.
   * - ``rst_n``
     - in
     - Synchronous reset, active low.
   * - ``scan_en``
     - in
     - Scan shift enable.
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - Six scan chains; ``scan_out`` is tied low in the RTL.

Scan lane ``pme_lane``
----------------------

Context load and save:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``work_valid``
     - out
     - One-cycle pulse: context ``work_ctx`` is free and asks for a packet.
       Each context asks once and waits for its load.
   * - ``work_ctx[1:0]``
     - out
     - The free context.
   * - ``load_valid``
     - in
     - One-cycle pulse: load context ``load_ctx`` with a packet.
   * - ``load_ctx[1:0]``
     - in
     -
   * - ``load_tag[5:0]``
     - in
     - The packet's tag, returned in its spans.
   * - ``load_start[10:0]``
     - in
     - Buffer beat address of the packet's first byte (a multiple of 8).
   * - ``load_bytes[13:0]``
     - in
     - Packet length, 1 to 9,216.
   * - ``load_state[33:0]``
     - in
     - The flow's saved state.
   * - ``save_valid``
     - out
     - One-cycle pulse: the context has finished its packet; its last span
       and packet-done record are already queued.
   * - ``save_ctx[1:0]``
     - out
     -
   * - ``save_state[33:0]``
     - out
     - The flow's new state.
   * - ``guard_event``
     - out
     - One-cycle pulse for each guard entry.

Packet fetch: a context asks for one beat at a time and has at most one
request outstanding, so a lane has at most four, and the mask partition
queues them without back-pressure.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``fetch_valid``
     - out
     - One-cycle request for the beat at ``fetch_addr``.
   * - ``fetch_ctx[1:0]``
     - out
     - Requesting context.
   * - ``fetch_addr[10:0]``
     - out
     - Buffer beat address.
   * - ``feed_valid``
     - in
     - The beat on ``feed_data`` answers this lane's request for
       ``feed_ctx``.
   * - ``feed_ctx[1:0]``
     - in
     -
   * - ``feed_data[127:0]``
     - in
     - Beat, bytes in stream order.

Requests of one lane are answered in the order in which they were made.

Span return:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``span_valid``
     - out
     - Span record on ``span_data``; costs one credit. Eight credits at
       reset.
   * - ``span_data[39:0]``
     - out
     - Span record.
   * - ``span_credit``
     - in
     - Returns one credit.

Table access, broadcast to all lanes:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``tbl_valid``
     - in
     - One-cycle table access.
   * - ``tbl_write``
     - in
     - Write; otherwise read-back.
   * - ``tbl_sel[1:0]``
     - in
     - 0 transition, 1 associated, 2 root.
   * - ``tbl_addr[9:0]``
     - in
     - Word index, as ``TABLE_INDEX``.
   * - ``tbl_wdata[31:0]``
     - in
     - Word.
   * - ``tbl_rvalid``
     - out
     - One-cycle pulse with the read-back word, at most 8 cycles after
       ``tbl_valid``.
   * - ``tbl_rdata[31:0]``
     - out
     -

Accesses come at most one every 8 cycles and only while every context is
idle (load mode). A transition row is written to both copies.

Span record
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 39:38
     - ``record``
     - 0 span, 1 packet done.
   * - 37:36
     - ``kind``
     - 0 card, 1 identifier, 2 guard, 3 open at packet end.
   * - 35:30
     - ``tag``
     - Packet tag.
   * - 29:15
     - ``first``
     - Buffer byte address of the first masked byte.
   * - 14:0
     - ``last``
     - Buffer byte address of the last masked byte, at or after ``first``
       in buffer order (it may wrap past 32,767).

A packet-done record has ``kind``, ``first`` and ``last`` zero. It follows
every span of its packet on the lane's return.

Mask partition ``pme_mask``
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ing_valid``, ``ing_data[127:0]``, ``ing_sop``, ``ing_eop``,
       ``ing_bytes[4:0]``, ``ing_flow[10:0]``
     - in
     - Ingress beat, as at the top's ``in_*`` ports; costs one credit.
   * - ``ing_credit``
     - out
     - Returns one ingress credit. Eight at reset.
   * - ``egr_valid``, ``egr_data[127:0]``, ``egr_sop``, ``egr_eop``,
       ``egr_bytes[4:0]``, ``egr_flow[10:0]``
     - out
     - Egress beat; costs one credit.
   * - ``egr_credit``
     - in
     - Returns one egress credit. Eight at reset.
   * - ``desc_valid``
     - out
     - Descriptor of a packet whose last beat is in the buffer; costs one
       credit.
   * - ``desc_tag[5:0]``, ``desc_start[10:0]``, ``desc_bytes[13:0]``,
       ``desc_flow[10:0]``
     - out
     - Tag, first beat address, length and flow.
   * - ``desc_credit``
     - in
     - Returns one descriptor credit. Eight at reset.
   * - ``fetchN_valid``, ``fetchN_ctx[1:0]``, ``fetchN_addr[10:0]``
     - in
     - Fetch requests of lane N (0 to 3).
   * - ``feed_valid[3:0]``, ``feed_ctx[1:0]``, ``feed_data[127:0]``
     - out
     - Shared feed bus; bit N of ``feed_valid`` addresses lane N.
   * - ``spanN_valid``, ``spanN_data[39:0]``
     - in
     - Span return of lane N.
   * - ``spanN_credit``
     - out
     - Credit for lane N.
   * - ``reg_empty``
     - out
     - The buffer holds no packet, and no beat is in flight.
   * - ``reg_drop``
     - out
     - One-cycle pulse for each dropped beat.
   * - ``reg_cut``
     - out
     - One-cycle pulse for each cut packet.

Tags are given in arrival order (the packet's sequence number modulo 64),
and a tag is free again once its packet has left. The buffer takes no new
``sop`` while 64 packets are held, and no beat while it is full.

Top level
---------

The top drives each lane's ``work``, ``load``, ``save``, ``tbl`` and
``guard_event`` ports, connects the lanes' fetch and span ports to the mask
partition's ``fetchN`` and ``spanN`` ports, and fans the feed bus out to the
lanes (``feed_valid`` bit N to lane N). It passes ``scan_in[23:0]`` to the
lanes (six chains each, lane 0 lowest), ``scan_in[29:24]`` to the mask
partition, and keeps ``scan_in[35:30]`` for its own chains (30 to 34 in
``clk``, 35 in ``ring_clk``).

Hand-off views
--------------

``make handoff`` writes the views of the lane, the mask partition and the
top into ``build/handoff/1.4/LEVEL/``, each from the level's own layout as
``make signoff`` builds it. Release 1.2's views, with the ECO lane and the
top signed off with it, come from ``make handoff`` at its own commit
(``build/handoff/1.1`` and ``build/handoff/1.2``). The target takes each level's files only from a sign-off run that passed on
that very layout: it compares the DEF and GDS with the checksums that the
run's report lists, and stops when they differ or the run did not pass. In
a clean checkout it runs the sign-off runs first. Nothing it builds is
committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout. The top's GDS holds the lanes' and the mask partition's.
   * - ``LEVEL.lef``
     - Abstract, with the pins and the routing blockage of each layer.
   * - ``LEVEL_func_SS.lib``, ``LEVEL_func_FF.lib``
     - Timing views of the functional mode at the slow and fast sign-off
       corners, each written in a session of its own, from constraints
       without ``set_driving_cell``. ``scan_en`` is held low, so these views
       have no ``scan_en`` arcs.
   * - ``LEVEL_shift_SS.lib``, ``LEVEL_shift_FF.lib``
     - Timing views written alike from the shift mode's constraints, which
       leave ``scan_en`` free. They hold every arc of the functional views,
       with the same values, and the setup and hold arcs of ``scan_en`` at
       ``clk`` besides.
   * - ``LEVEL.v``
     - Routed netlist, as the sign-off run read it.
   * - ``LEVEL_SS.spef``, ``LEVEL_FF.spef``
     - The sign-off run's extracted parasitics at each corner.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, written out with the clocks' latencies
       resolved.
   * - ``LEVEL_budget.sdc``, ``LEVEL.budget.toml``
     - A partition's port budgets, as constraints and as the sign-off
       command reads them.
   * - ``LEVEL_signoff.json``
     - The report of the sign-off run that passed on this layout: its
       verdict, figures and every check's items.
   * - ``MANIFEST``
     - The sign-off run that the files come from, and each file's checksum.

To place a partition, read its LEF and the Liberty of the corner, and time
the top with the partition's Liberty (the flow's ``ADDITIONAL_LEFS`` and
``ADDITIONAL_LIBS``). Time both modes with the shift-mode views, as the
top's flow and sign-off do: in the functional mode the top's case analysis
holds ``scan_en`` low, which takes its arcs out, and a functional view
would leave the shift mode's ``scan_en`` paths into the partitions
untimed. For flat timing, link the routed netlists of all
levels and read each instance's SPEF under its path (``read_spef -path
u_lane0``), as ``make flat-timing`` does.

Clocks
~~~~~~

The top has two clocks, ``clk`` (1.0 ns in the functional mode) and
``ring_clk`` (8.0 ns). In the shift mode both run at 10 ns with
``scan_en`` high. The partitions take ``clk`` alone, at one pin in the
middle of their south edge. The top's tree stands each partition's clock
pin earlier by the insertion delay that its timing view gives, so that the
partitions' registers are clocked with the top's. Release 1.1 clocks most
registers and every memory through clock gates (*Clock gating*), and each
partition's tree, gates included, is inside its views:

.. list-table::
   :header-rows: 1

   * - Clock pin, at SS after the top's tree
     - Arrival
   * - ``u_lane0/clk``, ``u_lane1/clk``, ``u_lane2/clk``, ``u_lane3/clk``
     - 375.4, 342.0, 382.5 and 395.8 ps
   * - ``u_mask/clk``
     - 242.2 ps
   * - the top's ``clk`` registers (4,816)
     - 578.6 to 629.3 ps, 600.9 ps on average
   * - the top's ``ring_clk`` registers (214)
     - 91.5 to 92.9 ps

At FF the same pins see 228.2, 199.0, 236.6, 247.8 and 146.8 ps. These
come from the top's tree report (``clock_arrival.txt`` of the top's build)
of release 1.1. Inside the partitions the registers are clocked 225 ps (a
lane) and 291 ps (the mask partition) after the clock pin at SS, as their
sign-off runs give it.

Budgets and pins
~~~~~~~~~~~~~~~~

Every partition port is registered at the partition edge, and every port
has the same budget: an outside delay of 0 to 0.7 ns for inputs and for
outputs, a ``BUFx4`` driver and a 5 fF load. The top's side of a path into
a partition must therefore arrive within 0.7 ns, which leaves the
partition's side 0.3 ns of the period, and the same split holds out of a
partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Pins
   * - ``pme_lane``
     - Every signal pin on the south edge, over the top's band. The clock
       pin is in the middle of that edge, at the same place in all four
       lanes.
   * - ``pme_mask``
     - Egress on the north edge. Every other port on the south edge: each
       lane's fetch and span pins and its ``feed_valid`` bit in a 30 um share
       nearest that lane, lanes 0 and 1 from the west end and lanes 2 and
       3 from the east end, the feed bus in the middle 44 um, the other
       ports between, and the clock in the middle.
   * - ``flathead_pme``
     - Ring on the west edge, ingress, clock and reset on the south edge,
       egress on the north edge and scan on the east edge.

Power grid
~~~~~~~~~~

The partitions take ``VDD`` and ``VSS`` on M6 straps, 0.288 um wide on a
5.4 um pitch, over M5 straps and M1 and M2 rails. The top joins them from
its own grid, which reaches M9. The top is fed from bumps on a 50 um pitch,
48 for each rail. Each bump is taken as the six M9 strap points under a
16 um pad, 288 points a rail. Of the drop, each partition may use 0.5% of
the supply and the top 2.5%. Release 1.1's sign-off runs measured 0.35% and
0.35% (lane), 0.22% and 0.22% (mask) and 0.52% and 0.53% (top) on ``VDD``
and ``VSS``, at each level's power at line rate.

Power
~~~~~

The table gives each level's power at line rate, from its sign-off run over
the workload's payload window (1,500-byte packets over 16 flows at 3.968
bytes a cycle), and at idle (tables loaded, ``ENABLE`` set, no packets),
from the project's own static idle estimate (``make idle-power``,
``tests/idle/README.rst``) on the same layouts. A partition's figure covers
its own cells and memories, and the top's covers the whole block, each
partition counted at its own figure. Every figure rests on the memories'
typical-only views, and the memories' share of the saving is an upper
bound: the kit's views charge a macro's clock pin in every cycle, where a
compiled memory draws less while disabled. The line-rate figures include
the fixed figure per memory of the limits (3 mW in a lane, 2 mW in the mask
partition, 1 mW at the top), and the idle figures leave it out.

.. list-table::
   :header-rows: 1

   * - Level
     - Line rate, 1.0 (mW)
     - Line rate, 1.1
     - Idle, 1.0 (own estimate)
     - Idle, 1.1 (own estimate)
   * - ``pme_lane``
     - 37.08
     - 31.27
     - 22.15
     - 6.10
   * - ``pme_mask``
     - 55.18
     - 25.97
     - 35.33
     - 3.08
   * - ``flathead_pme``, the whole block
     - 244.37
     - 165.86
     - 155.10
     - 32.25

What changed for the integrator in release 1.1 is nothing at the pins: the
outlines, pin places, macro places, port budgets, scan ports and modes are
those of release 1.0. The partitions' timing views carry their new clock
insertion delays, the top's tree is balanced to them, and the block draws
less power, most of all when idle.

Memories
~~~~~~~~

The SRAM macros have timing views at the typical corner only. The timing of
every path that starts or ends at one is an estimate, so the constraints
derate the macros' cells by 10% early and late, and the partitions' views,
which hold the lanes' and the mask partition's memories, by the same 10%.
DRC and LVS take the SRAMs as black boxes with their LEF pins, so their
insides have not been checked here.

Release 1.2
-----------

Release 1.2 masks card numbers of 12 digits as well, so that a card has 12
to 19 digits (*Flathead-PME interface*, "Masking rules"). A valid 12-digit
card leaves with its seventh and eighth digits masked, and every other
masking rule is that of release 1.1. For the integrator:

- The table images do not change. The pattern tables carry no card length,
  so the same images serve release 1.1 and release 1.2, and you load them
  over the ring as before.
- Nothing changes at the pins. The ports, the pin positions, the outlines,
  the port budgets, the scan ports and the LEF views are those of release
  1.1, and the timing views hold the same arcs. Their values come from the
  ECO lane's own extraction: in the SS view the ports' values lie within
  1.6 ps of release 1.1's, and the lane's minimum period is 972.0 ps,
  where it was 914.4 ps, since the edit lengthens a path inside the lane.
- The lane's hand-off views are those of the ECO lane, which is release
  1.1's routed lane with a metal-only edit, and the top's are those of the
  top with the ECO lane in all four places.

Release 1.3
-----------

Release 1.3 carries 3.6 payload bytes per cycle or more on every payload,
card numbers in digit groups included, where release 1.2 fell to 2.3 bytes
per cycle on such runs (*Flathead-PME specification*, "Bitmap and
back-patch" and "Densest payload"). The mask partition combines the lanes'
span records in window entries before it writes the bitmap, and the
twelve-digit rule of release 1.2 is now in the RTL. For the integrator:

- Nothing changes at the pins. The ports, the pin positions, the outlines,
  the macro places, the port budgets, the scan ports, the modes, the table
  images and the register map are those of releases 1.1 and 1.2. Every pin
  of every level is placed from release 1.1's placement, to the database
  unit, and each level's floorplan check compares them
  (``runs/pin_places.rst``).
- Card runs in digit groups (``4002 4002 ...``) now run at 3.963 payload
  bytes per cycle and the densest payload that the pattern set allows at
  3.960, against 2.294 and 2.176 in release 1.2. Your buffer budget upstream
  of the block need no longer allow for the lower rate on such traffic.
  Random flow order still runs at 2.005 (*Flathead-PME specification*,
  "Throughput").
- The partitions' timing views hold the same arcs as release 1.2's (645
  in the lane's, 1,078 in the mask partition's, compared by pin, related
  pin and timing type with ``scripts/compare_views.py`` against release
  1.2's views rebuilt at commit ``6029cc4`` with ``make lane-eco-views
  mask-views``, whose lane view gives release 1.2's minimum period of 972.0
  ps again). At SS the lane's minimum period fell from 972.0 to 921.6 ps
  and the mask partition's rose from 918.5 to 973.7 ps, both inside the
  1,000 ps period. The largest change of a value is an output transition
  at the largest load: the lane's ``tbl_rdata[29]`` moved by 420.2 ps and
  the mask partition's ``span3_credit`` by 588.8 ps. The partitions' LEF
  views have the same pins as release 1.2's, to the database unit. The
  top's own views were not compared with release 1.2's, whose top was not
  rebuilt.
- Spare cells now stand in the mask partition and at the top as well as in
  the lane, for a later metal-only change (*ECO layout*, "Spare cells").

Release 1.4
-----------

Release 1.4 mends three faults of release 1.3 and gives the partitions'
shift-mode timing views. For the integrator:

- Nothing changes at the pins. The ports, the pin positions, the outlines,
  the macro places, the port budgets, the scan ports, the modes, the table
  images and the register map are those of release 1.3.
- ``rst_n`` may now be low for any time, however short, and the
  synchronized core reset is held for three ``clk`` cycles after
  ``rst_n`` rises, where it was two. ``in_ready`` and ``out_valid`` fall as
  soon as ``rst_n`` falls, and ``ring_out_valid`` as soon as ``ring_rst_n``
  falls, so no transfer takes place at an edge at which the reset is low
  (*Flathead-PME interface*, "Clocks and resets"). The paths from the
  synchronized resets to these three outputs are timed as before, within
  the ports' output budgets.
- An identifier whose own digit grouping breaks no longer counts as open at
  a packet end, so ``x 052-309`` followed by ``-45-6789 x`` on one flow now
  leaves as ``x 052-***`` and ``-**-6789 x`` (*Match tracking*, "Identifier
  form").
- Each level's hand-off holds functional and shift-mode Liberty views at SS
  and FF (`Hand-off views`_). The shift-mode views hold every arc of the
  functional ones, with the same values, and the setup and hold arcs of
  ``scan_en`` besides (``scripts/compare_views.py``, 645 against 647 arcs
  in the lane, 1,078 against 1,080 in the mask partition). Time the top
  with them in both modes.
- Against the views of release 1.3's layouts, rebuilt at commit
  ``7caddab`` and written with this release's view scripts, the arcs are
  the same. The mask partition's views are unchanged to the last digit.
  At SS the lane's minimum period rose from 921.6 to 949.9 ps, and the
  largest change of a value is the lane's ``tbl_rdata[1]`` output
  transition at the largest load, by 337.0 ps.
