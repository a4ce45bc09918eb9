.. ============================================================================
.. r28_trunk_one_pass.rst -- clock trunk stage with one pass on R26's ECO
.. ============================================================================

==========================================================
R28 Clock trunk stage with one pass, on R26's ECO database
==========================================================

R28 runs the clock trunk stage of commit 4a78c20 (one trunk pass, sessions
of nets alone, the repair route with its retries after DRT-1231 and its
rerouting of the nets around violations) on the ECO database of run R26,
with ``make build/flow/trunk.odb THREADS=8`` in a scratch clone whose
``build/`` is a copy of R26's build folder, on the slow machine kind (15
cores of an AMD EPYC of family 23, model 1). It is no run from a clean
checkout. The clone was at commit 9526ccb, with the repair script of
4a78c20 copied into it before make reached the repair route; make hashed
that script when it got there.

1 What ran
----------

make started at 16:01:18. The stamps up to the ECO were unchanged; the
trunk passes' stamp changed with ``flow/ilkrx/trunk.tcl``. For most of the
run, trial sessions of 6 threads ran beside it in another clone (R27
record, section 4; section 4 below), so its times are those of a loaded
machine.

2 Trunk pass and sessions of nets alone
---------------------------------------

The one pass routed the 192 upper clock nets with every other net held
(258 violations after the router's first iteration, 2 after its ninth and
last) in 1,425 s, and 124 nets still left their windows, as after R26's
first pass. Its two violations are two of R27's three shorts:

.. code-block:: text

   Short  clknet_0_u_read_side.u_compact.g_stage2_gate[0].u_gate.clk_gated with _036810_,
          M6, (45.552, 9.216) - (45.692, 9.248)
   Short  clknet_3_0_0_clk_regs with the M7 band's obstruction, M7, (46.464, 14.581) - (46.496, 14.827)

So these two come from the first pass, and R26's second pass did not clear
them.

The sessions of nets alone then took the nets off the rule report's pin
access from 30 to 0 in eleven sessions (30, 23, 16, 11, 9, 8, 6, 4, 2, 1,
0 at their starts), in 2,609 s; the first two ended with one router
violation each, the others with none.

3 Repair route
--------------

.. table:: Repair routes of R28

   =====  ===========================================================
   Route  End
   =====  ===========================================================
   1      DRT-1231 on ``u_rx_pipe.lane_flow[30]_reg/SE``; the wire of
          ``net6157`` destroyed
   2      DRT-1231 on ``u_read_side.u_compact.g_stage1_lane[6]``
          ``.word[27]_reg/D``; the wire of ``level1_word[91]``
          destroyed
   3      DRT-1231 on ``u_read_side.beat_data[437]_reg/SI``; the wire of
          ``net8070`` destroyed
   4      8 violations after 64 iterations; the wires of 72 nets
          destroyed
   5      8 violations after 64 iterations, the same; the same 72
          nets destroyed
   6      8 violations after 64 iterations, the same; the stage ended
          there
   =====  ===========================================================

The three stops are those of R27, on the same pins in the same order. The
8 violations of routes 4 and 5 are the two shorts of the first pass, the
short of ``gate_delay_14_0_clock`` with the M6 band that R27 also had, and
one corner spacing violation on M3 between the gated clock net of
``g_skid_gate[0]`` and ``net5801``; some are listed more than once. The 72
nets are ``gate_delay_14_0_clock`` and 71 signal nets: the two named in a
violation (``_036810_``, ``net5801``) and those with an M6 or M7 guide
within 2 um of one. Routed again from the same guides, they ended in the
same 8 violations, so the second round changed nothing. R27's third trial,
which cleared the same shorts with 56 nets, started from R27's repair
route, whose database differs from this one by the second trunk pass.

With the repair script of 4a78c20 the stage took 4,584 s and saved its
database with those 8 violations; flow timing after it: +9.4 ps setup at
SS, +2.1 ps hold at FF. make was not taken further.

4 A trial chain that ended clean
--------------------------------

Beside R28, trial sessions in R27's clone (6 threads, scripts not kept)
went on from R27's third trial (R27 record, section 4), whose database had
no router violation and 0.192 um of ``clknet_3_0_0_clk_regs`` off M6 and
M7:

- One session of nets alone (``TRUNK_STEP=alone``) found that net and
  ``gate_delay_14_0_clock`` off the pin access and routed them in one
  group; it ended with one violation, a short on M6 of
  ``clknet_3_0_0_clk_regs`` with the signal net ``net3023``, held in place.
  The rule report on that database: 0.000 um off M6 and M7, padding and
  bands clean.
- The repair route of commit 4a78c20 on that database ran once, without a
  DRT-1231 stop, to 0 violations (1 after its first iteration). Rule report:
  0.000 um off M6 and M7, padding and bands clean. Flow timing: +8.9 ps
  setup at SS, +2.0 ps hold at FF.

So the order that reached a clean database is: repair route, rerouting of
nets at its violations, a session of nets alone for the clock nets that the
rerouting took off their pin access, and one more repair route. Commit
4a78c20's stage ran the sessions of nets alone only before its repair
route. Commit 48777bc runs them after it too, and its rerouting destroys
the wires of the nets named in the violations, clock nets included, as
R27's first trial did (0 violations, 0.512 um off the pin access), rather
than the signal nets around them, which did not clear R28's shorts (run
R29).

5 What it shows
---------------

Without the second pass, the trunk stage's passes and sessions took 67
minutes here against R26's 2 h 27 min, with as many nets (30) off the pin
access at the start of the sessions and 0 at their end. The repair route
still ends with the first pass's shorts: routing again the signal nets
around them from the same guides ended in the same violations. The
stage needs its sessions of nets alone to run again after the repair
route's rerouting, and another repair route after them, as the trial chain
did; each is a session of its own, since a repair route run in the session
that held the nets dropped their wires (comment of the repair script).
