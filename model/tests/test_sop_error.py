# ============================================================================
# test_sop_error.py -- packet error flag on the SOP segment
# ============================================================================

from model.encoder import LinkEncoder, eop_bytes

from .helpers import check_counters, primed_model, segments, words


def end_packet(link):
    link.data(*words(5, 0x200)).icw(eop=eop_bytes(6)).icw().icw()


# Seven words with SOP and error, then five with EOP, 2 empty bytes and error
ERRORED_PACKET = [[(7, 1, 0, 0, 1, 6)], [(7, 0, 1, 2, 1, 4)]]


def test_bad_crc_on_sop_bcw():
    model = primed_model(7)
    link = LinkEncoder()

    # Bit 10 of the CRC field inverted after the CRC is taken
    link.bcw(7, sop=True)
    control, word = link.items[-1]
    link.items[-1] = (control, word ^ (1 << 10))
    link.data(*words(7))
    end_packet(link)
    model.run(link.beats())

    assert [segments(beat) for beat in model.delivered] == ERRORED_PACKET
    packets, _ = model.packets()
    assert [(p.channel, p.sop_error, p.error, p.end) for p in packets] == [(7, True, True, "eop")]
    check_counters(model, crc=1, packets=1)


def test_sop_moved_past_bad_crc_icw():
    model = primed_model(7)
    link = LinkEncoder()
    link.bcw(7, sop=True).icw(bad_crc=True).idle_to_beat_end()
    link.bcw(7).data(*words(7))
    end_packet(link)
    model.run(link.beats())

    assert [segments(beat) for beat in model.delivered] == ERRORED_PACKET
    check_counters(model, crc=1, packets=1)


def test_sop_moved_past_third_bcw_mark():
    model = primed_model(7, 20, 21)
    link = LinkEncoder()
    link.bcw(7, sop=True).idle_to_beat_end()

    # The third BCW of the beat marks the open packet of channel 7
    link.bcw(20, sop=True).data(0x20).bcw(21, sop=True).data(0x21)
    link.bcw(7).icw().icw().icw()

    link.bcw(7).data(*words(7))
    end_packet(link)
    model.run(link.beats())

    assert segments(model.delivered[0]) == [(20, 1, 0, 0, 0, 0), (21, 1, 0, 0, 0, 1)]
    assert [segments(beat) for beat in model.delivered[1:]] == ERRORED_PACKET
    check_counters(model, framing=1, packets=1)
