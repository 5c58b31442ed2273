Release 2.0: the eight-stream block signed off from a clean checkout
====================================================================

``make signoff`` ran twice, each time in a clean clone with an empty
``build/`` at 8 threads: releases 1.0 to 1.3 from synthesis through ECO 3,
their DEF and GDS compared with ``flow/release_records.txt``, the
derivative from synthesis to its GDS (``make VARIANT=s8 gds``), the whole
sign-off of ``ingoda_tae_s8`` with ``--record``, and ``make s8-checks``
judged against the design's rows of ``signoff/pending``.

The first run, on commit 00b2099, took 86 min 17 s, and the second, on commit
1a57a35, 86 min 46 s. Both runs built the same
derivative layout, byte for byte the development build's (DEF SHA-256
e09ef842..., GDS content digest b73e92f3..., now 2.0's rows of
``flow/release_records.txt``), and ended with the same sign-off:

.. code-block:: text

   release 1.0: flow/final/ingoda_tae.def equals the record (sha256)
   ...
   release 1.3: eco3/final/ingoda_tae.gds equals the record (gds-content)
   release compare: PASS, 8 views of build

   PASS  slack        57 of 57 items passed, 237 s
   PASS  routing      6 of 6 items passed, 1332 s
   PASS  drc          3 of 3 items passed, 2977 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ingoda_tae_s8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals are the aggregate rate (90 MS/s), the release latency (13 cycles,
at most 14) and the frozen outline's die area (5,864,253 um2, at most
5,865,000).

The first run's own checks
--------------------------

The first run ended ``OWN CHECKS FAIL`` with five misses:

.. code-block:: text

   MISS handoff-timing failed (handoff-timing Error 1) and is not listed
   MISS handoff-scenario-timing failed (handoff-scenario-timing Error 1) and is not listed
   MISS correlation failed (correlation Error 1) and is not listed
   MISS crosstalk failed (crosstalk Error 1) and is not listed
   MISS crosstalk-check failed (crosstalk-check Error 1) and is not listed

Four of them have one cause. In shift at the slow corner the hand-off
session read the hold of the output ``m_axis_tdata[22]`` as 0.2466 ns, where
the sign-off reads 0.4896 ns (its register hold there, 0.3182 ns, is the
worst). The output budget counts from a reference pin on the ``clk_pkt``
tree, and the router's timer takes that pin's late arrival (2.769 ns) into
the hold check where the sign-off, and OpenSTA on the same views, take the
early one (2.505 ns). On the second pass the register hold had been the worse
figure, so the difference did not show. The hand-off timing sessions now run
in OpenSTA (commit cb06278), which reads the views exactly as the sign-off
does. The crosstalk bound's sessions need the router's database, which
OpenSTA cannot read, so its factor-1 check keeps the one difference of
71.6 ps; it stands in ``signoff/pending`` with that bound, and the crosstalk
check's one fault with it.

The fifth is the flow-to-sign-off correlation: the flow's own extraction
reads 0.013 ns more hold slack than the sign-off at the SRAM data inputs at
the slow corner, over the physical plan's margin of 0.010 ns (release 1.3:
0.011). It is listed with that bound. The ECO stage's hold margin of 0.06 ns
covers it.

The second run
--------------

Commit 1a57a35 carries the OpenSTA sessions, the crosstalk check's fault
count as a figure and the three rows of ``signoff/pending``; nothing that
builds the layout changed. Its run compared ten views with their records,
2.0's new rows among them, and every sign-off figure came out as in the first
run but the RTL simulation's wall time. It wrote the ``ingoda_tae_s8`` rows of
``runs/signoff.csv`` and ended:

.. code-block:: text

   release 2.0: s8/final/ingoda_tae.def equals the record (sha256)
   release 2.0: s8/final/ingoda_tae.gds equals the record (gds-content)
   release compare: PASS, 10 views of build
   ...
   handoff timing: PASS                (0.00 ps, mode and per-corner SDCs)
   LISTED ingoda_tae_s8/correlation: correlation_hold_ns 0.013, row <= 0.013: ...
   LISTED ingoda_tae_s8/crosstalk: crosstalk_correlation_ps 71.56, row <= 71.56: ...
   LISTED ingoda_tae_s8/crosstalk-check: crosstalk_check_faults 1, row <= 1: ...
   SIGNOFF PASS ingoda_tae_s8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OWN CHECKS OPEN: all that failed is listed in signoff/pending: ingoda_tae_s8/correlation, ingoda_tae_s8/crosstalk, ingoda_tae_s8/crosstalk-check

Every other own check passed: utilization, the clock trees in both modes at
three corners, hold repair, the four-state reset, the spare list and
coverage, the scan flush, layers, the floorplan, the hand-off timing from the
mode and the per-corner SDCs, the functional margin, the clock report, the
crosstalk analysis and slews, and the noise bound. The integration notes'
tables of 2.0 were written from this layout's views and sign-off report
(``make handoff-tables-2.0``), and ``routed.png`` comes from
``make VARIANT=s8 routed-picture`` (generated).

Figures of the layout
---------------------

=========  =======  =========  =============================================================
mode       corner   slack      path
=========  =======  =========  =============================================================
func       slow     +0.106     setup, ``scan_in[2]`` to ``u_epoch_scheduler.pending_mu[87]``/SCD
func       slow     +0.240     hold, ``g_buffer[4]``'s ``port_a_data[9]`` to its SRAM's A_DIN[9]
func       typical  +1.650     setup, ``scan_in[0]`` to an interpolator ``center_delay`` register/SCD
func       typical  +0.152     hold, ``g_buffer[5]``'s ``port_a_data[15]`` to A_DIN[15]
func       fast     +2.486     setup, ``scan_in[1]`` to ``g_history[7].taps[30]``/SCD
func       fast     +0.096     hold, ``g_buffer[6]``'s ``port_b_read`` to B_REN
shift      slow     +12.425    setup, ``s_axis_tdata[1]`` to ``u_ingress_parser.last_index[15]``
shift      slow     +0.318     hold, ``scan_in[0]`` to the ``center_delay`` register/SCD
shift      typical  +14.854    setup, as at slow
shift      typical  +0.138     hold, as at slow
shift      fast     +16.217    setup, as at slow
shift      fast     +0.052     hold, as at slow
capture    all      as shift   but hold at slow and typical: +0.240 and +0.138 ns
=========  =======  =========  =============================================================

In func mode every corner's worst setup starts at a scan input and ends at an
SCD pin, whose half-period budget is a placeholder while ``scan_en`` is low.
``make functional-margin`` leaves those paths out (the scan ports and the
12,955 SCD pins, found by query) and times the rest on the hand-off views:

=======  ===========  ==========  ====================================================================
corner   setup        hold        worst functional setup path
=======  ===========  ==========  ====================================================================
slow     +0.731       +0.240      ``g_channel[0].h2[9]`` to ``g_channel[0].h1_low[21]`` (interpolator)
typical  +1.992       +0.152      ``u_ingress_parser.s_axis_tready`` to its port
fast     +2.544       +0.096      ``u_ingress_parser.s_axis_tready`` to its port
=======  ===========  ==========  ====================================================================

Other figures: 65,975 cells after synthesis and 82,090 placed, 77.9 mW on
the workload, static drop 0.14% on VDD, 0 router markers and 0 DRC
violations, utilization of the L 59.45% routed, hold repair 1.26% of the cell
area (0.65% at slow, 0.21% at fast, 0.24% at both, 0.17% in the ECO stage),
skew at slow 0.233 ns (``clk_core``) and 0.240 ns (``clk_pkt``), insertion
2.030 and 1.539 ns, 237 spare clusters (3,792 cells) with every target within
87.8 um, eight scan chains of 1,551, 1,551, 1,549, 2,091, 2,091, 2,089, 1,420
and 145 flops with 474 spare flops off them, and the floorplan equal to its
frozen record.

Crosstalk and noise
-------------------

Under the corrected bound on the hand-off extraction no endpoint misses in
any mode or corner: the worst setup is +0.077 ns (func, slow) and the worst
hold +0.052 ns. The bound's parasitics are the hand-off's, whose factor-1
timing equals the sign-off's in OpenSTA (0.00 ps).

.. code-block:: text

   SUMMARY clock nets 2249 worst ratio slow 0.150 typ 0.157 fast 0.157 over 0
   SUMMARY reset_synchronized nets 1709 worst ratio slow 0.726 typ 0.697 fast 0.660 over 0
   SUMMARY reset_tied nets 563 worst ratio slow 0.452 typ 0.519 fast 0.589 over 0
   SUMMARY test nets 2097 worst ratio slow 0.732 typ 0.660 fast 0.600 over 0
   SUMMARY synchronizer_input nets 133 worst ratio slow 0.828 typ 0.838 fast 0.840 over 0
   noise bound: PASS

The worst test net of the second pass sat at 0.971 of its threshold. On this
layout the test trees' inner drivers are size 8, as are the drivers of the
tied-clear trees and the buffers after the flops that drive synchronizer
inputs (physical plan, Eight-stream derivative). At size 4 each closure build
left some net of these classes at its threshold, because the strong drivers
also set the edges that their neighbours see; at size 8 the worst ratio is
0.840, on a synchronizer input, and the test nets' worst is 0.732.

Not checked here: the whole sign-offs of releases 1.0 to 1.3 were not run
again, since their layouts rebuilt to their records (``make signoff-1.3`` and
the earlier targets keep them).
