.. ============================================================================
.. r14_uninterrupted_signoff.rst -- uninterrupted make signoff of 6396edb
.. ============================================================================

==========================================================
R14 Uninterrupted sign-off sequence
==========================================================

Run R13 was stopped once in its clock trunk stage, so a second fresh clone
of the same commit, 6396edb, with an empty ``build/`` ran ``make signoff
THREADS=9`` with no stop, no hand edit and no change of the checkout. The
commits after 6396edb change only records, documents and the list of open
items, none of which the build reads.

1 Result
--------

The first sign-off pass ended in SIGNOFF FAIL on slack only (one endpoint
13.0 ps short at SS), as in R10 and R13. After the ECO and the clock trunk
stage, ``signoff`` ended in SIGNOFF PASS with 28 checks passed (lock, frozen,
antenna, rebuilt, levels and record not applicable). ``make signoff`` ended
with exit status 2, because the rule report, one of the own checks that the
sign-off pass runs, failed.

.. code-block:: text

   SIGNOFF PASS ilkrx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   setup/func/SS     +10.0 ps   hold/func/FF  +3.3 ps
   port_skew/SS/clk  26.2 ps    slew/TT       54.3 ps
   ir                1.49% VDD, 1.70% VSS
   goals             die 22,575 um2 (at most 22,600)
   trunk length off M6/M7  4.774 um  limit 0  FAIL

Every figure of ``signoff`` and of the own checks equals R13's, and
``runs/signoff.csv`` written by R14 is the same file as R13's. The own checks
gave the following.

.. table:: Own checks on R14

   ===========================  =======  ===============================================================
   Check                        Result   Figures
   ===========================  =======  ===============================================================
   Four-state reset             pass     RTL and final netlist
   SLVT share                   pass     3.37% of the standard cells
   Clock skew and insertion     pass     skew 74.1, 53.9 and 49.2 ps; insertion 310.5, 230.8 and
                                         191.9 ps at SS, TT and FF
   Hand-off views               pass     LEF and Liberty at SS, TT and FF
   Rule report                  fail     4.774 um of clock net above the final level off M6 and M7
   Utilization                  pass     48.00% at the floorplan, 51.06% final
   Scan shift                   pass     16 of 16 chains
   ===========================  =======  ===============================================================

The trunk stage took 2,575 s for its passes and 385 s for the repair route
at 9 threads, and the whole sequence about 3 h 55 min.

2 Open
------

The rule report's 4.774 um stays open with the causes and attempts of run
R12, so the block is not accepted under the manufacturability rules. The
release run with ``--release`` has not been made.
