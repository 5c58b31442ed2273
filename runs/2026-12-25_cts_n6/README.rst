Clock trees and scan clock branches
===================================

The first clock trees of the block at six streams (``make cts``), timed at the
slow corner on placement estimates. Arrivals are late rising arrivals with the
5% derate, over every register and SRAM clock pin of each domain
(``reports/cts_arrivals.rpt``).

The first tree was built from the mux outputs with each clock gate's output as
a root of its own. The gated branches were then built apart and stacked on top
of the main trees, so clk_core reached some history registers at 2.82 ns while
the SRAM clock pins came at 1.58 ns, a spread of 1.25 ns. Built from the clock
ports instead, the builder balances the gated branches against the rest, and
clk_core spread 0.45 ns. It also copied gates of the clock network, the clock
muxes among them, and moved and resized the muxes. A copied mux leaves its
copy's registers on an undelayed scan clock input, which showed as a clk_ring
spread of 5.4 ns in shift. The tree is now built with ``-no_gate_clones``, and
each mux is placed beside its functional clock pin and held until the tree
stands.

In shift, scan_clk first reached the muxes from one ``sg13g2_buf_1`` at the
west edge, with a 2.5 ns slew at the clk_pkt mux, which sat on the west edge
too. With the clk_pkt mux at the notch, a trunk of ``sg13g2_buf_4`` every
300 um carries scan_clk there. Delay cells ahead of each mux's scan input then
bring every domain's mean arrival within 0.1 ns of the deepest one.

=====================  =========  ========  =======  ========
slow corner, ns        clk_core   clk_pkt   clk_ref  clk_ring
=====================  =========  ========  =======  ========
functional, last sink  1.978      1.403     0.769    1.247
functional, spread     0.214      0.170     0.003    0.038
shift, mean, before    4.053      3.705     2.767    3.231
shift, mean, after     2.766      2.785     2.791    2.785
=====================  =========  ========  =======  ========

Over all domains, the shift spread fell from 1.311 ns to 0.234 ns. Every SRAM
clock pin came 0.10 to 0.19 ns ahead of the mean of its own registers, inside
the 0.3 ns that the read path allows, so no pin needed a delay buffer.
