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

![placed block](runs/2026-12-25_place_n6/placed.png)

## Targets and results

Figures are from the run and commit named in each row. The block is **not
signed off**: the layout has reached placement, and the whole sign-off run has
not been made yet.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 115 MHz clk_core, 100 MHz clk_pkt | setup met at placement: +0.878 ns clk_core, +0.467 ns clk_pkt | `2026-12-25_place_n6`, 1fd078c |
| setup and hold, both modes, three corners | met | placement only: setup met; hold -0.666 ns into SRAM data pins | `2026-12-25_place_n6`, 1fd078c |
| hold-repair area | at most 8% of cell area | not measured yet | |
| skew | 0.6 ns per domain | not measured yet (no clock tree) | |
| insertion delay | 2.7 ns clk_core, clk_pkt | not measured yet | |
| release latency | at most 14 clk_core cycles | 13 by design; bench figure pending | |
| aggregate rate | 90 MS/s | bench figure pending | |
| static IR drop | 3% per rail | not measured yet | |
| utilization at floorplan | 52% of the L | 51.98% | `2026-12-25_place_n6`, 1fd078c |
| size | about 31,000 cells | 57,408 cells at six streams (65,808 at eight) | `2026-12-25_synth_n8`, a38084c and 1fd078c |

The stream count is six. The first synthesis at the planned eight streams gave
65,808 cells against the estimate of about 31,000, and each stream costs about
4,200 cells. Six is the count within the accepted range of 6 to 10 that comes
nearest the estimate. The aggregate 90 MS/s is 15 MS/s a stream.

## What is closed and what is open

Closed: the specification, interface description and design review table; the
protocol models of the sequence rules and the buffer protocol; the full RTL;
the reference model with its tests; constraints for both modes; synthesis and
the flow through placement on the designed floorplan, with setup met at every
clock; equivalence of the placed netlist with the RTL.

Open: the testbench against the RTL, mutants and coverage; clock trees, hold
repair, routing and GDS; the whole sign-off run; the project's own checks on
the final layout. `signoff/pending` lists every known miss.

## Using it

Tools needed: `signoff` (the project's sign-off command), the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys, KLayout,
Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. rumur is needed
only for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: reference model tests, the bench on the RTL, the flow through placement with its checks, equivalence and the early sign-off |
| `make bench` | the bench on the RTL through the sign-off command |
| `make model` | the Murphi models of the sequence rules and the buffer protocol |
| `make place`, `make picture` | synthesis, floorplan and placement; the placed picture |

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [units](doc/units.rst),
[physical plan](doc/physical.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst). Runs and their records are in
[runs/](runs/README.rst).
