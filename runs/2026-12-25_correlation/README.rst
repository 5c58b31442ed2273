Flow against sign-off, by mode and corner
=========================================

The flow's own timing of the final layout was compared with the sign-off's
timing check (``signoff run ... --only timing``) on the same layout, each mode
at each corner in a session of its own (``make corner-timing``,
``scripts/correlation.py``).

Before. On the frozen layout (commit e156d27, run
``2026-12-25_signoff_final``) the flow read up to 0.08 ns more hold slack than
the sign-off in shift mode, and 0.04 ns at the fast corner, where hold binds
(flow +0.056 ns, sign-off +0.014 ns, the paths from ``scan_in`` to the first
flop of each chain). The clock arrived 0.025 ns later at sign-off and the data
0.025 ns earlier. The flow's extraction took the platform's via resistances,
2 ohm a cut, where the technology LEF and the sign-off take 20 (Via3 has none
in the LEF). With the LEF's values the fast-corner difference fell to
0.005 ns. What remained followed the sign-off's corner capacitance, which is
the nominal extraction times 1.12 at slow and 0.88 at fast:

::

  note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

After both changes, on the layout with the ECO stage (commit aadd7d3, sign-off
timing in ``build/signoff/corr2``):

::

  mode   corner check       flow  sign-off  difference
  func   slow   setup      0.093     0.101      -0.008
  func   slow   hold       0.333     0.323      +0.010
  func   typ    setup      1.610     1.603      +0.008
  func   typ    hold       0.208     0.202      +0.006
  func   fast   setup      2.428     2.432      -0.003
  func   fast   hold       0.126     0.123      +0.003
  shift  slow   setup     11.658    11.611      +0.047
  shift  slow   hold       0.350     0.344      +0.006
  shift  typ    setup     14.402    14.384      +0.018
  shift  typ    hold       0.175     0.174      +0.001
  shift  fast   setup     15.922    15.937      -0.016
  shift  fast   hold       0.083     0.083      +0.000

=============================  ============  ===========
figure                         before        after
=============================  ============  ===========
worst hold, flow minus         +0.079        +0.010
sign-off (any mode, corner)
worst hold at sign-off         +0.014        +0.083
worst setup at sign-off        +0.218        +0.101
=============================  ============  ===========

The correlation margins are set from the table: 0.01 ns for hold and 0.05 ns
for setup (the 0.047 ns of shift mode at the slow corner, where 11.6 ns are
left). The ECO stage aims at 0.06 ns of hold in the flow. The worst setup path at
sign-off is still a scan input in func mode (``scan_in[2]`` to its chain's
first flop, +0.101 ns). The same path must meet hold in shift mode, where
``scan_clk`` arrives about 1.3 ns late at the fast corner, so the hold cells
that the routed repair puts on it at the slow corner come out of its func-mode
setup. It stays above the 0.05 ns setup margin.
