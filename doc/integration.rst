.. ============================================================================
.. integration.rst -- chip integration notes for ilkrx
.. ============================================================================

=======================
ilkrx integration notes
=======================

ilkrx is delivered as one flat hard block for the ASAP7 chip floorplan. It
sits between the PCS to its north and the packet buffer to its south. These
notes describe release 1.0.1, commit 76435b1, and their figures come from
its release run R18: one uninterrupted ``make signoff`` from a fresh clone,
then ``signoff run --release``, both with SIGNOFF PASS. The pin and macro
tables were written by ``runs/analysis/handoff_tables.tcl`` from R18's final
database. Section 11 lists what changed from release 1.0.

1 Outline
=========

The die is 294.408 x 76.680 um (22,575 um2). Its core of 290.088 x 72.360 um
is inset by 2.160 um on every side. The outline is derived from the
netlist's cell area in the specification (section 6.1). Coordinates in this
document are measured from the lower-left corner of the die.

2 Macros
========

The nine ``fakeregfile_128x64`` macros (8.36 x 33.6 um each) stand in one
row across the strip, mirrored (MY), so that the M4 pins of each face east
into its own gap. Their lower-left corners in run R18 are listed below.

.. table:: Macro placement, run R18

   ========================  ==================  =======  ======  ===========
   Instance                  Master              x (um)   y (um)  Orientation
   ========================  ==================  =======  ======  ===========
   ``u_lane_ram_0.u_macro``  fakeregfile_128x64   14.094  19.440  MY
   ``u_lane_ram_1.u_macro``  fakeregfile_128x64   46.332  19.440  MY
   ``u_lane_ram_2.u_macro``  fakeregfile_128x64   78.570  19.440  MY
   ``u_lane_ram_3.u_macro``  fakeregfile_128x64  110.808  19.440  MY
   ``u_flags_ram.u_macro``   fakeregfile_128x64  143.046  19.440  MY
   ``u_lane_ram_4.u_macro``  fakeregfile_128x64  175.230  19.440  MY
   ``u_lane_ram_5.u_macro``  fakeregfile_128x64  207.468  19.440  MY
   ``u_lane_ram_6.u_macro``  fakeregfile_128x64  239.706  19.440  MY
   ``u_lane_ram_7.u_macro``  fakeregfile_128x64  271.944  19.440  MY
   ========================  ==================  =======  ======  ===========

The pitch is one ninth of the core width (32.232 um), rounded to the site
grid, so the steps are 32.238 um except 32.184 um between the flags macro and
lane 4. The region below the row is 17.28 um tall and the region above it
21.48 um. The macros have a typical view only, and the constraints derate
it for SS and FF (specification, section 4). Each macro's ``rclk`` and
``wclk`` hang on a clock buffer of their own (section 7).

3 Pins
======

The pins follow the pin plan of the specification (section 6.4). Pins of the
north and south edges are on M5 and those of the west and east edges on M4,
and none lies in a reserved band. The order along each edge in run R18 is
given below. Positions are pin centres, x from the west end of the die and y
from its south end, and each row is a run of neighbouring pins of one group
of the pin plan.

.. table:: Pin order, run R18

   =====  ======================================  ===============================================  =====  ====  =========  =======
   Edge   Ports                                   Group                                            Layer  Pins  From (um)  To (um)
   =====  ======================================  ===============================================  =====  ====  =========  =======
   north  ``pcs_ctrl[0]``, ``pcs_data[63:0]``     ``pcs_*``                                        M5       65      3.324   33.228
   north  ``pcs_ctrl[1]``, ``pcs_data[127:64]``   ``pcs_*``                                        M5       65     35.580   63.132
   north  ``pcs_ctrl[2]``, ``pcs_data[191:128]``  ``pcs_*``                                        M5       65     68.124   97.644
   north  ``pcs_ctrl[3]``, ``pcs_data[255:192]``  ``pcs_*``                                        M5       65    104.412  129.948
   north  ``pcs_valid``                           ``pcs_*``                                        M5        1    147.180  147.180
   north  ``pcs_ctrl[4]``, ``pcs_data[319:256]``  ``pcs_*``                                        M5       65    164.460  190.044
   north  ``pcs_ctrl[5]``, ``pcs_data[383:320]``  ``pcs_*``                                        M5       65    196.764  226.284
   north  ``pcs_ctrl[6]``, ``pcs_data[447:384]``  ``pcs_*``                                        M5       65    231.324  258.828
   north  ``pcs_ctrl[7]``, ``pcs_data[511:448]``  ``pcs_*``                                        M5       65    261.180  291.084
   south  ``seg_data[63:0]``                      ``seg_data``, ``seg_valid``, ``seg_ready``       M5       64      3.324   33.228
   south  ``seg_data[127:64]``                    ``seg_data``, ``seg_valid``, ``seg_ready``       M5       64     35.580   63.132
   south  ``seg_data[191:128]``                   ``seg_data``, ``seg_valid``, ``seg_ready``       M5       64     68.124   97.644
   south  ``seg_data[255:192]``                   ``seg_data``, ``seg_valid``, ``seg_ready``       M5       64    104.412  129.900
   south  ``seg_valid``                           ``seg_data``, ``seg_valid``, ``seg_ready``       M5        1    132.252  132.252
   south  ``seg_ready``                           ``seg_data``, ``seg_valid``, ``seg_ready``       M5        1    132.588  132.588
   south  ``seg_enable[2:0]``                     ``seg_*`` sideband                               M5        3    132.924  133.596
   south  ``seg_sop[2:0]``                        ``seg_*`` sideband                               M5        3    133.932  134.604
   south  ``seg_eop[2:0]``                        ``seg_*`` sideband                               M5        3    134.940  135.660
   south  ``seg_error[2:0]``                      ``seg_*`` sideband                               M5        3    140.604  141.324
   south  ``seg_empty[8:0]``                      ``seg_*`` sideband                               M5        9    141.660  144.348
   south  ``seg_last[4:0]``                       ``seg_*`` sideband                               M5        5    144.684  146.028
   south  ``clk``                                 ``clk``                                          M5        1    147.180  147.180
   south  ``seg_last[8:5]``                       ``seg_*`` sideband                               M5        4    148.380  149.388
   south  ``seg_channel[23:0]``                   ``seg_*`` sideband                               M5       24    149.724  162.156
   south  ``seg_data[319:256]``                   ``seg_data``, ``seg_valid``, ``seg_ready``       M5       64    164.508  190.044
   south  ``seg_data[383:320]``                   ``seg_data``, ``seg_valid``, ``seg_ready``       M5       64    196.764  226.284
   south  ``seg_data[447:384]``                   ``seg_data``, ``seg_valid``, ``seg_ready``       M5       64    231.324  258.828
   south  ``seg_data[511:448]``                   ``seg_data``, ``seg_valid``, ``seg_ready``       M5       64    261.180  291.084
   west   ``pclk``                                APB, ``pclk``, ``presetn``, ``rst_n``, ``fc_*``  M4        1      7.308    7.308
   west   ``presetn``                             APB, ``pclk``, ``presetn``, ``rst_n``, ``fc_*``  M4        1      7.644    7.644
   west   ``apb_paddr[11:0]``                     APB, ``pclk``, ``presetn``, ``rst_n``, ``fc_*``  M4       12      7.980   16.236
   west   ``apb_penable``                         APB, ``pclk``, ``presetn``, ``rst_n``, ``fc_*``  M4        1     16.572   16.572
   west   ``apb_prdata[31:0]``                    APB, ``pclk``, ``presetn``, ``rst_n``, ``fc_*``  M4       32     16.908   31.740
   west   ``apb_pready``                          APB, ``pclk``, ``presetn``, ``rst_n``, ``fc_*``  M4        1     32.076   32.076
   west   ``apb_psel``                            APB, ``pclk``, ``presetn``, ``rst_n``, ``fc_*``  M4        1     32.412   32.412
   west   ``apb_pslverr``                         APB, ``pclk``, ``presetn``, ``rst_n``, ``fc_*``  M4        1     32.748   32.748
   west   ``apb_pwdata[31:0]``                    APB, ``pclk``, ``presetn``, ``rst_n``, ``fc_*``  M4       32     33.084   43.260
   west   ``apb_pwrite``                          APB, ``pclk``, ``presetn``, ``rst_n``, ``fc_*``  M4        1     43.596   43.596
   west   ``rst_n``                               APB, ``pclk``, ``presetn``, ``rst_n``, ``fc_*``  M4        1     43.932   43.932
   west   ``fc_link_xoff``                        APB, ``pclk``, ``presetn``, ``rst_n``, ``fc_*``  M4        1     44.268   44.268
   west   ``fc_chan_xoff[47:0]``                  APB, ``pclk``, ``presetn``, ``rst_n``, ``fc_*``  M4       48     44.604   69.372
   east   ``scan_en``                             ``scan_*``                                       M4        1      7.836    7.836
   east   ``scan_in[15:0]``                       ``scan_*``                                       M4       16     13.788   38.316
   east   ``scan_out[15:0]``                      ``scan_*``                                       M4       16     39.660   68.844
   =====  ======================================  ===============================================  =====  ====  =========  =======

Each lane's ``pcs_*`` and ``seg_data`` pins span the ninth of the core that
holds its macro, so that its words run straight through the lane.

4 Supplies
==========

The block's supply pins are its VDD and VSS straps on M9, 16 of each. The
block's grid uses M1, M2, M5, M8 and M9. M8 and M9 carry all its long power
wiring, and the chip grid joins it on M9. The static drop limit of 3% per
rail (specification, section 8.1) covers the chip grid and the block
together, because the drops add. The block's share is given below, from the
sign-off of run R18 (static, with ideal supplies at the M9 pins, 2.5 mW
assumed for each buffer macro, 0.70 V).

.. table:: Static drop, run R18

   ======  ===========  =========  ==================================
   Rail    Block drop   Limit      Left for the chip grid
   ======  ===========  =========  ==================================
   VDD     1.49%        3%         1.51% (10.6 mV)
   VSS     1.70%        3%         1.30% (9.1 mV)
   ======  ===========  =========  ==================================

The worst points were 10.4 mV at ``u_lane_ram_5.u_macro`` on VDD and
11.9 mV at ``clkbuf_5_6_0_clk_regs`` on VSS. Power was 109.8 mW at TT on the
workload run.

5 Timing at the boundary
========================

Port budgets count from the mean clock arrival at the block's registers
(specification, section 8.3), so the insertion delay cancels and the chip
times each port against the clock at the block's registers, not at its
pin. Every ``seg_*`` and ``fc_*`` output comes straight from a flop and every
input goes straight to a flop, except ``seg_ready``, which also reaches the
output and skid load enables through two gates. The budgets of the
functional constraints are listed below. An input budget is the latest
arrival after the mean clock arrival, and an output budget is the time left
to the receiver.

.. table:: Port budgets in functional mode

   =============================  =====  ===========  ==============
   Ports                          Clock  Inputs (ps)  Outputs (ps)
   =============================  =====  ===========  ==============
   ``pcs_*``                      clk    400          --
   ``seg_*``                      clk    430          430
   ``fc_*``                       clk    --           520
   ``scan_in``, ``scan_out``      clk    400          430
   ``apb_*``                      pclk   4000         4000
   =============================  =====  ===========  ==============

Every minimum delay is 0. ``clk`` and ``pclk`` are asynchronous, and every
path between them is bounded to one core period (952 ps) with no hold
check. ``rst_n`` and ``presetn`` are asynchronous inputs, each bounded to 952
ps into its own synchronizer with no hold check. In run R18 the mean
arrival of ``clk`` at its 1,167 port registers was 260.5 ps at SS, 193.7 ps
at TT and 156.2 ps at FF, and every port register lay within 26.1 ps of it
at SS (limit 47.6 ps, 5% of the period). The mean arrival of ``pclk`` was
62.7 ps at SS.

6 Reserved bands
================

M6 has four horizontal bands and M7 sixteen vertical bands, kept free for
chip wiring (specification, section 7). Each is 57 tracks (3.648 um) wide,
and together they hold at least 20% of each layer's tracks. The positions
follow from the core size and are written by the rule script at build time.
Those of run R18 are given below.

.. table:: Reserved bands, run R18

   =====  =====  =========================================================
   Layer  Bands  Lower or west edges (um)
   =====  =====  =========================================================
   M6     4      y 9.392, 27.440, 45.552, 63.664
   M7     16     x 9.392, 27.504, 45.680, 63.792, 81.904, 100.080, 118.192,
                 136.304, 154.416, 172.592, 190.704, 208.816, 226.992,
                 245.104, 263.216, 281.328
   =====  =====  =========================================================

The block LEF leaves the bands free, so that the chip router can use them,
and blocks the rest of every layer that holds a shape in the block. The rule
report of run R18 found none of 28,559 shapes on M6 and M7 inside a band.

7 Clock entry and insertion delay
=================================

``clk`` enters at the middle of the south edge (x 147.180 um, M5) and
``pclk`` at the south end of the west edge (y 7.308 um, M4). The tree is
described in the specification (section 8.2). The insertion delay of
``clk`` in run R18, on the sign-off parasitics of each corner, is given
below. Insertion is the latest arrival at a register or macro clock pin.

.. table:: Insertion delay of ``clk``, run R18

   ======  ===============  =================  =========
   Corner  Insertion (ps)   Mean arrival (ps)  Skew (ps)
   ======  ===============  =================  =========
   SS      310.5            267.4              74.0
   TT      231.1            198.1              54.2
   FF      192.2            159.4              49.4
   ======  ===============  =================  =========

The limits are 350 ps of insertion and 80 ps of skew at every corner. The
mean arrival here is over every register and macro clock pin, and the one
of section 5 over the port registers only.

8 Scan
======

Every flop is a scan flop. The 6,908 flops of run R18 form 16 chains of 431
to 432 flops, stitched by location after placement, and chain k runs from
``scan_in[k]`` to ``scan_out[k]`` on the east edge. For a shift, ``scan_en``
is high and the same shift clock (10 ns) is applied to ``clk`` and ``pclk``.
The clock gates then pass the clock through their test enable. Chain 0
starts with the ``pclk`` flops of the APB bridge and passes the block's only
lockup latch (``scan_lockup_0``, a negative-level latch on ``pclk``) before
its first ``clk`` flop. The scan output of each flop is its inverting
output, so a bit that has passed n flops is inverted when n is odd. No
chain ends on the first stage of a synchronizer.

The shift constraints give every scan and functional port a budget of
3,000 ps against the mean arrival of its clock, with ``scan_in[0]`` timed
against ``pclk`` and every other scan port against ``clk``. In functional
mode ``scan_en`` is held low. Run R18 met the shift mode with +907 ps of
setup at SS and +3.3 ps of hold at FF, and every one of the 16 chains
shifted through in a simulation of the final netlist.

9 Resets
========

Each reset pin passes a two-flop synchronizer in its own domain and then
acts synchronously, because the scan flop has no asynchronous reset. Both
edges of a reset pin therefore reach the logic two to three cycles of its
clock later, and the clock must run while the reset is low. The ports
during each reset are listed below. The full behaviour, with the re-arm
time of the APB bridge, is given in the interface datasheet (section 2.2).

.. table:: Ports during reset

   =====================  ======  =========================================================
   Reset                  Clock   Ports
   =====================  ======  =========================================================
   ``rst_n`` low          clk     ``seg_valid`` and the segment flags (``seg_enable``,
                                  ``seg_sop``, ``seg_eop``, ``seg_error``) are 0.
                                  ``fc_link_xoff`` and every bit of ``fc_chan_xoff`` are
                                  1. Beats on ``pcs_*`` are ignored. ``seg_data``,
                                  ``seg_last``, ``seg_channel`` and ``seg_empty`` are not
                                  reset. APB accesses end with ``apb_pslverr`` high.
   ``rst_n`` rises        clk     A beat is accepted from the fourth ``clk`` edge after
                                  the rising edge.
   ``presetn`` low        pclk    ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are
                                  0. The ``clk`` domain keeps receiving and delivering.
   =====================  ======  =========================================================

Run R18's four-state reset check found every control output at its reset
value while each reset pin was low, and none unknown after reset, on the
RTL and on the final netlist.

10 Hand-off views
=================

``make signoff`` writes the views below into ``build/handoff/``. The timing
views are written one corner a session, because a view written with several
corners loaded takes the slow clock-to-output at every corner. The last
column gives what each view was checked against.

.. table:: Hand-off views

   =============================  ==========================================  =========================================
   File                           Content                                     Checked by
   =============================  ==========================================  =========================================
   ``ilkrx.gds``                  Layout, buffer macros as black boxes        Copy of the GDS that ``signoff`` reads
   ``ilkrx.v``                    Final netlist, without fill, taps and       Simulated in the scan shift and reset
                                  decaps                                      checks; ports in the hand-off view check
   ``ilkrx.lef``                  Block abstract, reserved bands left free    Hand-off view check: pins, edges, layers
                                                                              and bands against the netlist
   ``ilkrx_SS.lib`` and so on     Timing model at SS, TT and FF               Hand-off view check: pins and clocks
                                                                              against the netlist
   ``ilkrx_SS.spef`` and so on    Parasitics at SS, TT and FF (one rule set)  Clock skew and insertion check
   ``ilkrx_func.sdc``             Functional mode constraints                 Written from the constraints that
                                                                              ``signoff`` reads
   ``ilkrx_shift.sdc``            Scan shift mode constraints                 Written from the constraints that
                                                                              ``signoff`` reads
   ``ilkrx.scan_chains.txt``      Order of the flops in each chain            Scan shift check on the final netlist
   ``ilkrx.rules.rpt``            Manufacturability rule report               Rule report of the final database
   =============================  ==========================================  =========================================

The hand-off view check (``make check-views``) compares the block LEF's pins,
edges, layers and bands and the Liberty models' pins, supply pins and clocks
with the netlist, and passed on R18's views. ``signoff`` extracts its own
parasitics and reads the constraints from the flow's files, so the hand-off
SPEF and SDC are checked only as the own clock check reads the SPEF. R18's
rule report passes: no clock net above the final level runs off M6 and M7
(3,241.460 um on M6 and 1,847.936 um on M7), no padded cell is closer than
one site to a neighbour, and no shape lies in a band.

11 Changes from release 1.0
===========================

Release 1.0 (commit 2f0800d, run R16) found 4.774 um of upper clock tree
off M6 and M7, and its release verdict was SIGNOFF FAIL. Release 1.0.1
changes the clock trunk stage (the windows of a clock gate's CLK and GCLK
pins are cut apart, and nets still off their pin access are routed again
in groups, one group per session), the Makefile (stages remade by content)
and the four-state reset check. The RTL, the constraints and the flow up to
the clock trunk stage are unchanged.

The pin order, the outline, the macro placement, the bands and the
supplies are the same as in release 1.0, and so is the scan chain order,
which the unchanged scan stage writes. The GDS, the netlist, the Liberty
models and the SPEF come from the new clock trunk wiring and its repair,
and must be taken again, as must the LEF, which is written from the new
database although its pins and bands are unchanged. The figures that
changed are listed below.

.. table:: Figures changed from release 1.0

   ==================================  ================  ================
   Figure                              Release 1.0       Release 1.0.1
   ==================================  ================  ================
   Setup slack at SS                   +10.0 ps          +9.5 ps
   Hold slack at FF                    +3.3 ps           +3.4 ps
   Port registers against mean         26.2 ps           26.1 ps
   ``clk`` skew at SS, TT, FF          74.1, 53.9, 49.2  74.0, 54.2, 49.4
   ``clk`` insertion at TT, FF         230.8, 191.9      231.1, 192.2
   Upper clock tree off M6 and M7      4.774 um          0.000 um
   ==================================  ================  ================

12 Changes in release 1.1
=========================

Release 1.1 adds the ``BUFFER_PEAK`` register (interface datasheet, section
7.2) to release 1.0.1 as a functional ECO on its final database (run R20).
The RTL change is a patch that make applies to a copy of the tree, and the
layout keeps every cell of release 1.0.1 where it was. The ports, the pin
order, the outline, the macros, the bands and the supplies are unchanged.

What integration must take again, and what stays, is listed below.

.. table:: Views of release 1.1

   =============================  ===========  ================================================
   View                           Release 1.1  Reason
   =============================  ===========  ================================================
   ``ilkrx.gds``                  Take again   New cells and wiring
   ``ilkrx.v``                    Take again   New register, its logic and the read data select
   ``ilkrx_SS.lib`` and so on     Take again   Written from the new netlist and wiring
   ``ilkrx_SS.spef`` and so on    Take again   Extracted from the new wiring
   ``ilkrx.scan_chains.txt``      Take again   Chain 9 takes the nine new flops
   ``ilkrx.rules.rpt``            Take again   Rule report of the ECO's database
   ``ilkrx_shift.sdc``            Take again   The port budgets are set against the clock pin
                                               nearest the mean arrival, which moved to
                                               ``access_wdata[16]_reg/CLK``
   ``ilkrx.lef``                  Stays        Byte for byte that of release 1.0.1 (run R20)
   ``ilkrx_func.sdc``             Stays        Byte for byte that of release 1.0.1 (run R20)
   Pin order and outline          Stays        The ECO moves no pin and no cell of the release
   =============================  ===========  ================================================

Scan chain 9 takes the nine new flops after ``cfg_xoff_low[5]_reg`` and
grows from 432 to 441 flops, so a shift takes 441 cycles. The other chains
are unchanged.

The figures that changed are listed below.

.. table:: Figures changed from release 1.0.1

   ==================================  ================  ================
   Figure                              Release 1.0.1     Release 1.1
   ==================================  ================  ================
   Setup slack at SS                   +9.5 ps           +9.6 ps
   Hold slack at FF                    +3.4 ps           +3.3 ps
   Setup slack of read data bits 7:0   +40.8 ps          +13.8 ps
   Port registers against the mean     26.1 ps           25.9 ps
   Flops in scan chain 9               432               441
   Wire length                         600,901 um        601,914 um
   ==================================  ================  ================

The clock tree's skew and insertion at SS, TT and FF, the rule report
(0.000 um of upper clock tree off M6 and M7), the IR drop (1.70% on the
worst rail) and the power (109.7 mW at TT) are those of release 1.0.1
within 0.1 ps, 0.01% and 0.1 mW (run R20). The figures are from run R20 on
release 1.0.1's build. Run R21, ``make signoff`` from a fresh clone of
commit db68791, gave the same figures in every row that ``signoff``
records. Run R22, the release run of commit cd00b59, was stopped
in its clock trunk stage on a slower machine, and run R23 went on with the
same command in the same build and gave the same figures in every row
that ``signoff`` records. Both configurations gave SIGNOFF PASS under ``signoff run
--release`` on that build. A build in two parts is not the one ``make
signoff`` that a release needs, so release 1.1 is not released: these are
the views of its candidate, commit cd00b59 (see the README's status), and
integration should take them as such until release 1.1 is built in one
run.
