Release 1.1: both layouts signed off from a clean checkout
==========================================================

Commit 0dc820b was cloned into an empty folder with an empty ``build/``, and
``make signoff`` ran there at 8 threads: the flow from synthesis to release
1.0's GDS, the ECO 1 stage on its final database, the whole sign-off of
``ingoda_tae`` (release 1.0) with ``--record`` and the own checks on its
layout, and then the whole sign-off of ``ingoda_tae_eco1`` with ``--record``
and the own checks on ECO 1's layout. ``make handoff`` followed, then
``make eco1-picture`` and ``make capture-classes`` on ECO 1's folder. The flow
took 1 min 52 s and the ECO 1 stage 17 s, the whole ``make signoff``
98 min 48 s, and ``make handoff`` 24 s, since the own checks had written the
views. The rebuilt release 1.0 DEF has the release's SHA-256
(``e0a199d7...``).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2359 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ingoda_tae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks passed on final

   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed, 2627 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ingoda_tae_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks passed on final

The record check wrote both rows of ``runs/signoff.csv``. Release 1.0's row
came out equal to the committed one.

ECO 1
-----

The stage found no capture path below its margin and added no cell:

.. code-block:: text

   eco1: worst capture hold 0.258 and 0.083 ns at slow and fast, margin 0.060 ns
   eco1: 0 hold cells, 0.0 um2
   eco1: 0 nets routed again
   eco1: 0 router markers
   eco1: fill sg13g2_decap_8 82766 sg13g2_fill_1 16122 sg13g2_fill_2 62881 sg13g2_decap_4 10667

The sign-off's ``[frozen]`` check against the released DEF: ports, pins, pin
order, outline, logic, clock tree and placement with 0 changes each, and the
figures ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 0. The table lists no exception,
since the fill that ECO 1 replaced is no kept cell.

Capture hold, before and after
------------------------------

Worst capture hold by class at the fast corner (ns), from
``make capture-classes`` on the released layout (``runs/2026-12-25_capture``)
and on ECO 1's. No class has a miss at any corner in either. The decap fill
moves the flow's extraction by about a picosecond.

=====================  ==========  ==========
launch -> capture      before      after
=====================  ==========  ==========
clk_core -> clk_pkt    +0.181      +0.182
clk_core -> clk_ring   +0.184      +0.184
clk_pkt -> clk_core    +0.195      +0.196
clk_pkt -> clk_ring    +0.198      +0.199
clk_ref -> clk_core    +0.191      +0.191
clk_ref -> clk_ring    +0.201      +0.201
clk_ring -> clk_core   +0.204      +0.203
clk_ring -> clk_pkt    +0.244      +0.244
clk_ring -> clk_ref    +0.189      +0.189
all capture paths      +0.083      +0.082
=====================  ==========  ==========

The sign-off's capture figures on ECO 1's layout: setup +11.609 / +14.384 /
+15.938 ns and hold +0.249 / +0.156 / +0.083 ns at slow, typical and fast.

Hold repair, before and after
-----------------------------

=============  ===============  ===============
pass           release 1.0      ECO 1
=============  ===============  ===============
hold_sram      305, 0.41%       305, 0.41%
hold_slow      213, 0.25%       213, 0.25%
hold_fast      193, 0.16%       193, 0.16%
hold_groute    447, 0.47%       447, 0.47%
hold_routed    5, 0.01%         5, 0.01%
eco_hold       116, 0.07%       116, 0.07%
eco1_hold      (no stage)       0, 0.00%
all            1,279, 1.37%     1,279, 1.37%
=============  ===============  ===============

Worst hold after repair in ECO 1's hold-repair report, from the sessions on
the hand-off views (ns):

.. code-block:: text

   corner         func    shift  capture
   slow         +0.249   +0.344   +0.249
   typical      +0.156   +0.173   +0.156
   fast         +0.097   +0.082   +0.082

Own checks on ECO 1's layout
----------------------------

.. code-block:: text

   handoff timing: PASS                 worst difference 3.54 ps, three modes, three corners
   clocks func slow: targets met        (and func fast, shift slow, shift fast)
   correlation: PASS                    flow minus sign-off: setup 0.040, hold 0.010 ns, capture included
   utilization: PASS, 58.94% of the L in ingoda_tae.def, +6.94 points from the floorplan's 52%
   clock tree func slow: PASS           (and typical, fast, and shift at three corners)
   hold repair: PASS, 1.37% of the standard-cell area, report in build/handoff/hold_repair.rpt
   reset-x: PASS
   scan flush: PASS, 8 chains, 10417 flops
   layers: PASS, nothing on TopMetal2 or TopVia2

On release 1.0's layout the same checks passed with setup 0.049 and hold
0.009 ns of correlation, and the hand-off timing against its own sign-off
(func and shift) at 3.54 ps.

Hand-off constraints
--------------------

A session that reads only the hand-off views (netlist, SPEF of the corner,
the mode's stand-alone SDC, the kit's and the SRAM's Liberty) against the ECO 1
sign-off (hand-off less sign-off, ps):

========  ========  ==========  ==========
mode      corner    setup       hold
========  ========  ==========  ==========
func      slow      +0.05       +0.17
          typical   +1.04       +0.06
          fast      +0.55       +0.07
shift     slow      +3.54       +0.55
          typical   +2.66       -0.34
          fast      +1.19       -0.16
capture   slow      +3.54       +0.17
          typical   +2.66       +0.06
          fast      +1.19       -0.16
========  ========  ==========  ==========

Other figures of ECO 1's layout
-------------------------------

==============================  ===========================================
figure                          value
==============================  ===========================================
power, workload run             66.6 mW (66.5 mW in release 1.0)
static drop                     0.15% (1.81 mV) on VDD, fed at every pin
                                (0.08% in release 1.0, without decap cells)
DRC                             passed with the decap fill, 2,627 s
cells                           57,177 after synthesis, 66,843 placed
wire length                     3.85 m
==============================  ===========================================

DRC density rules were not checked, and the rtl check rests on random
cycles for part of its compare points, as in release 1.0. The layout picture
is ``routed.png`` in this folder.
