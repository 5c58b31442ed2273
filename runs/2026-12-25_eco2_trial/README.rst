Trial metal-only change on release 1.2
======================================

This trial shows that the spare cells of release 1.2 can carry a functional change in metal and via layers alone. It is run on a copy of 1.2 in ``build/eco2_trial`` and is not released. The layout comes from ``make eco2-trial`` on branch ``trial`` (commits 598fb75, ad303a1 and 719ccbf), starting from release 1.2's final database.

The change
----------

We changed the next state of one register and added one register, both in the sequence checker's judge stage (clk_pkt), with cells of spare cluster 029. The cluster lies 19 um from ``judge_accept`` and 31 um from ``judge_late``.

* ``spare_029_dff1`` (sg13g2_sdfrbp_1) becomes a registered copy of ``judge_late``, so it holds the late flag of the judgement that has just left the stage.
* ``judge_accept`` now takes ``judge_accept_next AND NOT late_copy``. The spare AND2 ``spare_029_and0`` takes the old next-state net on A and the new flop's Q_N on B, and drives the register's D.

The change means that no accept can follow a late judgement in the next cycle. Descriptors arrive at least 23 cycles apart, so the judge stage never holds two judgements in a row and the packet flow does not change. The gate-level next-state function of ``judge_accept`` does change, and the equivalence runs below see it.

The description lives in ``flow/eco2_trial_change.txt``, one connection a line. The flow script and ``scripts/eco2_trial_netlist.py`` both read it, so the layout and the intended netlist come from the same list.

.. list-table:: Connections
   :header-rows: 1

   * - Pin
     - Release 1.2
     - Trial
   * - spare_029_and0/A
     - spare_029_lo
     - u_sequence_checker._05390_ (old next state)
   * - spare_029_and0/B
     - spare_029_lo
     - trial_judge_late_n (new)
   * - spare_029_and0/X
     - open
     - trial_judge_accept_next (new)
   * - judge_accept/D
     - u_sequence_checker._05390_
     - trial_judge_accept_next
   * - spare_029_dff1/D
     - spare_029_lo
     - u_sequence_checker.judge_late
   * - spare_029_dff1/CLK
     - spare_029_lo
     - clknet_leaf_349__3810_
   * - spare_029_dff1/RESET_B
     - spare_029_hi
     - net6663
   * - spare_029_dff1/Q_N
     - open
     - trial_judge_late_n (new)

The clock comes from ``clkbuf_leaf_349__3810_``, the clk_pkt leaf that the spare list names for ``spare_029_dff1``. That leaf is ungated, had 7 loads and is 9.4 um away. The script refuses a leaf that already has eight loads. With the new flop the leaf has 8 loads, which is the kit's fanout limit (``reports/eco2_trial_clock_leaf.rpt``). ``judge_accept`` sits on the same leaf, so the new path has almost no skew.

The reset is ``net6663``, the clk_pkt synchronized reset one buffer above the judge registers' own ``net6222``. We did not use ``net6222`` because it already drives 8 loads. ``net6663`` had 4.

The new flop is on no scan chain, so it is listed as a non-scan flop. Reconnecting SCD and SCE in metal would change the chain lengths that the scan flush counts, and one added bit is not worth that in a trial. Its SCD and SCE stay on ``spare_029_lo``. The scan flush and floorplan checks already exempt every spare flop in the spare list.

Layout
------

The script reconnects the pins inside an incremental global route, destroys the wiring of every net whose pins changed, and routes again in detail. No cell is added, removed or moved, fill included. The stage stops if a cell changes.

::

   eco2_trial: 8 nets routed again, 2 of them new
   eco2_trial: 0 router markers
   eco2_trial: 238392 cells, none added, moved or removed
   eco2_trial: 10 nets with new wiring, 2 of them neighbours of the change

The two neighbours are ``spare_065_lo`` and ``u_sequence_checker._04714_``. The detailed router moved some of their vias and segments on Metal1 to Metal3. This is allowed in a metal-only change, but it means that a change can touch released nets next to it. The layout stage ran in about 30 s with 4 threads.

Judgement
---------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - frozen, Metal1 to Metal5 held
     - ``signoff run build/eco2_trial/trial.toml --only frozen,routing -j 4 --out build/signoff/eco2_trial_frozen`` (first configuration)
     - FAIL, 8 of 15 items
   * - frozen and clock_tree, top layers held
     - ``signoff run build/eco2_trial/clock_tree.toml --only frozen -j 4 --out build/signoff/eco2_trial_clock_tree``
     - FAIL, 10 of 11 items, clock_tree alone
   * - equiv against the intended netlist
     - ``make eco2-trial-equiv``
     - PASS, 6 of 6 items
   * - equiv against release 1.2's netlist
     - ``signoff run build/eco2_trial/equiv_start.toml --only equiv -j 4 --out build/signoff/eco2_trial_equiv_start``
     - FAIL, as it must
   * - slack and electrical
     - ``make eco2-trial-timing``
     - PASS, 57 and 28 items

Frozen layers. We first read the ``layers`` key as the layers where a change may happen and listed Metal1 to Metal5 with Via1 to Via4. The check holds the listed layers, so it failed on exactly the changed wires. Metal5 and Via4 passed, which shows that the change stayed on Metal1 to Metal4.

::

   FAIL  frozen       8 of 15 items passed, 90 s
     fail layer/Metal1: 6 changes: clknet_leaf_349__3810_ (Via1_XY new at 766.08 1231.44), spare_029_lo ...
     fail layer/Metal4: 5 changes: clknet_leaf_349__3810_ (Via3_XY gone from 779.04 1226.4), net6663 ...

The configuration now holds TopVia1, TopMetal1, TopVia2 and TopMetal2, which leaves Metal1 to Metal5 and their vias free. With it and ``clock_tree`` added to the kept items, every item passes but the clock tree. base_layers, ports, pins, pin_order, outline, placement and the four top layers are kept. The clock tree fails on the new sink, as expected. The spare flop was not in the start's tree, since its clock pin was tied low:

::

   FAIL  frozen       10 of 11 items passed, 72 s
     fail clock_tree: 1 changes: spare_029_dff1 (was on spare_029_tielo0.L_LO, is on clkbuf_leaf_349__3810_.X)

A released change that uses a spare flop must list it under ``except`` for the clock tree, with its reason. The trial instead keeps the failure visible. The frozen-only run with the final configuration (``make eco2-trial-frozen``) was not repeated apart from this one, because its items are a subset of it.

Equivalence. The sign-off's ``equiv`` check proves the routed netlist against ``build/eco2_trial/intended/ingoda_tae.v``, which the script writes from release 1.2's netlist and the change description. scan_en and test_mode are held at 0. Against release 1.2's own netlist, the same check fails on exactly the change, which shows that the proof sees it:

::

   PASS  equiv        6 of 6 items passed, 23 s
   FAIL  equiv        3 of 6 items passed, 83 s
     fail registers: 2 of 10749 registers' next states differ from the synthesised netlist: spare_029_dff1, u_sequence_checker.judge_accept
     fail clocks: 1 of 10749 registers' clocks and edges differ from the synthesised netlist: spare_029_dff1
     fail resets: 1 of 10749 registers' resets and sets differ from the synthesised netlist: spare_029_dff1

Timing in the flow. The flow's own extraction (``reports/eco2_trial_after.rpt``) gives the same worst slack in every mode and corner as release 1.2's ``eco2_after.rpt``, for example clk_pkt setup 0.198 ns and hold 0.260 ns at the slow corner in func. The new paths (``reports/eco2_trial_paths.rpt``) all meet:

.. list-table:: New paths, func mode, flow extraction
   :header-rows: 1

   * - Path
     - Slow setup (ns)
     - Slow hold (ns)
     - Fast setup (ns)
     - Fast hold (ns)
   * - judge_late to spare_029_dff1/D
     - 8.532
     - 0.807
     - 9.281
     - 0.256
   * - spare_029_dff1 to judge_accept/D
     - 8.906
     - 0.592
     - 9.380
     - 0.211
   * - worst path to judge_accept/D
     - 2.244
     - 0.592
     - 6.745
     - 0.211

Timing in the sign-off. ``make eco2-trial-timing`` (``--only slack,electrical -j 4 --out build/signoff/eco2_trial_timing``) passed in func, shift and capture at the three corners. Its timing tables name the new paths, for example in shift at the fast corner:

::

   PASS  electrical   28 of 28 items passed, 189 s
   PASS  slack        57 of 57 items passed, 189 s
   figures: period_ns=8.695 setup_slack_ns=0.10086 hold_slack_ns=0.082576
   slack  max  setup  38.382939  spare_029_dff1/D  u_sequence_checker.judge_late$_DFF_PP0_/Q
   slack  min  hold   0.210220   u_sequence_checker.judge_accept$_DFF_PP0_/D  spare_029_dff1/Q_N

The electrical check passes with the leaf at 8 loads.

Open
----

* The sign-off's routing check, in the first frozen run, had not finished when this record was written.
* The sign-off's figures were not compared with release 1.2's, because 1.2 has no sign-off configuration or run in this build.
* The stage checks for a cell that is added, moved or removed and for router markers, but neither check was seen to fail, because this change gave it no such case. The clock-load check was seen to fail on a leaf with 8 loads (``clknet_leaf_0_u_register_ring__0006_``). The netlist script was seen to fail on a missing cell and on a short line. The configuration step was seen to fail on a configuration without its ``gds`` line.
* DRC and LVS of the trial's GDS were not run.
* The bench was not run on the trial's netlist. The argument that the packet flow does not change rests on the descriptor spacing and was not simulated.
