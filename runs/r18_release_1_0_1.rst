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
