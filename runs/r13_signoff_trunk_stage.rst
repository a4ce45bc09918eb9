.. ============================================================================
.. r13_signoff_trunk_stage.rst -- make signoff with the clock trunk stage
.. ============================================================================

==========================================================
R13 Sign-off sequence with the clock trunk stage
==========================================================

A fresh clone of commit 6396edb with an empty ``build/`` ran ``make signoff
THREADS=8``: the full build and a sign-off pass, the ECO stage on that
pass's parasitics, the clock trunk stage with its repair route, and the
final views and sign-off again. The run was not uninterrupted. While its
trunk stage ran, a command meant to stop an experiment on another database
matched the trunk stage's process by its command line and ended it, so
``make`` stopped. The clone was left as it was, and ``make signoff-pass
ECO=1 THREADS=6`` went on from the ECO database, which runs the trunk stage
from its start. Every stage up to the ECO ran once, at 8 threads, and the
trunk stage and everything after it at 6.

1 Stages
--------

The stages up to the ECO gave the same figures as R10, which ran the same
scripts at the same thread count. The first sign-off pass ended in SIGNOFF
FAIL on slack only (one endpoint 13.0 ps short at SS), and the own checks
passed except the rule report (145.2 um). The ECO repaired timing to +12.5
ps setup at SS and +6.7 ps hold at FF (flow extraction).

.. table:: Stage figures of R13 (flow's estimate; from detailed routing on, the kit's extraction)

   ===============================  ==========  ==========  ============  ========
   Stage                            WNS (ps)    TNS (ns)    Hold (ps)     Time
   ===============================  ==========  ==========  ============  ========
   Global placement                 --          --          --            828 s
   Global route, after repair       +8.6        0           +10.0         467 s
   Detailed route                   -13.0       -0.013      +2.9          1,992 s
   ECO                              +12.5       0           +6.7          1,970 s
   Trunk passes                     --          --          --            3,543 s
   Trunk repair route               +10.0       0           +3.3          525 s
   ===============================  ==========  ==========  ============  ========

The trunk stage routed the 184 upper clock nets in one pass and the 106 that
left their windows in five groups (47, 38, 14, 6 and 1 nets), and its repair
route of the whole block ended with 0 violations.

.. code-block:: text

   trunk: 184 clock nets, 6 detailed routes, 106 nets still off their windows
   [INFO DRT-0199]   Number of violations = 0.
   trunk: 0 router violations

2 Sign-off
----------

``signoff`` ended in SIGNOFF PASS: 28 checks passed, with lock, frozen,
antenna, rebuilt, levels and record not applicable. The faults check ran the
two planted faults that need no routed build, and the goals check the new
outline goal.

.. code-block:: text

   setup/func/SS     +10.0 ps  w4_flow[1] to fc_chan_xoff[38]
   hold/func/FF      +3.3 ps   cal_entry[163] to cal_entry[160]/SI
   shift mode        setup +907 ps at SS, hold +3.3 ps at FF
   port_skew/SS/clk  26.2 ps   (at most 47.6)
   slew/TT           54.3 ps   (at most 60)
   routing           0 violations, 0 opens, 0 shorts
   drc               no marker in the judged rules
   ir                1.49% VDD, 1.70% VSS (at most 3%)
   power             109.8 mW at TT on the workload run
   goals             die 22,575 um2 (at most 22,600)

3 Own checks
------------

.. table:: Own checks on R13

   ===========================  =======  ===============================================================
   Check                        Result   Figures
   ===========================  =======  ===============================================================
   Four-state reset, RTL        pass     no control output unknown after reset
   Four-state reset, netlist    pass     no control output unknown after reset
   SLVT share                   pass     3.37% of the standard cells
   Clock skew and insertion     pass     skew 74.1 ps at SS, 53.9 ps at TT, 49.2 ps at FF (limit 80);
                                         insertion 310.5, 230.8 and 191.9 ps (limit 350)
   Hand-off views               pass     LEF pins, edges, layers and bands; Liberty pins, supply
                                         pins and clocks at SS, TT and FF
   Rule report                  fail     4.774 um of clock net above the final level off M6 and M7
                                         (M3 1.206, M4 1.296, M5 2.272 um on six nets); padding and
                                         bands clean
   Utilization                  pass     48.00% at the floorplan, 51.06% final
   Scan shift                   pass     16 of 16 chains on the final netlist
   ===========================  =======  ===============================================================

The trunk stage took the rule report's figure from 143.3 um (R11) to 4.774
um, the same figure as on R10's ECO database in run R12, whose classification
holds here: three clock gates whose ``CLK`` window bridges the cut between
``GCLK`` and the root buffer of the gated tree (4.1 um), and short M5 pieces
under M7 bands (0.6 um). The clock skew at SS rose from 67.8 to 74.1 ps,
since the upper nets now climb to M6 and M7 at every pin.

4 Open
------

The rule report still fails, so the block is not accepted under the
manufacturability rules. The run is not the uninterrupted run that the
sequence is meant to give, because of the stop described above; a second
fresh clone of the same commit (R14) was started for that.
