Release 2.3: the clock-gated block from the twice-repaired RTL
==============================================================

``make signoff`` ran in a clean clone of commit 4ddbbcf with an empty
``build/`` and an empty ``HOME``, at 8 threads for the flow and 8 jobs for
the sign-off: the clock-gated build from synthesis to its GDS, the whole
sign-off of ``ingoda_tae_s8_gated`` with ``--record``, and ``make s8-checks
VARIANT=s8_gated`` judged against the design's rows of ``signoff/pending``.
It took 87 min 24 s. The layout came out byte for byte as the development
build's (DEF SHA-256 0ff68c23..., GDS content digest 5dc03444..., now 2.3's
rows of ``flow/release_records.txt``).

.. code-block:: text

   PASS  slack        57 of 57 items passed, 427 s
   PASS  power        6 of 6 items passed, 418 s
   PASS  gatesim      24 of 24 items passed, 1431 s
   PASS  mutants      2 of 2 items passed, 1740 s
   PASS  drc          3 of 3 items passed, 3265 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ingoda_tae_s8_gated: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   LISTED ingoda_tae_s8_gated/clock-tree: clock_insertion_func_slow_clk_core_ns 2.760, row <= 2.78
   LISTED ingoda_tae_s8_gated/clock-report: clock_last_sink_func_slow_clk_core_ns 2.777, row <= 2.78
   OWN CHECKS OPEN: all that failed is listed in signoff/pending: ingoda_tae_s8_gated/clock-tree, ingoda_tae_s8_gated/clock-report
   make signoff exit 0 after 5244 s

First layout
------------

The first whole run, ``make signoff`` from a clean clone of a046f7c (the
repaired RTL and the new tests, 2.2's flow), also ended ``SIGNOFF PASS``
(setup +0.115 ns and hold +0.080 ns at worst, 47.69 mW, 1,458,707 um2), but
its own checks failed on three counts that no pending row covered:

.. code-block:: text

   MISS func_slow hold u_ingress_parser.last_index[10]$_DFFE_PP0P_/D -0.0585 ns
   crosstalk check: FAIL, 7 misses not excepted, 0 faults
   FAIL net12373 (test) peak over threshold: capture slow 1.437, capture typ 1.425, capture fast 1.405
   noise bound: FAIL
   MISS clk_core insertion delay 2.745 ns over 2.7 ns

Seven parser registers behind ``s_axis_tdata`` missed hold by 0.007 to
0.059 ns under the crosstalk bound, each with at least 1.88 ns of setup. The
ECO stage now puts a ``sg13g2_dlygate4sd1_1`` in front of each, from the
bound's REPAIR lines kept in ``flow/crosstalk_hold_repairs_s8_gated.txt``.

Six ``scan_en`` leaf nets of 220 to 510 um on size-1 buffers were over their
noise threshold. The hold repair after the clock tree had put a delay cell
right behind ``scan_en``'s input inverter, and the noise drivers' walk stops
at any cell that is no buffer or inverter, so before routing it sized 19
cells of the test trees (1,248 on 2.2). Walking through the delay cell at the
route stage sized 1,471 cells and left 3 gcell edges over capacity after the
hold repair at global route, one more than allowed. The ECO stage therefore
walks the whole trees on the routed database and also sizes leaves whose net
spans more than 100 um: 1,650 cells, 5,302 nets routed again, no marker.

``clk_core``'s tree came out three levels deeper than on 2.2 and is listed
(see the physical plan, Repairs (release 2.3)). On the same layout the shift
spread over all domains, 2.2's listed miss, fell to 0.304 ns.

Timing
------

==========  ======================  =====================
mode        setup, slow/typ/fast    hold, slow/typ/fast
==========  ======================  =====================
func        +0.109 / +1.610 /       +0.100 / +0.145 /
            +2.444 ns               +0.089 ns
shift       +11.806 / +14.452 /     +0.158 / +0.104 /
            +15.949 ns              +0.080 ns
capture     +11.806 / +14.452 /     +0.158 / +0.104 /
            +15.949 ns              +0.080 ns
==========  ======================  =====================

Without the scan ports and the SCD pins (``make functional-margin``) func
setup at the slow corner is +0.328 ns, from the output registers to the
``m_axis`` pins. ``scan_enable/`` holds ``make scan-enable-paths`` on this
layout: worst ``scan_en`` setup +14.295, +15.880 and +16.776 ns and hold
+0.235, +0.143 and +0.084 ns at slow, typical and fast.

========================================  ==============  ==============
own check                                 2.3             2.2
========================================  ==============  ==============
hold-repair cells, share of cell area     1.64%           1.71%
skew, func, slow: clk_core, clk_pkt       0.254, 0.302    0.377, 0.313
insertion, slow: clk_core, clk_pkt        2.760, 1.802    2.161, 1.828
spread over all domains, shift, slow      0.302           0.825 (listed)
flow against sign-off, hold               0.002 ns        0.005 ns
crosstalk, worst setup and hold           +0.092, +0.014  +0.154, +0.007
noise, worst share of threshold           0.926           0.685
spare clusters, worst distance            233, 87.6 um    233, 87.9 um
scan flops in eight chains                12,518          12,492
utilization, routed                       58.80%          58.50%
========================================  ==============  ==============

Power
-----

``power/`` holds the sign-off's per-instance power of this run split by kind
of cell and by unit (``make power-breakdown VARIANT=s8_gated``). The total is
47.69 mW: flops on a free clock 19.88 mW, flops behind a gate 3.39, the
clock tree above the gates 14.60 (13.29 on 2.2) and the 863 gates 1.43.

Not checked here
----------------

The ECO stages and trials of releases 1.0 to 2.2 were not run on this layout.
The picture ``routed.png`` is ``make routed-picture VARIANT=s8_gated`` of the
development build, whose DEF equals this run's. The test trees' noise
(0.926 of the threshold) and the crosstalk bound's worst hold (+0.014 ns)
are the thinnest figures of the run. The clock tree was not built again to
bring ``clk_core``'s insertion under 2.7 ns.
