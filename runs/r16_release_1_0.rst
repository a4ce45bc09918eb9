.. ============================================================================
.. r16_release_1_0.rst -- release run of 1.0 (commit 2f0800d)
.. ============================================================================

==========================================================
R16 Release 1.0: release run of commit 2f0800d
==========================================================

Release 1.0 is commit 2f0800d. A fresh clone of it, placed beside the
locked limits so that ``signoff`` compared them, with ``build/`` a link to an
empty cache folder, ran ``make signoff THREADS=8`` and then ``signoff run
signoff/ilkrx.toml --release --out build/signoff_release``, with no stop, no
hand edit and no change of the checkout. 2f0800d keeps the flow scripts of
6396edb (runs R13 and R14) and adds to the own checks: the rule report reads
metal fill, a planted fill square in a band fails it, and the skew and
insertion check also runs for ``pclk``.

1 make signoff
--------------

``make signoff`` took 4 h 05 min (05:48 to 09:53 by the machine's clock).

.. table:: Stage times of R16 (8 threads)

   ============  ========  ==========  ========  ============  ========
   Stage         Time (s)  Stage       Time (s)  Stage         Time (s)
   ============  ========  ==========  ========  ============  ========
   floorplan     29        cts         155       trunk passes  2,765
   gplace        685       groute      484       trunk repair  441
   place         108       route       1,931     final         96
   scan          64        eco         2,089     hand-off      107 each
   ============  ========  ==========  ========  ============  ========

The first sign-off pass ended in SIGNOFF FAIL on slack only (setup -13.0 ps
at SS), as in R10, R13 and R14. After the ECO and the clock trunk stage:

.. code-block:: text

   SIGNOFF PASS ilkrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   setup/func/SS  +10.0 ps    hold/func/FF  +3.3 ps     setup/shift/SS  +907.4 ps
   port skew      26.2 ps     clock slew    54.3 ps     power           109.8 mW
   ir             1.488% VDD, 1.697% VSS                goals  die 22,575 um2 (at most 22,600)
   trunk length off M6/M7  4.774 um  limit 0  FAIL
   make signoff exit 2

The lock check passed (0 of 1 locked files missing or changed). Every
figure equals R14's, and the ``runs/signoff.csv`` that R16 wrote is the same
file as R14's.

.. table:: Own checks on R16

   ===========================  =======  ===============================================================
   Check                        Result   Figures
   ===========================  =======  ===============================================================
   Four-state reset             pass     RTL and final netlist
   SLVT share                   pass     3.37% of the standard cells
   Clock skew and insertion     pass     clk: skew 74.1, 53.9 and 49.2 ps; insertion 310.5, 230.8 and
                                         191.9 ps at SS, TT and FF. pclk: skew 2.1, 2.0 and 2.0 ps;
                                         insertion 66.7, 49.5 and 39.9 ps
   Rule report                  fail     4.774 um of clock net above the final level off M6 and M7;
                                         padding and bands clean (28,436 shapes)
   Utilization                  pass     48.00% at the floorplan, 51.06% final
   Scan shift                   pass     16 of 16 chains
   Hand-off views               pass     LEF pins, edges, layers and bands; Liberty at SS, TT and FF
   ===========================  =======  ===============================================================

The hand-off views were built by this run into ``build/handoff/`` and the
hand-off view check ran on them as part of the sign-off pass.

2 Release run
-------------

.. code-block:: text

   ERROR faults       9 of 11 items passed, 320 s
           error rules_band_pin: the command fails without the fault: make: *** [checks/checks.mk:42: check-rules] Error 1
           error rules_band_fill: the command fails without the fault: make: *** [checks/checks.mk:42: check-rules] Error 1
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL ilkrx (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels
   signoff release exit 1

Every other check passed, as in the sign-off pass. The faults check ran the
nine other planted faults of the own checks, with the routed build, and each
failed its check as intended (SLVT swap, utilization rows, slow clock
leaves, skipped scan flop, the two LEF faults and the Liberty clock fault,
and the two that run in every sign-off pass). The two rule report faults
could not be judged, since the rule report already fails on the clean build
(4.774 um). The verdict of release 1.0 is therefore SIGNOFF FAIL, and the
block is not accepted under the manufacturability rules at this commit.

3 Open
------

The clock trunk length off M6/M7 stays at 4.774 um in release 1.0, and the
release verdict fails on the two faults that it hides. Run R15 found the
cause and a change of the trunk stage (commit 4aae001), and run R17 signed
off that stage with a clean rule report from R14's ECO database. A release
run of 4aae001 or a later commit from a fresh clone has not been made.
