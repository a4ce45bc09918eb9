.. ============================================================================
.. r26_present_tree.rst -- make signoff of the present tree from empty
.. ============================================================================

==================================================
R26 make signoff of the present tree from empty
==================================================

R26 is one ``make signoff THREADS=8`` of commit c2d80e0 from a fresh clone
with an empty ``build/``, beside the locked limits, on the slow machine kind
(15 cores of an AMD EPYC of family 23, model 1), with ``signoff`` 1.6d,
OpenROAD 26Q2 and Yosys 0.69+post. Commit c2d80e0 holds the RTL, bench,
constraints and flow of run R25's tree, one comment of the register read
multiplexer changed, and the pre-ECO pass reduced to ``signoff``'s
parasitics and slack checks.

1 What ran
----------

The clone ran ``make signoff THREADS=8`` from 04:39:33 by the machine's
clock. For the first 2 h 18 min, a trial of the clock trunk stage's first
session with 4 threads ran beside it on R25's ECO database, and was stopped
at 06:57 unfinished (section 6); nothing else ran beside the build after
that. Every stamp was new.

.. table:: Stage times of R26 against R25 (8 threads)

   ===================  ============  ============
   Stage                R26 (s)       R25 (s)
   ===================  ============  ============
   synthesis            262           --
   floorplan            39            28
   gplace               1,109         978
   place                172           154
   scan                 114           90
   cts                  323           304
   groute               643           636
   route                3,339         2,922
   final (pre-ECO)      119           --
   parasitics, slack    286           whole pass
   eco                  3,030         2,832
   trunk passes         6,872         stopped
   ===================  ============  ============

Stages up to the ECO ran slower than in R25 while the trial ran beside them.
The synthesis time is taken from the dates of the clone's start and of the
netlist.

2 Through routing
-----------------

Synthesis, floorplan, placement, scan, clock tree, global and detailed
routing gave the same figures as in run R25, whose inputs to these stages
differ only in the comment: flow timing after the clock tree +4.4 ps setup
at SS and +5.9 ps hold at FF, after global routing +30.2 ps and +9.9 ps,
after detailed routing -28.8 ps (TNS -0.029 ns) and +0.3 ps; no global
routing overflow; 0 router violations. The routed block has 61,179 cells
after detailed placement.

3 Pre-ECO checks
----------------

From this commit on, ``make signoff`` runs only ``signoff``'s parasitics and
slack checks on the routed block (``signoff run signoff/ilkrx.toml -j 8
--only parasitics,slack --out build/signoff_pre_eco``). They took 286 s,
against about 76 minutes for R25's whole pre-ECO pass:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 285 s
   FAIL  slack        35 of 36 items passed, 286 s
           fail setup/func/SS: -0.028846 ns (at least 0), u_rx_pipe.u_calendar.w4_flow[127]_reg/QN to fc_chan_xoff[46]_reg/D; 1 of 14584 endpoints miss, by 0.02885 ns in all
   figures: period_ns=0.952 setup_slack_ns=-0.028846 hold_slack_ns=0.000266

These are R25's figures to the femtosecond.

4 ECO stage
-----------

The ECO stage read those parasitics, resized 3 cells, inserted 111 hold
buffers and routed every net again (23,805 violations after the router's
first pass, 0 after the sixth). Flow timing after it: +9.8 ps setup at SS,
+5.6 ps hold at FF, as in R25.

5 Clock trunk stage
-------------------

The stage's first session routed the 192 upper clock nets again with every
other net held as special wiring, then, in its second pass, the 124 nets
that had left their windows, in six groups with a reach of 0.25 um. The
router's violation count after its first and last iteration of each
routing run is given below.

.. table:: Routing runs of the trunk passes in R26

   =======================  ====  ==========================
   Run                      Nets  Violations, first and last
   =======================  ====  ==========================
   Pass 1                   192   258, 2
   Pass 2, group 1          56    78, 5
   Pass 2, group 2          36    84, 10
   Pass 2, group 3          16    40, 15
   Pass 2, group 4          11    33, 20
   Pass 2, group 5          4     25, 25
   Pass 2, group 6          1     30, 30
   =======================  ====  ==========================

The counts are the router's over the whole block, with the held nets as
obstructions, so each group starts from what the groups before it left.
The report of the last group lists 30 violations: 20 shorts and 10
metal spacing violations, 16 on M5, 12 on M6 and 2 on M7, 18 of them
against held wiring or blockages. The stage's repair route, with every net
on its own routing, is the step meant to clear them. After the second pass all 124 nets still left their
windows at the reach of 0.25 um, so that pass moved none of them inside.
The passes took 6,872 s, from 07:20 to 09:11.

The sessions of nets alone then measured the nets whose lower-layer wiring
leaves the rule report's pin access of 1 um and routed one group a
session:

.. table:: Sessions of nets alone in R26

   =======  ========  ==============  ======  ==================
   Session  Time (s)  Nets off at     Groups  Router violations
                      its start               at its end
   =======  ========  ==============  ======  ==================
   1        636       30              10      1
   2        361       23              9       0
   3        119       17              8       0
   4        165       12              7       0
   5        108       9               6       0
   6        120       8               5       0
   7        98        6               4       0
   8        112       4               3       0
   9        91        2               2       0
   10       82        1               1       0
   11       22        0               0       --
   =======  ========  ==============  ======  ==================

The eleventh session found no net off and routed nothing, within the
stage's limit of twelve sessions. The sessions took 1,913 s in all.

6 Trial beside the build, and a measurement
-------------------------------------------

From 04:39 to 06:57 the first session of the trunk stage ran with 4
threads on R25's ECO database in a scratch clone, to see whether the stage
converges on the new layout before R26 reached it. It gave the same first
pass as R26 (258 violations first, 2 last; 124 nets off their windows) and
was stopped in the third group of the second pass, where it stood at 15
violations as R25 and R26 did. It slowed R26's stages up to routing
(section 1) and changed none of their results.

One session on R25's ECO database (2 threads) timed the holding of every
routed net as special wiring, which each routing run of the trunk stage
does: reading the database took 28 s, holding the 62,249 nets 42 s and
releasing them 2 s. The seven routing runs of the passes took about 16
minutes each on average, so their time is the router's, not the
holding's.

7 Repair route stopped, and the build resumed
---------------------------------------------

The stage's repair route (``TRUNK_STEP=repair``, a detailed route of the
whole block with the pin access of the ECO's route, ``-no_pin_access``)
stopped 3 min 15 s into its first iteration, at 09:47:39, with

.. code-block:: text

   [ERROR DRT-1231] Pin u_rx_pipe.lane_flow\[30\]_reg/SE does not have access point

and make stopped with it. Commit 591e5a3 moves the repair route into a
script of its own, ``flow/ilkrx/trunk_repair.tcl``, which computes pin
access again; the passes and the sessions of nets alone, and their script,
are unchanged. The clone was pulled to 591e5a3 and ``make signoff
THREADS=8`` given again in the same build folder at 10:00:05.

The pre-ECO stamp holds the Makefile, which had changed, so make ran the
pre-ECO checks again. They rewrite ``build/signoff_pre_eco``, and the SPEF
that they write carries the date of its writing in its ``*DATE`` line. The
ECO stage's stamp hashes that SPEF, so the new date alone would have made
the ECO, the trunk passes and the sessions of nets alone again (about four
hours). make was stopped within a minute, before it reached the ECO's stamp; the
pre-ECO checks were run to their end alone (``make
build/passes/pre_eco.status THREADS=8``, same figures: -28.846 ps setup,
+0.266 ps hold), and the ``*DATE`` line of the three new SPEF files was set
back to the one of 06:22:51. With that line, each file's SHA-256 equals the
hash in the ECO stage's stamp (``af1834f6...``), so the files are byte for
byte those that the ECO read. ``make signoff THREADS=8`` then went on at
10:08:33: the stamps of the ECO, the passes and the sessions were unchanged,
and make began at the repair route of ``flow/ilkrx/trunk_repair.tcl``.

The repair route of 591e5a3 computed pin access for all 161,315
instances (404 unique; ``stdCellPinNoAp = 0``, so every standard-cell pin
got an access point) and then stopped 2 min 44 s into its first iteration
with the same DRT-1231 on the same pin, and make stopped with it at
10:13:14. A session on ``trunk_alone.odb`` shows the pin's net: ``net6157``,
one of the scan enable buffer tree's leaf nets (32 pins), routed, not
special and without guides; the flop ``SDFHx1_ASAP7_75t_L`` is placed,
orientation MX, and its other nets are routed and not special.

The next commit takes the repair route back to the ECO's pin access, since
computing it again changed nothing, and writes the stop down as open. A
way that a note of ``signoff``'s help gives for DRT-1231 on a routed block
is to destroy the wires of the nets on such pins as well and route them
again from new guides (incremental global route). One trial session on
R26's ``trunk_alone.odb`` (8 threads, after the records above had landed,
script not kept in the repository) opened an incremental global route,
destroyed the wire of ``net6157``, closed it (the net got no guide) and ran
the repair route with the ECO's pin access. It passed the point of the
first stop, ended its first two iterations with 3 violations, and stopped
in the third with DRT-1231 on another pin,
``u_read_side.u_compact.g_stage1_lane[6].word[27]_reg/D``. So more than one
pin is without an access point after the trunk sessions, and clearing them
one net at a time is no fix; why the sessions leave them so was not found.

8 What it shows, and what not
-----------------------------

R26 built the present tree from empty through the ECO and the clock trunk
stage's passes and sessions of nets alone, with the figures of R25 wherever
both ran, and took the upper clock tree to 0 nets off the rule report's pin
access. It did not reach the final stage after the ECO: the trunk stage's
repair route stops with DRT-1231, with the ECO's pin access and with pin
access computed again. No sign-off pass ran on the ECO database, so no
layout of the present tree is signed off, and the hand-off views of it
were not written.

On this machine kind, the stages up to the repair route took 5 h 8 min
(04:39:33 to 09:47:39), of which the trunk passes took 1 h 55 min and the
sessions of nets alone 32 min. With the repair route, the final stage, the
views and a sign-off pass of about 75 minutes, a ``make signoff`` from
empty takes about 6.7 hours here, more than a working session allows
before its records must land. The trunk passes are the part that can be
made shorter: holding the other nets costs 42 s a routing run, and the
second pass's groups ran the router's iterations against violations that
they could not clear, without bringing any of their 124 nets inside their
windows.

The build folder, with ``trunk_alone.odb`` and every stamp, was kept for
the next session; it is not part of the repository.
