Ingoda-TAE release 1.0
======================

Release 1.0 is the six-stream Ingoda-TAE block as one flat hard macro in IHP
SG13G2: the RTL frozen at commit 9dd4440, the outline frozen at
2217.60 x 2184.84 um with the packet engine's notch at the north-east quarter,
and the layout, views and records of commit 1dfa190. It was built and signed
off in the release run ``2026-12-25_release``: a clean checkout of 1dfa190
with an empty ``build/``, ``make signoff`` and then ``make handoff``. Every
figure below comes from that run. The tool versions are in ``tools/README.rst``.

What is delivered
-----------------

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
--------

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
-------------------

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
------------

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
``make signoff``             the flow from RTL to GDS in ``build/flow/``, the
                             whole sign-off with ``--record``, and the own
                             checks
``make handoff``             every hand-off view in ``build/handoff/``
``make handoff-tables``      the generated tables of the integration notes,
                             from the views
``make mutant-proofs``       the proofs of mutants 23 and 17
===========================  =================================================

The flow repeats exactly at a fixed thread count (``PLACE_THREADS``, 8 by
default). It takes about two minutes and the whole sign-off about 38 minutes
on 8 threads.
