Clock-gated eight-stream block: first layouts
=============================================

The gated build (``make VARIANT=s8_gated``) took its netlist from the trial
synthesis (run ``2026-12-26_s8_gated_trial_synthesis``) through 2.0's flow on
2.0's frozen floorplan. Four things had to change before it closed, each
judged at the clock tree or at global route, and a first whole sign-off ran in
between. All figures are the flow's own at the slow corner unless a line names
the sign-off.

Gates and the clock tree
------------------------

Synthesis spreads the registers of one enable over gates of eight at most. We
first joined each enable's gates into one (988 into 252, commit 6e48cf0). The
tree builder gave every joined gate a tree of two levels below it and then
deepened every other branch of the domain to match:

=================================  =========  =========  =========  ==============
tree (placement estimate)          clk_core   clk_pkt    spread     scan_in hold
                                   mean (ns)  mean (ns)  max (ns)   at repair (ns)
=================================  =========  =========  =========  ==============
release 2.0                        2.003      1.466      0.212      met
one gate per enable (6e48cf0)      2.073      2.311      0.243      -0.533
synthesis's gates, not joined      2.062      1.722      0.233      --
eight registers a gate (99e7cd3)   1.775      1.620      0.319      +0.048
=================================  =========  =========  =========  ==============

With one gate per enable the scan inputs of the ``clk_core`` chains lost all
their hold window in shift (see below), so the floorplan stage now deals each
enable's registers out eight to a gate and puts the few left over on the free
clock with a hold select (873 gates and 383 selects on that netlist; 796 and
385 once the port and crossing registers were taken off the inference). The
equivalence checker found the placed netlist equal to the RTL with the hold
selects in place. We also moved each gate to the middle of its registers
after placement, which did not change the global routing and was dropped, and
built the trees only from the muxes and behind the RTL's large gates, leaving
the inferred gates to drive their registers themselves: the branches were no
longer balanced (``clk_core`` spread 1.09 ns), so that was dropped too.

First whole sign-off
--------------------

The eight-a-gate layout (commit 99e7cd3, DEF ff2e4bc7...) ran the whole
sign-off without ``--record``: 28 checks passed, and ``slack`` and ``record``
failed. ``record`` only asks for a recorded row. ``slack`` failed in func at
the slow corner on two endpoints::

    FAIL  slack        56 of 57 items passed, 268 s
            fail setup/func/slow_1p08V_125C: -0.057385 ns (at least 0),
            scan_in[2] to u_epoch_scheduler.mu[93]$_DFFE_PP0P_/SCD; 2 of 26337
            endpoints miss, by 0.09475 ns in all

Workload power was 43.26 mW (77.93 on 2.0) and cell area 1,447,100 um2. The
power check, IR drop, DRC, LVS and every function check passed.

Scan input window
-----------------

A scan input of a ``clk_core`` chain is budgeted half a period from the mean
arrival in func and from the port's edge in shift. Its hold in shift asks
for a delay of about the shift arrival of the chain's first register, and its
setup in func allows about the period less half of it less that register's
func arrival, so the window shrinks by the amount that shift holds
``clk_core`` back. In shift every domain's branch is delayed to the deepest
one's arrival, ``clk_pkt``'s at about 3.6 ns with its far trunk, while
``clk_core``'s own tree is about 1.8 to 2.2 ns. The repair's hold on the scan
inputs then ran into their setup (global route: hold -0.27 ns, the gate of
the route stage). Tries on the same netlist:

====================================  =========================  ======================
shift alignment of clk_core           clk_core / clk_pkt shift   global route hold (ns)
                                      mean (ns)
====================================  =========================  ======================
to within 0.1 ns (2.0's)              3.573 / 3.590              -0.267
to within 0.35 ns                     3.464 / 3.590              -0.148
up to 0.4 ns ahead                    --                         +0.001
up to 0.6 ns ahead                    --                         +0.046
not aligned                           2.256 / 3.591              --
final build (up to 0.6 ns ahead)      2.797 / 3.475              --
====================================  =========================  ======================

The gated build lets ``clk_core`` lead by up to 0.6 ns, the skew that a domain
is allowed. The sign-off's slack check on that layout passed all 57 items
(setup +0.094 ns, hold +0.065 ns), and again with the extraction factors of
run ``2026-12-26_s8_correlation_calibration`` (+0.095, +0.065).

Global routing
--------------

Every variant at first ended global routing one track over the adjusted
capacity on one edge, on Metal2 in a column of TopMetal1 via stacks, and each
time the router reported free tracks on it:

===============================================  ===============================
try                                              edges over the adjusted capacity
===============================================  ===============================
one gate per enable, 2.0's settings              1 (after the hold repair)
the same without select padding                  5
the same, scheduler's selects padded only        1
the same, placement density 0.565 / 0.55         3 / 4
the same, register ring padded                   1
the same, Metal2 at 0.30                         1
eight registers a gate, Metal2 at 0.35           1
eight registers a gate, Metal2 at 0.30           0
with the spare clock gates                       6, at the notch's inner corner
and the notch corner at half density, 50 um      0
the same within 80 um                            3
===============================================  ===============================

The gated build keeps 2.0's padding, holds 30% of Metal2 (35% on 2.0),
holds cells within 50 um of the notch's inner corner to half density, and
allows two edges over the adjusted capacity while detailed routing must end
without a violation. The final layout of these settings has no edge over and
no routing violation.

Second whole sign-off and the own checks
----------------------------------------

With the port and crossing registers off the inference, the spare clock
gates, the notch corner, the extraction factors and ``clk_core``'s lead of
0.6 ns (commit c5a206e, layout DEF cdb13de0...), the whole sign-off with
``--record`` ended::

    SIGNOFF PASS ingoda_tae_s8_gated: 29 passed; not applicable: frozen,
    rebuilt, levels, faults, record

with setup +0.107 ns and hold +0.074 ns at the slow corner, workload power
46.97 mW and cell area 1,477,890 um2. The own checks on that layout
(``make s8-checks VARIANT=s8_gated``) found three things:

- The clock tree check and the clock report hold the spread over all domains
  in shift to 0.6 ns, and ``clk_core``'s lead makes it 0.869 ns at the slow
  corner. This is the price of the scan inputs' window above, and both rows
  stand in ``signoff/pending``.
- One test net passed its noise threshold (1.055): a size-1 buffer that the
  ECO stage's slew repair had put before ``clk_pkt``'s clock mux select, a
  leaf of the ``test_mode`` tree with a long wire to the notch corner. The
  ECO stage of the gated build now runs the noise drivers again after its
  repairs and gives the four clock muxes' select drivers size 8 (two were
  resized on the next build).
- The hand-off timing check had run before the sign-off's report existed and
  could not compare; it runs again in the release run.

Everything else passed: utilization 58.71% routed, hold repair 2.12%, the
four-state reset simulation, the spare list and coverage (234 clusters, 468
spare flops), the scan flush through all eight chains, layers, the floorplan
against the frozen record, the functional margin, the correlation with the
extraction factors, the crosstalk bound in OpenSTA and its check.
