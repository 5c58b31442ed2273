Release 2.0: the crosstalk bound in OpenSTA
===========================================

The crosstalk bound's sessions ran in the router's timer, on the layout's
database. That timer takes an output budget's reference pin at its late
arrival in a hold check, where the sign-off takes the early one. On release
2.0 it read the shift-mode hold of ``m_axis_tdata[22]`` at the slow corner as
0.2466 ns, which made it the session's worst hold and put the bound's
factor-1 figure 71.6 ps below the sign-off's 0.3182 ns. The summary and the
crosstalk check failed on that one figure, and release 2.0 lists both as
misses.

The sessions now run in OpenSTA when ``CROSSTALK_TIMER=sta`` is given
(``flow/crosstalk_sta.tcl``), as the hand-off timing does. OpenSTA cannot read
the router's database, so they read the final netlist, the hand-off's SDC of
their mode and the hand-off extraction. OpenSTA's ``read_spef`` applies a
coupling factor of 0 but reads 2 (and 0.5) as 1, so ``make crosstalk`` writes
two copies of each corner's SPEF first (``scripts/crosstalk_spef.py``), with
every coupling doubled for the late side and set to 0 for the early side.
Its path ends have no method for the reconvergence credit or the path group,
so the session reads the credit from each path's own report and the groups
from the JSON report of the ranked endpoints. The rest of the bound is the
same script.

Every figure below is from release 2.0's layout (final DEF e09ef842..., as in
the release record) and the release run's hand-off views and sign-off report,
copied into the build folder::

    make crosstalk crosstalk-analysis crosstalk-check CROSSTALK_TIMER=sta CROSSTALK_JOBS=3 \
      VARIANT=s8 FLOW_STAGES=none FLOW_DIR=<copy of build/s8> WORK_DIR=<work> CROSSTALK_DIR=<crosstalk> \
      CROSSTALK_SPEF_DIR=<copy of build/handoff_s8> CROSSTALK_SDC_DIR=<copy of build/handoff_s8> \
      CROSSTALK_EXCEPTIONS=/dev/null SIGNOFF_REPORT=<release run's report.json>

The router's figures are the release run's own checks, and the same command
without ``CROSSTALK_TIMER`` gave the same reports again (only the folder names
in their first lines differ).

Factor 1 against the sign-off
-----------------------------

Worst slack in ns at factor 1, and the session's figure less the sign-off's
in ps. The OpenSTA figures differ from the sign-off's only by the rounding of
the report's four decimals.

========  ======  =========  =========  ======  ======  =======  =========  ======  ======
mode      corner  setup      sign-off   new     router  hold     sign-off   new     router
                  (new)                 (ps)    (ps)    (new)               (ps)    (ps)
========  ======  =========  =========  ======  ======  =======  =========  ======  ======
func      slow    0.1061     0.106072   +0.03   +4.43   0.2397   0.239724   -0.02   +0.38
func      typ     1.6500     1.650050   -0.05   +2.25   0.1524   0.152372   +0.03   +0.03
func      fast    2.4865     2.486452   +0.05   +1.05   0.0959   0.095931   -0.03   +0.17
shift     slow    12.4246    12.424636  -0.04   +2.96   0.3182   0.318159   +0.04   -71.56
shift     typ     14.8537    14.853670  +0.03   +1.33   0.1381   0.138079   +0.02   +0.52
shift     fast    16.2171    16.217083  +0.02   +2.22   0.0519   0.051861   +0.04   +0.44
capture   slow    12.4246    12.424636  -0.04   +2.96   0.2397   0.239723   -0.02   +0.38
capture   typ     14.8537    14.853670  +0.03   +1.33   0.1381   0.138079   +0.02   +0.52
capture   fast    16.2171    16.217083  +0.02   +2.22   0.0519   0.051861   +0.04   +0.44
========  ======  =========  =========  ======  ======  =======  =========  ======  ======

The port itself, timed in OpenSTA on the same views, reads as the sign-off's
own timing table for shift at slow (0.489599 ns)::

    Endpoint: m_axis_tdata[22] (output port clocked by scan_clk)
       0.0022    2.5050 ^ u_rate_table.rate[324]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
       0.0000    2.5550   clock reconvergence pessimism
                 0.4896   slack (MET)

The router's timer reached the same reference pin at 2.7688 ns, its late
arrival, and read 0.2466 ns.

A first version read the constraints themselves, whose ``at_mean_arrival``
picks the reference pin in the session. OpenSTA picked the clock pin of
``g_buffer[1]``'s SRAM in shift and capture at the fast corner, where the
sign-off uses ``u_timestamp_mapper.mu[67]``, and setup there read +1.42 ps.
The sessions therefore read the hand-off's SDC, which holds the sign-off's
pins for each corner.

Under the bound
---------------

Corrected setup and bound hold in ns, by session:

========  ======  ==========  ==========  =========  =========
mode      corner  setup,      setup,      hold,      hold,
                  router      new         router     new
========  ======  ==========  ==========  =========  =========
func      slow    +0.0768     +0.0719     +0.0545    +0.0498
func      typ     +1.6359     +1.6337     +0.1173    +0.1169
func      fast    +2.4785     +2.4775     +0.0546    +0.0546
shift     slow    +11.9681    +11.9648    +0.2305    +0.3173
shift     typ     +14.6660    +14.6642    +0.1384    +0.1377
shift     fast    +16.1093    +16.1070    +0.0522    +0.0517
capture   slow    +11.9681    +11.9648    +0.1905    +0.1915
capture   typ     +14.6660    +14.6642    +0.1173    +0.1169
capture   fast    +16.1093    +16.1070    +0.0522    +0.0517
========  ======  ==========  ==========  =========  =========

=====================================  ==================  ==================
figure                                 router              OpenSTA
=====================================  ==================  ==================
worst corrected setup (ns)             +0.0768 func slow   +0.0719 func slow
worst hold under the bound (ns)        +0.0522 shift fast  +0.0498 func slow
misses, setup and hold                 0 and 0             0 and 0
factor-1 distance to sign-off (ps)     71.56               0.05
largest credit gain, func slow (ns)    0.0136              0.0142
pairs examined, func slow              10,644              10,644
crosstalk check                        FAIL, 1 fault       PASS
=====================================  ==================  ==================

The probe nets and their wire capacitance are the same in every session
(func slow: ``net10621``, 0.09748 pF at factor 1, 0.09481 early, 0.10016
late), so the SPEF copies carry the factors exactly as the router's reader
applied them. The bound's worst hold moved to func at the slow corner, on the
``s_axis_tdata[3]`` ingress path into ``u_ingress_parser.line_data[3]``: both
timers read 1.1970 ns of data arrival, but OpenSTA puts the late capture clock
4.7 ps later (1.4439 against 1.4392 ns), with the couplings of the
``clk_pkt`` tree doubled. At factor 1 the two agree on that path within
0.4 ps. Analysis and slews find nothing near a miss on either timer.

The first port timed each startpoint to each endpoint on its own, as the
router's session does. A query took about 50 ms in OpenSTA, and the session of
func at the slow corner took 16 min 35 s. Timing each startpoint to all its
endpoints at once (1,813 startpoints for the 10,644 pairs there) took 4 min
44 s for the same session and gave byte-identical reports, there and in shift
at the slow corner. The whole target took 8 min 51 s with three sessions side
by side on a shared machine, against 56 s for the router's.

Doctored coupling factor
------------------------

A copy of the slow corner's hand-off SPEF with every coupling times 1.5
(``crosstalk_spef.py --factor 1.5``) was given as the factor-1 parasitics of
func at the slow corner alone (``CROSSTALK_SPEF_DIR`` naming that copy,
``CROSSTALK_MODES=func CROSSTALK_CORNERS=slow``). The summary failed::

    func     slow      0.0889   -0.6599   -0.6606   -5.3049     24     0.2459    0.0489    0.0000      0    -17.17    +6.18
    FAULT func_slow setup: factor 1 reads -17.2 ps against the sign-off, beyond 5 ps
    FAULT func_slow hold: factor 1 reads +6.2 ps against the sign-off, beyond 5 ps
    crosstalk: FAIL, a report is missing, does not parse or does not match the sign-off

The crosstalk check failed as well (24 misses not excepted, 2 faults). The
analysis and slew reports of that run read OpenSTA's path reports without
trouble (24 setup endpoints with a cause each, 65 paths near a miss). Given
another netlist than the one the sessions read (``--netlist``), the check
failed on all nine sessions.

Not done
--------

- Releases 1.3 and 2.0 keep the router's sessions, so 2.0's released own
  checks and their pending rows stay as they are.
- The bound was run with the three make targets and the checks context of
  2.0 set by hand, not through ``make s8-checks``, whose context names no
  timer.
- The bound of release 1.3's layout was not run in OpenSTA.
