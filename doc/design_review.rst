.. ============================================================================
.. design_review.rst -- plan review findings and their coverage
.. ============================================================================

===================
ilkrx design review
===================

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan. Each finding below is a failing case that
was worked through the plan, with its severity, the fix now in the
specification (or the reason for none) and the testbench run or flow run that
covers it. Findings DR-18 to DR-23 came up while the specification, the
models and the units were written, DR-24 and DR-25 in the flow runs R10
and R11, DR-26 and DR-27 before release 1.0.1, which settles them, and DR-28 to
DR-36 with the ``BUFFER_PEAK`` ECO of release 1.1 (section 2). Testbench
runs are named by their ``+test=`` argument.

1 Findings
==========

The findings are listed in the following table.

.. table:: Review findings

   =====  ==================================================  ========  ===================================================  ==========================
   No.    Failing case                                        Severity  Fix                                                  Covered by
   =====  ==================================================  ========  ===================================================  ==========================
   DR-1   ``seg_ready`` low for 300 cycles raises             Serious   A beat of control words alone takes no entry and     ``overflow``
          ``fc_link_xoff``. Idle beats then each took an                still passes the control pipeline
          entry, the buffer overflowed and drained at
          0.056 entries per cycle
   DR-2   Limit 64 bytes, SOP plus seven words, then two      Serious   The length check at an EOP is computed feed-forward  ``errors``, model tests
          words and EOP. The lagging byte count completed               in time for the flags write
          after the flags were written, so the packet left
          without error
   DR-3   Two packets and a lane-7 first word, then a         Serious   Only the lane-7 word is held. It is delivered by a   ``hold``
          five-cycle PCS gap. Every word waited (15 cycles),            second read once the next beat resolves it, or
          and nothing left on a stopped link                            closed with EOP and error after ``HOLD_TIMEOUT``
   DR-4   C1(SOP 1) D C2(EOP, SOP 2) D C3(SOP 3) D D D, then  Serious   The third BCW closes the current burst, its own      ``errors``, context
          five words and C4(EOP). Channel 3's words joined              burst is discarded up to the next accepted BCW, its  pipeline model
          channel 2's packet with a good CRC                            channel is marked errored and a framing error is
                                                                        counted
   DR-5   A write acknowledged at 2.9 ns, ``rst_n`` low from  Serious   Armed flag set only from a request synchronizer      ``core_reset``
          3 to 6 ns. The bridge hung, or a stale write was              without reset and passed back to ``pclk``. The
          performed                                                     bridge ends the access with ``apb_pslverr`` while
                                                                        it is low. The read-data register has no reset
   DR-6   A beat holding a channel's EOP is dropped and the   Serious   ``seg_error`` on a SOP segment aborts the open       ``overflow``,
          next packet fits one segment. The first packet                packet. A drop and ``rst_n`` make the channel        ``core_reset``
          stayed open at the consumer                                   abort-pending
   DR-7   The region below the macros sized by cell area      Serious   Sized from track demand, at least 16 um              Placement congestion,
          gave 375 tracks for about 450 wires                                                                                global route
   DR-8   50 fF of macro clock pins on one leaf buffer added  Serious   Macro clock pins are register-tree sinks with their  Clock tree run, skew
          65 ps at SS                                                   own leaf buffer. Hold buffers budgeted in the gaps   script
   DR-9   Tree built against its limits at TT gave 480 ps     Serious   Skew and insertion delay held at every corner        Skew script at SS, TT
          and 110 ps at SS                                                                                                   and FF
   DR-10  Port budgets counted from the ``clk`` pin failed    Minor     Budgets count from the mean register clock arrival,  ``signoff`` sdc and
          ``fc_*`` by 27 to 42 ps                                       outputs come straight from flops                     clocks checks
   DR-11  Latency counted as 11 cycles, and "first control    Minor     Events listed by edge (10 cycles). Only word 0 of    ``workload``,
          word of the next beat" read as any lane                       the next beat completes a beat                       ``errors``
   DR-12  The flags macro did not fit the lane eighths        Minor     Uniform pitch of one ninth of the width, F at the    Floorplan check
                                                                        centre
   DR-13  Band widths rounded below 20% of the tracks         Minor     Whole tracks, rounded up per layer                   Rule script output,
                                                                                                                             rule report
   DR-14  Ports lag each reset edge by the synchronizer, and  Minor     Lag stated in the interface datasheet.               ``apb_reset``
          a first APB access can fall in the bridge's reset             ``apb_pready`` low in reset, and an access whose
                                                                        setup phase fell in it is accepted
   DR-15  A stall at R1 relied on the macro holding its       Minor     The read is repeated while R1 is stalled. The macro  ``stall``
          output                                                        model scrambles its output after a cycle without a
                                                                        read
   DR-16  Calendar misaligned after a core reset              Minor     Flow-control bits ignored after a reset or a length  ``core_reset``,
                                                                        change until the first reset-calendar bit            ``registers``
   DR-17  "Eight payload words per cycle" cannot hold for a   Minor     None needed. One buffered beat is delivered per      ``workload``
          backlog of beats that contain control words                   cycle, and the testbench reports payload words per
                                                                        cycle beside beats per cycle
   DR-18  ``rst_n`` pulse of a few ns just before a request.  Serious   The armed flag is also held low until ``pclk`` has   ``core_reset``
          The core re-armed before ``pclk`` saw armed low,              seen it low, through one more synchronizer. The
          performed the write, and the bridge reported it               re-arm time in the interface datasheet was
          with ``apb_pslverr``                                          lengthened to match
   DR-19  Held words whose resolutions queue while the read   Serious   The resolution is written into the held beat's own   ``hold``, ``stall``
          side lags (``seg_ready`` low) need one store per              entry, in the flags write cycle that the PCS gap
          held entry. Read twice whenever held, the entries             leaves free, and the read side polls the entry only
          of a backlog with a PCS gap every 17 beats would              if it was read before the resolution. A backlog
          drain at about 7.55 words per cycle                           drains at one beat per cycle (7.992 words)
   DR-20  The outputs must hold while not ready and come      Serious   ``seg_ready`` is registered for the pipeline and     ``stall``, ``signoff``
          straight from flops with no bubble, so                        reaches only the output and skid load enables        slack on ``seg_ready``
          ``seg_ready`` cannot feed a single flop. With a               through two gates, within its 430 ps budget (93 ps
          registered ``seg_ready`` a beat offered with                  of slack to the clock-gate enables at placement)
          ready low would be lost or repeated
   DR-21  A bad-CRC word that should open a middle burst of   Serious   A bad-CRC word marks every packet open when it       ``bad_crc``,
          channel 5 reads channel 7. Packets on 7 and 9 were            arrives, on every channel, and the packet that it    ``random_errors``, model
          marked, 5 was untouched and later ended with EOP              opens, by a common set of the error flags after      tests
          and no error although a burst was missing                     the context loop
   DR-22  The plan holds every clock-gate enable low in       Serious   None needed in the RTL. Only registers without a     ``core_reset``
          reset. A register with a synchronous reset behind             reset (lane words and their fields) sit behind
          such a gate would keep its old value through                  clock gates, and the channel context is in ungated
          reset, so a channel could resume a packet after               flops with a synchronous reset
          ``rst_n``
   DR-23  With a typical-only macro view derated by 10% at    Serious   Macro derated by 1.683 late (1.53 x 1.10) and 0.63   ``signoff`` slack at SS
          every corner, SS counted a 218 ps access as 240 ps            early. The next read address is chosen from two
          where the kit's cells are up to 1.53 times slower.            registered candidates, and the flags entry stores
          Timed at 1.65, the read enable path failed by 131             the strip mask as prefix parity for R1
          ps and R1 by 32 ps
   DR-24  Run R11's clock nets above the final level had      Serious   The clock trunk stage routes those nets again after  Runs R12, R13, R15 and
          143.3 um off M6 and M7 against a limit of 0.                  the ECO, with every other net held, M2 to M5         R17, rule report
          Sorted by cause from its database: 76.3 um of jogs            blocked outside small windows round their pins and
          between nearby pins of one net, 41.7 um of pin                the windows of two pins of one net cut apart (4.774
          access beyond 1 um, 24.6 um in or off lower-layer             um left in R13). The windows of a clock gate's CLK
          guides and 0.7 um of via pads                                 and GCLK pins are cut apart too, and nets still off
                                                                        their pin access are routed again in groups, one
                                                                        per session. A detailed route of the whole block
                                                                        then repairs the spacing against the held wiring.
                                                                        R17: 0.000 um
   DR-25  Run R11 was spliced from R10's build after a        Minor     One uninterrupted ``make signoff`` from a fresh      Run R14 (R13 was stopped
          change of the Makefile only, so no single                     clone                                                once)
          uninterrupted ``make signoff`` made the signed-off
          block
   DR-26  The Makefile remade a stage when an input was       Minor     Every stage and both sign-off passes depend on a     Run R18, section 1
          newer than its output. A fresh checkout beside a              stamp of their inputs' SHA-256, rewritten only when
          finished build dates every source at checkout                 a hash or a value changes
          time, so the whole build ran again from synthesis
          (four hours), and R17 had to date files by hand
   DR-27  A flop left out of the reset (``fc_link_xoff``)     Serious   The four-state reset check also compares every       Planted fault
          passed the four-state reset check. The flop is                control output with its reset value while each       ``reset_link_xoff``,
          loaded from reset flops within a few cycles, so it            reset pin is low, from the fourth clock edge of      run R18
          was no longer unknown when the check began                    that reset
          sampling after reset, and it held 0 in reset
          where the datasheet gives 1
   =====  ==================================================  ========  ===================================================  ==========================

2 Hazards of the BUFFER_PEAK ECO
================================

Release 1.1 adds the ``BUFFER_PEAK`` register as a functional ECO on the
routed database of release 1.0.1. Its hazards were worked through the
patch, the ECO script and runs R19 and R20, and are listed in the following table.

.. table:: Hazards of the ECO

   =====  ==================================================  ========  ===================================================  ==========================
   No.    Failing case                                        Severity  Fix                                                  Covered by
   =====  ==================================================  ========  ===================================================  ==========================
   DR-28  A register whose next state the patch changes but   Serious   The script takes as changed every new register and   ``signoff`` equiv against
          whose cone is not copied keeps the release's                  every register whose new cone reads one. The new     the patched netlist, rtl
          logic, so the layout no longer matches the patched            registers' cones are copied; the eight read data     and gatesim, runs R19 and
          RTL. Eight read data bits change with the new read            registers take a select in front of their released   R20
          entry, not only the nine new flops                            next state, listed in eco/select.json
   DR-29  A new flop hung on a leaf net behind a clock gate   Serious   Only leaf nets whose tree reaches ``clk`` through    ``signoff`` clocks and
          stops following the occupancy while the gate is               buffers alone are taken, each with at most two       gatesim, bench run
          closed, and misses a peak                                     flops above the tree's cluster size                  ``overflow`` on the ECO
                                                                                                                             netlist
   DR-30  A clear and a new peak in one cycle: a clear that   Minor     The clear loads the occupancy of that cycle, as the  ``registers`` (a clear
          loads 0 reads low until the next rise                         datasheet gives                                      inside a rising stream)
   DR-31  The peak follows the occupancy register through an  Serious   Sign-off at FF on the extracted layout; a repair on  ``signoff`` slack, hold
          8-bit comparison only, so the path is short, while            the routed block's own extraction stands ready       +17.2 ps or more on the
          the new flops sit on other leaf nets than the                 (``make peak-repair``) but was not needed in R20     new paths, run R20
          occupancy register
   DR-32  Nine flops spliced into a chain between two         Serious   The new flops join the nearest link of ``clk``       Own scan shift check, 16
          ``pclk`` flops, or wired out of order, break the              flops, in the order of a nearest-neighbour walk,     of 16 chains, runs R19 and
          shift                                                         and the scan order view is written from the new      R20
                                                                        chain
   DR-33  Routing the changed nets on the kept wiring left    Serious   Routing in rounds of their own sessions: each round  ``signoff`` routing, lvs
          366 shorts and spacing errors that the router did             after the first unroutes every net that the last     and drc, runs R19 and R20;
          not clear, and its late iterations tore up kept               round's violations name (from the third, also every  rule report clean in R20,
          wiring (2 violations at the 21st iteration, 191 at            net on a cell within 1 um of one), gives an          6.781 um off M6/M7 in R19
          the 64th). Unrouted nets of the release had no                unrouted release net a guide over its pins, counts
          guide and stayed open (195) with no violation                 unwired nets as violations and stops after 20
                                                                        iterations
   DR-34  A patch that reaches a register through a cone      Minor     The bench checks a clear with bit 7 only against     Own mutation check of the
          that the bench never exercises leaves a mutant                the counters and one without it against the peak, a  new logic, 54 of 54
          alive                                                         full buffer for bit 7, and the first read after      caught; planted fault
                                                                        each reset                                           ``peak_bench_release``
   DR-35  A copy of the whole new read multiplexer (945       Serious   The read data keep the released multiplexer behind   ``signoff`` slack, +13.8
          gates), placed at the mean of its pins without                a one-gate select, and a new gate that feeds a       ps on read data bits 7:0,
          synthesis's buffers, misses 952 ps by 266.8 ps                released flop's D pin starts at that flop            run R20
          (R19); an AO22 in front of a read data flop placed
          at the mean of its pins adds two nets of 5 to 6 fF
          to the released path and misses by 52.3 ps (first
          placement of R20)
   DR-36  The select in front of the released next state      Serious   The patched RTL takes the ``BUFFER_PEAK`` entry      ``signoff`` equiv and rtl,
          equals the patched RTL only where no other read               last, so it overrides bits 7:0 in every state; the   run R20; bench on the
          select is high with ``read_peak``; ``equiv`` and              selects are decoded from the whole address, so the   patched RTL, 16 of 16
          ``rtl`` compare next states from any register                 order reads the same
          state, where the RTL's order of the multiplexer
          counts
   =====  ==================================================  ========  ===================================================  ==========================
