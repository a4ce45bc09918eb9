# ============================================================================
# ilkrx_model.py -- beat-level reference model of ilkrx
# ============================================================================

from collections import deque
from dataclasses import dataclass, field

from . import crc24

LANES        = 8
ENTRIES      = 128
SEGMENTS     = 3
COUNT_LIMIT  = 16383
COUNTER_MASK = 0xFFFFFFFF

# Pipeline timing, in cycles after the beat is at pcs_data
READ_DELAY   = 6
OUTPUT_DELAY = 4
FLOW_DELAY   = 6

# Output beats read from the buffer and not yet accepted. This is the R1 to R3
# stages with the skid register, and it sets how many beats leave the buffer
# during a seg_ready stall.
OUTPUT_SLOTS = 4

ID_VALUE = 0x494C4B52

# An unknown control word closes the open burst as EOP with error
EOP_UNKNOWN = 0b0001

# Register offsets
REG_ID           = 0x000
REG_PARAMS       = 0x004
REG_MAX_LENGTH   = 0x008
REG_CAL_GROUPS   = 0x00C
REG_WATERMARK    = 0x010
REG_HOLD_TIMEOUT = 0x014
REG_STATUS       = 0x018
REG_COUNT_CLEAR  = 0x01C
REG_FC_XOFF0     = 0x020
REG_COUNT_BASE   = 0x040
REG_CAL_BASE     = 0x200

COUNTERS = ("crc", "framing", "drop", "length", "timeout", "channel", "packets")


class BusError(Exception):
    pass


# ----------------------------------------------------------------------------
# Output records
# ----------------------------------------------------------------------------

@dataclass
class Word:
    data: int
    channel: int
    packet: int
    lane: int
    burst: int = 0
    sop: bool = False
    eop: bool = False
    empty: int = 0
    error: bool = False


@dataclass
class Segment:
    channel: int
    sop: bool
    eop: bool
    empty: int
    error: bool
    last: int


@dataclass
class OutputBeat:
    words: list
    segments: list
    source: int
    held: bool = False
    cycle: int = None

    def ports(self):
        value = {"seg_data": 0, "seg_enable": 0, "seg_last": 0, "seg_channel": 0,
                 "seg_sop": 0, "seg_eop": 0, "seg_empty": 0, "seg_error": 0}
        for lane, word in enumerate(self.words):
            value["seg_data"] |= word << (64 * lane)
        for index, segment in enumerate(self.segments):
            value["seg_enable"] |= 1 << index
            value["seg_last"] |= segment.last << (3 * index)
            value["seg_channel"] |= segment.channel << (8 * index)
            value["seg_sop"] |= int(segment.sop) << index
            value["seg_eop"] |= int(segment.eop) << index
            value["seg_empty"] |= segment.empty << (3 * index)
            value["seg_error"] |= int(segment.error) << index
        return value


def build_beat(words, source, held=False):
    segments = []
    previous = None
    for lane, word in enumerate(words):
        if word.burst != previous:
            segments.append(Segment(word.channel, word.sop, False, 0, False, lane))
        segment = segments[-1]
        segment.last = lane
        segment.eop = word.eop
        segment.empty = word.empty if word.eop else 0
        segment.error = segment.error or word.error
        previous = word.burst
    if len(segments) > SEGMENTS:
        raise BusError(f"beat from cycle {source} needs {len(segments)} segments")
    return OutputBeat([word.data for word in words], segments, source, held)


# ----------------------------------------------------------------------------
# Packets as the consumer sees them
# ----------------------------------------------------------------------------

@dataclass
class Packet:
    channel: int
    words: list = field(default_factory=list)
    sop_error: bool = False
    empty: int = 0
    error: bool = False
    end: str = None

    @property
    def length(self):
        return 8 * len(self.words) - self.empty


def reassemble(beats):
    """Return (ended packets in bus order, packets still open by channel).

    A packet ended by a SOP with seg_error has end "abort", one ended by an
    EOP has end "eop". A malformed bus raises BusError.
    """
    ended = []
    open_packets = {}
    for beat in beats:
        lane = 0
        for segment in beat.segments:
            words = beat.words[lane:segment.last + 1]
            if not words:
                raise BusError(f"empty segment in beat from cycle {beat.source}")
            lane = segment.last + 1
            channel = segment.channel

            if segment.sop:
                if channel in open_packets:
                    if not segment.error:
                        raise BusError(f"SOP without error on open channel {channel}")
                    aborted = open_packets.pop(channel)
                    aborted.end = "abort"
                    ended.append(aborted)
                open_packets[channel] = Packet(channel, sop_error=segment.error)
            elif channel not in open_packets:
                raise BusError(f"words outside a packet on channel {channel}")
            elif segment.error and not segment.eop:
                raise BusError(f"error on a middle segment of channel {channel}")

            packet = open_packets[channel]
            packet.words.extend(words)
            if segment.eop:
                packet.empty = segment.empty
                packet.error = segment.error
                packet.end = "eop"
                ended.append(open_packets.pop(channel))
            elif segment.empty:
                raise BusError(f"empty bytes without EOP on channel {channel}")
    return ended, open_packets


# ----------------------------------------------------------------------------
# Internal state
# ----------------------------------------------------------------------------

@dataclass
class ChannelState:
    in_packet: bool = False
    error: bool = False
    abort_pending: bool = True
    sop_pending: bool = False
    count: int = 0
    serial: int = 0


@dataclass
class Burst:
    channel: int = None
    discarded: bool = False
    last_word: Word = None
    serial: int = 0


@dataclass
class Entry:
    source: int
    words: list
    tail: Word = None
    held: bool = False
    resolved: int = None
    rest_read: bool = False


@dataclass
class Tail:
    word: Word
    entry: Entry
    source: int


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class IlkrxModel:

    def __init__(self, num_channels=64, output_slots=OUTPUT_SLOTS):
        self.num_channels = num_channels
        self.output_slots = output_slots
        self.cycle = 0
        self.delivered = []
        self.fc_history = []
        self.link_history = []
        self.reset()

    # ------------------------------------------------------------------------
    # Reset and registers
    # ------------------------------------------------------------------------

    def reset(self):
        self.max_length = 9216
        self.cal_groups = 7
        self.xoff_high = 0x60
        self.xoff_low = 0x40
        self.hold_timeout = 64
        self.cal_entry = list(range(self.num_channels))
        self.cal_enable = [True] * self.num_channels
        self.counters = dict.fromkeys(COUNTERS, 0)

        self.channels = [ChannelState() for _ in range(self.num_channels)]
        self.burst = None
        self.bursts_opened = 0
        self.crc = crc24.INITIAL
        self.tail = None

        self.cal_in_step = False
        self.cal_next = 0
        self.chan_state = [1] * self.num_channels

        self.entries = deque()
        self.in_use = 0
        self.pipeline = deque()
        self.link_xoff = 1
        self._framing = False
        self._bursts = 0
        self._dropped = False
        self._lost_eop = set()
        self._record_flow(self.cycle)
        self.link_history.append((self.cycle, 1))

    def write(self, offset, value):
        value &= 0xFFFFFFFF
        if offset == REG_MAX_LENGTH:
            self.max_length = value & 0x3FFF
        elif offset == REG_CAL_GROUPS:
            self.cal_groups = value & 0x7
            self.cal_in_step = False
        elif offset == REG_WATERMARK:
            self.xoff_high = value & 0xFF
            self.xoff_low = (value >> 16) & 0xFF
        elif offset == REG_HOLD_TIMEOUT:
            self.hold_timeout = value & 0xFFFF
        elif offset == REG_COUNT_CLEAR:
            for index, name in enumerate(COUNTERS):
                if (value >> index) & 1:
                    self.counters[name] = 0
        elif REG_CAL_BASE <= offset < REG_CAL_BASE + 4 * 128 and offset % 4 == 0:
            channel = (offset - REG_CAL_BASE) // 4
            if channel < self.num_channels:
                self.cal_entry[channel] = value & 0x7F
                self.cal_enable[channel] = bool((value >> 8) & 1)
                self._record_flow(self.cycle)

    def read(self, offset):
        if offset == REG_ID:
            return ID_VALUE
        if offset == REG_PARAMS:
            return self.num_channels & 0xFF
        if offset == REG_MAX_LENGTH:
            return self.max_length
        if offset == REG_CAL_GROUPS:
            return self.cal_groups
        if offset == REG_WATERMARK:
            return (self.xoff_low << 16) | self.xoff_high
        if offset == REG_HOLD_TIMEOUT:
            return self.hold_timeout
        if offset == REG_STATUS:
            return (self.in_use & 0xFF) | (self.link_xoff << 8) | (int(self.cal_in_step) << 9)
        if REG_FC_XOFF0 <= offset <= REG_FC_XOFF0 + 8 and offset % 4 == 0:
            return (self.fc_chan_xoff >> (8 * (offset - REG_FC_XOFF0))) & 0xFFFFFFFF
        if REG_COUNT_BASE <= offset < REG_COUNT_BASE + 4 * len(COUNTERS) and offset % 4 == 0:
            return self.counters[COUNTERS[(offset - REG_COUNT_BASE) // 4]]
        if REG_CAL_BASE <= offset < REG_CAL_BASE + 4 * 128 and offset % 4 == 0:
            channel = (offset - REG_CAL_BASE) // 4
            if channel < self.num_channels:
                return self.cal_entry[channel] | (int(self.cal_enable[channel]) << 8)
        return 0

    def _count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & COUNTER_MASK

    # ------------------------------------------------------------------------
    # Flow status
    # ------------------------------------------------------------------------

    @property
    def fc_chan_xoff(self):
        value = 0
        for channel in range(self.num_channels):
            if self.cal_enable[channel] and self.chan_state[channel]:
                value |= 1 << channel
        return value

    def _record_flow(self, cycle):
        value = self.fc_chan_xoff
        if not self.fc_history or self.fc_history[-1][1] != value:
            self.fc_history.append((cycle, value))

    def _calendar(self, word, usable, cycle):
        reset_calendar = (word >> 56) & 1
        if usable and reset_calendar:
            group = 0
            self.cal_in_step = True
        else:
            group = self.cal_next
        self.cal_next = (group + 1) % (self.cal_groups + 1)
        if not (usable and self.cal_in_step):
            return

        flow = (word >> 40) & 0xFFFF
        for channel in range(self.num_channels):
            entry = self.cal_entry[channel]
            if entry // 16 == group:
                xon = (flow >> (15 - entry % 16)) & 1
                self.chan_state[channel] = 1 - xon
        self._record_flow(cycle + FLOW_DELAY)

    # ------------------------------------------------------------------------
    # Cycle
    # ------------------------------------------------------------------------

    def step(self, beat=None, ready=True):
        now = self.cycle

        # Lane-7 word held or timed out
        tail = self.tail
        if tail is not None and now == tail.source + 1 and beat is None:
            tail.entry.held = True
        if tail is not None and tail.entry.held and now > tail.source + self.hold_timeout:
            self._timeout(now)

        if beat is not None:
            self._receive(beat, now)

        self._output(now, ready)

        # Link XOFF hysteresis
        if self.in_use >= self.xoff_high:
            self.link_xoff = 1
        elif self.in_use <= self.xoff_low:
            self.link_xoff = 0
        if not self.link_history or self.link_history[-1][1] != self.link_xoff:
            self.link_history.append((now + 1, self.link_xoff))

        self.cycle += 1

    def idle(self, cycles, ready=True):
        for _ in range(cycles):
            self.step(None, ready)

    def run(self, beats, ready=True, drain=True):
        for beat in beats:
            self.step(beat, ready)
        if drain:
            self.drain()

    def busy(self):
        return bool(self.entries or self.pipeline or self.tail is not None)

    def drain(self, limit=100000):
        for _ in range(limit):
            if not self.busy():
                return
            self.step(None, True)
        raise RuntimeError("model did not drain")

    def packets(self):
        return reassemble(self.delivered)

    # ------------------------------------------------------------------------
    # Receive side
    # ------------------------------------------------------------------------

    def _receive(self, beat, now):
        has_data = beat.ctrl != 0xFF
        dropped = has_data and self.in_use >= ENTRIES
        self._framing = False
        self._bursts = 0
        self._dropped = dropped
        self._lost_eop = set()
        delivered = []

        for lane in range(LANES):
            word = beat.words[lane]
            if beat.is_control(lane):
                self.crc = crc24.update_word(self.crc, word & ~0xFFFFFF)
                self._control(word, now)
                self.crc = crc24.INITIAL
            else:
                self.crc = crc24.update_word(self.crc, word)
                taken = self._data(word, lane)
                if taken is not None and not dropped:
                    delivered.append(taken)

            if lane == 0 and self.tail is not None:
                self.tail.entry.resolved = now
                self.tail = None

        if self._framing:
            self._count("framing")

        if dropped:
            self._count("drop")
            self._drop_close()
            return

        if has_data:
            entry = Entry(now, delivered)
            if delivered and delivered[-1].lane == LANES - 1:
                entry.tail = delivered[-1]
                self.tail = Tail(entry.tail, entry, now)
            self.entries.append(entry)
            self.in_use += 1

    def _data(self, value, lane):
        burst = self.burst
        if burst is None:
            self._framing = True
            return None
        if burst.discarded:
            return None
        state = self.channels[burst.channel]
        if not state.in_packet:
            return None

        # The SOP word carries the packet's error flag as it stands here
        word = Word(value, burst.channel, state.serial, lane, burst.serial)
        if state.sop_pending:
            word.sop = True
            word.error = state.error
            state.sop_pending = False
        state.count += 8
        burst.last_word = word
        return word

    def _control(self, word, now):
        expected = crc24.finish(self.crc)

        if not (word >> 63) & 1:
            self._framing = True
            self._close_burst(EOP_UNKNOWN, crc_good=True)
            self.burst = None
            self._calendar(word, False, now)
            return

        burst = (word >> 62) & 1
        sop = (word >> 61) & 1
        eop = (word >> 57) & 0xF
        channel = (word >> 32) & 0xFF
        crc_good = (word & 0xFFFFFF) == expected
        if not crc_good:
            self._count("crc")

        if 0b0010 <= eop <= 0b0111:
            self._framing = True
        self._close_burst(eop, crc_good)
        self._calendar(word, crc_good, now)

        # Any field of a bad word may be wrong, so every open packet is marked
        if not crc_good:
            for state in self.channels:
                if state.in_packet:
                    state.error = True

        if not burst:
            self.burst = None
            return

        self._bursts += 1
        if channel >= self.num_channels:
            self._count("channel")
        if self._bursts > 2:
            self._framing = True
            if channel < self.num_channels and self.channels[channel].in_packet:
                self.channels[channel].error = True
        if channel >= self.num_channels or self._bursts > 2:
            self.burst = Burst(channel, discarded=True)
            return

        state = self.channels[channel]
        if sop:
            abort = state.in_packet or state.abort_pending
            if state.in_packet:
                self._framing = True
            state.in_packet = True
            state.sop_pending = True
            state.error = abort or not crc_good
            state.abort_pending = False
            state.count = 0
            state.serial += 1
            self.burst = self._open_burst(channel)
        elif state.in_packet:
            self.burst = self._open_burst(channel)
        else:
            self._framing = True
            self.burst = Burst(channel, discarded=True)

    def _open_burst(self, channel):
        self.bursts_opened += 1
        return Burst(channel, serial=self.bursts_opened)

    def _close_burst(self, eop, crc_good):
        burst = self.burst
        if burst is None or burst.discarded:
            return
        state = self.channels[burst.channel]
        if not state.in_packet:
            return
        if not crc_good:
            state.error = True
        if eop == 0:
            return

        # EOP with no data word in the closing burst
        word = burst.last_word
        if word is None:
            self._framing = True
            self._abandon(state)
            return

        # The EOP of a dropped beat is lost, also for a held lane-7 word
        if self._dropped:
            state.in_packet = False
            state.error = False
            self._lost_eop.add(burst.channel)
            return

        empty = (8 - (eop & 0x7)) % 8 if eop & 0x8 else 0
        length = min(state.count - empty, COUNT_LIMIT)
        too_long = length > self.max_length
        word.eop = True
        word.empty = empty
        word.error = word.error or state.error or not eop & 0x8 or too_long
        state.in_packet = False
        state.error = False
        if too_long:
            self._count("length")

    def _abandon(self, state):
        state.in_packet = False
        state.abort_pending = True
        state.error = False
        state.sop_pending = False

    def _drop_close(self):
        for channel, state in enumerate(self.channels):
            if state.in_packet or channel in self._lost_eop:
                self._abandon(state)
        burst = self.burst
        if burst is not None and not burst.discarded and not self.channels[burst.channel].in_packet:
            burst.discarded = True

    def _timeout(self, now):
        word = self.tail.word
        state = self.channels[word.channel]
        length = min(state.count, COUNT_LIMIT)
        word.eop = True
        word.empty = 0
        word.error = True
        if length > self.max_length:
            self._count("length")
        state.in_packet = False
        state.error = False
        if self.burst is not None and self.burst.channel == word.channel:
            self.burst.discarded = True
        self._count("timeout")
        self.tail.entry.resolved = now
        self.tail = None

    # ------------------------------------------------------------------------
    # Read side
    # ------------------------------------------------------------------------

    def _output(self, now, ready):
        if self.pipeline and self.pipeline[0][0] <= now and ready:
            _, beat = self.pipeline.popleft()
            beat.cycle = now
            self.delivered.append(beat)
            self._count("packets", sum(segment.eop for segment in beat.segments))

        if len(self.pipeline) >= self.output_slots or not self.entries:
            return
        entry = self.entries[0]
        if now < entry.source + READ_DELAY:
            return

        if not entry.rest_read:
            if entry.tail is not None and not entry.held and entry.resolved is None:
                return
            # A held word resolved before its entry is read leaves with its beat
            whole = not entry.held or (entry.resolved is not None and now >= entry.resolved + READ_DELAY)
            words = entry.words if whole else entry.words[:-1]
            if words:
                self.pipeline.append((now + OUTPUT_DELAY, build_beat(words, entry.source)))
            entry.rest_read = True
            if whole:
                self._release()
            return

        if entry.resolved is not None and now >= entry.resolved + READ_DELAY:
            beat = build_beat([entry.tail], entry.source, held=True)
            self.pipeline.append((now + OUTPUT_DELAY, beat))
            self._release()

    def _release(self):
        self.entries.popleft()
        self.in_use -= 1

