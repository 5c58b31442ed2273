Ingoda-TAE integration notes
============================

The block is delivered as one hard macro with its constraints. This page is
what the chip needs to place, connect, time and test it. Ports and registers
are in the interface description; the physical plan gives the outline and
grid.

Views
-----

``make handoff`` writes them into ``build/handoff/``:

====================  ========================================================
view                  content
====================  ========================================================
GDS                   the block, with pins on their drawing and pin layers
LEF                   abstract: outline, pins, obstructions up to TopMetal1
Liberty               slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C)
netlist               the final Verilog netlist
SPEF                  parasitics of each corner
SDC                   ``func`` and ``shift``
hold-repair report    cells added to mend hold, by corner, against 8% of the
                      standard-cell area
====================  ========================================================

Placement and supply
--------------------

The block is an L. The packet engine goes into the notch, with its AXI4-Stream
and ``clk_pkt`` on the notch's two inner edges. The block's outputs are on the
west half of its south edge, and the other clocks, PPS, resets, the ring and
test on the lower half of its west edge.

Supply pins are TopMetal1 straps, 5 um wide at a 100 um pitch per net. The
chip's TopMetal2 straps should cross them at that pitch. The block draws
nothing on TopMetal2 and routes signals on Metal1 to Metal5 only. Where the
chip runs TopMetal2 lines wider than 5 um side by side for over 50 um above the
block, they need 5 um between them (the kit's TM2.bR).

The block's static drop is held to 3% per rail at its own pins. The chip's
drop from its pads to those pins adds to it, so the chip's grid must keep its
own share within what the chip's total budget leaves.

Clocks and resets
-----------------

The four functional clocks are asynchronous to each other and need no
relation at the chip. ``clk_core`` is 115 MHz from a pad, ``clk_pkt`` 100 MHz
from the packet engine with its data, ``clk_ref`` 10 MHz from the disciplined
reference and ``clk_ring`` 25 MHz.

Each reset is asynchronous, active low, at least four cycles of its own clock
long, with the clock running. They may come in any order. What each clears and
what the others see is in the specification (Clocks, resets and modes).

Timing at the pins
------------------

==================  ================================================
interface           budget at the block pins
==================  ================================================
``s_axis_*`` in     0.5 to 4.0 ns after ``clk_pkt``
``s_axis_tready``   same window as the inputs: -0.5 (hold) to 6.0 ns
``m_axis_*``        4.35 ns setup and 0.3 ns hold at the modem bank
``ring_*``          18 ns each way against ``clk_ring``
``scan_*``          10 ns each way against ``scan_clk`` (shift)
==================  ================================================

Every input is timed as driven by sg13g2_buf_4 and every output with a 20 fF
load. Crossings inside the block are bounded by maximum delays and need
nothing from the chip.

Test
----

In shift, hold ``test_mode`` and ``scan_en`` high and clock ``scan_clk`` at
25 MHz. Each of the eight chains runs from ``scan_in[i]`` to ``scan_out[i]``
inside one clock domain. ``scan_out`` is low in the functional mode.
