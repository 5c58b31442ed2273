Trial change on the clock-gated build's spare gates
===================================================

This trial shows that a spare flop of the clock-gated build (release 2.1)
can be used in metal alone and then arrives with its own domain's clock. It
opens one spare clock gate and registers a functional signal in that gate's
flop, on a copy of the gated build's final layout in
``build/spare_gate_trial``. It is never released. The layout comes from
``make spare-gate-trial`` at commit 49f0f66, with ``make
spare-gate-trial-clock`` and ``make spare-gate-trial-timing`` for the
figures below.

Start layout
------------

The gated build does not reach its final layout at this commit, and it did
not before the spare gates either. Its route stage stops at global routing on
one gcell edge over its adjusted capacity. With the spare gates that edge is
at (1231.2, 1144.8) um on Metal2, with a ``clk_core`` leaf and three of the
scheduler's nets (capacity 5, usage 6). Without them it was an edge in
``g_buffer[3]``'s pin channel at (381.6, 1555.2) um, after the hold repair on
global routes. In both cases the router reports that every such edge still
has free tracks. Past that point the global-route timing gate stops the stage
as well, on a shift and capture hold miss at the fast corner that repair did
not close:

::

   global route: worst setup 0.20664062499999997, worst hold -0.17086633300781248
   Startpoint: scan_in[0] (input port clocked by scan_clk)
   Endpoint: u_output_stage.m_axis_tdata[0]$_DFFE_PP0P_

So we took the flow's own repaired database of ``build/s8_gated`` (stages up
to repair at commit 018623f) and ran the route and ECO stages and the GDS
merge on it in a scratch folder, with a settings file that sources
``flow/settings_s8_gated.tcl`` and changes two settings:

::

   set layer_adjustments {Metal2 0.35 Metal3 0.30 Metal4 0.1 Metal5 0.1}
   set route_slack_allowance 0.2

Global routing then closed with no edge over capacity, detailed routing and
the ECO stage left no router marker, and the ECO stage added 5 clusters after
its repair (232 in all). Their gates keep CLK on their tie-low nets. The
start is therefore no layout of the project's flow. Its own misses are the
gated build's closure and are listed under Timing. The trial reads it with
``SPARE_TRIAL_FROM`` set to the scratch folder.

The change
----------

``scripts/spare_gate_trial.py`` chooses the change on the start's own spare
list. The signal is ``u_sequence_checker.judge_late`` (``clk_pkt``), the late
flag that the earlier trial on release 1.2 also registered. Cluster 172 is the
nearest of the 95 ``clk_pkt`` clusters whose gate, first flop and buffer are
free, 41.2 um from the register. Its gate sits at (713.28, 1466.64) um, with
its CLK on ``clknet_leaf_190__4780_``, the net of the clock buffer
``clkbuf_leaf_190__4780_``.

.. list-table:: Connections (``build/spare_gate_trial/change.txt``)
   :header-rows: 1

   * - Pin
     - Start
     - Trial
   * - spare_172_gate0/GATE
     - spare_172_lo
     - spare_172_hi
   * - spare_172_dff0/D
     - spare_172_lo
     - u_sequence_checker.judge_late
   * - spare_172_dff0/Q
     - open
     - trial_captured (new)
   * - spare_172_buf0/A
     - spare_172_lo
     - trial_captured

The flop's RESET_B stays on the tie-high net, and its SCD and SCE on the
tie-low net, so it is a non-scan flop. Its second flop, ``spare_172_dff1``,
is now clocked too and stays free (the spare list names it as a flop behind
an opened gate).

::

   spare_gate_trial: 4 nets routed again, 1 of them new
   spare_gate_trial: 0 router markers
   spare_gate_trial: 285146 cells, none added, moved or removed
   spare_gate_trial: 9 nets with new wiring, 5 of them neighbours of the change

The five neighbours are ``_0287_``, ``net11902`` and three clock leaf nets
(``clknet_leaf_102__4779_``, ``clknet_leaf_0_u_farrow_interpolator__00057_``,
``clknet_leaf_1_u_register_ring__0017_``). A released change would name
them and time them, as below. The stage took 18 s on 4 threads.

Clock
-----

The clock tree check's sessions on the trial's extraction now count both
flops of cluster 172 as ``clk_pkt`` sinks, and in shift and capture as
``scan_clk`` sinks. Each arrives within its domain's spread and within
0.034 ns of the domain's mean. Skew is the start's in every session.

.. list-table:: Late arrival at ``spare_172_dff0/CLK``, ns
   :header-rows: 1

   * - Mode, corner
     - Flop
     - Domain mean
     - Domain earliest to latest
     - Skew, start and trial
   * - func, slow
     - 1.889
     - 1.855
     - 1.695 to 1.955
     - 0.259
   * - func, fast
     - 0.826
     - 0.807
     - 0.733 to 0.842
     - 0.109
   * - shift and capture, slow
     - 3.173
     - 3.205
     - 2.980 to 3.367
     - 0.387
   * - shift and capture, fast
     - 1.325
     - 1.353
     - 1.232 to 1.465
     - 0.233

The tree builder hung the gate where a leaf buffer would stand. In the
func setup path at slow the gate hangs from ``clkbuf_leaf_190__4780_``, the
same buffer as the launching register's leaf buffer ``clkbuf_leaf_263__4780_``,
and takes 0.173 ns against that buffer's 0.152 ns.

Timing
------

The new path, from ``judge_late`` into ``spare_172_dff0/D``, in the flow's
own extraction (``reports/spare_gate_trial_paths.rpt``), in ns:

=======  ===========  ==========  ===========  ==========
mode     setup, slow  hold, slow  setup, fast  hold, fast
=======  ===========  ==========  ===========  ==========
func     +8.483       +0.886      +9.267       +0.280
shift    +37.583      +0.886      +38.367      +0.280
capture  +37.583      +0.886      +38.367      +0.280
=======  ===========  ==========  ===========  ==========

The sign-off's slack check (``make spare-gate-trial-timing``, and the same
check on the start with its own configuration and folder) finds the same five
misses on both layouts, all at scan ports. The change adds one endpoint to
each mode and corner and no miss. No electrical violation was reported in
the flow's check of the trial.

======================================  ==================  ==================
item                                    start               trial
======================================  ==================  ==================
setup, func, slow                       -0.058 (3 of        -0.058 (3 of
                                        25,713 endpoints)   25,714 endpoints)
hold, shift and capture, typical        -0.014              -0.014
hold, shift and capture, fast           -0.052              -0.052
slack items passed                      52 of 57            52 of 57
======================================  ==================  ==================

::

   fail setup/func/slow_1p08V_125C: -0.057659 ns (at least 0), scan_in[1] to u_farrow_interpolator.g_history[4].taps[71]$_DFF_P_/SCD; 3 of 25714 endpoints miss, by 0.09891 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.052 ns (at least 0), scan_in[0] to u_output_stage.m_axis_tdata[0]$_DFFE_PP0P_/SCD; 3 of 25272 endpoints miss, by 0.09245 ns in all

Other checks
------------

* Equivalence of the routed trial netlist with the intended one
  (``signoff run build/spare_gate_trial/trial.toml --only equiv``): PASS, 6 of
  6 items. The new flop drives only a spare buffer with an open output, so
  it is not seen at any port, and the proof shows only that no port's
  function changed.
* Scan flush and the floorplan check on the trial, with the start's spare
  list: PASS, 12,487 flops on eight chains and 464 spare flops off them. With
  the trial's own list, which leaves the used flop out, the floorplan check
  fails on ``spare_172_dff0`` as a scan flop on no chain, as it must until a
  change stitches the flop or lists it as non-scan.
* Four-state reset simulation of the trial netlist: PASS, no unknown control
  output.
* Spare coverage by kind, start against trial: the used buffer and the
  opened gate leave 26 and 33 bins beyond 100 um of a free spare of their
  kind, between (700, 1410) and (740, 1520) um. A released change takes its
  spares where its kind's coverage suffers least and lists such regions.

Earlier releases. With the spare gates in the shared flow behind their
setting, ``make release-compare`` with none of their builds present at commit
a3c0589 found all ten recorded views of releases 1.0 to 2.0 equal to their
records (DEF by SHA-256, GDS by content).

Not checked: the sign-off's frozen, routing and DRC checks, LVS and power.
The typical corner was timed only by the sign-off's slack check. The start
layout is not the flow's, as explained above, so nothing here is a figure of
release 2.1.
