.. ============================================================================
.. r29_trunk_repair_driver.rst -- clock trunk repair driver on R28's build
.. ============================================================================

=================================================
R29 Clock trunk repair driver on R28's build
=================================================

R29 runs the clock trunk repair stage of commit 48777bc with ``make
build/flow/trunk.odb THREADS=8`` in R28's scratch clone and build folder,
from R28's trunk_alone database (one trunk pass and eleven sessions of
nets alone on R26's ECO database), on the slow machine kind, with nothing
else running beside it. It is no run from a clean checkout. make started
at 18:27:31; only the stamp of the repair stage had changed.

1 First repair route
--------------------

.. code-block:: text

   route 1  DRT-1231 on u_rx_pipe.lane_flow[30]_reg/SE; wire of net6157 destroyed
   route 2  DRT-1231 on u_read_side.u_compact.g_stage1_lane[6].word[27]_reg/D;
            wire of level1_word[91] destroyed
   route 3  DRT-1231 on u_read_side.beat_data[437]_reg/SI; wire of net8070 destroyed
   route 4  8 violations after 64 iterations; wires of the 6 nets named in them destroyed
   route 5  25 violations after its first iteration, 8 until the 44th, 1 at the end

The three stops are those of R27 and R28. The six nets of route 4's
violations are four upper clock nets (``gate_delay_14_0_clock``,
``clknet_3_0_0_clk_regs`` and the gated clock nets of ``g_skid_gate[0]``
and ``g_stage2_gate[0]``) and two signal nets (``net5801``,
``_036810_``). Route 5 is the step's one round of rerouting; the step saved
its database with 1 violation.

2 Sessions of nets alone
------------------------

The first session found 5 upper clock nets off the rule report's pin
access (the rerouted clock nets among them) in 2 groups, the second 2 in 1
group, the third none; each session routed one group.

3 Second repair route
---------------------

The repair route ran once more on the sessions' database: no DRT-1231
stop, 5 violations after its first three iterations, 0 after the fourth.
A session of nets alone after it found no net off the pin access, so the
stage ended there: 0 router violations, 5,524 s in all (18:27:31 to about
20:00). Flow timing after it: +9.4 ps setup at SS, +1.6 ps hold at FF.

The rule report on the stage's database (``make check-rules
RULE_DB=build/flow/trunk.odb``, run after the stage, before the final
stage adds its fill): 0.000 um of upper clock tree off M6 and M7, padding
and bands clean.

4 What it shows
---------------

The trunk stage of commit 48777bc, run on R26's ECO database through
R28's trunk pass and sessions, gave a database with 0 router violations and
a clean rule report. The final stage, the hand-off views, the sign-off pass
and the own checks did not run on it in this run; the build folder was kept
for the next session. The repair stage took 92 minutes here, so the whole
trunk stage about 2 h 40 min, and a ``make signoff`` from empty on this
machine kind about 6.5 hours.
