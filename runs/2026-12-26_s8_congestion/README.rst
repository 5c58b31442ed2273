Eight-stream derivative: the scheduler's select spot
====================================================

On the second pass the tightest spot of the derivative's global routing was
the epoch scheduler's stream selects near (400, 1065) um: about 2,000
``sg13g2_a22oi_1`` and ``sg13g2_nand4_1`` cells fed by the per-stream state
buses. The router's routability check put that area at 112 to 113% of what
detailed routing fills with ease, and with 35% of Metal2 held back the flow's
global routing ended with one gcell edge over capacity at (432.0, 1065.6) um,
on the scheduler's nets. The second pass held back only 30% of Metal2
instead, which left the spot as it was.

The cause is pin density, not cell density. The 100 um bin at (300, 1000) um
held 223 select cells at 67% utilization, close to the placement target, but
each of those cells brings four or five pins on one site row and a wire from a
wide bus. We padded the select cells by query in the placement stage (the
settings' ``placement_padding``: an instance pattern, a master pattern and the
sites kept free on each side) and judged each try at global route with
Metal2 at 35% again. All runs used the derivative's frozen floorplan and its
full flow through the ECO stage, so the timing and the spare figures below are
the flow's own.

Tries
-----

=================================  =====  =====================  ============================  ===========
try                                spot   router's tightest      global routing at 35% Metal2  setup, slow
=================================  =====  =====================  ============================  ===========
second pass (Metal2 at 30%)        --     113%, the spot         (no overflow at 30%)          +0.057
second pass's flow at 35%          1.071  112%, the spot         1 edge over (the spot)        --
scheduler's selects, 1 site        0.844  102%, SE stack corner  no overflow                   +0.072
scheduler's selects, 2 sites       --     97%, (864, 1526)       1 edge over at (1130, 382)    --
every a22oi_1 and nand4_1, 1 site  --     101%, NW stack corner  2 edges over at the notch     --
placement density 0.55             --     105%, (1138, 187)      3 edges over                  --
final: all 1 site, scheduler 2     0.729  103%, NW stack corner  no overflow                   +0.083
=================================  =====  =====================  ============================  ===========

The spot column is the share of Metal2 and Metal3 tracks that the placement's
global routes use in the 28.8 um window at (374.4, 1036.8) um
(``make congestion-map``, scripts/congestion_map.py over the routes' guides).
The router's tightest area is its own routability verdict on the repaired
placement, with the window it names. Setup is the flow's worst func setup at
the slow corner after the ECO stage.

Two sites on the scheduler's cells alone cleared the spot but moved the last
track of overflow to the register ring's read selects at (1130, 382) um, the
same kind of cell at 76% local density. One site on every ``a22oi_1`` and
``nand4_1`` without the scheduler's second site left two edges beside the
notch's inner corner, and a lower placement density moved the overflow to
three other places. The padding that we kept gives every minimum-size
four-input cell one site on each side and the scheduler's selects two. That
adds about 54,000 um2 of reserved sites and spreads the west arm's logic over
more rows (pictures below). A lower target ratio for the placer's routability
mode (0.9 instead of 1.0) changed nothing.

Result
------

With the padding, the scheduler's bin at (300, 1000) um holds 176 select
cells at 52% utilization, the spot uses 0.729 of its tracks, and the router's
tightest area is no longer the scheduler but the north-west stack's south-east
corner at (705.6, 1324.8) um (103%), where the SRAM pins' wires turn and the
cell density is below 50%. Global routing ends with no edge over capacity at
35% of Metal2 in both of the flow's rounds. The spare placement needed 228
clusters at placement and 9 more at the ECO stage, all targets within
87.9 um (second pass: 228 and 6, within 87.8 um). The flow's own timing
improved: func setup at the slow corner +0.083 ns (+0.057 on the second pass)
and hold in shift at the fast corner +0.047 ns (+0.033).

The first build of this placement put a buffer on every cluster's tie-low
net, between the tie cell and the cluster's two flops, so the spare list
counted 684 spare cells as used and the scan flush missed 456 spare flops off
the chains. The tree stage drops the tie nets' dont_touch, and the repair
stage's setup pass then buffered them. The repair, routing and ECO stages now
set it again on every ``spare_*_lo`` and ``spare_*_hi`` net
(``keep_spare_ties`` in flow/repair_cells.tcl), and the figures above are from
that build. On the six-stream releases, whose flow has no spare nets, it finds
none.

The router's check names only the tightest area of the die, so it gives no
figure for the scheduler's spot once another area is tighter. By the same
check the spot is at most 103%, and on the track share it fell by a third.
Whether the 103% at the stack corner needs the same kind of care has not been
looked into: that corner belongs to the frozen floorplan.

.. list-table::

   * - .. image:: congestion_before.png
     - .. image:: congestion_after.png
   * - track share, second pass's flow at 35% Metal2
     - track share, final placement

.. list-table::

   * - .. image:: placed_before.png
     - .. image:: placed_after.png
   * - placement, second pass's flow at 35% Metal2
     - placement with the padding

The pictures are generated: the track share by ``make congestion-map`` (black
at 0, white at 1.2), the placement by ``make picture``, both scaled down.
