Crosstalk bound on release 1.1
==============================

Release 1.1's timing reads every coupling capacitance as grounded at its full
value, so crosstalk was not bounded. At commit f77925f ``make crosstalk`` and
``make crosstalk-analysis`` ran on the final database of a clean rebuild of
release 1.1 (``make eco1`` from a clean clone, final DEF SHA-256
``21846ad8...``), with that folder read only and every output in a folder of
its own:

.. code-block:: text

   make crosstalk FLOW_STAGES=none FLOW_DIR=<release 1.1 build>/eco1 CROSSTALK_DIR=build/crosstalk/release11
   make crosstalk-analysis FLOW_STAGES=none FLOW_DIR=<release 1.1 build>/eco1 CROSSTALK_DIR=build/crosstalk/release11

The nine sessions (func, shift and capture at slow, typical and fast) ran side
by side at two threads each and took 17 s together, and the analysis 7 s.
Each session extracts the layout with the flow's rules, times it with the
coupling grounded at factor 1, and again with factor 2 on late and 0 on early
delays. The derivation is in the integration notes (Crosstalk bound).

Results
-------

Worst slack in ns, TNS under the bound and the count of endpoints that miss
under it, from ``crosstalk_summary.rpt``:

========  ========  ========  ========  ========  ======  =======  =======  =======  ======
mode      corner    setup     bound     TNS       misses  hold     bound    TNS      misses
========  ========  ========  ========  ========  ======  =======  =======  =======  ======
func      slow      +0.0917   -0.5889   -4.6475   20      +0.2590  -0.1457  -1.0007  13
          typical   +1.6097   +1.4382   0         0       +0.1617  -0.0428  -0.0428  1
          fast      +2.4283   +2.3327   0         0       +0.1005  -0.0252  -0.0274  2
shift     slow      +11.6485  +10.5693  0         0       +0.3489  +0.0135  0        0
          typical   +14.3974  +13.7909  0         0       +0.1742  +0.0340  0        0
          fast      +15.9194  +15.5589  0         0       +0.0824  -0.0001  -0.0001  1
capture   slow      +11.6485  +10.5693  0         0       +0.2590  -0.0580  -0.0580  1
          typical   +14.3974  +13.7909  0         0       +0.1617  -0.0428  -0.0428  1
          fast      +15.9194  +15.5589  0         0       +0.0824  -0.0252  -0.0275  3
========  ========  ========  ========  ========  ======  =======  =======  =======  ======

The factor-1 figures are the flow's own corner timing of the same layout
(``corner_*.rpt`` of the rebuild), to the last digit. At func slow the bound
takes 0.68 ns from the worst setup slack and 0.40 ns from the worst hold
slack. Single endpoints lose more, up to 3.08 ns of setup
(``return_data[19]``, below) and 0.91 ns of hold.

Each session's probe net shows that the late side took twice the coupling and
the early side none:

.. code-block:: text

   probe func_slow net8536: wire 0.09708 pF at factor 1, 0.06038 early, 0.13377 late
   probe shift_fast net8536: wire 0.07628 pF at factor 1, 0.04745 early, 0.10511 late

It is driven by the delay cell ``input8536`` on the worst setup path, which
``crosstalk_func_slow_probe.rpt`` gives under the bound and at factor 1:

.. code-block:: text

      Cap      Slew     Delay      Time   Description
   0.1446    0.7526    1.2214    5.8474 v input8536/X (sg13g2_dlygate4sd3_1)
   0.1400    0.3722    0.6274    6.4748 v rebuffer2580/X (sg13g2_buf_2)
                                -0.5889   slack (VIOLATED)

   0.1079    0.5688    1.0820    5.7058 v input8536/X (sg13g2_dlygate4sd3_1)
   0.1075    0.2902    0.5250    6.2308 v rebuffer2580/X (sg13g2_buf_2)
                                 0.2336   slack (MET)

Analysis
--------

``crosstalk_analysis.rpt`` lists, for the worst path to each missing endpoint,
the four victims with the most coupling and their four largest aggressors,
and judges whether each aggressor can switch in the victim's window. None of
the 35 endpoints is excluded. The report has 672 aggressor lines, 212
distinct pairs of victim and aggressor. Of these, 121 are aggressors of the
victim's clock whose window meets the victim's, 43 are of another clock and 2
are untimed, all of which can switch. The 46 quiet ones are 33 of the
victim's clock with a window apart from it, 7 held constant by the mode, 3 fed
only by static configuration registers of the ring and 3 only by constants and
a reset, but every endpoint has at least one aggressor that can switch. The largest single victim is the output of
``u_epoch_scheduler.return_data[18]``:

.. code-block:: text

   func_slow setup u_farrow_interpolator.g_channel[1].s3[18]$_DFF_P_/D slack -0.5123 ns under the bound, 1.1758 ns at factor 1: candidate, 95% of 0.3006 pF coupling can switch, 8 common clock nets left out
     victim _2760_ (data, late) coupling 0.1514 pF, clk_core window 0.71..4.45
       aggressor _2907_ 0.0220 pF: can switch, clk_core window 0.44..4.81 meets the victim's
       aggressor net2875 0.0138 pF: can switch, asynchronous to clk_core (clk_pkt)
       aggressor net2960 0.0132 pF: can switch, asynchronous to clk_core (clk_pkt)

The worst hold miss is ingress data whose own neighbours on the same bus
switch with it, while the capture clock's branches are slowed:

.. code-block:: text

   func_slow hold u_ingress_parser.stream_word[5]$_DFFE_PP0P_/D slack -0.1457 ns under the bound, 0.4839 ns at factor 1: candidate, 79% of 0.2843 pF coupling can switch, 0 common clock nets left out
     victim net8538 (data, early) coupling 0.0727 pF, clk_pkt window -0.51..6.30
       aggressor net8512 0.0227 pF: can switch, clk_pkt window 0.30..6.37 meets the victim's
     victim clknet_3_0_0__3810_ (capture clock, late) coupling 0.0518 pF, clk_pkt window 0.53..0.91, 5.55..5.92

Hold endpoints for ECO 2
~~~~~~~~~~~~~~~~~~~~~~~~

Every hold miss is a repair candidate. The margin is how far the endpoint
falls short under the bound at each corner, the worst over the modes, and a
dash means it meets there. Every one has setup room under the bound for the
delay.

===========================================================  ======  =======  ======  ===========
endpoint                                                     slow    typical  fast    setup slack
===========================================================  ======  =======  ======  ===========
``u_ingress_parser.stream_word[5]$_DFFE_PP0P_/D``            0.1457  --       --      3.2564
``u_ingress_parser.context_rate[37]$_DFFE_PP0P_/D``          0.1241  --       --      2.6100
``u_ingress_parser.line_data[5]$_DFF_P_/D``                  0.1054  --       --      4.7353
``u_ingress_parser.header_picoseconds[5]$_DFFE_PP0P_/D``     0.1035  --       --      3.3897
``u_ingress_parser.header_picoseconds[37]$_DFFE_PP0P_/D``    0.0998  --       --      2.8395
``u_ingress_parser.header_seconds[5]$_DFFE_PP0P_/D``         0.0903  --       --      3.2920
``u_ingress_parser.context_rate[47]$_DFFE_PP0P_/D``          0.0693  --       --      3.1972
``u_ingress_parser.stream_word[15]$_DFFE_PP0P_/D``           0.0595  --       --      3.4960
``g_buffer[4].u_sample_buffer.sram.macro/A_DIN[4]``          0.0580  0.0428   0.0252  8.5612
``u_ingress_parser.context_rate[15]$_DFFE_PP0P_/D``          0.0526  --       --      3.4685
``u_ingress_parser.header_length[7]$_DFFE_PP0P_/D``          0.0519  --       --      2.5122
``u_ingress_parser.header_picoseconds[15]$_DFFE_PP0P_/D``    0.0335  --       --      1.9972
``u_ingress_parser.header_seconds[15]$_DFFE_PP0P_/D``        0.0069  --       --      3.2263
``g_buffer[2].u_sample_buffer.sram.macro/A_DIN[31]``         --      --       0.0022  9.0614
``u_farrow_interpolator.g_history[4].taps[50]$_DFF_P_/SCD``  --      --       0.0001  28.2604
===========================================================  ======  =======  ======  ===========

The ingress registers miss in func, ``A_DIN[4]`` in func and capture,
``A_DIN[31]`` in func and capture, and the scan flop's ``SCD`` pin, fed from
``scan_in[2]``, in shift and capture.

Setup misses kept
~~~~~~~~~~~~~~~~~

All are in func at the slow corner. They cannot be repaired without moving or
resizing released cells, so they stay listed with their figures (ns).

======================================================================  =======  ========
endpoint                                                                bound    factor 1
======================================================================  =======  ========
``u_ingress_parser.last_index[15]$_DFFE_PP0P_/D``                       -0.5889  +0.2336
``u_farrow_interpolator.g_channel[1].s3[18]$_DFF_P_/D``                 -0.5123  +1.1758
``g_buffer[3].u_sample_buffer.port_a_data[28]$_DFFE_PP0P_/SCD``         -0.4403  +0.2093
``u_farrow_interpolator.g_channel[1].s1[18]$_DFF_P_/D``                 -0.4290  +1.0918
``u_farrow_interpolator.g_channel[1].s3[17]$_DFF_P_/D``                 -0.3859  +1.1833
``u_farrow_interpolator.g_channel[1].s1[17]$_DFF_P_/D``                 -0.3427  +1.2042
``u_farrow_interpolator.g_channel[1].s1[19]$_DFF_P_/D``                 -0.3393  +1.1909
``u_ingress_parser.header_length[15]$_DFFE_PP0P_/D``                    -0.3379  +0.3984
``u_ingress_parser.header_length[14]$_DFFE_PP0P_/D``                    -0.2457  +0.5107
``u_farrow_interpolator.g_history[4].taps[50]$_DFF_P_/SCD``             -0.2446  +0.0917
``u_farrow_interpolator.g_channel[1].s3[16]$_DFF_P_/D``                 -0.1756  +1.4555
``u_write_controller.read_index_full[151]$_DFF_PP0_/SCD``               -0.1352  +0.3404
``u_farrow_interpolator.g_channel[1].c2_eighth_delay[15]$_DFF_P_/SCD``  -0.1088  +0.1281
``u_output_stage.m_axis_tvalid$_DFF_PP0_/SCD``                          -0.0972  +0.1513
``u_ingress_parser.last_index[12]$_DFFE_PP0P_/D``                       -0.0733  +0.7355
``u_epoch_scheduler.return_data[19]$_DFF_PP0_/D``                       -0.0690  +3.0082
``u_rate_table.rate_k[187]$_DFFE_PP0P_/SCD``                            -0.0689  +0.1985
``u_farrow_interpolator.g_channel[0].s1[18]$_DFF_P_/D``                 -0.0224  +0.9748
``u_farrow_interpolator.g_channel[1].h2_low[20]$_DFF_P_/D``             -0.0217  +1.1323
``u_epoch_scheduler.stop_reasons[11]$_DFFE_PP0P_/D``                    -0.0087  +1.0558
======================================================================  =======  ========

The six ``SCD`` endpoints are fed from the ``scan_in`` ports, which func holds
out of use with ``scan_en`` low. ``return_data[19]`` loses 3.08 ns: its path
from stream 0's read-valid flop crosses the block on weak rebuffered wires
whose coupling is up to half their capacitance, and under the bound their
slews reach 1.8 ns and feed each other.

ECO 2's first layout
--------------------

ECO 2's stage then wrote its first final database, with 2,624 spare cells
and 328 tie nets but no crosstalk repair yet (final DEF SHA-256
``e57c5726...``). The same two targets ran on it, with ``FLOW_DIR`` at that
build's ``eco2`` folder and ``CROSSTALK_DIR=build/crosstalk/eco2``. The first
attempt stopped in every session, since the timer names the net of a spare
cell's open output ``NULL``, and the summary failed with a ``FAULT`` line for
each session (``lacks its factor 1, bound or probe line``). Commit d712f99
passes over such outputs, and the run at commit f77925f gave:

========  ========  ========  ========  ======  =======  =======  ======
mode      corner    setup     bound     misses  hold     bound    misses
========  ========  ========  ========  ======  =======  =======  ======
func      slow      +0.0915   -0.5973   21      +0.2595  -0.1457  13
          typical   +1.6100   +1.4380   0       +0.1619  -0.0436  1
          fast      +2.4284   +2.3326   0       +0.1022  -0.0256  2
shift     slow      +11.6413  +10.5532  0       +0.3487  +0.0134  0
          typical   +14.3935  +13.7817  0       +0.1741  +0.0339  0
          fast      +15.9172  +15.5538  0       +0.0823  -0.0001  1
capture   slow      +11.6413  +10.5532  0       +0.2595  -0.0597  1
          typical   +14.3935  +13.7817  0       +0.1619  -0.0436  1
          fast      +15.9172  +15.5538  0       +0.0823  -0.0256  3
========  ========  ========  ========  ======  =======  =======  ======

The hold misses are the same 15 endpoints, and the margins move by at most
1.7 ps (``A_DIN[4]`` at slow, 0.0597 ns). The worst margin is 0.1457 ns at
slow, 0.0436 ns at typical and 0.0256 ns at fast. One setup endpoint is new,
``u_epoch_scheduler.stop_reasons[10]`` at -0.0468 ns, and
``stop_reasons[11]`` drops from -0.0087 to -0.0576 ns. No endpoint is
excluded.

Checks seen to fail
-------------------

- ``scripts/crosstalk_summary.py`` on a reports folder with
  ``crosstalk_shift_typ.rpt`` deleted printed ``FAULT shift_typ: [Errno 2] No
  such file or directory`` and ``crosstalk: FAIL, a report is missing or does
  not parse``, exit 2. With ``hold_misses 0`` changed to ``hold_misses zero``
  it failed the same way.
- A copy of ``flow/crosstalk.tcl`` without the early-side read, run at func
  slow, left the early side at factor 1, and the summary failed on its probe:
  ``probe _2760_ is not grounded plus twice the coupling late and without it
  early (0.22468, 0.22468, 0.37606 pF)``, exit 2.
- ``CROSSTALK_STRICT=1`` (``--strict``) failed on the misses:
  ``crosstalk: FAIL, 20 setup and 14 hold misses under the bound``, exit 1
  (func slow and typical only).
- ``scripts/crosstalk_analysis.py`` with one session's windows file removed
  printed ``crosstalk analysis: cannot read the inputs`` with the file's name
  and ``crosstalk analysis: FAIL``, exit 2.

Not checked
-----------

The sessions run in the router, whose timer reads a few picoseconds from
OpenROAD's, and the factor-1 figures are the flow's, not the sign-off's.
Glitches, aggressor slews faster than the victim's, and slew and capacitance
limits under the bound are not analysed. The analysis judges the listed
aggressors only, and a window that meets the victim's anywhere counts, which
errs towards keeping a path. ECO 2's layout with its crosstalk repair was not
yet built, so the integration notes' ECO 2 table is still empty.
