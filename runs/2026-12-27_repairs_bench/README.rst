Repairs of release 2.2: the bench before and after
==================================================

Five faults were found at the ports of release 2.1's RTL: a packet that the
sequence checker dropped had already set its stream's mu, counted a jump and
sent MU; signal data decoded in the last cycles of the rate's division took a
partial K; a ring reset cleared the stream configuration and the time set
while the core, packet and local-time sides still read them; a
``TIME_SET_SECONDS`` write was taken under an armed time set; and the first
edge after a ring or ``clk_ref`` reset lost the ring strobe and the PPS. Each
has a test in the bench, written from the specification and interface
description, and each test was run on the RTL before the repairs and after
them.

The runs are the sign-off's bench check (``--only design,bench``) at six and
eight streams. Before: the bench of commit d49e750, which holds the new tests
and the RTL of release 2.1 (commit 495bee5). After: ``make function`` on commit
3ae0568 and ``make function-s8`` on commit a83c88c, which hold the same RTL
and bench with every repair merged.

Before the repairs, six streams (eight streams fail the same runs, with 7 and
40 mismatches in the two reset runs)::

  PASS run/test=workload BENCH PASS
  FAIL run/test=ring,time_set_refused,reset_first_cycle BENCH FAIL 12 mismatches, first: ring write of 001 returned status 01, expected 03
  PASS run/test=single_stream BENCH PASS
  PASS run/test=rounding BENCH PASS
  FAIL run/test=sequence,dropped_mu BENCH FAIL 355 mismatches, first: stream 1 release 40: got ffbe00d5 flag 1, expected 00000000 flag 1 (taps 80008000 80008000 1a0aac2d f0903b4e, mu 65535)
  PASS run/test=zero_fill BENCH PASS
  FAIL run/test=enable,rate_race BENCH FAIL 673 mismatches, first: stream 1 GAP_SAMPLES is 14, expected 0 to 0
  PASS run/test=time,pps_tolerance BENCH PASS
  FAIL run/test=reset_alone BENCH FAIL 8 mismatches, first: output with identifier 00000000 of no running stream
  FAIL run/test=reset_minimum,ring_reset_in_use BENCH FAIL 38 mismatches, first: output with identifier 00000000 of no running stream
  PASS run/test=reset_sweep BENCH PASS
  PASS run/test=ingress BENCH PASS

After the repairs::

  ingoda_tae     PASS  bench        18 of 18 items passed, 58 s
  ingoda_tae     PASS  coverage     3 of 3 items passed, 81 s
  ingoda_tae     PASS  mutants      2 of 2 items passed, 313 s
  ingoda_tae_s8  PASS  bench        18 of 18 items passed, 117 s
  ingoda_tae_s8  PASS  coverage     3 of 3 items passed, 119 s
  ingoda_tae_s8  PASS  mutants      2 of 2 items passed, 460 s

``reset_alone`` and ``reset_minimum`` fail before the repairs too, because
the bench now checks the outputs that drain after a ring reset (their
identifier, value and timing, as after a disable) instead of skipping them
for 2 us.

Two weaknesses were found while the repairs were made and are left open
(README, release 2.2):

- A signal data packet cut by ``tlast`` at word 7 or 8 and followed at once
  by another packet: the next header reaches the timestamp mapper 8 or 9
  cycles later and overwrites the cut packet's stream, count and length
  before its decision. In a directed simulation this gave one stream's MU to
  another. Release 2.1's RTL behaves the same.
- Software that arms a time set again while the acknowledge of the previous
  set is still crossing back to ``clk_ring`` (up to about 400 ns after
  ``arm`` reads 0) has the new arm cleared. Found by reading the RTL, not
  simulated.
