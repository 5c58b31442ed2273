Clock-gated eight-stream block: trial synthesis
===============================================

Release 2.1 gates the registers that hold their value through a feedback
select. The first choice was the synthesis tool's own clock-gate inference with
``sg13g2_slgcp_1`` freed from the kit's dont_use list, judged on the trial
netlist by the sign-off's lock, design, bench, size, structure, crossings,
equiv, rtl and gatesim checks and by the equivalence checker before any
layout. The RTL wrapper was the fallback. Inference was kept, so the RTL is
the released one and 1.0 to 2.0 elaborate exactly as before.

What the inference takes
------------------------

With the block's functional constraints the inference took no enable at all,
on any unit. We reproduced the cause on a three-register case: a register
whose asynchronous clear is the synchronized reset ORed with ``test_mode``
gets no gate when the clocks come from constraints, and gets one as soon as
the ``test_mode`` term is taken out. Every unit's clear has that term, because
``test_mode`` holds the synchronized resets inactive in shift and capture, so
the RTL stays as it is and the gated build is synthesized against one period
of 8.695 ns (``clk_core``'s) for all clocks instead. The layout is timed and
repaired with the block's constraints in every mode as always, and the
crossings check below is the guard against what the single period could
change at a crossing.

=================================  ==============  ===============
synthesis                          gated bits      cells
=================================  ==============  ===============
block's constraints (2.0's)        0               65,983
one period for all clocks          7,367 (988)     55,639
=================================  ==============  ===============

The gates came in 252 sets that share a clock and an enable, each of eight or
more registers (75 of 8 to 15, 53 of 16 to 23, 124 larger, the largest 220).
Synthesis spreads a set over gates of eight at most, the cell's fanout limit,
so 405 of the 988 gates held fewer than eight. How the layout deals them out
again, eight to a gate, is in the physical plan. The tool's log lines are in
tools/log_excerpts/2026-12-26_gated_trial_synthesis.txt.

Checks on the trial netlist
---------------------------

The trial netlist is byte for byte the one that the committed synthesis script
of the gated build wrote (commit 4eb5f5e). The sign-off ran on it as the
synthesized netlist of a layout-free database (trial_signoff.txt):

=========  ======  ===============================================
check      result  note
=========  ======  ===============================================
design     PASS
size       PASS    55,631 cells
bench      PASS    18 of 18
equiv      PASS    scan_en and test_mode held at 0
crossings  PASS    20 of 20
rtl        PASS    7 of 7
gatesim    PASS    24 of 24
structure  FAIL    scan_in and scan_out unconnected (see below)
lock       N/A     run outside the project's checkout
=========  ======  ===============================================

The structure check fails only on the scan ports, which the layout stitches
after placement. Release 2.0's synthesized netlist fails the same check in the
same two items when judged the same way, so this is not a property of the
gates. The lock check was not applicable because the trial ran from a copy of
the checkout beside the project. The lock and structure checks pass on the
gated layout's first whole sign-off (commit 99e7cd3). The equivalence checker, guided by the same
run's hints and taking each gate as the enable of its registers, found the
trial netlist equal to the RTL with ``scan_en`` held at 0.
