Eight-stream derivative: calibrating the flow's extraction
==========================================================

On release 2.0's final layout (DEF SHA-256 e09ef842..., the release record)
``make correlation`` read 0.013 ns more hold slack than the sign-off in func
and capture at the slow corner, over the 0.010 ns margin. The worst path ends
at an SRAM data input. All figures below are on that layout against the
release run's sign-off report, unless a table says otherwise.

::

  func   slow   hold       0.253     0.240      +0.013
  capture slow   hold       0.253     0.240      +0.013
  MISS the flow reads 0.013 ns more hold slack than the sign-off, over the margin of 0.010 ns

Cause
-----

We first split timer from parasitics on the worst path
(``g_buffer[4]``'s ``A_DIN[9]``). The router's timer on the sign-off's SPEF
gives 0.2401 ns and OpenSTA on it 0.2397 ns, the sign-off's own figure. OpenSTA
on the flow's SPEF gives 0.2526 ns. The difference is therefore in the
extraction. Over all 256 SRAM data inputs the flow's SPEF adds 0.0129 ns of
hold slack on average (0.0014 to 0.0260 ns). On the worst path the launch
clock arrives 0.006 ns later and the data takes 0.009 ns longer, while the
SRAM clock arrives only 0.003 ns later (its own leaf is 0.001 ns faster) and
the SRAM's hold time falls by 0.001 ns with the slews.

Both extractions read the same rules with the same via resistances, but the
router's extractor is its own and spends capacitance differently. These are
the nets of the worst path at nominal capacitance. The flow's resistance is
within 1.5% of the sign-off's on each.

=====================================  =============  ========  =====  ========  ========  =====  =====================
net                                    driver         sign-off  flow   coupling  coupling  R      wire (um), vias
                                                      C (fF)    C      sign-off  flow      (ohm)
=====================================  =============  ========  =====  ========  ========  =====  =====================
``port_a_data[9]``                     sdfrbpq_1      3.40      3.81   31%       32%       150    M1 0.3, M2 15.8, M3 6.1, 7
``..._A_DIN_9__delayed16281``          dlygate4sd3_1  0.84      1.04   25%       36%       83     M2 2.5, M3 3.4, 4
``net16718``                           buf_1          1.43      1.72   8%        33%       85     M1 0.5, M2 2.5, M3 8.1, 4
``net16927``                           buf_1          2.02      2.07   3%        31%       68     M1 0.4, M2 11.9, M3 4.3, 3
``clknet_leaf_689__4780_`` (launch)    buf_4          11.16     12.07  0%        23%       565    M2 24.4, M3 52.8, 26
``clknet_leaf_3__4780_`` (SRAM clock)  buf_2          8.32      7.89   2%        6%        173    M2 2.3, M3 2.5, M4 68.0, 7
=====================================  =============  ========  =====  ========  ========  =====  =====================

The data nets have 3 to 24% more capacitance in the flow, the most on the
shortest (the delay cell's and the first buffer's, 6 to 11 um with four
vias), and the launch clock leaf, mostly Metal2 and Metal3, 8% more. The SRAM
clock leaf runs on Metal4 and has 5% less. Over the hold chains of the 20
worst paths the data nets have 7% more and the SRAM clock leaves 5% less.
Both add hold slack. Over the whole layout a fit of each net's capacitance to
its wire length per layer and its via count gives:

==========  ===================  ===================
term        sign-off (fF)        flow (fF)
==========  ===================  ===================
Metal2      0.1378 a micron      0.1462 a micron
Metal3      0.1601 a micron      0.1598 a micron
Metal4      0.1391 a micron      0.1337 a micron
Metal5      0.1254 a micron      0.1267 a micron
a via       0.015                0.037
a net       0.146                0.184
==========  ===================  ===================

The flow's total is 1.030 times the sign-off's. Its coupling share is 48%
against the sign-off's 28% (42% with the couplings below 0.1 fF grounded, as
the sign-off grounds them), but only the total matters at factor 1. The via
and net terms are metal too. With every capacitance of the rules at 0.9
times, the flow's extraction scaled all six terms by 0.9, so a factor on a
metal also scales its pads and pin access. The extractor's own options did not help:
``-cc_model 10 -context_depth 5`` is its default, and ``-context_depth 1``
lowered every layer by about 2% and left the via and net terms.

Fix
---

The flow now scales each metal's capacitance and resistance in the kit's rules
by a factor (``extraction_capacitance`` and ``extraction_resistance`` in the
settings, empty by default). ``make extraction-calibration`` fits them: it
extracts the layout with the kit's rules and then with each metal's
capacitance or resistance at 1.5 times, reads each metal's share of every
net from the differences, and solves for the factors by least squares over
all 79,088 nets against the sign-off's nominal SPEF.

::

  capacitance: flow over sign-off before 1.0298 (nets 0.955 / 1.066 / 1.535 at 1st / 50th / 99th percentile)
  capacitance: flow over sign-off after  1.0083 (nets 0.893 / 1.020 / 1.477)
  set extraction_capacitance {Metal1 1.000 Metal2 0.916 Metal3 0.989 Metal4 1.039 Metal5 0.990}
  set extraction_resistance {Metal1 1.003 Metal2 1.040 Metal3 1.030 Metal4 0.994 Metal5 1.003}

Attempts
--------

Attempt 1 takes these factors. It first ran with resistance factors from a fit
of resistance to wire length (Metal2 1.025, Metal3 1.026), which gave the same
nine figures to the last digit. Attempt 2 fitted the capacitance to each net's
relative error instead (Metal1 0.953, Metal2 0.894, Metal3 0.897, Metal4 1.062,
Metal5 0.987), which gives short nets, where hold binds, as much weight as long
ones. Both meet the margins on 2.0's layout. We then ran both on three layouts
that the sign-off had extracted and that the fit had not seen, each read from
the DEF that the sign-off exported (on 2.0's layout that route gives the flow's
figures to the last digit). The figures are the worst flow-minus-sign-off
difference over the nine modes and corners, setup / hold, in ns:

=========================================  ===============  ===============  ===============
layout                                     kit's rules      attempt 1        attempt 2
=========================================  ===============  ===============  ===============
2.0 release (the fit's own)                +0.014 / +0.013  +0.009 / +0.007  +0.009 / +0.001
2.0 second pass (``2026-12-26_s8_pass2``)  +0.007 / +0.008  +0.011 / +0.005  +0.060 / +0.007
2.0 development layout, 1,488,338 um2      +0.011 / +0.013  +0.006 / +0.006  +0.015 / -0.001
1.3 release (six streams)                  +0.009 / +0.011  +0.023 / +0.005  +0.101 / -0.002
=========================================  ===============  ===============  ===============

Attempt 2 lowers Metal2 and Metal3 by about 10%, which suits the short nets
but not the long wires. On the second pass and on 1.3 the worst shift and
capture paths at the slow corner then read 0.060 and 0.101 ns more setup slack
in the flow than at sign-off, over the 0.05 ns margin, and on the second pass
0.048 ns less hold slack. We keep attempt 1, which holds both margins on all
four layouts. It still reads 0.016 ns less hold slack than the sign-off in
shift and capture at the slow corner of the second pass, which errs on the
safe side. The development layout's sign-off failed only its record check.

Result
------

The nine differences on 2.0's layout, flow minus sign-off in ns, with the kit's
rules and with attempt 1's factors:

=======  ======  ============  ============  ============  ============
mode     corner  setup before  setup after   hold before   hold after
=======  ======  ============  ============  ============  ============
func     slow    -0.027        -0.020        +0.013        +0.007
func     typ     +0.014        +0.009        +0.007        +0.003
func     fast    -0.009        -0.009        +0.004        +0.002
shift    slow    -0.128        -0.096        -0.001        -0.004
shift    typ     -0.044        -0.026        -0.002        +0.001
shift    fast    -0.028        -0.017        -0.001        +0.001
capture  slow    -0.128        -0.096        +0.013        +0.007
capture  typ     -0.044        -0.026        -0.002        +0.001
capture  fast    -0.028        -0.017        -0.001        +0.001
=======  ======  ============  ============  ============  ============

::

  FIGURE correlation_setup_ns 0.009
  FIGURE correlation_hold_ns 0.007
  correlation: PASS

At the SRAM data inputs the calibrated SPEF now adds 0.0054 ns of hold slack
on average in OpenSTA (at most 0.0158 ns, 0.0064 ns on the worst endpoint).
Over the hold chains of the 20 worst of those paths, the data nets carry 1.027
times the sign-off's capacitance (1.070 before), the launch clock leaves 1.042
(1.066) and the SRAM clock leaves 0.979 (0.954). The correlation check itself
is unchanged, and its run with the kit's rules above is its failing case.

Open
----

The factors are empty for 1.0 to 1.3 and 2.0, and with them empty
``make release-compare`` rebuilt all five releases from synthesis at commit
6c11cbc with all ten views equal to their records. The pending rows of ECO 3
and 2.0 therefore stay. Release 2.1 sets the factors, and its own correlation
run on its own layout is what closes the miss there.

The per-net spread stays wide (the 99th percentile net still has 1.48 times
the sign-off's capacitance), and the coupling share stays the flow's 48%,
since both columns of the rules scale together. The crosstalk and noise
bounds read the hand-off extraction and are not affected. The route stage's
own repair extracts with the kit's rules and is not calibrated. We did not
run a whole sign-off, since the sign-off's parasitics do not change.
