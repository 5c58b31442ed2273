ECO 2: spare sites next to released wires
=========================================

ECO 2 places 167 spare clusters on release 1.1's routed layout and routes
their tie nets, and no released net may be routed again. This record covers
how the stage got there, on the release 1.1 database rebuilt by make in the
main work folder. The figures of the final form are those of the release run
(``2026-12-25_release_1.2``).

Sites. The first choice of sites (commit ae7c911 without rounds) took the
clear runs of each row (no released cell, no signal Metal1 within 0.22 um
between the rails, a free Metal2 landing for every input). The router's pin
access and DRC check found nothing on the placed spares, and the ties routed
with 0 markers. The DEF comparison still failed:

.. code-block:: text

   changed nets                            380
     spare tie nets                        328
     neither                                52
   MISS 52 changed nets that are no tie or repair net: _0204_: wiring changed; _0816_: wiring changed; ...

Every one of the 52 nets lay within 0.5 to 5 um of a spare. The router's
first round left 221 markers between the ties and their neighbours, and its
second round cleared them by routing the neighbours again. Limiting the
router to one round (``-droute_end_iter 1``) changed the same 52 nets. Making
every released net special, with its shapes copied as special wiring, left
510,337 markers after 35 rounds, since the router then checks those shapes
against the cells' pins, and was dropped.

Rounds. The stage now compares every released net's shapes before and after
the routing, writes the places that changed, and chooses the sites again
with 5 um kept free around them. Without the crosstalk repair the counts of
changed released nets per round were 52, 16, 5, 4, 4 and then 0 in the sixth
round (166 clusters, 2,656 cells). With the repair, two nets changed beside
the routing of the delay cells in front of ``u_ingress_parser.stream_word[5]``
and ``stream_word[15]``, which moving spares cannot cure, and the same three
nets changed beside ties from the sixth to the ninth round. The stage now
drops the repair of an endpoint whose delay cell's nets changed a released
net, and takes the whole cluster away from a net that changes a second time.
That run ended in its sixth round with 0 changed nets.

Setup. The first layout with the repair read -0.165 ns of func setup at the
slow corner in the flow's own timing, and the hand-off timing check failed by
0.244 ns against the sign-off:

.. code-block:: text

   scan_in[2] (in)                                       6.167
   eco2_hold_2/X (sg13g2_dlygate4sd1_1)      0.247       9.848
   u_farrow_interpolator.g_history[4].taps[50]$_DFF_P_/SCD
   -0.165   slack (VIOLATED)

The crosstalk analysis had weighed that endpoint's setup in shift and capture,
where its hold misses by 0.1 ps, but in func the same scan input is the
block's tightest setup path. A repair now needs 0.5 ns of setup slack at its
pin in every mode, and that endpoint stays unrepaired and listed.

=============================================  ===========  ===========  =============
ECO 2 form                                     spare cells  delay cells  released nets
                                                                         changed
=============================================  ===========  ===========  =============
first sites, one routing                       2,624        --           52
rounds, no repair                              2,656        --           0
rounds, repair without the setup rule          2,672        13           0
=============================================  ===========  ===========  =============

Not checked here: the sign-off of the intermediate layouts, except a whole
run on the one without repair (``SIGNOFF FAIL`` on the record check alone,
since it ran without ``--record``, and 30 checks passed).
