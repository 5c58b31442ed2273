Sign-off of the routed block
============================

Four whole sign-off runs (``make signoff``) on the routed block at six
streams. The first judged the layout of ``2026-12-25_route_n6``; each later run
followed a fix of what the one before found, or a change of the RTL. The
picture beside this file is the routed block of the fourth run, from commit
6003106.

First run
---------

Every layout, timing and deck check passed but one:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 8 pins over; worst
         g_buffer[0].u_sample_buffer.sram._076_/B1 4.714 ns (at most 2.507)

One ``sg13g2_inv_1`` drove the inverted scan_en across the die to four SRAM
wrappers over 0.64 pF of wire. scan_en is held constant in both modes, and
under that case analysis the flow had neither estimated nor repaired the net.
Design rules are now repaired with the functional clocks but without the case
analysis on scan_en and test_mode, which buffered the net and the rest of the
test nets. With the new buffers, global routes cost the scan and ingress inputs
about 0.2 ns of hold (-0.10 ns), so hold is also repaired on the global routes
before detailed routing.

Second run
----------

Electrical passed, and setup failed on one path:

.. code-block:: text

   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.036131 ns (at least 0), scan_in[2]
         to u_epoch_scheduler.stage_stream[2][2]$_DFF_PP0_/SCD

In shift, scan_in[2] needs about 2.5 ns of delay to meet hold at a chain head
that scan_clk reaches late. In the functional mode the same path carries half
the clk_core period as its budget. The last hold passes had left it +0.070 ns
on the flow's nominal wires, and the sign-off extracts 12% more capacitance at
the slow corner. Every hold pass now keeps 0.15 ns of setup in hand. We
stopped the run in its DRC, since the layout was to change.

Third run
---------

Every layout, timing and deck check passed. Setup was +0.267 ns at the slow
corner and hold +0.046 ns in shift at the fast corner. The bench's
``reset_alone`` run still failed on the ring frame's return, which took
coverage, mutants and the gate-level runs with it.

The ring node was changed to mend that, and the new placement ended global
routing with one gcell edge one track over capacity, west of the south-east
stack (113% of what detailed routing can fill at (1440, 691)). We judged two
changes at global route. A placement density of 0.55 instead of 0.60 and a
Metal2 adjustment of 0.35 instead of 0.45 both routed with no overflow, with
worst setup at +0.196 and +0.235 ns in the flow. Metal2 carries 29% of its
capacity, so its margin went.

Fourth run
----------

============  =========  =========  =========  ==========  =========  ==========
sign-off, ns  func slow  func typ   func fast  shift slow  shift typ  shift fast
============  =========  =========  =========  ==========  =========  ==========
setup         +0.218     +1.692     +2.470     +11.568     +14.359    +15.923
hold          +0.166     +0.104     +0.074     +0.140      +0.059     +0.014
============  =========  =========  =========  ==========  =========  ==========

The flow's own timing read +0.235 ns of setup (clk_pkt) and +0.056 ns of hold
in shift at the fast corner, so the sign-off's extraction costs about 0.02 ns
of setup and 0.04 ns of hold here.

Hold-repair cells take 1.33% of the standard-cell area (15,889 um2): 0.41% on
the SRAM inputs and 0.25% in hold repair at the slow corner, 0.16% at the fast
corner, and 0.51% on the global routes at both corners.

In shift, all sinks of the four domains arrive within 0.455 ns at the slow
corner and 0.195 ns at the fast corner. Insertion is 1.739 ns on clk_core and
1.615 ns on clk_pkt at the slow corner, and every SRAM clock pin comes 0.12 to
0.20 ns ahead of its own registers.

The verdict was ``SIGNOFF FAIL``, with 28 checks passed. DRC, LVS, routing,
antennas, slack, electrical, clocks, power and IR drop pass, and so do the
bench, coverage, mutants and the gate-level runs. Two checks fail, neither in
the layout: crossings asks for a ``[[crossing]]`` entry for each synchronizer
and reset synchronizer of the RTL, and record wants the run's row in
``runs/signoff.csv``. The project's own checks passed on the same layout.
