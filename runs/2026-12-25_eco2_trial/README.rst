Trial metal-only change on release 1.2
======================================

This trial shows that the spare cells of release 1.2 can carry a functional change in metal and via layers alone. It runs on a copy of the final 1.2 layout (2,672 spare cells, 13 crosstalk delay cells) in ``build/eco2_trial`` and is never released. The layout comes from ``make eco2-trial FLOW_STAGES=none PLACE_THREADS=4 -j 4`` at commit dd79b90, which starts from 1.2's final database and does not rebuild it.

The change
----------

We changed the next state of one register and added one register in the sequence checker's judge stage (clk_pkt), with cells of spare cluster 031. That is the cluster nearest to both registers, 27 um from ``judge_accept`` and 34 um from ``judge_late``.

* ``spare_031_dff1`` (sg13g2_sdfrbp_1) becomes a registered copy of ``judge_late``.
* ``judge_accept`` now takes ``judge_accept_next AND NOT late_copy``. The spare AND2 ``spare_031_and0`` takes the old next-state net on A and the new flop's Q_N on B, and drives the register's D.

So no accept can follow a late judgement in the next cycle. Descriptors arrive at least 23 cycles apart, so the judge stage never holds two judgements in a row and the packet flow does not change. The gate-level next-state function of ``judge_accept`` does change, and the equivalence runs below see it.

``flow/eco2_trial_change.txt`` holds the connections, one a line. The flow script and ``scripts/eco2_trial_netlist.py`` both read it, so the layout and the intended netlist come from the same list.

.. list-table:: Connections
   :header-rows: 1

   * - Pin
     - Release 1.2
     - Trial
   * - spare_031_and0/A
     - spare_031_lo
     - u_sequence_checker._05390_ (old next state)
   * - spare_031_and0/B
     - spare_031_lo
     - trial_judge_late_n (new)
   * - spare_031_and0/X
     - open
     - trial_judge_accept_next (new)
   * - judge_accept/D
     - u_sequence_checker._05390_
     - trial_judge_accept_next
   * - spare_031_dff1/D
     - spare_031_lo
     - u_sequence_checker.judge_late
   * - spare_031_dff1/CLK
     - spare_031_lo
     - clknet_leaf_349__3810_
   * - spare_031_dff1/RESET_B
     - spare_031_hi
     - net6663
   * - spare_031_dff1/Q_N
     - open
     - trial_judge_late_n (new)

The places and the clock driver are taken from the spare list of the final 1.2 layout (``make spare-list FLOW_STAGES=none FLOW_DIR=build/eco2``, 167 clusters). ``spare_031_dff1`` is at (765.60, 1232.28) um and ``spare_031_and0`` at (769.92, 1220.94) um. For clk_pkt the list names ``clkbuf_leaf_349__3810_``, which is ungated, has 7 loads and lies 9.4 um from the flop. With the new flop the leaf has 8 loads, the kit's fanout limit (``reports/eco2_trial_clock_leaf.rpt``). ``judge_accept`` sits on the same leaf, so the new path has almost no skew.

The reset is ``net6663``, a net of the clk_pkt synchronized reset tree (``u_pkt_reset.second_stage``) one buffer above the judge registers' own ``net6222``. ``net6222`` already drives 8 loads, and ``net6663`` had 4.

The new flop is on no scan chain, so it is listed as a non-scan flop. Its SCD and SCE stay on ``spare_031_lo``, because stitching it in metal would change the chain lengths that the scan flush counts. The scan flush and floorplan checks already exempt every spare flop in the spare list.

Layout
------

The script reconnects the pins inside an incremental global route, destroys the wiring of every net whose pins changed and routes again in detail. No cell is added, removed or moved, fill included. The stage took 17 s with 4 threads.

::

   eco2_trial: clock net clknet_leaf_349__3810_ has 7 loads before the change
   eco2_trial: 8 nets routed again, 2 of them new
   eco2_trial: 0 router markers
   eco2_trial: 238346 cells, none added, moved or removed
   eco2_trial: 10 nets with new wiring, 2 of them neighbours of the change

The two neighbours are the tie nets ``spare_067_lo`` and ``spare_158_lo``, so no released net apart from the four that the change connects to was wired again.

Judgement
---------

Every run used ``-j 4`` and its own folder under ``build/signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - frozen and routing, top layers held
     - ``make eco2-trial-frozen``
     - PASS, 10 of 10 and 6 of 6 items
   * - frozen with clock_tree kept
     - ``make eco2-trial-clock-tree``
     - FAIL, 10 of 11 items, clock_tree alone (expected)
   * - equiv against the intended netlist
     - ``make eco2-trial-equiv``
     - PASS, 6 of 6 items
   * - equiv against release 1.2's netlist
     - ``signoff run build/eco2_trial/equiv_start.toml --only equiv -j 4 --out build/signoff/eco2_trial_equiv_start``
     - FAIL, 3 of 6 items (expected)
   * - slack and electrical
     - ``make eco2-trial-timing``
     - FAIL, slack 56 of 57 items, electrical 28 of 28
   * - slack on release 1.2 itself
     - ``signoff run signoff/ingoda_tae_eco2.toml --only slack -j 4 --out build/signoff/eco2_slack_reference``
     - FAIL, 56 of 57 items, the same item
   * - routing and drc
     - ``signoff run build/eco2_trial/trial.toml --only routing,drc -j 4 --out build/signoff/eco2_trial_routing_drc``
     - PASS, drc 3 of 3 and routing 6 of 6 items

Frozen layers. The trial configuration is generated from 1.2's sign-off configuration with the frozen table moved to 1.2's DEF. It keeps base_layers, ports, pins, pin_order, outline and placement, and holds TopVia1, TopMetal1, TopVia2 and TopMetal2, which leaves Metal1 to Metal5 and their vias free. Every item passed, with cells_moved, cells_added and cells_removed at 0, nets_rerouted at 10 and 0 router violations. The routing check took 861 s.

Clock tree. With ``clock_tree`` kept as well, the check fails on the new sink, as it must. The spare flop was not in the start's tree, since its clock pin was tied low:

::

   FAIL  frozen       10 of 11 items passed, 76 s
     fail clock_tree: 1 changes: spare_031_dff1 (was on spare_031_tielo0.L_LO, is on clkbuf_leaf_349__3810_.X)

A released change that uses a spare flop must list it under ``except`` for the clock tree, with its reason.

Equivalence. The routed netlist is proved against ``build/eco2_trial/intended/ingoda_tae.v``, which the script writes from 1.2's netlist and the change description, with scan_en and test_mode held at 0. Against 1.2's own netlist the same check fails on exactly the change, which shows that the proof sees it:

::

   PASS  equiv        6 of 6 items passed, 24 s
   FAIL  equiv        3 of 6 items passed, 81 s
     fail registers: 2 of 10751 registers' next states differ from the synthesised netlist: spare_031_dff1, u_sequence_checker.judge_accept
     fail clocks: 1 of 10751 registers' clocks and edges differ from the synthesised netlist: spare_031_dff1
     fail resets: 1 of 10751 registers' resets and sets differ from the synthesised netlist: spare_031_dff1

Timing. The slack check fails on one endpoint in func at the slow corner, a path from ``scan_in[2]`` through ECO 2's delay cell ``eco2_hold_2`` to ``u_farrow_interpolator.g_history[4].taps[50]$_DFF_P_/SCD``. Release 1.2's own layout fails the same item by the same amount, so the miss is 1.2's and not the trial's. The flow's own extraction shows it too, with clk_core setup at -0.164 ns in both ``eco2_after.rpt`` and ``eco2_trial_after.rpt``.

::

   FAIL  slack        56 of 57 items passed, 215 s
     fail setup/func/slow_1p08V_125C: -0.14271 ns (at least 0), scan_in[2] to u_farrow_interpolator.g_history[4].taps[50]$_DFF_P_/SCD; 1 of 21201 endpoints miss, by 0.1427 ns in all
   FAIL  slack        56 of 57 items passed, 208 s    (release 1.2)
     fail setup/func/slow_1p08V_125C: -0.14271 ns (at least 0), ... 1 of 21200 endpoints miss, by 0.1427 ns in all

Apart from the scan and capture setup figures, which differ by less than 0.00001 ns, every worst slack in the two runs is the same. The new paths all meet in the sign-off's timing:

.. list-table:: New paths in func mode, sign-off timing (ns)
   :header-rows: 1

   * - Path
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - judge_late to spare_031_dff1/D
     - 8.540
     - 0.802
     - 9.283
     - 0.254
   * - spare_031_dff1/Q_N to judge_accept/D
     - 8.906
     - 0.590
     - 9.381
     - 0.210
   * - reset to spare_031_dff1/RESET_B (recovery, removal)
     - 6.379
     - 2.822
     - 8.447
     - 1.023

The two setup figures of the second path are from the flow's extraction (``reports/eco2_trial_paths.rpt``), because the sign-off lists only the worst setup path to ``judge_accept/D``, which starts at ``read_stream[0]`` (2.244 ns slow). The electrical check passes with the leaf at 8 loads.

Routing and DRC. Both passed on the trial's DEF and GDS, in about 36 minutes. The drc check treats the SRAM macros as black boxes and did not check density:

::

   PASS  drc          3 of 3 items passed, 2142 s
   PASS  routing      6 of 6 items passed, 2170 s

Open
----

* The setup miss of release 1.2 on ``scan_in[2]`` in func mode must be mended in 1.2 itself. The trial cannot pass the slack check before that.
* LVS and the density rules were not run on the trial's GDS.
* The stage checks for a cell that is added, moved or removed and for router markers were not seen to fail, because this change gave them no such case. The clock-load check was seen to fail on this layout, with a second spare flop (``spare_031_dff0``) on ``clknet_leaf_349__3810_`` after the change. The netlist script was seen to fail on a missing cell (``spare_999_and0``), and the configuration step on a configuration without its ``gds`` line.
* The bench was not run on the trial's netlist. The argument that the packet flow does not change rests on the descriptor spacing and was not simulated.
