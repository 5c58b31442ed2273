Placement at six streams
========================

The first placement of the whole block on the designed floorplan, at commit
1fd078c (six streams), with ``make ci-flow``: synthesis, floorplan, scan swap,
global placement, chain stitch and detailed placement, timed at the slow corner
with ideal clocks, 5% derates and the specification's uncertainty.

The L is 2218.56 x 2184.84 um with the north-east quarter cut out. Cells and
SRAMs take 51.98% of the L's core at the floorplan (946,725 um2 of cells and
903,901 um2 of SRAM). Each stack holds three SRAMs: a facing pair across a
70 um pin channel and one more whose pins face its own channel at the die
edge.

========  ==============  ====================================================
clock     setup slack     worst path
========  ==============  ====================================================
clk_core  +0.878 ns       return register to the interpolator's s3 sum (R+5)
clk_pkt   +0.467 ns       ``s_axis_tdata`` through the header checks to the
                          MALFORMED counter
clk_ref   +45.851 ns      snapshot register to ``scan_out[7]``
clk_ring  +16.875 ns      ``ring_frame_in`` to ``TIME_SET_SECONDS``
========  ==============  ====================================================

Setup is met on every clock with no repair beyond the placer's, so the
RTL needs no change for the first layout. Hold is not: the worst is -0.666 ns,
from the port A data registers into the SRAM's data pins, which is the slow
corner's input hold of design review DR-2. The hold stage of the layout flow
adds one delay cell on each driven SRAM input for it.

Equivalence of the placed netlist with the RTL: equivalent (scan_en held at 0).
The early sign-off on the placed DEF passed lock, sdc, constrained and
exceptions.

Left open here: the lone SRAM of each stack has its pin channel at the die
edge, which will take more wire from the central column than a channel facing
the logic would. The picture beside this file is the placed block.

.. code-block:: text

   Startpoint: u_epoch_scheduler.return_stream[2]
   Endpoint: u_farrow_interpolator.g_channel[0].s3[18]
     7.187   data arrival time
     8.065   data required time
     0.878   slack (MET)

   Startpoint: g_buffer[5].u_sample_buffer.port_a_data[27]
   Endpoint: g_buffer[5].u_sample_buffer.sram.macro
    -0.666   slack (VIOLATED)
