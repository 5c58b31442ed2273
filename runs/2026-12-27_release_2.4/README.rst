Release 2.4: the repaired clock-gated block with its clock trees within budget
==============================================================================

``make signoff`` ran in a clean clone of commit 6017b71 with an empty
``build/`` and an empty ``HOME``, at 8 threads for the flow and 8 jobs for
the sign-off: the clock-gated build from synthesis to its GDS, the whole
sign-off of ``ingoda_tae_s8_gated`` with ``--record``, and ``make s8-checks
VARIANT=s8_gated`` judged against ``signoff/pending``, which has no row for
this design. It took 86 min 32 s. The layout came out byte for byte as the
development build's (DEF SHA-256 268c195d..., GDS content digest
c190e7b8..., now 2.4's rows of ``flow/release_records.txt``; ``make
release-compare RELEASES=2.4`` passes on both builds).

.. code-block:: text

   PASS  slack        57 of 57 items passed, 361 s
   PASS  lvs          10 of 10 items passed, 803 s
   PASS  power        6 of 6 items passed, 1235 s
   PASS  gatesim      24 of 24 items passed, 1385 s
   PASS  ir           2 of 2 items passed, 1563 s
   PASS  mutants      2 of 2 items passed, 1718 s
   PASS  drc          3 of 3 items passed, 3307 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ingoda_tae_s8_gated: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

     clock-tree                 PASS       clock tree shift fast: PASS (and 5 more)
     clock-report               PASS       clock report: PASS
     crosstalk                  PASS       crosstalk: PASS, no miss under the corrected bound
     noise                      PASS       noise bound: PASS
   OWN CHECKS PASS: all 19 own checks of ingoda_tae_s8_gated passed
   make signoff exit 0 after 5192 s

The layout is 2.3's netlist and placement with the settings of commit
ad1ceb6: the tree builder's skew limit at 0.3 ns, ``clk_core``'s scan branch
lead at 0.2 ns, four gcell edges allowed over capacity at global route, and
the crosstalk hold list of this layout (run ``2026-12-27_clock_tree_2.4``).
The route stage's second global route ended four edges over, and detailed
routing and the ECO stage ended with no router marker.

Timing
------

==========  ======================  =====================
mode        setup, slow/typ/fast    hold, slow/typ/fast
==========  ======================  =====================
func        +0.036 / +1.551 /       +0.232 / +0.152 /
            +2.402 ns               +0.089 ns
shift       +12.046 / +14.665 /     +0.295 / +0.122 /
            +16.096 ns              +0.026 ns
capture     +12.046 / +14.665 /     +0.232 / +0.122 /
            +16.096 ns              +0.026 ns
==========  ======================  =====================

The worst func setup at every corner is a scan input of a ``clk_core``
chain, ``scan_in[1]`` to ``u_farrow_interpolator.g_channel[0].s3[5]`` at the
slow corner, and the worst hold in shift and capture at the fast corner is
``scan_in[2]`` to ``u_epoch_scheduler.pending_mu[103]``. Without the scan
ports and the SCD pins (``make functional-margin``) func setup at the slow
corner is +0.721 ns, from ``s_axis_tready``'s register to its pin.
``scan_enable/`` holds ``make scan-enable-paths`` on this layout: worst
``scan_en`` setup +15.565, +16.729 and +17.389 ns and hold +0.302, +0.171 and
+0.080 ns at slow, typical and fast.

========================================  ==============  ==============
own check                                 2.4             2.3
========================================  ==============  ==============
hold-repair cells, share of cell area     1.75%           1.64%
skew, func, slow: clk_core, clk_pkt       0.283, 0.388    0.254, 0.302
insertion, slow: clk_core, clk_pkt        2.181, 1.840    2.760, 1.802
clock report, last sink, slow             2.189, 1.844    2.777, 1.804
spread over all domains, shift, slow      0.388           0.302
flow against sign-off, hold               0.010 ns        0.002 ns
crosstalk, worst setup and hold           +0.012, +0.024  +0.092, +0.014
noise, worst share of threshold           0.936           0.926
spare clusters, worst distance            236, 87.9 um    233, 87.6 um
scan flops in eight chains                12,518          12,518
utilization, routed                       58.64%          58.80%
========================================  ==============  ==============

The flow's hold figure against the sign-off's is 0.00997 ns, in capture at
the slow corner (flow 0.2416 ns, sign-off 0.2316 ns), within the margin of
0.010 ns. The noise bound's worst net is a tied reset net (0.936, capture,
fast); test nets reach 0.728, synchronizer inputs 0.604 and clock nets 0.369.

Power
-----

``power/`` holds the sign-off's per-instance power of this run split by kind
of cell and by unit (``make power-breakdown VARIANT=s8_gated``). The total is
47.27 mW: flops on a free clock 19.90 mW, flops behind a gate 3.39, the
clock tree above the gates 14.17 (14.60 on 2.3) and the 863 gates 1.43.

Not checked here
----------------

The ECO stages and trials of releases 1.0 to 2.3 were not run on this layout;
2.3's crosstalk hold list is not read by this build. The picture
``routed.png`` is ``make routed-picture VARIANT=s8_gated`` of the development
build, whose DEF equals this run's. The thinnest figures of the run are the
scan inputs' func setup (+0.036 ns) and shift hold (+0.026 ns), the flow
against the sign-off in hold (0.00997 ns against 0.010 ns) and the tied reset
net's noise (0.936).
