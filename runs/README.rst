Runs
====

Each row is one run of the layout flow, timed by the flow itself. Setup WNS
and TNS are at the slow corner in the functional mode, with ideal clocks
before the clock tree. Hold WNS is the worst of both modes at the slow and the
fast corner from the routed run on, and the cell area leaves out macros and
fill. A record of each run that decided something is in the folder of its
name.

=====================================  =======  =========  ========  ========  ========  =========  ===  ==========  ======
run                                    commit   stage      WNS (ns)  TNS (ns)  hold WNS  overflow   DRC  cell area   cells
                                                                                (ns)                     (um2)
=====================================  =======  =========  ========  ========  ========  =========  ===  ==========  ======
2026-12-25_synth_n8                    a38084c  synthesis  --        --        --        --         --   1,107,802   65,808
2026-12-25_place_n6                    1fd078c  placement  +0.467    0.000     -0.666    --         --   946,725     57,408
2026-12-25_cts_n6                      63c8e51  cts        +0.024    0.000     -0.935    --         --   --          --
2026-12-25_route_n6                    1a68583  routing    +0.664    0.000     +0.055    0          37   1,197,373   67,522
2026-12-25_signoff_n6                  e233d6d  sign-off   +0.334    0.000     +0.082    0          37   1,196,738   --
2026-12-25_signoff_n6                  6003106  sign-off   +0.235    0.000     +0.056    0          37   1,193,035   66,766
2026-12-25_signoff_final               e156d27  sign-off   +0.218    0.000     +0.014    0          37   1,193,035   66,766
2026-12-25_route_notch                 5ce3c3e  routing    +0.235    0.000     +0.056    0          0    1,193,035   66,766
2026-12-25_correlation                 aadd7d3  timing     +0.101    0.000     +0.083    0          37   --          --
2026-12-25_signoff_trial               210a3a9  sign-off   +0.101    0.000     +0.083    0          37   1,193,567   66,843
2026-12-25_release                     1dfa190  sign-off   +0.101    0.000     +0.083    0          0    1,193,567   66,843
2026-12-25_decap_trial                 32ca875  fill       --        --        --        --         0    1,193,567   66,843
2026-12-25_capture                     1a811b7  timing     --        --        +0.083    --         --   --          --
2026-12-25_eco1_trial                  41d24f6  eco        +0.081    0.000     +0.082    0          0    1,200,333   67,770
2026-12-25_release_1.1                 0dc820b  sign-off   +0.101    0.000     +0.083    0          0    1,193,567   66,843
2026-12-25_crosstalk                   f77925f  timing     -0.589    -4.682    -0.146    --         --   --          --
2026-12-25_static_drop                 755682f  analysis   --        --        --        --         --   --          --
2026-12-25_eco2                        b2237b8  eco        +0.080    0.000     +0.082    0          0    1,241,342   69,495
2026-12-25_eco2_trial                  0fc8e55  eco        +0.101    0.000     +0.083    0          0    1,241,342   69,495
2026-12-25_release_1.2                 0fc8e55  sign-off   +0.101    0.000     +0.083    0          0    1,241,342   69,495
2026-12-25_crosstalk_1.2               b23cc2e  timing     -0.024    -0.024    +0.173    --         --   --          --
2026-12-25_noise_1.2                   627e619  analysis   --        --        --        --         --   --          --
2026-12-25_eco3                        75b9202  eco        +0.081    0.000     +0.050    0          0    1,241,342   69,495
2026-12-25_release_1.3                 4f3889f  sign-off   +0.081    0.000     +0.050    0          0    1,241,342   69,495
2026-12-26_s8_pass1                    21f3de7  synthesis  --        --        --        --         --   1,110,598   65,983
2026-12-26_s8_pass1                    08a9f8e  sign-off   +0.148    0.000     +0.023    0          0    1,480,872   81,344
2026-12-26_s8_pass2                    cdbea4e  sign-off   +0.098    0.000     +0.032    0          0    1,490,800   81,464
2026-12-26_s8_congestion               28e3b4c  eco        +0.083    0.000     +0.047    0          0    --          --
2026-12-26_release_2.0                 1a57a35  sign-off   +0.106    0.000     +0.052    0          0    1,511,664   82,090
2026-12-26_s8_power_breakdown          1a57a35  analysis   --        --        --        --         --   --          --
2026-12-26_s8_correlation_calibration  6c11cbc  timing     +0.086    0.000     +0.052    --         --   --          --
2026-12-26_s8_crosstalk_opensta        6f85301  timing     +0.072    0.000     +0.050    --         --   --          --
2026-12-26_s8_gated_trial_synthesis    4eb5f5e  synthesis  --        --        --        --         --   --          55,631
2026-12-26_s8_gated_layout             99e7cd3  sign-off   -0.057    -0.095    +0.032    0          0    1,447,100   --
2026-12-26_s8_gated_layout             c5a206e  sign-off   +0.107    0.000     +0.074    0          0    1,477,890   --
2026-12-26_s8_gated_spare_trial        7816873  eco        +0.106    0.000     +0.074    0          0    --          --
2026-12-26_release_2.1                 7816873  sign-off   +0.106    0.000     +0.074    0          0    1,477,923   75,052
2026-12-27_repairs_bench               3ae0568  bench      --        --        --        --         --   --          --
2026-12-27_release_2.2                 a83c88c  sign-off   +0.160    0.000     +0.098    0          0    1,468,193   74,157
2026-12-27_release_2.2                 3bc6233  sign-off   +0.160    0.000     +0.098    0          0    1,468,193   74,157
2026-12-27_cut_rearm_bench             cf43c93  bench      --        --        --        --         --   --          --
2026-12-27_mutant_proofs_2.3           a046f7c  proofs     --        --        --        --         --   --          --
2026-12-27_release_2.3                 a046f7c  sign-off   +0.115    0.000     +0.080    0          0    1,458,707   74,885
2026-12-27_release_2.3                 4ddbbcf  sign-off   +0.109    0.000     +0.080    0          0    1,482,205   74,875
2026-12-27_clock_tree_2.4              ad1ceb6  eco        +0.031    0.000     +0.021    4          0    --          --
2026-12-27_release_2.4                 6017b71  sign-off   +0.036    0.000     +0.026    0          0    1,474,590   74,522
=====================================  =======  =========  ========  ========  ========  =========  ===  ==========  ======

``2026-12-25_signoff_final`` is the whole sign-off of the frozen RTL on the
first layout. Its hold figure is the worst over both modes at the three
corners (shift, fast). A second whole run on the same layout with
``--record`` wrote ``runs/signoff.csv`` and ended ``SIGNOFF PASS ingoda_tae:
29 passed``.

The frozen outline, the ECO stage and the flow's extraction with the LEF's via
resistances and the sign-off's corner capacitance came next
(``2026-12-25_correlation``, sign-off timing only). A whole sign-off of that
layout (``2026-12-25_signoff_trial``, no record of its own) ended
``SIGNOFF PASS ingoda_tae: 30 passed``, with the record check within 2% of
the previous row of ``runs/signoff.csv``; the router's 37 notch markers were
still there and do not reach the sign-off. The last row is the release run
from a clean checkout, with the notch fix, which ended ``SIGNOFF PASS
ingoda_tae: 29 passed`` and wrote ``runs/signoff.csv``
(``2026-12-25_release``).

``2026-12-25_decap_trial`` fills the release layout again with the kit's decap
cells after routing. Its DRC figure is the router's marker count, and the kit's
deck found no marker on the Metal1, Activ, GatPoly, Cont, well and implant
tables either.

``2026-12-25_capture`` times scan capture on the released layout, with no
hold miss in any class of launch and capture branch. ``2026-12-25_eco1_trial``
runs the ECO 1 stage with a raised hold margin so that it adds cells (its
figures are the flow's, and the layout is not delivered). The last row is
the release 1.1 run from a clean checkout, which signed off release 1.0's
layout again and ECO 1's, and wrote both rows of ``runs/signoff.csv``
(``2026-12-25_release_1.1``). Its figures are ECO 1's, and equal to 1.0's,
since ECO 1 changed only the fill.

``2026-12-25_crosstalk`` times release 1.1's layout under the crosstalk bound:
its figures are the bound's worst setup and hold and the setup TNS, all in
func at the slow corner. ``2026-12-25_static_drop`` traces the rise of the
static drop from release 1.0 to 1.1 in the sign-off's own drop runs and
changes nothing. ``2026-12-25_eco2`` is the development of the ECO 2 stage on
release 1.1's rebuilt database; its figures are the flow's own timing of the
final form, which the release run rebuilt. ``2026-12-25_eco2_trial`` is the
trial metal-only change on release 1.2, with the sign-off's slack figures; it
is not delivered.
The last row is the release 1.2 run from a clean checkout, which rebuilt
releases 1.0 and 1.1 to their records and signed off ECO 2's layout
(``2026-12-25_release_1.2``). Its ``spares.svg`` is generated by
``scripts/spare_map.py``.

``2026-12-25_crosstalk_1.2`` and ``2026-12-25_noise_1.2`` measure release
1.2 on the rules of release 1.3: the crosstalk bound on the hand-off's
extraction with the setup credit of the shared clock path taken away (its
figures are the corrected bound's worst setup and setup TNS and the bound's
worst hold, all in func at the slow corner), and the noise bound. ``2026-12-25_eco3`` is the development of the
ECO 3 stage on release 1.2's rebuilt database, with the sign-off's figures of
its released form. The last row is the release 1.3 run from a clean checkout,
which rebuilt releases 1.0, 1.1 and 1.2 to their records and signed off ECO
3's layout (``2026-12-25_release_1.3``).

``2026-12-26_s8_pass1`` is the first full pass of the eight-stream derivative
(``make VARIANT=s8``) on its own outline, from synthesis to the whole sign-off,
with every own check. Its second sign-off passed, and two own checks missed
(spare coverage and the noise bound). ``2026-12-26_s8_pass2`` is the second
pass, whose flow closes both: sign-off and every own check pass.
``2026-12-26_verify_1.3`` rebuilt releases 1.0 to 1.3 from a clean checkout
after the derivative's changes to the shared flow, and signed 1.3 off again.
``2026-12-26_s8_congestion`` judged the padding of the scheduler's select
cells at global route with 35% of Metal2 held back; its figures are the
flow's own after the ECO stage. ``2026-12-26_release_2.0`` is the release run
of the eight-stream block from a clean checkout, which ran ``make signoff``
on 00b2099 and again on 1a57a35 (own checks changed only) with the same
layout and sign-off figures; it wrote the ``ingoda_tae_s8`` rows of
``runs/signoff.csv``.

``2026-12-26_s8_power_breakdown`` splits the workload power of the release run
``2026-12-26_release_2.0`` (commit 1a57a35, 77.93 mW) by kind of cell and by
unit from the sign-off's per-instance power, and counts the flops that hold
through their own feedback (7,320 flops, 30.97 mW) with their enable groups.
Its inputs are that run's, and the tables come from
``scripts/power_breakdown.py`` of commit 8d88ca5, run by
``make power-breakdown`` of commit c391d62.

``2026-12-26_s8_correlation_calibration`` fits per-metal
factors of the flow's extraction to the sign-off's on release 2.0's layout;
its figures are the flow's own with those factors.

``2026-12-26_s8_crosstalk_opensta`` runs the crosstalk bound of
release 2.0's layout in OpenSTA; its figures are the corrected bound's worst
setup and setup TNS in func at the slow corner and the bound's worst hold over
every mode and corner.

``2026-12-26_s8_gated_spare_trial`` opens one spare clock gate of the
clock-gated build's final layout (commit 7816873) and uses its flop in a
metal-only change, which is not delivered; its figures are the sign-off's
slack check on the changed layout.

``2026-12-26_s8_gated_trial_synthesis`` is the clock-gated build's trial
synthesis; its row counts the sign-off's cells of the trial netlist.
``2026-12-26_s8_gated_layout`` holds the gated build's first layouts and two
whole sign-offs without the release's flow, the first on 99e7cd3 (slack
failed at a scan input) and the second on c5a206e (``SIGNOFF PASS``).
``2026-12-26_release_2.1`` is ``make signoff`` from a clean checkout of
7816873, which rebuilt 1.0 to 2.0 to their records and signed off 2.1; it
wrote the ``ingoda_tae_s8_gated`` rows of ``runs/signoff.csv``.

``2026-12-27_repairs_bench`` runs the bench with the tests of release 2.2's
repairs on 2.1's RTL (five runs fail) and on the repaired RTL (all pass).
``2026-12-27_mutant_proofs`` proves the survivors of the repaired RTL's mutant
draw. ``2026-12-27_release_2.2`` is a whole ``make signoff`` in the
development build on a83c88c without ``--record`` (``SIGNOFF FAIL`` on the
record check alone, whose figures had moved from 2.1's) and ``make signoff``
from a clean checkout of 3bc6233 with ``--record``; both built the same
layout and wrote the same figures, and the second wrote the
``ingoda_tae_s8_gated`` rows of ``runs/signoff.csv``.

``2026-12-27_cut_rearm_bench`` runs the bench with the tests of a packet cut
by ``tlast`` right ahead of another stream's packet and of an arm written again
soon after the block cleared it, on release 2.2's RTL (two runs fail at both
stream counts) and on the RTL with the mapper and ring repaired (all pass).

``2026-12-27_mutant_proofs_2.3`` proves again the survivors of the mutant draw
of the RTL with the mapper and ring repaired. ``2026-12-27_release_2.3`` is
``make signoff`` from a clean checkout of a046f7c, whose own checks failed on
the crosstalk bound, the noise bound and ``clk_core``'s insertion, and
``make signoff`` from a clean checkout of 4ddbbcf with the ECO stage's two
additions and the insertion listed, which wrote the ``ingoda_tae_s8_gated``
rows of ``runs/signoff.csv``.

``2026-12-27_clock_tree_2.4`` finds why the tree builder put ``clk_core``'s
last sink at 2.77 ns on the repaired RTL's placement, judges the tree and the
scan branch lead at the clock tree stage and at global route, and takes the
crosstalk hold list from the new layout; its row is the development build of
ad1ceb6, with the overflow of the second global route. ``2026-12-27_release_2.4``
is ``make signoff`` from a clean checkout of 6017b71, which wrote the
``ingoda_tae_s8_gated`` rows of ``runs/signoff.csv`` for 2.4.
