Trial change on the clock-gated build's spare gates
===================================================

This trial shows that a spare flop of the clock-gated build (release 2.1) can
be used in metal alone and then arrives with its own domain's clock. It opens
one spare clock gate and registers a functional signal in that gate's flop,
on a copy of the gated build's final layout in ``build/spare_gate_trial``,
and is never released. The start is the final layout of commit 7816873, the
release run's layout (DEF of ``make VARIANT=s8_gated gds`` in the development
build, the same flow and settings). The figures come from ``make
spare-gate-trial-clock`` and ``make spare-gate-trial-timing``.

An earlier try at commit 49f0f66 ran on a start that the gated build could not
yet reach by itself (two settings changed in a scratch folder) and is
superseded by this one.

The change
----------

``scripts/spare_gate_trial.py`` chooses the change on the start's own spare
list. The signal is ``u_sequence_checker.judge_late`` (``clk_pkt``), the late
flag that the earlier trial on release 1.2 also registered. Cluster 147 is the
nearest of the 106 ``clk_pkt`` clusters whose gate, first flop and buffer are
free, 68.1 um from the register.

.. code-block:: text

   connect spare_147_gate0 GATE spare_147_hi
   connect spare_147_dff0 D u_sequence_checker.judge_late
   connect spare_147_dff0 Q trial_captured
   connect spare_147_buf0 A trial_captured

   spare_gate_trial: 4 nets routed again, 1 of them new
   spare_gate_trial: 0 router markers
   spare_gate_trial: 287110 cells, none added, moved or removed
   spare_gate_trial: 5 nets with new wiring, 1 of them neighbours of the change

The flop's RESET_B stays on the tie-high net and its SCD and SCE on the
tie-low net, so it is a non-scan flop. The second flop of the cluster is
clocked too and stays free; the spare list names it as a flop behind an
opened gate.

Clock
-----

The clock tree check's sessions on the trial's extraction count both flops
of cluster 147 as sinks of ``clk_pkt`` (of ``scan_clk`` in shift and capture):

=========================  =========  ============  ==========
mode, corner               flop (ns)  domain mean   check
=========================  =========  ============  ==========
func, slow                 2.008      1.999         PASS
func, fast                 0.862      0.859         PASS
shift and capture, slow    3.273      3.061         FAIL (1)
shift and capture, fast    1.353      1.271         PASS
=========================  =========  ============  ==========

The one miss in shift and capture at slow is the gated build's spread over
all domains (0.869 ns against 0.6), which the start has as well and which is
listed for release 2.1; the flop adds none.

Timing
------

The flow's own timing of the new path, from ``judge_late`` into
``spare_147_dff0``, on the trial's extraction:

==========  ============  ===========  ============  ===========
mode        setup, slow   hold, slow   setup, fast   hold, fast
==========  ============  ===========  ============  ===========
func        +8.758        +0.621       +9.339        +0.207
shift       +37.858       +0.621       +38.439       +0.207
capture     +37.858       +0.621       +38.439       +0.207
==========  ============  ===========  ============  ===========

The sign-off's slack check on the trial (``--only slack``, its own
configuration ``build/spare_gate_trial/trial.toml``) passed all 57 items,
with setup +0.106 ns and hold +0.074 ns, the start's own figures:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 221 s
   figures: period_ns=8.695 setup_slack_ns=0.10572 hold_slack_ns=0.073812

Not run on the trial: the other sign-off checks (DRC, LVS and the rest), the
noise and crosstalk bounds, and a functional test of the captured flag, which
no port shows.
