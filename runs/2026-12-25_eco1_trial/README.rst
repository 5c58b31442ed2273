ECO 1 stage with a raised hold margin
=====================================

The released layout has no capture hold miss, so ECO 1 adds no cell, and its
repair, legalization and incremental routing would go untried. This trial runs
the same stage with the hold margin raised from 0.06 to 0.12 ns
(``make eco1-trial``, commit 41d24f6, folder ``build/eco1_trial``), which
makes the repair add cells, and lets the sign-off's frozen, placement and
routing checks judge the result with the ECO 1 configuration pointed at the
trial layout.

An earlier form of the stage locked the released cells only around the final
detailed placement. The router's hold repair then moved eleven released cells
to make room for its own, among them SRAM input delay cells and buffers, and
the stage stopped on its own check:

.. code-block:: text

   eco1: rebuffer3150 was PLACED 353280 1939140 MX, now PLACED 350400 1931580 MX
   eco1: hold_sram_g_buffer_2__u_sample_buffer_sram_macro_B_ADDR_1__delay13169 was PLACED 338400 1417500 MX, now PLACED 342240 1398600 R0
   Error: eco1.tcl, 119 eco1: 11 released cells moved or changed

On the filled database the repair also found no room at all ("No room was
found in the rows for more hold cells"). The stage now takes the fill out,
locks every released cell before the repair, and fills again after routing.
The trial of that stage:

.. code-block:: text

   eco1: worst capture hold 0.258 and 0.083 ns at slow and fast, margin 0.120 ns
   eco1: 927 hold cells, 6765.9 um2
   eco1: 1699 nets routed again
   eco1: 0 router markers
   eco1: fill sg13g2_decap_8 82102 sg13g2_fill_1 16303 sg13g2_fill_2 63334 sg13g2_decap_4 10625

   PASS  placement    3 of 3 items passed, 29 s
   PASS  frozen       7 of 7 items passed, 115 s
   PASS  routing      6 of 6 items passed, 951 s

The frozen check counts 927 cells added (921 ``sg13g2_buf_1``, three
``sg13g2_dlygate4sd1_1``, three larger buffers), none removed, resized or
moved, and 1,838 nets rerouted. Ports, pins, pin order, outline, logic, clock
tree and placement are unchanged. The routing check finds 0 violations and 0
shorts.

At a margin of 0.12 ns the repair works on every mode, since func and shift
have endpoints below it too, and it lifts the worst hold of the flow's
timing at the slow corner from 0.306 to 0.433 ns (clk_core) and from 0.258 to
0.381 ns (clk_pkt). Setup moved by at most 6 ps. The scan input path into a
scan flop (+0.083 ns at fast) stayed below the margin, as in the release's
own repair. The trial layout is not signed off and is not delivered.
