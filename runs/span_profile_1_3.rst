Span profile on release 1.3's RTL
=================================

Release 1.3 gives each span return a combine unit with four 32-byte window
entries, so that the bitmap port takes one read-modify-write for each window
or whole row that the spans touch. This run profiles the span path with the
units in place, on the same window as *Span profile on release 1.2's RTL*
(packets 16 to 63), and adds the densest payload of the pattern set. It was
made at commit ``387336a``, whose RTL, model and vectors are those of commit
``133830b``, with

.. code-block:: sh

   make span-profile THREADS=4

which runs the bench's ``workload`` run with the probes bound, once on each
of six rounds of the card-dense payload (``4002 4002 ...``), the densest
payload (``' 2444'`` repeated, every packet starting at the space) and the
workload case's text. All three runs passed and took 32 s together::

   span profile: PASS, card_dense: 3.963 payload bytes per cycle over packets 16 to 63, figures in /work/hprof2/build/checks/span_profile/card_dense/figures.txt
   span profile: PASS, densest: 3.960 payload bytes per cycle over packets 16 to 63, figures in /work/hprof2/build/checks/span_profile/densest/figures.txt
   span profile: PASS, workload: 3.970 payload bytes per cycle over packets 16 to 63, figures in /work/hprof2/build/checks/span_profile/workload/figures.txt

Probe lines of the densest run (one of the four combine, return and lane
lines)::

   PROBE window first=16 last=63 from_ns=129005.5 to_ns=147185.5 cycles=18180
   PROBE port cycles=18180 writeback_read=3312 row_read=528 write=3840 clear=576 egress=576 idle=9348 idle_empty=9333 idle_done=15 wait_write=2595 wait_clear=348 wait_egress=345 faults=0
   PROBE combine lane=0 cycles=18180 idle=12624 hit=3468 take_empty=12 take_own=804 take_pointer=12 row=132 flush=12 done=12 wait_slot=978 wait_turn=126 spans_in=3612 done_in=12 faults=0
   PROBE return lane=0 cycles=18180 sum=8073 hist=12987,3891,759,93,222,33,51,126,18

Release 1.2's probe no longer elaborates on this RTL, because the return
queues moved into the combine units' generate block. The simulator stops
with an error on the bind lines that name ``u_span.g_queue``, and the
profile fails::

   span profile: FAIL, the bench did not pass (no verdict)

Figures
-------

Shares are of the window's cycles. Lane and unit figures are the range over
the four where they differ. The release 1.2 columns are those of *Span
profile on release 1.2's RTL*, where every span row took a read and a write,
so its span reads stand in the write-back read row. No densest run was made
on release 1.2's RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Card-dense 1.2
     - Card-dense 1.3
     - Densest 1.3
     - Workload 1.2
     - Workload 1.3
   * - Window cycles
     - 31,389
     - 18,168
     - 18,180
     - 18,136
     - 18,136
   * - Payload bytes per cycle (bench)
     - 2.294
     - 3.963
     - 3.960
     - 3.970
     - 3.970
   * - Port: write-back read
     - 0.481
     - 0.180
     - 0.182
     - 0.106
     - 0.088
   * - Port: whole-row read
     - none
     - 0.029
     - 0.029
     - none
     - 0
   * - Port: write
     - 0.481
     - 0.209
     - 0.211
     - 0.107
     - 0.088
   * - Port: region clear, egress read
     - 0.018, 0.018
     - 0.032, 0.032
     - 0.032, 0.032
     - 0.032, 0.032
     - 0.032, 0.032
   * - Port: idle
     - 0.001
     - 0.519
     - 0.514
     - 0.723
     - 0.761
   * - Request waiting on a taken slot (write, clear, egress)
     - 0.517 (0.480, 0.018, 0.018)
     - 0.150 (0.111, 0.019, 0.020)
     - 0.181 (0.143, 0.019, 0.019)
     - 0.027 (0.017, 0.005, 0.005)
     - 0.021 (0.013, 0.004, 0.004)
   * - Spans arriving per cycle
     - 0.443
     - 0.793
     - 0.795
     - 0.103
     - 0.103
   * - Read-modify-writes per 32 payload bytes
     - 6.71
     - 1.69
     - 1.71
     - about 0.85
     - 0.71
   * - Window write-backs per 32 payload bytes
     - none
     - 1.45
     - 1.47
     - none
     - 0.71
   * - Unit: hits, takes (empty, own, pointer)
     - none
     - 3,468, 12, 792, 12
     - 3,468, 12, 804, 12
     - none
     - 133 to 153, 12 to 13, 363 to 382, 10 to 13
   * - Unit: whole rows, packet-done flushes
     - none
     - 132, 12
     - 132, 12
     - none
     - 0, 12 to 13
   * - Unit waiting for a slot, for its turn
     - none
     - 0.042 to 0.056, 0.008 to 0.009
     - 0.054 to 0.059, 0.007 to 0.009
     - none
     - 0.005 to 0.006, 0.001 to 0.002
   * - Return queue, mean count
     - 7.22
     - 0.39 to 0.45
     - 0.44 to 0.50
     - 0.03
     - 0.03
   * - Return queue, share of cycles full
     - 0.22
     - 0.003 to 0.007
     - 0.001 to 0.004
     - 0
     - 0
   * - Lane span queue, mean count
     - 7.21 to 7.22
     - 0.21 to 0.22
     - 0.20 to 0.21
     - 0.03
     - 0.03
   * - Lane issue (bytes per cycle per lane)
     - 0.554
     - 0.991
     - 0.990
     - 0.992
     - 0.992
   * - Lane span wait (byte ready, ``span_room`` low)
     - 0.408 to 0.415
     - 0
     - 0
     - 0
     - 0
   * - Lane span queue holding a record without a credit
     - 0.889
     - 0.004 to 0.011
     - 0.003 to 0.008
     - 0
     - 0

Unit counts are totals over the window for each unit. The workload's
release 1.2 read-modify-writes are taken from its span-read share, since
that record gives no count.

What changed
------------

On both dense payloads the port now carries 1.7 read-modify-writes for each
32 payload bytes instead of 6.7, and it is idle in about 51% of the window.
The return queues are nearly empty, no lane loses an issue slot to
``span_room``, and each lane issues a byte in 99% of its slots, as it does on
the workload. The scan loop is therefore the limit on all three payloads,
and the block runs at 3.96 to 3.97 payload bytes per cycle. The workload's
window is exactly as long as on release 1.2.

Write-backs are more frequent than the specification's estimate of one for
each 32 bytes that hold spans (its port-use table counts 0.225 slots for
them at 3.6 bytes per cycle). The dense payloads give 1.45 and 1.47, that is
68 and 69 write-backs for each 1,500-byte packet against 47 windows. Nearly
all of them (66 and 67 a packet) are takes of an entry of the piece's own
packet, and only one a packet takes the pointer's entry. A unit's four
entries serve the lane's four contexts, so a context in steady state holds
about one entry and writes a window back again when a later piece returns
to a window that it has just left. The densest search's estimate for four
contexts sharing one store agrees with the measurement. It gives 0.0787 and
0.0778 allocations a byte for the two payloads, about 71 and 70 a packet
once the carried guard's 47 windows are taken out. At 3.6 bytes per cycle 1.47 write-backs for each 32 bytes take
about 0.33 port slots, so the slots left are nearer 0.55 than the 0.66 of
the specification's table. The carried guard's whole rows are 11 a packet,
not 12.

On the workload only a quarter of the pieces hit an entry, because its spans
are sparse, so the units save little there (0.71 read-modify-writes for each
32 bytes against about 0.85). The port is idle in 76% of the window.

The units wait for a port slot in 4% to 6% of the cycles on the dense
payloads, mostly behind the write of the read-modify-write before, and the
four units lose the rotation in under 1%. All four units give the same
counts on the dense payloads, because every lane scans packets of the same
text at the same point.

Seen failing
------------

Each bad input below made ``span_profile.py`` exit non-zero. The logs were
edited copies of the card-dense run's ``simulation.log``, judged with
``--log``, and the probe files were edited copies given as ``SPAN_PROBE`` with
``SPAN_PROFILE_DIR`` in the build folder.

- Combine line of lane 2 removed: ``FAIL, 3 probe combine lines, not 4``.
- Port line cut after 60 characters: ``FAIL, unparsable probe line: PROBE
  port cycles=18168 writeback_read=3264 row_read=528 wri``.
- Window start moved by 1 ns: ``FAIL, the probe's window (128997.5 to
  147164.5 ns) is not the bench's (128996.5 to 147164.5 ns)``.
- Every ``PROBE`` line removed: ``FAIL, the probe printed nothing``.
- Good log judged with ``--first 17``: ``FAIL, the bench measured packets 16
  to 63, not 17 to 64``.
- Port read bound to ``read_row_valid``, one cycle late: ``PROBE FAIL port:
  write-back request left in a free slot at 129002.0 ns`` and ``FAIL, the
  probe printed 10 fault lines``.
- Units' ``owned`` bound to ``hit``: ``FAIL, the combine units were granted
  3216 write-backs, the port read 3264``.

Not measured
------------

- The window is set by egress starts, so port and unit counts cover whatever
  was scanned and written back in those cycles, and write-backs per 32 bytes
  are an attribution to the window's payload.
- The release 1.2 RTL was not run on the densest payload.
- Only the RTL was run, at one seed and a 1 ns period. No netlist was run.
- Which piece caused each own-packet take was not traced, so the cause of
  the extra write-backs given above rests on the counts and on the densest
  search's estimate.
