Decap cells in the final fill
=============================

The ECO stage fills the routed block with plain fill cells only, since the
kit's decap cells were said to break Metal1 spacing. No run had shown it, so
this trial fills the release 1.0 final database again with decap cells and
runs the kit's DRC deck on the result. The scripts are ``flow/decap_trial.tcl``,
``flow/decap_blind.tcl``, ``flow/decap_trial.mk`` and ``scripts/drc_markers.py``
(commit 32ca875, with the wire-blind variant added at commit 41d24f6).

Trial
-----

The trial removes the fill of the final database and calls
``filler_placement`` once with ``sg13g2_decap_8``, ``sg13g2_decap_4``,
``sg13g2_fill_2`` and ``sg13g2_fill_1``. One call must close every gap, and it
takes the widest master first, so ``sg13g2_fill_8`` (8 sites) and
``sg13g2_fill_4`` are left out because they would take the place of
``sg13g2_decap_8`` (7 sites). Two variants were built:

* ``placed``: the decap cells go in after routing, and nothing is routed
  again, as in the ECO's fill step.
* ``rerouted``: the same fill, then an incremental global route and
  ``detailed_route``, so that the router sees the decap cells and can repair
  around them.

Both variants were checked by the router (``detailed_route -check_only``),
streamed to GDS with ``flow/gds.py``, and run through the kit's deck
(``ihp-sg13g2.drc``, deep mode, 4 threads) on the tables that hold every layer
of a decap cell (Activ, GatPoly, Cont, Metal1, pSD and NWell). The commands
were:

.. code-block:: text

   make -k -j3 decap-drc
   make decap-blind
   klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc \
     -rd input=.../placed/final/ingoda_tae.gds -rd topcell=ingoda_tae -rd run_mode=deep \
     -rd threads=4 -rd no_feol=true -rd no_beol=true -rd no_offgrid=true -rd no_angle=true \
     -rd no_pin=true -rd no_forbidden=true \
     -rd 'tables=nwell nbulay psd pwellblock latchup contbar thickgateox' ...

``make decap-drc`` runs the tables ``metal1 activ gatpoly cont`` on the release
GDS and on both variants. The first runs were made in a folder of their own
on a copy of the release layout. Each variant took 3 s to fill
and 16 s to stream, and the three deck runs side by side took 541 to 665 s. The second command ran the well, implant and
latch-up tables on ``placed`` alone. ``scripts/drc_markers.py`` counts the
markers by rule and fails on any marker, and on a deck log without the deck's
closing line. It was seen to fail on the wire-blind layout below, and on that
run's log while the deck was still running.

Finding
-------

The claim does not hold for this flow. Neither variant has a router marker or
a DRC marker, and ``detailed_route`` in ``rerouted`` had nothing to repair, so
its DEF is the same file as that of ``placed``:

.. code-block:: text

   sg13g2_decap_8      82766   1051194.41 um2
   sg13g2_decap_4      10667     77416.82 um2
   sg13g2_fill_2       62881    228182.57 um2
   sg13g2_fill_1       16122     29251.76 um2
   decap_check             0 markers
   decap_route             0 markers

   KLayout DRC run for tables 'metal1 activ gatpoly cont' completed in 664.59 seconds
   tables: metal1 activ gatpoly cont
   markers: 0

   KLayout DRC run for tables 'nwell nbulay psd pwellblock latchup contbar thickgateox' completed in 378.25 seconds
   tables: nwell nbulay psd pwellblock latchup contbar thickgateox
   markers: 0

The reason is that the router's ``filler_placement`` keeps a decap cell off
any site where its Metal1 would come too close to a routed wire. In ``placed``
no signal Metal1 lies within 0.18 um of a decap cell's Metal1 (counted with
KLayout on the GDS, the rails left out). With every
signal wire taken off first, the same call places 95,528 ``sg13g2_decap_8``
and 12,669 ``sg13g2_decap_4``. With the wires in place it places 12,762 and
2,002 fewer, and the sites that it holds back get ``sg13g2_fill_2`` and
``sg13g2_fill_1``.

A fill that does not look at the wires does break the rule. OpenROAD's own
``filler_placement``, given the same masters on the release DEF
(``make decap-blind``), placed the wire-free counts, and the deck reported the
following on that layout (Metal1 table only, 381 s). The run was repeated from
the committed scripts with the same counts:

.. code-block:: text

   tables: metal1
   markers: 15605
   M1.a             181  (1548.870, 1048.590)  (1422.150, 1063.709)  (1653.510, 1071.315)
   M1.b           15423  (1108.155, 644.793)  (161.445, 985.740)  (143.685, 985.320)
   M1.e               1  (1410.410, 614.683)

At (1108.155, 644.793) a 15.5 um Metal1 wire runs along the row through a
``sg13g2_decap_8``, 0.025 um below its left VDD finger and straight across its
middle one, which also makes a short to VDD. At (161.445, 985.740) a pin-access
stub from the neighbouring ``sg13g2_xor2_1`` reaches 0.08 um into the decap
cell, 0.105 um from its VDD finger. The two M1.a markers that were looked at
lie on such a wire through a decap cell as well.

So the comment in the ECO stage is right for a fill step that ignores the
routing, and wrong for the router that the flow uses now.

Results
-------

==================================  ==========  ==========  ==========  ==============
figure                              release     placed      rerouted    wire-blind fill
==================================  ==========  ==========  ==========  ==============
``sg13g2_decap_8``                  0           82,766      82,766      95,528
``sg13g2_decap_4``                  0           10,667      10,667      12,669
plain fill cells                    129,809     79,003      79,003      30,051
decap area (um2)                    0           1,128,611   1,128,611   1,305,229
router markers                      0           0           0           --
DRC markers, Metal1 to Cont tables  0           0           0           --
DRC markers, well and implant       --          0           --          --
DRC markers, Metal1 table           0           0           0           15,605
==================================  ==========  ==========  ==========  ==============

The release fill covers 1,386,045 um2 (82,008 ``sg13g2_fill_8``, 14,671
``sg13g2_fill_4``, 16,036 ``sg13g2_fill_2`` and 17,094 ``sg13g2_fill_1``), and
the decap cells of ``placed`` take 81% of it. The Liberty files give the decap
cells area and leakage only, with no capacitance. The kit's netlist gives each
``sg13g2_decap_8`` 2.84 um2 of gate (NMOS 0.84 by 1 um, PMOS 2 by 1 um) and each
``sg13g2_decap_4`` half of that, which makes 250,200 um2 of thin-oxide gate in
``placed``. Their leakage at the typical corner adds up to 69.7 uW.

Fill for ECO 1
--------------

The fill step can take decap cells after ``detailed_route`` and its marker
check, with no routing after it, and ECO 1 does so (``flow/eco1.tcl``):

.. code-block:: tcl

   filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
   global_connect
   check_placement

This holds only while the fill step keeps off the wires as shown above. A flow
that moves the fill to a tool that does not must place the decap cells before
detailed routing, or run this trial again.

The sign-off's routing and LVS checks were run on ``placed`` with a trial
configuration written by hand in the build folder (the release configuration
with its ``[files]`` on the trial DEF and GDS, ``signoff run ... --only
routing,lvs -j 4``, 1,050 s), which is not committed. The routing check counts
0 violations and 0 shorts with its own checker, and LVS passes with the decap
cells in the netlist. ECO 1's layout has the same fill (82,766 and 10,667
decap cells), and its whole sign-off covers these checks from committed files
(``runs/2026-12-25_release_1.1``):

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 610 s
   PASS  routing      6 of 6 items passed, 1048 s
   SIGNOFF PARTIAL ingoda_tae_decap (not signed off): 2 passed; not run: ...

Not checked
-----------

The deck's other tables were not run on the trial layouts. The decap cells
hold no shape above Metal1 and the routing above it is unchanged. The density
rules were not run either. Timing, static drop, the whole deck and the
frozen check of a decap fill come from ECO 1's sign-off, not from this trial.
