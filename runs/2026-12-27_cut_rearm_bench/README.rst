Cut packet and re-armed time set: the bench before and after
=============================================================

Two faults of release 2.2's RTL were left open in its release notes. A signal
data packet cut by ``tlast`` on word 7 or 8 and followed at once by another
stream's packet was judged under the second packet's stream. An arm written
again while the acknowledge of the last time set was still crossing back to
``clk_ring`` was cleared without being applied. Each now has a test in the
bench, written from the specification and the interface description, and both
were run on the RTL before and after the repair of the timestamp mapper and
the register ring (commit c4075bc).

``cut_then_next`` runs streams 2 and N-2 at 7 and 6 MS/s with 32-sample
packets, stream N-2's indices over 200 samples ahead of stream 2's, and
sends eight pairs in which one stream's next packet ends on word 7 or 8
and the other stream's next packet starts on the following cycle. The cut
stream alternates, so half the cut packets lie ahead of the other stream's
newest packet and half behind it. For this test the bench's scoreboard was
corrected to the Ingress and parsing section. A cut packet keeps its verdict,
so it counts in ``PACKETS`` exactly, and its samples up to the word with
``tlast`` are expected in the outputs. Before, the scoreboard let ``PACKETS``
fall short by one and left those samples unchecked.

``rearm_after_apply`` finds, for both phases of ``clk_ring`` against the
``clk_ref`` edge that applies a time set, the first ring edge at which a read
returns ``arm`` = 0 (edge 4, 126 and 146 ns after the applying edge). It then
writes ``TIME_CONTROL`` = 1 with byte 7 taken at each of the next 14 ring
edges. Every such arm must still read 1 a microsecond later and be applied by
the next PPS, without a correction.

Runs
----

``signoff run signoff/ingoda_tae.toml --only lock,design,bench`` and the same
with ``signoff/ingoda_tae_s8.toml``. Before: the bench of commit d5f089f on
the RTL of 3a3ce98. After: commit cf43c93, the same bench with the repair
merged. Both counts gave the same result in each case::

  FAIL run/test=ring,time_set_refused,reset_first_cycle,rearm_after_apply: BENCH FAIL 24 mismatches, first: arm reads 0 without a PPS after a re-arm at ring edge 5 (166 ns) after the applying edge
  FAIL run/test=ingress,cut_then_next: BENCH FAIL 433 mismatches, first: stream 2 release 128: got 086ca508 flag 1, expected 047aa825 flag 0 (taps 344f3fa3 078888ae 147d4644 7b429eb5, mu 52428)

The sign-off prints 200 mismatches at most. With the limit raised in a copy
of the bench, the counters of ``cut_then_next`` before the repair read::

  MISMATCH stream 2 PACKETS is 8, expected 20 to 20
  MISMATCH stream 2 GAP_SAMPLES is 416, expected 0 to 0
  MISMATCH stream 2 LATE is 12, expected 0 to 0
  MISMATCH stream 6 PACKETS is 22, expected 26 to 26
  MISMATCH stream 6 LATE is 4, expected 0 to 0

Before the repair, the re-arms at 166 to 326 ns (phase 0) and 186 to 426 ns
(phase 1) after the applying edge read 0, and the next PPS counted a
correction. From 366 and 466 ns on they were applied.

=======================================================  ========  ========  =======  =======
run                                                      before 6  before 8  after 6  after 8
=======================================================  ========  ========  =======  =======
``ring,time_set_refused,reset_first_cycle,``             FAIL      FAIL      PASS     PASS
``rearm_after_apply``                                                        0.37 s   0.48 s
``ingress,cut_then_next``                                FAIL      FAIL      PASS     PASS
                                                                             0.29 s   0.46 s
the other ten runs                                       PASS      PASS      PASS     PASS
all twelve runs, simulation time                                             8.4 s    10.4 s
bench check, with the build                                                  30 s     36 s
=======================================================  ========  ========  =======  =======

The times are the simulator's own wall time of each run, which varies by
about a fifth between runs. Before the new tests were added, the two lines took
0.11 and 0.12 s at six streams and 0.15 and 0.16 s at eight, and all twelve
runs 8.7 and 9.7 s.

Checks of the tests
-------------------

With the follower sent 300 ns after the cut packet, ``cut_then_next`` on the
RTL before the repair failed only on its own check that each pair went back
to back (8 mismatches), so the scoreboard and the RTL agree on a cut packet
that is alone. That check, the check that both orders of the indices were
covered (every pair cutting the same stream), the placement of the ring
frames (the ``TIME_SET_SECONDS`` frame one cycle late) and the search for the
clear (no PPS) were each seen to fail in a copy of the bench. After the repair
both new runs also pass in the flow's simulator at six streams, and
``make bench-wind`` and ``make model-test`` pass. ``make function`` and
``make function-s8`` with ``SIGNOFF_JOBS=4`` pass bench, coverage and mutants
(6.0 and 6.3 minutes), with the survivors that the tool notes list.

Not covered
-----------

``TIME_SET_SECONDS`` can be written only once ``arm`` reads 0, and a frame
takes nine ring cycles, so a re-arm within about 450 ns of the applying edge
can only apply the second that is still there. The last two points of each
phase write a new second first. The scoreboard no longer judges a packet that
ends on word 6, as the specification says, but no test sends one.
