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

![routed block](runs/2026-12-25_release_1.1/routed.png)

Release 1.1 is release 1.0's layout after ECO 1: scan capture is timed as a
third mode, the fill carries decap cells, and the hand-off constraints and
models stand alone. Both releases are described in
[doc/release.rst](doc/release.rst).

## Targets and results

The 1.1 figures are from the release run `2026-12-25_release_1.1` on commit
0dc820b: a clean checkout with an empty `build/`, `make signoff` (release 1.0
and ECO 1, each with `--record` and its own checks) and then `make handoff`
(record in [runs/](runs/README.rst)). They are the ECO 1 layout's. The 1.0
column is the release run `2026-12-25_release` on commit 1dfa190.

| target | specification | 1.1 (ECO 1) | 1.0 | source |
|---|---|---|---|---|
| setup, func, slow / typical / fast | >= 0 | +0.101 / +1.603 / +2.432 ns | same | sign-off |
| hold, func, slow / typical / fast | >= 0 | +0.249 / +0.156 / +0.097 ns | same | sign-off |
| setup, shift, slow / typical / fast | >= 0 | +11.609 / +14.384 / +15.938 ns | same | sign-off |
| hold, shift, slow / typical / fast | >= 0 | +0.344 / +0.174 / +0.083 ns | same | sign-off |
| setup, capture, slow / typical / fast | >= 0 | +11.609 / +14.384 / +15.938 ns | not timed | sign-off |
| hold, capture, slow / typical / fast | >= 0 | +0.249 / +0.156 / +0.083 ns | not timed | sign-off |
| hold-repair cells | at most 8% of cell area | 1.37% (ECO 1 added none) | 1.37% | own check |
| skew per domain, slow corner | 0.6 ns | clk_core 0.231, clk_pkt 0.232, clk_ref 0.012, clk_ring 0.083 ns; shift 0.426 ns | 0.231, 0.231, 0.012, 0.083; 0.425 ns | own check |
| insertion delay, slow corner | 2.7 ns clk_core, clk_pkt | 1.766 and 1.661 ns | 1.764 and 1.659 ns | own check |
| release latency | at most 14 clk_core cycles | 13 in every bench run | 13 | sign-off |
| aggregate rate | 90 MS/s | 90.0 MS/s | 90.0 MS/s | sign-off |
| static IR drop | 3% per rail | 0.15% on VDD with decap fill, fed at every block pin | 0.08% | sign-off |
| die area (frozen outline) | at most 4,846,000 um2 | 4,845,101 um2 (2217.60 x 2184.84 um, L) | same | sign-off |
| frozen against 1.0 | ports, pins, outline, logic, clock tree, placement | unchanged, 0 cells added or moved | -- | sign-off |
| utilization of the L | 52% at the floorplan | 51.99% at the floorplan, 58.94% routed | same | own check |
| router markers | none | 0 | 0 | flow, sign-off routing check |
| flow against sign-off | within 0.01 ns hold, 0.05 ns setup | hold 0.010 ns, setup 0.040 ns, capture included | 0.009, 0.049 ns | own check |
| hand-off views against sign-off | within 5 ps | 3.54 ps, every mode and corner | -- | own check |
| size | about 31,000 cells | 57,177 after synthesis, 66,843 placed (six streams) | same | sign-off |

The stream count is six. The first synthesis at the planned eight streams gave
65,808 cells against the estimate of about 31,000, and each stream costs about
4,200 cells (`runs/2026-12-25_synth_n8`). Six is the count within the accepted
range of 6 to 10 that comes nearest the estimate. The aggregate 90 MS/s is
15 MS/s a stream.

## What is closed and what is open

**Signed off.** The release 1.1 run ended `SIGNOFF PASS ingoda_tae_eco1: 30
passed; not applicable: rebuilt, levels, faults, record` for ECO 1's layout
and `SIGNOFF PASS ingoda_tae: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record` for the 1.0 layout, which stays buildable and signed
off (record wrote both rows of `runs/signoff.csv`). The project's own checks
pass on both layouts: flow
against sign-off, hand-off views against sign-off, utilization, clock skew,
insertion and SRAM clock advance, hold-repair area, the four-state reset
simulation, the scan flush through all eight chains and the chip's layers.
CI runs the model tests, the bench with coverage and mutants, the PPS
tolerance run, and the flow through placement with its checks, equivalence
and the early sign-off. The RTL is frozen at 9dd4440.

Closed in release 1.1: scan capture is constrained and signed off at three
corners, and shows no hold miss, so ECO 1 adds no cell; ECO 1 is a stage on
the released database that locks every released cell and passes the
sign-off's frozen check; the fill uses decap cells, which the kit's deck
passes; the hand-off SDCs read no outside file and reproduce the sign-off's
worst slacks within 5 ps at every mode and corner; Liberty models cover shift
and capture at slow and fast.

Open and known:

- The block is 1.8 times the cell estimate; see above.
- The IR figure feeds the grid at every block pin. A chip that feeds fewer
  pins will see more drop.
- Mutant 17 (the message crossing's synchronizer without reset) is proved
  equivalent only with `test_mode` low. With `test_mode` rising during a core
  reset it can change `source_ready` inside the block; this was not followed
  to the ports, and the equivalence checker gave no answer at the ports
  within its budget.
- The PPS tolerance run (`make bench-wind`) is outside the sign-off's bench
  list, since it needs 10^7 `clk_ref` edges a boundary.
- DRC density rules are not run, and the sign-off's rtl check rests on random
  simulation for 619 of 33,199 compare points.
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
| `make signoff` | rebuilds the block from the RTL to GDS and ECO 1, runs the whole sign-off of both layouts and the project's own checks on each |
| `make handoff` | ECO 1's GDS, LEF, Liberty and SPEF per corner, test-mode Liberty, netlist and the SDC of each mode into `build/handoff/` |
| `make eco1` | the ECO 1 stage on the released database, into `build/eco1/` |
| `make own-checks` | the project's own checks on the 1.0 layout (`make eco1-checks` on ECO 1's) |
| `make mutant-proofs` | equivalence proofs of the surviving mutants 23 and 17 |
| `make model` | the Murphi models of the sequence rules and the buffer protocol |

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [units](doc/units.rst),
[physical plan](doc/physical.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst), [releases](doc/release.rst).
