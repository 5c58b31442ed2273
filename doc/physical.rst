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
way against ``scan_clk``.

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
