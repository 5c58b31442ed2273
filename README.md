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

![routed block](runs/2026-12-25_signoff_n6/routed.png)

## Targets and results

Figures are from the run and commit named in each row (records in
[runs/](runs/README.rst)). The sign-off command's verdict on the final layout
is given under "What is closed and what is open".

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, func, slow / typical / fast | >= 0 | +0.218 / +1.692 / +2.470 ns | `2026-12-25_signoff_final`, e156d27 |
| hold, func, slow / typical / fast | >= 0 | +0.166 / +0.104 / +0.074 ns | `2026-12-25_signoff_final`, e156d27 |
| setup, shift, slow / typical / fast | >= 0 | +11.568 / +14.359 / +15.923 ns | `2026-12-25_signoff_final`, e156d27 |
| hold, shift, slow / typical / fast | >= 0 | +0.139 / +0.059 / +0.014 ns | `2026-12-25_signoff_final`, e156d27 |
| hold-repair cells | at most 8% of cell area | 1.33%: slow 0.66%, fast 0.16%, both 0.51%, typical none | own check, `2026-12-25_signoff_n6`, 6003106 |
| skew per domain, slow corner | 0.6 ns | clk_core 0.232, clk_pkt 0.233, clk_ref 0.007, clk_ring 0.071 ns; shift 0.431 ns | own check, `2026-12-25_signoff_n6`, 6003106 |
| insertion delay, slow corner | 2.7 ns clk_core, clk_pkt | 1.774 and 1.650 ns | own check, `2026-12-25_signoff_n6`, 6003106 |
| release latency | at most 14 clk_core cycles | 13 in every bench run | `2026-12-25_signoff_final`, e156d27 |
| aggregate rate | 90 MS/s | 90.0 MS/s | `2026-12-25_signoff_final`, e156d27 |
| static IR drop | 3% per rail | 0.08% on VDD, fed at every block pin | `2026-12-25_signoff_final`, e156d27 |
| utilization of the L | 52% at the floorplan | 51.99% at the floorplan, 58.9% routed | `2026-12-25_signoff_n6`, 6003106 |
| size | about 31,000 cells | 57,177 after synthesis, 66,766 placed (six streams) | `2026-12-25_signoff_final`, e156d27 |

The stream count is six. The first synthesis at the planned eight streams gave
65,808 cells against the estimate of about 31,000, and each stream costs about
4,200 cells (`runs/2026-12-25_synth_n8`). Six is the count within the accepted
range of 6 to 10 that comes nearest the estimate. The aggregate 90 MS/s is
15 MS/s a stream.

## What is closed and what is open

**Signed off.** The whole sign-off run on the final layout of commit e156d27
ended `SIGNOFF PASS ingoda_tae: 29 passed` (not applicable: frozen, rebuilt,
levels, faults, and record, which that run wrote to `runs/signoff.csv`). The
run before it, on the same layout, passed every check but `record`, which
needed that first row (`runs/2026-12-25_signoff_final`). The
project's own checks pass on the final layout: utilization, clock skew,
insertion and SRAM clock advance in both modes at three corners, hold-repair
area, the four-state reset simulation, the scan flush through all eight chains
and the chip's layers. CI runs the bench with coverage and mutants, the PPS
tolerance run at second boundaries (`make bench-wind`), the model tests and the
flow through placement with equivalence and the early sign-off.
The RTL is frozen at 9dd4440.

Open and known:

- The block is 1.8 times the cell estimate; see above.
- The IR figure feeds the grid at every block pin. A chip that feeds fewer
  pins will see more drop.
- The PPS one-tick tolerance is checked only by the reference model's test;
  a second boundary is too far for the bench.
- Three mutants survive that change nothing at the ports, and one (a rate
  message taken by a stopped stream) is not defined by the specification.

There is no flat-timing script: the block is one flat level.

## Using it

Tools needed: `signoff` (the project's sign-off command), the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys, KLayout,
Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. rumur is needed
only for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: reference model tests; bench, coverage and mutants; the flow through placement with its checks, equivalence and the early sign-off |
| `make signoff` | rebuilds the block from the RTL to GDS, runs the whole sign-off and the project's own checks |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and both modes' SDC into `build/handoff/` |
| `make own-checks` | the project's own checks on the final layout |
| `make model` | the Murphi models of the sequence rules and the buffer protocol |

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [units](doc/units.rst),
[physical plan](doc/physical.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst).
