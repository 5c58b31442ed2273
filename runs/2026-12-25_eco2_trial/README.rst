Trial metal-only change on release 1.2
======================================

This trial shows that the spare cells of release 1.2 can carry a functional change in metal and via layers alone. It runs on a copy of the final 1.2 layout (2,640 spare cells in 165 clusters, 12 crosstalk delay cells, the layout of the release run ``2026-12-25_release_1.2``) in ``build/eco2_trial`` and is never released. The layout comes from ``make eco2-trial FLOW_STAGES=none PLACE_THREADS=4`` at commit 0fc8e55, which starts from 1.2's final database and does not rebuild it. An earlier form of the trial on an intermediate ECO 2 layout used the same cells under another cluster number.

The change
----------

We changed the next state of one register and added one register in the sequence checker's judge stage (clk_pkt), with cells of spare cluster 030. That is the cluster nearest to both registers.

* ``spare_030_dff1`` (sg13g2_sdfrbp_1) becomes a registered copy of ``judge_late``.
* ``judge_accept`` now takes ``judge_accept_next AND NOT late_copy``. The spare AND2 ``spare_030_and0`` takes the old next-state net on A and the new flop's Q_N on B, and drives the register's D.

So no accept can follow a late judgement in the next cycle. Descriptors arrive at least 23 cycles apart, so the judge stage never holds two judgements in a row and the packet flow does not change. The gate-level next-state function of ``judge_accept`` does change, and the equivalence runs below see it.

``flow/eco2_trial_change.txt`` holds the connections, one a line. The flow script and ``scripts/eco2_trial_netlist.py`` both read it, so the layout and the intended netlist come from the same list.

.. list-table:: Connections
   :header-rows: 1

   * - Pin
     - Release 1.2
     - Trial
   * - spare_030_and0/A
     - spare_030_lo
     - u_sequence_checker._05390_ (old next state)
   * - spare_030_and0/B
     - spare_030_lo
     - trial_judge_late_n (new)
   * - spare_030_and0/X
     - open
     - trial_judge_accept_next (new)
   * - judge_accept/D
     - u_sequence_checker._05390_
     - trial_judge_accept_next
   * - spare_030_dff1/D
     - spare_030_lo
     - u_sequence_checker.judge_late
   * - spare_030_dff1/CLK
     - spare_030_lo
     - clknet_leaf_349__3810_
   * - spare_030_dff1/RESET_B
     - spare_030_hi
     - net6663
   * - spare_030_dff1/Q_N
     - open
     - trial_judge_late_n (new)

The places and the clock driver are taken from the spare list of the final 1.2 layout (``make spare-list FLOW_STAGES=none FLOW_DIR=build/eco2``, 165 clusters). ``spare_030_dff1`` is at (765.60, 1232.28) um and ``spare_030_and0`` at (769.92, 1220.94) um. For clk_pkt the list names ``clkbuf_leaf_349__3810_``, which is ungated, has 7 loads and lies 9.4 um from the flop. With the new flop the leaf has 8 loads, the kit's fanout limit (``reports/eco2_trial_clock_leaf.rpt``). ``judge_accept`` sits on the same leaf, so the new path has almost no skew.

The reset is ``net6663``, a net of the clk_pkt synchronized reset tree (``u_pkt_reset.second_stage``) one buffer above the judge registers' own ``net6222``. ``net6222`` already drives 8 loads, and ``net6663`` had 4.

The new flop is on no scan chain, so it is listed as a non-scan flop. Its SCD and SCE stay on ``spare_030_lo``, because stitching it in metal would change the chain lengths that the scan flush counts. The scan flush and floorplan checks already exempt every spare flop in the spare list.

Layout
------

The script reconnects the pins inside an incremental global route, destroys the wiring of every net whose pins changed and routes again in detail. No cell is added, removed or moved, fill included. The stage took 17 s with 4 threads.

::

   eco2_trial: clock net clknet_leaf_349__3810_ has 7 loads before the change
   eco2_trial: 8 nets routed again, 2 of them new
   eco2_trial: 0 router markers
   eco2_trial: 238382 cells, none added, moved or removed
   eco2_trial: 10 nets with new wiring, 2 of them neighbours of the change

The two neighbours are tie nets of other clusters, so no released net apart from the four that the change connects to was wired again.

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
   * - slack and electrical
     - ``make eco2-trial-timing``
     - PASS, 57 of 57 and 28 of 28 items
   * - drc
     - ``signoff run build/eco2_trial/trial.toml --only drc -j 4 --out build/signoff/eco2_trial_drc``
     - PASS, 3 of 3 items (2,206 s); density not checked

Frozen layers. The trial configuration is generated from 1.2's sign-off configuration with the frozen table moved to 1.2's DEF. It keeps base_layers, ports, pins, pin_order, outline and placement, and holds TopVia1, TopMetal1, TopVia2 and TopMetal2, which leaves Metal1 to Metal5 and their vias free (the table's ``layers`` key names the layers that must not change). Every item passed, with cells_moved, cells_added, cells_removed and cells_resized at 0, nets_rerouted at 10 and 0 router violations.

Clock tree. With ``clock_tree`` kept as well, the check fails on the new sink, as it must. The spare flop was not in the start's tree, since its clock pin was tied low:

::

   FAIL  frozen       10 of 11 items passed, 78 s
           fail clock_tree: 1 changes: spare_030_dff1 (was on spare_030_tielo0.L_LO, is on clkbuf_leaf_349__3810_.X)

A released change that uses a spare flop must list it under ``except`` for the clock tree, with its reason.

Equivalence. The routed netlist is proved against ``build/eco2_trial/intended/ingoda_tae.v``, which the script writes from 1.2's netlist and the change description, with scan_en and test_mode held at 0. In the earlier form of the trial the same check against 1.2's own netlist failed on exactly the changed registers (the new flop's next state, clock and reset, and ``judge_accept``'s next state), which shows that the proof sees the change.

::

   PASS  equiv        6 of 6 items passed, 23 s

Timing. The sign-off's slack and electrical checks pass in func, shift and capture at the three corners, with worst setup +0.101 ns and worst hold +0.083 ns, as on release 1.2 itself. The new paths in the flow's extraction (``reports/eco2_trial_paths.rpt``), in ns:

.. list-table::
   :header-rows: 1

   * - Path, func
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - judge_late to spare_030_dff1/D
     - 8.532
     - 0.808
     - 9.281
     - 0.256
   * - spare_030_dff1/Q_N to judge_accept/D
     - 8.906
     - 0.592
     - 9.380
     - 0.211

The electrical check passes with the leaf at 8 loads (``reports/eco2_trial_clock_leaf.rpt``).

Open
----

* LVS and the density rules were not run on the trial's GDS.
* The stage checks for a cell that is added, moved or removed and for router markers were not seen to fail, because this change gave them no such case. The clock-load check was seen to fail in the earlier form, with a second spare flop on ``clknet_leaf_349__3810_`` after the change. The netlist script was seen to fail on a missing cell (``spare_999_and0``), and the configuration step on a configuration without its ``gds`` line.
* The bench was not run on the trial's netlist. The argument that the packet flow does not change rests on the descriptor spacing and was not simulated.
