Release 1.3: ECO 3 signed off from a clean checkout
===================================================

Commit 4f3889f was cloned into an empty folder with an empty ``build/``, and
``make signoff`` ran there at 8 threads: the flow from synthesis to release
1.0's GDS, ECO 1, ECO 2 (with its hold-repair list from
``flow/eco2_crosstalk_repairs.txt``), ECO 3 from ``flow/eco3_changes.txt``,
the comparison of 1.0's, 1.1's and 1.2's rebuilt DEF and GDS with
``flow/release_records.txt``, the whole sign-off of ``ingoda_tae_eco3`` with
``--record``, and ECO 3's own checks (hand-off, spares, every own check of
release 1.2, release 1.2's figures, the release comparison, the crosstalk
bound and check, the noise bound). ``make eco3-picture`` followed
(``routed.png``, generated). ``signoff_figures.json`` holds the run's sign-off
figures for the next release's comparison (``make recorded-figures``). The
whole ``make signoff`` took 76 min 24 s, of which ECO 2 took 1,086 s and ECO 3
about 20 s. It exited with status 2, because one own check failed (see below).

.. code-block:: text

   release 1.0: flow/final/ingoda_tae.def equals the record (sha256)
   release 1.0: flow/final/ingoda_tae.gds equals the record (gds-content)
   release 1.1: eco1/final/ingoda_tae.def equals the record (sha256)
   release 1.1: eco1/final/ingoda_tae.gds equals the record (gds-content)
   release 1.2: eco2/final/ingoda_tae.def equals the record (sha256)
   release 1.2: eco2/final/ingoda_tae.gds equals the record (gds-content)
   release compare: PASS, 6 views of build

   eco3: 914 nets to route again
   eco3: 0 router markers
   eco3: 3074 nets moved beside the changed ones

   PASS  frozen       12 of 12 items passed, 222 s
   PASS  slack        57 of 57 items passed, 187 s
   PASS  routing      6 of 6 items passed, 1015 s
   PASS  drc          3 of 3 items passed, 2230 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ingoda_tae_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

ECO 3's final DEF is byte for byte the one of the development build
(SHA-256 f6b6e39e...). The record check wrote the ``ingoda_tae_eco3`` rows of
``runs/signoff.csv``; the rows of 1.0, 1.1 and 1.2 came out unchanged. The
whole sign-offs of 1.0, 1.1 and 1.2 were not run again, since their layouts
rebuilt to their records.

Frozen and DEF comparison
-------------------------

The ``[frozen]`` check against release 1.2's DEF passed every keep (ports,
pins, pin order, outline, placement, base layers, clock tree, logic) with
TopVia1 to TopMetal2 held, ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0 and ``nets_rerouted`` 3,985.

.. code-block:: text

   FIGURE def_changed_nets 3988
   FIGURE def_changed_nets_shapes 3983
   FIGURE def_changed_nets_clock_rule 886
   FIGURE def_changed_nets_victim 28
   FIGURE def_changed_nets_moved_beside_another 3074
   sign-off nets_rerouted 3985 in build/signoff/ingoda_tae_eco3/report.json
   def compare: PASS, components and special nets kept but for 0 shield wires, 3988 changed nets classed

Five nets of the clock rule came out of the router with their released
shapes and only taper marks added; the sign-off's count lies between the
nets with changed shapes and the changed records, as the comparison requires.

Crosstalk and noise
-------------------

.. code-block:: text

   mode     corner  setup f1     bound     corr.       TNS misses    hold f1     bound       TNS misses  setup ps  hold ps
   func     slow      0.0813    0.0767    0.0767    0.0000      0     0.2532    0.2032    0.0000      0     -0.08    +0.21
   func     fast      2.4233    2.4219    2.4219    0.0000      0     0.0506    0.0474    0.0000      0     +0.60    +0.20
   shift    fast     15.9133   15.8621   15.8621    0.0000      0     0.0607    0.0568    0.0000      0     +1.33    -0.02
   capture  fast     15.9133   15.8621   15.8621    0.0000      0     0.0506    0.0474    0.0000      0     +1.33    +0.20
   crosstalk: PASS, no miss under the corrected bound
   crosstalk slews: 0 paths within the margin of a miss, 0 of 0 victims slower than an aggressor that can switch, ...
   crosstalk check: PASS, 9 sessions, 0 excepted misses

   SUMMARY clock nets 1912 worst ratio slow 0.062 typ 0.065 fast 0.066 (worst clknet_leaf_3_u_register_ring__0016_ capture fast) over 0
   SUMMARY reset_pin nets 9 worst ratio slow 0.183 typ 0.186 fast 0.183 (worst net7735 func typ) over 0
   SUMMARY reset_synchronized nets 1308 worst ratio slow 0.663 typ 0.614 fast 0.574 (worst net6263 func slow) over 0
   SUMMARY reset_tied nets 540 worst ratio slow 0.676 typ 0.673 fast 0.664 (worst net293 func slow) over 0
   SUMMARY test nets 1722 worst ratio slow 0.797 typ 0.753 fast 0.745 (worst net2080 func slow) over 0
   SUMMARY synchronizer_input nets 99 worst ratio slow 0.721 typ 0.747 fast 0.739 (worst _3221_ func typ) over 0
   noise bound: PASS

The full table of nine sessions is in the integration notes (Crosstalk
bound, Release 1.3).

Own checks
----------

.. code-block:: text

   spare coverage by kind: PASS, no bin lost beyond 100 um without an allowance
   spare list: 2640 spare cells in 165 clusters, 47600.8 um2, 330 flops, written to build/handoff/ingoda_tae.spares.csv
   spare coverage: PASS, every target within 100 um of a cluster
   hold repair: PASS, 1.33% of the standard-cell area, report in build/handoff/hold_repair.rpt
   handoff timing: PASS                       (mode SDCs and the nine scenario SDCs, 3.81 ps at worst)
   lef compare: PASS, size and 149 pins with 191 shapes are equal
   utilization: PASS, 60.28% of the L in ingoda_tae.def, +8.28 points from the floorplan's 52%
   reset-x: PASS
   scan flush: PASS, 8 chains, 10417 flops, 330 spare flops off the chains
   layers: PASS, nothing on TopMetal2 or TopVia2
   MISS the flow reads 0.011 ns more hold slack than the sign-off, over the margin of 0.010 ns
   correlation: FAIL
   release compare: PASS, 314 figures of 1.3 explained against 1.2
   ECO 3 checks failed: own-checks

The clock tree checks passed in both modes at the three corners, and release
1.2's clock and hold-repair figures were written again for the comparison.
The LEF comparison lists seven pins whose antenna areas changed with the
rerouted nets behind them; their shapes are 1.2's.

Not met: the correlation of the flow's own extraction with the sign-off. It
reads 0.011 ns more hold slack in func and capture at the slow corner, against
the physical plan's margin of 0.010 ns (0.0095 ns on release 1.2). The setup
figure, 0.013 ns, is within its 0.05 ns. No decision of ECO 3 rests on the
flow's extraction: the choice of nets, the crosstalk bound and the hand-off
use the hand-off's. The miss is listed as open.

Release comparison
------------------

Of the 314 figures, 204 differ from release 1.2's, and every one lies within
its rule (``build/compare_1.3/release_compare.rpt``). A few lines:

.. code-block:: text

   hold_slack_func_fast_1p32V_m40C_ns     0.099054   0.050404   -0.04865    0.040518 to 0.060518   hold ok
   clock_skew_ns                          0.248061   0.252018   +0.003957   0.045659 to 0.450463   skew ok
   clock_power_mw                         18.0162    17.9024    -0.113743   16.3008 to 19.4370     power-group ok
   leakage_power_mw                       0.083887   0.083887   +0         (equal)                leakage ok
   release compare: PASS, 314 figures of 1.3 explained against 1.2

The skew rules are loose (about 0.2 ns either way), since they take the
spread of the clock-pin arrival changes.

CI (``.ci/run`` from a clean clone with an empty ``HOME``) passed on commit
8821910 in 264 s.
