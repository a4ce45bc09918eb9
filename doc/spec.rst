.. ============================================================================
.. spec.rst -- ilkrx specification, floorplan and clocking
.. ============================================================================

=========================
ilkrx block specification
=========================

ilkrx is the receive side of one Interlaken port of the fabric interface
chip. It takes deskewed beats of eight 64-bit words from the PCS, checks the
burst framing and the CRC-24 of every burst, buffers the beats in nine SRAM
macros, tracks the packet state and in-band flow control of every channel,
and delivers the payload on a 512-bit segmented valid/ready bus. It is one
flat ASAP7 block clocked at 1.05 GHz (952 ps) at the SS corner (0.63 V,
100 C). What is seen at the ports and registers is given in the interface
datasheet (ilkrx interface and register datasheet). This document gives the
architecture, the floorplan and the clocking, with their sizes and margins.

1 Rates and sizes
=================

1.1 Beat rate
-------------

Ten lanes at 53.125 Gb/s carry 531.25 Gb/s. After the 64b/67b framing of the
PCS this is 507.5 Gb/s of words, or 991 M beats/s of 512 bits. The core clock
of 1050 MHz therefore leaves 5.6% of the cycles without a beat, and the block
must accept a beat in every cycle with no backpressure.

1.2 Main parameters
-------------------

The sizes that set the design are given below.

.. table:: Main parameters

   =========================  ===========  ==============================================
   Parameter                  Value        Reason
   =========================  ===========  ==============================================
   Core clock                 952 ps       1.05 GHz at SS, 0.63 V, 100 C
   Setup / hold uncertainty   30 / 8 ps    Requirements
   APB clock                  10 ns        100 MHz, asynchronous to the core clock
   Beat                       8 x 64 bit   One word per PCS word lane
   Buffer                     128 beats    Nine 1R1W 128 x 64 macros
   Segments per output beat   3            A 32-byte minimum burst allows two
                                           channel switches in one beat
   ``NUM_CHANNELS``           48           64 planned, 48 to 96 accepted (section 9)
   Byte count                 14 bits      Longest packet 16383 bytes
   Calendar                   128 entries  Eight groups of 16 bits
   Latency                    10 cycles    Limit 14
   =========================  ===========  ==============================================

2 Architecture
==============

2.1 Data flow
-------------

A beat is split on arrival. Its eight data words go straight into the eight
lane macros at the entry allocated to the beat, while its control words
travel through a short control pipeline that decides the CRC verdicts, the
channel state and the segment fields. These fields are written into the
ninth macro, the flags macro, at the same entry four cycles later. The read
side reads an entry only after its fields are written, strips the control
words and the discarded words, and packs the payload onto the segment bus.
The data words are never carried through the control pipeline, which keeps
the 512-bit beat out of the deepest logic.

2.2 Pipeline
------------

The stages are listed below by clock edge, counted from the cycle in which a
word is at ``pcs_data``.

.. table:: Pipeline stages

   ====  =====  ==================================================================
   Edge  Stage  Work
   ====  =====  ==================================================================
   1     W0     Input register, one column per lane. Entry allocation
   2     W1     Lane macros written. Word decode. CRC-24 term of each word
   3     W2     CRC-24 prefix within the beat, restarting after each control word
   4     W3     CRC carry loop and a verdict for every control word
   5     W4     Channel context loop (up to two channel switches). Calendar group
   6     W5     Flags macro written. ``fc_chan_xoff`` updated
   7     R0     Entry read, launched from the flags write of edge 6
   8     R1     First compaction level, fed directly from the macro outputs
   9     R2     Remaining compaction levels and segment fields
   10    R3     Output register with a skid register. ``seg_ready`` registered
   ====  =====  ==================================================================

A word at the pins in cycle 0 is therefore on ``seg_data`` in cycle 10. The
four cycles of margin against the limit of 14 are kept for repeater stages
that placement may call for.

2.3 One-cycle loops
-------------------

Two loops close within one cycle, and everything else is feed-forward.

* CRC carry (W3). The next carry is the remainder after the beat's last
  control word or, in a beat without one, the carry advanced by 512 bits and
  combined with the beat's own term. The advance by 512 bits is a fixed
  24 x 24 matrix, so the loop is one matrix-vector product and an XOR.
* Channel context (W4). The in-packet bit, error flag and abort-pending bit
  of the current channel and of up to two switched-to channels are read,
  checked and written back in one cycle, with a bypass when a channel repeats
  within a beat or between adjacent beats. The byte count lags by up to two
  cycles with its own forwarding, and the length check at an EOP is computed
  feed-forward so that its result is in the fields when the flags macro is
  written.

2.4 The lane-7 word
-------------------

The EOP of a burst is carried by the control word after its last data word.
When lane 7 of a beat holds a data word, only word 0 of the next beat can say
whether that word ends its packet. A beat is written at W5 as soon as its own
fields are known. When the next beat is not yet in the pipeline, the entry is
written with its lane-7 word marked as held, and the rest of the beat is
delivered. When the next beat arrives, or after ``HOLD_TIMEOUT`` cycles
without one, the entry is written again with the held word's final fields.
The gap that caused the hold leaves the flags write port free for exactly
that cycle, so the rewrite never competes with a new entry. The read side
polls the entry and delivers the held word alone once it is resolved. A PCS
gap therefore delays only the lane-7 word.

2.5 Units
---------

The RTL is divided into the units below. Each is one module in its own file.

.. table:: RTL units

   ===========================  ==================================================
   Module                       Function
   ===========================  ==================================================
   ``ilkrx``                    Top, resets, macros
   ``ilkrx_rx_pipe``            Control pipeline W0 to W5
   ``ilkrx_read_side``          Buffer read, compaction and output slice
   ``ilkrx_apb_bridge``         APB slave and clock-domain handshake
   ``ilkrx_regs``               Configuration, calendar entries and counters
   ``ilkrx_sram``               Wrapper of one ``fakeregfile_128x64`` macro
   ``ilkrx_sync``               Two-flop synchronizer
   ``ilkrx_reset_sync``         Reset synchronizer
   ``ilkrx_clock_gate``         Wrapper of the integrated clock gate
   ===========================  ==================================================

3 Clocks, resets and modes
==========================

``clk`` and ``pclk`` are asynchronous. Every register, the calendar and the
counters are in the ``clk`` domain, and the ``pclk`` domain holds only the APB
bridge. The bridge passes each access to ``clk`` with a four-phase request and
acknowledge through two-flop synchronizers, holding address, data and
direction stable while the request is high. The only crossings are therefore
the request, the acknowledge, the armed flag and the held access fields,
which are qualified by the synchronized request and acknowledge.

Every flop has a synchronous reset or none, because the ASAP7 scan flop has
no asynchronous reset. Each reset pin passes a two-flop reset synchronizer in
its own domain. The ``clk`` side keeps an armed flag that its reset clears and
that is set only when the request synchronizer, which has no reset, shows the
request low. While the flag reads low in ``pclk``, the bridge ends an access at
once with ``apb_pslverr`` and performs nothing, so a request left over from
before a core reset is never performed and a short ``rst_n`` pulse cannot hang
the bus.

The block has two modes. In ``func`` ``scan_en`` is held low by case analysis.
In ``shift`` ``scan_en`` is high, both clocks run at 10 ns and the 16 scan
chains shift. Chains are stitched by location after placement, with a
lockup latch where a chain passes between the clock domains, and no chain
ends on the first stage of a synchronizer. Clock gates take ``scan_en`` on
their test enable, and every clock-gate enable is low during reset.

4 Receive buffer
================

The buffer holds 128 beats in nine ``fakeregfile_128x64`` macros of the ASAP7
platform (8.36 x 33.6 um, all pins on M4 along one long edge, typical Liberty
only). Macro k holds word lane k. The flags macro holds, per entry, the lane
strip mask in prefix-parity form (bit k is the parity of the stripped lanes 0
to k), up to three segment descriptors, the held and resolved marks and one
spare bit, which fills its 64 bits. Write masks are tied
high. Each macro sits behind a wrapper, and the project has its own
simulation model of it, because the platform's model has other ports.

The read of a macro is registered and its output is not relied on after the
cycle that follows the read. While R1 is stalled, the read is repeated at the
same address.

The macro has a typical view only, so its timing at SS and FF is derived from
the kit's own cells. At mid-table the RVT inverters, buffers, gates and flops
are 1.29 to 1.53 times slower at SS than at TT and 0.70 to 0.83 times as fast
at FF. The constraints therefore derate the macro's access and setup times by
1.683 (1.53 times 1.10, the slowest class with the 10% margin) and its early
delays by 0.63 (0.70 times 0.90), at every corner. The access of 218 ps at
the typical view counts as 367 ps, and the setup of 50 ps as 84 ps, which
leaves the first compaction level and the next read address about 470 ps
after uncertainty. Two read paths are
shaped for this. The first compaction level takes each lane's shift straight
from the stored prefix parity, with no logic between the macro and the lane
multiplexers but buffering. The next read address and read enable come from
two registered candidates (the current entry and the one after it), and the
flags macro output only selects between them.

An entry is allocated at W0 to a beat with at least one data word and freed
when the read side has finished with it. A beat of control words alone takes
no entry but still passes the control pipeline, so that link-level XOFF can
drain the buffer at one entry per cycle while the far end sends idle words.
At 991 M beats/s, 128 entries hold 129 ns of traffic. With the default
watermarks of 96 and 64, 32 entries, or 32 ns at full rate, are left to
absorb the far end's reaction to ``fc_link_xoff``.

5 Channel context and calendar
==============================

Each channel holds, in flops, its in-packet bit, error flag, abort-pending
bit and 14-bit byte count. The state bits of every channel are updated
together in the one-cycle loop at W4. Each channel compares itself with the
channels of the beat's three bursts (the burst carried over from the previous
beat and the two that the beat can switch to) and applies their updates in
word order, so no port limits the updates and the open burst's channel needs
no register of its own. The byte counts are written at W6, with a forward
between adjacent beats of one channel.

A bad-CRC word marks every open packet (interface datasheet, section 3.3).
Because the context is held in flops, the marks of a beat are a common set of
the error flags, ORed into each channel's next value after the W4 loop, and
they take no write port. A channel whose SOP BCW follows the last bad-CRC word
of the beat is left out of the set, because its new packet starts clean. The
segment fields of the two switched-to bursts take the bad-CRC words that come
before their own BCW in the beat, so an EOP later in the same beat carries
the error.

The calendar has 128 entries in eight groups of 16. It is held as one 7-bit
position and an enable per channel, so that its cost grows with the channel
count and not with channels times entries. A channel therefore appears at
most once in the calendar. Every control word updates one group, and each
channel compares its position with the group being updated.

6 Floorplan
===========

6.1 Outline
-----------

The core is a 4:1 strip between the PCS to the north and the packet buffer to
the south. Its area was set at RTL freeze as the synthesized cell area plus
the 2,528 um2 of the nine macros (9 x 8.36 x 33.6 um), divided by the
starting utilization of 0.48. For the frozen netlist this gave a core of
290.088 x 72.360 um (5,372 sites by 268 rows) inside a ring of 2.16 um on
each side, so the die is 294.408 x 76.680 um, or 22,575 um2. The outline
goal is a die area of at most 22,600 um2, which is that figure rounded up to
the next 100 um2.

The flow keeps this outline fixed, so that the outline in the LEF that
integration holds does not move when the netlist changes by a few cells. The
starting utilization then follows the netlist and must stay within 0.5% of
48%. The present netlist, with the ``BUFFER_PEAK`` register and the SOP error
mend, synthesizes to 7,558.2 um2 of cells and starts at 48.05% (run R25).

6.2 Placement by data flow
--------------------------

The macros stand upright in one row across the strip at a uniform pitch of
one ninth of the core width, in the order L0 L1 L2 L3 F L4 L5 L6 L7. Lane macro
k then lies near the middle of its own input pins, which are ordered along
the north edge by word lane, and the flags macro sits at the centre, where the
control information of all eight lanes meets. Each macro's pin edge faces a
gap that holds its lane's write and read registers and the hold buffers of
its inputs. The rows above the macros hold the input registers, the decoder
and the per-word CRC terms, each in its lane column. The CRC combine, the
context file and the calendar sit at the centre. The compaction network and
the output slice fill the rows below the macros, and the APB bridge, the
reset synchronizers and the flow-status registers sit at the west end.

6.3 Height of the region below the macros
-----------------------------------------

The compaction network moves words by one, two and four lanes, so about 450
wires cross the centre line of the strip below the macros. This region is
sized from its horizontal track demand, not from its cell area. The
horizontal layers give the following tracks per micrometre of height.

.. table:: Horizontal tracks below the macros

   =====  =========  ===========  =====================================
   Layer  Pitch      Tracks / um  Usable share
   =====  =========  ===========  =====================================
   M2     0.036 um   27.8         One third, the rest is cell access
   M4     0.048 um   20.8         All
   M6     0.064 um   15.6         80%, outside the reserved bands
   =====  =========  ===========  =====================================

This gives 9.3 + 20.8 + 12.5 = 42.6 tracks per micrometre, or 29.8 at 70% use,
so 450 wires need 15.1 um. The region below the macros is therefore at least
16 um tall. Its widest level may also use M6 over the macro row.

6.4 Pins
--------

The pins are placed by edge as follows.

.. table:: Pin placement

   ===============================================  =====  =====  ==========================================
   Ports                                            Edge   Layer  Order
   ===============================================  =====  =====  ==========================================
   ``pcs_*``                                        north  M5     Word 0 at the west end, by word lane
   ``seg_data``, ``seg_valid``, ``seg_ready``       south  M5     Lane 0 at the west end
   ``seg_*`` sideband                               south  M5     Middle, on both sides of ``clk``
   ``clk``                                          south  M5     Middle
   APB, ``pclk``, ``presetn``, ``rst_n``, ``fc_*``  west   M4     --
   ``scan_*``                                       east   M4     --
   ===============================================  =====  =====  ==========================================

No pin lies in a reserved band (section 7).

7 Manufacturability rules
=========================

The product's yield rules are applied by a Python script that reads the
installed kit's LEF at build time and writes the settings that the flow
sources. It writes nothing back into the kit.

* Clock nets above the final level are routed on M6 and M7 only.
* Every cell master with five or more signal pins gets one site of placement
  padding on each side, in global and detailed placement and at every later
  legalization. This includes the scan flops.
* M6 has four bands across the height and M7 sixteen bands across the width.
  Each band is centred in its period and is a whole number of tracks,
  rounded up so that each layer's bands hold at least 20% of its tracks. They
  are routing blockages for the router and keep-outs for the power grid, the
  clock trunks and the pins.

A rule report from the routed database lists the clock trunk length per layer,
padding violations and block shapes in the bands, and fails on any. Vias and
pin access below M6 are allowed: wiring on M2 to M5 within 1 um of a pin of
the same net counts as pin access, and so does wiring across a band to the
band's far edge where the pin lies under it.

8 Power and clock
=================

8.1 Power grid
--------------

Signals use M1 to M7, and the grid uses M1, M2, M5, M8 and M9. M8 and M9 carry
all long power wiring, and the block's supply pins are its M9 straps. Via
stacks from M5 to M8 cross M6 and M7 only outside the reserved bands. The
static drop is held to 3% per rail, with 2.5 mW for each macro.

8.2 Clock tree
--------------

The core clock enters at the ``clk`` pin in the middle of the south edge, on
M5. The tree builder lays out two H-trees from that pin, one for the flops,
over clusters of at most 20 flops within 30 um, and one for the 36 clock
gates of the read side. Its own delay buffers (the ``delaynet_*`` nets)
balance the two, and under each gate it builds a small tree of the gated
flops. Skew (80 ps) and insertion delay (350 ps) are held at every corner,
which in practice means at SS, about 1.4 times slower than TT. The plan's M7
trunk and H-tree on M6 and M7 were dropped in run R05, because its taps
carried 36 to 569 sinks and their subtrees had different depths.

Three steps of the clock tree stage follow the builder. Each macro's two clock
pins (25 fF each) are taken off the clock net before the tree is built and
hung on a leaf buffer of their own in the macro's gap, fed from the register
tree one level above its final buffers, so that no macro is clocked behind a
gate. Every clock gate gets a chain of feed and delay buffers ahead of its
clock pin, one for every 25 ps (rounded) by which its flops run ahead of the
ungated flops on placement estimates, and at least one. The feed buffer keeps
the gate's clock pin off the nets above it, so that those nets reach buffers
only and take the clock layers. A final-level net whose sinks spread over more
than 40 um is cut in two at the middle of their extent, and the far half gets
a copy of the driver. The ECO stage repeats this split ahead of its timing
repair. In run R13 the clock tree stage split six nets spread over 40.7 to
67.9 um, and the ECO stage found none. The macro inputs need about 55 ps of
hold with the 10% margin, against about 34 ps of flop clock-to-output at FF,
so their hold buffers are budgeted in the gaps.

The cells of the tree in run R13 are listed below by the step that placed
them. A level is the number of cells from the ``clk`` pin, up to and including
the cell.

.. table:: Clock tree cells, run R13

   ========================  ====================  =====  ========
   Step                      Cells                 Count  Levels
   ========================  ====================  =====  ========
   Register tree             BUFx12f, leaf BUFx8   277    2 to 8
   Gate tree                 BUFx12f, BUFx8        12     1 to 6
   Balance delay buffers     BUFx12f               9      1 to 5
   Gate feed and delay       BUFx4                 38     4 to 7
   Clock gates               ICGx1                 36     5 to 8
   Gated trees               BUFx12f               314    6 to 10
   Macro clock buffers       BUFx8                 9      7
   Leaf splits               BUFx8                 6      8
   ========================  ====================  =====  ========

A clock net is on the final level where it reaches a register or macro clock
pin. Every other net of the ``clk`` and ``pclk`` trees, which reaches only
buffers, inverters and clock gates, is above the final level and is routed on
M6 and M7 (section 7). Before each detailed route, the global-route guides of
these nets that run along M2 to M5 for more than one routing cell are lifted
to M6 (across) and M7 (upright), moved out of the bands, and joined to their
old ends by stacks of guides. After the ECO, the clock trunk stage routes
these nets again with every other net held as fixed wiring and M2 to M5
blocked outside small windows round their pins, with the windows of two pins
of one net, and of a clock gate's CLK and GCLK pins, cut apart. Nets whose
lower-layer wiring still leaves 1 um of their own pins are then routed again
in groups whose spans keep clear of each other's windows, one group per
session, until none is left. A detailed route of the whole block then
repairs the spacing that the held wiring hid from the router. In runs R17
and R18 (release 1.0.1)
the 184 nets above the final level have 5,089 um on M6 and M7 and none on
M2 to M5 outside pin access, against 4.8 um in runs R13 and R14, whose trunk
stage had neither the clock gate cut nor the groups, and 143.3 um in run
R11, which had no trunk stage.

The skew and insertion delay of run R13 (extracted parasitics at each corner,
final database) are given below. Skew and
insertion are taken over every register and macro clock pin.

.. table:: Clock tree timing, run R13

   ======  =========  ==============  =================
   Corner  Skew (ps)  Insertion (ps)  Mean arrival (ps)
   ======  =========  ==============  =================
   SS      74.1       310.5           267.3
   TT      53.9       230.8           198.1
   FF      49.2       191.9           159.4
   ======  =========  ==============  =================

8.3 Port timing
---------------

Port budgets count from the mean clock arrival at the block's registers, so
the insertion delay cancels. Every ``seg_*`` and ``fc_*`` output is driven
straight from a flop, every input goes straight to a flop, and the registers
on port paths stay within 5% of the period of the mean arrival.

9 Size and channel count
========================

The channel count moves the area most, so it was set from trial syntheses of
the whole RTL (commit d79e570, the project's synthesis script, SS Liberty,
LVT and SLVT logic) at three channel counts. The counts are given below.

.. table:: Trial synthesis by channel count

   ================  ======  ======  =======  ================  ========
   ``NUM_CHANNELS``  Cells   Flops   Buffers  Cell area (um2)   SLVT
   ================  ======  ======  =======  ================  ========
   48                55,996  6,834   5,323    7,040             12.0%
   64                64,790  7,330   6,586    8,006             12.7%
   96                83,056  8,322   9,286    10,024            14.0%
   ================  ======  ======  =======  ================  ========

Each channel costs about 560 cells, against the 170 of the plan. Most of it is
in the calendar, where every channel selects one of the 128 calendar bits of
each control word, and in the context file, whose per-channel byte counts have
two read ports with forwarding. The count nearest the planned 50,000 cells is
48, the smallest accepted, which gives 55,996 cells, 12% above the plan. The
block is built with ``NUM_CHANNELS`` = 48, and the planned size is read as an
estimate that the design exceeds by that much. Nothing was added or removed
to move the count.

10 Verification
===============

The specification in the interface datasheet comes first. A Python reference
model (``model/``) applies its rules word by word and is tested with pytest
against expected values worked out by hand. Two Murphi models
(``model/murphi/``, described in the models document) check the burst protocol
per channel and the W4 context pipeline cycle by cycle.

The self-checking testbench (``tb/``) was written from the specification and
not from the RTL. Cases added later for surviving mutants were chosen from the
mutant list, and they too check only the specification's rules at the ports. It drives the block only at its ports, keeps its own
word-by-word reference of the rules, and compares every delivered word, its
channel and order, and the SOP, EOP, empty bytes and error of every packet,
together with the counters and the flow status. Its runs are listed below.

.. table:: Testbench runs

   ===================  ==========================================================
   Run                  Content
   ===================  ==========================================================
   ``workload``         A beat with data every cycle, ``seg_ready`` held. Prints
                        ``FIGURE latency_cycles``, ``FIGURE beats_per_cycle`` and
                        the payload words per cycle, and gives the power activity
   ``random``           Random legal traffic with two channel switches per beat
                        and random ``seg_ready`` (seeds 1 and 2)
   ``random_errors``    Random traffic with every error kind mixed in (seed 3)
   ``errors``           Each error that the specification defines, the third-BCW
                        beat pair, oversize packets with EOP in lane 0, mid-beat
                        and lane 7, a closing word in lane 3, and the length of
                        a packet continued after a gap of one to three cycles
   ``overflow``         Buffer filled with ``seg_ready`` low, idle beats under link
                        XOFF draining one entry per cycle, a dropped EOP beat,
                        a drop with a packet open on every channel but 41
                        and 47 (45 carried into the beat, 47 abort-pending),
                        and a shorter drop with the packet of 41 open
   ``stall``            ``seg_ready`` toggling at every pipeline position, and
                        single-cycle low and high pulses and alternation while
                        full beats stand back to back on the bus
   ``hold``             A PCS gap after a beat that ends in data, a stopped link
                        closed by the hold timeout, the drain of a 60-cycle
                        stall with a gap every 17 cycles, and held words after
                        one to three segments. Prints
                        ``FIGURE drain_words_per_cycle``
   ``core_reset``       ``rst_n`` alone in mid-traffic, at each phase of an APB
                        access, and an access and a beat right after it. A
                        write across short pulses swept in 0.25 ns steps, and
                        continuations after a reset in mid-packet, with beats
                        during the reset
   ``apb_reset``        ``presetn`` alone in mid-traffic and an access in the first
                        ``pclk`` cycle after it
   ``registers``        Reset values, read and write, every calendar entry
                        written and read back, also with other data on
                        ``apb_pwdata`` during reads, calendar mapping to
                        ``fc_chan_xoff``, ``COUNT_CLEAR`` against an increment
   ``bad_crc``          Bad-CRC control words with packets open on other
                        channels: a flipped channel bit, packets still in the
                        context loop, and a word with no burst open. Every
                        channel's burst carried into the next beat, clean,
                        marked and aborted
   ===================  ==========================================================

10.1 RTL freeze
---------------

The RTL is frozen at commit 797224e, the last change that the first routed
runs called for (the register read split over two cycles). Coverage
(``signoff`` coverage, 90% of lines and branches) runs in continuous
integration with the testbench and the mutant check. A later RTL change needs
a reason from a report, a review finding or a failing test, and names it in
its commit.

Two functional changes followed the freeze. The ``BUFFER_PEAK`` register
(section 11), first made as a patch for release 1.1's ECO, was applied to
the tree as it stands. ``seg_error`` on a SOP segment was mended to take the
packet's error flag as well as the abort bit (interface datasheet, section
4.2), because a packet marked by a bad opening BCW, a bad-CRC word or a
third BCW showed the mark only at its EOP.

11 Release 1.1: buffer high-water mark
======================================

Release 1.1's candidate adds the ``BUFFER_PEAK`` register (interface
datasheet, section 7.2) as a functional ECO on the routed database of
release 1.0.1, with the RTL, constraints and flow scripts of release 1.0.1
unchanged. The change is a patch in ``eco/`` that make applied to a copy of
the tree, and the ECO scripts in ``eco/`` work on release 1.0.1's final
database. The present tree holds the patch in its RTL and builds the
register by synthesis in a new layout, so section 11.1 describes its logic,
while sections 11.2 and 11.3 hold for the ECO of release 1.1 alone.

11.1 Logic
----------

``ilkrx_regs`` holds the new logic. ``buffer_peak`` (8 flops) loads the
occupancy register of ``ilkrx_buffer_control`` when the occupancy is greater
than the held value or when a ``COUNT_CLEAR`` write has bit 7 set. The clear
is decoded from the access registers of the bridge, as the counters' clears
are. ``read_peak`` is a read select registered in the cycle of the request,
like the other selects, and the read multiplexer takes ``buffer_peak`` into
bits 7:0 of the read data a cycle later. The ``BUFFER_PEAK`` entry is the
last of the read multiplexer, so it overrides bits 7:0; the selects are
decoded from the whole address and never high together, so the order reads
the same as any other.

Synthesis is flat, so the netlist of the patched RTL differs throughout.
The ECO copies only the fan-in cones of the nine new flops (46 gates; the
14 buffers of synthesis are left out) and puts a select in front of the
released next state of the read data flops ``access_rdata[7:0]``: with the
peak entry last, their next state is ``buffer_peak`` when ``read_pending``
and ``read_peak`` are high, and the released one otherwise, in every state.
The select takes 18 gates (a NOR2 and an OR2 for the select and its
inverse, and an inverter and an AO22 for each bit). No cell of release
1.0.1 is removed.

11.2 Placement, clock and scan
------------------------------

Each new cell starts at the mean position of the pins that it connects to,
and each AO22 of the select at the read data flop that it feeds, and is
legalized with every cell of release 1.0.1 locked, so none of them moves.
The new flops are clocked from the nearest leaf net of the released tree
that reaches ``clk`` through buffers alone, never behind a clock gate, with
at most two flops above the tree's cluster size of 20 on any leaf. They
join scan chain 9 between two ``clk`` flops of the register bank, in the
order of a nearest-neighbour walk.

11.3 Timing
-----------

The new paths and their depth are given below. The read path keeps the
release's split of a register read over two cycles: the selects are
registers, and the peak enters the read data through one AO22 in front of
each flop.

.. table:: Paths of the new logic

   =================================  ==================================================
   Path                               Logic
   =================================  ==================================================
   Occupancy to ``buffer_peak``       8-bit greater-than, the clear, the load multiplexer
   ``access_*`` to ``buffer_peak``    Address compare and bit 7 of the write data
   ``buffer_peak`` to read data       Inverter and AO22
   ``read_peak`` to read data         NOR2 or OR2, and AO22
   Released read path to read data    Release 1.0.1's read multiplexer, and AO22
   =================================  ==================================================

The paths of the new register are a few gates deep and meet 952 ps with
hundreds of picoseconds to spare. The released read path into bits 7:0 had
40.8 ps to spare in release 1.0.1 (``access_rdata[6]``), and the AO22 in
front of the flop costs about 27 ps of it when it stands beside the flop.
Run R20 measured the following with the flow's extraction; ``signoff``
read the same +13.8 ps on the read data.

.. table:: Worst slack of the new paths, run R20

   ==================================  ===============  ==============
   Path                                Setup at SS      Hold at FF
   ==================================  ===============  ==============
   Occupancy to ``buffer_peak``        +322.4 ps        +42.1 ps
   From ``buffer_peak``, any endpoint  +353.6 ps        +17.2 ps
   From ``read_peak``, any endpoint    +590.4 ps        +25.7 ps
   Any path to read data bits 7:0      +13.8 ps         +39.0 ps
   ==================================  ===============  ==============

Run R19 had copied the whole new cone of ``access_rdata[7:0]`` (945 gates)
at the mean of its pins and missed 952 ps by 266.8 ps in it. The AO22 of
R20's first placement, at the mean of its pins too, added two nets of 5 to
6 fF to the released path and missed by 52.3 ps, which is why the select
starts at the flop.

