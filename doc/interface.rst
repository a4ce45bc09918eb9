.. ============================================================================
.. interface.rst -- ilkrx ports, registers and behaviour
.. ============================================================================

======================================
ilkrx interface and register datasheet
======================================

ilkrx receives deskewed Interlaken beats from the PCS, checks burst framing
and CRC-24, buffers the beats and delivers the payload of each channel on a
512-bit segmented valid/ready bus. It also decodes in-band flow control into
per-channel XON/XOFF status for the local transmitter. This document gives
everything that is seen at the ports and registers. Widths are given for the
configured ``NUM_CHANNELS`` (written N below); the delivered block uses the
value recorded in the specification.

1 Ports
=======

The ports are listed below by interface. Every output is driven from a
flip-flop.

.. table:: Port list

   ====================  =====  =========  =====  ==========================================
   Port                  Dir    Bits       Clock  Function
   ====================  =====  =========  =====  ==========================================
   ``clk``               in     1          --     Core clock, 952 ps
   ``rst_n``             in     1          async  Core reset, active low
   ``pcs_valid``         in     1          clk    Beat valid
   ``pcs_ctrl``          in     8          clk    Control flag of each word
   ``pcs_data``          in     512        clk    Eight 64-bit words
   ``seg_valid``         out    1          clk    Output beat valid
   ``seg_ready``         in     1          clk    Output beat accepted
   ``seg_data``          out    512        clk    Eight payload lanes
   ``seg_enable``        out    3          clk    Segment present
   ``seg_last``          out    9          clk    Last lane of each segment (3 bits each)
   ``seg_channel``       out    24         clk    Channel of each segment (8 bits each)
   ``seg_sop``           out    3          clk    Segment starts a packet
   ``seg_eop``           out    3          clk    Segment ends a packet
   ``seg_empty``         out    9          clk    Empty bytes in the last word (3 bits each)
   ``seg_error``         out    3          clk    Packet error or abort
   ``fc_chan_xoff``      out    N          clk    Per-channel XOFF, 1 = stop
   ``fc_link_xoff``      out    1          clk    Link-level XOFF, 1 = stop
   ``pclk``              in     1          --     APB clock, 10 ns
   ``presetn``           in     1          async  APB reset, active low
   ``apb_psel``          in     1          pclk   APB select
   ``apb_penable``       in     1          pclk   APB enable
   ``apb_pwrite``        in     1          pclk   APB write
   ``apb_paddr``         in     12         pclk   APB byte address
   ``apb_pwdata``        in     32         pclk   APB write data
   ``apb_prdata``        out    32         pclk   APB read data
   ``apb_pready``        out    1          pclk   APB ready
   ``apb_pslverr``       out    1          pclk   APB error
   ``scan_en``           in     1          --     Scan shift enable, 0 in functional mode
   ``scan_in``           in     16         --     Scan chain inputs
   ``scan_out``          out    16         --     Scan chain outputs
   ====================  =====  =========  =====  ==========================================

Word k of a beat is ``pcs_data[64k+63:64k]`` with flag ``pcs_ctrl[k]``.
Word 0 is the first on the link. Segment s uses bits ``3s+2:3s`` of
``seg_last`` and ``seg_empty``, bits ``8s+7:8s`` of ``seg_channel`` and bit s of
the one-bit fields. Lane k of ``seg_data`` is ``seg_data[64k+63:64k]``.

The RTL drives ``scan_out`` low and leaves ``scan_in`` unused. The chains are
stitched in the layout (section 2.3).

2 Clocks and resets
===================

2.1 Clock domains
-----------------

``clk`` and ``pclk`` are asynchronous. Everything except the APB bridge runs
on ``clk``, including the registers of section 7. The bridge passes each
access to ``clk`` and back through two-flop synchronizers (section 7.1).

2.2 Resets
----------

Each reset passes a two-flop synchronizer in its own domain and then acts
synchronously. The synchronized reset follows each edge of the reset pin two
to three cycles later.

The outcome of each reset alone is given in the following table.

.. table:: Effect of each reset

   =================  ===============================================================
   Condition          Outcome
   =================  ===============================================================
   ``rst_n`` low      Beats on ``pcs_*`` are ignored, ``seg_valid`` is 0,
                      ``fc_link_xoff`` is 1 and every bit of ``fc_chan_xoff`` is 1.
                      The buffer is emptied, every register of section 7.2 returns
                      to its reset value, every channel becomes abort-pending
                      (section 4.5) and the calendar waits for a reset-calendar
                      bit (section 6.1). APB accesses end with ``apb_pslverr``
                      high and have no effect.
   ``rst_n`` rises    A beat is accepted from the fourth ``clk`` edge after the
                      rising edge of ``rst_n``. Beats before that may be ignored.
                      APB accesses are performed again once the core has re-armed
                      the bridge. This takes at most 4 ``clk`` cycles plus 3
                      ``pclk`` cycles after ``rst_n`` rises, or 7 ``clk`` cycles
                      plus 6 ``pclk`` cycles after it fell, whichever is later.
                      An access that starts earlier may end with ``apb_pslverr``
                      high and no effect.
   ``presetn`` low    ``apb_pready`` is 0. The core keeps receiving and
                      delivering, and finishes any access already passed to it.
   ``presetn`` rises  An access whose setup phase fell while ``presetn`` was low is
                      accepted, and an access in the first ``pclk`` cycle after
                      the reset ends is performed normally.
   =================  ===============================================================

A short ``rst_n`` pulse during an APB access never hangs the bus. The access
either completes normally, with its data if it was a read whose acknowledge
was already under way, or ends with ``apb_pslverr`` high. An access passed to
the core before a ``rst_n`` pulse is never performed after it.

2.3 Scan shift
--------------

Every flop is a scan flop (``SDFHx1``). In the layout they form 16 chains,
stitched by location and balanced to within one flop, and chain k runs from
``scan_in[k]`` to ``scan_out[k]``. The scan ports are on the east edge. For a
shift, ``scan_en`` is high and the same shift clock (100 MHz) is applied to
``clk`` and ``pclk``. The clock gates pass the clock while ``scan_en`` is high.
The scan output of each flop is its inverting output, so a bit that has passed
n flops is inverted when n is odd. Chain 0 starts with the ``pclk`` flops of
the APB bridge and passes a lockup latch (``scan_lockup_0``, open while
``pclk`` is low) before its first ``clk`` flop. No chain ends on the first
stage of a synchronizer. The order of each chain is listed in the layout
record that comes with the block. In release 1.1 the nine flops of
``BUFFER_PEAK`` and its read select join chain 9, which then has nine flops
more than the longest of the others.

3 Beat input
============

3.1 Beats
---------

A beat is presented with ``pcs_valid`` high and is taken at every rising
edge of ``clk``. There is no backpressure. A word with its ``pcs_ctrl`` bit
high is a control word, otherwise a data word. Words of a beat are processed
in order 0 to 7, and beats in the order received, so the rules below are
stated word by word in link order.

3.2 Control words
-----------------

Control words carry the Interlaken burst and idle control word fields of the
Interlaken Protocol Definition (section on burst and idle control words).
Framing-layer words are removed by the PCS. The fields are given below.

.. table:: Control word fields

   ========  ===============  ===================================================
   Bits      Field            Meaning
   ========  ===============  ===================================================
   63        Control          1 for a burst or idle control word
   62        Type             1 burst control word (BCW), 0 idle control word (ICW)
   61        SOP              BCW only: the burst starts a packet
   60:57     EOP format       Closes the previous burst: 0000 no EOP,
                              0001 EOP with error, 1xxx EOP with xxx valid
                              bytes in the last word (000 means 8),
                              0010 to 0111 reserved
   56        Reset calendar   Flow-control bits of this word are calendar group 0
   55:40     Flow control     16 calendar bits, bit 55 first; 1 = XON
   39:32     Channel          BCW only: channel of the burst that it starts
   31:24     Multiple use     Ignored
   23:0      CRC-24           Check of the burst closed by this word
   ========  ===============  ===================================================

A control word with bit 63 low is an unknown control word. It is treated as
an ICW with EOP format 0001 (the open burst's packet ends with error), its
other fields are ignored and a framing error is counted. It bounds the CRC
range like any control word, but its own CRC is neither checked nor counted,
and it moves the calendar to the next group without applying any bit.

3.3 CRC-24
----------

Each control word carries the CRC-24 of every word after the previous
control word, up to and including itself with its bits 23:0 taken as zero.
Each word enters bit 63 first. The polynomial is 0x328B63, the register starts
at all ones, and the result is inverted, so the ASCII string "123456789" gives
0xB4F3E6. The first control word after reset is checked over the words since
reset.

A control word whose CRC field differs is a bad-CRC word. It still delimits
bursts and carries its SOP, EOP and channel. Because any of its fields may be
corrupted, it marks with an error every packet that is open on any channel
when it arrives in link order, and the packet whose burst it opens. This
includes the packet whose burst it closes. Packets opened by later control
words are not marked. Its flow-control and reset-calendar bits are ignored,
and each bad-CRC word is counted.

For example, channels 5, 7 and 9 have open packets and a burst of channel 9
ends. The next control word was sent to open a burst of channel 5 with SOP 0,
but a corrupted bit makes it read channel 7 and fail its CRC. The packets of
all three channels end with ``seg_error``, and the packet of channel 5 does so
although none of its own words was corrupted.

4 Burst and packet rules
========================

4.1 Bursts
----------

A BCW ends the open burst and opens a burst of its channel. An ICW ends the
open burst and opens none. The data words between two control words belong
to the burst opened by the first of them. Data words with no open burst are
discarded and count a framing error.

A BCW whose channel is N or more opens a discarded burst. Its words are
discarded and a bad-channel event is counted. Its EOP format, flow control
and CRC act as usual.

At most two BCWs are accepted in one beat. A third or later BCW in the same
beat still closes the open burst, with its EOP format and CRC verdict, but the
burst that it opens is discarded, its channel's open packet (if any) is
marked errored, and a framing error is counted. Words up to the next accepted
BCW are discarded.

4.2 Channel state
-----------------

Each channel has an in-packet bit, an error flag, an abort-pending bit and a
byte count. A packet is open on a channel from the word that carries its SOP
on the bus to the word that carries its EOP.

The effect of a BCW that opens a burst on channel c is given below.

.. table:: BCW on channel c

   ======  =============  ======================================================
   SOP     c in packet    Outcome
   ======  =============  ======================================================
   1       no             A new packet opens. Its first word carries SOP
   1       yes            A new packet opens with SOP and ``seg_error``, which
                          aborts the packet left open. The new packet ends with
                          error, and a framing error is counted
   0       yes            The burst continues the open packet
   0       no             The packet's start was lost. The burst is discarded
                          and a framing error is counted
   ======  =============  ======================================================

A packet's SOP word carries ``seg_error`` also when the channel is
abort-pending. This clears abort-pending, and the packet ends with error.
In general ``seg_error`` on a SOP word is the packet's error flag at that
word: an abort, a bad-CRC word (section 3.3) or the mark of a third BCW
(section 4.1) set it, and such a packet always ends with error. When a SOP
burst has no data word and its packet is not closed, the SOP and its error
flag move to the channel's next delivered word.

4.3 End of packet
-----------------

The EOP format of a control word closes the open burst.

* 1xxx closes the packet. Its last data word carries EOP with
  ``seg_empty`` = (8 - xxx) mod 8.
* 0001 closes the packet with error and ``seg_empty`` 0.
* 0010 to 0111 close the packet with error and ``seg_empty`` 0. They count a
  framing error when they close a burst of an open packet.
* An EOP that closes a burst of an open packet in which that burst has no
  data word cannot be placed on a word. It counts a framing error, and the
  channel's packet is closed and made abort-pending.
* An EOP that closes a discarded burst, or no burst, has no effect.

The packet's EOP word carries ``seg_error`` if the packet met any error:
any bad-CRC word from its SOP BCW up to the word that ends it, an EOP format
other than 1xxx, an abort at its SOP, a framing error on its channel while it
was open, or a length over ``MAX_LENGTH``.

4.4 Length
----------

The byte count of a packet is 8 bytes for every word but the last, and
8 - ``seg_empty`` for the last. A packet whose count exceeds ``MAX_LENGTH`` ends
with error and counts one length error. The count saturates at 16383, so a
``MAX_LENGTH`` of 16383 flags no packet.

4.5 Lost words
--------------

A beat that holds at least one data word and arrives with all 128 buffer
entries in use is dropped and counted. Its control words still act on the
channel state, framing, CRC and the calendar. An EOP in it still ends its
packet for the framing checks of the later words of the beat, but it is lost
and counts no framing error, so its word 0 does not end a held lane-7 word.
Every channel that has a packet open when the beat is dropped, or that opens
one in it, is closed and made abort-pending, and its later words are discarded
until its next SOP. After ``rst_n`` every channel is abort-pending.

When a lane-7 data word is held (section 5.3) and no beat arrives within
``HOLD_TIMEOUT`` cycles (values below 5 act as 5), the word is delivered with
EOP and error, its channel's packet is closed, and the rest of that packet is
discarded until the channel's next SOP. One timeout is counted, and no length
error.

5 Segment bus
=============

5.1 Transfers
-------------

An output beat is transferred in every cycle in which ``seg_valid`` and
``seg_ready`` are both high. While ``seg_valid`` is high and ``seg_ready`` is low,
every ``seg_*`` output holds its value. ``seg_valid`` may rise while ``seg_ready``
is low. Outputs are undefined while ``seg_valid`` is low.

5.2 Beat contents
-----------------

Each output beat carries the payload of one received beat: its data words
that are delivered, packed from lane 0 in link order, with control words and
discarded words removed. A received beat whose words are all control words
takes no buffer entry and produces no output beat. A received beat whose
words are all discarded produces no output beat.

An output beat has one to three segments, each a run of consecutive lanes of
one channel. Segment 0 starts at lane 0, and segment s+1 starts at the lane
after ``seg_last`` of segment s. A new segment starts at every accepted BCW
whose burst delivers words, so two bursts of one channel in a beat stay two
segments. Enabled segments are always 0, 0 and 1, or 0,
1 and 2. ``seg_empty`` is 0 when ``seg_eop`` is 0. ``seg_error`` is undefined on
a segment with neither ``seg_sop`` nor ``seg_eop``. Lanes after the last
segment, and the fields of a segment whose ``seg_enable`` bit is 0, are
undefined. Two segments of one beat may belong to the same channel.

5.3 The lane-7 word
-------------------

Whether a data word in lane 7 ends its packet is carried by word 0 of the next
beat. When the next beat follows at once, the word is delivered with its beat.
Otherwise the word is held. If its beat is read before the next beat resolves
the word, the rest of the beat is delivered and the word follows alone, in an
output beat of one segment, as soon as the next beat resolves it, or at the
timeout of section 4.5. If the word is resolved before its beat is read, as
in a backlog behind a low ``seg_ready``, it is delivered with its beat and
takes no output beat of its own. It always leaves before any word of a later
beat.

5.4 Latency and throughput
--------------------------

With the buffer empty and ``seg_ready`` held high, a data word that is at
``pcs_data`` in cycle 0 appears on ``seg_data`` in cycle 10, when the beats
arrive back to back. The limit is 14 cycles. A held lane-7 word waits in
addition for the next beat. With ``seg_ready`` held high the block delivers
one output beat per cycle, which is eight payload words for a beat of data
words, and the buffer never fills.

6 Flow status
=============

6.1 Calendar
------------

The calendar has 128 entries in 8 groups of 16. Every control word with a
good CRC applies its 16 flow-control bits to one group: bit 55 - i to entry
16g + i of group g. A control word with its reset-calendar bit set applies to
group 0. Each further control word applies to the next group, wrapping after
group ``CAL_GROUPS``. A bad-CRC word advances the group but applies nothing and
its reset-calendar bit is ignored.

After ``rst_n`` and after every write of ``CAL_GROUPS`` the calendar is out of
step. Flow-control bits are then ignored until a good control word with its
reset-calendar bit set.

Each channel c has a calendar position ``CAL_ENTRY[c]`` and an enable. An
enabled channel takes the value of its entry: ``fc_chan_xoff[c]`` is 0 after an
XON bit and 1 after an XOFF bit. A disabled channel has ``fc_chan_xoff[c]`` at
0. A channel enabled again reads 0 until its entry next receives a bit. Every
enabled channel reads 1 from ``rst_n`` until its entry first receives
a bit. ``fc_chan_xoff`` changes 6 cycles after the control word is at
``pcs_data``.

6.2 Link XOFF
-------------

``fc_link_xoff`` rises when the buffer holds ``XOFF_HIGH`` or more entries and
falls when it holds ``XOFF_LOW`` or fewer. Rising wins when both hold. An
entry is in use from the second cycle after its beat is at ``pcs_data`` until
it has been read from the buffer. Entries are read in order, at most one per
cycle, and none while the output pipeline is full behind a low ``seg_ready``,
also an entry whose words are all discarded. ``fc_link_xoff`` follows the
count of entries in use one cycle later.

7 APB
=====

7.1 Bridge
----------

The bridge is an APB slave without wait-free accesses. Every access, read or
write, holds ``apb_pready`` low for three to five cycles of its access phase
at 100 MHz while the core performs it. ``apb_pslverr`` is high only for an
access rejected during a core reset (section 2.2). An address whose bits 1:0
are not zero is unmapped. Reads of unmapped addresses return 0 and writes to
them are ignored, without error. Byte
strobes are not supported.

7.2 Registers
-------------

The registers are listed below. Offsets are byte addresses. Bits not listed
read 0 and ignore writes. RO registers ignore writes.

.. table:: Register map

   ============  ==================  ====  ===========  ==================================================
   Offset        Name                Type  Reset        Fields
   ============  ==================  ====  ===========  ==================================================
   0x000         ``ID``              RO    0x494C4B52   Block identifier
   0x004         ``PARAMS``          RO    N            [7:0] ``NUM_CHANNELS``
   0x008         ``MAX_LENGTH``      RW    9216         [13:0] longest packet in bytes
   0x00C         ``CAL_GROUPS``      RW    7            [2:0] calendar groups minus one
   0x010         ``WATERMARK``       RW    0x0040_0060  [7:0] ``XOFF_HIGH``, [23:16] ``XOFF_LOW``
   0x014         ``HOLD_TIMEOUT``    RW    64           [15:0] cycles before a held word is closed
   0x018         ``STATUS``          RO    --           [7:0] entries in use, [8] ``fc_link_xoff``,
                                                        [9] calendar in step
   0x01C         ``COUNT_CLEAR``     WO    --           Bit i set clears counter i (i below 7), bit 7 set
                                                        clears ``BUFFER_PEAK``, reads 0
   0x020         ``FC_XOFF0``        RO    --           ``fc_chan_xoff[31:0]``
   0x024         ``FC_XOFF1``        RO    --           ``fc_chan_xoff[63:32]``
   0x028         ``FC_XOFF2``        RO    --           ``fc_chan_xoff[95:64]``
   0x02C         ``BUFFER_PEAK``     RO    0            [7:0] most entries in use since the core reset
                                                        or the last clear (release 1.1)
   0x040         ``COUNT_CRC``       RO    0            Counter 0: bad-CRC control words
   0x044         ``COUNT_FRAMING``   RO    0            Counter 1: framing errors
   0x048         ``COUNT_DROP``      RO    0            Counter 2: dropped beats
   0x04C         ``COUNT_LENGTH``    RO    0            Counter 3: packets over ``MAX_LENGTH``
   0x050         ``COUNT_TIMEOUT``   RO    0            Counter 4: held words closed by timeout
   0x054         ``COUNT_CHANNEL``   RO    0            Counter 5: BCWs with a channel of N or more
   0x058         ``COUNT_PACKETS``   RO    0            Counter 6: packets ended on the bus
   0x200+4c      ``CAL_ENTRY[c]``    RW    c, enabled   [6:0] calendar entry of channel c, [8] enable
   ============  ==================  ====  ===========  ==================================================

``BUFFER_PEAK`` holds the highest value that ``STATUS[7:0]`` has taken since
``rst_n`` last rose or since the last write of ``COUNT_CLEAR`` with bit 7 set.
It is updated one ``clk`` cycle after the occupancy, so a read that samples a
new peak in ``STATUS`` may show it in ``BUFFER_PEAK`` only from the next read.
Its read has the same bridge timing as that of ``STATUS``. A clear loads the
present occupancy, so after a clear on a buffer that is not empty the register
reads the entries then in use. ``presetn`` leaves it unchanged. Releases 1.0
and 1.0.1 do not have the register, and there offset 0x02C reads 0.

Counters are 32 bits wide and wrap. Bits of ``FC_XOFF*`` above N read 0, and
so do ``CAL_ENTRY`` offsets of channels N and above. ``COUNT_CRC`` and
``COUNT_CHANNEL`` count control words, so one beat can add up to 8.
``COUNT_FRAMING`` counts received beats with one or more framing errors.
``COUNT_LENGTH`` counts packets and ``COUNT_PACKETS`` counts segments with EOP
transferred on the bus.

Each counter takes its event a fixed number of ``clk`` cycles n after it
occurs at the ports, as given in the table below. A read that samples in
cycle t + n sees an event whose beat or transfer is at the ports in cycle t.
The sampling cycle is counted as for entries in use (section 6.2), so a read
that samples in cycle t + 2 counts in ``STATUS`` an entry whose beat is at
``pcs_data`` in cycle t.

.. table:: Counter delay

   ================================  ============================  ================================================
   Counter                           n                             Cycle t
   ================================  ============================  ================================================
   ``COUNT_DROP``                    3                             The dropped beat
   ``COUNT_CHANNEL``                 5                             The beat with the BCW
   ``COUNT_CRC``, ``COUNT_FRAMING``  6                             The beat with the word
   ``COUNT_LENGTH``                  7, or 6 when word 0 ends the  The beat with the EOP
                                     previous beat's lane-7 word
   ``COUNT_TIMEOUT``                 3                             The last of the ``HOLD_TIMEOUT`` cycles without
                                                                   a beat
   ``COUNT_PACKETS``                 2                             The transfer with EOP
   ================================  ============================  ================================================

8 Concurrent events
===================

Where two requests meet on one register or resource in the same ``clk``
cycle, the outcome is fixed as given in the following table.

.. table:: Outcome of concurrent events

   ====================================================================  ===============================================================
   Events in one cycle                                                   Outcome
   ====================================================================  ===============================================================
   APB write and a counter increment                                     Counters are read-only, so the write has no effect on them
   ``COUNT_CLEAR`` and an increment of the same counter                  The counter reads 1 (the clear acts first, then the event
                                                                         is counted)
   APB read and an increment                                             The read returns the value before the increment
   ``COUNT_CLEAR`` bit 7 and a new peak of the occupancy                 ``BUFFER_PEAK`` takes the occupancy of that cycle (the clear
                                                                         acts first, then the present occupancy is taken)
   APB read of ``BUFFER_PEAK`` and a new peak                            The read returns the value before the new peak
   ``CAL_ENTRY`` write and a flow-control update to the channel's entry  The update uses the old entry; the channel keeps its XOFF state
                                                                         and takes its new entry's bits from the next update
   ``CAL_GROUPS`` write and a control word                               The control word is applied with the old length; the calendar
                                                                         is out of step from the next cycle
   ``MAX_LENGTH`` write and an EOP                                       The EOP is checked against the old or the new value; the order
                                                                         is free within the 6 cycles after the write
   One channel switched to twice in a beat, or in adjacent beats         Handled as if the control words were processed one at a time
                                                                         in link order (the context bypass gives the same result)
   A held lane-7 word resolved while its entry is read                   The word leaves after the rest of its beat and before any later
                                                                         beat, with the resolution's EOP and error
   Buffer full and a read in the same cycle                              The entry freed by the read is not available to the arriving
                                                                         beat, which is dropped
   ``rst_n`` and ``presetn`` together                                    Each domain resets as in section 2.2
   ====================================================================  ===============================================================
