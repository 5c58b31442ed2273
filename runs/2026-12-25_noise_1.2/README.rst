Noise bound on release 1.2
==========================

Release 1.2 was signed off without any look at glitches, although a pulse on a
clock, a clear, ``scan_en``, ``test_mode`` or a synchronizer's input changes
state at once. At commit 627e619 ``make noise`` ran on the released layout
(final DEF SHA-256 ``3487a6934b8dc077...``, as in the release records), with
that folder read only and every output in a folder of its own:

.. code-block:: text

   make noise FLOW_DIR=build/eco2 NOISE_DIR=build/noise_12 -o build/eco2/final/ingoda_tae.def

The parasitics were extracted from the DEF as for the hand-off, and the three
SPEF files match the hand-off's but for their date line. The nine sessions
(func, shift and capture at slow, typical and fast) took about 5 s each on one
thread, and the whole target 4 min 39 s, most of it in the DC sweeps of the
receiving pins (132 decks, four at a time). The derivation is in the integration
notes (Noise bound).

Results
-------

The list has 5,590 nets, and its counts match the netlist:

.. code-block:: text

   COUNT register and SRAM clock pins: 10429 of 10429
   COUNT spare register clock pins on tie nets (not listed): 330 of 330
   COUNT clock pins on tie cells (not listed): RM_IHPSG13_2P_512x32_c2_bm_bist/A_BIST_CLK RM_IHPSG13_2P_512x32_c2_bm_bist/B_BIST_CLK: 12 of 12
   COUNT clock gate clock pins: 48 of 48
   COUNT register clears: 10417 of 10417
   COUNT clears from rst_core_n: 2 of 2
   COUNT synchronizer first stages: 108 of 108
   COUNT scan enable pins: 10465 of 10465

No net is over its threshold. Worst ratio of peak to threshold over the three
modes:

======================  ======  ======  ======  ======  ================================
class                   nets    slow    typ.    fast    nearest net, mode, corner
======================  ======  ======  ======  ======  ================================
clock                   1,912   0.333   0.306   0.381   ``clknet_6_18__f__3810_``, func, fast
reset pin               9       0.189   0.187   0.183   ``rst_core_n``, shift, slow
synchronized reset      1,308   0.663   0.614   0.574   ``net6263``, func, slow
tied clear              540     0.795   0.797   0.789   ``net677``, func, typical
scan enable, test mode  1,722   0.959   0.945   0.941   ``net2507``, func, slow
synchronizer input      99      0.799   0.824   0.786   ``_3205_``, func, typical
======================  ======  ======  ======  ======  ================================

Three nets fall in two classes and are reported under the first: a buffered
net of ``clk_pkt``'s synchronized reset, which ``u_core_pkt_alive_sync`` also
samples, and two tied nets that hold both clears and the ``D`` of reset
synchronizers' first stages. Most nets are worst in func, where the fewest aggressors are held
constant.

Lines of ``noise_bound.rpt`` for three of the nearest nets, without the
receivers' column (coupling, its switching part and total capacitance in pF,
fastest aggressor slew in ns, then the charge-sharing, rate and combined peaks
and the threshold in V, and the ratio):

.. code-block:: text

   clock  clknet_6_18__f__3810_  slow  func  sg13g2_buf_16  0.05062 0.05062 0.23586 0.0649 0.2318 0.1114 0.1093 0.452 0.242 ok
   clock  clknet_6_18__f__3810_  fast  func  sg13g2_buf_16  0.03978 0.03978 0.19294 0.0258 0.2721 0.2290 0.2059 0.540 0.381 ok
   test   net2507                slow  func  sg13g2_inv_1   0.05303 0.05278 0.12698 0.0785 0.4489 1.5389 0.4489 0.468 0.959 ok
   synchronizer_input  _3205_    fast  func  sg13g2_sdfrbpq_1  0.01945 0.01945 0.04370 0.0205 0.5876 0.5292 0.4434 0.564 0.786 ok

The clock trees are worst at the fast corner. Their strong drivers make the
rate term the smaller one, and the aggressors switch fastest there. The weakly
held nets (``scan_en`` and the tied clears, held by ``sg13g2_inv_1`` cells of
about 6.5 kohm at slow) see close to the whole charge-sharing peak, since
their time constant (0.8 ns for ``net2507`` at slow) is several times the
aggressors' edges. ``net2507``, a
``scan_en`` net with 0.053 pF of coupling in 0.127 pF, comes within 4% of its
threshold and is the first candidate for wider spacing or a shield.

The two nets of each class nearest their threshold were simulated from the
SPEF with the kit's cells, holding low and high:

.. code-block:: text

   SIMULATED clock clknet_6_18__f__3810_ func fast held 1: 0.0947 V, bound 0.2059 V below, threshold 0.540 V
   SIMULATED reset_synchronized net6263 func slow held 1: 0.1478 V, bound 0.3022 V below, threshold 0.456 V
   SIMULATED test net2507 func slow held 1: 0.2429 V, bound 0.4489 V below, threshold 0.468 V
   SIMULATED synchronizer_input _3205_ func typ held 0: 0.2090 V, bound 0.4249 V below, threshold 0.516 V

Every simulated pulse is between 20% and 54% of its bound.

The check seen to fail
----------------------

The bound was run once on bad parasitics: the three SPEF files with the
``rst_core_n`` buffer's output net (``net7735``) left out and the coupling of
``net2507`` tripled, given as ``NOISE_SPEF=build/noise_fail/bad_{corner}.spef``
at commit 627e619. The target failed with:

.. code-block:: text

   SIMULATED test net2507 func slow held 1: 0.5229 V, bound 0.7338 V below, threshold 0.468 V
   SUMMARY test nets 1722 worst ratio slow 1.568 typ 1.556 fast 1.561 (worst net2507 func slow) over 1
   FAIL listed net net7735 has no parasitics in build/noise_fail/bad_slow.spef
   FAIL listed net net7735 is missing from the report at slow
   FAIL net2507 (test) peak over threshold: func slow 1.568, func typ 1.556, func fast 1.561
   noise bound: FAIL

The simulated pulse on the tripled net is itself over the threshold, so the
bound caught a real failure there.

During development a quoting slip put ``{corner.spef}`` into the parasitics'
name, and the script stopped with a traceback, no summary and exit status 1.
The script now turns any such error into a ``FAIL`` line as well.

Not checked
-----------

- The SRAM clock pins take the lowest threshold of the cells' clock pins,
  since the kit's SRAM netlist has no clock input that the simulator can use.
- The chip's wires over the block, and the wires outside it on the clock and
  reset pins, are in no view.
- The threshold is the DC unity-gain point, so no credit is taken for a
  narrow pulse, and no aggressor is excused by its timing window.
- Drivers other than buffers, inverters and tie cells are simulated as their
  Liberty resistance, not as the kit's cell.
