.. ============================================================================
.. r25_new_layout.rst -- first layout of the present tree
.. ============================================================================

===================================================
R25 First layout of the present tree, not completed
===================================================

The present tree builds a new layout from the RTL: the ``BUFFER_PEAK``
register in the RTL, ``seg_error`` on a SOP segment taken from the packet's
error flag, the buffer macro's late derate raised from 1.65 to 1.683, and
the outline of RTL freeze kept fixed. R25 is the first build of it. It ran
on the slow machine kind (15 cores of an AMD EPYC of family 23, model 1),
with ``signoff`` 1.6d, OpenROAD 26Q2 and Yosys 0.69+post, 8 threads, and it
is no release run.

1 What ran
----------

A fresh clone of commit e61ecda, beside the locked limits, with ``build/``
a link to an empty cache folder, ran ``make route THREADS=8`` from 22:21:04
by the machine's clock. When routing had ended, the clone was pulled to
commit f06f0e4, whose later commits change the bench, the reference model
and documents and no input of a stage before the passes, and ``make
signoff THREADS=8`` went on from the routed database. Every stamp was new.

.. table:: Stage times of R25 against R24 (8 threads)

   ===================  ============  ============
   Stage                R25 (s)       R24 (s)
   ===================  ============  ============
   floorplan            28            39
   gplace               978           1,185
   place                154           206
   scan                 90            112
   cts                  304           259
   groute               636           745
   route                2,922         2,959
   eco                  2,832         2,803
   trunk passes         stopped       2,633
   ===================  ============  ============

2 Floorplan and timing through routing
--------------------------------------

Synthesis gave 7,558.2 um2 of cells (9,504.6 um2 with the macros in its
own report). Sized from that netlist at 48%, the floorplan came to a core
of 290.412 x 72.360 um and a die of 294.732 x 76.680 um, 22,600.05 um2,
which misses the outline goal of 22,600 um2. With the outline of RTL freeze
fixed (5,372 sites by 268 rows, die 294.408 x 76.680 um, 22,575 um2), the
starting utilization is 48.05%, and the floorplan check passed.

The flow's timing at each stage is given below (SS and FF, flow
extraction, functional mode).

.. table:: Flow timing of R25

   ===============  ==============  ==============  ============
   Stage            Setup WNS (ps)  Setup TNS (ns)  Hold WNS
   ===============  ==============  ==============  ============
   cts              +4.4            0               +5.9
   groute           +30.2           0               +9.9
   route            -28.8           -0.029          +0.3
   eco              +9.8            0               +5.6
   ===============  ==============  ==============  ============

Global routing had no overflow (34.8% of the resources used, M2 the
highest at 51.5%), and detailed routing and the ECO's routing ended with 0
router violations.

3 Pre-ECO pass
--------------

The pre-ECO pass on the routed block gave:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.028846 ns (at least 0), u_rx_pipe.u_calendar.w4_flow[127]_reg/QN to fc_chan_xoff[46]_reg/D; 1 of 14584 endpoints miss
   FAIL  rtl          4 of 6 items passed
           fail registers: 1241 of 6965 registers' next states differ from the RTL
   SIGNOFF FAIL ilkrx (not signed off): 27 passed; failed: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, record

The one setup miss is the long route from the calendar's flow bits at the
centre to ``fc_chan_xoff`` at the west edge, through an INVx1 with 251 ps
of slew. Hold slack was +0.266 ps at FF, and the shift mode had +773.4 ps
of setup slack at SS. No path through the buffer macros is among the five worst of
``clk`` (the fifth has +13.0 ps), so the macro paths meet 952 ps with the
late derate of 1.683 on this database. The own checks passed but the rule
report, which found 132.064 um of upper clock tree off M6 and M7, as
expected before the clock trunk stage.

The rtl check did not fail again. Run alone (``signoff run --only rtl -j
2``), with the same RTL and tool, it passed on a copy of this pass's final
database in 365 s, and on the databases of the place, cts, groute and route
stages in 300 to 394 s; it also passed on floorplan databases of the RTL
with ``BUFFER_PEAK`` alone and with the SOP error mend alone. In the pass
it took about 70 minutes, while the test command ran beside it with 14
threads, so the machine ran more threads than it has cores. The check's
verdict can therefore depend on the load, and passes must run without
other jobs beside them.

4 ECO stage
-----------

The ECO stage read the pass's parasitics, resized 3 cells for the 3 setup
endpoints that missed, inserted 111 hold buffers for 195 hold endpoints,
and routed every net again: 23,805 violations after the first pass of the
router, 0 after the sixth.

5 Where it stopped
------------------

The clock trunk stage's first session (``trunk_pass``) routed the 192
upper clock nets again with every other net held, and then, in its second
pass, began on the 124 nets that had left their windows, in six groups.
The router's violations after the last iteration of each routing run are
given below.

.. table:: Routing runs of the trunk stage's first session in R25

   =======================  ====  ==========================
   Run                      Nets  Violations, first and last
   =======================  ====  ==========================
   Pass 1                   192   258, 2
   Pass 2, group 1          56    78, 5
   Pass 2, group 2          36    84, 10
   Pass 2, group 3          16    40, 15
   Pass 2, group 4          11    stopped in its first
   =======================  ====  ==========================

The build was stopped at 03:25:41, after 1 h 11 min in this session, by a
kill of its own process group, so that this record could land before the
session ended. Groups 4 to 6, the sessions of nets alone, the trunk repair,
the final stage after the ECO, the hand-off views of the ECO database and
the sign-off pass on it did not run. Whether the later sessions of the
stage would have cleared these violations is not known.

6 Test command
--------------

``bash .ci/run`` ran in a fresh clone of commit f06f0e4 with an empty home
from 00:43:34 to 01:26:21 and exited 0 (model tests, ``signoff`` on lock,
design, bench, coverage and mutants, the flow through global placement
with its entry checks, ``signoff --early`` and the floorplan check). It ran
beside the pre-ECO pass, which section 3 discusses.

7 What it shows, and what not
-----------------------------

The present tree synthesizes, places, routes and passes every check of
``signoff`` on its routed block but slack (one endpoint, -28.8 ps, which
the ECO stage closed to +9.8 ps in the flow's timing) and the load-bound rtl
verdict. The buffer macro's paths meet timing with the late derate of 1.683.
The ECO database has not been through the clock trunk stage, and no sign-off
pass has run on it, so no layout of the present tree is signed off. A full
``make signoff`` of it took about 5 h 20 min on this machine kind in R24's
pipeline, and its next run has to be one such run without any other job
beside it.
