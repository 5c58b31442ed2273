Eight-stream derivative: first full pass
========================================

The derivative (``NUM_STREAMS`` = 8, sign-off ``ingoda_tae_s8``) was built by
``make gds VARIANT=s8`` from synthesis to the GDS in ``build/s8`` at 8
threads: 65,983 cells after synthesis (``units.rpt`` beside this file, 57,183
at six streams), 228 spare clusters placed with the logic, eight scan chains,
the clock trees under the clock routing rule, capture timed, hold repair,
routing with no router marker, decap fill and the GDS. The whole flow takes
about 2 min 40 s, and a second build from the same commit gave the same DEF
(SHA-256 d128b86e...). ``routed.png`` is the routed block (``make
routed-picture VARIANT=s8``, generated).

The whole sign-off ran twice on this layout. The first run (commit 21f3de7)
failed only on the bench and what follows from it: at eight streams the bench
of that commit missed one ``clk_ref`` reset case on stream 7 and read
89.933 MS/s, and the record check had no row yet. The bench was then made to
work at both stream counts (specification, Stream count), and the second run
(commit 08a9f8e, ``--record``) passed:

.. code-block:: text

   SIGNOFF FAIL ingoda_tae_s8 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, goals, record; not applicable: frozen, rebuilt, levels, faults

   PASS  size         2 of 2 items passed, 12 s
   PASS  bench        18 of 18 items passed, 40 s
   PASS  slack        57 of 57 items passed, 413 s
   PASS  clocks       24 of 24 items passed, 1290 s
   PASS  routing      6 of 6 items passed, 1190 s
   PASS  mutants      2 of 2 items passed, 1482 s
   PASS  drc          3 of 3 items passed, 2633 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ingoda_tae_s8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths of the second run, by mode and corner:

=========  =======  =========  ===========================================================
mode       corner   slack      path
=========  =======  =========  ===========================================================
func       slow     +0.148     setup, ``scan_in[3]`` to ``g_buffer[4]``'s ``port_a_data[30]``/SCD
func       slow     +0.219     hold, ``g_buffer[6]``'s ``port_a_data[12]`` to its SRAM's A_DIN[12]
func       typical  +1.662     setup, ``scan_in[0]`` to an interpolator ``center_delay`` register
func       typical  +0.142     hold, ``g_buffer[6]``'s ``port_a_address[5]`` to A_ADDR[5]
func       fast     +2.482     setup, ``scan_in[2]`` to ``u_epoch_scheduler.pending_mu[87]``/SCD
func       fast     +0.090     hold, ``g_buffer[2]``'s ``port_b_write`` to B_MEN
shift      slow     +11.799    setup, ``s_axis_tdata[3]`` to ``u_ingress_parser.malformed_count[0]``
shift      slow     +0.113     hold, ``scan_in[2]`` to ``pending_mu[87]``/SCD
shift      typical  +14.490    setup, ``s_axis_tdata[18]`` to ``malformed_count[0]``
shift      typical  +0.044     hold, ``scan_in[2]`` to ``pending_mu[87]``/SCD
shift      fast     +15.974    setup, ``s_axis_tdata[18]`` to ``malformed_count[0]``
shift      fast     +0.023     hold, ``scan_in[2]`` to ``pending_mu[87]``/SCD
capture    all      as shift   the same paths and figures
=========  =======  =========  ===========================================================

Other sign-off figures: die area 5,864,253 um2 (the bounding box of the
frozen L, 2,427.84 x 2,415.42 um), 65,975 cells after synthesis and 81,344
placed, 90.0 MS/s and 13 cycles of release latency, static drop 0.18% on
VDD, 80.2 mW.

Own checks
----------

``make s8-checks`` ran every own check on the layout after the second
sign-off (12 min 16 s at 4 threads). Two fail:

.. code-block:: text

   utilization: PASS, 58.77% of the L in ingoda_tae.def, +6.77 points from the floorplan's 52%
   clock tree func slow: PASS        (clk_core skew 0.217, insertion 1.824 ns; clk_pkt 0.255, 1.624 ns)
   clock tree shift slow: PASS       (scan_clk skew 0.418, insertion 3.010 ns)
   hold repair: PASS, 1.26% of the standard-cell area
   reset-x: PASS
   spare coverage: FAIL, 4 targets beyond 100 um of a cluster
   MISS logic cells: rebuffer5409 181.9 um from cluster 153
   scan flush: PASS, 8 chains, 12487 flops, 456 spare flops off the chains
   layers: PASS, nothing on TopMetal2 or TopVia2
   floorplan equals the frozen one: die, 207 lines of rows, macros and pins
   check_floorplan: floorplan and scan targets met
   handoff timing: PASS              (3.95 ps at worst)
   correlation: PASS                 (setup 0.030 ns, hold 0.007 ns)
   crosstalk: PASS, no miss under the corrected bound
   crosstalk check: PASS, 9 sessions, 0 excepted misses
   SUMMARY test nets 2064 worst ratio slow 1.143 typ 1.131 fast 1.143 (worst net14617 func slow) over 1
   SUMMARY synchronizer_input nets 125 worst ratio slow 1.326 typ 1.338 fast 1.307 (worst _4162_ func typ) over 4
   s8 checks failed: spare-coverage noise

The crosstalk and noise bounds read the hand-off extraction of
``build/handoff_s8``, whose factor-1 timing is within 4.01 ps of the
sign-off's in every mode and corner. Under the corrected bound the worst
setup is +0.080 ns (func slow) and the worst hold +0.016 ns (shift and
capture fast). The clock nets' worst noise ratio is 0.053.

Two misses stand open for closure. Spare coverage: four repair buffers on the
west edge below the north-west stack lie up to 182 um from a cluster, in a
place that held no logic when the clusters were placed. Noise: four Gray
read-index bits into ``u_pkt_read_index_sync`` and one inverter net of the
test tree exceed their thresholds (up to 1.338). Both fixes that were tried
(rows near the logic as spare targets, 310 to 329 clusters; the clock nets'
rule on the synchronizer inputs or the test tree) pushed global routing over
capacity at the scheduler's wide selects or at the north-west stack's corner,
and were not taken in (physical plan, Eight-stream derivative).

Clock reach. On the first clock tree the insertion to the farthest SRAM clock
pin (``g_buffer[2]``'s B_CLK) is 1.672 ns at the slow corner on the placement
estimate, under the 2.3 ns that would move the stacks or the pin. The pass
therefore froze the outline, the SRAM places and the pins
(``flow/frozen_floorplan_s8.txt``). The LEF pins of the hand-off equal 1.3's
in names, kinds, layers and edges (``scripts/lef_compare.py
--names-and-sides``, 149 pins).
