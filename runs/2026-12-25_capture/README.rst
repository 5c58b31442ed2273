Scan capture on the released layout
===================================

Capture had no constraints in release 1.0. ``constraints/ingoda_tae_capture.sdc``
now times it: ``test_mode`` high, ``scan_en`` low, all four domains on
``scan_clk`` (40 ns) through their clock muxes, the specification's
uncertainty and 5% derate, and every crossing between domains timed as an
ordinary ``scan_clk`` path, setup and hold. Nothing inside the clock is cut.
The released layout (release run of commit 1dfa190, rebuilt by the flow with
the same final DEF, SHA-256 ``e0a199d7...``) was timed in capture at the three corners
with ``make capture-classes``, which classes the worst hold path of every
endpoint below 0.5 ns by the clock mux that feeds its launch and its capture
register (``flow/capture_classes.tcl`` at commit 1a811b7, on the flow's
extraction).

No endpoint misses hold in capture at any corner. Each class with its count
of endpoints below 0.5 ns, misses and worst slack (ns):

=====================  =================  =================  =================
launch -> capture      slow               typical            fast
=====================  =================  =================  =================
clk_core -> clk_core   603, 0, +0.306     5810, 0, +0.178    6997, 0, +0.100
clk_core -> clk_pkt    59, 0, +0.378      79, 0, +0.260      79, 0, +0.181
clk_core -> clk_ring   1, 0, +0.478       1, 0, +0.297       1, 0, +0.184
clk_pkt -> clk_core    --                 53, 0, +0.383      53, 0, +0.195
clk_pkt -> clk_pkt     518, 0, +0.258     9352, 0, +0.161    10572, 0, +0.104
clk_pkt -> clk_ring    --                 4, 0, +0.367       8, 0, +0.198
clk_ref -> clk_core    --                 61, 0, +0.325      61, 0, +0.191
clk_ref -> clk_ref     6, 0, +0.476       228, 0, +0.278     251, 0, +0.166
clk_ref -> clk_ring    --                 2, 0, +0.321       2, 0, +0.201
clk_ring -> clk_core   --                 39, 0, +0.362      39, 0, +0.204
clk_ring -> clk_pkt    --                 4, 0, +0.369       13, 0, +0.244
clk_ring -> clk_ref    --                 34, 0, +0.327      34, 0, +0.189
clk_ring -> clk_ring   173, 0, +0.412     1226, 0, +0.235    1683, 0, +0.134
port -> clk_core       3, 0, +0.350       3, 0, +0.175       3, 0, +0.083
port -> clk_pkt        --                 1, 0, +0.476       4, 0, +0.313
=====================  =================  =================  =================

Outputs (launch to a port) are left out of the table; their worst is +0.204 ns
at fast (``m_axis_tdata[15]``). A dash means no endpoint of that class below
0.5 ns. The worst capture path overall is a scan input into a scan flop's
``SCD`` pin (+0.083 ns at fast), which the Liberty model times whatever
``scan_en`` is.

The crossings meet hold because the ``scan_clk`` branches were delay-matched
for shift (design review DR-8), so the shallow and deep trees differ by tens of
picoseconds rather than the functional trees' 0.4 ns, and the flops' hold time
is negative. The worst crossing at the fast corner, the Gray read index into
its synchronizer, is a flop feeding a flop with no gate between:

.. code-block:: text

   Startpoint: u_epoch_scheduler.read_index_gray[57]$_DFFE_PP0P_
   Endpoint: u_pkt_read_index_sync.first_stage[57]$_DFF_PP0_
      1.105    1.105   clock network delay (propagated)
      0.146    1.251 v u_epoch_scheduler.read_index_gray[57]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
      0.000    1.252 v u_pkt_read_index_sync.first_stage[57]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
      1.128    1.128   clock network delay (propagated)
      0.050    1.178   clock uncertainty
     -0.009    1.169   clock reconvergence pessimism
     -0.099    1.071   library hold time
               0.181   slack (MET)

The ``clk_ref`` local time into the ``clk_core`` time crossing is the deepest
launch into the deepest capture branch, and passes with two gates:

.. code-block:: text

   Startpoint: u_local_time.seconds[2]$_DFF_PP0_
   Endpoint: u_time_crossing.now_seconds[2]$_DFFE_PP0P_
      1.108    1.108   clock network delay (propagated)
      0.157    1.265 v u_local_time.seconds[2]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
      0.056    1.321 ^ u_time_crossing._238_/Y (sg13g2_a22oi_1)
      0.024    1.345 v u_time_crossing._239_/Y (sg13g2_inv_1)
      1.207    1.207   clock network delay (propagated)
      0.050    1.257   clock uncertainty
     -0.093    1.155   library hold time
               0.191   slack (MET)

The sign-off's timing of capture on the same layout, with the ECO 1
configuration (``signoff run signoff/ingoda_tae_eco1.toml --only
lock,design,frozen,crossings,timing``, commit 7992d38), passed every timing
check: 57 of 57 slack items, and capture setup +11.609 / +14.384 / +15.938 ns
and hold +0.249 / +0.156 / +0.083 ns at slow, typical and fast. The SRAM pins
are timed in capture, and their worst hold is the functional mode's (port A
data at slow, +0.249 ns), since within one domain the capture clock takes the
functional tree below the mux.

So ECO 1 needs no hold cell, and its stage adds none (``eco1: 0 hold cells``,
worst capture hold 0.258 and 0.083 ns at slow and fast in the flow against
the ECO margin of 0.06 ns). Its frozen check on this layout could not run: the
first configuration named the released database, which the sign-off cannot
read (schema 0.139 against its 0.129), and the start is now the released DEF.
