Mutant proofs of release 2.2
============================

The repairs of release 2.2 changed the RTL, so the sign-off's mutant draw and
its numbering changed. Both draws pass the mutants check and leave the same
three survivors, which the bench cannot catch at the ports in functional
mode. ``make mutant-proofs`` (commit 2f90449 and its two successors, on the
RTL of commit 3ae0568, three threads) proves the eight-stream draw's
survivors:

=======  =======  ====================================  ========================================
8 str.   6 str.   change                                proof and result
=======  =======  ====================================  ========================================
15       16       the message crossing's request        unit, with the reset protocol and
                  synchronizer is never reset           ``test_mode`` low: PASS, 12 s; with
                                                        ``test_mode`` free it must fail and
                                                        does (step 5)
24       25       bit 0 of a threshold adder in the     at the chip's ports, against the
                  epoch scheduler stuck at 0            mutated RTL and against the repaired
                                                        RTL: both equal, exit 0, 23 s and 29 s
99       98       the parser's ``context_valid`` is     unit, parser and rate table behind the
                  never reset                           packet reset synchronizer: PASS, 51 s;
                                                        a worse change (``context_has_rate``
                                                        off the reset too) must fail and does
                                                        (step 4)
=======  =======  ====================================  ========================================

The unit proofs run in SymbiYosys (``abc pdr``)::

  mutant 15 in its unit, tests/formal/message_crossing_mutant.sby
  proof: exit 0, 12 s, DONE (PASS, rc=0)
  bypass: exit 0, 1 s, DONE (FAIL, rc=0)
  mutant 99 in its unit, tests/formal/ingress_context_mutant.sby
  proof: exit 0, 51 s, DONE (PASS, rc=0)
  bad: exit 0, 12 s, DONE (FAIL, rc=0)

Unchecked or undecided:

- Mutants 15 and 99 at the chip's ports: the equivalence checker ended
  without an answer after about 510 s each (exit 2), which is no pass; the
  unit proofs stand for them.
- Mutant 15 in scan mode: the difference needs ``test_mode`` to rise during a
  core reset before any ``clk_core`` edge, for which the specification gives
  no outcome, so no test was written.
- Mutant 99's unit proof starts every register at zero except the mutant's
  two context flags, which start free. A start with every register free was
  stopped unfinished after 21 minutes.

The port proof's own bad input, ``mutant-equivalence-ring`` (one bit of the
ring's data path inverted), ended with exit 1 after 81 s and named
``ring_data_out[0]``.
