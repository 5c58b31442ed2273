Verification of release 1.3's rebuild and sign-off
==================================================

The changes for the eight-stream derivative touch the shared flow, the ECO
stages (their setup now stands once in ``flow/eco_common.tcl``), the release
comparisons, the bench and ``make signoff``'s handling of the own checks.
Releases 1.0 to 1.3 must still rebuild to their records and 1.3 must still
sign off.

``make signoff`` ran from a clean clone of commit 6dd1002 with an empty
``build/`` at 8 threads, without ``--record``, so that the record check
compared 1.3's figures with ``runs/signoff.csv`` (83 min 53 s):

.. code-block:: text

   release 1.0: flow/final/ingoda_tae.def equals the record (sha256)
   release 1.0: flow/final/ingoda_tae.gds equals the record (gds-content)
   release 1.1: eco1/final/ingoda_tae.def equals the record (sha256)
   release 1.1: eco1/final/ingoda_tae.gds equals the record (gds-content)
   release 1.2: eco2/final/ingoda_tae.def equals the record (sha256)
   release 1.2: eco2/final/ingoda_tae.gds equals the record (gds-content)
   release 1.3: eco3/final/ingoda_tae.def equals the record (sha256)
   release 1.3: eco3/final/ingoda_tae.gds equals the record (gds-content)
   release compare: PASS, 8 views of build
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ingoda_tae_eco3: 31 passed; not applicable: rebuilt, levels, faults
   release compare: PASS, 314 figures of 1.3 explained against 1.2
   crosstalk check: PASS, 9 sessions, 0 excepted misses
   noise bound: PASS
   LISTED correlation: hold on the flow's own extraction reads 0.011 ns more slack than the sign-off ...
   OWN CHECKS OPEN: all that failed is listed in signoff/pending: correlation

Every own check of 1.3 passed but the correlation, which is listed. An
earlier run of the same kind on commit 0920ea9 ended ``OWN CHECKS FAIL:
release-compare-1.3``: the bench had changed for eight streams, and the
sign-off's leakage, which depends on the workload's states, moved by 0.0009%
from 1.2's recorded figure. Since 6326101 the comparison measures 1.2's power
again with the current bench.

The later commit 21e6e3c, which makes ECO 2 and the derivative share one
routine for the spare ties, was checked with ``make release-compare`` from
another clean clone (22 min): all eight views equal their records.
