Ingoda-TAE physical plan
========================

The block is one flat level in IHP SG13G2, an L with the packet engine in the
notch at its north-east quarter. This document derives the outline, the SRAM
stacks, the pins, the power grid and the clocking from the data flow, and the
budgets that the layout is held to. Figures name the run that produced them
(see ``runs/``).

Outline
-------

The outline was sized from the synthesized area at 52% utilization of the L:

``L core area = (cell area + SRAM area) / 0.52``

With six streams and the frozen RTL (run ``2026-12-25_signoff_final``) that is
(946,086 + 903,901) / 0.52 = 3.56 mm2. The height is that of a square L of
this area, in steps of two rows, and the width the least that reaches it, in
steps of two sites. The bounding box is 2217.60 x 2184.84 um (4.845 mm2) with
the north-east quarter cut out, so the notch's inner corner lies at
(1108.80, 1092.42) um. The die is the L itself (a rectilinear outline). The
core keeps 9.6 um (x) and 7.56 um (y) from the die edge.

The outline was frozen with the RTL. The flow settings hold the die size, and
the SRAM locations and the pins follow from it and the margins, so a new
netlist (an ECO, another synthesis setting) moves neither the outline nor a
pin. The floorplan script still computes the outline that 52% would give and
records it beside the frozen one. The floorplan check fails when the
utilization of the L at the floorplan leaves 52% by more than one point. A
point is about 36,000 um2 of cells (some 2,500 of them), more than any ECO
adds, while a change of that size in synthesis would move the derived outline
by several rows and deserves a new look at the floorplan. The check also
compares the rebuilt floorplan (die, rows, SRAM locations and orientations, and
every pin shape) with ``flow/frozen_floorplan.txt``, which
``scripts/floorplan_record.py`` wrote from the frozen layout.

The west arm must leave at least 150 um of logic beside its SRAM stack, and
the floorplan stops otherwise.

SRAM stacks
-----------

Each stream has one RM_IHPSG13_2P_512x32_c2_bm_bist (685.49 x 219.77 um, every
signal pin on one long edge, supply pins on Metal4). Streams 0 to 2 stand in
the north-west stack, flush with the west and north edges; streams 3 to 5 in
the south-east stack, flush with the east and south edges. In each stack two
SRAMs face each other (R0 over MX) across a 70 um pin channel, so that both
pin edges open on one channel, and the third stands back to back with the
pair behind a 15 um strip that holds no cells.

A pin channel carries both clock trees of its SRAMs, their write and read
buses and the sample buffer's registers. 70 um holds the 2 x 9-bit address,
2 x 32-bit data in, 32-bit data out and control of two macros on Metal2 to
Metal4 with room for the port registers and one delay cell on each driven
SRAM input (design review DR-2). Every channel opens toward the central column,
where the write bus comes from the packet side.

Pins
----

==================================================  ========================================
ports                                               edge
==================================================  ========================================
``s_axis_*``, ``clk_pkt``, ``rst_pkt_n``            the notch's two inner edges, from the
                                                    inner corner outward
``m_axis_*``                                        west half of the south edge
``clk_core``, ``clk_ref``, ``clk_ring``, ``pps``,   lower half of the west edge
other resets, ``ring_*``, ``scan_*``,
``test_mode``
==================================================  ========================================

Horizontal pins are on Metal3, vertical ones on Metal2, on the routing grid.
Each pin lies inside the die with one end on the edge, where the chip's wire
meets it. The floorplan covers the notch with an obstruction on every layer,
and routing gives these obstructions a spacing of 0, so that the notch pins may
touch them while no metal crosses into the notch (run
``2026-12-25_route_notch``).

Power grid
----------

Metal1 rails of 0.44 um feed the rows. TopMetal1 straps of 5 um at a pitch of
100 um per net run upright over the full height of each arm and carry the
block's supply pins (VDD at x = 34.6 + 100k um, VSS 50 um further on). Metal5
straps of 2 um at a 40 um pitch cross each SRAM's Metal4 VDD!, VDDARRAY! and
VSS! pins in a macro grid, and VDDARRAY! joins VDD. Nothing is drawn on
TopMetal2, which belongs to the chip. The chip's TopMetal2 straps should cross
the block's TopMetal1 pins at their 100 um pitch.

Clocking
--------

========  =========  ==========================================================
clock     period     sinks
========  =========  ==========================================================
clk_core  8.695 ns   scheduler, interpolator, output, port B of every SRAM
clk_pkt   10 ns      parser to the write bus, port A of every SRAM
clk_ref   100 ns     local time
clk_ring  40 ns      register ring
scan_clk  40 ns      every domain, in shift and capture
========  =========  ==========================================================

Each domain's tree starts at its clock mux, which selects ``scan_clk`` in
shift and capture (``test_mode`` high). clk_core enters on the west edge and must reach both stacks within its
insertion budget of 2.7 ns. clk_pkt enters at the notch's inner corner and
branches up the west arm to the north-west stack and along the south arm to
the south-east one. At each SRAM the A_CLK and B_CLK pins sit 30 um apart, so
both trees share the channel. The trees are held to 0.6 ns of skew each, with
fanout of at most 8.

In shift, ``scan_clk`` reaches the four muxes through branches delayed to match
the functional trees' insertion, so that every sink of every domain arrives
within 0.6 ns (design review DR-8). The delay sits ahead of the mux and leaves
the functional trees alone.

Budgets
-------

SRAM read. The read data register sits at the SRAM's data pins. At the slow
corner the clock-to-output is about 6.6 ns. With the 0.261 ns uncertainty,
5% derate on the access (0.33 ns) and the register's setup (about 0.37 ns),
8.695 - 6.6 - 0.261 - 0.33 - 0.37 = 1.13 ns are left for wire and skew. The
SRAM's clock may therefore arrive up to 0.3 ns before its registers' clock, and
no later.

SRAM input hold. The slow Liberty asks up to 1.20 ns of hold on data in and
1.38 ns on address at large slews (about 1.0 and 0.9 ns at the channel's
slews), against a clock-to-output of about 0.32 ns. One delay cell
(sg13g2_dlygate4sd3_1, 0.61 ns slow, 0.28 ns fast) on each driven SRAM input
covers it. That is about 55 cells a macro, 330 for six, about 5,400 um2 or
0.6% of the cell area, inside the 8% hold-repair limit. The first placement
shows the miss as -0.666 ns.

Output. The modem bank needs 4.35 ns of setup at the pin, so
8.695 - 0.261 - 4.35 = 4.08 ns remain for insertion delay, clock-to-output and
the output wire. With insertion held to 2.7 ns the output registers keep
about 1 ns, and they must sit within 0.3 ns of the domain's mean arrival.
``s_axis_tready`` is held to the same window. Ingress hold needs about 0.7 ns
of delay on each input at the fast corner against the 0.5 ns minimum launch.

Scan. Eight chains, each inside one domain: three in clk_core, three in
clk_pkt, one in clk_ring and one in clk_ref. No lockup latch is needed, and no
chain ends on a synchronizer's first stage. Scan ports are budgeted 10 ns each
way against ``scan_clk``. In capture ``scan_en`` is data on ``scan_clk``, with
20 ns each way against the registers' mean arrival, as the functional ports
there (see Scan enable under Clock gating).

Flow against sign-off. The flow repairs on its own extraction, so its slack
must predict the sign-off's. Two differences were found and removed at their
cause. The platform's via resistances, which the flow's extraction took, are a
tenth of the technology LEF's that the sign-off uses (Via3 has none in the LEF
and takes its neighbours' 20 ohm). That hid about 0.04 ns of hold in shift
mode at the fast corner. The kit also has only nominal extraction rules, and
the sign-off times the slow corner with 12% more capacitance and the fast one
with 12% less, so the flow scales its extraction the same way. What remains is
measured on the final layout by ``make correlation``, which times each mode at
each corner in a session of its own and compares with the last whole sign-off.

=====  ======  ================  ================  ===========  ===========
mode   corner  setup flow (ns)   setup sign-off    hold flow    hold sign-off
=====  ======  ================  ================  ===========  ===========
func   slow    0.093             0.101             0.258        0.249
func   typ     1.610             1.603             0.161        0.156
func   fast    2.428             2.432             0.100        0.097
shift  slow    11.658            11.609            0.350        0.344
shift  typ     14.403            14.384            0.175        0.174
shift  fast    15.922            15.938            0.083        0.083
=====  ======  ================  ================  ===========  ===========

(release run ``2026-12-25_release``, commit 1dfa190; the first measurement is
in ``2026-12-25_correlation``). The flow reads at most 0.009 ns more hold
slack than the sign-off, and at most 0.008 ns more setup slack in func mode
(0.049 ns in shift mode at the slow corner, where 11.6 ns are left). The
correlation margins are therefore 0.01 ns for hold and 0.05 ns for setup. The
ECO stage adds them to the routed targets: it aims at 0.06 ns of hold in the
flow and repairs setup wherever the flow reads less than 0.05 ns. The own
check fails when a later layout shows a larger difference than these margins.

Extraction calibration. On release 2.0 the flow read 0.013 ns more hold slack
than the sign-off in func and capture at the slow corner, at the SRAM data
inputs. Both timers agree on either SPEF within 0.001 ns, so the difference
lies in the extraction. The router has an extractor of its own, and with the
same rules it gives Metal2 about 6% more capacitance a micron than the
sign-off, Metal4 about 4% less, and short nets with several vias up to 30%
more. The hold path into an SRAM data pin runs through such short nets (the
register, the delay cell and two buffers), and the SRAM's clock leaf is a
Metal4 wire, so in the flow the data arrives later and the clock leaf is
faster than at sign-off.

The flow therefore scales each metal's capacitance (coupling and fringe
together) and resistance in the kit's rules by a factor of its own
(``extraction_capacitance`` and ``extraction_resistance`` in the settings). The
factors are fitted by least squares over every net of a layout against the
sign-off's nominal SPEF of the same layout (``make extraction-calibration``).
They apply wherever the flow extracts a routed layout, such as the ECO stage's
timing, ``make correlation`` and the clock report. The estimates
before routing, the route stage's own repair and the hand-off's extraction,
which is the sign-off's, keep the kit's rules. The factors are empty for 1.0
to 1.3 and 2.0, which keep rebuilding to their records, and release 2.1 takes
those fitted on 2.0's layout:

========  ===========  ==========
metal     capacitance  resistance
========  ===========  ==========
Metal1    1.000        1.003
Metal2    0.916        1.040
Metal3    0.989        1.030
Metal4    1.039        0.994
Metal5    0.990        1.003
========  ===========  ==========

On 2.0's layout they bring the hold difference to at most 0.007 ns and the
setup difference to at most 0.009 ns in every mode and corner. On two earlier
layouts of the derivative and on release 1.3's, which the fit had not seen,
the hold difference stays within 0.006 ns and the setup difference within
0.023 ns (run ``2026-12-26_s8_correlation_calibration``). The coupling share
remains the flow's own (48% against the sign-off's 28%), since both
capacitance columns scale together, so the crosstalk and noise bounds go on
reading the hand-off extraction.

ECO stage. The last repairs on the routed database are a stage of their own
(``flow/eco.tcl``, ``make eco``). It reads the routed database, repairs slew,
capacitance and setup only where they miss, then hold with the correlation
margin, routes the touched nets again, fills and writes the final views. Its
cells carry the prefixes ``eco_fix`` and ``eco_hold`` and are listed in the
hold-repair report, where the hold cells count against the 8% limit. A
change after release is a stage of its own on the final database (ECO 1
below).

ECO 1
-----

ECO 1 is the first change to the released layout, made as a stage on its
final database (``flow/eco1.tcl``, ``make eco1``, folder ``build/eco1``). The
flow rebuilds the release from the frozen RTL and scripts, and the stage
starts from its ``final`` database. It has two jobs: repair hold in scan
capture, the third mode, and fill the block with decap cells.

Capture. In capture every clock mux passes ``scan_clk`` to all four domains,
so each crossing between functional domains becomes a path between two
branches of one tree. The delay-matched ``scan_clk`` branches keep those
branches close: at the fast corner a ``clk_core`` register's clock arrives at
1.105 ns and a ``clk_pkt`` synchronizer's at 1.128 ns, and the flops' hold
time is negative (about -0.10 ns), so even a flop feeding a flop directly
meets hold. On the released layout no endpoint misses capture hold at any
corner. The worst crossing is the Gray read index into its ``clk_pkt``
synchronizer (+0.181 ns at fast), and the worst capture path overall is a scan
input (+0.083 ns at fast). ``make capture-classes`` lists the hold by launch
and capture branch at each corner (``runs/2026-12-25_capture``).

The stage repairs capture hold only when a capture path misses the ECO's
margin of 0.06 ns, since the router's repair also pads endpoints of other
modes that already meet it. On the released layout it therefore adds no cell.
Every released cell is locked before the repair places anything, the fill is
taken out so that the repair finds free sites, and the stage fails if a
released cell moved. Nets on new cells are routed again incrementally, and
detailed routing must end with no marker. A trial with the margin raised to
0.12 ns (``make eco1-trial``) added 927 cells, moved none, and passed the
sign-off's frozen, placement and routing checks (``runs/2026-12-25_eco1_trial``).

Fill. The release filled with plain fill cells on a claim that the kit's
decap cells break Metal1 spacing. The trial in ``runs/2026-12-25_decap_trial``
shows that this holds only for a fill step that ignores the routed wires. The
flow's ``filler_placement`` keeps a decap cell off any site where its Metal1
would come too close to a wire, and its decap fill is clean in the kit's deck.
ECO 1 therefore fills after detailed routing with ``sg13g2_decap_8`` and
``sg13g2_decap_4`` wherever they fit, and ``sg13g2_fill_2`` and
``sg13g2_fill_1`` close the rest. The wider plain fill cells stay out, because
one call fills every gap with the widest master first. The layout gets 82,766
``sg13g2_decap_8`` and 10,667 ``sg13g2_decap_4``, 1,128,611 um2 of decap, or
81% of the area that the release filled.

What changed. The ECO 1 layout differs from the release only in its fill. No
logic cell, clock buffer, pin or signal wire changed, so timing in func and
shift is the release's, and hold repair stays at 1.37% of the cell area. The
sign-off configuration ``ingoda_tae_eco1`` has the release's limits with
capture added, and its ``[frozen]`` table keeps ports, pins, pin order,
outline, logic, clock tree and placement against the released DEF. Fill is
not a kept cell, so the table lists no exception.

Spare cells
-----------

Release 1.2 gives the layout spare cells, so that a functional fix after the
base layers are made needs new metal and via masks only. ECO 2, a stage on
release 1.1's final database (``make eco2``, folder ``build/eco2``), places
them in clusters of 16 cells on sites that release 1.1 gave to decap and plain
fill, and routes their tie nets. Every released cell stays locked in place.
Each cluster has its own tie-low and tie-high cell, every spare input is tied
inactive, and every spare output is left open.

Mix. A small fix typically needs a polarity change, a gate or two, a mux, or
a register bit or two-stage synchronizer, so a cluster holds the cells that
such fixes use, chosen from the functions that the netlist itself uses most. The counts below are those of release 1.1's final netlist (``make
spare-mix FLOW_DIR=build/eco1``, run ``2026-12-25_release_1.1``), with drive
strengths and the scan flop variants taken together and the fill, decap and
antenna cells left out.

.. Generated by scripts/spare_mix.py from ingoda_tae.v (make spare-mix).

===================  ======  =========  ===========
function             cells   share (%)  per cluster
===================  ======  =========  ===========
scan flop            10,417  15.6       2
inv                  9,751   14.6       2
a22oi                9,655   14.4
buf                  8,449   12.6       1
o21ai                4,017   6.0        1
nand2                3,861   5.8        2
nor2                 2,919   4.4        1
a21oi                2,598   3.9        1
xnor2                2,472   3.7
nor2b                1,815   2.7
xor2                 1,716   2.6        1
nand2b               1,715   2.6
tielo                1,123   1.7        1
nand3                957     1.4
a21o                 746     1.1
dlygate4sd3          697     1.0
a221oi               626     0.9
or2                  552     0.8        1
and2                 548     0.8        1
nand4                477     0.7
tiehi                409     0.6        1
nor3                 403     0.6
mux2                 10      0.0        1
other (9 functions)  907     1.4
all logic cells      66,840  100.0      16
===================  ======  =========  ===========

The inverter is the most common gate, and a polarity fix the most common
small change, so a cluster has two. NAND2, NOR2, A21OI and O21AI make up a
fifth of the netlist, and with the inverters they build any function of two
or three inputs in two levels. NAND2 gets a second cell because the 1,715
NAND2B cells are NAND2 gates with one input inverted. XOR2 stands for the
4,188 XOR2 and XNOR2 cells, two thirds of them in the interpolator's and the
mapper's arithmetic, and an inverter after it gives XNOR2. Synthesis builds
its wide selects from A22OI cells (spread over the mapper, the sequence
checker, the interpolator, the scheduler and the register ring) and uses only
ten MUX2, four of which are the clock muxes. A fix to a select is still most
easily made with one MUX2, which also serves as a bypass, so the cluster has
a MUX2 and no A22OI. AND2 and OR2 are rare in the netlist, but they save a
level where a fix adds one condition to an enable. The buffer drives a long
wire to the cells that a fix reaches from the cluster. Two scan flops with
reset (``sg13g2_sdfrbp_1``, with both Q and Q_N) give a register bit, or a
two-stage synchronizer for a signal that a fix brings across domains.

Gates are at drive 2, since a spare often drives more wire than the cell that
synthesis would have placed next to its load. The kit has no drive-2 O21AI or
XOR2, so those two are at drive 1.

=====  ===================  =====  ==========
kind   cell                 cells  width (um)
=====  ===================  =====  ==========
inv    ``sg13g2_inv_2``     2      3.84
nand   ``sg13g2_nand2_2``   2      5.76
nor    ``sg13g2_nor2_2``    1      2.88
and    ``sg13g2_and2_2``    1      2.88
or     ``sg13g2_or2_2``     1      2.88
aoi    ``sg13g2_a21oi_2``   1      3.84
oai    ``sg13g2_o21ai_1``   1      2.40
xor    ``sg13g2_xor2_1``    1      3.84
mux    ``sg13g2_mux2_2``    1      5.28
buf    ``sg13g2_buf_2``     1      2.40
dff    ``sg13g2_sdfrbp_1``  2      36.48
tielo  ``sg13g2_tielo``     1      1.92
tiehi  ``sg13g2_tiehi``     1      1.92
all                         16     76.32
=====  ===================  =====  ==========

A cluster takes 76.32 um of row, or 288.49 um2 at the row height of 3.78 um.
Every instance is named ``spare_<cluster>_<kind><n>``, with a three-digit
cluster number and ``n`` counted from 0 in the cluster (``spare_017_nand1``,
``spare_017_dff0``). The tie nets are ``spare_<cluster>_lo`` and
``spare_<cluster>_hi``. A flop's D, SCD, SCE and CLK are tied low and its
RESET_B high, and every gate input is tied low (a mux passes A0). With the
clock pin tied low the spare flops put no load on the clock trees.

Coverage. Every placed logic cell must lie within 100 um of a cluster,
measured from the cell's centre to the cluster's centre, which is the
centroid of its cells' centres. The same holds for points every 5 um along
each SRAM's pin edge, where a fix to an SRAM's address, data or enables would
connect, and the coverage is reported for the registers of each clock domain apart, so
that the 145 registers of ``clk_ref`` can't hide among the 10,417. A
register's domain comes from its clock net, traced back through buffers,
inverters, clock gates and the clock mux (with ``test_mode`` low) to the
clock port. ``make spare-coverage`` measures all of this on the final DEF and
fails when a target is farther than 100 um from every cluster, or when the
layout has no cluster.

Count. Equal discs that cover the plane must overlap, and they overlap least
on a hexagonal lattice, where each disc of radius r is charged with the
regular hexagon inscribed in it, 1.5 sqrt(3) r^2 or about 2.6 r^2. The
standard-cell area of the L is its core less the six SRAMs, 3,558,637 -
903,901 = 2,654,736 um2 or about 2.66 mm2 (release 1.1). At r = 100 um a
cluster serves at most 26,000 um2, so at least 103 clusters are needed. A
cluster's 76 um of cells can't sit exactly on its lattice point, since the
stage only takes sites that are clear of the routed Metal1. An aim of
r = 90 um, with 10 um kept for the spread of the centroid, gives 21,000 um2 a
cluster and 127 clusters. The L's outer edges, its notch and the
SRAMs cut many hexagons short, so a real lattice needs more. On release 1.1's
layout the 90 um lattice that holds every logic cell and pin-edge point in the
fewest hexagons has 150 of them, and at 100 um it has 120 (``python3
scripts/spare_coverage.py --lattice 90`` on ``build/eco1/final/ingoda_tae.def``,
the fewest over 64 shifts of the lattice).

============================  =============  =============  =============  =============  =============  =============
case                          clusters       cells          area (um2)     cell area      utilization    of the L
============================  =============  =============  =============  =============  =============  =============
release 1.1, no spares        0              0              0              0%             43.97%         58.94%
area bound at 100 um          103            1,648          29,714         2.5%           44.60%         59.78%
area bound at 90 um           127            2,032          36,638         3.1%           44.74%         59.97%
90 um lattice on release 1.1  150            2,400          43,273         3.6%           44.88%         60.16%
ECO 2 layout                  165            2,640          47,601         4.0%           44.97%         60.28%
============================  =============  =============  =============  =============  =============  =============

The ECO 2 layout needs more clusters than the lattice, because the stage
chooses centres greedily on 10 um bins and can only use centres with enough
clear row within reach, which the channels between the SRAMs and the dense
logic beside the SRAM pins lack. The cell area column is the spares' share of
release 1.1's 1,193,567 um2 of cells. Utilization is the sign-off's measure (cells and SRAMs over the core's
bounding box, 4,769,912 um2), and the last column the own utilization check's
(over the core of the L). The figures of release 1.1 come from its sign-off
and own checks in ``2026-12-25_release_1.1``. The spares cost between 3% and
4% of the cell area and about one point of the L's utilization.

============================  ==========
coverage on the ECO 2 layout  worst (um)
============================  ==========
all targets                   97.6
worst SRAM pin edge           94.5
registers of ``clk_core``     96.8
registers of ``clk_pkt``      97.3
registers of ``clk_ref``      87.1
registers of ``clk_ring``     90.4
============================  ==========

Spare list. ``make spare-list`` writes ``build/handoff/ingoda_tae.spares.csv``
from the final DEF with ``scripts/spare_list.py``. It is a hand-off view,
generated like the others and never edited. For a spare flop it also names,
for each functional domain, the clock driver that a change would connect the
flop's clock pin to. That is the nearest leaf driver (a clock buffer or
inverter whose net reaches register clock pins) that is not behind a clock
gate and has fewer than eight loads. The tree's leaves hold at most eight
loads, the kit's fanout limit, and a leaf behind a gate only runs when its
gate opens (on one register's write, for instance), so such a leaf may serve
only a change that means that gate. The distance is measured from centre to
centre. A change that uses a spare flop must time the new clock wire, which
can be long for ``clk_ref`` and ``clk_ring``, whose few such leaves all lie
in the south-west corner of the block.

=========================  ===================================================
column                     content
=========================  ===================================================
instance                   ``spare_<cluster>_<kind><n>``
cell                       kit cell
cluster, kind              from the name
x_um, y_um, orient         lower-left corner and orientation
inputs                     ``PIN=net`` pairs, separated by spaces
outputs                    connected outputs as ``PIN=net`` (the tie cells and
                           the spare clock gates)
domain                     the clock domain of a spare flop or spare clock
                           gate (builds with spare clock gates only)
gate                       the spare clock gate that clocks the flop (the
                           same builds, flop rows)
``<clock>_driver``         nearest ungated leaf driver with fewer than eight
                           loads, on rows whose clock pin is tied low
``<clock>_loads``          that driver's loads
``<clock>_distance_um``    its distance to the spare cell
=========================  ===================================================

``<clock>`` stands for ``clk_core``, ``clk_pkt``, ``clk_ref`` and
``clk_ring``. A check that needs the spare flops takes the rows whose cell
starts with ``sg13g2_sdf``.

ECO 2
-----

ECO 2 is a stage on release 1.1's final database, rebuilt by make
(``flow/eco2.tcl``, ``make eco2``, folder ``build/eco2``). It places the spare
clusters, repairs the hold endpoints that miss under the crosstalk bound
(integration notes, Crosstalk bound), routes the new nets and fills again.
Every released cell stays locked, and no released net may be routed again.

Sites. ``flow/eco2_sites.tcl`` writes the rows, the cells, the hard placement
blockages, the SRAM pins and every routed shape on Metal1 and Metal2 of the
database, and ``scripts/spare_sites.py`` chooses the clusters from them. A
site is clear when no released cell covers it and no signal wire on Metal1
comes within 0.22 um of it between the rails, which is the wide-wire spacing.
A cell may go on a clear run only where each of its inputs has a Via1 landing
on Metal2 with 0.21 um of spacing to every routed Metal2 shape, in the row's
orientation or its mirror image. The centres are chosen greedily on 10 um bins
with a coverage radius of 88 um, first among centres with 1.5 times a
cluster's row within 20 um, then for what is left among any centre, where a
cluster may spread to 40 um and its flops, which need 18.24 um of clear run,
to 100 um. The cells go widest first on the clear site nearest the centre. A
cluster whose targets all lie within 98 um of the others is then dropped.

Router check. The spares are placed and locked, and the router's pin access
and DRC check run on them before any tie is routed. Both must be clean.

Crosstalk repair. Each endpoint that the bound's analysis of release 1.1
could not exclude gets an ``sg13g2_dlygate4sd1_1`` in front of its capturing
pin. The margins are below 0.15 ns, which that cell covers at every corner.
An endpoint keeps its repair only where its pin has at least 0.5 ns of setup
slack in every mode, since the cell adds up to 0.25 ns at the slow corner. The
scan input path into ``u_farrow_interpolator.g_history[4].taps[50]``, which
misses hold by 0.1 ps in shift and is the tightest func setup path
(+0.080 ns), therefore stays unrepaired. The delay cells are legalized with
everything else locked, and both of their nets are routed again.

Rounds. The router clears its first-round markers by routing neighbour nets
again, and nothing stops it from doing so on a released net. The stage
therefore compares the shapes of every released net before and after the
routing. Where the routing of a delay cell's nets changed a released net, the
next round leaves that endpoint unrepaired. Where ties changed one, the next
round keeps spares 5 um away from each changed shape, and away from the whole
cluster beside a net that changes a second time. The database is read afresh
for each round, and the stage fails after ten. In the release run the first
five rounds changed 49, 18, 6, 4 and 1 released nets beside ties and dropped
the repairs of ``u_ingress_parser.stream_word[5]`` and ``stream_word[15]``,
and the sixth round changed none. The three unrepaired endpoints stay listed
with their figures in the integration notes (Crosstalk bound).

Fill. After routing, decap and plain fill go in again as in ECO 1.

========================================  ================
ECO 2 on release 1.1                      figure
========================================  ================
spare clusters                            165
spare cells                               2,640
spare cell area                           47,601 um2
tie nets                                  330
crosstalk delay cells                     12 (174.2 um2)
endpoints left unrepaired                 3
rounds                                    6
router markers, placed and routed         0 and 0
released nets changed                     0
changed nets (ties and repair nets)       354 (330 and 24)
========================================  ================

The DEF comparison (``make def-compare``, ``scripts/def_compare.py``) reads
release 1.1's and ECO 2's final DEFs and passes only when no kept cell moved,
every added cell is a spare or a listed delay cell, and every changed net is
a tie net or a net of a delay cell. The sign-off's ``nets_rerouted`` equals
its count of changed nets.

Clock routing rule
------------------

The flow builds the clock trees with no non-default rule, so up to release
1.2 every clock net has the minimum width and spacing and couples to its
neighbours like a data wire. On release 1.2's hand-off parasitics the clock
nets carry 2.51 pF of coupling, 7.5% of their 33.4 pF, and the most coupled
one, ``clknet_6_18__f__3810_``, carries 0.051 of its 0.214 pF. Under the
crosstalk bound a clock net's coupling acts on both sides of a check, and a
pulse on it clocks registers (integration notes, Crosstalk bound and Noise
bound).

The flow itself stays as released, so that releases 1.0 to 1.2 still rebuild
to their records. ECO 3 routes the clock nets again on release 1.2's database
under a rule of its own, ``double_spacing``, with the minimum width and twice
the minimum spacing:

=======  ==========  ==========  ====================  ====================
layer    pitch (um)  width (um)  minimum spacing (um)  rule's spacing (um)
=======  ==========  ==========  ====================  ====================
Metal1   0.42        0.16        0.18                  0.36
Metal2   0.48        0.20        0.21                  0.42
Metal3   0.42        0.20        0.21                  0.42
Metal4   0.48        0.20        0.21                  0.42
Metal5   0.42        0.20        0.21                  0.42
=======  ==========  ==========  ====================  ====================

On Metal3, for example, a wire on the next track lies 0.42 - 0.20 = 0.22 um
from a clock wire. With 0.42 um of spacing the next track on each side stays
empty, and the nearest wire on the same layer is two tracks away, at
0.84 - 0.20 = 0.64 um (0.76 um on Metal2 and Metal4). Side-wall coupling falls
roughly with the inverse of the distance, so it drops to about a third, while
the coupling to the layers above and below stays. TopMetal1 and TopMetal2 are
not used, because they carry the power grid and belong to the chip.

The rule goes on every clock net above the leaves and on every leaf net with a
tenth or more of its capacitance in coupling, measured on release 1.2's
slow-corner hand-off parasitics. That is 396 nets above the leaves and 490 of
the 1,499 leaves, 886 nets in all. The tree's cells, their places and their
sinks stay. No net is shielded, and the power nets stay as release 1.2 has
them.

Each net keeps the global-routing guides of its released route, and only
detailed routing lays it again, on its old path and layers. When global
routing laid the nets out afresh, some branches took new paths with detours
of up to 400 um. At the worst hold pair the capture clock then arrived 82 ps
later, and hold at factor 1 fell from 0.082 to 0.052 ns at the fast corner
(run ``2026-12-25_eco3``). Within the guides the rule still costs vias where a
branch runs through a crowded place: ``clknet_6_18__f__3810_`` went from 27 to
100 vias of 20 ohm each, up to 56 ps more wire delay. Twice the width on the
branches as well, to offset the vias with a lower wire resistance, gave the
same hold at the fast corner and less setup room, so the width stays at the
minimum.

Note that the sign-off's routing check holds nets with a non-default rule to
the LEF's spacing, not to the rule's. The wider spacing is kept by the router
and shows in the extracted coupling, and no rule check of the sign-off sees
it.

ECO 3
-----

ECO 3 is a stage on release 1.2's final database, rebuilt by make
(``flow/eco3.tcl``, ``make eco3``, folder ``build/eco3``). It changes metal
and via layers up to Metal5 only. Every cell, fill, decap and spare cells
included, stays where release 1.2 has it, and the stage locks all of them for
its whole run. It reads the list of nets in ``flow/eco3_changes.txt``, one a
line with its class and routing rule, gives each net its rule, removes its
wire, and routes the nets again in detailed routing within their released
guides.

The router also lays the neighbours of a changed net again where it needs
their tracks. This is allowed, since only the base layers are frozen, but
every such net is named: the stage writes the class of each net that it
changes (``build/eco3/net_classes.txt``), and the DEF comparison names every
other changed net as moved beside another. The sign-off and the crosstalk
and noise bounds time them with the rest of the block.

The stage fails on any router marker, on any antenna violation and on any
cell that moved, changed or went missing. An antenna on a rerouted net must be
cured by routing (a jump to a higher layer), because a diode is a new cell.

Choice of nets. ``make eco3-changes`` chooses the nets in three steps, each on
the hand-off's extraction, whose timing at factor 1 is the sign-off's, and
``scripts/eco3_select.py`` writes each step's list:

1. Clock nets, from release 1.2's couplings as above: 886 nets.
2. Timing victims, on a layout with the clock nets alone routed again, since
   the new clock wiring moves the data nets beside it. The nine crosstalk
   sessions take every path within 0.15 ns of a setup miss or 0.03 ns of a
   hold miss under the corrected bound, and from those paths every net with
   at least 0.5 fF of coupling that is a quarter or more of its capacitance.
   Five setup paths and no hold path came that close, and they gave 21 nets.
   Twelve lie on the ingress path from ``s_axis_tdata[3]`` into
   ``u_ingress_parser.last_index[15]``, a ripple chain of size-1 gates, and
   nine on scan input paths into ``SCD`` pins, three of them on the
   ``scan_in[2]`` path into ``u_farrow_interpolator.g_history[4].taps[50]``.
3. Noise victims, on a layout with both routed again. The noise bound takes
   every net at 0.8 of its threshold or more: seven nets, five of them in the
   ``scan_en`` and ``test_mode`` trees, one tied clear and one synchronizer
   input. On that layout the ``scan_en`` net ``net12763`` reached 1.061 of its
   threshold at func slow, while on release 1.2 no net of its class came above
   0.959.

The victims take the clock nets' rule. The target writes its choice into
``build/eco3_select`` and fails when it differs from the committed list, and
``ECO3_UPDATE=1`` writes the list.

Hold. Under the corrected bound on the sign-off's parasitics no hold endpoint
misses on release 1.2 (the tightest is +0.052 ns at the fast corner). The
three endpoints that the bound on the router's extraction showed there,
``u_ingress_parser.stream_word[5]``, ``stream_word[15]`` and the ``scan_in[2]``
path into ``taps[50]``, do not miss on these parasitics, so ECO 3 adds no hold
delay. A later metal-only hold repair keeps two rules. The capture clock's
coupling is cut first, and delay on the data side goes only on an endpoint
with 0.5 ns of setup room in every mode, at factor 1 and under the corrected
bound. The
``scan_in[2]`` path into ``taps[50]`` fails that rule, since its func setup at
the slow corner is the block's tightest, so it can only be closed from the
clock side.

Spares. ECO 3 uses no spare cell, neither as delay nor to split a wire, since
routing under the rule was enough for every victim. The spare list and its
coverage by kind are release 1.2's (integration notes, Used spares).

========================================  ==============================================
ECO 3 on release 1.2                      figure
========================================  ==============================================
clock nets under the rule                 886 (396 above the leaves, 490 leaves)
timing victims under the rule             21
noise victims under the rule              7
nets moved beside a changed net           3,074
nets rerouted (sign-off)                  3,985
cells added, moved, removed or resized    0
spare cells used                          0
shield wires                              0
router markers, antenna violations        0 and 0
========================================  ==============================================

The stage takes about 20 s on 8 threads.

Timing at factor 1. The sign-off of release 1.3 (run ``2026-12-25_release_1.3``)
gives the worst func setup at the slow corner as +0.081 ns (+0.101 ns in
1.2), on the ``scan_in[2]`` path into ``taps[50]``. The worst hold is
+0.050 ns in func and capture at the fast corner, at the write enable of
``g_buffer[5]``'s SRAM, against +0.082 ns in shift and capture in 1.2. The
rerouted clock branches changed the arrivals: the rule adds vias on branches
that run through crowded places, and in development the victims' routing
moved the neighbours of two leaf nets and took another 13 ps of hold (run
``2026-12-25_eco3``). Every target of release 1.2 at factor 1 still holds
(release notes, Release 1.3).

Under the corrected bound, on the sign-off's parasitics, the worst setup is
+0.077 ns in func at the slow corner and the worst hold +0.047 ns in func and
capture at the fast corner, and no endpoint misses in any mode at any corner
(integration notes, Crosstalk bound). On the router's own extraction, which
counts far more coupling and is not the pass line, the bound still shows setup
and hold misses, which the release notes list as open.

The DEF comparison (``make eco3-def-compare``, ``scripts/def_compare.py
--metal-only``) reads release 1.2's and ECO 3's final DEFs. It passes only
when the components are equal, the special nets are equal but for added VSS
shield wires, every changed net is a listed net of its class or a net moved
beside one, and the count of changed nets equals the sign-off's
``nets_rerouted``.

Eight-stream derivative
-----------------------

The derivative builds the released RTL at eight streams with the same flow,
the same constraints and the same checks, and differs only in its
configuration: ``make VARIANT=s8`` reads ``design_s8.json`` (whose package is
``rtl/s8/ingoda_tae_pkg.sv``), builds in ``build/s8`` and sources
``flow/settings_s8.tcl`` after ``flow/settings.tcl``. What ECOs 1 to 3 added to
the six-stream layout is part of its flow from the start: capture is timed in
repair, routing and the ECO stage, the spare clusters are placed with the
logic, the clock nets take the clock routing rule as soon as the tree is built,
and decap cells fill the gaps after routing.

Synthesis at eight streams gives 65,983 cells with eight SRAMs (run
``2026-12-26_s8_pass1``, 57,183 at six), 1,110,598 um2 of cells beside
1,205,201 um2 of SRAM.

Outline. The notch keeps the six-stream block's size, 1,108.80 x 1,092.42 um,
because the packet engine that fills it is the same block, and the arms grow
instead. The L's core must hold the cells, the spare clusters and the SRAMs at
52%. The spares are estimated from release 1.2, where 165 clusters of
288.5 um2 each covered (3,558,637 - 903,901) um2 of L outside the SRAMs, one
cluster to every 16,089 um2. Iterating the spare count with the area gives
210 clusters (60,585 um2) and

``L core area = (1,110,598 + 60,585 + 1,205,201) / 0.52 = 4,569,103 um2``

The two arms grow together, the west one in steps of two sites and the south
one in steps of two rows, until the L's core reaches that area. The arms end at
1,319.04 um (x) and 1,323.00 um (y), so the bounding box is
2,427.84 x 2,415.42 um (5,864,253 um2) and the notch's inner corner lies at
(1,319.04, 1,323.00) um. The core keeps the six-stream margins and holds
4,570,183 um2. The placement stage put 228 clusters (65,776 um2), so the L's
utilization with the spares is 0.5211 (the floorplan check holds it to 52%
within a point).

Stacks. Each stack holds two facing pairs (R0 over MX) across 70 um channels,
back to back behind a 15 um strip, 4 x 219.77 + 2 x 70 + 15 = 1,034.08 um tall.
Each is seated toward the inner end of its arm, so that its far channel lies as
near the central column and the west-edge clock pin as it can.

=============  ==========================  =================================
stack          place (um)                  channels (y, um)
=============  ==========================  =================================
north-west     x 9.60 to 695.09,           1,542.77 to 1,612.77 and
(streams 0-3)  y 1,323.00 to 2,357.08      2,067.31 to 2,137.31, open east
south-east     x 1,419.36 to 2,104.85,     227.33 to 297.33 and
(streams 4-7)  y 7.56 to 1,041.64          751.87 to 821.87, open west
=============  ==========================  =================================

The north-west stack stands on the notch's south line, flush with the west
edge. The south-east stack first stood flush with the notch's inner edge
(x = 1,319.04 um). The write bus then ran from the notch's inner corner down
the stack's side, and global routing left two edges there over capacity, so the
stack moved 100.32 um east, which leaves the bus a column of its own.

Clock pin. A wire to the deep end of a channel must enter at the mouth. From a
west-edge pin at height y, the north-west stack's upper channel (centre at
2,102.3 um, mouth at x = 700 um) is 700 + (2,102.3 - y) + 690 um away, and the
south-east stack's lower channel (centre 262.3 um, deep end at x = 2,104.85 um)
2,104.85 + (y - 262.3) um. The two balance at y = 825 um, where both are
2,667 um. ``clk_core`` takes that place, with ``rst_core_n`` below it, and the
test pins start at 1,100 um; the other rows keep their six-stream places
relative to the notch's south line.

Clock reach. On the first clock tree the slow-corner insertion to the farthest
SRAM clock pin, ``g_buffer[2]``'s B_CLK, is 1.672 ns on the placement estimate,
against the 2.3 ns above which the stacks or the pin would move before the
freeze (design review D-2). On the routed layout and the hand-off's extraction
the latest ``clk_core`` sink is a register of the interpolator's history
(``u_farrow_interpolator.g_history[7].taps[40]``) at 1.824 ns, and the SRAM
clock pins arrive before the registers around them (run
``2026-12-26_s8_pass1``), so the stacks and the pin stay.

Routing. Every clock net, 2,089 of them from the clock ports to the register and
SRAM pins, takes the clock routing rule at the end of the tree stage, so that
hold repair and routing see the wires that are built. Global routing keeps the
clock nets on Metal3 to Metal5. On Metal2, which carries most pin access, their
doubled spacing pushed edges beside the clock roots over capacity (one to four
per run), and above Metal2 the rule costs the pin-access layer nothing.

Spares. After timing-driven placement ``scripts/spare_base.py`` lays a
hexagonal lattice of 88 um circumradius over the placed logic and the SRAMs'
pin edges, moves each lattice point onto the logic cell nearest to it, and adds
centres until every target lies within 88 um of one. Each cluster has ECO 2's
mix and naming, its inputs tied inactive and its outputs open, and starts in
three short rows around its centre. Detailed placement makes them legal, and
the non-flop spares are kept from repair. The placed list is also written as
``build/s8/spare_cells.csv``, whose flops the scan checks exempt.

Spare clock gates (release 2.1). In the clock-gated build most leaf drivers
sit behind a gate, and already on release 2.0 the nearest ungated leaf with
room for a load lay up to 1.4 mm from a spare flop for ``clk_pkt`` and 1.7 mm
for ``clk_ref`` and ``clk_ring``. With ``spare_clock_gates`` set, as the gated
build's settings do, every cluster also holds one ``sg13g2_slgcp_1``
(``spare_<cluster>_gate0``), whose output net ``spare_<cluster>_gclk`` clocks
the cluster's two flops. The tree does not exist yet at placement, so the
gate's CLK goes on the clock root of its region's domain, the output of that
domain's clock mux. The region's domain is the one that most registers within
100 um of the cluster's centre belong to, so a cluster among the scheduler's
registers takes ``clk_core``. The tree builder then clocks the gate like the
functional ones and balances its branch. On the first gated layout it hung
each spare gate where a leaf buffer would stand, one level above the flops.
GATE and SCE are tied to the cluster's tie-low net, so the gate stays closed
in every mode and the spare flops draw no clock power. The gates themselves
still take the clock, about 2.3 uW each at the typical corner, or 0.5 mW for
232 of them against release 2.1's power target (OpenROAD's power report on
the trial's start layout, clock activity only, not the sign-off's check).
The timer takes a closed gate's output as a constant clock, so the spare
flops are no sinks in the clock tree check and count as unclocked in the
placement check, as they did with their clock pins tied low.

A change that uses a spare flop ties its gate's GATE to the cluster's
tie-high net in metal, or to an enable of its own, and the flop then arrives
with its domain (run ``2026-12-26_s8_gated_spare_trial``: 1.889 ns against a
``clk_pkt`` mean of 1.855 ns at the slow corner). Clusters that the ECO stage
adds after its repair come after the tree, so the stage puts each of their
gates on the nearest leaf of a domain's tree that drives fewer than eight
pins, and every spare flop has a built clock. The gate adds 8.16 um of row
and 30.84 um2 to a cluster (84.48 um and 319.33 um2 in all). The gated
build's placement puts 225 clusters (96 in ``clk_core``, 102 in ``clk_pkt``,
22 in ``clk_ring`` and 5 in ``clk_ref``), and its ECO stage nine more, whose
gates take leaves 13 to 145 um from their drivers. The L's utilization with
the spares is 0.5115. Spare coverage counts only complete clusters,
which in a build with ``SPARE_GATES = 1`` must hold the gate as well.

The outline, the SRAM places and the pins of this first full pass are frozen
in ``flow/frozen_floorplan_s8.txt``, and the floorplan check compares every
rebuild with it. Its bounding box, 2,427.84 x 2,415.42 um, is the sign-off's
``die_area_um2`` of 5,864,253 um2 (run ``2026-12-26_s8_pass1``).

Two own checks missed on the first full pass (run ``2026-12-26_s8_pass1``),
and the flow now closes both:

- Spare coverage. Repair put a few buffers on the west edge just below the
  north-west stack, up to 182 um from a cluster, in a place that held no logic
  when the clusters were placed (the setup repair moved ``rebuffer5409`` there
  by 290 um). The ECO stage now tops the clusters up after its last repair:
  ``scripts/spare_base.py --top-up`` keeps the placed clusters and adds one
  wherever a target is beyond 88 um, and the ties are routed with the repaired
  nets. On the second pass that added 6 clusters (234 in all) and left every
  target within 87.8 um. Taking every row near the logic as a target at
  placement instead would have needed 310 to 329 clusters.
- Noise. Four Gray-coded read-index bits into ``u_pkt_read_index_sync``,
  driven by small flops over long wires beside each other, and one inverter
  net of the test tree exceeded their thresholds (up to 1.338). Before routing
  each synchronizer input that a flop drives now gets a ``sg13g2_buf_4`` at
  the flop (47 nets), and the buffers and inverters inside the ``scan_en`` and
  ``test_mode`` trees that drive more of the tree take size 4 (1,179 cells).
  The worst ratio is then 0.971 on a test net and 0.696 on a synchronizer
  input. The clock nets' rule on these nets was tried first and put global
  routing over capacity at the north-west stack's corner and at the
  scheduler's selects.

Select padding. The epoch scheduler's stream selects, about 2,000 ``a22oi_1``
and ``nand4_1`` near (400, 1065) um fed by the per-stream state buses, asked
112 to 113% of what detailed routing fills with ease there, and with 35% of
Metal2 held back global routing left an edge over capacity on their nets. The
cells sat at 67% utilization, so the cause was their pin density: four or five
pins a cell on one row, each on a wide bus. The placement stage now pads cells
found by query (``placement_padding`` in the settings): one free site on each
side of every ``a22oi_1`` and ``nand4_1``, and two for the scheduler's selects.
Padding only the scheduler's cells moved the last track of overflow to the
register ring's read selects, which are the same kind of cell. With the
padding, the spot uses 0.728 of its Metal2 and Metal3 tracks (1.071 before),
the router's tightest area is the north-west stack's south-east corner (102%,
where the SRAM pins' wires turn), and global routing closes with 35% of Metal2
in hand, as on the six-stream block (run ``2026-12-26_s8_congestion``).

Closure. The padded placement moved every net, and the own checks on its
first build showed three things that the earlier passes had missed by luck.
Repair had buffered every spare cluster's tie-low net, since the tree stage
drops the tie nets' dont_touch; the later stages now set it again. Under the
crosstalk bound two setup paths through weak drivers on long wires missed by
up to 0.164 ns, although their slews met the Liberty's 2.5 ns: the ECO stage
now repairs every signal net slower than 0.8 ns at the slow corner, on
extracted wires (``signal_slew_limit``). And each rebuild left some net of the
noise bound at its threshold, first a synchronizer input in a bundle of
Gray-coded bits, then a tied clear, then a test net, because the size-4
drivers also set the edges that their neighbours see. The noise drivers are
now size 8 (``noise_buffer``, ``noise_tree_size``), and the trees that carry
the unused clears from tie cells take them on every driver
(``strong_tied_clears``). The worst ratio is then 0.840, on a synchronizer
input (run ``2026-12-26_release_2.0``).

Crosstalk sessions. The bound's sessions of releases 1.3 and 2.0 run in the
router's timer on the layout's database. That timer counts an output budget
from its reference pin's late arrival in a hold check, where the sign-off
takes the early one. On release 2.0 it read the shift-mode hold of
``m_axis_tdata[22]`` at the slow corner as 0.2466 ns against the sign-off's
0.4896 ns, which made that port the session's worst hold, 71.6 ps below the
sign-off's worst, and the bound's factor-1 check failed.
With ``CROSSTALK_TIMER=sta`` the sessions run in OpenSTA, as the hand-off
timing does, on the final netlist, the hand-off's mode SDCs and the hand-off
extraction, with the late and early parasitics written as SPEF copies
(integration notes, Crosstalk bound). On release 2.0's layout all nine
sessions then read the sign-off's factor-1 setup and hold to within the
rounding of their reports, the worst corrected setup is +0.072 ns and the
worst hold under the bound +0.050 ns, both in func at the slow corner, and
nothing misses (run ``2026-12-26_s8_crosstalk_opensta``). Layouts after 2.0
take ``CROSSTALK_TIMER=sta``. 1.3 and 2.0 keep the router's sessions, so that
their released checks do not change.

Clock gating (release 2.1)
--------------------------

Release 2.1 is the eight-stream block with its holding registers behind clock
gates, laid out again on 2.0's frozen outline, SRAM places and pins. The RTL,
the constraints and the checks are 2.0's. ``make VARIANT=s8_gated`` builds it
in ``build/s8_gated`` with ``flow/settings_s8_gated.tcl`` over 2.0's
settings, and its sign-off configuration is ``ingoda_tae_s8_gated``.

Where the power goes. On release 2.0 the workload draws 77.93 mW (func,
typical corner): 47.89 mW in the flops, 22.39 mW in the clock tree, 2.70 mW
in data buffers and delay cells, 3.85 mW in other logic and 0.97 mW in the
SRAMs (run ``2026-12-26_s8_power_breakdown``). Almost all of the flops' share
is internal power at their clock pins. 7,320 flops hold their own value
through a feedback select, 30.97 mW, and 6,414 of them (27.09 mW) sit in
groups of eight or more that share an enable net: the per-stream state and
counters of the sequence checker (1,779), the scheduler (1,529), the mapper
(1,144), the rate table (834), the write controller (679), the sample buffers
(476) and the parser (247). Each stream loads its state in few of its cycles,
so those clock pins toggle for nothing most of the time.

Gating plan. Synthesis infers the gates (``sg13g2_slgcp_1``, freed from the
kit's dont_use list for this build) wherever at least eight register bits
share a clock and an enable, so the RTL stays as released. The inference takes
no enable under the block's constraints, because every unit's clear is the
synchronized reset ORed with ``test_mode``, so the gated build is synthesized
against one period of 8.695 ns for all clocks, and the layout is timed and
repaired with the block's constraints as ever (run
``2026-12-26_s8_gated_trial_synthesis``). The enable of each gate is the
registered condition under which its registers load, with any synchronous
clear in it, and its test enable is ``scan_en``, which the floorplan stage
connects in place of the tie that synthesis leaves. Synthesis found no late
enable. These registers stay on the free clock:

=============================================  =====================================
registers                                      why
=============================================  =====================================
``m_axis_tdata``, ``m_axis_tuser``             output port registers
ingress and ring registers loaded from a port  port registers (``header_*``,
                                               ``stream_word``, ``context_rate``,
                                               ``address``, ``write_data``)
synchronizer stages                            no enable, and never gated
synchronized crossings: ``read_index_gray``,   crossing registers of the
``core_ready``, the message and time           sign-off configuration
crossings, local time, time set, snapshot
request and acknowledge toggles
sets under eight bits (162 bits)               a gate serves eight at least
=============================================  =====================================

The list is ``flow/ungated_registers.txt``. Synthesis reads it, and the
floorplan stage stops if any listed register sits behind an inferred gate.
The static crossings' sources (the snapshot copies and the stream
configuration) load only on a request or a write and are gated, as the
configuration registers have been since release 1.0.

Eight registers to a gate. Synthesis spreads a set over gates of eight at
most, the gate's fanout limit, and leaves some under eight. The first layout
joined each set behind one gate (252 gates), which the tree builder then
buffered with a tree of two levels of its own. It balanced every branch of
the domain to those, and ``clk_pkt``'s mean arrival at the slow corner rose to
2.31 ns (1.47 ns on 2.0). The floorplan stage therefore deals each set out
eight registers to a gate in the order of their names, which keeps a word's
bits together, and the few left over (under eight per set) keep the free clock
with a hold select on the same enable. The gated build then has 796 inferred
gates of eight registers (6,368 registers) and 385 registers on a hold select,
beside the RTL's 64 gates, and ``clk_pkt``'s mean arrival on the first tree is
1.97 ns and ``clk_core``'s 2.25 ns. The tree builder still puts one buffer
between a gate and its eight registers.

Scan inputs. In shift every domain's scan branch is held back to the deepest
domain's arrival, which the far notch and the gated branches make ``clk_pkt``'s,
about 3.0 ns at the slow corner. A ``clk_core`` chain's scan input is budgeted
from the port's edge in shift and half a period from the mean arrival in func,
so its hold needs about as much delay as the chain's first register's shift
arrival, and its func setup allows the period less half of it less the
register's lead on the mean func arrival, about 3.5 ns at the slow corner.
The later ``clk_core`` arrives in shift, the narrower that window. In the gated
build ``clk_core``'s branch may therefore stay up to 0.2 ns ahead of the
deepest domain (``scan_branch_lead``): with no lead the scan inputs' func
setup ended at -0.032 ns in the flow, and with 0.2 ns the spread over all four
domains in shift stays within the 0.6 ns of design review DR-8 (run
``2026-12-27_clock_tree_2.4``). The window stays narrow: the sign-off's worst
func setup is on ``scan_in[1]`` and its worst shift hold on ``scan_in[2]``.

Floorplan and routing. Synthesis of the gated build uses 6,780 ``a22oi_1``
where 2.0 used 11,859, since the gates take out the feedback selects, and the
L holds less than the 52% it was sized for: 0.4985 of the L at the floorplan
and 0.5115 with the spare clusters. The floorplan
check holds the gated build to the frozen record and to at most 53%
(``utilization_max``). The select padding of 2.0 was judged again at global
route: without it five edges were over the adjusted capacity, with the
scheduler's selects alone one, and with 2.0's padding none on the first
routes, so it stays. Metal2 keeps 30% in hand instead of 35%, and cells
within 50 um of the notch's inner corner, where ``clk_pkt``, its reset and the
ingress bus enter the L, are held to half density, as at the channel mouths
(six edges over there before, none after). The global router may still end one
track over the adjusted Metal2 capacity on a few edges at the TopMetal1 straps'
via columns while it reports free tracks there, and the gated build allows four
such edges (``groute_overflow_edges``), holding detailed routing to no
violation instead. The flow's extraction takes the per-metal factors above.

ECO stage. Its slew repair put a size-1 buffer before ``clk_pkt``'s clock mux
select, a leaf of the ``test_mode`` tree whose wire runs to the notch corner,
and the noise bound then found that net at 1.055 of its threshold. The gated
build's ECO stage runs the noise drivers again after its repairs and gives the
four clock muxes' select drivers size 8 (``eco_noise_drivers``).

Result. The release layout draws 46.97 mW on the workload run (77.93 on
2.0): the flops 23.29 mW (47.89), the clock tree above the gates 13.72 mW
(22.39) and the 860 gates 1.42 mW; the plan expected about 45 mW. The
interpolator's pipeline, which loads every cycle, and the ingress parser's
port registers are most of what stays on the free clock. Cell area is
1,477,923 um2 against 2.0's 1,511,664, and the floorplan check reads 49.85%
of the L at the floorplan and 51.15% with the spares (run
``2026-12-26_release_2.1``).

Repairs (release 2.2)
---------------------

Release 2.2 is release 2.1 laid out again from the repaired RTL
(specification, Sample index, Rate and Clocks, resets and modes; interface
description, Register ring) and with ``scan_en`` timed in capture, on the same
frozen outline, SRAM places and pins and with the same settings. The repairs
add five flops to the mapper, the ring node and local time, and take the
asynchronous reset off the ring's 1,280 bits of stream configuration and
``TIME_SET_SECONDS``, which clear at the fifth ``clk_ring`` edge after
``rst_ring_n`` rises.

Scan enable. The capture SDC times ``scan_en`` as data on ``scan_clk``, so
its change between shift and capture is checked at the 12,492 ``SCE`` pins,
at the test enables of the 860 clock gates and, through the SRAM wrappers, at
the 16 ``A_MEN`` and ``B_MEN`` pins. Release 2.1 held it at 0 in capture, so
no report timed it there. On 2.1's layout its setup has about 14 ns to
spare, but hold missed at register ring flops (3 at the slow corner, 5 at
typical and 15 at fast). The tree reaches them through only two inverters,
0.26 ns from the pin at the slow corner, while their clock, behind the ring's
gates, arrives 0.52 ns after the reference register's (0.18 ns at fast).
The gated build times capture in its repair, routing and ECO stages, and with
``scan_en`` free their hold passes put a delay cell (``sg13g2_dlygate4sd3_1``,
0.28 ns at the fast corner) behind the pin's inverter at the root of its tree,
which every ``scan_en`` endpoint sees, and ``sg13g2_buf_8`` cells ahead of
subtrees. Worst ``scan_en`` slack in capture, in ns, on 2.1's layout and on
2.2's, from OpenSTA on the hand-off extraction (``make scan-enable-paths``; on 2.1's
layout it reads the sign-off's worst capture hold to 0.1 ps):

========  =============  =============  =============  =============
corner    setup, 2.1     hold, 2.1      setup, 2.2     hold, 2.2
========  =============  =============  =============  =============
slow      +13.934        -0.073         +14.238        +0.894
typical   +15.701        -0.082         +15.961        +0.502
fast      +16.712        -0.091         +16.845        +0.318
========  =============  =============  =============  =============

Result. The release layout draws 46.26 mW on the workload run (46.97 on 2.1)
with 1,468,193 um2 of cells (1,477,923), and the floorplan check reads 49.79%
of the L at the floorplan and 51.08% with the spares. ``clk_core``'s
insertion at the slow corner fell from 2.292 to 2.161 ns, so the functional
output paths keep +0.493 ns of setup there (+0.156 on 2.1). The spread of the
four domains' clock arrivals in shift is 0.825 ns at the slow corner, still
over the 0.6 ns above (run ``2026-12-27_release_2.2``).


Repairs (release 2.3)
---------------------

Release 2.3 is release 2.2 laid out again from the RTL with the timestamp
mapper's decision copy and the ring's time set handshake repaired
(specification, Ingress and parsing; interface description, Register map),
on the same frozen outline, SRAM places and pins. The repairs add 26 flops.
Synthesis, placement, the clock tree and routing run with 2.2's settings.
The ECO stage of the gated build does two more things.

Crosstalk hold. The crosstalk bound finds a few parser registers behind
``s_axis_tdata`` short of hold in func at the slow corner, by hundredths of a
nanosecond, with nanoseconds of setup under the bound. The bound's REPAIR
lines for the layout are kept in a list, and the ECO stage puts a
``sg13g2_dlygate4sd1_1`` in front of each listed pin after its hold repair.
The list is an input of the stage, so the layout does not follow a later
analysis. 2.3's list (seven registers, from its first layout) is
``flow/crosstalk_hold_repairs_s8_gated.txt``, which builds 2.3 at commit
4b5be3e; 2.4's is below.

Test tree drivers. Capture times ``scan_en``, so the hold repair after the
clock tree put a delay cell right behind the pin's inverter. The noise
drivers' walk stops at cells other than buffers and inverters, so before
routing it sized only 19 cells of the test trees (1,248 on 2.2), and six
leaf nets of 220 to 510 um on size-1 buffers went over their noise threshold,
by up to 1.44 times in capture at the slow corner. Sizing the whole tree
before routing left three gcell edges over capacity, one more than allowed.
The ECO stage therefore walks through delay cells, sizes every inner driver
and each leaf whose net spans more than 100 um to ``sg13g2_buf_8`` (1,650
cells on this layout) and routes their nets again (5,302 nets, no router
marker). The worst test net then reaches 0.926 of its threshold, in capture
at the fast corner.

Result. The release layout draws 47.69 mW on the workload run (46.26 on 2.2)
with 1,482,205 um2 of cells (1,468,193), and the floorplan check reads 49.74%
of the L at the floorplan and 51.03% with the spares (run
``2026-12-27_release_2.3``).


Clock tree (release 2.4)
------------------------

Release 2.4 is release 2.3's netlist and placement with the clock trees built
again, on the same frozen outline, SRAM places and pins.

Tree. The tree builder holds its skew limit by delaying whole branches where
it can. On this placement at 0.2 ns it delayed every ``clk_core`` branch
behind chains of single-fanout buffers to the depth of the interpolator's
history gates' trees, the deepest below any gate, and the last sink arrived
2.77 ns after the pin at the slow corner, over the 2.7 ns above. Above 0.2 ns
it builds the plain balanced tree, whose insertion came out between 2.15 and
2.50 ns for limits of 0.25 to 0.4 ns. The gated build takes 0.3 ns
(``cts_max_skew``), half of the 0.6 ns that a domain may spread. In shift
``clk_core``'s scan branch then leads the deepest domain by up to 0.2 ns (see
Scan inputs above).

Routing. After the hold repair on global routes the global router leaves
four Metal2 edges a track over the adjusted capacity, all at TopMetal1 via
columns, and detailed routing ends with no violation.

Crosstalk hold. On this layout without the ECO stage's delay cells the bound
leaves two parser registers short of hold in func at the slow corner,
``header_seconds[17]`` by 0.060 ns and ``line_data[17]`` by 0.038 ns, with
at least 2.54 ns of setup. Their REPAIR lines are
``flow/crosstalk_hold_repairs_2.4.txt`` (run ``2026-12-27_clock_tree_2.4``).

Result. The release layout draws 47.27 mW on the workload run (47.69 on 2.3)
with 1,474,590 um2 of cells (1,482,205). At the slow corner ``clk_core``'s
last sink arrives 2.181 ns after its pin and ``clk_pkt``'s 1.840 ns, no
domain spreads over 0.388 ns, and the spread over all domains in shift is
0.388 ns. The floorplan check reads 49.74% of the L at the floorplan and
51.03% with the spares, as on 2.3 (run ``2026-12-27_release_2.4``).
