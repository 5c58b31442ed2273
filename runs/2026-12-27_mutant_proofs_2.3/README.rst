Mutant proofs of release 2.3
============================

The repair of the timestamp mapper and the register ring changed the RTL, so
the survivors of the sign-off's mutant draw were proved again. The draw of
the eight-stream RTL still leaves mutants 15, 24 and 99, the same changes as
on release 2.2, and the six-stream draw leaves 16 and 25 (``make function``
and ``make function-s8`` on commit cf43c93). ``make mutant-proofs
MUTANT_THREADS=3`` on commit a046f7c proved the eight-stream survivors:

=======  ===================================  ==============================================
mutant   change                               result
=======  ===================================  ==============================================
15       the message crossing's request       unit proof with ``test_mode`` low: PASS, 7 s;
         synchronizer is never reset          with ``test_mode`` free it fails, as it must
24       bit 0 of a threshold adder in the    at the chip's ports, the mutant's netlist
         epoch scheduler stuck at 0           against the mutated RTL and against the
                                              repaired RTL: both equal, exit 0, 23 s and 20 s
99       the parser's ``context_valid`` is    unit proof behind the packet reset
         never reset                          synchronizer: PASS, 29 s; the worse change
                                              fails, as it must, in 6 s
=======  ===================================  ==============================================

Log lines::

  proof: exit 0, 7 s, DONE (PASS, rc=0)
  bypass: exit 0, 0 s, DONE (FAIL, rc=0)
  proof: exit 0, 29 s, DONE (PASS, rc=0)
  bad: exit 0, 6 s, DONE (FAIL, rc=0)

What stays unproved is as on release 2.2 (run ``2026-12-27_mutant_proofs``):
mutants 15 and 99 have no answer at the chip's ports, and mutant 15 is not
proved in scan mode. The port proofs of 15 and 99 were not tried again.
