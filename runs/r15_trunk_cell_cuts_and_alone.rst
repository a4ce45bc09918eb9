.. ============================================================================
.. r15_trunk_cell_cuts_and_alone.rst -- last 4.774 um of upper clock tree
.. ============================================================================

==============================================================
R15 Upper clock tree off M6 and M7: clock gate pins, nets alone
==============================================================

Runs R13 and R14 left 4.774 um of clock net above the final level off M6
and M7 (rule report, specification section 7). R15 reads where that length
lies in R14's final database, and tries two changes of the clock trunk stage
on R14's ECO database (``eco.odb`` of commit 6396edb), at 6 threads. The
scripts are those of commit 4aae001, and an experiment copy of the alone
step that routed each net in turn in one session.

1 Where the length lies
-----------------------

The rule report's clock facts (``build/checks/rule_report/clock.txt``) of
R14 and the trunk stage's windows give two causes.

* ``g_stage2_gate[8]`` (1.296 um on M4) and ``g_output_gate[4]`` (1.206 um
  on M3): the gated net runs from the clock gate's GCLK pin to the input of
  the root buffer of its gated tree, 1.3 um away, on M3 or M4. The gate's
  CLK pin, on another net above the final level, lies between the two, and
  so does the root buffer's own output pin, also on a net above the final
  level. Their windows are open in the first pass, since every net above
  the final level is routed at once, and they join GCLK's window to the
  buffer's.
* ``g_skid_gate[3]`` (1.760 um) and three nets with one short M5 piece each
  (``delaynet_6_clk`` and ``delaynet_4_clk`` 0.192 um, ``clknet_3_4_0_clk_regs``
  0.128 um): the net drops from M6 to M5 and back between two M6 tracks,
  inside the window of another net's pin. The second pass's groups keep the
  windows of their nets apart, but a route can still pass over the window
  of any other net of its group, far from its own pins.

The trunk stage's passes leave the same 4.774 um as the repair route after
them (the rule report on R14's ``trunk_pass.odb`` gives the same figure
and nets).

2 Attempts
----------

.. table:: Attempts on R14's ECO database

   ===  ==========================================================  ===================  ===============
   No.  Change                                                      Off M6/M7            Outcome
   ===  ==========================================================  ===================  ===============
   1    The windows of a clock gate's CLK and GCLK pins cut apart   3.568 um, 5 nets     kept
        like those of one net (72 windows of 36 gates)
   2    Nets off the rule's pin access routed again one at a time   --                   stopped
        in one session
   3    As 2, in groups whose spans keep clear of each other's      0.000 um             kept
        windows, one group per session
   ===  ==========================================================  ===================  ===============

Attempt 1 took ``g_output_gate[4]`` off the list; the pass took 3,290 s at
6 threads and the repair route after it 407 s, with no router violation and
the trunk stage's timing unchanged (setup +10.0 ps at SS, hold +3.3 ps at
FF, flow extraction). ``g_stage2_gate[8]`` stayed, since the window of the
root buffer's output pin still joined GCLK to the buffer's input.

Attempt 2 reads the passes' database, finds the 14 nets whose wiring on M2
to M5 lies outside the 1 um pin access of their own pins (the rule report
counts 5; the stage's measure gives each pin's channel only up to the
nearer band edge, so it is stricter), and routes each alone, so that only
its own windows are open. The first net routed clean; the second detailed
route in the same session stopped with DRT-0053 (``updateGCWorker cannot
find frNet in DRWorker``).

Attempt 3 puts those nets in groups whose spans (the box of a net's windows
grown by 2 um) keep clear of each other, and routes only the first group in
a session, saving the database; the next session finds the nets still off
and routes the next group. Six sessions took the count from 14 nets (5
groups) to 8, 5, 2, 1 and 0, each with no router violation at its end, in
137, 81, 99, 87, 89 and 23 s. The rule report on the result:

.. code-block:: text

   rule_report: build/flow/trunk_alone.odb
     clock nets of clk pclk: 712, of which 184 above the final level
     layer     route um  access um
     M2           0.000     48.231
     M3           0.000     92.673
     M4           0.000     83.154
     M5           0.000    182.468
     M6        3241.460      0.000
     M7        1847.936      0.000
     trunk length off M6/M7  0.000 um  limit 0  pass
     padded cells 16253, closer than one site (0.054 um) to a neighbour  0  limit 0  pass
     band shapes on M6/M7 (M6 4 x 57 tracks, M7 16 x 57 tracks): 28557 checked, 0 inside a band  limit 0  pass
   rule_report: PASS

Attempts 1 and 3 are the clock trunk stage of commit 4aae001: the passes,
then ``TRUNK_STEP=alone`` sessions that make runs until no net is left (at
most twelve), then the repair route in a session of its own. The repair
route, timing and sign-off of that database were not run in R15; run R17
takes the same ECO database through the whole stage, the final stage and a
sign-off pass.
