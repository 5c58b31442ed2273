ECO 3: clock and victim nets under a wider spacing
==================================================

ECO 3 routes nets of release 1.2 again under a non-default rule with twice the
minimum spacing (0.36 um on Metal1, 0.42 um on Metal2 to Metal5), and changes
nothing else: every cell, fill and spare stays where 1.2 has it. This record
covers how the stage got to its final form, on release 1.2's database rebuilt
by make. The crosstalk figures are those of ``make crosstalk`` on each
layout: the hand-off's extraction, factor 1, the bound (coupling doubled on
late paths and grounded on early ones) and the corrected bound (setup without
the extra credit of the shared clock path). The figures of the released form
are those of the release run (``2026-12-25_release_1.3``).

Starting point. On release 1.2 one setup endpoint misses under the corrected
bound, ``s_axis_tdata[3]`` into ``u_ingress_parser.last_index[15]`` at -0.024 ns
in func at the slow corner, and no hold endpoint misses. The clock nets carry
2.51 pF of coupling (7.5% of their 33.4 pF); the worst, ``clknet_6_18__f__3810_``,
0.051 of 0.214 pF.

Round 1: global routing afresh. The 886 clock nets (every net above the
leaves and every leaf with a tenth or more of coupling) lost their wires and
were laid out again by incremental global routing under the rule, then
detailed routing. The coupling of those nets fell to 0.01 pF, and the setup
miss closed (+0.003 ns), but hold at factor 1 fell from 0.082 to 0.052 ns at
the fast corner. The tree had not changed, but its branches had: global
routing gave some of them new paths, and at the worst hold pairs the capture
clock arrived 82 ps later and the launch clock 12 ps later.

.. code-block:: text

   capture clock of u_farrow_interpolator.g_channel[0].c1_delay[9][3]/SCD, func fast, factor 1
                                           1.2       round 1
   clkbuf_5_8_0__3809_/X   ->  clkbuf_6_8__f__3809_/A
     wire delay                            0.022     0.054 ns
     slew at the sink                      0.055     0.106 ns
   arrival at the register                 0.770     0.852 ns

Four other forms of the same step behaved alike: all 1,895 clock nets (hold
0.002 ns), the tree without leaves (0.044 ns), the 158 nets with the most
coupling (0.045 ns), and clock nets held to Metal4 and Metal5 with full
track capacity (0.031 ns). None of them kept the branches' delays, since every
one let global routing choose new paths.

Round 2: released guides kept. The changed nets now keep the global-routing
guides of their released route, and only detailed routing lays them again.
Hold at factor 1 came back to 0.061 ns at the fast corner, and the clock
coupling fell as in round 1. The rule still costs some branches delay where
they run through crowded places: ``clknet_6_18__f__3810_`` went from 27 to 100
vias (20 ohm each), up to +56 ps of wire delay. The setup endpoint
stayed at +0.001 ns, since its loss is on the data side: fifteen size-1 gates
in a chain, each output net 1 to 3 fF with a third to three quarters of it
coupled.

Round 3: victims. ``make eco3-changes`` takes the paths within 0.15 ns of a
setup miss or 0.03 ns of a hold miss on the round 2 layout, and every net on
them with at least 0.5 fF and a quarter of its capacitance coupled: 21 nets,
12 of them on the ``last_index[15]`` path and 9 on scan input paths. Under the
same rule their coupling fell from 0.022 to 0.002 pF, and the endpoint went to
about +0.17 ns. A further selection on the round 3 layout finds no new victim.

Round 4: noise victims. The noise bound on the round 3 layout put one
``scan_en`` net (``net12763``, driven by an ``sg13g2_buf_1`` into five scan
enables) at 1.061 of its threshold at func slow. The router had laid it again
beside the changed nets: 0.131 pF with 0.072 pF coupled, against 0.082 pF with
none on 1.2. ``make eco3-changes`` now also takes
every net at 0.8 of its noise threshold or more on the layout with the clock
nets and victims: seven nets (five of the scan enable and test mode trees, one
tied clear and one synchronizer input). On the released form the worst
``scan_en`` or ``test_mode`` net is at 0.797 and every clock net below 0.07 of
its threshold (0.38 on 1.2).

Rejected: twice the width on the tree's branches as well (to offset the vias
with lower wire resistance) gave the same hold at the fast corner (0.047 ns)
and less setup room (0.067 ns).

==============================  =========  =========  =========  =========  ==========
form                            setup f1   setup      hold f1    hold       clock
                                (ns)       corrected  (ns)       bound      coupling
                                           (ns)                  (ns)       (pF)
==============================  =========  =========  =========  =========  ==========
release 1.2                     +0.101     -0.024     +0.082     +0.052     2.51
round 1, global routing afresh  +0.080     +0.003     +0.052     +0.047     0.54
round 2, guides kept            +0.083     +0.001     +0.061     +0.057     0.54
round 3, with 21 victims        +0.085     +0.081     +0.048     +0.045     0.54
round 4, with 7 noise victims   +0.081     +0.077     +0.051     +0.047     0.54
==============================  =========  =========  =========  =========  ==========

Setup is at func slow, hold is the worst of all modes and corners (func or
capture fast). Hold at factor 1 is lower in round 3 than in round 2 by 13 ps,
because the victims' routing moved neighbours of two leaf nets; it stays
positive in every mode and corner and under the bound. Round 4 is the released
form (``flow/eco3_changes.txt``); its sign-off figures at factor 1 are +0.081 ns
setup and +0.050 ns hold.

The router's own extraction counts about half of each wire's capacitance as
coupling, against 29% in the hand-off's, and its timing at factor 1 is up to
83 ps from the sign-off's, so it is not the pass line. The same rules on it
(``make crosstalk`` with ``CROSSTALK_SPEF_DIR`` at the router's SPEF files of
the released form) give:

==============================  ===============================  ==================================
router's extraction             release 1.2                      ECO 3, released form
==============================  ===============================  ==================================
setup, corrected, func slow     -0.810 ns, 37 endpoints          -0.724 ns, 32 endpoints
hold, all sessions              -0.145 ns, 82 endpoint misses    -0.116 ns, 264 endpoint misses
==============================  ===============================  ==================================

Setup improves with the clock coupling gone, but hold under that bound gets
worse: the new clock arrivals took 20 to 30 ps of hold at the fast corner on
paths whose data, on that extraction, loses half its capacitance when the
coupling is grounded, and shift and capture at the slow corner now miss by up
to 0.091 ns as well. These are listed as open in the integration notes.

Not done: no spare cell was needed, so no cell serves as delay or splits a
wire; the hold endpoints of release 1.2's bound (``stream_word[5]``,
``stream_word[15]``, ``taps[50]``) do not miss on the hand-off's extraction
before or after ECO 3 and needed no repair.
