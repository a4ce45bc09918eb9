.. ============================================================================
.. r27_trunk_repair.rst -- clock trunk repair route on R26's build
.. ============================================================================

=====================================================
R27 Clock trunk repair route on R26's build
=====================================================

R27 takes run R26's build folder, stopped at the clock trunk stage's repair
route, on through that route with two changes of its script, on the slow
machine kind (15 cores of an AMD EPYC of family 23, model 1), with
``signoff`` 1.6d, OpenROAD 26Q2 and Yosys 0.69+post, 8 threads. It is no
run from a clean checkout.

1 Set-up
--------

A scratch clone of the repository and a copy of R26's build folder
(``build/`` linked to it). At commit 17a8e57, ``flow/ilkrx/trunk.tcl`` had
lost its unused repair step since R26 built the trunk passes, and the
passes' stamps hold that file, so make would have run the passes again
(about 2.4 hours). Commit ea30d9b put the file back as R26 had it. The
stamp rules of synthesis, floorplan, placement, scan, clock tree, global
and detailed routing, the pre-ECO checks, the ECO, the trunk passes and the
sessions of nets alone were then run on their own: none of the stamps
changed, so make began at the repair route (``stamp trunk: changed
flow/ilkrx/trunk_repair.tcl``).

2 Guides of the held nets
-------------------------

A session on R26's databases counted the routed nets without guides: 0 of
62,249 in the ECO's database, 62,057 in ``trunk_pass.odb`` and in
``trunk_alone.odb``. The trunk sessions clear the guides of every net that
they hold as special wiring, and give guides back only to the clock nets
that they route. ``net6157``, the net of the pin of R26's stop, had 90
guides after the ECO and none after the sessions. The pins of R26's two
stops had the same access point in both databases (the scan enable pin of
``u_rx_pipe.lane_flow[30]_reg`` at (1215, 81) in the cell, the D pin of
``u_read_side.u_compact.g_stage1_lane[6].word[27]_reg`` at (405, 117)).

Commit ea30d9b gives each net without a guide its guides from the ECO's
database before the repair route (634,603 guides of 62,057 nets). Started
at 14:50:43, the route stopped in its first iteration with the
same DRT-1231 on the same scan enable pin. So the missing guides were not
the cause of that stop. They are still needed by any net that the route
must route again from its guides, as below.

3 Routing again the nets of the stops
-------------------------------------

The router stops with DRT-1231 when a worker takes a pin of a net, because
the net's wire ends on the pin inside the worker's box, and finds none of
the pin's access points inside that box (read in OpenROAD's detailed
router source). Why the ECO's wires end so on these pins was not found.
``signoff``'s notes on closing give the remedy for a routed block: destroy
those nets' wires too and run the route again.

The script was changed to do that in one session: when the route stops
with DRT-1231, the wire of the pin's net is destroyed, the number of
routed nets is checked to be unchanged otherwise, and the route runs again,
at most eight times. Started at 15:11:04:

.. table:: Repair routes of R27

   =====  ======================================================  ================
   Route  Stop                                                    Net destroyed
   =====  ======================================================  ================
   1      DRT-1231, ``u_rx_pipe.lane_flow[30]_reg/SE``, first     ``net6157``
          iteration
   2      DRT-1231, ``u_read_side.u_compact.g_stage1_lane[6]``    ``level1_word[91]``
          ``.word[27]_reg/D``, third iteration
   3      DRT-1231, ``u_read_side.beat_data[437]_reg/SI``, third  ``net8070``
          iteration
   4      none: 64 iterations, 56 violations after the first,     --
          7 after the sixth and at the end
   =====  ======================================================  ================

The stage took 2,848 s with the extraction after the route. Flow timing
after it: +8.9 ps setup at SS, +1.8 ps hold at FF. The 7 violations are
three shorts, some listed more than once in the router's report:

.. code-block:: text

   Short  gate_delay_14_0_clock with an obstruction, M6, (202.741, 11.584) - (202.810, 11.616)
   Short  clknet_3_0_0_clk_regs with an obstruction, M7, (46.464, 14.581) - (46.496, 14.827)
   Short  clknet_0_u_read_side.u_compact.g_stage2_gate[0].u_gate.clk_gated with _036810_,
          M6, (45.557, 9.216) - (45.683, 9.248)

The obstructions are the rule bands (M6 from y 9.408 to 13.024 um, M7 from
x 45.696 to 49.312 um). The second and third shorts are in the report of
the last group of the trunk stage's second pass (R26 record, section 5).
``gate_delay_14_0_clock``, whose two pins lie under the M6 band 0.7 um
apart, was routed in the first session of nets alone, which ended with
one violation. make was stopped when the sign-off pass began, since the
shorts fail it.

4 Trials on R27's trunk database
--------------------------------

Three trial sessions on the database that R27's repair route saved (6
threads, scripts not kept in the repository) destroyed some wires and ran
one more detailed route with the ECO's pin access, each followed by the
rule report (``make check-rules RULE_DB=...``):

- The wires of the four nets named in the violations: 0 violations; the
  rule report found 0.512 um of upper clock tree off M6 and M7
  (``clknet_3_0_0_clk_regs`` 0.320 um, the gated clock net of
  ``g_stage2_gate[0]`` 0.192 um).
- The wires of every signal net with a guide within 2 um of a violation
  (733 nets) and of ``gate_delay_14_0_clock``: 3,975 violations after the
  first iteration; stopped by hand.
- The wires of ``_036810_``, of the 54 other signal nets with an M6 or M7
  guide within 2 um of a violation and of ``gate_delay_14_0_clock``: 236
  violations after the first iteration, 0 after the third; the rule
  report found 0.192 um off M6 and M7, all on ``clknet_3_0_0_clk_regs``.

Routed again from its guides, ``gate_delay_14_0_clock``, whose pins lie
within 1 um of each other, added nothing to the rule report. The gated
clock net keeps its trunk wiring once the signal net that it shorted is
routed again. ``clknet_3_0_0_clk_regs``, whose wire crossed into the M7 band
to change its M6 track, changed track through M5 instead (0.192 um), which
the rule counts as trunk wiring.

5 What it shows
---------------

The repair route runs to its end on the present tree once the nets of its
DRT-1231 stops are routed again, but it does not clear shorts that the
trunk sessions leave between upper clock nets and a rule band or a signal
net. Routing again the signal nets around them clears them; one upper
clock net then changes track through M5, which the rule counts as trunk
wiring.

Commit 9526ccb drops the trunk stage's second pass, which moved none of
its nets inside their windows in R25 and R26 and took about 1.5 hours
there. Two of R27's shorts are not the second pass's doing: run R28's
first pass, without a second, left the same two (R28 record). Commit
4a78c20 adds to the repair route the rerouting of the nets around the
violations that the third trial used.
