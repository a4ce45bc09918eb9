.. ============================================================================
.. r19_eco_buffer_peak.rst -- BUFFER_PEAK functional ECO on release 1.0.1
.. ============================================================================

=========================================================
R19 Release 1.1: the BUFFER_PEAK ECO on release 1.0.1
=========================================================

Run R19 builds release 1.1, the ``BUFFER_PEAK`` register of the interface
datasheet (section 7.2), as a functional ECO on the final database of
release 1.0.1 (run R18's build of commit 76435b1, in the same build
folder). It ran by ``make`` with ``THREADS=8`` and
``-o build/passes/eco.status``, so that release 1.0.1's passes were not
run again, as the ECO scripts changed during the run (commits 2da4439 to
f56cbde): synthesis, the cone copy, placement and routing rounds 1 to 4 at
77dac70, round 5 by hand (section 4), and the final stage, the views and
the path report by ``make peak`` at f56cbde from the routed database
(``-o build/eco/build/flow/peak.odb``). The sign-off and the own checks of
``make signoff-peak`` ran side by side by a shell loop of the same
commands. It is no run from a fresh clone, and so no release run.

1 The patch
-----------

``eco/buffer_peak.patch`` holds the RTL change (``ilkrx_pkg`` and
``ilkrx_regs``) and the testbench change. The testbench checks the peak
after a backlog built with ``seg_ready`` low and drained, a full buffer
(bit 7), a clear on an empty and on a full buffer, a clear in a cycle of a
rising stream (the register then reads the occupancy of that cycle), each
reset alone in mid-traffic, and a read at the first access that the
datasheet allows after each reset. The cases sit in the existing runs
(``stall``, ``overflow``, ``registers``, ``core_reset`` and ``apb_reset``),
since ``signoff`` takes twelve runs at most. Offset 0x02C left the list of
unmapped addresses of the ``registers`` run.

.. table:: Checks of the patch

   ===============================================  ==============================================
   Check                                            Result
   ===============================================  ==============================================
   Bench on the patched RTL (``make bench-peak``)   16 of 16 items, all twelve runs pass
   Own mutation check of the new logic              54 of 54 mutants caught; five listed as
                                                    equivalent and not run
   Same check with release 1.0.1's bench            Survivors reported, exit 1 (planted fault
                                                    ``peak_bench_release``)
   ===============================================  ==============================================

One listed mutant is weaker than equivalent: a clear that loads 0 in place
of the occupancy reads differently for one ``clk`` cycle only, which no APB
read can sample, since the bridge needs three to five ``pclk`` cycles an
access. It is listed with that reason and not run.

2 The cones
-----------

``eco/cone.py`` reads the released synthesized netlist and the synthesis of
the patched RTL (56,133 cells against 55,658; ABC's flat run changes the
structure throughout). The changed registers are the nine new ones and
every register whose new fan-in cone reads one of them, which gave
``access_rdata[7:0]``. Their cones hold 945 gates and 803 buffers, read 542
nets of the release and drive 1,757 nets. The gates and the nine flops are
copied; the buffers are left to the repair of the routed block.

The cells of release 1.0.1 that then drive nothing are swept: 748 of them
(729 gates of synthesis, 17 placement buffers, a wire buffer and a slew
buffer). Cells that drove nothing already in the release are left alone. A
first sweep had not done so and took the clock tree's 296 dummy loads with
the old cones; the list of swept cells showed it.

``signoff`` compares the layout with ``files.synth``. Against the whole
synthesis of the patched RTL, equivalence on a first layout left two
registers undecided (``u_rx_pipe.u_crc24_array.g_quad[4].u_one.state_in[14]``
and ``[8]``), because ABC restructured their XOR trees. ``files.synth`` is
therefore the patched netlist that ``eco/cone.py`` writes: the released
synthesized netlist with the same cones copied in and the same sweep (735
cells at netlist level). The ``rtl`` check compares the layout with the
patched RTL itself, and gate simulation runs the bench on both netlists.

3 Placement, clock and scan
---------------------------

Each new cell starts at the mean position of the pins it connects to (40
rounds, the release's cells fixed) and is legalized with every cell of the
release locked: the ECO stage reported 0 release cells moved, and the
frozen check found none. The new cells lie among the registers that they
read, which spread along the block from its west end.

The nine flops went on five ungated leaf nets of ``clk``
(``clkbuf_leaf_26_clk_regs_split_clock``, ``clknet_leaf_27``, ``_28`` and
``_31_clk_regs``), at most 22 sinks each, 1.7 to 5.8 um from the leaf
buffer. A first version put eight of them on one leaf of 20 flops, which
then had 28. They joined scan chain 9 after ``cfg_xoff_high[3]_reg``, which
grows from 432 to 441 flops, with 11.8 um more scan wiring.

4 Routing
---------

The router keeps every wire of the release and routes each net that has a
guide, which only the changed nets have. The first trials found three
faults, each fixed before run R19:

- Routed to the end in one session, the changed nets left 14,087
  violations after the first pass, 2 by the 21st iteration and 191 by the
  64th, as the late iterations tore up kept wiring. Routing now runs in
  rounds of their own sessions, 6 iterations in the first and 20 in each
  later one, and each later round unroutes the nets that the last round's
  violations name.
- Unrouted nets of the release have no guide, so the router left them
  alone: the first sign-off trial found 195 nets open and no router
  violation. Such a net now gets a guide over the box of its pins on M1 to
  M5, widened by two global-routing cells, and a round counts nets left
  without wiring as violations.
- One short among the new cells' pins (``_06724_`` against
  ``lane_write_data[118]`` at 33.49, 35.98 um on M2) stayed through rounds
  2 to 4. From the third round, nets on cells within 1 um of a violation
  are unrouted as well.

The rounds of run R19 are given below.

.. table:: Routing rounds of the changed nets

   =====  ===============  ==============================  =============
   Round  Nets unrouted    Violations, first to last pass  Time
   =====  ===============  ==============================  =============
   1      (changed nets)   12,312 to 360                   658 s
   2      370              4,976 to 33                     734 s
   3      26               604 to 5                        900 s
   4      3                35 to 1                         447 s
   5      60               542 to 0                        364 s
   =====  ===============  ==============================  =============

Rounds 1 to 4 ran under make with the routing script of commit 77dac70
(four rounds at most, no unrouting near a violation). Round 5 ran by hand
from round 4's database with the script of commit 18364a3, which unroutes
the nets near a violation from the third round; its database is taken as
``peak_routed.odb``, and make went on from there with
``-o build/eco/build/flow/peak_routed.odb``. A build from a clean
checkout routes all rounds under the new script, so its rounds differ
from these.

5 Repair on the routed block
----------------------------

``eco/peak_repair.tcl`` extracts the routed block with the kit's rules (the
flow's extraction read -275.4 ps of setup on the first trial's layout, as
``signoff`` did), repairs slew, setup and hold, and legalizes the new cells
with the release's locked. Held as dont_touch, the release's cells stopped
``repair_design`` (RSZ-3006) at the first net that one of them loads, so
they are free during the repair. A release cell that the repair widened
keeps the new master where its row leaves room on its right and takes its
own master back otherwise; a change of flavour keeps the width. A second
setup repair then works round the cells taken back. The nets whose pins
changed, and every net of a cell that was resized or moved, are routed
again in rounds as in section 4.

.. table:: Repair of run R19 (flow's extraction of the routed block)

   ======================================  ==============  =============
   Step                                    Setup WNS (SS)  Hold WNS (FF)
   ======================================  ==============  =============
   Routed changed nets, before repair      -266.8 ps       +3.9 ps
   After repair                            +5.4 ps         +6.0 ps
   After 5 release flops took their        -51.4 ps        +6.0 ps
   master back (17 kept their new one)
   After the second setup repair           +5.4 ps         +6.0 ps
   ======================================  ==============  =============

The repaired database could not be routed in this run. With an incremental
global route in the repair session, the router found 9,759 nets of the
block whose guides missed a pin (``checkConnectivity``) and stopped.
Without it, with a box guide on each net routed again, its first pass laid
2.5 million violations, routing every net of the block over the kept
wiring, and was stopped after 3 minutes. Both show that the repair session
leaves guides on nets that it did not change, which the router then
routes. Run R19's ECO database is therefore the routed one before repair
(``peak_routed.odb`` copied to ``peak.odb``), and the setup miss stands
open (section 6). The make rules now do the same, and keep the repair and
the routing of its changes apart as ``make peak-repair``.

The widened cells are calendar entry flops and read selects that drive
long nets into the copied read multiplexer (``cal_entry[194]_reg`` and
others, SDFHx1 to SDFHx2). The five taken back were ``cal_entry[21]``,
``cal_entry[258]`` and ``u_regs.read_calendar[1]``, ``[3]`` and ``[7]``.

6 Sign-off
----------

``signoff run signoff/ilkrx_eco.toml -j 8 --record`` gave SIGNOFF FAIL:
28 checks passed, slack and electrical failed, and antenna, rebuilt, levels
and record were not applicable (the record was written, since no row of
``ilkrx-eco`` stood in ``runs/signoff.csv`` before). Some lines of the run:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 190 s
   PASS  lvs          7 of 7 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 543 s
   PASS  routing      6 of 6 items passed, 1441 s
   PASS  gatesim      24 of 24 items passed, 1498 s
   FAIL  slack        35 of 36 items passed, 145 s
     fail setup/func/SS: -0.26677 ns (at least 0), u_regs.read_calendar[2]_reg/QN
     to access_rdata[4]_reg/D; 14 of 14584 endpoints miss, by 1.253 ns in all
   FAIL  electrical   7 of 13 items passed, 143 s
     fail slew/func/SS: 372 pins over; worst eco_peak_441/A1 0.6682 ns (at most 0.32)

The own checks gave the following.

.. table:: Own checks on R19's database

   ======================  ===========================================================
   Check                   Result
   ======================  ===========================================================
   Four-state reset        RTL and final netlist pass
   SLVT share              3.37%, pass
   Clock ``clk``           skew 75.2 / 57.1 / 52.0 ps, insertion 311.6 / 234.0 /
                           194.7 ps at SS / TT / FF, pass
   Clock ``pclk``          skew 2.1 ps, insertion 66.7 ps at SS, pass
   Rule report             **FAIL**: 6.781 um of upper clock tree off M6 and M7
                           (``clknet_5_7_0``, ``5_6_0``, ``5_4_0``, ``5_0_0_clk_regs``);
                           padding and bands pass
   Utilization             48.00% at the floorplan, 51.13% final, pass
   Scan shift              16 of 16 chains (chain 9: 441 flops), pass after the
                           file fix of section 8
   Hand-off views          pass
   Frozen table            ``eco/frozen.toml`` lists the 748 swept cells, pass
   Mutation check          54 of 54 caught, pass
   ======================  ===========================================================

The figures against release 1.0.1 (run R18) are given below.

.. table:: Figures of R19 against R18

   ==============================  ==================  ==================
   Figure                          R18 (1.0.1)         R19 (1.1 ECO)
   ==============================  ==================  ==================
   Setup WNS at SS                 +9.5 ps             -266.8 ps
   Hold WNS at FF                  +3.4 ps             +3.9 ps
   Port registers against mean     26.1 ps             28.2 ps
   Static IR drop, worst rail      1.70%               1.73%
   Power at TT                     109.8 mW            109.8 mW
   Wire length                     600,901 um          614,897 um
   Placed cells                    61,506              61,712
   Utilization, final              51.06%              51.13%
   ==============================  ==================  ==================

7 The ECO's figures
-------------------

The goals bound the ECO's figures from the synthesized patch (section 2):
1,757 cells, 1,757 nets driven and 542 read. They were set before the
figures below were known.

.. table:: The ECO's figures against their goals

   ===============  ========  ========================================================
   Figure           R19       Bound and its ground
   ===============  ========  ========================================================
   cells_added      954       at most 1,757, the cells of the synthesized patch
   cells_moved      0         0, no cell of the release moves
   nets_rerouted    3,124     at most 4,598, the patch's 2,299 nets twice over
   cells_removed    748       not bounded; the swept cones (section 2)
   cells_resized    0         not bounded
   ===============  ========  ========================================================

The repair's buffers are not in these figures, since R19's database is the
one before repair.

8 Not checked
-------------

- No release run: ``make signoff`` from a fresh clone of a release commit,
  and ``signoff run --release`` on both configurations, were not run. R19's
  ``make`` sequence was broken by script changes during the run (see the
  opening paragraph), so its database is not one that the committed scripts make
  from a clean checkout: their routing rounds unroute the nets near a
  violation from the third round, and their repair stage runs, whose
  database the router could not yet route.
- The scan order file of this run was written by a version of
  ``eco/peak.tcl`` that put braces round names with brackets. The scan
  shift check could not read it (a failure of the check, not a pass). The
  braces were taken out of the file (the names and their order unchanged,
  compared name by name) and the check then passed on 16 of 16 chains; the
  committed script writes plain names.
- The own checks ran side by side with ``signoff`` rather than after it,
  by the same commands as ``make signoff-peak``.
- The weaknesses of release 1.0.1's checks stand (README).
