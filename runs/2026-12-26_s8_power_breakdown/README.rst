Release 2.0: where the 77.93 mW go
==================================

We split the sign-off's workload power of the eight-stream block by kind of
cell and by unit, and counted the flops that hold their value through a
feedback select, which are what release 2.1 is to put behind clock gates. The
inputs are those of the release run ``2026-12-26_release_2.0``, commit
1a57a35: the sign-off's per-instance power (``power/instances.tsv`` of
``ingoda_tae_s8``, func mode, typical corner, the activity of the bench's
workload run, 302,339 instances), its ``report.json`` and the netlist of the
final layout (``build/s8/final/ingoda_tae.v``). Every figure below comes from

.. code-block:: text

   make power-breakdown VARIANT=s8 POWER_TABLE=<run>/signoff/ingoda_tae_s8/power/instances.tsv \
     POWER_NETLIST=<run>/s8/final/ingoda_tae.v POWER_REPORT=<run>/signoff/ingoda_tae_s8/report.json

where ``<run>`` is the release run's ``build`` folder. It runs in about 8 s.
The table's total equals the sign-off's ``power_mw`` (77.928 mW, difference
0.0000 mW), every instance of the table is in the netlist with the same cell,
and the other way round.

How cells are sorted
--------------------

The clock nets are traced from ``clk_core``, ``clk_pkt``, ``clk_ref``,
``clk_ring`` and ``scan_clk`` through buffers, inverters and delay cells, the
four ``clock_mux`` cells and the clock gates, up to the clock pins of the
flops, SRAMs and gates. The trace reached 2,249 clock nets and 12,503 clock
pins (12,487 flops and the A and B clocks of eight SRAMs), and no clock net
drives anything else. A buffer, inverter or delay cell whose input is a clock
net is a clock tree cell, and every other one is a data buffer (repair, hold,
port and synchronizer drivers). A flop whose clock passes a gate is a gated
flop, and its domain is the functional clock that reaches it (``scan_clk``
reaches all of them through the muxes). The roles come from the typical
Liberty, so a cell missing there stops the script. The spare cells
(``spare_*``) are a kind of their own. A unit is the first part of the
instance name, with the generate index dropped (``g_buffer[*]``). Clock tree,
repair and top-level cells carry no unit and share one row.

By kind
-------

==================================  =======  ========  =========  =======  ======  =====
kind                                cells    internal  switching  leakage  total   share
                                             (mW)      (mW)       (mW)     (mW)    (%)
==================================  =======  ========  =========  =======  ======  =====
flip-flops                          10,407   46.048    1.082      0.0071   47.137  60.49
flip-flops behind a clock gate      2,080    0.714     0.036      0.0014   0.751   0.96
clock tree (buffers, inverters,     2,180    11.789    10.602     0.0015   22.393  28.74
muxes)
clock gates                         64       0.040     0.001      0.0000   0.041   0.05
data buffers and delay cells        21,271   0.345     2.354      0.0033   2.702   3.47
other logic                         40,251   1.565     2.275      0.0051   3.845   4.93
SRAMs                               8        0.965     0.003      0.0026   0.971   1.25
spare cells                         3,792    0.000     0.000      0.0008   0.001   0.00
tie cells                           2,042    0.000     0.000      0.0001   0.000   0.00
antenna diodes                      3        0.000     0.000      0.0000   0.000   0.00
decap                               117,159  0.000     0.000      0.0876   0.088   0.11
fill                                103,082  0.000     0.000      0.0000   0.000   0.00
total                               302,339  61.466    16.353     0.1096   77.928  100
==================================  =======  ========  =========  =======  ======  =====

The flops draw 61.4% of the block, and 46.76 of their 47.89 mW is internal
power, nearly all of it at the clock pin. The clock tree adds 28.7%, about half
of it in switching the wires and clock pins that it drives. Everything that
computes (data buffers, logic and SRAMs) is under 10%.

The architecture plan (section "After release 2.0: clock gating for power
(release 2.1)") splits the same 77.93 mW differently only in where a few cells
are counted:

===============  ======  ======  ==================================================
plan's figure    plan    here    difference
                 (mW)    (mW)
===============  ======  ======  ==================================================
flip-flops       47.89   47.888  none (both flop rows)
clock buffers    22.38   22.393  the four clock muxes (0.011 mW) are counted here
                                 too; the 64 gates (0.041 mW) are a kind of their own
data buffers     2.64    2.702   the 783 delay cells off the clock (0.065 mW) are
                                 counted here, in other logic there
other logic      4.0     3.845   there also the delay cells, decap (0.088 mW), spare
                                 and tie cells (0.001 mW)
SRAMs            0.97    0.971   none
===============  ======  ======  ==================================================

The delay cell figure is the table's sum over the 787 ``sg13g2_dlygate*``
cells less the four on the scan clock trunk. With these moves the two splits
agree to 0.001 mW.

By unit
-------

The SRAMs are in ``g_buffer[*]``. Logic covers data buffers, other logic,
tie, spare and physical cells. Sixteen small units (synchronizers, resets,
snapshot flags, the local time and the four clock muxes) are summed into one
row. ``power_by_unit.tsv`` lists each of them.

=========================================  =======  =====  =====  ======  =====  =====  ======  =====
unit                                       cells    flops  flops  clock   logic  SRAM   total   share
                                                           (mW)   (mW)    (mW)   (mW)   (mW)    (%)
=========================================  =======  =====  =====  ======  =====  =====  ======  =====
no unit (clock tree, repair, top level)    14,356   0      0.000  22.382  1.940  0.000  24.321  31.21
``u_farrow_interpolator``                  16,703   2,253  9.537  0.020   3.940  0.000  13.497  17.32
``u_epoch_scheduler``                      8,726    1,740  8.486  0.000   0.402  0.000  8.888   11.40
``u_sequence_checker``                     8,157    1,788  7.470  0.000   0.005  0.000  7.475   9.59
``u_timestamp_mapper``                     10,156   1,226  5.075  0.000   0.030  0.000  5.105   6.55
``u_ingress_parser``                       2,356    928    4.567  0.000   0.096  0.000  4.662   5.98
``g_buffer[*]``                            4,190    776    3.171  0.000   0.023  0.971  4.165   5.35
``u_rate_table``                           3,757    881    3.677  0.000   0.002  0.000  3.679   4.72
``u_write_controller``                     4,043    826    3.564  0.000   0.035  0.000  3.599   4.62
``u_pkt_read_index_sync``                  192      192    0.664  0.000   0.000  0.000  0.664   0.85
``u_message_crossing``                     351      116    0.510  0.000   0.000  0.000  0.510   0.65
``u_output_stage``                         455      66     0.383  0.000   0.060  0.000  0.443   0.57
``u_time_crossing``                        210      70     0.339  0.000   0.010  0.000  0.349   0.45
``u_register_ring``                        4,015    1,418  0.146  0.021   0.004  0.000  0.172   0.22
fill, decap, antenna                       220,244  0      0.000  0.000   0.088  0.000  0.088   0.11
spare cells                                3,792    0      0.000  0.000   0.001  0.000  0.001   0.00
sixteen small units                        636      207    0.300  0.011   0.000  0.000  0.312   0.40
=========================================  =======  =====  =====  ======  =====  =====  ======  =====

Note that the repair and hold buffers carry no unit prefix, so a unit's logic
column leaves out the buffers that were added on its paths (1.94 mW in all).
The 2,080 flops behind the interpolator's and the ring's gates draw 0.36 uW
each on average, against 4.5 uW for a free-running flop, although part of that
gap is the ring's slower clock.

Feedback-hold flops
-------------------

A flop counts when its own output reaches its own data input (``D``, not the
scan input) through at most three cells, each a buffer, an inverter or an
and-or cell (mux, AOI, OAI, NAND, NOR and the like). An XOR ends the path,
because there the output is arithmetic (a counter's increment), not a select.
7,320 of the 12,487 flops hold this way and draw 30.97 mW, 39.7% of the
block. 250 paths have one cell, 6,799 two and 271 three. None of the 2,080
gated flops is among them, because their gates took the place of the select.

=========================  ======  ======  ========  ======  ==============
unit                       flops   gated   feedback  flops   feedback
                                   flops   flops     (mW)    (mW, % of all)
=========================  ======  ======  ========  ======  ==============
``u_sequence_checker``     1,788   0       1,779     7.470   7.430 (9.53)
``u_epoch_scheduler``      1,740   0       1,529     8.486   7.242 (9.29)
``u_timestamp_mapper``     1,226   0       1,144     5.075   4.728 (6.07)
``u_rate_table``           881     0       834       3.677   3.475 (4.46)
``u_write_controller``     826     0       679       3.564   2.997 (3.85)
``g_buffer[*]``            776     0       476       3.171   1.869 (2.40)
``u_farrow_interpolator``  2,253   792     240       9.537   1.157 (1.48)
``u_ingress_parser``       928     0       247       4.567   1.025 (1.32)
``u_output_stage``         66      0       64        0.383   0.373 (0.48)
``u_time_crossing``        70      0       57        0.339   0.274 (0.35)
``u_message_crossing``     116     0       57        0.510   0.235 (0.30)
``u_register_ring``        1,418   1,288   110       0.146   0.118 (0.15)
``u_local_time``           140     0       104       0.060   0.044 (0.06)
twelve more units          259     0       0         0.904   0
total                      12,487  2,080   7,320     47.888  30.967 (39.74)
=========================  ======  ======  ========  ======  ==============

========  =====  ===========  ========  ============
domain    flops  feedback     flops     feedback
                 flops        (mW)      (mW, % of all)
========  =====  ===========  ========  ============
clk_pkt   6,271  5,063        26.624    21.073 (27.04)
clk_core  4,651  2,043        21.054    9.732 (12.49)
clk_ring  1,420  110          0.148     0.118 (0.15)
clk_ref   145    104          0.062     0.044 (0.06)
========  =====  ===========  ========  ============

The architecture plan quotes 7,501 feedback flops drawing 31.66 mW, with 1,768
in the sequence checker, 1,477 in the scheduler, 1,158 in the mapper, 839 in
the rate table, 725 in the write controller, 471 in the sample buffers and 337
in the parser. The plan does not say which cells its three may pass, and the
count moves with that choice. On the same inputs the script gives 7,460 flops
(31.51 mW) when a path may also pass XOR cells (``--through-xor``), 7,465
(31.55 mW) at four cells (``--depth 4``) and 7,049 (30.11 mW) at two. The
parser, the write controller and the scheduler move most, since their counters
and their index arithmetic close the loop through an XOR or a fourth cell. As
a cross-check, synthesis mapped 7,548 flops as flops with an enable (their
instance names end in ``$_DFFE_...``, 32.05 mW in the table). Comparing those
names with ``feedback_flops.tsv``, 7,225 of them are among our 7,320. The other 95 of ours are sticky bits without an enable
(``stop_reasons``, the local time's ``seconds`` and ``ticks``, the parser's
``malformed_count``), and the other 323 enable flops close their loop only
through an XOR or deeper logic (``read_index_full``, the crossings'
``destination_data`` and ``message_data``, ``remainder``).

Enable groups
-------------

Synthesis spreads a hold mux over two or three and-or cells and often folds
the load data into the cell that selects, so the select pin of one cell does
not name the enable. The script simulates the three logic levels in front of
each feedback flop's data input (buffers and inverters free) on 512 random
patterns, once with the flop at 0 and once at 1. That gives the patterns in
which the flop holds whatever its value. A net of that logic is a candidate
enable when one of its values implies a hold and covers at least half of the
hold patterns. Where no net does, pairs of nets are tried (a load and a clear).
Of the candidates shared by at least eight flops of the same unit and domain,
the one with the widest cover is taken, so a stream's own decode wins over a
strobe common to all streams. Without such a candidate, the most shared one is
taken, so a short counter takes its enable and not its own carry. The net is
named after the buffers and inverters in front of it are passed.

Flops with the same unit, domain and enable net form a group.
``feedback_groups.tsv`` lists all 558 with their width, power and registers.
The largest are the sequence checker's snapshot copies (448 flops on one
ring request net), the mapper's packet fields (264) and the checker's
read-ahead window (243).

==============  ======  =====  ======
group size      groups  flops  power
                               (mW)
==============  ======  =====  ======
under 8         355     735    3.131
8 to 15         80      734    3.013
16 or more      123     5,680  24.080
no enable net   --      171    0.742
==============  ======  =====  ======

So 6,414 feedback flops (27.09 mW) sit in groups of eight or more, which a
gate of release 2.1 can take as they are. The small groups are mostly the
eight streams' copies of short registers and counters (``read_index_full``,
``jump_count``, ``stop_reasons``, ``zero_filled``, the sample buffers'
``scrub_address``). Two or more of them may share one gate when their enables
are joined in the RTL. For 171 flops no net within three levels implies a
hold, among them 31 bits of the output stage's ``m_axis_tuser`` and 14 of the
rate table's ``remainder``.

The script fails on bad inputs
------------------------------

Each run below used the release run's inputs with one change, made with
``sed`` or ``awk`` in a copy, and ``make power-breakdown`` stopped with
exit 2 (the script's exit 1) and these lines:

.. code-block:: text

   table path that does not exist
   power_breakdown: FAIL: missing file build/power_doctored/absent.tsv

   line 5000 of the table cut to five fields
   power_breakdown: FAIL: build/power_doctored/short_line.tsv:5000: cannot parse: 5 fields, expected 6

   u_sequence_checker._12396_ renamed in the table
   power_breakdown: FAIL: 1 instances of the table are not in the netlist, first u_sequence_checker._12396__renamed

   the same instance's line removed from the table
   power_breakdown: FAIL: 1 instances of the netlist other than fill, decap, tap or antenna are not in the table, first u_sequence_checker._12396_

   its cell renamed sg13g2_a22oi_9 in the table and the netlist
   power_breakdown: FAIL: cannot classify cell sg13g2_a22oi_9: not in the Liberty files

   one clock buffer's internal power raised by 0.1 mW, with the report given
   power_breakdown: FAIL: the table's total 78.028 mW is not the sign-off's 77.928 mW

Two runs on the same inputs wrote the same tables byte for byte.

Not checked
-----------

* No gated layout of release 2.1 exists yet. The gated paths of the script
  (the gate kind, gated flops, domains through a gate) ran on the 64 gates and
  2,080 gated flops of release 2.0 only.
* An enable net is judged on 512 random patterns of its cone's inputs, not
  proven. The cone's inputs are taken as independent, so an input that itself
  depends on the flop further back is treated as free.
* The per-unit feedback counts of the architecture plan could not be rebuilt
  from any of the definitions tried, so their differences above are explained
  by definition only.
* The netlist is the final layout's Verilog, not the database that the
  sign-off read. The two are taken as the same layout because every instance
  and cell matches.

Files
-----

``power_by_kind.tsv``, ``power_by_unit.tsv``, ``feedback_by_unit.tsv``,
``feedback_by_domain.tsv`` and ``feedback_groups.tsv`` are generated by
``scripts/power_breakdown.py`` from the inputs above, as their first lines
say. The script also writes ``feedback_flops.tsv`` (one line for each of the
7,320 flops, with its enable) and ``summary.txt``, which are not kept here.
