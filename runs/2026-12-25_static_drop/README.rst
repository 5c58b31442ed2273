Static drop of release 1.1: cause of the rise over release 1.0
==============================================================

The sign-off's static drop on ``VDD`` rose from 0.08% (1.00 mV) on release
1.0 to 0.15% (1.81 mV) on release 1.1, although ECO 1 changed only the fill
and the power rose by 70 uW. We compared the sign-off's drop outputs of both
layouts from the release run ``2026-12-25_release_1.1`` (commit 0dc820b), and
those of ECO 2's layout from its sign-off run that was still going (``VDD``
only, ``VSS`` had not finished). Every figure below comes from

.. code-block:: text

   scripts/ir_compare.py SIGNOFF/ingoda_tae SIGNOFF/ingoda_tae_eco1 SIGNOFF_ECO2
   scripts/ir_compare.py --net VSS SIGNOFF/ingoda_tae SIGNOFF/ingoda_tae_eco1

where ``SIGNOFF`` is the release run's sign-off folder (``build/signoff`` of
its checkout) and ``SIGNOFF_ECO2`` that of the ECO 2 run. Each call takes a
few seconds. Figures from other sources say so. The script reads each run's
``ir/NET.log``, ``NET.current.csv`` and ``NET.voltage.csv``, the power check's
``power/instances.tsv`` and ``layout/final.def``.

Cause
-----

The rise is made by the drop analysis's model of Metal1, not by the layout.
The analysis merges the rail with every ``VDD`` pin shape of the cells on it
and slices Metal1 into strips across the rail. The first ``VDD`` finger of
``sg13g2_decap_8`` starts 0.185 um into the cell, and the last one of
``sg13g2_sdfrbpq_1`` ends 0.77 um before its right edge. Where a decap_8 in
one row starts 0.96 um before the end of such a flop in the flipped row above,
the two fingers cross the shared rail and overlap by 5 nm. The strip between
them is 5 nm wide, and the analysis joins the two fingers' centres through
it, 1.418 um apart along y. That is a resistor of 0.135 x 1.418 / 0.005 =
38.3 ohm where the rail has well under an ohm.

On the rail at y = 449.82 um two such strips, at x = 946.75 and 1021.63 um,
cut off the 75 um of rail between them from the Metal1 to Metal2 vias at
x = 932 to 936 and 1032 to 1036 um. The clock buffers there
(``clkbuf_7_4_0__3809_``, ``clkbuf_6_4_0__3809_``, ``clkbuf_5_4_0__3809_`` and
two leaf buffers) draw 75 uA through the two strips, and the drop steps by
1.39 and 1.49 mV across them. The current over each strip times 38.3 ohm gives
these steps, which confirms the resistance. In release 1.0 the same spot had
plain ``sg13g2_fill_8`` cells, which have no fingers, and the rail carried the
current directly:

.. code-block:: text

   release 1.0, VDD.current.csv
   Metal1,946.4900,449.8200,Metal1,946.7500,449.8200,3.064e-05
   Metal1,1021.3700,449.8200,Metal1,1021.6300,449.8200,4.397e-05

   release 1.1, VDD.current.csv
   Metal1,946.4900,449.8200,Metal1,946.7450,450.5600,3.599e-05
   Metal1,946.7450,450.5600,Metal1,946.7500,449.1420,3.599e-05
   Metal1,1021.3700,449.8200,Metal1,1021.6250,450.5600,3.862e-05
   Metal1,1021.6250,450.5600,Metal1,1021.6300,449.1420,3.862e-05

   release 1.1, VDD.voltage.csv, with release 1.0's voltage of the cell added (V)
   clkbuf_leaf_708__3810_,VDD,Metal1,944.6200,449.3280,1.199622     1.199653
   FILLER_116_1952,VDD,Metal1,948.2490,449.2210,1.198230            1.199653
   u_write_controller._5063_,VDD,Metal1,1002.8300,450.1510,1.198186  1.199585
   clkbuf_7_4_0__3809_,VDD,Metal1,1015.4400,449.3120,1.198193        1.199588
   FILLER_116_2108,VDD,Metal1,1023.1290,449.2210,1.199687            1.199610

In the script's words:

.. code-block:: text

   narrow Metal1 links 3108, 749 carrying over 1 uA
     (1021.625, 450.560) to (1021.630, 449.142)    38.3 ohm   38.6 uA  1.479 mV
     (946.745, 450.560) to (946.750, 449.142)    38.3 ohm   36.0 uA  1.378 mV
     (1442.585, 117.920) to (1442.590, 116.502)    38.3 ohm   22.6 uA  0.866 mV
   rail steps over 0.3 mV between neighbours: 34
     rail y 449.82 x 1021.44: sg13g2_buf_16 clkbuf_7_4_0__3809_ 1.807 mV -> sg13g2_decap_8 FILLER_116_2108 0.313 mV (-1.494)
     rail y 449.82 x 946.56: sg13g2_buf_4 clkbuf_leaf_708__3810_ 0.378 mV -> sg13g2_decap_8 FILLER_116_1952 1.770 mV (+1.392)

Release 1.0 has such strips too, 995 on ``VDD`` between logic cells at 7 to
38 ohm, but the worst of them drops only 0.39 mV. The decap fill tripled their
number (3,108), made 627 of 38 ohm or more, 322 of which carry over 1 uA, and
placed the worst on a rail of clock buffers. Every one of the 34 steps
of over 0.3 mV along a ``VDD`` rail in release 1.1 lies within 4 um of a
narrow link that carries over 1 uA. On ``VSS`` no narrow link drops more
than 0.29 mV in either release, and the worst ``VSS`` drop fell slightly, from
0.682 to 0.663 mV, at the west edge (x = 11 um, y = 930 um) in both.

What did not change
-------------------

- Currents. The drop analysis's script in each run's ``ir/`` folder holds
  its per-instance power list, and the two scripts differ only in their
  folder names (66,849 instances, 66.54 mW). Its log reports 6.65e-02 W for
  both. The
  decap cells get no current in the drop analysis. The power check does count
  them, with leakage only (69.7 uW, internal and switching power 0), which is
  all of its rise from 66.54 to 66.61 mW. No capacitance-based term is added.
- Supply wiring. The ``SPECIALNETS`` sections of the two final DEFs are equal
  line for line (45,245 lines, compared with ``diff``), so no rail, strap or
  via was added or removed.
- Upper layers. Metal2 to TopMetal1 have the same resistors in both models.
  The model grew only on Metal1, where the decap cells' fingers add nodes,
  and between Metal1 and Metal2, where each via joins the Metal1 nodes under
  it.
- Cells away from the strips. Of the 66,849 cells that draw current, 65,494
  moved by 0.1 mV or less. 1,242 rose by more, and the 36 that rose by more
  than 1 mV lie on two rails (y = 449.82 and 661.50 um) behind strips. The worst
  cell that moved by 0.1 mV or less is at release 1.0's worst spot
  (x = 1509, y = 617 um), 1.04 mV against 1.00 mV.

Before and after
----------------

=================================  ============  ============  ============
VDD                                release 1.0   release 1.1   ECO 2
=================================  ============  ============  ============
worst drop, sign-off               0.996 mV      1.814 mV      1.82 mV
worst node, x and y (um)           1504, 616     1003, 450     1003, 450
drop there in release 1.0          0.996 mV      0.415 mV      0.415 mV
power check                        66.54 mW      66.61 mW      66.62 mW
of it decap cells                  0             69.7 uW       66.7 uW
power given to the drop analysis   66.5 mW       66.5 mW       66.5 mW
resistors                          438,863       889,341       888,713
Metal1 to Metal1                   351,356       790,318       789,866
Metal1 to Metal2                   18,118        29,634        29,458
Metal2 up to TopMetal1             69,389        69,389        69,389
narrow Metal1 links                995           3,108         3,081
of them over 1 uA                  214           749           730
worst narrow link                  13.0 ohm      38.3 ohm      38.3 ohm
                                   0.39 mV       1.48 mV       1.48 mV
rail steps over 0.3 mV             1             34            30
VSS worst drop                     0.682 mV      0.663 mV      not run
=================================  ============  ============  ============

ECO 2 keeps release 1.1's fill around the clock buffers at y = 449.82 um and
shows the same two strips and the same 1.82 mV (log, rounded from 1.815 mV).

Meaning
-------

The decap fingers lie on top of the rail and join it along their whole width,
so in metal they can only lower the rail's resistance. The strips are an
artefact of the analysis, and release 1.0's 1.00 mV, or 1.04 mV at the same
spot in release 1.1, is the better estimate of the drop. The sign-off's 1.81 mV
(0.15%) still passes its 5% limit and the specification's 3% a rail with wide
margin, so we left the fill as it is. Moving the decap cells at the worst
strips by one site would remove those strips, but it would change the
released fill for a figure that passes.

Checks of the script
--------------------

``scripts/ir_compare.py`` stops with exit code 2 on a missing file or a line it
cannot read, and was seen to do so on three bad inputs in the build folder:

.. code-block:: text

   ir_compare: bad/ir/VDD.voltage.csv:1001: not a number: 'n/a'
   ir_compare: missing file /nonexistent/ir/VDD.log
   ir_compare: bad/ir/VDD.log: no 'Worstcase IR drop' line

Not checked
-----------

- The strip mechanism was read from the node coordinates in the current file
  and from the 38.3 ohm that matches both steps, not from a run of the
  analysis on a changed layout. We did not run the drop analysis ourselves.
- Which cell pairs make the other strips of 38 ohm or more was not listed.
  The estimate of about 1.0 mV
  without the strips is not a sign-off figure.
- ECO 2's ``VSS`` drop and its report had not been written when this was
  recorded.
