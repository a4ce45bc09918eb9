.. ============================================================================
.. r18_release_1_0_1.rst -- release run of 1.0.1 (commit 76435b1)
.. ============================================================================

==========================================================
R18 Release 1.0.1: release run of commit 76435b1
==========================================================

Release 1.0.1 is commit 76435b1. It keeps the RTL, the constraints and the
flow scripts of 4aae001 (run R17) and changes two things ahead of the
release run: the Makefile remakes a stage by the content of its inputs, and
the four-state reset check compares the control outputs with their reset
values during reset. The ECO stage reads the same parasitics as before, now
from the copy of the first sign-off pass in ``build/signoff_pre_eco``.

1 Remake by content
-------------------

Every stage target depends on a stamp in ``build/stamps`` that lists the
SHA-256 of each input (scripts, constraints, the flow library and the
database of the stage before) and the values that pick an input
(``FLOW_INPUT`` of the clock tree and final stages). ``flow/lib/stamp.py``
rewrites a stamp only when a line of it changes, so make compares dates
between a stamp and its target only. Hashes of unchanged databases are kept
by size, date and inode in ``build/stamps/.hashes.json``. The two sign-off
passes are file targets too (``build/passes/pre_eco.status`` and
``eco.status``): each depends on a stamp of the database it starts from
(``route.odb`` or ``trunk.odb``) and of the sources it reads, which are the
RTL, testbench, own checks, sign-off configuration, planted faults,
constraints, flow library and the final and hand-off scripts. The ECO stage
depends on the SS and FF parasitics kept from the first pass. A failed
second pass leaves no status file, so the next ``make signoff`` runs it
again.

The three cases were run on a build made by ``make place THREADS=4`` at
b1bc42d, whose stage rules equal 76435b1's, in a fresh clone of 76435b1
with ``build/`` linked to that build. The dates of the outputs before and
after each case are in the log of the run.

.. table:: Remake cases on the build up to placement

   ====  =============================================  ============================================  ===================
   Case  Change                                         Stages run                                    Outputs unchanged
   ====  =============================================  ============================================  ===================
   1     Fresh clone of 76435b1 beside the build        none (make exit 0)                            all four
   2     ``touch`` on every tracked file                none (make exit 0)                            all four
   3     One line of ``flow/ilkrx/gplace.tcl``          gplace (697 s), then place (112 s), since     synthesis and
         (buffer_ports cell BUFx2 to BUFx3)             ``gplace.odb`` changed                        floorplan
   4     One comment line added to                      place only (101 s), whose database came out   synthesis,
         ``flow/ilkrx/place.tcl``                       byte for byte the same, so a later stage      floorplan, gplace
                                                        would not run
   ====  =============================================  ============================================  ===================

.. code-block:: text

   == case 3: one changed line in flow/ilkrx/gplace.tcl, make place THREADS=4
   stamp gplace: changed flow/ilkrx/gplace.tcl
   gplace: 697.38 s
   stamp place: changed build/flow/gplace.odb
   place: 111.62 s
     build/synth/ilkrx.v        2026-12-21 15:56:10
     build/flow/floorplan.odb   2026-12-21 15:56:41
     build/flow/gplace.odb      2026-12-21 16:23:17
     build/flow/place.odb       2026-12-21 16:25:07

After the release run, the first two cases were repeated on R18's whole
build: a fresh clone of 76435b1 beside a hard-linked copy of that build ran
``make signoff THREADS=8`` with ``OPENROAD``, ``YOSYS``, ``SIGNOFF`` and
``PYTHON`` set to ``false``, so that any stage or pass it tried to run would
have failed at once instead of writing into the build. It ran nothing,
printed the two recorded pass results and exited 0 in 2.8 s, both as cloned
and after ``touch`` on every tracked file. Every database kept its date and
its second hard link.

.. code-block:: text

   == case 2: touch on every tracked file, same command
   pre-ECO sign-off pass: exit 2
   sign-off pass: exit 0
   real	0m2.757s
     exit 0

The order of the whole ``make signoff`` sequence with stamps (the first
pass ahead of the ECO, the final stage made again from ``trunk.odb`` for
the second pass, a rerun that makes nothing, a change of
``flow/ilkrx/trunk.tcl`` that remakes the trunk stages and the second pass
but not the first) was tried with stand-in commands in place of Yosys,
OpenROAD and ``signoff``. Those stand-ins are not kept in the repository,
and the release run below is the one that shows the whole sequence with the
real tools.

A change of the thread count or of an installed tool is not in any stamp and
remakes nothing, and the copies of the GDS, netlist and scan order into
``build/handoff`` still follow the date of ``final.odb``.

2 Four-state reset check
------------------------

The check starts the simulation with every flop unknown (Icarus Verilog is
four-state) and, until this release, sampled the outputs for unknowns only
after ``rst_n`` and ``presetn`` rose. With the link XOFF flop left out of
the reset, its unknown lasted only until the first clock edges of reset
(about 3.3 ns), since the flop is loaded from the occupancy and the
watermarks, which are reset. It then held 0 for the rest of the reset,
where the interface datasheet gives 1, and the check passed the plant with
``fc_link_xoff unknown 0 of 301 samples``. The cause lies in the check, not
in the simulator.

The testbench now also compares each of the nine control outputs with its
reset value while its reset pin is low, from the fourth edge of that pin's
clock, with ``!==`` so that an unknown fails too. The planted fault
``reset_link_xoff`` (``tests/faults/reset_link_xoff.patch``) removes that
flop's reset, and the check fails on it:

.. code-block:: text

   fc_link_xoff in reset    not 1                60 of     60 samples, first 0 at 3.808 ns  limit 0  FAIL
   reset_xcheck rtl: fc_link_xoff in reset FAIL
   reset_xcheck rtl: FAIL

On the clean RTL every item passes (60 samples in reset on the ``clk``
side, 2 on the ``pclk`` side, where ``presetn`` is low for six cycles). A
flop left out of the reset whose value does not reach one of the nine
control outputs during reset is still not seen, and the data outputs are
not compared in reset, since the datasheet gives them no reset value.

3 make signoff
--------------

A fresh clone of 76435b1, placed beside the locked limits so that
``signoff`` compared them, with ``build/`` a link to an empty cache folder,
ran ``make signoff THREADS=8`` with no stop, no hand edit and no change of
the checkout. It took 13,851 s (3 h 51 min, 16:11 to 20:02 by the machine's
clock) and exited 0. Every stamp was new, so every stage ran once in the
order of earlier runs, and the final stage and the hand-off views ran a
second time for the second pass.

.. table:: Stage times of R18 (8 threads)

   ==========  ========  ============  ========  =================  ========
   Stage       Time (s)  Stage         Time (s)  Stage              Time (s)
   ==========  ========  ============  ========  =================  ========
   synthesis   147       groute        466       trunk passes       2,518
   floorplan   22        route         1,952     trunk alone (6)    392
   gplace      674       first pass    2,526     trunk repair       356
   place       96        eco           1,941     second pass        2,549
   scan        50
   cts         157
   ==========  ========  ============  ========  =================  ========

Each pass includes the final stage (102 s before the ECO and 82 s after
it), the three hand-off views (69, 89 and 103 s after the ECO), the whole
``signoff`` run and the own checks.

The first pass (final stage, hand-off views, ``signoff`` and the own
checks on the routed block) ended in SIGNOFF FAIL on slack only (setup -13.0
ps at SS), as in R14 and R16, and its status ``exit 2`` was recorded without
stopping the build. The clock trunk stage needed six sessions of nets alone
(14, 8, 5, 2, 1 and 0 nets off their pin access, no router violation), as in
R17. After the ECO and the clock trunk stage:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 293 s
   SIGNOFF PASS ilkrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   setup/func/SS  +9.5 ps     hold/func/FF  +3.4 ps     setup/shift/SS  +907.4 ps
   port skew      26.1 ps     clock slew    54.3 ps     power           109.8 mW
   ir             1.488% VDD, 1.697% VSS                goals  die 22,575 um2 (at most 22,600)
   pre-ECO sign-off pass: exit 2
   sign-off pass: exit 0

.. table:: Own checks on R18

   ===========================  =======  ===============================================================
   Check                        Result   Figures
   ===========================  =======  ===============================================================
   Four-state reset             pass     RTL and final netlist: no control output unknown after reset
                                         (301 samples on ``clk``, 28 on ``pclk``), each at its reset
                                         value in reset (60 and 2 samples)
   SLVT share                   pass     3.37% of 61,506 standard cells
   Clock skew and insertion     pass     clk: skew 74.0, 54.2 and 49.4 ps; insertion 310.5, 231.1 and
                                         192.2 ps at SS, TT and FF. pclk: skew 2.1, 2.0 and 2.0 ps;
                                         insertion 66.7, 49.5 and 39.9 ps
   Rule report                  pass     0.000 um of clock net above the final level off M6 and M7
                                         (3,241.460 um on M6, 1,847.936 um on M7); 16,253 padded cells
                                         clear; 28,559 shapes on M6/M7, none in a band
   Utilization                  pass     48.00% at the floorplan, 51.06% final
   Scan shift                   pass     16 of 16 chains (12 of 432 flops, 4 of 431)
   Hand-off views               pass     LEF pins, edges, layers and bands; Liberty at SS, TT and FF
   ===========================  =======  ===============================================================

The hand-off views were built by this run into ``build/handoff/`` and the
hand-off view check ran on them as part of the second pass.

4 Release run
-------------

``signoff run signoff/ilkrx.toml --release --out build/signoff_release``
ran next on the same build and took 1,337 s.

.. code-block:: text

   PASS  faults       12 of 12 items passed, 296 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ilkrx: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff release exit 0

Every check of the sign-off pass passed again, the lock included. The faults
check judged all twelve planted faults of the own checks, the new
``reset_link_xoff`` and the two of the rule report among them, and each
failed its check as intended. The record check found the 20 recorded
figures equal to ``runs/signoff.csv`` as the second pass wrote it.
``signoff/pending`` is empty. After both runs the checkout differed from
its commit only in ``runs/signoff.csv``, which ``signoff --record`` writes.

5 Differences from R16 and R17
------------------------------

Every figure that R17's record gives equals R18's: the ``signoff`` figures,
the own checks, the rule report's lengths (3,241.460 um on M6 and 1,847.936
um on M7), the wire length (18 um over R14's) and the six sessions of nets
alone. R17 started from
R14's ECO database, and R18 made that database anew with the same scripts.
Against R16 (release 1.0), the figures below differ. Their one cause is the
clock trunk stage of 4aae001, which rewires the upper clock nets and is
followed by a repair route of the whole block. The figures before the ECO,
the first pass's slack (-13.0 ps at SS) and the pin, macro and clock level
tables are the same as R16's.

.. table:: Figures of R18 that differ from R16

   ===============================  ===========  ===========
   Figure                           R16          R18
   ===============================  ===========  ===========
   Setup slack at SS                +10.0 ps     +9.5 ps
   Hold slack at FF                 +3.3 ps      +3.4 ps
   Port registers against mean      26.2 ps      26.1 ps
   ``clk`` skew at SS, TT, FF       74.1, 53.9,  74.0, 54.2,
                                    49.2 ps      49.4 ps
   ``clk`` insertion at TT, FF      230.8,       231.1,
                                    191.9 ps     192.2 ps
   Mean port arrival at SS, TT      260.4,       260.5,
                                    193.6 ps     193.7 ps
   Wire length                      600,883 um   600,901 um
   Power                            109.842 mW   109.843 mW
   Shapes on M6/M7 in rule report   28,436       28,559
   Upper clock tree off M6/M7       4.774 um     0.000 um
   Release verdict                  FAIL         PASS
   ===============================  ===========  ===========

Some stage times differ from R16's by a few percent, as expected of a run
on a machine that ran other jobs alongside, and the trunk passes took 2,518 s against 2,765 s.

6 Not checked
-------------

The equality of the GDS, the netlist and the views with R17's was judged by
the figures only, since R17's build was not on this machine. The remake
cases on the whole build ran with the tools replaced, not with a changed
stage script, whose case was shown on the build up to placement.
