.. ============================================================================
.. r12_clock_trunk_attempts.rst -- upper clock tree off M6/M7, causes and fixes
.. ============================================================================

==========================================================
R12 Upper clock tree off M6 and M7: causes and attempts
==========================================================

Run R11 signed off, but the rule report found 143.3 um of clock net above
the final level on M2 to M5 outside the 1 um pin access of the
specification (section 7). R12 sorts that length by cause and tries three
fixes that differ from the guide lift and the clock trunk stage of R10. Every
attempt ran on databases of run R10 (``eco.odb``, the trunk stage's output
and ``groute.odb``), so the figures are comparable with R10 and R11, but the
thread counts (3 to 6) differ from R10's 8. The scripts are those of commits
5d7767c and 6396edb, and ``runs/experiments/clock_first.tcl`` for the third
attempt.

1 Causes in R11
---------------

``runs/analysis/trunk_causes.py`` reads the rule report's clock facts of
R11's final database and the guides of the same nets in R10's ECO database
(``runs/analysis/trunk_guides.tcl``). It joins each net's lower-layer wires
that touch, and sorts every wire outside pin access by what the joined
wiring reaches: two or more pins of the net (a jog between pins), one pin
(pin access longer than 1 um), no pin but a wire of 0.1 um or less on M4 or
M5 (a via pad), or no pin at all, inside or outside a lower-layer guide of
the net.

.. table:: R11's upper clock length off M6/M7 by cause (um)

   ============  ======  ======  ======  ======  =======  ====
   Cause         M2      M3      M4      M5      Total    Nets
   ============  ======  ======  ======  ======  =======  ====
   Pin jog       8.100   41.835  14.481  11.880  76.296   34
   Pin access    0       0       13.353  28.368  41.721   19
   In a guide    0       0       1.008   5.240   6.248    15
   Off guide     0       0       12.144  6.196   18.340   19
   Via pad       0       0       0       0.720   0.720    11
   All           8.100   41.835  40.986  52.404  143.325  66
   ============  ======  ======  ======  ======  =======  ====

Half of the length joins pins of one net that sit a few micrometres apart,
such as a clock gate's ``GCLK`` and the root buffer of its gated tree, or
the leaf buffers of one cluster. The router takes M2 to M5 between them
because a via stack to M6 and back costs more, and the lifted guides do not
forbid it. Most of the rest is pin access that wanders more than 1 um before
it climbs, and wiring that left the guides. Via pads are negligible.

2 Attempt 1: repair route after the trunk stage
-----------------------------------------------

R10's trunk stage had taken the figure to 7.1 um but left 16 corner-spacing
violations on M2 and M3 and one deck marker, because it held every other net
as special wiring, against which the router checks no corner spacing. A
detailed route of the whole block was run on R10's trunk output in a session
of its own, with every net on its own routing (6 threads):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   expA: 0 violations in 322 s
   PASS  routing      6 of 6 items passed
   PASS  drc          (signoff --only routing,drc on the final stage of that database)

The repair moved no clock route: the rule report read 7.117 um before and
after. The repair therefore joined the trunk stage (commit 5d7767c).

3 Attempt 2: pin windows cut apart
----------------------------------

Of R10's remaining 7.1 um, 5.7 um were jogs between two pins of one net
whose windows met. The trunk stage now cuts the windows of two pins of one
net back on the axis that separates the pins, leaving 0.08 um between them
at the middle, so that the router cannot join them below M6 within the
net's own windows. On R10's ECO database (4 threads):

.. table:: Trunk stage on R10's ECO database (um off M6/M7)

   ===========================================  =====  =====  ========  =========
   Trunk stage                                  Jog    Pin    Off       Total
                                                              guide
   ===========================================  =====  =====  ========  =========
   R10 (commit a7ce632)                         5.721  0.564  0.832     7.117
   Windows cut apart, first pass only           2.928  0.948  1.344     5.220
   Windows cut apart, first pass and groups     4.134  0      0.640     4.774
   ===========================================  =====  =====  ========  =========

The repair route after it ended with 0 violations and left 4.774 um, with
setup +10.0 ps at SS and hold +3.3 ps at FF on the flow's extraction. The
first try of the stage ran the repair in the session of the passes and
dropped the wires of every net that had been held (528 final-level clock
nets unrouted, 8,958 band-layer shapes instead of 28,434), so the repair
runs in a session of its own (commit 6396edb).

The three jogs left are on ``g_stage2_gate[8]``, ``g_output_gate[4]`` and
``g_skid_gate[3]``. Each joins a clock gate's ``GCLK`` to the root buffer of
its gated tree, 1.2 to 1.6 um away, across the cut between their windows.
The cut is bridged by the window of the gate's own ``CLK`` pin, which
belongs to another net above the final level, the gate's feed. For
``g_stage2_gate[8]`` the root buffer's input ends at x = 158.618 um, the
gate's ``CLK`` spans 159.259 to 159.795 um on net ``gate_delay_17_0_clock``,
and ``GCLK`` starts at 159.909 um, so the router borrows the ``CLK``
window. Grouping the nets that left their windows (106 of 184)
so that windows of one group keep apart did not stop this. The later groups
changed the figure only from 5.2 to 4.8 um and left all 106 nets outside
their windows, and each group converged within a few iterations although
its windows were half as wide. This suggests that within one session the
router kept the blockages of its first call, which was not confirmed in the
router's own reports. Routing each group in a session of its own, at
a reach of 0.25 um, did not converge: the first group of 47 nets stayed at
25 violations through seven iterations of about 4.5 minutes each, and was
stopped (the variant is in ``runs/experiments/trunk_group_sessions.patch``).

4 Attempt 3: upper clock nets routed first
------------------------------------------

``runs/experiments/clock_first.tcl`` routes the 184 nets above the final
level on R10's global-routed database before any signal net, with M2 to M5
blocked outside their windows and every other net set aside, and then routes
the whole block in a new session with those routes as initial routing (3
threads).

.. code-block:: text

   clock first: 184 nets, 916 windows, 62109 nets set aside, 26018 blockages
   clock first: 0 violations                       (13.5 min)
   clock first, rest: 0 violations                 (66 min)
   trunk length off M6/M7  17.392 um  limit 0  FAIL

The signal nets routed round the clock routes without moving them (17.392
um before and after the rest). The figure is worse than the trunk stage's
because one call routes all 184 nets and windows are borrowed between them
(11.7 um of jogs, 4.1 of pin access). It also does not survive the flow as
it stands, since the ECO stage routes every net again. The attempt was not
taken into the flow.

5 Result
--------

The trunk stage with separated windows and its repair route is the best of
the attempts and is in the default ``make signoff`` sequence. None of the
three attempts reached the specification's limit of 0 um, so the rule
report stays open. The remaining length comes from clock gates whose input
and output pins lie on two different nets above the final level inside one
cell, so the window of one lends the other a way between its own pins.
Cutting apart the windows of pins of different nets in the same way, which
would close that way, was tried on R10's ECO database after run R13 had
started (``runs/experiments/trunk_windows_across_nets.patch``, 6 threads).
Its first pass did not converge: the router stayed between 49 and 168
violations for 33 iterations, with 34,928 blockages against 26,018 and 22 GB
of memory, and the run was stopped. The cuts of 0.08 um between pins of
neighbouring cells leave slivers of blockage that the router cannot keep its
spacing to. Padding or a keep-out round the
clock cells' pins, the third candidate fix, was not tried either, because it
needs a new placement and the clock tree built on it.
