First routed layout
===================

The first run of the whole flow to GDS at six streams, from commit 1a68583
(``make gds``). Timing is the router's own, on its extracted wires, with 5%
derates at the slow and the fast corner in both modes. The picture beside this
file is the routed block, with the supply straps left out.

The lone SRAM of each stack now stands back to back with its stack's facing
pair and faces the logic, south into the west arm in the north-west stack and
north toward the notch in the south-east stack. The die did not change.

Overflow
--------

The first global route ended with 12 gcell edges one track over their adjusted
capacity, all vertical, and the detailed router closed anyway. We stop the flow
on any overflow now, and cleared it in three steps, each judged at global
route: Metal2 adjustment 0.65 to 0.45, Metal3 0.5 to 0.35 and Metal4 and Metal5
0.15 to 0.1 (12, then 4, then 0 edges), with placement made routability driven
on the same adjustments and every channel mouth held to half density. The
remaining hot spots lay under the TopMetal1 straps, whose via stacks to the
Metal1 rails leave four vertical tracks a gcell, and at the mouths of the
channels. The router also stops early with a track or two over, so it now gets
its full 100 rounds. The detailed route took 13 s and one round.

Port budgets
------------

A sign-off run of the timing and layout groups on the first routed layout
passed slack, electrical and clocks but failed the budget check:

.. code-block:: text

   fail input_delay/func: ring_data_in[0], ... [1.194, 19.19] ns against the pin
   edge at slow_1p08V_125C (min at most 0, max at least 18)

After the tree, the mean-arrival reference moved every port window by the
tree's latency, although the limits take these ports at the pin. The port
delays of ingress, egress and the ring, and of the scan ports in shift, now
count from the clock's edge at its port. Hold repair then added delay chains
on the inputs (the slow pass grew from 120 to 242 cells), and clk_core setup
fell from +1.192 to +0.664 ns.

Results
-------

=================  ==========  ==========  ==========  ==========
worst slack, ns    func slow   shift slow  func fast   shift fast
=================  ==========  ==========  ==========  ==========
setup              +0.664      +13.566     +2.670      +16.620
hold               +0.119      +0.253      +0.055      +0.074
=================  ==========  ==========  ==========  ==========

Total negative slack is 0 for setup and hold. The worst setup path starts at
``scan_in[1]``, whose functional budget is half the clk_core period, and the
worst hold path ends at port B of an SRAM at the fast corner.

=================  =========  ========  =======  ========
clocks, ns         clk_core   clk_pkt   clk_ref  clk_ring
=================  =========  ========  =======  ========
insertion, slow    1.875      1.366     0.737    1.246
spread, slow       0.310      0.211     0.008    0.060
spread, fast       0.128      0.087     0.002    0.027
=================  =========  ========  =======  ========

In shift, all 10,428 sinks arrive within 0.380 ns at the slow corner and
0.162 ns at the fast corner. Every SRAM clock pin comes 0.06 to 0.20 ns ahead
of the mean of its own registers.

========================  =====  ==========  =====
hold repair               cells  area (um2)  share
========================  =====  ==========  =====
SRAM inputs, slow         302    4,918.8     0.41%
hold, slow                242    2,852.2     0.24%
hold, fast                196    1,772.7     0.15%
routed, slow and fast     8      127.0       0.01%
all                       748    9,670.8     0.81%
========================  =====  ==========  =====

The share is of 1,197,373 um2 of standard cells without fill. The block has
67,522 standard cells before fill, and the detailed route ends with no
antenna violation and 37 markers, all of them the notch's pins touching the
notch, which the router takes for an obstruction.

Not checked here: the SPEF of every corner comes from one nominal extraction
rule file, so the hand-off views differ by corner only in their cells.
