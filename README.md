# Ingoda-TAE

Ingoda-TAE is a VITA 49.2 (DIFI profile) receive reassembly and time-alignment
engine in IHP SG13G2. It takes signal-data and context packets from the packet
engine on a 32-bit AXI4-Stream at 100 MHz, writes each stream's samples into a
two-port 512 x 32 SRAM of its own at the address that the packet timestamp
gives, and releases every stream against local time (10 MHz reference and PPS)
through one shared cubic Farrow interpolator onto a 32-bit AXI4-Stream at
115 MHz, with the stream identifier in TUSER and lost samples zero-filled and
flagged. Configuration is a daisy-chained register ring. The block has six
streams and six SRAMs on an L-shaped outline.

![routed block](runs/2026-12-25_release_1.2/routed.png)

Release 1.2 is release 1.1's layout after ECO 2: 2,640 spare cells in 165
clusters sit in the base layers for later metal-only fixes, the timing is
bounded for crosstalk, and twelve delay cells repair hold where the bound
showed a miss. Release 1.1 is release 1.0's layout after ECO 1, which timed
scan capture and filled with decap cells. All three releases are described in
[doc/release.rst](doc/release.rst).

## Targets and results

The 1.2 figures are from the release run `2026-12-25_release_1.2` on commit
0fc8e55: a clean checkout with an empty `build/`, `make signoff` (releases
1.0, 1.1 and 1.2 rebuilt, 1.0's and 1.1's DEF and GDS compared with their
records, the whole sign-off of 1.2 with `--record` and its own checks) and
then `make handoff` (record in [runs/](runs/README.rst)). Later commits
change documents and gather repeated procedures of the ECO scripts and the
spare scripts' cell table into shared files, after which ECO 2 and the trial
change rebuilt byte for byte. The 1.1
column is the release run `2026-12-25_release_1.1` on commit 0dc820b.

| target | specification | 1.2 (ECO 2) | 1.1 (ECO 1) | source |
|---|---|---|---|---|
| setup, func, slow / typical / fast | >= 0 | +0.101 / +1.603 / +2.432 ns | +0.101 / +1.603 / +2.432 ns | sign-off |
| hold, func, slow / typical / fast | >= 0 | +0.250 / +0.157 / +0.099 ns | +0.249 / +0.156 / +0.097 ns | sign-off |
| setup, shift, slow / typical / fast | >= 0 | +11.607 / +14.383 / +15.938 ns | +11.609 / +14.384 / +15.938 ns | sign-off |
| hold, shift, slow / typical / fast | >= 0 | +0.344 / +0.173 / +0.083 ns | +0.344 / +0.174 / +0.083 ns | sign-off |
| setup, capture, slow / typical / fast | >= 0 | +11.607 / +14.383 / +15.938 ns | +11.609 / +14.384 / +15.938 ns | sign-off |
| hold, capture, slow / typical / fast | >= 0 | +0.250 / +0.157 / +0.083 ns | +0.249 / +0.156 / +0.083 ns | sign-off |
| under the crosstalk bound, func, slow | bounded and analysed | setup -0.593 ns (21 endpoints), hold -0.145 ns (2 endpoints; 1 more at -0.1 ps in shift and capture) | setup -0.589 ns (20), hold -0.146 ns (15 endpoints in all modes) | own run |
| spare cells | every logic cell within 100 um of a cluster | 2,640 in 165 clusters, 97.6 um at worst | none | own check |
| hold-repair cells | at most 8% of cell area | 1.33% (ECO 2 added 12 delay cells) | 1.37% | own check |
| skew per domain, slow corner | 0.6 ns | clk_core 0.231, clk_pkt 0.232, clk_ref 0.012, clk_ring 0.084 ns; shift 0.427 ns | 0.231, 0.232, 0.012, 0.083; 0.426 ns | own check |
| insertion delay, slow corner | 2.7 ns clk_core, clk_pkt | 1.767 and 1.661 ns | 1.766 and 1.661 ns | own check |
| release latency | at most 14 clk_core cycles | 13 in every bench run | 13 | sign-off |
| aggregate rate | 90 MS/s | 90.0 MS/s | 90.0 MS/s | sign-off |
| static IR drop | 3% per rail | 0.15% on VDD (1.81 mV, raised by an artefact of the drop model; about 1.04 mV away from it), fed at every block pin | 0.15% | sign-off |
| die area (frozen outline) | at most 4,846,000 um2 | 4,845,101 um2 (2217.60 x 2184.84 um, L) | same | sign-off |
| frozen against the previous release | ports, pins, outline, logic, clock tree, placement | unchanged but for the spares; 2,652 cells added, 0 moved, 354 nets rerouted, each a tie or repair net | unchanged, 0 cells added or moved | sign-off, own check |
| utilization of the L | 52% at the floorplan | 51.99% at the floorplan, 60.28% routed | 58.94% routed | own check |
| router markers | none | 0 | 0 | flow, sign-off routing check |
| flow against sign-off | within 0.01 ns hold, 0.05 ns setup | hold 0.010 ns, setup 0.039 ns | 0.010, 0.040 ns | own check |
| hand-off views against sign-off | within 5 ps | 2.57 ps, every mode and corner | 3.54 ps | own check |
| size | about 31,000 cells | 57,177 after synthesis, 69,495 placed (six streams, spares included) | 66,843 placed | sign-off |

The stream count is six. The first synthesis at the planned eight streams gave
65,808 cells against the estimate of about 31,000, and each stream costs about
4,200 cells (`runs/2026-12-25_synth_n8`). Six is the count within the accepted
range of 6 to 10 that comes nearest the estimate. The aggregate 90 MS/s is
15 MS/s a stream.

## What is closed and what is open

**Signed off.** The release 1.2 run ended `SIGNOFF PASS ingoda_tae_eco2: 30 passed; not applicable: rebuilt, levels, faults, record` for ECO 2's layout, and
rebuilt releases 1.0 and 1.1 to their recorded DEF SHA-256 and GDS content
digests. The record check wrote the `ingoda_tae_eco2` row of
`runs/signoff.csv`. The project's own checks pass on ECO 2's layout: flow
against sign-off, hand-off views against sign-off, utilization, clock skew,
insertion and SRAM clock advance, hold-repair area, the four-state reset
simulation, the scan flush through all eight chains with the spare flops
exempt, the chip's layers, the spare list and its coverage, the DEF and LEF
comparisons with release 1.1, and the comparison of 1.2's figures with
1.1's. Releases 1.0 and 1.1 keep their own whole runs (`make signoff-1.0`,
`make signoff-1.1`), which passed in the release 1.1 run and were not run
again, since both layouts rebuilt bit for bit. CI runs the model tests, the
bench with coverage and mutants, the PPS tolerance run, and the flow through
placement with its checks, equivalence and the early sign-off. The RTL is
frozen at 9dd4440.

Closed in release 1.2: spare cells in every region of the block, placed on
sites clear of the routed wires and checked by the router before their ties
were routed, with no released cell moved and no released net routed again;
the scan checks exempt exactly the spare flops; a crosstalk bound on every
mode and corner with an analysis of each miss; rebuild records of 1.0 and
1.1; a trial metal-only change on the spares that the sign-off judges with the
base layers kept (`runs/2026-12-25_eco2_trial`); the cause of 1.1's rise in
static drop (`runs/2026-12-25_static_drop`).

Open and known:

- Under the crosstalk bound, 21 setup endpoints miss in func at the slow
  corner (worst -0.593 ns), and three hold endpoints that ECO 2 could not
  repair miss (worst -0.145 ns at slow). The bound lets every aggressor act at
  its worst; nothing finer was run (integration notes, Crosstalk bound).
- A spare flop's nearest ungated clock leaf for `clk_ref` or `clk_ring` can
  lie over a millimetre away, since those trees have few leaves with room.
- The spare count (2,640) is above the plan's estimate of 1,200 to 1,600,
  because 100 um coverage of the L and of the channels between the SRAMs needs
  165 clusters (physical plan, Spare cells).
- The block is 1.8 times the cell estimate; see above.
- The IR figure feeds the grid at every block pin. A chip that feeds fewer
  pins will see more drop. The sign-off's figure since 1.1 includes an
  artefact of its Metal1 model (integration notes, Supply).
- Mutant 17 (the message crossing's synchronizer without reset) is proved
  equivalent only with `test_mode` low.
- The PPS tolerance run (`make bench-wind`) is outside the sign-off's bench
  list, since it needs 10^7 `clk_ref` edges a boundary.
- DRC density rules are not run, and the sign-off's rtl check rests on random
  simulation for part of its compare points.
- There are no test patterns, and the SRAM arrays are not covered by scan.
  A capture can write or read an SRAM unless the pattern holds the requests
  low (specification, Clocks, resets and modes).
- The test-mode Liberty models exist at slow and fast only, and the hand-off
  SDCs need the corner named (`ingoda_tae_corner`) before they are read.
- The decap fill is clean because the router's fill keeps off routed Metal1;
  a fill step that ignores the wires breaks the Metal1 rules
  (`runs/2026-12-25_decap_trial`).

There is no flat-timing script: the block is one flat level.

## Using it

Tools needed: `signoff` (the project's sign-off command), the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys, KLayout,
Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. rumur is needed
only for `make model`, and SymbiYosys only for `make mutant-proofs`.

| command | what it does |
|---|---|
| `make ci` | the test command: reference model tests; bench, coverage and mutants; the PPS tolerance run; the flow through placement with its checks, equivalence and the early sign-off |
| `make signoff` | rebuilds releases 1.0, 1.1 and 1.2 from the RTL, compares 1.0's and 1.1's DEF and GDS with their records, and runs the whole sign-off of 1.2 and the project's own checks on it |
| `make signoff-1.0`, `make signoff-1.1` | the whole sign-off and own checks of release 1.0 or 1.1 |
| `make handoff` | ECO 2's GDS, LEF, Liberty and SPEF per corner, test-mode Liberty, netlist, the SDC of each mode, the hold-repair report and the spare list into `build/handoff/` |
| `make eco1`, `make eco2` | the ECO stages, into `build/eco1/` and `build/eco2/` |
| `make eco2-checks` | the project's own checks on ECO 2's layout (`make own-checks` on 1.0's, `make eco1-checks` on ECO 1's) |
| `make crosstalk` | the crosstalk bound on the layout in `FLOW_DIR` |
| `make eco2-trial` | the trial metal-only change on a copy of release 1.2 |
| `make mutant-proofs` | equivalence proofs of the surviving mutants 23 and 17 |
| `make model` | the Murphi models of the sequence rules and the buffer protocol |

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [units](doc/units.rst),
[physical plan](doc/physical.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst), [releases](doc/release.rst).
