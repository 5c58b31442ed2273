Eight-stream derivative: second full pass
=========================================

The first pass (``2026-12-26_s8_pass1``) passed the sign-off but missed two
own checks. Commit cdbea4e builds the fixes into the derivative's flow: the ECO
stage tops the spare clusters up where repair moved or added a cell out of
reach, the route stage buffers each synchronizer input that a flop drives and
gives the test trees' inner buffers and inverters size 4, and global routing
keeps 30% of Metal2 in hand (physical plan, Eight-stream derivative).
``make gds VARIANT=s8`` rebuilt the layout on the frozen floorplan at 8
threads (final DEF SHA-256 1269897d..., the same from a second build folder),
and ``routed.png`` is its picture (generated).

.. code-block:: text

   route: 47 synchronizer inputs buffered, 1179 test tree cells resized
   global route: 0 gcell edges over capacity
   spare_base: 6 more clusters, 96 cells, 1730.9 um2, every target within 87.8 um of a centre
   eco: 0 router markers

The whole sign-off of that layout (``--record``, started on commit cdbea4e;
its rows of ``runs/signoff.csv`` were committed in 6dd1002) passed:

.. code-block:: text

   PASS  size         2 of 2 items passed, 11 s
   PASS  slack        57 of 57 items passed, 239 s
   PASS  clocks       24 of 24 items passed, 494 s
   PASS  routing      6 of 6 items passed, 1022 s
   PASS  drc          3 of 3 items passed, 2818 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ingoda_tae_s8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========  =======  =========  ===========================================================
mode       corner   slack      path
=========  =======  =========  ===========================================================
func       slow     +0.098     setup, ``scan_in[0]`` to an interpolator ``center_delay`` register/SCD
func       slow     +0.213     hold, ``g_buffer[7]``'s ``port_a_data[20]`` to its SRAM's A_DIN[20]
func       typical  +1.629     setup, ``scan_in[2]`` to ``u_epoch_scheduler.pending_mu[87]``/SCD
func       typical  +0.136     hold, ``g_buffer[6]``'s ``port_a_address[5]`` to A_ADDR[5]
func       fast     +2.458     setup, ``scan_in[2]`` to ``pending_mu[87]``/SCD
func       fast     +0.091     hold, ``g_buffer[6]``'s ``port_a_address[5]`` to A_ADDR[5]
shift      slow     +11.824    setup, ``s_axis_tdata[1]`` to ``u_ingress_parser.last_index[15]``
shift      slow     +0.193     hold, ``scan_in[2]`` to ``pending_mu[87]``/SCD
shift      typical  +14.474    setup, ``s_axis_tdata[1]`` to ``last_index[15]``
shift      typical  +0.095     hold, ``scan_in[1]`` to ``g_history[7].taps[30]``/SCD
shift      fast     +15.956    setup, ``s_axis_tdata[1]`` to ``last_index[15]``
shift      fast     +0.032     hold, ``scan_in[0]`` to the ``center_delay`` register/SCD
capture    all      as shift   the same paths and figures
=========  =======  =========  ===========================================================

Other sign-off figures: die area 5,864,253 um2, 65,975 cells after synthesis
and 81,464 placed, 90.0 MS/s and 13 cycles, static drop 0.18% on VDD,
80.2 mW. The func setup at slow fell from +0.148 to +0.098 ns, on a scan input
path; hold at fast in shift and capture rose from +0.023 to +0.032 ns.

``make s8-checks`` (12 min 32 s at 4 threads) passed every own check:

.. code-block:: text

   utilization: PASS, 58.99% of the L in ingoda_tae.def, +6.99 points from the floorplan's 52%
   FIGURE clock_skew_func_slow_clk_core_ns 0.220
   FIGURE clock_insertion_func_slow_clk_core_ns 1.842
   FIGURE clock_insertion_func_slow_clk_pkt_ns 1.626
   hold repair: PASS, 1.23% of the standard-cell area
   reset-x: PASS
   spare coverage: PASS, every target within 100 um of a cluster
   scan flush: PASS, 8 chains, 12487 flops, 468 spare flops off the chains
   layers: PASS, nothing on TopMetal2 or TopVia2
   check_floorplan: floorplan and scan targets met
   handoff timing: PASS              (3.83 ps at worst)
   correlation: PASS                 (setup 0.007 ns, hold 0.008 ns)
   crosstalk: PASS, no miss under the corrected bound
   crosstalk check: PASS, 9 sessions, 0 excepted misses
   SUMMARY test nets 2061 worst ratio slow 0.971 typ 0.966 fast 0.955 (worst net2122 func slow) over 0
   SUMMARY synchronizer_input nets 133 worst ratio slow 0.696 typ 0.689 fast 0.675 (worst _4131_ func slow) over 0
   noise bound: PASS
   s8 checks passed

The crosstalk and noise bounds read the hand-off extraction of
``build/handoff_s8``, whose factor-1 timing lies within 3.82 ps of the
sign-off's in every mode and corner. Under the corrected bound the worst setup
is +0.076 ns (func slow) and the worst hold +0.019 ns. The floorplan check
found the rebuilt floorplan equal to the frozen one, the L at 0.5215 with the
spare cells, and the LEF's 149 pins equal to 1.3's in names, kinds, layers and
edges.

Still to watch: the test net at 0.971 of its threshold, and the scheduler's
selects near (400, 1065) um, the block's tightest spot in global routing
(111% of what detailed routing can fill).
