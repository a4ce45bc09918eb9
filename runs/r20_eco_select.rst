.. ============================================================================
.. r20_eco_select.rst -- BUFFER_PEAK ECO with a select in front of the read data
.. ============================================================================

=====================================================================
R20 Release 1.1: the BUFFER_PEAK ECO with a select on the read data
=====================================================================

Run R20 builds release 1.1 again on the final database of release 1.0.1
(run R18's build of commit 76435b1, the same build folder as run R19),
after run R19 had missed setup by 266.8 ps in the read multiplexer that it
copied. It ran by ``make`` with ``THREADS=8`` and ``-o`` on release
1.0.1's databases and netlist, so that release 1.0.1's stages were not
remade: synthesis and the cone copy at ba21d5b, then placement, the routing
rounds, the final stage, the views and the path report (``make peak``) at
a6275ee. ``signoff run signoff/ilkrx_eco.toml -j 8 --record`` and the own
checks of ``make signoff-peak`` (the same commands, from a shell script)
ran side by side on that database. It is no run from a fresh clone, and so
no release run.

1 The change from R19
---------------------

R19 copied the whole new fan-in cone of each read data register
``access_rdata[7:0]`` (945 gates) and swept the released read multiplexer
(748 cells). The copy lay at the mean of its pins without synthesis's
buffers and missed 952 ps by 266.8 ps. R20 copies only the cones of the
nine new registers and puts a select in front of the released next state
of the eight read data registers:

- The patched RTL takes the ``BUFFER_PEAK`` entry last in the read
  multiplexer, so that it overrides bits 7:0 (``eco/buffer_peak.patch``).
  The read selects are decoded from the whole address, so no other select
  is high with ``read_peak`` and the order reads the same; the bench is
  unchanged.
- The next state of ``access_rdata[i]`` (i = 0 to 7) is then
  ``buffer_peak[i]`` when ``read_pending`` and ``read_peak`` are high, and
  the released next state otherwise, in every state of the registers.
  ``eco/select.json`` lists the eight registers, the two select registers
  and the value registers; ``eco/cone.py --select`` writes the select as
  18 gates: a NOR2 and an OR2 of the two registers' QN (select and its
  inverse), and for each bit an inverter of the value register's QN and an
  AO22 (SLVT) whose B2 input is the released D net.
- ``signoff``'s ``equiv`` and ``rtl`` checks compare the layout with the
  patched netlist and with the patched RTL, register by register, so they
  judge the select; both passed (section 5).

2 The patch
-----------

``eco/cone.py`` found the nine new registers and the eight changed ones, as
in R19. The cones of the new registers hold 46 gates and 14 buffers; the
gates and the flops are copied and the buffers left out. With the select,
the patch adds 73 cells (9 flops, 46 gates, 18 select gates) and sweeps
none. The patched netlist (``files.synth``) is the released synthesized
netlist with these cells; it holds 55,731 cells.

.. table:: Checks of the patch

   ===============================================  ==============================================
   Check                                            Result
   ===============================================  ==============================================
   Bench on the patched RTL (``make bench-peak``)   16 of 16 items, all twelve runs pass (426 s)
   Own mutation check of the new logic              54 of 54 mutants caught; five listed as
                                                    equivalent and not run
   ===============================================  ==============================================

3 Placement, clock and scan
---------------------------

Each new cell starts at the mean position of the pins it connects to,
except a gate that feeds the D pin of a released flop, which starts at that
flop. The first placement of this run had put the AO22s at the mean of
their pins too: the select in front of ``access_rdata[6]`` then added two
nets of 5 to 6 fF to the released path, and the flow's extraction read
-52.3 ps on it (the released path has +40.8 ps). Started at their flops,
the AO22s lie 0.5 to 0.8 um from them and 0.5 to 2.3 um from the released
drivers. Legalization ran with every cell of the release locked; the ECO
stage reported 0 cells moved, and the frozen check found none.

The nine flops went on four ungated leaf nets of ``clk``
(``clkbuf_leaf_26_clk_regs_split_clock``, ``clknet_leaf_28``, ``_37`` and
``_38_clk_regs``), at most 22 sinks each, 2.3 to 8.9 um from the leaf
buffer. They joined scan chain 9 after ``cfg_xoff_low[5]_reg``,
which grows from 432 to 441 flops, with 34.0 um more scan wiring.

4 Routing
---------

The patch changed 114 nets. Two rounds routed them, with the rules of R19
(section 4 of its record).

.. table:: Routing rounds of the changed nets

   =====  ===============  ======================  =============
   Round  Nets unrouted    Violations at the end   Time
   =====  ===============  ======================  =============
   1      (changed nets)   56                      520 s
   2      43               0                       397 s
   =====  ===============  ======================  =============

The rule report on the routed database found the upper clock tree on M6
and M7 alone (3,241.460 um and 1,847.936 um, as in release 1.0.1). No
timing repair ran: the routed database is the ECO's.

5 Sign-off
----------

``signoff run signoff/ilkrx_eco.toml -j 8 --record`` gave the lines
below. Every item of every check passed but two, and those two failed only because
run R19's rows for slack and slew still stood in ``signoff/pending``:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 138 s
           fail pending/*: nothing fails under the pending row ilkrx-eco:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 141 s
           fail pending/*: nothing fails under the pending row ilkrx-eco:slack: remove the row
   PASS  frozen       6 of 6 items passed, 187 s
   PASS  lvs          7 of 7 items passed, 243 s
   PASS  equiv        6 of 6 items passed, 1118 s
   PASS  rtl          7 of 7 items passed, 1182 s
   PASS  routing      6 of 6 items passed, 1214 s
   PASS  gatesim      24 of 24 items passed, 1440 s
   PASS  drc          3 of 3 items passed, 1454 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 228 s
   SIGNOFF FAIL ilkrx-eco (not signed off): 28 passed; failed: slack, electrical;
     not applicable: antenna, rebuilt, levels, record

The verdict is therefore SIGNOFF FAIL, and no SIGNOFF PASS stands for
this run. The rows were removed after it (db68791); the release run of
release 1.1 is the run that gives the verdict. The ``rtl`` check noted
that 49 of 22,945 compare points, all in the CRC array, rest on random
cycles rather than a proof, as for release 1.0.1. The goals in force for
this run were R19's. Its figures meet the bounds of section 7 too, which
were committed while this run went on, once the ECO stage had reported
73 cells added and before ``signoff`` gave the rerouted nets.

.. table:: Own checks on R20's database

   ======================  ===========================================================
   Check                   Result
   ======================  ===========================================================
   Four-state reset        RTL and final netlist pass
   SLVT share              3.40%, pass
   Clock ``clk``           skew 74.0 / 54.2 / 49.4 ps, insertion 310.5 / 231.1 /
                           192.2 ps at SS / TT / FF, pass
   Clock ``pclk``          skew 2.0 ps, insertion 66.7 ps at SS, pass
   Rule report             0.000 um of upper clock tree off M6 and M7, 16,280
                           padded cells with none closer than a site, no shape in a
                           band, pass
   Utilization             48.00% at the floorplan, 51.10% final, pass
   Scan shift              16 of 16 chains (chain 9: 441 flops), pass
   Hand-off views          pass
   Frozen table            ``eco/frozen.toml`` lists the 0 swept cells, pass
   Mutation check          54 of 54 caught, pass
   ======================  ===========================================================

The timing of the new paths, from the path report of ``make peak`` (flow's
extraction, one corner a session), is given below. ``signoff`` read the
same +13.8 ps at ``access_rdata[6]_reg`` (its ``sta.tsv`` at SS). A group
named by its start gives the worst path from that register to any
endpoint, so its read path has at least that slack.

.. table:: Worst slack of the new paths, run R20

   ==================================  ==============  ==============
   Path                                Setup at SS     Hold at FF
   ==================================  ==============  ==============
   Occupancy to ``buffer_peak``        +322.4 ps       +42.1 ps
   From ``buffer_peak``                +353.6 ps       +17.2 ps
   From ``read_peak``                  +590.4 ps       +25.7 ps
   Any path to read data bits 7:0      +13.8 ps        +39.0 ps
   ==================================  ==============  ==============

The figures against release 1.0.1 (run R18) and run R19 are given below.

.. table:: Figures of R20 against R18 and R19

   ==============================  ===========  ===========  ===========
   Figure                          R18 (1.0.1)  R19          R20
   ==============================  ===========  ===========  ===========
   Setup WNS at SS                 +9.5 ps      -266.8 ps    +9.6 ps
   Hold WNS at FF                  +3.4 ps      +3.9 ps      +3.3 ps
   Port registers against mean     26.1 ps      28.2 ps      25.9 ps
   Static IR drop, worst rail      1.70%        1.73%        1.70%
   Power at TT                     109.8 mW     109.8 mW     109.7 mW
   Wire length                     600,901 um   614,897 um   601,914 um
   Placed cells                    61,506       61,712       61,579
   Utilization, final              51.06%       51.13%       51.10%
   ==============================  ===========  ===========  ===========

The block's worst setup path is one of release 1.0.1
(``u_rx_pipe.u_calendar.w4_flow[1]_reg`` to ``fc_chan_xoff[38]_reg``), and
its worst hold path a scan link of the calendar entries, neither a path of
the ECO. The worst read data path
lost 27.0 ps to the select (+40.8 ps in release 1.0.1).

6 Layout
--------

``doc/images/eco_route.png`` is R20's final database, drawn by
``flow/ilkrx/picture.tcl`` in the patched copy.

7 The ECO's figures
-------------------

The goals bound the ECO's figures from the synthesized patch (section 2):
87 cells (9 flops, 46 gates and 14 buffers of the new registers' cones,
and the 18 select gates), which drive 87 nets and read 33 of the release
(24 leaf nets of the cones, ``read_pending`` and the eight released next
states). The rule is R19's: cells added at most the patch, since a repair
replaces the buffers that the copy leaves out, and nets rerouted at most
twice the nets that the patch drives and reads.

.. table:: The ECO's figures against their goals

   ===============  ========  ========================================================
   Figure           R20       Bound and its ground
   ===============  ========  ========================================================
   cells_added      73        at most 87, the cells of the synthesized patch
   cells_moved      0         0, no cell of the release moves
   nets_rerouted    143       at most 240, the patch's 120 nets twice over
   cells_removed    0         not bounded
   cells_resized    0         not bounded
   ===============  ========  ========================================================

8 Not checked
-------------

- No release run: R20 was built on release 1.0.1's build, not from a
  fresh clone, and ran ``signoff`` with R19's pending rows and goals in
  place. ``make signoff`` from a fresh clone of the release commit and
  ``signoff run --release`` on both configurations decide release 1.1.
- The own checks ran side by side with ``signoff`` rather than after it,
  by the same commands as ``make signoff-peak``.
- ``make peak-repair`` (repair on the routed block's extraction and the
  routing of its changes) did not run; R20 needed no repair, and the fault
  that R19 found in it (section 5 of R19's record) is not fixed.
- The path report names its groups by their start, and a group started
  from a register gives its worst path to any endpoint (section 5).
- The weaknesses of release 1.0.1's checks stand (README).
