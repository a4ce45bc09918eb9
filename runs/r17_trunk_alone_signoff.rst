.. ============================================================================
.. r17_trunk_alone_signoff.rst -- clock trunk stage of 4aae001 and sign-off
.. ============================================================================

==============================================================
R17 Clock trunk stage of 4aae001 and a sign-off pass
==============================================================

R17 takes the clock trunk stage of commit 4aae001 (clock gate pin windows
cut apart, nets off their pin access routed again in groups, one group per
session; run R15) through the final stage and a whole sign-off pass. It is
a fresh clone of 4aae001 whose ``build/`` started as a copy of R14's, with
every tracked file dated before R14's build and the files whose content
changed between 6396edb and 4aae001 dated after it, so that make redid what
those changes reach: from the trunk stage's passes on (the checks and the
sign-off configuration changed too). Synthesis to the ECO stage are R14's,
from 6396edb, whose flow scripts up to the ECO are the same as 4aae001's.
The command was ``make signoff-pass ECO=1 THREADS=6``. R17 is therefore no
run from a clean checkout; the release run of this commit has not been
made.

1 Trunk stage
-------------

.. table:: Trunk stage of R17 (6 threads)

   ==============================  ========  =====================================
   Step                            Time (s)  Result
   ==============================  ========  =====================================
   Passes (reach 0.5 and 0.25)     3,294     72 clock gate pin windows cut apart
   Nets alone, six sessions        545       14, 8, 5, 2, 1 and 0 nets off their
                                             pin access
   Repair route of the block       488       0 router violations
   ==============================  ========  =====================================

The trunk stage's own timing (flow extraction) read setup +9.5 ps at SS and
hold +3.4 ps at FF.

2 Sign-off
----------

``make signoff-pass`` ended with exit status 0: ``signoff`` and every own
check passed.

.. code-block:: text

   SIGNOFF PASS ilkrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   setup/func/SS  +9.5 ps     hold/func/FF  +3.4 ps     setup/shift/SS  +907.4 ps
   port skew      26.1 ps     clock slew    54.3 ps     power           109.8 mW
   ir             1.488% VDD, 1.697% VSS                goals  die 22,575 um2 (at most 22,600)

.. table:: Own checks on R17

   ===========================  =======  ===============================================================
   Check                        Result   Figures
   ===========================  =======  ===============================================================
   Four-state reset             pass     RTL and final netlist
   SLVT share                   pass     3.37% of the standard cells
   Clock skew and insertion     pass     clk: skew 74.0, 54.2 and 49.4 ps; insertion 310.5, 231.1 and
                                         192.2 ps at SS, TT and FF. pclk: skew 2.1, 2.0 and 2.0 ps;
                                         insertion 66.7, 49.5 and 39.9 ps
   Rule report                  pass     0.000 um of clock net above the final level off M6 and M7
                                         (5,089 um on M6 and M7); padding and bands clean
   Utilization                  pass     48.00% at the floorplan, 51.06% final
   Scan shift                   pass     16 of 16 chains
   Hand-off views               pass     LEF and Liberty at SS, TT and FF
   ===========================  =======  ===============================================================

.. code-block:: text

   rule_report: build/flow/final.odb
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
     band shapes on M6/M7 (M6 4 x 57 tracks, M7 16 x 57 tracks): 28559 checked, 0 inside a band  limit 0  pass
   rule_report: PASS

Against R14, setup at SS lost 0.5 ps (+10.0 to +9.5 ps), hold at FF gained
0.1 ps, the clock tree moved by at most 0.3 ps, and the wire length grew by
18 um. The lock check passed (R17's clone sits beside the locked limits).

3 Release check on R17's build
------------------------------

After the sign-off pass, ``signoff run signoff/ilkrx.toml --release -j 8
--out build/signoff_release`` ran in the same clone on R17's build (the
clone's ``runs/signoff.csv`` rewritten by the pass's ``--record``):

.. code-block:: text

   PASS  faults       11 of 11 items passed, 285 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ilkrx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

With the rule report passing on the clean build, its two planted faults
(a pin and a fill square in a band) were judged and failed it as intended,
and so did the other nine.

4 Open
------

R17 shows the block meeting every target and rule at commit 4aae001, and
the release check passing on its build, but from R14's ECO database rather
than from a clean checkout. The release run of 4aae001 or a later commit
(``make signoff`` from a fresh clone, then ``signoff run --release``) has
not been made.
