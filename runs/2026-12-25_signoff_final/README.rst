Whole sign-off of the frozen RTL
================================

A whole ``signoff run`` of the routed block at commit e156d27 (RTL frozen at
9dd4440, layout of ``2026-12-25_signoff_n6`` rebuilt by ``make gds`` from that
RTL), after the ``[[crossing]]`` entries were written. Every check passed but
``record``, which had no row yet in ``runs/signoff.csv``. A second whole run
with ``--record`` wrote that row; its verdict is in ``runs/README.rst``.

.. code-block:: text

   PASS  crossings    16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       19 of 19 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed, 1743 s
   PASS  drc          3 of 3 items passed, 2308 s
   PASS  goals        2 of 2 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for ingoda_tae: run once with --record, and commit it
   SIGNOFF FAIL ingoda_tae (not signed off): 29 passed; failed: record

==============================  =========  =========  =========
sign-off figure                 slow       typical    fast
==============================  =========  =========  =========
setup slack, func (ns)          +0.218     +1.692     +2.470
hold slack, func (ns)           +0.166     +0.104     +0.074
setup slack, shift (ns)         +11.568    +14.359    +15.923
hold slack, shift (ns)          +0.139     +0.059     +0.014
==============================  =========  =========  =========

Power on the workload run is 66.5 mW (clock 18.0 mW, sequential 41.4 mW).
The static drop is 0.08% (0.99 mV) on VDD with the grid fed at every block
pin. That is what the chip gives when its TopMetal2 straps cross every pin; a
chip that feeds fewer pins will see more. The rtl check rests on 20,000
random cycles for 620 of 33,199 compare points, mostly the multipliers'
products and the scheduler's thresholds.
