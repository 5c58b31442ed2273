Release 2.1: the clock-gated eight-stream block signed off from a clean checkout
================================================================================

``make signoff`` ran in a clean clone of commit 7816873 with an empty
``build/`` and an empty ``HOME``, at 8 threads: releases 1.0 to 1.3 and 2.0
from synthesis, their DEF and GDS compared with ``flow/release_records.txt``,
the clock-gated build from synthesis to its GDS (``make VARIANT=s8_gated
gds``), the whole sign-off of ``ingoda_tae_s8_gated`` with ``--record``, and
``make s8-checks VARIANT=s8_gated`` judged against the design's rows of
``signoff/pending``. It took 95 min 23 s. The gated layout came out byte for
byte as the development build's (DEF SHA-256 d4cddcd8..., GDS content digest
c1534208..., now 2.1's rows of ``flow/release_records.txt``).

.. code-block:: text

   release 2.0: s8/final/ingoda_tae.gds equals the record (gds-content)
   release compare: PASS, 10 views of build

   PASS  slack        57 of 57 items passed, 235 s
   PASS  power        6 of 6 items passed, 824 s
   PASS  drc          3 of 3 items passed, 2762 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ingoda_tae_s8_gated: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   LISTED ingoda_tae_s8_gated/clock-tree: clock_skew_shift_slow_scan_clk_ns 0.869, row <= 0.87
   LISTED ingoda_tae_s8_gated/clock-report: clock_spread_shift_slow_scan_clk_ns 0.870, row <= 0.87
   OWN CHECKS OPEN: all that failed is listed in signoff/pending: ingoda_tae_s8_gated/clock-tree, ingoda_tae_s8_gated/clock-report
   make signoff exit 0 after 5723 s

The five goals are the aggregate rate (90 MS/s), the release latency (13
cycles, at most 14), the frozen outline's die area (5,864,253 um2, at most
5,865,000), the workload power (46.97 mW, at most 55) and the cell area
(1,477,923 um2, at most 1,511,700).

Timing
------

==========  ======================  =====================
mode        setup, slow/typ/fast    hold, slow/typ/fast
==========  ======================  =====================
func        +0.106 / +1.618 /       +0.242 / +0.153 /
            +2.432 ns               +0.074 ns
shift       +11.312 / +14.232 /     +0.348 / +0.193 /
            +15.806 ns              +0.095 ns
capture     +11.312 / +14.232 /     +0.242 / +0.153 /
            +15.806 ns              +0.074 ns
==========  ======================  =====================

The worst func setup at every corner starts at ``scan_in[2]``. Without the
scan ports and the SCD pins (``make functional-margin``) func setup is
+0.156 / +1.619 / +2.432 ns, from the output registers to ``m_axis_tuser``
and ``m_axis_tdata``. That is less than 2.0's +0.731 ns at slow, since
``clk_core``'s insertion grew from 2.030 to 2.292 ns and the output budget
counts from the clock at the pin.

Power
-----

The sign-off's per-instance power of both release runs, split by
``make power-breakdown`` (the tables of this run in ``power/``, those of 2.0
in run ``2026-12-26_s8_power_breakdown``):

=====================================  ============  ============
kind of cell                           2.0 (mW)      2.1 (mW)
=====================================  ============  ============
flops on a free clock                  47.14         19.90
flops behind a clock gate              0.75          3.39
clock tree (buffers, muxes)            22.39         13.72
clock gates                            0.04          1.42
data buffers and delay cells           2.70          2.89
other logic                            3.85          4.24
SRAMs                                  0.97          0.97
spare cells and decap                  0.09          0.43
total                                  77.93         46.97
=====================================  ============  ============

========================================  ============  ============
unit                                      2.0 (mW)      2.1 (mW)
========================================  ============  ============
no unit (clock tree, repair, top level)   24.32         15.88
``u_farrow_interpolator``                 13.50         12.57
``u_epoch_scheduler``                     8.89          4.19
``u_sequence_checker``                    7.47          1.00
``u_timestamp_mapper``                    5.11          1.20
``u_ingress_parser``                      4.66          4.18
``g_buffer[*]`` (SRAMs included)          4.17          2.97
``u_rate_table``                          3.68          0.62
``u_write_controller``                    3.60          1.52
all other units                           2.53          2.84
========================================  ============  ============

The plan expected about 45 mW. The gates save 24.6 mW in the flops and
8.7 mW in the clock tree, and cost 1.4 mW of their own (860 gates, about
1.6 uW each at the typical corner), 0.34 mW in the closed spare gates and a
little in the added hold cells. The interpolator's pipeline loads every cycle and stays on
the free clock, and so do the ingress parser's port registers, so these two
units are most of the flops' remaining 19.9 mW.

Own checks
----------

Every own check of 2.0 ran on the layout and passed but the two listed ones:
utilization (58.71% routed; 49.85% of the L at the floorplan, 51.15% with the
spares, at most 53%), the clock tree by domain (func slow: skew 0.258, 0.306,
0.042 and 0.080 ns, insertion of ``clk_core`` 2.292 and of ``clk_pkt``
2.062 ns), hold repair (2.12% of the cell area), the four-state reset
simulation, the spare list and coverage (234 clusters, each with its spare
gate, 88.0 um at worst), the scan flush through all eight chains, layers, the
floorplan against the frozen record, the hand-off timing against the sign-off
(0.00 ps from the mode SDCs and from the nine per-corner SDCs), the
functional margin, the correlation with the extraction factors (hold
+0.006 ns, func setup -0.007 ns), the crosstalk bound in OpenSTA (no miss,
worst setup +0.060 ns and hold +0.056 ns, factor 1 within 0.04 ps) and its
check, and the noise bound (0.820 of the threshold at worst, on a
synchronized reset; test nets 0.642).

The two listed misses are one figure: the spread of the clock arrivals over
all four domains in shift at the slow corner, 0.869 ns by the clock tree check
and 0.870 ns by the clock report, against 0.6 ns. ``clk_core``'s scan branch
leads the deepest domain by up to 0.6 ns so that its chains' scan inputs keep
a window between their shift hold and their func setup (run
``2026-12-26_s8_gated_layout``). Each chain lies in one domain, and capture's
crossings are timed and met by the sign-off.

Not run here: the spare gate trial (run ``2026-12-26_s8_gated_spare_trial``,
on the same layout), ``make signoff-2.0`` and ``make signoff-1.3``, and the
CI, which passed separately on a clean clone of commit 26320fc in 609 s.
