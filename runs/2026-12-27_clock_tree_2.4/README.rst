Release 2.4: clk_core's clock tree built again
==============================================

Release 2.3's layout put ``clk_core``'s last sink 2.760 ns after its pin in
func at the slow corner (2.777 ns in the clock report), over the 2.7 ns
insertion budget that release 2.2 met (2.161 ns). These runs found the
cause at the clock tree stage, judged the remedies there and at global
route, and laid the result out through the ECO stage. Figures are the
flow's own at the slow corner unless a line names the sign-off. Every trial
started from the placed database of release 2.3's build, which the
settings of 2.4 leave as it was: placement is unchanged, and the clock
tree stage of commit ad1ceb6 writes the same DEF as the trial with
``-max_skew 0.3`` and a lead of 0.2 ns below (SHA-256 552ccdd9...).

Cause
-----

The path to the last ``clk_core`` sink of 2.3's tree, from the clock tree
stage's database (arrival at each cell's output, ns):

=====================================  ==========  ======  =======
cell                                   size        fanout  arrival
=====================================  ==========  ======  =======
``u_clk_core_mux.mux_cell``            mux2_2      1       0.237
``clkbuf_0__4779_``                    buf_8       1       0.423
``clkbuf_2_0_0__4779_``                buf_4       1       0.704
``clkbuf_3_0_0__4779_``                buf_8       2       0.991
``clkbuf_4_1_0__4779_``                buf_16      4       1.235
``clkbuf_5_4_0__4779_``                buf_4       1       1.476
``clkbuf_6_4_0__4779_``                buf_8       1       1.583
``clkbuf_7_7_0__4779_``                buf_4       1       1.716
``clkbuf_8_9_0__4779_``                buf_2       1       1.885
``clkbuf_9_13_0__4779_``               buf_8       2       2.049
``clkbuf_10_15__f__4779_``             buf_16      2       2.192
``clkbuf_leaf_44__4779_``              buf_16      3       2.417
``g_buffer[5]...clockgate$_3``         slgcp_1     1       2.581
``clkbuf_0_g_buffer_5__...``           buf_4       8       2.767
=====================================  ==========  ======  =======

Four single-fanout buffers stand one after another half way down, within
about 10 um of each other, and the path to the earliest gates (the
interpolator's history gates, whose trees are the deepest below a gate)
has the same kind of chain. Every branch of the domain was delayed to the
depth of those gates' trees. On 2.2's tree the same gates' clock pins
arrived at 1.31 ns, against 2.02 ns here. The tree builder met its
``-max_skew`` of 0.2 ns on this placement by delaying whole branches
(spread 0.209 ns), where on 2.2's placement it could not and built the
plain balanced tree (spread 0.305 ns).

Clock tree trials
-----------------

``flow/cts.tcl`` with one option added to its tree command, on the same
placed database, each run in about 10 s. The shift column is the spread
over all domains after the scan branches, with the lead of 0.6 ns that 2.3
gave ``clk_core`` unless the row says otherwise.

================================  ========================  ===========  ========  ===========
option                            clk_core first / mean /   clk_pkt      clk_core  shift
                                  last (ns)                 last (ns)    depth     spread (ns)
================================  ========================  ===========  ========  ===========
none (2.3: ``-max_skew 0.2``)     2.560 / 2.728 / 2.768     1.760        12-16     0.362
``-max_skew 0.25``                2.226 / 2.437 / 2.485     1.913        11-14     0.867
``-max_skew 0.3``, lead 0.6       1.917 / 2.119 / 2.150     1.810        12-15     0.950
``-max_skew 0.3``, lead 0.2       the same                  1.810        12-15     0.434
``-max_skew 0.3``, lead 0         the same                  1.810        12-15     0.331
``-max_skew 0.35``                2.253 / 2.453 / 2.500     2.188        11-14     0.898
``-max_skew 0.4``                 2.048 / 2.260 / 2.308     2.212        11-15     0.914
a buf_16 root                     2.275 / 2.489 / 2.531     2.110        12-14     0.895
clusters of 60 um at most         1.953 / 2.128 / 2.203     2.019        10-12     0.906
no timing in the builder          2.406 / 2.445 / 2.491     1.944        13-15     0.736
sinks' insertion delays ignored   1.642 / 1.933 / 2.468     2.358        9-14      1.258
buffers 150 um apart at most      4.375 / 4.546 / 4.590     4.639        34-36     0.806
================================  ========================  ===========  ========  ===========

With any ``-max_skew`` above 0.2 ns the builder no longer holds the limit
by delaying branches and builds the plain balanced tree; its insertion
then varies between 2.15 and 2.50 ns with the limit, all within the budget.
``-may_skew 0``, ``-useful_skew 0`` and ``-no_tree_balance`` left the tree
as it was. The gated build takes 0.3 ns, half the 0.6 ns that a domain may
spread, which gave the shortest of these trees. Clusters of 60 um doubled
the tree's buffers, and ignoring the sinks' insertion delays broke the
spread per domain.

Scan branch lead
----------------

With ``clk_core``'s tree 0.6 ns shorter, 2.3's lead of 0.6 ns left the
spread over all domains in shift at 0.95 ns. A ``clk_core`` chain's scan
input needs about its first register's shift arrival in delay for hold in
shift, and its func setup, counted half a period from the mean func
arrival, allows about 3.5 ns at the slow corner, so the lead sets the
window. Both trials ran from synthesis to the ECO stage:

=========  ===================  ============  ========================  ====================
lead (ns)  clk_core shift mean  shift spread  scan input func setup     global route, second
           at the tree (ns)     at the tree   after the ECO (ns)        pass (edges over)
=========  ===================  ============  ========================  ====================
0          3.194                0.331         -0.032 (``scan_in[1]``)   1
0.2        3.090                0.434         +0.031 (``scan_in[1]``)   4
=========  ===================  ============  ========================  ====================

The gated build takes 0.2 ns. Its second global route (after the hold
repair on global routes) ended four Metal2 edges a track over the adjusted
capacity, at x = 484.6 um (two), 534.6 um and 1,384.6 um, the TopMetal1
straps' via columns, each with free tracks by the router's report. The
route stage allowed two, so the build stopped there. Run on with four
allowed, detailed routing ended with no violation, and the build now
allows four.

Crosstalk hold list
-------------------

2.3's ECO stage put a delay cell in front of seven parser registers listed
from 2.3's first layout. With the ECO stage run without a list on this
layout, the crosstalk bound (``make crosstalk crosstalk-analysis
VARIANT=s8_gated``, OpenSTA on the layout's own hand-off extraction and
SDCs) missed hold at two other registers, in func at the slow corner, none
of the seven:

.. code-block:: text

   func     slow      0.0362    0.0122    0.0122    0.0000      0     0.0633   -0.0602   -0.0977      2
   REPAIR hold u_ingress_parser.header_seconds[17]$_DFFE_PP0P_/D margin ns: slow 0.0602, ...
   REPAIR hold u_ingress_parser.line_data[17]$_DFF_P_/D margin ns: slow 0.0375, ...

Both REPAIR lines are ``flow/crosstalk_hold_repairs_2.4.txt``, which the
ECO stage of commit ad1ceb6 reads. 2.3's list stays in the tree, unread,
and builds 2.3 at commit 4b5be3e. With the router's own timer the bound
named the same two registers (0.065 and 0.036 ns).

The layout
----------

The development build of commit ad1ceb6 (8 threads) reached the same clock
tree, repaired and routed databases as the 0.2 ns trial (7 threads). Its
clock report (``flow/clock_report.tcl``, the flow's own extraction):

.. code-block:: text

   func mode, slow corner, late arrivals in ns
   domain       sinks     first      mean      last    spread
   clk_core      4659     1.905     2.130     2.189     0.284
   clk_pkt       6307     1.460     1.729     1.844     0.384
   clk_ref        143     1.077     1.098     1.119     0.042
   clk_ring      1425     1.340     1.378     1.425     0.085
   shift mode, slow corner, late arrivals in ns
   all          12534     2.715     3.002     3.099     0.384

``signoff run --only slack,electrical`` on it passed 57 and 28 items, with
setup +0.036 ns (func, slow, ``scan_in[1]`` to
``u_farrow_interpolator.g_channel[0].s3[5]``) and hold +0.026 ns (shift and
capture, fast, ``scan_in[2]`` to ``u_epoch_scheduler.pending_mu[103]``,
whose func setup is +0.074 ns). The scan inputs of the ``clk_core`` chains
hold the thinnest figures of the layout at both ends of their window.

Pending rows
------------

Without 2.3's two insertion rows, the own-check summary of release 2.3's
whole run (``scripts/own_check_summary.py`` on its log) ends:

.. code-block:: text

   MISS clock-tree failed (check-clock-tree Error 1) and is not listed
   MISS clock-report failed (clock-report Error 1) and is not listed
   OWN CHECKS FAIL: clock-tree, clock-report (see MISS above)

Release 2.4's whole run is ``2026-12-27_release_2.4``.
