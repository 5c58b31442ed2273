Ingoda-TAE integration notes
============================

Ingoda-TAE is delivered as one flat hard macro in IHP SG13G2, an L-shaped
block with the packet engine in its notch. It takes the packet engine's
AXI4-Stream on ``clk_pkt`` and drives the modem bank's AXI4-Stream on
``clk_core``, and it is configured over the register ring on ``clk_ring``.
This page and the views below are what the chip needs to place, feed, time and
test it. What each port and register does is in the interface description.

Every figure on this page was taken from the signed-off layout of release 1.2
(ECO 2) in the release run ``2026-12-25_release_1.2`` (RTL frozen at
9dd4440), from the views that ``make handoff`` wrote from it or from the make
target that the text names, unless the text names another run. ECO 2 added
spare cells, their tie nets and twelve delay cells to release 1.1's layout,
and no released cell, pin or wire changed. The tables marked as
written by ``scripts/integration_tables.py`` are generated from the views by
``make handoff-tables`` and committed with the page. Release 2.0, the
eight-stream derivative, has a section of its own near the end with its own
figures.

Views
-----

``make handoff`` writes them into ``build/handoff/`` from the layout of ECO 2
(``build/eco2/final``):

===================================  ====================================================
file                                 content
===================================  ====================================================
``ingoda_tae.gds``                   the block with the kit's cells and SRAMs merged in,
                                     pins on their metal's drawing and pin datatypes
``ingoda_tae.lef``                   abstract: outline, signal and supply pins,
                                     obstructions
``ingoda_tae_slow.lib``              timing model at 1.08 V, 125 C
``ingoda_tae_typ.lib``               timing model at 1.20 V, 25 C
``ingoda_tae_fast.lib``              timing model at 1.32 V, -40 C (SRAMs at -55 C, the
                                     kit's only fast view of them)
``ingoda_tae_shift_slow.lib``        scan shift timing model at 1.08 V, 125 C
``ingoda_tae_shift_fast.lib``        scan shift timing model at 1.32 V, -40 C
``ingoda_tae_capture_slow.lib``      scan capture timing model at 1.08 V, 125 C
``ingoda_tae_capture_fast.lib``      scan capture timing model at 1.32 V, -40 C
``ingoda_tae.v``                     final netlist, scan chains stitched
``ingoda_tae_slow.spef``             parasitics of the slow corner
``ingoda_tae_typ.spef``              parasitics of the typical corner
``ingoda_tae_fast.spef``             parasitics of the fast corner
``ingoda_tae_func.sdc``              functional constraints
``ingoda_tae_shift.sdc``             scan shift constraints
``ingoda_tae_capture.sdc``           scan capture constraints
``ingoda_tae_<mode>_<corner>.sdc``   the constraints of one mode at one corner, nine files
                                     (``ingoda_tae_func_slow.sdc`` and so on), read with
                                     nothing set before them (see Constraints)
``hold_repair.rpt``                  hold-repair cells by pass and corner, and the worst
                                     hold slack after repair
``ingoda_tae.spares.csv``            spare cells, their tie nets and clock access (see
                                     Spare cells)
===================================  ====================================================

The three SPEF files are the sign-off's parasitics of this layout. The layout
is extracted once with the kit's OpenRCX rules and the technology LEF's cut
resistances. The slow file scales every capacitance by 1.12 and the fast one
by 0.88 (through ``*C_UNIT``), and resistance is nominal in all three, which
is how the sign-off times its slow and fast corners. On this layout the files
are equal to the sign-off run's own, line for line. Coupling capacitances are
in the files. The block's own timing counts them as grounded, and a bound on
what switching neighbours can do is given under Crosstalk bound.

Each Liberty model is written in a session that loads only its own mode and
corner, on that corner's SPEF, with the clock trees built and propagated. With
several corners in one session the fast model would take the slow delays. The
models come from the hand-off constraints of their mode without the
``set_driving_cell`` lines, so arcs count from the block's pins with no
outside driver. They carry no clock uncertainty, and their clock-to-output
arcs carry no on-chip-variation derate (the SDC's 5% derate adds 0.13 ns to
the slowest ``m_axis`` output at the slow corner). The writer leaves out
exceptions with ``-through`` or ``-to``, which can only make a model tighter.
The functional mode has a model at each of the three corners, and shift and
capture have one each at slow and fast (see Test below).

Outline and placement
---------------------

The die is an L of 3,633,826 um2 inside a box of 2217.60 x 2184.84 um, with
its origin at the south-west corner. The notch is the north-east quarter,
from (1108.80, 1092.42) to (2217.60, 2184.84), so it is 1108.80 um wide and
1092.42 um high, and the L's outline runs through (0, 0), (0, 2184.84),
(1108.80, 2184.84), (1108.80, 1092.42), (2217.60, 1092.42) and (2217.60, 0).
The rows keep 9.6 um (x) and 7.56 um (y) from the die edge.

The LEF gives the L as a polygon on the ``OVERLAP`` layer and leaves the notch
free on every layer. Over the L it holds obstructions on Metal1 to TopMetal1
and none on TopMetal2, which is left to the chip. A placer that takes a macro
as its bounding box will see the notch as taken, so the packet engine needs
the notch declared free in the chip's floorplan (a placement region, or a
cut-out of the macro's halo).

Pins
----

Signal pins are 0.2 x 0.8 um on Metal2 on horizontal edges and 0.8 x 0.2 um on
Metal3 on vertical edges, on the routing tracks. Positions are pin centres
along the edge, x on south-facing edges and y on west-facing ones. The notch's
south side is the horizontal edge at y = 1092.42 that faces the packet engine,
and its west side the vertical edge at x = 1108.80.

.. begin generated pins
   Written by scripts/integration_tables.py from ingoda_tae.lef.

==========================  ========================  ======  ===============  ===============  ============
ports                       edge                      layer   first (um)       last (um)        pitch (um)
==========================  ========================  ======  ===============  ===============  ============
**ingress**
clk_pkt                     notch south (y 1092.42)   Metal2  1128.96
rst_pkt_n                   notch south (y 1092.42)   Metal2  1134.72
s_axis_tvalid               notch south (y 1092.42)   Metal2  1140.96
s_axis_tlast                notch south (y 1092.42)   Metal2  1146.72
s_axis_tready               notch south (y 1092.42)   Metal2  1152.96
s_axis_tdata[0:15]          notch south (y 1092.42)   Metal2  [0] 1158.72      [15] 1248.96     5.76 to 6.24
s_axis_tdata[16:31]         notch west (x 1108.80)    Metal3  [16] 1112.58     [31] 1202.46     5.88 to 6.30
**egress**
m_axis_tvalid               south (y 0)               Metal2  356.64
m_axis_tuser[0:32]          south (y 0)               Metal2  [0] 362.40       [32] 554.40      5.76 to 6.24
m_axis_tdata[0:31]          south (y 0)               Metal2  [0] 560.64       [31] 746.40      5.76 to 6.24
**core clock and reset**
clk_core                    west (x 0)                Metal3  1072.26
rst_core_n                  west (x 0)                Metal3  1066.38
**reference**
clk_ref                     west (x 0)                Metal3  491.40
rst_ref_n                   west (x 0)                Metal3  485.52
pps                         west (x 0)                Metal3  479.64
**register ring**
clk_ring                    west (x 0)                Metal3  327.60
rst_ring_n                  west (x 0)                Metal3  321.72
ring_frame_in               west (x 0)                Metal3  315.84
ring_data_in[0:7]           west (x 0)                Metal3  [0] 309.54       [7] 267.54       5.88 to 6.30
ring_frame_out              west (x 0)                Metal3  261.66
ring_data_out[0:7]          west (x 0)                Metal3  [0] 255.78       [7] 213.78       5.88 to 6.30
**test**
scan_clk                    west (x 0)                Metal3  807.24
scan_en                     west (x 0)                Metal3  813.12
test_mode                   west (x 0)                Metal3  819.42
scan_in[0:7]                west (x 0)                Metal3  [0] 801.36       [7] 759.36       5.88 to 6.30
scan_out[0:7]               west (x 0)                Metal3  [0] 753.48       [7] 711.48       5.88 to 6.30
==========================  ========================  ======  ===============  ===============  ============

.. end generated pins

The ingress pins start at the notch's inner corner and run outward along both
of its sides.

Supply
------

``VDD`` and ``VSS`` are TopMetal1 straps, 5 um wide, 22 of each net at a
100 um pitch. ``VDD`` straps are centred at x = 34.6 + 100k um and ``VSS``
straps 50 um further on. The eleven straps of each net in the west arm run the
arm's full height (y from about 7 to 2178 um), and the eleven in the south-east
arm end at y = 1090.78 um, below the notch.

The sign-off's static drop is 0.15% (1.81 mV) on ``VDD`` at 66.6 mW, the
power of the workload run, with the grid fed at every TopMetal1 pin along its
whole length. Release 1.1 showed the same, and release 1.0, without decap
cells, 0.08% (1.00 mV) at 66.5 mW. The fill holds 79,097 ``sg13g2_decap_8``
and 10,400 ``sg13g2_decap_4``, which leak about 70 uW at the typical corner.
The specification allows 3% per rail in the block.

The rise is an artefact of the drop analysis, not a change of the grid
(run record ``2026-12-25_static_drop``). ECO 1 left every supply wire and via
in place, and the analysis gives both layouts the same cell currents and the
decap cells none. It merges the rail with the cells' ``VDD`` pin shapes and
slices Metal1 into strips across the rail. Where the first finger of a
decap_8 overlaps the last finger of an ``sg13g2_sdfrbpq_1`` across the shared
rail by 5 nm, the strip between them is counted as a 5 nm wide wire, 1.42 um
long, of 38 ohm. Two such strips on the rail at y = 449.82 um, at x = 946.75
and 1021.63 um, carry the 75 uA of the clock buffers between them, so the drop
there steps up by about 1.4 mV and reaches 1.81 mV at x = 1003 um, where
release 1.0 had 0.42 mV. In metal the fingers only widen the rail. Of the
66,849 cells that draw current, 65,494 moved by 0.1 mV or less, and the worst
of them shows 1.04 mV at release 1.0's worst spot (x = 1509, y = 617 um),
which is the better estimate of the real drop. ``VSS`` shows 0.06% in both
releases. Release 1.2's figure (1.81 mV) is the same within 0.01 mV, and an
ECO 2 layout without the delay cells showed the same two strips; the strips
of the released 1.2 layout were not traced again.

The chip should cross every one of the 44 straps with its TopMetal2 straps, at
the block's 100 um pitch or finer, with vias at every crossing. A chip that
feeds fewer straps sees more drop in the block, and the drop from the chip's
pads to these pins adds to it. TopMetal2
lines over the block that are wider than 5 um and run side by side for over
50 um need 5 um between them (the kit's rule TM2.bR).

Clocks
------

========  =========  ==========================  =====================
clock     period     source                      pin
========  =========  ==========================  =====================
clk_core  8.695 ns   pad, 115 MHz                west edge
clk_pkt   10 ns      packet engine, 100 MHz      notch, south side
clk_ref   100 ns     disciplined reference pad   west edge
clk_ring  40 ns      chip, 25 MHz                west edge
scan_clk  40 ns      tester, shift and capture   west edge
========  =========  ==========================  =====================

The four functional clocks are asynchronous to each other. Every crossing
inside the block passes a synchronizer, a handshake or a static register, and
needs nothing from the chip. Each clock's insertion delay from its pin to the
registers is inside the Liberty models as the clock tree paths below, read at
a 0.1 ns transition on the clock pin.

.. begin generated clock insertion
   Written by scripts/integration_tables.py from ingoda_tae_slow.lib, _typ.lib and _fast.lib.

==============  ========  ===========  ===========
clock           corner    earliest     latest
==============  ========  ===========  ===========
``clk_core``    slow      1.528        1.768
                typical   0.995        1.176
                fast      0.686        0.818
``clk_pkt``     slow      1.418        1.654
                typical   0.920        1.059
                fast      0.622        0.725
``clk_ref``     slow      0.804        0.868
                typical   0.525        0.575
                fast      0.362        0.398
``clk_ring``    slow      1.144        1.250
                typical   0.743        0.807
                fast      0.503        0.549
==============  ========  ===========  ===========

.. end generated clock insertion

The flow's own clock report of the same layout (``make clock-report``) puts
``clk_pkt``'s 5,291 sinks between 1.477 and 1.717 ns at the slow corner
(mean 1.652) and between 0.621 and 0.724 ns at the fast one, with the SDC's
sg13g2_buf_4 driving the pin. In shift, ``scan_clk`` reaches all 10,429 sinks
between 2.598 and 2.979 ns at the slow corner.

``clk_pkt`` needs the chip's care most. The packet engine launches ingress
data 0.5 to 4.0 ns after its clock, and the block's budget counts that window
from the edge at the block's ``clk_pkt`` pin. With the specification's
uncertainty (0.3 ns setup, 0.05 ns hold) and the arcs in the next section, and
with no wire delay between the two, the edge at the block's ``clk_pkt`` pin may
come at most 0.302 ns before and at most 0.347 ns after the edge at the packet
engine's clock pin. The first bound comes from the slow corner's setup, the
second from the fast corner's hold. The chip's tree must
balance the two pins against each other, and not the block's registers against
the packet engine's, because the block's insertion is already inside its arcs.
A tree builder that adds the block's insertion to its sink would deliver the
block's edge about 1.6 ns early and break setup. For ``clk_core``, the block's
pin may lag the modem bank's clock by up to 1.472 ns (slow) and lead it by up
to 0.645 ns (fast).

Timing at the pins
------------------

The budgets are those of the specification, as the functional SDC applies them
at the block's pins against the clock's edge at its own pin. An input's setup
must be at most the period less its latest launch, and its hold at most its
earliest launch. An output's clock-to-output must be at most the period less
the receiver's setup, and at least the receiver's hold. The arcs are the worst
over every bit of the ports, at a 0.1 ns transition on clock and data pins and
20 fF on each output, and exclude the clock uncertainty, which the chip adds.

.. begin generated input timing
   Written by scripts/integration_tables.py from ingoda_tae_slow.lib, _typ.lib and _fast.lib.

==============================  ========  ====================  ========  ========  ========
ports                           corner    setup                 at most   hold      at most
==============================  ========  ====================  ========  ========  ========
s_axis_tdata, tvalid, tlast     slow      5.399                 6.000     0.026     0.500
                                typical   3.278                           0.066
                                fast      2.110                           0.098
ring_data_in, ring_frame_in     slow      4.190                 22.000    -0.818    0.000
                                typical   2.559                           -0.488
                                fast      1.670                           -0.315
==============================  ========  ====================  ========  ========  ========

.. end generated input timing

.. begin generated output timing
   Written by scripts/integration_tables.py from ingoda_tae_slow.lib, _typ.lib and _fast.lib.

==============================  ========  ====================  ========  ========  ========
ports                           corner    clock-to-output, max  at most   min       at least
==============================  ========  ====================  ========  ========  ========
s_axis_tready                   slow      2.773                 4.000     2.734     0.500
                                typical   1.759                           1.737
                                fast      1.188                           1.179
m_axis_tdata, tuser, tvalid     slow      2.612                 4.345     2.317     0.300
                                typical   1.639                           1.474
                                fast      1.089                           0.995
ring_data_out, ring_frame_out   slow      2.258                 22.000    1.922     0.000
                                typical   1.431                           1.219
                                fast      0.967                           0.826
==============================  ========  ====================  ========  ========  ========

.. end generated output timing

For example, ``s_axis`` setup at the slow corner leaves 6.000 - 5.398 =
0.602 ns, and after the 0.3 ns uncertainty 0.302 ns of slack remain. The
block's own sign-off times every input as driven by sg13g2_buf_4 and every
output as loaded with 20 fF. In shift, the scan ports are budgeted 10 ns each
way against ``scan_clk`` at the pin. ``pps`` is sampled on ``clk_ref`` and
must be high and low for at least 200 ns (two ``clk_ref`` periods).

Resets
------

Each domain has its own active-low reset. A reset is asserted asynchronously
and released through a two-stage synchronizer in its domain, and its clock must
run while it is asserted. The resets may come in any order and may overlap.

==============  ========  =============  =============================================
reset           clock     at least       while asserted and after release
==============  ========  =============  =============================================
``rst_pkt_n``   clk_pkt   40 ns          ``s_axis_tready`` is low until the third
                                         ``clk_pkt`` edge after release
``rst_core_n``  clk_core  35 ns          ``m_axis_tvalid`` is low, and every enabled
                                         stream stops
``rst_ref_n``   clk_ref   400 ns         local time restarts, and every stream that
                                         is not idle stops
``rst_ring_n``  clk_ring  160 ns         ``ring_data_out`` and ``ring_frame_out`` are low
                                         until the second ``clk_ring`` edge after release,
                                         and every stream is disabled
==============  ========  =============  =============================================

The minimum is four cycles of the reset's own clock. It covers both
synchronizer stages and every handshake that the reset must clear. What each
reset clears and what the other domains see is in the specification (Clocks,
resets and modes). The SRAM contents survive every reset.

Test
----

Scan test runs on ``scan_clk`` at 25 MHz with ``test_mode`` held high. A
clock mux at each domain's root then selects ``scan_clk``, so all four domains
run on it, and every synchronized reset is held inactive. The functional
clocks may stay idle. ``rst_pkt_n``, ``rst_core_n``, ``rst_ref_n`` and
``rst_ring_n`` must be held high through shift and capture.

Scan shift
~~~~~~~~~~

In shift ``scan_en`` is high as well. Every flop takes its scan input, the
clock gates are open, and the SRAMs' enables are held off by ``scan_en``, so
no shift cycle writes or reads an SRAM. Change ``scan_in`` and sample
``scan_out`` at the falling edge of ``scan_clk``, half a period from the
shift. A chain of length L shows the bit shifted in at cycle k
on its ``scan_out`` at cycle k + L.

=====  ===========  ======  ========================
chain  domain       flops   ports
=====  ===========  ======  ========================
0      clk_core     1,297   scan_in[0], scan_out[0]
1      clk_core     1,297   scan_in[1], scan_out[1]
2      clk_core     1,295   scan_in[2], scan_out[2]
3      clk_pkt      1,762   scan_in[3], scan_out[3]
4      clk_pkt      1,762   scan_in[4], scan_out[4]
5      clk_pkt      1,761   scan_in[5], scan_out[5]
6      clk_ring     1,098   scan_in[6], scan_out[6]
7      clk_ref      145     scan_in[7], scan_out[7]
=====  ===========  ======  ========================

The lengths are from the scan flush simulation of the final netlist
(``make check-scan-flush``), which passed 256 bits through every chain. All
10,417 scan flops are on a chain. A full load takes 1,762 cycles, 70.5 us at
25 MHz. Each chain stays inside one domain and none ends on a synchronizer's
first stage. Chains are stitched by location, so their order changes with
every layout. ``scan_out`` follows the last flop of its chain in every mode,
so in the functional mode it toggles and must be left unused there.

Scan capture
~~~~~~~~~~~~

In capture ``test_mode`` stays high and ``scan_en`` is low. Every clock mux
still passes ``scan_clk`` (40 ns) to all four domains and the resets stay held
off, but every flop takes its functional input, and the clock gates follow
their functional enables. The SRAMs' enables are gated by ``scan_en`` alone,
so they also follow their functional requests: a capture cycle can write or
read an SRAM. Patterns must therefore do one of two things:

- load every stream's write and read requests low (``port_a_write``,
  ``port_b_read`` and ``port_b_write`` of each ``sample_buffer``), so that no
  SRAM is enabled, or
- mask the read-data registers (``captured_data`` of each ``sample_buffer``)
  wherever a loaded state can read an SRAM.

A loaded state that writes and reads one address on one ``scan_clk`` edge
leaves the read register at X, and the SRAM wrapper's single-access assertion
can fire in a capture simulation. This is expected in capture and is no fault
of the functional design.

Every functional path, the crossings between the domains included, is a
single-clock path on ``scan_clk`` in capture. A launch in the shallow
``clk_ref`` or ``clk_ring`` branch that is captured in the deep ``clk_core``
branch turns the branches' difference in insertion into hold, so capture is
timed at all three corners like the other modes.

Test-mode timing
~~~~~~~~~~~~~~~~

The scan ports are budgeted 10 ns each way against the edge at the
``scan_clk`` pin, in shift and in capture. The functional data ports are
budgeted 20 ns each way against the registers' mean arrival of ``scan_clk``
in both modes. At the pin their budget therefore moves with the corner: with
a mean arrival of M, an input's setup may be at most 40 - 20 - M ns and its
hold at most M, and an output's clock-to-output may be at most 40 - 20 + M and
must be at least M. The means are in the reference-pin table under
Constraints (M = 2.673 ns at slow and 1.107 ns at fast in both modes).

``scan_en`` falls before the capture edge and rises after it, so capture times
it as data on ``scan_clk`` into every scan flop's ``SCE``, every clock gate's
test enable and, through each SRAM wrapper, the macro's ``MEN``. It has the
functional data ports' budget, 20 ns each way against the registers' mean
arrival. A tester that changes ``scan_en`` at the falling edge of ``scan_clk``,
as it changes ``scan_in``, meets that budget at every corner, since 20 ns lies
between M and 20 + M. Shift and func hold ``scan_en`` constant and give it no
budget. The capture models of a layout built with these constraints carry its
setup and hold arcs against ``scan_clk``, and the generated tables below do
not list it.

The tables below are the worst arcs of the test-mode models against
``scan_clk`` over every bit, under the same conditions as the functional
tables, from the release run. The models also carry
``set_max_delay`` arcs from the resets and ``pps``, which have no budget at
the chip.

.. begin generated test input timing
   Written by scripts/integration_tables.py from ingoda_tae_shift_slow.lib, _shift_fast.lib, _capture_slow.lib and _capture_fast.lib.

==============================  ========  ========  ====================  ========  ========  ========
ports                           mode      corner    setup                 at most   hold      at most
==============================  ========  ========  ====================  ========  ========  ========
s_axis_tdata, tvalid, tlast     shift     slow      4.390                 17.327    1.141     2.673
                                          fast      1.719                 18.893    0.530     1.107
                                capture   slow      4.390                 17.327    1.141     2.673
                                          fast      1.719                 18.893    0.530     1.107
ring_data_in, ring_frame_in     shift     slow      2.659                 17.327    0.873     2.673
                                          fast      1.029                 18.893    0.392     1.107
                                capture   slow      2.659                 17.327    0.873     2.673
                                          fast      1.029                 18.893    0.392     1.107
scan_in                         shift     slow      2.838                 30.000    -0.341    0.000
                                          fast      1.109                 30.000    -0.100    0.000
                                capture   slow      2.838                 30.000    -0.341    0.000
                                          fast      1.109                 30.000    -0.100    0.000
==============================  ========  ========  ====================  ========  ========  ========

.. end generated test input timing

.. begin generated test output timing
   Written by scripts/integration_tables.py from ingoda_tae_shift_slow.lib, _shift_fast.lib, _capture_slow.lib and _capture_fast.lib.

==============================  ========  ========  ====================  ========  ========  ========
ports                           mode      corner    clock-to-output, max  at most   min       at least
==============================  ========  ========  ====================  ========  ========  ========
s_axis_tready                   shift     slow      3.835                 22.673    3.795     2.673
                                          fast      1.600                 21.107    1.591     1.107
                                capture   slow      3.835                 22.673    3.795     2.673
                                          fast      1.600                 21.107    1.591     1.107
m_axis_tdata, tuser, tvalid     shift     slow      3.675                 22.673    3.379     2.673
                                          fast      1.528                 21.107    1.434     1.107
                                capture   slow      3.675                 22.673    3.379     2.673
                                          fast      1.528                 21.107    1.434     1.107
ring_data_out, ring_frame_out   shift     slow      3.869                 22.673    3.532     2.673
                                          fast      1.642                 21.107    1.500     1.107
                                capture   slow      3.869                 22.673    3.532     2.673
                                          fast      1.642                 21.107    1.500     1.107
scan_out                        shift     slow      4.309                 30.000    3.286     0.000
                                          fast      1.779                 30.000    1.356     0.000
                                capture   slow      4.309                 30.000    3.286     0.000
                                          fast      1.779                 30.000    1.356     0.000
==============================  ========  ========  ====================  ========  ========  ========

.. end generated test output timing

For example, ``s_axis_tdata`` in shift at the fast corner needs 1.718 ns of
setup before the edge at the pin, and its budget leaves 40 - 20 - 1.107 =
18.893 ns. The shift and capture models agree at every port to the
picosecond.

Constraints
-----------

============  ==================================================================
SDC           content
============  ==================================================================
``func``      the four functional clocks with the specification's uncertainty
              (3% of the period for setup, 50 ps for hold), 5% derates early and
              late, ``test_mode`` and ``scan_en`` held at 0, sg13g2_buf_4 on
              every input and 20 fF on every output, the pin budgets above,
              scan ports as paths of their chain's domain against the mean
              arrival, maximum delays on the resets, ``pps`` and every
              crossing, and no hold check across crossings or from the
              asynchronous inputs
``shift``     ``scan_clk`` at 40 ns, ``test_mode`` and ``scan_en`` held at 1,
              scan ports 10 ns each way at the pin, functional data ports 20 ns
              against the registers' mean clock arrival, maximum delays on the
              resets and ``pps``
``capture``   ``scan_clk`` at 40 ns, ``test_mode`` held at 1, the same port
              budgets as shift, ``scan_en`` as data with the functional data
              ports' budget, maximum delays on the resets and ``pps``, and
              every crossing timed, setup and hold, as an ordinary ``scan_clk``
              path
============  ==================================================================

The hand-off SDCs are written by ``scripts/handoff_sdc.py`` from the
constraints that the sign-off reads, and say so in their first lines. They
read no other file. Two Tcl variables must be set before a file is read:

- ``clock_tree_built`` set to 1 propagates the clocks, as a chip-level run
  needs.
- ``ingoda_tae_corner`` set to ``slow``, ``typ`` or ``fast`` picks the
  reference pins of that corner. A file read without it stops with an error.

A timer that reads one file per scenario can take the scenario's own file
instead, which needs neither variable. ``make handoff-1.3`` writes the views
of the layout in ``ECO3_DIR`` (ECO 3's by default) into ``ECO3_HANDOFF_DIR``
as ``make handoff`` does, and beside the three mode files one file for each
mode and corner, ``ingoda_tae_<mode>_<corner>.sdc`` (``ingoda_tae_func_slow.sdc``
and so on, nine in all). Each has its corner's reference pins written in and
propagates the clocks, since the block is routed. Otherwise it is the mode
file line for line.

Budgets against the mean clock arrival are the functional mode's scan ports,
the test modes' functional data ports and ``scan_en`` in capture. The sign-off counts them from the
clock pin of the register that lies nearest the mean arrival of the clock's
registers at the corner being timed (``-reference_pin``). The hand-off files
name that pin for each corner. The mean moves a lot between corners: for
``clk_pkt`` it is 1.569 ns at slow and 0.656 ns at fast. A budget typed as one
number from the slow corner would therefore make fast-corner hold optimistic
by 0.91 ns.

We measure the pins on the layout's extracted wires, in one OpenROAD session
for each mode and corner with the signed-off constraints. Every rising-edge
register that the clock reaches uninverted counts, and the SRAMs do not. Each
arrival is taken midway between its early and late edge, as the sign-off
takes it, and the mean is over all of them. The pin nearest the mean then goes
into the file for that corner. On the release layout all 15 pins are the ones
that the sign-off's own sessions picked. The table below comes from the
release run.

.. begin generated reference pins
   Written by scripts/integration_tables.py from the hand-off SDC writer's tables.

=======  ==========  ========  =========  ==========  ====================================================================
mode     clock       corner    registers  mean (ns)   reference pin, offset from the mean (ps)
=======  ==========  ========  =========  ==========  ====================================================================
func     clk_core    slow      3,889      1.651       ``u_output_stage.m_axis_tuser[5]$_DFFE_PP0P_/CLK``, -0.03
                     typical              1.053       ``u_epoch_scheduler.rate[48]$_DFFE_PP0P_/CLK``, -0.01
                     fast                 0.716       ``u_farrow_interpolator.stage_mu[7][3]$_DFF_P_/CLK``, -0.01
func     clk_pkt     slow      5,285      1.569       ``u_sequence_checker.newest_count[8]$_DFFE_PP0P_/CLK``, +0.00
                     typical              0.983       ``u_timestamp_mapper.descriptor_index[43]$_DFFE_PP0P_/CLK``, -0.00
                     fast                 0.656       ``u_write_controller.sample_data[29]$_DFFE_PP_/CLK``, +0.00
func     clk_ref     slow      145        0.784       ``u_local_time.snapshot_seconds[4]$_DFFE_PP0P_/CLK``, +0.00
                     typical              0.498       ``u_local_time.snapshot_ticks[21]$_DFFE_PP0P_/CLK``, +0.00
                     fast                 0.337       ``u_local_time.snapshot_seconds[14]$_DFFE_PP0P_/CLK``, -0.01
func     clk_ring    slow      1,098      1.154       ``u_register_ring.address[13]$_DFFE_PP0P_/CLK``, -0.01
                     typical              0.728       ``u_register_ring.gen_bank[3].bank_epoch_seconds[30]$_DFF_PP0_/CLK``, -0.01
                     fast                 0.486       ``u_register_ring.gen_bank[2].bank_epoch_picoseconds_low[20]$_DFF_PP0_/CLK``, +0.00
shift    scan_clk    slow      10,417     2.673       ``u_farrow_interpolator.g_channel[1].h1[4]$_DFF_P_/CLK``, -0.01
                     typical              1.662       ``u_farrow_interpolator.snapshot_zero_filled[62]$_DFFE_PP0P_/CLK``, +5.26
                     fast                 1.107       ``g_buffer[4].u_sample_buffer.port_a_address[1]$_DFFE_PP0P_/CLK``, -10.69
capture  scan_clk    slow      10,417     2.673       ``u_farrow_interpolator.g_channel[1].h1[4]$_DFF_P_/CLK``, -0.01
                     typical              1.662       ``u_farrow_interpolator.snapshot_zero_filled[62]$_DFFE_PP0P_/CLK``, +5.26
                     fast                 1.107       ``g_buffer[4].u_sample_buffer.port_a_address[1]$_DFFE_PP0P_/CLK``, -10.69
=======  ==========  ========  =========  ==========  ====================================================================

.. end generated reference pins

The pin moves with the corner because the trees scale differently. In the
test modes ``scan_clk`` reaches the shallow ``clk_ref`` and ``clk_ring``
branches and the deep ``clk_core`` and ``clk_pkt`` trees, and no register
lies within 10 ps of its mean at the fast corner. The register nearest the
mean at every corner at once (``g_buffer[4].u_sample_buffer.port_a_address[1]``)
is 6.5 ps from the typical mean, and put in at typical it moves the worst
shift setup there by 14.7 ps against the sign-off, which is why the files
name a pin per corner.
The functional clocks would do with one pin (within 1.1 ps of the mean at
every corner), but they are given per corner as well so that every file works
in the same way.

``make handoff-timing`` shows that the views are complete. For each mode and
corner it runs a session that reads only the hand-off's netlist, that
corner's SPEF and the mode's SDC, with the kit's and the SRAM's Liberty, and
compares the worst setup and hold with the sign-off's figures of the same
layout (the ECO 2 sign-off's report for the delivered views). It fails on a
difference over 5 ps or a missing figure, and it is one of the project's own
checks on each signed-off layout. In the release run:

========  ========  =========  =========  =========  =========  =========  =========
mode      corner    setup      sign-off   diff (ps)  hold       sign-off   diff (ps)
========  ========  =========  =========  =========  =========  =========  =========
func      slow      0.1010     0.1010     +0.05      0.2502     0.2500     +0.18
          typical   1.6042     1.6028     +1.43      0.1568     0.1567     +0.06
          fast      2.4323     2.4317     +0.58      0.0991     0.0991     +0.07
shift     slow      11.6091    11.6070    +2.13      0.3443     0.3438     +0.55
          typical   14.3858    14.3832    +2.57      0.1731     0.1735     -0.44
          fast      15.9387    15.9375    +1.18      0.0824     0.0826     -0.16
capture   slow      11.6091    11.6070    +2.13      0.2502     0.2500     +0.18
          typical   14.3858    14.3832    +2.57      0.1568     0.1567     +0.06
          fast      15.9387    15.9375    +1.18      0.0824     0.0826     -0.16
========  ========  =========  =========  =========  =========  =========  =========

Slacks are in ns, and the differences are the hand-off's less the sign-off's.
``make handoff-scenario-timing`` does the same with the nine scenario files,
each read in a fresh one-thread session in which nothing is set before it
(the session stops if either variable exists). It takes the views from
``HANDOFF_DIR`` and fails like ``make handoff-timing``, and also when a session
has read any other SDC than its scenario's. On release 1.2's views, with the
nine files written beside a copy of them, every figure is the one in the
table above, so the largest difference from the sign-off is again 2.57 ps.
The session runs in the router, whose timer differs from OpenROAD's by a few
picoseconds. On release 1.1's layout OpenSTA alone (``sta``), given the same
views and commands, gave every figure of that sign-off to the femtosecond
(run ``2026-12-25_release_1.1``); that comparison was not repeated on 1.2.

Hold repair
-----------

Hold is repaired in eight passes, each naming its cells with its own prefix.
The report counts them against the standard-cell area (1,241,342 um2 with the
spares, without fill and SRAMs) and the specification's limit of 8%, and
``make handoff`` and the project's own checks fail above it or when a pass's
cell list is missing.

=============  ==============================  ================  =====  ========  =====
pass           repairs                         corner            cells  area um2  share
=============  ==============================  ================  =====  ========  =====
hold_sram      delay cells at SRAM inputs      slow              305    4,928     0.40%
hold_slow      hold after the clock tree       slow              213    2,996     0.24%
hold_fast      hold after the clock tree       fast              193    1,934     0.16%
hold_groute    hold on global routes           slow and fast     447    5,601     0.45%
hold_routed    repair on routed wires          slow and fast     5      65        0.01%
eco_hold       ECO stage, hold                 sign-off corners  116    869       0.07%
eco1_hold      ECO 1, capture hold             sign-off corners  0      0         0.00%
eco2_hold      ECO 2, crosstalk hold           slow and fast     12     174       0.01%
all                                                              1,291  16,567    1.33%
=============  ==============================  ================  =====  ========  =====

The typical corner has no pass of its own. The ECO stage's other repairs
(``eco_fix``) are listed but not counted as hold repair, and there are none
in this layout. ECO 1 found no capture path below its margin and added no
cell, and ECO 2's delay cells repair hold under the crosstalk bound (see
Crosstalk bound). The report also gives the worst hold slack after repair,
from the sessions on the hand-off views, one for each mode and corner:

=======  ========  ========  ========
corner   func      shift     capture
=======  ========  ========  ========
slow     +0.250    +0.344    +0.250
typical  +0.157    +0.173    +0.157
fast     +0.099    +0.082    +0.082
=======  ========  ========  ========

These agree with the sign-off run within 1 ps.

Spare cells
-----------

The block carries spare cells, so that a functional fix after the base layers
are made needs only new metal and via masks. They stand in 165 clusters of
16 cells, and every logic cell, every point of an SRAM's pin edge and every
register of each domain lies within 100 um of a cluster's centre. A cluster
holds two inverters, two NAND2, one each of NOR2, AND2, OR2, A21OI, O21AI,
XOR2, MUX2 and a buffer, two scan flops with reset (``sg13g2_sdfrbp_1``) and
its own tie-low and tie-high cells. The physical plan (Spare cells) gives the
reasons for the mix and the count.

Every spare input is on its cluster's tie net (``spare_<cluster>_lo`` or
``spare_<cluster>_hi``), inactive where it has a sense: a flop's clock, data,
scan data and scan enable low and its reset high, every gate input low. Every
output is open. The spare flops are on no scan chain, and the clock trees
carry no spare load. The netlist, DEF and GDS carry the spares, and the
ports, pins, LEF abstract and Liberty arcs are those of release 1.1.
``make spare-map`` draws the clusters and their reach over the outline
(``runs/2026-12-25_release_1.2/spares.svg``).

``ingoda_tae.spares.csv`` in the hand-off lists every spare with its cell,
place, cluster and the tie net of each input. For a spare flop it also names,
for each functional domain, the nearest clock leaf driver that is not behind
a clock gate and drives fewer than eight loads, with its load count and
distance. A change uses the spares as follows:

1. Take the cells of the cluster nearest the logic to be changed.
2. Disconnect each used input from its tie net and connect it, and the
   output, to the functional nets, in metal and vias only. A cell's unused
   inputs stay tied.
3. For a register, connect the spare flop's clock pin to the leaf driver that
   the list names for its domain, which then drives at most eight loads, and
   its reset to that domain's synchronized reset. A leaf behind a clock gate
   may serve only a change that means that gate.
4. Either stitch the flop into its domain's scan chain in metal or list it
   as a non-scan flop with the reason.
5. Route the changed nets incrementally, and time the result in the three
   modes at three corners, the new clock wire included.

A trial change of this kind, not released, shows that the spares serve: one
register's next state through a spare AND2 and one register added on a spare
flop, judged by the sign-off with the base layers kept (``runs/2026-12-25_eco2_trial``).

Used spares
~~~~~~~~~~~

A spare counts as used once one of its inputs leaves its cluster's tie nets
or its output drives a net, and a tie cell once its net reaches a cell outside
its cluster. The scripts find this from the DEF's connections alone, so they
work on any later layout. The spare list leaves used spares out and names
them.

Each cluster has one buffer and two inverters, and the clusters were placed
with none to spare, so a change that takes a spare should take it where its
kind is left best covered. ``scripts/spare_pick.py`` lists the unused spares
of one kind within a reach of a point, each with its distance and the worst
coverage distance of its kind if it were taken, best first. For a buffer
within 150 um of (800, 900) um on release 1.2::

    python3 scripts/spare_pick.py build/eco2/final/ingoda_tae.def buf 800 900 150

    buf spares: 165 unused of 165; worst coverage now 103.5 um at (1420.1, 92.6), 14 targets beyond 100 um
    5 within 150 um of (800, 900), best first
    spare                     x_um      y_um  distance_um  worst_if_taken_um  targets_beyond
    spare_123_buf0          811.92    996.03         96.8              108.5              42
    spare_015_buf0          656.88    931.77        146.6              118.3             184
    spare_151_buf0          864.24    912.87         65.5              119.9             125
    spare_092_buf0          722.64    844.83         95.0              123.1             189
    spare_086_buf0          842.64    769.23        137.5              136.9             263

Coverage by kind measures, for each kind, the distance from every target of
the coverage rule (logic cells, points of the SRAMs' pin edges, registers) to
the nearest unused spare of that kind, taken at the cell rather than at its
cluster's centre. Targets beyond 100 um are gathered in 10 um bins. On release
1.2 no kind reaches every target within 100 um, because a cluster's cells lie
up to about 35 um from its centre, and its flops up to about 90 um where
little row was clear:

=====  ====================  ======  ==========  ===================
kind   cell                  spares  worst (um)  bins beyond 100 um
=====  ====================  ======  ==========  ===================
inv    ``sg13g2_inv_2``      330     101.6       1
nand   ``sg13g2_nand2_2``    330     102.6       1
nor    ``sg13g2_nor2_2``     165     110.0       53
and    ``sg13g2_and2_2``     165     107.6       17
or     ``sg13g2_or2_2``      165     107.1       38
aoi    ``sg13g2_a21oi_2``    165     102.6       8
oai    ``sg13g2_o21ai_1``    165     110.5       27
xor    ``sg13g2_xor2_1``     165     101.6       4
mux    ``sg13g2_mux2_2``     165     106.6       4
buf    ``sg13g2_buf_2``      165     103.5       10
dff    ``sg13g2_sdfrbp_1``   330     130.4       65
tielo  ``sg13g2_tielo``      165     105.3       13
tiehi  ``sg13g2_tiehi``      165     108.7       33
=====  ====================  ======  ==========  ===================

The check is therefore on what a change loses. ``make eco3-spare-coverage``
measures release 1.2 (``RELEASE12_DIR``) and ECO 3 (``ECO3_DIR``), lists for
each kind the regions that it no longer reaches within 100 um, and fails on
every bin so lost that the file given as ``ECO3_SPARE_ALLOWANCES`` does not
name. Each line of that file gives a kind (or ``*`` for all), a rectangle in
um and the reason, for example::

    and 720 1140 850 1280 spare_030_and0 taken for the enable fix

Run against the trial, which takes ``spare_030_and0``, the check lists three
regions of AND2 between (730, 1150) and (840, 1270) um, 11 bins, and fails
without such a line.

Crosstalk bound
---------------

The block's timing reads the coupling capacitances of the SPEF as
capacitance to ground, each at its full value. That is exact only while the
neighbouring net, the aggressor, holds still. ``make crosstalk`` bounds what a
switching aggressor can do to the timing of the final layout. In every mode
and at every corner it times the layout once as the sign-off does and once
with the coupling of late paths doubled and that of early paths removed.

Consider a victim net with capacitance Cg to ground and Cc to one aggressor.
While the victim moves by dV, its driver must deliver the charge
Q = Cg dV + Cc (dV - dVa), where dVa is how far the aggressor moves in the
same time. The coupling therefore loads the driver as k Cc with
k = 1 - dVa / dV, the Miller factor. A quiet aggressor gives k = 1, which is
what the signed-off timing assumes. An aggressor that makes the same swing at
the same time in the same direction gives k = 0, and one that swings the other
way gives k = 2. Neither can swing by more than the supply, so k stays between
0 and 2 as long as the aggressor's transition spans the victim's. Every late
delay is then at most the delay with 2 Cc, and every early delay at least the
delay with no Cc.

Each check takes the factor that hurts it on each of its sides:

=======  ============  ==========  ==============
check    launch clock  data        capture clock
=======  ============  ==========  ==============
setup    late, 2       late, 2     early, 0
hold     early, 0      early, 0    late, 2
=======  ============  ==========  ==============

Parasitics
~~~~~~~~~~

The bound is only as good as the split of each wire's capacitance into ground
and coupling, so it is judged on parasitics whose factor-1 timing is the
sign-off's. ``make crosstalk`` extracts the final DEF with the kit's LEF
exactly as the hand-off SPEF is written (``flow/handoff_parasitics.tcl``),
once for the three corners, and ``CROSSTALK_SPEF_DIR`` can point the sessions
at the hand-off folder instead, which holds the same files. Each session
(``flow/crosstalk.tcl``) reads its corner's SPEF at factor 1 before the
constraints, so that the scan ports' reference pins are chosen on these
wires, then reads it again once for late delays with a coupling factor of 2
and once for early delays with a factor of 0. The timer runs
on-chip-variation analysis, in which each side of a check takes its own
parasitics, as the table asks.

With ``CROSSTALK_TIMER=sta`` the sessions (``flow/crosstalk_sta.tcl``) run in
OpenSTA, as the hand-off timing does. They read the final netlist and the
hand-off's SDC of their mode (``CROSSTALK_SDC_DIR``, the hand-off folder),
whose reference pins are the ones the sign-off chose at each corner, instead
of the router's database and the constraints. OpenSTA's ``read_spef`` does not
scale couplings by 2, so ``make crosstalk`` first writes two copies of each
corner's SPEF with ``scripts/crosstalk_spef.py``, one with every coupling
doubled for the late side and one with every coupling at 0 for the early
side. The sessions read these where the router's read the SPEF with a factor.
The rest of the bound, the credit correction included, is the same. The
physical plan (Eight-stream derivative) gives the reason and the figures.

``scripts/crosstalk_summary.py`` compares each session's worst setup and hold
slack at factor 1 with the sign-off's figures of the same layout
(``SIGNOFF_REPORT``, the sign-off's ``report.json``). The run fails when any of
the 18 figures differs by more than 5 ps, or when the report or a figure is
missing. The pass line for the bound is then 0 ns, with no further margin.

The router's own extraction, which the bound used up to release 1.2, puts far
more of the same capacitance into coupling. Summed over every net, coupling
is 49% of the wire capacitance there and 29% in the sign-off's extraction. Its factor-1 timing is up to 83 ps from the
sign-off's (shift setup at slow), so its bound is not used.

Each session also shows that the factors were taken as meant. It picks the
net with the most coupling on its worst setup path and reports its wire
capacitance on both sides and at factor 1, and the summary fails unless the
late value is the grounded one plus twice the coupling and the early value
the grounded one alone. At func slow that net is the output of the delay cell
``input8536`` on the ``s_axis_tdata[3]`` ingress path: 0.09508 pF at factor 1,
0.10214 pF late and 0.08801 pF early.

Reconvergence credit
~~~~~~~~~~~~~~~~~~~~

Where launch and capture clocks share a path up to a pin p, the timer removes
the pessimism of timing that one path both late and early. It credits the
check with c = L(p) - E(p), the late less the early arrival at p. At factor 1
this credit c1 comes from the derates alone. Under the bound the late arrival
has the shared path's coupling doubled and the early one has none, so the
credit cb grows by exactly the coupling's effect on the shared path.

For hold that is right, because launch and capture are one clock edge, and
the shared wires and their neighbours are in one state for both. For setup
the two edges are a period apart, and an aggressor can hold still at one edge
and switch against the victim at the other, so the shared path can be late
at launch and early at capture. We therefore keep only the factor-1 credit on
setup paths, and the corrected slack of a path is

  s = sb - (cb - c1),

where sb is its slack under the bound and cb and c1 its credit under the
bound and at factor 1. Hold keeps its credit.

The worst path that loses credit in func at the slow corner of release 1.2
runs from ``u_epoch_scheduler.return_data[18]`` to
``u_farrow_interpolator.g_channel[1].s3[18]``. Its launch and capture clocks
part at ``clkbuf_6_9__f__3809_/X``, and ``crosstalk_func_slow_crpr.rpt``
gives the path at factor 1 and under the bound:

===================================  ===========  ===============
figure (ns)                          factor 1     bound
===================================  ===========  ===============
late arrival at the shared pin       1.4076       1.4447
early arrival at the shared pin      1.2735       1.2379
reconvergence credit                 0.1341       0.2069
slack                                +1.5439      +0.3427
===================================  ===========  ===============

The early arrivals are the capture edge's, less the 8.695 ns period. The
corrected slack is 0.3427 - (0.2069 - 0.1341) = +0.2699 ns, and the session
reads +0.2698 ns before rounding. On the router's extraction the same path
had 0.4320 ns of credit under the bound and 0.1342 ns at factor 1, and its
slack fell from -0.5124 to -0.8102 ns.

The credit depends only on the clock pins of launch and capture, so the
session finds it per pair of startpoint and endpoint. The gain cb - c1 grows
along the tree, so no path gains more than the largest gain at a register's
clock pin, G (0.130 ns at func slow). Every endpoint whose slack under the
bound is below G can miss once corrected, so each of them is examined, as are
the 20 worst endpoints and every hold miss. The worst path to an endpoint can
come from another startpoint once corrected, so every startpoint in its
fan-in is timed to it on its own, under the bound and at factor 1, and the
endpoint takes the worst corrected pair. The summary fails if the worst pair
under the bound is not the endpoint's own slack, or if a pair gains less than
nothing or more than G. An endpoint that is not examined has at least its
slack less G, which the summary prints as a floor.

Aggressor slews
~~~~~~~~~~~~~~~

The factors of 0 and 2 hold only while an aggressor switches no faster than
its victim. A fast aggressor that lands inside a slow victim's transition
moves the victim's threshold crossing by more than 2 Cc accounts for.
``make crosstalk-analysis`` therefore reports, for every path within the
margin of a miss (corrected setup slack below 0.05 ns, hold slack below
0.01 ns), each victim net's slew under the bound beside the fastest slew of
each aggressor from the SPEF couplings. An aggressor that the mode holds
constant by case analysis cannot switch. A victim slower than an aggressor
that can switch is flagged, in ``crosstalk_<mode>_<corner>_slews.rpt`` for
each session and in ``crosstalk_slews.rpt``, which also counts the flagged
victims whose faster aggressors carry a tenth of their load.

Release 1.2
~~~~~~~~~~~

Run ``2026-12-25_crosstalk_1.2``, worst slack in ns, the number of endpoints
that miss, and the factor-1 figures less the sign-off's in ps. The corrected
setup is the bound without the credit gain, and hold is the bound itself:

========  ========  =========  =========  =========  ======  =======  =======  ======  =======  =======
mode      corner    setup      bound      corrected  misses  hold     bound    misses  setup    hold
                                                                                       (ps)     (ps)
========  ========  =========  =========  =========  ======  =======  =======  ======  =======  =======
func      slow      +0.1012    -0.0244    -0.0244    1       +0.2502  +0.1734  0       +0.24    +0.21
          typical   +1.6042    +1.5762    +1.5762    0       +0.1568  +0.1035  0       +1.42    +0.10
          fast      +2.4324    +2.4175    +2.4175    0       +0.0991  +0.0524  0       +0.66    +0.05
shift     slow      +11.6102   +11.2649   +11.2649   0       +0.3443  +0.3138  0       +3.19    +0.53
          typical   +14.3858   +14.1982   +14.1982   0       +0.1731  +0.1644  0       +2.55    -0.40
          fast      +15.9326   +15.8117   +15.8117   0       +0.0824  +0.0778  0       -4.95    -0.18
capture   slow      +11.6102   +11.2649   +11.2649   0       +0.2502  +0.1734  0       +3.19    +0.21
          typical   +14.3858   +14.1982   +14.1982   0       +0.1568  +0.1035  0       +2.55    +0.10
          fast      +15.9326   +15.8117   +15.8117   0       +0.0824  +0.0524  0       -4.95    -0.18
========  ========  =========  =========  =========  ======  =======  =======  ======  =======  =======

One endpoint misses: the ingress path from ``s_axis_tdata[3]`` into
``u_ingress_parser.last_index[15]``, at -0.0244 ns in func at the slow
corner. It starts at a port, so it has no credit to lose. No hold endpoint
misses, and the tightest hold is +0.0524 ns at the fast corner. The largest
difference from the sign-off, -4.95 ps on shift and capture setup at fast, is
on the same ingress path, whose input delay counts from the mean
``scan_clk`` arrival in those modes.

Release 1.3
~~~~~~~~~~~

On ECO 3's layout, in the release run ``2026-12-25_release_1.3``, in the same
form as above (worst slack in ns and the number of endpoints that miss).

========  ========  =========  =========  =========  ========  =========  =========  ========
mode      corner    setup      bound      corrected  misses    hold       bound      misses
========  ========  =========  =========  =========  ========  =========  =========  ========
func      slow      +0.0813    +0.0767    +0.0767    0         +0.2532    +0.2032    0
          typical   +1.5962    +1.5937    +1.5937    0         +0.1583    +0.1141    0
          fast      +2.4233    +2.4219    +2.4219    0         +0.0506    +0.0474    0
shift     slow      +11.6021   +11.4385   +11.4385   0         +0.3107    +0.2830    0
          typical   +14.3785   +14.2922   +14.2922   0         +0.1461    +0.1386    0
          fast      +15.9133   +15.8621   +15.8621   0         +0.0607    +0.0568    0
capture   slow      +11.6021   +11.4385   +11.4385   0         +0.2532    +0.2032    0
          typical   +14.3785   +14.2922   +14.2922   0         +0.1461    +0.1141    0
          fast      +15.9133   +15.8621   +15.8621   0         +0.0506    +0.0474    0
========  ========  =========  =========  =========  ========  =========  =========  ========

No endpoint misses, setup or hold, in any mode at any corner, and the
factor-1 figures lie within 3.18 ps of the sign-off's. The ingress path into
``u_ingress_parser.last_index[15]`` that missed on release 1.2 now has
+0.158 ns of corrected setup slack at func slow. The worst hold at factor 1 is
lower than on 1.2 (+0.050 against +0.082 ns at the fast corner in the
sign-off), because the rerouted clock branches changed the arrivals (physical
plan, ECO 3). The three hold endpoints that 1.2's bound on the router's
extraction showed (``u_ingress_parser.stream_word[5]``, ``stream_word[15]``
and the ``scan_in[2]`` path into ``taps[50]``) miss on neither layout on these
parasitics, so no hold repair was made.

On the router's own extraction the same rules still show misses on ECO 3's
released layout (run ``2026-12-25_eco3``): 32 setup endpoints under the
corrected bound in func at slow (worst -0.724 ns, against 37 and -0.810 ns on
release 1.2) and 264 hold misses summed over the nine sessions (worst
-0.116 ns in func at slow, against 82 and -0.145 ns). Setup gains from the
clock rule, but hold loses, because the new clock arrivals take 20 to 30 ps
of hold at the fast corner on paths whose data, on that extraction, loses
half its capacitance when the coupling is grounded. That extraction's
factor-1 timing is up to 83 ps from the sign-off's, so it is no reference,
and its misses under the bound are diagnoses only. The coupling share of the
sign-off's own extraction is taken as given (see Known limits).

Analysis
~~~~~~~~

``make crosstalk-analysis`` takes the worst corrected path to every endpoint
that misses, times it again at factor 1 along the same pins, and ranks the
nets of the path by their coupling. For hold the clock nets that launch and
capture share are left out, and for setup they count, since their credit is
gone. For the four largest victims it lists the four largest aggressors and
asks whether each can switch while the victim does, from the session's
arrival windows under the bound:

- An aggressor is quiet where the mode holds it constant (``test_mode``,
  ``scan_en`` and what they fix). It is also quiet where every register and
  pin in its fan-in is a static configuration register of the ring, a reset
  synchronizer or reset pin, a tie cell or a constant of the mode.
- Otherwise it switches with the clocks of the other registers and pins in
  its fan-in. One of another clock can switch at any time, because the
  functional clocks are asynchronous, and so can an untimed one, such as the
  ``scan_clk`` tree in func.
- An aggressor of the victim's own clock switches only in its own window, its
  earliest to latest arrival widened by its slew, and counts where that window
  meets the victim's, modulo the clock period.

The windows are a diagnosis only. A miss is closed when it meets the pass
line under the bound, not when its aggressors are judged quiet.

The analysis also names the cause of each miss. It splits what the bound took
from the path against factor 1 into the clock's part (the launch clock later
less the capture clock earlier, for hold the other way round less the credit
gain) and the data's part:

- Clock coupling, where the clock's part is the larger.
- A weak driver on a long wire, where one stage driven by a delay cell or a
  size-1 cell into at least 50 fF takes a quarter of the data's part.
- Coupling spread along the data path, for any other setup miss.
- Early data beside its own bus, for a hold miss whose data victims couple to
  nets fed from the same bus or register group as the path's startpoint.

The one miss of release 1.2 is coupling spread along the data path. The data
arrives 0.322 ns later and the capture clock 0.018 ns earlier, 87% of the
data's part falls at weak drivers, and no stage takes more than 0.028 ns. The
path runs through four delay cells and a ripple chain of 15 size-1 gates in
the parser, each 10 to 23 ps slower. Its victims are
flagged in the slew report: 23 of its 32 coupled nets are slower than an
aggressor that can switch, among them ``net8536`` at 0.595 ns, whose fastest
aggressor switches in 0.039 ns. That aggressor couples less than 0.05 fF,
and the victim's whole coupling is 7.1 fF of 113 fF.

Earlier runs of the bound on release 1.1 and on ECO 2's layout used the
router's extraction and kept the full credit (runs ``2026-12-25_crosstalk``
and ``2026-12-25_release_1.2``). Their misses, 20 and 21 setup endpoints and
up to 15 hold endpoints, came from that extraction's larger coupling, and the
record of this run compares the two.

Check
~~~~~

``make crosstalk-check`` reads the nine sessions' reports of the layout in
``FLOW_DIR`` from ``CROSSTALK_DIR``. It fails on every miss under the
corrected bound, setup or hold, in any session, that is not in
``flow/crosstalk_exceptions.txt``. It also fails on a session that did not
run or ran on another layout or an older database, on a line that does not
parse, and on a factor-1 figure more than 5 ps from the sign-off's. Each line
of the exceptions file names an endpoint pattern, the check (``setup``,
``hold`` or ``*``), a session pattern such as ``func_*`` and the reason, and
only ``*`` and ``?`` are wildcards. The file holds no exception, so the check
fails on release 1.2's one setup miss.

The bound leaves out the following:

- Glitches. A switching aggressor can put a pulse on a quiet victim, which is
  a functional hazard on a clock, reset or asynchronous net rather than a
  delay, and is not analysed.
- Timing windows in the figures. The bound lets every aggressor of every net
  switch at the worst moment and in the worst direction at once, which is
  pessimistic.
- Limits and models. Slew and capacitance limits are not checked under the
  bound, and the hand-off Liberty models carry the factor-1 timing.
- Wires outside the block. The chip's own wires over the block are not in
  the SPEF.

For the chip
~~~~~~~~~~~~

- The block's signed-off timing is at factor 1. Under the bound on the
  sign-off's parasitics only the ``s_axis_tdata[3]`` ingress path misses, by
  0.024 ns at the slow corner. A chip-level analysis of signal integrity can
  replace the bound with real windows, since the delivered SPEF files keep
  every coupling capacitance.
- The ingress hold repair holds against the specification's 0.5 ns minimum
  clock-to-output of the packet engine. A packet engine that launches earlier
  takes that margin away.
- Keep ``scan_clk`` and the scan ports still in the functional mode. The
  analysis counts the ``scan_clk`` tree as an aggressor that may switch there.
- Keep fast chip wires on TopMetal2 off the block where they can be placed
  elsewhere, because their coupling to the block is in no view.

Noise bound
-----------

A switching aggressor also pushes charge into a neighbour that its driver is
holding still. On a data net the pulse settles before the next clock edge
samples it, but on the nets below a pulse that passes the first stage of a
receiver changes state: it clocks a register, clears it, turns it to its scan
input, or hands a synchronizer a false edge. ``make noise`` bounds that pulse on every such net
of the final layout and holds it to the smallest pulse that the receiving
cells amplify.

======================  ==========================================================  ==============================
class                   nets                                                        receivers
======================  ==========================================================  ==============================
clock                   ``clk_core``, ``clk_pkt``, ``clk_ref``, ``clk_ring`` and    register, clock gate and SRAM
                        ``scan_clk`` through buffers, delay cells, the clock        clock pins
                        muxes and the clock gates
reset pin               ``rst_core_n``, ``rst_pkt_n``, ``rst_ref_n``,               both clears of the domain's
                        ``rst_ring_n`` and their input buffers                      reset synchronizer
synchronized reset      each reset synchronizer's second stage, its ``test_mode``   every other register clear
                        gate and buffer tree
tied clear              tie cells and inverters that hold the clears of registers   those clears
                        without reset
scan enable, test mode  ``scan_en``, ``test_mode`` and their buffer trees           scan enables, clock mux
                                                                                    selects, ``test_mode`` gates
synchronizer input      the ``D`` net of every synchronizer's first stage, bit      the first stage and whatever
                        and reset synchronizers and the ``pps`` synchronizer        else the net drives
======================  ==========================================================  ==============================

The list is taken from the netlist and checked against it. Every register and
SRAM clock pin and every clock gate must be reached by a clock net, every clear
by a reset net, every scan enable by the ``scan_en`` tree, and each reset pin
must reach both stages of its synchronizer. The spare flops' clock and clear
inputs on their cluster's tie nets and the SRAMs' BIST clock pins, which are
tied, are counted and left out.

Peak
~~~~

Take a victim of total capacitance C (wire, coupling and receiving pins) held
by a driver of resistance R, and an aggressor coupled to it through Cc that
swings by Vdd in a time t. With no driver the victim would follow the
aggressor by Vdd Cc / C, the charge shared between the two capacitances. With
the driver and a slow aggressor it settles at R Cc Vdd / t, the current through
Cc times R. The response of the one-pole circuit lies under both for any t, so
we let each aggressor add the smaller of the two, and add the contributions up
as if every aggressor switched at once in the same direction. R is the holding
driver's resistance plus the wire resistance from the driver to the node where
Cc sits, which keeps the second term an upper bound on a resistive tree. The
first term treats the net as one node, and the simulations below check it on
the nets nearest their thresholds.

- t is the aggressor's fastest slew at its driver pin (20% to 80%), as the
  timer gives it in the mode and corner. Taking the whole swing in that time
  makes the edge steeper than it is.
- R is the steepest step of the driver's delay table along the load, at the
  fastest input transition, divided by ln 2. A holding transistor works in its
  linear region with less resistance than that. At the slow corner this gives
  0.44 kohm for ``sg13g2_buf_16``, 1.83 kohm for ``sg13g2_buf_4``, and about
  6.5 kohm for ``sg13g2_buf_1`` and ``sg13g2_inv_1``. A pin is held by the
  constraints' ``sg13g2_buf_4``. Tie cells have no table, so their nets take
  the charge-sharing term alone.
- Aggressors that the mode holds constant (``test_mode``, ``scan_en`` and what
  they fix) and tie nets are quiet and count as capacitance only.

Threshold
~~~~~~~~~

The threshold is the lowest unity-gain point of the receiving pin, measured on
the kit's transistor netlist of the cell in the simulator, with the corner's
models, supply and temperature. The pin is swept from each rail with the
cell's other inputs in every state, and a register or clock gate in both of
its stored states, and the point is where any stage that the pin drives first
reaches a gain of 1. Below it the first stage attenuates a pulse, however long
it lasts, so a state change needs a higher peak. A net takes the lowest point
of its receivers and of both rails. At the slow corner the points lie between
0.452 V (``sg13g2_buf_4``) and 0.480 V, with 0.456 V on ``RESET_B`` and 0.468 V
on a register's ``CLK``, 42 to 44% of the supply. The kit has no netlist of
the SRAM's clock input that the simulator can use, so the SRAM clock pins take
the lowest clock pin of the cells at the same corner.

Every net is bounded in the three modes at the three corners. The mode decides
which aggressors are quiet and how fast the others switch, and the report
gives each net's worst mode. The slow corner has the weakest drivers and the
lowest thresholds, the fast corner the fastest aggressors.

The two nets of each class nearest their threshold are also simulated from
their parasitics: the whole resistor and capacitor network of the SPEF, the
receiving pins' capacitance, the kit's cell holding the net (a resistance
where the driver is neither a buffer, an inverter nor a tie cell), and a ramp
on every switching aggressor, all starting together. The simulated pulse must
stay under the bound. The check fails when a net of the list is missing, a
count does not match the netlist, a peak is over its threshold, a simulated
pulse is over its bound, or a session or a line of its output fails.

On release 1.2 (run ``2026-12-25_noise_1.2``) no net is over its threshold.
Worst ratio of peak to threshold:

======================  ======  ======  ======  ======  ================================
class                   nets    slow    typ.    fast    nearest net
======================  ======  ======  ======  ======  ================================
clock                   1,912   0.333   0.306   0.381   ``clknet_6_18__f__3810_``
reset pin               9       0.189   0.187   0.183   ``rst_core_n``
synchronized reset      1,308   0.663   0.614   0.574   ``net6263``
tied clear              540     0.795   0.797   0.789   ``net677``
scan enable, test mode  1,722   0.959   0.945   0.941   ``net2507``
synchronizer input      99      0.799   0.824   0.786   ``_3205_``
======================  ======  ======  ======  ======  ================================

The nearest net, ``net2507`` in the ``scan_en`` tree, is held by an
``sg13g2_inv_1`` and has 0.053 pF of coupling in 0.127 pF at the slow corner,
0.024 pF of it to one ``sg13g2_buf_4`` net. Its bound is 0.449 V against
0.468 V, and its simulated pulse 0.243 V. The simulated pulses of the twelve
nets are between 20% and 54% of their bounds. The two synchronizer inputs
nearest their threshold are bits of the Gray read index
(``read_index_gray[31]`` and ``[47]``) on their way into ``clk_pkt``, held by
the register itself.

On release 1.3 (run ``2026-12-25_release_1.3``) no net is over its threshold
either:

======================  ======  ======  ======  ======  ==========================================
class                   nets    slow    typ.    fast    nearest net
======================  ======  ======  ======  ======  ==========================================
clock                   1,912   0.062   0.065   0.066   ``clknet_leaf_3_u_register_ring__0016_``
reset pin               9       0.183   0.186   0.183   ``net7735``
synchronized reset      1,308   0.663   0.614   0.574   ``net6263``
tied clear              540     0.676   0.673   0.664   ``net293``
scan enable, test mode  1,722   0.797   0.753   0.745   ``net2080``
synchronizer input      99      0.721   0.747   0.739   ``_3221_``
======================  ======  ======  ======  ======  ==========================================

The clock nets under the wider spacing fall from 0.381 to 0.066 of their
threshold. ECO 3 also routes seven nets under that spacing which reached 0.8
of their threshold or more once the clock nets and victims were routed again,
``net2507`` among them (physical plan, ECO 3). The nearest net is now
``net2080`` in the ``scan_en`` tree, held by an ``sg13g2_buf_1``, with
0.022 pF of coupling in 0.064 pF at the slow corner. Its bound is 0.373 V
against 0.468 V, and its simulated pulse 0.185 V. The simulated pulses of the
twelve nets are between 14% and 50% of their bounds.

The bound leaves out the chip's wires over the block and the wires outside it
on the reset and clock pins, the width of the pulse (a narrow pulse needs more
than the DC threshold to pass), supply noise, and the timing windows of the
aggressors.

Release 2.0
-----------

Release 2.0 is the same block at eight streams, laid out afresh on a larger L
around a notch of 1.3's size, so the packet engine fits it unchanged. To the
chip it is a new macro with the same interface: the outline, the notch's
place, the pin positions, the supply straps and the timing models are new,
while the ports, protocols, clocks, resets and scan procedure are 1.3's. The
sections above hold for 2.0 except where this section says otherwise.

The tables marked as written by ``scripts/integration_tables.py`` come from
2.0's views and its sign-off report through ``make handoff-tables-2.0``, which
reads the derivative's finished layout in ``build/s8``. They were written
from the layout and the sign-off report of the release run
``2026-12-26_release_2.0``.

Views and checks
~~~~~~~~~~~~~~~~

``make handoff-2.0`` writes the views into ``build/handoff_s8/`` under 1.3's
file names (see Views above), from the same rules and in the context in which
``make s8-checks`` reads them. Shift and capture also get a model at the
typical corner (``ingoda_tae_shift_typ.lib`` and ``ingoda_tae_capture_typ.lib``),
so every mode has a model at each corner. The nine SDCs by mode and corner are
written beside the three mode files as for 1.3, and ``hold_repair.rpt`` counts
the derivative's own repair passes against the same 8% limit.

``make s8-checks`` times the views in every mode at every corner, once from
the mode SDCs (``make handoff-timing``) and once from the nine scenario SDCs
(``make handoff-scenario-timing``), and fails on a figure more than 5 ps from
the sign-off's, as for 1.3. The sessions run in OpenSTA, and on 2.0 every
figure equals the sign-off's (0.00 ps). The router's own timer read one
shift-mode output hold 71.6 ps lower, because it takes the late arrival of
the reference pin that the output budget counts from; a timer that reads the
views must take the early one for hold, as the sign-off does.

What stays the same
~~~~~~~~~~~~~~~~~~~

=====================  ============================================================
item                   as in release 1.3
=====================  ============================================================
ports                  every name, direction, width, layer and pin shape, and the
                       edge that each pin lies on (``lef_compare.py`` passes on
                       the two abstracts with ``--names-and-sides``)
notch                  1108.80 x 1092.42 um, at the north-east corner of the box,
                       with the ingress pins on its south and west sides
protocols              both AXI4-Streams, ``m_axis_tuser`` with the 32-bit stream
                       identifier and the zero-fill flag, and the ring's frames,
                       hop count and status byte
clocks                 periods and sources, the four functional clocks
                       asynchronous to each other
resets                 minimum lengths and what each reset clears
constraints            the three mode SDCs with their budgets at the pins, and the
                       hand-off copies written from them in the same way
test                   ``test_mode``, ``scan_en``, eight chains on the same scan
                       ports, each inside the same domain, and the shift and
                       capture procedure under Test
layers and supply      signals on Metal1 to Metal5, 5 um TopMetal1 straps at a
                       100 um pitch, TopMetal2 left to the chip
register ring          one node, which passes every byte and strobe on one
                       ``clk_ring`` cycle later, so the chip's ring keeps its length
release latency        13 ``clk_core`` cycles
=====================  ============================================================

What changes
~~~~~~~~~~~~

The stream count sets the SRAMs and the register map. The map grows by two
banks of stream registers, and software tells the two releases apart by
``BLOCK_ID``. The ring's protocol and the block's place on it stay as they
are.

=================================  ===================  ===================
item                               release 1.3          release 2.0
=================================  ===================  ===================
streams (``NUM_STREAMS``)          6                    8
SRAM macros, one a stream          6                    8
each stream's share of 90 MS/s     15 MS/s              11.25 MS/s
``BLOCK_ID``                       ``0x7AE0_0006``      ``0x7AE0_0008``
stream registers                   0x100 to 0x15C       0x100 to 0x17C
first stream bank not mapped       0x160                0x180
registers, global and stream       89                   115
=================================  ===================  ===================

Outline and SRAMs
~~~~~~~~~~~~~~~~~

Both arms grow, the notch keeps its size, and its inner corner moves out from
1.3's (1108.80, 1092.42) um. The packet engine's place on the chip moves with
it. The LEF gives the L on the ``OVERLAP`` layer and leaves the notch free on
every layer, as for 1.3.

.. begin generated 2.0 outline
   Written by scripts/integration_tables.py from ingoda_tae.lef, ingoda_tae.v and the sign-off's report.

================  ==============================================================================================
item              value
================  ==============================================================================================
bounding box      2427.84 x 2415.42 um
area of the L     4,652,978 um2
outline           (0, 0), (0, 2415.42), (1319.04, 2415.42), (1319.04, 1323.00), (2427.84, 1323.00), (2427.84, 0)
notch             (1319.04, 1323.00) to (2427.84, 2415.42), 1108.80 x 1092.42 um
SRAM macros       8 ``RM_IHPSG13_2P_512x32_c2_bm_bist``, 1,205,201 um2
layout            DEF with SHA-256 e09ef8422147c476..., as the sign-off's report names it
================  ==============================================================================================

.. end generated 2.0 outline

The SRAMs stand in two stacks of four, streams 0 to 3 in the west arm and 4
to 7 in the south-east arm (physical plan, Eight-stream derivative). They
are inside the block's obstructions, and the chip sees them only in the
area, the power and the timing models.

Pin positions
~~~~~~~~~~~~~

Every pin keeps its edge and layer, and every bus its bit order. The pins on
the notch's sides move with the notch. On the west edge ``clk_core`` and
``rst_core_n`` move down to where the clock wires to the two stacks' far
channels balance, and the test pins, which lay below them in 1.3, now start
above them.

.. begin generated 2.0 pins
   Written by scripts/integration_tables.py from ingoda_tae.lef.

==========================  ========================  ======  ===============  ===============  ============
ports                       edge                      layer   first (um)       last (um)        pitch (um)
==========================  ========================  ======  ===============  ===============  ============
**ingress**
clk_pkt                     notch south (y 1323.00)   Metal2  1339.20
rst_pkt_n                   notch south (y 1323.00)   Metal2  1344.96
s_axis_tvalid               notch south (y 1323.00)   Metal2  1351.20
s_axis_tlast                notch south (y 1323.00)   Metal2  1356.96
s_axis_tready               notch south (y 1323.00)   Metal2  1363.20
s_axis_tdata[0:15]          notch south (y 1323.00)   Metal2  [0] 1368.96      [15] 1459.20     5.76 to 6.24
s_axis_tdata[16:31]         notch west (x 1319.04)    Metal3  [16] 1343.16     [31] 1433.04     5.88 to 6.30
**egress**
m_axis_tvalid               south (y 0)               Metal2  408.96
m_axis_tuser[0:32]          south (y 0)               Metal2  [0] 415.20       [32] 607.20      5.76 to 6.24
m_axis_tdata[0:31]          south (y 0)               Metal2  [0] 612.96       [31] 799.20      5.76 to 6.24
**core clock and reset**
clk_core                    west (x 0)                Metal3  824.88
rst_core_n                  west (x 0)                Metal3  819.00
**reference**
clk_ref                     west (x 0)                Metal3  595.56
rst_ref_n                   west (x 0)                Metal3  589.26
pps                         west (x 0)                Metal3  583.38
**register ring**
clk_ring                    west (x 0)                Metal3  396.90
rst_ring_n                  west (x 0)                Metal3  391.02
ring_frame_in               west (x 0)                Metal3  384.72
ring_data_in[0:7]           west (x 0)                Metal3  [0] 378.84       [7] 336.84       5.88 to 6.30
ring_frame_out              west (x 0)                Metal3  330.96
ring_data_out[0:7]          west (x 0)                Metal3  [0] 325.08       [7] 283.08       5.88 to 6.30
**test**
scan_clk                    west (x 0)                Metal3  1087.80
scan_en                     west (x 0)                Metal3  1094.10
test_mode                   west (x 0)                Metal3  1099.98
scan_in[0:7]                west (x 0)                Metal3  [0] 1081.92      [7] 1039.92      5.88 to 6.30
scan_out[0:7]               west (x 0)                Metal3  [0] 1034.04      [7] 992.04       5.88 to 6.30
==========================  ========================  ======  ===============  ===============  ============

.. end generated 2.0 pins

Supply and power
~~~~~~~~~~~~~~~~

The straps keep 1.3's layer, width and pitch and cover the wider arms. Cross
every strap with the chip's TopMetal2 straps as for 1.3 (see Supply).

.. begin generated 2.0 supply
   Written by scripts/integration_tables.py from ingoda_tae.lef and the sign-off's report.

===  ==========  ======  ==========  ==========  ========================  ====================
net  layer       straps  width (um)  pitch (um)  centres, x (um)           y (um)
===  ==========  ======  ==========  ==========  ========================  ====================
VDD  TopMetal1   13      5.00        100.00      34.60 to 1234.60          7.34 to 2408.49
     TopMetal1   11      5.00        100.00      1334.60 to 2334.60        7.34 to 1321.36
VSS  TopMetal1   13      5.00        100.00      84.60 to 1284.60          6.93 to 2408.08
     TopMetal1   11      5.00        100.00      1384.60 to 2384.60        6.93 to 1321.36
===  ==========  ======  ==========  ==========  ========================  ====================

The sign-off puts the block's power at 77.93 mW on its workload run (func,
typ_1p20V_25C), 22.43 mW of it in the clock trees and 0.97 mW in the SRAMs,
and the static drop at 0.138% (1.66 mV) on ``VDD`` and 0.073% (0.88 mV) on
``VSS`` with every strap fed.

.. end generated 2.0 supply

Clocks and timing at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees reach further, so the insertion delays differ from 1.3's, and the
chip's trees must balance the block's ``clk_pkt`` and ``clk_core`` pins
against the packet engine's and the modem bank's with these figures (see
Clocks). The arcs are read as for 1.3 and the budgets are the same.

.. begin generated 2.0 clock insertion
   Written by scripts/integration_tables.py from ingoda_tae_slow.lib, _typ.lib and _fast.lib.

==============  ========  ===========  ===========
clock           corner    earliest     latest
==============  ========  ===========  ===========
``clk_core``    slow      1.700        1.960
                typical   1.113        1.282
                fast      0.765        0.891
``clk_pkt``     slow      1.263        1.549
                typical   0.818        1.028
                fast      0.565        0.716
``clk_ref``     slow      0.959        1.022
                typical   0.619        0.672
                fast      0.424        0.466
``clk_ring``    slow      1.404        1.503
                typical   0.914        0.981
                fast      0.614        0.676
==============  ========  ===========  ===========

.. end generated 2.0 clock insertion

.. begin generated 2.0 input timing
   Written by scripts/integration_tables.py from ingoda_tae_slow.lib, _typ.lib and _fast.lib.

==============================  ========  ====================  ========  ========  ========
ports                           corner    setup                 at most   hold      at most
==============================  ========  ====================  ========  ========  ========
s_axis_tdata, tvalid, tlast     slow      4.737                 6.000     0.184     0.500
                                typical   2.908                           0.167
                                fast      1.870                           0.167
ring_data_in, ring_frame_in     slow      4.412                 22.000    -0.971    0.000
                                typical   2.646                           -0.577
                                fast      1.670                           -0.376
==============================  ========  ====================  ========  ========  ========

.. end generated 2.0 input timing

.. begin generated 2.0 output timing
   Written by scripts/integration_tables.py from ingoda_tae_slow.lib, _typ.lib and _fast.lib.

==============================  ========  ====================  ========  ========  ========
ports                           corner    clock-to-output, max  at most   min       at least
==============================  ========  ====================  ========  ========  ========
s_axis_tready                   slow      2.589                 4.000     2.560     0.500
                                typical   1.653                           1.639
                                fast      1.127                           1.121
m_axis_tdata, tuser, tvalid     slow      2.998                 4.345     2.399     0.300
                                typical   1.878                           1.539
                                fast      1.253                           1.052
ring_data_out, ring_frame_out   slow      2.399                 22.000    2.255     0.000
                                typical   1.509                           1.429
                                fast      1.008                           0.961
==============================  ========  ====================  ========  ========  ========

.. end generated 2.0 output timing

Scan chains and test timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains keep their domains (0 to 2 in ``clk_core``, 3 to 5 in
``clk_pkt``, 6 in ``clk_ring`` and 7 in ``clk_ref``) and grow with the
stream registers. The lengths below are traced through the netlist from each
``scan_in`` through the scan data pins to its ``scan_out``, and a load takes
as many cycles as the longest chain.

.. begin generated 2.0 chains
   Written by scripts/integration_tables.py from ingoda_tae.v.

=====  ======  ========================
chain  flops   ports
=====  ======  ========================
0      1,551   scan_in[0], scan_out[0]
1      1,551   scan_in[1], scan_out[1]
2      1,549   scan_in[2], scan_out[2]
3      2,091   scan_in[3], scan_out[3]
4      2,091   scan_in[4], scan_out[4]
5      2,089   scan_in[5], scan_out[5]
6      1,420   scan_in[6], scan_out[6]
7      145     scan_in[7], scan_out[7]
=====  ======  ========================

The chains hold 12,487 flops. A full load takes 2,091 cycles, 83.6 us at 25
MHz.

.. end generated 2.0 chains

The test-mode arcs against ``scan_clk`` now include the typical corner. The
budgets of the functional data ports count from the registers' mean
``scan_clk`` arrival at each corner, as described under Test-mode timing.

.. begin generated 2.0 test input timing
   Written by scripts/integration_tables.py from ingoda_tae_shift_slow.lib, _shift_typ.lib, _shift_fast.lib, _capture_slow.lib, _capture_typ.lib and _capture_fast.lib.

==============================  ========  ========  ====================  ========  ========  ========
ports                           mode      corner    setup                 at most   hold      at most
==============================  ========  ========  ====================  ========  ========  ========
s_axis_tdata, tvalid, tlast     shift     slow      3.601                 17.360    1.440     2.640
                                          typical   2.222                 18.354    0.925     1.646
                                          fast      1.426                 18.898    0.658     1.102
                                capture   slow      3.601                 17.360    1.440     2.640
                                          typical   2.222                 18.354    0.925     1.646
                                          fast      1.426                 18.898    0.658     1.102
ring_data_in, ring_frame_in     shift     slow      3.188                 17.360    0.382     2.640
                                          typical   1.892                 18.354    0.257     1.646
                                          fast      1.166                 18.898    0.181     1.102
                                capture   slow      3.188                 17.360    0.382     2.640
                                          typical   1.892                 18.354    0.257     1.646
                                          fast      1.166                 18.898    0.181     1.102
scan_in                         shift     slow      2.619                 30.000    -0.367    0.000
                                          typical   1.595                 30.000    -0.178    0.000
                                          fast      1.032                 30.000    -0.088    0.000
                                capture   slow      2.619                 30.000    -0.367    0.000
                                          typical   1.595                 30.000    -0.178    0.000
                                          fast      1.032                 30.000    -0.088    0.000
==============================  ========  ========  ====================  ========  ========  ========

.. end generated 2.0 test input timing

.. begin generated 2.0 test output timing
   Written by scripts/integration_tables.py from ingoda_tae_shift_slow.lib, _shift_typ.lib, _shift_fast.lib, _capture_slow.lib, _capture_typ.lib and _capture_fast.lib.

==============================  ========  ========  ====================  ========  ========  ========
ports                           mode      corner    clock-to-output, max  at most   min       at least
==============================  ========  ========  ====================  ========  ========  ========
s_axis_tready                   shift     slow      3.786                 22.640    3.758     2.640
                                          typical   2.375                 21.646    2.361     1.646
                                          fast      1.595                 21.102    1.588     1.102
                                capture   slow      3.786                 22.640    3.758     2.640
                                          typical   2.375                 21.646    2.361     1.646
                                          fast      1.595                 21.102    1.588     1.102
m_axis_tdata, tuser, tvalid     shift     slow      3.832                 22.640    3.235     2.640
                                          typical   2.397                 21.646    2.058     1.646
                                          fast      1.603                 21.102    1.402     1.102
                                capture   slow      3.832                 22.640    3.234     2.640
                                          typical   2.397                 21.646    2.058     1.646
                                          fast      1.603                 21.102    1.402     1.102
ring_data_out, ring_frame_out   shift     slow      3.688                 22.640    3.543     2.640
                                          typical   2.303                 21.646    2.223     1.646
                                          fast      1.539                 21.102    1.491     1.102
                                capture   slow      3.688                 22.640    3.543     2.640
                                          typical   2.303                 21.646    2.223     1.646
                                          fast      1.539                 21.102    1.491     1.102
scan_out                        shift     slow      4.411                 30.000    3.514     0.000
                                          typical   2.721                 30.000    2.220     0.000
                                          fast      1.773                 30.000    1.497     0.000
                                capture   slow      4.411                 30.000    3.514     0.000
                                          typical   2.721                 30.000    2.220     0.000
                                          fast      1.773                 30.000    1.497     0.000
==============================  ========  ========  ====================  ========  ========  ========

.. end generated 2.0 test output timing

Functional margin
~~~~~~~~~~~~~~~~~

The functional SDC gives ``scan_in`` and ``scan_out`` half a period of their
chain's clock (see Constraints). With ``scan_en`` held low these budgets are
placeholders, yet the sign-off's worst func setup starts at a ``scan_in``
port and ends at a scan flop's ``SCD`` pin. The chip needs the margin of the
functional paths alone. ``make functional-margin`` (part of ``make
s8-checks``) runs one session per corner on the hand-off's netlist, that
corner's SPEF and its func SDC. The session finds the input ports named
``scan_*`` and the ``SCD`` pins of every cell whose Liberty cell has one,
cuts every path from the former and into the latter, and reports the worst
setup and hold of the rest. Paths into ``scan_out`` stay counted, which can
only lower the figure. The check fails on a negative slack, a missing corner
or figure, a worst path that still starts at a scan port or ends at ``SCD``,
and a session whose worst slack over every path lies more than 5 ps from the
sign-off's, which would mean views of another layout. Slacks are in ns:

.. begin generated 2.0 functional margin
   Written by scripts/integration_tables.py from the functional margin sessions on the views and the sign-off's report.

========  ======  ==========  ==========  =====================================================================================================================
corner    check   functional  sign-off    worst functional path
========  ======  ==========  ==========  =====================================================================================================================
slow      setup   +0.731      +0.106      ``u_farrow_interpolator.g_channel[0].h2[9]$_DFF_P_/Q`` to ``u_farrow_interpolator.g_channel[0].h1_low[21]$_DFF_P_/D``
          hold    +0.240      +0.240      ``g_buffer[4].u_sample_buffer.port_a_data[9]$_DFFE_PP0P_/Q`` to ``g_buffer[4].u_sample_buffer.sram.macro/A_DIN[9]``
typical   setup   +1.992      +1.650      ``u_ingress_parser.s_axis_tready$_DFF_PP0_/Q`` to ``s_axis_tready``
          hold    +0.152      +0.152      ``g_buffer[5].u_sample_buffer.port_a_data[15]$_DFFE_PP0P_/Q`` to ``g_buffer[5].u_sample_buffer.sram.macro/A_DIN[15]``
fast      setup   +2.544      +2.486      ``u_ingress_parser.s_axis_tready$_DFF_PP0_/Q`` to ``s_axis_tready``
          hold    +0.096      +0.096      ``g_buffer[6].u_sample_buffer.port_b_read$_DFF_PP0_/Q`` to ``g_buffer[6].u_sample_buffer.sram.macro/B_REN``
========  ======  ==========  ==========  =====================================================================================================================

The sign-off's worst paths where they differ: ``scan_in[2]`` to
``u_epoch_scheduler.pending_mu[87]$_DFFE_PP0P_/SCD`` (slow setup),
``scan_in[0]`` to
``u_farrow_interpolator.g_channel[0].center_delay[11][8]$_DFF_P_/SCD``
(typical setup), ``scan_in[1]`` to
``u_farrow_interpolator.g_history[7].taps[30]$_DFF_P_/SCD`` (fast setup).

.. end generated 2.0 functional margin

Release 2.4
-----------

Release 2.4 is release 2.0 with the registers that hold their value behind
clock gates (release 2.1) and with the repairs of 2.2 and 2.3, laid out again
on 2.0's frozen outline with its clock trees built again. To the chip it is
2.0 with new timing models, a lower power and a new layout inside the same
outline: the outline, the notch, the pin positions, the supply straps, the
SRAMs, the register map, ``BLOCK_ID``, the protocols, the clocks, the resets
and the scan procedure are 2.0's. What software sees differs from 2.0 only
where the specification and the interface description state the repaired
behaviour (a dropped packet and mu, a ring reset, a ``TIME_SET_SECONDS``
write while armed, the first edge after a ring or ``clk_ref`` reset, a packet
cut by ``tlast`` with another right behind it, an arm written again soon
after the block cleared it), and the capture SDC times ``scan_en`` (Test).
The sections above and Release 2.0 hold for 2.4 except where this section
says otherwise. The generated tables below come from 2.4's views and its
sign-off report through ``make handoff-tables-2.4``, which reads the finished
layout in ``build/s8_gated``.

Views and checks
~~~~~~~~~~~~~~~~

``make handoff VARIANT=s8_gated`` (or ``make handoff-2.4``) writes the same
views as 2.0's into ``build/handoff_s8_gated/``, and ``make s8-checks
VARIANT=s8_gated`` times them in every mode at every corner against the
sign-off, as for 2.0. The spare list ``ingoda_tae.spares.csv`` names each
spare flop's domain and the spare clock gate that clocks it.

Clock gates
~~~~~~~~~~~

About 6,400 of the 12,518 flops sit behind integrated clock gates
(``sg13g2_slgcp_1``), eight registers to a gate, beside the 64 gates of the
RTL. A gate opens on the cycle in which its registers load, so what the chip
sees at the ports does not change.

========  ===============================================================
mode      what the gates do
========  ===============================================================
func      each gate passes the clock only when its enable, a registered
          load condition with any synchronous clear in it, is high
shift     ``scan_en`` holds every gate open, so each chain shifts on
          every ``scan_clk`` edge as in 2.0
capture   ``scan_en`` is low and each gate follows its enable, as in func;
          the gates' enable checks are timed in capture as in func
========  ===============================================================

The Liberty models carry the gates inside the block, so the timing at the
pins is all that they show. Asynchronous resets are not gated.

Spare clock gates
~~~~~~~~~~~~~~~~~

Every spare cluster holds a spare clock gate that clocks the cluster's two
spare flops, on its region's clock tree, with GATE and SCE tied low. A
metal-only change that uses a spare flop ties the gate's GATE to the
cluster's tie-high spare (or to an enable of its own); until then the spare
flops see no clock edge.

Power
~~~~~

On the workload run of the sign-off (func, ``typ_1p20V_25C``):

=====================================  ============  ============  ============  ============  ============
kind of cell                           2.0 (mW)      2.1 (mW)      2.2 (mW)      2.3 (mW)      2.4 (mW)
=====================================  ============  ============  ============  ============  ============
flops on a free clock                  47.14         19.90         19.85         19.88         19.90
flops behind a clock gate              0.75          3.39          3.41          3.39          3.39
clock tree (buffers, muxes)            22.39         13.72         13.29         14.60         14.17
clock gates                            0.04          1.42          1.42          1.43          1.43
data buffers and delay cells           2.70          2.89          2.80          2.81          2.80
other logic                            3.85          4.24          4.09          4.17          4.17
SRAMs                                  0.97          0.97          0.97          0.97          0.97
spare cells and decap                  0.09          0.43          0.44          0.44          0.45
total                                  77.93         46.97         46.26         47.69         47.27
=====================================  ============  ============  ============  ============  ============

The interpolator and the clock tree above the gates are most of what
remains, since the interpolator's pipeline loads every cycle. The figures
are the sign-off's per-instance power of the release runs
``2026-12-26_release_2.0``, ``2026-12-26_release_2.1``,
``2026-12-27_release_2.2``, ``2026-12-27_release_2.3`` and
``2026-12-27_release_2.4``, split by ``make power-breakdown``. The straps are
2.0's, and the supply table below gives 2.4's static drop.

Outline, pins and supply
~~~~~~~~~~~~~~~~~~~~~~~~

.. begin generated 2.4 outline
   Written by scripts/integration_tables.py from ingoda_tae.lef, ingoda_tae.v and the sign-off's report.

================  ==============================================================================================
item              value
================  ==============================================================================================
bounding box      2427.84 x 2415.42 um
area of the L     4,652,978 um2
outline           (0, 0), (0, 2415.42), (1319.04, 2415.42), (1319.04, 1323.00), (2427.84, 1323.00), (2427.84, 0)
notch             (1319.04, 1323.00) to (2427.84, 2415.42), 1108.80 x 1092.42 um
SRAM macros       8 ``RM_IHPSG13_2P_512x32_c2_bm_bist``, 1,205,201 um2
layout            DEF with SHA-256 268c195d9f617336..., as the sign-off's report names it
================  ==============================================================================================

.. end generated 2.4 outline

.. begin generated 2.4 pins
   Written by scripts/integration_tables.py from ingoda_tae.lef.

==========================  ========================  ======  ===============  ===============  ============
ports                       edge                      layer   first (um)       last (um)        pitch (um)
==========================  ========================  ======  ===============  ===============  ============
**ingress**
clk_pkt                     notch south (y 1323.00)   Metal2  1339.20
rst_pkt_n                   notch south (y 1323.00)   Metal2  1344.96
s_axis_tvalid               notch south (y 1323.00)   Metal2  1351.20
s_axis_tlast                notch south (y 1323.00)   Metal2  1356.96
s_axis_tready               notch south (y 1323.00)   Metal2  1363.20
s_axis_tdata[0:15]          notch south (y 1323.00)   Metal2  [0] 1368.96      [15] 1459.20     5.76 to 6.24
s_axis_tdata[16:31]         notch west (x 1319.04)    Metal3  [16] 1343.16     [31] 1433.04     5.88 to 6.30
**egress**
m_axis_tvalid               south (y 0)               Metal2  408.96
m_axis_tuser[0:32]          south (y 0)               Metal2  [0] 415.20       [32] 607.20      5.76 to 6.24
m_axis_tdata[0:31]          south (y 0)               Metal2  [0] 612.96       [31] 799.20      5.76 to 6.24
**core clock and reset**
clk_core                    west (x 0)                Metal3  824.88
rst_core_n                  west (x 0)                Metal3  819.00
**reference**
clk_ref                     west (x 0)                Metal3  595.56
rst_ref_n                   west (x 0)                Metal3  589.26
pps                         west (x 0)                Metal3  583.38
**register ring**
clk_ring                    west (x 0)                Metal3  396.90
rst_ring_n                  west (x 0)                Metal3  391.02
ring_frame_in               west (x 0)                Metal3  384.72
ring_data_in[0:7]           west (x 0)                Metal3  [0] 378.84       [7] 336.84       5.88 to 6.30
ring_frame_out              west (x 0)                Metal3  330.96
ring_data_out[0:7]          west (x 0)                Metal3  [0] 325.08       [7] 283.08       5.88 to 6.30
**test**
scan_clk                    west (x 0)                Metal3  1087.80
scan_en                     west (x 0)                Metal3  1094.10
test_mode                   west (x 0)                Metal3  1099.98
scan_in[0:7]                west (x 0)                Metal3  [0] 1081.92      [7] 1039.92      5.88 to 6.30
scan_out[0:7]               west (x 0)                Metal3  [0] 1034.04      [7] 992.04       5.88 to 6.30
==========================  ========================  ======  ===============  ===============  ============

.. end generated 2.4 pins

.. begin generated 2.4 supply
   Written by scripts/integration_tables.py from ingoda_tae.lef and the sign-off's report.

===  ==========  ======  ==========  ==========  ========================  ====================
net  layer       straps  width (um)  pitch (um)  centres, x (um)           y (um)
===  ==========  ======  ==========  ==========  ========================  ====================
VDD  TopMetal1   13      5.00        100.00      34.60 to 1234.60          7.34 to 2408.49
     TopMetal1   11      5.00        100.00      1334.60 to 2334.60        7.34 to 1321.36
VSS  TopMetal1   13      5.00        100.00      84.60 to 1284.60          6.93 to 2408.08
     TopMetal1   11      5.00        100.00      1384.60 to 2384.60        6.93 to 1321.36
===  ==========  ======  ==========  ==========  ========================  ====================

The sign-off puts the block's power at 47.27 mW on its workload run (func,
typ_1p20V_25C), 15.59 mW of it in the clock trees and 0.97 mW in the SRAMs,
and the static drop at 0.098% (1.18 mV) on ``VDD`` and 0.052% (0.62 mV) on
``VSS`` with every strap fed.

.. end generated 2.4 supply

Clocks and timing at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. begin generated 2.4 clock insertion
   Written by scripts/integration_tables.py from ingoda_tae_slow.lib, _typ.lib and _fast.lib.

==============  ========  ===========  ===========
clock           corner    earliest     latest
==============  ========  ===========  ===========
``clk_core``    slow      1.835        2.176
                typical   1.191        1.426
                fast      0.825        0.990
``clk_pkt``     slow      1.397        1.777
                typical   0.903        1.173
                fast      0.620        0.814
``clk_ref``     slow      1.030        1.098
                typical   0.668        0.713
                fast      0.454        0.486
``clk_ring``    slow      1.299        1.394
                typical   0.848        0.919
                fast      0.586        0.638
==============  ========  ===========  ===========

.. end generated 2.4 clock insertion

.. begin generated 2.4 input timing
   Written by scripts/integration_tables.py from ingoda_tae_slow.lib, _typ.lib and _fast.lib.

==============================  ========  ====================  ========  ========  ========
ports                           corner    setup                 at most   hold      at most
==============================  ========  ====================  ========  ========  ========
s_axis_tdata, tvalid, tlast     slow      4.910                 6.000     0.206     0.500
                                typical   2.958                           0.173
                                fast      1.896                           0.165
ring_data_in, ring_frame_in     slow      4.028                 22.000    -0.999    0.000
                                typical   2.431                           -0.581
                                fast      1.558                           -0.350
==============================  ========  ====================  ========  ========  ========

.. end generated 2.4 input timing

.. begin generated 2.4 output timing
   Written by scripts/integration_tables.py from ingoda_tae_slow.lib, _typ.lib and _fast.lib.

==============================  ========  ====================  ========  ========  ========
ports                           corner    clock-to-output, max  at most   min       at least
==============================  ========  ====================  ========  ========  ========
s_axis_tready                   slow      2.816                 4.000     2.810     0.500
                                typical   1.775                           1.767
                                fast      1.185                           1.180
m_axis_tdata, tuser, tvalid     slow      2.991                 4.345     2.538     0.300
                                typical   1.893                           1.630
                                fast      1.280                           1.117
ring_data_out, ring_frame_out   slow      2.406                 22.000    2.288     0.000
                                typical   1.522                           1.454
                                fast      1.026                           0.988
==============================  ========  ====================  ========  ========  ========

.. end generated 2.4 output timing

Scan chains and test timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. begin generated 2.4 chains
   Written by scripts/integration_tables.py from ingoda_tae.v.

=====  ======  ========================
chain  flops   ports
=====  ======  ========================
0      1,551   scan_in[0], scan_out[0]
1      1,551   scan_in[1], scan_out[1]
2      1,549   scan_in[2], scan_out[2]
3      2,100   scan_in[3], scan_out[3]
4      2,100   scan_in[4], scan_out[4]
5      2,099   scan_in[5], scan_out[5]
6      1,425   scan_in[6], scan_out[6]
7      143     scan_in[7], scan_out[7]
=====  ======  ========================

The chains hold 12,518 flops. A full load takes 2,100 cycles, 84.0 us at 25
MHz.

.. end generated 2.4 chains

.. begin generated 2.4 test input timing
   Written by scripts/integration_tables.py from ingoda_tae_shift_slow.lib, _shift_typ.lib, _shift_fast.lib, _capture_slow.lib, _capture_typ.lib and _capture_fast.lib.

==============================  ========  ========  ====================  ========  ========  ========
ports                           mode      corner    setup                 at most   hold      at most
==============================  ========  ========  ====================  ========  ========  ========
s_axis_tdata, tvalid, tlast     shift     slow      3.768                 17.156    1.469     2.844
                                          typical   2.268                 18.222    0.937     1.778
                                          fast      1.451                 18.807    0.658     1.193
                                capture   slow      3.768                 17.156    1.469     2.844
                                          typical   2.268                 18.222    0.937     1.778
                                          fast      1.451                 18.807    0.658     1.193
ring_data_in, ring_frame_in     shift     slow      2.540                 17.156    0.646     2.844
                                          typical   1.511                 18.222    0.436     1.778
                                          fast      0.943                 18.807    0.330     1.193
                                capture   slow      2.540                 17.156    0.646     2.844
                                          typical   1.511                 18.222    0.436     1.778
                                          fast      0.943                 18.807    0.330     1.193
scan_in                         shift     slow      3.100                 30.000    -0.341    0.000
                                          typical   1.868                 30.000    -0.164    0.000
                                          fast      1.198                 30.000    -0.068    0.000
                                capture   slow      3.100                 30.000    -0.341    0.000
                                          typical   1.868                 30.000    -0.164    0.000
                                          fast      1.198                 30.000    -0.068    0.000
==============================  ========  ========  ====================  ========  ========  ========

.. end generated 2.4 test input timing

.. begin generated 2.4 test output timing
   Written by scripts/integration_tables.py from ingoda_tae_shift_slow.lib, _shift_typ.lib, _shift_fast.lib, _capture_slow.lib, _capture_typ.lib and _capture_fast.lib.

==============================  ========  ========  ====================  ========  ========  ========
ports                           mode      corner    clock-to-output, max  at most   min       at least
==============================  ========  ========  ====================  ========  ========  ========
s_axis_tready                   shift     slow      4.019                 22.844    4.010     2.844
                                          typical   2.502                 21.778    2.493     1.778
                                          fast      1.654                 21.193    1.649     1.193
                                capture   slow      4.019                 22.844    4.010     2.844
                                          typical   2.502                 21.778    2.493     1.778
                                          fast      1.654                 21.193    1.649     1.193
m_axis_tdata, tuser, tvalid     shift     slow      3.833                 22.844    3.380     2.844
                                          typical   2.415                 21.778    2.153     1.778
                                          fast      1.633                 21.193    1.470     1.193
                                capture   slow      3.833                 22.844    3.380     2.844
                                          typical   2.415                 21.778    2.153     1.778
                                          fast      1.633                 21.193    1.470     1.193
ring_data_out, ring_frame_out   shift     slow      3.973                 22.844    3.848     2.844
                                          typical   2.490                 21.778    2.421     1.778
                                          fast      1.673                 21.193    1.634     1.193
                                capture   slow      3.973                 22.844    3.848     2.844
                                          typical   2.490                 21.778    2.421     1.778
                                          fast      1.673                 21.193    1.634     1.193
scan_out                        shift     slow      4.542                 30.000    3.740     0.000
                                          typical   2.785                 30.000    2.336     0.000
                                          fast      1.843                 30.000    1.566     0.000
                                capture   slow      4.542                 30.000    3.740     0.000
                                          typical   2.785                 30.000    2.336     0.000
                                          fast      1.843                 30.000    1.566     0.000
==============================  ========  ========  ====================  ========  ========  ========

.. end generated 2.4 test output timing

Functional margin
~~~~~~~~~~~~~~~~~

.. begin generated 2.4 functional margin
   Written by scripts/integration_tables.py from the functional margin sessions on the views and the sign-off's report.

========  ======  ==========  ==========  =======================================================================================================================
corner    check   functional  sign-off    worst functional path
========  ======  ==========  ==========  =======================================================================================================================
slow      setup   +0.721      +0.036      ``u_ingress_parser.s_axis_tready$_DFF_PP0_/Q`` to ``s_axis_tready``
          hold    +0.232      +0.232      ``g_buffer[2].u_sample_buffer.port_a_data[5]$_DFFE_PP0P_/Q`` to ``g_buffer[2].u_sample_buffer.sram.macro/A_DIN[5]``
typical   setup   +1.847      +1.551      ``u_ingress_parser.s_axis_tready$_DFF_PP0_/Q`` to ``s_axis_tready``
          hold    +0.152      +0.152      ``g_buffer[2].u_sample_buffer.port_a_data[5]$_DFFE_PP0P_/Q`` to ``g_buffer[2].u_sample_buffer.sram.macro/A_DIN[5]``
fast      setup   +2.475      +2.402      ``u_ingress_parser.s_axis_tready$_DFF_PP0_/Q`` to ``s_axis_tready``
          hold    +0.090      +0.089      ``g_buffer[0].u_sample_buffer.port_a_address[5]$_DFFE_PP0P_/Q`` to ``g_buffer[0].u_sample_buffer.sram.macro/A_ADDR[5]``
========  ======  ==========  ==========  =======================================================================================================================

The sign-off's worst paths where they differ: ``scan_in[1]`` to
``u_farrow_interpolator.g_channel[0].s3[5]$_DFF_P_/SCD`` (slow setup and
typical setup and fast setup).

.. end generated 2.4 functional margin


Known limits
------------

- The LEF's L is an ``OVERLAP`` polygon. A tool that reads only the bounding
  box needs the notch freed by hand.
- The parasitics scale capacitance only. Crosstalk and glitches are bounded,
  not analysed with timing windows. On the sign-off's parasitics no endpoint
  of release 1.3 misses under the corrected bound and no net is over its
  noise threshold (see Crosstalk bound and Noise bound).
- The router's own extraction is no reference: it puts about half of each
  wire's capacitance into coupling against 29% in the sign-off's, and its
  timing at factor 1 lies up to 83 ps from the sign-off's. Its misses under
  the bound on release 1.3 are diagnoses only, and no decision rests on it.
  The bounds and every post-route decision are judged on the sign-off's
  parasitics or on the hand-off extraction within 5 ps of them. The coupling
  share of the sign-off's extraction is taken as given: it has not been
  tested against a field solver, so it is unmeasured.
- On ECO 3's layout the flow's own extraction reads 0.011 ns more hold slack
  than the sign-off in func and capture at the slow corner, over the physical
  plan's margin of 0.010 ns (0.0095 ns on release 1.2), so the correlation
  check fails. No decision of ECO 3 rests on that extraction: the bound, the
  choice of nets and the hand-off use the hand-off's.
- The sign-off's routing check holds the nets under ECO 3's wider spacing to
  the LEF's spacing. The wider spacing is kept by the router and shows only in
  the extracted coupling.
- Neither bound counts the chip's wires over the block, and the noise
  threshold is a DC figure that takes no credit for a narrow pulse.
- The Liberty models carry no clock uncertainty and no derate on
  clock-to-output, and leave out ``-through`` and ``-to`` exceptions. Release
  1.3's test modes have no typical model.
- The hand-off SDCs name registers of this layout. They are written anew with
  every layout, and are not valid for another.
- The mode SDCs of the hand-off need the Tcl variable ``ingoda_tae_corner``
  set before they are read, since their reference pins change with the
  corner. The files for each mode and corner need nothing set.
- The static drop figure assumes that every TopMetal1 strap is fed.
- No test patterns exist. The SRAM arrays are not covered by scan, and a
  capture can clock them (see Scan capture).
