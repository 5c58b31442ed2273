# Ingoda-TAE

Ingoda-TAE is a VITA 49.2 (DIFI profile) receive reassembly and time-alignment
engine in IHP SG13G2. It takes signal-data and context packets from the packet
engine on a 32-bit AXI4-Stream at 100 MHz, writes each stream's samples into a
two-port 512 x 32 SRAM of its own at the address that the packet timestamp
gives, and releases every stream against local time (10 MHz reference and PPS)
through one shared cubic Farrow interpolator onto a 32-bit AXI4-Stream at
115 MHz, with the stream identifier in TUSER and lost samples zero-filled and
flagged. Configuration is a daisy-chained register ring. Release 2.4 is the
clock-gated eight-stream block of release 2.1 with its RTL repaired twice
(2.2 and 2.3) and its constraints once, laid out again on the same outline
with its clock trees built to the insertion budget.
Release 2.1 added the clock gates to release 2.0, which has the planned eight
streams and eight SRAMs on an L-shaped outline of its own; releases 1.0 to
1.3 are the six-stream block. Releases 1.0 to 2.1 were built from an earlier
RTL: they, their ECO stages and their trials build at commit 495bee5,
release 2.2 builds at commit 3a3ce98 and release 2.3 at commit 4b5be3e.
[doc/release.rst](doc/release.rst) describes every release.

![release 2.4, routed](runs/2026-12-27_release_2.4/routed.png)

## Release 2.4: the repaired clock-gated block with its clock trees within budget

Release 2.4 is 2.3's netlist and placement on the same frozen outline, SRAM
places and pins, with three settings of the clock-gated build changed
(physical plan, Clock tree (release 2.4)):

- The tree builder's skew limit is 0.3 ns, half of the 0.6 ns that a domain
  may spread. It then builds the plain balanced tree, and `clk_core`'s last
  sink arrives 2.181 ns after its pin at the slow corner, within the 2.7 ns
  insertion budget.
- In shift, `clk_core`'s scan branch may lead the deepest domain by 0.2 ns
  (0.6 ns on 2.3), which keeps the spread over all four domains within
  0.6 ns and a window for the scan inputs of the `clk_core` chains (physical
  plan, Clock gating (release 2.1), Scan inputs).
- The route stage lets the global router end four gcell edges a track over
  the adjusted Metal2 capacity at the TopMetal1 straps' via columns (two on
  2.3), and still holds detailed routing to no violation.

The ECO stage's crosstalk hold cells sit in front of the two parser
registers that the crosstalk bound finds short of hold on this layout,
listed in `flow/crosstalk_hold_repairs_2.4.txt`. To the chip 2.4 is 2.3 with
new timing models: function, register map, pins and outline are 2.3's.
`make signoff` builds 2.4 in `build/s8_gated` and signs it off as
`ingoda_tae_s8_gated`, whose limits are 2.1's, and no row of
`signoff/pending` names that design.

The figures are from the release run `2026-12-27_release_2.4`: `make signoff`
from a clean checkout with an empty `build/` and `HOME` on commit 6017b71,
which built 2.4 from synthesis to its GDS (DEF SHA-256 268c195d..., now
2.4's rows of `flow/release_records.txt`), ran its whole sign-off with
`--record` and its own checks, in 87 minutes. Later commits change
documents, run records, the tool notes and the rebuild record only. The 2.3
column is release 2.3's run `2026-12-27_release_2.3` (commit 4ddbbcf).

| target | specification | 2.4 | 2.3 | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS with the power and cell-area goals | `SIGNOFF PASS ingoda_tae_s8_gated: 29 passed`, goals 5 of 5 | `SIGNOFF PASS ingoda_tae_s8_gated: 29 passed`, goals 5 of 5 | sign-off |
| power on the workload (func, typical) | at most 55 mW | 47.27 mW | 47.69 mW | sign-off |
| cell area | at most 1,511,700 um2 | 1,474,590 um2 | 1,482,205 um2 | sign-off |
| die area | at most 5,865,000 um2 (frozen outline) | 5,864,253 um2 | 5,864,253 um2 | sign-off |
| aggregate rate, release latency | 90 MS/s, at most 14 cycles | 90.0 MS/s, 13 | 90.0 MS/s, 13 | sign-off |
| setup, func, slow / typical / fast | >= 0 | +0.036 / +1.551 / +2.402 ns | +0.109 / +1.610 / +2.444 ns | sign-off |
| hold, func, slow / typical / fast | >= 0 | +0.232 / +0.152 / +0.089 ns | +0.100 / +0.145 / +0.089 ns | sign-off |
| setup, shift and capture, slow / typical / fast | >= 0 | +12.046 / +14.665 / +16.096 ns | +11.806 / +14.452 / +15.949 ns | sign-off |
| hold, shift and capture, slow / typical / fast | >= 0 | shift +0.295 / +0.122 / +0.026 ns, capture +0.232 / +0.122 / +0.026 ns | +0.158 / +0.104 / +0.080 ns | sign-off |
| `scan_en` in capture, setup / hold, slow / typical / fast | >= 0 | +15.565 / +16.729 / +17.389 and +0.302 / +0.171 / +0.080 ns | +14.295 / +15.880 / +16.776 and +0.235 / +0.143 / +0.084 ns | own report |
| static IR drop | 3% per rail | 0.10% (1.18 mV) | 0.08% (0.98 mV) | sign-off |
| size | 62,000 cells setting, 1.5 times allowed | 57,150 after synthesis, 74,522 placed, 12,518 registers | 57,150 after synthesis, 74,875 placed, 12,518 registers | sign-off |
| router markers, DRC | none | 0 and 0 | 0 and 0 | flow, sign-off |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 12 runs pass; 98.9% and 98.5%; 28 of 30 and 19 of 20, survivors proved | 12 runs pass; 98.9% and 98.5%; 28 of 30 and 19 of 20, survivors proved | sign-off |
| clock gates | at least eight registers each | 799 inferred gates of eight, 389 registers on a hold select, the RTL's 64 | the same | flow |
| functional paths only, setup / hold, slow | >= 0 | +0.721 / +0.232 ns | +0.328 / +0.100 ns | own check |
| hand-off views against sign-off | within 5 ps, every mode and corner | 0.00 ps, from the mode SDCs and from the nine per-corner SDCs | 0.00 ps | own check |
| flow against sign-off | within 0.01 ns hold, 0.05 ns setup | hold 0.010 ns, setup 0.007 ns | hold 0.002 ns, setup 0.018 ns | own check |
| crosstalk under the corrected bound | no miss, factor 1 within 5 ps | none; worst setup +0.012 ns, worst hold +0.024 ns; factor 1 within 0.05 ps | none; worst setup +0.092 ns, worst hold +0.014 ns; factor 1 within 0.05 ps | own run |
| noise on clock, reset, scan and synchronizer nets | below the receivers' threshold | 0.936 at worst (a tied reset net); test nets 0.728, synchronizer inputs 0.604, clock nets 0.369 | 0.926 at worst (a test net); synchronizer inputs 0.731, clock nets 0.456 | own run |
| skew per domain, func, slow | 0.6 ns | clk_core 0.283, clk_pkt 0.388, clk_ref 0.043, clk_ring 0.083 ns | clk_core 0.254, clk_pkt 0.302, clk_ref 0.044, clk_ring 0.085 ns | own check |
| spread over all domains, shift, slow | 0.6 ns | 0.388 ns | 0.302 ns | own check |
| insertion delay, slow | 2.7 ns clk_core, clk_pkt | 2.181 and 1.840 ns (2.189 and 1.844 ns in the clock report) | 2.760 and 1.802 ns | own check |
| utilization of the L | at most 53% at the floorplan | 49.74% (51.03% with the spares), 58.64% routed | 49.74% (51.03% with the spares), 58.80% routed | own check |
| hold-repair cells | at most 8% of cell area | 1.75% | 1.64% | own check |
| spare cells | every logic cell within 100 um of a cluster, every spare flop clocked through a gate | 236 clusters with a spare gate each, 87.9 um at worst | 233 clusters with a spare gate each, 87.6 um at worst | own check |
| scan chains | eight, each within one domain | the flush passes through all eight (12,518 flops) | the same | own check |
| floorplan | the frozen outline, SRAM places and pins | equal to `flow/frozen_floorplan_s8.txt` | the same | own check |

Every own check ran in the same `make signoff` (`make s8-checks
VARIANT=s8_gated`) and passed, and the run ended `OWN CHECKS PASS: all 19 own checks of ingoda_tae_s8_gated passed` (run record
`runs/2026-12-27_release_2.4`). The `scan_en` figures come from `make
scan-enable-paths` on the release run's layout and hand-off extraction.

## What is closed and what is open in 2.4

Closed: `clk_core`'s insertion within 2.7 ns at the slow corner in the clock
tree check and in the clock report, with no pending row, and every other
target met with it (`runs/2026-12-27_clock_tree_2.4` for the tree's cause
and trials); the spread over all domains in shift within 0.6 ns; the
crosstalk and noise bounds on this layout; the hand-off into
`build/handoff_s8_gated` (`make handoff VARIANT=s8_gated`) with the
integration notes' 2.4 tables written from the release run's views; 2.4's
rebuild record. The two RTL repairs of 2.3 and their tests
(`runs/2026-12-27_cut_rearm_bench`) and the mutant proofs of its draw
(`runs/2026-12-27_mutant_proofs_2.3`) hold for 2.4, whose RTL is 2.3's.

Open and known for 2.4:

- The thinnest figures of the layout: the scan inputs of the `clk_core`
  chains meet func setup by +0.036 ns at the slow corner (`scan_in[1]`;
  +0.012 ns under the crosstalk bound) and shift hold by +0.026 ns at the
  fast corner (`scan_in[2]`), since their window between the two is narrow
  (physical plan, Clock gating (release 2.1), Scan inputs); a tied reset net
  reaches 0.936 of its noise threshold in capture at the fast corner; and
  the flow's extraction reads 0.00997 ns more hold slack than the sign-off in
  capture at the slow corner, against the margin of 0.010 ns. Each passes.
- The tree builder's insertion does not follow its skew limit smoothly: at
  0.25 and 0.35 ns it built trees of 2.49 and 2.50 ns on this placement at
  the clock tree stage, against 2.15 ns at 0.3 ns, so a new placement may
  need the limit judged again.
- The own-check summary takes a failed check as listed when the figure of its
  pending row is within the row's bound, whatever else the check missed.
  No row names this design now, so it cannot hide a miss of 2.4's checks.
- An arm written 0 and then 1 again within a few hundred ns can still see
  the first arm applied (Where requests meet, in the interface description),
  and its applied level then clears the new arm as well. Found by reading the
  RTL, not simulated.
- Mutants 15 and 99 of the eight-stream draw are proved in their units only;
  at the chip's ports the equivalence checker gave no answer on 2.2's RTL
  (exit 2), and mutant 15 in scan mode is left unproved because the
  specification gives no outcome for `test_mode` rising during a core reset.
- Some multi-line rows of the simple tables (the MALFORMED row, the enable
  and packet row) render as several rows in HTML.
- The tree builder still puts one buffer between each gate and its eight
  registers, and the gated build is synthesized against one period for all
  clocks, as in 2.1.
- Releases 1.0 to 2.1 are laid out from the RTL of commit 495bee5, 2.2
  from that of 3a3ce98, and 2.3 with its own clock tree settings and
  crosstalk hold list (`flow/crosstalk_hold_repairs_s8_gated.txt`, which
  this build no longer reads) at 4b5be3e. Their ECO stages, trials, release
  compare and whole runs give their released figures only at those commits.

## Release 2.3: second repairs of the clock-gated block

Release 2.3 is built at commit 4b5be3e. It mends two faults of 2.2's RTL that
were seen at the ports in simulation:

- A signal data packet cut by `tlast` on word 7 or 8 with another packet
  right behind it is judged under its own stream. The timestamp mapper copies
  the packet's stream, count, length and armed state two cycles before its
  decision, since the next header can arrive before the decision (specification,
  Ingress and parsing).
- A time set armed again soon after the block cleared the last one stays
  armed until a PPS applies it. The ring clears `arm` only when the applied
  level answers an arm that was sent, and holds the level sent to `clk_ref`
  low until the acknowledge has fallen (interface description, Register map;
  specification, Crossings).

Each fault has a test in the bench that fails on 2.2's RTL and passes on
2.3's (`runs/2026-12-27_cut_rearm_bench`). Four passages of the
specification, interface description and integration notes now agree with
the reset rows and the arm's withdrawal. Its layout added two things to the
ECO stage, which 2.4 keeps: delay cells in front of the parser registers
that the crosstalk bound finds short of hold, from a list, and strong
drivers over the whole `scan_en` tree for the noise bound. Its figures stand
in the 2.3 column above, from the release run `2026-12-27_release_2.3`
(`make signoff` from a clean checkout of commit 4ddbbcf, DEF SHA-256
0ff68c23..., 2.3's rows of `flow/release_records.txt`).

## Release 2.2: repairs of the clock-gated block

Release 2.2 mends five faults that were seen at the ports of 2.1 and one gap
in its constraints:

- A signal data packet that the sequence checker drops no longer sets its
  stream's mu, counts in `JUMPS` or sends MU (specification, Sample index).
- A packet's armed state is taken with its header, as its rate and K are, so
  signal data decoded while the rate's division ends is either `NO_RATE` or
  placed at its own index (specification, Rate).
- A ring reset drops the enables and `arm` at once but keeps the stream
  configuration and `TIME_SET_SECONDS` until the fifth `clk_ring` edge after
  it, when every other domain has seen them fall (specification, Clocks,
  resets and modes).
- A `TIME_SET_SECONDS` write while `arm` is 1 is refused (interface
  description, Register map).
- The ring strobe, the PPS and the time set's arm are sampled through their
  resets, so the first edge after a ring or `clk_ref` reset keeps its input
  (interface description, Register ring).
- `scan_en` is timed as data on `scan_clk` in capture, with 20 ns each way
  against the registers' mean arrival, in the capture SDC, the hand-off SDCs
  and the integration notes (Test).

Each fault has a test in the bench that fails on 2.1's RTL and passes on
2.2's (`runs/2026-12-27_repairs_bench`). The specification, interface
description and integration notes also gain sixteen corrections of sentences
that a reader had to guess at. `make signoff` builds 2.2 in `build/s8_gated`
with 2.1's flow and settings and signs it off as `ingoda_tae_s8_gated`, whose
limits are 2.1's.

The figures are from the release run `2026-12-27_release_2.2`: `make signoff`
from a clean checkout with an empty `build/` and `HOME` on commit 3bc6233,
which built 2.2 from synthesis to its GDS (DEF SHA-256 17f499ff...,
now 2.2's rows of `flow/release_records.txt`), ran its whole sign-off with
`--record` and its own checks, in 119 minutes. Later commits change
documents, run records, the rebuild record, the pending rows' bound, a report
script and the release compare's row selection only.

| target | specification | 2.2 | 2.1 | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS with the power and cell-area goals | `SIGNOFF PASS ingoda_tae_s8_gated: 29 passed`, goals 5 of 5 | the same | sign-off |
| power on the workload (func, typical) | at most 55 mW | 46.26 mW | 46.97 mW | sign-off |
| cell area | at most 1,511,700 um2 | 1,468,193 um2 | 1,477,923 um2 | sign-off |
| die area | at most 5,865,000 um2 (frozen outline) | 5,864,253 um2 | 5,864,253 um2 | sign-off |
| aggregate rate, release latency | 90 MS/s, at most 14 cycles | 90.0 MS/s, 13 | 90.0 MS/s, 13 | sign-off |
| setup, func, slow / typical / fast | >= 0 | +0.160 / +1.668 / +2.487 ns | +0.106 / +1.618 / +2.432 ns | sign-off |
| hold, func, slow / typical / fast | >= 0 | +0.188 / +0.141 / +0.098 ns | +0.242 / +0.153 / +0.074 ns | sign-off |
| setup, shift and capture, slow / typical / fast | >= 0 | +11.853 / +14.577 / +16.027 ns | +11.312 / +14.232 / +15.806 ns | sign-off |
| hold, shift, slow / typical / fast | >= 0 | +0.330 / +0.199 / +0.114 ns | +0.348 / +0.193 / +0.095 ns | sign-off |
| hold, capture, slow / typical / fast | >= 0 | +0.188 / +0.141 / +0.098 ns, `scan_en` timed | +0.242 / +0.153 / +0.074 ns, `scan_en` held at 0 | sign-off |
| `scan_en` in capture, setup / hold, slow / typical / fast | >= 0 | +14.238 / +15.961 / +16.845 and +0.894 / +0.502 / +0.318 ns | not timed (on 2.1's layout: hold -0.073 / -0.082 / -0.091 ns) | own report |
| static IR drop | 3% per rail | 0.07% (0.86 mV) | 0.12% (1.43 mV) | sign-off |
| size | 62,000 cells setting, 1.5 times allowed | 57,456 after synthesis, 74,157 placed, 12,492 registers | 57,486, 75,052, 12,487 | sign-off |
| router markers, DRC | none | 0 and 0 | 0 and 0 | flow, sign-off |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 12 runs pass; 98.9% and 98.5%; 28 of 30 and 19 of 20, survivors proved | 12 runs pass | sign-off |
| clock gates | at least eight registers each | 796 inferred gates of eight, 388 registers on a hold select, the RTL's 64 | 796, 385, 64 | flow |
| functional paths only, setup / hold, slow | >= 0 | +0.493 / +0.188 ns | +0.156 / +0.242 ns | own check |
| hand-off views against sign-off | within 5 ps, every mode and corner | 0.00 ps, from the mode SDCs and from the nine per-corner SDCs | 0.00 ps | own check |
| flow against sign-off | within 0.01 ns hold, 0.05 ns setup | hold 0.005 ns, setup 0.014 ns | hold 0.006 ns, setup 0.007 ns | own check |
| crosstalk under the corrected bound | no miss, factor 1 within 5 ps | none; worst setup +0.154 ns, worst hold +0.007 ns; factor 1 within 0.05 ps | none; +0.060 and +0.056 ns; 0.04 ps | own run |
| noise on clock, reset, scan and synchronizer nets | below the receivers' threshold | 0.685 at worst (a test net); synchronized resets 0.615, clock nets 0.091 | 0.820 | own run |
| skew per domain, func, slow | 0.6 ns | clk_core 0.377, clk_pkt 0.313, clk_ref 0.044, clk_ring 0.078 ns | 0.258, 0.306, 0.042, 0.080 ns | own check |
| spread over all domains, shift, slow | 0.6 ns | 0.825 ns (miss, listed) | 0.869 ns (miss, listed) | own check |
| insertion delay, slow | 2.7 ns clk_core, clk_pkt | 2.161 and 1.828 ns | 2.292 and 2.062 ns | own check |
| utilization of the L | at most 53% at the floorplan | 49.79% (51.08% with the spares), 58.50% routed | 49.85% (51.15%), 58.71% | own check |
| hold-repair cells | at most 8% of cell area | 1.71% | 2.12% | own check |
| spare cells | every logic cell within 100 um of a cluster, every spare flop clocked through a gate | 233 clusters with a spare gate each, 87.9 um at worst | 234 clusters, 88.0 um | own check |
| scan chains | eight, each within one domain | the flush passes through all eight (12,492 flops) | the same (12,487) | own check |
| floorplan | the frozen outline, SRAM places and pins | equal to `flow/frozen_floorplan_s8.txt` | the same | own check |

Every own check ran in the same `make signoff` (`make s8-checks
VARIANT=s8_gated`). All passed but the two that measure the spread over all
domains in shift, which stand in `signoff/pending` with their figure, and the
run ended `OWN CHECKS OPEN: all that failed is listed in signoff/pending:
ingoda_tae_s8_gated/clock-tree, ingoda_tae_s8_gated/clock-report` (run
record `runs/2026-12-27_release_2.2`). The `scan_en` figures come from `make
scan-enable-paths` on the release run's layout and hand-off extraction, and on
2.1's layout with the same capture SDC.

## What is closed and what is open in 2.2

Closed: the five faults above, each with a test that fails on 2.1's RTL
(`runs/2026-12-27_repairs_bench`); `scan_en` timed in capture and met at
every corner, its budget in the capture SDC, the hand-off SDCs and the
integration notes (Test); the surviving mutants of both stream counts'
draws, proved equal at the ports or in their units
(`runs/2026-12-27_mutant_proofs`); sixteen corrections of the
specification, interface description and integration notes; the hand-off
into `build/handoff_s8_gated` (`make handoff VARIANT=s8_gated`) with the
integration notes' 2.2 tables written from the release run's views; 2.2's
rebuild record.

Open and known for 2.2:

- In shift and capture the clock arrivals of all four domains spread over
  0.825 ns at the slow corner (0.822 ns in the clock report), against the
  physical plan's 0.6 ns, because `clk_core`'s scan branch leads the deepest
  domain to keep a window for its chains' scan inputs. Listed as
  `ingoda_tae_s8_gated/clock-tree` and `ingoda_tae_s8_gated/clock-report`.
- A signal data packet cut by `tlast` at word 7 or 8 and followed at once by
  another packet: the next header reaches the timestamp mapper 8 or 9 cycles
  later and overwrites the cut packet's stream, count and length before its
  decision, so one stream's MU can go to another. 2.1 behaves the same; no
  test covers it yet.
- Software that arms a time set again while the previous set's acknowledge is
  still crossing back to `clk_ring` (up to about 400 ns after `arm` reads 0)
  has the new arm cleared. Found by reading the RTL, not simulated.
- Mutants 15 and 99 of the eight-stream draw are proved in their units only;
  at the chip's ports the equivalence checker gave no answer (exit 2), and
  mutant 15 in scan mode is left unproved because the specification gives no
  outcome for `test_mode` rising during a core reset.
- Three sentences of the documents disagree with the corrected `rst_core_n`
  row and were left as they stand: the integration notes' reset table says
  that the streams stop; the specification's Release section keeps stop
  reasons until the next enable, where a core reset leaves no older reason;
  and its status counter paragraph names only the global counters' reset.
  Some multi-line rows of the simple tables (the MALFORMED row, the enable
  and packet row) render as several rows in HTML.
- The tree builder still puts one buffer between each gate and its eight
  registers, and the gated build is synthesized against one period for all
  clocks, as in 2.1.
- Releases 1.0 to 2.1 are laid out from the RTL of commit 495bee5. Their ECO
  stages (`make eco1` to `eco3`), trials (`eco2-trial`, the spare gate
  trial), release compare and whole runs (`make signoff` for 2.1,
  `signoff-2.0`, `signoff-1.3` to `signoff-1.0`) give their released figures
  only at that commit. Their sign-off configurations here read the capture
  SDC, which now times `scan_en`, and 2.1's layout misses its hold there by
  up to 0.091 ns; that layout is not laid out again.

## Release 2.1: clock gating on the eight-stream block

Release 2.1 is built at commit 495bee5. It is 2.0's RTL, constraints and frozen outline, SRAM places and
pins, with the registers that hold their value behind integrated clock gates.
Synthesis infers the gates, and the floorplan deals them out eight registers
to a gate with their test enables on `scan_en`; port registers and
synchronized crossings stay on the free clock (physical plan, Clock gating).
`make VARIANT=s8_gated` builds it in `build/s8_gated` with
`flow/settings_s8_gated.tcl` over 2.0's settings, its sign-off is
`ingoda_tae_s8_gated`, and `make handoff VARIANT=s8_gated` writes its views.

The figures are from the release run `2026-12-26_release_2.1`: `make signoff`
from a clean checkout with an empty `build/` on commit 7816873, which rebuilt
1.0 to 2.0 to their records (10 views), built 2.1 (DEF SHA-256 d4cddcd8...,
now 2.1's rows of `flow/release_records.txt`), ran its whole sign-off with
`--record` and its own checks. Later commits change documents, run records,
the rebuild record and CI only.

| target | specification | 2.1 | 2.0 | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS with the power and cell-area goals | `SIGNOFF PASS ingoda_tae_s8_gated: 29 passed`, goals 5 of 5 | `SIGNOFF PASS ingoda_tae_s8`, goals 3 of 3 | sign-off |
| power on the workload (func, typical) | at most 55 mW | 46.97 mW | 77.93 mW | sign-off |
| cell area | at most 1,511,700 um2 | 1,477,923 um2 | 1,511,664 um2 | sign-off |
| die area | at most 5,865,000 um2 (frozen outline) | 5,864,253 um2 | 5,864,253 um2 | sign-off |
| aggregate rate, release latency | 90 MS/s, at most 14 cycles | 90.0 MS/s, 13 | 90.0 MS/s, 13 | sign-off |
| setup, func, slow / typical / fast | >= 0 | +0.106 / +1.618 / +2.432 ns | +0.106 / +1.650 / +2.486 ns | sign-off |
| hold, func, slow / typical / fast | >= 0 | +0.242 / +0.153 / +0.074 ns | +0.240 / +0.152 / +0.096 ns | sign-off |
| setup, shift and capture, slow / typical / fast | >= 0 | +11.312 / +14.232 / +15.806 ns | +12.425 / +14.854 / +16.217 ns | sign-off |
| hold, shift, slow / typical / fast | >= 0 | +0.348 / +0.193 / +0.095 ns | +0.318 / +0.138 / +0.052 ns | sign-off |
| hold, capture, slow / typical / fast | >= 0 | +0.242 / +0.153 / +0.074 ns | +0.240 / +0.138 / +0.052 ns | sign-off |
| static IR drop | 3% per rail | 0.12% (1.43 mV) | 0.14% | sign-off |
| size | 62,000 cells setting, 1.5 times allowed | 57,486 after synthesis, 75,052 placed | 65,975, 82,090 | sign-off |
| router markers, DRC | none | 0 and 0 | 0 and 0 | flow, sign-off |
| clock gates | at least eight registers each | 796 inferred gates of eight, 385 registers on a hold select, the RTL's 64 | 64 | flow |
| functional paths only, setup / hold, slow | >= 0 | +0.156 / +0.242 ns | +0.731 / +0.240 ns | own check |
| hand-off views against sign-off | within 5 ps, every mode and corner | 0.00 ps, from the mode SDCs and from the nine per-corner SDCs | 0.00 ps | own check |
| flow against sign-off | within 0.01 ns hold, 0.05 ns setup | hold 0.006 ns, func setup 0.007 ns | hold 0.013 ns (miss) | own check |
| crosstalk under the corrected bound | no miss, factor 1 within 5 ps | none; worst setup +0.060 ns, worst hold +0.056 ns; factor 1 within 0.04 ps | none; factor 1 off by 71.6 ps on one path (miss) | own run |
| noise on clock, reset, scan and synchronizer nets | below the receivers' threshold | 0.820 at worst (a synchronized reset); test nets 0.642, clock nets 0.249 | 0.840 | own run |
| skew per domain, func, slow | 0.6 ns | clk_core 0.258, clk_pkt 0.306, clk_ref 0.042, clk_ring 0.080 ns | 0.233, 0.240, 0.012, 0.094 ns | own check |
| spread over all domains, shift, slow | 0.6 ns | 0.869 ns (miss, listed) | 0.351 ns | own check |
| insertion delay, slow | 2.7 ns clk_core, clk_pkt | 2.292 and 2.062 ns | 2.030 and 1.539 ns | own check |
| utilization of the L | at most 53% at the floorplan | 49.85% (51.15% with the spares), 58.71% routed | 52% | own check |
| hold-repair cells | at most 8% of cell area | 2.12% | 1.26% | own check |
| spare cells | every logic cell within 100 um of a cluster, every spare flop clocked through a gate | 234 clusters with a spare gate each, 88.0 um at worst | 237 clusters, no gate | own check |
| scan chains | eight, each within one domain | the flush passes through all eight (12,487 flops) | the same | own check |
| floorplan | the frozen outline, SRAM places and pins | equal to `flow/frozen_floorplan_s8.txt` | the same | own check |

Every own check ran in the same `make signoff` (`make s8-checks
VARIANT=s8_gated`). All passed but the two that measure the spread over all
domains in shift, which stand in `signoff/pending` with their figure, and the
run ended `OWN CHECKS OPEN: all that failed is listed in signoff/pending:
ingoda_tae_s8_gated/clock-tree, ingoda_tae_s8_gated/clock-report` (run
record `runs/2026-12-26_release_2.1`, with the power of 2.0 and 2.1 side by
side by kind of cell and by unit).

## What is closed and what is open in 2.1

Closed: the power goal (46.97 mW against 77.93 on 2.0, at most 55) and the
cell-area goal on 2.0's frozen outline; gating by synthesis's own inference,
kept after a trial synthesis whose netlist passed the bench, equiv,
crossings, rtl and gatesim checks and the equivalence checker
(`runs/2026-12-26_s8_gated_trial_synthesis`), with no RTL change; eight
registers to a gate, test enables on `scan_en`, port registers and
synchronized crossings on the free clock; a spare clock gate in every
cluster, used in a trial metal-only change timed in all three modes
(`runs/2026-12-26_s8_gated_spare_trial`); 2.0's three listed misses: the
crosstalk bound now runs in OpenSTA and reads the sign-off's factor-1
timing within 0.04 ps (`runs/2026-12-26_s8_crosstalk_opensta`), and the
flow's extraction takes per-metal factors fitted against the sign-off's, so
its hold is within 0.006 ns of the sign-off's
(`runs/2026-12-26_s8_correlation_calibration`); the hand-off into
`build/handoff_s8_gated` with an integration section for 2.1; 2.1's rebuild
record; `make signoff-2.0` keeps 2.0's whole run.

Open and known for 2.1:

- In shift and capture the clock arrivals of all four domains spread over
  0.869 ns at the slow corner, against the physical plan's 0.6 ns, because
  `clk_core`'s scan branch leads the deepest domain by up to 0.6 ns to keep a
  window for its chains' scan inputs between shift hold and func setup.
  Listed as `ingoda_tae_s8_gated/clock-tree` and
  `ingoda_tae_s8_gated/clock-report`.
- The tree builder still puts one buffer between each gate and its eight
  registers, so the gates sit a level above the leaves rather than in their
  place; `clk_core`'s insertion is 2.292 ns at the slow corner (2.030 on 2.0),
  within 2.7 ns, and the functional output paths' setup margin fell from
  +0.731 to +0.156 ns at slow.
- The gated build's global routing may end up to two edges a track over the
  adjusted capacity where the router reports free tracks (the release layout
  had none); detailed routing must then end clean.
- The gated build is synthesized against one period for all clocks, because
  with the block's constraints the inference takes no enable behind the
  test-mode reset bypass; its crossings are judged by the sign-off's
  crossings check.
- 2.0 and 1.3 keep their released checks, so their listed misses stay listed
  for them.
- Everything open on 2.0 below that is not closed here (the `clk_pkt` chain
  lengths, no test patterns, the IR figure fed at every pin and the rest).


## Release 2.0: the eight-stream block

Release 2.0 is the released RTL with `NUM_STREAMS` = 8, through its own
package `rtl/s8/ingoda_tae_pkg.sv` (generated from the released one), its
design description `design_s8.json` and its sign-off `ingoda_tae_s8`. The
released RTL files are unchanged. `make VARIANT=s8` builds it with the same
flow, constraints and checks in `build/s8`, with `flow/settings_s8.tcl` over
the shared settings: capture timed, spare clusters placed with the logic, the
clock routing rule from the tree on, decap fill, padding on the pin-dense
select cells, a slew limit in the ECO stage and strong drivers on the nets of
the noise bound (physical plan, Eight-stream derivative). Each stream gets
11.25 MS/s, and the register ring has eight banks (specification, Stream
count). The outline of the first full pass is frozen and its die area is a
goal of the limits.

The figures are from the release run `2026-12-26_release_2.0`: `make signoff`
from a clean checkout with an empty `build/`, once on commit 00b2099 and once
on commit 1a57a35, which changes only the own checks (the hand-off timing
sessions run in OpenSTA) and the pending list; both built the same layout
(DEF SHA-256 e09ef842...) and the same sign-off figures. Later commits change
documents and run records only.

| target | specification | 2.0 | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS with the die-area goal | `SIGNOFF PASS ingoda_tae_s8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, goals 3 of 3 | sign-off |
| setup, func, slow / typical / fast | >= 0 | +0.106 / +1.650 / +2.486 ns (each from a scan input into an SCD pin) | sign-off |
| setup, func, functional paths only | >= 0 | +0.731 / +1.992 / +2.544 ns | own check |
| hold, func, slow / typical / fast | >= 0 | +0.240 / +0.152 / +0.096 ns (functional paths the same) | sign-off, own check |
| setup, shift and capture, slow / typical / fast | >= 0 | +12.425 / +14.854 / +16.217 ns | sign-off |
| hold, shift, slow / typical / fast | >= 0 | +0.318 / +0.138 / +0.052 ns | sign-off |
| hold, capture, slow / typical / fast | >= 0 | +0.240 / +0.138 / +0.052 ns | sign-off |
| aggregate rate | 90 MS/s | 90.0 MS/s (11.25 a stream) | sign-off |
| release latency | at most 14 clk_core cycles | 13 | sign-off |
| die area | at most 5,865,000 um2 (frozen outline) | 5,864,253 um2 (2,427.84 x 2,415.42 um, notch 1,108.80 x 1,092.42 um) | sign-off |
| size | 62,000 cells setting, 1.5 times allowed | 65,975 after synthesis, 82,090 placed | sign-off |
| static IR drop | 3% per rail | 0.14% on VDD (1.66 mV), fed at every block pin | sign-off |
| power on the workload | reported | 77.9 mW | sign-off |
| router markers, DRC | none | 0 and 0 | flow, sign-off |
| hand-off views against sign-off | within 5 ps, every mode and corner | 0.00 ps, from the mode SDCs and from the nine per-corner SDCs | own check |
| crosstalk under the corrected bound | no miss | none; worst setup +0.077 ns (func slow), worst hold +0.052 ns; factor 1 within 4.5 ps of the sign-off but one shift output hold path (71.6 ps, listed) | own run |
| noise on clock, reset, scan and synchronizer nets | below the receivers' threshold | 0.840 of it at worst (a synchronizer input); test nets 0.732, clock nets 0.157 | own run |
| hold-repair cells | at most 8% of cell area, per corner | 1.26% (slow 0.65%, fast 0.21%, both 0.24%, ECO 0.17%) | own check |
| skew per domain, slow corner | 0.6 ns | clk_core 0.233, clk_pkt 0.240, clk_ref 0.012, clk_ring 0.094 ns; shift 0.351 ns | own check |
| insertion delay, slow corner | 2.7 ns clk_core, clk_pkt | 2.030 and 1.539 ns | own check |
| utilization of the L | 52% with the spares at the floorplan, within a point | held by the floorplan check; 59.45% routed | own check |
| spare cells | every logic cell within 100 um of a cluster | 237 clusters (3,792 cells), 87.8 um at worst | own check |
| flow against sign-off | within 0.01 ns hold, 0.05 ns setup | hold 0.013 ns (miss, listed), setup 0.014 ns | own check |
| scan chains | eight, each within one domain | 1,551, 1,551, 1,549 (clk_core), 2,091, 2,091, 2,089 (clk_pkt), 1,420 (clk_ring), 145 (clk_ref); the flush passes | own check |
| floorplan | the frozen outline, SRAM places and pins | equal to `flow/frozen_floorplan_s8.txt` | own check |
| the scheduler's select spot | under 100% with 35% of Metal2 in hand | 0.729 of its tracks (1.071 before); no edge over capacity at 35% | `2026-12-26_s8_congestion` |

Every own check ran in the same `make signoff` (`make s8-checks`, each
naming the parasitics it read). On 1a57a35 all passed but three, which stand
in `signoff/pending` with the figure that bounds each, and the run ended
`OWN CHECKS OPEN: all that failed is listed in signoff/pending:
ingoda_tae_s8/correlation, ingoda_tae_s8/crosstalk,
ingoda_tae_s8/crosstalk-check` (see the open items below). The run on 00b2099
had ended `OWN CHECKS FAIL`, since its hand-off timing sessions ran in the
router's timer, which reads one shift-mode output hold 71.6 ps below the
sign-off, and the three misses were not yet listed (run record).

## What is closed and what is open in 2.0

Closed: the die-area goal on the frozen outline; the scheduler's select spot
(padding of the pin-dense cells instead of a smaller Metal2 allowance,
`runs/2026-12-26_s8_congestion`); the functional margin shown apart from the
scan inputs' placeholder budget; the hand-off into `build/handoff_s8`
(`make handoff VARIANT=s8`: GDS, LEF, Liberty for every mode at every corner,
netlist, SPEF per corner, the mode SDCs and the nine per-corner SDCs, the
hold-repair report and the spare list), with an integration section for 2.0
(integration notes, Release 2.0); listed misses that hold to their figures;
2.0's rebuild record in `flow/release_records.txt`.

Open and known for 2.0:

- The flow's own extraction reads 0.013 ns more hold slack than the sign-off
  at the slow corner, over the physical plan's 0.010 ns margin. It is listed
  in `signoff/pending` as `ingoda_tae_s8/correlation` with that bound.
- The crosstalk bound's sessions run in the router's timer, which reads the
  hold of one shift-mode output path (`m_axis_tdata[22]`, slow) 71.6 ps below
  the sign-off, because it counts the output budget from the late arrival of
  the reference pin. The bound's own factor-1 check and the crosstalk check
  therefore fail on that one figure, which is listed
  (`ingoda_tae_s8/crosstalk`, `ingoda_tae_s8/crosstalk-check`). The bound
  finds no miss. The hand-off timing sessions moved to OpenSTA for this reason
  and read the sign-off's figures exactly; the bound's sessions read the
  router's database, which OpenSTA cannot.
- The router's tightest area is now the north-west stack's south-east corner
  (103% of what detailed routing fills with ease), a part of the frozen
  floorplan where the SRAM pins' wires turn; global routing closes there.
- `clk_core`'s insertion rose to 2.030 ns at the slow corner (1.842 on the
  second pass) with the ECO stage's slew repair, within the 2.7 ns limit.
- The `clk_pkt` scan chains are about 2,090 flops long, the plan's 1,500
  being the `clk_core` ones.
- Spare flops on `clk_pkt`, `clk_ref` and `clk_ring` can be over a
  millimetre from a free clock leaf, as on 1.x.
- Everything listed as open for 1.3 below that is not about ECO 3 holds for
  2.0 too: no test patterns, the router's extraction as a diagnosis only,
  the IR figure fed at every pin, mutant 17 proved only with `test_mode` low,
  the PPS run outside the sign-off, no density DRC, the block at 1.8 times
  the cell estimate and the spare count above the plan's estimate.

## Targets and results of release 1.3

The 1.3 figures are from the release run `2026-12-25_release_1.3` on commit
4f3889f: a clean checkout with an empty `build/` and `make signoff`
(releases 1.0 to 1.3 rebuilt, 1.0's, 1.1's and 1.2's DEF and GDS compared
with their records, the whole sign-off of 1.3 with `--record`, and its own
checks, the hand-off and the crosstalk and noise bounds included; record in
[runs/](runs/README.rst)). Later commits add the run's record and
documents, and share one routine of the crosstalk scripts, whose reports came
out byte for byte as before. The 1.2
column is the release run `2026-12-25_release_1.2` on commit 0fc8e55, with
its crosstalk and noise figures from `2026-12-25_crosstalk_1.2` and
`2026-12-25_noise_1.2` (the same rules as 1.3's).

| target | specification | 1.3 (ECO 3) | 1.2 (ECO 2) | source |
|---|---|---|---|---|
| setup, func, slow / typical / fast | >= 0 | +0.081 / +1.595 / +2.423 ns | +0.101 / +1.603 / +2.432 ns | sign-off |
| hold, func, slow / typical / fast | >= 0 | +0.253 / +0.158 / +0.050 ns | +0.250 / +0.157 / +0.099 ns | sign-off |
| setup, shift, slow / typical / fast | >= 0 | +11.599 / +14.376 / +15.912 ns | +11.607 / +14.383 / +15.938 ns | sign-off |
| hold, shift, slow / typical / fast | >= 0 | +0.310 / +0.146 / +0.061 ns | +0.344 / +0.173 / +0.083 ns | sign-off |
| setup, capture, slow / typical / fast | >= 0 | +11.599 / +14.376 / +15.912 ns | +11.607 / +14.383 / +15.938 ns | sign-off |
| hold, capture, slow / typical / fast | >= 0 | +0.253 / +0.146 / +0.050 ns | +0.250 / +0.157 / +0.083 ns | sign-off |
| crosstalk, func setup, slow / typical / fast | no miss under the corrected bound | +0.077 / +1.594 / +2.422 ns | -0.024 (1 endpoint) / +1.576 / +2.418 ns | own run |
| crosstalk, func hold, slow / typical / fast | no miss under the bound | +0.203 / +0.114 / +0.047 ns | +0.173 / +0.104 / +0.052 ns | own run |
| crosstalk, shift setup, slow / typical / fast | no miss | +11.439 / +14.292 / +15.862 ns | +11.265 / +14.198 / +15.812 ns | own run |
| crosstalk, shift hold, slow / typical / fast | no miss | +0.283 / +0.139 / +0.057 ns | +0.314 / +0.164 / +0.078 ns | own run |
| crosstalk, capture setup, slow / typical / fast | no miss | +11.439 / +14.292 / +15.862 ns | +11.265 / +14.198 / +15.812 ns | own run |
| crosstalk, capture hold, slow / typical / fast | no miss | +0.203 / +0.114 / +0.047 ns | +0.173 / +0.104 / +0.052 ns | own run |
| crosstalk bound's parasitics against sign-off | within 5 ps at factor 1 | 3.18 ps | 4.95 ps | own run |
| noise on clock, reset, scan and synchronizer nets | below the receivers' threshold | 0.797 of it at worst (`scan_en`, slow); clock nets 0.066 | 0.959 at worst; clock nets 0.381 | own run |
| spare cells | every logic cell within 100 um of a cluster | 2,640 in 165 clusters, 97.6 um at worst, none used | 2,640, 97.6 um | own check |
| hold-repair cells | at most 8% of cell area | 1.33% (ECO 3 added none) | 1.33% | own check |
| skew per domain, slow corner | 0.6 ns | clk_core 0.291, clk_pkt 0.252, clk_ref 0.010, clk_ring 0.069 ns; shift 0.415 ns | 0.231, 0.232, 0.012, 0.084; 0.427 ns | own check |
| insertion delay, slow corner | 2.7 ns clk_core, clk_pkt | 1.827 and 1.686 ns | 1.767 and 1.661 ns | own check |
| release latency | at most 14 clk_core cycles | 13 in every bench run | 13 | sign-off |
| aggregate rate | 90 MS/s | 90.0 MS/s | 90.0 MS/s | sign-off |
| static IR drop | 3% per rail | 0.15% on VDD (1.82 mV), fed at every block pin | 0.15% | sign-off |
| die area (frozen outline) | at most 4,846,000 um2 | 4,845,101 um2 (2217.60 x 2184.84 um, L) | same | sign-off |
| frozen against the previous release | metal and vias only, top layers held | 0 cells added, moved, removed or resized; 3,985 nets rerouted, each named with its class | spares and repair cells added, 0 moved | sign-off, own check |
| utilization of the L | 52% at the floorplan | 60.28% routed | 60.28% | own check |
| router markers | none | 0 | 0 | flow, sign-off routing check |
| flow against sign-off | within 0.01 ns hold, 0.05 ns setup | hold 0.011 ns (miss), setup 0.013 ns | 0.010, 0.039 ns | own check |
| hand-off views against sign-off | within 5 ps | 3.81 ps, every mode and corner, mode and scenario SDCs | 2.57 ps | own check |
| size | about 31,000 cells | 57,177 after synthesis, 69,495 placed (six streams, spares included) | same | sign-off |

Releases 1.0 to 1.3 have six streams. The first synthesis at the planned
eight streams gave 65,808 cells against the estimate of about 31,000, and each
stream costs about 4,200 cells (`runs/2026-12-25_synth_n8`). Six is the count
within the accepted range of 6 to 10 that comes nearest the estimate, and the
aggregate 90 MS/s is 15 MS/s a stream there; release 2.0 is the planned eight.

## What is closed and what is open in 1.3

**Signed off.** The release 1.3 run ended `SIGNOFF PASS ingoda_tae_eco3: 30 passed; not applicable: rebuilt, levels, faults, record` for ECO 3's layout,
and rebuilt releases 1.0, 1.1 and 1.2 to their recorded DEF SHA-256 and GDS
content digests. The record check wrote the `ingoda_tae_eco3` row of
`runs/signoff.csv`. On ECO 3's layout the project's own checks pass but one:
the hand-off views against sign-off (the mode SDCs and the new per-corner
ones), utilization, clock skew, insertion and SRAM clock advance, hold-repair
area, the four-state reset simulation, the scan flush, the chip's layers, the
spare list and its coverage by cluster and by kind against 1.2, the DEF and
LEF comparisons with release 1.2, the crosstalk check and the noise bound.
The correlation of the flow's own extraction with the sign-off misses its
hold margin by 1 ps (see below), and stands in `signoff/pending` as a listed
miss. `make signoff` prints each own check's verdict and ends with
`OWN CHECKS PASS`, `OPEN` (every failed own check is listed there) or `FAIL`,
and fails on a miss that is not listed. Releases 1.0, 1.1 and 1.2 keep their own
whole runs (`make signoff-1.0`, `signoff-1.1`, `signoff-1.2`), which passed
in their release runs and were not run again, since their layouts rebuilt bit
for bit. CI runs the model tests, the bench with coverage and mutants, the
PPS tolerance run, and the flow through placement with its checks,
equivalence and the early sign-off, at six and at eight streams. The RTL is
frozen at 9dd4440. After the derivative's changes to the shared flow, `make signoff` from a clean
clone (run `2026-12-26_verify_1.3`, commit 6dd1002) rebuilt 1.0 to 1.3 to
their records, signed 1.3 off again (`SIGNOFF PASS ingoda_tae_eco3: 31
passed`, its figures within 2% of the record) and ended `OWN CHECKS OPEN`
with the correlation listed.

Closed in release 1.3: crosstalk on the sign-off's parasitics, with the
setup credit of the shared clock path taken away, in every mode at every
corner; the clock trees' coupling (2.51 pF before, 0.54 pF after, almost all
of it on the leaves that kept their wires); a noise bound on every clock,
reset, scan enable, test mode and synchronizer input net; slews of the
victims near a miss beside their aggressors'; hand-off SDCs for each mode and
corner that need nothing set before they are read; the rebuild record of
1.2. The choice of nets and the rounds that led to the stage are in
`runs/2026-12-25_eco3`.

Open and known:

- The router's own extraction is no reference: it counts about half of each
  wire's capacitance as coupling against 29% in the sign-off's and times up
  to 83 ps away from the sign-off at factor 1. Its misses under the bound on
  ECO 3 (32 setup endpoints under the corrected bound, worst -0.724 ns, and
  264 hold misses over the nine sessions, worst -0.116 ns) are diagnoses only.
  The bounds and every post-route decision are judged on the sign-off's
  parasitics or on the hand-off extraction within 5 ps of them. The coupling
  share of the sign-off's own extraction is taken as given: it has not been
  tested against a field solver, so it stays unmeasured (integration notes,
  Crosstalk bound).
- The flow's own extraction reads 0.011 ns more hold slack than the sign-off
  at the slow corner, over the 0.010 ns margin of the physical plan (0.0095 ns
  on 1.2). The bound and the hand-off do not use it. It is listed in
  `signoff/pending` as `ingoda_tae_eco3/correlation` with its bound of 0.011 ns.
- The worst hold at factor 1 fell from +0.082 to +0.050 ns at the fast
  corner, because the rerouted clock branches moved the arrivals (physical
  plan, ECO 3).
- The sign-off's routing check holds the nets under the wider spacing to the
  LEF's spacing; only the router and the extraction see the rule.
- Coverage by kind: on 1.2 already, no single kind of spare reaches every
  target within 100 um (101.6 um for inverters up to 130.4 um for flops); the
  check fails only on a region that a kind loses, and ECO 3 loses none.
- A spare flop's nearest ungated clock leaf for `clk_ref` or `clk_ring` can
  lie over a millimetre away, since those trees have few leaves with room.
- The spare count (2,640) is above the plan's estimate of 1,200 to 1,600
  (physical plan, Spare cells). The block is 1.8 times the cell estimate; see
  above.
- The IR figure feeds the grid at every block pin, and the sign-off's figure
  since 1.1 includes an artefact of its Metal1 model (integration notes,
  Supply).
- Mutant 17 is proved equivalent only with `test_mode` low. The PPS tolerance
  run (`make bench-wind`) is outside the sign-off's bench list.
- DRC density rules are not run, and the sign-off's rtl check rests on random
  simulation for part of its compare points.
- There are no test patterns, and the SRAM arrays are not covered by scan
  (specification, Clocks, resets and modes). The test-mode Liberty models
  exist at slow and fast only. The mode SDCs of the hand-off still need
  `ingoda_tae_corner` set; the per-corner SDCs do not.
- The decap fill is clean because the router's fill keeps off routed Metal1
  (`runs/2026-12-25_decap_trial`).

There is no flat-timing script: the block is one flat level.

## Using it

Tools needed: `signoff` (the project's sign-off command), the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and OpenSTA (`sta`), Verilator, Yosys, KLayout,
Python 3 with pytest, ngspice (for the noise bound's thresholds), and the IHP
SG13G2 kit in `$PDK_ROOT`. rumur is needed
only for `make model`, and SymbiYosys only for `make mutant-proofs`.

| command | what it does |
|---|---|
| `make ci` | the test command: reference model tests; the check of the eight-stream package; bench, coverage and mutants at six and eight streams; the PPS tolerance run; the clock-gated build through placement with its checks, equivalence and the early sign-off |
| `make signoff` | builds release 2.4, the clock-gated eight-stream block, from synthesis to its GDS in `build/s8_gated`, and runs its whole sign-off and every own check on it. It ends with the sign-off's `SIGNOFF` line and an `OWN CHECKS` line judged against the design's rows of `signoff/pending` |
| `make VARIANT=s8_gated gds` | the block from synthesis to its GDS (every flow target takes `VARIANT=s8_gated`) |
| `make handoff VARIANT=s8_gated` | release 2.4's GDS, LEF, Liberty for every mode at every corner, netlist, SPEF per corner, the SDC of each mode and of each mode and corner, the hold-repair report and the spare list into `build/handoff_s8_gated/`; `make handoff-tables-2.4` rewrites the integration notes' generated 2.4 tables from them |
| `make s8-checks VARIANT=s8_gated` | every own check on the layout, with its hand-off views |
| `make scan-enable-paths VARIANT=s8_gated` | `scan_en`'s worst setup and hold in capture at each corner, by kind of endpoint |
| `make power-breakdown VARIANT=s8_gated` | the sign-off's power split by kind of cell, by unit and by enable group |
| `make release-compare RELEASES=2.4` | rebuilds 2.4's DEF and GDS and compares them with their records |
| `make mutant-proofs` | proofs of the eight-stream draw's surviving mutants: 24 at the ports, 15 (with `test_mode` low) and 99 at their units |
| `make model` | the Murphi models of the sequence rules and the buffer protocol |
| `make function-s8`, `bench-s8`, `function`, `bench` | the bench, coverage and mutants at eight or six streams |
| at commit 495bee5 | `make signoff` (2.1, after rebuilding 1.0 to 2.0 to their records), `signoff-2.0`, `signoff-1.3` to `signoff-1.0`, `make handoff` with or without `VARIANT`, `eco1` to `eco3`, `eco2-trial`, the spare gate trial, `crosstalk`, `noise` and the other targets of the earlier releases, with the RTL they were built from |
| at commit 3a3ce98 | `make signoff` and `make release-compare RELEASES=2.2` (release 2.2, from the RTL it was built from) |
| at commit 4b5be3e | `make signoff` and `make release-compare RELEASES=2.3` (release 2.3, with its clock tree settings and its crosstalk hold list `flow/crosstalk_hold_repairs_s8_gated.txt`) |

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [units](doc/units.rst),
[physical plan](doc/physical.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst), [releases](doc/release.rst).
