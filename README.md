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

![routed block](runs/2026-12-25_release/routed.png)

Release 1.0 is described in [doc/release.rst](doc/release.rst).

## Targets and results

Every figure is from the release run `2026-12-25_release` on commit 1dfa190:
a clean checkout with an empty `build/`, `make signoff` and then
`make handoff` (record in [runs/](runs/README.rst)).

| target | specification | measured | source |
|---|---|---|---|
| setup, func, slow / typical / fast | >= 0 | +0.101 / +1.603 / +2.432 ns | sign-off |
| hold, func, slow / typical / fast | >= 0 | +0.249 / +0.156 / +0.097 ns | sign-off |
| setup, shift, slow / typical / fast | >= 0 | +11.609 / +14.384 / +15.938 ns | sign-off |
| hold, shift, slow / typical / fast | >= 0 | +0.344 / +0.174 / +0.083 ns | sign-off |
| hold-repair cells | at most 8% of cell area | 1.37% (slow 0.66%, fast 0.16%, both 0.47%, ECO 0.07%) | own check |
| skew per domain, slow corner | 0.6 ns | clk_core 0.231, clk_pkt 0.231, clk_ref 0.012, clk_ring 0.083 ns; shift 0.425 ns | own check |
| insertion delay, slow corner | 2.7 ns clk_core, clk_pkt | 1.764 and 1.659 ns | own check |
| release latency | at most 14 clk_core cycles | 13 in every bench run | sign-off |
| aggregate rate | 90 MS/s | 90.0 MS/s | sign-off |
| static IR drop | 3% per rail | 0.08% on VDD, fed at every block pin | sign-off |
| die area (frozen outline) | at most 4,846,000 um2 | 4,845,101 um2 (2217.60 x 2184.84 um, L) | sign-off |
| utilization of the L | 52% at the floorplan | 51.99% at the floorplan, 58.94% routed | own check |
| router markers | none | 0 | flow, sign-off routing check |
| flow against sign-off | within the correlation margins (0.01 ns hold, 0.05 ns setup) | hold 0.009 ns, setup 0.049 ns | own check |
| size | about 31,000 cells | 57,177 after synthesis, 66,843 placed (six streams) | sign-off |

The stream count is six. The first synthesis at the planned eight streams gave
65,808 cells against the estimate of about 31,000, and each stream costs about
4,200 cells (`runs/2026-12-25_synth_n8`). Six is the count within the accepted
range of 6 to 10 that comes nearest the estimate. The aggregate 90 MS/s is
15 MS/s a stream.

## What is closed and what is open

**Signed off.** The release run ended
`SIGNOFF PASS ingoda_tae: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record` (record wrote `runs/signoff.csv`), with the frozen outline's
die-area goal judged. The project's own checks pass on the same layout: flow
against sign-off, utilization, clock skew, insertion and SRAM clock advance in
both modes at three corners, hold-repair area, the four-state reset
simulation, the scan flush through all eight chains and the chip's layers.
The hand-off views are written by `make handoff`. CI runs the model tests, the
bench with coverage and mutants, the PPS tolerance run, and the flow through
placement with its checks, equivalence and the early sign-off. The RTL is
frozen at 9dd4440.

Closed in this release: the outline and pins are frozen and checked; the
router ends with no marker; the flow's timing predicts the sign-off's within
0.01 ns of hold, and the last repairs are an ECO stage of their own; mutant 22
is settled in the specification and caught, mutant 112 is caught, mutant 23 is
proved equivalent at the ports and mutant 17 in functional mode
(`make mutant-proofs`); the PPS one-tick tolerance is checked in the bench.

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
- The Liberty models cover the functional mode only; capture mode is not
  constrained and there are no test patterns.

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
| `make signoff` | rebuilds the block from the RTL to GDS, runs the whole sign-off and the project's own checks |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and both modes' SDC into `build/handoff/` |
| `make own-checks` | the project's own checks on the final layout |
| `make mutant-proofs` | equivalence proofs of the surviving mutants 23 and 17 |
| `make model` | the Murphi models of the sequence rules and the buffer protocol |

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [units](doc/units.rst),
[physical plan](doc/physical.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst), [release 1.0](doc/release.rst).
