# ==========================================================================
# test_reference.py : concrete cases for the hub reference model
# ==========================================================================

import sys
import zlib
from itertools import count
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import hub_reference as ref  # noqa: E402


# --------------------------------------------------------------------------
# Common functions
# --------------------------------------------------------------------------
def pattern(length, seed):
    return bytes((seed * 37 + i) & 0xFF for i in range(length))


def data_packet(length=8, transfer=ref.BULK, route=0, endpoint=1, sequence=0, seed=0):
    return ref.make_packet(ref.TYPE_DP, route=route, endpoint=endpoint, transfer=transfer,
                           payload=pattern(length, seed), dw2=sequence)


def offer(hub, port, packets):
    accepted = 0
    for packet in packets:
        hub.advertise(port)
        if hub.outstanding(port, hub.ports[port].class_of(packet)) == 0:
            break
        assert hub.receive(port, packet) == "queued"
        accepted += 1
    return accepted


def drain_up(hub):
    result = []
    while True:
        departure = hub.next_upstream()
        if departure is None:
            return result
        result.append(departure)


def drain_down(hub):
    result = []
    while True:
        departure = hub.next_downstream()
        if departure is None:
            return result
        result.append(departure)


# --------------------------------------------------------------------------
# Link format and check codes
# --------------------------------------------------------------------------
def test_maximum_packet_takes_265_quads_at_gen2():
    assert ref.link_quads(1024) == 265
    assert ref.link_quads(1024, gen2=False) == 264
    assert ref.link_quads() == 5
    assert 6 * 4 == 24


def bit_reverse(value, width):
    return int(format(value, "0%db" % width)[::-1], 2)


@pytest.mark.parametrize("length", [0, 1, 4, 7, 64, 1024])
def test_crc32_is_bit_reversed_reflected_crc(length):
    payload = pattern(length, 3)
    padded = payload + bytes(-length % 4)
    assert ref.crc32(payload) == bit_reverse(zlib.crc32(padded), 32)


def test_crc16_and_crc5_see_every_single_bit_error():
    words = (0x12345688, 0x04000045, 0xDEADBEEF)
    good = ref.crc16(*words)
    for quad in range(3):
        for bit in range(32):
            flipped = list(words)
            flipped[quad] ^= 1 << bit
            assert ref.crc16(*flipped) != good
    command = 0x083
    for bit in range(11):
        assert ref.crc5(command ^ (1 << bit)) != ref.crc5(command)


# --------------------------------------------------------------------------
# Downstream routing
# --------------------------------------------------------------------------
@pytest.mark.parametrize("depth", range(5))
def test_route_nibble_at_each_depth(depth):
    hub = ref.Hub(hub_depth=depth)
    for nibble in range(16):
        route = 0xFFFFF & ~(0xF << (4 * depth)) | (nibble << (4 * depth))
        dw0 = ref.TYPE_DP | (route << 5)
        assert hub.route(dw0) == (nibble if nibble <= 7 else ref.DESTINATION_INVALID)


def test_downstream_packets_reach_their_ports_intact():
    hub = ref.Hub()
    packets = [data_packet(1024, route=3, seed=1), data_packet(100, route=5, seed=2)]
    assert offer(hub, 0, packets) == 2
    departures = drain_down(hub)
    assert [d.destinations for d in departures] == [[3], [5]]
    assert [d.packet.payload for d in departures] == [p.payload for p in packets]


def test_itp_is_copied_to_every_live_port():
    hub = ref.Hub()
    hub.set_link(2, False)
    hub.set_link(6, False)
    hub.set_port_reset(4, True)
    offer(hub, 0, [ref.make_packet(ref.TYPE_ITP, route=0x5A5A5)])
    departure = hub.next_downstream()
    assert departure.destinations == [1, 3, 5, 7]
    assert departure.packet.route == 0x5A5A5
    assert not hub.ports[0].queues[ref.HEADER]


def test_itp_with_no_live_port_is_discarded():
    hub = ref.Hub()
    for port in ref.DOWNSTREAM_PORTS:
        hub.set_link(port, False)
    offer(hub, 0, [ref.make_packet(ref.TYPE_ITP)])
    assert hub.next_downstream().dropped
    assert hub.router_discards == 1


def test_discards_free_the_path_for_other_ports():
    hub = ref.Hub()
    hub.set_port_reset(3, True)
    hub.mailbox = data_packet(4)
    packets = [
        data_packet(1024, route=3, seed=1),
        data_packet(16, route=5, seed=2),
        data_packet(16, route=0, seed=3),
        data_packet(16, route=9, seed=4),
        data_packet(16, route=6, seed=5),
    ]
    departures = []
    for packet in packets:
        assert offer(hub, 0, [packet]) == 1
        departures.append(hub.next_downstream())
    assert [d.dropped for d in departures] == [True, False, True, True, False]
    assert [d.destinations for d in departures if not d.dropped] == [[5], [6]]
    assert hub.discards_register() == 3
    assert hub.ports[0].reserved == {ref.ASYNC: 0, ref.PERIODIC: 0}


def test_destination_link_lost_with_packets_queued():
    hub = ref.Hub()
    offer(hub, 0, [data_packet(64, route=3), data_packet(64, route=5), data_packet(64, route=3)])
    hub.set_link(3, False)
    departures = drain_down(hub)
    assert [d.dropped for d in departures] == [True, False, True]
    assert departures[1].destinations == [5]
    assert hub.router_discards == 2


def test_mailbox_takes_one_packet_and_refuses_long_ones():
    hub = ref.Hub()
    offer(hub, 0, [data_packet(64, route=0, seed=1), data_packet(8, route=0, seed=2)])
    first, second = drain_down(hub)
    assert first.destinations == [ref.DESTINATION_HUB] and second.dropped
    assert hub.mailbox_pop().payload == pattern(64, 1)
    offer(hub, 0, [data_packet(65, route=0), data_packet(8, route=0, seed=4)])
    long_one, short_one = drain_down(hub)
    assert long_one.dropped and not short_one.dropped
    assert hub.router_discards == 2


def test_downstream_order_header_periodic_async():
    hub = ref.Hub()
    offer(hub, 0, [data_packet(64, route=2, seed=1)])
    offer(hub, 0, [data_packet(64, route=2, transfer=ref.ISOCHRONOUS, seed=2)])
    offer(hub, 0, [ref.make_packet(ref.TYPE_TP, route=2)])
    queues = [d.queue for d in drain_down(hub)]
    assert queues == [ref.HEADER, ref.PERIODIC, ref.ASYNC]


# --------------------------------------------------------------------------
# Upstream merge
# --------------------------------------------------------------------------
def test_header_only_packet_overtakes_periodic_data():
    hub = ref.Hub()
    offer(hub, 2, [data_packet(512, transfer=ref.INTERRUPT)])
    offer(hub, 2, [ref.make_packet(ref.TYPE_TP)])
    queues = [d.queue for d in drain_up(hub)]
    assert queues == [ref.HEADER, ref.PERIODIC]


def test_header_only_round_robin_includes_the_mailbox():
    hub = ref.Hub()
    for port in (3, 6):
        offer(hub, port, [ref.make_packet(ref.TYPE_TP, dw2=i) for i in range(2)])
    hub.mailbox_send(data_packet(32, route=0))
    sources = [d.source for d in drain_up(hub)]
    assert sources == [3, 6, ref.MAILBOX, 3, 6]


def test_periodic_round_robin_before_async():
    hub = ref.Hub()
    offer(hub, 2, [data_packet(64)])
    for port in (1, 4, 7):
        offer(hub, port, [data_packet(64, transfer=ref.ISOCHRONOUS, sequence=i) for i in range(2)])
    departures = drain_up(hub)
    assert [d.source for d in departures] == [1, 4, 7, 1, 4, 7, 2]
    assert departures[-1].queue == ref.ASYNC


def test_async_weighted_sum_order():
    hub = ref.Hub()
    hub.set_link(2, True, gen2=False)
    sequence = {1: count(), 2: count()}
    sources = []
    for _ in range(24):
        for port in (1, 2):
            offer(hub, port, [data_packet(8, sequence=next(sequence[port])) for _ in range(8)])
        sources.append(hub.next_upstream().source)
    first_round = [1, 2, 1, 2, 1, 2, 1, 2, 1, 1, 1, 1]
    second_round = [2, 1, 2, 1, 2, 1, 2, 1, 1, 1, 1, 1]
    assert sources == first_round + second_round


def test_async_weight_from_a_hub_behind_the_port():
    hub = ref.Hub()
    sequence = {1: count(), 3: count()}
    sources = []
    for _ in range(20):
        offer(hub, 1, [data_packet(8, sequence=next(sequence[1])) for _ in range(8)])
        offer(hub, 3, [data_packet(8, route=16, sequence=next(sequence[3])) for _ in range(8)])
        sources.append(hub.next_upstream().source)
    assert sources[:20].count(3) == 12
    assert sources[:20].count(1) == 8
    assert sources[:16] == [1, 3] * 8


def test_weight_sum_of_seven_active_sources():
    hub = ref.Hub()
    hub.set_link(4, True, gen2=False)
    for port in ref.DOWNSTREAM_PORTS:
        weight = 24 if port == 6 else 0
        offer(hub, port, [data_packet(32, route=weight, seed=port)])
    departures = drain_up(hub)
    assert departures[0].packet.weight == 8 * 5 + 4 + 24
    assert departures[-1].packet.weight == 8
    received = data_packet(32, seed=departures[0].source)
    assert ref.crc16(departures[0].packet.dw0, departures[0].packet.dw1, departures[0].packet.dw2) \
        != ref.crc16(received.dw0, received.dw1, received.dw2)


def test_weight_sum_saturates():
    hub = ref.Hub()
    for port in ref.DOWNSTREAM_PORTS:
        offer(hub, port, [data_packet(8, route=0xFFFF)])
    assert hub.next_upstream().packet.weight == 0xFFFF


def test_endpoint_order_is_kept():
    hub = ref.Hub()
    for round_number in range(3):
        offer(hub, 1, [data_packet(8, endpoint=1, sequence=round_number)])
        offer(hub, 1, [data_packet(8, endpoint=2, transfer=ref.INTERRUPT, sequence=round_number)])
        offer(hub, 5, [data_packet(8, endpoint=1, sequence=round_number)])
    seen = {}
    for departure in drain_up(hub):
        key = (departure.source, departure.packet.dw1 & 0xF)
        seen.setdefault(key, []).append(departure.packet.dw2)
    assert all(order == [0, 1, 2] for order in seen.values())


def test_merge_discards_while_port0_is_down():
    hub = ref.Hub()
    offer(hub, 1, [data_packet(1024)])
    hub.set_link(0, False)
    departure = hub.next_upstream()
    assert departure.dropped
    assert hub.discards_register() == 1 << 16
    assert hub.ports[1].reserved[ref.ASYNC] == 0


# --------------------------------------------------------------------------
# Credits and rings
# --------------------------------------------------------------------------
def test_ring_space_limits_maximum_size_credits():
    hub = ref.Hub()
    assert hub.advertise(5) == [(1, "A"), (1, "B"), (2, "A"), (2, "B")]
    packets = [data_packet(1024, seed=i) for i in range(4)]
    assert offer(hub, 5, packets) == 2
    assert hub.receive(5, packets[2]) == "no credit"
    assert hub.ports[5].header_errors == 1
    hub.next_upstream()
    assert hub.advertise(5) == [(2, "C")]
    assert offer(hub, 5, packets[2:3]) == 1
    assert [d.packet.payload for d in drain_up(hub)] == [p.payload for p in packets[1:3]]


def test_short_packets_hold_only_two_credits():
    hub = ref.Hub()
    hub.advertise(1)
    assert hub.outstanding(1, 2) == 2
    assert 4 * ref.MAX_PAYLOAD_WORDS > ref.RING_WORDS
    for i in range(2):
        assert hub.receive(1, data_packet(8, seed=i)) == "queued"
    assert hub.advertise(1) == [(2, "C")]


@pytest.mark.parametrize("descriptors", [4, 8, 12])
def test_descriptors_bound_short_packets_held(descriptors):
    hub = ref.Hub(descriptors=descriptors)
    packets = [data_packet(8, sequence=i) for i in range(20)]
    assert offer(hub, 2, packets) == descriptors


def test_gen1_credit_needs_room_in_both_rings():
    hub = ref.Hub()
    hub.set_link(3, True, gen2=False)
    assert hub.advertise(3) == [(1, "A"), (1, "B")]
    assert offer(hub, 3, [data_packet(1024, seed=1), data_packet(1024, seed=2)]) == 2
    assert hub.advertise(3) == []
    periodic = data_packet(1024, transfer=ref.ISOCHRONOUS, seed=3)
    assert offer(hub, 3, [periodic]) == 0
    assert len(drain_up(hub)) == 2
    assert offer(hub, 3, [periodic]) == 1
    assert drain_up(hub)[0].packet.payload == periodic.payload


def test_gen1_mixed_traffic_never_overruns():
    hub = ref.Hub()
    hub.set_link(2, True, gen2=False)
    sent = []
    for i in range(40):
        transfer = ref.ISOCHRONOUS if i % 3 else ref.BULK
        packet = data_packet(1024 - 8 * (i % 5), transfer=transfer, endpoint=transfer, seed=i)
        if offer(hub, 2, [packet]):
            sent.append(packet)
        if i % 4 == 3:
            hub.next_upstream()
    forwarded = drain_up(hub)
    assert all(d.packet.payload in [p.payload for p in sent] for d in forwarded)


def test_lmp_is_dropped_and_its_credit_returns():
    hub = ref.Hub()
    hub.advertise(4)
    assert hub.receive(4, ref.make_packet(ref.TYPE_LMP)) == "dropped"
    assert hub.advertise(4) == [(1, "C")]
    assert hub.next_upstream() is None


def test_bad_payload_is_dropped_and_counted():
    hub = ref.Hub()
    bad = data_packet(1024, seed=1)
    bad.good = False
    hub.advertise(6)
    assert hub.receive(6, bad) == "dropped"
    assert hub.ports[6].payload_errors == 1
    good = data_packet(1024, seed=2)
    assert offer(hub, 6, [good]) == 1
    assert hub.next_upstream().packet.payload == good.payload


def test_ring_wrap_keeps_every_payload():
    hub = ref.Hub()
    lengths = [1024, 24, 1000, 8, 1, 1024, 512, 17, 1024, 999] * 3
    sent = []
    received = []
    for i, length in enumerate(lengths):
        while not offer(hub, 6, [data_packet(length, seed=i)]):
            received.append(hub.next_upstream().packet.payload)
        sent.append(pattern(length, i))
    received += [d.packet.payload for d in drain_up(hub)]
    assert received == sent
    assert sum(ref.payload_words(n) for n in lengths) > 4 * ref.RING_WORDS


# --------------------------------------------------------------------------
# Port reset and link state
# --------------------------------------------------------------------------
def test_port_reset_clears_partition_and_slice_together():
    hub = ref.Hub()
    offer(hub, 4, [data_packet(1024, seed=1)])
    hub.set_port_reset(4, True)
    assert hub.receive(4, data_packet(8)) == "ignored"
    assert hub.advertise(4) == []
    hub.set_port_reset(4, False)
    fresh = data_packet(200, seed=2)
    assert offer(hub, 4, [fresh]) == 1
    departures = drain_up(hub)
    assert len(departures) == 1
    assert departures[0].packet.payload == fresh.payload
    assert departures[0].packet.length == 200


def test_link_down_keeps_queues_and_clears_credits():
    hub = ref.Hub()
    offer(hub, 2, [data_packet(64)])
    hub.set_link(2, False)
    assert hub.outstanding(2, 1) == 0 and hub.outstanding(2, 2) == 0
    assert hub.receive(2, data_packet(8)) == "ignored"
    assert len(drain_up(hub)) == 1
    hub.set_link(2, True)
    assert hub.advertise(2)[0] == (1, "A")


def test_descriptor_range_is_checked():
    with pytest.raises(ValueError):
        ref.Hub(descriptors=3)
    with pytest.raises(ValueError):
        ref.Hub(descriptors=13)
