Release 2.2: the repaired clock-gated block signed off from a clean checkout
============================================================================

``make signoff`` ran in a clean clone of commit 3bc6233 with an empty
``build/`` and an empty ``HOME``, at 8 threads for the flow and 6 jobs for
the sign-off: the clock-gated build from synthesis to its GDS (``make
VARIANT=s8_gated gds``), the whole sign-off of ``ingoda_tae_s8_gated`` with
``--record``, and ``make s8-checks VARIANT=s8_gated`` judged against the
design's rows of ``signoff/pending``. It took 118 min 30 s, beside a
development run of the same layout. The layout came out byte for byte as the
development build's on a83c88c (DEF SHA-256 17f499ff..., GDS content digest
66fd257e..., now 2.2's rows of ``flow/release_records.txt``).

.. code-block:: text

   PASS  slack        57 of 57 items passed, 623 s
   PASS  power        6 of 6 items passed, 2894 s
   PASS  gatesim      24 of 24 items passed, 2911 s
   PASS  mutants      2 of 2 items passed, 3346 s
   PASS  drc          3 of 3 items passed, 4028 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ingoda_tae_s8_gated: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   
   LISTED ingoda_tae_s8_gated/clock-tree: clock_skew_shift_slow_scan_clk_ns 0.825, row <= 0.87
   LISTED ingoda_tae_s8_gated/clock-report: clock_spread_shift_slow_scan_clk_ns 0.822, row <= 0.87
   OWN CHECKS OPEN: all that failed is listed in signoff/pending: ingoda_tae_s8_gated/clock-tree, ingoda_tae_s8_gated/clock-report
   make signoff exit 0 after 7110 s

The five goals are the aggregate rate (90 MS/s), the release latency (13
cycles, at most 14), the frozen outline's die area (5,864,253 um2, at most
5,865,000), the workload power (46.26 mW, at most 55) and the cell area
(1,468,193 um2, at most 1,511,700). The run judged the own checks against
the pending rows' bound of 0.87 ns; the rows now hold 0.83 ns, which the
same figures meet.

Timing
------

==========  ======================  =====================
mode        setup, slow/typ/fast    hold, slow/typ/fast
==========  ======================  =====================
func        +0.160 / +1.668 /       +0.188 / +0.141 /
            +2.487 ns               +0.098 ns
shift       +11.853 / +14.577 /     +0.330 / +0.199 /
            +16.027 ns              +0.114 ns
capture     +11.853 / +14.577 /     +0.188 / +0.141 /
            +16.027 ns              +0.098 ns
==========  ======================  =====================

The worst func setup at every corner starts at ``scan_in[2]``. Without the
scan ports and the SCD pins (``make functional-margin``) func setup at the
slow corner is +0.493 ns, from the output registers to ``m_axis_tuser``
(+0.156 on 2.1), because ``clk_core``'s insertion fell from 2.292 to
2.161 ns. Capture now times ``scan_en``: ``scan_enable/`` holds ``make
scan-enable-paths`` on this layout and, with the same capture SDC, on 2.1's
(worst hold -0.073, -0.082 and -0.091 ns there; +0.894, +0.502 and +0.318
ns here).

======================================  ==============  ==============
own check                               2.2             2.1
======================================  ==============  ==============
hold-repair cells, share of cell area   1.71%           2.12%
skew, func, slow: clk_core, clk_pkt     0.377, 0.313    0.258, 0.306
insertion, slow: clk_core, clk_pkt      2.161, 1.828    2.292, 2.062
spread over all domains, shift, slow    0.825 (listed)  0.869 (listed)
flow against sign-off, hold             0.005 ns        0.006 ns
crosstalk, worst setup and hold         +0.154, +0.007  +0.060, +0.056
noise, worst share of threshold         0.685           0.820
spare clusters, worst distance          233, 87.9 um    234, 88.0 um
scan flops in eight chains              12,492          12,487
utilization, routed                     58.50%          58.71%
======================================  ==============  ==============

Power
-----

``power/`` holds the sign-off's per-instance power of this run split by kind
of cell and by unit (``make power-breakdown VARIANT=s8_gated``). The total is
46.26 mW: flops on a free clock 19.85 mW, flops behind a gate 3.41, the
clock tree above the gates 13.29, the 860 gates 1.42 and the interpolator's
unit 12.45 in all.

Not checked here
----------------

The ECO stages and trials of releases 1.0 to 2.1 were not run on this layout;
they build at commit 495bee5. The picture ``routed.png`` is ``make
routed-picture VARIANT=s8_gated`` of the development build, whose DEF equals
this run's. The crosstalk bound's worst hold, +0.007 ns, is the thinnest
figure of the run and has no margin of its own beyond the bound.
