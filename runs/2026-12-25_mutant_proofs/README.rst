Proofs of the surviving mutants
===============================

Three mutants of the sign-off's draw survive the testbench on the frozen RTL
(9dd4440): 17, 23 and 112. Each is rebuilt as a copy of its one RTL file with
the one change (``scripts/write_mutant.py``) and proved against the frozen
RTL by ``make mutant-proofs`` (commit 0530002, four threads,
600 s a proof). Only exit 0 counts as a pass.

=======  ===============================  ==================  ===========  ======
mutant   proof                            level               exit         time
=======  ===============================  ==================  ===========  ======
23       netlist against mutated RTL      chip's ports        0            17 s
23       netlist against frozen RTL       chip's ports        0            18 s
17       netlist against mutated RTL      chip's ports        0            22 s
17       netlist against frozen RTL       chip's ports        2 (budget)   504 s
17       PDR, functional mode             crossing + reset    0 (PASS)     6 s
                                          synchronizer
17       BMC, test_mode free              same                FAIL step 5  1 s
112      netlist against frozen RTL       chip's ports        2 (budget)   503 s
ring     netlist against frozen RTL       chip's ports        1            63 s
=======  ===============================  ==================  ===========  ======

Mutant 23
---------

Bit 0 of the three-input sum is held at 0 in the first threshold compare
(``g_threshold[1]``) only. ACC_MODULUS is 10,485,760,000,000, an even
number, so ``acc + R >= M`` and the same compare with bit 0 cleared agree
for every sum. The mutant's synthesized netlist was proved equal to the
mutated RTL, so synthesis kept the change, and to the frozen RTL at every
port of the chip. Both runs are in the checker's replace mode, with all five
clocks free and no input held: every power-up of the netlist acts as some
power-up of the RTL. Glitches on clocks and resets are not looked at, which
is fine for a change in a data path.

Mutant 17
---------

``u_message_crossing.request_sync.q`` loses its reset. As drawn, the
mutant's select is ORed into that flop's clear, so the flop loads
``first_stage`` on every ``clk_core`` edge, in reset too. The equivalence
checker did not decide it. At the chip's ports it used up its budget three
times (no reset named, ``rst_core_n`` held 4 cycles, ``test_mode`` held at
0: exit 2 after 463 to 530 s). At the unit it ended with exit 2 after 57 to
121 s with the reset named, and with exit 1 at once while test_mode was
free (the scan-mode case below). It applies a named reset only at the start and
leaves the input free afterwards, and its relation pairs registers one to
one. The relation this mutant needs holds only conditionally: the two flops
agree once the core reset synchronizer's first stage is 1.

The unit was therefore proved in SymbiYosys with ``abc pdr``
(``tests/formal/message_crossing_mutant.sby``). The unit is the message
crossing with the core reset synchronizer in front of its destination
reset, wired as in the top. Both copies start in a reset of both domains
with ``test_mode`` at 0. After that, both clocks, both resets, source_valid
and source_data are free at every step, so edges come in any order and a
reset can come again at any time and for any length. The only assumption is
``test_mode`` = 0 at every step. Proved without bound: source_ready,
destination_valid and destination_data are equal at every step. The top
wires the crossing exactly this way (core_reset_n from u_core_reset, and
clk_core_root is clk_core while test_mode is 0), and the flop is read only
inside the crossing, so in functional mode the chip's ports do not change.
The reason is the reset synchronizer. It keeps the destination in reset for
at least two clk_core edges, and those edges flush the flop to 0.

::

  proof:  DONE (PASS, rc=0)     abc pdr, 6 s
  bypass: DONE (FAIL, rc=0)     expect fail, assertion at step 5

Not covered is scan mode. With ``test_mode`` free, BMC finds this
sequence. The flop holds 1 (from power-up, or from a delivered message)
when rst_core_n is asserted. test_mode rises before any clk_core edge and
releases the destination reset with the flop still at 1. One clk_core edge
copies the 1 into ``acknowledge``, and two clk_pkt edges later
``source_ready`` reads 1 where the frozen RTL reads 0. This needs test_mode
to rise during a core reset, which is outside the functional reset
protocol. It was not followed to the chip's ports. Note also that a variant
which holds the flop through reset instead of loading it is not equivalent
even in functional mode (PDR counterexample). The proof therefore rests on
the clock running while the reset is held, as the specification's section
on clocks, resets and modes requires.

Mutant 112
----------

``now_ticks`` loads ``ticks`` on every clk_core edge, and ``now_seconds``
and ``now_valid`` stay as they are. No proof was attempted, because none
can be true. ``now_ticks`` feeds only the start compare, which is read on
the six visit cycles after each tick. With clk_ref at 100 ns the ticks stay
still over those cycles. But a clk_ref reset clears ``ticks`` at once, and
the mutant then compares against tick 0 on the visits that remain, while
the frozen RTL still holds the captured tick. The one run at the chip's
ports ended with exit 2 after 503 s and gave no trace.

The bench now holds such a case, in the run ``time,pps_tolerance``. With all
six streams waiting and no rate, it asserts the ``clk_ref`` reset between the
7th and 8th ``clk_core`` edges after the start tick. The frozen RTL stops
every stream with NO_RATE and REF_RESET, while the mutant leaves NO_RATE out
of stream 5's reasons ("stream 5 STREAM_STATUS reasons 000000100, expected
001000100"), so the mutant is caught.

Seen to fail
------------

``make mutant-equivalence-ring`` inverts bit 0 of the data that the ring
passes on. It ends with exit 1 after 63 s, with the difference shown at
ring_data_out[0]. Mutants 0 (stream 0's term only) and 16 (destination_valid
stuck at 0), which the testbench catches, end with exit 2 after 506 and
507 s. They fail, but without a trace. For the unit harness, mutant 17 with
``destination_settle[1]`` in place of ``[2]`` fails the PDR proof in 1 s.
