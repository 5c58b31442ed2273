Ports on the notch edges
========================

The layout of ``2026-12-25_signoff_final`` ended detailed routing with 37
markers, one on each port on the notch's two inner edges: ``s_axis_tdata[31:16]``
on Metal3 at the notch's west edge, and ``s_axis_tdata[15:0]``, ``clk_pkt``,
``rst_pkt_n``, ``s_axis_tvalid``, ``s_axis_tlast`` and ``s_axis_tready`` on
Metal2 at its south edge. Each was a short between the port and an
obstruction, 2 nm wide and centred on the edge line. The ports on the outer
west and south edges had none, and the sign-off's routing, DRC and LVS checks
passed. This run finds the cause and removes the markers at commit 5ce3c3e.

Cause
-----

An L outline makes the floorplan cover the notch with an obstruction on every
layer of the technology (18 of them, from LOCKED to TopMetal2) and a placement
blockage. These obstructions carry no spacing of their own, so the router holds
metal off them by the layer's spacing table, as if they were another net's
wire. A port that ends exactly on the notch edge lies at distance 0 from them,
which counts as a short. Nothing in the notch is drawn in the GDS or written to
the DEF, which is why the sign-off never saw it.

Tries
-----

Each try was routed in a small case: a 96 x 90.72 um L with two cells, one
port on each notch edge and one on each outer edge. The last two were also
judged on the block, with the router's checker on the saved global-route
database (3 s) and a detailed route of it (25 s).

==================================================  ================  ==========
change                                              small case        block
==================================================  ================  ==========
none                                                2 shorts          37 shorts
port 2 um long, or reaching 0.1 um into the notch   2 shorts          --
ports on Metal4 and Metal5                          2 shorts          --
port at the layer's least size (ends 40 nm inside)  2 spacing         --
port pushed to the nearest die edge                 0, but on the     --
                                                    outer edges
outline given clockwise                             2 shorts          --
obstruction moved 1 nm off the edge                 2 spacing         --
obstruction moved one layer spacing off the edge    0                 --
obstructions removed                                0                 0
spacing 0 on the notch obstructions                 0                 0
==================================================  ================  ==========

Every port shape that touches the edge touches the obstruction on its own
layer, so no change to the ports could help. Removing the obstructions cleared
the markers too, but it also drops the keep-out that holds wires inside the
die, so it was not taken.

Fix
---

``flow/route.tcl`` gives each of the notch's obstructions a spacing of 0 before
global routing. Metal may then reach the die edge but still not cross it: in
the small case a port reaching 0.1 um into the notch is still a short. The
obstructions are found by the flag that the floorplan sets on them, not by
coordinates, so the fix holds for any outline. A 97.0 x 91.14 um L, whose
notch lies off the track grid, gave 2 markers before and 0 after.

Results
-------

===========================================  ============  ============
figure                                       before        after
===========================================  ============  ============
markers after detailed routing               37            0
router's checker on the final database       37            0
global route wire length (um)                5,212,303     5,212,303
worst setup, func slow (ns)                  +0.235        +0.235
worst hold, both modes, slow and fast (ns)   +0.056        +0.056
final DEF                                    --            identical
===========================================  ============  ============

The router lays the same wires as before, so the layout and its GDS are
unchanged. A sign-off run of the routing, DRC and LVS checks on it
(``--only routing,drc,lvs``) ended as follows:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 609 s
   PASS  routing      6 of 6 items passed, 1717 s
   PASS  drc          3 of 3 items passed, 2344 s
         note: density was not checked
   SIGNOFF PARTIAL ingoda_tae (not signed off): 3 passed; not run: ...

Its routing check counts 0 violations and 0 shorts with the sign-off's own
checker, and the DRC deck 0 markers over its 862 rules, as before the fix.

Not checked here: the density rules, which this DRC run left out, and the
chip's side of the notch. The chip's wires in the notch must keep a spacing
from the block's ports, which end on the edge. Every other wire of the block
runs a track or more inside the die, its centre line 0.42 um or more from the
notch edges.
