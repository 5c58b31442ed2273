Release 1.2: ECO 2 signed off from a clean checkout
===================================================

Commit 0fc8e55 was cloned into an empty folder with an empty ``build/``, and
``make signoff`` ran there at 8 threads: the flow from synthesis to release
1.0's GDS, ECO 1 on its final database, the crosstalk bound on release 1.1
with its analysis, ECO 2 on release 1.1's final database, the comparison of
1.0's and 1.1's rebuilt DEF and GDS with ``flow/release_records.txt``, the
whole sign-off of ``ingoda_tae_eco2`` with ``--record``, and ECO 2's own
checks. ``make handoff`` and ``make eco2-picture`` followed, and
``scripts/spare_map.py`` drew ``spares.svg`` from the hand-off's spare list
(generated, as is ``routed.png``). The whole ``make signoff`` took 75 min
35 s, of which ECO 2 took 1,180 s.

.. code-block:: text

   release 1.0: flow/final/ingoda_tae.def equals the record (sha256)
   release 1.0: flow/final/ingoda_tae.gds equals the record (gds-content)
   release 1.1: eco1/final/ingoda_tae.def equals the record (sha256)
   release 1.1: eco1/final/ingoda_tae.gds equals the record (gds-content)
   release compare: PASS, 4 views of build

   PASS  frozen       8 of 8 items passed, 314 s
           note: logic: frozen.except allows 330 changes
   PASS  slack        57 of 57 items passed, 274 s
   PASS  lvs          10 of 10 items passed, 844 s
   PASS  drc          3 of 3 items passed, 2457 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ingoda_tae_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   ECO 2 checks passed

The record check wrote the ``ingoda_tae_eco2`` row of ``runs/signoff.csv``.
The rows of releases 1.0 and 1.1 came out unchanged. The whole sign-offs of
1.0 and 1.1 (``make signoff-1.0``, ``make signoff-1.1``) were not run again,
since both layouts rebuilt to their records.

ECO 2
-----

.. code-block:: text

   eco2: round 1, 49 released nets changed beside ties, 2 repairs dropped, sites chosen again
   eco2: round 2, 18 released nets changed beside ties, 0 repairs dropped, sites chosen again
   eco2: round 3, 6 released nets changed beside ties, 0 repairs dropped, sites chosen again
   eco2: round 4, 4 released nets changed beside ties, 0 repairs dropped, sites chosen again
   eco2: round 5, 1 released nets changed beside ties, 0 repairs dropped, sites chosen again
   spare_sites: 165 clusters, 2640 cells, 47600.8 um2, worst target 97.6 um from a cluster, widest cluster spread 89.7 um
   eco2: 0 router markers with the spares placed
   eco2: 12 crosstalk hold cells, 174.2 um2
   eco2: 330 tie nets
   eco2: 0 router markers
   eco2: 0 released nets changed by the tie routing

The sign-off's ``[frozen]`` check against release 1.1's DEF passed every keep
(ports, pins, pin order, outline, logic, clock tree and placement), with
``cells_added`` 2,652 (2,640 spares and 12 delay cells), ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0, and ``nets_rerouted`` 354. The DEF
comparison gives the same count and names each net:

.. code-block:: text

   def compare: PASS, 66849 kept cells unmoved, 2652 cells added, 354 changed nets (330 tie, 24 repair)
   sign-off nets_rerouted 354 in build/signoff/ingoda_tae_eco2/report.json

Own checks
----------

.. code-block:: text

   spare list: 2640 spare cells in 165 clusters, 47600.8 um2, 330 flops, written to build/handoff/ingoda_tae.spares.csv
   spare coverage: PASS, every target within 100 um of a cluster
   scan flush: PASS, 8 chains, 10417 flops, 330 spare flops off the chains
   hold repair: PASS, 1.33% of the standard-cell area, report in build/handoff/hold_repair.rpt
   lef compare: PASS, size and 149 pins with 191 shapes are equal
   release compare: PASS, 314 figures of 1.2 explained against 1.1
   crosstalk: 21 setup and 4 hold misses under the bound, measured and not failing

The hand-off views reproduce the sign-off's worst setup and hold within
2.57 ps in every mode and corner. The flow's extraction reads at most
0.010 ns more hold slack and 0.039 ns more setup slack than the sign-off.
Release 1.1's figures for the comparison are its release run's sign-off
figures (``runs/2026-12-25_release_1.1/signoff_figures.json``, written by
``make recorded-figures`` from that run's report) and its own clock and
hold-repair checks, rebuilt in this run.

Before and after
----------------

=======================================  ========================  ========================
figure                                   1.1                       1.2
=======================================  ========================  ========================
setup, func, slow / typical / fast (ns)  +0.101 / +1.603 / +2.432  +0.101 / +1.603 / +2.432
hold, func, slow / typical / fast (ns)   +0.249 / +0.156 / +0.097  +0.250 / +0.157 / +0.099
hold, shift, fast (ns)                   +0.083                    +0.083
cell area (um2)                          1,193,567                 1,241,342
placed cells                             66,843                    69,495
utilization, sign-off                    43.97%                    44.97%
wire length (um)                         3,845,513                 3,869,694
power (mW)                               66.61                     66.62
static drop on VDD                       0.15%                     0.15%
hold repair                              1.37%                     1.33%
=======================================  ========================  ========================

Not run here: the density rules, LVS of the trial change, and the whole
sign-offs of 1.0 and 1.1.
