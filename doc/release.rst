Ingoda-TAE releases
===================

Release 2.4
-----------

Release 2.4 is release 2.3's netlist and placement with the clock trees
built again, on the same frozen outline, SRAM places and pins. To the chip
it is 2.3 with new timing models: the function, the register map, the pins
and the outline are 2.3's. It was built and signed off in the release run
``2026-12-27_release_2.4``: ``make signoff`` from a clean checkout with an
empty ``build/`` on commit 6017b71 (the clock-gated build from synthesis to
its GDS, its whole sign-off with ``--record`` and its own checks). Every 2.4
figure below comes from that run, and the README's table holds the targets
against them.

What changed
~~~~~~~~~~~~

==============================  ===============================================
item                            change against 2.3
==============================  ===============================================
clock tree                      the tree builder's skew limit 0.3 ns (0.2), so
                                that it builds the plain balanced tree:
                                ``clk_core``'s insertion 2.181 ns at the
                                slow corner (2.760), ``clk_pkt``'s 1.840 ns
                                (1.802)
scan branches                   ``clk_core``'s lead on the deepest domain in
                                shift at most 0.2 ns (0.6): the spread over
                                all domains 0.388 ns (0.302)
global route                    four gcell edges a track over the adjusted
                                capacity allowed at the TopMetal1 via columns
                                (two)
ECO stage                       crosstalk hold cells in front of the two
                                parser registers that the bound finds on this
                                layout (seven from 2.3's first layout)
timing                          func setup and shift hold at worst
                                +0.036 and +0.026 ns, on the scan inputs
                                ``scan_in[1]`` and ``scan_in[2]`` (+0.109 and
                                +0.080)
power and area                  47.27 mW on the workload run and 1,474,590 um2
                                of cells, against 47.69 mW and 1,482,205 um2
==============================  ===============================================

What is open
~~~~~~~~~~~~

- The window of the ``clk_core`` chains' scan inputs between func setup and
  shift hold holds the thinnest margins of the layout (both in the row
  above).
- Mutants 15 and 99 are proved in their units only, and mutant 15 not in scan
  mode.
- Everything open on 2.3 that is not closed above.

Release 2.3
-----------

Release 2.3 is release 2.2 with two more faults of its RTL repaired, laid out
again on the same frozen outline, SRAM places and pins with 2.2's flow and
settings and two additions to the ECO stage. To the chip it is 2.2 with the
behaviour that the specification and interface description state for a
packet cut by ``tlast`` with another packet right behind it and for an arm
written again soon after the block cleared it. It was built and signed off
in the release run ``2026-12-27_release_2.3``: ``make signoff`` from a clean
checkout with an empty ``build/`` on commit 4ddbbcf (the clock-gated build
from synthesis to its GDS, its whole sign-off with ``--record`` and its own
checks). Every 2.3 figure below comes from that run, and the README's table
holds the targets against them.

What changed
~~~~~~~~~~~~

==============================  ===============================================
item                            change against 2.2
==============================  ===============================================
cut packet                      a signal data packet cut by ``tlast`` on word
                                7 or 8 is judged, counted and written under its
                                own stream when another packet follows at once
re-armed time set               an arm written while the last set's
                                acknowledge is still high waits for it to fall
                                and stays set until a PPS applies it
ECO stage                       a delay cell in front of seven parser
                                registers for the crosstalk bound's hold, and
                                the whole ``scan_en`` tree on strong drivers
                                for the noise bound
clock tree                      ``clk_core``'s insertion 2.760 ns at the slow
                                corner (2.161), and the shift spread over all
                                domains 0.302 ns (0.825)
power and area                  47.69 mW on the workload run and 1,482,205 um2
                                of cells, against 46.26 mW and 1,468,193 um2
bench                           a test of each repair; the bench's model keeps
                                the verdict and the samples of a packet whose
                                size error shows at ``tlast``
mutant proofs                   the survivors of the new draw (15, 24 and 99 at
                                eight streams) proved again
==============================  ===============================================

What is open
~~~~~~~~~~~~

- ``clk_core``'s insertion at the slow corner is 2.760 ns, over the physical
  plan's 2.7 ns, listed in 2.3's pending rows. Release 2.4 builds the tree
  again and has no such row.
- Mutants 15 and 99 are proved in their units only, and mutant 15 not in scan
  mode.
- Everything open on 2.2 that is not closed above.

Release 2.2
-----------

Release 2.2 is release 2.1 with its RTL and constraints repaired, laid out
again on the same frozen outline, SRAM places and pins with 2.1's flow and
settings. To the chip it is 2.1 with the behaviour that the specification and
interface description now state and with ``scan_en`` timed in capture. It
was built and signed off in the release run ``2026-12-27_release_2.2``:
``make signoff`` from a clean checkout with an empty ``build/`` on commit
3bc6233 (the clock-gated build from synthesis to its GDS, its whole sign-off
with ``--record`` and its own checks). Every 2.2 figure below comes from that
run, and the README's table holds the targets against them.

What changed
~~~~~~~~~~~~

==============================  ===============================================
item                            change against 2.1
==============================  ===============================================
dropped packets                 a packet that the sequence checker drops sets
                                no mu, counts in no ``JUMPS`` and sends no MU
rate and signal data            a packet's armed state is taken with its
                                header, so it never takes a partial K
ring reset                      the stream configuration and
                                ``TIME_SET_SECONDS`` are held until the fifth
                                ``clk_ring`` edge after the reset; samples in
                                flight keep their identifier, and an armed time
                                set is applied with its second or withdrawn
time set                        a ``TIME_SET_SECONDS`` write while ``arm`` is
                                1 is refused (status bit 1)
first edge after a reset        the ring strobe, the PPS and the arm are
                                sampled through their resets, so a frame from
                                the third ``clk_ring`` edge passes and a PPS
                                rise after the first ``clk_ref`` edge is seen
``scan_en``                     timed as data on ``scan_clk`` in capture, 20 ns
                                each way against the registers' mean arrival
power and area                  46.26 mW on the workload run and 1,468,193 um2
                                of cells, against 46.97 mW and 1,477,923 um2
clock tree                      ``clk_core``'s insertion 2.161 ns at the slow
                                corner (2.292), so the functional output paths
                                keep +0.493 ns of setup there (+0.156)
bench                           tests of each repair in five runs; the bench's
                                model takes mu only from accepted packets
mutant proofs                   the survivors of the new draw (15, 24 and 99 at
                                eight streams) proved in their units or at the
                                ports
==============================  ===============================================

What is open
~~~~~~~~~~~~

- The spread of the clock arrivals over all four domains in shift and capture
  is 0.825 ns at the slow corner, over the 0.6 ns of the physical plan.
  Listed as ``ingoda_tae_s8_gated/clock-tree`` and
  ``ingoda_tae_s8_gated/clock-report``.
- A signal data packet cut by ``tlast`` at word 7 or 8 and followed at once by
  another packet lets the next header overwrite the cut packet's stream,
  count and length in the timestamp mapper before its decision.
- Arming a time set again while the previous set's acknowledge is still
  crossing back to ``clk_ring`` (up to about 400 ns) clears the new arm.
- Mutants 15 and 99 are proved in their units only, and mutant 15 not in scan
  mode.
- Everything open on 2.1 that is not closed above.

Releases 1.0 to 2.1 were built from the RTL before these repairs. They build
to their records, with their ECO stages, trials and whole runs
(``make signoff`` for 2.1, ``make signoff-2.0`` and the rest), at commit
495bee5 only.

Release 2.1
-----------

Release 2.1 is release 2.0 with clock gates for power: the same RTL, the same
constraints and the same frozen outline, SRAM places and pins, with the
registers that hold their value behind integrated clock gates that synthesis
infers, eight registers to a gate. It was built and signed off in the release
run ``2026-12-26_release_2.1``: ``make signoff`` from a clean checkout with an
empty ``build/`` on commit 7816873 (releases 1.0 to 2.0 rebuilt and compared
with their records, the gated build from synthesis to its GDS, its whole
sign-off with ``--record`` and its own checks). Every 2.1 figure below comes
from that run, and the README's table holds the targets against them.

What changed
~~~~~~~~~~~~

==============================  ===============================================
item                            change against 2.0
==============================  ===============================================
power                           46.97 mW on the workload run, against
                                77.93 mW (the goal is at most 55 mW)
clock gates                     796 inferred gates of eight registers and 385
                                registers on a hold select, beside the RTL's
                                64; port registers and synchronized crossings
                                stay on the free clock
                                (``flow/ungated_registers.txt``)
cell area                       1,477,923 um2 against 1,511,664 (the goal is at
                                most 1,511,700)
spare cells                     a spare clock gate in every cluster, on its
                                region's tree, enable tied low
scan clock                      ``clk_core``'s branch may lead the deepest
                                domain by up to 0.6 ns in shift
floorplan and routing           Metal2 keeps 30% in hand; cells near the
                                notch's inner corner at half density
extraction                      per-metal factors fitted against the
                                sign-off's extraction
crosstalk bound                 sessions in OpenSTA, whose factor-1 timing
                                equals the sign-off's
==============================  ===============================================

What is open
~~~~~~~~~~~~

- The spread of the clock arrivals over all four domains in shift and capture
  is 0.87 ns at the slow corner, over the 0.6 ns of the physical plan, because
  ``clk_core`` leads so that its scan inputs keep a window between hold and
  setup. Each chain sees only its own domain's spread. Listed as
  ``ingoda_tae_s8_gated/clock-tree`` and ``ingoda_tae_s8_gated/clock-report``.
- The tree builder puts one buffer between each gate and its eight registers;
  ``clk_core``'s insertion is 2.292 ns at the slow corner (2.030 on 2.0) and
  the functional output paths keep +0.156 ns of setup at slow (+0.731 on
  2.0).
- The gated build is synthesized against one period for all clocks, since
  the block's constraints let the inference take no enable behind the
  test-mode reset bypass.
- Everything open on 2.0 and 1.3 that is not closed above.

Releases 1.0 to 2.0 stay as released. At commit 495bee5, ``make signoff-2.0``
keeps 2.0's whole run and judges its own checks against its own rows of
``signoff/pending``.

Release 2.0
-----------

Release 2.0 is the eight-stream block: the frozen RTL with ``NUM_STREAMS`` = 8
through a generated package, laid out afresh on its own L beside a notch of
1.3's size, with eight SRAMs. It was built and signed off in the release run
``2026-12-26_release_2.0``: ``make signoff`` from a clean checkout with an
empty ``build/`` (releases 1.0 to 1.3 rebuilt and compared with their
records, the derivative built to its GDS, its whole sign-off with
``--record`` and every own check on its layout), first on commit 00b2099 and
then on commit 1a57a35, whose changes reach only the own checks. Both built
the same layout and the same sign-off figures. Every 2.0 figure below comes
from that run. The README's table holds the targets against the measured
figures.

What changed
~~~~~~~~~~~~

==============================  ===============================================
item                            change against 1.3
==============================  ===============================================
streams and SRAMs               eight of each; 11.25 MS/s a stream; the
                                register map grows by two stream banks and
                                ``BLOCK_ID`` reads ``0x7AE0_0008``
                                (specification, Stream count)
outline                         2,427.84 x 2,415.42 um around a notch of
                                1,108.80 x 1,092.42 um, frozen after the first
                                full pass; die area 5,864,253 um2, a goal of
                                the limits at most 5,865,000 um2
pins                            same names, layers and edges; positions move
                                with the larger outline, and ``clk_core``
                                moves to where its wires to both SRAM stacks
                                balance (integration notes, Release 2.0)
placement                       spare clusters placed with the logic; the
                                pin-dense four-input cells padded, so that the
                                scheduler's selects no longer crowd global
                                routing (``2026-12-26_s8_congestion``)
clock trees and routing         the double-spacing rule on every clock net
                                from the tree stage on; capture timed in every
                                repair
ECO stage                       repairs signal slews over 0.8 ns at the slow
                                corner; tops up the spare clusters after the
                                last repair
noise                           size-8 drivers on the synchronizer inputs, the
                                test trees and the tied clears
hand-off                        Liberty for every mode at every corner; the
                                hand-off timing check runs in OpenSTA and
                                reads the sign-off's figures exactly
==============================  ===============================================

What is open
~~~~~~~~~~~~

- The flow's own extraction reads 0.013 ns more hold slack than the sign-off
  at the slow corner, over the 0.010 ns margin; listed in
  ``signoff/pending`` as ``ingoda_tae_s8/correlation``.
- The crosstalk bound's factor-1 timing misses the sign-off by 71.6 ps on one
  shift-mode output hold path, because its sessions run in the router's
  timer, which counts the output budget from the reference pin's late
  arrival; listed as ``ingoda_tae_s8/crosstalk`` and, for the crosstalk
  check's one fault, ``ingoda_tae_s8/crosstalk-check``. The bound finds no
  miss.
- The router's tightest area is the north-west stack's south-east corner
  (103% of what detailed routing fills with ease), in the frozen floorplan.
- Everything open on 1.3 that does not concern ECO 3 (see below).

Releases 1.0 to 1.3 stay as released. ``make signoff-1.3`` keeps 1.3's whole
run and judges its own checks against its own row of ``signoff/pending``;
its hand-off timing sessions now run in OpenSTA as 2.0's do.

Release 1.3
-----------

Release 1.3 is release 1.2's block after ECO 3, a stage on its final
database that changes metal and via layers only. It closes crosstalk on the
bound of the block's own checks and adds a noise bound. The RTL (frozen at
9dd4440), every cell with its place (fill, decap and spares included), the
clock trees' cells and sinks and the pins are release 1.2's. It was built and
signed off in the release run ``2026-12-25_release_1.3``: a clean checkout of
commit 4f3889f with an empty ``build/``,
``make signoff`` (releases 1.0 to 1.3 rebuilt, the DEF and GDS of 1.0, 1.1 and
1.2 compared with their records, the whole sign-off of 1.3 with ``--record``
and the project's own checks on its layout, the crosstalk and noise bounds
included) and then ``make handoff``. Every 1.3 figure below comes from that
run.

What changed
~~~~~~~~~~~~

==============================  ===============================================
item                            change
==============================  ===============================================
ECO 3 stage                     ``flow/eco3.tcl`` (``make eco3``) on release
                                1.2's database: 886 clock nets, 21 timing
                                victims and 7 noise victims routed again under
                                a rule of twice the minimum spacing, within
                                their released global-routing guides, with
                                every cell locked, no router marker and no
                                antenna violation
choice of nets                  ``make eco3-changes`` (``scripts/eco3_select.py``)
                                on the hand-off's extraction, into
                                ``flow/eco3_changes.txt``
crosstalk bound                 judged on the hand-off's extraction, which
                                must match the sign-off within 5 ps at factor
                                1. Setup loses the shared clock path's
                                coupling credit, and the victims' and
                                aggressors' slews are reported on every path
                                near a miss. ``make crosstalk-check`` runs in
                                ``make signoff`` with an empty
                                ``flow/crosstalk_exceptions.txt``
noise bound                     ``make noise``: clock, reset pin, synchronized
                                reset, tied clear, ``scan_en`` and
                                ``test_mode`` nets and synchronizer inputs,
                                each held to the lowest unity-gain point of its
                                receivers, measured on the kit's cells in the
                                simulator
sign-off configuration          ``signoff/ingoda_tae_eco3.toml``: release 1.2's
                                limits, three modes, a ``[frozen]`` table on
                                release 1.2's DEF keeping ports, pins, pin
                                order, outline, placement, base layers, clock
                                tree and logic, with TopVia1 to TopMetal2 held
rebuild records                 release 1.2's DEF SHA-256 and GDS content
                                digest join 1.0's and 1.1's in
                                ``flow/release_records.txt``
own checks                      DEF comparison with each changed net's class,
                                spare coverage by kind against 1.2, LEF
                                comparison, the scenario SDCs' timing, the
                                comparison of 1.3's figures with 1.2's, and
                                every own check of 1.2 on ECO 3's layout
hand-off                        ECO 3's views, and beside each mode's SDC one
                                for each mode and corner that needs nothing
                                set before it is read
                                (``ingoda_tae_<mode>_<corner>.sdc``)
targets                         ``make signoff-1.2`` keeps release 1.2's whole
                                run beside ``signoff-1.0`` and ``signoff-1.1``
documents                       physical plan (clock routing rule, ECO 3),
                                integration notes (crosstalk and noise bounds,
                                views, known limits), design review (R-13 to
                                R-17, X-1 to X-5), this page
==============================  ===============================================

Sign-off
~~~~~~~~

The release run ended with these lines::

   release compare: PASS, 6 views of build
   SIGNOFF PASS ingoda_tae_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
   release compare: PASS, 314 figures of 1.3 explained against 1.2
   crosstalk check: PASS, 9 sessions, 0 excepted misses
   noise bound: PASS
   correlation: FAIL
   ECO 3 checks failed: own-checks

Every own check passed but the correlation of the flow's own extraction with
the sign-off, which reads 0.011 ns more hold slack at the slow corner against
a margin of 0.010 ns (see What is open), so ``make signoff`` exited with
status 2.

The rebuilt DEF of releases 1.0, 1.1 and 1.2 had their recorded SHA-256, and
their GDS files their recorded content digests. The record check wrote the
``ingoda_tae_eco3`` row of ``runs/signoff.csv``. The ``[frozen]`` check passed
every keep against release 1.2's DEF with no cell added, moved, removed or
resized, and nothing changed on TopVia1 to TopMetal2. It counts 3,985 nets
rerouted, which the DEF comparison names as 886 under the clock rule, 28
victims and 3,074 moved beside
them. The record, with ECO 3's figures and the own checks, is in
``runs/2026-12-25_release_1.3``, and the rounds that led to the stage are in
``runs/2026-12-25_eco3``.

Targets and results
~~~~~~~~~~~~~~~~~~~

==============================  ========================  ========================================  ==================================
target                          specification             1.3 (ECO 3)                               1.2 (ECO 2)
==============================  ========================  ========================================  ==================================
setup, func, slow/typ/fast      >= 0                      +0.081 / +1.595 / +2.423 ns               +0.101 / +1.603 / +2.432 ns
hold, func, slow/typ/fast       >= 0                      +0.253 / +0.158 / +0.050 ns               +0.250 / +0.157 / +0.099 ns
setup, shift, slow/typ/fast     >= 0                      +11.599 / +14.376 / +15.912 ns            +11.607 / +14.383 / +15.938 ns
hold, shift, slow/typ/fast      >= 0                      +0.310 / +0.146 / +0.061 ns               +0.344 / +0.173 / +0.083 ns
setup, capture, slow/typ/fast   >= 0                      +11.599 / +14.376 / +15.912 ns            +11.607 / +14.383 / +15.938 ns
hold, capture, slow/typ/fast    >= 0                      +0.253 / +0.146 / +0.050 ns               +0.250 / +0.157 / +0.083 ns
corrected crosstalk bound,      no miss in any mode or    setup +0.077 ns (func slow), hold         setup -0.024 ns (1 endpoint, func
sign-off's parasitics           corner                    +0.047 ns (func and capture fast), no     slow), hold +0.052 ns, run
                                                          miss                                      ``2026-12-25_crosstalk_1.2``
noise bound                     every net below its       0.797 of the threshold at worst           0.959 at worst (``scan_en``,
                                threshold                 (``scan_en``, slow), none over            slow), run ``2026-12-25_noise_1.2``
spare coverage                  100 um                    97.6 um, 165 clusters, none used          97.6 um, 165 clusters
hold-repair cells               at most 8% of cell area   1.33%, none added by ECO 3                1.33%, 12 added by ECO 2
clock skew, slow corner         0.6 ns a domain           0.291 / 0.252 ns (core, pkt)              0.231 / 0.232 ns (core, pkt)
insertion, slow corner          2.7 ns                    1.827 ns clk_core, 1.686 clk_pkt          1.767 ns clk_core, 1.661 clk_pkt
static drop                     3% a rail                 0.15%, with every pin fed                 0.15%
die area                        at most 4,846,000 um2     4,845,101 um2                             same
frozen against the start        base layers kept          0 cells added, moved, removed or          spares and repair only, 0 moved
                                                          resized, 3,985 nets rerouted
router markers                  none                      0                                         0
hand-off views vs sign-off      within 5 ps               3.81 ps, mode and scenario SDCs           2.57 ps
==============================  ========================  ========================================  ==================================

Power on the workload run is about 66.5 mW (66.62 mW in 1.2). The rule adds
7,892 vias (1.5%) and 7,621 um of wire (0.2%). The worst hold at factor 1,
at the fast corner, fell from +0.082 to +0.050 ns because the rerouted clock
branches changed the arrivals (physical plan, ECO 3), and it still meets the
target in every mode. No hold repair was needed on the
sign-off's parasitics, since the three hold endpoints that 1.2's bound on the
router's extraction showed do not miss on them, and no spare cell was used.
Latency and rate are unchanged, since the RTL and bench are. The comparison of
1.3's figures with 1.2's (``make release-compare-1.3``) explains each of
the 204 figures that differ, of 314, by a rule with its reason.

What is closed
~~~~~~~~~~~~~~

- Crosstalk on the sign-off's parasitics. Release 1.2's one setup miss under
  the corrected bound (``s_axis_tdata[3]`` into
  ``u_ingress_parser.last_index[15]``, -0.024 ns in func at slow) is closed by
  the clock rule and the victims on its path, and no endpoint misses in any
  mode at any corner.
- The clock nets' coupling (R-13), the setup credit of the shared clock path
  (R-14), the three hold endpoints of 1.2's old bound (R-15), glitches
  (R-16) and the corner variable of the hand-off SDCs (R-17), as the design
  review lists them.

What is open
~~~~~~~~~~~~

- Every item that release 1.2 lists as open stays open, except the crosstalk
  misses. The mode SDCs of the hand-off still need ``ingoda_tae_corner`` set
  before they are read, and the scenario files need nothing.
- The router's own extraction is no reference. It puts about half of each
  wire's capacitance into coupling, against 29% in the sign-off's, and its
  timing at factor 1 lies up to 83 ps from the sign-off's. Its misses under
  the bound on ECO 3's released layout, 32 setup endpoints under the
  corrected bound (worst -0.724 ns, func slow; 37 and -0.810 ns on 1.2) and
  264 hold misses over the nine sessions (worst -0.116 ns; 82 and -0.145 ns on
  1.2), are diagnoses only. The coupling share of the sign-off's extraction is
  taken as given and has not been tested against a field solver, so it is
  unmeasured.
- The flow's own extraction reads 0.011 ns more hold slack than the sign-off
  at the slow corner, over the 0.010 ns margin of the physical plan, so the
  correlation check fails on ECO 3's layout (0.0095 ns on 1.2).
- The sign-off's routing check holds the nets under the clock rule to the
  LEF's spacing, so the wider spacing is checked only by the router.
- The worst hold at factor 1 is +0.050 ns at the fast corner, 0.032 ns less
  than in 1.2.
- The bounds let every aggressor switch at its worst, and neither counts the
  chip's wires over the block. The noise threshold is a DC figure and takes
  no credit for a narrow pulse.

Release 1.2
-----------

Release 1.2 is release 1.1's block after ECO 2, a stage on its final
database. It gives the base layers spare cells, so that a later functional fix
needs new metal and via masks only, and it bounds crosstalk on the timing.
The RTL (frozen at 9dd4440), the released cells, their places, the clock
trees, the pins and every released wire are release 1.1's. It was built and
signed off in the release run ``2026-12-25_release_1.2``: a clean checkout of
commit 0fc8e55 with an empty ``build/``, ``make signoff`` (releases 1.0, 1.1
and 1.2 rebuilt, 1.0's and 1.1's DEF and GDS compared with their records, the
whole sign-off of 1.2 with ``--record`` and the project's own checks on its
layout) and then ``make handoff``. Every 1.2 figure below comes from that run.

What changed
~~~~~~~~~~~~

==============================  ===============================================
item                            change
==============================  ===============================================
spare cells                     165 clusters of 16, 2,640 cells and
                                47,601 um2, every logic cell, SRAM pin edge
                                and domain's registers within 100 um of a
                                cluster (97.6 um at worst), inputs tied
                                inactive, outputs open, flops off the chains
ECO 2 stage                     ``flow/eco2.tcl`` (``make eco2``) on release
                                1.1's database: sites clear of routed Metal1
                                with a free Metal2 landing for each input,
                                the router's check before the ties, rounds
                                until no released net changes (6 rounds)
crosstalk bound                 ``make crosstalk``: coupling doubled on late
                                paths and removed on early ones, every mode
                                and corner, with ``make crosstalk-analysis``
crosstalk repair                12 delay cells at the capture side; 3
                                endpoints left, with their figures
sign-off configuration          ``signoff/ingoda_tae_eco2.toml``: the locked
                                ECO 2 limits, three modes, a ``[frozen]``
                                table on release 1.1's DEF with the spares
                                excepted by prefix
rebuild records                 ``flow/release_records.txt``: DEF SHA-256 and
                                GDS content digest of 1.0 and 1.1, compared
                                by ``make release-compare``
own checks                      spare list, coverage, DEF comparison, LEF
                                comparison, release comparison of 1.2's
                                figures with 1.1's; scan flush and floorplan
                                checks exempt the spare flops
hand-off                        the spare list (``ingoda_tae.spares.csv``)
                                joins the views
documents                       physical plan (spare cells, ECO 2),
                                integration notes (spare cells, crosstalk
                                bound, static drop), design review (S-1 to
                                S-5), this page
==============================  ===============================================

Sign-off
~~~~~~~~

The release run ended with these lines::

   release compare: PASS, 4 views of build
   SIGNOFF PASS ingoda_tae_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   ECO 2 checks passed

The rebuilt DEF of releases 1.0 and 1.1 had their recorded SHA-256, and their
GDS files their recorded content digests. The record check wrote the
``ingoda_tae_eco2`` row of ``runs/signoff.csv``. The ``[frozen]`` check passed
every keep against release 1.1's DEF with 2,652 cells added, none moved,
removed or resized, and 354 nets rerouted, which the DEF comparison names as
330 tie nets and 24 nets of the delay cells. The record, with the rounds of
ECO 2 and the own checks, is in ``runs/2026-12-25_release_1.2``. The whole
sign-offs of 1.0 and 1.1 were not run again.

Targets and results
~~~~~~~~~~~~~~~~~~~

==============================  ========================  ==================================  ================================
target                          specification             1.2 (ECO 2)                         1.1 (ECO 1)
==============================  ========================  ==================================  ================================
setup, func, slow/typ/fast      >= 0                      +0.101 / +1.603 / +2.432 ns         +0.101 / +1.603 / +2.432 ns
hold, func, slow/typ/fast       >= 0                      +0.250 / +0.157 / +0.099 ns         +0.249 / +0.156 / +0.097 ns
setup, shift, slow/typ/fast     >= 0                      +11.607 / +14.383 / +15.938 ns      +11.609 / +14.384 / +15.938 ns
hold, shift, slow/typ/fast      >= 0                      +0.344 / +0.173 / +0.083 ns         +0.344 / +0.174 / +0.083 ns
setup, capture, slow/typ/fast   >= 0                      +11.607 / +14.383 / +15.938 ns      +11.609 / +14.384 / +15.938 ns
hold, capture, slow/typ/fast    >= 0                      +0.250 / +0.157 / +0.083 ns         +0.249 / +0.156 / +0.083 ns
spare coverage                  100 um                    97.6 um, 165 clusters               --
hold-repair cells               at most 8% of cell area   1.33%, 12 added by ECO 2            1.37%
clock skew, slow corner         0.6 ns a domain           0.231 / 0.232 ns (core, pkt)        0.231 / 0.232 ns
insertion, slow corner          2.7 ns                    1.767 ns clk_core, 1.661 clk_pkt    1.766 / 1.661 ns
static drop                     3% a rail                 0.15%, with every pin fed           0.15%
die area                        at most 4,846,000 um2     4,845,101 um2                       same
frozen against the start        unchanged                 spares and repair only, 0 moved     0 cells added or moved
hand-off views vs sign-off      within 5 ps               2.57 ps                             3.54 ps
==============================  ========================  ==================================  ================================

Power on the workload run is 66.62 mW (66.61 mW in 1.1); the spares add
leakage only, since their inputs never switch. The comparison of 1.2's
figures with 1.1's (``make release-compare-figures``) explains each of 314
differences by a rule with its reason, for example the cell area growing by
exactly the spare list's and the delay cells' area.

What is open
~~~~~~~~~~~~

- Every item that release 1.1 lists as open stays open.
- Under the crosstalk bound, 21 setup endpoints miss in func at the slow
  corner (worst -0.593 ns), and three hold endpoints miss that ECO 2 left
  unrepaired (worst -0.145 ns). The analysis excludes none of them.
- The spare count is above the plan's estimate, and spare flops far from the
  few free ``clk_ref`` and ``clk_ring`` leaves need long clock wires.
- The trial change that shows the spares at work is not released.


Release 1.1
-----------

Release 1.1 is the release 1.0 block after ECO 1, a stage on its final
database. The RTL (frozen at 9dd4440), netlist, placement, clock trees and
signal routing are release 1.0's. Scan capture is now timed and signed off as
a third mode, the fill carries decap cells, and the hand-off constraints and
models stand alone. It was built and signed off in the release run
``2026-12-25_release_1.1``: a clean checkout of commit 0dc820b with an empty
``build/``, ``make signoff`` (release 1.0 and then ECO 1, each with
``--record`` and the project's own checks on its layout) and then
``make handoff``. Every 1.1 figure below comes from that run.

What changed
~~~~~~~~~~~~

==============================  ===============================================
item                            change
==============================  ===============================================
capture constraints             ``constraints/ingoda_tae_capture.sdc``: every
                                domain on ``scan_clk``, the crossings timed as
                                ordinary paths, the SRAM pins timed
ECO 1 stage                     ``flow/eco1.tcl`` (``make eco1``) on the
                                released database: capture hold repair below
                                0.06 ns with every released cell locked, then
                                incremental routing and fill. It found no
                                capture miss and added no cell
fill                            82,766 ``sg13g2_decap_8`` and 10,667
                                ``sg13g2_decap_4`` where they fit, plain fill
                                for the rest
sign-off configuration          ``signoff/ingoda_tae_eco1.toml`` with the
                                locked ECO 1 limits, three modes, a
                                ``[frozen]`` table on the released DEF, and the
                                reset bypass bound to shift and capture
hand-off SDCs                   written from the signed-off ones with a
                                reference pin per corner, reading no other file
test-mode models                shift and capture Liberty at slow and fast
own checks                      hand-off timing against the sign-off (5 ps),
                                capture in the correlation and the hold-repair
                                report
documents                       specification (capture mode), physical plan
                                (ECO 1), integration notes, design review
                                (R-9 to R-12, E-1 to E-5)
==============================  ===============================================

Sign-off
~~~~~~~~

The release run ended with these verdicts::

   SIGNOFF PASS ingoda_tae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ingoda_tae_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The record check wrote each configuration's figures to ``runs/signoff.csv``.
The project's own checks passed on both layouts. The record, with the
``[frozen]`` figures and the capture and hold-repair tables, is in
``runs/2026-12-25_release_1.1``.

Targets and results
~~~~~~~~~~~~~~~~~~~

==============================  ========================  ================================  ==============
target                          specification             1.1 (ECO 1)                       1.0
==============================  ========================  ================================  ==============
setup, func, slow/typ/fast      >= 0                      +0.101 / +1.603 / +2.432 ns       same
hold, func, slow/typ/fast       >= 0                      +0.249 / +0.156 / +0.097 ns       same
setup, shift, slow/typ/fast     >= 0                      +11.609 / +14.384 / +15.938 ns    same
hold, shift, slow/typ/fast      >= 0                      +0.344 / +0.174 / +0.083 ns       same
setup, capture, slow/typ/fast   >= 0                      +11.609 / +14.384 / +15.938 ns    not timed
hold, capture, slow/typ/fast    >= 0                      +0.249 / +0.156 / +0.083 ns       not timed
hold-repair cells               at most 8% of cell area   1.37%, none added by ECO 1        1.37%
clock skew, slow corner         0.6 ns a domain           0.231 / 0.232 ns (core, pkt)      0.231 / 0.231
insertion, slow corner          2.7 ns                    1.766 ns clk_core, 1.661 clk_pkt  1.764 / 1.659
static drop                     3% a rail                 0.15%, with every pin fed         0.08%
die area                        at most 4,846,000 um2     4,845,101 um2                     same
frozen against 1.0              unchanged                 0 cells added, moved or resized   --
hand-off views vs sign-off      within 5 ps               3.54 ps                           --
==============================  ========================  ================================  ==============

Power on the workload run is 66.6 mW (66.5 mW in 1.0; the decap cells add
leakage). The clock figures are the project's own check on the flow's
extraction, in which the decap fill moves a few arrivals by up to 2 ps. Coverage, mutants, release latency and rate are unchanged, since
the RTL and bench are.

What is open
~~~~~~~~~~~~

- Every item that release 1.0 lists as open stays open, except the Liberty
  models' functional-only coverage and the unconstrained capture mode.
- The test-mode models exist at slow and fast only.
- The hand-off SDCs need ``ingoda_tae_corner`` set before they are read.
- The decap fill relies on the router's fill keeping off routed Metal1
  (``runs/2026-12-25_decap_trial``).
- There are still no test patterns. A capture can write or read an SRAM
  unless the pattern holds the requests low.

Release 1.0
-----------

Release 1.0 is the six-stream Ingoda-TAE block as one flat hard macro in IHP
SG13G2: the RTL frozen at commit 9dd4440, the outline frozen at
2217.60 x 2184.84 um with the packet engine's notch at the north-east quarter,
and the layout, views and records of commit 1dfa190. It was built and signed
off in the release run ``2026-12-25_release``: a clean checkout of 1dfa190
with an empty ``build/``, ``make signoff`` and then ``make handoff``. Every
figure below comes from that run. The tool versions are in ``tools/README.rst``.

What is delivered
~~~~~~~~~~~~~~~~~

===========================  =================================================
item                         where
===========================  =================================================
RTL, one module per file     ``rtl/``, with ``design.json``
testbench and its model      ``tb/``, ``model/`` (Python reference, Murphi
                             models), ``tests/`` (reset, scan and formal
                             harnesses)
constraints by mode          ``constraints/ingoda_tae_func.sdc``,
                             ``constraints/ingoda_tae_shift.sdc``
flow from RTL to GDS         ``tools/`` (synthesis script and tool commands),
                             ``flow/`` (floorplan, grid, scan, placement,
                             clock trees, repair, routing, ECO, GDS)
sign-off configuration       ``signoff/``
hand-off views               ``make handoff`` into ``build/handoff/``: GDS,
                             abstract LEF, Liberty and SPEF at slow, typical
                             and fast, final netlist, SDC of both modes, the
                             hold-repair report
documents                    specification, interface, units, physical plan,
                             integration notes, design review, this page
run records                  ``runs/``, with ``runs/signoff.csv``
===========================  =================================================

Sign-off
~~~~~~~~

The release run ended with this verdict::

   SIGNOFF PASS ingoda_tae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check wrote the run's figures to ``runs/signoff.csv``, which is
committed. The goals include the frozen outline's die area. The project's own
checks all passed on the same layout: the flow against the sign-off (hold
within 0.009 ns, setup within 0.049 ns), utilization, clock skew, insertion
and SRAM clock advance in both modes at three corners, hold-repair area, the
four-state reset simulation, the scan flush through all eight chains and the
chip's layers. The record is in ``runs/2026-12-25_release``.

Targets and results
~~~~~~~~~~~~~~~~~~~

==============================  ========================  ================================
target                          specification             measured
==============================  ========================  ================================
setup, func, slow/typ/fast      >= 0                      +0.101 / +1.603 / +2.432 ns
hold, func, slow/typ/fast       >= 0                      +0.249 / +0.156 / +0.097 ns
setup, shift, slow/typ/fast     >= 0                      +11.609 / +14.384 / +15.938 ns
hold, shift, slow/typ/fast      >= 0                      +0.344 / +0.174 / +0.083 ns
hold-repair cells               at most 8% of cell area   1.37%
clock skew, slow corner         0.6 ns a domain           0.231 ns (clk_core, clk_pkt)
insertion, slow corner          2.7 ns                    1.764 ns clk_core, 1.659 ns clk_pkt
release latency                 at most 14 cycles         13 cycles
aggregate rate                  90 MS/s                   90.0 MS/s
static drop                     3% a rail                 0.08%, with every pin fed
die area                        at most 4,846,000 um2     4,845,101 um2
router markers                  none                      0
size                            about 31,000 cells        57,177 after synthesis, six streams
==============================  ========================  ================================

Power on the workload run is 66.5 mW. Line and branch coverage of the bench
is 98.9% and 98.5%, and the bench catches 28 of 30 mutants over all modules
and 20 of 20 in control logic. Of the two survivors, mutant 23 is proved
equivalent at the ports and mutant 17 in functional mode
(``runs/2026-12-25_mutant_proofs``).

What is open
~~~~~~~~~~~~

- The block is 1.8 times the planned cell estimate. Six streams is the count
  within 6 to 10 that comes nearest it.
- The static drop assumes the grid fed at every TopMetal1 pin. A chip that
  feeds fewer pins sees more drop.
- Mutant 17 is proved equivalent only with ``test_mode`` low. With
  ``test_mode`` rising during a core reset it changes ``source_ready`` inside
  the message crossing, which was not followed to the ports.
- The PPS one-tick tolerance at a second boundary runs outside the sign-off's
  bench list (``make bench-wind``, in CI), since one boundary needs 10^7
  ``clk_ref`` edges.
- DRC density rules are not run. The sign-off's rtl check rests on random
  simulation for 619 of 33,199 compare points.
- The Liberty models cover the functional mode only. Capture mode is not
  constrained and there are no test patterns.
- The worst setup path is a scan input in func mode (+0.101 ns), whose hold
  cells for shift mode take its setup.

Rebuilding
----------

From a checkout, with the tools of ``tools/README.rst`` and the kit in
``$PDK_ROOT``:

===========================  =================================================
command                      result
===========================  =================================================
``make ci``                  model tests, bench with coverage and mutants, the
                             PPS tolerance run, the flow through placement
                             with its checks, equivalence and the early
                             sign-off
``make signoff``             the flow from RTL to GDS in ``build/flow/`` and
                             ECO 1 to ECO 3 in ``build/eco1/`` to
                             ``build/eco3/``, the rebuilt 1.0 to 1.3
                             compared with their records, the eight-stream
                             derivative in ``build/s8/``, its whole sign-off
                             with ``--record`` and every own check on its
                             layout, ending with the ``SIGNOFF`` and
                             ``OWN CHECKS`` lines
``make signoff-1.3``         release 1.3's whole sign-off with its own checks,
                             ending with the same two lines.
                             ``make signoff-1.0`` to ``make signoff-1.2`` run
                             those of the earlier releases
``make handoff``             every hand-off view of ECO 3 in
                             ``build/handoff/``
``make handoff-tables``      the generated tables of the integration notes,
                             from the views
``make mutant-proofs``       the proofs of mutants 23 and 17
===========================  =================================================

The flow repeats exactly at a fixed thread count (``PLACE_THREADS``, 8 by
default). It takes about two minutes, and ``make signoff`` took 76 minutes in
the release 1.3 run on 8 threads. In the release 1.1 run,
release 1.0's sign-off took 39 minutes and ECO 1's 44, since its DRC reads the
decap fill.
