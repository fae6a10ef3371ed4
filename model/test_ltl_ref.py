#!/usr/bin/env python3
"""Tests of the reference model. Run with python3; plain asserts."""

import io
import os
import random
import sys
import zlib
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ltl_ref as ref  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VECTOR_FILE = os.path.join(ROOT, "tests", "cases", "model", "crc_vectors.txt")

# CRC values computed once with zlib.crc32 and kept here, so that a change in
# byte order or word count is caught.
CRC_ALL_ZERO = 0xBC612413
CRC_WORD_INDEX = 0x9D05C55F
CRC_VECTORS = (0x211CAF7C, 0x5952FB17, 0xBD5C489E)


# CRC and byte order

def test_crc_is_ieee():
    assert zlib.crc32(b"123456789") == 0xCBF43926


def test_word_byte_order():
    assert ref.word_bytes(0x01) == b"\x01" + bytes(15)
    assert ref.word_bytes(1 << 127) == bytes(15) + b"\x80"
    assert ref.word_bytes(0x0F0E0D0C0B0A09080706050403020100) == bytes(range(16))


def test_crc_known_patterns():
    assert ref.flit_crc([0] * 15) == zlib.crc32(bytes(240)) == CRC_ALL_ZERO
    words = list(range(15))
    assert ref.flit_crc(words) == zlib.crc32(b"".join(i.to_bytes(16, "little") for i in words))
    assert ref.flit_crc(words) == CRC_WORD_INDEX
    assert tuple(flit[15] for flit in ref.vector_flits()) == CRC_VECTORS


def bitwise_crc(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def test_crc_matches_bitwise_definition():
    for flit in ref.vector_flits():
        assert bitwise_crc(b"".join(ref.word_bytes(w) for w in flit[:15])) == flit[15]


def test_crc_catches_a_flipped_bit():
    flit = ref.vector_flits()[1]
    assert ref.crc_good(flit)
    for word, bit in ((0, 0), (7, 64), (14, 127), (15, 31)):
        bad = list(flit)
        bad[word] ^= 1 << bit
        assert not ref.crc_good(bad)
    trailer_high = list(flit)
    trailer_high[15] |= 1 << 32
    assert ref.crc_good(trailer_high)


def test_vector_file_matches_model():
    text = io.StringIO()
    ref.write_vectors(text)
    with open(VECTOR_FILE) as stream:
        assert stream.read() == text.getvalue(), "regenerate with: python3 model/ltl_ref.py --vectors"


# header bit map

def test_header_bits():
    h = ref.Header(kind=ref.TYPE_DATA, seq=1, ack=0xFF, epoch=3, echo=2, echo_valid=True,
                   credits=(1, 2, 3, 4), slots=(ref.Descriptor(2, True),) + (None,) * 13)
    expected = 1 | 1 << 8 | 0xFF << 16 | 3 << 28 | 2 << 32 | 1 << 36
    expected |= 1 << 40 | 2 << 48 | 3 << 56 | 4 << 64
    expected |= 0b1101 << 72
    assert ref.pack_header(h) == expected
    assert ref.unpack_header(expected) == h

    nak = ref.Header(nak=True, slots=(None,) * 13 + (ref.Descriptor(1, False),))
    assert ref.pack_header(nak) == ref.TYPE_CONTROL | 0xFF << 16 | 1 << 24 | 0b0011 << 124
    assert ref.pack_header(h) & ref.RESERVED_MASK == 0

    full = ref.Header(kind=3, seq=255, ack=255, nak=True, epoch=15, echo=15, echo_valid=True,
                      credits=(255,) * 4, slots=(ref.Descriptor(3, True),) * ref.FLIT_SLOTS)
    assert ref.pack_header(full) == ref.WORD_MASK ^ ref.RESERVED_MASK
    assert ref.RESERVED_MASK == 0xFC | 0x7 << 25 | 0x7 << 37


def test_header_round_trip():
    rng = random.Random(5)
    for _ in range(500):
        h = ref.Header(
            kind=rng.randrange(4), seq=rng.randrange(256), ack=rng.randrange(256),
            nak=rng.random() < 0.5, epoch=rng.randrange(16), echo=rng.randrange(16),
            echo_valid=rng.random() < 0.5, credits=tuple(rng.randrange(256) for _ in range(4)),
            slots=tuple(ref.Descriptor(rng.randrange(4), rng.random() < 0.5) if rng.random() < 0.7 else None
                        for _ in range(ref.FLIT_SLOTS)))
        word = ref.pack_header(h)
        assert word >> 128 == 0
        assert ref.unpack_header(word) == h


def test_sequence_classes():
    assert ref.sequence_class(0, 255) == "accept"
    assert ref.sequence_class(1, 255) == "ahead"
    assert ref.sequence_class(255, 255) == "duplicate"
    assert ref.sequence_class(127, 0) == "ahead"
    assert ref.sequence_class(128, 0) == "duplicate"


# packer

def test_packer_credits_and_flit_size():
    packer = ref.Packer()
    for n in range(20):
        packer.offer(0, ("u0", n), n % 5 == 4)
    assert packer.pack() == []
    packer.set_far_counts((3, 0, 0, 0))
    assert [data for _, data, _ in packer.pack()] == [("u0", 0), ("u0", 1), ("u0", 2)]
    packer.set_far_counts((253, 0, 0, 0))
    slots = packer.pack()
    assert len(slots) == ref.FLIT_SLOTS
    assert [data[1] for _, data, _ in slots] == list(range(3, 17))
    assert packer.available(0) == 253 - 17


def test_packer_counts_wrap():
    packer = ref.Packer()
    packer.used = [250, 0, 0, 0]
    packer.set_far_counts((2, 0, 0, 0))
    for n in range(10):
        packer.offer(0, n, True)
    assert len(packer.pack()) == 8


def test_packer_order_per_vc_and_lock():
    packer = ref.Packer()
    packer.set_far_counts((100, 100, 100, 100))
    for n in range(3):
        packer.offer(1, ("u", n), n == 2)
        packer.offer(1, ("m", n), n == 2, multicast=True)
        packer.offer(2, ("u2", n), n == 2)
    slots = packer.pack()
    on_vc1 = [data for vc, data, _ in slots if vc == 1]
    assert on_vc1[:3] in ([("u", 0), ("u", 1), ("u", 2)], [("m", 0), ("m", 1), ("m", 2)])
    assert sorted(on_vc1) == sorted([("u", n) for n in range(3)] + [("m", n) for n in range(3)])
    assert [data for vc, data, _ in slots if vc == 2] == [("u2", 0), ("u2", 1), ("u2", 2)]


def test_packer_discards_cut_packet():
    packer = ref.Packer()
    packer.set_far_counts((1, 0, 0, 0))
    packer.offer(0, "p0 s0", False)
    packer.offer(0, "p0 s1", False)
    assert [d for _, d, _ in packer.pack()] == ["p0 s0"]
    packer.link_reset()
    packer.offer(0, "p0 s2", True)
    packer.offer(0, "p1 s0", True)
    packer.set_far_counts((5, 0, 0, 0))
    assert [d for _, d, _ in packer.pack()] == ["p1 s0"]


# two ports over a channel

def slot_word(port, vc, packet, slot):
    return port << 96 | vc << 64 | packet << 32 | slot


def slot_fields(word):
    return word >> 96, (word >> 64) & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF, word & 0xFFFFFFFF


class Link:
    """Two ports, a channel each way and a crossbar of CAPACITY slots per VC behind each."""

    CAPACITY = 6

    def __init__(self, seed=0, silence_limit=0):
        self.rng = random.Random(seed)
        self.ports = [ref.Port(replay_limit=4, silence_limit=silence_limit) for _ in range(2)]
        self.channel = [deque(), deque()]
        self.ungranted = [[self.CAPACITY] * ref.NUM_VC for _ in range(2)]
        self.occupancy = [[0] * ref.NUM_VC for _ in range(2)]
        self.next_packet = [[0] * ref.NUM_VC for _ in range(2)]
        self.seen = [0, 0]

    def grant_all(self, p):
        for vc in range(ref.NUM_VC):
            while self.ungranted[p][vc]:
                self.ungranted[p][vc] -= 1
                self.ports[p].crossbar_credit(vc)

    def offer_packet(self, p, vc, length):
        packet = self.next_packet[p][vc]
        self.next_packet[p][vc] += 1
        for s in range(length):
            self.ports[p].packer.offer(vc, slot_word(p, vc, packet, s), s == length - 1)

    def send(self, p, keepalive=False):
        flit = self.ports[p].next_flit(keepalive)
        if flit is not None:
            self.channel[p].append(flit)
        return flit

    def arrive(self, p, corrupt=False):
        flit = self.channel[p].popleft()
        if corrupt:
            flit = list(flit)
            flit[self.rng.randrange(16)] ^= 1 << self.rng.randrange(32)
        verdict = self.ports[1 - p].receive(flit)
        self.account(1 - p)
        return verdict

    def account(self, p):
        port = self.ports[p]
        for vc, _, _ in port.delivered[self.seen[p]:]:
            self.occupancy[p][vc] += 1
            assert self.occupancy[p][vc] <= self.CAPACITY, "crossbar overrun"
        self.seen[p] = len(port.delivered)

    def drain(self, p):
        for vc in range(ref.NUM_VC):
            self.ungranted[p][vc] += self.occupancy[p][vc]
            self.occupancy[p][vc] = 0

    def settle(self, steps=400, drain=True):
        for _ in range(steps):
            for p in (0, 1):
                if drain:
                    self.drain(p)
                self.grant_all(p)
                self.send(p, keepalive=not self.channel[p])
            for p in (0, 1):
                while self.channel[p]:
                    self.arrive(p)
            for port in self.ports:
                if port.window and port.send == len(port.window):
                    port.timeout()


def delivered_packets(port, vc):
    """Check slot order on one VC and return the packets delivered whole, by source."""
    whole = []
    current = None
    for event, got_vc, data, last in port.egress:
        if got_vc != vc:
            continue
        if event == "abort":
            assert current is not None, f"abort on VC {vc} outside a packet"
            current = None
            continue
        _, _, packet, slot = slot_fields(data)
        if current is not None and packet != current[0]:
            raise AssertionError(f"packet {packet} inside packet {current[0]} on VC {vc}")
        if current is None:
            assert slot == 0, f"packet {packet} starts at slot {slot}"
        else:
            assert slot == current[1] + 1
        current = None if last else (packet, slot)
        if last:
            whole.append(packet)
    assert whole == sorted(set(whole)), f"packets out of order or duplicated on VC {vc}: {whole}"
    return whole


def bring_up(link):
    link.grant_all(0)
    link.grant_all(1)
    link.settle(6)
    assert link.ports[0].link_up and link.ports[1].link_up


def test_link_comes_up_and_carries_traffic():
    link = Link()
    bring_up(link)
    for vc in range(ref.NUM_VC):
        link.offer_packet(0, vc, 9)
        link.offer_packet(1, vc, 2)
    link.settle()
    for vc in range(ref.NUM_VC):
        assert delivered_packets(link.ports[1], vc) == [0]
        assert delivered_packets(link.ports[0], vc) == [0]
    assert not link.ports[0].window and not link.ports[1].window


def test_first_flit_after_init_is_accepted():
    link = Link()
    bring_up(link)
    link.offer_packet(0, 0, 1)
    flit = link.send(0)
    assert ref.unpack_header(flit[0]).seq == 0
    assert link.arrive(0) == "accept"
    control = ref.unpack_header(link.send(1)[0])
    assert control.kind == ref.TYPE_CONTROL and control.ack == 0
    link.arrive(1)
    assert not link.ports[0].window


def test_far_end_reset_restarts_credits_at_balance():
    link = Link()
    bring_up(link)
    for n in range(2):
        link.offer_packet(0, 2, 3)
    link.settle(50, drain=False)
    # the crossbar still holds the slots and has granted all it had
    assert link.ports[1].balance[2] == Link.CAPACITY - 6
    link.ports[1].link_reset()
    link.settle(10, drain=False)
    assert link.ports[0].packer.available(2) == Link.CAPACITY - 6
    link.offer_packet(0, 2, 1)
    link.settle(10)
    assert delivered_packets(link.ports[1], 2) == [0, 1, 2]


def test_lost_credit_update_is_repeated_by_keepalive():
    link = Link()
    bring_up(link)
    link.offer_packet(0, 1, Link.CAPACITY)
    for _ in range(10):
        link.send(0)
        while link.channel[0]:
            link.arrive(0)
        link.send(1)
        while link.channel[1]:
            link.arrive(1)
    assert link.ports[0].packer.available(1) == 0
    link.drain(1)
    link.grant_all(1)
    assert link.send(1) is not None
    assert link.arrive(1, corrupt=True) == "bad"
    link.offer_packet(0, 1, 1)
    assert ref.unpack_header(link.send(0)[0]).nak
    link.arrive(0)
    assert link.send(0) is None and link.send(1) is None
    assert link.send(1, keepalive=True) is not None
    link.arrive(1)
    assert link.ports[0].packer.available(1) == Link.CAPACITY
    link.settle(10)
    assert delivered_packets(link.ports[1], 1) == [0, 1]


def test_repeated_init_is_ignored():
    link = Link()
    link.grant_all(1)
    first = link.ports[0].next_flit()
    second = link.ports[0].next_flit()
    assert link.ports[1].receive(first) == "stale"
    link.send(1)
    link.arrive(1)
    assert link.ports[0].link_up
    link.send(0)
    link.arrive(0)
    assert link.ports[1].link_up
    assert link.ports[1].receive(second) == "repeat"
    assert link.ports[1].link_up


def test_second_far_reset_is_a_new_link():
    link = Link()
    bring_up(link)
    link.ports[0].link_reset()
    link.ports[0].link_reset()
    assert link.send(0) is not None
    assert link.arrive(0) == "re-init"
    assert not link.ports[1].link_up
    link.settle(10)
    assert link.ports[0].link_up and link.ports[1].link_up


def test_replay_limit_with_dead_far_end():
    link = Link()
    bring_up(link)
    link.offer_packet(0, 0, 1)
    link.send(0)
    link.channel[0].clear()
    for _ in range(3):
        assert not link.ports[0].timeout()
    assert link.ports[0].timeout()
    assert not link.ports[0].link_up


def test_dead_far_end_with_empty_window_needs_silence_limit():
    for silence_limit, goes_down in ((0, False), (4, True)):
        link = Link(silence_limit=silence_limit)
        bring_up(link)
        link.ports[0].packer.set_far_counts(link.ports[0].packer.used)
        link.offer_packet(0, 0, 1)
        for _ in range(20):
            link.send(0, keepalive=True)
            link.ports[0].timeout()
            link.ports[0].keepalive_interval()
        assert link.ports[0].link_up != goes_down


def test_cut_packet_is_aborted_and_rest_discarded():
    link = Link()
    bring_up(link)
    link.offer_packet(0, 3, 20)
    link.send(0)
    link.arrive(0)
    assert link.ports[1].open[3]
    link.ports[0].link_reset()
    link.offer_packet(0, 3, 2)
    link.settle(40)
    assert link.ports[1].aborts == [3]
    assert delivered_packets(link.ports[1], 3) == [1]


def soak(seed):
    """Random traffic, losses, corruption, timeouts and up to four resets, then a clean phase."""
    link = Link(seed)
    rng = link.rng
    if True:
        resets = 4
        link.grant_all(0)
        link.grant_all(1)
        for _ in range(3000):
            p = rng.randrange(2)
            action = rng.random()
            if action < 0.05:
                link.offer_packet(p, rng.randrange(4), rng.randrange(1, 20))
            elif action < 0.40:
                if len(link.channel[p]) < 4:
                    link.send(p, keepalive=rng.random() < 0.1)
            elif action < 0.75:
                if link.channel[p]:
                    roll = rng.random()
                    if roll < 0.08:
                        link.channel[p].popleft()
                    else:
                        link.arrive(p, corrupt=roll < 0.16)
            elif action < 0.85:
                vc = rng.randrange(4)
                if link.occupancy[p][vc]:
                    link.occupancy[p][vc] -= 1
                    link.ungranted[p][vc] += 1
                if link.ungranted[p][vc]:
                    link.ungranted[p][vc] -= 1
                    link.ports[p].crossbar_credit(vc)
            elif action < 0.90:
                link.ports[p].timeout()
            elif action < 0.901 and resets:
                resets -= 1
                link.ports[p].link_reset()

        # no loss and no resets from here on: every new packet must arrive whole
        link.settle(200)
        assert link.ports[0].link_up and link.ports[1].link_up, f"seed {seed}: link stays down"
        before = [[len(delivered_packets(link.ports[q], vc)) for vc in range(4)] for q in (0, 1)]
        for q in (0, 1):
            for vc in range(4):
                link.offer_packet(q, vc, 5)
        link.settle(200)
        for q in (0, 1):
            for vc in range(4):
                assert len(delivered_packets(link.ports[1 - q], vc)) == before[1 - q][vc] + 1, f"seed {seed}"
    return link


def test_soak_lossy_channel_with_resets():
    for seed in range(12):
        soak(seed)


if __name__ == "__main__":
    tests = [(name, f) for name, f in sorted(globals().items()) if name.startswith("test_") and callable(f)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"ok   {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
