Crosstalk bound on release 1.2, on the sign-off's parasitics
============================================================

The bound of release 1.2's own checks ran on the router's extraction, whose
factor-1 timing is not the sign-off's, and it gave setup paths the full
reconvergence credit of their shared clock path, which under the bound
includes that path's coupling. At commit b23cc2e the bound takes its
parasitics from the final DEF with the kit's LEF, as the hand-off does, fails
beyond 5 ps of the sign-off's factor-1 figures, and removes the credit gain
from setup (integration notes, Crosstalk bound). It ran on release 1.2's
final layout, whose DEF has the SHA-256 of the release record
(``3487a693...``), with that folder read only:

.. code-block:: text

   make crosstalk FLOW_DIR=build/eco2 CROSSTALK_DIR=build/crosstalk_1.2 \
     SIGNOFF_REPORT=<release 1.2 run>/ingoda_tae_eco2/report.json -o build/eco2/final/ingoda_tae.def
   make crosstalk-analysis FLOW_DIR=build/eco2 CROSSTALK_DIR=build/crosstalk_1.2
   make crosstalk-check FLOW_DIR=build/eco2 CROSSTALK_DIR=build/crosstalk_1.2 SIGNOFF_REPORT=<same>

The extraction took 20 s on one thread, and its three SPEF files equal the
hand-off's but for the date line. The nine sessions ran five at a time on one
thread each, at most 1.04 GB each, and took 28 s. The analysis and the slew
report took 7 s.

Results
-------

Worst slack in ns and the number of endpoints that miss. The corrected setup
is the bound less each path's credit gain, hold is the bound, and the last
two columns are the factor-1 figures less the sign-off's in ps:

========  ========  =========  =========  =========  ======  =======  =======  ======  =======  =======
mode      corner    setup      bound      corrected  misses  hold     bound    misses  setup    hold
                                                                                       (ps)     (ps)
========  ========  =========  =========  =========  ======  =======  =======  ======  =======  =======
func      slow      +0.1012    -0.0244    -0.0244    1       +0.2502  +0.1734  0       +0.24    +0.21
          typical   +1.6042    +1.5762    +1.5762    0       +0.1568  +0.1035  0       +1.42    +0.10
          fast      +2.4324    +2.4175    +2.4175    0       +0.0991  +0.0524  0       +0.66    +0.05
shift     slow      +11.6102   +11.2649   +11.2649   0       +0.3443  +0.3138  0       +3.19    +0.53
          typical   +14.3858   +14.1982   +14.1982   0       +0.1731  +0.1644  0       +2.55    -0.40
          fast      +15.9326   +15.8117   +15.8117   0       +0.0824  +0.0778  0       -4.95    -0.18
capture   slow      +11.6102   +11.2649   +11.2649   0       +0.2502  +0.1734  0       +3.19    +0.21
          typical   +14.3858   +14.1982   +14.1982   0       +0.1568  +0.1035  0       +2.55    +0.10
          fast      +15.9326   +15.8117   +15.8117   0       +0.0824  +0.0524  0       -4.95    -0.18
========  ========  =========  =========  =========  ======  =======  =======  ======  =======  =======

The run's row in the runs table gives func slow's corrected setup, its TNS
and its hold under the bound. All 18 factor-1 figures lie within 5 ps of the
sign-off's. The widest, -4.95 ps
on shift and capture setup at fast, is the ingress path from
``s_axis_tdata[3]``, whose input delay counts from the mean ``scan_clk``
arrival there. The session's clock network delay for that budget is
1.1730 ns, and the hand-off session, which names the reference pin, reads
1.1576 ns and +1.18 ps against the sign-off.

One setup endpoint misses, ``u_ingress_parser.last_index[15]`` from
``s_axis_tdata[3]``, by 0.0244 ns in func at the slow corner. It is launched
from a port, so the correction leaves it as it was, and no corrected figure
differs from the bound's worst in this run. No hold endpoint misses. The
``make crosstalk-check`` run failed on that miss, since the exceptions file
names none:

.. code-block:: text

   MISS func_slow setup u_ingress_parser.last_index[15]$_DFFE_PP0P_/D -0.0244 ns
   crosstalk check: FAIL, 1 misses not excepted, 0 faults

Credit
~~~~~~

The largest credit gain at a register's clock pin is 0.130 ns at func slow,
0.134 ns in shift and capture at slow, and 0.070 to 0.094 ns at the other
corners. At func slow 20 endpoints lie below it, with 5,279 startpoints in
their fan-in timed one by one, and every other endpoint has at least
+0.391 ns corrected. The largest gain of any timed pair is 0.081 ns. The
worst path that loses credit, checked by hand in the integration notes, comes
from ``crosstalk_func_slow_crpr.rpt``:

.. code-block:: text

   factor 1:  1.4076 ^ clkbuf_6_9__f__3809_/X   (launch)
              9.9685 ^ clkbuf_6_9__f__3809_/X   (capture)
     0.1341  10.1424   clock reconvergence pessimism
              1.5439   slack (MET)
   bound:     1.4447 ^ clkbuf_6_9__f__3809_/X   (launch)
              9.9329 ^ clkbuf_6_9__f__3809_/X   (capture)
     0.2069  10.1757   clock reconvergence pessimism
              0.3427   slack (MET)

   crpr_path u_epoch_scheduler.return_data[18]$_DFF_PP0_/CLK u_farrow_interpolator.g_channel[1].s3[18]$_DFF_P_/D
     bound_slack 0.3427 bound_crpr 0.2069 factor1_crpr 0.1341 factor1_slack 1.5439 corrected 0.2698

Slews and cause
~~~~~~~~~~~~~~~

Only the missing path lies within the margins (0.05 ns of corrected setup,
0.01 ns of hold). Of its 32 coupled nets, 23 are slower than an aggressor
that can switch in func, and for one of them such aggressors carry a tenth of
its load. The slowest is the delay cell's output ``net8536`` at 0.595 ns
(7.1 fF of coupling on 113 fF), whose fastest aggressor switches in 0.039 ns
and couples less than 0.05 fF. Aggressors that func holds constant appear 40
times in the report and are not counted.

The analysis names the miss coupling spread along the data path:

.. code-block:: text

   CAUSE coupling spread along the data path: func_slow setup u_ingress_parser.last_index[15]$_DFFE_PP0P_/D
     -0.0244 ns: clock 0.018 ns, data 0.322 ns, largest stage sg13g2_dlygate4sd3_1 driving net8536
     (0.1130 pF, 0.0071 pF coupling, slew 0.595 ns) 0.028 ns slower, 87% of the data growth at weak
     drivers, 22 of 22 stages matched at factor 1

The path has four delay cells and a ripple chain of 15 size-1 gates in the
parser, and each gate is 10 to 23 ps slower under the bound. No clock
coupling, weak driver on a long wire or early data beside its own bus causes
a miss on these parasitics.

Against the router's extraction
-------------------------------

The same commit ran with ``CROSSTALK_SPEF_DIR`` at the router's SPEF files of
release 1.2's own checks. Summed over every net, coupling is 49% of the wire
capacitance there and 29% in the sign-off's extraction. The summary failed on
12 factor-1 figures beyond 5 ps, up to -82.7 ps (shift setup at slow):

.. code-block:: text

   func     slow      0.0799   -0.5928   -0.8102   -8.1563     37     0.2595   -0.1453   -0.2050      2    -21.06    +9.51
   FAULT shift_slow setup: factor 1 reads -82.7 ps against the sign-off, beyond 5 ps
   crosstalk: FAIL, a report is missing, does not parse or does not match the sign-off

On that extraction the ``return_data[18]`` path has 0.4320 ns of credit under
the bound and 0.1342 ns at factor 1, and falls from -0.5124 to -0.8102 ns. The
correction adds 16 setup misses at func slow (37, against 21 with the full
credit), and the shift and capture sessions at typical gain 39 hold misses
on the ``m_axis`` outputs, whose budgets count from the mean ``scan_clk``
arrival chosen on that extraction. The analysis groups the 37 setup and 82
hold misses as follows:

====================================  =====  ====
cause                                 setup  hold
====================================  =====  ====
clock coupling                        5      56
weak driver on a long wire            25     0
coupling spread along the data path   7      0
early data beside its own bus         0      26
====================================  =====  ====

The five clock-coupling setup misses are the ``scan_in`` paths into ``SCD``
pins. The weak drivers are the Farrow stage's ``nor3_1`` on a 0.081 pF net
(slew 1.61 ns), the return-data ``inv_1`` on 0.287 pF (slew 1.76 ns) and
size-1 buffers and gates on the ingress, epoch scheduler, Farrow and sample
buffer paths, and the early
data is the ``stream_word`` ingress registers at slow, the ``m_axis``
outputs beside their own bus at typical and the ``scan_in[2]`` path into
``taps[50]`` at fast. None of these is a miss on the
sign-off's parasitics. The slew report flags 4,745 of 5,726 victims on that
extraction's 230 paths within the margins.

Checks seen to fail
-------------------

- Correlation: the run on the router's extraction above, exit 2. A sign-off
  report without ``hold_slack_shift_typ_1p20V_25C_ns`` gave ``FAULT no
  sign-off figure hold_slack_shift_typ_1p20V_25C_ns``, and a missing report
  failed the same way.
- Corrected setup: a pairs file with one credit raised by 0.5 ns gave
  ``gains 0.5000 ns of credit, outside 0 to 0.1299``, and a path report with
  the factor-1 credit changed to 0.1241 gave ``shows factor1_crpr 0.1241, the
  session 0.1341``. An endpoint list without the miss and a report with
  ``uncovered 1`` each failed the summary, exit 2.
- ``make crosstalk-check``: the miss above. With that endpoint named in an
  exceptions file it passed (``EXCEPTED``, exit 0). It failed on a report
  with an extra line (``unparsed line``), on a deleted session report, on an
  exceptions line without its reason, on the router's extraction (119 misses
  and 12 faults), and with ``FLOW_DIR=build/eco1``, where all nine reports
  are of another layout.
- ``CROSSTALK_STRICT=1`` failed on the one miss, exit 1. The analysis failed
  without one session's factor-1 paths, and the slew report with a SPEF
  folder that does not exist, each naming the file, exit 2.

Not checked
-----------

The correction keeps the factor-1 credit, which is slightly less than the
derate's share of the shared path under the bound. The causes come from
rules on the split of each loss and on cell size and load, and the analysis
judges the listed aggressors only. The slew flag compares a victim with every
aggressor from the SPEF, however small its coupling. Glitches, and slew and
capacitance limits under the bound, are not analysed. The sessions choose the
scan ports' reference pins themselves, which costs up to 5 ps against the
sign-off on shift and capture setup at fast.
