Release 1.0: whole sign-off and hand-off from a clean checkout
==============================================================

Commit 1dfa190 was cloned into an empty folder with an empty ``build/``, and
``make signoff`` (synthesis to GDS, the whole sign-off with ``--record``, the
own checks) and then ``make handoff`` ran there at 8 threads. The flow took
2 min 4 s (synthesis 8 s, floorplan 1 s, placement 6 s, clock tree 18 s,
repair 21 s, route 28 s, ECO 29 s, GDS 13 s), the whole ``make signoff``
2,274 s, and ``make handoff`` 7 s, since the own checks had already written
most views.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 36 s
   PASS  crossings    16 of 16 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  slack        39 of 39 items passed, 153 s
   PASS  clocks       19 of 19 items passed, 283 s
   PASS  routing      6 of 6 items passed, 487 s
   PASS  rtl          7 of 7 items passed, 501 s
   PASS  gatesim      24 of 24 items passed, 561 s
   PASS  lvs          10 of 10 items passed, 588 s
   PASS  mutants      2 of 2 items passed, 760 s
   PASS  drc          3 of 3 items passed, 2021 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ingoda_tae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals are the aggregate rate, the release latency and the frozen
outline's die area (4,845,101 um2 against at most 4,846,000). The detailed
route of the ECO stage ended with no marker (``eco: 0 router markers``), and
the sign-off's routing check found 0 violations.

Own checks on the same layout, all passed:

.. code-block:: text

   clocks func slow: targets met        (and func fast, shift slow, shift fast)
   correlation: PASS                    worst flow minus sign-off: setup 0.049, hold 0.009 ns
   utilization: PASS, 58.94% of the L in ingoda_tae.def, +6.94 points from the floorplan's 52%
   clock tree func slow: PASS           (and typical, fast, and shift at three corners)
   hold repair: PASS, 1.37% of the standard-cell area, report in build/handoff/hold_repair.rpt
   reset-x: PASS
   scan flush: PASS, 8 chains, 10417 flops
   layers: PASS, nothing on TopMetal2 or TopVia2

Hold-repair report (``build/handoff/hold_repair.rpt``), excerpt:

.. code-block:: text

   pass         repairs                    corner             cells   area um2   share
   hold_sram    SRAM input delay cells     slow                 305     4927.9   0.41%
   hold_slow    hold after the clock tree  slow                 213     2995.6   0.25%
   hold_fast    hold after the clock tree  fast                 193     1934.2   0.16%
   hold_groute  hold on global routes      slow and fast        447     5601.1   0.47%
   hold_routed  repair on routed wires     slow and fast          5       65.3   0.01%
   eco_hold     ECO, hold                  sign-off corners     116      869.1   0.07%
   eco_fix      ECO, other repairs         sign-off corners       0        0.0   0.00%
   hold repair  all passes but eco_fix                         1279    16393.1   1.37%

   corner         func    shift
   slow         +0.249   +0.344
   typical      +0.156   +0.173
   fast         +0.097   +0.082

Against the frozen RTL's first sign-off (``2026-12-25_signoff_final``, commit
e156d27), hold repair grew from 1.33% to 1.37% of the cell area:

=============  ===============  ===============
pass           before           after
=============  ===============  ===============
hold_sram      305, 0.41%       305, 0.41%
hold_slow      213, 0.25%       213, 0.25%
hold_fast      193, 0.16%       193, 0.16%
hold_groute    488, 0.51%       447, 0.47%
hold_routed    3, 0.00%         5, 0.01%
eco_hold       (no stage)       116, 0.07%
all            1,202, 1.33%     1,279, 1.37%
worst hold     +0.014 ns        +0.082 ns
=============  ===============  ===============

By corner, slow 0.66%, fast 0.16%, slow and fast together 0.51% before and
0.47% after, and the ECO's sign-off corners 0.07%.

==============================  =========  =========  =========
sign-off figure                 slow       typical    fast
==============================  =========  =========  =========
setup slack, func (ns)          +0.101     +1.603     +2.432
hold slack, func (ns)           +0.249     +0.156     +0.097
setup slack, shift (ns)         +11.609    +14.384    +15.938
hold slack, shift (ns)          +0.344     +0.174     +0.083
clock arrival, clk_core (ns)    1.651      1.053      0.716
clock arrival, clk_pkt (ns)     1.569      0.983      0.656
==============================  =========  =========  =========

==============================  ===========================================
figure                          value
==============================  ===========================================
power, workload run             66.5 mW (clock 18.0, sequential 41.4)
static drop                     0.08% (1.00 mV) on VDD, fed at every pin
cells                           57,177 after synthesis, 66,843 placed
cell area                       1,193,567 um2 without SRAMs and fill
wire length                     3.85 m
coverage                        98.9% of lines, 98.5% of branches
mutants caught                  28 of 30, and 20 of 20 in control logic
release latency, rate           13 cycles, 90.0 MS/s
==============================  ===========================================

The worst setup path is still a scan input in func mode (``scan_in[2]``,
+0.101 ns), which shares its hold cells with the shift-mode path of the same
pin (``runs/2026-12-25_correlation``). DRC density rules were not checked
("density was not checked"), and the rtl check rests on 20,000 random cycles
for 619 of 33,199 compare points, as in earlier runs. The layout picture is
``routed.png`` in this folder.
