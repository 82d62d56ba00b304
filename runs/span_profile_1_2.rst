Span profile on release 1.2's RTL
=================================

The card-dense check measures 2.294 payload bytes per cycle on 1,500-byte
packets of ``4002 4002 ...`` over sixteen flows. This run shows which part
of the span path holds it there. It was made at commit ``e1317ee``, whose
RTL, model and vectors are those of commit ``5eea4f0``, with

.. code-block:: sh

   make span-profile THREADS=4

which runs the bench's ``workload`` run with the span probes bound, once on
six rounds of the card-dense payload and once on six rounds of the workload
case's text, both measured over packets 16 to 63. The probes and the checks
on their output are described in *Card-dense throughput check*, "Span
profile". Both runs passed::

   span profile: PASS, card_dense: 2.294 payload bytes per cycle over packets 16 to 63, figures in /work/hprof/build/checks/span_profile/card_dense/figures.txt
   span profile: PASS, workload: 3.970 payload bytes per cycle over packets 16 to 63, figures in /work/hprof/build/checks/span_profile/workload/figures.txt

Probe lines of the card-dense run::

   PROBE window first=16 last=63 from_ns=136267.5 to_ns=167656.5 cycles=31389
   PROBE port cycles=31389 span_read=15105 span_write=15105 clear=576 egress=576 idle=27 idle_empty=0 idle_done=27 wait_write=15082 wait_clear=576 wait_egress=576 spans_in=13901 done_in=51 faults=0
   PROBE return lane=0 cycles=31389 sum=226696 hist=0,0,0,0,0,0,8,24400,6981
   PROBE lane name=u_lane0 cycles=31389 issue=17385 end=12 span_wait=13038 pending_wait=420 no_byte=534 credit_wait=27901 sum=226671 hist=0,0,0,0,0,44,3882,16545,10918 faults=0

Figures
-------

Shares are of the window's cycles. Lane figures are the range over the four
lanes where they differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - Card-dense
     - Workload
   * - Window cycles
     - 31,389
     - 18,136
   * - Payload bytes per cycle (bench)
     - 2.294
     - 3.970
   * - Port: span read
     - 0.481
     - 0.106
   * - Port: span write
     - 0.481
     - 0.107
   * - Port: region clear
     - 0.018
     - 0.032
   * - Port: egress read
     - 0.018
     - 0.032
   * - Port: idle
     - 0.001 (27 cycles, each with a packet-done record passing)
     - 0.723
   * - Span row waiting, slot taken by a write, a clear, egress
     - 0.480, 0.018, 0.018
     - 0.017, 0.005, 0.005
   * - Spans arriving per cycle
     - 0.443
     - 0.103
   * - Rows read per cycle
     - 0.481
     - 0.106
   * - Return queue, mean count (each lane)
     - 7.22
     - 0.03
   * - Return queue, share of cycles full
     - 0.22
     - 0
   * - Lane span queue, mean count
     - 7.21 to 7.22
     - 0.03
   * - Lane span queue, count 7 or 8
     - 0.87 to 0.88
     - 0
   * - Lane issue (bytes per cycle per lane)
     - 0.554
     - 0.992
   * - Lane span wait (byte ready, ``span_room`` low)
     - 0.408 to 0.415
     - 0
   * - Lane pending (byte ready behind an undrained record)
     - 0.013 to 0.014
     - below 0.001
   * - Lane with no byte ready
     - 0.017 to 0.023
     - 0.007
   * - Lane span queue holding a record without a credit
     - 0.889
     - 0

What limits the rate
--------------------

On the card-dense payload the bitmap port is the limit. It is busy in 31,362
of the 31,389 cycles, and 96.2% of them go to span rows at two slots each
(a read and its write two cycles later), 3.7% to region clears and egress
reads. A span row is waiting in 51.7% of the cycles, almost always behind
the write of the row before it. Rows are therefore updated at 0.481 per
cycle, which is all that two slots a row leave after the clears and egress
reads, (1 - 0.037) / 2 = 0.481.

The port's back-pressure reaches every lane in the same way. The return
queues in the mask partition hold 7.22 records on average and are full in
22% of the cycles, so each lane's span queue holds a record without a credit
in 88.9% of the cycles, stays at 7 or 8 records, and keeps ``span_room``
low. About 41% of every lane's issue slots are lost there, and the lanes
scan 4 x 0.554 = 2.216 bytes per cycle. Feed starvation and records still to
drain cost each lane only 1% to 2%.

The payload needs 0.2 spans and, by the model, 0.217 row updates per byte,
so 0.433 port slots per byte, and region clears and egress reads take
0.016 more. One slot a cycle then gives at most 2.23 bytes per cycle, as
the lanes measure. At 3.6 bytes per cycle the port has 0.262 slots per byte
left for spans, that is at most 0.131 row updates per byte, 60% of what this
payload now needs.

On the workload payload the port is idle 72% of the time, no lane waits on
its span queue, and each lane issues a byte in 99.2% of its slots, so the
scan loop is the limit there.

Not measured
------------

- The window is set by egress starts, so the port and lane counts cover
  whatever was scanned in those cycles, not the window's own packets. The
  lanes issued 69,563 bytes in the card-dense window while 72,000 bytes left.
- Ingress waits, the feed bus and buffer bank turns, and egress were not
  profiled beyond the lanes' "no byte ready" share.
- Only the RTL was run, at one seed and a 1 ns period, in the simulator's
  four-state mode. No netlist was run.
- The committed four-round workload vectors were not profiled, because they
  cannot hold the window of packets 16 to 63.
- The planned combine units of release 1.3 are not in this RTL. Their probe
  points (the port's read and write of a written-back entry, and the return
  queues) must be set in the probe's binds when they land.
